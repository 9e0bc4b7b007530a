===========================
Partition microarchitecture
===========================

``rae_part`` keeps the estimates of its eighth of the band in four SRAMs, one per port, and walks
them one sample every ``C = ceil(128 / GRAM_MULTS)`` cycles. For each sample the Gram unit forms the
Hermitian sums on ``GRAM_MULTS`` multipliers, the solver turns them into 28 layer SINR codes, and the
MI map and the accumulators add the 16 hypothesis values into the partition's sums. The formats and
the behaviour at the pins are those of the specification and the interface document. This page
describes how the partition gets there.

Units
=====

==============  =============================================  ===================================
unit            modules                                        contents
==============  =============================================  ===================================
pin registers   ``rae_part``                                   one register on every functional
                                                               pin, the registered ``rst_n`` and
                                                               its reset copies (see Resets)
grid store      ``rae_grid_store``, ``rae_sram_256x128``       four SRAMs, write and walk address,
                                                               port enables, one hold register of
                                                               128 bits per SRAM
walk control    ``rae_walk_ctrl``                              frame slot, walk reads, solver
                                                               strobe, ``walk_done``
Gram unit       ``rae_gram``, ``rae_gram_mult``,               multiplier lanes, 28 sum registers,
                ``rae_gram_square``                            output adders
solver          ``rae_solver`` and its submodules              see the specification, Solver
MI map          ``rae_mi_map``, ``rae_mi_rom``                 code register, four table lookups a
                                                               cycle, hypothesis values
accumulators    ``rae_hyp_accum``                              16 sums, two saturating adders,
                                                               readout
==============  =============================================  ===================================

The scan pins are not registered. ``scan_out`` is tied to zero in the RTL, since the chains are
stitched after placement. Clock gates sit on the hold registers, the operand and product registers
of the Gram unit, each sum register, the code register and each accumulator, 51 in all.

Resets
======

Only control registers and the registers that drive the partition's output pins have a reset. The
grid store's read flags and held read words and the accumulators also keep theirs (the
specification, section Resets, lists every group). The estimate word at the pins, the Gram operands,
products, sums and output registers, the solver's data registers and the MI map's code and table
values have none.

The registered ``rst_n`` drives only reset copies, one register each. ``rae_part`` makes one for the
pin registers and one for each of the grid store, walk control, MI map and accumulators. The Gram
unit makes its own, one for each lane, one for each sum register and one for the output slot (37 at
``GRAM_MULTS`` = 8). A lane's copy resets its slot decodes, a sum's copy its write and second-writer
flags. The solver makes 16 at ``GRAM_MULTS`` = 8 (see :doc:`solver`, section Resets). Every register
with a reset takes it through the pin register and exactly one copy, so all of them leave reset in
the same cycle. The largest load of one copy is now the grid store's, 516 registers (the read flag and
the 128-bit held word of each SRAM). Each copy is a scalar register marked ``keep``, because synthesis
merged copies written as one vector or array back into one register.

A register without a reset is loaded before anything reads it. The Gram sums are the case to watch,
because they accumulate. Every sum starts each sample with a load at its start slot, never with an
add, so the arbitrary values and the stale products of the first frames of a walk are gone before the
solver's first strobe. The clock gates of the Gram pipeline, the sum registers, the Gram output
registers and the MI map have no reset term in their enables. The gates of the accumulators and of
the SRAM hold registers keep ``~rst_n``.

The top's logic takes ``rst_n`` at the third clock edge after the pin falls (specification, section
Resets). The partition's pin register takes it at that same edge, the copies at the fourth, and the
registers behind them are cleared at the fifth. That is within the specification's minimum reset
length of 8 cycles. Release passes the same registers, so the partition's logic runs again from the
fifth edge after the pin rises, while the top's runs from the third. The third edge also clears the
top's strobes to the partitions (the fan-out's valid and walk strobes and ``sum_read``), so they are
low from then on. Whatever the pin registers take at the third edge itself belongs to the grid that
the reset abandons, and the fifth edge clears the control state it set. Leaving reset, the
partitions are two cycles behind the top, which starts no walk and accepts no estimate before its
first configuration snapshot, several ``pclk`` cycles later.
The top testbench's reset runs (``resets``, ``reset_sweep``) pass with the extra copy.

Walk and frame timing
=====================

