======
Solver
======

``rae_solver`` turns the Gram outputs of one sample into the 28 layer SINR codes of the specification
(section Solver). It accepts a sample every ``C`` cycles and delivers its codes ``L`` cycles after
``in_valid``, with ``L`` given under Latency. Two Python files define exactly what it computes:
``model/rae_float.py`` holds the floating-point primitives and ``model/rae_solver_model.py`` holds the
graph of operations of one sample. The RTL executes that graph with the same operand order, and the unit
bench compares every code with the model.

Ports
=====

=============  ====  ==========  ==========================================================
port           dir   width       description
=============  ====  ==========  ==========================================================
``clk``        in    1           main clock
``rst_n``      in    1           synchronous reset, active low
``scan_en``    in    1           test enable of the clock gates
``in_valid``   in    1           one-cycle pulse; the inputs are sampled in this cycle only
``full_diag``  in    4 x 25      ``g00`` to ``g33`` of the full set, u25 Q8
``full_re``    in    6 x 26      real parts of ``g(i,j)``, i > j, s26 Q8
``full_im``    in    6 x 26      imaginary parts, same order
``pair_g00``   in    6 x 24      ``g00`` of each pair, u24 Q8
``pair_g11``   in    6 x 24      ``g11`` of each pair, u24 Q8
``pair_re``    in    6 x 25      real part of ``g10`` of each pair, s25 Q8
``pair_im``    in    6 x 25      imaginary part of ``g10`` of each pair, s25 Q8
``out_valid``  out   1           one-cycle pulse per sample, in order
``out_code``   out   28 x 8      code of layer ``l`` at ``[8l +: 8]``, valid with ``out_valid``
=============  ====  ==========  ==========================================================

The parameter ``CYCLES`` (11 to 16) is the spacing of ``in_valid`` within a walk.

Floating-point primitives
=========================

A number is ``(s, e, m)`` with the value ``(-1)^s * m * 2^(e - 23)``, ``e`` an 8-bit two's complement
exponent and ``m`` a 24-bit mantissa with ``m[23]`` set. Zero is ``(0, 0, 0)``. In the RTL a number is
33 bits, ``{s, e, m}``.

==================  ================================================================================
primitive           exact behaviour
==================  ================================================================================
multiply            The 48-bit product of the mantissas is cut to its top 24 bits.
add, subtract       The operands are ordered by magnitude. The smaller mantissa is shifted right by
                    the exponent difference and keeps 3 guard bits; bits below them are dropped. The
                    signed 28-bit sum is normalised and cut to 24 bits.
convert             A Q8 integer, plus 1.0 for a diagonal entry of ``I + G``, is cut to 24 bits.
reciprocal          See below.
code                The SINR code of the specification; a negative value gives code 0.
code of ``x - 1``   Exact, because 1.0 lies on the mantissa grid of every ``x >= 1``; ``x < 1``
                    gives code 0.
==================  ================================================================================

Every result is truncated toward zero. An exponent above 127 saturates to the largest magnitude and
one below -128 flushes to zero. With legal Gram inputs neither happens, because every pivot of
``I + G`` is at least 0.97, but the reciprocal of zero is defined as the largest number so that any
input gives a defined result.

Reciprocal
==========

``rae_recip`` takes a float, or ``1 + g`` for a Q8 Gram entry ``g``, which it first normalises. With
``f = m / 2^23`` in [1, 2):

1. Bits 22:18 of ``m`` select one of 32 segments, bits 17:8 give the position ``p`` in it. The seed
   ``y0 = base - (slope * p) >> 10`` approximates ``2^16 / f`` to within ``2^-12.7``. The segment line
   is the minimax line of ``f * y0 - 1``; ``model/gen_recip_seed.py`` writes the table into
   ``rtl/rae_recip_seed.sv``. The RTL takes ``y0`` as bits 25:10 of ``1024 * base + 1023 - slope * p``,
   which is the same number and needs one carry-propagate add instead of two.
2. One Newton step: ``err = (2^39 - m * y0) >> 12`` fits 16 bits, and
   ``y1 = (y0 << 9) + ((y0 * err) >> 18)``.
3. ``y1`` lies in (2^24, 2^25) for every one of the 2^23 mantissas (checked exhaustively), so the result
   is ``y1[24:1]`` with exponent ``-e - 1``. The sign passes through.

The largest relative error is ``2^-22.9``. The unit has six pipeline stages and takes one operation a
cycle:

