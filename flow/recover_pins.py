#!/usr/bin/env python3
"""Keeps only the smaller masters that the routed wires still reach unchanged."""

import argparse
import re
import sys

import klayout.db as db

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_keepout import read_layers, read_routes  # noqa: E402

# A smaller cell keeps its origin, and its nets keep their wires. That holds
# only where the first metal around every via that lands on the cell is the
# same in both masters: the via's own pin, the other pins and the
# obstructions alike, within a window of two spacings around it.
VIA_HALF = (9, 11)
WINDOW = 36


def read_lef(paths, units):
    masters = {}
    for path in paths:
        master = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"width": 0, "height": 0, "shapes": {}}
            elif master is None:
                continue
            elif words[0] == "SIZE":
                masters[master]["width"] = round(float(words[1]) * units)
                masters[master]["height"] = round(float(words[3]) * units)
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = "OBS"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin and layer == "M1":
                box = db.Box(*[round(float(value) * units) for value in words[1:5]])
                masters[master]["shapes"].setdefault(pin, db.Region()).insert(box)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = pin = None
    return masters


def placed(master, x, y, orient):
    """Each pin's first-metal shapes of a master placed with its lower left corner at x, y."""
    width, height = master["width"], master["height"]
    transforms = {
        "N": db.Trans(0, False, x, y),
        "FS": db.Trans(db.Trans.M0, x, y + height),
        "FN": db.Trans(db.Trans.M90, x + width, y),
        "S": db.Trans(db.Trans.R180, x + width, y + height),
    }
    if orient not in transforms:
        raise SystemExit(f"orientation {orient} is not handled")
    return {pin: region.transformed(transforms[orient]) for pin, region in master["shapes"].items()}


def read_def(path, names):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text[start:end]):
        if match.group(1) in names:
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    vias = {}
    nets = {}
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    for statement in text[start:end].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        wanted = [(inst, pin) for inst, pin in connections if inst in names]
        if not wanted:
            continue
        points = [(int(x), int(y)) for x, y in re.findall(r"M1\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+VIA12", statement)]
        for inst, pin in wanted:
            vias.setdefault(inst, {})[pin] = points
            nets.setdefault(inst, set()).add(head.group(1))
    return units, components, vias, nets


def near_clocks(def_file, tech_lef, band_um, wanted):
    """The wanted nets with a wire or via within the band around a clock wire."""
    rules = read_layers(tech_lef)
    units, segments = read_routes(def_file)
    band = round(band_um * units)
    bin_size = 1000
    bins = {}

    def box_of(layer, x0, y0, x1, y1, grow):
        half = round(rules[layer]["width"] * units / 2) if (x0, y0) != (x1, y1) else round(0.06 * units)
        return (min(x0, x1) - half - grow, min(y0, y1) - half - grow, max(x0, x1) + half + grow,
                max(y0, y1) + half + grow)

    for net, layer, x0, y0, x1, y1, clock in segments:
        if clock and layer in rules:
            box = box_of(layer, x0, y0, x1, y1, band)
            for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
                for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                    bins.setdefault((layer, bx, by), []).append(box)
    near = set()
    for net, layer, x0, y0, x1, y1, clock in segments:
        if clock or net not in wanted or net in near or layer not in rules:
            continue
        box = box_of(layer, x0, y0, x1, y1, 0)
        hit = False
        for bx in range(box[0] // bin_size, box[2] // bin_size + 1):
            for by in range(box[1] // bin_size, box[3] // bin_size + 1):
                for other in bins.get((layer, bx, by), ()):
                    if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                        hit = True
                        break
                if hit:
                    break
            if hit:
                break
        if hit:
            near.add(net)
    return near


def same_around(old, new, points, window):
    for pin in set(old) | set(new):
        before = old.get(pin, db.Region()) & window
        after = new.get(pin, db.Region()) & window
        if not (before ^ after).is_empty():
            return False
    return True


def compatible(old_master, new_master, place, vias):
    master, x, y, orient = place
    old = placed(old_master, x, y, orient)
    new = placed(new_master, x, y, orient)
    for pin, points in vias.items():
        landed = 0
        for px, py in points:
            via = db.Box(px - VIA_HALF[0], py - VIA_HALF[1], px + VIA_HALF[0], py + VIA_HALF[1])
            if (old.get(pin, db.Region()) & db.Region(via)).is_empty():
                continue
            landed += 1
            if not same_around(old, new, [(px, py)], db.Region(via.enlarged(WINDOW, WINDOW))):
                return False
        if landed == 0:
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--candidates", required=True)
    parser.add_argument("--reroute", action="store_true", help="keep masters whose nets must be routed again")
    parser.add_argument("--tech-lef")
    parser.add_argument("--clock-band-um", type=float, default=0.0,
                        help="route again no net that comes this close to a clock wire")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = []
    with open(arguments.candidates) as handle:
        header = handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows.append(fields)
    names = {fields[0] for fields in rows}
    units, components, vias, nets = read_def(arguments.def_file, names)
    masters = read_lef(arguments.lef, units)
    missing = names - set(components)
    if missing:
        raise SystemExit(f"{arguments.def_file}: {len(missing)} candidates not placed, such as {sorted(missing)[0]}")

    # A net routed again beside a clock wire changes that clock's load, so
    # only nets clear of every clock wire are routed again.
    near = set()
    if arguments.reroute and arguments.clock_band_um > 0:
        if not arguments.tech_lef:
            raise SystemExit("--clock-band-um needs --tech-lef")
        wanted = set().union(*nets.values()) if nets else set()
        near = near_clocks(arguments.def_file, arguments.tech_lef, arguments.clock_band_um, wanted)
        print(f"{len(near)} of {len(wanted)} nets of the candidates lie within {arguments.clock_band_um} um of a clock wire")
    kept_rows = []
    moved = 0
    held = 0
    routable_nets = set()
    for fields in rows:
        name, master, choices = fields[0], fields[1], fields[2].split(",")
        place = components[name]
        if place[0] != master:
            raise SystemExit(f"{name} is a {place[0]} in the DEF, not a {master}")
        in_place = []
        rerouted = []
        for choice in choices:
            if masters[choice]["width"] == masters[master]["width"] and \
                    all((masters[choice]["shapes"].get(pin, db.Region()) ^ region).is_empty()
                        for pin, region in masters[master]["shapes"].items()):
                in_place.append(choice)
            elif masters[choice]["width"] <= masters[master]["width"] and \
                    compatible(masters[master], masters[choice], place, vias.get(name, {})):
                in_place.append(choice)
            else:
                rerouted.append(choice)
        if rerouted and nets.get(name, set()) & near:
            held += 1
            rerouted = []
            choices = in_place
        moved += len(rerouted)
        if rerouted and arguments.reroute:
            routable_nets |= nets.get(name, set())
        kept = choices if arguments.reroute else in_place
        if kept:
            kept_rows.append([name, master, ",".join(kept)] + fields[3:4] +
                             [",".join(choice for choice in kept if choice in rerouted)])
    with open(arguments.out, "w") as handle:
        handle.write(header.rstrip("\n") + "\treroute\n")
        for fields in kept_rows:
            handle.write("\t".join(fields) + "\n")
    print(f"{len(kept_rows)} of {len(rows)} candidates kept, {moved} masters whose pins the wires miss"
          f"{', kept for routing again' if arguments.reroute else ', dropped'}")
    if arguments.reroute:
        print(f"{held} candidates keep their pins, since one of their nets passes a clock wire")
        print(f"{len(routable_nets)} nets may be routed again")
    return 0


if __name__ == "__main__":
    sys.exit(main())
