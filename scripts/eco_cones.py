#!/usr/bin/env python3
"""Functional ECO patch from a new netlist onto a routed netlist"""

import argparse
import fnmatch
import random
import re
import sys
import time

import netlist


class PatchError(Exception):
    pass


# Liberty reading

LIBERTY_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([^\s{}();:,"]+)|([{}();:,])')


def liberty_groups(path):
    """Parse a Liberty file into nested (kind, arguments, attributes, groups) tuples."""
    text = re.sub(r"/\*.*?\*/|\\\n", " ", open(path).read(), flags=re.S)
    words = [match.group(1) if match.group(1) is not None else match.group(2) or match.group(3)
             for match in LIBERTY_TOKEN.finditer(text)]
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(words):
            word = words[position]
            if word == "}":
                position += 1
                return (kind, arguments, attributes, children)
            following = words[position + 1] if position + 1 < len(words) else ""
            if following == ":":
                attributes[word] = words[position + 2]
                position += 3
                if position < len(words) and words[position] == ";":
                    position += 1
                continue
            if following == "(":
                end = words.index(")", position)
                values = [item for item in words[position + 2:end] if item != ","]
                position = end + 1
                if position < len(words) and words[position] == "{":
                    position += 1
                    children.append(group(word, values))
                elif position < len(words) and words[position] == ";":
                    position += 1
                continue
            position += 1
        return (kind, arguments, attributes, children)

    return group("file", [])


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&|+^()]|\s)")


