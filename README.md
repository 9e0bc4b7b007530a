# Sennet-RAE

Sennet-RAE is the receive-antenna adaptation engine of an LTE/NR handset modem. Once per slot it
takes the noise-whitened channel estimates of one grid (up to three 100 MHz carriers, four ports,
four receive branches), predicts the throughput of 16 receive-antenna hypotheses (six branch pairs at
ranks 1 and 2, the full set at ranks 1 to 4), reports them to the link-adaptation unit and tells the
RF front end which branches to keep and which rank to allow, through a hysteresis filter. It is eight
placements of one hardened partition, `rae_part` (four 256x128 SRAMs, a Gram unit, a floating-point
LDL solver, an MI table and 16 accumulators), and a top level, `rae_top`, on ASAP7 with RVT and LVT
cells only, at 800 MHz.

![the routed partition, run part-final-2](runs/part-final-2_routed.png)

The routed top (run top-final-4) is in `runs/top-final-4_routed.png`, and the partition's routing
congestion after its global route (run part-grt-3) in `runs/part-grt-3_congestion.png`.

**The design is not signed off.** The fourth pass rebuilt both levels from an empty build folder
on the RTL of d72b049 (partition core 189.324 x 236.520 um); the RTL of b37154a synthesizes to the
same partition netlist byte for byte. The partition's detailed route ran one pass and its GDS
carries 34,239 router violations. Its complete `signoff run` was repeated on b37154a: SIGNOFF FAIL
with 18 checks passed, every other item open in signoff/pending (runs/part-final-2_signoff_b37154a.txt).
The fifth pass rebuilt the top on the routed partition's views (run top-final-4): its route is
clean, and a sign-off run without drc, bench, coverage and mutants passes 17 checks, gate-level
runs included (runs/top-final-4_signoff.txt). The figures below say which run gave them, and
runs/README.rst, sections "Fourth pass" and "Fifth pass", tells the story.

## Targets and results

| target | specification | measured | run / commit |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | partition: -81.7 ps routed and extracted, 116 endpoints (-74.9 ps at global route); top: -44.4 ps, 23 endpoints; flat across both levels -81.7 ps; sign-off agrees at both levels (open) | part-final-2, part-grt-3, top-final-4, `scripts/flat_timing.py` / b37154a |
| hold at FF | >= 0 with 8 ps uncertainty | partition: -61.4 ps, 204 endpoints (scan inputs in the Gram unit); top: -20.4 ps, 143 endpoints; flat -59.5 ps (open) | part-final-2, top-final-4, sign-off slack / b37154a |
| decision latency | walk + 320 cycles (3,600 at GRAM_MULTS 8) | 3,418 cycles (locked goal 2,985 assumes 10 multipliers: open) | bench workload / d72b049 |
| partition size | estimate 28,000 cells; sign-off bar 84,000 | 109,180 cells as sign-off counts them, 117,064 in all at synthesis, 11,944 flops (open) | signoff size / d72b049 |
| top size | estimate 12,000 cells; bar 36,000 | 20,396 cells placed, 31,869 routed (hold buffers included) | top-place-5, top-final-4 |
| GRAM_MULTS | 8 to 12, nearest the estimate | 8 | a6403f6 |
| no SLVT | none in any netlist or GDS | none in the final netlists and GDS of both levels | `scripts/check_vt.py` on part-final-2, top-final-4 |
| RVT share | >= 30% of cells at each level | partition 70.3%, top 84.2% of logic cells, routed | part-final-2, top-final-4, `scripts/check_vt.py` |
| partition utilization | 54% | 51.1% placed, 53.1% after the tree, 53.9% routed (within 54% +- 2) | part-place-5, part-cts-3, part-final-2, `scripts/check_outline.py` |
| channels | at most 12 um | 11.880 um channel, 11.652 to 11.700 um column gaps | top-final-4, `scripts/check_outline.py` |
| outline | 1.6:1, fixed at RTL freeze | partition 193.644 x 240.840 um, die 815.616 x 509.760 um (1.6000:1), built by the top's floorplan (proposed, not fixed) | top-final-4, `scripts/check_outline.py` |
| static IR drop | 0.8% partition, 2.2% top | partition 0.31% at its workload power of 44.1 mW; top 2.08% at the bump feed points on top-final-4 (1.79% on top-final-3, before the M5-to-M8 stacks were cut to five rows to meet the M6 width rule); both pass in sign-off. The own split, at the timer's default activity (29.9 W at the top), reads 9.8% in the partition and over 100% at the top (open) | part-final-2, top-final-3, top-final-4, signoff ir, `scripts/ir_split.py` |
| port-register skew | within the port budgets | partition routed: 58.6 ps spread at 183 port registers at the slow corner, 67.3 ps at the fast one (open: 60 ps) | part-final-2, `scripts/port_skew.sh` |
| function | testbench against the model | every bench run passes (sign-off bench: 14 of 14 items at the partition, 15 of 15 at the top); partition mutants pass; top mutants 25 of 30 and 13 of 20 (bars 26 and 14: open); coverage above 99% of lines and branches at both levels; gate-level runs pass at both levels (22 of 22 each) | signoff bench, mutants, coverage on d72b049; gatesim on part-final-2 and top-final-4 / b37154a |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model, generators of the MI table and reciprocal seeds, model tests |
| `tb/` | the top-level testbench, unit benches, the scan flush bench, simulation models of the kit SRAM and clock gates |
| `tests/` | vectors written by the model, inputs of the own checks and their bad cases |
| `constraints/` | `func` and `shift` SDC of both levels |
| `flow/` | ORFS configuration and the project's Tcl and Python hooks |
| `scripts/` | the project's own checks: threshold mix, outline, scan flush, flat timing, port skew, IR split |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interfaces, microarchitecture, verification plan, design review, integration notes |
| `runs/` | run table, records, pictures and report excerpts |

