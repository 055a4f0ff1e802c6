#!/usr/bin/env python3
"""SRAM input check: no asynchronously cleared flop in the fan-in of an SRAM input."""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
SRAM_PREFIX = "RM_IHPSG13_"
CONSTANT_NETS = {"1'b0", "1'b1", "1'h0", "1'h1"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def split_nets(text):
    """Return the bit nets of a port connection, concatenations included."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
        return [part.strip() for part in text.split(",") if part.strip()]
    if not text:
        return []
    return [text]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:] if "module" in text else text
    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, nets in PIN.findall(pins + ","):
            connections[pin] = split_nets(nets)
        instances.append((cell, name, connections))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=40)
    args = parser.parse_args()

    # Index the drivers of every net
    instances = read_netlist(args.netlist)
    driver = {}
    for cell, name, connections in instances:
        for pin, nets in connections.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = (cell, name, connections)
    print(f"check_sram_inputs: {len(instances)} instances, {len(driver)} driven nets")

    # Walk back from every SRAM input
    srams = [item for item in instances if item[0].startswith(SRAM_PREFIX)]
    if not srams:
        print("check_sram_inputs: FAIL, no SRAM instance found")
        return 1
    faults = []
    for cell, name, connections in srams:
        flops = set()
        for pin, nets in connections.items():
            if pin == "A_DOUT" or pin.endswith("CLK"):
                continue
            for net in nets:
                stack = [(net, 0)]
                seen = set()
                while stack:
                    current, depth = stack.pop()
                    if current in seen or current in CONSTANT_NETS:
                        continue
                    seen.add(current)
                    source = driver.get(current)
                    if source is None:
                        continue
                    source_cell, source_name, source_pins = source
                    if "RESET_B" in source_pins or "SET_B" in source_pins:
                        flops.add(source_name)
                        for clear_pin in ("RESET_B", "SET_B"):
                            for clear_net in source_pins.get(clear_pin, []):
                                if not is_constant(clear_net, driver):
                                    faults.append(f"{name}/{pin} is fed by {source_name} ({source_cell}), "
                                                  f"whose {clear_pin} is on {clear_net}")
                        continue
                    if source_cell.startswith("sg13g2_tie"):
                        continue
                    if depth >= args.depth:
                        faults.append(f"{name}/{pin}: fan-in deeper than {args.depth} cells at {source_name}")
                        continue
                    for input_pin, input_nets in source_pins.items():
                        if input_pin not in OUTPUT_PINS:
                            for input_net in input_nets:
                                stack.append((input_net, depth + 1))
        print(f"check_sram_inputs: {name} is fed by {len(flops)} flops")

    # Report
    for fault in sorted(set(faults)):
        print(f"check_sram_inputs: {fault}")
    if faults:
        print(f"check_sram_inputs: FAIL, {len(set(faults))} faults")
        return 1
    print("check_sram_inputs: PASS")
    return 0


def is_constant(net, driver):
    """Tell whether a net is tied high, directly or through buffers and inverters."""
    inverted = False
    for _ in range(64):
        if net in ("1'b1", "1'h1"):
            return not inverted
        if net in ("1'b0", "1'h0"):
            return inverted
        source = driver.get(net)
        if source is None:
            return False
        cell, _, pins = source
        if cell.startswith("sg13g2_tiehi"):
            return not inverted
        if cell.startswith("sg13g2_tielo"):
            return inverted
        if cell.startswith(("sg13g2_buf", "sg13g2_inv")) and "A" in pins:
            inverted ^= cell.startswith("sg13g2_inv")
            net = pins["A"][0]
            continue
        return False
    return False


if __name__ == "__main__":
    sys.exit(main())
