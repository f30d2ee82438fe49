#!/usr/bin/env python3
"""Power targets of both levels over the paired window runs, judged at the upper edge of the clock tree's band."""

import argparse
import hashlib
import json
import re
import shutil
import sys
import textwrap
import tomllib
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro"]
COUNTED_NOTE = re.compile(r"^each (\S+) counts with the ([\d.]+) mW of its own run$")
TOTAL_ITEM = re.compile(r"mW on the run (\S+), mode (\S+), corner (\S+)$")
WINDOW_TOLERANCE_NS = 0.001
TARGET_TOLERANCE_MW = 0.0005
BAND_TIE_MW = 0.0015


class Unread(Exception):
    pass


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")


def same_path(first, second):
    return Path(first).resolve() == Path(second).resolve()


# Targets

def read_goals(path):
    """The level's name and the bound on power_mw that its sign-off configuration sets"""
    try:
        config = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Unread(f"{path}: {error}")
    bounds = [goal for goal in config.get("goal", []) if goal.get("figure") == "power_mw"]
    if len(bounds) != 1 or not isinstance(bounds[0].get("max"), (int, float)):
        raise Unread(f"{path}: not exactly one [[goal]] with a max on power_mw")
    return config.get("name", Path(path).stem), float(bounds[0]["max"])


def read_targets(options):
    targets = {}
    for path in options.goals:
        level, bound = read_goals(path)
        targets[(level, "sustained")] = bound
    for entry in options.target:
        match = re.match(r"^(\w+):(\w+)=([\d.]+)$", entry)
        if not match:
            raise Unread(f"--target {entry}: not LEVEL:WINDOW=MW")
        key = (match.group(1), match.group(2))
        if key in targets:
            raise Unread(f"--target {entry}: {key[0]} {key[1]} has its target already")
        targets[key] = float(match.group(3))
    for level in (options.partition, options.top):
        for window in options.windows:
            if (level, window) not in targets:
                raise Unread(f"no target for {level} {window}")
    return targets


# Runs

class Run:
    def __init__(self, folder, window):
        self.folder = Path(folder)
        self.window = window
        self.report_path = self.folder / "report.json"
        try:
            report = json.loads(read_text(self.report_path))
            self.top = report["top"]
            self.figures = report["figures"]
            power = report["checks"]["power"]
            self.notes = power.get("notes", [])
            self.inputs = report.get("inputs", {})
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            raise Unread(f"{self.report_path}: no power check ({error})")
        if power.get("status") != "pass":
            raise Unread(f"{self.report_path}: the power check ended with {power.get('status')}")
        for name in ["power_mw"] + [f"{group}_power_mw" for group in GROUPS]:
            if not isinstance(self.figures.get(name), (int, float)):
                raise Unread(f"{self.report_path}: no figure {name}")
        self.power_mw = float(self.figures["power_mw"])
        self.hash = digest(self.report_path)
        self.conditions = None
        for item in power.get("items", []):
            if item.get("name") == "total":
                match = TOTAL_ITEM.search(item.get("text", ""))
                if not match:
                    raise Unread(f"{self.report_path}: unread total item {item.get('text')!r}")
                self.conditions = match.groups()
        if not self.conditions:
            raise Unread(f"{self.report_path}: no total item in the power check")
        self.span = self.read_window()

    def read_window(self):
        """The span that the activity covers, and the bench's figures of the window that it should be"""
        command = read_text(self.folder / "activity" / "run.log.cmd")
        ends = [re.search(rf"\+so_{end}_ns=(\S+)", command) for end in ("from", "to")]
        if not all(ends):
            raise Unread(f"{self.folder}/activity/run.log.cmd: no +so_from_ns and +so_to_ns")
        figures = {}
        for line in read_text(self.folder / "activity" / "run.log").splitlines():
            match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = match.group(2)
        bench = []
        for end in ("from", "to"):
            name = f"power_{self.window}_{end}_ns"
            if name not in figures:
                raise Unread(f"{self.folder}/activity/run.log: no FIGURE {name}")
            bench.append(figures[name])
        try:
            return [float(end.group(1)) for end in ends], [float(value) for value in bench]
        except ValueError:
            raise Unread(f"{self.folder}/activity: a window end that is not a number")

    def faults(self, level):
        found = []
        test, mode, corner = self.conditions
        if mode != "func" or not corner.startswith("typ"):
            found.append(f"FAIL {level} {self.window}: mode {mode}, corner {corner}, not func at the typical corner")
        counted, bench = self.span
        if any(abs(a - b) > WINDOW_TOLERANCE_NS for a, b in zip(counted, bench)):
            found.append(f"FAIL {level} {self.window}: the activity covers {counted[0]} to {counted[1]} ns, the "
                         f"{self.window} window is {bench[0]} to {bench[1]} ns")
        return found


