R33 to R46: release 1.1 released, and ECO 2 in the metal layers
================================================================

R33 is the release run of release 1.1. ECO 2 then fixes review finding E1-R7
(Drywall-DEFRAG design review, section Review of ECO 1) on a copy of release
1.1's routed database (R31's layout, DEF MD5
31fa194b987f5e14227581ec568876b7) with the spare cells of ECO 1 and the
routing alone. ``make eco2`` runs it. The figures below are the layout tool's
at SS on extracted wires unless a line names sign-off.

Release 1.1 released (R33)
--------------------------

``signoff run signoff/defrag_eco1.toml --release`` on commit f03d106 ended::

    PASS  frozen       6 of 6 items passed, 204 s
    PASS  slack        42 of 42 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 230 s
    PASS  bench        17 of 17 items passed, 475 s
    PASS  mutants      2 of 2 items passed, 999 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS defrag_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 999 s on 8 threads.

The path that limits release 1.1
--------------------------------

Release 1.1's worst setup path at SS (+22.6 ps in sign-off R31) runs from
``u_move_ctrl.engine_delta_q[6]`` to ``u_move_ctrl.g_context[0].state_q[2]``:
the new offset's adder (two NAND2, two full adders), the window compare
(OR2, two AO332, AO331, INVx3), the legal-and-not-passed decode that fans out
to all 16 contexts, and the context's next state. ``make eco2-limit-path``
reports it on each release's routed database:

.. list-table::
   :header-rows: 1

   * - Release
     - Decode and next state after the window compare
     - Arrival at D (ps)
     - Slack (ps)
   * - 1.0
     - OR3, BUFx6f (32 loads), OR2, AO32, AND2
     - 1,033.1
     - +117.9
   * - 1.1
     - NOR2, AND2 (17 loads), ECO 1's tap buffer ``eco1_tap_130`` (77 ps),
       ECO 1's AO331x2 (110 ps) and INVx2
     - 1,127.1
     - +23.1
   * - 1.2
     - as 1.1
     - 1,127.3
     - +23.6

ECO 1 put its new next-state cells of the VERIFIED transition on this path
and a tap buffer on the decode net, which together cost 94 ps. ECO 2 keeps
away from it: its hold is taken from the state register, not from the
alignment decision (review finding E2-2), and no changed net lies on it.

How the rewiring is found
-------------------------

``flow/eco2/metal.py`` compares release 1.1's routed netlist with the
synthesized patched copy. Every register's next state gets a signature, and
the 256 MATCHED bits (16 of each context) differ. For each changed register
the smallest set of state codes under which the new next state is the old one
held at 0 is found: ARMED and BRIDGED (codes 1 and 2) for every bit. The
logic that feeds only a context's changed registers is its exclusive cone,
and the signals that enter it are grouped by buffer and inverter trees, never
by equal signatures. A tree that every changed register needs (D implies it)
or that clears every one can take the hold. Each context has two: the arm
clear (ARM or reset) and the mismatch decode. Release 1.1's slack through each
is taken (``30_eco2_before``) before any spare is chosen, and the one with the
most slack is taken. Inputs may be any net of that tree outside the cone, and
any net that reads only the context's three state bits. The circuits are one
or two spare gates, inputs joined or tied low, searched over the truth table
of the kept signal and the state bits. Each context's options are timed
roughly (latest input arrival, 4 ps/um of wire scaled by the driver's
strength, 60 ps a gate), drivers under x1 may not reach further than 10 um,
and a bounded search finds the assignment whose latest estimate is smallest.
Every new signal is then proved equal to the replaced one held by the state
decode over all values of the registers it reads, and the whole netlist is
compared again on patterns of a second seed. Sign-off's equivalence check
proves the routed netlist against the resynthesized patched copy.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Spares, nets touched
     - Setup at SS (ps)
   * - R34
     - both counters held; inputs matched on signatures
     - 26, 83
     - -450.3 (TNS -836,824)
   * - R35
     - both counters; inputs from buffer trees and state-only decodes
     - 28, 90
     - -192.8, 22 misses on new nets
   * - R36
     - MATCHED alone, through the signal with most slack; nearest group
     - 18, 76
     - -123.0 (context 12)
   * - R37
     - inputs by earliest arrival
     - 18, 76
     - -325.7 (context 4)
   * - R38
     - inputs by strongest driver, then arrival
     - 18, 76
     - -186.0 (context 12)
   * - R39
     - latest decode chooses its group first
     - 18, 76
     - -86.0 (an old path), -32.0 on a new net
   * - R40
     - rough timing of each option, most constrained first; two-gate
       circuits offered
     - 18, 76
     - -124.2 (context 1, 50 um away)
   * - R41
     - assignment with the smallest latest estimate; sign-off without the
       function checks
     - 18, 76
     - +4.1 (sign-off +19.4); FAIL electrical, 9 pins at 0.364 ns slew
   * - R42
     - drivers under x1 within 10 um; helper gates of every kind
     - 24, 74
     - +5.0
   * - R43
     - R42's layout, ``signoff run signoff/defrag_eco2.toml --record``;
       SIGNOFF PASS, 29 checks, 1,324 s
     - 24, 74
     - +23.1 (sign-off), hold +17.2 at FF

