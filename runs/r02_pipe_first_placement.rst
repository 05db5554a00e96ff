==================================
R02 Pipe First Placement
==================================

The pipe was placed for the first time on its derived floorplan at width 4,
before the width was set. The run went through the scan swap, the power
grid, pins, global placement, scan stitching and a second placement.

The outline came from the synthesized cell area, with each flop counted at
its scan twin's size: 332,242 um2 of cells and 372,722 um2 of banks at 53%
give a core of 1,589.28 x 839.16 um. The bank pin sides were checked by the
position of each A_CLK pin: the north banks' pins at y = 724.29 um and the
south banks' at y = 122.43 um, both facing the logic band from 132.56 to
714.16 um.

Timing in the mode ``func`` at the slow corner, with ideal clocks and
placement parasitics, is listed below.

=====================  ==========
Figure                 Value
=====================  ==========
setup WNS              +0.932 ns
setup TNS              0
hold WNS               -0.680 ns
hold TNS               -135.652 ns
utilization            54%
scan chains            613, 616, 616, 616 flops
=====================  ==========

The worst setup paths run from the texel select into the horizontal lerp
(+0.932 ns) and through the reciprocal seed (+0.964 ns). Every hold miss is
into the SRAM data pins, whose library hold time is 0.93 ns at the slow
corner. These are left to hold repair after the clock tree.

The run found that the flow set no routing layers for the pipe, and a trace
of the stitched chains stopped early on three of the four chains. Both went
to the next run.