The walk runs in frames of ``C`` cycles. The frame slot counts the cycles in which the Gram unit
selects the operands of one sample. Sample ``n`` is read from the SRAMs in slot ``C - 2`` of the
frame before its own, lands in the hold registers in slot ``C - 1``, and is selected in slots 0 to
``C - 1`` of its frame. A product selected in slot ``s`` is in the product register two cycles later
and is added into its sum in that cycle, so the sums of sample ``n`` are complete in slot 2 of the
next frame. At the end of slot 2 the pair and full-set entries go into the Gram output registers, and
the first products of sample ``n + 1`` start to overwrite the sums. ``in_valid`` pulses in slot 3,
and the solver captures the output registers in that cycle.

Here is the start of a walk at ``GRAM_MULTS`` = 10 (``C`` = 13), with ``walk_start`` at the pin in
cycle 0:

=========  ============================================================
cycle      event
=========  ============================================================
1          registered ``walk_start``: the hypothesis sums clear, the walk starts
2          SRAM read of sample 0 (slot 11)
3          word into the hold registers (slot 12)
4 to 16    frame 0: operands of sample 0 in slots 0 to 12
20         ``in_valid`` for sample 0 (slot 3 of frame 1), ``C + 7`` in general
33         ``in_valid`` for sample 1, and so on every 13 cycles
=========  ============================================================

The SRAM wrapper treats a read (``ce``) and a write (``we``) as separate requests and asserts that
they never meet. Its ``rdata`` comes from the hold register, so it is valid from the second cycle
after the read and stays until the next read. The grid store asserts as well that a write never meets
a walk read, because the four SRAMs have one address. Ports at or above ``cfg_ports`` are
not read at all. Their hold registers keep stale words, and every product that involves such a port
is zeroed at the operand registers, which gives the same sums as zero estimates.

Gram schedule
=============

The 128 real products of a sample are placed in one fixed sequence, in which the products of each
sum are adjacent:

=========  ==========================================================  ==========================
positions  products, for branches 0 to 3 in turn                       sums
=========  ==========================================================  ==========================
0 to 79    five blocks for g(2,0), g(2,1), g(3,0), g(3,1), g(3,2):     real and imaginary parts
           ``Ii*Ij`` and ``Qi*Qj``, then ``Qi*Ij`` and ``-Ii*Qj``      of the five entries
80 to 95   ``I1*I0`` and ``Q1*Q0``, then ``Q1*I0`` and ``-I1*Q0``      real and imaginary part of
                                                                       ``h(b,1)*conj(h(b,0))``
                                                                       for each branch
96 to 127  squares ``I*I`` and ``Q*Q``, port 0 and port 1 per branch,  ``|h(b,0)|^2``,
           then ports 2 and 3                                          ``|h(b,1)|^2``, g22, g33
=========  ==========================================================  ==========================

Lane ``m`` takes positions ``m*C`` to ``m*C + C - 1``, one per slot. Because a sum's products are
adjacent, each lane adds into a few sums only. A sum that a lane boundary cuts is split in time: the
part in the later lane comes at the start of the frame and starts from zero, and the part in the
earlier lane comes at its end and continues from the register. With at most eight products in a sum
and ``C`` of at least 11, the two parts never overlap. Lanes that hold nothing but squares use a
squarer on the magnitude of the operand, at about half the size of a multiplier.

============  ====  ===========  ========  ==========  ===========================
GRAM_MULTS    C     multipliers  squarers  idle slots  sums split over two lanes
============  ====  ===========  ========  ==========  ===========================
8             16    6            2         0           0
9             15    7            2         7           6
10            13    8            2         2           8
11            12    8            3         4           3
12            11    9            3         4           9
============  ====  ===========  ========  ==========  ===========================

At ``GRAM_MULTS`` = 10, for example, lane 0 adds eight products into the real part of g(2,0) and
then five into its imaginary part, and lane 1 starts the frame with the other three products of that
imaginary part. Lanes 8 and 9 square only.

A lane has four steps. The operands are selected as an AND-OR over the sources that the lane uses
and go into the operand registers (zero in an idle slot or for a masked port). The select of each
source is a register of its own, loaded from the decode of ``slot_next`` (the next value of the slot
counter, an output of the walk control), and so are the lane's keep, subtract and continue decodes
and the load and writer selects of each sum. These registers carry ``keep``, because synthesis would
otherwise merge equal decodes of different lanes into one register that drives selects all over the
Gram unit. Registers whose decode is constant zero are left out. In exchange the slot counter drives
only these registers instead of several thousand select gates. The multiplier is a radix-4 Booth
multiplier with its sign extensions folded into one constant. The product register feeds the lane
adder, which adds the product to the register of the sum that it continues, or to zero when the
product starts a sum. For ``-Ii*Qj`` the product is inverted and the adder gets a carry in.

