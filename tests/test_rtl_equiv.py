"""RTL changes after release 1.0 that keep a unit's function, proved equal to the released text.

Each unit below was restructured for the 1.5 GHz grade's timing. Yosys pairs the registers of the released
and the new text by name and proves every next-state and output function equal by induction; a mutated copy
must fail the same proof. A missing git history, Yosys or an undecided proof fails the test.
"""
import shutil
import subprocess
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parent.parent
RELEASE = "bae4945"  # release 1.0
UNITS = {"sftd_report_queue": "rtl/sftd_report_queue.sv"}


def released_text(path):
    result = subprocess.run(["git", "-C", str(REPO), "show", f"{RELEASE}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise AssertionError(f"release 1.0's {path} is not in the history: {result.stderr.strip()}")
    return result.stdout


def prove(module, gold_text, gate_text, folder):
    """True when Yosys proves the two texts of one module equal, False when the proof fails."""
    if shutil.which("yosys") is None:
        raise AssertionError("yosys is not installed")
    (folder / "gold.sv").write_text(gold_text)
    (folder / "gate.sv").write_text(gate_text)
    script = folder / "prove.ys"
    script.write_text(f"""read_verilog -sv {folder / 'gold.sv'}
rename {module} gold
design -stash gold
read_verilog -sv {folder / 'gate.sv'}
rename {module} gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
proc; opt_clean; memory -nomap; flatten
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
""")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "prove.log"), str(script)], capture_output=True,
                            text=True, timeout=600)
    log = (folder / "prove.log").read_text()
    if result.returncode == 0 and "Equivalence successfully proven!" in log:
        return True
    if "unproven $equiv cells" in log or "Found" in log and "unproven" in log:
        return False
    raise AssertionError(f"the proof of {module} did not run: {result.stderr.strip()[-400:]}")


@pytest.mark.parametrize("module", sorted(UNITS))
def test_equal_to_release(module, tmp_path):
    path = UNITS[module]
    assert prove(module, released_text(path), (REPO / path).read_text(), tmp_path)


def test_mutated_copy_fails(tmp_path):
    path = UNITS["sftd_report_queue"]
    text = (REPO / path).read_text()
    mutated = text.replace("assign pop = entry_valid[0] && rpt_ready;", "assign pop = entry_valid[1] && rpt_ready;")
    assert mutated != text
    assert not prove("sftd_report_queue", released_text(path), mutated, tmp_path)
