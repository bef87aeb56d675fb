import os
import re
import subprocess
import sys
from pathlib import Path

USAGE = "usage: check_floorplan_selftest.py PLACED_DEF WORK_DIR -- CHECK_COMMAND... (the check reads CHECK_DEF)"
SWAPPED_PINS = ("lane_qe_data[10]", "lane_qe_data[11]")
FLIPS = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(i for i, line in enumerate(lines) if line.startswith(f"END {name}"))
    return start, end


def flip_macro(lines):
    start, end = section(lines, "COMPONENTS")
    pattern = re.compile(r"^(\s*- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)( ;.*)$")
    for index in range(start, end):
        match = pattern.match(lines[index])
        if match and match.group(4) in FLIPS:
            lines[index] = match.group(1) + FLIPS[match.group(4)] + match.group(5)
            return match.group(2)
    raise SystemExit("no macro in a flippable orientation found")


def swap_pins(lines, first, second):
    start, end = section(lines, "PINS")
    placement = re.compile(r"^(\s*\+ (?:FIXED|PLACED|COVER) )(\( -?\d+ -?\d+ \) \w+)(.*)$")
    found = {}
    current = None
    for index in range(start + 1, end):
        entry = re.match(r"^\s*- (\S+) ", lines[index])
        if entry:
            current = entry.group(1)
        elif current in (first, second) and placement.match(lines[index]):
            found[current] = index
    if len(found) != 2:
        raise SystemExit(f"pins {first} and {second} not both found with a placement")
    one, other = placement.match(lines[found[first]]), placement.match(lines[found[second]])
    lines[found[first]] = one.group(1) + other.group(2) + one.group(3)
    lines[found[second]] = other.group(1) + one.group(2) + other.group(3)


def run_check(command, def_file, log):
    environment = dict(os.environ, CHECK_DEF=str(def_file))
    result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=600)
    log.write_text(result.stdout)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    return result.returncode, failures


def expect(name, returncode, failures, wanted, log):
    problems = []
    if returncode == 0:
        problems.append("the check exited 0")
    if len(failures) != len(wanted):
        problems.append(f"{len(failures)} FAIL lines where {len(wanted)} are expected")
    for text in wanted:
        if not any(text in line for line in failures):
            problems.append(f"no FAIL line holds '{text}'")
    if problems:
        print(f"FAIL {name}: {'; '.join(problems)} (see {log})")
        return False
    print(f"PASS {name}: exit {returncode}, " + " | ".join(failures))
    return True


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--":
        print(USAGE)
        return 2
    placed = Path(sys.argv[1])
    work = Path(sys.argv[2])
    command = sys.argv[4:]
    work.mkdir(parents=True, exist_ok=True)
    lines = placed.read_text().splitlines()
    if not lines:
        print(f"FAIL inputs: {placed} is empty")
        return 1

    damaged = list(lines)
    macro = flip_macro(damaged)
    swap_pins(damaged, *SWAPPED_PINS)
    damaged_def = work / "damaged.def"
    damaged_def.write_text("\n".join(damaged) + "\n")

    truncated_def = work / "truncated.def"
    truncated_def.write_text("\n".join(lines[: len(lines) // 2]) + "\n")

    first, second = SWAPPED_PINS
    cases = [
        ("macro flipped and two pins swapped", damaged_def,
         [f"macro orientation: {macro} ", f"north pin order: {second} where {first} belongs"]),
        ("missing DEF", work / "missing.def", ["inputs: cannot read"]),
        ("truncated DEF", truncated_def, ["inputs: reading"]),
    ]
    results = []
    for index, (name, def_file, wanted) in enumerate(cases):
        log = work / f"case_{index}.log"
        returncode, failures = run_check(command, def_file, log)
        results.append(expect(name, returncode, failures, wanted, log))
    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
