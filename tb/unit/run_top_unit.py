#!/usr/bin/env python3
"""Builds and runs the rae_top unit bench and checks its log against model/rae_top_model.py."""

import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import rae_top_model as top  # noqa: E402
from rae_top_model import Config, side_word  # noqa: E402

BUILD = ROOT / "build" / "unit" / "top"
RTL = ["rae_top", "rae_est_ingress", "rae_est_fanout", "rae_grid_ctrl", "rae_reduce",
       "rae_tput_map", "rae_decide", "rae_report", "rae_apb_regs", "rae_cfg_cdc",
       "rae_reset_sync", "rae_sync", "rae_clock_gate"]
CLK_PS = 1250

# The stand-in's walk: CYCLES a sample plus DRAIN, and three cycles from sum_read to the first beat
STANDIN_CYCLES = 13
STANDIN_DRAIN = 100

PART_PORTS = """  input  logic         clk,
  input  logic         rst_n,
  input  logic         est_valid,
  input  logic [7:0]   est_addr,
  input  logic [1:0]   est_port,
  input  logic [127:0] est_data,
  input  logic         walk_start,
  output logic         walk_done,
  input  logic         sum_read,
  output logic         sum_valid,
  output logic [3:0]   sum_hyp,
  output logic [23:0]  sum_value,
  input  logic [7:0]   cfg_samples,
  input  logic [2:0]   cfg_ports,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out"""