R34 took the reset synchronizer's output for the arm clear: arm is so rare
under random patterns that the two signatures were equal. The NOR2 on that
net (21 loads, 820 ps slew) lost 450 ps. Trees and state-only supports made
the inputs exact from R35 on.

R35 put a spare x1 gate in series with each context's arm clear, which has 44
to about 140 ps of slack in release 1.1 and reaches 2 to 20 pins of the 32
counter bits, with spare groups up to 49 um away. Twenty-two nets missed. The plan's
order was then followed: MATCHED alone, through the mismatch decode, which has
251 to 496 ps of slack in release 1.1 and enters each context's MATCHED logic
at one pin. MISMATCHES stays as in release 1.1 (review finding E2-S1).

R36 to R41 were misses of choice, not of the fix. The six move-controller
groups stand along the unit, from x = 157 to 285 um, while the 16 contexts'
counters lie between x = 180 and 201 um, so only groups 1 and 2 are near and
they hold eight gates of the one-gate forms. A weak decode driver (INVxp33)
over 35 um lost 326 ps in R37, and a context given the last far group lost
140 ps in R40. The assignment that minimizes the latest estimate closed setup
in R41. Its sign-off run failed on slew at two spare inputs fed by INVxp33
decodes over 30 um, which the layout tool's check of the new nets had not
judged. The check now reads every pin's slew, load and fanout, and R42 keeps
weak drivers within 10 um.

Sign-off of release 1.2 (R43)
-----------------------------

``signoff run signoff/defrag_eco2.toml --record`` on R42's layout (routed DEF
MD5 9cba70dca755ad84ba1a3e6cdb8e217b) ended::

    PASS  frozen       5 of 5 items passed, 150 s
    PASS  electrical   13 of 13 items passed, 188 s
    PASS  slack        42 of 42 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  bench        17 of 17 items passed, 1024 s
    PASS  mutants      2 of 2 items passed, 1324 s
    PASS  goals        19 of 19 items passed, 0 s
    SIGNOFF PASS defrag_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen against release 1.1's routed DEF: base layers, pins, pin order,
outline and clock tree without a change, and 0 cells added, removed, resized
or moved, with 279 nets rerouted. Setup at SS is +23.1 ps (release 1.1
+22.6), hold +17.2 ps at FF and +48.9 ps at SS, coverage 100% of lines and
99.66% of branches, mutants 29 of 30 and 20 of 20. Every own check passed on
the layout (``make eco2-own-checks``): 16 of 16 chains, the four-state check,
targets, pins (1,320 pins and the outline agree, ``doc/pins.rst`` unchanged),
the plain constraints and the model check, each refusing its bad input.

Spare cells used (R42)
----------------------

The change reads no scan or test port, and no cell is added, removed, resized
or moved. Slack is the layout tool's through each output at SS (setup) and FF
(hold), after routing (``35_eco2_after``).

