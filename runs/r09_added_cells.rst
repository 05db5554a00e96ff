====================================
R09 Cells Added After Synthesis
====================================

The top grew from 36,676 synthesized cells to 52,350 placed cells, and the
pipe from 18,762 to 21,886, in the build of commit 5d3fefa (R08). This
record breaks that growth down, names the causes that the floorplan or a
net's source could remove, and gives the breakdown again after the fixes,
on the release build (R14).

1 Method
========

``scripts/added_cells.tcl`` (``make added-cells``) was run on each level's
stage folder. It compares the cells of
consecutive stages, read from the DEF that each stage writes beside its
database, and names the step that inserted a cell from the prefix that the
repair commands give it. Fill cells are left out. On the final database it
follows every added buffer, inverter and delay cell back to the original
driver of its chain and classifies the cell by the whole tree behind that
driver. The classes are taken in the order of the table in section 3, so a
reset net that crosses a channel counts as a reset. A tree crosses a channel
when its endpoints lie on both sides of the middle of the pipe column.
Synthesis keeps module names on registers only, so other logic is given the
module of the nearest register ahead of it (as a driver) or after it (as a
load).

2 Growth by Step
================

The added cells still present in the final database are listed below by
the step that inserted them. Cells that a later stage removed again are not
counted. Timing buffers come from timing-driven global placement and, at
the top, also from setup repair, which name their buffers alike. The pipe's
placement runs no setup repair, so its 1,744 timing buffers of the
placement stages come from global placement alone.

==============================  ==============================  ========  ========
Step                            Stages                          Top       Pipe
==============================  ==============================  ========  ========
timing buffers                  placement, repair, global       9,357     1,908
                                route
setup repair, rebuilt logic     placement, global route         6,397     0
hold repair                     repair, global route, ECO       2,003     350
clock tree                      clock tree                      1,841     468
antenna diodes at pipe pins     antennas                        1,679     -
design repair, fanout           placement to global route       528       151
port buffers                    second placement                473       304
design repair, slew             placement to global route       148       4
design repair, cap and length   first placement, global route,  75        0
                                ECO
tie cells                       first placement                 0         824
antenna repair                  global route, detailed route    2         2
added, in all                                                   22,503    4,011
synthesized cells removed       placement to ECO                6,829     887
growth                                                          15,674    3,124
==============================  ==============================  ========  ========

The rebuilt logic replaces synthesized cells, so it nets out at the top
(6,397 added against 6,829 removed). The 1,681 diodes of this build differ
from the 1,768 of R06.

3 Growth by Net Class
=====================

The added cells are listed below by the class of the tree that they serve.
The crossing column counts the cells of trees with endpoints on both sides
of the pipe column.

=========================  ========  ==========  ========
Class                      Top       Crossing    Pipe
=========================  ========  ==========  ========
clock                      1,845     1,257       469
constant (tie cells)       1,372     1,371       1,263
scan enable, test mode     1,737     1,728       487
scan chain                 75        3           5
reset                      300       130         13
core to fabric crossing    24        0           0
broadcast to the pipes     582       0           0
channel crossing           1,564     1,564       0
bank inputs                0         0           406
other                      15,004    0           1,368
=========================  ========  ==========  ========

No net drives pins of more than one pipe, because every pipe input comes
from a register of its own beside that pipe. The 582 broadcast cells sit on
247 nets that feed those register stages of several pipes along the column.
The clock-domain crossing cells all lie on the AHB bridge, between
``u_ahb_slave`` and ``u_regs``.

4 Nets Across the Pipe Column
=============================

The nets with endpoints on both sides of the column are listed below by
driver and load module. A net is repeated when a buffer of its tree stands
in a channel. The repeaters column counts every buffer of the trees,
synthesized ones included.

===================================  ========  ====  ========  =========  =====
Driver, side                         Loads     Nets  Repeated  Repeaters  Added
===================================  ========  ====  ========  =========  =====
``u_merge``, west                    u_merge   142   3         357        405
``u_merge``, east                    u_merge   47    6         355        356
``u_pipe0`` to ``u_pipe3``, east     u_merge   66    9         528        779
``u_merge``, east                    u_regs    2     0         5          4
chain ends, west                     scan_out  3     0         20         20
``scan_in``, west                    u_merge   1     1         3          3
``u_merge`` reset stages, west       u_merge   5     5         130        130
``u_merge`` clock gates, both        u_merge   24    0         507        507
``core_clk``, west                   all       1     0         746        750
tie cell, west                       all       1     0         1,374      1,371
``scan_en``, west                    all       1     0         1,724      1,728
===================================  ========  ====  ========  =========  =====

