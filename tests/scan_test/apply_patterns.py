#!/usr/bin/env python3
import argparse
import bisect
import hashlib
import pathlib
import random
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / 'tests' / 'scan'))
import netlist  # noqa: E402
import run_scan_shift  # noqa: E402

BENCH = HERE / 'scan_apply_tb.sv'
# Two pulses release the reset synchronizer, whose stages are not scanned, before the first load, as on the tester.
WARM_UP = 2
SIMPLE_NAME = re.compile(r'[A-Za-z_][A-Za-z0-9_$]*$')
PORT_BIT = re.compile(r'(.+?)(?:\[(\d+)\])?$')
FAULT_MODULES = pathlib.Path('fault_modules.v')  # key of the uniquified blocks among the netlist texts


class SetupError(Exception):
    pass


def log(text):
    print(text, flush=True)


def port_bit(text):
    name, index = PORT_BIT.match(text).groups()
    return (name, None if index is None else int(index))


def content_lines(path):
    try:
        handle = open(path)
    except OSError as error:
        raise SetupError(f'cannot read {path}: {error.strerror}')
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line and not line.startswith('#'):
                yield number, line.split()


# CHAIN FILE
def read_chains(path):
    chains = {}
    cells = {}
    for number, words in content_lines(path):
        where = f'{path}:{number}'
        if words[0] == 'chain' and len(words) == 6:
            index = int(words[1])
            chains[index] = {'index': index, 'in': port_bit(words[2]), 'out': port_bit(words[3]),
                             'length': int(words[4]), 'invert': int(words[5])}
        elif words[0] == 'cell' and len(words) == 5:
            chain, position = int(words[1]), int(words[2])
            if (chain, position) in cells:
                raise SetupError(f'{where}: chain {chain} position {position} given twice')
            cells[chain, position] = (words[3], int(words[4]))
        else:
            raise SetupError(f'{where}: not a chain or cell line')
    if not chains:
        raise SetupError(f'{path}: no chains')

    ordered = [chains[index] for index in sorted(chains)]
    for chain in ordered:
        index, length = chain['index'], chain['length']
        missing = [position for position in range(length) if (index, position) not in cells]
        if missing:
            raise SetupError(f'{path}: chain {index} has no cell at position {missing[0]}')
        listed = [cells.pop((index, position)) for position in range(length)]
        chain['cells'] = [instance for instance, _ in listed]
        chain['inversions'] = [inversion for _, inversion in listed]
    if cells:
        chain, position = next(iter(cells))
        raise SetupError(f'{path}: cell at chain {chain} position {position} is outside every chain')
    return ordered


# PATTERN FILE
def read_patterns(path, chains):
    holds = []
    patterns = []
    lengths = {chain['index']: chain['length'] for chain in chains}
    current = None
    for number, words in content_lines(path):
        where = f'{path}:{number}'
        kind = words[0]
        if kind == 'hold' and len(words) == 3:
            holds.append((words[1], words[2]))
        elif kind == 'pattern' and len(words) == 3 and words[2] in ('capture', 'shift', 'launch'):
            current = {'index': int(words[1]), 'type': words[2], 'load': {}, 'unload': {}}
            patterns.append(current)
        elif kind in ('load', 'unload') and len(words) == 3 and current is not None:
            chain, bits = int(words[1]), words[2]
            if chain not in lengths:
                raise SetupError(f'{where}: chain {chain} is not in the chain file')
            if len(bits) != lengths[chain]:
                raise SetupError(f'{where}: {len(bits)} bits for chain {chain} of {lengths[chain]} cells')
            if bits.strip('01X'):
                raise SetupError(f'{where}: bits other than 0, 1 and X')
            current[kind][chain] = bits
        else:
            raise SetupError(f'{where}: cannot read "{" ".join(words)[:60]}"')
    for pattern in patterns:
        for kind in ('load', 'unload'):
            for chain in lengths:
                if chain not in pattern[kind]:
                    raise SetupError(f'{path}: pattern {pattern["index"]} has no {kind} for chain {chain}')
    indices = [pattern['index'] for pattern in patterns]
    if len(set(indices)) != len(indices):
        raise SetupError(f'{path}: a pattern index is given twice')
    if not patterns:
        raise SetupError(f'{path}: no patterns')
    return holds, patterns


def check_masks(path, patterns):
    """The masks file must list exactly the unknown unload bits of the pattern file."""
    listed = set()
    for number, words in content_lines(path):
        if words[0] != 'mask' or len(words) != 4:
            raise SetupError(f'{path}:{number}: not a mask line')
        try:
            listed.update((int(words[1]), int(words[2]), int(position)) for position in words[3].split(','))
        except ValueError:
            raise SetupError(f'{path}:{number}: cannot read "{" ".join(words)[:60]}"')
    unknown = {(pattern['index'], chain, position) for pattern in patterns
               for chain, bits in pattern['unload'].items() for position, bit in enumerate(bits) if bit == 'X'}
    if listed != unknown:
        raise SetupError(f'{path}: {len(listed - unknown)} masked bits are known in the patterns, '
                         f'{len(unknown - listed)} unknown bits are not masked')
    return len(listed)


