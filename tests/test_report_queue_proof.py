"""The report queue's proof against release 1.0's queue (tests/formal/report_queue.sby), and the same proof
failing on a broken copy. A missing SBY or a proof that ends in neither PASS nor FAIL fails the test."""
import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parent.parent
FORMAL = REPO / "tests" / "formal"
QUEUE = REPO / "rtl" / "sftd_report_queue.sv"


def run_proof(folder, queue_text):
    """The proof's verdict, PASS or FAIL, on a given text of the queue."""
    if shutil.which("sby") is None:
        raise AssertionError("sby is not installed")
    (folder / "rtl").mkdir(parents=True)
    (folder / "rtl" / QUEUE.name).write_text(queue_text)
    work = folder / "tests" / "formal"
    shutil.copytree(FORMAL, work)
    result = subprocess.run(["sby", "-f", "-d", str(folder / "run"), "report_queue.sby"], cwd=work,
                            capture_output=True, text=True, timeout=900)
    for verdict in ("PASS", "FAIL"):
        if f"DONE ({verdict}" in result.stdout:
            return verdict
    raise AssertionError(f"the proof gave no verdict:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def test_queue_equals_release(tmp_path):
    assert run_proof(tmp_path, QUEUE.read_text()) == "PASS"


BROKEN = {
    "drop": ("drop_inc <= push && full && !taken;", "drop_inc <= push && full;"),
    "fifth entry": ("seen_valid[i] = taken_q ? entry_valid[i + 1] : entry_valid[i];",
                    "seen_valid[i] = taken_q ? (i + 1 == DEPTH ? 1'b0 : entry_valid[i + 1]) : entry_valid[i];"),
    "data": ("assign head_data_next = insert[1] ? push_data : seen_data[1];",
             "assign head_data_next = insert[1] ? push_data : seen_data[2];"),
}


@pytest.mark.parametrize("name", sorted(BROKEN))
def test_broken_queue_fails(tmp_path, name):
    text = QUEUE.read_text()
    old, new = BROKEN[name]
    broken = text.replace(old, new)
    assert broken != text
    assert run_proof(tmp_path, broken) == "FAIL"
