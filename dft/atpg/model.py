import fnmatch
import re
from collections import defaultdict

from kyupy.circuit import Circuit, Line, Node

from . import liberty

# PRIMITIVES
# Each mapping lists (primitive, inputs, output); inputs and outputs are cell pins or local names.
# Multiplexers take the consensus term, so an unknown select with equal data gives a known output.
MAPS = {
    'inv': [('inv', ['A'], 'Y')],
    'buf': [('buf', ['A'], 'X')],
    'dlygate4sd1': [('buf', ['A'], 'X')],
    'dlygate4sd2': [('buf', ['A'], 'X')],
    'dlygate4sd3': [('buf', ['A'], 'X')],
    'nand2': [('nand2', ['A', 'B'], 'Y')],
    'nand3': [('nand3', ['A', 'B', 'C'], 'Y')],
    'nand4': [('nand4', ['A', 'B', 'C', 'D'], 'Y')],
    'nor2': [('nor2', ['A', 'B'], 'Y')],
    'nor3': [('nor3', ['A', 'B', 'C'], 'Y')],
    'nor4': [('nor4', ['A', 'B', 'C', 'D'], 'Y')],
    'and2': [('and2', ['A', 'B'], 'X')],
    'and3': [('and3', ['A', 'B', 'C'], 'X')],
    'and4': [('and4', ['A', 'B', 'C', 'D'], 'X')],
    'or2': [('or2', ['A', 'B'], 'X')],
    'or3': [('or3', ['A', 'B', 'C'], 'X')],
    'or4': [('or4', ['A', 'B', 'C', 'D'], 'X')],
    'xor2': [('xor2', ['A', 'B'], 'X')],
    'xnor2': [('xnor2', ['A', 'B'], 'Y')],
    'nand2b': [('inv', ['A_N'], 'a'), ('nand2', ['a', 'B'], 'Y')],
    'nand3b': [('inv', ['A_N'], 'a'), ('nand3', ['a', 'B', 'C'], 'Y')],
    'nor2b': [('inv', ['B_N'], 'b'), ('nor2', ['A', 'b'], 'Y')],
    'a21oi': [('aoi21', ['A1', 'A2', 'B1'], 'Y')],
    'a21o': [('ao21', ['A1', 'A2', 'B1'], 'X')],
    'o21ai': [('oai21', ['A1', 'A2', 'B1'], 'Y')],
    'a22oi': [('aoi22', ['A1', 'A2', 'B1', 'B2'], 'Y')],
    'a221oi': [('ao22', ['A1', 'A2', 'B1', 'B2'], 'ab'), ('nor2', ['ab', 'C1'], 'Y')],
    'mux2': [('inv', ['S'], 's'), ('and2', ['A0', 's'], 'low'), ('and2', ['A1', 'S'], 'high'),
             ('and2', ['A0', 'A1'], 'both'), ('or3', ['low', 'high', 'both'], 'X')],
    'tiehi': [('__const1__', [], 'L_HI')],
    'tielo': [('__const0__', [], 'L_LO')],
}

# Next state of a scan flop, and the steady state of a flop that is not scanned.
SCAN_FLOP = [
    ('inv', ['SCE'], 'sce_n'), ('and2', ['D', 'sce_n'], 'd_path'), ('and2', ['SCD', 'SCE'], 'scan_path'),
    ('and2', ['D', 'SCD'], 'data_both'), ('or3', ['d_path', 'scan_path', 'data_both'], 'data'),
    ('inv', ['CLK'], 'clk_n'), ('and2', ['@state', 'clk_n'], 'held'), ('and2', ['data', 'CLK'], 'taken'),
    ('and2', ['@state', 'data'], 'hold_both'), ('or3', ['held', 'taken', 'hold_both'], 'kept'),
    ('and2', ['RESET_B', 'kept'], '@next'),
]
PLAIN_FLOP = [
    ('inv', ['CLK'], 'clk_n'), ('and2', ['@state', 'clk_n'], 'held'), ('and2', ['D', 'CLK'], 'taken'),
    ('and2', ['@state', 'D'], 'hold_both'), ('or3', ['held', 'taken', 'hold_both'], 'kept'),
    ('and2', ['RESET_B', 'kept'], '@next'),
]
CLOCK_GATE = [('or2', ['GATE', 'SCE'], 'enable'), ('and2', ['CLK', 'enable'], 'GCLK')]

