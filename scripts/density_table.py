#!/usr/bin/env python3
# Metal density table from the kit's density deck

import argparse
import json
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

# Layer, its window rules (all windows, over the maximum), its global rules (under, over)
# and the rule values that hold the limits
LAYERS = [
    ("Activ", ("AFil.g2", "AFil.g3"), ("AFil.g", "AFil.g1"), ("AFil_g2", "AFil_g3"), ("AFil_g", "AFil_g1")),
    ("GatPoly", None, ("GFil.g", None), None, ("GFil_g", None)),
    ("Metal1", ("M1Fil.h", "M1Fil.k"), ("M1.j", "M1.k"), ("MFil_h", "MFil_k"), ("M1_j", "M1_k")),
]
for number in range(2, 6):
    LAYERS.append((f"Metal{number}", (f"M{number}Fil.h", f"M{number}Fil.k"), (f"M{number}.j", f"M{number}.k"),
                   ("MFil_h", "MFil_k"), ("Mn_j", "Mn_k")))
LAYERS += [
    ("TopMetal1", None, ("TM1.c", "TM1.d"), None, ("TM1_c", "TM1_d")),
    ("TopMetal2", None, ("TM2.c", "TM2.d"), None, ("TM2_c", "TM2_d")),
    ("LBE", None, (None, "LBE.i"), None, (None, "LBE_i")),
]
SLIT_RULES = [f"Slt.i_{name}" for name in ("M1", "M2", "M3", "M4", "M5", "TM1", "TM2")]
WINDOW_SIZE_RULE = "MFil_h_w"

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--rules", nargs="+", required=True, help="the kit's rule files, the one that takes precedence last")
parser.add_argument("--top", required=True)
parser.add_argument("--table", required=True)
args = parser.parse_args()

# Take the limits as the deck merges them
rules = {}
for path in args.rules:
    with open(path) as file:
        rules.update(json.load(file)["drc_rules"])


def percent(name):
    return 100.0 * float(rules[name]) if name else None


# Read the deck's own figures from its log
print(f"density: reading {args.log}")
with open(args.log, encoding="utf-8", errors="replace") as file:
    log = file.read()
if "KLayout DRC run for density table completed" not in log:
    sys.exit(f"FAIL {args.log} does not show a finished density run")
found = re.search(r"Using bbox \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\) for density window origin", log)
if not found:
    sys.exit(f"FAIL {args.log} gives no outline")
left, bottom, right, top = (float(value) for value in found.groups())
global_density = {}
for name, value in re.findall(r": (\w+)\s+Density % =\s*([\d.]+)%", log):
    global_density[name] = float(value)
missing = [layer[0] for layer in LAYERS if layer[0] not in global_density]
if missing:
    sys.exit(f"FAIL {args.log} gives no global density for {missing}")

# Read every marker of the report
print(f"density: reading {args.report}")
report = rdb.ReportDatabase("density")
try:
    report.load(args.report)
except Exception as error:
    sys.exit(f"FAIL cannot read {args.report}: {error}")
if report.top_cell_name != args.top:
    sys.exit(f"FAIL {args.report} is a report on {report.top_cell_name}, not {args.top}")

markers = {}
for item in report.each_item():
    rule = report.category_by_id(item.category_id()).name()
    fields = {}
    for value in item.each_value():
        if value.is_polygon() or value.is_box() or value.is_edge_pair():
            continue
        if not value.is_string():
            sys.exit(f"FAIL unparsed value in {rule}: {value}")
        text = value.string()
        if text in ("Local Density Window Violation", "Global Density Violation"):
            continue
        pair = re.fullmatch(r"(\w+)\s*: (.*)", text)
        if not pair:
            sys.exit(f"FAIL unparsed line in {rule}: {text}")
        fields[pair.group(1)] = pair.group(2)
    markers.setdefault(rule, []).append(fields)
known = {rule for layer in LAYERS for group in (layer[1], layer[2]) if group for rule in group if rule}
unknown = sorted(set(markers) - known - set(SLIT_RULES))
if unknown:
    sys.exit(f"FAIL {args.report} has rules that this table does not know: {unknown}")


def window_ratios(rule):
    ratios = {}
    for fields in markers.get(rule, []):
        if "window_bbox_um" not in fields or "ratio_percent" not in fields:
            sys.exit(f"FAIL a window of {rule} lacks its outline or ratio")
        ratios[fields["window_bbox_um"]] = float(fields["ratio_percent"])
    return ratios


