#!/usr/bin/env python3
"""Run the release 2.1 bench on copies of the patched design, each with one planted fault."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

# The tests that aim at the change; the other runs of the bench stay out to keep each fault short
FAULT_TESTS = ["+test=clear_quiet", "+test=clear_edges", "+test=revision", "+test=filter_wrap",
               "+test=filter_saturation"]


def prepare(name, fault, patches, out):
    """Copy the 2.0 sources into OUT/src, apply the release patches and the fault, and write a configuration."""
    source = out / "src"
    if out.exists():
        shutil.rmtree(out)
    source.mkdir(parents=True)
    for item in ("rtl", "tb"):
        shutil.copytree(item, source / item)
    shutil.copy("design.json", source / "design.json")

    for patch in patches + [fault]:
        with open(patch) as stream:
            result = subprocess.run(["patch", "--batch", "--forward", "--no-backup-if-mismatch", "-p1", "-d",
                                     str(source)], stdin=stream, capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError(f"{name}: {patch} does not apply\n{result.stdout}{result.stderr}")

    subprocess.run([sys.executable, "scripts/relocate_design.py", str(source)], check=True)
    design_path = source / "design.json"
    design = json.loads(design_path.read_text())
    design["bench"]["plusargs"] = FAULT_TESTS
    design_path.write_text(json.dumps(design, indent=1) + "\n")

    config = out / "fault.toml"
    config.write_text(f'# Release 2.1 with the planted fault {name}\n'
                      'include = ["signoff/stub_finder.limits.toml", "signoff/stub_finder.settings.toml", '
                      '"signoff/stub_finder.sources.toml"]\n'
                      f'design = "{design_path}"\n')
    return config


def bench_runs(report_path):
    """Return (run name, status, text) for each bench run of a sign-off report."""
    report = json.loads(report_path.read_text())
    bench = report["checks"].get("bench")
    if not bench or "items" not in bench:
        raise RuntimeError(f"{report_path}: no bench check in the report")
    runs = [(item["name"][4:], item["status"], item.get("text", "")) for item in bench["items"]
            if item["name"].startswith("run/")]
    if len(runs) != len(FAULT_TESTS):
        raise RuntimeError(f"{report_path}: {len(runs)} bench runs, expected {len(FAULT_TESTS)}")
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults", nargs="+", type=Path, help="fault patches, applied after the release patches")
    parser.add_argument("--patch", action="append", type=Path, required=True, help="release patch, in order")
    parser.add_argument("--unseen", action="append", default=[],
                        help="a fault that no port can show, so the bench must pass with it")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--cores", type=int, default=2)
    parser.add_argument("--summary", type=Path, required=True)
    arguments = parser.parse_args()

    lines = []
    wrong = []
    for fault in arguments.faults:
        name = fault.stem
        out = arguments.out / name
        config = prepare(name, fault, arguments.patch, out)
        with open(out / "signoff.log", "w") as log:
            status = subprocess.run(["signoff", "run", str(config), "--only", "design,bench", "-j",
                                     str(arguments.cores), "--out", str(out / "signoff")], stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        runs = bench_runs(out / "signoff" / "report.json")
        failed = [run for run, state, _ in runs if state != "pass"]
        expect_pass = name in arguments.unseen
        if expect_pass:
            verdict = "passes, as expected" if not failed and status == 0 else "fails, but no port can show it"
            if failed or status != 0:
                wrong.append(name)
        else:
            verdict = "caught" if failed and status == 1 else "NOT CAUGHT"
            if not failed or status != 1:
                wrong.append(name)
        lines.append(f"{name}: {verdict}; failed runs: {', '.join(failed) if failed else 'none'}")
        print(lines[-1], flush=True)
        for run, state, text in runs:
            if state != "pass":
                lines.append(f"    {run}: {text[:200]}")

    arguments.summary.write_text("\n".join(lines) + "\n")
    if wrong:
        print(f"FAIL eco bench faults: {', '.join(wrong)} not as expected")
        return 1
    print(f"PASS eco bench faults: {len(arguments.faults) - len(arguments.unseen)} caught, "
          f"{len(arguments.unseen)} unseen as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
