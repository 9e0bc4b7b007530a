# Flat timing, bad and good input

A reduced rae_top chains its eight rae_part copies through one register each. In
`rae_part_missing.v` the register drives a module that no netlist defines, so linking leaves eight
instances without timing and `scripts/flat_timing.py` must fail. `rae_part_good.v` has an
inverter there and must pass as an estimate run. `rae_top.func.sdc` constrains the reduced top.
