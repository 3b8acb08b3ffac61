R04 first clock tree
====================

A first clock tree was built on the placed database of R03 with the kit's
tree builder (BUFx12f buffers, clock wires estimated on M5, sink clustering),
then the functional constraints were read again with the tree built, and setup
and hold were repaired over both corners with 15 ps of hold margin (the hooks
``cts_prepare.tcl`` and ``cts_repair.tcl``). The stage ran once by hand with 5
threads and once as ``make cts`` with 8 threads, which took 7 minutes; both
gave the figures below.

The flow's report after repair (``ddrs_cts.rpt``, placement parasitics)::

    setup slow     WNS     59.3 ps  TNS        0.0 ps
    setup fast     WNS    232.7 ps  TNS        0.0 ps
    hold  slow     WNS     19.9 ps  TNS        0.0 ps
    hold  fast     WNS     -8.4 ps  TNS     -111.9 ps

and from the repair log::

    [INFO RSZ-0046] Found 6940 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 17047 hold buffers.

Setup holds after the tree, but hold cost 17,047 buffers, about a sixth of the
design, and still misses by 8.4 ps at FF. The cause is the spread of the clock
arrivals. At SS the 13,060 flops see the clock between 253 ps and 458 ps
(median 420 ps); ``report_clock_latency`` gives 298 ps to 458 ps on ``clk``, a
skew of 160 ps, with the latest sinks behind the window clock gates of the
delay buffers and the earliest on ungated flops nearby. The scan paths from
one flop's QN straight into the next flop's SI have no logic, so any skew
between neighbours becomes a hold miss. The builder balances the gated
branches only coarsely, as the tool notes for this kit warn.

The project's Vt-mix script (``make vt-mix``) counts 119,102 logic cells after
the tree, with SLVT 30.3%, LVT 5.6% and RVT 64.1%, and passes. On the placed
database of R03 it fails (SLVT 35.9%). The pass comes only from the hold
buffers, which are RVT and dilute the SLVT share, so the mix is not yet
recovered in substance.

A second tree with ``-balance_levels`` added to the tree builder's arguments
gave a bit-identical database (same checksum, the same 17,047 hold buffers), so
level balancing does not reach the gated branches here.

Next steps, not yet taken: balance the gated branches (build the tree below
each clock gate first, or give the gates' outputs their own clustering), hang
the SRAM clock pins on the register tree, order the scan chains so that
neighbours share a clock gate, and reduce the hold margin once the skew is
down. Detailed routing waits until hold is met with far fewer buffers.
