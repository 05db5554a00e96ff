=====================================
R12 Top DRC with the Whole Deck
=====================================

Until R08 the top's sign-off left the kit's extra DRC rules out. With the
setting removed, the drc check alone was run on the R08 layout (commit
5d3fefa). It took 5,756 s (96 minutes, 344 CPU minutes) and found one
rule broken.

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
platform's GDS of the macro. Sixteen banks carry 10,672 such shapes, and
the report stops counting at 16,384 markers.

At the pipe the same deck passes, because the sign-off command takes the
kit's SRAM as a black box in a level that holds it. At the top the SRAM
sits inside the pipe's layout, which the command checks as the project's
own, so the kit's shapes are read. Nothing in the design can change the
kit's layout, so the item stands in ``signoff/pending`` as a fault of the
command. The project's own shapes are held to the grid instead by
``make check-grid``: every shape of the top and pipe cells and the place
of every instance in them lie on the 5 nm grid (791,139 shapes in the
build of commit 5d3fefa), and a layout with one Metal1 pin shape at 1.001 um
fails it.

``make signoff`` now runs the whole deck at both levels, with the top's
patience at 3, which covered the 96 minutes. Density was not checked at
either level, and no metal fill is inserted.
