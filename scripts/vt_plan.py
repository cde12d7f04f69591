#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# vt_plan.py
# SLVT share and leakage of a swap plan
# ------------------------------------------------------------------------------
"""Count the cells that a Vt plan swaps to SLVT, and the leakage it adds.

The cells are the union of the lists that scripts/critical_cells.tcl writes.
The share counts them with the cells that are SLVT already, over every cell
of the netlist. Leakage is each cell's Liberty leakage at one corner, LVT
master against its SLVT twin.
"""

import argparse
import glob
import gzip
import re
import sys


def read_list(path):
    cells = {}
    counted = False
    with open(path) as handle:
        if handle.readline().rstrip("\n") != "instance\tmaster\tslack_ps":
            sys.exit(f"vt_plan: {path} has no header line")
        for number, line in enumerate(handle, 2):
            if line.startswith("# endpoints "):
                counted = True
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"vt_plan: {path}:{number} is not a line of three fields")
            cells[fields[0]] = fields[1]
    if not counted:
        sys.exit(f"vt_plan: {path} has no closing count line")
    return cells


# The kit gives leakage by input state only. A cell's leakage is taken as the
# mean of its states on VDD, each state equally likely.
def read_leakage(pattern):
    states = {}
    unit = None
    files = sorted(glob.glob(pattern))
    if not files:
        sys.exit(f"vt_plan: no Liberty file matches {pattern}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        value = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*leakage_power_unit\s*:\s*"1(\w+)"', line)
                if match:
                    if match.group(1) != "pW":
                        sys.exit(f"vt_plan: {path} gives leakage in {match.group(1)}, not pW")
                    unit = "pW"
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                if re.match(r"\s*leakage_power\s*\(\s*\)", line):
                    value = None
                match = re.match(r"\s*value\s*:\s*([-\d.eE+]+)\s*;", line)
                if match and cell:
                    value = float(match.group(1))
                if re.match(r"\s*related_pg_pin\s*:\s*VDD\s*;", line) and value is not None:
                    states.setdefault(cell, []).append(value)
                    value = None
    if unit is None:
        sys.exit(f"vt_plan: no leakage unit in {pattern}")
    return {cell: sum(values) / len(values) for cell, values in states.items()}


def count_cells(netlist):
    total = 0
    slvt = 0
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                total += 1
                slvt += match.group(1).endswith("_SL")
    if total == 0:
        sys.exit(f"vt_plan: no kit cell in {netlist}")
    return total, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lists", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="netlist whose kit cells are counted")
    parser.add_argument("--lvt", required=True, help="glob of the LVT Liberty files at the corner")
    parser.add_argument("--slvt", required=True, help="glob of the SLVT Liberty files at the corner")
    parser.add_argument("--limit", type=float, default=35.0)
    args = parser.parse_args()

    plan = {}
    for path in args.lists:
        plan.update(read_list(path))
    lvt = read_leakage(args.lvt)
    slvt = read_leakage(args.slvt)
    total, already = count_cells(args.netlist)

    before = after = 0.0
    missing = set()
    for master in plan.values():
        twin = master[:-len("_L")] + "_SL"
        if master not in lvt or twin not in slvt:
            missing.add(master)
            continue
        before += lvt[master]
        after += slvt[twin]
    if missing:
        sys.exit(f"vt_plan: no leakage for {', '.join(sorted(missing))}")

    share = 100.0 * (already + len(plan)) / total
    print(f"cells swapped          {len(plan)}")
    print(f"cells SLVT already     {already}")
    print(f"cells in netlist       {total}")
    print(f"SLVT share             {share:.2f}% (limit {args.limit:.0f}%)")
    print(f"leakage LVT            {before * 1e-9:.4f} mW")
    print(f"leakage SLVT           {after * 1e-9:.4f} mW")
    print(f"leakage added          {(after - before) * 1e-9:.4f} mW")
    if share > args.limit:
        print("FAIL SLVT share over the limit")
        sys.exit(1)


if __name__ == "__main__":
    main()
