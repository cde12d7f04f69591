#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_netlist.py
# Patch netlist as Tcl data for the ECO stage
# ------------------------------------------------------------------------------
"""Reads the flat gate-level netlist of an ECO's patch logic and writes it as
Tcl lists: the module's ports with their directions, and each instance with
its cell and pin connections. Bits of a bus are named as in the netlist, for
example health_next[0].

--late PORT fails unless every bit of that input port passes exactly one gate
before each endpoint that it reaches (a flop's D pin or an output port): each
cell that it drives is a gate whose output goes straight to endpoints only."""

import argparse
import re
import sys


def expand(declaration):
    match = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", declaration)
    if not match:
        raise ValueError(f"unread declaration: {declaration}")
    kind, high, low, names = match.groups()
    bits = []
    for name in [part.strip() for part in names.split(",")]:
        if high is None:
            bits.append(name)
        else:
            step = 1 if int(low) <= int(high) else -1
            bits.extend(f"{name}[{index}]" for index in range(int(low), int(high) + step, step))
    return kind, bits


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    if not re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", text):
        raise ValueError(f"unsupported connection '{text}' (constants and concatenations are not handled)")
    return text


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise ValueError(f"{path} holds {len(modules)} modules, one expected")
    name, _, body = modules[0]
    ports = []
    instances = []
    for statement in [part.strip() for part in body.split(";") if part.strip()]:
        statement = " ".join(statement.split())
        if re.match(r"^(input|output|inout|wire)\b", statement):
            kind, bits = expand(statement)
            if kind != "wire":
                ports.extend((bit, kind) for bit in bits)
            continue
        if statement.startswith("assign "):
            raise ValueError(f"unsupported assignment: {statement}")
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            raise ValueError(f"unread statement: {statement}")
        cell, instance, pins = match.groups()
        connections = []
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            if net.strip():
                connections.append((pin, net_name(net)))
        instances.append((cell, instance.lstrip("\\"), connections))
    return name, ports, instances


FLOP_PREFIXES = ("DFF", "SDF")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN"}


def check_late(ports, instances, late):
    """Cells read by each bit of the late port, and what their outputs reach."""
    bits = [bit for bit, kind in ports if kind == "input" and re.fullmatch(re.escape(late) + r"(\[\d+\])?", bit)]
    if not bits:
        raise ValueError(f"--late {late}: no such input port")
    outputs = {bit for bit, kind in ports if kind == "output"}
    loads = {}
    for cell, instance, connections in instances:
        for pin, net in connections:
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((cell, instance, pin))
    drives = {instance: [net for pin, net in connections if pin in OUTPUT_PINS]
              for cell, instance, connections in instances}
    faults = []
    gates = 0
    for bit in bits:
        for cell, instance, pin in loads.get(bit, []):
            if cell.startswith(FLOP_PREFIXES):
                faults.append(f"{bit} reaches {instance}/{pin} with no gate")
                continue
            gates += 1
            for net in drives[instance]:
                if net in outputs:
                    continue
                for load_cell, load_instance, load_pin in loads.get(net, []):
                    if not (load_cell.startswith(FLOP_PREFIXES) and load_pin == "D"):
                        faults.append(f"{bit} passes {instance} ({cell}) and then {load_instance} ({load_cell})")
    if faults:
        for fault in faults[:10]:
            print(f"  {fault}")
        raise ValueError(f"--late {late}: {len(faults)} paths pass more than one gate")
    print(f"eco_netlist: every bit of {late} passes one gate before its endpoints ({gates} gates)")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--late", action="append", default=[], help="input port that must pass one gate")
    arguments = parser.parse_args()
    name, ports, instances = read_netlist(arguments.netlist)
    for late in arguments.late:
        check_late(ports, instances, late)
    lines = [f"# Generated by scripts/eco_netlist.py from {arguments.netlist}; do not edit.",
             f"set patch_module {name}",
             "set patch_ports {"]
    lines += [f"  {{{tcl_word(bit)} {kind}}}" for bit, kind in ports]
    lines += ["}", "set patch_instances {"]
    for cell, instance, connections in instances:
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections)
        lines.append(f"  {{{cell} {tcl_word(instance)} {{{pins}}}}}")
    lines.append("}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    flops = sum(1 for cell, _, _ in instances if cell.startswith(("DFF", "SDF")))
    print(f"eco_netlist: {name}, {len(ports)} port bits, {len(instances)} cells, {flops} of them flops")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL eco_netlist: {error}")
        sys.exit(1)
