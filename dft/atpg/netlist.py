import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'tests' / 'scan'))
import netlist as verilog  # noqa: E402

CONST = ('#const',)


class Flat:
    """A flat netlist: cells with pins on integer nets, and the top's ports."""

    def __init__(self):
        self.cells = []                 # (path, master, {pin: net})
        self.ports = []                 # (bit name, direction, net)
        self.net_names = []
        self.const_nets = {}            # value -> net


def flatten(paths, top):
    modules = verilog.read(paths)
    if top not in modules:
        raise SystemExit(f'{top} is not in {", ".join(map(str, paths))}')
    parent = {}

    def find(key):
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            if first[0] == CONST[0]:
                first, second = second, first
            parent[first] = second

    raw_cells = []

    def expand(module, prefix, port_map):
        def key(bit):
            if bit[0] == 'const':
                return (CONST[0], bit[1])
            return port_map.get(bit, (prefix, bit[0], bit[1]))

        for target, source in module.assigns:
            union(key(target), key(source))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                child_map = {}
                for pin, bits in pins.items():
                    child_bits = child.bits(pin)
                    for child_bit, bit in zip(child_bits, bits):
                        child_map[child_bit] = key(bit)
                expand(child, f'{prefix}{name}/', child_map)
            else:
                raw_cells.append((f'{prefix}{name}', master, {pin: [key(bit) for bit in bits] for pin, bits in pins.items()}))

    top_module = modules[top]
    expand(top_module, '', {})

    flat = Flat()
    ids = {}

    def net(key):
        root = find(key)
        if root not in ids:
            ids[root] = len(flat.net_names)
            if root[0] == CONST[0]:
                flat.net_names.append(f"1'b{root[1]}")
                flat.const_nets[root[1]] = ids[root]
            else:
                flat.net_names.append(verilog.bit_name((f'{root[0]}{root[1]}', root[2])))
        return ids[root]

    for port in top_module.ports:
        for bit in top_module.bits(port):
            flat.ports.append((verilog.bit_name(bit), top_module.directions[port], net(('', bit[0], bit[1]))))
    for path, master, pins in raw_cells:
        connections = {}
        for pin, keys in pins.items():
            if len(keys) == 1:
                connections[pin] = net(keys[0])
            else:
                for position, key in enumerate(reversed(keys)):
                    connections[f'{pin}[{position}]'] = net(key)
        flat.cells.append((path, master, connections))
    return flat, modules
