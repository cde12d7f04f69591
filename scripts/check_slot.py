#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_slot.py
# Block abstract against the released block's slot
# ------------------------------------------------------------------------------
"""A level may be placed in the released block's slot only if its abstract
has the same outline, signal pins and M7 supply straps, and obstructs at least
what the slot obstructs in the keep-out square at the southwest corner. Supply
shapes below M7 and obstructions outside the square may differ between levels
and are counted, not compared.

A slot written from a pin plan before the first layout gives each supply pin's
layer instead of its straps, and no obstructions. The abstract must then have
shapes of every supply on that layer and none above it, and obstruct the
keep-out square on every routing layer, as the floorplan does."""

import argparse
import collections
import decimal
import hashlib
import os
import re
import sys

SHOWN = 10
UNITS = 1000
SUPPLY_LAYER = "M7"
STACK = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5",
         "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
IMPLANTS = ("LVTN", "LVTP", "SLVTN", "SLVTP")
SUPPLY_USES = ("POWER", "GROUND")
FEEDS = {"VDD": "POWER", "VSS": "GROUND"}
SELFTEST_SHIFT = 192
STRAP_WIDTH = 544
STRAP_PITCH = 2700
GROUPS = ("die", "pins", "keep-out", "power feeds")
KEEPOUT = "30"
LISTED = 3


class SlotError(Exception):
    pass


# ------------------------------------------------------------------------------
# Numbers and shapes
# ------------------------------------------------------------------------------

NUMBER = re.compile(r"-?[0-9]+(\.[0-9]+)?")


def to_units(text, where):
    if not NUMBER.fullmatch(text):
        raise SlotError(f"{where}: '{text}' is not a number")
    value = decimal.Decimal(text) * UNITS
    if value != value.to_integral_value():
        raise SlotError(f"{where}: {text} is off the {1 / UNITS} um grid")
    return int(value)


def to_text(value):
    sign = "-" if value < 0 else ""
    whole, part = divmod(abs(value), UNITS)
    return f"{sign}{whole}.{part:03d}"


def rectangle(words, where):
    x1, y1, x2, y2 = [to_units(word, where) for word in words]
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def rectangle_text(box):
    return " ".join(to_text(value) for value in box)


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"([0-9]+)", text)]


def shape_order(shape):
    layer, box = shape
    return (natural(layer), box)


def below_supply(layer):
    return layer in STACK and STACK.index(layer) < STACK.index(SUPPLY_LAYER)


def layer_class(layer):
    if layer in IMPLANTS:
        return "implant"
    if layer in STACK:
        return "cut" if layer.startswith("V") else "routing"
    raise SlotError(f"obstruction layer {layer} is neither a routing, cut nor implant layer")


def area_text(value):
    whole, part = divmod(value, UNITS * UNITS)
    return f"{whole}.{part:06d}".rstrip("0").ljust(len(str(whole)) + 4, "0")


# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

def merged(spans):
    result = []
    for low, high in sorted(spans):
        if result and low <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], high))
        else:
            result.append((low, high))
    return result


def subtracted(spans, cuts):
    result = []
    for low, high in spans:
        for cut_low, cut_high in cuts:
            if cut_high <= low or cut_low >= high:
                continue
            if cut_low > low:
                result.append((low, cut_low))
            low = max(low, cut_high)
            if low >= high:
                break
        if low < high:
            result.append((low, high))
    return result


def spans_over(boxes, left, right):
    return merged([(y1, y2) for x1, y1, x2, y2 in boxes if x1 <= left and x2 >= right])


def region(boxes, removed=()):
    """Covered area as vertical slabs merged where they match, so that two
    splits of the same area give the same rectangles."""
    edges = sorted({x for box in list(boxes) + list(removed) for x in (box[0], box[2])})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        spans = subtracted(spans_over(boxes, left, right), spans_over(removed, left, right))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == spans:
            slabs[-1][1] = right
        elif spans:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def area(boxes):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)


def clipped(box, side):
    x1, y1, x2, y2 = box
    if x1 >= side or y1 >= side or x2 <= 0 or y2 <= 0:
        return None
    return (max(x1, 0), max(y1, 0), min(x2, side), min(y2, side))


def boxes_text(boxes):
    shown = ", ".join(rectangle_text(box) for box in boxes[:LISTED])
    if len(boxes) > LISTED:
        shown += f" and {plural(len(boxes) - LISTED, 'more rectangle')}"
    return shown


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.layer = None
        self.shapes = collections.Counter()
        self.lower = collections.Counter()

    def supply(self):
        return self.use in SUPPLY_USES