=====  ==============================================================================
stage  work
=====  ==============================================================================
1      normalise, look up ``base`` and ``slope`` of the segment
2      seed ``y0``
3      ``m * y0`` as a carry-save pair (partial products and adder tree)
4      add the pair, ``err``
5      ``y0 * err`` as a carry-save pair, with the sign weight of ``err`` as one more row
6      add the pair, Newton step, output register
=====  ==============================================================================

In the 16-slot solver (parameter ``EARLY``) the integer input also arrives one cycle ahead on
``g_next``, and ``1 + g`` and the position of its leading one go into registers in that cycle. The
normalise stage is then left with the shift and the pick between integer and float input. This is
possible because every integer reciprocal reads an input register, and the next value of an input
register is known a cycle ahead (the captured port in the ``in_valid`` cycle, otherwise the register
itself). The leading one is found from ``g`` beside the add: with ``x = g[24:8]`` it is at bit
``7 + len(x)``, or one higher when ``x`` has the form ``2^k - 1`` (which includes zero), where
``len(x)`` is the bit length of ``x``. The registers have no reset and load from ``g_next`` in every
cycle, so they hold ``1 + g`` from the cycle after ``in_valid`` on. No integer reciprocal can issue
earlier, because it needs ``busy``.

Dataflow
========

For each pair, ``det = g00*g11 - re^2 - im^2`` is formed exactly (Q16, 49 bits), then the numerators
``det + g00`` and ``det + g11`` (clamped at zero) are converted to floats and multiplied by the
reciprocals of ``1 + g11`` and ``1 + g00``. The rank-1 code comes straight from ``g00``. The three
products of a determinant are plain 24 x 24 integer products, made either in a pair unit's own
multiplier or on a float multiplier in integer mode (see Schedule).

For the full set we run the LDL recurrence on ``A = I + G`` one pivot at a time. A pivot is ``d(k) =
a(k,k) - |a(k,k-1)|^2 r(k-1)``; the square is formed before the reciprocal ``r(k-1)`` is out, so each
level costs one multiply and one subtraction after its reciprocal. The entry that feeds the next pivot's
square is updated the same way, and the other updates use ``l(i,k) = a(i,k) r(k)``. The inverse-diagonal
entries are

==============  ===================================================
entry           formula
==============  ===================================================
``s(0,2)``      ``((1 + g11) r0) r1``
``s(1,3)``      ``a1(2,2) (r1 r2)``
``s(2,4)``      ``(a2(3,3) r2) r3``
``s(0,3)``      ``s(0,2) + |M(2,0)|^2 r2``
``s(1,4)``      ``(det(A1 on rows 2, 3) (r1 r2)) r3``
``s(0,4)``      ``s(0,3) + |M(3,0)|^2 r3``
==============  ===================================================

where ``a1`` and ``a2`` are the Schur complements after one and two levels and ``M = L^-1``, with
``M(2,0) = l21 l10 - l20`` and ``M(3,0) = l31 l10 - l30 - l32 M(2,0)``. The reciprocal of the newest
pivot is always the last factor, so the last reciprocals start early. The last layer of rank ``r``
takes the code of ``d(r-1) - 1`` and the others the code of ``1/s(k,r) - 1``.

======================  ==================
operation               count per sample
======================  ==================
float multiply          88
float add, subtract     46
reciprocal              22
conversion              15
code (float)            21
code (Gram entry)       7
pair determinant        6
======================  ==================

Against double precision on the same Q8 inputs the worst SINR error above -10 dB is 0.05 dB, in the
full-scale case (all I/Q = -32768) and in the correlated cases, and no code is more than one step off.

Schedule
========

