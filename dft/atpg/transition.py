import multiprocessing
import time
from collections import Counter, defaultdict

import numpy as np
from kyupy import logic

from . import faultsim, liberty, report, sat

SIMS = 256
NAMES = ('STR', 'STF')          # slow to rise, slow to fall; the index is the frame-B stuck-at value
START = time.time()


def log(text):
    print(f'[{time.time() - START:7.1f} s] {text}', flush=True)


# FAULTS
class Faults:
    """Uncollapsed transition faults of every cell pin, with their equivalence classes.

    Fault (pin, v) needs the pin at v in frame A and is the stuck-at v fault of frame B. A late edge on the
    clock network moves both pulses behind it alike, which a logic model cannot show, so those faults are not
    targeted and count as ND."""

    def __init__(self, constrained):
        self.model = constrained
        pins = sorted(constrained.pin_line)
        self.names = [(pin, value) for pin in pins for value in (0, 1)]
        self.index = {fault: position for position, fault in enumerate(self.names)}
        self.parent = list(range(len(self.names)))
        self.clock = np.array([constrained.pin_net[pin] in constrained.clock_nets for pin, value in self.names])
        self.line = np.array([constrained.pin_line[pin] for pin, value in self.names], dtype=np.int32)
        self.injected = np.array([0 if clock else value for (pin, value), clock in zip(self.names, self.clock)])
        self.activation = np.array([1 if clock else value for (pin, value), clock in zip(self.names, self.clock)])
        self.collapse()
        self.representative = np.array([self.find(position) for position in range(len(self.names))])

    def find(self, position):
        while self.parent[position] != position:
            self.parent[position] = self.parent[self.parent[position]]
            position = self.parent[position]
        return position

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second < first:
                first, second = second, first
            self.parent[second] = first

    def collapse(self):
        constrained = self.model

        # same line, same condition and injection
        seen = {}
        for position in range(len(self.names)):
            key = (self.line[position], self.injected[position], self.activation[position])
            if key in seen:
                self.union(seen[key], position)
            else:
                seen[key] = position

        # fan-out free nets
        for net, readers in constrained.readers.items():
            driver = constrained.drivers.get(net)
            if driver is None or driver[0] in ('port', 'const') or len(readers) != 1 or readers[0][0] == 'port':
                continue
            source, target = f'{driver[0]}/{driver[1]}', f'{readers[0][0]}/{readers[0][1]}'
            for value in (0, 1):
                if (source, value) in self.index and (target, value) in self.index:
                    self.union(self.index[(source, value)], self.index[(target, value)])

        # buffers and inverters
        for path, master, pins in constrained.flat.cells:
            if constrained.kinds.get(path) != 'logic':
                continue
            cell = constrained.liberty[master]
            if len(cell.inputs) != 1 or len(cell.outputs) != 1:
                continue
            table = liberty.truth_table(cell.functions[cell.outputs[0]], cell.inputs)
            if table not in ([0, 1], [1, 0]):
                continue
            inverting = table == [1, 0]
            source, target = f'{path}/{cell.inputs[0]}', f'{path}/{cell.outputs[0]}'
            for value in (0, 1):
                if (source, value) in self.index and (target, value ^ inverting) in self.index:
                    self.union(self.index[(source, value)], self.index[(target, value ^ inverting)])

    def structural_undetectable(self):
        """A tie net can neither launch a transition nor be stuck at its own value, and some pins drive nothing."""
        constrained = self.model
        result = {}
        tie_value = {}
        for path, master, pins in constrained.flat.cells:
            if master.startswith('sg13g2_tiehi') or master.startswith('sg13g2_tielo'):
                for pin, net in pins.items():
                    tie_value[net] = 1 if 'tiehi' in master else 0
        for value, net in constrained.flat.const_nets.items():
            tie_value[net] = value
        sink_lines = {}
        for line in constrained.circuit.lines:
            if line.reader.kind == 'SINK':
                sink_lines[line.index] = constrained.sink_meaning.get(line.reader.index, '')
        for position, (pin, value) in enumerate(self.names):
            net = constrained.pin_net[pin]
            if net in tie_value and not self.clock[position]:
                result[position] = 'tie net'
            elif self.line[position] in sink_lines and not sink_lines[self.line[position]].startswith(('output', 'memory')):
                result[position] = 'drives nothing'
        return result


# FRAMES
def next_frame(frame_a, captured, flop_positions):
    """Frame-B assignment: the launched state on the flops, every port as in frame A."""
    frame_b = frame_a.copy()
    state = captured[flop_positions]
    frame_b[flop_positions] = np.where((state == logic.ZERO) | (state == logic.ONE), state, logic.UNKNOWN)
    return frame_b


