#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_splice.py
# Routed ECO connections spliced into the patched DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"FAIL eco_splice: {message}")
    sys.exit(1)


def read_names(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def net_blocks(text):
    """The NETS section's entries by net name, as (start, end) offsets."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail("no NETS section")
    blocks = {}
    position = start.end()
    for match in re.finditer(r"^    - (\S+)(.*?);\n", text[position:end.start()], re.M | re.S):
        name = match.group(1).replace("\\", "")
        blocks[name] = (position + match.start(), position + match.end())
    return blocks, start.end(), end.start()


def routing_of(block):
    """The routing statements of one net entry, from '+ ROUTED' to the end."""
    match = re.search(r"\n\s*\+ ROUTED (.*?)\s*;\n$", block, re.S)
    return match.group(1) if match else None


def inside_tap(statement, tap):
    """True for a wire or patch of a branch that lies within its tap wire."""
    layer, x0, y0, x1, y1 = tap
    words = statement.split()
    if not words or words[0] != layer:
        return False
    numbers = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", statement)
    width = min(x1 - x0, y1 - y0)
    if "RECT" in words:
        (x, y), (dx0, dy0, dx1, dy1) = [int(v) for v in numbers[0]], [int(v) for v in re.findall(r"-?\d+", statement.split("RECT")[1])]
        box = (x + dx0, y + dy0, x + dx1, y + dy1)
    elif len(numbers) == 2 and not re.search(r"\)\s*\S+\s*$", statement.replace("( * ", "(")):
        (xa, ya), (xb, yb) = numbers
        xa, ya = int(xa), int(ya)
        xb = xa if xb == "*" else int(xb)
        yb = ya if yb == "*" else int(yb)
        half = width // 2
        box = (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
    else:
        return False
    return box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1


# Half the width of a wire on M2, M3 and M4 (database units)
HALF_WIDTH = {"M2": 9, "M3": 9, "M4": 12}


def wire_box(statement):
    """The box of a plain two-point wire on M2 to M4, with its extensions."""
    match = re.fullmatch(r"(M[234]) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement.strip())
    if not match:
        return None
    layer = match.group(1)
    half = HALF_WIDTH[layer]
    xa, ya = int(match.group(2)), int(match.group(3))
    xb = xa if match.group(4) == "*" else int(match.group(4))
    yb = ya if match.group(5) == "*" else int(match.group(5))
    return (layer, min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)


def clip_to_tap(statement, tap):
    """A branch wire that runs along its tap wire loses the part over it."""
    layer, x0, y0, x1, y1 = tap
    match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement)
    if not match or match.group(1) != layer:
        return [statement]
    xa, ya = int(match.group(2)), int(match.group(3))
    xb = xa if match.group(4) == "*" else int(match.group(4))
    yb = ya if match.group(5) == "*" else int(match.group(5))
    if x1 - x0 >= y1 - y0:
        half = (y1 - y0) // 2
        if ya != yb or ya != y0 + half:
            return [statement]
        low, high, start, end = x0 + half, x1 - half, min(xa, xb), max(xa, xb)
        make = lambda a, b: f"{layer} ( {a} {ya} ) ( {b} * )"
    else:
        half = (x1 - x0) // 2
        if xa != xb or xa != x0 + half:
            return [statement]
        low, high, start, end = y0 + half, y1 - half, min(ya, yb), max(ya, yb)
        make = lambda a, b: f"{layer} ( {xa} {a} ) ( * {b} )"
    if end <= low or start >= high:
        return [statement]
    pieces = []
    if start < low:
        pieces.append(make(start, low))
    if end > high:
        pieces.append(make(high, end))
    return pieces


def length_of(statement):
    """Length of a two-point wire, in database units; 0 for anything else."""
    box = re.fullmatch(r"\S+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", statement.strip())
    if not box:
        return 0
    xa, ya = int(box.group(1)), int(box.group(2))
    xb = xa if box.group(3) == "*" else int(box.group(3))
    yb = ya if box.group(4) == "*" else int(box.group(4))
    return abs(xb - xa) + abs(yb - ya)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--stage-dir", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    routed_blocks, _, _ = net_blocks(routed)
    patched_blocks, _, _ = net_blocks(patched)

    new_nets = read_names(f"{args.stage_dir}/new_nets.txt")
    rerouted = read_names(f"{args.stage_dir}/rerouted_nets.txt")
    branched = read_names(f"{args.stage_dir}/branched_nets.txt")

    # The wire that each branch starts from: the router's view of it as a pin
    # gives wires and patches over that wire, which are left out.
    taps = {}
    for line in open(f"{args.stage_dir}/branch_taps.txt"):
        if line.startswith("#") or not line.strip():
            continue
        name, layer, *box = line.split()
        taps[name] = (layer, *[int(v) for v in box])
    dropped = 0
    clipped = 0
    edits = []
    lengths = []
    for name in new_nets + rerouted + branched:
        if name not in routed_blocks or name not in patched_blocks:
            fail(f"net {name} is missing from the routed or the patched DEF")
        start, end = routed_blocks[name]
        route = routing_of(routed[start:end])
        if route is None:
            fail(f"net {name} has no routing in {args.routed}")
        start, end = patched_blocks[name]
        block = patched[start:end]
        old = routing_of(block)
        if name in branched:
            if old is None:
                fail(f"branched net {name} has no wiring at the start")
            statements = [part.strip() for part in re.split(r"\s+NEW\s+", route)]
            # Old wires of the net, as boxes, against which new wires along
            # the same track are clipped
            olds = [wire_box(part) for part in re.split(r"\s+NEW\s+", old)]
            olds = [box for box in olds if box] + [taps[name]]
            kept = []
            for part in statements:
                if inside_tap(part, taps[name]):
                    dropped += 1
                    continue
                pieces = [part]
                for box in olds:
                    pieces = [piece for current in pieces for piece in clip_to_tap(current, box)]
                clipped += pieces != [part]
                kept.extend(pieces)
            block = block[:-2].rstrip() + "".join("\n      NEW " + part for part in kept) + " ;\n"
            lengths.append((name, "branch", kept))
        else:
            if old is not None:
                fail(f"net {name} still has wiring in {args.patched}")
            block = block[:-2].rstrip() + "\n      + ROUTED " + route + " ;\n"
            lengths.append((name, "new" if name in new_nets else "rerouted",
                            [part.strip() for part in re.split(r"\s+NEW\s+", route)]))
        edits.append((start, end, block))

    with open(f"{args.stage_dir}/routed_lengths.txt", "w") as channel:
        channel.write("# net, kind, wire of the route in um, vias of the route\n")
        for name, kind, pieces in lengths:
            wire = sum(length_of(piece) for piece in pieces) / 1000
            vias = sum(1 for piece in pieces if re.search(r"\)\s+[A-Za-z]\S*\s*$", piece) and "RECT" not in piece)
            channel.write(f"{name} {kind} {wire:.1f} {vias}\n")

    for start, end, block in sorted(edits, reverse=True):
        patched = patched[:start] + block + patched[end:]
    with open(args.output, "w") as channel:
        channel.write(patched)

    # Nets whose wiring differs from the start's
    start_text = open(args.start).read()
    start_blocks, _, _ = net_blocks(start_text)
    final_blocks, _, _ = net_blocks(patched)
    changed = []
    for name, (start, end) in final_blocks.items():
        after = routing_of(patched[start:end])
        if name not in start_blocks:
            changed.append(name)
            continue
        begin, finish = start_blocks[name]
        if routing_of(start_text[begin:finish]) != after:
            changed.append(name)
    with open(f"{args.stage_dir}/wired_nets.txt", "w") as channel:
        channel.write("\n".join(sorted(changed)) + "\n")
    print(f"eco_splice: {len(edits)} nets spliced, {dropped} pieces over tap wires left out, {clipped} clipped, {len(changed)} nets with other wiring than at the start")


if __name__ == "__main__":
    main()
