#!/usr/bin/env python3
"""Output clamp cross-runs: judge a testbench run on the other release's RTL."""

import argparse
import importlib.util
import re
import sys
from pathlib import Path

ERROR_LIMIT = 20
REPLAY_CASES = ("workload", "config_mix", "reset_traffic", "clamp")
MASK_128 = (1 << 128) - 1

SUMMARY = re.compile(r"^(\S+)\s+(PASS|FAIL)\s+\d+ ms")
TOTALS = re.compile(r"^(\d+) passed, (\d+) failed$")
REPLAY = re.compile(r"replay line (\d+): got valid (\S+) config (\S+) data (\S+), "
                    r"expected valid (\S+) config (\S+) data (\S+)$")
OUTPUT = re.compile(r"output: got valid (\S+) config (\S+) data (\S+), "
                    r"expected valid (\S+) config (\S+) data (\S+)$")
PARTITION = re.compile(r"out_i (\S+) out_q (\S+), expected (\S+) (\S+)$")
STOPPED = re.compile(r"BENCH FAIL: (stopped after )?\d+ errors$")


def load_model(folder):
    spec = importlib.util.spec_from_file_location(f"dpd_model_{abs(hash(folder))}",
                                                  Path(folder) / "dpd_model.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_hex(path):
    lines = Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines[1:] if line.strip()]


def predicted_lines(model_folder, cases, name):
    """Return the expected-file lines that the model of the RTL under test gives differently."""
    dpd = load_model(model_folder)
    stimulus = read_hex(Path(cases) / f"{name}.stim.hex")
    expected = read_hex(Path(cases) / f"{name}.expect.hex")
    model = dpd.DpdModel(2)
    lines = []
    for index, (stim, want) in enumerate(zip(stimulus, expected)):
        if stim >> 131:
            break
        got = model.step(stim >> 130 & 1, stim >> 129 & 1, stim >> 128 & 1, stim & MASK_128)
        if not want >> 131:
            continue
        if not got.check:
            raise SystemExit(f"{name}: line {index + 2} is checked in the case but not known to the model")
        if (got.valid, got.config, got.data) != (want >> 129 & 1, want >> 128 & 1, want & MASK_128):
            lines.append(index + 2)
    return lines


def lanes(text, count):
    value = int(text, 16)
    return [value >> (16 * lane) & 0xFFFF for lane in range(count)]


def clamp_difference(got, want, seen, wanted):
    """True when the values differ only in lanes that hold seen where wanted is expected."""
    differs = [(a, b) for a, b in zip(got, want) if a != b]
    return bool(differs) and all(a == seen and b == wanted for a, b in differs)


def judge_log(path, seen, wanted):
    """Return the replay lines that mismatch, the other mismatches, and unexplained failures."""
    replay = []
    others = 0
    unexplained = []
    for line in Path(path).read_text().splitlines():
        if "%Error" in line or "Assertion failed" in line:
            unexplained.append(line)
            continue
        if not line.startswith("BENCH FAIL"):
            continue
        if STOPPED.search(line):
            continue
        try:
            match = REPLAY.search(line)
            if match and match.group(2, 3) == match.group(5, 6) and \
                    clamp_difference(lanes(match.group(4), 8), lanes(match.group(7), 8), seen, wanted):
                replay.append(int(match.group(1)))
                continue
            match = OUTPUT.search(line)
            if match and match.group(1, 2) == match.group(4, 5) and \
                    clamp_difference(lanes(match.group(3), 8), lanes(match.group(6), 8), seen, wanted):
                others += 1
                continue
            match = PARTITION.search(line)
            if match and clamp_difference([int(match.group(1), 16), int(match.group(2), 16)],
                                          [int(match.group(3), 16), int(match.group(4), 16)],
                                          seen, wanted):
                others += 1
                continue
        except ValueError:
            pass
        unexplained.append(line)
    return replay, others, unexplained


