R08 whole build from a clean checkout
=====================================

R08 is one ``make signoff THREADS=12`` on a fresh clone of commit 200a2db,
with an empty ``build/``: synthesis, floorplan, placement, clock tree, global
and detailed routing, fill, GDS, abstract, Liberty views, the project's own
checks and the whole ``signoff run`` (with ``--record``), in one piece. Its
flow differs from R07's in three places:

- the power grid's M5-to-M8 stacks are one cut of V5, V6 and V7 each, and
  every M8 strap is centred on an M6 track (pitch 10.752 um), so the three
  cuts lie on one line (``pdn.tcl``). A trial stream of the floorplan's
  grid alone (layers V4 to M9, cells empty), checked with the kit's rule
  deck, found 984 V7.M7.EN.1 markers with one-cut stacks off the M6 tracks
  and none once they were on them; M6.W.2 and V5.S.1-2-3 were gone with
  the first step. That trial counted stacks only through the deck; it did
  not compare the stacks of the two nets, which is how the loss below went
  unseen;
- the ``axil_clk`` root is balanced at the tree so that its estimated median
  arrival comes 43 ps ahead of ``clk``'s, the routed gap of R07
  (``axil_balance.tcl``); a trial balance again at global routing found the
  same gap as placement (1.0 ps against 3.4) and was dropped;
- the flow's SDC asks 15 ps more hold on the ``scan_in`` ports; the sign-off
  modes are unchanged. Global routing repairs hold with 15 ps of margin as
  before: a trial with 25 ps found 10,129 endpoints to repair.

Stages
------

Synthesis, floorplan and placement ran while a CI check of the same commit
shared the machine. The tree stage put 4 BUFx4f at the ``axil_clk`` root
(estimated gap 48.9 ps against the lead of 43.0 ps), reordered the 16 chains
by clock leaf (leaf changes 7,749 before, 1,805 after), and inserted 5,814
hold buffers (4,392 in R07; 159 scan inputs and 1,206 other register inputs
missed hold before repair). The rise was not broken down by load; a likely
cause is the lead, which makes the estimated paths from ``axil_clk`` to
``clk`` registers 49 ps tighter in hold than they turn out after routing.

Global routing (25 minutes) left no overflow (15.0% of the resources used),
repaired 24 slew misses (15 resized, 25 buffers) and 1,778 hold endpoints
(1,893 buffers). With its parasitics (``ddrs_grt.rpt``)::

    setup slow     WNS     50.0 ps  TNS        0.0 ps
    setup fast     WNS    230.3 ps  TNS        0.0 ps
    hold  slow     WNS     23.6 ps  TNS        0.0 ps
    hold  fast     WNS     11.5 ps  TNS        0.0 ps
    clk median arrival less axil_clk's at the latest corner: 48.5 ps

Detailed routing with 12 threads took 73 minutes and 36.8 GB; the violations
after each pass were 20,708, 2,213, 1,064, 31, 12, 10, 10 and 0, for
424,629 um of wire and 942,262 vias (440 um on M7, none on M8 or M9). The
antenna check found no violation. The design area after routing is
21,228 um2 (56% of the core).

The ``eco`` stage's extracted slack (``ddrs_eco.rpt``)::

    setup slow     WNS     59.8 ps  TNS        0.0 ps
    setup fast     WNS    236.9 ps  TNS        0.0 ps
    hold  slow     WNS     16.4 ps  TNS        0.0 ps
    hold  fast     WNS     -6.0 ps  TNS       -6.0 ps
    clk median arrival less axil_clk's at the latest corner: 4.7 ps

The routed ``axil_clk`` median now lies 4.7 ps ahead of ``clk``'s at SS
(43 ps behind in R07). The one hold miss of the flow's constraints is the
shift input of ``u_control/u_registers/g_subband[3].u_delay_int/
g_lane[0].lane_value[5]``, a scan flop of the ``axil_clk`` chain, at FF.

Own checks and sign-off
-----------------------

``make abstract check-targets``: 55 of 55. ``make clock-report`` with the
final SPEF::

    corner slow
    clk registers          12205  insertion min 317.2  median 347.1  max 399.8  skew 82.6 ps
    clk SRAM clock pins        8  insertion min 360.8  median 368.6  max 375.2  skew 14.4 ps
    clk port registers        52  insertion min 351.9  median 357.2  max 364.5  skew 12.6 ps
    axil_clk registers       863  insertion min 335.2  median 342.7  max 361.6  skew 26.3 ps
    axil_clk port registers   98  insertion min 339.5  median 342.4  max 350.1  skew 10.6 ps
    corner fast
    clk registers          12205  insertion min 173.7  median 191.3  max 214.2  skew 40.5 ps
    clk SRAM clock pins        8  insertion min 200.4  median 206.5  max 207.2  skew  6.9 ps
    clk port registers        52  insertion min 193.6  median 200.0  max 203.2  skew  9.7 ps
    axil_clk registers       863  insertion min 171.1  median 178.3  max 185.7  skew 14.6 ps
    axil_clk port registers   98  insertion min 177.2  median 180.3  max 181.5  skew  4.3 ps

The Vt-mix script fails (SLVT 32.9%, LVT 6.1%, RVT 61.0% of 109,762 logic
cells); the scan shift of the final netlist passes through all 16 chains, and
the four-state simulation passes.

The whole ``signoff run`` (SS, TT and FF in both modes, ``-j 12
--record``) took 20 minutes and passed 24 checks. Figures: setup slack
+63.7 ps, hold slack +2.8 ps over 53,586 timed endpoints, power 78.5 mW, cell
area 15,459 um2, wire length 424,630 um. It ended SIGNOFF FAIL on three
checks:

- slack and drc: nothing failed under their pending rows, written for R07,
  and the tool fails a row that has nothing left under it. Both rows are
  removed. The drc deck ran on 83 of the die's 414 windows (the tool's
  sample) and found no judged marker; the via-stack rules of R07 are clean
  there.
- ir: VDD drops 1.4%, VSS 23.6% (165 mV at the SRAM
  ``u_path/g_buffer[1]``, at most 3%). The floorplan database holds 656
  M5-to-M8 stacks on VDD and 410 on VSS: the six VSS M8 straps above
  y = 110 um have none. The M8 pitch of 10.752 um drifts 48 nm a period
  against the M6 pairs at 10.8 um, so those VSS straps come within 51 nm or
  less of a VDD M6 strap, and pdngen places no stack there. A scratch grid
  on the same floorplan with the M6 pitch at 10.752 um gave 656 stacks on
  each net, and the kit's deck on its stream (V4 to M9) found only the
  markers that it finds inside the via cells themselves (V4.AUX.1,
  V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2 at the cells' origin), as for the
  grid of R08. That change has not been through the flow
  (``signoff/pending`` ``ddrs:ir``).

The whole ``make signoff`` took 187 minutes with 12 threads; it reported 7
steps passed and 2 failed (vt-mix and signoff).
