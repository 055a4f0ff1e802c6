# Spare clusters marked on a layout picture

import re

import pya

# Run under klayout -zz -rd image=PNG -rd layout=DEF -rd lef=LEF
# The picture must show exactly the die, as picture.tcl draws it with
# PICTURE_DIE set, so that microns map straight to pixels.
MARGIN_PX = 4
PEN_PX = 3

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

# Read the die and the spare cells
units = None
die = None
clusters = {}
with open(layout) as text:
    for line in text:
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
painter.end()
if not picture.save(image, "PNG"):
    raise RuntimeError(f"mark_spares: cannot write {image}")
print(f"mark_spares: {len(clusters)} clusters marked on {image}")
