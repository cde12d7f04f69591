# ------------------------------------------------------------------------------
# draw_floorplan.py
# Floorplan picture of the final DEF
# ------------------------------------------------------------------------------
"""Run under KLayout (klayout -zz -r) with PICTURE_DEF, PICTURE_LEFS,
PICTURE_PNG, PICTURE_WIDTH, PICTURE_PLAN (the floorplan stage's plan),
LINK_PATTERN, CLOCK_ROOT_PATTERN and MACRO_MASTER set.

Each placed cell is drawn as a box coloured by the unit that it belongs to:
one colour a link, one for the core and one for the clock and reset roots.
Macros are outlined, the keep-out is hatched, the link trunk is drawn with
its routed wires, and thin lines mark the planned band edges and the core
column. Other routing, fill and taps are left out.
"""

import os
import re
import sys

import pya

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TRUNK = re.compile(r"^link_trunk")
WIRE = re.compile(r"M\d+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")

# Layer, fill colour, frame colour, dither pattern, frame width
STYLES = {
    "link0":   (1,  0x4E79A7, 0x4E79A7, 0, 1),
    "link1":   (2,  0xF28E2B, 0xF28E2B, 0, 1),
    "link2":   (3,  0x59A14F, 0x59A14F, 0, 1),
    "link3":   (4,  0xB07AA1, 0xB07AA1, 0, 1),
    "core":    (5,  0x9C9C9C, 0x9C9C9C, 0, 1),
    "root":    (6,  0xE15759, 0xE15759, 0, 1),
    "macro":   (7,  0xFFFFFF, 0x000000, 1, 2),
    "keepout": (8,  0xFFFFFF, 0x000000, 5, 2),
    "trunk":   (9,  0xE15759, 0xE15759, 0, 3),
    "plan":    (10, 0x000000, 0x000000, 0, 1),
    "die":     (11, 0xFFFFFF, 0x000000, 1, 1),
}


