#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = Path(FLOW_HOME) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


class ModelError(Exception):
    pass


# LIBERTY

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", "")
    return token


def parse_liberty(text):
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token != "\\" and not token.startswith("/*")]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        follower = tokens[index + 1]
        if follower == ":":
            index += 2
            value = []
            while tokens[index] not in (";", "}"):
                value.append(unquote(tokens[index]))
                index += 1
            stack[-1].attrs[token] = " ".join(value)
            continue
        if follower != "(":
            raise ModelError(f"Liberty: unexpected token {token!r} {follower!r}")
        index += 2
        args = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                args.append(unquote(tokens[index]))
            index += 1
        index += 1
        if index < len(tokens) and tokens[index] == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].attrs.setdefault(token, args)
    return root


# Liberty function strings become nested tuples: ("var", name), ("const", v),
# ("not", x), ("and", a, b), ("or", a, b), ("xor", a, b).
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ModelError(f"Liberty function not understood: {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, parse_xor())

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ModelError(f"unbalanced Liberty function: {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ModelError(f"Liberty function not understood: {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise ModelError(f"Liberty function not understood: {text!r}")
    return node


def evaluate_function(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate_function(node[1], values)
    left = evaluate_function(node[1], values)
    right = evaluate_function(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(function, inputs):
    table = []
    for minterm in range(1 << len(inputs)):
        values = {name: minterm >> bit & 1 for bit, name in enumerate(inputs)}
        table.append(function(values))
    return table


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.signal_type = {}
        self.clock_gate_role = {}
        for pin in group.find("pin"):
            name = pin.args[0]
            direction = pin.attrs.get("direction")
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs.append(name)
                if "function" in pin.attrs:
                    self.functions[name] = parse_function(pin.attrs["function"])
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                         "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin.attrs.get(role) == "true":
                    self.clock_gate_role[role] = name
        for test_cell in group.find("test_cell"):
            for pin in test_cell.find("pin"):
                if "signal_type" in pin.attrs:
                    self.signal_type[pin.attrs["signal_type"]] = pin.args[0]
        flops = group.find("ff")
        self.ff = flops[0].attrs if flops else None
        self.is_clock_gate = "clock_gating_integrated_cell" in group.attrs
        self.is_sequential = bool(flops or group.find("latch") or group.find("statetable"))

    @property
    def pins(self):
        return self.inputs + self.outputs


def read_liberty(path, wanted):
    root = parse_liberty(Path(path).read_text())
    cells = {}
    for library in root.find("library"):
        for group in library.find("cell"):
            if group.args[0] in wanted:
                cells[group.args[0]] = Cell(group)
    return cells


# NETLIST

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def expand_range(name, bus_range):
    if not bus_range:
        return [name]
    high, low = (int(value) for value in re.findall(r"\d+", bus_range))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Instance:
    def __init__(self, cell_type, name, connections):
        self.cell_type = cell_type
        self.name = name
        self.connections = connections


class Netlist:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.port_bits = {}
        self.instances = []


def parse_declaration(netlist, direction, bus_range, names):
    for name in names:
        bits = expand_range(name, bus_range)
        netlist.port_bits[name] = bits
        (netlist.inputs if direction == "input" else netlist.outputs).extend(bits)


def read_netlist(paths, top):
    text = " ".join(strip_comments(Path(path).read_text()) for path in paths)
    modules = re.findall(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S)
    found = [module for module in modules if module[0] == top]
    if len(found) != 1:
        raise ModelError(f"module {top} not found exactly once")
    _, header, body = found[0]
    netlist = Netlist(top)

    # ports
    direction = None
    bus_range = ""
    for item in header.strip()[1:-1].split(","):
        match = re.match(r"\s*(?:(input|output)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?)?\s*(\w+)\s*$", item)
        if not match:
            raise ModelError(f"port declaration not understood: {item.strip()!r}")
        if match.group(1):
            direction, bus_range = match.group(1), match.group(2) or ""
        if direction:
            parse_declaration(netlist, direction, bus_range, [match.group(3)])

    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"(input|output|wire)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*(.*)$", statement, re.S)
        if match:
            names = [name.strip() for name in match.group(3).split(",")]
            if match.group(1) != "wire":
                parse_declaration(netlist, match.group(1), match.group(2) or "", names)
            continue
        match = re.match(r"(\w+)\s+(\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise ModelError(f"statement not understood: {statement[:60]!r}")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if not re.fullmatch(r"\w+(\[\d+\])?", net):
                raise ModelError(f"{match.group(2)}.{pin}: connection {net!r} not supported")
            connections[pin] = net.replace(" ", "")
        netlist.instances.append(Instance(match.group(1), match.group(2), connections))
    return netlist


# CIRCUIT

class Node:
    """One evaluation step: a cell, a clock element or a flop in steady state."""

    def __init__(self, instance, kind, inputs, outputs, table=None):
        self.instance = instance
        self.kind = kind
        self.inputs = inputs      # list of (pin, net)
        self.outputs = outputs    # list of (pin, net)
        self.table = table        # for "logic": {output pin: truth table}


class Circuit:
    def __init__(self, config_path, liberty_path):
        config_path = Path(config_path)
        self.config = tomllib.loads(config_path.read_text())
        self.top = self.config["top"]
        netlist = read_netlist([config_path.parent / name for name in self.config["netlists"]],
                               self.top)
        self.netlist = netlist
        self.black_boxes = set(self.config.get("black_boxes", []))
        wanted = {instance.cell_type for instance in netlist.instances} - self.black_boxes
        self.cells = read_liberty(liberty_path, wanted)
        missing = wanted - set(self.cells)
        if missing:
            raise ModelError(f"cells not in the Liberty file: {sorted(missing)}")
        self.instances = {instance.name: instance for instance in netlist.instances}
        self.build_nets()
        self.trace_clock()
        self.trace_chains()
        self.classify()

    def cell(self, instance):
        return self.cells[instance.cell_type]

    def build_nets(self):
        self.driver = {net: ("port", net) for net in self.netlist.inputs}
        self.readers = {}
        for instance in self.netlist.instances:
            if instance.cell_type in self.black_boxes:
                outputs, inputs = ["Y"], [pin for pin in instance.connections if pin != "Y"]
            else:
                cell = self.cell(instance)
                unknown = set(instance.connections) - set(cell.pins)
                open_pins = set(cell.pins) - set(instance.connections)
                if unknown or open_pins:
                    raise ModelError(f"{instance.name}: pins {sorted(unknown | open_pins)} "
                                     f"do not match {cell.name}")
                outputs, inputs = cell.outputs, cell.inputs
            for pin in outputs:
                net = instance.connections[pin]
                if net in self.driver:
                    raise ModelError(f"net {net} has two drivers")
                self.driver[net] = (instance.name, pin)
            for pin in inputs:
                self.readers.setdefault(instance.connections[pin], []).append((instance.name, pin))
        for instance in self.netlist.instances:
            for pin, net in instance.connections.items():
                if net not in self.driver:
                    raise ModelError(f"net {net} ({instance.name}/{pin}) has no driver")
        for net in self.netlist.outputs:
            if net not in self.driver:
                raise ModelError(f"output {net} has no driver")

    def is_buffer_or_inverter(self, instance):
        if instance.cell_type in self.black_boxes:
            return None
        cell = self.cell(instance)
        if cell.is_sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        table = truth_table(lambda values: evaluate_function(cell.functions[cell.outputs[0]], values),
                            cell.inputs)
        return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))

    def trace_clock(self):
        clock = self.config["clock"]
        self.clock_nets = {clock}
        self.clock_pins = set()
        pending = [clock]
        while pending:
            net = pending.pop()
            for name, pin in self.readers.get(net, []):
                instance = self.instances[name]
                self.clock_pins.add((name, pin))
                if instance.cell_type in self.black_boxes:
                    raise ModelError(f"clock reaches black box {name}")
                cell = self.cell(instance)
                if cell.is_clock_gate and pin == cell.clock_gate_role.get("clock_gate_clock_pin"):
                    out_pin = cell.clock_gate_role["clock_gate_out_pin"]
                elif cell.ff and pin == unquote(cell.ff.get("clocked_on", "")):
                    continue
                elif self.is_buffer_or_inverter(instance):
                    out_pin = cell.outputs[0]
                else:
                    raise ModelError(f"clock reaches logic pin {name}/{pin}")
                self.clock_pins.add((name, out_pin))
                out_net = instance.connections[out_pin]
                self.clock_nets.add(out_net)
                pending.append(out_net)
        for instance in self.netlist.instances:
            if instance.cell_type in self.black_boxes:
                continue
            cell = self.cell(instance)
            if cell.ff and (instance.name, cell.ff["clocked_on"]) not in self.clock_pins:
                raise ModelError(f"flop {instance.name} is not on the clock network")

    def chain_targets(self, net, parity=0):
        """Scan inputs and scan-out ports reached from net through buffers and inverters."""
        targets = []
        if net in self.netlist.port_bits[self.config["scan_out"]]:
            targets.append(("port", net, parity))
        for name, pin in self.readers.get(net, []):
            instance = self.instances[name]
            if instance.cell_type in self.black_boxes:
                continue
            cell = self.cell(instance)
            if cell.ff and pin == cell.signal_type.get("test_scan_in"):
                targets.append(("flop", name, parity))
                continue
            kind = self.is_buffer_or_inverter(instance)
            if kind:
                targets += self.chain_targets(instance.connections[cell.outputs[0]],
                                              parity ^ (kind == "inverter"))
        return targets

    def trace_chains(self):
        scan_in = self.netlist.port_bits[self.config["scan_in"]]
        scan_out = self.netlist.port_bits[self.config["scan_out"]]
        self.chains = []
        for index in range(len(scan_in)):
            chain = []
            net = f"{self.config['scan_in']}[{index}]" if len(scan_in) > 1 else scan_in[0]
            end = f"{self.config['scan_out']}[{index}]" if len(scan_out) > 1 else scan_out[0]
            parity = 0
            while True:
                targets = self.chain_targets(net)
                if len(targets) != 1:
                    raise ModelError(f"chain {index}: {net} reaches {len(targets)} scan inputs or ports")
                kind, name, step = targets[0]
                parity ^= step
                if kind == "port":
                    if name != end:
                        raise ModelError(f"chain {index} ends at {name}")
                    break
                chain.append((name, parity))
                cell = self.cell(self.instances[name])
                net = self.instances[name].connections[cell.signal_type["test_scan_out"]]
            self.chains.append({"cells": chain, "inversion": parity})
        self.scan_flops = [name for chain in self.chains for name, _ in chain["cells"]]

    def classify(self):
        self.nonscan_flops = []
        for instance in self.netlist.instances:
            if instance.cell_type in self.black_boxes:
                continue
            cell = self.cell(instance)
            if cell.ff:
                if instance.name not in self.scan_flops:
                    self.nonscan_flops.append(instance.name)
            elif cell.is_clock_gate:
                pass
            elif cell.is_sequential:
                raise ModelError(f"{instance.name}: sequential cell {cell.name} not modelled")
        self.boxes = [instance.name for instance in self.netlist.instances
                      if instance.cell_type in self.black_boxes]

    def q_net(self, name):
        instance = self.instances[name]
        outputs = self.cell(instance).outputs
        if len(outputs) != 1:
            raise ModelError(f"flop {name} has {len(outputs)} outputs")
        return instance.connections[outputs[0]]

    def faults(self):
        pins = []
        for instance in self.netlist.instances:
            if instance.cell_type in self.black_boxes:
                continue
            for pin in self.cell(instance).pins:
                pins.append((instance.name, pin))
        return [(name, pin, value) for name, pin in sorted(pins) for value in (0, 1)]


# SIMULATION
#
# A value is a pair (can0, can1) of bit vectors over the simulated cases: bit j
# of can0 is set when the net may be 0 in case j, bit j of can1 when it may be
# 1. A known value sets exactly one of the two, an unknown (X) sets both.
# Clock-network nets carry pulse presence the same way.

def known(value, full):
    return (full, 0) if value == 0 else (0, full)


def evaluate_exact(table, inputs, full):
    """Cell output for every completion of the unknown inputs."""
    can0 = can1 = 0
    for minterm, output in enumerate(table):
        term = full
        for bit, (zero, one) in enumerate(inputs):
            term &= one if minterm >> bit & 1 else zero
            if not term:
                break
        if output:
            can1 |= term
        else:
            can0 |= term
    return can0, can1


def next_state_table(cell):
    """Flop capture as a function of its data pins, the pulse and the held value."""
    clear = parse_function(cell.ff.get("clear", "0"))
    next_state = parse_function(cell.ff["next_state"])
    clock = cell.ff["clocked_on"]
    data = [pin for pin in cell.inputs if pin != clock]

    def capture(values):
        if evaluate_function(clear, values):
            return 0
        return evaluate_function(next_state, values) if values["PULSE"] else values["HOLD"]

    return data, truth_table(capture, data + ["PULSE", "HOLD"])


class Simulator:
    def __init__(self, circuit, free):
        self.circuit = circuit
        self.free = free
        self.flop_tables = {}
        self.nodes = self.order_nodes()

    def order_nodes(self):
        circuit = self.circuit
        nodes = []
        for instance in circuit.netlist.instances:
            if instance.cell_type in circuit.black_boxes:
                continue
            cell = circuit.cell(instance)
            connection = instance.connections
            if cell.ff:
                if self.free or instance.name in circuit.scan_flops:
                    continue
                data, table = self.flop_table(cell)
                inputs = [(pin, connection[pin]) for pin in data]
                inputs.append((cell.ff["clocked_on"], connection[cell.ff["clocked_on"]]))
                nodes.append(Node(instance, "steady", inputs, [(cell.outputs[0], connection[cell.outputs[0]])],
                                  table))
            elif cell.is_clock_gate:
                roles = cell.clock_gate_role
                inputs = [(roles[role], connection[roles[role]]) for role in
                          ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin")]
                out = roles["clock_gate_out_pin"]
                table = truth_table(lambda v: v["P"] & (v["G"] | v["T"]), ["P", "G", "T"])
                nodes.append(Node(instance, "logic", inputs, [(out, connection[out])], {out: table}))
            elif (instance.name, cell.inputs[0] if cell.inputs else None) in circuit.clock_pins:
                pin_in, pin_out = cell.inputs[0], cell.outputs[0]
                nodes.append(Node(instance, "logic", [(pin_in, connection[pin_in])],
                                  [(pin_out, connection[pin_out])], {pin_out: [0, 1]}))
            else:
                tables = {pin: truth_table(lambda v, f=cell.functions[pin]: evaluate_function(f, v),
                                           cell.inputs) for pin in cell.outputs}
                nodes.append(Node(instance, "logic", [(pin, connection[pin]) for pin in cell.inputs],
                                  [(pin, connection[pin]) for pin in cell.outputs], tables))

        # topological order from the sources
        ready = set(self.sources())
        ordered = []
        pending = nodes
        while pending:
            remaining = [node for node in pending if not all(net in ready for _, net in node.inputs)]
            done = [node for node in pending if node not in remaining]
            if not done:
                raise ModelError("combinational loop through "
                                 + ", ".join(node.instance.name for node in remaining))
            for node in done:
                ordered.append(node)
                ready.update(net for _, net in node.outputs)
            pending = remaining
        return ordered

    def flop_table(self, cell):
        if cell.name not in self.flop_tables:
            self.flop_tables[cell.name] = next_state_table(cell)
        return self.flop_tables[cell.name]

    def sources(self):
        circuit = self.circuit
        nets = list(circuit.netlist.inputs)
        flops = circuit.scan_flops + (circuit.nonscan_flops if self.free else [])
        nets += [circuit.q_net(name) for name in flops]
        nets += [circuit.instances[name].connections["Y"] for name in circuit.boxes]
        return nets

    def run(self, values, full, fault=None):
        """Evaluate every node; values holds the sources and is extended in place."""
        circuit = self.circuit
        fault_pin = fault[:2] if fault else None
        forced = None
        if fault:
            forced = (full, 0) if fault[:2] in circuit.clock_pins else known(fault[2], full)
            driver_net = circuit.instances[fault[0]].connections[fault[1]]
            if circuit.driver.get(driver_net) == fault_pin and driver_net in values:
                values[driver_net] = forced
        for node in self.nodes:
            inputs = []
            for pin, net in node.inputs:
                inputs.append(forced if (node.instance.name, pin) == fault_pin else values[net])
            if node.kind == "steady":
                inputs.append((full, full))
                pin, net = node.outputs[0]
                values[net] = evaluate_exact(node.table, inputs, full)
            else:
                for pin, net in node.outputs:
                    values[net] = evaluate_exact(node.table[pin], inputs, full)
            for pin, net in node.outputs:
                if (node.instance.name, pin) == fault_pin:
                    values[net] = forced
        return values

    def captures(self, values, full, flops, fault=None):
        """Next state of each flop by the flop model, with the held value from its own source."""
        circuit = self.circuit
        result = {}
        for name in flops:
            instance = circuit.instances[name]
            cell = circuit.cell(instance)
            data, table = self.flop_table(cell)
            pins = data + [cell.ff["clocked_on"]]
            inputs = []
            for pin in pins:
                if fault and fault[:2] == (name, pin):
                    inputs.append((full, 0) if (name, pin) in circuit.clock_pins else known(fault[2], full))
                else:
                    inputs.append(values[instance.connections[pin]])
            inputs.append(self.state[name])
            result[name] = evaluate_exact(table, inputs, full)
        return result


def variable(bit, width):
    """Vector whose bit j is bit number `bit` of j."""
    period = 2 << bit
    vector = ((1 << (1 << bit)) - 1) << (1 << bit)
    length = period
    while length < width:
        vector |= vector << length
        length *= 2
    return vector & ((1 << width) - 1)


def pattern_sources(circuit):
    """Source values of the exhaustive pattern set, one case per pattern index."""
    flops = circuit.scan_flops
    width = 2 << len(flops)
    full = (1 << width) - 1
    config = circuit.config
    hold = config.get("hold", {})
    scan_in = set(circuit.netlist.port_bits[config["scan_in"]])
    values = {}
    state = {}
    for net in circuit.netlist.inputs:
        base = net.split("[")[0]
        if net == config["clock"]:
            values[net] = known(1, full)
        elif net == config["scan_enable"]:
            shift = variable(len(flops), width)
            values[net] = (full & ~shift, shift)
        elif net in scan_in:
            values[net] = known(0, full)
        else:
            value = hold.get(net, hold.get(base, hold.get("*")))
            if value is None:
                raise ModelError(f"no hold value for input {net}")
            values[net] = known(int(value), full)
    for index, name in enumerate(flops):
        loaded = variable(index, width)
        state[name] = (full & ~loaded, loaded)
        values[circuit.q_net(name)] = state[name]
    for name in circuit.boxes:
        values[circuit.instances[name].connections["Y"]] = (full, full)
    return width, full, values, state


def free_sources(circuit, simulator):
    names = simulator.sources()
    width = 1 << len(names)
    full = (1 << width) - 1
    values = {}
    for bit, net in enumerate(names):
        vector = variable(bit, width)
        values[net] = (full & ~vector, vector)
    state = {name: values[circuit.q_net(name)]
             for name in circuit.scan_flops + circuit.nonscan_flops}
    return width, full, values, state


def differs_known(good, faulty):
    return (good[0] & ~good[1] & faulty[1] & ~faulty[0]) | (good[1] & ~good[0] & faulty[0] & ~faulty[1])


def analyse(circuit):
    faults = circuit.faults()

    # exhaustive pattern set
    patterns = Simulator(circuit, free=False)
    width, full, sources, state = pattern_sources(circuit)
    patterns.state = state
    good_values = patterns.run(dict(sources), full)
    good = patterns.captures(good_values, full, circuit.scan_flops)
    circuit.good_captures = good
    detections = {}
    for fault in faults:
        values = patterns.run(dict(sources), full, fault)
        faulty = patterns.captures(values, full, circuit.scan_flops, fault)
        detected = 0
        for name in circuit.scan_flops:
            detected |= differs_known(good[name], faulty[name])
        detections[fault] = [index for index in range(width) if detected >> index & 1]

    # free circuit
    free = Simulator(circuit, free=True)
    width, full, sources, state = free_sources(circuit, free)
    free.state = state
    flops = circuit.scan_flops + circuit.nonscan_flops
    observed = list(circuit.netlist.outputs)
    observed += [circuit.instances[name].connections[pin] for name in circuit.boxes
                 for pin in circuit.instances[name].connections if pin != "Y"]
    good_values = free.run(dict(sources), full)
    good = free.captures(good_values, full, flops)
    classes = {}
    for fault in faults:
        if detections[fault]:
            classes[fault] = "DT"
            continue
        values = free.run(dict(sources), full, fault)
        faulty = free.captures(values, full, flops, fault)
        difference = any(differs_known(good[name], faulty[name]) for name in flops)
        difference = difference or any(differs_known(good_values[net], values[net]) for net in observed)
        classes[fault] = "AU" if difference else "UD"
    return faults, detections, classes


# TRANSITIONS
# A fault (cell, pin, v) is slow to rise for v = 0 and slow to fall for v = 1. It needs the pin at v in the
# fault-free frame A, and is the stuck-at v fault of frame B. A late edge on a clock pin moves both pulses
# alike, so its faults are not modelled and are ND.

def launch_condition(circuit, values, fault, full):
    net = circuit.instances[fault[0]].connections[fault[1]]
    zero, one = values[net]
    wanted = 1 if fault[:2] in circuit.clock_pins else fault[2]
    return one & ~zero & full if wanted else zero & ~one & full


def frame_b_sources(circuit, sources, captured, frame_b_free=None):
    values = dict(sources)
    if frame_b_free:
        values.update(frame_b_free)
    for name, value in captured.items():
        values[circuit.q_net(name)] = value
    return values


def analyse_transitions(circuit):
    faults = circuit.faults()

    # every load, launch and capture with scan_en low
    patterns = Simulator(circuit, free=False)
    width, full, sources, state = pattern_sources(circuit)
    width //= 2
    full = (1 << width) - 1
    sources = {net: (zero & full, one & full) for net, (zero, one) in sources.items()}
    state = {name: (zero & full, one & full) for name, (zero, one) in state.items()}
    patterns.state = state
    frame_a = patterns.run(dict(sources), full)
    launched = patterns.captures(frame_a, full, circuit.scan_flops)
    patterns.state = launched
    frame_b = patterns.run(frame_b_sources(circuit, sources, launched), full)
    good = patterns.captures(frame_b, full, circuit.scan_flops)
    circuit.good_captures = good
    detections = {}
    for fault in faults:
        if fault[:2] in circuit.clock_pins:
            detections[fault] = []
            continue
        condition = launch_condition(circuit, frame_a, fault, full)
        values = patterns.run(frame_b_sources(circuit, sources, launched), full, fault)
        faulty = patterns.captures(values, full, circuit.scan_flops, fault)
        detected = 0
        for name in circuit.scan_flops:
            detected |= differs_known(good[name], faulty[name])
        detected &= condition
        detections[fault] = [index for index in range(width) if detected >> index & 1]

    # free two-frame circuit: frame B takes new ports and memory outputs, and the flops from frame A
    free = Simulator(circuit, free=True)
    names_a = free.sources()
    names_b = list(circuit.netlist.inputs) + [circuit.instances[name].connections["Y"] for name in circuit.boxes]
    width = 1 << (len(names_a) + len(names_b))
    full = (1 << width) - 1
    sources = {}
    for bit, net in enumerate(names_a):
        vector = variable(bit, width)
        sources[net] = (full & ~vector, vector)
    fresh = {}
    for bit, net in enumerate(names_b, len(names_a)):
        vector = variable(bit, width)
        fresh[net] = (full & ~vector, vector)
    flops = circuit.scan_flops + circuit.nonscan_flops
    free.state = {name: sources[circuit.q_net(name)] for name in flops}
    frame_a = free.run(dict(sources), full)
    launched = free.captures(frame_a, full, flops)
    free.state = launched
    observed = list(circuit.netlist.outputs)
    observed += [circuit.instances[name].connections[pin] for name in circuit.boxes
                 for pin in circuit.instances[name].connections if pin != "Y"]
    frame_b = free.run(frame_b_sources(circuit, sources, launched, fresh), full)
    good = free.captures(frame_b, full, flops)
    classes = {}
    for fault in faults:
        if fault[:2] in circuit.clock_pins:
            classes[fault] = "ND"
            continue
        if detections[fault]:
            classes[fault] = "DT"
            continue
        condition = launch_condition(circuit, frame_a, fault, full)
        values = free.run(frame_b_sources(circuit, sources, launched, fresh), full, fault)
        faulty = free.captures(values, full, flops, fault)
        difference = 0
        for name in flops:
            difference |= differs_known(good[name], faulty[name])
        for net in observed:
            difference |= differs_known(frame_b[net], values[net])
        classes[fault] = "AU" if difference & condition else "UD"
    return faults, detections, classes


def write_transition_results(circuit, faults, detections, classes, out):
    out.mkdir(parents=True, exist_ok=True)
    name = circuit.top
    header = f"# Generated by tests/cases/atpg_small/exhaustive.py --model transition for {name}.\n"
    kinds = ("STR", "STF")
    lines = [header, "# <pin> <STR|STF> <pattern>[,<pattern>...] or -\n"]
    for fault in faults:
        listed = ",".join(str(index) for index in detections[fault]) or "-"
        lines.append(f"{fault[0]}/{fault[1]} {kinds[fault[2]]} {listed}\n")
    (out / f"{name}.transition.detections").write_text("".join(lines))
    lines = [header, "# <pin> <STR|STF> <class>\n"]
    for fault in faults:
        lines.append(f"{fault[0]}/{fault[1]} {kinds[fault[2]]} {classes[fault]}\n")
    (out / f"{name}.transition.classes").write_text("".join(lines))


def write_results(circuit, faults, detections, classes, out):
    out.mkdir(parents=True, exist_ok=True)
    name = circuit.top
    header = f"# Generated by tests/cases/atpg_small/exhaustive.py for {name}.\n"
    lines = [header, "# <pin> <SA0|SA1> <pattern>[,<pattern>...] or -\n"]
    for fault in faults:
        listed = ",".join(str(index) for index in detections[fault]) or "-"
        lines.append(f"{fault[0]}/{fault[1]} SA{fault[2]} {listed}\n")
    (out / f"{name}.detections").write_text("".join(lines))
    lines = [header, "# <pin> <SA0|SA1> <class>\n"]
    for fault in faults:
        lines.append(f"{fault[0]}/{fault[1]} SA{fault[2]} {classes[fault]}\n")
    (out / f"{name}.classes").write_text("".join(lines))

    # good circuit in the patterns format
    config = circuit.config
    lines = [header]
    for net in circuit.netlist.inputs:
        if net != config["clock"] and net != config["scan_enable"] and \
                net not in circuit.netlist.port_bits[config["scan_in"]]:
            hold = config.get("hold", {})
            lines.append(f"hold {net} {hold.get(net, hold.get(net.split('[')[0], hold.get('*')))}\n")
    flops = circuit.scan_flops
    for index in range(2 << len(flops)):
        lines.append(f"pattern {index} {'shift' if index >> len(flops) else 'capture'}\n")
        loads, unloads = [], []
        for chain in circuit.chains:
            load = unload = ""
            for cell, _ in chain["cells"]:
                load += str(index >> flops.index(cell) & 1)
                zero, one = (vector >> index & 1 for vector in circuit.good_captures[cell])
                unload += "X" if zero and one else str(one)
            loads.append(load)
            unloads.append(unload)
        lines += [f"load {chain} {bits}\n" for chain, bits in enumerate(loads)]
        lines += [f"unload {chain} {bits}\n" for chain, bits in enumerate(unloads)]
    (out / f"{name}.patterns").write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Exhaustive stuck-at reference for a small scan circuit.")
    parser.add_argument("--config", default=HERE / "small.toml", type=Path)
    parser.add_argument("--liberty", default=LIBERTY, type=Path)
    parser.add_argument("--out", default=ROOT / "build/atpg_small/reference", type=Path)
    parser.add_argument("--model", choices=("stuck-at", "transition"), default="stuck-at")
    args = parser.parse_args()
    try:
        circuit = Circuit(args.config, args.liberty)
        if args.model == "transition":
            faults, detections, classes = analyse_transitions(circuit)
        else:
            faults, detections, classes = analyse(circuit)
    except (ModelError, OSError) as error:
        print(f"exhaustive.py: {error}", file=sys.stderr)
        return 1
    if args.model == "transition":
        write_transition_results(circuit, faults, detections, classes, args.out)
    else:
        write_results(circuit, faults, detections, classes, args.out)
    for index, chain in enumerate(circuit.chains):
        cells = " ".join(f"{name}{'~' if parity else ''}" for name, parity in chain["cells"])
        print(f"chain {index}: {cells} (inversion {chain['inversion']})")
    counts = {kind: sum(1 for value in classes.values() if value == kind) for kind in ("DT", "UD", "AU")}
    count = (1 if args.model == "transition" else 2) << len(circuit.scan_flops)
    print(f"{circuit.top}: {len(faults)} {args.model} faults, {count} patterns, "
          + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    print(f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
