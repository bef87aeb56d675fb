#!/usr/bin/env python3
# design description of a patched copy of the tree, pointed at the copy

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: eco_source.py COPY [CLK_DAC_PERIOD_PS]")
        return 1
    copy = Path(sys.argv[1])
    period_ns = float(sys.argv[2]) / 1000.0 if len(sys.argv) == 3 else None
    path = copy / "design.json"
    design = json.loads(path.read_text())
    inside = lambda name: str(copy / name)
    design["files"] = [inside(name) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [inside(name) for name in bench["files"]]
    bench["inc"] = [inside(name) for name in bench["inc"]]
    bench["data"] = [inside(name) for name in bench["data"]]
    cases = inside("tests/cases") + "/"
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    # a speed grade runs the bench at its own clk_dac period
    if period_ns is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_dac"]
        if len(clocks) != 1:
            print(f"{path}: no single clk_dac clock")
            return 1
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = period_ns
        bench["plusargs"] = [f"{plusargs} +period_ns={period_ns:g}" for plusargs in bench["plusargs"]]
    design["model"] = inside(design["model"])
    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not Path(name).exists():
            print(f"{path}: {name} does not exist")
            return 1
    path.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
