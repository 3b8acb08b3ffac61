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
a detailed route of the loaded database. In both tries the detailed router
treated the kept wires as obstacles of nets that it routed again, and its
first pass reached about 900,000 violations at 30% (1.9 million at 80% in the
first try, where the cells were not locked). Both runs were stopped. The
``eco`` stage therefore reports the extracted slack and passes the database
through, and the hold misses are answered in the next run by a larger hold
margin at global routing, ahead of detailed routing.
