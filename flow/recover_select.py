#!/usr/bin/env python3
"""Candidates of the power recovery, from each cell's slack in every mode and corner."""

import argparse
import collections
import re
import sys

NAME = re.compile(r"^([A-Z0-9]+?)(x\d+f?|xp\d+)_ASAP7_75t_(R|L|SL)$")
VT_ORDER = {"R": 0, "L": 1, "SL": 2}

# never touched: the clock network, registers and clock gates, the lane
# outputs with their port buffers and forwarding chains, macros and physical
# cells
FIXED_MASTERS = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|TAP|FILLER|DECAP|TIE)")
FIXED_NAMES = re.compile(r"^(u_lane_|lane_\w+_(forward|leaf)|clkbuf_|clock_|u_gate_)")


def drive(size):
    """x2 is 2, xp33 is 0.33, x1p5 is 1.5, x6f is 6."""
    match = re.match(r"^x(p?)(\d+)(?:p(\d+))?f?$", size)
    whole = float("0." + match.group(2)) if match.group(1) else float(match.group(2))
    return whole + (float("0." + match.group(3)) if match.group(3) else 0.0)


def read_masters(lefs):
    masters = {}
    for path in lefs:
        name = None
        pins = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pins, width = words[1], [], None
            elif words[0] == "SIZE" and name:
                width = float(words[1])
            elif words[0] == "PIN" and name:
                pins.append(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                match = NAME.match(name)
                if match:
                    masters[name] = {"base": match.group(1), "size": match.group(2), "vt": match.group(3),
                                     "width": width, "pins": tuple(sorted(pins))}
                name = None
    if not masters:
        raise SystemExit("no cell masters read from the LEF files")
    return masters


def read_slack(path):
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "master", "setup_ps", "hold_ps", "clock", "drivers"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(header, fields))
            for key in ("setup_ps", "hold_ps"):
                row[key] = None if row[key] == "none" else float(row[key])
            row["drivers"] = [name for name in row["drivers"].split(",") if name]
            row["ports"] = [name for name in row.get("ports", "").split(",") if name]
            row["loads"] = [name for name in row.get("loads", "").split(",") if name]
            table[row["instance"]] = row
    if not table:
        raise SystemExit(f"{path}: no cells")
    return table


