Drywall-DEFRAG specification
============================

Drywall-DEFRAG is the hitless tributary-slot defragmentation block of one 400G
line port of the OTN switch chip, which has twelve of them. It sits between
the OPUC4 demapper and the switch fabric. When the far end bridges a live
ODUflex client into new tributary slots, the block receives both copies,
aligns them by multiframe number in its skew buffers, checks that they agree,
and at the multiframe named in the resize overhead takes the client from the
new slots. The fabric sees the client on the same lanes and slot tags before
and after the move.

The block is hardened flat as one level, ``defrag``, in ASAP7 at 1.0625 GHz
(941 ps). What is seen at its ports and registers, with every rule that a
testbench needs, is given in the Drywall-DEFRAG interface note.

Throughput and depth
--------------------

The block takes four 128-bit blocks a cycle from the demapper and sends four
a cycle to the fabric, 4 x 128 bit x 1.0625 GHz = 544 Gb/s. A full ODUC4
carries about 77% of that, so a lane delivers a block in about 77% of cycles
and a row (one block period) lasts about 1.22 ns on average.

Each lane's skew buffer holds 128 rows, about 157 ns at full ODUC4 load. The
block must cover about 120 ns of path spread, 98 rows, which leaves 30
rows for the lane skew and the 4-row margins at each end of the window. The
phase wraps at 2,560 rows, a common multiple of the 20 positions and the 128
rows, so position and row both run on across the wrap.

Alignment window
~~~~~~~~~~~~~~~~

