#!/usr/bin/env python3
import argparse
import re
import sys
import traceback

NAME = "boundary_spef"

CAPACITANCE = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
RESISTANCE = {"OHM": 1.0, "KOHM": 1e3}


class InputError(Exception):
    pass


class Spef:
    """Header, name map and nets of one SPEF file, with every mapped name written out."""

    def __init__(self, path, keep):
        self.path = path
        self.divider = "/"
        self.delimiter = ":"
        self.bus = "[]"
        self.farads = None
        self.ohms = None
        self.names = {}
        self.nets = []
        try:
            stream = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        with stream:
            self._read(stream, keep)
        if self.farads is None or self.ohms is None:
            raise InputError(f"{path}: no *C_UNIT or *R_UNIT")

    def _read(self, stream, keep):
        section = None
        net = None
        for number, line in enumerate(stream, start=1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("//"):
                continue
            head = tokens[0]
            where = f"{self.path}:{number}"
            if head == "*DIVIDER":
                self.divider = tokens[1]
            elif head == "*DELIMITER":
                self.delimiter = tokens[1]
            elif head == "*BUS_DELIMITER":
                self.bus = "".join(tokens[1:])
            elif head == "*C_UNIT":
                self.farads = self._unit(tokens, CAPACITANCE, where)
            elif head == "*R_UNIT":
                self.ohms = self._unit(tokens, RESISTANCE, where)
            elif head == "*NAME_MAP":
                section = "names"
            elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = None
            elif head == "*D_NET":
                if net is not None:
                    raise InputError(f"{where}: *D_NET inside another")
                net = {"name": self.name(tokens[1]), "conn": [], "cap": [], "res": []}
                section = None
            elif head == "*R_NET" or head == "*INDUC":
                raise InputError(f"{where}: {head} is not supported")
            elif head in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise InputError(f"{where}: {head} outside a net")
                section = head[1:].lower()
            elif head == "*END":
                if net is None:
                    raise InputError(f"{where}: *END outside a net")
                if keep(net):
                    self.nets.append(net)
                net = None
                section = None
            elif section == "names" and head.startswith("*") and len(tokens) == 2:
                self.names[head] = tokens[1]
            elif net is not None and section == "conn":
                if head not in ("*P", "*I") or len(tokens) < 3:
                    raise InputError(f"{where}: cannot read connection '{line.strip()}'")
                net["conn"].append((head, self.name(tokens[1]), tokens[2], tokens[3:]))
            elif net is not None and section == "cap":
                values = tokens[1:]
                try:
                    farads = float(values[-1]) * self.farads
                except (ValueError, IndexError):
                    raise InputError(f"{where}: cannot read capacitance '{line.strip()}'")
                net["cap"].append(([self.name(node) for node in values[:-1]], farads))
            elif net is not None and section == "res":
                values = tokens[1:]
                if len(values) != 3:
                    raise InputError(f"{where}: cannot read resistance '{line.strip()}'")
                try:
                    ohms = float(values[2]) * self.ohms
                except ValueError:
                    raise InputError(f"{where}: cannot read resistance '{line.strip()}'")
                net["res"].append((self.name(values[0]), self.name(values[1]), ohms))
            elif net is not None:
                raise InputError(f"{where}: unexpected '{line.strip()}'")
        if net is not None:
            raise InputError(f"{self.path}: the last net has no *END")

    @staticmethod
    def _unit(tokens, table, where):
        if len(tokens) != 3 or tokens[2].upper() not in table:
            raise InputError(f"{where}: cannot read unit '{' '.join(tokens)}'")
        return float(tokens[1]) * table[tokens[2].upper()]

    def name(self, token):
        """A node or net with its mapped part written out, as (object, pin or node index or None)."""
        head, _, tail = token.partition(self.delimiter)
        head = self.names.get(head, head) if head.startswith("*") else head
        if self.divider != "/":
            head = head.replace("/", "\\/").replace(self.divider, "/")
        return (head, tail if tail else None)


def text(node):
    head, tail = node
    return head if tail is None else f"{head}:{tail}"


def merge(top, lane, instances):
    """Each top net that reaches a lane port, joined with the lane's own net behind that port."""
    behind = {}
    for net in lane.nets:
        for kind, (port, _), _, _ in net["conn"]:
            if kind == "*P":
                behind[port] = net
    merged = []
    for net in top.nets:
        joins = {}
        for kind, (instance, pin), _, _ in net["conn"]:
            if kind == "*I" and instance in instances and pin in behind:
                joins.setdefault((instance, id(behind[pin])), (instance, behind[pin]))
        if joins:
            merged.append(join(net, list(joins.values())))
    return merged


def join(net, parts):
    name = net["name"][0]
    fresh = iter(range(1000000, 100000000))
    junction = {}
    conn = []
    cap = []
    res = []

    def top_node(node):
        instance, pin = node
        if (instance, pin) in junction:
            return junction[(instance, pin)]
        return node

    for instance, inner in parts:
        for kind, (port, _), _, _ in inner["conn"]:
            if kind == "*P":
                junction[(instance, port)] = (name, str(next(fresh)))

    for kind, node, direction, rest in net["conn"]:
        if node not in junction:
            conn.append((kind, node, direction, rest))
    for nodes, farads in net["cap"]:
        cap.append(([top_node(node) for node in nodes], farads))
    for first, second, ohms in net["res"]:
        res.append((top_node(first), top_node(second), ohms))

    for instance, inner in parts:
        own = inner["name"][0]
        ports = {port for kind, (port, _), _, _ in inner["conn"] if kind == "*P"}
        inside = {}

        def lane_node(node):
            head, tail = node
            if tail is None:
                if head in ports:
                    return junction[(instance, head)]
                return (instance, head)
            if head == own:
                if tail not in inside:
                    inside[tail] = (name, str(next(fresh)))
                return inside[tail]
            return (f"{instance}/{head}", tail)

        for kind, node, direction, rest in inner["conn"]:
            if kind == "*I":
                conn.append((kind, lane_node(node), direction, rest))
        for nodes, farads in inner["cap"]:
            cap.append(([lane_node(node) for node in nodes], farads))
        for first, second, ohms in inner["res"]:
            res.append((lane_node(first), lane_node(second), ohms))
    return {"name": net["name"], "conn": conn, "cap": cap, "res": res}


def write(path, design, nets):
    with open(path, "w") as stream:
        stream.write('*SPEF "IEEE 1481-1998"\n')
        stream.write(f'*DESIGN "{design}"\n*DATE "0"\n*VENDOR "none"\n*PROGRAM "{NAME}"\n*VERSION "1"\n')
        stream.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        stream.write("*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n")
        stream.write("*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
        for net in nets:
            total = sum(farads for _, farads in net["cap"])
            stream.write(f"*D_NET {text(net['name'])} {total:.6g}\n*CONN\n")
            for kind, node, direction, rest in net["conn"]:
                stream.write(" ".join([kind, text(node), direction] + rest) + "\n")
            stream.write("*CAP\n")
            for index, (nodes, farads) in enumerate(net["cap"], start=1):
                stream.write(" ".join([str(index)] + [text(node) for node in nodes] + [f"{farads:.6g}"]) + "\n")
            stream.write("*RES\n")
            for index, (first, second, ohms) in enumerate(net["res"], start=1):
                stream.write(f"{index} {text(first)} {text(second)} {ohms:.6g}\n")
            stream.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description="Parasitics of the nets that cross into hardened blocks, joined across the boundary.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--design", default="glm_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    instances = set(args.instances)
    top = Spef(args.top, lambda net: any(kind == "*I" and node[0] in instances for kind, node, _, _ in net["conn"]))
    lane = Spef(args.lane, lambda net: any(kind == "*P" for kind, _, _, _ in net["conn"]))
    if not lane.nets:
        raise InputError(f"{args.lane}: no net reaches a port")
    nets = merge(top, lane, instances)
    if not nets:
        raise InputError(f"{args.top}: no net reaches {', '.join(sorted(instances))}")
    write(args.out, args.design, nets)
    print(f"{len(nets)} nets joined across {len(instances)} blocks into {args.out}")
    return True


if __name__ == "__main__":
    try:
        passed = main()
    except InputError as error:
        print(f"error: {error}")
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        passed = False
    print(f"{'PASS' if passed else 'FAIL'} {NAME}")
    sys.exit(0 if passed else 1)
