#!/usr/bin/env python3
import argparse
import fnmatch
import multiprocessing
import os
import pathlib
import sys
import time
import tomllib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.dont_write_bytecode = True
from dft.atpg import cellcheck, chains, faultsim, liberty, model, netlist, report, sat, transition  # noqa: E402
from kyupy import logic  # noqa: E402

FLOW_HOME = pathlib.Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
LIBERTY = FLOW_HOME / 'platforms' / 'ihp-sg13g2' / 'lib' / 'sg13g2_stdcell_typ_1p20V_25C.lib'
SIMS = 256
START = time.time()


def log(text):
    print(f'[{time.time() - START:7.1f} s] {text}', flush=True)


# FAULTS
class Faults:
    """Uncollapsed faults, their equivalence classes and structural classes."""

    def __init__(self, constrained, flat):
        self.model = constrained
        pins = sorted(constrained.pin_line)
        self.names = [(pin, value) for pin in pins for value in (0, 1)]
        self.index = {fault: position for position, fault in enumerate(self.names)}
        self.parent = list(range(len(self.names)))
        self.clock = np.array([constrained.pin_net[pin] in constrained.clock_nets for pin, value in self.names])
        self.line = np.array([constrained.pin_line[pin] for pin, value in self.names], dtype=np.int32)
        self.injected = np.array([0 if clock else value for (pin, value), clock in zip(self.names, self.clock)])
        self.collapse(flat)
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

    def collapse(self, flat):
        constrained = self.model

        # same injection
        seen = {}
        for position in range(len(self.names)):
            key = (self.line[position], self.injected[position])
            if key in seen:
                self.union(seen[key], position)
            else:
                seen[key] = position

        # controlling values of single-output cells
        for path, master, pins in flat.cells:
            if constrained.kinds.get(path) != 'logic':
                continue
            cell = constrained.liberty[master]
            if len(cell.outputs) != 1 or not cell.inputs:
                continue
            output = cell.outputs[0]
            table = liberty.truth_table(cell.functions[output], cell.inputs)
            for bit, pin in enumerate(cell.inputs):
                for value in (0, 1):
                    rows = [table[row] for row in range(len(table)) if (row >> bit) & 1 == value]
                    if len(set(rows)) == 1 and (f'{path}/{pin}', value) in self.index:
                        self.union(self.index[(f'{path}/{pin}', value)], self.index[(f'{path}/{output}', rows[0])])

        # fan-out free nets
        for net, readers in constrained.readers.items():
            driver = constrained.drivers.get(net)
            if driver is None or driver[0] in ('port', 'const') or len(readers) != 1 or readers[0][0] == 'port':
                continue
            source, target = f'{driver[0]}/{driver[1]}', f'{readers[0][0]}/{readers[0][1]}'
            for value in (0, 1):
                if (source, value) in self.index and (target, value) in self.index:
                    self.union(self.index[(source, value)], self.index[(target, value)])

    def structural_undetectable(self, constrained):
        """Faults that change nothing: a tie net at its own value, or a pin that drives nothing."""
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
            if tie_value.get(net) == value and not self.clock[position]:
                result[position] = 'tie net at its own value'
            elif self.line[position] in sink_lines and not sink_lines[self.line[position]].startswith(('output', 'memory')):
                result[position] = 'drives nothing'
        return result


# WORKERS
# The models and simulators are built before the pool forks, so every worker shares them.
SHARED = {}


def simulate_chunk(task):
    assignment, positions = task
    simulator = SHARED['simulator']
    simulator.load(assignment)
    faults = SHARED['faults']
    detections = simulator.run(faults.line[positions], faults.injected[positions])
    return positions, detections


def solve_fault(position):
    faults = SHARED['faults']
    constrained_graph = SHARED['graph']
    pin, value = faults.names[position]
    stuck = int(faults.injected[position])
    status, values = sat.solve(constrained_graph, int(faults.line[position]), stuck, SHARED['constrained_input'],
                               observe_ports=False, budget=SHARED['budget'])
    if status != 'undetectable':
        return position, status, values
    free_graph = SHARED['free_graph']
    free_line = SHARED['free_model'].pin_line[pin]
    free_status, unused = sat.solve(free_graph, free_line, stuck, lambda position: 'free', observe_ports=True,
                                    budget=SHARED['budget'])
    return position, 'redundant' if free_status == 'undetectable' else 'constrained', None


