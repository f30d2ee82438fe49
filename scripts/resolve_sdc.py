#!/usr/bin/env python3
"""One mode's constraints as a standalone SDC file for one corner, with sign-off's reference registers named, and
the check of such a file as the timer holds it."""

import argparse
import pathlib
import re
import sys

PROJECT_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
ANY_SOURCE = re.compile(r"^\s*source\s")
MEAN_ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival::")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


class Unreadable(Exception):
    pass


def read_references(path, corner):
    """CLOCK CORNER PIN lines, the register that sign-off picked for each clock at each corner"""
    references = {}
    corners = set()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3:
            raise Unreadable(f"{path}:{number}: expected a clock, a corner and a pin, found '{line}'")
        corners.add(words[1])
        if words[1] == corner:
            references[words[0]] = words[2]
    if not references:
        raise Unreadable(f"{path}: no reference register at the {corner} corner (corners: "
                         f"{', '.join(sorted(corners)) or 'none'})")
    return references


# The project's sourced files are copied in where they are sourced. The sign-off helper's source line is dropped and
# each at_mean_arrival becomes the register that sign-off picked at this corner. Anything else that a standalone
# file cannot hold stops the script.
def resolve(path, helper, references, used, depth=0):
    if depth > 4:
        raise Unreadable(f"{path}: sourced files nest too deep")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        project = PROJECT_SOURCE.match(line)
        if project:
            sourced = path.parent / project.group(1)
            if not sourced.is_file():
                raise Unreadable(f"{path}:{number}: {sourced} does not exist")
            lines.append(f"# {sourced.name} as sourced here")
            lines.extend(resolve(sourced, helper, references, used, depth + 1))
            lines.append(f"# end of {sourced.name}")
            continue
        if ANY_SOURCE.match(line):
            if line.split()[1] != helper:
                raise Unreadable(f"{path}:{number}: cannot resolve '{line.strip()}'")
            continue

        def reference(match):
            clock = match.group(1)
            if clock not in references:
                raise Unreadable(f"{path}:{number}: no reference register for {clock}")
            used.add(clock)
            return f"[list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]"

        line = MEAN_ARRIVAL.sub(reference, line)
        code = line.split("#", 1)[0]
        if any(word in code for word in HELPER_WORDS):
            raise Unreadable(f"{path}:{number}: the helper is still called in '{line.strip()}'")
        lines.append(line)
    return lines


def write(args):
    references = read_references(args.references, args.corner)
    used = set()
    body = resolve(args.sdc, args.helper, references, used)
    unused = sorted(set(references) - used)
    if unused:
        raise Unreadable(f"{args.sdc}: no budget refers to {', '.join(unused)}")

    header = [
        f"# {args.sdc.name} standing alone for the {args.corner} corner, written by scripts/resolve_sdc.py; do not "
        "edit.",
        f"# The port budgets refer to the register that sign-off picks at this corner on {args.layout}, the one",
        "# nearest the mean clock arrival at the level's own registers:",
    ]
    header += [f"#   {clock} {pin}" for clock, pin in sorted(references.items())]
    args.out.write_text("\n".join(header + body) + "\n")
    return 0


def read_signoff(path):
    """The reference register of each clock in one sign-off session's timing facts"""
    picked = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "reference":
            if len(words) != 4:
                raise Unreadable(f"{path}:{number}: unread reference line '{line}'")
            picked[words[1]] = words[2]
        elif words[0] == "end":
            ended = True
    if not ended:
        raise Unreadable(f"{path}: the session's facts end early")
    return picked


def constraints(path):
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not any(line.startswith("create_clock") for line in lines):
        raise Unreadable(f"{path}: no create_clock, so nothing was timed")
    return lines


def referred(lines, path):
    """The reference pins of the budgets, by clock"""
    pins = {}
    for line in lines:
        reference = REFERENCE.search(line)
        if reference:
            clock = CLOCK.search(line)
            if not clock:
                raise Unreadable(f"{path}: a reference pin without a clock in '{line}'")
            pins.setdefault(clock.group(1), set()).add(reference.group(1))
    return pins


