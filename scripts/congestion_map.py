#!/usr/bin/env python3
"""Routing congestion map of a globally routed level, as a PNG.

Usage: scripts/congestion_map.py --db 5_1_grt.odb [--layers grt_layers.tcl] --out DIR --name NAME
       scripts/congestion_map.py --csv NAME_congestion.csv --out DIR --name NAME

Runs scripts/congestion_map.tcl in OpenROAD's GUI (offscreen), which routes the database globally
again and dumps the GUI's routing heat map (usage of each bin in percent, worst layer), and draws
it from blue (empty) to red (100% or more). Writes NAME_congestion.csv and NAME_congestion.png,
and prints the share of bins over 80% and 100%. Fails when OpenROAD fails or writes no map.
"""

import argparse
import os
import struct
import subprocess
import sys
import zlib
from pathlib import Path

SCRIPT = Path(__file__).with_name("congestion_map.tcl")


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0, 0, 160), (0, 170, 255), (0, 200, 0), (255, 220, 0), (220, 0, 0)]
    position = fraction * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    weight = position - index
    return tuple(int(a + (b - a) * weight) for a, b in zip(stops[index], stops[index + 1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", type=Path, help="database after global routing")
    parser.add_argument("--csv", type=Path, help="draw a heat map written before, without OpenROAD")
    parser.add_argument("--layers", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--name", required=True)
    parser.add_argument("--pixels", type=int, default=800, help="width of the picture")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.csv:
        csv_path = args.csv
        if not csv_path.is_file():
            sys.exit(f"congestion_map: no heat map {csv_path}")
    else:
        if not args.db or not args.db.is_file():
            sys.exit(f"congestion_map: no database {args.db}")
        csv_path = args.out / f"{args.name}_congestion.csv"
        log = args.out / f"{args.name}_congestion.log"
        env = dict(os.environ, QT_QPA_PLATFORM="offscreen", CONG_DB=str(args.db.resolve()),
                   CONG_CSV=str(csv_path.resolve()), CONG_LAYERS=str(args.layers.resolve()) if args.layers else "")
        with open(log, "w") as stream:
            code = subprocess.run(["openroad", "-no_init", "-no_splash", "-gui", str(SCRIPT)], env=env,
                                  stdout=stream, stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        if code != 0 or "congestion map written" not in text or not csv_path.is_file():
            sys.exit(f"congestion_map: OpenROAD failed (exit {code}), see {log}")
    cells = []
    for line in csv_path.read_text().splitlines()[1:]:
        fields = line.split(",")
        if len(fields) != 5:
            sys.exit(f"congestion_map: unparsed line in {csv_path}: {line}")
        cells.append(tuple(float(field) for field in fields))
    if not cells:
        sys.exit(f"congestion_map: empty map in {csv_path}")
    left = min(x0 for x0, *_ in cells)
    bottom = min(y0 for _, y0, *_ in cells)
    right = max(x1 for _, _, x1, _, _ in cells)
    top = max(y1 for _, _, _, y1, _ in cells)
    width = args.pixels
    height = max(1, round(width * (top - bottom) / (right - left)))
    scale = width / (right - left)
    pixels = [[(60, 60, 60)] * width for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        pixel = colour(value / 100.0)
        columns = range(int((x0 - left) * scale), max(int((x0 - left) * scale) + 1, int((x1 - left) * scale)))
        for row in range(int((y0 - bottom) * scale), max(int((y0 - bottom) * scale) + 1, int((y1 - bottom) * scale))):
            line = pixels[height - 1 - min(row, height - 1)]
            for column in columns:
                line[min(column, width - 1)] = pixel
    png = args.out / f"{args.name}_congestion.png"
    write_png(png, pixels, width, height)
    values = [value for *_, value in cells]
    over80 = sum(value > 80 for value in values) / len(values) * 100
    over100 = sum(value > 100 for value in values) / len(values) * 100
    print(f"{args.name}: {len(values)} bins, worst {max(values):.1f}%, "
          f"{over80:.1f}% of bins over 80%, {over100:.1f}% over 100%; map {png}")


if __name__ == "__main__":
    main()
