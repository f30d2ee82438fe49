#!/usr/bin/env python3
"""Check that every instance of a Verilog netlist or a DEF uses an approved cell."""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

VERILOG_KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "specify", "endspecify",
    "initial", "always", "function", "task", "timeunit", "timeprecision",
}


IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(IDENTIFIER + r"\s*(#\s*\(.*?\)\s*)?" + IDENTIFIER + r"\s*(\[[^\]]*\]\s*)?\(", re.DOTALL)


class AuditError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_list(path):
    return [line.split() for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")]


def verilog_instances(text):
    """Return {module: [(instance, cell)]} for every module of a structural netlist."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, flags=re.DOTALL):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise AuditError(f"module {name} has no header")
        found = []
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = INSTANCE.match(statement)
            first = re.match(r"[A-Za-z_]\w*", statement)
            if first and first.group(0) in VERILOG_KEYWORDS:
                continue
            if not head:
                raise AuditError(f"module {name}: unreadable statement: {statement[:80]!r}")
            found.append((head.group(3).lstrip("\\"), head.group(1).lstrip("\\")))
        modules[name.lstrip("\\")] = found
    if not modules:
        raise AuditError("no module found")
    return modules


def def_instances(text):
    """Return {design: [(instance, cell)]} from the COMPONENTS section of a DEF."""
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.MULTILINE)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.MULTILINE | re.DOTALL)
    if not design or not section:
        raise AuditError("no DESIGN or COMPONENTS section")
    found = [(match.group(1).replace("\\", ""), match.group(2))
             for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), flags=re.MULTILINE)]
    if len(found) != int(section.group(1)):
        raise AuditError(f"COMPONENTS declares {section.group(1)} entries, {len(found)} were read")
    return {design.group(1): found}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="Verilog netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--approved", type=Path, required=True, help="approved cells, one a line")
    parser.add_argument("--physical", type=Path, help="fill, decap, tie and antenna cells with their class")
    parser.add_argument("--macro", action="append", default=[], help="macro or hardened block master")
    args = parser.parse_args()

    approved = {words[0] for words in read_list(args.approved)}
    physical = {words[0]: words[1] for words in read_list(args.physical)} if args.physical else {}
    macros = set(args.macro)
    if not approved:
        raise AuditError(f"{args.approved} lists no cell")

    text = read_text(args.design)
    is_def = re.search(r"^\s*COMPONENTS\s+\d+", text, flags=re.MULTILINE) is not None
    modules = def_instances(text) if is_def else verilog_instances(text)

    counts = Counter()
    used_macros = Counter()
    offending = []
    for module, instances in modules.items():
        for instance, cell in instances:
            if cell in modules:
                counts["hierarchy"] += 1
            elif cell in macros:
                used_macros[cell] += 1
            elif cell in physical:
                counts[physical[cell]] += 1
            elif cell in approved:
                counts["approved"] += 1
            else:
                offending.append((module, instance, cell))
    total = sum(counts.values()) + sum(used_macros.values()) + len(offending)
    if total == 0:
        raise AuditError("no instance found")

    print(f"cell audit of {args.design} ({'DEF' if is_def else 'Verilog'}, {len(modules)} module(s))")
    print(f"  approved cells        {counts['approved']}")
    for kind in ("tie", "fill", "decap", "antenna"):
        if counts[kind]:
            print(f"  {kind + ' cells':21} {counts[kind]}")
    for cell, number in sorted(used_macros.items()):
        print(f"  macro {cell:15} {number}")
    if counts["hierarchy"]:
        print(f"  module instances      {counts['hierarchy']}")
    print(f"  not approved          {len(offending)}")
    for module, instance, cell in offending:
        print(f"    {module}: {instance} ({cell})")
    if offending:
        print("FAIL: instances outside the approved list")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, UnicodeDecodeError, AuditError) as error:
        print(f"error: audit could not run: {error}", file=sys.stderr)
        sys.exit(2)
