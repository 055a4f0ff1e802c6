#!/usr/bin/env python3
"""Spare cells of a placed level"""

import argparse
import contextlib
import io
import math
import os
import re
import sys
import tempfile
import time

SPARE_PREFIX = "spare_"
CLUSTER = re.compile(r"spare_(c\d+)_\S+$")
KIND = re.compile(r"spare_c\d+_(\w+?)_\d+$")
FILL = re.compile(r"sg13g2_fill_")
MAX_TIE_LOADS = 8
TIED_FLOP_PINS = ("D", "RESET_B")
CHAIN_FLOP_PINS = ("CLK", "SCD", "SCE", "Q")
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TURNED = ("E", "W", "FE", "FW")
SUPPLY = ("POWER", "GROUND")
SHOWN = 10


class Report:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")

    def fail_each(self, texts):
        for text in texts[:SHOWN]:
            self.fail(text)
        if len(texts) > SHOWN:
            self.fail(f"{len(texts) - SHOWN} more faults like the ones above")


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items() if way == direction and use not in SUPPLY]


class Library:
    """LEF macros and sites, and the register and tie cells of a Liberty file."""

    def __init__(self, lef_paths, liberty_path):
        started = time.time()
        self.problems = []
        self.macros = {}
        self.sites = {}
        self.registers = set()
        self.ties = {}
        for path in lef_paths:
            self.read_lef(path)
        self.read_liberty(liberty_path)
        print(f"check_spares: read {len(lef_paths)} LEF files ({len(self.macros)} macros) and the Liberty file "
              f"({len(self.registers)} register cells, {len(self.ties)} tie cells) in {time.time() - started:.1f} s")

    def read_lef(self, path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            self.problems.append(f"LEF {path} is missing or empty")
            return
        macro = site = pin = None
        skipping = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                try:
                    if skipping:
                        skipping = words != ["END", "PROPERTYDEFINITIONS"]
                    elif pin is not None:
                        if key == "DIRECTION":
                            macro.pins[pin][0] = words[1]
                        elif key == "USE":
                            macro.pins[pin][1] = words[1]
                        elif words == ["END", pin]:
                            pin = None
                    elif macro is not None:
                        if key == "CLASS":
                            macro.kind = words[1]
                        elif key == "SIZE":
                            macro.width, macro.height = float(words[1]), float(words[3])
                        elif key == "PIN" and len(words) == 2:
                            pin = words[1]
                            macro.pins[pin] = ["", "SIGNAL"]
                        elif words == ["END", macro.name]:
                            macro = None
                    elif site is not None:
                        if key == "SIZE":
                            self.sites[site] = (float(words[1]), float(words[3]))
                        elif words == ["END", site]:
                            site = None
                    elif key == "PROPERTYDEFINITIONS":
                        skipping = True
                    elif key == "MACRO" and len(words) == 2:
                        macro = self.macros[words[1]] = Macro(words[1])
                    elif key == "SITE" and len(words) == 2:
                        site = words[1]
                except (IndexError, ValueError):
                    self.problems.append(f"cannot parse LEF {path} at line {number}: {line.strip()}")
        if macro is not None or site is not None:
            self.problems.append(f"LEF {path} ends inside {macro.name if macro else site}")

    def read_liberty(self, path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            self.problems.append(f"Liberty {path} is missing or empty")
            return
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        item = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^";\n]*?)"?\s*;')
        groups = []
        pins = {}
        cell = pin = None
        for match in item.finditer(text):
            group, name, close, key, value = match.groups()
            if group:
                groups.append(group)
                name = name.strip().strip('"')
                if group == "cell" and len(groups) == 2:
                    cell = name
                    pins[cell] = {}
                elif group == "pin" and len(groups) == 3 and cell:
                    pin = name
                    pins[cell][pin] = {}
                elif group == "ff" and cell:
                    self.registers.add(cell)
            elif close:
                if not groups:
                    self.problems.append(f"Liberty {path} closes more groups than it opens")
                    return
                groups.pop()
                if len(groups) < 3:
                    pin = None
                if len(groups) < 2:
                    cell = None
            elif pin is not None and len(groups) == 3 and key in ("direction", "function"):
                pins[cell][pin][key] = value.strip()
        if groups:
            self.problems.append(f"Liberty {path} ends inside a {groups[-1]} group")
        if not pins:
            self.problems.append(f"Liberty {path} holds no cell")

        # Take cells whose every pin is an output of constant value as ties
        for cell, cell_pins in pins.items():
            values = [attributes.get("function") for attributes in cell_pins.values()
                      if attributes.get("direction") == "output"]
            if values and len(values) == len(cell_pins) and all(value in ("0", "1") for value in values):
                self.ties[cell] = values[0]


class Component:
    __slots__ = ("master", "status", "x", "y", "orient", "first", "last")

    def __init__(self, master, status, x, y, orient, first, last):
        self.master, self.status, self.x, self.y, self.orient = master, status, x, y, orient
        self.first, self.last = first, last


class Design:
    def __init__(self, path, lines):
        self.path = path
        self.lines = lines
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.net_lines = {}
        self.pin_net = {}
        self.declared = {}
        self.count_lines = {}
        self.end_lines = {}


def split_line(line):
    words = line.split()
    if words and words[-1].endswith(";") and words[-1] != ";":
        words[-1:] = [words[-1][:-1], ";"]
    return words


def parse_row(words):
    try:
        row = {"site": words[2], "x": int(words[3]), "y": int(words[4]), "across": 1, "up": 1, "step_x": 0, "step_y": 0}
        if words[5] not in ORIENTATIONS:
            return None
        if words[6] == "DO":
            if words[8] != "BY":
                return None
            row["across"], row["up"] = int(words[7]), int(words[9])
            if words[10] == "STEP":
                row["step_x"], row["step_y"] = int(words[11]), int(words[12])
        return row
    except (IndexError, ValueError):
        return None


def add_component(design, tokens, first, last):
    if len(tokens) < 3 or tokens[2] in ("+", "(", ")"):
        return False
    name, master = tokens[1], tokens[2]
    status = x = y = orient = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            return False
        key = tokens[index + 1]
        if key in PLACEMENTS:
            place = tokens[index + 2:index + 7]
            if status or len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                return False
            try:
                x, y = int(place[1]), int(place[2])
            except ValueError:
                return False
            status, orient = key, place[4]
            index += 7
        elif key == "UNPLACED":
            if status:
                return False
            status = key
            index += 2
        else:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    if name in design.components:
        return False
    design.components[name] = Component(master, status or "UNPLACED", x, y, orient, first, last)
    return True


def add_net(design, tokens, first, last):
    if len(tokens) < 2 or tokens[1] in ("(", ")", "+"):
        return False
    name = tokens[1]
    members = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "(" or index + 3 >= len(tokens):
            return False
        instance, pin = tokens[index + 1], tokens[index + 2]
        if instance in ("(", ")", "+") or pin in ("(", ")", "+"):
            return False
        index += 3
        if tokens[index] == "+":
            while index < len(tokens) and tokens[index] != ")":
                index += 1
        if index >= len(tokens) or tokens[index] != ")":
            return False
        index += 1
        members.append((instance, pin))
    if name in design.nets:
        return False
    design.nets[name] = members
    design.net_lines[name] = (first, last)
    for member in members:
        design.pin_net[member] = name
    return True


def net_header(words, depth):
    """Split a line of a net into its connection words and whether the connections end there."""
    for index, word in enumerate(words):
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif depth == 0 and word in ("+", ";"):
            return words[:index], True, depth
    return words, False, depth


def read_def(path, report):
    if not os.path.isfile(path):
        report.fail(f"DEF {path} is missing")
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not any(line.strip() for line in lines):
        report.fail(f"DEF {path} is empty")
        return None
    design = Design(path, lines)
    section = None
    statement = []
    first = depth = 0
    routing = False
    bad = []
    for index, line in enumerate(lines):
        # Skip the wiring of a net
        if routing:
            if line.rstrip().endswith(";"):
                routing = False
            continue
        words = split_line(line)
        if not words:
            continue

        # Read headers, units and rows outside the two sections
        if section is None:
            key = words[0]
            if key in ("COMPONENTS", "NETS"):
                section = key
                design.count_lines[key] = index
                design.declared[key] = int(words[1]) if len(words) == 3 and words[1].isdigit() else None
                if design.declared[key] is None:
                    bad.append(f"cannot parse the {key} header at line {index + 1}")
            elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design.units = int(words[3]) if len(words) > 3 and words[3].isdigit() else None
            elif key == "ROW":
                row = parse_row(words)
                if row is None:
                    bad.append(f"cannot parse row at line {index + 1}: {line.strip()}")
                else:
                    design.rows.append(row)
            continue
        if words[:2] == ["END", section]:
            design.end_lines[section] = index
            if statement:
                bad.append(f"cannot parse {section[:-1].lower()} at line {first + 1}: no ';' before END {section}")
            statement, section = [], None
            continue
        if not statement:
            first = index
            depth = 0
            if words[0] != "-":
                bad.append(f"cannot parse {section[:-1].lower()} at line {index + 1}: {line.strip()[:100]}")
                continue

        # Collect a component up to its ';'
        if section == "COMPONENTS":
            statement += words
            if words[-1] == ";":
                if not add_component(design, statement[:-1], first, index):
                    bad.append(f"cannot parse component at line {first + 1}: {lines[first].strip()[:100]}")
                statement = []
            continue

        # Collect a net's connections up to its first attribute, then skip the rest
        connections, ended, depth = net_header(words, depth)
        statement += connections
        if not ended:
            continue
        if not add_net(design, statement, first, index):
            bad.append(f"cannot parse net at line {first + 1}: {lines[first].strip()[:100]}")
        statement = []
        if words[-1] != ";":
            routing = True
    if section is not None:
        bad.append(f"the {section} section has no END")
    report.fail_each(bad)
    return design


def short_name(master):
    return re.sub(r"^sg13g2_|_\d+$", "", master)


def box_of(component, macro, units):
    width, height = round(macro.width * units), round(macro.height * units)
    if component.orient in TURNED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def inside(one, other):
    return other[0] <= one[0] and one[2] <= other[2] and other[1] <= one[1] and one[3] <= other[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def survey(design, library, mix):
    """Group the cells under the spare prefix by cluster and find the complete clusters."""
    clusters = {}
    unnamed = []
    for name, component in design.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = CLUSTER.match(name)
        if not match:
            unnamed.append(name)
            continue
        cluster = clusters.setdefault(match.group(1), {"spares": [], "ties": []})
        cluster["ties" if component.master in library.ties else "spares"].append(name)
    complete = []
    for key in sorted(clusters):
        counts = {}
        for name in clusters[key]["spares"]:
            master = design.components[name].master
            counts[master] = counts.get(master, 0) + 1
        clusters[key]["counts"] = counts
        clusters[key]["short"] = [(master, counts.get(master, 0), need) for master, need in mix.items()
                                  if counts.get(master, 0) < need]
        if not clusters[key]["short"]:
            complete.append(key)
    return clusters, complete, unnamed


def register_reach(design, boxes, library, clusters, complete, centres, taken):
    """Give the registers, the complete clusters with no spare taken, and each register's distance to the nearest of them.

    Spare flops taken into use count as registers. Distances are in um, from
    a register's centre to a cluster's centre, as (distance, register,
    cluster); the list is empty where no such cluster is left.
    """
    components = design.components
    registers = [name for name, c in components.items() if c.master in library.registers
                 and (not name.startswith(SPARE_PREFIX) or name in taken) and name in boxes]
    free = [key for key in complete if not any(name in taken for name in clusters[key]["spares"])]
    reach = [(key, centres[key]) for key in free if key in centres]
    distances = []
    if reach:
        for name in registers:
            x, y = centre(boxes[name])
            distance, key = min((math.hypot(x - cx, y - cy) / design.units, key) for key, (cx, cy) in reach)
            distances.append((distance, name, key))
    return registers, free, distances


def cluster_bounds(boxes, cluster):
    """Give the box round a cluster's placed spares, in DEF units, or None where none is placed."""
    cells = [boxes[name] for name in cluster["spares"] if name in boxes]
    if not cells:
        return None
    return (min(b[0] for b in cells), min(b[1] for b in cells), max(b[2] for b in cells), max(b[3] for b in cells))


def box_centres(boxes, clusters):
    """Give the centre of the box round each cluster's spares, in DEF units."""
    centres = {}
    for key, cluster in sorted(clusters.items()):
        bounds = cluster_bounds(boxes, cluster)
        if bounds:
            centres[key] = centre(bounds)
    return centres


def check(def_path, library, options, mix):
    report = Report()
    level = options.level or os.path.basename(def_path)
    print(f"check_spares: {level}, {def_path}")
    for problem in library.problems:
        report.fail(problem)
    started = time.time()
    design = read_def(def_path, report)
    if design is None:
        return finish(report, level, None), None
    components = design.components
    print(f"  read {len(components)} components, {len(design.nets)} nets and {len(design.rows)} rows "
          f"in {time.time() - started:.1f} s")

    # Hold the sections to their headers
    if "COMPONENTS" not in design.declared:
        report.fail("the DEF has no COMPONENTS section")
    elif not components:
        report.fail("the COMPONENTS section holds no component")
    elif design.declared["COMPONENTS"] != len(components):
        report.fail(f"the COMPONENTS section declares {design.declared['COMPONENTS']} components, {len(components)} were read")
    if "NETS" not in design.declared:
        report.fail("the DEF has no NETS section")
    elif design.declared["NETS"] != len(design.nets):
        report.fail(f"the NETS section declares {design.declared['NETS']} nets, {len(design.nets)} were read")
    if not design.units:
        report.fail("the DEF gives no UNITS DISTANCE MICRONS")
        return finish(report, level, None), design
    units = design.units
    strangers = sorted({instance for instance, _ in design.pin_net if instance != "PIN" and instance not in components})
    report.fail_each([f"a net names the component {name}, which the COMPONENTS section lacks" for name in strangers])

    # Sort components by master and placement
    unknown = sorted({c.master for c in components.values() if c.master not in library.macros
                      or library.macros[c.master].width is None})
    report.fail_each([f"no LEF macro with a size for {master}" for master in unknown])
    unplaced = sorted(name for name, c in components.items() if c.status == "UNPLACED")
    if unplaced:
        report.fail(f"{len(unplaced)} component{' is' if len(unplaced) == 1 else 's are'} unplaced, "
                    f"first {unplaced[0]}")
    boxes = {name: box_of(c, library.macros[c.master], units) for name, c in components.items()
             if c.status != "UNPLACED" and c.master in library.macros and library.macros[c.master].width is not None}
    placed = [name for name, c in components.items() if not FILL.match(c.master)]

    # Count spares and ties by master
    clusters, complete, unnamed = survey(design, library, mix)
    report.fail_each([f"spare cell {name} names no cluster (c<NN> after {SPARE_PREFIX})" for name in unnamed])
    spares = [name for cluster in clusters.values() for name in cluster["spares"]]
    ties = [name for cluster in clusters.values() for name in cluster["ties"]]
    masters = {}
    for name in spares:
        master = components[name].master
        masters[master] = masters.get(master, 0) + 1
    print("Spare cells")
    print(f"  {'master':24s} {'count':>6s} {'per cluster':>12s}")
    for master in list(mix) + sorted(set(masters) - set(mix)):
        print(f"  {master:24s} {masters.get(master, 0):6d} {mix.get(master, '-'):>12}")
    print(f"  {'spares':24s} {len(spares):6d} {sum(mix.values()):12d}")
    print(f"  {'tie cells':24s} {len(ties):6d}")
    if not spares:
        report.fail(f"no spare cell under the prefix {SPARE_PREFIX}")
    missing = [master for master in mix if master not in library.macros]
    report.fail_each([f"the mix names {master}, which no LEF holds" for master in missing])

    # Sort the spares into those taken into use and those still free
    taken = {}
    if options.in_use:
        taken = taken_spares(design, library, spares, find_tie_nets(design, library))
        print("Use of the spares")
        print(f"  {'master':24s} {'in use':>6s} {'free':>6s}")
        for master in list(mix) + sorted(set(masters) - set(mix)):
            used = sum(components[name].master == master for name in taken)
            print(f"  {master:24s} {used:6d} {masters.get(master, 0) - used:6d}")
        print(f"  {'spares':24s} {len(taken):6d} {len(spares) - len(taken):6d}")
        for name, pins in taken.items():
            print(f"  {name:24s} {components[name].master:18s} {', '.join(pins)}")

    # Describe each cluster and judge it against the mix
    print("Clusters")
    print(f"  {'cluster':8s} {'spares':>6s} {'ties':>5s}  {'centre (um)':22s} {'extent (um)':16s} state")
    centres = {}
    for key, cluster in sorted(clusters.items()):
        bounds = cluster_bounds(boxes, cluster)
        place = extent = "-"
        if bounds:
            x, y = centre(bounds)
            centres[key] = (x, y)
            place = f"({x / units:.1f}, {y / units:.1f})"
            extent = f"{(bounds[2] - bounds[0]) / units:.1f} x {(bounds[3] - bounds[1]) / units:.1f}"
        state = "complete" if key in complete else "short of " + ", ".join(
            f"{master} ({have} of {need})" for master, have, need in cluster["short"])
        used = sum(name in taken for name in cluster["spares"])
        if used:
            state += f", {used} in use"
        print(f"  {key:8s} {len(cluster['spares']):6d} {len(cluster['ties']):5d}  {place:22s} {extent:16s} {state}")
        extra = sorted(set(cluster["counts"]) - set(mix))
        if extra:
            print(f"  {'':8s} also holds {', '.join(extra)}, which the mix does not name")
    print(f"  {len(clusters)} clusters found, {len(complete)} complete")
    for key, cluster in sorted(clusters.items()):
        if key not in complete:
            report.fail(f"cluster {key} is incomplete: " + ", ".join(
                f"{master} {have} of {need}" for master, have, need in cluster["short"]))

    # Share of spares among placed cells
    print("Share")
    low, high = options.share
    share = len(spares) / len(placed) if placed else 0.0
    state = "ok" if low <= share <= high else "FAIL"
    print(f"  {len(spares)} spares of {len(placed)} placed cells (fill excluded): {share:.2%}, "
          f"limits {low:.2%} to {high:.2%}  {state}")
    if state != "ok":
        report.fail(f"the spare share {share:.2%} lies outside {low:.2%} to {high:.2%}")

    # Distance from each register to the nearest complete cluster
    print("Registers")
    registers, free, distances = register_reach(design, boxes, library, clusters, complete, centres, taken)
    reach = [key for key in free if key in centres]
    target = "complete free cluster" if options.in_use else "complete cluster"
    limit = options.max_distance
    farthest = None
    if options.in_use:
        flops = sum(name.startswith(SPARE_PREFIX) for name in registers)
        print(f"  {len(free)} complete free clusters; spare flops in use, counted as registers: {flops}")
    if not registers:
        report.fail("no register found (no component whose master has an ff group in the Liberty file)")
    elif not reach:
        report.fail(f"no {target} to measure the {len(registers)} registers against")
    else:
        beyond = 0
        for distance, name, key in distances:
            beyond += distance > limit
            if farthest is None or distance > farthest[0]:
                farthest = (distance, name, key)
        state = "ok" if not beyond else "FAIL"
        print(f"  {len(registers)} registers, farthest {farthest[1]} at {farthest[0]:.1f} um from cluster "
              f"{farthest[2]}, limit {limit:g} um  {state}")
        if beyond:
            report.fail(f"{beyond} register{' is' if beyond == 1 else 's are'} farther than {limit:g} um from a "
                        f"{target}, farthest {farthest[1]} at {farthest[0]:.1f} um from {farthest[2]}")

    # Keep spares and their ties off blocks and inside rows
    print("Keep-outs")
    blocks = [name for name, c in components.items() if name in boxes and library.macros[c.master].kind == "BLOCK"]
    rows = []
    for site in sorted({row["site"] for row in design.rows} - set(library.sites)):
        report.fail(f"row site {site} has no size in the LEF files")
    for row in design.rows:
        if row["site"] not in library.sites:
            continue
        width, height = (round(v * units) for v in library.sites[row["site"]])
        rows.append((row["x"], row["y"], row["x"] + (row["across"] - 1) * row["step_x"] + width,
                     row["y"] + (row["up"] - 1) * row["step_y"] + height))
    if not design.rows:
        report.fail("the DEF has no ROW")
    checked = [name for name in spares + ties if name in boxes]
    on_blocks = []
    outside = []
    for name in sorted(checked):
        cell = boxes[name]
        on_blocks += [f"{name} overlaps block {block}" for block in blocks if overlaps(cell, boxes[block])]
        if rows and not any(inside(cell, row) for row in rows):
            outside.append(f"{name} at ({cell[0] / units:.2f}, {cell[1] / units:.2f}) lies outside every row")
    print(f"  checked {len(checked)} spare and tie cells against {len(blocks)} block{'' if len(blocks) == 1 else 's'} and {len(rows)} rows: "
          f"{len(on_blocks)} overlaps, {len(outside)} outside the rows")
    report.fail_each(on_blocks)
    report.fail_each(outside)

    check_connections(design, library, spares, taken, options.in_use, report)
    usage = None
    if options.in_use:
        check_in_use(design, library, mix, taken, options.frozen, report)
        usage = (len(free), len(taken))
    return finish(report, level, (len(complete), len(spares), share, farthest, usage)), design


def find_tie_nets(design, library):
    tie_nets = {}
    for name, component in design.components.items():
        if component.master in library.ties and component.master in library.macros:
            for pin in library.macros[component.master].pins:
                net = design.pin_net.get((name, pin))
                if net is not None:
                    tie_nets.setdefault(net, []).append(name)
    return tie_nets


def design_loads(design, library, net, driver, flop):
    """Loads of an output's net, without the scan path of a spare flop's Q.

    Hold fixing can put buffers on the scan path, so the loads of any cell
    with one input and one output are followed to the next scan input.
    """
    loads = [member for member in design.nets.get(net, []) if member != driver]
    if not flop:
        return loads
    found = []
    followed = set()
    while loads:
        instance, pin = loads.pop()
        if pin == "SCD" or instance == "PIN":
            continue
        component = design.components.get(instance)
        macro = library.macros.get(component.master) if component else None
        if (macro and component.master not in library.registers and instance not in followed
                and len(macro.signal_pins("INPUT")) == 1 and len(macro.signal_pins("OUTPUT")) == 1):
            followed.add(instance)
            after = design.pin_net.get((instance, macro.signal_pins("OUTPUT")[0]))
            loads += [member for member in design.nets.get(after, []) if member[0] != instance]
            continue
        found.append((instance, pin))
    return found


def taken_spares(design, library, spares, tie_nets):
    """Map each spare taken into use to the pins that left their tie or open state."""
    taken = {}
    for name in sorted(spares):
        master = design.components[name].master
        macro = library.macros.get(master)
        if macro is None:
            continue
        flop = master in library.registers
        moved = []
        for pin, (direction, use) in sorted(macro.pins.items()):
            net = design.pin_net.get((name, pin))
            if use in SUPPLY or net is None:
                continue
            if direction == "INPUT" and net not in tie_nets and not (flop and pin in CHAIN_FLOP_PINS):
                moved.append(f"{pin} on {net}")
            elif direction == "OUTPUT":
                loads = design_loads(design, library, net, (name, pin), flop)
                if loads:
                    moved.append(f"{pin} drives {len(loads)} on {net}")
        if moved:
            taken[name] = moved
    return taken


def check_connections(design, library, spares, taken, in_use, report):
    print("Connections")
    components = design.components
    tie_nets = find_tie_nets(design, library)
    faults = []
    served = set()
    inputs = outputs = chained = 0
    for name in sorted(spares):
        master = components[name].master
        macro = library.macros.get(master)
        if macro is None:
            continue
        flop = master in library.registers
        if flop:
            absent = [pin for pin in TIED_FLOP_PINS + CHAIN_FLOP_PINS if pin not in macro.pins]
            if absent:
                faults.append(f"spare flop {name} ({master}) has no pin {', '.join(absent)}")
        for pin, (direction, use) in sorted(macro.pins.items()):
            if use in SUPPLY:
                continue
            net = design.pin_net.get((name, pin))
            if flop and pin in CHAIN_FLOP_PINS:
                chained += 1
                if net is None or net in tie_nets:
                    faults.append(f"spare flop pin {name} {pin} is on {'no net' if net is None else 'the tie net ' + net}, "
                                  f"not on the clock, scan enable or chain")
            elif name in taken:
                if direction == "INPUT" and net is None:
                    faults.append(f"spare input {name} {pin} of a spare in use is on no net")
                elif direction == "OUTPUT" and net is not None:
                    drivers = [f"{instance} {other}" for instance, other in design.nets[net]
                               if instance != name and instance in components
                               and library.macros.get(components[instance].master)
                               and library.macros[components[instance].master].pins.get(other, [""])[0] == "OUTPUT"]
                    if drivers:
                        faults.append(f"spare output {name} {pin} shares net {net} with the driver {drivers[0]}")
            elif direction == "OUTPUT":
                outputs += 1
                if net is not None:
                    faults.append(f"spare output {name} {pin} is on net {net}")
            elif direction == "INPUT":
                inputs += 1
                if net not in tie_nets:
                    faults.append(f"spare input {name} {pin} is on no net" if net is None else
                                  f"spare input {name} {pin} is on net {net}, which no tie cell drives")
                    continue
                served.add(net)
                strangers = [tie for tie in tie_nets[net] if not tie.startswith(SPARE_PREFIX)]
                if strangers:
                    faults.append(f"spare input {name} {pin} is tied by {strangers[0]}, outside the spare prefix")
            else:
                faults.append(f"spare pin {name} {pin} has the direction '{direction}' in the LEF")

    # Loads of each tie net that serves spares, or that a spare tie drives after a change
    if in_use:
        served |= {net for net, drivers in tie_nets.items() if any(tie.startswith(SPARE_PREFIX) for tie in drivers)}
    most = 0
    for net in sorted(served):
        drivers = tie_nets[net]
        loads = len(design.nets[net]) - len(drivers)
        most = max(most, loads)
        if len(drivers) > 1:
            faults.append(f"tie net {net} has {len(drivers)} tie cells")
        if loads > MAX_TIE_LOADS:
            faults.append(f"tie net {net} drives {loads} loads, more than {MAX_TIE_LOADS}")
    print(f"  {inputs} spare inputs, {outputs} spare outputs and {chained} spare flop clock and chain pins checked; "
          f"{len(served)} tie nets serve spares, the largest with {most} loads (limit {MAX_TIE_LOADS})")
    report.fail_each(faults)


def check_in_use(design, library, mix, taken, frozen_path, report):
    print("Spares in use")
    components = design.components
    tie_nets = find_tie_nets(design, library)
    faults = []
    for name in taken:
        component = components[name]
        kind = KIND.match(name)
        named = [master for master in mix if kind and short_name(master) == kind.group(1)]
        if component.status != "FIXED":
            faults.append(f"spare in use {name} is {component.status}, not FIXED")
        if named and component.master not in named:
            faults.append(f"spare in use {name} is {component.master}, not the {named[0]} that its name calls for")
        elif not named:
            faults.append(f"spare in use {name} has a name that calls for no master of the mix")

        # Ask for a design input and a design load
        macro = library.macros[component.master]
        flop = component.master in library.registers
        inputs = [pin for pin in macro.signal_pins("INPUT") if not (flop and pin in CHAIN_FLOP_PINS)]
        outputs = macro.signal_pins("OUTPUT")
        driving = [pin for pin in outputs
                   if design_loads(design, library, design.pin_net.get((name, pin)), (name, pin), flop)]
        if not driving:
            faults.append(f"spare in use {name} takes design inputs, but its output {'/'.join(outputs)} drives nothing")
        elif all(design.pin_net.get((name, pin)) in tie_nets for pin in inputs):
            faults.append(f"spare in use {name} drives {driving[0]}, but its inputs are all tied")
    print(f"  {len(taken)} spares in use checked for placement status, master and connections")
    report.fail_each(faults)

    # Compare every spare and tie cell with the layout before the change
    started = time.time()
    frozen = read_def(frozen_path, report)
    if frozen is None:
        report.fail(f"cannot read the frozen layout {frozen_path}")
        return
    names = sorted(name for name in set(components) | set(frozen.components) if name.startswith(SPARE_PREFIX))
    if not any(name in frozen.components for name in names):
        report.fail(f"the frozen layout {frozen_path} holds no spare cell")
    faults = []
    for name in names:
        now, before = components.get(name), frozen.components.get(name)
        label = f"{name} (in use)" if name in taken else name
        if before is None:
            faults.append(f"{label} is not in the frozen layout")
        elif now is None:
            faults.append(f"{name} of the frozen layout is missing")
        elif now.master != before.master:
            faults.append(f"{label} is {now.master}, {before.master} in the frozen layout")
        elif (now.status, now.x, now.y, now.orient) != (before.status, before.x, before.y, before.orient):
            faults.append(f"{label} is {now.status} ( {now.x} {now.y} ) {now.orient}, "
                          f"{before.status} ( {before.x} {before.y} ) {before.orient} in the frozen layout")
    print(f"  compared {len(names)} spare and tie cells with the frozen layout {frozen_path} "
          f"in {time.time() - started:.1f} s: {len(faults)} differ")
    report.fail_each(faults)


def finish(report, level, figures):
    if report.failures:
        print(f"check_spares: FAIL {level}: {len(report.failures)} faults, first: {report.failures[0]}")
    else:
        complete, spares, share, farthest, usage = figures
        if usage is None:
            print(f"check_spares: PASS {level}: {complete} complete clusters, {spares} spares ({share:.2%}), "
                  f"farthest register {farthest[0]:.1f} um from a cluster")
        else:
            print(f"check_spares: PASS {level}: {complete} complete clusters, {usage[0]} of them free, "
                  f"{spares} spares ({share:.2%}), {usage[1]} in use, "
                  f"farthest register {farthest[0]:.1f} um from a complete free cluster")
    return report.failures


def parse_mix(text):
    mix = {}
    for item in text.split(","):
        match = re.fullmatch(r"\s*(\S+?)=(\d+)\s*", item)
        if not match or int(match.group(2)) < 1 or match.group(1) in mix:
            return None
        mix[match.group(1)] = int(match.group(2))
    return mix


class CannotSpoil(Exception):
    pass


class Spoiled:
    """A copy of a DEF's lines with components dropped, moved or rewired."""

    def __init__(self, design):
        self.design = design
        self.changed = {}
        self.dropped = 0
        self.added = []
        self.pins_of = {}
        for (instance, pin), net in design.pin_net.items():
            self.pins_of.setdefault(instance, []).append((pin, net))

    def line(self, index):
        return self.changed.get(index, self.design.lines[index])

    def edit(self, first, last, pattern, replacement):
        for index in range(first, last + 1):
            line = self.line(index)
            if line is not None and re.search(pattern, line):
                self.changed[index] = re.sub(pattern, replacement, line, count=1)
                return
        raise CannotSpoil(f"no line from {first + 1} to {last + 1} matches {pattern}")

    def drop(self, name, unlink=True):
        component = self.design.components[name]
        for index in range(component.first, component.last + 1):
            self.changed[index] = None
        self.dropped += 1
        if unlink:
            for pin, net in self.pins_of.get(name, []):
                self.unlink(net, name, pin)

    def unlink(self, net, instance, pin):
        first, last = self.design.net_lines[net]
        self.edit(first, last, r"\( " + re.escape(instance) + " " + re.escape(pin) + r" \) ?", "")

    def link(self, net, instance, pin):
        first, _ = self.design.net_lines[net]
        self.edit(first, first, r"(- " + re.escape(net) + r")(\s|$)",
                         lambda match: f"{match.group(1)} ( {instance} {pin} ){match.group(2)}")

    def add_net(self, net, members):
        self.added.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in members)
                          + " + USE SIGNAL ;")

    def move(self, name, dx, dy):
        component = self.design.components[name]
        self.edit(component.first, component.last, r"(\+ (?:PLACED|FIXED|FIRM|COVER) \( )(-?\d+) (-?\d+)",
                         lambda match: f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy}")

    def text(self):
        lines = []
        count_line = self.design.count_lines.get("COMPONENTS")
        for index, line in enumerate(self.design.lines):
            line = self.changed.get(index, line)
            if line is None:
                continue
            if index == count_line and self.dropped:
                line = f"COMPONENTS {self.design.declared['COMPONENTS'] - self.dropped} ;"
            if self.added and index == self.design.count_lines.get("NETS"):
                line = f"NETS {self.design.declared['NETS'] + len(self.added)} ;"
            if self.added and index == self.design.end_lines.get("NETS"):
                lines += self.added
            lines.append(line)
        return "\n".join(lines) + "\n"


CASES = (
    ("empty file", r"DEF \S+ is empty"),
    ("emptied components", r"the COMPONENTS section holds no component"),
    ("garbled component", r"cannot parse component at line"),
    ("garbled net", r"cannot parse net at line"),
    ("unplaced component", r"1 component is unplaced"),
    ("incomplete cluster", r"cluster c\d+ is incomplete: \S+ 0 of"),
    ("no spares", r"no spare cell under the prefix"),
    ("cluster on a macro", r"spare_c\d+_\S+ overlaps block"),
    ("registers out of reach", r"registers? (is|are) farther than"),
    ("spare output on a net", r"spare output spare_c\d+_\S+ \S+ is on net"),
    ("overloaded tie net", r"tie net \S+ drives \d+ loads, more than"),
)

# Cases on a copy with spares in use, each with whether --in-use is given
IN_USE_CASES = (
    ("spares in use, checked without the option", r"spare input \S+ \S+ is on net \S+, which no tie cell drives", False),
    ("moved spare in use", r"spare_c\d+_\S+ \(in use\) is FIXED \( -?\d+ -?\d+ \) \S+, FIXED", True),
    ("spare in use no longer fixed", r"spare in use \S+ is PLACED, not FIXED", True),
    ("spare in use of another type", r"spare in use \S+ is \S+, not the \S+ that its name calls for", True),
    ("free spare with an input on a design net", r"spare in use \S+ takes design inputs, but its output \S+ drives nothing", True),
    ("spare in use with its inputs tied again", r"spare in use \S+ drives \S+, but its inputs are all tied", True),
    ("spare in use with an open input", r"spare input \S+ \S+ of a spare in use is on no net", True),
    ("spare in use on a driven net", r"spare output \S+ \S+ shares net \S+ with the driver", True),
    ("overloaded tie net", r"tie net \S+ drives \d+ loads, more than", True),
    ("spare tie net holding design inputs", r"tie net \S+ drives \d+ loads, more than", True),
    ("free clusters out of reach", r"registers? (is|are) farther than \S+ um from a complete free cluster", True),
    ("spare flop in use out of reach", r"from a complete free cluster, farthest spare_c\d+_\S+ at", True),
)


def clock_net(design, net):
    first, last = design.net_lines[net]
    for line in design.lines[first:last + 1]:
        if "+ USE" in line or "+ ROUTED" in line:
            return "+ USE CLOCK" in line
    return False


def design_nets(design, library):
    """Nets with one driver and only inputs among ordinary logic cells, to rewire spares onto."""
    found = []
    for net, members in sorted(design.nets.items()):
        directions = []
        for instance, pin in members:
            component = design.components.get(instance)
            macro = library.macros.get(component.master) if component else None
            if (macro is None or instance.startswith(SPARE_PREFIX) or component.master in library.ties
                    or component.master in library.registers or pin not in macro.pins):
                break
            directions.append(macro.pins[pin][0])
        else:
            if (len(directions) > 1 and directions.count("OUTPUT") == 1
                    and directions.count("INPUT") == len(directions) - 1 and not clock_net(design, net)):
                found.append(net)
    return found


def take_spare(copy, design, library, name, nets, tie_nets):
    """Rewire one spare as a metal-only change would: one input onto a design net, its output to a moved load."""
    components = design.components
    macro = library.macros[components[name].master]
    flop = components[name].master in library.registers
    try:
        source, sink_net = next(nets), next(nets)
    except StopIteration:
        raise CannotSpoil("too few design nets to rewire spares onto") from None

    # Take the nearest register's reset for a flop
    reset = None
    if flop:
        spare = components[name]
        nearest = sorted(((math.hypot(c.x - spare.x, c.y - spare.y), design.pin_net.get((other, "RESET_B")))
                          for other, c in components.items() if c.master in library.registers
                          and not other.startswith(SPARE_PREFIX) and c.x is not None), key=lambda item: item[0])
        reset = next((net for _, net in nearest if net is not None and net not in tie_nets), None)
        if reset is None:
            raise CannotSpoil("no register has its reset on a net")

    # Move the inputs off their ties
    for pin in ["D", "RESET_B"] if flop else macro.signal_pins("INPUT")[:1]:
        tie = design.pin_net.get((name, pin))
        if tie not in tie_nets:
            raise CannotSpoil(f"{name} {pin} is not on a tie net")
        copy.unlink(tie, name, pin)
        copy.link(reset if pin == "RESET_B" else source, name, pin)

    # Hand one load of another net to the output
    sink = [(instance, pin) for instance, pin in design.nets[sink_net]
            if library.macros[components[instance].master].pins[pin][0] == "INPUT"][-1]
    copy.unlink(sink_net, *sink)
    if flop:
        copy.link(design.pin_net[(name, "Q")], *sink)
    else:
        copy.add_net(f"eco_{name}", [(name, macro.signal_pins("OUTPUT")[0])] + [sink])


def cluster_centres(design, clusters, keys):
    centres = {}
    for key in keys:
        points = [(design.components[name].x, design.components[name].y) for name in clusters[key]["spares"]
                  if design.components[name].x is not None]
        if points:
            centres[key] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return centres


def eco_copy(design, library, mix):
    """Text of a copy in which two gates and a flop of one complete cluster are taken into use."""
    clusters, complete, _ = survey(design, library, mix)
    components = design.components
    registers = [(c.x, c.y) for name, c in components.items()
                 if c.master in library.registers and not name.startswith(SPARE_PREFIX) and c.x is not None]
    centres = cluster_centres(design, clusters, complete)
    if len(centres) < 2 or not registers:
        raise CannotSpoil("fewer than two complete clusters, or no register")

    # Take the cluster whose loss leaves the registers, its own flops included, nearest to the others
    def farthest(key):
        others = [centre for other, centre in centres.items() if other != key]
        flops = [(components[name].x, components[name].y) for name in clusters[key]["spares"]
                 if components[name].master in library.registers]
        return max(min(math.hypot(x - cx, y - cy) for cx, cy in others) for x, y in registers + flops)

    key = min(centres, key=farthest)
    spares = sorted(clusters[key]["spares"])
    logic = [name for name in spares if components[name].master not in library.registers][:2]
    flops = [name for name in spares if components[name].master in library.registers][:1]
    copy = Spoiled(design)
    nets = iter(design_nets(design, library))
    tie_nets = find_tie_nets(design, library)
    for name in logic + flops:
        take_spare(copy, design, library, name, nets, tie_nets)
    return copy.text()


def spoil_in_use(case, design, library, mix, limit):
    """Spoil a copy whose spares are partly in use."""
    components = design.components
    copy = Spoiled(design)
    clusters, complete, _ = survey(design, library, mix)
    spares = [name for cluster in clusters.values() for name in cluster["spares"]]
    tie_nets = find_tie_nets(design, library)
    taken = taken_spares(design, library, spares, tie_nets)
    logic = [name for name in taken if components[name].master not in library.registers]
    flops = [name for name in taken if components[name].master in library.registers]
    free = [key for key in complete if not any(name in taken for name in clusters[key]["spares"])]
    nets = iter(design_nets(design, library))
    if not logic or not flops or not free:
        raise CannotSpoil("the copy needs a gate and a flop in use and a complete free cluster")
    name = logic[0]
    component = components[name]
    macro = library.macros[component.master]
    if case == "spares in use, checked without the option":
        return copy.text()
    if case == "moved spare in use":
        copy.move(name, 10 * design.units, 0)
        return copy.text()
    if case == "spare in use no longer fixed":
        copy.edit(component.first, component.last, r"\+ FIXED", "+ PLACED")
        return copy.text()
    if case == "spare in use of another type":
        other = next(master for master in mix if master != component.master and master not in library.registers)
        copy.edit(component.first, component.last, re.escape(f"{name} {component.master}"), f"{name} {other}")
        return copy.text()
    if case == "free spare with an input on a design net":
        spare = next(spare for spare in sorted(clusters[free[0]]["spares"])
                     if components[spare].master not in library.registers)
        pin = library.macros[components[spare].master].signal_pins("INPUT")[0]
        copy.unlink(design.pin_net[(spare, pin)], spare, pin)
        copy.link(next(nets), spare, pin)
        return copy.text()
    if case == "spare in use with its inputs tied again":
        tie = next(net for net, ties in sorted(tie_nets.items()) if ties[0].startswith(SPARE_PREFIX))
        for pin in macro.signal_pins("INPUT"):
            if design.pin_net.get((name, pin)) not in tie_nets:
                copy.unlink(design.pin_net[(name, pin)], name, pin)
                copy.link(tie, name, pin)
        return copy.text()
    if case == "spare in use with an open input":
        pins = [(spare, pin) for spare in logic for pin in library.macros[components[spare].master].signal_pins("INPUT")
                if design.pin_net.get((spare, pin))]
        pins.sort(key=lambda member: design.pin_net[member] not in tie_nets)
        copy.unlink(design.pin_net[pins[0]], *pins[0])
        return copy.text()
    if case == "spare in use on a driven net":
        output = macro.signal_pins("OUTPUT")[0]
        copy.unlink(design.pin_net[(name, output)], name, output)
        copy.link(next(nets), name, output)
        return copy.text()
    if case == "spare tie net holding design inputs":
        net = next(net for net, ties in sorted(tie_nets.items()) if ties[0].startswith(SPARE_PREFIX))
        for instance, pin in design.nets[net]:
            if instance not in tie_nets[net]:
                copy.unlink(net, instance, pin)
        for _ in range(MAX_TIE_LOADS + 1):
            source = next(nets)
            sink = [(instance, pin) for instance, pin in design.nets[source]
                    if library.macros[components[instance].master].pins[pin][0] == "INPUT"][-1]
            copy.unlink(source, *sink)
            copy.link(net, *sink)
        return copy.text()
    if case == "free clusters out of reach":
        for key in free[1:]:
            spare = next(spare for spare in sorted(clusters[key]["spares"])
                         if components[spare].master not in library.registers)
            take_spare(copy, design, library, spare, nets, tie_nets)
        return copy.text()
    if case == "spare flop in use out of reach":
        centres = cluster_centres(design, clusters, free)
        flop = components[flops[0]]
        copy.move(flops[0], round(max(x for x, _ in centres.values()) + 2 * limit * design.units) - flop.x, 0)
        return copy.text()
    return spoil(case, design, library, mix)


def spoil(case, design, library, mix):
    components = design.components
    copy = Spoiled(design)
    clusters, complete, _ = survey(design, library, mix)
    registers = sorted(name for name, c in components.items()
                       if c.master in library.registers and not name.startswith(SPARE_PREFIX))
    if case == "empty file":
        return ""

    # Spoil the syntax
    if case == "emptied components":
        for name in components:
            copy.drop(name, unlink=False)
        return copy.text()
    if case == "garbled component":
        if not registers:
            raise CannotSpoil("no register to garble")
        component = components[registers[0]]
        copy.edit(component.first, component.last, r"\( (-?\d+) (-?\d+) \)", r"( \1 )")
        return copy.text()
    if case == "garbled net":
        net = next((net for net, members in design.nets.items() if members), None)
        if net is None:
            raise CannotSpoil("no net with connections")
        copy.edit(*design.net_lines[net], r"\( (\S+) (\S+) \)", r"( \1 )")
        return copy.text()
    if case == "unplaced component":
        if not registers:
            raise CannotSpoil("no register to unplace")
        component = components[registers[0]]
        copy.edit(component.first, component.last, r"\+ (?:PLACED|FIXED|FIRM|COVER) \( -?\d+ -?\d+ \) \S+", "+ UNPLACED")
        return copy.text()

    # Spoil the spares of a complete cluster
    if not complete:
        raise CannotSpoil("no complete cluster")
    key = complete[0]
    cluster = clusters[key]
    if case == "incomplete cluster":
        master = "sg13g2_xor2_1" if "sg13g2_xor2_1" in mix else next(iter(mix))
        for name in cluster["spares"]:
            if components[name].master == master:
                copy.drop(name)
        return copy.text()
    if case == "no spares":
        for name in components:
            if name.startswith(SPARE_PREFIX):
                copy.drop(name)
        return copy.text()
    if case == "registers out of reach":
        kept = set(cluster["spares"] + cluster["ties"])
        for name in components:
            if name.startswith(SPARE_PREFIX) and name not in kept:
                copy.drop(name)
        return copy.text()
    if case == "cluster on a macro":
        blocks = [name for name, c in components.items() if c.master in library.macros
                  and library.macros[c.master].kind == "BLOCK" and c.status != "UNPLACED"]
        if not blocks:
            raise CannotSpoil("no block to move the cluster onto")
        cells = cluster["spares"] + cluster["ties"]
        offset = 5 * design.units
        dx = components[blocks[0]].x + offset - min(components[name].x for name in cells)
        dy = components[blocks[0]].y + offset - min(components[name].y for name in cells)
        for name in cells:
            copy.move(name, dx, dy)
        return copy.text()
    if case == "spare output on a net":
        spare = next((name for name in cluster["spares"] if components[name].master not in library.registers), None)
        if spare is None:
            raise CannotSpoil(f"cluster {key} has no combinational spare")
        output = library.macros[components[spare].master].signal_pins("OUTPUT")[0]
        ties = {name for name, c in components.items() if c.master in library.ties}
        net = next((net for net, members in design.nets.items() if len(members) > 1 and not any(
            instance.startswith(SPARE_PREFIX) or instance in ties for instance, _ in members)), None)
        if net is None:
            raise CannotSpoil("no design net to join")
        copy.link(net, spare, output)
        return copy.text()
    if case == "overloaded tie net":
        served = []
        for tie in sorted(name for group in clusters.values() for name in group["ties"]):
            served += [net for pin, net in copy.pins_of.get(tie, []) if net not in served]
        if len(served) < 2:
            raise CannotSpoil("fewer than two tie nets serve spares")
        target = served[0]
        loads = len(design.nets[target]) - 1
        for net in served[1:]:
            for instance, pin in design.nets[net]:
                if components.get(instance) and components[instance].master not in library.ties:
                    copy.unlink(net, instance, pin)
                    copy.link(target, instance, pin)
                    loads += 1
            if loads > MAX_TIE_LOADS:
                return copy.text()
        raise CannotSpoil("the tie nets hold too few loads to merge past the limit")
    raise ValueError(case)


def synthetic_def(library, mix, share):
    """Text of a small placed DEF with three complete clusters, registers, other cells, fill and an SRAM."""
    units = 1000
    site = "CoreSite" if "CoreSite" in library.sites else next(iter(library.sites), None)
    blocks = sorted((name for name, macro in library.macros.items() if macro.kind == "BLOCK"),
                    key=lambda name: not name.startswith("RM_"))
    flops = [master for master in mix if master in library.registers]
    logic = [master for master in mix if master not in library.registers]
    low = next((cell for cell, value in library.ties.items() if value == "0"), None)
    high = next((cell for cell, value in library.ties.items() if value == "1"), None)
    fill = next((name for name in sorted(library.macros) if FILL.match(name)), None)
    absent = [master for master in mix if master not in library.macros or library.macros[master].width is None]
    if site is None or not blocks or not flops or not logic or not low or not high or not fill or absent:
        raise CannotSpoil("the LEF and Liberty files lack a site, a block, a flop, logic, tie or fill cells "
                          f"or a mix master {absent}")
    flop = flops[0]
    site_width, site_height = (round(v * units) for v in library.sites[site])
    block = library.macros[blocks[0]]
    row_count, row_sites = 60, 1292
    row_x = row_y = 10 * units
    block_x, block_y = row_x + 10 * units, row_y + row_count * site_height + 20 * units
    die_x = max(row_x * 2 + row_sites * site_width, block_x + round(block.width * units) + 10 * units)
    die_y = block_y + round(block.height * units) + 20 * units

    # Place cells along rows
    cursors = {}
    components = []

    def place(name, master, row, start=None):
        if start is not None:
            cursors[row] = max(cursors.get(row, 0), (start - row_x) // site_width)
        x = row_x + cursors.get(row, 0) * site_width
        width = math.ceil(library.macros[master].width * units / site_width)
        cursors[row] = cursors.get(row, 0) + width
        components.append((name, master, x, row_y + row * site_height, "N" if row % 2 == 0 else "FS"))

    def inputs(master):
        return library.macros[master].signal_pins("INPUT")

    def output(master):
        return library.macros[master].signal_pins("OUTPUT")[0]

    # Lay out three clusters with their ties
    nets = {}
    chain = []
    spare_count = tie_count = 0
    for number, start in enumerate((100, 310, 520), 1):
        key = f"c{number:02d}"
        tied = {"0": [], "1": []}
        row = 27
        for master in mix:
            short = short_name(master)
            for copy in range(mix[master]):
                name = f"{SPARE_PREFIX}{key}_{short}_{copy}"
                if cursors.get(row, 0) * site_width + row_x > (start + 40) * units:
                    row += 1
                place(name, master, row, start * units)
                spare_count += 1
                if master in library.registers:
                    chain.append(name)
                    tied["0"].append((name, "D"))
                    tied["1"].append((name, "RESET_B"))
                else:
                    tied["0"] += [(name, pin) for pin in inputs(master)]
        # Give each tie one load fewer than the limit, so that two merged tie nets break it
        for value, tie in (("0", low), ("1", high)):
            pins = tied[value]
            for group in range(math.ceil(len(pins) / (MAX_TIE_LOADS - 1))):
                name = f"{SPARE_PREFIX}{key}_{tie.replace('sg13g2_', '')}_{group}"
                place(name, tie, row + 1, start * units)
                tie_count += 1
                members = pins[group * (MAX_TIE_LOADS - 1):(group + 1) * (MAX_TIE_LOADS - 1)]
                nets[f"{SPARE_PREFIX}{key}_tie{value}_{group}"] = [(name, library.macros[tie].signal_pins("OUTPUT")[0])] + members

    # Place registers in a grid
    registers = []
    for row in (2, 30, 57):
        for start in (40, 200, 400, 580):
            name = f"u_core.state_q\\[{len(registers)}\\]"
            place(name, flop, row, start * units)
            registers.append(name)
    gate = "sg13g2_slgcp_1" if "sg13g2_slgcp_1" in library.macros else None
    extras = [("u_core.u_gate.u_cell", gate)] if gate else []
    extras += [(f"u_core.port_diode_{k}", "sg13g2_antennanp") for k in range(2) if "sg13g2_antennanp" in library.macros]
    extras.append(("u_core.const_one", high))
    hold = "sg13g2_dlygate4sd3_1" if "sg13g2_dlygate4sd3_1" in library.macros else None
    if hold:
        extras.append(("u_core.hold_0", hold))
    for name, master in extras:
        place(name, master, 0)
    components.append(("u_memory", blocks[0], block_x, block_y, "N"))

    # Add other logic to bring the share to the middle of its limits
    fixed = spare_count + tie_count + len(registers) + len(extras) + 1
    total = math.ceil(spare_count / ((share[0] + share[1]) / 2))
    others = []
    rows = [row for row in range(4, 56) if row not in (27, 28, 29, 30, 31)]
    for index in range(max(total - fixed, 0)):
        master = logic[index % len(logic)]
        row = rows[index % len(rows)]
        name = f"u_core._{index:05d}_"
        place(name, master, row)
        others.append(name)
    for index in range(20):
        place(f"FILLER_59_{index}", fill, 59)

    # Connect clock, reset, scan and design logic
    master_of = {name: master for name, master, *_ in components}
    nets["clk"] = [("PIN", "clk")] + [(name, "CLK") for name in registers + chain] + ([("u_core.u_gate.u_cell", "CLK")] if gate else [])
    nets["rst_n"] = [("PIN", "rst_n")] + [(name, "RESET_B") for name in registers]
    nets["scan_en"] = [("PIN", "scan_en")] + [(name, "SCE") for name in registers + chain]
    flops_in_order = registers + chain
    nets["scan_in"] = [("PIN", "scan_in"), (flops_in_order[0], "SCD")]
    for index in range(len(flops_in_order) - 1):
        nets[f"u_core.chain_{index}"] = [(flops_in_order[index], "Q"), (flops_in_order[index + 1], "SCD")]

    # Put a hold buffer on the scan path behind one spare flop, as hold fixing does
    if hold:
        held = flops_in_order.index(chain[-1]) - 1
        nets[f"u_core.chain_{held}"] = [(chain[-2], "Q"), ("u_core.hold_0", "A")]
        nets["u_core.hold_0_x"] = [("u_core.hold_0", output(hold)), (chain[-1], "SCD")]
    nets["scan_out"] = [(flops_in_order[-1], "Q"), ("PIN", "scan_out")]
    for index, name in enumerate(registers):
        source = others[index]
        nets[f"u_core.d_{index}"] = [(source, output(master_of[source])), (name, "D")]
    for index in range(len(registers), min(len(others) - 1, len(registers) + 40)):
        source, sink = others[index], others[index + 1]
        nets[f"u_core.n_{index}"] = [(source, output(master_of[source])),
                                     (sink, inputs(master_of[sink])[0])]
    sink = others[-1]
    nets["u_core.one"] = [("u_core.const_one", output(high)), (sink, inputs(master_of[sink])[-1])]

    # Write the DEF
    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_selftest ;",
            f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {die_x} {die_y} ) ;"]
    for row in range(row_count):
        text.append(f"ROW ROW_{row} {site} {row_x} {row_y + row * site_height} {'N' if row % 2 == 0 else 'FS'} "
                    f"DO {row_sites} BY 1 STEP {site_width} 0 ;")
    text.append(f"COMPONENTS {len(components)} ;")
    for index, (name, master, x, y, orient) in enumerate(components):
        if index == 0:
            text += [f"    - {name} {master}", f"      + SOURCE NETLIST + PLACED ( {x} {y} ) {orient} ;"]
        else:
            status = "FIXED" if master == blocks[0] or name.startswith(SPARE_PREFIX) else "PLACED"
            source = " + SOURCE DIST" if master == fill else ""
            text.append(f"    - {name} {master}{source} + {status} ( {x} {y} ) {orient} ;")
    text.append("END COMPONENTS")
    ports = ["clk", "rst_n", "scan_en", "scan_in", "scan_out"]
    text.append(f"PINS {len(ports)} ;")
    for index, port in enumerate(ports):
        direction = "OUTPUT" if port == "scan_out" else "INPUT"
        text += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                 "        + LAYER Metal3 ( -140 0 ) ( 140 280 )", f"        + FIXED ( {(index + 2) * 20 * units} 0 ) N ;"]
    text.append("END PINS")
    text.append(f"NETS {len(nets)} ;")
    for net, members in nets.items():
        pins = [f"( {instance} {pin} )" for instance, pin in members]
        text.append(f"    - {net} {' '.join(pins[:6])}")
        for start in range(6, len(pins), 6):
            text.append("      " + " ".join(pins[start:start + 6]))
        if net == "u_core.d_0":
            text += ["      + USE SIGNAL", "      + ROUTED Metal2 ( 50000 20000 ) ( * 40000 )",
                     "      NEW Metal1 ( 50000 20000 ) Via1_YY ;"]
        else:
            text.append("      + USE SIGNAL ;")
    text += ["END NETS", "END DESIGN"]
    return "\n".join(text) + "\n"


