#!/usr/bin/env python3
"""Mean clock arrival at the top's registers, from sign-off's report, against the published figures."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
KEY = "clock-arrival"


class Unread(Exception):
    pass


def published_figures(entries):
    """CLOCK=SLOW,TYP,FAST in ns"""
    figures = {}
    for entry in entries:
        clock, _, values = entry.partition("=")
        numbers = values.split(",")
        if not clock or len(numbers) != len(CORNERS):
            raise Unread(f"published figure {entry!r} is not CLOCK=SLOW,TYP,FAST")
        figures[clock] = dict(zip(CORNERS, (float(number) for number in numbers)))
    return figures


def signoff_figures(path, clocks, mode):
    figures = json.loads(Path(path).read_text()).get("figures")
    if not isinstance(figures, dict):
        raise Unread(f"{path}: no figures")
    arrivals = {}
    for clock in clocks:
        for corner, library in CORNERS.items():
            name = f"clock_arrival_{clock}_{mode}_{library}_ns"
            if not isinstance(figures.get(name), (int, float)):
                raise Unread(f"{path}: no figure {name}")
            arrivals[clock, corner] = float(figures[name])
    return arrivals


def handoff_figures(path):
    """The hand-off clock report's 'registers CLOCK CORNER: N, early E, late L, mean M ns' lines"""
    arrivals = {}
    pattern = re.compile(r"^registers (\S+) (\S+): \d+, early \S+, late \S+, mean (\S+) ns$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            arrivals[match[1], match[2]] = float(match[3])
    if not arrivals:
        raise Unread(f"{path}: no register arrival lines")
    return arrivals


def pending_rows(path):
    if not path or not Path(path).exists():
        return []
    return [line.split()[0] for line in Path(path).read_text().splitlines() if line.strip()
            and not line.startswith("#")]


def plant(arguments):
    """Copy of a sign-off report with the figures that a case sets"""
    report = json.loads(Path(arguments.report).read_text())
    moved = 0
    for line in Path(arguments.case).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "set":
            name, value = words[1], float(words[2])
            if name not in report.get("figures", {}):
                raise Unread(f"{arguments.case}: no figure {name} in {arguments.report}")
            report["figures"][name] = value
            moved += 1
    if moved == 0:
        raise Unread(f"{arguments.case}: no set lines")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(report, indent=1))
    return 0


def check(arguments):
    published = published_figures(arguments.published)
    arrivals = signoff_figures(arguments.report, published, arguments.mode)
    limit = arguments.tolerance_ps / 1000.0
    lines = [f"clock arrival from {arguments.report} ({arguments.mode} mode), at most "
             f"{arguments.tolerance_ps:g} ps from the published figures"]
    failures = []
    for clock, corners in published.items():
        for corner, figure in corners.items():
            arrival = arrivals[clock, corner]
            move = arrival - figure
            lines.append(f"{clock} {corner}: {arrival:.4f} ns, published {figure:.3f} ns, {move * 1000:+.0f} ps")
            if abs(move) > limit + 1e-9:
                failures.append(f"FAIL {KEY}: {clock} {corner} {arrival:.3f} ns is {move * 1000:+.0f} ps from the "
                                f"published {figure:.3f} ns")

    if arguments.clock_report:
        handoff = handoff_figures(arguments.clock_report)
        for (clock, corner), arrival in arrivals.items():
            if (clock, corner) not in handoff:
                raise Unread(f"{arguments.clock_report}: no arrival of {clock} at {corner}")
            difference = handoff[clock, corner] - arrival
            lines.append(f"{clock} {corner}: hand-off clock report {handoff[clock, corner]:.3f} ns, "
                         f"{difference * 1000:+.1f} ps from sign-off")
            if abs(difference) > arguments.agreement_ps / 1000.0:
                failures.append(f"FAIL {KEY}: the hand-off clock report reads {clock} {corner} "
                                f"{difference * 1000:+.1f} ps from sign-off's report")

    if not failures and KEY in pending_rows(arguments.pending):
        failures.append(f"FAIL {KEY}: every figure is met, and the row still stands in {arguments.pending}")
    lines += failures
    lines.append(("FAIL" if failures else "PASS") + f" {KEY}: {len(failures)} failures")
    return lines, 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="judge a sign-off report")
    checking.add_argument("--report", required=True, help="report.json of the top's sign-off run")
    checking.add_argument("--published", action="append", required=True, help="CLOCK=SLOW,TYP,FAST in ns")
    checking.add_argument("--mode", default="func")
    checking.add_argument("--tolerance-ps", type=float, default=50.0)
    checking.add_argument("--clock-report", help="hand-off clock report of the same layout, held to sign-off")
    checking.add_argument("--agreement-ps", type=float, default=2.0)
    checking.add_argument("--pending", help="the project's pending list")
    checking.add_argument("--summary", help="file for the printed summary")
    planting = commands.add_parser("plant", help="set figures in a copy of a report")
    planting.add_argument("--case", required=True)
    planting.add_argument("--report", required=True)
    planting.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "plant":
            return plant(arguments)
        lines, status = check(arguments)
    except (Unread, OSError, ValueError, KeyError) as error:
        print(f"FAIL {KEY}: {error}")
        return 2
    text = "\n".join(lines)
    print(text)
    if arguments.summary:
        Path(arguments.summary).write_text(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
