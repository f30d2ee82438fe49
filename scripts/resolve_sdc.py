#!/usr/bin/env python3
"""One mode's constraints as a standalone SDC file, with the port budgets' reference registers named."""

import argparse
import pathlib
import re
import sys

PROJECT_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
ANY_SOURCE = re.compile(r"^\s*source\s")
MEAN_ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival::")


def read_references(path):
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            sys.exit(f"{path}:{number}: expected a clock and a pin, found '{line}'")
        references[words[0]] = words[1]
    return references


# The project's sourced files are copied in where they are sourced. The sign-off helper's source line is dropped and
# each at_mean_arrival becomes the register that the routed layout gave. Anything else that a standalone file cannot
# hold stops the script.
def resolve(path, helper, references, used, depth=0):
    if depth > 4:
        sys.exit(f"{path}: sourced files nest too deep")
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        project = PROJECT_SOURCE.match(line)
        if project:
            sourced = path.parent / project.group(1)
            if not sourced.is_file():
                sys.exit(f"{path}:{number}: {sourced} does not exist")
            lines.append(f"# {sourced.name} as sourced here")
            lines.extend(resolve(sourced, helper, references, used, depth + 1))
            lines.append(f"# end of {sourced.name}")
            continue
        if ANY_SOURCE.match(line):
            if line.split()[1] != helper:
                sys.exit(f"{path}:{number}: cannot resolve '{line.strip()}'")
            continue

        def reference(match):
            clock = match.group(1)
            if clock not in references:
                sys.exit(f"{path}:{number}: no reference register for {clock}")
            used.add(clock)
            return f"[list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]"

        line = MEAN_ARRIVAL.sub(reference, line)
        code = line.split("#", 1)[0]
        if any(word in code for word in HELPER_WORDS):
            sys.exit(f"{path}:{number}: the helper is still called in '{line.strip()}'")
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", type=pathlib.Path, required=True, help="mode SDC of the level")
    parser.add_argument("--helper", required=True, help="path of the sign-off helper as the SDC sources it")
    parser.add_argument("--references", type=pathlib.Path, required=True, help="CLOCK PIN lines")
    parser.add_argument("--layout", required=True, help="routed layout the registers belong to, for the header")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    references = read_references(args.references)
    used = set()
    body = resolve(args.sdc, args.helper, references, used)
    unused = sorted(set(references) - used)
    if unused:
        sys.exit(f"{args.sdc}: no budget refers to {', '.join(unused)}")

    header = [
        f"# {args.sdc.name} standing alone, written by scripts/resolve_sdc.py; do not edit.",
        "# The port budgets refer to the register nearest the mean clock arrival at the slow, typical and fast",
        f"# corners of {args.layout}:",
    ]
    header += [f"#   {clock} {pin}" for clock, pin in sorted(references.items())]
    args.out.write_text("\n".join(header + body) + "\n")


if __name__ == "__main__":
    main()
