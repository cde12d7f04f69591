#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_slvt_share.py
# Share of SLVT cells in the layout
# ------------------------------------------------------------------------------

import argparse
import collections
import gzip
import re
import sys

# Fill (decap included in this kit) and tap cells are left out by their LEF
# class, and macros are not standard cells.
EXCLUDED = {"CORE SPACER": "fill and decap", "CORE WELLTAP": "tap", "BLOCK": "macro"}


def read_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return classes


def read_components(path):
    opener = gzip.open if path.endswith(".gz") else open
    masters = collections.Counter()
    declared = None
    inside = False
    with opener(path, "rt") as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                masters[words[2]] += 1
    if declared is None:
        raise ValueError(f"no COMPONENTS section in {path}")
    if sum(masters.values()) != declared:
        raise ValueError(f"{sum(masters.values())} components read, {declared} declared")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--pattern", default=r"_SL$")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    classes = read_classes(arguments.lefs)
    masters = read_components(arguments.layout)

    failures = []
    unknown = sorted(master for master in masters if master not in classes)
    if unknown:
        failures.append(f"{len(unknown)} masters with no LEF, such as {unknown[0]}")

    excluded = collections.Counter()
    cells = 0
    slvt = collections.Counter()
    for master, count in masters.items():
        kind = EXCLUDED.get(classes.get(master, ""))
        if kind:
            excluded[kind] += count
            continue
        cells += count
        if re.search(arguments.pattern, master):
            slvt[master] += count

    if cells == 0:
        failures.append("no standard cells counted")
    share = 100.0 * sum(slvt.values()) / cells if cells else 0.0
    if share > arguments.limit:
        failures.append(f"SLVT share {share:.2f}% over the limit of {arguments.limit:g}%")

    lines = [f"SLVT share: {arguments.layout}", ""]
    lines.append(f"{'standard cells':<24} {cells:>8}")
    lines.append(f"{'SLVT cells':<24} {sum(slvt.values()):>8}")
    lines.append(f"{'share':<24} {share:>7.2f}%  (limit {arguments.limit:g}%)")
    lines.append("")
    lines.append("Left out of the count:")
    for kind in ("fill and decap", "tap", "macro"):
        lines.append(f"  {kind:<22} {excluded[kind]:>8}")
    lines.append("")
    lines.append("SLVT masters:")
    for master, count in sorted(slvt.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {master:<30} {count:>8}")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("FAIL slvt-share" if failures else f"PASS slvt-share, {share:.2f}% of {cells} cells")
    text = "\n".join(lines) + "\n"
    open(arguments.output, "w").write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL slvt-share: {error}")
        sys.exit(1)
