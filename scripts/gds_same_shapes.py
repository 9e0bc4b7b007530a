"""Whether two GDS files draw the same shapes, layer by layer, whatever their cells are named.

The top reads the partition's GDS copy with renamed via cells (scripts/gds_unique_vias.py), while
sign-off's partition run judges the GDS streamed from the database, 6_final.gds: its gds/wires and
gds/cells items find the database's vias by their cell names and fail on the copy. This check
stands in for the levels item: the copy that the top reads must draw exactly what the partition's
run judged. For each layer of either file it flattens the top cell and takes the XOR of the two;
any area left, a layer in one file only, a top-cell name that differs, more than one top cell or a
file that cannot be read fails.

Usage: gds_same_shapes.py JUDGED.gds COPY.gds
"""
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"gds_same_shapes: FAIL, cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_same_shapes: FAIL, {path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    (first, first_top), (second, second_top) = load(argv[1]), load(argv[2])
    if first_top.name != second_top.name:
        print(f"gds_same_shapes: FAIL, top cells {first_top.name} and {second_top.name} differ")
        return 1
    if abs(first.dbu - second.dbu) > 1e-12:
        print(f"gds_same_shapes: FAIL, database units {first.dbu} and {second.dbu} differ")
        return 1
    layers = {}
    for layout, side in ((first, 0), (second, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    store = db.DeepShapeStore()
    store.threads = 4
    failed = 0
    for (number, datatype), (a, b) in sorted(layers.items()):
        name = f"{number}/{datatype}"
        region_a = db.Region(first_top.begin_shapes_rec(a), store) if a is not None else db.Region()
        region_b = db.Region(second_top.begin_shapes_rec(b), store) if b is not None else db.Region()
        if a is None or b is None:
            if not (region_a.is_empty() and region_b.is_empty()):
                print(f"gds_same_shapes: layer {name} has shapes in one file only")
                failed += 1
            continue
        difference = (region_a ^ region_b).area()
        if difference:
            print(f"gds_same_shapes: layer {name} differs by {difference * first.dbu ** 2:.6f} um2")
            failed += 1
    print(f"gds_same_shapes: {len(layers)} layers compared between {argv[1]} and {argv[2]}, "
          f"{failed} differ")
    if failed:
        print("gds_same_shapes: FAIL")
        return 1
    print("gds_same_shapes: PASS, the same shapes on every layer")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
