import itertools

from kyupy import logic
from kyupy.logic_sim import LogicSim4V

from . import faultsim, liberty, model, netlist  # noqa: F401, the cached kernel

VALUES = (0, 1, None)
SYMBOL = {0: logic.ZERO, 1: logic.ONE, None: logic.UNKNOWN}
BACK = {logic.ZERO: 0, logic.ONE: 1, logic.UNKNOWN: None}


def expected_function(cell, kind):
    """Binary function of the model's inputs (cell inputs, then the loaded state) and the outputs it gives."""
    if kind == 'logic':
        output = cell.outputs[0]
        table = liberty.truth_table(cell.functions[output], cell.inputs)
        return cell.inputs, [output], lambda values: table[sum(value << bit for bit, value in enumerate(values))]
    if kind == 'clock_gate':
        names = ['CLK', 'GATE', 'SCE']
        return names, ['GCLK'], lambda values: values[0] & (values[1] | values[2])
    names = list(cell.inputs) + ['@state']
    next_state = liberty.parse(cell.next_state)
    clear = liberty.parse(cell.clear)

    def flop(values):
        named = dict(zip(names, values))
        if liberty.evaluate(clear, named):
            return 0
        return liberty.evaluate(next_state, named) if named['CLK'] else named['@state']
    return names, ['@next'], flop


def check(cells_liberty, masters, mapping=None):
    """Simulates every mapped cell on every input combination with X and compares it with its Liberty function."""
    checked = 0
    for master in masters:
        kind = model.cell_kind(master, [])
        cell = cells_liberty[master]
        if kind == 'logic' and not cell.inputs:
            function = cell.functions[cell.outputs[0]]
            expected_names, outputs, reference = [], [cell.outputs[0]], lambda values: int(function)
        else:
            expected_names, outputs, reference = expected_function(cell, kind)
        inputs = [name for name in expected_names if name != '@state']
        flat = netlist.Flat()
        pins = {}
        for index, name in enumerate(inputs + [name for name in outputs if not name.startswith('@')]):
            flat.net_names.append(name)
            pins[name] = index
            flat.ports.append((name, 'input' if name in inputs else 'output', index))
        clock = '@clock'
        flat.net_names.append(clock)
        flat.ports.append((clock, 'input', len(flat.net_names) - 1))
        flat.cells.append(('cell', master, pins))
        if kind == 'scan_flop' or kind == 'plain_flop':
            flat.net_names.append('Q')
            pins['Q'] = len(flat.net_names) - 1
        cell_model = model.Model(flat, {'top': master, 'clock': clock}, cells_liberty, free=True)
        if mapping is not None:
            mapping(cell_model)
        circuit = cell_model.circuit
        positions = {node.name: position for position, node in enumerate(circuit.s_nodes)}
        rows = list(itertools.product(VALUES, repeat=len(expected_names)))
        simulator = LogicSim4V(circuit, sims=len(rows))
        simulator.s_assign[:, :] = logic.ZERO
        for column, values in enumerate(rows):
            for name, value in zip(expected_names, values):
                node = 'cell/state' if name == '@state' else f'port:{name}'
                simulator.s_assign[positions[node], column] = SYMBOL[value]
        simulator.s_to_c()
        simulator.c_prop()
        simulator.c_to_s()
        for output in outputs:
            node = 'cell/state' if output == '@next' else f'out:port:{output}'
            results = simulator.s_result[positions[node], :len(rows)]
            for column, values in enumerate(rows):
                want = exact(reference, values)
                got = BACK.get(int(results[column]), 'invalid')
                if got != want:
                    raise SystemExit(f'cell model {master} {output}: inputs {dict(zip(expected_names, values))} '
                                     f'give {got}, the Liberty function gives {want}')
        checked += 1
    return checked


def exact(reference, values):
    unknown = [index for index, value in enumerate(values) if value is None]
    seen = set()
    for completion in itertools.product((0, 1), repeat=len(unknown)):
        filled = list(values)
        for index, value in zip(unknown, completion):
            filled[index] = value
        seen.add(reference(filled))
    return seen.pop() if len(seen) == 1 else None


def plain_flop_inputs(constrained):
    """A flop that is not scanned may only see tie cells, held ports and other such flops through logic."""
    errors = []
    cells = {path: (master, pins) for path, master, pins in constrained.flat.cells}
    for path, kind in constrained.kinds.items():
        if kind != 'plain_flop':
            continue
        stack = [cells[path][1]['D']]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = constrained.drivers.get(net)
            if driver is None:
                errors.append(f'{path}: undriven net in its D cone')
            elif driver[0] == 'port':
                if driver[1].split('[')[0] in ('scan_en', 'scan_in') or driver[1] == constrained.clock:
                    errors.append(f'{path}: {driver[1]} reaches its D pin')
            elif driver[0] != 'const':
                driver_kind = constrained.kinds[driver[0]]
                if driver_kind == 'logic':
                    master, pins = cells[driver[0]]
                    stack += [pins[pin] for pin in constrained.liberty[master].inputs if pin in pins]
                elif driver_kind != 'plain_flop':
                    errors.append(f'{path}: {driver[0]} ({driver_kind}) reaches its D pin')
    return errors


def wrong_model(cell_model):
    """Turns the first AND primitive of a cell into an OR, for the self-test."""
    for node in cell_model.circuit.nodes:
        if node.kind.startswith('and'):
            node.kind = 'or' + node.kind[3:]
            return


def selftest(liberty_path):
    """The mapped cells pass, and a model with one AND turned into an OR must fail."""
    cells_liberty = liberty.read(liberty_path)
    masters = sorted(name for name in cells_liberty
                     if model.map_name(name) in model.MAPS or name.startswith(('sg13g2_sdfrbpq', 'sg13g2_dfrbpq')))
    passed = check(cells_liberty, masters)
    print(f'cell models: {passed} cells of the library equal their Liberty functions')
    try:
        check(cells_liberty, ['sg13g2_mux2_1'], mapping=wrong_model)
    except SystemExit as error:
        print(f'wrong model fails as it must: {error}')
        return 0
    print('wrong model passed the check')
    return 1
