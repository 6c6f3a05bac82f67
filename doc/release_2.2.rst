Release 2.2 (respin of release 2.1)
===================================

Release 2.2 is a new layout of release 2.1's netlist: release 2.1's
function at every port, register map, latency, 833 ps period, spare groups,
die and pins in the same places and order, so that it drops into release
2.1's place in the chip. It closes ``tclk`` insertion, which release 2.1
missed (350.3 ps against 340), at 327.0 ps, and recovers cells: 6,923.6 um2
against 7,113.2, LVT 4.8% against 16.9%, cell leakage at SS 0.371 mW against
0.538, and 1,354 hold cells against 2,763. Power at TT on the sustained
workload is 76.3 mW (goal 77.5). The release is specified in the
Drywall-DEFRAG specification, section Respin (release 2.2), and what differs
for the chip is in the Integration notes, section Release 2.2. Releases 1.0
to 2.1 are unchanged and still build with their recorded routed DEF
checksums.

.. image:: images/defrag_1200lpr_routed.png
   :alt: Routed layout of release 2.2

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Built from
     - What was run
     - Result
   * - R73
     - commit e81d10d
     - ``make respin`` to GDS, ``make respin-views``, ``signoff run
       signoff/defrag_1200_lp_respin.toml --record``, own checks
     - routed DEF MD5 2b04a15404a03b7c8d3e2eafc0493d07, SIGNOFF PASS with 29
       checks in about 44 minutes on 8 threads beside other runs; every own
       check passed
   * - R74
     - 6c85ab9
     - ``signoff run signoff/defrag_1200_lp_respin.toml --release``
     - SIGNOFF PASS with 30 checks, 5,889 s on 4 threads beside R75
   * - R75
     - 6c85ab9
     - ``make signoff THREADS=8`` in a clean clone with an empty home folder
     - 10,963 s, exit 2: all six releases rebuilt with their routed DEF
       MD5s (2.2: 2b04a154), SIGNOFF PASS for 1.0, 1.1, 1.2, 2.1 and 2.2
       (30 checks) with their own checks. Release 2.0's sign-off failed its
       frozen check alone, because it ran before the other chain had built
       release 1.2's routed DEF; 643316a makes each sign-off wait for that
       DEF, and was not run again. Release 2.0's model check fails as
       listed.

The runs of the release and what each decided are in the runs table (R69 to
R75), with the diagnosis in the record of R69 to R75.

How it was built
----------------

``make respin`` runs release 1.0's stage scripts on release 2.1's netlist
with the grade's settings, release 2.1's and then the release's own
(``respin/settings.tcl``), its schedule (``respin/clock_schedule.tsv``), the
grade's pin table, and a hook that makes the router's hold repair leave ends
that meet the margin alone (``tools/hooks/hold_missed_only.tcl``). The
release's settings merge the tree builder's root buffers into the taps and
gates, balance the taps, start the macros' chains at a trunk of their own,
give the pointer copies a leaf of their own, and insert the threshold
recovery stage ``17_recovery`` before the routed hold passes. Every one of
them is off for releases 1.0 to 2.1, which rebuilt to their recorded
checksums with the changed scripts (2.1 in the cache before R72, all five in
R75).

Results
-------