# PATTERNS
class Inputs:
    """Values of the s nodes in the test: flops loaded, ports held, memory outputs unknown."""

    def __init__(self, constrained, config):
        self.circuit = constrained.circuit
        self.s_nodes = self.circuit.s_nodes
        self.flop_positions = []
        self.fixed = {}
        self.scan_enable = None
        hold = config.get('hold', {})
        default = hold.get('*')
        flop_nodes = {node.index: path for path, node in constrained.flop_state.items()}
        self.flop_of_position = {}
        for position, node in enumerate(self.s_nodes):
            name = node.name
            if node.index in flop_nodes:
                self.flop_positions.append(position)
                self.flop_of_position[position] = flop_nodes[node.index]
            elif name.startswith('port:'):
                port = name[5:]
                base = port.split('[')[0]
                if port == config['clock']:
                    self.fixed[position] = 1
                elif base == config['scan_enable']:
                    self.scan_enable = position
                elif base == config['scan_in']:
                    self.fixed[position] = 0
                elif port in hold or base in hold:
                    self.fixed[position] = int(hold.get(port, hold.get(base)))
                elif default is not None:
                    self.fixed[position] = int(default)
                else:
                    raise SystemExit(f'input {port} has no held value')
            elif name.startswith('in:'):
                self.fixed[position] = None
            elif len(node.ins) == 0:
                raise SystemExit(f'unexpected input {name}')
        if self.scan_enable is None:
            raise SystemExit(f'no scan enable port {config["scan_enable"]}')
        scan_ports = (config['clock'], config['scan_in'], config['scan_enable'])
        self.held_ports = {self.s_nodes[position].name[5:]: value for position, value in self.fixed.items()
                           if self.s_nodes[position].name.startswith('port:') and value is not None
                           and self.s_nodes[position].name[5:].split('[')[0] not in scan_ports}

    def constrained(self, position):
        if position in self.fixed:
            return self.fixed[position]
        return 'free'

    def assignment(self, loads, shift):
        """loads: (flops, patterns) array of 0 and 1; shift: per pattern."""
        count = loads.shape[1]
        values = np.full((len(self.s_nodes), count), logic.UNKNOWN, dtype=np.uint8)
        for position, value in self.fixed.items():
            if value is not None:
                values[position] = logic.ONE if value else logic.ZERO
        values[self.flop_positions] = np.where(loads == 1, logic.ONE, logic.ZERO)
        values[self.scan_enable] = np.where(np.asarray(shift) == 1, logic.ONE, logic.ZERO)
        return values