## Tools

The machine's `signoff` command is the project's sign-off and is required; only SIGNOFF PASS counts
as signed off. Also needed: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD
and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout (with its Python module),
Python 3 with numpy and pytest.

## Use

    make test            # model tests, unit benches, bad cases of the own checks (the test command)
    make place-part      # partition through placement and repair
    make final-part      # partition through clock tree, routing and GDS
    make views           # hand-off views of both levels in build/views
    make signoff         # every level to GDS, signoff on each, then the own checks
    signoff run signoff/rae_top.toml --only lock,design,bench,mutants

`build/` is where every result goes; the flow reruns a stage only when the content of its inputs
changes.

## Open

Listed in `signoff/pending`: the locked latency goal, which was set for 10 multipliers, the
partition's size, the top's mutants, whose survivors give no difference at the ports, the spread
at the partition's port registers (67.3 ps at the fast corner against 60), the own IR split, which
takes the timer's default activity, and the misses of the complete sign-off runs on the routed
levels of the fourth pass: at the partition, setup, hold, slew and clock slew, the router's faults
after one pass (routing, drc, lvs), gate-level runs, the proof against the RTL and the record of
figures; at the top, setup, hold, slew, clock slew, DRC, LVS, its partition abstract (below) and
the gate-level runs.

The partition's detailed router needs about 41 GB of the machine's 47. On the resized core its
first pass takes 28 minutes and leaves 34,239 violations; it was stopped there in the fourth pass
so that both levels could reach sign-off, and a converged route needs several more passes. The
gate-level runs fail from random power-up states at bench assertions that look before reset has
acted; the RTL now waits for the reset in those assertions, which the next build takes in. The
top was routed on the partition's abstract from its tree, whose obstructions stop 1.76 um inside
the partition's edge, while the routed partition has wires to 0.5 um of it: the top's LVS found top
nets shorted into four partitions. Abstracts now obstruct the whole die. The routed-database ECO
(`ECO=1`) has not yet completed on either level: on the routed top its route stopped in its
third pass with a pin that had lost its access point. The outline above is proposed for the RTL freeze;
the RTL is not frozen while the proof against the RTL is undiagnosed and the gate-level runs are
to be repeated.
