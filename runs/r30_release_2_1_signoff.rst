=====================================
R30 Release 2.1 Sign-Off
=====================================

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of
commit d2c25d5 with an empty build folder. Its first invocation
(``SIGNOFF_JOBS=14``) built both levels at 150 MHz, the spare stages and the
views in 18 minutes and signed off ``tmu_pipe_150``, but the sign-off of
``pegasus_tmu_150`` stopped at its fault check: each fault run copies the
project, build folder included, and the copies filled the disk
([Errno 28], 14 of 19 fault runs). The run was stopped, earlier builds were
removed from the disk, and ``make signoff`` was run again in the same clone
(``SIGNOFF_JOBS=12``), with nothing to rebuild. That invocation signed off
the four configurations and ran every own check in 100 minutes 32 seconds on 15
cores, and ended with exit 2 on one bad case (section 2). Its layouts equal
those of the working build 14 of R29.

1 Sign-Off
==========

The verdicts of the four configurations are below, with the top's main
checks.

.. code-block:: text

   SIGNOFF PASS tmu_pipe_150: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  rtl          7 of 7 items passed, 521 s             (pegasus_tmu_150)
           note: not a full proof: 105 of 26408 compare points rest on 20000 random
                 cycles (u_span_setup.stage_high[0][10], ...)
   PASS  lvs          10 of 10 items passed, 578 s
   PASS  drc          3 of 3 items passed, 1205 s
   PASS  goals        8 of 8 items passed, 0 s
           note: placed_cells = 44327, with no bound
           note: cells_added = 1053, with no bound
           note: nets_rerouted = 749, with no bound
   PASS  faults       19 of 19 items passed, 324 s
   SIGNOFF PASS pegasus_tmu_150: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS tmu_pipe: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pegasus_tmu: 32 passed; not applicable: rebuilt, record

The figures of both levels at both grades are listed below.

=================================  ==============  ==============  ==============  ==============
Figure                             Pipe, 150 MHz   Top, 150 MHz    Pipe, 137 MHz   Top, 137 MHz
=================================  ==============  ==============  ==============  ==============
setup, worst over modes, corners   +0.113 ns       +0.197 ns       +0.745 ns       +0.449 ns
setup, func, slow                  +0.113 ns       +0.197 ns       +0.745 ns       +0.449 ns
hold, worst over modes, corners    +0.099 ns       +0.083 ns       +0.099 ns       +0.083 ns
worst setup in the mode shift      +33.366 ns      +1.807 ns       +33.366 ns      +2.439 ns
power in the workload              16.621 mW       110.082 mW      15.193 mW       100.650 mW
leakage                            5.26 uW         11.02 uW        5.26 uW         11.02 uW
static IR drop                     0.050%          0.080%          0.045%          0.073%
=================================  ==============  ==============  ==============  ==============

The pipe holds 22,273 placed cells and the top 44,327, with 455 and 1,053
spare cells; the top synthesized to 35,862 cells and the pipe to 18,867.
Hold is at least +0.083 ns in every mode and corner at both levels, above
the release's goal of +0.02 ns; the worst hold of each level is at the fast
corner, equal in func and shift.

``signoff run --release`` was then run on the four configurations of this
build, one at a time, each into a folder of its own: ``tmu_pipe_150``
SIGNOFF PASS (31 passed, 292 s), ``pegasus_tmu_150`` SIGNOFF PASS (33,
1,047 s), ``tmu_pipe`` SIGNOFF PASS (31, 261 s) and ``pegasus_tmu`` SIGNOFF
PASS (33, 971 s), each with its record check passing.

2 Own Checks
============

Every own check passed, and every bad case failed for its own reason but
``check-spare-distance-second-bad``. That case drops the spares of a stretch
of the top's west spine but one group, and must fail on the second group
alone; its stretch, 300 um of release 2.0's layout, also left cells of this
layout without a nearest spare (252.2 um for ``sg13g2_a21oi_1``), so it
stopped as testing nothing. The stretch was cut to 200 um (commit 4c3562a)
and the case was run again from a clone of that commit in this build
folder, where it failed on the second group alone; make rebuilt the stages
there from the clone's newer files, in 12 minutes, to final DEFs equal to
this build's. Some lines of the logs are below.

.. code-block:: text

   fold-equiv-tmu_pipe: equivalent, 1275 compare points ... 0 differences
   fold-equiv-pegasus_tmu: equivalent, 1947 compare points ... 0 differences
   fold-equiv-bad: the wrong reference failed with exit 1, as it must
   compare_lef: PASS: 550 pins with 718 shapes and 7 obstruction shapes equal,
                antenna figures not compared                    (check-pins-1.4)
   check-pin-places: the committed table equals the one written from release 1.4's abstract
   flat_timing: func/slow    setup WNS    0.113 ns              (150 MHz)
   flat_timing: func/slow    setup WNS    0.472 ns              (137 MHz)
   flat_timing: func/fast    hold  WNS    0.083 ns              (both)
   scan_shift: PASS, 20 chains, 17875 scan flops
   scan_shift: 442 spare flops outside the chains
   XPROP PASS pegasus_tmu: 2111 samples, no unknown control output
   check_floorplan: pegasus_tmu PASS                             (placed and shipped)
   check_floorplan: ok   dispatch: u_pipe0 252 registers for 252 pins, median 34.4 um,
                         worst 136.8 um                         (u_pipe1 to u_pipe3: 111.3,
                                                                 118.6, 98.5 um)
   check-floorplan-spine-bad: the check failed on pipe 3's registers and on span setup
   PASS crossing: none of 42285 signal nets joins the spines but through a channel repeater
   PASS slew: worst pin at 72.6% of its limit
   PASS capacitance: worst pin at 75.1% of its limit
   check-spine-nets-bad: the bypassed repeater failed, as it must
   spare_distance: PASS                                         (pipe: 236.3 um, top: 239.3 um)
   check-spare-distance-second-bad: the copy fails on the nearest spare too, so it tests nothing
   check-spare-distance-second-bad: the top with one group along a stretch failed on the
                                    second group, as it must    (run again, 200 um stretch)
   check_views_top_liberty: func/slow_1p08V_125C: scan_inputs hold 20 ports ... largest view
                            excess +0.0038 ns (scan_in[0])  ok  (both grades)
   check_views_top_liberty: func/slow_1p08V_125C: axi_inputs hold 69 ports ... largest view
                            excess +0.0060 ns (axi_rdata[13])  ok
   check-views-bad: every bad view failed for its own reason, as it must
   channel-tracks-bad: the DEF without Metal3 tracks and the DEF without pipes failed, as they must

3 Pictures
==========

.. image:: ../doc/images/pegasus_tmu_routed_2_1.png
   :alt: Routed top of release 2.1
   :width: 285

.. image:: ../doc/images/spare_cells_top_2_1.png
   :alt: Spare groups of release 2.1's top
   :width: 285

The routed top (``make picture-spare``) and the top's spare groups drawn
over the standing cells (``make picture-spare-cells``), drawn from the
working build, whose final DEFs equal this build's.
