=================
Integration notes
=================

Sennet-RAE is delivered as one hard macro, ``rae_top``, with its own power grid up to M9. This page
lists what the chip has to provide around it and what it gets.

Hand-off views
==============

``make views`` writes the views of both levels under ``build/views/``:

=============  ==============================================================
view           files
=============  ==============================================================
layout         ``rae_top.gds``, ``rae_part.gds``
abstract       ``rae_top.lef``, ``rae_part.lef``
timing         ``rae_top_{slow,typical,fast}.lib``, ``rae_part_{slow,typical,fast}.lib``, one corner a file
netlist        ``rae_top.v``, ``rae_part.v``
parasitics     ``rae_top.spef``, ``rae_part.spef``
constraints    ``rae_top.func.sdc``, ``rae_top.shift.sdc``, and the same for ``rae_part``
=============  ==============================================================

Clocks and resets
=================

``clk`` runs at 800 MHz and ``pclk`` at 100 MHz, asynchronous to each other. ``pclk`` must run for the
block to work, because every grid waits for its configuration snapshot from the ``pclk`` side.

``rst_n`` and ``presetn`` are asynchronous at the pins and synchronized inside. ``rst_n`` must be low
for at least 8 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles. The RF front-end
controller must be reset together with ``rst_n``, since the block's decision after ``rst_n`` is the
full set at rank cap 4, which is assumed to be the controller's reset state as well.

Links
=====

The estimate link and the report link are valid/ready links on ``clk`` with their budgets in the
constraints (500 ps on the estimate link, 560 ps on the report link, 680 ps on the RF command, all
measured from the mean clock arrival at the block's registers). The estimator must send each grid in
the order of the specification, and may restart a grid at sample 0 at any time. A grid start word
accepted just before ``rst_n`` is lost, and the grid must be sent again.

Software
========

Configuration is written to the staging registers and takes effect with a write to ``COMMIT``. The
next grid that starts after the commit has crossed uses the new set; a grid in progress keeps its own.

Test
====

Scan has 36 chains. Chains 0 to 31 run through the partitions, four each, and chains 32 to 35
through the top's own registers. ``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 and runs both
clocks at 10 ns.
