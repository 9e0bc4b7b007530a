# IR split, bad input

`share_tiny.args` holds the partition's drop to a share of 0.01% of the supply, which no grid
meets, so `scripts/ir_split.py` must exit with code 1 and name both rails as over their share.
