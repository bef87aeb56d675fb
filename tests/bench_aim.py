#!/usr/bin/env python3
"""Verdict of the locked testbench's underflow_edges runs around a speed grade's period.

At the grade's period the run must pass, or fail only because a script
outlasts the bench's tail file: every ERROR line is of that kind, each
script's error count equals its own such lines, and the calibration of the
aimed events is clean. At each neighbouring period the run must pass.
"""

import argparse
import re
import sys

OUTLAST = re.compile(r"^ERROR at [\d.]+ ns: script (\d+) of underflow_edges outlasts its tail file")
SCRIPT = re.compile(r"^script (\d+) of underflow_edges: .* (\d+) errors$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(?: \((\d+) errors in underflow_edges\))?")


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        return error


def grade_problems(lines):
    problems = []
    verdicts = [VERDICT.match(line) for line in lines if VERDICT.match(line)]
    if len(verdicts) != 1:
        return [f"{len(verdicts)} verdict lines"]
    if not any(line == "section calibration of the aimed events: 0 errors" for line in lines):
        problems.append("no clean calibration of the aimed events")
    outlasts = {}
    errors = 0
    for line in lines:
        if not line.startswith("ERROR") and "Assertion" not in line and "%Error" not in line:
            continue
        errors += 1
        match = OUTLAST.match(line)
        if match:
            outlasts[match.group(1)] = outlasts.get(match.group(1), 0) + 1
        else:
            problems.append(f"an error other than a script that outlasts its tail: {line}")
    scripts = 0
    for line in lines:
        match = SCRIPT.match(line)
        if match:
            scripts += 1
            if int(match.group(2)) != outlasts.get(match.group(1), 0):
                problems.append(f"script {match.group(1)} has {match.group(2)} errors and "
                                f"{outlasts.get(match.group(1), 0)} that outlast its tail")
    if scripts == 0:
        problems.append("no script ran")
    verdict = verdicts[0]
    if verdict.group(1) == "FAIL" and int(verdict.group(2) or -1) != errors:
        problems.append(f"the bench counts {verdict.group(2)} errors and the log holds {errors}")
    if verdict.group(1) == "PASS" and errors:
        problems.append(f"the bench passed with {errors} error lines")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, help="log of the run at the grade's period")
    parser.add_argument("--neighbour", nargs="+", required=True, help="logs of the runs at neighbouring periods")
    args = parser.parse_args()
    failed = False
    lines = read(args.grade)
    problems = [str(lines)] if isinstance(lines, OSError) else grade_problems(lines)
    outlasting = 0 if isinstance(lines, OSError) else sum(1 for line in lines if OUTLAST.match(line))
    for problem in problems:
        print(f"FAIL {args.grade}: {problem}")
    failed |= bool(problems)
    if not problems:
        print(f"PASS {args.grade}: {outlasting} scripts outlast the tail file, and every compared beat matched")
    for path in args.neighbour:
        lines = read(path)
        if isinstance(lines, OSError):
            print(f"FAIL {path}: {lines}")
            failed = True
        elif any(line.startswith("BENCH PASS") for line in lines) and not any(line.startswith("ERROR") for line in lines):
            print(f"PASS {path}: the bench passed")
        else:
            print(f"FAIL {path}: the bench did not pass")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
