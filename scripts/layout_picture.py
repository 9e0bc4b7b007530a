#!/usr/bin/env python3
"""Layout picture of a placed or routed level, with the cells coloured by unit.

Usage: scripts/layout_picture.py DB.odb OUT.png [--width 900] [--wires]
"""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

SCRIPT = Path(__file__).resolve()

CLOCK_TREE = "clock tree"
SCAN_TREE = "scan enable tree"
HOLD = "hold buffers"
REPAIR = "repair and port buffers"
TAPS = "tap and end cells"
TOP_LOGIC = "top-level logic"
WIRES = "signal wires"

KIND_COLOURS = {
    CLOCK_TREE: "#d62728",
    SCAN_TREE: "#111111",
    HOLD: "#ff5fd2",
    REPAIR: "#8a8a8a",
    TOP_LOGIC: "#8c564b",
    TAPS: "#dddddd",
    WIRES: "#d5dce4",
}

UNIT_COLOURS = ["#0067a5", "#f38400", "#008856", "#875692", "#f3c300", "#1fb8c3", "#8db600", "#a1caf1",
                "#b3446c", "#604e97", "#c2b280", "#2b3d26", "#f99379", "#7fd4a0", "#dcd300", "#a0522d"]

TAP_COLOURS = ["#000075", "#800000", "#469990", "#808000"]

HIERARCHY = re.compile(r"(?<!\\)/")
CLOCK_CELL = re.compile(r"^clk(buf|load|delay|head|tap|trunk|htree)")
SCAN_CELL = re.compile(r"^scan_(en_tree_|out_\d+_buffer)")
HOLD_CELL = re.compile(r"^hold\d+$")
REPAIR_CELL = re.compile(r"^(place|rebuffer|split|wire|load_slew|max_cap|max_length|input|output|fanout)\d+$")
FANOUT_TAP = re.compile(r"^g_tap\\\[(\d+)\\\]")


def classify(name):
    """Kind or unit of a standard cell, from its name."""
    parts = HIERARCHY.split(name)
    leaf = parts[-1]
    if CLOCK_CELL.match(leaf):
        return CLOCK_TREE
    if SCAN_CELL.match(leaf):
        return SCAN_TREE
    if HOLD_CELL.match(leaf):
        return HOLD
    if REPAIR_CELL.match(leaf):
        return REPAIR
    if len(parts) == 1:
        return TOP_LOGIC
    tap = FANOUT_TAP.match(parts[1]) if parts[0] == "u_fanout" else None
    if tap:
        return f"u_fanout/g_tap[{tap.group(1)}]"
    return parts[0]


# Dump, run inside openroad -python

def dump(db_path, out_path, wires):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(db_path))
    block = db.getChip().getBlock()
    die = block.getDieArea()
    lines = [f"design\t{block.getName()}\t{Path(db_path).name}",
             f"die\t{die.xMin()}\t{die.yMin()}\t{die.xMax()}\t{die.yMax()}",
             f"dbu\t{block.getDbUnitsPerMicron()}"]

    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if master.isBlock():
            lines.append("block\t{}\t{}\t{}\t{}\t{}\t{}".format(inst.getName(), master.getName(), *corners))
            continue
        if master.getType() == "CORE_SPACER" or master.isFiller():
            continue
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"):
            kind = TAPS
        else:
            kind = classify(inst.getName())
        cells.append((corners[1], corners[3], corners[0], corners[2], kind))

    counts = {}
    for *_, kind in cells:
        counts[kind] = counts.get(kind, 0) + 1
    for kind, count in counts.items():
        lines.append(f"count\t{kind}\t{count}")

    # Abutting cells of one kind in a row are drawn as one rectangle
    cells.sort()
    merged = []
    for bottom, top, left, right, kind in cells:
        if merged:
            last = merged[-1]
            if last[0] == bottom and last[1] == top and last[4] == kind and left <= last[3]:
                last[3] = max(last[3], right)
                continue
        merged.append([bottom, top, left, right, kind])
    for bottom, top, left, right, kind in merged:
        lines.append(f"cell\t{kind}\t{left}\t{bottom}\t{right}\t{top}")

    if wires:
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        for net in block.getNets():
            if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
                continue
            iterator = odb.dbWirePathItr()
            iterator.begin(net.getWire())
            while iterator.getNextPath(path):
                while iterator.getNextShape(piece):
                    shape = piece.shape
                    if not shape.isVia():
                        lines.append(f"wire\t{shape.xMin()}\t{shape.yMin()}\t{shape.xMax()}\t{shape.yMax()}")

    Path(out_path).write_text("\n".join(lines) + "\n")