A block of label x (phase less its slot's write offset) on a lane with skew s
is written at reference phase ``x + offset - s`` and read when the pointer
reaches x, at reference phase ``x + D``. The previous block of the same row,
label ``x - 128``, is read at ``x - 128 + D``. The write must fall strictly
between the two reads:

``D - 128 < offset - s < D``

We keep 4 rows at each end for the pipeline between the ports and the buffer
pins (writes land three cycles after the ports, reads leave three cycles
before them, and the lane skew is measured one stage late), which gives the
rule of the interface note, ``D - 124 <= offset - s <= D - 4``. With offsets of
0 and lane skews up to 20 rows either way, D lies in 24 to 104. The host loads
a client's offset at its first assignment, so that clients on early and late
paths share one window of about 120 rows.

Units and pipeline
------------------

All datapath stages are on ``core_clk``. Latency is seven register stages plus
the alignment delay, against a limit of 10 cycles. The three spare
stages are a reserve that is spent only with a written reason. The write
row and the pointer loop stay one cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Stage
     - Unit
     - What happens
   * - I1
     - Ingress
     - ``dm_*`` registered near the north pins.
   * - I2
     - Lookup, write rows
     - Both maps of the lane are read at ``slot[6:1]`` for an even slot. The
       write row, phase less the slot's offset, is registered beside each
       buffer, and the data waits in the write-data registers there.
   * - W
     - Skew buffers
     - The block is written at its row. The map output is registered a
       stage later and only classifies the block for the move controller.
   * - R
     - Skew buffers, pointer
     - On an advance, row ``P mod 128`` of all eight buffers is read.
   * - E1
     - Egress
     - Read data registered under the buffer pins, and the table entry of
       each output lane's logical slot.
   * - E2
     - Egress, move controller
     - Per output lane two 4:1 lane selects, the active one (sent) and the
       standby one (compared over 128 bits).
   * - E3
     - Egress
     - ``fab_*`` registered at the south pins with tags and valid.

- **Ingress** registers four lanes of valid, slot, phase and data, and
  measures the skew of each lane against the reference lane.
- **Slot-map lookup** keeps, per lane, an active and a standby map, each in
  one ``fakeram7_64x28`` (single port, 36 inputs, no write mask). A word holds
  two 14-bit entries of client and ordinal, and words 0 to 39 are used. All
  four lanes hold the same contents. Both outputs are registered at the even
  slot and the odd slot is classified from the register, so the macro output
  may change in the next cycle, which is when host writes are made.
- **Write offsets** are 80 signed 8-bit registers, 20 beside each lane's row
  logic. An offset is 0 unless the host loads one at assignment or a move
  loads it at alignment.
- **Skew buffers** are eight ``fakeregfile_128x64`` (1R1W with separate
  write and read clock pins, both on ``core_clk``). Bits [63:0] of lane l go to
  one buffer and bits [127:64] to another. ``wmask_in`` is tied high.
- **Read pointer** is a phase counter modulo 2,560, replicated once for each
  buffer pair beside its read-address pins (four copies that synthesis keeps).
  One broadcast register carries the jump and its target, so every copy
  computes the same next value in one cycle. An assertion in the RTL checks
  that the copies agree in every simulation.
- **Move controller** holds ``MOVES`` contexts with client, state, switch
  multiframe, sightings, delta, new offset and counters. It takes the
  lookup's classification of ordinal-0 overhead blocks, measures delta,
  checks the window, loads the offsets, counts the compare results and
  switches the table.
- **Egress** holds the source-lane table of 80 logical slots (active and
  standby source lane with assigned bits, owner and owned bit). At a switch
  the move's slots take their standby half as active, which is the old/new
  select and the lane rotation in one step.
- **Register port** is an AHB-Lite slave on ``hclk`` with its own registers.
  Core registers are reached over a four-phase request and acknowledge with
  address and data held. Status events cross as toggles into sticky bits and
  ``irq``.

Size
~~~~

``MOVES`` is the number of concurrent moves, planned at 8 and accepted from 4
to 16. The block should have about 50,000 instances as placed. The
estimate by unit is about 19,000 cells after synthesis at ``MOVES`` = 8 and
about 28,000 placed at 16. The first synthesis sets ``MOVES`` within its range
to come nearest, and a gap that remains is a listed miss with its figure and
cause. The design is neither padded nor cut.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and use
   * - ``core_clk``
     - 941 ps
     - Line PLL, middle of the north edge. Datapath, maps, buffers and core
       registers.
   * - ``hclk``
     - 2.0 ns
     - Fabric clock, west edge, asynchronous to ``core_clk``. Register port.
   * - ``tclk``
     - 4.0 ns
     - West edge. Scan shift only.

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchronizer on its own clock. Only those synchronizer flops have an
asynchronous clear, and they stay off the scan chains. Everything else has a
synchronous reset, because no ASAP7 scan flop has an asynchronous one.
Datapath registers, held handshake data and the flops of every
crossing synchronizer carry no reset, and valid bits and control state do.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` = 1 selects
``tclk`` in a clock mux ahead of each domain's tree, ``scan_en`` = 1 shifts the
chains, and the reset synchronizers are bypassed. Clock gates are ASAP7 ICG
cells with ``scan_en`` on the test enable. Full scan uses 16 chains stitched
by location after global placement and balanced within 5%. The ``hclk``
flops have a chain of their own, so no chain crosses a clock tree, and no
chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is 5:1 with the long edges north and south. The ratio holds for
the die, since the chip places the block by its die boundary and the LEF
gives that as the block's size. The demapper lies to the north and the fabric
to the south. The area comes from synthesis at 53% starting utilization
(cells after the scan swap plus macros, over the core). At ``MOVES`` = 16 the
synthesized netlist gives 6,080 um2 of cells and 2,949 um2 of macros, so the
core needs about 17,000 um2.

The outline is frozen with the RTL:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - Die
     - 299.70 um
     - 59.94 um (222 rows)
     - 17,964 um2, 5.00:1
   * - Core
     - 297.54 um (5,510 sites)
     - 57.24 um (212 rows)
     - 17,031 um2

The core starts at (1.08, 1.08) um, which gives a starting utilization of
53.02%. The bottom margin of four rows puts the macros' M4 pins on their
tracks at the north core edge, and the top margin is six rows. The first
frozen outline had a 5:1 core in a die of 293.76 x 61.56 um (4.77:1), and was
redrawn at the same area once the die's ratio was fixed as the limit (run
R10).

West to east: the register port and reset logic, buffer pairs [L0lo L1lo]
and [L2lo L3lo], the map block, then [L3hi L2hi] and [L1hi L0hi]. The order is
mirrored so that both buffers of a lane sit at equal distance from the maps.

- Skew buffers stand flush with the north core edge (33.6 um of the core's 57.24 um),
  in R0 or MY only. In each pair the pin edges face a common channel of at
  least 14 um. Write pins face the ingress side and the read pins (bottom
  9 um) sit next to the south band. Gaps under 14 um are blocked to
  placement, because rows there get no taps.
- The south band (23.6 um under the buffers, full length) carries E1 to E3. The lane
  rotation runs there on M2 and M4 inside each half.
- The eight maps form a 2 x 4 block at the middle of the north edge, pins
  facing a central channel that holds the lookup, the row select, the move
  controller and the core registers.
- Halos are 2 um. Macros stay in R0 or MY, so their M4 pins remain
  horizontal.
- Pins: ``dm_*`` on the north edge, data over the buffer that stores it (bits
  [63:0] of every lane in the west half, [127:64] in the east half), with
  slot, phase and valid at the middle beside ``core_clk``. ``fab_*`` on the
  south edge in the same order. Register port, resets, ``tclk`` and test pins
  on the west edge.
- Signals route on M1 to M7. Power uses M1 and M2 followpins, M5 straps (also
  the grid over the macros' M4 pins) and an M8/M9 mesh that carries the
  block's supply pins on M9. The M8 straps follow the map stack, one pair
  over each map row, and the M9 straps stand 12 um apart for each rail.

Power
~~~~~

Static IR drop is held to 3% of the supply on each rail, with 3 mW for each
128x64 buffer and 1 mW for each 64x28 map on top of the cells' power from the
sustained workload. The chip grid feeds the block where it crosses the M9
pins, not over whole straps. In the chip the drops of the levels add, so the
top level must keep its own share within its budget.

Clock tree and skew schedule
----------------------------

``core_clk`` enters at the middle of the north edge and drives an east and a
west trunk along the south side of the buffers, with taps at each buffer pair
and at the map block. Leaf trees are built below the taps. Macro clock pins
are taken off the tree before clock tree synthesis and connected again at
planned depths afterwards. Insertion delay is at most 350 ps and unscheduled
skew at most 80 ps in each domain.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Group
     - Planned offset
     - Reason
   * - Map macros (8 ``clk``)
     - -60 ps
     - 50 ps of hold on 36 inputs each, without hold buffers
   * - Buffer write clocks (8 ``wclk``)
     - -50 ps
     - 50 ps of hold on write address, data and enable from nominal registers
   * - Buffer read clocks (8 ``rclk``)
     - -50 ps
     - 50 ps of hold on read address and enable
   * - Pointer copies (4 loop registers each)
     - +20 ps
     - Hold margin into the early ``rclk``. The loop itself is local.
   * - All other registers
     - 0
     - Nominal

The offsets are refined from placed timing. Every entry stays within 120 ps of
nominal, and each group's mean routed arrival must meet its entry within
15 ps. Hold buffers stay under 10% of cell area, counted from the routed
database at the fast corner.

Timing budget of the long paths
-------------------------------

At SS, 0.63 V, 100 C with 5% OCV on cells and wires and 10% on the macros,
whose views are typical only. Clock to Q is 70 ps, setup 40 ps and setup
uncertainty 28 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Path
     - Estimate
   * - Write row: slot to the 20:1 offset select 150, 7-bit subtract 120,
       110 um of wire 70, setup, clock to Q, uncertainty, OCV 23
     - 501 ps
   * - Map output to the held-word register: 218 x 1.10 = 240, wire 30,
       setup, uncertainty, OCV 4, less the 60 ps early map clock
     - 282 ps
   * - Pointer loop: clock to Q, increment 120, jump select 40, setup,
       uncertainty, OCV 14
     - 312 ps
   * - Buffer read to E1: 218 x 1.10 = 240, wire 20, setup, uncertainty,
       OCV 3
     - 331 ps
   * - E1 to E2 across a half: clock to Q, 90 um of wire 50, 4:1 and 2:1
       select 90, compare tree 160, setup, uncertainty, OCV 21
     - 459 ps
   * - Demapper inputs: 380 + wire 40 + setup + uncertainty + OCV 4
     - 492 ps
   * - Fabric outputs: clock to Q + wire 40 + 420 + uncertainty + OCV 6
     - 564 ps

Every path has at least 370 ps left at 941 ps before placement and wire
detours, which is where the floorplan spends it.

Verification plan
-----------------

The interface note and the testbench's reference model come before the RTL.
The self-checking testbench is written from the interface note, independently
of the RTL. Its runs are listed in the Drywall-DEFRAG testbench note (section
Runs), and each finding of the Design review names the run that covers it. One
run is a sustained workload that measures the throughput (``FIGURE
egress_gbps``, at least 544) and gives the activity for power. Scan shift is
simulated through every chain on the netlist, and a short four-state
simulation shows that no control output is unknown after reset.

RTL freeze
----------

The RTL and the outline above are frozen as of commit 8805c74, the last change
to ``rtl/`` and ``models/``. The frozen RTL has ``MOVES`` = 16, passes every
testbench run, and has 100% line and 99.6% branch coverage in the R6 sign-off
run. From here an RTL change needs a reason from a report, a review finding
or a failing test, and the change names it.

1.2 GHz grade
-------------

Release 2.0 is a faster speed grade of the same block: ``core_clk`` at
1.2 GHz (833 ps, 12.9% above 1.0625 GHz), with release 1.2's function on the
same die, with the same pins in the same order. It is a new implementation
from synthesis, so that it drops into the place of release 1.2 in the chip.
``hclk`` (500 MHz) and ``tclk`` (250 MHz) are unchanged. Releases 1.0 to 1.2
stay as they are and keep building.

Function
~~~~~~~~

The grade's RTL is release 1.2's (release 1.0 with both ECO patches), and
every register, port and cycle behaves as in release 1.2, so latency stays
seven cycles and the three spare stages are not spent. What the host and the
fabric see is given by the interface note, including the faults that are
listed open for release 1.2. Any RTL change for timing is a patch of its own
on top of release 1.2's patched copy. The testbench, its model and its runs
are release 1.2's and run unchanged at 0.833 ns, where the workload gives
4 x 128 bit / 0.833 ns = 614.6 Gb/s against the grade's 614.4.

Targets
~~~~~~~

Every target of the specification holds at the new period. The port budgets
stay in picoseconds, because the neighbours' own delays do not shrink with
our clock, so our share of a boundary path falls by the full 108 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - 1.0625 GHz
     - 1.2 GHz
   * - ``core_clk`` period
     - 941 ps
     - 833 ps
   * - Our share of a demapper input path (period less 380 ps)
     - 561 ps
     - 453 ps
   * - Our share of a fabric output path (period less 420 ps)
     - 521 ps
     - 413 ps
   * - Port registers against their clock's mean arrival (larger of 5% of
       the period and 30 ps)
     - 47.1 ps
     - 41.7 ps
   * - SRAM power for IR drop, per 128x64 and per 64x28 (scaled with the
       clock)
     - 3 and 1 mW
     - 3.39 and 1.13 mW
   * - Throughput, four 128-bit blocks a cycle
     - 544 Gb/s
     - 614.4 Gb/s

Setup uncertainty (28 ps), hold uncertainty (8 ps), 5% OCV, insertion delay
(350 ps), unscheduled skew (80 ps), the schedule's 120 ps and 15 ps, hold
buffers (10% of cell area), SLVT (32% of cells), IR drop (3% per rail) and
the 53% starting utilization are those of the releases at 1.0625 GHz.

Every bound of the functional constraints that is one ``core_clk`` period
(the clock, the ``core_rst_n`` input, both crossing bounds, ``scan_in`` and
``scan_out``) takes the period from one variable, ``core_period``, which is
941 ps unless the grade's ``CORE_PERIOD`` of 833 is given. The two-flop
synchronizers into ``core_clk`` get 108 ps less to settle, and their two
stages stay adjacent. The crossing schemes and the register port are
unchanged.

Timing budget at 833 ps
~~~~~~~~~~~~~~~~~~~~~~~

The estimates of the long paths above do not change with the clock. What is
left at 833 ps before placement and wire detours:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Estimate
     - Left at 833 ps
   * - Write row
     - 501 ps
     - 332 ps
   * - Map output to the held-word register
     - 282 ps
     - 551 ps
   * - Pointer loop
     - 312 ps
     - 521 ps
   * - Buffer read to E1
     - 331 ps
     - 502 ps
   * - E1 to E2 across a half
     - 459 ps
     - 374 ps
   * - Demapper inputs
     - 492 ps
     - 341 ps
   * - Fabric outputs
     - 564 ps
     - 269 ps

The fabric outputs and the write row are the tightest. Release 1.0 closed at
+37.3 ps and release 1.1 at +22.6 ps, so their worst paths took 905 to 920 ps
and had to lose 70 to 90 ps. The two known limiters were control paths: the
reference-lane select into the pointer's lane-skew registers (release 1.0)
and the alignment window check into each context's next state (release 1.1,
94 ps of it ECO 1's patched cells and tap buffer, which do not recur in a
new synthesis).

Test clock
~~~~~~~~~~

``tclk`` enters on the west edge and reaches the core clock mux at the
middle of the north edge 20 to 50 ps after ``core_clk`` does, so the latest
``core_clk`` sink sets ``tclk``'s insertion delay. In release 1.0 that was a
pointer copy at +20 ps, and ``tclk`` reached 343.5 of its 350 ps. The grade
keeps the latest ``core_clk`` sink at or under about 328 ps at SS: useful skew
is taken on the launch side (early macro groups fed from the taps), and the
pointer entry is derived again from 0 ps. The copies' drivers, fed from their
leaves, reach no less than +10 ps, which is the grade's entry (Skew schedule
note, section 1.2 GHz grade). ``tclk`` insertion is reported at
the clock-tree stage of every run (on placed wires) and again on the routed
wires.

Cells and area
~~~~~~~~~~~~~~

The die and core are frozen (core 17,031 um2). The grade's cells after scan
swap are budgeted at about 6,300 um2, 54.5% with the 2,949 um2 of macros,
against release 1.0's 6,080 um2 and 53.02%. Vt flavours cost no area in this
library, so timing is bought in placement and with faster cells on the
critical cones. Synthesis maps to RVT and LVT. Setup repair in the layout
runs first without SLVT, and only the paths that RVT and LVT leave short may
then take SLVT, whose share is reported with the leakage at every run and
held to the 32% limit. The floorplan check keeps its band of 1 point under
and 3 over the 53% starting utilization.

Pins
~~~~

Every signal pin has release 1.2's layer, place and size. The grade's pin
stage places them from a table generated from release 1.2's routed DEF, and
sign-off compares ports, pins, their order and the outline with that DEF.

Power recovery (release 2.1)
----------------------------

Release 2.1 is release 2.0 with less power: the same function at every port,
the same register map, latency of seven cycles, die, pins, pin order and
833 ps period, so that it drops into the place of release 2.0 in the chip.
Its goal is at most 120.0 mW at TT on the sustained workload, against
134.1 mW for release 2.0. The RTL changes after the freeze because release
2.0's power report shows that most of the block's power goes to SRAM clock
edges that do nothing.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power of release 2.0 at TT, split by instance (``make
lowpower-power``, run R58). The workload window is the one that
sign-off measures. The move window is 3,600 to 5,580 ns of the ``moves``
run, from the last of its 16 ARMs to the cycle before the first switch, when
every context is ARMED, BRIDGED, ALIGNED or VERIFIED.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part (mW)
     - Workload
     - Move in progress
   * - SRAM clock pins (Liberty, 1.345 pJ an edge)
     - 77.56
     - 77.63
   * - SRAM stated figures (3.39 and 1.13 mW a macro)
     - 36.16
     - 36.16
   * - SRAM data pins
     - 0.44
     - 0.87
   * - Clock tree buffers
     - 6.82
     - 8.38
   * - Clock gates
     - 0.59
     - 0.75
   * - Registers
     - 8.32
     - 12.21
   * - Hold buffers
     - 0.55
     - 0.67
   * - Other logic
     - 1.53
     - 3.85
   * - Leakage
     - 2.13
     - 2.13
   * - Total
     - 134.10
     - 142.65

The macros' Liberty puts 1.345 pJ on each clock edge whether or not the
macro is enabled, which is 3.23 mW a clock pin at 1.2 GHz and 77.6 mW over the
24 pins (a ``clk`` on each map, a ``wclk`` and an ``rclk`` on each buffer).

Levers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Lever
     - Change
     - Expected saving on the workload
   * - Macro clock gates
     - Each macro clock pin is driven through a clock gate of its own whose
       enable is the access that the pin serves (``ce_in`` of a map,
       ``wen_in`` for ``wclk``, ``ren_in`` for ``rclk``). A lane's maps are
       read at the even slot only, so their edges halve. The buffers are
       written and read in every cycle of the workload and save only at
       partial load.
     - 12.9 mW
   * - Move-only logic idle
     - The standby maps are read only while a context is open, an ARM is
       on its way or the host reaches them. Each context's registers are
       clocked while it is not IDLE, its guard is open (``guard_q[7]``), a
       command addresses it or the core reset is asserted. The standby lane
       selects are loaded with zero unless the table entry is OWNED and
       STANDBY_ASSIGNED.
     - 6.5 mW of map clocks, and a little logic
   * - Cells
     - Hold buffers repaired beyond their need are recovered at the cause
       (the port budgets' reference register is picked again once a stage
       has its wires), and setup repair keeps SLVT for what LVT leaves
       short.
     - under 0.5 mW

The goal then holds with about 5 mW in hand (134.1 - 12.9 - 6.5 = 114.7 mW,
plus the gates' own power). The saving of the macro clock gates rests on the
macros' Liberty, which puts their power on the clock pin.

Function
~~~~~~~~

Every port and register behaves as in release 2.0, cycle for cycle. With
``ce_in``, ``wen_in`` or ``ren_in`` low a macro neither reads nor writes, and
the design takes no macro output after a cycle without a read, so a gated
edge changes nothing. The standby words and the standby selects may hold
stale values while no context needs them. Every reader of them is qualified
by the table bits, the guards or the context states:

- A classification uses the standby word only with a context open. An ARM is
  accepted in cycle A, reaches the contexts in A+1 and opens them in A+2, so
  the standby maps are read from A on. The first ARMED classification of an
  odd slot uses the word of the last lookup before A, so in A a lane without
  a lookup reads that word again and reloads only its held standby word.
- A context's gated registers change only in the conditions of its enable.
  Counting after a release goes on while the guard is open, since compares
  read before the release still arrive.
- ``mismatch_q`` takes the standby half only under ``check_q``, which has the
  same OWNED and STANDBY_ASSIGNED condition as the select.

Assertions beside each macro's output registers check in every testbench run
that every output taken was loaded by a read in the cycle before, and that
every held standby word used with a context open was loaded by a read. The
locked macro models show a reader of a held output only on an edge without an
access, which a gate removes, so the assertions take their place.

The RTL change is a patch of its own on top of release 2.0's sources
(``lowpower/rtl.patch``), applied by make into a copy of its own.

Clocks and test
~~~~~~~~~~~~~~~

A macro's gate stands beside its clock pins, so the macro's schedule entry is
that of the gate's output, and the schedule's chain feeds the gate's clock
pin. The gate is the kit's ICGx8DC: behind an ICGx1 the 25 fF pin sees over
200 ps of slew at SS, behind the ICGx8DC about 40 ps after some 50 ps. In
shift mode every new gate passes the clock (``scan_en`` on its test enable).
The entries are derived again with the gate's delay in the skew schedule
note. ``tclk`` insertion is held 10 ps inside its limit, at 340 ps by the
target script, and insertion delay (350 ps), unscheduled skew (80 ps) and
the schedule's 120 ps and 15 ps hold in every domain.

Spares
~~~~~~

Twelve spare groups are placed at placement beside the move controller (4),
lookup (2), pointer (2), egress (2), core registers (1) and the register port
(1), each of two NAND2, two NOR2, two inverters, a buffer, an AOI22, an
OAI22, an XOR2, a NAND3, a tie cell and two scan flops: 168 cells, 24 of
them flops, 23.3 um2. A spare flop is a scan flop on its group's clock
(``core_clk``, or ``hclk`` for the register port's group), with its data
input tied low and its scan input, ``scan_en`` and clock connected, so the
chains of its clock run through it (design review E1-R6). The cells after
scan swap stay near the 6,300 um2 budget and the floorplan check keeps its
band.

Respin (release 2.2)
--------------------

Release 2.2 is a new layout of release 2.1's netlist. Function, ports, pins,
pin order, register map, cycle behaviour, latency of seven cycles, die and
833 ps period are release 2.1's, and so are the spare groups and their scan
flops, so it drops into release 2.1's place in the chip. No RTL changes:
release 2.1's sources are synthesized as they are, and release 2.2 shares
release 2.1's netlist. Its goals are the grade's limits, ``tclk`` insertion
at most 340 ps by the target script on sign-off's parasitics, the nominal mean
of ``core_clk`` no later than release 2.1's 307.7 ps, power at most 77.5 mW
at TT on the workload, cells at most 7,150.0 um2, and cell leakage at SS at
most release 2.0's 0.460 mW.

Cause of the late ``tclk``
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tclk`` takes the whole ``core_clk`` tree below the core mux, 21.9 ps
after ``core_clk`` at the mux output, so its insertion is the latest
``core_clk`` clock pin plus 21.9 ps. In release 2.1 that pin is a context
register behind the east copy of its clock gate at 328.4 ps, against a
nominal mean of 307.7 ps. The gated groups lag their own tap's ungated
registers by at most 10.6 ps. The rest is the spread between the five taps
(register means from 287.0 ps at the maps tap to 318.9 ps at the east outer
tap), and under every tap and every gate the tree builder adds a root buffer
beside a cell that could drive the level below itself.

Clocks
~~~~~~

- Root buffers merged. The first level of each tap's tree and of each gated
  tree hangs on the tap or gate itself. The gated trees are built and merged
  first, so that the tap trees balance against their shorter latency.
- Taps balanced. Buffers ahead of an early tap bring its registers' placed
  mean to 15 ps under the latest tap's, since placed wires make the long
  outer trees later than their routes do.
- Macros on a trunk of their own. With the registers 25 ps closer to the
  taps, the macros' chains start at a trunk buffer beside the drop, or at one
  of its two branches halfway to the outer taps, and are sized again once all
  are connected.
- Pointer copies on a leaf of their own, fed from their tap, at an entry of
  0 ps.
- The clock-tree stage is accepted by the target script on placed wires after
  the test clock (``make respin-clock-stage``): ``tclk`` at most 365 ps, the
  latest ``core_clk`` pin at most 332 ps and the nominal mean at most 320 ps,
  which are the release's own figures plus the offsets that release 2.1 read
  between that stage and sign-off.

.. list-table::
   :header-rows: 1

   * - Figure (target script, sign-off SS)
     - Release 2.1
     - Release 2.2
     - Limit
   * - ``tclk`` insertion
     - 350.3 ps
     - 327.0 ps
     - 340 ps
   * - ``core_clk`` insertion (latest pin)
     - 328.4 ps
     - 306.1 ps
     - 350 ps
   * - ``core_clk`` nominal mean
     - 307.7 ps
     - 285.6 ps
     - 307.7 ps
   * - ``hclk`` insertion
     - 140.6 ps
     - 139.6 ps
     - 350 ps
   * - unscheduled skew, ``core_clk``
     - 50.7 ps
     - 45.1 ps
     - 80 ps

Cells
~~~~~

A stage on the routed wires (``flow/vt_recovery.tcl``, after the test-clock
trim and before the routed hold passes) returns LVT and SLVT cells to RVT
wherever every path through them keeps 10 ps of setup at SS, and SLVT to LVT
where RVT fails. It leaves the traced clock network (tree buffers, gates,
muxes, relays, the host chain and the schedule chains) as it is. Hold repair
runs at every pass with the router's option that leaves ends meeting the
margin alone (``tools/hooks/hold_missed_only.tcl``). Clocks, skew, schedule
and hold are measured after the recovery by the routed hold passes, the final
report, sign-off and the target script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Cells
     - 47,963, 7,113.2 um2
     - 46,123, 6,923.6 um2
   * - LVT, SLVT
     - 16.9%, 2.9%
     - 4.8%, 1.8%
   * - Cell leakage at SS (flow)
     - 0.538 mW
     - 0.371 mW
   * - Hold cells
     - 2,763, 195.7 um2
     - 1,354, 110.2 um2
   * - Clock tree cells on ``core_clk``
     - 869
     - 552

Release 2.3 (ECO 3 on release 2.2)
----------------------------------

Release 2.3 is built from release 2.1's sources, which release 2.2 shares,
with three mends of the move controller: the alignment window on every lane
of the new slots, MISMATCHES held in ARMED and BRIDGED, and the switch check.
States, events, results, COUNT, the guard, latency, ports, pins, pin order,
register map, die and clocks are release 2.2's, and it takes release 2.2's
place in the chip. The interface note gives the same rules with their timing.

Window on every lane
~~~~~~~~~~~~~~~~~~~~

At alignment the new offset is loaded into the physical slot of every owned
entry's standby half. The move is therefore refused unless the new offset
lies in -128 to 127 and ``D - 124 <= new offset - s <= D - 4`` for the skew s
of every lane that carries one of the move's new slots, that is every
``STANDBY_LANE`` of a table entry with ``OWNED = 1``, ``OWNER = m`` and
``STANDBY_ASSIGNED = 1``. A move with no such entry is checked on the offset
range alone. The controller takes those lanes from the table in the cycle in
which it picks the move for the alignment stages, one cycle before the
decision, and the offset is loaded one cycle after it. The host therefore
writes no table entry owned by the move while the move is ARMED or BRIDGED,
releasing the move first, and gives the move its entries before the far end
bridges it.

MISMATCHES
~~~~~~~~~~

A compare that reaches the counters in a core cycle in which the context's
state is ARMED or BRIDGED adds nothing to MISMATCHES or to MATCHED, and both
clear on ARM. Both therefore read 0 from the cycle after the ARM is carried
out up to and including the first cycle in ALIGNED, and a context armed again
counts only compares of its own copies.

Switch check
~~~~~~~~~~~~

A compare that reaches a context while its state register reads ARMED
decides nothing. The switch check acts in BRIDGED, ALIGNED and VERIFIED only,
against the switch multiframe that the bridge carried, so the multiframe
number read in the bridge cycle, when the switch multiframe register still
holds the 0 left by ARM, decides nothing. A switch multiframe that the read
side has already reached by the bridge cycle is not lost:

- the next owned read of that multiframe in BRIDGED or ALIGNED fails the move
  with result 2 (a client of several slots reads it on each of them);
- if none comes before alignment, alignment finds the switch passed and fails
  the move with result 3.

What reads return
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Switch check
     - MATCHED and MISMATCHES
   * - IDLE, FAILED
     - decides nothing
     - keep their values, and count on only if the guard had opened
   * - ARMED (bridge cycle included)
     - decides nothing
     - 0
   * - BRIDGED
     - a read of the switch multiframe gives result 2
     - 0
   * - ALIGNED
     - a read of the switch multiframe gives result 2
     - 0 in the first cycle, then count from the guard
   * - VERIFIED
     - a read of the switch multiframe switches, or gives result 2 with a
       difference in the same advance
     - count
   * - SWITCHED
     - decides nothing
     - count

Layout
~~~~~~

The switch check could not be closed in release 2.2's metal layers (runs R79
to R84), so the three mends are laid out anew. Release 2.3 is a new layout of
the patched sources with release 2.2's settings and skew schedule entries.
One setting is its own: the pointer copies spread over about 30 um of the
core's height, so they get two leaf drivers instead of one. Its pins, pin
order and outline are checked against release 2.2's routed database by
sign-off's frozen check.