def compile_function(expression, pins):
    """Turn a Liberty function into Python over bit-parallel ints, with M the all-ones mask."""
    tokens = [token for token in FUNCTION_TOKEN.findall(expression.strip()) if token.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced function '{expression}'")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = "0" if token == "0" else "M"
        elif token in pins:
            value = f"v[{pins.index(token)}]"
        else:
            raise PatchError(f"function '{expression}' names an unknown pin {token}")
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() not in (None, ")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    code = disjunction()
    if position != len(tokens):
        raise PatchError(f"cannot read function '{expression}'")
    return code


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = {}
        self.next_state = None
        self.clock_gate = False

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def sequential(self):
        return self.next_state is not None or bool(self.state) or self.clock_gate

    def direction(self, pin):
        return self.directions.get(re.sub(r"\[\d+\]$", "", pin))


def read_liberty(paths):
    """Map each cell to its pin directions, output functions and register state."""
    cells = {}
    for path in paths:
        library = liberty_groups(path)
        for top in library[3]:
            for kind, arguments, attributes, children in top[3]:
                if kind != "cell":
                    continue
                cell = Cell(arguments[0])
                cell.clock_gate = "clock_gating_integrated_cell" in attributes
                for child_kind, child_arguments, child_attributes, _ in children:
                    if child_kind in ("pin", "bus"):
                        cell.directions[child_arguments[0]] = child_attributes.get("direction", "internal")
                        if "function" in child_attributes and child_kind == "pin":
                            cell.functions[child_arguments[0]] = child_attributes["function"]
                    elif child_kind == "ff":
                        cell.state = {child_arguments[0]: False, child_arguments[1]: True}
                        cell.next_state = child_attributes["next_state"]
                    elif child_kind in ("latch", "statetable"):
                        cell.state = {name: False for name in child_arguments[-1:]}
                cells[cell.name] = cell
    return cells


# Netlist model

CONSTANTS = {"1'b0": 0, "1'b1": 1}


class Design:
    """A flat netlist cut at register, macro and clock gate outputs and at ports."""

    def __init__(self, label, module, cells, held):
        self.label = label
        self.module = module
        self.cells = cells
        self.held = held
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.pins = {}
        for master, name, pins in module.instances:
            if master == "assign":
                raise PatchError(f"{label}: assign statements are not read")
            if master not in cells:
                raise PatchError(f"{label}: instance {name} is of unknown cell {master}")
            cell = cells[master]
            self.instances[name] = master
            for pin, bits in pins.items():
                for bit_name, net in netlist.pin_bits({}, master, pin, bits):
                    direction = cell.direction(bit_name)
                    if direction is None:
                        raise PatchError(f"{label}: cell {master} has no pin {bit_name} ({name})")
                    self.pins[(name, bit_name)] = net
                    if direction == "output":
                        if net in self.driver:
                            raise PatchError(f"{label}: net {net} has two drivers")
                        self.driver[net] = (name, bit_name)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, bit_name))
        self.inputs = [bit for port, kind in module.ports.items() if kind == "input" for bit in module.port_bits(port)]
        self.outputs = [bit for port, kind in module.ports.items() if kind == "output" for bit in module.port_bits(port)]
        self.registers = sorted(name for name, master in self.instances.items() if cells[master].next_state)

    def is_cut(self, net):
        """Name the cut point that drives a net, or None for a gate."""
        if net in CONSTANTS:
            return f"constant {CONSTANTS[net]}"
        if net in self.driver:
            name, pin = self.driver[net]
            cell = self.cells[self.instances[name]]
            if cell.sequential or pin not in cell.functions:
                return f"pin {name} {pin}"
            return None
        if net in self.inputs:
            return f"port {net}"
        raise PatchError(f"{self.label}: net {net} has no driver")

    def evaluate(self, values, mask):
        """Give every net a bit-parallel value from the values of the cut points."""
        level = {}
        compiled = {}
        for net in self.inputs:
            level[net] = mask if self.held.get(net) == 1 else 0 if net in self.held else values[f"port {net}"]
        for net, value in CONSTANTS.items():
            level[net] = mask if value else 0

        def gate(name, pin):
            key = (self.instances[name], pin)
            if key not in compiled:
                cell = self.cells[key[0]]
                inputs = [item for item, direction in cell.directions.items() if direction == "input"]
                code = compile_function(cell.functions[pin], inputs)
                compiled[key] = (inputs, eval(f"lambda v, M: {code}"))
            return compiled[key]

        for start in list(self.driver):
            if start in level:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in level:
                    stack.pop()
                    continue
                if net not in self.driver:
                    raise PatchError(f"{self.label}: net {net} has no driver")
                name, pin = self.driver[net]
                cell = self.cells[self.instances[name]]
                if cell.sequential or pin not in cell.functions:
                    if cell.state.get(cell.functions.get(pin)):
                        level[net] = mask ^ values.setdefault(f"pin {name} Q", random.getrandbits(mask.bit_length()))
                    else:
                        key = f"pin {name} {'Q' if cell.next_state else pin}"
                        level[net] = values.setdefault(key, random.getrandbits(mask.bit_length()))
                    stack.pop()
                    continue
                inputs, function = gate(name, pin)
                missing = [self.pins.get((name, item)) for item in inputs if self.pins.get((name, item)) not in level]
                if None in missing:
                    raise PatchError(f"{self.label}: input of {name} is unconnected")
                if missing:
                    if len(stack) > 4 * len(self.driver):
                        raise PatchError(f"{self.label}: combinational loop through {name}")
                    stack.extend(missing)
                    continue
                level[net] = function([level[self.pins[(name, item)]] for item in inputs], mask)
                stack.pop()
        return level

    def next_state(self, name, level, mask):
        """Give a register's next state from its data inputs, scan held as given."""
        cell = self.cells[self.instances[name]]
        inputs = [item for item, direction in cell.directions.items() if direction == "input"]
        function = eval(f"lambda v, M: {compile_function(cell.next_state, inputs)}")
        values = []
        for item in inputs:
            net = self.pins.get((name, item))
            values.append(level.get(net, 0) if net is not None else 0)
        return function(values, mask)

    def cone(self, net):
        """Give the gates in the fan-in of a net back to cut points and ties, and the cut nets."""
        gates = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.is_cut(current) is not None:
                leaves.add(current)
                continue
            name, pin = self.driver[current]
            cell = self.cells[self.instances[name]]
            inputs = [item for item, direction in cell.directions.items() if direction == "input"]
            if not inputs:
                leaves.add(current)
                continue
            gates.append(name)
            for item in inputs:
                if (name, item) not in self.pins:
                    raise PatchError(f"{self.label}: input {item} of {name} is unconnected")
                stack.append(self.pins[(name, item)])
        return gates, leaves


