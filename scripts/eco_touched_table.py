#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_touched_table.py
# Touched endpoints and leaves of an ECO, before and after
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    readings = {}
    arrivals = {}
    for path in sorted(glob.glob(os.path.join(args.folder, "*_*_*", "touched.csv"))):
        fields = open(path).read().strip().split(",")
        if len(fields) != 10:
            print(f"FAIL eco_touched_table: unread line in {path}")
            sys.exit(1)
        kind, mode, corner = fields[:3]
        readings[(kind, mode, corner)] = fields[3:]
        for line in open(os.path.join(os.path.dirname(path), "arrival.csv")):
            kind_, mode_, corner_, pin, value = line.strip().split(",")
            arrivals[(kind_, mode_, corner_, pin)] = float(value)

    scenes = sorted({(mode, corner) for _, mode, corner in readings})
    failures = []
    lines = ["Touched endpoints in a session per mode and corner (ps); start = release database, eco = after ECO", ""]
    lines.append(f"{'mode':<11} {'corner':<6} {'ends':>5} {'hold start':>10} {'hold eco':>9} "
                 f"{'launch setup':>13} {'':>9} {'launch hold':>12} {'':>9}")
    lines.append(f"{'':<11} {'':<6} {'':>5} {'':>10} {'':>9} {'start':>13} {'eco':>9} {'start':>12} {'eco':>9}")
    for mode, corner in scenes:
        if ("eco", mode, corner) not in readings or ("start", mode, corner) not in readings:
            failures.append(f"{mode} {corner}: a reading is missing")
            continue
        eco = readings[("eco", mode, corner)]
        start = readings[("start", mode, corner)]
        lines.append(f"{mode:<11} {corner:<6} {eco[0]:>5} {float(start[2]):>10.1f} {float(eco[2]):>9.1f} "
                     f"{float(start[3]):>13.1f} {float(eco[3]):>9.1f} {float(start[5]):>12.1f} {float(eco[5]):>9.1f}")
        if float(eco[2]) < args.margin:
            failures.append(f"{mode} {corner}: touched hold {float(eco[2]):.1f} ps under the margin of {args.margin:.1f} ps")
        if float(eco[5]) < args.margin:
            failures.append(f"{mode} {corner}: hold of a path launched from a touched leaf {float(eco[5]):.1f} ps "
                            f"under the margin of {args.margin:.1f} ps")
        if float(eco[3]) < 0:
            failures.append(f"{mode} {corner}: setup of a path launched from a touched leaf {float(eco[3]):.1f} ps")
        lines.append(f"{'':<11} {'':<6} {'':>5} worst launched: setup at {eco[4]}, hold at {eco[6]}")

    lines += ["", "Clock arrival at the sinks of the touched leaves (ps)", ""]
    lines.append(f"{'mode':<11} {'corner':<6} {'sinks':>6} {'start min':>10} {'start max':>10} {'eco min':>9} "
                 f"{'eco max':>9} {'largest change':>15}")
    for mode, corner in scenes:
        pins = sorted({pin for kind, m, c, pin in arrivals if m == mode and c == corner and kind == "eco"})
        before = [arrivals.get(("start", mode, corner, pin)) for pin in pins]
        after = [arrivals[("eco", mode, corner, pin)] for pin in pins]
        if not pins or None in before:
            failures.append(f"{mode} {corner}: arrivals missing")
            continue
        change = max(abs(a - b) for a, b in zip(after, before))
        lines.append(f"{mode:<11} {corner:<6} {len(pins):>6} {min(before):>10.1f} {max(before):>10.1f} {min(after):>9.1f} "
                     f"{max(after):>9.1f} {change:>15.2f}")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL eco-touched" if failures else f"PASS eco-touched, hold at least {args.margin:.1f} ps")
    text = "\n".join(lines) + "\n"
    open(args.output, "w").write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
