=================
Integration notes
=================

Sennet-RAE goes to the chip as one hard macro, ``rae_top``. It contains the eight partitions
(``rae_part``, ``u_part_0`` to ``u_part_7``) and the top's own logic, and carries its own power
grid up to M9, which the package's bumps feed directly. The chip connects the signal pins along
three edges and routes nothing over the macro. The design is not signed off yet (see Open items).
A figure that depends on the layout names the run it came from, or reads [release run] where the
release build will fill it in.

Outline
=======

The partitions stand in two rows of four with their pin edges facing across the interface channel.
The north row (``u_part_0`` to ``u_part_3``, west to east) is mirrored (MX) and the south row
(``u_part_4`` to ``u_part_7``) is placed R0. The top's own cells sit in the channel and in a strip
along the north edge. The die is set to 1.6:1 with the long edge north, and its size follows from
the partition as the specification derives it (section Outline, RTL freeze).

==================  =====================  =============  =====================================
item                size (um)              ceiling (um2)  note
==================  =====================  =============  =====================================
partition           188.082 x 234.090      46,640         44,028 um2, part-final-15 and
                                                          top-final-15b; part-final-10 and
                                                          top-final-14: 189.432 x 235.980
channel             11.880                                between the rows
column gaps         11.664                                12 um at most
core margin         2.16                                  on every side of the die
die (``rae_top``)   [release run]          415,800        794.880 x 496.800 on top-final-15b;
                                                          798.336 x 498.960 on top-final-14
==================  =====================  =============  =====================================

Pins
====

Every signal pin sits on the die edge, on a routing track. North pins are on M5 (0.024 x 0.216 um)
and side pins on M4 (0.216 x 0.024 um). Positions along the north edge are given as fractions of the
die width, so the release run's LEF gives the final coordinates.

=====  ===================================================  ====================================
edge   pins, in order                                       span
=====  ===================================================  ====================================
north  ``est_data``, ``est_side[15:0]``, ``est_valid``,     4% to 44% of the width from the west
       ``est_ready``
north  ``clk``, ``rst_n``                                   die centre -2 um and +2 um
north  ``rpt_data[63:0]``, ``rpt_last``, ``rpt_valid``,     60% to 86% of the width
       ``rpt_ready``
east   ``rf_valid``, ``rf_branch_en[3:0]``,                 from 6 um below the north-east
       ``rf_rank_cap[2:0]``                                 corner, 2 um apart
west   ``pclk``, ``presetn``, ``psel``, ``penable``,        from 4 um to 44 um below the
       ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,       north-west corner, beside the strip
       ``prdata[31:0]``, ``pready``, ``pslverr``
west   ``scan_en``, ``test_mode``, ``scan_in[35:0]``,       50% of the height to 4 um above the
       ``scan_out[35:0]``                                   south-west corner
=====  ===================================================  ====================================

Buses run from the high bit down, west to east on the north edge and north to south on the sides.
The estimate word follows the estimator's order, branch 0 first with I before Q, so the north edge
starts with ``est_data[31:0]`` and continues with ``[63:32]``, ``[95:64]`` and ``[127:96]``. The
order follows the buses of the neighbouring units (the estimator and the link-adaptation unit).
There are 380 signal pins, 215 of them on the north edge.

Ports and budgets
=================

The ports themselves are tabled in the interface document (section Top level). The table below
gives each group's budget, the chip's share of the cycle as the maximum input or output delay
outside the pin. It is counted from the mean arrival of the port's clock at the block's registers,
and the block takes the rest of the cycle. Every minimum delay is 0. Both modes assume a
``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each output.

======  ==============  ==========  ============================================================
clock   func (ps)       shift (ps)  ports
======  ==============  ==========  ============================================================
clk     500             4,000       ``est_valid``, ``est_data``, ``est_side`` (in), ``est_ready``
                                    (out)
clk     560             4,000       ``rpt_ready`` (in), ``rpt_valid``, ``rpt_data``, ``rpt_last``
                                    (out)
clk     680             4,000       ``rf_valid``, ``rf_branch_en``, ``rf_rank_cap`` (out)
pclk    4,000           4,000       ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata`` (in),
                                    ``prdata``, ``pready``, ``pslverr`` (out)
