#!/usr/bin/env python3
# Reset assertion check
#
# A synchronized reset asserts between clock edges. A register that the reset
# does not set to a constant must therefore not read it, nor anything that
# changes with it between edges, or its bits can split at the edge after the
# reset asserts. This reads a flattened gate-level netlist in Yosys JSON and
# lists every such register.

import argparse
import collections
import json
import re
import sys

X = None
COMBINATIONAL = {
    "$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_",
    "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_",
}
CLOCK_PORTS = {"C", "rclk", "wclk"}
LATCH_GATE = "E"


def fail(message):
    print(f"reset_check: FAIL, {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", required=True,
                        help="an active-low reset net that asserts between edges")
    parser.add_argument("--macro", action="append", default=[],
                        help="a black-box cell type, read as a register")
    return parser.parse_args()


def flop_kind(cell_type):
    """Return the family, sync reset ports, async reset ports and enable of a flop type."""
    if re.fullmatch(r"\$_DLATCH_[PN]_", cell_type):
        return "DLATCH", {}, {}, None
    match = re.fullmatch(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE)_([PN]+)([01]?)([PN]?)_", cell_type)
    if not match:
        return None
    family, polarities, value, enable = match.groups()
    sync_ports, async_ports, enable_port = {}, {}, None
    if family == "DFF" and value:
        async_ports["R"] = polarities[1]
    elif family == "DFFE" and value:
        async_ports["R"] = polarities[1]
        enable_port = ("E", enable)
    elif family == "DFFE":
        enable_port = ("E", polarities[1])
    elif family in ("SDFF", "SDFFE", "SDFFCE"):
        sync_ports["R"] = polarities[1]
        if family != "SDFF":
            enable_port = ("E", enable)
    elif family in ("DFFSR", "DFFSRE"):
        async_ports["S"] = polarities[1]
        async_ports["R"] = polarities[2]
        if family == "DFFSRE":
            enable_port = ("E", polarities[3])
    return family, sync_ports, async_ports, enable_port


