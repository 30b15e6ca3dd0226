#!/usr/bin/env python3
import argparse
import csv
import glob
import math
import os
import re
import struct
import sys
import traceback
import zlib

NAME = "ir_em"


class InputError(Exception):
    pass


# LEF

def lef_tokens(path):
    if not os.path.isfile(path):
        raise InputError(f"missing LEF {path}")
    with open(path) as stream:
        text = stream.read()
    return re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"#[^\n]*", "", text))


class LefReader:
    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path)
        self.position = 0

    def more(self):
        return self.position < len(self.tokens)

    def peek(self, offset=0):
        at = self.position + offset
        return self.tokens[at] if at < len(self.tokens) else None

    def take(self, count=1):
        taken = self.tokens[self.position:self.position + count]
        self.position += count
        return taken

    def statement(self):
        start = self.position
        while self.more() and self.tokens[self.position] != ";":
            self.position += 1
        if not self.more():
            raise InputError(f"{self.path}: statement '{' '.join(self.tokens[start:start + 6])}' has no end")
        self.position += 1
        return self.tokens[start:self.position - 1]

    def at_end(self, name=None):
        """True, and the END consumed, if the block named here ends."""
        if (self.peek() or "").upper() != "END":
            return False
        if name is not None and self.peek(1) != name:
            return False
        self.take(2 if name is not None else 1)
        return True

    def skip_block(self, name):
        while self.more():
            if (self.peek() or "").upper() == "END" and self.peek(1) == name:
                self.take(2)
                return
            self.position += 1
        raise InputError(f"{self.path}: block {name} has no END")


