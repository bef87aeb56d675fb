import argparse
import re
import subprocess
import sys
import time
from collections import Counter, deque
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# unit colours, south to north and west to east
UNITS = {
    "u_align": ("#e7298a", "u_align, s_axis register and lane split"),
    "u_pd_ie": ("#084594", "u_pd_ie, predistorter I even"),
    "u_pd_io": ("#6baed6", "u_pd_io, predistorter I odd"),
    "u_pd_qe": ("#2171b5", "u_pd_qe, predistorter Q even"),
    "u_pd_qo": ("#9ecae1", "u_pd_qo, predistorter Q odd"),
    "u_enc_i": ("#1b7837", "u_enc_i, encoder I"),
    "u_enc_q": ("#7fbf7b", "u_enc_q, encoder Q"),
    "u_ea_ie": ("#a63603", "u_ea_ie, error adder I even"),
    "u_ea_io": ("#fd8d3c", "u_ea_io, error adder I odd"),
    "u_ea_qe": ("#e6550d", "u_ea_qe, error adder Q even"),
    "u_ea_qo": ("#fdbe85", "u_ea_qo, error adder Q odd"),
    "u_lane_ie": ("#54278f", "u_lane_ie, lane output I even"),
    "u_lane_io": ("#9e9ac8", "u_lane_io, lane output I odd"),
    "u_lane_qe": ("#756bb1", "u_lane_qe, lane output Q even"),
    "u_lane_qo": ("#bcbddc", "u_lane_qo, lane output Q odd"),
    "u_rx": ("#17a2b8", "u_rx, RX pass-through"),
    "u_cfg": ("#b8860b", "u_cfg, register port"),
    "u_dac_access": ("#f0d000", "u_dac_access, table access"),
    "top": ("#8c564b", "top-level registers, u_reset_dac, u_reset_cfg"),
}
SPARE_COLOURS = ["#e41a1c", "#4daf4a", "#984ea3", "#ff7f00", "#a65628", "#f781bf"]
MUTED = {
    "clock": ("#6e6e6e", "clock tree, clock gates, lane clock chains"),
    "taps": ("#e4e4e4", "taps and fill"),
    "other": ("#b4b4b4", "scan enable tree and scan inputs, not traced to a unit"),
}
TOP_UNITS = ("u_reset_dac", "u_reset_cfg")
CLOCK_CELLS = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")
FILL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_PINS = ("SI", "SE")
MACRO_HATCH = 5


class PictureError(Exception):
    pass


def utc(path):
    return time.strftime("%Y-%m-%d %H:%M", time.gmtime(Path(path).stat().st_mtime))


def unescape(name):
    return name.replace("\\", "")


# library views

def read_lefs(paths):
    sizes, directions, blocks = {}, {}, set()
    for path in paths:
        if not Path(path).is_file():
            raise PictureError(f"cannot read {path}")
        macro = pin = None
        for text in Path(path).read_text().splitlines():
            words = text.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and not pin and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, directions, blocks


# layout

def def_statements(lines, section):
    try:
        start = next(i for i, text in enumerate(lines) if text.startswith(section + " "))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + section))
    except StopIteration:
        raise PictureError(f"no {section} section") from None
    statement = []
    for text in lines[start + 1:end]:
        statement.extend(text.split())
        if statement and statement[-1] == ";":
            yield statement
            statement = []


