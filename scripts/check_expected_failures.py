#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_expected_failures.py
# Bench runs judged against their expected failures
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# ------------------------------------------------------------------------------
# Bench formats
# ------------------------------------------------------------------------------

# Each bench prints its checks and verdict in its own words, and stops a failed
# run with $fatal. The simulator reports that stop on a line that ends with the
# fatal text, which may be followed by indented lines.
BENCHES = {
    "top": {
        "failure": re.compile(r"^BENCH FAIL at -?[0-9.]+ ns: (.*)$"),
        "truncated": re.compile(r"^BENCH FAIL further failures are counted, not printed$"),
        "verdict_fail": re.compile(r"^BENCH FAIL: (\d+) checks failed in \S+$"),
        "watchdog": re.compile(r"^BENCH FAIL: watchdog after .*$"),
        "info": re.compile(r"^(NOTE |FIGURE \S+ \S+$)"),
        "fatal": re.compile(r": BENCH FAIL$"),
        "fatal_count": None,
        "fatal_timeout": None,
    },
    "unit": {
        "failure": re.compile(r"^MISMATCH \d+ ps: (.*)$"),
        "truncated": None,
        "verdict_fail": re.compile(r"^BENCH FAIL$"),
        "watchdog": None,
        "info": re.compile(r"^\d+ requests in \d+ ps$"),
        "fatal": re.compile(r": \w+: (\d+ failures|timeout)$"),
        "fatal_count": re.compile(r": \w+: (\d+) failures$"),
        "fatal_timeout": re.compile(r": \w+: timeout$"),
    },
}

PASS_LINE = re.compile(r"^BENCH PASS$")
WARNING = re.compile(r"\bwarning\b", re.I)
TIME_LIMIT = 124

# ------------------------------------------------------------------------------
# Runs of a design file
# ------------------------------------------------------------------------------


def list_runs(design_file):
    """A line for each bench run: its name, as the sign-off names it, and its
    plusargs with the first clock's period added last."""
    design = json.load(open(design_file))
    period = design["clocks"][0]["period_ns"]
    for entry in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in entry.split())
        print(name, entry, f"+period_ns={period}")


# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------


class Run:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.warnings = []
        self.problems = []
        self.verdict = None
        self.count = 0


