#!/usr/bin/env python3
# Workload power by group, unit and clock network

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys
import textwrap

GROUP_FIGURES = [
    ("power_mw", "Total"),
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
    ("clock_power_mw", "Clock"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macro"),
    ("pad_power_mw", "Pad"),
]
WORK_FIGURES = [("workload_ns", "Workload (ns)"), ("workload_energy_nj", "Workload energy (nJ)")]

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUM_TOLERANCE = 0.005

# Units of each level, by the hierarchical names that synthesis keeps
LEVEL_UNITS = {
    "dpd_path": [
        ("CORDIC", r"u_cordic\."),
        ("phase vector", r"u_phase\."),
        ("quantizer", r"u_quantizer\."),
        ("path input", r"u_input\."),
        ("memory taps", r"u_memory\."),
        ("term multiply and rotation", r"g_term\["),
        ("tap delay", r"u_delay\."),
        ("tap sum", r"u_sum\."),
        ("slot valid line", r"slot_valid\["),
    ],
    "dpd_top": [
        ("input stage and decoder", r"(u_input_stage|u_config_decoder)\."),
        ("segment exchange", r"u_segment_exchange\."),
        ("output alignment", r"u_output_align\."),
        ("bus slice west", r"u_axi_slice_west\."),
        ("bus slice east", r"u_axi_slice_east\."),
        ("resets", r"(u_port_reset|u_core_reset|u_bus_reset)\."),
    ],
}
MACRO_ROW = {"dpd_path": "SRAM macros", "dpd_top": "partitions"}
SHARED_ROWS = ["clock tree", "clock gates", "scan", "spare cells", "hold and repair buffers", "other"]
LEVEL_TITLE = {"dpd_path": "Partition (dpd_path)", "dpd_top": "Top (dpd_top)"}

# Pins and ports that belong to scan and test
REGISTER_SCAN_PINS = {"SCD", "SCE"}
GATE_SCAN_PINS = {"SCE"}
SCAN_PORT = re.compile(r"^(scan_en|scan_in|scan_out|test_mode)(\[\d+\])?$")

# Clock pin of the SRAM macro, whose energies the estimate takes
MACRO_CLOCK_PIN = "A_CLK"

# Cells that the layout adds, by name
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|hold|input|output|load_slew)\d+$")
NAME_CLASSES = [
    ("synthesis logic", re.compile(r"^_\d+_$")),
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("fanout", re.compile(r"^fanout\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("input", re.compile(r"^input\d+$")),
    ("output", re.compile(r"^output\d+$")),
    ("load_slew", re.compile(r"^load_slew\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
]


class Failure(Exception):
    pass


def progress(message):
    print(f"power_picture: {message}", flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


# Report figures

def read_report(folder):
    path = need_file(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    for key, _ in GROUP_FIGURES + WORK_FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path}: missing figure {key}")
    return report


# Per-instance power in watts

def read_instances(folder):
    path = need_file(os.path.join(folder, "power", "instances.tsv"))
    power = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != INSTANCE_HEADER:
            raise Failure(f"{path}: header is {header}, expected {INSTANCE_HEADER}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: unparsed line {row}")
            power[row[0]] = (row[1], values)
    if not power:
        raise Failure(f"{path}: no instances")
    return power


# Toggle rate and duty of each pin from the sign-off's activity file

ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^)\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need_file(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")

            # Stop at the loop that applies the values
            if line.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Failure(f"{path} line {number}: unparsed line {line!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path} line {number}: unparsed line {line!r}")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


# Liberty groups, attributes and cells

LIBERTY_SKIP = re.compile(r"(?:\s+|\\\n|/\*.*?\*/)+", re.S)
LIBERTY_GROUP = re.compile(r'([A-Za-z_][\w.]*)\s*\(((?:[^(){};"]|"[^"]*")*)\)\s*\{')
LIBERTY_COMPLEX = re.compile(r'([A-Za-z_][\w.]*)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;?')
LIBERTY_SIMPLE = re.compile(r'([A-Za-z_][\w.]*)\s*:\s*("(?:[^"\\]|\\[\s\S])*"|[^;"\n{}]*?)\s*(?:;|(?=\n))')


def parse_liberty(path):
    text = open(need_file(path)).read()
    root = {"type": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        skip = LIBERTY_SKIP.match(text, position)
        if skip:
            position = skip.end()
        if position >= len(text):
            break
        if text[position] == "}":
            if len(stack) == 1:
                raise Failure(f"{path} line {text.count(chr(10), 0, position) + 1}: unmatched brace")
            stack.pop()
            position += 1
            if position < len(text) and text[position] == ";":
                position += 1
            continue
        match = LIBERTY_GROUP.match(text, position)
        if match:
            group = {"type": match.group(1), "args": match.group(2).strip(), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            position = match.end()
            continue
        match = LIBERTY_SIMPLE.match(text, position) or LIBERTY_COMPLEX.match(text, position)
        if match:
            stack[-1]["attrs"].setdefault(match.group(1), match.group(2).strip())
            position = match.end()
            continue
        raise Failure(f"{path} line {text.count(chr(10), 0, position) + 1}: unparsed line")
    if len(stack) != 1:
        raise Failure(f"{path}: file ends inside a group")
    return root


def unquote(value):
    return value.strip().strip('"').strip()


def liberty_cells(path):
    cells = {}
    for library in parse_liberty(path)["groups"]:
        for cell in library["groups"]:
            if cell["type"] != "cell":
                continue
            name = unquote(cell["args"])
            info = {"pins": {}, "functions": {}, "clock_pins": set(), "clock_energy": {},
                    "gate": "clock_gating_integrated_cell" in cell["attrs"],
                    "sequential": False, "liberty": True}
            for group in cell["groups"]:
                if group["type"] in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    info["sequential"] = True
                if group["type"] not in ("pin", "bus", "bundle"):
                    continue
                direction = unquote(group["attrs"].get("direction", ""))
                pins = [unquote(pin) for pin in group["args"].split(",")]
                if not direction:
                    inner = [unquote(sub["attrs"].get("direction", "")) for sub in group["groups"] if sub["type"] == "pin"]
                    direction = inner[0] if inner else ""
                for pin in pins:
                    base = re.sub(r"\[.*$", "", pin)
                    if direction in ("input", "output", "inout"):
                        info["pins"][base] = direction
                    if "function" in group["attrs"]:
                        info["functions"][base] = unquote(group["attrs"]["function"])
                    if unquote(group["attrs"].get("clock", "")) == "true":
                        info["clock_pins"].add(base)
                        for power in group["groups"]:
                            if power["type"] != "internal_power":
                                continue
                            rise = [sub for sub in power["groups"] if sub["type"] == "rise_power"]
                            if "when" in power["attrs"] and rise and "values" in rise[0]["attrs"]:
                                number = re.search(r"-?\d+(\.\d*)?([eE][-+]?\d+)?", rise[0]["attrs"]["values"])
                                if number is None:
                                    raise Failure(f"{path}: cell {name} pin {pin} has an internal power without a number")
                                when = re.sub(r"\s+", "", unquote(power["attrs"]["when"]))
                                info["clock_energy"].setdefault(base, {})[when] = float(number.group(0))
            if info["gate"]:
                info["sequential"] = False
            cells[name] = info
    if not cells:
        raise Failure(f"{path}: no cells")
    return cells


# Flat structural netlist

NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}.,;:=#])", re.S)


def tokenize(path):
    text = open(need_file(path)).read()
    tokens = []
    position = 0
    for match in NETLIST_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1):
            tokens.append(("name", match.group(1)[1:]))
        elif match.group(2):
            tokens.append(("name", match.group(2)))
        elif match.group(3):
            tokens.append(("number", match.group(3)))
        elif match.group(4):
            tokens.append(("symbol", match.group(4)))
    if position != len(text):
        raise Failure(f"{path} line {text.count(chr(10), 0, position) + 1}: unparsed line")
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.aliases = {}
        self.parse()

    def fail(self, message):
        raise Failure(f"{self.path}: {message} near token {self.index}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek() == ("symbol", value):
            self.index += 1
            return True
        return False

    def parse(self):
        self.take("name", "module")
        self.module = self.take("name")
        if self.accept("("):
            while not self.accept(")"):
                self.take("name")
                self.accept(",")
        self.take("symbol", ";")
        while self.peek() != ("name", "endmodule"):
            word = self.take("name")
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("symbol", "=")
                right = self.expression()
                self.take("symbol", ";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(word)
        self.take("name", "endmodule")
        if self.peek()[0] != "end":
            self.fail("more than one module")

    def range(self):
        if not self.accept("["):
            return None
        high = int(self.take("number"))
        self.take("symbol", ":")
        low = int(self.take("number"))
        self.take("symbol", "]")
        return high, low

    def declaration(self, word):
        bits = self.range()
        while True:
            name = self.take("name")
            self.ranges[name] = bits
            if word != "wire":
                self.ports[name] = word
            if not self.accept(","):
                break
        self.take("symbol", ";")

    def bits(self, name, bits):
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expression(self):
        if self.accept("{"):
            nets = []
            while True:
                nets += self.expression()
                if not self.accept(","):
                    break
            self.take("symbol", "}")
            return nets
        kind, value = self.peek()
        if kind == "number":
            self.index += 1
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        name = self.take("name")
        if self.accept("["):
            high = int(self.take("number"))
            low = high
            if self.accept(":"):
                low = int(self.take("number"))
            self.take("symbol", "]")
            return self.bits(name, (high, low)) if low != high else [f"{name}[{high}]"]
        return self.bits(name, self.ranges.get(name))

    def instance(self, cell):
        if self.accept("#"):
            self.fail("parameterised instance")
        name = self.take("name")
        self.take("symbol", "(")
        connections = []
        while not self.accept(")"):
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            nets = [] if self.peek() == ("symbol", ")") else self.expression()
            self.take("symbol", ")")
            connections.append((pin, nets))
            self.accept(",")
        self.take("symbol", ";")
        self.instances.append((cell, name, connections))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# One level: cells, connections and power

class Level:
    def __init__(self, folder, cells, report, clock_port):
        self.folder = folder
        self.figures = report["figures"]
        progress(f"reading the netlist of {folder}")
        self.netlist = Netlist(os.path.join(folder, "layout", "final.v"))
        self.top = self.netlist.module
        if self.top not in LEVEL_UNITS:
            raise Failure(f"{folder}: netlist top {self.top} is neither dpd_path nor dpd_top")
        progress(f"reading the power of {len(self.netlist.instances)} instances")
        self.power = read_instances(folder)
        self.activity = read_activity(folder)
        self.cells = cells
        self.clock_port = clock_port
        self.connect()
        self.kinds()
        self.clock_network()

    def connect(self):
        self.names = []
        self.cell_of = []
        self.outputs = []
        self.inputs = []
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        netlist = self.netlist
        for port, direction in netlist.ports.items():
            for net in netlist.bits(port, netlist.ranges[port]):
                net = netlist.resolve(net)
                if direction == "input":
                    self.driver[net] = ("port", port)
                else:
                    self.sinks[net].append(("port", port))
        for index, (cell, name, connections) in enumerate(netlist.instances):
            info = self.cells.get(cell)
            if info is None:
                raise Failure(f"{netlist.path}: cell {cell} of {name} is in no Liberty or netlist given")
            if name not in self.power:
                raise Failure(f"{self.folder}: no power for instance {name}")
            self.names.append(name)
            self.cell_of.append(cell)
            outputs, inputs = [], []
            for pin, nets in connections:
                direction = info["pins"].get(pin)
                if direction is None:
                    raise Failure(f"{netlist.path}: pin {pin} of {name} is not a pin of {cell}")
                for net in nets:
                    if net is None:
                        continue
                    net = netlist.resolve(net)
                    if direction == "output":
                        if net in self.driver:
                            raise Failure(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (index, pin)
                        outputs.append((pin, net))
                    else:
                        self.sinks[net].append((index, pin))
                        inputs.append((pin, net))
            self.outputs.append(outputs)
            self.inputs.append(inputs)

    def kinds(self):
        self.kind = []
        for index, cell in enumerate(self.cell_of):
            info = self.cells[cell]
            input_pins = [pin for pin, direction in info["pins"].items() if direction == "input"]
            output_pins = [pin for pin, direction in info["pins"].items() if direction == "output"]
            function = info["functions"].get(output_pins[0], "") if len(output_pins) == 1 else ""
            function = re.sub(r"[\s()]", "", function)
            if not info["liberty"]:
                kind = "macro"
            elif info["gate"]:
                kind = "gate"
            elif info["sequential"]:
                kind = "register"
            elif not output_pins:
                kind = "physical"
            elif not input_pins:
                kind = "tie"
            elif len(input_pins) == 1 and function == input_pins[0]:
                kind = "buffer"
            elif len(input_pins) == 1 and function in (f"!{input_pins[0]}", f"{input_pins[0]}'"):
                kind = "inverter"
            else:
                kind = "logic"
            self.kind.append(kind)

    def power_mw(self, index):
        return self.power[self.names[index]][1][3] * 1e3

    # Clock network from the clock port: root tree, gates, buffers behind gates
    def clock_network(self):
        self.clock_role = {}
        self.clock_depth = {}
        self.register_clock = {}
        self.clock_sinks = collections.Counter()
        self.macro_clock_pins = 0
        self.clock_as_data = []
        roots = [net for net, driver in self.driver.items() if driver == ("port", self.clock_port)]
        if not roots:
            raise Failure(f"{self.folder}: no net on clock port {self.clock_port}")
        queue = collections.deque((net, "root", 0, None) for net in roots)
        seen = set()
        while queue:
            net, region, depth, gate = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            for index, pin in self.sinks.get(net, []):
                if index == "port":
                    self.clock_as_data.append(f"port {pin}")
                    continue
                kind = self.kind[index]
                info = self.cells[self.cell_of[index]]
                if kind in ("buffer", "inverter"):
                    self.clock_role[index] = region
                    self.clock_depth[index] = depth + 1
                    for _, out in self.outputs[index]:
                        queue.append((out, region, depth + 1, gate))
                elif kind == "gate" and pin in info["clock_pins"]:
                    self.clock_role[index] = "gate"
                    self.clock_depth[index] = depth
                    for _, out in self.outputs[index]:
                        queue.append((out, "gated", 0, index))
                elif kind == "register" and pin in info["clock_pins"]:
                    self.register_clock[index] = (region, gate, driver)
                    self.clock_sinks[driver] += 1
                elif kind == "macro":
                    self.macro_clock_pins += 1
                elif kind == "physical":
                    continue
                else:
                    self.clock_as_data.append(f"{self.names[index]}.{pin}")


# Attribution of every instance to a row

class Attribution:
    def __init__(self, level):
        self.level = level
        self.units = [(row, re.compile(pattern)) for row, pattern in LEVEL_UNITS[level.top]]
        self.macro_row = MACRO_ROW[level.top]
        self.rows = [row for row, _ in self.units] + [self.macro_row] + SHARED_ROWS
        self.forward_memo = {}
        self.backward_memo = {}
        self.unnamed_other = []
        self.run()

    def unit_of_name(self, name):
        if name.startswith("spare_"):
            return "spare cells"
        for row, pattern in self.units:
            if pattern.match(name):
                return row
        return None

    def is_traced(self, index):
        level = self.level
        return (level.kind[index] in ("logic", "buffer", "inverter", "tie")
                and index not in level.clock_role
                and self.unit_of_name(level.names[index]) is None)

    # Rows reached forward from a net, through cells that are traced
    def forward(self, net, stack):
        if net in self.forward_memo:
            return self.forward_memo[net]
        if net in stack:
            raise Failure(f"{self.level.folder}: combinational loop through net {net}")
        stack.add(net)
        level = self.level
        labels = set()
        for index, pin in level.sinks.get(net, []):
            if index == "port":
                labels.add("scan" if SCAN_PORT.match(pin) else "backward")
                continue
            kind = level.kind[index]
            info = level.cells[level.cell_of[index]]
            name = level.names[index]
            if kind in ("register", "gate") and pin in info["clock_pins"]:
                labels.add("clock tree")
            elif kind == "register":
                labels.add("scan" if pin in REGISTER_SCAN_PINS else self.unit_of_name(name) or "other")
            elif kind == "gate":
                labels.add("scan" if pin in GATE_SCAN_PINS else self.unit_of_name(name) or "other")
            elif index in level.clock_role:
                labels.add("clock tree")
            elif kind == "macro":
                if level.top == "dpd_top":
                    labels.add("scan" if SCAN_PORT.match(pin) else "backward")
                else:
                    labels.add(self.unit_of_name(name) or "other")
            elif kind == "physical":
                continue
            elif self.is_traced(index):
                for _, out in level.outputs[index]:
                    labels |= self.forward(out, stack)
            else:
                labels.add(self.unit_of_name(name) or "other")
        stack.discard(net)
        labels = frozenset(labels)
        self.forward_memo[net] = labels
        return labels

    # Rows that drive a net, back through cells that are traced
    def backward(self, net, stack):
        if net in self.backward_memo:
            return self.backward_memo[net]
        if net in stack:
            raise Failure(f"{self.level.folder}: combinational loop through net {net}")
        stack.add(net)
        level = self.level
        driver = level.driver.get(net)
        labels = set()
        if driver is None:
            pass
        elif driver[0] == "port":
            port = driver[1]
            if port == level.clock_port:
                labels.add("clock tree")
            elif SCAN_PORT.match(port):
                labels.add("scan")
            else:
                labels.add("ports")
        else:
            index = driver[0]
            kind = level.kind[index]
            if index in level.clock_role:
                labels.add("clock tree")
            elif kind == "macro":
                unit = self.unit_of_name(level.names[index]) if level.top == "dpd_path" else None
                labels.add(unit or "ports")
            elif self.is_traced(index):
                for _, source in level.inputs[index]:
                    labels |= self.backward(source, stack)
            else:
                labels.add(self.unit_of_name(level.names[index]) or "other")
        stack.discard(net)
        labels = frozenset(labels)
        self.backward_memo[net] = labels
        return labels

    def name_class(self, name):
        for label, pattern in NAME_CLASSES:
            if pattern.match(name):
                return label
        return "other names"

    def run(self):
        level = self.level
        row_power = collections.defaultdict(float)
        row_cells = collections.defaultdict(float)
        row_registers = collections.defaultdict(int)
        row_kind = collections.defaultdict(lambda: collections.defaultdict(float))
        row_traced = collections.defaultdict(float)
        classes = collections.defaultdict(lambda: {"cells": 0, "mw": 0.0, "split": 0, "backward_mw": 0.0, "left_mw": 0.0})
        self.macro_source = "instances"
        self.physical_cells = 0
        macro_indices = []
        for index, name in enumerate(level.names):
            power = level.power_mw(index)
            kind = level.kind[index]
            register = kind == "register"
            split_kind = "registers" if register else "buffers" if kind == "buffer" or REPAIR_NAME.match(name) else "logic"
            traced = False
            if kind == "macro":
                macro_indices.append(index)
                continue
            if kind == "gate":
                shares = {"clock gates": 1.0}
            elif index in level.clock_role:
                shares = {"clock tree": 1.0}
            elif name.startswith("spare_"):
                shares = {"spare cells": 1.0}
            elif kind == "physical":
                shares = {"other": 1.0}
                self.physical_cells += 1
            elif self.unit_of_name(name):
                shares = {self.unit_of_name(name): 1.0}
            elif name.startswith("clkbuf_"):
                shares = {"clock tree": 1.0}
            elif register:
                shares = {"other": 1.0}
                self.unnamed_other.append(name)
            else:
                traced = True
                labels = set()
                for _, out in level.outputs[index]:
                    labels |= self.forward(out, set())
                entry = classes[self.name_class(name)]
                entry["cells"] += 1
                entry["mw"] += power
                if "backward" in labels:
                    labels.discard("backward")
                    back = set()
                    for _, source in level.inputs[index]:
                        back |= self.backward(source, set())
                    labels |= back
                    entry["backward_mw"] += power
                if "ports" in labels:
                    labels.discard("ports")
                    if not labels:
                        labels = {"other"}
                if not labels:
                    labels = {"hold and repair buffers" if REPAIR_NAME.match(name) else "other"}
                    entry["left_mw"] += power
                if len(labels) > 1:
                    entry["split"] += 1
                shares = {label: 1.0 / len(labels) for label in labels}
            for row, share in shares.items():
                if row not in self.rows:
                    raise Failure(f"{level.folder}: row {row} of {name} is not a row of {level.top}")
                row_power[row] += power * share
                row_cells[row] += share
                row_kind[row][split_kind] += power * share
                if traced:
                    row_traced[row] += power * share
                if register:
                    row_registers[row] += 1

        # Take the macros from the instances, or from the report where the instances carry none
        macro_power = sum(level.power_mw(index) for index in macro_indices)
        if macro_indices and macro_power == 0.0:
            macro_power = level.figures["macro_power_mw"]
            self.macro_source = "report"
        row_power[self.macro_row] += macro_power
        row_cells[self.macro_row] += len(macro_indices)

        self.row_power = row_power
        self.row_cells = row_cells
        self.row_registers = row_registers
        self.row_kind = row_kind
        self.row_traced = row_traced
        self.classes = classes
        self.total = sum(row_power.values())
        reported = level.figures["power_mw"]
        if abs(self.total - reported) > SUM_TOLERANCE * reported:
            raise Failure(f"{level.folder}: unit rows sum to {self.total:.4f} mW, the report gives {reported:.4f} mW "
                          f"(more than {100 * SUM_TOLERANCE:.1f}% apart)")


# Tables

def simple_table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def mw(value):
    return f"{value:.3f}"


def span_text(values):
    if not values:
        return "none"
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def spread_text(values):
    if not values:
        return "none"
    return f"{min(values)} / {statistics.mean(values):.1f} / {max(values)}"


def paragraph(text):
    return textwrap.wrap(text, width=100) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def group_section(levels):
    lines = heading("Power groups", "-")
    lines += paragraph("The figures are those of each level's sign-off report over the whole workload run, in mW. "
                       "The top's macro group holds its four partitions.")
    headers = ["Group"] + [LEVEL_TITLE[level.top] for level in levels]
    rows = []
    for key, label in GROUP_FIGURES:
        rows.append([label] + [mw(level.figures[key]) for level in levels])
        if key == "power_mw":
            rows.append(["Total less macros"] + [mw(level.figures[key] - level.figures["macro_power_mw"]) for level in levels])
    for key, label in WORK_FIGURES:
        rows.append([label] + [f"{level.figures[key]:.3f}" for level in levels])
    return lines + simple_table(headers, rows) + [""]


def unit_section(level, attribution):
    lines = heading(f"Power by unit: {LEVEL_TITLE[level.top]}", "-")
    total = attribution.total
    rows = []
    for row in attribution.rows:
        kind = attribution.row_kind.get(row, {})
        rows.append([row, f"{attribution.row_cells.get(row, 0.0):.0f}", f"{attribution.row_registers.get(row, 0)}",
                     mw(attribution.row_power.get(row, 0.0)), f"{100 * attribution.row_power.get(row, 0.0) / total:.1f}",
                     mw(kind.get("registers", 0.0)), mw(kind.get("logic", 0.0)), mw(kind.get("buffers", 0.0)),
                     mw(attribution.row_traced.get(row, 0.0))])
    rows.append(["total", f"{sum(attribution.row_cells.values()):.0f}", f"{sum(attribution.row_registers.values())}",
                 mw(total), "100.0", "", "", "", mw(sum(attribution.row_traced.values()))])
    macro_note = ("from the report's macro group, because the top's instance file gives them no power"
                  if attribution.macro_source == "report" else "from the instance file")
    lines += paragraph(
        f"Power is in mW. The rows sum to {total:.3f} mW against the report's {level.figures['power_mw']:.3f} mW, "
        f"and the {attribution.macro_row} row is taken {macro_note}. A cell shared between rows counts by its share. "
        "The register, logic and buffer columns split each row's power, and the buffers include every cell "
        "that the layout added by name. Traced is the part that came to the row from unnamed cells. "
        "Clock tree holds the buffers on clock nets, scan the cells that reach only scan pins and ports, "
        f"and other {attribution.physical_cells} cells without outputs (antenna diodes), which draw no power.")
    headers = ["Unit", "Cells", "Registers", "mW", "%", "Registers mW", "Logic mW", "Buffers mW", "Traced mW"]
    lines += simple_table(headers, rows) + [""]

    # Traced cells by name
    classes = attribution.classes
    rows = []
    for label, _ in NAME_CLASSES + [("other names", None)]:
        if label not in classes:
            continue
        entry = classes[label]
        rows.append([label, entry["cells"], mw(entry["mw"]), entry["split"], mw(entry["backward_mw"]), mw(entry["left_mw"])])
    traced_cells = sum(entry["cells"] for entry in classes.values())
    traced_mw = sum(entry["mw"] for entry in classes.values())
    split = sum(entry["split"] for entry in classes.values())
    rows.append(["total", traced_cells, mw(traced_mw), split, mw(sum(e["backward_mw"] for e in classes.values())),
                 mw(sum(e["left_mw"] for e in classes.values()))])
    lines += paragraph(
        "Each unnamed cell was traced forward through unnamed cells to the first registers, clock gates, "
        "macro pins or output ports, and takes the units of what it reaches. A cell whose fanout reaches "
        "only output ports or partition inputs takes the units of the registers that drive it instead "
        f"(backward). {traced_cells} cells with {traced_mw:.3f} mW ({100 * traced_mw / total:.1f}% of the level) "
        f"were attributed this way, {split} of them split equally between several rows. A layout buffer that "
        "reaches no load stays in the hold and repair buffers row (unattributed).")
    lines += simple_table(["Name", "Cells", "mW", "Split", "Backward mW", "Unattributed mW"], rows) + [""]
    if attribution.unnamed_other:
        lines += paragraph(f"Registers with no unit in their name, counted as other: "
                           f"{', '.join(attribution.unnamed_other[:8])}.")
    return lines


def clock_section(level, attribution):
    lines = heading(f"Clock network: {LEVEL_TITLE[level.top]}", "-")
    activity = level.activity
    clock_rate = activity.get(level.clock_port)
    if clock_rate is None or clock_rate[0] <= 0:
        raise Failure(f"{level.folder}: no activity for clock port {level.clock_port}")
    clock_rate = clock_rate[0]

    roles = collections.defaultdict(list)
    for index, role in level.clock_role.items():
        roles[role].append(index)
    root, gates, gated = roles["root"], roles["gate"], roles["gated"]

    # Registers by leaf driver
    def leaves(indices):
        counts = []
        for index in indices:
            count = sum(level.clock_sinks.get((index, pin), 0) for pin, _ in level.outputs[index])
            if count:
                counts.append(count)
        return counts

    root_leaves = leaves(root)
    gated_leaves = leaves(gated)
    gate_direct = leaves(gates)
    port_direct = level.clock_sinks.get(("port", level.clock_port), 0)
    registers = level.register_clock
    on_root = [index for index, (region, _, _) in registers.items() if region == "root"]
    behind = [index for index, (region, _, _) in registers.items() if region == "gated"]
    gate_depths = sorted(level.clock_depth[index] for index in gates)
    gated_depths = sorted(level.clock_depth[index] for index in gated)
    root_depths = sorted(level.clock_depth[index] for index in root)

    def power(indices):
        return sum(level.power_mw(index) for index in indices)

    rows = [
        ["root tree buffers", len(root), mw(power(root)), span_text(root_depths), len(root_leaves), spread_text(root_leaves)],
        ["clock gates", len(gates), mw(power(gates)), span_text(gate_depths), len(gate_direct), spread_text(gate_direct)],
        ["buffers behind gates", len(gated), mw(power(gated)), span_text(gated_depths), len(gated_leaves), spread_text(gated_leaves)],
        ["total", len(root) + len(gates) + len(gated), mw(power(root + gates + gated)), "", "", ""],
    ]
    lines += paragraph(
        f"Depth counts the root buffers from the {level.clock_port} port to each buffer (root tree) or to each "
        "gate (clock gates), and the buffers below the gate (behind gates). A leaf drives register clock pins, "
        "and the last column gives its register sinks as minimum / mean / maximum. A clock gate counts as a "
        "leaf where it drives registers with no buffer between. Power is in mW, and the report's clock group "
        f"is {level.figures['clock_power_mw']:.3f} mW.")
    lines += simple_table(["Part", "Cells", "mW", "Depth", "Leaves", "Registers per leaf"], rows) + [""]

    macro_note = f" and {level.macro_clock_pins} macro clock pins" if level.macro_clock_pins else ""
    text = (f"The network clocks {len(registers)} registers{macro_note}. Of the registers, {len(on_root)} are on "
            f"the root tree ({port_direct} straight from the port) and {len(behind)} behind gates.")
    if level.clock_as_data:
        text += (f" Clock nets also reach {len(level.clock_as_data)} pins that are not clock pins: "
                 f"{', '.join(level.clock_as_data[:6])}.")
    lines += paragraph(text)

    # Gated and ungated registers by unit, with the clock pins' toggle rate against the clock
    by_unit = collections.defaultdict(lambda: {"registers": 0, "root": 0, "gated": 0, "gates": set(), "rate": 0.0})
    for index, (region, gate, _) in registers.items():
        unit = attribution.unit_of_name(level.names[index]) or "other"
        pin = f"{level.names[index]}.{next(iter(level.cells[level.cell_of[index]]['clock_pins']))}"
        if pin not in activity:
            raise Failure(f"{level.folder}: no activity for register clock pin {pin}")
        entry = by_unit[unit]
        entry["registers"] += 1
        entry["root" if region == "root" else "gated"] += 1
        entry["rate"] += activity[pin][0] / clock_rate
        if gate is not None:
            entry["gates"].add(gate)
    rows = []
    for unit in attribution.rows:
        if unit not in by_unit:
            continue
        entry = by_unit[unit]
        rows.append([unit, entry["registers"], entry["root"], entry["gated"], len(entry["gates"]),
                     f"{entry['rate'] / entry['registers']:.3f}"])
    all_rate = sum(entry["rate"] for entry in by_unit.values()) / max(1, len(registers))
    rows.append(["total", len(registers), len(on_root), len(behind), len(gates), f"{all_rate:.3f}"])
    lines += paragraph(
        "The next table gives the registers of each unit by where they are clocked. Clock activity is the mean "
        "toggle rate of their clock pins against the clock port's, from the sign-off's activity file, so a "
        "register that is clocked in every cycle counts 1.000.")
    lines += simple_table(["Unit", "Registers", "Root tree", "Behind gates", "Gates", "Clock activity"], rows) + [""]
    return lines


# SRAM statistics from the workload simulation

SRAM_KEYS = ["cycles", "m0w0r0", "m0w0r1", "m0w1r0", "m0w1r1", "m1w0r0", "m1w0r1", "m1w1r0", "m1w1r1", "unknown",
             "sample_requests", "readback_requests", "sample_reads", "readback_reads", "other_reads",
             "no_sample_reads", "no_sample_readback_reads", "repeats", "repeats_next"]
SRAM_TAP_LINE = re.compile(r"^tap path=(\S+) tap=(\d+) span=(run|window) " + " ".join(f"{key}=(\\d+)" for key in SRAM_KEYS) + "$")
SRAM_RUN_LINE = re.compile(r"^run release=(\S+) period_ns=([\d.]+) window_start_ns=([\d.]+) window_end_ns=([\d.]+)$")


def read_sram_stats(path, release):
    need_file(path)
    taps = {}
    run = None
    for number, line in enumerate(open(path), start=1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        match = SRAM_TAP_LINE.match(line)
        if match:
            values = dict(zip(SRAM_KEYS, (int(value) for value in match.groups()[3:])))
            taps[(match.group(1), int(match.group(2)), match.group(3))] = values
            continue
        match = SRAM_RUN_LINE.match(line)
        if match:
            run = {"release": match.group(1), "period_ns": float(match.group(2)),
                   "window_start_ns": float(match.group(3)), "window_end_ns": float(match.group(4))}
            continue
        raise Failure(f"{path} line {number}: unparsed line {line!r}")
    if run is None:
        raise Failure(f"{path}: no run line")
    if run["release"] != release:
        raise Failure(f"{path}: statistics of release {run['release']}, not {release}")
    paths = sorted({key[0] for key in taps})
    if not paths:
        raise Failure(f"{path}: no taps")
    for path_name in paths:
        for span in ("run", "window"):
            tap_numbers = sorted(key[1] for key in taps if key[0] == path_name and key[2] == span)
            if not tap_numbers or tap_numbers != list(range(len(tap_numbers))):
                raise Failure(f"{path}: taps of {path_name} in span {span} are {tap_numbers}")
    return run, paths, taps


def reads(values):
    return values["m1w0r1"]


def writes(values):
    return values["m1w1r0"] + values["m1w1r1"]


def sram_section(stats, level, macro_cell):
    run, paths, taps = stats
    lines = heading("SRAM accesses on the workload", "-")
    lines += paragraph(
        "The counts come from a simulation of the RTL on the workload case, with a monitor bound into every "
        "coefficient memory. It samples the macro pins at each rising clock edge. A read is an edge with enable "
        "and read enable and without write enable, and a write an edge with enable and write enable (write+read "
        "counts those that also have read enable). A sample read follows a tap read request for a valid slot "
        "in the cycle before, and a readback read follows a coefficient read request for the tap's pair. "
        "No sample counts the reads in cycles that carry no valid sample, as readback and other reads. A repeat "
        "is a read at the address of the tap's previous read with no write between them, and next marks those "
        "whose previous read was in the cycle before.")
    for span in ("run", "window"):
        sample = taps[(paths[0], 0, span)]
        if span == "run":
            lines += paragraph(
                f"The whole run has {sample['cycles']} clock edges at {run['period_ns']:.3f} ns, which is "
                f"{sample['cycles'] * run['period_ns']:.2f} ns against the report's workload of "
                f"{level.figures['workload_ns']:.2f} ns. Unknown counts the edges before reset, whose pins are "
                "not yet known in four-state simulation.")
        else:
            lines += paragraph(
                f"The sustained window that the testbench reports has {sample['cycles']} clock edges, from "
                f"{run['window_start_ns']:.3f} ns to {run['window_end_ns']:.3f} ns.")
        rows = []
        for path_name in paths:
            tap = 0
            while (path_name, tap, span) in taps:
                values = taps[(path_name, tap, span)]
                enables = sum(values[key] for key in SRAM_KEYS[5:9])
                read_count = reads(values)
                repeat = f"{values['repeats']} / {values['repeats_next']}"
                rows.append([path_name, tap, enables, read_count, f"{read_count / values['cycles']:.4f}",
                             values["sample_reads"], values["readback_reads"],
                             f"{values['no_sample_readback_reads']} / {values['no_sample_reads'] - values['no_sample_readback_reads']}",
                             writes(values), values["m1w1r1"], repeat,
                             f"{100 * values['repeats'] / read_count:.1f}" if read_count else "none",
                             values["unknown"]])
                tap += 1
        headers = ["Instance", "Tap", "Enables", "Reads", "Reads/cycle", "Sample", "Readback",
                   "No sample (readback / other)", "Writes", "Write+read", "Repeats (any / next)", "Repeat %", "Unknown"]
        lines += simple_table(headers, rows) + [""]

    # Energy check from the macro's clock-edge energies
    energy = macro_cell["clock_energy"].get(MACRO_CLOCK_PIN, {})
    state_energy = {}
    for key in SRAM_KEYS[1:9]:
        when = "&".join(("" if key[1 + 2 * bit] == "1" else "!") + pin
                        for bit, pin in enumerate(("A_MEN", "A_WEN", "A_REN")))
        if when not in energy:
            raise Failure(f"macro Liberty has no {MACRO_CLOCK_PIN} energy when {when}")
        state_energy[key] = energy[when]
    frequency_mhz = 1e3 / run["period_ns"]
    tap_count = 1 + max(key[1] for key in taps)
    tap_words = "both taps" if tap_count == 2 else f"all {tap_count} taps"
    lines += paragraph(
        f"The rough check sets (a), a physical estimate, beside (b), the sign-off's figure. The macro's Liberty "
        f"gives {state_energy['m1w0r1']:.2f} pJ on a rising {MACRO_CLOCK_PIN} for a read "
        f"(A_MEN & !A_WEN & A_REN) and {state_energy['m1w1r0']:.2f} pJ for a write (A_MEN & A_WEN & !A_REN). "
        f"Estimate (a) is the accesses per cycle of {tap_words} over the whole run, times that energy, times "
        f"{frequency_mhz:.1f} MHz. Write+read edges take their own energy, and the toggles of address and data "
        "pins are left out. Figure (b) is the partition report's macro group. Its power tool evaluates the "
        "Liberty conditions from each pin's duty, as if the enables were independent, so the two can differ.")
    rows = []
    for path_name in paths:
        tap = 0
        read_sum = write_sum = read_mw = write_mw = 0.0
        while (path_name, tap, "run") in taps:
            values = taps[(path_name, tap, "run")]
            cycles = values["cycles"]
            read_sum += reads(values) / cycles
            write_sum += writes(values) / cycles
            read_mw += values["m1w0r1"] * state_energy["m1w0r1"] / cycles * frequency_mhz * 1e-3
            write_mw += sum(values[key] * state_energy[key] for key in ("m1w1r0", "m1w1r1")) / cycles * frequency_mhz * 1e-3
            tap += 1
        rows.append([path_name, f"{read_sum:.4f}", f"{write_sum:.4f}", mw(read_mw), mw(write_mw), mw(read_mw + write_mw),
                     mw(level.figures["macro_power_mw"])])
    headers = ["Instance", "Reads/cycle", "Writes/cycle", "(a) Read mW", "(a) Write mW", "(a) Total mW", "(b) Sign-off macro mW"]
    lines += simple_table(headers, rows) + [""]
    return lines


def project_path(folder):
    # Name a folder relative to the project's root, which must hold it
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    path = os.path.relpath(os.path.abspath(folder), root)
    if path.startswith(".."):
        raise Failure(f"{folder} lies outside the project's root {root}")
    return path


def main():
    parser = argparse.ArgumentParser(description="Write the workload power picture of a release from its sign-off folders")
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--top", help="sign-off folder of the top")
    parser.add_argument("--cell-liberty", required=True, help="standard cell Liberty, for pin directions and functions")
    parser.add_argument("--macro-liberty", required=True, help="SRAM macro Liberty that the sign-off's power used")
    parser.add_argument("--sram-stats", help="SRAM statistics from the workload simulation")
    parser.add_argument("--release", required=True, help="release name, such as 2_0")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--command", default="", help="command that wrote the file, for its header")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        progress(f"reading {args.cell_liberty}")
        cells = liberty_cells(args.cell_liberty)
        progress(f"reading {args.macro_liberty}")
        macros = liberty_cells(args.macro_liberty)
        for cell in macros.values():
            cell["liberty"] = False
        cells.update(macros)
        macro_cell = next(iter(macros.values()))

        reports = {"partition": read_report(args.partition)}
        if args.top:
            reports["top"] = read_report(args.top)
        stats = read_sram_stats(args.sram_stats, args.release) if args.sram_stats else None

        levels = [Level(args.partition, cells, reports["partition"], args.clock_port)]
        if levels[0].top != "dpd_path":
            raise Failure(f"{args.partition}: netlist top is {levels[0].top}, not dpd_path")
        if args.top:
            partition = levels[0].netlist
            cells[partition.module] = {"pins": dict(partition.ports), "functions": {}, "clock_pins": {args.clock_port},
                                       "clock_energy": {}, "gate": False, "sequential": False, "liberty": False}
            levels.append(Level(args.top, cells, reports["top"], args.clock_port))
            if levels[1].top != "dpd_top":
                raise Failure(f"{args.top}: netlist top is {levels[1].top}, not dpd_top")

        attributions = []
        for level in levels:
            progress(f"attributing the cells of {level.top}")
            attributions.append(Attribution(level))
            progress(f"{level.top}: unit rows sum to {attributions[-1].total:.3f} mW, report {level.figures['power_mw']:.3f} mW")

        release = args.release.replace("_", ".")
        title = f"Release {release} workload power"
        lines = [f".. Generated by scripts/power_picture.py{' (' + args.command + ')' if args.command else ''}; do not edit.", ""]
        lines += [title, "=" * len(title), ""]
        lines += paragraph(f"These tables break down the workload power that the sign-off measured on release "
                           f"{release}'s final layouts, at both levels. They were written from these sign-off folders:")
        for level in levels:
            lines.append(f"* {LEVEL_TITLE[level.top]}: ``{project_path(level.folder)}``")
        lines.append("")
        lines += group_section(levels)
        for level, attribution in zip(levels, attributions):
            lines += unit_section(level, attribution)
        for level, attribution in zip(levels, attributions):
            lines += clock_section(level, attribution)
        if stats:
            lines += sram_section(stats, levels[0], macro_cell)
        else:
            lines += ["The SRAM statistics were not given, so this file has no SRAM tables.", ""]

        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output + ".new", "w") as handle:
            handle.write("\n".join(lines).rstrip() + "\n")
        os.replace(args.output + ".new", args.output)
        progress(f"wrote {args.output}")
    except Failure as failure:
        print(f"power_picture: FAIL: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    sys.exit(main())