class Scenario:
    """Bench commands together with what the model expects of them."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.staging = Config()
        self.active = Config()
        self.ingress = top.Ingress()
        self.filter = top.Hysteresis()
        self.grid_count = 0
        self.reject_count = 0
        self.drop_count = 0
        self.store = [[[0] * 256 for _ in range(4)] for _ in range(8)]
        self.rf = []
        self.reports = []
        self.apb = []
        self.decisions = 0
        self.ready_mode = 1
        self.report_waiting = False

    # APB
    def write(self, addr, data):
        error = False
        if addr in (0x020, 0x024, 0x028, 0x02C):
            if addr == 0x020:
                carriers, ports = data & 3, data >> 4 & 7
                error = carriers == 0 or not 1 <= ports <= 4
                if not error:
                    self.staging.carriers, self.staging.ports = carriers, ports
            elif addr == 0x024:
                self.staging.scale = data & 0xFFFF
            elif addr == 0x028:
                self.staging.margin = data
            else:
                self.staging.hyst = data & 0xF
        elif addr == 0x030:
            if data & 1:
                self.active = Config(**vars(self.staging))
        else:
            error = True
        self.lines.append(f"AW {addr:x} {data:x}")
        self.apb.append(("W", addr, [data], error, None))

    def read(self, addr):
        def grid_field(config):
            return config.carriers | config.ports << 4
        values = {
            0x000: 0x5241_0001,
            0x004: top.decision_register(self.filter),
            0x008: self.grid_count, 0x00C: self.reject_count, 0x010: self.drop_count,
            0x020: grid_field(self.staging), 0x024: self.staging.scale,
            0x028: self.staging.margin, 0x02C: self.staging.hyst, 0x030: 0,
            0x040: grid_field(self.active), 0x044: self.active.scale,
            0x048: self.active.margin, 0x04C: self.active.hyst,
        }
        self.lines.append(f"AR {addr:x}")
        if addr in values:
            self.apb.append(("R", addr, [values[addr] & 0xFFFFFFFF], False, None))
        else:
            self.apb.append(("R", addr, [0], True, None))

    def status_values(self):
        return [top.decision_register(self.filter), self.grid_count, self.reject_count,
                self.drop_count]

    def status(self, alternatives=None):
        """Reads the four status registers after the copy has crossed. alternatives lists the
        coherent sets of values that are allowed instead of the model's present one."""
        self.lines.append("WAITC 100")
        group = len(self.apb)
        for index, addr in enumerate((0x004, 0x008, 0x00C, 0x010)):
            self.lines.append(f"AR {addr:x}")
            choices = [values[index] for values in alternatives or [self.status_values()]]
            self.apb.append(("R", addr, choices, False, group))

    # Link
    def word(self, side, data):
        self.lines.append(f"W {side:x} {data:x}")
        for event in self.ingress.word(side, self.active):
            if event[0] == "reject":
                self.reject_count += 1
            elif event[0] == "write":
                part, addr, port = event[1:]
                self.store[part][port][addr] = data
            elif event[0] == "complete":
                self.decide()

    def decide(self):
        config = self.ingress.config
        counts = top.part_samples(config.carriers)
        sums = []
        for part in range(8):
            part_sum = []
            for hyp in range(16):
                value = 0
                for addr in range(counts[part]):
                    for port in range(config.ports):
                        weight = (port + 1) * (addr % 3 + 1)
                        value += (self.store[part][port][addr] >> (8 * hyp) & 0xFF) * weight
                part_sum.append(value)
            sums.append(part_sum)
        self.grid_count += 1
        totals = top.totals(sums)
        tputs = top.throughputs(totals, config.scale)
        winner = top.winner(tputs, config.ports, config.margin)
        self.filter.update(winner, config.hyst)
        self.rf.append((top.branch_enables(self.filter.decided), top.rank(self.filter.decided)))
        beats = top.report_beats(self.grid_count, self.filter, config.carriers, config.ports,
                                 totals, tputs)
        if self.report_waiting:
            self.drop_count += 1
        else:
            self.reports.append(beats)
            self.report_waiting = self.ready_mode == 0
        self.decisions += 1
        self.ingress.decision_sent()

    def data(self, favor, same=None):
        values = [self.random.randrange(16) for _ in range(16)]
        if favor is not None:
            values[favor] += 120
        if same is not None:
            values[same[1]] = values[same[0]]
        return sum(value << (8 * index) for index, value in enumerate(values))

    def flat_data(self):
        return sum(9 << (8 * index) for index in range(16))

    def grid(self, favor=None, config=None, flat=False, stop=None, edit=None, hook=None,
             same=None):
        """Sends one grid in link order. stop ends it early, edit changes the sideband list,
        hook(index) is called before each word and same=(a, b) copies byte a into byte b."""
        config = config or self.active
        sides = top.grid_sides(config.carriers, config.ports)
        if edit:
            sides = edit(sides)
        if stop is not None:
            sides = sides[:stop]
        for index, side in enumerate(sides):
            if hook:
                hook(index)
            self.word(side, self.flat_data() if flat else self.data(favor, same))

    def wait_rf(self):
        self.lines.append(f"WAITRF {self.decisions:x}")

    def rpt(self, mode):
        self.lines.append(f"RPT {mode:x}")
        self.ready_mode = mode
        if mode != 0:
            self.report_waiting = False

    def reset_clk(self, cycles=8, hold=False):
        self.lines.append("RSTLOW" if hold else f"RST {cycles:x}")
        if self.report_waiting:
            self.reports.pop()
        self.ingress = top.Ingress()
        self.filter = top.Hysteresis()
        self.grid_count = 0
        self.reject_count = 0
        self.drop_count = 0
        self.report_waiting = False

    def release_clk(self):
        self.lines.append("RSTHIGH")

    def reset_apb(self, cycles=4, background=False):
        self.lines.append(f"{'PRSTBG' if background else 'PRST'} {cycles:x}")
        self.staging = Config()
        self.active = Config()

    def wait(self, cycles):
        self.lines.append(f"WAITC {cycles:x}")


