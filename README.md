# Sennet-RAE

Sennet-RAE is the receive-antenna adaptation engine of an LTE/NR handset modem. Once per slot it
takes the noise-whitened channel estimates of one grid (up to three 100 MHz carriers, four ports,
four receive branches), predicts the throughput of 16 receive-antenna hypotheses (six branch pairs at
ranks 1 and 2, the full set at ranks 1 to 4), reports them to the link-adaptation unit and tells the
RF front end which branches to keep and which rank to allow, through a hysteresis filter. It is eight
placements of one hardened partition, `rae_part` (four 256x128 SRAMs, a Gram unit, a floating-point
LDL solver, an MI table and 16 accumulators), and a top level, `rae_top`, on ASAP7 with RVT and LVT
cells only, at 800 MHz.

![the partition after its clock tree, cells coloured by unit, run part-cts-6](runs/part-cts-6_units.png)

The top of the fifth pass, coloured by unit with its partitions, strip, channel and fan-out taps, is
in `runs/top-final-4_units.png`.

**The design is not signed off, and release 1.0 has not been cut.** The sixth pass took the reset
off the datapath registers and froze the RTL at 2c6d360. The partition was placed again on a core
sized from that RTL (185.112 x 231.660 um), with padded cells, timing-driven placement, scan chains
stitched by clock branch and a tree for the scan enable: it meets setup after placement and after
its tree, and its global route has no overflow (runs part-place-6 to part-grt-6). Its detailed route
went from 31,336 to 4,209 violations in three passes (part-route-6) and was ended by the stop
before it converged, so neither level has a new GDS or a new sign-off run. The top was placed, given its tree and globally routed on the new partition's views (top-grt-6:
-16.6 ps of setup, +9.0 ps of hold). The last complete sign-off runs are those of the fourth and
fifth passes (SIGNOFF FAIL at both levels). runs/README.rst, section "Sixth pass", tells the story,
and signoff/pending lists every open item with its figure.

## Targets and results

| target | specification | measured | run / commit |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | partition: +2.0 ps placed and after its tree, -8.3 ps at global route; routed and extracted -81.7 ps on the fifth pass (open); top: -16.6 ps at global route (report unit's send gate enable), -44.4 ps routed on the fifth pass (open) | part-place-6, part-cts-6, part-grt-6, top-grt-6 / 2c6d360; part-final-2, top-final-4 / b37154a |
| hold at FF | >= 0 with 8 ps uncertainty | partition: +10.0 ps after its tree with 570 hold buffers (about 8,000 before), -55.8 ps at global route on one endpoint after the setup pass; top: +9.0 ps at global route; routed -61.4 and -20.4 ps on the fifth pass (open) | part-cts-6, part-grt-6, top-grt-6 / 2c6d360 |
| decision latency | walk + 320 cycles: at most 3,600 at GRAM_MULTS 8 | 3,418 cycles | sign-off bench, workload / 2c6d360 |
| partition size | 200,000 cells planned; sign-off bar 300,000 | 107,688 cells at synthesis, 11,898 flops | part-synth-6 / 2c6d360 |
| top size | estimate 12,000 cells; bar 36,000 | 18,089 cells placed | top-place-6 / 2c6d360 |
| GRAM_MULTS | 8 to 12, nearest the estimate | 8 | a6403f6 |
| no SLVT | none in any netlist or GDS | none in the final netlists and GDS of both levels | `scripts/check_vt.py` on part-final-2, top-final-4 |
| RVT share | >= 30% of cells at each level | partition 74.0% placed (70.3% routed on the fifth pass), top 85.7% placed | part-place-6, top-place-6, `scripts/check_vt.py` on part-final-2 |
| partition utilization | 54% | core sized at 54.0% from the frozen RTL; 50.2% placed, 51.5% after the tree | part-place-6, part-cts-6, `make check-floorplan` |
| outline | 1.6:1, fixed at RTL freeze; die at most 46,640 um2 (partition) and 415,800 um2 (top) | partition 189.432 x 235.980 um, 44,702 um2; the top's die follows from it by the floorplan's arithmetic | part-place-6 / 2c6d360 |
| channels | at most 12 um | 11.880 um channel, 11.664 um column gaps by construction; last measured on top-final-4 | `scripts/check_outline.py` |
| static IR drop | 0.8% partition, 2.2% top, at a walk's power | partition 0.32% over a walk (66.8 mW); top 3.14% over a walk (538 mW) on the fifth pass's grid (open), 1.68% and 1.75% with the new grid rebuilt on top-final-4's database (no routed run yet); own split at the walk's activity 0.25% and 2.63% | power-walk-1, part-final-2, top-final-4 |
| port-register skew | within the port budgets | 67.3 ps at the fast corner against 60 on the fifth pass (open) | part-final-2, `scripts/port_skew.sh` |
| function | testbench against the model | sign-off bench 15 of 15 at the top and 14 of 14 at the partition; four-state run passes; top mutants 25 of 30 (bar 26, open) and 15 of 20 in control logic (bar 14); coverage above 99% on the fifth pass's RTL | signoff bench, mutants / 2c6d360; `make four-state` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model, generators of the MI table and reciprocal seeds, model tests |
| `tb/` | the top-level testbench, unit benches, the scan flush bench, simulation models of the kit SRAM and clock gates |
| `tests/` | vectors written by the model, inputs of the own checks and their bad cases, the four-state run, formal proofs of mutant survivors |
| `constraints/` | `func` and `shift` SDC of both levels |
| `flow/` | ORFS configuration and the project's Tcl and Python hooks |
| `scripts/` | the project's own checks: threshold mix, outline, scan flush, flat timing, port skew, IR split; the layout pictures |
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
    make four-state      # four-state run of the top in Icarus: no control output unknown after reset
    make place-part      # partition through placement and repair
    make final-part      # partition through clock tree, routing and GDS
    make views           # hand-off views of both levels in build/views
    make signoff         # every level to GDS, signoff on each, then the own checks
    signoff run signoff/rae_top.toml --only lock,design,bench,mutants

`build/` is where every result goes; the flow reruns a stage only when the content of its inputs
changes.

## Open

Everything open is listed in `signoff/pending` with its figure. In short: the partition's detailed
route has not converged on any pass yet, so its routing, DRC, LVS, slack, slew, clock and rtl items
read the fifth pass; the top's items follow from the partition's; the top's IR over a walk on the
fifth pass's grid; the spread at the partition's port registers; flat timing; the top's mutants.

The partition's detailed router needs about 40 GB of the machine's 47, so it runs alone and must
reach its last pass within one session: continuing a routed database in a new session redoes track
assignment and stops with DRT-1231. The routed-database ECO (`ECO=1`) now finishes as a stage and
routes only the nets it changed, but leaves M2 violations where a new cell's pins have no free
track (tried on top-final-4).
