R76 to R85: checks of release 2.2's build, and ECO 3 in the metal layers
=======================================================================

ECO 3 is to fix the switch check in the bridge cycle (design review E2-5)
and MISMATCHES after ARM (E2-S1) in the metal layers of release 2.2 (R73's
layout, DEF MD5 2b04a15404a03b7c8d3e2eafc0493d07) with its spare cells, as
release 2.3. The bench and the RTL patch are done and pass. The MISMATCHES
hold was counted out before any attempt, and the switch check did not close
in the metal layers in five mappings, so release 2.3 has no layout yet. Slack
figures are the layout tool's at SS on its own extraction unless sign-off is
named.

CI on a nearly idle machine (R76)
---------------------------------

``.ci/run`` from a clean clone of 1409f9c with an empty home took 2,097 s and
ended with exit 2, because the clone was made a minute before the lock of
release 2.3's limits was copied in, so every lane's lock check failed. The
rest ran to its end: the five function lanes' bench and coverage took 779 to
1,565 s and their mutants up to 2,070 s, side by side with the four flow
lanes. The machine ran nothing else but a synthesis of a minute and a
single-threaded script. CI therefore took 35 minutes against its 20-minute
aim, and the function lanes of the frozen releases were its longest part.
CI now runs the lock and design checks alone for releases 1.0 to 2.0, whose
RTL and bench are frozen (their bench, coverage and mutants run in ``make
signoff``), bench and coverage for release 2.1's sources, and the whole
bench, coverage and mutants for the patched copy of ECO 3. With the new lanes
it passed from a clean clone of 96af151 in 3,035 s beside ``make signoff`` and
four power runs, and from a clean clone of 18cdad9 on an idle machine in
2,561 s, where the ECO 3 lane's bench took 2,017 s and its mutants ended at
2,537 s while the other lanes had ended by 1,080 s. That lane was then given
8 threads instead of 4, which was not timed.

``make signoff`` of 643316a's wait (R77)
----------------------------------------

``make signoff THREADS=8`` ran from a clean clone of 75695e1 (1409f9c and the
new lock) with an empty home, beside this session's other work. All six
routed DEF MD5s were reproduced within 56 minutes (e20bae19, 31fa194b,
9cba70dc, faaddca1, 207c622e, 2b04a154). It ended after 12,998 s (3 h 37 min,
against R75's 10,963 s on a machine that ran only R74 beside it) with exit 2
and::

    defrag: SIGNOFF PASS
    defrag_eco1: SIGNOFF PASS
    defrag_eco2: SIGNOFF PASS
    defrag_1200: SIGNOFF PASS
    defrag_1200_lp: SIGNOFF PASS
    defrag_1200_lp_respin: SIGNOFF PASS

Release 2.0's frozen check passed, so the wait that 643316a added works. The
two failing steps are the listed misses: release 2.1's target check fails on
``insertion_delay_tclk 350.3 340 FAIL``, which stops the rest of release
2.1's own checks, and release 2.0's model check. The wall time includes this
session's ECO runs, power runs and CI dry run on the same cores.

Release 2.3's bench on release 2.2's sources (R78)
--------------------------------------------------

``make eco3-bench-record`` runs the patched bench on release 2.1's RTL, which
release 2.2 shares, and the pending run on both::

    old: FAIL  bench        16 of 17 items passed, 1710 s
        fail run/test=failing,then=bridgecycle,bridgelate,bridgepassed:
        BENCH FAIL at 14279.300 ns: irq is 0, expected 1 ...
    old_pending: FAIL  bench        0 of 1 items passed, 1642 s

Run alone on release 2.2's RTL, ``bridgecycle`` reads ``CTX_STATUS[3]``
00050026 (FAILED, result 2) and ``bridgepassed`` ends in result 2 where the
rule gives 3; ``bridgelate`` gives result 2 on both. ``armmismatch`` reads
MISMATCHES 12 in ARMED on release 2.2 and on the switch-only copy, and passes
on a scratch copy with the count register held from the ARM cycle through
BRIDGED. On the patched copy all twelve runs pass with seeds 1 and 2, and
four mutants of the changed line (the hold removed, BRIDGED for ARMED, the
hold taken from ``open``, the hold inverted) are each killed by run 9. A
one-slot case as the plan asked cannot be built (review finding V-4), so
``bridgepassed`` uses a two-slot client.

Baseline before any mapping (R79)
---------------------------------

Release 2.2's slack on the switch flags' paths (``make eco3-candidates``,
stages ``40_eco3_before``), over the 16 contexts:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup into the switch flag (ps)
     - Hold into the switch flag (ps)
   * - SS
     - +21.0 to +104.2
     - +207.5 to +250.8
   * - FF
     - +433.6 to +477.5
     - +87.0 to +108.8

The change was traced with the owner, multiframe, check and armed registers
of the egress held for each context and the command registers held on its
control address, since at random an owner match with equal multiframe numbers
comes up in about one pattern in 30,000 by our estimate and the first trace found 22 of the 64
changed registers. Held, all 64 were found: each switch flag is its old value
held at 0 in state code 1, and each context's three count bits are held in
codes 1 and 2 or by the clear that ARM gives MISMATCHES. The reset, through
its buffer tree, is the only signal that every value of both needs.

The spare groups (``eco3_inventory.tsv``) each hold two NAND2, two NOR2, two
INVx2, one AOI22, one OAI22, one NAND3, one XOR2, one BUFx2 and two flops:

.. list-table::
   :header-rows: 1

   * - Group
     - Place (um)
     - Distance to the 16 contexts' registers (um)
   * - ``spare_move_ctrl_0``
     - 156.1, 15.8
     - 38 to 61
   * - ``spare_move_ctrl_1``
     - 191.3, 15.1
     - 3 to 25
   * - ``spare_move_ctrl_2``
     - 242.5, 21.6
     - 50 to 60
   * - ``spare_move_ctrl_3``
     - 283.5, 28.6
     - 98 to 108

No net carries ARMED alone: the state decodes give ARMED or BRIDGED, BRIDGED
alone and their complements, so a context whose reset enters the flag's cone
in the clearing polarity needs an AOI22 or OAI22, or two gates. A first trial
of the mapping with both changes used 29 gates for the switch check and found
no circuit of one gate for the count hold in any context: it needs the ARM
clear, whose buffer tree has one polarity only, and the negated
ARMED-or-BRIDGED decode, two gates a context, 32 in all, against the 15 to 18
that the switch check leaves. MISMATCHES was therefore listed open before any
attempt (review finding V-5), and the RTL patch carries the switch check
alone.

Mappings (R80 to R84)
---------------------

Each mapping assigns all 16 contexts at once by the smallest latest estimate
(``flow/eco3/metal.py``), rewires a copy of release 2.2's database, routes
the changed nets again and checks every new net, every pin's slew and load,
and the corner's worst slack (ECO 2's stages, ``make eco3``).

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - Run
     - Change
     - Spares, connections
     - Result at SS
   * - R80
     - inputs of each signal by the strongest driver
     - 27, 119
     - -133.1 ps (TNS -6,091.6); 10 new nets miss setup, 19 spare inputs
       over the slew limit by 72 to 201 ps
   * - R81
     - each group reads the cheapest net of each signal by arrival and wire,
       the wire shortened by the driver's strength
     - 28, 122
     - -167.7 ps (TNS -26,904.3); every group read the reset's root (x6), and
       its inputs missed slew by 15 to 139 ps
   * - R82
     - the wire cost takes no credit for a strong driver
     - 26, 114
     - every new net and pin meets; -132.5 ps (TNS -6,965.1) on an old path
   * - R83
     - a net may be read only where its own paths keep 20 ps after the new
       branch
     - 0
     - no circuit for any context: the reset's root carries -2.9 ps
   * - R84
     - that rule on the state decodes alone
     - 0
     - each context has 24 to 68 circuits of one or two gates, and none finds
       inputs within the rule in any group

