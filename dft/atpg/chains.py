import re

PASS = re.compile(r'sg13g2_(buf_\d+|dlygate\w+|inv_\d+)$')


def trace(model, scan_in, scan_out):
    """Chains from each scan input port bit to its scan output: [(in port, out port, inversion, [(flop, inversion)])]."""
    flat = model.flat
    cells = {path: (master, pins) for path, master, pins in flat.cells}
    inputs = sorted((name for name, direction, net in flat.ports if direction == 'input' and name.split('[')[0] == scan_in),
                    key=lambda name: int(name.split('[')[1].rstrip(']')) if '[' in name else 0)
    port_net = {name: net for name, direction, net in flat.ports}
    chains = []
    seen = set()
    for port in inputs:
        net = port_net[port]
        parity = 0
        flops = []
        while True:
            found = terminals(model, cells, net, scan_out)
            if len(found) != 1:
                raise SystemExit(f'chain from {port}: {len(found)} scan terminals after net {flat.net_names[net]}')
            kind, target, step = found[0]
            parity ^= step
            if kind == 'end':
                chains.append((port, target, parity, flops))
                break
            if target in seen:
                raise SystemExit(f'chain from {port} meets {target} again')
            seen.add(target)
            flops.append((target, parity))
            net = cells[target][1]['Q']
    outside = [path for path in model.flops if path not in seen]
    if outside:
        raise SystemExit(f'{len(outside)} scan flops are in no chain, first {outside[0]}')
    return chains


def terminals(model, cells, start, scan_out):
    """Scan flop inputs and scan output ports reached from a net through buffers and inverters."""
    found = []
    queue = [(start, 0)]
    visited = {start}
    while queue:
        net, parity = queue.pop()
        for path, pin in model.readers.get(net, []):
            if path == 'port':
                if pin.split('[')[0] == scan_out:
                    found.append(('end', pin, parity))
                continue
            master, pins = cells[path]
            if model.kinds[path] == 'scan_flop' and pin == 'SCD':
                found.append(('flop', path, parity))
            elif PASS.match(master) and pin == 'A':
                following = pins['Y' if 'Y' in pins else 'X']
                if following not in visited:
                    visited.add(following)
                    queue.append((following, parity ^ (1 if 'inv' in master else 0)))
    return found
