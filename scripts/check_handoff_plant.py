# ------------------------------------------------------------------------------
# check_handoff_plant.py
# Faults planted in copies of the hand-off views
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"check_handoff_plant: {message}", file=sys.stderr)
    sys.exit(1)


def pin_block(text, start_pattern, end_pattern, name):
    start = re.search(start_pattern, text, re.M)
    if not start:
        fail(f"no pin {name}")
    end = re.compile(end_pattern, re.M).search(text, start.end())
    if not end:
        fail(f"pin {name} has no end")
    return start.start(), end.end()


# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

def lef_move(text, pin, shift):
    """Every shape of the pin moves up by shift microns."""
    first, last = pin_block(text, rf"^\s*PIN {re.escape(pin)}\s*$", rf"^\s*END {re.escape(pin)}\s*$", pin)

    def moved(found):
        left, bottom, right, top = (float(value) for value in found.group(1).split())
        return f"RECT  {left:g} {bottom + shift:.3f} {right:g} {top + shift:.3f} ;"

    block = re.sub(r"RECT\s+([-0-9. ]+?)\s*;", moved, text[first:last])
    return text[:first] + block + text[last:], f"pin {pin} moved by {shift} um"


def lef_rename(text, pin, name):
    first, last = pin_block(text, rf"^\s*PIN {re.escape(pin)}\s*$", rf"^\s*END {re.escape(pin)}\s*$", pin)
    block = re.sub(rf"\b(PIN|END) {re.escape(pin)}\b", rf"\1 {name}", text[first:last])
    return text[:first] + block + text[last:], f"pin {pin} renamed {name}"


def lib_rename(text, pin, name):
    planted, count = re.subn(rf'\bpin\("{re.escape(pin)}"\)', f'pin("{name}")', text, count=1)
    if not count:
        fail(f"no pin {pin} in the Liberty file")
    return planted, f"pin {pin} renamed {name}"


def lib_skew(text, pin, add):
    """Every table of the pin's first setup arc gets later by add."""
    start = re.search(rf'\bpin\("{re.escape(pin)}"\)', text)
    if not start:
        fail(f"no pin {pin} in the Liberty file")
    arc = re.compile(r"timing_type\s*:\s*setup_rising\s*;").search(text, start.end())
    if not arc:
        fail(f"pin {pin} has no setup arc")
    after = re.compile(r"\btiming\s*\(\s*\)|\b(?:pin|bus)\s*\(").search(text, arc.end())
    end = after.start() if after else len(text)

    def later(found):
        return re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", lambda number: f"{float(number.group(0)) + add:g}", found.group(0))

    block = re.sub(r'values\((.*?)\);', later, text[arc.end():end], flags=re.S)
    return text[:arc.end()] + block + text[end:], f"setup arc of {pin} later by {add} ps"


def group_end(text, start):
    """Index just past the brace that closes the group opening after start."""
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if not depth:
                return at + 1
    fail(f"group at {start} does not close")


def lib_arc(text, pin, related, value):
    """A copy of the pin's first setup arc, related to another clock, every table at value."""
    start = re.search(rf'\bpin\("{re.escape(pin)}"\)', text)
    if not start:
        fail(f"no pin {pin} in the Liberty file")
    pin_end = group_end(text, start.start())
    for found in re.compile(r"\btiming\s*\(\s*\)").finditer(text, start.end(), pin_end):
        arc_end = group_end(text, found.start())
        arc = text[found.start():arc_end]
        if re.search(r"timing_type\s*:\s*setup_rising\s*;", arc):
            break
    else:
        fail(f"pin {pin} has no setup arc")
    copy = re.sub(r'related_pin\s*:\s*"[^"]*"', f'related_pin : "{related}"', arc)

    def constant(found):
        return re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?", f"{value:g}", found.group(0))

    copy = re.sub(r"values\((.*?)\);", constant, copy, flags=re.S)
    planted = text[:arc_end] + "\n      " + copy + text[arc_end:]
    return planted, f"setup arc of {pin} related to {related} at {value:g} ps"


def spef_drop(text):
    """The first net with a driver and a load loses its parasitics."""
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    for found in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        connections = re.search(r"^\*CONN\n(.*?)^\*(?:CAP|RES|END)", found.group(0), re.M | re.S)
        if connections and len(connections.group(1).strip().splitlines()) >= 2:
            net = names.get(found.group(1), found.group(1))
            return text[:found.start()] + text[found.end():], f"net {net} left out"
    fail("no net with two connections")


def sdc_bad(text):
    """The first pin named in the constraints no longer exists."""
    found = re.search(r"\[get_pins \{([^}]*)\}\]", text)
    if not found:
        fail("no pin named in the constraints")
    missing = found.group(1) + "_missing"
    return text[:found.start(1)] + missing + text[found.end(1):], f"pin {found.group(1)} named {missing}"


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["lef-move", "lef-rename", "lib-rename", "lib-skew", "lib-arc", "spef-drop",
                                          "sdc-bad"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin")
    parser.add_argument("--value")
    parser.add_argument("--related")
    options = parser.parse_args()
    text = open(options.input).read()
    if options.fault in ("lef-move", "lef-rename", "lib-rename", "lib-skew", "lib-arc") \
            and not (options.pin and options.value):
        fail(f"{options.fault} needs --pin and --value")
    if options.fault == "lib-arc" and not options.related:
        fail("lib-arc needs --related")
    if options.fault == "lef-move":
        planted, what = lef_move(text, options.pin, float(options.value))
    elif options.fault == "lef-rename":
        planted, what = lef_rename(text, options.pin, options.value)
    elif options.fault == "lib-rename":
        planted, what = lib_rename(text, options.pin, options.value)
    elif options.fault == "lib-skew":
        planted, what = lib_skew(text, options.pin, float(options.value))
    elif options.fault == "lib-arc":
        planted, what = lib_arc(text, options.pin, options.related, float(options.value))
    elif options.fault == "spef-drop":
        planted, what = spef_drop(text)
    else:
        planted, what = sdc_bad(text)
    if planted == text:
        fail(f"{options.fault} changed nothing")
    with open(options.output, "w") as handle:
        handle.write(planted)
    print(f"planted in {options.output}: {what}")


main()
