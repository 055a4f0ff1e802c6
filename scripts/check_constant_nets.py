#!/usr/bin/env python3
"""Constant nets of a routed netlist"""

import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

MAX_FANOUT = 8
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")


def check(path, top):
    modules = netlist.read(path)
    if top not in modules:
        print(f"FAIL {path} has no module {top}")
        return False
    module = modules[top]
    loads, nets = netlist.connectivity(modules, module)

    # Find each tie cell's net
    tie_nets = {}
    for cell, instance, pins in module.instances:
        if TIE.match(cell):
            for pin, bits in pins.items():
                for bit in bits:
                    tie_nets[bit] = instance
    if not tie_nets:
        print(f"FAIL {path}: no tie cell in {top}")
        return False

    # Note each buffer's and inverter's outputs
    # One whose output is on no net, such as a spare cell, repeats nothing.
    outputs = {}
    for cell, instance, pins in module.instances:
        if REPEATER.match(cell):
            outputs[instance] = [bit for pin, bits in pins.items() if pin in ("X", "Y") for bit in bits]

    # Judge the loads of each constant net
    passed = True
    total = 0
    widest = 0
    open_gates = 0
    emptied = 0
    for net, instance in sorted(tie_nets.items()):
        net_loads = loads.get(net, [])
        total += len(net_loads)
        widest = max(widest, len(net_loads))
        if not net_loads and SPARE_TIE.match(instance):
            emptied += 1
        elif not net_loads:
            print(f"FAIL tie cell {instance} drives nothing")
            passed = False
        if len(net_loads) > MAX_FANOUT:
            print(f"FAIL tie cell {instance} drives {len(net_loads)} loads, over {MAX_FANOUT}")
            passed = False
        for cell, load, pin in net_loads:
            if REPEATER.match(cell) and not outputs[load]:
                open_gates += 1
            elif REPEATER.match(cell):
                print(f"FAIL tie cell {instance} drives the repeater {load} ({cell})")
                passed = False

    # Follow the repeaters behind the tie cells to the end loads
    repeaters = set()
    ends = 0
    nets = list(tie_nets)
    while nets:
        net = nets.pop()
        for cell, load, pin in loads.get(net, []):
            if REPEATER.match(cell) and outputs[load]:
                if load not in repeaters:
                    repeaters.add(load)
                    nets += outputs[load]
            else:
                ends += 1
    ports = [net for net in tie_nets if net in module.ports]
    print(f"  {top}: {len(tie_nets)} tie cells, {total} loads, at most {widest} a tie cell, "
          f"{len(ports)} driving ports; {len(repeaters)} repeaters on constant nets, {ends} end loads, "
          f"{open_gates} of them buffers or inverters with open outputs; "
          f"{emptied} spare tie cells left with no load by a metal-only change")
    return passed


# A spare cluster's tie cell stays in place when a change takes all its loads
SPARE_TIE = re.compile(r"spare_c\d+_tie(lo|hi)_\d+$")


def spoil(path, work):
    """Write two spoiled copies: a buffer behind a tie cell, and two ties merged."""
    text = open(path).read()
    ties = list(re.finditer(r"sg13g2_tiehi\s+(\S+)\s*\(\s*\.L_HI\(([^)]+)\)\s*\);", text))
    if len(ties) < 2:
        raise SystemExit(f"FAIL {path} has fewer than two tiehi cells to spoil")
    first, second = ties[0], ties[1]
    net = first.group(2).strip()

    buffered = (text[:first.start()] +
                f"sg13g2_tiehi {first.group(1)} ( .L_HI(spoiled_tie) );\n"
                f"  sg13g2_buf_1 spoiled_buffer ( .A(spoiled_tie), .X({net}) );" +
                text[first.end():])
    buffered = buffered.replace("wire ", "wire spoiled_tie;\n  wire ", 1)

    other = second.group(2).strip()
    merged = text[:second.start()] + text[second.end():]
    merged = re.sub(rf"\(\s*{re.escape(other)}\s*\)", f"({net})", merged)
    merged = re.sub(rf"\bwire\s+{re.escape(other)}\s*;", "", merged)
    for _ in range(MAX_FANOUT):
        third = list(re.finditer(r"sg13g2_tiehi\s+(\S+)\s*\(\s*\.L_HI\(([^)]+)\)\s*\);", merged))[1]
        other = third.group(2).strip()
        merged = merged[:third.start()] + merged[third.end():]
        merged = re.sub(rf"\(\s*{re.escape(other)}\s*\)", f"({net})", merged)
    files = {}
    for name, body in (("buffered", buffered), ("merged", merged)):
        files[name] = os.path.join(work, f"{name}.v")
        open(files[name], "w").write(body)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--selftest", action="store_true", help="see the check fail on spoiled copies")
    args = parser.parse_args()

    if not args.selftest:
        print(f"Checking the constant nets of {args.netlist}")
        if not check(args.netlist, args.top):
            print("constant nets: FAIL")
            return 1
        print("constant nets: PASS")
        return 0

    with tempfile.TemporaryDirectory() as work:
        caught = True
        for name, path in spoil(args.netlist, work).items():
            print(f"Spoiled copy: {name}")
            if check(path, args.top):
                print(f"FAIL the {name} copy passed")
                caught = False
    print("constant nets selftest:", "every spoiled copy failed as expected" if caught else "FAIL")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