def scenario():
    s = Scenario(seed=7)

    # Reset values and bad accesses
    s.wait(64)
    for addr in (0x000, 0x020, 0x024, 0x028, 0x02C, 0x030, 0x040, 0x044, 0x048, 0x04C):
        s.read(addr)
    s.status()
    s.write(0x000, 1)
    s.write(0x040, 0x21)
    s.write(0x020, 0x40)
    s.write(0x020, 0x03)
    s.write(0x020, 0x53)
    s.write(0x100, 0)
    s.write(0x022, 0)
    s.read(0x014)
    s.read(0x021)

    # One carrier, two ports, no hysteresis
    s.write(0x020, 0x21)
    s.write(0x02C, 1)
    s.write(0x030, 0)
    s.read(0x040)
    s.write(0x030, 1)
    s.read(0x040)
    s.read(0x04C)
    s.grid(favor=3)
    s.wait_rf()

    # A repeated word standing in for a missing one, then two good grids back to back
    def repeat(sides):
        changed = list(sides)
        changed[301 * 2 + 1] = side_word(300, 1, 0, False)
        return changed
    s.grid(favor=5, edit=repeat)
    s.grid(favor=0)
    s.grid(favor=2)
    s.wait_rf()
    s.status()

    # New grid start in mid-grid, truncated grid with an early last, stray words
    s.grid(favor=7, stop=300)
    s.grid(favor=7)
    for _ in range(4):
        s.grid(favor=7, stop=1)
    s.grid(favor=9, stop=500, edit=lambda sides: sides[:499] + [side_word(249, 1, 0, True)])
    s.grid(favor=9)
    for sample in range(40, 45):
        s.word(side_word(sample, 0, 0, False), s.data(None))
    s.word(side_word(45, 0, 0, True), s.data(None))
    s.grid(favor=1)
    s.wait_rf()
    s.status()

    # Configuration written in mid-grid takes effect at the next grid
    def reconfigure(index):
        if index == 600:
            s.write(0x020, 0x43)
            s.write(0x024, 0x180)
            s.write(0x028, 5000)
            s.write(0x02C, 2)
            s.write(0x030, 1)
    s.grid(favor=11, hook=reconfigure)
    s.wait_rf()
    s.read(0x040)
    s.read(0x044)
    s.grid(favor=14)
    s.grid(favor=14)
    s.wait_rf()
    s.status()

    # Wrong carrier and wrong port on the full grid
    def wrong_carrier(sides):
        changed = list(sides)
        changed[546 * 4] = side_word(546, 0, 0, False)
        return changed
    def wrong_port(sides):
        changed = list(sides)
        changed[1200 * 4 + 2] = side_word(1200, 3, 2, False)
        return changed
    s.grid(favor=13, edit=wrong_carrier)
    s.grid(favor=13, edit=wrong_port)

    # Equal totals: ties go to hypotheses 0 and 12, and MARGIN decides between them
    s.write(0x028, 0)
    s.write(0x02C, 1)
    s.write(0x030, 1)
    s.grid(flat=True)
    s.write(0x028, 1)
    s.write(0x030, 1)
    s.grid(flat=True)
    s.grid(favor=1, same=(1, 2))
    s.grid(favor=5, same=(5, 9))
    s.write(0x028, 0)
    s.write(0x030, 1)
    s.grid(favor=13, same=(13, 14))
    s.wait_rf()
    s.status()

    # Report stalled across two decisions: the second report is dropped
    s.rpt(0)
    s.write(0x020, 0x12)
    s.write(0x030, 1)
    s.grid(favor=6)
    s.grid(favor=8)
    s.wait_rf()
    s.wait(200)
    s.rpt(2)
    s.wait(200)
    s.status()

    # One port: only rank 1 is eligible
    s.write(0x020, 0x13)
    s.write(0x030, 1)
    s.grid(favor=15)
    s.grid(favor=1)
    s.grid(favor=4)
    s.wait_rf()
    s.rpt(1)
    s.status()

    # rst_n alone in mid-grid: decision and counts restart, the active set is kept
    s.write(0x020, 0x22)
    s.write(0x02C, 2)
    s.write(0x030, 1)
    s.grid(favor=10, stop=900)
    s.reset_clk()
    s.read(0x040)
    s.status()
    s.grid(favor=10)
    s.grid(favor=10)
    s.wait_rf()
    s.status()

    # HYST_COUNT 0 acts as 1
    s.write(0x02C, 0)
    s.write(0x030, 1)
    s.grid(favor=3)
    s.grid(favor=5)
    s.wait_rf()
    s.status()

    # HYST_COUNT lowered while a candidate is counting: the next equal winner switches
    s.write(0x02C, 5)
    s.write(0x030, 1)
    for _ in range(3):
        s.grid(favor=7)
    s.wait_rf()
    s.status()
    s.write(0x02C, 2)
    s.write(0x030, 1)
    s.grid(favor=7)
    s.wait_rf()
    s.status()

    # Status reads while rst_n is held show one coherent copy, the old one or the cleared one,
    # whatever the phase of the status copy when the reset came
    for offset in (5, 21, 37, 53):
        s.grid(favor=3)
        s.wait_rf()
        s.wait(200 + offset)
        old = s.status_values()
        s.reset_clk(hold=True)
        s.status(alternatives=[old, s.status_values()])
        s.read(0x044)
        s.release_clk()
    s.status()

    # APB write in the first cycle after presetn waits out the reset and then takes effect, and so
    # does one that starts while presetn is low
    s.reset_apb()
    s.write(0x028, 76)
    s.reset_apb(background=True)
    s.write(0x028, 77)
    s.read(0x028)
    s.write(0x020, 0x21)
    s.write(0x02C, 1)
    s.write(0x030, 1)
    s.read(0x048)
    s.write(0x02C, 2)
    s.write(0x030, 1)

    # rst_n while a report waits: the report is abandoned
    s.rpt(0)
    s.grid(favor=4)
    s.wait_rf()
    s.wait(20)
    s.reset_clk()
    s.rpt(1)
    s.status()

    # rst_n in each cycle of a grid start's snapshot transfer, with the active set changed during
    # the reset, then a grid that must be decided on the new set
    for offset in range(0, 48, 3):
        s.word(side_word(0, 0, 0, False), s.data(None))
        s.wait(offset)
        s.reset_clk()
        s.write(0x020, 0x21 if offset % 2 else 0x12)
        s.write(0x030, 1)
        s.grid(favor=offset % 12)
        s.wait_rf()
        s.wait(40)
    s.status()

    # presetn alone in mid-grid: the grid keeps its snapshot, the next grid takes reset values
    s.write(0x020, 0x11)
    s.write(0x02C, 1)
    s.write(0x030, 1)
    def apb_reset(index):
        if index == 200:
            s.reset_apb()
    s.grid(favor=12, hook=apb_reset)
    s.wait_rf()
    s.read(0x040)
    s.read(0x04C)
    s.grid(favor=12)
    s.grid(favor=12)
    s.wait_rf()
    s.status()
    return s


