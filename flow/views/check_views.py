#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BIT = re.compile(r"^(.*)\[(\d+)\]$")
SUPPLY = ("POWER", "GROUND")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def plain(name):
    return name.replace("\\", "")


# DESIGN DUMP
class Design:
    def __init__(self, path):
        self.ports = {}
        self.port_nets = {}
        self.supplies = set()
        self.instances = {}
        self.signal_pins = {}
        self.nets = {}
        self.wired = set()
        self.pins = set()
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "die":
                self.name = fields[1]
                self.die = tuple(float(value) for value in fields[2:6])
            elif kind == "port":
                name = plain(fields[1])
                self.port_nets[name] = plain(fields[4])
                if fields[3] in SUPPLY:
                    self.supplies.add(name)
                else:
                    self.ports[name] = DIRECTIONS[fields[2]]
            elif kind == "inst":
                name = plain(fields[1])
                self.instances[name] = fields[2]
                self.signal_pins[name] = int(fields[3])
            elif kind == "net":
                name = plain(fields[1])
                self.nets[name] = fields[2]
                if fields[3] == "1" and fields[2] not in SUPPLY:
                    self.wired.add(name)
            elif kind == "pin":
                self.pins.add((plain(fields[1]), plain(fields[2]), fields[3]))


def buses(names):
    groups = defaultdict(set)
    for name in names:
        match = BIT.match(name)
        if match:
            groups[match.group(1)].add(int(match.group(2)))
        else:
            groups[name] = None
    return groups


class Report:
    def __init__(self, title):
        self.title = title
        self.faults = []

    def fault(self, text):
        self.faults.append(text)

    def compare(self, what, expected, found):
        for name in sorted(set(expected) - set(found)):
            self.fault(f"{what} {name} missing")
        for name in sorted(set(found) - set(expected)):
            self.fault(f"{what} {name} not in the design")
        for name in sorted(set(expected) & set(found)):
            if expected[name] != found[name]:
                self.fault(f"{what} {name} is {found[name]}, design has {expected[name]}")

    def finish(self, summary):
        for text in self.faults[:20]:
            print(f"{self.title}: {text}")
        if len(self.faults) > 20:
            print(f"{self.title}: {len(self.faults) - 20} more faults")
        verdict = "FAIL" if self.faults else "PASS"
        print(f"{self.title}: {verdict}, {summary}, {len(self.faults)} faults")
        return 1 if self.faults else 0


def compare_ports(report, design, pins, supplies):
    report.compare("pin", design.ports, pins)
    expected = {name: indices for name, indices in buses(design.ports).items()}
    for name, indices in buses(pins).items():
        if name in expected and expected[name] != indices:
            width = len(indices) if indices else 1
            design_width = len(expected[name]) if expected[name] else 1
            report.fault(f"bus {name} is {width} bits wide, design has {design_width}")
    for name in sorted(design.supplies ^ supplies):
        report.fault(f"supply pin {name} differs")


# LEF
def read_lef(path):
    tokens = open(path).read().replace(";", " ; ").split()
    macros = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    while position < len(tokens):
        token = take()
        if token != "MACRO":
            continue
        macro = {"name": take(), "pins": {}, "origin": (0.0, 0.0)}
        macros[macro["name"]] = macro
        while True:
            token = take()
            if token == "END" and tokens[position] == macro["name"]:
                take()
                break
            if token == "SIZE":
                width = float(take())
                take()
                macro["size"] = (width, float(take()))
            elif token == "ORIGIN":
                macro["origin"] = (float(take()), float(take()))
            elif token == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                name = take()
                macro["pins"][name] = pin
                layer = None
                while True:
                    token = take()
                    if token == "END" and tokens[position] == name:
                        take()
                        break
                    if token == "DIRECTION":
                        pin["direction"] = take()
                    elif token == "USE":
                        pin["use"] = take()
                    elif token == "LAYER":
                        layer = take()
                    elif token == "RECT":
                        pin["shapes"].append((layer, tuple(float(take()) for _ in range(4))))
            elif token == "OBS":
                while take() != "END":
                    pass
    return macros


def lef_macro(report, path, name):
    macros = read_lef(path)
    if name not in macros:
        report.fault(f"no macro {name} in {path}")
        return None
    return macros[name]


