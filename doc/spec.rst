=========================
Sennet-RAE specification
=========================

Sennet-RAE is the receive-antenna adaptation engine of the handset modem. Once per slot it takes the
noise-whitened channel estimates of one grid, predicts the throughput of 16 receive-antenna hypotheses,
reports them to the link-adaptation unit and tells the RF front-end controller which receive branches
to keep and which rank to allow. The work is split over eight placements of one hardened partition,
``rae_part``, each owning one eighth of the band, and a top level, ``rae_top``, that distributes the
estimates, reduces the partitions' sums and makes the decision. Both levels run from one 800 MHz clock
on ASAP7 with RVT and LVT cells only.

This document is the specification of record. The ports and registers are tabled in the interface
document (:doc:`interface`), and the findings of the plan review in :doc:`design_review`.

Levels, clocks and modes
========================

========================  ==============================================================
item                      value
========================  ==============================================================
top level                 ``rae_top``
partition                 ``rae_part``, instances ``u_part_0`` to ``u_part_7``
main clock                ``clk``, 1.25 ns (800 MHz)
APB clock                 ``pclk``, 10 ns, asynchronous to ``clk``, top level only
resets                    ``rst_n`` (``clk`` domain), ``presetn`` (``pclk`` domain),
                          active low, asynchronous at the pins
modes                     ``func``, and ``shift`` with ``scan_en`` = 1, ``test_mode`` = 1
                          and both clocks at 10 ns
memory                    ``fakeram_256x128``, four per partition behind
                          ``rae_sram_256x128``, 32 in all
sizing parameter          ``GRAM_MULTS`` = 8 (accepted 8 to 12, planned 10)
========================  ==============================================================

Each raw reset passes a two-flop synchronizer (``rae_reset_sync``) whose output is the domain's
synchronous reset. ``test_mode`` bypasses the synchronizer so that the reset is controlled from its
pin in test. Clock gates are the kit's ICG cells behind ``rae_clock_gate``, with the test enable tied
to ``scan_en``. Crossings between ``clk`` and ``pclk`` use ``rae_sync``.

Registers with a reset
----------------------

Control state has a synchronous reset and datapath registers have none. Control state means valid
bits, handshakes, counters, state machines, configuration and status, every register that drives a
port of ``rae_part`` or ``rae_top``, and every register that a status register or the RF command
reads without a valid bit. A datapath register is loaded before anything reads it, so its
power-up value never reaches a port, a status register or a control decision. That is the rule for
every register without a reset: with all of them starting from arbitrary values, every output and
status field must be the same after reset as with a full reset. A register that is cleared as part
of its function (the Gram operands of a masked port, for example) keeps that clear.

We dropped the datapath resets because a partition has about 12,000 flops that each carried a reset
gate, and because the top's worst setup path ran from the reset synchronizer into the fan-out's tap
data. A clock gate whose registers all lost their reset no longer has ``~rst_n`` in its enable. The
reset copies that only fed such registers are gone, and the others stay.

