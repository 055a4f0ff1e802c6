#!/usr/bin/env python3
"""Floorplan and clock targets of the final layouts"""

import argparse
import glob
import os
import re
import sys

# Partition utilization: 53% of the core, cells and SRAMs, with 3 points either
# way for the tree, hold and repair buffers that the flow adds after the
# outline is fixed (the same band as the placed check)
UTILIZATION_TARGET = 0.53
UTILIZATION_TOLERANCE = 0.03

MAX_CHANNEL_UM = 40.0

# Die aspect ratio: the requirements ask for near 1.3:1, taken here as 0.05
# either way, under 4% of the ratio
ASPECT_TARGET = 1.3
ASPECT_TOLERANCE = 0.05

# Clock arrival across the hierarchy: each partition instance's mean arrival
# within 2% of the period of the top's, the window that sign-off holds port
# registers to at each level, because the budgets of both levels count from
# one mean arrival
SKEW_SHARE = 0.02
FLAT_RUNS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
INSTANCES = ["u_path_a1", "u_path_a2", "u_path_b1", "u_path_b2"]

results = []


def record(target, limit, measured, passed, note=""):
    results.append((target, limit, measured, passed, note))
    state = "ok" if passed else "FAIL"
    print(f"  {target:42s} {limit:>20s} {measured:>22s}  {state}{'  ' + note if note else ''}")


def missing(target, text):
    record(target, "-", "missing", False, text)


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            print(f"  missing LEF {path}")
            continue
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x) / dbu, int(y) / dbu, int(count) * int(step) / dbu)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    components = []
    for item in (section.group(1).split(";") if section else []):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if len(words) >= 3:
            components.append({"name": words[1], "master": words[2],
                               "x": int(place.group(2)) / dbu if place else None,
                               "y": int(place.group(3)) / dbu if place else None,
                               "orient": place.group(4) if place else None})
    return {"die": die, "rows": rows, "components": components}


