#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stamp.py
# Content stamp of a flow stage's inputs
# ------------------------------------------------------------------------------
"""Write the SHA-256 of a stage's input files and settings into STAMP.

The stamp is rewritten only when its content changes, so make, which goes by
dates, redoes a stage only when what it reads has changed.

    stamp.py STAMP [FILE ...] [-- SETTING ...]
"""

import hashlib
import os
import sys


def main(arguments):
    if not arguments:
        sys.exit("usage: stamp.py STAMP [FILE ...] [-- SETTING ...]")
    stamp, rest = arguments[0], arguments[1:]
    if "--" in rest:
        split = rest.index("--")
        files, settings = rest[:split], rest[split + 1:]
    else:
        files, settings = rest, []

    lines = []
    for name in files:
        if not os.path.isfile(name):
            sys.exit(f"stamp.py: input {name} is missing")
        with open(name, "rb") as handle:
            lines.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {name}")
    lines.append(f"{hashlib.sha256(' '.join(settings).encode()).hexdigest()}  settings")
    text = "\n".join(lines) + "\n"

    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv[1:])
