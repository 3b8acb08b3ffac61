DDRS integration notes
======================

The block is delivered flat, as the hard macro ``ddrs`` of 220.59 x 176.47 um
with its origin at the lower left corner. Chip integration receives the views
below, all written from one build of this repository, and must provide the
clocks, resets, port timing and power that the following sections state.

Figures name the run that produced them. The views are those of release 1.1
(commit 14adbb3),
which R11 made by ECO 1 on the final database of release 1.0 (R10, one ``make
signoff`` from a clean checkout). Release 1.1 differs from release 1.0 by five
cells and nine nets on the path from ``rst_n`` to the ``m_axis_tvalid``
register. R11 measured the Vt mix, the timing, the clock tree, power and IR
drop again and found release 1.0's figures except where this document says
otherwise, so figures that name R10 hold for both releases. Figures marked R08
come from the build before R10, whose layout differs from R10's only in the
power grid's M6 straps and the Vt of 2,288 cells, and were not measured again.

Views
-----

``make handoff`` copies the views of the final results into
``build/flow/handoff`` under the names below, with a SHA-256 list of them. It
fails, and copies nothing, when any view is missing, empty or older than the
final database, so that every view comes from the same build.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - Layout
     - ``ddrs.gds``
     - ``make gds``
   * - LEF abstract
     - ``ddrs.lef``
     - ``make abstract``
   * - Liberty, slow corner
     - ``ddrs_slow.lib``
     - ``make views``
   * - Liberty, fast corner
     - ``ddrs_fast.lib``
     - ``make views``
   * - Netlist
     - ``ddrs.v``
     - ``make gds``
   * - Parasitics
     - ``ddrs.spef``
     - ``make gds``
   * - Constraints, functional mode
     - ``ddrs_func.sdc``
     - ``make sdc``
   * - Constraints, scan shift mode
     - ``ddrs_shift.sdc``
     - ``make sdc``
   * - Vt mix
     - ``ddrs_vt_mix.rpt``
     - ``make handoff``, with the project's Vt-mix script

The Vt-mix report is copied whatever its verdict. In R11 it reads SLVT 30.8%,
LVT 7.0% and RVT 62.2% of 109,824 logic cells, which passes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period, ``func``
     - Period, ``shift``
     - Insertion in the views, SS
     - Insertion in the views, FF
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 242 to 349 ps
     - 143 to 197 ps
   * - ``axil_clk``
     - ``axil_clk``
     - 2.0 ns
     - 10 ns
     - 285 to 351 ps
     - 149 to 177 ps

``clk`` and ``axil_clk`` must come from one source, with the rising edges of
``axil_clk`` on every second rising edge of ``clk``. The block times every path
between the two domains as a synchronous single-cycle path and has no
synchronizer, so the skew between the two clock ports is part of its timing
budget. Integration must deliver the two ports within 20 ps of each other at
every corner. The block's constraints add these 20 ps to the setup and hold
uncertainty between the domains in both directions (50 ps setup, 30 ps hold),
on top of the specification's 30 ps and 10 ps. In scan shift the tester drives
both ports with the same 10 ns clock, and the same 20 ps budget applies.

Inside the block the two trees are balanced against each other at the
crossing registers. In R10 the median ``axil_clk`` arrival lies 4.0 ps ahead
of the ``clk`` median at SS and 11.8 ps ahead at FF, and the port registers of
``clk`` see a median insertion of 360.0 ps at SS and 200.3 ps at FF (clock
report with the final parasitics). The insertion columns above are the
minimum and maximum clock tree arcs of the Liberty views of the R08 database.

Resets
------