Each sum register is exactly as wide as its range:

=========================================  =======  ===========  =====
sum registers                              count    format       flops
=========================================  =======  ===========  =====
real parts of g(2,0) to g(3,2)             5        s35          175
imaginary parts of the same                5        s34          170
g22, g33                                   2        u34          68
``|h(b,0)|^2``, ``|h(b,1)|^2``             8        u32          256
real part of ``h(b,1)*conj(h(b,0))``       4        s33          132
imaginary part of the same                 4        s32          128
total                                      28                    929
=========================================  =======  ===========  =====

A real part needs 35 bits because it reaches 2^33 when every component is -32768. An imaginary part
stays within 34 bits, since its two products cannot both reach 2^30 with the same sign.

The pair and full-set entries of ports 0 and 1 are formed at the output. For each of the four
per-branch quantities, six adders give the pair sums and one more adds pairs (0,1) and (2,3) for the
full set, 28 adders in all. The shift by 9 is a selection of bits. These adders lie between the sum
registers and the Gram output registers (1,000 bits, one clock gate, loaded at the end of slot 2),
which the solver's input registers sample in slot 3. Keeping per-branch sums saves 282 flops against
six separate pair sums of each quantity.

MI map and accumulators
=======================

The solver's codes are captured at ``out_valid``. In the next nine cycles four table lookups a cycle
step through the layers:

======  ================  ===================  ========================
step    layers            even hypothesis      odd hypothesis
======  ================  ===================  ========================
k < 7   3k, 3k+1, 3k+2    2k (layer 3k)        2k+1 (layers 3k+1, 3k+2)
7       21, 22, 23        14                   none
8       24 to 27          none                 15
======  ================  ===================  ========================

The table values are registered, the hypothesis values are formed and registered, and in the next
cycle each is added into its accumulator. The even hypotheses share one adder and the odd ones the
other. An add is one cycle: the 25-bit sum, all ones when its carry is set, written back. A sample's
last add comes 11 cycles after ``out_valid``, and ``walk_done`` is at the pin one cycle later.

After ``sum_read`` at the pin in cycle 0, the 16 beats are at the pins in cycles 3 to 18, hypothesis
0 first. The readout borrows the read ports of the two adders. The registered ``walk_start`` clears
the accumulators, also for a walk of no samples.

Register and cell counts
========================

Flops from a generic synthesis (Yosys 0.69, ``synth -flatten``) of each unit:

============================  =====  =====  =====
unit                          8      10     12
============================  =====  =====  =====
pin registers and reset       183    183    183
grid store (hold registers)   516    516    516
walk control                  24     24     24
Gram unit                     1357   1533   1643
MI map                        318    318    318
accumulators                  389    389    389
total without the solver      2787   2963   3073
============================  =====  =====  =====

The Gram unit row was counted before the registered slot decodes and the output registers were
added, which bring about 1,230 flops at ``GRAM_MULTS`` = 8 (see Timing).

The same synthesis of the whole partition without the solver gives 24,490, 31,076 and 33,195 cells
at ``GRAM_MULTS`` 8, 10 and 12. With the solver RTL of the same run it gives 107,356, 113,910 and
116,042 cells and 9,957, 10,133 and 10,243 flops, well above the plan's 28,000 cells and 5,300 flops.
The flow's own synthesis step (Kogge-Stone adders, ABC speed script, 1.25 ns) of the partition at
``GRAM_MULTS`` = 10 with the solver as a black box gave 37,514 cells: 11,280 in the eight multipliers,
1,447 in the two squarers, 17,677 in the rest of the Gram unit, and 7,110 elsewhere. In that flow a
flop cost about three cells, because the flops in use have an inverted output and every register then
had a reset gate, and an adder of 33 bits costs about 200 cells.

The same synthesis step of the whole partition at ``GRAM_MULTS`` = 8 gave 117,472 cells with the
solver on its 11-slot schedule (85,772 of them in the solver) and 97,627 cells with the solver on its
16-slot schedule (65,836 in the solver). The 16-slot schedule only serves ``GRAM_MULTS`` = 8, and the
flow builds the partition at the default of 10 unless the parameter is set.

Timing
======

A timing check at the slow corner after the flow's synthesis step, before placement and without
wire parasitics, gave these worst arrivals against the 1,187 ps required at the registers:

===============================================================  =======
path                                                             arrival
===============================================================  =======
product register, through the Booth multiplier                   866 ps
operand register of a squarer lane, through the magnitude        990 ps
sum register, through the lane adder                             1028 ps
sum register, through a pair adder, to the solver's input        1139 ps
===============================================================  =======

