Integration notes
=================

Drywall-DEFRAG is delivered as one hardened level, ``defrag``, placed twelve
times on the chip, once behind each 400G line port's OPUC4 demapper. These
notes give what the chip level needs to place, feed, clock and time it. The
figures come from run R16 (commit f91e2d7), whose layout ``make signoff``
rebuilt unchanged in run R17.

Outline and neighbours
----------------------

The block is a 5:1 rectangle of 299.70 x 59.94 um (17,964 um2) with the long
edges north and south. The LEF gives this as its size. It uses M1 to M7 for
signals and M8 and M9 for its supply grid, so the chip must keep its own
wires out of M1 to M9 over the block except where it meets the M9 supply
pins.

The demapper must sit to the north and the fabric interface to the south,
because the data pins are ordered to match the skew buffers under them:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
   * - North, west to east
     - ``dm_data`` bits [63:0] of lanes 0, 1, 2 and 3, each over its own
       low-half buffer, then ``dm_valid``, ``dm_slot`` and ``dm_mfp`` lane by
       lane over the map block with ``core_clk`` at the middle (x = 149.87
       um), then bits [127:64] of lanes 3, 2, 1 and 0.
   * - South, west to east
     - ``fab_*`` in the same order as the north edge.
   * - West, south to north
     - AHB-Lite (``hsel`` to ``hresp``) and ``irq``, ``core_rst_n``,
       ``hresetn``, ``hclk``, ``scan_in``, ``scan_out``, ``scan_en``,
       ``test_mode`` and ``tclk``, every bus in bit order, between y = 38.0
       and 50.7 um.
   * - East
     - None.

The demapper must drive lane l's low half from above the low-half buffer
pairs and its high half from above the high-half pairs. A demapper that
delivers a lane's 128 bits from one place costs a crossing of half the block
on every data bit. The pin table below gives every pin's layer and place. It
is generated from the LEF by ``make pins-doc``, and ``make check-pins``
holds the LEF's pins to the routed DEF in name, layer and place.

.. include:: pins.rst

Clocks
------

The port budgets count from the mean clock arrival at the block's registers,
so the chip balances each clock pin of the block against the launching and
capturing registers outside it with the mean arrivals below as the block's
insertion delay. The figures are sign-off's, on the routed block.

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Mean arrival at the registers, SS / FF
     - Latest arrival at SS, with 5% OCV
   * - ``core_clk``
     - 941 ps, from the line PLL
     - 274.8 / 174.7 ps
     - 323.1 ps
   * - ``hclk``
     - 2.0 ns, asynchronous to ``core_clk``
     - 130.4 / 76.9 ps
     - 145.2 ps
   * - ``tclk``
     - 4.0 ns, scan shift only
     - 292.3 / 193.8 ps
     - 343.5 ps

In shift mode ``test_mode`` = 1 passes ``tclk`` to both trees through the
clock muxes. A chain of delay cells ahead of the ``hclk`` mux brings the
``hclk`` registers to the mean arrival of the core registers at SS (+1.5 ps),
and leaves them 30 ps early at FF. The macros' clocks and the read-pointer
registers run at planned offsets from the other registers, as the skew
schedule below gives. None of this needs any action at the chip level.

Resets
------

``core_rst_n`` and ``hresetn`` are asserted asynchronously and must each be
held for at least four cycles of the block's own clock in that domain, so
that the synchronizers without reset flush. Each is released inside the block
on its own clock, so the chip may release them in any order. The register
port answers an access to the core's registers with ERROR while
HOST_STATUS[0] (``core_awake``) reads 0, so software polls that bit after a
core reset before it writes the maps and the source-lane table. A core reset
alone drops traffic and holds ``fab_valid`` low until the host restores the
table. An AHB reset alone leaves traffic and moves running.

In shift mode ``test_mode`` holds both domains out of reset, and the resets
keep only a bound on their wires.

Port budgets
------------

The block's constraints give the neighbours these budgets, counted from the
mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``dm_*``
     - Inputs arrive at most 380 ps after the clock edge, and not before it.
   * - ``fab_*``
     - Outputs must be captured with 420 ps of external delay, and no hold
       requirement beyond the edge.
   * - AHB-Lite and ``irq``
     - 1.0 ns in and out, against ``hclk``.
   * - ``core_rst_n``, ``hresetn``
     - Bounded by one period of their clock as a wire, with no budget.
   * - Test ports
     - 1.0 ns in and out, against ``tclk``, in shift mode.

