from collections import Counter, defaultdict

from . import sat

CLASSES = ('DT', 'UD', 'AU', 'ND')
CAUSES = ('reset network', 'memory inputs', 'output ports', 'test mode and clock gates', 'memory outputs',
          'held ports', 'other', 'clock network')
SHIFT_NS = 40.0


def reach(constrained, starts, forward):
    """Nets reached from the start nets through logic cells, forward to loads or backward to drivers."""
    cells = {path: (master, pins) for path, master, pins in constrained.flat.cells}
    seen = set()
    stack = list(starts)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if forward:
            for path, pin in constrained.readers.get(net, []):
                if path != 'port' and constrained.kinds[path] == 'logic':
                    master, pins = cells[path]
                    stack += [pins[name] for name in constrained.liberty[master].outputs if name in pins]
        else:
            driver = constrained.drivers.get(net)
            if driver is None or driver[0] in ('port', 'const'):
                continue
            kind = constrained.kinds[driver[0]]
            if kind in ('logic', 'plain_flop'):
                master, pins = cells[driver[0]]
                stack += [pins[name] for name in constrained.liberty[master].inputs if name in pins and name != 'CLK']
    return seen


def release_pulses(constrained):
    """Clock pulses that take every flop that is not scanned to its steady state, the depth of such flops in series."""
    cells = {path: (master, pins) for path, master, pins in constrained.flat.cells}
    depth = {}

    def settle(path, open_paths):
        if path in depth:
            return depth[path]
        if path in open_paths:
            raise SystemExit(f'{path}: flops that are not scanned form a loop and never settle')
        open_paths.add(path)
        deepest = 0
        stack = [cells[path][1]['D']]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = constrained.drivers.get(net)
            if driver is None or driver[0] in ('port', 'const'):
                continue
            kind = constrained.kinds[driver[0]]
            if kind == 'plain_flop':
                deepest = max(deepest, settle(driver[0], open_paths))
            elif kind == 'logic':
                master, pins = cells[driver[0]]
                stack += [pins[name] for name in constrained.liberty[master].inputs if name in pins]
        open_paths.discard(path)
        depth[path] = deepest + 1
        return depth[path]

    return max((settle(path, set()) for path, kind in constrained.kinds.items() if kind == 'plain_flop'), default=0)


def causes(constrained, faults, generator, inputs, simulator):
    cells = {path: (master, pins) for path, master, pins in constrained.flat.cells}
    reset_starts, gate_starts = [], []
    for path, kind in constrained.kinds.items():
        pins = cells[path][1]
        if kind in ('scan_flop', 'plain_flop'):
            reset_starts.append(pins['RESET_B'])
        if kind == 'plain_flop':
            reset_starts.append(pins['D'])
        if kind == 'clock_gate':
            gate_starts += [pins['GATE'], pins['SCE']]
    port_net = {name: net for name, direction, net in constrained.flat.ports}
    memory_outputs = [net for net, driver in constrained.drivers.items()
                      if driver[0] not in ('port', 'const') and constrained.kinds.get(driver[0]) == 'black_box']
    held = [port_net[name] for name in inputs.held_ports if name in port_net and name != constrained.clock]
    test_mode = [port_net[name] for name in port_net if name.startswith('test_mode')]
    sets = {
        'reset network': reach(constrained, reset_starts, forward=False),
        'test mode and clock gates': reach(constrained, gate_starts, forward=False) | reach(constrained, test_mode, True),
        'memory outputs': reach(constrained, memory_outputs, forward=True),
        'held ports': reach(constrained, held, forward=True),
    }
    graph = sat.Graph(constrained.circuit)
    sink_meaning = constrained.sink_meaning
    result = {}
    for position, status in generator.status.items():
        if status not in ('AU', 'ND'):
            continue
        pin, value = faults.names[position]
        net = constrained.pin_net[pin]
        if net in sets['reset network']:
            result[position] = 'reset network'
            continue
        cone, observed = sat.fanout_cone(graph, int(faults.line[position]), observe_ports=False)
        if not observed:
            meanings = {sink_meaning.get(int(graph.line_reader[line]), '') for line in cone}
            if any(meaning.startswith('memory input') for meaning in meanings):
                result[position] = 'memory inputs'
            elif any(meaning.startswith('output') for meaning in meanings):
                result[position] = 'output ports'
            else:
                result[position] = 'other'
            continue
        for cause in ('test mode and clock gates', 'memory outputs', 'held ports'):
            if net in sets[cause]:
                result[position] = cause
                break
        else:
            result[position] = 'other'
    return result


