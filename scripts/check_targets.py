#!/usr/bin/env python3
"""Targets that the sign-off command does not judge, from the layouts, the flow's reports, the strict antenna check and
sign-off's reports."""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

# The specification's floorplan targets
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_LIMIT_UM = 25.0
OUTLINE_RATIO = 1.6
OUTLINE_TOLERANCE = 0.01
# Worst antenna ratio of the strict deck, as a share of the rule's limit
ANTENNA_SHARE = 0.9

ROTATED = {"W", "E", "FW", "FE", "R90", "R270", "MXR90", "MYR90"}


class Unread(Exception):
    pass


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, level, limit, measured, source, status):
        self.rows.append((target, level, limit, measured, source, status))

    def judge(self, target, level, limit, text, source, passed):
        self.add(target, level, limit, text, source, "pass" if passed else "FAIL")

    def unread(self, target, level, limit, source, reason):
        self.add(target, level, limit, f"not read: {reason}", source, "FAIL")

    def print(self):
        header = ("Target", "Level", "Limit", "Measured", "Source", "Result")
        widths = [max(len(str(row[i])) for row in self.rows + [header]) for i in range(len(header))]
        line = "  ".join("=" * width for width in widths)
        print(line)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(line)
        for row in self.rows:
            print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
        print(line)
        for row in self.rows:
            if row[5] == "FAIL":
                print(f"FAIL {row[0]} ({row[1]}): {row[3]}, limit {row[2]}")

    def failures(self):
        return sum(row[5] == "FAIL" for row in self.rows)


# Layout views

