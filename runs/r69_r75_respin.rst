R69 to R75: respin of release 2.1 (release 2.2)
===============================================

Release 2.2 lays out release 2.1's netlist again (``make respin``, build
folder ``build/g1200lpr``), with its own settings (``respin/settings.tcl``)
and schedule (``respin/clock_schedule.tsv``). Clock figures below are the
target script's measure, the late arrival of the rising edge at SS, unless a
line says otherwise. "Placed" is the flow's placement estimate, "flow SPEF"
the flow's routed extraction, "sign-off" the parasitics of the named sign-off
run.

Baseline: where release 2.1's 350.3 ps comes from (R69)
-------------------------------------------------------

``make clock-report`` and ``make hold-cells`` on R66's layout with R66's
sign-off parasitics. Of 8,002 nominal registers, 7,112 sit behind one of 314
clock gates.

.. list-table::
   :header-rows: 1

   * - Tap
     - Tap output
     - Ungated: count, mean, latest
     - Gated: count, mean, latest
   * - west outer
     - 180.9
     - 134, 314.9, 318.6
     - 1,653, 317.5, 322.6
   * - west inner
     - 174.9
     - 112, 303.9, 305.5
     - 1,169, 304.6, 311.5
   * - maps
     - 160.8
     - 327, 283.0, 286.7
     - 1,063, 287.0, 292.6
   * - east inner
     - 176.2
     - 134, 301.1, 303.8
     - 1,093, 300.7, 308.6
   * - east outer
     - 181.7
     - 183, 317.0, 323.0
     - 2,134, 318.9, 328.4

The latest pin is ``u_move_ctrl.g_context[11].switch_mfn_q[2]`` behind the
context gate's east copy, stage by stage: port buffer 41.6, core mux 82.7,
trunk drop 101.6, trunk centre 133.2, east outer tap 181.7 (20.0 ps of it the
wire from the centre), the tree builder's root buffer 212.2, a leaf buffer
255.9, gate 276.9, the gated tree's root buffer 300.8, its leaf 327.3, pin
328.4. The ``tclk`` path reaches the core mux through two relays at 27.7 and
56.4 ps and leaves it at 104.6, 21.9 ps after ``core_clk``, and the tree below
is the same, so ``tclk`` reads 350.3 ps. The nominal mean is 307.7 ps.

So the gated groups lag their own tap's ungated registers by at most 10.6 ps
(gated +8.5 ps on the mean over all). Most of the 20 ps between the mean and
the latest pin is the spread between taps, 287.0 ps at the maps tap against
318.9 ps at the east outer one, and every branch carries two root buffers
(one under the tap, one under each gate) that the tree builder adds beside a
cell that could drive the level below.

