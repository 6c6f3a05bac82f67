Release 2.3 (three mends of the move controller)
================================================

Release 2.3 is a new layout of release 2.1's sources, which release 2.2
shares, with three mends of the move controller: the alignment window is
checked on every lane that carries one of the move's new slots, MISMATCHES
holds at 0 in ARMED and BRIDGED as MATCHED does, and a compare that reaches an
ARMED context decides no switch. Ports, register map, latency, the 833 ps
period, spare groups, die and pins in the same places and order are release
2.2's, so it drops into release 2.2's place in the chip. The rules are in the
Drywall-DEFRAG specification, section Release 2.3, and in the interface note;
what differs for the chip is in the Integration notes, section Release 2.3.
Releases 1.0 to 2.2 are unchanged and still build with their recorded routed
DEF checksums.

.. image:: images/defrag_eco3_routed.png
   :alt: Routed layout of release 2.3

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Built from
     - What was run
     - Result
   * - R88
     - working tree of 7a81ebc
     - ``make eco3`` to GDS, sign-off's logic, layout and timing checks
     - routed DEF MD5 bbc3264153b95502f1ae141d0a2cc16a; 20 checks pass,
       antenna not applicable
   * - R91
     - acc2d28
     - ``signoff run signoff/defrag_1200_eco3.toml --record``
     - SIGNOFF PASS with 29 checks (antenna, rebuilt, levels, faults and record
       not applicable) in 1,459 s on 8 threads beside the bench record
   * - R92
     - acc2d28
     - ``make eco3-own-checks``
     - every own check passed and refused its bad input: scan shift
       through all 16 chains, four-state reset check, floorplan and scan,
       targets, pins, hand-off constraints, timing model, two assertion
       cases, and the release pair against release 2.2 (499 registers cut,
       480 differing points, all argued)
   * - R93
     - c40a8df
     - ``signoff run signoff/defrag_1200_eco3.toml --release``
     - SIGNOFF PASS with 30 checks, 2,661 s on 4 threads beside R95
   * - R94
     - 9ddf19d
     - ``.ci/run`` in a clean clone with an empty home
     - passed in 1,143 s beside R95
   * - R95
     - 9ddf19d
     - ``make signoff THREADS=8`` in a clean clone with an empty home
     - 6,537 s, exit 2: all seven releases rebuilt with their routed DEF
       MD5s (2.3: bbc32641) and SIGNOFF PASS for all seven, with their own
       checks; the failing steps are the listed misses of releases 2.0 and
       2.1

The runs of the release and what each decided are in the runs table (R86 to
R95), with the diagnosis in the record of R86 to R95.

How it was built
----------------

``make eco3`` patches a copy of release 2.1's sources with
``eco/eco3.patch`` (RTL and bench), synthesizes it at 833 ps and runs
release 1.0's stage scripts on it with the grade's, release 2.1's and release
2.2's settings, one setting of its own (``eco/eco3_settings.tcl``) and a
schedule table of its own with release 2.2's entries
(``eco/eco3_clock_schedule.tsv``). The own setting gives the pointer copies
two leaf drivers instead of one: in release 2.3 they spread over about 30 um
of the core's height (20 um in release 2.2), and with one driver for all 48
clock pins the schedule stage found no delay stage that kept the edges under
45 ps (R87). The setting is off for every earlier release, which rebuilt to
its recorded checksum.

ECO 3's metal-only attempt on release 2.2's database (R79 to R84) is not part
of the build. Its scripts (``tools/pnr_eco3.mk``, ``flow/eco3``) stay in the
tree and run at commit 5792a69.

Results
-------