class Generator:
    def __init__(self, faults, inputs, threads, seed, structural):
        self.faults = faults
        self.inputs = inputs
        self.threads = threads
        self.rng = np.random.default_rng(seed)
        self.status = {}                # representative -> class
        self.first = {}                 # representative -> pattern index
        self.patterns = []              # (loads column, shift)
        self.representatives = sorted(set(faults.representative.tolist()))
        for position in self.representatives:
            if position in structural:
                self.status[position] = 'UD'
        self.pool = multiprocessing.get_context('fork').Pool(threads)

    def remaining(self):
        return [position for position in self.representatives if position not in self.status]

    def fault_simulate(self, loads, shift):
        """Simulates a batch against every remaining fault and keeps the patterns that detect first."""
        targets = np.array(self.remaining(), dtype=np.int64)
        if len(targets) == 0:
            return 0
        assignment = self.inputs.assignment(loads, shift)
        chunks = np.array_split(targets, min(len(targets), self.threads * 4))
        first = {}
        for positions, detections in self.pool.imap_unordered(simulate_chunk, [(assignment, chunk) for chunk in chunks]):
            bits = np.unpackbits(detections, axis=1, bitorder='little')[:, :loads.shape[1]]
            hit = bits.any(axis=1)
            for position, row in zip(positions[hit], bits[hit]):
                first[int(position)] = int(np.argmax(row))
        used = sorted(set(first.values()))
        renumber = {pattern: len(self.patterns) + offset for offset, pattern in enumerate(used)}
        for pattern in used:
            self.patterns.append((loads[:, pattern].copy(), int(shift[pattern])))
        for position, pattern in first.items():
            self.status[position] = 'DT'
            self.first[position] = renumber[pattern]
        return len(first)

    def random_phase(self, batches, stop_below):
        flops = len(self.inputs.flop_positions)
        for batch in range(batches):
            loads = self.rng.integers(0, 2, size=(flops, SIMS), dtype=np.uint8)
            shift = np.zeros(SIMS, dtype=np.uint8)
            if batch == 0:
                shift[:2] = 1
            found = self.fault_simulate(loads, shift)
            log(f'random batch {batch}: {found} detected, {len(self.remaining())} left, {len(self.patterns)} patterns kept')
            if found < stop_below:
                break

    def deterministic_phase(self, round_size):
        queue = [position for position in self.remaining()]
        tried = set()
        flops = len(self.inputs.flop_positions)
        flop_index = {position: index for index, position in enumerate(self.inputs.flop_positions)}
        counts = {'detected': 0, 'undecided': 0, 'redundant': 0, 'constrained': 0}
        while True:
            batch = [position for position in queue if position not in self.status and position not in tried][:round_size]
            if not batch:
                break
            tried.update(batch)
            cubes = []
            results = sorted(self.pool.imap_unordered(solve_fault, batch, chunksize=4), key=lambda result: result[0])
            for position, status, values in results:
                counts[status] = counts.get(status, 0) + 1
                if status == 'detected':
                    cubes.append(values)
                elif status == 'undecided':
                    self.status[position] = 'ND'
                elif status == 'redundant':
                    self.status[position] = 'UD'
                else:
                    self.status[position] = 'AU'
            if cubes:
                # A round can pack more patterns than the simulator holds at once.
                loads, shift = self.pack(cubes, flops, flop_index)
                for start in range(0, loads.shape[1], SIMS):
                    self.fault_simulate(loads[:, start:start + SIMS], shift[start:start + SIMS])
            log(f'deterministic round: {len(batch)} targeted, {counts}, {len(self.remaining())} left, '
                f'{len(self.patterns)} patterns')
        for position in self.remaining():
            self.status[position] = 'ND'

    def pack(self, cubes, flops, flop_index):
        """Merges compatible cubes into patterns and fills the rest at random."""
        merged = []
        for cube in cubes:
            shift = cube.get(self.inputs.scan_enable, 0)
            bits = {flop_index[position]: value for position, value in cube.items() if position in flop_index}
            for entry in merged:
                if entry[0] == shift and all(entry[1].get(flop, value) == value for flop, value in bits.items()):
                    entry[1].update(bits)
                    break
            else:
                merged.append((shift, dict(bits)))
        loads = self.rng.integers(0, 2, size=(flops, len(merged)), dtype=np.uint8)
        shifts = np.zeros(len(merged), dtype=np.uint8)
        for column, (shift, bits) in enumerate(merged):
            shifts[column] = shift
            for flop, value in bits.items():
                loads[flop, column] = value
        return loads, shifts


# OUTPUT
def capture_values(simulator, inputs, patterns):
    """Good captured value of every scan flop for every pattern: 0, 1 or None."""
    flops = len(inputs.flop_positions)
    result = np.zeros((flops, len(patterns)), dtype=np.uint8)
    for start in range(0, len(patterns), SIMS):
        block = patterns[start:start + SIMS]
        loads = np.stack([load for load, shift in block], axis=1)
        shift = np.array([shift for load, shift in block], dtype=np.uint8)
        values = simulator.load(inputs.assignment(loads, shift))
        result[:, start:start + len(block)] = values[inputs.flop_positions]
    return result