.. list-table::
   :header-rows: 1
   :widths: 30 20 6 44

   * - register group
     - module
     - reset
     - why
   * - synchronizer stages
     - ``rae_reset_sync``
     - yes
     - they make the domain's reset
   * - APB registers, staging and active set
     - ``rae_apb_regs``
     - yes
     - configuration and bus handshake
   * - request and acknowledge levels, hold, snapshot and status copies
     - ``rae_cfg_cdc``, ``rae_sync``
     - yes
     - crossing handshakes, configuration and status
   * - ingress state, ``est_ready``, first-word flags, place counters
     - ``rae_est_ingress``
     - yes
     - control
   * - ``word_valid``, ``word_part``, grid events, snapshot request
     - ``rae_est_ingress``
     - yes
     - control, and ``word_part`` selects the fan-out's write enables
   * - ``word_addr``, ``word_port``, ``word_data``
     - ``rae_est_ingress``
     - no
     - read only with ``word_valid``
   * - valid bits, walk start, ``cfg_samples``, ``cfg_ports`` copies
     - ``rae_est_fanout``
     - yes
     - control and configuration at the partition pins
   * - address, port and data, strip and tap stages
     - ``rae_est_fanout``
     - no
     - read only with their valid bits
   * - walk start, done flags, ``sum_read``, grid, reject and drop counts
     - ``rae_grid_ctrl``
     - yes
     - control and status counters
   * - valid and hypothesis tag of every stage, eligibility, scale copy
     - ``rae_reduce``, ``rae_tput_map``
     - yes
     - the tag decides eligibility, the best search and the last beat
   * - sums, slice products, pairs, scaled value, throughput and total
     - ``rae_reduce``, ``rae_tput_map``
     - no
     - loaded every cycle and read only with their valid bit. An ineligible throughput is still
       cleared to zero
   * - best throughputs, pair plus ``MARGIN``
     - ``rae_decide``
     - no
     - hypotheses 0 and 12 load them at the start of every search
   * - best hypotheses, grid winner, last beat, winner valid
     - ``rae_decide``
     - yes
     - they form the decision
   * - decision, candidate, winner, hysteresis count, branch enables, rank cap, ``rf_valid``
     - ``rae_decide``
     - yes
     - status registers and the RF command read them without a valid bit
   * - send state (busy, beat, drop), ``rpt_data``
     - ``rae_report``
     - yes
     - handshake and port
   * - staging register, send slots
     - ``rae_report``
     - no
     - all 16 entries are shifted in before the capture, and the slots are loaded whole
   * - pin registers of ``est_valid``, ``walk_start``, ``sum_read``, the configuration and every
       output
     - ``rae_part``
     - yes
     - control, configuration and output pins
   * - pin registers of estimate address, port and data
     - ``rae_part``
     - no
     - read only with the pin's valid
   * - walk state, slot, read address, frame valids, done count
     - ``rae_walk_ctrl``
     - yes
     - control
   * - read flag and held read word
     - ``rae_sram_256x128``
     - yes
     - the macro wrapper is kept as it is
   * - slot decodes (operand selects, keep, subtract, continue, sum write, second writer, output
       slot)
     - ``rae_gram``
     - yes
     - they decide what is accumulated and when
   * - operands, magnitudes, products, sum registers, output registers
     - ``rae_gram``
     - no
     - every sum starts each sample from zero, and the solver reads the outputs only on its strobe
   * - frame slot, sample valid bits, slot counter copies of the 16-slot solver
     - ``rae_solver_frame11``, ``rae_solver_frame16``
     - yes
     - frame timing. The slot copies drive the operand selects and the load gates
   * - valid bits of every solver unit, integer-mode flags of the multipliers
     - ``rae_solver_fmul``, ``rae_solver_fadd``, ``rae_solver_cvt``, ``rae_solver_code``,
       ``rae_recip``
     - yes
     - they enable the units' output registers
   * - slot state of the pair unit (``phase``, 11-slot solver)
     - ``rae_solver_pair``
     - yes
     - it selects the operands, the accumulator load and the gate enables
   * - solver input, hold and copy registers
     - ``rae_solver_frame11``, ``rae_solver_frame16``
     - no
     - the schedule writes each one for its own sample before any unit reads it
   * - stage and result registers of every solver unit, early reciprocal inputs (``g_one``,
       ``g_top``)
     - ``rae_solver_*``, ``rae_recip``
     - no
     - loaded by each sample before use, and ``out_code`` is read only with ``out_valid``. The early
       inputs load from ``g_next`` in every cycle
   * - differences, accumulator, addend, numerators and result of the determinant and pair units
     - ``rae_solver_det``, ``rae_solver_pair``
     - no
     - each is loaded from the products of its own pair before it is read. The first product of a
       pair loads the accumulator
   * - step counter, lookup valid and step, even and odd valid and index, ``sample_done``
     - ``rae_mi_map``
     - yes
     - control
   * - code hold, table values, even and odd values
     - ``rae_mi_map``
     - no
     - loaded for each sample before its valid bits rise
   * - hypothesis sums, readout state
     - ``rae_hyp_accum``
     - yes
     - the clear at the walk start already gates every bit, so the reset costs no gate, and a
       ``sum_read`` before the first walk still returns zeros

Number formats
==============

Estimates
---------

