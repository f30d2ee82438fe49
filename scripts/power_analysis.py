#!/usr/bin/env python3
"""Where the power of one sign-off power run goes: units, groups, clock gates, clock tree levels and SRAM accesses."""

import argparse
import csv
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
PHYSICAL_NAME = re.compile(r"^(FILLER|TAP|DECAP|ANTENNA|PHY|partition_antenna)_", re.I)
UNNAMED = re.compile(r"^(_\d+_|(rebuffer|hold|fanout|load_slew|max_cap|max_length|remap|input|output|split|wire|net)"
                     r"\d+(_\d+)*)$")
SCAN_PINS = {"SCD", "SCE"}
VOTE_FANOUT = 40
STILL = 1e-3
TOTAL_TOLERANCE = 0.002
GROUP_TOLERANCE = 0.02


class Unread(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")


def milliwatts(watts):
    return watts * 1e3


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.clock_pins = set()
        self.scan_pins = set()
        self.sequential = False
        self.memory = False
        self.macro = False
        self.gate_role = {}

    @property
    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    @property
    def gating(self):
        return "clock" in self.gate_role and "out" in self.gate_role

    @property
    def buffer(self):
        return (not self.sequential and not self.gating and not self.macro and len(self.inputs) == 1
                and len(self.outputs) == 1)


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    stack = []
    cell = pin = None
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = cells.setdefault(name, Cell(name))
                found += 1
            elif cell and group in ("pin", "bus") and stack[-2] in ("cell", "bus"):
                pin = name
            elif cell and group == "pin" and stack[-2] == "test_cell":
                pin = name
            elif cell and group in ("ff", "latch") and stack[-2] == "cell":
                cell.sequential = True
            elif cell and group == "memory" and stack[-2] == "cell":
                cell.memory = True
        elif close:
            if not stack:
                raise Unread(f"{path}: a closing brace with no group open")
            closed = stack.pop()
            if closed == "cell":
                cell = None
            elif closed in ("pin", "bus"):
                pin = None
        elif cell:
            value = value.strip().strip('"')
            where = stack[-1]
            if where == "cell":
                if attribute == "is_macro_cell" and value == "true":
                    cell.macro = True
                elif attribute == "interface_timing" and value == "true":
                    cell.macro = True
            elif where in ("pin", "bus") and pin and "test_cell" not in stack:
                if attribute == "direction":
                    cell.direction[pin] = value
                elif attribute == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif attribute == "clock_gate_clock_pin" and value == "true":
                    cell.gate_role["clock"] = pin
                elif attribute == "clock_gate_enable_pin" and value == "true":
                    cell.gate_role["enable"] = pin
                elif attribute == "clock_gate_test_pin" and value == "true":
                    cell.gate_role["test"] = pin
                elif attribute == "clock_gate_out_pin" and value == "true":
                    cell.gate_role["out"] = pin
            elif where == "pin" and pin and "test_cell" in stack:
                if attribute == "signal_type" and value in ("test_scan_in", "test_scan_enable"):
                    cell.scan_pins.add(pin)
    if stack:
        raise Unread(f"{path}: ends inside {'/'.join(stack)}")
    if not found:
        raise Unread(f"{path}: no cell")
    for cell in cells.values():
        if cell.memory:
            cell.macro = True
        if cell.gating:
            cell.sequential = False


# Netlist

NETLIST_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|[.(){},]")


class Netlist:
    def __init__(self):
        self.cell = {}
        self.pins = {}
        self.ports = {}
        self.loads = defaultdict(list)


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    if "'" in token:
        return None
    return re.sub(r"\s+", "", token)


def read_connections(tokens):
    connections = {}
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise ValueError
        pin = tokens[position + 1]
        depth, end = 1, position + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        nets = [net_name(token) for token in tokens[position + 3:end - 1] if token not in "{},"]
        if len(nets) == 1:
            connections[pin] = nets[0]
        else:
            for index, net in enumerate(nets):
                connections[f"{pin}[{len(nets) - 1 - index}]"] = net
        position = end
    return connections


def read_netlist(path, top, cells):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise Unread(f"{path}: no module {top}")
    netlist = Netlist()
    for statement in body.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            names = re.sub(r"^\w+\s*(\[\s*\d+\s*:\s*\d+\s*\])?", "", statement)
            width = re.match(r"^\w+\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", statement)
            for name in names.split(","):
                name = net_name(name.strip())
                bits = [name] if not width else [f"{name}[{bit}]" for bit in
                                                 range(min(map(int, width.groups())), max(map(int, width.groups())) + 1)]
                for bit in bits:
                    netlist.ports[bit] = keyword
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            raise Unread(f"{path}: an assign statement, which this script does not follow: {statement[:80]}")
        tokens = NETLIST_TOKEN.findall(statement)
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise Unread(f"{path}: unread statement: {statement[:80]}")
        cell, instance = tokens[0], net_name(tokens[1])
        if cell not in cells:
            raise Unread(f"{path}: {instance} is a {cell}, which no Liberty file defines")
        try:
            connections = read_connections(tokens)
        except (IndexError, ValueError):
            raise Unread(f"{path}: unread connections of {instance}")
        netlist.cell[instance] = cells[cell]
        netlist.pins[instance] = connections
        for pin, net in connections.items():
            if net is None:
                continue
            if cells[cell].direction.get(re.sub(r"\[\d+\]$", "", pin)) != "output":
                netlist.loads[net].append((instance, pin))
    if not netlist.cell:
        raise Unread(f"{path}: no instance in module {top}")
    return netlist


# Sign-off run files

def read_instances(path):
    rows = {}
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise Unread(f"{path}: the header is not {' '.join(TSV_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Unread(f"{path}:{number}: {len(fields)} fields, not 6")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            values = [math.nan]
        if not all(math.isfinite(value) for value in values):
            raise Unread(f"{path}:{number}: a power that is not a number")
        if fields[0] in rows:
            raise Unread(f"{path}:{number}: {fields[0]} twice")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise Unread(f"{path}: no instance")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ACTIVITY_END = "foreach {objects setter}"


def read_activity(path):
    """The activity settings, which a loop that applies them closes; a file without it was cut short"""
    activity = {}
    closed = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith(ACTIVITY_END):
            closed = True
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Unread(f"{path}:{number}: unread line: {line[:80]}")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            rate = duty = math.nan
        if not (math.isfinite(rate) and rate >= 0 and 0 <= duty <= 1):
            raise Unread(f"{path}:{number}: a rate or duty out of range: {line[:80]}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity or not closed:
        raise Unread(f"{path}: {'no activity' if not activity else 'ends before the loop that applies it'}")
    return activity


def read_figures(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(read_text(path))
        figures = report["figures"]
        notes = report["checks"]["power"].get("notes", [])
        top = report["top"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Unread(f"{path}: no power figures ({error})")
    for name in ["power_mw"] + [f"{group}_power_mw" for group in GROUPS] + ["workload_ns"]:
        if not isinstance(figures.get(name), (int, float)):
            raise Unread(f"{path}: no figure {name}")
    # A run of the power check alone has no timing figures, and its period items give the periods
    if not any(re.match(r"^period_\w+_ns$", key) for key in figures):
        for item in report["checks"]["power"].get("items", []):
            match = re.match(r"^period/(\w+)$", item.get("name", ""))
            if not match:
                continue
            found = re.search(r"signs it off at ([0-9.]+) ns", item.get("text", ""))
            if not found:
                raise Unread(f"{path}: unread period item {item.get('text')!r}")
            figures[f"period_{match.group(1)}_ns"] = float(found.group(1))
    return top, figures, notes


def bench_figures(run):
    path = Path(run) / "activity" / "run.log"
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
        if not match:
            continue
        try:
            value = float(match.group(2))
        except ValueError:
            raise Unread(f"{path}:{number}: FIGURE {match.group(1)} is not a number")
        if figures.get(match.group(1), value) != value:
            raise Unread(f"{path}:{number}: FIGURE {match.group(1)} printed twice with two values")
        figures[match.group(1)] = value
    return figures


def power_libraries(run):
    path = Path(run) / "power" / "power.tcl"
    match = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.M)
    if not match:
        raise Unread(f"{path}: no list of Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


# Analysis

class Level:
    """One level's netlist, activity and power, with its clock network traced"""

    def __init__(self, run, netlist_path, blocks):
        self.run = Path(run)
        self.top, self.figures, self.notes = read_figures(run)
        self.cells = {}
        for library in power_libraries(run):
            read_liberty(library, self.cells)
        self.netlist = read_netlist(netlist_path or self.run / "layout" / "final.v", self.top, self.cells)
        self.power = read_instances(self.run / "power" / "instances.tsv")
        self.activity = read_activity(self.run / "activity" / "activity.tcl")
        self.check_instances()
        self.block_power(blocks)
        self.clocks = self.clock_frequencies()
        self.trace_clocks()
        self.units = self.attribute_units()

    def rate(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            raise Unread(f"{self.run}/activity/activity.tcl: no activity for {key}")
        return self.activity[key]

    def check_instances(self):
        for instance in self.netlist.cell:
            if instance not in self.power:
                raise Unread(f"{self.run}/power/instances.tsv: no row for {instance} of the netlist")
        for instance, row in self.power.items():
            if instance in self.netlist.cell:
                if self.netlist.cell[instance].name != row[0]:
                    raise Unread(f"{self.run}/power/instances.tsv: {instance} is a {row[0]}, the netlist has a "
                                 f"{self.netlist.cell[instance].name}")
            elif row[0] not in self.cells:
                raise Unread(f"{self.run}/power/instances.tsv: {instance} is a {row[0]}, which no Liberty file defines")
            elif self.cells[row[0]].outputs:
                raise Unread(f"{self.run}/power/instances.tsv: {instance} ({row[0]}) is not in the netlist")

    def block_power(self, blocks):
        """Hardened blocks count with their own run's power, which instances.tsv leaves at zero"""
        self.blocks = {}
        counted = {}
        for note in self.notes:
            match = re.match(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
            if match:
                digits = len(match.group(2).partition(".")[2])
                counted[match.group(1)] = (float(match.group(2)), 0.5 * 10 ** -digits + 1e-4)
        for instance, cell in self.netlist.cell.items():
            if not cell.macro or cell.memory:
                continue
            if cell.name in blocks:
                self.blocks[instance] = blocks[cell.name]
            elif cell.name in counted:
                raise Unread(f"{cell.name}: give its own sign-off run with --block {cell.name}=RUN "
                             f"(this run counts it with {counted[cell.name][0]} mW)")
            else:
                raise Unread(f"{self.run}: no power for the block {instance} ({cell.name})")
        for name, block in blocks.items():
            if name in counted and abs(block.total_mw - counted[name][0]) > counted[name][1]:
                raise Unread(f"{name}: its run gives {block.total_mw:.4f} mW, this run counted {counted[name][0]} mW")
        total = sum(row[4] for row in self.power.values()) * 1e3
        total += sum(block.total_mw for block in self.blocks.values())
        if abs(total - self.figures["power_mw"]) > TOTAL_TOLERANCE * self.figures["power_mw"]:
            raise Unread(f"{self.run}: instances.tsv and its blocks add up to {total:.4f} mW, report.json gives "
                         f"power_mw {self.figures['power_mw']:.4f}")
        self.total_mw = self.figures["power_mw"]

    def clock_frequencies(self):
        clocks = {}
        periods = {}
        for key, period in self.figures.items():
            match = re.match(r"^period_(\w+)_ns$", key)
            if match:
                periods[match.group(1)] = period
        for name, period in periods.items():
            if name not in self.netlist.ports or name not in self.activity:
                raise Unread(f"{self.run}: the clock {name} is no port with activity")
            measured = self.activity[name][0] / 2
            if not measured or measured * period * 1e-9 > 1.01:
                raise Unread(f"{self.run}: {name} toggles at {measured:.4g} Hz in the window, against a period of "
                             f"{period} ns")
            clocks[name] = measured
        if not clocks:
            raise Unread(f"{self.run}/report.json: no clock period")
        return clocks

    def trace_clocks(self):
        """Walk each clock from its port through buffers and gates to the clock pins that it reaches"""
        self.node = {}
        self.sinks = []
        self.flop_clock = {}
        seen = {}
        for clock in self.clocks:
            front = [(clock, 0, None)]
            while front:
                net, depth, gate = front.pop()
                if net in seen:
                    if seen[net] != clock:
                        raise Unread(f"{self.top}: the net {net} carries {seen[net]} and {clock}")
                    continue
                seen[net] = clock
                for instance, pin in self.netlist.loads.get(net, []):
                    cell = self.netlist.cell[instance]
                    if cell.gating and pin == cell.gate_role["clock"]:
                        self.node[instance] = dict(clock=clock, depth=depth + 1, gate=gate, kind="gate")
                        out = self.netlist.pins[instance].get(cell.gate_role["out"])
                        if out:
                            front.append((out, depth + 1, instance))
                    elif cell.buffer:
                        self.node[instance] = dict(clock=clock, depth=depth + 1, gate=gate, kind="buffer")
                        out = self.netlist.pins[instance].get(cell.outputs[0])
                        if out:
                            front.append((out, depth + 1, gate))
                    else:
                        if cell.sequential and pin in cell.clock_pins:
                            kind = "flop"
                            self.flop_clock[instance] = dict(clock=clock, gate=gate, pin=pin)
                        elif cell.memory:
                            kind = "sram"
                        elif cell.macro:
                            kind = "block"
                        elif not cell.outputs:
                            continue
                        else:
                            kind = "other"
                        self.sinks.append(dict(instance=instance, pin=pin, clock=clock, depth=depth, gate=gate,
                                               kind=kind))
        self.clock_net = seen

    def group(self, instance):
        cell = self.netlist.cell.get(instance) or self.cells.get(self.power[instance][0])
        if cell is not None and cell.macro:
            return "macro"
        if instance in self.node:
            return "clock"
        if cell is not None and cell.sequential:
            return "sequential"
        return "combinational"

    def attribute_units(self):
        """A unit for every instance, from its name where it has one, else from the cells it is wired to"""
        units = {}
        self.by_connection = set()
        pending = []
        for instance, row in self.power.items():
            cell = self.netlist.cell.get(instance)
            if instance in self.node and self.node[instance]["kind"] == "buffer":
                units[instance] = "clock tree"
            elif instance.startswith("spare_"):
                units[instance] = "spares"
            elif cell is None or not cell.outputs or PHYSICAL_NAME.match(instance):
                units[instance] = "fill/tap/antenna"
            elif "." in instance:
                units[instance] = re.sub(r"\[\d+\]$", "", instance.split(".", 1)[0])
            elif UNNAMED.match(instance):
                pending.append(instance)
            else:
                units[instance] = re.sub(r"(\[\d+\])?(\$\w+)?$", "", instance)
        named = set(units.values())
        hint = {}
        members = defaultdict(list)
        for instance in pending + [name for name in units if name in self.netlist.cell]:
            for pin, net in self.netlist.pins[instance].items():
                cell = self.netlist.cell[instance]
                if net is None or net in self.clock_net or pin in SCAN_PINS or pin in cell.scan_pins:
                    continue
                members[net].append(instance)
        for net in members:
            if "." in net and net.split(".", 1)[0] in named:
                hint[net] = net.split(".", 1)[0]
        neighbours = defaultdict(list)
        for net, cells in members.items():
            if len(cells) <= VOTE_FANOUT:
                for instance in cells:
                    neighbours[instance].append(net)
        for _ in range(100):
            changed = {}
            for instance in pending:
                if instance in units:
                    continue
                votes = Counter()
                for net in neighbours[instance]:
                    others = [other for other in members[net] if other != instance and other in units]
                    for other in others:
                        votes[units[other]] += 1 / len(members[net])
                    if net in hint:
                        votes[hint[net]] += 1
                votes = {unit: weight for unit, weight in votes.items()
                         if unit not in ("clock tree", "spares", "fill/tap/antenna")}
                if votes:
                    changed[instance] = max(sorted(votes), key=lambda unit: votes[unit])
            if not changed:
                break
            units.update(changed)
            self.by_connection.update(changed)
        for instance in pending:
            units.setdefault(instance, "unattributed")
        return units

    # Tables

    def unit_table(self):
        rows = defaultdict(lambda: dict(cells=0, attributed=0, internal=0.0, switching=0.0, leakage=0.0,
                                        attributed_mw=0.0, **{group: 0.0 for group in GROUPS}))
        for instance, (cell, internal, switching, leakage, total) in self.power.items():
            if instance in self.blocks:
                continue
            row = rows[self.units[instance]]
            row["cells"] += 1
            row["internal"] += milliwatts(internal)
            row["switching"] += milliwatts(switching)
            row["leakage"] += milliwatts(leakage)
            row[self.group(instance)] += milliwatts(total)
            if instance in self.by_connection:
                row["attributed"] += 1
                row["attributed_mw"] += milliwatts(total)
        for instance, block in self.blocks.items():
            row = rows[self.units[instance]]
            row["cells"] += block.cell_count
            row["internal"] += block.figures["internal_power_mw"]
            row["switching"] += block.figures["switching_power_mw"]
            row["leakage"] += block.figures["leakage_power_mw"]
            row["macro"] += block.total_mw
        table = []
        for unit, row in rows.items():
            total = sum(row[group] for group in GROUPS)
            table.append(dict(unit=unit, cells=row["cells"], by_connection=row["attributed"],
                              internal_mw=row["internal"], switching_mw=row["switching"], leakage_mw=row["leakage"],
                              total_mw=total, share_pct=100 * total / self.total_mw,
                              by_connection_mw=row["attributed_mw"],
                              **{f"{group}_mw": row[group] for group in GROUPS}))
        table.sort(key=lambda row: -row["total_mw"])
        return table

    def group_table(self):
        rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

        def add(name, count, values):
            row = rows[name]
            row[0] += count
            for index, value in enumerate(values):
                row[index + 1] += value

        for instance, (cell, internal, switching, leakage, total) in self.power.items():
            if instance in self.blocks:
                continue
            group = self.group(instance)
            values = [milliwatts(value) for value in (internal, switching, leakage, total)]
            add(group, 1, values)
            if group == "clock":
                add("clock: gates" if self.node[instance]["kind"] == "gate" else "clock: buffers", 1, values)
            elif group == "macro":
                add("macro: SRAM", 1, values)
            elif self.units[instance] == "fill/tap/antenna":
                add("combinational: fill/tap/antenna", 1, values)
            if self.units[instance] == "spares":
                add("spares (in the groups above)", 1, values)
        for instance, block in self.blocks.items():
            values = [block.figures["internal_power_mw"], block.figures["switching_power_mw"],
                      block.figures["leakage_power_mw"], block.total_mw]
            add("macro", 0, values)
            add(f"macro: {self.netlist.cell[instance].name} blocks", 1, values)
            for group in GROUPS:
                add(f"  inside the blocks: {group}", 0, [0, 0, 0, block.figures[f"{group}_power_mw"]])
        order = ["clock", "clock: buffers", "clock: gates", "sequential", "combinational",
                 "combinational: fill/tap/antenna", "macro", "macro: SRAM"]
        order += sorted(name for name in rows if name.startswith("macro: ") and name not in order)
        order += [f"  inside the blocks: {group}" for group in GROUPS] + ["spares (in the groups above)"]
        table = []
        for name in order:
            if name not in rows:
                continue
            count, internal, switching, leakage, total = rows[name]
            signoff = self.figures.get(f"{name}_power_mw") if name in GROUPS else None
            table.append(dict(group=name, cells=count, internal_mw=internal, switching_mw=switching,
                              leakage_mw=leakage, total_mw=total, share_pct=100 * total / self.total_mw,
                              signoff_mw=signoff))
        table.append(dict(group="total", cells=len(self.power), internal_mw=None, switching_mw=None, leakage_mw=None,
                          total_mw=sum(rows[group][4] for group in GROUPS), share_pct=100.0,
                          signoff_mw=self.total_mw))
        return table

    def flop_change(self, instance):
        """Q transitions per second, each one a change at one clock edge"""
        cell = self.netlist.cell[instance]
        pin = "Q" if "Q" in cell.outputs else ("Q_N" if "Q_N" in cell.outputs else None)
        if pin is None or pin not in self.netlist.pins[instance]:
            raise Unread(f"{self.top}: the flip-flop {instance} has no Q or Q_N connected")
        return self.rate(instance, pin)[0]

    def gate_table(self):
        behind = defaultdict(list)
        nested = defaultdict(list)
        other = defaultdict(list)
        for flop, where in self.flop_clock.items():
            if where["gate"]:
                behind[where["gate"]].append(flop)
        for instance, node in self.node.items():
            if node["kind"] == "gate" and node["gate"]:
                nested[node["gate"]].append(instance)
        for sink in self.sinks:
            if sink["gate"] and sink["kind"] != "flop":
                other[sink["gate"]].append(f"{sink['instance']}.{sink['pin']}")
        table = []
        for gate, node in sorted(self.node.items()):
            if node["kind"] != "gate":
                continue
            cell = self.netlist.cell[gate]
            frequency = self.clocks[node["clock"]]
            enable = self.rate(gate, cell.gate_role["enable"])[1]
            test = self.rate(gate, cell.gate_role["test"])[1] if "test" in cell.gate_role else 0.0
            pulses = self.rate(gate, cell.gate_role["out"])[0] / 2
            changes = [self.flop_change(flop) / pulses if pulses else 0.0 for flop in behind[gate]]
            tree = sum(self.power[name][4] for name, other_node in self.node.items()
                       if other_node["gate"] == gate and other_node["kind"] == "buffer")
            table.append(dict(
                gate=gate, unit=self.units[gate], clock=node["clock"], depth=node["depth"], flops=len(behind[gate]),
                enable_duty=enable, test_duty=test, enabled_cycles=pulses / frequency,
                change_mean=statistics.fmean(changes) if changes else None,
                change_max=max(changes) if changes else None,
                change_any_upper=min(1.0, sum(changes)) if changes else None,
                gate_mw=milliwatts(self.power[gate][4]), tree_behind_mw=milliwatts(tree),
                flops_mw=milliwatts(sum(self.power[flop][4] for flop in behind[gate])),
                nested_gates=len(nested[gate]), other_sinks=" ".join(other[gate])))
        return table

    def ungated_table(self):
        groups = defaultdict(list)
        for flop, where in self.flop_clock.items():
            if not where["gate"]:
                groups[(self.units[flop], where["clock"])].append(flop)
        table = []
        for (unit, clock), flops in sorted(groups.items()):
            changes = [self.flop_change(flop) / self.clocks[clock] for flop in flops]
            table.append(dict(unit=unit, clock=clock, flops=len(flops), change_mean=statistics.fmean(changes),
                              change_max=max(changes), never_change=sum(1 for change in changes if change == 0),
                              flops_mw=milliwatts(sum(self.power[flop][4] for flop in flops))))
        table.sort(key=lambda row: -row["flops"])
        unclocked = [instance for instance, cell in self.netlist.cell.items()
                     if cell.sequential and instance not in self.flop_clock]
        return table, unclocked

    def tree_table(self):
        rows = defaultdict(lambda: dict(buffers=Counter(), gates=0, power=0.0, flops=0, srams=0, blocks=0, other=0,
                                        driven=0))
        for instance, node in self.node.items():
            row = rows[(node["clock"], node["depth"])]
            if node["kind"] == "gate":
                row["gates"] += 1
            else:
                row["buffers"][self.netlist.cell[instance].name] += 1
            row["power"] += milliwatts(self.power[instance][4])
            rows[(node["clock"], node["depth"] - 1)]["driven"] += 1
        for sink in self.sinks:
            rows[(sink["clock"], sink["depth"])][{"flop": "flops", "sram": "srams", "block": "blocks",
                                                 "other": "other"}[sink["kind"]]] += 1
        table = []
        for (clock, depth), row in sorted(rows.items()):
            drivers = sum(row["buffers"].values()) + row["gates"] if depth else 1
            loads = row["flops"] + row["srams"] + row["blocks"] + row["other"]
            table.append(dict(
                clock=clock, level=depth, buffers=sum(row["buffers"].values()), gates=row["gates"],
                sizes=" ".join(f"{name.replace('sg13g2_', '')}x{count}" for name, count in sorted(row["buffers"].items())),
                power_mw=row["power"], share_pct=100 * row["power"] / self.total_mw,
                next_level_cells=row["driven"], flops=row["flops"], srams=row["srams"], blocks=row["blocks"],
                other_sinks=row["other"], fanout_mean=(row["driven"] + loads) / drivers if drivers else None))
        return table

    def sram_table(self, crossing_rate):
        table = []
        for sink in self.sinks:
            if sink["kind"] != "sram":
                continue
            instance, clock_pin = sink["instance"], sink["pin"]
            side = clock_pin.split("_", 1)[0]
            pins = self.netlist.pins[instance]
            frequency = self.clocks[sink["clock"]]
            clock_rate = self.rate(instance, clock_pin)[0] / 2
            if abs(clock_rate / frequency - 1) > 0.01:
                raise Unread(f"{instance}.{clock_pin}: clocked at {clock_rate:.4g} Hz, its root at {frequency:.4g}")
            bist = self.rate(instance, f"{side}_BIST_EN")[1] if f"{side}_BIST_EN" in pins else 0.0
            enable = self.rate(instance, f"{side}_MEN")[1]
            accesses = {}
            for kind, pin in (("writes", f"{side}_WEN"), ("reads", f"{side}_REN")):
                duty = self.rate(instance, pin)[1]
                if pins.get(pin) == pins.get(f"{side}_MEN") or duty == 0 or enable == 0:
                    low = high = duty if enable else 0.0
                    exact = "exact"
                else:
                    low, high = max(0.0, duty + enable - 1), min(duty, enable)
                    exact = "bounds"
                accesses[kind] = (low, high, exact)
            row = dict(sram=instance, cell=self.netlist.cell[instance].name, unit=self.units[instance], side=side,
                       clock=sink["clock"], clock_mhz=frequency / 1e6, men_duty=enable, bist_duty=bist)
            for kind, (low, high, exact) in accesses.items():
                row[f"{kind}_per_cycle"] = (low + high) / 2
                row[f"{kind}_per_crossing"] = (low + high) / 2 * frequency / crossing_rate
                row[f"{kind}_spread"] = (high - low) / 2 * frequency / crossing_rate
                row[f"{kind}_how"] = exact
            row["sram_mw"] = milliwatts(self.power[instance][4])
            table.append(row)
        table.sort(key=lambda row: (row["sram"], row["side"]))
        return table

    def floor_table(self):
        """A floor for a window with no data: leakage, the clock up to the gates, and every ungated flop's clock pin

        A flop's clock-pin energy per cycle is taken from the flops of its cell and clock whose pins stay still here
        but for the clock, and from the quietest one where none is still. The reset's few edges in a window leave a
        pin still."""
        energy = defaultdict(list)
        for flop, where in self.flop_clock.items():
            cycles = self.rate(flop, where["pin"])[0] / 2
            if cycles:
                moved = any(self.rate(flop, pin)[0] > STILL * cycles for pin in self.netlist.pins[flop]
                            if pin != where["pin"] and self.netlist.pins[flop][pin] is not None)
                energy[(self.netlist.cell[flop].name, where["clock"])].append((moved, self.power[flop][1] / cycles))
        per_cycle = {}
        for key, samples in energy.items():
            still = [value for moved, value in samples if not moved]
            per_cycle[key] = (statistics.median(still), "still flops") if still else (min(v for _, v in samples),
                                                                                        "quietest flop")
        rows = defaultdict(lambda: dict(leakage=0.0, tree=0.0, gates=0.0, flops=0.0, window=0.0))
        for instance, (cell, internal, switching, leakage, total) in self.power.items():
            if instance in self.blocks:
                continue
            row = rows[self.units[instance]]
            row["window"] += milliwatts(total)
            node = self.node.get(instance)
            if node and node["kind"] == "buffer" and not node["gate"]:
                row["tree"] += milliwatts(internal + switching)
            elif node and node["kind"] == "gate" and not node["gate"]:
                row["gates"] += milliwatts(internal + switching)
            where = self.flop_clock.get(instance)
            if where and not where["gate"]:
                row["flops"] += milliwatts(per_cycle[(cell, where["clock"])][0] * self.clocks[where["clock"]])
            row["leakage"] += milliwatts(leakage)
        for instance, block in self.blocks.items():
            row = rows[self.units[instance]]
            row["window"] += block.total_mw
            for unit_row in block.floor:
                for key in ("leakage", "tree", "gates", "flops"):
                    row[key] += unit_row[f"{key}_mw"]
        table = []
        for unit, row in rows.items():
            floor = row["leakage"] + row["tree"] + row["gates"] + row["flops"]
            table.append(dict(unit=unit, leakage_mw=row["leakage"], tree_mw=row["tree"], gates_mw=row["gates"],
                              flops_mw=row["flops"], floor_mw=floor, window_mw=row["window"]))
        table.sort(key=lambda row: -row["floor_mw"])
        sources = Counter(how for _, how in per_cycle.values())
        return table, sources


class Block:
    """A hardened block's own run, analysed the same way, as the top counts it"""

    def __init__(self, run):
        level = Level(run, None, {})
        self.total_mw = level.total_mw
        self.figures = level.figures
        self.cell_count = len(level.power)
        self.floor, _ = level.floor_table()


# Output

def write_csv(path, rows, columns=None):
    if not rows:
        Path(path).write_text("")
        return
    columns = columns or list(rows[0])
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: format_value(row.get(key), 6) for key in columns})


def format_value(value, digits=3):
    if value is None:
        return ""
    if isinstance(value, float):
        return f"{value:.{digits}g}" if abs(value) < 1e-3 and value else f"{value:.{digits}f}".rstrip("0").rstrip(".")
    return str(value)


def rst_table(rows, columns, headings, digits=3):
    cells = [headings] + [[format_value(row.get(key), digits) for key in columns] for row in rows]
    widths = [max(len(line[index]) for line in cells) for index in range(len(columns))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in cells[1:]]
    return "\n".join(lines + [rule])


def summary(level, window_ns, window_from, crossings, crossing_from, units, groups, gates, ungated, unclocked, tree,
            srams, floor, floor_sources):
    title = f"Power of {level.top} in {level.run.name}"
    out = [title, "=" * len(title), ""]
    clocks = ", ".join(f"{name} {frequency / 1e6:.2f} MHz" for name, frequency in level.clocks.items())
    out.append(f"The run gives {level.total_mw:.3f} mW over a window of {window_ns:.1f} ns ({window_from}), with "
               f"{crossings:.1f} crossings ({crossing_from}). Clocks as measured at the ports: {clocks}. "
               f"{len(level.by_connection)} unnamed cells were given the unit of the cells they are wired to "
               f"(column by_connection), and {sum(1 for u in level.units.values() if u == 'unattributed')} "
               f"stayed unattributed.")
    for row in groups:
        if row["signoff_mw"] and abs(row["total_mw"] / row["signoff_mw"] - 1) > GROUP_TOLERANCE:
            out.append(f"\nNote that the {row['group']} group comes to {row['total_mw']:.3f} mW here against "
                       f"{row['signoff_mw']:.3f} mW in sign-off's figure, so the clock tracing and sign-off's "
                       f"grouping disagree.")
    out += ["", "Groups", "------", ""]
    out.append(rst_table(groups, ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                                  "share_pct", "signoff_mw"],
                         ["Group", "Cells", "Internal", "Switching", "Leakage", "Total mW", "Share %",
                          "Sign-off mW"]))
    out += ["", "Units", "-----", ""]
    out.append(rst_table(units, ["unit", "cells", "by_connection", "clock_mw", "sequential_mw", "combinational_mw",
                                 "macro_mw", "total_mw", "share_pct", "by_connection_mw"],
                         ["Unit", "Cells", "By conn.", "Clock", "Sequential", "Comb.", "Macro", "Total mW",
                          "Share %", "By conn. mW"]))
    out += ["", "Clock gates", "-----------", ""]
    out.append("Enable is the duty of the gate's enable pin and Enabled the share of clock cycles with a pulse at its "
               "output. The change figures count, per enabled cycle, the Q transitions of the flip-flops behind the "
               "gate. Per-pin rates don't give the joint figure, so the share of enabled cycles in which any of "
               "them changes lies between Change max and Any, upper (the sum, at most 1).")
    out.append("")
    out.append(rst_table(gates, ["gate", "clock", "flops", "enable_duty", "enabled_cycles", "change_mean",
                                 "change_max", "change_any_upper", "gate_mw", "tree_behind_mw", "flops_mw"],
                         ["Gate", "Clock", "Flops", "Enable", "Enabled", "Change mean", "Change max",
                          "Any, upper", "Gate mW", "Tree mW", "Flops mW"]))
    out += ["", "Ungated flip-flops", "------------------", ""]
    out.append("Change is the share of clock cycles in which a flip-flop's Q changes, and Never counts those that "
               "never change in the window.")
    out.append("")
    out.append(rst_table(ungated, ["unit", "clock", "flops", "change_mean", "change_max", "never_change", "flops_mw"],
                         ["Unit", "Clock", "Flops", "Change mean", "Change max", "Never", "Flops mW"]))
    if unclocked:
        out += ["", f"{len(unclocked)} flip-flops have no clock from a clock port: "
                    f"{' '.join(sorted(unclocked)[:8])}{' ...' if len(unclocked) > 8 else ''}"]
    out += ["", "Clock tree levels", "-----------------", ""]
    out.append("A level counts the buffers and gates from the clock port, whose own net is level 0. Power is that of "
               "the level's cells with the nets they drive, and the sinks are those on those nets.")
    out.append("")
    out.append(rst_table(tree, ["clock", "level", "buffers", "gates", "sizes", "power_mw", "next_level_cells",
                                "flops", "srams", "blocks", "other_sinks", "fanout_mean"],
                         ["Clock", "Level", "Buffers", "Gates", "Sizes", "Power mW", "Next level", "Flops",
                          "SRAM", "Blocks", "Other", "Fanout"]))
    out += ["", "SRAM accesses", "-------------", ""]
    out.append("Accesses per cycle are the duty of the write or read enable, which changes only at clock edges in the "
               "run. Where that enable has a net of its own, the joint figure with the memory enable is bounded "
               "and the mean of the bounds is shown (bounds). A crossing here is one crossing of the window, "
               "whichever partition takes it.")
    out.append("")
    out.append(rst_table(srams, ["sram", "side", "clock", "men_duty", "writes_per_crossing", "reads_per_crossing",
                                 "writes_per_cycle", "reads_per_cycle", "writes_how", "reads_how", "sram_mw"],
                         ["SRAM", "Port", "Clock", "MEN duty", "Writes/crossing", "Reads/crossing",
                          "Writes/cycle", "Reads/cycle", "Writes", "Reads", "SRAM mW"]))
    out += ["", "With no data", "------------", ""]
    out.append(f"The floor counts leakage, the clock tree and gates ahead of every clock gate, and the clock pins of "
               f"the ungated flip-flops. Their clock-pin energy per cycle comes, for each cell and clock, from the median of the "
               f"flops that stay still but for the clock ({floor_sources['still flops']} kinds), else from the "
               f"quietest flop ({floor_sources['quietest flop']} kinds). Everything behind a "
               f"gate is taken as stopped, and SRAMs count with leakage only.")
    out.append("")
    out.append(rst_table(floor, ["unit", "leakage_mw", "tree_mw", "gates_mw", "flops_mw", "floor_mw", "window_mw"],
                         ["Unit", "Leakage", "Tree", "Gates", "Flops", "Floor mW", "This window mW"]))
    return "\n".join(out) + "\n"


def window(run, figures, options):
    """The window that the activity was counted over, which a given length or pair of FIGUREs must match"""
    command = read_text(Path(run) / "activity" / "run.log.cmd")
    start = re.search(r"\+so_from_ns=(\S+)", command)
    end = re.search(r"\+so_to_ns=(\S+)", command)
    if start and end:
        counted, source = float(end.group(1)) - float(start.group(1)), "the run's window"
    elif start or end:
        counted, source = None, "open at one end"
    else:
        counted, source = figures["workload_ns"], "the whole workload run"
    given = None
    if options.window_ns:
        given, how = options.window_ns, "given"
    elif options.window_figures:
        bench = bench_figures(run)
        first, last = options.window_figures
        for name in (first, last):
            if name not in bench:
                raise Unread(f"{run}/activity/run.log: no FIGURE {name}")
        given, how = bench[last] - bench[first], f"FIGURE {first} to {last}"
    if counted is None:
        if given is None:
            raise Unread(f"{run}: the activity window is open at one end, give --window-ns or --window-figures")
        return given, how
    if given is not None and abs(given - counted) > 0.001 * counted:
        raise Unread(f"{run}: a window of {given:.1f} ns ({how}), but the activity covers {counted:.1f} ns ({source})")
    return counted, source


def crossing_count(run, level, window_ns, options):
    if options.crossings:
        return options.crossings, "given"
    if options.crossings_figure:
        bench = bench_figures(run)
        if options.crossings_figure not in bench:
            raise Unread(f"{run}/activity/run.log: no FIGURE {options.crossings_figure}")
        return bench[options.crossings_figure], f"FIGURE {options.crossings_figure}"
    if options.crossing_cycles:
        if options.crossing_clock not in level.clocks:
            raise Unread(f"{level.top}: no clock {options.crossing_clock}")
        cycles = window_ns * 1e-9 * level.clocks[options.crossing_clock]
        return cycles / options.crossing_cycles, f"{cycles:.0f} {options.crossing_clock} cycles, " \
                                                 f"{options.crossing_cycles:g} a crossing"
    raise Unread("no crossing count: give --crossings, --crossings-figure or --crossing-cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder with report.json, power/ and activity/")
    parser.add_argument("--netlist", help="the level's final Verilog (default: the run's layout/final.v)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=RUN",
                        help="a hardened block's own sign-off run, which the top counts its instances with")
    parser.add_argument("--window-ns", type=float, help="the activity window's length")
    parser.add_argument("--window-figures", nargs=2, metavar=("FROM", "TO"), help="FIGURE names that bound it")
    parser.add_argument("--crossings", type=float, help="crossings in the window")
    parser.add_argument("--crossings-figure", help="a FIGURE that gives the crossings in the window")
    parser.add_argument("--crossing-cycles", type=float, help="core cycles a crossing, for a count from the clock")
    parser.add_argument("--crossing-clock", default="clk_core")
    parser.add_argument("--out", required=True, help="folder for the tables")
    options = parser.parse_args()
    try:
        blocks = {}
        for entry in options.block:
            name, separator, run = entry.partition("=")
            if not separator:
                raise Unread(f"--block {entry}: not CELL=RUN")
            blocks[name] = Block(run)
        level = Level(options.run, options.netlist, blocks)
        window_ns, window_from = window(options.run, level.figures, options)
        crossings, crossing_from = crossing_count(options.run, level, window_ns, options)
        if window_ns <= 0 or crossings <= 0:
            raise Unread(f"a window of {window_ns} ns with {crossings} crossings")
        crossing_rate = crossings / (window_ns * 1e-9)
        units = level.unit_table()
        groups = level.group_table()
        gates = level.gate_table()
        ungated, unclocked = level.ungated_table()
        tree = level.tree_table()
        srams = level.sram_table(crossing_rate)
        floor, floor_sources = level.floor_table()
    except Unread as error:
        print(f"power_analysis: {error}", file=sys.stderr)
        return 2
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    write_csv(out / "groups.csv", groups)
    write_csv(out / "units.csv", units)
    write_csv(out / "clock_gates.csv", gates)
    write_csv(out / "ungated_flops.csv", ungated)
    write_csv(out / "clock_tree.csv", tree)
    write_csv(out / "srams.csv", srams)
    write_csv(out / "no_data.csv", floor)
    text = summary(level, window_ns, window_from, crossings, crossing_from, units, groups, gates, ungated, unclocked,
                   tree, srams, floor, floor_sources)
    (out / "summary.rst").write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
