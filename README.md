# Sennet-RAE

Sennet-RAE is the receive-antenna adaptation engine of an LTE/NR handset modem. Once per slot it
takes the noise-whitened channel estimates of one grid (up to three 100 MHz carriers, four ports,
four receive branches), predicts the throughput of 16 receive-antenna hypotheses (six branch pairs at
ranks 1 and 2, the full set at ranks 1 to 4), reports them to the link-adaptation unit and tells the
RF front end which branches to keep and which rank to allow, through a hysteresis filter. It is eight
placements of one hardened partition, `rae_part` (four 256x128 SRAMs, a Gram unit, a floating-point
LDL solver, an MI table and 16 accumulators), and a top level, `rae_top`, on ASAP7 with RVT and LVT
cells only, at 800 MHz.

![rae_part after its clock tree (run part-cts-1)](runs/rae_part_cts.png)

**The design is not signed off.** The first full pass is under way: both levels have clock trees
and are in routing; the figures below say which run gave them.

## Targets and results

| target | specification | measured | run / commit |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | partition: -158.5 ps placed and repaired, -195.8 ps after the tree; top: +1.7 ps placed, -13.0 ps after its tree (reset input) | part-place-3, part-cts-1 / 5889a8f; top-place-2, top-cts-1 / 8bd66ac |
| hold at FF | >= 0 with 8 ps uncertainty | partition +10.0 ps, top +9.9 ps after the tree (flow's estimate) | part-cts-1, top-cts-1 |
| decision latency | walk + 320 cycles (3,600 at GRAM_MULTS 8) | 3,413 cycles (locked goal 2,985 assumes 10 multipliers: open) | bench workload / 722334e |
| partition size | estimate 28,000 cells; sign-off bar 84,000 | 101,260 cells, 10,324 flops at synthesis (open) | part-synth-3 / 5889a8f |
| top size | estimate 12,000 cells; bar 36,000 | 20,024 cells placed | top-place-2 |
| GRAM_MULTS | 8 to 12, nearest the estimate | 8 | a6403f6 |
| no SLVT | none in any netlist or GDS | none in the synthesized netlists; GDS not yet checked | `scripts/check_vt.py` |
| RVT share | >= 30% of cells at each level | partition 71.3%, top 80.2% | part-cts-1, top-place-2 |
| partition utilization | 54% | 53.2% placed, 56.5% after the tree | part-place-3, part-cts-1 |
| channels | at most 12 um | 11.88 um channel, 11.664 um column gaps | top-place-2, `scripts/check_outline.py` |
| outline | 1.6:1, fixed at RTL freeze | partition 176.256 x 219.240 um, die 746.496 x 466.560 um (not fixed) | part-place-3, top-place-2 |
| static IR drop | 0.8% partition, 2.2% top | not measured on a routed level yet | |
| function | testbench against the model | 11 of 11 runs pass; mutants pass the bar at both levels; coverage 99.7% lines and 99.5% branches (top), 99.7% and 99.6% (partition) | signoff bench, mutants, coverage / 722334e |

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

Listed in `signoff/pending`: the locked latency goal, which was set for 10 multipliers, and the
partition's size. The partition misses 800 MHz by 196 ps after its tree: the float multiplier's
product stage, the reciprocal's seed stage and the reset fan-out into every clock gate's enable
(run records part-place-3 and part-cts-1). An RTL round that splits the multiplier, rebalances the
reciprocal and gives each unit its own reset copy placed at +2.6 ps on a scratch run, but it is not
in this RTL. Routing, GDS, the hand-off views and the sign-off runs of both levels are not finished.
