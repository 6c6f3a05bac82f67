R8 and R9: the whole build from a clean checkout
================================================

R8 ran ``make signoff THREADS=8`` in a fresh clone of commit 22e7e71, with an
empty ``build/`` and an empty home folder. It synthesized the RTL, built the
layout to GDS and the hand-off views, ran the whole sign-off and then the
project's own checks, in 22 minutes 21 seconds of wall time.

.. code-block:: text

   PASS  record  20 of 20 items passed
   SIGNOFF PASS defrag: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   16 passed, 0 failed
   the scan simulation refused the broken chain 7, as it should
   5 passed, 0 failed
   the unknown check refused the register without reset, as it should
   all targets met
   every target failed on its bad input, as it should

The routed DEF has the same checksum as R7's, so every figure of R7 holds for
R8, and the record check found all 20 figures of ``runs/signoff.csv`` within
2%. The bench of R8 includes the judged context result (commit fa90a24).

R9 repeated the same command on commit de3d243, whose sign-off configuration
also holds the frozen outline as goals on die and core width and height. It
ended SIGNOFF PASS with 29 checks passed (goals 9 of 9, record 20 of 20), the
own checks passed, and the routed DEF again had R7's checksum. It took 24
minutes 34 seconds.