def read_back(options):
    chains = read_chains(options.chains)
    holds, patterns = read_patterns(options.patterns, chains)
    masked = check_masks(options.masks, patterns) if options.masks else None
    modules = netlist.read(options.netlist)
    if options.top not in modules:
        raise SetupError(f'{options.top} is not in the netlists')
    check_trace(modules, options.top, chains)
    kinds = sorted({pattern['type'] for pattern in patterns})
    log(f'read back: {len(chains)} chains traced in the netlists, {len(patterns)} patterns ({", ".join(kinds)}), '
        f'{len(holds)} held ports' + ('' if masked is None else f', {masked} masked bits as in the masks file'))


def select(patterns, spec):
    if spec == 'all':
        return sorted(patterns, key=lambda pattern: pattern['index'])
    position = {pattern['index']: number for number, pattern in enumerate(patterns)}
    chosen = set()
    for term in spec.split(','):
        parts = term.split(':')
        if parts[0] == 'first' and len(parts) == 2:
            chosen.update(range(min(int(parts[1]), len(patterns))))
        elif parts[0] == 'random' and len(parts) == 3:
            rest = [number for number in range(len(patterns)) if number not in chosen]
            count = min(int(parts[1]), len(rest))
            chosen.update(random.Random(int(parts[2])).sample(rest, count))
        elif re.fullmatch(r'\d+', term):
            if int(term) not in position:
                raise SetupError(f'--select: no pattern {term}')
            chosen.add(position[int(term)])
        else:
            raise SetupError(f'--select: cannot read {term}')
    return sorted((patterns[number] for number in chosen), key=lambda pattern: pattern['index'])


# TRACE
# Record what each step of the trace reached, so the inversion up to every cell can be rebuilt.
class StepTracer(netlist.Tracer):
    def __init__(self, modules, in_port, out_port):
        super().__init__(modules, in_port, out_port)
        self.steps = {}
        self.pins = {}

    def terminals(self, module, net, sinks, outputs):
        found = super().terminals(module, net, sinks, outputs)
        self.steps[module.name, net] = found
        return found

    def instance_pins(self, name):
        if name not in self.pins:
            self.pins[name] = {instance: pins for _, instance, pins in self.modules[name].instances}
        return self.pins[name]

    def cells(self, name, start, parity=0):
        pins = self.instance_pins(name)
        result = []
        net = start
        while True:
            kind, target, invert = self.steps[name, net][0]
            parity ^= invert
            if kind == 'port':
                return result, parity
            if kind == 'flop':
                result.append((target, parity))
                net = pins[target]['Q'][0]
                continue
            instance, master, port = target
            inner, parity = self.cells(master, port, parity)
            result += [(f'{instance}/{flop}', inversion) for flop, inversion in inner]
            end = self.chains(master)[port]['end']
            net = pins[instance][end[0]][self.modules[master].bits(end[0]).index(end)]


def check_trace(modules, top, chains):
    in_ports = {chain['in'][0] for chain in chains}
    out_ports = {chain['out'][0] for chain in chains}
    if len(in_ports) != 1 or len(out_ports) != 1:
        raise SetupError('every chain must use the same scan-in and scan-out port names')
    tracer = StepTracer(modules, in_ports.pop(), out_ports.pop())
    found = tracer.chains(top)
    problems = []
    for chain in chains:
        index = chain['index']
        entry = found.get(chain['in'])
        if entry is None:
            problems.append(f'chain {index}: {netlist.bit_name(chain["in"])} is not a scan input of {top}')
            continue
        if entry['error']:
            problems.append(f'chain {index}: the netlist trace {entry["error"]}')
            continue
        if entry['end'] != chain['out']:
            problems.append(f'chain {index}: the netlist ends at {netlist.bit_name(entry["end"])}, '
                            f'the file at {netlist.bit_name(chain["out"])}')
        if entry['length'] != chain['length']:
            problems.append(f'chain {index}: {chain["length"]} cells in the file, {entry["length"]} in the netlist')
            continue
        if entry['invert'] != chain['invert']:
            problems.append(f'chain {index}: inversion {chain["invert"]} in the file, {entry["invert"]} in the netlist')
        traced, _ = tracer.cells(top, chain['in'])
        for position, (instance, inversion) in enumerate(traced):
            if instance != chain['cells'][position]:
                problems.append(f'chain {index} position {position}: {chain["cells"][position]} in the file, '
                                f'{instance} in the netlist')
                break
            if inversion != chain['inversions'][position]:
                problems.append(f'chain {index} position {position}: inversion {chain["inversions"][position]} '
                                f'in the file, {inversion} in the netlist')
                break
    for problem in problems[:10]:
        log(f'trace: {problem}')
    if problems:
        raise SetupError(f'{len(problems)} differences between the chain file and the netlist')


