#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs or its settings change.

Usage: stamp.py STAMP [--setting NAME=VALUE ...] FILE...

The stamp lists a hash of each input file and each setting. A stage that depends on its stamp alone
is then redone after a real change, and not after a checkout that only gives its files new dates.
"""

import hashlib
import sys
from pathlib import Path


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main(arguments):
    if not arguments:
        print(__doc__)
        return 2
    stamp = Path(arguments[0])
    settings = []
    files = []
    rest = arguments[1:]
    while rest:
        if rest[0] == "--setting" and len(rest) > 1:
            settings.append(rest[1])
            rest = rest[2:]
        else:
            files.append(rest[0])
            rest = rest[1:]

    lines = []
    for setting in settings:
        lines.append(f"setting {setting}")
    for name in files:
        if not Path(name).is_file():
            print(f"stamp: input {name} of {stamp.name} does not exist")
            return 1
        lines.append(f"{file_hash(name)}  {name}")
    text = "\n".join(lines) + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.stem} inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
