import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from eco_cones import Netlist, read_directions  # noqa: E402

# the reset synchronizers' output stages, which rise as soon as their reset falls
SYNCHRONIZERS = ("u_reset_dac.sync_stage[1]", "u_reset_cfg.sync_stage[1]")
FLIP_FLOPS = ("DFF", "SDF")


def reached(netlist, directions, start):
    """every register, macro or clock gate pin and output port that the start's output reaches through gates"""
    loads = defaultdict(list)
    for name, (master, connections) in netlist.instances.items():
        for pin, net in connections.items():
            if directions[master].get(pin) == "INPUT":
                loads[net].append((name, pin))
    master, connections = netlist.instances[start]
    stack = [net for pin, net in connections.items() if directions[master][pin] == "OUTPUT"]
    seen = set(stack)
    ends = []
    while stack:
        net = stack.pop()
        if net in netlist.outputs:
            ends.append(("port", net))
        for name, pin in loads[net]:
            master, connections = netlist.instances[name]
            if netlist.is_start(name):
                ends.append((master, f"{name}/{pin}"))
                continue
            for out_pin, out in connections.items():
                if directions[master][out_pin] == "OUTPUT" and out not in seen:
                    seen.add(out)
                    stack.append(out)
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    netlist = Netlist(args.netlist, directions)
    failed = 0
    for prefix in SYNCHRONIZERS:
        starts = [name for name in netlist.instances if name.startswith(prefix)]
        if len(starts) != 1:
            print(f"FAIL {prefix}: {len(starts)} flip-flops match, expected 1")
            failed += 1
            continue
        ends = reached(netlist, directions, starts[0])
        data_pins = [pin for master, pin in ends if master.startswith(FLIP_FLOPS) and pin.endswith("/D")]
        others = [(master, pin) for master, pin in ends if not (master.startswith(FLIP_FLOPS) and pin.endswith("/D"))]
        kinds = Counter(master.split("_")[0] for master, pin in others)
        if not data_pins and not others:
            print(f"FAIL {starts[0]}: reaches no flip-flop")
            failed += 1
        elif others:
            print(f"FAIL {starts[0]}: reaches {len(others)} pins other than flip-flop data inputs through gates "
                  f"({', '.join(f'{count} on {kind}' for kind, count in sorted(kinds.items()))}), "
                  f"first {others[0][1]}")
            failed += 1
        else:
            print(f"PASS {starts[0]}: reaches only the data inputs of {len(data_pins)} flip-flops")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
