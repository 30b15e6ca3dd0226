import numpy as np
from pysat.solvers import Solver

KINDS = ['__fork__', 'buf', 'inv', 'and2', 'and3', 'and4', 'nand2', 'nand3', 'nand4', 'or2', 'or3', 'or4',
         'nor2', 'nor3', 'nor4', 'xor2', 'xnor2', 'ao21', 'aoi21', 'oa21', 'oai21', 'ao22', 'aoi22',
         '__const0__', '__const1__', 'DFF', '__port__', 'SINK']
CODE = {name: index for index, name in enumerate(KINDS)}


class Graph:
    """Arrays of a kyupy circuit for cone searches and CNF encoding."""

    def __init__(self, circuit):
        nodes = circuit.nodes
        self.kind = np.array([CODE[node.kind] for node in nodes], dtype=np.int8)
        self.line_driver = np.array([line.driver.index for line in circuit.lines], dtype=np.int32)
        self.line_reader = np.array([line.reader.index for line in circuit.lines], dtype=np.int32)
        self.ins = [[line.index for line in node.ins if line is not None] for node in nodes]
        self.outs = [[line.index for line in node.outs if line is not None] for node in nodes]
        self.s_position = {node.index: position for position, node in enumerate(circuit.s_nodes)}
        self.output_port = np.array([node.kind == '__port__' and len(node.ins) > 0 for node in nodes], dtype=np.bool_)


class Encoder:
    """Dual-rail CNF: every line has a pair (is one, is zero); both false stands for X."""

    def __init__(self):
        self.clauses = []
        self.count = 1
        self.true = 1
        self.clauses.append([self.true])

    def new(self):
        self.count += 1
        return self.count

    def constant(self, value):
        if value is None:
            return (-self.true, -self.true)
        return (self.true, -self.true) if value else (-self.true, self.true)

    def binary(self):
        variable = self.new()
        return (variable, -variable)

    def equal_and(self, literals):
        output = self.new()
        for literal in literals:
            self.clauses.append([-output, literal])
        self.clauses.append([output] + [-literal for literal in literals])
        return output

    def equal_or(self, literals):
        output = self.new()
        for literal in literals:
            self.clauses.append([output, -literal])
        self.clauses.append([-output] + list(literals))
        return output

    def gate_and(self, inputs):
        return (self.equal_and([one for one, zero in inputs]), self.equal_or([zero for one, zero in inputs]))

    def gate_or(self, inputs):
        return (self.equal_or([one for one, zero in inputs]), self.equal_and([zero for one, zero in inputs]))

    def gate_xor(self, first, second):
        one = self.equal_or([self.equal_and([first[0], second[1]]), self.equal_and([first[1], second[0]])])
        zero = self.equal_or([self.equal_and([first[0], second[0]]), self.equal_and([first[1], second[1]])])
        return (one, zero)

    def gate(self, kind, inputs):
        name = KINDS[kind]
        inverted = False
        if name in ('inv',):
            return (inputs[0][1], inputs[0][0])
        if name in ('buf', '__fork__'):
            return inputs[0]
        if name.startswith('n') or name in ('xnor2', 'aoi21', 'oai21', 'aoi22'):
            inverted = True
        if name in ('and2', 'and3', 'and4', 'nand2', 'nand3', 'nand4'):
            result = self.gate_and(inputs)
        elif name in ('or2', 'or3', 'or4', 'nor2', 'nor3', 'nor4'):
            result = self.gate_or(inputs)
        elif name in ('xor2', 'xnor2'):
            result = self.gate_xor(inputs[0], inputs[1])
        elif name in ('ao21', 'aoi21'):
            result = self.gate_or([self.gate_and(inputs[:2]), inputs[2]])
        elif name in ('oa21', 'oai21'):
            result = self.gate_and([self.gate_or(inputs[:2]), inputs[2]])
        elif name in ('ao22', 'aoi22'):
            result = self.gate_or([self.gate_and(inputs[:2]), self.gate_and(inputs[2:])])
        else:
            raise ValueError(f'no encoding for {name}')
        return (result[1], result[0]) if inverted else result


