# Flat timing, bad and good input

A reduced rae_top chains its eight rae_part copies through one register each. In
`rae_part_missing.v` the register drives a module that no netlist defines, so linking leaves eight
instances without timing and `scripts/flat_timing.py` must fail. `rae_part_good.v` has an
inverter there and must pass as an estimate run. `rae_top.func.sdc` constrains the reduced top.

`mean/rae_top.func.sdc` counts the port delays from `at_mean_arrival`, for the runs with
`--reference-run`, which replace that call by the reference pin of a sign-off run's effective
constraints (`reference/*/timing/func/SS/effective.sdc`): `good` names one flop of the chain and
must pass; `two_pins` names two for one clock, `bad_pin` a pin that the netlist lacks, and `empty`
has no constraints at all, and each must fail.
