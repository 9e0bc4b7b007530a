=========================================
power-walk-1: power and IR drop of a walk
=========================================

The partition's grid (M5 straps 2.7 um apart) was sized at the power of the whole workload run,
44.1 mW a partition. A partition walks for only about a third of that run, so we measured power and
static drop over one walk instead. Both sign-off configurations now average power over the first
walk of the workload, from the rising edge of walk_start at the pins of u_part_0 to that of its
walk_done:

==========  ============  ============  ==========================================
window      from (ns)     to (ns)       grid
==========  ============  ============  ==========================================
walk 1      8425.625      12655.625     3 carriers, 4 ports, 205 samples a partition
walk 2      20915.625     25145.625     the same grid again
==========  ============  ============  ==========================================

The times come from the top's bench (``+test=workload +period_ns=1.25``) on the RTL, with a probe
bound into rae_part that prints the edges of walk_start, walk_done and est_valid. That run ends at
20,095 workload cycles and 26,084 ns, as does sign-off's run on the final netlist, so the edges are
the same in both. A walk lasts 4,230 ns (3,384 cycles), and all eight partitions walk in the same
cycles (u_part_7 holds 203 samples and finishes 40 ns early). No estimates reach the partition
during either walk, so the two windows load the grid alike and we took the first.

The layouts are those of the earlier pass (part-final-2 and top-final-4), so the figures below are
estimates for sizing the new grid.

Results
=======

Sign-off's power and ir checks, on the workload as a whole and on the walk:

=========  ======================  ===============  ==========
level      figure                  whole workload   walk 1
=========  ======================  ===============  ==========
partition  power (mW)              44.1             66.8
partition  VDD drop (%)            0.301            0.306
partition  VSS drop (%)            0.315            0.322
top        power (mW)              359.1            538.0
top        VDD drop (%)            2.076            3.143
top        VSS drop (%)            2.056            3.114
=========  ======================  ===============  ==========

The partition's power rises by half, not twice. The cells go from 18.9 to 41.5 mW, but the four
SRAMs count 25.3 mW in both windows (their Liberty figure plus 4 mW each). The worst node is at
clkbuf_leaf_30_clk in both windows, so the partition's drop is set by the clock tree, which toggles
whether or not the partition walks. The walk reads::

    drop/VDD pass 0.30614 % (at most 0.8), 2.14 mV at clkbuf_leaf_30_clk (81.972, 81.27)
    drop/VSS pass 0.32186 % (at most 0.8), 2.25 mV at clkbuf_leaf_30_clk (81.972, 81)

At the top the eight partitions are 534.3 of the 538.0 mW, and the drop follows the power up by the
same factor of 1.5, to well over the top's share::

    drop/VDD fail 3.1434 % (at most 2.2), 22 mV at u_part_3 (714.79, 375.3)
    drop/VSS fail 3.1141 % (at most 2.2), 21.8 mV at u_part_4 (98.667, 122.58)

Strap pitch of the partition
============================

Along a rail between two straps the current per unit length is set by the cells, so the rail's drop
grows with the square of the strap pitch. We keep 10% of the 0.8% share in hand, so the drop may
reach 0.72%. From the walk's 0.322% at 2.7 um the widest pitch is 2.7 x sqrt(0.72 / 0.322) =
4.04 um, and we would take 4.0 um, for an estimated 0.71%. With no margin the limit is 4.26 um.
A single strong load such as the clock buffer at the worst node raises the drop only linearly with
the pitch, so the square law is on the safe side. Note that the top feeds the partition through its
M5 straps, and fewer of them also means fewer places for the top's M6 to land, while the top is
already 0.9 points over its share at the walk. The pitch must therefore be settled together with
the top's grid.

Own IR split
============

``scripts/ir_split.py`` took the timer's default activity, which puts the partition at 3.7 W. It now
reads the activity script that sign-off's power check writes (``activity/activity.tcl`` in the
check's output folder, by default ``build/signoff/rae_part`` and ``build/signoff/rae_top``), so
the split and sign-off see the same workload. It stops with a message when the script is missing,
empty or has no pin that toggles, when the check's report counts activity over another window than
the sign-off configuration asks for, and when the script covers less than 95% of the database's
cell pins. ``tests/run_check_cases.sh`` holds four such inputs and one passing control.

=========  ======================  ==================  ==========
level      figure                  timer's default     walk 1
=========  ======================  ==================  ==========
partition  power (mW)              3,692               56.7
partition  VDD drop (%)            9.76                0.251
partition  VSS drop (%)            10.15               0.265
top        power (mW)              29,922              457.1
top        VDD drop (%)            146.9               2.630
top        VSS drop (%)            142.4               2.599
=========  ======================  ==================  ==========

The split reads lower than sign-off because it counts each SRAM at the specification's 4 mW alone
and uses placement parasitics. Its cells come to 40.7 mW in the partition against sign-off's
41.5 mW. It finds the top over its share too, and on M8 over the SRAM bands the worst drop is
0.40% (VDD) and 0.51% (VSS).

What was not covered
====================

The working tree's RTL did not elaborate while these runs were made (a missing rst_n pin in
``rae_solver_frame16.sv``), so sign-off ran from a copy of commit 0afa433 with the two edited
configurations. The window was also found on that commit's bench and RTL. A changed bench or walk
will move it, so it must be found again on the rebuilt design.

Sign-off's power and ir checks ran alone (``--only power,ir``). Such a run counts as incomplete, so
the top would otherwise take each partition at the 44.1 mW of the last complete partition run. The
top's walk run therefore took each partition at 66.8 mW through ``power.macro_mw``, in a separate
configuration that includes ``signoff/rae_top.toml``. The top as configured has not run with the
window. The split's ``share_tiny.args`` case needs a routed database and was not run.
