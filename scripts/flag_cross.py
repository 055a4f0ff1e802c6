#!/usr/bin/env python3
"""Status flag cross-runs: a testbench of one release on the netlists of the other."""

import argparse
import importlib.util
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import netlist  # noqa: E402

ERROR_LIMIT = 20
PERIOD_NS = 7.519
PARTITION_RUN = "+test=partition +seed=1"

# The partition bench leaves scan_out unchecked on a netlist, whose chain ends show there
NETLIST_PLUSARG = "+netlist"
MASK_128 = (1 << 128) - 1
MASK_96 = (1 << 96) - 1

# Flag bits of a readback beat: the clip flag of a threshold readback, and the malformed-beat flag
CLIP_BIT = 12
MALFORMED_BIT = 120
OP_THR_READ = 2
OP_COEF_READ = 4

SUMMARY = re.compile(r"^(\S+)\s+(PASS|FAIL)\s+\d+ ms")
TOTALS = re.compile(r"^(\d+) passed, (\d+) failed$")
REPLAY = re.compile(r"replay line (\d+): got valid (\S+) config (\S+) data (\S+), "
                    r"expected valid (\S+) config (\S+) data (\S+)$")
OUTPUT = re.compile(r"output: got valid (\S+) config (\S+) data (\S+), "
                    r"expected valid (\S+) config (\S+) data (\S+?)(?:, read header (\S+))?$")
READBACK = re.compile(r"rb_data (\S+), expected (\S+)$")
STOPPED = re.compile(r"BENCH FAIL: (stopped after )?\d+ errors$")
SCAN_OUT = re.compile(r"scan_out [01]+$")


def run_name(plusargs, prefix=""):
    return prefix + re.sub(r" \+", ",", plusargs).lstrip("+")


def log_name(name):
    return re.sub(r"[=,:]", "_", name) + ".log"


# Netlist runs

def bench_runs(tree):
    """Return (name, top, bench files, plusargs) for every run of a tree's two testbenches."""
    design = json.load(open(Path(tree) / "designs" / "dpd_top.json"))
    bench = design["bench"]
    cases = f"+cases={Path(tree) / 'tests' / 'cases'}"
    top_files = [str(Path(tree) / path) for path in bench["files"] if path.startswith("tb/")]
    runs = [(run_name(plusargs), bench["top"], top_files, plusargs.split() + [cases])
            for plusargs in bench["plusargs"]]
    path_files = [str(Path(tree) / "tb" / name) for name in ("dpd_ref_pkg.sv", "dpd_path_tb.sv")]
    runs.append((run_name(PARTITION_RUN, "path:"), "dpd_path_tb", path_files,
                 PARTITION_RUN.split() + [NETLIST_PLUSARG]))
    return runs