Each of the 41 cells in the channels is a repeater of one of these nets.

5 Causes
========

The merge lies partly in the west spine, which is the main source of channel
crossings. The script finds 420 of the merge's 5,260 named cells and 561 of
its 5,501 logic cells west of the column. The floorplan sized the east spine
from the merge's named cells only, which are its registers and clock gates.

.. code-block:: text

   floorplan: top cells             468565 um2 west, 330700 um2 east, 8317 scan flops
   added_cells: u_merge west of the pipe column: 420 of its named cells (330747 um2
                in all), 561 of its 5501 logic cells (55368 um2 in all)

The merge's own logic, about 55,000 um2, was counted in the west spine. Every
channel-crossing net but the three chain ends and the two from the merge to
the registers has a merge cell on the wrong side, and these nets carry 1,540
added cells. The merge's gated clocks and lane resets cross for the same
reason (637 cells).

The chain ports add four crossings of their own. Chains 16, 17 and 19 lie in
the west spine but leave through ``scan_out`` pins under the east spine, and
chain 18 lies in the east spine but enters from a ``scan_in`` pin under the
west spine (23 added cells).

One tie cell drives the reset pins of the 7,432 top registers that have no
reset, and 15 data pins. Timing-driven placement and repair built a tree of
1,374 buffers on this constant, which crosses the channels. The pipe's tie
cell has 2,347 loads and 435 buffers. This net can be split at its source.

Of the top's 2,003 hold cells, 1,420 delay scan data pins, where a register's
output meets the next register of its chain with no logic between them. The
chains are stitched by location before the clock tree, so neighbours in a
chain often hang on different leaves. In the pipe, 323 of 350 hold cells
delay bank inputs, as section 8.3 of the specification expects, and 15 delay
scan data pins.

The 1,679 diodes at the pipes' pins are placed on every pipe input and beside
every gate that a pipe output drives, because the pipe's abstract carries no
antenna values. The router's own antenna repair added two diodes at each
level. The scan enable tree holds 1,728 added cells for about 8,425 loads,
where a tree of fanout 8 needs about 1,210. It was built by timing-driven
placement and repair before the tree stage (``cts: scan_en tree of 1632
cells, largest fanout 8``).

6 After the Fixes
=================

Three causes were fixed where they arise. The merge's cells are found by
connectivity and held in the east spine during placement, every net
between the spines gets one planned repeater in a channel, and each group
of at most 8 nearby tied pins gets a tie cell of its own (specification,
section 8.2). The scan ports, the diodes at the pipes' pins and the scan
enable tree were left as they were.

The figures before and after are listed below.

===========================================  ===============  ===============
Figure                                       R08              R14
===========================================  ===============  ===============
top, synthesized to placed cells             36,676 / 52,350  36,997 / 53,173
pipe, synthesized to placed cells            18,762 / 21,886  18,736 / 21,316
top cells added on tie nets                  1,372            989 tie cells
pipe cells added on tie nets                 1,263            441 tie cells
top cells on channel-crossing trees          1,564            106
merge registers west of the pipes            420              0
top hold cells before scan data pins         1,420            30
top clock tree cells                         1,841            1,427
===========================================  ===============  ===============

The top synthesizes to more cells than before (36,997 against 36,676),
because synthesis now reads the platform's Liberty and times core_clk with
a setup reserve (R13). Of the top's added cells, 4,775 are logic that
setup repair rebuilt in placement, which replaces synthesized cells, and
11,152 are timing buffers of placement, global route and the ECO; these
come from span setup's one-cycle paths and are not a floorplan class. The
106 channel-crossing cells are the repeaters and the buffers behind them.

The other classes stay open. The 1,651 diodes at the pipes' pins remain,
because the pipe's abstract carries no antenna values. The scan enable
tree holds 1,706 cells where a tree of fanout 8 needs about 1,210, because
timing-driven placement buffers it ahead of the tree stage.

7 Not Checked
=============

The split of the top's timing buffers between timing-driven placement and
setup repair cannot be read from the databases. The module of unnamed logic
is assigned by the nearest register, which is a heuristic. The savings of
the fixes that these causes suggest are estimates, and no build was made to
measure them before they were made; section 6 gives the measured result.
