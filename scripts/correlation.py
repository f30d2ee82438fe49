#!/usr/bin/env python3
"""Flat timing against the top's hierarchical sign-off on the same paths, with each difference split."""

import argparse
import csv
import pathlib
import sys

SIDES = {"setup": "max", "hold": "min"}
LATE, EARLY = 1.05, 0.95
COMPONENTS = ("launch", "capture", "cell", "wire", "derate", "check")
KINDS = ("top", "partition", "input", "output")


class Unreadable(Exception):
    pass


def partition_pin(name):
    return name.startswith("u_partition") and "/" in name


def path_kind(is_port, end, start):
    if "/" not in start:
        return "input"
    if is_port:
        return "output"
    if partition_pin(end) or partition_pin(start):
        return "partition"
    return "top"


def read_signoff(path):
    """Sign-off's worst path to each end point: side, role, end point, start point and slack."""
    lines = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "end":
            ended = True
        elif words[0] == "slack":
            if len(words) != 7:
                raise Unreadable(f"{path}:{number}: unread slack line '{line}'")
            _, side, role, is_port, slack, end, start = words
            lines.append((side, role, is_port == "1", float(slack), end, start))
    if not ended or not lines:
        raise Unreadable(f"{path}: the session's facts end early or hold no slack")
    return lines


def read_references(path, signoff):
    """Reference register of the port budgets for each clock: pin, its arrival, the number of registers averaged and
    their mean arrival (ns). Sign-off's facts give the register and its arrival, and each register's arrival as a
    sink line, and a session's own file gives all four."""
    references = {}
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if signoff and words[0] == "sink":
            if len(words) != 4:
                raise Unreadable(f"{path}:{number}: unread sink line '{line}'")
            sinks.setdefault(words[1], []).append(float(words[3]))
        elif signoff and words[0] == "reference":
            if len(words) != 4:
                raise Unreadable(f"{path}:{number}: unread reference line '{line}'")
            references[words[1]] = [words[2], float(words[3])]
        elif not signoff:
            if words[0] != "reference" or len(words) != 6:
                raise Unreadable(f"{path}:{number}: unread line '{line}'")
            references[words[1]] = [words[2], float(words[3]), int(words[4]), float(words[5])]
    if signoff:
        for clock, reference in references.items():
            arrivals = sinks.get(clock)
            if not arrivals:
                raise Unreadable(f"{path}: no sink line for {clock}, whose budgets refer to {reference[0]}")
            reference += [len(arrivals), sum(arrivals) / len(arrivals)]
    if not references:
        raise Unreadable(f"{path}: no reference register for the port budgets")
    return references


