#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# warning_counts.py
# Warnings of a run's logs, counted by stage and code
# ------------------------------------------------------------------------------

import os
import re
import sys

STAGES = [
    ("synthesis", "synth/synthesis.log"),
    ("floorplan", "floorplan/floorplan.log"),
    ("macros", "macros/macros.log"),
    ("pins", "pins/pins.log"),
    ("pdn", "pdn/pdn.log"),
    ("place", "place/place.log"),
    ("cts", "cts/cts.log"),
    ("repair", "repair/repair.log"),
    ("route", "route/route.log"),
    ("eco", "eco/eco.log"),
    ("final", "final/finish.log"),
    ("gds", "final/stream_gds.log"),
    ("picture", "final/picture.log"),
    ("picture", "final/floorplan_picture.log"),
    ("equivalence", "equivalence/final/reference.log"),
    ("equivalence", "equivalence/final/equivalence.log"),
]

LAYOUT_WARNING = re.compile(r"^\[WARNING ([A-Z]+-\d+)\]")
SYNTHESIS_WARNING = re.compile(r"^Warning: \[([A-Z]+-\d+)\]")
# Repeats that synthesis leaves out of its log, counted under the same code
SYNTHESIS_REPEATS = re.compile(r"^Note: \[([A-Z]+-\d+)\] (\d+) more like these")
CHECKER_WARNING = re.compile(r"\[(?:warn|warning)\]", re.IGNORECASE)

# The GDS writer's warnings carry no code, so a fragment names them
UNCODED = [
    ("DEF UNITS does not match", "(DEF units)"),
    ("No mapping for layer", "(layer map)"),
]


def uncoded_label(line):
    for fragment, label in UNCODED:
        if fragment in line:
            return label
    return "(no code)"


def count_log(path):
    counts = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            found = LAYOUT_WARNING.match(line) or SYNTHESIS_WARNING.match(line)
            repeats = SYNTHESIS_REPEATS.match(line)
            if found:
                code, number = found.group(1), 1
            elif repeats:
                code, number = repeats.group(1), int(repeats.group(2))
            elif line.startswith("Warning:") or CHECKER_WARNING.search(line):
                code, number = uncoded_label(line), 1
            else:
                continue
            counts[code] = counts.get(code, 0) + number
    return counts


def main(arguments):
    if len(arguments) > 1:
        sys.exit("usage: warning_counts.py [FLOW_DIR]")
    folder = arguments[0] if arguments else "build/flow"
    if not os.path.isdir(folder):
        sys.exit(f"warning_counts.py: no folder {folder}")

    rows = []
    for stage, name in STAGES:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            rows.append((stage, name, "(no log)", ""))
            continue
        counts = count_log(path)
        if not counts:
            rows.append((stage, name, "none", "0"))
        for code in sorted(counts):
            rows.append((stage, name, code, str(counts[code])))

    print(f"{'stage':<12} {'log':<34} {'code':<12} {'count':>6}")
    for stage, name, code, count in rows:
        print(f"{stage:<12} {name:<34} {code:<12} {count:>6}")


if __name__ == "__main__":
    main(sys.argv[1:])