# FAULT
def module_spans(text):
    return {match.group(1): (match.start(), text.index('endmodule', match.end()))
            for match in re.finditer(r'(?m)^\s*module\s+(\\?\S+?)\s*[(;]', text)}


def scan_group(text, start):
    """Return the index after the bracket group that opens at start, skipping escaped names."""
    depth = 0
    position = start
    while position < len(text):
        character = text[position]
        if character == '\\':
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if character == '(':
            depth += 1
        elif character == ')':
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise SetupError('unbalanced parentheses in the netlist')


def find_instance(text, begin, end, name):
    if SIMPLE_NAME.match(name):
        name_pattern = rf'(?:\\{re.escape(name)}\s+|{re.escape(name)}\s*)'
    else:
        name_pattern = re.escape('\\' + name) + r'\s+'
    pattern = re.compile(rf'(?m)^\s*(\\?\S+)\s+{name_pattern}\(')
    matches = list(pattern.finditer(text, begin, end))
    if len(matches) != 1:
        raise SetupError(f'{name}: found {len(matches)} instances of that name')
    match = matches[0]
    return match.group(1), match.start(1), match.end() - 1


def find_pin(text, open_paren, pin):
    close = scan_group(text, open_paren)
    pattern = re.compile(rf'\.{re.escape(pin)}\s*\(')
    position = open_paren + 1
    while True:
        match = pattern.search(text, position, close)
        if match is None:
            return None
        # Skip matches inside an escaped name.
        previous = text.rfind('\\', open_paren, match.start())
        if previous >= 0 and not any(character.isspace() for character in text[previous:match.start()]):
            position = match.end()
            continue
        inner_end = scan_group(text, match.end() - 1)
        return match.end(), inner_end - 1


def pin_directions(paths):
    directions = {}
    for path in paths:
        text = netlist.strip_comments(pathlib.Path(path).read_text())
        for match in re.finditer(r'\bmodule\s+(\S+?)\s*[#(;](.*?)\bendmodule\b', text, re.S):
            pins = directions.setdefault(match.group(1), {})
            body = match.group(2)
            for declaration in re.finditer(r'\b(input|output|inout)\b((?:(?!\b(?:input|output|inout)\b)[^;)])*)', body):
                names = re.sub(r'\[[^\]]*\]|\b(wire|reg|logic|signed)\b', ' ', declaration.group(2))
                for name in re.findall(r'[A-Za-z_][A-Za-z0-9_$]*', names):
                    pins[name] = declaration.group(1)
    return directions


def plant_fault(texts, modules, top, fault, directions):
    """Edit copies of the netlist texts. texts maps path to text; returns the changed paths."""
    words = fault.split()
    if len(words) != 2 or words[1] not in ('SA0', 'SA1', 'STR', 'STF'):
        raise SetupError(f'--fault "{fault}": expected "PIN SA0", "PIN SA1", "PIN STR" or "PIN STF"')
    path_text, value = words[0], "1'b1" if words[1] == 'SA1' else "1'b0"
    late = words[1] if words[1] in ('STR', 'STF') else None
    if '/' not in path_text:
        raise SetupError(f'--fault "{fault}": the pin needs a cell')

    # Walk down through hardened blocks while the prefix names one.
    levels = [top]
    block_path = []
    rest = path_text
    while '/' in rest.rsplit('/', 1)[0]:
        head, tail = rest.split('/', 1)
        masters = {instance: master for master, instance, _ in modules[levels[-1]].instances}
        if masters.get(head) not in modules:
            break
        block_path.append(head)
        levels.append(masters[head])
        rest = tail
    cell, pin = rest.rsplit('/', 1)

    def locate(name):
        for path, text in texts.items():
            spans = module_spans(text)
            if name in spans:
                return path, spans[name]
        raise SetupError(f'module {name} is in no netlist')

    # Uniquify every block on the path, so the fault sits in exactly one instance.
    renamed = {}
    extra = []
    for name in levels[1:]:
        path, (begin, end) = locate(name)
        body = texts[path][begin:end] + 'endmodule\n'
        renamed[name] = f'{name}_fault'
        body = re.sub(rf'^(\s*module\s+){re.escape(name)}\b', rf'\g<1>{name}_fault', body, count=1)
        extra.append(body)
    if extra:
        texts[FAULT_MODULES] = '\n'.join(extra)

    def edit(name, change):
        for path, text in texts.items():
            spans = module_spans(text)
            if name in spans:
                begin, end = spans[name]
                texts[path] = change(text, begin, end)
                return path
        raise SetupError(f'module {name} is in no netlist')

    changed = set()
    for depth in range(1, len(levels)):
        parent = levels[depth - 1] if depth == 1 else renamed[levels[depth - 1]]
        instance = block_path[depth - 1]

        def rename_master(text, begin, end, instance=instance, master=renamed[levels[depth]]):
            _, start, _ = find_instance(text, begin, end, instance)
            old_end = re.compile(r'\\?\S+').match(text, start).end()
            return text[:start] + master + text[old_end:]
        changed.add(edit(parent, rename_master))

    target = levels[-1] if len(levels) == 1 else renamed[levels[-1]]
    notes = []

    def tie(text, begin, end):
        master, instance_start, open_paren = find_instance(text, begin, end, cell)
        direction = directions.get(master, {}).get(pin)
        if direction is None:
            raise SetupError(f'{cell} ({master}) has no pin {pin} in the cell models')
        found = find_pin(text, open_paren, pin)
        if found is None:
            raise SetupError(f'{cell} ({master}): pin {pin} is not connected')
        start, stop = found
        expression = text[start:stop].strip()
        if expression.startswith('{'):
            raise SetupError(f'{cell}/{pin} is a bus pin')
        if late:
            if direction != 'input' or not expression:
                raise SetupError(f'{cell}/{pin}: a transition fault is planted on a connected input pin')
            return plant_late(text, instance_start, start, stop, expression, late, notes, f'{cell}/{pin} ({master} input)')
        if direction == 'input':
            notes.append(f'{cell}/{pin} ({master} input, net {expression or "open"}) tied to {value}')
            return text[:start] + value + text[stop:]
        if direction != 'output':
            raise SetupError(f'{cell}/{pin} is an {direction} pin')
        notes.append(f'{cell}/{pin} ({master} output) cut from net {expression or "open"}, which is tied to {value}')
        text = text[:start] + text[stop:]
        if expression:
            end -= stop - start
            text = text[:end] + f'  assign {expression} = {value};\n' + text[end:]
        return text

    changed.add(edit(target, tie))
    for note in notes:
        log(f'fault: {note}')
    return changed | ({FAULT_MODULES} if extra else set())


