#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_four_state.py
# Unknown control outputs in four-state runs
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def read_run(name, log, status, shift_cycles, longest):
    failures = []
    lines = []
    code = open(status).read().strip()
    if code != "0":
        failures.append(f"{name}: simulator exit status {code}" + (" (time limit)" if code == "124" else ""))
    text = open(log, errors="replace").read()
    phases = re.findall(r"^PHASE (.*)$", text, re.M)
    unknown = re.findall(r"^UNKNOWN (.*)$", text, re.M)
    stalls = re.findall(r"^STALL (.*)$", text, re.M)
    samples = re.search(r"^SAMPLES (\d+)$", text, re.M)
    verdict = re.search(r"^FOUR STATE (PASS|FAIL)", text, re.M)

    lines.append(f"{name}: {log}")
    for phase in phases:
        lines.append(f"  phase {phase}")
    lines.append(f"  {samples.group(1) if samples else 'no'} samples, {len(unknown)} unknown shown")
    for entry in unknown[:20]:
        lines.append(f"  unknown at {entry}")
    for entry in stalls:
        lines.append(f"  stalled at {entry}")

    if len(phases) != 6:
        failures.append(f"{name}: {len(phases)} of 6 phases ran")
    if not samples or int(samples.group(1)) == 0:
        failures.append(f"{name}: no output was sampled")
    if not verdict:
        failures.append(f"{name}: the run gave no verdict")
    elif verdict.group(1) != "PASS" or unknown or stalls:
        failures.append(f"{name}: control outputs unknown after reset" if unknown else f"{name}: the run failed")
    if longest is not None and shift_cycles <= longest:
        failures.append(f"{name}: {shift_cycles} shift cycles do not fill a chain of {longest}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("NAME", "LOG", "STATUS", "SHIFT_CYCLES"))
    parser.add_argument("--chains")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    longest = None
    if arguments.chains:
        lengths = [int(match.group(1)) for line in open(arguments.chains)
                   for match in [re.match(r"^\d+\s+\w+\s+(\d+)\s", line)] if match]
        if not lengths:
            raise ValueError(f"no chains in {arguments.chains}")
        longest = max(lengths)

    lines = []
    failures = []
    for name, log, status, shift_cycles in arguments.run:
        run_lines, run_failures = read_run(name, log, status, int(shift_cycles),
                                           longest if name != "rtl" else None)
        lines += run_lines + [""]
        failures += run_failures

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("FAIL four-state" if failures else f"PASS four-state, {len(arguments.run)} runs")
    text = "\n".join(lines) + "\n"
    open(arguments.output, "w").write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL four-state: {error}")
        sys.exit(1)
