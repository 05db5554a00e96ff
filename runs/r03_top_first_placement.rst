================================
R03 Top First Placement
================================

The top was placed for the first time with the four pipes as blocks timed by
a placed pipe's slow view. Its logic synthesized to 32,799 cells and
601,379 um2 with 7,303 registers before the scan swap, against 17,500 cells
in the plan.

The floorplan script derived a die of 2,010.72 x 3,522.96 um, with a west
spine of 243.84 um, an east spine of 140.16 um and channels of 37.80 um.

At the slow corner the placement gave a setup WNS of -10.86 ns and a TNS of
-3,211.75 ns. The worst path read a return FIFO through its 26-to-1 head
select, crossed the east spine to the merge at mid-height and ended at
``pix_data``: 17.5 ns against 6.6 ns. The FIFOs lie beside four pipes that
span about 1.7 mm of height, so this path cannot fit in one cycle. The
synchronized core reset also missed its recovery check to the merge
registers by 2.4 ns.

The floorplan check failed on spine density (87.6% west, 80.9% east), cells
inside the pipes' keep-outs after global placement, and unstitched top
chains.

The fix is a registered head beside each FIFO, so only a registered value
crosses the spine, a reset stage for the merge's registers, and spines sized
from the measured area.