# A late transition: the pin sees its net combined with the net's value at the previous tester cycle, sampled by
# the bench's free-running clock, so a rise (STR) or a fall (STF) arrives one cycle late.
def plant_late(text, instance_start, start, stop, expression, late, notes, where):
    operator = '&' if late == 'STR' else '|'
    source = expression + ' '
    lines = ['  wire planted_late_pin;', '  reg planted_late_previous;',
             f'  always @(posedge scan_apply_tb.clk_free) planted_late_previous <= {source};',
             f'  assign planted_late_pin = {source}{operator} planted_late_previous;', '']
    notes.append(f'{where}, net {expression}, sees the net {"AND" if late == "STR" else "OR"} its value one cycle before')
    line_start = text.rfind('\n', 0, instance_start) + 1
    text = text[:start] + 'planted_late_pin' + text[stop:]
    return text[:line_start] + '\n'.join(lines) + text[line_start:]


# WRAPPER
# A hold value is a decimal number or a sized literal (8'h3f), bit 0 to the port's least significant bit.
def hold_value(text):
    if "'" not in text:
        return int(text)
    digits = text.split("'")[1]
    return int(digits[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10, 'o': 8}[digits[0].lower()])


def wire_name(port):
    return f'port_{port}' if SIMPLE_NAME.match(port) else f'\\port_{port} '


def write_wrapper(module, chains, holds, clock, scan_enable):
    slots_in = {chain['in']: slot for slot, chain in enumerate(chains)}
    slots_out = {chain['out']: slot for slot, chain in enumerate(chains)}
    values = {}
    ignored = []
    for port, value in holds:
        name, index = port_bit(port)
        if name in (clock, scan_enable) or (name, index) in slots_in:
            ignored.append(port)
            continue
        if name not in module.directions or module.directions[name] != 'input':
            raise SetupError(f'hold {port}: {module.name} has no input {name}')
        bits = module.bits(name) if index is None else [(name, index)]
        if index is not None and (name, index) not in module.bits(name):
            raise SetupError(f'hold {port}: no such bit')
        number = hold_value(value)
        if number >> len(bits):
            raise SetupError(f'hold {port} {value}: wider than the port')
        for position, bit in enumerate(reversed(bits)):
            values[bit] = (number >> position) & 1

    if ignored:
        log(f'holds: {len(ignored)} lines on the clock and scan ports are ignored, first "{ignored[0]}"')

    held = []
    body = []
    assigns = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = module.ranges.get(port)
        wire = wire_name(port)
        body.append(f'  wire {"" if width is None else f"[{width[0]}:{width[1]}] "}{wire};')
        for bit in module.bits(port):
            name = wire if bit[1] is None else f'{wire}[{bit[1]}]'
            if direction == 'input':
                if port == clock:
                    source = 'clk'
                elif port == scan_enable:
                    source = 'scan_en'
                elif bit in slots_in:
                    source = f'scan_in[{slots_in[bit]}]'
                elif bit in values:
                    source = f'held[{len(held)}]'
                    held.append(values[bit])
                else:
                    raise SetupError(f'input {netlist.bit_name(bit)} is neither clock, scan enable, '
                                     f'scan input nor held')
                assigns.append(f'  assign {name} = {source};')
            elif bit in slots_out:
                assigns.append(f'  assign scan_out[{slots_out[bit]}] = {name};')
    for chain in chains:
        if module.directions.get(chain['in'][0]) != 'input' or module.directions.get(chain['out'][0]) != 'output':
            raise SetupError(f'chain {chain["index"]}: its scan ports are not ports of {module.name}')

    lines = [
        f'// Generated by tests/scan_test/apply_patterns.py for {module.name}.',
        'module apply_dut (',
        '  input  wire clk,',
        '  input  wire scan_en,',
        f'  input  wire [{len(chains) - 1}:0] scan_in,',
        f'  output wire [{len(chains) - 1}:0] scan_out,',
        f'  input  wire [{max(len(held), 1) - 1}:0] held',
        ');',
        '',
    ] + body + [''] + assigns + ['', f'  {module.name} dut (']
    lines.append(',\n'.join(f'    .{port} ({wire_name(port)})' for port in module.ports))
    lines += ['  );', '', 'endmodule', '']
    return '\n'.join(lines), held


