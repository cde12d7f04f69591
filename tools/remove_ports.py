#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# remove_ports.py
# Output ports taken off a flat netlist copy
# ------------------------------------------------------------------------------

import re
import sys


def main(arguments):
    if len(arguments) < 3:
        sys.exit("usage: remove_ports.py IN OUT PORT...")
    source, target, ports = arguments[0], arguments[1], arguments[2:]
    with open(source) as handle:
        text = handle.read()

    for port in ports:
        name = re.escape(port)
        declaration = re.compile(rf"^\s*output\s+(\[[^\]]*\]\s*)?{name}\s*;\s*\n", re.M)
        text, found = declaration.subn("", text)
        if found != 1:
            sys.exit(f"remove_ports.py: {found} declarations of {port} in {source}")
        text = re.sub(rf",\s*{name}\s*\)", ")", text, count=1)
        text = re.sub(rf"\(\s*{name}\s*,", "(", text, count=1)
        text = re.sub(rf"\b{name}\s*,\s*", "", text, count=1)
        text = re.sub(rf"\.(\w+)\(\s*{name}(\[\d+\])?\s*\)", r".\1()", text)
        text = re.sub(rf"^\s*assign\s+{name}(\[\d+\])?\s*=[^;]*;\s*\n", "", text, flags=re.M)
        if re.search(rf"\b{name}\b", text):
            sys.exit(f"remove_ports.py: {port} is still named in the netlist")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv[1:])
