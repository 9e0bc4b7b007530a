# Sennet-RAE

Sennet-RAE is the receive-antenna adaptation engine of an LTE/NR handset modem. Once per slot it
takes the noise-whitened channel estimates of one grid (up to three 100 MHz carriers, four ports,
four receive branches), predicts the throughput of 16 receive-antenna hypotheses (six branch pairs at
ranks 1 and 2, the full set at ranks 1 to 4), reports them to the link-adaptation unit and tells the
RF front end which branches to keep and which rank to allow, through a hysteresis filter. It is eight
placements of one hardened partition, `rae_part` (four 256x128 SRAMs, a Gram unit, a floating-point
LDL solver, an MI table and 16 accumulators), and a top level, `rae_top`, on ASAP7 with RVT and LVT
cells only, at 800 MHz.

![the routed partition, cells coloured by unit, run part-final-16c](runs/part-final-16_units.png)

The routed top, coloured by unit with its partitions, strip, channel and fan-out taps, is in
`runs/top-final-14_units.png`.

**The design is not signed off, and release 1.0 has not been cut.** The RTL was frozen at 2c6d360.
Two changes followed. At 80c0682 the reset synchronizer's second flop stopped sampling the raw
reset, so that the top takes `rst_n` and `presetn` at the third edge as specified (bench run
`reset_entry`), and the shift constraints of both levels time `scan_en` by an input delay in place
of holding it at 1. At 6324269 the reduction's out-of-step assertion (simulation only) arms after
three low edges of `rst_n`, since the mended synchronizer can show its power-up state for two
edges; sign-off's gate simulation had failed on it from one seed. Neither change alters the
partition's netlist: its synthesis on 6324269 wrote the same netlist byte for byte.

The partition, part-final-16c on 6324269, was built by `make` from synthesis on 80c0682. Its
first sign-off (part-final-16a) repeats part-final-15's figures: setup +7.1 ps at SS, hold +4.6 ps
at FF, IR drop 0.14% at a walk's 62.6 mW, 52.9% of its core filled by sign-off's count. Its
sign-off after the pairs' clean-up (part-final-16c) gave SIGNOFF FAIL with 26 checks passed:
routing named 18 corner and end-of-line faults beside the 16 nets that the clean-up had routed
again, and the DRC deck three spacing markers there (M3.S.6, M4.S.2); gate simulation passed 22 of
22 with the mended assertion.

The final stage's last steps routed the nets that they change beside the other wires held as
special wiring, which the router only avoids. On the flow's example design gcd at 70% utilization
such a route left three end-of-line keep-out faults against a held wire once the wires were
restored, while an incremental route of the same 184 nets, beside the other wires as regular
wiring, left none and moved 3 of the 244 other nets (`runs/hold-gcd-2_probe.txt`). The last steps
and their clean-ups at both levels now route incrementally (`RAE_ECO_HOLD=0`, from 3be681b), and
so do the timing ECO and the slew step of the final stage (`ECO_ROUTE=incremental`, from
a7d93a2), in place of two full routes. On an earlier flow an incremental route stopped twice at
the top on DRT-1231 (a pin without an access point), which the route now catches by freeing that
cell's nets and routing again. At the partition's size the timing ECO's incremental route
(part-final-17a) took its 506 nets to no router violation in 82.9 minutes at 42.9 GB, with no
DRT-1231 stop, where the full route before it took 203 minutes on this host; the flow then read
setup +10.9 ps and hold -17.0 ps, with slew misses that the next stage's slew step takes. Two faults of the held routes were
found and mended on the way: the held copies lacked the router's patches (`make hold-copy-check`
fails on the old copy, `runs/hold-gcd-1_check.txt`), and the spacing rule meant to keep the
routed nets off held wires had never applied (`create_ndr` refused its list). The build folder of
an earlier pass was gone, so the partition was laid out again from synthesis. Its slew step
(part-final-18) split 154 nets and routed them incrementally; that route stopped once on
DRT-1231, and its retry in the same session left 685 violations that the router no longer took
up, which the clean-up round, routed in a session of its own, took to none (the stage took 302
minutes). The threshold swap then read setup +10.5 ps and hold -19.1 ps and changed nothing, and
the last slew step found no signal net over the limit. The first round of the last timing ECO
buffered the SRAM clock pins and added 13 hold buffers, routed incrementally to no violation in
97 minutes, and read setup +9.6 ps and hold +3.6 ps, with three clock buffer inputs of one tree
net (`load_clk_15`) at 322 to 329 ps against the 320 ps slew limit, which no step of the flow
repairs. The second round, the partition's final database, GDS and views and its sign-off have
not run to their end on this flow.