# Tabulate each layer
failures = []
notes = []
window_counts = set()
rows = []
for name, window_rules, global_rules, window_limits, global_limits in LAYERS:
    row = {"layer": name, "global": global_density[name]}
    low, high = (percent(limit) for limit in global_limits)
    row["global_limits"] = (low, high)
    if low is not None and global_density[name] < low:
        row["global_note"] = "under"
    if high is not None and global_density[name] > high:
        row["global_note"] = "OVER"
        failures.append(f"{name} global density {global_density[name]:.2f}% over {high:.2f}%")
    if global_rules[1] and bool(markers.get(global_rules[1])) != (high is not None and global_density[name] > high):
        failures.append(f"{name}: the deck's {global_rules[1]} marker does not match the global density in its log")
    if window_rules:
        minimum, maximum = (percent(limit) for limit in window_limits)
        every = window_ratios(window_rules[0])
        over = window_ratios(window_rules[1])
        window_counts.add(len(every))
        under = sum(1 for ratio in every.values() if ratio < minimum)
        counted_over = sum(1 for ratio in every.values() if ratio >= maximum)
        if counted_over != len(over) or any(key not in every for key in over):
            failures.append(f"{name}: the deck's {len(over)} windows over {maximum:.0f}% do not match "
                            f"the {counted_over} found among all windows")
        for key, ratio in over.items():
            failures.append(f"{name} window {key} at {ratio:.2f}% over {maximum:.0f}%")
        row.update(windows=len(every), under=under, over=len(over), window_limits=(minimum, maximum))
        if every:
            ratios = list(every.values())
            row.update(min=min(ratios), mean=sum(ratios) / len(ratios), max=max(ratios))
            lowest = min(every, key=every.get)
            row["lowest_window"] = lowest
    rows.append(row)

# Tell a missing window pass apart from an outline smaller than one window
window_size = float(rules[WINDOW_SIZE_RULE])
outline = f"{right - left:.2f} x {top - bottom:.2f} um"
if len(window_counts) != 1:
    failures.append(f"the window layers have different window counts: {sorted(window_counts)}")
elif window_counts == {0}:
    if right - left >= window_size and top - bottom >= window_size:
        failures.append(f"the deck measured no window on an outline of {outline}")
    else:
        notes.append(f"No {window_size:.0f} um window fits the outline of {outline}, so the deck measures no window.")

for rule in SLIT_RULES:
    for fields in markers.get(rule, []):
        failures.append(f"{rule}: a metal plate wider than 35 um with too few slits")


def number(value, width=7):
    return f"{value:{width}.2f}" if value is not None else f"{'-':>{width}}"


def limits(pair):
    low, high = pair
    return f"{number(low, 6)} {number(high, 6)}"


lines = [
    f"Density of {args.top}, outline {outline}, windows of {window_size:.0f} um, from the kit's density deck",
    "",
    f"{'layer':10} {'windows':>7} {'min %':>7} {'mean %':>7} {'max %':>7} {'under':>5} {'over':>5} "
    f"{'window min/max %':>16} {'global %':>8} {'global min/max %':>16}",
]
for row in rows:
    window_part = (f"{row['windows']:>7} {number(row.get('min'))} {number(row.get('mean'))} {number(row.get('max'))} "
                   f"{row['under']:>5} {row['over']:>5} {limits(row['window_limits']):>16}"
                   if "windows" in row else f"{'-':>7} {'-':>7} {'-':>7} {'-':>7} {'-':>5} {'-':>5} {'no window rule':>16}")
    note = row.get("global_note", "")
    lines.append(f"{row['layer']:10} {window_part} {number(row['global'], 8)} {limits(row['global_limits']):>16} {note}".rstrip())
lines.append("")
lines += notes
for row in rows:
    if row.get("under"):
        lines.append(f"{row['layer']}: {row['under']} of {row['windows']} windows under {row['window_limits'][0]:.0f}%, "
                     f"the lowest {row['min']:.2f}% at {row['lowest_window']}")
for failure in failures:
    lines.append(f"FAIL {failure}")
verdict = "FAIL" if failures else "PASS"
lines.append(f"density {args.top}: {verdict}, {len(failures)} findings over a maximum or not measured")

with open(args.table, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
