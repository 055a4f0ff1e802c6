#!/usr/bin/env python3
"""Metal-only ECO patch onto the spare cells of a routed netlist"""

import argparse
import itertools
import math
import os
import random
import re
import shlex
import subprocess
import sys
import time

import check_spares
import eco_cones
import netlist


class EcoError(Exception):
    pass


SPARE_NAME = re.compile(r"spare_c\d+_")


def is_spare(name):
    return SPARE_NAME.match(name) is not None


def def_name(name):
    return name.replace("\\", "")


# Comparison

BUS_BIT = re.compile(r"(.+)\[(\d+)\]")


def corner_values(design, patterns):
    """Give the bits of each bus, ports and registers alike, values near powers of two in half the patterns.

    Random values almost never meet a compare's edge, such as a sum of exactly
    -32768 against a limit of -32767, and a net that differs from another only
    there would pass for equal. Here each bus takes, in every other pattern,
    plus or minus a power of two with a small random offset.
    """
    buses = {}
    for port in design.inputs:
        found = BUS_BIT.fullmatch(port)
        if found:
            buses.setdefault(("port", found.group(1)), {})[int(found.group(2))] = f"port {port}"
    for name in design.registers:
        found = BUS_BIT.fullmatch(re.sub(r"\$.*$", "", name))
        if found:
            buses.setdefault(("register", found.group(1)), {})[int(found.group(2))] = f"pin {name} Q"
    values = {}
    for key in sorted(buses):
        bits = buses[key]
        width = max(bits) + 1
        if width < 4 or len(bits) < width // 2:
            continue
        words = []
        for _ in range(patterns):
            if random.random() < 0.5:
                words.append(random.getrandbits(width))
            else:
                power = random.randrange(width)
                offset = random.randint(-(1 << (power // 3)), 1 << (power // 3))
                words.append(((-1 if random.random() < 0.5 else 1) * (1 << power) + offset) % (1 << width))
        for index, cut in bits.items():
            values[cut] = sum(((word >> index) & 1) << pattern for pattern, word in enumerate(words))
    return values


def simulate(new, old, patterns, seed, ignored):
    """Simulate both designs from shared cut-point values.

    Returns the registers whose next state differs, the registers that only
    the new design has, and both designs' net values.
    """
    random.seed(seed)
    mask = (1 << patterns) - 1
    values = {f"port {port}": random.getrandbits(patterns) for port in sorted(set(new.inputs) | set(old.inputs))}
    values.update(corner_values(new, patterns))
    new_level = new.evaluate(values, mask)
    old_level = old.evaluate(values, mask)

    # Register sets: only spare flops may be missing from the new design
    added = sorted(set(new.registers) - set(old.registers))
    extra = [name for name in sorted(set(old.registers) - set(new.registers)) if not is_spare(name)]
    if extra:
        raise EcoError(f"the new netlist lacks registers of the routed one ({len(extra)}), such as {extra[:3]}")

    # Next states, and the pins that no spare can change
    changed = []
    faults = []
    for name in new.registers:
        if name in added:
            continue
        if new.next_state(name, new_level, mask) != old.next_state(name, old_level, mask):
            changed.append(name)
        cell = new.cells[new.instances[name]]
        for pin, direction in cell.directions.items():
            if direction != "input" or re.search(rf"\b{pin}\b", cell.next_state):
                continue
            if new_level.get(new.pins.get((name, pin))) != old_level.get(old.pins.get((name, pin))):
                faults.append(f"register {name} pin {pin}")
    for name, master in new.instances.items():
        cell = new.cells[master]
        if cell.next_state or not cell.outputs or not (cell.sequential or not cell.functions):
            continue
        if old.instances.get(name) != master:
            raise EcoError(f"macro or clock gate {name} ({master}) is missing in the routed netlist")
        for (instance, pin), net in new.pins.items():
            if instance == name and cell.direction(pin) == "input":
                if new_level.get(net) != old_level.get(old.pins.get((name, pin))):
                    faults.append(f"{master} {name} pin {pin}")
    for port in new.outputs:
        if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in ignored):
            continue
        if new_level.get(port) != old_level.get(port):
            faults.append(f"output {port}")
    if faults:
        raise EcoError(f"{len(faults)} points other than register data differ: {faults[:6]}")
    return changed, added, new_level, old_level, mask, values


# Roots of registers that take one new next state

class Root:
    """A net whose tree of non-inverting buffers loads only the data pins of a group of changed registers.

    The patch drives the root net from a spare and takes the old driver's
    output off it, so that no register of the group is rewired.
    """

    def __init__(self, net, registers, tree, driver):
        self.net = net
        self.registers = registers
        self.tree = tree
        self.driver = driver


def plain_buffer(design, instance):
    """Tell whether an instance is a non-inverting buffer (a buffer or delay cell)."""
    cell = design.cells[design.instances[instance]]
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    return (not cell.sequential and len(inputs) == 1 and len(cell.outputs) == 1
            and cell.functions.get(cell.outputs[0], "").strip() == inputs[0])


def find_roots(new, old, changed, new_level):
    """Group the changed registers by equal new data and give the root of each group that shares one."""
    groups = {}
    for name in changed:
        pin = eco_cones.data_pin(new.cells[new.instances[name]])
        groups.setdefault(new_level[new.pins[(name, pin)]], []).append(name)
    roots = []
    for names in groups.values():
        if len(names) < 2:
            continue
        pins = {(name, eco_cones.data_pin(old.cells[old.instances[name]])) for name in names}

        # Walk each data net up through buffers
        tops = set()
        for name, pin in pins:
            net = old.pins[(name, pin)]
            while net in old.driver and plain_buffer(old, old.driver[net][0]):
                buffer = old.driver[net][0]
                net = [old.pins[(buffer, item)] for item, direction in old.cells[old.instances[buffer]].directions.items()
                       if direction == "input"][0]
            tops.add(net)
        if len(tops) != 1:
            print(f"spare_eco: {len(names)} registers take one new next state, but their data nets have "
                  f"{len(tops)} roots, such as {sorted(tops)[:2]}")
            continue
        root = tops.pop()

        # Take the root only where its buffer tree loads nothing but the group's data pins
        tree = set()
        strangers = []
        stack = [root]
        while stack:
            net = stack.pop()
            tree.add(net)
            for load in old.loads.get(net, []):
                if load in pins:
                    continue
                if plain_buffer(old, load[0]):
                    stack.append(old.pins[(load[0], old.cells[old.instances[load[0]]].outputs[0])])
                else:
                    strangers.append(f"{load[0]} {load[1]}")
        driver = old.driver.get(root)
        cut = old.is_cut(root) if root in old.driver or root in old.inputs else "no driver"
        if strangers or cut is not None:
            reason = f"the tree also loads {strangers[:2]}" if strangers else f"the root is driven by {cut}"
            print(f"spare_eco: {len(names)} registers share the root {root}, but {reason}")
            continue
        roots.append(Root(root, sorted(names), tree, driver))
        print(f"spare_eco: {len(names)} registers take one new next state from the root {root}, "
              f"driven by {driver[0]} {driver[1]}, through {len(tree) - 1} buffers")
    return roots


# Cones

class Leaf:
    """An input of the new logic: a routed net, its complement, or a new register's output.

    value is what the routed net carries, or the register's output.
    """

    def __init__(self, index, nets, inverted, value, register=None):
        self.name = f"leaf_{index}"
        self.nets = nets
        self.inverted = inverted
        self.value = value
        self.register = register


def signature_index(old, old_level, mask, patterns, skip=()):
    """Map each value of the routed design's nets to the nets that carry it.

    Nets in skip, such as the buffer trees of roots that the patch drives
    anew, are left out, so that the new logic cannot read its own output.
    """
    rare = max(1, patterns // 256)
    index = {}
    for net, value in old_level.items():
        if net in eco_cones.CONSTANTS or net not in old.driver and net not in old.inputs or net in skip:
            continue
        if net in old.driver and is_spare(old.driver[net][0]):
            continue
        ones = bin(value).count("1")
        if ones < rare or patterns - ones < rare:
            continue
        index.setdefault(value, []).append(net)
    return index


FUNCTION_WORD = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*&|+^()])")


def parse_function(expression):
    """Parse a Liberty function into a tree of var, not, and, or and xor nodes."""
    words = FUNCTION_WORD.findall(expression)
    if "".join(words) != re.sub(r"\s+", "", expression):
        raise EcoError(f"cannot read the Liberty function {expression}")
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def factor():
        word = take()
        if word == "!":
            return ("not", factor())
        if word == "(":
            node = expr()
            if take() != ")":
                raise EcoError(f"unbalanced Liberty function {expression}")
            return node
        if word in ("0", "1"):
            raise EcoError(f"constant in the Liberty function {expression}")
        return ("var", word)

    def term():
        node = factor()
        while peek() in ("*", "&", "^"):
            operator = "xor" if take() == "^" else "and"
            node = (operator, [node, factor()])
        return node

    def expr():
        node = term()
        while peek() in ("+", "|"):
            take()
            node = ("or", [node, term()])
        return node

    tree = expr()
    if position != len(words):
        raise EcoError(f"cannot read the Liberty function {expression}")
    return tree


def evaluate_tree(tree, inputs, mask):
    kind = tree[0]
    if kind == "var":
        return inputs[tree[1]]
    if kind == "not":
        return mask ^ evaluate_tree(tree[1], inputs, mask)
    values = [evaluate_tree(item, inputs, mask) for item in tree[1]]
    result = values[0]
    for value in values[1:]:
        result = result & value if kind == "and" else result | value if kind == "or" else result ^ value
    return result


class Cone:
    """The new logic between the target nets and nets that the routed design already has.

    Each gate of the new netlist is taken apart into the terms of its Liberty
    function, and every term whose value a routed net (or its complement)
    carries becomes a leaf, so that the routed design's own nets are reused as
    deep as they go.
    """

    def __init__(self, new, new_level, index, mask, added):
        self.new = new
        self.level = new_level
        self.index = index
        self.mask = mask
        self.added = added
        self.leaves = {}
        self.lines = []
        self.wires = {}
        self.gates = 0
        self.index_nets = sorted(net for nets in index.values() for net in nets)

    def register_leaf(self, name):
        """Give the leaf of a new register's output."""
        if ("register", name) not in self.leaves:
            net = self.new.pins[(name, "Q")]
            self.leaves[("register", name)] = Leaf(len(self.leaves), [], False, self.level[net], register=name)
        return self.leaves[("register", name)].name

    def leaf(self, key, value):
        """Give the expression of a value that a routed net carries, or None."""
        for inverted, look in ((False, value), (True, value ^ self.mask)):
            if look in self.index:
                if key not in self.leaves:
                    self.leaves[key] = Leaf(len(self.leaves), sorted(self.index[look]), inverted, look)
                leaf = self.leaves[key]
                return ("~" if leaf.inverted else "") + leaf.name
        return None

    def net(self, net, top=False):
        """Give the expression of a net of the new netlist."""
        if net in self.wires:
            return self.wires[net]
        if net in eco_cones.CONSTANTS:
            raise EcoError(f"net {net} of the new logic is a constant, which the spare mapping does not take")
        driver = self.new.driver.get(net)
        if driver and driver[0] in self.added:
            return self.register_leaf(driver[0])
        found = self.leaf(("net", net), self.level[net])
        if found is not None:
            return found
        if driver is None or self.new.is_cut(net) is not None:
            raise EcoError(f"net {net} of the new logic is a cut point with no match in the routed design")
        name, pin = driver
        cell = self.new.cells[self.new.instances[name]]
        tree = parse_function(cell.functions[pin])
        pins = {item: self.new.pins[(name, item)] for item, direction in cell.directions.items() if direction == "input"}
        values = {item: self.level[net] for item, net in pins.items()}
        self.gates += 1
        expression = self.term(tree, pins, values, net, True)
        wire = f"node_{len(self.wires)}"
        self.wires[net] = wire
        self.lines.append(f"  assign {wire} = {expression};")
        return wire

    def term(self, tree, pins, values, net, root):
        """Give the expression of a term of a gate's function."""
        if tree[0] == "var":
            return self.net(pins[tree[1]])
        if not root:
            found = self.leaf(("term", net, repr(tree)), evaluate_tree(tree, values, self.mask))
            if found is not None:
                return found
        if tree[0] == "not":
            return f"~({self.term(tree[1], pins, values, net, False)})"
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[tree[0]]
        return "(" + operator.join(self.term(item, pins, values, net, False) for item in tree[1]) + ")"


def supports(design, nets, bits):
    """Give the cut points (ports, registers, macros) that each net depends on, as bit sets."""
    memo = {}
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net in eco_cones.CONSTANTS:
                memo[net] = 0
                stack.pop()
                continue
            cut = design.is_cut(net)
            if cut is not None:
                key = " ".join(cut.split()[:2])
                bits.setdefault(key, 1 << len(bits))
                memo[net] = bits[key]
                stack.pop()
                continue
            name, _ = design.driver[net]
            cell = design.cells[design.instances[name]]
            inputs = [design.pins[(name, item)] for item, direction in cell.directions.items() if direction == "input"]
            missing = [item for item in inputs if item not in memo]
            if missing:
                stack.extend(missing)
                continue
            value = 0
            for item in inputs:
                value |= memo[item]
            memo[net] = value
            stack.pop()
    return memo


def resubstitute(value, candidates, mask):
    """Write a value as a function of at most three candidate values, or give None.

    Tries a candidate or its complement, then AND and NAND of two, then of one
    and such a pair, each input in either polarity (which covers OR and NOR).
    Candidates are (expression, value) pairs.
    """
    def literal(k, inverted):
        return ("~" if inverted else "") + candidates[k][0]

    for k, (_, item) in enumerate(candidates):
        if item == value:
            return literal(k, False)
        if item ^ mask == value:
            return literal(k, True)
    pairs = []
    count = len(candidates)
    for i in range(count):
        for j in range(i + 1, count):
            for flip_i in (0, mask):
                for flip_j in (0, mask):
                    term = (candidates[i][1] ^ flip_i) & (candidates[j][1] ^ flip_j)
                    text = f"({literal(i, flip_i)} & {literal(j, flip_j)})"
                    if term == value:
                        return text
                    if term == value ^ mask:
                        return f"~{text}"
                    pairs.append((term, text))
    for term, text in pairs:
        for flip_term in (0, mask):
            pair = term ^ flip_term
            pair_text = f"~{text}" if flip_term else text
            for k in range(count):
                for flip_k in (0, mask):
                    result = (candidates[k][1] ^ flip_k) & pair
                    if result == value:
                        return f"({literal(k, flip_k)} & {pair_text})"
                    if result == value ^ mask:
                        return f"~({literal(k, flip_k)} & {pair_text})"
    return None


def restructure(cone, new, old, old_level, values, target, added, limit):
    """Write a target as a choice on the new registers between small functions of routed nets.

    Each cofactor of the target on the new registers' outputs is looked for as
    a function of at most three routed nets that depend on nothing but the
    target's own cut points. Gives None where a cofactor has no such form.
    """
    bits = {}
    new_support = supports(new, [target], bits)[target]
    flops = [name for name in added if f"pin {name}" in bits and new_support & bits[f"pin {name}"]]
    if len(flops) > 2:
        return None
    allowed = new_support
    for name in flops:
        allowed &= ~bits[f"pin {name}"]
    old_support = supports(old, list(cone.index_nets), bits)
    by_value = {}
    for net in cone.index_nets:
        if old_support[net] and old_support[net] & ~allowed == 0:
            by_value.setdefault(old_level[net], []).append(net)
    ranked = sorted(by_value.items(), key=lambda item: (-bin(old_support[item[1][0]]).count("1"), sorted(item[1])[0]))[:limit]
    candidates = []
    for value, nets in ranked:
        candidates.append((cone.leaf(("net", sorted(nets)[0]), value), value))

    # Cofactors on every value of the new registers
    terms = []
    for choice in range(1 << len(flops)):
        forced = dict(values)
        literals = []
        for position, name in enumerate(flops):
            high = (choice >> position) & 1
            forced[f"pin {name} Q"] = cone.mask if high else 0
            register_leaf = cone.register_leaf(name)
            literals.append(register_leaf if high else f"~{register_leaf}")
        level = new.evaluate(forced, cone.mask)
        found = resubstitute(level[target], candidates, cone.mask)
        if found is None:
            return None
        terms.append("(" + " & ".join(literals + [found]) + ")" if literals else found)
    return " | ".join(terms)


def write_module(path, cone, outputs):
    """Write the cone's logic with the given target expressions as a Verilog module over its leaves."""
    lines = ["// Logic of the ECO, over the routed design's nets", "", "module eco_cone ("]
    ports = [f"  input wire {leaf.name}" for leaf in cone.leaves.values()]
    ports += [f"  output wire target_{k}" for k in range(len(outputs))]
    lines.append(",\n".join(ports))
    lines += [");", ""]
    lines += [f"  wire {wire};" for wire in cone.wires.values()]
    lines += cone.lines
    lines += [f"  assign target_{k} = {output};" for k, output in enumerate(outputs)]
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_cone(path, cone, outputs):
    """Write the new logic as a Verilog module over its leaves.

    Leaves that were tried as candidates but are used by no expression are
    dropped from the cone first.
    """
    text = " ".join(outputs + cone.lines)
    for key in [key for key, leaf in cone.leaves.items() if not re.search(rf"\b{leaf.name}\b", text)]:
        del cone.leaves[key]
    write_module(path, cone, outputs)


def shannon_cones(path, cone, outputs, most=12):
    """Write the new logic again with one target split on one of its leaves, for each target and leaf.

    The mapper keeps a multiplexer only where the logic is written as one, so
    each form offers it one more place for it. Gives the files written.
    """
    wires = {}
    for line in cone.lines:
        found = re.fullmatch(r"\s*assign (node_\d+) = (.*);", line)
        wires[found.group(1)] = found.group(2)

    def inline(expression):
        while re.search(r"\bnode_\d+\b", expression):
            expression = re.sub(r"\bnode_\d+\b", lambda found: f"({wires[found.group(0)]})", expression)
        return expression

    paths = []
    for k, output in enumerate(outputs):
        expression = inline(output)
        support = sorted(set(re.findall(r"\bleaf_\d+\b", expression)), key=lambda name: int(name.split("_")[1]))
        if len(support) > most:
            continue
        for leaf in support:
            split = list(outputs)
            high, low = (re.sub(rf"\b{leaf}\b", constant, expression) for constant in ("1'b1", "1'b0"))
            split[k] = f"{leaf} ? ({high}) : ({low})"
            shannon = path.replace(".v", f"_target{k}_{leaf}.v")
            write_module(shannon, cone, split)
            paths.append(shannon)
    return paths


# Placement of the routed design

class Places:
    def __init__(self, def_path):
        report = check_spares.Report()
        design = check_spares.read_def(def_path, report)
        if design is None or report.failures:
            raise EcoError(f"cannot read {def_path}: {report.failures[:3]}")
        self.design = design
        self.units = design.units
        self.components = {def_name(name): component for name, component in design.components.items()}
        self.nets = {}
        for name, members in design.nets.items():
            self.nets[def_name(name)] = [(def_name(instance), pin) for instance, pin in members]

    def point(self, instance):
        component = self.components.get(instance)
        if component is None or component.x is None:
            raise EcoError(f"instance {instance} has no place in the routed layout")
        return (component.x / self.units, component.y / self.units)



class Clusters:
    """The spare clusters of a routed level, and the reach from its registers to the complete free ones."""

    def __init__(self, places, lefs, liberty, mix):
        self.design = places.design
        self.library = check_spares.Library(lefs, liberty)
        if self.library.problems:
            raise EcoError(f"cannot read the views for the spare clusters: {self.library.problems[:3]}")
        self.clusters, self.complete, _ = check_spares.survey(self.design, self.library, mix)
        self.boxes = {}
        for name, component in self.design.components.items():
            macro = self.library.macros.get(component.master)
            if component.x is not None and macro is not None and macro.width is not None:
                self.boxes[name] = check_spares.box_of(component, macro, self.design.units)
        self.centres = check_spares.box_centres(self.boxes, self.clusters)
        spares = [name for cluster in self.clusters.values() for name in cluster["spares"]]
        tie_nets = check_spares.find_tie_nets(self.design, self.library)
        self.in_use = set(check_spares.taken_spares(self.design, self.library, spares, tie_nets))

    def centre(self, key):
        return (self.centres[key][0] / self.design.units, self.centres[key][1] / self.design.units)

    def free(self):
        """Give the complete clusters that no spare of is in use."""
        return [key for key in self.complete if not any(name in self.in_use for name in self.clusters[key]["spares"])]

    def reach(self, taken):
        """Give the farthest register from a complete free cluster, as (um, register, cluster), with the spares taken."""
        _, free, distances = check_spares.register_reach(self.design, self.boxes, self.library, self.clusters,
                                                         self.complete, self.centres, set(taken) | self.in_use)
        return (max(distances) if distances else (math.inf, "-", "-")), len(free)


def distance(one, other):
    return abs(one[0] - other[0]) + abs(one[1] - other[1])


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# Patch

def net_points(old, places, net, skip=()):
    """Give the places of a routed net's cell pins."""
    points = []
    members = list(old.loads.get(net, []))
    if net in old.driver:
        members.append(old.driver[net])
    for instance, _ in members:
        if instance not in skip and instance in places.components:
            points.append(places.point(instance))
    return points


def reference(old, net):
    """Name a routed net by its driver pin, or by its input port."""
    if net in old.driver:
        instance, pin = old.driver[net]
        return f"pin {eco_cones.odb_name(instance)} {pin}"
    if net in old.inputs:
        return f"port {net}"
    raise EcoError(f"net {net} has no driver in the routed design")


def choose_clusters(nodes, ends, clusters, count, limit):
    """Choose the clusters that take the nodes, and the cluster of each node.

    The cheapest choice is the one whose centres lie nearest the nets that the
    nodes join, among those that keep every register within the limit of a
    complete free cluster. A cluster is filled before the next one is opened.
    """
    need = {}
    for node in nodes.values():
        need[node["master"]] = need.get(node["master"], 0) + 1
    free = {}
    for key in clusters.free():
        for name in clusters.clusters[key]["spares"]:
            master = clusters.design.components[name].master
            free.setdefault(key, {}).setdefault(master, []).append(name)

    def cost(name, key):
        at = clusters.centre(key)
        return sum(min(distance(point, at) for point in group) for group in ends[name] if group)

    def fill(keys):
        left = {key: {master: len(names) for master, names in free[key].items()} for key in keys}
        where = {}
        for name in sorted(nodes, key=lambda item: (cost(item, keys[0]), item)):
            master = nodes[name]["master"]
            for key in keys:
                if left[key].get(master, 0):
                    left[key][master] -= 1
                    where[name] = key
                    break
            else:
                return None
        return where

    # Every cluster is tried alone, and sets of several are drawn from the eight cheapest
    single = sorted(free, key=lambda key: (sum(cost(name, key) for name in nodes), key))
    choices = []
    for keys in itertools.combinations(single if count == 1 else single[:max(count, 8)], count):
        where = fill(list(keys))
        if where is None:
            continue
        taken = [free[key][nodes[name]["master"]][0] for name, key in where.items()]
        (farthest, register, nearest), _ = clusters.reach(taken)
        choices.append((sum(cost(name, key) for name, key in where.items()), keys, where, farthest, register, nearest))
    choices.sort(key=lambda choice: (choice[0], choice[1]))
    print(f"spare_eco: {len(nodes)} spares ({', '.join(f'{n} {m}' for m, n in sorted(need.items()))}) in {count} "
          f"cluster{'s' if count > 1 else ''}; the cheapest choices:")
    print("spare_eco:   clusters        wire to the nets joined (um)   farthest register from a complete free cluster (um)")
    for total, keys, _, farthest, register, _ in choices[:6]:
        print(f"spare_eco:   {' '.join(keys):15s} {total:28.1f}   {farthest:.1f} ({def_name(register)})")
    passing = [choice for choice in choices if choice[3] <= limit]
    if not passing:
        best = min((choice[3] for choice in choices), default=math.inf)
        raise EcoError(f"the new logic takes {len(nodes)} spares in {count} cluster{'s' if count > 1 else ''}, "
                       f"and no choice of clusters keeps "
                       f"every register within {limit:g} um of a complete free cluster (best {best:.1f} um)")
    _, keys, where, _, _, _ = passing[0]
    print(f"spare_eco: clusters {' '.join(keys)} take the new logic")
    return {name: set(free[key][nodes[name]["master"]]) for name, key in where.items()}


def build_patch(new, old, places, mapped, leaves, targets, changed, added, resets, clocks, spare_types, prefix,
                roots=None, clusters=None, cluster_count=1, reach_limit=math.inf, max_fanout=None):
    """Give each mapped gate and new register a free spare and list the patch records.

    Nodes are the mapped gates and the new registers, joined by the mapped
    module's net names: leaf_K for a routed net or a new register's output,
    target_K for the data of a changed or new register, or for the root of a
    group of changed registers. With clusters, the nodes go into the fewest
    clusters that the mix allows. With a fanout limit, a pin joins the nearest
    routed net of its value that has a load to spare.
    """
    roots = roots or []
    free = {}
    for name, master in sorted(old.instances.items()):
        if is_spare(name) and master in spare_types:
            free.setdefault(master, []).append(name)
    leaf_by_name = {leaf.name: leaf for leaf in leaves.values()}
    target_of = {}
    for k, name in enumerate(roots + [name for name in changed + added if not any(name in root.registers for root in roots)]):
        target_of[f"target_{k}"] = name

    nodes = {}
    for master, name, pins in mapped.instances:
        nodes[name] = {"master": master, "pins": {pin: bits[0] for pin, bits in pins.items()}}
    flop_master = [master for master in spare_types if old.cells[master].next_state][0]
    for register in added:
        pins = {"D": [net for net, name in target_of.items() if name == register][0]}
        for leaf in leaves.values():
            if leaf.register == register:
                pins["Q"] = leaf.name
        nodes[register] = {"master": flop_master, "pins": pins}

    # Places of the pins that a target joins: a changed register, or the pins of a root's tree
    def target_points(net):
        target = target_of[net]
        if isinstance(target, Root):
            return [point for item in sorted(target.tree) for point in net_points(old, places, item)]
        return [places.point(target)] if target in changed else []

    # Anchors: the routed nets that a node joins, and the changed registers
    def anchors(name, place):
        points = []
        for net in nodes[name]["pins"].values():
            leaf = leaf_by_name.get(net)
            if leaf is not None and not leaf.register:
                near = [point for item in leaf.nets for point in net_points(old, places, item)]
                if near:
                    points.append(min(near, key=lambda point: distance(point, place)) if place else mean(near))
            elif net in target_of and (isinstance(target_of[net], Root) or target_of[net] in changed):
                near = target_points(net)
                points.append(min(near, key=lambda point: distance(point, place)) if place else mean(near))
        return points

    links = {name: sorted(other for other in nodes if other != name
                          and set(nodes[name]["pins"].values()) & set(nodes[other]["pins"].values()))
             for name in nodes}

    # Clusters of the nodes, where the spares go into as few as the mix allows
    allowed = None
    if clusters is not None:
        ends = {}
        for name in nodes:
            groups = []
            for net in nodes[name]["pins"].values():
                leaf = leaf_by_name.get(net)
                if leaf is not None and not leaf.register:
                    groups.append([point for item in leaf.nets for point in net_points(old, places, item)])
                elif net in target_of:
                    groups.append(target_points(net))
            if name in added:
                groups.append([point for item in resets[name] for point in net_points(old, places, item)])
            ends[name] = groups
        allowed = choose_clusters(nodes, ends, clusters, cluster_count, reach_limit)

    # Wanted places by averaging, then the nearest free spare, most anchored first
    place = {}
    assigned = {}
    while len(assigned) < len(nodes):
        for _ in range(20):
            for name in nodes:
                if name in assigned:
                    continue
                points = anchors(name, place.get(name)) + [place[other] for other in links[name] if other in place]
                if points:
                    place[name] = mean(points)
        waiting = [name for name in nodes if name not in assigned and name in place]
        if not waiting:
            raise EcoError(f"nodes with no place: {[name for name in nodes if name not in assigned]}")
        name = max(waiting, key=lambda item: (len(anchors(item, place[item])), len([o for o in links[item] if o in assigned]), item))
        master = nodes[name]["master"]
        candidates = [spare for spare in free.get(master, []) if allowed is None or spare in allowed[name]]
        if not candidates:
            raise EcoError(f"no free spare {master} is left for {name}")
        spare = min(candidates, key=lambda item: (distance(places.point(item), place[name]), item))
        free[master].remove(spare)
        assigned[name] = spare
        place[name] = places.point(spare)

    # Net names and references
    records = []
    table = []
    new_nets = {}
    gained = {}
    for root in roots:
        records.append(["disconnect", eco_cones.odb_name(root.driver[0]), root.driver[1]])

    def nearest_net(candidates, at):
        def reach(net):
            return min([distance(point, at) for point in net_points(old, places, net)] or [math.inf])
        if max_fanout is not None:
            roomy = [net for net in candidates if len(old.loads.get(net, [])) + gained.get(net, 0) < max_fanout]
            if not roomy:
                raise EcoError(f"every routed net that carries the value of {candidates[0]} has {max_fanout} loads already")
            candidates = roomy
        best = min(candidates, key=lambda net: (reach(net), net))
        gained[best] = gained.get(best, 0) + 1
        return best, reach(best)

    def net_reference(net, at):
        leaf = leaf_by_name.get(net)
        if leaf is not None and leaf.register:
            return f"pin {assigned[leaf.register]} Q", distance(at, places.point(assigned[leaf.register]))
        if leaf is not None:
            best, reach = nearest_net(leaf.nets, at)
            return reference(old, best), reach
        if net in target_of and isinstance(target_of[net], Root):
            return f"net {eco_cones.odb_name(target_of[net].net)}", min(distance(point, at) for point in target_points(net))
        if net not in new_nets:
            new_nets[net] = f"{prefix}n{len(new_nets)}"
            records.append(["net", new_nets[net]])
        ends = [places.point(assigned[other]) for other in nodes if net in nodes[other]["pins"].values()]
        if net in target_of and target_of[net] in changed:
            ends.append(places.point(target_of[net]))
        return f"new {new_nets[net]}", max([distance(point, at) for point in ends] or [0.0])

    for name in sorted(nodes, key=lambda item: assigned[item]):
        spare = assigned[name]
        at = places.point(spare)
        joins = []
        for pin, net in sorted(nodes[name]["pins"].items()):
            if name in added and pin == "Q":
                continue
            ref, reach = net_reference(net, at)
            records.append(["reconnect", spare, pin, ref])
            joins.append((pin, ref.split()[-1] if ref.split()[0] in ("new", "net") else ref, reach))
        function = nodes[name]["master"]
        if name in added:
            for pin, candidates in (("RESET_B", resets[name]), ("CLK", clocks.get(name))):
                if candidates:
                    best, reach = nearest_net(candidates, at)
                    ref = reference(old, best)
                    records.append(["reconnect", spare, pin, ref])
                    joins.append((pin, ref, reach))
            function = f"register {name}"
        table.append((spare, function, joins))

    # Data pins of the changed registers
    for net, register in target_of.items():
        if not isinstance(register, Root) and register in changed:
            ref, _ = net_reference(net, places.point(register))
            records.append(["reconnect", eco_cones.odb_name(register), eco_cones.data_pin(old.cells[old.instances[register]]), ref])
    return records, table, assigned


def open_gate_record(old, places, gate, records, max_loads):
    """Give the record that opens the spares' clock gate: its enable moves to the nearest spare tie-high with a free load.

    Loads that the patch takes off a tie net count as free.
    """
    if gate not in old.instances or "GATE" not in old.cells[old.instances[gate]].directions:
        raise EcoError(f"the routed design has no clock gate {gate} with a GATE pin")
    moved = {}
    for record in records:
        if record[0] == "reconnect":
            net = old.pins.get((record[1].replace("\\", ""), record[2]))
            if net is not None:
                moved[net] = moved.get(net, 0) + 1
    at = places.point(gate)
    ties = []
    for name, master in sorted(old.instances.items()):
        cell = old.cells[master]
        if not is_spare(name) or any(direction == "input" for direction in cell.directions.values()):
            continue
        if len(cell.outputs) != 1 or cell.functions.get(cell.outputs[0], "").strip() != "1":
            continue
        net = old.pins.get((name, cell.outputs[0]))
        loads = len(old.loads.get(net, [])) - moved.get(net, 0) if net else 0
        if net and loads < max_loads:
            ties.append((distance(places.point(name), at), name, cell.outputs[0], net, loads))
    if not ties:
        raise EcoError(f"no spare tie-high has a free load for the GATE pin of {gate}")
    reach, name, pin, net, loads = min(ties)
    print(f"spare_eco: the spares' clock gate {gate} opens on tie-high {name} (net {net}, {loads} loads before, "
          f"{reach:.1f} um from the gate)")
    return ["reconnect", gate, "GATE", f"pin {name} {pin}"], (gate, "clock gate, opened", [("GATE", f"pin {name} {pin}", reach)])


def write_patch(path, records, table, title):
    with open(path, "w") as handle:
        handle.write(f"# {title}\n")
        for spare, function, _ in table:
            if is_spare(spare):
                handle.write(f"spare {spare} {{{function}}}\n")
        for record in records:
            words = [word if " " not in word else "{" + word + "}" for word in record]
            handle.write(" ".join(words) + "\n")


# Check of the patch on the netlist

def patched_module(module, records, added_names):
    """Apply the patch to a copy of the routed netlist module."""
    instances = {name: (master, name, {pin: list(bits) for pin, bits in pins.items()}) for master, name, pins in module.instances}
    new_nets = set()
    driver_pin = {}
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            if pin in netlist.OUTPUT_PINS and len(bits) == 1:
                driver_pin[(name, pin)] = bits[0]
    for record in records:
        if record[0] == "net":
            new_nets.add(record[1])
            continue
        if record[0] == "disconnect":
            instance = record[1].replace("\\", "")
            if instance not in instances or record[2] not in instances[instance][2]:
                raise EcoError(f"the patch disconnects {instance} {record[2]}, which the netlist lacks")
            del instances[instance][2][record[2]]
            driver_pin.pop((instance, record[2]), None)
            continue
        if record[0] != "reconnect":
            continue
        _, instance, pin, ref = record
        instance = instance.replace("\\", "")
        kind, *rest = ref.split()
        if kind in ("new", "port", "net"):
            net = rest[0].replace("\\", "")
        else:
            net = driver_pin[(rest[0].replace("\\", ""), rest[1])]
        if instance not in instances:
            raise EcoError(f"the patch names instance {instance}, which the netlist lacks")
        instances[instance][2][pin] = [net]
        if pin in netlist.OUTPUT_PINS:
            driver_pin[(instance, pin)] = net
    spoiled = netlist.Module(module.name)
    spoiled.ports, spoiled.vectors = module.ports, module.vectors
    spoiled.instances = [(master, added_names.get(name, name), pins) for master, name, pins in instances.values()]
    return spoiled


def opened_gate(patched, cells, gate):
    """Take an opened clock gate for a buffer from its clock to its output.

    The gate counts as open only where its GATE pin ends on a net that a
    tie-high drives, so that the flops behind it see the clock in every cycle.
    """
    for position, (master, name, pins) in enumerate(patched.instances):
        if name != gate:
            continue
        net = pins.get("GATE", [None])[0]
        drivers = [(other_master, other) for other_master, other, other_pins in patched.instances
                   for pin, bits in other_pins.items() if bits == [net] and cells[other_master].direction(pin) == "output"]
        cell = cells[drivers[0][0]] if len(drivers) == 1 else None
        if (cell is None or any(direction == "input" for direction in cell.directions.values())
                or cell.functions.get(cell.outputs[0], "").strip() != "1"):
            raise EcoError(f"the spares' clock gate {gate} is not open: its GATE pin is on net {net}, "
                           f"driven by {[other for _, other in drivers] or 'nothing'}, not by one tie-high")
        buffer = min(item for item, cell in cells.items() if not cell.sequential and len(cell.outputs) == 1
                     and [pin for pin, direction in cell.directions.items() if direction == "input"] == ["A"]
                     and cell.functions.get(cell.outputs[0], "").strip() == "A")
        patched.instances[position] = (buffer, name, {"A": pins["CLK"], cells[buffer].outputs[0]: pins["GCLK"]})
        return
    raise EcoError(f"the patched netlist has no clock gate {gate}")


def check_patch(new, module, records, added_names, args):
    """Simulate the patched netlist against the new one; every register must agree."""
    patched_netlist = patched_module(module, records, added_names)
    if args.open_gate:
        opened_gate(patched_netlist, new.cells, args.open_gate)
    patched = eco_cones.Design("patched", patched_netlist, new.cells, new.held)
    changed, added, _, _, _, _ = simulate(new, patched, args.patterns, args.seed + 1, args.ignore_output)
    return changed + added


# Mapping

def write_library(source, cells, path):
    """Copy a Liberty file with only the given cells."""
    text = open(source).read()
    out = []
    position = 0
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        start = match.start()
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if start < position:
            continue
        out.append(text[position:start])
        if match.group(1) in cells:
            out.append(text[start:end + 1])
        position = end + 1
    out.append(text[position:])
    with open(path, "w") as handle:
        handle.write("".join(out))


def map_cone(args, cone_path, mapped_path, work, liberty=None):
    command = shlex.split(args.map_command) + [f"file={cone_path}", f"out={mapped_path}", f"liberty={liberty or args.map_liberty}",
                                               f"cells={':'.join(args.map_cells)}"]
    with open(os.path.join(work, "map.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(mapped_path):
        raise EcoError(f"the mapping onto spare cells failed, see {work}/map.log")
    modules = netlist.read(mapped_path)
    if "eco_cone" not in modules:
        raise EcoError(f"{mapped_path} has no module eco_cone")
    return modules["eco_cone"]


def check_mapping(mapped, cells, leaves, new_level, targets, mask, spare_types):
    """Simulate the mapped logic from the leaves' values and compare its outputs with the new design."""
    for master, name, _ in mapped.instances:
        if master not in spare_types:
            raise EcoError(f"the mapping used {master} ({name}), which no spare provides")
    design = eco_cones.Design("mapped", mapped, cells, {})
    values = {}
    for leaf in leaves.values():
        values[f"port {leaf.name}"] = leaf.value
    level = design.evaluate(values, mask)
    for k, net in enumerate(targets):
        if level[f"target_{k}"] != new_level[net]:
            raise EcoError(f"the mapped logic differs from the new design at target_{k} ({net})")


# Fitting the mapped logic into clusters of the spare mix

class Fitter:
    """Pack mapped gates onto the spare types of a cluster mix.

    A gate may stand on any spare type that gives its function with inputs
    tied together (a NAND2 on an O21AI with A1 and A2 joined), and a gate that
    alone loads another gate's output may join it on one spare (an inverter
    after a NAND2 on a MUX2 whose select is one input).
    """

    def __init__(self, cells, mix):
        self.cells = cells
        self.mix = mix
        self.compiled = {}
        self.found = {}

    def pins(self, master):
        cell = self.cells[master]
        return [pin for pin, direction in cell.directions.items() if direction == "input"], cell.outputs[0]

    def value(self, master, bits):
        if master not in self.compiled:
            inputs, output = self.pins(master)
            code = eco_cones.compile_function(self.cells[master].functions[output], inputs)
            self.compiled[master] = eval(f"lambda v, M: {code}")
        return self.compiled[master](bits, 1)

    @staticmethod
    def table(function, count):
        return tuple(function([(row >> k) & 1 for k in range(count)]) for row in range(1 << count))

    def forms(self, table, count):
        """Give each spare type that gives a truth table over count variables, with the variable of each of its inputs."""
        key = (table, count)
        if key not in self.found:
            found = []
            for spare in self.mix:
                inputs, _ = self.pins(spare)
                for choice in itertools.product(range(count), repeat=len(inputs)):
                    if self.table(lambda bits: self.value(spare, [bits[k] for k in choice]), count) == table:
                        found.append((spare, choice))
                        break
            self.found[key] = found
        return self.found[key]

    def options(self, gates, outputs):
        """Give the ways to place each gate, and each pair of gates that one spare can take."""
        loads = {}
        for name, master, pins in gates:
            for pin in self.pins(master)[0]:
                loads.setdefault(pins[pin], []).append(name)
        by_name = {gate[0]: gate for gate in gates}
        single = {}
        for name, master, pins in gates:
            inputs, output = self.pins(master)
            table = self.table(lambda bits: self.value(master, bits), len(inputs))
            single[name] = [(spare, {pin: pins[inputs[k]] for pin, k in zip(self.pins(spare)[0], choice)}, pins[output])
                            for spare, choice in self.forms(table, len(inputs))]
        pairs = []
        for name, master, pins in gates:
            inputs, output = self.pins(master)
            net = pins[output]
            if net in outputs or len(loads.get(net, [])) != 1:
                continue
            other, other_master, other_pins = by_name[loads[net][0]]
            other_inputs, other_output = self.pins(other_master)
            variables = sorted({pins[pin] for pin in inputs} | {other_pins[pin] for pin in other_inputs if other_pins[pin] != net})

            def joined(bits):
                values = dict(zip(variables, bits))
                values[net] = self.value(master, [values[pins[pin]] for pin in inputs])
                return self.value(other_master, [values[other_pins[pin]] for pin in other_inputs])

            table = self.table(joined, len(variables))
            for spare, choice in self.forms(table, len(variables)):
                pairs.append(((name, other), spare, {pin: variables[k] for pin, k in zip(self.pins(spare)[0], choice)},
                              other_pins[other_output]))
        return single, pairs

    def match(self, items, clusters):
        """Give each item one of its ways within the spares of that many clusters, or None."""
        slots = [spare for spare in self.mix for _ in range(clusters * self.mix[spare])]
        owner = {}

        def augment(item, seen):
            for slot, spare in enumerate(slots):
                if slot in seen or not any(way[0] == spare for way in items[item]):
                    continue
                seen.add(slot)
                if slot not in owner or augment(owner[slot], seen):
                    owner[slot] = item
                    return True
            return False

        for item in range(len(items)):
            if not augment(item, set()):
                return None
        chosen = {}
        for slot, item in owner.items():
            chosen[item] = [way for way in items[item] if way[0] == slots[slot]][0]
        return [chosen[item] for item in range(len(items))]

    def plan(self, gates, outputs, most=8):
        """Give the fewest clusters that the gates fit, the number of spares and the spares' connections."""
        single, pairs = self.options(gates, outputs)
        best = None
        for count in range(len(pairs) + 1):
            for chosen in itertools.combinations(pairs, count):
                joined = [name for pair in chosen for name in pair[0]]
                if len(joined) != len(set(joined)):
                    continue
                items = [single[name] for name, _, _ in gates if name not in joined] + [[pair[1:]] for pair in chosen]
                if any(not ways for ways in items):
                    continue
                for clusters in range(1, most + 1):
                    if best is not None and (clusters, len(items)) >= best[:2]:
                        break
                    ways = self.match(items, clusters)
                    if ways is not None:
                        best = (clusters, len(items), ways)
                        break
        return best


def weighted_library(source, weights, path):
    """Copy a Liberty file with each named cell's area scaled by its weight."""
    text = open(source).read()
    for cell, weight in weights.items():
        pattern = re.compile(r'(cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{\s*area\s*:\s*)([0-9.eE+-]+)')
        text, count = pattern.subn(lambda found: found.group(1) + f"{float(found.group(2)) * weight:.6g}", text)
        if count != 1:
            raise EcoError(f"cannot find the area of {cell} in {source}")
    with open(path, "w") as handle:
        handle.write(text)


def fit_cone(args, cone_paths, mapped_path, fitted_path, cells, mix):
    """Map the new logic again and again, in each of its forms and with the spare types' areas weighted,
    and keep the mapping that fits the fewest clusters with the fewest spares.

    The search ends after the tries given, or once a mapping fits one
    cluster and a hundred more tries have not saved a spare.
    """
    fitter = Fitter(cells, mix)
    outputs = set(re.findall(r"output wire (\w+)", open(cone_paths[0]).read()))
    weight_steps = (0.2, 0.5, 1.0, 2.0, 5.0, 20.0, 1000.0)
    chooser = random.Random(args.seed)
    library = os.path.join(args.work, "spare_cells_weighted.lib")
    best = None
    for attempt in range(args.mapping_tries):
        cone_path = cone_paths[attempt % len(cone_paths)]
        weights = {spare: 1.0 if attempt < len(cone_paths) else chooser.choice(weight_steps) for spare in mix}
        weighted_library(args.map_liberty, weights, library)
        mapped = map_cone(args, cone_path, mapped_path + ".try", args.work, library)
        gates = [(name, master, {pin: bits[0] for pin, bits in pins.items()}) for master, name, pins in mapped.instances]
        found = fitter.plan(gates, outputs)
        if found is not None and (best is None or found[:2] < best[0][:2]):
            best = (found, mapped, weights, attempt, cone_path)
            os.replace(mapped_path + ".try", mapped_path)
            print(f"spare_eco: mapping {attempt + 1} ({os.path.basename(cone_path)}) fits {found[0]} "
                  f"cluster{'s' if found[0] > 1 else ''} with {found[1]} spares ({len(gates)} gates as mapped)")
        if best is not None and best[0][0] == 1 and attempt >= best[3] + 100:
            break
    if best is None:
        raise EcoError(f"no mapping of the new logic fits the spare mix in {args.mapping_tries} tries")
    (clusters, _, ways), mapped, weights, attempt, cone_path = best
    print(f"spare_eco: kept mapping {attempt + 1} of {os.path.basename(cone_path)}, with the areas weighted as "
          + ", ".join(f"{spare} {weight:g}" for spare, weight in sorted(weights.items())))

    # Write the fitted logic as a module of spare cells
    fitted = netlist.Module("eco_cone")
    fitted.ports, fitted.vectors = mapped.ports, mapped.vectors
    lines = ["// Logic of the ECO on the spare cells of a cluster mix", "", "module eco_cone ("]
    lines.append(",\n".join(f"  {kind} wire {port}" for port, kind in mapped.ports.items()))
    lines += [");", ""]
    nets = sorted({net for spare, pins, output in ways for net in list(pins.values()) + [output]} - set(mapped.ports))
    lines += [f"  wire {net};" for net in nets]
    for k, (spare, pins, output) in enumerate(ways):
        connections = dict(pins)
        connections[fitter.pins(spare)[1]] = output
        fitted.instances.append((spare, f"fit_{k}", {pin: [net] for pin, net in connections.items()}))
        lines.append(f"  {spare} fit_{k} (" + ", ".join(f".{pin}({net})" for pin, net in connections.items()) + ");")
    lines += ["", "endmodule", ""]
    with open(fitted_path, "w") as handle:
        handle.write("\n".join(lines))
    return fitted, clusters


# Main

def run(args):
    cells = eco_cones.read_liberty(args.liberty)
    held = dict((item.split("=")[0], int(item.split("=")[1])) for item in args.hold)
    new = eco_cones.load(args.new, "new", args.top, cells, held)
    module = netlist.read(args.old)[args.top]
    old = eco_cones.Design("routed", module, cells, held)
    places = Places(args.old_def)
    spare_types = sorted(args.map_cells + [args.flop])

    start = time.time()
    changed, added, new_level, old_level, mask, values = simulate(new, old, args.patterns, args.seed, args.ignore_output)
    print(f"spare_eco: simulated both netlists on {args.patterns} random patterns ({time.time() - start:.1f} s)")
    print(f"spare_eco: changed registers: {' '.join(changed) or 'none'}")
    print(f"spare_eco: new registers: {' '.join(added) or 'none'}")
    if not changed and not added:
        raise EcoError("nothing changed")
    for register in added:
        if new.instances[register] != args.flop.replace("sdfrbpq", "dfrbpq"):
            raise EcoError(f"new register {register} is a {new.instances[register]}, which no spare flop replaces")

    # Targets: data pins of changed and new registers, or the roots that groups of them share,
    # and equals of the new registers' resets
    roots = find_roots(new, old, changed, new_level) if args.root_targets else []
    rooted = {name for root in roots for name in root.registers}
    targets = [new.pins[(root.registers[0], eco_cones.data_pin(new.cells[new.instances[root.registers[0]]]))] for root in roots]
    targets += [new.pins[(name, eco_cones.data_pin(new.cells[new.instances[name]]))] for name in changed + added if name not in rooted]
    index = signature_index(old, old_level, mask, args.patterns, {net for root in roots for net in root.tree})
    resets = {}
    clocks = {}
    for name in added:
        value = new_level[new.pins[(name, "RESET_B")]]
        if value not in index:
            raise EcoError(f"the reset of {name} has no equal net in the routed design")
        resets[name] = sorted(index[value])
        clock = new_level[new.pins[(name, "CLK")]]
        spare_clocks = {old_level[old.pins[(spare, "CLK")]] for spare in old.registers if is_spare(spare)}
        if args.open_gate:
            # The spare flops keep their clock, which the patch opens in every cycle
            gate = args.open_gate
            if gate not in old.instances or not {"CLK", "GCLK"} <= set(old.cells[old.instances[gate]].directions):
                raise EcoError(f"the routed design has no clock gate {gate}")
            if spare_clocks != {old_level[old.pins[(gate, "GCLK")]]}:
                raise EcoError(f"not every spare flop is clocked behind {gate}")
            if old_level[old.pins[(gate, "CLK")]] != clock:
                raise EcoError(f"the clock of {gate} differs from that of {name}")
        elif spare_clocks != {clock}:
            # Spare flops behind a gate of their own take the register's clock from a routed net
            if clock not in index:
                raise EcoError(f"the spare flops' clock differs from that of {name}, and no routed net carries it")
            clocks[name] = sorted(index[clock])
    cone = Cone(new, new_level, index, mask, added)
    cone_path = os.path.join(args.work, "cone.v")
    mapped_path = os.path.join(args.work, "cone_mapped.v")
    outputs = []
    for net in targets:
        found = restructure(cone, new, old, old_level, values, net, added, args.candidates)
        if found is not None:
            print(f"spare_eco: {net} is written from at most three routed nets for each value of the new registers")
            outputs.append(found)
        else:
            print(f"spare_eco: {net} is copied from the new netlist")
            outputs.append(cone.net(net))
    write_cone(cone_path, cone, outputs)
    leaves = cone.leaves
    print(f"spare_eco: the new logic copies {cone.gates} gates of the new netlist and reads {len(leaves)} nets of the routed design")
    for leaf in leaves.values():
        what = f"register {leaf.register}" if leaf.register else \
            f"{'complement of ' if leaf.inverted else ''}{len(leaf.nets)} routed nets, such as {leaf.nets[0]}"
        print(f"spare_eco:   {leaf.name}: {what}")

    # Map the new logic onto the spare mix
    clusters = None
    cluster_count = 1
    if args.cluster_mix:
        mix = check_spares.parse_mix(args.cluster_mix)
        if mix is None or any(master not in mix for master in spare_types):
            raise EcoError(f"--cluster-mix {args.cluster_mix} does not name every spare type")
        fitted_path = os.path.join(args.work, "cone_fitted.v")
        forms = [cone_path] + shannon_cones(cone_path, cone, outputs)
        mapped, cluster_count = fit_cone(args, forms, mapped_path, fitted_path, cells,
                                         {master: mix[master] for master in args.map_cells})
        clusters = Clusters(places, args.lef, args.cell_liberty, mix)
    else:
        mapped = map_cone(args, cone_path, mapped_path, args.work)
    check_mapping(mapped, cells, leaves, new_level, targets, mask, args.map_cells)
    counts = {}
    for master, _, _ in mapped.instances:
        counts[master] = counts.get(master, 0) + 1
    print(f"spare_eco: mapped onto {len(mapped.instances)} spare gates: "
          + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))

    records, table, assigned = build_patch(new, old, places, mapped, leaves, targets, changed, added, resets, clocks, spare_types, args.prefix,
                                           roots, clusters, cluster_count, args.reach_limit, args.max_fanout)
    if args.open_gate:
        record, row = open_gate_record(old, places, args.open_gate, records, args.tie_loads)
        records.append(record)
        table.append(row)

    # Reach from every register to a complete free cluster, before and after the change
    if clusters is not None:
        (before, register, nearest), free = clusters.reach([])
        print(f"spare_eco: reach before the change: {free} complete free clusters, farthest register "
              f"{def_name(register)} at {before:.1f} um from cluster {nearest}")
        (after, register, nearest), free = clusters.reach(assigned.values())
        state = "ok" if after <= args.reach_limit else "FAIL"
        print(f"spare_eco: reach after the change: {free} complete free clusters, farthest register "
              f"{def_name(register)} at {after:.1f} um from cluster {nearest}, limit {args.reach_limit:g} um  {state}")
        if after > args.reach_limit:
            raise EcoError(f"after the change a register lies {after:.1f} um from a complete free cluster, "
                           f"over the limit of {args.reach_limit:g} um")
    return new, old, module, records, table, assigned, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="routed netlist to patch")
    parser.add_argument("--old-def", required=True, help="routed DEF, for the places of cells")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--patch", required=True, help="patch file to write for the layout stage")
    parser.add_argument("--work", required=True, help="folder for the cone and its mapping")
    parser.add_argument("--map-command", required=True, help="command that maps a Verilog module onto given cells")
    parser.add_argument("--map-liberty", required=True, help="Liberty file written with only the spare cells")
    parser.add_argument("--map-cells", nargs="+", required=True, help="combinational cell types of the spare mix")
    parser.add_argument("--flop", default="sg13g2_sdfrbpq_1", help="spare flip-flop type")
    parser.add_argument("--cell-liberty", required=True, help="the kit's Liberty file that --map-liberty is cut from")
    parser.add_argument("--prefix", default="eco13_")
    parser.add_argument("--hold", action="append", default=[], help="input held constant, as PORT=0 or PORT=1")
    parser.add_argument("--ignore-output", action="append", default=[], help="output ports left out of the comparison")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--candidates", type=int, default=48, help="routed nets tried for each cofactor")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--root-targets", action="store_true",
                        help="drive the root net that changed registers of one new next state share, in place of their data pins")
    parser.add_argument("--open-gate", metavar="INSTANCE",
                        help="spares' clock gate that the patch opens on a tie-high, so that new registers keep their spare clock")
    parser.add_argument("--tie-loads", type=int, default=8, help="most loads of a tie net, for --open-gate")
    parser.add_argument("--cluster-mix", metavar="MIX",
                        help="master=count,... of one cluster: map the new logic into as few clusters as the mix allows")
    parser.add_argument("--mapping-tries", type=int, default=400, help="mappings tried with --cluster-mix")
    parser.add_argument("--lef", nargs="+", default=[], help="technology and cell LEFs, for --cluster-mix")
    parser.add_argument("--max-fanout", type=int, help="most loads of a routed net that the patch joins")
    parser.add_argument("--reach-limit", type=float, default=math.inf, metavar="UM",
                        help="farthest a register may lie from a complete free cluster after the change")
    parser.add_argument("--selftest", action="store_true", help="spoil the patch and see the check fail")
    args = parser.parse_args()
    if args.cluster_mix and not args.lef:
        parser.error("--cluster-mix needs --lef")

    try:
        os.makedirs(args.work, exist_ok=True)
        write_library(args.cell_liberty, set(args.map_cells), args.map_liberty)
        new, old, module, records, table, assigned, added = run(args)

        # Table of the spares taken into use
        print("spare_eco: spare                                function                 nets joined (distance to the nearest pin, um)")
        for spare, function, joins in table:
            joined = ", ".join(f"{pin} {net} {reach:.1f}" for pin, net, reach in joins)
            print(f"spare_eco: {spare:<36s} {function:<24s} {joined}")

        # Simulate the patched netlist against the new one
        added_names = {assigned[register]: register for register in added}
        left = check_patch(new, module, records, added_names, args)
        if left:
            raise EcoError(f"the patched netlist still differs from the new one at {left}")
        print(f"spare_eco: the patched netlist equals the new one at every register and output on {args.patterns} random patterns")

        if args.selftest:
            misses = 0
            reconnects = [k for k, record in enumerate(records) if record[0] == "reconnect" and record[3].startswith("pin ")]
            data = [k for k, record in enumerate(records) if record[0] == "reconnect" and record[2] == "D"
                    and record[1].replace("\\", "") in old.registers and not is_spare(record[1])]
            spoils = {"an input moved to another routed net": reconnects[0]}
            if data:
                spoils["a register's data pin left on its old net"] = data[-1]
            for k, record in enumerate(records):
                if record[0] == "disconnect":
                    spoils[f"the old driver {record[1]} left on its root net"] = k
                elif args.open_gate and record[0] == "reconnect" and record[1] == args.open_gate:
                    spoils["the spares' clock gate left closed"] = k
            for label, position in spoils.items():
                spoiled = [list(record) for record in records]
                if label.startswith("an input"):
                    other = [record[3] for record in records if record[0] == "reconnect" and record[3].startswith("pin ")
                             and record[3] != spoiled[position][3]]
                    spoiled[position][3] = other[0] if other else "port scan_en"
                else:
                    del spoiled[position]
                try:
                    left = check_patch(new, module, spoiled, added_names, args)
                except (EcoError, eco_cones.PatchError) as error:
                    left = [str(error)]
                if left:
                    print(f"spare_eco selftest: {label} is found: {left[:3]}")
                else:
                    print(f"spare_eco selftest: {label} was not found")
                    misses += 1
            print("spare_eco selftest: " + ("FAIL" if misses else "PASS, every spoiled patch fails the check"))
            sys.exit(1 if misses else 0)

        write_patch(args.patch, records, table, f"Spare ECO patch of {args.top}")
        print(f"spare_eco: wrote {args.patch}: {sum(1 for record in records if record[0] == 'net')} new nets, "
              f"{sum(1 for record in records if record[0] == 'reconnect')} reconnected pins, "
              f"{sum(1 for spare, _, _ in table if is_spare(spare))} spares")
    except (EcoError, eco_cones.PatchError) as error:
        print(f"spare_eco: ERROR {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
