Design review
=============

The architecture was reviewed independently before any design work. Each
finding below came with a failing case worked through by hand. A second review
followed, with five more cases (R2-1 to R2-5). The table gives the case, its
severity, the fix now in the specification, and the run that covers it. Runs
are named as in the Drywall-DEFRAG testbench note (section Runs).

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - D = 100, a move of position 7 from lane 0 to lane 2 with delta +60.
       The shift applied only while the lookup saw a new copy, so after the
       release phase 1007 went to row 1007, not 947, and the client ran 60
       rows late. With -60, three blocks were overwritten before their read.
     - serious
     - A write offset for each physical slot, loaded at alignment and kept
       until the host changes it. The row is computed from it, so the map
       output never reaches a write address.
     - moves
   * - DR-2
     - D = 100, reference lane 0, lane 2 leading by 15, delta -20. The new
       copy overwrote a row 7 cycles before its read, so a bystander lost a
       block every round.
     - serious
     - delta is a phase difference (a multiple of 20), and the window
       counts the new lane's skew. Outside it the move is refused with an
       event.
     - window
   * - DR-3
     - With the multiframe number in the phase's upper bits, row = phase mod
       128 restarted at every multiframe of 160 blocks, losing 32 blocks a
       lane at each boundary.
     - serious
     - The phase counts block periods and wraps at 2,560, a multiple of 20
       and 128. The multiframe number travels only in the RCOH.
     - wrap
   * - DR-4
     - The map macro has no write mask. A host write of slot 21 in the free
       cycle also overwrote slot 20, and a read-modify-write changed the
       output that the odd slot still used.
     - serious
     - The host writes whole words. Both maps' outputs are registered at the
       even slot and the odd slot is classified from that register. The hold
       count is 36 inputs a map.
     - mapwrite
   * - DR-5
     - D = 100, first write after a core reset at row 60. The pointer read
       rows 0 to 59 with blocks from before the reset, and an identity table
       sent slots from their old lanes.
     - serious
     - After a core reset the pointer is not loaded until the first
       reference block, table entries come up unassigned and offsets at 0,
       and the host restores them.
     - corereset
   * - DR-6
     - A reset alone repeated or invented an event, and the first access
       after an AHB reset saw the core asleep for two cycles.
     - serious
     - Synchronizer flops and held data carry no reset, each reset lasts at
       least four cycles, and the port reloads its event references during
       its reset and while the core is asleep.
     - hostreset, corereset
   * - DR-7
     - The size estimate was about 25,000 placed instances at 16 moves, half
       of the specification's 50,000.
     - serious
     - The specification's figure stays the target. The count of the first
       synthesis sets MOVES within 4 to 16, and any gap left is a listed miss
       with its figure and cause. No padding.
     - run record R1 and R2
   * - DR-8
     - The map path summed to 683 ps with the typical-only macro derate, not
       661.
     - minor
     - The map output no longer reaches a write address (DR-1). Budgets are
       recomputed with 10% on the macros and 5% on everything else.
     - placed timing at SS
   * - DR-9
     - Rows are block periods (about 1.22 ns at full ODUC4 load), not
       cycles, so window tests placed in cycles missed the edges by 30%.
     - minor
     - D, the window and margins are given in rows.
     - window
   * - DR-10
     - A lane's read of one word cannot see the old entry's ordinal, which
       lives in another word.
     - minor
     - The host pairs ordinals when it writes the standby map. A wrongly
       paired move never verifies, because the compared copies differ.
     - failing
   * - R2-1
     - The window was D - 128 + s < delta < D - s. A new copy written at
       phase ref + s - delta is read at ref - D, so the upper limit is D + s.
       With D = 60 and s = -20 that window accepted delta 60 and overwrote an
       unread block of another client. With s = +20 it refused a legal move.
     - serious
     - The window is D - 124 <= offset - s <= D - 4 (4 rows of margin each
       side). The bench derives acceptance from write and read times.
     - window
   * - R2-2
     - With two paths 80 rows apart, a move from the early to the late path
       needs D > 80 and one from late to early needs D < 48, so no single D
       serves both while every client starts at offset 0.
     - serious
     - The host loads each client's offset at first assignment against one
       reference. A move checks old offset plus delta, so early and late
       clients share one range.
     - spread
   * - R2-3
     - D = 64. After a core reset the host's first table write came while
       the pointer still read rows not written since the reset, and a lane
       leading the reference had its first blocks dropped during the reset.
     - serious
     - After each load and each jump of the pointer, ``fab_valid`` stays low
       for 128 advances, whatever the table holds.
     - corereset
   * - R2-4
     - Two moves failing in consecutive core cycles toggled 0, 1, 0 within
       941 ps, and a 2 ns clock saw neither edge.
     - serious
     - A pending bit for each event in the core. Each toggle changes at most
       once in five core cycles.
     - failing
   * - R2-5
     - A core reset of four cycles came during a request. The running core
       saw the old request after its reset and made the write, which the
       host was told had failed.
     - serious
     - After a core reset the core waits to see the request low. The port
       drops its request when ``core_awake`` falls.
     - corereset