Both resets are active low and synchronous to their own clock, and no flop has
an asynchronous reset, so the clock must run while a reset is asserted. Each
reset must be driven from a register of its own clock domain at the top. After
power-up, ``rst_n`` must be held low for at least 16 ``clk`` cycles and
``axil_rst_n`` for at least 8 ``axil_clk`` cycles before any output is
defined. Either reset can be asserted alone, in mid-traffic.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Ports while asserted
   * - ``rst_n``
     - datapath, frame lock, written-word count, active parameter set, armed
       epoch
     - shadow set, ``COMMIT``, ``ODD_DROP``, ``APPLIED``
     - ``s_axis_tvalid`` and ``epoch`` are ignored, ``m_axis_tvalid`` is low
       from the edge that samples ``rst_n`` low (release 1.1; in release 1.0
       it falls within three cycles)
   * - ``axil_rst_n``
     - AXI4-Lite slave, shadow set, ``COMMIT``, ``ODD_DROP``, ``APPLIED``
     - datapath, which keeps running on its active set
     - every ready and valid output is low from the ``axil_clk`` edge after
       the one that samples ``axil_rst_n`` low; a frame boundary copies
       nothing, and status set events are lost

After a core reset the frame counter locks to the first input valid. After an
AXI4-Lite reset the slave answers the first request two cycles after it is
presented. The exact cycles are given in the interface document, section
Cycle rules.

Ports and budgets
-----------------

Signal pins are 0.024 um wide and reach 0.192 um in from the die edge.
Positions are pin centres along the edge, from the lower left corner of the
die, as placed in R08.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position
     - Clock
     - Budget outside the block, ``func``
   * - ``s_axis_tvalid``, ``s_axis_tdata[23:0]``
     - west
     - M4
     - y 81.036 to 94.860 um
     - ``clk``
     - 400 ps input delay
   * - ``m_axis_tvalid``, ``m_axis_tdata[23:0]``
     - east
     - M4
     - y 81.036 to 94.860 um
     - ``clk``
     - 500 ps output delay
   * - ``clk``
     - south
     - M5
     - x 110.316 um
     -
     -
   * - ``epoch``
     - south
     - M5
     - x 107.916 um
     - ``clk``
     - 450 ps input delay
   * - ``rst_n``
     - south
     - M5
     - x 13.164 um
     - ``clk``
     - 400 ps input delay
   * - ``axil_clk``
     - south
     - M5
     - x 32.652 um
     -
     -
   * - ``axil_rst_n``, ``s_axil_*``
     - south
     - M5
     - x 13.500 to 49.452 um, around ``axil_clk``
     - ``axil_clk``
     - 900 ps input and output delay
   * - ``scan_in[15:0]``, ``scan_en``
     - south
     - M5
     - x 2.076 to 7.452 um
     - ``clk``
     - 400 ps input delay
   * - ``scan_out[15:0]``
     - south
     - M5
     - x 7.788 to 12.828 um
     - ``clk``
     - 500 ps output delay

In scan shift every port has 4.0 ns of input or output delay on the clock of
its function. Every budget has a minimum of 0 ns. Every input is modelled as
driven by BUFx4_ASAP7_75t_R and every output loaded with 10 fF. The sign-off
constraints count each budget from the mean clock arrival at the block's
registers, through a reference register named by ``-reference_pin``. The
Liberty views turn this into setup, hold and clock-to-output arcs at the
clock ports, which are what a top times against.

From release 2.0, the paths from the shadow set (``u_control/u_registers``,
``axil_clk``) to the active set (``u_path/u_accumulator``, ``clk``) carry a
hold multicycle of one ``clk`` cycle in both modes. In operation no shadow bit
changes at an edge at which the active set captures it. A scan test pattern
does not follow that protocol, so the test program must mask the 760
active-set flops in every capture cycle. The scan shift itself is not affected, because every flop takes
its scan input.

In release 1.1, ``rst_n`` also reaches the ``m_axis_tvalid`` register at the
east edge, 339 um from its pin, through one AND3, three repeaters and one
AND2. Within the 400 ps input budget that path has 256.2 ps of setup slack at
SS and 84.0 ps of hold slack at FF in ``func`` (86.3 ps in ``shift``), read
with the flow's extraction of R11 and without the sign-off derates.

Latency
-------

The first valid output sample is sampled by the receiver 16T + 104 ``clk``
edges after the edge that sampled input slot 0, which is 168 cycles at the
delivered T = 4. The latency is the same for every register value and every
cycle of the first input. R10's sign-off recorded 168 cycles from the bench,
and the ``INFO`` register reports the figure.

Layout
------

