#!/usr/bin/env python3
"""Partition utilization, channel widths between the partitions at the top, and the top outline."""

import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

# Taps and fill are left out of the judged utilization: taps follow the tap pitch, not the design,
# and fill would take any core to 100%. Both figures are printed.
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP")
PHYSICAL_NAMES = re.compile(r"^(FILLER|TAPCELL|DECAP|ENDCAP)")
ROOT = Path(__file__).resolve().parent.parent
PLAN_KEYS = ("aspect", "core_margin", "channel", "column_gap", "x_grid", "y_grid")

try:
    import odb
except ImportError:
    odb = None


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def say(self, text=""):
        self.lines.append(text)
        print(text)

    def result(self, name, passed, detail):
        self.say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_block(path, lefs):
    if not Path(path).is_file():
        raise CheckError(f"cannot read {path}: no such file")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        if not lefs:
            raise CheckError(f"{path} is a DEF, give its LEF files with --lef")
        for lef in lefs:
            if not Path(lef).is_file():
                raise CheckError(f"cannot read {lef}: no such file")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    return chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical(master):
    return master.getType() in PHYSICAL_TYPES or bool(PHYSICAL_NAMES.match(master.getName()))


def check_utilization(report, block, target, tolerance):
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        raise CheckError(f"{block.getName()} has no core area")
    core_area = um(block, core.dx()) * um(block, core.dy())
    logic = physical = macros = 0.0
    counts = [0, 0, 0]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            if inst.getPlacementStatus() == "NONE":
                raise CheckError(f"macro {inst.getName()} is not placed")
            box = inst.getBBox()
            width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
            height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
            macros += um(block, max(width, 0)) * um(block, max(height, 0))
            counts[2] += 1
        elif is_physical(master):
            physical += um(block, master.getWidth()) * um(block, master.getHeight())
            counts[1] += 1
        else:
            logic += um(block, master.getWidth()) * um(block, master.getHeight())
            counts[0] += 1
    if counts[0] == 0:
        raise CheckError(f"{block.getName()} holds no standard cell")
    free = core_area - macros
    utilization = 100.0 * (logic + macros) / core_area

    report.say(f"Partition {block.getName()}: core {um(block, core.dx()):.3f} x {um(block, core.dy()):.3f} um"
               f" = {core_area:.1f} um2")
    report.say(f"  standard cells {logic:.1f} um2 ({counts[0]}), taps and fill {physical:.1f} um2 ({counts[1]}),"
               f" macros {macros:.1f} um2 ({counts[2]})")
    report.say(f"  (cells + macros) / core: {utilization:.1f}%, {100.0 * (logic + physical + macros) / core_area:.1f}%"
               f" with taps and fill")
    report.say(f"  cells / free core: {100.0 * logic / free:.1f}%, {100.0 * (logic + physical) / free:.1f}%"
               f" with taps and fill")
    report.result("partition utilization", abs(utilization - target) <= tolerance,
                  f"{utilization:.1f}% against {target:g}% +- {tolerance:g} points, taps and fill left out")


def read_settings(plan_path, die_path):
    """The floorplan figures that die.tcl uses, from plan.tcl and die.tcl."""
    try:
        plan = Path(plan_path).read_text()
        die = Path(die_path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read the floorplan scripts: {error}")
    settings = {}
    for key in PLAN_KEYS:
        match = re.search(rf"^\s*set\s+::rae_{key}\s+([0-9.]+)\s*$", plan, re.MULTILINE)
        if not match:
            raise CheckError(f"{plan_path} sets no ::rae_{key}")
        settings[key] = float(match[1])
    for key in ("area_growth", "strip_utilization"):
        match = re.search(rf"^\s*set\s+{key}\s+([0-9.]+)\s*$", die, re.MULTILINE)
        if not match:
            raise CheckError(f"{die_path} sets no {key}")
        settings[key] = float(match[1])

    # The arithmetic below is die.tcl's: fail rather than judge a die.tcl that reads differently
    match = re.search(r"\$step\s*<\s*(\d+)", die)
    expected = ["rows_width", "rows_height", "strip_area", "die_height", "die_width", "rae_aspect"]
    if not match or not all(word in die for word in expected):
        raise CheckError(f"{die_path} no longer sizes the die as this check expects")
    settings["steps"] = int(match[1])
    return settings


def die_arithmetic(settings, width, height, cell_area, channel, column_gap):
    """Width, height and strip of the top die, as die.tcl computes them."""
    aspect = settings["aspect"]
    margin = settings["core_margin"]
    rows_width = 4 * width + 3 * column_gap + 2 * margin
    rows_height = 2 * height + channel + 2 * margin
    strip_area = settings["area_growth"] * cell_area / settings["strip_utilization"]
    die_width = rows_width
    for _ in range(settings["steps"]):
        strip = strip_area / die_width
        die_width = max(rows_width, aspect * (rows_height + strip))
    die_height = math.ceil(die_width / aspect / settings["y_grid"] - 1e-6) * settings["y_grid"]
    die_width = math.ceil(aspect * die_height / settings["x_grid"] - 1e-6) * settings["x_grid"]
    return {"rows_width": rows_width, "rows_height": rows_height, "strip_area": strip_area,
            "die_width": die_width, "die_height": die_height, "strip": die_height - rows_height}


def cell_area_of(block):
    return sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight())
               for i in block.getInsts() if not i.getMaster().isBlock())