def base_check(path, label, library, options, mix):
    started = time.time()
    captured = io.StringIO()
    with contextlib.redirect_stdout(captured):
        failures, design = check(path, library, options, mix)
    output = captured.getvalue()
    print(f"check_spares selftest: {label} {os.path.basename(path)} in {time.time() - started:.1f} s: "
          f"{output.strip().splitlines()[-1]}")
    return failures, design, output


def run_cases(cases, design, library, mix, options, base_output, folder):
    """Check each spoiled copy in its mode and return the cases that did not fail as expected."""
    misses = []
    for case, expected, in_use in cases:
        started = time.time()
        try:
            if options.in_use:
                text = spoil_in_use(case, design, library, mix, options.max_distance)
            else:
                text = spoil(case, design, library, mix)
        except (CannotSpoil, StopIteration) as reason:
            print(f"  {case}: MISSED, the copy cannot be made: {reason or 'too few design nets'}")
            misses.append(case)
            continue
        path = os.path.join(folder, re.sub(r"\W+", "_", case) + ".def")
        with open(path, "w") as handle:
            handle.write(text)
        captured = io.StringIO()
        with contextlib.redirect_stdout(captured):
            failures, _ = check(path, library, argparse.Namespace(**{**vars(options), "in_use": in_use}), mix)
        hit = next((failure for failure in failures if re.search(expected, failure)), None)
        seconds = time.time() - started
        if hit and not re.search(expected, base_output):
            print(f"  {case}: failed as expected in {seconds:.1f} s: FAIL {hit}")
        elif hit:
            print(f"  {case}: MISSED, the base DEF fails this way too: FAIL {hit}")
            misses.append(case)
        else:
            print(f"  {case}: MISSED, no FAIL line matches '{expected}'; {len(failures)} other faults")
            for failure in failures[:5]:
                print(f"    FAIL {failure}")
            misses.append(case)
    return misses


