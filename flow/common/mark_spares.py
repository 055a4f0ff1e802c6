# Spare clusters marked on a layout picture

import re

import pya

# Run under klayout -zz -rd image=PNG -rd layout=DEF -rd lef=LEF [-rd patch=PATCH]
# The picture must show exactly the die, as picture.tcl draws it with
# PICTURE_DIE set, so that microns map straight to pixels. With a spare ECO
# patch, the spares that it takes into use are filled and the wires of its
# new nets are drawn.
MARGIN_PX = 4
PEN_PX = 3
USED_PX = 7

# Read the spares and new nets of the patch
used = set()
new_nets = set()
if "patch" in globals():
    with open(patch) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["spare"]:
                used.add(words[1])
            elif words[:1] == ["net"]:
                new_nets.add(words[1])

# Read the cell sizes
sizes = {}
with open(lef) as text:
    master = None
    for line in text:
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# Read the die, the spare cells and the wires of the new nets
units = None
die = None
clusters = {}
used_places = []
wires = []
net = None
layer_points = []
with open(layout) as text:
    for line in text:
        words = line.split()
        if words[:1] == ["-"] and len(words) > 1:
            net = words[1] if words[1] in new_nets else None
        if net is not None:
            points = []
            previous = None
            for found in re.finditer(r"(NEW|ROUTED)\s|\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line):
                if found.group(1):
                    if len(points) > 1:
                        wires.append(points)
                    points = []
                    previous = None
                    continue
                x = previous[0] if found.group(2) == "*" else float(found.group(2))
                y = previous[1] if found.group(3) == "*" else float(found.group(3))
                previous = (x, y)
                points.append(previous)
            if len(points) > 1:
                wires.append(points)
            if line.rstrip().endswith(";"):
                net = None
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        match = re.match(r"\s*- (spare_(c\d+)_\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \)", line)
        if match:
            name, cluster, master, x, y = match.groups()
            if master not in sizes:
                raise RuntimeError(f"mark_spares: no LEF size for {master}")
            box = clusters.setdefault(cluster, [float("inf"), float("inf"), float("-inf"), float("-inf")])
            box[0] = min(box[0], float(x))
            box[1] = min(box[1], float(y))
            box[2] = max(box[2], float(x) + sizes[master][0] * units)
            box[3] = max(box[3], float(y) + sizes[master][1] * units)
            if name in used:
                used_places.append((float(x) + sizes[master][0] * units / 2, float(y) + sizes[master][1] * units / 2))
if units is None or die is None:
    raise RuntimeError(f"mark_spares: {layout} has no units or die area")
if not clusters:
    raise RuntimeError(f"mark_spares: {layout} holds no spare cell")

# Draw a frame round each cluster
picture = pya.QImage(image)
if picture.isNull():
    raise RuntimeError(f"mark_spares: cannot read {image}")
scale_x = picture.width() / (die[2] - die[0])
scale_y = picture.height() / (die[3] - die[1])
painter = pya.QPainter(picture)
pen = pya.QPen(pya.QColor(255, 255, 0))
pen.setWidth(PEN_PX)
painter.setPen(pen)
for cluster, (x0, y0, x1, y1) in sorted(clusters.items()):
    left = int((x0 - die[0]) * scale_x) - MARGIN_PX
    top = int((die[3] - y1) * scale_y) - MARGIN_PX
    width = int((x1 - x0) * scale_x) + 2 * MARGIN_PX
    height = int((y1 - y0) * scale_y) + 2 * MARGIN_PX
    painter.drawRect(left, top, width, height)

# Fill each spare in use, and draw the new nets' wires
if used or new_nets:
    if len(used_places) != len(used) or not wires:
        raise RuntimeError(f"mark_spares: {len(used_places)} of {len(used)} spares in use and {len(wires)} new wires found in {layout}")
    wire_pen = pya.QPen(pya.QColor(255, 255, 255))
    wire_pen.setWidth(3)
    painter.setPen(wire_pen)
    for points in wires:
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            painter.drawLine(int((x0 - die[0]) * scale_x), int((die[3] - y0) * scale_y),
                             int((x1 - die[0]) * scale_x), int((die[3] - y1) * scale_y))
    painter.setPen(pya.QPen(pya.QColor(255, 0, 0)))
    for x, y in used_places:
        painter.fillRect(int((x - die[0]) * scale_x) - USED_PX // 2, int((die[3] - y) * scale_y) - USED_PX // 2,
                         USED_PX, USED_PX, pya.QColor(255, 0, 0))
painter.end()
if not picture.save(image, "PNG"):
    raise RuntimeError(f"mark_spares: cannot write {image}")
print(f"mark_spares: {len(clusters)} clusters, {len(used_places)} spares in use and {len(wires)} new wire paths marked on {image}")
