#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slot_plan.py
# Slot file expanded from a pin plan
# ------------------------------------------------------------------------------
"""Writes a slot file for check_slot.py and the pins stage from a plan of pin
groups, each on one edge and spread over a span in the order given. Port
directions are read from another slot file of the same block."""

import argparse
import os
import re
import sys
from decimal import Decimal, InvalidOperation, ROUND_FLOOR

DEPTH = Decimal("0.084")
HALF_WIDTH = Decimal("0.012")
MIN_TRACKS = 2
EDGES = {"west": "y", "east": "y", "south": "x", "north": "x"}
USES = ("POWER", "GROUND")


class PlanError(Exception):
    pass


def expand(word, where):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    if last < first:
        raise PlanError(f"{where}: range {word} runs backwards")
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


def number(text, where, positive=False):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise PlanError(f"{where}: '{text}' is not a number") from None
    if not value.is_finite() or value < 0 or (positive and value == 0):
        raise PlanError(f"{where}: {text} is out of range")
    return value


def lines_of(path, kind):
    if not os.path.isfile(path):
        raise PlanError(f"no {kind} {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def read_plan(path):
    plan = {"die": None, "keepout": None, "supplies": [], "tracks": {}, "groups": []}
    for index, raw in enumerate(lines_of(path, "plan"), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{index}"
        words = line.split()
        if words[0] == "die" and len(words) == 4 and plan["die"] is None:
            plan["die"] = (words[1], number(words[2], where, True), number(words[3], where, True))
        elif words[0] == "keepout" and len(words) == 2 and plan["keepout"] is None:
            plan["keepout"] = (words[1], number(words[1], where, True))
        elif words[0] == "supply" and len(words) == 4:
            if words[2] not in USES:
                raise PlanError(f"{where}: supply {words[1]} has use {words[2]}, not one of {' '.join(USES)}")
            if words[1] in [supply[0] for supply in plan["supplies"]]:
                raise PlanError(f"{where}: supply {words[1]} given twice")
            plan["supplies"].append(tuple(words[1:]))
        elif words[0] == "tracks" and len(words) == 4 and words[1] not in plan["tracks"]:
            plan["tracks"][words[1]] = (number(words[2], where), number(words[3], where, True))
        elif words[0] == "group" and len(words) >= 6 and words[1] in EDGES:
            pins = [pin for word in words[5:] for pin in expand(word, where)]
            start, end = number(words[3], where), number(words[4], where)
            if end < start:
                raise PlanError(f"{where}: span {words[3]} to {words[4]} runs backwards")
            plan["groups"].append((words[1], words[2], start, end, pins, where))
        else:
            raise PlanError(f"{where}: not understood: {line}")
    if plan["die"] is None or plan["keepout"] is None or not plan["groups"]:
        raise PlanError(f"{path}: no die, keepout or pin group")
    return plan


def read_directions(path):
    directions = {}
    for raw in lines_of(path, "port slot"):
        words = raw.split()
        if len(words) == 4 and words[0] == "pin" and words[2] == "direction":
            directions[words[1]] = words[3]
    if not directions:
        raise PlanError(f"{path}: no pin directions")
    return directions


def places(group, tracks):
    edge, layer, start, end, pins, where = group
    if layer not in tracks:
        raise PlanError(f"{where}: no tracks for {layer}")
    offset, pitch = tracks[layer]
    if len(pins) == 1:
        step = Decimal(0)
    else:
        step = ((end - start) / (len(pins) - 1) / pitch).to_integral_value(ROUND_FLOOR) * pitch
        if step < MIN_TRACKS * pitch:
            raise PlanError(f"{where}: {len(pins)} pins do not fit between {start} and {end} um")
    middle = (start + end) / 2
    first = middle - step * (len(pins) - 1) / 2
    first = ((first - offset) / pitch).to_integral_value() * pitch + offset
    return [(pin, first + index * step) for index, pin in enumerate(pins)]


def shape(edge, layer, where, width, height):
    if edge == "west":
        box = (Decimal(0), where - HALF_WIDTH, DEPTH, where + HALF_WIDTH)
    elif edge == "east":
        box = (width - DEPTH, where - HALF_WIDTH, width, where + HALF_WIDTH)
    elif edge == "south":
        box = (where - HALF_WIDTH, Decimal(0), where + HALF_WIDTH, DEPTH)
    else:
        box = (where - HALF_WIDTH, height - DEPTH, where + HALF_WIDTH, height)
    return f"{layer} " + " ".join(f"{value:.3f}" for value in box)


def slot_lines(plan, directions, plan_path):
    name, width, height = plan["die"]
    lines = [f"# Slot of the wide derivative, generated by scripts/slot_plan.py from {plan_path}",
             f"die macro {name}", "die class BLOCK", f"die foreign {name} 0.000 0.000",
             "die origin 0.000 0.000", f"die size {width:.3f} by {height:.3f}"]
    keepout = plan["keepout"][1]
    seen = {}
    pins = []
    for group in plan["groups"]:
        edge, layer, start, end, members, where = group
        for pin, position in places(group, plan["tracks"]):
            if pin in seen:
                raise PlanError(f"{where}: {pin} is also in the group at {seen[pin]}")
            seen[pin] = where
            limit = height if EDGES[edge] == "y" else width
            if position - HALF_WIDTH < 0 or position + HALF_WIDTH > limit:
                raise PlanError(f"{where}: {pin} falls off the {edge} edge")
            # The keep-out is closed on every routing layer, so a pin beside it
            # could never be reached.
            if edge in ("west", "south") and position - HALF_WIDTH < keepout:
                raise PlanError(f"{where}: {pin} at {position} um lies along the {keepout} um keep-out")
            pins.append((pin, edge, layer, position))
    crowded(pins, plan["tracks"])
    missing = sorted(set(directions) - set(seen), key=natural)
    unknown = sorted(set(seen) - set(directions), key=natural)
    faults = []
    if missing:
        faults.append(f"{len(missing)} ports in no group, such as {' '.join(missing[:5])}")
    if unknown:
        faults.append(f"{len(unknown)} grouped pins that are not ports, such as {' '.join(unknown[:5])}")
    if faults:
        raise PlanError(", ".join(faults))
    for pin, edge, layer, position in sorted(pins, key=lambda entry: natural(entry[0])):
        lines.append(f"pin {pin} direction {directions[pin]}")
        lines.append(f"pin {pin} use SIGNAL")
        lines.append(f"pin {pin} shape {shape(edge, layer, position, width, height)}")
    for supply, use, layer in plan["supplies"]:
        lines.append(f"power {supply} direction INOUT")
        lines.append(f"power {supply} use {use}")
        lines.append(f"power {supply} layer {layer}")
    return lines


def crowded(pins, tracks):
    """Groups of one edge must not overlap or come closer than the groups'
    own least spacing."""
    by_edge = {}
    for pin, edge, layer, position in pins:
        by_edge.setdefault((edge, layer), []).append((position, pin))
    for (edge, layer), placed in by_edge.items():
        placed.sort()
        least = MIN_TRACKS * tracks[layer][1]
        for (low, first), (high, second) in zip(placed, placed[1:]):
            if high - low < least:
                raise PlanError(f"{first} and {second} are {high - low} um apart on the {edge} edge, "
                                f"less than {least} um")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--ports", required=True, help="slot file whose pin directions are taken")
    parser.add_argument("--output", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the output instead of writing it")
    parser.add_argument("--keepout", help="keep-out side of the level, um, which the plan must give")
    arguments = parser.parse_args()
    try:
        plan = read_plan(arguments.plan)
        if arguments.keepout is not None and number(arguments.keepout, "--keepout") != plan["keepout"][1]:
            raise PlanError(f"{arguments.plan}: keep-out {plan['keepout'][0]} um, "
                            f"the level's {arguments.keepout} um")
        text = "\n".join(slot_lines(plan, read_directions(arguments.ports), arguments.plan)) + "\n"
    except PlanError as error:
        print(f"FAIL slot_plan: {error}")
        return 1

    if arguments.check:
        if not os.path.isfile(arguments.output):
            print(f"FAIL slot_plan: no {arguments.output}")
            return 1
        with open(arguments.output) as handle:
            written = handle.read()
        if written != text:
            committed, expected = written.split("\n"), text.split("\n")
            length = max(len(committed), len(expected))
            committed += [None] * (length - len(committed))
            expected += [None] * (length - len(expected))
            differing = [index for index in range(length) if committed[index] != expected[index]]

            # A header naming another plan differs on line 1, so a body line is
            # shown first where there is one.
            body = [index for index in differing
                    if not (committed[index] or "").startswith("#") or not (expected[index] or "").startswith("#")]
            line = (body or differing)[0]
            print(f"FAIL slot_plan: {arguments.output} differs from its plan {arguments.plan} "
                  f"on {len(differing)} line{'s' if len(differing) > 1 else ''}, first at line {line + 1}")
            for name, lines in ((arguments.output, committed), ("expected", expected)):
                print(f"FAIL slot_plan: {name}: {'ends' if lines[line] is None else lines[line]}")
            return 1
        print(f"PASS slot_plan: {arguments.output} follows {arguments.plan}")
        return 0
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"slot_plan: {len(text.splitlines())} lines written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
