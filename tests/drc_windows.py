#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10.0
MARGIN_UM = 0.6
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class WindowError(Exception):
    pass


def die_outline(def_file):
    units = outline = None
    with open(def_file) as lines:
        for line in lines:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                outline = [int(value) for value in match.groups()]
            if line.startswith(("COMPONENTS", "ROW")):
                break
    if units is None or outline is None:
        raise WindowError(f"{def_file}: no UNITS or rectangular DIEAREA before the rows")
    return [value / units for value in outline]


def window_grid(outline):
    left, bottom, right, top = outline
    columns = math.ceil((right - left) / WINDOW_UM)
    rows = math.ceil((top - bottom) / WINDOW_UM)
    return np.linspace(left, right, columns + 1), np.linspace(bottom, top, rows + 1)


def shape_boxes(gds):
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise WindowError(f"{gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise WindowError(f"{gds}: {len(tops)} top cells")
    boxes = []
    for layer in layout.layer_indexes():
        shapes = tops[0].begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
    return np.array(boxes).reshape(-1, 4)


# a window file holds every shape that touches the window grown by the margin, and also
# the nearest tap cell, which can lie outside it. So the window is the grid square whose
# grown box touches nearly all shapes, not the square that holds most shape centres.
def identify(gds, xs, ys):
    boxes = shape_boxes(gds)
    if len(boxes) == 0:
        raise WindowError(f"{gds}: no shapes")
    in_column = (boxes[:, 2][None, :] >= xs[:-1, None] - MARGIN_UM) & (boxes[:, 0][None, :] <= xs[1:, None] + MARGIN_UM)
    in_row = (boxes[:, 3][None, :] >= ys[:-1, None] - MARGIN_UM) & (boxes[:, 1][None, :] <= ys[1:, None] + MARGIN_UM)
    share = (in_column.astype(np.int64) @ in_row.T.astype(np.int64)) / len(boxes)
    ranked = np.argsort(share, axis=None)[::-1]
    best, second = (np.unravel_index(index, share.shape) for index in ranked[:2])
    if share[best] < 0.9 or share[second] > share[best] - 0.1:
        raise WindowError(f"{gds}: no single window fits, {share[best]:.2f} of the shapes touch "
                          f"{name(best)} and {share[second]:.2f} touch {name(second)}")
    return tuple(int(value) for value in best)


def name(square):
    return f"x{square[0]}y{square[1]}"


def run_windows(folder, xs, ys):
    folder = Path(folder)
    if (folder / "drc").is_dir():
        drc = folder / "drc"
    elif folder.name == "drc" and folder.is_dir():
        drc = folder
    else:
        raise WindowError(f"{folder}: no drc folder")
    report = drc.parent / "report.json"
    if not report.is_file():
        raise WindowError(f"{folder}: no report.json, so the run did not finish")
    files = sorted(drc.glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or -1))
    if not files:
        raise WindowError(f"{drc}: no window*.gds")
    total = (len(xs) - 1) * (len(ys) - 1)
    notes = json.loads(report.read_text()).get("checks", {}).get("drc", {}).get("notes", [])
    counts = [NOTE.search(note) for note in notes if NOTE.search(note)]
    drawn, grid = (int(counts[0].group(1)), int(counts[0].group(2))) if counts else (total, total)
    if grid != total or drawn != len(files):
        raise WindowError(f"{folder}: the report has {drawn} of {grid} windows, "
                          f"the folder {len(files)} files on a grid of {total}")
    squares = [identify(path, xs, ys) for path in files]
    if len(set(squares)) != len(squares):
        raise WindowError(f"{folder}: two files hold the same window")
    return squares


def coverage_map(first_run, columns, rows):
    symbols = "0123456789abcdefghijklmnopqrstuvwxyz"
    lines = []
    for row in reversed(range(rows)):
        marks = [symbols[first_run[(column, row)]] if (column, row) in first_run else "." for column in range(columns)]
        lines.append(f"  y{row:<3d}" + " ".join(marks))
    return lines


