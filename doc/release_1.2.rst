Release 1.2 (ECO 2)
===================

Release 1.2 is commit fd5f5b2, ECO 2 made in the metal layers alone on
release 1.1's routed database with 24 of ECO 1's spare cells. MATCHED now
holds at 0 while a move is ARMED or BRIDGED, so that compares of reads made
before an ARM can no longer verify a move on copies that were never compared
(Drywall-DEFRAG design review, section Review of ECO 1, E1-R7). The rule is
given in the Drywall-DEFRAG interface, section Compare, and the chip-level
changes in the Integration notes, section Release 1.2 (ECO 2). Software needs
no change.

.. image:: images/defrag_eco2_routed.png
   :alt: Routed layout of release 1.2

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Built from
     - What was run
     - Result
   * - R42
     - release 1.1's routed database (R31)
     - ``make eco2`` to GDS and views
     - 24 spare cells, 74 nets touched, 0 cells added, routed DEF MD5
       9cba70dca755ad84ba1a3e6cdb8e217b
   * - R43
     - R42's layout
     - ``signoff run signoff/defrag_eco2.toml --record``, own checks
     - SIGNOFF PASS with 29 checks, no cell added, removed, resized or moved,
       base layers unchanged, every own check passed
   * - R44
     - RTL of releases 1.1 and 1.2
     - ``make eco2-bench-record``
     - release 1.2's bench fails on release 1.1's RTL as expected, and the
       pending run fails on both releases
   * - R45
     - fd5f5b2
     - ``signoff run signoff/defrag_eco2.toml --release``
     - SIGNOFF PASS with 30 checks, 1,833 s on 6 threads beside R46
   * - R46
     - fd5f5b2
     - ``make signoff THREADS=8`` in a clean clone with an empty home folder
     - SIGNOFF PASS for releases 1.0, 1.1 and 1.2, every own check passed on
       each, 69 minutes on 8 threads

R46 rebuilt releases 1.0 and 1.1 with their recorded routed DEF checksums,
and built release 1.2 with R42's. The commits from fd5f5b2 to the record of
R46 add the check stage's case and change documents only. The runs are recorded in the run record "R33 to
R46: release 1.1 released, and ECO 2 in the metal layers".

How it was built
----------------

``make eco2`` synthesizes the patched copy, whose patch applies on top of ECO
1's copy. It traces the 256 changed MATCHED bits back to the signals that
keep or clear them and to each context's state decode, and takes release
1.1's slack through each candidate. Each context is then mapped onto one or
two spare gates of the move controller's groups by the smallest latest
estimate.

The rewiring stage adds, removes, resizes and moves no cell. The routing
stage reroutes the 74 touched nets incrementally, and a check stage per
corner judges every path and pin. No spare buffer was needed.

MISMATCHES could not be held as well. A spare gate in series with each
context's arm clear missed setup by up to 193 ps in 22 places (R35), so
MISMATCHES is kept as in release 1.1 and the interface note states its late
count (Drywall-DEFRAG design review, section Review of ECO 2, E2-S1). The
switch check in the bridge cycle (E2-5) was tried once and not mapped, and is
left for a later change.

Results
-------

Figures are from R43 (layout of run R42) and ``make targets`` on it. Release
1.1's are from R31.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - Release 1.2
     - Release 1.1
   * - Setup at SS, both modes
     - >= 0
     - +23.1 ps
     - +22.6 ps
   * - Hold at SS and FF, both modes
     - >= 0
     - +17.2 ps (FF), +48.9 ps (SS)
     - same
   * - Insertion delay
     - <= 350 ps
     - core_clk 323.8, hclk 145.5, tclk 344.2 ps
     - 323.7, 145.5, 344.1 ps
   * - Unscheduled skew
     - <= 80 ps
     - 52.8, 2.1, 52.8 ps
     - same
   * - Schedule, each group's mean
     - within 15 ps
     - maps -7.2, write clocks -5.2, read clocks -6.6, pointer -0.7 ps off
     - -7.0, -5.2, -6.6, -0.5 ps
   * - Hold buffers
     - < 10% of cell area
     - 3.35%
     - 3.35%
   * - SLVT share
     - <= 32%
     - 4.37%
     - 4.37%
   * - Static IR drop
     - <= 3% per rail
     - VSS 1.38% worst (estimate)
     - VDD 1.33%, VSS 1.38%
   * - Throughput, latency
     - 544 Gb/s, 10 cycles
     - 544.1 Gb/s, 7 cycles
     - same
   * - Cells added, removed, resized, moved
     - the ECO's goals: none
     - 0, 0, 0, 0
     -
   * - Nets rerouted
     - at most 370
     - 279
     -
   * - Bench, coverage, mutants
     - all pass, bars
     - 17 of 17; 100% lines, 99.66% branches; 29 of 30, 20 of 20
     - 17 of 17; same

Placed cells stay at 48,356 (R43).

The path that limits it
-----------------------

The path that limits release 1.1 still limits release 1.2. It runs from
``u_move_ctrl.engine_delta_q[6]`` to ``u_move_ctrl.g_context[0].state_q[2]``
with +23.1 ps in sign-off (R43) and +23.6 ps in the layout tool on R42's
database (``make eco2-limit-path``). ECO 2 keeps away from it. The hold is
taken from the context's state register, not from the alignment decision
(E2-2), and no changed net lies on the path.

Spare cells
-----------

