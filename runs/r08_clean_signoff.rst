=====================================
R08 Clean Build and Sign-Off
=====================================

``make signoff`` was run from a fresh clone of commit b0ebdcc, with an empty
build folder. It rebuilt both levels from RTL to GDS and their hand-off
views, ran the sign-off command on the pipe and then the top, and ran the
project's own checks. It took 37 minutes 28 seconds on 15 cores and exited 0.

The verdicts are below.

.. code-block:: text

   SIGNOFF PASS tmu_pipe: 29 passed; not applicable: lock, frozen, rebuilt,
                levels, faults
   OPEN  rtl          5 of 6 items passed
           fail registers: 48 of 8340 registers' next states differ from the
                RTL: u_span_setup.product[0][0] ...
   PASS  record       20 of 20 items passed
   SIGNOFF OPEN pegasus_tmu (not signed off): 29 passed; open: rtl; not
                applicable: lock, frozen, rebuilt, faults

The rebuilt pipe's final DEF, netlist and timing views were byte for byte
those of R05, and both levels' figures lay within the record check's bounds
of the committed ``runs/signoff.csv``. The top's only failing item is the
pending rtl item of R07.

The project's own checks all passed, as listed below.

================================  ===================================================
Check                             Result
================================  ===================================================
four-state, top and pipe          no unknown control output (2,111 and 1,280 samples)
TopMetal2 spacing                 pass, no TopMetal2 line wider than 5 um
flat timing, every mode, corner   pass, 139,914 cells, 0 unconstrained endpoints
approved cells                    pass on both levels' final netlists and GDS
scan shift                        pipe 4 chains and top 20 chains (17,845 flops)
floorplan check                   pass at both levels
================================  ===================================================

The lock check was not applicable in the clone, which has no locked copy to
compare with. It passes in the working checkout.
