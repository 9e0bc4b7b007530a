==================
Plan design review
==================

The plan was reviewed before design work, by reading it against the requirements and working concrete
cases through it. A second reading of the plan and a reading of the specification followed. Each
finding below has its failing case, its severity, the fix now in the specification, and the test or
run that covers it. Test runs are those of the top-level testbench (see :doc:`verification`).

First review of the plan
========================

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An even number of configuration writes leaves the request toggle at 0, so after ``rst_n``
       alone the ``clk`` side sees no edge and keeps its reset configuration; ``presetn`` alone is
       the mirror case.
     - serious
     - The ``clk`` side requests a full snapshot after its own reset ends and at each grid's first
       word. The effect of each reset alone is stated (Resets).
     - run ``resets``
   * - DR-2
     - A repeated word standing in for a lost one keeps the word count at 6,552, so an incomplete grid
       would be walked.
     - serious
     - Fixed word order. The ingress checks every sideband against the expected sample, port,
       carrier and last, and any deviation rejects the grid.
     - run ``sideband``
   * - DR-3
     - Words of the next grid accepted right after ``last`` overwrite address 0 before the walk reads
       it, and the last write can meet the first walk read.
     - serious
     - ``est_ready`` falls in the cycle after the last handshake and stays low until the decision is
       out. The walk start travels behind the last word. The SRAM wrapper asserts that a read and a
       write never share a cycle.
     - run ``back_to_back``, SRAM wrapper assertion in every run
   * - DR-4
     - A configuration write during grid N changes the port count or scale under grid N's own walk.
     - serious
     - Each grid takes its snapshot at its first word and keeps it until its decision is out.
     - run ``config``
   * - DR-5
     - Two ports with the same strong channel (g = 2^16) make ``a11 - |a01|^2 / a00`` cancel, and a
       16-bit mantissa gives anything from -1 to 3.
     - serious
     - Pair numerators exact in fixed point, a 24-bit solver mantissa sized from the Gram range,
       every SINR clamped at zero.
     - model test ``test_solver``, run ``correlated``
   * - DR-6
     - A register on ``scan_en`` or ``test_mode`` at the partition pins puts the partitions a cycle
       behind the top in shift.
     - minor
     - Scan pins are exempt from the pin-register rule.
     - scan shift simulation (first full pass)
   * - DR-7
     - ``rpt_ready`` held low past the next decision mixes grid N's header with grid N+1's beats.
     - minor
     - The report is captured at the decision and held to its last beat. A report that finds the
       buffer busy is dropped and counted.
     - run ``stalls``
   * - DR-8
     - After ``rst_n`` alone the first grid would send an RF command before any hysteresis count.
     - minor
     - The reset decision is the full set at rank cap 4, the RF controller's reset state, and a change
       still needs the count.
     - run ``small_grids``
   * - DR-9
     - Partition 7 owns 203 samples and would walk two unwritten addresses with the common count.
     - minor
     - Each partition gets ``min(205, max(0, N - 205p))`` samples.
     - run ``small_grids``
   * - DR-10
     - At 8 multipliers a 15-stage solver drains in 240 cycles and leaves the top 4 of its cycles.
     - minor
     - The 320 cycles are itemized. The solver's schedule fits 11 cycles a frame at every setting.
     - FIGURE ``decision_cycles`` of run ``workload``
   * - DR-11
     - The joined SRAM bands (about 500 x 84 um at 1.7 W/mm2) with one feed point a bump would exceed
       a 2% share of the drop.
     - serious
     - 2.2% top and 0.8% partition. Each bump is modelled as points along the straps under its pad,
       with denser M8 and M9 straps over the bands.
     - ``signoff`` ir at both levels (first full pass)
   * - DR-12
     - A 115 x 145 um partition at 54% leaves too little area for 28,000 cells and 5,300 flops.
     - minor
     - The partition is sized from the first synthesis.
     - first synthesis counts and the floorplan check

Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - The estimator restarts after sample 800 without ``last`` and then sends a whole grid. The
       ingress takes the new grid as the tail of the broken one and rejects it, and since a rejected
       grid has no decision, ``est_ready`` would stay low until ``rst_n``.
     - serious
     - Sample 0 with port 0 starts a new grid in any state, and the unfinished grid is counted as
       rejected. ``est_ready`` stays high through a failed grid.
     - run ``sideband``
   * - PR-2
     - After a port-count change, the snapshot returns 16 to 28 cycles after the first word, so the
       next words are checked against the old port count and a good grid is rejected. The same holds
       right after ``rst_n``.
     - serious
     - After a grid's first word, ``est_ready`` stays low until that grid's snapshot has returned,
       and the first word is then checked against it.
     - run ``config``
   * - PR-3
     - With two ports, the full set at ranks 2, 3 and 4 has the same true throughput, so rounding
       picks a rank of 3 or 4 for a two-port transmission, and the winner can move between ranks
       from grid to grid.
     - serious
     - A hypothesis whose rank exceeds the port count is not eligible and is reported as zero. Ties
       go to the lower rank, then the lower hypothesis.
     - run ``ranks``
   * - PR-4
     - Software changes the scale and the margin in two writes. A grid that starts between them is
       decided with the new scale and the old margin, and the RF command changes wrongly.
     - serious
     - APB writes go to a staging set, and ``COMMIT`` copies it to the active set in one ``pclk``
       cycle. Snapshots read only the active set.
     - run ``config``

Review of the specification
===========================

