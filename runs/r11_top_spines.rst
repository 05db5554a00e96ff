=====================================
R11 Top Spines and Channel Crossings
=====================================

In R08 about 420 merge registers and 561 merge logic cells lay in the west
spine, and the worst slew at the slow corner was 2.478 ns against the
library's 2.507 ns, on a merge FIFO reset net that ran 1.65 mm through a
channel with no repeater. The project's own spine-net check, run on the R08
layout, found 322 signal nets joining the two spines with no repeater.

.. code-block:: text

   FAIL crossing: 322 of 49175 signal nets join the spines with no repeater
   PASS slew: worst pin at 68.1% of its limit
   PASS capacitance: worst pin at 75.8% of its limit

The floorplan had sized the east spine from the cells named after the
merge. Synthesis keeps module names on registers only, so the merge's own
logic, about 55,000 um2, was counted in the west spine and placed wherever
the placer found room. The merge is now found by connectivity (a cell whose
every load belongs to the merge joins it), which gives 12,400 cells and
399,066 um2 against 330,700 um2 before. The east spine is sized for that
area at 60% within the fixed outline (196.32 um), the west spine takes the
rest (255.84 um, 45%), and a placement region holds the merge's cells in
the east spine while the placer spreads them.

Each signal net that still joins the spines gets one repeater half way
along the channel nearest its pins (59 nets), and an ECO round gives one to
each net that later repair splits across the channels anew (1 in the
release build, an inverter pair that setup repair put at the two ends of a
net). The registers on a port's own net are placed beside their port.

Two other placements were tried and dropped. With both spines held by
regions the placer may add no buffer, because a region is closed to cells
of no group, and the top missed setup by 0.34 ns at sign-off. Holding span
setup in a band of the west spine as well overfilled the band's edges in
global route (2,055 nets for 1,488 tracks).

The figures before and after are listed below.

====================================================  ==========  ==========
Figure                                                R08         R14
====================================================  ==========  ==========
merge registers west of the pipes                     420         0
signal nets joining the spines with no repeater       322         0
repeaters in the channels                             41          82
worst slew, slow corner, share of its limit           98.8%       66.1%
worst capacitance, slow corner, share of its limit    75.8%       79.3%
====================================================  ==========  ==========

The check is ``make check-spine-nets``; a DEF of the release build with one
channel repeater bypassed fails it. The clock nets are the tree's and are
not held to the repeater rule.
