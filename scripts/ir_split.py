#!/usr/bin/env python3
"""Static IR drop of rae_part or rae_top against the level's share of the drop, with a voltage map of the top."""

import argparse
import json
import os
import pathlib
import re
import struct
import subprocess
import sys
import time
import tomllib
import zlib

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "ir_split.tcl"
LEVELS = {"part": ("rae_part", 0.8), "top": ("rae_top", 2.2)}
CELL_LIBRARIES = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
]
RESULTS = ["annotated_pct", "total_power_mw", "VDD_drop_pct", "VSS_drop_pct", "VDD_drop_mv", "VSS_drop_mv"]


def feed_points(config, bumps):
    """Sources of each net: the sign-off configuration's [power] if it has them, else the bump file's."""
    for path in (config, bumps):
        if path is None:
            continue
        with open(path, "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
        if sources:
            if set(sources) != {"VDD", "VSS"}:
                sys.exit(f"ir_split: {path} has sources for {sorted(sources)}, not VDD and VSS")
            return path, sources
    sys.exit("ir_split: no [power] sources in " + ", ".join(str(path) for path in (config, bumps) if path))


def window_of(config):
    """The power window that the sign-off configuration asks for, as sign-off prints it."""
    try:
        with open(config, "rb") as stream:
            power = tomllib.load(stream).get("power", {})
    except (OSError, ValueError) as error:
        sys.exit(f"ir_split: cannot read {config}: {error}")
    return tuple(power.get(key) for key in ("from_ns", "to_ns"))


def walk_activity(folder, config):
    """Sign-off's activity script of its power check, and the window that it was counted over."""
    script = folder / "activity" / "activity.tcl"
    summary = folder / "report.json"
    try:
        text = script.read_text()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"ir_split: cannot read the activity {script}: {error}")
    rates = re.findall(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', text, re.MULTILINE)
    if not rates:
        sys.exit(f"ir_split: {script} holds no pin activity")
    try:
        toggling = sum(float(rate) > 0 for _, rate, _ in rates)
    except ValueError as error:
        sys.exit(f"ir_split: {script}: unreadable rate ({error})")
    if toggling == 0:
        sys.exit(f"ir_split: the window of {script} holds no activity (no pin toggles)")

    try:
        power = json.loads(summary.read_text())["checks"]["power"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"ir_split: no power check in {summary}: {error}")
    counted = next((found for note in power.get("notes", [])
                    if (found := re.match(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note))), None)
    asked = window_of(config)
    if counted is None:
        if asked != (None, None):
            sys.exit(f"ir_split: {summary} counts activity over the whole run, {config} asks for "
                     f"{asked[0]} to {asked[1]} ns; run sign-off's power check again")
        window = "the whole run"
    else:
        if all(isinstance(time, (int, float)) for time in asked) and (f"{asked[0]:g}", f"{asked[1]:g}") != counted.group(1, 2):
            sys.exit(f"ir_split: {summary} counts activity from {counted[1]} to {counted[2]} ns, {config} asks for "
                     f"{asked[0]} to {asked[1]} ns; run sign-off's power check again")
        window = f"{counted[1]} to {counted[2]} ns of {counted[3]}"
    return script, window, len(rates), toggling


def write_png(path, pixels, width, height):
    """8-bit RGB PNG from rows of (r, g, b) tuples."""
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0, 0, 160), (0, 170, 255), (0, 200, 0), (255, 220, 0), (220, 0, 0)]
    position = fraction * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    weight = position - index
    return tuple(int(a + (b - a) * weight) for a, b in zip(stops[index], stops[index + 1]))


