#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_latency.py
# Decode latency of the link bench against its limit
# ------------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("--figure", default="decode_latency_cycles")
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    failures = []
    status = open(arguments.status).read().strip()
    if status != "0":
        failures.append(f"simulator exit status {status}" + (" (time limit)" if status == "124" else ""))
    text = open(arguments.log, errors="replace").read()
    if not re.search(r"^BENCH PASS$", text, re.M):
        failures.append("the link bench did not pass")

    # Every printed figure counts, and a line that names the figure without a
    # whole number is an error.
    values = []
    for line in re.findall(rf"^FIGURE {re.escape(arguments.figure)}\b.*$", text, re.M):
        match = re.fullmatch(rf"FIGURE {re.escape(arguments.figure)} (\d+)", line.strip())
        if not match:
            failures.append(f"unread figure line: {line}")
        else:
            values.append(int(match.group(1)))
    if not values:
        failures.append(f"no FIGURE {arguments.figure} in {arguments.log}")
    worst = max(values) if values else None
    if worst is not None and worst > arguments.limit:
        failures.append(f"{arguments.figure} {worst} over the limit of {arguments.limit}")

    lines = [f"decode latency: {arguments.log}", ""]
    lines.append(f"{'figure':<24} {worst if worst is not None else 'missing':>8} link cycles")
    lines.append(f"{'limit':<24} {arguments.limit:>8} link cycles")
    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("FAIL latency" if failures else f"PASS latency, {worst} of {arguments.limit} cycles")
    report = "\n".join(lines) + "\n"
    open(arguments.output, "w").write(report)
    print(report, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        print(f"FAIL latency: {error}")
        sys.exit(1)