def lef_sizes(paths):
    """{master: (width, height)} in um from LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Unread(f"no macro sizes in {' '.join(map(str, paths))}")
    return sizes


def read_def(path, masters=None):
    """Die box and rows in um, and the components (of the given masters, else all) as (name, master, x, y, orient),
    with None for the place of an unplaced one."""
    units = die = None
    rows = []
    components = []
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                pending += line
                if ";" not in line:
                    continue
                statement, pending = pending, ""
                head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                if not head or (masters is not None and head.group(2) not in masters):
                    continue
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                if place:
                    components.append((head.group(1), head.group(2), int(place.group(1)) / units,
                                       int(place.group(2)) / units, place.group(3)))
                else:
                    components.append((head.group(1), head.group(2), None, None, None))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]) / units, int(words[4]) / units))
            elif line.startswith("COMPONENTS "):
                in_components = True
    if units is None or die is None:
        raise Unread(f"{path} has no units or die area")
    return die, rows, components


def placed_size(sizes, master, orient):
    width, height = sizes[master]
    return (height, width) if orient in ROTATED else (width, height)


# Sign-off reports

def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def signoff_figure(path, figure, check, inputs):
    """A figure of a sign-off report whose check passed or ran, on inputs that have not changed since."""
    if not path or not Path(path).exists():
        raise Unread(f"not run, no {path}" if path else "not run, no report named")
    report = json.loads(Path(path).read_text())
    status = report.get("checks", {}).get(check, {}).get("status")
    if status is None:
        raise Unread(f"{check} not run in {path}")
    if check == "bench" and status != "pass":
        raise Unread(f"bench {status} in {path}")
    changed = [name for name, digest in report.get("inputs", {}).items()
               if any(name.startswith(prefix) for prefix in inputs)
               and (not Path(name).exists() or sha256(name) != digest)]
    if changed:
        more = f" and {len(changed) - 1} more" if len(changed) > 1 else ""
        raise Unread(f"{path} is older than {changed[0]}{more}")
    if figure not in report.get("figures", {}):
        raise Unread(f"no {figure} in {path}")
    return float(report["figures"][figure])


def limit_of(path, section, key):
    limits = tomllib.loads(Path(path).read_text())
    if section == "goal":
        for goal in limits.get("goal", []):
            if goal.get("figure") == key:
                return float(goal["max"])
        raise Unread(f"no goal {key} in {path}")
    if key not in limits.get(section, {}):
        raise Unread(f"no {section}.{key} in {path}")
    return float(limits[section][key])


def clock_latencies(path, corner=None):
    """{(corner, clock): (min, max, skew)} of the rising edges in a clock report, whose corner lines, if any, name
    the corner of what follows."""
    found = {}
    clock = None
    rising = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if line.startswith("corner "):
            corner, clock = words[1], None
        elif line.startswith("Clock ") and len(words) == 2:
            clock = words[1]
        elif line.strip() in ("rise -> rise", "fall -> fall"):
            rising = line.strip() == "rise -> rise"
        elif rising and corner and clock and len(words) == 3 and words[2] == "latency":
            found[(corner, clock)] = [float(words[0]), float(words[1]), None]
        elif rising and (corner, clock) in found and len(words) == 2 and words[1] == "skew":
            found[(corner, clock)][2] = float(words[0])
            rising = False
    if not found or any(value[2] is None for value in found.values()):
        raise Unread(f"no clock latency and skew in {path}")
    return found


def antenna_figures(path):
    """The worst ratios of the strict antenna check, for the GDS that it read if that has not changed since."""
    if not path or not Path(path).exists():
        raise Unread(f"not run, no {path}" if path else "not run, no figures named")
    figures = json.loads(Path(path).read_text())
    gds = figures.get("gds")
    if not gds or not Path(gds).exists():
        raise Unread(f"{path} names no GDS that exists")
    if sha256(gds) != figures.get("gds_sha256"):
        raise Unread(f"{path} is older than {gds}")
    return figures


def pairs(values):
    return dict(value.split("=", 1) for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-floorplan", required=True, help="partition DEF at the floorplan, scan flops in")
    parser.add_argument("--partition", required=True, help="final partition DEF")
    parser.add_argument("--top", required=True, help="final top DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF")
    parser.add_argument("--clock-report", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--flat-clock-report", action="append", default=[], metavar="CORNER=FILE",
                        help="clock report of the flat timing, where it ran")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=FILE",
                        help="report.json of a whole run")
    parser.add_argument("--limits", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--antenna", action="append", default=[], metavar="LEVEL=FILE",
                        help="worst ratios of the strict antenna check")
    arguments = parser.parse_args()

    clock_reports, signoff_reports, limits = (pairs(arguments.clock_report), pairs(arguments.signoff),
                                              pairs(arguments.limits))
    levels = ["event_partition", "stub_finder"]
    table = Table()

    # Partition utilization at the floorplan, over the die less its row margin on every side
    target = "utilization at floorplan"
    limit = f"{UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE_PCT:.0f}%"
    try:
        sizes = lef_sizes(arguments.lef)
        die, rows, components = read_def(arguments.partition_floorplan)
        if not rows or not components:
            raise Unread(f"no rows or components in {arguments.partition_floorplan}")
        margin_x = min(x for x, y in rows) - die[0]
        margin_y = min(y for x, y in rows) - die[1]
        core = (die[2] - die[0] - 2 * margin_x) * (die[3] - die[1] - 2 * margin_y)
        unknown = sorted({master for name, master, x, y, orient in components if master not in sizes})
        if unknown:
            raise Unread(f"no LEF size of {unknown[0]}")
        area = sum(sizes[master][0] * sizes[master][1] for name, master, x, y, orient in components)
        utilization = 100 * area / core
        table.judge(target, "event_partition", limit, f"{utilization:.2f}%",
                    arguments.partition_floorplan,
                    abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT)
    except (Unread, OSError, ValueError, IndexError) as error:
        table.unread(target, "event_partition", limit, arguments.partition_floorplan, error)

    # Top outline and channels between the partitions
    try:
        partition_die = read_def(arguments.partition, masters=set())[0]
        sizes["event_partition"] = (partition_die[2] - partition_die[0], partition_die[3] - partition_die[1])
        die, rows, partitions = read_def(arguments.top, masters={"event_partition"})
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = width / height
        table.judge("outline ratio, long side south", "stub_finder",
                    f"{OUTLINE_RATIO}:1 +/- {100 * OUTLINE_TOLERANCE:.0f}%",
                    f"{ratio:.4f}:1 ({width:.2f} x {height:.2f} um)", arguments.top,
                    width > height and abs(ratio / OUTLINE_RATIO - 1) <= OUTLINE_TOLERANCE)
        if len(partitions) != 4:
            raise Unread(f"{len(partitions)} partitions in {arguments.top}, not 4")
        if any(x is None for name, master, x, y, orient in partitions):
            raise Unread(f"a partition is not placed in {arguments.top}")
        boxes = sorted((x, x + placed_size(sizes, master, orient)[0]) for name, master, x, y, orient in partitions)
        channels = [right[0] - left[1] for left, right in zip(boxes, boxes[1:])]
        table.judge("channel between partitions", "stub_finder", f"<= {CHANNEL_LIMIT_UM:.0f} um",
                    " / ".join(f"{channel:.2f}" for channel in channels) + " um", arguments.top,
                    all(0 <= channel <= CHANNEL_LIMIT_UM for channel in channels))
    except (Unread, OSError, ValueError, KeyError) as error:
        table.unread("outline ratio and channels", "stub_finder", "", arguments.top, error)

    # Static drop, the share of each level
    for level in levels:
        report = signoff_reports.get(level)
        limit = None
        try:
            limit = limit_of(limits[level], "limits", "ir_drop_pct")
            drop = signoff_figure(report, "ir_drop_pct", "ir", [f"build/{level}/", "signoff/", "constraints/"])
            table.judge("static IR drop", level, f"<= {limit}%", f"{drop:.3f}%", report, drop <= limit)
        except (Unread, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            table.unread("static IR drop", level, f"<= {limit}%" if limit else "", report, error)

    # Worst antenna ratios of the strict deck on each level's final GDS
    antenna_reports = pairs(arguments.antenna)
    for level in levels:
        path = antenna_reports.get(level)
        for kind in ("metal", "via"):
            target = f"antenna {kind} ratio, strict deck"
            try:
                figures = antenna_figures(path)
                value = figures[kind]
                bound = ANTENNA_SHARE * float(value["limit"])
                limit = f"<= {bound:g} ({100 * ANTENNA_SHARE:.0f}% of {float(value['limit']):g})"
                if value["ratio"] is None:
                    below = float(value["below"])
                    if below > bound:
                        raise Unread(f"ratios listed only from {below:g}")
                    table.judge(target, level, limit, f"below {below:g}", path, True)
                else:
                    ratio = float(value["ratio"])
                    names = value["net"].split(" or ")
                    net = names[0] + (f" or {len(names) - 1} more" if len(names) > 1 else "")
                    table.judge(target, level, limit,
                                f"{ratio:.1f} ({100 * ratio / float(value['limit']):.1f}%), {value['rule']}, {net}",
                                path, ratio <= bound)
            except (Unread, OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
                table.unread(target, level, f"<= {100 * ANTENNA_SHARE:.0f}% of the limit", path, error)

    # Clock insertion delay and skew, listed
    for level in levels:
        path = clock_reports.get(level)
        try:
            for (corner, clock), (earliest, latest, skew) in sorted(clock_latencies(path).items()):
                table.add(f"clock {clock} at {corner}", level, "listed",
                          f"insertion {earliest:.3f} to {latest:.3f} ns, skew {skew:.3f} ns", path, "listed")
        except (Unread, OSError, ValueError, TypeError) as error:
            table.unread("clock insertion and skew", level, "listed", path, error)
        if level == "stub_finder":
            for corner, path in pairs(arguments.flat_clock_report).items():
                if not Path(path).exists():
                    continue
                try:
                    for (corner, clock), (earliest, latest, skew) in sorted(clock_latencies(path, corner).items()):
                        table.add(f"clock {clock} at {corner}", "flat", "listed",
                                  f"insertion {earliest:.3f} to {latest:.3f} ns, skew {skew:.3f} ns", path, "listed")
                except (Unread, OSError, ValueError, TypeError) as error:
                    table.unread("clock insertion and skew", "flat", "listed", path, error)
        # Sign-off's own figures, where its run timed the clocks
        report = signoff_reports.get(level)
        if report and Path(report).exists() and "clocks" in json.loads(Path(report).read_text()).get("checks", {}):
            try:
                latency = signoff_figure(report, "clock_latency_ns", "clocks", [f"build/{level}/"])
                skew = signoff_figure(report, "clock_skew_ns", "clocks", [f"build/{level}/"])
                table.add("clock, sign-off", level, "listed", f"latency {latency:.3f} ns, skew {skew:.3f} ns",
                          report, "listed")
            except (Unread, ValueError, json.JSONDecodeError) as error:
                table.unread("clock, sign-off", level, "listed", report, error)

    table.print()
    failures = table.failures()
    print(f"check_targets: {failures} missed or unread" if failures else "check_targets: every target met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
