R1 and R2: first synthesis and the number of moves
===================================================

The specification asks for about 50,000 instances as placed, and lets the
first synthesis set ``MOVES`` (concurrent moves) within 4 to 16 to come
nearest. Its estimate was about 19,000 cells after synthesis at 8 moves.

R1 synthesized the full RTL at ``MOVES`` = 8 and placed it. The size came out
well above that estimate, mostly because the egress, the write rows and
the move controller hold more registers than planned:

.. list-table::
   :header-rows: 1

   * - MOVES
     - Cells after synthesis
     - Flops
     - Placed cells (with taps)
   * - 4
     - 25,900
     - not counted
     - not placed
   * - 8
     - 30,004
     - 6,965
     - 34,595
   * - 16
     - 38,253
     - 8,117
     - 44,502

The counts at 4 and 16 for R1 came from synthesis alone. R2 is the same RTL at
16, synthesized and placed. The lines of the synthesis report for R2:

.. code-block:: text

   cells 38253
   flops 8117
   macros 16
   rvt 36662 95.8%
   lvt 1066 2.8%
   slvt 525 1.4%

``MOVES`` = 16 comes nearest. The placed count of R2 is 44,502 before the
clock trees and hold repair, which will add some hundreds to a few thousand
cells. The gap to 50,000 that remains after routing is a listed miss, with its
figure, in the sign-off pending list. The design is not padded to close it.

Placed timing at SS with ideal clocks was met in both runs, by 36.4 ps and
44.4 ps. The worst paths of R2 run from ``u_ingress.g_lane[0].slot_q`` to
``u_write_rows`` row registers (the write-row select and subtract), then the
pointer decision (``u_core_regs.reference_q`` to ``u_pointer.jump_q``) and the
pointer copies to ``u_egress.read_position_q``. Nothing was routed, and hold
was not looked at.