clk     not timed       4,000       ``scan_in[34:0]``, ``scan_out[34:0]``
pclk    not timed       4,000       ``scan_in[35]``, ``scan_out[35]``
clk     1,250 to sync   held at 1   ``rst_n``
pclk    10,000 to sync  held at 1   ``presetn``
both    held at 0       4,000       ``scan_en``
none    held at 0       held at 1   ``test_mode``
======  ==============  ==========  ============================================================

The resets are bounded from the pin to the first flop of their synchronizer, the only one that
samples the pin, and have no hold check.
Note that ``prdata`` and ``pslverr`` are decoded from the APB inputs without a register in between,
so the APB input and output budgets share one ``pclk`` period. The same budgets are locked in
the top's sign-off limits.

Clocks
======

=========  ===================  ==============  =====================================
clock      func                 shift           insertion delay (min to max)
=========  ===================  ==============  =====================================
``clk``    1.25 ns (800 MHz)    10 ns           [release run], per corner
``pclk``   10 ns (100 MHz)      10 ns           [release run], per corner
=========  ===================  ==============  =====================================

The two clocks are asynchronous and every crossing is synchronized inside, so the chip needs no
phase relation between them. Both modes use 35 ps of setup and 8 ps of hold uncertainty and a
derate of 0.95 (early) and 1.05 (late). The Liberty views carry the insertion delays as the clock
pins' ``min_clock_tree_path`` and ``max_clock_tree_path``, and the chip should balance its registers
on the links against them. ``pclk`` must run whenever ``clk`` does, because every grid waits for its
configuration snapshot from the ``pclk`` side (specification, section Configuration snapshot).

Resets
======

Both resets are active low and asynchronous at the pins. Each passes a two-flop synchronizer, so
the top's logic takes the reset at the third clock edge after the pin falls and the logic inside the
partitions at the fifth. Up to and at the third edge the links can still move a beat, and the APB
port can complete a transfer at the first two edges. The full behaviour is in the specification
(section Resets).

===========  ======  ==================  ==========================================================
reset        clock   minimum length      alone
===========  ======  ==================  ==========================================================
``rst_n``    clk     8 ``clk`` cycles    clears the ``clk`` side, decision back to the full set at
                                         rank cap 4, APB registers kept
``presetn``  pclk    4 ``pclk`` cycles   clears the APB registers, ``pready`` low meanwhile, a grid
                                         in progress keeps its snapshot
===========  ======  ==================  ==========================================================

The RF front-end controller must be reset together with ``rst_n``. After ``rst_n`` the block's
decision is the full set at rank cap 4, which it takes to be the controller's state as well, and a
controller that kept another state would be switched without a hysteresis count (specification,
section Hysteresis). A grid start word accepted just before ``rst_n`` is lost, so the estimator must
send that grid again. ``test_mode`` bypasses both synchronizers, so in test the reset pins reach the
registers directly.

Supplies and IR drop
====================

The supply nets are ``VDD`` and ``VSS``. The top's pins are its M9 straps, 3.2 um wide and running
north to south over the whole die, with a ``VDD`` and a ``VSS`` strap in every 10.8 um. The
partitions' own pins are M5 straps (0.12 um at a 2.7 um pitch) that the top's grid reaches through
stacks from M8, so the chip never connects to them.

The static drop is split between the levels. The top's share covers the path from the bumps to the
partitions' pins, and the partition's share the path from its pins to its cells.