def judge(args):
    seen = int(args.seen, 16)
    wanted = int(args.wanted, 16)
    text = Path(args.summary).read_text().splitlines()
    runs = [SUMMARY.match(line).groups() for line in text if SUMMARY.match(line)]
    totals = [TOTALS.match(line).groups() for line in text if TOTALS.match(line)]
    if any(line.strip() == "build failed" for line in text) or not totals or not runs:
        print(f"clamp cross-run: the testbench did not build or run ({args.summary})")
        return 1
    passed, failed = (int(value) for value in totals[-1])
    print(f"clamp cross-run: {passed} passed, {failed} failed, "
          f"judged against lanes {args.seen} seen where {args.wanted} is expected")

    # Predict the failing lines of each replayed case
    predictions = {}
    for name in REPLAY_CASES:
        if (Path(args.cases) / f"{name}.stim.hex").exists():
            predictions[name] = predicted_lines(args.model, args.cases, name)
            print(f"clamp cross-run: case {name}: {len(predictions[name])} lines predicted to differ")

    problems = 0
    failed_runs = []
    print(f"{'run':32s} {'result':6s} {'replay':>6s} {'other':>6s} {'predicted':>9s}  verdict")
    for name, result in runs:
        log = Path(args.logs) / (re.sub(r"[=,:]", "_", name) + ".log")
        if not log.exists():
            print(f"{name:32s} {result:6s} log {log} is missing")
            problems += 1
            continue
        replay, others, unexplained = judge_log(log, seen, wanted)
        case = re.search(r"test=(\w+)", name)
        case = case.group(1) if case else ""
        predicted = predictions.get(case)
        verdict = "as expected"
        if unexplained:
            verdict = f"unexplained: {unexplained[0].strip()}"
        elif predicted is not None:
            want = sorted(predicted)[:ERROR_LIMIT]
            if sorted(replay) != want or (result == "FAIL") != bool(want):
                verdict = f"replay lines {sorted(replay)[:6]} against predicted {want[:6]}"
        elif result == "FAIL" and not others:
            verdict = "failed with no mismatch"
        if result == "FAIL":
            failed_runs.append(name)
        if verdict != "as expected":
            problems += 1
        shown = len(predicted) if predicted is not None else "-"
        print(f"{name:32s} {result:6s} {len(replay):6d} {others:6d} {shown:>9}  {verdict}")

    # Runs that must fail
    for name in args.must_fail:
        if name not in failed_runs:
            print(f"clamp cross-run: {name} passed, but it must fail at the clamp")
            problems += 1
    if args.must_fail and not failed:
        print("clamp cross-run: the testbench passed, so it cannot see the clamp change")
        problems += 1

    # Group the random-start copies with their run
    groups = {}
    for name, result in runs:
        base = re.sub(r"^random\d+:", "", name)
        total, failures = groups.get(base, (0, 0))
        groups[base] = (total + 1, failures + (result == "FAIL"))
    listed = [f"{base} {failures} of {total}" for base, (total, failures) in groups.items() if failures]
    print(f"clamp cross-run: failed runs: {', '.join(listed) if listed else 'none'}")

    if problems:
        print(f"{args.title}: FAIL, {problems} runs not as expected")
        return 1
    if failed:
        print(f"{args.title}: testbench FAILED in {failed} of {passed + failed} runs, every mismatch a lane "
              f"with {args.seen} where {args.wanted} is expected")
    else:
        print(f"{args.title}: testbench PASSED all {passed} runs")
    return 0


def count(args):
    value = int(args.value) & 0xFFFF
    total = 0
    for path in args.expect:
        found = 0
        found_lines = 0
        for line in read_hex(path):
            if line >> 131 and line >> 129 & 1 and not line >> 128 & 1:
                hits = sum(1 for lane in lanes(f"{line & MASK_128:x}", 8) if lane == value)
                found += hits
                found_lines += bool(hits)
        total += found
        print(f"{Path(path).name}: {found} outputs equal {args.value} on {found_lines} lines")
    print(f"total: {total} outputs equal {args.value}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("judge", help="judge a run_bench.sh run")
    run.add_argument("--summary", required=True, help="output of run_bench.sh")
    run.add_argument("--logs", required=True, help="folder of the run logs")
    run.add_argument("--cases", required=True, help="folder of the vector cases that were replayed")
    run.add_argument("--model", required=True, help="folder of the model that matches the RTL under test")
    run.add_argument("--seen", required=True, help="lane value that the RTL gives, in hex")
    run.add_argument("--wanted", required=True, help="lane value that the testbench expects, in hex")
    run.add_argument("--must-fail", action="append", default=[], help="run that must fail")
    run.add_argument("--title", default="clamp cross-run", help="name of the verdict line")
    tally = commands.add_parser("count", help="count sample outputs equal to a value")
    tally.add_argument("--value", required=True)
    tally.add_argument("expect", nargs="+")
    args = parser.parse_args()
    return judge(args) if args.command == "judge" else count(args)


if __name__ == "__main__":
    sys.exit(main())
