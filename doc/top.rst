=====================
Top microarchitecture
=====================

``rae_top`` takes the estimate words from the link, checks them against the grid order and writes
each one into the partition that owns its sample. When a grid is complete it starts the walk in all
eight partitions, reads their sums back in lock step, adds them, maps the totals to throughput and
makes the decision. The RF command leaves as soon as the hysteresis filter has run, and the report
follows on its own link. The behaviour at the ports is that of the specification and the interface
document. This page describes how the top gets there.

Units
=====

=================  ====================  ========================================================
unit               module                contents
=================  ====================  ========================================================
ingress            ``rae_est_ingress``   hold register for one word, grid state, place counters,
                                         sideband check, ``est_ready``
fan-out            ``rae_est_fanout``    one register stage in the strip, one per column tap
grid control       ``rae_grid_ctrl``     walk start, ``walk_done`` collection, ``sum_read``,
                                         ``GRID_COUNT``, ``REJECT_COUNT``, ``DROP_COUNT``
reduction          ``rae_reduce``        column pairs, halves, 27-bit total
throughput map     ``rae_tput_map``      one sliced multiplier, saturation, eligibility mask
decision           ``rae_decide``        running bests, margin rule, hysteresis filter, RF command
report             ``rae_report``        staging register, send buffer, drop
registers          ``rae_apb_regs``      APB decode, staging and active sets
crossings          ``rae_cfg_cdc``       snapshot and status handshakes
wrappers           ``rae_reset_sync``,   reset synchronizers, two-flop synchronizer, kit clock
                   ``rae_sync``,         gate
                   ``rae_clock_gate``
=================  ====================  ========================================================

Clock gates sit on the ingress hold register, the strip stage, each column tap, the report's
staging register and send buffer, and the three wide status registers of the crossing, 11 in all.
The ingress hold register, the strip stage, the column taps and the staging register hold data only
and have no reset, so their gates open on the load alone. The send buffer's gate and the three gates
of the crossing include the inverted reset in their enables, so that ``rpt_data`` and the status
registers behind them still see their synchronous reset.

Estimate path
=============

The ingress decides ``est_ready`` from the word in its own handshake cycle. A word is compared with
the sideband that the grid order expects next, ``{last, carrier, port, sample}``, which comes from
running counters: the sample, the port, the carrier and the sample within the carrier, and the
partition and local address. The counters step once per accepted word and reset at a grid start,
so no divider is needed. For example, with two carriers and three ports the word after sample 545,
port 2, is expected as sample 546, port 0, carrier 1, and is written to partition 2 at address 136.

The grid state has six values:

========  ==========  ==============================================================
state     ready       leaves on
========  ==========  ==============================================================
BOOT      low         the first snapshot after ``rst_n``
IDLE      high        any word: a grid start, or a stray word that begins a failed grid
SNAP      low         the grid's snapshot, which releases the held first word
RECV      high        a grid start, a mismatch, or the matching last word
FAIL      high        a grid start or any word with ``last``
DONE      low         ``rf_valid`` of the grid
========  ==========  ==============================================================

The first word of a grid waits in the hold register while the snapshot crosses, and is then
checked and released to the fan-out. Its sample and port are zero by definition, so only its carrier
and ``last`` bits can be wrong, and neither depends on the configuration. The next expected place is
computed from the new snapshot when the word is released.

The check from the pins is an equality over the 16 sideband bits and a few gates, so the link input
(500 ps input delay) has its own cycle. ``est_ready`` comes straight from a flop.

The fan-out decodes the partition into eight write enables in the strip stage. Each column tap then
drives u_part_c (north row) and u_part_(c+4) (south row). The walk start, the partitions'
``cfg_samples`` and ``cfg_ports`` travel through the same two stages. The walk start leaves grid
control one cycle behind the last word, so it reaches every partition one cycle after that word.

Readout and decision
====================

``sum_read`` goes to all eight partitions in the cycle after the last ``walk_done`` has been
registered. The reduction takes the framing of partition 0 and asserts that the other seven answer
in the same cycles. It adds the facing pair of each column in the channel, then the two halves, then
the total.

The throughput map multiplies one total a cycle. We cut the 27-bit total into slices of 7, 7, 7 and
6 bits, form the four 16-bit slice products in the first stage, add them in pairs in the second and
shift and add in the third. The eight fraction bits of the lowest product are dropped in the second
stage, since no other term reaches below bit 8. The fourth stage saturates at 2^32 - 1 and forces the
total and the throughput of an ineligible hypothesis to zero. The scale is copied into a local
register, because it changes only between grids and its long wire would otherwise sit in the
multiplier's cycle.

The decision keeps the best pair and the best full set as the throughputs pass in hypothesis order.
A new value replaces the best on a higher throughput, or on an equal one at a lower rank. Hypotheses
0 and 12 are rank 1, and therefore always eligible, so they open each search. The best pair is settled
four beats before the last one, so its sum with ``MARGIN`` (33 bits) is formed ahead, and the last
beat needs only the compare. The filter then sets ``rf_valid``, ``rf_branch_en`` and ``rf_rank_cap``
in one register stage. A count compares with ``>=`` against ``HYST_COUNT`` (0 taken as 1), so a
lowered setting takes effect at the next grid with the same winner. The count never exceeds 14.

