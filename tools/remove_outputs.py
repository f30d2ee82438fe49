#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of its top module turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.DOTALL)
    if not module:
        sys.exit(f"error: module {args.top} not found in {args.netlist}")
    header, body = module.group(1), module.group(2)

    names = [name.strip() for name in header.split(",")]
    for port in args.port:
        if port not in names:
            sys.exit(f"error: {args.top} has no port {port} in its header (ANSI headers are not read)")
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.MULTILINE)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"error: no output declaration of {port} in {args.top}")
    kept = [name for name in names if name not in args.port]

    start, end = module.span()
    text = text[:start] + f"module {args.top}({', '.join(kept)});" + body + "endmodule" + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
