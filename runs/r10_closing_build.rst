R10 closing build from a clean checkout
=======================================

R10 is one ``make signoff THREADS=12`` on a fresh clone of commit 9f48f55,
with an empty ``build/``. During the tree stage the clone was fast-forwarded to
073ec7a, which gives the repair's detailed route one pass instead of 64 and
changes the specification; no stage before ``eco`` reads either file, and
each stage hashes the content of its own inputs, so the build is the one that
a clean checkout of 073ec7a gives. It differs from R08 in these places:

- the M6 pairs of the power grid take the M8 pitch of 10.752 um
  (``pdn.tcl``), and the floorplan check counts the M5-to-M8 stacks of each
  net and their gaps along every M8 strap;
- the die and core are fixed numbers in the flow's settings;
- the ``eco`` stage can repair on the routed database (R09), and a new ``vt``
  stage swaps Vt flavours before the final steps;
- the routed check also holds the power grid's M7 pads off the reserved
  tracks, the abstract leaves the M8 and M9 power pins unobstructed, and
  ``make sdc`` and ``make handoff`` write and collect the hand-off views;
- the bench checks the SRAM selects at the macro pins.

Stages
------

The placed database holds 656 M5-to-M8 stacks on each net, with no gap of
more than 10.752 um along any M8 strap (``make check-targets``, below). The
tree stage put 4 BUFx4f at the
``axil_clk`` root (estimated gap 48.9 ps against the lead of 43.0 ps), reordered
the 16 chains (leaf changes 7,749 before, 1,805 after) and inserted 5,814 hold
buffers, as in R08. Global routing (31 minutes, while a CI run shared the
machine) left no overflow, repaired 24 slew misses (34 buffers) and inserted
1,941 hold buffers (``ddrs_grt.rpt``)::

    setup slow     WNS     49.8 ps  TNS        0.0 ps
    setup fast     WNS    230.0 ps  TNS        0.0 ps
    hold  slow     WNS     28.9 ps  TNS        0.0 ps
    hold  fast     WNS     11.6 ps  TNS        0.0 ps
    clk median arrival less axil_clk's at the latest corner: 47.9 ps

Detailed routing with 12 threads took 73 minutes and 37.1 GB; the violations
after each pass were 20,468, 2,063, 1,145, 7, 3, 3 and 0, for 428,387 um of
wire and 942,344 vias (39 um on M7, none on M8 or M9). The antenna check
found no violation.

The ``eco`` stage found nothing to repair by the sign-off modes' measure, so
the routed database passed through (``ddrs_eco.rpt``)::

    before repair: setup WNS 52.5 ps, hold WNS -5.2 ps, 0 hold endpoints under 0.0 ps by the sign-off measure, 0 slew and 0 capacitance violations
    no repair needed, routed database copied unchanged
    setup slow     WNS     52.5 ps  TNS        0.0 ps
    setup fast     WNS    232.6 ps  TNS        0.0 ps
    hold  slow     WNS     25.0 ps  TNS        0.0 ps
    hold  fast     WNS     -5.2 ps  TNS       -5.2 ps
    clk median arrival less axil_clk's at the latest corner: 3.9 ps

The one miss of the flow's constraints is again the shift input of
``u_control/u_registers/g_subband[3].u_delay_int/g_lane[0].lane_value[5]``,
which holds by 9.8 ps without the flow's extra 15 ps on ``scan_in``.

The ``vt`` stage ran for 298 s (``ddrs_vt.rpt``)::

    before: 109819 logic cells, SLVT 36104 (32.88%), LVT 6681 (6.08%), RVT 67034 (61.04%)
    round 1: 2288 swaps tried, 0 undone, 2288 kept (1326 to RVT)
    stopped: mix reached after 2288 swaps; 58 master pairs compared in the LEF, all equal
    after: 109819 logic cells, SLVT 33816 (30.79%), LVT 7643 (6.96%), RVT 68360 (62.25%)

Its timing with the routed parasitics was the same before and after in every
scene:

