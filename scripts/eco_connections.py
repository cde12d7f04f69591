#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_connections.py
# An ECO's connections, taken from a start database by register name and pin
# ------------------------------------------------------------------------------
"""Writes an ECO's connection list for a start database whose registers carry
other suffixes than the list it starts from.

The template is an ECO's connection list (patch port, role, INSTANCE/PIN). An
instance there is a register of the released RTL: its name is the register's
name and a suffix that synthesis added ('$_DFFE_PP_' and the like). Each one is
looked up in the start database's DEF by the register's name alone, and must
match exactly one instance whose name is that register name and a suffix of
the same form; its pin must exist on that instance's cell in the DEF's nets.
The patch's own registers ('rename' lines) take their suffix from the level's
synthesized netlist of the patched RTL, by the same rule.

--compare writes nothing and fails where the written list would differ from
the given one, line by line: it shows that the generator gives the hand-written
list back on the database that it was written for."""

import argparse
import re
import sys

SUFFIX = re.compile(r"^(?P<register>[^$]+)(?P<suffix>\$_[A-Z0-9_]+_)$")


def unescape(name):
    return name.replace("\\", "")


def def_instances(path):
    """Instance names of the DEF's COMPONENTS, unescaped, and the pins that
    the NETS section names on each."""
    instances = set()
    pins = {}
    section = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                instances.add(unescape(stripped.split()[1]))
            elif section == "nets":
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                    if instance != "PIN":
                        pins.setdefault(unescape(instance), set()).add(pin)
    if not instances:
        raise ValueError(f"{path}: no components read")
    return instances, pins


def netlist_registers(path):
    """Instance names of a flat netlist, unescaped."""
    names = set()
    text = open(path).read()
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|[\w$.\[\]]+)\s*\(", text, flags=re.M):
        names.add(unescape(match.group(1)))
    if not names:
        raise ValueError(f"{path}: no instances read")
    return names


def index_by_register(names):
    index = {}
    for name in names:
        match = SUFFIX.match(name)
        if match:
            index.setdefault(match.group("register"), []).append(name)
    return index


def lookup(index, register, where):
    found = index.get(register, [])
    if len(found) != 1:
        raise ValueError(f"register {register} matches {len(found)} instances in {where}: {sorted(found)}")
    return found[0]


def translate(template, start_def, patched_netlist):
    instances, pins = def_instances(start_def)
    start_index = index_by_register(instances)
    patched_index = index_by_register(netlist_registers(patched_netlist)) if patched_netlist else None
    lines = []
    count = 0
    for raw in open(template).read().splitlines():
        text = raw.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) < 3:
            raise ValueError(f"unread line: {raw}")
        port, role, target = fields[:3]
        extra = fields[3:]
        if role in ("net", "drive", "reset"):
            if "/" not in target:
                raise ValueError(f"{port}: '{target}' is not INSTANCE/PIN")
            instance, pin = target.rsplit("/", 1)
            match = SUFFIX.match(instance)
            if not match:
                raise ValueError(f"{port}: instance {instance} has no register suffix")
            found = lookup(start_index, match.group("register"), start_def)
            if pin not in pins.get(found, set()):
                raise ValueError(f"{port}: pin {pin} of {found} is on no net of {start_def}")
            target = f"{found}/{pin}"
            count += 1
        elif role == "rename":
            if patched_index is None:
                raise ValueError("'rename' lines need the patched RTL's synthesized netlist (--patched)")
            if len(extra) != 1:
                raise ValueError(f"unread rename line: {raw}")
            bits = [name for register, names in patched_index.items() for name in names
                    if re.fullmatch(re.escape(target) + r"\[\d+\]", register)]
            suffixes = {SUFFIX.match(name).group("suffix") for name in bits}
            if len(suffixes) != 1:
                raise ValueError(f"register {target} has suffixes {sorted(suffixes)} in {patched_netlist}")
            extra = [suffixes.pop()]
            count += 1
        elif role != "clock":
            raise ValueError(f"unknown role '{role}' in: {raw}")
        lines.append((port, role, target, extra))
    return lines, count


def format_line(port, role, target, extra):
    text = f"{port:<22} {role:<7} {target}"
    if extra:
        text += " " + " ".join(extra)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("template", help="an ECO's connection list")
    parser.add_argument("start_def", help="the start database's DEF")
    parser.add_argument("--patched", help="synthesized netlist of the patched RTL, for the patch's register suffixes")
    parser.add_argument("--output", help="connection list to write")
    parser.add_argument("--compare", help="connection list that the result must equal, data lines only")
    arguments = parser.parse_args()
    lines, count = translate(arguments.template, arguments.start_def, arguments.patched)
    written = [format_line(*line) for line in lines]
    if arguments.compare:
        given = []
        for raw in open(arguments.compare).read().splitlines():
            if raw.strip() and not raw.strip().startswith("#"):
                port, role, target, *extra = raw.split()
                given.append(format_line(port, role, target, extra))
        differ = [(a, b) for a, b in zip(given, written) if a != b]
        if len(given) != len(written) or differ:
            for a, b in differ[:10]:
                print(f"  given   {a}\n  written {b}")
            print(f"FAIL eco_connections: {len(differ)} of {len(given)} lines differ from {arguments.compare}")
            return 1
        print(f"PASS eco_connections: {len(written)} lines equal {arguments.compare}")
        return 0
    if not arguments.output:
        raise ValueError("give --output or --compare")
    header = [
        "# " + "-" * 78,
        "# Generated by scripts/eco_connections.py; do not edit.",
        f"# From {arguments.template}, by register name and pin in {arguments.start_def}",
        f"# and, for the patch's registers, {arguments.patched}.",
        "# " + "-" * 78,
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(header + written) + "\n")
    print(f"eco_connections: {len(written)} lines, {count} looked up, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL eco_connections: {error}")
        sys.exit(1)
