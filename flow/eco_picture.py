import argparse
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from unit_picture import FILL_CELLS, PictureError, colour_value, read_def, read_lefs, utc

KEPT = "#c8c8c8"
ADDED = "#d62728"
REMOVED = "#1f77b4"
MACRO = "#808080"
THRESHOLD = "#ff7f0e"
SMALLER = "#2ca02c"
DRIVE = re.compile(r"^[A-Z0-9]+?(x\d+f?|xp\d+)_ASAP7_75t_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--margin-um", type=float, default=5.0)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes, directions, blocks = read_lefs(arguments.lefs)
    units, die, start, _, _ = read_def(arguments.start_def, sizes)
    final_units, _, final, _, _ = read_def(arguments.final_def, sizes)
    if final_units != units:
        raise PictureError("the two layouts have different units")

    logic = lambda cells: {name: cell for name, cell in cells.items() if not FILL_CELLS.match(cell["master"])}
    start, final = logic(start), logic(final)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(final) & set(start) if final[name]["master"] != start[name]["master"])
    drive = lambda master: DRIVE.match(master).group(1) if DRIVE.match(master) else master
    smaller = [name for name in resized if drive(final[name]["master"]) != drive(start[name]["master"])]
    threshold = sorted(set(resized) - set(smaller))
    if not added and not removed and not resized:
        raise PictureError("the layouts hold the same cells")

    # the changed cells with a margin
    changed = [final[name]["box"] for name in added + resized] + [start[name]["box"] for name in removed]
    margin = round(arguments.margin_um * units)
    area = (min(box[0] for box in changed) - margin, min(box[1] for box in changed) - margin,
            max(box[2] for box in changed) + margin, max(box[3] for box in changed) + margin)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    keys = ("kept", "macro", "threshold", "smaller", "removed", "added")
    layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(keys)}
    for name, cell in final.items():
        if name not in added and name not in resized:
            top.shapes(layers["macro" if cell["master"] in blocks else "kept"]).insert(db.Box(*cell["box"]))
    for name in threshold:
        top.shapes(layers["threshold"]).insert(db.Box(*final[name]["box"]))
    for name in smaller:
        top.shapes(layers["smaller"]).insert(db.Box(*final[name]["box"]))
    for name in removed:
        top.shapes(layers["removed"]).insert(db.Box(*start[name]["box"]))
    for name in added:
        top.shapes(layers["added"]).insert(db.Box(*final[name]["box"]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for key, fill, pattern in (("kept", KEPT, 0), ("macro", MACRO, 5), ("threshold", THRESHOLD, 0), ("smaller", SMALLER, 0),
                               ("removed", REMOVED, 1), ("added", ADDED, 0)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0@1"
        node.fill_color = colour_value(fill)
        node.frame_color = colour_value(fill)
        node.dither_pattern = pattern
        node.width = 2 if key == "removed" else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    width = arguments.width
    height = round(width * (area[3] - area[1]) / (area[2] - area[0]))
    panel = Path(arguments.out).with_suffix(".panel.png")
    target = db.DBox(db.Box(*area).to_dtype(layout.dbu))
    view.save_image_with_options(str(panel), width, height, 0, 0, 0, target, False)

    title = (f"rfdac, ECO {arguments.name}: {arguments.final_def} of {utc(arguments.final_def)} UTC against "
             f"{arguments.start_def}")
    caption = f"Area {area[0] / units:.1f}..{area[2] / units:.1f} um by {area[1] / units:.1f}..{area[3] / units:.1f} um. "
    if added or removed:
        caption += f"Red: {len(added)} cells added. Blue outline: {len(removed)} cells removed, where they stood. "
    if resized:
        caption += (f"Orange: {len(threshold)} cells at a higher threshold voltage. "
                    f"Green: {len(smaller)} cells at a smaller drive. ")
    caption += "Grey: cells kept as they were, fillers not drawn."
    command = ["magick", "-size", f"{width + 40}x{height + 100}", "xc:white",
               str(panel), "-geometry", "+20+50", "-composite",
               "-gravity", "NorthWest", "-font", "DejaVu-Sans", "-fill", "black", "-pointsize", "18",
               "-annotate", "+20+14", title, "-pointsize", "15", "-annotate", f"+20+{height + 64}", caption,
               "-dither", "None", "-colors", "256", f"PNG8:{arguments.out}"]
    subprocess.run(command, check=True)
    panel.unlink()
    print(f"{arguments.out}: {len(added)} cells added, {len(removed)} removed, {len(resized)} with another master")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PictureError as error:
        print(f"eco_picture: {error}")
        sys.exit(1)
