#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_netlist.py
# Netlist cones, delay files and planted faults
# ------------------------------------------------------------------------------

import argparse
import glob
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def fail(text):
    print(f"check_netlist: {text}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ------------------------------------------------------------------------------
# Cell pin directions
# ------------------------------------------------------------------------------

def read_directions(files):
    directions = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            kind = None
            depth = 0
            for word in re.findall(r"\w+|[;\[\]]", match.group(2)):
                if word == "[":
                    depth += 1
                elif word == "]":
                    depth -= 1
                elif word == ";":
                    kind = None
                elif word in ("input", "output", "inout"):
                    kind = word
                elif kind and depth == 0 and word not in ("logic", "wire", "reg", "signed"):
                    pins[word] = kind
            directions[match.group(1)] = pins
    return directions


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    """Flat netlist as written by the layout tools: one module, instances
    connected by name, escaped identifiers for flattened names."""

    def __init__(self, path):
        self.text = open(path).read()
        self.statements = []
        self.instances = {}
        self.ports = {}
        self.assigns = []
        self.escaped = set()
        self.parse()

    def parse(self):
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(self.text)
                  if not match.group(0).startswith(("//", "/*"))]
        position = 0
        while position < len(tokens):
            if tokens[position][0] == "endmodule":
                self.statements.append((tokens[position][1], tokens[position][2], ["endmodule"]))
                position += 1
                continue
            end = position
            while end < len(tokens) and tokens[end][0] != ";" and tokens[end][0] != "endmodule":
                end += 1
            words = [token[0] for token in tokens[position:end]]
            start = tokens[position][1]
            stop = tokens[min(end, len(tokens) - 1)][2]
            self.statements.append((start, stop, words))
            self.read_statement(words, (start, stop))
            position = end + 1

    def read_statement(self, words, span):
        if not words:
            return
        head = words[0]
        if head in ("input", "output", "inout"):
            width, names = self.declared(words[1:])
            for name in names:
                self.ports[name] = (head, width)
        elif head == "assign":
            equal = words.index("=")
            self.assigns.append((self.reference(words[1:equal]), self.reference(words[equal + 1:])))
        elif head in KEYWORDS:
            return
        elif len(words) > 2 and words[2] == "(":
            name = plain(words[1])
            pins = {}
            index = 3
            while index < len(words):
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    body = []
                    index += 2
                    while True:
                        word = words[index]
                        if word == "(":
                            depth += 1
                            if depth > 1:
                                body.append(word)
                        elif word == ")":
                            depth -= 1
                            if depth == 0:
                                break
                            body.append(word)
                        else:
                            body.append(word)
                        index += 1
                    pins[pin] = self.bits(body)
                index += 1
            self.instances[name] = {"master": words[0], "pins": pins, "span": span}

    @staticmethod
    def declared(words):
        width = None
        if words and words[0] == "[":
            close = words.index("]")
            width = (int(words[1]), int(words[3]))
            words = words[close + 1:]
        return width, [plain(word) for word in words if word != ","]

    def reference(self, words):
        bits = self.bits(words)
        return bits[0] if len(bits) == 1 else bits

    def bits(self, words):
        if not words:
            return []
        if words[0] == "{":
            parts = []
            current = []
            for word in words[1:-1]:
                if word == ",":
                    parts.append(current)
                    current = []
                else:
                    current.append(word)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        if re.fullmatch(r"\d+'[bB][01xXzZ]", words[0]):
            return [words[0].lower()]
        name = plain(words[0])
        if words[0].startswith("\\"):
            self.escaped.add(name)
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 1:
            if name in self.ports and self.ports[name][1]:
                msb, lsb = self.ports[name][1]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]
        fail(f"unread connection {' '.join(words)}")

    # Driver of every net, from cell outputs, input ports and assignments.
    def drivers(self, directions):
        driver = {}
        for name, (kind, width) in self.ports.items():
            if kind == "input":
                for bit in self.expand(name, width):
                    driver[bit] = ("port", name)
        for name, instance in self.instances.items():
            pins = directions.get(instance["master"])
            if pins is None:
                continue
            for pin, nets in instance["pins"].items():
                if pins.get(pin) == "output":
                    for net in nets:
                        driver[net] = (name, pin)
        for target, source in self.assigns:
            if isinstance(target, str) and isinstance(source, str):
                driver[target] = ("assign", source)
        return driver

    @staticmethod
    def expand(name, width):
        if not width:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def net_of(self, instance, pin):
        nets = self.instances[instance]["pins"].get(pin, [])
        if len(nets) != 1:
            fail(f"{instance}/{pin} is not one net")
        return nets[0]


