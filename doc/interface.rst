=====================
Sennet-RAE interfaces
=====================

All ports of both levels, the APB registers and the report layout. Signals are active high unless
their name ends in ``_n`` or is ``presetn``. Behaviour behind the ports is in the specification
(:doc:`spec`).

Top level, ``rae_top``
======================

=================  ====  =======  ======  =============================================================
port               dir   width    clock   description
=================  ====  =======  ======  =============================================================
``clk``            in    1                main clock, 800 MHz
``rst_n``          in    1        async   main reset, active low
``est_valid``      in    1        clk     estimate word valid
``est_data``       in    128      clk     estimate word, branch ``b`` in ``[32b+31:32b]``, I above Q
``est_side``       in    16       clk     sideband: ``[10:0]`` sample, ``[12:11]`` port,
                                          ``[14:13]`` carrier, ``[15]`` last
``est_ready``      out   1        clk     link ready; a word moves when valid and ready are both high
``rpt_valid``      out   1        clk     report beat valid
``rpt_data``       out   64       clk     report beat
``rpt_last``       out   1        clk     last beat of a report
``rpt_ready``      in    1        clk     report beat accepted when valid and ready are both high
``rf_valid``       out   1        clk     one-cycle strobe of the RF command
``rf_branch_en``   out   4        clk     receive branches to keep, bit ``b`` for branch ``b``
``rf_rank_cap``    out   3        clk     largest rank allowed, 1 to 4
``pclk``           in    1                APB clock, 100 MHz
``presetn``        in    1        async   APB reset, active low
``psel``           in    1        pclk    APB select
``penable``        in    1        pclk    APB enable
``pwrite``         in    1        pclk    APB write
``paddr``          in    12       pclk    APB byte address
``pwdata``         in    32       pclk    APB write data
``prdata``         out   32       pclk    APB read data
``pready``         out   1        pclk    APB ready, low only while the ``pclk`` side is in reset
``pslverr``        out   1        pclk    APB error
``scan_en``        in    1                scan shift enable
``test_mode``      in    1                test mode: reset synchronizers bypassed
``scan_in``        in    36               scan chain inputs
``scan_out``       out   36               scan chain outputs
=================  ====  =======  ======  =============================================================

The link follows the usual valid/ready rules. Once ``est_valid`` or ``rpt_valid`` is high it stays
high, with its data unchanged, until the beat moves. ``est_ready`` may fall without a beat moving.

Partition, ``rae_part``
=======================

Every functional input and output is registered next to its pin. The scan pins are not.

=================  ====  =====  =====================================================================
port               dir   width  description
=================  ====  =====  =====================================================================
``clk``            in    1      main clock
``rst_n``          in    1      synchronous reset from the top, active low
``est_valid``      in    1      write this word
``est_addr``       in    8      local sample address, 0 to 204
``est_port``       in    2      port, selects the SRAM
``est_data``       in    128    estimate word
``walk_start``     in    1      one-cycle pulse: clear the accumulators and walk
``walk_done``      out   1      one-cycle pulse: the last sample is accumulated
``sum_read``       in    1      one-cycle pulse: send the 16 sums
``sum_valid``      out   1      sum beat valid, 16 consecutive cycles
``sum_hyp``        out   4      hypothesis of this beat, 0 to 15 in order
``sum_value``      out   24     accumulated MI of the hypothesis, Q8
``cfg_samples``    in    8      samples to walk, 0 to 205, stable from ``walk_start`` to ``walk_done``
``cfg_ports``      in    3      configured ports, 1 to 4, stable while writing and walking
``scan_en``        in    1      scan shift enable
``test_mode``      in    1      test mode; not read inside the partition, which has no reset synchronizer
``scan_in``        in    4      scan chain inputs
``scan_out``       out   4      scan chain outputs
=================  ====  =====  =====================================================================

A write and a walk never overlap in one partition, because the top starts a walk only after the
grid's last write and accepts no word until the decision is out. ``sum_read`` comes only after
``walk_done``. The SRAM wrapper asserts that a read and a write never share a cycle.

APB registers
=============

APB3. ``pready`` is high except while the ``pclk`` side is in reset, so an access waits out the
reset. An access to an address not listed or not word-aligned, a write to a read-only register or a
write of an illegal value (carriers 0, ports 0 or above 4) sets ``pslverr`` and changes nothing.
Reserved bits are ignored on writes and read as 0. Writing 0 to ``COMMIT`` does nothing.
``COMMIT`` reads as 0.
``CFG_HYST`` and ``ACT_HYST`` read back a written 0 as 0.