Each 128-bit estimate word carries one reference port at one grid sample. Branch ``b`` (0 to 3)
occupies ``est_data[32b+31:32b]``, with the in-phase part in the upper half and the quadrature part in
the lower half, both 16-bit two's complement. The estimates are noise-whitened so that the noise on
each of I and Q has a standard deviation of 256 LSB. One noise unit of power is therefore
2^17 LSB^2, and a product of two estimates in LSB^2 is divided by 2^17 to give it in noise units.

We write ``h(b,p)`` for the complex estimate of branch ``b`` and port ``p``. Ports at or above the
configured port count read as zero in the walk (port masking).

Gram sums
---------

For each sample the Gram unit forms, for every branch, the Hermitian outer product of the branch's
port values, and sums it over a subset of branches::

   G(i,j) = sum over b in subset of  h(b,i) * conj(h(b,j))

Each product is exact (32 bits) and the sums are exact integers in LSB^2. The Gram output is that sum
shifted right by 9 with the bits shifted out dropped (an arithmetic shift, rounding toward minus
infinity), so it is the Gram entry in noise units with 8 fractional bits.

======================  ===============================  ==========  ========================
subset                  entries                          format      range
======================  ===============================  ==========  ========================
full set (4 branches)   diagonal ``g00`` to ``g33``      u25, Q8     0 to 2^24
full set                off-diagonal ``g(i,j)``, i > j,  s26, Q8     -2^24 to 2^24
                        real and imaginary
pair (2 branches)       ``g00``, ``g11``                 u24, Q8     0 to 2^23
pair                    ``g10``, real and imaginary      s25, Q8     -2^23 to 2^23
======================  ===============================  ==========  ========================

A pair uses ports 0 and 1 only. The off-diagonal entry ``g(i,j)`` for ``i > j`` is
``sum h(b,i) * conj(h(b,j))``, whose real part is ``Ii*Ij + Qi*Qj`` and imaginary part
``Qi*Ij - Ii*Qj``. The upper entries are the conjugates and are not formed.

The six pairs are numbered in this order: (0,1), (0,2), (0,3), (1,2), (1,3), (2,3).

Solver floating point
---------------------

The solver works in a short floating-point form with a sign ``s``, an 8-bit two's complement exponent
``e`` and a 24-bit mantissa ``m``::

   value = (-1)^s * m * 2^(e - 23)

A nonzero value has ``m[23]`` = 1, so its magnitude lies in [2^e, 2^(e+1)). Zero has ``m`` = 0,
``s`` = 0 and ``e`` = 0. Every operation truncates its result toward zero. The primitive operations,
their exact bit behaviour and the dataflow of the solver are defined in the reference model
(``model/rae_float.py`` and ``model/rae_solver_model.py``) and summarised in the solver section below.

The mantissa width follows from the Gram range. The largest full-set diagonal is 2^16 noise units,
and the Schur complements that the solver forms cancel down to about 1 in the correlated cases, so the
mantissa needs 16 bits for the range plus about 8 bits for the result. With 24 bits the absolute error
of a pivot near 1 stays near 2^-6.

SINR code
---------

Each layer SINR is clamped at zero and passed to the MI map as an 8-bit code. With the SINR as
``m * 2^(e - 23)``:

========================  ==============================
SINR                      code
========================  ==============================
zero, or ``e`` < -8       0
-8 <= ``e`` <= 7          ``1 + 8*(e + 8) + m[22:20]``
``e`` >= 8                129
========================  ==============================

Mutual information table
------------------------

The MI map reads a 130-entry table indexed by the SINR code. Entry 0 is 0 and entry 129 is 2048.
Entry ``1 + i`` for ``i`` = 0 to 127, with ``e = i div 8 - 8`` and ``k = i mod 8``, holds::

   MI(i) = min(2048, floor(256 * log2(1 + (1 + (k + 0.5) / 8) * 2^e) + 0.5))

that is, the Shannon capacity at the middle of the code's SINR interval, in bits with 8 fractional
bits, capped at 8 bits a symbol (256-QAM). The table is written by ``model/gen_mi_rom.py`` into
``rtl/rae_mi_rom.sv``.

Hypotheses and layers
=====================

================  =====================================  ========================================
hypothesis        branches and rank                      layers
================  =====================================  ========================================
0 to 11           pair ``q = h div 2`` at rank           rank 1: one layer, rank 2: two layers
                  ``1 + (h mod 2)``
