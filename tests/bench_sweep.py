#!/usr/bin/env python3
"""Table of underflow_edges runs of a bench over clk_dac periods.

Each log gives a row: the period, the verdict, the longest wait in beats
from the end of a script's stream to its closing mute, and the first error.
Periods that fail are grouped into bands of neighbouring periods with the
same message, each with the fraction of clk_dac cycles in 10 ns nearest to
the band. A log without a verdict line stops the table.
"""

import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

SUMMARY = re.compile(r"^script \d+ of underflow_edges: event aimed at beat \d+, "
                     r"beats 0 to (\d+) compared, muted from beat (\d+), \d+ errors$")
ERROR = re.compile(r"^ERROR at [\d.]+ ns: (.*)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")
CFG_PERIOD_NS = 10.0


def row(path):
    lines = path.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if VERDICT.match(line)]
    if len(verdicts) != 1:
        raise ValueError(f"{path}: {len(verdicts)} verdict lines")
    waits = [int(match.group(2)) - int(match.group(1)) - 1 for match in map(SUMMARY.match, lines) if match]
    errors = [match.group(1) for match in map(ERROR.match, lines) if match]
    message = re.sub(r"\d+(\.\d+)?", "N", errors[0]) if errors else ""
    return verdicts[0].split()[1], max(waits, default=-1), message


def nearest_fraction(period_ns):
    # cycles of clk_dac in one clk_cfg period, as n + p/q with q up to 4
    cycles = Fraction(CFG_PERIOD_NS / period_ns).limit_denominator(4)
    whole, part = divmod(cycles.numerator, cycles.denominator)
    return f"{whole} + {part}/{cycles.denominator}" if part else f"{whole}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="logs named ue_PERIOD.log")
    args = parser.parse_args()
    rows = []
    for name in args.logs:
        path = Path(name)
        try:
            period = float(path.stem.split("_", 1)[1])
            rows.append((period, *row(path)))
        except (ValueError, IndexError, OSError) as error:
            print(f"FAIL {path}: {error}")
            return 1
    rows.sort()
    print("period_ns\tverdict\tlongest_tail_wait\tfirst_error")
    for period, verdict, wait, message in rows:
        print(f"{period:.3f}\t{verdict}\t{wait}\t{message}")
    bands = []
    for period, verdict, wait, message in rows:
        if verdict == "PASS":
            continue
        if bands and bands[-1][2] == message and round((period - bands[-1][1]) * 1000) == 1:
            bands[-1][1] = period
            bands[-1][3] += 1
        else:
            bands.append([period, period, message, 1])
    passed = [row for row in rows if row[1] == "PASS"]
    print(f"# {len(passed)} of {len(rows)} periods pass; longest tail wait "
          f"{max((wait for period, verdict, wait, message in passed), default=-1)} beats")
    for first, last, message, count in bands:
        middle = (first + last) / 2
        print(f"# {first:.3f} to {last:.3f} ns ({count}), 10 ns near {nearest_fraction(middle)} cycles: {message}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
