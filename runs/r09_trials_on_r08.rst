R09 trials on the databases of R08
==================================

R09 groups the trials that were run on copies of R08's databases, each in a
work folder of its own, to decide what went into the closing build (R10). None
of them changes R08's layout.

Clock tree: the gated branches
------------------------------

The tree stage was run again from R08's placed database with 4 threads; it
gave R08's tree exactly. The project's clock report, extended by a line for
the ungated registers and the gated branches furthest from their median, gives
for the tree database at SS (placement parasitics)::

    clk ungated registers   6797   insertion min 387.8  median 404.6  max 423.2

The earliest branches are the even-sample gates of ``u_path/g_buffer[3]`` and
``g_buffer[2]`` (358.0 to 359.1 ps, 46 ps early). Their gate takes the clock
at 254.6 ps through four buffers with no delay stage, one cell level fewer than
the ungated registers. The latest are the window gates
``g_buffer[7].g_window[3]`` and ``g_buffer[3].g_window[0]`` (434.5 to
435.9 ps, 31 ps late), each behind a delay buffer (``delaybuf_1_clk``, 43 ps)
that the tree builder put in front of that gate alone. The builder hangs all
65 gates on a tree of their own and balances each branch in whole BUFx12f
stages of 43 to 45 ps, so a branch lands up to a stage early or late. Gate
placement (every gate within 11.4 um of its registers' centre), fanout (32
registers at both ends) and the gates' input wires (0.5 to 24 um) were ruled
out. 46 of the 65 branches lie more than 10 ps from the ungated median.

Three trials each tested one remedy at the tree stage, with delay stages of
BUFx4f (23.0 ps, measured in the run):

.. list-table::
   :header-rows: 1

   * - Tree stage, SS
     - R08
     - T1: early branches padded, late gates lifted
     - T2: late gates lifted
     - T3: early branches padded
   * - clk min / median / max (ps)
     - 358.0 / 398.9 / 435.9
     - 387.8 / 402.9 / 437.2
     - 358.0 / 398.3 / 440.4
     - 387.8 / 403.2 / 435.9
   * - clk skew SS / FF (ps)
     - 77.9 / 44.6
     - 49.3 / 25.9
     - 82.4 / 56.9
     - 48.1 / 25.6
   * - hold misses before repair (scan + other)
     - 159 + 1,206
     - 190 + 1,190
     - 187 + 1,206
     - 181 + 1,190
   * - hold buffers at the tree
     - 5,814
     - 6,231
     - 5,938
     - 6,321
   * - setup WNS slow (ps)
     - 54.2
     - 32.1
     - 54.2
     - 32.1

Padding the early branches took 30 ps off the skew but added 400 to 500 hold
buffers and 22 ps of setup at ``scan_out[8]``, whose last flop lies in a padded
branch. Lifting a late gate onto the net above loaded that net and made three
sibling windows about 34 ps late. The global skew is therefore not what sets
the hold-buffer count here, and all three trials were dropped; the breakdown
of the hold buffers by branch was not made. The specification now states a
skew budget (section Clocking and test) against which the routed tree is
judged.

The ``axil_clk`` lead was not changed. Clock-wire models at the tree stage
against R08's routed medians (``clk`` 347.1 ps, ``axil_clk`` 342.7 ps):

.. list-table::
   :header-rows: 1

   * - Clock wires at the tree stage
     - clk median (ps)
     - axil_clk median (ps)
     - gap (ps)
   * - M5, as the tree is sized
     - 398.9
     - 351.8
     - 47.0
   * - M7
     - 369.4
     - 344.0
     - 25.4
   * - M5 R and C scaled by 0.7
     - 345.3
     - 333.5
     - 11.8
   * - M5 R and C scaled by 0.6
     - 329.4
     - 328.5
     - 1.0

The routed ``clk`` tree matches a scale of about 0.7 and ``axil_clk`` about 0.9
or more: the long, double-spaced ``clk`` trunks lose more delay in routing
than the short ``axil_clk`` nets. A lead derived from any one model at the tree
stage would miss by 10 to 20 ps, so the lead of 43 ps stays, and the gap is
measured after extraction by the ``eco`` stage and by the clock report.

