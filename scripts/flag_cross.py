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
from concurrent.futures import ThreadPoolExecutor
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
HEADER_LSB = 96

# Flag bits of a readback beat: the clip flag of a threshold readback, and the malformed-beat flag
CLIP_BIT = 12
MALFORMED_BIT = 120
OP_THR_READ = 2
OP_COEF_READ = 4

SUMMARY = re.compile(r"^(\S+)\s+(PASS|FAIL)\s+\d+ ms")
TOTALS = re.compile(r"^(\d+) passed, (\d+) failed$")
REPLAY = re.compile(r"replay line (\d+): got valid (\S+) config (\S+) data (\S+), "
                    r"expected valid (\S+) config (\S+) data (\S+?)(?:, bits (\S+))?$")
OUTPUT = re.compile(r"output: got valid (\S+) config (\S+) data (\S+), "
                    r"expected valid (\S+) config (\S+) data (\S+?)(?:, read header (\S+))?$")
READBACK = re.compile(r"rb_data (\S+), expected (\S+?)(?:, bits (\S+?))?(?: \(.*\))?$")

# A readback mismatch of the three-tap benches, with the mask of the checked bits and the bits that differ
MASKED_OUTPUT = re.compile(r"output: got valid (\S+) config (\S+) data (\S+), "
                           r"expected valid (\S+) config (\S+) data (\S+) mask (\S+), "
                           r"read header (\S+?)(?:, bits (\S+?))?(?: \(.*\))?$")
BIT_LIST = re.compile(r", bits (\S+?)(?= \(|$)")
THRESHOLD_MASK = (1 << 12) - 1

# Checks of release 3.0's bench that a readback with another header bit 23 fails in turn
FOLLOW_COUNT = re.compile(r"^BENCH FAIL cycle \d+ \(\d+\): (\d+) readback beats checked, expected (\d+)$")
FOLLOW_HEADER = re.compile(r"^BENCH FAIL cycle \d+ \(\d+\): no readback beat for header (\S+)$")
FOLLOW_LATENCY = re.compile(r"^BENCH FAIL cycle \d+ \(\d+\): readback latency (-?\d+) to (-?\d+) "
                            r"against sample latency \d+$")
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


def script_runs(tree, script):
    """Return the runs of a three-tap bench script, each once at the seed that it lists, without
    the random-start copies, which have no meaning for a netlist that starts from X."""
    script = Path(tree) / script
    text = script.read_text()
    folder = script.parent

    # Run lists
    def listed(array):
        block = re.search(rf"^{array}=\(\n(.*?)^\)", text, re.S | re.M)
        if not block:
            raise SystemExit(f"flag cross-run: no list {array} in {script}")
        return re.findall(r'"([^"]+)"', block.group(1))
    top_runs = listed("runs")
    path_runs = listed("path_runs")

    # Replays of the script's case folder
    loop = re.search(r'^for stim in "?([^"\s]+?)"?/\*\.stim\.hex', text, re.M)
    replay = re.search(r'^\s*runs\+=\("(.*)\$\(basename "\$stim" \.stim\.hex\)(.*)"\)', text, re.M)
    if not loop or not replay:
        raise SystemExit(f"flag cross-run: no replay loop in {script}")
    cases = loop.group(1)
    if cases.startswith("$"):
        setting = re.search(rf"^{cases.strip('${}')}=(\S+)$", text, re.M)
        if not setting:
            raise SystemExit(f"flag cross-run: {cases} is not set in {script}")
        cases = setting.group(1)
    cases = Path(tree) / cases
    names = sorted(stim.name.split(".")[0] for stim in cases.glob("*.stim.hex"))
    if not names:
        raise SystemExit(f"flag cross-run: no vector case in {cases}")
    top_runs += [f"{replay.group(1)}{name}{replay.group(2)}" for name in names]

    # Bench files of the file list, without the RTL, the kit's files and the build folder's models
    bench_files = []
    for line in (folder / "files.f").read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("+", "//", "build/")) or "$" in line:
            continue
        if not (Path(tree) / line).is_file():
            raise SystemExit(f"flag cross-run: {line} of {folder / 'files.f'} is not in {tree}")
        bench_files.append(str(Path(tree) / line))
    path_files = [str(folder / name) for name in ("dpd_ref_pkg.sv", "dpd_path_tb.sv")]

    runs = [(run_name(plusargs), "dpd_top_tb", bench_files, plusargs.split() + [f"+cases={cases}"])
            for plusargs in top_runs]
    runs += [(run_name(plusargs, "path:"), "dpd_path_tb", path_files, plusargs.split() + [NETLIST_PLUSARG])
             for plusargs in path_runs]
    return runs