def partitions_of(block):
    found = [i for i in block.getInsts() if i.getMaster().isBlock() and i.getMaster().getName() == "rae_part"]
    if len(found) != 8:
        raise CheckError(f"{block.getName()} has {len(found)} rae_part instances, not eight")
    for inst in found:
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            raise CheckError(f"{inst.getName()} is not placed")
    return found


def check_channels(report, block, limit):
    parts = partitions_of(block)
    rows = {}
    for inst in parts:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    if len(rows) != 2 or any(len(row) != 4 for row in rows.values()):
        raise CheckError(f"the partitions stand in {len(rows)} rows of {sorted(len(r) for r in rows.values())},"
                         " not two rows of four")
    south, north = (sorted(rows[y], key=lambda i: i.getBBox().xMin()) for y in sorted(rows))

    channel = um(block, min(i.getBBox().yMin() for i in north) - max(i.getBBox().yMax() for i in south))
    gaps = []
    for row in (north, south):
        gaps += [um(block, east.getBBox().xMin() - west.getBBox().xMax()) for west, east in zip(row, row[1:])]
    report.say("Channels between the partitions")
    report.say(f"  interface channel (between the rows) {channel:.3f} um")
    report.say(f"  column gaps north {', '.join(f'{g:.3f}' for g in gaps[:3])} um,"
               f" south {', '.join(f'{g:.3f}' for g in gaps[3:])} um")
    report.result("interface channel", 0 < channel <= limit, f"{channel:.3f} um, limit {limit:g} um")
    worst = max(gaps)
    report.result("column gaps", min(gaps) > 0 and worst <= limit,
                  f"{min(gaps):.3f} to {worst:.3f} um, limit {limit:g} um")

    faults = [f"{i.getName()} is {i.getOrient()}" for i in north if i.getOrient() != "MX"]
    faults += [f"{i.getName()} is {i.getOrient()}" for i in south if i.getOrient() != "R0"]
    faults += [f"columns {n.getName()} and {s.getName()} do not line up" for n, s in zip(north, south)
               if n.getBBox().xMin() != s.getBBox().xMin()]
    report.result("rows", not faults, "; ".join(faults) if faults else "north row MX, south row R0, columns aligned")
    return north, south