.. list-table::
   :header-rows: 1
   :widths: 8 26 12 20 10 12 12

   * - Context
     - Spare cell
     - Function
     - Reads
     - Output wire (um)
     - Setup SS (ps)
     - Hold FF (ps)
   * - 0
     - ``spare_move_ctrl_0_aoi22_7``
     - AOI22
     - ``_16781_``, ``_25682_``
     - 38.2
     - 81.8
     - 181.8
   * - 1
     - ``spare_move_ctrl_3_aoi22_7``
     - AOI22
     - ``eco1_tap_135_out``, tie
     - 2.1
     - 199.7
     - 168.6
   * - 1
     - ``spare_move_ctrl_3_nor2_2``
     - NOR2
     - ``_25734_``, ``eco2_1_aoi22_0``
     - 34.2
     - 199.7
     - 168.2
   * - 2
     - ``spare_move_ctrl_1_aoi22_7``
     - AOI22
     - ``_25744_``, ``eco1_tap_172_out``
     - 18.0
     - 96.9
     - 159.3
   * - 3
     - ``spare_move_ctrl_2_inv_5``
     - INV
     - ``_17125_``
     - 0.5
     - 337.5
     - 150.8
   * - 3
     - ``spare_move_ctrl_2_nor2_2``
     - NOR2
     - ``_17146_``, ``eco2_3_inv_0``
     - 2.7
     - 337.5
     - 148.4
   * - 4
     - ``spare_move_ctrl_3_inv_4``
     - INV
     - ``_17175_``
     - 2.3
     - 274.4
     - 169.4
   * - 4
     - ``spare_move_ctrl_3_oai22_8``
     - OAI22
     - ``_17199_``, ``eco2_4_inv_0``
     - 43.1
     - 274.4
     - 150.6
   * - 5
     - ``spare_move_ctrl_1_nor2_2``
     - NOR2
     - ``_25773_``, ``eco1_tap_232_out``
     - 26.1
     - 156.2
     - 183.8
   * - 6
     - ``spare_move_ctrl_2_inv_4``
     - INV
     - ``_25783_``
     - 1.9
     - 163.6
     - 163.8
   * - 6
     - ``spare_move_ctrl_2_nor2_3``
     - NOR2
     - ``eco1_tap_251_out``, ``eco2_6_inv_0``
     - 5.2
     - 163.6
     - 163.8
   * - 7
     - ``spare_move_ctrl_1_oai22_8``
     - OAI22
     - ``_17352_``, ``eco1_tap_273_out``
     - 27.1
     - 163.5
     - 167.9
   * - 8
     - ``spare_move_ctrl_0_oai22_8``
     - OAI22
     - ``_25804_``, ``eco1_tap_307_out``
     - 35.3
     - 128.4
     - 167.8
   * - 9
     - ``spare_move_ctrl_2_nand2_0``
     - NAND2
     - ``_25816_``
     - 0.7
     - 195.8
     - 146.3
   * - 9
     - ``spare_move_ctrl_2_nand2_1``
     - NAND2
     - ``eco1_tap_331_out``, ``eco2_9_nand2_0``
     - 17.9
     - 195.8
     - 134.9
   * - 10
     - ``spare_move_ctrl_0_nor2_3``
     - NOR2
     - ``_25830_``, ``eco1_tap_364_out``
     - 37.1
     - 100.3
     - 202.3
   * - 11
     - ``spare_move_ctrl_1_nor2_3``
     - NOR2
     - ``_25840_``, ``eco1_tap_390_out``
     - 11.7
     - 195.7
     - 166.4
   * - 12
     - ``spare_move_ctrl_2_aoi22_7``
     - AOI22
     - ``_17624_``, tie
     - 2.2
     - 76.6
     - 198.8
   * - 12
     - ``spare_move_ctrl_2_oai22_8``
     - OAI22
     - ``eco1_tap_411_out``, ``eco2_12_aoi22_0``
     - 7.9
     - 76.6
     - 164.8
   * - 13
     - ``spare_move_ctrl_0_nor2_2``
     - NOR2
     - ``_17692_``, ``eco1_tap_435_out``
     - 32.3
     - 77.4
     - 230.3
   * - 14
     - ``spare_move_ctrl_3_inv_5``
     - INV
     - ``_17703_``
     - 2.3
     - 333.0
     - 161.4
   * - 14
     - ``spare_move_ctrl_3_nor2_3``
     - NOR2
     - ``_17804_``, ``eco2_14_inv_0``
     - 37.4
     - 191.1
     - 161.4
   * - 15
     - ``spare_move_ctrl_1_inv_5``
     - INV
     - ``_17774_``
     - 0.6
     - 190.8
     - 145.3
   * - 15
     - ``spare_move_ctrl_1_nand2_1``
     - NAND2
     - ``eco1_tap_482_out``, ``eco2_15_inv_0``
     - 9.4
     - 190.8
     - 145.3


Left in the move controller's groups: group 0 (x = 157 um) BUF, 2 INV, 2 NAND2,
NAND3, XOR2 and 2 flops; group 1 (175 um) BUF, INV, NAND2, NAND3, XOR2 and 2
flops; group 2 (195 um) BUF, NAND3, XOR2 and 2 flops; group 3 (226 um) BUF,
2 NAND2, NAND3, XOR2 and 2 flops; groups 4 and 5 (260 and 285 um) untouched.
The six groups of the other units are untouched.

Wire and layers (R42)
---------------------

The 74 touched nets gained 1,265 um of wire (``reports/eco2_wires.tsv``). The
longer new nets went up to M6 and M7, and the router moved neighbours too:
the nets whose wire length changed number 166 on M2, 175 on M3, 150 on M4,
111 on M5, 82 on M6 and 58 on M7 (``reports/eco2_layers.tsv``). No wire
length changed on M1, and M8 and M9 hold only the power grid. Sign-off's
frozen check counts 279 nets rerouted.