def read_def(path, sizes):
    if not Path(path).is_file():
        raise PictureError(f"cannot read {path}")
    lines = Path(path).read_text().splitlines()
    units = next((int(text.split()[3]) for text in lines if text.startswith("UNITS DISTANCE MICRONS")), None)
    die = next((re.findall(r"-?\d+", text) for text in lines if text.startswith("DIEAREA")), None)
    if not units or not die:
        raise PictureError(f"{path} has no UNITS or DIEAREA line")

    cells, unplaced = {}, 0
    for words in def_statements(lines, "COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        if master not in sizes:
            raise PictureError(f"{path}: no LEF view of {master} ({name})")
        if not any(status in words for status in ("PLACED", "FIXED", "FIRM", "COVER")):
            unplaced += 1
            continue
        at = words.index("(")
        x, y, orient = int(words[at + 1]), int(words[at + 2]), words[at + 4]
        width, height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = {"master": master, "box": (x, y, x + width, y + height)}
    if not cells:
        raise PictureError(f"{path} holds no placed instances")

    nets = []
    for words in def_statements(lines, "NETS"):
        pins = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            pins.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        nets.append(pins)
    if not nets:
        raise PictureError(f"{path} holds no nets")
    return units, [int(value) for value in die], cells, nets, unplaced


# units by name, then by connectivity

def unit_of_name(name):
    match = re.match(r"^(u_[a-z0-9_]+)\.", name)
    if match:
        return "top" if match.group(1) in TOP_UNITS else match.group(1)
    if "." not in name and "$_" in name:
        return "top"
    return None


def classify(cells, nets, directions, clock_ports):
    driver, loads, pins_of = {}, {}, {}
    for index, pins in enumerate(nets):
        for instance, pin in pins:
            if instance not in cells:
                continue
            pins_of.setdefault(instance, []).append((pin, index))
            if directions[cells[instance]["master"]].get(pin) == "OUTPUT":
                driver[index] = instance
            else:
                loads.setdefault(index, []).append((instance, pin))

    label, how = {}, {}
    for name, cell in cells.items():
        if FILL_CELLS.match(cell["master"]) or name.startswith(("TAP_", "PHY_")):
            label[name], how[name] = "taps", "name"

    # clock trees and lane clock chains: buffers, inverters and gates reached from the clock ports
    queue = deque(index for index, pins in enumerate(nets) if any(
        instance == "PIN" and pin in clock_ports for instance, pin in pins))
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for instance, pin in loads.get(net, []):
            if instance in label or not CLOCK_CELLS.match(cells[instance]["master"]) or pin in ("ENA", "SE"):
                continue
            label[instance], how[instance] = "clock", "clock trace"
            for _, index in pins_of[instance]:
                if driver.get(index) == instance and index not in seen:
                    seen.add(index)
                    queue.append(index)

    for name in cells:
        if name not in label and unit_of_name(name):
            label[name], how[name] = unit_of_name(name), "name"

    # logic takes the unit of the registers it feeds, the nearest first
    queue = deque(name for name in cells if name in label and label[name] not in MUTED)
    while queue:
        instance = queue.popleft()
        for pin, index in pins_of.get(instance, []):
            if pin in SCAN_PINS or driver.get(index) in (None, instance):
                continue
            source = driver[index]
            if source not in label:
                label[source], how[source] = label[instance], "fan-out"
                queue.append(source)

    # what feeds no register, such as the output buffers, takes the unit of its driver
    queue = deque(name for name in cells if name in label and label[name] not in MUTED)
    while queue:
        instance = queue.popleft()
        for pin, index in pins_of.get(instance, []):
            if driver.get(index) != instance:
                continue
            for load, _ in loads.get(index, []):
                if load not in label:
                    label[load], how[load] = label[instance], "fan-in"
                    queue.append(load)

    for name in cells:
        if name not in label:
            label[name], how[name] = "other", "none"
    return label, how


# pictures

def colour_value(text):
    return int(text.lstrip("#"), 16)


def legend_entries(label):
    present = set(label.values())
    spare = iter(SPARE_COLOURS)
    entries = {unit: UNITS[unit] for unit in UNITS if unit in present}
    for unit in sorted(present - set(UNITS) - set(MUTED)):
        entries[unit] = (next(spare, "#000000"), unit)
    for key, value in MUTED.items():
        if key in present:
            entries[key] = value
    return entries


def render_units(cells, label, entries, die, units, macros, out, width, height, threads):
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("units")
    layers = {key: layout.layer(number + 1, 0) for number, key in enumerate(entries)}
    macro_layers = {}
    for name, cell in cells.items():
        box = db.Box(*cell["box"])
        if name in macros:
            key = label[name]
            if key not in macro_layers:
                macro_layers[key] = layout.layer(100 + len(macro_layers), 0)
            top.shapes(macro_layers[key]).insert(box)
        else:
            top.shapes(layers[label[name]]).insert(box)
    outline = layout.layer(200, 0)
    top.shapes(outline).insert(db.Box(*die))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", str(threads))
    view.show_layout(layout, False)
    view.clear_layers()

    def add_layer(layer, fill, frame, pattern, line_width):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = colour_value(fill)
        node.frame_color = colour_value(frame)
        node.dither_pattern = pattern
        node.width = line_width
        view.insert_layer(view.end_layers(), node)

    # later layers are drawn over earlier ones
    for key in entries:
        add_layer(layers[key], entries[key][0], entries[key][0], 0, 0)
    for key, layer in macro_layers.items():
        add_layer(layer, entries[key][0], "#000000", MACRO_HATCH, 2)
    add_layer(outline, "#000000", "#000000", 1, 1)

    view.max_hier()
    margin = units
    target = db.DBox(db.Box(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin).to_dtype(layout.dbu))
    view.save_image_with_options(str(out), width, height, 0, 0, 0, target, False)


def compose(arguments, panel, entries, counts, macros, cells, units, die, panel_size):
    width, height = panel_size
    gap, side, title_height = 24, 20, 44
    routed = Path(arguments.routed_picture)
    routed_size = subprocess.run(["magick", "identify", "-format", "%w %h", str(routed)],
                                 check=True, capture_output=True, text=True).stdout.split()
    routed_width = round(int(routed_size[0]) * height / int(routed_size[1]))

    columns = 3
    rows = -(-len(entries) // columns)
    row_height, swatch = 26, 18
    legend_top = title_height + height + 20
    caption_top = legend_top + rows * row_height + 14
    canvas_width = side + width + gap + routed_width + side
    canvas_height = caption_top + 3 * 22 + 10

    command = ["magick", "-size", f"{canvas_width}x{canvas_height}", "xc:white",
               str(panel), "-geometry", f"+{side}+{title_height}", "-composite",
               "(", str(routed), "-resize", f"x{height}", ")",
               "-geometry", f"+{side + width + gap}+{title_height}", "-composite",
               "-gravity", "NorthWest", "-font", "DejaVu-Sans", "-fill", "black", "-pointsize", "20",
               "-annotate", f"+{side}+12", f"Placement by unit, {arguments.placed_def} of {utc(arguments.placed_def)} UTC",
               "-annotate", f"+{side + width + gap}+12", f"Routed, {arguments.routed_def} of {utc(arguments.routed_def)} UTC"]

    # macro names over their outlines
    scale = width / ((die[2] - die[0]) + 2 * units)
    command += ["-pointsize", "13", "-fill", "black", "-undercolor", "#ffffffc0"]
    for name in sorted(macros):
        x1, y1, x2, y2 = cells[name]["box"]
        x = side + ((x1 + x2) / 2 - die[0] + units) * scale
        y = title_height + height - ((y1 + y2) / 2 - die[1] + units) * scale
        command += ["-annotate", f"+{round(x - 24)}+{round(y - 8)}", unit_of_name(name) or name]
    command += ["+undercolor"]

    column_width = (canvas_width - 2 * side) // columns
    command += ["-pointsize", "15"]
    for number, (key, (colour, text)) in enumerate(entries.items()):
        x = side + (number // rows) * column_width
        y = legend_top + (number % rows) * row_height
        command += ["-fill", colour, "-stroke", "#606060", "-strokewidth", "1",
                    "-draw", f"rectangle {x},{y} {x + swatch},{y + swatch}",
                    "-stroke", "none", "-fill", "black",
                    "-annotate", f"+{x + swatch + 8}+{y}", f"{text} ({counts[key]:,})"]

    captions = [f"rfdac, layout of sign-off run {arguments.name}. South is at the bottom. Hatched outlines are the SRAM macros,"
                " named by the unit that holds them.",
                f"Cells keep the unit of their name where they have one ({counts['by name']:,}); other logic takes the unit of the"
                f" registers it feeds ({counts['by fan-out']:,}),",
                f"or else of its driver ({counts['by fan-in']:,}). Counts in parentheses are instances."]
    command += ["-pointsize", "15", "-fill", "black"]
    for number, text in enumerate(captions):
        command += ["-annotate", f"+{side}+{caption_top + number * 22}", text]
    command += ["-dither", "None", "-colors", "256", f"PNG8:{arguments.out}"]
    subprocess.run(command, check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--routed-picture", required=True)
    parser.add_argument("--lefs", required=True, nargs="+")
    parser.add_argument("--clock-ports", required=True, nargs="+")
    parser.add_argument("--name", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.unlink(missing_ok=True)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        for path in (arguments.routed_def, arguments.routed_picture):
            if not Path(path).is_file():
                raise PictureError(f"cannot read {path}")
        if Path(arguments.routed_picture).stat().st_mtime < Path(arguments.routed_def).stat().st_mtime:
            raise PictureError(f"{arguments.routed_picture} is older than {arguments.routed_def}")
        sizes, directions, blocks = read_lefs(arguments.lefs)
        units, die, cells, nets, unplaced = read_def(arguments.placed_def, sizes)
        if unplaced:
            raise PictureError(f"{arguments.placed_def} has {unplaced} unplaced instances")
        label, how = classify(cells, nets, directions, set(arguments.clock_ports))
        entries = legend_entries(label)
        macros = {name for name, cell in cells.items() if cell["master"] in blocks}

        counts = Counter(label.values())
        counts.update(f"by {how[name]}" for name in cells if label[name] not in MUTED)
        for key, (_, text) in entries.items():
            print(f"{counts[key]:7d}  {text}")
        print("unit cells by " + ", ".join(f"{method} {counts['by ' + method]}" for method in ("name", "fan-out", "fan-in")))

        width = arguments.width
        height = round(width * (die[3] - die[1] + 2 * units) / (die[2] - die[0] + 2 * units))
        panel = work / "units_panel.png"
        render_units(cells, label, entries, die, units, macros, panel, width, height, arguments.threads)
        compose(arguments, panel, entries, counts, macros, cells, units, die, (width, height))
    except (PictureError, subprocess.CalledProcessError, OSError) as error:
        print(f"FAIL unit picture: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"wrote {out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
