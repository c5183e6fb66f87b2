#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of one level"""

import argparse
import copy
import gzip
import json
import random
import re
import subprocess
import sys
from pathlib import Path

SIMULATION_BITS = 4096
UNNAMED = re.compile(r"^_\d+_$")


def progress(text):
    print(f"eco_diff: {text}", flush=True)


def fail(text):
    print(f"eco_diff: error, {text}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_liberty(paths):
    """{cell: {"functions": {pin: text}, "clocks": set, "sequential": bool}} of the standard cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([A-Za-z0-9_]+)", chunk).group(1)
            body = chunk
            sequential = re.search(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body, re.M) is not None
            gate = "clock_gating_integrated_cell" in body
            sequential |= gate
            functions = {}
            clocks = set()
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body, re.M):
                pin_body = body[pin.end():pin.end() + 4000]
                pin_body = pin_body.split("timing ()")[0].split("internal_power ()")[0]
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin_body, re.M)
                if function:
                    functions[pin.group(1)] = function.group(1)
                if re.search(r"^\s*clock\s*:\s*true", pin_body, re.M):
                    clocks.add(pin.group(1))
            cells[name] = {"functions": functions, "clocks": clocks, "sequential": sequential, "gate": gate}
    if not cells:
        fail("no cell was read from the Liberty files")
    return cells


def compile_function(text, mask):
    """Turn a Liberty function into a Python function of a dict of bit vectors."""
    expression = text.strip()
    if expression in ("0", "1"):
        value = mask if expression == "1" else 0
        return lambda values: value, []
    pins = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_~&|^() \t]", python):
        fail(f"cannot read the Liberty function {text}")
    code = compile(python, text, "eval")
    return (lambda values: eval(code, {}, values) & mask), pins


class Netlist:
    """One synthesized level, read through Yosys's JSON writer."""

    def __init__(self, label, path, top, liberty, liberty_files, work):
        self.path = path
        self.liberty = liberty
        json_path = Path(work) / f"{label}.json"
        script = "".join(f"read_liberty -lib -overwrite {name}; " for name in liberty_files)
        script += f"read_verilog -defer {path}; hierarchy -top {top}; write_json {json_path}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys could not read {path}: {result.stderr.strip()[-400:]}")
        with open(json_path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = {}
        self.drivers = {}
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            offset = port.get("offset", 0)
            for index, bit in enumerate(port["bits"]):
                label = name if width == 1 else f"{name}[{index + offset}]"
                if port["direction"] == "input":
                    self.inputs[label] = bit
                    self.drivers[bit] = ("port", label)
                elif port["direction"] == "output":
                    self.outputs[label] = bit
                else:
                    fail(f"{path}: port {name} is {port['direction']}, which the patch cannot take")
        for name, cell in module["cells"].items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            pins = {}
            pin_directions = {}
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    fail(f"{path}: the direction of {kind} pin {pin} is unknown")
                for index, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{index}]"
                    pins[label] = bit
                    pin_directions[label] = directions[pin]
            directions = pin_directions
            self.cells[name] = {"type": kind, "pins": pins, "directions": directions}
            for pin, bit in pins.items():
                if directions[pin] == "output" and isinstance(bit, int):
                    if bit in self.drivers:
                        fail(f"{path}: net {bit} has two drivers")
                    self.drivers[bit] = ("cell", name, pin)

    def combinational(self, name):
        info = self.liberty.get(self.cells[name]["type"])
        return info is not None and not info["sequential"] and bool(info["functions"])

    def leaf_key(self, bit):
        """Name of a net that starts a cone, or None for a net driven by logic."""
        if not isinstance(bit, int):
            return ("constant", bit)
        driver = self.drivers.get(bit)
        if driver is None:
            return ("open",)
        if driver[0] == "port":
            return ("port", driver[1])
        if self.combinational(driver[1]):
            return None
        return ("pin", driver[1], driver[2])

    def endpoints(self):
        """{key: net} for every input of a register, gate, macro or output port."""
        found = {}
        for name, cell in self.cells.items():
            if self.combinational(name):
                continue
            for pin, bit in cell["pins"].items():
                if cell["directions"][pin] == "input":
                    found[("pin", name, pin)] = bit
        for label, bit in self.outputs.items():
            found[("port", label)] = bit
        return found

    def clock_pins(self, name):
        info = self.liberty.get(self.cells[name]["type"])
        return info["clocks"] if info else set()

    def rename(self, old_name, new_name):
        cell = self.cells.pop(old_name)
        self.cells[new_name] = cell
        for pin, bit in cell["pins"].items():
            if cell["directions"][pin] == "output" and isinstance(bit, int):
                self.drivers[bit] = ("cell", new_name, pin)