# STEPS
# Each step is one hex word {pulses, scan_en, scan_in, expected scan_out, care}, chain 0 in the lowest bit of each
# field. The pulse code is 1 for one clock pulse, 0 for none and 2 for a launch and a capture pulse.
# Position p of a chain of n cells is loaded at step L-1-p of a window of L steps, and unloaded at step n-1-p.
# A launch pattern ends its load with a settle step without pulse and a step with both fast pulses.
def write_steps(path, chains, patterns, warm_up):
    width = max(chain['length'] for chain in chains)
    digits = (3 * len(chains) + 3 + 3) // 4

    def word(pulses, scan_en):
        return f'{(pulses << 3 * len(chains) + 1 | scan_en << 3 * len(chains)):0{digits}x}\n'

    flips = {}
    for chain in chains:
        reversed_inversions = ''.join(str(bit) for bit in reversed(chain['inversions']))
        flips[chain['index']] = (int(reversed_inversions, 2),
                                 int(reversed_inversions, 2) ^ (((1 << chain['length']) - 1) * chain['invert']))

    starts = []
    launches = []
    with open(path, 'w') as handle:
        handle.write('// Generated by tests/scan_test/apply_patterns.py: one word per tester cycle, '
                     '{pulses, scan_en, scan_in, expected scan_out, care}\n')
        handle.write(word(1, 1) * warm_up)
        step = warm_up
        previous = None
        for pattern in patterns + [None]:
            starts.append(step)
            columns_in, columns_expected, columns_care = [], [], []
            for chain in reversed(chains):
                length, index = chain['length'], chain['index']
                load_flip, unload_flip = flips[index]
                if pattern is None:
                    columns_in.append('0' * width)
                else:
                    load = pattern['load'][index].replace('X', '0')[::-1]
                    columns_in.append(f'{int(load, 2) ^ load_flip:0{width}b}')
                if previous is None:
                    columns_expected.append('0' * width)
                    columns_care.append('0' * width)
                else:
                    unload = previous['unload'][index][::-1]
                    care = unload.replace('0', '1').replace('X', '0')
                    expected = int(unload.replace('X', '0'), 2) ^ unload_flip
                    columns_expected.append(f'{expected & int(care, 2):0{length}b}' + '0' * (width - length))
                    columns_care.append(care + '0' * (width - length))
            rows = zip(zip(*columns_in), zip(*columns_expected), zip(*columns_care))
            handle.write(''.join(f'{int("011" + "".join(row_in) + "".join(row_expected) + "".join(row_care), 2):0{digits}x}\n'
                                 for row_in, row_expected, row_care in rows))
            step += width
            if pattern is not None and pattern['type'] == 'launch':
                handle.write(word(0, 0) + word(2, 0))
                launches.append(step + 1)
                step += 2
            elif pattern is not None:
                handle.write(word(1, 1 if pattern['type'] == 'shift' else 0))
                step += 1
            previous = pattern
    return step, starts, width, launches