All operations of a sample follow a fixed modulo schedule on shared units. A frame is ``C`` cycles long
and starts in the cycle after ``in_valid``. A sample stays one frame per stage, and every unit serves
the samples of all stages in its own slots. Slot ``T mod S`` of operation time ``T`` (counted in active
cycles from the sample's start, ``S`` slots a frame) selects the unit's operands with one ``case`` per
unit.

There are two schedules of the same graph, and ``rae_solver`` picks one by ``CYCLES``:

=============  ========  ================================  ==========================
``CYCLES``     slots     module                            units
=============  ========  ================================  ==========================
11 to 15       11        ``rae_solver_frame11``            23
16             16        ``rae_solver_frame16``            17
=============  ========  ================================  ==========================

A schedule of ``S`` slots needs a frame of at least ``S`` cycles, so the 16-slot schedule cannot serve
the shorter frames. The 11-slot schedule fits every ``C``. At ``C`` above 11 it freezes the whole
solver (every pipeline and register is clock-gated off) in slots 11 to ``C - 1``, so it works, but its
units stand idle for those cycles. The partition is built with ``GRAM_MULTS`` = 8, which gives ``C`` =
16, so we made a second schedule that uses every cycle of that frame and kept the first one for the
other values. Schedules for 12 to 15 slots would save area at those ``C`` in the same way, but they
have not been made.

Both schedules execute every operation with the same operands in the same order, so they give the
same codes bit for bit.

11-slot schedule
----------------

==========================  =====  =======  ================  ==========
unit                        count  latency  ops per sample    slots used
==========================  =====  =======  ================  ==========
float multiplier            9      3        88                88 of 99
float adder                 5      3        46                46 of 55
reciprocal                  2      6        22                22 of 22
converter                   2      2        15                15 of 22
code unit                   2      2        21                21 of 22
Gram code unit              1      1        7                 7 of 11
pair determinant unit       2      6, 7     3 pairs each      9 of 11
==========================  =====  =======  ================  ==========

The two reciprocals have exactly the 22 slots that a sample needs. The 13 that read inputs (``r0`` and
the 12 pair denominators) must issue in frame 0 while the inputs are held, and the chain
``r0 -> r1 -> r2 -> r3 -> s(0,4) -> 1/s(0,4)`` takes the remaining slots at the times it needs them:

=====  ============================================================
frame  reciprocals issued
=====  ============================================================
0      ``r0``, 12 pair
1      ``r1``
2      ``1/s(0,2)``, ``r2``
3      ``1/s(1,3)``
4      ``r3``, ``1/s(0,3)``, ``1/s(1,4)``, ``1/s(2,4)``
5      ``1/s(0,4)``
=====  ============================================================

The codes leave at operation time 66 (frame 6, slot 0).

16-slot schedule
----------------

==========================  =====  =======  ==================  ===========
unit                        count  latency  ops per sample      slots used
==========================  =====  =======  ==================  ===========
float multiplier            7      3        88, 18 integer      106 of 112
float adder                 3      3        46                  46 of 48
reciprocal                  2      6        22                  22 of 32
converter                   1      2        15                  15 of 16
code unit                   2      2        21                  21 of 32
Gram code unit              1      1        7                   7 of 16
pair unit                   1      7, 8     6 pairs             12 of 16
==========================  =====  =======  ==================  ===========

The pair products run on the last two multipliers, which have an integer mode (parameter ``INTEGER`` of
``rae_solver_fmul``) that puts the plain 48-bit product of the two 24-bit fields on a separate output
register. Pair ``q`` multiplies ``g00*g11`` in slot ``2q`` and ``im^2`` in slot ``2q + 1`` on multiplier
5, and ``re^2`` in slot ``2q`` on multiplier 6. ``rae_solver_det`` subtracts the products in slots ``2q
+ 3`` and ``2q + 4``, forms the two numerators in slots ``2q + 5`` and ``2q + 6`` and converts each in
the next slot, so ``pn0`` of pair ``q`` can be read at ``T = 2q + 7`` and ``pn1`` at ``2q + 8``. Pair 5
runs into slots 0 to 2 of the next frame, where the unit has nothing else to do. These 18 multiplier
slots are reserved before the float operations are placed. One multiplier with integer
mode would take 18 products in 16 slots, and a separate pair multiplier would stand idle for most of the
frame, so the products are shared out this way.

The reciprocals are issued as follows, and the codes leave at operation time 84 (frame 5, slot 4):

=====  ============================================================
frame  reciprocals issued
=====  ============================================================
0      ``r0``, 12 pair
1      ``r1``, ``1/s(0,2)``
2      ``r2``
3      ``1/s(1,3)``, ``r3``, ``1/s(0,3)``
4      ``1/s(1,4)``, ``1/s(2,4)``, ``1/s(0,4)``
=====  ============================================================

With 16 slots the chain of dependent operations meets fewer slot conflicts, so a sample needs six
frames instead of seven.

Registers and scheduler
-----------------------

A result stays on its unit's output register until the unit's next result. A value read later moves to
a hold register of that unit, loaded in the last cycle before the output changes, and hold registers of
one unit are shared by values whose lifetimes do not meet. A value that lives past a frame moves on
through copy registers, one frame each, all loaded in the same slot. Finished layers travel only as
8-bit codes. Each set of load slots has its own clock gate, so these registers need no enable
multiplexer. They have no reset (see Resets).

=========================  ===========  ===========
register bits              11 slots     16 slots
=========================  ===========  ===========
input registers            988          988
hold registers             1,866        2,724
copy registers             1,099        914
operand multiplexer bits   9,151        8,590
=========================  ===========  ===========

``model/solver_schedule.py`` computes both schedules (list scheduling, full set first, then the pairs in
the slots that are left) and the register allocation, and prints the unit tables
(``python3 model/solver_schedule.py [emit] [11|16]``). The tie-breaking seed of each schedule was picked
by its ``search``, which ranks the seeds by frames of latency and then by register and multiplexer
bits. The operand ``case`` tables, the early reciprocal inputs of the 16-slot solver, the hold and
copy registers and the output assignment of ``rtl/rae_solver_frame11.sv`` and
``rtl/rae_solver_frame16.sv`` follow its ``emit`` output, and ``model/test_solver.py`` checks that
every line of it is in the RTL. ``OUT_SLOT`` of each file is the slot of the output time, and
``STAGES`` is its frame plus one.

Resets
======

The solver's ``rst_n`` is the partition's registered reset. Only the registers that decide when
something is loaded take it: the frame's slot counter and sample valid bits, the 20 slot counter
copies of the 16-slot solver, the valid bits of every unit, the integer-mode flags of the
multipliers, and the pair unit's ``phase`` in the 11-slot solver. The input, hold and copy registers
and the stage and result registers of the units have no reset. The schedule writes each of them for
its own sample before anything reads it, so their power-up values never reach a valid bit or an
enable. The Gram code unit and the determinant unit hold only data and have no ``rst_n`` port.

The solver makes its own copies of the reset, one for the frame timing and one for each unit with
valid bits: 16 at 16 slots and 23 at 11 (61 and 51 while every register had a reset). Each copy is a
register of its own marked ``keep``, because synthesis merges the bits of a replicated register into
one. Every register with a reset takes it through exactly one copy, which is the same depth as in the
other units of the partition (see :doc:`partition`).

A clock gate with only data registers behind it has no reset term in its enable. These are the input
gate, the load gates of the hold and copy registers and the gates of the units' data registers, 65
gates at 16 slots and 52 at 11. The run gates of the units keep ``~rst_n``, because valid bits or
``phase`` sit behind them.

Two consequences are worth knowing:

* ``out_code`` is arbitrary (X in a four-state simulation) while ``out_valid`` is low, so every reader
  must qualify it with ``out_valid``. The MI map loads it only on ``code_valid``.
* While a walk fills the pipeline, the units also compute for the stages that hold no sample yet. Those
  results go only to hold registers that the same empty stage reads, and they never reach an
  ``out_valid``.

Latency
=======

The latency ``L`` from ``in_valid`` to ``out_valid`` is ``6C + 1`` with the 11-slot schedule and 85
cycles (five frames and five slots) with the 16-slot one. The solver drains by itself in ``L`` cycles
after the last ``in_valid``.

=====  ==========  ===============
C      schedule    ``L``
=====  ==========  ===============
11     11 slots    67 cycles
13     11 slots    79 cycles
15     11 slots    91 cycles
16     16 slots    85 cycles
=====  ==========  ===============

Before the multiplier had its third stage the figures were ``5C + 11`` and 80 cycles.

Size
====

We measured the solver with the flow's own synthesis step, the settings of ``flow/rae_part/synth.mk``
(hierarchical, Kogge-Stone adders, no full-adder map, ABC speed script at 1.25 ns, RVT and LVT cells)
with ``rae_solver`` as the top. These counts are before placement, buffering and scan. The first
column is the solver as it was before the 16-slot schedule existed, synthesized at ``CYCLES`` = 13;
the second is the solver at ``CYCLES`` = 16.

==========================  ==========================  ==========================
part                        11 slots (``CYCLES`` 13)    16 slots (``CYCLES`` 16)
==========================  ==========================  ==========================
float multiplier            9 x 3,717 = 33,453          7 x 3,894 = 27,260
float adder                 5 x 1,622 = 8,110           3 x 1,713 = 5,139
reciprocal with its table   2 x 5,709 = 11,418          2 x 5,325 = 10,651
pair unit                   2 x 6,106 = 12,212          1 x 2,298
converter                   2 x 581 = 1,162             581
code unit                   2 x 560 = 1,120             2 x 545 = 1,090
Gram code unit              244                         268
registers, multiplexers     17,375                      17,994
total                       85,171                      65,359
flip-flops                  7,163                       6,136
==========================  ==========================  ==========================

A flat generic synthesis (Yosys ``synth -flatten``, ``stat``) gives 82,813 and 63,799 cells for the
two columns. The same unit can come out of ABC up to about 100 cells apart from one run to the next.

Besides the schedule, the reciprocal was made smaller: ``m * y0`` is formed as one product cut to the 28
bits that the error needs, and ``y0 * err`` as one 16 x 16 product of which only bits 31 to 18 are kept.
Both give the same bits as before and save about 500 cells in each unit. Below ``CYCLES`` = 16 the
solver is the 11-slot one, now with the smaller reciprocal, and was not measured again.

The 16-slot solver alone is still well above the plan's estimate of 28,000 cells for the whole
partition. Most of it is the seven 24 x 24 multipliers that the 106 products of a sample need, the two
reciprocals, and the registers and operand multiplexers of the schedule. In that synthesis a flop cost
two to three cells (an inverted output and a reset gate each), so the 3,093 bits of hold and copy
registers and the 988 input bits made up about 10,000 of the 17,994 cells in the last row. These
registers have since lost their reset (see Resets), which should remove the reset gate of each. The
solver has not been synthesized again, so the table still shows them with their reset. A radix-4 Booth
multiplier, written by hand, came out larger (3,535 cells for the array alone, against 3,717 for the
whole plain float multiplier), because of the fan-out buffers of the digit selects, so the multipliers
stay plain.

Changes for timing after placement
----------------------------------

Placement at the slow corner put the worst solver paths into the operand selection of the
reciprocal, the float multiplier's product stage, the adder's alignment and the numerator of the
determinant unit. These were shortened without changing a unit latency, so both schedules and
their tables stay as they are and the 11-slot solver only gains the unused ``g_next`` port:

=====================  ==============================================================================
unit                   change
=====================  ==============================================================================
operand selection      16-slot solver: each operand ``case`` reads a copy of the slot counter of its
                       own (``g_slot_copy[k].copy``, 20 copies of 4 bits, also for the early
                       reciprocal inputs, the determinant unit and the load decode), so one counter
                       no longer drives the selects of every unit. The copies carry ``keep`` so that
                       synthesis does not merge them back, and ``emit`` writes their names into the
                       tables. Each copy sits in a generate block of its own, because Yosys reads an
                       array written in a loop as a memory and widens and renames its flops
reciprocal             add and leading-one search of an integer input a cycle early (above), 16-slot
                       solver only
float multiplier       both exponents (sum and sum + 1) and their range checks are formed beside the
                       product, and bit 47 of the product only drives the last selects
float adder            both exponent differences and their clamped shifts are formed beside the
                       magnitude compare, which then picks one
determinant unit       the numerator's addend (``g00`` or ``g11`` of the pair) is picked a slot early
                       into a register; a slot from 4 up always follows its predecessor and the Gram
                       inputs change only as a frame starts, so the early pick reads the same entry
=====================  ==============================================================================

Timing was checked with OpenSTA on the netlist of that synthesis at the slow corner (1.25 ns, 35 ps
uncertainty, 5% late derate, ideal clocks, no wires). The worst path of the 16-slot solver is the one
from the operand multiplexer into the normalisation of an integer input of a reciprocal, at -81 ps (the
11-slot solver synthesized the same way has -166 ps there and -193 ps in the pair unit's product). The
two multipliers with integer mode have 14 ps of slack at the float output, against 69 ps for the others,
because the product also drives the integer register. The pair unit has 73 ps and the new reciprocal
stages about 190 ps.

After these changes the worst solver paths after placement of the partition (before
``repair_timing``) were inside the units: the float multiplier's product stage at -274 ps, the
integer product register at -196 ps and the reciprocal's seed, ``m * y0`` and correction stages at
-231, -187 and -121 ps.

Third multiplier stage
----------------------

The float multiplier now has three stages. The second forms the 24 partial products and reduces
them in a carry-save adder tree (``rae_solver_csa``, seven levels of full adders) to two 48-bit rows,
which are registered together with the sign, the zero flag and the exponent sum. The third adds the
two rows and normalises, truncates and range-checks as before. The integer product of the two pair
multipliers is the sum of the same two rows, so it moved to the third stage as well and no longer
waits for a full 24 x 24 product. Both results are bit for bit what they were.

A multiplier latency of 3 needed new schedules. At 16 slots the list scheduler with the old seed put
the codes at operation time 100 or later (six frames), so the seeds were searched again (3,000 seeds
each, same ranking). The 16-slot schedule now ends at operation time 84, five slots later than
before, and the 11-slot one at 66, one slot later. The pair timing of ``rae_solver_det``
moved by one slot. The reciprocal kept its latency of 6, and its stages were balanced again:

* The segment lookup moved into the normalise stage, which had about 700 ps to spare.
* The seed is one subtraction from ``1024 * base + 1023`` (see Reciprocal), so the seed stage has one
  carry-propagate add.
* ``m * y0`` and ``y0 * err`` end as carry-save pairs, and the stage after each adds the pair. The
  error stage was almost empty before, and the Newton step only adds.

The adder trees are a module of their own, and each final add sits in the stage after its tree,
beside the registers that it feeds. ABC maps each kept module on its own, with the module's ports as
start and end points that have the whole cycle, so an add that shares a stage with a tree, ahead of
its inputs or behind its outputs, may be mapped for area, as a carry chain. That happened to the seed in
two earlier tries (the subtraction ahead of the ``m * y0`` tree, then a tree of its own followed by
its add), at +37 ps and -42 ps after synthesis.

Worst slack per stage after the flow's synthesis step of the partition (slow corner, ideal clocks,
no wires), before and after this change:

================================================  ==========  ==========
stage (endpoint)                                  before      after
================================================  ==========  ==========
multiplier, carry-save rows (``sum_1``)           (none)      +520 ps
multiplier, float result (``y``)                  -63.3 ps    +603 ps
multiplier, integer product (``p``)               -29.4 ps    +687 ps
reciprocal, normalise, lookup (``base_a``)        above 250   +496 ps
reciprocal, seed (``seed_b``)                     -97.4 ps    +475 ps
reciprocal, ``m * y0`` (``fy_sum_c``, ``fy_c``)   +72.9 ps    +568 ps
reciprocal, error (``error_d``)                   above 250   +475 ps
reciprocal, ``y0 * err`` (``corr_sum_e``)         +56.5 ps    +309 ps
reciprocal, output (``y``)                        above 250   +471 ps
================================================  ==========  ==========

"Above 250" means that the stage was not among the endpoints below +250 ps. The worst endpoint of
the partition after synthesis is now the float adder's alignment stage at +259 ps, and the Gram unit
has +309 ps. Results after placement are in :doc:`partition` (section Timing).

Verification
============

``python3 -m pytest -s model/test_solver.py`` holds the model against double precision on the same Q8
inputs (random channels at one to four ports, ports 0 and 1 with the same strong channel, a strong
near copy, rank-deficient and zero channels, full scale). Where the exact SINR is above -10 dB the model
must be within 0.1 dB, every code within one step of the code of the exact SINR, and so every layer's
MI within one table step (41/256 bit). The test also checks the reciprocal to ``2^-22``, the truncation
of the primitives, the exactness of the code of ``x - 1`` and that the RTL follows the schedule.

The unit bench ``tb/unit/rae_solver_tb.sv`` drives the 402 samples of
``tests/cases/solver/vectors.txt`` (written by ``python3 model/gen_solver_cases.py``) in eight walks,
back to back at exactly ``CYCLES`` spacing within a walk and with gaps of 200 to 320 cycles between
walks, with random data on the inputs outside ``in_valid``. About one sample in ten is a raw Gram
vector anywhere in the input ranges, which reaches the clamps and the saturation. It compares every
``out_code`` with the model and ends with ``BENCH PASS`` or ``BENCH FAIL``::

   verilator --binary --timing -j 4 -Wno-fatal -GCYCLES=13 tb/unit/rae_solver_tb.sv rtl/rae_solver*.sv \
       rtl/rae_recip*.sv rtl/rae_clock_gate.sv tb/models/asap7_cells.sv --top-module rae_solver_tb

It passes at ``CYCLES`` = 11, 13, 15 and 16 under Verilator, which covers both schedules; it passed
under Icarus before the third multiplier stage, and has not been run there since. The three-stage
multiplier and the rebalanced reciprocal were also run against their previous RTL, cycle by cycle, on
9 million random operations that included most of the 2^23 mantissas of a float reciprocal input,
with no difference; that comparison bench was a one-off and is not kept.
Without ``-Wno-fatal`` Verilator 5.046 stops on width and initial-block warnings of the bench itself.
The bench changes its inputs 1 time unit after the clock edge. Changed at the edge itself from the
bench's initial block, they raced the gated clock of the input registers in Verilator, and the solver
captured the next value.

Not done yet: gate-level simulation, timing with the clock tree, and scan.