def build(jobs):
    BUILD.mkdir(parents=True, exist_ok=True)
    wrapper = BUILD / "rae_part.sv"
    wrapper.write_text("// Binds the behavioural stand-in in place of the partition\n"
                       f"module rae_part (\n{PART_PORTS}\n);\n"
                       f"  rae_part_standin #(.CYCLES({STANDIN_CYCLES}), .DRAIN({STANDIN_DRAIN})) "
                       "u_standin (.*);\nendmodule\n")
    sources = [str(ROOT / "rtl" / f"{name}.sv") for name in RTL]
    sources += [str(ROOT / "tb" / "models" / "asap7_cells.sv"),
                str(ROOT / "tb" / "unit" / "rae_part_standin.sv"), str(wrapper),
                str(ROOT / "tb" / "unit" / "rae_top_unit_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--assert", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "rae_top_unit_tb",
               "--Mdir", str(BUILD / "obj"), "-o", "rae_top_unit"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)


def simulate(s):
    stim = BUILD / "stim.txt"
    log = BUILD / "sim.log"
    stim.write_text("\n".join(s.lines) + "\n")
    result = subprocess.run([str(BUILD / "obj" / "rae_top_unit"), f"+stim={stim}", f"+log={log}"],
                            capture_output=True, text=True)
    (BUILD / "sim.out").write_text(result.stdout + result.stderr)
    return result, log.read_text().splitlines()


class Misses:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)


