#!/usr/bin/env python3
"""Clock tree scatter of one level: the variants, the band of each power group and the offset from sign-off."""

import argparse
import json
import pathlib
import sys

GROUPS = ["clock", "sequential", "combinational", "macro", "total"]
SIGNOFF_GROUPS = {
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
    "total": "power_mw",
}


def read_figures(folder):
    figures = {}
    for name in ["move.txt", "tree_scatter.txt"]:
        path = folder / name
        if not path.exists():
            continue
        for line in path.read_text().splitlines():
            key, value = line.split()
            figures[key] = float(value)
    if "total_mw" not in figures:
        sys.exit(f"{folder}: no power figures")
    return figures


def clocks_of(figures):
    return sorted(key[len("insertion_"):-len("_ns")] for key in figures if key.startswith("insertion_"))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", action="append", required=True, help="NAME=FOLDER")
    parser.add_argument("--routed", required=True, help="folder of the estimate on sign-off's layout")
    parser.add_argument("--signoff", required=True, help="report.json of the level's sign-off run")
    arguments = parser.parse_args()

    variants = []
    for item in arguments.variant:
        name, folder = item.split("=", 1)
        variants.append((name, read_figures(pathlib.Path(folder))))
    routed = read_figures(pathlib.Path(arguments.routed))
    signoff = json.loads(pathlib.Path(arguments.signoff).read_text())["figures"]
    clocks = clocks_of(variants[0][1])
    if not clocks or any(clocks_of(figures) != clocks for _, figures in variants):
        sys.exit("the variants do not name the same clocks")

    # Variants
    header = ["Variant", "Move (sites/rows)", "Mean move (um)"] + [f"{group.capitalize()} (mW)" for group in GROUPS]
    header += ["Buffers", "buf_2/4/8", "Clock wire (um)"]
    for clock in clocks:
        header += [f"Insertion {clock} (ns)", f"Skew {clock} (ns)"]
    rows = []
    for name, figures in variants:
        row = [name, f"{figures['sites']:.0f}/{figures['rows']:.0f}", f"{figures['mean_move_um']:.2f}"]
        row += [f"{figures[group + '_mw']:.3f}" for group in GROUPS]
        row += [f"{figures['clock_buffers']:.0f}",
                "/".join(f"{figures['sg13g2_buf_' + size]:.0f}" for size in ["2", "4", "8"]),
                f"{figures['clock_wire_um']:.0f}"]
        for clock in clocks:
            row += [f"{figures[f'insertion_{clock}_ns']:.3f}", f"{figures[f'skew_{clock}_ns']:.3f}"]
        rows.append(row)
    print(table(header, rows))
    print()

    # Band over every variant, the unmoved one included
    reference = variants[0][1]
    band_keys = [(f"{group.capitalize()} power (mW)", f"{group}_mw", 3) for group in GROUPS]
    band_keys += [("Clock buffers", "clock_buffers", 0), ("Clock wire (um)", "clock_wire_um", 0)]
    for clock in clocks:
        band_keys += [(f"Insertion {clock} (ns)", f"insertion_{clock}_ns", 3),
                      (f"Skew {clock} (ns)", f"skew_{clock}_ns", 3)]
    rows = []
    for label, key, digits in band_keys:
        values = [figures[key] for _, figures in variants]
        spread = max(values) - min(values)
        share = f"{100 * spread / reference[key]:.1f}" if reference[key] else "-"
        rows.append([label, f"{reference[key]:.{digits}f}", f"{min(values):.{digits}f}", f"{max(values):.{digits}f}",
                     f"{spread:.{digits}f}", share])
    print(table(["Figure", "Unmoved", "Min", "Max", "Spread", "Spread (%)"], rows))
    print()

    # Offset of the unmoved estimate from sign-off, split at the same estimate on sign-off's layout and extraction
    rows = []
    for group in GROUPS:
        estimate = reference[f"{group}_mw"]
        layout = routed[f"{group}_mw"]
        final = signoff[SIGNOFF_GROUPS[group]]
        rows.append([f"{group.capitalize()} power (mW)", f"{estimate:.3f}", f"{layout:.3f}", f"{final:.3f}",
                     f"{estimate - layout:+.3f}", f"{layout - final:+.3f}", f"{estimate - final:+.3f}"])
    for clock in clocks:
        for kind in ["insertion", "skew"]:
            key = f"{kind}_{clock}_ns"
            rows.append([f"{kind.capitalize()} {clock} (ns)", f"{reference[key]:.3f}", f"{routed[key]:.3f}", "",
                         f"{reference[key] - routed[key]:+.3f}", "", ""])
    print(table(["Figure", "Estimate", "Routed", "Sign-off", "Estimate - routed", "Routed - sign-off", "Total"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