Each port is driven by the equivalent of ``BUFx4_ASAP7_75t_R`` and loaded by
4 fF. The worst slack at the ports in R16 was +148.5 ps on ``dm_*`` setup and
+101.2 ps on ``fab_*`` setup at SS, and +25.1 ps on ``fab_*`` hold at FF.

Skew schedule
-------------

The 16 macros and the read-pointer loop registers are clocked apart from the
other registers of ``core_clk``, on purpose:

.. list-table::
   :header-rows: 1

   * - Group
     - Offset
     - Measured at SS
     - Reason
   * - Map macros, ``clk``
     - -60 ps
     - -66.3 ps
     - Hold on the 36 inputs of each map without a buffer on every pin.
   * - Buffer write clocks, ``wclk``
     - -50 ps
     - -55.1 ps
     - Hold on write address, data and enable.
   * - Buffer read clocks, ``rclk``
     - -50 ps
     - -56.5 ps
     - Hold on read address and enable. The read data leaves earlier, which
       the registers under the read pins take as setup margin.
   * - Read-pointer copies
     - +20 ps
     - +19.9 ps
     - Hold margin into the early read clocks.

The schedule lies wholly inside the block, and none of these pins is reached
from a port, so no port budget depends on it. The table of offsets is
delivered with the constraints (``clock_schedule.tsv``). The Skew schedule
note gives its derivation, and every member's arrival in its Results
section.

Power and IR drop
-----------------

The supply pins are vertical M9 straps, 25 for ``VDD`` and 25 for ``VSS``,
1.6 um wide at a 12 um pitch, over the whole height of the core. The chip grid
must meet them where its own straps cross them, on as many straps as it can,
because the block's grid was analysed with every strap fed.

The block uses 118.9 mW at TT on the sustained workload, of which 103 mW is
the SRAMs, counted at their Liberty power plus the specification's 1 mW per
map and 3 mW per buffer. Its own static drop is 1.33% on ``VDD`` and 1.38% on
``VSS``, with ideal supplies at its pins, worst at the standby map of lane 0.
The drops of the two levels add, so the chip grid must hold its drop to the
block's pins within 1.6% of the supply to keep the 3% per rail. These figures
rest on typical-only SRAM views and are estimates.

Hand-off views
--------------

``make views`` writes the views into ``build/pnr/views`` from the routed
database. Each timing model and each set of plain constraints is written in a
session of its own, with one corner loaded, so the fast model carries the fast
clock-to-output.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``defrag.gds``
     - Layout with the cells merged in. The SRAM cells are empty, since the
       kit has no layout for them.
   * - ``defrag.lef``
     - Abstract of 299.70 x 59.94 um with pins and obstructions on every
       layer the block uses.
   * - ``defrag_SS.lib``, ``defrag_FF.lib``
     - Timing models of the ``func`` mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C).
   * - ``defrag_shift_SS.lib``, ``defrag_shift_FF.lib``
     - Timing models of the ``shift`` mode, which carry the ``tclk`` arcs of
       the scan ports.
   * - ``defrag.v``
     - Routed netlist, without fill and tap cells.
   * - ``defrag.spef``
     - Parasitics of the routed block. One set of rules serves both corners.
   * - ``constraints/defrag_func_SS.sdc`` and the three others
     - Plain SDC for each mode and corner, in which the port delays are
       figures. The reference register's late clock arrival is added to each
       ``-max`` input delay and its early arrival to each ``-min``, and output
       delays are taken the same way with the common clock path credited.
       Clocks, case analysis, exceptions, derates and loads are as in the
       block's own constraints.
   * - ``constraints/defrag_func.sdc``, ``defrag_shift.sdc`` and the files
       they read
     - The block's own constraints, as sign-off reads them. They source the
       port budget procedure of the sign-off command (``at_mean_arrival``).
   * - ``constraints/clock_schedule.tsv``
     - The skew schedule.

``make views-check`` times the routed block once with its own constraints and
once with the plain ones, in each mode and corner. In R16 the worst setup and
hold slack agreed exactly, every port group within 0.06 ps, and no port was
looser by more than 0.5 ps. Outputs whose driving registers share different
lengths of clock path with the reference register come out tighter in the
plain constraints, by up to 6.3 ps (``hrdata`` hold at SS), because each
output takes the least credit of its registers.

