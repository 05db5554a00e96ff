=====================================
R15 Sign-Off of the Release Commit
=====================================

``make signoff`` was run from a fresh clone of the release commit 762ce29
with an empty build folder, without ``--record``, so that the record check
held both levels to the figures of R14. It took 3,354 s (56 minutes, with
the CI run going on beside it) and ended with exit 2, because the view
checks failed, as the pending list states.

.. code-block:: text

   SIGNOFF PASS tmu_pipe: 29 passed; not applicable: lock, frozen, rebuilt,
                levels, faults
   SIGNOFF PASS pegasus_tmu: 30 passed; not applicable: lock, frozen,
                rebuilt, faults
   flat-timing: every mode and corner passed
   signoff: check-views failed

Both levels were rebuilt with the figures of R14 (pipe 21,316 cells, setup
+0.910 ns; top 53,173 cells, setup +0.026 ns), and the record check passed
at both levels. Every own check but the view checks passed: the four-state
reset check, TopMetal2 spacing, flat timing, the approved-cell check, the
scan shift of both levels, the floorplan check, the bench checks on
internals, the spine-net check and the bad cases of each. The approved-cell
report was written from this build. From a fresh clone of the same commit
with an empty HOME, ``.ci/run`` passed in 523 s.