SKIPPED = re.compile(r'sg13g2_(fill|decap)_\d+$')
SINK_CELLS = re.compile(r'sg13g2_antennanp$')
CLOCK_PASS = re.compile(r'sg13g2_(buf|inv|dlygate\w+?)_\d+$')


def map_name(master):
    match = re.match(r'sg13g2_(\w+?)_\d+$', master) or re.match(r'sg13g2_(\w+)$', master)
    return match.group(1) if match else None


def cell_kind(master, black_boxes):
    if any(fnmatch.fnmatch(master, pattern) for pattern in black_boxes):
        return 'black_box'
    if SKIPPED.match(master):
        return 'skip'
    if SINK_CELLS.match(master):
        return 'sink'
    if re.match(r'sg13g2_sdfrbpq_\d+$', master):
        return 'scan_flop'
    if re.match(r'sg13g2_dfrbpq_\d+$', master):
        return 'plain_flop'
    if re.match(r'sg13g2_slgcp_\d+$', master):
        return 'clock_gate'
    if map_name(master) in MAPS:
        return 'logic'
    raise SystemExit(f'no model for cell {master}')


class Model:
    """The kyupy circuit of one capture cycle, with the line of every cell pin."""

    def __init__(self, flat, config, cells_liberty, free=False):
        self.flat = flat
        self.free = free
        self.circuit = Circuit(config['top'])
        self.black_boxes = config.get('black_boxes', [])
        self.clock = config['clock']
        self.pin_line = {}              # 'path/PIN' -> line index
        self.pin_net = {}               # 'path/PIN' -> net
        self.pin_direction = {}         # 'path/PIN' -> 'in' or 'out'
        self.pin_cell = {}              # 'path/PIN' -> (path, master)
        self.flops = []                 # scan flop paths in state order
        self.flop_state = {}            # path -> DFF node
        self.inputs = {}                # port bit or special name -> node
        self.sinks = {}                 # line index -> what the sink stands for
        self.observed = []              # line indices observed in free mode
        self.reset_pins = []
        self.gate_pins = []
        self.liberty = cells_liberty
        self.build()

    # NETS
    def build(self):
        flat = self.flat
        circuit = self.circuit
        drivers = {}
        readers = defaultdict(list)
        self.kinds = {}
        for path, master, pins in flat.cells:
            kind = cell_kind(master, self.black_boxes)
            self.kinds[path] = kind
            if kind == 'skip':
                continue
            directions = self.pin_directions(master, kind, pins)
            for pin, net in pins.items():
                if directions[pin] == 'out':
                    if net in drivers:
                        raise SystemExit(f'net {flat.net_names[net]} has two drivers')
                    drivers[net] = (path, pin)
                else:
                    readers[net].append((path, pin))
        for name, direction, net in flat.ports:
            if direction == 'input':
                drivers.setdefault(net, ('port', name))
            else:
                readers[net].append(('port', name))
        for value, net in flat.const_nets.items():
            drivers[net] = ('const', value)
        self.drivers, self.readers = drivers, readers
        self.clock_nets = self.trace_clock()

        # nodes of every cell
        self.entries = {}               # (path, pin) -> (node, position) or None
        self.outputs = {}               # (path, pin) -> node
        self.unknown = None
        for path, master, pins in flat.cells:
            kind = self.kinds[path]
            if kind != 'skip':
                self.add_cell(path, master, kind, pins)
        for name, direction, net in flat.ports:
            if direction == 'input' and drivers.get(net) == ('port', name):
                node = Node(circuit, f'port:{name}', '__port__')
                circuit.io_nodes.append(node)
                self.inputs[name] = node
                self.outputs[('port', name)] = node
            elif direction == 'output':
                self.entries[('port', name)] = self.add_sink(f'port:{name}', f'output {name}', observe=True)
        for value, net in flat.const_nets.items():
            self.outputs[('const', value)] = Node(circuit, f'const:{value}', f'__const{value}__')

        for net in range(len(flat.net_names)):
            self.connect(net)

    def pin_directions(self, master, kind, pins):
        if kind == 'black_box':
            return {pin: 'in' for pin in pins}
        cell = self.liberty.get(master)
        if cell is None:
            raise SystemExit(f'{master} is not in the Liberty file')
        directions = {}
        for pin in pins:
            if pin in cell.outputs:
                directions[pin] = 'out'
            elif pin in cell.inputs:
                directions[pin] = 'in'
            else:
                raise SystemExit(f'{master} has no pin {pin}')
        return directions

    def trace_clock(self):
        clock_nets = set()
        start = [net for name, direction, net in self.flat.ports if name == self.clock]
        if not start:
            raise SystemExit(f'no clock port {self.clock}')
        cells = {path: (master, pins) for path, master, pins in self.flat.cells}
        queue = list(start)
        while queue:
            net = queue.pop()
            if net in clock_nets:
                continue
            clock_nets.add(net)
            for path, pin in self.readers.get(net, []):
                if path == 'port':
                    raise SystemExit(f'the clock reaches output {pin}')
                master, pins = cells[path]
                kind = self.kinds[path]
                if kind == 'logic' and CLOCK_PASS.match(master):
                    queue.append(pins['Y' if 'Y' in pins else 'X'])
                elif kind == 'clock_gate' and pin == 'CLK':
                    queue.append(pins['GCLK'])
                elif kind in ('scan_flop', 'plain_flop') and pin == 'CLK':
                    pass
                elif kind in ('black_box', 'sink'):
                    pass
                else:
                    raise SystemExit(f'the clock reaches {path}/{pin} ({master})')
        return clock_nets

    # CELLS
    def add_cell(self, path, master, kind, pins):
        circuit = self.circuit
        if kind == 'black_box':
            for pin, net in pins.items():
                if self.drivers.get(net) == (path, pin) or net not in self.drivers:
                    self.drivers[net] = (path, pin)
                    self.outputs[(path, pin)] = self.add_input(f'{path}/{pin}', unknown=True)
                else:
                    self.entries[(path, pin)] = self.add_sink(f'{path}/{pin}', f'memory input {path}/{pin}', observe=True)
            return
        if kind == 'sink':
            for pin in pins:
                self.entries[(path, pin)] = self.add_sink(f'{path}/{pin}', f'antenna {path}/{pin}', observe=False)
            return
        if kind == 'logic':
            steps = MAPS[map_name(master)]
            if pins.get('A') in self.clock_nets and CLOCK_PASS.match(master):
                steps = [('buf', ['A'], 'Y' if 'Y' in pins else 'X')]
        elif kind == 'clock_gate':
            steps = CLOCK_GATE
            self.gate_pins += [f'{path}/GATE', f'{path}/SCE']
        elif kind == 'scan_flop' or (kind == 'plain_flop' and self.free):
            steps = SCAN_FLOP if kind == 'scan_flop' else PLAIN_FLOP
            self.reset_pins.append(f'{path}/RESET_B')
        else:
            steps = [('buf', ['@unknown'], 'x')] + [
                tuple([step[0], ['x' if name == '@state' else name for name in step[1]], 'Q' if step[2] == '@next' else step[2]])
                for step in PLAIN_FLOP]
            self.reset_pins.append(f'{path}/RESET_B')
        self.add_steps(path, master, kind, pins, steps)

    def add_steps(self, path, master, kind, pins, steps):
        circuit = self.circuit
        uses = defaultdict(list)
        nodes = {}
        state = None
        if any('@state' in step[1] for step in steps):
            state = Node(circuit, f'{path}/state', 'DFF')
            self.flop_state[path] = state
            if kind == 'scan_flop':
                self.flops.append(path)
            state_fork = Node(circuit, f'{path}/state~')
            Line(circuit, state, state_fork)
            q_node = Node(circuit, f'{path}/Q', 'buf')
            Line(circuit, state_fork, (q_node, 0))
            self.outputs[(path, 'Q')] = q_node
        for index, (primitive, inputs, output) in enumerate(steps):
            node = Node(circuit, f'{path}/{index}:{primitive}', primitive)
            nodes[output] = node
            for position, name in enumerate(inputs):
                uses[name].append((node, position))
            if output in pins:
                self.outputs[(path, output)] = node
        for name, places in uses.items():
            if name in nodes:
                source = nodes[name]
            elif name == '@state':
                source = state_fork
            elif name == '@unknown':
                source = self.unknown_node()
            else:
                source = None
            if source is not None:
                if len(places) == 1 or name == '@state':
                    for place in places:
                        Line(circuit, source, place)
                else:
                    fork = Node(circuit, f'{path}/{name}~')
                    Line(circuit, source, fork)
                    for place in places:
                        Line(circuit, fork, place)
                continue
            if name not in pins:
                raise SystemExit(f'{path} ({master}) has no connection on {name}')
            if len(places) == 1:
                self.entries[(path, name)] = places[0]
            else:
                fork = Node(circuit, f'{path}/{name}~')
                self.entries[(path, name)] = (fork, 0)
                for place in places:
                    Line(circuit, fork, place)
        for pin in pins:
            if (path, pin) not in self.entries and (path, pin) not in self.outputs:
                if pin in self.liberty[master].inputs:
                    self.entries[(path, pin)] = self.add_sink(f'{path}/{pin}', f'unused pin {path}/{pin}', observe=False)
        if state is not None:
            Line(circuit, nodes['@next'], (state, 0))

    def add_input(self, name, unknown=False):
        node = Node(self.circuit, f'in:{name}', '__port__')
        self.circuit.io_nodes.append(node)
        self.inputs[name] = node
        if unknown:
            self.unknown_inputs = getattr(self, 'unknown_inputs', []) + [name]
        return node

    def add_sink(self, name, meaning, observe):
        if self.free and observe:
            node = Node(self.circuit, f'out:{name}', '__port__')
            self.circuit.io_nodes.append(node)
        else:
            node = Node(self.circuit, f'sink:{name}', 'SINK')
        self.sink_meaning = getattr(self, 'sink_meaning', {})
        self.sink_meaning[node.index] = meaning
        return (node, 0)

    def unknown_node(self):
        if self.unknown is None:
            self.unknown = Node(self.circuit, '@unknown~')
            Line(self.circuit, self.add_input('@unknown', unknown=True), self.unknown)
        return self.unknown

    def connect(self, net):
        circuit = self.circuit
        driver = self.drivers.get(net)
        net_readers = self.readers.get(net, [])
        entries = [(reader, self.entries[reader]) for reader in net_readers if reader in self.entries]
        if driver is None:
            if not entries:
                return
            source = self.add_input(f'undriven:{self.flat.net_names[net]}', unknown=True)
        else:
            source = self.outputs[driver]
        fork = Node(circuit, f'net:{net}')
        stem = Line(circuit, source, fork)
        if driver is not None and driver[0] not in ('port', 'const') and self.kinds[driver[0]] != 'black_box':
            pin = f'{driver[0]}/{driver[1]}'
            self.pin_line[pin] = stem.index
            self.pin_net[pin] = net
            self.pin_direction[pin] = 'out'
        if not entries:
            entries = [(None, self.add_sink(f'net:{net}', 'no load', observe=False))]
        for reader, place in entries:
            branch = Line(circuit, fork, place)
            if reader is not None and reader[0] != 'port' and self.kinds[reader[0]] != 'black_box':
                pin = f'{reader[0]}/{reader[1]}'
                self.pin_line[pin] = branch.index
                self.pin_net[pin] = net
                self.pin_direction[pin] = 'in'
