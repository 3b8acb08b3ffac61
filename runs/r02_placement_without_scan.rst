R02 placement without scan
==========================

The first placement of the full design at T = 4 (``make place`` on the RTL of
commit e9b092d, 98,444 cells, die 215.73 x 172.58 um at 53%) ran through global
placement and resizing, and stopped in the detailed placement hook on an unset
flow variable::

    Error: detail_place.tcl, 42 can't read "::env(SETUP_SLACK_MARGIN)": no such variable

The database after global placement and resizing (``3_4_place_resized.odb``)
was timed at the SS corner with the functional constraints, placement
parasitics and ideal clocks (OpenSTA ``report_checks``, 5% derates, 30 ps setup
uncertainty)::

    worst slack max 126.89
    tns max 0.00
    worst slack min -0.97

The worst path runs inside the forward transform of the analysis bank, from the
serial index register through a 45-load inverter and the twiddle selection
into a 38-bit carry chain (815 ps of 942 ps). The AXI4-Lite domain has 581 ps
of slack.

The run decided two things. The RTL needs no timing fix before the clock tree,
since the setup margin at placement is 127 ps with ideal clocks. And the run
had no scan flops, which cost area and timing, so the scan swap and the
stitching by placement were added to the flow before the next run (R03).
