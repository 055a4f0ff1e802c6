#!/usr/bin/env python3
"""Partition budgets against flat slack"""

import argparse
import csv
import os
import re
import sys

CONTEXTS = ["u_path_a1", "u_path_a2", "u_path_b1", "u_path_b2"]
ORIENTATIONS = {"u_path_a1": "R0", "u_path_a2": "MX", "u_path_b1": "MY", "u_path_b2": "R180"}
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
BUDGET_MARK = "# Budget every port"


class BudgetError(Exception):
    pass


def say(text):
    print(f"budget table: {text}", flush=True)


def read_tsv(path):
    """Read a TSV with a header row into a list of dicts."""
    if not os.path.isfile(path):
        raise BudgetError(f"missing flat timing table {path}")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise BudgetError(f"{path} has no rows")
    return rows


def read_run(folder, mode, corner):
    """Read one flat run: its summary and its pin table."""
    run = os.path.join(folder, f"{mode}_{corner}")
    summary = {row["key"]: row["value"] for row in read_tsv(os.path.join(run, "summary.tsv"))}
    for key in ["corner", "mode", "period", "setup_worst", "hold_worst", "unextracted", "top_netlist",
                "path_netlist", "top_spef", "path_spef"]:
        if key not in summary:
            raise BudgetError(f"{run}/summary.tsv has no {key}")
    if summary["corner"] != corner or summary["mode"] != mode:
        raise BudgetError(f"{run} holds the {summary['mode']} {summary['corner']} run")
    pins = {}
    for row in read_tsv(os.path.join(run, "ports.tsv")):
        if row["instance"] not in CONTEXTS:
            raise BudgetError(f"{run}/ports.tsv names an unknown instance {row['instance']}")
        for key in ["setup_slack", "setup_arrival", "hold_slack", "hold_arrival"]:
            value = row[key]
            if value != "none":
                try:
                    row[key] = float(value)
                except ValueError:
                    raise BudgetError(f"{run}/ports.tsv: {row['instance']}/{row['port']} has {key} '{value}'")
        pins[(row["instance"], row["port"])] = row
    ports = sorted({port for _, port in pins}, key=port_key)
    for instance in CONTEXTS:
        for port in ports:
            if (instance, port) not in pins:
                raise BudgetError(f"{run}/ports.tsv has no row for {instance}/{port}")
    return {"summary": summary, "pins": pins, "ports": ports, "folder": run}


def port_key(name):
    """Sort bus bits by number within their bus."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def read_first_budget(path):
    """Read the half-period rule of the partition constraints."""
    text = open(path).read()
    periods = re.findall(r"^\s*set period ([\d.]+)\s*$", text, re.M)
    fraction = re.search(r"^set budget \[expr \{([\d.]+) \* \$period\}\]", text, re.M)
    uncertainty = re.search(r"set_clock_uncertainty -setup ([\d.]+)", text)
    if len(periods) != 2 or not fraction or not uncertainty:
        raise BudgetError(f"cannot read the periods, the budget fraction or the setup uncertainty in {path}")
    for command, group in [("set_input_delay", "inputs"), ("set_output_delay", "outputs")]:
        if not re.search(rf"^{command} {{\*}}\$outside -max \$budget \${group}$", text, re.M):
            raise BudgetError(f"{path} has no '{command} ... -max $budget ${group}' line")
    share = float(fraction.group(1))
    return {
        "name": path,
        "periods": {"func": float(periods[0]), "shift": float(periods[1])},
        "uncertainty": float(uncertainty.group(1)),
        "value": lambda mode, port, direction, periods=periods: share * float(periods[0 if mode == "func" else 1]),
    }


def read_port_budget(path, first):
    """Read a constraint set with one delay line per port and mode."""
    text = open(path).read()
    blocks = re.search(r'^if \{\$mode eq "shift"\} \{\n(.*?)^\} else \{\n(.*?)^\}', text, re.M | re.S)
    if not blocks:
        raise BudgetError(f"{path} has no per-mode budget blocks")
    values = {}
    for mode, block in zip(["shift", "func"], blocks.groups()):
        for match in re.finditer(r"set_(input|output)_delay \{\*\}\$outside -max ([\d.]+) \[get_ports \{(\S+)\}\]", block):
            values[(mode, match.group(3))] = float(match.group(2))
    if not values:
        raise BudgetError(f"{path} has no per-port delay")

    def value(mode, port, direction):
        if (mode, port) not in values:
            raise BudgetError(f"{path} has no {mode} budget for {port}")
        return values[(mode, port)]

    return dict(first, name=path, value=value)


def slack_of(row, side):
    value = row[f"{side}_slack"]
    return None if value == "none" else value


def worst_context(runs, mode, corner, port, side):
    """The context with the least slack, or None where no context has a path."""
    found = []
    for instance in CONTEXTS:
        row = runs[(mode, corner)]["pins"][(instance, port)]
        slack = slack_of(row, side)
        if slack is not None:
            found.append((slack, instance, row))
    return min(found, key=lambda item: item[0]) if found else None


def no_path_note(runs, mode, corner, port, side):
    notes = set()
    for instance in CONTEXTS:
        row = runs[(mode, corner)]["pins"][(instance, port)]
        for part in row["note"].split("; "):
            if part.startswith(f"no {'max' if side == 'setup' else 'min'} path: "):
                notes.add(part.split(": ", 1)[1])
    return "/".join(sorted(notes)) or "no path"


def derive(runs, first, ports, directions):
    """Move each port's split so that each level keeps half of the worst flat slack."""
    second = {}
    for mode in MODES:
        period = first["periods"][mode]
        uncertainty = first["uncertainty"]
        for port in ports:
            worst = worst_context(runs, mode, "slow", port, "setup")
            if worst is None:
                second[(mode, port)] = (first["value"](mode, port, directions[port]), "kept")
                continue
            slack, instance, row = worst
            arrival = row["setup_arrival"]
            share = (slack + uncertainty) / 2.0
            if directions[port] == "input":
                value = arrival + share
            else:
                value = period - arrival - share
            if not 0.0 <= value <= period:
                raise BudgetError(f"{port} in {mode}: derived delay {value:.3f} ns lies outside 0 to {period} ns")
            second[(mode, port)] = (round(value, 3), instance)
    return second


