# ------------------------------------------------------------------------------
# check_handoff_lef.py
# Block abstract against the GDS and netlists
# ------------------------------------------------------------------------------
"""Needs KLayout's Python module (klayout.db). Writes PASS and FAIL lines to
the report and exits 1 on any failure."""

import argparse
import re
import sys

import klayout.db as db

SHOWN = 10


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

class Abstract:
    def __init__(self, path):
        self.macros = []
        self.classes = []
        self.size = None
        self.pins = {}
        self.obstructions = {}
        self.unparsed = []
        self.read(path)

    def read(self, path):
        pin = None
        layer = None
        section = "top"
        for number, raw in enumerate(open(path), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if section == "top":
                if key == "MACRO":
                    self.macros.append(words[1])
                    section = "macro"
                elif key == "DATABASE" and words != ["DATABASE", "MICRONS", "1000"]:
                    self.unparsed.append(f"{number}: {line} (the check reads 1000 units a micron)")
                elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                    self.unparsed.append(f"{number}: {line}")
            elif section == "macro":
                if key == "CLASS":
                    self.classes.append(" ".join(words[1:]))
                elif key == "SIZE" and len(words) == 4 and words[2] == "BY":
                    self.size = (um(words[1]), um(words[3]))
                elif key in ("FOREIGN", "ORIGIN", "SYMMETRY"):
                    pass
                elif key == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    self.pins[words[1]] = pin
                    section = "pin"
                elif key == "OBS":
                    section = "obs"
                elif key == "END":
                    section = "top"
                else:
                    self.unparsed.append(f"{number}: {line}")
            elif section == "pin":
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key in ("PORT", "SHAPE"):
                    pass
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and len(words) == 5:
                    pin["shapes"].append((layer, db.Box(*[um(value) for value in words[1:]])))
                elif key == "END" and len(words) == 1:
                    pass
                elif key == "END":
                    section = "macro"
                else:
                    self.unparsed.append(f"{number}: {line}")
            elif section == "obs":
                if key == "LAYER":
                    layer = words[1]
                    self.obstructions.setdefault(layer, db.Region())
                elif key == "RECT" and len(words) == 5:
                    self.obstructions[layer].insert(db.Box(*[um(value) for value in words[1:]]))
                elif key == "END":
                    section = "macro"
                else:
                    self.unparsed.append(f"{number}: {line}")


def um(text):
    """Microns to nanometres, the grid of both files."""
    return round(float(text) * 1000)


def netlist_ports(path, design):
    text = open(path).read()
    found = re.search(r"\bmodule\s+" + re.escape(design) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        return None
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", found.group(1), re.M):
        if msb == "":
            ports[name] = direction
        else:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def layer_map(technology):
    text = open(technology).read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(\S+)\s*:\s*(\d+)/(\d+)'", text)}


def layer_spacings(tech_lef):
    text = open(tech_lef).read()
    text = re.sub(r"#[^\n]*", " ", text)
    text = re.sub(r'"[^"]*"', " ", text)
    rules = {}
    for found in re.finditer(r"\bLAYER\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
        body = found.group(2).split()
        kind = body[body.index("TYPE") + 1] if "TYPE" in body else None
        plain = None
        table = []
        for position, word in enumerate(body):
            if word == "SPACING" and position + 2 < len(body) and body[position + 2] == ";":
                plain = max(plain or 0, um(body[position + 1]))
            elif word == "WIDTH" and "SPACINGTABLE" in body[:position]:
                row = []
                for value in body[position + 1:]:
                    if not re.fullmatch(r"[0-9.]+", value):
                        break
                    row.append(um(value))
                if len(row) > 1:
                    table.append((row[0], max(row[1:])))
        rules[found.group(1)] = (kind, plain, sorted(table))
    return rules


def clearance(rules, layer, width):
    kind, plain, table = rules[layer]
    values = [spacing for least, spacing in table if least <= width]
    return values[-1] if values else plain


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self, path):
        self.handle = open(path, "w")
        self.failures = 0

    def say(self, line):
        print(line)
        self.handle.write(line + "\n")

    def verdict(self, ok, item, detail, examples=()):
        if not ok:
            self.failures += 1
        self.say(f"{'PASS' if ok else 'FAIL'} {item:<16} {detail}")
        for example in list(examples)[:SHOWN]:
            self.say(f"     {example}")


def box_text(box, scale=1000.0):
    return f"({box.left / scale:.3f} {box.bottom / scale:.3f}) ({box.right / scale:.3f} {box.top / scale:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology with the GDS layer map")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pg-netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--keepout", type=float, required=True, help="side of the southwest keep-out, um")
    parser.add_argument("--edge", type=float, required=True, help="band at the edge kept as drawn, um")
    parser.add_argument("--closed-layers", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    report = Report(options.output)
    report.say(f"lef: {options.lef} against {options.gds}, {options.netlist} and {options.pg_netlist}")

    abstract = Abstract(options.lef)
    report.verdict(not abstract.unparsed, "parsed", f"{len(abstract.unparsed)} statements not understood",
                   abstract.unparsed)
    report.verdict(abstract.macros == [options.design] and abstract.classes == ["BLOCK"], "macro",
                   f"macros {abstract.macros}, class {abstract.classes}")

    # Outline
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    scale = round(0.001 / layout.dbu)
    layers = layer_map(options.technology)

    def shapes(name):
        if name not in layers:
            return []
        index = layout.find_layer(*layers[name])
        if index is None:
            return []
        return list(top.shapes(index).each())

    die_shapes = [shape.bbox() for shape in shapes("DIEAREA")]
    die = None
    if len(die_shapes) == 1:
        box = die_shapes[0]
        die = db.Box(box.left // scale, box.bottom // scale, box.right // scale, box.top // scale)
    size_ok = die is not None and die.left == 0 and die.bottom == 0 and abstract.size == (die.width(), die.height())
    report.verdict(top.name == options.design and size_ok, "outline",
                   f"LEF {abstract.size} nm, GDS top {top.name} with {len(die_shapes)} outline shapes "
                   f"{box_text(die) if die else ''}")
    if die is None:
        report.say(f"FAIL lef: {report.failures} failures")
        return 1

    # Names and directions
    signal_ports = netlist_ports(options.netlist, options.design) or {}
    all_ports = netlist_ports(options.pg_netlist, options.design) or {}
    supply_ports = {name: direction for name, direction in all_ports.items() if name not in signal_ports}
    signal_pins = {name: pin for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in abstract.pins.items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(signal_ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(signal_ports))
    report.verdict(signal_ports and not missing and not extra, "signal names",
                   f"{len(signal_pins)} signal pins, {len(signal_ports)} netlist ports, "
                   f"{len(missing)} ports without a pin, {len(extra)} pins without a port",
                   [f"no pin for port {name}" for name in missing] + [f"no port for pin {name}" for name in extra])
    wrong = [f"{name}: LEF {pin['direction']}, netlist {signal_ports[name]}" for name, pin in sorted(signal_pins.items())
             if name in signal_ports and (pin["direction"] or "").lower() != signal_ports[name]]
    report.verdict(not wrong, "directions", f"{len(wrong)} pins whose direction differs", wrong)
    set_ok = set(supply_pins) == set(supply_ports) and len(supply_pins) > 0
    unshaped = sorted(name for name, pin in supply_pins.items() if not pin["shapes"])
    report.verdict(set_ok and not unshaped, "supply names",
                   f"LEF {sorted(supply_pins)}, supply netlist ports {sorted(supply_ports)}, "
                   f"{len(unshaped)} without shapes", unshaped)
    layers_used = sorted({layer for pin in supply_pins.values() for layer, box in pin["shapes"]})
    report.say(f"     supply pins on {', '.join(layers_used)}: "
               + ", ".join(f"{name} {len(pin['shapes'])} shapes" for name, pin in sorted(supply_pins.items())))

    # Pin shapes against the GDS
    gds_pins = {}
    labels = {}
    pin_layers = sorted({layer for pin in abstract.pins.values() for layer, box in pin["shapes"]})
    for layer in pin_layers:
        for shape in shapes(f"{layer}.PIN"):
            box = shape.bbox()
            gds_pins.setdefault(layer, {})[
                (box.left // scale, box.bottom // scale, box.right // scale, box.top // scale)] = 0
        for shape in shapes(f"{layer}.LABEL"):
            if shape.is_text():
                text = shape.text
                labels.setdefault(text.string, []).append((layer, db.Point(text.x // scale, text.y // scale)))
    unmatched = []
    for name, pin in sorted(abstract.pins.items()):
        for layer, box in pin["shapes"]:
            key = (box.left, box.bottom, box.right, box.top)
            if key in gds_pins.get(layer, {}):
                gds_pins[layer][key] += 1
            else:
                unmatched.append(f"{name}: no GDS pin shape on {layer} at {box_text(box)}")
    spare = [f"GDS pin shape on {layer} at {box_text(db.Box(*key))} is in no LEF pin"
             for layer, keys in sorted(gds_pins.items()) for key, count in sorted(keys.items()) if count == 0]
    total = sum(len(pin["shapes"]) for pin in abstract.pins.values())
    report.verdict(not unmatched and not spare, "pin positions",
                   f"{total} LEF pin shapes on {', '.join(pin_layers)}, {len(unmatched)} without an equal GDS pin shape, "
                   f"{len(spare)} GDS pin shapes without a LEF pin", unmatched + spare)
    unlabelled = []
    for name, pin in sorted(abstract.pins.items()):
        inside = [point for layer, point in labels.get(name, [])
                  if any(layer == pin_layer and box.contains(point) for pin_layer, box in pin["shapes"])]
        if not inside:
            unlabelled.append(f"{name}: no GDS label inside its shapes")
    report.verdict(not unlabelled, "pin labels", f"{len(unlabelled)} pins without their GDS label", unlabelled)

    # Signal pins reachable from outside the block
    inner = []
    for name, pin in sorted(signal_pins.items()):
        for layer, box in pin["shapes"]:
            if not (box.left == die.left or box.right == die.right or box.bottom == die.bottom or box.top == die.top):
                inner.append(f"{name}: {layer} {box_text(box)} is off the outline")
    report.verdict(not inner, "pins on edge", f"{len(inner)} signal pin shapes off the outline", inner)

    # Obstructions
    rules = layer_spacings(options.tech_lef)
    blocked = []
    for name, pin in sorted(abstract.pins.items()):
        for layer, box in pin["shapes"]:
            if layer not in rules or clearance(rules, layer, min(box.width(), box.height())) is None:
                blocked.append(f"{name}: no spacing rule for {layer}")
                continue
            space = clearance(rules, layer, min(box.width(), box.height()))
            zone = db.Region(box.enlarged(space - 1))
            if layer in abstract.obstructions and not (abstract.obstructions[layer] & zone).is_empty():
                blocked.append(f"{name}: obstruction on {layer} within {space} nm of {box_text(box)}")
    report.verdict(not blocked, "pin access", f"{len(blocked)} pin shapes with an obstruction within spacing", blocked)

    keepout = db.Region(db.Box(0, 0, um(str(options.keepout)), um(str(options.keepout))))
    routing = [name for name, rule in rules.items() if rule[0] == "ROUTING"]
    uncovered = [layer for layer in routing
                 if not (keepout - abstract.obstructions.get(layer, db.Region())).is_empty()]
    report.verdict(not uncovered, "keep-out", f"keep-out of {options.keepout} um blocked on {len(routing) - len(uncovered)} "
                   f"of {len(routing)} routing layers", [f"{layer} is open over the keep-out" for layer in uncovered])

    edge = um(str(options.edge))
    interior = db.Region(die.enlarged(-edge))
    holes = {}
    for name, pin in abstract.pins.items():
        for layer, box in pin["shapes"]:
            space = clearance(rules, layer, min(box.width(), box.height())) if layer in rules else 0
            holes.setdefault(layer, db.Region()).insert(box.enlarged(space or 0))
    open_closed = []
    for layer in options.closed_layers:
        gap = interior - abstract.obstructions.get(layer, db.Region()) - holes.get(layer, db.Region())
        if not gap.is_empty():
            open_closed.append(f"{layer}: {gap.area() / 1e6:.3f} um2 open inside the edge band, first at "
                               f"{box_text(gap.bbox())}")
    report.verdict(not open_closed, "closed layers",
                   f"{' '.join(options.closed_layers)} blocked inside a {options.edge} um band, pins and their "
                   f"clearance aside", open_closed)

    others = sorted(set(routing) - set(options.closed_layers))
    spread = [f"{layer}: obstruction outside the keep-out at {box_text((abstract.obstructions[layer] - keepout).bbox())}"
              for layer in others
              if layer in abstract.obstructions and not (abstract.obstructions[layer] - keepout).is_empty()]
    report.verdict(not spread, "open layers", f"{' '.join(others)} free over the block but for the keep-out", spread)

    report.say(f"PASS lef" if not report.failures else f"FAIL lef: {report.failures} failures")
    return 1 if report.failures else 0


sys.exit(main())