def fail(message):
    print(f"draw_floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                    continue
                found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
                    name = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = {}
    blockages = []
    nets = []
    trunk_nets = []
    trunk_wires = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = [value / units for value in numbers[:4]]
            elif re.match(r"^(COMPONENTS|BLOCKAGES|NETS)\s", text):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                found = re.match(r"-\s+(\S+)\s+(\S+)\s.*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if found:
                    name, master, _, x, y, orient = found.groups()
                    components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
            elif section == "BLOCKAGES":
                found = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if found:
                    blockages.append([float(value) / units for value in found.groups()])
            elif section == "NETS":
                if text.startswith("- "):
                    net = []
                    nets.append(net)
                    if TRUNK.match(text.split()[1]):
                        trunk_nets.append(net)
                if net is not None and text.startswith("- "):
                    for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        if inst != "PIN":
                            net.append(inst.replace("\\", ""))
                if trunk_nets and net is trunk_nets[-1]:
                    for x0, y0, x1, y1 in WIRE.findall(text):
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        trunk_wires.append([float(value) / units for value in (x0, y0, x1, y1)])
    if die is None or not components:
        fail(f"{path} has no die area or no components")
    return die, components, blockages, nets, trunk_wires


def named_group(name, link_pattern, root_pattern):
    if TRUNK.match(name) or root_pattern.search(name):
        return "root"
    found = link_pattern.search(name)
    if found:
        return f"link{found.group(1)}"
    if "." in name:
        return "core"
    return None


# Only registers and some cells keep their hierarchical names. Every other
# cell takes the group of the nearest named cell, counted in nets of fewer
# than FANOUT_LIMIT pins, so that clock and reset trees do not join groups.
FANOUT_LIMIT = 32


def assign_groups(components, nets, link_pattern, root_pattern):
    groups = {}
    neighbours = {}
    for net in nets:
        if len(net) >= FANOUT_LIMIT:
            continue
        for inst in net:
            neighbours.setdefault(inst, []).append(net)
    frontier = []
    for name in components:
        group = named_group(name, link_pattern, root_pattern)
        if group:
            groups[name] = group
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for net in neighbours.get(name, []):
                for other in net:
                    if other in components and other not in groups:
                        groups[other] = groups[name]
                        following.append(other)
        frontier = following
    return groups


def main():
    for name in ("PICTURE_DEF", "PICTURE_LEFS", "PICTURE_PNG", "PICTURE_WIDTH", "LINK_PATTERN",
                 "CLOCK_ROOT_PATTERN", "MACRO_MASTER", "PICTURE_PLAN"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    sizes = lef_sizes(os.environ["PICTURE_LEFS"].split())
    die, components, blockages, nets, trunk_wires = read_def(os.environ["PICTURE_DEF"])
    link_pattern = re.compile(os.environ["LINK_PATTERN"])
    root_pattern = re.compile(os.environ["CLOCK_ROOT_PATTERN"])

    groups = assign_groups(components, nets, link_pattern, root_pattern)

    # An ECO's cells, where a level names them, are drawn in black on top.
    highlight = re.compile(os.environ["PICTURE_HIGHLIGHT"]) if os.environ.get("PICTURE_HIGHLIGHT") else None
    if highlight:
        STYLES["eco"] = (12, 0x000000, 0x000000, 0, 3)

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {key: layout.layer(style[0], 0) for key, style in STYLES.items()}

    def box(left, bottom, right, top_edge):
        return pya.DBox(left, bottom, right, top_edge)

    counts = {key: 0 for key in STYLES}
    for name, (master, x, y, orient) in components.items():
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master == os.environ["MACRO_MASTER"]:
            key = "macro"
        elif highlight and highlight.search(name):
            key = "eco"
        else:
            key = groups.get(name, "core")
        top.shapes(layers[key]).insert(box(x, y, x + width, y + height))
        counts[key] += 1

    for left, bottom, right, top_edge in blockages:
        if left <= 0.0 and bottom <= 0.0:
            top.shapes(layers["keepout"]).insert(box(left, bottom, right, top_edge))
            counts["keepout"] += 1

    for x0, y0, x1, y1 in trunk_wires:
        top.shapes(layers["trunk"]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 1.5))
        counts["trunk"] += 1

    # Planned band edges and the west edge of the core column
    with open(os.environ["PICTURE_PLAN"]) as handle:
        plan = handle.read()
    found_edges = re.search(r"plan_band_edges\s+\{([^}]*)\}", plan)
    found_column = re.search(r"plan_column_left\s+([0-9.]+)", plan)
    if not found_edges or not found_column:
        fail("the plan has no band edges or core column")
    column = float(found_column.group(1))
    for edge in [float(value) for value in found_edges.group(1).split()][1:-1]:
        top.shapes(layers["plan"]).insert(pya.DPath([pya.DPoint(die[0], edge), pya.DPoint(column, edge)], 0.6))
        counts["plan"] += 1
    top.shapes(layers["plan"]).insert(pya.DPath([pya.DPoint(column, die[1]), pya.DPoint(column, die[3])], 0.6))

    top.shapes(layers["die"]).insert(box(*die))
    # A placed DEF has no routed trunk yet
    trunk = ("trunk",) if os.environ.get("PICTURE_TRUNK", "1") == "1" else ()
    for key in ("link0", "link1", "link2", "link3", "core", "root", "macro", "keepout", "plan") + trunk + (("eco",) if highlight else ()):
        if counts[key] == 0:
            fail(f"nothing drawn for {key}")

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    view.clear_layers()
    for key, (number, fill, frame, dither, width) in STYLES.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    width_pixels = int(os.environ["PICTURE_WIDTH"])
    height_pixels = int(round(width_pixels * (die[3] - die[1]) / (die[2] - die[0])))
    view.save_image(os.environ["PICTURE_PNG"], width_pixels, height_pixels)
    summary = ", ".join(f"{key} {counts[key]}" for key in counts if key != "die")
    print(f"draw_floorplan: {os.environ['PICTURE_PNG']}: {summary}")


main()
