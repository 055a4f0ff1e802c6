#!/usr/bin/env python3
# Strict antenna report summary

import argparse
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_RATIOS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Rule name to the layer it judges and the property that holds its cumulative ratio
RULES = {"Ant.a": ("GatPoly", None), "Ant.c": ("Cont", None), "Ant.g": ("Activ", None),
         "Ant.h": ("Activ", None), "Ant.i": ("Activ", None)}
for metal, ratio in zip(METALS, METAL_RATIOS):
    RULES[f"Ant.b_{metal}"] = (metal, ratio)
    RULES[f"Ant.e_{metal}"] = (metal, ratio)
for via, ratio in zip(VIAS, VIA_RATIOS):
    RULES[f"Ant.d_{via}"] = (via, ratio)
    RULES[f"Ant.f_{via}"] = (via, ratio)

POLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
PIN_TEXTS = [(8, 25), (10, 25), (30, 25), (50, 25), (67, 25), (126, 25), (134, 25)]
NET_PROPERTY = 1
SEARCH_UM = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--limit", type=float, default=200.0)
parser.add_argument("--allowed", type=float, default=220.0)
args = parser.parse_args()

# Read the report and check that every rule left its category
print(f"antenna: reading {args.report}")
report = rdb.ReportDatabase("antenna")
try:
    report.load(args.report)
except Exception as error:
    sys.exit(f"FAIL cannot read {args.report}: {error}")

categories = {category.name(): category for category in report.each_category()}
missing = sorted(set(RULES) - set(categories))
if missing:
    sys.exit(f"FAIL {args.report} lacks {len(missing)} rule categories, such as {missing[:4]}")
unknown = sorted(set(categories) - set(RULES))
if unknown:
    sys.exit(f"FAIL {args.report} has categories that this summary does not know: {unknown}")
if report.top_cell_name != args.top:
    sys.exit(f"FAIL {args.report} is a report on {report.top_cell_name}, not {args.top}")

limits = {}
for name, category in categories.items():
    found = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", category.description)
    limits[name] = float(found.group(1)) if found else None


# Place every marker in the top cell's coordinates
def placements(cell):
    if cell.name() == args.top:
        return [db.DCplxTrans()]
    result = []
    for reference in cell.each_reference():
        parent = report.cell_by_id(reference.parent_cell_id)
        result += [outer * reference.trans for outer in placements(parent)]
    if not result:
        sys.exit(f"FAIL marker cell {cell.name()} is not placed in {args.top}")
    return result


markers = []
example_cells = set()
for item in report.each_item():
    rule = report.category_by_id(item.category_id()).name()
    polygons = []
    ratios = {}
    for value in item.each_value():
        if value.is_float() and value.tag_id:
            ratios[report.tag_name(value.tag_id)] = value.float()
        elif value.is_polygon():
            polygons.append(value.polygon())
        elif value.is_box():
            polygons.append(db.DPolygon(value.box()))
        else:
            sys.exit(f"FAIL unparsed marker value in {rule}: {value}")
    if not polygons:
        sys.exit(f"FAIL a marker of {rule} has no shape")
    ratio_name = RULES[rule][1]
    if ratio_name and ratio_name not in ratios:
        sys.exit(f"FAIL a marker of {rule} has no {ratio_name}")
    ratio = ratios[ratio_name] if ratio_name else None
    cell = report.cell_by_id(item.cell_id())
    if cell.name() != args.top:
        example_cells.add(cell.name())
    for trans in placements(cell):
        for polygon in polygons:
            markers.append((rule, ratio, trans * polygon))
print(f"antenna: {len(categories)} rules, {len(markers)} markers")
for name in sorted(example_cells):
    print(f"antenna: nets inside {name} are reported once, in the placement that the report gives, and stand for every placement")


# Find the instance and net of a gate from the shapes around it
def flat_shapes(layout, top, layer, box):
    index = layout.find_layer(*layer)
    if index is None:
        return []
    shapes = []
    iterator = db.RecursiveShapeIterator(layout, top, index, box)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_polygon() or shape.is_box() or shape.is_path():
            path = [element.inst().property(NET_PROPERTY) for element in iterator.path()]
            path = [name for name in path if name]
            region = db.Region(shape.polygon.transformed(iterator.trans()))
            shapes.append((region, shape.property(NET_PROPERTY), path))
        iterator.next()
    return shapes


def touching(shapes, region):
    return [entry for entry in shapes if not entry[0].interacting(region).is_empty()]


def join(entries):
    region = db.Region()
    for entry in entries:
        region += entry[0]
    return region


def grow(shapes, seed):
    reached = touching(shapes, seed)
    while True:
        grown = touching(shapes, join(reached))
        if len(grown) == len(reached):
            return reached
        reached = grown


