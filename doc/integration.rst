DDRS integration notes
======================

The block is delivered flat, as the level ``ddrs``, with the views that
``make`` builds from this repository. This document lists what chip
integration must provide and what it can rely on.

Clocks
------

``clk`` (1.0 GHz) and ``axil_clk`` (500 MHz) must come from one source, with the
rising edges of ``axil_clk`` on every second rising edge of ``clk``. The block
times every path between the two domains as a synchronous single-cycle path
and has no synchronizer, so the skew between the two clock ports is part of its
timing budget. Integration must deliver the two ports within 20 ps of each
other at every corner. The block's constraints add these 20 ps to the setup and
hold uncertainty between the domains in both directions, on top of the
specification's 30 ps and 10 ps.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and synchronous to ``clk`` and
``axil_clk``. Each must be driven from a register of its own clock domain at
the top. Either can be asserted alone, with the outcome given in the
specification.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside the block
   * - ``s_axis_*``
     - west
     - 400 ps input delay
   * - ``m_axis_*``
     - east
     - 500 ps output delay
   * - ``epoch``
     - south
     - 450 ps input delay
   * - ``s_axil_*``, ``axil_rst_n``
     - south
     - 900 ps input and output delay on ``axil_clk``
   * - ``rst_n``, ``scan_*`` (functional mode)
     - south
     - 400 ps input, 500 ps output delay
   * - ``scan_*`` (shift mode, 100 MHz)
     - south
     - 4.0 ns input and output delay

Every input is modelled as driven by BUFx4_ASAP7_75t_R and every output loaded
with 10 fF. The block's latency from input to output is 168 cycles at T = 4,
constant for every register value; ``INFO`` reports it.

Layout
------

Signals use M2 to M7, and the clock M4 to M7. Every third M7 track across the block is reserved for the
top's sample-distribution buses. Inside the block these tracks carry routing
obstructions that keep the block's own router off them. The LEF abstract must
show the opposite: the reserved tracks open over the whole block and the
block's own M7 tracks obstructed, so that the top's router can use exactly the
reserved tracks. ``make abstract`` writes it from the routed database
(``ddrs.lef`` in the final results). On M7 it is obstructed everywhere except a
0.096 um strip centred on each reserved track, which is the track's width and
the M7 spacing on both sides, and the obstruction carries a design-rule width
of 0.032 um so that the top's router applies the spacing of a minimum-width
wire to it. M1 to M6 are obstructed over the whole block. M8 and M9 are
obstructed over the whole block as well, with the power pins on the same
layers. A connection from the top to the pins has not been tried on this
abstract. ``make check-targets`` checks both sides: no signal wire of the
routed block on a reserved track, and every reserved track open and every
other M7 track covered in the abstract. The M7 pads of the power vias stand
only on unreserved tracks.

``make views`` writes the Liberty timing views ``ddrs_slow.lib`` and
``ddrs_fast.lib`` of the routed block, one session a corner, from the final
constraints without the input driving cell, so that a top adds its own
drivers. They use the flow's extraction, which has a single RC corner.

Power enters on the M8 and M9 mesh, which forms the block's power pins. The
static IR drop of the block is held to 3% of the supply with 3 mW for each
SRAM; the drop of the chip's grid down to the M9 pins adds to it and must be
budgeted at the top.

Test
----

The block has full scan: 16 chains, scan-in on ``scan_in[i]`` and scan-out on
``scan_out[i]``, shifted with ``scan_en`` = 1 at 100 MHz on both clock ports.
The chains contain only flops of one clock each. The scan cells of ASAP7 have
only an inverted output, so a chain of odd length delivers its pattern
inverted; the chain record written by the flow gives the length and inversion
of each chain. The chains are reordered by clock leaf once the tree is built,
so the record of the final netlist is ``scan_chains_cts.json``, which replaces
the placement's ``scan_chains.json``.
