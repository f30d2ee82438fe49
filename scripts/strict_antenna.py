#!/usr/bin/env python3
"""Strict variant of the kit's KLayout antenna deck, the planted case for it, and the reading of its report."""

import argparse
import hashlib
import json
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

# The kit's deck sets a net's has_diode flag from all the diffusion that the whole stack joins to the gate, so a
# driver reached only through a higher metal protects the lower metals too. The strict deck clears that flag and
# instead zeroes a layer's ratio only where diffusion of more than the minimum diode area (Ant.g, 0.16 um2) is
# joined to the gate through that layer or below. Every net is then held to the limits without a diode.
EDITS = [
    ("diode flag", "area(d) > 0.16 ? 1 : 0", "0"),
    ("diffusion per layer", "{ var =>", '{ "d" => diode, var =>'),
    ("ratio per layer", "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# The deck writes a ratio only with a marker. To read the worst ratio of every net, the ratio rules mark nets from a
# share of their limits on, while their descriptions keep the real limits that the reading judges by.
REPORTED_RULES = ["ant_b_ratio", "ant_e_ratio", "ant_d_ratio", "ant_f_ratio"]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIA_TAGS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]

# The value that each cumulative rule compares with its limit, as the deck names it
RATIO_TAGS = {}
for index, metal in enumerate(METALS):
    tag = "m1_ratio" if index == 0 else f"sum_m1_{METAL_TAGS[index]}"
    RATIO_TAGS[f"Ant.b_{metal}"] = RATIO_TAGS[f"Ant.e_{metal}"] = tag
for index, via in enumerate(VIAS):
    tag = "sum_v1" if index == 0 else f"sum_v1_{VIA_TAGS[index]}"
    RATIO_TAGS[f"Ant.d_{via}"] = RATIO_TAGS[f"Ant.f_{via}"] = tag

# Ant.i is the deck's last output, so its category shows that the run reached the end
EXPECTED_RULES = ["Ant.a", "Ant.c", *RATIO_TAGS, "Ant.g", "Ant.h", "Ant.i"]

ROTATED = {"W", "E", "FW", "FE"}


class Unread(Exception):
    pass


# Strict deck

def build_deck(arguments):
    kit_deck = Path(arguments.kit_deck)
    text = kit_deck.read_text()
    for name, pattern, replacement in EDITS:
        count = text.count(pattern)
        if count != 1:
            sys.exit(f"{kit_deck}: the {name} text '{pattern}' is there {count} times, expected once")
        text = text.replace(pattern, replacement)

    for limit in REPORTED_RULES:
        pattern = f"value('#{{ratio}}') >= #{{{limit}}}"
        count = text.count(pattern)
        if count != 1:
            sys.exit(f"{kit_deck}: the selection '{pattern}' is there {count} times, expected once")
        text = text.replace(pattern, f"value('#{{ratio}}') >= #{{{limit} * {arguments.report_share}}}")

    # The copy lives in the build folder, so the rule values must still come from beside the kit's deck
    rule_dir = kit_deck.resolve().parent
    if not (rule_dir / "sg13g2_tech_default.json").is_file():
        sys.exit(f"{rule_dir}: no sg13g2_tech_default.json beside the deck")
    text, count = re.subn(r"(?m)^( *)script_dir = .*$",
                          lambda match: f"{match.group(1)}script_dir = '{rule_dir.as_posix()}'", text)
    if count != 1:
        sys.exit(f"{kit_deck}: script_dir is set {count} times, expected once")

    Path(arguments.out).write_text(text)
    print(f"strict antenna deck: {arguments.out} from {kit_deck}")


# LEF and DEF

def read_lef(names):
    sizes = {}
    directions = defaultdict(dict)
    for name in names:
        text = Path(name).read_text()
        for macro in re.finditer(r"(?ms)^MACRO (\S+)\n(.*?)^END \1(?=\s)", text):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"(?ms)^ *PIN (\S+)\n(.*?)^ *END \1(?=\s)", macro.group(2)):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                directions[macro.group(1)][pin.group(1)] = direction.group(1) if direction else "INOUT"
    return sizes, directions


