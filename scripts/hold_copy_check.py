"""Compares a routed level's wires with their held copy, layer by layer.

The ECO's held routes (flow/eco_hold.tcl) copy every wired signal net into special wires, which the
detailed router avoids while it routes the nets that the ECO changed. A shape that the copy lacks
is hidden from the router, and comes back beside the new routes when the wires are restored. This
reads the two DEFs that scripts/hold_copy.tcl writes, merges every routing and cut layer of each,
and fails on any difference. It reads the DEFs with KLayout's reader, not with the copy's code.

    python scripts/hold_copy_check.py WIRED.def HELD.def --lef TECH.lef --lef CELLS.lef ...
"""
import argparse
import os
import sys

import klayout.db as kdb


def load(path, lefs):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    # Cells are read as references only: both DEFs place the same ones, and the check is on wires
    config.macro_resolution_mode = 1
    layout = kdb.Layout()
    layout.read(path, options)
    return layout


def layers(layout):
    return {str(layout.get_info(index)): index for index in layout.layer_indexes()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("wired")
    parser.add_argument("held")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--examples", type=int, default=3)
    args = parser.parse_args()
    # The reader takes a relative LEF path from the DEF's folder, and reads the DEF without the
    # LEF's layers and vias if it finds none there
    lefs = [os.path.abspath(path) for path in args.lef]
    for path in lefs + [args.wired, args.held]:
        if not os.path.isfile(path):
            print(f"hold copy check: FAIL, no file {path}")
            return 1

    wired = load(args.wired, lefs)
    held = load(args.held, lefs)
    wired_layers = layers(wired)
    held_layers = layers(held)
    if not wired_layers or not held_layers:
        print("hold copy check: FAIL, a DEF gave no layer")
        return 1
    differences = 0
    for name in sorted(set(wired_layers) | set(held_layers)):
        regions = []
        for layout, names in ((wired, wired_layers), (held, held_layers)):
            if name in names:
                regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(names[name])).merged())
            else:
                regions.append(kdb.Region())
        xor = regions[0] ^ regions[1]
        only_wired = (regions[0] - regions[1]).count()
        only_held = (regions[1] - regions[0]).count()
        if xor.is_empty():
            print(f"{name}: same ({regions[0].count()} merged polygons)")
            continue
        differences += xor.count()
        examples = ", ".join(str(polygon) for polygon in list(xor.each())[: args.examples])
        print(f"{name}: {only_wired} polygons only in the wires, {only_held} only in the held copy; "
              f"for example {examples}")
    if differences:
        print(f"hold copy check: FAIL, {differences} polygons differ")
        return 1
    print("hold copy check: PASS, the held copy has the wires' shapes on every layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
