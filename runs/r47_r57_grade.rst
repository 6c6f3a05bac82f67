R47 to R57: the 1.2 GHz grade
=============================

The grade is release 1.2's function built again from synthesis at an 833 ps
core period, on the same die and pins (``make grade``, build folder
``build/g1200``, experiments in ``build/g1200x`` and ``build/g1200y``). The
figures are the layout tool's at SS unless a line names sign-off or the
target script, which reads sign-off's SS parasitics. Classes are failing
setup endpoints grouped by the unit of the start point and the unit of the
end point (``make grade-classes``).

Baseline (R47)
--------------

Release 1.2's RTL was synthesized at 833 ps and placed on the released
floorplan with release 1.0's settings (pointer copies at +20 ps, all three
thresholds), at commit c1971d4. Synthesis gave 38,790 cells (RVT 90.5%, LVT
5.5%, SLVT 4.0%), 6,167.0 um2 of cells after scan swap and a starting
utilization of 53.53%, under the 6,300 um2 budget.

With ideal clocks, placement met 833 ps at +24.2 ps with no failing endpoint.
With the tree built and before any repair (stage 13), 13 endpoints failed in
five classes::

    class                                    endpoints  worst ps    total ps
    port_dm -> u_ingress                           5     -91.5      -310.8
    u_ingress -> u_pointer                         3     -62.8      -167.1
    u_pointer -> u_egress                          3     -28.0       -66.5
    u_move_ctrl -> u_move_ctrl                     1      -8.3        -8.3
    u_core_port -> u_core_regs                     1      -5.4        -5.4

- ``port_dm -> u_ingress``: ``dm_valid[0]`` into a lane's clock-gate enable
  through the unrepaired input buffer (an HB1xp67 on 50 fF), 380 ps of the
  budget gone before the first gate.
- ``u_ingress -> u_pointer``: ``u_ingress.valid_q[0]`` to
  ``u_pointer.jump_event_q``, 21 stages: the reference-lane select of valid
  and phase, the newest-phase select, the 13-bit lead differences and the
  window bounds of the slip decision.
- ``u_pointer -> u_egress``: a pointer copy to ``u_egress.read_position_q``
  through 10 stages.
- ``u_move_ctrl -> u_move_ctrl``: ``pick_old_slot_q[5]`` to
  ``engine_base_q[1]``, 15 stages. The window check into the contexts'
  next state, release 1.1's limiter, did not fail.
- ``u_core_port -> u_core_regs``: a command address decode into the read
  data register, 14 stages.

The repair stage (resizing, buffering and flavour choice) then closed every
one of them: +31.2 ps at SS with no failing endpoint, 46,613 cells, SLVT
8.1%, LVT 13.9%. The ``tclk`` insertion at the clock-tree stage was 349.5 ps
on placed wires. Since cells bought the time back at placement, no RTL
change was made, and the grade's sources are release 1.2's patched copy as
it is.

First routed run (R48)
----------------------

The pointer entry was derived again from 0 ps (review finding G-1). At 0 the
schedule stage stopped: the east copy is fed from a leaf that already
arrives after the nominal mean, and its driver left it 12 ps late. +10 ps is
the least offset that each copy's driver reaches, and R48 was routed with it.

The flow ended at +39.3 ps setup and +18.3 ps hold at FF. Sign-off gave
+50.6 ps setup, +18.2 ps hold at FF and +41.3 ps at SS, 0 DRC markers and a
passing bench at 0.833 ns (614.8 Gb/s), and failed ``frozen``::

    FAIL  frozen       3 of 4 items passed, 94 s
            fail pins: 421 changes: core_rst_n (was M4 0.0 47.136 0.084 47.16, is M4 0.0 45.12 0.084 45.144), ...

