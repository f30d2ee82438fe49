#!/usr/bin/env python3
"""The partition's views against the copies that the top's layout stages and sign-off run read, by SHA-256."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


class Unread(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def stamp_entries(path, recorded):
    """The views that a stage stamp lists, as name and hash"""
    entries = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and len(words[0]) == 64 and Path(words[1]).parent == recorded:
            entries[Path(words[1]).name] = words[0]
    return entries


def report_entries(path, recorded):
    inputs = json.loads(Path(path).read_text()).get("inputs")
    if not isinstance(inputs, dict):
        raise Unread(f"{path}: no inputs")
    return {Path(name).name: sha for name, sha in inputs.items() if Path(name).parent == recorded}


def analyse(arguments):
    recorded = Path(arguments.recorded)
    current = {name: digest(Path(arguments.views) / name) for name in arguments.view}
    readers = [(f"layout stage {Path(stamp).name}", stamp_entries(stamp, recorded)) for stamp in arguments.stamp]
    readers.append(("sign-off run", report_entries(arguments.report, recorded)))

    for reader, entries in readers:
        if not entries:
            raise Unread(f"the {reader} lists none of the views in {recorded}")
        unknown = sorted(set(entries) - set(current))
        if unknown:
            raise Unread(f"the {reader} lists {' '.join(unknown)}, which the check was not given")
    for name in current:
        if not any(name in entries for reader, entries in readers[:-1]):
            raise Unread(f"no layout stage of the top lists {name}")
        if name not in readers[-1][1]:
            raise Unread(f"the sign-off run {arguments.report} lists no {name}")

    lines = [f"views {arguments.views}, recorded as {recorded}"]
    failures = []
    for name, sha in sorted(current.items()):
        readers_of = [(reader, entries[name]) for reader, entries in readers if name in entries]
        differ = [reader for reader, recorded_sha in readers_of if recorded_sha != sha]
        lines.append(f"view {name} {sha[:16]}: read by {len(readers_of)} ({len(readers_of) - 1} layout stages and "
                     f"sign-off), {len(differ)} of them read other content")
        for reader, recorded_sha in readers_of:
            if recorded_sha != sha:
                failures.append(f"FAIL views: {name} is {sha[:16]}, the {reader} read {recorded_sha[:16]}")
    lines += failures
    lines.append(("FAIL" if failures else "PASS") + f" views: {len(failures)} failures")
    return lines, 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views as they stand")
    parser.add_argument("--recorded", required=True, help="the views' folder as the stamps and the report name it")
    parser.add_argument("--view", action="append", required=True, help="file name of a view")
    parser.add_argument("--stamp", action="append", required=True, help="stage stamp of the top")
    parser.add_argument("--report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--summary", help="file for the printed summary")
    arguments = parser.parse_args()
    try:
        lines, status = analyse(arguments)
    except (Unread, OSError, ValueError) as error:
        print(f"FAIL views: {error}")
        return 2
    text = "\n".join(lines)
    print(text)
    if arguments.summary:
        Path(arguments.summary).write_text(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
