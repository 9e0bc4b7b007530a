============
Verification
============

The top-level testbench, ``tb/rae_top_tb.sv``, drives ``rae_top`` the way its neighbours do: the
estimator on the estimate link, the link-adaptation unit on the report link and software on APB. It
was written from the specification and the interface document, not from the RTL. Every RF command,
every report beat and the status registers are compared with the grid-level model, and the link
rules are checked in every cycle. The expected values come from vector files that
``model/gen_vectors.py`` writes with ``model/rae_model.py``.

Running it
==========

The vectors are committed. After a change to a model or a scenario they are written again with::

   python3 model/gen_vectors.py

The bench is built with Verilator and run once per test from the project root::

   verilator --binary --timing -j 4 -Wno-fatal --top-module rae_top_tb -Mdir build/unit/tb/obj \
       tb/rae_top_tb.sv rtl/*.sv tb/models/*.sv -o tb
   build/unit/tb/obj/tb +test=workload +period_ns=1.25

A run ends with ``BENCH PASS`` or ``BENCH FAIL``. It stops at the first mismatch, which keeps the
runs short when a design fault is present. ``+max_errors=N`` lets it go on to the Nth. The model has
its own tests::

   python3 -m pytest model/test_model.py

Model
=====

``rae_model.py`` models the ``clk`` domain of the block at grid level. It takes a list of segments,
each a list of estimate words (data and sideband) with the active configuration for any grid that
starts in it. A segment can also say that ``rst_n`` comes before it, or that ``rst_n`` cuts the walk
of the grid that its last word completes. The ingress check, totals, throughput, decision, hysteresis
filter and report layout are those of ``rae_top_model.py``, and the partition sums are those of
``rae_part_model.partition_sums``, so the bench holds the RTL to the same bit-exact arithmetic as
the unit benches. For each segment the model gives whether a grid completed, its RF command and 17
report beats, the ``DECISION`` register and the grid and reject counts.

``test_model.py`` checks the model against cases worked from the specification, with a stand-in
for the partitions where the sums themselves do not matter: the sideband rules for each kind of
damage, a restart in mid-grid, the snapshot used for the check, throughput saturation, eligibility,
ties, a margin of ``2^32 - 1``, the hysteresis filter at counts 0 to 3 and the report and register
fields. One test runs a small grid through the real partition model.

Vector files
============

Each run ``NAME`` reads three files from ``tests/cases/top/``, each starting with a comment line
that names the generator.

=========================  ====================================================================
file                       contents
=========================  ====================================================================
``NAME_words.hex``         one estimate word a line: sideband (4 hex digits), then the data
``NAME_segments.hex``      a header of 16 words (segments, words, reports, watchdog cycles),
                           then 16 words a segment
``NAME_reports.hex``       17 beats for each grid that completes, in order
=========================  ====================================================================

==========  ============================================================================
word        segment field
==========  ============================================================================
0, 1        first word and word count (segments may share words)
2           flags: bit 0 a grid completes, bit 1 its decision is cut by ``rst_n``
3 to 6      ``CFG_GRID``, ``CFG_SCALE``, ``CFG_MARGIN``, ``CFG_HYST`` of the active set
7           expected RF command: branch enables in ``[3:0]``, rank cap in ``[6:4]``
8           report number
9 to 11     ``DECISION``, ``GRID_COUNT`` and ``REJECT_COUNT`` after the segment
12          first word that is not taken into a grid, or ``0xFFFF_FFFF``
==========  ============================================================================

Channels are complex Gaussian with a gain per branch and per port, in units of the noise. A
scenario picks the gains and ``MARGIN`` so that the grid has the winner it needs, and the generator
stops with an error if the model disagrees. A margin of ``2^28`` lets the best pair win, a margin of
0 the full set. Other channels copy one port onto another (correlated), silence ports or
branches (rank-deficient and zero) or put every component at full scale.

A few samples are found by search rather than drawn. A carry that a multiplier's adder tree drops
low in the product changes the result only when the product ends just above its truncation point,
and it reaches a code only when that result then cancels in a pivot near 1. Random channels almost
never do both (none in 100,000 samples of the graded channels of ``correlated``), so
``gen_vectors.py --find-carry N`` searches strong channels in which one port copies another for
samples where such a lost carry changes a code. Three of them stand at addresses 200 to 202 of
every partition in the ``resets`` grid that starts during ``presetn``, and the generator stops if
the model no longer shows the change for any of them.

Bench
=====

``clk`` takes its period from ``+period_ns``. ``pclk`` runs at 10.007 ns, so that its phase against
``clk`` drifts through a whole ``clk`` period every 1.8 us and the crossings are hit at every
alignment. Both resets are asserted from time zero. The reset values are judged from the edge that
takes each reset, at power-up as well, and the traffic checks start once both have been released.

The bench changes the design's inputs on falling clock edges only and samples its outputs on rising
edges. Verilator lets a process resumed at a rising edge write an input before the design has
sampled it at that same edge, so a driver working on rising edges races the design.

The checks below run in every ``clk`` cycle of every run.

============================  =========================================================================
check                         rule
============================  =========================================================================
RF command                    Each ``rf_valid`` carries the next expected command, and
                              ``rf_branch_en`` and ``rf_rank_cap`` hold their value between strobes.
report                        Every beat and ``rpt_last`` equal the model. No beat comes before the
                              grid's ``rf_valid``, and the first comes within 4 cycles of it when the
                              buffer is free. A beat stays unchanged while ``rpt_ready`` is low.
grid end                      ``est_ready`` is low from the cycle after a complete grid's last word up
                              to ``rf_valid``.
grid start                    ``est_ready`` is low in the cycle after a grid's first word and back
                              within 64 cycles while ``presetn`` stays high.
failed grid                   ``est_ready`` stays high after the failing word.
``rst_n``                     After the third rising edge with ``rst_n`` low (the first with
                              ``test_mode`` high, which bypasses the synchronizers), ``est_ready``,
                              ``rpt_valid`` and ``rf_valid`` are low, the RF command is 1111 at rank
                              4 and ``rpt_data`` and ``rpt_last`` are 0, since the report buffer is
                              cleared. This holds at power-up too. What was expected is given up at
                              the third edge. Up to and at that edge the ports are checked as usual.
``presetn``                   From the third ``pclk`` edge with ``presetn`` low, ``pready`` is low and
                              ``prdata`` and ``pslverr`` are known.
APB                           ``pready`` is low for at most 6 cycles, and only after ``presetn``. Read
                              data and ``pslverr`` are never X.
status                        ``DECISION`` and the counts are read 20 ``pclk`` cycles after the event.
status after a reset          See below. It runs after power-up and after every reset that a run
                              applies.
unknown outputs               No ``clk`` output is X after the edge that takes ``rst_n``, and no other
                              output once both resets have acted.
decision latency              The cycles from the last word's handshake to ``rf_valid`` are counted,
                              and the worst case is printed as ``FIGURE decision_cycles``.
============================  =========================================================================

The ports work as before at the first three rising edges with ``rst_n`` low, and a beat that moves
at them is checked as usual. The ``reset_entry`` run checks the entry itself: a one-carrier,
one-port grid with ``CFG_MARGIN`` 0xFFFFFFFF and ``CFG_HYST`` 1 is decided (RF command 1100 at rank
1), ``rst_n`` falls a quarter period after a rising edge, and the RF command and ``est_ready`` are
sampled a quarter period before each of the next three edges. All three samples must show the
decided command with ``est_ready`` high. ``presetn`` then falls the same way, and ``pready`` must be
high at the first two ``pclk`` edges after it. The run ends by releasing both resets and checking
that the block comes back with its reset configuration.

Status after a reset
--------------------

After each reset the bench reads ``DECISION`` over APB in the first ``pclk`` cycle after the
release, beside whatever the run does next, and all four status registers once the bus is free
again at least 20 ``pclk`` cycles later. At power-up the counts are read at once as well. The
runs must not decide or reject a grid before that last read, and the failure message gives the
cycles since the reset so that a late read can be told from a real fault. The expected values
depend on the reset:

============  ===========================================================================
reset         expected reads
============  ===========================================================================
power-up      Every read gives the reset values (``DECISION`` 0x0000_4FFF, counts 0). The
              first read comes while ``rst_n`` is still low.
``rst_n``     The first read may give the copy from before the reset. The last reads give
(or both)     the reset values.
``presetn``   ``DECISION`` gives either its reset value or the ``clk`` side's decision,
alone         which ``presetn`` does not touch, and the same decision in both reads.
============  ===========================================================================

A register that keeps a grid's result across ``rst_n`` shows up in the final read, as long as the
result before the reset differs from the reset value. Both reset runs reach that case: the first
``rst_n`` of ``resets`` comes after a winner of 13 with a hysteresis count of 1, and the sweep's
checked grids decide for hypothesis 2 (pair 1 at rank 1). A register that starts from a random value but gets no reset
shows up at power-up, where the simulator's start value decides. Verilator starts from zeros unless
``+verilator+rand+reset+1`` (ones) or ``+2`` (random) is given. The sign-off bench check starts
from zeros, and the mutants check runs every mutant from ones.

Verilator is a two-state simulator and never shows X, so the ``$isunknown`` checks only act in a
four-state simulator. The value checks above are what catches a missing reset in Verilator. For
the same reason ``rpt_data`` is compared with 0 during ``rst_n``, which clears the report buffer,
rather than only checked for X. The bench also builds with Icarus Verilog 13, but that version's
``$isunknown`` reports X for a known vector of 65 bits, and the ``apb`` run took the workload's
branch of the run selection there, so it cannot stand in as the four-state run.

These checks were seen to fail on copies of the RTL with one reset removed each:

==========================  ===================  ======================================================
copy                        start                first failure
==========================  ===================  ======================================================
``winner`` without reset    zeros                ``resets``, ``reset_sweep`` and ``stalls``:
                                                 ``DECISION`` reads 0x4F0F at the end of the
                                                 power-up window
                            random (seed 3)      ``resets``: the same with 0x4FCF
                            ones                 ``resets``: ``DECISION`` reads 0x4FDF 23 ``pclk``
                                                 cycles after ``rst_n``, ``reset_sweep`` 0x4F2F
``rpt_data`` without reset  zeros                ``resets``: a beat of 0x0002_CFF4_2110_0000 during
                                                 ``rst_n`` (the reset during a stalled report)
                            random (seed 3)      ``apb``: a random beat during ``rst_n`` at power-up
                            ones                 ``stalls``: 0xFFFF_FFFF_FFFF_FFFF during ``rst_n``
==========================  ===================  ======================================================

From ones, ``winner`` starts at its reset value 15, so only the read after a later ``rst_n`` can
see it. From zeros, ``rpt_data`` starts at its reset value, so only a reset in the middle of a
report can.

Runs
====

Each run is one ``+test=NAME``. The design review findings are those of :doc:`design_review`.

================  =====================================================================  ============
run               what it does                                                           findings
================  =====================================================================  ============
``workload``      Two full grids (3 carriers, 4 ports) back to back at the reset         DR-3, DR-10
                  configuration, with ``est_valid`` and ``rpt_ready`` always high. It
                  prints ``FIGURE decision_cycles`` and ``FIGURE cycles`` and gives the
                  activity for power.
``small_grids``   Eight grids from 3 carriers and 1 port down to 1 carrier, so that      DR-8, DR-9
                  each partition's count leaves old samples behind it. A pair wins
                  three grids at ``HYST_COUNT`` 3 and the command stays full set rank
                  4 until the third. Counts of 1 and 0 switch at once, and a winner
                  that alternates never switches at a count of 2.
``sideband``      A good grid, then a repeated word, a missing word, a wrong carrier,    DR-2, PR-1
                  a wrong port (cut short after the error), an early ``last``, a good
                  grid cut short, a good grid that must be accepted, three stray words
                  ending in ``last`` and a good grid. ``REJECT_COUNT`` and
                  ``DECISION`` are read after each. It ends with a grid whose first
                  word names carrier 1, a lone first word with ``last`` set and a
                  good grid.
``back_to_back``  Three grids with ``est_valid`` held high from each grid's last word    DR-3
                  into the next.
``config``        All four configuration registers are written and committed during a    DR-4, PR-2,
                  grid's words, then during a walk. One staging write comes before a     PR-4
                  grid's first word and two after it. A new port count follows with
                  words back to back from the first word, and a margin of
                  ``2^32 - 1`` is used once.
``stalls``        ``rpt_ready`` goes low after five beats of the first report and stays  DR-7
                  low across the next decision (report dropped, ``DROP_COUNT`` 1, RF
                  command sent). Random gaps on both links follow.
``resets``        ``rst_n`` alone in mid-grid and in a walk, ``presetn`` alone in        DR-1, DR-8
                  mid-grid after an odd and an even number of writes, both together
                  at a random point of a walk and ``rst_n`` during a stalled report,
                  all at their minimum length. A grid word is offered in the first
                  cycle after ``rst_n`` and an APB write in the first cycle after
                  ``presetn``. A full grid that starts during ``presetn`` runs on the
                  reset values, and a 1-carrier grid after ``presetn`` is rejected.
                  A last section runs with ``test_mode`` high: a decision, ``rst_n``
                  across the next grid, a full grid in the first cycle after it,
                  then ``presetn``. The grid that starts during ``presetn`` holds
                  the lost-carry samples in every partition. The status
                  registers are read after every reset.
``reset_sweep``   The snapshot transfer at a grid start is measured, then ``rst_n``,     DR-1, PR-2
                  ``presetn`` or both land in each cycle of it and a few beyond. After
                  each, a grid under another port count must be accepted, and every
                  24th is decided and checked in full. Those grids decide for a
                  pair, which the status read after the next reset must see
                  cleared.
``reset_entry``   A one-carrier, one-port grid is decided (RF command 1100 at rank 1),   SR-3
                  then ``rst_n`` falls between two edges and the RF command and
                  ``est_ready`` are sampled before each of the next three edges.
                  ``presetn`` falls the same way and ``pready`` is sampled at the next
                  two ``pclk`` edges. Both resets are then released.
``ranks``         2, 3 and 1 ports, with ranks above the port count reported as zero.    PR-3
                  Identical branches with a silent port 1 make all pairs tie and rank
                  2 tie rank 1. A scale of 0 makes every throughput tie. A last
                  4-port grid has ports 1 to 3 26 dB below port 0, which reaches the
                  lowest MI codes.
``correlated``    Ports 0 and 1 with the same full-scale channel, then with nearly the   DR-5
                  same strong channel, four equal ports at full scale and a zero
                  channel.
``apb``           Reset values, staging and active sets, ``COMMIT``, every legal grid
                  setting, reserved bits, illegal grid values, writes to read-only
                  registers, unmapped and unaligned addresses, and ``presetn``.
================  =====================================================================  ============

The SRAM wrapper's own assertion that a read and a write never share a cycle (DR-3) is active in
every run.

What is not covered
===================

* Partition 7's count of 203 (DR-9) shows only if its addresses 203 and 204 hold something other
  than zero, which no legal grid writes. The RTL simulation starts the SRAMs at zero, so only the
  gate-level runs, which start from random memory contents, can catch a count of 205 there. The
  counts of partitions 2 and 5 and of empty partitions are covered in RTL, because larger grids
  leave old samples behind them.
* A decision in the very cycle of the last beat's handshake (the buffer counts as busy) is not
  aimed at, because the ports do not show the decision cycle. The bench covers a handshake well
  before and well after the decision.
* ``COMMIT`` in the same ``pclk`` cycle as a snapshot capture has a free outcome and is avoided.
* Scan shift is left to the scan flush simulation on the netlists (see Scan flush). ``test_mode``
  is run only with ``scan_en`` low, for the reset bypass. Only ``GRAM_MULTS`` = 8 is run.

Scan flush
==========

``scripts/scan_flush.py`` simulates a netlist in ``shift`` mode with Verilator: ``scan_en`` and
``test_mode`` high, both clocks at 10 ns, the cells built from the platform's Liberty and the clock
gates from hand-written models. It first checks the netlist against the chain list (every scan flop
on exactly one chain, each chain's length and inversion), then shifts zeros, a walking one, ones, a
walking zero, an alternating pattern and a random run through every chain, each as long as the
longest chain plus 64 cycles, and compares every ``scan_out`` with its ``scan_in`` delayed by the
chain's length. It prints one PASS or FAIL line a chain. The top is built with ``rae_part`` as a
hierarchical block, so all eight partition netlists are in the run. A cut scan input and a flop
moved between chains (``tests/cases/scan``) fail as they must.

The flush is two-state and has no delays, so it shows a broken or crossed chain but not a hold
miss on a shift path, which is left to timing. It checks each chain's length and polarity, not the
order of the flops inside it.

Coverage
========

Line and branch coverage is measured by the sign-off coverage check over all eleven runs of the
top-level bench. At the top level it counts every module of ``rae_top``. At the partition level the
same runs are used, and the partition is measured where it stands (``dut.u_part_0``). The bar is 90%
of lines and 90% of branches at each level. Points in constant functions and in code that
parameters switch off are not counted (77 at the top, 67 in the partition).

The figures below were measured with::

   signoff run signoff/rae_top.toml --only coverage
   signoff run signoff/rae_part.toml --only coverage

=========  ========  ======================  ======================
level      bench     lines                   branches
=========  ========  ======================  ======================
top        before    2,031 of 2,042 (99.5%)  925 of 934 (99.0%)
top        after     2,036 of 2,042 (99.7%)  929 of 934 (99.5%)
partition  before    1,520 of 1,526 (99.6%)  725 of 729 (99.5%)
partition  after     1,521 of 1,526 (99.7%)  726 of 729 (99.6%)
=========  ========  ======================  ======================

Both levels were above the bar before these changes. The points that were still missed fell into
three groups, and the bench was extended for the first two.

Added stimulus
--------------

* A grid whose first word is wrong was never sent. Sample 0 and port 0 start a grid in any state,
  so the only errors a first word can carry are a wrong carrier and a ``last`` bit. ``sideband`` now
  ends with a full grid whose first word names carrier 1 (failed up to its last word, then
  rejected), a single first word with ``last`` set (rejected at once) and a good grid after them.
* Code 2 of the MI table (SINRs from 1.125 to 1.25 times 2^-8) was never looked up. The codes on
  either side of it were, so this was a gap in the channels and not in the logic. ``ranks`` now
  ends with a 4-port grid in which ports 1 to 3 are 26 dB below port 0, and about one layer code in
  ten falls in the lowest eight codes.
* ``test_mode`` was held low in every run, so the bypass of the reset synchronizers was never
  taken. ``resets`` now ends with ``test_mode`` high: a pair is decided, ``rst_n`` cuts the next
  grid, a full grid follows in the first cycle after the reset and is decided and reported, and
  ``presetn`` then brings back the reset configuration. ``scan_en`` stays low, as in capture.

The last item needed a new check. With ``test_mode`` high the reset reaches the registers without
the two synchronizer stages, so the bench expects the links closed and the RF command at 1111/4
after the first rising edge with ``rst_n`` low, two edges earlier than in functional mode.

Each addition was seen to catch a fault planted in a copy of the RTL. The faults are kept in
``tests/cases/top/faults/`` and are run with::

   python3 tb/unit/run_top_faults.py

which builds the bench once on the RTL as it stands (every named run must pass) and once for each
fault, with 2 compile jobs. It takes about 11 minutes.

========================================  ==================================  ===========  =============================
fault                                     change                              run          first failure
========================================  ==================================  ===========  =============================
``reset_bypass_lost``                     ``test_mode`` ignored by            resets       ``est_ready`` high during
                                          ``rae_reset_sync``                               ``rst_n``
``first_word_last_ignored``               first word checked without          sideband     ``REJECT_COUNT`` 8, expected 9
                                          ``last``
``first_word_carrier_ignored``            first word checked without its      sideband     ``GRID_COUNT`` 4, expected 3
                                          carrier
``lost_carry_tree``                       every float product loses the       resets       report 5 beat 15 (the grid
                                          carry of tree rows 9 and 11 at bit                with the lost-carry samples)
                                          13 when row 10 is clear
``reset_entry_early``                     the second synchronizer flop        reset_entry  RF command 1111/4 and
                                          samples the raw reset too                        ``est_ready`` low at
                                                                                           ``clk`` edge 3
========================================  ==================================  ===========  =============================

The ``lost_carry_tree`` case had stopped running when the datapath registers lost their reset,
since the line that it replaces moved to another indent and the runner found it 0 times. It now
names the line as it stands and is caught again by ``resets`` (report 5 beat 15). All five cases
were caught on the present RTL, and the old two-flop-reset synchronizer by ``reset_entry``.

What stays uncovered
--------------------

The remaining points cannot be reached by any legal input. They are guards, and the RTL keeps them.

=================================  ======================================================================
point                              reason
=================================  ======================================================================
``rae_apb_regs``, default item of  A write is done only when the address decodes as writable, and each of
the write decode                   the five writable addresses has its own item. The default is never
                                   selected by a write.
``rae_mi_rom``, default item       The SINR code is 0, 129 or 1 + 8 (e + 8) + m with the exponent e from
                                   -8 to 7 and m from 0 to 7, so it never exceeds 129. Codes 130 to 255
                                   do not occur.
``rae_solver_fadd`` and            An exponent above 127 saturates to the largest number. Every pivot of
``rae_solver_fmul``, exponent      I + G is at least 0.97 (see Solver, section
overflow                           Floating-point primitives), and the values that legal Q8 Gram inputs
                                   give stay far below 2^127. The solver unit bench, with raw Gram
                                   vectors anywhere in the input ranges, does not reach it either.
``rae_tput_map``, saturation of    Each of the eight partitions sums at most 205 samples of at most 8,192,
the throughput                     so a total is at most 13,434,880. At the largest scale (0xFFFF) that
                                   maps to 3,439,276,800, below 2^32 - 1.
=================================  ======================================================================

Toggle coverage, the gate-level runs and the scan shift are not part of these figures.

Results
=======

All eleven runs were run with ``signoff run --only design,bench`` on the RTL as it stood at the end
of the first pass, through a configuration kept in the build folder. Every run passed. The CPU times
are those that Verilator reported, on a machine that was also running other jobs (load average
about 8), so they are upper figures. The sum was 24.2 s against the 40 s allowed for all runs.

================  ======  ===========  =======  ======
run               result  clk cycles   grids    CPU s
================  ======  ===========  =======  ======
``workload``      pass    19,618       2        1.9
``small_grids``   pass    37,505       8        3.1
``sideband``      pass    18,329       3        1.4
``back_to_back``  pass    12,653       3        1.3
``config``        pass    19,754       4        1.7
``stalls``        pass    14,374       3        1.1
``resets``        pass    52,004       10       4.4
``reset_sweep``   pass    66,528       4        4.8
``ranks``         pass    27,449       6        2.3
``correlated``    pass    19,834       4        1.9
``apb``           pass    3,902        0        0.2
================  ======  ===========  =======  ======

The grids column counts the decisions that were checked. The workload run printed::

   FIGURE decision_cycles 2793
   FIGURE cycles 18845

so the decision latency is 2,793 cycles against the goal of 2,985. The snapshot transfer at a grid
start measured 24 ``clk`` cycles in ``reset_sweep``.

``test_model.py`` passes (29 tests).

Each kind of check was seen to fail once. Report beats failed on a vector file with one bit flipped,
and the RF command, report drop and link checks failed on copies of the RTL with one edit each (the
hysteresis candidate ignored, ``est_ready`` reopened before ``rf_valid``, ``est_ready`` kept high at a
grid start, the snapshot never returning, ``est_ready`` dropped in a failed grid, the RF command and
report buffer left out of ``rst_n``, and ``GRID_COUNT`` read one too high). ``test_model.py`` failed on
copies of the model with the reject count or the eligibility rule broken. The files were restored
afterwards.

The mutants check drew 30 mutants over all modules and 20 in control logic. The benches caught 25 of
the 30 and 17 of the 20, so the first bar (26 of 30) was missed by one. The five survivors were:

* the sign of a reciprocal's input, which is never negative because ``A`` is positive definite,
* a lost reset on a solver register that is always written before it is read,
* the test enable of a clock gate, which only matters with ``scan_en`` high,
* one slot decode of the solver schedule,
* one stage of the float adder's leading-one encoder, which the operands seen did not reach.

Two further grids aimed at the last one (graded correlation down to 2^-15 and a wide level range)
did not catch it either. The graded one was kept in ``correlated`` for its DR-5 coverage. The three
survivors in control logic are two clock-gate enables and one valid bit of a reciprocal pipeline.
The same figures came out again after the last change to the bench.

Gate-level runs, coverage and the scan shift simulation were not run, as no netlist was available.

The mutants were drawn again after the solver moved to its 16-slot schedule at ``GRAM_MULTS`` = 8
(commit a6403f6). Both levels then passed the bars. The survivors still want better tests:

* at the top: the zero flag of a reciprocal input stuck at 0, one bit of the solver's adder operand
  selection inverted, a lost reset on the converter's output register, one constant of the pair
  determinant's output index, and in control logic a reciprocal pipeline's enable and two clock-gate
  enables;
* at the partition: the determinant unit's output enable at slot 0, a lost reset of an SRAM
  wrapper's read flag, and three clock-gate enables of the code unit and a multiplier.

A clock-gate enable that only adds clock edges to a register whose value does not change cannot be
seen at the ports, so those survivors may need a test through scan or power rather than function.

After the third multiplier stage, the reciprocal's new stages and the reset copies the mutants were
drawn again. The partition passed: 1 survivor of 30 (an SRAM wrapper's
read flag, as before) and 3 of 20 in control logic (the Gram unit's pipeline reset copy stuck at 1,
which only keeps a clock gate shut during reset, and two survivors from before). The top missed both
bars, with 24 of 30 and 13 of 20 caught. Three survivors of the first group are old (the zero flag
of a reciprocal input, the converter's output reset, one constant of the determinant's leading-one
index), and three are new:

* the underflow bound of a multiplier's exponent check, which legal inputs never come near,
* the reset value of the ``est_addr`` pin register, which is never used before a write sets it,
* one bit of one full adder's majority term in a multiplier's adder tree, an error of 2^14 in the
  product that shows only when it carries across the truncation point at bit 23.

In control logic the new ones are the determinant unit's numerator enable stuck at 1 (the extra loads
are never converted), the reset value of the Gram unit's slot-2 decode (only read with a walk
active), and the MI map's data clock-gate enable, which an earlier draw had set aside and which this
one could not try because the design is too large. Only the adder-tree bit can change a port at
all, and the workload has not reached it, so the top's mutants check fails for now. A test aimed at
that multiplier bit is still wanted.

Mutants at the top
==================

After the merge of the flow and bench changes from the main line, the top's draw was run again on
the same RTL with::

   signoff run signoff/rae_top.toml --only design,bench,mutants

The draw did not move, so the 13 survivors were those above. Each was looked at for a test that
could catch it. One could be caught, and the lost-carry samples in ``resets`` (see Vector files)
were added for it. The other twelve cannot change a port of ``rae_top``, or cannot for any input
the ports accept, and they stay as listed misses. The sign-off tool replaces a survivor that a proof
shows to change no output, but on a design of this size it does not try, so these remain in the
figures.

=====  =================================  ===============  ==============================================
no.    mutant                             verdict          reason
=====  =================================  ===============  ==============================================
18     ``rae_solver_csa``, majority of    caught by        Lowers a product of multiplier 1 of partition
       adder 3 at level 1 of multiplier   ``resets``       7 by 2^14. The lost-carry samples make it cross
       1 in ``u_part_7``, ``x & z``                        the truncation point in a pivot that cancels,
       lost at bit 13                                      and the report of the grid differs.
1      ``rae_recip``, ``zero_c`` stuck    listed miss,     Reciprocal 1 takes in float mode the pivot
       at 0 (reciprocal 1, ``u_part_7``)  not reached      ``a2_22`` and the sums ``s13``, ``s24`` and
                                                           ``s04``, which are all positive. A zero needs
                                                           the pivot's subtraction to cancel exactly,
                                                           and we found no input that does it.
4      ``rae_solver_fmul``, underflow     listed miss,     Moves the flush bound from 2^-128 to 2^-120
       bound of ``low_carry`` at -120     no effect on     on multiplier 5 of ``u_part_2``. Of its float
       instead of -128                    the ports        products only ``q30_i`` (a square of a
                                                           cancelled term) can come near it, and
                                                           ``q30_i`` is then added to terms of about 1,
                                                           where a value of 2^-120 is lost either way.
19     ``rae_solver_det``, leading-one    listed miss,     Changes the result only for a numerator of
       index 46 read as 47                not reached      2^46 or more (2^30 in value). With 16-bit
       (``u_part_1``)                                      estimates the largest numerator is
                                                           2^46 - 2^14: g00 and g11 reach 2^23 only when
                                                           every component is -32768, and then the cross
                                                           term equals them.
16     ``rae_part``, reset value of       listed miss,     ``pin_est_addr`` is used only with
       ``pin_est_addr[7]`` set            equivalent       ``pin_est_valid``, which resets and releases
                                                           in the same cycle.
15     ``rae_solver_cvt``, reset of       listed miss,     The converter's output is always written by a
       ``y`` lost (``u_part_5``)          equivalent       conversion of the current sample before it is
                                                           read. A reset also clears ``mag_1``, so ``y``
                                                           is zero one cycle later in any case.
101    ``rae_solver_frame16``, reset of   listed miss,     A lost reset of an input register, which
       ``g00_q[1]`` lost (``u_part_3``)   equivalent       every sample loads with ``in_valid`` before
                                                           any unit reads it.
98     ``rae_hyp_accum``, clock gate of   listed miss,     The sum is cleared at every walk start, and
       sum 2 without ``~rst_n``           equivalent       it is read out only after a walk.
       (``u_part_2``)
100    ``rae_gram``, reset value of       listed miss,     The value shows for one cycle after reset,
       ``at_two`` set (``u_part_2``)      equivalent       when the walk is not active yet, and the
                                                           output registers load only with the walk
                                                           active.
102    ``rae_gram``, ``active`` stuck at  listed miss,     Sum 7 may load while no walk runs. The first
       1 in the load of sum 7             equivalent       write of every sample starts the sum afresh,
       (``u_part_2``)                                      and the output registers load only with the
                                                           walk active.
96     ``rae_solver_det``, ``num_en``     listed miss,     ``num`` loads in slots 1 to 4 and while idle
       stuck at 1 (``u_part_2``)          equivalent       as well. Those values are replaced at slot 5
                                                           before the next conversion reads them.
91     ``rae_mi_map``, data clock-gate    listed miss,     The data registers load in every cycle. Their
       enable stuck at 1 (``u_part_7``)   equivalent       values are used only with the valid flags,
                                                           which are not gated, and at those cycles they
                                                           are the same as with the gate.
95     ``rae_recip``, ``~rst_n``          listed miss,     The pipeline of reciprocal 1 runs while the
       inverted in ``run_en``             equivalent       solver is idle, and is not reset during
       (``u_part_7``)                                      reset. ``y`` still loads only on ``advance``,
                                                           and what is in flight at a walk's first frame
                                                           belongs to no sample, in both designs.
=====  =================================  ===============  ==============================================

The arguments for the equivalent mutants are by reading the RTL, not by proof. The numerator bound
of no. 19 was checked by a search over every pair of port estimates whose components lie within
three codes of full scale, which is where the largest numerators lie.

Results before and after the new samples, on the same draw:

==========================  =======================  =======================
draw                        before                   after
==========================  =======================  =======================
all modules (bar 26 of 30)  24 caught, 80%           25 caught, 83.3%
control (bar 14 of 20)      13 caught, 65%           13 caught, 65%
bench runs, summed time     35.6 s                   30.1 s
==========================  =======================  =======================

The bench stays at eleven runs, and the samples replace drawn ones, so no run is longer. The summed
times are the sign-off tool's figure for the RTL runs, taken on a shared machine, and they vary by a
few seconds from run to run. Both bars are still missed, by one mutant each, and the top's mutants
check fails. All seven survivors in control logic are equivalent at the ports (if the arguments
above hold), so no test of the ports can meet the control bar on this draw.

The lost-carry samples were seen to catch a planted fault (``lost_carry_tree`` in the table of
planted faults under Coverage). With the vectors as they were before, all eleven runs pass with
that fault in place.

After the reset change
----------------------

Once the datapath registers lost their reset (commit 2c6d360), the draw was run again with the
status checks after each reset in place::

   signoff run signoff/rae_top.toml --only mutants -j 4

The draw moved where reset terms were removed. Two of the old control survivors (the determinant's
numerator enable and the reset of ``g00_q[1]``) and two of the first group (the converter's
output reset and the reset value of ``pin_est_addr[7]``) are no longer drawn.

==========================  ======================  ======================
draw                        before (0afa433)        after (2c6d360)
==========================  ======================  ======================
all modules (bar 26 of 30)  25 caught               25 caught
control (bar 14 of 20)      13 caught               15 caught, passes
==========================  ======================  ======================

The control bar is now met. The first bar is still missed by one. Two survivors are new:

=====  ===================================  ================================================
no.    mutant                               verdict
=====  ===================================  ================================================
18     ``rae_solver_cvt``, ``mag_1 == 0``   Not reached. The converter of ``u_part_5`` then
       read with bit 15 inverted            gives zero for a magnitude of exactly 0x8000
       (``u_part_5``)                       (128.0 in Q8) and a zero mantissa at exponent -8
                                            for a true zero. A full-set entry of exactly
                                            2^15 in Q8 would catch it, for example a sample
                                            of partition 5 with ``h(0,0)`` = ``h(0,1)`` =
                                            4096 and every other component 0, which makes
                                            ``re(g10)`` exactly 0x8000. Caught now, see
                                            Power-of-two samples below.
25     ``rae_est_fanout``, tap 2 loads in   Listed miss. Tap 2's address, port and data
       every cycle (``strip_valid[6]``      registers load without a word for partition 6.
       stuck at 1)                          The valid flags are separate registers, so the
                                            extra loads are not used. The fan-out part of
                                            this is now proved, see Proofs below.
=====  ===================================  ================================================

The other eight survivors are the same as in the table above (nos. 1, 4, 19, 91, 95, 98, 100 and
102 there, renumbered 0, 3, 16, 91, 95, 97, 99 and 100 in this draw).

Power-of-two samples
--------------------

Survivor 18 needs a converter input whose magnitude is exactly 2^15 (128.0 in Q8). Such a value
has a single bit set, which is a corner of the converter's zero test and normalisation, and drawn
channels never give one. The ``resets`` grid that starts during ``presetn`` now carries four
hand-made samples at addresses 100 to 103 of every partition, beside the lost-carry samples. Every
component not listed is zero.

=======  =====================================  ===========================================
address  components                             converter input
=======  =====================================  ===========================================
100      ``h(0,0)`` = 4096, ``h(0,1)`` = 4096   ``re(g10)`` = 0x8000
101      ``h(0,0)`` = 4096, ``h(0,1)`` = -4096  ``re(g10)`` = -0x8000, through the negation
102      ``h(0,0)`` = 4096, ``h(0,1)`` = 4096j  ``im(g10)`` = 0x8000
103      ``h(1,0)`` = 4096, ``h(0,1)`` = 4080   ``g11`` = 0x7F00, so ``1 + g11`` = 0x8000
=======  =====================================  ===========================================

In the first one, 4096 x 4096 = 2^24 and the Gram unit's shift by 9 leaves 2^15. The generator
stops if a sample no longer changes a code when the converter takes a magnitude of 2^15 as zero.
The grid keeps its length, so the run takes exactly as many cycles as before.

With mutant 18 applied to ``u_part_5`` alone, in a copy of the RTL, ``resets`` fails from zeros
and from ones with::

   report 5 beat 14: d83a6c1d003a6c1d last 0, expected d83a4d73003a4d73 last 0

Beat 14 is hypothesis 13 (full set, rank 2), whose total rises because ``re(g10)`` was lost. The
unchanged RTL passes all eleven runs of the sign-off bench check.

Proofs
------

``tests/formal/prove.sh`` takes a work folder and proves mutants with SymbiYosys. For each, it
copies the module, changes the one line and renames the copy, and a miter checks that the original
and the copy give the same outputs from the first ``clk`` edge that takes ``rst_n``, for any inputs
and any power-up state. The engine is ``abc pdr``, which gives an unbounded proof. The kit's clock
gate is modelled with its latch (``multiclock on``), and the inputs change only after a rising edge
of ``clk``, as they do in the design. ``scan_en`` is left free.

=====  ===================  =====================================  ======
no.    miter                outputs compared                       result
=====  ===================  =====================================  ======
25     ``fanout_tap_load``  every output of ``rae_est_fanout``,    proved
                            a tap's word only while one of its
                            valid bits is high
91     ``map_data_gate``    ``rae_mi_map`` with ``rae_hyp_accum``  failed, now
                                                                   proved (see below)
                            behind it, every output that leaves
                            the pair in ``rae_part``
=====  ===================  =====================================  ======

The proof of no. 25 stops at the fan-out. To reach the ports of ``rae_top`` we also rely on reading
``rae_part``, which registers ``est_addr``, ``est_port`` and ``est_data`` without a condition and
passes them only to ``rae_grid_store``. There they select the SRAM address and give the write
enable and data, all only while ``est_valid`` is high. A copy of the miter that compares a tap's
word in every cycle fails, and one whose tap 2 never loads fails too, so the miter is not vacuous.

The miter of no. 91 fails. ``abc pdr`` gives a trace of four time steps in which
``readout_value`` differs just after the first reset edge. The trace has not been analysed yet, so
we cannot say whether it is a real difference or comes from the miter's start (the clock-gate
latches power up in any state, and the x of the code select past step 8 is a free value in each
copy). Until it is, no. 91 stays equivalent by reading only. The trace has since been analysed and
the miter reworked, and no. 91 is now proved (see Survivors of the last draw).

The other survivors were not proved, for these reasons:

* 0, 3 and 16 differ at their own module's ports. Whether they can reach an output depends on the
  values that the Gram unit and the solver's float path give for every legal estimate (an exact
  zero into reciprocal 1, a product near 2^-120, a numerator of 2^46 or more). A bit-level proof
  through the multipliers is far beyond what SAT or PDR can do, so none was tried.
* 95 makes the pipeline of reciprocal 1 shift in every cycle out of reset. The outputs match only
  because of how the 16-slot schedule drives ``advance``, ``go`` and ``x``, so a miter would need
  the solver core, which is too large.
* 97 depends on ``rae_top`` never asking for a readout of the sums between a reset and the next
  walk start. The miter would need the top's grid control as well as the partition, and was not
  written.
* 99 and 100 sit in ``rae_gram``. Its outputs differ while no walk is active, and the miter would
  need the Gram unit's multipliers in both copies. It was not written.

Results
-------

The draw was run again with the new samples on the same RTL (2c6d360)::

   signoff run signoff/rae_top.toml --only mutants -j 4

It drew one mutant differently. The old no. 18 was not drawn, and its place went to the
converter's ``~plus_one`` stuck at 1 in the sign of ``u_part_7``, which survived. The rest of the
draw is the same. That mutant takes the sign from bit 25 of ``x`` for a diagonal entry as well.
The operand select of ``rae_solver_frame16`` feeds every diagonal entry in as ``{1'b0, fd_q[k]}``,
so that bit is 0 whenever ``plus_one`` is set, and we believe the mutant equivalent. This is by
reading, not by proof. A proof has since been added (see Survivors of the last draw).

==========================  ======================  ======================
draw                        before                  after
==========================  ======================  ======================
all modules (bar 26 of 30)  25 caught, 83.3%        25 caught, 83.3%
control (bar 14 of 20)      15 caught, 75%, passes  15 caught, 75%, passes
==========================  ======================  ======================

The old no. 18 was also run in the bench that the earlier draw compiled, with the new vectors.
``resets`` fails on it with the message above and passes with no mutant on. So the new samples
catch it, but the draw no longer holds it, and the first bar is still missed by one. The sign-off
tool does not count the proof above either, since it does not try proofs on a design of this size.

Survivors of the last draw
--------------------------

The draw was run again on the RTL of 2c6d360, with the bench and vectors of 2e09d09 (its logs in a
folder of its own)::

   signoff run signoff/rae_top.toml --only mutants -j 3

It took 622 s, and its survivors are those of the draw under Results above.

==========================  ======================
draw                        caught
==========================  ======================
all modules (bar 26 of 30)  25 caught, 83.3%
control (bar 14 of 20)      15 caught, 75%, passes
==========================  ======================

The survivors are nos. 0, 3, 16, 18 and 25 in the first group and 91, 95, 97, 99 and 100 in
control logic. Only a survivor of the first group can lift the first bar, so each of those five was
looked at again for a test through the ports of ``rae_top``. None was found:

=====  ==================================  ==============================================
no.    mutant                              finding
=====  ==================================  ==============================================
0      ``rae_recip``, ``zero_c`` stuck at  Reciprocal 1 of the 16-slot frame takes in float
       0 (reciprocal 1, ``u_part_7``)      mode only ``a2_22``, ``s13``, ``s24`` and
                                           ``s04``. These are a pivot of I + G and
                                           entries of its inverse's diagonal, all positive
                                           and far from the flush bound, so no zero reaches
                                           it. By reading.
3      ``rae_solver_fmul``, underflow      Multiplier 5 makes in float mode ``q30_i``,
       bound at -120 (multiplier 5,        ``w30_ri``, ``w20_ii`` and ``a2_33_ii``. Each
       ``u_part_2``)                       ends, through squares, in ``s03``, ``s04`` or
                                           ``a2_33``, which are at least about 2^-17 (1 for
                                           ``a2_33``). A term below 2^-120 is shifted out
                                           of the adder's 27 bits there, or is squared
                                           below 2^-128 first, flushed or not. By reading.
16     ``rae_solver_det``, leading-one     A numerator of 2^46 needs g00 at least
       index 46 read as 47 (``u_part_1``)  2^23 - 255 and g11 at least 2^23 - 256 (or the
                                           other way round), so every component of one
                                           port is -32768 or +-32767 and every component of
                                           the other lies within two codes of full scale.
                                           All 50,625 such pairs, each both ways
                                           round, give at most 2^46 - 2^14 through the
                                           partition model's Gram arithmetic, so bit 46
                                           is never set. By an exhaustive search
                                           (``tests/formal/det_numerator_bound.py``), not
                                           by a proof of the RTL.
18     ``rae_solver_cvt``, ``~plus_one``   Proved (``cvt_plus_sign``, below).
       stuck at 1 in the sign
       (``u_part_7``)
25     ``rae_est_fanout``, tap 2 loads in  Proved up to the fan-out (``fanout_tap_load``,
       every cycle                         see Proofs), by reading beyond it.
=====  ==================================  ==============================================

If the readings of nos. 0 and 3 hold, no test of the ports can meet the first bar on this draw. It
is missed by one, and the top's mutants check fails. The sign-off of top-final-12 drew the same 30
and caught the same 25. The three proofs run together as ``make prove`` (``tests/formal/prove.sh``),
which CI runs as well. The bench and vectors were left as they were.
On them the sign-off bench check passes 15 of 15 items, with 13.3 s of RTL runs summed against
the 40 s allowed, on a machine shared with a detailed route::

   signoff run signoff/rae_top.toml --only design,bench -j 1

The sign-off tool does not count the proofs below, as it does not try proofs on a design of this
size. Of the control survivors only no. 91 was taken up again. Nos. 95, 97, 99 and 100 stay
equivalent by reading (see Mutants at the top and Proofs above).

The trace of the failing miter of no. 91 was read. In its first cycle after the edge that takes
``rst_n``, ``scan_en`` is high. That opens every clock gate, so the 16 sums load the sum of
themselves and the unreset ``even_value``, with no valid value. The two copies' ``even_value``
differ there (each powers up in its own state, and the mutant's loads in the reset cycle through
the open gate), so the sums and ``readout_value`` differ one cycle later. Both copies load the
sums in this way, and the difference comes only from ``scan_en`` being high in functional
operation. The specification (section Scan and test) has two modes: ``func``, where ``scan_en``
is 0, and ``shift``, where every flip-flop is a scan flop and the functional outputs mean
nothing. The sign-off tool sets aside a survivor
that shows only when a clock gate's test pin rises, for the same reason. The free latch state and
the free x past step 8 play no part in the trace.

The miter now holds ``scan_en`` at 0 from the edge that takes ``rst_n``. Before that edge it is
free, so any state that a scan load leaves is covered as a power-up state. Nothing else is
constrained. Two further changes made the proof go through:

* ``abc pdr`` did not decide the constrained miter. It was stopped after 53 minutes at frame 31,
  and a run with signal correspondence before it after 17 minutes. The miter now names the
  invariants that make it inductive, and the engine is ``smtbmc yices`` (k-induction, depth 4).
  The invariants are asserted, so they are proved with the outputs: the control registers, the
  16 sums and the readout state are equal in both copies, the step never passes 8, and the codes,
  the table values and ``even_value`` and ``odd_value`` are equal whenever the flag that
  qualifies each is set.
* The miter is read with the ``slang`` frontend, which allows those names across the hierarchy.
  The inputs now pass through ``clk`` flip-flops in the miter, as they do in ``rae_part``, so they
  change only at a rising edge, and the clock itself is free. The MI table is mapped to logic,
  since an induction step would take the contents of a ROM as free state.

The check ``cvt_plus_sign`` covers no. 18. The mutant changes only the next value of ``sign_1``,
from ``~plus_one & x[25]`` to ``x[25]``. The two differ only in a cycle where the frame gives the
converter ``plus_one`` and bit 25 together. The check asserts that no state and no input of
``rae_solver_frame16`` does that, so the register loads the same value in every cycle and the
mutant matches the original from any start that both share.

``tests/formal/prove.sh`` gives, in 51 s in all::

   fanout_tap_load: proved
   map_data_gate: proved
   cvt_plus_sign: proved

The new and reworked checks were seen to fail on bad inputs, the proofs in copies of the work
folder:

=================  ====================================  =====================================
check              change                                result
=================  ====================================  =====================================
``map_data_gate``  ``scan_en`` left free                 fails at step 3, on the invariant that
                                                         the sums are equal, with ``scan_en``
                                                         high after the reset (as above)
``map_data_gate``  the copy's data gate enabled by       ``readout_value`` differs at step 9
                   ``lookup_valid`` alone, invariants    (bounded run of 40 steps)
                   left out
``map_data_gate``  the copy's data gate enabled by       the induction fails on an invariant.
                   ``lookup_valid`` or by ``busy``       The bounded run for ``busy`` was
                   alone                                 stopped at step 12 after 5 minutes.
``cvt_plus_sign``  the A1 row of the converter's         fails
                   operand select with bit 25 taken
                   from ``fd_q[1][24]``
numerator search   the limit lowered to 2^46 - 2^14      fails (the search takes 1 s)
=================  ====================================  =====================================

Draw of the twelfth pass
------------------------

The top's mutant check was run again on commit 5dac57d (RTL of 2c6d360, bench and vectors
unchanged), first by CI and then as run top-mut-15::

   signoff run signoff/rae_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/top_mut

Both caught 26 of 30 (``runs/top-mut-15_signoff.txt``) and failed only because the pending row
for the top's mutants still stood. Their draw differs from the one above in one mutant: no. 18 is
``rae_solver_cvt.sv:80``, bit 15 of ``mag_1`` inverted in ``mag_1 == 26'd0`` (``u_part_5``), which
the test ``resets`` catches. That is also the no. 18 of top-final-9's draw. The draws of
top-final-11 to top-final-14 had ``'~plus_one'`` stuck at 1 in line 45 of the same file in its
place, which survives and which ``cvt_plus_sign`` proves equivalent.

The check was then run seven times more with ``--only mutants`` (or ``lock,mutants``), in copies
of the work tree, while the partition's flow ran beside them, and once more by CI's script in a
clean clone of a later commit. No. 18 was the only mutant that moved:

===================================================  =========  ==============================
tree                                                 no. 18     first bar
===================================================  =========  ==============================
5dac57d (CI, and run top-mut-15)                     line 80    26 of 30, passes
5dac57d, a clean copy, twice at once                 line 45    25 of 30, fails (both)
5dac57d without the mutants row (twice)              line 45    25 of 30, fails (both)
5dac57d with the mutants row's text changed          line 45    25 of 30, fails
5dac57d with the specification edited                line 80    26 of 30, passes
5dac57d with the utilization row removed             line 80    26 of 30, passes
2f89cb7 (sign-off of top-final-14, same pending)     line 45    25 of 30, fails
7060df1, CI's script in a clean clone, no row        line 80    26 of 30, passes
===================================================  =========  ==============================

The same tree gave both draws, so the draw is not a function of the sources alone on a design of
this size, whatever the help text says of each expression's own text. (One of the two runs
without the row also carried the other edits of this pass.) Runs on a quieter machine
gave line 80 more often, but too few runs were made to tie it to load, and the cause was not
traced. The control draw (15 of 20) did not move.

The pending row was removed, as the tool asks when nothing fails under it, and the first bar is
met or missed by this one mutant from run to run. This is a listed weakness: a run that draws line
45 fails the top's mutants check, since the tool does not count ``cvt_plus_sign``, and the
survivors 0, 3, 16 and 25 stay as in the table above. The proofs stay in ``make prove`` and in CI.

Draw of the thirteenth pass
---------------------------

CI's run of a3dc5b2, the commit that followed the removal of the row, drew line 45 for no. 18 and
failed the top's mutants check with 25 of 30 caught. Its survivors were nos. 0, 3, 16, 18 and 25,
as in the table of Survivors of the last draw. The same commit had passed in a clean clone on this
machine (line 80).

Five more runs of the top's check were started on one tree (commit a3dc5b2) and stopped once the
mutated netlist was written, which is enough to read the draw. The draw was read from the gate that
mutant 18 enables in ``mutants/mutated.v``: an exclusive-or with bit 15 of the converter's
magnitude for line 80, an or into the sign term for line 45. Four of the five drew line 45, and one
drew line 80. Each run was given a different ``PYTHONHASHSEED``, but the sign-off command starts its
interpreter in isolated mode, which ignores that variable (seen in the process list), so the seeds
had no effect and the five runs are five draws of one tree. The cause inside the tool was not
traced, since the tool is not the project's to read or test.

The draw does not depend on the sources alone, against the help text, and in the draw that fails
the one mutant between the bar and the count is one that ``cvt_plus_sign`` proves equivalent and
the tool does not try to prove on a design of this size. The item now has a row in
``signoff/pending`` whose reason starts with 'tool:', and ``make prove`` stands in for it. A trial
row on an item that passes (the partition's design group, in a scratch copy of the tree) gave
PASS with the note "nothing fails under the pending row ... remove the row if its fault is
mended", so a run that draws line 80 passes under the row and one that draws line 45 is open.
No test of the ports is known that catches nos. 0, 3, 16 or 25, so the bar is met only on the
draws that leave line 45 out. This stays a listed weakness.

Views and timing excerpts
=========================

``scripts/compare_views.py`` compares the top timed on the partition's Liberty views with flat
timing, mode by mode and corner by corner (``make view-timing``). It was seen to fail on a missing
summary and on a pair of summaries whose hold slack differs by 8 ps. It has not yet run on routed
layouts, since ``make view-timing`` needs the views in ``build/views`` and both levels' flat run.
``scripts/timing_excerpt.py`` writes the run excerpts under runs/ from a sign-off run's reports and
its printed output. It fails on a missing report, a path without a slack line, and printed output
without the slack, electrical and clock lines (seen on a five-line copy of a run's output).

Layout scripts of the eighth pass
=================================

``scripts/gds_unique_vias.py`` writes the partition's GDS for the top's merge with its via cells
renamed. ``tests/run_check_cases.sh`` runs it on four bad inputs, written at test time by
``tests/cases/gds/gen_gds_cases.py``, and on one good one: two top cells, no via cell, a new name
that is already taken and a missing file each fail with their own message, and the good layout
passes with both of its via cells renamed. On part-final-8's GDS it renamed 13 via cells. In the
top's GDS of top-final-9, merged from the renamed copy, ``VIA_VIA45_1_2_58_58`` holds its own four
shapes and not the partition's M4 pad of 120 by 96 nm, where top-final-8's held eight (found by
listing the shapes of every via cell in the partition's and the top's GDS).

The ECO's new steps report what they find and what they change, each in the ECO's log:
``flow/eco_clock_sinks.tcl`` (clock pins over 75 ps of slew at SS), ``flow/rae_top/port_balance.tcl``
(port registers by chain group, with their spread from the mean) and
``flow/rae_top/reset_drive.tcl`` (the slew at each partition's ``rst_n`` before its buffer). Each
was run first on a copy of a routed database in a session that wrote nothing (the first two in
report-only mode), and its figures were compared with the timer's own reports of the same pins.
None of them is a check, and none has a bad-input case.

Scripts of the thirteenth pass
==============================

``scripts/free_nets.py`` writes ``flow/rae_part/free_nets.txt``, the pairs of nets that a routing
check names, for the partition's last clean-up. It is a generator, not a check. It stops on a line
that does not parse and on a file with no violation; it was seen to stop on a file whose one line
read ``garbage line``. ``flow/eco_clean.tcl`` stops when the file is missing, when a line is not a
pair of nets, or when a net is not in the database; the last stopped its first run on
part-final-15e, since the database escapes the brackets of bus bits and the slashes of flat names
such as the clock tree's, and the step now compares names with the escapes taken out. The branch
of ``flow/eco.tcl`` that skips the route when the repair changed nothing was added after it was
needed on top-final-15c and has not run.

Own checks of the ninth pass
============================

Two items of the top cannot be judged by sign-off as the design stands, and each has a check of its
own in their place (README, section Open):

* ``scripts/drc_nested_blackbox.py`` reads the marker file of sign-off's top DRC run and the
  outlines of the 32 SRAMs in top coordinates (its ``boxes`` step, from the top's and the
  partition's routed databases), and fails if any marker of the rules named (M4.W.3) lies outside
  every SRAM outline, if a line of either file does not parse, or if no marker of the rules is
  found. ``tests/run_check_cases.sh`` runs it on hand-written files in ``tests/cases/drc``: a
  marker between two outlines, one across an outline's edge, a line with two coordinates, a file
  with no marker of the rule, an empty outline file and a missing file each fail, and two markers
  inside pass. On top-final-9's markers it read 16,351 of 16,351 M4.W.3 markers inside the SRAM
  outlines.
* ``scripts/gds_same_shapes.py`` compares two GDS files layer by layer, flattened, by XOR, whatever
  their cells are named, and fails on any area left, a layer drawn in one file only, a different
  top cell, more than one top cell or an unreadable file. The partition's GDS stage runs it on the
  copy with renamed vias against ``6_final.gds``. Its cases are written at test time by
  ``tests/cases/gds/gen_gds_cases.py``: a via moved by 24 nm, a shape on a layer of its own, two
  top cells and a missing file each fail, and the same layout with renamed via cells passes. On
  part-final-8 it compared 30 layers in 67 s, with no difference.

``flow/eco_slew.tcl`` is a step of the final stage, not a check: it reports the pins over its target
and each split, and its results are judged by sign-off's electrical, slack and routing checks.

Known weaknesses
================

These were found while the checks were written or run, and are open:

* The bench's summed run time was 39 s in a CI dry run on a loaded machine, against the 40 s that
  the sign-off bench check allows. A busier machine can fail it.
* The scan flush checks each chain's length and polarity, not the order of the flops in it, and it
  is two-state, so an open scan input reads as 0 (still caught as a stuck chain). The top's port
  mapping (ports 4p to 4p + 3 on ``u_part_p``) is assumed, not traced. Only ``ICGx1`` of the
  hand-written clock-gate models has been exercised.
* Flat timing counts a parasitics problem only where the SPEF reader warns about it, and relies on
  the SDC to propagate the clocks (the copy that ``--reference-run`` writes propagates them at its
  end). With ``--reference-run`` the port delays count from the reference registers that sign-off's
  run of the top chose at the same mode and corner, read from that run's effective constraints; the
  flat check then depends on that run, and fails without it. Timed flat with ``at_mean_arrival``
  itself, the reference fell on a partition register whose clock arrives before the top's own
  registers (part-final-10 with top-final-11), and the output ``rf_rank_cap[2]`` read -21.64 ps of
  setup at SS, where the top's sign-off read +79.09 ps; with the reference of that sign-off run,
  functional SS read only the reset path (-16.31 ps) and both shift corners passed.
* The port-skew script takes the late arrival, not the midpoint of early and late, and finds the
  tree by its buffers' names (``clkbuf_*``).
* The IR split feeds each partition's current in at its pins, so the SRAM bands' density inside the
  partitions is not modelled at the top. It takes the walk's activity from sign-off's power check,
  but counts each SRAM at 4 mW only and uses placement parasitics, so it reads below sign-off.
* The scan enable's tree is built by halving its loads; its delay has been read only at placement,
  not on a routed partition.
* The arguments for the top's equivalent mutants are by reading the RTL, except for nos. 18 and
  91, which are proved, and no. 25, which has a proof up to the fan-out (see Survivors of the last
  draw). No. 16 rests on an exhaustive search of the estimates, and nos. 0 and 3 on reading the
  solver's value ranges. If those readings hold, no test of the ports can catch a survivor of
  the first group on the current draw, and the top's first mutants bar (26 of 30) stays missed by
  one.
* The proof of no. 91 holds ``scan_en`` at 0 after the reset. It says nothing about the functional
  outputs while ``scan_en`` is high.
* The bench runs in Verilator, which has no X, so its ``$isunknown`` checks never fire there. A
  missing reset is found only where a value check sees the wrong value, which depends on the start
  value (zeros in the bench check, ones in the mutants check).
* The status reads after a reset assume that the run decides and rejects no grid until the last
  read is done, which is at least 20 ``pclk`` cycles after the release and later when the run
  holds the bus. The current runs keep to this, but a change to a run's order can break it.
