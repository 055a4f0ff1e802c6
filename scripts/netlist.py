"""Structural Verilog reader for placed and routed netlists"""

import os
import re
import shlex
import subprocess
import time

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|([{}(),.;])")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []

    def port_bits(self, name):
        msb, lsb = self.vectors.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, mark = match.groups()
        if escaped is not None:
            yield escaped
        elif word is not None:
            yield re.sub(r"\s+", "", word)
        elif constant is not None:
            yield constant
        else:
            yield mark


def expand(module, word):
    # Turn a port or wire name, a bit or a part select into single bits
    part = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", word)
    if part:
        name, msb, lsb = part.group(1), int(part.group(2)), int(part.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]
    if word in module.vectors:
        return module.port_bits(word)
    constant = re.fullmatch(r"(\d+)'b([01xXzZ_]+)", word)
    if constant:
        bits = constant.group(2).replace("_", "")
        return [f"1'b{bit}" for bit in bits.rjust(int(constant.group(1)), bits[0] if bits[0] in "xXzZ" else "0")]
    return [word]


def read(path):
    """Read every module of a netlist into Module objects."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        name = re.match(r"\s*\\?(\S+?)\s*[(;]", body).group(1)
        module = Module(name)
        statements = body.split(";")[1:]

        # Declarations first, so that buses expand
        for statement in statements:
            found = re.match(r"\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            if not found:
                continue
            kind, msb, lsb, names = found.groups()
            for item in re.findall(r"\\\S+|[\w$]+", names):
                item = item.lstrip("\\")
                if msb is not None:
                    module.vectors[item] = (int(msb), int(lsb))
                if kind != "wire":
                    module.ports[item] = kind

        # Instances and assigns
        for statement in statements:
            words = list(tokens(statement + " "))
            if not words or words[0] in ("input", "output", "inout", "wire"):
                continue
            if words[0] == "assign":
                module.instances.append(("assign", f"assign_{len(module.instances)}",
                                         {"A": expand(module, words[2]), "X": expand(module, words[1])}))
                continue
            if len(words) < 3 or words[2] != "(":
                continue
            cell, instance = words[0], words[1]
            pins = {}
            position = 3
            while position < len(words):
                if words[position] == "." and position + 2 < len(words):
                    pin = words[position + 1]
                    depth = 0
                    bits = []
                    position += 2
                    while position < len(words):
                        word = words[position]
                        if word == "(":
                            depth += 1
                        elif word == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        elif word not in "{},":
                            bits += expand(module, word)
                        position += 1
                    pins[pin] = bits
                position += 1
            module.instances.append((cell, instance, pins))
        modules[name] = module
    return modules


def pin_bits(modules, cell, pin, bits):
    """Name each bit of an instance pin, such as scan_in[3], from its module's port."""
    if cell in modules and len(bits) > 1:
        return list(zip(modules[cell].port_bits(pin), bits))
    if len(bits) > 1:
        return [(f"{pin}[{len(bits) - 1 - k}]", bit) for k, bit in enumerate(bits)]
    return [(pin, bits[0])] if bits else []


def is_output(modules, cell, pin):
    if cell in modules:
        return modules[cell].ports.get(re.sub(r"\[\d+\]$", "", pin)) == "output"
    return re.sub(r"\[\d+\]$", "", pin) in OUTPUT_PINS


def connectivity(modules, module):
    """Map each net to its loads and each instance pin bit to its net."""
    loads = {}
    nets = {}
    for cell, instance, pins in module.instances:
        for pin, bits in pins.items():
            for name, net in pin_bits(modules, cell, pin, bits):
                nets[(instance, name)] = net
                if not is_output(modules, cell, name):
                    loads.setdefault(net, []).append((cell, instance, name))
    return loads, nets


# Kit models for four-state simulation of a netlist
KIT = "$PDK_ROOT/ihp-sg13g2/libs.ref"
MODELS = ["+define+FUNCTIONAL",
          f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
          f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
          f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
          f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]


def simulate(work, name, files, plusargs, command, top, verdict):
    """Write the argument file, run the simulator command on it and judge the log."""
    os.makedirs(work, exist_ok=True)
    arguments = os.path.join(work, f"{name}.f")
    log = os.path.join(work, f"{name}.log")
    with open(arguments, "w") as handle:
        handle.write("\n".join(MODELS + files + plusargs) + "\n")
    command = command.format(args=arguments, top=top)
    print(f"Simulating {top}; log {log}")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(os.path.expandvars(command)),
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    lines = [line.rstrip() for line in open(log)]
    shown = [line for line in lines if not line.startswith("  ")]
    for line in shown[:80]:
        print(f"  {line}")
    if len(shown) > 80:
        print(f"  ... {len(shown) - 80} more lines in the log")
    print(f"Simulation took {time.time() - start:.1f} s, exit {status}")
    return status == 0 and f"{verdict} PASS" in lines and f"{verdict} FAIL" not in lines
