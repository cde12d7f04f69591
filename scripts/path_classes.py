#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# path_classes.py
# Failing endpoints sorted into path classes
# ------------------------------------------------------------------------------
"""Sort the failing endpoints of each mode and corner into path classes.

Each input is the list that scripts/failing_endpoints.tcl writes for one mode
and corner. A list must end with the counts of both sides, or it is refused.
"""

import argparse
import csv
import re
import sys

UNITS = [
    (r"\.u_solver\.", "solver"),
    (r"\.u_syndrome\.", "syndromes"),
    (r"\.u_chien\.", "Chien search"),
    (r"\.u_correct\.g_pooled_units\.", "Forney"),
    (r"\.u_correct\.", "correction"),
    (r"\.u_marker_lock\.", "marker lock"),
    (r"\.u_delay_line\.", "delay line"),
    (r"\.u_deskew_writer\.", "deskew writer"),
    (r"\.u_deskew_buffer\.", "deskew buffer"),
    (r"^u_reader\.", "deskew reader"),
    (r"^u_health\.", "link health"),
    (r"^u_config\.", "configuration"),
    (r"^u_(link|core)_(clock|reset)", "clock and reset roots"),
]

CROSSINGS = [
    (r"write_pointer_gray", "Gray pointers"),
    (r"frame_start_toggle|event_toggle|\.locked|lane_mismatch|u_link_reset\.second_stage", "flags"),
    (r"frame_start_pointer|frame_start_lane|event_corrected|event_uncorrectable", "held data"),
    (r"u_select_(hi|lo)\.second_stage", "select synchronizers"),
    (r"^rate_sel$", "rate_sel"),
    (r"^rst_(core|link)_n$", "reset pins"),
    (r"^scan_", "scan pins"),
]

INTERFACES = [
    (r"^phy_rx_", "PHY receive"),
    (r"^bundle_out_", "bundle output"),
    (r"^cfg_", "configuration streams"),
    (r"^link_mask", "link mask"),
    (r"^phy_word_clk", "forwarded clock"),
    (r"^scan_", "scan pins"),
]


def is_port(name):
    return "/" not in name


def is_macro_pin(name):
    return ".u_macro/" in name


def first_match(table, name, default):
    for pattern, label in table:
        if re.search(pattern, name):
            return label
    return default


def path_class(side, group, start, end):
    if side == "min":
        if is_macro_pin(end):
            return "hold", "macro inputs"
        if is_port(end) or is_port(start):
            return "hold", "ports"
        return "hold", "registers"
    if start == "scan_en" or re.search(r"/(SE|ENA)$", end):
        return "scan and clock-gate enables", "scan_en" if start == "scan_en" else "enables"
    if group in ("path delay", "asynchronous"):
        return "crossings", first_match(CROSSINGS, start, "other")
    if is_port(start) or is_port(end):
        return "ports", first_match(INTERFACES, start if is_port(start) else end, "other")
    if is_macro_pin(start):
        return "macro read", first_match(UNITS, start, "other")
    if is_macro_pin(end):
        return "macro write", first_match(UNITS, end, "other")
    return "logic", first_match(UNITS, end, "other")


def read_list(path):
    rows = []
    counts = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "side\tgroup\tslack_ps\tstartpoint\tendpoint":
            sys.exit(f"path_classes: {path} has no header line")
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            match = re.fullmatch(r"# (max|min) endpoints (\d+) failing (\d+)", line)
            if match:
                counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                sys.exit(f"path_classes: {path}:{number} is not a line of five fields")
            side, group, slack, start, end = fields
            rows.append((side, group, float(slack), start, end))
    for side in ("max", "min"):
        if side not in counts:
            sys.exit(f"path_classes: {path} has no count of {side} endpoints")
        listed = sum(1 for row in rows if row[0] == side)
        if listed != counts[side][1]:
            sys.exit(f"path_classes: {path} lists {listed} {side} endpoints and counts {counts[side][1]}")
    return rows, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", nargs=2, action="append", metavar=("LABEL", "FILE"), required=True,
                        help="mode_corner label and its endpoint list")
    parser.add_argument("--output", required=True, help="CSV of classes")
    args = parser.parse_args()

    labels = [label for label, _ in args.list]
    classes = {}
    totals = {}
    for label, path in args.list:
        rows, counts = read_list(path)
        totals[label] = counts
        for side, group, slack, start, end in rows:
            key = path_class(side, group, start, end)
            entry = classes.setdefault(key, {"counts": {}, "worst": None})
            entry["counts"][label] = entry["counts"].get(label, 0) + 1
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, label, start, end)

    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["class", "part"] + labels + ["worst_ps", "worst_at", "startpoint", "endpoint"])
        for (name, part), entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
            slack, label, start, end = entry["worst"]
            writer.writerow([name, part] + [entry["counts"].get(each, 0) for each in labels]
                            + [f"{slack:.1f}", label, start, end])
        writer.writerow(["all endpoints, setup", ""] + [totals[each]["max"][0] for each in labels] + ["", "", "", ""])
        writer.writerow(["all endpoints, hold", ""] + [totals[each]["min"][0] for each in labels] + ["", "", "", ""])

    for label in labels:
        print(f"{label}: setup {totals[label]['max'][1]} of {totals[label]['max'][0]} failing, "
              f"hold {totals[label]['min'][1]} of {totals[label]['min'][0]}")
    print(f"path_classes: {len(classes)} classes written to {args.output}")


if __name__ == "__main__":
    main()