def simulate_run(args, name, top, bench_files, plusargs):
    """Simulate one run and return its result, time, log and first failures."""
    design = args.path_files if top == "dpd_path_tb" else args.top_files
    arguments = Path(args.work) / log_name(name).replace(".log", ".f")
    limit = [f"+error_limit={args.error_limit}"] if args.error_limit else []
    arguments.write_text("\n".join(netlist.MODELS + design + bench_files + plusargs + limit
                                   + [f"+period_ns={PERIOD_NS}"]) + "\n")
    log = Path(args.work) / "logs" / log_name(name)
    command = args.simulate.format(args=arguments, top=top)
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(os.path.expandvars(command)), stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\n%Error: stopped after {args.timeout} s\n")
            status = 124
    milliseconds = round(1000 * (time.time() - start))
    lines = log.read_text(errors="replace").splitlines()
    last = [line for line in lines if line.strip() and not line.startswith("- ")][-1:]
    failures = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    return status == 0 and last == ["BENCH PASS"] and not failures, milliseconds, log, failures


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
    try:
        runs = script_runs(args.tree, args.bench_script) if args.bench_script else bench_runs(args.tree)
    except SystemExit as error:
        print(error)
        print("build failed")
        return 1

    # Start the runs up to jobs at a time, and print each result in the order of the list
    passed = 0
    failed = 0
    start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = [(name, pool.submit(simulate_run, args, name, top, bench_files, plusargs))
                   for name, top, bench_files, plusargs in runs]
        for name, result in results:
            good, milliseconds, log, failures = result.result()
            if good:
                passed += 1
                print(f"{name:28s} PASS  {milliseconds:6d} ms", flush=True)
            else:
                failed += 1
                print(f"{name:28s} FAIL  {milliseconds:6d} ms  ({log})", flush=True)
                for line in failures[:5]:
                    print(f"  {line.strip()}", flush=True)
    if args.jobs > 1:
        print(f"flag cross-run: {len(runs)} runs took {time.time() - start:.0f} s, {args.jobs} at a time")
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


class Flags:
    """Flag bits of the release that has them: one in a threshold readback and one in the header of
    every readback, which the other release returns as 0 and as the received header bit."""

    def __init__(self, read_bit=CLIP_BIT, header_bit=MALFORMED_BIT):
        self.read_bit = read_bit
        self.header_bit = header_bit
        self.bits = (read_bit, header_bit)

        # A partition readback of no more bits than a threshold readback and its flags is taken for one
        self.threshold_bits = read_bit + 1


def flag_bits(data, differs, flags):
    """Name the flag bits of a readback beat in which two values differ; None if any other bit does."""
    operation = data >> 124 & 0xF
    allowed = 1 << flags.header_bit
    if operation == OP_THR_READ:
        allowed |= 1 << flags.read_bit
    if differs & ~allowed & MASK_128:
        return None
    return [bit for bit in flags.bits if differs >> bit & 1]


def listed_bits(line):
    """Bits that a three-tap bench lists as differing, or None where the line has no complete list."""
    match = BIT_LIST.search(line)
    if not match or match.group(1).endswith("..."):
        return None
    value = 0
    for bit in match.group(1).split(","):
        value |= 1 << int(bit)
    return value


def replay_lines(model_folder, cases, name, flags, taps=2, release=None):
    """Return {file line: (valid, config, data)} where the design's model differs from the vectors,
    and the count of each flag bit among those differences."""
    dpd = load_model(model_folder)
    stimulus = read_hex(Path(cases) / f"{name}.stim.hex")
    expected = read_hex(Path(cases) / f"{name}.expect.hex")
    model = dpd.DpdModel(taps) if release is None else dpd.DpdModel(taps, release)
    lines = {}
    bits = {bit: 0 for bit in flags.bits}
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
        named = None
        if (got.valid, got.config) == (1, 1) == wanted[:2]:
            named = flag_bits(got.data, got.data ^ wanted[2], flags)
        if named is None:
            raise SystemExit(f"{name}: line {index + 2} differs in more than a flag bit between the two models")
        for bit in named:
            bits[bit] += 1
        lines[index + 2] = (got.valid, got.config, got.data)
    return lines, bits