def activated(simulator, lines, values):
    """Pattern bits where each line is known at its value in the simulated frame."""
    locations = simulator.sim.c_locs[lines]
    low = simulator.good[locations, 0, :]
    high = simulator.good[locations, 1, :]
    one = low & high
    zero = ~low & ~high
    return np.where(np.asarray(values)[:, np.newaxis] == 1, one, zero) & simulator.valid


# WORKERS
# The models and simulators are built before the pool forks, so every worker shares them.
SHARED = {}


def simulate_chunk(task):
    frame_a, frame_b, positions = task
    simulator = SHARED['simulator']
    faults = SHARED['faults']
    simulator.load(frame_a)
    launch = activated(simulator, faults.line[positions], faults.activation[positions])
    simulator.load(frame_b)
    detections = simulator.run(faults.line[positions], faults.injected[positions])
    return positions, detections & launch


def solve_fault(task):
    position, budget = task
    faults = SHARED['faults']
    line = int(faults.line[position])
    stuck, launch = int(faults.injected[position]), int(faults.activation[position])
    status, values = solve(SHARED['graph'], line, stuck, launch, SHARED['constrained_input'], fresh_ports=False,
                           observe_ports=False, budget=budget)
    return position, status, values


def solve_free(task):
    position, budget = task
    faults = SHARED['faults']
    pin, value = faults.names[position]
    status, unused = solve(SHARED['free_graph'], SHARED['free_model'].pin_line[pin], int(faults.injected[position]),
                           int(faults.activation[position]), lambda position: 'free', fresh_ports=True,
                           observe_ports=True, budget=budget)
    return position, status


def simulate_free_chunk(task):
    frame_a, frame_b, positions = task
    simulator = SHARED['free_simulator']
    faults = SHARED['faults']
    lines = SHARED['free_lines'][positions]
    simulator.load(frame_a)
    launch = activated(simulator, lines, faults.activation[positions])
    simulator.load(frame_b)
    return positions, simulator.run(lines, faults.injected[positions]) & launch


class Members(list):
    def __init__(self, items):
        super().__init__(items)
        self.members = set(items)

    def __contains__(self, item):
        return item in self.members


def free_fault_simulator(free):
    """Fault simulator of the free circuit, which also observes the output ports and the memory inputs."""
    # The simulator looks every line's reader up in io_nodes, a list with thousands of ports in the free
    # circuit, so a list with a set beside it stands in while it is built.
    ports = free.circuit.io_nodes
    free.circuit.io_nodes = Members(ports)
    try:
        simulator = faultsim.FaultSimulator(free.circuit, sims=SIMS)
    finally:
        free.circuit.io_nodes = ports
    outputs = {node.index for node in free.circuit.io_nodes if len(node.ins) > 0}
    for line in free.circuit.lines:
        if line.reader.index in outputs:
            simulator.observed_line[line.index] = True
    return simulator


# SAT
class Frame:
    """Dual-rail values of one time frame, built on demand from the sources the frame is given."""

    def __init__(self, graph, encoder, source):
        self.graph = graph
        self.encoder = encoder
        self.source = source
        self.values = {}

    def value(self, line):
        values = self.values
        if line in values:
            return values[line]
        graph = self.graph
        pending = [line]
        while pending:
            current = pending[-1]
            if current in values:
                pending.pop()
                continue
            driver = graph.line_driver[current]
            kind = sat.KINDS[graph.kind[driver]]
            if kind in ('DFF', '__port__'):
                values[current] = self.source(driver)
            elif kind in ('__const0__', '__const1__'):
                values[current] = self.encoder.constant(1 if kind == '__const1__' else 0)
            else:
                missing = [source for source in graph.ins[driver] if source not in values]
                if missing:
                    pending.extend(missing)
                    continue
                values[current] = self.encoder.gate(graph.kind[driver], [values[source] for source in graph.ins[driver]])
            pending.pop()
        return values[line]