class Block:
    def __init__(self):
        self.macro = None
        self.macro_class = None
        self.foreign = None
        self.origin = "0.000 0.000"
        self.symmetry = None
        self.size = None
        self.pins = {}
        self.obstructions = collections.Counter()
        self.ignored = 0

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if not pin.supply()}

    def supply_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin.supply()}

    def planned(self):
        return any(pin.layer for pin in self.supply_pins().values())

    def die(self):
        return [("macro", self.macro), ("class", self.macro_class), ("foreign", self.foreign),
                ("origin", self.origin), ("symmetry", self.symmetry), ("size", self.size)]

    def add_pin(self, name, where):
        if name in self.pins:
            raise SlotError(f"{where}: pin {name} appears twice")
        self.pins[name] = Pin(name)
        return self.pins[name]

    def complete(self, source):
        for key, value in self.die():
            if value is None and key not in ("foreign", "symmetry"):
                raise SlotError(f"{source}: no {key}")
        if not self.signal_pins():
            raise SlotError(f"{source}: no signal pins")
        if not self.obstructions and not self.planned():
            raise SlotError(f"{source}: no obstructions (OBS)")
        for pin in self.pins.values():
            if pin.direction is None or pin.use is None:
                raise SlotError(f"{source}: pin {pin.name} has no DIRECTION or USE")
            if not pin.shapes and not pin.supply():
                raise SlotError(f"{source}: pin {pin.name} has no shapes")
        if self.planned():
            for pin in self.supply_pins().values():
                if pin.layer and pin.shapes:
                    raise SlotError(f"{source}: supply pin {pin.name} has both a layer and shapes")
            shaped = sorted((name for name, pin in self.supply_pins().items() if not pin.layer), key=natural)
            if shaped:
                raise SlotError(f"{source}: {' '.join(shaped)} give shapes where other supply pins "
                                f"give a layer only")

    def feeds(self, source):
        for name, use in FEEDS.items():
            pin = self.pins.get(name)
            if self.planned() and (pin is None or pin.use != use):
                raise SlotError(f"{source}: no {name} of use {use} with a layer")
            if pin is None or pin.use != use or not (pin.shapes or pin.layer):
                raise SlotError(f"{source}: no {name} of use {use} with shapes on {SUPPLY_LAYER}")


# ------------------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------------------

def statement(words, length, where):
    if len(words) != length or words[-1] != ";":
        raise SlotError(f"{where}: not understood")
    return words[1:-1]


def read_lef(path):
    if not os.path.isfile(path):
        raise SlotError(f"no LEF {path}")
    block = Block()
    section = "top"
    pin = None
    layer = None
    macros = 0
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}: {line}"
        words = line.replace(";", " ; ").split()
        key = words[0]

        if section == "top":
            if key == "VERSION":
                statement(words, 3, where)
            elif key == "BUSBITCHARS" and words[1:] == ['"[]"', ";"]:
                pass
            elif key == "DIVIDERCHAR" and words[1:] == ['"/"', ";"]:
                pass
            elif words == ["UNITS"]:
                section = "units"
            elif key == "MACRO" and len(words) == 2:
                macros += 1
                if macros > 1:
                    raise SlotError(f"{where}: a second macro")
                block.macro = words[1]
                section = "macro"
            elif words == ["END", "LIBRARY"]:
                section = "end"
            else:
                raise SlotError(f"{where}: not understood")

        elif section == "units":
            if words == ["DATABASE", "MICRONS", str(UNITS), ";"]:
                pass
            elif words == ["END", "UNITS"]:
                section = "top"
            else:
                raise SlotError(f"{where}: not understood (the check reads {UNITS} units a micron)")

        elif section == "macro":
            if key == "CLASS" and len(words) >= 3 and words[-1] == ";":
                block.macro_class = " ".join(words[1:-1])
            elif key == "FOREIGN" and len(words) in (3, 5):
                values = statement(words, len(words), where)
                block.foreign = " ".join([values[0]] + [to_text(to_units(value, where)) for value in values[1:]])
            elif key == "ORIGIN":
                block.origin = " ".join(to_text(to_units(value, where)) for value in statement(words, 4, where))
            elif key == "SYMMETRY" and len(words) >= 3 and words[-1] == ";":
                block.symmetry = " ".join(sorted(words[1:-1]))
            elif key == "SIZE" and len(words) == 5 and words[2] == "BY":
                block.size = f"{to_text(to_units(words[1], where))} by {to_text(to_units(words[3], where))}"
                statement(words, 5, where)
            elif key == "PIN" and len(words) == 2:
                pin = block.add_pin(words[1], where)
                section = "pin"
            elif words == ["OBS"]:
                layer = None
                section = "obs"
            elif words == ["END", block.macro]:
                section = "top"
            else:
                raise SlotError(f"{where}: not understood")

        elif section == "pin":
            if key == "DIRECTION" and len(words) >= 3 and words[-1] == ";":
                pin.direction = " ".join(words[1:-1])
            elif key == "USE":
                pin.use = statement(words, 3, where)[0]
            elif words == ["PORT"]:
                layer = None
                section = "port"
            elif words == ["END", pin.name]:
                section = "macro"
            else:
                raise SlotError(f"{where}: not understood")

        elif section in ("port", "obs"):
            if key == "LAYER":
                layer = statement(words, 3, where)[0]
            elif key == "RECT" and layer is not None:
                box = rectangle(statement(words, 6, where), where)
                if section == "obs":
                    block.obstructions[(layer, box)] += 1
                else:
                    pin.shapes[(layer, box)] += 1
            elif words == ["END"]:
                section = "pin" if section == "port" else "macro"
            else:
                raise SlotError(f"{where}: not understood")

        else:
            raise SlotError(f"{where}: after END LIBRARY")

    if section != "end":
        raise SlotError(f"{path}: ends without END LIBRARY")
    if block.macro is None:
        raise SlotError(f"{path}: no MACRO")

    # Supply shapes below M7
    for pin in block.supply_pins().values():
        for shape in list(pin.shapes):
            if below_supply(shape[0]):
                pin.lower[shape] = pin.shapes.pop(shape)
                block.ignored += pin.lower[shape]
    block.complete(path)
    return block