def write_outputs(out, top, constrained, inputs, chain_list, generator, faults, causes, simulator, detections_path):
    patterns = generator.patterns
    captured = capture_values(simulator, inputs, patterns)
    flop_row = {inputs.flop_of_position[position]: row for row, position in enumerate(inputs.flop_positions)}

    with open(out / f'{top}.chains', 'w') as handle:
        handle.write(f'# Scan chains of {top}, generated by dft/atpg/run_atpg.py from the netlist.\n')
        for index, (port, end, parity, flops) in enumerate(chain_list):
            handle.write(f'chain {index} {port} {end} {len(flops)} {parity}\n')
        for index, (port, end, parity, flops) in enumerate(chain_list):
            for position, (flop, inversion) in enumerate(flops):
                handle.write(f'cell {index} {position} {flop} {inversion}\n')

    symbol = {logic.ZERO: '0', logic.ONE: '1'}
    masked_bits = 0
    with open(out / f'{top}.patterns', 'w') as patterns_file, open(out / f'{top}.masks', 'w') as masks_file:
        patterns_file.write(f'# Stuck-at patterns of {top}, generated by dft/atpg/run_atpg.py.\n')
        masks_file.write(f'# Masked unload bits of {top}, generated by dft/atpg/run_atpg.py.\n')
        for port, value in sorted(inputs.held_ports.items()):
            patterns_file.write(f'hold {port} {value}\n')
        for index, (load, shift) in enumerate(patterns):
            patterns_file.write(f'pattern {index} {"shift" if shift else "capture"}\n')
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

    with open(out / f'{top}.faults', 'w') as handle:
        handle.write(f'# Stuck-at faults of {top}, generated by dft/atpg/run_atpg.py.\n')
        for position, (pin, value) in enumerate(faults.names):
            representative = int(faults.representative[position])
            status = generator.status[representative]
            first = generator.first.get(representative, '-')
            rep_pin, rep_value = faults.names[representative]
            cause = causes.get(representative, '-').replace(' ', '-')
            handle.write(f'{pin} SA{value} {status} {cause} {first} {rep_pin}:SA{rep_value}\n')

    # Faults that a gate-level run can plant: input pins of logic cells, off the clock network.
    with open(out / f'{top}.candidates', 'w') as handle:
        handle.write(f'# Faults to plant in the gate-level check, generated by dft/atpg/run_atpg.py.\n')
        for position, (pin, value) in enumerate(faults.names):
            path = pin.rsplit('/', 1)[0]
            if constrained.kinds.get(path) != 'logic' or constrained.pin_direction[pin] != 'in' or faults.clock[position]:
                continue
            representative = int(faults.representative[position])
            status = generator.status[representative]
            if status == 'DT':
                handle.write(f'DT {pin} SA{value} {generator.first[representative]}\n')
            elif status == 'AU':
                handle.write(f'AU {pin} SA{value} {causes.get(representative, "-").replace(" ", "-")}\n')

    if detections_path:
        write_detections(detections_path, faults, generator, inputs)
    return masked_bits


def write_detections(path, faults, generator, inputs):
    """Every pattern that detects every fault, without fault dropping."""
    representatives = np.array(generator.representatives, dtype=np.int64)
    found = {int(position): [] for position in representatives}
    patterns = generator.patterns
    for start in range(0, len(patterns), SIMS):
        block = patterns[start:start + SIMS]
        loads = np.stack([load for load, shift in block], axis=1)
        shift = np.array([shift for load, shift in block], dtype=np.uint8)
        assignment = inputs.assignment(loads, shift)
        chunks = np.array_split(representatives, min(len(representatives), generator.threads * 4))
        for positions, detections in generator.pool.imap_unordered(simulate_chunk, [(assignment, chunk) for chunk in chunks]):
            bits = np.unpackbits(detections, axis=1, bitorder='little')[:, :len(block)]
            for position, row in zip(positions, bits):
                found[int(position)] += [start + int(pattern) for pattern in np.flatnonzero(row)]
    with open(path, 'w') as handle:
        handle.write('# Detecting patterns of every fault, generated by dft/atpg/run_atpg.py.\n')
        for position, (pin, value) in enumerate(faults.names):
            hits = found[int(faults.representative[position])]
            handle.write(f'{pin} SA{value} {",".join(map(str, hits)) if hits else "-"}\n')


