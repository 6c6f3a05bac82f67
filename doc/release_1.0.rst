Release 1.0
===========

Release 1.0 is commit eedabc9, the first signed-off build of Drywall-DEFRAG.
The block is hardened flat as one level, ``defrag``, on a 5:1 die in ASAP7
with 16 SRAM macros, and ``core_clk`` runs at 941 ps (1.0625 GHz). Its layout
is that of run R16 (commit f91e2d7), and the figures below are R16's unless a
row names another run. Later commits changed no result of this release.

.. image:: images/defrag_routed.png
   :alt: Routed layout of release 1.0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What was run
     - Result
   * - R16
     - f91e2d7
     - ``make final``, ``signoff run --record``, own checks
     - SIGNOFF PASS, own checks passed, figures recorded
   * - R17
     - 3e18432
     - ``make signoff`` in a clean clone
     - SIGNOFF PASS, own checks passed, R16's routed DEF
   * - R18
     - eedabc9
     - ``signoff run signoff/defrag.toml --release``
     - SIGNOFF PASS, 29 checks passed, 19 minutes 51 seconds
   * - R19
     - eedabc9
     - ``make signoff THREADS=8`` in a clean clone with an empty home folder
     - SIGNOFF PASS, every own check passed, R16's routed DEF, 23 minutes 48
       seconds

The routed DEF of every rebuild has R16's checksum
(e20bae193477a96a7dac9216889d6342). The runs are recorded in the run records
"R10 to R16: the 5:1 die, hold repair per corner and the test clock", "R17:
the closed block from a clean checkout" and "R18 and R19: release 1.0".

How it was built
----------------

- The RTL is frozen at commit 8805c74 with MOVES = 16, with the outline in
  the specification. From there an RTL change needs a reason from a report, a
  review or a failing test.
- The outline is a 5:1 die at 53.0% starting utilization, held by the
  specification's limits on die area and aspect (R10 to R16).
- Constraints cover the ``func`` and ``shift`` modes. The layout runs from
  floorplan to GDS with scan stitched into 16 chains, and hold is repaired on
  the routed wires one corner at a time, which takes hold buffers to 3.41% of
  the cell area from 6.97% in R7.
- ``make views`` writes the hand-off views: GDS, LEF, a Liberty model per mode
  and corner, netlist, SPEF, the block's constraints, and plain SDC per mode
  and corner with the skew schedule. The Integration notes describe them.
- The self-checking testbench has twelve runs written from the interface
  note. They pass on the RTL and on the synthesized and routed netlists from
  four starts each. Coverage is 100% of lines and 99.6% of branches, and
  mutants are caught 29 of 30 over all modules and 20 of 20 in control logic
  (R16). The Drywall-DEFRAG testbench note, section Mutants, explains why the
  one survivor cannot be caught.