# BUILD
def build(options, modules, chains, holds):
    root = pathlib.Path(options.build).resolve()
    netlists = [pathlib.Path(path).resolve() for path in options.netlist]
    cells = run_scan_shift.cell_models(root)
    sram = run_scan_shift.PDK_ROOT / 'ihp-sg13g2' / 'libs.ref' / 'sg13g2_sram' / 'verilog'
    models = cells + [sram / name for name in run_scan_shift.SRAM_MODELS]
    models += [pathlib.Path(path).resolve() for path in options.extra_model]
    for path in netlists + models:
        if not path.exists():
            raise SetupError(f'{path} does not exist')

    texts = {path: path.read_text() for path in netlists}
    if options.fault:
        directions = pin_directions(models)
        changed = plant_fault(texts, modules, options.top, options.fault, directions)
    else:
        changed = set()

    wrapper, held = write_wrapper(modules[options.top], chains, holds, options.clock, options.scan_enable)
    digest = hashlib.sha1()
    for path in models + [BENCH]:
        digest.update(path.read_bytes())
    for path in sorted(texts, key=str):
        digest.update(texts[path].encode())
    digest.update(wrapper.encode())
    trace = options.dump_launch is not None
    digest.update(b'trace underscore' if trace else b'')
    kind = ('fault' if options.fault else 'clean') + ('_trace' if trace else '')
    variant = root / f'{options.top}_{kind}_{digest.hexdigest()[:12]}'
    binary = variant / 'obj' / 'scan_apply_tb'
    if (variant / 'built').exists() and binary.exists():
        log(f'build: reusing {variant}')
        return variant, binary, held, 0.0

    variant.mkdir(parents=True, exist_ok=True)
    sources = []
    stamp = f'// Generated by tests/scan_test/apply_patterns.py with the fault {options.fault}.\n'
    for path in netlists:
        if path in changed:
            copy = variant / f'fault_{path.name}'
            copy.write_text(stamp + texts[path])
            sources.append(copy)
        else:
            sources.append(path)
    if FAULT_MODULES in changed:
        copy = variant / FAULT_MODULES.name
        copy.write_text(stamp + texts[FAULT_MODULES])
        sources.append(copy)
    (variant / 'apply_dut.sv').write_text(wrapper)
    if options.fault:
        (variant / 'fault.txt').write_text(options.fault + '\n')

    # The traced model runs one pattern, so its C++ is compiled without optimization: at -O1 the build took
    # 38 minutes, at -O0 about 4.
    command = [
        'verilator', '--binary', '--timing', '-j', str(options.threads), '--build-jobs', str(options.threads),
        '--top-module', 'scan_apply_tb', f'-GCHAINS={len(chains)}', f'-GHOLDS={max(len(held), 1)}',
        '+define+FUNCTIONAL', '--x-initial', 'unique', '--x-assign', 'unique', '-O1',
        '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-TIMESCALEMOD', '-Wno-MULTIDRIVEN',
        '--timescale', '1ns/1ps', '-CFLAGS', '-O0' if trace else '-O1',
        '--Mdir', str(variant / 'obj'), '-o', 'scan_apply_tb',
    ] + (['--trace', '--trace-underscore'] if trace else []) + [str(path) for path in models + sources + [variant / 'apply_dut.sv', BENCH]]
    (variant / 'build.cmd').write_text(' '.join(command) + '\n')
    started = time.time()
    with open(variant / 'build.log', 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=variant)
    built = time.time() - started
    if result.returncode or not binary.exists():
        log((variant / 'build.log').read_text()[-3000:])
        raise SetupError(f'build failed, see {variant / "build.log"}')
    (variant / 'built').write_text(f'{built:.0f} s\n')
    log(f'build: {variant} in {built:.0f} s')
    return variant, binary, held, built