=======  ================  ====  ===========  =======================================================
offset   name              type  reset        fields
=======  ================  ====  ===========  =======================================================
0x000    ``ID``            RO    0x5241_0001  identification
0x004    ``DECISION``      RO    0x0000_4FFF  ``[3:0]`` decided hypothesis, ``[7:4]`` winner of the
                                              last complete grid, ``[11:8]`` branch enables,
                                              ``[14:12]`` rank cap, ``[19:16]`` hysteresis count
0x008    ``GRID_COUNT``    RO    0            complete grids since ``rst_n``, 32 bits, wraps;
                                              counted at the grid's last word; ``DECISION``
                                              shows its outcome from its decision on
0x00C    ``REJECT_COUNT``  RO    0            rejected grids since ``rst_n``, 32 bits, wraps
0x010    ``DROP_COUNT``    RO    0            dropped reports since ``rst_n``, 32 bits, wraps
0x020    ``CFG_GRID``      RW    0x0000_0043  staging: ``[1:0]`` carriers, 1 to 3; ``[6:4]`` ports,
                                              1 to 4
0x024    ``CFG_SCALE``     RW    0x0000_0100  staging: ``[15:0]`` ``TPUT_SCALE``, unsigned Q8.8
0x028    ``CFG_MARGIN``    RW    0            staging: ``[31:0]`` ``MARGIN``, in throughput units
0x02C    ``CFG_HYST``      RW    0x0000_0002  staging: ``[3:0]`` ``HYST_COUNT``, 0 taken as 1
0x030    ``COMMIT``        WO    0            ``[0]`` write 1 to copy the staging set to the active
                                              set
0x040    ``ACT_GRID``      RO    0x0000_0043  active set, as ``CFG_GRID``
0x044    ``ACT_SCALE``     RO    0x0000_0100  active set, as ``CFG_SCALE``
0x048    ``ACT_MARGIN``    RO    0            active set, as ``CFG_MARGIN``
0x04C    ``ACT_HYST``      RO    0x0000_0002  active set, as ``CFG_HYST``
=======  ================  ====  ===========  =======================================================

The status registers at 0x004 to 0x010 are copied together from the ``clk`` domain by a handshake
that repeats continuously, so a read returns one coherent copy at most 16 ``pclk`` cycles old. After
``rst_n`` they show the old values until the first copy after it crosses. After ``presetn`` they read
their reset values until the first copy after it crosses, at most 16 ``pclk`` cycles after
``presetn`` rises; the ``clk`` side keeps its values.

Requests that meet
------------------

============================================  ===================================================
case                                          outcome
============================================  ===================================================
APB write to the staging set during a grid    no effect on that grid or on any grid until COMMIT
COMMIT in the same ``pclk`` cycle as the       the snapshot takes the set as before the commit or
snapshot capture                              as after it, never a mix; which one is free
two writes to one register                    the later one wins
walk read against an SRAM write               cannot occur: writes stop before the walk start
                                              and resume after the decision; asserted
next decision against the report buffer       the new report is dropped and counted while the
                                              buffer is busy; the RF command is always sent
``rst_n`` during a report                     report abandoned at the third clock edge after
                                              ``rst_n`` falls, with ``rpt_valid`` low after it.
                                              A beat accepted up to and at that edge is
                                              delivered
decision in the cycle of the last beat's      buffer still busy, new report dropped and counted
handshake
grid start word during a grid                 old grid counted as rejected, new grid begins
============================================  ===================================================

Report layout
=============

A report is 17 beats. Beat 0 is the header; beat ``1 + h`` describes hypothesis ``h``.

=========  ===========  ==============================================================
beat       bits         field
=========  ===========  ==============================================================
0          ``[63:48]``  complete grids since ``rst_n``, counting this one, 16 bits
0          ``[47:44]``  winner of this grid
0          ``[43:40]``  decided hypothesis after the filter
0          ``[39:36]``  branch enables of the decision
0          ``[34:32]``  rank cap of the decision
0          ``[31:28]``  hysteresis count after the filter
0          ``[26:24]``  configured ports
0          ``[21:20]``  configured carriers
0          others       0
1 + h      ``[63:60]``  ``h``
1 + h      ``[59]``     eligible
1 + h      ``[58:32]``  total, 27 bits (0 when not eligible)
1 + h      ``[31:0]``   throughput (0 when not eligible)
=========  ===========  ==============================================================