def run(args):
    """Simulate every run of the bench on the given design files, in the format of run_bench.sh."""
    missing = [path for path in args.top_files + args.path_files if not os.path.isfile(os.path.expandvars(path))]
    if missing:
        print(f"flag cross-run: missing design files: {' '.join(missing)}")
        print("build failed")
        return 1
    logs = Path(args.work) / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    print(f"flag cross-run: bench of {args.tree}")
    print(f"flag cross-run: top from {' '.join(args.top_files)}")
    print(f"flag cross-run: partition from {' '.join(args.path_files)}")

    passed = 0
    failed = 0
    for name, top, bench_files, plusargs in bench_runs(args.tree):
        design = args.path_files if top == "dpd_path_tb" else args.top_files
        arguments = Path(args.work) / log_name(name).replace(".log", ".f")
        arguments.write_text("\n".join(netlist.MODELS + design + bench_files + plusargs
                                       + [f"+period_ns={PERIOD_NS}"]) + "\n")
        log = logs / log_name(name)
        command = args.simulate.format(args=arguments, top=top)
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(os.path.expandvars(command)), stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        milliseconds = round(1000 * (time.time() - start))
        lines = log.read_text(errors="replace").splitlines()
        last = [line for line in lines if line.strip() and not line.startswith("- ")][-1:]
        failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
        if status == 0 and last == ["BENCH PASS"] and not failures:
            passed += 1
            print(f"{name:28s} PASS  {milliseconds:6d} ms")
        else:
            failed += 1
            print(f"{name:28s} FAIL  {milliseconds:6d} ms  ({log})")
            for line in failures[:5]:
                print(f"  {line.strip()}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# Judging

def load_model(folder):
    spec = importlib.util.spec_from_file_location(f"dpd_model_{abs(hash(str(folder)))}",
                                                  Path(folder) / "dpd_model.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines[1:] if line.strip()]


def flag_bits(data, differs):
    """Name the flag bits of a readback beat in which two values differ; None if any other bit does."""
    operation = data >> 124 & 0xF
    allowed = 1 << MALFORMED_BIT
    if operation == OP_THR_READ:
        allowed |= 1 << CLIP_BIT
    if differs & ~allowed & MASK_128:
        return None
    return [bit for bit in (CLIP_BIT, MALFORMED_BIT) if differs >> bit & 1]


def replay_lines(model_folder, cases, name):
    """Return {file line: (valid, config, data)} where the design's model differs from the vectors,
    and the count of each flag bit among those differences."""
    dpd = load_model(model_folder)
    stimulus = read_hex(Path(cases) / f"{name}.stim.hex")
    expected = read_hex(Path(cases) / f"{name}.expect.hex")
    model = dpd.DpdModel(2)
    lines = {}
    bits = {CLIP_BIT: 0, MALFORMED_BIT: 0}
    for index, (stim, want) in enumerate(zip(stimulus, expected)):
        if stim >> 131:
            break
        got = model.step(stim >> 130 & 1, stim >> 129 & 1, stim >> 128 & 1, stim & MASK_128)
        if not want >> 131:
            continue
        if not got.check:
            raise SystemExit(f"{name}: line {index + 2} is checked in the case but not known to the design's model")
        wanted = (want >> 129 & 1, want >> 128 & 1, want & MASK_128)
        if (got.valid, got.config, got.data) == wanted:
            continue
        named = flag_bits(got.data, got.data ^ wanted[2]) if (got.valid, got.config) == (1, 1) == wanted[:2] else None
        if named is None:
            raise SystemExit(f"{name}: line {index + 2} differs in more than a flag bit between the two models")
        for bit in named:
            bits[bit] += 1
        lines[index + 2] = (got.valid, got.config, got.data)
    return lines, bits


def judge_output(got, want, header, flags_in):
    """Flag bits of one non-replay readback mismatch, or None when it is not a flag difference."""
    differs = got ^ want
    named = flag_bits(want, differs)
    if not named:
        return None
    for bit in named:
        new, old = (want, got) if flags_in == "bench" else (got, want)
        if bit == CLIP_BIT and (new >> bit & 1, old >> bit & 1) != (1, 0):
            return None
        if bit == MALFORMED_BIT and header is not None and old >> bit & 1 != header >> 24 & 1:
            return None
    return named


def judge_log(path, predicted, flags_in, allow_scan_out):
    """Count a run's mismatches by flag bit, and return the replay lines and unexplained failures."""
    counts = {CLIP_BIT: 0, MALFORMED_BIT: 0, "scan_out": 0}
    replay = []
    unexplained = []
    for line in Path(path).read_text(errors="replace").splitlines():
        if "%Error" in line or "Assertion failed" in line:
            unexplained.append(line)
            continue
        if not line.startswith("BENCH FAIL") or STOPPED.search(line):
            continue
        if allow_scan_out and SCAN_OUT.search(line):
            counts["scan_out"] += 1
            continue
        named = None
        try:
            match = REPLAY.search(line)
            if match and predicted is not None:
                number = int(match.group(1))
                got = tuple(int(value, 16) for value in match.group(2, 3, 4))
                want = int(match.group(7), 16)
                if predicted.get(number) == got:
                    named = flag_bits(want, got[2] ^ want)
                    replay.append(number)
            match = OUTPUT.search(line)
            if match and match.group(1, 2) == match.group(4, 5) == ("1", "1"):
                header = int(match.group(7), 16) if match.group(7) else None
                named = judge_output(int(match.group(3), 16), int(match.group(6), 16), header, flags_in)
            match = READBACK.search(line)
            if match:
                got, want = int(match.group(1), 16), int(match.group(2), 16)
                if got >> (CLIP_BIT + 1) == 0 and want >> (CLIP_BIT + 1) == 0:
                    named = judge_output(OP_THR_READ << 124 | got, OP_THR_READ << 124 | want, None, flags_in)
        except ValueError:
            named = None
        if named:
            for bit in named:
                counts[bit] += 1
        else:
            unexplained.append(line)
    return counts, replay, unexplained


def judge(args):
    text = Path(args.summary).read_text(errors="replace").splitlines()
    runs = [SUMMARY.match(line).groups() for line in text if SUMMARY.match(line)]
    totals = [TOTALS.match(line).groups() for line in text if TOTALS.match(line)]
    if any(line.strip() == "build failed" for line in text) or not totals or not runs:
        print(f"{args.title}: FAIL, the testbench did not build or run ({args.summary})")
        return 1
    passed, failed = (int(value) for value in totals[-1])
    side = "the bench expects the flags" if args.flags_in == "bench" else "the design returns the flags"
    print(f"flag cross-run: {passed} passed, {failed} failed; {side}")

    # Predict the mismatching lines of each replayed case from the design's own model
    predictions = {}
    for stimulus in sorted(Path(args.cases).glob("*.stim.hex")):
        name = stimulus.name.split(".")[0]
        lines, bits = replay_lines(args.design_model, args.cases, name)
        predictions[name] = lines
        print(f"flag cross-run: case {name}: {len(lines)} lines predicted to differ "
              f"({bits[CLIP_BIT]} in bit 12, {bits[MALFORMED_BIT]} in bit 120)")

    problems = 0
    failed_runs = []
    total = {CLIP_BIT: 0, MALFORMED_BIT: 0, "scan_out": 0}
    print(f"{'run':32s} {'result':6s} {'bit 12':>6s} {'bit 120':>7s} {'scan':>5s} {'predicted':>9s}  verdict")
    for name, result in runs:
        log = Path(args.logs) / log_name(name)
        if not log.exists():
            print(f"{name:32s} {result:6s} log {log} is missing")
            problems += 1
            continue
        case = re.search(r"test=(\w+)", name)
        case = case.group(1) if case and not name.startswith("path:") else ""
        predicted = predictions.get(case)
        counts, replay, unexplained = judge_log(log, predicted, args.flags_in, args.allow_scan_out)
        for bit in total:
            total[bit] += counts[bit]
        verdict = "as expected"
        if unexplained:
            verdict = f"unexplained: {unexplained[0].strip()}"
        elif predicted is not None:
            want = sorted(predicted)[:ERROR_LIMIT]
            if sorted(replay) != want or (result == "FAIL") != bool(want):
                verdict = f"replay lines {sorted(replay)[:6]} against predicted {want[:6]}"
        elif result == "FAIL" and not sum(counts.values()):
            verdict = "failed with no mismatch"
        elif counts["scan_out"]:
            verdict = "as expected, scan_out of a netlist seen"
        if result == "FAIL":
            failed_runs.append(name)
        if not verdict.startswith("as expected"):
            problems += 1
        shown = len(predicted) if predicted is not None else "-"
        print(f"{name:32s} {result:6s} {counts[CLIP_BIT]:6d} {counts[MALFORMED_BIT]:7d} {counts['scan_out']:5d} "
              f"{shown:>9}  {verdict}")

    # Runs that must fail
    for name in args.must_fail:
        if name not in failed_runs:
            print(f"flag cross-run: {name} passed, but it must fail on the flags")
            problems += 1
    if args.must_fail and not failed:
        print("flag cross-run: the testbench passed, so it cannot see the flags")
        problems += 1

    print(f"flag cross-run: failed runs: {', '.join(failed_runs) if failed_runs else 'none'}")
    print(f"flag cross-run: mismatches: {total[CLIP_BIT]} in bit 12, {total[MALFORMED_BIT]} in bit 120, "
          f"{total['scan_out']} on scan_out")
    if problems:
        print(f"{args.title}: FAIL, {problems} runs not as expected")
        return 1
    scan = f", and {total['scan_out']} scan_out checks of a netlist" if total["scan_out"] else ""
    if failed:
        print(f"{args.title}: testbench FAILED in {failed} of {passed + failed} runs, every mismatch a flag bit{scan}")
    else:
        print(f"{args.title}: testbench PASSED all {passed} runs")
    return 0


def spoil(args):
    """Copy a run's logs and flip one bit of the first mismatch's received data."""
    source = Path(args.logs)
    target = Path(args.out)
    target.mkdir(parents=True, exist_ok=True)
    done = False
    for log in sorted(source.glob("*.log")):
        lines = log.read_text(errors="replace").splitlines()
        for number, line in enumerate(lines):
            match = re.search(r"(?:got valid \S+ config \S+ data|rb_data) (\S+),", line)
            if match and not done and log.name == log_name(args.run):
                value = int(match.group(1), 16) ^ 1 << args.bit
                width = len(match.group(1))
                lines[number] = line[:match.start(1)] + f"{value:0{width}x}" + line[match.end(1):]
                print(f"flag cross-run: bit {args.bit} flipped in {log.name}: {lines[number].strip()}")
                done = True
        (target / log.name).write_text("\n".join(lines) + "\n")
    if not done:
        print(f"flag cross-run: no mismatch in the log of {args.run} to spoil")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    simulate = commands.add_parser("run", help="run both testbenches of a tree on netlists or RTL")
    simulate.add_argument("--tree", required=True, help="patched tree that holds the testbenches and cases")
    simulate.add_argument("--top-files", nargs="+", required=True, help="netlists or RTL of the top level")
    simulate.add_argument("--path-files", nargs="+", required=True, help="netlist or RTL of the partition")
    simulate.add_argument("--work", required=True, help="folder of the argument files and logs")
    simulate.add_argument("--simulate", required=True, help="simulator command with {args} and {top} in it")
    verdict = commands.add_parser("judge", help="judge a cross-run")
    verdict.add_argument("--summary", required=True, help="output of the run")
    verdict.add_argument("--logs", required=True, help="folder of the run logs")
    verdict.add_argument("--cases", required=True, help="folder of the vector cases that were replayed")
    verdict.add_argument("--design-model", required=True, help="folder of the model that matches the design")
    verdict.add_argument("--flags-in", choices=("bench", "design"), required=True,
                         help="the side of release 1.3, which has the flags")
    verdict.add_argument("--must-fail", action="append", default=[], help="run that must fail")
    verdict.add_argument("--allow-scan-out", action="store_true",
                         help="count the partition bench's scan_out failures apart, for a bench without +netlist")
    verdict.add_argument("--title", default="flag cross-run", help="name of the verdict line")
    bad = commands.add_parser("spoil", help="copy the logs with one bit of a mismatch flipped")
    bad.add_argument("--logs", required=True)
    bad.add_argument("--out", required=True)
    bad.add_argument("--run", required=True, help="run whose first mismatch is spoiled")
    bad.add_argument("--bit", type=int, default=13)
    args = parser.parse_args()
    return {"run": run, "judge": judge, "spoil": spoil}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