def locate(layout, top, gate):
    box = gate.bbox().enlarged(int(SEARCH_UM / layout.dbu))
    poly = grow(flat_shapes(layout, top, POLY, box), db.Region(gate))
    instance = "/".join(poly[0][2]) if poly and poly[0][2] else top.name
    contacts = join(touching(flat_shapes(layout, top, CONT, box), join(poly)))
    metal1 = grow(flat_shapes(layout, top, METAL1, box), contacts)
    vias = join(touching(flat_shapes(layout, top, VIA1, box), join(metal1)))
    metal2 = grow(flat_shapes(layout, top, METAL2, box), vias)
    names = sorted({"/".join(path + [name]) for _, name, path in metal1 + metal2 if name})
    return instance, names


ports = {}
instance_cells = {}
layout = None
if markers:
    print(f"antenna: reading {args.gds} to name the nets")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL {args.gds} has no cell {args.top}")
    for cell in [top] + [layout.cell(index) for index in top.each_child_cell()]:
        names = set()
        for layer in PIN_TEXTS:
            index = layout.find_layer(*layer)
            if index is not None:
                names.update(shape.text_string for shape in cell.shapes(index).each() if shape.is_text())
        ports[cell.name] = names
    instance_cells = {instance.property(NET_PROPERTY): instance.cell.name for instance in top.each_inst()}


# Tell a port net of the top or of a hardened block from a net inside one level
def cause(net, instance):
    parts = (net.split(" ")[0] if net in names_found else instance).split("/")
    cell = instance_cells.get(parts[0], args.top) if len(parts) > 1 else args.top
    if parts[-1] not in ports.get(cell, set()):
        return f"inside {cell}"
    if cell != args.top:
        return f"{cell} port, across its edge"
    return f"{cell} port"


# List every marker with its gate, net and verdict
rows = []
gates = {}
names_found = set()
for rule, ratio, polygon in markers:
    key = str(polygon)
    if key not in gates:
        integer = polygon.to_itype(layout.dbu)
        gates[key] = locate(layout, top, integer)
    instance, nets = gates[key]
    center = polygon.bbox().center()
    net = " ".join(nets) if nets else f"unnamed@{instance}({center.x:.2f},{center.y:.2f})"
    if nets:
        names_found.add(net)
    limit = limits[rule]
    if ratio is None:
        verdict = "FAIL"
    elif limit == args.limit and ratio <= args.allowed:
        verdict = "allowed"
    else:
        verdict = "FAIL"
    rows.append((net, rule, RULES[rule][0], ratio, limit, center, instance, cause(net, instance), verdict))

if rows:
    print(f"{'net':32} {'rule':16} {'layer':10} {'ratio':>8} {'limit':>7}  {'place (um)':20} {'instance':28} {'cause':22} verdict")
for net, rule, layer, ratio, limit, center, instance, origin, verdict in sorted(rows, key=lambda row: (row[0], -(row[3] or 0))):
    ratio_text = f"{ratio:.1f}" if ratio is not None else "-"
    limit_text = f"{limit:.0f}" if limit is not None else "-"
    place = f"({center.x:.2f}, {center.y:.2f})"
    print(f"{net:32} {rule:16} {layer:10} {ratio_text:>8} {limit_text:>7}  {place:20} {instance:28} {origin:22} {verdict}")

# Give the worst ratio of each net by cause
failed_nets = sorted({net for net, *_, verdict in rows if verdict == "FAIL"})
worst = {}
for net, rule, layer, ratio, limit, center, instance, origin, verdict in rows:
    if net not in worst or (ratio or 0) > (worst[net][1] or 0):
        worst[net] = (origin, ratio, rule, "FAIL" if net in failed_nets else verdict)
by_cause = {}
for net, (origin, ratio, rule, verdict) in worst.items():
    by_cause.setdefault(origin, []).append((net, ratio, rule, verdict))
for origin, nets in sorted(by_cause.items()):
    print(f"antenna: {origin}: {len(nets)} nets")
    for net, ratio, rule, verdict in sorted(nets):
        ratio_text = f"{ratio:.1f}" if ratio is not None else "-"
        print(f"  {net} worst {ratio_text} ({rule}) {verdict}")

allowed_nets = sorted({net for net, *_, verdict in rows if verdict == "allowed"} - set(failed_nets))
if failed_nets:
    print(f"antenna {args.top}: FAIL, {len(failed_nets)} nets over {args.allowed:.0f} or outside the allowance, "
          f"{len(allowed_nets)} nets allowed")
    sys.exit(1)
print(f"antenna {args.top}: PASS, {len(allowed_nets)} nets allowed between {args.limit:.0f} and {args.allowed:.0f}")