12 to 15          full set at rank ``h - 11``            rank ``r``: ``r`` layers
================  =====================================  ========================================

The 28 layer SINRs of one sample are numbered as follows, and the solver delivers them in this order:

==========  =========================================================
layers      meaning
==========  =========================================================
3q          pair ``q``, rank 1, layer 0: ``g00``
3q + 1      pair ``q``, rank 2, layer 0: ``(det + g00) / (1 + g11)``
3q + 2      pair ``q``, rank 2, layer 1: ``(det + g11) / (1 + g00)``
18          full set, rank 1, layer 0
19, 20      full set, rank 2, layers 0 and 1
21 to 23    full set, rank 3, layers 0 to 2
24 to 27    full set, rank 4, layers 0 to 3
==========  =========================================================

The branch enables of pair ``q`` are the two branches of the pair; the full set enables all four.

Solver
======

The solver takes the Gram outputs of one sample and gives the 28 layer SINRs. For each subset it works
on ``A = I + G``.

Pairs. The 2 x 2 determinant ``det = g00*g11 - re(g10)^2 - im(g10)^2`` is formed exactly in fixed point
from the Q8 Gram outputs (Q16, 48 bits plus sign). The numerators ``det + g00`` and ``det + g11`` are
formed exactly too, with ``g`` shifted up to Q16, and a negative numerator is clamped at zero. Only
then are they converted to floating point and multiplied by the reciprocal of ``1 + g11`` or
``1 + g00``. This keeps the cancellation of two nearly equal channels out of the floating-point path.
The rank-1 layer of a pair is ``g00`` itself.

Full set. The solver forms the LDL decomposition ``A = L D L^H`` of the 4 x 4 block, with pivots
``d0`` to ``d3`` and reciprocal pivots ``r0`` to ``r3``. Rank ``r`` uses the leading ``r x r`` block,
whose decomposition is the leading part of the full one. Its last layer has ``SINR = d(r-1) - 1``. A
layer ``k < r - 1`` has ``SINR = 1 / s(k,r) - 1``, where ``s(k,r)`` is the diagonal entry ``k`` of the
block's inverse::

   s(k,r) = sum over j = k .. r-1 of  |M(j,k)|^2 * r(j),     M = L^-1

Every SINR is clamped at zero before its code is formed. This gives 22 reciprocals a sample: four
pivots, six inverse-diagonal entries and twelve pair denominators.

The reciprocal normalises its input, reads a seed from a table and makes one Newton step. The exact
seed table, step and truncation points are those of ``model/rae_float.py``.

Cadence. ``C = ceil(128 / GRAM_MULTS)`` is the number of cycles a sample takes (16 at
``GRAM_MULTS`` = 8). The solver is a chain of stages that advance together once every ``C``
cycles, each holding one sample. At ``C`` = 16 it runs a schedule of 16 slots, and at 11 to 15 one
of 11 slots that idles for the rest of the frame, so it keeps pace at every accepted
``GRAM_MULTS``. The schedules are described in :doc:`solver`.

Accumulation
============

For each sample the MI map looks up the 28 layer codes and adds the layer values of each hypothesis
(at most 4 x 2048 = 8192). ``rae_hyp_accum`` adds each hypothesis value into its 24-bit accumulator in
one cycle, saturating at 2^24 - 1. The accumulators clear at the walk's start. A partition's 205
samples reach at most 1,679,360, so the saturation is a guard and is not reached by legal input.

Top level
=========

Reduction and throughput
------------------------

For each hypothesis the top adds the eight partitions' sums into a 27-bit total, maps it to a
throughput with the APB scale ``TPUT_SCALE`` (unsigned Q8.8)::

   tput(h) = min(2^32 - 1, (total(h) * TPUT_SCALE) >> 8)

A hypothesis is eligible when its rank is at most the configured port count. An ineligible
hypothesis takes no part in the decision, and its total and throughput are reported as zero.

Decision
--------

The best pair hypothesis is the eligible one of hypotheses 0 to 11 with the highest throughput. The
best full-set hypothesis is the eligible one of 12 to 15 with the highest throughput. Ties go to the
lower rank, then to the lower hypothesis number. The winner of the grid is the best full-set
hypothesis when its throughput is at least the best pair's plus ``MARGIN``, and the best pair
otherwise. The sum is formed exactly (33 bits), so a large margin never wraps. At one port only the rank-1 hypotheses are eligible, and the rule is the same.

