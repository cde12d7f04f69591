#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_split.py
# Wiring of nets that lost a pin, split where it can be
# ------------------------------------------------------------------------------

# A net that lost a pin to another net keeps its wiring on the layers that the
# ECO must not touch: the wire is cut at one piece on the route's layers, the
# side that reaches the lost pin goes to the net that took the pin, and both
# nets then get branches like any tapped net. Where the driver's side also
# reaches above the route's layers, it keeps its wiring less the pieces that
# only led to the cut, and where the lost pin's side lies on the route's
# layers alone, that side is left out and the net that took the pin is routed
# anew. Nets whose wiring stays on the route's layers are routed anew.

import argparse
import re
import sys

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"


def fail(message):
    print(f"FAIL eco_split: {message}")
    sys.exit(1)


def read_names(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        fail(f"layer {name} is not a metal layer")
    return int(match.group(1))


def net_entries(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    entries = {}
    for match in re.finditer(r"^    - (\S+)(.*?);\n", text[start.end():end.start()], re.M | re.S):
        entries[match.group(1).replace("\\", "")] = (start.end() + match.start(), start.end() + match.end())
    return entries


def statements(block):
    """The routing statements of one net entry, and the entry without them."""
    match = re.search(r"\n\s*\+ ROUTED (.*?)\s*;\n$", block, re.S)
    if not match:
        return [], block
    parts = [part.strip() for part in re.split(r"\s+NEW\s+", match.group(1))]
    return parts, block[:match.start()] + " ;\n"


def element(statement):
    """Nodes that one routing statement joins: (layer, x, y) triples."""
    words = statement.split()
    layer = layer_index(words[0])
    points = re.findall(POINT, statement)
    x, y = int(points[0][0]), int(points[0][1])
    via = re.search(r"\)\s+(\S+)\s*$", statement)
    if "RECT" in words:
        return {"kind": "patch", "layer": layer, "nodes": [(layer, x, y)]}
    if via and not via.group(1).startswith("("):
        name = via.group(1)
        match = re.match(r"(?i)via(\d)_?(\d)", name)
        if not match:
            fail(f"via {name} names no layers")
        bottom, top = int(match.group(1)), int(match.group(2))
        return {"kind": "via", "layer": bottom, "top": top, "nodes": [(bottom, x, y), (top, x, y)]}
    if len(points) == 2:
        x2 = x if points[1][0] == "*" else int(points[1][0])
        y2 = y if points[1][1] == "*" else int(points[1][1])
        return {"kind": "wire", "layer": layer, "nodes": [(layer, x, y), (layer, x2, y2)],
                "box": (min(x, x2), min(y, y2), max(x, x2), max(y, y2))}
    return {"kind": "patch", "layer": layer, "nodes": [(layer, x, y)]}


# Half the width of a wire on M2, M3 and M4 (database units)
HALF_WIDTH = {2: 9, 3: 9, 4: 12}


def touches(item, node):
    """A node on a wire of the same layer, away from its ends."""
    if item["kind"] != "wire" or node[0] != item["layer"]:
        return False
    x0, y0, x1, y1 = item["box"]
    return x0 <= node[1] <= x1 and y0 <= node[2] <= y1


def components(elements, skip):
    """Groups of element indices joined by shared nodes or nodes on a wire."""
    parent = list(range(len(elements)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    by_node = {}
    for index, item in enumerate(elements):
        if index == skip:
            continue
        for node in item["nodes"]:
            by_node.setdefault(node, []).append(index)
    for index, item in enumerate(elements):
        if index == skip or item["kind"] != "wire":
            continue
        x0, y0, x1, y1 = item["box"]
        for node, others in by_node.items():
            if node[0] == item["layer"] and x0 <= node[1] <= x1 and y0 <= node[2] <= y1:
                for other in others:
                    parent[find(other)] = find(index)
    for others in by_node.values():
        for other in others[1:]:
            parent[find(other)] = find(others[0])
    groups = {}
    for index in range(len(elements)):
        if index != skip:
            groups.setdefault(find(index), set()).add(index)
    return list(groups.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--stage-dir", required=True)
    parser.add_argument("--route-layers", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    bottom, top = [layer_index(name) for name in args.route_layers.split("-")]
    text = open(args.patched).read()
    entries = net_entries(text)

    # Pins of each net at the start, and where each start pin is now
    old_pins = {}
    for line in open(f"{args.stage_dir}/old_pins.txt"):
        name, *pins = line.replace("\\", "").split()
        old_pins[name] = pins
    owner = {}
    for name, (start, end) in entries.items():
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[start:end].split("+")[0]):
            owner[f"{instance.replace(chr(92), '')}/{pin}"] = name

    # Cell places, to find the via that lands on a pin
    places = {}
    components_text = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components_text, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

    rerouted = read_names(f"{args.stage_dir}/rerouted_nets.txt")
    branched = read_names(f"{args.stage_dir}/branched_nets.txt")
    new_nets = read_names(f"{args.stage_dir}/new_nets.txt")
    edits = {}
    split = []
    taps = []
    for name in rerouted:
        start, end = entries[name]
        parts, bare = statements(text[start:end])
        items = [element(part) for part in parts]
        high = [index for index, item in enumerate(items)
                if item["layer"] > top or item.get("top", 0) > top]
        if not high:
            edits[name] = bare
            continue
        lost = [pin for pin in old_pins[name] if owner.get(pin) != name]
        if len(lost) != 1:
            fail(f"net {name} reaches above {args.route_layers} and lost {len(lost)} pins, not one")
        pin = lost[0]
        taker = owner.get(pin)
        inst = pin.rsplit("/", 1)[0]
        if inst not in places:
            fail(f"no place for {inst}")
        px, py = places[inst]
        near = lambda item: any(abs(node[1] - px) < 2000 and abs(node[2] - py) < 2000 and node[0] <= 2
                                for node in item["nodes"])
        pin_items = {index for index, item in enumerate(items) if item["kind"] == "via" and item["layer"] == 1 and near(item)}
        if not pin_items:
            fail(f"no via of {name} lands near {pin}")

        # The cut: one piece on the route's layers whose removal leaves the
        # lost pin's side with no other pin, taking the largest such side.
        best = None
        for index, item in enumerate(items):
            if not (bottom <= item["layer"] <= top and item.get("top", item["layer"]) <= top):
                continue
            if item["kind"] == "via" and item["layer"] < bottom:
                continue
            groups = components(items, index)
            if len(groups) != 2:
                continue
            if sum(1 for group in groups if group & pin_items) != 1:
                continue
            side = next(group for group in groups if group & pin_items)
            rest = next(group for group in groups if not group & pin_items)
            if not any(items[other]["kind"] == "via" and items[other]["layer"] == 1 for other in rest):
                continue
            if any(items[other]["kind"] == "via" and items[other]["layer"] == 1 and other not in pin_items
                   for other in side):
                continue
            if best is None or len(side) > len(best[1]):
                best = (index, side, rest)
        if best is None:
            fail(f"net {name} has no piece on {args.route_layers} that parts {pin} from its other pins")
        cut, side, rest = best

        # Where the lost pin's side lies on the route's layers alone, it is
        # left out, and the net that took the pin is routed anew.
        moved = any(index in high for index in side)

        # Pieces on the driver's side that only led to the cut are left out,
        # so that no stub is left there.
        pruned = True
        while pruned:
            pruned = False
            for index in sorted(rest):
                item = items[index]
                if item["layer"] < bottom or item["layer"] > top or (item["kind"] == "via" and item["layer"] == 1):
                    continue
                if item["kind"] == "patch":
                    others = [items[other] for other in rest if other != index and items[other]["kind"] != "patch"]
                    if not any(item["nodes"][0] in other["nodes"] or touches(other, item["nodes"][0]) for other in others):
                        rest.discard(index)
                        pruned = True
                    continue
                others = [items[other] for other in rest if other != index and items[other]["kind"] != "patch"]
                for node in item["nodes"]:
                    if item["kind"] == "wire" and not (node == item["nodes"][0] or node == item["nodes"][-1]):
                        continue
                    if not any(node in other["nodes"] or touches(other, node) for other in others):
                        rest.discard(index)
                        pruned = True
                        break
        removed = len(parts) - len(rest) - len(side)

        def routing(indices):
            chosen = [parts[index] for index in sorted(indices)]
            return "\n      + ROUTED " + "\n      NEW ".join(chosen)

        # A driver's side that keeps no wire above the route's layers is
        # routed anew with its new pin, which leaves the router free to end
        # its wires where the cut was.
        anew = not any(items[index]["layer"] > top or items[index].get("top", 0) > top for index in rest)
        edits[name] = bare if anew else bare[:-2].rstrip() + routing(rest) + " ;\n"
        start_taker, end_taker = entries[taker]
        taker_parts, taker_bare = statements(text[start_taker:end_taker])
        if taker_parts:
            fail(f"net {taker}, which took {pin}, already has wiring")
        if not moved:
            split.append((name, taker, pin, parts[cut], 0 if anew else len(rest), 0, removed + len(side)))
            continue
        edits[taker] = taker_bare[:-2].rstrip() + routing(side) + " ;\n"
        split.append((name, taker, pin, parts[cut], 0 if anew else len(rest), len(side), removed))

        # The branch of the taker starts where the cut piece met its side: a
        # square of the wire's width there.
        free = [node for node in items[cut]["nodes"]
                if any(node in items[other]["nodes"] or touches(items[other], node) for other in side)]
        if not free:
            fail(f"the cut of {name} meets no piece of the side of {pin}")
        layer, x, y = free[0]
        half = HALF_WIDTH[layer]
        taps.append(f"{taker} M{layer} {x - half} {y - half} {x + half} {y + half}")

    output = text
    for name in sorted(edits, key=lambda item: entries[item][0], reverse=True):
        start, end = entries[name]
        output = output[:start] + edits[name] + output[end:]
    with open(args.output, "w") as channel:
        channel.write(output)

    # Lists for the route: split nets and their takers are branched now.
    for name, taker, pin, cut, kept, moved, removed in split:
        if kept:
            rerouted.remove(name)
            branched.append(name)
        if moved:
            if taker in new_nets:
                new_nets.remove(taker)
            branched.append(taker)
        old_pins[name] = [other for other in old_pins[name] if other != pin]
        old_pins[taker] = [pin]
    for file, names in (("new_nets", new_nets), ("rerouted_nets", rerouted), ("branched_nets", branched)):
        with open(f"{args.stage_dir}/{file}.txt", "w") as channel:
            channel.write("\n".join(sorted(names)) + "\n")
    with open(f"{args.stage_dir}/old_pins.txt", "w") as channel:
        for name in sorted(old_pins):
            channel.write(" ".join([name] + old_pins[name]) + "\n")
    with open(f"{args.stage_dir}/split_taps.txt", "w") as channel:
        channel.write("# net layer xmin ymin xmax ymax (database units): the point that the branch starts from\n")
        channel.write("".join(line + "\n" for line in taps))
    with open(f"{args.stage_dir}/split_nets.txt", "w") as channel:
        channel.write("# net, net that took the pin, pin, piece cut, pieces kept, pieces moved, pieces left out\n")
        for row in split:
            channel.write(" | ".join(str(field) for field in row) + "\n")
    print(f"eco_split: {len(split)} nets split, {len(rerouted)} routed anew")
    for row in split:
        print(f"eco_split: {row[0]} cut at '{row[3]}', {row[5] or 'no'} pieces to {row[1]} with {row[2]}"
              + ("" if row[5] else " (routed anew)") + f", {row[4] or 'none'} kept"
              + (" (routed anew)" if not row[4] else f", {row[6]} left out"))


if __name__ == "__main__":
    main()