Signals use M2 to M7, and the clock M4 to M7. M7 tracks run north to south at
a pitch of 0.064 um, the first at x = 0.016 um. Every third one of them
(x = 0.016 + 0.192 k um, 1,149 tracks) is reserved over the full height of the
block for the top's sample-distribution buses. Inside the block these tracks
carry routing obstructions that keep the block's own router off them, and the
M7 pads of the power stacks stand only on unreserved tracks.

The LEF abstract shows the opposite, so that the top's router can use exactly
the reserved tracks:

.. list-table::
   :header-rows: 1

   * - Layers
     - Abstract
   * - M1 to M6
     - obstructed over the whole block
   * - M7
     - open over a 0.096 um strip centred on each reserved track (the track's
       width and the M7 spacing on both sides) from the south to the north
       edge, obstructed everywhere else with a design-rule width of 0.032 um,
       so that the top's router applies the spacing of a minimum-width wire
   * - M8, M9
     - the power pins only, with no obstruction

M8 and M9 carry no obstruction because the block has no other shape there. The
abstract is written from the routed database, and the script checks that every
strap and via pad of the grid on M8 and M9 lies inside a power pin; any that
did not would be obstructed. The top can therefore drop vias onto any part of
the pins and route between them. The abstract shows no cut layer. The block's
own V8 cuts fill every crossing of an M8 and an M9 strap of the same net, and a
top that lands V8 cuts on the M8 pins must keep them clear of those
crossings.

``make check-targets`` reads the abstract back with OpenROAD's LEF reader and
checks it against the routed database: every reserved M7 track open from edge
to edge, every other M7 track obstructed outside the M7 pins, and every M8 and
M9 power pin of the routed grid present in the abstract and under no
obstruction. The abstract of R10 passes all three checks. The abstract that
R08 wrote covered M8 and M9 whole and fails the last. The
connection from a top to the power pins has not been routed.

Power
-----

Power enters on the M8 and M9 straps, which are the block's power pins. The
table gives them as built in R08.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Width
     - Pitch
     - Centres
     - Straps
   * - VDD
     - M9
     - north to south, y 1.071 to 174.969 um
     - 1.6 um
     - 21.6 um
     - x 16.88 to 211.28 um
     - 10
   * - VSS
     - M9
     - north to south, y 1.071 to 174.969 um
     - 1.6 um
     - 21.6 um
     - x 6.08 to 200.48 um
     - 10
   * - VDD
     - M8
     - west to east, x 1.08 to 219.51 um
     - 1.0 um
     - 10.752 um
     - y 8.528 to 169.808 um
     - 16
   * - VSS
     - M8
     - west to east, x 1.08 to 219.51 um
     - 1.0 um
     - 10.752 um
     - y 3.152 to 164.432 um
     - 16

The block draws 78.3 mW in the bench workload at 1.0 GHz at the typical
corner, with each SRAM counted at 3 mW (R10). Its static IR drop is limited to
3% of the supply on each rail, fed at its M9 pins, which is 21 mV at the
typical 0.7 V. The drop of the chip's grid down to the M9 pins adds to the
block's, so the chip's own IR-drop limit must leave these 3% to the block.
In R10, fed at its M9 pins, VDD drops 1.39% (9.8 mV) and VSS 1.50%
(10.5 mV), so the block uses half of its share.

The flow's own final report prints a much larger drop, 19.39% on VDD and
18.32% on VSS at 417 mW (R12, the same layout as release 1.0). That analysis
is not the block's figure, and the two differ in every input:

.. list-table::
   :header-rows: 1

   * - Input
     - Flow's final report
     - Sign-off
   * - corner
     - slow, 0.63 V and 100 C
     - typical, 0.70 V and 25 C
   * - activity
     - OpenSTA's default switching activity on every input
     - the bench workload on the final netlist, with each SRAM at 3 mW
   * - power
     - 417 mW
     - 78.3 mW
   * - feed
     - PDNSim's default sources, which its documentation gives as bumps at a
       140 um pitch on the top layer when no source file is named
     - every M9 power pin along its length
   * - resistance
     - the platform's layer table, with M8 and M9 set to the extraction
       rules' values
     - the kit's