Slack of the changed paths
--------------------------

Worst setup slack at SS into each context's MATCHED bits, in release 1.1
(``30_eco2_before``) and 1.2 (``35_eco2_after``), ranges from +82.8 to
+210.9 ps before and from +76.6 to +210.8 ps after. Hold at FF into them is
+33.4 to +52.7 ps before and after.

Bench
-----

The rearm cases were written from the interface note by an engineer who did
not write the change. ``make eco2-bench-record`` (R44) runs release 1.2's
bench on release 1.1's RTL, and the pending run on both releases, each
through sign-off's bench check::

    old: FAIL  bench        16 of 17 items passed, 394 s
        fail run/test=contexts,then=rearm: BENCH FAIL at 110248.031 ns:
        CTX_COUNT[15] reads 00000006, expected matched 0..0 mismatches 0..0
    old_pending: FAIL  bench        0 of 1 items passed, 402 s
        fail run/test=bridgecycle: CTX_STATUS[3] reads 00050026, expected 00053c03
    new_pending: FAIL  bench        0 of 1 items passed, 399 s
        fail run/test=bridgecycle: CTX_STATUS[3] reads 00050026, expected 00053c03

On release 1.1 the re-armed context reads MATCHED 6 in ARMED, from equal
compares of reads made before the ARM, and then verifies in its first cycle
in ALIGNED. Every other run passes there. On release 1.2 all twelve sign-off
runs pass (R43). The bridge-cycle run fails on both releases with the move in
FAILED, result 2, as the interface note now states. It stays in
``tb/runs_pending.txt`` of the patch as a listed miss.

Release of 1.2 (R45, R46)
-------------------------

``signoff run signoff/defrag_eco2.toml --release`` on commit fd5f5b2 ended::

    PASS  frozen       5 of 5 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS defrag_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 1,833 s on 6 threads, beside R46 on 8.

``make signoff THREADS=8`` in a clean clone of fd5f5b2 with an empty home
folder printed::

    e20bae193477a96a7dac9216889d6342  build/pnr/final/defrag.def
    SIGNOFF PASS defrag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    31fa194b987f5e14227581ec568876b7  build/eco1/pnr/final/defrag.def
    SIGNOFF PASS defrag_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    9cba70dca755ad84ba1a3e6cdb8e217b  build/eco2/pnr/final/defrag.def
    SIGNOFF PASS defrag_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

and passed every own check on the three releases, each case refusing its bad
input, with exit 0 after 4,113 s. Releases 1.0 and 1.1 came back with the
checksums of R16 and R31, and release 1.2 with R42's.

What was not done
-----------------

- MISMATCHES is not held (E2-S1), and the switch check in the bridge cycle
  (E2-5) is left for a later change.
- The repair stage only checks each corner and stops on a miss. It has no
  spare-buffer repair of its own, since no miss was left after R42. Its check
  of every pin's limits was added after R41's sign-off run showed the slew
  misses. ``make eco2-repair-case`` runs the stage with a 20 ps slew limit,
  and it stops on 179,528 pins.
- The switch check in the bridge cycle (E2-5) was tried once, before the
  counters moved to the mismatch decode, and not mapped. That trial is not a
  run of the table.

What sign-off left out
----------------------

R43's report has SIGNOFF PASS with every check passed or not applicable and
none left unrun. Its notes match those of R31's report, given in the run
record "R20 to R32: ECO 1 on the routed database of release 1.0", section What
sign-off left out, with these differences:

- Frozen: no exception. Base layers, pins, pin order, outline and clock tree
  show no change.
- DRC: clean on the 36 windows checked, of the die's 180. 23,733 markers in
  13 rules that stock blocks break too were not judged.
- Size: 39,295 logic cells against the configuration's 100,000.

As in release 1.1, the RTL proof is full (8,154 of 8,154 registers) with
``scan_en`` and ``test_mode`` at 0 and the 16 scan outputs not compared. The
SRAMs are black boxes in DRC and LVS, and their power is Liberty's plus 3 mW
per ``fakeregfile_128x64`` and 1 mW per ``fakeram7_64x28``, so power and IR
drop are estimates. Glitch power is left out, IR drop is static with ideal
supplies, SRAM paths rest on typical-only timing views, and ASAP7 has no LVS
deck (metal traced to the cells' pins, no device extracted) and no antenna
rules. One set of RC rules serves both corners, the ``shift`` mode's crossings
were not searched, and fanout is not judged. ``--record`` wrote the 19
figures without comparing them. The release run R45 wrote the same notes,
except that its record check compared all 21 figures.
