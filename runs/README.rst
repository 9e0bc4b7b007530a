====
Runs
====

Each row is one run of the flow. Figures are from the flow's own reports at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 35 ps setup uncertainty, ideal clocks and placement
parasitics until the clock tree, propagated clocks after it. Hold is with ideal clocks before the
tree and at both corners after it. The DRC column is the detailed router's own violation count
(k: thousands); the kit's DRC deck has not run, since no level has GDS yet. n/r: not reported at
that stage.

=================  =======  ==============================  ==========  ============  =========  ========  ========  =====  =========  =======
run                level    RTL                             stage       WNS (ps)      TNS (ps)   hold      overflow  DRC    area um2   cells
=================  =======  ==============================  ==========  ============  =========  ========  ========  =====  =========  =======
part-synth-1       part     before ec4b7be, 10 mults,       synthesis   -193.3        -23,962    -20.6     n/r       n/r    15,332.0   123,638
                            11-slot solver
part-place-1       part     as part-synth-1                 placed,     -288.5        -133,473   -6.2      n/r       n/r    16,430.9   125,408
                                                            repaired
part-synth-2       part     a6403f6, 8 mults, 16-slot       synthesis   -48.5         -868       -20.6     n/r       n/r    12,298.9   97,623
                            solver
part-place-2       part     a6403f6                         placed      -879.9        -456,394             n/r              13,364.0   99,548
                                                            repaired    -113.1        -28,907    -10.6               n/r
top-place-1        top      c64dc87, placeholder            placed,     +76.5         0          -140.7    n/r       n/r    2,987      19,052
                            partition abstract              repaired
part-synth-3       part     5889a8f, pipelined decodes      synthesis   -97.4         -7,736     -20.6     n/r       n/r    12,859.0   101,260
part-place-3       part     5889a8f, core 171.9 x 214.9     placed      -383.3        -153,911             n/r              14,027.4   103,148
                                                            repaired    -158.5        -35,258    -7.7                n/r
top-place-2        top      9e23c6e, partition views        placed,     +1.7          0          +17.6     n/r       n/r    3,171.6    20,024
                            from part-place-3               repaired
part-cts-1         part     5889a8f                         tree,       -195.8        -48,540    +9.7      n/r       n/r    15,114.3   114,148
                                                            repaired
top-cts-1          top      8bd66ac, partition views        tree,       -13.0         -55        +9.9      n/r       n/r    4,109.9    30,709
                            from part-cts-1                 repaired
part-grt-1         part     5889a8f                         global      -214.6        -67,181    n/r       0         n/r    n/r        116,678
                                                            route,
                                                            stopped
top-route-1        top      8bd66ac, partition views        routed,     -39.5         -241       -7.5      0         0      4,255.6    32,523
                            from part-cts-1                 extracted
part-place-4       part     0f04894, three-stage            placed      -107.3        -14,065              n/r              17,109.3   128,071
                            multiplier, core 185.0 x 231.4  repaired    +0.2          0          -6.9                n/r    17,109.7   128,065
part-cts-2         part     d72b049, as part-place-4        tree,       -13.5         -55        +9.7      n/r       n/r    18,161.5   138,355
                                                            repaired
part-grt-2         part     d72b049                         global      +0.6          0          -20.6     0         n/r    n/r        140,367
                                                            route,
                                                            repaired
part-route-1       part     d72b049                         detailed    n/r           n/r        n/r       0         n/r    n/r        140,367
                                                            route,
                                                            stopped
top-place-3        top      d72b049, partition views        placed,     +1.4          0          +19.0     n/r       n/r    3,218.1    20,408
                            from part-cts-2                 repaired
top-cts-2          top      d72b049, partition views        tree,       -35.9         -91        +7.4      n/r       n/r    n/r        33,014
                            from part-cts-2                 repaired
top-grt-2          top      d72b049                         global      n/r           n/r        n/r       0         n/r    n/r        33,769
                                                            route,
                                                            repaired
top-route-2        top      d72b049, partition views        detailed    n/r           n/r        n/r       0         0      n/r        n/r
                            from part-cts-2                 route
part-route-2       part     d72b049                         detailed    n/r           n/r        n/r       0         40.1k  n/r        140,367
                                                            route,
                                                            stopped in
                                                            pass 2
part-route-3       part     d72b049, last pass set to 1     detailed    n/r           n/r        n/r       0         8,956  n/r        140,367
                                                            route,
                                                            2 passes
top-final-1        top      d72b049, partition views        routed,     -116.9        -9,350     -35.9     0         0      4,369.8    33,777
                            from part-cts-2, ECO off        extracted
part-final-1       part     d72b049, ECO off                routed,     -60.9         -517       -8.6      0         8,956  18,509.8   140,367
                                                            extracted
