#!/usr/bin/env python3
"""Self test of a speed grade's bench on the model's tail files.

break: from a passing underflow_edges log, take the script that ends live
with the longest wait for its closing mute, copy the test cases, and change
one bit of the last tail beat that the bench compares before that mute
lands. judge: the run on the changed cases must fail with exactly one
error, at that script and beat.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

SUMMARY = re.compile(r"^script (\d+) of underflow_edges: event aimed at beat \d+, "
                     r"beats 0 to (\d+) compared, muted from beat (\d+), (\d+) errors$")
ERROR = re.compile(r"^ERROR at [\d.]+ ns: (.*)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")


def read_lines(path):
    try:
        return Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        sys.exit(f"FAIL {path}: {error}")


def break_tail(args):
    lines = read_lines(args.log)
    verdicts = [line for line in lines if VERDICT.match(line)]
    if verdicts != ["BENCH PASS"]:
        print(f"FAIL {args.log}: the unchanged run did not pass ({verdicts})")
        return 1
    scripts = [tuple(int(group) for group in match.groups()) for match in map(SUMMARY.match, lines) if match]
    if len(scripts) != 9:
        print(f"FAIL {args.log}: {len(scripts)} script summary lines, not 9")
        return 1
    # scripts that end live are muted after their last compared beat
    live = [(muted - last - 1, number, last, muted) for number, last, muted, errors in scripts if muted > last + 1]
    if not live:
        print(f"FAIL {args.log}: no script ends live")
        return 1
    wait, number, last, muted = max(live)
    entry = muted - 1 - (last + 1)
    source = Path(args.cases)
    target = Path(args.out)
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    path = target / "underflow_edges" / f"tail_{number}.hex"
    tail = path.read_text().splitlines()
    # the first line is the generator's comment
    data = [index for index, line in enumerate(tail) if line and not line.startswith("//")]
    if entry >= len(data):
        print(f"FAIL {path}: no entry {entry} among {len(data)}")
        return 1
    line = tail[data[entry]]
    tail[data[entry]] = line[:-1] + f"{int(line[-1], 16) ^ 1:x}"
    path.write_text("\n".join(tail) + "\n")
    print(f"script {number}: tail entry {entry} (beat {muted - 1}), the last compared before the mute "
          f"{wait} beats after the stream, changed from {line[-8:]} to {tail[data[entry]][-8:]}")
    Path(args.out, "changed.txt").write_text(f"{number} {muted - 1}\n")
    return 0


def judge(args):
    lines = read_lines(args.log)
    changed = Path(args.changed).read_text().split()
    if len(changed) != 2:
        print(f"FAIL {args.changed}: not a script and a beat")
        return 1
    number, beat = changed
    verdicts = [line for line in lines if VERDICT.match(line)]
    errors = [match.group(1) for match in map(ERROR.match, lines) if match]
    wanted = f"script {number} of underflow_edges, beat {beat}, differs from the model"
    problems = []
    if verdicts != ["BENCH FAIL (1 errors in underflow_edges)"]:
        problems.append(f"verdict {verdicts}")
    if len(errors) != 1 or not errors[0].startswith(wanted):
        problems.append(f"errors {errors}")
    if problems:
        print(f"FAIL {args.log}: the run on one changed tail beat gave {'; '.join(problems)}")
        return 1
    print(f"PASS selftest: the bench fails on one changed tail beat with one error: {errors[0]}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("break")
    one.add_argument("--log", required=True)
    one.add_argument("--cases", required=True)
    one.add_argument("--out", required=True)
    two = commands.add_parser("judge")
    two.add_argument("--log", required=True)
    two.add_argument("--changed", required=True)
    args = parser.parse_args()
    return break_tail(args) if args.command == "break" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
