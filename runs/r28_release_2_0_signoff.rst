=====================================
R28 Release 2.0 Sign-Off
=====================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` was run from a fresh
clone of commit ea83128 with an empty build folder. It built both levels at
150 MHz, the spare stages and the views, signed off the pipe and the top at
150 MHz and then at 137 MHz on the same layouts, and ran every own check,
in 104 minutes 35 seconds on 15 cores. It ended with exit 2 on the one own check that
stands in the pending list, the spine-net check's margin. The layouts equal
those of the working build 10 of R26.

1 Sign-Off
==========

The verdicts of the four configurations are below, with the top's main
checks.

.. code-block:: text

   SIGNOFF PASS tmu_pipe_150: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  antenna      1 of 1 items passed, 83 s               (pegasus_tmu_150)
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  frozen       8 of 8 items passed, 286 s
   PASS  rtl          7 of 7 items passed, 577 s
           note: not a full proof: 100 of 26408 compare points rest on 20000 random
                 cycles (u_span_setup.stage_high[0][10], ...)
   PASS  lvs          10 of 10 items passed, 658 s
   PASS  drc          3 of 3 items passed, 1201 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
           note: placed_cells = 47582, with no bound
           note: cells_added = 1079, with no bound
           note: nets_rerouted = 864, with no bound
   PASS  faults       19 of 19 items passed, 323 s
   SIGNOFF PASS pegasus_tmu_150: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS tmu_pipe: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pegasus_tmu: 32 passed; not applicable: rebuilt, record

The figures of both levels at both grades are listed below.

=================================  ==============  ==============  ==============  ==============
Figure                             Pipe, 150 MHz   Top, 150 MHz    Pipe, 137 MHz   Top, 137 MHz
=================================  ==============  ==============  ==============  ==============
setup, worst over modes, corners   +0.100 ns       +0.212 ns       +0.732 ns       +0.714 ns
setup, func, slow                  +0.100 ns       +0.212 ns       +0.732 ns       +0.714 ns
hold, worst over modes, corners    +0.017 ns       +0.007 ns       +0.017 ns       +0.007 ns
worst setup in the mode shift      +33.353 ns      +1.461 ns       +33.353 ns      +2.093 ns
power in the workload              16.570 mW       112.069 mW      15.147 mW       102.473 mW
leakage                            5.22 uW         11.67 uW        5.23 uW         11.67 uW
static IR drop                     0.062%          0.108%          0.057%          0.101%
=================================  ==============  ==============  ==============  ==============

The pipe holds 22,093 placed cells and the top 47,582, with 442 and
1,079 spare cells; the top synthesized to 34,768 cells and the pipe to
18,867.

2 Own Checks
============

Every own check passed but ``check-spine-nets`` and ``check-views``, which
stand in ``signoff/pending``, and every bad case failed for its own reason
but ``check-spine-nets-bad`` and ``check-views-bad``: the first bypassed a
channel repeater whose input and output lay on one side, so the crossing
rule had nothing to find, and the second failed because the view check
then compared the sign-off SDC's reset bounds as text, with the grade's
variables in them. Both were mended after this run (the bypass picks a
repeater between the spines, the check reads the grade's values, and the
bad case accepts whichever check arc the copied view names first at
``core_rst_n``, a hold arc here), and ``check-views``,
``check-views-bad`` and ``check-spine-nets-bad`` were run again on this
build from commit 47f1bc7 and the next, with the results below; the
layouts did not change. ``check-views`` then failed only on the top's scan
inputs, which stands in the pending list. Some lines of the logs are
below.

.. code-block:: text

   fold-equiv-tmu_pipe: equivalent, 1275 compare points ... 0 differences
   fold-equiv-pegasus_tmu: equivalent, 1947 compare points ... 0 differences
   fold-equiv-bad: the wrong reference failed with exit 1, as it must
   compare_lef: PASS: 550 pins with 718 shapes and 7 obstruction shapes equal,
                antenna figures not compared                    (check-pins-1.4)
   flat-timing: every mode and corner passed at 150 137 MHz
   flat_timing: func/slow    setup WNS    0.100 ns              (150 MHz)
   flat_timing: func/slow    setup WNS    0.675 ns              (137 MHz)
   flat_timing: func/fast    hold  WNS    0.017 ns              (both)
   scan_shift: PASS, 20 chains, 17875 scan flops
   scan_shift: 438 spare flops outside the chains
   spare_distance: PASS                                         (pipe: 236.8 um, top: 243.9 um)
   check-spare-distance-second-bad: the top with one group along a stretch failed
                                    on the second group, as it must
   XPROP PASS pegasus_tmu: 2111 samples, no unknown control output
   PASS crossing: none of 45357 signal nets joins the spines but through a channel repeater
   FAIL slew: worst pin at 86.0% of its limit, over 80%         (pending)
   FAIL capacitance: worst pin at 81.1% of its limit, over 80%  (pending)
   check-spine-nets-bad: the bypassed repeater failed, as it must             (run again)
   check_views_top_liberty: FAIL: func/slow_1p08V_125C: scan_inputs hold: at scan_in[8]
                            the view is 0.0999 ns above the sign-off          (pending, both grades)
   check_views_top_liberty: func/slow_1p08V_125C: resets bound core_rst_n no arc in the
                            view, hand-off SDC as sign-off (2 lines), sign-off slack 3.4775 ns
   check-views-bad: every bad view failed for its own reason, as it must      (run again)

3 Pictures
==========

.. image:: ../doc/images/pegasus_tmu_routed_2_0.png
   :alt: Routed top of release 2.0
   :width: 285

.. image:: ../doc/images/spare_cells_top_2_0.png
   :alt: Spare groups of release 2.0's top
   :width: 285

The routed top (``make picture-spare``) and the top's spare groups drawn
over the standing cells (``make picture-spare-cells``), from this build.
