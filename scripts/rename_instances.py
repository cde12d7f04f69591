#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rename_instances.py
# Instances of a netlist renamed by a map
# ------------------------------------------------------------------------------

# Each map line gives an instance of the netlist and its new name. Every
# instance of the map must be found exactly once, and no new name may be
# taken already.

import re
import sys


def escaped(name):
    """The name as a Verilog identifier: escaped where it is no simple one."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rename_instances.py NETLIST MAP")
    netlist, map_file = sys.argv[1:]
    names = {}
    for number, line in enumerate(open(map_file), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"FAIL rename_instances: {map_file}:{number}: expected 'INSTANCE NEW_NAME'")
        names[fields[0]] = fields[1]
    text = open(netlist).read()
    for old, new in names.items():
        pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(escaped(old).rstrip()) + r"(\s*\()", re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"FAIL rename_instances: {old} found {len(found)} times in {netlist}")
        taken = re.compile(r"^\s*\S+\s+" + re.escape(escaped(new).rstrip()) + r"\s*\(", re.M)
        if taken.search(text):
            sys.exit(f"FAIL rename_instances: {new} is taken in {netlist}")
        text = pattern.sub(lambda match: match.group(1) + escaped(new) + match.group(2).lstrip(), text)
    open(netlist, "w").write(text)
    print(f"rename_instances: {len(names)} instances renamed in {netlist}")


if __name__ == "__main__":
    main()