def read_run(name, folder, bench):
    """Failures, warnings and problems of one run. A problem is anything that
    leaves the outcome unknown, and fails the check whatever was expected."""
    run = Run(name)
    form = BENCHES[bench]
    log = os.path.join(folder, f"{name}.log")
    status_file = f"{log}.status"
    if not os.path.isfile(log):
        run.problems.append(f"no log {log}")
        return run
    if not os.path.isfile(status_file):
        run.problems.append(f"no exit status {status_file}")
        return run
    status_text = open(status_file).read().strip()
    if not re.fullmatch(r"\d+", status_text):
        run.problems.append(f"exit status '{status_text}' unreadable")
        return run
    status = int(status_text)
    if status == TIME_LIMIT:
        run.problems.append("time-out of the simulator")

    summary_count = None
    truncated = False
    fatal_seen = False
    fatal_count = None
    last_bench_line = None
    previous = None
    for number, line in enumerate(open(log, errors="replace").read().splitlines(), 1):
        if not line.strip():
            continue
        match = form["failure"].match(line)
        if match:
            run.failures.append(match.group(1))
            previous = "bench"
            last_bench_line = "failure"
            continue
        if PASS_LINE.match(line):
            if run.verdict:
                run.problems.append(f"line {number}: a second verdict")
            run.verdict = "pass"
            last_bench_line = "verdict"
            previous = "bench"
            continue
        match = form["verdict_fail"].match(line)
        if match:
            if run.verdict:
                run.problems.append(f"line {number}: a second verdict")
            run.verdict = "fail"
            if match.groups():
                summary_count = int(match.group(1))
            last_bench_line = "verdict"
            previous = "bench"
            continue
        if form["watchdog"] and form["watchdog"].match(line):
            run.problems.append(f"line {number}: watchdog of the bench")
            last_bench_line = "watchdog"
            previous = "bench"
            continue
        if form["truncated"] and form["truncated"].match(line):
            truncated = True
            previous = "bench"
            continue
        if form["info"].match(line):
            previous = "bench"
            last_bench_line = "info"
            continue

        # Lines of the simulator
        if line[0].isspace() and previous in ("fatal", "warning"):
            continue
        if form["fatal"].search(line):
            fatal_seen = True
            previous = "fatal"
            if form["fatal_timeout"] and form["fatal_timeout"].search(line):
                run.problems.append(f"line {number}: watchdog of the bench")
            if form["fatal_count"]:
                match = form["fatal_count"].search(line)
                if match:
                    fatal_count = int(match.group(1))
            continue
        if WARNING.search(line):
            run.warnings.append(line.strip())
            previous = "warning"
            continue
        run.problems.append(f"line {number} unparsed: {line.strip()[:160]}")
        previous = None

    # The verdict must close the bench's output and agree with the exit status
    if run.verdict is None:
        if not any("watchdog" in problem for problem in run.problems):
            run.problems.append("no verdict of the bench")
    elif last_bench_line != "verdict":
        run.problems.append("bench output after its verdict")
    if run.verdict == "pass":
        if run.failures:
            run.problems.append(f"BENCH PASS beside {len(run.failures)} failures")
        if status != 0:
            run.problems.append(f"BENCH PASS with exit status {status}")
    if run.verdict == "fail":
        if status == 0:
            run.problems.append("BENCH FAIL with exit status 0")
        if not fatal_seen:
            run.problems.append("no stop of the simulator after BENCH FAIL")
        count = summary_count if summary_count is not None else fatal_count
        printed = len(run.failures)
        if count is None:
            run.problems.append("no count of the failed checks")
        elif count < printed or (form["truncated"] and (count > printed) != truncated):
            run.problems.append(f"{count} checks failed, {printed} of them printed")
        else:
            run.count = count
        if not run.failures:
            run.problems.append("BENCH FAIL without a failed check")
    return run


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def check(arguments):
    names = list(arguments.run or [])
    if arguments.runs:
        names += [line.split()[0] for line in open(arguments.runs) if line.strip()]
    if not names:
        raise ValueError("no runs named")
    if arguments.mode == "expected" and not arguments.expect:
        raise ValueError("mode 'expected' needs at least one --expect")

    lines = [f"{arguments.title}: {plural(len(names), 'run')} of the {arguments.bench} bench in {arguments.folder}"]
    problems = []
    warnings = set()
    seen = {text: [] for text in arguments.expect or []}
    failed_checks = 0
    for name in names:
        run = read_run(name, arguments.folder, arguments.bench)
        unexpected = []
        for text in run.failures:
            if text in seen:
                seen[text].append(name)
            else:
                unexpected.append(text)
        failed_checks += max(run.count, len(run.failures))

        unprinted = run.count - len(run.failures)
        if arguments.mode == "expected" and unprinted > 0:
            run.problems.append(f"{plural(unprinted, 'failed check')} not printed, so not matched")
        if run.problems:
            state = "outcome unknown"
        elif not run.failures:
            state = "passed"
        else:
            state = f"failed {plural(run.count, 'check')}"
            if unprinted > 0:
                state += f", {len(run.failures)} printed"
        if arguments.mode == "expected":
            verdict = "as expected" if not run.problems and not unexpected else "NOT as expected"
        elif arguments.mode == "pass":
            verdict = "as expected" if not run.problems and not run.failures else "NOT as expected"
        else:
            verdict = "judged" if not run.problems else "NOT judged"
        if run.warnings:
            state += f", {plural(len(run.warnings), 'warning')}"
        lines.append(f"  {name}: {state}, {verdict}")
        for text in run.failures:
            expected = arguments.mode == "expected" and text in seen
            lines.append(f"    {'expected' if expected else 'failure'}: {text}")
        warnings.update(run.warnings)

        for problem in run.problems:
            problems.append(f"{name}: {problem}")
        if arguments.mode == "expected":
            problems += [f"{name}: unexpected failure: {text}" for text in unexpected]
        if arguments.mode == "pass":
            problems += [f"{name}: failure: {text}" for text in run.failures]

    if arguments.mode == "expected":
        for text, runs in seen.items():
            if runs:
                lines.append(f"  seen in {', '.join(runs)}: {text}")
            else:
                problems.append(f"expected failure not seen: {text}")
    if arguments.mode == "fail" and failed_checks == 0:
        problems.append("no check failed in any run")
    for warning in sorted(warnings):
        lines.append(f"  warning: {warning[:160]}")

    for problem in problems:
        lines.append(f"FAIL {problem}")
    outcome = {
        "expected": "every failure expected and every expected failure seen",
        "pass": "every run passed",
        "fail": f"{plural(failed_checks, 'check')} failed",
    }[arguments.mode]
    lines.append(f"FAIL {arguments.title}" if problems else f"PASS {arguments.title}: {outcome}")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        open(arguments.output, "w").write(text)
    print(text, end="")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    runs = commands.add_parser("runs", help="bench runs of a design file, a line each")
    runs.add_argument("design")

    judge = commands.add_parser("check", help="judge the logs of bench runs")
    judge.add_argument("--bench", choices=sorted(BENCHES), required=True)
    judge.add_argument("--folder", required=True, help="holds NAME.log and NAME.log.status of each run")
    judge.add_argument("--run", action="append", help="a run's name")
    judge.add_argument("--runs", help="file of runs, names in the first column")
    judge.add_argument("--mode", choices=["expected", "pass", "fail"], default="expected",
                       help="exactly the expected failures, every run passing, or some check failing")
    judge.add_argument("--expect", action="append", help="text of a failure that must be seen")
    judge.add_argument("--title", default="expected failures")
    judge.add_argument("--output")
    arguments = parser.parse_args()

    if arguments.command == "runs":
        list_runs(arguments.design)
        return 0
    return check(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL expected failures: {error}")
        sys.exit(1)
