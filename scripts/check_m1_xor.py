# ------------------------------------------------------------------------------
# check_m1_xor.py
# M1 mask of a metal-only ECO against its start
# ------------------------------------------------------------------------------
"""Run under KLayout (klayout -zz -r) with M1_START, M1_FINAL, M1_LAYER
(layer/datatype), M1_REPORT and, for the self-test, M1_PLANT (x y in um: a
0.1 um square is added to the final layout's M1 there). The two GDS files are
flattened, and the merged M1 of each is compared by XOR.
"""

import os
import sys

import pya


def fail(report, message):
    with open(report, "w") as handle:
        handle.write(f"FAIL check-m1: {message}\n")
    print(f"FAIL check-m1: {message}")
    sys.exit(1)


def m1_region(path, layer, datatype, plant=None):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, not one")
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise ValueError(f"{path} has no layer {layer}/{datatype}")
    region = pya.Region(tops[0].begin_shapes_rec(index))
    if plant:
        x, y = (float(value) for value in plant.split())
        region.insert(pya.Box(pya.DBox(x, y, x + 0.1, y + 0.1).to_itype(layout.dbu)))
    region.merge()
    return region, layout.dbu


def main():
    report = os.environ.get("M1_REPORT", "check_m1.rpt")
    for name in ("M1_START", "M1_FINAL", "M1_LAYER"):
        if not os.environ.get(name):
            fail(report, f"{name} is not set")
    layer, datatype = (int(value) for value in os.environ["M1_LAYER"].split("/"))
    try:
        before, dbu = m1_region(os.environ["M1_START"], layer, datatype)
        after, _ = m1_region(os.environ["M1_FINAL"], layer, datatype, os.environ.get("M1_PLANT"))
    except (RuntimeError, ValueError) as error:
        fail(report, f"not read: {error}")
    difference = before ^ after
    lines = [f"M1 ({layer}/{datatype}) of {os.environ['M1_FINAL']} against {os.environ['M1_START']}, flattened and merged",
             f"start: {before.count()} polygons, {before.area() * dbu * dbu:.3f} um2",
             f"final: {after.count()} polygons, {after.area() * dbu * dbu:.3f} um2",
             f"XOR:   {difference.count()} polygons, {difference.area() * dbu * dbu:.6f} um2"]
    for polygon in list(difference.each())[:20]:
        box = polygon.bbox()
        lines.append(f"  differs at {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}")
    lines.append("")
    if difference.is_empty():
        lines.append("PASS check-m1, the M1 mask is the start's")
    else:
        lines.append(f"FAIL check-m1: {difference.count()} areas of M1 differ from the start")
    text = "\n".join(lines) + "\n"
    with open(report, "w") as handle:
        handle.write(text)
    print(text, end="")
    sys.exit(0 if difference.is_empty() else 1)


main()
