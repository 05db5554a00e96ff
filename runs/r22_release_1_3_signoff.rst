=====================================
R22 Release 1.3 Sign-Off
=====================================

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit
a6a397f with an empty build folder, after the mended abstract check of R21.
It rebuilt the pipe, release 1.1's top and the release 1.2 ECO, ran both
spare stages, signed off the pipe and the top with spare cells, ran every
own check and ended with exit 0, in 60 minutes on 15 cores. The figures it
recorded in ``runs/signoff.csv`` equal R20's and R21's (setup +0.572 and
+0.217 ns, power 15.176 and 102.633 mW).

1 Sign-Off
==========

The verdicts and the stages' checks are below.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 72 s
           note: clock_tree: frozen.except allows 66 changes
           note: netlist: frozen.except allows 286 changes
   PASS  drc          3 of 3 items passed, 612 s
   PASS  goals        10 of 10 items passed, 0 s
           note: nets_rerouted = 164, with no bound
   SIGNOFF PASS tmu_pipe_spare: 30 passed; not applicable: rebuilt, levels,
                faults, record
   PASS  frozen       8 of 8 items passed, 201 s
           note: clock_tree: frozen.except allows 126 changes
           note: netlist: frozen.except allows 586 changes
   PASS  drc          3 of 3 items passed, 1184 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
           note: nets_rerouted = 446, with no bound
   PASS  faults       9 of 9 items passed, 232 s
   SIGNOFF PASS pegasus_tmu_spare: 32 passed; not applicable: rebuilt, record

2 Own Checks
============

Every own check of ``make signoff`` passed, and each bad case failed for
its own reason (9 lines "as it must" in the log). Some lines of the log are
below.

.. code-block:: text

   check_views_top_liberty: func/slow_1p08V_125C: PASS   (and every mode and corner)
   check_views_top: func/slow_1p08V_125C: PASS           (and every mode and corner)
   compare_lef: PASS: 550 pins with 718 shapes and 7 obstruction shapes equal,
                antenna figures changed at 0 pins as named and nowhere else   (1.1 to 1.2)
   compare_lef: PASS: 307 pins with 347 shapes and 6 obstruction shapes equal,
                antenna figures changed at 0 pins as named and nowhere else   (pipe)
   compare_lef: PASS: 550 pins with 718 shapes and 7 obstruction shapes equal,
                antenna figures changed at 20 pins as named and nowhere else  (top)
   spare_distance: PASS                                  (both levels)
   scan_shift: PASS, 4 chains, 2382 scan flops
   scan_shift: 44 spare flops outside the chains
   scan_shift: PASS, 20 chains, 17874 scan flops
   scan_shift: 260 spare flops outside the chains
   flat_timing: func/slow: PASS                          (and every mode and corner)
   tm2_spacing: PASS
   macro-antenna: handoff: 0 nets with the LEF, 394 with its gate areas a thousandth
   check_floorplan: tmu_pipe PASS
   check_floorplan: pegasus_tmu PASS
   cell_report: wrote doc/approved_cells.rst, final check PASS

3 Release Runs
==============

``signoff run --release`` was then run on both configurations of this
build, the pipe first.

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tmu_pipe_spare: 31 passed; not applicable: rebuilt, levels,
                faults                                     (256 s)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pegasus_tmu_spare: 33 passed; not applicable: rebuilt
                                                           (906 s)
