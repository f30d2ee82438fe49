#!/usr/bin/env python3
"""Current density of the supply wires and vias in sign-off's drop analysis, against the DC limits of the LEF."""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

BIN_UM = 10.0
TOLERANCE_UM = 0.0015
CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]

# Corners of a shape after a DEF orientation, about the cell's origin, for a cell of the given size
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "FW": lambda x, y, w, h: (h - y, w - x),
    "FE": lambda x, y, w, h: (y, x),
}


class Unread(Exception):
    pass


# Technology and cell views

class Technology:
    def __init__(self, path):
        text = read_text(path)
        self.order = []
        self.kind = {}
        self.limit = {}
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
            if not kind:
                continue
            self.order.append(name)
            self.kind[name] = kind.group(1)
            density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+(.*?);", body, re.M | re.S)
            if density:
                value = density.group(1).split()
                if len(value) != 1:
                    raise Unread(f"{path}: {name} gives its DC limit as a table, which this check doesn't read")
                self.limit[name] = float(value[0])
        if not self.limit:
            raise Unread(f"{path}: no DCCURRENTDENSITY")

    def cut_between(self, lower, upper):
        """The cut layer between two routing layers that are next to each other"""
        if lower not in self.order or upper not in self.order:
            return None
        low, high = sorted((self.order.index(lower), self.order.index(upper)))
        between = [name for name in self.order[low + 1:high] if self.kind[name] == "CUT"]
        routing = [name for name in self.order[low + 1:high] if self.kind[name] == "ROUTING"]
        return between[0] if len(between) == 1 and not routing else None

    def lower_first(self, first, second):
        return (first, second) if self.order.index(first) < self.order.index(second) else (second, first)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")


def read_cells(paths):
    """Supply pin rectangles of every macro of the given LEFs, in um about the cell's origin"""
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Unread(f"{path}: {name} has no size")
            origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
            shift_x, shift_y = (float(value) for value in origin.groups()) if origin else (0.0, 0.0)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if not re.search(r"USE\s+(POWER|GROUND)\s*;", pin_body):
                    continue
                if "POLYGON" in pin_body:
                    raise Unread(f"{path}: {name} pin {pin} has a polygon, which this check doesn't read")
                shapes = []
                for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin_body, re.S):
                    for values in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", rects):
                        x1, y1, x2, y2 = (float(value) for value in values)
                        shapes.append((layer, (x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y)))
                pins[pin] = shapes
            cells[name] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


# Routed DEF