def check_lef(args):
    design = Design(args.dump)
    report = Report(f"lef {args.lef}")
    macro = lef_macro(report, args.lef, design.name)
    if macro is None:
        return report.finish("no macro")
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    size = macro.get("size")
    if size is None or abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
        report.fault(f"SIZE {size} against the die's {width} by {height}")
    pins = {}
    supplies = set()
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY:
            supplies.add(name)
        else:
            pins[name] = (pin["direction"] or "").lower()
        if not pin["shapes"]:
            report.fault(f"pin {name} has no shape")
    compare_ports(report, design, pins, supplies)
    return report.finish(f"{len(pins)} signal and {len(supplies)} supply pins, size {size[0]} by {size[1]}")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]:!$]+|[(){};,:]')


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    stack = [{"kind": "root", "args": [], "attributes": {}, "groups": []}]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1]["attributes"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [value.strip('"') for value in tokens[position + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"kind": token, "args": arguments, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            position += 1
    return stack[0]


def check_liberty(args):
    design = Design(args.dump)
    report = Report(f"liberty {args.liberty}")
    root = liberty_groups(open(args.liberty).read())
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        report.fault("not one library group")
        return report.finish("unreadable")
    library = libraries[0]
    types = {group["args"][0]: group["attributes"] for group in library["groups"] if group["kind"] == "type"}
    cells = {group["args"][0]: group for group in library["groups"] if group["kind"] == "cell"}
    if design.name not in cells:
        report.fault(f"no cell {design.name}")
        return report.finish("no cell")
    pins = {}
    supplies = set()
    for group in cells[design.name]["groups"]:
        direction = group["attributes"].get("direction", "")
        if group["kind"] == "pg_pin":
            supplies.add(group["args"][0])
        elif group["kind"] == "pin":
            pins[group["args"][0]] = direction
        elif group["kind"] == "bus":
            name = group["args"][0]
            bus_type = types.get(group["attributes"].get("bus_type"))
            if bus_type is None:
                report.fault(f"bus {name} has no type")
                continue
            low, high = sorted(int(bus_type[key]) for key in ("bit_from", "bit_to"))
            if int(bus_type.get("bit_width", high - low + 1)) != high - low + 1:
                report.fault(f"bus {name} gives a width that its range does not")
            for index in range(low, high + 1):
                pins[f"{name}[{index}]"] = direction
            for member in group["groups"]:
                if member["kind"] == "pin":
                    match = BIT.match(member["args"][0])
                    if not match or match.group(1) != name or not low <= int(match.group(2)) <= high:
                        report.fault(f"bus {name} holds pin {member['args'][0]}")
                    elif member["attributes"].get("direction", direction) != direction:
                        report.fault(f"bus {name} member {member['args'][0]} changes direction")
    compare_ports(report, design, pins, supplies)
    return report.finish(f"{len(pins)} pins, {len(supplies)} supply pins")


# GDS
def layer_map(path):
    pins = {}
    labels = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, purposes, layer, datatype = fields
        if name == "NAME" and purposes.endswith("/PIN"):
            labels[purposes[:-4]] = (int(layer), int(datatype))
        elif "PIN" in purposes.split(",") and "NET" not in purposes.split(","):
            pins[name] = (int(layer), int(datatype))
    return pins, labels


def check_gds(args):
    import klayout.db as db

    report = Report(f"gds {args.gds}")
    macros = read_lef(args.lef)
    if len(macros) != 1:
        report.fault(f"{len(macros)} macros in the LEF")
        return report.finish("no macro")
    macro = next(iter(macros.values()))
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro["name"]:
        report.fault(f"top cells {[cell.name for cell in tops]}, LEF macro {macro['name']}")
        return report.finish("no top cell")
    top = tops[0]
    box = top.dbbox()
    left, bottom = (0.0 - value + 0.0 for value in macro["origin"])
    expected = (left, bottom, left + macro["size"][0], bottom + macro["size"][1])
    found = tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top))
    if any(abs(a - b) > layout.dbu / 2 for a, b in zip(expected, found)):
        report.fault(f"bounding box {found} against the LEF's {expected}")
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.bbox().empty():
            report.fault(f"cell {child.name} placed in the top cell is empty")
    pin_layers, label_layers = layer_map(args.layer_map)
    regions = {}
    texts = defaultdict(list)
    for name in set(layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]):
        if name not in pin_layers or name not in label_layers:
            report.fault(f"layer {name} has no pin or label datatype in the map")
            continue
        regions[name] = db.Region()
        for shape in top.shapes(layout.layer(*pin_layers[name])).each():
            if not shape.is_text():
                regions[name].insert(shape.polygon)
        for layer in (pin_layers[name], label_layers[name]):
            for shape in top.shapes(layout.layer(*layer)).each():
                if shape.is_text():
                    texts[name].append((shape.text_string, shape.text_dpos))
    for name, pin in sorted(macro["pins"].items()):
        labelled = False
        for layer, rect in pin["shapes"]:
            if layer not in regions:
                continue
            box = db.Box(*(round(value / layout.dbu) for value in rect))
            if not (db.Region(box) - regions[layer]).is_empty():
                report.fault(f"pin {name} {layer} {rect} not covered by pin shapes")
            for text, position in texts[layer]:
                inside = rect[0] <= position.x <= rect[2] and rect[1] <= position.y <= rect[3]
                labelled = labelled or (text == name and inside)
        if not labelled:
            report.fault(f"pin {name} has no label of its name on its layer within its shapes")
    names = set(macro["pins"])
    for layer, entries in texts.items():
        for text, position in entries:
            if text not in names:
                report.fault(f"label {text} on {layer} at {position} names no LEF pin")
    label_count = sum(len(entries) for entries in texts.values())
    return report.finish(f"box {found}, {len(macro['pins'])} pins, {label_count} labels")


