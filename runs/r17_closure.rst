R17: the closed block from a clean checkout
===========================================

R17 ran ``make signoff THREADS=8`` in a fresh clone of commit 3e18432, with an
empty ``build/`` and an empty home folder. It synthesized the RTL, built the
layout on the 5:1 die with hold repaired per corner, wrote the hand-off views,
ran the whole sign-off and then the project's own checks, in 24 minutes 37
seconds of wall time. A CI run on the same machine shared the cores for its
first four minutes.

.. code-block:: text

   PASS  goals        13 of 13 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS defrag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   16 passed, 0 failed
   the scan simulation refused the broken chain 7, as it should
   5 passed, 0 failed
   the unknown check refused the register without reset, as it should
   all targets met
   every target failed on its bad input, as it should
   LEF and DEF agree on all 1320 pins and on the outline
   check-pins refused the edited abstract, as it should
   VIEWS SDC PASS func SS
   VIEWS SDC PASS func FF
   VIEWS SDC PASS shift SS
   VIEWS SDC PASS shift FF
   views-check refused the moved delay of dm_data[0], as it should
   model-check refused the slower arc of fab_data[0], as it should

The routed DEF and netlist have the same checksums as R16's, so every figure
of R16 holds for R17, and the record check found all 21 figures of
``runs/signoff.csv`` within 2%. ``make model-check`` is not among the own
checks, because it fails on the ``hresp`` arcs of the good model (see the
integration notes), and was not run in R17.