class Technology:
    def __init__(self):
        self.order = []  # routing and cut layers from the bottom up
        self.kind = {}
        self.limit = {}  # mA per um of width, or per cut
        self.min_width = {}
        self.via_cuts = {}  # fixed via: (lower, upper, cuts, half width, half height)
        self.macros = {}  # master: (width, height, {supply pin: [(layer, box)]})

    def read(self, path):
        lef = LefReader(path)
        while lef.more():
            word = lef.peek().upper()
            if word == "LAYER":
                self._layer(lef)
            elif word == "VIA":
                self._via(lef)
            elif word == "MACRO":
                self._macro(lef)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                lef.skip_block(lef.take(2)[1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                lef.take()
                lef.skip_block(word)
            elif word == "END":
                lef.take(2)
            else:
                lef.statement()

    def _layer(self, lef):
        _, layer = lef.take(2)
        while not lef.at_end(layer):
            if not lef.more():
                raise InputError(f"{lef.path}: layer {layer} has no END")
            tokens = lef.statement()
            head = tokens[0].upper() if tokens else ""
            if head == "TYPE":
                kind = tokens[1].upper()
                if kind in ("ROUTING", "CUT") and layer not in self.kind:
                    self.kind[layer] = kind
                    self.order.append(layer)
            elif head == "WIDTH" and len(tokens) == 2:
                self.min_width[layer] = float(tokens[1])
            elif head == "DCCURRENTDENSITY":
                if len(tokens) != 3 or tokens[1].upper() != "AVERAGE":
                    raise InputError(f"{lef.path}: DCCURRENTDENSITY of {layer} is not one average value: {' '.join(tokens)}")
                self.limit[layer] = float(tokens[2])

    def _via(self, lef):
        _, via = lef.take(2)
        if (lef.peek() or "").upper() in ("DEFAULT", "GENERATED"):
            lef.take()
        layers = []
        cuts = 0
        current = None
        extent = [0.0, 0.0]
        while not lef.at_end(via):
            if not lef.more():
                raise InputError(f"{lef.path}: via {via} has no END")
            tokens = lef.statement()
            head = tokens[0].upper() if tokens else ""
            if head == "LAYER":
                current = tokens[1]
                layers.append(current)
            elif head == "RECT":
                values = [abs(float(value)) for value in tokens[1:] if value.upper() != "MASK"][-4:]
                extent = [max(extent[0], values[0], values[2]), max(extent[1], values[1], values[3])]
                cuts += self.kind.get(current) == "CUT"
        metals = sorted((name for name in layers if self.kind.get(name) == "ROUTING"), key=self.order.index)
        if len(metals) == 2 and cuts:
            self.via_cuts[via] = (metals[0], metals[1], cuts, extent[0], extent[1])

    def _macro(self, lef):
        _, macro = lef.take(2)
        size = [0.0, 0.0]
        pins = {}
        while not lef.at_end(macro):
            if not lef.more():
                raise InputError(f"{lef.path}: macro {macro} has no END")
            word = (lef.peek() or "").upper()
            if word == "PIN":
                _, pin = lef.take(2)
                use, shapes = self._pin(lef, pin)
                if use in ("POWER", "GROUND"):
                    pins[pin] = shapes
            elif word == "OBS":
                lef.take()
                while not lef.at_end():
                    lef.statement()
            else:
                tokens = lef.statement()
                if tokens and tokens[0].upper() == "SIZE":
                    size = [float(tokens[1]), float(tokens[3])]
        self.macros[macro] = (size[0], size[1], pins)

    def _pin(self, lef, pin):
        use = None
        shapes = []
        while not lef.at_end(pin):
            if not lef.more():
                raise InputError(f"{lef.path}: pin {pin} has no END")
            if (lef.peek() or "").upper() == "PORT":
                lef.take()
                layer = None
                while not lef.at_end():
                    tokens = lef.statement()
                    head = tokens[0].upper() if tokens else ""
                    if head == "LAYER":
                        layer = tokens[1]
                    elif head == "RECT" and layer is not None:
                        values = [float(value) for value in tokens[1:] if value.upper() != "MASK"][-4:]
                        shapes.append((layer, tuple(values)))
                continue
            tokens = lef.statement()
            if tokens and tokens[0].upper() == "USE":
                use = tokens[1].upper()
        return use, shapes

    def first_metal(self):
        return next(layer for layer in self.order if self.kind[layer] == "ROUTING")

    def cut_between(self, lower, upper):
        first, second = sorted((self.order.index(lower), self.order.index(upper)))
        cuts = [name for name in self.order[first + 1:second] if self.kind[name] == "CUT"]
        if len(cuts) != 1:
            raise InputError(f"no single cut layer between {lower} and {upper}")
        return cuts[0]


# DEF

def transform(orient, width, height, x, y):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


class Layout:
    def __init__(self, path, tech):
        if not os.path.isfile(path):
            raise InputError(f"missing layout {path}")
        self.tech = tech
        self.units = None
        self.die = None
        self.vias = {}  # DEF via name: (lower, upper, cuts)
        self.wires = {}  # net: [(layer, x0, y0, x1, y1)] in um
        self.cuts = {}  # net: [(lower, x, y, cuts, half width, half height)]
        self.components = []  # (name, master, x, y, orient)
        with open(path) as stream:
            text = stream.read()
        match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not match:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = int(match.group(1))
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise InputError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(value) / self.units for value in match.groups())
        self._read_vias(self._section(text, "VIAS", required=False))
        self._read_components(self._section(text, "COMPONENTS", required=False))
        self._read_special(self._section(text, "SPECIALNETS", required=True), path)

    @staticmethod
    def _section(text, name, required):
        match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
        if not match:
            if required:
                raise InputError(f"the layout has no {name} section")
            return ""
        return match.group(1)

    def _read_vias(self, section):
        for entry in section.split(";"):
            tokens = entry.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            name = tokens[1]
            body = " ".join(tokens[2:])
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if layers:
                bottom, _, top = layers.groups()
                rows, columns = (int(value) for value in self._values(body, "ROWCOL", 2, (1, 1)))
                cut_x, cut_y = self._values(body, "CUTSIZE", 2, (0, 0))
                space_x, space_y = self._values(body, "CUTSPACING", 2, (0, 0))
                cuts = rows * columns
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2 / self.units
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2 / self.units
            else:
                rects = re.findall(r"\+\s*RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
                metals = sorted({rect[0] for rect in rects if self.tech.kind.get(rect[0]) == "ROUTING"}, key=self.tech.order.index)
                cuts = sum(1 for rect in rects if self.tech.kind.get(rect[0]) == "CUT")
                if len(metals) != 2 or not cuts:
                    raise InputError(f"via {name} in the layout cannot be read")
                bottom, top = metals
                half_x = max(abs(int(value)) for rect in rects for value in (rect[1], rect[3])) / self.units
                half_y = max(abs(int(value)) for rect in rects for value in (rect[2], rect[4])) / self.units
            bottom, top = sorted((bottom, top), key=self.tech.order.index)
            self.vias[name] = (bottom, top, cuts, half_x, half_y)

    @staticmethod
    def _values(body, key, count, default):
        match = re.search(rf"\+\s*{key}\s+" + r"\s+".join([r"(-?\d+)"] * count), body)
        return tuple(int(value) for value in match.groups()) if match else default

    def _read_components(self, section):
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
        for match in pattern.finditer(section):
            name, master, x, y, orient = match.groups()
            if master in self.tech.macros:
                self.components.append((name, master, int(x) / self.units, int(y) / self.units, orient))

    def _read_special(self, section, path):
        for entry in re.split(r";\s*(?=-\s)", section):
            entry = entry.strip().rstrip(";")
            if not entry.startswith("-"):
                continue
            net = entry.split()[1]
            wires = self.wires.setdefault(net, [])
            cuts = self.cuts.setdefault(net, [])
            for routed in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", entry)[1:]:
                self._read_path(routed, wires, cuts, path)

    def _read_path(self, text, wires, cuts, path):
        text = text.split("+ USE")[0].split("+ SOURCE")[0]
        tokens = re.findall(r"\(|\)|[^\s()]+", text)
        if len(tokens) < 2:
            return
        layer, width = tokens[0], tokens[1]
        if layer not in self.tech.kind:
            return
        try:
            width = int(width) / self.units
        except ValueError:
            raise InputError(f"{path}: cannot read special wire '{text.strip()[:60]}'")
        points = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                x = points[-1][0] if values[0] == "*" else int(values[0]) / self.units
                y = points[-1][1] if values[1] == "*" else int(values[1]) / self.units
                points.append((x, y))
            elif token in self.vias or token in self.tech.via_cuts:
                lower, upper, count, half_x, half_y = self.vias.get(token) or self.tech.via_cuts[token]
                x, y = points[-1]
                steps = [(0, 0)]
                rest = tokens[index + 1:index + 7]
                if len(rest) == 6 and rest[0] == "DO" and rest[2] == "BY" and rest[4] == "STEP":
                    columns, rows = int(rest[1]), int(rest[3])
                    step_x, step_y = (int(value) / self.units for value in tokens[index + 6:index + 8])
                    steps = [(i * step_x, j * step_y) for i in range(columns) for j in range(rows)]
                    index += 8
                for dx, dy in steps:
                    cuts.append((lower, x + dx, y + dy, count, half_x, half_y))
            elif token in ("RECT",):
                values = [int(value) / self.units for value in tokens[index + 2:index + 8] if value not in "()"][:4]
                x, y = points[-1] if points else (0, 0)
                wires.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                index += 7
            index += 1
        for start, end in zip(points, points[1:]):
            half = width / 2
            wires.append((layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                          max(start[0], end[0]) + half, max(start[1], end[1]) + half))

    def macro_pins(self, net_pins):
        """Supply pin shapes of the macros, as boxes in um."""
        boxes = []
        for _, master, x, y, orient in self.components:
            width, height, pins = self.tech.macros[master]
            for pin, shapes in pins.items():
                if pin not in net_pins:
                    continue
                for layer, (x0, y0, x1, y1) in shapes:
                    ax, ay = transform(orient, width, height, x0, y0)
                    bx, by = transform(orient, width, height, x1, y1)
                    boxes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        return boxes


class ShapeIndex:
    """Boxes of one net in buckets, for the width of a segment between two nodes."""

    BUCKET = 20.0

    def __init__(self, boxes):
        self.buckets = {}
        for box in boxes:
            layer, x0, y0, x1, y1 = box
            for i in range(int(x0 // self.BUCKET), int(x1 // self.BUCKET) + 1):
                for j in range(int(y0 // self.BUCKET), int(y1 // self.BUCKET) + 1):
                    self.buckets.setdefault((layer, i, j), []).append(box)

    def width(self, layer, x0, y0, x1, y1):
        """Width across the segment of the widest box that holds both ends, or None."""
        slack = 1e-3
        best = None
        for box in self.buckets.get((layer, int(x0 // self.BUCKET), int(y0 // self.BUCKET)), ()):
            _, bx0, by0, bx1, by1 = box
            if all(bx0 - slack <= x <= bx1 + slack and by0 - slack <= y <= by1 + slack for x, y in ((x0, y0), (x1, y1))):
                across = (by1 - by0) if abs(x1 - x0) >= abs(y1 - y0) else (bx1 - bx0)
                best = across if best is None else max(best, across)
        return best


# RESULTS OF THE SOLVER

def read_csv(path, columns):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[:len(columns)]] != columns:
            raise InputError(f"{path}: header is not {','.join(columns)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) < len(columns):
                raise InputError(f"{path}:{number}: {len(row)} fields")
            rows.append(row)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not finite")
    return value


def rail_drop(path, supply):
    """Worst drop in volts, its place and whether the rail is a power rail."""
    rows = read_csv(path, VOLTAGE_COLUMNS)
    points = [(number(row[3], path), number(row[4], path), number(row[5], path), row[0]) for row in rows]
    voltages = sorted(point[2] for point in points)
    power = voltages[len(voltages) // 2] > supply / 2
    drops = [((supply - v) if power else v, x, y, instance) for x, y, v, instance in points]
    return power, max(drops), drops


class ViaIndex:
    """Vias of one net in buckets. The solver joins a via's nodes on both layers, which need not lie on its centre."""

    BUCKET = 20.0
    REACH = 2.5

    def __init__(self, vias):
        self.vias = vias
        self.buckets = {}
        for position, (lower, x, y, _, _, _) in enumerate(vias):
            self.buckets.setdefault((lower, int(x // self.BUCKET), int(y // self.BUCKET)), []).append(position)

    def find(self, lower, points):
        best = None
        for px, py in points:
            i, j = int(px // self.BUCKET), int(py // self.BUCKET)
            for di in (-1, 0, 1):
                for dj in (-1, 0, 1):
                    for position in self.buckets.get((lower, i + di, j + dj), ()):
                        _, x, y, _, half_x, half_y = self.vias[position]
                        outside = math.hypot(max(0.0, abs(px - x) - half_x), max(0.0, abs(py - y) - half_y))
                        if outside <= self.REACH and (best is None or outside < best[0]):
                            best = (outside, position)
        return None if best is None else best[1]


def segment_loads(path, layout, net, tech, scale, fraction):
    """Loads as (use of the allowed current, layer, x0, y0, x1, y1, mA, allowed mA, how the size was found).

    A via's current is the sum over the solver's connections that land on it. A Metal1 segment off the grid is a
    connection into a cell's own pin and is not judged.
    """
    rows = read_csv(path, CURRENT_COLUMNS)
    shapes = ShapeIndex(layout.wires.get(net, []) + layout.macro_pins(layout_pins(layout, net)))
    vias = ViaIndex(layout.cuts.get(net, []))
    through = {}
    loads = []
    skipped = 0
    for row in rows:
        lower, upper = row[0], row[3]
        x0, y0, x1, y1 = (number(row[i], path) for i in (1, 2, 4, 5))
        milliamps = abs(number(row[6], path)) * 1e3 * scale
        for layer in (lower, upper):
            if layer not in tech.kind:
                raise InputError(f"{path}: layer {layer} is not in the technology LEF")
        if lower != upper:
            if tech.order.index(lower) > tech.order.index(upper):
                lower, upper, x0, y0, x1, y1 = upper, lower, x1, y1, x0, y0
            layer = tech.cut_between(lower, upper)
            found = vias.find(lower, ((x0, y0), (x1, y1)))
            if found is None:
                loads.append(judge(tech, fraction, layer, x0, y0, x1, y1, milliamps, 1, "assumed"))
            else:
                through[found] = through.get(found, 0.0) + milliamps
            continue
        size = shapes.width(lower, x0, y0, x1, y1)
        found = "layout"
        if size is None:
            if lower == tech.first_metal():
                skipped += 1
                continue
            size = tech.min_width.get(lower)
            found = "assumed"
            if size is None:
                raise InputError(f"the technology LEF gives {lower} no WIDTH")
        loads.append(judge(tech, fraction, lower, x0, y0, x1, y1, milliamps, size, found))
    for via, milliamps in through.items():
        lower, x, y, cuts, _, _ = vias.vias[via]
        upper = tech.order[tech.order.index(lower) + 2]
        loads.append(judge(tech, fraction, tech.cut_between(lower, upper), x, y, x, y, milliamps, cuts, "layout"))
    return loads, skipped


def judge(tech, fraction, layer, x0, y0, x1, y1, milliamps, size, found):
    if layer not in tech.limit:
        raise InputError(f"the technology LEF gives {layer} no DCCURRENTDENSITY")
    allowed = fraction * tech.limit[layer] * size
    return (milliamps / allowed, layer, x0, y0, x1, y1, milliamps, allowed, found)


def layout_pins(layout, net):
    """Macro supply pins that belong to the net, by the usual names of the kit's SRAMs and of the project's partitions."""
    base = net.rstrip("!")
    return {base, base + "!", base + "ARRAY!", base + "ARRAY"}


# PICTURES

def colour(value):
    """Blue through green and yellow to red for 0 to 1 of the limit, magenta beyond."""
    if value > 1:
        return (255, 0, 255)
    stops = [(0.0, (30, 60, 200)), (0.4, (30, 180, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if value <= b:
            t = (value - a) / (b - a) if b > a else 0
            return tuple(round(p + (q - p) * max(0.0, t)) for p, q in zip(ca, cb))
    return stops[-1][1]


def write_png(path, pixels, title):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"tEXt", b"Title\x00" + title.encode("latin-1", "replace")))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, die, longest=800):
        x0, y0, x1, y1 = die
        self.origin = (x0, y0)
        self.scale = longest / max(x1 - x0, y1 - y0)
        self.width = max(1, math.ceil((x1 - x0) * self.scale))
        self.height = max(1, math.ceil((y1 - y0) * self.scale))
        self.value = [[None] * self.width for _ in range(self.height)]

    def put(self, x, y, value, radius=1):
        column = int((x - self.origin[0]) * self.scale)
        row = self.height - 1 - int((y - self.origin[1]) * self.scale)
        for j in range(row - radius, row + radius + 1):
            for i in range(column - radius, column + radius + 1):
                if 0 <= i < self.width and 0 <= j < self.height:
                    old = self.value[j][i]
                    self.value[j][i] = value if old is None else max(old, value)

    def line(self, x0, y0, x1, y1, value):
        steps = max(1, int(math.hypot(x1 - x0, y1 - y0) * self.scale))
        for step in range(steps + 1):
            t = step / steps
            self.put(x0 + (x1 - x0) * t, y0 + (y1 - y0) * t, value, radius=0)

    def save(self, path, title):
        background = (24, 24, 24)
        pixels = [[background if value is None else colour(value) for value in row] for row in self.value]
        write_png(path, pixels, title)


# CHECK

def level_files(ir):
    voltage = sorted(glob.glob(os.path.join(ir, "*.voltage.csv")))
    if not voltage:
        raise InputError(f"no *.voltage.csv in {ir}")
    rails = {}
    for path in voltage:
        net = os.path.basename(path)[:-len(".voltage.csv")]
        rails[net] = (path, os.path.join(ir, f"{net}.current.csv"))
    return rails


def main():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    parser = argparse.ArgumentParser(description="Static IR drop over both levels and supply current density, at a multiple of the workload.")
    parser.add_argument("--top", required=True, help="sign-off folder of the top (ir/, layout/final.def)")
    parser.add_argument("--lane", required=True, help="sign-off folder of the lane")
    parser.add_argument("--tech-lef", default=f"{flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--lef", action="append", default=None, help="macro LEF with supply pins (repeatable)")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--scale", type=float, default=1.25, help="power over the workload's")
    parser.add_argument("--top-ir", help="folder of the top's solver results, ir/ of --top by default")
    parser.add_argument("--lane-ir", help="folder of the lane's solver results, ir/ of --lane by default")
    parser.add_argument("--load", default="the workload", help="name of the power that the solver results are at")
    parser.add_argument("--drop-pct", type=float, default=2.0, help="limit on the summed drop at the scaled power")
    parser.add_argument("--em-fraction", type=float, default=0.7, help="share of the LEF DC limit allowed")
    parser.add_argument("--out", default="build/checks/ir_em")
    args = parser.parse_args()
    lefs = args.lef if args.lef is not None else [f"{sram}/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
                                                    f"{sram}/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"]

    tech = Technology()
    tech.read(args.tech_lef)
    if not tech.limit:
        raise InputError(f"{args.tech_lef}: no DCCURRENTDENSITY")
    for path in lefs:
        tech.read(path)
    os.makedirs(args.out, exist_ok=True)

    levels = {"top": args.top, "lane": args.lane}
    results = {"top": args.top_ir or os.path.join(args.top, "ir"), "lane": args.lane_ir or os.path.join(args.lane, "ir")}
    rails = {level: level_files(folder) for level, folder in results.items()}
    if set(rails["top"]) != set(rails["lane"]):
        raise InputError(f"rails differ between the levels: top {sorted(rails['top'])}, lane {sorted(rails['lane'])}")

    failed = []
    legend = []
    limit_mv = args.drop_pct / 100 * args.supply * 1e3

    # IR DROP
    print(f"IR drop at {args.scale:g} x {args.load}, limit {args.drop_pct:g}% of {args.supply:g} V = {limit_mv:.1f} mV per rail")
    layouts = {}
    for level, folder in levels.items():
        layouts[level] = Layout(os.path.join(folder, "layout", "final.def"), tech)
    for net in sorted(rails["top"]):
        worst = {}
        for level in levels:
            power, (drop, x, y, instance), drops = rail_drop(rails[level][net][0], args.supply)
            worst[level] = drop
            kind = "power" if power else "ground"
            print(f"  {net} ({kind}) {level}: {drop * 1e3:.2f} mV at {args.load}, at {instance} ({x:g}, {y:g})")
            canvas = Canvas(layouts[level].die)
            for value, px, py, _ in drops:
                canvas.put(px, py, value * args.scale * 1e3 / limit_mv)
            picture = os.path.join(args.out, f"{level}_{net}_ir.png")
            title = f"{level} {net}: worst {drop * args.scale * 1e3:.2f} mV at {args.scale:g}x, colour full scale {limit_mv:.1f} mV"
            canvas.save(picture, title)
            legend.append(f"{os.path.basename(picture)}: {title}")
        total = (worst["top"] + worst["lane"]) * args.scale * 1e3
        margin = limit_mv - total
        share = 100 * total / (args.supply * 1e3)
        print(f"  {net}: top + lane = {total:.2f} mV ({share:.2f}%) at {args.scale:g} x, margin {margin:.2f} mV")
        legend.append(f"{net}: summed drop {total:.2f} mV of {limit_mv:.1f} mV, margin {margin:.2f} mV")
        if margin < 0:
            failed.append(f"{net}: summed drop {total:.2f} mV over {limit_mv:.1f} mV")

    # CURRENT DENSITY
    print(f"Current density at {args.scale:g} x {args.load}, limit {100 * args.em_fraction:g}% of DCCURRENTDENSITY")
    for level in levels:
        for net in sorted(rails[level]):
            loads, skipped = segment_loads(rails[level][net][1], layouts[level], net, tech, args.scale, args.em_fraction)
            assumed = sum(1 for load in loads if load[8] == "assumed")
            canvas = Canvas(layouts[level].die)
            for load in sorted(loads):
                canvas.line(load[2], load[3], load[4], load[5], load[0])
            worst_layer = {}
            for load in loads:
                if load[1] not in worst_layer or load[0] > worst_layer[load[1]][0]:
                    worst_layer[load[1]] = load
            for layer in sorted(worst_layer, key=tech.order.index):
                use, _, x0, y0, _, _, milliamps, allowed, found = worst_layer[layer]
                unit = "cuts" if tech.kind[layer] == "CUT" else "um"
                size = allowed / (args.em_fraction * tech.limit[layer])
                print(f"  {level} {net} {layer}: {milliamps:.4g} mA on {size:.3g} {unit}, {100 * use:.1f}% of allowed at ({x0:g}, {y0:g})")
            over = [load for load in loads if load[0] > 1]
            worst = max(loads)
            if skipped:
                print(f"  {level} {net}: {skipped} connections into cell pins on {tech.first_metal()} not judged")
            if assumed:
                print(f"  {level} {net}: {assumed} of {len(loads)} segments and vias not found in the layout, judged at one cut or the minimum width")
            title = f"{level} {net}: worst {100 * worst[0]:.1f}% of {100 * args.em_fraction:g}% DC limit ({worst[1]}), {len(over)} over"
            picture = os.path.join(args.out, f"{level}_{net}_em.png")
            canvas.save(picture, title)
            legend.append(f"{os.path.basename(picture)}: {title}")
            for load in sorted(over, reverse=True)[:20]:
                failed.append(f"{level} {net} {load[1]} at ({load[2]:g}, {load[3]:g}): {load[6]:.4g} mA, allowed {load[7]:.4g} mA")
            if len(over) > 20:
                failed.append(f"{level} {net}: {len(over) - 20} more segments over the limit")

    legend.append("colour: blue 0, green 0.4, yellow 0.7, red 1.0 of the limit, magenta over, grey nothing")
    with open(os.path.join(args.out, "maps.txt"), "w") as stream:
        stream.write("\n".join(legend) + "\n")
    print(f"maps and legend in {args.out}")
    for line in failed:
        print(f"  over: {line}")
    return not failed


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