What the views leave out
------------------------

- The timing models' delay arcs carry no OCV derate, while their setup and
  hold arcs do. Apply the 5% derate of the plain constraints at the chip
  level. Without it the models came out up to 32 ps optimistic on the
  ``fab_*``, ``hrdata`` and ``scan_out`` arcs at SS.
- The models leave out exceptions with ``-to`` or ``-through``. The only such
  exceptions at the ports are the bounds on ``scan_out`` in ``func`` mode,
  which the plain constraints bring back.
- No port path reaches or leaves an SRAM, so no arc of the models holds the
  typical-only SRAM timing. Timing through the SRAMs stays inside the block,
  where it is an estimate.
- The plain constraints follow the layout tool's timer, which credits the
  common clock path on outputs. The sign-off command's timer reads output
  budgets without that credit and from another reference register, which gave
  about 28 ps more setup slack on ``fab_*`` at SS in one comparison (``func``
  mode at SS only). The plain constraints are the tighter of the two.

``make model-check`` places the LEF and the Liberty model in an empty top
under the plain constraints and compares the worst slack of each port group
with the flat block under the same constraints:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Arcs within 1.6 ps
     - Outside the 3 ps tolerance
   * - ``func``, SS
     - ``dm_*``, ``fab_*``, AHB inputs, ``hrdata``, ``scan_in``, ``scan_out``
     - ``hresp`` hold, 13.6 ps pessimistic in the model
   * - ``func``, FF
     - as at SS
     - ``hresp`` hold 6.9 ps and setup 3.7 ps pessimistic
   * - ``shift``, SS and FF
     - every port group
     - none

The model writer takes the two inputs of the gate ahead of ``hresp`` that
carry one signal as switching together, which the flat timing does not. The
model is pessimistic there, so the check fails and the difference is left as
it is.

Release 1.1 (ECO 1)
-------------------

ECO 1 adds the VERIFY register, moves ``hresp`` onto a flop of its own and
adds spare-cell groups. It is made on the routed database of release 1.0, so
the outline, pins, pin order, placement of every kept cell and the clock
trees are those above, and the views of ``make eco-views`` are written into
``build/eco1/pnr/views`` by the same scripts. Release 1.1 was signed off in
run R31 (SIGNOFF PASS of its own configuration). The clock figures above move
by less than 1 ps: mean arrivals at SS are 275.5 ps on ``core_clk``, 130.5 ps
on ``hclk`` and 293.0 ps on ``tclk``, and ``tclk``'s latest arrival is 344.1 ps
against 343.5 ps.

Register map. VERIFY at 0x020 holds COUNT [15:0], reset 4, in MATCHED's unit
(Drywall-DEFRAG interface, section Registers). Software written for release
1.0 never writes it and sees no change. 0x020 was unmapped before and read 0.

``hresp``. The port is now driven from a flop on ``hclk`` through the port
and hold buffers of release 1.0, with the same cycle behaviour at the port.
Its arc in the timing model is a clock-to-output arc from ``hclk`` alone, so
the pessimism of release 1.0's model on ``hresp`` (two decode inputs taken as
switching together) is gone. ``make model-check`` on the ECO's views passes in
every mode and corner, with ``hresp`` hold within 0.08 ps of the flat block at
SS (run R31).

Spare cells. Twelve groups stand among the control logic: six in the move
controller, two by the read pointer, two in the register port at the west
end, and one each in the core registers and the core side of the handshake.
Each group holds two NAND2, two NOR2, two inverters, a buffer, an AOI22, an
OAI22, an XOR2, a NAND3 and two flops (``DFFHQNx1``), with every input tied
low by the group's own tie cell and the outputs open. The 168 cells take 21.5
um2. The flops have no scan input, so a later fix that uses one leaves it off
the chains. ``build/eco1/pnr/reports/eco_spares.tsv`` lists each cell and its
place.

Release 1.2 (ECO 2)
-------------------

ECO 2 fixes a fault of the move controller in the metal layers alone, with
the spare cells of release 1.1. Every cell, fill and tap keeps its master and
place, so the base layers, the outline, the pins and their order and the
clock trees are those of release 1.1, and sign-off's frozen check finds no
change to any of them (run R43). The views of ``make eco2-views`` are written
into ``build/eco2/pnr/views`` by the same scripts, one corner a session.

