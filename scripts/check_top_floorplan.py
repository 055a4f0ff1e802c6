#!/usr/bin/env python3
"""Top floorplan check of dpd_top."""

import argparse
import re
import sys

ORIENTATIONS = {"a1": "N", "a2": "FS", "b1": "FN", "b2": "S"}
MAX_CHANNEL_UM = 40.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EDGE_OF_GROUP = {"cfr_": "north", "dac_": "south", "s_axi_": "west", "m_axi_": "east",
                 "clk": "west", "rst_n": "west", "axi_rst_n": "west"}


class Box:
    def __init__(self, x1, y1, x2, y2):
        self.x1, self.y1 = min(x1, x2), min(y1, y2)
        self.x2, self.y2 = max(x1, x2), max(y1, y2)

    def overlaps(self, other):
        return self.x1 < other.x2 and other.x1 < self.x2 and self.y1 < other.y2 and other.y1 < self.y2

    def holds(self, x, y):
        return self.x1 <= x <= self.x2 and self.y1 <= y <= self.y2

    def __str__(self):
        return f"({self.x1:.2f}, {self.y1:.2f}) to ({self.x2:.2f}, {self.y2:.2f})"


failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def section(text, name):
    match = re.search(rf"^{name} .*?^END {name}", text, re.S | re.M)
    return match.group(0) if match else ""


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    # Read units and die
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"dbu": dbu, "die": Box(*die), "partitions": {}, "cells": [], "rows": [], "tracks": {},
              "pins": [], "wires": [], "vias": []}

    # Tracks of the vertical layers
    for start, count, step, layer in re.findall(r"TRACKS X (\S+) DO (\d+) STEP (\S+) LAYER (\S+) ;", text):
        design["tracks"][layer] = [(float(start) + k * float(step)) / dbu for k in range(int(count))]

    # Rows
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M):
        x, y = float(x) / dbu, float(y) / dbu
        design["rows"].append(Box(x, y, x + int(count) * float(step) / dbu, y + 1.0))

    # Components
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", section(text, "COMPONENTS"), re.M):
        x, y = float(x) / dbu, float(y) / dbu
        if master == "dpd_path":
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            design["partitions"][name] = (Box(x, y, x + width, y + height), orient)
        else:
            design["cells"].append((name, x, y))

    # Net members and cell masters
    design["masters"] = {name: master for name, master in re.findall(
        r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M)}
    design["nets"] = {}
    design["pin_nets"] = {}
    for block in section(text, "NETS").split("\n    - ")[1:]:
        name = block.split()[0]
        members = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        design["nets"][name] = members
        for member in members:
            design["pin_nets"][member] = name

    # Pins
    for block in section(text, "PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        if layer and place and "USE POWER" not in block and "USE GROUND" not in block:
            design["pins"].append((name, layer.group(1), float(place.group(1)) / dbu, float(place.group(2)) / dbu))

    # Layers of each via
    via_layers = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section(text, "VIAS"), re.S | re.M):
        found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        if found:
            via_layers[name] = found.groups()

    # Supply wires and vias
    for line in section(text, "SPECIALNETS").splitlines():
        wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        via = re.search(r"(?:ROUTED|NEW) (\S+) 0 \+ SHAPE \S+ \( (\S+) (\S+) \) (\S+)\s*$", line)
        if wire:
            layer, width, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / dbu / 2
            x1, y1, x2, y2 = (float(v) / dbu for v in (x1, y1, x2, y2))
            if x1 == x2:
                design["wires"].append((layer, Box(x1 - half, y1, x2 + half, y2)))
            else:
                design["wires"].append((layer, Box(x1, y1 - half, x2, y2 + half)))
        elif via:
            layer, x, y, name = via.groups()
            bottom = via_layers.get(name, (None,))[0]
            if bottom is None:
                level = re.match(r"[Vv]ia(\d)", name)
                bottom = f"Metal{level.group(1)}" if level else layer
            design["vias"].append((name, bottom, float(x) / dbu, float(y) / dbu))
    return design


def spine_and_channels(design):
    # Name the partitions by quadrant
    parts = design["partitions"]
    names = {re.search(r"_([ab][12])$", name).group(1): name for name in parts}
    if sorted(names) != ["a1", "a2", "b1", "b2"]:
        fail(f"expected partitions a1, a2, b1 and b2, found {sorted(parts)}")
        return None, {}
    # Take the spine between the partitions' inner edges
    box = {key: parts[names[key]][0] for key in names}
    die = design["die"]
    spine = Box(die.x1, max(box["a2"].y2, box["b2"].y2), die.x2, min(box["a1"].y1, box["b1"].y1))
    # Start each channel 1 um from the spine, so that the spine's edge rail and
    # its vias count to the spine.
    channels = {
        "upper": Box(box["a1"].x2, spine.y2 + 1.0, box["b1"].x1, die.y2),
        "lower": Box(box["a2"].x2, die.y1, box["b2"].x1, spine.y1 - 1.0),
    }
    return spine, channels


