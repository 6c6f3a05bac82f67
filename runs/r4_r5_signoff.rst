R4 and R5: the first whole sign-off runs
========================================

R4 took the layout of commit c002e65 (``make final``) through ``signoff run
signoff/defrag.toml``. Timing, placement, grid, LVS, macros, routing, corners
and clocks passed. Four faults of the flow showed up:

.. code-block:: text

   ERROR rtl  yosys exited with 1: ... Cannot add cell `\clock_maps_0_driver' because a
              signal with the same name was already created
   FAIL  electrical  port_buffers: 52 ports meet logic with no buffer or pad between
   FAIL  drc  rule/M6.W.2: 241 of 'Max. vertical width of M6 : 640nm'
              rule/V7.M7.EN.1: 37 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
   FAIL  slack  hold/shift/SS: -0.005666 ns, hwdata[0] to u_host.events[0]

- Every clock buffer that the schedule and the trunk scripts add drove a net
  of its own name, which a Verilog netlist cannot hold, so every check that
  reads the netlist stopped. The nets now end in ``_out``.
- No port had a buffer. Every port now gets one after the chains are
  stitched.
- The M5-to-M8 via stacks left M6 and M7 patches as tall as the 1.6 um M8
  straps. The straps are now 0.544 um.
- In shift mode the flow reads the constraints once for both corners, so the
  port budgets count from one reference register. Sign-off picks the
  reference at each corner, and at SS its register clocks 55 ps earlier than
  the host registers that the AHB inputs reach. The flow saw +13.4 ps where
  sign-off saw -5.7 ps. The hold margin went from 10 to 30 ps. A per-corner
  ECO stage would be the finer fix and is not written yet.

R5 is the same RTL through the changed flow (commit a605883). Sign-off ended
with 24 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Setup slack at SS
     - +78.0 ps
     - +79.9 ps
   * - Worst hold slack
     - -5.7 ps
     - +26.1 ps
   * - DRC markers beyond the stock ones
     - 278
     - 0
   * - Placed cells
     - 45,856
     - 51,198
   * - Hold buffer area
     - 3.2%
     - 6.9%

The port buffers and the wider hold margin explain the extra 5,300 cells.

These were still open after R5:

- gate-level simulation of the synthesized netlist, with ``fab_valid`` high at
  7 ns, while the core is in reset, from three of four starts (cause not
  found)
- the final-netlist runs and the power and IR checks, which failed on the
  bench's ``scan_out`` check (removed since, because the stitched chains drive
  ``scan_out``)
- the mutant bar, which the sharper bench of commit 35f938f has met since
  (27 of 30, 20 of 20)

Nothing was rerun after those bench changes except CI's checks.
