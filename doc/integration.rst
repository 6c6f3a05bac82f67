Integration notes
=================

Drywall-DEFRAG is delivered as one hardened level, ``defrag``, placed twelve
times on the chip, once behind each 400G line port's OPUC4 demapper. These
notes give what the chip level needs to place, feed, clock and time it.

Neighbours and pin order
------------------------

The outline is 5:1, with the long edges north and south. The demapper must
sit to the north and the fabric interface to the south, because the pins are
ordered to match the buffers under them:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
   * - North
     - ``dm_data`` bits [63:0] of lanes 0, 1, 2, 3 (each over its own
       low-half buffer), then ``dm_valid``, ``dm_slot``, ``dm_mfp`` and
       ``core_clk`` at the middle, then bits [127:64] of lanes 3, 2, 1, 0.
   * - South
     - ``fab_*`` in the same order as the north edge.
   * - West
     - AHB-Lite, ``irq``, ``hclk``, ``hresetn``, ``core_rst_n``, ``tclk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``.
   * - East
     - None.

The demapper must drive lane l's low half from above the low-half buffer
pairs and its high half from above the high-half pairs. A demapper that
delivers a lane's 128 bits from one place costs a crossing of half the block
on every data bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``core_clk``
     - 941 ps from the line PLL. Insertion inside the block is at most
       350 ps. The chip balances the block's clock pin against the demapper's
       and the fabric's launching registers, because the port budgets count
       from the mean arrival at the block's port registers.
   * - ``hclk``
     - 2.0 ns, asynchronous to ``core_clk``.
   * - ``tclk``
     - 4.0 ns, scan shift only.
   * - ``core_rst_n``, ``hresetn``
     - Asynchronous assertion, each held for at least four cycles of its
       own clock. Each is released inside the block on its own clock, so the
       chip may release them in any order.

Port budgets
------------

The block's constraints give the neighbours these budgets, counted from the
mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``dm_*``
     - Inputs arrive at most 380 ps after the clock edge.
   * - ``fab_*``
     - Outputs must be captured with 420 ps of external delay.
   * - AHB-Lite and ``irq``
     - 1.0 ns in and out, against ``hclk``.
   * - Test ports
     - 1.0 ns in and out, against ``tclk``, in shift mode.

Each port is driven by the equivalent of ``BUFx4_ASAP7_75t_R`` and loaded by
4 fF.

Power
-----

The block's supply pins are on M9. The chip grid must feed them where its
straps cross the pins. The block holds its own static drop within its share of
the chip's 3% per rail, and the drops of the two levels add.

Hand-off views
--------------

``make views`` writes the views into ``build/pnr/views`` from the routed
database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``defrag.gds``
     - Layout with the cells merged in. The SRAM cells are empty, since the
       kit has no layout for them.
   * - ``defrag.lef``
     - Abstract with pins and obstructions on every layer the block uses.
   * - ``defrag_SS.lib``, ``defrag_FF.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C). Each
       corner is written in a session of its own, so the fast model carries
       the fast clock-to-output.
   * - ``defrag.v``
     - Routed netlist, without fill and tap cells.
   * - ``defrag.spef``
     - Parasitics of the routed block.
   * - ``constraints/``
     - The ``func`` and ``shift`` constraints with their derate and boundary
       files, and the skew schedule table. They source the sign-off
       command's SDC helper, which sets the port delays from the mean clock
       arrival at the port registers, so they are read where that command is
       installed.

The timing models are written from the functional constraints without the
driving cell, so that no input arc counts it, and with the block's own 5% OCV
and the 10% derate of the typical-only SRAM views inside their arcs. The chip
level should therefore apply no further derate to the models' arcs. Exceptions
with ``-to`` or ``-through`` are left out of the models, which makes the
bounds on ``scan_out`` tighter than in the block, never looser.
