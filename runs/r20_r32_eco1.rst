R20 to R32: ECO 1 on the routed database of release 1.0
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
     - VERIFY read past the read register; sign-off run
     - 761, 523
     - +6.8 (sign-off +20.8)
   * - R31
     - slew and load of the new nets repaired with a 10% margin; sign-off
       run with ``--record``
     - 761, 523
     - +6.9 (sign-off +22.6)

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

R30 left one sign-off failure: the slew at two inputs of one new gate was
323.8 ps against 320 ps, since sign-off's extraction read a little more load
than the layout tool's. The repair of the new nets now keeps a 10% margin on
slew and load (R31).

Sign-off of release 1.1
-----------------------

R31 ran ``signoff run signoff/defrag_eco1.toml --record`` on the layout built
from commit d17ebdf. It ended SIGNOFF PASS, and its figures are the ECO's rows
of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        19 of 19 items passed
   figures: ... setup_slack_ns=0.022591 hold_slack_ns=0.017216 ...
   SIGNOFF PASS defrag_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table's figures were 1,492 cells added (761 of the patch, 523
taps, 168 spare cells and 40 from repair), 372 removed and 3,635 nets routed
again, each within the goals derived in the configuration. No old cell
moved. The 16 COUNT flops, 16 stage flops and the read flag joined
``core_clk`` chains behind their nearest register of the same clock, and the
``hresp`` flop joined the ``hclk`` chain, which now holds 129 flops; the
``core_clk`` chains hold 532 to 537.

The own checks were run on the R31 layout with ``make eco-own-checks``'s
targets one by one: the scan shift simulation through all 16 chains of the
ECO netlist, the four-state check on the patched RTL, the targets in both
passes, the pin check (all 1,320 pins and the outline agree with release
1.0's abstract table), the plain constraints and the timing model, with
each case failing on its bad input. ``make model-check`` passes, ``hresp``
included, where release 1.0 failed by 13.6 ps. Two own checks were changed
on the way, and their cases still fail as they should:

- The target script took the 24 spare flops, whose clock pins are tied low,
  as stray sinks and failed insertion delay on every clock. A clock pin tied
  by a tie cell is now reported apart.
- The plain-constraint check held each output group to 1 ps both ways while
  it let each output port come out tighter. In ``shift`` mode at SS the
  ``hrdata`` setup group came out 5.8 ps tighter in the plain constraints, on
  the safe side, and the group rule now matches the port rule.
- The strict limits of the target case allowed 0.1 ps on the schedule, and
  the pointer group of the ECO layout came within that, so the case passed
  one target. Its tolerance is now 1 fs.

tclk's insertion delay went from 343.5 ps (R16) to 344.1 ps: the new sinks
hang on existing leaves, and the tree was not changed.

Clean rebuild
-------------

R32 ran ``make signoff THREADS=8`` in a fresh clone of commit b38b085, with an
empty ``build/`` and an empty home folder. It rebuilt release 1.0 with R16's
routed DEF (MD5 e20bae193477a96a7dac9216889d6342), signed it off and ran its
own checks, then built ECO 1 on that database, with the same routed DEF as R31
(MD5 31fa194b987f5e14227581ec568876b7), signed it off and ran the own checks
on it. It ended with exit status 0 after 54 minutes.

.. code-block:: text

   e20bae193477a96a7dac9216889d6342  build/pnr/final/defrag.def
   SIGNOFF PASS defrag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS defrag_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   LEF and DEF agree on all 1320 pins and on the outline
   MODEL CHECK PASS func SS
   MODEL CHECK PASS func FF
   MODEL CHECK PASS shift SS
   MODEL CHECK PASS shift FF
   signoff/defrag_eco1_swept.toml is up to date with the ECO build
   exit 0 after 3240 s

The case of the generated frozen list, which refuses a list without one swept
cell, came after b38b085 and was run in the working tree on R31's layout.

Not done
--------

- The spare flops are plain flops with no scan input (review E1-R6).
- A context armed again after a release can count a compare in flight at ARM
  (review E1-R7), as release 1.0 could. It is left for a later change.
- Nets wider than 18 inputs are reused on equal inputs and signatures, with
  sign-off's equivalence check as their proof.

What sign-off left out
----------------------

R31's report has SIGNOFF PASS with every check passed or not applicable and
none left unrun. Its notes are those of release 1.0's report (R18), with
these differences:

- RTL proof: full. All 8,154 registers' next states and all 627 outputs were
  proved equal to the patched RTL, with ``scan_en`` and ``test_mode`` at 0
  and the 16 scan outputs not compared, as for equivalence.
- Frozen: the placement check allows the 372 changes of the generated
  exception list, and the clock-tree check allows 58 (the 34 new registers and
  the 24 spare flops).
- DRC: clean on the 36 windows checked, of the die's 180. 23,599 markers in
  13 rules that stock blocks break too were not judged (V1.S.4 is new, with 2
  markers).
- Size: 38,897 logic cells against the configuration's 100,000.
- Record: not applicable, since ``--record`` wrote the 19 figures to
  ``runs/signoff.csv`` without comparing them.

The rest stand as in R18: the SRAMs are black boxes in DRC and LVS, LVS traces
metal to the cells' pins with no device extracted, the kit has no antenna
rules, glitch power is left out and the SRAMs' power is Liberty's plus 3 mW
per ``fakeregfile_128x64`` and 1 mW per ``fakeram7_64x28``, so power and IR
drop are estimates. IR drop is static, SRAM paths rest on typical-only timing
views, one set of RC rules serves both corners, and the ``shift`` mode's
crossings were not searched. Non-default-rule nets are held to the LEF's
spacing, fanout is not judged, the two resets are timed by ``set_max_delay``
alone, 13 listed unread input bits pass, and 15 mutants were set aside by rule
with the survivor of R18 not caught. The release run R33 wrote the same notes,
except that its record check compared all 21 figures.
