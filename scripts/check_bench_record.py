#!/usr/bin/env python3
"""The bench record (tb/bench_runs.toml) against the design files, the sign-off power settings and the bench."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

BENCH_KEYS = ("top", "files", "plusargs", "seconds", "instance")
WINDOW_KEYS = ("from", "middle", "to")


class Unread(Exception):
    pass


class Sources:
    """Files by their project path, with a copy read in place of any file named in --replace"""

    def __init__(self, root, replacements):
        self.root = Path(root)
        self.replacements = {}
        for entry in replacements:
            original, separator, copy = entry.partition("=")
            if not separator or not original or not copy:
                raise Unread(f"--replace {entry}: expected ORIGINAL=COPY")
            self.replacements[original] = Path(copy)

    def path(self, name):
        return self.replacements.get(name, self.root / name)

    def text(self, name):
        try:
            return self.path(name).read_text()
        except OSError as error:
            raise Unread(f"{name}: cannot be read ({error.strerror})")

    def json(self, name):
        try:
            return json.loads(self.text(name))
        except json.JSONDecodeError as error:
            raise Unread(f"{name}: not JSON ({error})")

    def toml(self, name):
        try:
            return tomllib.loads(self.text(name))
        except tomllib.TOMLDecodeError as error:
            raise Unread(f"{name}: not TOML ({error})")


def substitute(value, variables, where):
    def lookup(match):
        name = match.group(1) or match.group(2)
        if name not in variables:
            raise Unread(f"{where}: ${name} is not in [vars]")
        return str(variables[name])

    return re.sub(r"\$\{(\w+)\}|\$(\w+)", lookup, value)


def power_settings(sources, name):
    """The [power] table of a sign-off configuration and its included files, with [vars] at their defaults"""
    top = sources.toml(name)
    variables = dict(top.get("vars", {}))
    includes = top.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    power = {}
    for source, table in [(name, top)] + [
        (included, sources.toml(substitute(included, variables, name))) for included in includes
    ]:
        for key, value in table.get("power", {}).items():
            if key in power:
                raise Unread(f"{source}: [power] {key} is set twice")
            power[key] = substitute(value, variables, source) if isinstance(value, str) else value
    return power


def difference(found, recorded):
    if isinstance(found, list) and isinstance(recorded, list):
        lacks = [item for item in recorded if item not in found]
        adds = [item for item in found if item not in recorded]
        parts = [f"lacks {json.dumps(item)}" for item in lacks] + [f"adds {json.dumps(item)}" for item in adds]
        return ", ".join(parts) if parts else "lists the recorded entries in another order"
    return f"is {json.dumps(found)}, the record has {json.dumps(recorded)}"


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def workload_run(plusargs):
    """The run that sign-off's power check takes when no workload is set"""
    for entry in plusargs:
        if "workload" in run_name(entry):
            return entry
    return plusargs[0] if plusargs else None


def printed_figures(text):
    """FIGURE names printed with a literal name inside the workload test's report"""
    match = re.search(r"^\s*task automatic report_workload\(\);(.*?)^\s*endtask", text, re.S | re.M)
    if not match:
        raise Unread("the bench has no task report_workload")
    return set(re.findall(r'\$display\(\s*"FIGURE ([A-Za-z_]\w*) ', match.group(1)))


def check(sources, record_name):
    record = sources.toml(record_name)
    faults = []
    benches = record.get("bench")
    power = record.get("power")
    if not isinstance(benches, list) or not benches or not isinstance(power, dict):
        raise Unread(f"{record_name}: needs [[bench]] entries and a [power] table")

    # Runs as each design file lists them
    for entry in benches:
        if "design" not in entry:
            raise Unread(f"{record_name}: a [[bench]] entry names no design file")
        design = entry["design"]
        bench = sources.json(design).get("bench")
        if not isinstance(bench, dict):
            faults.append(f"{design}: has no bench")
            continue
        for key in BENCH_KEYS:
            if entry.get(key) != bench.get(key):
                faults.append(f"{design}: bench {key} {difference(bench.get(key), entry.get(key))}")
        unknown = set(entry) - set(BENCH_KEYS) - {"design"}
        if unknown:
            raise Unread(f"{record_name}: unknown keys {sorted(unknown)} in the entry of {design}")

    # The workload run and the windows in it
    workload = power.get("workload")
    windows = {window.get("name"): window for window in power.get("window", [])}
    chosen = power.get("signoff_window")
    if not workload or not windows or chosen not in windows:
        raise Unread(f"{record_name}: [power] needs workload, windows and a signoff_window among them")
    for window in windows.values():
        for key in WINDOW_KEYS:
            if not isinstance(window.get(key), str):
                raise Unread(f"{record_name}: window {window.get('name')} has no {key} figure")
    for entry in benches:
        listed = sources.json(entry["design"]).get("bench", {}).get("plusargs") or []
        if workload_run(listed) != workload:
            faults.append(f"{entry['design']}: sign-off's workload run is {workload_run(listed)}, the record has "
                          f"{workload}")

    # Sign-off's window in each configuration
    signoff_window = windows[chosen]
    for name in power.get("configurations", []):
        settings = power_settings(sources, name)
        if "workload" in settings and settings["workload"] not in (workload, run_name(workload)):
            faults.append(f"{name}: [power] workload is {settings['workload']}, the record has {workload}")
        for key, bound in (("from_ns", "from"), ("to_ns", "to")):
            if settings.get(key) != signoff_window[bound]:
                faults.append(f"{name}: [power] {key} is {settings.get(key)}, the record's {chosen} window "
                              f"has {signoff_window[bound]}")
    if not power.get("configurations"):
        raise Unread(f"{record_name}: [power] lists no configurations")

    # Every window's figures printed by the workload test
    bench_files = {path for entry in benches for path in entry.get("files", []) if path.endswith("_tb.sv")}
    if not bench_files:
        raise Unread(f"{record_name}: no bench file ending in _tb.sv")
    for bench_file in sorted(bench_files):
        printed = printed_figures(sources.text(bench_file))
        for window in windows.values():
            for key in WINDOW_KEYS:
                if window[key] not in printed:
                    faults.append(f"{bench_file}: window {window['name']}: FIGURE {window[key]} is not printed "
                                  f"by the workload test")
    return faults, len(benches), len(windows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".")
    parser.add_argument("--record", default="tb/bench_runs.toml")
    parser.add_argument("--replace", action="append", default=[], metavar="ORIGINAL=COPY",
                        help="read COPY where the record or a configuration names ORIGINAL")
    arguments = parser.parse_args()
    try:
        sources = Sources(arguments.root, arguments.replace)
        faults, benches, windows = check(sources, arguments.record)
    except Unread as error:
        print(f"check-bench-record: FAIL: {error}")
        return 1
    for fault in faults:
        print(f"check-bench-record: {fault}")
    if faults:
        print(f"check-bench-record: FAIL: {len(faults)} against {arguments.record}")
        return 1
    print(f"check-bench-record: PASS: {benches} design files and {windows} power windows as recorded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
