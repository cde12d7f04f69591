#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco2_connections.py
# ECO 2's connections, found on the derivative's final netlist
# ------------------------------------------------------------------------------
"""Writes ECO 2's connection list (eco/eco2/connections.txt) for a final
netlist of the derivative.

Register pins are taken by register name. A net that must carry a function
of registers (the health mask's true value, the core reset's complement, the
request decode) is found by simulating the netlist's logic on random values
of every register output and input port, with each cell's function from its
Liberty view, and comparing each net's response with the function's. Of the
nets that match, the one whose driver stands nearest to the spare cluster
that reads it is taken. Clock and scan-enable leaves come from the flop
nearest to the cluster whose clock is an ungated leaf of the core clock, and
the chain ends from the chain report and the output path of each chain."""

import argparse
import glob
import gzip
import math
import random
import re
import sys

VECTORS = 1024
MASK = (1 << VECTORS) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def fail(message):
    print(f"FAIL eco2_connections: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist, places and cell functions
# ------------------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        fail(f"{path}: no instances read")
    return instances


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    return places


def read_functions(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if cell.group(1) in functions:
                continue
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end >= 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = pins
    return functions


def upper_nets(path):
    """Nets whose wiring reaches above M4."""
    names = set()
    inside = False
    name = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"    - (\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
        if name and re.search(r"(?:ROUTED|NEW) M[5-9]\b", line):
            names.add(name)
    return names


# ------------------------------------------------------------------------------
# Logic simulation
# ------------------------------------------------------------------------------

def python_expression(function):
    function = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z]\w*)\b", lambda match: f"values['{match.group(1)}']", function)


def sources(instances, functions):
    """Nets that the simulation sets: register and macro outputs, and nets
    that no cell drives (input ports). Also each driven net's driver."""
    drivers = {}
    nets = set()
    for name, (cell, pins) in instances.items():
        cell_functions = functions.get(cell, {})
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rdata"):
                drivers[net] = name
                function = cell_functions.get(pin)
                if function is None or "IQ" in function:
                    nets.add(net)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net not in drivers and not net.startswith("1'b"):
                nets.add(net)
    return sorted(nets), drivers


def evaluate(instances, functions, source_values):
    """Each net's value over the vectors, as one integer per net."""
    values = dict(source_values)
    values["1'b0"] = 0
    values["1'b1"] = MASK
    pending = {}
    for name, (cell, pins) in instances.items():
        cell_functions = functions.get(cell, {})
        outputs = [(pin, net) for pin, net in pins.items() if pin in cell_functions and net not in values]
        if outputs:
            pending[name] = outputs
    compiled = {}
    while pending:
        progress = False
        for name in list(pending):
            cell, pins = instances[name]
            inputs = {pin: net for pin, net in pins.items() if pin not in functions[cell]}
            if all(net in values for net in inputs.values()):
                values_in = {pin: values[net] for pin, net in inputs.items()}
                for pin, net in pending.pop(name):
                    key = (cell, pin)
                    if key not in compiled:
                        compiled[key] = compile(python_expression(functions[cell][pin]), key[0], "eval")
                    values[net] = eval(compiled[key], {}, {"values": values_in}) & MASK
                progress = True
        if not progress:
            fail(f"{len(pending)} cells could not be evaluated, a loop without a register")
    return values


# ------------------------------------------------------------------------------
# Searches
# ------------------------------------------------------------------------------

def register(instances, name):
    found = [instance for instance in instances if instance.startswith(name + "$")]
    if len(found) != 1:
        fail(f"register {name} matches {len(found)} instances")
    return found[0]


def nearest_net(values, drivers, instances, places, target, point, what, kinds=None):
    best = None
    for net, value in values.items():
        if value != target or net not in drivers:
            continue
        driver = drivers[net]
        cell = instances[driver][0]
        if kinds and not any(cell.startswith(kind) for kind in kinds):
            continue
        distance = math.dist(places.get(driver, (1e9, 1e9)), point)
        if best is None or distance < best[0]:
            best = (distance, driver, net)
    if best is None:
        fail(f"no net carries {what}")
    pin = next(pin for pin, net in instances[best[1]][1].items() if net == best[2])
    return f"{best[1]}/{pin}", best[0]


