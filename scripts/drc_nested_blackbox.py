#!/usr/bin/env python3
"""DRC markers of one rule against the outlines of black boxes nested in hardened blocks.

The kit has no layout for the SRAM. Sign-off's partition run takes it as a black box, drawn as its
LEF pins, while the top's run reads the partition's GDS, in which the SRAM cell is empty, so the
partition grid's M4 pads on the SRAM's M4 supply pins stand alone there. This check stands in for
the top's drc item on the rules named: every marker of those rules must lie inside the outline of
a nested black box (the SRAM, in top coordinates); a marker outside fails, as does a line of the
marker file that does not parse, or a marker file with no marker of the rule.

    boxes: openroad -python scripts/drc_nested_blackbox.py boxes --top-odb T.odb \
               --block-odb B.odb --block rae_part --macro fakeram_256x128 --out boxes.txt
    check: python3 scripts/drc_nested_blackbox.py check --markers violations.txt \
               --boxes boxes.txt --rule M4.W.3

The marker file has one marker a line: RULE X0 Y0 X1 Y1 (um). The boxes file has one outline a
line: NAME X0 Y0 X1 Y1 (um).
"""
import argparse
import sys


# A point of the master under each orientation, before the instance's offset (LEF/DEF orientations)
ORIENTATIONS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}


def place(orient, x, y):
    for name, function in ORIENTATIONS.items():
        if orient == name or orient.endswith("." + name) or orient.endswith("_" + name):
            return function(x, y)
    sys.exit(f"drc_nested_blackbox: unknown orientation {orient}")


def write_boxes(args):
    import odb  # only in OpenROAD's Python

    block_db = odb.dbDatabase.create()
    odb.read_db(block_db, args.block_odb)
    block = block_db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    inner = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == args.macro:
            box = inst.getBBox()
            inner.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not inner:
        sys.exit(f"drc_nested_blackbox: no instance of {args.macro} in {args.block_odb}")

    top_db = odb.dbDatabase.create()
    odb.read_db(top_db, args.top_odb)
    top = top_db.getChip().getBlock()
    if top.getDbUnitsPerMicron() != dbu:
        sys.exit("drc_nested_blackbox: the two databases have different units")
    count = 0
    with open(args.out, "w") as out:
        for inst in top.getInsts():
            if inst.getMaster().getName() != args.block:
                continue
            transform = inst.getTransform()
            orient = transform.getOrient()
            orient = orient if isinstance(orient, str) else str(orient)
            offset_x, offset_y = transform.getOffset()[:2]
            for name, x0, y0, x1, y1 in inner:
                corners = [place(orient, x, y) for x, y in ((x0, y0), (x1, y1))]
                xs = [x + offset_x for x, _ in corners]
                ys = [y + offset_y for _, y in corners]
                out.write(f"{inst.getName()}/{name} {min(xs) / dbu:.4f} {min(ys) / dbu:.4f} "
                          f"{max(xs) / dbu:.4f} {max(ys) / dbu:.4f}\n")
                count += 1
    if count == 0:
        sys.exit(f"drc_nested_blackbox: no instance of {args.block} in {args.top_odb}")
    print(f"drc_nested_blackbox: {count} outlines of {args.macro} written to {args.out}")


def read_rows(path, what):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if len(fields) != 5:
                    raise ValueError
                rows.append((fields[0], *map(float, fields[1:])))
            except ValueError:
                sys.exit(f"drc_nested_blackbox: FAIL, line {number} of {what} {path} does not parse: {line.strip()}")
    return rows


def check(args):
    boxes = read_rows(args.boxes, "boxes")
    if not boxes:
        sys.exit(f"drc_nested_blackbox: FAIL, no outline in {args.boxes}")
    markers = read_rows(args.markers, "markers")
    rules = set(args.rule)
    slack = args.tolerance
    inside = outside = 0
    examples = []
    others = {}
    for rule, x0, y0, x1, y1 in markers:
        if rule not in rules:
            others[rule] = others.get(rule, 0) + 1
            continue
        hit = any(bx0 - slack <= x0 and x1 <= bx1 + slack and by0 - slack <= y0 and y1 <= by1 + slack
                  for _, bx0, by0, bx1, by1 in boxes)
        if hit:
            inside += 1
        else:
            outside += 1
            if len(examples) < 5:
                examples.append(f"{rule} ({x0}, {y0}) to ({x1}, {y1})")
    print(f"drc_nested_blackbox: {len(markers)} markers read; rules {', '.join(sorted(rules))}: "
          f"{inside} inside the {len(boxes)} nested black-box outlines, {outside} outside")
    for rule in sorted(others):
        print(f"drc_nested_blackbox: {others[rule]} markers of {rule}, not judged here")
    for example in examples:
        print(f"drc_nested_blackbox: outside: {example}")
    if inside + outside == 0:
        sys.exit("drc_nested_blackbox: FAIL, no marker of the rules named")
    if outside:
        sys.exit("drc_nested_blackbox: FAIL")
    print("drc_nested_blackbox: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    boxes = sub.add_parser("boxes")
    boxes.add_argument("--top-odb", required=True)
    boxes.add_argument("--block-odb", required=True)
    boxes.add_argument("--block", required=True)
    boxes.add_argument("--macro", required=True)
    boxes.add_argument("--out", required=True)
    checking = sub.add_parser("check")
    checking.add_argument("--markers", required=True)
    checking.add_argument("--boxes", required=True)
    checking.add_argument("--rule", action="append", required=True)
    checking.add_argument("--tolerance", type=float, default=0.0, help="um beyond an outline still inside")
    args, _ = parser.parse_known_args()
    if args.command == "boxes":
        write_boxes(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
