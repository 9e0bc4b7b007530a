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

The routed top (run top-route-1) is in `runs/rae_top_routed.png`.

**The design is not signed off.** The third pass, on the RTL of d72b049, gave both levels GDS for
the first time. The top routed with no router violations; the partition's detailed route was
stopped after two passes with 8,956 violations, which its GDS carries (runs part-route-3,
part-final-1 and top-final-2; the routed partition is in `runs/rae_part_routed.png`). No complete
sign-off run of a routed level exists yet. The figures below say which run gave them.

## Targets and results

| target | specification | measured | run / commit |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | partition: -60.9 ps routed and extracted (+0.6 ps at global route); top: -116.9 ps routed and extracted, sign-off's timing check agrees (open) | part-final-1, part-grt-2, top-final-1, top-final-2 / d72b049 |
| hold at FF | >= 0 with 8 ps uncertainty | partition: -8.6 ps routed and extracted (-20.6 ps at global route with its repair capped); top: -35.7 ps routed and extracted, 363 endpoints (open) | part-final-1, top-final-1 / d72b049 |
| decision latency | walk + 320 cycles (3,600 at GRAM_MULTS 8) | 3,418 cycles (locked goal 2,985 assumes 10 multipliers: open) | bench workload / d72b049 |
| partition size | estimate 28,000 cells; sign-off bar 84,000 | 109,180 cells as sign-off counts them, 117,064 in all at synthesis, 11,944 flops (open) | signoff size / d72b049 |
| top size | estimate 12,000 cells; bar 36,000 | 20,408 cells placed | top-place-3 |
| GRAM_MULTS | 8 to 12, nearest the estimate | 8 | a6403f6 |
| no SLVT | none in any netlist or GDS | none in the final netlists and GDS of both levels | `scripts/check_vt.py` on part-final-1, top-final-2 |
| RVT share | >= 30% of cells at each level | partition 70.7%, top 84.4% of logic cells, routed | part-final-1, top-final-2, `scripts/check_vt.py` |
| partition utilization | 54% | 53.5% placed, 55.9% after the tree, 56.4% at global route (open: 2 points allowed) | part-place-4, part-cts-2, part-grt-2, `scripts/check_outline.py` |
| channels | at most 12 um | 11.880 um channel, 11.652 to 11.700 um column gaps | top-grt-2, `scripts/check_outline.py` |
| outline | 1.6:1, fixed at RTL freeze | partition 189.324 x 235.710 um, die 798.336 x 498.960 um (1.6000:1), built by the top's floorplan (not fixed) | top-grt-2, `scripts/check_outline.py` |
| static IR drop | 0.8% partition, 2.2% top | not measured on a routed level; the partition after its tree reads 4.5% at the timer's default activity, which overstates the power (2.5 W), so it is no sign-off figure | part-cts-1, `scripts/ir_split.py` |
| port-register skew | within the port budgets | partition at global route: 102.0 ps spread at 183 port registers, slow corner (open: 60 ps) | part-grt-2, `scripts/port_skew.sh` |
| function | testbench against the model | 11 of 11 runs pass; partition mutants pass; top mutants 25 of 30 and 13 of 20 (bars 26 and 14: open); coverage above 99% of lines and branches at both levels | signoff bench, mutants, coverage / d72b049, 722334e |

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
at the partition's port registers (102.0 ps against 60), the partition's utilization after its tree
(56.4% against 54% +- 2), the IR split, the partition's detailed route, and the routed top's setup,
hold, clock and slew misses.

The partition's detailed router needs about 41 GB of the machine's 47. Its first pass leaves some
40,000 violations and its second took 110 minutes to bring them to 8,956, so the route was stopped
there and does not yet converge within a working session. The next pass resizes the partition's core for the 17% growth that came and steers
the global route away from the crowded M2 and M3 before routing again. The routed-database ECO
(`ECO=1`, `flow/eco.tcl`) now routes clean on a small block, but its detailed route takes the whole
level again, and it has not completed on either level. The top's timing on its routed database
(top-final-1) calls for changes in its own clock tree script and in the reset's distribution. The
outline is not fixed, because the RTL is not frozen: the partition's core, sized for 13% growth of
its cell area, saw 17% and stands 0.4 points over its utilization band.