# SPEF
def check_spef(args):
    design = Design(args.dump)
    report = Report(f"spef {args.spef}")
    names = {}
    nets = set()
    connections = 0
    section = None
    net = None
    with open(args.spef) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*DESIGN" and fields[1].strip('"') != design.name:
                report.fault(f"design {fields[1]}, database {design.name}")
            if head in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES", "*END"):
                section = head
                continue
            if head == "*D_NET":
                net = plain(names.get(fields[1], fields[1]))
                nets.add(net)
                section = head
                continue
            if section == "*NAME_MAP":
                names[head] = fields[1]
            elif section == "*PORTS":
                port = plain(names.get(head, head))
                if port not in design.ports:
                    report.fault(f"port {port} not in the database")
            elif section == "*CONN" and head == "*I":
                instance, _, pin = fields[1].rpartition(":")
                instance = plain(names.get(instance, instance))
                connections += 1
                if instance not in design.instances:
                    report.fault(f"instance {instance} not in the database")
                elif (net, instance, pin) not in design.pins:
                    report.fault(f"pin {instance}/{pin} not on net {net} in the database")
            elif section == "*CONN" and head == "*P":
                port = plain(names.get(fields[1], fields[1]))
                if port not in design.ports:
                    report.fault(f"port {port} of net {net} not in the database")
    for name in sorted(nets - set(design.nets)):
        report.fault(f"net {name} not in the database")
    for name in sorted(design.wired - nets):
        report.fault(f"routed net {name} missing")
    return report.finish(f"{len(nets)} nets, {connections} instance pins")


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[^\s]")


def verilog_statements(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    statement = []
    for token in VERILOG_TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token[1:] if token.startswith("\\") else token)
    if statement:
        yield statement


def connection_names(tokens):
    if tokens[:1] == ["{"] and tokens[-1:] == ["}"]:
        members = []
        for member in " ".join(tokens[1:-1]).split(" , "):
            names = connection_names(member.split(" "))
            if names is None or len(names) != 1:
                return None
            members.extend(names)
        return members
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{tokens[0]}[{tokens[2]}]"]
    if len(tokens) == 1:
        return tokens
    return None


