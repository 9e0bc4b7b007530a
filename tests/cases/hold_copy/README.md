Cases of `scripts/hold_copy_check.py`, written by hand: `wired.def` holds one M2 wire from
(1.000, 1.000) to (2.000, 1.000) um with a router patch at its east end; `held_same.def` holds the
same shapes as special wiring, and `held_no_patch.def` the wire without the patch, as the held copy
of flow/eco_hold.tcl up to 2e69781 did.
