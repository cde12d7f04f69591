#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# equivalence_job.py
# Job file of the netlist-against-RTL equivalence check
# ------------------------------------------------------------------------------

import os
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main(arguments):
    if len(arguments) < 8:
        sys.exit("usage: equivalence_job.py IN TOP CLOCKS CONSTANTS REMOVED WALL THREADS LIB...")
    folder, top, clocks, constants, removed, wall, threads = arguments[:7]
    libraries = [os.path.realpath(name) for name in arguments[7:]]
    inputs = os.path.basename(folder.rstrip("/"))
    for name in ("reference.v", "reference.v.boxes", "netlist.v", "findings.txt"):
        if not os.path.isfile(os.path.join(folder, name)):
            sys.exit(f"equivalence_job.py: {name} is missing in {folder}")
    if not clocks.split():
        sys.exit("equivalence_job.py: no clock given")

    # Unknown values of the reference stay free: the netlist must agree
    # whatever they hold. Undriven nets and case pragmas are refused, since
    # they would need unknowns as don't-care.
    with open(os.path.join(folder, "findings.txt")) as handle:
        findings = [line.split() for line in handle if line.strip()]
    refused = [" ".join(item) for item in findings if item[0] in ("undriven", "full_case", "parallel_case")]
    if refused:
        sys.exit("equivalence_job.py: the reference holds " + "; ".join(refused))

    held = [pair.split("=") for pair in constants.split()]
    lines = [
        "input_paths:",
        f"  - ['{inputs}/reference.v', '{inputs}/reference.v.boxes']",
        f"  - ['{inputs}/netlist.v', '{inputs}/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks.split())}",
        f"hints: ['{inputs}/stages']",
        # Several clocks: glitches and crossings are left to the crossing check.
        "control_rule: off",
        f"budget_wall_s: {wall}",
        f"threads: {threads}",
        "report_json: report.json",
    ]
    if held:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in held) + "}")
    if removed.split():
        lines.append(f"# outputs left out of both designs: {removed}")
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1:])
