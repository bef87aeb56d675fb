import argparse
import re
import sys

import klayout.db as db

# The ECO routes only its own nets, but a new wire beside a clock net adds to
# its load and moves every arrival behind it. The free routing space around
# the clock nets near the ECO's cells is written as a list of keep-out
# rectangles, with room left for the wires that already lie there.


def read_layers(lef):
    layers = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer and words[0] == "WIDTH" and layer not in layers:
            layers[layer] = {"width": float(words[1])}
    return layers


def read_routes(path):
    """Wire segments of every net as (net, layer, x0, y0, x1, y1, clock)."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    segments = []
    for statement in text[start:end].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        net = head.group(1)
        clock = "+ USE CLOCK" in statement
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            match = re.match(r"\s*(M\d+)\s+(?:TAPER\s+)?(?:TAPERRULE\s+\S+\s+)?(.*)", part, re.S)
            if not match:
                continue
            layer = match.group(1)
            previous = None
            x = y = None
            for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", match.group(2)):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                # each point also stands for the via or patch that may sit there
                segments.append((net, layer, x, y, x, y, clock))
                if previous is not None and (x, y) != previous:
                    segments.append((net, layer, previous[0], previous[1], x, y, clock))
                previous = (x, y)
    return units, segments


def read_pins(path):
    """Pin shapes of the block's ports as (layer, box)."""
    text = open(path).read()
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pins = []
    for statement in text[start:end].split(";"):
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if shape and place:
            x, y = int(place.group(1)), int(place.group(2))
            values = [int(value) for value in shape.groups()[1:]]
            extent = max(abs(value) for value in values)
            pins.append((shape.group(1), db.Box(x - extent, y - extent, x + extent, y + extent)))
    return pins


def read_places(path, names):
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", open(path).read(), re.M):
        name = match.group(1).replace("\\", "")
        if name in names:
            places[name] = (int(match.group(2)), int(match.group(3)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", default=["M4", "M5", "M6", "M7"])
    parser.add_argument("--cones", help="the cones of a functional ECO")
    parser.add_argument("--cells", help="the cells of any other ECO, one name a line")
    parser.add_argument("--margin-um", type=float, default=10.0)
    parser.add_argument("--band-um", type=float, default=0.6)
    parser.add_argument("--clearance-um", type=float, default=0.15)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rules = read_layers(arguments.tech_lef)
    units, segments = read_routes(arguments.def_file)
    clocks = {segment[0] for segment in segments if segment[6]}
    if not clocks:
        raise SystemExit(f"{arguments.def_file}: no routed clock net")

    # the cells that the new cones join, with a margin
    names = set()
    if bool(arguments.cones) == bool(arguments.cells):
        raise SystemExit("give either --cones or --cells")
    if arguments.cells:
        names = {line.strip() for line in open(arguments.cells) if line.strip()}
    else:
        for line in open(arguments.cones):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                names |= {value.split(":")[1] for value in re.findall(r"=(start:[^ ]+)", fields[3])}
            elif fields[0] == "end":
                names.add(fields[1])
    if not names:
        raise SystemExit("no cell to keep the clock wires clear around")
    places = read_places(arguments.def_file, names)
    if len(places) != len(names):
        raise SystemExit(f"{arguments.def_file}: {len(names) - len(places)} cells of the cones are not placed")
    margin = round(arguments.margin_um * units)
    ends = db.Box(min(x for x, y in places.values()) - margin, min(y for x, y in places.values()) - margin,
                  max(x for x, y in places.values()) + margin, max(y for x, y in places.values()) + margin)

    pins = read_pins(arguments.def_file)
    lines = []
    for layer in arguments.layers:
        if layer not in rules:
            raise SystemExit(f"{arguments.tech_lef}: no width for {layer}")
        half = round(rules[layer]["width"] * units / 2)
        clearance = round(arguments.clearance_um * units)
        clock_wires = db.Region()
        other_wires = db.Region()
        for net, name, x0, y0, x1, y1, clock in segments:
            if name != layer and not (x0 == x1 and y0 == y1 and abs(int(name[1:]) - int(layer[1:])) == 1):
                continue
            grow = half if (x0, y0) != (x1, y1) else round(0.06 * units)
            box = db.Box(min(x0, x1) - grow, min(y0, y1) - grow, max(x0, x1) + grow, max(y0, y1) + grow)
            (clock_wires if clock else other_wires).insert(box)
        # pins also keep their end-of-line room
        for name, box in pins:
            if name == layer:
                other_wires.insert(box.enlarged(round(0.3 * units), round(0.3 * units)))
        clock_wires.merge()
        other_wires.merge()

        # The band around the clock wires keeps clear of every shape already
        # there, the clock wires' own included, by more than any spacing rule
        # (wide wires of non-default rules, via ends and ends of line).
        area = db.Region(ends)
        band = clock_wires.sized(round(arguments.band_um * units)) & area
        keepout = band - clock_wires.sized(clearance) - other_wires.sized(clearance)
        for polygon in keepout.decompose_trapezoids_to_region().each():
            for box in db.Region(polygon).decompose_convex_to_region().each():
                bbox = box.bbox()
                if bbox.width() > 0 and bbox.height() > 0:
                    lines.append(f"{layer}\t{bbox.left}\t{bbox.bottom}\t{bbox.right}\t{bbox.top}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines)} keep-out rectangles around {len(clocks)} clock nets on {', '.join(arguments.layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