def models_of(patterns):
    files = [path for pattern in patterns for path in glob.glob(pattern)]
    if not files:
        fail(f"no cell models in {' '.join(patterns)}")
    return read_directions(files)


# ------------------------------------------------------------------------------
# Fan-in cone
# ------------------------------------------------------------------------------

def cone(arguments):
    netlist = Netlist(arguments.netlist)
    directions = models_of(arguments.models)
    driver = netlist.drivers(directions)

    pending = []
    for target in arguments.to:
        if "/" in target:
            instance, pin = target.rsplit("/", 1)
            if instance not in netlist.instances:
                fail(f"no instance {instance}")
            pending.append(netlist.net_of(instance, pin))
        else:
            if target not in netlist.ports:
                fail(f"no port {target}")
            pending.extend(netlist.expand(target, netlist.ports[target][1]))

    kept = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        if net not in driver:
            fail(f"net {net} in the cone has no driver")
        source, pin = driver[net]
        if source == "port":
            continue
        if source == "assign":
            pending.append(pin)
            continue
        if source in kept:
            continue
        kept.add(source)
        instance = netlist.instances[source]
        pins = directions[instance["master"]]
        for name, nets in instance["pins"].items():
            if pins.get(name) == "input":
                pending.extend(nets)

    # The declarations and assignments stay, so that the cone keeps the
    # block's ports and instance names.
    spans = {netlist.instances[name]["span"] for name in netlist.instances if name not in kept}
    with open(arguments.output, "w") as output:
        for start, stop, words in netlist.statements:
            if (start, stop) in spans:
                continue
            output.write(netlist.text[start:stop] + ("\n" if words and words[0] == "endmodule" else ";\n"))
    with open(arguments.instances, "w") as output:
        for name in sorted(kept):
            output.write(f"{name} {netlist.instances[name]['master']}\n")
    print(f"check_netlist: cone of {' '.join(arguments.to)} holds {len(kept)} cells")


# ------------------------------------------------------------------------------
# Delay file cut to the cone
# ------------------------------------------------------------------------------

def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def sdf_instance(endpoint):
    # The pin follows the last divider that is not escaped.
    match = re.match(r"^(.*[^\\])\.([A-Za-z_]\w*)$", endpoint)
    return sdf_name(match.group(1)) if match else None


def sdf(arguments):
    kept = {line.split()[0] for line in open(arguments.instances) if line.strip()}
    written = set()
    interconnects = 0
    with open(arguments.sdf) as source, open(arguments.output, "w") as output:
        block = []
        depth = 0
        for line in source:
            if depth == 1 and line.startswith(" (CELL"):
                block = [line]
                depth = 2
                continue
            if depth == 0:
                output.write(line)
                if line.startswith("(DELAYFILE"):
                    depth = 1
                continue
            if depth == 1:
                output.write(line)
                continue
            block.append(line)
            if line.startswith(" )"):
                depth = 1
                text = "".join(block)
                match = re.search(r"\(INSTANCE\s*([^)]*)\)", text)
                instance = sdf_name(match.group(1).strip()) if match else ""
                if instance == "":
                    lines = []
                    for entry in block:
                        found = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)", entry)
                        if found:
                            ends = [sdf_instance(found.group(1)), sdf_instance(found.group(2))]
                            if any(end is not None and end not in kept for end in ends):
                                continue
                            interconnects += 1
                        lines.append(entry)
                    output.write("".join(lines))
                elif instance in kept:
                    written.add(instance)
                    output.write(text)
    missing = kept - written
    if missing:
        fail(f"{len(missing)} cone cells have no delays, such as {sorted(missing)[0]}")
    print(f"check_netlist: delays of {len(written)} cells and {interconnects} wires kept")


# ------------------------------------------------------------------------------
# Models for cells without function
# ------------------------------------------------------------------------------