def voltage_map(csv_path, png_path, limit_mv, bands, scale):
    """The heat map's drop in each bin, against the share, with the SRAM bands outlined in white."""
    cells = []
    for line in csv_path.read_text().splitlines()[1:]:
        x0, y0, x1, y1, value = (float(field) for field in line.split(","))
        cells.append((x0, y0, x1, y1, value))
    if not cells:
        return None
    step = min(x1 - x0 for x0, _, x1, _, _ in cells)
    columns = int(max(x1 for _, _, x1, _, _ in cells) / step) + 1
    rows = int(max(y1 for _, _, _, y1, _ in cells) / step) + 1
    grid = [[None] * columns for _ in range(rows)]
    for x0, y0, x1, y1, value in cells:
        grid[int(y0 / step)][int(x0 / step)] = value
    pixels = []
    for row in reversed(range(rows)):
        line = [(60, 60, 60) if value is None else colour(value / limit_mv) for value in grid[row]]
        line = [pixel for pixel in line for _ in range(scale)]
        pixels += [list(line) for _ in range(scale)]
    height, width = len(pixels), len(pixels[0])
    for left, bottom, right, top in bands:
        x0, x1 = int(left / step * scale), min(int(right / step * scale), width - 1)
        y0 = height - 1 - min(int(top / step * scale), height - 1)
        y1 = height - 1 - int(bottom / step * scale)
        for x in range(x0, x1 + 1):
            pixels[y0][x] = pixels[y1][x] = (255, 255, 255)
        for y in range(y0, y1 + 1):
            pixels[y][x0] = pixels[y][x1] = (255, 255, 255)
    write_png(png_path, pixels, width, height)
    inside = [value for x0, y0, x1, y1, value in cells
              if any(l <= (x0 + x1) / 2 <= r and b <= (y0 + y1) / 2 <= t for l, b, r, t in bands)]
    return max(inside) if inside else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--db", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--share-pct", type=float, help="default: 0.8 for the partition, 2.2 for the top")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--sram-mw", type=float, default=4.0)
    parser.add_argument("--part-mw", type=float, help="top: power of each partition")
    parser.add_argument("--part-report", type=pathlib.Path, help="top: a partition run's report, for its total power")
    parser.add_argument("--config", type=pathlib.Path, help="sign-off configuration; default: the level's")
    parser.add_argument("--bumps", type=pathlib.Path, default=ROOT / "flow" / "rae_top" / "bumps.toml")
    parser.add_argument("--signoff", type=pathlib.Path,
                        help="output folder of the level's sign-off power check; default: build/signoff/LEVEL")
    parser.add_argument("--check-inputs", action="store_true", help="check the activity and stop before the analysis")
    parser.add_argument("--platform", type=pathlib.Path, default=ROOT / "build" / "platform" / "asap7_rl")
    parser.add_argument("--map-layer", default="M8", help="top: layer of the voltage map")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    design, default_share = LEVELS[args.level]
    share = default_share if args.share_pct is None else args.share_pct
    config = args.config or ROOT / "signoff" / f"{design}.toml"
    folder = args.signoff or ROOT / "build" / "signoff" / design
    activity, window, pins, toggling = walk_activity(folder, config)
    print(f"ir_split: activity of {pins} pins ({toggling} toggling) over {window}, from {activity}")
    if args.check_inputs:
        return 0
    args.out.mkdir(parents=True, exist_ok=True)
    library_dir = args.platform / "lib" / "NLDM"
    libraries = [library_dir / pattern.format(vt=vt) for vt in ("RVT", "LVT") for pattern in CELL_LIBRARIES]
    libraries.append(library_dir / "fakeram_256x128.lib")
    env = dict(os.environ)
    env.update({
        "IR_LEVEL": design,
        "IR_DB": str(args.db),
        "IR_OUT": str(args.out),
        "IR_SHARE_PCT": str(share),
        "IR_VOLTS": str(args.volts),
        "IR_SRAM_MW": str(args.sram_mw),
        "IR_LIBERTY": " ".join(str(path) for path in libraries),
        "IR_PLATFORM_RC": str(args.platform / "setRC.tcl"),
        "IR_LAYER_RC": str(ROOT / "flow" / "rae_top" / "layer_rc.tcl"),
        "IR_ACTIVITY": str(activity),
        "IR_MAP_LAYER": args.map_layer,
        "QT_QPA_PLATFORM": "offscreen",
    })

    if args.level == "top":
        if args.part_report:
            found = re.search(r"^result\s+total_power_mw\s+(\S+)$", args.part_report.read_text(), re.MULTILINE)
            if not found:
                sys.exit(f"ir_split: no total_power_mw in {args.part_report}")
            args.part_mw = float(found.group(1))
        if args.part_mw is None:
            parser.error("the top needs --part-mw or --part-report")
        env["IR_PART_MW"] = str(args.part_mw)
        source_file, sources = feed_points(config, args.bumps)
        print(f"ir_split: feed points from {source_file}")
        for net, points in sources.items():
            vsrc = args.out / f"sources_{net}.csv"
            voltage = args.volts if net == "VDD" else 0.0
            vsrc.write_text("".join(f"{x:.3f},{y:.3f},0.4,{voltage}\n" for _, x, y in points))
            env[f"IR_SOURCES_{net}"] = str(vsrc)

    log = args.out / f"ir_{design}.log"
    report = args.out / f"ir_{design}.rpt"
    report.unlink(missing_ok=True)
    # The top's voltage map comes from the GUI's heat map, so that session runs the GUI offscreen
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads)]
    command += ["-gui", str(SCRIPT)] if args.level == "top" else ["-exit", str(SCRIPT)]
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            stream.write(f"Error: cannot start openroad: {error}\n")
            code = 127
    minutes = (time.monotonic() - start) / 60

    problems = []
    if code not in (0, 1):
        problems.append(f"openroad exit code {code}")
    text = report.read_text() if report.is_file() else ""
    figures = dict(re.findall(r"^result\s+(\S+)\s+(.+)$", text, re.MULTILINE))
    problems += [f"no {key} in the report" for key in RESULTS if key not in figures]
    if "== end ==" not in text:
        problems.append("report incomplete")
    log_text = log.read_text()
    psm_power = re.findall(r"^Total power\s*:\s*(\S+) W$", log_text, re.MULTILINE)
    if len(psm_power) == 2 and report.is_file():
        figures["psm_power_mw"] = f"{float(psm_power[0]) * 1000:.3f}"
        with open(report, "a") as stream:
            stream.write(f"result psm_power_mw         {figures['psm_power_mw']}\n")
    problems += re.findall(r"^(\[ERROR.*|Error.*|IR ERROR.*)$", log_text, re.MULTILINE)
    # PSM warns, and goes on, where a cell or macro is not connected to the grid
    problems += [line for line in log_text.splitlines() if line.startswith("[WARNING PSM")]
    for net in ("VDD", "VSS"):
        key = f"{net}_drop_pct"
        if key in figures and float(figures[key]) > share:
            problems.append(f"{net} drops {figures[key]}%, over the {share}% share")

    band_lines = []
    if args.level == "top" and not [p for p in problems if "report" in p]:
        bands = [tuple(float(value) for value in figures[key].split()) for key in ("band_south", "band_north")]
        for net in ("VDD", "VSS"):
            worst = voltage_map(args.out / f"ir_{design}_{net}_map.csv", args.out / f"ir_{design}_{net}.png",
                                share / 100 * args.volts * 1000, bands, 2)
            if worst is None:
                problems.append(f"no {net} map inside the SRAM bands")
            else:
                band_lines.append(f"{net} worst drop on {args.map_layer} over the SRAM bands: {worst:.3f} mV "
                                  f"({worst / args.volts / 10:.4f}%), map ir_{design}_{net}.png")

    print(f"ir_split: {design} in {minutes:.1f} min, share {share}%, power {figures.get('total_power_mw', '-')} mW "
          f"(analysis {figures.get('psm_power_mw', '-')} mW)")
    for net in ("VDD", "VSS"):
        print(f"  {net}: {figures.get(net + '_drop_mv', '-')} mV, {figures.get(net + '_drop_pct', '-')}%")
    for line in band_lines:
        print(f"  {line}")
    for problem in problems:
        print(f"  FAIL: {problem}")
    print("IR FAIL" if problems else "IR PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
