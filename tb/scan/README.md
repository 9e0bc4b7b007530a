# Scan flush

The flush checks that every scan chain of a netlist shifts. The netlist is held in shift mode
(`scan_en` and `test_mode` high, resets inactive, every other input low) with `clk` and `pclk`
on one 10 ns clock, and a set of patterns is shifted in on `scan_in` while `scan_out` is recorded
on every falling edge. Each output is then compared with its input, delayed by the chain length
from the chain list and inverted when that length is odd, because every SDFH stage drives only
QN. No capture cycle is run, so the functional logic behind the D pins is not checked.

## Patterns

Every pattern lasts P cycles, where P is the longest chain plus 64. They are applied in this
order:

| Pattern        | Content                                              |
|----------------|------------------------------------------------------|
| flush          | zeros                                                |
| walking one    | a single one, then zeros                             |
| ones           | ones                                                 |
| walking zero   | a single zero, then ones                             |
| alternating    | 0101..., with the phase set by the chain's port      |
| random         | a pseudo-random run seeded by the chain's port       |
| drain          | zeros, to push the random run out                    |

The walking one gives the measured length and the output polarity of each chain. The random run
differs between chains, so two chains of equal length that are swapped between ports also fail.

A chain passes when its measured length and polarity match the chain list and the output matches
the delayed input on every cycle from the listed length on. Every scan flop of the netlist must
appear on exactly one listed chain before the simulation is started. Note that the flush sees
only the length of a chain, not the order of its flops, so a list that names the right flops in
the wrong order, or gives two chains of equal length each other's numbers, still passes.

## Models

The cell models are made by Yosys from the typical-corner liberty files of the derived platform
(RVT and LVT), in the build folder. The liberty files give no function for the clock gates, so
those come from `scan_clock_gates.sv`. Cells without pins (tap cells) get empty modules, and any
other cell without a model stops the flush. The SRAM uses `tb/models/fakeram_256x128.sv`.

Verilator is two-state, so an unknown value is not seen as such. An open scan input reads as
zero, which a flush still catches as a stuck chain. Cell delays are not modelled, so hold
problems on the shift paths are left to timing sign-off.

## Running

The script writes the netlist from a database with OpenROAD, or takes a netlist as it is.

```
scripts/scan_flush.py --db build/rae_part/placed.odb --chains build/rae_part/scan_chains.txt --work WORK/part
scripts/scan_flush.py --db TOP.odb --chains TOP_CHAINS.txt \
  --part-db build/rae_part/placed.odb --part-chains build/rae_part/scan_chains.txt --work WORK/top
```

At the top level, `scan_in[4N+3:4N]` and `scan_out[4N+3:4N]` belong to the four chains of
`u_part_N`, and the top's own chains take the ports given in its chain list (32 to 35). The
partition is built as a Verilator hierarchical block, because a flat top level with eight
inlined partitions takes too long to build.

It prints one PASS or FAIL line per chain and exits with 0 when all chains pass, 1 when a chain
fails, and 2 when the flush could not be run (a missing tool or file, a chain list that does not
match the netlist, a failed build, a crash, a time-out or an incomplete response). The model is
reused as long as the netlist and the command are unchanged.

## Bad inputs

`tests/cases/scan/run_bad_cases.sh WORK` cuts the scan input of the middle flop of partition
chain 1 and then also lists the last flop of chain 2 on chain 3. The flush must fail on chain 1
in the first run and on chains 1 to 3 in the second, with exit status 1 both times.
