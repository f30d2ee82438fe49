#!/usr/bin/env python3
"""Flat timing against the top's hierarchical sign-off on the same paths, with each difference split."""

import argparse
import csv
import pathlib
import sys

SIDES = {"setup": "max", "hold": "min"}
LATE, EARLY = 1.05, 0.95
COMPONENTS = ("launch", "capture", "cell", "wire", "derate", "check")


class Unreadable(Exception):
    pass


def partition_pin(name):
    return name.startswith("u_partition") and "/" in name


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


def select(args):
    """The worst paths between top registers, and the worst into and out of the partitions, for each check. Paths
    from or to a port are left out, because their budgets count from a reference register that flat timing picks
    among the partitions' registers too."""
    rows = []
    for check, side in SIDES.items():
        paths = [line for line in read_signoff(args.signoff) if line[0] == side and not line[2] and "/" in line[5]]
        paths.sort(key=lambda line: line[3])
        kinds = {
            "top": [line for line in paths if not partition_pin(line[4]) and not partition_pin(line[5])],
            "partition": [line for line in paths if partition_pin(line[4]) or partition_pin(line[5])],
        }
        for kind, chosen in kinds.items():
            if len(chosen) < args.count:
                raise Unreadable(f"{args.signoff}: {len(chosen)} {kind} paths for {check}, fewer than {args.count}")
            for number, (_, role, _, slack, end, start) in enumerate(chosen[:args.count], 1):
                rows.append((f"{check}_{kind}_{number:02d}", side, start, end, f"{slack:.6f}", role, kind))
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
    driver at the port is counted with the tree into the derate's share."""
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
    for run in args.run:
        try:
            mode, corner, paths_file, hierarchical, flat = run.split(":")
        except ValueError:
            raise Unreadable(f"--run {run}: give MODE:CORNER:PATHS:HIERARCHICAL DIR:FLAT DIR") from None
        sessions = {style: read_paths(pathlib.Path(folder) / "paths.tsv")
                    for style, folder in (("hierarchical", hierarchical), ("flat", flat))}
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
    lines.append("\t".join(("mode", "corner", "check", "kind", "paths", "largest |diff| (ps)", "mean diff (ps)",
                            "over limit")))
    for group, members in groups.items():
        largest = max(members, key=lambda row: abs(row[10]))
        over = sum(1 for row in members if abs(row[10]) > args.limit + 1e-9)
        mean = sum(row[10] for row in members) / len(members)
        lines.append("\t".join([*group, str(len(members)), f"{largest[10] * 1000:+.0f}", f"{mean * 1000:+.0f}",
                                str(over)]))
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    if failures:
        lines.append(f"FAIL correlation: {len(failures)} of {len(rows)} paths or entries fail")
    else:
        lines.append(f"PASS correlation: {len(rows)} paths within {args.limit * 1000:.0f} ps of {args.against} or "
                     "explained")
    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print("\n".join(line for line in lines[len(lines) - len(groups) - len(failures) - 3:]))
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
