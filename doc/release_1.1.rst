Release 1.1 (ECO 1)
===================

Release 1.1 is commit f03d106, ECO 1 on release 1.0's routed database. It adds
a VERIFY register that makes the number of matches before a switch
programmable, drives ``hresp`` from a flop of its own, and adds twelve
spare-cell groups. The RTL and testbench of release 1.0 stay as they are, and
the change is a patch in ``eco/`` that make applies to a copy. VERIFY and its
rule are given in the Drywall-DEFRAG interface, section Registers, and the
chip-level changes in the Integration notes, section Release 1.1 (ECO 1).

.. image:: images/defrag_eco1_routed.png
   :alt: Routed layout of release 1.1

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What was run
     - Result
   * - R31
     - d17ebdf
     - ``make eco``, ``signoff run signoff/defrag_eco1.toml --record``, own
       checks
     - SIGNOFF PASS, 29 checks passed, every own check passed, routed DEF
       MD5 31fa194b987f5e14227581ec568876b7, record committed in 14c9108
   * - R32
     - b38b085
     - ``make signoff THREADS=8`` in a clean clone with an empty home folder
     - SIGNOFF PASS for releases 1.0 and 1.1 with their recorded routed DEF
       checksums, every own check passed, 54 minutes
   * - R33
     - f03d106
     - ``signoff run signoff/defrag_eco1.toml --release``
     - SIGNOFF PASS, 30 checks passed, 999 s on 8 threads

R20 to R32 are recorded in the run record "R20 to R32: ECO 1 on the routed
database of release 1.0", and R33 in "R33 to R46: release 1.1 released, and
ECO 2 in the metal layers".

How it was built
----------------

``make eco`` synthesizes the patched copy and finds the patch against release
1.0's routed netlist. At first 83 registers and ports changed, and 116
endpoints with the register stage and the read flag. 34 registers are new. The flow brings the new cones in, sweeps the dead logic, places the new
cells with every old cell locked, and stitches each new flop into a chain of
its own clock. It then adds the spare groups, routes the changed nets and
repairs the new cells one corner at a time.

The frozen table of ``signoff/defrag_eco1.toml`` holds placement, pins, pin
order, outline and the clock tree to release 1.0's routed DEF. The exceptions
are the 372 swept cells, the 34 new registers and the 24 spare flops, listed
in the generated ``signoff/defrag_eco1_swept.toml``.

The 16 COUNT flops, 16 stage flops and the read flag joined ``core_clk``
chains behind their nearest register of the same clock, and the ``hresp``
flop joined the ``hclk`` chain, which now holds 129 flops. The ``core_clk``
chains hold 532 to 537 flops (R31).

Results
-------

Figures are from R31 (layout of commit d17ebdf) and ``make targets`` on it.
Release 1.0's are from R16.

