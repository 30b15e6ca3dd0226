import re
from collections import defaultdict, deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]|\S")

SCAN_FLOP = re.compile(r'sg13g2_sdfrbpq?_\d+$')
BUFFER = re.compile(r'sg13g2_(buf_\d+|dlygate\w+)$')
INVERTER = re.compile(r'sg13g2_inv_\d+$')


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # port names in header order
        self.directions = {}            # name -> input, output, inout
        self.ranges = {}                # name -> (msb, lsb) or None
        self.instances = []             # (master, name, {pin: [bits, msb first]})
        self.assigns = []               # (target bit, source bit)

    def bits(self, name):
        width = self.ranges.get(name)
        if width is None:
            return [(name, None)]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


def identifier(token):
    return token[1:] if token.startswith('\\') else token


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f'expected {expected}, found {token} at token {self.position}')
        self.position += 1
        return token

    def modules(self):
        result = {}
        while self.peek() is not None:
            token = self.take()
            if token == 'module':
                module = self.module()
                result[module.name] = module
        return result

    def range(self):
        if self.peek() != '[':
            return None
        self.take('[')
        msb = int(self.take())
        self.take(':')
        lsb = int(self.take())
        self.take(']')
        return msb, lsb

    def module(self):
        module = Module(identifier(self.take()))
        if self.peek() == '(':
            self.take('(')
            while self.peek() != ')':
                token = self.take()
                if token != ',':
                    module.ports.append(identifier(token))
            self.take(')')
        self.take(';')
        while True:
            token = self.take()
            if token == 'endmodule':
                return module
            if token in ('input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1', 'tri'):
                self.declaration(module, token)
            elif token == 'assign':
                self.assignment(module)
            else:
                self.instance(module, identifier(token))

    def declaration(self, module, kind):
        if self.peek() in ('wire', 'reg', 'logic'):
            self.take()
        width = self.range()
        while True:
            name = identifier(self.take())
            if kind in ('input', 'output', 'inout'):
                module.directions[name] = kind
            if width is not None or name not in module.ranges:
                module.ranges[name] = width
            if self.take() == ';':
                return

    def expression(self, module):
        token = self.take()
        if token == '{':
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == '}':
                    return bits
        if "'" in token:
            size, value = token.split("'")
            base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0].lower()]
            number = int(value[1:].replace('_', ''), base)
            return [('const', (number >> bit) & 1) for bit in range(int(size) - 1, -1, -1)]
        name = identifier(token)
        if self.peek() == '[':
            self.take('[')
            high = int(self.take())
            if self.peek() == ':':
                self.take(':')
                low = int(self.take())
                self.take(']')
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take(']')
            return [(name, high)]
        return module.bits(name)

    def assignment(self, module):
        targets = self.expression(module)
        self.take('=')
        sources = self.expression(module)
        self.take(';')
        for target, source in zip(reversed(targets), reversed(sources)):
            module.assigns.append((target, source))

    def instance(self, module, master):
        if self.peek() == '#':
            raise ValueError(f'parameters on {master} are not supported')
        name = identifier(self.take())
        pins = {}
        self.take('(')
        while self.peek() != ')':
            token = self.take()
            if token == ',':
                continue
            if token != '.':
                raise ValueError(f'{master} {name}: only named connections are supported')
            pin = identifier(self.take())
            self.take('(')
            pins[pin] = [] if self.peek() == ')' else self.expression(module)
            self.take(')')
        self.take(')')
        self.take(';')
        module.instances.append((master, name, pins))


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


def bit_name(bit):
    name, index = bit
    if name == 'const':
        return f"1'b{index}"
    return name if index is None else f'{name}[{index}]'


