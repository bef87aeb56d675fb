#!/usr/bin/env python3
# points that differ, from the equivalence checker's report

import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: change_points.py REPORT.json POINTS")
        return 1
    report = json.load(open(sys.argv[1]))
    if report.get("verdict") != "NOT-EQUIVALENT":
        print(f"{sys.argv[1]}: verdict {report.get('verdict')}, not a difference")
        return 1
    diagnosis = report["diagnosis"]
    failing = diagnosis["failing"]
    if diagnosis["undecided"] or len(failing) != diagnosis["failing_found"] or not failing:
        print(f"{sys.argv[1]}: {diagnosis['failing_found']} points differ, {len(failing)} listed, "
              f"{diagnosis['undecided']} undecided")
        return 1
    lines = []
    for point in failing:
        if point["golden"] != point["candidate"]:
            print(f"unpaired point {point['golden']} against {point['candidate']}")
            return 1
        name = point["golden"]
        register = re.fullmatch(r"(.+):data", name)
        pin = re.fullmatch(r"(.+)\.(\w+\[\d+\]|\w+)", name)
        if register:
            lines.append(f"{register.group(1)} D")
        elif pin and ":" not in name:
            lines.append(f"{pin.group(1)} {pin.group(2)}")
        else:
            print(f"cannot read the point {name}")
            return 1
    with open(sys.argv[2], "w") as handle:
        handle.write("".join(f"{line}\n" for line in sorted(lines)))
    print(f"{len(lines)} points differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
