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
rule and short only of the rule's spacing. The router that drew those wires
reported no violation, so it did not hold the wires at the pins to the rule;
read back from the database, the same wires are checked against it, and the
router cannot mend them because it does not route them again. The cause is
therefore in how a session reloads a routed database, not in the repair.

The fix, in ``eco/route.tcl``, sets the rules' M1 and M2 spacing to the
layers' own for the route and restores it before the database is written. The
clock reaches those layers only at the cells' pins. A first version took the
rules off the routed nets instead. Its route of ECO 1 was clean after two
passes, but the router wrote the 349 clock nets back as taper segments: a DEF
comparison found their geometry unchanged, while the frozen check counted 357
rerouted nets. With the spacing relaxed instead, the rules stay on the wires.

The ``eco`` stage of release 1.0 keeps its frozen route script, because a
change there would rebuild the release's later stages; its row in
``signoff/pending`` now gives this cause.

The edit
--------

The patched RTL gives the output register
``out_valid & rst_n & rst_n_q & !synthesis_rst``. In the netlist the three new
terms are the ``rst_n`` port net, the output of an inverter on ``core_rst``
(the QN of ``rst_n_q``) in the frame lock, and the QN of ``synthesis_rst``.
The ``rst_n`` pin lies at the south-west corner and the output register at the
east edge, 339 um apart. The first plan took ``rst_n`` behind the port
register's six hold buffers and built the mask from a NAND2 and a NOR2; with
placement parasitics it missed setup at SS by 173 ps, because the port's
budget leaves about 500 ps for the whole crossing and the hold buffers and
gates took 300 of them. The edit now takes ``rst_n`` at the port, ahead of
those buffers, into one AND3 beside the pin, sends the mask across the die,
and gates ``out_valid`` with an AND2 beside the register. ``repair_design``,
with every other net marked dont_touch, buffered the mask with three
repeaters, and every new cell is SLVT. The report of the edit
(``ddrs_eco1_edit.rpt``, placement parasitics, the flow's constraints)::

    added wire17458 BUFx6f_ASAP7_75t_SL at (35.856, 20.790), furthest load 96.7 um
    added wire17457 BUFx6f_ASAP7_75t_SL at (96.066, 57.240), furthest load 97.7 um
    added wire17456 BUFx6f_ASAP7_75t_SL at (155.196, 95.850), furthest load 102.1 um
    added eco1_tvalid_and AND2x2_ASAP7_75t_SL at (216.810, 136.350), furthest load 0.5 um
    added eco1_reset_gate AND3x2_ASAP7_75t_SL at (12.690, 1.890), furthest load 42.1 um
    m_axis_tvalid register D, slow max: slack 239.8 ps from rst_n
    m_axis_tvalid register D, fast min: slack 92.6 ps from rst_n
    5 cells added, 9 nets to route: _110_ eco1_reset_mask eco1_tvalid_next net17454 net17455 net17456 out_valid rst_n u_control/u_frame_lock/_062_

The new path needs no hold buffer: the 339 um of wire and repeaters delay it
by more than the capture clock's lead at FF. Legalization placed the new cells
on sites that the fill had held, at most 4.1 um from where the script put
them, and moved no other cell.