top-final-2        top      d72b049, tree on views from     routed,     -116.9        -9,600     -35.9     0         0      4,369.8    33,777
                            part-cts-2, final on            extracted
                            part-final-1, ECO off
part-place-5       part     d72b049, core 189.3 x 236.5     placed,     +1.0          0          +6.1      n/r       n/r    17,114.3   128,071
                                                            repaired
part-cts-3         part     d72b049                         tree,       +1.2          0          +9.8      n/r       n/r    18,004.7   136,078
                                                            repaired
part-grt-3         part     d72b049, M2 0.50, M3 0.35       global      -74.9         -3,837     -62.2     0         n/r    n/r        n/r
                                                            route,
                                                            repaired
part-route-4       part     d72b049, one pass               detailed    n/r           n/r        n/r       0         34.2k  n/r        n/r
                                                            route
part-final-2       part     d72b049, ECO off                routed,     -81.7         -4,373     -59.8     0         34.2k  18,527.8   139,718
                                                            extracted
top-place-4        top      d72b049, partition views        placed,     -6.0          -11        +20.7     n/r       n/r    3,193.6    20,305
                            from part-cts-3                 repaired
top-cts-3          top      d72b049                         tree,       -9.3          -45        +3.6      n/r       n/r    n/r        n/r
                                                            repaired
top-grt-3          top      d72b049                         global      -30.4         -30        +10.0     0         n/r    n/r        n/r
                                                            route,
                                                            repaired
top-route-3        top      d72b049, 8 threads              detailed    n/r           n/r        n/r       0         0      n/r        n/r
                                                            route
top-final-3        top      d72b049, tree on views from     routed,     -57.2         -259       -23.0     0         0      4,281.1    32,739
                            part-cts-3, final on            extracted
                            part-final-2, ECO off
=================  =======  ==============================  ==========  ============  =========  ========  ========  =====  =========  =======

Area is standard-cell area without the SRAMs (5,617.9 um2 a partition). Utilization of the
partition core (162.9 x 203.9 um) was 57.5% after part-place-2, against the target of 54%.

part-synth-1 and part-place-1: size and the solver
===================================================

The first complete synthesis of the partition came to 123,638 cells against an estimate of 28,000,
and the solver alone to about 85,000. Its 11-slot schedule needs nine float multipliers of 24 x 24
bits, five adders, two pair units with their own reciprocals, and 17,600 cells of stage registers
and operand selection. Placement and repair ended at -288.5 ps, with the pair units, the reciprocals
and the multipliers' second stage worst.

The fix was to build with ``GRAM_MULTS`` = 8. The frame is then 16 cycles, and a second, 16-slot
schedule runs the same operations on seven multipliers (two of them also forming the exact pair
products) and three adders. A radix-4 Booth multiplier was also tried for the solver and came out
larger in this flow (3,535 cells for the array), so the plain one stays.

part-synth-2 and part-place-2: wires
====================================

With the 16-slot solver the partition synthesized to 97,623 cells at -48.5 ps, but after placement
it was -879.9 ps before repair, with 1,567 failing endpoints. The flow's report
(``part-place-2_timing.txt``) groups what was left after repair::

  u_solver/g_frame16.u_core -> u_solver/g_frame16.u_core   435   -113.1 ps  slot[3] -> g_rcp[1].u_rcp/mant_a[21]
  u_walk_ctrl -> u_gram                                201    -77.3 ps  slot[1] -> g_sum[5].value[11]
  u_gram -> u_gram                                      19    -65.0 ps  operand_a[3] -> g_lane[1].product[27]
  u_gram -> u_solver/g_frame16.u_core                   74    -62.9 ps  g_sum[19].value[0] -> im_q[4][10]

The worst path starts at the frame slot counter, fans out through three buffers to the reciprocal's
operand selection and reaches its input register after 1,298 ps. The slot decode and the operand
multiplexers of the solver's shared units sit in the same cycle as the unit's first stage, and the
walk control's slot fans out across the Gram unit the same way. The next change registers the
operand selection one cycle ahead of each unit and splits the multiplier into three stages; it is
not yet in a landed run. repair_timing brought -879.9 ps to -113.1 ps for 0.6% more area, which
shows that the remaining miss is in the RTL's cycle boundaries and not in sizing.

top-place-1: top strip and channel
==================================

The top was placed against a placeholder abstract of the partition (122 x 152 um, pins on its north
edge). The die was 539.6 x 337.0 um with an 11.9 um channel and 11.7 um column gaps. Without soft
blockages over the column gaps the throughput map spread into them and missed by 93 ps; with them
the top met timing at +76.5 ps after repair. The worst remaining paths run from the decision to the
RF command pins on the east edge. These figures will change with the real partition abstract, whose
outline is larger (167.2 x 208.2 um including the core margin).