The pin stage places pins by the netlist's connections, so a new netlist
moves them within their regions. The grade now places every signal pin from
a table of release 1.2's routed DEF (``grade/pins.tsv``, made by ``make
grade-pins``). SLVT was 10.4% and LVT 11.2% of cells, and sign-off's
leakage at TT, SRAMs included, was 2.163 mW.

Thresholds (R49)
----------------

Synthesis was restricted to RVT and LVT, and setup repair runs first without
SLVT; only the paths that still miss may then take it. With the pin table,
sign-off passed ``frozen``. Setup fell to +23.6 ps in sign-off (from +50.6),
SLVT to 2.0% and LVT to 15.3%, and the cells' leakage at SS was 0.456 mW.
Sign-off failed ``electrical``::

    fail slew/func/SS: 7 pins over; worst _40545_/A 0.367 ns (at most 0.32), _41415_/A 0.367 ns (at most 0.32)

The net is the inverse of ``test_mode``, an INVx1 on 22 fF that reaches the
core clock mux relay and logic 70 um away. Case analysis holds
``test_mode``, so the timer gives the net no slew and design repair never
saw it, while sign-off judges every pin.

Test nets (R50 to R53)
----------------------

- R50 freed ``test_mode`` and ``scan_en`` from case analysis for one more
  design repair in the repair stage. The same 7 pins stayed at 369 ps: the
  estimate had given the net no wire while it was constant.
- R51 added a 30% slew margin to that pass. R52, its sign-off, still failed
  ``electrical`` on 8 pins: the inverse of ``test_mode`` at 357 ps, and
  ``hold_3832/Y`` at 511 ps, a hold buffer (HB1xp67) placed in the fast
  hold pass that drives 103 um to a buffer's ``wen_in``. R52 was stopped
  and recorded nothing.
- R53 estimates the freed nets' wires before that repair, and the slow hold
  pass repairs slew on the extracted wires with the test ports freed, then
  hold again. The inverse of ``test_mode`` became an INVx5, and the flow's
  own check found no slew over its limit at SS. Sign-off passed every check
  but ``record``, for which nothing had been recorded yet.

Release layout (R54, R55)
-------------------------

R54 is ``make grade`` at commit c3e0c97 in ``build/g1200``. Its
routed DEF equals R53's (MD5 faaddca1803f47255c287ad5c11d0ec8). R55, ``signoff
run signoff/defrag_1200.toml --record`` on it, ended::

    PASS  frozen       4 of 4 items passed, 92 s
    PASS  electrical   13 of 13 items passed, 146 s
    PASS  slack        42 of 42 items passed, 147 s
    PASS  clocks       13 of 13 items passed, 927 s
    PASS  mutants      2 of 2 items passed, 966 s
    SIGNOFF PASS defrag_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 973 s on 8 threads. The classes of the release run were 34 endpoints in
eight classes with the tree built and before repair (worst -97.7 ps on
``port_dm -> u_ingress``, then 15 endpoints of ``u_lookup -> u_lookup`` at
-55.7 ps), none after the repair stage and none routed.

The worst setup path at SS in sign-off (+25.4 ps) is an input:
``dm_data[143]`` arrives 380 ps after the reference arrival (300.6 ps), goes
through its input buffer (HB1xp67, 34 ps) and five hold buffers (three
HB3xp67 and two HB1xp67, 316 ps) to ``u_ingress.g_lane[1].data_low_q[15]``,
clocked at 305.2 ps. The hold buffers come from the fast hold pass: the
demapper's minimum input delay is 0 and the capture register sits late in
its tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold FF, SS
     - SLVT, LVT of cells
     - Leakage
     - Hold buffers
     - ``tclk`` insertion
     - Start utilization
   * - R47
     - +31.2 (placed)
     - +11.0 (placed)
     - 8.1%, 13.9%
     - not measured
     - 2.01%
     - 349.5 (tree stage)
     - 53.53%
   * - R48
     - +50.6 (sign-off)
     - +18.2, +41.3
     - 10.4%, 11.2%
     - 2.163 mW (TT, with SRAMs)
     - 3.72%
     - 307.2 flow, 341.7 targets
     - 53.53%
   * - R49
     - +23.6 (sign-off)
     - +15.0, +44.8
     - 2.0%, 15.3%
     - 0.456 mW cells at SS; 2.129 mW TT
     - 3.87%
     - 313.2 flow
     - 53.71%
   * - R54 (R55)
     - +25.4 (sign-off)
     - +15.0, +38.5
     - 2.0%, 15.3%
     - 0.460 mW cells at SS; 2.129 mW TT
     - 3.87%
     - 351.0 tree stage, 311.3 flow, 346.4 targets
     - 53.71%

