=====================================
R32 Release 2.2 Clean Sign-Off
=====================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` was run from a
fresh clone of commit 76af7ce with an empty build folder on 15 cores, after
the first release run R31 had stopped on the fold proof. It built both levels, the spare stages and the views in 14 minutes,
signed off the four configurations in 71 minutes and ran every own check
in 23, the last of them beside the first release runs, and ended with exit
0: every sign-off passed, every own check passed and every bad case failed
for its own reason. Its
final DEFs of both levels and both spare stages are equal to those of R31,
and so are its figures in ``runs/signoff.csv``.

1 Sign-Off
==========

The verdicts of the four configurations are below.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 504 s             (pegasus_tmu_150)
   PASS  drc          3 of 3 items passed, 1101 s
   PASS  faults       22 of 22 items passed, 433 s
   SIGNOFF PASS tmu_pipe_150: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pegasus_tmu_150: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS tmu_pipe: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pegasus_tmu: 32 passed; not applicable: rebuilt, record

The figures of both levels at both grades are those of R31 (its section 2).

``signoff run --release`` was then run on the four configurations, one at
a time, each into a folder of its own, the first three beside the own
checks of ``make signoff``: ``tmu_pipe_150`` SIGNOFF PASS (31 passed, 287
s), ``pegasus_tmu_150`` SIGNOFF PASS (33, 1,054 s), ``tmu_pipe`` SIGNOFF
PASS (31, 250 s) and ``pegasus_tmu`` SIGNOFF PASS (33, 914 s), each with its
record check passing.

2 Own Checks
============

The own checks gave the lines of R31 (its section 2), and the fold proof
now passed with its reference patched. Some lines of the logs are below.

.. code-block:: text

   fold-equiv-tmu_pipe: equivalent, 1275 compare points ... 0 differences, 8 s
   fold-equiv-pegasus_tmu: equivalent, 1947 compare points ... 0 differences, 2 s
   fold-equiv-bad: not-equivalent, ... 1 differences, first at ahb_hrdata[2]
   fold-equiv-bad: the wrong reference failed with exit 1, as it must
   AHB RESET PASS: 385 transfers, 385 accesses
   ahb-reset-bad: the test failed on every bad slave, as it must
   check-spare-distance-second-bad: the top with one group in a stretch of 270 um failed on
                                    the second group, as it must
   compare_lef: PASS: 550 pins with 718 shapes and 7 obstruction shapes equal,
                antenna figures not compared                    (check-pins-1.4)
   check-pins-1.4-bad: the moved pin failed, as it must
   cell_report: wrote doc/approved_cells.rst, final check PASS