class Tracer:
    """Follows each scan input through flops, buffers, inverters and hardened blocks to a scan output."""

    def __init__(self, modules, in_port='scan_in', out_port='scan_out'):
        self.modules = modules
        self.in_port = in_port
        self.out_port = out_port
        self.chain_maps = {}
        self.outside = {}

    def port_bit(self, module, master, pin, position):
        child = self.modules[master]
        bits = child.bits(pin)
        return bits[position] if position < len(bits) else None

    def chains(self, name):
        """Return {input bit: chain} for module name, where a chain has length, invert, flops, end and error."""
        if name in self.chain_maps:
            return self.chain_maps[name]
        module = self.modules[name]
        sinks = defaultdict(list)
        drivers = {}
        for master, instance, pins in module.instances:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    sinks[bit].append((master, instance, pin, position))
        for target, source in module.assigns:
            sinks[source].append(('assign', None, None, target))
            drivers[target] = source
        outputs = {}
        for master, instance, pins in module.instances:
            outputs[instance] = pins

        result = {}
        flops_seen = set()
        for start in module.bits(self.in_port) if self.in_port in module.directions else []:
            chain = self.follow(module, start, sinks, outputs)
            flops_seen.update(chain['flops'])
            result[start] = chain
        scan_flops = [instance for master, instance, pins in module.instances if SCAN_FLOP.match(master)]
        outside = [instance for instance in scan_flops if instance not in flops_seen]
        self.chain_maps[name] = result
        self.outside[name] = outside
        return result

    def terminals(self, module, net, sinks, outputs):
        found = []
        queue = deque([(net, 0)])
        visited = {net}
        while queue:
            current, invert = queue.popleft()
            if current[0] == self.out_port and module.directions.get(self.out_port) == 'output':
                found.append(('port', current, invert))
            for master, instance, pin, position in sinks.get(current, []):
                if master == 'assign':
                    following = position
                    step = invert
                elif SCAN_FLOP.match(master) and pin == 'SCD':
                    found.append(('flop', instance, invert))
                    continue
                elif BUFFER.match(master) and pin == 'A':
                    following = outputs[instance]['X'][0]
                    step = invert
                elif INVERTER.match(master) and pin == 'A':
                    following = outputs[instance]['Y'][0]
                    step = invert ^ 1
                elif master in self.modules:
                    port = self.port_bit(module, master, pin, position)
                    inner = self.chains(master)
                    if port in inner:
                        found.append(('block', (instance, master, port), invert))
                    continue
                else:
                    continue
                if following not in visited:
                    visited.add(following)
                    queue.append((following, step))
        return found

    def follow(self, module, start, sinks, outputs):
        chain = {'length': 0, 'invert': 0, 'flops': [], 'end': None, 'error': None}
        net = start
        while True:
            found = self.terminals(module, net, sinks, outputs)
            if not found:
                chain['error'] = f'cut after {bit_name(net)} ({chain["length"]} flops)'
                return chain
            if len(found) > 1:
                names = ', '.join(str(item[1]) for item in found[:4])
                chain['error'] = f'branches after {bit_name(net)} into {names}'
                return chain
            kind, target, invert = found[0]
            chain['invert'] ^= invert
            if kind == 'port':
                chain['end'] = target
                return chain
            if kind == 'flop':
                if target in chain['flops']:
                    chain['error'] = f'loops back to {target}'
                    return chain
                chain['flops'].append(target)
                chain['length'] += 1
                net = outputs[target]['Q'][0]
                continue
            instance, master, port = target
            inner = self.chains(master)[port]
            if inner['error']:
                chain['error'] = f'inside {instance}: {inner["error"]}'
                return chain
            chain['flops'] += [f'{instance}/{flop}' for flop in inner['flops']]
            chain['length'] += inner['length']
            chain['invert'] ^= inner['invert']
            inner_end = inner['end']
            pins = outputs[instance]
            bits = pins.get(inner_end[0], [])
            child_bits = self.modules[master].bits(inner_end[0])
            if inner_end not in child_bits or child_bits.index(inner_end) >= len(bits):
                chain['error'] = f'{instance}.{bit_name(inner_end)} is not connected'
                return chain
            net = bits[child_bits.index(inner_end)]