The last path has 48 ps left before any wire delay. Its adder was mapped as a carry chain because it
had slack, and it is the first to watch after placement.

After placement (``make place-part`` at ``GRAM_MULTS`` = 8, slow corner, wire parasitics from
placement, before ``repair_timing``) the partition first missed by 880 ps. The worst paths of the
Gram unit all started at the slot counter of the walk control, whose decodes fanned out through
chains of ten or more buffers to the operand selects, the lane adders and the sum loads. In the
solver, the operand ``case`` tables all decoded one slot counter in the same way. We made these
changes, none of which touches the arithmetic:

* The Gram unit's slot decodes are registers loaded from ``slot_next`` (see above), marked ``keep``.
* The pair and full-set adders end in the Gram output registers, and ``in_valid`` moved to slot 3.
* The solver reads 20 copies of its slot counter and prepares the integer reciprocal inputs and
  the determinant addend a cycle early (Solver, section Changes for timing after placement).

================================  ============  ============
figure                            before        after
================================  ============  ============
synthesis WNS                     -48.5 ps      -97.4 ps
synthesis TNS                     -868 ps       -7,736 ps
placed WNS, before repair         -879.9 ps     -273.9 ps
placed TNS, before repair         -456,394 ps   -84,807 ps
failing endpoints, before repair  1,567         870
cells after synthesis             97,623        101,260
flops after synthesis             8,925         10,324
================================  ============  ============

Synthesis got worse because its worst path is now inside the reciprocal (seed stage, -97 ps), which
had not been reached before. After placement the slot decode paths no longer appear. What is left,
worst first: the float multiplier's product stage (-274 ps), the reciprocal's seed, ``m * y0`` and
correction stages (-231, -187 and -121 ps), the integer product register of the two pair
multipliers (-196 ps), and paths from the registered ``rst_n`` of the partition into the Gram output
and sum registers (-258 ps and better). The multiplier paths need a third stage, which lengthens
the 16-slot schedule (Solver, same section), and the reset paths a reset register per unit.

Second round
------------

In the next round the float multiplier got a third stage, the reciprocal's stages were balanced
again (Solver, section Third multiplier stage) and every unit got a reset copy of its own (see
Resets). The figures below come from ``make synth-part`` and ``make place-part`` at ``GRAM_MULTS``
= 8 with ``NUM_CORES`` = 3. Placed figures are at the slow corner with ideal clocks and wire
parasitics from placement. Note that the two runs had different cores: the run before already had
the core of 171.936 x 214.92 um that is sized for 54% after repair and the clock tree, while this
one ran on the earlier core of 162.918 x 203.85 um. Utilization is the cells and the SRAMs over the
core.

================================  ============  ============
figure                            before        after
================================  ============  ============
synthesis WNS                     -97.4 ps      +258.7 ps
synthesis TNS                     -7,736 ps     0
cells after synthesis             101,260       117,064
flops after synthesis             10,324        11,944
cell area after synthesis         12,859 um2    15,474 um2
placed WNS, before repair         -383.3 ps     -200.5 ps
placed TNS, before repair         -153,911 ps   -24,017 ps
failing endpoints, before repair  1,252         180
placed WNS, after repair          -158.5 ps     +2.6 ps
placed TNS, after repair          -35,258 ps    0
cells after repair                103,148       127,604
cell area after repair            14,027 um2    17,003 um2
utilization after repair          53.5%         68.5%
================================  ============  ============

Worst slack by group of endpoints after repair:

==============================================================  ==========  ==========
endpoints                                                       before      after
==============================================================  ==========  ==========
reciprocal seed (``seed_b``)                                    -158.5 ps   +355.5 ps
float multiplier result (``y``)                                 -150.7 ps   +213.7 ps
reciprocal ``m * y0`` (``fy_c``, now ``fy_sum_c``)              -99.8 ps    +449.8 ps
reciprocal ``y0 * err`` (``corr_e``, now ``corr_sum_e``)        -94.9 ps    +167.7 ps
Gram output registers (``full_re``), from the reset             -86.1 ps    +157.1 ps
Gram sum clock gates, from the reset                            -84.3 ps    +671.7 ps
Gram sum registers (``g_sum.value``)                            -81.9 ps    +143.4 ps
integer product of the pair multipliers (``p``)                 -78.9 ps    +573.3 ps
float adder, alignment stage (``major_1``)                      -57.4 ps    +2.6 ps
Gram squarer lanes (``magnitude``)                              +164.1 ps   +3.5 ps
Gram lane products (``product``)                                -28.8 ps    +17.7 ps
code unit, first stage (``mant_1``)                             +71.6 ps    +36.5 ps
==============================================================  ==========  ==========

