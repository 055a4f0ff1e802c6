#!/usr/bin/env python3
"""Supply feed points from a routed DEF."""

import argparse
import re
import sys

NETS = ("VDD", "VSS")
CUT_LAYERS = {"TopMetal2": "TopVia2"}


def progress(text):
    print(text, file=sys.stderr)


def section(text, name):
    match = re.search(rf"^{name} .*?^END {name}", text, re.S | re.M)
    return match.group(0) if match else ""


def statements(block):
    return [part.strip() for part in block.split(";") if part.strip().startswith("-")]


def transform(point, origin, size, orient):
    # Map a point of the master into the placed instance, as DEF orients it
    x, y = point
    width, height = size
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    if orient not in ("N", "FN", "FS", "S"):
        sys.exit(f"feed_points: orientation {orient} is not handled")
    return origin[0] + x, origin[1] + y


def untransform(point, origin, size, orient):
    # Each handled orientation is its own inverse
    local = (point[0] - origin[0], point[1] - origin[1])
    return transform(local, (0, 0), size, orient)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not units or not die:
        sys.exit(f"feed_points: {path} has no units or die area")
    design = {"path": path, "dbu": int(units.group(1)), "die": [int(v) for v in die.groups()],
              "components": {}, "pins": {net: [] for net in NETS}, "straps": {net: [] for net in NETS},
              "vias": {net: [] for net in NETS}, "via_layers": {}}

    # Via definitions
    for name, layers in re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", section(text, "VIAS"), re.M):
        design["via_layers"][name] = layers.split()

    # Placed components
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, (int(x), int(y)), orient)

    # Supply pin shapes, placed
    for statement in statements(section(text, "PINS")):
        net = re.match(r"- \S+ \+ NET (\S+)", statement)
        if not net or net.group(1) not in NETS:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", statement)
        if not place or place.group(3) != "N":
            sys.exit(f"feed_points: supply pin of {net.group(1)} in {path} is not placed unrotated")
        x0, y0 = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            box = (x0 + int(x1), y0 + int(y1), x0 + int(x2), y0 + int(y2))
            design["pins"][net.group(1)].append((layer, box))

    # Special wires and vias
    for statement in statements(section(text, "SPECIALNETS")):
        net = re.match(r"- (\S+)", statement).group(1)
        if net not in NETS:
            continue
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            match = re.match(r"\s*(\S+) (\d+)(.*)", segment, re.S)
            layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            via = re.search(r"\)\s+(\S+)\s*$", rest)
            if len(points) == 1 and via:
                design["vias"][net].append((via.group(1), points[0]))
            elif len(points) == 2 and width > 0:
                design["straps"][net].append((layer, width, points[0], points[1]))
    return design


def um(value, dbu):
    return f"{value / dbu:.3f}".rstrip("0").rstrip(".")


def print_sources(design, layer, points, command):
    dbu = design["dbu"]
    print(f"# Feed points written by {command}")
    print("[power]")
    for net in NETS:
        print(f"sources.{net} = [")
        for x, y in sorted(points[net], key=lambda point: (point[0], point[1])):
            print(f'    ["{layer}", {um(x, dbu)}, {um(y, dbu)}],')
        print("]")


def strap_ends(arguments, command):
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    points = {}

    for net in NETS:
        straps = [strap for strap in design["straps"][net] if strap[0] == arguments.layer]
        horizontal = [strap for strap in straps if strap[2][1] == strap[3][1]]
        vertical = [strap for strap in straps if strap[2][0] == strap[3][0]]
        if not straps:
            sys.exit(f"feed_points: {net} has no straps on {arguments.layer} in {arguments.def_file}")
        if horizontal and vertical:
            sys.exit(f"feed_points: {net} runs both ways on {arguments.layer}; its ends are not all at the edge")

        # Take both ends of every strap, which must all reach the outermost
        points[net] = []
        for _, _, start, end in horizontal:
            west, east = sorted((start[0], end[0]))
            points[net] += [(west, start[1]), (east, start[1])]
        for _, _, start, end in vertical:
            south, north = sorted((start[1], end[1]))
            points[net] += [(start[0], south), (start[0], north)]
        axis = 0 if horizontal else 1
        low = min(point[axis] for point in points[net])
        high = max(point[axis] for point in points[net])
        inner = [point for point in points[net] if point[axis] not in (low, high)]
        if inner:
            x, y = (um(value, dbu) for value in inner[0])
            sys.exit(f"feed_points: {net} has {len(inner)} strap ends short of the outermost, such as {x}, {y}")
        edges = (die_x1, die_x2) if horizontal else (die_y1, die_y2)
        progress(f"{net}: {len(straps)} straps on {arguments.layer}, {len(points[net])} ends, "
                 f"{um(low - edges[0], dbu)} and {um(edges[1] - high, dbu)} um inside the die edge")

    print_sources(design, arguments.layer, points, command)


