#!/usr/bin/env python3
# clock arrivals of every register of one layout against those of another

import argparse
import math
import sys

HEADER = ["pin", "clock", "arrival_ps"]


def arrivals(path):
    table = {}
    faults = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return table, [f"cannot read {path}: {error.strerror}"]
    if not lines:
        return table, [f"{path} is empty"]
    if lines[0].split("\t") != HEADER:
        faults.append(f"{path} line 1 is not the header {' '.join(HEADER)}: {lines[0]!r}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            pin, clock, arrival = fields
            arrival = float(arrival)
            if not (pin and clock and math.isfinite(arrival)):
                raise ValueError
        except ValueError:
            faults.append(f"{path} line {number} does not parse: {line!r}")
            continue
        if (pin, clock) in table:
            faults.append(f"{path} line {number} repeats {pin} on {clock}")
        table[(pin, clock)] = arrival
    if not table and not faults:
        faults.append(f"{path} holds no register")
    return table, faults


def compare(before_path, after_path, tolerance):
    before, faults = arrivals(before_path)
    after, after_faults = arrivals(after_path)
    faults += after_faults
    if not before or not after:
        return 0, (0.0, None), 0, faults
    for pin, clock in sorted(before.keys() - after.keys()):
        faults.append(f"missing: {pin} on {clock}")
    for pin, clock in sorted(after.keys() - before.keys()):
        faults.append(f"extra: {pin} on {clock}")

    # Both tables hold two decimals, so the difference is rounded to them
    # before it meets the tolerance.
    shifts = []
    for key in sorted(before.keys() & after.keys()):
        shift = round(abs(after[key] - before[key]), 2)
        shifts.append((shift, key))
    shifts.sort(key=lambda item: (-item[0], item[1]))
    worst = shifts[0] if shifts else (0.0, None)
    beyond = [(shift, key) for shift, key in shifts if shift > tolerance]
    for shift, (pin, clock) in beyond:
        faults.append(f"{pin} on {clock}: {before[(pin, clock)]:.2f} against {after[(pin, clock)]:.2f} ps, "
                      f"{shift:.2f} ps apart")
    return len(shifts), worst, len(beyond), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("pairs", nargs="+", help="BEFORE AFTER ...")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        parser.error("tables come in pairs")
    failed = False
    for before, after in zip(args.pairs[0::2], args.pairs[1::2]):
        count, (worst, key), beyond, faults = compare(before, after, args.tolerance)
        verdict = "FAIL" if faults else "PASS"
        if count:
            print(f"{verdict} {after} against {before}: {count} clock pins compared, largest difference {worst:.2f} ps "
                  f"at {key[0]} on {key[1]}, {beyond} beyond {args.tolerance} ps")
        else:
            print(f"{verdict} {after} against {before}: no clock pin compared")
        for fault in faults:
            print(f"  {fault}")
        failed |= bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