def solve(graph, fault_line, stuck, launch, inputs, fresh_ports, observe_ports, budget):
    """Two-frame problem of one transition fault: ('detected', {s position: value}), ('undetectable', None)
    or ('undecided', None). inputs(position) gives 'free', 0, 1 or None (X) for every s node of frame A;
    frame B takes the flops from frame A and the ports either as in frame A or, with fresh_ports, anew."""
    cone, observed = sat.fanout_cone(graph, fault_line, observe_ports)
    if not observed:
        return ('undetectable', None)
    encoder = sat.Encoder()
    free_a = {}
    free_b = {}

    def source_a(driver):
        position = graph.s_position[driver]
        setting = inputs(position)
        if setting != 'free':
            return encoder.constant(setting)
        if position not in free_a:
            free_a[position] = encoder.binary()
        return free_a[position]

    def source_b(driver):
        if sat.KINDS[graph.kind[driver]] == 'DFF':
            return frame_a.value(graph.ins[driver][0])
        if not fresh_ports:
            return source_a(driver)
        position = graph.s_position[driver]
        if position not in free_b:
            free_b[position] = encoder.binary()
        return free_b[position]

    frame_a = Frame(graph, encoder, source_a)
    frame_b = Frame(graph, encoder, source_b)

    # launch condition; a fixed line that cannot launch, or keeps its stuck value in frame B, ends here
    one, zero = frame_a.value(fault_line)
    if (one if launch else zero) == -encoder.true:
        return ('undetectable', None)
    encoder.clauses.append([one if launch else zero])
    if frame_b.value(fault_line) == encoder.constant(stuck):
        return ('undetectable', None)

    # frame B, good and faulty
    cone_set = set(cone)
    faulty = {fault_line: encoder.constant(stuck)}

    def faulty_value(line):
        pending = [line]
        while pending:
            current = pending[-1]
            if current in faulty:
                pending.pop()
                continue
            driver = graph.line_driver[current]
            sources = graph.ins[driver]
            missing = [source for source in sources if source in cone_set and source not in faulty]
            if missing:
                pending.extend(missing)
                continue
            values = [faulty[source] if source in cone_set else frame_b.value(source) for source in sources]
            faulty[current] = encoder.gate(graph.kind[driver], values)
            pending.pop()
        return faulty[line]

    differences = []
    for line in observed:
        good_one, good_zero = frame_b.value(line)
        bad_one, bad_zero = faulty_value(line)
        for first, second in ((good_one, bad_zero), (good_zero, bad_one)):
            difference = encoder.new()
            encoder.clauses.append([-difference, first])
            encoder.clauses.append([-difference, second])
            differences.append(difference)
    encoder.clauses.append(differences)

    with sat.Solver(name='cadical195', bootstrap_with=encoder.clauses) as solver:
        solver.conf_budget(budget)
        result = solver.solve_limited()
        if result is None:
            return ('undecided', None)
        if result is False:
            return ('undetectable', None)
        model = solver.get_model()
    return ('detected', {position: 1 if model[one - 1] > 0 else 0 for position, (one, zero) in free_a.items()})