def check_outline(report, block, north, south, settings, cell_area, cell_source, part_block, limit):
    die = block.getDieArea()
    core = block.getCoreArea()
    master = north[0].getMaster()
    width, height = um(block, master.getWidth()), um(block, master.getHeight())
    die_width, die_height = um(block, die.dx()), um(block, die.dy())
    tolerance = 0.5 / block.getDbUnitsPerMicron()

    report.say("Top outline")
    report.say(f"  partition abstract in the top {width:.3f} x {height:.3f} um, top cells {cell_area:.1f} um2"
               f" ({cell_source})")
    report.say(f"  plan: aspect {settings['aspect']:g}, channel {settings['channel']:g} um, column gaps"
               f" {settings['column_gap']:g} um, core margin {settings['core_margin']:g} um, strip sized for"
               f" {settings['area_growth']:g} x cells at {100 * settings['strip_utilization']:g}%")
    flow = die_arithmetic(settings, width, height, cell_area, settings["channel"], settings["column_gap"])
    report.say(f"  rows {flow['rows_width']:.3f} x {flow['rows_height']:.3f} um, strip area {flow['strip_area']:.0f} um2")
    report.say(f"  plan's die {flow['die_width']:.3f} x {flow['die_height']:.3f} um"
               f" ({flow['die_width'] / flow['die_height']:.4f}:1), strip {flow['strip']:.3f} um")
    report.say(f"  database die {die_width:.3f} x {die_height:.3f} um ({die_width / die_height:.4f}:1)")
    matches = abs(flow["die_width"] - die_width) <= tolerance and abs(flow["die_height"] - die_height) <= tolerance
    report.result("die against the plan", matches,
                  "the database's die is the plan's" if matches else
                  f"plan {flow['die_width']:.3f} x {flow['die_height']:.3f} um, database {die_width:.3f} x {die_height:.3f} um")

    # One x-grid step of rounding is allowed on the width
    slack = abs(die_width - settings["aspect"] * die_height)
    report.result("aspect", die_width > die_height and slack <= settings["x_grid"] + tolerance,
                  f"{die_width / die_height:.4f}:1, long edge north, {slack:.3f} um off {settings['aspect']:g}:1")

    strip = um(block, core.yMax() - max(i.getBBox().yMax() for i in north))
    south_edge = um(block, min(i.getBBox().yMin() for i in south) - core.yMin())
    report.result("top strip", strip > south_edge,
                  f"{strip:.3f} um between the north row and the core's north edge, south row"
                  f" {south_edge:.3f} um above the core's south edge")

    # The same arithmetic at the specification's channel limit, and on the partition as built
    at_limit = die_arithmetic(settings, width, height, cell_area, limit, limit)
    report.say(f"  at {limit:g} um channels and gaps: die {at_limit['die_width']:.3f} x {at_limit['die_height']:.3f} um,"
               f" strip {at_limit['strip']:.3f} um")
    if part_block is not None:
        part_die = part_block.getDieArea()
        built = (um(part_block, part_die.dx()), um(part_block, part_die.dy()))
        for label, channel, gap in (("plan's channels", settings["channel"], settings["column_gap"]),
                                    (f"{limit:g} um channels", limit, limit)):
            outline = die_arithmetic(settings, built[0], built[1], cell_area, channel, gap)
            report.say(f"  partition as built ({built[0]:.3f} x {built[1]:.3f} um), {label}: die"
                       f" {outline['die_width']:.3f} x {outline['die_height']:.3f} um, strip {outline['strip']:.3f} um")
        same = abs(built[0] - width) <= tolerance and abs(built[1] - height) <= tolerance
        report.result("partition abstract", same,
                      "the top's abstract has the partition's outline" if same else
                      f"the top was placed on {width:.3f} x {height:.3f} um, the partition is"
                      f" {built[0]:.3f} x {built[1]:.3f} um")
    else:
        report.say("  partition database not given: the outline of the partition as built is not checked")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", help="placed partition database (.odb, or .def with --lef)")
    parser.add_argument("--top", help="placed top database (.odb, or .def with --lef)")
    parser.add_argument("--top-synth", help="top's synthesized database, for the cell area that sized the die"
                        " (default: 1_synth.odb beside --top)")
    parser.add_argument("--top-cell-area", type=float, help="top cell area at synthesis, um2, instead of --top-synth")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for DEF inputs, technology first")
    parser.add_argument("--plan", default=str(ROOT / "flow/rae_top/plan.tcl"))
    parser.add_argument("--die", default=str(ROOT / "flow/rae_top/die.tcl"))
    parser.add_argument("--utilization", type=float, default=54.0, help="partition target, percent")
    # The core was sized for 54% from the synthesized cell area. Two points are about 5% of the
    # partition's cell area, which is what placement buffering and repair may add before the core
    # has to be sized again.
    parser.add_argument("--tolerance", type=float, default=2.0, help="on the utilization, percentage points")
    parser.add_argument("--max-channel", type=float, default=12.0, help="um")
    parser.add_argument("--report", help="text report to write")
    arguments = parser.parse_args()

    if odb is None:
        command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print(f"FAIL cannot start openroad: {error}")
            return 1
        print(result.stdout, end="")
        if result.returncode not in (0, 1) or "check_outline: " not in result.stdout:
            verdict = f"FAIL openroad stopped with exit code {result.returncode} before the check ended\ncheck_outline: FAIL\n"
            print(verdict, end="")
            if arguments.report:
                Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
                Path(arguments.report).write_text(result.stdout + verdict)
            return 1
        return result.returncode
    if not arguments.part and not arguments.top:
        parser.error("give --part, --top or both")

    report = Report()
    part_block = None
    if arguments.part:
        try:
            part_block = read_block(arguments.part, arguments.lef)
            report.say(f"Partition database {arguments.part}")
            check_utilization(report, part_block, arguments.utilization, arguments.tolerance)
        except CheckError as error:
            report.result("partition", False, str(error))
        report.say()

    if arguments.top:
        try:
            block = read_block(arguments.top, arguments.lef)
            report.say(f"Top database {arguments.top}")
            north, south = check_channels(report, block, arguments.max_channel)
            settings = read_settings(arguments.plan, arguments.die)
            if arguments.top_cell_area is not None:
                cell_area, source = arguments.top_cell_area, "given"
            else:
                synth = arguments.top_synth or str(Path(arguments.top).parent / "1_synth.odb")
                cell_area, source = cell_area_of(read_block(synth, arguments.lef)), f"synthesis, {synth}"
            check_outline(report, block, north, south, settings, cell_area, source, part_block, arguments.max_channel)
        except CheckError as error:
            report.result("top", False, str(error))
        report.say()

    report.say(f"check_outline: {'FAIL' if report.failures else 'PASS'}, {report.failures} failed")
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