The specification was read against the requirements and the plan in the same way, with the plan's
findings above taken as known.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - ``pready`` tied high lets an APB write complete while the synchronized ``presetn`` still holds
       the registers in reset, so a write in the first cycle after the reset is lost.
     - serious
     - ``pready`` is low while the ``pclk`` side is in reset.
     - run ``resets``
   * - SR-2
     - With a toggle handshake, ``presetn`` alone during a snapshot request makes the ``clk`` side
       take a holding register that was never loaded, and ``rst_n`` alone lets ``est_ready`` rise
       on an acknowledge from before the reset.
     - serious
     - A four-phase level handshake. After its reset the ``clk`` side waits for its acknowledge
       synchronizer to refill and read low. ``presetn`` loads the holding register with the reset
       values.
     - run ``resets``
   * - SR-3
     - The ports cannot stop in the first cycle of ``rst_n``, because the reset passes two
       synchronizer flops.
     - minor
     - The specification gives the third edge after the pin falls, and what happens to a beat
       up to and at it. The first synchronizer flop alone samples the pin, so entry as well as
       release passes both flops (the synchronizer first took the pin into both, and the ports
       closed at the second edge).
     - runs ``resets`` and ``reset_entry``
   * - SR-4
     - The interface said the status registers read reset values during ``rst_n``, which the
       ``pclk`` side cannot know within a 10 ns reset.
     - minor
     - Old values until the next copy, one coherent copy at most 16 ``pclk`` cycles old.
     - run ``resets``
   * - SR-5
     - ``HYST_COUNT`` lowered while a candidate is counting leaves the count above it, so an equality
       test never fires and the 4-bit count wraps.
     - minor
     - The decision changes when the count reaches or exceeds the setting. The count saturates.
     - run ``small_grids``
   * - SR-6
     - After ``rst_n`` alone the decision is 15, but an RF controller that kept its state is switched
       to the full set without a hysteresis count.
     - minor
     - Integration requirement: the RF front-end controller is reset with ``rst_n``.
     - integration notes
   * - SR-7
     - ``best pair + MARGIN`` formed in 32 bits wraps for a large margin and picks the full set.
     - minor
     - The comparison is exact, in 33 bits.
     - model test ``test_top``
   * - SR-8
     - The specification did not state the decision latency bound or itemize the 320 cycles.
     - minor
     - Decision latency section, itemized budget in the partition and top pages.
     - FIGURE ``decision_cycles`` of run ``workload``

Review of the revised plan
==========================

A review of the plan as revised for the sixth pass found the cases below. The covering run or test
was run on the design, and its record names the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - The partition's grid was sized on the bench run's average power. A partition walks for
       about a third of that run, and a walk lasts 4.2 us, so the grid must carry the walk's power,
       which the average hides.
     - serious
     - Sign-off's power check averages over the first walk of the workload at both levels
       (``power.from_ns``, ``power.to_ns``). Over the walk a partition drew 66.8 mW, not the
       99 mW that the plan feared, since the SRAMs' share stays the same, and the partition's
       drop stayed at 0.32%. On part-final-10 the partition reads 0.24% at 62.6 mW, and on
       top-final-12 the top reads 1.95% at 505 mW with each partition's 62.6 mW counted; the top's
       runs before it (top-final-9, top-final-11) counted the top's own 4.3 mW only, for a
       reason not traced.
     - ir check at the walk, runs power-walk-1, part-final-10 and top-final-12
   * - R-2
     - Drop grows with the square of the strap pitch, so a wider pitch in the partition saves at
       most about 12% of the straps. Fewer straps also mean fewer stacks from the top's M8, and
       the top's drop was already 2.08% of its 2.2% share.
     - serious
     - The partition keeps its 2.7 um pitch, since at the walk the top reads 3.14% on the fifth
       pass's partition, over its share. The routability gain comes from placement and from
       narrower stack landings.
     - first detailed pass's table per layer, and the top's ir check on the new partition views
   * - R-3
     - The own IR split at the timer's default activity fails at any pitch, so it could not tell
       a good grid from a bad one.
     - serious
     - ``scripts/ir_split.py`` reads the activity that sign-off's power check writes for the walk,
       and stops when that file is missing, empty or idle, or covers another window.
     - bad-input cases of the IR split in ``tests/run_check_cases.sh``
   * - R-4
     - A size taken before the reset change hides the cells that the change removes, and the
       outline drawn on it would leave the partition under its utilization band.
     - minor
     - The core is sized from the synthesis of the frozen RTL (107,688 cells and 14,600.6 um2,
       from 117,064 cells and 15,474 um2 before the change). That core came out at 51.8% on
       part-final-10, since placement and repair added fewer cells than the sizing allowed for;
       the core is now sized at 52.6% from part-final-10's finished cells, and part-final-15
       fills 52.6% of it.
     - synthesis counts before and after, and the outline check (``scripts/check_outline.py``) on
       the routed partition
   * - R-5
     - A ``DECISION`` read after power-up returns random bits if ``winner`` loses its reset, and
       ``rpt_data`` without a reset would put unknown data on the report port.
     - minor
     - Both keep their reset. The bench reads ``DECISION`` in the first cycles after each reset and
       checks ``rpt_data`` during ``rst_n``. The bench's X check cannot fire in the two-state
       simulator that sign-off uses, so a separate four-state run covers unknown outputs.
     - runs ``resets``, ``reset_sweep`` and ``apb``, and the four-state run

