"""Feed points of rae_top's supplies, for the sign-off configuration's [power] sources.

Run in OpenROAD's Python on the floorplan database, after the power grid:

    openroad -python -exit flow/rae_top/bumps.py DATABASE OUTPUT

Each supply has bumps on a 50 um grid, the densest that the package allows for one rail. Both
grids use the same rows, which are centred on the die so that the outermost come as close to the
north and south edges as the pads allow, and along a row the bumps alternate between VDD and VSS
every 25 um. A bump is not one point: its 16 um pad lands on every M9 strap of its net that runs
under it, so the feed points are spread along those straps over the pad's length.
"""

import sys

import odb

PITCH = 50.0
PAD = 16.0
POINT_STEP = 4.0
LAYER = "M9"


def straps(block, net_name, dbu):
    """Centre x and y span of each M9 strap of the net, in um."""
    found = []
    for swire in block.findNet(net_name).getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != LAYER:
                continue
            found.append(((wire.xMin() + wire.xMax()) / 2 / dbu, wire.yMin() / dbu, wire.yMax() / dbu))
    return found


def sites(low, high, step):
    """Centres of a lattice of the given step along one axis, centred on the die, pads inside it."""
    count = int((high - low - PAD) // step) + 1
    first = low + (high - low - (count - 1) * step) / 2
    return [first + k * step for k in range(count)]


def points(block, net_name, parity, dbu):
    die = block.getDieArea()
    left, bottom, right, top = (value / dbu for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    lines = straps(block, net_name, dbu)
    found = []
    for y in sites(bottom, top, PITCH):
        for x in sites(left, right, PITCH / 2)[parity::2]:
            under = [line for line in lines if abs(line[0] - x) <= PAD / 2]
            if not under:
                sys.exit(f"bumps: no {LAYER} strap of {net_name} under the pad at ({x:.1f}, {y:.1f})")
            steps = int(PAD // POINT_STEP)
            for strap_x, low, high in under:
                for k in range(steps):
                    point_y = y - PAD / 2 + POINT_STEP / 2 + k * POINT_STEP
                    if low <= point_y <= high:
                        found.append((strap_x, point_y))
    return found


def main():
    database, output = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    lines = [
        "# Feed points of rae_top, written by flow/rae_top/bumps.py from the floorplan database.",
        f"# Bumps of each supply on a {PITCH:g} um grid in common rows, VDD and VSS alternating along each row;",
        f"# each {PAD:g} um pad is modelled by points {POINT_STEP:g} um apart on the M9 straps under it.",
        "[power]",
    ]
    for net_name, parity in (("VDD", 0), ("VSS", 1)):
        found = points(block, net_name, parity, dbu)
        lines.append(f"sources.{net_name} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in found]
        lines.append("]")
        print(f"bumps: {net_name} {len(found)} points")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


main()