Hold cells by pass and endpoint class (``flow/hold_cells.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Placement repair
     - Global route
     - Routed FF and SS
   * - demapper input
     - 1,038
     - 145
     - 0
   * - scan hop
     - 562
     - 852
     - 0
   * - output, macro pin, register to register, other
     - 129
     - 37
     - 0
   * - total (195.7 um2)
     - 1,729
     - 1,034
     - 0

The global-route pass padded 852 scan hops and 145 demapper inputs that met
their margin because one shift endpoint missed it by 7.8 ps.

Ideas on release 2.1's placement at the clock-tree stage (R70)
--------------------------------------------------------------

Stage 11 only, placed wires, all core registers, with the layout tool's own
bound on skew given through a scratch copy of the stage script:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean
     - Latest
   * - release 2.1 as built
     - 315.2
     - 337.9
   * - tree builder's skew bound 8 ps (with both merges)
     - 306.9
     - 338.1
   * - tree builder's skew bound 20 ps (with both merges)
     - 292.3
     - 321.0
   * - gated trees' root buffers merged
     - 302.9
     - 331.6
   * - the same at the outer taps only
     - 311.5
     - 332.8
   * - gated and tap root buffers merged
     - 285.7
     - 317.3

A bound on skew makes the builder delay early sinks, which raises the mean
and not the latest. Merging the root buffers takes a whole level out of every
branch, so both merges were kept.

Attempt 1: root buffers merged (R71)
------------------------------------

``merge_root_buffers`` takes out the tree builder's root buffer under each
gate (314) and under each tap (5). The schedule stage then stopped: from
their taps the macros' chains came 27.6 ps (``map_clk``) after their entries,
since the taps now lead the registers by 100 ps, not 125. Fed from the trunk
centre, the far buffer chains were 27 ps late on the long wire. A trunk
buffer of its own for the macros (``macro_trunk_cell``, beside the drop)
met every entry. Placed, after the test clock: ``core_clk`` latest 326.1,
``tclk`` 358.9, mean 294.6, unscheduled skew 72.2 ps (release 2.1 at the
same stage: 342.8, 375.6, 320.1, 54.0). Routed to the test-clock trim, the
global-route hold pass added 18 cells with the router's option that leaves
ends meeting the margin alone (release 2.1: 1,032). The skew of 72 ps came
from the maps tap, 30 ps earlier than the outer taps.

Attempt 2: taps balanced to the latest tap (R72)
------------------------------------------------

``tap_balance`` puts delay cells ahead of each early tap until its registers'
placed mean comes within 5 ps of the latest tap's. Two branches of the
macros' trunk (halfway to the outer taps) and a second sizing of every chain
with all chains in place kept the macro entries within 5 ps. The threshold
recovery stage (``flow/vt_recovery.tcl``, 10 ps margin) ran on the routed
wires before the hold passes.

- Placed: spread 64.9 to 40.6 ps (midpoint measure of the stage report).
- Routed: 46,274 cells, 6,936.6 um2, 1,426 hold cells, LVT 5.3%, SLVT 1.9%,
  cell leakage at SS 0.433 to 0.379 mW by the recovery.
- Sign-off (``--only timing,electrical``): setup +4.2 ps, hold +8.9 ps, and
  by the target script ``core_clk`` 320.5, ``tclk`` 342.2 (over 340), mean
  295.9, skew 51.9.

The clock report showed why: on routed wires the outer taps came 17 ps
earlier against the maps tap than on placed wires, so the maps tap, behind a
51 ps delay cell (the smallest delay cell), became the latest (gated mean
311.9 against 292.4 at the outer taps). The pointer copies, on a leaf of
their own at +10 ps, read +21.0 ps.

Attempt 3: balance aim under the latest tap, pointer at 0 (R73)
----------------------------------------------------------------

``tap_balance_below`` sets the aim 15 ps under the latest tap's placed mean,
and the balance uses buffers (``tap_balance_cells``, 15 to 25 ps a stage);
only the maps tap took one. The pointer entry went to 0, since the copies
come 10 to 13 ps later on routed wires than placed and are no longer bound
by their leaf. This is the released layout (commit e81d10d, routed DEF MD5
2b04a15404a03b7c8d3e2eafc0493d07).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (R66)
     - Attempt 2 (R72)
     - Release 2.2 (R73)
   * - ``tclk`` insertion, sign-off (placed)
     - 350.3 (375.6)
     - 342.2
     - 327.0 (358.2)
   * - ``core_clk`` latest pin, sign-off (placed)
     - 328.4 (342.8)
     - 320.5
     - 306.1 (325.4)
   * - nominal mean, sign-off (placed)
     - 307.7 (320.1)
     - 295.9
     - 285.6 (298.8)
   * - unscheduled skew, sign-off
     - 50.7
     - 51.9
     - 45.1
   * - ``tclk`` less ``core_clk`` latest
     - 21.9
     - 21.7
     - 20.9
   * - ``hclk`` insertion
     - 140.6
     - 140.4
     - 139.6
   * - tree cells on ``core_clk``
     - 869
     - 564
     - 552
   * - cells, um2
     - 47,963, 7,113.2
     - 46,274, 6,936.6
     - 46,123, 6,923.6
   * - LVT, SLVT share
     - 16.9%, 2.9%
     - 5.3%, 1.9%
     - 4.8%, 1.8%
   * - cell leakage at SS (flow)
     - 0.538 mW
     - 0.379 mW
     - 0.371 mW
   * - hold cells
     - 2,763 (195.7 um2)
     - 1,426 (114.4 um2)
     - 1,354 (110.2 um2)

Taps of release 2.2 on R73's sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Tap
     - Tap output
     - Ungated: count, mean, latest
     - Gated: count, mean, latest
   * - west outer
     - 195.1
     - 134, 277.2, 281.8
     - 1,653, 293.3, 302.1
   * - west inner
     - 190.3
     - 112, 280.1, 286.3
     - 1,169, 282.8, 292.7
   * - maps
     - 203.2
     - 327, 277.7, 283.0
     - 1,063, 285.1, 293.9
   * - east inner
     - 187.6
     - 134, 265.1, 267.9
     - 1,093, 272.9, 281.8
   * - east outer
     - 191.5
     - 183, 276.4, 284.0
     - 2,134, 292.0, 306.1

The latest pin is now ``u_move_ctrl.g_context[13].old_slot_q[5]``: core mux
89.7, drop 110.6, centre 141.7, east outer tap 191.5, leaf buffer 240.9, gate
276.3, gated leaf 303.0, pin 306.1. Two root buffers are gone from the path,
but the gated registers still lag: +11.1 ps on the mean over all gates, and
+24.5 to +28.0 ps for the five context-gate copies at the east outer tap over
that tap's ungated registers. The tap and gate merges moved the whole tree
earlier, and the budget is met in absolute terms with the lag still there.

Schedule groups on R73's sign-off parasitics (offset from the nominal mean,
entry in brackets): ``map_clk`` -51.3 (-50), ``buffer_wclk`` -47.5 (-40),
``buffer_rclk`` -41.3 (-35), ``pointer_loop`` +1.7 (0).

