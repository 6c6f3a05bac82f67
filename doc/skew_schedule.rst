Skew schedule
=============

The skew schedule sets when each macro group and each loop register of
``core_clk`` is clocked, against the nominal arrival of every other register.
It is delivered to the chip level with the constraints. The planned offsets
are kept in one table, ``flow/clock_schedule.tsv``, which the clock-tree
scripts build from and the target measurements read.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 42

   * - Group
     - Clock pins
     - Offset
     - Reason
   * - Map macros
     - ``clk`` of the 8 ``fakeram7_64x28``
     - -60 ps
     - Each map needs about 50 ps of hold on its 36 inputs, at every
       corner. An early clock gives it from the nominal registers that
       drive them, without a hold buffer on each pin.
   * - Buffer write clocks
     - ``wclk`` of the 8 ``fakeregfile_128x64``
     - -50 ps
     - 50 ps of hold on write address, data and enable, launched by nominal
       registers.
   * - Buffer read clocks
     - ``rclk`` of the 8 ``fakeregfile_128x64``
     - -50 ps
     - 50 ps of hold on read address and enable. The read data leaves
       50 ps earlier, which the E1 registers under the pins take as setup
       margin on the 240 ps macro read.
   * - Read-pointer loop registers
     - ``pointer_q`` of the 4 copies (48 registers)
     - +20 ps
     - They drive the read addresses of the early read clocks, so a later
       launch adds hold margin there. The increment loop stays inside one
       copy, whose registers all share the offset.
   * - All other registers
     - 
     - 0
     - Nominal.

Every offset lies within 120 ps of nominal. The specification requires each
group's mean routed arrival to meet its entry within 15 ps, and the spread of
the nominal registers (the unscheduled skew) to stay at most 80 ps in each
domain.

Implementation
--------------

Before clock tree synthesis the 24 macro clock pins are taken off their
nets. The tree is built for the registers, the pointer loop registers among
them, with an east and a west trunk from the ``core_clk`` pin at the
middle of the north edge and taps at each buffer pair and at the map block.
The macro clock pins are then fed from the nearest tap and the pointer loop
registers from their own leaf net, each set of pins behind a chain of
buffers and delay cells, sized together so that the group's mean arrival at SS
meets its planned offset from the nominal mean. The chains are sized on placed
wires to within 3 ps of the offset, which leaves the rest of the 15 ps
tolerance to routing. They are not sized again after routing.

Results
-------

The schedule was measured at SS on the routed layout of run R16 (commit
f91e2d7) in two ways. The flow's final report uses the flow's own extraction
and the mean of early and late arrivals (nominal mean 274.4 ps). ``make
targets`` uses sign-off's SS parasitics and late arrivals (nominal mean
301.6 ps). All figures are in ps from the nominal mean. The target script also
lists every member of a group, and the last column gives the least and
greatest member.

.. list-table::
   :header-rows: 1

   * - Group
     - Planned
     - Flow report
     - Error
     - ``make targets``
     - Error
     - Members
   * - Map macros
     - -60.0
     - -57.0
     - +3.0
     - -66.3
     - -6.3
     - -68.9 to -63.5
   * - Buffer write clocks
     - -50.0
     - -48.9
     - +1.1
     - -55.1
     - -5.1
     - -57.6 to -53.1
   * - Buffer read clocks
     - -50.0
     - -50.3
     - -0.3
     - -56.5
     - -6.5
     - -60.2 to -53.0
   * - Read-pointer loop registers
     - +20.0
     - +22.0
     - +2.0
     - +19.9
     - -0.1
     - +18.9 to +21.5

Every group meets its entry within 15 ps in both, and no member lies more
than 10.2 ps from its entry. The unscheduled skew of ``core_clk`` is 42.5 ps
in the flow report and 50.8 ps in ``make targets``. That of ``tclk`` in
shift mode is 50.8 ps by the target script.

1.2 GHz grade
-------------

The grade keeps its own table, ``grade/clock_schedule.tsv``, which its stages
and target measurements read in place of the releases' table. The macro
groups keep their offsets, for the same hold reasons, and their early clocks
give the map and buffer reads the same extra time at 833 ps. The pointer
entry was derived again from 0 ps, because a late pointer raises the latest
``core_clk`` sink, which ``tclk`` follows to within 20 to 50 ps of its
350 ps limit, and costs the paths out of the copies. At 0 ps the east copy's
driver, fed from a leaf that already arrives after the nominal mean, stayed
12 ps late (R48), so the entry is +10 ps, the least that every copy reaches.

