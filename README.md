# Sennet-RAE

Sennet-RAE is the receive-antenna adaptation engine of an LTE/NR handset modem. Once per slot it
takes the noise-whitened channel estimates of one grid (up to three 100 MHz carriers, four ports,
four receive branches), predicts the throughput of 16 receive-antenna hypotheses (six branch pairs at
ranks 1 and 2, the full set at ranks 1 to 4), reports them to the link-adaptation unit and tells the
RF front end which branches to keep and which rank to allow, through a hysteresis filter. It is eight
placements of one hardened partition, `rae_part` (four 256x128 SRAMs, a Gram unit, a floating-point
LDL solver, an MI table and 16 accumulators), and a top level, `rae_top`, on ASAP7 with RVT and LVT
cells only, at 800 MHz.

![the routed partition, cells coloured by unit, run part-final-10](runs/part-final-10_units.png)

The routed top, coloured by unit with its partitions, strip, channel and fan-out taps, is in
`runs/top-final-14_units.png`.

**The design is not signed off, and release 1.0 has not been cut.** The RTL is frozen at 2c6d360.
The best routed levels are part-final-10 and top-final-14. The partition (part-final-10, sign-off
with `--record`) gives SIGNOFF PASS, with all 28 checks that apply passed (setup +3.1 ps, hold
+1.4 ps, no pin over the slew limit), but it fills only 51.8% of its core against 54% within two
points. The top (top-final-14, flow of 2f89cb7, on part-final-10's views and GDS) gave SIGNOFF OPEN
with 27 checks passed, setup (+9.6 ps), hold (+3.4 ps) and the electrical group among them; its
DRC markers on the SRAM pins inside the partitions stay open in a row whose reason starts with
'tool:'. The top's mutants check catches 26 of 30 on some runs and 25 on others on the same
sources, since the tool's draw moves by one mutant from run to run; it stays open in a second
'tool:' row. Flat timing across both levels passes at every mode and corner.

The committed flow now builds the partition on a smaller core (183.762 x 229.770 um, sized at
52.6% from part-final-10's cells), which has been placed, globally routed and detail-routed
(part-grt-14: setup -2.2 ps and hold -52.2 ps after the repair at global route, no overflow) but
has not been through its final stage or sign-off. Placements on that core and on a 53.3% core
were first spoilt by a global-route setting (M2 at 0.45), now reverted. Until the partition on the
new core is finished and signed off, and the top rebuilt on it, `make` does not rebuild
part-final-10 or top-final-14. runs/README.rst, sections "Eleventh pass" and "Twelfth pass", tells
the story.

## Targets and results

Figures are sign-off's unless an own script is named.

| target | specification | measured | run / commit |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | partition +3.1 ps; top +9.6 ps; flat across both levels +3.2 ps (a path inside `u_part_1`), with the port delays counted from the top sign-off's reference registers | part-final-10, top-final-14 |
| hold at FF | >= 0 with 8 ps uncertainty | partition +1.4 ps; top +3.4 ps; flat +1.5 ps (inside `u_part_1`) in the functional mode and +3.4 ps in shift | part-final-10, top-final-14 |
| decision latency | walk + 320 cycles: at most 3,600 at GRAM_MULTS 8 | 3,418 cycles | sign-off bench, part-final-10 |
| partition size | 200,000 cells planned; sign-off bar 300,000 | 107,688 cells at synthesis, 120,258 placed and routed | part-final-10 / 2c6d360 |
| top size | estimate 12,000 cells; bar 36,000 | 18,089 cells placed | top-place-6 / 2c6d360 |
| GRAM_MULTS | 8 to 12, nearest the estimate | 8 | a6403f6 |
| no SLVT | none in any netlist or GDS | none in the final netlists and GDS of both levels | `scripts/check_vt.py` on part-final-10, top-final-14 |
| RVT share | >= 30% of cells at each level | partition 72.5% of logic cells; top 86.4% | `scripts/check_vt.py` on part-final-10, top-final-14 |
| partition utilization | 54% | 51.8% routed on the first core (open, the own check holds 54% within two points); the flow's core is now sized at 52.6% from those cells, routed but not finished | part-final-10, part-grt-14, `scripts/check_outline.py` |
| outline | 1.6:1, fixed at RTL freeze; die at most 46,640 um2 (partition) and 415,800 um2 (top) | partition 189.432 x 235.980 um, 44,702 um2; top 798.336 x 498.960 um, 398,338 um2, 1.6000:1 | part-final-10, top-final-14 |
| channels | at most 12 um | 11.880 um channel, 11.640 to 11.688 um column gaps | `scripts/check_outline.py` on top-final-14 |
| static IR drop | 0.8% partition, 2.2% top, at a walk's power | sign-off's ir check passes at both levels: partition 0.24% at 62.6 mW; top 1.95% (VDD) and 1.88% (VSS) with the eight partitions' 62.6 mW each counted (505 mW); runs before top-final-12 counted the top's own 4.3 mW only; own split 0.24% (VDD) in the partition and 1.58% (VDD) and 1.53% (VSS) at the top | part-final-10, top-final-14 |
| port-register skew | within the port budgets | partition: sign-off passes, own script 58.81 ps at SS and 49.58 ps at FF against 60; top: sign-off passes at every corner (57.6 ps at SS against 62.5) | part-final-10, top-final-14 |
| function | testbench against the model | sign-off bench 15 of 15 at the top and 14 of 14 at the partition; gate simulation passes at both; four-state run passes; scan flush 36 of 36 chains at the top and 4 of 4 at the partition; sign-off's mutants check passes at the partition (28 of 30); at the top it caught 26 of 30 (passes) on two CI runs and on top-mut-15, and 25 on CI's run of a3dc5b2 and on other runs of the same sources, where its no. 18 is a mutant that `make prove` proves equivalent and the tool does not count (open, 'tool:' row); coverage passes at both | part-final-10, top-final-14, top-mut-15; `make four-state` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model, generators of the MI table and reciprocal seeds, model tests |
| `tb/` | the top-level testbench, unit benches, the scan flush bench, simulation models of the kit SRAM and clock gates |
| `tests/` | vectors written by the model, inputs of the own checks and their bad cases, the four-state run, formal proofs of mutant survivors |
| `constraints/` | `func` and `shift` SDC of both levels |
| `flow/` | ORFS configuration and the project's Tcl and Python hooks |
| `scripts/` | the project's own checks: threshold mix, outline, scan flush, flat timing, port skew, IR split, DRC markers against the nested SRAMs, shapes of the partition GDS that the top merges against the one judged; the layout pictures |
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
    make prove           # SymbiYosys proofs of three of the top's mutant survivors
    make place-part      # partition through placement and repair
    make final-part      # partition through clock tree, routing and GDS
    make views           # hand-off views of both levels in build/views
    make signoff         # every level to GDS, signoff on each, then the own checks
    signoff run signoff/rae_top.toml --only lock,design,bench,mutants

`build/` is where every result goes; the flow reruns a stage only when the content of its inputs
changes.

## Open

Everything open is listed in `signoff/pending` with its figure. In short: the partition's
utilization (51.8% routed against 54% within two points; the flow's new core of 52.6% has been
routed, and its final stage, sign-off and the top on it are still to run).

Two items stay open because the `signoff` command cannot judge them as the design stands; their
reasons in `signoff/pending` start with 'tool:', and an own check stands in for each.

The top's mutants: the tool's draw is not a function of the sources. On one tree it takes the
first group's no. 18 from line 80 of `rtl/rae_solver_cvt.sv` (caught, 26 of 30, passes) or from line
45 (25 of 30, against 26), and CI's run of a3dc5b2 drew line 45. That mutant is proved equivalent
by `make prove` (`cvt_plus_sign`), which stands in; the tool does not try proofs on a design of this
size. No test of the ports is known for the other four survivors (verification document, sections
Survivors of the last draw and Draw of the thirteenth pass).

The top's DRC. The top's run
reads the SRAM, which has no layout in the kit, as an empty cell inside the partition's GDS, where
the partition's run takes it as its LEF pins. Every M4.W.3 marker of the top lies inside an SRAM
outline (`make drc-nested`, `scripts/drc_nested_blackbox.py`).

Closed in the eleventh pass: the top's slew pins (the APB pins now stand beside the strip, the
strip's clock has a west and an east branch, the slew step puts chains of buffers with legs of at
most 80 um, and a last slew step with a held route takes the one pin that the full route left).
The release run was not made: a clean `make signoff` of both levels takes longer than a working
session (the partition's flow alone about five hours).

Closed in the tenth pass: the top's hold (scan inputs under 10 ps get hold cells before the last
route), its setup at the partitions' reset pins in flat timing (a threshold swap asks 40 ps there),
flat timing across both levels (the port delays now count from the top sign-off's reference
registers), and the levels item (the top gives its own grid vias names of their own and merges
the partition's GDS as it was judged). Closed in the ninth pass: the partition's slew pins.

The partition's detailed router needs about 40 GB of the machine's 47, so it runs alone, on 6
threads. The final stage's ECO steps are on by default (`ECO=0` turns them off): the timing ECO
repairs on the extracted level and routes the whole level again from its global-route guides; the
slew step then splits the nets over 85% of the slew limit (75% at the top, where it also gives
scan inputs near their hold limit hold cells) and routes it again; last, the threshold swap
repairs setup without touching a wire (at the top it also asks 40 ps at the partitions' reset
pins), and the top renames its own grid vias. On this machine the partition's two routes take
about 75 and 71 minutes, the top's two about 38 each.