def four_state(text):
    """Value and unknown bits of a hex number, every bit of an x or z digit taken for unknown."""
    value = 0
    unknown = 0
    for digit in text:
        value <<= 4
        unknown <<= 4
        if digit in "xXzZ":
            unknown |= 0xF
        else:
            value |= int(digit, 16)
    return value, unknown


def judge_output(got, want, header, flags_in, flags, mask=MASK_128):
    """Flag bits of one non-replay readback mismatch, or None when it is not a flag difference."""
    differs = (got ^ want) & mask
    named = flag_bits(want, differs, flags)
    if not named:
        return None
    for bit in named:
        new, old = (want, got) if flags_in == "bench" else (got, want)
        if bit == flags.read_bit and (new >> bit & 1, old >> bit & 1) != (1, 0):
            return None
        if bit == flags.header_bit and header is not None and old >> bit & 1 != header >> (bit - HEADER_LSB) & 1:
            return None
    return named


def judge_line(line, predicted, flags_in, flags, replay):
    """Flag bits of one mismatch line, or None when it is not a flag difference, whether the read flag
    was unknown, and the design's and the bench's headers of a readback."""
    named = None
    unknown_flag = False
    headers = None
    listed = listed_bits(line)
    match = REPLAY.search(line)
    if match and predicted is not None:
        number = int(match.group(1))
        got = tuple(int(value, 16) for value in match.group(2, 3, 4))
        want = int(match.group(7), 16)
        if predicted.get(number) == got and (match.group(8) is None or listed == got[2] ^ want):
            named = flag_bits(want, got[2] ^ want, flags)
            replay.append(number)
    match = OUTPUT.search(line)
    if match and match.group(1, 2) == match.group(4, 5) == ("1", "1"):
        header = int(match.group(7), 16) if match.group(7) else None
        named = judge_output(int(match.group(3), 16), int(match.group(6), 16), header, flags_in, flags)

    # Unknown bits of a netlist's readback are allowed outside the mask only. A three-tap bench lists
    # every checked bit that differs or is unknown, which tells the known bits of a partly unknown digit.
    match = MASKED_OUTPUT.search(line)
    if match and match.group(1, 2) == match.group(4, 5) == ("1", "1"):
        got, unknown = four_state(match.group(3))
        want, mask, header = (int(value, 16) for value in match.group(6, 7, 8))
        headers = (got >> HEADER_LSB, want >> HEADER_LSB)
        digit = 0xF << (flags.read_bit & ~3)
        named = None
        if match.group(9) is not None:
            if listed is not None and not listed & unknown and (got ^ want) & mask & ~unknown == listed & ~unknown:
                named = judge_output(got, want, header, flags_in, flags, listed)
        elif not unknown & mask:
            named = judge_output(got, want, header, flags_in, flags, mask)
        elif (flags_in == "design" and want >> 124 & 0xF == OP_THR_READ and not mask & THRESHOLD_MASK
              and not unknown & mask & ~digit):
            # Where the bench does not know the thresholds, the design's read flag is unknown too. The
            # digit's other bits are taken for known, since the bench prints no finer.
            unknown_flag = True
            known = mask & ~digit
            named = judge_output(got, want, header, flags_in, flags, known) if (got ^ want) & known else []
            if named is not None:
                named = [bit for bit in flags.bits if bit == flags.read_bit or bit in named]
    match = READBACK.search(line)
    if match:
        got, unknown = four_state(match.group(1))
        want = int(match.group(2), 16)
        if match.group(3) is None and unknown:
            raise ValueError(f"unknown bits in {match.group(1)}")
        named = None
        if got >> flags.threshold_bits == 0 and want >> flags.threshold_bits == 0 and not unknown:
            # The list holds the checked bits that differ, which leaves out a flag that the bench does not know
            mask = MASK_128
            if match.group(3) is not None:
                mask = listed if listed is not None and listed & ~(got ^ want) == 0 else 0
            if mask:
                named = judge_output(OP_THR_READ << 124 | got, OP_THR_READ << 124 | want, None, flags_in, flags,
                                     mask)
    return named, unknown_flag, headers


