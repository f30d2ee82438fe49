#!/usr/bin/env python3
"""Port slacks of a block's timing model against sign-off's, group by group, and planted faults in a view."""

import argparse
import pathlib
import re
import sys

# A reset that is timed like the data is checked for recovery and removal, which the model writes as setup and hold
SIGNOFF_ROLES = {"setup": ("max", {"setup", "output setup", "recovery"}),
                 "hold": ("min", {"hold", "output hold", "removal"})}


class Unreadable(Exception):
    pass


def read_view(path, check):
    """The view session's lines: every port of every group, each group's worst, and the ports left untimed."""
    ports = {}
    groups = {}
    untimed = set()
    order = []
    seen_check = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            seen_check = seen_check or line.endswith(f", {check}")
            continue
        words = line.split("\t")
        if words[0] == "untimed" and len(words) == 2:
            untimed.add(words[1])
            continue
        size = {"port": 6, "group": 5}.get(words[0])
        if len(words) != size or words[2] != check or (size == 6 and words[5] not in ("input", "output")):
            raise Unreadable(f"{path}:{number}: unread line '{line}'")
        kind, group, _, name, slack = words[:5]
        if slack != "none":
            try:
                slack = float(slack)
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack '{slack}' is no number") from None
        if kind == "port":
            ports[name] = (group, slack, words[5])
            if group not in order:
                order.append(group)
        else:
            groups[group] = (slack, name)
    if not seen_check:
        raise Unreadable(f"{path}: no header for {check}")
    if not ports:
        raise Unreadable(f"{path}: no ports")
    return ports, groups, untimed, order


def read_signoff(path, check):
    """Sign-off's worst path to each end point, from its session's facts: by port (an output by its end point, an
    input by its start point) and by end point."""
    side, roles = SIGNOFF_ROLES[check]
    slacks = {}
    ends = {}
    ended = False
    worst = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] == "end":
            ended = True
        elif words[0] == "worst" and len(words) == 3 and words[1] == side:
            worst = float(words[2])
        elif words[0] == "slack":
            if len(words) != 7:
                raise Unreadable(f"{path}:{number}: unread slack line '{line}'")
            _, line_side, role, is_port, slack, end, start = words
            if line_side != side or role not in roles:
                continue
            ends[end] = min(float(slack), ends.get(end, float("inf")))
            port = end if is_port == "1" else start
            if "/" in port:
                continue
            slacks[port] = min(float(slack), slacks.get(port, float("inf")))
    # A session that stopped early lacks its closing lines
    if not ended or worst is None:
        raise Unreadable(f"{path}: the session's facts end early")
    return slacks, ends


def read_timer(path, check):
    """A timing session's worst slack of each port's own paths (flat_timing.tcl with PORT_SLACKS): sign-off's own
    method, partitions as models, with every path from or to a port rather than one path per end point. Each port
    has its slack and the other end of that path."""
    slacks = {}
    header = ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            header = header or line.endswith(f", {check}")
            continue
        words = line.split("\t")
        if words == ["end"]:
            ended = True
            continue
        if len(words) != 5 or words[0] != "port" or words[2] not in ("input", "output"):
            raise Unreadable(f"{path}:{number}: unread line '{line}'")
        if words[3] == "none":
            slacks[words[1]] = None
            continue
        try:
            slacks[words[1]] = (float(words[3]), words[4])
        except ValueError:
            raise Unreadable(f"{path}:{number}: slack '{words[3]}' is no number") from None
    if not header:
        raise Unreadable(f"{path}: no header for {check}")
    if not ended:
        raise Unreadable(f"{path}: the session's list ends early")
    return slacks


# A session's figure this far below sign-off's line is another path than the line's; the session and sign-off read
# one path within 5 ps (check-correlation)
HIDDEN = 0.005


