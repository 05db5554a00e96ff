=====================================
R17 Release 1.1 Sign-Off
=====================================

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit
b59843b with an empty build folder. It rebuilt both levels from RTL to GDS
with their hand-off views, ran the sign-off command on the pipe and then on
the top, with the kit's whole DRC deck at both levels, and ran the
project's own checks. It took 45 minutes on 15 cores and ended with exit 0.
The top's layout equalled that of R16n cell for cell (43,945 placed cells,
final flow setup +0.112 ns), so the flow repeats exactly from the committed
files.

The verdicts are below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 592 s
   SIGNOFF PASS tmu_pipe: 29 passed; not applicable: frozen, rebuilt, levels,
                faults, record
   PASS  drc          3 of 3 items passed, 1225 s
           note: black boxes, not checked inside: tmu_pipe (passed in
                 build/signoff/tmu_pipe/report.json)
           note: density was not checked
   SIGNOFF PASS pegasus_tmu: 30 passed; not applicable: frozen, rebuilt,
                faults, record

The record check does not apply to a run that records: ``runs/signoff.csv``
holds this run's figures. The main figures are listed below against the
release run R14.

=====================================  ==============  ==============  ==============  ==============
Figure                                 tmu_pipe R14    tmu_pipe R17    pegasus_tmu     pegasus_tmu
                                                                       R14             R17
=====================================  ==============  ==============  ==============  ==============
synthesized cells                      18,736          18,736          36,997          33,934
placed cells                           21,316          21,485          53,173          43,945
setup slack, ns                        +0.910          +0.574          +0.026          +0.219
hold slack, ns                         +0.036          +0.080          +0.108          +0.107
static IR drop                         0.06%           0.056%          0.067%          0.070%
power in the workload, mW              15.39           15.17           103.11          102.40
line and branch coverage               99.4%, 97.0%    99.4%, 97.0%    99.6%, 98.9%    99.6%, 98.9%
mutants caught, all and control        96.7%, 100%     96.7%, 100%     100%, 85%       100%, 85%
DRC markers, whole deck                0               0               0               0
=====================================  ==============  ==============  ==============  ==============

The project's own checks are listed below.

==================================  ==============================================================
Check                               Result in this run
==================================  ==============================================================
two-path add proof                  PASS; the moved near-path bound fails, as it must
pipe pin antenna values             PASS, 0 nets in violation over the hand-off LEF and 393 with
                                    its gate areas a thousandth; a LEF without antenna values
                                    fails, as it must
four-state reset check              PASS at both levels
TopMetal2 spacing (TM2.bR)          PASS
flat timing                         PASS in every mode and corner, setup +0.218 ns and hold
                                    +0.080 ns worst
approved cells                      PASS on both levels' final netlists, views and GDS
scan shift                          PASS, pipe 4 chains of 2,382 flops, top 20 chains of 17,845
floorplan                           PASS at both levels
bench checks on internals           PASS, 9 runs at each level; the bad merge fails
spine nets                          PASS, no net joins the spines but through a channel repeater,
                                    worst slew 70.6% and capacitance 75.6% of the limits
view checks                         PASS, both LEFs and every mode and corner of both levels;
                                    every bad view fails for its own reason
approved-cell report                written, final check PASS
==================================  ==============================================================

``signoff run --release`` was then run on each level of this build and gave
SIGNOFF PASS at both (pipe 30 checks, top 31), each record check passing.

Not checked: density, and metal fill is not inserted. The mode shift is not
covered by equivalence.