def data_pin(cell):
    """Give the functional data pin of a register."""
    if cell.directions.get("D") != "input" or not re.search(r"\bD\b", cell.next_state):
        raise PatchError(f"register cell {cell.name} has no data pin D in its next state")
    return "D"


# Comparison

def compare(new, old, patterns, seed, ignored):
    """Simulate both designs from the same cut-point values and list the registers whose next state differs."""
    random.seed(seed)
    mask = (1 << patterns) - 1
    values = {}
    for port in sorted(set(new.inputs) | set(old.inputs)):
        values[f"port {port}"] = random.getrandbits(patterns)
    new_level = new.evaluate(values, mask)
    old_level = old.evaluate(values, mask)

    # Register sets
    missing = sorted(set(new.registers) - set(old.registers))
    extra = sorted(set(old.registers) - set(new.registers))
    if missing:
        raise PatchError(f"the routed netlist lacks registers of the new one ({len(missing)}), such as {missing[:3]}")
    if extra:
        raise PatchError(f"the new netlist lacks registers of the routed one ({len(extra)}), such as {extra[:3]}")

    # Register next states, and the pins that the patch cannot change
    changed = []
    faults = []
    for name in new.registers:
        if new.next_state(name, new_level, mask) != old.next_state(name, old_level, mask):
            changed.append(name)
        new_cell = new.cells[new.instances[name]]
        for pin, direction in new_cell.directions.items():
            if direction != "input" or re.search(rf"\b{pin}\b", new_cell.next_state):
                continue
            if new_level.get(new.pins.get((name, pin))) != old_level.get(old.pins.get((name, pin))):
                faults.append(f"register {name} pin {pin}")

    # Macro and clock gate inputs, and output ports
    for name, master in new.instances.items():
        cell = new.cells[master]
        if cell.next_state or not cell.outputs or not (cell.sequential or not cell.functions):
            continue
        if old.instances.get(name) != master:
            raise PatchError(f"macro or clock gate {name} ({master}) is missing in the routed netlist")
        for (instance, pin), net in new.pins.items():
            if instance == name and cell.direction(pin) == "input":
                if new_level.get(net) != old_level.get(old.pins.get((name, pin))):
                    faults.append(f"{master} {name} pin {pin}")
    for port in new.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored):
            continue
        if port not in old.outputs:
            raise PatchError(f"output {port} is missing in the routed netlist")
        if new_level.get(port) != old_level.get(port):
            faults.append(f"output {port}")
    if faults:
        raise PatchError(f"{len(faults)} points other than register data differ and cannot be patched: {faults[:6]}")
    return changed


# Patch

