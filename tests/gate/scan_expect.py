#!/usr/bin/env python3
"""Scan patterns and their expected capture response, evaluated on the routed netlists from the
kit's Liberty cell functions."""

import argparse
import fnmatch
import os
import random
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_cells  # noqa: E402

PARTITION_MODULE = "ide_rx_port"
CHAINS = 32

# Top inputs during capture, as the bench holds them: idle traffic, resets released, the TAP
# resting with TCK stopped. The clocks and scan_in carry no data in capture.
INPUT_VALUES = {
    "rx*_valid": 0, "rx*_sop": 0, "rx*_eop": 0, "rx*_data": 0,
    "sw*_ready": 1,
    "cx_req_ready": 1, "cx_rsp_valid": 0, "cx_rsp_tag": 0, "cx_rsp_mask": 0,
    "reg_req": 0, "reg_we": 0, "reg_addr": 0, "reg_wdata": 0,
    "rst_core_n": 1, "rst_reg_n": 1, "trst_n": 1, "tms": 0, "tdi": 0,
    "scan_en": 0, "scan_in": None, "clk_core": None, "clk_reg": None, "tck": None,
}

# The TAP's test-mode register holds 1 through the whole test. It is on no chain, so we give its
# buffered output the value that the mode's constraints give it.
MODE_NETS = {"u_test_mode_buf.u_buf/Y": 1}

# Loads that keep the capture mode of the specification (bist_mode low), and keep the partitions
# out of reset so that their logic captures more than its reset values. Each place is the output of
# buffers and inverters after one scan flop.
LOAD_NETS = {"u_bist_mode_buf.u_buf/Y": 0, "u_port*/rst_n": 1}

# Capture pulses, in the order the bench gives them
CAPTURE_CLOCKS = ("clk_core", "clk_reg")

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")
NET = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)


def fail(message):
    sys.exit(f"scan_expect: {message}")


# Liberty functions as bit-parallel code. Each value is a pair of masks over the patterns, the
# patterns where it is 1 and those where it is 0; a pattern in neither is unknown. The operators
# follow Verilog's handling of unknowns.

def parse_function(text):
    tokens = [name or constant or symbol for name, constant, symbol in TOKEN.findall(text)
              if name or constant or symbol.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r} in {text!r}")
        node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise ValueError(f"trailing {peek()!r} in {text!r}")
    return tree


def planes(node, variables):
    """Python expressions for the 1-mask and the 0-mask of a function tree."""
    kind = node[0]
    if kind == "var":
        index = variables.index(node[1])
        return f"v[{2 * index}]", f"v[{2 * index + 1}]"
    if kind == "const":
        return ("M", "0") if node[1] else ("0", "M")
    if kind == "not":
        one, zero = planes(node[1], variables)
        return zero, one
    a1, a0 = planes(node[1], variables)
    b1, b0 = planes(node[2], variables)
    if kind == "and":
        return f"({a1} & {b1})", f"({a0} | {b0})"
    if kind == "or":
        return f"({a1} | {b1})", f"({a0} & {b0})"
    return f"(({a1} & {b0}) | ({a0} & {b1}))", f"(({a1} & {b1}) | ({a0} & {b0}))"


def compile_function(text, variables):
    one, zero = planes(parse_function(text), variables)
    return eval(f"lambda M, v: ({one}, {zero})")


def support(text):
    return sorted({token for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text)})


