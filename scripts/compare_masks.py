#!/usr/bin/env python3
"""Compare two GDS files layer by layer and list the layers whose shapes changed."""

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--out", required=True, help="table of layers to write")
    return parser.parse_args()


def load(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"compare_masks: {path} has no cell {top}")
    return layout, cell


def layer_names(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def main():
    arguments = parse_arguments()
    before, before_top = load(arguments.before, arguments.top)
    after, after_top = load(arguments.after, arguments.top)

    # Shapes of the whole hierarchy, layer by layer, as merged regions: a shape
    # counts as changed where it stands in one file and not in the other
    store = db.DeepShapeStore()
    before_layers = layer_names(before)
    after_layers = layer_names(after)
    rows = []
    for key in sorted(set(before_layers) | set(after_layers)):
        regions = []
        for layout, top, layers in ((before, before_top, before_layers), (after, after_top, after_layers)):
            region = db.Region()
            if key in layers:
                region = db.Region(top.begin_shapes_rec(layers[key]), store)
            regions.append(region)
        removed = regions[0] - regions[1]
        added = regions[1] - regions[0]
        rows.append((key, regions[0].count(), regions[1].count(), removed.count(), added.count(),
                     removed.area(), added.area()))

    changed = [row for row in rows if row[3] or row[4]]
    with open(arguments.out, "w") as table:
        table.write("layer\tdatatype\tshapes_before\tshapes_after\tpolygons_removed\tpolygons_added\t"
                    "area_removed_um2\tarea_added_um2\n")
        for (layer, datatype), count_before, count_after, removed, added, area_removed, area_added in rows:
            table.write(f"{layer}\t{datatype}\t{count_before}\t{count_after}\t{removed}\t{added}\t"
                        f"{area_removed * before.dbu ** 2:.3f}\t{area_added * after.dbu ** 2:.3f}\n")
    for (layer, datatype), _, _, removed, added, area_removed, area_added in changed:
        print(f"changed {layer}/{datatype}: {removed} polygons removed, {added} added")
    print(f"compare_masks: {len(changed)} of {len(rows)} layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
