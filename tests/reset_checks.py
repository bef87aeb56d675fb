import argparse
import json
import re
import sys
from pathlib import Path

TIMEOUT_STATUS = 124

# What each sequence of the reset_dac run prints on an RTL with the fault
# that it covers.
EXPECTED = {
    "chained": r"right behind another, .* completed without cfg_err",
    "short_pulse": r"SATURATE \w+ reads [1-9]\d* after a rst_dac_n pulse",
    "sram_pins": r"u_droop_ram\.pin_check: (ce_in|addr_in) changed .* off the rising edge",
    "torn_answer": r"answer_check: table_error changed from 0 to 1 .* with table_acknowledge high",
}


def design_of(tree):
    path = Path(tree) / "design.json"
    if not path.is_file():
        sys.exit(f"FAIL no {path}")
    return json.loads(path.read_text())


def files(args):
    """the tree's RTL, or the same files of another tree, its bench files and the checks"""
    design = design_of(args.tree)
    tree = Path(args.tree).resolve()

    # a patched tree names its files from the project's root, the released tree from its own
    def located(name):
        path = Path(name)
        if not path.is_absolute():
            path = path if path.exists() else tree / name
        return path.resolve()

    names = []
    for name in design["files"]:
        path = located(name)
        if args.rtl_from:
            path = Path(args.rtl_from).resolve() / path.relative_to(tree)
        names.append(path)
    names += [located(name) for name in design["bench"]["files"]]
    names += [Path(name).resolve() for name in args.extra]
    missing = [str(name) for name in names if not name.is_file()]
    if missing:
        sys.exit(f"FAIL missing files: {' '.join(missing)}")
    print("\n".join(str(name) for name in names))


def runs(args):
    """each run of the tree's design.json, its plusargs joined by commas"""
    for plusargs in design_of(args.tree)["bench"]["plusargs"]:
        print(",".join(plusargs.split()))


def read_runs(path):
    rows = []
    table = Path(path)
    if not table.is_file():
        sys.exit(f"FAIL missing run table {table}")
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2].isdigit():
            sys.exit(f"FAIL {table}:{number}: unreadable line: {line!r}")
        rows.append((fields[0], Path(fields[1]), int(fields[2])))
    return rows


def outcome(log, status):
    """passed, errors and the log's lines; a missing or cut log never passes"""
    if not log.is_file():
        return False, [f"no log {log}"], []
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line]
    if status == TIMEOUT_STATUS:
        errors.append("timed out")
    elif status != 0:
        errors.append(f"exit status {status}")
    if not lines or lines[-1] != "BENCH PASS":
        errors.append("the last line is not BENCH PASS")
    return not errors, errors, lines


def verdict_pass(args):
    rows = read_runs(args.runs)
    failed = 0
    if len(rows) != args.expect_runs:
        print(f"FAIL {len(rows)} runs, expected {args.expect_runs}")
        failed += 1
    for name, log, status in rows:
        passed, errors, lines = outcome(log, status)
        if passed:
            print(f"PASS {name}")
        else:
            failed += 1
            print(f"FAIL {name}: {errors[0]}" + (f" and {len(errors) - 1} more" if len(errors) > 1 else ""))
    print(f"{len(rows) - failed} of {len(rows)} runs passed with the checks bound")
    return 1 if failed else 0


def verdict_fail(args):
    rows = {name: (log, status) for name, log, status in read_runs(args.runs)}
    failed = 0
    for sequence, pattern in EXPECTED.items():
        name = f"only_{sequence}"
        if name not in rows:
            print(f"FAIL {sequence}: no run {name}")
            failed += 1
            continue
        log, status = rows[name]
        passed, errors, lines = outcome(log, status)
        hits = [line for line in lines if re.search(pattern, line)]
        if passed or not hits:
            print(f"FAIL {sequence}: the run " + ("passed" if passed else "failed without the expected line"))
            failed += 1
        else:
            print(f"PASS {sequence} caught: {hits[0][:160]}")
    print(f"{len(EXPECTED) - failed} of {len(EXPECTED)} sequences caught their fault")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("files")
    command.add_argument("--tree", required=True)
    command.add_argument("--rtl-from")
    command.add_argument("--extra", nargs="*", default=[])
    command = commands.add_parser("runs")
    command.add_argument("--tree", required=True)
    command = commands.add_parser("pass")
    command.add_argument("--runs", required=True)
    command.add_argument("--expect-runs", type=int, required=True)
    command = commands.add_parser("fail")
    command.add_argument("--runs", required=True)
    args = parser.parse_args()
    if args.command == "files":
        files(args)
        return 0
    if args.command == "runs":
        runs(args)
        return 0
    return verdict_pass(args) if args.command == "pass" else verdict_fail(args)


if __name__ == "__main__":
    sys.exit(main())
