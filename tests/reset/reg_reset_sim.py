#!/usr/bin/env python3
# Register access against core reset

import argparse
import json
import random
import sys
import time

TOP = "saa_reg_core"
CLOCK = "core_clk"
CORE_RESET = "core_rst_n"

ACCESS_BOUND = 400
RELEASE_BOUND = 100
TAIL_CYCLES = 16
FIRST_OFFSET = -12
PIN_CYCLES = (2, 10)
EXHAUSTIVE_BITS = 7
RANDOM_MIXES = 12
CONTROL_WIDTH = 2

ADDRESS_WINDOWS = 0x002
ADDRESS_EGRESS = 0x003
ADDRESS_COMMAND = 0x010
ADDRESS_RANGE = 0x011
ADDRESS_MAP = 0x040
EGRESS_CREDITS = 16

GATES = {
    "$_BUF_": "{A}",
    "$_NOT_": "1 ^ {A}",
    "$_AND_": "{A} & {B}",
    "$_NAND_": "1 ^ ({A} & {B})",
    "$_OR_": "{A} | {B}",
    "$_NOR_": "1 ^ ({A} | {B})",
    "$_XOR_": "{A} ^ {B}",
    "$_XNOR_": "1 ^ {A} ^ {B}",
    "$_ANDNOT_": "{A} & (1 ^ {B})",
    "$_ORNOT_": "{A} | (1 ^ {B})",
    "$_MUX_": "({B} if {S} else {A})",
    "$_NMUX_": "1 ^ ({B} if {S} else {A})",
}

# active level and value of the reset of each flop type
FLOPS = {
    "$_DFF_P_": None,
    "$_DFF_PN0_": (0, 0),
    "$_DFF_PN1_": (0, 1),
    "$_DFF_PP0_": (1, 0),
    "$_DFF_PP1_": (1, 1),
}

# reset fields of the environment: name, width, control
ENVIRONMENT_RESET = (
    ("request_valid", 1, True),
    ("cfg_ack", 1, True),
    ("cfg_ready", 1, True),
    ("init_done", 1, True),
    ("front_count", 8, False),
    ("top_count", 8, False),
    ("windows", 32, False),
    ("credit", 5, False),
    ("draining", 1, False),
)

FAMILIES = ("local read", "local write", "front read", "front write")


class CheckFailure(Exception):
    def __init__(self, kind, message):
        super().__init__(message)
        self.kind = kind


def fail(message):
    print(f"reg_reset_check: FAIL, {message}")
    sys.exit(1)


# Netlist