def check(s, result, lines):
    misses = Misses()
    output = result.stdout + result.stderr
    misses.check(result.returncode == 0, f"simulator exit code {result.returncode}")
    misses.check("%Error" not in output and "ERROR" not in output,
                 "errors in the simulator output")
    misses.check(lines and lines[-1].startswith("END"), "bench did not reach the end")

    rf = [tuple(int(field, 16) for field in line.split()[2:4])
          for line in lines if line.startswith("RF ")]
    misses.check(rf == s.rf, f"RF commands {rf} against model {s.rf}")

    reports = []
    current = []
    for line in lines:
        if line.startswith("BEAT "):
            _, _, data, last = line.split()
            current.append(int(data, 16))
            if last == "1":
                reports.append(current)
                current = []
        elif line.startswith("RST "):
            current = []
    misses.check(len(reports) == len(s.reports),
                 f"{len(reports)} reports against {len(s.reports)} from the model")
    for number, (got, want) in enumerate(zip(reports, s.reports)):
        misses.check(got == want, f"report {number}: {[hex(v) for v in got]} "
                                  f"against {[hex(v) for v in want]}")

    apb = [line.split()[1:] for line in lines if line.startswith("APB ")]
    misses.check(len(apb) == len(s.apb), f"{len(apb)} APB accesses against {len(s.apb)}")
    chosen = {}
    for got, want in zip(apb, s.apb):
        kind, addr, data, error = got
        wkind, waddr, choices, werror, group = want
        text = (f"APB {kind} {addr} {data} {error} against {wkind} {waddr:x} "
                f"{[hex(choice) for choice in choices]} {int(werror)}")
        misses.check(int(error) == int(werror), text)
        if kind == "R" and not werror:
            matches = {index for index, choice in enumerate(choices) if choice == int(data, 16)}
            if group is not None:
                chosen[group] = chosen.get(group, matches) & matches
                matches = chosen[group]
            misses.check(bool(matches), text)

    # est_ready closes the cycle after a complete grid's last word and opens the cycle after
    # rf_valid. It closes at no other time except after a grid start and in a reset.
    events = []
    for line in lines:
        fields = line.split()
        if fields[0] in ("LAST", "START", "RDY", "RF", "RST"):
            events.append((fields[0], int(fields[1]), fields[2:]))
    cycles = {kind: [c for k, c, _ in events if k == kind] for kind in ("LAST", "START", "RF", "RST")}
    latencies = []
    for kind, cycle, fields in events:
        if kind != "RDY" or fields[0] != "0":
            continue
        after_start = cycle - 1 in cycles["START"]
        after_reset = any(0 <= cycle - c <= 4 for c in cycles["RST"])
        after_last = cycle - 1 in cycles["LAST"]
        misses.check(after_start or after_reset or after_last, f"est_ready closed at {cycle}")
        if after_last and not after_start:
            rf_cycle = min((c for c in cycles["RF"] if c > cycle), default=None)
            opened = min((c for k, c, f in events if k == "RDY" and f[0] == "1" and c > cycle),
                         default=None)
            misses.check(rf_cycle is not None and opened == rf_cycle + 1,
                         f"est_ready closed at {cycle}, opened at {opened}, RF at {rf_cycle}")
            if rf_cycle is not None:
                latencies.append((cycle - 1, rf_cycle))
    # The snapshot of a grid start returns within 64 cycles while presetn stays high
    snapshot = []
    for start in cycles["START"]:
        opened = min((c for k, c, f in events if k == "RDY" and f[0] == "1" and c > start),
                     default=None)
        if opened is not None and not any(start < c < opened for c in cycles["RST"]):
            snapshot.append(opened - start - 1)
    misses.check(snapshot and max(snapshot) <= 64, f"snapshot wait up to {max(snapshot or [0])}")
    print(f"grid start to est_ready high again: {min(snapshot)} to {max(snapshot)} cycles")
    misses.check(len(latencies) == len(s.rf),
                 f"{len(latencies)} closed-link decisions against {len(s.rf)}")

    walks = {}
    dones = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in ("WALK", "DONE"):
            target = walks if fields[0] == "WALK" else dones
            target.setdefault(int(fields[1]) // CLK_PS, set()).add(fields[2].split(".")[2])
    return misses, latencies, sorted(walks), sorted(dones)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-build", action="store_true")
    args = parser.parse_args()
    s = scenario()
    if not args.no_build:
        build(args.jobs)
    result, lines = simulate(s)
    misses, latencies, walks, dones = check(s, result, lines)
    print(f"decisions {len(s.rf)}, reports {len(s.reports)}, APB accesses {len(s.apb)}")
    if latencies and walks and dones:
        total = sorted({rf - last for last, rf in latencies})
        # Time stamps of the stand-in are one cycle behind the bench's cycle count
        to_walk = sorted({min(w for w in walks if w > last) - last - 1 for last, _ in latencies})
        from_done = sorted({rf - max(d for d in dones if d < rf) + 1 for _, rf in latencies})
        print(f"last handshake to rf_valid: {total} cycles")
        print(f"last handshake to walk start at the partition pin: {to_walk} cycles")
        print(f"walk_done out to rf_valid: {from_done} cycles")
    for miss in misses.items:
        print("MISS", miss)
    print(f"{0 if misses.items else 1} passed, {1 if misses.items else 0} failed")
    return 1 if misses.items else 0


if __name__ == "__main__":
    sys.exit(main())
