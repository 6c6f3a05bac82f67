Release 2.0 (1.2 GHz grade)
===========================

Release 2.0 is commit 3e12110, the 1.2 GHz speed grade of the block: ``core_clk`` at 833 ps
with release 1.2's function, built again from synthesis on the same die, with
release 1.2's pins in the same places and order, so that it drops into
release 1.2's place in the chip. The grade is specified in the Drywall-DEFRAG
specification, section 1.2 GHz grade, and what differs for the chip is in
the Integration notes, section Release 2.0 (1.2 GHz grade). Releases 1.0 to
1.2 are unchanged and still build with their recorded routed DEF checksums.

.. image:: images/defrag_1200_routed.png
   :alt: Routed layout of release 2.0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Built from
     - What was run
     - Result
   * - R47
     - release 1.2's RTL at 833 ps, release 1.0's settings
     - ``make grade-place``, ``make grade-cts``, classes before and after
       repair
     - the baseline: 13 failing endpoints in 5 classes with the tree built,
       none after the repair stage
   * - R54
     - commit c3e0c97
     - ``make grade`` to GDS, then ``make grade-views``
     - routed DEF MD5 faaddca1803f47255c287ad5c11d0ec8
   * - R55
     - R54's layout
     - ``signoff run signoff/defrag_1200.toml --record``, own checks
     - SIGNOFF PASS with 29 checks in 973 s. Every own check passed but the
       model check (see Open items).
   * - R56
     - 3e12110
     - ``signoff run signoff/defrag_1200.toml --release``
     - SIGNOFF PASS with 30 checks, 1,396 s on 6 threads beside R57
   * - R57
     - 3e12110
     - ``make signoff THREADS=8`` in a clean clone with an empty home folder
     - SIGNOFF PASS for releases 1.0, 1.1, 1.2 and 2.0 with their recorded
       routed DEF MD5s, every own check passed but 2.0's model check, 99
       minutes on 8 threads

The runs of the grade and what each decided are in the runs table (R47 to
R57), with the diagnosis in the record of R47 to R57.

How it was built
----------------

``make grade`` copies release 1.2's patched sources into ``build/g1200/src``
and writes the grade's design file with ``core_clk`` at 0.833 ns, so that the
testbench runs at the grade's clock. It synthesizes at 833 ps to RVT and LVT
and runs release 1.0's stage scripts with the grade's settings
(``grade/settings.tcl``), schedule (``grade/clock_schedule.tsv``) and pin
table (``grade/pins.tsv``, generated from release 1.2's routed DEF by ``make
grade-pins``). The settings make SLVT the last resort of setup repair, and
free ``test_mode`` and ``scan_en`` from case analysis for the slew repairs, so
that the nets behind them meet sign-off's slew limit.

No RTL change was needed: every failing endpoint of the baseline was closed
by the repair stage's cell choice, so the grade's RTL is release 1.2's
(``grade/rtl.patch`` does not exist). The testbench, its model and the ECO
patches are release 1.2's, byte for byte.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - Release 2.0
   * - Setup at SS, every mode (``core_clk`` 833 ps)
     - >= 0
     - +25.4 ps (R55)
   * - Hold at FF and SS, both modes
     - >= 0
     - +15.0, +38.5 ps (R55)
   * - Port registers against their clock's mean
     - 41.7 ps
     - 33.6 ps (R55)
   * - Throughput
     - >= 614.4 Gb/s
     - 614.8 Gb/s (R55)
   * - Latency apart from alignment delay
     - <= 10 cycles
     - 7 cycles (71 at D = 64, R55)
   * - Insertion delay, ``core_clk``, ``hclk``, ``tclk``
     - <= 350 ps
     - 327.7, 138.3, 346.4 ps (``make targets`` on R54)
   * - Unscheduled skew, same order
     - <= 80 ps
     - 53.9, 1.8, 53.9 ps
   * - Schedule error (maps, write, read, pointer)
     - within 15 ps
     - -6.8, -5.7, -9.7, +0.4 ps
   * - Hold buffers
     - < 10% of cell area
     - 3.87% (3,889 cells, 273.5 um2)
   * - SLVT share
     - <= 32% of cells
     - 2.00% (LVT 15.3%)
   * - Leakage
     - reported
     - 0.460 mW of cells at SS (class report), 2.13 mW at TT with the SRAMs
       (R55)
   * - Static IR drop per rail (estimate)
     - <= 3%
     - 1.56% worst (R55)
   * - Starting utilization
     - 53%, check band 52 to 56%
     - 53.71% (6,198.7 um2 of cells after scan swap, budget 6,300)
   * - Size
     - about 50,000 instances placed
     - 48,531 placed cells (38,842 after synthesis)
   * - Pins, pin order, ports, outline against release 1.2
     - unchanged
     - 0 changes (R55)
   * - Routing, DRC, LVS
     - clean
     - 0 router markers, 0 DRC markers beyond the stock ones on the 36
       windows checked of 180, LVS clean as traced to cell pins (R55)

