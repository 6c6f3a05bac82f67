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