# GENERATION
class Generator:
    def __init__(self, faults, inputs, threads, seed, structural):
        self.faults = faults
        self.inputs = inputs
        self.threads = threads
        self.rng = np.random.default_rng(seed)
        self.status = {}                # representative -> class
        self.first = {}                 # representative -> pattern index
        self.patterns = []              # (loads column, 0); every pattern is a launch-on-capture one
        self.representatives = sorted(set(faults.representative.tolist()))
        for position in self.representatives:
            if position in structural:
                self.status[position] = 'UD'
            elif faults.clock[position]:
                self.status[position] = 'ND'
        self.pool = multiprocessing.get_context('fork').Pool(threads)

    def remaining(self):
        return [position for position in self.representatives if position not in self.status]

    def frames(self, loads):
        simulator = SHARED['simulator']
        frame_a = self.inputs.assignment(loads, np.zeros(loads.shape[1], dtype=np.uint8))
        captured = simulator.load(frame_a)
        return frame_a, next_frame(frame_a, captured, self.inputs.flop_positions)

    def detect(self, loads, targets):
        """Detecting pattern bits of every target fault, unpacked to one row of loads.shape[1] each."""
        frame_a, frame_b = self.frames(loads)
        chunks = np.array_split(targets, min(len(targets), self.threads * 4))
        for positions, detections in self.pool.imap_unordered(simulate_chunk,
                                                               [(frame_a, frame_b, chunk) for chunk in chunks]):
            yield positions, np.unpackbits(detections, axis=1, bitorder='little')[:, :loads.shape[1]]

    def fault_simulate(self, loads):
        """Simulates a batch against every remaining fault and keeps the patterns that detect first."""
        targets = np.array(self.remaining(), dtype=np.int64)
        if len(targets) == 0:
            return 0
        first = {}
        for positions, bits in self.detect(loads, targets):
            hit = bits.any(axis=1)
            for position, row in zip(positions[hit], bits[hit]):
                first[int(position)] = int(np.argmax(row))
        used = sorted(set(first.values()))
        renumber = {pattern: len(self.patterns) + offset for offset, pattern in enumerate(used)}
        for pattern in used:
            self.patterns.append((loads[:, pattern].copy(), 0))
        for position, pattern in first.items():
            self.status[position] = 'DT'
            self.first[position] = renumber[pattern]
        return len(first)

    def random_phase(self, batches, stop_below):
        flops = len(self.inputs.flop_positions)
        for batch in range(batches):
            loads = self.rng.integers(0, 2, size=(flops, SIMS), dtype=np.uint8)
            found = self.fault_simulate(loads)
            log(f'random batch {batch}: {found} detected, {len(self.remaining())} left, {len(self.patterns)} patterns kept')
            if found < stop_below:
                break

    def constant_lines(self):
        """Known value of every line whatever the load, or None, under the held ports; the same in both frames."""
        simulator = SHARED['simulator']
        flops = len(self.inputs.flop_positions)
        assignment = self.inputs.assignment(np.zeros((flops, 1), dtype=np.uint8), np.zeros(1, dtype=np.uint8))
        assignment[self.inputs.flop_positions] = logic.UNKNOWN
        simulator.load(assignment)
        low = simulator.good[simulator.sim.c_locs, 0, 0] & 1
        high = simulator.good[simulator.sim.c_locs, 1, 0] & 1
        return np.where(low == high, low.astype(np.int8), np.int8(-1))

    def fixed(self):
        """Faults that the held ports alone make undetectable: a fixed line can neither launch nor change in
        frame B, and a scan data pin is not read while its flop's SCE is fixed at 0. Clock pins are left out,
        because their fault removes a pulse that the fixed line carries."""
        constant = self.constant_lines()
        faults = self.faults
        model = faults.model
        found = []
        for position in self.remaining():
            pin, value = faults.names[position]
            if faults.clock[position]:
                continue
            path, name = pin.rsplit('/', 1)
            if constant[faults.line[position]] >= 0:
                found.append(position)
            elif name == 'SCD' and model.kinds.get(path) == 'scan_flop' and constant[model.pin_line[f'{path}/SCE']] == 0:
                found.append(position)
        return found

    def classify_free(self, positions, blocks, budget):
        """UD or AU for constrained-undetectable faults: random two-frame patterns on the free circuit first,
        then a proof for the faults that they miss."""
        if not positions:
            return Counter()
        simulator = SHARED['free_simulator']
        s_count = len(simulator.s_nodes)
        dff = SHARED['free_dff']
        targets = np.array(positions, dtype=np.int64)
        hit = set()
        for block in range(blocks):
            left = np.array([position for position in targets if position not in hit], dtype=np.int64)
            if len(left) == 0:
                break
            frame_a = np.where(self.rng.integers(0, 2, size=(s_count, SIMS)) == 1, logic.ONE, logic.ZERO).astype(np.uint8)
            captured = simulator.load(frame_a)
            frame_b = np.where(self.rng.integers(0, 2, size=(s_count, SIMS)) == 1, logic.ONE, logic.ZERO).astype(np.uint8)
            frame_b = next_frame(frame_b, captured, dff)
            chunks = np.array_split(left, min(len(left), self.threads * 4))
            for found, detections in self.pool.imap_unordered(simulate_free_chunk,
                                                                  [(frame_a, frame_b, chunk) for chunk in chunks]):
                hit.update(int(position) for position, row in zip(found, detections) if row.any())
        counts = Counter()
        for position in hit:
            self.status[position] = 'AU'
        counts['free simulation'] = len(hit)
        rest = [position for position in positions if position not in hit]
        tasks = [(position, budget) for position in rest]
        for position, status in sorted(self.pool.imap_unordered(solve_free, tasks, chunksize=4)):
            self.status[position] = {'undetectable': 'UD', 'detected': 'AU', 'undecided': 'ND'}[status]
            counts[f'free proof {status}'] += 1
        return counts

    def deterministic_phase(self, round_size, budgets, free_blocks=4):
        fixed = self.fixed()
        counts = self.classify_free(fixed, free_blocks, budgets[0])
        log(f'fixed by the held ports: {len(fixed)} faults, {dict(counts)}, {len(self.remaining())} left')
        for number, budget in enumerate(budgets):
            if number > 0:
                # A fault left ND by the smaller budget is tried again with the larger one.
                retried = [position for position in self.representatives if self.status.get(position) == 'ND']
                for position in retried:
                    del self.status[position]
                log(f'retry with {budget} conflicts: {len(retried)} ND faults')
            self.solve_rounds(round_size, budget, free_blocks)
        for position in self.remaining():
            self.status[position] = 'ND'

    def solve_rounds(self, round_size, budget, free_blocks):
        queue = self.remaining()
        tried = set()
        flops = len(self.inputs.flop_positions)
        flop_index = {position: index for index, position in enumerate(self.inputs.flop_positions)}
        counts = Counter()
        while True:
            batch = [position for position in queue if position not in self.status and position not in tried][:round_size]
            if not batch:
                break
            tried.update(batch)
            cubes = []
            undetectable = []
            tasks = [(position, budget) for position in batch]
            results = sorted(self.pool.imap_unordered(solve_fault, tasks, chunksize=4), key=lambda result: result[0])
            for position, status, values in results:
                counts[status] += 1
                if status == 'detected':
                    cubes.append(values)
                elif status == 'undecided':
                    self.status[position] = 'ND'
                else:
                    undetectable.append(position)
            counts.update(self.classify_free(undetectable, free_blocks, budget))
            if cubes:
                loads = self.pack(cubes, flops, flop_index)
                for start in range(0, loads.shape[1], SIMS):
                    self.fault_simulate(loads[:, start:start + SIMS])
            log(f'deterministic round: {len(batch)} targeted, {dict(counts)}, {len(self.remaining())} left, '
                f'{len(self.patterns)} patterns')

    def pack(self, cubes, flops, flop_index):
        """Merges compatible cubes into patterns and fills the rest at random."""
        merged = []
        for cube in cubes:
            bits = {flop_index[position]: value for position, value in cube.items() if position in flop_index}
            for entry in merged:
                if all(entry.get(flop, value) == value for flop, value in bits.items()):
                    entry.update(bits)
                    break
            else:
                merged.append(dict(bits))
        loads = self.rng.integers(0, 2, size=(flops, len(merged)), dtype=np.uint8)
        for column, bits in enumerate(merged):
            for flop, value in bits.items():
                loads[flop, column] = value
        return loads


