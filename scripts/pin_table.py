#!/usr/bin/env python3
"""Pin table of the routed top from its DEF, and the check of the readout core's pin order along the south edge."""

import argparse
import hashlib
import re
import sys
import textwrap
from pathlib import Path

# West to east along the south edge, as the plan gives it (Stub finder plan, section Pin plan). The test pins close
# the row in an order of the layout's choosing.
def bus(name, high):
    return [f"{name}[{index}]" for index in range(high, -1, -1)]


SOUTH_ORDER = (
    bus("stub1_data", 31) + ["stub1_valid", "stub1_ready", "clk_link", "rst_link_n"]
    + bus("stub0_data", 31) + ["stub0_valid", "stub0_ready", "clk_core", "rst_core_n"]
    + bus("cluster_in", 63)
)
TEST_PINS = {"scan_en", "test_mode", *bus("scan_in", 8), *bus("scan_out", 8)}
SUPPLY_USES = {"POWER", "GROUND"}

# Corners of a shape after a DEF orientation, about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def statements(text, section):
    """The ';'-ended statements of a DEF section, without comments."""
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END {section}\b", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise DefError(f"no {section} section")
    body = re.sub(r"#[^\n]*", "", match.group(2))
    found = [part.split() for part in body.split(";") if part.strip()]
    if len(found) != int(match.group(1)):
        raise DefError(f"{section} announces {match.group(1)} entries and holds {len(found)}")
    return found


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    if not units or not die or not design:
        raise DefError("no UNITS, rectangular DIEAREA or DESIGN line")
    scale = int(units.group(1))
    die = [int(value) for value in die.groups()]

    pins = []
    for words in statements(text, "PINS"):
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"unreadable pin entry: {' '.join(words[:6])}")
        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": [{"shapes": [], "place": None}]}
        ports = 0
        position = 2
        while position < len(words):
            if words[position] != "+":
                raise DefError(f"pin {pin['name']}: unexpected '{words[position]}'")
            keyword = words[position + 1]
            position += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = words[position]
                position += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                ports += 1
                if ports > 1:
                    pin["ports"].append({"shapes": [], "place": None})
            elif keyword == "LAYER":
                layer = words[position]
                position += 1
                if words[position] == "MASK" or words[position] == "SPACING" or words[position] == "DESIGNRULEWIDTH":
                    position += 2
                box = words[position:position + 8]
                if len(box) != 8 or box[0] != "(" or box[3] != ")" or box[4] != "(" or box[7] != ")":
                    raise DefError(f"pin {pin['name']}: unreadable LAYER rectangle")
                pin["ports"][-1]["shapes"].append((layer, int(box[1]), int(box[2]), int(box[5]), int(box[6])))
                position += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                point = words[position:position + 5]
                if len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                    raise DefError(f"pin {pin['name']}: unreadable {keyword} location")
                pin["ports"][-1]["place"] = (int(point[1]), int(point[2]), point[4])
                position += 5
            else:
                raise DefError(f"pin {pin['name']}: '+ {keyword}' is not read by this script")
        if ports > 1 and pin["use"] not in SUPPLY_USES:
            raise DefError(f"pin {pin['name']} has {ports} ports")
        if any(not port["shapes"] or port["place"] is None for port in pin["ports"]):
            raise DefError(f"pin {pin['name']} has a port with no shape or no location")
        pins.append(pin)
    return design.group(1), scale, die, pins


def placed_boxes(pin):
    boxes = []
    for port in pin["ports"]:
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = sorted(point[0] + x for point in corners)
            ys = sorted(point[1] + y for point in corners)
            boxes.append((layer, xs[0], ys[0], xs[1], ys[1]))
    return boxes


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    edges = []
    if y0 == die[1]:
        edges.append("south")
    if y1 == die[3]:
        edges.append("north")
    if x0 == die[0]:
        edges.append("west")
    if x1 == die[2]:
        edges.append("east")
    return "/".join(edges) if edges else "inside"


def signal_rows(pins, scale, die):
    rows = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        (box,) = placed_boxes(pin)
        layer, x0, y0, x1, y1 = box
        edge = edge_of(box, die)
        along = (x1 - x0) if edge in ("south", "north") else (y1 - y0)
        rows.append({
            "name": pin["name"], "direction": pin["direction"].lower(), "edge": edge, "layer": layer,
            "x": (x0 + x1) / 2 / scale, "y": (y0 + y1) / 2 / scale, "width": along / scale,
        })
    return sorted(rows, key=lambda row: (row["edge"] != "south", row["x"], row["y"]))