def follow_on(line, flags, state):
    """Take a release 3.0 bench check that fails only because an earlier readback differed in the header
    flag: a readback count short by the readback mismatches, a read not found by its header, or no
    readback latency measured, since the bench matches headers apart from bit 120 only."""
    match = FOLLOW_HEADER.search(line)
    if match:
        header = int(match.group(1), 16) ^ 1 << (flags.header_bit - HEADER_LSB)
        if header in state["headers"]:
            state["headers"].remove(header)
            return True
    match = FOLLOW_COUNT.search(line)
    if match and int(match.group(2)) - int(match.group(1)) == state["readbacks"]:
        return True
    match = FOLLOW_LATENCY.search(line)
    return bool(match and (int(match.group(1)), int(match.group(2))) == (1 << 30, -1) and state["stalled"])


def judge_log(path, predicted, flags_in, allow_scan_out, flags, follow=False):
    """Count a run's mismatches by flag bit, and return the replay lines and unexplained failures."""
    counts = {flags.read_bit: 0, flags.header_bit: 0, "scan_out": 0, "both": 0, "unknown": 0, "follow_on": 0}
    state = {"headers": [], "readbacks": 0, "stalled": False}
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
        if follow and follow_on(line, flags, state):
            counts["follow_on"] += 1
            continue
        try:
            named, unknown_flag, headers = judge_line(line, predicted, flags_in, flags, replay)
        except ValueError:
            named, unknown_flag, headers = None, False, None
        if named:
            for bit in named:
                counts[bit] += 1
            counts["both"] += len(named) == 2
            counts["unknown"] += unknown_flag
            if headers:
                state["readbacks"] += 1
                if flags.header_bit in named:
                    state["headers"].append(headers[0])
                    state["stalled"] = True
        else:
            unexplained.append(line)
    return counts, replay, unexplained