.. list-table::
   :header-rows: 1

   * - Group
     - Planned
     - Flow report
     - ``make targets``
     - Members (``make targets``)
   * - Map macros
     - -60.0
     - -56.3
     - -66.8
     - -71.9 to -63.5
   * - Buffer write clocks
     - -50.0
     - -49.6
     - -55.7
     - -59.5 to -50.5
   * - Buffer read clocks
     - -50.0
     - -53.5
     - -59.7
     - -67.7 to -53.1
   * - Read-pointer loop registers
     - +10.0
     - +13.1
     - +10.4
     - +5.9 to +12.0

The figures are from release 2.0's layout (run R54, with sign-off R55's
parasitics for ``make targets``, nominal mean 305.2 ps). Every group meets
its entry within 15 ps. The latest nominal ``core_clk`` sink is at 327.7 ps
and ``tclk``'s insertion is 346.4 ps.

Release 2.1
-----------

Release 2.1 keeps its own table, ``lowpower/clock_schedule.tsv``. Each macro
clock pin is now behind a clock gate of its own (an ICGx8DC, about 50 ps at
SS), which stands beside the macro. The entry of a macro group is that of the
gate's output, the macro pin, and the group's chain from its tap feeds the
gate's clock pin. The gate's delay comes on top of the chain's, so the
entries are derived again:

- Maps, -50 ps. From the maps' tap, a driver and the gate reach about -50 ps,
  10 ps later than release 2.0's -60 ps. Fed from the trunk ahead of the tap
  they reached -60 (R61), but the four drivers on the trunk made every tap
  later and raised the latest sink that ``tclk`` follows. At -50 ps the 36
  inputs of each map keep their 50 ps of hold from the early clock, and the
  read into the held words keeps 50 ps of it.
- Buffer write clocks, -40 ps, and read clocks, -35 ps. A driver on the tap
  and the gate reach about -40 ps. The write address, data and enable then
  take 10 ps of their 50 ps of hold from hold buffers, and the read address
  from the pointer copies at +10 ps keeps 45 ps with 5 ps from buffers. The
  read entry is 5 ps later than where its chains land, because the schedule
  stage measures against the nominal mean before its own drivers add to the
  taps, and that mean ends some 7 ps later.
- Read-pointer loop registers, +10 ps, for release 2.0's reason.

Every entry lies within 120 ps of nominal. Figures of the released layout
are in the run record of release 2.1 (section Release build).

Release 2.2
-----------

Release 2.2 keeps its own table, ``respin/clock_schedule.tsv``. With the root
buffers under the taps merged, the registers come about 25 ps closer to their
taps, so a chain from a tap can no longer lead them by the macros' entries
(``map_clk`` was 27.6 ps late in R71). The macro groups therefore start at a
trunk buffer of their own beside the drop, fed from the core mux like the
drop, or at one of its two branches halfway to the outer taps. Every chain on
it is sized once more when all are connected, and a delay stage that the
first sizing needed is taken out again if the chain is then late.

- Maps, -50 ps, buffer write clocks, -40 ps, and read clocks, -35 ps, for
  release 2.1's reasons. They are met on release 2.2's own tree and not
  relaxed by release 2.1's slacks (design review S-3). On R73's sign-off
  parasitics they land at -51.3, -47.5 and -41.3 ps, 1 to 8 ps earlier than
  their entries, and no macro pin takes a hold cell, so the write and read
  pins no longer need the hold buffers that release 2.1 counted on.
- Read-pointer loop registers, 0 ps. The copies have a leaf of their own
  from their tap, so they reach any entry, and they land 10 to 13 ps later on
  routed wires than placed (+21.0 ps at an entry of +10 in R72, where they
  were among the latest sinks that ``tclk`` follows). At 0 they land at +1.7
  ps. The read address from the copies to ``rclk`` then keeps a gap of 43 ps
  (51.6 ps in release 2.1) and needs no hold cell.

Every entry lies within 120 ps of nominal.

Release 2.3
-----------

Release 2.3 keeps release 2.2's entries in a table of its own,
``eco/eco3_clock_schedule.tsv``, whose reasons give its own figures. The
pointer copies were placed over about 30 um of the core's height instead of
20 um, and one driver for their 48 clock pins left no delay stage that kept
the edges under 45 ps (R87), so each driver takes at most 16 fF and the
copies get two (``schedule_leaf_load``). On R91's sign-off parasitics the
groups land at -54.7, -49.5, -43.8 and +2.4 ps against -50, -40, -35 and 0,
the read address keeps a gap of 46.2 ps to the pointer copies, and no macro
pin takes a hold cell.