def check_partitions(design, channels):
    # Check orientation and channel width
    print("Partitions")
    for name, (box, orient) in sorted(design["partitions"].items()):
        key = name[-2:]
        state = "ok" if ORIENTATIONS.get(key) == orient else "FAIL"
        print(f"  {name:10s} {orient:3s} {box}  {state}")
        if state != "ok":
            fail(f"{name} has orientation {orient}, expected {ORIENTATIONS.get(key)}")
    for name, channel in channels.items():
        width = channel.x2 - channel.x1
        print(f"  {name} channel {width:.2f} um wide, {channel.y2 - channel.y1:.2f} um long")
        if width > MAX_CHANNEL_UM + 1e-6:
            fail(f"{name} channel is {width:.2f} um wide, more than {MAX_CHANNEL_UM} um")


def check_keepouts(design, spine, channels):
    # Count rows, cells and low supply metal in each channel
    print("Keep-outs")
    for name, channel in channels.items():
        rows = sum(1 for row in design["rows"] if row.overlaps(channel))
        cells = sum(1 for _, x, y in design["cells"] if channel.holds(x, y))
        low_wires = sum(1 for layer, box in design["wires"]
                        if box.overlaps(channel) and METALS.index(layer) < METALS.index("TopMetal1"))
        low_vias = sum(1 for _, bottom, x, y in design["vias"]
                       if channel.holds(x, y) and bottom in METALS and METALS.index(bottom) < METALS.index("TopMetal1"))
        print(f"  {name} channel: rows {rows}, cells {cells}, supply wires below TopMetal1 {low_wires}, "
              f"supply vias below TopMetal1 {low_vias}")
        if rows or cells or low_wires or low_vias:
            fail(f"{name} channel holds rows, cells or supply metal below TopMetal1")
    over = sum(1 for layer, box in design["wires"] if layer == "TopMetal1"
               for part, _ in design["partitions"].values() if box.overlaps(part))
    print(f"  top TopMetal1 over partitions: {over}")
    if over:
        fail("the top's TopMetal1 runs over a partition")
    outside = sum(1 for row in design["rows"] if not (spine.y1 - 1e-3 <= row.y1 and row.y1 < spine.y2))
    print(f"  rows outside the spine: {outside}")
    if outside:
        fail("rows lie outside the spine")


def edge_of(design, x, y):
    die = design["die"]
    gaps = {"west": x - die.x1, "east": die.x2 - x, "south": y - die.y1, "north": die.y2 - y}
    return min(gaps, key=gaps.get)


def check_pins(design, spine):
    # Count pins and hold each group to its edge
    print("Pins per edge and layer")
    table = {}
    for name, layer, x, y in design["pins"]:
        edge = edge_of(design, x, y)
        table[(edge, layer)] = table.get((edge, layer), 0) + 1
        for prefix, wanted in EDGE_OF_GROUP.items():
            exact = prefix in ("clk", "rst_n", "axi_rst_n")
            if (name == prefix) if exact else name.startswith(prefix):
                if edge != wanted:
                    fail(f"pin {name} is on the {edge} edge, expected {wanted}")
                if wanted in ("west", "east") and not spine.y1 <= y <= spine.y2:
                    fail(f"pin {name} is not at spine height")
    for (edge, layer), count in sorted(table.items()):
        print(f"  {edge:6s} {layer:8s} {count}")
    return table


def chain_hops(design, net, seen, inverted=False):
    hops = []
    for comp, pin in design["nets"].get(net, []):
        master = design["masters"].get(comp, "")
        if comp == "PIN" and pin.startswith("scan_out"):
            hops.append(("port", pin, inverted))
        elif pin == "SCD" and "sdf" in master:
            hops.append(("flop", comp, inverted))
        elif pin == "A" and comp not in seen and ("_buf_" in master or "_inv_" in master):
            seen.add(comp)
            output = "X" if "_buf_" in master else "Y"
            turned = inverted != ("_inv_" in master)
            hops += chain_hops(design, design["pin_nets"].get((comp, output)), seen, turned)
    return hops


