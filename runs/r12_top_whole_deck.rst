=====================================
R12 Top DRC with the Whole Deck
=====================================

Until R08 the top's sign-off left the kit's extra DRC rules out. With the
setting removed, the drc check alone was first run on the R08 layout
(commit 5d3fefa), with ``--only drc``, after the pipe had been rebuilt
since its last sign-off run. It took 5,756 s (96 minutes, 344
CPU minutes) and found one rule broken.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5756 s
           fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid:
                metal1_pin layer is Offgrid (All features are on a drawing
                grid of 5 nm)' at (1843.40, 3316.82) in pegasus_tmu ...

The markers lie at coordinates 1 nm off the grid (1843.401, 1844.001,
1825.929 um). The first one falls inside ``u_pipe0`` at 754.921 um from the
origin of ``u_bank1``, the pipe's north-east bank. The kit's own layout of
RM_IHPSG13_1P_256x64_c2_bm_bist holds 667 Metal1 pin shapes off the 5 nm
grid, the first at x 349.911 um, read with KLayout from the layout
platform's GDS of the macro. The report stops counting at 16,384 markers.

That run's report carries no note of black boxes, so the sign-off command
read the pipe's layout as part of the top's, and with it the kit's SRAM
shapes, which it takes as a black box where a level holds the SRAM itself. In the release run R14 the pipe's run came first and passed on the
same GDS, so the top's run took the pipe as a black box, as its note says,
and the whole deck passed in 1,245 s.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1245 s
           note: black boxes, not checked inside: tmu_pipe (passed in
                 build/signoff/tmu_pipe/report.json)

For a while the item stood in the pending list as a fault of the command,
with a grid check of the project's own shapes standing in. The release run
showed the item mended by the order of the runs, so both were removed.
``make signoff`` runs the whole deck at both levels, the pipe first, with
the top's patience at 3. Density was not checked at either level, and no
metal fill is inserted.