Results
-------

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - Measured
     - Source
   * - Clock ``core_clk``
     - 941 ps
     - setup slack +37.3 ps at SS, every mode
     - sign-off R16, slack
   * - Hold at SS and FF, both modes
     - >= 0
     - +17.2 ps worst (func and shift, FF), +48.8 ps at SS
     - sign-off R16, slack
   * - Throughput
     - >= 544 Gb/s
     - 544.1 Gb/s
     - sign-off R16, bench workload
   * - Latency apart from alignment delay
     - <= 10 cycles
     - 7 cycles (71 at D = 64)
     - sign-off R16, bench workload
   * - Insertion delay per domain
     - <= 350 ps
     - core_clk 323.1, hclk 145.2, tclk 343.5 ps
     - ``make targets`` on R16
   * - Unscheduled skew per domain
     - <= 80 ps
     - core_clk 50.8, hclk 1.8, tclk 50.8 ps
     - ``make targets`` on R16
   * - Skew schedule, each group's mean
     - within 15 ps
     - maps -6.3, write clocks -5.1, read clocks -6.5, pointer copies -0.1 ps
       off
     - ``make targets`` on R16
   * - Hold buffers
     - < 10% of cell area
     - 3.41% (3,374 cells, 237.0 um2)
     - ``make targets`` on R16
   * - SLVT share
     - <= 32% of cells
     - 4.27%
     - ``make targets`` on R16
   * - Static IR drop per rail
     - <= 3%
     - VDD 1.33%, VSS 1.38% (estimate)
     - sign-off R16, ir
   * - Starting utilization
     - 53%
     - 53.02%
     - ``make targets`` on R16
   * - Size
     - about 50,000 instances placed
     - 47,236 placed cells (38,049 after synthesis, MOVES = 16)
     - sign-off R16, placement and size
   * - Routing, DRC, LVS
     - clean
     - 0 router markers, 0 DRC markers beyond the stock ones, LVS clean
       (DRC on 36 of the die's 180 windows, LVS traced to the cells' pins, as
       R18's report gives)
     - sign-off R16
   * - Outline
     - 5:1, frozen
     - die 299.70 x 59.94 um (5.00:1, 17,964 um2), core 297.54 x 57.24 um
     - sign-off R16, goals

``make targets`` reads sign-off's SS parasitics and takes late arrivals at SS,
in a functional pass for ``core_clk`` and ``hclk`` and a shift pass for
``tclk``. It lists each schedule group's members too. The widest group, the
read clocks, spreads 7.2 ps.

Power on the workload is 118.9 mW at TT (sign-off R16). Of this, 103 mW is
the SRAMs' Liberty power plus the specification's per-macro figures. Timing
through the macros, power and IR drop rest on typical-only SRAM views and are
estimates.

The path that limits it
-----------------------

The worst setup path at SS (+37.3 ps in sign-off R16 and R18) runs from
``u_core_regs.reference_q[1]`` into the lane-skew registers of the read
pointer (``u_pointer.g_skew[1].skew_q[0]`` in R18). Nothing in the logic moved
between R13 and R16. The new west pin order placed the west end differently,
and the repair's result above its 10 ps margin moves with its inputs. The
margin was left.

Own checks
----------

Each own check was seen to fail on a bad input, and all of them passed in
R16 and R19:

- the scan shift simulation through every chain
- the four-state check that no control output is unknown after reset
- the floorplan and scan check
- the target script, in both modes
- the pin check of the abstract against the routed layout
- the check that the plain constraints time the block as its own do

``make model-check`` is not among them on this release, as the open items
below give. ``make compare-extraction`` last ran on R11.

Spare cells
-----------

Release 1.0 has no spare cells. The spare-cell groups came with ECO 1.

Open items
----------

- ``make model-check`` fails. The Liberty model gives ``hresp`` 13.6 ps less
  hold slack at SS (6.9 ps at FF) than the flat block, over its 3 ps
  tolerance, because the model writer takes two inputs of the gate ahead of
  ``hresp`` as switching together (R16). Release 1.1 drives ``hresp`` from a
  flop.
- tclk's insertion delay is 343.5 ps against 350 ps. tclk enters on the west
  edge and reaches the core clock mux at the middle of the north edge about
  30 ps after ``core_clk`` does.
- Placed cells are 47,236, under the specification's figure of about
  50,000, since hold repair per corner needs fewer buffers. Nothing was added
  to make up the count.
- Scan chains are balanced within each clock (15 chains of 532 or 533 flops
  on ``core_clk``), while the ``hclk`` chain holds 128 flops, because the
  ``hclk`` flops have a chain of their own.
- A context armed again after a release can count a compare in flight at ARM
  (Drywall-DEFRAG design review, section Review of ECO 1, E1-R7). Release
  1.2 fixes it.
- A compare in the bridge cycle of an owned overhead block with MFN 0 fails
  the move with result 2 (Drywall-DEFRAG design review, section Review of
  ECO 2, E2-5). The fault is in every release so far.
- Flat timing across a hierarchy does not apply, because the block is one
  level.

What sign-off left out
----------------------

These are the notes of R18's report (``signoff run --release`` on eedabc9).
Every check passed or did not apply, and none was left unrun.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Left out or estimated
   * - RTL proof
     - Not a full proof. 8,117 of 8,120 registers' next states were proved
       equal to the RTL. Three compare points
       (``u_move_ctrl.g_context[0].state_q[0]``,
       ``u_move_ctrl.g_context[0].state_q[2]`` and
       ``u_move_ctrl.g_context[1].state_q[0]``) were left undecided and rest
       on 64 random runs of 20,000 cycles, which showed no difference. The
       proof holds ``scan_en`` and ``test_mode`` at 0, and the 16 scan
       outputs were not compared.
   * - Equivalence of the routed and synthesized netlists
     - Proved for all 8,120 registers and 627 outputs, with ``scan_en`` and
       ``test_mode`` at 0. The 16 scan outputs were not compared.
   * - DRC
     - Clean on the 36 windows checked, of the die's 180. The other 144
       were not checked, and another seed draws other windows. 22,462 markers in 12 rules that stock
       blocks break too were not judged. The SRAMs are black boxes, taken as
       their LEF pins.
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
     - The ``shift`` mode only shifts the scan chains and was not searched.
       An input that the constraints time against a clock is taken as
       synchronous unless a crossing entry names it. The search is
       structural, so Gray coding, pulse widths and data stability are left
       to the bench.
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
       reason (``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]`` and
       ``hwdata[31:28]``).
   * - Mutants
     - 15 mutants were set aside by rule without a proof and drawn again.
       Each changed only a RAM's idle pins, unused reads or word order, or
       scan mode. One survivor is not caught (bit 4 of
       ``u_host.u_event_sync.sync_second`` inverted). The Drywall-DEFRAG
       testbench note, section Mutants, argues that it is equivalent, and
       sign-off did not prove it.
   * - Size
     - Judged against the configuration's 100,000 cells (38,031 logic cells,
       buffers and ties aside), not against the specification's placed
       count, which the results table gives.
   * - Frozen, rebuilt, levels, faults
     - Not applicable. The configuration freezes nothing, lists no rebuilt
       view and no fault, and no macro is a hardened block given as GDS
       without a netlist.