def check_utilization(def_path, lefs):
    # Cells and SRAMs over the core, without fill and decap cells
    print(f"Partition utilization from {def_path}")
    target = "partition utilization"
    limit = f"{UTILIZATION_TARGET:.0%} +- {UTILIZATION_TOLERANCE * 100:.0f} points"
    if not os.path.isfile(def_path):
        return missing(target, f"no final partition layout {def_path}")
    design = read_def(def_path)
    masters = read_lef(lefs)
    rows = design["rows"]
    if not rows or not design["components"]:
        return missing(target, f"{def_path} has no rows or no components")
    core_x0 = min(x for x, _, _ in rows)
    core_x1 = max(x + width for x, _, width in rows)
    core_y0 = min(y for _, y, _ in rows)
    core_y1 = design["die"][3] - core_y0
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
    if unknown:
        return missing(target, f"no LEF size for {', '.join(unknown[:5])}")
    cell_area = 0.0
    sram_area = 0.0
    for component in design["components"]:
        master = masters[component["master"]]
        if master["class"] == "CORE SPACER" or re.match(r"sg13g2_(fill|decap)_", component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            sram_area += area
        else:
            cell_area += area
    utilization = (cell_area + sram_area) / core_area
    print(f"  core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, cells {cell_area:.0f} um2, "
          f"SRAMs {sram_area:.0f} um2")
    record(target, limit, f"{utilization:.1%}", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE)


def check_top(def_path, lefs):
    # Die aspect ratio and the channels between the partitions
    print(f"Top floorplan from {def_path}")
    if not os.path.isfile(def_path):
        missing("die aspect ratio", f"no final top layout {def_path}")
        return missing("channel widths", f"no final top layout {def_path}")
    design = read_def(def_path)
    x0, y0, x1, y1 = design["die"]
    aspect = (x1 - x0) / (y1 - y0)
    record("die aspect ratio", f"{ASPECT_TARGET}:1 +- {ASPECT_TOLERANCE}", f"{x1 - x0:.2f} x {y1 - y0:.2f}, {aspect:.3f}:1",
           abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE)

    masters = read_lef(lefs)
    boxes = {}
    for component in design["components"]:
        if component["name"] in INSTANCES:
            if component["x"] is None or component["master"] not in masters:
                return missing("channel widths", f"{component['name']} is unplaced or has no LEF size")
            width, height = masters[component["master"]]["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[component["name"][-2:]] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    if sorted(boxes) != ["a1", "a2", "b1", "b2"]:
        return missing("channel widths", f"expected the four partitions, found {sorted(boxes)}")
    for name, west, east in (("upper", "a1", "b1"), ("lower", "a2", "b2")):
        width = boxes[east][0] - boxes[west][2]
        record(f"{name} channel width ({west} to {east})", f"0 to {MAX_CHANNEL_UM:.0f} um", f"{width:.2f} um",
               0.0 < width <= MAX_CHANNEL_UM + 1e-6)


def read_summary(path):
    values = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) == 2:
            values[words[0]] = words[1]
    return values


def check_clock(flat_dir):
    # Mean clock arrival of each level in the flat runs
    print(f"Clock across the hierarchy from {flat_dir}")
    for run in FLAT_RUNS:
        path = os.path.join(flat_dir, run, "summary.tsv")
        target = f"clock arrival across levels, {run}"
        if not os.path.isfile(path):
            missing(target, f"no flat timing summary {path}; the flat run has not been made")
            continue
        values = read_summary(path)
        keys = ["period", "unextracted", "clock_mean_top"] + [f"clock_mean_{name}" for name in INSTANCES]
        absent = [key for key in keys if key not in values]
        if absent:
            missing(target, f"{path} lacks {', '.join(absent)}")
            continue
        if values["unextracted"] != "-":
            missing(target, f"{path} was timed without parasitics of {values['unextracted']}")
            continue
        try:
            period = float(values["period"])
            top = float(values["clock_mean_top"])
            means = {name: float(values[f"clock_mean_{name}"]) for name in INSTANCES}
        except ValueError as error:
            missing(target, f"unreadable figure in {path}: {error}")
            continue
        print(f"  {run}: insertion delay to the top's registers {top:.3f} ns, to the partitions' "
              + ", ".join(f"{name[-2:]} {value:.3f}" for name, value in means.items()) + " ns")
        limit = SKEW_SHARE * period
        for name, value in means.items():
            record(f"clock arrival {name} against top, {run}", f"+- {limit * 1000:.0f} ps",
                   f"{(value - top) * 1000:+.0f} ps", abs(value - top) <= limit)


def sdc_clock_slew_limits(paths):
    # Find set_max_transition -clock_path in every constraint file
    found = []
    for path in paths:
        text = re.sub(r"\\\n", " ", open(path).read())
        for line in text.splitlines():
            code = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
                found.append((path, code.strip()))
    return found


def check_clock_slew(sdc_paths, slew_dir):
    print(f"Clock-tree slew limit in {', '.join(sdc_paths)}")
    if not sdc_paths:
        return missing("clock-tree slew", "no constraint files given")
    limits = sdc_clock_slew_limits(sdc_paths)
    if not limits:
        print("  no constraint file sets set_max_transition -clock_path, so clock-tree slew is no target here")
        return
    for path, line in limits:
        print(f"  {path}: {line}")
    reports = sorted(glob.glob(os.path.join(slew_dir, "*", "clock_slew.tsv"))) if slew_dir else []
    if not reports:
        return missing("clock-tree slew", "a clock-path slew limit is set, and no clock-tree slew report exists")
    # Each report row is pin, slew and limit in ns
    for report in reports:
        worst = None
        for line in open(report):
            words = line.split("\t")
            if len(words) >= 3 and words[0] != "pin":
                margin = float(words[2]) - float(words[1])
                worst = margin if worst is None or margin < worst else worst
        run = os.path.basename(os.path.dirname(report))
        if worst is None:
            missing(f"clock-tree slew, {run}", f"{report} has no pin")
        else:
            record(f"clock-tree slew, {run}", "within the SDC limit", f"margin {worst * 1000:.0f} ps", worst >= 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--path-def", required=True, help="final partition DEF")
    parser.add_argument("--path-lef", nargs="+", required=True, help="cell and SRAM LEFs")
    parser.add_argument("--top-def", required=True, help="final top DEF")
    parser.add_argument("--top-lef", nargs="+", required=True, help="LEF with the partition abstract")
    parser.add_argument("--flat", required=True, help="folder of the flat timing runs")
    parser.add_argument("--sdc", nargs="+", default=[], help="every constraint file of both levels")
    parser.add_argument("--clock-slew", help="folder of clock-tree slew reports, one per corner and mode")
    args = parser.parse_args()

    print("check_targets")
    check_utilization(args.path_def, args.path_lef)
    check_top(args.top_def, args.top_lef)
    check_clock(args.flat)
    check_clock_slew(args.sdc, args.clock_slew)

    # Give the verdict
    failed = [result for result in results if not result[3]]
    print(f"check_targets: {len(results)} targets, {len(failed)} missed or missing")
    for target, _, measured, _, note in failed:
        print(f"FAIL {target}: {measured}{', ' + note if note else ''}")
    print(f"check_targets: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