def totals(faults, generator):
    counts = Counter({name: 0 for name in CLASSES})
    for position in range(len(faults.names)):
        counts[generator.status[int(faults.representative[position])]] += 1
    return counts


def level_of(pin):
    parts = pin.split('/')
    return parts[0] if len(parts) > 2 else 'top'


def coverage(counts):
    total = sum(counts.values())
    tested = counts['DT']
    test = 100.0 * tested / (total - counts['UD']) if total > counts['UD'] else 0.0
    fault = 100.0 * tested / total if total else 0.0
    return test, fault


def table(rows, counts):
    lines = [f'{"level":<12}{"faults":>9}' + ''.join(f'{name:>9}' for name in CLASSES) + f'{"test cov":>10}{"fault cov":>10}']
    for level in rows:
        entry = counts[level]
        test, fault = coverage(entry)
        lines.append(f'{level:<12}{sum(entry.values()):>9}' + ''.join(f'{entry[name]:>9}' for name in CLASSES)
                     + f'{test:>9.2f}%{fault:>9.2f}%')
    return lines


def summary(top, flat, faults, generator, causes_found, chain_list, masked, structural, pulses):
    uncollapsed = defaultdict(Counter)
    collapsed = defaultdict(Counter)
    cause_counts = defaultdict(Counter)
    for position, (pin, value) in enumerate(faults.names):
        representative = int(faults.representative[position])
        status = generator.status[representative]
        level = level_of(pin)
        for key in (level, 'all'):
            uncollapsed[key][status] += 1
            if representative == position:
                collapsed[key][status] += 1
        if status in ('AU', 'ND'):
            cause = causes_found.get(representative, 'other')
            cause_counts[(status, cause)]['uncollapsed'] += 1
            if representative == position:
                cause_counts[(status, cause)]['collapsed'] += 1
    levels = sorted(level for level in uncollapsed if level not in ('all', 'top')) + ['top', 'all']
    patterns = generator.patterns
    shifts = sum(shift for load, shift in patterns)
    longest = max(len(entry[3]) for entry in chain_list)
    # The tester first releases the reset synchronizer, then loads each pattern while the previous one
    # unloads, gives its capture pulse, and unloads the last pattern on its own.
    cycles = pulses + len(patterns) * (longest + 1) + longest
    structural_kinds = Counter(structural.values())
    lines = [f'# Stuck-at test report of {top}, generated by dft/atpg/run_atpg.py.', '',
             'Uncollapsed faults (every pin of every standard cell, SA0 and SA1)']
    lines += table(levels, uncollapsed)
    lines += ['', 'Collapsed faults (one for each equivalence class)']
    lines += table(levels, collapsed)
    lines += ['', 'AU and ND faults by cause', f'{"class":<6}{"cause":<28}{"uncollapsed":>12}{"collapsed":>11}']
    for status in ('AU', 'ND'):
        for cause in CAUSES:
            entry = cause_counts.get((status, cause))
            if entry:
                lines.append(f'{status:<6}{cause:<28}{entry["uncollapsed"]:>12}{entry["collapsed"]:>11}')
    lines += ['', 'UD faults found without a proof (collapsed): '
              + ', '.join(f'{kind} {count}' for kind, count in sorted(structural_kinds.items()))]
    lines += ['', f'patterns {len(patterns)} ({len(patterns) - shifts} capture, {shifts} shift)',
              f'chains {len(chain_list)}, longest {longest} cells',
              f'reset release {pulses} clock pulses before the first load',
              f'tester cycles {cycles}, {cycles * SHIFT_NS / 1e6:.3f} ms at 25 MHz '
              f'({pulses} + {len(patterns)} x ({longest} + 1) + {longest})',
              f'masked unload bits {masked}']
    test, fault = coverage(uncollapsed['all'])
    collapsed_test, collapsed_fault = coverage(collapsed['all'])
    lines += [f'test coverage {test:.2f}% uncollapsed, {collapsed_test:.2f}% collapsed',
              f'fault coverage {fault:.2f}% uncollapsed, {collapsed_fault:.2f}% collapsed', '']
    return '\n'.join(lines)
