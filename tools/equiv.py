#!/usr/bin/env python3
"""Equivalence of a gate netlist with its RTL"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name.lstrip("\\").split()[0] not in ports]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)"
        text, count = re.subn(pattern, r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: output {port} not declared once in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True, help="file list of the RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=900)
    args = parser.parse_args()
    args.lib = [os.path.realpath(lib) for lib in args.lib]

    # Work in the real folder, inputs one folder below
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    with open(args.files) as handle:
        sources = [line.strip() for line in handle if line.strip() and not line.startswith("#")]

    # Write the reference
    print(f"equiv: reference of {args.top} from {len(sources)} files", flush=True)
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "findings.txt")]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    result = subprocess.run(command + sources, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("equiv: the reference was not written")
    with open(os.path.join(inputs, "findings.txt")) as handle:
        findings = [line.split()[0] for line in handle if line.strip()]
    risky = sorted(set(findings) & {"x", "z", "undriven", "full_case", "parallel_case", "latch", "stop"})
    if risky:
        sys.exit(f"equiv: the reference has findings that need a look: {', '.join(risky)}")

    # Copy the netlist without the removed outputs, and the stages
    with open(args.netlist) as handle:
        text = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(strip_ports(text, args.top, args.remove_port))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # Write the job
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if constants:
        job.append("constants: {" + constants + "}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Prove; only exit 0 is a pass
    print(f"equiv: proving {args.netlist} against the RTL", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    verdict = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict" in line]
    print(verdict[-1] if verdict else (result.stdout + result.stderr)[-2000:])
    if result.returncode != 0:
        sys.exit(f"equiv: FAIL, exit {result.returncode}")
    print("equiv: PASS")


if __name__ == "__main__":
    main()