# SWITCHING
def net_lines(constrained):
    """Stem line of every net off the clock network."""
    lines = []
    for node in constrained.circuit.nodes:
        if node.name.startswith('net:') and int(node.name[4:]) not in constrained.clock_nets and node.ins:
            lines.append(node.ins[0].index)
    return np.array(lines, dtype=np.int64)


def known_planes(simulator, locations):
    low = np.unpackbits(simulator.good[locations, 0, :], axis=1, bitorder='little')
    high = np.unpackbits(simulator.good[locations, 1, :], axis=1, bitorder='little')
    return low == high, low


def launch_activity(simulator, inputs, constrained, patterns):
    """Per pattern: flops that change at the launch pulse, nets that differ between the frames, unknown nets."""
    lines = net_lines(constrained)
    locations = simulator.sim.c_locs[lines]
    rows = []
    for start in range(0, len(patterns), SIMS):
        block = patterns[start:start + SIMS]
        loads = np.stack([load for load, shift in block], axis=1)
        frame_a = inputs.assignment(loads, np.zeros(len(block), dtype=np.uint8))
        captured = simulator.load(frame_a)
        known_a, value_a = known_planes(simulator, locations)
        state = captured[inputs.flop_positions]
        flop_known = (state == logic.ZERO) | (state == logic.ONE)
        flop_toggles = (flop_known & ((state == logic.ONE) != (loads == 1))).sum(axis=0)
        flop_unknown = (~flop_known).sum(axis=0)
        simulator.load(next_frame(frame_a, captured, inputs.flop_positions))
        known_b, value_b = known_planes(simulator, locations)
        both = known_a & known_b
        net_toggles = (both & (value_a != value_b)).sum(axis=0)[:len(block)]
        unknown = (~both).sum(axis=0)[:len(block)]
        for offset in range(len(block)):
            rows.append((start + offset, int(flop_toggles[offset]), int(flop_unknown[offset]),
                         int(net_toggles[offset]), int(unknown[offset])))
    return rows, len(lines)


# OUTPUT
def launch_values(simulator, inputs, patterns):
    """Good captured value of every scan flop after the capture pulse: 0, 1 or unknown."""
    result = np.zeros((len(inputs.flop_positions), len(patterns)), dtype=np.uint8)
    for start in range(0, len(patterns), SIMS):
        block = patterns[start:start + SIMS]
        loads = np.stack([load for load, shift in block], axis=1)
        frame_a = inputs.assignment(loads, np.zeros(len(block), dtype=np.uint8))
        captured = simulator.load(frame_a)
        values = simulator.load(next_frame(frame_a, captured, inputs.flop_positions))
        result[:, start:start + len(block)] = values[inputs.flop_positions]
    return result