.. list-table::
   :header-rows: 1

   * - Scene
     - setup WNS (ps)
     - hold WNS / TNS (ps)
   * - flow constraints, SS
     - 52.5
     - 25.0 / 0
   * - flow constraints, FF
     - 236.4
     - -6.1 / -6.9
   * - ``func``, SS
     - 58.7
     - 28.1 / 0
   * - ``func``, FF
     - 238.6
     - -0.8 / -0.8
   * - ``shift``, SS
     - 5,599.9
     - 40.3 / 0
   * - ``shift``, FF
     - 5,746.5
     - -0.8 / -0.8

The -0.8 ps in the sign-off modes, read in this stage's session with both
modes and three corners loaded, is the hold of ``addr_in[4]`` of the SRAM
``u_path/g_buffer[7].u_buffer/u_sram/u_ram``. The ``eco`` stage's own session
(flow constraints alone) has no miss there, and the two sessions differ by
about 1 ps on the same paths (-6.1 against -5.2 ps on the shift input above).
Total power at TT with OpenSTA's default activity went from 457.07 to
455.88 mW, and leakage from 1.446 to 1.425 mW (the SRAMs' typical figure
included).

Own checks and sign-off
-----------------------

``make check-targets`` passed 59 of 59 items on the placed and final
databases and the abstract, among them::

    PASS VDD M8 straps stacked: 16 M8 straps, 0 with a gap of more than 10.752 um between stacks or core edges
    PASS VSS M8 straps stacked: 16 M8 straps, 0 with a gap of more than 10.752 um between stacks or core edges
    PASS stack balance: M5-to-M8 stacks: VDD 656, VSS 656, at most 5% apart
    PASS routed M7 reserved tracks: 16 M7 segments and 35 vias to M7 of signal nets, 0 touch a reserved track, 0 more lie within 0.032 um of one
    PASS routed M7 power pads: 3936 M7 via pads and patches of the power grid, 0 on reserved tracks
    PASS routed M7 fill: 0 M7 fill shapes, 0 within 0.032 um of a reserved track
    PASS abstract power pins: 52 supply pin shapes on M8, M9, 52 of 52 of the routed grid, 0 under an obstruction

The Vt-mix script on the final database, which the sign-off run reads::

    vt_mix: SLVT  33816   30.8%  (at most 32.0%)
    vt_mix: LVT    7643    7.0%
    vt_mix: RVT   68360   62.2%  (at least 30.0%)
    vt_mix: PASS

``make handoff`` collected the 9 views. The scan shift of the final netlist
passed all 16 chains, and the four-state simulation passed (2,040 cycles).
``make clock-report`` with the final parasitics, against the skew budget of
the specification:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Budget SS / FF
   * - ``clk`` skew over 12,205 registers
     - 85.5 ps
     - 43.3 ps
     - 100 / 50 ps
   * - ``axil_clk`` skew over 863 registers
     - 27.8 ps
     - 16.4 ps
     - 30 / 15 ps (misses at FF)
   * - ``axil_clk`` median ahead of ``clk``'s
     - 4.0 ps
     - 11.8 ps
     - 10 / 10 ps (misses at FF)
   * - port registers, ``clk`` / ``axil_clk``
     - 11.7 / 11.7 ps
     - 8.6 / 4.7 ps
     - 15 / 10 ps

The earliest ``clk`` branches are again the accumulator's set gate and two
lines of the analysis bank (-29.4 to -25.3 ps against the ungated median at
SS), the latest three window gates (+38.4 to +48.8 ps).