class Cell:
    """What the evaluator needs of one Liberty cell."""

    def __init__(self, name, body):
        self.name = name
        attributes = liberty_cells.cell_attributes(body)
        groups = liberty_cells.top_groups(body)
        pins = [(group_name, group_attributes) for kind, group_name, group_attributes, _ in groups if kind == "pin"]
        self.inputs = [pin for pin, pin_attributes in pins if pin_attributes.get("direction") == "input"]
        self.outputs = [pin for pin, pin_attributes in pins if pin_attributes.get("direction") == "output"]
        functions = {pin: pin_attributes.get("function") or pin_attributes.get("state_function")
                     for pin, pin_attributes in pins if pin_attributes.get("direction") == "output"}
        registers = [group for group in groups if group[0] in ("ff", "latch")]
        self.kind = "logic"
        self.state = None
        if attributes.get("clock_gating_integrated_cell"):
            self.kind = "gate"
        elif registers:
            kind, variables, register_attributes, _ = registers[0]
            self.state, inverse = [variable.strip() for variable in variables.split(",")]
            if kind == "latch":
                self.kind = "latch"
            else:
                self.kind = "flop"
                clock = register_attributes["clocked_on"].strip()
                if clock.startswith("!"):
                    fail(f"{name}: falling-edge flop")
                self.clock = clock
                self.asynchronous = []
                for action in ("clear", "preset"):
                    if register_attributes.get(action):
                        sources = support(register_attributes[action])
                        self.asynchronous.append((sources, compile_function(register_attributes[action], sources)))
                next_state = register_attributes["next_state"]
                self.data_pins = support(next_state)
                self.next_state = compile_function(next_state, self.data_pins)
                self.output_functions = {}
                for pin in self.outputs:
                    text = functions[pin]
                    if support(text) not in ([self.state], [inverse]):
                        fail(f"{name}: output {pin} is {text}")
                    text = text.replace(inverse, f"!{self.state}")
                    self.output_functions[pin] = compile_function(text, [self.state])
        if self.kind == "logic":
            self.functions = {}
            self.function_text = {}
            for pin in self.outputs:
                if functions.get(pin) is None:
                    fail(f"{name}: output {pin} has no function")
                self.function_text[pin] = functions[pin].strip().strip('"')
                self.functions[pin] = compile_function(functions[pin], self.inputs)

    def path_step(self):
        """0 for a buffer, 1 for an inverter, None for anything else."""
        if self.kind != "logic" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        text = self.function_text[self.outputs[0]].replace(" ", "")
        pin = self.inputs[0]
        if text in (pin, f"({pin})"):
            return 0
        if text in (f"!{pin}", f"(!{pin})", f"!({pin})"):
            return 1
        return None


def read_cells(paths, wanted):
    bodies = {}
    for path in paths:
        text = liberty_cells.read_text(path)
        for match in liberty_cells.CELL.finditer(text):
            if match.group(1) in wanted and match.group(1) not in bodies:
                bodies[match.group(1)] = liberty_cells.group_body(text, match.end() - 1)
    return {name: Cell(name, body) for name, body in bodies.items()}