R80 shows the cost of distance with weak drivers. Context 10's NAND2x1 in the
farthest group read a reset leaf of 38 loads at 583.6 ps and drove 10.5 fF
back to the flag's AO32 in 409.1 ps; the flag's D arrived at 1,160.8 ps
against 1,027.7 ps required::

    38   95.8  138.5   86.4  583.6 v rebuffer3060/Y (INVx8_ASAP7_75t_R)
     2   10.5  300.1  409.1  992.7 ^ spare_move_ctrl_3_nand2_0/Y (NAND2x1_ASAP7_75t_R)
     1    2.3   53.3  139.5 1132.2 ^ _67459_/Y (AO32x1_ASAP7_75t_R)
                            -133.1   slack (VIOLATED)

R81 gave each group its own net of the reset's tree, but the estimate
credited the x6 root with a short wire, so all four groups branched from it.
R82 dropped that credit and every new net met, but the worst path of the
block moved: context 7's state decode ``_09246_`` (INVx1), which feeds the
map clock gate of lookup lane 1 with 6.2 ps in release 2.2, gained 13.8 fF
of wire to an AOI22 64 um away::

    u_lookup.g_lane[1].u_map_standby.u_clock_gate.u_cell/ENA
        release 2.2:    887.4 required,  881.2 arrival,    +6.2
        R82:            887.4 required, 1019.9 arrival,  -132.5

Every circuit of the switch check reads a decode of the context's state (the
flag must be held in ARMED alone), and the decodes that the mappings read had
0.6 to 22.8 ps of setup through them in release 2.2, because they start the
contexts' paths into the lookup's map clock gates and the threshold recovery
took those paths to its margin. R83 and R84 kept 20 ps on a tapped net, and
no decode within reach of a group with free cells passes. Each attempt
addressed the cause that the one before it showed, and R82 closed the first
two (slew at the spare inputs, the load on the reset's root). The last cause,
the decodes' own paths, cannot be met by routing and spare buffers, since no
cell may be sized. By the plan, the switch check is a functional ECO on release 2.2's
database, as ECO 1 was (review finding V-6). That ECO is not done.

The detailed router re-routed 71 to 115 nets a layer for the 56 to 58 nets
that each mapping touched (R82).

Power of releases 2.1 and 2.2 by part (R85)
-------------------------------------------

``make respin-power`` ran sign-off's power check on the moves window and on
the workload's steady window for releases 2.1 and 2.2 (about 30 minutes each
on 4 threads beside other runs), with the workload figures of R66 and R73:

.. list-table::
   :header-rows: 1

   * - mW at TT
     - 2.1
     - 2.2
   * - Workload
     - 76.91
     - 76.26
   * - Steady window, full load
     - 118.03
     - 116.96
   * - Moves window
     - 128.30
     - 126.83
   * - Clock tree (workload, steady, moves)
     - 5.08, 6.71, 9.83
     - 4.32, 5.31, 7.55
   * - Clock gates (same)
     - 0.84, 1.21, 1.53
     - 1.08, 1.73, 2.53

The full split is in the note of release 2.2, section Power by part.

What was not run
----------------

- No layout of release 2.3, so no sign-off, views, own checks, release pair,
  power or integration figures of it.
- The functional ECO that the plan gives as the fallback.
- The mutant survivor of the MISMATCHES form that holds in ARMED alone is
  argued unreachable in the bench notes, on the scratch copy with the hold
  only.