def clock_root(instances, drivers, net):
    cells = []
    while net in drivers:
        cell, pins = instances[drivers[net]]
        cells.append(cell)
        net = pins.get("A") or pins.get("CLK")
        if net is None:
            break
    return net, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    places = read_places(args.def_file)
    functions = read_functions([path for pattern in args.liberty for path in glob.glob(pattern)])
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    clusters = {}
    for cluster in ("19", "20", "21"):
        anchor = f"spare_{cluster}_SDFHx1_0"
        if anchor not in places:
            fail(f"spare {anchor} is not placed")
        clusters[cluster] = places[anchor]

    def qn(name):
        return instances[register(instances, name)][1]["QN"]

    rows = []

    # Health mask registers, through an inverter beside them where the start
    # has one, else their QN (the patch then inverts it on a spare)
    rows.append("# Health mask registers, through the inverters beside them, or inverted")
    for link in range(4):
        name = f"u_health.health_masked[{link}]"
        inverters = [load for load in loads.get(qn(name), []) if instances[load[0]][0].startswith("INV")]
        if len(inverters) > 1:
            fail(f"{name} drives {len(inverters)} inverters")
        if inverters:
            rows.append((f"health_masked_{link}", "net", f"{inverters[0][0]}/Y", f"{name}, QN through an inverter"))
        else:
            rows.append((f"health_masked_{link}_n", "net", f"{register(instances, name)}/QN", f"{name}, inverted"))

    # Write data and the write decode of DESKEW_FLAGS
    rows.append("")
    rows.append("# Write data 15:12 and the write decode of DESKEW_FLAGS")
    for bit in range(4):
        name = f"u_config.write_data[{12 + bit}]"
        rows.append((f"write_data_n[{bit}]", "net", f"{register(instances, name)}/QN", f"{name}, inverted"))
    common = None
    for kind in ("late", "overflow", "left"):
        for link in range(4):
            flop = register(instances, f"u_config.{kind}_flags[{link}]")
            driver = next(name for name, (cell, pins) in instances.items()
                          if pins.get("Y") == instances[flop][1]["D"])
            nets = {net for pin, net in instances[driver][1].items() if pin == "B3"}
            common = nets if common is None else common & nets
    if not common or len(common) != 1:
        fail("the late, overflow and left flags' gates share no single B3 net")
    net = common.pop()
    driver = next(name for name, (cell, pins) in instances.items() if pins.get("Y") == net)
    rows.append(("write_flags_n", "net", f"{driver}/Y", "!write_flags, B3 of the late, overflow and left flags' gates"))

    # Functions of registers, by simulation
    source_nets, drivers = sources(instances, functions)
    generator = random.Random(1)
    source_values = {net: generator.getrandbits(VECTORS) for net in source_nets}
    values = evaluate(instances, functions, source_values)
    reset_flop = instances[register(instances, "u_core_reset.second_stage")][1]["QN"]
    reset_n = (MASK ^ values[reset_flop]) | values["scan_mode"]
    rows.append("")
    rows.append("# Core reset, inverted, on two leaves of its buffer tree")
    for port, cluster in (("reset_n_south", "19"), ("reset_n_north", "20")):
        pin, distance = nearest_net(values, drivers, instances, places, reset_n, clusters[cluster],
                                    "the core reset's complement", kinds=("BUF",))
        rows.append((port, "net", pin, "!u_core_reset.reset, a buffer of its tree"))

    rows.append("")
    rows.append("# Request register bits for the read decode")
    address = [MASK ^ values[qn(f"u_config.address[{bit}]")] for bit in range(16)]
    # The global decode is rare on uniform vectors, so it is matched on vectors
    # with address bits 15:4 mostly low (their QN mostly high).
    biased_values = dict(source_values)
    for bit in range(4, 16):
        ones = 0
        for vector in range(VECTORS):
            if generator.random() < 0.93:
                ones |= 1 << vector
        biased_values[qn(f"u_config.address[{bit}]")] = ones
    values_biased = evaluate(instances, functions, biased_values)
    global_hit = MASK
    for bit in range(4, 16):
        global_hit &= values_biased[qn(f"u_config.address[{bit}]")]
    targets = (
        ("executing", MASK ^ values[qn("u_config.executing")], values, "u_config.executing, QN through inverters"),
        ("global_hit", global_hit, values_biased, "address[15:4] == 0"),
        ("address_2", address[2], values, "u_config.address[2], QN through inverters"),
        ("address_3", address[3], values, "u_config.address[3], QN through inverters"),
    )
    for port, target, table, carries in targets:
        pin, distance = nearest_net(table, drivers, instances, places, target, clusters["20"], carries,
                                    kinds=("INV", "BUF", "AND", "NOR", "OR", "NAND", "AO", "OA", "AOI", "OAI"))
        rows.append((port, "net", pin, carries))
    for port, name in (("opcode_0_n", "u_config.opcode[0]"), ("opcode_1_n", "u_config.opcode[1]"),
                       ("address_0_n", "u_config.address[0]"), ("address_1_n", "u_config.address[1]")):
        rows.append((port, "net", f"{register(instances, name)}/QN", f"{name}, inverted"))

    rows.append("")
    rows.append("# Response register, bits 15:12: its next state is read, and its D pins move")
    rows.append("# to the patch")
    for bit in range(4):
        name = f"u_config.cfg_rsp_data[{12 + bit}]"
        rows.append((f"response_next[{bit}]", "net", f"{register(instances, name)}/D", f"next state of cfg_rsp_data[{12 + bit}]"))
    for bit in range(4):
        name = f"u_config.cfg_rsp_data[{12 + bit}]"
        rows.append((f"response_data[{bit}]", "drive", f"{register(instances, name)}/D", ""))

    # Clock and scan enable leaves
    rows.append("")
    rows.append("# Ungated clk_core leaves and scan enable leaves beside the clusters")
    core_root = clock_root(instances, drivers, instances[register(instances, "u_core_reset.second_stage")][1]["CLK"])[0]
    leaves = {}
    for side, cluster in (("south", "19"), ("north", "20")):
        best = None
        for name, (cell, pins) in instances.items():
            if not cell.startswith("SDF") or name.startswith("spare_") or not name.startswith("u_"):
                continue
            root, cells = clock_root(instances, drivers, pins["CLK"])
            if root != core_root or any(cell.startswith("ICG") for cell in cells):
                continue
            distance = math.dist(places.get(name, (1e9, 1e9)), clusters[cluster])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            fail(f"no flop on an ungated core leaf near cluster {cluster}")
        leaves[side] = best[1]
    for side in ("south", "north"):
        leaf = re.sub(r"__\w+$", "", instances[leaves[side]][1]["CLK"])
        rows.append((f"clock_{side}", "net", f"{leaves[side]}/CLK", f"{leaf}, a leaf of clk_core"))
    for side in ("south", "north"):
        rows.append((f"scan_enable_{side}", "net", f"{leaves[side]}/SE", "a leaf of the scan_en tree"))

    # Chain links: each core chain is opened between two neighbouring flops
    # near the cluster of its new flops, where the first drives the second's
    # scan input directly and their link lies on M2 to M4 alone, so that the
    # link is routed anew there
    rows.append("")
    rows.append("# Core chains: each chain is opened between two neighbouring flops beside the")
    rows.append("# cluster, the first driving the new flops and the last new flop the second")
    scan_driver = {}
    for name, (cell, pins) in instances.items():
        if "SI" in pins:
            net = pins["SI"]
            while net in drivers and "QN" not in instances[drivers[net]][1]:
                net = instances[drivers[net]][1].get("A")
            if net in drivers:
                scan_driver[name] = (drivers[net], net == pins["SI"])
    upper = upper_nets(args.def_file)
    tails = []
    for line in open(args.chains):
        fields = line.split()
        if len(fields) >= 6 and fields[0].isdigit() and fields[1] == "core":
            tails.append((int(fields[0]), fields[3].replace("\\", ""), fields[-1].replace("\\", "")))
    tails = sorted(tails)[:3]
    if len(tails) != 3:
        fail(f"{args.chains}: {len(tails)} core chains, not three")
    chain_cluster = {0: "19", 1: "20", 2: "20"}
    links = []
    for index, first, last in tails:
        flop = last
        best = None
        steps = 0
        while flop != first:
            if flop not in scan_driver:
                fail(f"chain {index} breaks at {flop}")
            previous, direct = scan_driver[flop]
            net = instances[previous][1]["QN"]
            if direct and net not in upper:
                distance = (math.dist(places[previous], clusters[chain_cluster[index]])
                            + math.dist(places[flop], clusters[chain_cluster[index]]))
                if best is None or distance < best[0]:
                    best = (distance, previous, flop)
            flop = previous
            steps += 1
            if steps > 100000:
                fail(f"chain {index} does not reach its first flop")
        if best is None:
            fail(f"chain {index} has no direct link on M2 to M4")
        links.append((index, best[1], best[2]))
    for index, previous, following in links:
        rows.append((f"chain_tail[{index}]", "net", f"{previous}/QN", f"chain {index}, the flop before the new flops"))
    for index, previous, following in links:
        rows.append((f"chain_out[{index}]", "drive", f"{following}/SI", ""))

    width = max(len(row[2]) for row in rows if isinstance(row, tuple)) + 2
    with open(args.output, "w") as channel:
        channel.write("# " + "-" * 78 + "\n# connections.txt\n# ECO 2 patch ports on the derivative's database\n")
        channel.write("# " + "-" * 78 + "\n")
        channel.write("# Generated by scripts/eco2_connections.py from the derivative's final\n")
        channel.write("# netlist, DEF and chain report.\n")
        channel.write(f"# {'port':<21}{'role':<7}{'database pin':<{width}}carries (register or cone)\n\n")
        for row in rows:
            if isinstance(row, str):
                channel.write(row + "\n")
            elif row[3]:
                channel.write(f"{row[0]:<23}{row[1]:<7}{row[2]:<{width}}# {row[3]}\n")
            else:
                channel.write(f"{row[0]:<23}{row[1]:<7}{row[2]}\n")
    print(f"eco2_connections: {sum(1 for row in rows if isinstance(row, tuple))} connections written to {args.output}")


if __name__ == "__main__":
    main()