def partition_count(run, cell):
    path = run.folder / "power" / "instances.tsv"
    count = 0
    for line in read_text(path).splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) > 1 and fields[1] == cell:
            count += 1
    if not count:
        raise Unread(f"{path}: no instance of {cell}")
    return count


def pairing(top, partition, others):
    """Faults of the top run's pairing: the partition run that its report names, by path and content"""
    named = {path: sha for path, sha in top.inputs.items() if path.endswith("report.json")}
    where = f"{top.folder}/report.json"
    if len(named) != 1:
        return [f"FAIL {top.top} {top.window}: {where} names {len(named)} partition runs, not one"], None
    path, sha = next(iter(named.items()))
    if sha != partition.hash:
        for other in others:
            if other.hash == sha:
                return [f"FAIL {top.top} {top.window}: counted {path}, the {other.window} window's partition run, "
                        f"not {partition.report_path}"], path
        if same_path(path, partition.report_path):
            return [f"FAIL {top.top} {top.window}: {path} changed after the top's run read it"], path
        return [f"FAIL {top.top} {top.window}: counted {path} ({sha[:12]}), not {partition.report_path} "
                f"({partition.hash[:12]})"], path
    counted = [COUNTED_NOTE.match(note) for note in top.notes]
    counted = [match for match in counted if match and match.group(1) == partition.top]
    if not counted:
        return [f"FAIL {top.top} {top.window}: the run names {path} but counted the partitions from their "
                f"Liberty view (no note of their own run's power)"], path
    figure = counted[0].group(2)
    digits = len(figure.partition(".")[2])
    if abs(float(figure) - partition.power_mw) > 0.5 * 10 ** -digits + 1e-4:
        return [f"FAIL {top.top} {top.window}: counted {figure} mW a partition, the partition run gives "
                f"{partition.power_mw:.3f} mW"], path
    return [], path


def read_pairs(folder, windows, partition, top):
    runs = {}
    for window in windows:
        for level in (partition, top):
            run = Run(Path(folder) / window / level, window)
            if run.top != level:
                raise Unread(f"{run.report_path}: a run of {run.top}, not {level}")
            runs[(level, window)] = run
    return runs


# Scatter bands

def band_rows(path, first_heading):
    """The rows of the table in band.txt whose heading line starts with first_heading, by their label"""
    lines = read_text(path).splitlines()
    for index, line in enumerate(lines):
        if line.split()[:len(first_heading)] == first_heading:
            rows = {}
            for row in lines[index + 2:]:
                if row.startswith("="):
                    return rows
                match = re.match(r"^(.*?\(\w+\))\s+(.*)$", row)
                if match:
                    rows[match.group(1)] = match.group(2).split()
            raise Unread(f"{path}: the table {' '.join(first_heading)} does not end")
    raise Unread(f"{path}: no table {' '.join(first_heading)}")


class Band:
    def __init__(self, path):
        self.path = Path(path)
        band = band_rows(path, ["Figure", "Unmoved", "Min", "Max"])
        offset = band_rows(path, ["Figure", "Estimate", "Routed", "Sign-off"])
        try:
            self.unmoved, self.low, self.high = (float(value) for value in band["Clock power (mW)"][:3])
            self.signoff_total = float(offset["Total power (mW)"][2])
        except (KeyError, IndexError, ValueError):
            raise Unread(f"{path}: no clock power band or sign-off total")
        if not self.low <= self.unmoved <= self.high:
            raise Unread(f"{path}: the unmoved tree's {self.unmoved} mW lies outside the band")

    @property
    def distance(self):
        return self.high - self.unmoved


# Check