def odb_name(name):
    """Write an instance name as the layout database holds it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(word):
    """Quote a word for a Tcl list, bracing it where it holds special characters."""
    return word if re.fullmatch(r"[\w.]+", word) else "{" + word + "}"


def make_patch(new, old, changed, prefix, tie_cells):
    """List the new cells, nets and connections that rebuild the changed registers' data cones."""
    gates = []
    leaves = set()
    cone_sizes = {}
    for name in changed:
        net = new.pins[(name, data_pin(new.cells[new.instances[name]]))]
        cone, cut = new.cone(net)
        cone_sizes[name] = len(cone)
        gates += [gate for gate in cone if gate not in gates]
        leaves |= cut

    # New names must be free in the routed design
    taken = set(old.instances) | set(old.driver) | set(old.loads)
    cell_names = {gate: f"{prefix}{gate.strip('_')}" for gate in gates}
    net_names = {}
    records = []
    references = {}

    # Boundary nets
    for net in sorted(leaves):
        cut = new.is_cut(net)
        if cut is None:
            name, pin = new.driver[net]
            master = new.instances[name]
            outputs = new.cells[master].outputs
            if not outputs or master not in tie_cells.values():
                raise PatchError(f"cone leaf {net} is driven by {name} ({master}), neither a cut point nor a tie")
            cut = f"constant {[value for value, cell in tie_cells.items() if cell == master][0]}"
        kind, *rest = cut.split()
        if kind == "constant":
            tie = f"{prefix}tie{rest[0]}_{len(references)}"
            records.append(["cell", tie, tie_cells[int(rest[0])]])
            tie_net = f"{prefix}tie{rest[0]}_{len(references)}_net"
            records.append(["net", tie_net])
            tie_pin = old.cells[tie_cells[int(rest[0])]].outputs[0]
            records.append(["connect", tie, tie_pin, f"new {tie_net}"])
            references[net] = f"new {tie_net}"
        elif kind == "port":
            if rest[0] not in old.inputs:
                raise PatchError(f"input {rest[0]} of the cones is missing in the routed netlist")
            references[net] = f"port {rest[0]}"
        else:
            name, pin = rest
            if name not in old.instances:
                raise PatchError(f"cone boundary {name} is missing in the routed netlist")
            old_cell = old.cells[old.instances[name]]
            new_cell = new.cells[new.instances[name]]
            if old_cell.sequential != new_cell.sequential or old_cell.direction(pin) != "output":
                raise PatchError(f"cone boundary {name}/{pin} does not map onto {old.instances[name]} in the routed netlist")
            if (name, pin) not in old.pins:
                raise PatchError(f"cone boundary {name}/{pin} is unconnected in the routed netlist")
            references[net] = f"pin {odb_name(name)} {pin}"

    # Internal nets and gates
    for gate in gates:
        for pin in new.cells[new.instances[gate]].outputs:
            net = new.pins.get((gate, pin))
            if net is None:
                continue
            name = f"{prefix}n{len(net_names)}"
            while name in taken:
                name += "_"
            net_names[net] = name
            references[net] = f"new {name}"
    for gate in gates:
        if cell_names[gate] in taken:
            raise PatchError(f"new cell name {cell_names[gate]} is taken in the routed design")
        records.append(["cell", cell_names[gate], new.instances[gate]])
    for net in sorted(net_names, key=lambda item: net_names[item]):
        records.append(["net", net_names[net]])
    for gate in gates:
        master = new.instances[gate]
        for pin in new.cells[master].directions:
            net = new.pins.get((gate, pin))
            if net is None:
                continue
            if net not in references:
                raise PatchError(f"net {net} at {gate}/{pin} has no place in the patch")
            records.append(["connect", cell_names[gate], pin, references[net]])

    # Register data pins
    for name in changed:
        pin = data_pin(new.cells[new.instances[name]])
        old_pin = data_pin(old.cells[old.instances[name]])
        records.append(["reconnect", odb_name(name), old_pin, references[new.pins[(name, pin)]]])
    return records, cone_sizes, gates


def old_cones(old, changed):
    """List the routed design's data-cone gates of the changed registers, and those that the new data leave dead."""
    gates = []
    for name in changed:
        net = old.pins[(name, data_pin(old.cells[old.instances[name]]))]
        cone, _ = old.cone(net)
        gates += [gate for gate in cone if gate not in gates]

    # Sweep as the layout stage will, counting loads on every net
    loads = {net: len(items) for net, items in old.loads.items()}
    for name in changed:
        loads[old.pins[(name, data_pin(old.cells[old.instances[name]]))]] -= 1
    outputs = set(old.outputs)
    dead = []
    changed_any = True
    while changed_any:
        changed_any = False
        for gate in gates:
            if gate in dead:
                continue
            nets = [old.pins[(gate, pin)] for pin in old.cells[old.instances[gate]].outputs if (gate, pin) in old.pins]
            if any(loads.get(net, 0) or net in outputs for net in nets):
                continue
            dead.append(gate)
            changed_any = True
            for pin, direction in old.cells[old.instances[gate]].directions.items():
                if direction == "input" and (gate, pin) in old.pins:
                    loads[old.pins[(gate, pin)]] -= 1
    return gates, dead


def write_patch(path, records, sweep):
    """Write one Tcl list a line; a net reference is a list of its own."""
    with open(path, "w") as handle:
        handle.write("# Clamp ECO patch\n")
        for record in records:
            words = [tcl_word(word) if " " not in word else "{" + " ".join(map(tcl_word, word.split(" "))) + "}"
                     for word in record]
            handle.write(" ".join(words) + "\n")
        for gate in sweep:
            handle.write(f"sweep {tcl_word(odb_name(gate))}\n")


