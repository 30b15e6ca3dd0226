import itertools
import re

CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', re.M)
PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', re.M)
DIRECTION = re.compile(r'direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'function\s*:\s*"([^"]*)"\s*;')


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return position
    raise ValueError('unbalanced braces in Liberty')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}            # output pin -> expression text
        self.sequential = False
        self.clock_gate = False
        self.next_state = None
        self.clear = None


def read(path):
    text = open(path).read()
    cells = {}
    for match in CELL.finditer(text):
        body_start = text.index('{', match.start())
        body = text[body_start:block_end(text, body_start) + 1]
        cell = Cell(match.group(1))
        cell.sequential = bool(re.search(r'^\s*(ff|latch|statetable)\s*\(', body, re.M))
        cell.clock_gate = 'clock_gating_integrated_cell' in body
        next_state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
        clear = re.search(r'\bclear\s*:\s*"([^"]*)"', body)
        cell.next_state = next_state.group(1) if next_state else None
        cell.clear = clear.group(1) if clear else None
        for pin_match in PIN.finditer(body):
            pin_start = body.index('{', pin_match.start())
            pin_body = body[pin_start:block_end(body, pin_start) + 1]
            direction = DIRECTION.search(pin_body)
            if direction is None:
                continue
            name = pin_match.group(1)
            if direction.group(1) == 'input':
                if name not in cell.inputs:
                    cell.inputs.append(name)
            elif direction.group(1) == 'output':
                if name not in cell.outputs:
                    cell.outputs.append(name)
                function = FUNCTION.search(pin_body)
                if function is not None:
                    cell.functions.setdefault(name, function.group(1))
        cells[cell.name] = cell
    return cells


# FUNCTION EXPRESSIONS
TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse(expression):
    tokens = TOKEN.findall(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            node = ('not', primary())
        elif token == '(':
            node = disjunction()
            if take() != ')':
                raise ValueError(f'missing ) in {expression}')
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('var', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def conjunction():
        node = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == '^':
            take()
            node = ('xor', node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f'unparsed tail in {expression}')
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


def truth_table(expression, inputs):
    """Output for every input combination, input 0 as the least significant bit of the row."""
    tree = parse(expression)
    rows = []
    for row in range(1 << len(inputs)):
        values = {name: (row >> bit) & 1 for bit, name in enumerate(inputs)}
        rows.append(evaluate(tree, values))
    return rows


def ternary_exact(table, inputs_count, values):
    """Exact output of a truth table for values in {0, 1, None}: None stands for X."""
    unknown = [bit for bit in range(inputs_count) if values[bit] is None]
    base = sum(values[bit] << bit for bit in range(inputs_count) if values[bit] is not None)
    seen = set()
    for completion in itertools.product((0, 1), repeat=len(unknown)):
        row = base + sum(value << bit for value, bit in zip(completion, unknown))
        seen.add(table[row])
    return seen.pop() if len(seen) == 1 else None
