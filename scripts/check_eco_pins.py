#!/usr/bin/env python3
"""Compare the connections of a metal-only change with its reconnection table.

Every pin of a cell that is not a spare keeps its net, unless the table moves it, and then it is on the table's net.
Every row of the table holds in the final DEF, and every spare flip-flop that the table uses has its clock gate
opened. The counts of spare cells used, by cluster and type, and of the released pins moved are printed for the run
record.
"""

import argparse
import collections
import re
import sys

SPARE = re.compile(r"^(spare_[a-z]+_\d+)_(sg13g2_)?(.+?)_\d+$")

# Pins of the kit's cells that the clock gates of the spare flip-flops are traced by
GATE_OUTPUT = "GCLK"
GATE_ENABLE = "GATE"
FLOP_CLOCK = "CLK"
FLOP_OUTPUTS = ("Q", "Q_N")
TIE_LOW_OUTPUT = "L_LO"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--final", required=True, help="DEF after the change")
    parser.add_argument("--table", required=True, help="reconnection table")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--summary", help="file to write the counts to")
    return parser.parse_args()


def unescape(name):
    return name.replace("\\", "")


def read_connections(path):
    """(instance, pin) -> net, from the NETS section"""
    connections = {}
    in_nets = False
    net = None
    with open(path) as definition:
        for line in definition:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = unescape(start.group(1))
                line = line[start.end():]
            if net is None:
                continue
            # Pins stand before the net's first property or wire
            head, plus, _ = line.partition("+")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance == "PIN":
                    continue
                connections[(unescape(instance), pin)] = net
            if plus:
                net = None
    if not in_nets:
        raise SystemExit(f"check_eco_pins: {path} has no NETS section")
    return connections


def read_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"check_eco_pins: {path}:{number}: not four fields")
            rows.append(tuple(fields))
    if not rows:
        raise SystemExit(f"check_eco_pins: {path} has no rows")
    return rows


def net_pins(connections):
    pins = collections.defaultdict(set)
    for key, net in connections.items():
        pins[net].add(key)
    return pins


def closed_gates(start, final, moves, spare_prefix):
    """Spare flip-flops that the table uses behind a gate still closed, and the count of those behind an opened one

    A gate is found from the start: the spare whose GCLK drives the flip-flop's clock. It is open when its enable is on
    a net that neither a tie-low cell nor a spare flip-flop drives."""
    start_pins = net_pins(start)
    final_pins = net_pins(final)
    failures = []
    opened = 0
    for flop in sorted({instance for instance, _ in moves if instance.startswith(spare_prefix)}):
        clock = start.get((flop, FLOP_CLOCK))
        gates = [instance for instance, pin in start_pins.get(clock, ())
                 if pin == GATE_OUTPUT and instance.startswith(spare_prefix)]
        if not gates:
            continue
        gate = gates[0]
        after = final.get((gate, GATE_ENABLE))
        closing = [f"{instance}/{pin}" for instance, pin in sorted(final_pins.get(after, ()))
                   if pin == TIE_LOW_OUTPUT or (pin in FLOP_OUTPUTS and instance.startswith(spare_prefix))]
        if after is None or closing:
            reason = f", driven by {closing[0]}" if closing else ""
            failures.append(f"{flop} is used and its clock gate {gate} is still closed: {GATE_ENABLE} on "
                            f"{after or 'no net'}{reason}")
        else:
            opened += 1
    return failures, opened


def main():
    arguments = parse_arguments()
    start = read_connections(arguments.start)
    final = read_connections(arguments.final)
    rows = read_table(arguments.table)
    moves = {(instance, pin): net for instance, pin, net, _ in rows}

    failures = []
    for (instance, pin), net in moves.items():
        if final.get((instance, pin)) != net:
            failures.append(f"{instance}/{pin} is on {final.get((instance, pin), 'no net')}, not on {net} as "
                            f"the table says")

    moved = []
    for key in sorted(set(start) | set(final)):
        instance, pin = key
        if instance.startswith(arguments.spare_prefix):
            continue
        before = start.get(key)
        after = final.get(key)
        if before == after:
            continue
        if key in moves and after == moves[key]:
            moved.append(key)
            continue
        failures.append(f"{instance}/{pin} moved from {before or 'no net'} to {after or 'no net'}, "
                        f"which the table does not list")

    gate_failures, gates_opened = closed_gates(start, final, moves, arguments.spare_prefix)
    failures += gate_failures

    used = collections.Counter()
    clusters = collections.defaultdict(set)
    spare_instances = {instance for instance, _ in moves if instance.startswith(arguments.spare_prefix)}
    for instance in sorted(spare_instances):
        match = SPARE.match(instance)
        if not match:
            failures.append(f"{instance}: not a spare cell name")
            continue
        used[match.group(3)] += 1
        clusters[match.group(1)].add(instance)

    lines = [f"released_pins_moved {len(moved)}", f"spare_cells_used {len(spare_instances)}",
             f"spare_clusters_used {len(clusters)}", f"spare_flops_behind_opened_gates {gates_opened}"]
    lines += [f"spare_cells_{cell} {count}" for cell, count in sorted(used.items())]
    lines += [f"cluster {cluster} {len(cells)}" for cluster, cells in sorted(clusters.items())]
    print("\n".join(lines))
    if arguments.summary:
        with open(arguments.summary, "w") as summary:
            summary.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_eco_pins: {len(failures)} failures")
        return 1
    print(f"check_eco_pins: {len(moved)} released pins moved, each as the table lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
