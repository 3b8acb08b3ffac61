R06 first routed block
======================

The clock tree of R05 was routed with the scripted stages ``grt``, ``route``
and ``eco`` of ``flow/stage.py`` (global route with repair, detailed route,
fill cells, and the extracted slack report).

Global routing, with a quarter of every layer held back (``fastroute.tcl``),
left no overflow (0 / 0 / 0, 15.1% of the routing resources used). Its repair
found 11 slew misses (8 cells resized, 14 buffers) and 140 hold endpoints under
5 ps (135 buffers). Slack with the global router's parasitics
(``ddrs_grt.rpt``)::

    setup slow     WNS     23.5 ps  TNS        0.0 ps
    setup fast     WNS    239.3 ps  TNS        0.0 ps
    hold  slow     WNS      7.2 ps  TNS        0.0 ps
    hold  fast     WNS      4.9 ps  TNS        0.0 ps

Detailed routing with 14 threads took 58 minutes and 37 GB. The violations
after each pass were 20,705, 2,146, 1,209, 22, 2, 2 and 0. The wires are
422,481 um long with 930,407 vias, and no wire lies on M1, M8 or M9; 83 um are
on M7. The antenna check found no violation, so no diode was inserted. The
design area after routing is 21,047 um2 (55% of the core).

The ``eco`` stage extracted the routed database with the kit's rules
(``ddrs_eco.rpt``, one RC corner for both timing corners)::

    setup slow     WNS     43.5 ps  TNS        0.0 ps
    setup fast     WNS    254.1 ps  TNS        0.0 ps
    hold  slow     WNS    -12.7 ps  TNS      -15.5 ps
    hold  fast     WNS     -16.0 ps  TNS      -47.1 ps

Setup gained 20 ps over the global-route estimate. Hold lost up to 21 ps, on a
few endpoints only: at FF the worst are the shift input of the first flop of
the ``axil_clk`` chain (-16.0 ps), ``applied`` and ``commit`` (-2.2 and -2.0
ps), write data bit 45 of three SRAMs (-5.0 to -4.2 ps) and one window flop's
shift input (-4.1 ps). Everything else holds by more than 3.8 ps.

A timing ECO on the routed database was tried twice: hold repair with 10 ps
of margin (2 buffers, 1 resize), legalization with every other cell locked,
the wires of the changed cells' nets destroyed, an incremental global route and
a detailed route of the loaded database. In both tries the detailed router's
first pass reached about 900,000 violations at 30% (1.9 million at 80% in the
first try, where the cells were not locked), and both runs were stopped. Both
tries had extracted the database in memory before the repair, and the sign-off
notes on routing say that extraction drops the router's patch wires, so the
cause may lie there; it was not pursued further.

The same fault hit the ``eco`` stage itself: it wrote the database after the
extraction, and the full sign-off run on this layout (``signoff run`` with its
own output folder) found the router's checker reporting 22,503 minimum-area
markers on M2, 4,949 corner-spacing markers on M3 and about 1,900 more, and 38
short wire ends of the database missing from the GDS. The stage now copies the
routed database before it extracts. The hold misses are answered in the next
run by 15 ps of hold margin at global routing, ahead of detailed routing.

The whole sign-off run on this layout (``signoff run signoff/ddrs.toml``,
extracted afresh by the tool, SS, TT and FF in both modes) ended SIGNOFF FAIL
with 22 checks passed, among them bench, gatesim (24 of 24), equiv, rtl,
structure, crossings, sdc, constrained, exceptions, power (78.3 mW) and ir.
The failures and their causes are the rows of ``signoff/pending``. Figures of
that run: setup slack +43.5 ps, hold slack -14.9 ps, cell area 15,278 um2,
wire length 422,480 um.

Worst setup path at SS (``timing/func/SS/setup.rpt`` of that run, abridged)::

    Startpoint: u_analysis/u_transform/serial_index[1]$_SDFF_PP0_ (clk)
    Endpoint:   u_analysis/u_transform/plain[41]$_DFF_P_ (clk)
                                        1.2323   data arrival time
                             -0.0300    1.2663   clock uncertainty
                              0.0338    1.3001   clock reconvergence pessimism
                             -0.0243    1.2758   library setup time
                                        0.0435   slack (MET)

Worst hold path at FF (``timing/func/FF/hold.rpt``): from ``scan_in[15]``
through four hold buffers to the shift input of
``u_control/u_registers/g_subband[3].u_delay_int/g_lane[0].lane_value[5]``,
slack -14.9 ps, followed by ``applied`` (-2.2 ps) and ``commit`` (-2.0 ps).

The project's own checks on this layout: ``make clock-report`` with the final
SPEF (table in the README), ``scripts/vt_mix.py`` (SLVT 33.6%, fails), the
scan shift of the final netlist through all 16 chains (passes), and ``make
abstract check-targets``, which passed 55 of 55 items: the outline, the
starting utilization and the pin edges of the floorplan check, no signal wire
on or beside a reserved M7 track (15 M7 segments and 30 vias of signal nets
in all), no signal wire above M7, and in the abstract all 1,149 reserved
tracks open and all 2,298 other M7 tracks obstructed.
