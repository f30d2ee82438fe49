#!/usr/bin/env python3
"""Spare cell clusters of a routed level: their mix, the clock gate of their flip-flops, their reach to the registers
of their clock domain, what a metal-only change left of them, and the spare-cell map."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_([a-z]+)_(\d+)_(\w+)_(\d+)$")
COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?(?:\s+\+\s+WEIGHT\s+\d+)?"
    r"(?:\s+\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?)?"
    r"(?:\s+\+\s+HALO\s+[\d\s]+)?\s*;\s*$"
)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROTATED = {"E", "W", "FE", "FW"}
LONGEST_CLOCK_PATH = 200
NON_INVERTING = re.compile(r"sg13g2_(buf|dlygate)\w*$")


class Unread(Exception):
    pass


def read_settings(path):
    """spare_mix, spare_tie and spare_reach of a level's layout settings"""
    text = Path(path).read_text()
    mix = re.search(r"^set spare_mix \{([^}]*)\}", text, re.M)
    tie = re.search(r"^set spare_tie (\S+)", text, re.M)
    reach = re.search(r"^set spare_reach (\S+)", text, re.M)
    if not (mix and tie and reach):
        raise Unread(f"{path}: no spare_mix, spare_tie or spare_reach")
    words = mix.group(1).split()
    if len(words) % 2:
        raise Unread(f"{path}: spare_mix is not pairs of cell and count")
    counts = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    return counts, tie.group(1), float(reach.group(1))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise Unread("no MACRO sizes in the LEF files")
    return sizes


class Library:
    """Pin directions, flip-flop clocks and clock gates (clock, enable and output pins) of a cell Liberty"""

    def __init__(self, path):
        self.directions = defaultdict(dict)
        self.flop_clocks = {}
        self.gate_clocks = {}
        self.gate_enables = {}
        self.gate_outputs = {}
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = ff_depth = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', line)
            if found and cell is None:
                cell, cell_depth = found.group(1), depth
            elif cell and pin is None and ff_depth is None:
                found = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', line)
                if found and depth == cell_depth + 1:
                    pin, pin_depth = found.group(1), depth
                elif re.match(r"\s*ff\s*\(", line) and depth == cell_depth + 1:
                    ff_depth = depth
            elif pin is not None:
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if found and depth == pin_depth + 1:
                    self.directions[cell][pin] = found.group(1)
                if re.match(r"\s*clock_gate_clock_pin\s*:\s*true", line):
                    self.gate_clocks[cell] = pin
                if re.match(r"\s*clock_gate_enable_pin\s*:\s*true", line):
                    self.gate_enables[cell] = pin
                if re.match(r"\s*clock_gate_out_pin\s*:\s*true", line):
                    self.gate_outputs[cell] = pin
            elif ff_depth is not None:
                found = re.match(r'\s*clocked_on\s*:\s*"?([^";\s]+)"?', line)
                if found:
                    self.flop_clocks[cell] = found.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if ff_depth is not None and depth <= ff_depth:
                ff_depth = None
            if cell is not None and depth <= cell_depth:
                cell = None
        if not self.flop_clocks:
            raise Unread(f"{path}: no flip-flop cells")

    def inputs(self, master):
        return [pin for pin, direction in self.directions.get(master, {}).items() if direction == "input"]

    def is_output(self, master, pin):
        return self.directions.get(master, {}).get(pin) == "output"