def check(options):
    targets = read_targets(options)
    runs = read_pairs(options.pairs, options.windows, options.partition, options.top)
    bands = {}
    for entry in options.band:
        level, separator, path = entry.partition("=")
        if not separator:
            raise Unread(f"--band {entry}: not LEVEL=FILE")
        bands[level] = Band(path)
    for level in (options.partition, options.top):
        if level not in bands:
            raise Unread(f"no band for {level}")
        if "sustained" not in options.windows:
            raise Unread("the bands are tied to the sustained pair, which is not among the windows")
        sustained = runs[(level, "sustained")]
        if abs(bands[level].signoff_total - sustained.power_mw) > BAND_TIE_MW:
            raise Unread(f"{bands[level].path}: measured against a sign-off total of {bands[level].signoff_total:.3f} "
                         f"mW, the sustained run gives {sustained.power_mw:.3f} mW, so the band is of another layout "
                         f"or activity")
    pending = read_pending(options.pending)

    faults = []
    rows = []
    partition_runs = [runs[(options.partition, window)] for window in options.windows]
    for window in options.windows:
        partition = runs[(options.partition, window)]
        top = runs[(options.top, window)]
        found, named = pairing(top, partition, [run for run in partition_runs if run is not partition])
        count = partition_count(top, partition.top)
        top_distance = bands[options.top].distance + count * bands[options.partition].distance
        for level, run, distance, counted, run_faults in (
                (options.partition, partition, bands[options.partition].distance, "",
                 partition.faults(options.partition)),
                (options.top, top, top_distance, named or "none", top.faults(options.top) + found)):
            judged = run.power_mw + distance
            target = targets[(level, window)]
            key = f"power-{level}-{window}"
            missed = judged > target + TARGET_TOLERANCE_MW
            faults += run_faults
            result = "pass"
            if missed and key in pending:
                if f"{judged:.2f} mW" in pending.pop(key):
                    result = "open"
                else:
                    faults.append(f"FAIL {level} {window}: judged {judged:.3f} mW, which the row {key} of "
                                  f"{options.pending} does not give ({judged:.2f} mW)")
                    result = "miss"
            elif missed:
                faults.append(f"FAIL {level} {window}: judged {judged:.3f} mW against {target:.3f} mW "
                              f"({run.power_mw:.3f} mW and {distance:.3f} mW to the band's upper edge)")
                result = "miss"
            elif key in pending:
                pending.pop(key)
                faults.append(f"FAIL {level} {window}: judged {judged:.3f} mW meets {target:.3f} mW, so the row {key} "
                              f"must leave {options.pending}")
            if run_faults:
                result = "fail"
            rows.append([level, window, f"{run.power_mw:.3f}", f"{distance:.3f}", f"{judged:.3f}", f"{target:.3f}",
                         result, counted])
    for key in pending:
        faults.append(f"FAIL {options.pending}: the row {key} names no level and window of the check")

    lines = [f"Bands: {options.partition} {bands[options.partition].unmoved:.3f} mW in a band of "
             f"{bands[options.partition].low:.3f} to {bands[options.partition].high:.3f} mW, {options.top} "
             f"{bands[options.top].unmoved:.3f} mW in {bands[options.top].low:.3f} to {bands[options.top].high:.3f} mW",
             "", rst_table(["Level", "Window", "Run (mW)", "To band edge (mW)", "Judged (mW)", "Target (mW)",
                            "Result", "Partition run counted"], rows), ""]
    opened = sum(1 for row in rows if row[6] == "open")
    verdict = "FAIL" if faults else ("OPEN" if opened else "PASS")
    lines += faults
    lines.append(f"power targets: {verdict}, {sum(1 for row in rows if row[6] == 'pass')} of {len(rows)} met, "
                 f"{opened} open in {options.pending}, {len(faults)} failures")
    return lines, 1 if faults else 0


