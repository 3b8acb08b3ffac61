R05 balanced clock tree
=======================

R04 spent 17,047 hold buffers and still missed hold at FF. Counting the loads
of those buffers in the R04 database showed that 9,728 of them fed the scan
input of a flop: the placement-ordered chains passed from one clock leaf to
another at 7,749 of their 13,044 links, and every change of leaf put the skew
between two leaves, and the 5% derate of their uncommon clock path, on a shift
path with no logic. R05 repeats the tree on the same placed database (R03) with
three changes in the hooks (``cts_prepare.tcl``, ``clock_balance.tcl``,
``scan_reorder.tcl``, ``cts_repair.tcl``):

1. The eight SRAM clock pins are disconnected while the tree is built and then
   connected to the nearest leaf net of the ungated ``clk`` tree.
2. ``axil_clk`` is delayed at its root by BUFx4f stages, one at a time, until
   the median arrival at its registers comes within half a stage of the median
   at the ``clk`` registers (SS, placement parasitics). Six stages were added,
   and the gap went from 138.1 ps to 2.3 ps.
3. Each scan chain is reordered between its first and last flop so that the
   flops of one leaf follow one another. The changes of leaf along the chains
   went from 7,749 to 1,805. Thirteen buffers that repair had put on the old
   shift paths drove nothing afterwards and were removed.

The hold margin of the repair went from 15 ps to 5 ps. The stage ran as
``python3 flow/stage.py cts`` with 6 threads in a work folder of its own.

Results from ``ddrs_cts.rpt`` (placement parasitics)::

    setup slow     WNS     54.2 ps  TNS        0.0 ps
    setup fast     WNS    231.5 ps  TNS        0.0 ps
    hold  slow     WNS     16.5 ps  TNS        0.0 ps
    hold  fast     WNS      4.8 ps  TNS        0.0 ps
    register inputs missing hold before repair: 162 scan inputs, 1310 others

and from the repair log::

    [INFO RSZ-0046] Found 1688 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5153 hold buffers.

The hold buffers fell from 17,047 to 5,153 and hold is met at both corners.
By their loads, 494 feed scan inputs (9,728 in R04), 3,485 feed logic, 390 the
data input of a flop and 837 the SRAM inputs (772 of them write data).

``make clock-report`` (the project's skew script, one corner a session,
placement parasitics with clock wires on M5)::

    corner slow
    clk registers          12205  insertion min 358.0  median 397.8  max 462.6  skew 104.6 ps
    clk SRAM clock pins        8  insertion min 442.8  median 455.3  max 462.6  skew  19.8 ps
    clk port registers        52  insertion min 400.5  median 415.7  max 423.6  skew  23.1 ps
    axil_clk registers       863  insertion min 391.5  median 398.3  max 421.2  skew  29.6 ps
    axil_clk port registers   98  insertion min 395.0  median 396.9  max 406.5  skew  11.5 ps
    corner fast
    clk registers          12205  insertion min 189.4  median 215.2  max 264.3  skew  74.9 ps
    clk SRAM clock pins        8  insertion min 247.9  median 260.1  max 264.3  skew  16.4 ps
    clk port registers        52  insertion min 216.4  median 224.8  max 228.0  skew  11.6 ps
    axil_clk registers       863  insertion min 199.6  median 205.4  max 215.5  skew  15.9 ps
    axil_clk port registers   98  insertion min 205.5  median 207.3  max 208.7  skew   3.1 ps

The two trees now meet at the same median arrival at both corners. The skew
over all ``clk`` registers is still 105 ps at SS, from the gated branches, and
the SRAMs now see the clock 57 ps after the median register, because each
hangs on a leaf whose driver lies 18 to 33 um from its clock pin. A late SRAM
clock costs hold at the SRAM inputs (the 772 write-data buffers). Connecting
each SRAM one level higher in the tree is the next step for both.

The Vt-mix script fails on this database: SLVT 33.7%, LVT 6.2%, RVT 60.1%
(at most 32% SLVT). The RVT hold buffers that diluted the mix in R04 are gone.