Figures are sign-off's (R73) or the target script's on sign-off's
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (R66)
     - Release 2.2 (R73)
     - Limit
   * - Setup at SS, every mode
     - +34.7 ps
     - +4.5 ps
     - >= 0
   * - Hold at FF, both modes
     - +15.8 ps
     - +8.9 ps
     - >= 0
   * - ``tclk`` insertion
     - 350.3 ps
     - 327.0 ps
     - 340 ps (own), 350 ps
   * - ``core_clk``, ``hclk`` insertion
     - 328.4, 140.6 ps
     - 306.1, 139.6 ps
     - 350 ps
   * - ``core_clk`` nominal mean
     - 307.7 ps
     - 285.6 ps
     - 307.7 ps
   * - Unscheduled skew, ``core_clk``
     - 50.7 ps
     - 45.1 ps
     - 80 ps
   * - Port registers against their clock's mean
     - 34.0 ps
     - 20.0 ps
     - 41.7 ps
   * - Power at TT, workload
     - 76.91 mW
     - 76.26 mW
     - 77.5 mW
   * - Cell area
     - 7,113.2 um2 (47,963 cells)
     - 6,923.6 um2 (46,123 cells)
     - 7,150.0 um2
   * - LVT, SLVT share
     - 16.9%, 2.9%
     - 4.8%, 1.8%
     - SLVT 32%
   * - Cell leakage at SS (flow's power report)
     - 0.538 mW
     - 0.371 mW
     - 0.460 mW
   * - Hold cells
     - 2,763 (2.75%)
     - 1,354 (1.59%)
     - 10%
   * - Static IR drop, worst rail
     - 0.88%
     - 0.77%
     - 3%
   * - Throughput, latency
     - 614.8 Gb/s, 7 cycles
     - 614.8 Gb/s, 7 cycles
     - 614.4 Gb/s, 10 cycles
   * - Mutants caught (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 85%, 70%

Gated groups and the schedule, before and after (sign-off SS):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Gated registers (7,112): mean, latest
     - 308.6, 328.4 ps
     - 286.9, 306.1 ps
   * - Ungated registers (890): mean, latest
     - 300.2, 323.0 ps
     - 275.8, 286.3 ps
   * - Tap register means, west outer to east outer
     - 317.3, 304.5, 286.1, 300.7, 318.7 ps
     - 292.1, 282.6, 283.4, 272.0, 290.8 ps
   * - Schedule offsets: maps, write, read, pointer (entries)
     - -54.8, -48.4, -45.9, +5.7 (-50, -40, -35, +10)
     - -51.3, -47.5, -41.3, +1.7 (-50, -40, -35, 0)

The schedule entries and their reasons are in the Skew schedule note,
section Release 2.2. The flow's extraction reads ``tclk`` at 324.0 ps, 3.0 ps
under sign-off's, and the placed estimate 335.0 ps (``make correlation``).

Power by part
-------------

Sign-off's power at TT by part (``make respin-power``, R85), in mW, on the
whole workload run, on its steady window at full load and on the moves window
with a move in progress in every context:

.. list-table::
   :header-rows: 1

   * - Part
     - 2.1 workload
     - 2.1 steady
     - 2.1 moves
     - 2.2 workload
     - 2.2 steady
     - 2.2 moves
   * - SRAM clock pins
     - 25.46
     - 58.19
     - 61.64
     - 25.46
     - 58.19
     - 61.64
   * - SRAM stated figures
     - 36.16
     - 36.16
     - 36.16
     - 36.16
     - 36.16
     - 36.16
   * - SRAM other pins
     - 0.33
     - 0.76
     - 0.77
     - 0.33
     - 0.76
     - 0.77
   * - Clock tree
     - 5.08
     - 6.71
     - 9.83
     - 4.32
     - 5.31
     - 7.55
   * - Clock gates
     - 0.84
     - 1.21
     - 1.53
     - 1.08
     - 1.73
     - 2.53
   * - Registers
     - 5.07
     - 9.38
     - 12.09
     - 5.07
     - 9.39
     - 12.10
   * - Hold buffers
     - 0.34
     - 0.38
     - 0.38
     - 0.26
     - 0.25
     - 0.25
   * - Logic
     - 1.48
     - 3.09
     - 3.75
     - 1.47
     - 3.05
     - 3.72
   * - Leakage
     - 2.15
     - 2.15
     - 2.14
     - 2.12
     - 2.12
     - 2.11
   * - Total
     - 76.91
     - 118.03
     - 128.30
     - 76.26
     - 116.96
     - 126.83

The SRAMs and the registers are the same in both releases. Release 2.2's
clock tree takes 0.8 to 2.3 mW less than release 2.1's, where the root
buffers were merged, and its clock gates 0.2 to 1.0 mW more; that rise was
not analysed. Leakage here is sign-off's at TT with the SRAMs'
figures, not the flow's cell leakage at SS. Release 2.3 was not split by
part.

The path that limits it
-----------------------

The worst setup path at SS (+4.5 ps) runs from
``u_egress.g_output[3].g_half[0].standby_select_q[3]`` to the same half's
``mismatch_q``: 11 stages through a 51-load select buffer and two AND5 cells,
755 ps from the clock pin. The launch register sits on the west inner tap at
277.6 ps and the capture on the maps tap at 230.9 ps plus a period, so the
capture comes 46.7 ps early. The threshold recovery left every path at 10 ps
on the flow's extraction, and sign-off reads this one 5.5 ps worse.

The capture register is not early. ``make eco3-capture-clock`` (a target of
ECO 3's metal stages, which run at commit 5792a69) reports both clock paths on sign-off's slow parasitics: the flag's latest clock arrival is
282.4 ps, within a picosecond of its launch register's 281.5 ps and of its
leaf's five other sinks (282.1 to 282.7 ps). It hangs on
``clkbuf_leaf_44_clock_tap_maps_out`` (BUFx4f, six loads), under
``clkbuf_leaf_3_clock_tap_maps_out``, the maps tap and its balance buffer,
while the select register is on the west inner tap. The two clock paths share
only the trunk down to ``clock_trunk_centre`` (141.7 ps). The 230.9 ps is the
capture path taken early, at the lower OCV derate and with its faster slews,
over about 140 ps of branch that is not shared. Common-path pessimism removal
gives back 24.2 ps for the trunk, and the rest, about 26 ps, is OCV on the two
branches. The same report puts this path at +4.2 ps with the flow's timer.

A next layout would change two things:

- The egress registers of one output half (select, mismatch flag and their
  logic) belong under one tap, here the west inner tap of their data, so that
  the clock paths share the tap and its first level and about 20 ps of OCV
  pessimism is removed from the block's worst path.
- The threshold recovery keeps a margin that covers the correlation that R73
  measured: sign-off read the flow's extraction up to 5.5 ps optimistic, so
  a margin of 16 ps instead of 10 ps would leave sign-off's worst path near
  +10 ps by that correlation, at the cost of fewer cells returned to RVT.
  This was reasoned from R73's figures, not built, since release 2.2 is not
  laid out again. That margin also
  matters for any later metal change: release 2.3's switch check could not
  tap the contexts' state decodes, whose paths the recovery had taken to a
  few picoseconds (R82).

Closed
------

- ``tclk`` insertion at 327.0 ps against the release's 340 ps and the
  specification's 350 ps, with the nominal mean 22.1 ps earlier than release
  2.1's and every other clock target met.
- Power, cell area and cell leakage under their goals, and hold repair only
  where an end misses (12 cells at global route, 1 at the routed FF pass).
- The drop-in: sign-off's frozen check against release 2.1's routed DEF.
- The review findings S-1 to S-5 (Drywall-DEFRAG design review, section
  Review of the respin).

Open items
----------

- Setup at SS is +4.5 ps. The recovery takes paths down to a 10 ps margin on
  the flow's extraction, so many endpoints stand near it, and sign-off reads
  the worst 5.5 ps lower.
- The gated registers still lag: +11.1 ps on the mean against the ungated
  ones, and the five context-gate copies at the east outer tap +24.5 to
  +28.0 ps over that tap's ungated registers, which hold the latest pins.
  ``tclk`` is met by the merged levels and the tap balance, not by removing
  that lag.
- 525 LVT cells behind the test ports are untimed under case analysis and
  were left as they are, and 1,623 cells stay LVT or SLVT on paths that would
  fall under the margin.
- Release 2.1's items that still apply: two mutants that only the assertions
  catch, one argued and unsimulated difference from release 2.0, MISMATCHES
  not held while a move is armed again (E2-S1), the bridge-cycle compare
  (E2-5), placed cells under about 50,000, typical-only SRAM views.

What sign-off left out
----------------------

These are the notes of R73's report.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Left out or estimated
   * - RTL proof, equivalence
     - Proved with ``scan_en`` and ``test_mode`` at 0, and the 16 scan outputs
       not compared. Three of 26,607 compare points of the move controller
       rest on 20,000 random cycles.
   * - DRC
     - The deck ran on 36 of the die's 180 windows. 23,540 markers in 12
       rules that stock blocks break too were not judged. The SRAMs are black
       boxes, taken as their LEF pins.
   * - LVS
     - ASAP7 has no LVS deck: metal and vias were traced to the cells' pins,
       and no device was extracted.
   * - Antenna
     - Not run, because the kit has no antenna rules.
   * - Power, IR drop
     - Activity from a run without cell delays, so glitch power is left out.
       The SRAMs count their Liberty power and the stated figures only. IR
       drop is static with ideal supplies at the M9 pin shapes.
   * - Slack, corners
     - Paths through the SRAMs are estimates (typical-only views), and one
       set of RC rules serves the slow and the fast corner.
   * - Crossings
     - The shift mode only shifts scan chains and was not searched.
   * - Routing
     - Nets with a non-default rule were held to the LEF's spacing.
   * - Mutants
     - 16 mutants set aside by rule. Survivors: the SE pin of a buffer write
       gate inverted, a host event synchronizer bit inverted, a context
       guard term stuck at 0, a lane's ``lookup_q`` stuck at 1.
