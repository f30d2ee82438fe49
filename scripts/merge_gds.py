#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells, macros and hardened blocks."""

import argparse
import os
import sys
import tempfile

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[],
                        help="GDS of library cells and macros, those inside the blocks too")
    parser.add_argument("--block", action="append", default=[],
                        help="GDS of a hardened block, whose own cells are renamed apart")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cell that may stay without layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def read_def(arguments):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    config.lef_files = [os.path.abspath(name) for name in arguments.lef]
    config.read_lef_with_def = False
    # Cells of the DEF's components come out as empty ghost cells, which the
    # GDS files read below fill in
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def library_names(files):
    names = set()
    for name in files:
        library = db.Layout()
        library.read(name)
        names.update(cell.name for cell in library.each_cell())
    return names


def renamed_block(block_file, shared, work_dir):
    """Copy of a block's GDS whose cells, other than the library's and its top, carry the block's name."""
    layout = db.Layout()
    layout.read(block_file)
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        sys.exit(f"{block_file}: {len(tops)} top cells, expected one")
    top = layout.cell(tops[0])
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name not in shared:
            cell.name = f"{top.name}_{cell.name}"
    copy = os.path.join(work_dir, os.path.basename(block_file))
    layout.write(copy)
    return copy


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        sys.exit(f"{arguments.def_file}: {len(tops)} top cells, expected one")
    top = layout.cell(tops[0])

    ghosts = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell()}
    print(f"{top.name}: {len(ghosts)} cells to take from GDS")

    # A cell that exists already is kept: the library's cells come once, even
    # where a block's GDS holds copies of them
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    shared = library_names(arguments.gds)
    with tempfile.TemporaryDirectory() as work_dir:
        files = list(arguments.gds)
        files += [renamed_block(name, shared, work_dir) for name in arguments.block]
        for name in files:
            layout.read(name, options)

    missing = sorted(cell.name for cell in layout.each_cell()
                     if cell.name in ghosts and cell.is_empty() and cell.name not in arguments.allow_empty)
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # No dates in the file, so that the same layout gives the same bytes
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(arguments.out, save)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
