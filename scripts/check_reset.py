#!/usr/bin/env python3
"""Four-state reset simulation of a netlist"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

TESTBENCH = {"dpd_path": "tests/reset/path_reset_tb.sv", "dpd_top": "tests/reset/top_reset_tb.sv"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--top", required=True, choices=sorted(TESTBENCH))
    parser.add_argument("--testbench", help="testbench of another port list, in place of the level's own")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block of the level")
    parser.add_argument("--work", required=True, help="folder for the argument file and the log")
    parser.add_argument("--simulate", required=True,
                        help="simulator command that runs the argument file, with {args} and {top} in it")
    parser.add_argument("--period-ns", type=float, default=7.519)
    args = parser.parse_args()

    # Check the inputs before the run
    print(f"check_reset: {args.top} from {args.netlist}")
    missing = [path for path in args.block + [args.netlist] if not os.path.isfile(path)]
    if missing:
        print(f"FAIL missing netlist {', '.join(missing)}")
        print("check_reset: FAIL")
        return 1

    # Reset from the all-unknown state and watch the control outputs
    testbench = args.testbench or TESTBENCH[args.top]
    passed = netlist.simulate(args.work, "reset", args.block + [args.netlist, testbench],
                              [f"+period_ns={args.period_ns}"], args.simulate,
                              os.path.basename(testbench)[:-3], "RESET")
    print(f"check_reset: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
