R14: read-pointer copies beside their buffer pairs, and the R6 to R7 setup loss
===============================================================================

The read pointer has four copies so that each can sit beside the buffer pair
whose read addresses it drives. Global placement puts all four in the middle
of the block, between x = 135 and 152 um, next to the decision logic that
computes the advance and the jump. Copy 1 also feeds that logic.

R14 tried one placement with each copy fenced beside its pair. The change
was made in a scratch copy of commit debce74 (the flow of R12, which R13
follows up to detailed routing) and ran through ``make final``. In global
placement each copy's 12 registers were put in a region of 6 x 4 um in the
middle of its pair's channel at the south end of the macros, next to the read
pins. The pair was found by tracing each
buffer's ``raddr_in[0]`` back to the register that drives it:

.. code-block:: text

   pointer copy 0: 12 registers at x 49.2 um
   pointer copy 1: 12 registers at x 96.4 um
   pointer copy 2: 12 registers at x 203.3 um
   pointer copy 3: 12 registers at x 250.5 um

The skew schedule stage then failed. The copies beside the outer pairs sit
on leaf nets whose arrival already lies past the copies' planned +20 ps, so
one driver alone put them 16.1 ps late:

.. code-block:: text

   Error: clock_schedule.tcl, 173 clock_pointer_loop_7 misses its target by 16.1 ps from clknet_leaf_30_clock_tap_east_outer_out

To see the paths, that stage's checks were turned off in the scratch copy and
the run went on to the end. Slack is at SS on the flow's extraction, in ps:

.. list-table::
   :header-rows: 1

   * - Path
     - R13, copies in the middle
     - R14, copies beside their pairs
   * - Worst setup, global route
     - +29.4
     - +23.1
   * - Worst setup, routed
     - +47.5
     - +40.2
   * - Into ``u_pointer.advance_q``
     - +59.1
     - +52.2
   * - From the copies
     - +57.7
     - +74.7
   * - Into the copies
     - +193.5
     - +148.1
   * - Into the buffers' ``raddr`` pins, worst
     - +345.5
     - +496.8
   * - Pointer-loop schedule group, mean error
     - +3.5
     - +4.1, one driver's pins 16.1 late at the schedule stage

The read addresses gain 150 ps, but they had 345 ps to spare. The worst path
of the block, the reference-lane register into ``u_pointer.advance_q``, loses
7 ps, because copy 1 moves 45 um away from the decision logic that reads it.
The copies would also need their own feed from the taps, like the macro
clock pins, to meet their schedule entry. The copies stay where placement
puts them. Nothing of R14 was committed.

The setup loss between R6 and R7
--------------------------------

R7 lost 28 ps of setup slack against R6, and the R6 and R7 record put it down
to placement. Both layouts were rebuilt in clean clones (a605883 and d27420f)
with ``make final THREADS=4``. R7's DEF and netlist had the checksums on
record, and R6's DEF had the same cells, masters, places and pins as the DEF
that sign-off read.

The 12 um M9 pitch added 12 M9 straps and 84 M8 to M9 via arrays on each net,
and nothing else. Every shape and via from M1 to M8 stands where it stood, so
the signal layers have the same resources. Up to ``13_test_clock`` both
layouts have the same cells, sizes, places and nets. They part at the repair
stage, where ``repair_timing`` moves cells off the supply rails with the most
IR drop and reads the grid to find them. It moved 11 cells in R6 and 8 in R7
before setup repair, and 59 and 61 in hold repair. From there the repair takes
a different course. On global routes R6 started at -11.9 ps and R7 at -3.0 ps,
and R7 kept the repair's final area recovery, which sizes cells down on paths
that already meet. R7 resized 6,718 cells against R6's 5,478.

R7's worst path, ``u_core_regs.reference_q[0]`` to ``u_pointer.advance_q``,
runs through the same 24 cells in both layouts, none more than one site
apart, with 3.3 and 3.1 ps of wire delay. All of the loss is cell delay. Six
cells have other masters, each first differing at the global-route stage, and
account for 35.9 ps:

.. list-table::
   :header-rows: 1

   * - Cell
     - R6
     - R7
     - Delay change
   * - ``reference_q[0]``
     - SDFHx4 L
     - SDFHx2 SL
     - +3.2 ps
   * - ``_40274_``
     - INVx2 SL
     - INVx1 SL
     - +9.5 ps
   * - ``_40311_``
     - AO21x1 L
     - AO21x1 R
     - +8.9 ps
   * - ``_40313_``
     - INVxp67 L
     - INVx1 L
     - -4.1 ps
   * - ``_65216_``
     - OA332x1 L
     - OA332x1 R
     - +12.0 ps
   * - ``_65223_``
     - AOI21xp5 SL
     - AOI21xp33 L
     - +6.4 ps

With the cell moves turned off (``-skip_cell_moves`` on every repair of the
repair and global-route stages, in scratch copies), R6 and R7 gave the same
netlist, placement and signal routing, and their final slack differed by
0.1 ps (+31.2 and +31.1 ps). The grid reached signal timing only through
those moves. The 28 ps is therefore how far the repair's result above its
10 ps margin moves when its inputs change slightly, and not a cost of the
pitch. The effect also runs the other way. R6's own worst path (to
``u_pointer.g_skew[2].skew_q[2]``) has +65.8 ps in R6 and +85.3 ps in R7.

.. list-table::
   :header-rows: 1

   * - R7's worst path at SS
     - R6
     - R7
   * - Launch clock at the register
     - 278.1 ps
     - 278.5 ps
   * - Data path
     - 772.4 ps
     - 815.0 ps
   * - Capture clock at the register
     - 233.3 ps
     - 233.9 ps
   * - Slack, flow extraction
     - +88.1 ps
     - +45.4 ps
   * - Slack, sign-off's SS parasitics
     - +94.1 ps
     - +51.5 ps
   * - Worst setup, flow (sign-off)
     - +65.8 (+79.9) ps
     - +41.2 (+52.0) ps

Not checked: which cells the rail moves picked, since the log gives only
their number, and sign-off's own timing on the rebuilt R6 layout.