part-place-3 and part-cts-1: clock gates and the reset
======================================================

The pipelined RTL took placed WNS before repair from -879.9 ps to -383.3 ps, with the partition core
grown to 171.9 x 214.9 um so that it stays near 54% once the tree and hold buffers are in (53.5% at
placement, 56.5% after the tree). Repair stopped at -158.5 ps, worst on the reciprocal's seed stage
(``mant_a`` through the seed table into ``seed_b``, 1,300 ps of logic) and on the partition's reset
register, which drives every register's synchronous reset and every clock gate's enable::

  u_solver/g_frame16.u_core -> u_solver/g_frame16.u_core   390   -158.5 ps  g_rcp[1].u_rcp/mant_a[22] -> g_rcp[1].u_rcp/seed_b[15]
  (top) -> u_gram                                      100    -86.1 ps  reset_n -> u_gram/full_re[24]

The tree builder put the 130 clock gates on a macro tree of their own and balanced it against the
607 free registers, so each gate's clock pin arrives up to 300 ps ahead of the registers behind it
(515 ps at a free register against 213 ps at ``u_gram/u_out_gate``). Every enable check then loses
that much of the cycle, and the enables carry the reset. Before repair the worst setup slack was
-324.9 ps, on those enable checks. Splitting each gate into copies of at most 24 registers, placed at
their registers' centre, was tried in a scratch run: the gates' clock pins moved to 318 ps, but the
enables, now spread over 469 copies, arrived later still (-464.5 ps before repair), because the
reset fan-out sets their arrival. The split was dropped. The cure is in the RTL: a registered copy
of the reset per unit, and the enables taken from it.

After the tree, repair ended at -195.8 ps (TNS -48.5 ns). A first attempt repaired every failing
endpoint and ran 25 minutes for 15% of TNS without moving WNS; the pass is now capped at 600
iterations on the worst 10%. The SRAMs were taken off the tree while it was built and hung on the
nearest leaf of the register tree (``clknet_leaf_32_clk``). Hold repair added 8,549 buffers, most on
scan paths between gated and free branches, and left +9.7 ps at the hold margin of 10 ps.

part-route-1: the scan enable and the repair at global route
============================================================

The first global route of the partition (0 overflow, 42.8% of the M2 to M5 resources) was stopped
in its repair, because the repair reported the scan enable's paths at -1,105 ps. The functional
constraints hold ``scan_en`` at 0, and repair_design leaves a constant net alone, so the enable
reached all 10,324 scan flops and the clock gates as one unbuffered net. The views written from the
tree stage showed the same net at -3,003 ps. A stage after each tree (``flow/scan_enable.tcl``) now
drops the case analysis, repairs the design, and keeps the enable's setup out of the flow's repair,
since shift mode times it at 10 ns. The enable then has 908 buffers in a chain of about 3.6 ns, and
hold is met at +10.0 ps. repair_design builds that chain for slew, not a tree, which is a weakness
for shift timing.

The second global route reached its repair with WNS -213.0 ps on global-route parasitics and ran 20
minutes over 1,100 iterations, for TNS from -66.6 to -63.5 ns and no change in WNS. It was stopped.
The stage now runs its own repair (``flow/grt_repair.tcl``): slew in full, hold and setup capped at
100 iterations each. A third attempt with hold in full was stopped as well, because hold repair on
global-route parasitics took about 5 s an iteration for 906 endpoints (worst -21.7 ps).

top-place-2 and top-cts-1: the top on the partition's views
===========================================================

