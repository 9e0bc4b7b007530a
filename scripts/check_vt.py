#!/usr/bin/env python3
"""Hold netlists and GDS files to the threshold-voltage rules: no SLVT cell, and RVT on at least 30% of standard cells."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOR = re.compile(r"_ASAP7_75t_([A-Z]+)$")
SLVT_NAME = re.compile(r"(_SL$|SLVT)")
UNMAPPED = re.compile(r"^\\?\$")
ALLOWED = {"R", "L"}

# Fillers, taps and decaps are left out of the RVT share that is judged. The flow places them as
# RVT, so once the core is filled they alone would carry the share. Both figures are printed.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar", "integer"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*(?:\.[0-9]+)?)
  | (?P<symbol>[()\[\]{}.,;:=#?+\-*/~&|^!<>@%])
""", re.VERBOSE | re.DOTALL)


class CheckError(Exception):
    pass


def tokens_of(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            found.append((value[1:], line, True))
        elif kind not in ("space", "comment", "attribute", "directive"):
            found.append((value, line, False))
        line += value.count("\n")
        position = match.end()
    return found


def skip_group(tokens, index, path):
    """Index just past the parenthesis that closes the one at tokens[index]."""
    depth = 0
    while index < len(tokens):
        if tokens[index][0] == "(":
            depth += 1
        elif tokens[index][0] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise CheckError(f"{path}: unbalanced parentheses at the end of the file")


def read_netlist(path):
    """Modules of a structural netlist, each a Counter of the masters it instantiates."""
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    tokens = tokens_of(text, path)
    try:
        return parse_modules(tokens, path)
    except IndexError:
        raise CheckError(f"{path} ends inside a statement")


def parse_modules(tokens, path):
    modules = {}
    index = 0
    while index < len(tokens):
        word, line, escaped = tokens[index]
        if word != "module" or escaped:
            raise CheckError(f"{path}:{line}: expected a module, found {word!r}")
        name = tokens[index + 1][0]
        while tokens[index][0] != ";":
            index += 1
        index += 1
        masters = Counter()
        while True:
            if index >= len(tokens):
                raise CheckError(f"{path}: module {name} has no endmodule")
            word, line, escaped = tokens[index]
            if word == "endmodule" and not escaped:
                index += 1
                break
            if word in DECLARATIONS and not escaped:
                while tokens[index][0] != ";":
                    index += 1
                index += 1
                continue
            master = word
            if not (escaped or IDENTIFIER.match(master)):
                raise CheckError(f"{path}:{line}: cannot read the statement at {master!r}")
            index += 1
            if tokens[index][0] == "#":
                index = skip_group(tokens, index + 1, path)
            while True:
                instance, _, instance_escaped = tokens[index]
                if not (instance_escaped or IDENTIFIER.match(instance)) or tokens[index + 1][0] not in ("(", "["):
                    raise CheckError(f"{path}:{line}: cannot read the statement at {master!r}")
                index += 1
                if tokens[index][0] == "[":
                    while tokens[index][0] != "]":
                        index += 1
                    index += 1
                index = skip_group(tokens, index, path)
                masters[master] += 1
                if tokens[index][0] == ",":
                    index += 1
                    continue
                if tokens[index][0] != ";":
                    raise CheckError(f"{path}:{tokens[index][1]}: expected ';' after instance of {master}")
                index += 1
                break
        modules[name] = masters
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def flatten(modules, top):
    """Leaf masters under top, each counted as often as the hierarchy places it."""
    done = {}

    def leaves(name, trail):
        if name in done:
            return done[name]
        if name in trail:
            raise CheckError(f"module {name} instantiates itself")
        total = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in leaves(master, trail | {name}).items():
                    total[leaf] += count * leaf_count
            else:
                total[master] += count
        done[name] = total
        return total

    return leaves(top, frozenset())


def top_module(modules, path, wanted):
    if wanted:
        if wanted not in modules:
            raise CheckError(f"{path} has no module {wanted}")
        return wanted
    children = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top modules ({', '.join(tops[:5])}), name one with --top")
    return tops[0]


def base_name(name):
    """Cell name without the $1 that KLayout appends to clashing cells on a merge."""
    return re.sub(r"\$\d+$", "", name)


class Tally:
    def __init__(self):
        self.flavors = {True: Counter(), False: Counter()}
        self.macros = Counter()
        self.slvt = Counter()
        self.other = Counter()

    def add(self, master, count):
        master = base_name(master)
        match = FLAVOR.search(master)
        slvt = bool(SLVT_NAME.search(master)) or (match is not None and match[1] == "SL")
        if slvt:
            self.slvt[master] += count
        if match is None:
            if not slvt:
                self.macros[master] += count
            return
        physical = bool(PHYSICAL.match(master))
        self.flavors[physical][match[1]] += count
        if match[1] not in ALLOWED and match[1] != "SL":
            self.other[master] += count

    def counts(self, with_physical):
        total = Counter(self.flavors[False])
        if with_physical:
            total.update(self.flavors[True])
        return total


def judge(label, tally, minimum):
    """Print the figures of one level and return its faults."""
    faults = []
    logic = tally.counts(False)
    every = tally.counts(True)
    for name, counts in (("logic cells", logic), ("with filler, tap and decap", every)):
        total = sum(counts.values())
        share = 100.0 * counts["R"] / total if total else 0.0
        mix = ", ".join(f"{FLAVOR_NAMES.get(flavor, flavor)} {counts[flavor]}" for flavor in sorted(counts))
        print(f"  {name}: {total} standard cells ({mix}), RVT {share:.1f}%")
    print("  macros and black boxes: " + (", ".join(f"{m} x{c}" for m, c in sorted(tally.macros.items())) or "none"))
    logic_total = sum(logic.values())
    if logic_total == 0:
        faults.append(f"{label} holds no standard logic cell")
    elif 100.0 * logic["R"] / logic_total < minimum:
        faults.append(f"{label}: RVT is {100.0 * logic['R'] / logic_total:.1f}% of logic cells, below {minimum:g}%")
    if tally.slvt:
        listed = ", ".join(f"{m} x{c}" for m, c in sorted(tally.slvt.items())[:8])
        faults.append(f"{label}: {sum(tally.slvt.values())} SLVT cells ({listed})")
    if tally.other:
        listed = ", ".join(f"{m} x{c}" for m, c in sorted(tally.other.items())[:8])
        faults.append(f"{label}: cells neither RVT nor LVT ({listed})")
    unmapped = [m for m in tally.macros if UNMAPPED.match(m)]
    if unmapped:
        faults.append(f"{label}: unmapped generic cells ({', '.join(sorted(unmapped)[:8])})")
    return faults


def check_netlist(path, wanted_top, minimum):
    modules = read_netlist(path)
    top = top_module(modules, path, wanted_top)
    tally = Tally()
    for master, count in flatten(modules, top).items():
        tally.add(master, count)
    print(f"netlist {path}, top {top}, {len(modules)} modules")
    return judge(f"{path} ({top})", tally, minimum)


def check_gds(path, minimum):
    try:
        import klayout.db as kdb
    except ImportError:
        python = os.environ.get("PYTHON_EXE")
        if python and os.path.realpath(python) != os.path.realpath(sys.executable):
            raise CheckError(f"no klayout module here, run this script with {python}")
        raise CheckError("no klayout module in this Python, set PYTHON_EXE to one that has it")
    if not Path(path).is_file():
        raise CheckError(f"cannot read {path}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = list(layout.top_cells())
    if not tops:
        raise CheckError(f"{path} holds no cell")
    print(f"GDS {path}, {layout.cells()} cells, top {', '.join(c.name for c in tops[:4])}"
          + (f" and {len(tops) - 4} more" if len(tops) > 4 else ""))
    faults = []

    # Cell names anywhere in the file, placed or not
    slvt = sorted(c.name for c in layout.each_cell() if SLVT_NAME.search(base_name(c.name)))
    print(f" cell names checked for SLVT: all {layout.cells()} cells of the file")
    if slvt:
        faults.append(f"{path}: {len(slvt)} SLVT cells defined ({', '.join(slvt[:8])})")

    # Standard cells placed directly in each hierarchy cell, one level each
    levels = 0
    for cell in layout.each_cell():
        if FLAVOR.search(base_name(cell.name)):
            continue
        tally = Tally()
        for instance in cell.each_inst():
            array = instance.cell_inst
            count = array.na * array.nb if array.is_regular_array() else 1
            tally.add(layout.cell(instance.cell_index).name, count)
        if sum(tally.counts(True).values()) == 0:
            continue
        levels += 1
        print(f" level {cell.name}")
        faults += judge(f"{path} ({cell.name})", tally, minimum)
    if levels == 0:
        faults.append(f"{path}: no placed standard-cell reference in any cell")
        return faults

    # Whole tree under each top cell, for the record
    below = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        total = Counter()
        for instance in cell.each_inst():
            array = instance.cell_inst
            count = array.na * array.nb if array.is_regular_array() else 1
            child = layout.cell(instance.cell_index)
            if FLAVOR.search(base_name(child.name)):
                total[child.name] += count
            else:
                for leaf, leaf_count in below[instance.cell_index].items():
                    total[leaf] += count * leaf_count
        below[index] = total
    for top in tops:
        tally = Tally()
        for master, count in below[top.cell_index()].items():
            tally.add(master, count)
        counts = tally.counts(False)
        total = sum(counts.values())
        if total:
            print(f" whole tree of {top.name}: {total} placed logic cells, RVT {100.0 * counts['R'] / total:.1f}%")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="Verilog netlists (.v) and GDS files (.gds, .gds.gz)")
    parser.add_argument("--top", help="top module of the netlists, when a file has more than one")
    parser.add_argument("--min-rvt", type=float, default=30.0, help="lowest RVT share of logic cells, percent")
    arguments = parser.parse_args()

    faults = []
    for path in arguments.inputs:
        try:
            if re.search(r"\.(gds|gds2|gds\.gz|oas)$", path, re.IGNORECASE):
                faults += check_gds(path, arguments.min_rvt)
            elif re.search(r"\.(v|sv|vg)$", path):
                faults += check_netlist(path, arguments.top, arguments.min_rvt)
            else:
                faults.append(f"{path}: neither a netlist nor a GDS by its name")
        except CheckError as error:
            faults.append(str(error))

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_vt: {'FAIL' if faults else 'PASS'}, {len(arguments.inputs)} inputs, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
