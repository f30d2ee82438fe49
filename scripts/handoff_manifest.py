#!/usr/bin/env python3
"""Manifest of the hand-off: every file with its size and hash, the commit, and the sign-off runs behind it."""

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def file_time(path):
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M UTC")


# A run signs off the hand-off only if it passed and every input it lists is still the file it read, so that the
# layout it judged is the one handed off.
def signoff_lines(level, report_path, problems):
    try:
        report = json.loads(report_path.read_text())
        verdict = report["verdict"]
        checks = report["checks"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"{level}: sign-off report {report_path} unreadable ({error})")
        return [f"sign-off of {level}: report {report_path} unreadable"]

    passed = [name for name, check in checks.items() if check.get("status") == "pass"]
    inapplicable = [name for name, check in checks.items() if check.get("status") == "n/a"]
    failed = [name for name, check in checks.items() if check.get("status") not in ("pass", "n/a")]
    verdict_line = f"SIGNOFF {verdict} {report.get('name', level)}: {len(passed)} passed"
    if failed:
        verdict_line += f"; not passed: {', '.join(failed)}"
    if inapplicable:
        verdict_line += f"; not applicable: {', '.join(inapplicable)}"

    changed = []
    for name, recorded in sorted(inputs.items()):
        path = Path(name)
        if not path.is_file():
            changed.append(f"{name} (missing)")
        elif sha256(path) != recorded:
            changed.append(f"{name} (changed)")

    if verdict != "PASS":
        problems.append(f"{level}: the sign-off verdict is {verdict}")
    if report.get("not_run"):
        problems.append(f"{level}: sign-off checks not run: {', '.join(report['not_run'])}")
    if changed:
        problems.append(f"{level}: {len(changed)} sign-off inputs differ from what the run read: {', '.join(changed)}")

    recorded = [f"{key} {report[key]}" for key in ("date", "commit") if key in report]
    lines = [
        f"sign-off of {level}: {verdict_line} (from the report)",
        f"  report {report_path}, sha256 {sha256(report_path)}, file time {file_time(report_path)}",
        f"  signoff {report.get('version', '?')}, release run: {'yes' if report.get('release') else 'no'}, "
        f"checks not run: {len(report.get('not_run', []))}",
        "  " + ("; ".join(recorded) if recorded else "the report records no date and no commit"),
        f"  {len(inputs) - len(changed)} of the {len(inputs)} inputs that it lists are unchanged",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, required=True, help="folder of the hand-off")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("files", type=Path, nargs="+", help="every file that the hand-off must hold")
    args = parser.parse_args()

    problems = []
    expected = {path.resolve() for path in args.files}
    present = {path.resolve() for path in args.root.rglob("*") if path.is_file()} - {args.out.resolve()}
    for path in sorted(expected - present):
        problems.append(f"{path} is missing")
    for path in sorted(present - expected):
        problems.append(f"{path} is not a hand-off file")

    commit = git("rev-parse", "HEAD").strip()
    status = git("status", "--porcelain", "--untracked-files=all").splitlines()
    lines = [
        "Stub finder hand-off",
        f"written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        f"commit {commit}, " + (f"tree dirty ({len(status)} paths differ from the commit):" if status else "tree clean"),
    ]
    lines += [f"  {entry}" for entry in status]
    lines.append("")
    for item in args.signoff:
        level, _, report = item.partition("=")
        lines += signoff_lines(level, Path(report), problems)
    lines += ["", f"{'bytes':>12}  {'sha256':64}  file"]
    for path in sorted(args.files):
        if path.is_file():
            lines.append(f"{path.stat().st_size:>12}  {sha256(path)}  {path.relative_to(args.root)}")

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
