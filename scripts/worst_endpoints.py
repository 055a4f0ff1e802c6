#!/usr/bin/env python3
"""Worst endpoints of timing reports, with their class"""

import argparse
import re
import sys

SRAM = "RM_IHPSG13_1P"
REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+")
CELL = re.compile(r"^\s*(?:\S+\s+)*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")


class Path:
    def __init__(self):
        self.start = ""
        self.end = ""
        self.check = ""
        self.slack = None
        self.points = []
        self.launch = None
        self.capture = None
        self.arrival = None
        self.start_kind = ""
        self.end_kind = ""
        self.edges = []


def read_paths(path):
    """Split an OpenSTA full report into paths with their points."""
    paths = []
    current = None
    side = "launch"
    for line in open(path):
        line = line.rstrip()
        if line.startswith("Startpoint:"):
            current = Path()
            current.start = line.split()[1]
            current.start_kind = line.split(None, 2)[2] if len(line.split()) > 2 else ""
            side = "launch"
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current.end = line.split()[1]
            current.end_kind = line.split(None, 2)[2] if len(line.split()) > 2 else ""
        elif re.match(r"\s+\(", line) and not current.points:
            kind = line.strip()
            found = re.match(r"\((\w+) check against", kind)
            if current.end:
                current.end_kind = kind
                if found:
                    current.check = found.group(1)
            else:
                current.start_kind = kind
        elif re.search(r"clock \S+ \((rise|fall) edge\)$", line):
            current.edges.append(float(line.split()[1]))
        elif line.startswith("Path Type:") and not current.check:
            current.check = "setup" if line.split()[2] == "max" else "hold"
        elif "data arrival time" in line and current.arrival is None:
            current.arrival = float(line.split()[0])
            side = "capture"
        elif re.search(r"slack \((MET|VIOLATED)\)", line):
            current.slack = float(line.split()[0])
        else:
            found = CELL.match(line)
            if found:
                delay, time, _, pin, cell = found.groups()
                current.points.append((side, pin, cell, float(delay), float(time)))
                # Note the clock arrival at each register's clock pin
                if re.search(r"/(CLK|A_CLK|GCLK|CLK_N)$", pin) and not cell.startswith("sg13g2_slgcp"):
                    if side == "launch" and current.launch is None:
                        current.launch = float(time)
                    if side == "capture":
                        current.capture = float(time)
    return [p for p in paths if p.slack is not None and p.end]


def level_of(name):
    found = re.match(r"(u_path_[ab][12])/", name)
    return found.group(1) if found else "top"


def classify(path):
    """Give the path a class from its checks, ends and cells."""
    data = [point for point in path.points if point[0] == "launch"]
    if path.check in ("recovery", "removal"):
        return "reset recovery" if path.check == "recovery" else "reset removal"
    if path.end.endswith("/SCD") or path.start.startswith("scan_in") or path.end.startswith("scan_out"):
        return "scan"
    if any(SRAM in cell for _, pin, cell, _, _ in data if pin.split("/")[-1].startswith("A_DOUT")):
        return "SRAM read"
    if (data and SRAM in data[-1][2]) or re.search(r"/A_(ADDR|DIN|MEN|WEN|REN|BM)", path.end):
        return "SRAM input hold" if path.check == "hold" else "SRAM input"
    if "port" in path.start_kind or "port" in path.end_kind:
        return "boundary register"
    if re.fullmatch(r"u_path_[ab][12]", path.start) or re.fullmatch(r"u_path_[ab][12]", path.end):
        return "boundary register"
    if level_of(path.start) != level_of(path.end):
        return "boundary register"
    return "datapath stage"


def describe(path):
    """Say what the path is made of: its data delay, depth, repeaters and skew."""
    data = [point for point in path.points if point[0] == "launch"]
    start_time = path.launch if path.launch is not None else 0.0
    logic = [point for point in data if point[4] > start_time]
    repeaters = sum(1 for _, _, cell, _, _ in logic if REPEATER.fullmatch(cell))
    skew = None
    if path.launch is not None and path.capture is not None and len(path.edges) == 2:
        skew = (path.capture - path.edges[1]) - (path.launch - path.edges[0])
    delay = (path.arrival or 0.0) - start_time
    text = f"data {delay:.3f} ns over {max(len(logic) - 1, 0)} cells, {repeaters} repeaters"
    if skew is not None:
        text += f", capture clock {skew:+.3f} ns against launch"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="full path reports of one check")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    paths = []
    for report in args.reports:
        found = read_paths(report)
        if not found:
            print(f"FAIL {report} holds no path with a slack")
            return 1
        paths += found

    # Keep each endpoint's worst path
    worst = {}
    for path in paths:
        if path.end not in worst or path.slack < worst[path.end].slack:
            worst[path.end] = path
    ranked = sorted(worst.values(), key=lambda p: p.slack)[:args.count]
    if len(ranked) < args.count:
        print(f"FAIL only {len(ranked)} endpoints in {' '.join(args.reports)}")
        return 1

    if args.title:
        print(args.title)
    for path in ranked:
        print(f"  {path.slack:+.3f}  {classify(path):18s} {path.start} -> {path.end}")
        print(f"          {path.check}, {describe(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
