"""Layouts for the bad-input cases of scripts/gds_unique_vias.py, written at test time.

  two_tops.gds    two top cells
  no_vias.gds     one top cell and no via cell
  taken.gds       a via cell whose new name is already taken
  clean.gds       one top cell with two via cells placed in it
  renamed.gds     clean.gds with its via cells renamed (same shapes)
  moved.gds       clean.gds with one via placed 24 nm off
  extra.gds       clean.gds with a shape on a layer that clean.gds does not have
"""
import argparse
from pathlib import Path

import klayout.db as db


def layout_with(top_names, via_names, extra_names=()):
    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(40, 0)
    tops = [layout.create_cell(name) for name in top_names]
    for name in list(via_names) + list(extra_names):
        cell = layout.create_cell(name)
        cell.shapes(metal).insert(db.Box(-60, -48, 60, 48))
        tops[0].insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    out = parser.parse_args().out
    out.mkdir(parents=True, exist_ok=True)
    layout_with(["A", "B"], ["VIA_VIA45"]).write(str(out / "two_tops.gds"))
    layout_with(["A"], []).write(str(out / "no_vias.gds"))
    layout_with(["A"], ["VIA_VIA45"], ["p_VIA_VIA45"]).write(str(out / "taken.gds"))
    layout_with(["A"], ["VIA_VIA45", "VIA_VIA45_1_2_58_58"]).write(str(out / "clean.gds"))
    layout_with(["A"], ["p_VIA_VIA45", "p_VIA_VIA45_1_2_58_58"]).write(str(out / "renamed.gds"))
    moved = layout_with(["A"], ["VIA_VIA45", "VIA_VIA45_1_2_58_58"])
    top = moved.cell("A")
    for instance in list(top.each_inst())[:1]:
        instance.transform(db.Trans(0, 24))
    moved.write(str(out / "moved.gds"))
    extra = layout_with(["A"], ["VIA_VIA45", "VIA_VIA45_1_2_58_58"])
    extra.cell("A").shapes(extra.layer(50, 0)).insert(db.Box(0, 0, 24, 24))
    extra.write(str(out / "extra.gds"))


if __name__ == "__main__":
    main()
