#!/usr/bin/env python3
"""Scan flush of a rae_part or rae_top netlist in shift mode, one PASS or FAIL line per chain."""

import argparse
import hashlib
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
PLATFORM = ROOT / "build" / "platform" / "asap7_rl"
CLOCK_GATES = ROOT / "tb" / "scan" / "scan_clock_gates.sv"
BENCH = ROOT / "tb" / "scan" / "scan_flush_tb.sv"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram_256x128.sv"

LIBERTY_GROUPS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
PARTITION = "rae_part"
PARTITION_CHAINS = 4
PARTITION_INSTANCES = [f"u_part_{index}" for index in range(8)]
TIES = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1}
CLOCKS = ["clk", "pclk"]

# Exit codes: a failing chain, or a flush that could not run
FAILED = 1
NOT_RUN = 2


class FlushError(Exception):
    pass


def log(message):
    print(message, flush=True)


def run(command, log_file, timeout, cwd=None):
    started = time.monotonic()
    with open(log_file, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise FlushError(f"{command[0]} timed out after {timeout} s, see {log_file}")
        except OSError as error:
            raise FlushError(f"cannot run {command[0]}: {error}")
    if result.returncode != 0:
        tail = pathlib.Path(log_file).read_text(errors="replace").splitlines()[-10:]
        raise FlushError(f"{command[0]} exited with {result.returncode}, see {log_file}:\n" + "\n".join(tail))
    return time.monotonic() - started


# Netlists

def netlist_from_db(db, output, work, timeout):
    if not db.is_file():
        raise FlushError(f"no database {db}")
    script = work / f"{output.stem}_write.tcl"
    script.write_text(f"read_db {db}\nwrite_verilog {output}\n")
    output.unlink(missing_ok=True)
    seconds = run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                  work / f"{output.stem}_write.log", timeout)
    if not output.is_file() or output.stat().st_size == 0:
        raise FlushError(f"openroad wrote no netlist from {db}")
    log(f"netlist {output.name} written from {db} in {seconds:.0f} s")
    return output


