R10 to R16: the 5:1 die, hold repair per corner and the test clock
==================================================================

The specification's limits now hold the outline as the die's area (17,900 to 18,350 um2) and
its aspect (4.95 to 5.05). The frozen outline had a 5:1 core in a die of
293.76 x 61.56 um, which is 4.77:1, and the die is what the chip places.

R10: the outline
----------------

R10 redrew the floorplan on a 5:1 die at the same core area and ran
``make final`` with the hold repair of R7 (30 ps at both corners in one
session). The macro order, pin plan and power grid are unchanged. The core
keeps its bottom margin of four rows, which puts the macro pins on their
tracks, and takes six rows above it.

.. code-block:: text

   die 299.700 x 59.940 um (5.000 to 1), core 297.540 x 57.240 um at (1.080 1.080), 212 rows of 5510 sites
   start utilization 53.02%
   channels and ends 26.49 um, back-to-back gaps 4.00 um

The flow's final report gave setup +59.2 ps at SS and hold +25.5 ps (shift,
SS), with 7,127 hold buffers (483.2 um2, 6.73% of the cell area). The core
clock's spread at the registers rose from 30.5 to 49.3 ps at SS, because the
channels are 1.3 um wider and the outer taps reach further. This is under the
80 ps limit and was left.

R11 and R12: hold repaired per corner
-------------------------------------

Up to R10 each repair stage loaded both corners in one session. The port
budgets then count from one reference register for both corners, the one
nearest the mean at either, while sign-off picks the nearest register at each
corner. The flow covered the difference with a 30 ps margin everywhere, and
most hold buffers went onto scan paths that met hold by 10 to 30 ps.

From R11 the stages before routing repair hold only to 10 ps, and two new
stages repair it on the routed database, the fast corner first, each corner
in a session of its own with the flow's extraction. The port budgets there
count from the register that sign-off picks. Cells that changed are placed
legally and their nets routed again. R11 ran this with a routed margin of
5 ps, then ``signoff run --only`` on the layout checks, which all passed
(setup +64.0 ps, hold +16.4 ps at FF).

The routed margin has to cover the difference between the flow's extraction
and sign-off's. ``make compare-extraction`` times every endpoint under 60 ps
of hold slack with both sets of parasitics in one session per corner:

.. code-block:: text

   COMPARE FF: 25937 endpoints under 60 ps in both, other minus flow: least -7.89, 1st percentile -4.73, median -0.75, greatest 5.30 ps
   COMPARE SS: 629 endpoints under 60 ps in both, other minus flow: least -4.17, 1st percentile -3.01, median -0.63, greatest 5.29 ps

Sign-off's parasitics give at most 7.9 ps less hold slack than the flow's, so
R12 set the routed margin to 8 ps. The repair also pads endpoints that meet
the margin narrowly, so the worst hold slack after routing lies well above
it.

R12 and R13: the test clock
---------------------------

The new tclk targets of the target script (run on the R11 layout) measured
tclk's insertion delay at 349.2 ps, 0.8 ps under the limit. The latest pins
were host registers, which reach tclk through a chain of three delay cells
ahead of the host clock mux. The chain is sized on placed wires with a bias
from a first global route, and on the routed R12 block the host registers
came 22.7 ps after the core registers at SS.

A new stage on the routed database chooses the threshold voltage of each
chain cell against the extracted arrivals. That keeps every footprint and
wire. R13 chose L, R and SL for the three HB4xp67 cells:

.. code-block:: text

   routed, HB4xp67_ASAP7_75t_R, HB4xp67_ASAP7_75t_R, HB4xp67_ASAP7_75t_SL: host against core +22.7, -21.1 ps
   host registers on tclk against the core: +1.2 ps at shift_SS, extracted
   host registers on tclk against the core: -28.1 ps at shift_FF, extracted

tclk's insertion delay stayed at 349.4 ps, because the latest core registers
now bind. tclk enters on the west edge and reaches the core clock mux at the
middle of the north edge through two repeaters, 59.6 ps after the port, about
31 ps later than ``core_clk`` reaches the same mux. The tclk skew fell from
59.2 to 57.5 ps. The margin of 0.6 ps is on the target script's measure,
which takes the late arrival with 5% OCV. Sign-off's mean tclk arrival is
294.7 ps.

