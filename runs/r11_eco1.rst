R11 ECO 1 on the routed database of release 1.0
===============================================

ECO 1 makes ``m_axis_tvalid`` low after every ``clk`` edge that samples
``rst_n`` low (release 1.1). It was built as the requirements set out for an
ECO: the RTL and bench changes are patches in ``eco/``, and ``eco/edit.tcl``
and ``eco/route.tcl`` change the final database of release 1.0 in the flow
variant ``eco1``. Every run below used the R10 build folder, whose release 1.0
stages stayed as R10 left them ("inputs unchanged").

Route of an untouched database
------------------------------

The repair route of R09 left 646 M1 and M2 spacing markers far from its four
changed nets. To separate the route session from the repair, the same session
(``flow/eco_route.tcl``, one pass) was run on a copy of R10's routed database
with nothing changed: fillers removed, an empty incremental global route, and
the detailed route with 10 threads (3,022 s)::

    [INFO DRT-0199]   Number of violations = 685.
    Viol/Layer          M1     M2
    Metal Spacing      169    516
    Total wire length = 425170 um.

The wire length is R10's to the micron, so nothing was routed, and a second
pass left all 685. Every marker lies on a clock net (412 nets, most of them
the roots of gated branches), and on the far side of 461 of them is a VDD or
VSS rail. The clock nets carry the tree builder's non-default rules
(``CTS_NDR_*``), which double the spacing: 36 nm on M1 and M2 against the
layers' 18 nm. The markers measure 18 to 27 nm across, legal under the layer
rule and short only of the rule's spacing. In R10's DEF the clock segments at
the cells' pins are marked ``TAPER``: the router that drew them used the
default rule there. Read back from the database, the same segments are
checked against the net's rule, and the router cannot mend them because it
does not route them again. The cause is therefore in how a session reloads a
routed database, not in the repair.

The fix, in ``eco/route.tcl``, sets the rules' M1 and M2 spacing to the
layers' own for the route and restores it before the database is written. The
clock reaches those layers only at the cells' pins. The router also writes
every wire back, and it drops the taper marks of the clock wires, so the
frozen check counted 317 rerouted nets in the first sign-off of ECO 1, against
the plan's four, although a DEF comparison that ignores the marks found only
the four planned nets changed. The route now keeps a copy of each routed clock
wire (349 nets) and attaches it again after the route; the same round trip on
R10's database gave a DEF equal to R10's. An earlier try that took the rules
off the clock nets for the route was clean as well, and lost the marks in the
same way.

The ``eco`` stage of release 1.0 keeps its frozen route script, because a
change there would rebuild the release's later stages; its row in
``signoff/pending`` now gives this cause.

The edit
--------

