#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_pulse.py
# Shortest link clock phase over the rate switches
# ------------------------------------------------------------------------------

import argparse
import re
import sys

FIGURES = ["link_root_high_min_ps", "link_root_low_min_ps", "phy_word_clk_high_min_ps", "phy_word_clk_low_min_ps"]


def read_run(log, status, limit, switches):
    failures = []
    code = open(status).read().strip()
    if code != "0":
        failures.append(f"simulator exit status {code}" + (" (time limit)" if code == "124" else ""))
    text = open(log, errors="replace").read()
    values = {}
    for kind, name, value in re.findall(r"^(FIGURE|COUNT|DELAY) (\w+) (\S+)$", text, re.M):
        values[name] = float(value)
    for name in FIGURES + ["switches", "failed_switches", "root_edges", "port_edges", "unknown", "timed_out"]:
        if name not in values:
            failures.append(f"no {name} in {log}")
    if failures:
        return values, failures

    if values["timed_out"]:
        failures.append("the bench ran out of time")
    if values["switches"] != switches:
        failures.append(f"{values['switches']:.0f} of {switches} switches made")
    if values["failed_switches"]:
        failures.append(f"{values['failed_switches']:.0f} switches did not settle at the new rate")
    if values["unknown"]:
        failures.append(f"{values['unknown']:.0f} unknown values on the link clock")
    if values["root_edges"] < 100 or values["port_edges"] < 100:
        failures.append("the link clock hardly toggled")
    for name in FIGURES:
        if values[name] >= 1e11:
            failures.append(f"no phase seen for {name}")
        elif values[name] < limit:
            failures.append(f"{name} {values[name]:.1f} ps under the limit of {limit:g} ps")
    return values, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("NAME", "LOG", "STATUS", "DELAYS"))
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--switches", type=int, default=20)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = [f"rate-switch pulse widths: {arguments.netlist}",
             f"{arguments.switches} switches, limit {arguments.limit:g} ps", ""]
    failures = []
    shortest = []
    for name, log, status, delays in arguments.run:
        values, run_failures = read_run(log, status, arguments.limit, arguments.switches)
        failures += [f"{name}: {failure}" for failure in run_failures]
        lines.append(f"{name}: {delays}")
        for figure in FIGURES:
            if figure in values:
                value = f"{values[figure]:.1f}" if values[figure] < 1e11 else "none"
                lines.append(f"  {figure:<28} {value:>9}")
                shortest.append(values[figure])
        for delay in ("clk_fab_hi_to_root_ps", "root_to_phy_word_clk_ps"):
            if delay in values:
                lines.append(f"  {delay:<28} {values[delay]:>9.1f}")
        lines.append("")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("FAIL pulse-width" if failures else f"PASS pulse-width, shortest phase {min(shortest):.1f} ps")
    report = "\n".join(lines) + "\n"
    open(arguments.output, "w").write(report)
    print(report, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL pulse-width: {error}")
        sys.exit(1)