class Design:
    def __init__(self, path, technology, cells, nets):
        self.technology = technology
        text = read_text(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise Unread(f"{path}: no units")
        self.scale = float(units.group(1))
        self.path = path
        self.vias = {}
        self.read_via_definitions(section(text, "VIAS", path, optional=True))
        self.shapes = {net: defaultdict(list) for net in nets}
        self.placed_vias = {net: [] for net in nets}
        connections = self.read_special_nets(section(text, "SPECIALNETS", path), nets)
        self.read_pins(section(text, "PINS", path, optional=True), nets)
        self.read_components(section(text, "COMPONENTS", path, optional=True), cells, connections)

    def um(self, value):
        return int(value) / self.scale

    def read_via_definitions(self, body):
        for entry in body.split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            if "+ VIARULE" in entry:
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
                size = re.search(r"\+ CUTSIZE (\d+) (\d+)", entry)
                spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", entry)
                enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
                if not (layers and size and spacing and enclosure and rowcol):
                    raise Unread(f"{self.path}: via {name} lacks a layer, cut, spacing or enclosure setting")
                if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", entry):
                    raise Unread(f"{self.path}: via {name} has an origin, offset or pattern, which this check "
                                 "doesn't read")
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
                cut_x, cut_y = (self.um(value) for value in size.groups())
                space_x, space_y = (self.um(value) for value in spacing.groups())
                array_x = columns * cut_x + (columns - 1) * space_x
                array_y = rows * cut_y + (rows - 1) * space_y
                bottom_x, bottom_y, top_x, top_y = (self.um(value) for value in enclosure.groups())
                bottom, cut, top = layers.groups()
                half_x, half_y = array_x / 2, array_y / 2
                boxes = {
                    bottom: (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
                    top: (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y),
                }
                self.vias[name] = (bottom, top, rows * columns, boxes)
            else:
                rects = re.findall(r"\+ (?:RECT|POLYGON) (\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", entry)
                if not rects:
                    raise Unread(f"{self.path}: via {name} has no shapes")
                boxes, cuts = {}, 0
                for layer, points in rects:
                    values = [self.um(value) for value in re.findall(r"-?\d+", points)]
                    xs, ys = values[0::2], values[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
                    if self.technology.kind.get(layer) == "CUT":
                        cuts += 1
                    else:
                        old = boxes.get(layer, box)
                        boxes[layer] = (min(old[0], box[0]), min(old[1], box[1]),
                                        max(old[2], box[2]), max(old[3], box[3]))
                metals = sorted(boxes, key=self.technology.order.index)
                if len(metals) != 2 or not cuts:
                    raise Unread(f"{self.path}: via {name} doesn't join two metals through cuts")
                self.vias[name] = (metals[0], metals[1], cuts, boxes)

    def read_special_nets(self, body, nets):
        connections = defaultdict(set)
        for block in re.split(r"^\s*- ", body, flags=re.M)[1:]:
            net = block.split()[0]
            if net not in self.shapes:
                continue
            head = re.split(r"\+", block, maxsplit=1)[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                connections[(instance, pin)].add(net)
            for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", block)[1:]:
                self.read_wire(net, piece)
        return connections

    def read_wire(self, net, piece):
        words = piece.replace(";", " ").split()
        if len(words) < 2:
            return
        layer, width = words[0], self.um(words[1])
        if layer not in self.technology.kind:
            raise Unread(f"{self.path}: {net} has a wire on {layer}, which the technology LEF lacks")
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
        tail = piece.rsplit(")", 1)[-1].replace(";", " ").split()
        if len(points) == 1 and tail:
            name = tail[0]
            x, y = self.um(points[0][0]), self.um(points[0][1])
            via = self.vias.get(name)
            if via is None:
                raise Unread(f"{self.path}: {net} uses via {name}, which the DEF's VIAS section doesn't define")
            bottom, top, cuts, boxes = via
            self.placed_vias[net].append((bottom, top, cuts, x, y, name, boxes))
            for layer_name, box in boxes.items():
                self.shapes[net][layer_name].append((x + box[0], y + box[1], x + box[2], y + box[3]))
            return
        coordinates = []
        for x, y in points:
            last_x, last_y = coordinates[-1] if coordinates else (None, None)
            coordinates.append((last_x if x == "*" else self.um(x), last_y if y == "*" else self.um(y)))
        for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
            half = width / 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            elif x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                raise Unread(f"{self.path}: {net} has a diagonal wire on {layer}")
            self.shapes[net][layer].append(box)

    def read_pins(self, body, nets):
        for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]:
            net = re.search(r"\+ NET (\S+)", entry)
            if not net or net.group(1) not in self.shapes:
                continue
            for port in re.split(r"\+ PORT", entry):
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not place:
                    continue
                x0, y0, orient = self.um(place.group(1)), self.um(place.group(2)), place.group(3)
                for layer, *values in re.findall(
                        r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    corners = [self.um(value) for value in values]
                    box = turned_box(corners, orient, 0, 0)
                    self.shapes[net.group(1)][layer].append((x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3]))

    def read_components(self, body, cells, connections):
        wildcard = defaultdict(set)
        for (instance, pin), nets in connections.items():
            if instance == "*":
                wildcard[pin] |= nets
        for entry in body.split(";"):
            match = re.search(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry,
                              re.S | re.M)
            if not match or match.group(2) not in cells:
                continue
            instance, master = match.group(1), match.group(2)
            x0, y0, orient = self.um(match.group(3)), self.um(match.group(4)), match.group(5)
            width, height, pins = cells[master]
            for pin, shapes in pins.items():
                nets = wildcard.get(pin, set()) | connections.get((instance, pin), set())
                for net in nets:
                    for layer, corners in shapes:
                        box = turned_box(corners, orient, width, height)
                        self.shapes[net][layer].append((x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3]))


def section(text, name, path, optional=False):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        if optional:
            return ""
        raise Unread(f"{path}: no {name} section")
    return match.group(1)


def turned_box(corners, orient, width, height):
    if orient not in ORIENTATIONS:
        raise Unread(f"orientation {orient} is not known")
    turn = ORIENTATIONS[orient]
    x1, y1 = turn(corners[0], corners[1], width, height)
    x2, y2 = turn(corners[2], corners[3], width, height)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# Lookup of shapes by place

class Index:
    def __init__(self, boxes):
        self.boxes = boxes
        self.bins = defaultdict(list)
        for number, box in enumerate(boxes):
            for key in self.keys(box):
                self.bins[key].append(number)

    @staticmethod
    def keys(box):
        for ix in range(math.floor(box[0] / BIN_UM), math.floor(box[2] / BIN_UM) + 1):
            for iy in range(math.floor(box[1] / BIN_UM), math.floor(box[3] / BIN_UM) + 1):
                yield ix, iy

    def numbers(self, box):
        found = set()
        for key in self.keys(box):
            found.update(self.bins.get(key, ()))
        return found

    def near(self, box):
        return [self.boxes[number] for number in self.numbers(box)]


def inside(x, y, box):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def segment_width(index, x1, y1, x2, y2):
    """Width that carries a segment's current: the narrowest point of the widest shapes along it, or None"""
    if x1 != x2 and y1 != y2:
        # Inside a cell's pin, between shapes: the narrower of the shapes at the two ends
        ends = []
        for x, y in ((x1, y1), (x2, y2)):
            holding = [box for box in index.near((x, y, x, y)) if inside(x, y, box)]
            if not holding:
                return None
            ends.append(max(min(box[2] - box[0], box[3] - box[1]) for box in holding))
        return min(ends)
    along_x = y1 == y2 and x1 != x2
    low, high = (min(x1, x2), max(x1, x2)) if along_x else (min(y1, y2), max(y1, y2))
    line = y1 if along_x else x1
    pieces = []
    for box in index.near((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))):
        if along_x:
            start, end, side_low, side_high = box[0], box[2], box[1], box[3]
        else:
            start, end, side_low, side_high = box[1], box[3], box[0], box[2]
        if side_low - TOLERANCE_UM <= line <= side_high + TOLERANCE_UM and start <= high + TOLERANCE_UM \
                and end >= low - TOLERANCE_UM:
            pieces.append((start, end, side_high - side_low))
    if not pieces:
        return None
    if low == high:
        return max(width for start, end, width in pieces if start - TOLERANCE_UM <= low <= end + TOLERANCE_UM)
    cuts = sorted({low, high} | {value for start, end, _ in pieces for value in (start, end) if low < value < high})
    narrowest = math.inf
    for start, end in zip(cuts, cuts[1:]):
        middle = (start + end) / 2
        covering = [width for first, last, width in pieces if first - TOLERANCE_UM <= middle <= last + TOLERANCE_UM]
        if not covering:
            return None
        narrowest = min(narrowest, max(covering))
    return narrowest


# The check

class Worst:
    def __init__(self):
        self.count = 0
        self.ratio = -1.0
        self.text = ""
        self.current = 0.0
        self.limit = 0.0


def check_net(net, path, design, technology):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != CSV_HEADER:
            raise Unread(f"{path}: the header is not {','.join(CSV_HEADER)}")
        rows = list(reader)
    if not rows:
        raise Unread(f"{path}: no segments")

    indexes = {layer: Index(boxes) for layer, boxes in design.shapes[net].items()}
    vias = defaultdict(list)
    for via in design.placed_vias[net]:
        vias[(via[0], via[1])].append(via)
    via_indexes = {pair: Index([(x + min(box[0] for box in boxes.values()), y + min(box[1] for box in boxes.values()),
                                 x + max(box[2] for box in boxes.values()), y + max(box[3] for box in boxes.values()))
                                for _, _, _, x, y, _, boxes in placed]) for pair, placed in vias.items()}

    layers = defaultdict(Worst)
    over = []
    unmapped = []
    via_currents = defaultdict(float)
    for number, row in enumerate(rows, start=2):
        if len(row) != 7:
            unmapped.append(f"line {number}: {len(row)} fields")
            continue
        try:
            x1, y1, x2, y2 = (float(row[index]) for index in (1, 2, 4, 5))
            amperes = abs(float(row[6]))
        except ValueError:
            unmapped.append(f"line {number}: not a number")
            continue
        first, second = row[0], row[3]
        if first == second:
            if first not in technology.limit:
                unmapped.append(f"line {number}: {first} has no DC limit")
                continue
            width = segment_width(indexes[first], x1, y1, x2, y2) if first in indexes else None
            if width is None:
                unmapped.append(f"line {number}: no {net} shape on {first} holds ({x1}, {y1}) to ({x2}, {y2})")
                continue
            limit = technology.limit[first] * width
            judge(layers[first], over, f"{net} {first} segment ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}), "
                  f"{width:.2f} um wide", amperes * 1000, limit)
            continue
        cut = technology.cut_between(first, second)
        if cut is None or cut not in technology.limit:
            unmapped.append(f"line {number}: no cut layer with a DC limit joins {first} and {second}")
            continue
        pair = technology.lower_first(first, second)
        candidates = []
        if pair in via_indexes:
            index = via_indexes[pair]
            for place in index.numbers((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))):
                box = index.boxes[place]
                held = inside(x1, y1, box) + inside(x2, y2, box)
                if held:
                    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                    distance = math.hypot(centre[0] - (x1 + x2) / 2, centre[1] - (y1 + y2) / 2)
                    candidates.append((-held, distance, place))
        if not candidates:
            unmapped.append(f"line {number}: no {net} via from {pair[0]} to {pair[1]} at ({x1}, {y1}) "
                            f"or ({x2}, {y2})")
            continue
        candidates.sort()
        if len(candidates) > 1 and candidates[0][:2] == candidates[1][:2]:
            unmapped.append(f"line {number}: two {net} vias fit ({x1}, {y1}) to ({x2}, {y2}) equally")
            continue
        via_currents[(pair, candidates[0][2])] += amperes

    # A via array is several resistors in the analysis, so its current is the sum of theirs.
    for (pair, place), amperes in via_currents.items():
        bottom, top, cuts, x, y, name, _ = vias[pair][place]
        cut = technology.cut_between(bottom, top)
        judge(layers[cut], over, f"{net} {cut} via {name} at ({x:.3f}, {y:.3f}), {cuts} cuts", amperes * 1000,
              technology.limit[cut] * cuts)
    return len(rows), layers, over, unmapped


