R20 to R31: ECO 1 on the routed database of release 1.0
=======================================================

ECO 1 adds the VERIFY register, takes ``hresp`` from a flop of its own and
adds spare groups, as a functional change on release 1.0's routed database
(R16's layout, DEF MD5 e20bae193477a96a7dac9216889d6342). ``make eco`` runs
it: the patched copy is synthesized, the patch is found against release 1.0's
routed netlist, and stages 21 to 28 edit a copy of the routed database. The
figures below are the layout tool's at SS on extracted wires after the repair
stages, unless a line names sign-off.

How the patch is found
----------------------

No tool computes a functional patch, so ``flow/eco/cones.py`` compares the
two netlists by simulation. Every register's next state, every macro and
clock-gate input and every output is given a signature over 24,576 patterns
(even, sparse and dense, so a zero detect of a whole field shows). Endpoints
whose signatures differ, or that a new register reaches, have changed. For
each changed endpoint the cone of the new netlist is copied back to
registers, ports and macros, and stops early at a net of the routed netlist
that is proven equal: exhaustively over at most 18 inputs, a cut at a time,
or, for wider nets, on equal inputs and equal signatures, with sign-off's
equivalence check proving the result. The cells that the new cones leave
dead are swept.

The first patch search reused routed nets on signatures alone. The
independent review (Drywall-DEFRAG design review, section Review of ECO 1,
E1-R1 and E1-R2) showed two false matches that needed a rare address, and
sign-off's equivalence check of R22 failed on 33 registers for the same
reason. The proofs came in R23, and every later sign-off run passed
equivalence.

Closure by class
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Patch cells, taps
     - Setup at SS (ps)
   * - R20
     - first build, synthesis as in release 1.0
     - 922, none
     - -188.2
   * - R21
     - patched copy synthesized against a core clock 150 ps shorter, taps
       on old nets with three new loads or more
     - 1,433, 408
     - -119.2
   * - R22
     - taps on every old net with far new loads; sign-off run
     - 1,433, 974
     - -177.0 (sign-off -143.1)
   * - R23
     - reused nets proven exhaustively up to 14 inputs
     - 2,067, 1,022
     - router left 1,446 violations, not kept
   * - R24
     - cut-at-a-time proofs and equal-input reuse, release 1.0's read data
       kept as a net
     - 695, 365
     - -117.8
   * - R25
     - old cells weigh four times a new one in the placement pull
     - 695, 307
     - -107.0
   * - R26
     - COUNT reaches the contexts through one register stage among them
     - 713, 245
     - -53.4
   * - R27
     - a net's pull shared among its pins
     - 713, 324
     - -97.2, not kept
   * - R28
     - a tap beside every old gate that gains new loads
     - 713, 540
     - -55.0
   * - R29
     - no tap where no old load is left; sign-off run
     - 713, 480
     - -41.4 (sign-off -31.1)
   * - R30
     - VERIFY read past the read register; sign-off run with ``--record``
     - 761, 523
     - +6.8 (sign-off see below)

Setup was missed in three classes, each fixed at its cause:

- COUNT to the context state registers. The COUNT flops stood beside their
  write data, up to 90 um from the contexts, and each bit drove 34 pins.
  Synthesis of the patched copy against a shorter clock took the compare from
  a ripple of eight gates to a faster form (611 against 752 ps unplaced), and
  the register stage that the plan allows (Drywall-DEFRAG interface, section
  Compare) put a copy of COUNT among the contexts (R26, 64 ps).
- Old paths that gained new loads. New gates that reuse routed nets load
  them, and release 1.0's decode paths into the move controller lost up to
  110 ps (R24, R27). A tap buffer beside each old gate that gains new loads
  leaves those paths one small load (R28), and old cells now weigh more in
  the pull, so new gates ahead of old registers stay beside them (R25).
- The core read data. A multiplexer for VERIFY ahead of ``rdata_q`` sat on
  release 1.0's worst path and missed by 31 ps at sign-off (R29). VERIFY is
  now chosen after the read register, on the way to the held response, where
  release 1.0 left most of a cycle, and ``rdata_q`` is unchanged (R30).

R23's patch of 2,067 cells and 1,022 taps crowded the control channel: the
router ended its stages with over a thousand violations, and extraction
stopped on 454 layout faults. The read-data net of release 1.0, kept in the
patched copy, and the cut proofs took the patch to 695 cells (R24).
