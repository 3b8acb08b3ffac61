Design review
=============

The plan was checked against the requirements before design work, and a
second time later from the plan and the requirements alone. Rows C1 to C5 come
from the first build of the whole block from a clean checkout (run R08). Rows
K1 to K8 come from the review of the clocking and hold plan of release 2.0,
made from the plan and the requirements alone before its first trial run. Each
row gives the failing case that was shown, its
severity, the fix now in the specification or the reason for none, and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In an evenly stacked bank subband 4 sits on 250 MHz, which is also
       -250 MHz. A tone at 218.75 MHz with tau = 10.125 is split between two
       subbands rotated with centres four cycles per sample apart, and the
       shares cancel; with a moving delay the null sweeps over 200 to 250 MHz.
     - high
     - Oddly stacked bank (input rotated by -fs/16, output by +fs/16), and the
       rotator uses the physical centre (k + 1/2)/2 or (k - 8 + 1/2)/2.
     - bench run ``band_edge``; model test of the response near the band edge
   * - R2
     - With 8 branches and decimation by 4 the transform output carries
       (-1)^(km). At tau = 0.5 a subband-centre tone changes sign every frame
       and the phase-32 Lagrange taps cancel it. A zero-delay test cannot show
       it.
     - high
     - Branch order circularly shifted by 4 in odd frames, undone in synthesis
       by its own frame count.
     - bench run ``half_sample``; model test
   * - R3
     - Reset cannot clear the SRAMs. A large delay applied soon after reset, or
       any epoch after a core reset in mid-traffic, reads words never written.
     - high
     - One written-word count since the core reset, saturating at 256; older
       window samples read as zero in the RTL and the model.
     - bench run ``reset_core`` on the RTL and in the sign-off gate
       simulation of the final netlist (R10, gatesim 24 of 24)
   * - R4
     - With bready registered, the slave reloads bvalid before it sees the
       handshake, so one write gets two B responses (reads likewise).
     - high
     - bready and rready enter the handshake directly; every other port is
       registered.
     - bench run ``axil_handshake`` and the bench's protocol assertions
   * - R5
     - An epoch between the two words of a delay applies 255.25 for
       255.75; an AXI4-Lite reset alone followed by an epoch loads zeros.
     - medium
     - ``COMMIT`` bit; an epoch copies only while it is set, and the copy and
       the AXI4-Lite reset clear it.
     - bench run ``commit_epoch``
   * - R6
     - With a 4-sample window, the word being assembled and the word that the
       next write overwrites, integer delays above about 506 read overwritten
       samples. An epoch load of 511.0 is not caught by saturation on advance.
     - medium
     - Usable maximum 505 + (2^32 - 1)/2^32 subband samples, applied on load
       and on advance.
     - bench run ``delay_limits``; model test
   * - R7
     - In shift mode ``scan_en`` = 1 is also the clock gates' test enable;
       OpenSTA passes no edge through such an ICG, so the flow would leave the
       gated registers unclocked and their shift paths without hold repair.
     - medium
     - The flow's SDC leaves ``scan_en`` free; only the sign-off modes set it.
     - scan shift simulation of the placed netlist; sign-off shift mode hold
       at FF not run yet, since the clock tree is not built
   * - R8
     - The fakeram Liberty gives each SRAM about 2.8 mW; a locked 3.0 mW extra
       would count it twice.
     - medium
     - ``power.macro_mw`` is set by the project to bring each SRAM to 3 mW in
       total.
     - ``power.macro_mw`` set in the sign-off configuration; the power and
       IR-drop checks have not run yet
   * - R9
     - Four macros are 66.9 um, more than a third of a 198 um core, and a clock
       pin at the south centre would sit behind 44 um of macro.
     - medium
     - Rows centred in x, about 97 um wide, with a 10 um gap in the south row
       for the clock and the epoch.
     - floorplan script and the project's floorplan check (R03, rows,
       channels and clock gap pass)
   * - R10
     - The locked size limit of 104,000 cells lets the size check pass up to
       156,000 cells against about 52,000 required.
     - medium
     - Not adopted: the count moves with synthesis settings at equal area. Size
       is held by the taps parameter and by the outline at 53% utilization.
     - first synthesis count and placed utilization (R01, R03)
   * - S1
     - The same M7 obstructions in the LEF abstract would show the reserved
       tracks as occupied to the top, and the block's own tracks as free, so no
       sample-distribution bus could cross.
     - high
     - The reserved-track obstructions serve only the block's routing. The LEF
       abstract leaves the reserved tracks open over the whole block and
       obstructs the other M7 tracks.
     - ``make check-targets`` reads the abstract back: 1,149 reserved tracks
       open, the other M7 tracks obstructed (R10)
   * - S2
     - Software commits set A, then starts set B before the epoch; the epoch
       applies B's first delays with A's others.
     - high
     - Shadow writes are refused with SLVERR while ``COMMIT`` is set.
     - bench run ``commit_epoch``
   * - S3
     - The two clock ports arrive on separate branches of the chip tree; 30 ps
       of skew between them fails crossing hold that the block signed off with
       the 10 ps hold uncertainty alone.
     - medium
     - A skew budget between the clock ports is stated in the integration notes
       and added to the uncertainty between ``clk`` and ``axil_clk`` in both
       directions.
     - the budget is in the constraints; sign-off timing of both modes
       passes with it (R10, hold +1.7 ps)
   * - S4
     - Power vias from M8 down to the M5 and M6 straps need M7 pads; a pad of a
       full strap crossing covers a reserved M7 track or breaks its spacing.
     - medium
     - M7 pads of the power stacks are limited to unreserved tracks.
     - the project's floorplan check, on the placed and on the routed and
       filled database (R10: 0 of 3,936 M7 power pads on a reserved track)
   * - C1
     - The M8 straps moved to a pitch of 10.752 um while the M6 pairs kept
       10.8 um. The straps drift against each other, and above y = 110 um
       pdngen placed no M5-to-M8 stack under the six VSS M8 straps (410 VSS
       stacks against 656 VDD). VSS dropped 23.6% (R08), and the floorplan
       check passed 48 of 48 items on that grid.
     - high
     - The M6 pairs take the M8 pitch. The floorplan check counts the stacks
       of each net and the gaps between stacks along every M8 strap.
     - the floorplan check fails on R08's grid and passes with 656 stacks on
       each net; ir in R10 passes: VDD 1.39%, VSS 1.50%
   * - C2
     - 83 ps of skew over the ``clk`` registers at SS (41 ps at FF), 7,707
       hold buffers, +2.8 ps of hold at sign-off, and an ``axil_clk`` lead of
       43 ps taken from an earlier run's routed gap.
     - medium
     - A skew budget for each clock, derived from the hold and setup
       margins, in the specification (section Clocking and test). The causes
       of the earliest and latest gated branches were found; aligning them cut
       the skew but added hold buffers and was dropped (R09). The lead stays,
       because no model at the tree stage predicts the routed gap within
       10 ps (R09).
     - clock report of R10: ``clk`` skew 85.5 ps at SS and 43.3 ps at FF within the budget; ``axil_clk`` skew 16.4 ps and its median 11.8 ps ahead of ``clk``'s at FF, over the budget of 15 and 10 ps (open); sign-off hold +1.7 ps
   * - C3
     - A repair on the routed database with an incremental detailed route
       left about 900,000 router violations in both tries of R06, so every
       miss after routing cost a new route.
     - medium
     - Extraction, repair and the route of the changed nets in sessions of
       their own; a repair starts only on a miss by the sign-off modes'
       measure, and its route gets one pass. On R08's database the route still
       left 646 spacing markers after each of two passes (R09).
     - R09 trial (open: the route is not clean); the ``eco`` stage of R10 found no miss and passed the database through
   * - C4
     - The mutant ``stage_valid[7]`` stuck at 1 in a buffer's read request
       survived, because it only adds SRAM reads while the path is idle.
     - low
     - The specification states when an SRAM may be selected (section Delay
       buffers), and the bench checks every SRAM's select and write enable at
       its pins.
     - mutant runs of seed 2 (#108) and seed 3 (#90) catch it; bench passes
   * - C5
     - The flow derived the die and core from the synthesized area on every
       build, so a later synthesis or mapping change would move a frozen
       outline.
     - low
     - The die and core are fixed numbers in the flow's settings; the
       derivation stays in the specification, and the floorplan check reports
       each build's starting utilization against 53%.
     - die-area goal of the sign-off limits (R10: 38,928 um2) and the
       floorplan check in R10 (53.01%)
   * - K1
     - With ``axil_clk`` edges at f-1, f+1 and f+3, an AXI4-Lite reset
       sampled at f-1 clears the shadow set at f+1, the edge at which a copy
       decided in cycle f is captured, while the shadow hold check is
       excepted. The proof as first worded looked at the launch edge.
     - high
     - The plan now states that the registered AXI4-Lite reset blocks the
       copy for the whole ``axil_clk`` cycle before the shadow set is
       cleared, so no copy is captured at that edge, and the proof's property
       is stated at the capture edge (``apply`` sampled 1).
     - ``make proofs``, over both phases with both resets free
   * - K2
     - In the shift mode both clocks run at 10 ns on one edge, and the
       ``COMMIT`` argument of the exception does not hold there.
     - medium
     - The shift constraints carry the exception with their own reason: with
       ``scan_en`` at 1 every flop takes its scan input. Test patterns must
       mask the active set in a capture cycle (integration notes).
     - sign-off ``exceptions`` and ``slack`` in the shift mode of the release
       2.0 build
   * - K3
     - The hold-buffer estimate halved picoseconds, but an endpoint short of
       less than one cell still takes one: about 570 SRAM inputs and 605
       other endpoints give up to about 2,150 buffers before padding, against
       the plan's 1,540.
     - medium
     - The budget is now counted by endpoint, and the SRAM clock moves one
       level further up if the trial puts more than 300 cells on the SRAM
       inputs.
     - hold-buffer report of the trial at the tree and global routing, and of
       the release 2.0 build
   * - K4
     - Padding only the early branches leaves late ones: a branch at -20 ps
       and one at +39 ps give 59 ps against the 50 ps budget, and the routed
       skew of release 1.1 grew 8 ps over the tree stage's.
     - medium
     - The window is 10 ps, a stage is counted as 26 ps at SS, a late branch
       loses a delay buffer that feeds its gate alone, the tree stage aims at
       40 ps at SS, and a branch whose registers drive output ports is padded
       only as far as their setup slack at SS keeps 20 ps.
     - clock report of the trial at the tree stage and of the routed release
       2.0 build
   * - K5
     - The routed repair's start and margin differed between two sections of
       the plan (below 5 ps to 8 ps, against a miss to 5 ps), and a flow
       reading of +5.2 ps would be left unrepaired however sign-off reads it.
     - medium
     - One rule in both sections: start below 5 ps by the sign-off measure,
       repair to 8 ps, from the 2.5 ps by which the flow read hold below
       sign-off in release 1.0. The 4 to 6 ps of hold that a top can lose
       flat is left to the integration notes.
     - ``eco`` stage report and sign-off hold of the release 2.0 build
   * - K6
     - Lowering the ``axil_clk`` lead by 4 ps leaves the FF gap at 7.8 to
       9.4 ps, within 2.2 ps of the 10 ps budget.
     - low
     - The lead is 35 ps, which centres both corners, and it is set again
       from the first routed build of release 2.0.
     - clock report of the routed release 2.0 build
   * - K7
     - With the 5% early derate on the launching flop, the clock-to-output of
       35 ps becomes 33.25 ps, and two leaves of one branch tolerate 9.25 ps
       at FF, not 10.
     - low
     - The budget between two leaves of one branch is 9 ps at FF.
     - clock report (leaf-to-leaf skew) of the release 2.0 build
   * - K8
     - The outcome of a core reset sampled at f-1, f or f+1 around a copy,
       and of an AXI4-Lite reset sampled at f in the even phase, is not
       stated.
     - low
     - The interface states them (sections Shadow set, commit and epoch and
       Cycle rules): a core reset drops an armed epoch, no boundary decides
       from the cycle that samples ``rst_n`` low until the relock, and a copy
       decided before it still clears ``COMMIT`` and sets ``APPLIED`` before
       the reset clears the active set; a boundary during an AXI4-Lite reset
       copies nothing and consumes its epoch, and status set events during
       it are lost.
     - no test: the rules were read against ``ddrs_epoch`` and
       ``ddrs_register_file``, and the locked testbench has no case for them
