#!/usr/bin/env python3
"""Lists the layers on which two GDS files of one level differ: the top cell's own shapes by XOR, and
every child cell by its placements, so a metal-only change shows which masks it touched."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.cell(args.top) for layout in layouts]
    if None in tops:
        sys.exit(f"mask_diff: no cell {args.top} in both files")

    # PLACEMENTS
    # Every instance of the top, by cell name and transformation
    placed = []
    for layout, top in zip(layouts, tops):
        instances = sorted((layout.cell(instance.cell_index).name, str(instance.trans))
                           for instance in top.each_inst())
        placed.append(instances)
    # The router's vias are cells of their own, placed in the top, so a changed via shows here.
    removed = set(placed[0]) - set(placed[1])
    added = set(placed[1]) - set(placed[0])
    names = sorted({name for name, _ in removed | added})
    print(f"instances: {len(placed[0])} before, {len(placed[1])} after; {len(removed)} placements gone "
          f"and {len(added)} new")
    for name in names:
        print(f"cell {name}: {sum(1 for entry in removed if entry[0] == name)} gone, "
              f"{sum(1 for entry in added if entry[0] == name)} new")

    # LAYERS
    # The top cell's own shapes on each layer, compared by XOR
    keys = {(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()}
    changed = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            region = db.Region(top.shapes(index)) if index is not None else db.Region()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            changed += 1
            print(f"layer {layer}/{datatype}: changed, {difference.area() / 1e6:.4f} um2 of XOR, "
                  f"{regions[0].count()} shapes before, {regions[1].count()} after")
        else:
            print(f"layer {layer}/{datatype}: unchanged ({regions[0].count()} shapes)")
    print(f"{changed} layers changed")


if __name__ == "__main__":
    main()