def fanout_cone(graph, start, observe_ports):
    cone = [start]
    seen = {start}
    observed = []
    position = 0
    while position < len(cone):
        line = cone[position]
        position += 1
        reader = graph.line_reader[line]
        kind = KINDS[graph.kind[reader]]
        if kind == 'DFF' or (observe_ports and graph.output_port[reader]):
            observed.append(line)
            continue
        for following in graph.outs[reader]:
            if following not in seen:
                seen.add(following)
                cone.append(following)
    return cone, observed


def solve(graph, fault_line, stuck, inputs, observe_ports, budget):
    """Returns ('detected', {s position: value}), ('undetectable', None) or ('undecided', None).

    inputs(position) gives 'free', 0, 1 or None (X) for every s node position."""
    cone, observed = fanout_cone(graph, fault_line, observe_ports)
    if not observed:
        return ('undetectable', None)
    cone_set = set(cone)
    encoder = Encoder()
    good = {}
    free_inputs = {}

    # good circuit over the transitive fan-in, in topological order
    needed = []
    stack = list(cone)
    for line in cone:
        for side in graph.ins[graph.line_reader[line]]:
            stack.append(side)
    visited = set()
    order = []
    while stack:
        line = stack.pop()
        if line in visited:
            continue
        visited.add(line)
        order.append(line)
        driver = graph.line_driver[line]
        if KINDS[graph.kind[driver]] not in ('DFF', '__port__'):
            stack.extend(graph.ins[driver])
    del needed

    def good_value(line):
        if line in good:
            return good[line]
        pending = [line]
        while pending:
            current = pending[-1]
            if current in good:
                pending.pop()
                continue
            driver = graph.line_driver[current]
            kind = KINDS[graph.kind[driver]]
            if kind in ('DFF', '__port__'):
                position = graph.s_position[driver]
                setting = inputs(position)
                if setting == 'free':
                    if position not in free_inputs:
                        free_inputs[position] = encoder.binary()
                    good[current] = free_inputs[position]
                else:
                    good[current] = encoder.constant(setting)
                pending.pop()
                continue
            if kind == '__const0__' or kind == '__const1__':
                good[current] = encoder.constant(1 if kind == '__const1__' else 0)
                pending.pop()
                continue
            missing = [source for source in graph.ins[driver] if source not in good]
            if missing:
                pending.extend(missing)
                continue
            good[current] = encoder.gate(graph.kind[driver], [good[source] for source in graph.ins[driver]])
            pending.pop()
        return good[line]

    for line in order:
        good_value(line)

    # faulty circuit over the cone
    faulty = {fault_line: encoder.constant(stuck)}

    def faulty_value(line):
        if line in faulty:
            return faulty[line]
        if line not in cone_set:
            return good[line]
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
            values = [faulty[source] if source in cone_set else good[source] for source in sources]
            faulty[current] = encoder.gate(graph.kind[driver], values)
            pending.pop()
        return faulty[line]

    differences = []
    for line in observed:
        good_one, good_zero = good[line]
        bad_one, bad_zero = faulty_value(line)
        for first, second in ((good_one, bad_zero), (good_zero, bad_one)):
            difference = encoder.new()
            encoder.clauses.append([-difference, first])
            encoder.clauses.append([-difference, second])
            differences.append(difference)
    encoder.clauses.append(differences)

    with Solver(name='cadical195', bootstrap_with=encoder.clauses) as solver:
        solver.conf_budget(budget)
        result = solver.solve_limited()
        if result is None:
            return ('undecided', None)
        if result is False:
            return ('undetectable', None)
        model = solver.get_model()
    values = {}
    for position, (one, zero) in free_inputs.items():
        values[position] = 1 if model[one - 1] > 0 else 0
    return ('detected', values)