Register map. CTX_COUNT[m] (0xC08 + 16 m) changes in one case. A move that
is armed again while its last life's 128-advance guard is open could count
compares of reads made before the ARM into MATCHED, and verify in its first
cycle in ALIGNED on copies that were never compared. From release 1.2 MATCHED
reads 0 while the move is ARMED or BRIDGED and in its first cycle in ALIGNED
(Drywall-DEFRAG interface, section Compare). MISMATCHES is not held and may
count such late compares, as before. VERIFY, the states, events and results
are unchanged, and software needs no change. The compare against the switch
multiframe in the bridge cycle is a known fault of every release so far
(same section): a move that fails so can be released and armed again.

Layers. The change moved 95 pins of existing cells onto 24 new nets and
rerouted 279 nets (R43). Signal wires changed on M2 to M7 with the vias
between them and onto the spare cells' pins. No routed wire length changed
on M1, and M8 and M9 hold only the power grid, which is unchanged. The cells'
own layers are those of release 1.1.

Spare cells. ECO 2 used 24 cells of the move controller's groups 0 to 3
(``build/eco2/pnr/rewire.json``). Left in the move controller are, in group
0, a buffer, two inverters, two NAND2, a NAND3 and an XOR2; in group 1, a
buffer, an inverter, a NAND2, a NAND3 and an XOR2; in group 2, a buffer, a
NAND3 and an XOR2; in group 3, a buffer, two NAND2, a NAND3 and an XOR2; and
groups 4 and 5 whole. Every group keeps its two flops, and the six groups of
the other units are untouched. Groups 4 and 5 lie 60 to 100 um from the
contexts' counters.

Timing. Setup at SS is +23.1 ps and hold at FF +17.2 ps (R43). The clock
trees are unchanged: insertion delays and skews are within 0.1 ps of release
1.1's, and the schedule errors within 0.2 ps (``make targets`` on R42's
layout). ``make model-check`` passes on the views of release 1.2.

Release 2.0 (1.2 GHz grade)
---------------------------

Release 2.0 runs ``core_clk`` at 1.2 GHz (833 ps) with release 1.2's
function. It is a new implementation from synthesis on the same die, and it
drops into release 1.2's place: the LEF footprint (299.70 x 59.94 um), every
signal pin's layer, place and size, the pin order and the supply pins on M9
are release 1.2's, and sign-off's frozen check against release 1.2's routed
DEF finds no change to ports, pins, their order or the outline (run R55).
Cells, placement, wires and the clock trees are new. ``make grade-views``
writes the views into ``build/g1200/pnr/views`` by release 1.0's scripts, one
corner a session.

What differs for the chip:

- Period. ``core_clk`` is 833 ps. The plain constraints of each mode and
  corner carry it, and the block's own functional constraints take it from
  ``CORE_PERIOD`` = 833 (one variable for the clock, the ``core_rst_n``
  bound, both crossing bounds and the scan port bounds). The port budgets are
  unchanged in picoseconds (demapper 380 ps, fabric 420 ps, AHB 1.0 ns), so
  the neighbours keep their own delays and the block's share of each
  boundary path falls by 108 ps. ``hclk`` and ``tclk`` are unchanged.
- Liberty arcs. Every arc is new. Setup at SS is +25.4 ps and hold +15.0 ps
  at FF and +38.5 ps at SS (R55). Port registers lie within 33.6 ps of their
  clock's mean arrival, against 41.7 ps. ``make model-check`` fails on the
  ``hrdata`` outputs, whose late arcs in the model are 9.2 to 9.4 ps slower
  than the flat block at SS (4.5 ps at FF): the model errs on the safe side
  there, with 492 ps of slack, and is within 3 ps elsewhere.
