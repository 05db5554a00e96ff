=====================================
R21 Release 1.3, First Clean Build
=====================================

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit
da258da with an empty build folder. It rebuilt the pipe, release 1.1's top
and the release 1.2 ECO, ran both spare stages, signed off the pipe and the
top with spare cells and ran every own check, in 61 minutes on 15 cores.
Both spare stages' final DEFs equal R20's, less their header lines, so the
figures of R20 (its section 3) stand for this build.

1 Sign-Off
==========

Both levels gave SIGNOFF PASS, with the frozen checks and the stages' goals
passing.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 58 s
           note: clock_tree: frozen.except allows 66 changes
           note: netlist: frozen.except allows 286 changes
   PASS  drc          3 of 3 items passed, 580 s
   PASS  goals        10 of 10 items passed, 0 s
           note: nets_rerouted = 164, with no bound
   SIGNOFF PASS tmu_pipe_spare: 30 passed; not applicable: rebuilt, levels,
                faults, record
   PASS  frozen       8 of 8 items passed, 246 s
           note: clock_tree: frozen.except allows 126 changes
           note: netlist: frozen.except allows 586 changes
   PASS  drc          3 of 3 items passed, 1349 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
           note: nets_rerouted = 446, with no bound
   SIGNOFF PASS pegasus_tmu_spare: 32 passed; not applicable: rebuilt, record

2 Own Checks
============

``make signoff`` ended with exit 2 on one own check, ``check-eco-lef``:

.. code-block:: text

   compare_lef: FAIL: pin scan_in[0] differs
   ...
   signoff: check-eco-lef failed

That check belongs to release 1.2. It holds release 1.2's ECO'd top to
release 1.1's abstract, but it read the abstract of the level that ships,
which release 1.3 changes at the 20 scan inputs on purpose. It now reads
release 1.2's own views again (commit 9dbe125), and passes on this build,
with its bad case failing as before. Every other own check passed, among
them:

.. code-block:: text

   check_views_top_liberty: func/slow_1p08V_125C: PASS   (and every mode and corner)
   compare_lef: PASS: 307 pins with 347 shapes and 6 obstruction shapes equal,
                antenna figures changed at 0 pins as named and nowhere else
   compare_lef: PASS: 550 pins with 718 shapes and 7 obstruction shapes equal,
                antenna figures changed at 20 pins as named and nowhere else
   spare_distance: PASS                                  (both levels)
   scan_shift: PASS, 20 chains, 17874 scan flops
   flat_timing: func/slow: PASS                          (and every mode and corner)
   macro-antenna: handoff: 0 nets with the LEF, 394 with its gate areas a thousandth
   check-views-bad: every bad view failed for its own reason, as it must

The release runs were left to R22, a fresh clone of the commit with the
mended check.