def write_outputs(out, top, constrained, inputs, chain_list, generator, faults, causes, simulator, detections_path):
    patterns = generator.patterns
    captured = launch_values(simulator, inputs, patterns)
    flop_row = {inputs.flop_of_position[position]: row for row, position in enumerate(inputs.flop_positions)}
    made = 'generated by dft/atpg/run_atpg.py --model transition'

    with open(out / f'{top}.transition.chains', 'w') as handle:
        handle.write(f'# Scan chains of {top}, {made} from the netlist.\n')
        for index, (port, end, parity, flops) in enumerate(chain_list):
            handle.write(f'chain {index} {port} {end} {len(flops)} {parity}\n')
        for index, (port, end, parity, flops) in enumerate(chain_list):
            for position, (flop, inversion) in enumerate(flops):
                handle.write(f'cell {index} {position} {flop} {inversion}\n')

    symbol = {logic.ZERO: '0', logic.ONE: '1'}
    masked_bits = 0
    with open(out / f'{top}.transition.patterns', 'w') as patterns_file, open(out / f'{top}.transition.masks', 'w') as masks_file:
        patterns_file.write(f'# Launch-on-capture transition patterns of {top}, {made}.\n')
        masks_file.write(f'# Masked unload bits of the transition patterns of {top}, {made}.\n')
        for port, value in sorted(inputs.held_ports.items()):
            patterns_file.write(f'hold {port} {value}\n')
        for index, (load, shift) in enumerate(patterns):
            patterns_file.write(f'pattern {index} launch\n')
            unloads = []
            for chain, (port, end, parity, flops) in enumerate(chain_list):
                rows = [flop_row[flop] for flop, inversion in flops]
                patterns_file.write(f'load {chain} {"".join(str(load[row]) for row in rows)}\n')
                text = ''.join(symbol.get(captured[row, index], 'X') for row in rows)
                unloads.append(f'unload {chain} {text}\n')
                masked = [str(position) for position, bit in enumerate(text) if bit == 'X']
                if masked:
                    masked_bits += len(masked)
                    masks_file.write(f'mask {index} {chain} {",".join(masked)}\n')
            patterns_file.writelines(unloads)

    with open(out / f'{top}.transition.faults', 'w') as handle:
        handle.write(f'# Transition faults of {top}, {made}.\n')
        for position, (pin, value) in enumerate(faults.names):
            representative = int(faults.representative[position])
            status = generator.status[representative]
            first = generator.first.get(representative, '-')
            rep_pin, rep_value = faults.names[representative]
            cause = causes.get(representative, '-').replace(' ', '-')
            handle.write(f'{pin} {NAMES[value]} {status} {cause} {first} {rep_pin}:{NAMES[rep_value]}\n')

    # Faults that a gate-level run can plant: input pins of logic cells, off the clock network and the scan paths.
    on_scan_path = scan_path_cells(constrained)
    with open(out / f'{top}.transition.candidates', 'w') as handle:
        handle.write(f'# Transition faults to plant in the gate-level check, {made}.\n')
        for position, (pin, value) in enumerate(faults.names):
            path = pin.rsplit('/', 1)[0]
            if constrained.kinds.get(path) != 'logic' or constrained.pin_direction[pin] != 'in' or faults.clock[position]:
                continue
            if path in on_scan_path:
                continue
            representative = int(faults.representative[position])
            if generator.status[representative] == 'DT':
                handle.write(f'DT {pin} {NAMES[value]} {generator.first[representative]}\n')

    rows, nets = launch_activity(simulator, inputs, constrained, patterns)
    with open(out / f'{top}.transition.launch', 'w') as handle:
        handle.write(f'# Switching from the launch to the capture pulse of {top}, {made}.\n')
        handle.write(f'# {len(inputs.flop_positions)} scan flops, {nets} nets off the clock network\n')
        handle.write('# pattern flop-toggles flop-unknown net-toggles net-unknown\n')
        for row in rows:
            handle.write(' '.join(str(item) for item in row) + '\n')

    if detections_path:
        write_detections(detections_path, faults, generator)
    return masked_bits, rows, nets


def scan_path_cells(constrained):
    """Buffers and inverters between a scan flop or scan-out port and the scan data pin or port it feeds."""
    cells = {path: (master, pins) for path, master, pins in constrained.flat.cells}
    stack = [pins['SCD'] for path, (master, pins) in cells.items() if constrained.kinds.get(path) == 'scan_flop']
    stack += [net for name, direction, net in constrained.flat.ports if direction == 'output']
    found = set()
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = constrained.drivers.get(net)
        if driver is None or driver[0] in ('port', 'const') or constrained.kinds.get(driver[0]) != 'logic':
            continue
        master, pins = cells[driver[0]]
        inputs = constrained.liberty[master].inputs
        if len(inputs) == 1:
            found.add(driver[0])
            stack.append(pins[inputs[0]])
    return found


def write_detections(path, faults, generator):
    """Every pattern that detects every fault, without fault dropping."""
    representatives = np.array(generator.representatives, dtype=np.int64)
    found = {int(position): [] for position in representatives}
    patterns = generator.patterns
    for start in range(0, len(patterns), SIMS):
        loads = np.stack([load for load, shift in patterns[start:start + SIMS]], axis=1)
        for positions, bits in generator.detect(loads, representatives):
            for position, row in zip(positions, bits):
                found[int(position)] += [start + int(pattern) for pattern in np.flatnonzero(row)]
    with open(path, 'w') as handle:
        handle.write('# Detecting patterns of every transition fault, generated by dft/atpg/run_atpg.py --model transition.\n')
        for position, (pin, value) in enumerate(faults.names):
            hits = [] if faults.clock[position] else found[int(faults.representative[position])]
            handle.write(f'{pin} {NAMES[value]} {",".join(map(str, hits)) if hits else "-"}\n')


