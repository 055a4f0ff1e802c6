#!/usr/bin/env python3
# Routing of two DEFs by layer

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="technology LEF with the via definitions")
parser.add_argument("--touched", required=True, help="file of the nets that the patch touches, one a line")
parser.add_argument("start")
parser.add_argument("final")
args = parser.parse_args()


# Read the cut layers and the layers of each via of a LEF
def lef_vias(path):
    cuts = set()
    vias = {}
    layer = None
    via = None
    for line in open(path):
        words = line.split()
        keyword = words[0].upper() if words else ""
        if len(words) >= 2 and keyword == "LAYER" and via is None:
            layer = words[1]
        elif layer and keyword == "TYPE" and words[1:2] == ["CUT"]:
            cuts.add(layer)
        elif len(words) >= 2 and keyword == "VIA":
            via = words[1]
            vias[via] = []
        elif via and len(words) >= 2 and keyword == "LAYER":
            vias[via].append(words[1])
        elif keyword == "END" and via and words[1:2] == [via]:
            via = None
        elif keyword == "END" and layer and words[1:2] == [layer]:
            layer = None
    return cuts, vias


# Split a via's layers into its cut layer and its metal layers
def via_layers(layers, cuts):
    layers = list(dict.fromkeys(layers))
    cut = [layer for layer in layers if layer in cuts]
    if len(cut) != 1:
        sys.exit(f"compare: a via has the layers {layers}")
    return cut[0], [layer for layer in layers if layer not in cuts]


# Split a DEF into its sections and the nets of its NETS section
def read_def(path):
    sections = {}
    nets = {}
    current = None
    lines = []
    net = None
    for line in open(path):
        words = line.split()
        if current is None and words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES"):
            current = words[0]
            lines = []
            continue
        if current is not None and words[:2] == ["END", current]:
            sections[current] = "".join(lines)
            current = None
            continue
        if current == "NETS":
            if line.startswith("    - "):
                net = words[1]
                nets[net] = []
            nets[net].append(line)
        elif current is not None:
            lines.append(line)
    for name, text in nets.items():
        nets[name] = "".join(text)
    return sections, nets


# Read the layers of the VIAS section's generated vias
def def_vias(text):
    vias = {}
    for match in re.finditer(r"- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", text):
        vias[match.group(1)] = list(match.group(2, 3, 4))
    return vias


# List the shapes of one net's routing as (layer, kind, text) entries
def net_shapes(text, vias):
    shapes = []
    routing = text.split(" + ROUTED ", 1)
    if len(routing) < 2:
        return shapes
    for statement in re.split(r"\n\s+NEW ", routing[1].rstrip().rstrip(";")):
        tokens = re.findall(r"\([^)]*\)|\S+", statement)
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                points.append(token)
            elif token == "RECT":
                shapes.append((layer, "wire", " ".join([points[-1], "RECT", tokens[index + 1]])))
                index += 1
            elif token in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                if token != "TAPER":
                    index += 1
            elif token in vias:
                shapes.append((via_layers(vias[token], cuts)[0], "via", f"{points[-1]} {token}"))
            else:
                sys.exit(f"compare: cannot read '{token}' in: {statement.strip()}")
            index += 1
        for first, second in zip(points, points[1:]):
            shapes.append((layer, "wire", f"{first} {second}"))
    return shapes


cuts, vias = lef_vias(args.lef)
start_sections, start_nets = read_def(args.start)
final_sections, final_nets = read_def(args.final)
vias.update(def_vias(start_sections.get("VIAS", "")))
vias.update(def_vias(final_sections.get("VIAS", "")))
touched = {line.strip() for line in open(args.touched) if line.strip()}
print(f"compare: {len(start_nets)} nets in {args.start}, {len(final_nets)} in {args.final}, {len(touched)} touched")

# Hold the other sections to the start
failures = []
for section in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
    if start_sections.get(section) != final_sections.get(section):
        failures.append(f"the {section} section differs")

# Count each layer's shapes and the nets whose routing changed
# A via is counted on its cut layer, and changes the metal above and below.
start_counts = Counter()
final_counts = Counter()
removed = Counter()
added = Counter()
rerouted = []
for name in sorted(set(start_nets) | set(final_nets)):
    before = Counter(net_shapes(start_nets.get(name, ""), vias))
    after = Counter(net_shapes(final_nets.get(name, ""), vias))
    for (layer, kind, _), count in before.items():
        start_counts[layer, kind] += count
    for (layer, kind, _), count in after.items():
        final_counts[layer, kind] += count
    if before != after:
        rerouted.append(name)
        for (layer, kind, _), count in (before - after).items():
            removed[layer, kind] += count
        for (layer, kind, _), count in (after - before).items():
            added[layer, kind] += count
untouched = [name for name in rerouted if name not in touched]
if untouched:
    failures.append(f"{len(untouched)} untouched nets changed, such as {untouched[:5]}")

# Print the table by layer
print(f"{'layer':<10} {'kind':<5} {'start':>8} {'final':>8} {'removed':>8} {'added':>8}")
keys = sorted(set(start_counts) | set(final_counts), key=lambda key: (key[1], key[0]))
for key in keys:
    print(f"{key[0]:<10} {key[1]:<5} {start_counts[key]:>8} {final_counts[key]:>8} {removed[key]:>8} {added[key]:>8}")
cut_metals = {}
for layers in vias.values():
    cut, metals = via_layers(layers, cuts)
    cut_metals.setdefault(cut, set()).update(metals)
changed = set()
for layer, kind in list(removed) + list(added):
    changed.add(layer)
    if kind == "via":
        changed.update(cut_metals[layer])
changed = sorted(changed)
print(f"compare: {len(rerouted)} nets rerouted: {' '.join(rerouted)}")
print(f"compare: layers changed: {' '.join(changed) if changed else 'none'}")
if failures:
    for failure in failures:
        print(f"compare: FAIL, {failure}")
    sys.exit(1)
print("compare: every other net and section is as in the start")