Power on the sustained workload at TT is 134.1 mW (R55), 116.2 mW of it the
SRAMs. The RTL proof and the equivalence of the routed and synthesized
netlists each proved all 8,154 registers and 627 outputs with ``scan_en`` and
``test_mode`` at 0. The bench passed its 17 runs at 0.833 ns, with 100% line
and 99.66% branch coverage and 29 of 30 mutants caught (20 of 20 control
mutants).

The path that limits it
-----------------------

The worst setup path at SS (+25.4 ps in R55) is a demapper input:
``dm_data[143]`` arrives 380 ps after the reference arrival, then passes its
input buffer and five hold buffers (316 ps) to
``u_ingress.g_lane[1].data_low_q[15]``. The hold buffers come from the fast
corner, where the minimum input delay of 0 meets a capture register late in
its tree. Release 1.1's limiter, the window check into each context's next
state, is not among the failing classes at any stage.

Rearm cases at 0.833 ns
-----------------------

The rearm cases had been shown to find release 1.1's fault (design review
E1-R7) at core periods from 0.85 to 1.1 ns. ``make grade-rearm-probe`` runs
them on release 1.1's RTL at 0.833 ns, and they still fail there
(``CTX_COUNT[15] reads 00000006`` while ARMED), so the locked bench still
covers E1-R7 at the grade's clock.

Closed
------

- Every target of the specification at 833 ps in both modes, and SIGNOFF PASS
  (R55).
- The drop-in: sign-off's frozen check against release 1.2's routed DEF.
- The review findings G-1 to G-3 (Drywall-DEFRAG design review, section
  Review of the 1.2 GHz grade).
- Releases 1.0, 1.1 and 1.2 still build with routed DEF MD5s
  e20bae193477a96a7dac9216889d6342, 31fa194b987f5e14227581ec568876b7 and
  9cba70dca755ad84ba1a3e6cdb8e217b after the grade's changes to the shared
  scripts: ``make signoff`` from a clean clone of the release commit rebuilt
  all three with those checksums (R57).

Open items
----------

- The timing model fails the model check on the 32 ``hrdata`` outputs: their
  late arcs are 9.2 to 9.4 ps slower than the flat block at SS and up to
  4.5 ps at FF, against 3 ps. The model errs on the safe side, with 492 ps of
  slack there, and the cause was not found. It stands in the pending list,
  so the grade is signed off by sign-off but one own check fails.
- ``tclk``'s insertion delay is 3.6 ps inside its limit by the target
  script. The clock-tree stage reads it at 351.0 ps on placed wires.
- Release 1.2's faults stand: MISMATCHES is not held while a move is armed
  again, and the bridge-cycle compare against the switch multiframe (design
  review E2-5).
- The grade has no spare cells, since ECO 1's spares were added to release
  1.0's layout. A metal-only change to release 2.0 would need spares placed
  first.
- Items of releases 1.0 to 1.2 that still apply: placed cells under about
  50,000, typical-only SRAM views, and the plain constraints following the
  layout tool's output credit.

What sign-off left out
----------------------

These are the notes of R55's report.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Left out or estimated
   * - RTL proof, equivalence
     - All 8,154 registers and 627 outputs proved, with ``scan_en`` and
       ``test_mode`` at 0. The 16 scan outputs were not compared.
   * - DRC
     - Clean on the 36 windows checked, of the die's 180. The other 144 were
       not checked. 22,467 markers in 13 rules that stock blocks break too
       were not judged. The SRAMs are black boxes, taken as their LEF pins.
   * - LVS
     - ASAP7 has no LVS deck. The GDS's metal and vias were traced to the
       cells' pins, and no device was extracted. The SRAMs are black boxes.
   * - Antenna
     - Not run, because the kit has no antenna rules.
   * - Power
     - Activity comes from a simulation without cell delays, so glitch power
       is left out. The SRAMs count only their Liberty power plus the scaled
       3.39 mW per ``fakeregfile_128x64`` and 1.13 mW per ``fakeram7_64x28``,
       so power and IR drop are estimates.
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
     - 13 unread input bits pass because the configuration lists them.
   * - Mutants
     - 15 mutants were set aside by rule without a proof and drawn again. The
       survivor (bit 4 of ``u_host.u_event_sync.sync_second`` inverted) is
       not caught, and sign-off did not prove it equivalent.
   * - Size
     - Judged against the configuration's 100,000 cells (38,795 logic
       cells).
   * - Record
     - Not applicable in R55, which wrote its 19 figures to
       ``runs/signoff.csv`` without comparing them.
   * - Rebuilt, levels, faults
     - Not applicable.
