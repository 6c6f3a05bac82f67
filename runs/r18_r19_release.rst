R18 and R19: release 1.0
========================

Release 1.0 is commit eedabc9. Its layout is that of
R16, so the figures of the README and the integration notes hold for it.

R18 ran ``signoff run signoff/defrag.toml --release`` on the layout built
from eedabc9, whose routed DEF has R16's checksum. The release bars allow
nothing open, and the pending list is empty. It ended SIGNOFF PASS in 19
minutes 51 seconds.

.. code-block:: text

   PASS  goals        13 of 13 items passed
   PASS  record       21 of 21 items passed
   figures: ... setup_slack_ns=0.037333 hold_slack_ns=0.017214 ... die_aspect=5
   SIGNOFF PASS defrag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

R19 ran ``make signoff THREADS=8`` in a fresh clone of eedabc9, with an empty
``build/`` and an empty home folder, beside R18 on the same machine. It
rebuilt the block to GDS and the views, ended SIGNOFF PASS with 29 checks
passed, and every own check passed, in 23 minutes 48 seconds. The routed DEF
again has R16's checksum.

.. code-block:: text

   SIGNOFF PASS defrag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   16 passed, 0 failed
   the scan simulation refused the broken chain 7, as it should
   5 passed, 0 failed
   the unknown check refused the register without reset, as it should
   all targets met
   all targets met
   every target failed on its bad input, as it should
   LEF and DEF agree on all 1320 pins and on the outline
   doc/pins.rst is up to date with build/pnr/views/defrag.lef
   VIEWS SDC PASS func SS
   VIEWS SDC PASS func FF
   VIEWS SDC PASS shift SS
   VIEWS SDC PASS shift FF
   model-check refused the slower arc of fab_data[0], as it should

Not run in either: ``make model-check`` on the good model, which fails on
the ``hresp`` arcs as the integration notes give, and ``make
compare-extraction``, which last ran on R11.

What sign-off left out
----------------------

R18's report has SIGNOFF PASS with every check passed or not applicable and
none left unrun. Its notes give what each check left out or estimated:

- RTL proof: 8,117 of 8,120 registers' next states were proved equal to the
  RTL. ``u_move_ctrl.g_context[0].state_q[0]``,
  ``u_move_ctrl.g_context[0].state_q[2]`` and
  ``u_move_ctrl.g_context[1].state_q[0]`` were left undecided and rest on 64
  random runs of 20,000 cycles with no difference, so it is not a full proof.
- RTL proof and equivalence: compared with ``scan_en`` and ``test_mode`` at 0
  only, and the 16 scan outputs were not compared.
- DRC: clean on the 36 windows checked, of the die's 180. 22,462 markers in 12
  rules that stock blocks break too were not judged.
- DRC and LVS: the SRAMs are black boxes, taken as their LEF pins.
- LVS: ASAP7 has no LVS deck, so the metal and vias were traced to the cells'
  pins and no device was extracted.
- Antenna: not applicable, since the kit has no antenna rules.
- Power: activity from a simulation without cell delays leaves out glitch
  power. The SRAMs count only their Liberty power plus 3 mW per
  ``fakeregfile_128x64`` and 1 mW per ``fakeram7_64x28``, so power and IR drop
  are estimates.
- IR drop: static, with ideal supplies at the 25 ``VDD`` and 25 ``VSS`` pin
  shapes on M9.
- Slack: paths through the SRAMs are estimates on typical-only timing views.
- Corners: one set of RC rules serves the slow and the fast corner.
- Crossings: the ``shift`` mode was not searched. Inputs timed against a
  clock count as synchronous unless a crossing entry names them, and Gray
  coding, pulse widths and data stability are left to the bench.
- Routing: nets with a non-default rule were held to the LEF's spacing.
- Electrical: fanout is not judged, because neither Liberty nor the
  constraints limit it.
- Constrained: ``core_rst_n`` and ``hresetn`` are timed by ``set_max_delay``
  alone, with no port budget.
- Structure: 13 unread input bits pass as listed in the configuration.
- Mutants: 15 were set aside by rule without a proof and drawn again, and the
  survivor (bit 4 of ``u_host.u_event_sync.sync_second`` inverted) is not
  caught.
- Size: judged against the configuration's 100,000 cells (38,031 logic
  cells).
- Frozen, rebuilt, levels and faults: not applicable, since the configuration
  lists none of them.