What the grade costs against R48's three flavours is 25 ps of setup slack;
SLVT fell from 10.4% to 2.0% of cells.

Own checks (R55)
----------------

``make grade-own-checks`` on R54's layout: the scan shift simulation (16
chains pass, the broken chain 7 refused), the four-state check (5 outputs
pass, the register without reset refused), the floorplan and scan check (the
rotated macro refused), the target script in both modes (13 targets met, all
13 refused under stricter limits), the pin check (LEF against DEF, and the
pin table of ``doc/pins.rst`` unchanged), the plain constraints in both modes
at both corners (and the moved input refused) and the model check's case
pass. The model check itself fails in the functional mode:

    func  SS  ahb_outputs setup   hrdata[1]         492.31    491.86   -0.45     -9.36 hrdata[16]     FAIL
    func  FF  ahb_outputs setup   hrdata[4]         744.75    740.40   -4.35     -4.52 hrdata[5]      FAIL

The model's late arcs of all 32 ``hrdata`` outputs are 9.2 to 9.4 ps later
than the flat block at SS. The error is on the safe side, the outputs have
492 ps of slack, and the cause was not found. It stands in the pending list.

Release (R56, R57)
------------------

Release 2.0 is commit 3e12110. ``signoff run signoff/defrag_1200.toml
--release`` on it (R56) ended::

    PASS  frozen       4 of 4 items passed
    PASS  mutants      2 of 2 items passed, 1389 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS defrag_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 1,396 s on 6 threads, beside R57. ``make signoff THREADS=8`` in a clean
clone of 3e12110 with an empty home folder (R57) printed the routed DEF
MD5s::

    e20bae193477a96a7dac9216889d6342  build/pnr/final/defrag.def
    31fa194b987f5e14227581ec568876b7  build/eco1/pnr/final/defrag.def
    9cba70dca755ad84ba1a3e6cdb8e217b  build/eco2/pnr/final/defrag.def
    faaddca1803f47255c287ad5c11d0ec8  build/g1200/pnr/final/defrag.def

with SIGNOFF PASS for each (28, 29, 29 and 29 checks; the lock check does not
apply in a clone without the lock folder). Every own check passed on every
release, each case refused its bad input, and the grade's model check failed
as listed, so make ended with exit 2 after 5,936 s (99 minutes). The CI run
of ``.ci/run`` on a clean clone of 3e12110 with an empty home passed in
1,023 s, on the same machine while R57 ran, and on d0b5207 (documents only
since 3e12110) in 697 s with the machine to itself.

What was not done
-----------------

- No RTL restructuring was tried, because no class was left after the repair
  stage. The grade's RTL is release 1.2's, so no proof between the two was
  needed beyond their sources being the same files.
- The schedule was not tuned beyond the pointer entry. The target script
  reads the write and read clock groups 5.7 and 9.7 ps early against their
  entries, within the 15 ps tolerance.
- ``tclk`` insertion, measured with sign-off's parasitics, leaves 3.6 ps to
  the limit, with the latest ``core_clk`` sink at 327.7 ps. The clock-tree
  stage reads it at 351.0 ps on placed wires, over the limit, and the flow's
  extraction 35 ps earlier than sign-off's after routing, so the stage's
  figure is a warning and the target script's is the judge.
