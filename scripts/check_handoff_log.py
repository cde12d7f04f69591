# ------------------------------------------------------------------------------
# check_handoff_log.py
# Warnings and errors in a hand-off session log
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Each view is read between the lines 'handoff: reading FILE' and 'handoff:
# read'. Any warning there fails, and so does an error or an object not found
# anywhere, and a read that never ends. Other warnings are noted.
MESSAGE = re.compile(r"^\[(WARNING|ERROR) ([A-Z]+-\d+)\]|^(Warning|Error):")
UNMATCHED = re.compile(r"not found|matches nothing|lists? is empty|no such", re.I)
SHOWN = 10


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", required=True)
    options = parser.parse_args()

    failures = []
    noted = []
    reads = 0
    reading = None
    try:
        lines = open(options.log, errors="replace").read().splitlines()
    except OSError as error:
        lines = []
        failures.append(f"no log: {error}")
    for line in lines:
        if line.startswith("handoff: reading "):
            if reading:
                failures.append(f"read of {reading} never ended")
            reading = line[len("handoff: reading "):]
            continue
        if line == "handoff: read":
            if not reading:
                failures.append("read ended without a start")
            reading = None
            reads += 1
            continue
        found = MESSAGE.match(line)
        if not found:
            continue
        error = (found.group(1) or found.group(3)).upper() == "ERROR"
        if reading:
            failures.append(f"while reading {reading}: {line}")
        elif error or UNMATCHED.search(line):
            failures.append(line)
        else:
            noted.append(line)
    if reading:
        failures.append(f"read of {reading} never ended")
    if not reads:
        failures.append("no view was read")

    with open(options.report, "a") as report:
        def say(text):
            print(text)
            report.write(text + "\n")

        say(f"{'PASS' if not failures else 'FAIL'} {'log':<16} {options.log}: {reads} reads, "
            f"{len(failures)} failing messages, {len(noted)} other warnings")
        for line in failures[:SHOWN]:
            say(f"     {line}")
        for line in sorted(set(noted))[:SHOWN]:
            say(f"     noted: {line}")
        say(f"PASS {options.name} log" if not failures else f"FAIL {options.name} log")
    return 1 if failures else 0


sys.exit(main())