# CAUSES
def scan_path_nets(constrained, inputs):
    """Nets whose every use is the scan path: the scan_en tree and the flops' SCD and SCE pins."""
    port_net = {name: net for name, direction, net in constrained.flat.ports}
    enable = [net for name, net in port_net.items() if name.split('[')[0] == inputs.scan_enable_name]
    return report.reach(constrained, enable, forward=True)


def behind_launch(constrained, inputs):
    """Nets that a held port reaches through logic and one scan flop: their flops take the held value at the launch."""
    cells = {path: (master, pins) for path, master, pins in constrained.flat.cells}
    port_net = {name: net for name, direction, net in constrained.flat.ports}
    held = [port_net[name] for name in inputs.held_ports if name in port_net and name != constrained.clock]
    first = report.reach(constrained, held, forward=True)
    outputs = [pins['Q'] for path, (master, pins) in cells.items()
               if constrained.kinds.get(path) == 'scan_flop' and pins['D'] in first]
    return report.reach(constrained, outputs, forward=True)


def causes(constrained, faults, generator, inputs, simulator):
    """Causes as for the stuck-at test. scan_en is low at both pulses, so its tree and the scan data pins go
    with the held ports."""
    found = report.causes(constrained, faults, generator, inputs, simulator)
    for position in found:
        if faults.clock[position]:
            found[position] = 'clock network'
    enable = scan_path_nets(constrained, inputs)
    scan_path = set()
    for position, cause in found.items():
        pin, value = faults.names[position]
        path, name = pin.rsplit('/', 1)
        on_flop = constrained.kinds.get(path) == 'scan_flop' and name in ('SCD', 'SCE')
        if on_flop or (constrained.pin_net[pin] in enable and cause == 'other'):
            scan_path.add(position)
            if cause == 'other':
                found[position] = 'held ports'
    behind = behind_launch(constrained, inputs)
    launch_held = {position for position, cause in found.items()
                   if cause == 'other' and constrained.pin_net[faults.names[position][0]] in behind}
    return found, (scan_path, launch_held)


def summary(top, faults, generator, causes_found, scan_path, chain_list, masked, structural, pulses, launch, nets):
    uncollapsed = defaultdict(Counter)
    collapsed = defaultdict(Counter)
    cause_counts = defaultdict(Counter)
    scan_path, launch_held = scan_path
    scan_counts = Counter()
    held_counts = Counter()
    for position, (pin, value) in enumerate(faults.names):
        representative = int(faults.representative[position])
        status = generator.status[representative]
        level = report.level_of(pin)
        for key in (level, 'all'):
            uncollapsed[key][status] += 1
            if representative == position:
                collapsed[key][status] += 1
        if status in ('AU', 'ND'):
            cause = causes_found.get(representative, 'other')
            cause_counts[(status, cause)]['uncollapsed'] += 1
            if representative == position:
                cause_counts[(status, cause)]['collapsed'] += 1
            if representative in scan_path:
                scan_counts['uncollapsed'] += 1
                scan_counts['collapsed'] += representative == position
            if representative in launch_held:
                held_counts[status] += 1
    levels = sorted(level for level in uncollapsed if level not in ('all', 'top')) + ['top', 'all']
    patterns = generator.patterns
    longest = max(len(entry[3]) for entry in chain_list)
    # Each pattern adds a settle cycle with scan_en low and no pulse, and one cycle that holds both fast pulses.
    cycles = pulses + len(patterns) * (longest + 2) + longest
    lines = [f'# Launch-on-capture transition test report of {top}, generated by dft/atpg/run_atpg.py --model transition.',
             '', 'Uncollapsed faults (every pin of every standard cell, STR and STF)']
    lines += report.table(levels, uncollapsed)
    lines += ['', 'Collapsed faults (one for each equivalence class)']
    lines += report.table(levels, collapsed)
    lines += ['', 'AU and ND faults by cause', f'{"class":<6}{"cause":<28}{"uncollapsed":>12}{"collapsed":>11}']
    for status in ('AU', 'ND'):
        for cause in report.CAUSES:
            entry = cause_counts.get((status, cause))
            if entry:
                lines.append(f'{status:<6}{cause:<28}{entry["uncollapsed"]:>12}{entry["collapsed"]:>11}')
    lines += [f'scan path (SCD and SCE pins, scan_en tree) among them: {scan_counts["uncollapsed"]} uncollapsed, '
              f'{scan_counts["collapsed"]} collapsed',
              f'other, behind a flop that a held port loads at the launch: {held_counts["AU"]} AU, '
              f'{held_counts["ND"]} ND uncollapsed']
    structural_kinds = Counter(structural.values())
    lines += ['', 'UD faults found without a proof (collapsed): '
              + ', '.join(f'{kind} {count}' for kind, count in sorted(structural_kinds.items()))]
    lines += ['', f'patterns {len(patterns)} (launch on capture)',
              f'chains {len(chain_list)}, longest {longest} cells',
              f'reset release {pulses} clock pulses before the first load',
              f'tester cycles {cycles}, {cycles * report.SHIFT_NS / 1e6:.3f} ms at 25 MHz '
              f'({pulses} + {len(patterns)} x ({longest} + 2) + {longest})',
              f'masked unload bits {masked}']
    if launch:
        busiest = max(launch, key=lambda row: (row[1], row[3], -row[0]))
        lines += [f'launch switching over {nets} nets off the clock network: most in pattern {busiest[0]} '
                  f'({busiest[1]} flops, {busiest[3]} nets), mean {np.mean([row[1] for row in launch]):.1f} flops, '
                  f'{np.mean([row[3] for row in launch]):.1f} nets']
    test, fault = report.coverage(uncollapsed['all'])
    collapsed_test, collapsed_fault = report.coverage(collapsed['all'])
    lines += [f'test coverage {test:.2f}% uncollapsed, {collapsed_test:.2f}% collapsed',
              f'fault coverage {fault:.2f}% uncollapsed, {collapsed_fault:.2f}% collapsed', '']
    return '\n'.join(lines)