def select(args):
    """The worst paths between top registers, into and out of the partitions, from the top's input ports and to its
    output ports, for each check."""
    rows = []
    for check, side in SIDES.items():
        paths = sorted((line for line in read_signoff(args.signoff) if line[0] == side), key=lambda line: line[3])
        for name in KINDS:
            chosen = [line for line in paths if path_kind(line[2], line[4], line[5]) == name]
            if len(chosen) < args.count:
                raise Unreadable(f"{args.signoff}: {len(chosen)} {name} paths for {check}, fewer than {args.count}")
            for number, (_, role, _, slack, end, start) in enumerate(chosen[:args.count], 1):
                rows.append((f"{check}_{name}_{number:02d}", side, start, end, f"{slack:.6f}", role, name))
    with args.out.open("w") as file:
        file.write(f"# worst paths of {args.signoff}\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    print(f"{args.out}: {len(rows)} paths")
    return 0


def read_paths(path):
    """A session's paths: their slack and check times, and the points of each data path."""
    paths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "none" and len(words) == 2:
            paths[words[1]] = None
        elif words[0] == "path" and len(words) == 9:
            paths[words[1]] = {"start": words[2], "end": words[3], "slack": float(words[4]),
                               "arrival": float(words[5]), "required": float(words[6]),
                               "capture": float(words[7]), "edge": float(words[8]), "points": []}
        elif words[0] == "point" and len(words) == 5 and paths.get(words[1]):
            paths[words[1]]["points"].append((words[2], words[3], float(words[4])))
        else:
            raise Unreadable(f"{path}:{number}: unread line '{line}'")
    return paths


def split(path, setup, name):
    """Slack as the sum of its parts (ns): launch and capture clock, cell and wire delay, all four at nominal
    values, the derates' share of them, and the check with its uncertainty and pessimism removal. The clock's
    driver at the port is counted with the tree into the derate's share. From an input port the launch is the
    reference register's clock arrival with the input budget and the port's driver. To an output port the capture
    is the clock's edge, and the check holds the output budget less the reference register's arrival. The budgets
    drop out of every part's difference, so a move of the reference register's arrival between the sessions shows
    in the launch of an input path and in the check of an output path."""
    data, capture_clock = (LATE, EARLY) if setup else (EARLY, LATE)
    points = path["points"]
    if not points:
        raise Unreadable(f"{name}: no data path")
    launch = points[0][2]
    cell = wire = 0.0
    for before, point in zip(points, points[1:]):
        step = point[2] - before[2]
        if point[1] == "input":
            wire += step
        else:
            cell += step
    if abs(path["arrival"] - (launch + cell + wire)) > 2e-6:
        raise Unreadable(f"{name}: the data path's steps do not add up to its arrival")
    capture = path["capture"]

    def shares(value, root, factor):
        grown = value - root
        return root + grown / factor, grown - grown / factor

    launch_nominal, launch_derate = shares(launch, 0.0, data)
    capture_nominal, capture_derate = shares(capture, path["edge"], capture_clock)
    cell_nominal, cell_derate = shares(cell, 0.0, data)
    wire_nominal, wire_derate = shares(wire, 0.0, data)
    sign = 1 if setup else -1
    parts = {
        "launch": -sign * launch_nominal,
        "capture": sign * capture_nominal,
        "cell": -sign * cell_nominal,
        "wire": -sign * wire_nominal,
        "derate": sign * (capture_derate - launch_derate - cell_derate - wire_derate),
        "check": sign * (path["required"] - capture),
    }
    if abs(sum(parts.values()) - path["slack"]) > 1e-5:
        raise Unreadable(f"{name}: the parts do not add up to the slack")
    return path["slack"], parts


def read_outputs(path):
    """The hierarchical session's worst slack of each output, with the reference register read on the data path's
    side and on the capture side"""
    readings = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split("\t")
        if words == ["end"]:
            ended = True
        elif words[0] == "output" and len(words) == 8 and words[3] in SIDES:
            port, clock, check, data, capture, data_start, capture_start = words[1:]
            readings.append((port, clock, check, None if data == "none" else float(data),
                             None if capture == "none" else float(capture), data_start, capture_start))
        else:
            raise Unreadable(f"{path}:{number}: unread line '{line}'")
    if not ended or not readings:
        raise Unreadable(f"{path}: the list of output readings ends early or is empty")
    return readings


def output_lines(signoff):
    """Sign-off's worst slack at each output port, by side"""
    worst = {}
    for side, _, is_port, slack, end, _ in signoff:
        if is_port and "/" not in end:
            worst[(side, end)] = min(slack, worst.get((side, end), slack))
    return worst


def output_group(port, clock):
    base = port.split("[", 1)[0]
    return f"{''.join('*' if character.isdigit() else character for character in base)} ({clock})"


def read_explained(path):
    explained = {}
    with path.open() as file:
        for row in csv.DictReader(line for line in file if not line.startswith("#")):
            key = (row["mode"], row["corner"], row["check"], row["startpoint"], row["endpoint"])
            if not row.get("reason", "").strip():
                raise Unreadable(f"{path}: no reason for {key}")
            explained[key] = row["reason"].strip()
    return explained


def compare(args):
    explained = read_explained(args.explained) if args.explained else {}
    used = set()
    rows = []
    failures = []
    references = []
    outputs = []
    for run in args.run:
        try:
            mode, corner, facts, paths_file, hierarchical, flat = run.split(":")
        except ValueError:
            raise Unreadable(f"--run {run}: give MODE:CORNER:SIGN-OFF FACTS:PATHS:HIERARCHICAL DIR:FLAT DIR") from None
        folders = (("hierarchical", hierarchical), ("flat", flat))
        sessions = {style: read_paths(pathlib.Path(folder) / "paths.tsv") for style, folder in folders}

        # Each output's budget read on both sides must be met, and the data path's side is sign-off's reading
        listed = output_lines(read_signoff(pathlib.Path(facts)))
        for port, clock, check, data, capture, data_start, capture_start in read_outputs(
                pathlib.Path(hierarchical) / "outputs.tsv"):
            label = f"{mode} {corner} {check} {port}"
            line = listed.get((SIDES[check], port))
            status = []
            if data is None or capture is None:
                failures.append(f"{label}: no path with the reference on the "
                                f"{'data path' if data is None else 'capture'} side")
                status.append("no path")
            else:
                for side, slack in (("data", data), ("capture", capture)):
                    if slack < 0:
                        failures.append(f"{label}: {slack:.4f} ns with the reference on the "
                                        f"{'data path' if side == 'data' else 'capture'} side, the budget is not met")
                        status.append(f"{side} side misses")
            if line is None:
                failures.append(f"{label}: sign-off lists no path to the output")
                status.append("not in sign-off")
            elif data is not None and args.against == "signoff" and abs(data - line) > args.retime_limit:
                failures.append(f"{label}: the data path's side reads {data:.4f} ns, sign-off {line:.4f} ns")
                status.append("data side off sign-off")
            outputs.append((mode, corner, check, port, clock, line, data, capture, ", ".join(status) or "ok",
                            data_start, capture_start))

        # Both sessions must pick the budgets' reference register over the same registers as sign-off
        chosen = {"sign-off": read_references(pathlib.Path(facts), True)}
        chosen.update((style, read_references(pathlib.Path(folder) / "references.tsv", False))
                      for style, folder in folders)
        for clock, signoff_reference in chosen["sign-off"].items():
            count = signoff_reference[2]
            for style in ("hierarchical", "flat"):
                picked = chosen[style].get(clock)
                if picked is None:
                    failures.append(f"{mode} {corner} {clock}: no reference register in the {style} session")
                elif picked[2] != count:
                    failures.append(f"{mode} {corner} {clock}: the {style} session averages {picked[2]} registers, "
                                    f"sign-off {count}")
            references.append((mode, corner, clock, signoff_reference, chosen["hierarchical"].get(clock),
                               chosen["flat"].get(clock)))
        for line in pathlib.Path(paths_file).read_text().splitlines():
            if line.startswith("#") or not line:
                continue
            words = line.split("\t")
            if len(words) != 7:
                raise Unreadable(f"{paths_file}: unread line '{line}'")
            name, side, start, end, signoff, role, kind = words
            check = name.split("_")[0]
            signoff = float(signoff)
            label = f"{mode} {corner} {check} {start} -> {end}"
            missing = [style for style, paths in sessions.items() if not paths.get(name)]
            if missing:
                failures.append(f"{label}: no path in the {' and '.join(missing)} session")
                continue
            hierarchical_slack, hierarchical_parts = split(sessions["hierarchical"][name], side == "max",
                                                           f"{label}, hierarchical")
            flat_slack, flat_parts = split(sessions["flat"][name], side == "max", f"{label}, flat")
            flat_end = sessions["flat"][name]["end"]
            # The hierarchical session must time the path as sign-off did, or the split below means nothing. Views
            # that sign-off has not read yet are judged against that session alone.
            if args.against == "signoff" and abs(hierarchical_slack - signoff) > args.retime_limit:
                failures.append(f"{label}: the hierarchical session reads {hierarchical_slack:.4f} ns, sign-off "
                                f"{signoff:.4f} ns")
            reference = signoff if args.against == "signoff" else hierarchical_slack
            difference = flat_slack - reference
            parts = {part: flat_parts[part] - hierarchical_parts[part] for part in COMPONENTS}
            key = (mode, corner, check, start, end)
            reason = explained.get(key, "")
            if reason:
                used.add(key)
            status = "ok"
            if abs(difference) > args.limit + 1e-9:
                status = "explained" if reason else "FAIL"
                if not reason:
                    failures.append(f"{label}: flat {flat_slack:.4f} ns, {args.against} {reference:.4f} ns, "
                                    f"{difference * 1000:+.0f} ps, not explained")
            rows.append((mode, corner, check, kind, start, end, flat_end, signoff, hierarchical_slack, flat_slack,
                         difference, parts, status, reason))
    for key in sorted(set(explained) - used):
        failures.append(f"{' '.join(key[:3])} {key[3]} -> {key[4]}: explained, but not among the paths compared")

    lines = [f"Generated by scripts/correlation.py (make check-correlation); do not edit.",
             f"Flat timing minus the top's hierarchical {'sign-off' if args.against == 'signoff' else 'session'}, "
             f"slack in ns and its parts in ps, limit {args.limit * 1000:.0f} ps.", ""]
    header = ("mode", "corner", "check", "kind", "sign-off", "hier.", "flat", "diff", *COMPONENTS, "status",
              "startpoint -> endpoint (flat end point)")
    lines.append("\t".join(header))
    for (mode, corner, check, kind, start, end, flat_end, signoff, hierarchical_slack, flat_slack, difference, parts,
         status, reason) in rows:
        ending = f" ({flat_end})" if flat_end != end else ""
        lines.append("\t".join([mode, corner, check, kind, f"{signoff:.4f}", f"{hierarchical_slack:.4f}",
                                f"{flat_slack:.4f}", f"{difference * 1000:+.0f}",
                                *(f"{parts[part] * 1000:+.0f}" for part in COMPONENTS), status,
                                f"{start} -> {end}{ending}"]))
    lines.append("")
    groups = {}
    for row in rows:
        groups.setdefault(row[:4], []).append(row)
    summary = len(lines)
    lines.append("\t".join(("mode", "corner", "check", "kind", "paths", "largest |diff| (ps)", "mean diff (ps)",
                            "over limit")))
    for group, members in groups.items():
        largest = max(members, key=lambda row: abs(row[10]))
        over = sum(1 for row in members if abs(row[10]) > args.limit + 1e-9)
        mean = sum(row[10] for row in members) / len(members)
        lines.append("\t".join([*group, str(len(members)), f"{largest[10] * 1000:+.0f}", f"{mean * 1000:+.0f}",
                                str(over)]))
    lines.append("")

    # Reference registers, with each session's mean arrival against sign-off's
    lines.append("\t".join(("mode", "corner", "clock", "registers", "sign-off mean", "hier. - sign-off",
                            "flat - sign-off", "reference registers: sign-off, hierarchical, flat")))
    for mode, corner, clock, *picked in references:
        signoff = picked[0]
        lines.append("\t".join([mode, corner, clock, str(signoff[2]), f"{signoff[3]:.4f}",
                                *(f"{(entry[3] - signoff[3]) * 1000:+.1f} ps" if entry else "none"
                                  for entry in picked[1:]),
                                ", ".join(entry[0] if entry else "none" for entry in picked)]))
    lines.append("")

    # Outputs read on both sides, each output and then the worst of each group
    def slack_text(value):
        return "none" if value is None else f"{value:.4f}"

    lines.append("Output budgets with the reference register read on the data path's side (as sign-off reads it) and on "
                 "the capture side with the shared clock path credited, worst slack (ns)")
    each_output = len(lines)
    lines.append("\t".join(("mode", "corner", "check", "output", "clock", "sign-off", "data side", "capture side",
                            "capture - data (ps)", "status", "start point (data side; capture side if another)")))
    for mode, corner, check, port, clock, line, data, capture, status, data_start, capture_start in outputs:
        credit = f"{(capture - data) * 1000:+.0f}" if data is not None and capture is not None else "-"
        start = data_start if capture_start == data_start else f"{data_start}; {capture_start}"
        lines.append("\t".join((mode, corner, check, port, clock, slack_text(line), slack_text(data),
                                slack_text(capture), credit, status, start)))
    lines.append("")
    output_summary = len(lines)
    lines.append("\t".join(("mode", "corner", "check", "outputs", "count", "worst data side", "worst capture side",
                            "capture - data (ps), least and most")))
    output_groups = {}
    for row in outputs:
        output_groups.setdefault((*row[:3], output_group(row[3], row[4])), []).append(row)
    for (mode, corner, check, group), members in output_groups.items():
        timed = [row for row in members if row[6] is not None and row[7] is not None]
        gaps = [(row[7] - row[6]) * 1000 for row in timed]
        lines.append("\t".join((mode, corner, check, group, str(len(members)),
                                slack_text(min((row[6] for row in timed), default=None)),
                                slack_text(min((row[7] for row in timed), default=None)),
                                f"{min(gaps):+.0f} to {max(gaps):+.0f}" if gaps else "-")))
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    if failures:
        lines.append(f"FAIL correlation: {len(failures)} failure{'' if len(failures) == 1 else 's'} among {len(rows)} "
                     f"paths and {len(outputs)} output budgets")
    else:
        lines.append(f"PASS correlation: {len(rows)} paths within {args.limit * 1000:.0f} ps of {args.against} or "
                     f"explained, and {len(outputs)} output budgets met with the reference read on either side")
    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print("\n".join(lines[summary:each_output] + lines[output_summary:]))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("select", help="the worst paths of one sign-off session")
    chooser.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off's sta.tsv of the top")
    chooser.add_argument("--count", type=int, default=20)
    chooser.add_argument("--out", type=pathlib.Path, required=True)
    table = commands.add_parser("compare", help="the table, failing on a difference over the limit not explained")
    table.add_argument("--run", action="append", required=True, help="MODE:CORNER:PATHS:HIERARCHICAL DIR:FLAT DIR")
    table.add_argument("--explained", type=pathlib.Path)
    table.add_argument("--limit", type=float, default=0.050, help="largest difference that passes (ns)")
    table.add_argument("--retime-limit", type=float, default=0.005,
                       help="largest difference of the hierarchical session from sign-off (ns)")
    table.add_argument("--against", choices=("signoff", "hierarchical"), default="signoff",
                       help="the slack that flat timing is held to")
    table.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    try:
        return select(args) if args.command == "select" else compare(args)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"FAIL correlation: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