def judge(worst, over, text, milliamperes, limit):
    ratio = milliamperes / limit if limit > 0 else math.inf
    worst.count += 1
    if ratio > worst.ratio:
        worst.ratio, worst.text, worst.current, worst.limit = ratio, text, milliamperes, limit
    if ratio > 1:
        over.append((ratio, text, milliamperes, limit))


def check_run(ir, def_path):
    """The run's report must show the drop analysis and name the DEF as it is now"""
    path = Path(ir).parent / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unread(f"{path}: {error}")
    if "ir" not in report.get("checks", {}):
        raise Unread(f"{path}: the run has no ir check")
    digest = report.get("inputs", {}).get(os.path.relpath(def_path))
    if digest is None:
        raise Unread(f"{path}: the run did not read {def_path}")
    if hashlib.sha256(Path(def_path).read_bytes()).hexdigest() != digest:
        raise Unread(f"{def_path} has changed since the run")


def check(arguments):
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    status = 0
    try:
        check_run(arguments.ir, arguments.def_path)
        technology = Technology(arguments.tech_lef)
        cells = read_cells(arguments.lef)
        design = Design(arguments.def_path, technology, cells, arguments.nets)
        say(f"current density, {arguments.def_path}, {arguments.ir}")
        say(f"{'net':<4} {'layer':<10} {'items':>7} {'worst mA':>10} {'limit mA':>10} {'ratio':>8}  worst item")
        overall = None
        over_all = []
        unread = []
        for net in arguments.nets:
            count, layers, over, unmapped = check_net(net, Path(arguments.ir) / f"{net}.current.csv", design,
                                                      technology)
            for layer in sorted(layers, key=technology.order.index):
                worst = layers[layer]
                say(f"{net:<4} {layer:<10} {worst.count:>7} {worst.current:>10.4f} {worst.limit:>10.3f} "
                    f"{100 * worst.ratio:>7.2f}%  {worst.text}")
                if overall is None or worst.ratio > overall.ratio:
                    overall = worst
            say(f"{net}: {count} lines read")
            over_all.extend(over)
            unread.extend(f"{net} {text}" for text in unmapped)
        for ratio, text, milliamperes, limit in sorted(over_all, reverse=True)[:20]:
            say(f"FAIL {text}: {milliamperes:.3f} mA, limit {limit:.3f} mA ({100 * ratio:.1f}%)")
        for text in unread[:20]:
            say(f"FAIL not mapped: {text}")
        if unread:
            say(f"FAIL current density: {len(unread)} {'line' if len(unread) == 1 else 'lines'} could not be placed "
                "on a shape or via")
            status = 2
        elif over_all:
            say(f"FAIL current density: {len(over_all)} {'item' if len(over_all) == 1 else 'items'} over the limit")
            status = 1
        else:
            say(f"PASS current density: worst {100 * overall.ratio:.2f}% of the limit, {overall.text}")
    except Unread as error:
        say(f"FAIL current density: {error}")
        status = 2
    if arguments.summary:
        Path(arguments.summary).write_text("\n".join(lines) + "\n")
    return status


