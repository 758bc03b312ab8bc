"""Runs the model on a case folder and prints or checks its reports."""

import argparse
import sys
from pathlib import Path

from . import casefiles
from .run import run
from .tracker import describe_report as describe


def main():
    parser = argparse.ArgumentParser(prog="python3 -m sftd_model", description=__doc__)
    parser.add_argument("case", type=Path, help="folder with setup, stim, gaps and refs files")
    parser.add_argument("--check", action="store_true", help="compare with the folder's expect.hex")
    args = parser.parse_args()

    result = run(casefiles.read_setup(args.case / "setup.hex"), casefiles.read_stim(args.case / "stim.hex"),
                 casefiles.read_gaps(args.case / "gaps.hex"), casefiles.read_refs(args.case / "refs.hex"))
    entries = [(report.mask, report.word) for report in result.reports]
    for mask, word in entries:
        print(describe(word, mask))

    if args.check:
        expected = casefiles.read_expect(args.case / "expect.hex")
        if expected != entries:
            print(f"FAIL {args.case.name}: model gives {len(entries)} reports, expect.hex holds "
                  f"{len(expected)}, or their words differ")
            for mask, word in expected:
                if (mask, word) not in entries:
                    print(f"  only in expect.hex: {describe(word, mask)}")
            return 1
        print(f"PASS {args.case.name}: {len(entries)} reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
