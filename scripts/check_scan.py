#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TESTBENCH = {"dpd_path": "tests/scan/path_scan_tb.sv", "dpd_top": "tests/scan/top_scan_tb.sv"}
CHECKER = "tests/scan/scan_flush.sv"


class ChainError(Exception):
    pass


def next_steps(modules, loads, nets, net, blocks, inverted=False, seen=None):
    """Find the scan flops, blocks' chains and scan ports that a net reaches through buffers."""
    seen = set() if seen is None else seen
    steps = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        steps.append(("port", net, None, 0, inverted))
    for cell, instance, pin in loads.get(net, []):
        if cell.startswith("sg13g2_sdf") and pin == "SCD":
            steps.append(("flop", instance, nets.get((instance, "Q")), 1, inverted))
        elif cell in blocks and pin.startswith("scan_in["):
            index = int(pin[8:-1])
            length, turned = blocks[cell][index]
            steps.append(("block", f"{instance} chain {index}",
                          nets.get((instance, f"scan_out[{index}]")), length, inverted ^ turned))
        elif pin == "A" and instance not in seen and (
                cell == "assign" or re.match(r"sg13g2_(buf|dlygate4sd\d|inv)_", cell)):
            # Follow buffers and inverters; those that reach no chain element serve logic
            seen.add(instance)
            output = nets.get((instance, "Y" if "_inv_" in cell else "X"))
            if output is not None:
                steps += next_steps(modules, loads, nets, output, blocks, inverted ^ ("_inv_" in cell), seen)
    return steps


def trace_chains(modules, top, count, blocks):
    """Follow each chain from scan_in to scan_out; give its length and polarity."""
    module = modules[top]
    loads, nets = netlist.connectivity(modules, module)
    flops = {instance for cell, instance, _ in module.instances if cell.startswith("sg13g2_sdf")}
    on_chain = set()
    chains = []
    for index in range(count):
        # Walk from the chain's scan_in port, one flop or block chain a step
        net = f"scan_in[{index}]"
        length = 0
        inverted = False
        flop_count = 0
        seen = set()
        while True:
            if net is None:
                raise ChainError(f"chain {index} stops at an unconnected pin after {length} flops")
            if net in seen:
                raise ChainError(f"chain {index} loops at net {net}")
            seen.add(net)
            # Stop at the scan_out port, which must be the chain's own
            steps = next_steps(modules, loads, nets, net, blocks, inverted)
            ends = [step for step in steps if step[0] == "port"]
            if ends:
                if len(steps) != 1 or ends[0][1] != f"scan_out[{index}]":
                    found = ", ".join(f"{kind} {name}" for kind, name, *_ in steps)
                    raise ChainError(f"chain {index} ends at {found}, expected scan_out[{index}] alone")
                inverted = ends[0][4]
                break
            if len(steps) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, *_ in steps) or "nothing"
                raise ChainError(f"chain {index} feeds {found} after {length} flops, at net {net}")
            kind, name, net, flops_added, inverted = steps[0]
            if kind == "flop":
                if name in on_chain:
                    raise ChainError(f"chain {index} meets {name}, which is on another chain")
                on_chain.add(name)
                flop_count += 1
            length += flops_added
        chains.append((length, inverted))
        print(f"  chain {index:2d}: {length:4d} flops ({flop_count} of this level){', inverted' if inverted else ''}")
    # Check that no scan flop of the level is left off the chains
    missing = sorted(flops - on_chain)
    if missing:
        raise ChainError(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--top", required=True, choices=sorted(TESTBENCH))
    parser.add_argument("--testbench", help="testbench of another port list, in place of the level's own")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NETLIST:CHAINS of a hardened block that the level instantiates")
    parser.add_argument("--work", required=True, help="folder for the argument file and the log")
    parser.add_argument("--simulate", required=True,
                        help="simulator command that runs the argument file, with {args} and {top} in it")
    parser.add_argument("--period-ns", type=float, default=40.0)
    args = parser.parse_args()

    # Trace the chains, the blocks' first
    print(f"check_scan: {args.top} from {args.netlist}")
    blocks = {}
    block_modules = {}
    block_netlists = []
    try:
        for entry in args.block:
            path, count = entry.rsplit(":", 1)
            modules = netlist.read(path)
            names = [name for name in modules if name in TESTBENCH]
            if len(names) != 1:
                raise ChainError(f"{path} holds no single block module")
            print(f"Block {names[0]} from {path}")
            blocks[names[0]] = trace_chains(modules, names[0], int(count), {})
            block_modules[names[0]] = modules[names[0]]
            block_netlists.append(path)
        modules = netlist.read(args.netlist)
        if args.top not in modules:
            raise ChainError(f"{args.netlist} has no module {args.top}")
        modules.update(block_modules)
        print(f"Level {args.top}")
        chains = trace_chains(modules, args.top, args.chains, blocks)
    except (ChainError, OSError) as error:
        print(f"FAIL {error}")
        print("check_scan: FAIL")
        return 1

    # Shift a pattern through every chain in the simulator
    print(f"Shifting {len(chains)} chains, longest {max(length for length, _ in chains)} flops")
    plusargs = [f"+chains={len(chains)}", f"+period_ns={args.period_ns}"]
    for index, (length, inverted) in enumerate(chains):
        plusargs += [f"+length_{index}={length}", f"+invert_{index}={int(inverted)}"]
    testbench = args.testbench or TESTBENCH[args.top]
    passed = netlist.simulate(args.work, "scan", block_netlists + [args.netlist, CHECKER, testbench], plusargs,
                              args.simulate, os.path.basename(testbench)[:-3], "SCAN")
    print(f"check_scan: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