class Netlist:
    """Top module of a netlist as written by OpenROAD: ports and cell instances."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.unconnected = set()
        text = path.read_text()
        modules = re.findall(r"^module\s+(\S+)\s*\(", text, re.M)
        if len(modules) != 1:
            raise FlushError(f"{path} holds {len(modules)} modules, expected one flat module")
        self.module = modules[0]
        for direction, msb, lsb, name in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text, re.M):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            self.ports[name] = (direction, width)
        for cell, name, empty in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((\);)?", text, re.M):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            self.instances[name] = cell
            if empty:
                self.unconnected.add(cell)
        for required in ("scan_in", "scan_out", "scan_en"):
            if required not in self.ports:
                raise FlushError(f"{path}: module {self.module} has no port {required}")

    def cells(self):
        return set(self.instances.values())


# Chain lists: "chain ID [CLOCK] LENGTH INVERTING", then one instance a line

def read_chain_list(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) not in (4, 5) or not all(f.isdigit() for f in fields[1:2] + fields[-2:]):
                raise FlushError(f"{path}:{number}: cannot parse '{line}'")
            index = int(fields[1])
            if index in chains:
                raise FlushError(f"{path}:{number}: chain {index} listed twice")
            current = {"length": int(fields[-2]), "inverting": int(fields[-1]),
                       "clock": fields[2] if len(fields) == 5 else "", "flops": []}
            chains[index] = current
        elif line[0].isspace() and current is not None and len(fields) == 1:
            current["flops"].append(fields[0].replace("\\[", "[").replace("\\]", "]"))
        else:
            raise FlushError(f"{path}:{number}: cannot parse '{line}'")
    if not chains:
        raise FlushError(f"{path} lists no chains")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise FlushError(f"{path}: chain {index} gives length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
        if chain["inverting"] != chain["length"] % 2:
            raise FlushError(f"{path}: chain {index} of {chain['length']} inverting stages "
                             f"is marked inverting={chain['inverting']}")
    return chains


# Every scan flop of the netlist on exactly one chain of the list
def check_chain_members(netlist, chains, label):
    flops = {name for name, cell in netlist.instances.items() if cell.startswith("SDFH")}
    listed = {}
    problems = []
    for index, chain in chains.items():
        for flop in chain["flops"]:
            if flop in listed:
                problems.append(f"{flop} on chains {listed[flop]} and {index}")
            listed[flop] = index
            if flop not in flops:
                problems.append(f"chain {index}: {flop} is no scan flop of the netlist")
    for flop in sorted(flops - set(listed)):
        problems.append(f"{flop} is on no chain")
    if problems:
        shown = "\n  ".join(problems[:20])
        more = f"\n  ... {len(problems) - 20} more" if len(problems) > 20 else ""
        raise FlushError(f"{label}: chain list and netlist disagree:\n  {shown}{more}")
    log(f"{label}: {len(flops)} scan flops, each on one of {len(chains)} listed chains")


# Cell models: liberty functions through Yosys, clock gates by hand, empty physical cells

def cell_models(work, cells, extra_modules, timeout):
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavour in ("RVT", "LVT"):
            found = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise FlushError(f"expected one {group} {flavour} TT liberty in {PLATFORM}/lib/NLDM, found {len(found)}")
            libraries.append(found[0])
    models = work / "cells.v"
    script = work / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libraries)
                      + f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", "-s", str(script)], work / "cells.log", timeout)
    modeled = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), re.M))
    gates = set(re.findall(r"^`RAE_SCAN_CLOCK_GATE\((\S+)\)", CLOCK_GATES.read_text(), re.M))
    if modeled & gates:
        raise FlushError(f"clock gates modelled twice: {sorted(modeled & gates)}")
    known = modeled | gates | set(extra_modules)

    # Physical-only cells (tap, fill) have no liberty function and no pins in the netlist
    empty = sorted(cell for cell in cells["unconnected"] if cell not in known)
    missing = sorted(cell for cell in cells["all"] - known - set(empty))
    if missing:
        raise FlushError("no simulation model for: " + ", ".join(missing))
    physical = work / "physical_cells.v"
    physical.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in empty))
    log(f"cell models: {len(libraries)} liberty files, {len(gates)} clock gates, "
        f"{len(empty)} physical-only cells ({', '.join(empty) or 'none'})")
    return [models, CLOCK_GATES, physical]


# Shift-mode wrapper: every clock port on the bench clock, test pins held, other inputs low

def write_wrapper(netlist, chain_count, path):
    _, width = netlist.ports["scan_in"]
    if width != chain_count or netlist.ports["scan_out"][1] != chain_count:
        raise FlushError(f"{netlist.module} has {width} scan ports, the chain lists give {chain_count} chains")
    connections = []
    for name, (direction, port_width) in netlist.ports.items():
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction != "input":
            value = ""
        elif name in CLOCKS:
            value = "clock"
        elif name in TIES:
            value = f"{port_width}'d{TIES[name]}"
        else:
            value = f"{port_width}'d0"
        connections.append(f"    .{name}({value})")
    held = ", ".join(f"{name}={TIES[name]}" for name in TIES if name in netlist.ports)
    clocks = ", ".join(name for name in CLOCKS if name in netlist.ports)
    path.write_text(
        f"// Generated by scripts/scan_flush.py from {netlist.path.name}\n"
        f"module scan_dut (\n"
        f"  input  logic clock,\n"
        f"  input  logic [{chain_count - 1}:0] scan_in,\n"
        f"  output logic [{chain_count - 1}:0] scan_out\n"
        f");\n\n"
        f"  {netlist.module} netlist (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    log(f"shift mode: {held}; clocks {clocks} at 10 ns; other inputs low")


# Stimulus: zeros, a walking one, ones, a walking zero, alternation and a random run per chain,
# each as long as the longest chain plus a margin, then zeros to push the random run out.

def stimulus(chain_ports, period):
    cycles = 7 * period
    words = [0] * cycles
    for port in chain_ports:
        bits = [0] * period
        bits += [1] + [0] * (period - 1)
        bits += [1] * period
        bits += [0] + [1] * (period - 1)
        bits += [(k + port) % 2 for k in range(period)]
        generator = random.Random(1000 + port)
        bits += [generator.getrandbits(1) for _ in range(period)]
        bits += [0] * period
        for k, bit in enumerate(bits):
            words[k] |= bit << port
    return words


def read_response(path, chain_count, cycles):
    if not path.is_file():
        raise FlushError(f"simulation wrote no response {path}")
    lines = path.read_text().splitlines()
    if len(lines) != cycles + 1 or lines[-1].split() != ["end", str(chain_count), str(cycles)]:
        raise FlushError(f"response {path} is incomplete: {len(lines)} lines for {cycles} cycles")
    words = []
    for number, line in enumerate(lines[:-1], 1):
        if not re.fullmatch(r"[0-9a-f]+", line):
            raise FlushError(f"{path}:{number}: unknown or unparsed value '{line}'")
        words.append(int(line, 16))
    return words


# Per chain: the walking one gives the measured length and polarity, then every cycle is compared
# with the stimulus delayed by the listed length and inverted if the list says so.
def check_chain(port, expected, words_in, words_out, period):
    sent = [(word >> port) & 1 for word in words_in]
    seen = [(word >> port) & 1 for word in words_out]
    length, inverting = expected["length"], expected["inverting"]

    polarity = seen[period]
    measured = None
    for k in range(period + 1, 2 * period):
        if seen[k] != polarity:
            measured = k - period
            break

    checked = range(length, len(seen))
    mismatches = [k for k in checked if seen[k] != sent[k - length] ^ inverting]
    passed = not mismatches and measured == length and polarity == inverting

    if measured is None:
        found = f"no walking one within {period} cycles, output held at {polarity}"
    else:
        found = f"measured {measured} {'inverting' if polarity else 'not inverting'}"
    detail = f"{len(mismatches)} mismatches in {len(checked)} cycles"
    if mismatches:
        detail += f", first at cycle {mismatches[0]}"
    listed = f"list {length} {'inverting' if inverting else 'not inverting'}"
    return passed, f"{listed}, {found}, {detail}"


# The model is rebuilt only when the command or a source changed
def build(command, sources, model_dir, work, timeout):
    digest = hashlib.sha256("\0".join(command).encode())
    for source in sources:
        digest.update(pathlib.Path(source).read_bytes())
    stamp = model_dir / "flush.sha256"
    if stamp.is_file() and (model_dir / "flush").is_file() and stamp.read_text() == digest.hexdigest():
        return None
    stamp.unlink(missing_ok=True)
    seconds = run(command, work / "build.log", timeout)
    stamp.write_text(digest.hexdigest())
    return seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=pathlib.Path, help="netlist of rae_part or rae_top")
    source.add_argument("--db", type=pathlib.Path, help="database to write the netlist from")
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="chain list of that netlist")
    partition = parser.add_mutually_exclusive_group()
    partition.add_argument("--part-netlist", type=pathlib.Path, help="rae_part netlist for a top-level flush")
    partition.add_argument("--part-db", type=pathlib.Path, help="rae_part database for a top-level flush")
    parser.add_argument("--part-chains", type=pathlib.Path, help="rae_part chain list for a top-level flush")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="build and scratch folder")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator and C++ compile jobs")
    parser.add_argument("--opt", default="-O1", help="C++ optimisation of the model")
    parser.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain per pattern")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool run")
    args = parser.parse_args()

    top_level = args.part_netlist is not None or args.part_db is not None
    if top_level != (args.part_chains is not None):
        parser.error("a top-level flush needs both the partition netlist (or database) and its chain list")
    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()
    for tool in ("verilator", "yosys") + (("openroad",) if args.db or args.part_db else ()):
        if shutil.which(tool) is None:
            raise FlushError(f"{tool} is not on PATH")

    # Netlists and chain lists
    design_path = netlist_from_db(args.db.resolve(), work / "design.v", work, args.timeout) if args.db \
        else args.netlist.resolve()
    design = Netlist(design_path)
    chains = read_chain_list(args.chains)
    check_chain_members(design, chains, design.module)
    expected = {}
    sources = [design_path]
    extra_modules = [SRAM_MODEL.stem]
    cells = {"all": design.cells(), "unconnected": set(design.unconnected)}

    if top_level:
        part_path = netlist_from_db(args.part_db.resolve(), work / "partition.v", work, args.timeout) \
            if args.part_db else args.part_netlist.resolve()
        part = Netlist(part_path)
        if part.module != PARTITION:
            raise FlushError(f"{part_path} holds {part.module}, not {PARTITION}")
        part_chains = read_chain_list(args.part_chains)
        check_chain_members(part, part_chains, part.module)
        if sorted(part_chains) != list(range(PARTITION_CHAINS)):
            raise FlushError(f"{args.part_chains} lists chains {sorted(part_chains)}, not 0 to {PARTITION_CHAINS - 1}")
        instances = sorted(name for name, cell in design.instances.items() if cell == PARTITION)
        if instances != sorted(PARTITION_INSTANCES):
            raise FlushError(f"{design.module} holds partitions {instances}, expected {PARTITION_INSTANCES}")

        # u_part_N drives scan_out[4N+3:4N] from scan_in[4N+3:4N], as in the RTL
        for number, instance in enumerate(PARTITION_INSTANCES):
            for index, chain in part_chains.items():
                expected[PARTITION_CHAINS * number + index] = dict(chain, name=f"{instance} chain {index}")
        sources.append(part_path)
        extra_modules.append(PARTITION)
        cells["all"] |= part.cells()
        cells["unconnected"] |= part.unconnected

    for index, chain in chains.items():
        if index in expected:
            raise FlushError(f"{args.chains}: chain {index} is a partition chain")
        clock = f" ({chain['clock']})" if chain["clock"] else ""
        expected[index] = dict(chain, name=f"{design.module} chain {index}{clock}")
    chain_count = design.ports["scan_in"][1]
    if sorted(expected) != list(range(chain_count)):
        raise FlushError(f"chains {sorted(expected)} do not cover scan_in[{chain_count - 1}:0] once each")

    models = cell_models(work, cells, extra_modules, args.timeout)
    wrapper = work / "scan_dut.sv"
    write_wrapper(design, chain_count, wrapper)

    period = max(chain["length"] for chain in expected.values()) + args.margin
    words_in = stimulus(range(chain_count), period)
    digits = (chain_count + 3) // 4
    stimulus_file = work / "stimulus.hex"
    stimulus_file.write_text("".join(f"{word:0{digits}x}\n" for word in words_in))

    # Build
    model_dir = work / "model"
    sources = [BENCH, wrapper] + sources + models + [SRAM_MODEL]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_flush_tb", f"-GCHAINS={chain_count}",
               "-j", str(args.jobs), "--threads", "1", "-Mdir", str(model_dir), "-o", "flush",
               "-MAKEFLAGS", f"OPT_FAST={args.opt}", "-MAKEFLAGS", f"OPT_SLOW={args.opt}",
               "-MAKEFLAGS", f"OPT_GLOBAL={args.opt}"]

    # A flat top level inlines all eight partitions and did not finish Verilating in 25 minutes,
    # so the partition is built once as a hierarchical block and instantiated eight times.
    if top_level:
        config = work / "hierarchy.vlt"
        config.write_text(f'`verilator_config\nhier_block -module "{PARTITION}"\n')
        command.append("--hierarchical")
        sources.insert(0, config)
    command += [str(source) for source in sources]
    seconds = build(command, sources, model_dir, work, args.timeout)
    log(f"Verilator build of {len(cells['all'])} cell types with {args.jobs} jobs: " +
        (f"{seconds:.0f} s" if seconds is not None else "reused, sources unchanged"))

    # Shift
    response_file = work / "response.hex"
    response_file.unlink(missing_ok=True)
    seconds = run([str(model_dir / "flush"), f"+stimulus={stimulus_file}", f"+response={response_file}"],
                  work / "simulation.log", args.timeout, cwd=work)
    log(f"simulation: {len(words_in)} shift cycles in {seconds:.0f} s")
    words_out = read_response(response_file, chain_count, len(words_in))

    failures = 0
    for port in range(chain_count):
        chain = expected[port]
        passed, detail = check_chain(port, chain, words_in, words_out, period)
        failures += not passed
        log(f"{'PASS' if passed else 'FAIL'} scan_in[{port}] -> scan_out[{port}] {chain['name']}: {detail}")
    log(f"scan flush: {chain_count - failures} of {chain_count} chains pass")
    return FAILED if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FlushError as error:
        print(f"scan flush NOT RUN: {error}", file=sys.stderr)
        sys.exit(NOT_RUN)
