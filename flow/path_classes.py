#!/usr/bin/env python3
"""Paths of one mode and corner, sorted into path classes.

Reads the JSON that flow/grade_paths.tcl writes (the worst path of each
endpoint with less than 50 ps of slack) and prints, for each class, the
worst slack, the count of failing endpoints, their total negative slack, the
share of cell and wire delay on the class's worst path, and the threshold
voltages of the cells on its ten worst paths. Every endpoint must fall into
a class: one that does not is an error, so that a new register name is never
dropped silently. A class with no path under 50 ps is not listed.
"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

# (class, pattern on the endpoint, pattern on the startpoint or None); the
# first match wins
CLASSES = [
    ("lane outputs", r"^lane_\w+_(data|clk)", None),
    ("lane outputs", r"^u_lane_", None),
    ("SRAM reads", r".", r"_ram/rd_out"),
    ("SRAM inputs", r"_ram/\w+", None),
    ("clock-gate enables", r"/ENA$|clock_gate\w*/", None),
    ("input ports", r".", r"^(s_axis_|rx_in|cfg_|scan_in|scan_en|rst_)"),
    ("output ports", r"^(rx_out|cfg_|scan_out)", None),
    ("encoder state loop", r"^u_enc_\w\.tree_level\[\d+\]\.node\[\d+\]\.u_node\.\w*\.?state_", None),
    ("encoder levels", r"^u_enc_", None),
    ("predistorter corner values", r"^u_pd_\w+\.(corner_2|slope_2|step_2|twist_2|x_2|fp_2)", None),
    ("predistorter interpolation", r"^u_pd_\w+\.(slope_low_3|slope_high_3|twist_low_3|twist_high_3|rounding_3"
     r"|corner_3|step_3|x_3|fp_3|a0_4|difference_4|x_4|fp_4|product_low_5|product_high_5|base_5|y_6)", None),
    ("predistorter round and split", r"^u_pd_\w+\.(u|b|g)(\[|\$|/)", None),
    ("predistorter other", r"^u_pd_", None),
    ("error adder masked sum", r"^u_ea_\w+\.(group_sum_14|cells_14|error_15|cells_15|code|saturation)", None),
    ("error adder other", r"^u_ea_\w+\.(b_stage|g_stage|address_stage|mute_stage)", None),
    ("table access", r"^(u_dac_access|u_cfg|u_\w+\.u_(droop|cell_error))\.", None),
    ("input alignment", r"^u_align\.", None),
    ("RX pass-through", r"^u_rx\.", None),
    ("resets and stage enables", r"^(u_reset_|lane_reset|encoder_reset|previous_count|u_\w+\.mute_stage)", None),
]


def classify(end, start):
    for name, end_pattern, start_pattern in CLASSES:
        if not re.search(end_pattern, end):
            continue
        if start_pattern and not re.search(start_pattern, start):
            continue
        return name
    return None


def vt(cell):
    for tag in ("_SL", "_L", "_R"):
        if cell.endswith(tag):
            return {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}[tag]
    return "macro" if cell.startswith("fake") else "other"


def split_delay(points):
    """cell and wire delay along the data path, in ps"""
    cell = wire = 0.0
    for before, after in zip(points, points[1:]):
        step = (after["arrival"] - before["arrival"]) * 1e12
        if after.get("instance") and after.get("instance") == before.get("instance"):
            cell += step
        else:
            wire += step
    return cell, wire


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json", help="report of flow/grade_paths.tcl")
    parser.add_argument("--paths", type=int, default=10, help="worst paths of each class whose cells are counted")
    args = parser.parse_args()
    try:
        with open(args.json) as handle:
            text = handle.read()
        # the timer's warnings may stand ahead of the report
        checks = json.loads(text[text.index('{"checks"'):])["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{args.json}: cannot read the paths: {error}")
        return 1
    by_class = defaultdict(list)
    unknown = []
    for check in checks:
        end, start = check["endpoint"], check["startpoint"]
        name = classify(end, start)
        if name is None:
            unknown.append(end)
            continue
        by_class[name].append(check)
    if unknown:
        print(f"{len(unknown)} endpoints fall into no class, for example {unknown[:5]}")
        return 1
    print(f"{'class':34} {'worst ps':>9} {'failing':>7} {'TNS ps':>10} {'cell %':>7} {'wire %':>7}  threshold voltages")
    rows = []
    for name, members in by_class.items():
        members.sort(key=lambda check: check["slack"])
        worst = members[0]
        cell, wire = split_delay(worst.get("source_path", []))
        total = cell + wire
        failing = [check for check in members if check["slack"] < 0]
        tns = sum(check["slack"] for check in failing) * 1e12
        vts = Counter()
        for check in members[: args.paths]:
            cells = {point["instance"]: point["cell"] for point in check.get("source_path", []) if point.get("instance")}
            vts.update(vt(cell) for cell in cells.values())
        share = " ".join(f"{key} {100.0 * count / sum(vts.values()):.0f}%" for key, count in vts.most_common())
        rows.append((worst["slack"] * 1e12, name, len(failing), tns,
                     100.0 * cell / total if total else 0.0, 100.0 * wire / total if total else 0.0, share,
                     worst["startpoint"], worst["endpoint"]))
    for slack, name, count, tns, cell, wire, share, start, end in sorted(rows):
        print(f"{name:34} {slack:9.1f} {count:7d} {tns:10.1f} {cell:7.0f} {wire:7.0f}  {share}")
    print()
    for slack, name, count, tns, cell, wire, share, start, end in sorted(rows):
        print(f"{name}: worst {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
