#!/usr/bin/env python3
"""Hold a placed rae_part and its flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TOP_LAYER = "M5"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SRAM = "fakeram_256x128"
SRAM_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
CHAIN_COUNT = 4
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

try:
    import odb
except ImportError:
    odb = None


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match[1]] = match[2]
    return values


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def check_config(report, config):
    faults = []
    for key in ("MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        value = config.get(key)
        if value is None:
            faults.append(f"{key} unset")
        elif layer_index(value) > layer_index(TOP_LAYER):
            faults.append(f"{key} = {value}")
    for key in ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        value = config.get(key)
        if value is not None and layer_index(value) > layer_index(TOP_LAYER):
            faults.append(f"{key} = {value}")
    report.result("config layers", not faults,
                  ", ".join(faults) + f" above {TOP_LAYER}" if faults else f"signal layers end at {TOP_LAYER}")


def box_of(shape):
    return shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def check_layers(report, block):
    faults = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer and layer_index(layer.getName()) > layer_index(TOP_LAYER):
                    faults.append(f"pin {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer and layer_index(layer.getName()) > layer_index(TOP_LAYER):
                    faults.append(f"supply {net.getName()} on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == decoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer and layer_index(layer.getName()) > layer_index(TOP_LAYER):
                    faults.append(f"net {net.getName()} on {layer.getName()}")
                    break
    report.result("database layers", not faults,
                  "; ".join(sorted(set(faults))[:10]) if faults else f"pins and wires on {TOP_LAYER} or below")


def check_pins(report, block):
    die = block.getDieArea()
    faults = []
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        pins = bterm.getBPins()
        if not pins:
            faults.append(f"{bterm.getName()} has no pin")
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                if supply:
                    if layer != TOP_LAYER:
                        faults.append(f"supply pin {bterm.getName()} on {layer}")
                elif shape.yMax() != die.yMax() or shape.yMin() < die.yMax() - 2 * block.getDbUnitsPerMicron():
                    faults.append(f"{bterm.getName()} is not on the north edge")
    signal_count = sum(1 for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND"))
    report.result("pin sides", not faults,
                  "; ".join(faults[:10]) if faults else f"{signal_count} signal pins on the north edge, supply pins on {TOP_LAYER}")


def sram_instances(block):
    return sorted((i for i in block.getInsts() if i.getMaster().getName() == SRAM), key=lambda i: i.getBBox().xMin())


def check_macros(report, block):
    core = block.getCoreArea()
    srams = sram_instances(block)
    faults = []
    if len(srams) != 4:
        faults.append(f"{len(srams)} SRAMs instead of 4")
    orientations = [i.getOrient() for i in srams]
    if len(srams) == 4 and orientations != SRAM_ORIENTATIONS:
        faults.append(f"orientations west to east are {' '.join(orientations)}, planned {' '.join(SRAM_ORIENTATIONS)}")
    for inst in srams:
        box = inst.getBBox()
        if box.yMin() != core.yMin():
            faults.append(f"{inst.getName()} is not flush with the core's south edge")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            faults.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
    if len(srams) == 4:
        if srams[0].getBBox().xMin() != core.xMin() or srams[3].getBBox().xMax() != core.xMax():
            faults.append("the outer SRAMs are not flush with the core's west and east edges")
        for west, east in ((srams[0], srams[1]), (srams[2], srams[3])):
            if east.getBBox().xMin() <= west.getBBox().xMax():
                faults.append(f"{west.getName()} and {east.getName()} leave no channel")
    report.result("macro orientation", not faults,
                  "; ".join(faults) if faults else "two pairs MY|R0 on the south edge, pin edges facing, flush with the core")


def check_utilization(report, block, target, growth):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
               if i.getMaster().getType() not in ("CORE_SPACER",))
    utilization = 100.0 * used / core_area
    passed = target - 5 <= utilization <= target + growth
    report.result("utilization", passed,
                  f"{utilization:.1f}% of a {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um core "
                  f"(sized at {target}%, at most {target + growth}% once placed)")


def check_keepouts(report, block, max_density, halo_um):
    srams = sram_instances(block)
    faults = []
    channels = []
    if len(srams) == 4:
        for west, east in ((srams[0], srams[1]), (srams[2], srams[3])):
            channels.append((west.getBBox().xMax(), west.getBBox().yMin(), east.getBBox().xMin(), east.getBBox().yMax()))
    blockages = [(box_of(b.getBBox()), 0.0 if b.isSoft() else b.getMaxDensity()) for b in block.getBlockages()]
    details = []
    for channel in channels:
        area = (channel[2] - channel[0]) * (channel[3] - channel[1])
        cover = [density for box, density in blockages if overlap_area(box, channel) >= 0.95 * area]
        if not cover:
            faults.append(f"channel at x = {channel[0] / block.getDbUnitsPerMicron():.2f} um has no blockage")
        elif min(cover) > max_density:
            faults.append(f"channel blockage allows {min(cover):.0f}%")
        cells = sum(overlap_area(box_of(i.getBBox()), channel) for i in block.getInsts()
                    if not i.getMaster().isBlock() and i.getPlacementStatus() != "NONE")
        density = 100.0 * cells / area
        details.append(f"{density:.0f}%")
        if density > max_density + 10:
            faults.append(f"channel at x = {channel[0] / block.getDbUnitsPerMicron():.2f} um is {density:.0f}% full")
    halo = round(halo_um * block.getDbUnitsPerMicron())
    for sram in srams:
        box = box_of(sram.getBBox())
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        rows = [row.getName() for row in block.getRows() if overlap_area(box_of(row.getBBox()), keepout)]
        if rows:
            faults.append(f"rows {', '.join(rows[:3])} reach into the {halo_um} um halo of {sram.getName()}")
    report.result("keep-outs", not faults,
                  "; ".join(faults[:10]) if faults else f"SRAM channels under {len(blockages)} blockages, filled to {', '.join(details)}, rows {halo_um} um clear of the SRAMs")


def scan_loads(net, seen=None):
    """Scan inputs and ports reached from a net through buffers and inverters, with their inversions."""
    seen = set() if seen is None else seen
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    found = [("port", bterm, 0) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst, 0))
        elif PASS_THROUGH.match(master):
            inverts = 1 if master.startswith("INV") else 0
            for output in inst.getITerms():
                if output.isOutputSignal():
                    found += [(kind, item, parity ^ inverts) for kind, item, parity in scan_loads(output.getNet(), seen)]
    return found


def check_chains(report, block, chain_file):
    flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    faults = []
    chains = []
    reached = set()
    for c in range(CHAIN_COUNT):
        port = block.findBTerm(f"scan_in[{c}]")
        loads = scan_loads(port.getNet() if port else None)
        order, parity = [], 0
        while True:
            flop_loads = [item for item in loads if item[0] == "flop"]
            port_loads = [item for item in loads if item[0] == "port" and item[1].getName().startswith("scan_out")]
            if len(flop_loads) == 1 and not port_loads:
                inst = flop_loads[0][1]
                if inst.getName() in reached:
                    faults.append(f"chain {c} meets {inst.getName()} again")
                    break
                reached.add(inst.getName())
                order.append(inst.getName())
                parity ^= flop_loads[0][2] ^ 1
                loads = scan_loads(inst.findITerm("QN").getNet())
            elif len(port_loads) == 1 and not flop_loads:
                if port_loads[0][1].getName() != f"scan_out[{c}]":
                    faults.append(f"chain {c} ends at {port_loads[0][1].getName()}")
                parity ^= port_loads[0][2]
                break
            else:
                faults.append(f"chain {c} forks or stops after {len(order)} flops")
                break
        chains.append((order, parity))
    missing = flops - reached
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain")
    lengths = [len(order) for order, _ in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"unbalanced chains {lengths}")

    enable = block.findBTerm("scan_en")
    enabled = set()
    front = [enable.getNet()] if enable and enable.getNet() else []
    seen = set()
    while front:
        net = front.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SE" and inst.getMaster().getName().startswith("SDFH"):
                enabled.add(inst.getName())
            elif iterm.isInputSignal() and PASS_THROUGH.match(inst.getMaster().getName()) and not inst.getMaster().getName().startswith("INV"):
                front += [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet()]
    if flops - enabled:
        faults.append(f"{len(flops - enabled)} scan flops not enabled from scan_en")

    if chain_file and Path(chain_file).exists():
        recorded = []
        for line in Path(chain_file).read_text().splitlines():
            if line.startswith("chain "):
                recorded.append([])
            elif line.startswith("  ") and recorded:
                recorded[-1].append(line.strip())
        for c, (order, _) in enumerate(chains):
            if c < len(recorded) and order[-1:] and order[-1] != recorded[c][-1]:
                faults.append(f"chain {c} ends on {order[-1]}, the stitch recorded {recorded[c][-1]}")
    elif chain_file:
        faults.append(f"no chain record {chain_file}")
    summary = ", ".join(f"{len(order)}{' inverting' if parity else ''}" for order, parity in chains)
    report.result("scan chains", not faults, "; ".join(faults[:10]) if faults else f"{CHAIN_COUNT} chains of {summary} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", help="placed OpenROAD database")
    parser.add_argument("--def", dest="def_file", help="placed DEF, with --lef")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--chains", help="chain record of the stitch")
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--growth", type=float, default=12.0)
    parser.add_argument("--channel-density", type=float, default=40.0)
    parser.add_argument("--halo", type=float, default=0.5, help="row keep-out around each SRAM, um")
    arguments = parser.parse_args()

    if odb is None:
        command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", os.path.abspath(__file__)] + sys.argv[1:]
        return subprocess.run(command).returncode

    report = Report()
    check_config(report, read_config(arguments.config))

    db = odb.dbDatabase.create()
    if arguments.db:
        odb.read_db(db, arguments.db)
    elif arguments.def_file:
        for lef in arguments.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), arguments.def_file)
    else:
        parser.error("give --db or --def")
    block = db.getChip().getBlock()

    check_layers(report, block)
    check_pins(report, block)
    check_macros(report, block)
    check_utilization(report, block, arguments.utilization, arguments.growth)
    check_keepouts(report, block, arguments.channel_density, arguments.halo)
    check_chains(report, block, arguments.chains)

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
