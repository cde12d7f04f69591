#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_m1_mask.py
# M1 of a metal-only ECO against its start
# ------------------------------------------------------------------------------

# Every M1 shape of the signal wiring that the ECO adds or removes must lie
# inside an M1 pin of the cell under it, so that the M1 mask, the union of
# the cells' M1 and the wiring's, is the start's. The supply wiring must be
# the start's, character for character.

import argparse
import collections
import re
import sys

ORIENTATIONS = ("N", "S", "FN", "FS")


def read_vias(tech_lef):
    """M1 rectangles of each via of the technology, in database units."""
    vias = {}
    text = open(tech_lef).read()
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M1":
                rects.append(tuple(round(float(value) * 1000) for value in words[1:5]))
        vias[match.group(1)] = rects
    return vias


def read_pins(cell_lefs):
    """Size and M1 pin rectangles of each macro."""
    macros = {}
    for path in cell_lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            rects = []
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer == "M1":
                        rects.append(tuple(round(float(value) * 1000) for value in words[1:5]))
            macros[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), rects)
    return macros


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        raise ValueError(f"no {name} section")
    return text[start.end():end.start()]


def m1_shapes(text, vias):
    """Every M1 rectangle of the signal wiring, by position alone."""
    shapes = collections.Counter()
    for statement in re.split(r"\s+NEW\s+|\+ ROUTED\s+", section(text, "NETS")):
        match = re.match(r"\s*(\S+)\s+(?:TAPER\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*(.*)", statement)
        if not match:
            continue
        layer, x, y, rest = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        rest = rest.split(";")[0].split("\n")[0].split(" - ")[0].strip()
        via = re.match(r"^([A-Za-z]\S*)", rest)
        if via and via.group(1) != "RECT":
            for x0, y0, x1, y1 in vias.get(via.group(1), []):
                shapes[(x + x0, y + y0, x + x1, y + y1)] += 1
            if via.group(1) not in vias:
                raise ValueError(f"via {via.group(1)} is not in the technology")
            continue
        if layer != "M1":
            continue
        patch = re.match(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if patch:
            x0, y0, x1, y1 = (int(value) for value in patch.groups())
            shapes[(x + x0, y + y0, x + x1, y + y1)] += 1
            continue
        point = re.match(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", rest)
        if point:
            x2 = x if point.group(1) == "*" else int(point.group(1))
            y2 = y if point.group(2) == "*" else int(point.group(2))
            half = 9
            shapes[(min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)] += 1
            continue
        raise ValueError(f"M1 statement not read: {statement.strip()[:80]}")
    return shapes


def placed_pins(text, macros):
    """M1 pin rectangles of every placed cell, in the die's coordinates."""
    pins = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        if not place or match.group(2) not in macros:
            continue
        px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in ORIENTATIONS:
            raise ValueError(f"orientation {orient} of {match.group(1)} is not read")
        width, height, rects = macros[match.group(2)]
        for x0, y0, x1, y1 in rects:
            if orient in ("FN", "S"):
                x0, x1 = width - x1, width - x0
            if orient in ("FS", "S"):
                y0, y1 = height - y1, height - y0
            pins.append((px + x0, py + y0, px + x1, py + y1))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [f"M1 of {args.final} against {args.start}", ""]
    failures = []
    try:
        vias = read_vias(args.tech_lef)
        macros = read_pins(args.cell_lefs)
        start_text = open(args.start).read()
        final_text = open(args.final).read()
        if section(start_text, "SPECIALNETS") != section(final_text, "SPECIALNETS"):
            failures.append("the supply wiring differs from the start's")
        before = m1_shapes(start_text, vias)
        after = m1_shapes(final_text, vias)
        pins = placed_pins(final_text, macros)
    except (OSError, ValueError) as error:
        failures.append(f"not read: {error}")
        before = after = collections.Counter()
        pins = []

    # Pins in buckets of 1 um, for the look-up
    buckets = collections.defaultdict(list)
    for pin in pins:
        for bx in range(pin[0] // 1000, pin[2] // 1000 + 1):
            for by in range(pin[1] // 1000, pin[3] // 1000 + 1):
                buckets[(bx, by)].append(pin)

    def inside_pin(rect):
        for pin in buckets[(rect[0] // 1000, rect[1] // 1000)]:
            if pin[0] <= rect[0] and pin[1] <= rect[1] and rect[2] <= pin[2] and rect[3] <= pin[3]:
                return True
        return False

    added = after - before
    removed = before - after
    outside = []
    for kind, shapes in (("added", added), ("removed", removed)):
        for rect, count in sorted(shapes.items()):
            if not inside_pin(rect):
                outside.append(f"{kind} M1 {rect[0] / 1000:.3f} {rect[1] / 1000:.3f} {rect[2] / 1000:.3f} {rect[3] / 1000:.3f}")
    lines.append(f"M1 shapes of the signal wiring: {sum(before.values())} at the start, {sum(after.values())} after")
    lines.append(f"added {sum(added.values())}, removed {sum(removed.values())}, outside a cell's M1 pin {len(outside)}")
    for item in outside[:20]:
        lines.append(f"  {item}")
    if outside:
        failures.append(f"{len(outside)} added or removed M1 shapes lie outside the cells' M1 pins")
    if not failures and not (added or removed):
        lines.append("no M1 shape added or removed")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("FAIL check-m1" if failures else "PASS check-m1, the M1 mask is the start's")
    text = "\n".join(lines) + "\n"
    open(args.output, "w").write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