=========  =======  =======================  ====================================================
level      share    fed at                   static drop over a walk (VDD / VSS)
=========  =======  =======================  ====================================================
partition  0.8%     its M5 supply pins       0.14% (sign-off's worst rail) at 62.6 mW on
                                             part-final-15; 0.24% / 0.22% on part-final-10
top        2.2%     bump feed points on M9   1.95% / 1.88% at 505 mW on top-final-14, each
                                             partition counted with its 62.6 mW
=========  =======  =======================  ====================================================

The top's figure holds only for the bumps that the analysis assumes. Each supply has bumps on a
50 um grid, the densest that the package allows for one rail. Both supplies use the same rows, which
are 50 um apart and centred on the die, and along a row the bumps alternate between ``VDD`` and
``VSS`` every 25 um. Each bump has a 16 um pad on M9. We model a pad as feed points 4 um apart along
every M9 strap of its net that runs under it, rather than as one point, and
``flow/rae_top/bumps.py`` writes them from the floorplan (``make bumps-top``). A package with fewer
bumps than this raises the drop, and the analysis must then be repeated.

The power over the first walk of the workload, which sets the drop, was 538.0 mW for the top with
all eight partitions (66.8 mW each) in run power-walk-1, against 359.1 mW averaged over the whole
workload. The release figures and the bump count are [release run].

Routing and blockages
=====================

The top routes its signals on M2 to M7 (clocks from M4 up) and uses M8 and M9 for its power grid
only. The abstract LEF obstructs the whole die on every layer that the block occupies, M1 to M9,
so the chip may route nothing over the macro and reaches each pin from outside the edge. We
obstruct the whole die because an abstract that followed the drawn shapes let the top's wires
short into the partitions on top-final-3 (the run records, section Fourth pass).

Scan and test
=============

In functional use ``scan_en`` and ``test_mode`` must be held at 0, and ``scan_in`` is not read.
To load a pattern, hold ``scan_en`` and ``test_mode`` at 1 and both resets at 1, and run both clocks
at 10 ns. Chain 35 shifts on ``pclk``, so the tester pulses both clocks. The specification (section
Scan and test) describes the chains.

=================  ===============================  ======  =========================  ==========
scan pins          chain                            clock   length                     inverting
=================  ===============================  ======  =========================  ==========
``[4p + c]``       ``u_part_p``, chain ``c``        clk     2,986 (part-final-2)       no
``[34:32]``        top, ``clk`` registers           clk     1,307 each (top-final-4)   yes
``[35]``           top, ``pclk`` registers          pclk    413 (top-final-4)          yes
=================  ===============================  ======  =========================  ==========

A load takes as many shift cycles as the longest chain, 2,986 on those runs (about 30 us at 10 ns).
The release lengths are [release run]. The flow writes each level's chain list, flop by flop, to
``build/rae_part/scan_chains.txt`` and ``build/rae_top/scan_chains.txt``, and the flush simulation
passed on all 36 chains of top-final-4 (verification document, section Scan flush). Only the shift
has a constraint set. Capture cycles, with ``scan_en`` low and ``test_mode`` high, are not timed.

Views
=====

``make views`` writes the hand-off views of both levels to ``build/views``. It first brings each
level through routing and GDS, and reruns a stage only when its inputs changed.

=============  ===========================================================================
view           files
=============  ===========================================================================
layout         ``rae_top.gds``, ``rae_part.gds``
abstract       ``rae_top.lef``, ``rae_part.lef``
timing         ``rae_top_slow.lib``, ``rae_top_typical.lib``, ``rae_top_fast.lib``, and the
               same three for ``rae_part``
netlist        ``rae_top.v``, ``rae_part.v``
parasitics     ``rae_top_slow.spef``, ``rae_top_typical.spef``, ``rae_top_fast.spef``, and
               the same three for ``rae_part``
constraints    ``rae_top.func.sdc``, ``rae_top.shift.sdc``, and the same two for ``rae_part``
=============  ===========================================================================

The corners are SS at 0.63 V and 100 C (slow), TT at 0.70 V and 25 C (typical) and FF at 0.77 V
and 0 C (fast). ``rae_top.gds`` contains the partitions' layout, but the kit has no layout for
the SRAM (``fakeram_256x128``), so its 32 instances are empty in it. In ``rae_part.gds`` every via
cell carries the prefix ``rae_part_`` (``scripts/gds_unique_vias.py``). The power-grid generator
names its vias by layers, cuts and pitches only, and a GDS merge joins the cells of one name: the
top's merge with the partition's own names gave every M2-to-M5 stack of the top the partition's
larger M4 pad, hence M4 width and spacing markers and a short from VDD to VSS (top-final-8). For
the same reason the via cells of the hand-off ``rae_top.gds`` carry the prefix ``rae_top_``, so that
a chip's own grid vias cannot merge with them. Each corner's SPEF is
extracted in the session that writes that corner's Liberty. The kit has a single extraction rule
set, so the three files of a level carry the same wires, and the corners differ only in the cells'
Liberty. The Liberty views are written from
the functional constraints alone, so ``scan_in`` carries no timing arc in them (as in the views of
top-final-4), and the shift is timed with ``rae_top.shift.sdc`` on the netlist and SPEF.

Checks of the views
-------------------

``make view-timing`` times the top on the partition's Liberty views, one mode and corner a session,
and compares each worst slack with the flat timing of both netlists (``make flat-timing``). It lists
every difference over 5 ps. Sign-off's levels and macros checks at the top compare the abstract's
pins and obstructions with the partition's GDS, and its LVS at the top reads the partition's GDS
merged into the top's.

On top-final-13 with part-final-10 (port delays counted from the reference registers of the top's
sign-off) flat timing passes at every mode and corner, and two differences exceed 5 ps (views minus
flat): functional setup at SS +6.42 ps, where the flat worst path lies inside ``u_part_1``
(+3.20 ps), and shift hold at SS +12.63 ps, where the flat worst path lies inside ``u_part_2``,
``u_part_3`` and ``u_part_6`` (+35.78 ps); neither can show on the views.

On top-final-14 with part-final-10 (the views in ``build/views`` now: the top's written by the view
stage on part-final-10's views, each corner in a session of its own) the check gives the same
table: views against flat, functional setup at SS +9.62 against +3.20 ps (+6.42), hold at FF +3.37
against +1.46 ps (+1.91), shift hold at SS +48.41 against +35.78 ps (+12.63), and the rest equal.
The two differences over 5 ps have the causes above: the flat worst setup path lies inside
``u_part_1`` and the flat worst shift hold path inside ``u_part_3`` (``u_gram``), where the views
show no path. The views' worst slacks at the top equal sign-off's (+9.6 ps setup, +3.4 ps hold).

On top-final-12 with part-final-10 the views read sign-off's figures, and four
differences exceed 5 ps (views minus flat): functional setup at SS +10.34 ps and hold at FF
+5.22 ps, where the flat worst paths lie inside ``u_part_1`` and read what the partition's own
sign-off reads (+3.20 and +1.46 ps); shift hold at SS +31.78 ps and at FF +7.07 ps, where the
flat worst path runs from the partition's register ``u_part_0/sum_hyp[1]`` into the top's
``u_reduce/column_hyp[1]`` (+18.70 and +2.91 ps) and the views read it later. The last two are not
traced; a likely cause, not confirmed, is that the view's clock-to-output arc leaves out the early
derate inside the partition. Hold into the top from a partition's outputs should therefore be
judged flat.

Open items
==========

These are the rows of ``signoff/pending`` with the figures of the runs named. The release run
will replace them. The top's mutants row is back, as a 'tool:' row: on the same sources the check
caught 26 of 30 on some runs and 25 on others (verification document, sections Draw of the twelfth
pass and Draw of the thirteenth pass).

============================  ======================================================================
row                           figure
============================  ======================================================================
``rae_top:drc:rule/M4.W.3``   tool: 16,078 M4.W.3 markers, all inside the SRAM outlines of the
                              partitions, top-final-14 (``make drc-nested`` stands in); the row
                              covers that rule alone, so any other DRC rule class fails
``rae_top:mutants:all``       tool: 25 of 30 caught (bar 26) on the draws that take no. 18 from
                              line 45 of ``rae_solver_cvt.sv``, 26 on those that take line 80; the
                              line-45 mutant is proved equivalent (``make prove`` stands in); the
                              row covers the draw of all mutants alone, not the control mutants
============================  ======================================================================

Open on the levels and not in the list (runs/README.rst, Fifteenth to Eighteenth passes): the
partition's sign-off after its routing pairs' clean-up (part-final-16c), which failed routing (18
faults) and the DRC deck (three markers) beside nets routed beside held wires (the final stage's
routes are now incremental; the partition built so stands after the first round of its last
timing ECO, part-final-18, not signed off), and the whole top on 6324269, which was not finished. The hand-off views (``make views``, into
``build/views``) were not written on the new levels, and the view-timing check was not run on
them.
