R86 to R95: release 2.3 laid out anew with three mends of the move controller
=============================================================================

Release 2.3 mends three faults of the move controller in one new layout, in
release 2.2's place: the alignment window checked on the aligning sighting's
lane alone (design review V-7), MISMATCHES counted after ARM (E2-S1) and the
switch check in the bridge cycle (E2-5). The switch check had not closed in
release 2.2's metal layers (R79 to R84), and the window check reads the slot
table, which no spare circuit could make, so the patched copy is synthesized
and laid out again with release 2.2's settings and schedule entries. Slack
figures are sign-off's unless the flow is named.

Rebuilds and checksums (R86)
----------------------------

The build cache was empty, so ``make respin`` rebuilt release 2.2 from
synthesis in about 8 minutes with its recorded routed DEF MD5 2b04a154. The
reasons of the 2.1 and 2.2 schedule tables were then rewritten (the map entry
at -50 ps kept the old -60 ps entry's reason, and the read and write entries
claimed hold that the skew schedule note takes partly from hold buffers), and
the schedule stage gained a setting that is off for those releases. Both
change every layout stage's stamp, so ``make respin`` and ``make lowpower``
ran again from the floorplan and gave 2b04a154 and 207c622e, their recorded
checksums.

The pointer copies' leaf (R87)
------------------------------

The first ``make eco3`` stopped at the schedule stage::

    Error: clock_schedule.tcl, 224 no cell keeps the edges behind clock_pointer_loop_0_stage_0 under 45.0 ps

All 48 pointer-copy clock pins formed one cluster behind one driver. With the
new netlist the copies were placed over y = 11.6 to 40.8 um, against 13.8 to
33.5 um in release 2.2, so the driver at their mean drove a longer leaf, and
once a delay stage was put ahead of it no size of that stage kept the pins'
slew under 45 ps. The schedule stage now takes, where a release sets it, a
smaller load a driver for the groups that have a leaf of their own
(``schedule_leaf_load``, 16 fF in ``eco/eco3_settings.tcl``). The pointer
copies then got two drivers, for 35 and 13 pins, with a worst slew of 31.1 ps
and the group 0.8 ps from its entry on placed wires.

The layout (R88)
----------------

``make eco3`` reached GDS in about 16 minutes on 8 threads. The flow's
final report::

    timing       SS setup 8.6 hold 28.8, FF setup 200.8 hold 8.8, shift_SS setup 2400.2 hold 18.4, shift_FF setup 2722.9 hold 8.8 ps (TNS setup 0.0, hold 0.0)
    cells        46987, 7029.8 um2
    hold cells   1370, 110.7 um2, 1.58% of cell area
    router       0 markers after fill, 0 wiring faults

Sign-off's logic, layout and timing checks (20 of them, without the function
and power checks) passed on it: setup +7.8 ps at SS, hold +8.6 ps, the
frozen check against release 2.2's routed DEF, and 10 of 26,511 compare
points of the RTL proof left to random cycles (context state bits). The
target script on those parasitics met every target: ``tclk`` 331.0 ps,
``core_clk`` 314.3 ps with a nominal mean of 295.7 ps, the schedule at
-54.7, -49.5, -43.8 and +2.4 ps against -50, -40, -35 and 0. No hold cell
stands on a macro pin. The release's schedule table, with these figures as
its reasons, rebuilt the layout to the same DEF MD5,
bbc3264153b95502f1ae141d0a2cc16a.

Bench records (R89)
-------------------

Each new run alone, on release 2.2's RTL with release 2.3's bench and on
release 2.3's RTL (``make eco3-bench-record``):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.2
     - Release 2.3
   * - windowlanes
     - fail: logical slot 61 tag 2541 sends another client's block
     - pass
   * - windowlegal
     - pass
     - pass
   * - armmismatch
     - fail: context 15's MISMATCHES reads 12 in ARMED
     - pass
   * - bridgepassed
     - fail: result 2 where the scenario means result 3
     - pass
   * - bridgecycle
     - fail: ``CTX_STATUS[3]`` reads result 2
     - pass
   * - bridgelate
     - pass
     - pass

The judge then refused the same reports against a table with two outcomes
swapped, as it should. On scratch copies with one mend undone each, only that
mend's runs failed: windowlanes without the lanes (release 2.2's window check
with the other two mends), armmismatch without the hold, bridgecycle and
bridgepassed without the switch gate. Release 2.3's full list of 12 runs,
coverage (lines 100%, branches 99.7%) and 614.8 Gb/s passed. The first
mutant run of release 2.3 caught 26 of 30, at the bar, with STANDBY_ASSIGNED
of entry 27 stuck at 1 in the new lane logic surviving; windowlegal then
gained an owned entry with no half assigned whose standby lane would be
illegal, and the next run caught 27 of 30 and 19 of 20.

Changed paths (R90)
-------------------

``make eco3-changed-paths`` on both releases' sign-off parasitics (release
2.2's from a parasitics-only run of its configuration) gives the worst slack
into each group of changed registers. Setup at SS:

.. list-table::
   :header-rows: 1

   * - Registers
     - 2.2
     - 2.3
     - 2.3's worst start
   * - Context state and result
     - +9.6
     - +12.1
     - a context's ``matched_q``
   * - Context guard
     - +10.7
     - +14.1
     - ``engine_delta_q``
   * - Switch flag
     - +40.2
     - +13.7
     - egress ``result_owner_q``
   * - MISMATCHES
     - +13.7
     - +12.2
     - ``mismatch_count_q``
   * - Offset load
     - +7.6
     - +9.8
     - ``u_core_port.command_address``
   * - Events
     - +10.8
     - +11.1
     - ``count_q``
   * - Lanes of the new slots
     - +34.7
     - +13.3
     - ``pick_move_q`` through the table's owner match

Hold at FF stays at +38.2 ps or more on every group. The lanes' path from
``pick_move_q`` through 80 owner compares costs 21 ps against the old lane
register, and the switch flag's hold in ARMED 26.5 ps, both inside the cycle.

The release sign-off (R91)
--------------------------

``signoff run signoff/defrag_1200_eco3.toml --record -j 8`` on acc2d28's
patched copy and layout, beside the bench record, ended after 1,459 s with::

    SIGNOFF PASS defrag_1200_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +7.8 ps, from ``u_egress.g_output[0].g_half[0].active_select_q[0]``
to that half's ``mismatch_q``, the same class of path as release 2.2's worst
(+4.5 ps). Hold is +8.6 ps at FF and +26.3 ps at SS. Power at TT on the
workload is 76.78 mW against release 2.2's 76.26 mW, with the goal at 77.5 mW,
and the cells 7,029.8 um2 against 6,923.6 um2 (goal 7,150.0). IR drop is
0.77% on VDD. Mutants: 27 of 30 and 19 of 20, with release 2.2's four
survivors. The frozen check finds no change to ports, pins, their order or
the outline against release 2.2's routed DEF. The record check wrote the 19
figures to ``runs/signoff.csv``. The two pending rows of the switch check and
the MISMATCHES hold were removed.

Own checks (R92)
----------------

``make eco3-own-checks THREADS=4`` passed every step, and each case refused
its bad input: the scan shift through all 16 chains (8,148 flops), the
four-state reset check, the floorplan and scan check, the target script
(``tclk`` 331.0 ps, ``core_clk`` 314.3 ps, schedule errors -4.7, -9.5, -8.8
and +2.4 ps), pins against the LEF and the pin table, the hand-off
constraints, the timing model, the two assertion cases, and the release pair
against release 2.2. The release pair first stopped because registers that
release 2.3 dropped (the sighting lanes that the old check read) had no
partner::

    verdict INCONCLUSIVE, exit 2: registers do not pair one to one

and then, with those taken out of the older netlist, on an unargued point::

    verdict NOT-EQUIVALENT, exit 1: the designs differ at u_move_ctrl.load_offset_q[0]$_DFFE_PP_:data

The offset load registers take the engine's offset when the alignment is
accepted, which the window check now decides. With them cut, the proof is
EQUIVALENT with 499 registers cut, and the sweep's 480 differing points are
all argued: 16 switch flags, 256 MISMATCHES bits, 32 state and 32 result
bits, 128 guard bits, the offset load's 13 bits and three event bits.

The release run (R93)
---------------------

``signoff run signoff/defrag_1200_eco3.toml --release`` on c40a8df first ran
on 8 threads beside ``make signoff`` (R95), which then had two sign-off runs
of its own going, and was killed by the kernel's out-of-memory handler after
its equivalence check, with no verdict. Run again on 4 threads beside the
last sign-off run of R95, it ended after 2,661 s with::

    SIGNOFF PASS defrag_1200_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the 21 figures with ``runs/signoff.csv`` and
passed, and nothing is open.

CI (R94)
--------

``.ci/run`` from a clean clone of 9ddf19d with an empty home passed in
1,143 s, beside the ``make signoff`` of the same commit on the same 15 cores.
Every lane passed, release 2.3's flow lane included (global placement, the
floorplan and scan check, the proof of the stitched netlist and ``signoff
run --early``). Release 2.3's function lane (bench, coverage and mutants on
8 threads) ended last, after 1,026 s of bench. From a clean clone of fba266e
(a comment changed in the ECO 3 make rules since 9ddf19d) on an otherwise
idle machine, it passed in 904 s, within the 20-minute aim.

``make signoff`` of 9ddf19d (R95)
----------------------------------

``make signoff THREADS=8`` ran from a clean clone of 9ddf19d with an empty
home, beside CI (R94) and the release run (R93), and took 6,537 s (1 h 49
min, against R77's 12,998 s for six releases). All seven routed DEF MD5s were
reproduced (e20bae19, 31fa194b, 9cba70dc, faaddca1, 207c622e, 2b04a154 and
release 2.3's bbc32641), and it ended with exit 2 and::

    defrag: SIGNOFF PASS
    defrag_eco1: SIGNOFF PASS
    defrag_eco2: SIGNOFF PASS
    defrag_1200: SIGNOFF PASS
    defrag_1200_lp: SIGNOFF PASS
    defrag_1200_lp_respin: SIGNOFF PASS
    defrag_1200_eco3: SIGNOFF PASS

Release 2.3's sign-off in the chain compared its figures with the record
(30 checks), and its own checks all passed, the release pair included. The
two failing steps are the listed misses: release 2.1's target check on
``insertion_delay_tclk 350.3 340 FAIL``, which stops the rest of release
2.1's own checks, and release 2.0's model check.

What was not run
----------------

Power was not split by part for release 2.3. The metal-only stages of ECO 3
were not run again; they run at 5792a69.
