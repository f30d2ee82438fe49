#!/usr/bin/env python3
"""Copy of a stitched netlist in which one scan flop is bypassed, as a case's chain and position say."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
from scan_lengths import ChainError, read_chains  # noqa: E402


def case_values(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"(chain|position):\s*(\d+)\s*$", line)
        if match:
            values[match.group(1)] = int(match.group(2))
    if set(values) != {"chain", "position"}:
        raise ChainError(f"{path} needs a chain: and a position: line")
    return values["chain"], values["position"]


def instance_pattern(name):
    """An instance of a netlist by its name as the chain list gives it, escaped or plain."""
    plain = re.escape(name)
    return re.compile(r"(?:\\" + plain + r" |\b" + plain + r"\s)\s*\((.*?)\);", re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        chain, position = case_values(arguments.case)
        members = read_chains(arguments.chains)[chain][1]
        if not 2 <= position <= len(members):
            raise ChainError(f"chain {chain} has no flop {position} with one before it")
        text = Path(arguments.netlist).read_text()

        # The flop at the position takes the scan data of the one before it, which drops out of the chain
        pins = {}
        for name in members[position - 2:position]:
            match = instance_pattern(name).search(text)
            scan_data = match and re.search(r"\.SCD\((.*?)\)", match.group(1))
            if not scan_data:
                raise ChainError(f"{name} has no scan data pin in {arguments.netlist}")
            pins[name] = (match, scan_data)
        bypassed, target = members[position - 2], members[position - 1]
        match, scan_data = pins[target]
        start = match.start(1) + scan_data.start(1)
        end = match.start(1) + scan_data.end(1)
        text = text[:start] + pins[bypassed][1].group(1) + text[end:]
    except (ChainError, KeyError, OSError) as error:
        print(f"plant_scan_skip: {error}", file=sys.stderr)
        return 1

    Path(arguments.out).write_text(text)
    print(f"chain {chain}: {bypassed} bypassed, {target} shifts from {pins[bypassed][1].group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