# Failing case: one segment of a copied run raised over its limit

def plant(arguments):
    settings = {}
    for line in read_text(arguments.case).splitlines():
        match = re.match(r"#\s*(net|layer|current):\s*(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    if set(settings) != {"net", "layer", "current"}:
        print(f"{arguments.case}: needs net:, layer: and current: lines", file=sys.stderr)
        return 2
    source = Path(arguments.ir)
    target = Path(arguments.out)
    (target / "ir").mkdir(parents=True, exist_ok=True)
    files = sorted(source.glob("*.current.csv"))
    if not files:
        print(f"{source}: no current files", file=sys.stderr)
        return 2
    for path in files:
        shutil.copyfile(path, target / "ir" / path.name)
    shutil.copyfile(source.parent / "report.json", target / "report.json")
    path = target / "ir" / f"{settings['net']}.current.csv"
    rows = list(csv.reader(path.open(newline="")))
    chosen = None
    for number, row in enumerate(rows[1:], start=1):
        if row[0] != settings["layer"] or row[3] != settings["layer"]:
            continue
        if chosen is None or abs(float(row[6])) > abs(float(rows[chosen][6])):
            chosen = number
    if chosen is None:
        print(f"{path}: no {settings['layer']} segment", file=sys.stderr)
        return 2
    print(f"{path.name} line {chosen + 1}: {','.join(rows[chosen])} now carries {settings['current']} A")
    rows[chosen][6] = settings["current"]
    with path.open("w", newline="") as handle:
        csv.writer(handle, lineterminator="\n").writerows(rows)
    return 0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check", help="judge the current files of a sign-off run")
    run.add_argument("--ir", required=True, help="the run's ir folder, with NET.current.csv")
    run.add_argument("--def", dest="def_path", required=True, help="the routed DEF that the run read")
    run.add_argument("--tech-lef", required=True)
    run.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for their supply pins")
    run.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    run.add_argument("--summary", help="a copy of the report")
    case = commands.add_parser("plant", help="copy a run's current files with one segment raised")
    case.add_argument("--case", required=True)
    case.add_argument("--ir", required=True, help="the run's ir folder")
    case.add_argument("--out", required=True, help="a run folder for the copy, with its report and ir folder")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        return check(arguments) if arguments.command == "check" else plant(arguments)
    except Exception as error:
        # A crash must not read as an over-limit result (status 1)
        print(f"FAIL current density: the check crashed: {error!r}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