def load(path, label, top, cells, held):
    start = time.time()
    modules = netlist.read(path)
    if top not in modules:
        raise PatchError(f"{label}: {path} has no module {top}")
    design = Design(label, modules[top], cells, held)
    print(f"eco_cones: read the {label} netlist {path}: {len(design.instances)} cells, "
          f"{len(design.registers)} registers ({time.time() - start:.1f} s)")
    return design


def run(new, old, args, tie_cells):
    start = time.time()
    changed = compare(new, old, args.patterns, args.seed, args.ignore_output)
    print(f"eco_cones: compared {len(new.registers)} registers on {args.patterns} random patterns "
          f"({time.time() - start:.1f} s)")
    if not changed:
        raise PatchError("no register changed, so there is nothing to patch")
    print(f"eco_cones: {len(changed)} registers changed")
    records, sizes, gates = make_patch(new, old, changed, args.prefix, tie_cells)
    candidates, dead = old_cones(old, changed)
    print("eco_cones: register                              new cone  old cone")
    for name in changed:
        old_size = len(old.cone(old.pins[(name, data_pin(old.cells[old.instances[name]]))])[0])
        print(f"eco_cones: {name:<38s} {sizes[name]:>8d}  {old_size:>8d}")
    added = sum(1 for record in records if record[0] == "cell")
    print(f"eco_cones: patch adds {added} cells ({len(gates)} gates, {added - len(gates)} ties) "
          f"and reconnects {len(changed)} data pins")
    print(f"eco_cones: {len(candidates)} gates in the old cones, {len(dead)} of them left dead: {' '.join(dead)}")
    return records, candidates, changed


def selftest(new, old_path, args, tie_cells):
    """Spoil the routed netlist in two ways, each of which must stop the patch."""
    module = netlist.read(old_path)[args.top]
    old = Design("routed", module, new.cells, new.held)
    records, candidates, _ = run(new, old, args, tie_cells)
    boundary = sorted(record[3].split()[1] for record in records
                      if record[0] in ("connect", "reconnect") and record[3].startswith("pin "))
    register = boundary[0].replace("\\", "")
    gate = candidates[0]

    def renamed(instances):
        return [(master, f"{name}_renamed" if name == register else name, pins) for master, name, pins in instances]

    def unknown(instances):
        return [("sg13g2_unknown_1" if name == gate else master, name, pins) for master, name, pins in instances]

    misses = 0
    for label, spoil in ((f"boundary register {register} renamed", renamed), (f"cone gate {gate} of an unknown cell", unknown)):
        spoiled = netlist.Module(module.name)
        spoiled.ports, spoiled.vectors, spoiled.instances = module.ports, module.vectors, spoil(module.instances)
        try:
            run(new, Design("spoiled routed", spoiled, new.cells, new.held), args, tie_cells)
            print(f"eco_cones selftest: {label} was not found")
            misses += 1
        except PatchError as error:
            print(f"eco_cones selftest: {label} stops the patch: {error}")
    print("eco_cones selftest: " + ("FAIL" if misses else "PASS, every spoiled netlist stops the patch"))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="routed netlist to patch")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--patch", help="patch file to write for the layout stage")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--hold", action="append", default=[], help="input held constant, as PORT=0 or PORT=1")
    parser.add_argument("--ignore-output", action="append", default=[], help="output ports left out of the comparison")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tie-high", default="sg13g2_tiehi")
    parser.add_argument("--tie-low", default="sg13g2_tielo")
    parser.add_argument("--selftest", action="store_true", help="spoil the routed design and expect the patch to stop")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    tie_cells = {1: args.tie_high, 0: args.tie_low}
    try:
        new = load(args.new, "new", args.top, cells, held)
        if args.selftest:
            sys.exit(1 if selftest(new, args.old, args, tie_cells) else 0)
        old = load(args.old, "routed", args.top, cells, held)
        records, candidates, changed = run(new, old, args, tie_cells)
    except PatchError as error:
        print(f"eco_cones: ERROR {error}")
        sys.exit(1)
    if args.patch:
        write_patch(args.patch, records, candidates)
        print(f"eco_cones: wrote {args.patch}")


if __name__ == "__main__":
    main()