Hysteresis
----------

The decided hypothesis ``D`` starts at 15 (full set, rank cap 4) after ``rst_n``, which is also the RF
controller's reset state. The RF front-end controller must therefore be reset together with
``rst_n``; otherwise the first RF command after ``rst_n`` alone can switch the front end to the full
set without a hysteresis count (see the integration notes). The filter keeps a candidate and a count. After every complete grid with
winner ``W``:

* if ``W`` equals ``D``, the count is cleared;
* otherwise, if ``W`` equals the candidate, the count increments, else ``W`` becomes the candidate and
  the count is 1;
* when the count reaches or exceeds ``HYST_COUNT`` (a setting of 0 is taken as 1), ``D`` becomes
  ``W`` and the count is cleared. The count saturates at 15.

The candidate resets to 15 and the count to 0. "Reaches or exceeds" matters when software lowers
``HYST_COUNT`` while a candidate is counting: the next grid with the same winner then changes ``D``.

So a decision changes only after the same winner has come out of ``HYST_COUNT`` complete grids in a
row, and only from complete grids, because a rejected grid never reaches the filter.

RF command and report
---------------------

After every complete grid, once the filter has run, ``rf_valid`` is high for one cycle and
``rf_branch_en`` and ``rf_rank_cap`` give ``D``. They hold their value between strobes and reset to
``4'b1111`` and 4. The RF command does not wait for the report.

The report is captured in the same cycle as the filter's result and holds 17 beats, sent in order on
the valid/ready report link, with ``rpt_last`` on the last. Its layout is in the interface document.
Its first beat is offered no earlier than the cycle of ``rf_valid`` and at most 4 cycles after it.
When a decision finds the previous report still unsent, the new report is dropped and counted in
``DROP_COUNT``, and the one being sent is not disturbed. The buffer is free from the cycle after the
handshake of the last beat. A decision in the same cycle as that handshake finds it busy.

Estimate link and grid control
==============================

Grid order
----------

The configured grid has ``N = 546 * CARRIERS`` samples (546, 1,092 or 1,638) and ``P = PORTS`` ports.
The estimator sends the samples in ascending order, and the configured ports of each sample in
ascending order, so a grid is ``N * P`` words. The sideband of each word must match the word's place:
sample index, port, carrier ``= sample div 546``, and ``last`` set on the final word only.

Grid start, check and end
-------------------------

A word with sample 0 and port 0 starts a grid in any state. If a grid was in progress it is counted as
rejected. After accepting that first word the ingress holds ``est_ready`` low until the configuration
snapshot requested for the new grid has returned, and checks the first word and every later word
against that snapshot. So a grid is always checked against the configuration it is walked with.

The first word that does not match its place marks the grid as failed. Words of a failed grid are not
written to the SRAMs. A failed grid ends at the first word with ``last`` set, the failing word itself
included, or at the next grid start, and ``REJECT_COUNT`` increments in the cycle after that word.
``est_ready`` stays high through a failed grid, so the link never blocks on bad input. A word that
arrives outside a grid and is not a grid start begins a failed grid in the same way, so a stray word
with ``last`` set counts as one rejected grid.

``est_ready`` falls in the cycle after the handshake of a grid's first word and rises again when the
snapshot has arrived. With ``pclk`` running at 10 ns and ``presetn`` high this takes at most 64
``clk`` cycles. The block needs ``pclk`` to run. A grid start during ``presetn`` waits until the
``pclk`` side leaves reset and then takes the reset values.

A grid whose last word matches is complete. ``est_ready`` drops in the cycle after the handshake of
that word, and stays low until the grid's RF command has been sent (the cycle after ``rf_valid``), so
no word of the next grid can reach an SRAM that is still to be walked.

Sample mapping
--------------

Partition ``p`` owns samples ``205p`` to ``205p + 204``, and stores sample ``s`` at local address
``s - 205p`` in the SRAM of its port. The top gives each partition ``cfg_samples`` =
``min(205, max(0, N - 205p))`` and ``cfg_ports = P``.

