#!/usr/bin/env python3
# How the hand-off views of an ECO's layout differ from those of the layout
# that it started from, for the integration notes: whether each file is the
# same byte for byte, the nets that the parasitics add and lose, the port
# delays of each plain SDC file that moved and by how much, and the largest
# shift of the per-lane skew reports. It reads two views folders as make
# views writes them and fails on a file that is missing or unread.

import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks \{(\S+)\}\]\s*(.*?)\s*"
                   r"\[get_ports \{(\S+)\}\]\s*$")
NUMBER = re.compile(r"-?\d+\.\d+")


def spef_nets(path):
    names = {}
    nets = set()
    section = None
    for line in open(path):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            section = "nets"
        if section == "map" and line.startswith("*"):
            key, _, name = line.strip().partition(" ")
            names[key] = name
        elif line.startswith("*D_NET"):
            nets.add(names.get(line.split()[1], line.split()[1]))
    if not nets:
        sys.exit(f"FAIL no *D_NET in {path}")
    return nets


def port_delays(path):
    delays = {}
    for line in open(path):
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line.strip())
            if not match:
                sys.exit(f"FAIL unread line in {path}: {line.strip()}")
            kind, value, clock, options, port = match.groups()
            key = (kind, clock, " ".join(sorted(word for word in options.split() if word != "-add_delay")), port)
            delays[key] = float(value)
    if not delays:
        sys.exit(f"FAIL no port delay in {path}")
    return delays


def lane_figures(path):
    figures = []
    for line in open(path):
        figures.append([float(value) for value in NUMBER.findall(line)])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="views folder of the layout that the ECO started from")
    parser.add_argument("eco", help="views folder of the ECO's layout")
    args = parser.parse_args()
    start, eco = Path(args.start), Path(args.eco)
    for folder in (start, eco):
        if not (folder / "rfdac.lef").is_file():
            sys.exit(f"FAIL no views in {folder}")

    for name in ("rfdac.lef", "rfdac.gds", "rfdac.v", "rfdac_slow.lib", "rfdac_fast.lib"):
        same = (start / name).read_bytes() == (eco / name).read_bytes()
        print(f"{name}: {'the same, byte for byte' if same else 'differs'}")

    for corner in ("slow", "fast"):
        old, new = spef_nets(start / f"rfdac_{corner}.spef"), spef_nets(eco / f"rfdac_{corner}.spef")
        print(f"rfdac_{corner}.spef: {len(new)} nets, {len(new - old)} new and {len(old - new)} gone")

    for mode in ("func", "scan_shift"):
        for corner in ("slow", "fast"):
            name = f"rfdac_{mode}_{corner}.sdc"
            old, new = port_delays(start / name), port_delays(eco / name)
            if set(old) != set(new):
                sys.exit(f"FAIL {name}: the two files constrain other ports")
            moves = sorted(((abs(new[key] - old[key]), key) for key in old), reverse=True)
            moved = [move for move in moves if move[0] >= 0.0005]
            if moved:
                size, (kind, clock, options, port) = moved[0]
                print(f"{name}: {len(moved)} of {len(old)} port delays moved, at most {size:.3f} ps "
                      f"({kind} {options or 'delay'} of {port} on {clock})")
            else:
                print(f"{name}: all {len(old)} port delays the same")

    for corner in ("ss", "ff"):
        name = f"lane_skew_{corner}.txt"
        old, new = lane_figures(start / name), lane_figures(eco / name)
        if len(old) != len(new) or any(len(a) != len(b) for a, b in zip(old, new)):
            sys.exit(f"FAIL {name}: the two reports differ in shape")
        shift = max((abs(a - b) for line_old, line_new in zip(old, new) for a, b in zip(line_old, line_new)),
                    default=0.0)
        print(f"{name}: every figure within {shift:.1f} ps")


if __name__ == "__main__":
    main()