class Design:
    """Components, nets and port directions of a DEF"""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.components = []
        self.masters = {}
        self.places = {}
        self.nets = {}
        self.pin_nets = defaultdict(dict)
        self.port_directions = {}
        declared = {}
        section = None
        pending = ""
        net = None
        header = False
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    found = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                    if found:
                        self.units = int(found.group(1))
                    found = re.match(r"(COMPONENTS|PINS|NETS) (\d+) ;", stripped)
                    if found:
                        section = found.group(1)
                        declared[section] = int(found.group(2))
                    continue
                if stripped == f"END {section}":
                    section = None
                    continue
                if section == "COMPONENTS":
                    pending += " " + stripped
                    if not pending.rstrip().endswith(";"):
                        continue
                    self.add_component(pending)
                    pending = ""
                elif section == "PINS":
                    found = re.match(r"-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\w+)", stripped)
                    if found:
                        self.port_directions[found.group(1).replace("\\", "")] = found.group(2)
                else:
                    if stripped.startswith("- "):
                        net = stripped.split()[1].replace("\\", "")
                        if net in self.nets:
                            raise Unread(f"{path}: net {net} twice")
                        self.nets[net] = []
                        header = True
                        stripped = stripped[2:].split(None, 1)[1] if len(stripped.split()) > 2 else ""
                    if header:
                        part = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)
                        for inst, pin in CONNECTION.findall(part[0]):
                            inst = inst.replace("\\", "")
                            self.nets[net].append((inst, pin))
                            if inst != "PIN":
                                self.pin_nets[inst][pin] = net
                        if len(part) > 1:
                            header = False
        if self.units is None or "COMPONENTS" not in declared:
            raise Unread(f"{path}: no UNITS or COMPONENTS section")
        if len(self.components) != declared["COMPONENTS"]:
            raise Unread(f"{path}: {len(self.components)} components read, {declared['COMPONENTS']} declared")
        if len(self.nets) != declared.get("NETS", -1):
            raise Unread(f"{path}: {len(self.nets)} nets read, {declared.get('NETS')} declared")

    def add_component(self, text):
        found = COMPONENT.match(text)
        if not found:
            raise Unread(f"{self.path}: component line not read: {text.strip()}")
        name, master, status, x, y, orient = found.groups()
        if status not in ("PLACED", "FIXED", "COVER"):
            raise Unread(f"{self.path}: {name} is not placed")
        name = name.replace("\\", "")
        self.components.append((name, master, int(x), int(y), orient))
        self.masters[name] = master
        self.places[name] = (int(x), int(y), orient)

    def driver(self, net, library):
        drivers = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if self.port_directions.get(pin) == "INPUT":
                    drivers.append((inst, pin))
            elif library.is_output(self.masters.get(inst), pin):
                drivers.append((inst, pin))
        if len(drivers) != 1:
            raise Unread(f"{self.path}: net {net} has {len(drivers)} drivers that the Liberty or the ports name")
        return drivers[0]

    def clock_root(self, inst, pin, library):
        """The input port that a clock pin is driven from, through single-input cells and clock gates"""
        for _ in range(LONGEST_CLOCK_PATH):
            net = self.pin_nets[inst].get(pin)
            if net is None:
                raise Unread(f"{self.path}: {inst}/{pin} has no clock net")
            driver, output = self.driver(net, library)
            if driver == "PIN":
                return output
            master = self.masters[driver]
            if master in library.gate_clocks:
                inst, pin = driver, library.gate_clocks[master]
                continue
            inputs = library.inputs(master)
            if len(inputs) != 1:
                raise Unread(f"{self.path}: the clock of {inst}/{pin} passes {master} {driver}")
            inst, pin = driver, inputs[0]
        raise Unread(f"{self.path}: the clock of {inst}/{pin} passes over {LONGEST_CLOCK_PATH} cells")


