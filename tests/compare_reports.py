#!/usr/bin/env python3
# figures of one report against the same report of another layout

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")

# lines that name files, dates or whole-design figures, which an ECO may change
SKIPPED = re.compile(r"^(Per-lane skew|At (SS|FF)|layout |constraints |parasitics |annotation |libraries |corner |"
                     r"setup worst |hold +worst |\s+clk_dac +setup|\s+clk_rx +setup|\s+clk_cfg +setup|\s+asynchronous |"
                     r"cells \d|PASS |FAIL )")
# the same, where the design's worst setup and hold slack must stay too
SKIPPED_BUT_WORST = re.compile(SKIPPED.pattern.replace("setup worst |hold +worst |", ""))


def figures(path, skipped=SKIPPED):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.strip() and not skipped.match(line):
                lines.append(" ".join(line.split()))
    if not lines:
        raise SystemExit(f"{path}: no figures")
    return lines


def compare(before_path, after_path, tolerance, skipped=SKIPPED):
    before = figures(before_path, skipped)
    after = figures(after_path, skipped)
    faults = []
    if len(before) != len(after):
        faults.append(f"{len(before)} lines against {len(after)}")
    worst = 0.0
    for number, (old, new) in enumerate(zip(before, after), 1):
        if NUMBER.sub("#", old) != NUMBER.sub("#", new):
            faults.append(f"line {number} differs beyond its figures:\n    {old}\n    {new}")
            continue
        for old_value, new_value in zip(NUMBER.findall(old), NUMBER.findall(new)):
            # the difference is rounded to the figures' decimals before it
            # meets the tolerance, so that 255.6 against 256.1 is 0.5
            decimals = max(len(value.partition(".")[2]) for value in (old_value, new_value))
            shift = round(abs(float(old_value) - float(new_value)), decimals)
            worst = max(worst, shift)
            if shift > tolerance:
                faults.append(f"line {number}: {old_value} against {new_value}:\n    {old}\n    {new}")
    return len(before), worst, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=0.5)
    parser.add_argument("--with-worst", action="store_true", help="compare the worst setup and hold slack too")
    parser.add_argument("pairs", nargs="+", help="BEFORE AFTER ...")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        raise SystemExit("reports come in pairs")
    failed = False
    for before, after in zip(args.pairs[0::2], args.pairs[1::2]):
        count, worst, faults = compare(before, after, args.tolerance,
                                       SKIPPED_BUT_WORST if args.with_worst else SKIPPED)
        verdict = "FAIL" if faults else "PASS"
        print(f"{verdict} {after} against {before}: {count} lines, largest shift {worst:.1f} "
              f"(at most {args.tolerance})")
        for fault in faults:
            print(f"  {fault}")
        failed |= bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