class Signatures:
    """Structural numbers of nets, shared by both netlists, with buffers taken as wires."""

    def __init__(self):
        self.numbers = {}

    def number(self, key):
        return self.numbers.setdefault(key, len(self.numbers))

    def of(self, netlist, bit, memo):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = netlist.leaf_key(current)
            if leaf is not None:
                memo[current] = self.number(("leaf",) + leaf)
                stack.pop()
                continue
            _, name, pin = netlist.drivers[current]
            cell = netlist.cells[name]
            function = netlist.liberty[cell["type"]]["functions"][pin]
            inputs = sorted((p, b) for p, b in cell["pins"].items() if cell["directions"][p] == "input")
            waiting = [b for _, b in inputs if b not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            if function.strip() == "A" and len(inputs) == 1:
                memo[current] = memo[inputs[0][1]]
            else:
                memo[current] = self.number((function, tuple((p, memo[b]) for p, b in inputs)))
            stack.pop()
        return memo[bit]


class Simulator:
    """Bit-parallel evaluation of one netlist's logic from values at the cone starts."""

    def __init__(self, netlist, mask):
        self.netlist = netlist
        self.mask = mask
        self.compiled = {}

    def function(self, kind, pin):
        key = (kind, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.netlist.liberty[kind]["functions"][pin], self.mask)[0]
        return self.compiled[key]

    def value(self, bit, leaves, memo):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.netlist.leaf_key(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    memo[current] = self.mask if leaf[1] == "1" else 0
                else:
                    memo[current] = leaves(leaf)
                stack.pop()
                continue
            _, name, pin = self.netlist.drivers[current]
            cell = self.netlist.cells[name]
            inputs = {p: b for p, b in cell["pins"].items() if cell["directions"][p] == "input"}
            waiting = [b for b in inputs.values() if b not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = self.function(cell["type"], pin)({p: memo[b] for p, b in inputs.items()})
            stack.pop()
        return memo[bit]


def support(netlist, bit):
    """Cone start keys and combinational cells behind a net."""
    leaves = set()
    cells = set()
    stack = [bit]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.leaf_key(current)
        if leaf is not None:
            if leaf[0] != "constant":
                leaves.add(leaf)
            continue
        _, name, _ = netlist.drivers[current]
        cells.add(name)
        cell = netlist.cells[name]
        stack.extend(b for p, b in cell["pins"].items() if cell["directions"][p] == "input")
    return leaves, cells


def random_leaf(width):
    cache = {}

    def leaf(key):
        if key not in cache:
            cache[key] = random.Random(repr(key)).getrandbits(width)
        return cache[key]
    return leaf


def write_blif(netlist, path, ends, names):
    """Write the cones of some endpoints as a BLIF model whose inputs and outputs carry shared names."""
    cells = set()
    for bit in ends.values():
        cells |= support(netlist, bit)[1]
    covers = {}
    nets = {}

    def net(bit):
        leaf = netlist.leaf_key(bit)
        if leaf is not None and leaf[0] != "constant":
            return names[leaf]
        if leaf is not None:
            return "one" if leaf[1] == "1" else "zero"
        return f"w{bit}"

    with open(path, "w") as handle:
        handle.write(".model cones\n")
        handle.write(".inputs " + " ".join(sorted(set(names[key] for key in names if key[0] != "end"))) + "\n")
        handle.write(".outputs " + " ".join(names[("end",) + key] for key in sorted(ends)) + "\n")
        handle.write(".names one\n1\n.names zero\n")
        for name in sorted(cells):
            cell = netlist.cells[name]
            functions = netlist.liberty[cell["type"]]["functions"]
            for pin, bit in cell["pins"].items():
                if cell["directions"][pin] != "output" or not isinstance(bit, int):
                    continue
                key = (cell["type"], pin)
                if key not in covers:
                    function, inputs = compile_function(functions[pin], 1)
                    rows = []
                    for row in range(1 << len(inputs)):
                        values = {input_pin: (row >> index) & 1 for index, input_pin in enumerate(inputs)}
                        if function(values):
                            rows.append("".join(str(values[input_pin]) for input_pin in inputs) + (" 1" if inputs else "1"))
                    covers[key] = (inputs, rows)
                inputs, rows = covers[key]
                handle.write(".names " + " ".join([net(cell["pins"].get(p, "0")) for p in inputs] + [net(bit)]) + "\n")
                handle.write("".join(row + "\n" for row in rows))
        for key in sorted(ends):
            handle.write(f".names {net(ends[key])} {names[('end',) + key]}\n1 1\n")
        handle.write(".end\n")


def prove_equal(old, new, old_ends, new_ends, work):
    """Prove the cones of the endpoints equal in pairs with ABC's cec; return the keys that it shows to differ."""
    keys = sorted(old_ends)
    differing = []
    while keys:
        names = {}
        for key in keys:
            names[("end",) + key] = f"e{len(names)}"
            for netlist, ends in ((old, old_ends), (new, new_ends)):
                for leaf in support(netlist, ends[key])[0]:
                    names.setdefault(leaf, f"i{len(names)}")
        write_blif(old, Path(work) / "base.blif", {key: old_ends[key] for key in keys}, names)
        write_blif(new, Path(work) / "patched.blif", {key: new_ends[key] for key in keys}, names)
        result = subprocess.run(["yosys-abc", "-c", f"cec -T 600 {work}/base.blif {work}/patched.blif"],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        if "Networks are equivalent" in output:
            return differing
        found = re.search(r"Verification failed for at least \d+ outputs?:\s*((?:e\d+\s*)+)", output)
        if not found:
            fail(f"cec gave no verdict: {output.strip()[-600:]}")
        by_name = {value: key[1:] for key, value in names.items() if key[0] == "end"}
        for name in found.group(1).split():
            differing.append(by_name[name])
            keys.remove(by_name[name])
    return differing


def clock_source(netlist, bit):
    """Port or clock gate that drives a clock net, through buffers and inverters."""
    for _ in range(64):
        driver = netlist.drivers.get(bit)
        if driver is None:
            return None
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, pin = driver
        cell = netlist.cells[name]
        info = netlist.liberty.get(cell["type"])
        if info and info["gate"]:
            return ("gate", name)
        if not netlist.combinational(name):
            return None
        inputs = [b for p, b in cell["pins"].items() if cell["directions"][p] == "input"]
        if len(inputs) != 1:
            return None
        bit = inputs[0]
    return None


def loads_map(netlist):
    """{net: [(cell, pin)]} of every cell input."""
    loads = {}
    for name, cell in netlist.cells.items():
        for pin, bit in cell["pins"].items():
            if cell["directions"][pin] == "input" and isinstance(bit, int):
                loads.setdefault(bit, []).append((name, pin))
    return loads


def fanout(netlist, loads, bit):
    """Nets and endpoints that a net reaches through logic."""
    ports = {}
    for label, port_bit in netlist.outputs.items():
        ports.setdefault(port_bit, []).append(label)
    nets = set()
    ends = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        ends |= {("port", label) for label in ports.get(current, [])}
        for name, pin in loads.get(current, []):
            cell = netlist.cells[name]
            if netlist.combinational(name):
                stack.extend(b for p, b in cell["pins"].items() if cell["directions"][p] == "output" and isinstance(b, int))
            else:
                ends.add(("pin", name, pin))
    return nets, ends


def match_unnamed(old, new):
    """Give the patched netlist's unnamed registers the names of the base's, matched by kind, clock and input logic."""
    def unnamed(netlist):
        return sorted(name for name in netlist.cells if UNNAMED.match(name) and not netlist.combinational(name))

    mask = (1 << SIMULATION_BITS) - 1
    random_value = random_leaf(SIMULATION_BITS)

    def leaf(key):
        return random_value(("pin", "unnamed", key[2]) if key[0] == "pin" and UNNAMED.match(key[1]) else key)

    def key(netlist, name, memo):
        cell = netlist.cells[name]
        clocks = netlist.clock_pins(name)
        simulator = Simulator(netlist, mask)
        inputs = tuple(sorted((pin, simulator.value(bit, leaf, memo)) for pin, bit in cell["pins"].items()
                              if cell["directions"][pin] == "input" and pin not in clocks))
        sources = tuple(clock_source(netlist, cell["pins"][pin]) for pin in sorted(clocks) if pin in cell["pins"])
        return (cell["type"], sources, inputs)

    def reach(netlist, name):
        cell = netlist.cells[name]
        ends = set()
        loads = loads_map(netlist)
        for pin, bit in cell["pins"].items():
            if cell["directions"][pin] == "output" and isinstance(bit, int):
                ends |= fanout(netlist, loads, bit)[1]
        return frozenset(("unnamed",) if end[0] == "pin" and UNNAMED.match(end[1]) else end for end in ends)

    mapping = {}
    for pairing in (key, lambda netlist, name, memo: (netlist.cells[name]["type"], reach(netlist, name))):
        groups = {}
        old_memo = {}
        new_memo = {}
        for name in unnamed(old):
            if name not in mapping.values():
                groups.setdefault(pairing(old, name, old_memo), ([], []))[0].append(name)
        for name in unnamed(new):
            if name not in mapping:
                groups.setdefault(pairing(new, name, new_memo), ([], []))[1].append(name)
        for old_names, new_names in groups.values():
            if len(old_names) == 1 and len(new_names) == 1:
                mapping[new_names[0]] = old_names[0]
    # Pair what is left in each group by the nearest input functions, since
    # the ECO may have changed them
    groups = {}
    for netlist, side in ((old, 0), (new, 1)):
        for name in unnamed(netlist):
            if name not in (mapping.values() if side == 0 else mapping):
                groups.setdefault((netlist.cells[name]["type"], reach(netlist, name)), ([], []))[side].append(name)
    old_memo = {}
    new_memo = {}
    for old_names, new_names in groups.values():
        if len(old_names) != len(new_names):
            continue
        pairs = sorted((sum((a ^ b).bit_count() for (_, a), (_, b) in zip(key(old, o, old_memo)[2], key(new, n, new_memo)[2])), o, n)
                       for o in old_names for n in new_names)
        for _, old_name, new_name in pairs:
            if old_name not in mapping.values() and new_name not in mapping:
                mapping[new_name] = old_name
    left = [name for name in unnamed(old) if name not in mapping.values()] + [name for name in unnamed(new) if name not in mapping]
    if left:
        fail(f"unnamed registers {left} cannot be paired between the base and the patched netlist")
    for new_name, old_name in mapping.items():
        if old_name in new.cells and old_name not in mapping:
            new.rename(old_name, f"{old_name}patched")
    for new_name in mapping:
        new.rename(new_name, f"{new_name}unnamed")
    for new_name, old_name in mapping.items():
        new.rename(f"{new_name}unnamed", old_name)
        progress(f"unnamed register {new_name} of the patched netlist is {old_name} of the base")
    return mapping


def rectify(old, new, targets, old_ends, new_ends, leaf, mask, old_values, new_values):
    """[(base net, new net, nets reached, endpoints reached)] whose replacement gives changed endpoints their new function."""
    old_simulator = Simulator(old, mask)
    new_simulator = Simulator(new, mask)
    known = set(old_values.values())
    old_cells = set()
    new_cells = set()
    for key in targets:
        old_cells |= support(old, old_ends[key])[1]
        new_cells |= support(new, new_ends[key])[1]
    old_bits = sorted({bit for name in old_cells for pin, bit in old.cells[name]["pins"].items()
                       if old.cells[name]["directions"][pin] == "output" and isinstance(bit, int)})
    new_loads = loads_map(new)
    old_loads = loads_map(old)
    fresh = []
    for name in new_cells:
        for pin, bit in new.cells[name]["pins"].items():
            if new.cells[name]["directions"][pin] == "output" and isinstance(bit, int):
                if new_simulator.value(bit, leaf, new_values) not in known:
                    fresh.append((-len(fanout(new, new_loads, bit)[1] & targets), bit))
    found = []
    covered = set()
    for _, y in sorted(fresh):
        if covered >= targets:
            break
        value = new_values[y]
        for _, x in sorted(((old_values[x] ^ value).bit_count(), x) for x in old_bits)[:3]:
            nets, ends = fanout(old, old_loads, x)
            if not ends & targets - covered:
                continue
            memo = {bit: known_value for bit, known_value in old_values.items() if bit not in nets}
            memo[x] = value
            if all(old_simulator.value(old_ends[end], leaf, memo) == new_simulator.value(new_ends[end], leaf, new_values)
                   for end in ends if end in new_ends):
                if not any(nets & other for _, _, other, _ in found):
                    found.append((x, y, nets, ends))
                    covered |= ends & targets
                break
    return found


def copy_cones(new, roots, new_values, index, keep):
    """Cells of the patched netlist behind the roots, and {net: base net} where a copy stops at a net the base has."""
    cells = set()
    cuts = {}
    stack = list(roots)
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit not in keep and new_values.get(bit) in index:
            cuts[bit] = index[new_values[bit]]
            continue
        leaf_key = new.leaf_key(bit)
        if leaf_key is not None:
            if leaf_key[0] not in ("pin", "port"):
                fail(f"a cone reaches {leaf_key}, which the patch cannot tie")
            cuts[bit] = ("leaf", leaf_key)
            continue
        _, name, _ = new.drivers[bit]
        cells.add(name)
        cell = new.cells[name]
        stack.extend(b for p, b in cell["pins"].items() if cell["directions"][p] == "input")
    return cells, cuts


def support_nets(netlist, bit):
    """Every net behind a net, up to the cone starts."""
    nets = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        if current in nets or not isinstance(current, int):
            continue
        nets.add(current)
        if netlist.leaf_key(current) is None:
            _, name, _ = netlist.drivers[current]
            cell = netlist.cells[name]
            stack.extend(b for p, b in cell["pins"].items() if cell["directions"][p] == "input")
    return nets


def patched_model(old, new, chosen, copies, cone_cells, cuts, new_ends, registers):
    """The base netlist with the patch applied, to be proved against the patched netlist."""
    model = copy.copy(old)
    model.cells = {name: dict(cell, pins=dict(cell["pins"])) for name, cell in old.cells.items()}
    model.drivers = dict(old.drivers)
    model.outputs = dict(old.outputs)
    bits = [b for cell in list(old.cells.values()) + list(new.cells.values()) for b in cell["pins"].values() if isinstance(b, int)]
    next_bit = [max(bits + list(old.inputs.values()) + list(new.inputs.values())) + 1]
    translated = {}
    register_outputs = {}

    def fresh():
        next_bit[0] += 1
        return next_bit[0]

    def bit_of(bit):
        if bit in cuts:
            cut = cuts[bit]
            if isinstance(cut, tuple):
                key = cut[1]
                return model.inputs[key[1]] if key[0] == "port" else register_outputs.get((key[1], key[2])) or model.cells[key[1]]["pins"][key[2]]
            return cut
        if not isinstance(bit, int):
            return bit
        if bit not in translated:
            translated[bit] = fresh()
        return translated[bit]

    for name in registers:
        cell = new.cells[name]
        pins = {}
        for pin, bit in cell["pins"].items():
            if cell["directions"][pin] == "output":
                pins[pin] = register_outputs[(name, pin)] = fresh()
                model.drivers[pins[pin]] = ("cell", name, pin)
            else:
                pins[pin] = "x"
        model.cells[name] = dict(cell, pins=pins)
    for name in cone_cells:
        cell = new.cells[name]
        pins = {pin: bit_of(bit) for pin, bit in cell["pins"].items()}
        model.cells[f"patch{name}"] = dict(cell, pins=pins)
        for pin, bit in pins.items():
            if cell["directions"][pin] == "output":
                model.drivers[bit] = ("cell", f"patch{name}", pin)
    for x, y, _, _ in chosen:
        for name, cell in old.cells.items():
            for pin, bit in cell["pins"].items():
                if bit == x and cell["directions"][pin] == "input":
                    model.cells[name]["pins"][pin] = bit_of(y)
        for label, bit in old.outputs.items():
            if bit == x:
                model.outputs[label] = bit_of(y)
    for key in copies:
        if key[0] == "pin":
            model.cells[key[1]]["pins"][key[2]] = bit_of(new_ends[key])
        else:
            model.outputs[key[1]] = bit_of(new_ends[key])
    return model


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed base")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty files of macros, for pin directions")
    parser.add_argument("--work", required=True, help="folder for the JSON netlists")
    parser.add_argument("--out", required=True, help="patch file to write")
    arguments = parser.parse_args()
    Path(arguments.work).mkdir(parents=True, exist_ok=True)

    liberty = read_liberty(arguments.liberty)
    progress(f"read {len(liberty)} cells from {len(arguments.liberty)} Liberty files")
    every_liberty = arguments.liberty + arguments.macro_liberty
    old = Netlist("base", arguments.old, arguments.top, liberty, every_liberty, arguments.work)
    new = Netlist("patched", arguments.new, arguments.top, liberty, every_liberty, arguments.work)
    progress(f"base netlist {arguments.old}: {len(old.cells)} cells")
    progress(f"patched netlist {arguments.new}: {len(new.cells)} cells")

    # Pair the unnamed registers, then hold every register, gate, macro and
    # port of the base to its kind
    match_unnamed(old, new)
    for name, cell in new.cells.items():
        if new.combinational(name) or name not in old.cells or UNNAMED.match(name) and old.combinational(name):
            continue
        if old.cells[name]["type"] != cell["type"]:
            fail(f"{name} is {old.cells[name]['type']} in the base and {cell['type']} in the patched netlist")
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        fail("the ports differ, and a frozen level keeps its ports")

    # Compare each endpoint by structure, then by simulation
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    signatures = Signatures()
    old_memo = {}
    new_memo = {}
    mask = (1 << SIMULATION_BITS) - 1
    leaf = random_leaf(SIMULATION_BITS)
    old_simulator = Simulator(old, mask)
    new_simulator = Simulator(new, mask)
    old_values = {}
    new_values = {}
    changed = []
    unproved = []
    for key in sorted(new_ends):
        new_bit = new_ends[key]
        if key not in old_ends:
            changed.append((key, "added"))
            continue
        old_bit = old_ends[key]
        if signatures.of(old, old_bit, old_memo) == signatures.of(new, new_bit, new_memo):
            continue
        if old_simulator.value(old_bit, leaf, old_values) != new_simulator.value(new_bit, leaf, new_values):
            changed.append((key, "differs"))
        else:
            unproved.append(key)
    progress(f"{len(new_ends)} endpoints, {len(changed)} changed in simulation, "
             f"{len(unproved)} restructured with equal simulation, which cec must prove")
    if unproved:
        differing = prove_equal(old, new, {key: old_ends[key] for key in unproved},
                                {key: new_ends[key] for key in unproved}, arguments.work)
        changed += [(key, "differs") for key in differing]
        progress(f"cec proves {len(unproved) - len(differing)} restructured endpoints equal, {len(differing)} differ")
    removed = sorted(name for name in old.cells if name not in new.cells and not old.combinational(name))
    progress(f"{len(changed)} endpoints changed")
    for key, words in changed:
        progress(f"  {'/'.join(key[1:])} {words}")
    for name in removed:
        progress(f"  {name} removed")

    # Clock pins keep their source
    for key, words in changed:
        if key[0] == "pin" and key[2] in new.clock_pins(key[1]) and words == "differs":
            fail(f"the clock of {key[1]} changes, which the patch cannot take")

    # Replace nets of the base where one new net gives many changed endpoints
    # their new function, then copy the cones of the others. Each copy stops
    # at nets that the base already has.
    for bit in old.drivers:
        old_simulator.value(bit, leaf, old_values)
    for bit in new.drivers:
        new_simulator.value(bit, leaf, new_values)
    targets = {key for key, words in changed if words == "differs" and not (key[0] == "pin" and key[2] in new.clock_pins(key[1]))}
    chosen = rectify(old, new, targets, old_ends, new_ends, leaf, mask, old_values, new_values)
    covered = set()
    changing = set()
    for x, y, nets, ends in chosen:
        covered |= ends & targets
        changing |= nets
        progress(f"net {x} of the base takes the new function of net {y}, for {len(ends & targets)} changed endpoints")
    copies = [key for key, words in changed if key not in covered and not (key[0] == "pin" and key[2] in new.clock_pins(key[1]))]
    roots = [y for _, y, _, _ in chosen] + [new_ends[key] for key in copies]
    registers = sorted({key[1] for key, words in changed if words == "added" and key[0] == "pin"})
    for name in registers:
        if not new.cells[name]["type"].startswith("DFF"):
            fail(f"{name} is a new {new.cells[name]['type']}, and the patch adds only flops")

    # Prove the patched base equal to the patched netlist at every endpoint
    # that the patch reaches. A net of the base that only simulates like a
    # net of the cone (a rare condition, say) fails the proof, and the cones
    # are then copied again without it.
    distrusted = set()
    for attempt in range(1, 6):
        index = {}
        for bit in sorted(old_values, key=lambda bit: (old.leaf_key(bit) is None, str(bit))):
            constant = old_values[bit] in (0, mask) and old.leaf_key(bit) is None and not old.liberty[
                old.cells[old.drivers[bit][1]]["type"]]["functions"][old.drivers[bit][2]].strip() in ("0", "1")
            if bit not in changing and bit not in distrusted and not constant:
                index.setdefault(old_values[bit], bit)
        cone_cells, cuts = copy_cones(new, roots, new_values, index, {y for _, y, _, _ in chosen})
        model = patched_model(old, new, chosen, copies, cone_cells, cuts, new_ends, registers)
        model_ends = model.endpoints()
        proved = sorted(({key for key, _ in changed} | {end for _, _, _, ends in chosen for end in ends}) & set(model_ends) & set(new_ends))
        proved = [key for key in proved if not (key[0] == "pin" and key[2] in new.clock_pins(key[1]))]
        differing = prove_equal(model, new, {key: model_ends[key] for key in proved},
                                {key: new_ends[key] for key in proved}, arguments.work)
        if not differing:
            break
        used = {cut for cut in cuts.values() if isinstance(cut, int)}
        suspects = set()
        for key in differing:
            suspects |= {bit for bit in support_nets(model, model_ends[key]) if bit in used}
        progress(f"proof attempt {attempt}: {len(differing)} endpoints differ, {len(suspects)} cone inputs taken from the base are dropped")
        if not suspects - distrusted:
            fail(f"the patched base differs from the patched netlist at {len(differing)} endpoints, the first {differing[0]}")
        distrusted |= suspects
    else:
        fail("the patched base still differs from the patched netlist after five attempts")
    progress(f"cec proves the patched base equal to the patched netlist at {len(proved)} endpoints")

    # Write the patch as one Tcl list a line
    net_names = {}

    def line(*words):
        for word in words:
            if re.search(r"[{}\\\s]", word):
                fail(f"the name {word} cannot be written as a Tcl word")
        return " ".join(f"{{{word}}}" if re.search(r"[$\[\];\"]", word) else word for word in words) + "\n"

    def net(bit):
        if not isinstance(bit, int):
            fail(f"a cone pin is tied to {bit} without a tie cell")
        return net_names.setdefault(bit, f"n{bit}")

    with open(arguments.out, "w") as handle:
        handle.write(f"# Written by flow/common/eco_diff.py from {arguments.old} and {arguments.new}\n")
        for name in registers:
            cell = new.cells[name]
            clock_pin = next(iter(new.clock_pins(name)))
            source = clock_source(new, cell["pins"][clock_pin])
            if source is None:
                fail(f"the clock of the new register {name} comes from neither a port nor a clock gate")
            handle.write(line("register", name, cell["type"], source[0], source[1]))
        for name in removed:
            handle.write(line("removed", name, old.cells[name]["type"]))
        for name in sorted(cone_cells):
            cell = new.cells[name]
            pins = [word for pin, bit in sorted(cell["pins"].items()) for word in (pin, net(bit))]
            handle.write(line("cell", name, cell["type"], *pins))
        for bit, old_bit in sorted(cuts.items()):
            key = old_bit[1] if isinstance(old_bit, tuple) else old.leaf_key(old_bit)
            if key is None:
                _, name, pin = old.drivers[old_bit]
                key = ("driver", name, pin)
            elif key[0] in ("constant", "open"):
                fail(f"cone input {bit} is {key}, which the patch cannot tie")
            handle.write(line("leaf", net(bit), *key))
        for x, y, _, _ in chosen:
            _, name, pin = old.drivers[x]
            handle.write(line("rectify", net(y), name, pin))
        for key in copies:
            handle.write(line("endpoint", net(new_ends[key]), *key))
    progress(f"wrote {arguments.out}: {len(registers)} new registers, {len(removed)} removed, "
             f"{len(cone_cells)} cone cells, {len(cuts)} cone inputs, {len(chosen)} nets replaced, {len(copies)} endpoints")

if __name__ == "__main__":
    main()