# RUN
def simulate(binary, run_dir, chains, patterns, held, seed, dump=None):
    run_dir.mkdir(parents=True, exist_ok=True)
    started = time.time()
    (run_dir / 'holds.hex').write_text(
        f'// Generated by tests/scan_test/apply_patterns.py: held input bits, bit 0 on the right.\n'
        f'{int("".join(str(bit) for bit in reversed(held)) or "0", 2):x}\n')
    total, starts, width, launches = write_steps(run_dir / 'steps.hex', chains, patterns, WARM_UP)
    prepared = time.time() - started
    if dump is not None:
        if len(patterns) != 1 or not launches:
            raise SetupError('--dump-launch needs exactly one launch pattern')
        plusargs_dump = [f'+dump_step={launches[0]}', f'+dump_file={dump}']
    else:
        plusargs_dump = []

    started = time.time()
    plusargs = [f'+steps={run_dir / "steps.hex"}', f'+holds={run_dir / "holds.hex"}',
                '+verilator+rand+reset+2', f'+verilator+seed+{seed}'] + plusargs_dump
    timeout = 300 + total // 200
    try:
        with open(run_dir / 'run.log', 'w') as handle:
            result = subprocess.run([str(binary)] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=run_dir, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SetupError(f'simulation timed out after {timeout} s')
    ran = time.time() - started
    lines = (run_dir / 'run.log').read_text().splitlines()
    if dump is not None:
        done = [line for line in lines if line.startswith('BENCH DUMPED ')]
        if result.returncode or not done or int(done[0].split()[2]) != launches[0] or not pathlib.Path(dump).is_file():
            log('\n'.join(lines[-20:]))
            raise SetupError(f'the window of step {launches[0]} was not dumped, see {run_dir / "run.log"}')
        dropped = drop_real_variables(pathlib.Path(dump))
        log(f'dump: {dropped} real variables of the cell and memory models left out')
        return [], prepared, time.time() - started, launches[0]
    done = [line for line in lines if line.startswith('BENCH STEPS ')]
    if result.returncode or not done or int(done[0].split()[2]) != total:
        log('\n'.join(lines[-20:]))
        raise SetupError(f'simulation did not run all {total} steps, see {run_dir / "run.log"}')

    mismatches = []
    for line in lines:
        if not line.startswith('MISMATCH '):
            continue
        _, step, got, expected, care = line.split()
        step, got, expected, care = int(step), int(got, 16), int(expected, 16), int(care, 16)
        window = bisect.bisect_right(starts, step) - 1
        offset = step - starts[window]
        if window == 0 or offset >= width:
            raise SetupError(f'step {step} is compared outside an unload window')
        pattern = patterns[window - 1]
        for slot, chain in enumerate(chains):
            if not (care >> slot) & 1 or ((got ^ expected) >> slot) & 1 == 0:
                continue
            position = chain['length'] - 1 - offset
            parity = chain['inversions'][position] ^ chain['invert']
            mismatches.append((pattern['index'], chain['index'], position, chain['cells'][position],
                               ((expected >> slot) & 1) ^ parity, ((got >> slot) & 1) ^ parity))
    return mismatches, prepared, ran, total


def drop_real_variables(path):
    """OpenROAD's read_vcd stops at real values, which only the timing parameters of the memory models carry."""
    codes = set()
    kept = path.with_suffix('.tmp')
    with open(path) as source, open(kept, 'w') as target:
        for line in source:
            if line.lstrip().startswith('$var real'):
                codes.add(line.split()[3])
                continue
            if line.startswith('r') and line.split()[-1] in codes:
                continue
            target.write(line)
    kept.replace(path)
    return len(codes)


def verdict(expect, applied, mismatches):
    failing = sorted({mismatch[0] for mismatch in mismatches})
    if expect == 'pass':
        return not failing
    target = int(expect.split(':')[1])
    if target not in applied:
        raise SetupError(f'--expect {expect}: pattern {target} is not applied')
    return target in failing and all(index >= target for index in failing)


def report(run_dir, mismatches, applied, shown=20):
    with open(run_dir / 'mismatches.txt', 'w') as handle:
        handle.write('# Generated by tests/scan_test/apply_patterns.py: pattern chain position instance expected got\n')
        for mismatch in mismatches:
            handle.write(' '.join(str(item) for item in mismatch) + '\n')
    for pattern, chain, position, instance, expected, got in mismatches[:shown]:
        log(f'mismatch: pattern {pattern} chain {chain} position {position} {instance} expected {expected} got {got}')
    if len(mismatches) > shown:
        log(f'mismatch: {len(mismatches) - shown} more in {run_dir / "mismatches.txt"}')
    failing = sorted({mismatch[0] for mismatch in mismatches})
    log(f'patterns applied {len(applied)}, mismatching patterns {len(failing)}, '
        f'first mismatch at pattern {failing[0] if failing else "-"}')


def run(options, label='run', patterns_path=None, chains_path=None, expect='pass'):
    chains_path = chains_path or options.chains
    patterns_path = patterns_path or options.patterns
    chains = read_chains(chains_path)
    holds, patterns = read_patterns(patterns_path, chains)
    applied = select(patterns, options.select if options.dump_launch is None else str(options.dump_launch))
    if expect != 'pass' and int(expect.split(':')[1]) not in [pattern['index'] for pattern in applied]:
        raise SetupError(f'--expect {expect}: that pattern is not among the applied ones')

    started = time.time()
    modules = netlist.read(options.netlist)
    if options.top not in modules:
        raise SetupError(f'{options.top} is not in the netlists')
    check_trace(modules, options.top, chains)
    traced = time.time() - started

    variant, binary, held, built = build(options, modules, chains, holds)
    inputs = f'{pathlib.Path(chains_path).resolve()} {pathlib.Path(patterns_path).resolve()} {options.select} {options.seed}'
    run_dir = variant / f'{label}_{pathlib.Path(patterns_path).stem}_{hashlib.sha1(inputs.encode()).hexdigest()[:8]}'
    if options.dump_launch is not None:
        dump = run_dir / f'launch_{options.dump_launch}.vcd'
        unused, prepared, ran, step = simulate(binary, run_dir, chains, applied, held, options.seed, dump=dump)
        log(f'dump: {dump}, pattern {options.dump_launch} from the launch edge to the capture edge (step {step}), '
            f'top scope scan_apply_tb.dut.dut')
        log(f'times: trace {traced:.1f} s, build {built:.0f} s, simulation {ran:.1f} s')
        return [], [pattern['index'] for pattern in applied], chains, patterns
    mismatches, prepared, ran, total = simulate(binary, run_dir, chains, applied, held, options.seed)
    report(run_dir, mismatches, [pattern['index'] for pattern in applied])
    log(f'times: trace {traced:.1f} s, build {built:.0f} s, steps {prepared:.1f} s, '
        f'simulation {ran:.1f} s for {total} steps')
    return mismatches, [pattern['index'] for pattern in applied], chains, patterns


# SELF-TEST
# The patterns as given must pass, one flipped unload bit must fail at exactly that bit, and a
# chain file that disagrees with the netlist must stop the run.
def selftest(options):
    mismatches, applied, chains, patterns = run(options, 'selftest_clean')
    results = [('clean patterns pass', not mismatches)]

    middle = applied[len(applied) // 2]
    pattern = next(item for item in patterns if item['index'] == middle)
    chain = chains[-1]
    unload = pattern['unload'][chain['index']]
    known = [position for position, bit in enumerate(unload) if bit != 'X']
    if not known:
        raise SetupError('the chosen unload has no known bit to flip')
    position = known[len(known) // 2]
    flipped = '1' if unload[position] == '0' else '0'

    scratch = pathlib.Path(options.build).resolve() / 'selftest'
    scratch.mkdir(parents=True, exist_ok=True)
    bad_patterns = scratch / 'flipped.patterns'
    with open(options.patterns) as source, open(bad_patterns, 'w') as target:
        target.write(f'# Generated by tests/scan_test/apply_patterns.py --selftest: pattern {middle} chain {chain["index"]} '
                     f'position {position} flipped\n')
        current = None
        for line in source:
            words = line.split()
            if words[:1] == ['pattern']:
                current = int(words[1])
            if current == middle and words[:2] == ['unload', str(chain['index'])]:
                line = f'unload {chain["index"]} {unload[:position]}{flipped}{unload[position + 1:]}\n'
            target.write(line)
    log(f'selftest: flipped pattern {middle} chain {chain["index"]} position {position} to {flipped}')
    found, _, _, _ = run(options, 'selftest_flipped', patterns_path=bad_patterns)
    exact = [(item[0], item[1], item[2], item[5]) for item in found] == \
        [(middle, chain['index'], position, int(unload[position]))]
    results.append(('flipped bit is the only mismatch', exact))
    results.append((f'--expect fail-at:{middle} passes', verdict(f'fail-at:{middle}', applied, found)))
    results.append(('--expect pass fails', not verdict('pass', applied, found)))
    earlier = [index for index in applied if index < middle]
    if earlier:
        results.append((f'--expect fail-at:{earlier[-1]} fails',
                        not verdict(f'fail-at:{earlier[-1]}', applied, found)))

    bad_chains = scratch / 'short.chains'
    with open(options.chains) as source, open(bad_chains, 'w') as target:
        target.write('# Generated by tests/scan_test/apply_patterns.py --selftest: last cell of the first chain dropped\n')
        first = None
        for line in source:
            words = line.split()
            if words[:1] == ['chain'] and first is None:
                first = words
                words[4] = str(int(words[4]) - 1)
                line = ' '.join(words) + '\n'
            elif first and words[:3] == ['cell', first[1], str(int(first[4]))]:
                continue
            target.write(line)
    try:
        chains_short = read_chains(bad_chains)
        check_trace(netlist.read(options.netlist), options.top, chains_short)
        rejected = False
    except SetupError as error:
        log(f'selftest: short chain file rejected: {error}')
        rejected = True
    results.append(('short chain file rejected', rejected))

    for name, passed in results:
        log(f'selftest: {name}: {"ok" if passed else "FAILED"}')
    return all(passed for _, passed in results)


def main():
    parser = argparse.ArgumentParser(description='Apply scan patterns to a gate-level netlist through its chains.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', action='append', required=True, help='top netlist first, then its blocks')
    parser.add_argument('--chains', required=True)
    parser.add_argument('--patterns', required=True)
    parser.add_argument('--build', default=str(ROOT / 'build' / 'scan_test' / 'apply'))
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--select', default='all', help='all, or terms such as first:64,random:64:1')
    parser.add_argument('--fault', help='"PIN SA0", "PIN SA1", "PIN STR" or "PIN STF", e.g. "u_lane2/_12345_/A SA0"')
    parser.add_argument('--expect', default='pass', help='pass or fail-at:K')
    parser.add_argument('--extra-model', action='append', default=[], help='model of a black box')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--seed', type=int, default=7, help='seed of the random start state')
    parser.add_argument('--dump-launch', type=int, metavar='K',
                        help='apply only launch pattern K and dump a VCD of its launch-to-capture window')
    parser.add_argument('--masks', help='masks file that --read-only compares with the unknown unload bits')
    parser.add_argument('--read-only', action='store_true',
                        help='read the chain and pattern files and trace the chains, without simulation')
    parser.add_argument('--selftest', action='store_true')
    options = parser.parse_args()

    if not re.fullmatch(r'pass|fail-at:\d+', options.expect):
        parser.error('--expect takes pass or fail-at:K')
    try:
        if options.read_only:
            read_back(options)
            log('verdict: PASS (read back)')
            return 0
        if options.selftest:
            passed = selftest(options)
            log(f'selftest: {"PASS" if passed else "FAIL"}')
            return 0 if passed else 1
        mismatches, applied, _, _ = run(options, expect=options.expect)
        passed = verdict(options.expect, applied, mismatches)
    except (SetupError, ValueError) as error:
        log(f'error: {error}')
        return 2
    log(f'verdict: {"PASS" if passed else "FAIL"} (expect {options.expect})')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