# Fill, decap and tap cells have no model in the kit. Those without a single
# connection get an empty one; any other master without a model is an error.
def stubs(arguments):
    netlist = Netlist(arguments.netlist)
    directions = models_of(arguments.models)
    directions.update(read_directions(arguments.extra))
    empty = set()
    for name, instance in netlist.instances.items():
        master = instance["master"]
        if master in directions:
            continue
        if instance["pins"]:
            fail(f"no model of {master} ({name})")
        empty.add(master)
    with open(arguments.output, "w") as output:
        for master in sorted(empty):
            output.write(f"module {master};\nendmodule\n")
    print(f"check_netlist: {len(empty)} masters without function: {' '.join(sorted(empty)) or 'none'}")


# ------------------------------------------------------------------------------
# Scan chains and planted faults
# ------------------------------------------------------------------------------

def trace_chains(netlist, directions, driver):
    chains = {}
    for port, (kind, width) in netlist.ports.items():
        if port != "scan_out":
            continue
        for bit in netlist.expand(port, width):
            index = int(bit[bit.index("[") + 1:-1])
            flops = []
            net = bit
            for _ in range(100000):
                source, pin = driver.get(net, (None, None))
                if source is None:
                    fail(f"scan net {net} has no driver")
                if source == "port":
                    break
                if source == "assign":
                    net = pin
                    continue
                instance = netlist.instances[source]
                if "SI" in instance["pins"]:
                    flops.append(source)
                    net = netlist.net_of(source, "SI")
                    continue
                inputs = [name for name, kind in directions[instance["master"]].items() if kind == "input"]
                if len(inputs) != 1:
                    fail(f"scan path of chain {index} passes {source}")
                net = netlist.net_of(source, inputs[0])
            chains[index] = list(reversed(flops))
    return chains


def replace_pin(netlist, edits):
    text = netlist.text
    for name, pin, net in sorted(edits, key=lambda edit: -netlist.instances[edit[0]]["span"][0]):
        start, stop = netlist.instances[name]["span"]
        statement = text[start:stop]
        changed, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", statement)
        if count != 1:
            fail(f"cannot change {name}/{pin}")
        text = text[:start] + changed + text[stop:]
    return text


def written(netlist, net):
    return "\\" + net + " " if net in netlist.escaped else net


def plant(arguments):
    netlist = Netlist(arguments.netlist)
    directions = models_of(arguments.models)
    driver = netlist.drivers(directions)
    chains = trace_chains(netlist, directions, driver)
    if len(chains) < 2 or min(len(flops) for flops in chains.values()) < 20:
        fail("fewer than two scan chains of 20 flops to plant a fault in")
    generator = random.Random(arguments.seed)
    first, second = sorted(generator.sample(sorted(chains), 2))

    # A cut ties one SI low in mid-chain. A swap exchanges the SI nets of two
    # flops at different depths of two chains, so both lengths change.
    if arguments.fault == "cut":
        flop = chains[first][len(chains[first]) // 2]
        edits = [(flop, "SI", "1'b0")]
        detail = f"SI of {flop}, chain {first}, tied low"
    else:
        depth_first = len(chains[first]) // 4
        depth_second = 3 * len(chains[second]) // 4
        flop_first = chains[first][depth_first]
        flop_second = chains[second][depth_second]
        net_first = netlist.net_of(flop_first, "SI")
        net_second = netlist.net_of(flop_second, "SI")
        edits = [(flop_first, "SI", written(netlist, net_second)), (flop_second, "SI", written(netlist, net_first))]
        detail = f"SI of {flop_first} (chain {first}, flop {depth_first}) and {flop_second} (chain {second}, flop {depth_second}) swapped"
    with open(arguments.output, "w") as output:
        output.write(replace_pin(netlist, edits))
    print(f"check_netlist: planted {arguments.fault}: {detail}")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cone")
    command.add_argument("--netlist", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--to", nargs="+", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--instances", required=True)
    command.set_defaults(run=cone)

    command = commands.add_parser("sdf")
    command.add_argument("--sdf", required=True)
    command.add_argument("--instances", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=sdf)

    command = commands.add_parser("stubs")
    command.add_argument("--netlist", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--extra", nargs="*", default=[])
    command.add_argument("--output", required=True)
    command.set_defaults(run=stubs)

    command = commands.add_parser("plant")
    command.add_argument("--netlist", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--fault", choices=["cut", "swap"], required=True)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--output", required=True)
    command.set_defaults(run=plant)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
