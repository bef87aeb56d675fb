#!/usr/bin/env python3
# new fan-in cones of changed endpoints, as a patch for the layout database

import argparse
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
TIE = {"TIEHIx1_ASAP7_75t_R": "1", "TIELOx1_ASAP7_75t_R": "0"}


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:]
    inputs, outputs = set(), set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        bits = [""]
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        for name in names.split(","):
            for bit in bits:
                (inputs if kind == "input" else outputs).add(name.strip() + bit)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", pins):
            if net.startswith("{"):
                # a bus pin, most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = unescape(bit)
            else:
                connections[pin] = unescape(net.strip())
        instances[unescape(name)] = (master, connections)
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    return inputs, outputs, instances


class Netlist:
    def __init__(self, path, directions):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            if master not in directions:
                raise SystemExit(f"{path}: no LEF for {master}")
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.directions = directions
        self.memo = {}

    def is_start(self, name):
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or master in TIE

    def start_of(self, net):
        """The starting point that a net comes from, or None inside a cone."""
        if net in self.inputs:
            return f"port:{net}"
        if net not in self.driver:
            raise SystemExit(f"net {net} has no driver")
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if master in TIE:
            return f"const:{TIE[master]}"
        if self.is_start(name):
            return f"start:{name}:{pin}"
        return None

    def endpoints(self):
        """Every cone's end as (instance or 'port', pin or port name) -> net."""
        ends = {}
        for name, (master, connections) in self.instances.items():
            if self.is_start(name) and master not in TIE:
                for pin, net in connections.items():
                    if self.directions[master][pin] == "INPUT":
                        ends[(name, pin)] = net
        for port in self.outputs:
            ends[("port", port)] = port
        return ends

    def cone_cells(self, net, cells):
        if self.start_of(net) is not None:
            return
        name = self.driver[net][0]
        if name in cells:
            return
        cells.add(name)
        master, connections = self.instances[name]
        for pin, inner in connections.items():
            if self.directions[master][pin] == "INPUT":
                self.cone_cells(inner, cells)


def read_points(path):
    points = []
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            instance, pin = line.split()
            points.append((instance, pin))
    if not points:
        raise SystemExit(f"{path}: no endpoint")
    return sorted(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("points")
    parser.add_argument("patch")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    if set(old_ends) != set(new_ends):
        raise SystemExit("the registers, macros or ports differ; this patch handles changed cones only")
    changed = read_points(args.points)
    for end in changed:
        if end not in new_ends:
            raise SystemExit(f"{end[0]}/{end[1]} is no register, macro or port input")

    # gates of the new and old cones, and the nets among the new ones
    cells = set()
    for end in changed:
        new.cone_cells(new_ends[end], cells)
    old_cells = set()
    for end in changed:
        old.cone_cells(old_ends[end], old_cells)

    net_names = {}

    def patch_net(net):
        start = new.start_of(net)
        if start is not None:
            return start
        if net not in net_names:
            net_names[net] = f"net:{args.prefix}_net_{len(net_names)}"
        return net_names[net]

    cell_names = {name: f"{args.prefix}_{index}" for index, name in enumerate(sorted(cells))}
    lines = [f"# generated by flow/eco_cones.py from {args.old}, {args.new} and {args.points}"]
    lines.append(f"summary\tendpoints {len(changed)}\tnew_cells {len(cells)}\told_cells {len(old_cells)}")
    for name in sorted(cells):
        master, connections = new.instances[name]
        pins = " ".join(f"{pin}={patch_net(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"cell\t{cell_names[name]}\t{master}\t{pins}")
    for end in changed:
        lines.append(f"end\t{end[0]}\t{end[1]}\t{patch_net(new_ends[end])}")
    with open(args.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{len(changed)} endpoints; new cones {len(cells)} cells, old cones {len(old_cells)} cells")
    masters = defaultdict(int)
    for name in cells:
        masters[new.instances[name][0]] += 1
    for master, count in sorted(masters.items()):
        print(f"  {master} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