def options(master, masters, classes):
    """Masters that may replace this one, the least power first."""
    own = masters[master]
    choices = []
    for name, other in masters.items():
        if name == master or other["base"] != own["base"] or other["pins"] != own["pins"]:
            continue
        if VT_ORDER[other["vt"]] > VT_ORDER[own["vt"]]:
            continue
        same_size = other["size"] == own["size"]
        if same_size and "vt" not in classes:
            continue
        if not same_size:
            if other["width"] > own["width"] or drive(other["size"]) >= drive(own["size"]):
                continue
            if other["size"].startswith("xp") and "xp" not in classes:
                continue
            if "down" not in classes:
                continue
            if other["vt"] != own["vt"] and "vt" not in classes:
                continue
        choices.append(name)
    return sorted(choices, key=lambda name: (drive(masters[name]["size"]), VT_ORDER[masters[name]["vt"]]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", nargs="+", required=True, help="MODE_CORNER=FILE")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--classes", default="vt", help="comma list of vt, down, xp")
    parser.add_argument("--setup-guard-ps", type=float, required=True)
    parser.add_argument("--shift-guard-ps", type=float, required=True)
    parser.add_argument("--hold-floor-ps", type=float, required=True)
    parser.add_argument("--hold-margin-ps", type=float, required=True)
    parser.add_argument("--fixed", help="file of instances kept out, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    classes = set(arguments.classes.split(","))
    unknown = classes - {"vt", "down", "xp"}
    if unknown:
        raise SystemExit(f"unknown classes {sorted(unknown)}")
    masters = read_masters(arguments.lef)
    tables = {}
    for entry in arguments.slack:
        key, path = entry.split("=", 1)
        tables[key] = read_slack(path)
    if "func_slow" not in tables or "scan_shift_slow" not in tables:
        raise SystemExit("the slack of both modes at SS is needed")
    cells = tables["func_slow"]
    for key, table in tables.items():
        if set(table) != set(cells):
            raise SystemExit(f"{key}: {len(set(table) ^ set(cells))} cells differ from func_slow")
    fixed_list = set()
    if arguments.fixed:
        fixed_list = {line.strip() for line in open(arguments.fixed) if line.strip()}

    # cells beside the lane outputs: their loads move the lane windows
    lane_cells = {name for name in cells if re.match(r"^u_lane_", name)}
    lane_ports = {name for name, row in cells.items() if any(port.startswith("lane_") for port in row["ports"])}
    beside_lanes = set()
    for name, row in cells.items():
        if set(row["drivers"]) & lane_cells:
            beside_lanes.add(name)

    reasons = collections.Counter()
    chosen = []
    for name, row in sorted(cells.items()):
        master = row["master"]
        reason = None
        if master not in masters or FIXED_MASTERS.match(master):
            reason = "register, clock gate, macro or physical cell"
        elif FIXED_NAMES.match(name) or name in lane_cells:
            reason = "clock tree, clock gate or lane output"
        elif any(table[name]["clock"] == "1" for table in tables.values()):
            reason = "on a clock net"
        elif any(table[name]["clock"] == "2" for table in tables.values()):
            reason = "scan enable tree"
        elif name in lane_ports:
            reason = "lane port buffer"
        elif name in beside_lanes:
            reason = "load of a lane output register"
        elif name in fixed_list:
            reason = "kept out by list"
        if reason is None:
            choices = options(master, masters, classes)
            if not choices:
                reason = "no smaller or slower twin"
        if reason is None:
            setup = cells[name]["setup_ps"]
            shift = tables["scan_shift_slow"][name]["setup_ps"]
            if setup is not None and setup < arguments.setup_guard_ps:
                reason = "setup slack at SS below the guard"
            elif shift is not None and shift < arguments.shift_guard_ps:
                reason = "scan shift setup slack at SS below the guard"
        if reason is None:
            # The cells beside a path below a guard stay as they are, since
            # their loads and drives move that path, which holds the worst
            # slack of its mode.
            for other in row["drivers"] + row["loads"]:
                setup = cells[other]["setup_ps"] if other in cells else None
                shift = tables["scan_shift_slow"][other]["setup_ps"] if other in cells else None
                if setup is not None and setup < arguments.setup_guard_ps or \
                        shift is not None and shift < arguments.shift_guard_ps:
                    reason = "beside a path below a setup guard"
                    break
        if reason is None:
            # hold through the cell and through the cells beside it, every mode and corner
            floor = arguments.hold_floor_ps + arguments.hold_margin_ps
            for key, table in tables.items():
                for other in [name] + row["drivers"] + row["loads"]:
                    hold = table[other]["hold_ps"] if other in table else None
                    if hold is not None and hold < floor:
                        reason = "hold slack near the floor"
                        break
                if reason:
                    break
        if reason:
            reasons[reason] += 1
            continue
        setup_values = [cells[name]["setup_ps"], tables["scan_shift_slow"][name]["setup_ps"]]
        slack = min([value for value in setup_values if value is not None], default=1e9)
        chosen.append((-slack, name, master, choices))

    chosen.sort()
    with open(arguments.out, "w") as handle:
        handle.write("instance\tmaster\toptions\tsetup_ps\n")
        for negative_slack, name, master, choices in chosen:
            handle.write(f"{name}\t{master}\t{','.join(choices)}\t{-negative_slack:.2f}\n")

    kinds = collections.Counter()
    nets = set()
    for _, name, master, choices in chosen:
        resized = any(masters[choice]["size"] != masters[master]["size"] for choice in choices)
        kinds["size" if resized else "threshold voltage only"] += 1
    with open(arguments.summary, "w") as handle:
        handle.write(f"classes {','.join(sorted(classes))}\n")
        handle.write(f"cells {len(cells)}\n")
        handle.write(f"candidates {len(chosen)}\n")
        for kind, count in sorted(kinds.items()):
            handle.write(f"candidates {kind} {count}\n")
        for reason, count in reasons.most_common():
            handle.write(f"kept out: {reason} {count}\n")
    print(open(arguments.summary).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