def check_netlist(args):
    design = Design(args.dump)
    report = Report(f"netlist {args.netlist}")
    ports = {}
    supplies = set()
    instances = {}
    connections = set()
    assignments = 0
    for statement in verilog_statements(args.netlist):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            if statement[1] != design.name:
                report.fault(f"module {statement[1]}, database {design.name}")
        elif keyword in ("input", "output", "inout"):
            names = [token for token in statement[1:] if token != ","]
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                for name in names[5:]:
                    for index in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{index}]"] = keyword
            else:
                for name in names:
                    if name in design.supplies:
                        supplies.add(name)
                    else:
                        ports[name] = keyword
        elif keyword in ("wire", "endmodule", "supply0", "supply1"):
            continue
        elif keyword == "assign" and "=" in statement:
            split = statement.index("=")
            port = connection_names(statement[1:split])
            net = connection_names(statement[split + 1:])
            if not port or not net or len(port) != 1 or len(net) != 1:
                report.fault(f"assignment {' '.join(statement)}")
            elif design.port_nets.get(plain(port[0])) != plain(net[0]):
                report.fault(f"port {port[0]} is assigned {net[0]}, database has {design.port_nets.get(plain(port[0]))}")
            else:
                assignments += 1
        elif len(statement) > 2 and statement[2] == "(":
            master, name = statement[0], plain(statement[1])
            instances[name] = master
            position = 3
            while position < len(statement):
                if statement[position] == "." and statement[position + 2] == "(":
                    end = statement.index(")", position + 3)
                    pin = statement[position + 1]
                    expression = statement[position + 3:end]
                    nets = connection_names(expression) if expression else []
                    if nets is None:
                        report.fault(f"pin {name}/{pin} is tied to {''.join(expression)}")
                    elif len(nets) == 1 and expression[0] != "{":
                        connections.add((plain(nets[0]), name, pin))
                    else:
                        # A concatenation lists the pin's bits from the highest down.
                        for index, net in enumerate(reversed(nets)):
                            connections.add((plain(net), name, f"{pin}[{index}]"))
                    position = end + 1
                else:
                    position += 1
        else:
            report.fault(f"statement {' '.join(statement[:6])}")
    expected = {name: master for name, master in design.instances.items()
                if args.supplies or design.signal_pins[name]}
    report.compare("instance", expected, instances)
    report.compare("port", design.ports, ports)
    if args.supplies and supplies != design.supplies:
        report.fault(f"supply ports {sorted(supplies)}, database {sorted(design.supplies)}")
    if not args.supplies and supplies:
        report.fault(f"supply ports {sorted(supplies)} in the netlist without supplies")
    wanted = {pin for pin in design.pins if pin[1] in expected
              and (args.supplies or design.nets.get(pin[0]) not in SUPPLY)}
    for net, instance, pin in sorted(wanted - connections)[:20]:
        report.fault(f"pin {instance}/{pin} on net {net} not connected")
    for net, instance, pin in sorted(connections - wanted)[:20]:
        report.fault(f"pin {instance}/{pin} on net {net} not so in the database")
    extra = len(wanted ^ connections)
    if extra > 40:
        report.fault(f"{extra} connections differ in all")
    nets = {connection[0] for connection in connections}
    return report.finish(f"{len(instances)} instances, {len(nets)} nets, {len(connections)} connections, "
                         f"{assignments} ports assigned")


# WRAPPER
def write_wrapper(args):
    design = Design(args.dump)
    declarations = []
    connections = []
    for name, indices in sorted(buses(design.ports).items()):
        if indices is None:
            direction = design.ports[name]
            declarations.append(f"  {direction} {name};")
        else:
            direction = {design.ports[f"{name}[{index}]"] for index in indices}
            if len(direction) != 1 or len(indices) != max(indices) - min(indices) + 1:
                sys.exit(f"port {name} is no regular bus")
            declarations.append(f"  {direction.pop()} [{max(indices)}:{min(indices)}] {name};")
        connections.append(f"    .{name}({name})")
    names = sorted(buses(design.ports))
    with open(args.output, "w") as output:
        output.write(f"module {design.name}_view_check ({', '.join(names)});\n")
        output.write("\n".join(declarations) + "\n\n")
        output.write(f"  {design.name} u_view (\n" + ",\n".join(connections) + "\n  );\n")
        output.write("endmodule\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("lef")
    command.add_argument("dump")
    command.add_argument("lef")
    command.set_defaults(run=check_lef)
    command = commands.add_parser("liberty")
    command.add_argument("dump")
    command.add_argument("liberty")
    command.set_defaults(run=check_liberty)
    command = commands.add_parser("gds")
    command.add_argument("gds")
    command.add_argument("lef")
    command.add_argument("layer_map")
    command.set_defaults(run=check_gds)
    command = commands.add_parser("spef")
    command.add_argument("dump")
    command.add_argument("spef")
    command.set_defaults(run=check_spef)
    command = commands.add_parser("netlist")
    command.add_argument("dump")
    command.add_argument("netlist")
    command.add_argument("--supplies", action="store_true")
    command.set_defaults(run=check_netlist)
    command = commands.add_parser("wrapper")
    command.add_argument("dump")
    command.add_argument("output")
    command.set_defaults(run=write_wrapper)
    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