ECO 2 used 24 cells of the move controller's groups 0 to 3. Each cell, its
inputs, output wire and slack are listed in the run record "R33 to R46:
release 1.1 released, and ECO 2 in the metal layers", section Spare cells used
(R42). After ECO 2 the move controller's groups hold 42 gates and
12 flops, 8 of the gates in the two groups within 20 um of the contexts'
counters (E2-S1). Groups 4 and 5 are whole, and the six groups of the other
units are untouched.

Closed
------

- The rule for MATCHED after ARM in the interface note, the RTL patch, and
  the reference model and rearm cases written from the note. The rearm cases
  fail on release 1.1's RTL and pass on release 1.2 (R44, R43).
- The design review of ECO 2 (E2-R1 to E2-R5, with E2-1 to E2-5 and E2-S1),
  in the Drywall-DEFRAG design review, section Review of ECO 2.
- The metal-only stages on release 1.1's database with 24 spare cells and no
  cell added, removed, resized or moved.
- The views of release 1.2 and SIGNOFF PASS of ``signoff/defrag_eco2.toml``
  with 29 checks (R43), with every own check passing on its layout. The
  release run ended SIGNOFF PASS with 30 checks (R45).

Open items
----------

- MISMATCHES may count compares of reads made in the three cycles before an
  ARM, as in release 1.1, because holding it too missed timing in the metal
  layers (E2-S1). No state, event or result depends on it.
- A compare in the bridge cycle of an owned overhead block with MFN 0 fails
  the move with result 2 in every release (E2-5). The testbench run
  ``bridgecycle`` stands in ``tb/runs_pending.txt`` of the patch and fails on
  releases 1.1 and 1.2 (R44), and the interface note states the fault.
- The rearm cases rely on an ARM reaching the core within about 20 cycles of
  its address phase, and the model lets up to 112 late mismatches pass where
  release 1.2 shows 12, with no lower bound.
- ECO 2's rewiring finds changed registers by signatures, so a change that
  random patterns rarely excite could be missed. Each new signal is proved
  exactly, and sign-off's equivalence check proves the whole netlist (R43).
- ECO 2's repair stage only checks each corner and stops on any miss. It has
  no spare-buffer repair of its own, because no miss was left once the
  assignment was timed (R42). Its check of every pin's limits was added after
  sign-off found the slew misses of R41. ``make eco2-repair-case`` runs the
  stage with a 20 ps slew limit, and it stops on 179,528 pins.
- The spare flops have no scan input (E1-R6), as in release 1.1.
- tclk's insertion delay is 344.2 ps against 350 ps.

What sign-off left out
----------------------

These are the notes of R43's report (``signoff run --record`` on R42's
layout). The release run R45 wrote the same notes, except that its record
check compared all 21 figures. Every check passed or did not apply, and none
was left unrun.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Left out or estimated
   * - RTL proof
     - All 8,154 registers' next states and all 627 outputs were proved equal
       to the patched RTL, with ``scan_en`` and ``test_mode`` at 0. The 16
       scan outputs were not compared.
   * - Equivalence of the routed and synthesized netlists
     - Proved for all 8,154 registers, with ``scan_en`` and ``test_mode`` at
       0. The 16 scan outputs were not compared.
   * - DRC
     - Clean on the 36 windows checked, of the die's 180. The other 144 were
       not checked. 23,733 markers in 13 rules that stock blocks break too
       were not judged. The SRAMs are black boxes, taken as their LEF pins.
   * - LVS
     - ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
       cells' pins, and no device was extracted. The SRAMs are black boxes.
   * - Antenna
     - Not run, because the kit has no antenna rules.
   * - Power
     - Activity comes from a simulation without cell delays, so glitch power
       is left out. The SRAMs count only their Liberty power plus the stated
       3 mW per ``fakeregfile_128x64`` and 1 mW per ``fakeram7_64x28``, so
       power and IR drop are estimates.
   * - IR drop
     - Static only, with ideal supplies at the 25 ``VDD`` and 25 ``VSS`` pin
       shapes on M9.
   * - Slack
     - Paths through the SRAMs are estimates, since their timing views are
       typical only.
   * - Corners
     - One set of RC rules serves the slow and the fast corner.
   * - Crossings
     - The ``shift`` mode was not searched. An input that the constraints
       time against a clock is taken as synchronous unless a crossing entry
       names it. Gray coding, pulse widths and data stability are left to the
       bench.
   * - Routing
     - Nets with a non-default rule were held to the LEF's spacing, not to
       that rule's.
   * - Electrical
     - Fanout was not judged, because neither Liberty nor the constraints
       limit it.
   * - Constrained
     - ``core_rst_n`` and ``hresetn`` are timed by ``set_max_delay`` alone,
       with no port budget.
   * - Structure
     - 13 unread input bits pass because the configuration lists them with a
       reason, as in release 1.0.
   * - Mutants
     - 15 mutants were set aside by rule without a proof and drawn again. The
       survivor of release 1.0 (bit 4 of ``u_host.u_event_sync.sync_second``
       inverted) is not caught, and sign-off did not prove it equivalent.
   * - Size
     - Judged against the configuration's 100,000 cells (39,295 logic cells,
       buffers and ties aside).
   * - Record
     - Not applicable in R43, which wrote its 19 figures to
       ``runs/signoff.csv`` without comparing them.
   * - Rebuilt, levels, faults
     - Not applicable. No rebuilt view or fault is listed, and no macro is a
       hardened block given as GDS without a netlist.