=========  ===  ===  ===  ===  ===  ===  ===  ===
carriers   p0   p1   p2   p3   p4   p5   p6   p7
=========  ===  ===  ===  ===  ===  ===  ===  ===
1          205  205  136  0    0    0    0    0
2          205  205  205  205  205  67   0    0
3          205  205  205  205  205  205  205  203
=========  ===  ===  ===  ===  ===  ===  ===  ===

Walk and readout
----------------

The walk start follows the grid's last word down the estimate pipeline, so each partition starts its
walk only after its last write. A partition walks local addresses 0 to ``cfg_samples - 1``, one every
``C`` cycles, and pulses ``walk_done`` once its last sample is accumulated (at once when
``cfg_samples`` is 0). When all eight have reported, the top pulses ``sum_read`` to all of them in one
cycle and each answers with 16 consecutive beats of ``sum_valid``, hypothesis 0 first. All eight
answer in the same cycles, which the top relies on.

Configuration snapshot
----------------------

The configuration lives in the ``pclk`` domain as two register sets. APB writes go to the staging
set, and a write to ``COMMIT`` copies the whole staging set to the active set in one ``pclk`` cycle.
The ``clk`` side requests a snapshot of the active set through ``rae_cfg_cdc`` once after its own
reset ends and at the first word of every grid, and the grid keeps that snapshot until its decision is
out.

The crossing is a four-phase level handshake. The ``clk`` side raises its request and holds it until it
sees the acknowledge. The ``pclk`` side copies the active set into a holding register and then raises
the acknowledge, and lowers it when the request falls. After its own reset the ``clk`` side waits
until its acknowledge synchronizer has refilled and reads low before it raises a request, so it never
takes an answer to a request from before the reset. ``presetn`` clears the acknowledge and sets the
holding register to the active set's reset values, so a request outstanding across ``presetn`` is
answered with the reset values. The status registers (``DECISION`` and the three counts) cross the
other way in one handshake of the same kind, which repeats continuously, so they are read as one
coherent copy at most 16 ``pclk`` cycles old (after ``presetn``, see Resets). So software changes a
configuration coherently by writing the staging set and then ``COMMIT``, and a grid never sees part
of a change. A ``COMMIT`` reaches a grid if it comes before that grid's snapshot capture, which can
be up to 64 ``clk`` cycles after its first word. A later one takes effect at the next grid.

Size and the choice of GRAM_MULTS
=================================

The plan estimated 28,000 cells for a partition and 12,000 for the top. The first synthesis in the
flow (run ``part-synth-1`` of the run table) gave 123,638 cells and 10,128 flops for the
partition at ``GRAM_MULTS`` = 10, of which the solver took about 85,000. The solver's 106 full 24 x 24
products a sample, time-shared over an 11-slot schedule, need eleven multipliers, and each flop of
its stage registers costs two to three cells with its reset and inverted output. The top came to
about 19,000 cells.

``GRAM_MULTS`` sets the sample cadence ``C`` and so the number of units that every stage needs. At 8
(``C`` = 16) the solver runs a 16-slot schedule with seven multipliers and three adders, and the
partition synthesizes to 97,627 cells, the nearest of the accepted values to the estimate. We
therefore build with ``GRAM_MULTS`` = 8. The registered slot decodes and the Gram output register
that timing asked for brought it to 101,260 cells and 10,324 flops (run ``part-synth-3``), and the
three-stage float multiplier, the rebalanced reciprocal and the reset copies to 117,064 cells and
11,944 flops (run ``part-place-4``). The walk then takes 3,280 cycles and the decision latency bound is 3,600 cycles (4.5 us). The
partition's size against the sign-off bar is listed as open in ``signoff/pending``.

Decision latency
================

The decision latency runs from the handshake of a complete grid's last word to ``rf_valid``, and is
at most ``205 * C + 320`` cycles: 2,985 at ``GRAM_MULTS`` = 10, 3,600 (4.5 us) at 8 and 2,575 at 12.
The walk itself takes ``205 * C``. The 320 cycles cover the path of the walk start to the partitions,
the partition's drain (SRAM read, Gram unit, solver stages, MI map and accumulation) and the top's
path (readout, reduction, throughput map, decision). The itemized budget is in :doc:`partition` and
:doc:`top`, and the workload run of the testbench measures the whole.

Resets
======

