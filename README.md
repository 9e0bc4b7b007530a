# Sennet-RAE

Sennet-RAE is the receive-antenna adaptation engine of an LTE/NR handset modem. Once per slot it
takes the noise-whitened channel estimates of one grid (up to three 100 MHz carriers, four ports,
four receive branches), predicts the throughput of 16 receive-antenna hypotheses (six branch pairs at
ranks 1 and 2, the full set at ranks 1 to 4), reports them to the link-adaptation unit and tells the
RF front end which branches to keep and which rank to allow, through a hysteresis filter. It is eight
placements of one hardened partition, `rae_part` (four 256x128 SRAMs, a Gram unit, a floating-point
LDL solver, an MI table and 16 accumulators), and a top level, `rae_top`, on ASAP7 with RVT and LVT
cells only, at 800 MHz.

![rae_part after placement (run part-place-2)](runs/rae_part_placed.png)

**The design is not signed off.** It is at the placement stage; clock trees, routing, GDS and
sign-off are still to come.

## Targets and results

| target | specification | measured | run / commit |
|---|---|---|---|
| main clock at SS, 0.63 V, 100 C | 800 MHz, WNS >= 0 | partition placed: -113.1 ps after repair; top placed on a placeholder abstract: +76.5 ps | part-place-2 / a6403f6; top-place-1 / c64dc87 |
| decision latency | walk + 320 cycles (3,600 at GRAM_MULTS 8) | 3,412 cycles (locked goal 2,985 assumes 10 multipliers: open) | bench workload / a6403f6 |
| partition size | estimate 28,000 cells; sign-off bar 84,000 | 97,623 cells, 8,925 flops (open) | part-synth-2 / a6403f6 |
| top size | estimate 12,000 cells; bar 36,000 | about 19,000 cells | top-place-1 / c64dc87 |
| GRAM_MULTS | 8 to 12, nearest the estimate | 8 | a6403f6 |
| no SLVT | none in any netlist or GDS | the build platform has no SLVT view; netlists only so far | part-synth-2 |
| RVT share | >= 30% of cells at each level | partition 64.5%, top 79.4% | part-place-2, top-place-1 |
| partition utilization | 54% | 57.5% after placement and repair | part-place-2 |
| channels | at most 12 um | 11.9 um channel, 11.7 um gaps (placeholder abstract) | top-place-1 |
| static IR drop | 0.8% partition, 2.2% top | not measured yet | |
| function | testbench against the model | 11 of 11 runs pass; mutants pass the bar at both levels | signoff bench, mutants / a6403f6 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model, generators of the MI table and reciprocal seeds, model tests |
| `tb/` | the top-level testbench, unit benches, simulation models of the kit SRAM and clock gate |
| `tests/` | vectors written by the model, the unit-bench script, inputs of the floorplan check |
| `constraints/` | `func` and `shift` SDC of both levels |
| `flow/` | ORFS configuration and the project's Tcl and Python hooks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interfaces, microarchitecture, verification plan, design review, integration notes |
| `runs/` | run table and records |

## Tools

The machine's `signoff` command is the project's sign-off and is required; only SIGNOFF PASS counts
as signed off. Also needed: OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy and pytest.

## Use

    make test            # model tests and unit benches (the test command)
    make synth-part      # partition synthesis
    make place-part      # partition through detailed placement and repair
    make abstract-part   # early partition views for the top
    make place-top       # top through placement
    signoff run signoff/rae_top.toml --only lock,design,bench,mutants

`build/` is where every result goes; the flow reruns a stage only when the content of its inputs
changes.

## Open

Listed in `signoff/pending`: the locked latency goal, which was set for 10 multipliers, and the
partition's size. Timing at placement misses by 113 ps in the partition; the next RTL change
registers the solver's operand selection ahead of each unit. Not done yet: clock trees, routing,
GDS, hand-off views, the top against the real partition views, scan flush simulation, IR drop,
coverage and gate-level simulation.
