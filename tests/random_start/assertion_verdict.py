import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# The encoder's labelled assertions, and the ones that each fault of the
# directed bench must fire. A count of 3 at the last node on the path also
# selects leaf 63, so that fault fires both.
FAULTS = {
    "states_in_range": ["states_in_range"],
    "state_in_range": ["state_in_range"],
    "upper_in_capacity": ["upper_in_capacity"],
    "forced_choice": ["forced_choice", "leaf_63_unused"],
    "leaf_63_unused": ["leaf_63_unused"],
}
LABELS = sorted({label for labels in FAULTS.values() for label in labels})
FIRED = re.compile(r"\.(" + "|".join(LABELS) + r")\b")
TIMEOUT_STATUS = 124


def read_table(path, columns):
    rows = []
    table = Path(path)
    if not table.is_file():
        sys.exit(f"FAIL missing run table {table}")
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != columns or not fields[-1].isdigit():
            sys.exit(f"FAIL {table}:{number}: unreadable line: {line!r}")
        rows.append(fields[:-1] + [int(fields[-1])])
    return rows


def check_labels(rtl_files):
    """every assertion of the encoder files carries a label that a fault covers"""
    problems = []
    found = set()
    for path in rtl_files:
        text = Path(path).read_text()
        found.update(re.findall(r"\b(\w+):\s*assert\b", text))
        unlabelled = len(re.findall(r"\bassert\b", text)) - len(re.findall(r"\w+:\s*assert\b", text))
        if unlabelled:
            problems.append(f"{path} holds {unlabelled} assertions without a label")
    if found != set(LABELS):
        problems.append(f"the RTL labels {sorted(found)}, the faults cover {LABELS}")
    return problems


def read_run(log, status):
    """problems of one run, the assertions that fired and the lines of the bench"""
    problems = []
    if status == TIMEOUT_STATUS:
        problems.append("the simulation timed out")
    elif status not in (0, 1):
        problems.append(f"the simulation ended with status {status}")
    if not Path(log).is_file():
        return problems + [f"missing log {log}"], Counter(), []
    fired = Counter()
    lines = []
    for line in Path(log).read_text(errors="replace").splitlines():
        fired.update(FIRED.findall(line))
        lines.append(line.rstrip())
    return problems, fired, lines


def judge_bench(arguments):
    rows = read_table(arguments.runs, 3)
    passed = 0
    for name, log, status in rows:
        problems, fired, lines = read_run(log, status)
        verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
        summary = ", ".join(f"{label} {count} times" for label, count in sorted(fired.items()))
        if arguments.expect_fire:
            if problems or status != 1 or arguments.expect_fire not in fired:
                problems.append(f"{arguments.expect_fire} did not fire (status {status}, fired: {summary or 'none'})")
            else:
                print(f"PASS {name} fails as it should: {summary}")
                passed += 1
                continue
        else:
            if fired:
                problems.append(f"assertions fired: {summary}")
            if verdicts != ["BENCH PASS"]:
                problems.append(f"the bench ended with {verdicts or 'no verdict'}")
            elif status != 0 and not fired:
                problems.append("the bench passed but the simulation reported an error")
        if problems:
            for problem in problems:
                print(f"FAIL {name}: {problem}")
        else:
            print(f"PASS {name}: BENCH PASS, no assertion fired")
            passed += 1
    if len(rows) != arguments.expect_runs:
        print(f"FAIL {len(rows)} runs in {arguments.runs}, expected {arguments.expect_runs}")
        return 1
    print(f"{passed} of {len(rows)} runs as expected")
    return 0 if passed == len(rows) else 1


def judge_faults(arguments):
    problems = check_labels(arguments.rtl)
    rows = read_table(arguments.runs, 4)
    seen = {(fault, when) for fault, when, _, _ in rows}
    for fault in FAULTS:
        for when in ("before", "after"):
            if (fault, when) not in seen:
                problems.append(f"no run of fault {fault} {when} the reset")
    for fault, when, log, status in rows:
        name = f"{fault} {when} reset"
        if fault not in FAULTS or when not in ("before", "after"):
            problems.append(f"{name}: unknown fault or time")
            continue
        run_problems, fired, lines = read_run(log, status)
        for marker in (f"encoder_assertions: {fault} injected at ", "encoder_assertions: reset released at ",
                       "encoder_assertions: done"):
            if not any(line.startswith(marker) for line in lines):
                run_problems.append(f"no line '{marker.strip()}'")
        expected = Counter(FAULTS[fault]) if when == "after" else Counter()
        if fired != expected:
            got = ", ".join(f"{label} {count} times" for label, count in sorted(fired.items())) or "none"
            run_problems.append(f"fired {got}, expected {', '.join(sorted(expected)) or 'none'}")
        if status != (1 if expected else 0):
            run_problems.append(f"the simulation ended with status {status}")
        if run_problems:
            problems.extend(f"{name}: {problem}" for problem in run_problems)
        elif expected:
            print(f"PASS {name}: {', '.join(sorted(expected))} fired once")
        else:
            print(f"PASS {name}: nothing fired")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="judge runs of the encoder's assertions")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="testbench runs from random register values")
    bench.add_argument("--runs", required=True, help="table of name, log and exit status")
    bench.add_argument("--expect-runs", type=int, required=True)
    bench.add_argument("--expect-fire", choices=LABELS, help="selftest: every run must fail on this assertion")
    faults = commands.add_parser("faults", help="directed runs that inject one bad value before or after reset")
    faults.add_argument("--runs", required=True, help="table of fault, before or after, log and exit status")
    faults.add_argument("--rtl", nargs="+", required=True, help="the files that hold the assertions")
    arguments = parser.parse_args()
    return judge_bench(arguments) if arguments.command == "bench" else judge_faults(arguments)


if __name__ == "__main__":
    sys.exit(main())