With the partition's views from its placed database the top placed at +1.7 ps. Its own tree then
balanced every group of the top's registers against the partitions' registers, taken as each
partition's ``clk`` pin plus the insertion delay that the view gives (460.9 ps slow, 308.7 ps
fast, midway between the view's earliest and latest clock tree paths). The first attempt used
views written from the placed partition, whose ``clk`` pin carried the whole unbuffered clock net,
and the top's registers came out near 1.9 ns; it only tried the scripts. On the views of the
partition after its tree (part-cts-1), the groups came within 9 to 15 ps of each other at each
corner, but the partitions' registers moved against the top's by -44.3 ps at the slow corner and
+49.7 ps at the fast one, because the balancing chains were RVT buffers and the partitions' trees
are LVT. With LVT chains the offset is -26.4 ps and +34.5 ps. Hold repair needed 6,859 buffers,
more than the default cap of 20% of the instances, since every scan link from QN to SI needs one;
the cap is now 60%. After the tree, setup is -13.0 ps at the slow corner (the ``rst_n`` bound,
whose input delay counted the reference register's clock arrival, fixed in the constraints since)
and hold +9.9 ps.

Detailed routing of the top on 4 threads reached 9,280 violations after its first pass (25
minutes) and then converged to none in 69 minutes (run top-route-1, 392,125 um of wire, 317,110
vias). Extracted, with the partitions' views from part-cts-1, the routed top misses setup by
39.5 ps at the slow corner, on the enable of the ingress's clock gate and the ingress address
counter, and hold by 7.5 ps on scan links in the fan-out taps::

  u_ingress/u_data_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)   1813.6 1853.1  -39.5 (VIOLATED)
  u_ingress/addr_count[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  2035.6 2060.4  -24.8 (VIOLATED)
  u_fanout/g_tap[2].data[34]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  585.0  577.5   -7.5 (VIOLATED)

The sign-off command's timing check on this database, with the same partition views
(``top-route-1_signoff_timing.txt``), agrees on the setup miss (-27.2 ps, est_valid to the same
clock-gate enable, 12 endpoints) and the hold miss in the taps (-8.6 ps at the fast corner, 22
endpoints), and adds three more: in shift mode ``rst_n`` misses hold into the first stage of its
synchronizer by 82.7 ps; the reset synchronizer's output gate sees a slew of 1.7 ns (151 pins over
the limit at the slow corner); and 17 register clock pins in the report buffer see 107 ps of clock
slew at the typical corner against 60 ps. 244 nets, the balancing chains among them, have no
parasitics from the extraction, which fails the parasitics check; the chains' buffers stand side by
side, and whether those nets have no wires at all has not been read yet. The clock report of the
tree is ``top-cts-1_clock.txt``, and the picture of the routed top ``rae_top_routed.png``.

These are for an ECO on the routed database. The top has no GDS yet, because its GDS takes in the
partition's, and this layout was built before the reset inputs' constraints changed, so make would
build the level again from synthesis. Its final stage was run on the routed database by hand, with
the commands of ``final-top``.

part-grt-1: congestion after the repair
=======================================

The third global route of the partition routed without overflow (42.7% of the M2 to M5
resources). Its repair then added hold buffers and swapped 508 cells to LVT for setup, which left
WNS at -214.6 ps, and the incremental route after the last legalization stopped with GRT-0116
(global routing finished with congestion). Detailed routing of the partition has not been run.
Since the RTL has moved on to the three-stage multiplier, the next pass starts from part-place-4.

part-place-4: the pipelined solver at 54%
=========================================

This run places the pipelined RTL of 0f04894 (three-stage float multiplier, rebalanced reciprocal,
a reset copy per unit) on a core sized for it. Synthesis was kept from the earlier run of the same
RTL (117,064 cells, 15,474.2 um2 at +258.7 ps). That run had been placed on the old core of
162.9 x 203.9 um, where it ended at +2.6 ps but at 68.5% utilization. With the sizing rule of the
partition's configuration, (15,474 x 1.13 + 5,618) / 0.54 = 42,785 um2 at a ratio of 0.8, the core
is now 185.004 x 231.390 um (3,426 sites by 857 rows), and the partition with its margin measures
189.324 x 235.710 um.

Placement came out at 53.5% (53.1% without taps and fill, which ``scripts/check_outline.py``
passes against 54% +- 2 points). Before repair the worst slack was -107.3 ps on 181 endpoints, all
in the solver, and repair closed it to +0.2 ps with almost no growth in area::

  stage 3_6_place_repair
  setup WNS 0.2 ps, TNS 0.0 ps (slow corner); hold WNS -6.9 ps (ideal clocks)
  cells 128065 (flops 11944), cell area 17109.7 um2, macros 5617.9 um2, utilization 53.5%

Every one of the ten worst paths stays inside ``u_solver/g_frame16.u_core``. Each runs from a
copy of the slot counter (``unit_slot[2]`` or ``unit_slot[3]``) through the operand selection
into the first stage of a float adder (``g_add[0]`` and ``g_add[2]``, ``exp_1`` and ``major_1``),
with 0.2 to 7.0 ps of slack. The adders' operand selection is therefore the next limit.

=======================  ===============  ===============
figure                   earlier run      part-place-4
=======================  ===============  ===============
core (um)                162.9 x 203.9    185.0 x 231.4
utilization              68.5%            53.5%
WNS after repair         +2.6 ps          +0.2 ps
hold WNS (ideal clocks)  -9.8 ps          -6.9 ps
cells after repair       127,604          128,065
cell area after repair   17,003.4 um2     17,109.7 um2
=======================  ===============  ===============

The clock tree, hold repair and routing were not run on this core; the first full pass of
part-cts-1 and part-route-1 is on the RTL of 5889a8f. The outline in the specification is
worked out again from this core.

Second full pass: part-cts-2, part-grt-2, part-route-1 and the top on their views
==================================================================================

This pass takes the RTL of d72b049 (the three-stage multiplier) from a clean build folder. Synthesis
and placement repeat part-place-4 to the cell (128,065 cells, +0.2 ps after repair), since the runs
are pinned to 8 threads.