# RUN
def run(args, top, out, flat, constrained, free, inputs, simulator, chain_list, pulses, graph, free_graph):
    faults = Faults(constrained)
    structural = faults.structural_undetectable()
    log(f'transition faults: {len(faults.names)} uncollapsed, {len(set(faults.representative.tolist()))} collapsed')

    def constrained_input(position):
        if position == inputs.scan_enable:
            return 0
        return inputs.constrained(position)

    free_simulator = free_fault_simulator(free)
    free_lines = np.array([free.pin_line[pin] for pin, value in faults.names], dtype=np.int32)
    free_dff = [position for position, node in enumerate(free_simulator.s_nodes) if node.kind == 'DFF']
    SHARED.update(simulator=simulator, faults=faults, graph=graph, free_graph=free_graph, free_model=free,
                  constrained_input=constrained_input, free_simulator=free_simulator,
                  free_lines=free_lines, free_dff=free_dff)
    generator = Generator(faults, inputs, args.threads, args.seed, structural)
    if args.exhaustive:
        flops = len(inputs.flop_positions)
        if flops > 12:
            raise SystemExit('exhaustive patterns need 12 scan flops or fewer')
        rows = np.arange(1 << flops)
        ordered = [flop for port, end, parity, members in chain_list for flop, inversion in members]
        row_of = {inputs.flop_of_position[position]: row for row, position in enumerate(inputs.flop_positions)}
        bits = ((rows[np.newaxis, :] >> np.arange(flops)[:, np.newaxis]) & 1).astype(np.uint8)
        loads = np.zeros_like(bits)
        for bit, flop in enumerate(ordered):
            loads[row_of[flop]] = bits[bit]
        generator.patterns = [(loads[:, column], 0) for column in range(1 << flops)]
        if args.detections:
            write_detections(args.detections, faults, generator)
            log(f'detections written for {len(generator.patterns)} patterns')
        generator.pool.close()
        return 0

    generator.random_phase(args.random_batches, stop_below=max(20, len(generator.remaining()) // 2000))
    budgets = [args.budget] + ([args.retry_budget] if args.retry_budget else [])
    generator.deterministic_phase(round_size=args.round_size, budgets=budgets)
    generator.pool.close()
    generator.pool = multiprocessing.get_context('fork').Pool(args.threads)

    causes_found, scan_path = causes(constrained, faults, generator, inputs, simulator)
    masked, launch, nets = write_outputs(out, top, constrained, inputs, chain_list, generator, faults, causes_found,
                                         simulator, args.detections)
    text = summary(top, faults, generator, causes_found, scan_path, chain_list, masked, structural, pulses, launch, nets)
    (out / f'{top}.transition.report').write_text(text)
    print(text, end='')
    generator.pool.close()
    log('done')
    if args.target is not None:
        test = report.coverage(report.totals(faults, generator))[0]
        if test < args.target:
            print(f'test coverage {test:.2f}% is below the target of {args.target}%')
            return 1
        print(f'test coverage {test:.2f}% meets the target of {args.target}%')
    return 0