def selftest(options, library, mix):
    misses = []
    with tempfile.TemporaryDirectory() as folder:
        # Take the base DEF, or write the synthetic one, which must pass
        if options.def_path:
            base_path = options.def_path
        else:
            base_path = os.path.join(folder, "synthetic.def")
            try:
                text = synthetic_def(library, mix, options.share)
            except CannotSpoil as reason:
                print(f"check_spares selftest: FAIL cannot write the synthetic DEF: {reason}")
                return 1
            with open(base_path, "w") as handle:
                handle.write(text)
        failures, design, base_output = base_check(base_path, "base", library, options, mix)
        if design is None:
            print("check_spares selftest: FAIL the base DEF could not be read")
            return 1
        if failures and not options.def_path:
            print(base_output)
            misses.append("synthetic DEF")

        # Run the check on each spoiled copy
        if not options.in_use:
            misses += run_cases([(case, expected, False) for case, expected in CASES],
                                design, library, mix, options, base_output, folder)

            # Take spares of the base into use in a copy, which --in-use must pass
            try:
                text = eco_copy(design, library, mix)
            except (CannotSpoil, StopIteration) as reason:
                print(f"check_spares selftest: FAIL cannot take spares into use in a copy: {reason or 'too few design nets'}")
                return 1
            eco_path = os.path.join(folder, "spares_in_use.def")
            with open(eco_path, "w") as handle:
                handle.write(text)
            options = argparse.Namespace(**{**vars(options), "in_use": True, "frozen": base_path})
            eco_failures, design, base_output = base_check(eco_path, "copy", library, options, mix)
            if design is None:
                print("check_spares selftest: FAIL the copy with spares in use could not be read")
                return 1
            if eco_failures and not failures:
                print(base_output)
                misses.append("copy with spares in use")

        # Spoil the spares in use
        misses += run_cases(IN_USE_CASES, design, library, mix, options, base_output, folder)
    if misses:
        print(f"check_spares selftest: FAIL {len(misses)} missed: {', '.join(misses)}")
        return 1
    print("check_spares selftest: every bad input failed as expected")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", help="name of the level in the printed title")
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF of the level")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="technology, cell, SRAM and block LEFs")
    parser.add_argument("--lib", required=True, help="Liberty file of the standard cells")
    parser.add_argument("--mix", required=True, help="master=count,... of one cluster")
    parser.add_argument("--share", nargs=2, type=float, required=True, metavar=("MIN", "MAX"),
                        help="limits of spare cells over placed cells, as fractions")
    parser.add_argument("--max-distance", type=float, required=True, metavar="UM",
                        help="limit from a register to the nearest complete cluster")
    parser.add_argument("--in-use", action="store_true",
                        help="check a layout after a metal-only change that took some spares into use")
    parser.add_argument("--frozen", metavar="DEF", help="the layout before that change, for --in-use")
    parser.add_argument("--selftest", action="store_true",
                        help="spoil the DEF, or a synthetic one without --def, and expect each copy to fail")
    options = parser.parse_args()
    if not options.selftest and not options.def_path:
        parser.error("--def is needed unless --selftest is given")
    if options.in_use and not (options.frozen and options.def_path):
        parser.error("--in-use needs --def and --frozen")
    mix = parse_mix(options.mix)
    if mix is None:
        print(f"FAIL cannot parse the mix '{options.mix}'")
        print("check_spares: FAIL")
        sys.exit(1)
    if not options.share[0] <= options.share[1]:
        print(f"FAIL the share limits {options.share[0]} and {options.share[1]} are out of order")
        print("check_spares: FAIL")
        sys.exit(1)
    library = Library(options.lef, options.lib)
    if options.selftest:
        sys.exit(selftest(options, library, mix))
    failures, _ = check(options.def_path, library, options, mix)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