The whole ``signoff run`` (SS, TT and FF in both modes, ``-j 12 --record``)
took 20.5 minutes and passed 26 checks::

    PASS  slack        36 of 36 items passed, 396 s
    PASS  lvs          7 of 7 items passed, 565 s
    PASS  power        4 of 4 items passed, 654 s
    PASS  gatesim      24 of 24 items passed, 657 s
    FAIL  ir           2 of 3 items passed, 911 s
            fail pending/*: nothing fails under the pending row ddrs:ir: remove the row
    PASS  routing      6 of 6 items passed, 1020 s
    PASS  drc          3 of 3 items passed, 1059 s
            note: the deck ran on 83 of the die's 414 windows; --seed draws others
            note: 29919 markers lie in 16 rules that stock blocks break too, and are not judged
    figures: ... cell_area_um2=15464 wire_length_um=4.2517e+05 power_mw=78.27 period_ns=1 setup_slack_ns=0.057184 hold_slack_ns=0.001737 timed_endpoints=53586 ...
    SIGNOFF FAIL ddrs (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ir check itself passed: VDD drops 1.39% (9.8 mV, worst at the clock
buffer ``clkbuf_leaf_361_clk_regs``) and VSS 1.50% (10.5 mV, worst at
``sram_clock_buffer_1`` by the north core edge), against 23.6% on VSS in R08.
It failed only because the pending row of R08's miss was still in the
checkout, and the tool fails a row with nothing under it. The row was removed
(commit de63575) and ``make signoff THREADS=12`` was run again in the same
work folder. Every stage reported ``inputs unchanged``, from synthesis to the
final steps, so the layout is the one above; the views, the own checks and
the whole sign-off run were made again::

    PASS  slack        36 of 36 items passed, 320 s
    PASS  gatesim      24 of 24 items passed, 654 s
    PASS  ir           2 of 2 items passed, 958 s
    PASS  drc          3 of 3 items passed, 1038 s
    PASS  routing      6 of 6 items passed, 1105 s
    PASS  rtl          7 of 7 items passed, 1304 s
    figures: bench_cycles_per_output=2 bench_latency_cycles=168 synth_cells=98444 die_area_um2=38928 core_area_um2=37981 cell_area_um2=15464 wire_length_um=4.2517e+05 power_mw=78.27 period_ns=1 setup_slack_ns=0.057184 hold_slack_ns=0.001737 timed_endpoints=53586 exceptions=2 excepted_endpoints=0 latency_spread_cycles=0
    SIGNOFF PASS ddrs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    12 passed, 0 failed

The figures are those of the first run. ``runs/signoff.csv`` is the record
of this second run, and the second ``make signoff`` took 32 minutes.

The whole first ``make signoff`` took 201 minutes with 12 threads (172 minutes
to GDS, while a CI run shared the machine for its first 45 minutes).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R10
   * - static drop VDD / VSS
     - 1.4% / 23.6%
     - 1.39% / 1.50%
   * - M5-to-M8 stacks VDD / VSS
     - 656 / 410
     - 656 / 656
   * - setup slack (sign-off)
     - +63.7 ps
     - +57.2 ps
   * - hold slack (sign-off)
     - +2.8 ps
     - +1.7 ps
   * - SLVT / LVT / RVT
     - 32.9 / 6.1 / 61.0%
     - 30.8 / 7.0 / 62.2%
   * - power (sign-off, workload at TT)
     - 78.5 mW
     - 78.3 mW
   * - cell area
     - 15,459 um2
     - 15,464 um2
   * - wire length (sign-off)
     - 424,630 um
     - 425,170 um
   * - hold buffers, tree / global routing
     - 5,814 / 1,893
     - 5,814 / 1,941
   * - ``clk`` skew SS / FF
     - 82.6 / 40.5 ps
     - 85.5 / 43.3 ps

What failed or went unchecked
-----------------------------

- The ``axil_clk`` skew (16.4 ps) and the gap between the ``axil_clk`` and
  ``clk`` medians (11.8 ps) at FF exceed the budget; both stay in
  ``signoff/pending`` (``clock_skew``). The skew between two leaves of one
  branch is not measured.
- Hold is thin: +1.7 ps at sign-off. OpenSTA in the ``vt`` stage's session
  read -0.8 ps at an SRAM address pin in the sign-off modes.
- No repair ran on this database; the repair's detailed route does not come
  out clean (R09, ``eco_repair`` in ``signoff/pending``).
- The drc check judged 83 of 414 windows.
- The Liberty views, the abstract's power pins and the mode SDCs have not been
  read by a top.
