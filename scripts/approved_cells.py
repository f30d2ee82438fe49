#!/usr/bin/env python3
"""Derive the approved standard-cell list from the installed Liberty file."""

import argparse
import re
import sys
from pathlib import Path

# Cell families that the qualification excludes. The rule below finds them from the Liberty contents; this table
# only cross-checks the rule, so a new library release that moves a cell across the line stops the build.
EXCLUDED_FAMILIES = {
    "and4": "four inputs",
    "nand4": "four inputs",
    "nor4": "four inputs",
    "or4": "four inputs",
    "a22oi": "four inputs",
    "a221oi": "2-2-1 AOI",
    "mux4": "six inputs",
    "dlhq": "latch",
    "dlhr": "latch",
    "dlhrq": "latch",
    "dllr": "latch",
    "dllrq": "latch",
    "ebufn": "three-state driver",
    "einvn": "three-state driver",
    "sighold": "bus holder",
    "buf_16": "drive 16",
    "inv_16": "drive 16",
}

CELL_PREFIX = "sg13g2_"

TOKEN = re.compile(
    r"""
    (?P<space>\s+|\\\n)
    |(?P<comment>/\*.*?\*/|//[^\n]*)
    |(?P<string>"(?:[^"\\]|\\.)*")
    |(?P<punct>[{}();:,])
    |(?P<word>[^\s{}();:,"]+)
    """,
    re.VERBOSE | re.DOTALL,
)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable Liberty text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "string":
            value = value[1:-1]
        yield kind, value


def parse(text):
    """Return the top group of a Liberty file, with simple attributes and nested groups only."""
    stream = list(tokens(text))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(stream) or stream[index][1] != value:
            found = stream[index][1] if index < len(stream) else "end of file"
            raise ValueError(f"Liberty syntax: expected {value!r}, found {found!r}")
        index += 1

    def statement(parent):
        nonlocal index
        name = stream[index][1]
        index += 1
        if stream[index][1] == ":":
            index += 1
            words = []
            while stream[index][1] != ";":
                words.append(stream[index][1])
                index += 1
            index += 1
            parent.attributes[name] = " ".join(words)
            return
        expect("(")
        args = []
        while stream[index][1] != ")":
            if stream[index][1] != ",":
                args.append(stream[index][1])
            index += 1
        index += 1
        if index < len(stream) and stream[index][1] == "{":
            index += 1
            group = Group(name, args)
            while stream[index][1] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        elif index < len(stream) and stream[index][1] == ";":
            index += 1

    root = Group("root", [])
    while index < len(stream):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError("expected exactly one library group")
    return libraries[0]


def pins_of(cell):
    found = []
    for kind in ("pin", "bus", "bundle"):
        for group in cell.children(kind):
            found.append(group)
            found.extend(group.children("pin"))
    return found


def classify(cell):
    """Return (reason for exclusion or None, physical class or None) for one cell group."""
    name = cell.args[0]
    pins = pins_of(cell)
    inputs = [pin for pin in pins if pin.attributes.get("direction") == "input"]
    outputs = [pin for pin in pins if pin.attributes.get("direction") in ("output", "inout")]
    sequential = any(cell.children(kind) for kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"))
    clock_gate = "clock_gating_integrated_cell" in cell.attributes

    physical = None
    if cell.attributes.get("is_filler_cell") == "true":
        physical = "fill"
    elif cell.attributes.get("is_decap_cell") == "true":
        physical = "decap"
    elif outputs and all(pin.attributes.get("function") in ("0", "1") for pin in outputs) and not inputs:
        physical = "tie"
    elif not outputs and inputs and not sequential:
        physical = "antenna"

    if re.search(r"_16$", name):
        return "drive 16", physical
    if any(pin.attributes.get("driver_type") == "bus_hold" for pin in pins):
        return "bus holder", physical
    if any("three_state" in pin.attributes for pin in pins):
        return "three-state driver", physical
    if (cell.children("latch") or cell.children("latch_bank")) and not clock_gate:
        return "latch", physical
    if not sequential and outputs and len(inputs) >= 4:
        return f"combinational, {len(inputs)} inputs", physical
    return None, physical


def family_of(name):
    for family in EXCLUDED_FAMILIES:
        if re.fullmatch(re.escape(CELL_PREFIX + family) + r"(_\d+)?", name):
            return family
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("outdir", type=Path)
    args = parser.parse_args()

    library = parse(args.liberty.read_text())
    cells = library.children("cell")
    if not cells:
        raise ValueError(f"no cells in {args.liberty}")

    approved, excluded, physical = [], {}, {}
    for cell in cells:
        name = cell.args[0]
        reason, kind = classify(cell)
        if kind:
            physical[name] = kind
        if reason:
            excluded[name] = reason
        else:
            approved.append(name)

    # Rule against the qualification's names
    faults = []
    for name, reason in sorted(excluded.items()):
        if family_of(name) is None:
            faults.append(f"{name} is excluded by the rule ({reason}) but is not a listed family")
    for name in approved:
        family = family_of(name)
        if family:
            faults.append(f"{name} belongs to the excluded family {family} but passes the rule")
    for family in EXCLUDED_FAMILIES:
        if not any(family_of(name) == family for name in excluded):
            faults.append(f"no cell of the excluded family {family} was found by the rule")
    if faults:
        for fault in faults:
            print(f"error: {fault}", file=sys.stderr)
        sys.exit(1)

    args.outdir.mkdir(parents=True, exist_ok=True)
    (args.outdir / "approved.txt").write_text("".join(f"{name}\n" for name in sorted(approved)))
    (args.outdir / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(excluded)))
    (args.outdir / "physical.txt").write_text("".join(f"{name} {kind}\n" for name, kind in sorted(physical.items())))

    print(f"{args.liberty.name}: {len(cells)} cells, {len(approved)} approved, {len(excluded)} excluded")
    for name, reason in sorted(excluded.items()):
        print(f"  excluded {name:20} {reason}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError) as error:
        print(f"error: cannot read the library: {error}", file=sys.stderr)
        sys.exit(2)