def supply_rows(pins, scale):
    rows = []
    for pin in pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        boxes = placed_boxes(pin)
        # The pitch is the most common step between the shapes' centres, as a few straps stand off the grid
        centres = sorted({(box[1] + box[3]) / 2 / scale for box in boxes})
        steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
        pitch = max(sorted(set(steps)), key=steps.count) if steps else None
        on_grid = [centre for centre, step in zip(centres, steps) if step == pitch]
        rows.append({
            "name": pin["name"], "use": pin["use"].lower(), "layers": ", ".join(sorted({box[0] for box in boxes})),
            "shapes": len(boxes), "widths": ", ".join(sorted({f"{(box[3] - box[1]) / scale:.2f}" for box in boxes})),
            "pitch": f"{pitch:.2f}" if pitch else "",
            "first": f"{on_grid[0]:.2f}" if on_grid else "",
            "x": f"{min(box[1] for box in boxes) / scale:.2f} to {max(box[3] for box in boxes) / scale:.2f}",
            "y": f"{min(box[2] for box in boxes) / scale:.2f} to {max(box[4] for box in boxes) / scale:.2f}",
        })
    return rows


def order_problems(rows):
    """The first pin out of order along the south edge, every pin off it, and pins missing or unknown."""
    problems = [f"pin {row['name']} is on the {row['edge']} edge, not the south edge"
                for row in rows if row["edge"] != "south"]
    south = [row for row in rows if row["edge"] == "south"]
    names = {row["name"] for row in rows}
    expected = [name for name in SOUTH_ORDER if name in {row["name"] for row in south}]
    expected += sorted(TEST_PINS & {row["name"] for row in south})
    for name in SOUTH_ORDER + sorted(TEST_PINS):
        if name not in names:
            problems.append(f"pin {name} of the pin plan is not in the DEF")
    for name in sorted(names - set(SOUTH_ORDER) - TEST_PINS):
        problems.append(f"pin {name} is not in the pin plan")
    for index, row in enumerate(south):
        wanted = expected[index] if index < len(expected) else None
        in_place = row["name"] == wanted or (wanted in TEST_PINS and row["name"] in TEST_PINS)
        if not in_place:
            problems.append(f"pin {row['name']} at x = {row['x']:.2f} um is out of order, "
                            f"{wanted} should stand there (west to east)")
            break
    return problems


def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="routed top DEF")
    parser.add_argument("--out", type=Path, help="reStructuredText table to write when the order holds")
    args = parser.parse_args()

    try:
        design, scale, die, pins = read_pins(args.def_file)
    except (OSError, DefError, ValueError) as error:
        print(f"FAIL {args.def_file}: {error}")
        sys.exit(1)
    signals = signal_rows(pins, scale, die)
    supplies = supply_rows(pins, scale)
    problems = order_problems(signals)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS {len(signals)} signal pins of {design} on the south edge in the pin plan's order")

    if args.out:
        digest = hashlib.sha256(args.def_file.read_bytes()).hexdigest()[:12]
        lines = [
            ".. Generated by scripts/pin_table.py from the routed top DEF; do not edit.",
            "",
            *textwrap.wrap(
                f"The {len(signals)} signal pins of ``{design}``, west to east along the south edge, from the routed "
                f"DEF (``6_final.def`` {digest}). Positions are the centres of the pin shapes, and the width is "
                "measured along the edge.", 116),
            "",
        ]
        lines += table(
            ["Pin", "Direction", "Edge", "x (um)", "y (um)", "Layer", "Width (um)"],
            [[f"``{row['name']}``", row["direction"], row["edge"], f"{row['x']:.2f}", f"{row['y']:.2f}",
              row["layer"], f"{row['width']:.2f}"] for row in signals])
        lines += [
            "",
            *textwrap.wrap(
                "The supply pins are straps that run north-south. The pitch is the most common step between the "
                "centres of one net's shapes, the first strap is the westmost one that the next strap follows at "
                "that pitch, and the extent covers all of the net's shapes.", 116),
            "",
        ]
        lines += table(
            ["Pin", "Use", "Layer", "Shapes", "Width (um)", "Pitch (um)", "First strap x (um)", "x (um)", "y (um)"],
            [[f"``{row['name']}``", row["use"], row["layers"], row["shapes"], row["widths"], row["pitch"],
              row["first"], row["x"], row["y"]] for row in supplies])
        args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