def references(ports, signoff, timer, check, limit, failures, notes):
    """Each port's reference slack and where it comes from. Without a session it is sign-off's line. With one, a
    port's own worst path that sign-off hides behind a worse path from elsewhere is taken from the session, and a
    session that reads a port's path later than sign-off by more than the limit fails, and so does a port that the
    session does not list. A session that read a port early must not pass for a hidden path, or a model fault of the
    same size would pass with it: an output is an end point, so sign-off's line is its own worst path, and an input's
    path hides only behind a path to the same end point that is at least as bad."""
    listed_ports, listed_ends = signoff
    result = {}
    for name, (group, _, direction) in ports.items():
        listed = listed_ports.get(name)
        if timer is None:
            if listed is not None:
                result[name] = (listed, "sign-off")
            continue
        if name not in timer:
            failures.append(f"{group} {check}: {name} is not in the timing session's list")
            continue
        own, other = timer[name] if timer[name] is not None else (None, None)
        if listed is not None and own is not None and own > listed + limit + 1e-9:
            failures.append(f"{group} {check}: the timing session reads {name} at {own:.4f} ns, sign-off at "
                            f"{listed:.4f} ns")
        if own is not None and (listed is None or own < listed - HIDDEN):
            if direction == "output":
                failures.append(f"{group} {check}: the timing session reads {name} at {own:.4f} ns, earlier than "
                                f"sign-off's line for this output ({'none' if listed is None else f'{listed:.4f} ns'}), "
                                "which is its own worst path")
                if listed is not None:
                    result[name] = (listed, "sign-off")
                continue
            at_end = listed_ends.get(other)
            if at_end is None or own < at_end - HIDDEN:
                failures.append(f"{group} {check}: the timing session reads {name} at {own:.4f} ns into {other}, "
                                f"earlier than sign-off's worst path to that end point "
                                f"({'none' if at_end is None else f'{at_end:.4f} ns'})")
                if listed is not None:
                    result[name] = (listed, "sign-off")
                continue
            result[name] = (own, "session")
            notes.append(f"{group} {check}: {name}'s own worst path, {own:.4f} ns into {other}, is hidden in "
                         f"sign-off's list behind {at_end:.4f} ns there "
                         f"({'no line' if listed is None else f'its own line {listed:.4f} ns'}); the session's figure "
                         "is used")
        elif listed is not None:
            result[name] = (listed, "sign-off")
    return result


def compare(args):
    rows = []
    failures = []
    notes = []
    for check, view_path, signoff_path, timer_path in (
            ("setup", args.view_setup, args.signoff_setup, args.timer_setup),
            ("hold", args.view_hold, args.signoff_hold, args.timer_hold)):
        ports, groups, untimed, order = read_view(view_path, check)
        signoff = read_signoff(signoff_path, check)
        timer = read_timer(timer_path, check) if timer_path else None
        reference = references(ports, signoff, timer, check, args.limit, failures, notes)
        for name in sorted(set(signoff[0]) - set(ports) - untimed):
            failures.append(f"{name} {check}: timed in sign-off, not a port of the view")
        for group in order:
            members = [name for name, (owner, _, _) in ports.items() if owner == group]
            view_missing = [name for name in members if ports[name][1] == "none"]
            # Sign-off lists the worst path to each end point only, so an input whose paths all end where another
            # input's path is worse has no line. An output always has its own.
            signoff_missing = [name for name in members if name not in reference and ports[name][2] == "output"]
            hidden = [name for name in members if name not in reference and ports[name][2] == "input"]
            if hidden:
                notes.append(f"{group} {check}: {len(hidden)} of {len(members)} inputs have no line of their own in "
                             f"sign-off ({', '.join(sorted(hidden)[:4])}{', ...' if len(hidden) > 4 else ''})")
            view_worst = groups.get(group)
            signoff_worst = min(((reference[name][0], name + ("*" if reference[name][1] == "session" else ""))
                                 for name in members if name in reference), default=None)
            if view_worst is None or view_missing:
                failures.append(f"{group} {check}: no path at {', '.join(view_missing) or 'any port'} in the view")
            if signoff_worst is None or signoff_missing:
                failures.append(f"{group} {check}: no path at {', '.join(signoff_missing) or 'any port'} in sign-off")
            difference = None
            if view_worst is not None and signoff_worst is not None:
                difference = view_worst[0] - signoff_worst[0]
                if abs(difference) > args.limit + 1e-9:
                    failures.append(f"{group} {check}: view {view_worst[0]:.4f} ns at {view_worst[1]}, sign-off "
                                    f"{signoff_worst[0]:.4f} ns at {signoff_worst[1]}, "
                                    f"{difference * 1000:+.0f} ps")
            # With a session every port has its own reference, so each port is held to it, not only the group's
            # worst, where a fault on a port that is not the worst would hide
            if timer is not None:
                for name in sorted(members):
                    view_slack = ports[name][1]
                    if view_slack == "none" or name not in reference:
                        continue
                    own, source = reference[name]
                    if abs(view_slack - own) > args.limit + 1e-9:
                        failures.append(f"{group} {check}: view {view_slack:.4f} ns, sign-off {own:.4f} ns at "
                                        f"{name}{'*' if source == 'session' else ''}, "
                                        f"{(view_slack - own) * 1000:+.0f} ps")
            rows.append((group, check, len(members), view_worst, signoff_worst, difference))

    lines = [f"{'group':<14} {'check':<6} {'ports':>5} {'view (ns)':>10} {'sign-off (ns)':>14} {'diff (ps)':>9}"
             "  worst port, view and sign-off"]
    for group, check, count, view_worst, signoff_worst, difference in rows:
        view_text = f"{view_worst[0]:.4f}" if view_worst else "none"
        signoff_text = f"{signoff_worst[0]:.4f}" if signoff_worst else "none"
        difference_text = f"{difference * 1000:+.0f}" if difference is not None else "-"
        where = f"{view_worst[1] if view_worst else '-'}, {signoff_worst[1] if signoff_worst else '-'}"
        lines.append(f"{group:<14} {check:<6} {count:>5} {view_text:>10} {signoff_text:>14} {difference_text:>9}"
                     f"  {where}")
    if any(signoff_worst and signoff_worst[1].endswith("*") for _, _, _, _, signoff_worst, _ in rows):
        lines.append("* the port's own worst path from the timing session, hidden in sign-off's list")
    lines.extend(f"note: {note}" for note in notes)
    lines.extend(f"FAIL {failure}" for failure in failures)
    failing = {tuple(failure.split(":", 1)[0].split(" ")) for failure in failures}
    if failures:
        lines.append(f"FAIL liberty ports: {len(failing)} of {len(rows)} group checks differ by more than "
                     f"{args.limit * 1000:.0f} ps or lack a path")
    else:
        lines.append(f"PASS liberty ports: {len(rows)} group checks within {args.limit * 1000:.0f} ps of sign-off")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def read_case(path):
    case = {}
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            key, _, value = line.partition(" ")
            case[key] = value.strip()
    for key in ("corner", "pin", "timing_type"):
        if key not in case:
            raise Unreadable(f"{path}: no {key} line")
    if ("offset_ns" in case) == ("remove" in case):
        raise Unreadable(f"{path}: give either offset_ns or remove")
    return case