Review of ECO 1
---------------

The plan of ECO 1 (the VERIFY register, the count compare in the contexts and
``hresp`` from its own flop) was reviewed before any work, with five findings
(E1-1 to E1-5). The landed specification, the RTL patch and the first ECO
layouts were then reviewed by one reviewer who had no part in them, with nine
findings (E1-R1 to E1-R9). Runs R20 to R32 are the ECO runs of the runs
table, and bench runs are those of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - COUNT written as 0. MATCHED is 0 at alignment, so the move verified
       in the next cycle, about 126 advances before any compare, and a line
       whose copies differ verified again after every mismatch.
     - serious
     - A written 0 is held as 1 and reads back as 1.
     - failing (a move whose copies differ everywhere never verifies, and
       VERIFY reads 1), regs
   * - E1-2
     - COUNT counted one multiframe per unit and had four bits, while MATCHED
       counts every equal overhead block on every owned slot.
     - serious
     - COUNT is in MATCHED's unit, 16 bits wide, reset 4.
     - moves (COUNT at 4 never written, at 1, and at 9 for an eight-slot
       client)
   * - E1-3
     - Bringing in the new cones leaves old gates dead, and sweeping them
       fails the frozen placement item.
     - serious
     - The swept cells are listed under the frozen exceptions from the ECO's
       sweep report, and the ECO has goals of its own on cells added,
       removed and nets rerouted.
     - ECO sign-off, frozen and goals (run R31)
   * - E1-4
     - One chain for the new ``core_clk`` and ``hclk`` flops would cross
       clock trees.
     - minor
     - Each new flop joins a chain of its own clock behind its nearest
       register on the same clock.
     - ``make eco-own-checks`` (scan shift simulation of the ECO netlist)
   * - E1-5
     - The 1.0 bench writes all ones to 0x020 as an unmapped address and
       expects 0.
     - minor
     - The unmapped case moves to 0x030, and the sweep takes 0x020 as
       mapped.
     - regs
   * - E1-R1
     - A TABLE[1] write sent six contexts to IDLE and COUNT to 4 in the ECO
       netlist. The patch search had reused a net of release 1.0 ("core
       reset or TABLE[1] load") on random signatures alone, and a write to
       0x604 came up about once in 4,096 patterns.
     - serious
     - A net is reused only when it is proven equal under every assignment
       of its inputs, a cut of at most 18 inputs at a time, or, when wider,
       has the same inputs and signatures, and sign-off's equivalence check
       then proves the whole netlist.
     - ECO sign-off, equiv (run R31)
   * - E1-R2
     - VERIFY read back 0xFFD6 for 0xFFFF in the ECO netlist, since three
       read-data bits were taken as unchanged.
     - serious
     - Every endpoint that a new register reaches is taken as changed.
     - ECO sign-off, equiv and gate-level regs (run R31)
   * - E1-R3
     - Setup at SS missed by 143 ps (sign-off) from COUNT to the context
       state registers. The COUNT flops stood beside their write data, 90 um
       from the contexts, and the compare was a ripple of eight gates.
     - serious
     - COUNT reaches the contexts through the one register stage that the
       plan allows, placed among them, the patched copy is synthesized
       against a core clock 150 ps shorter, and an old gate that gains new
       loads drives them through a buffer. Setup +22.6 ps at sign-off.
     - ECO sign-off, slack
   * - E1-R4
     - ``haddr[7:4]`` drove new logic with no port buffer between.
     - minor
     - New logic on an input joins it behind the port's buffer.
     - ECO sign-off, electrical
   * - E1-R5
     - 21 old cells moved one site in the repair stages.
     - minor
     - Old cells are locked before every repair command.
     - ECO sign-off, frozen
   * - E1-R6
     - The spare flops have no scan input, so a later fix that uses one adds
       a flop on no chain.
     - minor
     - None in ECO 1. A fix that uses a spare flop must swap it for a scan
       flop of the same footprint class in its own ECO, or accept the
       coverage loss.
     - not covered
   * - E1-R7
     - A context released after 128 advances and armed again keeps its
       guard, and a compare in flight at ARM lands after MATCHED is cleared,
       so with COUNT at 1 the move verified one cycle after alignment with
       no compare since. Release 1.0 needed four such stale matches.
     - serious (first rated minor): a move can verify and switch on copies
       that were never compared, the failure that the block exists to
       prevent
     - Fixed in ECO 2 (release 1.2): MATCHED holds at 0 while the context
       is ARMED or BRIDGED, taken from the state register. A clear at
       alignment, first proposed here, would act a cycle late (E2-2).
     - rearm (fails on release 1.1's RTL, R44; passes on 1.2, R43)
   * - E1-R8
     - A VERIFY write that lowers COUNT and a mismatch compared during the
       access give two outcomes, and the specification did not say the
       order is free.
     - minor
     - The interface note gives both orders as allowed.
     - the model takes the access window as free
   * - E1-R9
     - The first ECO sign-off ran without the testbench patch.
     - serious
     - The patched testbench and model are in the patch.
     - ECO sign-off, bench, coverage and mutants (run R31)

Review of ECO 2
---------------

The plan of ECO 2 (stale compares at re-arm, as a metal-only change) was
reviewed before any work, with five findings (E2-1 to E2-5). The landed
specification, the RTL patch and the metal-only stages of run R36 to R38
were then reviewed by one reviewer who had no part in them, with five
findings (E2-R1 to E2-R5). E2-S1 is the shortfall of the spare plan that the
ECO runs showed. Runs R33 to R46 are in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2-1
     - A clear on entering ALIGNED also fires on the return from VERIFIED,
       wins over the add, and MISMATCHES reads 0 on a line that keeps
       failing.
     - serious
     - No clear on a state change. MATCHED holds at 0 while ARMED or
       BRIDGED, and the return from VERIFIED clears MATCHED only.
     - rearm (VERIFIED to ALIGNED, MISMATCHES counted after it)
   * - E2-2
     - A clear taken from a register that follows the alignment acts in the
       cycle after the context has verified on the stale count, and one
       taken from the alignment decision lengthens the window check.
     - serious
     - The hold is taken from the context's state register.
     - rearm; slack through the changed paths (R42, R43)
   * - E2-3
     - RELEASE does not close the guard, so compares of slots still given to
       the context count in IDLE and FAILED, which the plan denied.
     - minor
     - The interface note states counting after RELEASE as in release 1.1.
     - rearm (CTX_COUNT after RELEASE and in FAILED)
   * - E2-4
     - A test that arms without table entries written ahead passes on
       release 1.1 and proves nothing.
     - minor
     - Entries are written before ARM while the old guard is open, with equal
       reads in flight at ARM, COUNT 1 and COUNT 4.
     - rearm, failing on release 1.1's RTL (R44)
   * - E2-5
     - In the bridge cycle the switch multiframe still reads 0, so an owned
       overhead block with MFN 0 sends the move to FAILED with result 2.
     - minor
     - Not in ECO 2. It needs the ARMED decode and a gate on each context's
       switch check. A trial mapping with the fix in the patch, before the
       counters were mapped onto the mismatch decode and not kept as a run,
       found no circuit of one or two gates for the two contexts whose change
       the signatures showed, and the other fourteen changes were too rare
       for the random patterns to show. The interface note states the
       fault.
     - bridgecycle, a listed miss on releases 1.1 to 2.2 (R44); mended in
       release 2.3 (V-1)
   * - E2-R1
     - With one gate a context and the nearest group first, context 12's
       spare read a late state decode over 119 um of wire and missed setup
       by 186 ps, and the mapping could not see it coming.
     - serious
     - Each option is timed roughly (input arrival in release 1.1, wire by
       driver strength, one stage a gate), two-gate circuits are offered,
       and the assignment with the smallest latest estimate is taken. The
       check stage judges every path and every pin's slew, load and fanout.
     - R41, R42; sign-off slack and electrical (R43)
   * - E2-R2
     - The model held MISMATCHES at 0 after ARM, so a design that meets the
       note (late mismatches counted) failed the next CTX_COUNT read, and no
       case armed while the copies differ.
     - minor
     - The model lets each read that may differ, from 12 cycles before the
       ARM to its completion, raise MISMATCHES' upper bound. A third rearm
       life arms while the copies differ (MATCHED 0, MISMATCHES 12 seen).
     - rearm (R43)
   * - E2-R3
     - The note said late compares land while ARMED, but the bridge can be
       seen two cycles after ARM, and a compare in the bridge cycle is of a
       read made three cycles earlier.
     - minor
     - The note now names ARMED or the first cycle in BRIDGED, and the read
       three cycles earlier.
     - not covered (text)
   * - E2-R4
     - The rewiring was checked on the same patterns that chose it, so a
       choice right only on those patterns would pass until sign-off.
     - minor
     - Each new signal is proved equal to the replaced one held by the
       state decode over all values of the registers it reads, and the whole
       netlist is compared again on a second seed.
     - every ``make eco2`` (R42); sign-off equivalence (R43)
   * - E2-R5
     - The sign-off configuration bounded no rerouted nets, so a route that
       moved hundreds of neighbours would pass.
     - minor
     - A goal of at most 370 nets rerouted, five for each of the 74 nets
       whose pins change.
     - sign-off goals (R43)
   * - E2-S1
     - Holding MISMATCHES as well needs a gate on the arm clear of all 32
       counter bits of each context. That clear has 44 to about 140 ps of
       slack in release 1.1, and an x1 spare driving 2 to 20 pins, up to 49
       um away, missed by up to 193 ps in 22 places (R35).
     - minor
     - MATCHED alone is held, through each context's mismatch decode, which
       has 251 to 496 ps of slack (R42). MISMATCHES stays as in release 1.1
       and the interface note states its late count. The spare groups stand along
       the move controller while its counters sit within 20 um of each
       other, so a later spare plan should put groups among them, with
       stronger gates.
     - R35, R36; held in release 2.3 (V-2, ``armmismatch``)

Review of the 1.2 GHz grade
---------------------------

The plan of the 1.2 GHz grade (release 2.0) was reviewed before any work,
with three findings (G-1 to G-3) and minor points. The grade's runs are R47
and later in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - In release 1.0 the nominal mean arrival is 301.6 ps and the pointer
       copies sit at +20 ps, so the latest ``core_clk`` sink is at 323.1 ps,
       and ``tclk``, which reaches the core mux about 20 ps later, is at
       343.5 ps of 350. A capture delayed by +40 ps for the reference-select
       path would put ``tclk`` near 364 ps and fail the shift pass. The
       largest late entry that fits is about +26 ps, not 120.
     - serious
     - The latest ``core_clk`` sink stays at or under about 328 ps at SS.
       Useful skew is taken on the launch side only (the early macro
       groups). The pointer entry is derived again from 0 ps, which the
       copies' leaf drivers cannot reach (12 ps late on the east copy), so
       it is +10 ps. ``tclk`` insertion is reported at the clock-tree stage
       of every run and measured on the routed block.
     - target script, ``tclk`` insertion in the shift pass (R48 and later)
   * - G-2
     - Sign-off takes ``+period_ns`` from the first clock of the design
       file. Made the way the ECO rules make theirs, by rewriting paths
       only, the grade's design file would keep 0.941 ns, the workload would
       print 544.1 Gb/s against 614.4, and the crossings would never be
       simulated at the grade's clock ratio.
     - serious
     - The grade's make rule writes its own design file from release 1.2's
       patched one, with the grade's file list and ``core_clk`` period and
       target of 0.833 ns (614.6 Gb/s).
     - sign-off bench and throughput goal (614.8 Gb/s, R48 and later)
   * - G-3
     - The core is 17,031 um2. Release 1.2's function synthesizes about
       3.4% larger than release 1.0 (54.2%), and 5% more from synthesis at
       833 ps and restructuring reaches about 56.1%, past the floorplan
       check's band of 56%, with the die frozen by the pins.
     - serious
     - The plan budgets about 6,300 um2 of cells after scan swap (54.5%),
       measured at the first synthesis at 833 ps, and buys timing with
       placement and Vt flavours, which cost no area in this library.
     - floorplan check and target script (6,167.0 um2 and 53.53% in R47,
       6,198.7 um2 and 53.71% from R49 on)
   * - G-m
     - The port-register tolerance is the larger of 5% of the period and
       30 ps, 41.7 ps at 833 ps. The functional constraints wrote 941 in six
       places. 833 ps is a 12.9% higher frequency, and the derated map read
       of 240 ps is 29% of the new period.
     - minor
     - The tolerance is among the grade's targets. The six bounds take the
       period from one variable.
     - sign-off port skew (R48 and later)

Not shown by the review, and settled by the runs: 833 ps was reached
without an RTL change (R47: every failing endpoint of the placed tree was
repaired by cell choice), and the SLVT share stayed near 2%. Hold buffering
at FF stayed under 4% of cell area.

Review of the power recovery
----------------------------

The plan of release 2.1 was reviewed before any work, with two serious
findings (P-1, P-2) and three minor points (P-3 to P-5). Its runs are R58
and later in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - With a context's registers clocked only while it is past IDLE, an
       ARM to an IDLE context computes ARMED but gets no edge, so every move
       fails. A context released with its guard open stops counting in IDLE,
       which the rearm case of the contexts run reads. A core reset with every
       context IDLE clears nothing, and in four-state simulation an unknown
       enable gives the gated clock a 0 to X edge, so the reset is seen in
       simulation and not in silicon.
     - serious
     - A context is clocked while it is not IDLE, its guard is open, a
       command addresses it or the core reset is asserted, the reset term
       first so that it forces the enable. The standby selects are idled by
       the table's OWNED and STANDBY_ASSIGNED bits, and the compare's valid
       bits stay on the free-running clock.
     - locked testbench (moves, contexts with rearm, corereset: 17 of 17),
       four-state check with the new gates, workload power (R66)
   * - P-2
     - ARM reaches the contexts in cycle W, one cycle after the command is
       accepted, and the first ARMED classification in W+1 uses the even
       slot read in W-1. A standby gate opened from the register write misses
       that read. The locked models invert or blank an output only on an
       edge without an access, so behind a gate they hold it as silicon does,
       and neither the testbench nor the equivalence proof can see a reader
       of a held output.
     - serious
     - An ARM opens the standby maps from the command's acceptance, using
       the held request fields, and keeps them open in W. The odd slot of A,
       whose word was looked up before A, gets a refresh read in A. Assertions
       beside the macro output registers and the held words check that every
       output and word taken was loaded by a read.
     - assertions in every testbench run, and two copies that each fail 10 of
       12 runs on them: one takes a held map output, one opens the standby
       gate a cycle late (``make lowpower-assertion-cases``)
   * - P-3
     - The clock-tree stage stops when a scheduled macro pin is not on the
       ``core_clk`` root. Relaxing that check lets the schedule stage connect
       the macro pin straight to its tap chain, past the gate.
     - minor
     - The stages take a gated macro off the tree by its gate's clock pin
       and connect the chain there, and measure the schedule at the macro
       pin behind the gate.
     - clock-tree and schedule stages, target script (R61 and later)
   * - P-4
     - Release 1.1's spare groups tie every input, the clock included, so a
       spare flop stitched into a chain would shift nothing.
     - minor
     - A spare flop is a scan flop on its group's clock, ``hclk`` for the
       register port's group, with its data input tied low and its scan
       input, ``scan_en`` and clock connected.
     - scan shift simulation through the 16 chains with the 24 spare flops in
       them (R66)
   * - P-5
     - An ICGx1 driving a 25 fF macro clock pin takes about 130 to 160 ps at
       SS with about 230 ps of slew.
     - minor
     - The macro gate is an ICGx8DC, about 50 ps with 40 ps of slew. An ICGx4
       was tried first and gave 72 ps and 102 ps (R61). The map chains still
       end 10 ps later than release 2.0's, so the map entry is -50 ps.
     - schedule stage and target script (R61 and later)

Review of the respin
--------------------

The plan of release 2.2 was reviewed before any work, with four serious
findings (S-1 to S-4) and a minor point (S-5). Its runs are R69 and later in
the runs table.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A relative test of the clock-tree stage (gated groups near the mean)
       passes release 2.1's own tree, and a tool can meet it by delaying the
       ungated registers, so the mean rises and ``tclk`` stays at 350 ps.
     - serious
     - The stage is accepted by the latest clock pin, scheduled pins included,
       at the target script's measure, with a limit on the nominal mean
       (``nominal_mean`` in the target script, release 2.1's 307.7 ps on
       sign-off's parasitics and its placed 320 ps at the stage).
     - ``make respin-clock-stage`` (R71, R73), target script on sign-off's
       parasitics (R73: ``tclk`` 327.0, mean 285.6 ps); the new target fails
       under the stricter limits of ``make targets-case``
   * - S-2
     - The pointer copies at +10 ps read 318 ps on release 2.1's mean, which
       with the 21.9 ps to the core mux fills the ``tclk`` budget.
     - serious
     - The copies get a leaf of their own from their tap
       (``own_leaf_groups``), where any entry can be reached, and their entry
       goes to 0. ``rclk`` stays at -35 ps: its routed gap to the copies is
       43.0 ps against release 2.1's 51.6 ps, with no hold cell on a macro
       pin.
     - target script (R72: +21.0 ps at +10, the latest sinks; R73: +1.7 ps
       at 0), hold cells by class (R73)
   * - S-3
     - Entries relaxed by release 2.1's slacks spend the gated write
       registers' lag twice and need one or two hold cells a write pin.
     - serious
     - The entries are kept and met on release 2.2's own tree by the macros'
       trunk, and hold at the macro pins is counted at every pass.
     - hold cells by class (R73: none on a macro pin), ``cell_area_um2``
   * - S-4
     - A threshold swap after routing reaches the clock network, since only
       ``clock_*`` instances are marked, and moves skew, schedule and FF hold
       after the last clock measurement.
     - serious
     - The recovery stage traces the clock network from the clock ports and
       leaves it out, runs before the routed hold passes, and everything after
       it measures clocks and hold again.
     - recovery report (876 traced clock cells left), target script and
       sign-off after the stage (R73); a scratch copy that swapped one tree
       buffer was seen by the comparison of clock masters
   * - S-5
     - Balanced at SS, gated groups come early at FF and short paths from
       gated to ungated registers lose about 30 ps.
     - minor
     - Hold cells are counted by class at every pass before a tree is kept.
     - hold cells by class (R73: none between gated and ungated registers,
       245 scan hops against release 2.1's 1,414)

Not shown by the review, and settled by the runs: the gated groups' lag was
the smaller part of the late ``tclk``; the spread between the taps and the
root buffers under every tap and gate were the larger, and the gated
registers still lag by 11 ps on the mean in release 2.2.

Review of the release 2.3 plan
------------------------------

The plan of release 2.3 (ECO 3 in the metal layers of release 2.2) was
reviewed before any work, by reading only, with three serious findings (V-1
to V-3) and minor points. The bench and the mapping added three findings of
their own (V-4 to V-6), and a case worked at full load added V-7. Its runs
are R76 and later in the runs table. The switch check could not be made in
the metal layers (V-6), so release 2.3 is a new layout of the patched
sources, with the MISMATCHES hold and the window check of V-7.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - With the bridge-cycle compare dropped, the ``bridgecycle`` layout
       (20 owned MFN-0 reads from ten cycles before the bridge to nine after)
       still fails with result 2, because the next owned MFN-0 compare in
       BRIDGED sets the switch flag before alignment. Result 3 comes only
       when no owned read of the switch multiframe follows the bridge cycle.
     - serious
     - The rule has three parts: a compare that reaches an ARMED context
       decides nothing, the next owned read in BRIDGED or ALIGNED gives
       result 2, none before alignment gives result 3.
     - ``bridgecycle`` with switch multiframe 5 (no failure; fails on
       release 2.2), ``bridgelate`` with switch multiframe 0 (result 2 on
       both), ``bridgepassed`` (result 2 on release 2.2, 3 on 2.3); R78
   * - V-2
     - MISMATCHES loads every cycle from the three-bit count register that
       the state machine also reads, with no enable. One gate on that
       register taken from the state alone lets a differing compare of the
       ARM cycle in after the ARM's clear.
     - serious
     - The one-gate form takes the ARM cycle too, and the spare inventory is
       counted against both changes before any mapping. The count showed
       the hold cannot be made in metal (V-5). In the new layout MISMATCHES
       holds at 0 in ARMED and BRIDGED as MATCHED does.
     - ``armmismatch`` (a differing compare in the ARM cycle itself; fails on
       release 2.2, passes on 2.3), spare count in R79
   * - V-3
     - Nearest group first is the assignment that missed by 123 to 140 ps in
       ECO 2.
     - serious
     - All contexts are mapped at once by the smallest latest estimate, weak
       drivers within 10 um, with the slew and load of every pin checked in
       the check stage.
     - mapping record (R80 to R84); it did not close (V-6)
   * - V-4
     - The one-slot move of V-1 cannot be built: the legal offset window
       puts the new copy's block at least five rows before the read of its
       label, and the next ordinal-0 block is 160 rows away, so a one-slot
       client's own MFN-0 read never reaches the context in the bridge
       cycle.
     - minor
     - ``bridgepassed`` uses a two-slot client: ordinal 1 is read in the
       bridge cycle and ordinal 0 is compared only after alignment, which
       gives the case that V-1 asked for.
     - ``bridgepassed`` (R78)
   * - V-5
     - Release 2.2's move controller has 44 spare gates in four groups. The
       switch check needs one or two a context from the nets that exist (no
       net carries the ARMED decode alone): 26 to 29 in the mappings. The
       count hold needs the ARM clear, whose buffer tree has one polarity
       only, and the ARMED-or-BRIDGED decode, so two gates a context (32).
       15 to 18 gates are left, and the NAND gates and inverters among them
       are all in the group 100 um from the contexts.
     - serious
     - MISMATCHES was not attempted in metal. The new layout of release 2.3
       holds it in RTL, and keeps release 2.1's spare groups, which a later
       metal change would need more of beside the contexts (the one group
       within 22 um of them holds 11 gates).
     - spare inventory and mapping (R79)
   * - V-6
     - Every spare circuit of the switch check reads a decode of the
       context's state, and those decodes start release 2.2's tightest paths
       into the lookup's map clock gates (0.6 to 22.8 ps of setup in the
       flow's extraction after the threshold recovery). A branch to a spare
       group 20 to 100 um away loads them: context 7's decode, 6.2 ps in
       release 2.2, drove 13.8 fF to the far group and lost 132.5 ps, while
       every new net met its own paths (R82). With a rule that keeps 20 ps on
       a tapped decode, no context finds a circuit (R83, R84).
     - serious
     - Release 2.3 is laid out anew from the patched sources, with release
       2.2's settings and schedule entries, in release 2.2's place (pins, pin
       order and outline held by sign-off's frozen check).
     - R80 to R84; release 2.3's sign-off
   * - V-7
     - At full load, lane skews 0, 0, 0 and +20, D = 64: a two-slot client
       moved onto lanes 2 and 3 with delta -60 gets the new offset -60,
       legal on lane 2, where it is sighted, and 20 rows under the window on
       lane 3. The alignment loads -60 into both new slots, and lane 3's new
       slot writes each row before client 21 on that lane has read it, so
       client 21's logical slot sends the moved client's blocks, before and
       after the switch.
     - serious
     - The move is refused unless the new offset meets the window on every
       lane that carries one of its new slots (each standby lane of an
       entry the move owns with its standby half assigned). The controller
       takes those lanes from the table one stage before the decision.
     - ``windowlanes`` (fails on release 2.2, refused on 2.3),
       ``windowlegal`` (window edge on another lane, unassigned halves
       left out); slack of the changed paths

Minor points: the ECO's design file is derived from the grade's 833 ps one,
so the bench measures the grade's throughput (G-2); neighbour nets around the
contexts are routed again and their slack is reported (R82: 71 to 115 nets a
layer); ``make signoff`` grows by release 2.3's chain, a layout and one
sign-off run.

Review of the release 2.3 layout plan
-------------------------------------

The specification's section on release 2.3 and the interface note were then
reviewed by one reviewer who had no part in them, by reading and with a small
model of one lane's skew buffer against the read pointer, with four serious
findings (W-1 to W-4) and four minor ones (W-5 to W-8). Each case was checked
against the RTL of release 2.3. No RTL change is made for them. The fixes are
host rules and stated outcomes in the interface note, and W-5 does not occur
in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W-1
     - Skews 0, D = 64, offsets 0. Client C was moved from slot 3 to slot 23
       and released, which left TABLE[3] with STANDBY_LANE 0 assigned, and
       slot 3 went to client B. C is moved again to slot 43 with TABLE[3]
       owned again but its standby half not rewritten, so a delta of +40 is
       checked on lane 0 and 40 is loaded into B's live slot 3. Two of B's
       blocks are overwritten before their read, and B's slot runs 40 rows
       ahead of its others from then on.
     - serious
     - Host rule in the interface note, section Context states: every owned
       entry with an assigned standby half names one of the move's new
       slots, and the standby halves are written again after a switch. The
       block does not check it.
     - interface note, section Context states; no bench case
   * - W-2
     - Skews 0, D = 64, offsets 0. Client C moves from slots 3 and 4
       (ordinals 0 and 1) to 23 and 24, and the standby map swaps the
       ordinals, so the new ordinal-0 sighting is taken on slot 24 and delta
       is +1. The offset 1 passes the window on lane 1 and is loaded into
       both new slots, and slot 23 then writes into the rows of slot 22,
       where client B loses every block (280 of 280 reads in the model).
     - serious
     - Stated outcome in the interface note, section Classification: the
       block does not check the pairing, a wrongly paired move can load an
       offset that is not a multiple of 20 and harm other clients at its
       alignment, and it never verifies. The pairing rule protects the other
       clients too.
     - failing (a mispaired ordinal aligns on a wrong delta and never
       verifies); interface note, section Classification
   * - W-3
     - D = 64, skews 0, 0 and +60 on lanes 0 to 2, offsets 0. A move of
       logical slot 5 is checked on lane 1 with new offset -40 in the pick
       cycle, and a host write that sets STANDBY_LANE 2 lands in the decision
       cycle. The load then writes -40 into slot 45, 40 rows under the window
       of lane 2, and client F on slot 57 loses every block (280 of 280 reads
       in the model).
     - serious
     - Host rule in the interface note, section When requests meet, and in
       the specification's section Release 2.3, Window on every lane: no
       write to a table entry owned by a move while the move is ARMED or
       BRIDGED, and entries are given to a move before its bridge. The check
       and the load still read the table in different cycles.
     - interface note, section When requests meet; no bench case (the model
       reports such a write as an ambiguous stimulus)
   * - W-4
     - Load 0.77, DELAY lowered from 100 to 40, offsets 0. The lag falls by
       about 0.23 rows a cycle, 261 cycles for 60 rows, while the window
       check already uses 40. A move aligned about 40 cycles after the
       change with new offset -60 on a lane of skew 0 is accepted against
       -84 to 36, and with the lag near 92 its new slot overwrites position
       17 before the read (4 reads wrong in the model).
     - serious
     - Host rule in the interface note, section Alignment window: DELAY is
       changed only while no move is ARMED or BRIDGED, and no move is armed
       until the pointer has settled at the new D (at the latest after the
       next reference phase 0).
     - interface note, section Alignment window; no bench case
   * - W-5
     - A context released with its guard open is armed again and aligns
       while reads made in BRIDGED are still compared behind the old guard,
       so MISMATCHES would read 1 a few cycles into ALIGNED. The case rests
       on ARM leaving the guard open. The RTL clears the guard on ARM, so
       reads made after the ARM are compared only from 128 advances after
       the alignment, and the case does not occur.
     - none (given as minor)
     - Stated outcome in the interface note, section Compare: ARM closes
       the guard. No rule.
     - rearm, armmismatch (armed again behind an open guard, ``CTX_COUNT``
       0 in ARMED, BRIDGED and ALIGNED up to the compare start)
   * - W-6
     - A read of the switch multiframe and the alignment decision can reach
       a BRIDGED context in one cycle, for example at D = 21 with about
       seven contexts ahead and the client's ordinal-1 overhead block 3 rows
       after ordinal 0's (new offset -20, legal in -103 to 17). The note gave
       no outcome, so a testbench could not predict the state, result,
       events, ``CTX_STATUS`` or the load. The RTL takes the switch read
       first.
     - minor
     - Stated outcome in the interface note, section When requests meet:
       result 2 and event MISSED, and the decision is dropped (no load, new
       offset and aligning MFN not set).
     - bridgelate comes closest (result 2 in BRIDGED shortly before the
       alignment); no run puts both in one cycle
   * - W-7
     - A RELEASE in the load cycle, in the pick cycle or while the decision
       waits (up to 7 + 3 (MOVES - 1) cycles, 28 at eight contexts), and a
       RELEASE followed by an ARM about 13 core cycles later, had no stated
       outcome. In the RTL a decision acts only on a context in BRIDGED, a
       released context is no longer ready, ARM clears the sightings, and an
       accepted alignment loads its offset before a later RELEASE clears
       OWNED.
     - minor
     - Stated outcome in the interface note, section When requests meet: a
       RELEASE cancels an alignment in flight, the dropped decision sets
       nothing, ARM clears the sightings, and an alignment accepted before
       the RELEASE cycle loads its offset.
     - contexts (releases in ARMED, BRIDGED, ALIGNED and VERIFIED, and a
       release and ARM inside one multiframe); no run aims a RELEASE at an
       alignment
   * - W-8
     - D = 64, a lane of true skew +150 that reads 127 in ``LANE_SKEW``,
       with clients at offsets 100 and 120. A new offset of 80 is checked as
       80 - 127 = -47 and accepted, while 80 - 150 = -70 lies under the
       window, and position 17 of that lane loses every block (280 of 280
       reads in the model). 150 rows is 141 ns, beyond the requirement's
       path spread of about 120 ns.
     - minor
     - Stated outcome in the interface note, section Slots, lanes and
       phases: skews of -128 to 127 rows are supported, and beyond them the
       window check uses the saturated value and no longer protects the
       other clients.
     - regs (``LANE_SKEW`` saturation at +-200); the window beyond the range
       has no bench case

Not shown by the review, and settled by the RTL: ARM clears the guard (W-5),
so a move that fails before its alignment does not count in FAILED, and the
skew range that the window check relies on is -128 to 127 rows (W-8). Left
open: the real pipeline margins at the window's edges (3 rows after the
previous read and 5 before the block's own read by the note's figures, which
the window run exercises at D - 124 and D - 4), whether the demapper sends
valid blocks on free slots, on which the harm of a bad offset on an unused
slot depends, and whether a move may keep a slot on its own lane
(STANDBY_LANE equal to ACTIVE_LANE), where a nonzero delta would shift the
live slot.