- Schedule. The pointer copies stand at +10 ps instead of +20, and the macro
  groups at -60 and -50 ps as before (``constraints/clock_schedule.tsv`` in
  the views, the Skew schedule note, section 1.2 GHz grade). Insertion delay
  at SS is 327.7 ps for ``core_clk``, 138.3 ps for ``hclk`` and 346.4 ps for
  ``tclk`` (``make targets`` with sign-off's parasitics), so a top that
  balances to the block must allow for ``tclk`` within 3.6 ps of 350.
- Power. On the sustained workload at 1.2 GHz, power at TT is 134.1 mW, of
  which 116.2 mW is the SRAMs at their Liberty power plus the scaled
  3.39 mW per 128x64 and 1.13 mW per 64x28, and 7.5 mW the clock trees.
  Leakage at TT is 2.13 mW with the SRAMs; the cells' own leakage is
  0.460 mW at SS. Static IR drop is 1.56% worst (R55). These rest on
  typical-only SRAM views and are estimates.
- Cells. 48,531 placed cells, 7,074.5 um2, of which 2.0% are SLVT and 15.3%
  LVT, and 3.87% of the cell area is hold buffers. The starting utilization
  is 53.71%.

The function, registers and cycle behaviour at every port are release 1.2's,
with its two listed faults: MISMATCHES is not held while a move is armed
again, and the compare against the switch multiframe in the bridge cycle
(Drywall-DEFRAG interface, section Compare).

Release 2.1 (power recovery of the 1.2 GHz grade)
-------------------------------------------------

Release 2.1 is release 2.0 with less power, and drops into release 2.0's
place: the LEF footprint, every signal pin's layer, place and size, the pin
order and the supply pins are release 2.0's, and sign-off's frozen check
against release 2.0's routed DEF finds no change to ports, pins, their order
or the outline (R66). ``core_clk`` stays at 833 ps. Cells, placement, wires
and the clock trees are new. ``make lowpower-views`` writes the views into
``build/g1200lp/pnr/views``, one corner a session.

What differs for the chip:

- Macro clock gates. Each of the 24 SRAM clock pins is driven through a clock
  gate of its own (``u_clock_gate``, ``u_write_gate``, ``u_read_gate``, each an
  ICGx8DC beside its macro) whose enable is the access that the pin serves. A
  macro therefore sees a clock edge only in a cycle that accesses it. In shift
  mode every new gate passes its clock (``scan_en`` on its test enable).
- Power. On the sustained workload at 1.2 GHz, power at TT is 76.9 mW
  (R66), against 134.1 mW for release 2.0. With a move in progress it is
  128.3 mW (release 2.0: 142.65 mW). Leakage at TT is 2.15 mW with the
  SRAMs, and the cells' own leakage is 0.538 mW at SS. The saving of the macro
  clock gates rests on the macros' Liberty, which puts their power on the
  clock pin (1.345 pJ an edge). A memory whose clock power is small while
  disabled would save less. These figures rest on typical-only SRAM views and
  are estimates.
- Liberty arcs. Every arc is new. Setup at SS is +34.7 ps and hold +15.8
  at FF and +41.5 at SS (R66), and the timing model is within 3 ps of the
  flat block on every port group, ``hrdata`` included, since its select now
  leaves a flop.
- Schedule. The macro entries are those of the gates' outputs: maps -50 ps,
  buffer write clocks -40 ps, read clocks -35 ps, pointer copies +10 ps
  (``constraints/clock_schedule.tsv`` in the views, the Skew schedule note,
  section Release 2.1). Insertion delay at SS is 328.4 ps for
  ``core_clk``, 140.6 ps for ``hclk`` and 350.3 ps for ``tclk`` (``make
  targets`` with sign-off's parasitics). ``tclk`` is 0.3 ps over the
  specification's 350 ps and 10.3 ps over the release's own 340 ps, which is
  listed open, so a top that balances to the block must allow for it.
- Spares. Twelve groups of 14 cells (168 cells, 23.3 um2) stand beside the
  move controller, lookup, pointer, egress, core registers and register port,
  for a later metal-only change. Their 24 flops are scan flops in the chains
  of their clocks, with the data input tied low, so the chains hold 8,180
  flops.
- Register port. The ``hrdata`` select is a flop set one cycle ahead, which
  equals release 2.0's decode while ``hready`` follows the port's
  ``hreadyout``, as AHB-Lite requires.
- Cells. 47,963 placed cells, 7,113.2 um2, of which 2.9% are SLVT and 16.9%
  LVT, and 2.75% of the cell area is hold buffers. The starting utilization
  is 53.76%.

The function, registers and cycle behaviour at every port are release 2.0's
(release 1.2's), with its listed faults.

Release 2.2 (respin of release 2.1)
-----------------------------------

Release 2.2 is a new layout of release 2.1's netlist and drops into release
2.1's place: the LEF footprint, every signal pin's layer, place and size,
the pin order and the supply pins are release 2.1's, and sign-off's frozen
check against release 2.1's routed DEF finds no change to ports, pins, their
order or the outline (R73). Function, registers, cycle behaviour, spare groups
and their scan flops are release 2.1's. ``make respin-views`` writes the views
into ``build/g1200lpr/pnr/views``, one corner a session.

What differs for the chip:

- Clock latencies seen at the ports. Insertion delay at SS (target script,
  sign-off's parasitics) is 306.1 ps for ``core_clk`` (release 2.1: 328.4),
  with a nominal mean of 285.6 ps (307.7), 139.6 ps for ``hclk`` (140.6) and
  327.0 ps for ``tclk`` (350.3). A top that balances its clocks to the block
  must take the new latencies from the views (the timing models carry them);
  the ``core_clk`` registers now come about 22 ps earlier.
- Port budgets. Port registers lie within 20.0 ps of their clock's mean at SS
  (release 2.1: 34.0 ps), against the 41.7 ps budget.
- Schedule. Maps -50 ps, buffer write clocks -40 ps, read clocks -35 ps,
  pointer copies 0 ps (``constraints/clock_schedule.tsv`` in the views, the
  Skew schedule note, section Release 2.2). The macros' chains start at a
  trunk buffer of their own beside the clock drop.
- Leakage and power. The cells leak 0.371 mW at SS by the flow's power report
  (release 2.1: 0.538 mW), with LVT at 4.8% and SLVT at 1.8% of cells. Power
  at TT on the sustained workload is 76.3 mW (R73; release 2.1: 76.9 mW).
  These figures rest on typical-only SRAM views and are estimates.
- Liberty arcs. Every arc is new. Setup at SS is +4.5 ps and hold at FF +8.9
  ps (R73), so the block has less setup in hand than release 2.1 (+34.7 ps).
- Cells. 46,123 placed cells, 6,923.6 um2, of which 1.59% of the cell area is
  hold buffers (1,354 cells). The starting utilization is 53.76%.

Release 2.3 (three mends of the move controller)
------------------------------------------------

Release 2.3 is a new layout of release 2.1's sources with three mends of the
move controller, and drops into release 2.2's place: the LEF footprint,
every signal pin's layer, place and size, the pin order and the supply pins
are release 2.2's, and sign-off's frozen check against release 2.2's routed
DEF finds no change to ports, pins, their order or the outline (R91). Ports,
registers and cycle behaviour are release 2.2's but for the three rules of
the specification's section Release 2.3, which the host sees:

- A move whose new offset misses the window on any lane that carries one of
  its new slots is refused (FAILED, result 1, event REFUSED), where release
  2.2 accepted it if the sighting's lane alone was legal.
- MISMATCHES reads 0 in ARMED and BRIDGED.
- A move is no longer failed by an owned MFN-0 read compared in its bridge
  cycle.

The host rules of the interface note (owned standby halves name the move's
new slots, no table write to an armed move's entries, DELAY changed only
while no move is armed) hold for every release, and the block checks none of
them. ``make eco3-views`` writes the views into ``build/eco3/pnr/views``, one
corner a session.

What differs for the chip:

- Clock latencies seen at the ports. Insertion delay at SS (target script,
  sign-off's parasitics) is 314.3 ps for ``core_clk`` (release 2.2: 306.1),
  with a nominal mean of 295.7 ps (285.6), 144.0 ps for ``hclk`` (139.6) and
  331.0 ps for ``tclk`` (327.0). A top that balances its clocks to the block
  takes the new latencies from the views.
- Schedule. The entries are release 2.2's: maps -50 ps, buffer write clocks
  -40 ps, read clocks -35 ps, pointer copies 0 ps
  (``constraints/clock_schedule.tsv`` in the views, with release 2.3's
  measured figures as reasons). The pointer copies have two leaf drivers.
- Liberty arcs. Every arc is new. Setup at SS is +7.8 ps and hold at FF
  +8.6 ps (R91).
- Power. 76.78 mW at TT on the sustained workload (R91), against release
  2.2's 76.26 mW. The cells leak 0.376 mW at SS by the flow's power report.
  These figures rest on typical-only SRAM views and are estimates.
- Cells. 46,987 placed cells, 7,029.8 um2, of which 1.58% of the cell area
  is hold buffers (1,370 cells). The starting utilization is 54.27%.
