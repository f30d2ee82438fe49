#!/usr/bin/env python3
"""Feed points of the chip's east-west TopMetal2 straps on a level's TopMetal1 supply straps, as [power] sources."""

import argparse
import re
import sys
from pathlib import Path


class DefError(Exception):
    pass


def read_via_rules(tech_lef, layer):
    text = Path(tech_lef).read_text()
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not match:
        raise DefError(f"{tech_lef}: no layer {layer}")
    body = match.group(1)
    cut = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
    below = re.search(r"ENCLOSURE\s+BELOW\s+([\d.]+)\s+([\d.]+)\s*;", body)
    above = re.search(r"ENCLOSURE\s+ABOVE\s+([\d.]+)\s+([\d.]+)\s*;", body)
    if not (cut and spacing and below and above):
        raise DefError(f"{tech_lef}: {layer} lacks a width, spacing or enclosure")
    return {
        "cut": float(cut.group(1)),
        "spacing": float(spacing.group(1)),
        "below": max(float(below.group(1)), float(below.group(2))),
        "above": max(float(above.group(1)), float(above.group(2))),
    }


def read_straps(def_path, layer, nets):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;$(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (units and special):
        raise DefError(f"{def_path}: no units or special nets")
    scale = int(units.group(1))

    shapes = {net: [] for net in nets}
    for block in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in shapes:
            continue
        for piece in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            words = piece.split()
            if not words or words[0] != layer:
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", piece)
            if len(points) != 2:
                continue
            width = int(words[1])
            x1, y1 = int(points[0][0]), int(points[0][1])
            x2 = x1 if points[1][0] == "*" else int(points[1][0])
            y2 = y1 if points[1][1] == "*" else int(points[1][1])
            half = width // 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            elif y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                raise DefError(f"{def_path}: {net} has a diagonal {layer} wire at ({x1} {y1})")
            shapes[net].append(box)

    straps = {}
    for net, boxes in shapes.items():
        if not boxes:
            raise DefError(f"{def_path}: {net} has no {layer} wires")
        # Pieces with the same x extent that touch in y make one strap
        columns = {}
        for box in boxes:
            columns.setdefault((box[0], box[2]), []).append((box[1], box[3]))
        merged = []
        for (left, right), spans in sorted(columns.items()):
            spans.sort()
            low, high = spans[0]
            for start, end in spans[1:]:
                if start <= high:
                    high = max(high, end)
                else:
                    merged.append((left, low, right, high))
                    low, high = start, end
            merged.append((left, low, right, high))
        straps[net] = [tuple(value / scale for value in box) for box in merged
                       if box[3] - box[1] > box[2] - box[0]]
        if not straps[net]:
            raise DefError(f"{def_path}: {net} has no north-south {layer} strap")
    return straps


def cut_centres(low, high, margin, rules):
    """Centres of the cuts that fit between low and high, each kept margin inside"""
    room = high - low - 2 * margin
    step = rules["cut"] + rules["spacing"]
    count = int((room + rules["spacing"]) // step + 1e-9) if room >= rules["cut"] else 0
    middle = (low + high) / 2
    return [middle + (index - (count - 1) / 2) * step for index in range(count)]


def strap_rows(strap, phase, pitch, width, rules):
    """Cut rows of every chip strap that crosses this TopMetal1 strap"""
    _, bottom, _, top = strap
    margin = max(rules["below"], rules["above"])
    rows = []
    first = int((bottom - width / 2 - phase) // pitch)
    last = int((top + width / 2 - phase) // pitch) + 1
    for index in range(first, last + 1):
        centre = phase + index * pitch
        low = max(centre - width / 2, bottom)
        high = min(centre + width / 2, top)
        rows.extend(cut_centres(low, high, margin, rules))
    return rows


def longest_ends(straps, phase, pitch, width, rules):
    """Longest stretch of strap between its south end and the first feed, and between the last feed and its north
    end, over the straps that have a feed"""
    south = north = 0.0
    unfed = 0
    for strap in straps:
        rows = strap_rows(strap, phase, pitch, width, rules)
        if not rows:
            unfed += 1
            continue
        south = max(south, min(rows) - strap[1])
        north = max(north, strap[3] - max(rows))
    return south, north, unfed


def worst_phase(straps, pitch, width, rules, step, edge):
    """Phase of the chip straps that leaves the longest strap end at the given edge fed from one side only"""
    extents = sorted({(strap[1], strap[3]) for strap in straps})
    probes = [(0.0, low, 0.0, high) for low, high in extents]
    best_phase, best_end = 0.0, -1.0
    for index in range(int(round(pitch / step))):
        phase = index * step
        south, north, _ = longest_ends(probes, phase, pitch, width, rules)
        end = south if edge == "south" else north
        if end > best_end + 1e-9:
            best_phase, best_end = phase, end
    return round(best_phase, 4)


def cut_columns(strap, rules):
    left, _, right, _ = strap
    return cut_centres(left, right, rules["below"], rules)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the TopVia2 cut rules")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of each net's chip straps, um")
    parser.add_argument("--width", type=float, required=True, help="width of a chip strap, um")
    parser.add_argument("--phase", required=True,
                        help="centre of one chip strap of each net, um from the die's south edge, or 'south' or "
                             "'north' for the phase that leaves the longest strap end at that edge fed from one side")
    parser.add_argument("--step", type=float, default=0.005, help="phase step of the worst-case search, um")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--via", default="TopVia2")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        rules = read_via_rules(arguments.tech_lef, arguments.via)
        straps = read_straps(arguments.def_path, arguments.layer, arguments.nets)
    except (DefError, OSError) as error:
        print(f"feed_points: {error}", file=sys.stderr)
        return 2

    pitch, width = arguments.pitch, arguments.width
    lines = [
        f"# Generated by scripts/feed_points.py from {arguments.def_path}; rerun it rather than edit this file",
        f"# Chip {arguments.via} feeds on the {arguments.layer} straps under east-west TopMetal2 straps of each net,",
        f"# {pitch:g} um apart and {width:g} um wide, at the phase given for each net (phase {arguments.phase})",
        "",
        "[power]",
    ]
    for net in arguments.nets:
        if arguments.phase in ("south", "north"):
            phase = worst_phase(straps[net], pitch, width, rules, arguments.step, arguments.phase)
        else:
            phase = float(arguments.phase) % pitch
        south, north, unfed = longest_ends(straps[net], phase, pitch, width, rules)
        points = []
        for strap in straps[net]:
            for y in strap_rows(strap, phase, pitch, width, rules):
                for x in cut_columns(strap, rules):
                    points.append((x, y))
        if not points:
            print(f"feed_points: no chip strap of {net} crosses a {arguments.layer} strap", file=sys.stderr)
            return 1
        crossings = len({round(y, 3) for _, y in points})
        summary = (f"{net}: phase {phase:.3f} um, {len(points)} feeds on {len(straps[net]) - unfed} of "
                   f"{len(straps[net])} straps, {crossings} cut rows, ends fed from one side up to {south:.2f} um "
                   f"(south) and {north:.2f} um (north)")
        print(summary)
        lines.append(f"# {summary}")
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{arguments.layer}", {x:.3f}, {y:.3f}],' for x, y in sorted(points))
        lines.append("]")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
