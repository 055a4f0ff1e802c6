#!/usr/bin/env python3
"""Design file of a patched source tree."""
import argparse
import json
import os
import sys


def rebase(path, tree):
    # Point a source path into the tree, which must hold it
    moved = os.path.join(tree, path)
    if not os.path.exists(moved):
        sys.exit(f"rebase_design: {moved} does not exist")
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="patched tree, relative to the project's root")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="added to every run of the bench, such as +cases=TREE/tests/cases")
    parser.add_argument("--period", type=float, help="clock period of a speed grade, in ns")
    parser.add_argument("--sdc", help="constraint file of a speed grade, in place of the flow's")
    parser.add_argument("design", help="design file inside the tree")
    arguments = parser.parse_args()
    design = json.load(open(arguments.design))

    # Move the RTL, the bench, its cases and the model into the tree
    for key in ("files", "inc"):
        design[key] = [rebase(path, arguments.tree) for path in design.get(key, [])]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [rebase(path, arguments.tree) for path in bench.get(key, [])]

        # Let the bench find its cases in the tree, since it runs from the project's root
        bench["plusargs"] = [" ".join([run] + arguments.plusarg) for run in bench.get("plusargs", [])]
    # Give the clocks the speed grade's period
    if arguments.period:
        for clock in design.get("clocks", []):
            clock["period_ns"] = clock["target_ns"] = arguments.period
    if arguments.sdc:
        design["flow"]["sdc"] = [arguments.sdc]
    if "model" in design:
        design["model"] = rebase(design["model"], arguments.tree)
    moved = len(design["files"]) + (sum(len(bench.get(key, [])) for key in ("files", "inc", "data")) if bench else 0)
    print(f"rebase_design: {moved} paths moved into {arguments.tree}", file=sys.stderr)
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