def check_chains(design, first, count):
    # Walk each chain from its scan_in port through buffers and scan flops
    flops = {name for name, master in design["masters"].items() if "sdf" in master}
    print(f"Scan chains: {len(flops)} scan flops")
    on_chains = set()
    for index in range(first, first + count):
        port = f"scan_in[{index}]"
        net = design["pin_nets"].get(("PIN", port))
        length = 0
        end = None
        while net is not None:
            hops = chain_hops(design, net, set())
            steps = [hop for hop in hops if hop[0] == "flop"]
            ends = [hop for hop in hops if hop[0] == "port"]
            if ends:
                end = ends[0][1]
                if ends[0][2]:
                    fail(f"chain {index} is inverted at {end}")
                break
            if len(steps) != 1:
                fail(f"chain {index} forks or stops after {length} flops")
                break
            flop = steps[0][1]
            if steps[0][2]:
                fail(f"chain {index} is inverted before {flop}")
            if flop in on_chains:
                fail(f"chain {index} meets {flop} twice")
                break
            on_chains.add(flop)
            length += 1
            net = design["pin_nets"].get((flop, "Q"))
        print(f"  chain {index}: {length} flops, ends at {end}")
        if end != f"scan_out[{index}]":
            fail(f"chain {index} ends at {end}, expected scan_out[{index}]")
    missing = len(flops - on_chains)
    print(f"  scan flops on no chain: {missing}")
    if missing:
        fail(f"{missing} scan flops are on no chain")


def read_guides(path):
    nets = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            name = words[0]
            nets[name] = []
        elif len(words) == 5 and name:
            nets[name].append((words[4], *(float(v) for v in words[:4])))
    return nets


def read_congestion(path):
    entries = []
    try:
        text = open(path).read()
    except FileNotFoundError:
        return None
    for match in re.finditer(r"congestion:(\d+)\s*\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", text):
        value = int(match.group(1))
        entries.append((value, Box(*(float(match.group(k)) for k in range(2, 6)))))
    return entries


def read_total_overflow(path):
    text = open(path).read()
    found = re.findall(r"^Total\s+\d+\s+\d+\s+\S+%\s+(\d+) /\s+(\d+) /\s+(\d+)", text, re.M)
    if not found:
        fail(f"no final congestion report in {path}")
        return None
    return int(found[-1][2])


def check_channel_route(design, channels, guides_path, congestion_path, log_path):
    dbu = design["dbu"]
    nets = read_guides(guides_path)
    total = read_total_overflow(log_path)
    congestion = read_congestion(congestion_path)
    if total is None:
        return
    if total and congestion is None:
        fail(f"the router reports overflow {total} but wrote no congestion report")
    congestion = congestion or []
    print(f"Channel route: {len(nets)} nets, total overflow {total}")
    print(f"  {'channel':8s} {'layer':7s} {'tracks':>6s} {'nets':>5s} {'use':>5s}")

    # Count the nets whose guides cross the middle of each channel
    for name, channel in channels.items():
        cut = 0.5 * (channel.y1 + channel.y2)
        crossing = set()
        for layer in ("Metal2", "Metal4"):
            tracks = [x for x in design["tracks"].get(layer, []) if channel.x1 < x < channel.x2]
            users = set()
            for net, guides in nets.items():
                for guide_layer, x1, y1, x2, y2 in guides:
                    guide = Box(x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu)
                    if guide_layer == layer and guide.x1 < channel.x2 and channel.x1 < guide.x2 \
                            and guide.y1 < cut < guide.y2:
                        users.add(net)
            crossing |= users
            share = 100.0 * len(users) / len(tracks) if tracks else float("inf")
            print(f"  {name:8s} {layer:7s} {len(tracks):6d} {len(users):5d} {share:4.0f}%")
            if len(users) > len(tracks):
                fail(f"{name} channel needs {len(users)} tracks on {layer} and has {len(tracks)}")
        overflow = sum(value for value, box in congestion if box.overlaps(channel))
        print(f"  {name:8s} all     nets {len(crossing)}, overflow {overflow}")
        if overflow:
            fail(f"{name} channel overflows by {overflow} tracks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--guides")
    parser.add_argument("--congestion")
    parser.add_argument("--route-log")
    parser.add_argument("--chains", help="first scan chain and count, such as 16:4, for a placed top")
    parser.add_argument("--no-pins", action="store_true", help="skip the pin sides, for a netlist without them")
    args = parser.parse_args()

    # Read the layout
    print(f"check_top_floorplan: {args.def_file}")
    design = read_def(args.def_file, read_lef_sizes(args.lef))
    die = design["die"]
    print(f"Die {die.x2 - die.x1:.2f} x {die.y2 - die.y1:.2f} um")
    # Check the floorplan, then the channel route
    spine, channels = spine_and_channels(design)
    if spine is not None:
        print(f"Spine {spine.y2 - spine.y1:.2f} um high, from y {spine.y1:.2f} to {spine.y2:.2f}")
        check_partitions(design, channels)
        check_keepouts(design, spine, channels)
        if not args.no_pins:
            check_pins(design, spine)
        if args.chains:
            first, count = (int(v) for v in args.chains.split(":"))
            check_chains(design, first, count)
        if args.guides:
            if not (args.congestion and args.route_log):
                fail("a channel route needs --congestion and --route-log")
            else:
                check_channel_route(design, channels, args.guides, args.congestion, args.route_log)

    # Give the verdict
    if failures:
        print(f"check_top_floorplan: FAIL ({len(failures)} problems)")
        return 1
    print("check_top_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