# The standalone file must be timed as the original, but for the registers that its budgets count from, which must
# be sign-off's at this corner. Once the budgets of both are pointed at sign-off's registers, every line must be the
# same.
def check(args):
    label = args.label
    picked = read_signoff(args.facts)
    original = constraints(args.original)
    standalone = constraints(args.standalone)
    original_pins = referred(original, args.original)
    standalone_pins = referred(standalone, args.standalone)
    failures = []
    lines = []
    for clock in sorted(set(original_pins) | set(standalone_pins)):
        wanted = picked.get(clock)
        named = standalone_pins.get(clock, set())
        if wanted is None:
            failures.append(f"{label} {clock}: sign-off picked no reference register, the budgets name "
                            f"{', '.join(sorted(named)) or 'none'}")
        elif named != {wanted}:
            failures.append(f"{label} {clock}: the budgets count from {', '.join(sorted(named)) or 'no register'}, "
                            f"sign-off picked {wanted} at this corner")
        else:
            lines.append(f"{label} {clock}: the budgets count from {wanted}, sign-off's register at this corner")
        if len(original_pins.get(clock, set())) > 1:
            failures.append(f"{label} {clock}: the original budgets count from "
                            f"{len(original_pins[clock])} registers")

    def pointed(line):
        clock = CLOCK.search(line)
        if REFERENCE.search(line) and clock and clock.group(1) in picked:
            return REFERENCE.sub(lambda _: f"-reference_pin [get_pins {{{picked[clock.group(1)]}}}]", line)
        return line

    expected = [pointed(line) for line in original]
    differ = [(number, want, have) for number, (want, have) in enumerate(zip(expected, map(pointed, standalone)), 1)
              if want != have]
    if len(expected) != len(standalone):
        failures.append(f"{label}: the standalone constraints hold {len(standalone)} lines, the original "
                        f"{len(expected)}")
    for number, want, have in differ[:5]:
        failures.append(f"{label}: line {number} of the standalone constraints reads '{have}', the original "
                        f"'{want}'")
    if len(differ) > 5:
        failures.append(f"{label}: {len(differ) - 5} more lines differ")

    lines += [f"FAIL handoff sdc {failure}" for failure in failures]
    if failures:
        lines.append(f"FAIL handoff sdc {label}: {len(failures)} failures")
    else:
        budgets = sum(1 for line in standalone if REFERENCE.search(line))
        lines.append(f"PASS handoff sdc {label}: {budgets} budgets count from sign-off's registers and "
                     f"{len(standalone)} lines are timed as the original")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="the standalone file of one mode and corner")
    writer.add_argument("--sdc", type=pathlib.Path, required=True, help="mode SDC of the level")
    writer.add_argument("--helper", required=True, help="path of the sign-off helper as the SDC sources it")
    writer.add_argument("--references", type=pathlib.Path, required=True, help="CLOCK CORNER PIN lines")
    writer.add_argument("--corner", required=True)
    writer.add_argument("--layout", required=True, help="routed layout the registers belong to, for the header")
    writer.add_argument("--out", type=pathlib.Path, required=True)
    checker = commands.add_parser("check", help="a standalone file as timed against the original as timed")
    checker.add_argument("--original", type=pathlib.Path, required=True, help="constraints of the original as timed")
    checker.add_argument("--standalone", type=pathlib.Path, required=True,
                         help="constraints of the standalone file as timed")
    checker.add_argument("--facts", type=pathlib.Path, required=True,
                         help="sign-off's timing facts of the same mode and corner (sta.tsv)")
    checker.add_argument("--label", required=True, help="level, mode and corner, for the messages")
    args = parser.parse_args()
    try:
        return write(args) if args.command == "write" else check(args)
    except (Unreadable, OSError) as error:
        print(f"FAIL handoff sdc: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
