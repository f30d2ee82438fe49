#!/usr/bin/env python3
"""Spare cell clusters of a routed level: their mix, their reach to every register, and the spare-cell map."""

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
ROTATED = {"E", "W", "FE", "FW"}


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


def read_flops(path):
    """Cells of a Liberty file that hold an ff group"""
    flops = set()
    cell = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
        elif cell and re.match(r"\s*ff\s*\(", line):
            flops.add(cell)
    if not flops:
        raise Unread(f"{path}: no flip-flop cells")
    return flops


def read_components(path):
    """Name, master and placement of every component, and the DEF's units"""
    units = None
    declared = None
    components = []
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"\s*COMPONENTS (\d+) ;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            found = COMPONENT.match(pending)
            if not found:
                raise Unread(f"{path}: component line not read: {pending.strip()}")
            name, master, status, x, y, orient = found.groups()
            if status not in ("PLACED", "FIXED", "COVER"):
                raise Unread(f"{path}: {name} is not placed")
            components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            pending = ""
    if units is None or declared is None:
        raise Unread(f"{path}: no UNITS or COMPONENTS section")
    if len(components) != declared:
        raise Unread(f"{path}: {len(components)} components read, {declared} declared")
    return units, components


def centre(component, sizes, units):
    name, master, x, y, orient = component
    if master not in sizes:
        raise Unread(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def analyse(arguments):
    mix, tie, reach = read_settings(arguments.settings)
    sizes = read_sizes(arguments.lef)
    flops = read_flops(arguments.lib)
    units, components = read_components(arguments.def_file)

    clusters = defaultdict(list)
    registers = []
    for component in components:
        name, master = component[0], component[1]
        if name.startswith("spare_"):
            found = SPARE_NAME.match(name)
            if not found:
                raise Unread(f"spare cell {name} has no cluster in its name")
            domain, number = found.group(1), found.group(2)
            clusters[f"spare_{domain}_{number}"].append(component)
        elif master in flops:
            registers.append(component)
    if not registers:
        raise Unread(f"{arguments.def_file}: no registers")
    if not clusters:
        raise Unread(f"{arguments.def_file}: no spare clusters")

    failures = []
    for cluster, members in sorted(clusters.items()):
        counts = Counter(component[1] for component in members)
        for master, count in mix.items():
            if counts[master] < count:
                failures.append(f"FAIL mix: {cluster} has {counts[master]} {master}, needs {count}")
        if counts[tie] == 0:
            failures.append(f"FAIL mix: {cluster} has no {tie}")

    # A register's distance to a cluster is that of the cluster's farthest cell
    cluster_centres = {
        cluster: [centre(component, sizes, units) for component in members] for cluster, members in clusters.items()
    }
    worst = (0.0, None, None)
    out_of_reach = []
    for register in registers:
        x, y = centre(register, sizes, units)
        distances = {
            cluster: max(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            for cluster, centres in cluster_centres.items()
        }
        nearest = min(distances, key=distances.get)
        if distances[nearest] > worst[0]:
            worst = (distances[nearest], register[0], nearest)
        if distances[nearest] > reach:
            out_of_reach.append((distances[nearest], register[0], nearest))
    for distance, register, cluster in sorted(out_of_reach, reverse=True)[: arguments.worst]:
        failures.append(f"FAIL reach: {register} is {distance:.1f} um from the nearest whole cluster ({cluster}), "
                        f"over {reach:.0f} um")
    if len(out_of_reach) > arguments.worst:
        failures.append(f"FAIL reach: {len(out_of_reach)} registers out of reach in all")

    by_domain = Counter(cluster.split("_")[1] for cluster in clusters)
    spare_cells = sum(len(members) for members in clusters.values())
    lines = [
        f"level {arguments.def_file}",
        f"spare clusters {len(clusters)} ("
        + ", ".join(f"{count} {domain}" for domain, count in sorted(by_domain.items()))
        + f"), {spare_cells} cells",
        f"registers {len(registers)}, reach {reach:.0f} um",
        f"worst register-to-cluster distance {worst[0]:.1f} um ({worst[1]}, {worst[2]})",
    ]
    lines += failures
    lines.append(("FAIL" if failures else "PASS") + f" spares: {len(failures)} failures")

    if arguments.map:
        write_map(arguments.map, clusters, sizes, units)
    return lines, 1 if failures else 0


def write_map(path, clusters, sizes, units):
    rows = ["# cluster domain instance cell x_um y_um orientation (lower left corner, from the routed DEF)"]
    for cluster, members in sorted(clusters.items()):
        domain = "clk_" + cluster.split("_")[1]
        for name, master, x, y, orient in sorted(members):
            rows.append(f"{cluster} {domain} {name} {master} {x / units:.3f} {y / units:.3f} {orient}")
    Path(path).write_text("\n".join(rows) + "\n")


def check(arguments):
    try:
        lines, status = analyse(arguments)
    except (Unread, OSError, ValueError) as error:
        print(f"FAIL spares: {error}")
        return 2
    text = "\n".join(lines)
    print(text)
    if arguments.summary:
        Path(arguments.summary).write_text(text + "\n")
    return status


def plant(arguments):
    """Writes a copy of the DEF with the case's clusters moved and cells removed"""
    moves = {}
    removals = set()
    for line in Path(arguments.case).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "move" and len(words) == 4:
            moves[words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "remove" and len(words) == 2:
            removals.add(words[1])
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
            if key in moves:
                found_moves.add(key)
                dx, dy = moves[key]
                line = (found.group(1) + found.group(2) + found.group(3) + str(int(found.group(4)) + round(dx * units))
                        + found.group(5) + str(int(found.group(6)) + round(dy * units)) + found.group(7))
        out.append(line)
    missing = (set(moves) - found_moves) | (removals - found_removals)
    if missing:
        print(f"{arguments.case}: not in {arguments.def_file}: {' '.join(sorted(missing))}")
        return 2
    text = "".join(out)
    declared = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {declared - removed} ;", text, count=1, flags=re.M)
    Path(arguments.out).write_text(text)
    print(f"planted: {len(found_moves)} clusters moved, {removed} cells removed, into {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="mix and reach of the clusters in a routed DEF")
    checking.add_argument("--def", dest="def_file", required=True)
    checking.add_argument("--settings", required=True, help="the level's layout settings, with the spare mix")
    checking.add_argument("--lef", action="append", default=[], required=True, help="LEF with the cell sizes")
    checking.add_argument("--lib", required=True, help="cell Liberty, for the flip-flops")
    checking.add_argument("--summary", help="file for the printed summary")
    checking.add_argument("--map", help="file for the spare-cell map")
    checking.add_argument("--worst", type=int, default=10, help="registers out of reach to list")
    planting = commands.add_parser("plant", help="a copy of a DEF with clusters moved or cells removed")
    planting.add_argument("--case", required=True)
    planting.add_argument("--def", dest="def_file", required=True)
    planting.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return check(arguments) if arguments.command == "check" else plant(arguments)


if __name__ == "__main__":
    sys.exit(main())
