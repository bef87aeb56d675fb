#!/usr/bin/env python3
import argparse
import re
import sys

NET = re.compile(r"^(\s*\()(\S+)((?:\s*\(T[0-9A-Z]+ \d+\))+)\)\s*$")
STATE = re.compile(r"\((T[0-9A-Z]+) (\d+)\)")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")


def fail(message):
    print(f"power_saif: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="dump of the window's first instant")
    parser.add_argument("--window", required=True, help="dump that closes at the window's end")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        start_lines = open(args.start).read().splitlines()
        window_lines = open(args.window).read().splitlines()
    except OSError as error:
        fail(str(error))
    if len(start_lines) != len(window_lines):
        fail(f"{args.start} has {len(start_lines)} lines and {args.window} {len(window_lines)}")

    durations = [None, None]
    for index, lines in enumerate((start_lines, window_lines)):
        for line in lines:
            match = DURATION.match(line)
            if match:
                durations[index] = int(match.group(1))
                break
    if None in durations:
        fail("a dump has no DURATION")
    duration = durations[1] - durations[0]
    if duration <= 0:
        fail(f"the window dump is no longer than the start dump ({durations[1]} against {durations[0]})")

    # The start dump counts one transition on every net that is high at the
    # window's start, and the window dump counts it too, so it is taken off.
    # The window dump's duration and low time run from time 0, so both are
    # set to the window.
    out = []
    nets = 0
    for number, (start_line, window_line) in enumerate(zip(start_lines, window_lines), 1):
        window_net = NET.match(window_line)
        if not window_net:
            if DURATION.match(window_line):
                window_line = re.sub(r"\d+", str(duration), window_line)
            elif window_line != start_line:
                fail(f"line {number} differs between the dumps: {window_line.strip()}")
            out.append(window_line)
            continue
        start_net = NET.match(start_line)
        if not start_net or start_net.group(2) != window_net.group(2):
            fail(f"line {number} names another net in {args.start}")
        states = {key: int(value) for key, value in STATE.findall(window_net.group(3))}
        first = {key: int(value) for key, value in STATE.findall(start_net.group(3))}
        states["TC"] = max(0, states.get("TC", 0) - first.get("TC", 0))
        high = states.get("T1", 0)
        unknown = states.get("TX", 0) + states.get("TZ", 0)
        states["T0"] = max(0, duration - high - unknown)
        text = " ".join(f"({key} {value})" for key, value in states.items())
        out.append(f"{window_net.group(1)}{window_net.group(2)} {text})")
        nets += 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"power_saif: {nets} nets over {duration} time units written to {args.out}")


if __name__ == "__main__":
    main()