R13 went through a whole ``signoff run``. Every check passed except the
record, whose cell area had fallen by more than 2% from R7 (6,965.4 against
7,204.9 um2) and which lacked the new figure ``die_aspect``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  goals        13 of 13 items passed
   FAIL  record       18 of 20 items passed
   figures: ... setup_slack_ns=0.064194 hold_slack_ns=0.01659 ... die_aspect=5

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R10
     - R11
     - R12
     - R13
   * - Die
     - 293.76 x 61.56 um
     - 299.70 x 59.94 um
     - same
     - same
     - same
   * - Hold repair
     - 30 ps, both corners
     - 30 ps, both corners
     - 10 ps placed, 5 ps routed per corner
     - 10 ps placed, 8 ps routed per corner
     - as R12
   * - Hold buffers (routed database)
     - 7,303, 502.2 um2, 6.97%
     - 7,127, 483.2 um2, 6.73%
     - 3,523, 251.4 um2, 3.62%
     - 3,909, 273.9 um2, 3.93%
     - 3,886, 272.6 um2, 3.91%
   * - Placed cells
     - 51,204
     - 51,053
     - 47,387
     - 47,773
     - 47,750
   * - Setup at SS, flow (sign-off)
     - +41.2 (+52.0) ps
     - +59.2 ps
     - +47.4 (+64.0) ps
     - +47.5 ps
     - +47.5 (+64.2) ps
   * - Hold, func at SS and FF, flow
     - +63.1, +27.5 ps
     - +69.0, +26.8 ps
     - +38.6, +16.5 ps
     - +46.0, +17.0 ps
     - +46.0, +17.0 ps
   * - Hold, shift at SS and FF, flow
     - +16.7, +24.6 ps
     - +25.5, +26.8 ps
     - +38.6, +16.5 ps
     - +46.0, +17.0 ps
     - +35.6, +15.7 ps
   * - Worst hold, sign-off
     - +24.0 ps (shift, SS)
     - not run
     - +16.4 ps (FF)
     - not run
     - +16.6 ps (func and shift, FF)
   * - tclk insertion delay, target script
     - not measured
     - not measured
     - 349.2 ps
     - not measured
     - 349.4 ps

The hold buffers are counted from the routed database by instance name, the
same rule in the flow's report and in the target script. Fewer hold buffers
took the placed cells under the specification's figure of about 50,000, since
the logic itself did not change. Nothing was added to make up the count.

R15 and R16: the west edge in bus order
---------------------------------------

The pin placer had scattered the 133 west ports by wire length, so the
register port's buses came in no bit order (``hwdata[31]`` among the scan
ports, ``hrdata`` in three places). R15 placed them as one group in bus
order. The group landed in the middle of the edge with tclk at y = 35.8 um,
12 um further south than before, and the target script, run on the flow's
extraction, failed:

.. code-block:: text

   TARGET insertion_delay_tclk 353.0 350.0 FAIL

R16 keeps the group in the upper 40% of the edge with tclk at its north end
(y = 50.7 um), nearest the repeaters that take it to the core clock mux. The
chain trim chose L, L and an HB3xp67 in R (the smaller cell was chosen by the
sizing before routing) and left the host registers +1.5 ps from the core at
SS and -30.0 ps at FF.

R16 went through ``signoff run signoff/defrag.toml --record``, which wrote
``runs/signoff.csv``, and then the project's own checks, which all passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        13 of 13 items passed
   SIGNOFF PASS defrag: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.037333 hold_slack_ns=0.017214 ... die_aspect=5
   TARGET insertion_delay_tclk 343.5 350.0 PASS
   TARGET hold_buffer_area 3.41 10.0 PASS

Setup at SS fell from +64.2 ps in R13 to +37.3 ps. The worst path is now
``u_core_regs.reference_q[1]`` into the lane-skew registers of the read
pointer. Nothing in the logic moved. The new pin order placed the west end
differently, and the repair's result above its 10 ps margin moves with its
inputs, as the R14 record shows for R6 and R7. The margin was left.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R15
     - R16
   * - West ports
     - scattered
     - bus order, middle of the edge
     - bus order, upper part, tclk north
   * - Setup at SS, flow (sign-off)
     - +47.5 (+64.2) ps
     - +35.3 ps
     - +29.7 (+37.3) ps
   * - Worst hold, flow (sign-off)
     - +15.7 ps (+16.6 ps)
     - +17.7 ps
     - +17.5 ps (+17.2 ps)
   * - Hold buffers (routed database)
     - 3,886, 272.6 um2, 3.91%
     - 3,495, 244.7 um2, 3.52%
     - 3,374, 237.0 um2, 3.41%
   * - tclk insertion delay, target script
     - 349.4 ps
     - 353.0 ps (flow extraction)
     - 343.5 ps
   * - Placed cells
     - 47,750
     - 47,551
     - 47,236
