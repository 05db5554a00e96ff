=====================================
R14 Release Build and Sign-Off
=====================================

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit
6810f14 with an empty build folder. It rebuilt both levels from RTL to GDS
with their hand-off views, ran the sign-off command on the pipe and then on
the top, with the kit's whole DRC deck at both levels, and ran the
project's own checks. It took 2,638 s (44 minutes) on 15 cores and ended
with exit 2, because two own checks failed (below).

The verdicts are below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 566 s
   SIGNOFF PASS tmu_pipe: 28 passed; not applicable: lock, frozen, rebuilt,
                levels, faults, record
   PASS  drc          3 of 3 items passed, 1245 s
           note: black boxes, not checked inside: tmu_pipe (passed in
                 build/signoff/tmu_pipe/report.json)
           note: nothing fails under the pending row
                 pegasus_tmu:drc:rule/metal1_pin_Offgrid in signoff 1.6d:
                 remove the row if its fault is mended
   SIGNOFF PASS pegasus_tmu: 29 passed; not applicable: lock, frozen,
                rebuilt, faults, record

The lock check reads the locked limits beside the project's own folder,
which a clone elsewhere lacks, so it is not applicable there; in the
project's own checkout it passes. The record check does not apply to a run
that records: ``runs/signoff.csv`` holds this run's figures.

The main figures are listed below.

=====================================  ============  ============
Figure                                 tmu_pipe      pegasus_tmu
=====================================  ============  ============
synthesized cells                      18,736        36,997
placed cells                           21,316        53,173
setup slack, ns                        +0.910        +0.026
hold slack, ns                         +0.036        +0.108
static IR drop                         0.06%         0.067%
power in the workload, mW              15.4          103.1
line and branch coverage               99.4%, 97.0%  99.6%, 98.9%
mutants caught, all and control        96.7%, 100%   100%, 85%
DRC markers, whole deck                0             0
=====================================  ============  ============

The project's own checks are listed below.

==================================  ==============================================================
Check                               Result in this run
==================================  ==============================================================
four-state reset check              both levels PASS (pipe 1,280 samples, top 2,111)
TopMetal2 spacing (TM2.bR)          PASS, no line over 5 um wide
flat timing                         FAIL on the four pipes' tie without a load (4 unannotated
                                    drivers); setup +0.001 ns, hold +0.043 ns in every mode
                                    and corner otherwise
approved cells                      PASS on both levels' final netlists, views and GDS
scan shift                          PASS, pipe 4 chains of 2,382 flops, top 20 chains of 17,845
floorplan check                     PASS at both levels
bench checks on internals           PASS, 9 runs at each level; the bad merge failed
spine nets                          PASS: no net joins the spines without a repeater, slew
                                    66.1% and load 79.3% of the limits; a bypassed repeater
                                    failed
view checks                         FAIL, as the pending list states; every bad view failed
approved-cell report                written, final check PASS
==================================  ==============================================================

Flat timing failed on one tie cell in each pipe that scan stitching left
without a load: it drives no wire, so the pipe's SPEF has nothing for it.
The check was changed to list drivers without a load and to fail on any
unannotated driver that has one; run again on the same build it passed in
every mode and corner with the same slacks. The tie stays in the pipe, four
cells in all, because removing it changes the pipe's views and with them
the top's synthesis and placement, which then missed setup (R13).

After this run the drc row of the pending list was removed, since the
top's whole deck passed with the pipe as a black box (R12), and with it
the grid check that had stood in for it. The view checks stay pending with
this run's figures.

Not checked: density at either level, equivalence in the mode shift, and
any capture pattern beyond the shift simulation.
