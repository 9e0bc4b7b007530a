# Sennet-RAE

Sennet-RAE is the receive-antenna adaptation engine of an LTE/NR handset modem. Once per slot it
takes the noise-whitened channel estimates of one grid (up to three 100 MHz carriers, four ports,
four receive branches), predicts the throughput of 16 receive-antenna hypotheses (six branch pairs at
ranks 1 and 2, the full set at ranks 1 to 4), reports them to the link-adaptation unit and tells the
RF front end which branches to keep and which rank to allow, through a hysteresis filter. It is eight
placements of one hardened partition, `rae_part` (four 256x128 SRAMs, a Gram unit, a floating-point
LDL solver, an MI table and 16 accumulators), and a top level, `rae_top`, on ASAP7 with RVT and LVT
cells only, at 800 MHz.

![the routed partition, cells coloured by unit, run part-final-8](runs/part-final-8_units.png)

The routed top of the eighth pass, coloured by unit with its partitions, strip, channel and fan-out
taps, is in `runs/top-final-9_units.png`.

**The design is not signed off, and release 1.0 has not been cut.** The RTL is frozen at 2c6d360.
In the eighth pass the timing ECO of the final step routes the whole level again after its repairs,
and the partition's GDS goes to the top with its via cells renamed. The partition (part-final-8,
sign-off with `--record`) now passes everything but one item: slack (+3.3 ps of setup, +2.3 ps of
hold), clocks, routing, DRC, LVS, IR, power, equivalence, the bench, gate simulation, coverage and
mutants pass, and 53 pins stay over the slew limit at SS. The top (top-final-9, on part-final-8's
views) passes LVS, clock and port-register skew, routing, IR and mutants; it misses setup by
10.7 ps on two partition reset pins, hold by 17.1 ps on one scan link, and has 39 pins over the
slew limit at SS; the kit's DRC deck leaves only M4.W.3 markers, inside the partitions' SRAM bands
(not yet traced), and the levels item is open because the partition's run judges its own GDS, not
the copy with renamed vias that the top reads. runs/README.rst, section "Eighth pass", tells the story, and
signoff/pending lists every open item with its figure.

## Targets and results

Figures are sign-off's unless an own script is named.

| target | specification | measured | run / commit |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | partition +3.3 ps; top -10.7 ps (2 endpoints, the reset pins of two partitions, open); flat across both levels -41.6 ps on the reset path into the east partitions (open, -84.9 before) | part-final-8 / ab23933, top-final-9 / 43303c1 |
| hold at FF | >= 0 with 8 ps uncertainty | partition +2.3 ps; top -17.1 ps (one scan link, open); flat -17.1 ps at FF and -19.7 ps at SS (open) | part-final-8, top-final-9 |
| decision latency | walk + 320 cycles: at most 3,600 at GRAM_MULTS 8 | 3,418 cycles | sign-off bench, part-final-8 |
| partition size | 200,000 cells planned; sign-off bar 300,000 | 107,688 cells at synthesis, 120,135 placed and routed | part-final-8 / 2c6d360 |
| top size | estimate 12,000 cells; bar 36,000 | 18,089 cells placed | top-place-6 / 2c6d360 |
| GRAM_MULTS | 8 to 12, nearest the estimate | 8 | a6403f6 |
| no SLVT | none in any netlist or GDS | none in the final netlists and GDS of both levels | `scripts/check_vt.py` on part-final-8, top-final-9 |
| RVT share | >= 30% of cells at each level | partition 72.4% of logic cells; top 85.6% | `scripts/check_vt.py` on part-final-8, top-final-9 |
| partition utilization | 54% | core sized at 54.0% from the frozen RTL; 51.7% routed (open, the own check holds 54% within two points) | part-final-8, `scripts/check_outline.py` |
| outline | 1.6:1, fixed at RTL freeze; die at most 46,640 um2 (partition) and 415,800 um2 (top) | partition 189.432 x 235.980 um, 44,702 um2; top 798.336 x 498.960 um, 398,338 um2, 1.6000:1 | part-final-8, top-final-9 |
| channels | at most 12 um | 11.880 um channel, 11.640 to 11.688 um column gaps | `scripts/check_outline.py` on top-final-9 |
| static IR drop | 0.8% partition, 2.2% top, at a walk's power | sign-off's ir check passes at both levels (partition at 62.6 mW); own split 0.24% (VDD) in the partition and 1.58% at the top | part-final-8, top-final-9 |
| port-register skew | within the port budgets | partition: sign-off passes, own script 58.19 ps at SS against 60; top: sign-off passes at every corner | part-final-8, top-final-9 |
| function | testbench against the model | sign-off bench 15 of 15 at the top and 14 of 14 at the partition; gate simulation passes at both; four-state run passes; scan flush 36 of 36 chains at the top and 4 of 4 at the partition; sign-off's mutants check passes at both levels; coverage passes at both | part-final-8, top-final-9; `make four-state` |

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

Everything open is listed in `signoff/pending` with its figure. In short: slew at both levels (53
pins at the partition, 39 at the top, at SS), since the routed-database ECO's slew repair does not
see the extracted wires of the nets it inspects (three runs at the partition); at the top, setup on
the reset pins of the two east partitions (-10.7 ps) and hold on one scan link (-17.1 ps); the top's M4.W.3 markers in the partitions' SRAM bands and its levels item;
the top's levels item, which follows the partition's; flat timing across both levels (-41.6 ps of setup on the reset path, -19.7 ps of hold at SS on `rpt_ready`); the
partition's utilization (51.7% against 54% within two points), which needs a new placement.

Closed in the eighth pass: the partition's slack, clock slew, routing and DRC; the top's LVS short
and port-register skew; the top's mutants bar; the own port-skew script at the partition.

The partition's detailed router needs about 40 GB of the machine's 47, so it runs alone, on 6
threads. The routed-database ECO (on by default, `ECO=0` turns it off) repairs on the extracted
level and then routes the whole level again from its global-route guides: 74 minutes at the
partition and 35 at the top on this machine, both to zero violations.
