#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_scan_shift.py
# Scan shift results against the chain report
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Bits compared after a chain has filled. The chance that a wrong length
# matches this many random bits is negligible.
WINDOW = 256


def read_chains(path):
    chains = {}
    for line in open(path):
        match = re.match(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\S.*)$", line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
        elif line.strip() and not line.startswith("chain"):
            raise ValueError(f"unread line in chain report: {line.rstrip()}")
    return chains


def read_shift(path, width):
    outputs = []
    inputs = []
    done = False
    for line in open(path, errors="replace"):
        if line.startswith("SHIFT DONE"):
            done = True
            continue
        match = re.match(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", line.strip())
        if not match:
            continue
        if int(match.group(1)) != len(outputs) or len(match.group(2)) != width or len(match.group(3)) != width:
            raise ValueError(f"unread shift line: {line.rstrip()}")
        outputs.append(match.group(2).lower())
        inputs.append(match.group(3).lower())
    return outputs, inputs, done


# Each scan flop has only QN, so a chain inverts once per flop. The delay and
# polarity under which scan_out repeats scan_in are searched, not assumed.
def measure(out_bits, in_bits):
    cycles = len(out_bits)
    inverted = in_bits.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(1, cycles - WINDOW + 1):
        seen = out_bits[delay:]
        if seen == in_bits[:cycles - delay]:
            found.append((delay, 0))
        if seen == inverted[:cycles - delay]:
            found.append((delay, 1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--count", type=int)
    parser.add_argument("--log")
    parser.add_argument("--status")
    parser.add_argument("--netlist")
    parser.add_argument("--output")
    parser.add_argument("--cycles", action="store_true", help="print the shift cycles needed and stop")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if not chains:
        raise ValueError(f"no chains in {arguments.chains}")
    if arguments.cycles:
        print(max(length for _, length in chains.values()) + WINDOW + 16)
        return
    if None in (arguments.count, arguments.log, arguments.status, arguments.netlist, arguments.output):
        parser.error("--count, --log, --status, --netlist and --output are required")

    lines = [f"scan shift: {arguments.netlist}", f"chain report: {arguments.chains}", ""]
    failures = []

    status = open(arguments.status).read().strip()
    if status != "0":
        failures.append(f"simulator exit status {status}" + (" (time limit)" if status == "124" else ""))
    if sorted(chains) != list(range(arguments.count)):
        failures.append(f"chain report lists chains {sorted(chains)}, {arguments.count} expected")

    outputs, inputs, done = read_shift(arguments.log, arguments.count)
    if not done:
        failures.append("simulation did not finish its shift")
    longest = max((length for _, length in chains.values()), default=0)
    if len(outputs) < longest + WINDOW:
        failures.append(f"{len(outputs)} shift cycles, {longest + WINDOW} needed")

    lines.append(f"{len(outputs)} shift cycles, scan_mode 1, scan_en 1")
    lines.append("")
    lines.append(f"{'chain':<6} {'domain':<7} {'report':>7} {'shifted':>8} {'polarity':<9} verdict")
    for index in sorted(chains):
        domain, length = chains[index]
        if not outputs or index >= arguments.count:
            continue
        column = arguments.count - 1 - index
        out_bits = "".join(row[column] for row in outputs)
        in_bits = "".join(row[column] for row in inputs)
        found = measure(out_bits, in_bits)
        expected = (length, length % 2)
        if found == [expected]:
            verdict = "PASS"
        else:
            verdict = "FAIL"
            if not found:
                failures.append(f"chain {index}: the pattern does not come out at scan_out[{index}]")
            else:
                failures.append(f"chain {index}: shifted through {', '.join(str(delay) for delay, _ in found)} flops, "
                                f"the report gives {length}")
        shifted = ",".join(str(delay) for delay, _ in found) or "none"
        polarity = ",".join("inverted" if flip else "true" for _, flip in found) or "-"
        lines.append(f"{index:<6} {domain:<7} {length:>7} {shifted:>8} {polarity:<9} {verdict}")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("FAIL scan shift" if failures else f"PASS scan shift, {len(chains)} chains")
    text = "\n".join(lines) + "\n"
    open(arguments.output, "w").write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(1)
