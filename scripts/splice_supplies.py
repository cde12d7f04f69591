#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# splice_supplies.py
# Supply nets of one DEF put into another
# ------------------------------------------------------------------------------
"""Replace the SPECIALNETS section of a routed DEF with a grid DEF's.

The via definitions that the grid uses are added to the routed DEF's VIAS
section. A via of the same name must have the same definition in both.
"""

import argparse
import re
import sys


def section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{name}\s+\d+\s*;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            end = index
            break
    if start is None or end is None:
        return None
    return start, end


def via_definitions(lines, bounds):
    vias = {}
    if bounds is None:
        return vias
    name = None
    for line in lines[bounds[0] + 1:bounds[1]]:
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1)
            vias[name] = []
        if name is not None:
            vias[name].append(line)
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    routed = open(args.routed).read().splitlines(keepends=True)
    grid = open(args.grid).read().splitlines(keepends=True)

    routed_nets = section(routed, "SPECIALNETS")
    grid_nets = section(grid, "SPECIALNETS")
    if routed_nets is None or grid_nets is None:
        sys.exit("splice_supplies: a DEF has no SPECIALNETS section")

    routed_vias_bounds = section(routed, "VIAS")
    routed_vias = via_definitions(routed, routed_vias_bounds)
    grid_vias = via_definitions(grid, section(grid, "VIAS"))
    added = []
    for name, text in grid_vias.items():
        if name in routed_vias:
            if routed_vias[name] != text:
                sys.exit(f"splice_supplies: via {name} differs between the two DEFs")
        else:
            added.append(name)
    if added and routed_vias_bounds is None:
        sys.exit("splice_supplies: the routed DEF has no VIAS section to add to")

    out = routed[:routed_nets[0]] + grid[grid_nets[0]:grid_nets[1] + 1] + routed[routed_nets[1] + 1:]
    if added:
        start, end = section(out, "VIAS")
        count = len(routed_vias) + len(added)
        new_vias = [f"VIAS {count} ;\n"] + out[start + 1:end]
        for name in added:
            new_vias += grid_vias[name]
        out = out[:start] + new_vias + out[end:]

    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"splice_supplies: supply nets of {args.grid} in {args.output}, {len(added)} vias added")


if __name__ == "__main__":
    main()