def main():
    arguments = parse_arguments()
    print(f"reset_check: reading {arguments.netlist}")
    try:
        with open(arguments.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the netlist: {error}")
    module = design.get("modules", {}).get(arguments.top)
    if module is None:
        fail(f"the netlist has no module {arguments.top}")

    # name every bit after its shortest net name
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if bit not in names or len(label) < len(names[bit]):
                    names[bit] = label

    # find the reset nets
    reset_of = {}
    for reset in arguments.reset:
        net = module["netnames"].get(reset)
        if net is None or len(net["bits"]) != 1 or not isinstance(net["bits"][0], int):
            fail(f"no single-bit net {reset} in {arguments.top}")
        reset_of[net["bits"][0]] = reset

    # split the cells into gates and registers
    driver = {}
    registers = {}
    for cell_name, cell in module["cells"].items():
        cell_type = cell["type"]
        directions = cell.get("port_directions", {})
        if cell_type in COMBINATIONAL:
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            driver[bit] = cell_name
        elif flop_kind(cell_type) or cell_type in arguments.macro:
            registers[cell_name] = cell
        else:
            fail(f"cell {cell_name} has the unsupported type {cell_type}")
    if not registers:
        fail("the netlist has no registers")
    print(f"reset_check: {len(driver)} gate outputs, {len(registers)} registers, resets {', '.join(arguments.reset)}")

    # registers with an asynchronous reset change between edges
    async_outputs = {}
    for cell_name, cell in registers.items():
        kind = flop_kind(cell["type"])
        if kind and kind[2]:
            for bit in cell["connections"]["Q"]:
                if isinstance(bit, int):
                    async_outputs[bit] = [cell["connections"][port][0] for port in kind[2]]

    # collect the resets that reach a bit between edges
    memo = {}

    def reaches(start):
        if not isinstance(start, int):
            return frozenset()
        if start in memo:
            return memo[start]
        found = set()
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in memo:
                found |= memo[bit]
                continue
            if bit in reset_of:
                found.add(reset_of[bit])
            if bit in async_outputs:
                stack.extend(async_outputs[bit])
            cell_name = driver.get(bit)
            if cell_name is not None:
                cell = module["cells"][cell_name]
                for port, bits in cell["connections"].items():
                    if cell["port_directions"][port] == "input":
                        stack.extend(bits)
        memo[start] = frozenset(found)
        return memo[start]

    # evaluate a bit in three values with one reset asserted
    def evaluate(start, reset_bit, values):
        if start in ("0", "1"):
            return int(start)
        if not isinstance(start, int):
            return X
        if start in values:
            return values[start]
        if start == reset_bit:
            values[start] = 0
            return 0
        cell_name = driver.get(start)
        if cell_name is None:
            values[start] = X
            return X
        cell = module["cells"][cell_name]
        pins = {port: bits[0] for port, bits in cell["connections"].items()}
        operand = {port: evaluate(bit, reset_bit, values) for port, bit in pins.items()
                   if cell["port_directions"][port] == "input"}
        values[start] = gate(cell["type"], operand)
        return values[start]

    flagged = collections.defaultdict(list)
    for cell_name, cell in registers.items():
        kind = flop_kind(cell["type"])
        connections = cell["connections"]
        data_ports = [port for port, bits in connections.items()
                      if cell["port_directions"][port] == "input" and port not in CLOCK_PORTS
                      and not (kind and kind[0] == "DLATCH" and port == LATCH_GATE)
                      and not (kind and (port in kind[1] or port in kind[2]))]
        sync_ports = list(kind[1]) if kind else []
        resets = set()
        for port in data_ports + sync_ports:
            for bit in connections[port]:
                resets |= reaches(bit)
        for reset in sorted(resets):
            reset_bit = next(bit for bit, name in reset_of.items() if name == reset)
            if kind and set_by_reset(kind, connections, reset_bit, evaluate):
                continue
            output = connections.get("Q", [None])[0]
            label = names.get(output, cell_name) if kind else f"{cell_name} ({cell['type']})"
            flagged[reset].append(label)

    # report by register
    if not flagged:
        print(f"reset_check: PASS, no register reads an asserting reset that does not set it "
              f"({len(registers)} registers)")
        return 0
    for reset, labels in sorted(flagged.items()):
        groups = collections.Counter(re.sub(r"\[\d+\]$", "", label) for label in labels)
        for register, count in sorted(groups.items()):
            print(f"reset_check: {register} ({count} bits) reads {reset} between edges")
    total = sum(len(labels) for labels in flagged.values())
    print(f"reset_check: FAIL, {total} register bits read an asserting reset that does not set them")
    return 1


def gate(cell_type, operand):
    a, b, c, d, s = (operand.get(port, X) for port in ("A", "B", "C", "D", "S"))

    def inv(value):
        return X if value is X else 1 - value

    def both(left, right):
        if left == 0 or right == 0:
            return 0
        return 1 if left == 1 and right == 1 else X

    def either(left, right):
        if left == 1 or right == 1:
            return 1
        return 0 if left == 0 and right == 0 else X

    def differ(left, right):
        return X if left is X or right is X else left ^ right

    def select(low, high, choose):
        if choose is X:
            return low if low == high else X
        return high if choose else low

    table = {
        "$_BUF_": lambda: a, "$_NOT_": lambda: inv(a),
        "$_AND_": lambda: both(a, b), "$_NAND_": lambda: inv(both(a, b)),
        "$_OR_": lambda: either(a, b), "$_NOR_": lambda: inv(either(a, b)),
        "$_XOR_": lambda: differ(a, b), "$_XNOR_": lambda: inv(differ(a, b)),
        "$_ANDNOT_": lambda: both(a, inv(b)), "$_ORNOT_": lambda: either(a, inv(b)),
        "$_MUX_": lambda: select(a, b, s), "$_NMUX_": lambda: inv(select(a, b, s)),
        "$_AOI3_": lambda: inv(either(both(a, b), c)), "$_OAI3_": lambda: inv(both(either(a, b), c)),
        "$_AOI4_": lambda: inv(either(both(a, b), both(c, d))),
        "$_OAI4_": lambda: inv(both(either(a, b), either(c, d))),
    }
    return table[cell_type]()


def set_by_reset(kind, connections, reset_bit, evaluate):
    """Tell whether the register takes a constant at every edge while the reset is asserted."""
    family, sync_ports, async_ports, enable_port = kind
    values = {}

    def active(port, polarity):
        value = evaluate(connections[port][0], reset_bit, values)
        if value is X:
            return X
        return value == (1 if polarity == "P" else 0)

    for port, polarity in list(sync_ports.items()) + list(async_ports.items()):
        if active(port, polarity) is True:
            if family == "SDFFCE" and enable_port and active(*enable_port) is not True:
                return False
            return True
    # take the register's other resets as released
    values = {}
    for port, polarity in list(sync_ports.items()) + list(async_ports.items()):
        bit = connections[port][0]
        if bit != reset_bit:
            values[bit] = 1 if polarity == "N" else 0
    if enable_port and active(*enable_port) is not True:
        return False
    return evaluate(connections["D"][0], reset_bit, values) is not X


if __name__ == "__main__":
    sys.exit(main())
