R03 placement with scan
=======================

The second placement (``make place`` at T = 4 on the flow of commit 6dca0d0,
8 threads) swaps every flop for its scan twin after the floorplan and
stitches 16 chains after global placement. The outline now counts the flops at
their scan size, so the die grew from 215.73 x 172.58 um to 220.59 x 176.47 um
for the same 53%. The place stage took 24 minutes with synthesis.

The stitching gave 15 chains of ``clk`` (813 or 814 flops) and one of
``axil_clk`` (863 flops). The flow's report after detailed placement and setup
repair over both corners, with ideal clocks (``ddrs_place.rpt``)::

    cells          99720 (taps aside)
    cell area      14418.9 um2
    utilization    52.8%
    vt RVT         57.6%
    vt LVT         6.5%
    vt SLVT        35.9%
    setup slow     WNS     48.8 ps  TNS        0.0 ps
    setup fast     WNS    227.7 ps  TNS        0.0 ps
    hold  slow     WNS     -5.4 ps  TNS       -5.4 ps
    hold  fast     WNS    -12.0 ps  TNS    -1640.7 ps

The worst setup path is no longer in the datapath but at a chain end: the last
flop of chain 8 lies in the synthesis history, and its output reaches
``scan_out[8]`` through two wire buffers (421 ps against 470 ps). The datapath
paths keep about 110 ps. The hold misses at FF are left for repair after the
clock tree, because with ideal clocks they carry no information yet.

The first flow with the scan swap timed ``scan_en`` into its 13,060 SE pins at
1 GHz and showed setup misses of up to 1.2 ns after repair. ``scan_en`` changes
only in shift mode, where both clocks run at 10 ns, so the flow's constraints
time it over ten cycles of ``clk`` with hold kept at the launch edge; the
sign-off modes are unchanged.

The project's floorplan check passed all 48 items (53.01% at the start,
1.2500:1, rows flush and centred, channels of 10.98 um, a 10.01 um clock gap,
no cell in a keep-out, 194 pins on their sides, 1,149 of 3,447 M7 tracks
reserved, 2,624 M7 power pads with none on a reserved track), and the early
sign-off check passed lock, placement (taps), exceptions, constrained and sdc
on ``3_place.odb``.

The SLVT share of 35.9% is above the product limit of 32%, and the RVT share
of 57.6% is above its floor of 30%. The mix is recovered by Vt swaps after
timing closure, which has not been done yet.
