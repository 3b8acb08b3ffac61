R07 second routed block
=======================

R07 answers the sign-off misses of R06 in the flow and builds the block again
from the placed database of R03, in a work folder of its own, with the flow of
commit ee4b39b (stages ``cts``, ``grt``, ``route``, ``eco``, ``final``):

- each SRAM clock pin gets a BUFx12f of its own, driven from the net that
  drives the nearest ungated leaf buffer (``clock_balance.tcl``);
- a scan_in port that reaches a flop without a buffer gets an input buffer
  after the tree (four ports, ``scan_reorder.tcl``);
- global routing repairs hold with 15 ps of margin (5 ps in R06) and slew
  with 20% of margin;
- the ``eco`` stage copies the routed database before it extracts.

The tree stage inserted 4,392 hold buffers (159 scan inputs and 1,217 other
register inputs missed hold before repair). Global routing left no overflow
(15.0% of the resources used), repaired 26 slew misses and inserted 1,925
hold buffers. With its parasitics (``ddrs_grt.rpt``)::

    setup slow     WNS     55.1 ps  TNS        0.0 ps
    setup fast     WNS    243.3 ps  TNS        0.0 ps
    hold  slow     WNS     29.1 ps  TNS        0.0 ps
    hold  fast     WNS     11.2 ps  TNS        0.0 ps

Detailed routing with 12 threads took 51 minutes; the violations after each
pass were 20,676, 2,147, 1,087, 20, 3, 3 and 0, for 422,213 um of wire and
934,616 vias. The extracted slack of the ``eco`` stage (``ddrs_eco.rpt``)::

    setup slow     WNS     79.3 ps  TNS        0.0 ps
    setup fast     WNS    253.8 ps  TNS        0.0 ps
    hold  slow     WNS     -4.3 ps  TNS       -4.3 ps
    hold  fast     WNS     -5.4 ps  TNS      -12.7 ps

``make clock-report`` with the final SPEF::

    corner slow
    clk registers          12205  insertion min 316.4  median 347.6  max 393.2  skew 76.8 ps
    clk SRAM clock pins        8  insertion min 360.3  median 370.3  max 376.1  skew 15.7 ps
    clk port registers        52  insertion min 350.7  median 358.0  max 364.7  skew 14.0 ps
    axil_clk registers       863  insertion min 380.7  median 390.7  max 407.9  skew 27.2 ps
    axil_clk port registers   98  insertion min 386.1  median 389.0  max 398.4  skew 12.2 ps
    corner fast
    clk registers          12205  insertion min 169.3  median 191.1  max 211.1  skew 41.8 ps
    clk SRAM clock pins        8  insertion min 200.0  median 207.3  max 207.8  skew  7.8 ps
    clk port registers        52  insertion min 192.6  median 200.6  max 203.5  skew 10.9 ps
    axil_clk registers       863  insertion min 194.5  median 203.4  max 210.1  skew 15.6 ps
    axil_clk port registers   98  insertion min 201.0  median 204.0  max 206.3  skew  5.4 ps

The SRAMs now see the clock 23 ps after the median ``clk`` register at SS
(57 ps in R05), and the skew over the ``clk`` registers fell from 87 to 77 ps
at SS and from 70 to 42 ps at FF. The ``axil_clk`` registers still see the
clock 43 ps after the ``clk`` registers at SS, because its root was balanced
with placement parasitics.

The project's checks on this layout: ``make abstract check-targets`` 55 of 55,
the scan shift of the final netlist through all 16 chains passes, and the
Vt-mix script fails with SLVT 33.3%, LVT 6.2% and RVT 60.5% of 108,377 logic
cells.

The whole sign-off run on this layout (``signoff run signoff/ddrs.toml
--record``, SS, TT and FF in both modes) passed 22 checks, among them routing,
lvs, clocks, electrical, power (78.4 mW), ir, gatesim (24 of 24), equiv, rtl,
mutants and coverage. Two checks miss and stood as open items:

- slack: hold misses by up to 4.0 ps at FF on 4 of 26,713 endpoints (3.5 ps
  at SS on 1, 2.5 ps at TT on 2); setup slack is +83.1 ps;
- drc: M6.W.2 (282), V5.S.1-2-3 (3,190) and V7.M7.EN.1 (268) at the power
  grid's M5-to-M8 via stacks. The markers of R06 that came from the dropped
  patch wires are gone.

The run ended SIGNOFF FAIL rather than OPEN because the pending rows of
routing, lvs, clocks, electrical and record, written for R06, had nothing left
under them; those rows are removed. The run wrote ``runs/signoff.csv`` with
its figures (cell area 15,359 um2, wire length 422,210 um).