The top was laid out from its floorplan on 6324269 to its global route, on views of the partition
after its first timing ECO (top-grt-17b: setup +0.6 ps, hold +10.0 ps, no overflow); that build is
gone. On the new partition's views after its first timing ECO (part-final-17a) the top was built
again from its floorplan to its global route (top-grt-18: setup +0.5 ps, hold +8.0 ps, no
overflow); its detailed route has not run to its end. The last top with a sign-off run, top-final-15b on
part-final-15, failed slack (setup -50.4 ps at SS from `est_valid` into `u_ingress`) and routing
(two corner faults); the last finished one, top-final-14 on part-final-10, gave SIGNOFF OPEN with
27 checks passed. Two items stay open at the top under rows whose reasons start with 'tool:':
the DRC markers of rule M4.W.3 on the SRAM pins inside the partitions, and the draw of the top's
mutants, which catches 26 of 30 on some runs and 25 on others on the same sources. Flat timing
across both levels passed on top-final-14 and was not run on the new levels.

## Targets and results

Figures are sign-off's unless an own script is named.

| target | specification | measured | run / commit |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | partition +7.1 ps on the new core (+3.1 ps on part-final-10); top on the new partition -15.2 ps in the flow (open), +9.6 ps on top-final-14; flat across both levels +3.2 ps on top-final-14 (a path inside `u_part_1`), not run on the new levels | part-final-15, top-final-15b, top-final-14 |
| hold at FF | >= 0 with 8 ps uncertainty | partition +4.6 ps (+1.4 ps on part-final-10); top +6.0 ps in the flow on the new partition, +3.4 ps on top-final-14; flat +1.5 ps and +3.4 ps in shift on top-final-14 | part-final-15, top-final-15b, top-final-14 |
| decision latency | walk + 320 cycles: at most 3,600 at GRAM_MULTS 8 | 3,418 cycles | sign-off bench, part-final-10 |
| partition size | 200,000 cells planned; sign-off bar 300,000 | 107,688 cells at synthesis, 120,277 placed and routed | part-final-15 / 2c6d360 |
| top size | estimate 12,000 cells; bar 36,000 | 18,089 cells placed | top-place-6 / 2c6d360 |
| GRAM_MULTS | 8 to 12, nearest the estimate | 8 | a6403f6 |
| no SLVT | none in any netlist or GDS | none in the final netlists and GDS of both levels | `scripts/check_vt.py` on part-final-15, top-final-14 |
| RVT share | >= 30% of cells at each level | partition 72.4% of logic cells; top 86.4% on top-final-14 (not run on the new top) | `scripts/check_vt.py` on part-final-15, top-final-14 |
| partition utilization | 54% | 52.6% on the new core, inside 54% within two points (51.8% on part-final-10's core) | part-final-15, `scripts/check_outline.py` |
| outline | 1.6:1, fixed at RTL freeze; die at most 46,640 um2 (partition) and 415,800 um2 (top) | partition 188.082 x 234.090 um, 44,028 um2; top 794.880 x 496.800 um, 394,896 um2, 1.6000:1 | part-final-15, top-final-15b |
| channels | at most 12 um | 11.880 um channel, 11.646 to 11.694 um column gaps | `scripts/check_outline.py` on part-final-15 and top-final-15b |
| static IR drop | 0.8% partition, 2.2% top, at a walk's power | sign-off's ir check passes at both levels: partition 0.14% at 62.6 mW on part-final-15 (0.24% on part-final-10); on top-final-14: top 1.95% (VDD) and 1.88% (VSS) with the eight partitions' 62.6 mW each counted (505 mW); runs before top-final-12 counted the top's own 4.3 mW only; own split 0.24% (VDD) in the partition and 1.58% (VDD) and 1.53% (VSS) at the top, on part-final-10 and top-final-14 | part-final-15, part-final-10, top-final-14 |
| port-register skew | within the port budgets | partition: sign-off passes, 48.8 ps on part-final-15; own script 58.81 ps at SS and 49.58 ps at FF against 60 on part-final-10 (not run on part-final-15); top: sign-off passes at every corner on top-final-14 (57.6 ps at SS against 62.5) | part-final-15, part-final-10, top-final-14 |
| function | testbench against the model | sign-off bench 16 of 16 at the top (twelve runs, `reset_entry` among them, on 80c0682) and 14 of 14 at the partition; gate simulation passes at both; four-state run passes; scan flush 36 of 36 chains at the top and 4 of 4 at the partition; sign-off's mutants check passes at the partition (28 of 30); at the top it caught 26 of 30 (passes) on two CI runs and on top-mut-15, and 25 on CI's run of a3dc5b2 and on other runs of the same sources, where its no. 18 is a mutant that `make prove` proves equivalent and the tool does not count (open, 'tool:' row); coverage passes at both | part-final-10, top-final-14, top-mut-15; `make four-state` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model, generators of the MI table and reciprocal seeds, model tests |
| `tb/` | the top-level testbench, unit benches, the scan flush bench, simulation models of the kit SRAM and clock gates |
| `tests/` | vectors written by the model, inputs of the own checks and their bad cases, the four-state run, formal proofs of mutant survivors |
| `constraints/` | `func` and `shift` SDC of both levels |
| `flow/` | ORFS configuration and the project's Tcl and Python hooks |
| `scripts/` | the project's own checks: threshold mix, outline, scan flush, flat timing, port skew, IR split, DRC markers against the nested SRAMs, shapes of the partition GDS that the top merges against the one judged, the held routes' copy of the wires, and a probe of the held routes; the layout pictures |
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
    make eco-views-part  # partition's views after its first timing ECO, on which the top is built to its route
    make final-top       # top through routing and GDS; its final stage reads the partition's final views
    make views           # hand-off views of both levels in build/views
    make signoff         # every level to GDS, signoff on each, then the own checks
    make hold-copy-check # the held routes' copy of the wires against the wires (HOLD_CHECK_DB, a routed database)
    make probe-part      # routes of changed nets on the routed partition, held (PROBE_HOLD=1) or incremental
    signoff run signoff/rae_top.toml --only lock,design,bench,mutants

`build/` is where every result goes; the flow reruns a stage only when the content of its inputs
changes.

## Open

Everything that the pending list holds is listed in `signoff/pending` with its figure; the rest
is open on the levels themselves, each with its run:

- the partition's routing: after the pairs' clean-up (part-final-16c) sign-off's routing
  check named 18 faults and the DRC deck three markers beside the 16 nets that it had routed
  beside held wires. The final stage's routes are now incremental. On part-final-17a the timing
  ECO's 506 nets routed so to no router violation in 82.9 minutes (peak 42.9 GB), and on
  part-final-18 the slew step's 308 nets, after a clean-up round, in 302 minutes; the last timing
  ECO, the final database and the sign-off have not run on this flow, so no routing check has
  judged it.
- the partition's slew on three clock buffer inputs of `load_clk_15` (322 to 329 ps at SS against
  320 ps after `final_last_eco1`): the slew steps leave clock nets out, and the clock sinks' step
  buffers sink pins only.