class Unit:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"cannot read the netlist {path}: {error}")
        module = design.get("modules", {}).get(TOP)
        if module is None:
            fail(f"the netlist holds no module {TOP}")

        self.inputs = []
        self.outputs = []
        sources = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.inputs.append(name)
                for index, bit in enumerate(port["bits"]):
                    sources[bit] = ("port", name, index)
            elif port["direction"] == "output":
                self.outputs.append((name, port["bits"]))
            else:
                fail(f"port {name} has direction {port['direction']}")
        for name in (CLOCK, CORE_RESET, "reg_rst_n", "request", "request_write", "request_addr",
                     "request_wdata", "cfg_ack", "cfg_rdata", "cfg_ready", "init_done",
                     "windows_closed", "credit_count", "draining"):
            if name not in self.inputs:
                fail(f"{TOP} has no input {name}")
        self.output_index = {name: index for index, (name, _) in enumerate(self.outputs)}
        for name in ("acknowledge", "response_data", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"):
            if name not in self.output_index:
                fail(f"{TOP} has no output {name}")
        clock_bit = module["ports"][CLOCK]["bits"][0]

        # sort the cells into flops and gates
        flops = []
        gates = []
        for cell_name in sorted(module["cells"]):
            cell = module["cells"][cell_name]
            kind = cell["type"]
            if kind in FLOPS:
                if cell["connections"]["C"] != [clock_bit]:
                    fail(f"flop {cell_name} is not clocked by {CLOCK}")
                flops.append(cell)
            elif kind in GATES:
                gates.append(cell)
            else:
                fail(f"cell type {kind} of {cell_name} is not supported")
        if not flops:
            fail("the netlist holds no flop")
        for cell in flops:
            bit = cell["connections"]["Q"][0]
            if bit in sources:
                fail("a flop output is driven twice")
            sources[bit] = ("flop",)

        # order the gates from their inputs
        for cell in gates:
            output = cell["connections"]["Y"][0]
            if output in sources:
                fail(f"net {output} is driven twice")
            sources[output] = ("gate",)
        consumers = {}
        waiting = []
        ready = []
        for position, cell in enumerate(gates):
            operands = {bit for port, bits in cell["connections"].items() if port != "Y"
                        for bit in bits if isinstance(bit, int)}
            for bit in operands:
                if bit not in sources:
                    fail(f"net {bit} has no driver")
                if sources[bit] == ("gate",):
                    consumers.setdefault(bit, []).append(position)
            waiting.append(sum(1 for bit in operands if sources[bit] == ("gate",)))
            if waiting[position] == 0:
                ready.append(position)
            if clock_bit in operands:
                fail(f"{CLOCK} reaches logic other than flop clocks")
        order = []
        while ready:
            position = ready.pop()
            order.append(gates[position])
            for consumer in consumers.get(gates[position]["connections"]["Y"][0], []):
                waiting[consumer] -= 1
                if waiting[consumer] == 0:
                    ready.append(consumer)
        if len(order) != len(gates):
            fail("the netlist has a combinational loop")

        # name every flop from the wires that hold its output
        names = {}
        for wire, net in sorted(module["netnames"].items()):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    rank = (net.get("hide_name", 0), "." in wire, len(wire), wire)
                    if bit not in names or rank < names[bit][0]:
                        names[bit] = (rank, wire, index, len(net["bits"]))
        self.flop_names = []
        self.flop_control = []
        for cell in flops:
            bit = cell["connections"]["Q"][0]
            _, wire, index, width = names[bit]
            self.flop_names.append(wire if width == 1 else f"{wire}[{index}]")
            self.flop_control.append(width <= CONTROL_WIDTH)
        self.flop_count = len(flops)
        self.gate_count = len(gates)

        # write the evaluation as straight-line code
        def net(bit):
            if bit == "0" or bit == "1":
                return bit
            if not isinstance(bit, int):
                fail(f"the netlist holds an undefined constant ({bit!r})")
            return f"n{bit}"

        lines = ["def evaluate(q, ports):"]
        for name in self.inputs:
            if name == CLOCK:
                continue
            lines.append(f"    p = ports[{name!r}]")
            for index, bit in enumerate(module["ports"][name]["bits"]):
                lines.append(f"    n{bit} = (p >> {index}) & 1")
        quoted = ", ".join(net(cell["connections"]["Q"][0]) for cell in flops)
        lines.append(f"    ({quoted},) = q")
        for cell in order:
            operands = {port: net(bits[0]) for port, bits in cell["connections"].items() if port != "Y"}
            lines.append(f"    {net(cell['connections']['Y'][0])} = {GATES[cell['type']].format(**operands)}")
        # Treat the asynchronous reset of the request synchronizer as
        # synchronous. reg_rst_n stays high once the accesses start.
        following = []
        for cell in flops:
            data = net(cell["connections"]["D"][0])
            reset = FLOPS[cell["type"]]
            if reset is None:
                following.append(data)
            else:
                level, value = reset
                active = net(cell["connections"]["R"][0])
                if level == 0:
                    following.append(f"({data} if {active} else {value})")
                else:
                    following.append(f"({value} if {active} else {data})")
        lines.append(f"    following = [{', '.join(following)}]")
        values = []
        for name, bits in self.outputs:
            terms = [f"({net(bit)} << {index})" for index, bit in enumerate(bits)]
            values.append(" | ".join(terms) if terms else "0")
        lines.append(f"    return following, ({', '.join(values)},)")
        namespace = {}
        exec(compile("\n".join(lines), "saa_reg_core_netlist", "exec"), namespace)
        self.evaluate = namespace["evaluate"]


# Accesses

class Access:
    def __init__(self, label, family, write, address, wdata, gap, hold):
        self.label = label
        self.family = family
        self.local = address in (ADDRESS_WINDOWS, ADDRESS_EGRESS)
        self.write = write
        self.address = address
        self.wdata = wdata
        self.gap = gap
        self.hold = hold
        self.rise = None
        self.ack_cycle = None
        self.ack_value = None
        self.value = None
        self.lower = None
        self.done = None
        self.answers = []

    def copy(self):
        other = Access.__new__(Access)
        other.__dict__.update(self.__dict__)
        other.answers = list(self.answers)
        return other

    def describe(self):
        kind = "write" if self.write else "read"
        return f"{self.label} {kind} of 0x{self.address:03x}"


def make_access(rng, label, family):
    if family is None:
        family = rng.choice(FAMILIES)
    write = family.endswith("write")
    if family.startswith("local"):
        address = rng.choice((ADDRESS_WINDOWS, ADDRESS_EGRESS))
    else:
        address = rng.choice((ADDRESS_COMMAND, ADDRESS_RANGE, ADDRESS_MAP + rng.randrange(64)))
    return Access(label, family, write, address, rng.getrandbits(32), rng.randint(1, 6), rng.randint(2, 6))


# Per-cycle values of the environment

# Values outside reset never equal the reset values (0 closed windows, 16
# credits), so that a read of a register in reset can be told apart.
class Draws:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.windows = []
        self.credit = []
        self.draining = []
        self.token = []
        self.used = set()

    def extend(self, edge):
        while len(self.token) <= edge:
            self.windows.append(self.rng.getrandbits(32) or 1)
            self.credit.append(self.rng.randrange(EGRESS_CREDITS))
            self.draining.append(self.rng.getrandbits(1))
            token = self.rng.getrandbits(32)
            while token in self.used:
                token = self.rng.getrandbits(32)
            self.used.add(token)
            self.token.append(token)


# Unit and environment together

class Bench:
    def __init__(self, unit, rng):
        self.unit = unit
        self.q = [rng.getrandbits(1) for _ in range(unit.flop_count)]
        self.env = {
            "request_valid": 0, "request_write": 0, "request_addr": 0, "request_wdata": 0,
            "cfg_ack": 0, "cfg_rdata": 0, "ack_fields": (0, 0, 0),
            "cfg_ready": 0, "init_done": 0, "front_count": 0, "top_count": 0,
            "windows": 0, "credit": EGRESS_CREDITS, "draining": 0,
        }
        self.front_init = 8
        self.top_init = 8
        self.reg_rst_n = 0
        self.draws = None
        self.cycle = 0
        self.settled = False
        self.history = []
        self.last_cfg_valid = 0
        self.reset_shown = 0
        self.accesses = []
        self.following = 0
        self.current = None
        self.owner = None
        self.state = "idle"
        self.count = 0
        self.request = 0
        self.trace = None

    def clone(self):
        other = Bench.__new__(Bench)
        other.__dict__.update(self.__dict__)
        other.q = list(self.q)
        other.env = dict(self.env)
        other.history = list(self.history)
        other.accesses = [access.copy() for access in self.accesses]
        return other

    def load(self, accesses):
        self.accesses = list(accesses)
        self.following = 0
        self.state = "gap"
        self.count = self.accesses[0].gap

    # drive the unit's inputs for the current cycle
    def ports(self, core_rst_n):
        env = self.env
        access = self.accesses[self.current] if self.current is not None else None
        return {
            CORE_RESET: core_rst_n,
            "reg_rst_n": self.reg_rst_n,
            "request": self.request,
            "request_write": access.write if access else 0,
            "request_addr": access.address if access else 0,
            "request_wdata": access.wdata if access else 0,
            "cfg_ack": env["cfg_ack"],
            "cfg_rdata": env["cfg_rdata"],
            "cfg_ready": env["cfg_ready"],
            "init_done": env["init_done"],
            "windows_closed": env["windows"],
            "credit_count": env["credit"],
            "draining": env["draining"],
        }

    # step the front, the init and the top's registers
    def environment(self, outputs, core_rst_n, edge):
        env = self.env
        draws = self.draws
        draws.extend(edge)
        index = self.unit.output_index
        following = {
            "request_write": outputs[index["cfg_write"]],
            "request_addr": outputs[index["cfg_addr"]],
            "request_wdata": outputs[index["cfg_wdata"]],
            "cfg_rdata": draws.token[edge],
            "ack_fields": (env["request_write"], env["request_addr"], env["request_wdata"]),
        }
        if core_rst_n:
            following["request_valid"] = outputs[index["cfg_valid"]]
            following["cfg_ack"] = env["request_valid"]
            following["front_count"] = min(env["front_count"] + 1, 255)
            following["top_count"] = min(env["top_count"] + 1, 255)
            following["cfg_ready"] = int(env["front_count"] >= self.front_init)
            following["init_done"] = int(env["top_count"] >= self.top_init)
            following["windows"] = draws.windows[edge]
            following["credit"] = draws.credit[edge]
            following["draining"] = draws.draining[edge]
        else:
            following["request_valid"] = 0
            following["cfg_ack"] = 0
            following["front_count"] = 0
            following["top_count"] = 0
            following["cfg_ready"] = 0
            following["init_done"] = 0
            following["windows"] = 0
            following["credit"] = EGRESS_CREDITS
            following["draining"] = 0
        return following

    # The reset asserts between edges, so at the first edge after it each
    # register may load the value it would have with core_rst_n still high
    # or already low. Work out both for every register of the unit and of
    # the environment.
    def split(self):
        late, outputs = self.unit.evaluate(self.q, self.ports(1))
        early, outputs_early = self.unit.evaluate(self.q, self.ports(0))
        if outputs != outputs_early:
            raise CheckFailure("netlist", f"an output of {TOP} follows {CORE_RESET} between edges")
        env_late = self.environment(outputs, 1, self.cycle + 1)
        env_early = self.environment(outputs, 0, self.cycle + 1)
        return late, early, outputs, env_late, env_early

    # list the registers whose two outcomes differ
    def probe(self):
        late, early, _, env_late, env_early = self.split()
        control = []
        data = []
        for position in range(self.unit.flop_count):
            if late[position] != early[position]:
                entry = ("unit", position)
                (control if self.unit.flop_control[position] else data).append(entry)
        for name, width, is_control in ENVIRONMENT_RESET:
            differ = env_late[name] ^ env_early[name]
            for bit in range(width):
                if differ >> bit & 1:
                    (control if is_control else data).append(("env", name, bit))
        return control, data

    # advance one core_clk edge, with the chosen outcome at the reset edge
    def edge(self, core_rst_n, choice=None):
        cycle = self.cycle
        if choice is None:
            following, outputs = self.unit.evaluate(self.q, self.ports(core_rst_n))
            env_following = self.environment(outputs, core_rst_n, cycle + 1)
        else:
            following, early, outputs, env_following, env_early = self.split()
            for entry in choice:
                if entry[0] == "unit":
                    following[entry[1]] = early[entry[1]]
                else:
                    mask = 1 << entry[2]
                    name = entry[1]
                    env_following[name] = (env_following[name] & ~mask) | (env_early[name] & mask)
            core_rst_n = 0

        if self.trace is not None:
            self.record(cycle, outputs)
        self.observe(cycle, outputs)

        self.q = following
        self.env = env_following
        self.cycle = cycle + 1
        initialized = env_following["cfg_ready"] and env_following["init_done"]
        self.settled = bool(core_rst_n) and (self.settled or bool(initialized))

    # check one cycle and keep its record
    def observe(self, cycle, outputs):
        env = self.env
        index = self.unit.output_index
        acknowledge = outputs[index["acknowledge"]]
        data = outputs[index["response_data"]]
        cfg_valid = outputs[index["cfg_valid"]]

        # record the registers answered in the unit
        egress = (env["draining"] << 8) | env["credit"]
        self.history.append((env["windows"], egress, self.settled))

        # count the front's answers
        if env["cfg_ack"]:
            if self.owner is None:
                raise CheckFailure("stray answer", f"the front answered in cycle {cycle} with no access in flight")
            asked = self.history[cycle - 2][2] if cycle >= 2 else False
            self.accesses[self.owner].answers.append((cycle, env["cfg_rdata"], env["ack_fields"], asked))

        # keep one front request at a time
        if cfg_valid and (env["request_valid"] or env["cfg_ack"] or self.last_cfg_valid):
            raise CheckFailure("second request", f"cfg_valid in cycle {cycle} while the front still held a request")
        self.last_cfg_valid = cfg_valid

        # follow the four-phase requester of the reg_clk side
        access = self.accesses[self.current] if self.current is not None else None
        state = self.state
        if state == "gap" or state == "idle":
            if acknowledge:
                last = self.accesses[self.owner].describe() if self.owner is not None else "no access"
                raise CheckFailure("second acknowledge", f"acknowledge rose again in cycle {cycle} after {last} "
                                   f"had completed")
            if state == "gap":
                if self.count > 0:
                    self.count -= 1
                else:
                    if self.owner is not None:
                        self.finish(self.accesses[self.owner])
                    access = self.accesses[self.following]
                    access.rise = cycle + 1
                    self.current = self.following
                    self.owner = self.following
                    self.following += 1
                    self.request = 1
                    self.state = "wait_ack"
        elif state == "wait_ack":
            if acknowledge:
                access.ack_cycle = cycle
                access.ack_value = data
                self.count = access.hold
                self.state = "hold"
            elif cycle - access.rise >= ACCESS_BOUND:
                raise CheckFailure("hang", f"{access.describe()} got no acknowledge within {ACCESS_BOUND} cycles")
        elif state == "hold":
            if not acknowledge:
                raise CheckFailure("early release", f"acknowledge of {access.describe()} fell in cycle {cycle} "
                                   f"while request was high")
            if data != access.ack_value and not access.write:
                raise CheckFailure("unstable data", f"response_data of {access.describe()} changed in cycle "
                                   f"{cycle} while acknowledge was high (0x{access.ack_value:08x} to 0x{data:08x})")
            self.count -= 1
            if self.count == 0:
                access.value = data
                access.lower = cycle + 1
                self.request = 0
                self.state = "wait_low"
        elif state == "wait_low":
            if acknowledge:
                if data != access.ack_value and not access.write:
                    raise CheckFailure("unstable data", f"response_data of {access.describe()} changed in cycle "
                                       f"{cycle} while acknowledge was high (0x{access.ack_value:08x} to "
                                       f"0x{data:08x})")
                if cycle - access.lower >= RELEASE_BOUND:
                    raise CheckFailure("hang", f"acknowledge of {access.describe()} stayed high {RELEASE_BOUND} "
                                       f"cycles after request fell")
            else:
                access.done = cycle
                self.current = None
                if self.following < len(self.accesses):
                    self.count = self.accesses[self.following].gap
                    self.state = "gap"
                else:
                    self.state = "idle"

    # check the outcome of one access
    def finish(self, access):
        answers = access.answers
        if access.local:
            if answers:
                raise CheckFailure("local at front", f"{access.describe()} reached the front "
                                   f"({len(answers)} answers)")
            if access.write:
                return
            column = 0 if access.address == ADDRESS_WINDOWS else 1
            allowed = {self.history[cycle][column] for cycle in range(access.rise, access.ack_cycle + 1)
                       if self.history[cycle][2]}
            if access.value not in allowed:
                during = {self.history[cycle][column] for cycle in range(access.rise, access.ack_cycle + 1)
                          if not self.history[cycle][2]}
                where = ("a value held in reset or init" if access.value in during
                         else "a value the register did not hold during the access")
                raise CheckFailure("wrong data", f"{access.describe()} returned 0x{access.value:08x}, {where}")
            return
        if not answers:
            raise CheckFailure("not performed", f"{access.describe()} was not performed: the front never answered")
        if len(answers) > 1:
            cycles = ", ".join(str(answer[0]) for answer in answers)
            raise CheckFailure("performed twice", f"{access.describe()} was performed {len(answers)} times "
                               f"(front answers in cycles {cycles}, request in cycle {access.rise})")
        cycle, token, fields, asked = answers[0]
        if not asked:
            raise CheckFailure("asked in reset", f"{access.describe()} reached the front in reset or init "
                               f"(answer in cycle {cycle})")
        write, address, wdata = fields
        if write != access.write or address != access.address or (write and wdata != access.wdata):
            raise CheckFailure("wrong request", f"{access.describe()} reached the front as write={write} "
                               f"address=0x{address:03x} wdata=0x{wdata:08x}")
        if not access.write and access.value != token:
            raise CheckFailure("wrong data", f"{access.describe()} returned 0x{access.value:08x}, but the front "
                               f"answered 0x{token:08x} in cycle {cycle} (bits 0x{access.value ^ token:08x} differ)")

    def finished(self):
        return self.state == "idle"

    # write one cycle of the trace
    def record(self, cycle, outputs):
        env = self.env
        index = self.unit.output_index
        registers = " ".join(f"{name}={value}" for name, value, control
                             in zip(self.unit.flop_names, self.q, self.unit.flop_control)
                             if control and not name.startswith("u_"))
        self.trace.append(
            f"{cycle:5d} rst_n={self.reset_shown} req={self.request} ack={outputs[index['acknowledge']]} "
            f"rdata={outputs[index['response_data']]:08x} cfg_valid={outputs[index['cfg_valid']]} "
            f"cfg_addr={outputs[index['cfg_addr']]:03x} | front request_valid={env['request_valid']} "
            f"cfg_ack={env['cfg_ack']} cfg_rdata={env['cfg_rdata']:08x} cfg_ready={env['cfg_ready']} "
            f"init_done={env['init_done']} settled={int(self.settled)} | {registers}")


# Core reset against one access

# run the reset edge, the reset and the accesses after it
def reset_cycles(bench, edge, length, choice):
    bench.reset_shown = "x"
    bench.edge(0, choice)
    bench.reset_shown = 0
    for _ in range(length - 1):
        bench.edge(0)
    bench.reset_shown = 1
    limit = bench.cycle + 2 * ACCESS_BOUND
    while not bench.finished():
        bench.edge(1)
        if bench.cycle > limit:
            raise CheckFailure("hang", "the requester never finished")
    for _ in range(TAIL_CYCLES):
        bench.edge(1)
    if bench.owner is not None:
        bench.finish(bench.accesses[bench.owner])


# name the outcomes taken at the reset edge
def describe_choice(unit, choice, control, data):
    chosen = set(choice)
    words = []
    for entry in control:
        if entry[0] == "unit":
            name = unit.flop_names[entry[1]]
        else:
            name = f"front {entry[1]}" if entry[1] in ("request_valid", "cfg_ack", "cfg_ready") else entry[1]
        words.append(f"{name}={'new' if entry in chosen else 'old'}")
    groups = {}
    for entry in data:
        if entry[0] == "unit":
            name = unit.flop_names[entry[1]].split("[")[0]
        else:
            name = entry[1]
        total, new = groups.get(name, (0, 0))
        groups[name] = (total + 1, new + (entry in chosen))
    for name, (total, new) in sorted(groups.items()):
        words.append(f"{name} {new} of {total} bits new")
    return ", ".join(words) if words else "no register differs"


# Try every combination of the control registers when there are few, each
# with random data bits, then fully random mixes.
def variants(rng, control, data):
    choices = [("all old", []), ("all new", control + data)]
    if len(control) <= EXHAUSTIVE_BITS:
        patterns = range(1 << len(control))
    else:
        patterns = [rng.getrandbits(len(control)) for _ in range(1 << EXHAUSTIVE_BITS)]
    for pattern in patterns:
        picked = [entry for bit, entry in enumerate(control) if pattern >> bit & 1]
        picked += [entry for entry in data if rng.getrandbits(1)]
        choices.append((f"control pattern {pattern}", picked))
    for number in range(RANDOM_MIXES):
        picked = [entry for entry in control + data if rng.getrandbits(1)]
        choices.append((f"random mix {number}", picked))
    return choices


# reset both domains and let the init finish
def warm_bench(unit, seed):
    rng = random.Random(seed)
    bench = Bench(unit, rng)
    bench.draws = Draws(seed)
    for _ in range(4):
        bench.edge(0)
    bench.reg_rst_n = 1
    for _ in range(2):
        bench.edge(0)
    bench.reset_shown = 1
    while not bench.settled:
        bench.edge(1)
        if bench.cycle > 200:
            raise CheckFailure("setup", "the environment never finished its init")
    for _ in range(8):
        bench.edge(1)
    return bench


# sweep the reset over one tested access
def run_family(unit, warm, family, round_number, seed, report):
    rng = random.Random(seed)
    accesses = [make_access(rng, "earlier", None), make_access(rng, "tested", family),
                make_access(rng, "next", None)]
    base = warm.clone()
    base.draws = Draws(rng.getrandbits(32))
    base.load(accesses)

    # find the access's span without a reset
    dry = base.clone()
    while not dry.finished():
        dry.edge(1)
        if dry.cycle > base.cycle + 4 * ACCESS_BOUND:
            raise CheckFailure("setup", f"{family} round {round_number}: the accesses never finished "
                               f"without a reset")
    for _ in range(TAIL_CYCLES):
        dry.edge(1)
    dry.finish(dry.accesses[dry.owner])
    tested = dry.accesses[1]
    span = tested.done - tested.rise

    cases = 0
    prefix = base.clone()
    for offset in range(FIRST_OFFSET, span + 2):
        reset_edge = tested.rise + offset + 1
        if reset_edge <= prefix.cycle + 1:
            continue
        while prefix.cycle < reset_edge - 1:
            prefix.edge(1)
        control, data = prefix.probe()
        for label, choice in variants(rng, control, data):
            # The pin is held low for at least two cycles, and the synchronizer
            # releases on the second edge after it rises, one edge later when its
            # first stage goes metastable. So the unit sees the reset at pin + 2
            # or pin + 3 edges, counting the edge that meets the fall.
            pin = rng.randint(*PIN_CYCLES)
            length = pin + 2 + rng.getrandbits(1)
            front_init = rng.randint(16, 48)
            top_init = rng.randint(16, 48)
            bench = prefix.clone()
            bench.front_init = front_init
            bench.top_init = top_init
            cases += 1
            try:
                reset_cycles(bench, reset_edge, length, choice)
            except CheckFailure as error:
                setup = {
                    "family": family, "round": round_number, "offset": offset, "kind": error.kind,
                    "reset_edge": reset_edge, "pin": pin, "length": length, "front_init": front_init,
                    "top_init": top_init, "variant": label,
                    "choices": describe_choice(unit, choice, control, data),
                    "tested": tested.describe(), "request_rise": tested.rise,
                    "message": str(error),
                }
                report(setup, base, choice)
    return cases


# run one failing case again with a trace
def trace_case(unit, base, setup, choice, path):
    bench = base.clone()
    bench.reset_shown = 1
    bench.trace = []
    while bench.cycle < setup["reset_edge"] - 1:
        bench.edge(1)
    bench.front_init = setup["front_init"]
    bench.top_init = setup["top_init"]
    try:
        reset_cycles(bench, setup["reset_edge"], setup["length"], choice)
        outcome = "no failure when run again"
    except CheckFailure as error:
        outcome = str(error)
    with open(path, "w") as handle:
        handle.write("\n".join(bench.trace) + f"\n{outcome}\n")
    return bench.trace, outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", default="reg_reset_trace.txt")
    arguments = parser.parse_args()
    started = time.time()

    unit = Unit(arguments.netlist)
    print(f"reg_reset_check: {unit.flop_count} flops and {unit.gate_count} gates in the netlist")

    try:
        warm = warm_bench(unit, arguments.seed)
    except CheckFailure as error:
        fail(f"no access could start: {error}")

    failures = []
    first = {}

    def report(setup, base, choice):
        failures.append(setup)
        if len(failures) == 1:
            first.update(setup)
            first["base"] = base
            first["choice"] = choice

    # sweep every family over fresh accesses in each round
    total = 0
    seeds = random.Random(arguments.seed)
    for family in FAMILIES:
        family_cases = 0
        family_failures = len(failures)
        for round_number in range(1, arguments.rounds + 1):
            try:
                family_cases += run_family(unit, warm, family, round_number, seeds.getrandbits(32), report)
            except CheckFailure as error:
                fail(str(error))
        total += family_cases
        print(f"reg_reset_check: {family}: {family_cases} cases, {len(failures) - family_failures} failing "
              f"({time.time() - started:.0f} s)")
        sys.stdout.flush()

    if not failures:
        print(f"reg_reset_check: PASS, {total} cases")
        return 0

    # count the failures by kind
    kinds = {}
    for setup in failures:
        kinds[setup["kind"]] = kinds.get(setup["kind"], 0) + 1
    listed = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
    print(f"reg_reset_check: failing cases by kind: {listed}")

    # show the first failing case around its reset
    trace, outcome = trace_case(unit, first["base"], first, first["choice"], arguments.trace)
    start = min(first["request_rise"], first["reset_edge"]) - 4
    stop = first["reset_edge"] + first["length"] + 4
    print(f"reg_reset_check: trace of the first failing case (all of it in {arguments.trace}):")
    for line in trace:
        if start <= int(line[:5]) <= stop:
            print(f"  {line}")
    if trace and int(trace[-1][:5]) > stop:
        print("  ...")
        for line in trace[-4:]:
            if int(line[:5]) > stop:
                print(f"  {line}")
    print(f"  {outcome}")
    print(f"reg_reset_check: FAIL, {len(failures)} of {total} cases failing; first: {first['family']}, "
          f"{first['tested']} (request in cycle {first['request_rise']}), reset edge {first['reset_edge']} "
          f"(offset {first['offset']}), pin low {first['pin']} cycles, unit reset {first['length']} edges, "
          f"init {first['front_init']}/{first['top_init']} cycles, {first['variant']}: {first['choices']}: "
          f"{first['message']}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