def report(folders, def_file, out=print):
    xs, ys = window_grid(die_outline(def_file))
    columns, rows = len(xs) - 1, len(ys) - 1
    out(f"grid: {columns} x {rows} windows of {xs[1] - xs[0]:.4f} x {ys[1] - ys[0]:.4f} um, "
        f"margin {MARGIN_UM} um")
    first_run = {}
    for number, folder in enumerate(folders):
        squares = run_windows(folder, xs, ys)
        new = [square for square in squares if square not in first_run]
        for square in new:
            first_run[square] = number
        out(f"run {number} {folder}: {len(squares)} windows, {len(new)} new")
        out("  checked: " + " ".join(name(square) for square in sorted(squares)))
        out("  new: " + " ".join(name(square) for square in sorted(new)))
    missing = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in first_run]
    out(f"union: {len(first_run)} of {columns * rows} windows")
    out(f"not checked: {len(missing)}")
    out("map (first run that checked each window, . for none):")
    for line in coverage_map(first_run, columns, rows):
        out(line)
    return first_run, missing


# self test on a 30 x 20 um die: 3 x 2 windows
def write_run(folder, squares, reported=None, ambiguous=False):
    (folder / "drc").mkdir(parents=True)
    for index, (column, row) in enumerate(squares):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("top")
        metal = layout.layer(20, 0)
        for step in range(50):
            x, y = column * 10 + 0.5 + step * 0.18, row * 10 + 1 + (step % 40) * 0.2
            top.shapes(metal).insert(db.DBox(x, y, x + 0.018, y + 0.5))
        top.shapes(metal).insert(db.DBox(column * 10 - 3, row * 10 + 5, column * 10 + 1, row * 10 + 5.02))
        top.shapes(layout.layer(1, 0)).insert(db.DBox(25.5, 15.5, 25.6, 15.8))
        if ambiguous:
            for step in range(50):
                top.shapes(metal).insert(db.DBox(25.2 + step * 0.08, 2, 25.218 + step * 0.08, 3))
        layout.write(str(folder / "drc" / f"window{index}.gds"))
    notes = [f"the deck ran on {reported or len(squares)} of the die's 6 windows; --seed draws others"]
    (folder / "report.json").write_text(json.dumps({"checks": {"drc": {"notes": notes}}}))


def self_test():
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        def_file = scratch / "die.def"
        def_file.write_text("UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 30000 20000 ) ;\nROW x ;\n")
        write_run(scratch / "first", [(1, 0)])
        write_run(scratch / "second", [(0, 1), (1, 0)])
        write_run(scratch / "ambiguous", [(0, 0)], ambiguous=True)
        write_run(scratch / "short", [(2, 1)], reported=2)
        write_run(scratch / "unfinished", [(2, 0)])
        (scratch / "unfinished" / "report.json").unlink()
        results = []
        first_run, missing = report([scratch / "first", scratch / "second"], def_file, out=lambda line: None)
        results.append(("two runs", first_run == {(1, 0): 0, (0, 1): 1} and len(missing) == 4))
        for case in ("ambiguous", "short", "unfinished", "absent"):
            try:
                report([scratch / "first", scratch / case], def_file, out=lambda line: None)
                results.append((case, False))
            except WindowError as error:
                print(f"  {case}: {error}".replace(str(scratch), "SCRATCH"))
                results.append((case, True))
        for case, passed in results:
            print(f"{'PASS' if passed else 'FAIL'} self test: {case}")
        return 0 if all(passed for _, passed in results) else 1


def main():
    parser = argparse.ArgumentParser(description="windows held by sign-off drc run folders, and their union")
    parser.add_argument("runs", nargs="*", help="run folders (--out of signoff run), in order")
    parser.add_argument("--def", dest="def_file", default="build/rfdac/final/rfdac.def", help="DEF with the die area")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.runs:
        parser.error("no run folder")
    try:
        report(args.runs, args.def_file)
    except (WindowError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