def crossings(arguments, command):
    top = read_def(arguments.def_file)
    block = read_def(arguments.block_def)
    if arguments.instance not in top["components"]:
        sys.exit(f"feed_points: {arguments.instance} is not placed in {arguments.def_file}")
    if top["dbu"] != block["dbu"]:
        sys.exit("feed_points: the two DEFs differ in units")
    master, origin, orient = top["components"][arguments.instance]
    size = (block["die"][2] - block["die"][0], block["die"][3] - block["die"][1])
    progress(f"{arguments.instance}: {master} at {origin} {orient}")
    points = {}

    for net in NETS:
        # Find the block's pins under the top layer
        pins = [box for layer, box in block["pins"][net]]
        pin_layers = {layer for layer, box in block["pins"][net]}
        if not pins or len(pin_layers) != 1:
            sys.exit(f"feed_points: {net} of {arguments.block_def} has no pins on one layer ({sorted(pin_layers)})")
        pin_layer = pin_layers.pop()

        # Take the top's vias from the pin layer up to the strap layer over the instance
        corner1 = transform((0, 0), origin, size, orient)
        corner2 = transform(size, origin, size, orient)
        x1, x2 = sorted((corner1[0], corner2[0]))
        y1, y2 = sorted((corner1[1], corner2[1]))
        joins = []
        for name, (x, y) in top["vias"][net]:
            layers = top["via_layers"].get(name, [])
            if layers[:1] == [pin_layer] and layers[-1:] == [arguments.layer] and x1 <= x <= x2 and y1 <= y <= y2:
                joins.append(untransform((x, y), origin, size, orient))
        if not joins:
            sys.exit(f"feed_points: no {pin_layer} to {arguments.layer} via of {net} over {arguments.instance}")

        # Check every join against the block's pins and the top's straps
        straps = [strap for strap in top["straps"][net] if strap[0] == arguments.layer]
        crossed = 0
        for layer, width, start, end in straps:
            for box in pins:
                placed = [transform(corner, origin, size, orient) for corner in ((box[0], box[1]), (box[2], box[3]))]
                px1, px2 = sorted(point[0] for point in placed)
                py1, py2 = sorted(point[1] for point in placed)
                sx1, sx2 = sorted((start[0], end[0]))
                sy1, sy2 = sorted((start[1], end[1]))
                if start[1] == end[1]:
                    sy1, sy2 = start[1] - width // 2, start[1] + width // 2
                else:
                    sx1, sx2 = start[0] - width // 2, start[0] + width // 2
                if sx1 < px2 and px1 < sx2 and sy1 < py2 and py1 < sy2:
                    crossed += 1
        for x, y in joins:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in pins):
                sys.exit(f"feed_points: via of {net} at {um(x, block['dbu'])}, {um(y, block['dbu'])} misses the pins")
        if crossed != len(joins):
            sys.exit(f"feed_points: {net} has {crossed} strap crossings over {arguments.instance} but {len(joins)} vias")
        points[net] = joins
        progress(f"{net}: {len(joins)} joins on {len(pins)} {pin_layer} pins, one at each strap crossing")

    print_sources(block, pin_layer, points, command)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    modes = parser.add_subparsers(dest="mode", required=True)
    ends = modes.add_parser("ends", help="ends of a level's top straps")
    ends.add_argument("def_file")
    ends.add_argument("--layer", default="TopMetal2")
    cross = modes.add_parser("crossings", help="joins of the top's straps to a placed block's pins")
    cross.add_argument("def_file")
    cross.add_argument("block_def")
    cross.add_argument("--instance", required=True)
    cross.add_argument("--layer", default="TopMetal2")
    arguments = parser.parse_args()

    command = "scripts/feed_points.py " + " ".join(sys.argv[1:])
    if arguments.mode == "ends":
        strap_ends(arguments, command)
    else:
        crossings(arguments, command)


if __name__ == "__main__":
    main()