def check_runs(runs):
    """Check that the runs agree on netlists, parasitics and pins."""
    base = runs[("func", "slow")]
    for key, run in runs.items():
        if run["ports"] != base["ports"]:
            raise BudgetError(f"{run['folder']} has other pins than {base['folder']}")
        for item in ["top_netlist", "path_netlist", "top_netlist_time", "path_netlist_time"]:
            if run["summary"].get(item) != base["summary"].get(item):
                raise BudgetError(f"{run['folder']} read {run['summary'][item]}, {base['folder']} {base['summary'][item]}")
    directions = {}
    for (instance, port), row in base["pins"].items():
        directions[port] = row["direction"]
    return directions


def unextracted_levels(runs):
    levels = set()
    for run in runs.values():
        if run["summary"]["unextracted"] != "-":
            levels.update(run["summary"]["unextracted"].split(","))
    return sorted(levels)


def runs_folder(runs):
    return os.path.dirname(runs[("func", "slow")]["folder"])


def figure(value):
    return "" if value is None else f"{value:.3f}"


def write_sdc(path, runs, first, second, ports, directions, source_sdc, unextracted, set_name, make_target):
    """Write a derived budget set as a whole partition constraint set."""
    text = open(source_sdc).read()
    at = text.find(BUDGET_MARK)
    if at < 0:
        raise BudgetError(f"{source_sdc} has no line starting '{BUDGET_MARK}'")
    head = text[:at].split("\n", 1)[1].rstrip() + "\n"
    # A speed grade's set holds its own period in place of the grade setting.
    grade = re.search(r"^set period ([\d.]+)\nif \{\[info exists ::env\(FUNC_PERIOD_NS\)\]\} \{\n.*?\n\}\n", head, re.M | re.S)
    if grade and abs(float(grade.group(1)) - first["periods"]["func"]) > 1e-6:
        head = head.replace(grade.group(0), f"set period {first['periods']['func']:.3f}\n")
        head = head.replace("# The speed grade sets FUNC_PERIOD_NS; without it the clock runs at 133 MHz.\n", "")
    summary = runs[("func", "slow")]["summary"]
    lines = [
        f"# dpd_path constraints, {set_name} budget set",
        "",
        f"# Generated by scripts/budget_table.py --derive from {source_sdc} and the",
        f"# flat timing runs in {runs_folder(runs)} ({make_target}), which read",
        f"# {summary['top_netlist']} and {summary['path_netlist']}",
        f"# with the parasitics in {os.path.dirname(summary['top_spef'])} and",
        f"# {os.path.dirname(summary['path_spef'])}.",
        "# Each port's maximum delay follows from its worst context at the slow corner,",
        "# with S the flat setup slack there, A the arrival at the pin counted from that",
        "# instance's mean clock arrival, T the period and U the setup uncertainty:",
        "#   input delay  = A + (S + U) / 2",
        "#   output delay = T - A - (S + U) / 2",
        "# Each level's own run then keeps (S - U) / 2 of setup slack at the port. A",
        "# port with no path in a mode keeps the first set's half period there.",
    ]
    if unextracted:
        lines += [
            f"# WARNING: the flat runs had no parasitics on the {' and '.join(unextracted)} level,",
            "# so these delays are estimates and must not be used for sign-off.",
        ]
    lines += ["", head.strip(), ""]
    lines += [
        "# Budget every port from its flat slack",
        "# The delays count from the mean clock arrival at the partition registers, so",
        "# one budget serves all four instances and every clock tree.",
        "source /opt/signoff/sdc.tcl",
        "set outside [at_mean_arrival clk]",
    ]
    for index, mode in enumerate(["shift", "func"]):
        lines.append('if {$mode eq "shift"} {' if index == 0 else "} else {")
        for port in ports:
            value, _ = second[(mode, port)]
            command = "set_input_delay" if directions[port] == "input" else "set_output_delay"
            lines.append(f"    {command} {{*}}$outside -max {value:.3f} [get_ports {{{port}}}]")
    lines += [
        "}",
        "set_input_delay {*}$outside -min 0.0 $inputs",
        "set_output_delay {*}$outside -min 0.0 $outputs",
        "",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    say(f"wrote {path} with {len(ports)} ports in two modes")


def rst_table(title, header, rows):
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{name}"' for name in header), ""]
    for row in rows:
        lines.append("   " + ", ".join(f'"{cell}"' for cell in row))
    return lines + [""]


def write_rst(path, runs, budget, second, ports, directions, unextracted, set_name="second", make_target=None,
              derive_command="make budget-derive", flat_target="make flat-timing", run_name=None):
    """Write the budget table document."""
    shown = budget["name"] if budget.get("second_set") else None
    title = f"Partition budgets, {set_name} set" if shown else "Partition budgets"
    if set_name != "second" and not shown:
        title = f"Partition budgets at {budget['periods']['func']:.3f} ns"
    lines = [
        title,
        "=" * len(title),
        "",
        ".. This file is generated by scripts/budget_table.py. Do not edit it.",
        "",
        "This page is generated by ``scripts/budget_table.py`` from the flat timing",
        "runs and the partition constraints. Run "
        + (f"``{make_target}``" if make_target else "``make budget-table-second``" if shown else "``make budget-table``")
        + " to write it again.",
        "",
    ]
    if shown:
        lines += [f"The budget column gives the set in ``{shown}``, which both levels were",
                  "closed to, against the flat slack of the layouts closed to it.", ""]
    lines += [
        "One partition constraint set serves all four instances of ``dpd_path``. Each",
        "port has a maximum input or output delay that counts from the mean clock",
        "arrival at the partition's registers, and a minimum delay of zero. The first",
        "set gives every port half the period. The flat run times the whole chip with",
        "both netlists linked, the top's parasitics and the partition's parasitics read",
        "once for each instance, so every path across a partition pin is timed in each",
        "of its four contexts:",
        "",
    ]
    lines += rst_table("Contexts", ["Instance", "Orientation"], [[name, ORIENTATIONS[name]] for name in CONTEXTS])
    if unextracted:
        lines += [
            ".. warning::",
            "",
            f"   The runs below had no parasitics on the {' and '.join(unextracted)} level,",
            "   so every figure on this page is an estimate and none is a sign-off figure.",
            "",
        ]
    summary = runs[("func", "slow")]["summary"]
    if run_name:
        source = [f"You run all four with ``{flat_target}``. The figures on this page come from",
                  f"{run_name}, whose runs read the parasitics extracted at {summary['top_spef_date']} (top)",
                  f"and {summary['path_spef_date']} (partition), with the netlists named below. The"]
    else:
        source = [f"You run all four with ``{flat_target}``. The figures on this page come from",
                  f"that command on the parasitics extracted at {summary['top_spef_date']} (top) and",
                  f"{summary['path_spef_date']} (partition), with the netlists named below. The"]
    lines += ["Flat runs", "---------", ""] + source + [
              "top's port delays count from the mean clock arrival over every register of",
              "the flat chip, because the top's constraints are read unchanged.", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            summary = runs[(mode, corner)]["summary"]
            parasitics = "both levels" if summary["unextracted"] == "-" else f"none on {summary['unextracted']}"
            rows.append([mode, corner, summary["top_netlist"], summary["path_netlist"], parasitics,
                         f"{float(summary['setup_worst']):.3f}", f"{float(summary['hold_worst']):.3f}"])
    lines += rst_table("Flat runs", ["Mode", "Corner", "Top netlist", "Partition netlist", "Parasitics",
                                     "Worst setup (ns)", "Worst hold (ns)"], rows)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            summary = runs[(mode, corner)]["summary"]
            rows.append([mode, corner] + [f"{float(summary[f'clock_mean_{level}']):.3f}"
                                          for level in ["top"] + CONTEXTS])
    lines += ["The mean clock arrivals show how far each instance's registers sit from",
              "the top's own registers, because the top times its side of every partition",
              "pin from its own mean:", ""]
    lines += rst_table("Mean clock arrival (ns)", ["Mode", "Corner", "Top"] + CONTEXTS, rows)

    heading = f"{set_name.capitalize()} budget set"
    lines += [heading, "-" * len(heading), "",
              f"The {set_name} set moves each port's split so that the worst context's setup",
              "slack at the slow corner is shared equally between the levels. With S that",
              "slack, A the arrival at the pin counted from the instance's mean clock",
              "arrival, T the period and U the setup uncertainty, the maximum delays are",
              "", ".. math::", "",
              "   D_\\mathrm{in} = A + \\frac{S + U}{2}, \\qquad",
              "   D_\\mathrm{out} = T - A - \\frac{S + U}{2}", "",
              "Each level's own run subtracts the uncertainty once, so each then keeps",
              "(S - U) / 2 at the port. The arrival is read at the partition's cell next to",
              "the pin, so the wire across the pin counts on the top's side. The partition's",
              "own run also adds the delay of its port driving cell, which the formula",
              "leaves out. A port with no path in a mode keeps half the period there, and",
              "every minimum delay stays at zero. You write the set with",
              f"``{derive_command}``.", ""]
    if second is None and not shown:
        lines += [f"The {set_name} set has not been derived from these runs.", ""]

    lines += ["Ports without paths", "-------------------", "",
              "A pin is listed with no slack where no constrained path crosses it. Each such",
              "pin is marked as unloaded (nothing beyond the pin reads it), constant (held",
              "by case analysis in that mode) or unconstrained.", ""]
    rows = []
    for mode in MODES:
        for port in ports:
            notes = []
            for side, corner in [("setup", "slow"), ("hold", "fast")]:
                missing = [instance for instance in CONTEXTS
                           if slack_of(runs[(mode, corner)]["pins"][(instance, port)], side) is None]
                if missing:
                    notes.append(f"{side}: {no_path_note(runs, mode, corner, port, side)} in "
                                 f"{'every context' if len(missing) == 4 else ', '.join(missing)}")
            if notes:
                rows.append([mode, port, "; ".join(notes)])
    if rows:
        lines += rst_table("Pins without a path", ["Mode", "Port", "Reason"], rows)
    else:
        lines += ["Every pin carries a path in every context.", ""]

    lines += ["Tightest ports", "--------------", "",
              "These are the ten pins with the least flat slack in the functional mode,",
              "setup at the slow corner and hold at the fast corner:", ""]
    for side, corner in [("setup", "slow"), ("hold", "fast")]:
        found = []
        for (instance, port), row in runs[("func", corner)]["pins"].items():
            slack = slack_of(row, side)
            if slack is not None:
                found.append((slack, instance, port, row[f"{side}_startpoint"], row[f"{side}_endpoint"]))
        found.sort()
        rows = [[port, instance, f"{slack:.3f}", start, end] for slack, instance, port, start, end in found[:10]]
        lines += rst_table(f"Least {side} slack", ["Port", "Context", "Slack (ns)", "Startpoint", "Endpoint"], rows)

    for mode in MODES:
        heading = f"Budget and flat slack, {mode} mode"
        lines += [heading, "-" * len(heading), "",
                  "Setup slack is at the slow corner and hold slack at the fast corner, both in",
                  "nanoseconds. The worst context is the one with the least slack.", ""]
        header = ["Port", "Dir", "Budget"]
        header += [f"Setup {name[7:]}" for name in CONTEXTS] + ["Worst setup"]
        header += [f"Hold {name[7:]}" for name in CONTEXTS] + ["Worst hold"]
        if second is not None:
            header.append(f"{set_name.capitalize()} budget")
        rows = []
        for port in ports:
            row = [port, "in" if directions[port] == "input" else "out",
                   f"{budget['value'](mode, port, directions[port]):.3f}"]
            for side, corner in [("setup", "slow"), ("hold", "fast")]:
                for instance in CONTEXTS:
                    row.append(figure(slack_of(runs[(mode, corner)]["pins"][(instance, port)], side)))
                worst = worst_context(runs, mode, corner, port, side)
                row.append("none" if worst is None else worst[1][7:])
            if second is not None:
                row.append(f"{second[(mode, port)][0]:.3f}")
            rows.append(row)
        lines += rst_table(f"Ports, {mode} mode", header, rows)

    with open(path, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    say(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", default="build/flat", help="folder with one MODE_CORNER folder per flat run")
    parser.add_argument("--sdc", default="constraints/dpd_path.sdc", help="partition constraints with the first budget")
    parser.add_argument("--budget", help="constraint set whose budget the table shows; default the first set")
    parser.add_argument("--rst", default="doc/budgets.rst", help="table document to write")
    parser.add_argument("--derive", metavar="SDC", help="also write the derived budget set here")
    parser.add_argument("--second", metavar="SDC", help="show this second budget set beside the table")
    parser.add_argument("--set-name", default="second", help="name of the derived set in its header")
    parser.add_argument("--make-target", default="make flat-timing", help="command that made the flat runs")
    parser.add_argument("--again", help="command that writes the table again, where it is not the default")
    parser.add_argument("--run", help="recorded run whose flat timing the table shows, named on the page")
    parser.add_argument("--derive-command", default="make budget-derive", help="command that writes the derived set")
    parser.add_argument("--period", type=float,
                        help="functional period of a speed grade, in place of the first set's own")
    parser.add_argument("--allow-unextracted", action="store_true",
                        help="derive from runs without parasitics, marking the set as an estimate")
    args = parser.parse_args()

    try:
        runs = {}
        for mode in MODES:
            for corner in CORNERS:
                say(f"reading the {mode} run at the {corner} corner")
                runs[(mode, corner)] = read_run(args.runs, mode, corner)
        directions = check_runs(runs)
        ports = runs[("func", "slow")]["ports"]
        first = read_first_budget(args.sdc)
        if args.period:
            scale = args.period / first["periods"]["func"]
            first = dict(first, periods=dict(first["periods"], func=args.period),
                         value=lambda mode, port, direction, base=first["value"]:
                         base(mode, port, direction) * (scale if mode == "func" else 1.0))
        for (mode, corner), run in runs.items():
            if abs(float(run["summary"]["period"]) - first["periods"][mode]) > 1e-4:
                raise BudgetError(f"{run['folder']} ran at {run['summary']['period']} ns, {args.sdc} gives "
                                  f"{first['periods'][mode]} ns in {mode} mode")
        budget = dict(read_port_budget(args.budget, first), second_set=True) if args.budget else first
        unextracted = unextracted_levels(runs)
        if unextracted:
            say(f"WARNING: the flat runs had no parasitics on the {' and '.join(unextracted)} level")
        second = None
        if args.derive:
            if unextracted and not args.allow_unextracted:
                raise BudgetError("the second set must come from runs with parasitics on both levels")
            second = derive(runs, first, ports, directions)
            write_sdc(args.derive, runs, first, second, ports, directions, args.sdc, unextracted,
                      args.set_name, args.make_target)
        elif args.second:
            values = read_port_budget(args.second, first)["value"]
            second = {(mode, port): (values(mode, port, directions[port]), "read")
                      for mode in MODES for port in ports}
        write_rst(args.rst, runs, budget, second, ports, directions, unextracted, args.set_name, args.again,
                  args.derive_command, args.make_target, args.run)
    except BudgetError as error:
        say(f"FAIL: {error}")
        return 1
    say(f"PASS: {len(ports)} ports in {len(CONTEXTS)} contexts, {len(MODES)} modes and {len(CORNERS)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