# ------------------------------------------------------------------------------
# Slot file
# ------------------------------------------------------------------------------

def slot_lines(block):
    lines = [f"die {key} {value}" for key, value in block.die() if value is not None]
    for name in sorted(block.pins, key=lambda name: (block.pins[name].supply(), natural(name))):
        pin = block.pins[name]
        kind = "power" if pin.supply() else "pin"
        lines.append(f"{kind} {name} direction {pin.direction}")
        lines.append(f"{kind} {name} use {pin.use}")
        for shape in sorted(pin.shapes.elements(), key=shape_order):
            lines.append(f"{kind} {name} shape {shape[0]} {rectangle_text(shape[1])}")
    for shape in sorted(block.obstructions.elements(), key=shape_order):
        lines.append(f"obs {shape[0]} {rectangle_text(shape[1])}")
    return lines


def write_slot(lef, output):
    block = read_lef(lef)
    block.feeds(lef)
    digest = hashlib.sha256(open(lef, "rb").read()).hexdigest()
    with open(output, "w") as handle:
        handle.write("# Slot of the released block, generated by scripts/check_slot.py from its hand-off LEF\n")
        handle.write(f"# source {os.path.basename(lef)}, sha256 {digest}\n")
        handle.write("\n".join(slot_lines(block)) + "\n")
    return block


def read_slot(path):
    if not os.path.isfile(path):
        raise SlotError(f"no slot file {path}")
    block = Block()
    block.origin = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{path}:{number}: {line}"
        words = line.split()
        if words[0] == "die" and len(words) >= 3 and words[1] in dict(block.die()):
            if getattr(block, attribute(words[1])) is not None:
                raise SlotError(f"{where}: {words[1]} given twice")
            setattr(block, attribute(words[1]), " ".join(words[2:]))
        elif words[0] in ("pin", "power") and len(words) >= 4:
            pin = block.pins.get(words[1]) or block.add_pin(words[1], where)
            if words[2] == "direction":
                pin.direction = " ".join(words[3:])
            elif words[2] == "use" and len(words) == 4:
                pin.use = words[3]
            elif words[2] == "shape" and len(words) == 8:
                pin.shapes[(words[3], rectangle(words[4:], where))] += 1
            elif words[0] == "power" and words[2] == "layer" and len(words) == 4 and pin.layer is None:
                if words[3] not in STACK or layer_class(words[3]) != "routing":
                    raise SlotError(f"{where}: {words[3]} is not a routing layer")
                pin.layer = words[3]
            else:
                raise SlotError(f"{where}: not understood")
            if (words[0] == "power") != pin.supply() and pin.use is not None:
                raise SlotError(f"{where}: {words[0]} line for a pin of use {pin.use}")
        elif words[0] == "obs" and len(words) == 6:
            block.obstructions[(words[1], rectangle(words[2:], where))] += 1
        else:
            raise SlotError(f"{where}: not understood")
    block.complete(path)
    block.feeds(path)
    return block


def attribute(key):
    return "macro_class" if key == "class" else key


# ------------------------------------------------------------------------------
# LEF writer for the self-test
# ------------------------------------------------------------------------------

