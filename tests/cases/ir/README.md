# IR split, bad input

`share_tiny.args` holds the partition's drop to a share of 0.01% of the supply, which no grid
meets, so `scripts/ir_split.py` must exit with code 1 and name both rails as over their share.
It needs the routed partition and a sign-off power run of it, so it is run by hand.

The other cases stand in for the output folder of sign-off's power check (`report.json` and
`activity/activity.tcl`), and `walk.toml` asks for the walk's window as the sign-off
configurations do. `tests/run_check_cases.sh` runs them, and each stops before the analysis.

| case | activity | expected |
|---|---|---|
| `empty` | empty file | fails, no pin activity |
| `idle` | every rate zero | fails, the window holds no activity |
| `no_such_run` | no folder | fails, cannot read the activity |
| `whole_run` | counted over the whole run | fails, not the configured window |
| `walk` | counted over the walk | passes with `--check-inputs` |