part-cts-2. After the tree and repair the partition is at -13.5 ps (TNS -55 ps) at the slow corner
and +9.7 ps of hold against the 10 ps margin, with 7,651 hold buffers; the reset copy per unit took
the tree stage from -195.8 ps (part-cts-1) to -13.5 ps. Utilization rose from 53.5% to 55.9%. The
worst setup path before repair is still a clock gate's enable: the tree builder puts the gates on
the tree's upper levels, so ``u_solver/g_frame16.u_core/u_load_gate_9/u_icg/CLK`` sees 275.4 ps
where its enable's register sees 544.8 ps, 304 ps of setup skew::

  Clock clk
    544.82 source latency u_solver/g_frame16.u_core/load_rst_n_9$_DFF_P_/CLK ^
   -275.44 target latency u_solver/g_frame16.u_core/u_load_gate_9/u_icg/CLK ^
    304.38 setup skew

part-grt-2. Global routing used 40.4% of the M2 to M5 resources with no overflow (M3 56.3%, M2
45.6%). The stage's own repair (``flow/grt_repair.tcl``) added 357 buffers for slew and 271 for hold
(capped at 100 iterations, hold left at -20.6 ps) and swapped 146 cells, and ended at +0.6 ps of
setup. With congestion allowed in the incremental routes, the stage finished (53 minutes) where
part-grt-1 had stopped on GRT-0116. At this stage the own outline check reads 56.4% utilization,
0.4 points over the 54% +- 2 band (``build/checks/outline_grt.txt``), and the port-register spread is
102.0 ps at the slow corner and 102.0 ps at the fast one, against 60 ps (``scripts/port_skew.sh`` on
5_1_grt.odb, placement parasitics).