Vt recovery
-----------

``flow/vt_recover.tcl`` ran on a copy of R08's routed database with the
extraction of R08's ``eco`` stage, 2 threads, 442 s. Its report
(``ddrs_vt.rpt``)::

    before: 109762 logic cells, SLVT 36104 (32.89%), LVT 6677 (6.08%), RVT 66981 (61.02%)
    round 1: 2306 swaps tried, 0 undone, 2306 kept (1337 to RVT)
    stopped: mix reached after 2306 swaps; 58 master pairs compared in the LEF, all equal
    after: 109762 logic cells, SLVT 33798 (30.79%), LVT 7646 (6.97%), RVT 68318 (62.24%)

WNS and TNS of every scene were the same before and after:

.. list-table::
   :header-rows: 1

   * - Scene
     - setup WNS (ps)
     - hold WNS (ps)
   * - flow constraints, SS / FF
     - 59.8 / 241.3
     - 16.4 / -7.0 (the flow's extra 15 ps on ``scan_in``)
   * - ``func``, SS / FF
     - 64.0 / 242.4
     - 16.4 / 1.6
   * - ``shift``, SS / FF
     - 5,581.4 / 5,745.5
     - 40.3 / 5.7

Leakage at TT fell from 415.2 to 393.8 uW in the standard cells (1.446 to
1.425 mW with the SRAMs' typical-only figure), with OpenSTA's default activity.
An odb comparison of input and output found the same instances, placement,
connections and wires (425,357,942 dbu on 109,555 nets); only the 2,306
masters differ, each within its family. Fill, GDS, DRC, LVS and sign-off were
not run on that database.

Repair on the routed database
-----------------------------

The ``eco`` stage was rewritten as three kinds of OpenROAD session: extraction
(which drops the router's patch wires, so it never writes the database),
repair from a fresh ``read_db`` with the extracted SPEF, and a detailed route
of the changed nets with no timing loaded. On R08's routed database the repair
session found the one hold miss of the flow's constraints::

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.

Legalization moved 2 cells by at most 0.4 um, and four nets lost their wires.
The detailed route of those nets reads the database's existing wires but still
computes pin access for every cell and visits every tile of the die in its
first pass. Two tries with 4 threads were stopped at 10% of the first pass
after 6:43 and 7:15 (13.6 and 16.9 GB). A third try with 8 threads and the
scripts of commit 9f48f55 ran two whole passes::

    [INFO DRT-0166] Complete pin access.
    [INFO DRT-0267] cpu time = 01:00:59, elapsed time = 00:07:42, memory = 1108.59 (MB), peak = 1144.71 (MB)
    [INFO DRT-0199]   Number of violations = 646.
    Viol/Layer          M1     M2
    Metal Spacing      149    497
    [INFO DRT-0267] cpu time = 03:11:53, elapsed time = 00:25:32, memory = 31030.25 (MB), peak = 32784.56 (MB)
    [INFO DRT-0199]   Number of violations = 646.
    [INFO DRT-0267] cpu time = 03:05:25, elapsed time = 00:25:57, memory = 31980.74 (MB), peak = 33752.16 (MB)

The markers appeared evenly over the die as the first pass went from tile to
tile (273 at 30%, 548 at 80%), far from the four changed nets, and the second
pass left all 646. They lie between shapes that the router keeps, so it cannot
mend them; which shapes those are was not found. The try was stopped in the
third pass, because it would have taken the memory that the closing build's
detailed route needs. The route of a repair now gets one pass, and a repair
that is not clean after it is not used: the database then passes through
unrepaired and ``make signoff`` fails on the stage's marker.

That miss is a hold miss only in the flow's constraints, which ask 15 ps
more on ``scan_in`` than the sign-off modes; by the sign-off modes' measure the
path holds by 9.0 ps. The stage now starts a repair only on a miss by that
measure, and on R08 it passes the database through::

    before repair: setup WNS 59.8 ps, hold WNS -6.0 ps, 0 hold endpoints under 0.0 ps by the sign-off measure, 0 slew and 0 capacitance violations
    no repair needed, routed database copied unchanged