# MAIN
def main():
    parser = argparse.ArgumentParser(description='Stuck-at or transition test generation on a full-scan netlist.')
    parser.add_argument('--model', choices=('stuck-at', 'transition'), default='stuck-at',
                        help='transition: launch on capture, two time frames')
    parser.add_argument('--config', required=True)
    parser.add_argument('--netlist', action='append', help='netlists, top first; overrides the configuration')
    parser.add_argument('--liberty', default=str(LIBERTY))
    parser.add_argument('--out', required=True)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--random-batches', type=int, default=24)
    parser.add_argument('--budget', type=int, default=20000, help='SAT conflicts for each proof')
    parser.add_argument('--round-size', type=int, default=1024, help='faults for each SAT round of the transition model')
    parser.add_argument('--retry-budget', type=int, help='transition model: SAT conflicts for a second try of every ND fault')
    parser.add_argument('--exhaustive', action='store_true', help='every load, capture and shift, and no generation')
    parser.add_argument('--detections', help='write every detecting pattern of every fault')
    parser.add_argument('--target', type=float, help='least test coverage in percent, uncollapsed')
    parser.add_argument('--selftest-cells', action='store_true', help='check the cell models and a wrong one')
    args = parser.parse_args()
    if args.selftest_cells:
        sys.exit(cellcheck.selftest(args.liberty))

    config_path = pathlib.Path(args.config).resolve()
    config = tomllib.loads(config_path.read_text())
    top = config['top']
    netlists = args.netlist or [str(config_path.parent / name) for name in config['netlists']]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cells_liberty = liberty.read(args.liberty)
    flat, unused = netlist.flatten(netlists, top)
    constrained = model.Model(flat, config, cells_liberty)
    free = model.Model(flat, config, cells_liberty, free=True)
    log(f'{top}: {len(flat.cells)} cells, {len(constrained.flops)} scan flops, {len(constrained.circuit.lines)} lines')

    checked = cellcheck.check(cells_liberty, sorted({master for path, master, pins in flat.cells
                                                     if constrained.kinds[path] not in ('skip', 'black_box', 'sink')}))
    log(f'cell models: {checked} cells equal their Liberty functions on every input combination, X included')
    model_errors = cellcheck.plain_flop_inputs(constrained)
    if model_errors:
        raise SystemExit('; '.join(model_errors))
    pulses = report.release_pulses(constrained)
    log(f'reset release: {pulses} clock pulses settle the flops that are not scanned')

    chain_list = chains.trace(constrained, config['scan_in'], config['scan_out'])
    log(f'chains: {len(chain_list)}, lengths {",".join(str(len(entry[3])) for entry in chain_list)}')

    if args.model == 'transition':
        inputs = Inputs(constrained, config)
        inputs.scan_enable_name = config['scan_enable']
        simulator = faultsim.FaultSimulator(constrained.circuit, sims=SIMS)
        warm = np.zeros((len(inputs.flop_positions), 1), dtype=np.uint8)
        simulator.load(inputs.assignment(warm, [0]))
        simulator.run(np.array(sorted(constrained.pin_line.values())[:2]), np.zeros(2, dtype=np.int64))
        sys.exit(transition.run(args, top, out, flat, constrained, free, inputs, simulator, chain_list, pulses,
                                sat.Graph(constrained.circuit), sat.Graph(free.circuit)))

    faults = Faults(constrained, flat)
    structural = faults.structural_undetectable(constrained)
    log(f'faults: {len(faults.names)} uncollapsed, {len(set(faults.representative.tolist()))} collapsed')

    inputs = Inputs(constrained, config)
    simulator = faultsim.FaultSimulator(constrained.circuit, sims=SIMS)
    warm = np.zeros((len(inputs.flop_positions), 1), dtype=np.uint8)
    simulator.load(inputs.assignment(warm, [0]))
    simulator.run(faults.line[:2], faults.injected[:2])
    SHARED.update(simulator=simulator, faults=faults, graph=sat.Graph(constrained.circuit),
                  free_graph=sat.Graph(free.circuit), free_model=free, constrained_input=inputs.constrained,
                  budget=args.budget)
    log('simulator ready')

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
        generator.patterns = [(loads[:, column], shift) for shift in (0, 1) for column in range(1 << flops)]
        if args.detections:
            write_detections(args.detections, faults, generator, inputs)
            log(f'detections written for {len(generator.patterns)} patterns')
        return
    generator.random_phase(args.random_batches, stop_below=max(20, len(generator.remaining()) // 2000))
    generator.deterministic_phase(round_size=512)
    generator.pool.close()
    generator.pool = multiprocessing.get_context('fork').Pool(args.threads)

    causes = report.causes(constrained, faults, generator, inputs, simulator)
    masked = write_outputs(out, top, constrained, inputs, chain_list, generator, faults, causes, simulator, args.detections)
    summary = report.summary(top, flat, faults, generator, causes, chain_list, masked, structural, pulses)
    (out / f'{top}.report').write_text(summary)
    print(summary, end='')
    generator.pool.close()
    log('done')
    if args.target is not None:
        test = report.coverage(report.totals(faults, generator))[0]
        if test < args.target:
            print(f'test coverage {test:.2f}% is below the target of {args.target}%')
            sys.exit(1)
        print(f'test coverage {test:.2f}% meets the target of {args.target}%')


if __name__ == '__main__':
    main()