.. list-table::
   :header-rows: 1

   * - Target (the specification's)
     - Limit
     - Release 1.1
     - Release 1.0
   * - Setup at SS, both modes
     - >= 0
     - +22.6 ps
     - +37.3 ps
   * - Hold at SS and FF, both modes
     - >= 0
     - +17.2 ps (FF), +48.9 ps (SS)
     - +17.2, +48.8 ps
   * - Insertion delay
     - <= 350 ps
     - core_clk 323.7, hclk 145.5, tclk 344.1 ps
     - 323.1, 145.2, 343.5 ps
   * - Unscheduled skew
     - <= 80 ps
     - 52.8, 2.1, 52.8 ps
     - 50.8, 1.8, 50.8 ps
   * - Schedule, each group's mean
     - within 15 ps
     - maps -7.0, write clocks -5.2, read clocks -6.6, pointer -0.5 ps off
     - -6.3, -5.1, -6.5, -0.1 ps
   * - Hold buffers
     - < 10% of cell area
     - 3.35%
     - 3.41%
   * - SLVT share
     - <= 32%
     - 4.37%
     - 4.27%
   * - Static IR drop
     - <= 3% per rail
     - VDD 1.33%, VSS 1.38% (estimate)
     - 1.33%, 1.38%
   * - Throughput, latency
     - 544 Gb/s, 10 cycles
     - 544.1 Gb/s, 7 cycles
     - same
   * - Cells added, removed, nets rerouted
     - the ECO's goals
     - 1,492 (929 to 1,766), 372 (at most 761), 3,635 (at most 3,716)
     -
   * - Placed cells
     - about 50,000
     - 48,356
     - 47,236

The 1,492 cells added are 761 of the patch, 523 taps, 168 spare cells and 40
from repair (R31). No old cell moved. The bench passes 17 of 17 items, with
100% of lines and 99.66% of branches covered and mutants caught 29 of 30 over all modules and 20 of
20 in control logic (R31).

``make model-check`` passes on the ECO's views, ``hresp`` included (0.08 ps),
and the other own checks pass as on release 1.0.

The path that limits it
-----------------------

Setup at SS fell from +37.3 ps to +22.6 ps. The path that limits release 1.1
runs from ``u_move_ctrl.engine_delta_q[6]`` to
``u_move_ctrl.g_context[0].state_q[2]``. It passes through the new offset's
adder, the alignment window compare, the decode of a legal and not yet passed
alignment that fans out to all 16 contexts, and the context's next state.

In release 1.0 the same path had +117.9 ps (layout tool, ``make
eco2-limit-path``). ECO 1 put its new next-state cells of the VERIFIED
transition (an AO331x2 of 110 ps and an inverter) and a tap buffer of 77 ps
on the decode net onto it, 94 ps in all. That leaves +23.1 ps there in the
layout tool and +22.6 ps in sign-off (R31).

Spare cells
-----------

Twelve groups stand among the control logic: six in the move controller, two
by the read pointer, two in the register port at the west end, and one each
in the core registers and the core side of the handshake. Each group holds
two NAND2, two NOR2, two inverters, a buffer, an AOI22, an OAI22, an XOR2, a
NAND3 and two flops, with every input tied low by the group's own tie cell
and the outputs open. The 168 cells take 21.5 um2, and
``build/eco1/pnr/reports/eco_spares.tsv`` lists each cell and its place.

Closed
------

- The VERIFY register as specified in the interface note, the RTL patch, and
  the testbench and reference model written from the specification.
- The design review of ECO 1, with 14 findings (E1-1 to E1-5 on the plan and
  E1-R1 to E1-R9 on the specification, the RTL patch and the first ECO
  layouts), in the Drywall-DEFRAG design review, section Review of ECO 1.
- The ECO stages on the frozen database, the views of release 1.1 and
  SIGNOFF PASS of ``signoff/defrag_eco1.toml`` (R31), with every own check
  passing on the ECO's layout. The release run ended SIGNOFF PASS (R33).
- ``make model-check``, which failed on release 1.0's ``hresp`` arc, passes.

Open items
----------

- The spare flops have no scan input (Drywall-DEFRAG design review, section
  Review of ECO 1, E1-R6). A later fix that uses one leaves it off the
  chains.
- A context armed again after a release can count a compare in flight at ARM
  (E1-R7), as release 1.0 could. Release 1.2 fixes it.
- The patch search reuses a routed net wider than 18 inputs on equal inputs
  and signatures without a proof of its own. Sign-off's equivalence check
  proves the whole ECO netlist (R31).
- A compare in the bridge cycle of an owned overhead block with MFN 0 fails
  the move with result 2 (Drywall-DEFRAG design review, section Review of
  ECO 2, E2-5). The testbench run ``bridgecycle`` fails on
  release 1.1 (R44).
- tclk's insertion delay is 344.1 ps against 350 ps. The new sinks hang on
  existing leaves, and the tree was not changed.

What sign-off left out
----------------------

These are the notes of R31's report (``signoff run --record`` on the layout
of d17ebdf). The release run R33 wrote the same notes, except that its
record check compared all 21 figures. Every check passed or did not apply,
and none was left unrun.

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
   * - Frozen
     - The placement check allows the 372 changes of the generated exception
       list, and the clock-tree check allows 58 (the 34 new registers and the
       24 spare flops).
   * - DRC
     - Clean on the 36 windows checked, of the die's 180. The other 144 were
       not checked. 23,599 markers in 13 rules that stock blocks break too
       were not judged (V1.S.4 joins release 1.0's 12 rules with 2 markers).
       The SRAMs are black boxes, taken as their LEF pins.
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
     - Judged against the configuration's 100,000 cells (38,897 logic cells,
       buffers and ties aside).
   * - Record
     - Not applicable in R31, which wrote its 19 figures to
       ``runs/signoff.csv`` without comparing them.
   * - Rebuilt, levels, faults
     - Not applicable. No rebuilt view or fault is listed, and no macro is a
       hardened block given as GDS without a netlist.