Figures are sign-off's (R91) or the target script's on sign-off's
parasitics (R92).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (R73)
     - Release 2.3
     - Limit
   * - Setup at SS, every mode
     - +4.5 ps
     - +7.8 ps
     - >= 0
   * - Hold at FF, both modes
     - +8.9 ps
     - +8.6 ps
     - >= 0
   * - ``tclk`` insertion
     - 327.0 ps
     - 331.0 ps
     - 340 ps (own), 350 ps
   * - ``core_clk``, ``hclk`` insertion
     - 306.1, 139.6 ps
     - 314.3, 144.0 ps
     - 350 ps
   * - ``core_clk`` nominal mean
     - 285.6 ps
     - 295.7 ps
     - 307.7 ps
   * - Unscheduled skew, ``core_clk``
     - 45.1 ps
     - 36.7 ps
     - 80 ps
   * - Schedule offsets: maps, write, read, pointer (entries -50, -40, -35, 0)
     - -51.3, -47.5, -41.3, +1.7 ps
     - -54.7, -49.5, -43.8, +2.4 ps
     - entry +- 15 ps
   * - Power at TT, workload
     - 76.26 mW
     - 76.78 mW
     - 77.5 mW
   * - Cell area
     - 6,923.6 um2 (46,123 cells)
     - 7,029.8 um2 (46,987 cells)
     - 7,150.0 um2
   * - LVT, SLVT share
     - 4.8%, 1.8%
     - 4.6%, 1.6%
     - SLVT 32%
   * - Cell leakage at SS (flow's power report)
     - 0.371 mW
     - 0.376 mW
     - 0.460 mW
   * - Hold cells
     - 1,354 (1.59%)
     - 1,370 (1.58%), none on a macro pin
     - 10%
   * - Static IR drop, worst rail
     - 0.77%
     - 0.77%
     - 3%
   * - Starting utilization
     - 53.76%
     - 54.27%
     - 52% to 56%
   * - Throughput, latency
     - 614.8 Gb/s, 7 cycles
     - 614.8 Gb/s, 7 cycles
     - 614.4 Gb/s, 10 cycles
   * - Mutants caught (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 85%, 70%

The cells grew by 864 and 106.2 um2: the lanes of the picked move's new
slots are an 80-entry match on the owner in the slot table, and each lane
has its own window compare.

Changed paths
-------------

Worst slack into the registers that the three mends change, on sign-off's
parasitics, one corner a run (``make eco3-changed-paths``, R90), in ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - 2.2 setup SS
     - 2.3 setup SS
     - 2.2 hold FF
     - 2.3 hold FF
   * - Context state and result (80)
     - +9.6
     - +12.1
     - +46.2
     - +52.4
   * - Context guard (128)
     - +10.7
     - +14.1
     - +37.8
     - +38.2
   * - Switch flag (16)
     - +40.2
     - +13.7
     - +84.4
     - +53.6
   * - MISMATCHES (256)
     - +13.7
     - +12.2
     - +42.7
     - +46.1
   * - Offset load (13)
     - +7.6
     - +9.8
     - +54.7
     - +41.0
   * - Events (6)
     - +10.8
     - +11.1
     - +75.2
     - +62.0
   * - Lanes of the new slots (2.2: 2, 2.3: 4)
     - +34.7
     - +13.3
     - +51.5
     - +52.3

The window check now ends in four compares instead of one behind a lane
select, and its lanes come from the table through one register stage, so the
contexts' next state keeps its slack. The switch flag's path is longer by the
state decode that holds it in ARMED (+13.7 ps). Every changed path meets its
margin at both corners.

Bench records
-------------

Each new run, alone, on release 2.2's RTL with release 2.3's bench and on
release 2.3's RTL (``make eco3-bench-record``, R89):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.2
     - Release 2.3
     - Shows
   * - ``windowlanes``
     - fails: the move aligns and logical slot 61 sends client 18's blocks
     - passes: refused, result 1
     - window on every lane of the new slots
   * - ``windowlegal``
     - passes
     - passes
     - window edge on another lane, unassigned halves left out
   * - ``armmismatch``
     - fails: MISMATCHES reads 12 in ARMED
     - passes: 0
     - MISMATCHES held from the ARM
   * - ``bridgecycle``
     - fails: result 2 in the bridge cycle
     - passes
     - no switch decided in ARMED
   * - ``bridgepassed``
     - fails: result 2
     - passes: result 3
     - a passed switch multiframe is not lost
   * - ``bridgelate``
     - passes
     - passes
     - result 2 on the next owned read

With one mend undone in a scratch copy each, only the runs of that mend
fail.

Closed
------

- The window fault of the interface note's rule: an accepted move can no
  longer overwrite another client's rows on a lane that carries one of its
  new slots (design review V-7).
- MISMATCHES after ARM (E2-S1) and the switch check in the bridge cycle
  (E2-5), listed in every release since 1.2.
- The drop-in: sign-off's frozen check against release 2.2's routed DEF.
- The review of the layout plan (W-1 to W-8), with host rules and stated
  outcomes in the interface note.

Open items
----------

- The host rules of W-1 to W-4 are not checked by the block: a host that
  breaks them can still harm other clients.
- Setup at SS is +7.8 ps; the threshold recovery keeps paths at its 10 ps
  margin on the flow's extraction, which sign-off reads a few picoseconds
  lower.
- The bench's model applies a switch at the read that decides it, while the
  design applies it about five cycles later, so an owned entry without a
  standby half read within a few advances of that read would be judged
  early; the runs avoid that stimulus. No run puts a switch read in the cycle
  of an alignment decision or a RELEASE on an alignment in flight.
- Release 2.2's items that still apply: two mutants that only the assertions
  catch, one argued and unsimulated difference from release 2.0, placed cells
  under about 50,000, typical-only SRAM views. Power by part was not split
  for release 2.3.

What sign-off left out
----------------------

These are the notes of R91's report.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Left out or estimated
   * - RTL proof, equivalence
     - Proved with ``scan_en`` and ``test_mode`` at 0, and the 16 scan outputs
       not compared. Ten of 26,511 compare points, state bits of the
       contexts, rest on 20,000 random cycles.
   * - DRC
     - The deck ran on 36 of the die's 180 windows. 23,553 markers in 12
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
       guard term stuck at 0, a lane's ``lookup_q`` stuck at 1, as in release
       2.2.