- the final stage's DRT-1231 retry (`rae_detailed_route` in `flow/eco_hold.tcl`) routes again in
  the same session, where on part-final-18 the router left 685 violations untouched; a retry in
  a new session is not written, since every final stage reads that file. The slew stage's
  clean-up rounds can read an earlier stage's route markers when the slew step changes nothing
  (mended in the partition's `final_last_slew` and the top's `final_slew`, not in the
  partition's `final_slew`, whose finished stage it would start again).
- the top on 6324269: built from its floorplan to its global route (top-grt-17b: setup
  +0.6 ps, hold +10.0 ps); not routed to the end, finished or signed off, and that build is gone. The path that failed
  on top-final-15b (`est_valid` into `u_ingress/u_data_gate`) and the top's routing faults have
  not been judged on the new layout.
- the shift mode's timing of `scan_en` into the SE pins passes sign-off at the partition (setup
  +4,989.5 ps, hold +28.9 ps at SS and +4.6 ps at FF); at the top it has not been judged.
- the release run, `signoff run --release`, the top's views, flat timing across the new levels
  and the own checks on them were not run.

Two items stay open because the `signoff` command cannot judge them as the design stands. Their
rows in `signoff/pending`, `rae_top:drc:rule/M4.W.3` and `rae_top:mutants:all`, cover only those
items, their reasons start with 'tool:', and an own check stands in for each. Any other failing
item of the top's DRC or mutants check fails sign-off.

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
threads. The final stage of each level is a chain of stages that each save their database, so
that a stopped run goes on from the last stage that ended. The final stage's ECO steps are on by default (`ECO=0` turns them off): the timing ECO
repairs on the extracted level and routes the nets that it changed incrementally, beside the
other wires as they are (`ECO_ROUTE=incremental`; `ECO_ROUTE=full` routes the whole level again
from its global-route guides, as every run up to the sixteenth pass did); the slew step then splits
the nets over 85% of the slew limit (75% at the top, where it also gives scan inputs near their
hold limit hold cells) and routes them the same way; the threshold swap repairs
setup without touching a wire (at the top it also asks 40 ps at the partitions' reset pins), and
the top renames its own grid vias. Last come steps that route only the nets that they change,
incrementally, beside the other wires as they are: a slew step on pins over the limit, the timing ECO twice (with
the clock sinks' buffers first at the partition, one among each group of sinks), and at the top a
threshold swap. The clean-ups of the fault pairs of part-final-15e and 16a
(`flow/rae_part/free_nets.txt`, `flow/rae_part/check_markers.rpt`) ran in the partition's final
stage up to 2e69781 and are off (`PART_FREE_NETS`, `PART_CHECK_MARKERS`). On this
machine the partition's full routes took 58 to 203 minutes each and its incremental route of the
timing ECO 83 minutes (part-final-17a) and of the slew step 100 to 194 (part-final-18), the top's
full routes about 28 each. The last steps of the partition save a stage each (`final_last_slew`,
`final_last_eco1` and 2).
