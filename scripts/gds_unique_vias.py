"""Copy of a hardened level's GDS whose via cells carry the level's name.

The flow's GDS merge reads a block's GDS into the parent's layout, and a cell that both define under
one name gets the shapes of both. The power grid generator names its vias by layers, cuts and
pitches only, so the partition's VIA_VIA45_1_2_58_58 (an M4 pad of 120 by 96 nm, on its ring and
SRAM pins) and the top's (104 by 24 nm, in its M2 to M5 stacks) merged: every stack of the top
took the large pad, which the top's database never had. On top-final-8 that gave M4.W.3, M4.S.1
and M4.AUX.3 markers at the stacks and one short from VDD to VSS in LVS.

This copy renames every cell whose name starts with VIA to PREFIX + name, so that nothing merges.
Geometry is unchanged. It fails when the input has not exactly one top cell, when no via cell is
found, or when a renamed name is already taken.

Usage: gds_unique_vias.py INPUT.gds OUTPUT.gds PREFIX
"""
import sys

import klayout.db as db


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[-1])
        return 2
    source, target, prefix = argv[1:]
    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds_unique_vias: {source} has {len(tops)} top cells, expected one")
        return 1
    names = {cell.name for cell in layout.each_cell()}
    vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA")]
    if not vias:
        print(f"gds_unique_vias: {source} has no via cell")
        return 1
    for cell in vias:
        new_name = prefix + cell.name
        if new_name in names:
            print(f"gds_unique_vias: {new_name} already exists in {source}")
            return 1
        cell.name = new_name
    left = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA")]
    if left:
        print(f"gds_unique_vias: {len(left)} via cells kept their names: {left[:5]}")
        return 1
    layout.write(target)
    print(f"gds_unique_vias: {len(vias)} via cells of {tops[0].name} renamed with prefix {prefix}, "
          f"written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