def read_pending(path):
    rows = {}
    for line in read_text(path).splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("power-") and ":" not in words[0]:
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def rst_table(header, rows, second=None):
    headings = [header] + ([second] if second else [])
    widths = [max(len(str(cell)) for cell in column) for column in zip(*headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule] + [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in headings]
    lines.append(rule)
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


# Before and after

def spares_mw(folder, run):
    path = Path(folder) / "groups.csv"
    rows = {line.split(",")[0]: line.split(",") for line in read_text(path).splitlines()[1:]}
    try:
        total = float(rows["total"][7])
        spares = float(rows["spares (in the groups above)"][5])
    except (KeyError, IndexError, ValueError):
        raise Unread(f"{path}: no total or spares row")
    if abs(total - run.power_mw) > BAND_TIE_MW:
        raise Unread(f"{path}: an analysis of a run of {total:.3f} mW, not of {run.report_path} "
                     f"({run.power_mw:.3f} mW)")
    return spares


def group_figures(runs, analysis, options):
    """Power by window, level and group: the partition, the top's own logic, and the block"""
    figures = {}
    partition_runs = [runs[(options.partition, window)] for window in options.windows]
    for window in options.windows:
        partition = runs[(options.partition, window)]
        top = runs[(options.top, window)]
        found, _ = pairing(top, partition, [run for run in partition_runs if run is not partition])
        if found:
            raise Unread("; ".join(found))
        count = partition_count(top, partition.top)
        inside = {group: partition.figures[f"{group}_power_mw"] for group in GROUPS}
        inside["spares"] = spares_mw(Path(analysis) / window / options.partition, partition)
        inside["total"] = partition.power_mw
        own = {group: top.figures[f"{group}_power_mw"] for group in GROUPS}
        own["macro"] -= count * partition.power_mw
        own["spares"] = spares_mw(Path(analysis) / window / options.top, top)
        own["total"] = top.power_mw - count * partition.power_mw
        block = {group: own[group] + count * inside[group] for group in inside}
        figures[window] = [("partition", inside), ("top, own logic", own), ("block", block)]
    return figures


def before_after(options):
    before = group_figures(read_pairs(options.before, options.windows, options.partition, options.top),
                           options.before_analysis, options)
    after = group_figures(read_pairs(options.after, options.windows, options.partition, options.top),
                          options.after_analysis, options)
    columns = ["total", "clock", "sequential", "combinational", "macro", "spares"]
    headings = ["Total", "Clock", "Sequ.", "Comb.", "Macro", "Spares"]
    rows = []
    for window in options.windows:
        for (level, old), (_, new) in zip(before[window], after[window]):
            row = [level, window]
            for group in columns:
                row += [f"{old[group]:.3f}", f"{new[group]:.3f}"]
            rows.append(row + [f"{new['total'] - old['total']:+.3f}"])
    header = ["Level", "Window"] + [heading for heading in headings for _ in range(2)] + ["Total"]
    second = ["", ""] + ["before", "after"] * len(columns) + ["change"]
    table = rst_table(header, rows, second).splitlines()
    lines = [f"Power in mW by window, level and group, before ({options.before_name or options.before}) and after "
             f"({options.after_name or options.after}). The top's own logic is its run's total less the partitions "
             f"that it counted, and its macro column holds its SRAMs. The block adds the partitions to it group "
             f"by group. The spare cells' power lies inside the other groups.", ""]
    return "\n".join(textwrap.wrap(lines[0], 120) + lines[1:] + table) + "\n"


# Planted sets

CASE_WINDOWS = {"idle": (4966.731, 7361.739), "quarter": (7760.907, 14147.595), "half": (14546.763, 20933.451),
                "sustained": (36002.043, 48376.251)}
CASE_PARTITIONS = 4
CASE_BAND = {"partition": (2.0, 2.3), "top": (5.0, 5.4)}
CASE_MARGIN_MW = 0.1


def band_text(unmoved, high, total):
    return "\n".join([
        "======================== ======= ===== ===== ====== ==========",
        "Figure                   Unmoved Min   Max   Spread Spread (%)",
        "======================== ======= ===== ===== ====== ==========",
        f"Clock power (mW)         {unmoved:.3f}   {unmoved:.3f} {high:.3f} {high - unmoved:.3f}  0.0",
        "======================== ======= ===== ===== ====== ==========",
        "",
        "======================== ======== ====== ======== ================= ================= ======",
        "Figure                   Estimate Routed Sign-off Estimate - routed Routed - sign-off Total",
        "======================== ======== ====== ======== ================= ================= ======",
        f"Total power (mW)         0.000    0.000  {total:.3f}   +0.000            +0.000            +0.000",
        "======================== ======== ====== ======== ================= ================= ======", ""])


def write_run(folder, level, window, power_mw, notes=(), inputs=None, partitions=0, partition=""):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "activity").mkdir(exist_ok=True)
    start, end = CASE_WINDOWS[window]
    (folder / "activity" / "run.log.cmd").write_text(f"sim +so_from_ns={start} +so_to_ns={end}\n")
    (folder / "activity" / "run.log").write_text("".join(
        f"FIGURE power_{name}_from_ns {ends[0]}\nFIGURE power_{name}_to_ns {ends[1]}\n"
        for name, ends in CASE_WINDOWS.items()))
    figures = {"power_mw": power_mw}
    shares = {"clock": 0.2, "sequential": 0.4, "combinational": 0.2, "macro": 0.2}
    figures.update({f"{group}_power_mw": share * power_mw for group, share in shares.items()})
    report = {"name": level, "top": level, "verdict": "PARTIAL", "figures": figures,
              "checks": {"power": {"status": "pass",
                                   "items": [{"name": "total", "status": "pass",
                                              "text": f"{power_mw:.2f} mW on the run test=workload, mode func, "
                                                      f"corner typ_1p20V_25C"}],
                                   "notes": list(notes)}},
              "inputs": inputs or {}}
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    if partitions:
        (folder / "power").mkdir(exist_ok=True)
        (folder / "power" / "instances.tsv").write_text(
            "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
            + "".join(f"u_partition{index}\t{partition}\t0.0\t0.0\t0.0\t0.0\n" for index in range(partitions)))


