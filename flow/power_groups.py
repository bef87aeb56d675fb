#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

GROUPS = ["clock network", "registers", "lane outputs", "hold buffers", "RX pass-through", "SRAMs",
          "combinational logic", "tap, tie and fill"]
KINDS = ["internal", "switching", "leakage"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
FILL = re.compile(r"^(FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MIN_ANNOTATED_PCT = 95.0
PERIOD_TOLERANCE = 0.0005
SUM_TOLERANCE = 0.001


def name(text):
    return text.replace("\\", "")


def read_table(path, problems):
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(handle, delimiter="\t"))
    except OSError:
        problems.append(f"missing input {path}")
        return None


def read_summary(path, problems):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        problems.append(f"missing input {path}")
        return None
    if not lines or lines[-1] != "session complete":
        problems.append(f"{path} is cut off, its session did not end")
        return None
    return lines


def summary_value(lines, pattern):
    for line in lines or []:
        match = re.match(pattern, line)
        if match:
            return [float(value) for value in match.groups()]
    return None


# cells fed only by rx_in and the RX registers, directly or through each other
def rx_cells(instances, nets):
    drivers_of = {}
    for net in nets:
        drivers = [name(driver) for driver in net["drivers"].split()]
        for load in net["loads"].split():
            drivers_of.setdefault(name(load), []).extend(drivers)
    sources = {name(driver) for net in nets for driver in net["drivers"].split()
               if name(driver).startswith("port:rx_in[")}
    sources |= {instance for instance, row in instances.items() if instance.startswith("u_rx.")
                and row["kind"] == "register"}
    ties = {instance for instance, row in instances.items() if PHYSICAL.match(row["cell"])}
    candidates = [instance for instance, row in instances.items()
                  if row["kind"] == "cell" and instance not in ties and drivers_of.get(instance)]
    found = set()
    changed = True
    while changed:
        changed = False
        for instance in candidates:
            if instance in found:
                continue
            drivers = [driver for driver in drivers_of[instance] if driver not in ties]
            if drivers and all(driver in sources or driver in found for driver in drivers):
                found.add(instance)
                changed = True
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the sessions' tables")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--workload", required=True, help="plusargs of the workload run")
    parser.add_argument("--window", nargs=2, type=float, metavar=("START_NS", "END_NS"))
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--failed-steps", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    args = parser.parse_args()
    folder = Path(args.dir)
    problems = []
    notes = []

    for step in args.failed_steps:
        problems.append(f"step {step} failed, see its log in {folder.parent}")

    # sessions
    typical = read_summary(folder / "typical.txt", problems)
    leakage_summary = read_summary(folder / "leakage.txt", problems)
    table = read_table(folder / "typical.tsv", problems) if typical else None
    clock_table = read_table(folder / "register_clock.tsv", problems) if typical else None
    nets = read_table(folder / "nets.tsv", problems) if typical else None
    leakage_table = read_table(folder / "leakage.tsv", problems) if leakage_summary else None

    # stated power of the SRAMs
    stated_mw = {}
    try:
        with open(args.limits, "rb") as handle:
            stated_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        problems.append(f"cannot read the limits {args.limits}: {error}")

    lines = [f"power of {args.layout} at TT (0.7 V, 25 C), extracted wires, func constraints, clocks propagated"]
    if args.window:
        start, end = args.window
        lines.append(f"activity: {args.workload} on the final netlist, streaming window {start:.3f} to {end:.3f} ns "
                     f"({end - start:.3f} ns, {(end - start) / args.period_ns:.1f} clk_dac cycles)")
    else:
        problems.append("no streaming window from the workload run")

    annotation = summary_value(typical, r"^pins (\d+) annotated (\d+)$")
    clock_annotation = summary_value(typical, r"^clock pins (\d+) annotated (\d+)$")
    checks = []
    for label, counts in (("pins", annotation), ("clock pins", clock_annotation)):
        if counts is None:
            problems.append(f"no annotation count of {label}")
            continue
        total, annotated = counts
        share = 100.0 * annotated / total if total else 0.0
        verdict = "PASS" if share >= MIN_ANNOTATED_PCT else "FAIL"
        lines.append(f"{label} with activity from the window: {annotated:.0f} of {total:.0f} ({share:.2f}%)")
        checks.append(f"{verdict} {label} annotated {share:.2f}% (at least {MIN_ANNOTATED_PCT:.0f}%)")

    # clk_dac as the window's dump runs it, which must be the design's period: a
    # bench that ran it at another would put every rate of the window off with it
    dac = summary_value(typical, r"^clk_dac activity (\S+) saif$")
    if typical and (dac is None or dac[0] <= 0):
        problems.append("no clk_dac activity from the window's dump in the session's summary")
    elif dac is not None:
        period_ns = 2e9 / dac[0]
        off = abs(period_ns - args.period_ns) / args.period_ns
        verdict = "PASS" if off <= PERIOD_TOLERANCE else "FAIL"
        checks.append(f"{verdict} clk_dac in the activity at {period_ns:.4f} ns against the design's "
                      f"{args.period_ns:.4f} ns ({100 * off:.3f}%, at most {100 * PERIOD_TOLERANCE:.2f}%)")

    groups = {group: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "stated": 0.0}
              for group in GROUPS}
    rows = []
    if table is not None and clock_table is not None and nets is not None:
        instances = {name(row["instance"]): row for row in table}
        clock_internal = {name(row["instance"]): float(row["clock_internal"]) for row in clock_table}
        lane_buffers = {name(driver) for net in nets
                        if any(re.match(r"port:lane_\w+_data\[", name(load)) for load in net["loads"].split())
                        for driver in net["drivers"].split()}
        rx = rx_cells(instances, nets)
        hold_on_rx = 0
        unclassified = []
        missing_limits = set()
        fill_cells = 0
        physical = {}
        for instance, row in instances.items():
            cell, kind = row["cell"], row["kind"]
            power = {key: float(row[key]) for key in KINDS}
            if kind == "physical" or PHYSICAL.match(cell):
                group = "tap, tie and fill"
            elif kind == "macro":
                group = "SRAMs"
            elif row["clock_output"] == "1":
                group = "clock network"
            elif instance.startswith("hold"):
                group = "hold buffers"
                hold_on_rx += instance in rx
            elif instance.startswith("u_lane_") or instance in lane_buffers:
                group = "lane outputs"
            elif (kind == "register" and instance.startswith("u_rx.")) or instance in rx:
                group = "RX pass-through"
            elif kind == "register":
                group = "registers"
            elif kind == "cell":
                group = "combinational logic"
            else:
                unclassified.append(instance)
                continue
            if kind == "register" and group != "clock network" and instance not in clock_internal:
                unclassified.append(instance)
                continue
            clock_part = min(clock_internal.get(instance, 0.0), power["internal"])
            stated = 0.0
            if kind == "macro":
                macro = re.sub(r"_ASAP7.*$", "", cell)
                if macro in stated_mw:
                    stated = float(stated_mw[macro]) * 1e-3
                else:
                    missing_limits.add(macro)
            groups[group]["count"] += 1
            groups[group]["internal"] += power["internal"] - clock_part
            groups[group]["switching"] += power["switching"]
            groups[group]["leakage"] += power["leakage"]
            groups[group]["stated"] += stated
            groups["clock network"]["internal"] += clock_part
            if group == "tap, tie and fill":
                family = PHYSICAL.match(cell).group(1) if PHYSICAL.match(cell) else cell
                physical[family] = physical.get(family, 0) + 1
            if FILL.match(cell) and not any(power.values()):
                fill_cells += 1
                continue
            rows.append([row["instance"], cell, group, power["internal"], power["switching"], power["leakage"],
                         sum(power.values()) + stated, clock_part, stated])
        for macro in sorted(missing_limits):
            problems.append(f"no stated power for {macro} in {args.limits}")
        if unclassified:
            problems.append(f"{len(unclassified)} instances not classified, first {unclassified[0]}")
        registers_split = sum(1 for row in rows if row[7] > 0)
        notes.append(f"The clock network holds the part of the internal power of {registers_split} registers that "
                     "their clock pins cause: each register's internal power computed a second time with every "
                     "other pin's activity set to zero and its duty kept, since the clock pin's energy depends on "
                     "the state of the others. The rest of each register's power stays in its own group.")
        notes.append(f"RX pass-through holds the u_rx registers and every cell whose inputs come only from rx_in "
                     f"and those registers, directly or through such cells ({len(rx)} cells). Hold buffers "
                     f"stay in their own group wherever they stand ({hold_on_rx} of them on RX paths).")
        notes.append("Lane outputs holds the u_lane cells and the buffers that drive lane_*_data. The "
                     "forwarding chains and the lane_*_clk buffers carry clk_dac, so they are in the clock "
                     "network, as is every cell whose output carries a clock of the func constraints.")
        notes.append("Tap, tie and fill cells by kind: "
                     + ", ".join(f"{family} {count}" for family, count in sorted(physical.items())) + ".")
        notes.append("The SRAMs have only a typical view, so their leakage at SS is that of TT and their "
                     "Liberty power is an estimate.")
        notes.append(f"{Path(args.instances).name} lists every instance but the {fill_cells} fill cells, which "
                     "have neither pins nor power.")

    # groups and kinds
    design = summary_value(typical, r"^design power (\S+) (\S+) (\S+) (\S+)")
    total_w = {key: sum(group[key] for group in groups.values()) for key in KINDS + ["stated"]}
    grand_w = sum(total_w.values())
    lines.append("")
    lines.append(f"{'group':<22}{'count':>8}{'internal':>11}{'switching':>11}{'leakage':>10}{'stated':>9}"
                 f"{'total':>10}  mW")
    for group in GROUPS:
        values = groups[group]
        total = sum(values[key] for key in KINDS + ["stated"])
        lines.append(f"{group:<22}{values['count']:>8}{values['internal'] * 1e3:>11.3f}"
                     f"{values['switching'] * 1e3:>11.3f}{values['leakage'] * 1e3:>10.3f}"
                     f"{values['stated'] * 1e3:>9.3f}{total * 1e3:>10.3f}")
    lines.append(f"{'total':<22}{sum(group['count'] for group in groups.values()):>8}"
                 f"{total_w['internal'] * 1e3:>11.3f}{total_w['switching'] * 1e3:>11.3f}"
                 f"{total_w['leakage'] * 1e3:>10.3f}{total_w['stated'] * 1e3:>9.3f}{grand_w * 1e3:>10.3f}")
    if design:
        for key, reported in zip(KINDS + ["total"], design):
            summed = total_w[key] if key != "total" else sum(total_w[kind] for kind in KINDS)
            difference = abs(summed - reported) / reported if reported else 0.0
            verdict = "PASS" if difference <= SUM_TOLERANCE else "FAIL"
            checks.append(f"{verdict} group sum of {key} {summed * 1e3:.3f} mW against the session's "
                          f"{reported * 1e3:.3f} mW ({100 * difference:.4f}%, at most {100 * SUM_TOLERANCE:.1f}%)")
    elif typical:
        problems.append("no design power in the session's summary")

    sram_w = sum(groups["SRAMs"][key] for key in KINDS + ["stated"])
    lines.append("")
    lines.append("by kind, mW")
    for key in KINDS + ["stated"]:
        label = "stated (SRAMs)" if key == "stated" else key
        lines.append(f"  {label:<16}{total_w[key] * 1e3:>10.3f}")
    lines.append("")
    lines.append(f"total_mw {grand_w * 1e3:.2f}")
    lines.append(f"logic_mw {(grand_w - sram_w) * 1e3:.2f} (total less the SRAMs' Liberty and stated power)")

    # leakage at SS
    if leakage_table is not None:
        by_vt = {}
        for row in leakage_table:
            cell = row["cell"]
            if PHYSICAL.match(cell) and float(row["leakage"]) == 0.0:
                continue
            match = VT.search(cell)
            vt = "SRAM" if cell.startswith("fake") else (match.group(1) if match else "other")
            count, power = by_vt.get(vt, (0, 0.0))
            by_vt[vt] = (count + 1, power + float(row["leakage"]))
        lines.append("")
        lines.append("leakage at SS (0.63 V, 100 C), cells with a leakage of their own")
        lines.append(f"{'threshold':<12}{'cells':>8}{'leakage mW':>12}")
        for vt in ["R", "L", "SL", "SRAM", "other"]:
            if vt in by_vt:
                lines.append(f"{vt:<12}{by_vt[vt][0]:>8}{by_vt[vt][1] * 1e3:>12.3f}")
        lines.append(f"{'total':<12}{sum(count for count, _ in by_vt.values()):>8}"
                     f"{sum(power for _, power in by_vt.values()) * 1e3:>12.3f}")
        if "other" in by_vt:
            problems.append(f"{by_vt['other'][0]} cells at SS of no known threshold voltage")

    try:
        with open(args.instances, "w") as handle:
            handle.write("instance\tcell\tgroup\tinternal\tswitching\tleakage\ttotal\tclock_pin_internal\tstated\n")
            for row in sorted(rows):
                handle.write("\t".join(row[:3] + [f"{value:.6e}" for value in row[3:]]) + "\n")
    except OSError as error:
        problems.append(f"cannot write {args.instances}: {error}")

    lines.append("")
    lines.append("notes")
    for note in notes:
        lines.append(f"  {note}")
    lines.append("")
    lines.extend(checks)
    for problem in problems:
        lines.append(f"FAIL {problem}")
    failed = sum(1 for line in checks if line.startswith("FAIL")) + len(problems)
    lines.append(f"FAIL power report: {failed} checks failed" if failed else "PASS power report")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
