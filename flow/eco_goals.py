#!/usr/bin/env python3
# The goals of a functional ECO, set from its cones before the layout work:
# the new cones from the patch that flow/eco_cones.py wrote, and the old
# cones traced in the final netlist of the layout that the ECO starts from,
# back from the changed endpoints to registers, macros and ports.
#
#   cells added    the new cones' gates and a tenth more for repair buffers
#   cells removed  the cells of the old cones in the start's layout
#   cells resized  none, cells moved none
#   nets rerouted  the new cones' nets and a tenth more, the nets that the old
#                  cones drive, and the nets that the new and the old cones
#                  read
#
# A tenth is rounded up.

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import Netlist, read_directions  # noqa: E402


def read_patch(path):
    """Changed endpoints, new cells, new nets and the nets that the new cones read."""
    ends, cells, nets, reads = [], 0, set(), set()
    summary = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "summary":
            summary = fields
        elif fields[0] == "cell":
            cells += 1
            for connection in fields[3].split():
                value = connection.split("=", 1)[1]
                (nets if value.startswith("net:") else reads).add(value)
        elif fields[0] == "end":
            ends.append((fields[1], fields[2]))
            (nets if fields[3].startswith("net:") else reads).add(fields[3])
        elif not fields[0].startswith("#"):
            raise SystemExit(f"{path}: unread line: {line.strip()}")
    if summary is None or not ends:
        raise SystemExit(f"{path}: no summary or no endpoint")
    reads = {value for value in reads if not value.startswith("const:")}
    return ends, cells, nets, reads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True, help="the ECO's patch from flow/eco_cones.py")
    parser.add_argument("--start", required=True, help="final netlist of the layout that the ECO starts from")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    ends, new_cells, new_nets, new_reads = read_patch(args.cones)
    old = Netlist(args.start, read_directions(args.lef))
    old_ends = old.endpoints()
    old_cells = set()
    for end in ends:
        if end not in old_ends:
            raise SystemExit(f"{end[0]}/{end[1]} is no endpoint in {args.start}")
        old.cone_cells(old_ends[end], old_cells)
    old_nets, old_reads = set(), set()
    for name in old_cells:
        master, connections = old.instances[name]
        for pin, net in connections.items():
            if old.directions[master][pin] == "OUTPUT":
                old_nets.add(net)
            elif old.start_of(net) is not None:
                old_reads.add(net)

    added = new_cells + math.ceil(new_cells / 10)
    rerouted = len(new_nets) + math.ceil(len(new_nets) / 10) + len(old_nets) + len(new_reads) + len(old_reads)
    print(f"endpoints {len(ends)}")
    print(f"new cones: {new_cells} cells, {len(new_nets)} nets, {len(new_reads)} nets read")
    print(f"old cones in {args.start}: {len(old_cells)} cells, {len(old_nets)} nets driven, {len(old_reads)} nets read")
    print(f"goal cells_added {added}")
    print(f"goal cells_removed {len(old_cells)}")
    print("goal cells_resized 0")
    print("goal cells_moved 0")
    print(f"goal nets_rerouted {rerouted}")


if __name__ == "__main__":
    main()
