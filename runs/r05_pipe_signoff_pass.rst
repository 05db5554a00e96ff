==============================
R05 Pipe Sign-Off Pass
==============================

The whole sign-off command was run on the routed pipe with ``--record``,
from commit e02fbf4, after the port buffers of R04. It wrote the pipe's rows
of ``runs/signoff.csv``. The verdict and the main lines of its report are
below.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0, test_mode = 0
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 21 pin shapes on TopMetal1
   PASS  mutants      2 of 2 items passed
           note: survivor 16 (all): rtl/tmu_bank.sv:91: '!write' stuck at 1
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 290 of 8315 compare points rest on 20000
                 random cycles
   PASS  drc          3 of 3 items passed
           note: density was not checked
   SIGNOFF PASS tmu_pipe: 29 passed; not applicable: frozen, rebuilt, levels,
                faults, record

The figures that the targets ask for are listed below.

=======================================  ==============
Figure                                   Value
=======================================  ==============
setup slack, slow corner, func           +1.197 ns
hold slack, fast corner                  +0.050 ns
setup slack, slow corner, shift          +33.818 ns
clock latency, slow corner               1.324 ns
clock skew                               0.138 ns
clock slew                               70.6 ps
static IR drop                           0.16% (1.96 mV)
power, workload                          15.10 mW
macro area                               372,722 um2
cells placed                             21,886
pipe latency                             22 cycles
line and branch coverage                 99.4%, 97.0%
mutants caught, all and control          96.7%, 100%
=======================================  ==============

The surviving mutant holds the bank's read enable on during a write. A read
and a write never meet in one bank under legal inputs, because a load waits
for empty pipes, and the bank's own assertion forbids the combination, so no
legal test can catch it. The rtl check rests 290 compare points on random
simulation, as its note says. The DRC run did not check density.
