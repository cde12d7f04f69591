# ------------------------------------------------------------------------------
# handoff_lef.py
# Pin clearances cut into the block abstract
# ------------------------------------------------------------------------------
"""Usage: handoff_lef.py RAW_LEF TECH_LEF OUTPUT_LEF, with KLayout's Python
module. Only the obstructions on pin layers change.
"""

import re
import sys

import klayout.db as db


def fail(message):
    print(f"handoff_lef: {message}", file=sys.stderr)
    sys.exit(1)


def to_dbu(text):
    return round(float(text) * 1000)


def from_dbu(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


# ------------------------------------------------------------------------------
# Spacing rules
# ------------------------------------------------------------------------------

def layer_spacings(tech_lef):
    """Plain spacing and width-dependent table of every layer."""
    text = open(tech_lef).read()
    text = re.sub(r"#[^\n]*", " ", text)
    text = re.sub(r'"[^"]*"', " ", text)
    rules = {}
    for found in re.finditer(r"\bLAYER\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
        name, body = found.group(1), found.group(2).split()
        plain = None
        table = []
        position = 0
        while position < len(body):
            word = body[position]
            if word == "SPACING" and position + 2 < len(body) and body[position + 2] == ";":
                plain = max(plain or 0, to_dbu(body[position + 1]))
                position += 3
            elif word == "SPACINGTABLE":
                position += 1
                while position < len(body) and body[position] != ";":
                    if body[position] == "WIDTH":
                        row = []
                        position += 1
                        while position < len(body) and re.fullmatch(r"[0-9.]+", body[position]):
                            row.append(to_dbu(body[position]))
                            position += 1
                        table.append((row[0], max(row[1:])))
                    else:
                        position += 1
            else:
                position += 1
        rules[name] = (plain, sorted(table))
    return rules


def clearance(rules, layer, width):
    """Spacing to a shape of this width, the widest rule that applies."""
    if layer not in rules:
        fail(f"layer {layer} is not in the technology LEF")
    plain, table = rules[layer]
    values = [spacing for least, spacing in table if least <= width]
    if values:
        return values[-1]
    if plain is None:
        fail(f"layer {layer} has no spacing rule")
    return plain


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 4:
        fail("usage: handoff_lef.py RAW_LEF TECH_LEF OUTPUT_LEF")
    raw_path, tech_path, output_path = sys.argv[1:]
    lines = open(raw_path).read().split("\n")

    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        fail(f"{raw_path} has {len(starts)} OBS sections, not one")
    start = starts[0]
    end = next((index for index in range(start + 1, len(lines)) if lines[index].strip() == "END"), None)
    if end is None:
        fail(f"{raw_path}: OBS section without END")

    # Pin shapes by layer
    pins = {}
    layer = None
    for line in lines[:start]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            box = db.Box(*[to_dbu(value) for value in words[1:5]])
            pins.setdefault(layer, []).append(box)

    # Obstructions by layer, in their order
    order = []
    shapes = {}
    verbatim = {}
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            order.append(layer)
            shapes[layer] = db.Region()
            verbatim[layer] = [line]
        elif words[:1] == ["RECT"] and layer is not None:
            shapes[layer].insert(db.Box(*[to_dbu(value) for value in words[1:5]]))
            verbatim[layer].append(line)
        else:
            fail(f"{raw_path}: unexpected line in OBS: {line.strip()}")

    rules = layer_spacings(tech_path)
    cut = 0
    out = lines[:start + 1]
    for layer in order:
        if layer not in pins:
            out.extend(verbatim[layer])
            continue
        holes = db.Region()
        for box in pins[layer]:
            holes.insert(box.enlarged(clearance(rules, layer, min(box.width(), box.height()))))
        before = shapes[layer].area()
        region = (shapes[layer] - holes).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        cut += before - region.area()
        out.append(verbatim[layer][0])
        for polygon in sorted(region.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left)):
            if not polygon.is_box():
                fail(f"layer {layer}: cut obstruction is not a rectangle: {polygon}")
            box = polygon.bbox()
            out.append(f"     RECT  {from_dbu(box.left)} {from_dbu(box.bottom)} {from_dbu(box.right)} {from_dbu(box.top)} ;")
    out.extend(lines[end:])

    with open(output_path, "w") as handle:
        handle.write("\n".join(out))
    count = sum(len(boxes) for boxes in pins.values())
    print(f"handoff_lef: {count} pin shapes on {', '.join(sorted(pins))}, "
          f"{cut / 1e6:.3f} um2 of obstruction cut, written to {output_path}")


main()