The report's per-hypothesis fields are shifted into the staging register as they stream past. In
the cycle of ``rf_valid`` the header and the staging register are copied into the send buffer, and the
first beat is offered in the next cycle. The send buffer moves one slot towards the output register
on every accepted beat, so ``rpt_data`` comes straight from a flop. A decision that finds the buffer
busy, including in the cycle of the last beat's handshake, is dropped and counted.

Configuration and status crossing
=================================

Both crossings are four-phase level handshakes, with each level through ``rae_sync``. A reset on
either side can only drop a level, so the two sides never end up out of phase.

Snapshot. The ``clk`` side keeps a pending flag, set when its own reset ends and at every grid start.
It raises ``config_request`` when the flag is set and its acknowledge synchronizer reads low. The
``pclk`` side copies the active set into its hold register and raises ``config_ack``. The ``clk``
side takes the hold register when it sees the acknowledge and drops the request. The ``pclk`` side
drops its acknowledge when it sees the request fall.

After its own reset the ``clk`` side raises no request, for either crossing, for 48 cycles (60 ns).
A request that the reset dropped can still be in the ``pclk`` synchronizer, and its acknowledge can
still come, up to about 43 ns after the reset. A new request raised before then meets that
acknowledge, and the handshake goes on with two requests in flight, answering each one a request
late at twice the normal rate. The unit bench showed exactly that with a wait of three cycles,
after a ``rst_n`` 28 cycles into a snapshot transfer. After 48 cycles the ``pclk`` side has seen
the request low and dropped any acknowledge, and the acknowledge synchronizer shows it.

==========================================  ==================================================
reset during a snapshot                     result
==========================================  ==================================================
``rst_n``, request not yet seen             the request falls; a new one is raised 48 cycles
                                            after the reset, once the acknowledge reads low
``rst_n``, acknowledge already high         the acknowledge falls within the 48 cycles, or holds
                                            the new request back until it does, so it is never
                                            taken as an answer
``presetn``, at any point                   the acknowledge clears and the hold register takes
                                            the reset values; the request is then answered
                                            with the reset values
==========================================  ==================================================

The ``clk`` side takes the hold register within three ``clk`` cycles of the acknowledge, well inside
one ``pclk`` period, so a ``presetn`` that clears the hold register cannot meet that capture. A grid
start waits between 22 and 47 cycles for its snapshot in the unit bench, including a grid start in
the first cycle after the previous snapshot returned.

Status. The ``clk`` side loads ``DECISION`` and the three counts (116 bits) into a hold register and
raises ``status_request``. It loads the hold register again only after the acknowledge has risen
and fallen. The ``pclk`` side samples the hold register once, compares the sample with the register
one ``pclk`` cycle later, and keeps the sample only if it is still equal. We need that check because
``rst_n`` clears the hold register at a time that the ``pclk`` side cannot know, possibly in the cycle
of the sample, and a kept sample must be one coherent copy. A copy during ``rst_n`` is therefore
either the last one from before the reset or the cleared state. Away from resets the loop took
60 ns (six ``pclk`` cycles) in the unit bench, and no copy was more than 108 ns (11 ``pclk`` cycles)
older than its replacement.

Resets
======

Only the first flop of ``rae_reset_sync`` samples the raw pin, and the second flop samples the
first. The synchronized reset therefore falls after the second clock edge with the pin low and rises
after the second edge with the pin high. A pin that changes inside the first flop's setup and hold
window gets a full cycle to settle before the domain sees it, on entry as on release. Every ``clk``
register of the top that takes the synchronized reset is cleared at the third edge after the pin
falls. A beat that moves at one of the first three edges is delivered (report link) or lost with the
grid (estimate link). After the third edge ``est_ready``, ``rpt_valid`` and ``rf_valid`` are low and
the RF command is 1111 at rank 4. ``test_mode`` passes the pin straight through, and the registers
are then cleared at the first edge. The partitions take the synchronized ``clk`` reset, and their
logic is cleared two edges after the top's (partition microarchitecture, section Resets).

``pready`` is the synchronized ``presetn`` itself, so an APB access waits while the registers are in
reset and completes once they are out of it. It reads 1 at the first two ``pclk`` edges after
``presetn`` falls and 0 from the third on, so a transfer can complete at the first two edges at
most. The registers are cleared at the third edge, which undoes a write that completed before it.
As an example, take ``presetn`` low for exactly 4 ``pclk`` cycles, so that the first flop reads it
as 0 at edges 1 to 4. That flop is low after edges 1 to 4 and the second after edges 2 to 5.
``pready`` then reads 0 at edges 3 to 6 and 1 again from edge 7, which makes it low for 4 cycles,
as long as the reset.

Latency
=======

The top's part of the decision latency, from the handshake of the grid's last word to ``rf_valid``,
is 16 register cycles plus the 15 cycles between the first and the last sum beat:

==================================================================  ======
step                                                                cycles
==================================================================  ======
last word's handshake to ``walk_start`` at the partition pins:      4
ingress, grid control, strip stage, column tap
``walk_done`` at the partition pins to ``sum_read`` on its wire:    2
input register, ``sum_read`` register
sum beats, first to last                                            15
reduction: column pairs, halves, total                              3
throughput map: slice products, pairs, sum, saturation              4
decision: running bests, winner, filter and RF command              3
total                                                               31
==================================================================  ======

The partition's pin registers and its readout delay come on top and are counted in :doc:`partition`,
whose drain at ``GRAM_MULTS`` = 8 leaves 193 cycles for the top. The unit bench, with a stand-in whose
walk takes ``205 * 13 + 100`` cycles and whose first beat follows ``sum_read`` at its pin by two
cycles, measured 2,801 cycles from the last handshake to ``rf_valid``, which is the stand-in's 2,765
plus 36. The workload run of the top-level testbench, with the partitions' RTL at ``GRAM_MULTS`` =
10, measured 2,793 cycles against the limit of 2,985.

Size
====

A Yosys synthesis of the top with the partitions as black boxes gives the register counts below.
Mapped with ABC to the RVT cells at the slow corner, without buffering or placement, the top has 12,966
cells, 4,303 of them flip-flops and 11 clock gates. These are estimates until the flow's own
synthesis.

===================  ==========  ================================================================
module               flip-flops  largest parts
===================  ==========  ================================================================
``rae_est_ingress``  191         hold register 128
``rae_est_fanout``   728         strip data 128, four tap data registers 512
``rae_grid_ctrl``    115         three counters 96
``rae_reduce``       194         column sums 100, halves 52, total 27
``rae_tput_map``     350         slice products 91, pair sums 51, product 35
``rae_decide``       135         two bests 72, pair plus margin 33
``rae_report``       1,991       staging 960, send slots 960, output register 64
``rae_apb_regs``     114         staging set 57, active set 57
``rae_cfg_cdc``      484         snapshot 57, hold 57, status hold, sample and copy 348
reset synchronizers  4
total                4,306
===================  ==========  ================================================================

A timing check of that netlist in OpenSTA, with ideal clocks, no wires and the link budgets of the
specification, met 800 MHz with 71 ps of slack on the worst path (a slice product of the throughput
map) and 130 ps on the estimate link's check. Buffers for fanout were added by OpenROAD's
``repair_design`` first. It is no substitute for the flow's timing.

Verification
============

``model/test_top.py`` checks ``model/rae_top_model.py``: complete grids at every carrier and port count
and their placement, a repeated word standing in for a missing one, a missing word, a wrong carrier,
a wrong port, an early ``last``, a truncated grid followed by a good one, a grid start in mid-grid,
stray words, a bad first word, ties, the margin rule, ineligible ranks, the hysteresis filter and the
report layout.

``tb/unit/run_top_unit.py`` builds ``rae_top`` with ``tb/unit/rae_part_standin.sv`` in place of the
partitions and plays one long scenario through ``tb/unit/rae_top_unit_tb.sv``. The stand-in's sums
weight each stored byte by its port and address, so a word written to the wrong place changes the
decision. The script checks every RF command, every report beat and every APB read against the
model, ``est_ready`` around every grid start and every complete grid, and the reset behaviour of the
ports. The scenario covers the sideband errors above, back-to-back grids, configuration written
in mid-grid, ties, a stalled report and its drop, one port, ``HYST_COUNT`` 0, ``HYST_COUNT``
lowered while a candidate is counting, ``rst_n`` in mid-grid,
during a report, held while the status is read, and in every third cycle of a snapshot transfer,
and ``presetn`` in mid-grid and under an APB access.

The top-level testbench (:doc:`verification`) was also run on this RTL with the partitions' RTL, and
all eleven of its runs passed.

Each check was seen to fail on a broken model or design. Among the design changes that the unit bench
caught are a carrier left out of the check, a port or address off by one bit, a report loaded while
busy, the tie and margin rules, a count compared for equality only, a slice shifted by one bit,
``pready`` tied high, a partition's sample count and the reset synchronizer's second flop. Some changes go unseen at the ports:
``HYST_COUNT`` 0 compared without the floor of 1, which behaves the same, and the wait after
``rst_n`` before a request. A short wait lets the status loop run with two requests in flight (seen
with a monitor on the crossing, not by the bench's checks), but every kept copy is still coherent
and fresh, and a grid's snapshot is still taken after its request. The status sample check guards
against a metastable sample and cannot be shown in RTL simulation.

What was not run: the flow's synthesis, placement and timing, scan, gate-level simulation, and the
unit bench at other ``GRAM_MULTS``.

Commands::

   python3 -m pytest -q model/test_top.py
   python3 tb/unit/run_top_unit.py
   verilator --lint-only -Wall --top-module rae_top rtl/*.sv tb/models/*.sv

In the top's own files the lint leaves two warnings: ``scan_in[35:32]``, whose chains are stitched
after placement, and the eight fraction bits of the throughput map's lowest product.