# Drawing, run inside klayout with the offscreen Qt platform

def free_bands(die, blocks):
    """Bands across the whole die that no block reaches, from south to north."""
    spans = sorted((y0, y1) for *_, y0, x1, y1 in blocks)
    bands, bottom = [], die[1]
    for y0, y1 in spans:
        if y0 > bottom:
            bands.append((bottom, y0))
        bottom = max(bottom, y1)
    if bottom < die[3]:
        bands.append((bottom, die[3]))
    return bands


def draw(dump_path, png_path, width):
    import pya

    cells, blocks, wires = [], [], []
    counts = {}
    for line in Path(dump_path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "cell":
            cells.append((fields[1], *map(int, fields[2:6])))
        elif fields[0] == "wire":
            wires.append(tuple(map(int, fields[1:5])))
        elif fields[0] == "block":
            blocks.append((fields[1], fields[2], *map(int, fields[3:7])))
        elif fields[0] == "count":
            counts[fields[1]] = int(fields[2])
        elif fields[0] == "die":
            die = tuple(map(int, fields[1:5]))
        elif fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "design":
            design, source = fields[1], fields[2]

    # Colours, the largest units first; the legend lists units by name, then the other kinds
    units = sorted((kind for kind in counts if kind not in KIND_COLOURS), key=lambda unit: -counts[unit])
    taps = sorted(unit for unit in units if unit.startswith("u_fanout/g_tap["))
    colours = dict(KIND_COLOURS)
    for index, unit in enumerate(taps):
        colours[unit] = TAP_COLOURS[index % len(TAP_COLOURS)]
    for index, unit in enumerate(unit for unit in units if unit not in taps):
        colours[unit] = UNIT_COLOURS[index % len(UNIT_COLOURS)]
    legend = sorted(units) + [kind for kind in KIND_COLOURS if kind in counts]
    if wires:
        counts[WIRES] = len(wires)
        legend.append(WIRES)

    # drawText takes the alignment as a plain int in KLayout's binding.
    centre = int(pya.Qt.AlignCenter)
    left_aligned = int(pya.Qt.AlignLeft) | int(pya.Qt.AlignVCenter)

    def font_of(size):
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(size)
        return font

    # Page layout: legend beside a tall die and below a wide one, where thin bands of cells
    # between the blocks are repeated at a larger scale.
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    margin = 12
    row_height = 18
    if die_height >= die_width:
        legend_width = 250
        scale = (width - legend_width - 3 * margin) / die_width
        legend_columns = 1
    else:
        scale = (width - 2 * margin) / die_width
        legend_columns = 4
    page_bottom = margin + round(die_height * scale)

    details = []
    if blocks:
        for bottom, top in reversed(free_bands(die, blocks)):
            down = (top - bottom) * scale
            if not 0.02 * die_height * scale <= down <= 0.1 * die_height * scale:
                continue
            pieces = min(6, math.ceil(80 / down))
            if top == die[3]:
                name = "North strip"
            elif bottom == die[1]:
                name = "South strip"
            else:
                name = "Channel"
            title = (f"{name}, y {bottom / dbu:.1f} to {top / dbu:.1f} µm, {pieces} times the scale above, "
                     f"cut into {pieces} pieces from west to east")
            details.append((title, bottom, top, pieces))

    gap = 6
    detail_height = sum(row_height + pieces * (round((top - bottom) * scale * pieces) + row_height + gap)
                        for _, bottom, top, pieces in details)
    if legend_columns == 1:
        column_width = legend_width
        legend_origin = (width - legend_width - margin, margin)
        height = max(page_bottom, margin + (len(legend) + 1) * row_height) + margin + detail_height
    else:
        column_width = (width - 2 * margin) // legend_columns
        legend_origin = (margin, page_bottom + margin + detail_height)
        height = legend_origin[1] + math.ceil((len(legend) + 1) / legend_columns) * row_height + margin

    image = pya.QImage(width, height, pya.QImage.Format_RGB32)
    image.fill(pya.QColor("#ffffff"))
    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
    font = font_of(12)
    painter.setFont(font)
    brushes = {kind: pya.QColor(colour) for kind, colour in colours.items()}
    outline = pya.QPen(pya.QColor("#333333"))
    outline.setWidthF(1.5)

    # Geometry stays in Python tuples because QRectF's accessors crash in KLayout's binding.
    def paint_window(window, left, top, window_scale, window_cells, window_wires):
        def place(x0, y0, x1, y1):
            return (left + (x0 - window[0]) * window_scale, top + (window[3] - y1) * window_scale,
                    (x1 - x0) * window_scale, (y1 - y0) * window_scale)

        # Cells are drawn four times finer and averaged down, so that cells narrower than a
        # pixel blend into their neighbours instead of leaving moire between the rows.
        fine = 4
        across = round((window[2] - window[0]) * window_scale)
        down = round((window[3] - window[1]) * window_scale)
        layer = pya.QImage(across * fine, down * fine, pya.QImage.Format_RGB32)
        layer.fill(pya.QColor("#ffffff"))
        layer_painter = pya.QPainter(layer)
        for name, master, x0, y0, x1, y1 in blocks:
            x, y, w, h = place(x0, y0, x1, y1)
            layer_painter.fillRect(pya.QRectF((x - left) * fine, (y - top) * fine, w * fine, h * fine),
                                   pya.QColor("#eeeeee"))

        # Signal wires go under the cells, one fine pixel wide and in a pale colour
        layer_painter.setPen(pya.QColor(colours[WIRES]))
        for x0, y0, x1, y1 in window_wires:
            x, y, w, h = place(x0, y0, x1, y1)
            x, y, w, h = (x - left) * fine, (y - top) * fine, w * fine, h * fine
            if w >= h:
                layer_painter.drawLine(pya.QLineF(x, y + h / 2, x + w, y + h / 2))
            else:
                layer_painter.drawLine(pya.QLineF(x + w / 2, y, x + w / 2, y + h))

        for kind, x0, y0, x1, y1 in window_cells:
            x, y, w, h = place(x0, y0, x1, y1)
            layer_painter.fillRect(pya.QRectF((x - left) * fine, (y - top) * fine, w * fine, h * fine),
                                   brushes[kind])
        layer_painter.end()

        # Qt's smooth scaling is bilinear, which averages exactly only when halving.
        for step in (2, 1):
            layer = layer.scaled(across * step, down * step, pya.Qt.IgnoreAspectRatio,
                                 pya.Qt.SmoothTransformation)
        painter.drawImage(pya.QPointF(left, top), layer)

        painter.setPen(outline)
        painter.setBrush(pya.QBrush())
        painter.drawRect(pya.QRectF(left, top, across, down))
        return place

    # Whole die
    place = paint_window(die, margin, margin, scale, cells, wires)

    # Block outlines and names
    for name, master, x0, y0, x1, y1 in blocks:
        x, y, w, h = place(x0, y0, x1, y1)
        painter.setPen(outline)
        painter.setBrush(pya.QBrush())
        painter.drawRect(pya.QRectF(x, y, w, h))
        parts = HIERARCHY.split(name.replace("\\[", "[").replace("\\]", "]"))
        text = "/".join(parts[-2:]) + f"\n{master}"
        upright = h > w * 2
        painter.setFont(font_of(12 if upright else max(12, min(22, int(w / 10)))))
        painter.setPen(pya.QColor("#000000"))
        if upright:
            painter.save()
            painter.translate(pya.QPointF(x + w / 2, y + h / 2))
            painter.rotate(-90)
            painter.drawText(pya.QRectF(-h / 2, -w / 2, h, w), centre, text)
            painter.restore()
        else:
            painter.drawText(pya.QRectF(x, y, w, h), centre, text)
    painter.setFont(font)

    # Bands between the blocks, enlarged
    tap_centres = {}
    for tap in taps:
        boxes = [cell for cell in cells if cell[0] == tap]
        tap_centres[tap] = (sorted((cell[1] + cell[3]) / 2 for cell in boxes)[len(boxes) // 2],
                            sorted((cell[2] + cell[4]) / 2 for cell in boxes)[len(boxes) // 2])
    y = page_bottom + margin
    for title, bottom, top, pieces in details:
        painter.setPen(pya.QColor("#000000"))
        painter.drawText(pya.QRectF(margin, y, width - 2 * margin, row_height), left_aligned, title)
        y += row_height
        band_cells = [cell for cell in cells if cell[4] > bottom and cell[2] < top]
        band_wires = [wire for wire in wires if wire[3] > bottom and wire[1] < top]
        piece_width = die_width / pieces
        for piece in range(pieces):
            x0 = die[0] + piece * piece_width
            window = (x0, bottom, x0 + piece_width, top)
            piece_place = paint_window(window, margin, y + row_height, scale * pieces,
                                       [cell for cell in band_cells if cell[3] > x0 and cell[1] < window[2]],
                                       [wire for wire in band_wires if wire[2] > x0 and wire[0] < window[2]])
            painter.setPen(pya.QColor("#000000"))
            painter.drawText(pya.QRectF(margin, y, width - 2 * margin, row_height), left_aligned,
                             f"x {x0 / dbu:.1f} to {window[2] / dbu:.1f} µm")

            # Fan-out taps, named at the median of their cells and pushed apart where they overlap
            label_end = margin + 130
            for tap, (tap_x, tap_y) in sorted(tap_centres.items(), key=lambda item: item[1][0]):
                if not (x0 <= tap_x < window[2] and bottom <= tap_y < top):
                    continue
                mark, *_ = piece_place(tap_x, tap_y, tap_x, tap_y)
                label_left = max(mark - 30, label_end + 4)
                label_end = label_left + 60
                painter.setPen(pya.QColor(colours[tap]))
                painter.drawLine(pya.QLineF(mark, y + row_height - 1, mark, y + row_height + 4))
                painter.drawLine(pya.QLineF(mark, y + row_height - 1, label_left + 30, y + row_height - 1))
                painter.drawText(pya.QRectF(label_left, y - 2, 60, row_height), centre, tap.split("/")[1])
            y += round((top - bottom) * scale * pieces) + row_height + gap

    # Legend
    x, y = legend_origin
    painter.setPen(pya.QColor("#000000"))
    painter.drawText(pya.QRectF(x, y, column_width, row_height), left_aligned, f"{design}, {source}")
    per_column = math.ceil((len(legend) + 1) / legend_columns)
    for index, kind in enumerate(legend, start=1):
        column, row = divmod(index, per_column)
        left = x + column * column_width
        top = y + row * row_height
        painter.fillRect(pya.QRectF(left, top + 4, 18, 11), pya.QColor(colours[kind]))
        painter.setPen(pya.QColor("#000000"))
        painter.drawText(pya.QRectF(left + 24, top, column_width - 24, row_height), left_aligned,
                         f"{kind} ({counts[kind]:,}{' segments' if kind == WIRES else ''})")

    painter.end()
    if not image.save(str(png_path), "PNG"):
        raise RuntimeError(f"could not write {png_path}")


# Command line

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("db", type=Path, help="OpenROAD database, read only")
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=900, help="width of the picture in pixels")
    parser.add_argument("--wires", action="store_true", help="draw the routed signal wires as well")
    args = parser.parse_args()
    if not args.db.is_file():
        sys.exit(f"layout_picture: no database {args.db}")
    args.png.parent.mkdir(parents=True, exist_ok=True)

    with tempfile.TemporaryDirectory() as folder:
        dump_path = Path(folder) / "cells.tsv"
        log_path = Path(folder) / "tools.log"
        start = time.time()
        command = ["openroad", "-python", "-no_splash", "-exit", str(SCRIPT), "--dump", str(args.db.resolve()),
                   str(dump_path)] + (["--wires"] if args.wires else [])
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if code != 0 or not dump_path.is_file():
            sys.exit(f"layout_picture: OpenROAD failed (exit {code}):\n{log_path.read_text()[-2000:]}")
        dumped = time.time()

        args.png.unlink(missing_ok=True)

        # KLayout needs a GUI application for the font database, hence -z and the offscreen platform.
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
        command = ["klayout", "-z", "-nc", "-rx", "-r", str(SCRIPT), "-rd", f"cell_list={dump_path}",
                   "-rd", f"picture={args.png.resolve()}", "-rd", f"picture_width={args.width}"]
        with open(log_path, "w") as log:
            code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        if code != 0 or not args.png.is_file():
            sys.exit(f"layout_picture: KLayout failed (exit {code}):\n{log_path.read_text()[-2000:]}")
        counts = [line.split("\t")[1:] for line in dump_path.read_text().splitlines() if line.startswith("count\t")]
    summary = ", ".join(f"{kind} {count}" for kind, count in sorted(counts, key=lambda item: -int(item[1])))
    print(f"{args.png}: {summary}; read in {dumped - start:.0f} s, drawn in {time.time() - dumped:.0f} s")


if "pya" in sys.modules and "cell_list" in globals():
    draw(globals()["cell_list"], globals()["picture"], int(globals()["picture_width"]))
elif __name__ == "__main__" and len(sys.argv) >= 4 and sys.argv[1] == "--dump":
    dump(sys.argv[2], sys.argv[3], "--wires" in sys.argv[4:])
elif __name__ == "__main__":
    main()