# Netlists

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, text):
        self.ports = {}
        self.widths = {}
        for kind, msb, lsb, name in DECLARATION.findall(text):
            name = plain(name)
            if msb:
                self.widths[name] = (int(msb), int(lsb))
            if kind != "wire":
                self.ports[name] = kind
        self.instances = []
        for match in INSTANCE.finditer(text):
            cell = match.group(1)
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: self.bits(expression) for pin, expression in CONNECTION.findall(match.group(3))}
            self.instances.append((cell, plain(match.group(2)), pins))
        self.assigns = [(self.bits(left), self.bits(right)) for left, right in ASSIGN.findall(text)]

    def bits(self, expression):
        """Bit nets of a connection, most significant first; None for a constant or nothing."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [bit for part in split_concatenation(expression[1:-1]) for bit in self.bits(part)]
        constant = re.match(r"(\d+)'[bB]([01]+)$", expression)
        if constant:
            return [("const", int(bit)) for bit in constant.group(2).zfill(int(constant.group(1)))]
        match = NET.match(expression)
        if not match:
            fail(f"connection {expression!r}")
        name = plain(match.group(1))
        if match.group(2) is not None:
            msb = int(match.group(2))
            lsb = int(match.group(3)) if match.group(3) is not None else msb
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


class Design:
    """Both levels flattened into one set of nets; a partition copy's names start with its
    instance name and a slash."""

    def __init__(self, top, partition, cells):
        self.cells = cells
        self.top = top
        self.parent = {}
        self.instances = []
        self.constants = {}

        copies = [(name, pins) for cell, name, pins in top.instances if cell == PARTITION_MODULE]
        if not copies:
            fail("no partition instance in the top")
        self.copies = [name for name, _ in copies]
        self.add_level(top, "")
        for name, pins in copies:
            prefix = f"{name}/"
            self.add_level(partition, prefix)
            for port, nets in pins.items():
                inside = partition.port_bits(port)
                if len(inside) != len(nets):
                    fail(f"{name}.{port}: {len(nets)} bits on a port of {len(inside)}")
                for inner, outer in zip(inside, nets):
                    if isinstance(outer, tuple):
                        self.constant(prefix + inner, outer[1])
                    else:
                        self.join(prefix + inner, outer)

        self.index = {}
        self.names = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # the top's own name wins, so that reports name top nets
            if "/" in first and "/" not in second:
                first, second = second, first
            self.parent[second] = first

    def constant(self, net, value):
        self.constants[net] = value

    def add_level(self, module, prefix):
        for left, right in module.assigns:
            for outer, inner in zip(left, right):
                if isinstance(inner, tuple):
                    self.constant(prefix + outer, inner[1])
                else:
                    self.join(prefix + outer, prefix + inner)
        for cell, name, pins in module.instances:
            if cell == PARTITION_MODULE:
                continue
            flat = {}
            for pin, nets in pins.items():
                if len(nets) == 1 and not isinstance(nets[0], tuple):
                    flat[pin] = prefix + nets[0]
                elif nets:
                    flat[pin] = [net if isinstance(net, tuple) else prefix + net for net in nets]
            self.instances.append((cell, prefix + name, flat))

    def number(self):
        """Net numbers, drivers and loads of every instance pin."""
        def net_id(name):
            root = self.find(name)
            if root not in self.index:
                self.index[root] = len(self.names)
                self.names.append(root)
            return self.index[root]

        self.driver = {}
        self.loads = {}
        self.elements = []
        for cell, name, pins in self.instances:
            model = self.cells.get(cell)
            connections = {}
            for pin, net in pins.items():
                if isinstance(net, list):
                    continue
                connections[pin] = net_id(net)
            element = (cell, name, model, connections)
            self.elements.append(element)
            if model is None:
                continue
            for pin, net in connections.items():
                if pin in model.outputs:
                    if net in self.driver:
                        fail(f"net {self.names[net]} has two drivers")
                    self.driver[net] = (len(self.elements) - 1, pin)
                else:
                    self.loads.setdefault(net, []).append((len(self.elements) - 1, pin))
        self.constant_ids = {net_id(name): value for name, value in self.constants.items()}
        self.port_ids = {}
        for port, kind in self.top.ports.items():
            for bit in self.top.port_bits(port):
                self.port_ids[bit] = net_id(bit)


def load_design(arguments):
    with open(arguments.top) as handle:
        top = Module(handle.read())
    with open(arguments.partition) as handle:
        partition = Module(handle.read())
    wanted = {cell for cell, _, _ in top.instances + partition.instances}
    cells = read_cells(arguments.lib, wanted)
    design = Design(top, partition, cells)
    design.number()
    return design


# Scan chains

def trace_chains(design):
    """Each chain's scan flops from scan_in to scan_out, each with the inversions from the chain's
    input to its state and from its state to the chain's output. Buffers, inverters and the lockup
    latches, which pass data in the shift sense, lie between them."""
    scan_outputs = {design.port_ids[f"scan_out[{chain}]"]: chain for chain in range(CHAINS)}
    chains = []
    for chain in range(CHAINS):
        net = design.port_ids[f"scan_in[{chain}]"]
        parity = 0
        flops = []
        while True:
            found = []
            frontier = deque([(net, parity)])
            seen = set()
            while frontier:
                current, current_parity = frontier.popleft()
                if current in seen:
                    continue
                seen.add(current)
                if current in scan_outputs:
                    found.append((None, current, current_parity))
                for element, pin in design.loads.get(current, []):
                    _, name, model, connections = design.elements[element]
                    step = model.path_step()
                    if model.kind == "flop" and pin == "SI":
                        found.append((element, current, current_parity))
                    elif model.kind == "latch" and pin == "D" and "scan_lockup" in name:
                        frontier.append((connections[model.outputs[0]], current_parity))
                    elif step is not None:
                        frontier.append((connections[model.outputs[0]], current_parity ^ step))
            if len(found) != 1:
                fail(f"chain {chain}: {len(found)} scan elements follow net {design.names[net]} after {len(flops)} flops")
            element, end_net, parity = found[0]
            if element is None:
                if scan_outputs[end_net] != chain:
                    fail(f"chain {chain} ends at scan_out[{scan_outputs[end_net]}]")
                break
            _, _, model, connections = design.elements[element]
            parity ^= scan_inversion(model)
            flops.append((element, parity))
            output = [pin for pin in model.outputs if pin in connections][0]
            parity ^= output_inversion(model, output)
            net = connections[output]
        chains.append([(element, to_state, to_state ^ parity) for element, to_state in flops])
    return chains


def scan_inversion(model):
    """Whether a scan flop stores its scan input inverted, with SE high and D unknown."""
    results = []
    for scan_input in (0, 1):
        values = []
        for pin in model.data_pins:
            values += {"SE": [1, 0], "SI": [scan_input, 1 - scan_input]}.get(pin, [0, 0])
        one, zero = model.next_state(1, values)
        if one == zero:
            fail(f"{model.name}: the scan input does not decide the state")
        results.append(one)
    return 1 - results[1]


def output_inversion(model, pin):
    one, _ = model.output_functions[pin](1, [0, 1])
    return one


def place_nets(design, place):
    """Nets of INSTANCE/PIN, or of a flat net name; INSTANCE may be a glob over the partition copies."""
    instance, pin = place.rsplit("/", 1)
    nets = []
    for copy in [instance] if "*" not in instance else fnmatch.filter(design.copies, instance):
        for _, name, _, connections in design.elements:
            if name == copy and pin in connections:
                nets.append(connections[pin])
                break
        else:
            name = design.find(f"{copy}/{pin}")
            if name not in design.index:
                fail(f"no net or pin {copy}/{pin}")
            nets.append(design.index[name])
    return nets


def held_loads(design, on_chain):
    """The scan flop and its state that give each place in LOAD_NETS its value."""
    held = {}
    for place, value in LOAD_NETS.items():
        for net in place_nets(design, place):
            parity = 0
            while True:
                driver = design.driver.get(net)
                if driver is None:
                    fail(f"{place} has no driver")
                _, name, model, connections = design.elements[driver[0]]
                if model.kind == "flop":
                    break
                if model.path_step() is None:
                    fail(f"{place} passes {name} ({model.name}) before a register")
                parity ^= model.path_step()
                net = connections[model.inputs[0]]
            if driver[0] not in on_chain:
                fail(f"{place} comes from {name}, which is on no chain")
            held[driver[0]] = value ^ parity ^ output_inversion(model, driver[1])
    return held


# Capture

class Capture:
    """The logic between the registers, in evaluation order, and each register's clock."""

    def __init__(self, design):
        self.design = design
        elements = design.elements
        self.pinned = {}
        for place, value in MODE_NETS.items():
            instance, pin = place.split("/")
            for cell, name, model, connections in elements:
                if name == instance:
                    self.pinned[connections[pin]] = value
                    break
            else:
                fail(f"no instance {instance}")

        # evaluation order of the logic cells
        logic = [index for index, element in enumerate(elements)
                 if element[2] is not None and element[2].kind == "logic"]
        logic = [index for index in logic
                 if not any(elements[index][3].get(pin) in self.pinned for pin in elements[index][2].outputs)]
        placed = set(logic)
        waiting = {}
        users = {}
        for index in logic:
            _, _, model, connections = elements[index]
            count = 0
            for pin in model.inputs:
                driver = design.driver.get(connections.get(pin))
                if driver is not None and driver[0] in placed:
                    count += 1
                    users.setdefault(driver[0], []).append(index)
            waiting[index] = count
        ready = deque(index for index, count in waiting.items() if count == 0)
        order = []
        while ready:
            index = ready.popleft()
            order.append(index)
            for user in users.get(index, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            fail(f"{len(waiting) - len(order)} cells on combinational loops")
        self.program = []
        for index in order:
            _, _, model, connections = elements[index]
            inputs = [connections[pin] for pin in model.inputs]
            outputs = [(model.functions[pin], connections[pin]) for pin in model.outputs if pin in connections]
            self.program.append((inputs, outputs))

        # registers and their clocks
        self.flops = [index for index, element in enumerate(elements)
                      if element[2] is not None and element[2].kind == "flop"]
        self.clock_of = {}
        for index in self.flops:
            self.clock_of[index] = self.clock_root(index)

    def clock_root(self, index):
        """The clock port that clocks a register, and the clock gates on the way."""
        design = self.design
        _, name, model, connections = design.elements[index]
        net = connections[model.clock]
        gates = []
        parity = 0
        while True:
            for port in ("clk_core", "clk_reg", "tck"):
                if net == design.port_ids[port]:
                    if parity and port in CAPTURE_CLOCKS:
                        fail(f"{name} is clocked by inverted {port}")
                    return port, gates
            driver = design.driver.get(net)
            if driver is None:
                fail(f"the clock of {name} stops at net {design.names[net]}")
            _, driver_name, driver_model, driver_connections = design.elements[driver[0]]
            step = driver_model.path_step()
            if driver_model.kind == "gate":
                gates.append(driver[0])
                net = driver_connections["CLK"]
            elif step is not None:
                parity ^= step
                net = driver_connections[driver_model.inputs[0]]
            else:
                fail(f"the clock of {name} passes {driver_name} ({driver_model.name})")

    def evaluate(self, state, width):
        """Every net from the register states, for all patterns at once."""
        design = self.design
        mask = (1 << width) - 1
        count = len(design.names)
        ones = [0] * count
        zeros = [0] * count
        for net, value in design.constant_ids.items():
            (ones if value else zeros)[net] = mask
        for port, value in INPUT_VALUES.items():
            bits = [bit for bit, net in design.port_ids.items()
                    if fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", bit), port)]
            if not bits:
                fail(f"no top port {port}")
            if value is not None:
                for bit in bits:
                    (ones if value else zeros)[design.port_ids[bit]] = mask
        for index, (one, zero) in state.items():
            _, _, model, connections = design.elements[index]
            for pin, function in model.output_functions.items():
                if pin in connections:
                    ones[connections[pin]], zeros[connections[pin]] = function(mask, [one, zero])
        for net, value in self.pinned.items():
            (ones if value else zeros)[net] = mask
        for inputs, outputs in self.program:
            values = []
            for net in inputs:
                values.append(ones[net])
                values.append(zeros[net])
            for function, net in outputs:
                ones[net], zeros[net] = function(mask, values)
        return ones, zeros

    def capture(self, loaded, width, clocks=CAPTURE_CLOCKS):
        """Register states after one pulse of each capture clock, in the order given."""
        design = self.design
        mask = (1 << width) - 1
        state = {index: loaded.get(index, (0, 0)) for index in self.flops}
        for clock in clocks:
            ones, zeros = self.evaluate(state, width)
            updated = {}
            for index in self.flops:
                root, gates = self.clock_of[index]
                if root != clock:
                    continue
                _, name, model, connections = design.elements[index]
                # a set or clear that is not held inactive leaves the register unknown
                inactive = mask
                for pins, function in model.asynchronous:
                    values = []
                    for pin in pins:
                        values += [ones[connections[pin]], zeros[connections[pin]]]
                    inactive &= function(mask, values)[1]
                if "SE" in connections and zeros[connections["SE"]] != mask:
                    fail(f"{name}: scan enable not low in capture")
                enable_one, enable_zero = mask, 0
                for gate in gates:
                    gate_connections = design.elements[gate][3]
                    gate_one = ones[gate_connections["ENA"]] | ones[gate_connections["SE"]]
                    gate_zero = zeros[gate_connections["ENA"]] & zeros[gate_connections["SE"]]
                    enable_one, enable_zero = enable_one & gate_one, enable_zero | gate_zero
                values = []
                for pin in model.data_pins:
                    values += [ones[connections[pin]], zeros[connections[pin]]]
                next_one, next_zero = model.next_state(mask, values)
                old_one, old_zero = state[index]
                updated[index] = (inactive & ((enable_one & next_one) | (enable_zero & old_one) | (next_one & old_one)),
                                  inactive & ((enable_one & next_zero) | (enable_zero & old_zero) | (next_zero & old_zero)))
            state.update(updated)
        return state


# Patterns and vectors

def write_vectors(path, chains, loads, captured, width):
    """One line per shift cycle: scan_in, expected scan_out, the compared bits, and the scan_out
    of a pure shift. Block b loads pattern b and unloads pattern b - 1."""
    cycles = max(len(chain) for chain in chains)
    lines = []
    for block in range(width + 1):
        for cycle in range(cycles):
            scan_in = expected = compared = shifted = 0
            for chain, flops in enumerate(chains):
                length = len(flops)
                if block < width and cycle >= cycles - length:
                    element, to_state, _ = flops[cycles - cycle - 1]
                    scan_in |= (((loads[element][0] >> block) & 1) ^ to_state) << chain
                if block > 0 and cycle < length:
                    element, _, to_output = flops[length - cycle - 1]
                    one, zero = captured[element]
                    pattern = block - 1
                    if ((one | zero) >> pattern) & 1:
                        expected |= (((one >> pattern) & 1) ^ to_output) << chain
                        compared |= 1 << chain
                    shifted |= (((loads[element][0] >> pattern) & 1) ^ to_output) << chain
            lines.append(f"{scan_in:08x}{expected:08x}{compared:08x}{shifted:08x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def hierarchical_name(design, element):
    """The bench's name of a register's state, below the top instance."""
    _, name, model, _ = design.elements[element]
    scope, _, instance = name.rpartition("/")
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance):
        instance = f"\\{instance} "
    return ".".join(([scope] if scope else []) + [instance, model.state])


def write_parallel(directory, design, chains, loads, captured, width, load_shift, unload_shift, core_pulses):
    """Files of the parallel-load capture run, whose bench writes and reads each scan flop's state
    directly and shifts only load_shift cycles before the capture and unload_shift after it.

    states.hex has one line per pattern and scan flop, in chain order from scan_in: bit 0 the state
    written ahead of the load shift, bit 1 the state after it, bits 2 and 3 the expected capture and
    whether it is known, bits 4 and 5 the expected state after the unload shift and whether it is
    known. serial.hex has the load shift and then the unload shift of each pattern, in the vector
    file's four fields. scan_states.svh names every scan flop's state for the bench."""
    shortest = min(len(flops) for flops in chains)
    if load_shift > shortest or unload_shift > shortest:
        fail(f"shifts of {load_shift} and {unload_shift} cycles in a chain of {shortest} flops")
    flops_total = sum(len(flops) for flops in chains)

    def bit(mask, pattern):
        return (mask >> pattern) & 1

    states = []
    serial = []
    for pattern in range(width):
        for flops in chains:
            length = len(flops)
            load = [bit(loads[element][0], pattern) for element, _, _ in flops]
            to_state = [parity for _, parity, _ in flops]
            for place, (element, _, _) in enumerate(flops):
                # a bit keeps its value referred to scan_in while it shifts
                if place + load_shift < length:
                    ahead = load[place + load_shift] ^ to_state[place + load_shift] ^ to_state[place]
                else:
                    ahead = load[place]
                one, zero = captured[element]
                capture_known = bit(one | zero, pattern)
                if place >= unload_shift:
                    source = place - unload_shift
                    source_one, source_zero = captured[flops[source][0]]
                    after_known = bit(source_one | source_zero, pattern)
                    after = (bit(source_one, pattern) ^ to_state[source] ^ to_state[place]) & after_known
                else:
                    after_known = 1
                    after = load[place]
                states.append(ahead | load[place] << 1 | bit(one, pattern) << 2 | capture_known << 3
                              | after << 4 | after_known << 5)

        # the load shift ends with each pattern's load in place; the unload shift brings each
        # chain's first flops back to their loads
        for cycle in range(load_shift + unload_shift):
            scan_in = expected = compared = shifted = 0
            for chain, flops in enumerate(chains):
                length = len(flops)
                if cycle < load_shift:
                    element, to_state, _ = flops[load_shift - cycle - 1]
                    scan_in |= (bit(loads[element][0], pattern) ^ to_state) << chain
                    out_place = length - cycle - 1
                    out_element, out_to_state, out_to_output = flops[out_place]
                    if out_place + load_shift < length:
                        ahead_state = bit(loads[flops[out_place + load_shift][0]][0], pattern) ^ \
                            flops[out_place + load_shift][1] ^ out_to_state
                    else:
                        ahead_state = bit(loads[out_element][0], pattern)
                    expected |= (ahead_state ^ out_to_output) << chain
                    compared |= 1 << chain
                    shifted |= (ahead_state ^ out_to_output) << chain
                else:
                    unload = cycle - load_shift
                    element, to_state, _ = flops[unload_shift - unload - 1]
                    scan_in |= (bit(loads[element][0], pattern) ^ to_state) << chain
                    out_element, _, out_to_output = flops[length - unload - 1]
                    one, zero = captured[out_element]
                    if bit(one | zero, pattern):
                        expected |= (bit(one, pattern) ^ out_to_output) << chain
                        compared |= 1 << chain
                    shifted |= (bit(loads[out_element][0], pattern) ^ out_to_output) << chain
            serial.append(f"{scan_in:08x}{expected:08x}{compared:08x}{shifted:08x}")

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "states.hex"), "w") as handle:
        handle.write("\n".join(f"{value:02x}" for value in states) + "\n")
    with open(os.path.join(directory, "serial.hex"), "w") as handle:
        handle.write("\n".join(serial) + "\n")

    first = [0]
    for flops in chains:
        first.append(first[-1] + len(flops))
    lines = [
        "// Scan flops in chain order, written by the capture pattern script",
        f"localparam int SCAN_FLOPS = {flops_total};",
        f"localparam int SCAN_PATTERNS = {width};",
        f"localparam int SCAN_LOAD_SHIFT = {load_shift};",
        f"localparam int SCAN_UNLOAD_SHIFT = {unload_shift};",
        f"localparam int SCAN_CHAIN_FIRST [{len(first)}] = '{{{', '.join(str(value) for value in first)}}};",
        "",
        "logic scan_state [SCAN_FLOPS];",
        "",
        "task automatic scan_states_write();",
    ]
    names = [hierarchical_name(design, element) for flops in chains for element, _, _ in flops]
    lines += [f"  dut.{name} = scan_state[{index}];" for index, name in enumerate(names)]
    lines += ["endtask", "", "task automatic scan_states_read();"]
    lines += [f"  scan_state[{index}] = dut.{name};" for index, name in enumerate(names)]
    lines += ["endtask", ""]
    with open(os.path.join(directory, "scan_states.svh"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(directory, "options.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(directory)}\n+define+SCAN_STATES\n"
                     f"+scan_states={os.path.abspath(os.path.join(directory, 'states.hex'))}\n"
                     f"+scan_serial={os.path.abspath(os.path.join(directory, 'serial.hex'))}\n"
                     f"+core_pulses={core_pulses}\n")
    print(f"scan_expect: parallel load of {flops_total} scan flops, {load_shift} load and {unload_shift} unload "
          f"shift cycles a pattern, written to {directory}")


def slow_path(capture, chains, loads, captured, width, clocks, chain):
    """The gate whose delay past the core period changes the at-speed capture on one chain: it alone
    drives the D input of a core flop of the chain that captures its D input at the last core pulse,
    where that input differs from its value at the pulse before. Held up past the period, the gate
    keeps that earlier value. Returns the gate, its scope, and the flop's place in the chain."""
    design = capture.design
    mask = (1 << width) - 1
    core_pulses = list(clocks).count("clk_core")
    before = capture.capture(loads, width, ["clk_core"] * (core_pulses - 2)) if core_pulses > 2 else \
        {index: loads.get(index, (0, 0)) for index in capture.flops}
    last = capture.capture(loads, width, ["clk_core"] * (core_pulses - 1))
    ones_before, zeros_before = capture.evaluate(before, width)
    ones_last, zeros_last = capture.evaluate(last, width)
    for place, (element, _, _) in enumerate(chains[chain]):
        _, name, model, connections = design.elements[element]
        if capture.clock_of[element][0] != "clk_core" or "D" not in connections:
            continue
        net = connections["D"]
        driver = design.driver.get(net)
        if driver is None or len(design.loads.get(net, [])) != 1:
            continue
        gate = design.elements[driver[0]]
        if gate[2].kind != "logic":
            continue
        one, zero = captured[element]
        if (one | zero) != mask or (ones_last[net] | zeros_last[net]) != mask or (ones_before[net] | zeros_before[net]) != mask:
            continue
        # a flop behind a clock gate that is shut at the last pulse keeps its state whatever its D
        enable = mask
        for clock_gate in capture.clock_of[element][1]:
            gate_connections = design.elements[clock_gate][3]
            enable &= ones_last[gate_connections["ENA"]] | ones_last[gate_connections["SE"]]
        if enable != mask:
            continue
        if ones_last[net] == ones_before[net]:
            continue
        scope, _, instance = gate[1].rpartition("/")
        return instance, scope or "top", place
    fail(f"no gate on chain {chain} whose delay changes the at-speed capture")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--patterns", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--vectors", required=True, help="the bench's vector file")
    parser.add_argument("--options", required=True, help="the bench's plusargs, as a file of options")
    parser.add_argument("--parallel", help="folder for the files of the parallel-load run")
    parser.add_argument("--load-shift", type=int, default=8, help="shift cycles ahead of the capture, parallel run")
    parser.add_argument("--unload-shift", type=int, default=16, help="shift cycles after the capture, parallel run")
    parser.add_argument("--capture-clocks", nargs="+", default=list(CAPTURE_CLOCKS),
                        help="capture pulses in order, clk_core pulses first")
    parser.add_argument("--slow-chain", type=int, help="chain of the gate written to --slow-path")
    parser.add_argument("--slow-path", help="file for the gate, its scope and its flop's place")
    arguments = parser.parse_args()
    core_pulses = arguments.capture_clocks.count("clk_core")
    if arguments.capture_clocks != ["clk_core"] * core_pulses + ["clk_reg"] or not core_pulses:
        fail("the bench pulses clk_core one or more times, then clk_reg once")
    if core_pulses > 1 and not arguments.parallel:
        fail("only the parallel-load run pulses clk_core more than once")
    if arguments.slow_path and (core_pulses < 2 or arguments.slow_chain is None):
        fail("a slow path needs --slow-chain and two or more clk_core pulses")

    design = load_design(arguments)
    for port, kind in design.top.ports.items():
        if kind == "input" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in INPUT_VALUES):
            fail(f"no capture value for the input {port}")
    chains = trace_chains(design)
    lengths = [len(flops) for flops in chains]
    print(f"scan_expect: chains of {min(lengths)} to {max(lengths)} scan flops, {sum(lengths)} in all")

    # random loads
    width = arguments.patterns
    mask = (1 << width) - 1
    generator = random.Random(arguments.seed)
    loads = {}
    for flops in chains:
        for element, _, _ in flops:
            value = generator.getrandbits(width)
            loads[element] = (value, mask & ~value)
    for element, state in held_loads(design, loads).items():
        loads[element] = (mask, 0) if state else (0, mask)

    capture = Capture(design)
    off_chain = [index for index in capture.flops if index not in loads]
    sources = set(design.port_ids.values()) | set(design.constant_ids) | set(capture.pinned)
    undriven = [net for net in design.loads if net not in design.driver and net not in sources]
    print(f"scan_expect: {len(capture.program)} logic cells evaluated, {len(off_chain)} registers on no chain "
          f"and {len(undriven)} nets driven by macros or nothing, all unknown")
    captured = capture.capture(loads, width, arguments.capture_clocks)

    # figures per chain
    total_compared = total_masked = 0
    for chain, flops in enumerate(chains):
        compared = masked = differs = 0
        for element, _, _ in flops:
            one, zero = captured[element]
            known = one | zero
            compared += bin(known).count("1")
            masked += width - bin(known).count("1")
            differs += bin((one & loads[element][1]) | (zero & loads[element][0])).count("1")
        total_compared += compared
        total_masked += masked
        print(f"EXPECT chain {chain} length {len(flops)} compared {compared} masked {masked} differs {differs}")
    print(f"EXPECT {width} patterns, {total_compared} bits compared, {total_masked} masked")

    cycles = write_vectors(arguments.vectors, chains, loads, captured, width)
    with open(arguments.options, "w") as handle:
        handle.write(f"+scan_vectors={os.path.abspath(arguments.vectors)}\n+scan_cycles={cycles}\n+scan_patterns={width}\n")
    if arguments.slow_path:
        gate, scope, place = slow_path(capture, chains, loads, captured, width, arguments.capture_clocks,
                                       arguments.slow_chain)
        with open(arguments.slow_path, "w") as handle:
            handle.write(f"{gate} {scope} {place}\n")
        print(f"scan_expect: gate {gate} of {scope} alone drives flop {place} of chain {arguments.slow_chain}")
    if arguments.parallel:
        write_parallel(arguments.parallel, design, chains, loads, captured, width, arguments.load_shift,
                       arguments.unload_shift, core_pulses)


if __name__ == "__main__":
    main()
