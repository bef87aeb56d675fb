#!/usr/bin/env python3
"""The guards of the power recovery, on the slack of each changed cell before and after."""

import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from recover_select import read_slack  # noqa: E402


def read_worst(path):
    figures = {"setup_to": {}, "electrical_pins": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] in ("setup", "hold", "electrical_violations"):
                figures[words[0]] = float(words[1])
            elif len(words) == 2 and words[0] == "electrical_pin":
                figures["electrical_pins"].append(words[1])
            elif len(words) == 4 and words[0] == "setup_to":
                clock, slack, period = words[1], float(words[2]), float(words[3])
                worst = figures["setup_to"].get(clock, (slack, period))
                figures["setup_to"][clock] = (min(worst[0], slack), period)
            else:
                raise SystemExit(f"{path}:{number}: not understood: {line.rstrip()}")
    if "setup" not in figures or "hold" not in figures:
        raise SystemExit(f"{path}: no worst slack")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--before", required=True, help="folder and prefix of the start's tables")
    parser.add_argument("--after", required=True, help="folder and prefix of the result's tables")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--setup-guard-ps", type=float, required=True)
    parser.add_argument("--shift-guard-ps", type=float, required=True)
    parser.add_argument("--hold-floor-ps", type=float, required=True)
    parser.add_argument("--worst-tolerance-ps", type=float, required=True)
    parser.add_argument("--violators", required=True)
    arguments = parser.parse_args()

    changed = {}
    with open(arguments.changes) as handle:
        if handle.readline().split("\t")[:3] != ["instance", "from", "to"]:
            raise SystemExit(f"{arguments.changes}: unexpected header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            changed[fields[0]] = fields[2]
    if not changed:
        raise SystemExit(f"{arguments.changes}: no change")
    if "func_slow" not in arguments.views or "scan_shift_slow" not in arguments.views:
        raise SystemExit("the views must include func_slow and scan_shift_slow")

    faults = []
    violators = set()
    for view in arguments.views:
        before = read_slack(f"{arguments.before}_{view}.tsv")
        after = read_slack(f"{arguments.after}_{view}.tsv")
        for name, master in changed.items():
            if name not in after or after[name]["master"] != master:
                faults.append(f"{view}: {name} is not a {master} in the result")
                continue
            setup = after[name]["setup_ps"]
            hold = after[name]["hold_ps"]
            guard = {"func_slow": arguments.setup_guard_ps, "scan_shift_slow": arguments.shift_guard_ps}.get(view)
            if guard is not None and setup is not None and setup < guard:
                faults.append(f"{view}: {name} setup {setup:.2f} ps, below {guard:.2f} ps")
                violators.add(name)
            old_hold = before[name]["hold_ps"]
            if hold is not None:
                floor = arguments.hold_floor_ps if old_hold is None else min(arguments.hold_floor_ps, old_hold)
                if hold < floor:
                    faults.append(f"{view}: {name} hold {hold:.2f} ps, below {floor:.2f} ps")
                    violators.add(name)

        old = read_worst(f"{arguments.before}_{view}_worst.txt")
        new = read_worst(f"{arguments.after}_{view}_worst.txt")
        for kind in ("setup", "hold"):
            shift = new[kind] - old[kind]
            line = f"{view} worst {kind} {old[kind]:.2f} ps before, {new[kind]:.2f} ps after"
            print(line)
            if abs(shift) > arguments.worst_tolerance_ps:
                faults.append(f"{line}, more than {arguments.worst_tolerance_ps} ps apart")
        for clock, (slack, period) in sorted(new["setup_to"].items()):
            guard = 0.05 * period
            before_slack = old["setup_to"].get(clock, (slack, period))[0]
            if slack < min(guard, before_slack) - arguments.worst_tolerance_ps:
                faults.append(f"{view}: paths to {clock} keep {slack:.2f} ps, below {min(guard, before_slack):.2f} ps")
        if new.get("electrical_violations", 0) > 0:
            faults.append(f"{view}: {new['electrical_violations']:.0f} pins over their slew or capacitance limit")
            # the changed cells that drive such a pin, up to two cells back
            for pin in new["electrical_pins"]:
                inst = pin.rsplit("/", 1)[0]
                row = after.get(inst) or after.get(inst.replace("[", "\\[").replace("]", "\\]"))
                if row is None:
                    faults.append(f"{view}: {pin} belongs to no cell of the table")
                    continue
                suspects = {row["instance"]} | set(row["drivers"])
                for driver in list(suspects):
                    if driver in after:
                        suspects |= set(after[driver]["drivers"])
                violators |= suspects & set(changed)

    with open(arguments.violators, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(violators)))
    print(f"changed cells {len(changed)}, below a guard {len(violators)}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS every changed cell keeps its guards")
    return 0


if __name__ == "__main__":
    sys.exit(main())
