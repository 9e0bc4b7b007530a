# Sennet-RAE

Sennet-RAE is the receive-antenna adaptation engine of an LTE/NR handset modem. Once per slot it
takes the noise-whitened channel estimates of one grid (up to three 100 MHz carriers, four ports,
four receive branches), predicts the throughput of 16 receive-antenna hypotheses (six branch pairs at
ranks 1 and 2, the full set at ranks 1 to 4), reports them to the link-adaptation unit and tells the
RF front end which branches to keep and which rank to allow, through a hysteresis filter. It is eight
placements of one hardened partition, `rae_part` (four 256x128 SRAMs, a Gram unit, a floating-point
LDL solver, an MI table and 16 accumulators), and a top level, `rae_top`, on ASAP7 with RVT and LVT
cells only, at 800 MHz.

![the routed partition, cells coloured by unit, run part-final-7](runs/part-final-7_units.png)

The routed top of the seventh pass, coloured by unit with its partitions, strip, channel and fan-out
taps, is in `runs/top-final-8_units.png`.

**The design is not signed off, and release 1.0 has not been cut.** The RTL is frozen at 2c6d360.
In the seventh pass the partition's detailed route converged (31,336 violations in the first pass,
none after the sixth, part-route-7), and both levels went through GDS and a complete sign-off run:
SIGNOFF FAIL at both (part-final-7 at commit f918943 with the ECO on, top-final-8 at 6a0e0a3 with
the ECO off). The partition now passes LVS, the rtl check and IR. Its timing is within 3 ps of
setup, but the ECO's routes against held wires left 333 corner-spacing and end-of-line violations
and rerouted an SRAM clock into 30 ps of hold misses; the routed database before the ECO passes the
routing check. The top passes routing and IR, and misses setup by 28.3 ps and hold by 5.0 ps, with
port-register skew, slew misses and one short open. runs/README.rst, section "Seventh pass", tells
the story, and signoff/pending lists every open item with its figure.

## Targets and results

Figures are sign-off's unless an own script is named.

| target | specification | measured | run / commit |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | partition -2.7 ps (3 endpoints, open); top -28.3 ps (6 endpoints, open); flat across both levels -84.9 ps on the reset path into the partitions (open) | part-final-7 / f918943, top-final-8 / 6a0e0a3 |
| hold at FF | >= 0 with 8 ps uncertainty | partition -29.6 ps at SRAM data inputs (open); top -5.0 ps (open); flat -28.3 ps (open) | part-final-7, top-final-8 |
| decision latency | walk + 320 cycles: at most 3,600 at GRAM_MULTS 8 | 3,418 cycles | sign-off bench, part-final-7 |
| partition size | 200,000 cells planned; sign-off bar 300,000 | 107,688 cells at synthesis, 120,139 placed, 11,898 flops | part-final-7 / 2c6d360 |
| top size | estimate 12,000 cells; bar 36,000 | 18,089 cells placed | top-place-6 / 2c6d360 |
| GRAM_MULTS | 8 to 12, nearest the estimate | 8 | a6403f6 |
| no SLVT | none in any netlist or GDS | none in the final netlists and GDS of both levels | `scripts/check_vt.py` on part-final-7, top-final-8 |
| RVT share | >= 30% of cells at each level | partition 72.5% of logic cells; top 85.6% | `scripts/check_vt.py` on part-final-7, top-final-8 |
| partition utilization | 54% | core sized at 54.0% from the frozen RTL; 51.7% routed (open, the own check holds 54% within two points) | part-final-7, `scripts/check_outline.py` |
| outline | 1.6:1, fixed at RTL freeze; die at most 46,640 um2 (partition) and 415,800 um2 (top) | partition 189.432 x 235.980 um, 44,702 um2; top 798.336 x 498.960 um, 398,338 um2, 1.6000:1 | part-final-7, top-final-8 |
| channels | at most 12 um | 11.880 um channel, 11.640 to 11.688 um column gaps | `scripts/check_outline.py` on top-final-8 |
| static IR drop | 0.8% partition, 2.2% top, at a walk's power | partition 0.26% at 62.0 mW; top passes sign-off's ir check; own split 0.26% in the partition and 1.58% at the top | part-final-7, top-final-8 |
| port-register skew | within the port budgets | partition: sign-off passes, own script 60.12 ps at SS against 60 (open); top 75.8 ps at SS against 62.5 (open) | part-final-7, top-final-8 |
| function | testbench against the model | sign-off bench 15 of 15 at the top and 14 of 14 at the partition; gate simulation passes at both; four-state run passes; scan flush 36 of 36 chains; top mutants 25 of 30 (bar 26, open) and 15 of 20 in control logic (bar 14); coverage 99.75% of lines at the partition | part-final-7, top-final-8; `make four-state` |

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
