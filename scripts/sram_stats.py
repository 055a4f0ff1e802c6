#!/usr/bin/env python3
# SRAM accesses of the workload, from a simulation with the bound monitor

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys

KEYS = ["cycles", "m0w0r0", "m0w0r1", "m0w1r0", "m0w1r1", "m1w0r0", "m1w0r1", "m1w1r0", "m1w1r1", "unknown",
        "sample_requests", "readback_requests", "sample_reads", "readback_reads", "other_reads",
        "no_sample_reads", "no_sample_readback_reads", "repeats", "repeats_next"]
MONITOR_LINE = re.compile(r"^SRAM_MONITOR scope=(\S+) tap=(\d+) span=(run|window) " + " ".join(f"{key}=(\\d+)" for key in KEYS) + "$")
BENCH_TOP = "dpd_top_tb"
SIMULATION_TIMEOUT_S = 1200


class Failure(Exception):
    pass


def progress(message):
    print(f"sram_stats: {message}", flush=True)


# Rewrite the bench's file list onto the trees, and add the monitor's files
# A bench of its own folder may name the RTL through a variable, which then
# stands for the RTL tree's rtl folder.
def file_list(tree, rtl_tree, models, monitor_list, root, bench_list_name="tb/files.f", rtl_variable=None):
    lines = []
    bench_list = os.path.join(tree, bench_list_name)
    bench_folders = {"tb/", os.path.dirname(bench_list_name) + "/"}
    rtl_prefix = f"${rtl_variable}/" if rtl_variable else None
    if not os.path.isfile(bench_list):
        raise Failure(f"missing file {bench_list}")
    for number, line in enumerate(open(bench_list), start=1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if line.startswith("+"):
            lines.append(line)
            continue
        if line.startswith("rtl/"):
            path = os.path.join(rtl_tree, line)
        elif rtl_prefix and line.startswith(rtl_prefix):
            path = os.path.join(rtl_tree, "rtl", line[len(rtl_prefix):])
        elif any(line.startswith(folder) for folder in bench_folders):
            path = os.path.join(tree, line)
        elif line.startswith("build/bench/models/"):
            path = os.path.join(models, line[len("build/bench/models/"):])
        elif line.startswith("$") or line.startswith("/"):
            path = line
        else:
            raise Failure(f"{bench_list} line {number}: unparsed line {line!r}")
        if not os.path.isfile(os.path.expandvars(path)):
            raise Failure(f"{bench_list} line {number}: missing file {path}")
        lines.append(os.path.abspath(path) if not path.startswith("$") else path)
    for number, line in enumerate(open(monitor_list), start=1):
        line = line.strip()
        if not line:
            continue
        path = os.path.join(root, line)
        if not os.path.isfile(path):
            raise Failure(f"{monitor_list} line {number}: missing file {path}")
        lines.append(os.path.abspath(path))
    return lines


# Hold the simulated sources to the checksums that the sign-off recorded
def check_sources(files, trees, report_path):
    inputs = json.load(open(report_path)).get("inputs", {})
    checked = 0
    for path in files:
        if path.startswith("+") or path.startswith("$"):
            continue
        for tree in trees:
            relative = os.path.relpath(path, os.path.abspath(tree))
            if relative.startswith(".."):
                continue
            recorded = [digest for key, digest in inputs.items() if key.endswith("/" + relative)]
            if len(recorded) > 1:
                raise Failure(f"{report_path}: {len(recorded)} inputs end in {relative}")
            if recorded:
                digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
                if digest != recorded[0]:
                    raise Failure(f"{path} differs from the source that the sign-off recorded in {report_path}")
                checked += 1
            break
    if checked == 0:
        raise Failure(f"{report_path}: records none of the simulated sources")
    return checked


def window_of(report_path):
    if not os.path.isfile(report_path):
        raise Failure(f"missing file {report_path}")
    figures = json.load(open(report_path)).get("figures", {})
    window = []
    for key in ("bench_window_start_ns", "bench_window_end_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{report_path}: missing figure {key}")
        window.append(float(figures[key]))
    return window


# Check the run and take the monitor's counts from its log
def collect(log_path, window, status=0):
    if not os.path.isfile(log_path):
        raise Failure(f"missing file {log_path}")
    text = open(log_path, errors="replace").read()
    if status != 0:
        raise Failure(f"the simulation exited with status {status}, log in {log_path}")
    if "BENCH PASS" not in text.splitlines() or "BENCH FAIL" in text:
        raise Failure(f"the testbench did not pass, log in {log_path}")

    # Hold the window to the one that the testbench reports
    for key, value in zip(("window_start_ns", "window_end_ns"), window):
        match = re.search(rf"^FIGURE {key} ([\d.]+)$", text, re.M)
        if not match:
            raise Failure(f"{log_path}: no FIGURE {key}")
        if abs(float(match.group(1)) - value) > 0.0005:
            raise Failure(f"{log_path}: FIGURE {key} {match.group(1)} is not the window given, {value:.3f}")

    taps = {}
    for number, line in enumerate(text.splitlines(), start=1):
        if not line.startswith("SRAM_MONITOR"):
            continue
        match = MONITOR_LINE.match(line)
        if not match:
            raise Failure(f"{log_path} line {number}: unparsed line {line!r}")
        scope = match.group(1).split(".")
        if len(scope) < 4:
            raise Failure(f"{log_path} line {number}: scope {match.group(1)} is too short")
        path = ".".join(scope[1:-2])
        path = path[len("dut."):] if path.startswith("dut.") else path
        key = (path, int(match.group(2)), match.group(3))
        if key in taps:
            raise Failure(f"{log_path} line {number}: second report of {key}")
        values = dict(zip(KEYS, (int(value) for value in match.groups()[3:])))
        if sum(values[name] for name in KEYS[1:10]) != values["cycles"]:
            raise Failure(f"{log_path} line {number}: pin states do not add up to the cycles")
        taps[key] = values
    paths = sorted({key[0] for key in taps})
    if not paths:
        raise Failure(f"{log_path}: no SRAM_MONITOR lines")
    tap_count = 1 + max(key[1] for key in taps)
    for path in paths:
        for span in ("run", "window"):
            numbers = sorted(key[1] for key in taps if key[0] == path and key[2] == span)
            if numbers != list(range(tap_count)):
                raise Failure(f"{log_path}: {path} reports taps {numbers} in span {span}, expected {tap_count}")
    return taps


def write_stats(output, taps, release, period, window, command):
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output + ".new", "w") as handle:
        handle.write(f"# Generated by scripts/sram_stats.py from the workload simulation ({command}); do not edit\n")
        handle.write(f"run release={release} period_ns={period:.3f} window_start_ns={window[0]:.3f} window_end_ns={window[1]:.3f}\n")
        for (path, tap, span) in sorted(taps):
            values = taps[(path, tap, span)]
            fields = " ".join(f"{key}={values[key]}" for key in KEYS)
            handle.write(f"tap path={path} tap={tap} span={span} {fields}\n")
    os.replace(output + ".new", output)