def plant(options):
    """A set of paired runs, bands and pending rows that meets every target, with the case's changes"""
    targets = read_targets(options)
    changes = []
    for number, line in enumerate(read_text(options.case).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split(None, 2) if line.startswith("pending") else line.split()
        if words[0] not in ("figure", "remove", "pair", "pending"):
            raise Unread(f"{options.case}:{number}: unread line {line!r}")
        changes.append(words)
    out = Path(options.out)
    if out.exists():
        shutil.rmtree(out)
    pairs = out / "pairs"

    partition_distance = CASE_BAND["partition"][1] - CASE_BAND["partition"][0]
    top_distance = CASE_BAND["top"][1] - CASE_BAND["top"][0] + CASE_PARTITIONS * partition_distance
    figures = {}
    for window in options.windows:
        for level, distance in ((options.partition, partition_distance), (options.top, top_distance)):
            figures[(level, window)] = targets[(level, window)] - distance - CASE_MARGIN_MW
    for words in changes:
        if words[0] == "figure":
            figures[(words[1], words[2])] = float(words[3])

    for window in options.windows:
        write_run(pairs / window / options.partition, options.partition, window,
                  figures[(options.partition, window)])
    for window in options.windows:
        counted = window
        for words in changes:
            if words[0] == "pair" and words[1] == window:
                counted = words[2]
        report = pairs / counted / options.partition / "report.json"
        write_run(pairs / window / options.top, options.top, window, figures[(options.top, window)],
                  notes=[f"each {options.partition} counts with the {figures[(options.partition, counted)]:.4g} mW "
                         f"of its own run"],
                  inputs={str(report): digest(report)}, partitions=CASE_PARTITIONS, partition=options.partition)

    for level, role in ((options.partition, "partition"), (options.top, "top")):
        (out / "bands").mkdir(parents=True, exist_ok=True)
        (out / "bands" / f"{level}.txt").write_text(band_text(*CASE_BAND[role], figures[(level, "sustained")]))
    rows = ["  ".join(words[1:]) for words in changes if words[0] == "pending"]
    (out / "pending").write_text("".join(row + "\n" for row in rows))
    for words in changes:
        if words[0] == "remove":
            shutil.rmtree(pairs / words[2] / words[1])
    return [f"planted {options.case} in {out}"], 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def common(command):
        command.add_argument("--windows", nargs="+", default=["sustained", "idle", "half", "quarter"])
        command.add_argument("--partition", default="event_partition")
        command.add_argument("--top", default="stub_finder")

    def targeted(command):
        common(command)
        command.add_argument("--goals", action="append", default=[], help="a level's sign-off configuration")
        command.add_argument("--target", action="append", default=[], metavar="LEVEL:WINDOW=MW")

    judge = commands.add_parser("check", help="judge the paired runs against the targets")
    targeted(judge)
    judge.add_argument("--pairs", required=True, help="folder of WINDOW/LEVEL sign-off runs")
    judge.add_argument("--band", action="append", default=[], metavar="LEVEL=FILE", help="band.txt of the level")
    judge.add_argument("--pending", required=True, help="the open list, whose power- rows stand for missed targets")
    judge.add_argument("--table", help="file for the printed table")

    table = commands.add_parser("table", help="power by window, level and group, before and after")
    common(table)
    for side in ("before", "after"):
        table.add_argument(f"--{side}", required=True, help="folder of WINDOW/LEVEL sign-off runs")
        table.add_argument(f"--{side}-analysis", required=True, help="folder of WINDOW/LEVEL power analyses")
        table.add_argument(f"--{side}-name", help="what the set is, for the table's caption")
    table.add_argument("--out", required=True)

    planted = commands.add_parser("plant", help="write a set of runs that meets the targets, with a case's changes")
    targeted(planted)
    planted.add_argument("--case", required=True)
    planted.add_argument("--out", required=True)

    options = parser.parse_args()
    try:
        if options.command == "check":
            lines, status = check(options)
        elif options.command == "plant":
            lines, status = plant(options)
        else:
            text = before_after(options)
            Path(options.out).write_text(text)
            lines, status = [text.rstrip()], 0
    except (Unread, OSError) as error:
        print(f"FAIL power targets: {error}")
        return 2
    text = "\n".join(lines)
    print(text)
    if options.command == "check" and options.table:
        Path(options.table).write_text(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