============  =====================  ================================================================
reset         minimum length         effect alone
============  =====================  ================================================================
``rst_n``     8 ``clk`` cycles       Clears the whole ``clk`` domain: ingress, all partitions' logic,
                                     reduction, decision (back to hypothesis 15), counters and the
                                     report buffer. ``est_ready`` and ``rpt_valid`` are low during the
                                     reset. The APB registers keep their values, and the next grid
                                     uses the active set as written.
``presetn``   4 ``pclk`` cycles      Clears the APB registers, both sets, to their reset values.
                                     The ``clk`` domain keeps running; a grid in progress keeps its
                                     snapshot, and the next grid takes the reset values. The status
                                     registers read their reset values until the first copy after
                                     ``presetn`` crosses, at most 16 ``pclk`` cycles after
                                     ``presetn`` rises.
============  =====================  ================================================================

The lengths cover the two synchronizer flops, and the pin register and the reset copy of each unit
at each partition. The handshake in ``rae_cfg_cdc`` needs no reset of the other side (see
Configuration snapshot). A reset reaches the logic through its synchronizer, so the top's logic
takes it at the third clock edge after the pin falls, and the logic inside the partitions at the
fifth. A beat that moves at one of the first three edges is delivered (report link) or lost with the
grid (estimate link), and ``est_ready`` and ``rpt_valid`` are low after the third edge. ``pready``
is low from the third ``pclk`` edge on, so an APB transfer can complete at the first two at most. A
write that completes at one of them is undone when the registers are cleared at the third edge.
``est_ready`` returns only after the first snapshot after ``rst_n``. A status read over APB during
or just after ``rst_n`` shows the old values until the next status copy crosses. A grid start word
accepted just before ``rst_n`` is lost, and the estimator must send the grid again.

Scan and test
=============

Every flip-flop is a scan flop. ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 and runs both
clocks at 10 ns. The resets ``rst_n`` and ``presetn`` stay inactive (1) through a pattern load, since
``test_mode`` takes each straight to its domain's registers and a reset during shift would clear the
chains; the shift constraints hold them and ``test_mode`` there by case analysis. ``scan_en`` is
not held in those constraints. It has the 4,000 ps input budget of the other scan inputs, so that
its paths to the scan flops' and clock gates' enables are timed for setup and hold at 10 ns. Each partition has four chains with their own pins, and each partition chain has its
own top-level ``scan_in`` and ``scan_out`` pair. The top's ``clk`` registers form further chains, and its
``pclk`` registers one chain of their own. No chain ends on a synchronizer's first stage.

=================  =============================================
top scan pins      chain
=================  =============================================
``[4p + c]``       partition ``u_part_p``, chain ``c`` (p 0 to 7, c 0 to 3)
``[34:32]``        top level, ``clk`` domain
``[35]``           top level, ``pclk`` domain
=================  =============================================

Synthesis maps every register to a plain flop, and the flow swaps each for the kit's scan flop of
the same drive (``SDFHx*``) once the floorplan is made. The scan flop has only an inverted output,
so a chain inverts once per stage, and the chain lists give each chain's length and whether it
inverts end to end. After global placement the registers are stitched by location. A partition
cuts one serpentine through horizontal bands into four chains of nearly equal length (about 2,580
flops each). The top stitches its ``clk`` registers the same way into three chains and its ``pclk``
registers into one, so no chain crosses a clock domain and none needs a lockup latch. The clock
gates take ``scan_en`` as their test enable, so every register is clocked during shift. The scan
ports need no registers, because a register there would shift a partition one cycle behind the top.

A flush simulation on each level's final netlist shifts six patterns through every chain in
``shift`` mode and compares each ``scan_out`` with its ``scan_in`` delayed by the chain's length
(see Verification, section Scan flush).

Clock trees
===========

Inside a partition the flow's tree builder makes the ``clk`` tree from LVT buffers (``BUFx12``,
``BUFx8``, ``BUFx4``), sized for wires on M5, whose resistance is about 19 ohm/um against the
platform's estimate of 51. The four SRAMs are taken off the clock while the tree is built and are
then joined to the register tree's nearest leaf, because the tree builder would otherwise give them
a macro tree of their own that arrives well before the registers. The tree builder balances the
clock gates against the free registers, so a gate's clock pin arrives ahead of its registers by the
depth of the tree behind it. In run part-cts-1 the registers see 338 ps (earliest) to 584 ps
(latest) of insertion delay at the slow corner, and 214 ps to 403 ps at the fast corner, as the
partition's timing views give them.