def main():
    parser = argparse.ArgumentParser(description="Count the SRAM accesses of the workload with the bound monitor")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="simulate the workload, then collect")
    run.add_argument("--tree", required=True, help="patched tree with the testbench and the cases")
    run.add_argument("--rtl-tree", required=True, help="patched tree with the RTL")
    run.add_argument("--monitor-list", required=True, help="file list of the monitor, relative to the repository")
    run.add_argument("--bench-list", default="tb/files.f", help="file list of the testbench, relative to the tree")
    run.add_argument("--rtl-variable", help="variable through which the bench's file list names the RTL")
    run.add_argument("--cases", default="tests/cases", help="folder of the workload case, relative to the tree")
    run.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {plusargs}")
    run.add_argument("--work", required=True)
    collect_command = commands.add_parser("collect", help="collect the counts from a simulation log")
    collect_command.add_argument("--log", required=True)
    for command in (run, collect_command):
        command.add_argument("--report", required=True, help="the partition's sign-off report, for the window")
        command.add_argument("--period", required=True, type=float)
        command.add_argument("--release", required=True)
        command.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        window = window_of(args.report)
        if args.command == "collect":
            taps = collect(args.log, window)
            write_stats(args.output, taps, args.release, args.period, window, f"collected from {args.log}")
            progress(f"wrote {args.output}")
            return 0

        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        work = os.path.abspath(args.work)
        models = os.path.join(work, "bench", "models")
        os.makedirs(work, exist_ok=True)

        progress("writing the cell models of the testbench")
        result = subprocess.run(["bash", os.path.join(args.tree, "tests", "run_bench.sh"), "--models-only"],
                                env=dict(os.environ, BENCH_BUILD=os.path.join(work, "bench")),
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"the model step failed: {result.stdout}{result.stderr}")

        progress("writing the file list")
        files = os.path.join(work, "files.f")
        sources = file_list(args.tree, args.rtl_tree, models, args.monitor_list, root, args.bench_list, args.rtl_variable)
        checked = check_sources(sources, [args.rtl_tree, args.tree], args.report)
        progress(f"{checked} sources match the checksums in {args.report}")
        with open(files, "w") as handle:
            handle.write("\n".join(sources) + "\n")

        cases = os.path.abspath(os.path.join(args.tree, args.cases))
        plusargs = (f"+test=workload +cases={cases} +period_ns={args.period:.3f} "
                    f"+sram_window_start_ns={window[0]:.3f} +sram_window_end_ns={window[1]:.3f}")
        command = args.simulate.format(files=shlex.quote(files), top=BENCH_TOP, plusargs=plusargs)
        log = os.path.join(work, "simulation.log")
        progress(f"simulating the workload, log in {log}")
        with open(log, "w") as handle:
            try:
                result = subprocess.run(["bash", "-c", command], cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=SIMULATION_TIMEOUT_S)
            except subprocess.TimeoutExpired:
                raise Failure(f"the simulation ran past {SIMULATION_TIMEOUT_S} s, log in {log}")
        taps = collect(log, window, result.returncode)
        write_stats(args.output, taps, args.release, args.period, window, "make power-sram-stats")
        for (path, tap, span), values in sorted(taps.items()):
            if span == "run":
                progress(f"{path} tap {tap}: {values['m1w0r1']} reads and {values['m1w1r0'] + values['m1w1r1']} writes "
                         f"in {values['cycles']} cycles")
        progress(f"wrote {args.output}")
    except Failure as failure:
        print(f"sram_stats: FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
