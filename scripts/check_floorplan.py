#!/usr/bin/env python3
"""Floorplan and scan check of a placed partition"""

import argparse
import os
import re
import sys
import tempfile

# Utilization of the placed design: 53% planned, with 3 points either way for
# the port, repair and tree buffers that placement adds
UTILIZATION_TOLERANCE = 0.03
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]


def read_settings(path):
    """Read the plain 'set name value' lines of a flow settings file."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)\s*$", text, re.M | re.S):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lef_sizes(paths):
    """Map each LEF macro to its size in microns."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Read the sections of a DEF that the checks need."""
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = [(int(x), int(y), int(count), int(step))
                      for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return [item.strip() for item in found.group(1).split(";") if item.strip()] if found else []

    design["components"] = {}
    for item in section("COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["pins"] = {}
    for item in section("PINS"):
        name = item.split()[1]
        layers = re.findall(r"\+ LAYER (\S+)", item)
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        special = "+ SPECIAL" in item
        design["pins"][name] = {"layers": layers, "special": special,
                                "x": int(place.group(1)) if place else None,
                                "y": int(place.group(2)) + int(shape.group(2)) if place and shape else None}
    design["nets"] = {}
    for item in section("NETS"):
        name = item.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
        design["nets"][name] = {"connections": connections, "layers": layers}
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", "\n".join(section("SPECIALNETS"))))
    design["blockages"] = [tuple(int(v) for v in box) for box in re.findall(
        r"PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "\n".join(section("BLOCKAGES")))]
    return design


def check_sram_rows(srams, rows, core, size, halos, row_height, dbu):
    """Return the faults of SRAMs in rows: the first along the top edge, each later one lower, with logic between."""
    faults = []
    core_x0, core_y0, core_x1, core_y1 = core
    width, height = size
    top_halo, side_halo, pin_halo = halos
    if len(srams) != sum(rows):
        faults.append(f"{len(srams)} SRAMs placed, not {sum(rows)} in rows of {rows}")
        return faults
    names = sorted(srams)
    above = None
    for index, count in enumerate(rows):
        members = [(name, srams[name]) for name in names[sum(rows[:index]):sum(rows[:index + 1])]]
        for name, c in members:
            if c["orient"] != "N" or c["status"] not in ("FIXED", "FIRM"):
                faults.append(f"SRAM {name} is {c['status']} {c['orient']}, not fixed at R0")
            if c["x"] is None:
                continue
            if c["x"] < core_x0 + side_halo or c["x"] + width > core_x1 - side_halo:
                faults.append(f"SRAM {name} is inside its side halo of the core edge")
            print(f"check_floorplan: SRAM {name} at ({c['x'] / dbu:.2f}, {c['y'] / dbu:.2f}) {c['orient']}, row {index + 1}")
        if any(c["x"] is None for _, c in members):
            continue
        ys = {c["y"] for _, c in members}
        if len(ys) != 1:
            faults.append(f"the SRAMs of row {index + 1} are not at one height")
            continue
        y = ys.pop()
        ordered = sorted((c["x"] for _, c in members))
        if any(left + width + 2 * side_halo > right for left, right in zip(ordered, ordered[1:])):
            faults.append(f"the SRAMs of row {index + 1} are not side by side with their halos apart")
        if above is None:
            top_gap = core_y1 - (y + height)
            if not top_halo <= top_gap < top_halo + row_height:
                faults.append(f"row 1 of SRAMs is {top_gap / dbu:.2f} um below the top edge of the core")
        else:
            band = above - pin_halo - (y + height + top_halo)
            print(f"check_floorplan: logic band of {band / dbu:.2f} um between SRAM rows {index} and {index + 1}")
            if band < row_height:
                faults.append(f"no logic band between SRAM rows {index} and {index + 1}")
        if y - pin_halo - core_y0 < row_height:
            faults.append(f"no logic rows below SRAM row {index + 1}")
        above = y
    return faults


def check(design, settings, sizes):
    """Return the list of faults of a placed design."""
    faults = []
    dbu = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    rows = design["rows"]
    core_x0 = min(x for x, _, _, _ in rows)
    core_x1 = max(x + count * step for x, _, count, step in rows)
    core_y0 = min(y for _, y, _, _ in rows)
    core_y1 = die_y1 - core_y0
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / dbu ** 2
    components = design["components"]

    # Utilization of cells and SRAMs over the core
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        faults.append(f"no LEF size for {', '.join(unknown[:5])}")
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values() if c["master"] in sizes)
    utilization = area / core_area
    target = float(settings["utilization"])
    print(f"check_floorplan: utilization {utilization:.1%} of {core_area:.0f} um2 (target {target:.0%} +- {UTILIZATION_TOLERANCE:.0%})")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.1%} is off the target {target:.0%}")

    # SRAMs unrotated in rows, the first along the top edge, inside the core
    sram = settings["sram"]
    srams = {name: c for name, c in components.items() if c["master"] == sram}
    width, height = (v * dbu for v in sizes.get(sram, (0, 0)))
    top_halo = float(settings["sram_top_halo"]) * dbu
    side_halo = float(settings["sram_side_halo"]) * dbu
    pin_halo = float(settings["sram_pin_halo"]) * dbu
    row_height = float(settings["row_height"]) * dbu
    # The two-tap settings name no rows: their two SRAMs form one row
    sram_rows = [int(n) for n in settings.get("sram_rows", ["2"])]
    faults += check_sram_rows(srams, sram_rows, (core_x0, core_y0, core_x1, core_y1),
                              (width, height), (top_halo, side_halo, pin_halo), row_height, dbu)

    # Keep-out over the SRAM band and its pin halo
    for name, c in srams.items():
        if c["x"] is None:
            continue
        box = (c["x"] - side_halo, c["y"] - pin_halo, c["x"] + width + side_halo, min(c["y"] + height + top_halo, core_y1))
        covered = any(b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3] for b in design["blockages"])
        if not covered:
            faults.append(f"no placement blockage covers SRAM {name} with its halos")
        for row_x, row_y, count, step in rows:
            if row_y + row_height > box[1] and row_y < box[3] and row_x < box[2] and row_x + count * step > box[0]:
                faults.append(f"a row at y = {row_y / dbu:.2f} um runs into the halo of SRAM {name}")
                break
        for other, cell in components.items():
            if cell["master"] == sram or cell["x"] is None:
                continue
            cell_width, cell_height = (v * dbu for v in sizes.get(cell["master"], (0, 0)))
            if cell["x"] < box[2] and cell["x"] + cell_width > box[0] and cell["y"] < box[3] and cell["y"] + cell_height > box[1]:
                faults.append(f"cell {other} lies in the keep-out of SRAM {name}")
                break

    # Every signal pin on the bottom edge, in the east half, on a signal layer
    signal_pins = {name: p for name, p in design["pins"].items() if not p["special"]}
    for name, p in sorted(signal_pins.items()):
        if p["y"] is None or p["y"] != die_y0:
            faults.append(f"pin {name} is not on the bottom edge")
        elif p["x"] < (die_x0 + die_x1) / 2:
            faults.append(f"pin {name} is in the west half")
        if not p["layers"] or any(layer not in SIGNAL_LAYERS for layer in p["layers"]):
            faults.append(f"pin {name} is on {p['layers']}, outside Metal1 to Metal5")
    xs = [p["x"] for p in signal_pins.values() if p["x"] is not None]
    if xs:
        print(f"check_floorplan: {len(signal_pins)} signal pins on the bottom edge from x = {min(xs) / dbu:.2f} to {max(xs) / dbu:.2f} um")

    # Routing layers of the flow and of any wires in the DEF
    low, high = settings["signal_layers"].split("-")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        faults.append(f"signal layers {settings['signal_layers']} leave Metal1 to Metal5")
    wire_layers = set().union(*(n["layers"] for n in design["nets"].values())) if design["nets"] else set()
    if wire_layers - set(SIGNAL_LAYERS):
        faults.append(f"signal wires on {sorted(wire_layers - set(SIGNAL_LAYERS))}")
    if design["special_layers"] - set(GRID_LAYERS):
        faults.append(f"supply wires on {sorted(design['special_layers'] - set(GRID_LAYERS))}")

    # No plain flop left, and every scan flop on one of the chains
    pairs = settings["scan_pairs"]
    plain, scan = set(pairs[0::2]), set(pairs[1::2])
    left_plain = [name for name, c in components.items() if c["master"] in plain]
    if left_plain:
        faults.append(f"{len(left_plain)} flops are not scan flops, such as {left_plain[0]}")
    flops = {name for name, c in components.items() if c["master"] in scan}
    by_pin = {}
    for net, n in design["nets"].items():
        for inst, pin in n["connections"]:
            by_pin[(inst, pin)] = net

    def reach(net):
        """Pins that a net reaches through buffers, inverters and delay cells, with the inversion on the way."""
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            net, inverted = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in design["nets"][net]["connections"]:
                master = components.get(inst, {}).get("master", "")
                if pin == "A" and re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", master):
                    pending.append((by_pin.get((inst, "X")), inverted))
                elif pin == "A" and re.match(r"sg13g2_inv_\d+$", master):
                    pending.append((by_pin.get((inst, "Y")), 1 - inverted))
                else:
                    found.append((inst, pin, inverted))
        return found

    chains = int(settings["scan_chains"])
    on_chains = set()
    for chain in range(chains):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net, length, ended = by_pin.get(("PIN", scan_in)), 0, False
        while net is not None:
            pins = reach(net)
            if length and ("PIN", scan_out, 0) in pins:
                ended = True
                break
            following = [inst for inst, pin, inverted in pins if pin == "SCD" and inst in flops and not inverted]
            if len(following) != 1 or following[0] in on_chains:
                break
            on_chains.add(following[0])
            length += 1
            net = by_pin.get((following[0], "Q"))
        if not ended:
            faults.append(f"chain {chain} does not run from {scan_in} to {scan_out}")
        print(f"check_floorplan: chain {chain} holds {length} flops")
    if flops - on_chains:
        faults.append(f"{len(flops - on_chains)} of {len(flops)} scan flops are on no chain")

    # Every scan enable driven from scan_en, through buffers and pairs of inverters
    enable = settings["scan_enable"]
    enabled = {inst for inst, pin, inverted in reach(by_pin.get(("PIN", enable))) if pin == "SCE" and not inverted}
    if flops - enabled:
        faults.append(f"{len(flops - enabled)} scan enables are not driven from {enable}, such as {sorted(flops - enabled)[0]}")
    return faults


def mutate(text, kind):
    """Spoil one target in the text of a DEF."""
    if kind == "rotated_sram":
        return re.sub(r"(RM_IHPSG13_\S+ \+ FIXED \( -?\d+ -?\d+ \)) N ;", r"\1 S ;", text, count=1)
    if kind == "pin_on_top":
        return re.sub(r"(- smp_valid \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ )\d+( \) \w+ ;)", lambda m: m.group(1) + "700000" + m.group(2), text, count=1, flags=re.S)
    if kind == "broken_chain":
        return re.sub(r"\( (\S+) SCD \)", "", text, count=1)
    if kind == "merged_rows":
        places = sorted(re.findall(r"- (\S+) RM_IHPSG13_\S+ \+ FIXED \( -?\d+ (-?\d+) \)", text))
        if len(places) < 2:
            return text
        last = re.escape(places[-1][0])
        return re.sub(r"(- " + last + r" RM_IHPSG13_\S+ \+ FIXED \( -?\d+ )-?\d+", lambda m: m.group(1) + places[0][1], text, count=1)
    raise ValueError(kind)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", action="append", required=True,
                        help="flow settings file; a later one overrides an earlier one")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--selftest", action="store_true", help="spoil the DEF in each way and expect each to fail")
    args = parser.parse_args()
    settings = {}
    for path in args.setup:
        settings.update(read_settings(path))
    sizes = read_lef_sizes(args.lef)

    if not args.selftest:
        faults = check(read_def(args.def_file), settings, sizes)
        for fault in faults:
            print(f"check_floorplan: FAIL {fault}")
        print("check_floorplan: " + ("FAIL" if faults else "PASS"))
        sys.exit(1 if faults else 0)

    # Run the check on spoiled copies, each of which must fail
    text = open(args.def_file).read()
    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        kinds = ["rotated_sram", "pin_on_top", "broken_chain"] + (["merged_rows"] if len(settings.get("sram_rows", [])) > 1 else [])
        for kind in kinds:
            spoiled = mutate(text, kind)
            if spoiled == text:
                print(f"check_floorplan selftest: {kind} could not be made")
                missed += 1
                continue
            path = os.path.join(folder, f"{kind}.def")
            open(path, "w").write(spoiled)
            faults = check(read_def(path), settings, sizes)
            print(f"check_floorplan selftest: {kind} gives {len(faults)} faults: {faults[:2]}")
            missed += not faults
    print("check_floorplan selftest: " + ("FAIL" if missed else "PASS, every spoiled copy fails"))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