def moved(group, offset):
    """The timing group with every table value moved by offset."""
    lines = []
    inside = False
    for line in group:
        if re.match(r"^\s*values\s*\(", line):
            inside = True
        if inside:
            head, quote, rest = line.partition('"')
            body, quote_end, tail = rest.rpartition('"')
            if not quote or not quote_end:
                raise Unreadable(f"a value line without numbers in quotes: {line.strip()}")
            body = NUMBER.sub(lambda number: f"{float(number.group(0)) + offset:.5f}", body)
            line = head + quote + body + quote_end + tail
        if ");" in line:
            inside = False
        lines.append(line)
    return lines


# The case names one pin and timing type of a view, and every timing group of that type at the pin is moved by an
# offset or removed
def plant(args):
    case = read_case(args.case)
    pin = None
    group = None
    depth = 0
    edited = 0
    lines = []
    for line in args.lib.read_text().splitlines(keepends=True):
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth > 0:
                continue
            kinds = [match.group(1) for match in map(TYPE.match, group) if match]
            if pin == case["pin"] and kinds == [case["timing_type"]]:
                edited += 1
                group = [] if "remove" in case else moved(group, float(case["offset_ns"]))
            lines.extend(group)
            group = None
            continue
        found = PIN.match(line)
        if found:
            pin = found.group(1)
        if TIMING.match(line):
            group = [line]
            depth = 1
            continue
        lines.append(line)
    if group is not None:
        raise Unreadable(f"{args.lib}: a timing group does not close")
    if edited == 0:
        raise Unreadable(f"{args.lib}: pin {case['pin']} has no {case['timing_type']} group")
    args.out.write_text("".join(lines))
    action = "removed" if "remove" in case else f"moved by {float(case['offset_ns']):+.3f} ns"
    print(f"{args.case}: {edited} {case['timing_type']} groups of {case['pin']} {action}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("compare", help="the table, failing on a difference over the limit or a missing group")
    table.add_argument("--view-setup", type=pathlib.Path, required=True, help="port_slack.tsv of the slow session")
    table.add_argument("--view-hold", type=pathlib.Path, required=True, help="port_slack.tsv of the fast session")
    table.add_argument("--signoff-setup", type=pathlib.Path, required=True, help="sign-off's sta.tsv, slow corner")
    table.add_argument("--signoff-hold", type=pathlib.Path, required=True, help="sign-off's sta.tsv, fast corner")
    table.add_argument("--timer-setup", type=pathlib.Path,
                       help="port_slacks.tsv of a timing session at the slow corner, for paths sign-off hides")
    table.add_argument("--timer-hold", type=pathlib.Path,
                       help="port_slacks.tsv of a timing session at the fast corner, for paths sign-off hides")
    table.add_argument("--limit", type=float, default=0.050, help="largest difference that passes (ns)")
    table.add_argument("--out", type=pathlib.Path)
    planted = commands.add_parser("plant", help="a copy of a view with one timing group moved")
    planted.add_argument("--case", type=pathlib.Path, required=True)
    planted.add_argument("--lib", type=pathlib.Path, required=True)
    planted.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    try:
        return compare(args) if args.command == "compare" else plant(args)
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL liberty ports: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