The top's tree is built by script. A trunk of ``BUFx12`` buffers runs from the ``clk`` pin on the
north edge down the gap between columns 1 and 2 to the centre of the interface channel. An H-tree
along the channel feeds four column taps, and each column gets one leaf for its two facing
partitions' ``clk`` pins and one for the channel's registers of that column. The top strip gets a
branch from the top of the trunk. The tree builder then buffers only the leaf nets and the clock
gates' outputs. Each leaf's head is delayed by a chain of ``BUFx2`` buffers so that every group of
registers, a partition counted as its pin arrival plus the insertion delay from its view, arrives
at the same time within a chain step (about 24 ps at the slow corner). ``pclk`` gets the tree
builder's own tree.

After each tree the constraints are read again, so that the port budgets follow the registers' mean
arrival, and setup and hold are repaired at both corners with a hold margin of 10 ps. The scan
enable, which the functional constraints hold at 0, is then buffered and its paths repaired.

Outline
=======

The outline follows from the partition. The core holds the finished partition's cells and SRAMs
at 54% within two points. It was first sized from the synthesized area of the frozen RTL: 14,600.6
um2 of cells grown by 20% for repair, the tree, the scan enable's buffers and the repair at global
route (the growth that run part-grt-2 measured), plus 5,618 um2 of SRAMs, at 54% and a width to
height ratio of 0.8, which gave 185.112 x 231.660 um. The finished partition on that core (run
part-final-10) filled only 51.8% of it: 16,579.8 um2 of cells and 5,617.9 um2 of SRAMs. The core is
now sized from those finished figures. At 53.3% (182.628 x 228.150 um, run part-grt-11) global
route overflowed, so the core is sized at 52.6%, half a point above the band's floor: 183.762 x
229.770 um (3,403 sites by 851 rows, 52.6% if the cells stay as they were), and with its 2.16 um
margin the partition measures 188.082 x 234.090 um. Two rows of four, column gaps of 11.664 um and
an interface channel of 11.88 um (both under the 12 um limit) give partition rows of 791.640 x
484.380 um. The top strip is sized for the
top's cells (2,387.7 um2 at synthesis, grown by 1.35 for scan, tree and repair, at 45%
utilization), and the die is then set to 1.6:1 on the placement grids:

==========================  ======================  ====================================
item                        size (um)               source
==========================  ======================  ====================================
partition core              183.762 x 229.770       ``flow/rae_part/config.mk``
partition                   188.082 x 234.090       core plus 2.16 um on each side
partition rows              791.640 x 484.380       four columns, two rows, channels
top strip                   12.420 high             top cells at 45%
die                         794.880 x 496.800       1.6000:1, long edge north
==========================  ======================  ====================================

These figures are the arithmetic of ``flow/rae_top/die.tcl`` (394,896 um2 against the ceiling of
415,800 um2, and the partition's 44,028 um2 against 46,640 um2). The column gaps as built are those
that placing the partitions on track leaves, and ``scripts/check_outline.py`` holds them to 12 um.
On the first core the top's floorplan of the sixth pass built the die of that core exactly (run
top-place-6, 798.336 x 498.960 um).

RTL freeze
----------

The RTL is frozen at commit 2c6d360, the change that took the reset off the datapath registers.
From then on an RTL change needs a reason from a report, a review or a failing test, and CI runs
sign-off's coverage check at both levels. One such change followed: the second flop of
``rae_reset_sync`` no longer samples the raw reset, since the bench's ``reset_entry`` run found the
ports closed at the second edge (section Resets). It changes the top only, and both levels were laid
out again from synthesis after it. The partition's core is sized from that commit's
synthesis (14,600.6 um2 of cells) at 54%, as ``flow/rae_part/config.mk`` derived it: 185.112 x
231.660 um, or 189.432 x 235.980 um with its margins (44,702 um2, under the partition's ceiling of
46,640 um2). After the first finished partition the core was sized again from its measured cells,
as above; the table above gives the current outline.