def centre(component, sizes, units):
    name, master, x, y, orient = component
    if master not in sizes:
        raise Unread(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def cluster_of(name):
    found = SPARE_NAME.match(name)
    if not found:
        raise Unread(f"spare cell {name} has no cluster in its name")
    return f"spare_{found.group(1)}_{found.group(2)}", "clk_" + found.group(1)


def group_clusters(design):
    clusters = defaultdict(list)
    for component in design.components:
        if component[0].startswith("spare_"):
            clusters[cluster_of(component[0])[0]].append(component)
    return clusters


def registers_by_domain(design, library, spares):
    """Every flip-flop that is not a spare in reserve, with the port that clocks it"""
    registers = []
    for component in design.components:
        name, master = component[0], component[1]
        if master in library.flop_clocks and name not in spares:
            registers.append((component, design.clock_root(name, library.flop_clocks[master], library)))
    if not registers:
        raise Unread(f"{design.path}: no registers")
    return registers


def cluster_domains(design, library, clusters, failures):
    """The port that clocks a cluster's spare flip-flops, which must agree with each other and with its name"""
    domains = {}
    for cluster, members in sorted(clusters.items()):
        roots = {design.clock_root(name, library.flop_clocks[master], library)
                 for name, master, *_ in members if master in library.flop_clocks}
        named = cluster_of(members[0][0])[1]
        if len(roots) > 1:
            failures.append(f"FAIL domain: the flip-flops of {cluster} are on {' and '.join(sorted(roots))}")
        elif roots and roots != {named}:
            failures.append(f"FAIL domain: {cluster} is named for {named} and its flip-flops are on {roots.pop()}")
        elif roots:
            domains[cluster] = roots.pop()
    return domains


def measure_reach(registers, clusters, domains, sizes, units):
    """For each register, the nearest whole cluster of its domain, by the cluster's farthest cell"""
    centres = {cluster: [centre(component, sizes, units) for component in clusters[cluster]] for cluster in domains}
    reach = []
    for register, domain in registers:
        x, y = centre(register, sizes, units)
        distances = {
            cluster: max(abs(x - cx) + abs(y - cy) for cx, cy in points)
            for cluster, points in centres.items() if domains[cluster] == domain
        }
        if distances:
            nearest = min(distances, key=distances.get)
            reach.append((domain, register[0], distances[nearest], nearest))
        else:
            reach.append((domain, register[0], float("inf"), None))
    return reach


def reach_lines(reach, domains, reach_limit):
    lines = []
    for domain in sorted({item[0] for item in reach}):
        own = [item for item in reach if item[0] == domain]
        worst = max(own, key=lambda item: item[2])
        count = sum(1 for cluster in domains if domains[cluster] == domain)
        misses = sum(1 for item in own if item[2] > reach_limit)
        where = f"{worst[1]}, {worst[3]}" if worst[3] else f"{worst[1]}, no whole {domain} cluster"
        lines.append(f"worst {domain} register-to-cluster distance {worst[2]:.1f} um ({where}), "
                     f"{len(own)} registers, {count} whole clusters, {misses} past {reach_limit:.0f} um")
    return lines


def miss_line(item):
    domain, register, distance, cluster = item
    if cluster is None:
        return f"{domain} {register} has no whole {domain} cluster"
    return f"{domain} {register} {distance:.1f} um from {cluster}"


def mix_failures(clusters, mix, tie):
    failures = []
    for cluster, members in sorted(clusters.items()):
        counts = Counter(component[1] for component in members)
        for master, count in mix.items():
            if counts[master] < count:
                failures.append(f"FAIL mix: {cluster} has {counts[master]} {master}, needs {count}")
        if counts[tie] == 0:
            failures.append(f"FAIL mix: {cluster} has no {tie}")
    return failures


# Clock gates
# Each cluster's flip-flops take their clock from the cluster's own clock gate, whose enable one of them holds low: a
# flip-flop of the cluster with its D on a tie. A tied enable would stop the timer's clock at the gate.
def tie_nets_of(design, tie):
    return {net for net, pins in design.nets.items() if any(design.masters.get(inst) == tie for inst, _ in pins)}


# The tree builder may buffer a gate's output, so a flip-flop's clock is followed back through buffers
def gate_behind(design, library, net):
    """The clock gate whose output reaches this net through non-inverting buffers, or None"""
    for _ in range(LONGEST_CLOCK_PATH):
        if net is None:
            return None
        try:
            driver, output = design.driver(net, library)
        except Unread:
            return None
        if driver == "PIN":
            return None
        master = design.masters[driver]
        if library.gate_outputs.get(master) == output:
            return driver
        inputs = library.inputs(master)
        if not NON_INVERTING.match(master) or len(inputs) != 1:
            return None
        net = design.pin_nets[driver].get(inputs[0])
    return None


def gate_service(design, library, clusters, tie):
    """The gate that clocks each spare flip-flop, and the failures of the clusters' gates"""
    tie_nets = tie_nets_of(design, tie)
    served = {}
    failures = []
    for cluster, members in sorted(clusters.items()):
        gates = sorted(name for name, master, *_ in members if master in library.gate_clocks)
        flops = sorted(name for name, master, *_ in members if master in library.flop_clocks)
        if len(gates) != 1:
            failures.append(f"FAIL gate: {cluster} has {len(gates)} clock gates, needs 1")
            continue
        gate = gates[0]
        gate_master = design.masters[gate]
        gate_clock = design.pin_nets[gate].get(library.gate_outputs.get(gate_master))
        for flop in flops:
            clock = design.pin_nets[flop].get(library.flop_clocks[design.masters[flop]])
            if gate_clock is None or gate_behind(design, library, clock) != gate:
                failures.append(f"FAIL gate: {flop} is clocked from {clock or 'no net'}, not from {gate}")
            else:
                served[flop] = gate
        enable_pin = library.gate_enables.get(gate_master)
        enable = design.pin_nets[gate].get(enable_pin)
        if enable is None:
            failures.append(f"FAIL gate: {gate}/{enable_pin} is open")
            continue
        # Repair may buffer the enable on its way from the flip-flop
        try:
            net = enable
            for _ in range(LONGEST_CLOCK_PATH):
                holder, output = design.driver(net, library)
                master = design.masters.get(holder)
                inputs = library.inputs(master) if master else []
                if holder == "PIN" or not NON_INVERTING.match(master) or len(inputs) != 1:
                    break
                net = design.pin_nets[holder].get(inputs[0])
        except Unread as error:
            failures.append(f"FAIL gate: {gate}/{enable_pin}: {error}")
            continue
        held = holder in flops and design.pin_nets[holder].get("D") in tie_nets
        if not held:
            failures.append(f"FAIL gate: {gate}/{enable_pin} is on {enable}, which {holder}/{output} drives, "
                            f"not a flip-flop of {cluster} with D tied")
    return served, failures


def whole(members, mix, tie):
    counts = Counter(component[1] for component in members)
    return counts[tie] > 0 and all(counts[master] >= count for master, count in mix.items())


def analyse(arguments):
    mix, tie, reach_limit = read_settings(arguments.settings)
    sizes = read_sizes(arguments.lef)
    library = Library(arguments.lib)
    design = Design(arguments.def_file)
    units = design.units

    clusters = group_clusters(design)
    if not clusters:
        raise Unread(f"{arguments.def_file}: no spare clusters")
    spares = {component[0] for members in clusters.values() for component in members}
    registers = registers_by_domain(design, library, spares)

    failures = mix_failures(clusters, mix, tie)
    served, gate_failures = gate_service(design, library, clusters, tie)
    failures += gate_failures
    domains = cluster_domains(design, library, clusters, failures)
    domains = {cluster: domain for cluster, domain in domains.items() if whole(clusters[cluster], mix, tie)}
    reach = measure_reach(registers, clusters, domains, sizes, units)

    register_domains = Counter(domain for _, domain in registers)
    misses = sorted((item for item in reach if item[2] > reach_limit), key=lambda item: -item[2])
    for domain in sorted(register_domains):
        own = [item for item in misses if item[0] == domain]
        for item in own[: arguments.worst]:
            failures.append(f"FAIL reach: {miss_line(item)}, over {reach_limit:.0f} um")
        if len(own) > arguments.worst:
            failures.append(f"FAIL reach: {len(own)} {domain} registers out of reach of their domain's clusters")

    by_domain = Counter(cluster_of(members[0][0])[1] for members in clusters.values())
    lines = [
        f"level {arguments.def_file}",
        f"spare clusters {len(clusters)} ("
        + ", ".join(f"{count} {domain}" for domain, count in sorted(by_domain.items()))
        + f"), {len(spares)} cells, {len(domains)} whole",
        f"registers {len(registers)} ("
        + ", ".join(f"{count} {domain}" for domain, count in sorted(register_domains.items()))
        + f"), reach {reach_limit:.0f} um",
    ]
    lines += reach_lines(reach, domains, reach_limit)
    lines += failures
    lines.append(("FAIL" if failures else "PASS") + f" spares: {len(failures)} failures")

    if arguments.map:
        write_map(arguments.map, clusters, domains, units, served)
    return lines, 1 if failures else 0


# Metal-only change
# A spare stays in reserve while every pin keeps its 2.0 net, or an input moves to another tie net, and no output's
# net gains a load outside the spares. Anything else makes it used, and its cluster is then no longer whole.
def spare_use(name, start, eco, library, tie_nets):
    master = start.masters[name]
    inputs = set(library.inputs(master))
    before = start.pin_nets.get(name, {})
    after = eco.pin_nets.get(name, {})
    used = []
    opened = []
    for pin in sorted(set(before) | set(after)):
        old, new = before.get(pin), after.get(pin)
        if new is None:
            if pin in inputs:
                opened.append(pin)
            else:
                used.append(f"{pin} off {old}")
        elif new == old and pin not in inputs:
            added = set(eco.nets[new]) - set(start.nets.get(old, []))
            outside = sorted(f"{inst}/{other}" for inst, other in added if not inst.startswith("spare_"))
            if outside:
                used.append(f"{pin} on {new}, which now reaches {outside[0]}")
        elif new != old and not (pin in inputs and new in tie_nets):
            used.append(f"{pin} on {new}")
    return used, opened


def analyse_eco(arguments):
    mix, tie, reach_limit = read_settings(arguments.settings)
    sizes = read_sizes(arguments.lef)
    library = Library(arguments.lib)
    start = Design(arguments.start)
    eco = Design(arguments.def_file)
    if start.units != eco.units:
        raise Unread(f"{arguments.def_file} and {arguments.start} differ in their units")

    start_clusters = group_clusters(start)
    if not start_clusters:
        raise Unread(f"{arguments.start}: no spare clusters")
    tie_nets = tie_nets_of(eco, tie)
    served, _ = gate_service(start, library, start_clusters, tie)
    failures = []
    lost = []
    used = {}
    for cluster, members in sorted(start_clusters.items()):
        for name, master, x, y, orient in sorted(members):
            if name not in eco.masters:
                lost.append(name)
                continue
            if eco.masters[name] != master:
                failures.append(f"FAIL changed: {name} is {eco.masters[name]}, was {master}")
            if eco.places[name] != (x, y, orient):
                ex, ey, eorient = eco.places[name]
                failures.append(f"FAIL moved: {name} at {ex / eco.units:.3f} {ey / eco.units:.3f} {eorient}, "
                                f"was {x / start.units:.3f} {y / start.units:.3f} {orient}")
            pins, opened = spare_use(name, start, eco, library, tie_nets)
            for pin in opened:
                failures.append(f"FAIL untied: {name}/{pin} is open, was on {start.pin_nets[name][pin]}")
            if pins:
                used[name] = pins

    # A used flip-flop runs only once the change opens its gate: the enable off the holding flip-flop and off the ties
    for name in sorted(set(used) & set(served)):
        gate = served[name]
        enable = eco.pin_nets.get(gate, {}).get(library.gate_enables.get(eco.masters.get(gate)))
        try:
            driver = eco.driver(enable, library)[0] if enable else None
        except Unread:
            driver = None
        closed = driver is None or eco.masters.get(driver) == tie or (
            driver.startswith("spare_") and eco.masters.get(driver) in library.flop_clocks)
        if closed:
            failures.append(f"FAIL closed: {name} is used and its gate {gate} is not opened, its enable is on "
                            f"{enable or 'no net'}" + (f" from {driver}" if driver else ""))

    # Clusters still whole: every cell of 2.0 there and in reserve, with the mix complete
    reserve = {name: component for name, component in ((c[0], c) for c in eco.components)
               if name.startswith("spare_") and name not in used}
    clusters = defaultdict(list)
    for name, component in reserve.items():
        clusters[cluster_of(name)[0]].append(component)
    broken = {cluster for cluster, members in start_clusters.items()
              if any(component[0] in used or component[0] in lost for component in members)}
    intact = {cluster: clusters[cluster] for cluster in start_clusters
              if cluster not in broken and whole(clusters[cluster], mix, tie)}
    domains = cluster_domains(eco, library, intact, failures)
    registers = registers_by_domain(eco, library, set(reserve))
    reach = measure_reach(registers, intact, domains, sizes, eco.units)
    misses = sorted((item for item in reach if item[2] > reach_limit), key=lambda item: -item[2])

    spare_count = sum(len(members) for members in start_clusters.values())
    lines = [
        f"level {arguments.def_file}, started from {arguments.start}",
        f"spare cells {spare_count} in {len(start_clusters)} clusters: {len(used)} used, {len(lost)} gone, "
        f"{spare_count - len(used) - len(lost)} in reserve",
    ]
    lines += [f"used {name}: {'; '.join(pins)}" for name, pins in sorted(used.items())]
    lines += [f"gone {name}" for name in lost]
    not_whole = sorted(set(start_clusters) - set(domains))
    lines.append(f"whole clusters {len(domains)} of {len(start_clusters)}"
                 + (f", not whole: {' '.join(not_whole)}" if not_whole else ""))
    lines.append(f"registers {len(registers)}, reach {reach_limit:.0f} um (reported, not a limit here)")
    lines += reach_lines(reach, domains, reach_limit)
    lines += [f"past reach {miss_line(item)}" for item in misses]
    lines += failures
    lines.append(("FAIL" if failures else "PASS") + f" spares after the change: {len(failures)} failures")

    # The map of every 2.0 spare, marked in reserve or with the nets of a used cell
    if arguments.map:
        placed = {component[0]: component for component in eco.components}
        rows = ["# cluster domain instance cell x_um y_um orientation gate use (lower left corner, from the routed DEF;",
                "# gate: the clock gate of a flip-flop, - for other cells; a used cell lists each pin on its new net)"]
        for cluster, members in sorted(start_clusters.items()):
            for member in sorted(members):
                domain = cluster_of(member[0])[1]
                name, master, x, y, orient = placed.get(member[0], member)
                use = "used " + ",".join(pin.replace(" on ", "=") for pin in used[name]) if name in used else (
                    "gone" if name in lost else "reserve")
                rows.append(f"{cluster} {domain} {name} {master} {x / eco.units:.3f} {y / eco.units:.3f} {orient} "
                            f"{served.get(name, '-')} " + use.replace("; ", ","))
        Path(arguments.map).write_text("\n".join(rows) + "\n")
    return lines, 1 if failures else 0


def write_map(path, clusters, domains, units, served):
    rows = ["# cluster domain instance cell x_um y_um orientation gate (lower left corner, from the routed DEF;",
            "# gate: the clock gate of a flip-flop, - for other cells)"]
    for cluster, members in sorted(clusters.items()):
        domain = domains.get(cluster, cluster_of(members[0][0])[1])
        for name, master, x, y, orient in sorted(members):
            rows.append(f"{cluster} {domain} {name} {master} {x / units:.3f} {y / units:.3f} {orient} "
                        f"{served.get(name, '-')}")
    Path(path).write_text("\n".join(rows) + "\n")


def check(arguments):
    try:
        lines, status = analyse_eco(arguments) if arguments.command == "eco" else analyse(arguments)
    except (Unread, OSError, ValueError, KeyError) as error:
        print(f"FAIL spares: {error}")
        return 2
    text = "\n".join(lines)
    print(text)
    if arguments.summary:
        Path(arguments.summary).write_text(text + "\n")
    return status


def edit_nets(lines, connects, disconnects):
    """Moves the listed pins onto other nets, or off every net, in the DEF's NETS section; a net that is not there
    is added"""
    pins = {(inst, pin) for inst, pin, _ in connects} | disconnects
    targets = defaultdict(list)
    for inst, pin, net in connects:
        targets[net].append((inst, pin))
    found_pins = set()
    found_nets = set()
    inside = header = False
    net = None
    added = []
    out = []
    for line in lines:
        if re.match(r"NETS \d+ ;", line):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
            for name in targets:
                if name not in found_nets:
                    out.append(f"- {name}" + "".join(f" ( {i} {p} )" for i, p in targets[name]) + " + USE SIGNAL ;\n")
            added = [name for name in targets if name not in found_nets]
        stripped = line.strip()
        if inside and stripped.startswith("- "):
            header = True
            net = stripped.split()[1]
        if inside and header:
            for inst, pin in pins:
                text = f" ( {inst} {pin} )"
                if text in line:
                    line = line.replace(text, "", 1)
                    found_pins.add((inst, pin))
            if stripped.startswith("- ") and net in targets:
                found_nets.add(net)
                line = line.replace(f"- {net}", f"- {net}" + "".join(f" ( {i} {p} )" for i, p in targets[net]), 1)
            if re.search(r"(?:^|\s)[+;]", stripped):
                header = False
        out.append(line)
    missing = [f"{inst}/{pin}" for inst, pin in disconnects - found_pins]
    if added:
        text = "".join(out)
        declared = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^NETS \d+ ;", f"NETS {declared + len(added)} ;", text, count=1, flags=re.M)
        out = text.splitlines(keepends=True)
    return out, missing


def plant(arguments):
    """Writes a copy of the DEF with the case's clusters or cells moved, cells removed and pins rewired"""
    moves = {}
    removals = set()
    connects = []
    disconnects = set()
    for line in Path(arguments.case).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "move" and len(words) == 4:
            moves[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "remove" and len(words) == 2:
            removals.add(words[1])
        elif words[0] == "connect" and len(words) == 4:
            connects.append((words[1], words[2], words[3]))
        elif words[0] == "disconnect" and len(words) == 3:
            disconnects.add((words[1], words[2]))
        else:
            print(f"{arguments.case}: line not read: {line}")
            return 2
    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found_moves = set()
    found_removals = set()
    out = []
    removed = 0
    inside = False
    for line in text.splitlines(keepends=True):
        if re.match(r"COMPONENTS \d+ ;", line):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        found = inside and re.match(r"(\s*-\s+)(\S+)(\s+\S+.*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)", line, re.S)
        if found and found.group(2) in removals:
            found_removals.add(found.group(2))
            removed += 1
            continue
        if found:
            cluster = SPARE_NAME.match(found.group(2))
            key = cluster and f"spare_{cluster.group(1)}_{cluster.group(2)}"
            key = found.group(2) if found.group(2) in moves else key
            if key in moves:
                found_moves.add(key)
                dx, dy = moves[key]
                line = (found.group(1) + found.group(2) + found.group(3) + str(int(found.group(4)) + round(dx * units))
                        + found.group(5) + str(int(found.group(6)) + round(dy * units)) + found.group(7))
        out.append(line)
    out, unfound = edit_nets(out, connects, disconnects)
    missing = (set(moves) - found_moves) | (removals - found_removals) | set(unfound)
    if missing:
        print(f"{arguments.case}: not in {arguments.def_file}: {' '.join(sorted(missing))}")
        return 2
    text = "".join(out)
    declared = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {declared - removed} ;", text, count=1, flags=re.M)
    Path(arguments.out).write_text(text)
    print(f"planted: {len(found_moves)} clusters or cells moved, {removed} cells removed, "
          f"{len(connects)} pins moved and {len(disconnects)} opened, into {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="mix and reach of the clusters in a routed DEF")
    changed = commands.add_parser("eco", help="spares in reserve after a metal-only change, and their reach")
    for command in (checking, changed):
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--settings", required=True, help="the level's layout settings, with the spare mix")
        command.add_argument("--lef", action="append", default=[], required=True, help="LEF with the cell sizes")
        command.add_argument("--lib", required=True, help="cell Liberty, for flip-flops, clock gates and pins")
        command.add_argument("--summary", help="file for the printed summary")
    for command in (checking, changed):
        command.add_argument("--map", help="file for the spare-cell map")
    checking.add_argument("--worst", type=int, default=10, help="registers out of reach to list, by domain")
    changed.add_argument("--start", required=True, help="the routed DEF that the change started from")
    planting = commands.add_parser("plant", help="a copy of a DEF with clusters moved, cells removed, pins rewired")
    planting.add_argument("--case", required=True)
    planting.add_argument("--def", dest="def_file", required=True)
    planting.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return plant(arguments) if arguments.command == "plant" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