def write_lef(block, path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", f"    DATABASE MICRONS {UNITS} ;", "END UNITS", "",
             f"MACRO {block.macro}", f"  CLASS {block.macro_class} ;"]
    if block.foreign:
        lines.append(f"  FOREIGN {block.foreign} ;")
    lines.append(f"  ORIGIN {block.origin} ;")
    if block.symmetry:
        lines.append(f"  SYMMETRY {block.symmetry} ;")
    width, height = block.size.split(" by ")
    lines.append(f"  SIZE {width} BY {height} ;")
    for name in sorted(block.pins, key=natural):
        pin = block.pins[name]
        lines += [f"  PIN {name}", f"    DIRECTION {pin.direction} ;", f"    USE {pin.use} ;", "    PORT"]
        lines += layered(pin.shapes, "      ")
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    lines += layered(block.obstructions, "    ")
    lines += ["  END", f"END {block.macro}", "END LIBRARY"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def layered(shapes, indent):
    lines = []
    layer = None
    for shape in sorted(shapes.elements(), key=shape_order):
        if shape[0] != layer:
            layer = shape[0]
            lines.append(f"{indent}LAYER {layer} ;")
        lines.append(f"{indent}  RECT  {rectangle_text(shape[1])} ;")
    return lines


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def shape_changes(name, expected, found):
    """One line a layer: the shapes of the slot that are missing, and those added."""
    lines = []
    all_missing = sorted((expected - found).elements(), key=shape_order)
    all_added = sorted((found - expected).elements(), key=shape_order)
    for layer in sorted({shape[0] for shape in all_missing + all_added}, key=natural):
        missing = [rectangle_text(box) for shape_layer, box in all_missing if shape_layer == layer]
        added = [rectangle_text(box) for shape_layer, box in all_added if shape_layer == layer]
        if missing or added:
            noun = "shapes" if max(len(missing), len(added)) > 1 else "shape"
            lines.append(f"{name} {layer} {noun} {', '.join(missing) or 'none'} missing, "
                         f"{', '.join(added) or 'none'} added")
    return lines


def compare_pins(expected, found):
    changes = []
    differing = set()
    for name in sorted(set(expected) | set(found), key=natural):
        before = len(changes)
        if name not in found:
            changes.append(f"{name} missing")
        elif name not in expected:
            changes.append(f"{name} added")
        else:
            slot, level = expected[name], found[name]
            for key in ("direction", "use"):
                if getattr(slot, key) != getattr(level, key):
                    changes.append(f"{name} {key} {getattr(level, key)}, slot {getattr(slot, key)}")
            changes += shape_changes(name, slot.shapes, level.shapes)
        if len(changes) > before:
            differing.add(name)
    return changes, differing


def compare_supply_layers(expected, found):
    """Supplies given by layer only: shapes on that layer, none above it, and
    the shapes themselves not compared."""
    changes = []
    differing = set()
    counts = []
    below = collections.Counter()
    for name in sorted(set(expected) | set(found), key=natural):
        before = len(changes)
        if name not in found:
            changes.append(f"{name} missing")
        elif name not in expected:
            changes.append(f"{name} added")
        else:
            slot, level = expected[name], found[name]
            for key in ("direction", "use"):
                if getattr(slot, key) != getattr(level, key):
                    changes.append(f"{name} {key} {getattr(level, key)}, slot {getattr(slot, key)}")
            top = STACK.index(slot.layer)
            on = 0
            above = collections.Counter()
            for (layer, box), count in (level.shapes + level.lower).items():
                if layer not in STACK:
                    changes.append(f"{name} shape on {layer}, which is not in the layer stack")
                elif layer == slot.layer:
                    on += count
                elif STACK.index(layer) > top:
                    above[layer] += count
                else:
                    below[slot.layer] += count
            if not on:
                changes.append(f"{name} has no shape on {slot.layer}")
            if above:
                changes.append(f"{name} {plural(sum(above.values()), 'shape')} above {slot.layer}, "
                               f"on {' '.join(sorted(above, key=natural))}")
            counts.append(f"{name} {on}")
        if len(changes) > before:
            differing.add(name)

    layers = sorted({pin.layer for pin in expected.values()}, key=natural)
    summary = f"{', '.join(counts)} shapes on {' '.join(layers)} and none above, not compared with the slot"
    if changes:
        summary = f"{len(differing)} of {len(expected)} supply pins differ"
    summary += f", {plural(sum(below.values()), 'supply shape')} below {' '.join(layers)} ignored"
    return changes, summary


def in_square(obstructions, side):
    inside = collections.defaultdict(list)
    outside = collections.Counter()
    for (layer, box), count in obstructions.items():
        part = clipped(box, side)
        if part is None:
            outside[layer] += count
        else:
            inside[layer] += [part] * count
    return inside, outside


def slot_keepout(slot, side):
    """The slot must cover the whole square on every routing layer that it
    obstructs there, and on one layer at least obstruct the square and nothing
    else. Otherwise the side given does not match the slot."""
    width, height = [to_units(value, "size") for value in slot.size.split(" by ")]
    if not 0 < side <= min(width, height):
        return [f"a {to_text(side)} um keep-out does not fit the {slot.size} um die"]
    if not slot.obstructions:
        return []
    square = [(0, 0, side, side)]
    inside = in_square(slot.obstructions, side)[0]
    routing = [layer for layer in inside if layer_class(layer) == "routing"]
    faults = [f"the slot's {layer} obstructions cover {area_text(area(region(inside[layer])))} of "
              f"{area_text(area(square))} um2 of the {to_text(side)} um square"
              for layer in sorted(routing, key=natural) if region(inside[layer]) != square]
    exact = [layer for layer in routing
             if region([box for name, box in slot.obstructions if name == layer]) == square]
    if not faults and not exact:
        faults.append(f"no routing layer of the slot is obstructed over exactly the {to_text(side)} um square")
    return faults


def keepout_square(side):
    return collections.Counter((layer, (0, 0, side, side)) for layer in STACK if layer_class(layer) == "routing")


def compare_keepout(slot, level, side):
    faults = slot_keepout(slot, side)
    if faults:
        return faults, f"the slot has no {to_text(side)} um keep-out at the origin", []

    notes = []
    required = slot.obstructions
    if not required:
        required = keepout_square(side)
        notes.append("note: the slot gives no obstructions, so the keep-out square is required on every "
                     "routing layer.")
    expected = in_square(required, side)[0]
    found, outside = in_square(level.obstructions, side)
    changes = []
    lacking = 0
    for layer in sorted(set(expected) | set(found), key=natural):
        missing = region(expected.get(layer, []), found.get(layer, []))
        extra = region(found.get(layer, []), expected.get(layer, []))
        if missing:
            lacking += area(missing)
            changes.append(f"{layer} {area_text(area(missing))} of {area_text(area(region(expected[layer])))} um2 "
                           f"missing in the square, at {boxes_text(missing)}")
        if extra:
            notes.append(f"note: {layer} obstructs {area_text(area(extra))} um2 of the square beyond the slot, "
                         f"at {boxes_text(extra)}")

    # Obstructions outside
    classes = collections.defaultdict(collections.Counter)
    for layer, count in outside.items():
        classes[layer_class(layer)][layer] += count
    if classes:
        counts = ", ".join(f"{sum(layers.values())} on {name} layers {' '.join(sorted(layers, key=natural))}"
                           for name, layers in sorted(classes.items()))
        notes.append(f"note: {sum(outside.values())} obstructions outside the keep-out square were not compared "
                     f"({counts}), because they follow the level's own cell Vt and routing, not the slot.")

    covered = collections.defaultdict(list)
    for layer in sorted(expected, key=natural):
        covered[area(region(expected[layer]))].append(layer)
    summary = (f"{to_text(side)} um square at the origin, "
               + " and ".join(f"{area_text(value)} um2 on {' '.join(layers)}"
                              for value, layers in sorted(covered.items(), reverse=True)))
    if changes:
        summary = (f"{area_text(lacking)} um2 missing on {len(changes)} of {len(expected)} layers "
                   f"in the {to_text(side)} um square")
    return changes, summary, notes


def compare(slot, level, side):
    results = []

    # Die
    expected = dict(slot.die())
    changes = [f"{key} {value or 'none'}, slot {expected[key] or 'none'}" for key, value in level.die()
               if value != expected[key]]
    summary = f"{slot.macro} {slot.macro_class}, {slot.size} um"
    if changes:
        summary = f"{len(changes)} of {len(slot.die())} items differ"
    results.append(("die", changes, summary, []))

    # Signal pins
    expected, found = slot.signal_pins(), level.signal_pins()
    changes, differing = compare_pins(expected, found)
    shapes = sum(sum(pin.shapes.values()) for pin in expected.values())
    summary = f"{len(expected)} signal pins with {shapes} shapes"
    if changes:
        summary = f"{len(differing)} of {len(expected)} signal pins differ"
    results.append(("pins", changes, summary, []))

    # Keep-out square
    changes, summary, notes = compare_keepout(slot, level, side)
    results.append(("keep-out", changes, summary, notes))

    # Supply straps
    expected, found = slot.supply_pins(), level.supply_pins()
    if slot.planned():
        results.append(("power feeds", *compare_supply_layers(expected, found), []))
        return results
    changes, differing = compare_pins(expected, found)
    counts = ", ".join(f"{name} {sum(pin.shapes.values())}" for name, pin in sorted(expected.items()))
    summary = f"{counts} shapes on {SUPPLY_LAYER} and above"
    if changes:
        summary = f"{len(differing)} of {len(expected)} supply pins differ"
    summary += f", {plural(level.ignored, 'supply shape')} below {SUPPLY_LAYER} ignored"
    results.append(("power feeds", changes, summary, []))
    return results


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

class Report:
    def __init__(self, path, quiet=False):
        self.lines = []
        self.path = path
        self.quiet = quiet

    def say(self, line):
        if not self.quiet:
            print(line)
        self.lines.append(line)

    def close(self):
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def check(lef, slot_path, report_path, quiet=False, keepout=KEEPOUT):
    report = Report(report_path, quiet)
    report.say(f"slot: {lef} against {slot_path}")
    try:
        side = to_units(keepout, "keep-out")
        slot = read_slot(slot_path)
        level = read_lef(lef)
        results = compare(slot, level, side)
    except SlotError as error:
        report.say(f"FAIL read: {error}")
        report.say("FAIL slot")
        report.close()
        return False

    failed = False
    for group, changes, summary, notes in results:
        verdict = "FAIL" if changes else "PASS"
        report.say(f"{verdict} {group}: {summary}")
        for change in changes[:SHOWN]:
            report.say(f"FAIL {group}: {change}")
        if len(changes) > SHOWN:
            report.say(f"FAIL {group}: {len(changes) - SHOWN} more differences")
        for note in notes:
            report.say(note)
        failed = failed or bool(changes)
    report.say("FAIL slot" if failed else "PASS slot")
    report.close()
    return not failed


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def moved_pin(block, name):
    """Moves every shape of the pin along the edge that it sits on."""
    if name not in block.signal_pins():
        raise SlotError(f"no signal pin {name} in the slot")
    width, height = [to_units(value, "size") for value in block.size.split(" by ")]
    pin = block.pins[name]
    moved = collections.Counter()
    edges = set()
    for (layer, (x1, y1, x2, y2)), count in pin.shapes.items():
        if y1 == 0 or y2 == height:
            edges.add("south" if y1 == 0 else "north")
            moved[(layer, (x1 + SELFTEST_SHIFT, y1, x2 + SELFTEST_SHIFT, y2))] += count
        elif x1 == 0 or x2 == width:
            edges.add("west" if x1 == 0 else "east")
            moved[(layer, (x1, y1 + SELFTEST_SHIFT, x2, y2 + SELFTEST_SHIFT))] += count
        else:
            raise SlotError(f"pin {name} has a shape off the outline")
    pin.shapes = moved
    return "/".join(sorted(edges))


def moved_strap(block):
    pin = block.pins["VDD"]
    layer = pin.layer or SUPPLY_LAYER
    straps = sorted(shape for shape in pin.shapes if shape[0] == layer)
    if not straps:
        raise SlotError(f"no VDD strap on {layer} in the slot")
    layer, (x1, y1, x2, y2) = straps[0]
    pin.shapes[straps[0]] -= 1
    pin.shapes += collections.Counter()
    pin.shapes[(layer, (x1 + SELFTEST_SHIFT, y1, x2 + SELFTEST_SHIFT, y2))] += 1
    return to_text(x1)


def dropped_keepout(block):
    """Drops the keep-out's corner rectangle on M8, where the chip routes."""
    corners = sorted(shape for shape in block.obstructions if shape[0] == "M8" and shape[1][:2] == (0, 0))
    if not corners:
        raise SlotError("no obstruction on M8 at the origin in the slot")
    block.obstructions[corners[0]] -= 1
    block.obstructions += collections.Counter()
    return rectangle_text(corners[0][1])


def moved_implant(block, side):
    """Moves an implant rectangle outside the square east, as a grade's own
    Vt cells would."""
    implants = sorted(shape for shape in block.obstructions
                      if layer_class(shape[0]) == "implant" and clipped(shape[1], side) is None)
    if not implants:
        raise SlotError("no implant obstruction outside the keep-out in the slot")
    layer, (x1, y1, x2, y2) = implants[0]
    block.obstructions[implants[0]] -= 1
    block.obstructions += collections.Counter()
    block.obstructions[(layer, (x1 + SELFTEST_SHIFT, y1, x2 + SELFTEST_SHIFT, y2))] += 1
    return f"{layer} rectangle {rectangle_text(implants[0][1])}"


def dropped_inside(block, side, layer):
    inside = sorted(shape for shape in block.obstructions
                    if shape[0] == layer and clipped(shape[1], side) == shape[1])
    if not inside:
        raise SlotError(f"no obstruction on {layer} within the keep-out in the slot")
    block.obstructions[inside[0]] -= 1
    block.obstructions += collections.Counter()
    return rectangle_text(inside[0][1])


def denser_grid(block):
    """Adds M6 straps across the core at the grade's 2.7 um pitch, VDD and VSS
    in turn."""
    width, height = [to_units(value, "size") for value in block.size.split(" by ")]
    names = sorted(FEEDS)
    added = 0
    for index, bottom in enumerate(range(30000, height - 1000, 2700)):
        pin = block.pins[names[index % 2]]
        pin.shapes[("M6", (1000, bottom, width - 1000, bottom + 288))] += 1
        added += 1
    return added


def drawn(block, side):
    """Adds what the layout would give a slot of supply layers only: one strap
    of each supply on its layer east of the keep-out, and the square obstructed
    on every routing layer."""
    height = to_units(block.size.split(" by ")[1], "size")
    for index, name in enumerate(sorted(block.supply_pins(), key=natural)):
        pin = block.pins[name]
        left = side + (index + 1) * STRAP_PITCH
        pin.shapes[(pin.layer, (left, UNITS, left + STRAP_WIDTH, height - UNITS))] += 1
    block.obstructions += keepout_square(side)


def strap_above(block):
    pin = block.pins["VDD"]
    routing = [layer for layer in STACK if layer_class(layer) == "routing"]
    if pin.layer == routing[-1]:
        raise SlotError(f"no routing layer above {pin.layer}")
    straps = sorted(shape for shape in pin.shapes if shape[0] == pin.layer)
    upper = routing[routing.index(pin.layer) + 1]
    pin.shapes[(upper, straps[0][1])] += 1
    return upper


def dropped_straps(block):
    pin = block.pins["VDD"]
    straps = [shape for shape in pin.shapes if shape[0] == pin.layer]
    for shape in straps:
        del pin.shapes[shape]
    return plural(len(straps), "strap")


def resized(block):
    width, height = block.size.split(" by ")
    block.size = f"{width} by {to_text(to_units(height, 'size') + SELFTEST_SHIFT)}"
    return block.size


def selftest(slot_path, report_path, pin_name, keepout=KEEPOUT, released=None):
    folder = os.path.dirname(os.path.abspath(report_path))
    os.makedirs(folder, exist_ok=True)
    report = Report(report_path)
    try:
        read_slot(slot_path)
    except SlotError as error:
        report.say(f"FAIL selftest: {error}")
        report.say("FAIL slot selftest")
        report.close()
        return False

    try:
        results = planted_cases(slot_path, folder, pin_name, keepout, released)
    except SlotError as error:
        results = [(False, f"could not plant a fault: {error}")]
    for ok, text in results:
        report.say(f"{'PASS' if ok else 'FAIL'} selftest {text}")
    passed = all(ok for ok, text in results)
    report.say("PASS slot selftest" if passed else "FAIL slot selftest")
    report.close()
    return passed


def planted_cases(slot_path, folder, pin_name, keepout, released=None):
    side = to_units(keepout, "keep-out")
    planned = read_slot(slot_path).planned()

    def case(name, plant, source=slot_path):
        block = read_slot(source)
        if block.planned():
            drawn(block, side)
        detail = plant(block)
        lef = os.path.join(folder, f"{name}.lef")
        write_lef(block, lef)
        passed = check(lef, slot_path, os.path.join(folder, f"{name}.rpt"), quiet=True, keepout=keepout)
        lines = open(os.path.join(folder, f"{name}.rpt")).read().splitlines()
        return detail, passed, lines

    def passes_all(passed, lines):
        return passed and all(f"PASS {group}: " in "\n".join(lines) for group in GROUPS)

    results = []

    # Written from the slot
    detail, passed, lines = case("good", lambda block: None)
    if planned:
        results.append((passes_all(passed, lines), "good: abstract written from the slot, with one strap of "
                                                   "each supply on its layer, passes every group"))
    else:
        results.append((passes_all(passed, lines), "good: abstract written from the slot passes every group"))

    # Grade's M6 grid
    detail, passed, lines = case("grid", denser_grid)
    ok = passed and any(line.startswith("PASS power feeds: ") and f", {detail} supply shapes below" in line
                        for line in lines)
    results.append((ok, f"grid: {detail} M6 supply shapes added, passes with {detail} ignored"))

    # Pin one track along its edge
    detail, passed, lines = case("moved_pin", lambda block: moved_pin(block, pin_name))
    named = [line for line in lines if line.startswith(f"FAIL pins: {pin_name} ")]
    ok = not passed and bool(named) and only_failing(lines, "pins")
    results.append((ok, f"moved pin: {pin_name} {to_text(SELFTEST_SHIFT)} um along the {detail} edge, "
                        f"{named[0] if named else 'no FAIL line names it'}"))

    if planned:
        results += planned_supply_cases(case, passes_all)
    else:
        # VDD strap moved
        detail, passed, lines = case("moved_strap", moved_strap)
        named = [line for line in lines if line.startswith(f"FAIL power feeds: VDD {SUPPLY_LAYER} ")]
        ok = not passed and bool(named) and only_failing(lines, "power feeds")
        results.append((ok, f"moved strap: VDD {SUPPLY_LAYER} strap at x {detail} moved "
                            f"{to_text(SELFTEST_SHIFT)} um, {named[0] if named else 'no FAIL line names VDD'}"))

    # Keep-out rectangle dropped
    detail, passed, lines = case("dropped_keepout", dropped_keepout)
    named = [line for line in lines if line.startswith("FAIL keep-out: M8 ") and line.endswith(f" at {detail}")]
    ok = not passed and bool(named) and only_failing(lines, "keep-out")
    results.append((ok, f"dropped keep-out: M8 rectangle {detail}, "
                        f"{named[0] if named else 'no FAIL line names it'}"))

    if not planned:
        # M2 rectangle inside the square dropped
        detail, passed, lines = case("dropped_m2", lambda block: dropped_inside(block, side, "M2"))
        named = [line for line in lines
                 if line.startswith("FAIL keep-out: M2 ") and line.endswith(f" at {detail}")]
        ok = not passed and bool(named) and only_failing(lines, "keep-out")
        results.append((ok, f"dropped M2: rectangle {detail} inside the square, "
                            f"{named[0] if named else 'no FAIL line names it'}"))

        # Implant outside the square moved
        detail, passed, lines = case("moved_implant", lambda block: moved_implant(block, side))
        noted = [line for line in lines if line.startswith("note: ") and " were not compared " in line]
        ok = passes_all(passed, lines) and bool(noted)
        results.append((ok, f"moved implant: {detail} moved {to_text(SELFTEST_SHIFT)} um outside the square, "
                            f"{'passes, counted and not compared' if noted else 'no note counts it'}"))

    # Die taller
    detail, passed, lines = case("die_size", resized)
    named = [line for line in lines if line.startswith(f"FAIL die: size {detail}, ")]
    ok = not passed and bool(named) and only_failing(lines, "die")
    results.append((ok, f"die size: {to_text(SELFTEST_SHIFT)} um taller, "
                        f"{named[0] if named else 'no FAIL line names the size'}"))

    # Another block's abstract
    if released:
        detail, passed, lines = case("released", lambda block: None, source=released)
        named = [next((line for line in lines if line.startswith(f"FAIL {group}: ")), None)
                 for group in ("die", "pins")]
        ok = not passed and all(named)
        results.append((ok, f"released: abstract written from {released}, "
                            + (", ".join(named) if all(named) else "die or pins not failed")))
    return results


def planned_supply_cases(case, passes_all):
    results = []

    # Strap moved, not compared
    detail, passed, lines = case("moved_strap", moved_strap)
    results.append((passes_all(passed, lines), f"moved strap: VDD strap at x {detail} moved "
                                               f"{to_text(SELFTEST_SHIFT)} um, passes, not compared"))

    # Strap on the layer above
    detail, passed, lines = case("strap_above", strap_above)
    named = [line for line in lines if line.startswith("FAIL power feeds: VDD ") and " above " in line]
    ok = not passed and bool(named) and only_failing(lines, "power feeds")
    results.append((ok, f"strap above: VDD strap copied onto {detail}, "
                        f"{named[0] if named else 'no FAIL line names VDD'}"))

    # No strap
    detail, passed, lines = case("no_strap", dropped_straps)
    named = [line for line in lines if line.startswith("FAIL power feeds: VDD has no shape on ")]
    ok = not passed and bool(named) and only_failing(lines, "power feeds")
    results.append((ok, f"no strap: VDD's {detail} removed, {named[0] if named else 'no FAIL line names VDD'}"))
    return results


def only_failing(lines, group):
    """The planted fault must fail its own group and no other."""
    return (all(f"PASS {other}: " in "\n".join(lines) for other in GROUPS if other != group)
            and lines[-1] == "FAIL slot")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write-slot", metavar="LEF", help="hand-off LEF of the released block")
    mode.add_argument("--check", metavar="LEF", help="hand-off LEF of the level under check")
    mode.add_argument("--selftest", action="store_true")
    parser.add_argument("--output", help="slot file to write")
    parser.add_argument("--slot", help="slot file to check against")
    parser.add_argument("--report")
    parser.add_argument("--pin", default="link_mask[0]", help="signal pin that the self-test moves")
    parser.add_argument("--keepout", default=KEEPOUT, help="side of the southwest keep-out square, um")
    parser.add_argument("--released", metavar="SLOT",
                        help="slot of another block, whose abstract the self-test expects to fail")
    options = parser.parse_args()

    if options.write_slot:
        if not options.output:
            parser.error("--write-slot needs --output")
        try:
            block = write_slot(options.write_slot, options.output)
        except SlotError as error:
            print(f"FAIL slot-write: {error}")
            return 1
        signals = block.signal_pins()
        print(f"slot-write: {len(signals)} signal pins with "
              f"{sum(sum(pin.shapes.values()) for pin in signals.values())} shapes, "
              f"{sum(block.obstructions.values())} obstructions, "
              + ", ".join(f"{name} {sum(pin.shapes.values())}" for name, pin in sorted(block.supply_pins().items()))
              + f" supply shapes on {SUPPLY_LAYER}, {block.ignored} below it left out, written to {options.output}")
        return 0

    if not options.slot or not options.report:
        parser.error("--check and --selftest need --slot and --report")
    if options.check:
        return 0 if check(options.check, options.slot, options.report, keepout=options.keepout) else 1
    return 0 if selftest(options.slot, options.report, options.pin, options.keepout, options.released) else 1


if __name__ == "__main__":
    sys.exit(main())