Hold cells by pass and class (R73):

.. list-table::
   :header-rows: 1

   * - Class
     - Placement repair
     - Global route
     - Routed FF
     - Routed SS
   * - demapper input
     - 1,022
     - 0
     - 1
     - 0
   * - scan hop
     - 234
     - 11
     - 0
     - 0
   * - output
     - 31
     - 0
     - 0
     - 0
   * - register to register (all ungated to ungated)
     - 21
     - 0
     - 0
     - 0
   * - other
     - 33
     - 1
     - 0
     - 0
   * - total (110.2 um2)
     - 1,341
     - 12
     - 1
     - 0

No hold cell sits between gated and ungated registers, and none on a macro
pin. The threshold recovery swapped 5,132 LVT and 139 SLVT cells to RVT and 22
SLVT cells to LVT, and left 876 traced clock cells, 1,623 cells whose path
would fall under the 10 ps margin and 525 untimed cells behind the test ports
as they were (136 s).

Correlation on the routed respin (R73)
--------------------------------------

``make correlation`` on R73's database with its sign-off SS parasitics. Total
C counts couplings; mean R is over each class's nets.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed C, R
     - Global route C, R
     - Flow extraction C, R
     - Sign-off C, R
   * - ``core_clk`` tree (890 nets)
     - 3,011.9 fF, 751 ohm
     - 3,274.8, 1,093
     - 2,610.6, 985
     - 2,524.9, 1,009
   * - ``tclk`` path (3 nets)
     - 24.8, 831
     - 27.5, 853
     - 19.9, 826
     - 18.4, 833
   * - ``scan_en`` tree (592 nets)
     - 1,825.3, 792
     - 1,752.4, 1,008
     - 1,586.3, 1,067
     - 1,484.8, 1,093
   * - other signals
     - 65,921.6, 323
     - 77,554.5, 377
     - 71,709.1, 362
     - 70,744.2, 368

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``core_clk`` latest
     - nominal mean
     - ``tclk`` latest
   * - placed estimate
     - 311.4
     - 288.6
     - 335.0
   * - global-route estimate
     - 323.9
     - 299.3
     - 351.1
   * - flow extraction
     - 304.2
     - 284.1
     - 324.0
   * - sign-off
     - 306.1
     - 285.6
     - 327.0

The flow's extraction reads ``tclk`` 3.0 ps under sign-off (release 2.1:
3.6 ps), the placed estimate 8.0 ps over it. The global-route estimate prices
clock nets 30% above sign-off's capacitance and reads ``tclk`` 24 ps late, so
ideas are judged on placed wires and on the flow's extraction, not at global
route. Not checked: the FF corner.