Before repair only the float adder's first stage failed (-200.5 ps), on the path from a slot counter
copy through the adder's operand ``case`` into the exponent compare, which synthesis mapped as a
carry chain behind the solver's module boundary. Repair closed it to +2.6 ps with 91 cell changes.
The next paths are the Gram unit's squarer and product registers and the code unit's first stage,
all within 40 ps, so the partition meets timing at placement but with little margin.

The price is area: 2,600 um2 more after synthesis, mostly in the adder trees of the multipliers,
which come out larger than the array that synthesis made from one ``*`` before, and in 1,600 more
flops. On the smaller core the partition is 68.5% full after repair. On the larger core the same
cells would fill 61%, and the core's sizing rule (synthesized area times 1.13 plus the SRAMs, over
0.54) asks for about 42,800 um2 instead of 36,960. The static IR drop estimate after placement is
1.83% on VDD. Clock trees and routing have not been run on this netlist.

Latency
=======

With ``L`` the solver's latency from ``in_valid`` to ``out_valid``, a walk of ``N`` samples takes::

   walk_done - walk_start = (C + 7) + (N - 1) * C + L + 12 = N * C + L + 19

and ``walk_done`` comes two cycles after ``walk_start`` when ``N`` is 0. The testbench measured, with
the three-stage multiplier (``L = 6 * C + 1`` on the solver's 11-slot schedule, 85 on its 16-slot
schedule at ``C`` = 16):

============  ====  ====  =======  =======  =======  ======
GRAM_MULTS    C     L     N = 205  N = 203  N = 136  drain
============  ====  ====  =======  =======  =======  ======
8             16    85    3384     3352     2280     104
10            13    79    2763     2737     1866     98
12            11    67    2341     2319     1582     86
============  ====  ====  =======  =======  =======  ======

The row for 12 follows from the formula and was not measured again. Before the third multiplier
stage ``L`` was 80, 76 and 66 cycles and each walk 5, 3 and 1 cycles shorter.

The drain is what the partition adds to the walk of ``N * C`` cycles, ``L + 19``. It is the
partition's part of the 320 cycles that the specification allows after the walk, together with the
readout, 18 cycles from ``sum_read`` to the last beat. At ``GRAM_MULTS`` = 8 the two take 122
cycles, which leaves 198 for the top's path to ``rf_valid``. The top testbench measures a decision
latency of 3,418 cycles (3,413 before), against the specification's bound of 3,600.

Verification
============

``model/test_part.py`` checks the Gram sums against numpy, the MI table against its formula and
against ``rtl/rae_mi_rom.sv``, the layers of each hypothesis, saturation and port masking. The unit
testbench ``tb/unit/rae_part_tb.sv`` writes and walks the 16 walks of
``tests/cases/part/part_cases.txt`` (``cfg_samples`` 205, 203, 136 and 0, each at one to four
ports, so that masked ports hold stale words from earlier walks). It checks the Gram outputs of every
``in_valid`` against a reference in the testbench, the spacing of ``in_valid``, one ``walk_done`` per
walk, 16 consecutive beats three cycles after ``sum_read``, and the sums against
``partition_sums`` of the model. It then forces the largest hypothesis values into the accumulators
to check saturation, and clears them with a walk of no samples. The vectors are written by
``tests/cases/part/gen_part_cases.py`` from the partition and solver models and must be written again
when the solver model changes::

   python3 -m pytest model/test_part.py
   python3 tests/cases/part/gen_part_cases.py
   verilator --binary --timing --assert -j 4 --x-assign unique --x-initial unique -Wno-fatal \
     --top-module rae_part_tb -GGRAM_MULTS=10 -Mdir build/unit/part/obj_10 -o rae_part_tb \
     tb/unit/rae_part_tb.sv rtl/rae_part.sv rtl/rae_gram*.sv rtl/rae_grid_store.sv \
     rtl/rae_sram_256x128.sv rtl/rae_walk_ctrl.sv rtl/rae_mi_*.sv rtl/rae_hyp_accum.sv \
     rtl/rae_clock_gate.sv rtl/rae_solver*.sv rtl/rae_recip*.sv tb/models/*.sv
   build/unit/part/obj_10/rae_part_tb +cases=tests/cases/part/part_cases.txt