The power alone accounts for a factor of 5.3, and the few modelled bumps
against whole M9 straps for most of the rest. The flow's figure serves only
to compare one build with another, and a top must use the sign-off figure.

Timing views
------------

``make views`` writes one Liberty view for each corner, each in an OpenROAD
run of its own, because with both corners loaded the fast view can take the
slow corner's clock-to-output, which hides hold misses at the top.

.. list-table::
   :header-rows: 1

   * - View
     - Cell libraries
     - Operating point
     - Parasitics
   * - ``ddrs_slow.lib``
     - ASAP7 SS NLDM, RVT, LVT and SLVT
     - 0.63 V, 100 C
     - ``6_final.spef``, OpenRCX with the platform's ``rcx_patterns.rules``
   * - ``ddrs_fast.lib``
     - ASAP7 FF NLDM, RVT, LVT and SLVT
     - 0.77 V, 0 C
     - the same ``6_final.spef``

ASAP7 has a single set of extraction rules, so both views use the same
parasitics and carry no RC corner spread. Each view states its corner, its
libraries, its parasitics and its derates in a comment ahead of the library
group and in the library's ``comment`` attribute. The views are written from
the flow's final constraints without any ``set_driving_cell``, the clock
ports' included, because the view would otherwise count that driver into
every arc. The top adds its own drivers.

The flow's constraints leave ``scan_en`` free. Its setup arcs to ``clk`` in
the views of the R08 database are 1.18 ns at SS and 0.77 ns at FF, longer than
the functional period, so ``scan_en`` must be held at 0 in functional
operation and may change only in scan shift, whose period is 10 ns.

Estimates
---------

The SRAM, fakeram_256x64, has a typical Liberty view only (0.7 V, 25 C), which
the block uses at every corner with a derate of 10% on its delays, early and
late. Every figure that rests on it is an estimate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Why it is an estimate
   * - Setup and hold of the SRAM paths inside the block
     - the SRAM's clock-to-output, setup and hold come from the typical view
   * - Clock tree arcs of ``clk`` in both views
     - the eight SRAM clock pins are sinks of the ``clk`` tree; these arcs
       carry ``estimate : "fakeram_256x64 typical view"``
   * - Power of 78.5 mW and the IR drop
     - each SRAM is counted at 3 mW: 2.8 mW from the typical view and
       0.18 mW added to reach the specification's figure

No other arc of the views is an estimate. The script that writes the views
traces the data paths of every port and, on the R08 database, finds no SRAM on
them, because the ports are registered at the boundary.

Constraints
-----------

``make sdc`` writes the sign-off constraints of each mode, ``ddrs_func.sdc``
and ``ddrs_shift.sdc``, with the port budgets of the specification. OpenROAD
reads the constraints of the mode on the routed database, with both corners
and the final parasitics loaded, and writes them out in full, so they need
nothing but the block's netlist. Each budget is written against one reference
register whose clock arrival lies nearest the mean at both corners. The
sign-off tool chooses that register at each corner on its own. On the R08
database the registers written lie within 0.1 ps of the mean at both corners,
for both clocks and in both modes, so the written budgets match the sign-off
ones to that precision.

Read with the netlist and parasitics of R08 at SS, ``ddrs_func.sdc`` gives a
worst setup slack of 64.0 ps and a worst hold slack of 16.4 ps. In scan shift,
OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, so ``ddrs_shift.sdc``, like the constraints that it is written from,
leaves 9,298 register inputs behind the clock gates untimed there. The
sign-off tool times them. A top that times scan shift in OpenSTA must allow
for the same gap.

Test
----

The block has full scan: 16 chains, scan-in on ``scan_in[i]`` and scan-out on
``scan_out[i]``, shifted with ``scan_en`` = 1 at 100 MHz on both clock ports.
The chains contain only flops of one clock each. The scan cells of ASAP7 have
only an inverted output, so a chain of odd length delivers its pattern
inverted. The chain record written by the flow gives the length and inversion
of each chain. The chains are reordered by clock leaf once the tree is built,
so the record of the final netlist is ``scan_chains_cts.json``, which replaces
the placement's ``scan_chains.json``.