def section(text, name, source):
    start = re.search(rf"(?m)^{name} \d+ ;", text)
    end = re.search(rf"(?m)^END {name}\b", text)
    if not start or not end:
        raise Unread(f"{source}: no {name} section")
    return start.end(), end.start()


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, sizes):
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise Unread(f"{path}: no UNITS")
        self.dbu = int(units.group(1))
        self.sizes = sizes
        self.components = {}
        start, end = section(text, "COMPONENTS", path)
        for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                                 text[start:end]):
            name, master, x, y, orient = match.groups()
            self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)

        # Connections only, each net up to its first option
        self.pins = defaultdict(dict)
        self.port_nets = {}
        start, end = section(text, "NETS", path)
        for statement in text[start:end].split(";"):
            head = re.split(r"\s\+\s", statement.strip(), maxsplit=1)[0]
            fields = head.split()
            if len(fields) < 2 or fields[0] != "-":
                continue
            net = unescape(fields[1])
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                if instance == "PIN":
                    self.port_nets[unescape(pin)] = net
                elif instance != "*":
                    self.pins[instance][pin] = net

        self.grid = defaultdict(list)
        for name, (master, x, y, orient) in self.components.items():
            width, height = self.box_size(master, orient)
            for column in range(int(x // 50), int((x + width) // 50) + 1):
                for row in range(int(y // 50), int((y + height) // 50) + 1):
                    self.grid[column, row].append(name)

    def box_size(self, master, orient):
        width, height = self.sizes.get(master, (0.0, 0.0))
        return (height, width) if orient in ROTATED else (width, height)

    def instance_at(self, x, y):
        for name in self.grid.get((int(x // 50), int(y // 50)), []):
            master, left, bottom, orient = self.components[name]
            width, height = self.box_size(master, orient)
            if left <= x <= left + width and bottom <= y <= bottom + height:
                return name
        return None

    def local_point(self, name, x, y):
        """The point in the coordinates of the instance's own layout, for the unrotated orientations."""
        master, left, bottom, orient = self.components[name]
        width, height = self.sizes[master]
        dx, dy = x - left, y - bottom
        flips = {"N": (dx, dy), "S": (width - dx, height - dy), "FN": (width - dx, dy), "FS": (dx, height - dy)}
        return flips.get(orient)


class Netlist:
    """Names the nets at a gate of a marker: the top DEF and, inside a partition, the partition's DEF."""

    def __init__(self, top_def, top_cell, partition_def, partition_cell, lefs):
        self.sizes, self.directions = read_lef(lefs)
        self.top_cell = top_cell
        self.top = Design(top_def, self.sizes)
        self.partition = Design(partition_def, self.sizes) if partition_def else None
        self.partition_cell = partition_cell
        self.partition_ports = defaultdict(list)
        for name, (master, *_) in self.top.components.items():
            if master == partition_cell:
                for pin, net in self.top.pins[name].items():
                    self.partition_ports[net].append(f"{name}/{pin}")

    def label(self, net):
        """A top net, with the partition pins that it reaches."""
        ports = self.partition_ports.get(net)
        return f"{unescape(net)} (at {' '.join(ports)})" if ports else unescape(net)

    def input_nets(self, design, name):
        master = design.components[name][0]
        pins = design.pins.get(name, {})
        return {pin: net for pin, net in pins.items()
                if self.directions.get(master, {}).get(pin) == "INPUT"} or pins

    def pin_words(self, design, name, prefix=""):
        nets = self.input_nets(design, name)
        words = [f"{pin}={net}" for pin, net in sorted(nets.items())]
        if len(words) > 6:
            words = words[:6] + [f"and {len(words) - 6} more"]
        master = design.components[name][0]
        return f"{prefix}{unescape(name)} ({master}) {' '.join(words)}", set(nets.values())

    def describe(self, cell, x, y):
        """The instance at a gate of a marker, and the nets at its inputs, as the top names them if it can."""
        if cell == self.partition_cell and self.partition:
            # A marker inside the partition's cell stands for the same gate in every instance
            inner = self.partition.instance_at(x, y)
            if inner is None:
                return f"{cell} at {x:.3f} {y:.3f}, no cell found", set()
            text, nets = self.pin_words(self.partition, inner, f"{cell}/")
            return text, {f"{cell}/{net}" for net in nets}
        if cell != self.top_cell:
            return f"{cell} (inside its own layout, at {x:.3f} {y:.3f})", set()

        name = self.top.instance_at(x, y)
        if name is None:
            return f"no instance at {x:.3f} {y:.3f}", set()
        master = self.top.components[name][0]
        if master != self.partition_cell or self.partition is None:
            text, nets = self.pin_words(self.top, name)
            return text, {self.label(net) for net in nets}

        local = self.top.local_point(name, x, y)
        inner = self.partition.instance_at(*local) if local else None
        if inner is None:
            return f"{name} (inside, no cell found)", set()
        text, nets = self.pin_words(self.partition, inner, f"{name}/")
        ports = {net: port for port, net in self.partition.port_nets.items()}
        top_nets = set()
        for net in nets:
            if net in ports:
                top_net = self.top.pins[name].get(ports[net])
                if top_net is None:
                    top_nets.add(f"{name}/{ports[net]} (unconnected)")
                else:
                    text += f" [{net} is port {ports[net]}, top net {unescape(top_net)}]"
                    top_nets.add(self.label(top_net))
            else:
                top_nets.add(f"{name}/{net}")
        return text, top_nets


# Report

def parse_value(text):
    """A marker's value: ('shape', (x, y)) with the centre of its box, or ('tag', name, number)."""
    tagged = re.fullmatch(r"\[#(\S+)\] float: (\S+)", text)
    if tagged:
        return "tag", tagged.group(1), float(tagged.group(2))
    shape = re.fullmatch(r"(polygon|box|edge-pair|edge|path): \((.*)\)", text)
    if shape:
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape.group(2))]
        if len(numbers) < 2:
            raise Unread(f"no coordinates in '{text}'")
        xs, ys = numbers[0::2], numbers[1::2]
        return "shape", ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    raise Unread(f"value not understood: '{text}'")


def read_report(path):
    if not Path(path).is_file():
        raise Unread(f"{path}: no report")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unread(f"{path}: {error}")
    if root.tag != "report-database":
        raise Unread(f"{path}: not a report database")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        limit = re.search(r"[=:] *([\d.]+?)\.?$", category.findtext("description") or "")
        limits[name] = float(limit.group(1)) if limit else None
    missing = [rule for rule in EXPECTED_RULES if rule not in limits]
    if missing:
        raise Unread(f"{path}: no category for {' '.join(missing)}, so the run stopped early or the deck changed")

    # Markers of a net that lies inside a cell stand in that cell's coordinates, and one of its placements gives a
    # point of the top
    placements = {}
    for cell in root.iter("cell"):
        name = cell.findtext("name")
        trans = cell.findtext("references/ref/trans")
        if name and trans:
            numbers = re.search(r"(-?[\d.]+),(-?[\d.]+)$", trans)
            if not numbers:
                raise Unread(f"{path}: placement of {name} not understood: '{trans}'")
            placements[name] = (trans, float(numbers.group(1)), float(numbers.group(2)))
    top_cell = root.findtext("top-cell")

    markers = []
    items = root.find("items")
    for item in items if items is not None else []:
        rule = (item.findtext("category") or "").strip("'")
        if rule not in limits:
            raise Unread(f"{path}: marker of unknown category '{rule}'")
        location = None
        tags = {}
        for value in item.iter("value"):
            kind, *content = parse_value(value.text or "")
            if kind == "shape":
                location = location or content[0]
            else:
                tags[content[0]] = content[1]
        if location is None:
            raise Unread(f"{path}: a {rule} marker has no shape")
        if rule in RATIO_TAGS and RATIO_TAGS[rule] not in tags:
            raise Unread(f"{path}: a {rule} marker has no {RATIO_TAGS[rule]} value")
        if tags.get("has_diode", 0) != 0:
            raise Unread(f"{path}: a {rule} marker has has_diode set, so the deck was not the strict one")
        cell = item.findtext("cell") or top_cell
        if cell != top_cell and cell not in placements:
            raise Unread(f"{path}: a {rule} marker stands in cell {cell}, which has no placement")
        markers.append({"rule": rule, "cell": cell, "location": location, "tags": tags})
    return top_cell, placements, limits, markers


def worst_of(nets, prefixes):
    """The net of the highest ratio against its limit among the rules of the given prefixes, or None."""
    ranked = [net for net in nets if net["rule"].startswith(prefixes)]
    return max(ranked, key=lambda net: net["ratio"] / net["limit"], default=None)


def figure(worst, limits, prefixes, share):
    """The worst ratio of one kind of rule, or the level under which all of them stay."""
    limit = min(limits[rule] for rule in RATIO_TAGS if rule.startswith(prefixes))
    if worst is None:
        return {"limit": limit, "ratio": None, "below": limit * share}
    return {"limit": worst["limit"], "ratio": round(worst["ratio"], 3), "rule": worst["rule"],
            "net": " or ".join(worst["nets"]) or "not resolved"}


def describe_figure(name, value):
    if value["ratio"] is None:
        return f"worst {name} ratio below {value['below']:g} (limit {value['limit']:g})"
    return (f"worst {name} ratio {value['ratio']:.1f} of {value['limit']:g} "
            f"({100 * value['ratio'] / value['limit']:.1f}%), {value['rule']} net {value['net']}")


def report(arguments):
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    status = 0
    try:
        top_cell, placements, limits, markers = read_report(arguments.report)
        netlist = Netlist(arguments.def_file, top_cell, arguments.partition_def, arguments.partition_cell,
                          arguments.lef) if arguments.def_file else None
        for rule in RATIO_TAGS:
            if not limits[rule]:
                raise Unread(f"{arguments.report}: no limit in the description of {rule}")
    except Unread as error:
        say(f"FAIL antenna: report not read: {error}")
        status = 2
        markers = None

    if markers is not None:
        # The gates of one net carry the same ratios of each layer, and each rule marks them all, so a net is a
        # group of markers with equal layer ratios
        by_rule = defaultdict(list)
        for marker in markers:
            ratios = tuple(sorted((tag, value) for tag, value in marker["tags"].items() if tag.endswith("_ratio")))
            by_rule[marker["rule"], ratios].append(marker)
        groups = defaultdict(list)
        for (rule, ratios), members in by_rule.items():
            gates = frozenset((marker["cell"], marker["location"]) for marker in members)
            groups[rule, (ratios, gates)] = members

        # The ratio rules mark nets from a share of their limits on, and a net fails only at its limit. Every
        # other rule fails on any marker.
        nets = []
        for (rule, key), members in groups.items():
            tag = RATIO_TAGS.get(rule)
            ratio = members[0]["tags"].get(tag) if tag else None
            described = [netlist.describe(marker["cell"], *marker["location"]) for marker in members] \
                if netlist else []
            common = set.intersection(*(names for _, names in described)) if described else set()
            gates = list(dict.fromkeys(text for text, _ in described))
            over = ratio is None or ratio >= limits[rule]
            nets.append({"rule": rule, "key": key, "ratio": ratio, "limit": limits[rule], "markers": members,
                         "gates": gates, "nets": sorted(common), "over": over})

        distinct = len({net["key"] for net in nets})
        say(f"strict antenna: {len(markers)} markers on {distinct} nets, {len(limits)} rules in the report, "
            f"ratios listed from {100 * arguments.report_share:g}% of their limits")
        say()
        say(f"{'Rule':<18} {'Limit':>9} {'Markers':>8} {'Nets':>5} {'Over':>5} {'Worst ratio':>12}")
        for rule in EXPECTED_RULES:
            rule_nets = [net for net in nets if net["rule"] == rule]
            count = sum(len(net["markers"]) for net in rule_nets)
            over = sum(net["over"] for net in rule_nets)
            ratios = [net["ratio"] for net in rule_nets if net["ratio"] is not None]
            worst = f"{max(ratios):.1f}" if ratios else ("-" if not rule_nets else "not given")
            limit = "-" if limits[rule] is None else f"{limits[rule]:g}"
            if rule_nets or arguments.all_rules:
                say(f"{rule:<18} {limit:>9} {count:>8} {len(rule_nets):>5} {over:>5} {worst:>12}")
        if not nets:
            say("(no rule has markers)")

        # Each net at its worst rule, failing nets first
        worst_rule = {}
        for net in nets:
            key = net["key"]
            excess = 2.0 if net["ratio"] is None else net["ratio"] / net["limit"]
            if key not in worst_rule or excess > worst_rule[key][0]:
                worst_rule[key] = (excess, net)
        ranked = sorted(worst_rule.values(), key=lambda entry: -entry[0])
        if ranked:
            say()
            say("Worst nets, each at its worst rule:")
        for _, net in ranked[:arguments.worst]:
            first = net["markers"][0]
            x, y = first["location"]
            where = f"at {x:.3f} {y:.3f}"
            if first["cell"] != top_cell:
                trans, left, bottom = placements[first["cell"]]
                where = f"in cell {first['cell']} at {x:.3f} {y:.3f}, placed at {trans} among others"
            ratio = "ratio not given" if net["ratio"] is None else f"ratio {net['ratio']:.1f}"
            # A gate's cell can have several inputs, and the marker does not tell which one it is
            name = " or ".join(net["nets"]) or "not resolved"
            say(f"{'FAIL' if net['over'] else 'below'} {net['rule']} {ratio} limit {net['limit']:g} net {name}")
            say(f"    {len(net['markers'])} gate shapes, the first {where}")
            for gate in net["gates"][:3]:
                say(f"    gate of {gate}")
        if len(ranked) > arguments.worst:
            say(f"... and {len(ranked) - arguments.worst} more nets")

        listed = [net for net in nets if net["ratio"] is not None]
        metal = figure(worst_of(listed, ("Ant.b", "Ant.e")), limits, ("Ant.b", "Ant.e"), arguments.report_share)
        via = figure(worst_of(listed, ("Ant.d", "Ant.f")), limits, ("Ant.d", "Ant.f"), arguments.report_share)
        say()
        say(f"strict antenna: {describe_figure('metal', metal)}")
        say(f"strict antenna: {describe_figure('via', via)}")
        failing = len({net["key"] for net in nets if net["over"]})
        if failing:
            say(f"FAIL antenna: {failing} nets at or over a limit")
            status = max(status, 1)
        elif status == 0:
            say("PASS antenna: every net under its limits")

        if arguments.figures and status < 2:
            figures = {"gds": arguments.gds, "gds_sha256": sha256(arguments.gds) if arguments.gds else None,
                       "report": arguments.report, "report_share": arguments.report_share,
                       "metal": metal, "via": via}
            Path(arguments.figures).write_text(json.dumps(figures, indent=2) + "\n")

    if arguments.summary:
        Path(arguments.summary).write_text("\n".join(lines) + "\n")
    return status


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# Planted case

def plant(arguments):
    case = Path(arguments.case).read_text()
    fields = dict(re.findall(r"(?m)^# (partition|side|diodes): *(\S+)", case))
    if set(fields) != {"partition", "side", "diodes"} or fields["side"] not in ("inputs", "outputs"):
        sys.exit(f"{arguments.case}: needs '# partition:', '# side: inputs|outputs' and '# diodes: all|COUNT' lines")
    partition = fields["partition"]

    sizes, directions = read_lef(arguments.lef)
    text = Path(arguments.def_file).read_text()
    design = Design(arguments.def_file, sizes)
    if partition not in design.components:
        sys.exit(f"{arguments.def_file}: no instance {partition}")
    master, left, bottom, orient = design.components[partition]
    width, _ = design.box_size(master, orient)

    # A diode of an input stands below the partition, within its width. Those of an output stand beside the top's
    # gates that it drives.
    direction = "INPUT" if fields["side"] == "inputs" else "OUTPUT"
    nets = {net for pin, net in design.pins[partition].items() if directions[master].get(pin) == direction}

    def beside(x, y):
        return direction == "OUTPUT" or (left <= x < left + width and y < bottom)

    diodes = sorted((name for name, (cell, x, y, _) in design.components.items()
                     if name.startswith("partition_antenna_") and beside(x, y)
                     and set(design.pins[name].values()) & nets),
                    key=lambda name: int(name.rsplit("_", 1)[1]))
    chosen = diodes if fields["diodes"] == "all" else diodes[:int(fields["diodes"])]
    if not chosen:
        sys.exit(f"{arguments.case}: no diode on the {fields['side']} of {partition}")

    removed = set(chosen)
    start, end = section(text, "COMPONENTS", arguments.def_file)
    kept = [line for line in text[start:end].split("\n")
            if not (line.strip().startswith("- ") and line.split()[1] in removed)]
    components = text[:start] + "\n".join(kept) + text[end:]
    components, found = re.subn(r"(?m)^COMPONENTS (\d+) ;",
                                lambda match: f"COMPONENTS {int(match.group(1)) - len(removed)} ;", components)
    start, end = section(components, "NETS", arguments.def_file)
    nets = re.sub(r" \( (partition_antenna_\d+) A \)",
                  lambda match: "" if match.group(1) in removed else match.group(0), components[start:end])
    Path(arguments.out).write_text(components[:start] + nets + components[end:])

    for name in chosen:
        print(f"removed {name} on {' '.join(sorted(set(design.pins[name].values())))}")
    print(f"removed {len(chosen)} of the {len(diodes)} diodes on the {fields['side']} of {partition}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    deck = commands.add_parser("deck", help="write the strict deck")
    deck.add_argument("--kit-deck", required=True, help="the kit's antenna.drc")
    deck.add_argument("--report-share", type=float, default=0.5,
                      help="share of each ratio limit from which nets are marked and listed")
    deck.add_argument("--out", required=True)

    reading = commands.add_parser("report", help="read the strict deck's report")
    reading.add_argument("--report", required=True, help=".lyrdb of the strict deck")
    reading.add_argument("--def", dest="def_file", help="top DEF, to name the nets at the markers")
    reading.add_argument("--partition-def", help="the partition's DEF, for markers inside it")
    reading.add_argument("--partition-cell", default="event_partition")
    reading.add_argument("--lef", action="append", default=[], help="LEF with the sizes and pin directions")
    reading.add_argument("--summary", help="file for the printed summary")
    reading.add_argument("--report-share", type=float, default=0.5,
                         help="share of each ratio limit from which the deck marked nets")
    reading.add_argument("--gds", help="the GDS that the deck read, named with its hash in the figures")
    reading.add_argument("--figures", help="JSON file for the worst ratios, written when the report was read")
    reading.add_argument("--worst", type=int, default=20, help="nets to list")
    reading.add_argument("--all-rules", action="store_true", help="list the rules without markers too")

    planting = commands.add_parser("plant", help="top DEF without the diodes that a case names")
    planting.add_argument("--case", required=True)
    planting.add_argument("--def", dest="def_file", required=True)
    planting.add_argument("--lef", action="append", default=[], help="the partition's LEF, for pin directions")
    planting.add_argument("--out", required=True)

    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if arguments.command == "deck":
        build_deck(arguments)
    elif arguments.command == "report":
        # Exit status 1 stands for markers, so a crash of the reading must end otherwise
        try:
            status = report(arguments)
        except Exception:
            traceback.print_exc()
            print("FAIL antenna: the report reading crashed")
            status = 2
        sys.exit(status)
    else:
        plant(arguments)


if __name__ == "__main__":
    main()