def judge(args):
    flags = Flags(args.read_flag_bit, args.header_flag_bit)
    read, header = (f"bit {bit}" for bit in flags.bits)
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
        lines, bits = replay_lines(args.design_model, args.cases, name, flags, args.model_taps, args.model_release)
        predictions[name] = lines
        print(f"flag cross-run: case {name}: {len(lines)} lines predicted to differ "
              f"({bits[flags.read_bit]} in {read}, {bits[flags.header_bit]} in {header})")

    problems = 0
    failed_runs = []
    total = {flags.read_bit: 0, flags.header_bit: 0, "scan_out": 0, "both": 0, "unknown": 0, "follow_on": 0}
    print(f"{'run':32s} {'result':6s} {read:>6s} {header:>7s} {'scan':>5s} {'predicted':>9s}  verdict")
    for name, result in runs:
        log = Path(args.logs) / log_name(name)
        if not log.exists():
            print(f"{name:32s} {result:6s} log {log} is missing")
            problems += 1
            continue
        case = re.search(rf"{args.case_key}=(\w+)", name)
        case = case.group(1) if case and not name.startswith("path:") else ""
        predicted = predictions.get(case)
        counts, replay, unexplained = judge_log(log, predicted, args.flags_in, args.allow_scan_out, flags,
                                                args.follow_on)
        for key in total:
            total[key] += counts[key]
        verdict = "as expected"
        if unexplained:
            verdict = f"unexplained: {unexplained[0].strip()}"
        elif predicted is not None:
            want = sorted(predicted)[:args.error_limit or ERROR_LIMIT]
            if sorted(replay) != want or (result == "FAIL") != bool(want):
                verdict = f"replay lines {sorted(replay)[:6]} against predicted {want[:6]}"
        elif result == "FAIL" and not sum(counts.values()):
            verdict = "failed with no mismatch"
        elif counts["scan_out"]:
            verdict = "as expected, scan_out of a netlist seen"
        if verdict == "as expected" and counts["unknown"] + counts["follow_on"]:
            notes = [f"{counts['unknown']} unknown in {read}" if counts["unknown"] else "",
                     f"{counts['follow_on']} follow-on checks" if counts["follow_on"] else ""]
            verdict += ", " + " and ".join(note for note in notes if note)
        if result == "FAIL":
            failed_runs.append(name)
        if not verdict.startswith("as expected"):
            problems += 1
        shown = len(predicted) if predicted is not None else "-"
        print(f"{name:32s} {result:6s} {counts[flags.read_bit]:6d} {counts[flags.header_bit]:7d} "
              f"{counts['scan_out']:5d} {shown:>9}  {verdict}")

    # Runs that must fail
    for name in args.must_fail:
        if name not in failed_runs:
            print(f"flag cross-run: {name} passed, but it must fail on the flags")
            problems += 1
    if args.must_fail and not failed:
        print("flag cross-run: the testbench passed, so it cannot see the flags")
        problems += 1

    print(f"flag cross-run: failed runs: {', '.join(failed_runs) if failed_runs else 'none'}")
    print(f"flag cross-run: mismatches: {total[flags.read_bit]} in {read}, {total[flags.header_bit]} in {header}, "
          f"{total['scan_out']} on scan_out")
    if args.line_counts:
        print(f"flag cross-run: mismatching lines: {total[flags.read_bit] - total['both']} in {read} only, "
              f"{total[flags.header_bit] - total['both']} in {header} only, {total['both']} in both")
    if total["unknown"]:
        print(f"flag cross-run: {total['unknown']} of the mismatches in {read} are an unknown flag in a threshold "
              f"readback whose threshold the bench does not know")
    if total["follow_on"]:
        print(f"flag cross-run: {total['follow_on']} follow-on checks failed after a readback header that "
              f"differs in {header}")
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
                # Flip the bit in its hex digit, which must be known
                digits = list(match.group(1))
                place = len(digits) - 1 - args.bit // 4
                if digits[place] in "xXzZ":
                    print(f"flag cross-run: bit {args.bit} is unknown in {log.name}: {line.strip()}")
                    return 1
                digits[place] = f"{int(digits[place], 16) ^ 1 << args.bit % 4:x}"
                lines[number] = line[:match.start(1)] + "".join(digits) + line[match.end(1):]

                # Keep a bench's list of differing bits in step with the flipped bit
                listed = listed_bits(lines[number])
                if listed is not None:
                    listed ^= 1 << args.bit
                    text = ",".join(str(bit) for bit in range(128) if listed >> bit & 1)
                    found = BIT_LIST.search(lines[number])
                    lines[number] = lines[number][:found.start(1)] + text + lines[number][found.end(1):]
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
    simulate.add_argument("--bench-script", help="three-tap bench script in the tree, whose runs, file list "
                          "and cases are taken in place of the design file's bench")
    simulate.add_argument("--jobs", type=int, default=1, help="runs at a time")
    simulate.add_argument("--timeout", type=float, help="seconds after which a run is stopped and fails")
    simulate.add_argument("--error-limit", type=int, help="errors after which a run stops, in place of the bench's own")
    verdict = commands.add_parser("judge", help="judge a cross-run")
    verdict.add_argument("--summary", required=True, help="output of the run")
    verdict.add_argument("--logs", required=True, help="folder of the run logs")
    verdict.add_argument("--cases", required=True, help="folder of the vector cases that were replayed")
    verdict.add_argument("--design-model", required=True, help="folder of the model that matches the design")
    verdict.add_argument("--flags-in", choices=("bench", "design"), required=True,
                         help="the side that has the flags")
    verdict.add_argument("--must-fail", action="append", default=[], help="run that must fail")
    verdict.add_argument("--allow-scan-out", action="store_true",
                         help="count the partition bench's scan_out failures apart, for a bench without +netlist")
    verdict.add_argument("--title", default="flag cross-run", help="name of the verdict line")
    verdict.add_argument("--read-flag-bit", type=int, default=CLIP_BIT,
                         help="flag bit of a threshold readback that only one release returns")
    verdict.add_argument("--header-flag-bit", type=int, default=MALFORMED_BIT,
                         help="flag bit of a readback header, which the other release returns as received")
    verdict.add_argument("--model-taps", type=int, default=2, help="taps of the design's model")
    verdict.add_argument("--model-release", help="release argument of the design's model")
    verdict.add_argument("--case-key", default="test", help="plusarg of a run that names its replayed case")
    verdict.add_argument("--error-limit", type=int, help="error limit that the runs were given")
    verdict.add_argument("--follow-on", action="store_true",
                         help="take the checks of release 3.0's bench that fail after a header flag difference")
    verdict.add_argument("--line-counts", action="store_true",
                         help="also count the mismatching lines in each flag bit alone and in both")
    bad = commands.add_parser("spoil", help="copy the logs with one bit of a mismatch flipped")
    bad.add_argument("--logs", required=True)
    bad.add_argument("--out", required=True)
    bad.add_argument("--run", required=True, help="run whose first mismatch is spoiled")
    bad.add_argument("--bit", type=int, default=13)
    args = parser.parse_args()
    return {"run": run, "judge": judge, "spoil": spoil}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