The patched RTL gives the output register ``out_valid & rst_n & rst_n_q &
!synthesis_rst``. In the netlist the three new terms are ``rst_n`` behind the
port's buffer (``net17315``), the output of an inverter on ``core_rst`` (the
QN of ``rst_n_q``) in the frame lock, and the QN of ``synthesis_rst``. The
``rst_n`` pin lies at the south-west corner and the output register at the
east edge, 339 um apart. The first plan took ``rst_n`` behind the port
register's six hold buffers and built the mask from a NAND2 and a NOR2; with
placement parasitics it missed setup at SS by 173 ps, because the port's
budget leaves about 500 ps for the whole crossing and the hold buffers and
gates took 300 of them. The second plan took ``rst_n`` at the port net itself
into one AND3 beside the pin; the sign-off then failed its port check
(``port_buffers: 1 ports meet logic with no buffer or pad between: rst_n``).
The edit now takes ``rst_n`` behind the port's own buffer, ahead of the port
register's hold buffers, into an AND3 beside that buffer, sends the mask
across the die, and gates ``out_valid`` with an AND2 beside the register.
``repair_design``, with every other net marked dont_touch, buffered the mask
with three repeaters, and every new cell is SLVT. The report of the edit
(``ddrs_eco1_edit.rpt``, placement parasitics, the flow's constraints)::

    added wire17458 BUFx6f_ASAP7_75t_SL at (35.856, 20.790), furthest load 96.7 um
    added wire17457 BUFx6f_ASAP7_75t_SL at (96.066, 57.240), furthest load 97.7 um
    added wire17456 BUFx6f_ASAP7_75t_SL at (155.196, 95.850), furthest load 102.1 um
    added eco1_tvalid_and AND2x2_ASAP7_75t_SL at (216.810, 136.350), furthest load 0.5 um
    added eco1_reset_gate AND3x2_ASAP7_75t_SL at (12.690, 1.890), furthest load 42.1 um
    m_axis_tvalid register D, slow max: slack 212.1 ps from rst_n
    m_axis_tvalid register D, fast min: slack 104.9 ps from rst_n
    5 cells added, 9 nets to route: _110_ eco1_reset_mask eco1_tvalid_next net17315 net17454 net17455 net17456 out_valid u_control/u_frame_lock/_062_

The new path needs no hold buffer: the 339 um of wire and repeaters delay it
by more than the capture clock's lead at FF. Legalization placed the new cells
on sites that the fill had held, at most 4.1 um from where the script put
them, and moved no other cell.

The route
---------

``eco/route.tcl`` ran with 12 threads on the edited database. The first pass
ended with the usual first-pass markers around the new wires on M3 to M5, the
second with none, and there was no M1 or M2 marker::

    [INFO DRT-0199]   Number of violations = 35.
    Viol/Layer          M3     V3     M4     V4     M5
    Short                4      0     15      0      1
    [INFO DRT-0267] cpu time = 02:41:07, elapsed time = 00:14:48, memory = 31670.22 (MB), peak = 33918.95 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:33:37, elapsed time = 00:13:54, memory = 32583.18 (MB), peak = 35191.57 (MB)
    Total wire length = 425648 um.

    non-default rules at the layer spacing on M1 and M2 for the route: 340
    routed clock wires put back as they were: 349
    detailed route: 0 violations, antenna check: 0 violating nets

The wire length grew by 478 um over R10's 425,170 um, about the length of the
mask's path. Each pass visits every tile of the die, as a whole detailed route
does, so a route of five cells takes 33 minutes and 35 GB.

Sign-off
--------

The release 1.0 part of ``make signoff`` ran on the build folder at commit
53e62c6 and gave ``SIGNOFF PASS ddrs: 27 passed``; no input of release 1.0
changed after it. Its two scan shift checks shared one work folder and broke
each other's Verilator build (fixed in bc704b1); the shift of release 1.0's
final netlist was run again alone and passed. ECO 1 was made again with the
edit of a379468 and the route of bc704b1, and its part of ``make signoff``
(abstract, views, constraints, target check, Vt mix, hand-off, clock report,
scan shift, four-state simulation, sign-off run) ran at commit 577bcc2::

    SIGNOFF PASS ddrs_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The first sign-off of ECO 1 failed two items that the later commits answer:
``port_buffers`` (``rst_n`` met the AND3 with no buffer between) and the
plan's bound on ``nets_rerouted``, first for the taper marks (317) and then
because the bound of four had left out the five new nets (9).

.. list-table:: Release 1.0 and release 1.1 (ECO 1), sign-off figures of R11
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup WNS, ``func`` SS (ps)
     - +57.2 (``scan_out[8]``)
     - +57.4 (``scan_out[8]``)
   * - hold WNS, ``func`` and ``shift`` FF (ps)
     - +1.7 (SRAM ``addr_in[4]`` path)
     - +1.7 (the same path)
   * - setup WNS, ``shift`` SS (ps)
     - +5,557.2
     - +5,557.4
   * - hold WNS, ``func`` SS (ps)
     - +28.1
     - +28.1
   * - logic cells, Vt mix (SLVT / LVT / RVT)
     - 109,819: 30.8% / 7.0% / 62.2%
     - 109,824: 30.8% / 7.0% / 62.2% (33,821 SLVT)
   * - cell area, wire length
     - 15,464 um2, 425,170 um
     - 15,465 um2, 425,649 um
   * - power, IR drop VDD / VSS
     - 78.27 mW, 1.39% / 1.50%
     - 78.27 mW, 1.39% / 1.50%
   * - routing, DRC, LVS, antennas
     - clean
     - clean
   * - frozen check against release 1.0
     -
     - cells added 5 (at most 6), moved 0, removed 0, resized 0; nets
       rerouted 9 (at most 10); ports, pins, pin order, outline, clock tree
       and placement unchanged

The new path itself, read with the flow's extraction of the final database
and the sign-off modes but without their derates: setup +256.2 ps at SS and
hold +84.0 ps at FF in ``func`` (+86.3 ps in ``shift``). The worst paths of
the block are those of release 1.0. Equivalence (``equiv`` against the
synthesis of the patched RTL, 98,438 cells) and ``rtl`` against the patched
RTL both passed, as did gate simulation of both netlists with the patched
bench, mutants and coverage. The clock report of release 1.1 equals release
1.0's (``clk`` skew 85.5 ps at SS and 43.3 ps at FF, ``axil_clk`` 27.8 and
16.4 ps). The scan shift of the final netlist, the four-state simulation of
the patched RTL, the target check (59 items) and the Vt-mix script passed.
A whole ``make signoff`` from a clean checkout, which rebuilds release 1.0
first, was not run for ECO 1.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 577bcc2 in
54 minutes, with the sign-off run of ECO 1 on the machine for its first 25
minutes: ``0 branches or checks failed``, including the new ECO 1 steps
(``eco1-copy``, ``signoff-eco1-rtl`` with design, bench, coverage and mutants,
``xcheck-eco1``).