part-route-1. Detailed routing of the partition on 8 threads reached 80% of its first pass in 41.5
minutes with 25,068 violations and 38.1 GB of memory, and the system stopped it at 39.5 GB (the
kernel's out-of-memory kill, after 62 minutes) while the top's router held 8.4 GB beside it. A second
start on 6 threads grew the same way (29.5 GB at 40% of the first pass, 31.5 GB at 50%) and was
stopped by hand at 12:42 so that the top's router could finish; the router's memory follows the
design, not its threads. The partition's detailed route therefore needs the machine to itself
(about 40 GB of 47), and it has no GDS, no routed views and no sign-off run on a routed database yet.

top-place-3, top-cts-2 and top-grt-2. The top was rebuilt on the partition's views written from the
database after its tree (4_cts of part-cts-2), on the die that the partition's outline gives
(798.336 x 498.960 um, 1.6:1, channel 11.880 um, column gaps 11.652 to 11.700 um; the own outline
check passes every top item). It placed at +1.4 ps. The own tree balanced the partitions' registers
to 40.1 ps before the mean of the top's registers at the slow corner; the strip's 746 registers
spread over 245 ps (829.3 to 1,074.3 ps), the widest group. After the tree and repair the top is at
-35.9 ps (TNS -91 ps) at the slow corner and +7.4 ps of hold at the fast one, with 8,932 hold
buffers. Global routing used 4.6% of M2 to M7 with no overflow, and its repair added 376 hold
buffers (33,769 cells).

top-route-2. The top's detailed route on 4 threads converged to no violations in 234.6 minutes
(448,976 um of wire); its first pass alone took 80 minutes while the partition's router and a CI
run shared the machine. Its final stage, the ECO of ``flow/eco.tcl``, extraction and the top's
sign-off run have not run: the ECO script is written but has not yet run on any database.

Third pass: the partition's detailed route, the first GDS, and the ECO
======================================================================

This pass starts from the databases of the second pass (RTL d72b049) that the build folder kept.

part-route-2. The partition's detailed route ran alone on the machine, on 6 threads. Pin access took
11 minutes and the first pass 63, and it left 40,099 violations at a peak of 39.8 GB::

  [INFO DRT-0199]   Number of violations = 40099.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0      0    467      0    303      0
  EOL                  0      0   2364      0    556      0    235      0     16
  Metal Spacing      185      0   1006      0   4297      0    520      0    152
  Recheck             29      0   4483      0   2680      0    914      0    169
  Short                0      1   3561    122   1315     26    544     42    182
  eolKeepOut           0      0  12948      0   1872      0   1053      0     57

The second pass then reached 20% in 19 minutes, which puts a pass at about 90 minutes and a
converged route well past the length of a working session. The run was stopped, and the route
restarted as part-route-3 with its last pass set (``PART_ROUTE_LAST_PASS``, the flow's
DETAILED_ROUTE_END_ITERATION, counted from 0). Set to 1, it runs two passes, not one as intended.
part-route-3 repeated the first pass to the violation (40,099 in 67 minutes, pinned to 6 threads),
and its second pass took 110 minutes at up to 41.7 GB and left 8,956 violations, 85% of them on M2
and M3::

  [INFO DRT-0199]   Number of violations = 8956.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0    191      0     86      0
  EOL                  0    711      0    137      0     92      0      3
  Metal Spacing       90    187      0   1932      0    153      0     17
  Recheck             11    251      0    172      0     22      0      0
  Short                0    380      9    349      3    200      1      4
  eolKeepOut           0   3045      0    457      0    438      0     15

The route stopped there by its setting, so the partition's GDS carries these faults. The top's
router had needed 234.6 minutes from 7,507 violations after its first pass. At the partition's
rate of about a fifth left after the second pass, a converged route needs several more passes of
shrinking length, which we estimate from the top's run at three to four hours beyond these two.

part-final-1. The final step (ECO off) on this route reads -60.9 ps of setup (TNS -517.2 ps) and
-8.6 ps of hold with extracted parasitics (``part-final-1_report.txt``), against +0.6 ps and
-20.6 ps at global route. The level has 140,367 cells and 18,509.8 um2 of standard cells without
fill and taps, and its GDS was written (``rae_part_routed.png``: the four SRAMs in facing pairs on
the south edge, the routed logic above them). The partition's views were then written from it,
each corner in a session of its own, and the top's final step and GDS were run on them.

top-final-2. With the routed partition's views, the top's final report reads -116.9 ps of setup
(TNS -9,600.1 ps, against -9,350.1 on the views from the partition's tree) and -35.9 ps of hold,
and its GDS, which takes in the partition's, was written. Both levels therefore have GDS for the
first time; neither has had a complete sign-off run.

Timing sign-off on the routed levels. The timing checks of ``signoff run`` (corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions) ran on both final databases, with the
routed partition's views in ``build/views`` for the top (``top-final-2_signoff_timing.txt``). The
top's figures equal those of top-final-1 to the picosecond, so at the top's ports the partition's
views from its tree and from its route agree within what these misses show. On the partition,
parasitics and corners pass, and slack and electrical fail: -60.9 ps of setup at SS on 36
endpoints (a multiplier's output into the reciprocal's code stage), -10.1 ps of hold at FF on 27
scan inputs in the solver, and 794 pins over the 320 ps slew limit (worst 412 ps, Gram unit). The
run was stopped after 27 minutes to close this pass, before clocks, sdc, constrained and
exceptions had reported (``part-final-1_signoff_timing.txt``), so those four are not run on the
routed partition.

The routed-database ECO. ``flow/eco.tcl`` was run for the first time, on the routed top. Before
repair the extracted top read -139.7 ps of setup and -160.3 ps of hold, with the balancing chains'
nets still without parasitics (see top-final-1). The repair added 2,486 hold buffers and 59 slew
buffers, and the ECO's detailed route then reported 349,164 violations at 20% of its first pass,
where the top's own first pass had 2,019. It was stopped. On the flow's small example block (gcd)
the same script gave 5,643 violations against 45, with "pin not visited" errors on nets that the
repair had not touched. Four short sessions on that block isolated the cause: on the unchanged
routed database, ``detailed_route`` left 4 violations after its first pass, and 5,698 with the same
errors when ``extract_parasitics`` had run before it in the session. Extraction now runs in a
session of its own (``flow/eco_extract.tcl``), and with it the ECO routed the small block clean (15
violations after its first pass, none after the fourth) and moved hold from 28.6 to 35.0 ps against
a 35 ps margin. The same sessions found four more faults, now fixed: the flow erases
HOLD_SLACK_MARGIN, FILL_CELLS and the padding before the fill step; the resizer crashed on its first
pin swap because the global router held no routes; RSZ-0060 and RSZ-0074 stopped the script; and pin
swaps escaped the list of touched nets. Because its detailed route takes the whole level again, the
ECO runs only with ``ECO=1``, and it completed on neither level in this pass.

top-final-1. The top's final stage was run on the routed top with the ECO off and the partition's
views from its tree. Extraction now gives every net its parasitics (the sign-off check passes): the
354 nets of the balancing chains carried their buffers' names, and a SPEF node ``name:1`` of such a
net was read as a pin of the buffer, so the final step renames them. The flow's final report reads
-116.9 ps of setup (TNS -9,350 ps) and -35.9 ps of hold. The timing part of sign-off on it
(``top-final-1_signoff_timing.txt``) fails slack, clocks and electrical:

=========================  ==========================================================
check                      worst item
=========================  ==========================================================
setup, func, SS            -116.9 ps, reset synchronizer to the fanout taps, 250 endpoints
hold, FF                   -35.7 ps, report buffer to the ingress scan inputs, 363 endpoints
slew, SS                   2.704 ns at the reset synchronizer's gates, 104 pins
port skew, SS              73.3 ps at the ingress port registers against 62.5, 10 of 268
clock slew, TT             90.6 ps at four register clock pins of the reduce unit
=========================  ==========================================================

The worst setup path (``top-final-1_setup_path.txt``) leaves ``u_clk_reset/stage2`` in the strip at
1,090.9 ps of clock latency, 154.9 ps after the taps of the fanout unit that it reaches, and spends
1,143 ps crossing the die through the reset's buffer tree. The strip's delay chain ends on a BUFx2
that drives 30.8 fF to its head buffer (208 ps of slew, 113.8 ps in the head). Both call for a
change in the top's tree script and a registered reset copy near the taps; neither was made in this
pass, since the top's detailed route alone takes about four hours.

Fourth pass: a clean build on a resized partition, both levels routed, complete sign-off runs
===============================================================================================

This pass builds both levels from an empty build folder on the RTL of d72b049, with two changes to
the partition's flow: its core is sized for the 20% growth of cell area that part-grt-2 measured
(189.324 x 236.520 um, 3,506 sites by 876 rows, in place of 185.004 x 231.390), and its global
route takes 0.50 of M2 and 0.35 of M3 (``flow/rae_part/grt_layers.tcl``) in place of the
platform's 0.25, since 85% of part-route-3's violations were on those layers. The die grows with
the partition to 815.616 x 509.760 um, and the bump feed points were written again from it. The
partition runs on 8 threads (its detailed route on 6), the top on 4 (its detailed route on 8,
alone on the machine).

part-place-5 and part-cts-3. Synthesis repeats to the cell (117,064 cells, +258.7 ps). The
partition places at 51.1% and ends placement repair at +1.0 ps; after its tree and repair it is at
+1.2 ps of setup and +9.8 ps of hold against the 10 ps margin (5,303 hold buffers for 2,583
endpoints that started at -81.1 ps), at 53.1% utilization. The tree stage took 5.8 minutes.

part-grt-3. Global route leaves no overflow, with M2 at 54.2%, M3 at 62.1%, M4 at 37.5% and M5 at
33.8% of their reduced resources (``part-grt-3_congestion.png``, the router's usage per bin from
``scripts/congestion_map.py``: the logic between and above the SRAM pairs is over 80% in most bins,
the bins over the SRAMs are blocked). Its repair buffered 424 nets for slew (716 buffers). Hold
repair then found 1,298 endpoints from -100.7 ps (an SRAM's data input) and ran about 60 minutes
for 249 buffers, ending at -58.9 ps on a scan input in the Gram unit, whose repair it could not
find; the stage took 98.9 minutes, against 53 for part-grt-2. Setup ended at -74.9 ps (249
endpoints before repair, worst a Gram multiplier's product), where part-grt-2 ended at +0.6 ps: on
global-route parasitics the larger core and the spread routes cost the Gram unit's products about
75 ps. The hold repair of this stage is capped only in its setup pass; it needs a cap of its own.

part-route-4. The detailed route ran one pass (``PART_ROUTE_LAST_PASS=0``), so that both levels
could reach sign-off in this session. The pass took 28.4 minutes (67 in part-route-3) at a peak of
40.5 GB and left 34,239 violations (40,099), still led by M2 end-of-line keep-outs::

  [INFO DRT-0199]   Number of violations = 34239.
  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
  CutSpcTbl            0      0      0      0      0    407      0    422      0
  EOL                  0      0   1595      0    353      0    321      0     14
  Metal Spacing      155      0    699      0   3457      0    744      0    241
  Recheck             23      0   4756      0   2867      0   1198      0    315
  Short                0      4   2023     56    708     24    661     39    266
  eolKeepOut           0      0  10152      0   1190      0   1494      0     54

part-final-2. With the ECO off, the final report reads -81.7 ps of setup (TNS -4,372.5 ps) and
-59.8 ps of hold. The partition has 139,718 cells and 18,527.8 um2 of standard cells without fill
and taps, which with the SRAMs is 53.9% of the core: the utilization is back in its band. The
final step took 2.6 minutes and the GDS 0.4 (``part-final-2_routed.png``).

top-place-4 to top-route-3. The top was built on the partition's views from its tree (part-cts-3).
It placed at -6.0 ps after repair; after its tree it was at -9.3 ps of setup and +3.6 ps of hold
at the fast corner (7,101 hold buffers); its global route (4.5% of M2 to M7, no overflow) and the
flow's repair there added 1,295 hold buffers and left -30.4 ps on one clock gate's enable in the
report unit. The detailed route converged to no violations in 48.7 minutes on 8 threads (453,242
um of wire, 10.2 GB), against 234.6 minutes on 4 threads beside the partition's router in
top-route-2.

top-final-3. The final step on the routed partition's views (part-final-2) reads -57.2 ps of setup
(TNS -258.5 ps) and -23.0 ps of hold, against -116.9 and -35.9 in top-final-2; on the views from
the partition's tree it read the same to the picosecond. The top has 32,739 cells and 4,281.1 um2
of standard cells without fill and taps, and its GDS takes in the partition's
(``top-final-3_routed.png``).

Sign-off of the routed partition. ``signoff run signoff/rae_part.toml`` ran complete on
part-final-2, in both modes and at every corner, in 48 minutes on 6 cores
(``part-final-2_signoff.txt``). Verdict: SIGNOFF FAIL, 17 checks passed; failed: gatesim, rtl,
structure, routing, drc, lvs, clocks and record; open: size, slack and electrical.

=============  ===========================================================================
check          result on part-final-2
=============  ===========================================================================
slack          setup -81.7 ps at SS (116 of 24,477 endpoints, a Gram multiplier's product);
               hold -61.4 ps at FF (204 endpoints), -41.9 at TT, -16.6 at SS, on scan inputs
               in the Gram unit
electrical     623 pins over the 320 ps slew limit at SS (worst 457 ps, solver); one scan input
               port (``scan_in[2]``) reaches a register without a buffer
clocks         clock slew 197 ps at TT against 60 at 26 register clock pins in the solver
routing        no open net; 24,000 rule violations listed (M2 end-of-line keep-outs 10,110)
               and 3,028 shorts, the router's faults after one pass
lvs            1,763 shorts, among them VDD to VSS; pins and ports otherwise as the database
drc            12 of 15 rule groups fail on the 100 windows that the deck sampled (M4 bends and
               spacing, V4 spacing)
gatesim        all 22 runs fail from one of the three random starts (seed 3), at the first clock
               edge: see below
rtl            5,274 of 11,935 registers' next states not proved equal to the RTL (197 differ,
               5,077 unmatched, 178 undecided); 87 registers of the RTL have no partner
structure      ``test_mode`` is an unread input of the partition
size           109,180 cells, buffers and ties aside, against 84,000
record         no row for the partition in ``runs/signoff.csv`` yet
ir             passes: 0.31% on VSS and 0.30% on VDD at the workload's 44.1 mW, against 0.8%
=============  ===========================================================================

Two of these are faults of the project's own files, not of the layout. The partition has no
reset synchronizer, and its clock gates take their test enable from ``scan_en``, so nothing
inside reads ``test_mode``; the sign-off configuration now lists it as an unread input with that
reason (not yet in a complete run). The gate-level failure is in the bench's checking: the
reduction unit's assertion that the eight partitions' beats agree is enabled by the top's
synchronized reset, whose two flops power up at random in these runs; from seed 3 they start at
1, so at the first edge, before the pin's reset has acted, the assertion reads the partitions'
power-up outputs. The change is in the RTL (the assertion waits until the domain has been in
reset), so it goes into the next build, and the gate-level runs are to be repeated on it. The
``rtl`` failure is not yet diagnosed: ``equiv`` proves the final netlist equal to the synthesized
one, so the difference lies between the RTL and synthesis; the 87 RTL registers without a partner
(such as ``pair_y[31]`` and bits of ``cvt_y`` and of an adder's ``shift_1``) and the differing
points (operand registers of one multiplier and of both reciprocals' seed stages) are listed in
the check's point file, and whether synthesis removed constant registers that the proof then takes
as free has not been checked.

Not run
=======

A complete sign-off run at either level: of sign-off on the routed levels, only the timing checks ran:
all eight on the top, and four of eight on the partition before its run was stopped. The partition's function checks were
started again and stopped when memory ran short beside its router, so the function record is still
that of part-function-2 (``part-function-2_signoff.txt``). The threshold check ran on both routed
levels and passes (``final-2_check_vt.txt``: RVT 70.7% of the partition's logic cells and 84.4% of
the top's, no SLVT cell in either netlist or GDS); the other own checks have not run on them, and the hand-off views of the top (``make views-top``) were
not written. The ECO has run to the end only on the flow's small example block.

Next
====

The partition's route decides the schedule. Its first pass leaves 40,099 violations, a third of them
M2 end-of-line keep-outs, and every later pass costs about 90 minutes at 41 GB. The next pass of the
partition therefore resizes its core for the 17% growth that came (which also brings utilization
back into its band), raises the M2 and M3 adjustments of the global route so that the router sees
the crowding, and is judged by the first pass's count before anything else runs. At the top, the
strip's delay chain needs a stronger last stage next to its head buffer, and the reset a registered
copy near the taps. The ECO (``ECO=1``) then repairs hold and slew on both routed levels.