#!/usr/bin/env python3
"""Scan chain lengths of a stitched level from the layout's chain list, each flop on exactly one chain."""

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*(sg13g2_s?dfr\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


class ChainError(Exception):
    pass


def read_chains(path):
    """Return {index: (clock, members, through)} from a chain list, whose chain lines give the flop count."""
    chains = {}
    counts = {}
    index = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("chain "):
            words = line.split()
            if len(words) not in (4, 6):
                raise ChainError(f"{path}:{number}: unreadable chain line: {line!r}")
            index = int(words[1])
            if index in chains:
                raise ChainError(f"{path}:{number}: chain {index} is listed twice")
            through = (words[4], int(words[5])) if len(words) == 6 else None
            chains[index] = (words[2], [], through)
            counts[index] = int(words[3])
        elif line.startswith("  ") and index is not None:
            chains[index][1].append(line.strip().replace("\\", ""))
        else:
            raise ChainError(f"{path}:{number}: unreadable line: {line!r}")
    for index, count in counts.items():
        if count != len(chains[index][1]):
            raise ChainError(f"{path}: chain {index} claims {count} flops and lists {len(chains[index][1])}")
    return chains


def netlist_flops(path):
    return {name.lstrip("\\") for cell, name in FLOP.findall(Path(path).read_text())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--netlist", required=True, help="the level's stitched netlist")
    parser.add_argument("--block-chains", help="chain list of the partition that chains pass first")
    parser.add_argument("--out", required=True, help="plusargs file to write")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        if not chains:
            raise ChainError(f"{arguments.chains} lists no chain")
        if sorted(chains) != list(range(len(chains))):
            raise ChainError(f"{arguments.chains}: chains {sorted(chains)} are not numbered from 0")

        # Every flop on one chain
        listed = {}
        for index, (clock, members, through) in chains.items():
            for name in members:
                if name in listed:
                    raise ChainError(f"{name} is on chains {listed[name]} and {index}")
                listed[name] = index
        flops = netlist_flops(arguments.netlist)
        if not flops:
            raise ChainError(f"{arguments.netlist} has no flip-flop")
        missing = sorted(flops - listed.keys())
        unknown = sorted(listed.keys() - flops)
        if missing:
            raise ChainError(f"{len(missing)} flops of the netlist are on no chain, the first {missing[0]}")
        if unknown:
            raise ChainError(f"{len(unknown)} listed flops are not in the netlist, the first {unknown[0]}")

        block = read_chains(arguments.block_chains) if arguments.block_chains else {}
        lines = []
        for index in sorted(chains):
            clock, members, through = chains[index]
            length = len(members)
            if through:
                if through[1] not in block:
                    raise ChainError(f"chain {index} passes {through[0]} chain {through[1]}, which no block list has")
                length += len(block[through[1]][1])
            if length == 0:
                raise ChainError(f"chain {index} has no flop")
            lines.append(f"+length{index}={length}")
            print(f"chain {index}: {clock}, {length} flops"
                  + (f" ({len(members)} after {through[0]} chain {through[1]})" if through else ""))
    except (ChainError, OSError, ValueError) as error:
        print(f"scan_lengths: {error}", file=sys.stderr)
        return 1

    print(f"{len(flops)} flops of the netlist, each on one chain")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
