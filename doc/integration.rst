=============================
Pegasus-TMU Integration Notes
=============================

The Pegasus-TMU is delivered as two hardened levels on IHP SG13G2. The top
``pegasus_tmu`` is the block that a chip integrator places. Release 2.2 is
the tape-out layout of both levels, all masks, with release 1.4's function
(ERROR_ADDRESS and CONTROL.stop_on_error included), release 1.4's ports,
outlines and top pin places, and spare cells in both levels. The
same layouts are signed off at two speed grades, 150 MHz and 137 MHz
(section 1.2), so that the 150 MHz part drops into the floorplan of the 137
MHz part. It contains four instances of the pixel pipe ``tmu_pipe``
(``u_pipe0`` to ``u_pipe3``), each with four RM_IHPSG13_1P_256x64_c2_bm_bist
banks, and the bus interfaces, span setup, stepper and merge around them.
The pipe is delivered with its own views as well, because the top is built
on them. The ports and their behaviour are given in the interface document,
and the clocking and floorplan in the specification.

The outline, pin, supply, obstruction and latency figures below were
measured on the final layouts of release 2.2, which equal those of its
release run R31, by ``scripts/measure_integration.tcl``. The script reads a level's
final database with the delivered SPEF and the constraints of one mode and
grade, one corner a session.

1 Views
=======

1.1 Deliverables
----------------

Every view is written from the final routed database of its level. The
views of each level and the make target that builds them are listed below.
``LEVEL`` stands for ``tmu_pipe`` or ``pegasus_tmu``. The pipe's files are
in ``build/spare/tmu_pipe/views`` and the top's in
``build/spare/pegasus_tmu/views``, unless the table names another folder,
and ``handoff-LEVEL`` stands for ``handoff-spare-tmu_pipe`` and
``handoff-spare-pegasus_tmu``. ``build/tmu_pipe/views`` holds the views of
the routed pipe before its spare stage, on which the top is laid out.

==========================  ============================================  ==========================
View                        Files                                         Make target
==========================  ============================================  ==========================
GDS                         ``LEVEL.gds``                                 ``handoff-LEVEL``
abstract                    ``LEVEL.lef``                                 ``handoff-LEVEL``
Liberty, slow corner        ``LEVEL_slow.lib`` (1.08 V, 125 C)            ``handoff-LEVEL``
Liberty, typical corner     ``LEVEL_typ.lib`` (1.20 V, 25 C)              ``handoff-LEVEL``
Liberty, fast corner        ``LEVEL_fast.lib`` (1.32 V, -40 C)            ``handoff-LEVEL``
final netlist, with scan    ``LEVEL.v``                                   ``handoff-LEVEL``
final netlist, no scan      ``LEVEL.noscan.v``                            ``handoff-LEVEL``
SPEF, each corner           ``LEVEL_slow.spef``, ``LEVEL_typ.spef``,      ``handoff-LEVEL``
                            ``LEVEL_fast.spef``
SDC, each mode and corner   ``LEVEL_MODE_CORNER.sdc``, such as            ``handoff-LEVEL``
at 150 MHz                  ``LEVEL_func_slow.sdc``
SDC, each mode and corner   ``grade_137/LEVEL_MODE_CORNER.sdc``           ``handoff-LEVEL``
at 137 MHz
SDC, mode func              ``constraints/LEVEL_func.sdc`` (helper),      in the repository
                            with ``constraints/grade.tcl``
SDC, mode shift             ``constraints/LEVEL_shift.sdc`` (helper),     in the repository
                            with ``constraints/grade.tcl``
GDS of the flow             ``build/spare/tmu_pipe/tmu_pipe.gds``,        ``handoff-LEVEL``
                            ``build/spare/pegasus_tmu/pegasus_tmu.gds``
final database and SPEF     ``final.odb``, ``final.def``,                 ``spare-tmu_pipe``,
                            ``final_slow.spef``, ``final_fast.spef`` in   ``spare-pegasus_tmu``
                            ``build/spare/tmu_pipe`` and
                            ``build/spare/pegasus_tmu``
==========================  ============================================  ==========================

``make`` builds both levels with all their views, and ``make
handoff-spare-pegasus_tmu`` builds everything it needs first. The banks' fast view is
characterized at -55 C, the cells' at -40 C, and the fast Liberty of each
level combines the two.

Each corner's SPEF is extracted by OpenROAD over the final DEF and the
layout platform's LEFs, with the platform's extraction rules, and is the
same file as the sign-off's own extraction of that corner. The rules hold
one nominal model, so each SPEF carries the sign-off's capacitance scale in
its unit line (``*C_UNIT 1.12 PF`` at slow, ``1.0`` at typical and ``0.88``
at fast), and resistance is not scaled. Note that a reader that ignores the
unit line sees nominal capacitance at every corner. The router's own
extraction is not used, because on the final database it reads via cuts
at a tenth of the LEF's resistance and about 7% more capacitance than the
sign-off. The views time with the layout platform's Liberty
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``), the same copies that sign-off
reads.

The repository's mode constraints read the period and budgets of the
grade that the variable ``GRADE`` names (137 or 150) from
``constraints/grade.tcl``, and stop when none is named. They count every
port budget from a reference register through the sign-off command's SDC
helper (``/opt/signoff/sdc.tcl``,
section 3.3), which an integrator need not have. The hand-off SDC of each
mode and corner is written from them by ``scripts/write_handoff_sdc.tcl``
with the helper's reference taken out. Each budget is given from the ideal
clock edge, with the arrival at the reference register added to an input
delay and subtracted from an output delay, late for ``-max`` and early for
``-min``. A comment line in each file names the reference register and its
two arrivals. The file reads in a plain STA session and times the ports
exactly as the mode constraints do in the sign-off. The reference latency
differs by corner, so each corner has its own file, and each grade has its
own set: those of 150 MHz beside the views and those of 137 MHz in
``grade_137/``. Each names its grade in a comment where the repository's
constraints read ``constraints/grade.tcl``, with the grade's values in
place of its variables, and the hand-off stage checks each file's period.

The timing views of each corner are written from the layout constraints of
that corner at 150 MHz in the same form, without their ``set_driving_cell`` lines, so
that a view carries no driver. At the pipe these are the layout
constraints, which leave ``scan_en`` and ``test_mode`` free and time every
path at the core period, and at the top those of the mode func with
``constraints/pegasus_tmu_view.sdc`` appended. That file disables the
timing of the cells on the reset ports' nets, so that the top's view holds
no arc from ``core_rst_n`` or ``fabric_rst_n`` (section 4).

The pipe's ``core_clk`` pin joins a port net of about 490 ohm and 89 fF
(slow corner). A Liberty pin can hold only its lumped capacitance, so a
driver on it sees the whole net, and the view then adds the net's wire
delay again. Its clock arcs came out 16.8 ps late at slow, 11.8 ps at
typical and 10.2 ps at fast against the same pipe timed flat with the
budgets' ``sg13g2_buf_4`` on ``core_clk``. The hand-off moves every arc of
the view's clock by that difference (``scripts/align_view_clock.py``), so
the view matches flat timing with that driver. A stronger or weaker driver
at the parent moves the error by a few picoseconds either way. The top's
views are aligned in the same way for each of its clocks. Their outputs
read ``core_clk`` 3.1 ps late at slow, 2.0 ps at typical and 1.9 ps at
fast, spread over 11 ps across the outputs, and ``fabric_clk`` 1.6 to 3.2 ps
late.

``make check-views`` holds the views to the sign-off runs. The pipe's view,
in a wrapper with the hand-off SDC of each mode at slow and fast, must not
read more slack than the pipe's sign-off at any port group by more than
0.010 ns. The top's netlist with its hand-off SPEF, the pipe's views and
the hand-off SDC must give the worst setup and hold slack of the top's
sign-off to within 1%, in every mode and corner. The top's own view is held
to its sign-off in the same way as the pipe's, in every mode and corner,
and must hold no arc at a reset port, whose bound the hand-off SDC must
state as the sign-off's constraints do.

1.2 Speed Grades
----------------

The same layouts, views and GDS serve both grades. Only ``core_clk`` and
the budgets of the ports that it times differ (specification, section
14.1):

============================  ===========  ===========
Item                          137 MHz      150 MHz
============================  ===========  ===========
``core_clk`` period           7.299 ns     6.667 ns
``span_*`` in and out         4.75 ns      4.339 ns
``pix_*`` in and out          3.3 ns       3.014 ns
``axi_*`` in and out          2.9 ns       2.649 ns
``core_rst_n`` bound          7.299 ns     6.667 ns
crossing bounds, both ways    7.299 ns     6.667 ns
============================  ===========  ===========

The hand-off SDC of the 137 MHz grade are ``grade_137/LEVEL_MODE_CORNER.sdc``
and those of the 150 MHz grade ``LEVEL_MODE_CORNER.sdc`` (section 1.1).

``fabric_clk``, the AHB-Lite budgets, ``fabric_rst_n``'s bound, the scan
ports' budgets and the mode shift are the same at both grades. The Liberty
views hold no period, so one set serves both grades; an integrator times
the block with the hand-off SDC of the grade that the part is sold at. The
span ports' budget at 150 MHz is their exact share of the period, 4.339 ns,
which meets the 150 MHz sign-off limits' 4.334 ns.

The 150 MHz part is a drop-in for the 137 MHz part: its outline, its pins
in name, direction, layer, shape and place, and its abstract's
obstructions equal release 1.4's (``make check-pins-1.4``, which builds
release 1.4's abstract from its commit). The antenna figures of the pins
are release 2.2's own, and chip routing to the block must be checked
against release 2.2's abstract.

The power of each level in the bench's workload at each grade's clock,
from the sign-off (run R32), is listed below. The top's figure is the
whole unit's, its four pipes included (66.5 mW at 150 MHz); each pipe's is
that of one pipe. The leakage is each level's own cells' at 150 MHz's run.

===========  ===========  ===========  ===========
Level        137 MHz      150 MHz      Leakage
===========  ===========  ===========  ===========
tmu_pipe     15.193 mW    16.621 mW    5.26 uW
pegasus_tmu  101.209 mW   110.688 mW   11.10 uW
===========  ===========  ===========  ===========

2 Physical Data
===============

2.1 Outline
-----------

The outlines below were measured on the final databases (um, origin at the
south-west corner of the die).

===========  ====  =====  =====  =======  =======  =======  =======
Level        Area  x0     y0     x1       y1       Width    Height
===========  ====  =====  =====  =======  =======  =======  =======
tmu_pipe     die   0.00   0.00   1598.88  820.26   1598.88  820.26
tmu_pipe     core  4.80   3.78   1594.08  816.48   1589.28  812.70
pegasus_tmu  die   0.00   0.00   2078.88  3417.12  2078.88  3417.12
pegasus_tmu  core  10.08  11.34  2068.80  3405.78  2058.72  3394.44
===========  ====  =====  =====  =======  =======  =======  =======

The pipe's outline is derived in the specification (section 8.1). The top's
outline was set at the RTL freeze and is fixed at 2,078.88 x 3,417.12 um, so
a change of cell count moves no edge. Its core is one column of four pipes
with three channels between them, and a spine of logic on each side of the
column. The merge, with the return FIFOs of the four pipes, lies wholly in
the east spine, which is sized for the merge's measured area at 60% density.
The west spine holds the rest of the top's logic and takes the remaining
width. Every flop is counted at its scan twin's size, and widths are rounded
to whole sites of 0.48 um. The derivation is listed below, with the cell
areas of release 1.1's build, which the ECO kept.

=======================  ===================================================  ==========
Quantity                 Derivation                                           Value
=======================  ===================================================  ==========
die                      fixed at the RTL freeze                              2,078.88 x 3,417.12 um
core                     die - 10.08 um each side in x, 11.34 um in y         2,058.72 x 3,394.44 um
pipe step                (3,394.44 - 820.26 um) / 3, rounded down to whole    858.06 um
                         rows of 3.78 um
channel                  858.06 um - 820.26 um                                37.80 um
beside the pipes         2,058.72 - 1,598.88 - 2 x 3.84 um                    452.16 um
east spine               399,326 um2 / (0.60 x 3,394.44 um), rounded up       196.32 um
west spine               452.16 um - 196.32 um                                255.84 um
west spine density       369,561 um2 / (255.84 x 3,394.44 um)                 42.6%
=======================  ===================================================  ==========

The top holds 44,305 placed cells at its own level with its spare
cells, and each pipe 22,273. The cell areas in the derivation above are
those of release 1.1's build, with which the outline was fixed.

2.2 Signal Pins
---------------

Every signal pin lies on the die edge. The top's pins were measured by
edge, interface and layer, as listed below. A position is the centre of
the pin shape along its edge, measured from the south end of a west or east
edge and from the west end of a north or south edge (um).

=====  ============  ====  ======  =======  =======
Edge   Interface     Pins  Layer   From     To
=====  ============  ====  ======  =======  =======
east   pixel         167   Metal3  1588.86  1828.26
north  AHB-Lite      67    Metal2  10.56    212.64
north  AHB-Lite      15    Metal4  78.72    212.64
north  AXI4 read     98    Metal2  45.60    261.12
north  AXI4 read     25    Metal4  46.56    260.16
north  core_clk      1     Metal2  269.76   269.76
north  core_rst_n    1     Metal2  220.80   220.80
north  fabric_clk    1     Metal2  153.12   153.12
north  fabric_rst_n  1     Metal2  206.40   206.40
south  scan_en       1     Metal2  265.44   265.44
south  scan input    10    Metal2  10.56    269.28
south  scan input    10    Metal4  10.56    269.28
south  scan output   11    Metal2  1868.64  1878.72
south  scan output   9     Metal4  1868.64  1877.76
south  test_mode     1     Metal2  194.88   194.88
west   span          130   Metal3  1588.86  1828.26
=====  ============  ====  ======  =======  =======

The span pins lie at mid-height of the west edge and the pixel pins at
mid-height of the east edge. The buses, clocks and resets lie on the north
edge above the west spine. The chain inputs and the test controls lie on the
south edge under the west spine, and the chain outputs under the east spine.

The pipe's pins, which the top reaches across its keep-out, are listed below.

====  ============  ====  ======  ======  ======
Edge  Interface     Pins  Layer   From    To
====  ============  ====  ======  ======  ======
east  pixel output  41    Metal3  274.68  505.68
east  scan output   4     Metal3  348.60  430.92
west  core_clk      1     Metal3  513.24  513.24
west  core_rst_n    1     Metal3  598.08  598.08
west  pixel input   177   Metal3  173.04  635.04
west  bank load     75    Metal3  372.12  535.08
west  scan_en       1     Metal3  443.52  443.52
west  scan input    4     Metal3  133.56  687.12
west  test_mode     1     Metal3  598.92  598.92
====  ============  ====  ======  ======  ======

Every pipe pin lies within the logic band between the bank rows (y 132.56 to
687.70 um).

2.3 Supply Pins
---------------

The supply pins are straps of the level's top grid layer. They were
measured as listed below (um). The pitch is that of one net, and the first
and last figures are strap centres.

===========  ===  =========  ==========  ======  =====  =====  =====  =======  ================
Level        Net  Layer      Run         Straps  Width  Pitch  First  Last     Extent
===========  ===  =========  ==========  ======  =====  =====  =====  =======  ================
pegasus_tmu  VDD  TopMetal2  horizontal  85      4.00   40.00  41.34  3401.34  10.08 to 2068.80
pegasus_tmu  VSS  TopMetal2  horizontal  85      4.00   40.00  21.34  3381.34  10.08 to 2068.80
tmu_pipe     VDD  TopMetal1  vertical    21      4.00   75.60  32.80  1544.80  3.56 to 816.70
tmu_pipe     VSS  TopMetal1  vertical    21      4.00   75.60  24.80  1536.80  3.56 to 816.70
===========  ===  =========  ==========  ======  =====  =====  =====  =======  ================

The top's straps run east to west over the whole core, VDD and VSS in turn
every 20 um, and end 10.08 um inside the west and east edges. The parent
grid must join every strap on TopMetal2, at its ends or by a strap of the
same net drawn over it, because the abstract leaves no other layer open
(section 2.4). The static IR drop (section 8) was measured with the supply
fed over the level's own pins, so every strap should be fed. A
parent TopMetal2 line wider than 5 um that runs beside one of these straps
for more than 50 um must keep 5 um from it (TM2.bR). The straps themselves
are 4 um wide, under the width at which that rule applies.

The pipe's straps run south to north over the whole core. The top joins them
with its own TopMetal2 straps, which cross every pipe strap and connect to it
through TopVia2. The banks are supplied inside the pipe and have no pins at
its boundary.

2.4 Routing Blockages
---------------------

The abstracts obstruct the layers listed below, measured as the share of
the outline that the LEF's obstructions cover.

=========  ===========  ========
Layer      pegasus_tmu  tmu_pipe
=========  ===========  ========
Metal1     100.0%       100.0%
Metal2     100.0%       100.0%
Metal3     100.0%       100.0%
Metal4     100.0%       100.0%
Metal5     100.0%       100.0%
TopMetal1  100.0%       100.0%
TopMetal2  100.0%       free
=========  ===========  ========

No parent wire may cross the top on any layer, and its pins are reached from
outside its edges only. Over a pipe only TopMetal2 is free, which the top
takes for its grid. The top keeps every cell 3.84 um from each pipe with a
hard keep-out, so that the pipe pins stay reachable on Metal2 and Metal3.
The channels between the pipes hold only repeaters and spare groups. Every
signal net between the two spines passes through one repeater in a channel,
and at the slow corner the project's spine-net check finds the worst slew at
67.4% of its limit and the worst capacitance at 75.6%, within its own margin
of 80%.

2.5 Channel Routing Room
------------------------

The routing tracks that run along each channel on the horizontal layers,
those that a signal or supply wire takes inside the channel, and the spare
groups and repeaters that stand in it, on release 2.2's routed top, are
listed below (``make channel-tracks``). A track counts as taken where a
wire or via covers its centre line anywhere between the column's west and
east edges, so a free track is free over the whole 1,599 um; the supply
rails take the same 7 tracks on each layer.

===============  =========  ======  ======  ======  ====  ======  =========
Channel          Layer      Tracks  Signal  Supply  Free  Spares  Repeaters
===============  =========  ======  ======  ======  ====  ======  =========
u_pipe0/u_pipe1  Metal1     89      16      7       66    8 x 13  26
u_pipe0/u_pipe1  Metal3     89      30      7       55
u_pipe0/u_pipe1  Metal5     89      35      7       49
u_pipe1/u_pipe2  Metal1     89      14      7       68    6 x 13  46
u_pipe1/u_pipe2  Metal3     89      50      7       37
u_pipe1/u_pipe2  Metal5     89      55      7       31
u_pipe2/u_pipe3  Metal1     89      10      7       72    2 x 13  5
u_pipe2/u_pipe3  Metal3     89      16      7       67
u_pipe2/u_pipe3  Metal5     89      13      7       69
===============  =========  ======  ======  ======  ====  ======  =========

The channel beside the span pins and the stepper, between ``u_pipe1`` and
``u_pipe2``, is the fullest, with 31 free tracks on Metal5 and 37 on
Metal3. On the vertical layers (Metal2, Metal4, TopMetal1) no more than 253
of 3,330 Metal2 tracks carry a signal where they cross a channel. The
exception is Metal4 between ``u_pipe0`` and ``u_pipe1``, where one signal
wire runs 717 um along the channel, so 1,511 of its 3,330 tracks count as
taken. Spacing to a wire on a neighbouring track, and the cells' own Metal1
shapes, are not counted.

2.6 Fill and Density
--------------------

Neither level contains metal fill. Filler cells close the standard-cell rows,
but no fill shapes are drawn on any metal layer, and density was not checked
at either level. The integrator inserts metal fill and checks density on the
assembled layout. Because the abstracts obstruct the whole outline, fill
inside the block must be inserted on the merged GDS rather than by a router
that reads the abstracts.

3 Clocks
========

3.1 Clock Ports
---------------

The clocks that the ports carry are listed below. The setup and hold
uncertainties of each clock are given in the specification (section 7.1).

==============  =====  =========  ========  ==============================
Port            Mode   Frequency  Period    Relation
==============  =====  =========  ========  ==============================
``core_clk``    func   150 MHz    6.667 ns  core domain, pipes included;
                                            150 MHz grade
``core_clk``    func   137 MHz    7.299 ns  the same; 137 MHz grade
``fabric_clk``  func   100 MHz    10.0 ns   asynchronous to ``core_clk``
both            shift  25 MHz     40 ns     one tester clock on both ports
==============  =====  =========  ========  ==============================

Only the AHB bridge crosses between the two functional clocks, through
two-flop synchronizers, so the integrator need not relate the two clocks in
phase or frequency. In the mode shift both ports carry the tester clock.

3.2 Latency and Skew
--------------------

Each clock port drives its own balanced tree. The latency of a register is
the mean of its early and late clock arrival, which cancels the 5% derates of
the constraints. The tables give the latency of every register of each clock
(with the mean, which is the reference of the port budgets), the latency of
the registers that capture an input port or launch an output port of each
interface, and the skew between the smallest and largest figure of each
group. Macros and clock gates are left out. The mode shift gives the same
figures.

The top was measured as listed below (ns).

==========  ======  =============  =====  =====  =====  =====  =====
Clock       Corner  Registers      Count  Min    Max    Skew   Mean
==========  ======  =============  =====  =====  =====  =====  =====
core_clk    slow    all registers  8257   2.481  2.874  0.394  2.680
core_clk    slow    span           156    2.789  2.841  0.052
core_clk    slow    pixel          336    2.495  2.642  0.147
core_clk    slow    AXI4 read      122    2.695  2.725  0.030
core_clk    slow    scan input     11     2.663  2.830  0.167
core_clk    slow    scan output    19     2.501  2.839  0.338
core_clk    slow    every port     639    2.495  2.841  0.346
fabric_clk  slow    all registers  92     0.403  0.413  0.010  0.407
fabric_clk  slow    AHB-Lite       78     0.404  0.413  0.009
fabric_clk  slow    scan input     1      0.409  0.409  0.000
fabric_clk  slow    scan output    1      0.407  0.407  0.000
fabric_clk  slow    every port     79     0.404  0.413  0.009
core_clk    typ     all registers  8257   1.542  1.794  0.252  1.657
core_clk    typ     span           156    1.711  1.737  0.025
core_clk    typ     pixel          336    1.548  1.631  0.083
core_clk    typ     AXI4 read      122    1.647  1.665  0.018
core_clk    typ     scan input     11     1.653  1.757  0.104
core_clk    typ     scan output    19     1.548  1.775  0.227
core_clk    typ     every port     639    1.548  1.775  0.227
fabric_clk  typ     all registers  92     0.253  0.260  0.007  0.256
fabric_clk  typ     AHB-Lite       78     0.254  0.260  0.006
fabric_clk  typ     scan input     1      0.258  0.258  0.000
fabric_clk  typ     scan output    1      0.256  0.256  0.000
fabric_clk  typ     every port     79     0.254  0.260  0.006
core_clk    fast    all registers  8257   1.006  1.182  0.177  1.076
core_clk    fast    span           156    1.096  1.107  0.011
core_clk    fast    pixel          336    1.006  1.056  0.051
core_clk    fast    AXI4 read      122    1.052  1.060  0.008
core_clk    fast    scan input     11     1.057  1.162  0.105
core_clk    fast    scan output    19     1.006  1.177  0.171
core_clk    fast    every port     639    1.006  1.177  0.171
fabric_clk  fast    all registers  92     0.172  0.176  0.005  0.174
fabric_clk  fast    AHB-Lite       78     0.172  0.176  0.004
fabric_clk  fast    scan input     1      0.176  0.176  0.000
fabric_clk  fast    scan output    1      0.173  0.173  0.000
fabric_clk  fast    every port     79     0.172  0.176  0.004
==========  ======  =============  =====  =====  =====  =====  =====

The top's ``core_clk`` tree is balanced against the pipes' registers, whose
latency inside each pipe is added to that of the pipe's clock pin. This is
why the top's core registers arrive about 2.7 ns behind the port at the slow
corner, while the fabric registers, which share no tree with the pipes,
arrive after 0.41 ns. The tree may spend up to 0.30 ns of skew on data
paths within its 0.30 ns bound on the tree's own skew, so the top's
registers spread over 0.394 ns at the slow corner in release 2.2 (0.373 ns
in release 2.1, 0.586 ns in release 2.0, 0.301 ns in release 1.4), the scan
output registers over 0.338 ns. The figures are those of release 2.2's
layouts, measured by ``make measure-integration-ship`` on a working build
whose final DEFs equal those of the release run R31.

The pipe was measured as listed below (ns), from its own ``core_clk`` pin.

========  ======  =============  =====  =====  =====  =====  =====
Clock     Corner  Registers      Count  Min    Max    Skew   Mean
========  ======  =============  =====  =====  =====  =====  =====
core_clk  slow    all registers  2382   1.333  1.493  0.160  1.399
core_clk  slow    pixel input    177    1.362  1.450  0.088
core_clk  slow    bank load      300    1.336  1.434  0.098
core_clk  slow    pixel output   41     1.334  1.493  0.159
core_clk  slow    scan input     4      1.426  1.449  0.023
core_clk  slow    scan output    4      1.357  1.493  0.136
core_clk  slow    every port     518    1.334  1.493  0.159
core_clk  typ     all registers  2382   0.816  0.921  0.105  0.868
core_clk  typ     pixel input    177    0.836  0.901  0.064
core_clk  typ     bank load      300    0.826  0.889  0.063
core_clk  typ     pixel output   41     0.817  0.921  0.104
core_clk  typ     scan input     4      0.886  0.900  0.014
core_clk  typ     scan output    4      0.844  0.920  0.076
core_clk  typ     every port     518    0.817  0.921  0.104
core_clk  fast    all registers  2382   0.521  0.589  0.068  0.562
core_clk  fast    pixel input    177    0.532  0.583  0.051
core_clk  fast    bank load      300    0.532  0.575  0.043
core_clk  fast    pixel output   41     0.522  0.589  0.067
core_clk  fast    scan input     4      0.572  0.582  0.009
core_clk  fast    scan output    4      0.550  0.589  0.039
core_clk  fast    every port     518    0.522  0.589  0.067
========  ======  =============  =====  =====  =====  =====  =====

These figures rest on the delivered SPEF, and are the same at both grades.

3.3 Port Budgets
----------------

Every input and output delay is counted from the clock edge as it arrives at
a reference register of that clock, the one whose latency is nearest the
mean of section 3.2. A parent register clocked at that latency sees the whole
budget. A parent register clocked earlier by a time d gains d on the block's
inputs and loses d on its outputs, so the parent's tree should bring its
port registers to the block's mean latency. Every minimum delay is 0 ns. The
constraints assume a ``sg13g2_buf_4`` driver on every input and a load of
20 fF on every output.

The top's budgets in the mode func are listed below, at 137 MHz; at 150 MHz
the ``span_``, ``pix_`` and AXI4 budgets are 4.339, 3.014 and 2.649 ns
(section 1.2).

=========================================================  =====  ==========  ===========  ============
Ports                                                      Edge   Clock       Input delay  Output delay
=========================================================  =====  ==========  ===========  ============
``span_valid``, ``span_data``                              west   core_clk    4.75 ns
``span_ready``                                             west   core_clk                 4.75 ns
``pix_ready``                                              east   core_clk    3.3 ns
``pix_valid``, ``pix_data``, ``pix_mask``, ``pix_end``     east   core_clk                 3.3 ns
AXI4 read channels                                         north  core_clk    2.9 ns       2.9 ns
``scan_in[18:0]``, ``scan_out[18:0]``                      south  core_clk    2.0 ns       2.0 ns
AHB-Lite                                                   north  fabric_clk  5.0 ns       5.0 ns
``scan_in[19]``, ``scan_out[19]``                          south  fabric_clk  2.0 ns       2.0 ns
=========================================================  =====  ==========  ===========  ============

In the mode func ``scan_en`` and ``test_mode`` must be held low. The reset
ports carry no budget. Each is bounded by a maximum delay of one period of its
own domain from the port to its synchronizer (7.299 ns, or 6.667 ns at 150
MHz, for ``core_rst_n``, 10.0 ns for ``fabric_rst_n``), which ignores clock
latency, and has no hold check (section 4).

In the mode shift every core port (chains 0 to 18, span, pixel and AXI4)
and every fabric port (chain 19 and AHB-Lite) has 10.0 ns each way against
the 40 ns tester clock, and each reset a maximum delay of 40 ns. ``scan_en``
and ``test_mode`` are held high.

The pipe has one budget for both modes, 2.5 ns each way on every port,
counted as above from its own registers' mean latency. The inputs include
``core_rst_n``, ``scan_en`` and ``test_mode``. The budget covers the top's
clock-to-output or setup beside the pipe's edge and one channel of wire with
repeaters.

4 Resets
========

Each reset port is asserted low asynchronously and released through a
reset synchronizer in its own domain. The integrator need not synchronize
it. The resets and what each one does alone are listed below.

================  ==========================================  ========  ==============================================
Reset             Clears                                      Minimum   Alone, at the ports
================  ==========================================  ========  ==============================================
``core_rst_n``    the core domain of the top (span input,     100 ns    ``span_ready``, ``pix_valid``, ``axi_arvalid``
                  span setup, stepper, merge, registers,                and ``axi_rready`` are low, every pipe and FIFO
                  AXI reader and the bridge's core side)                is emptied, the window turns invalid and the
                  and the four pipes through their reset                registers return to their reset values. It is
                  stages                                                also the AXI link's reset, so no read beat is
                                                                        owed across it. AHB accesses get an ERROR
                                                                        response while the fabric side sees it.
``fabric_rst_n``  the fabric domain (the AHB-Lite slave and   100 ns    ``ahb_hreadyout`` is high and the slave takes
                  the bridge's fabric side), as the AHB                 no transfer. From the release on, every address
                  segment's HRESETn                                     phase is taken on any segment: until the slave
                                                                        leaves reset, ``ahb_hreadyout`` is low, and a
                                                                        data phase that a shared segment opens waits
                                                                        and then completes normally. The core domain
                                                                        keeps running, keeps its registers and goes on
                                                                        painting and loading.
================  ==========================================  ========  ==============================================

Each minimum holds for a reset alone and for both together at the clocks of
section 3.1, and covers the synchronizer stages of the other domain and the
bridge handshake; with slower clocks it is never less than three
``core_clk`` cycles plus three ``fabric_clk`` cycles. No order
is required between the two resets. A bridge request in flight when either
side resets completes whole or not at all. The edges on which ``span_ready``
and ``ahb_hreadyout`` rise after a release are given in the interface
document (section 6).

Inside the top the released core reset is registered once more before it
reaches its flops, and each pipe registers its ``core_rst_n`` once again, so
a pipe leaves reset two cycles after the logic that feeds it. A pipe takes
its first pixel at least four cycles after its own reset release. A core
reset drops every pixel in flight and keeps the bank contents, but the window
is marked invalid, so a LOAD must follow before a span is painted with a
texture.

With ``test_mode`` high the synchronizers and reset stages are bypassed, and
every asynchronous reset pin follows its reset port directly. The tester
must then hold both resets high during shift, because a reset pulse reaches
every flop of its domain at once.

The reset ports need no timing of their release against any clock, since
each synchronizer takes the release at any edge. Their bound is the
set_max_delay with ``-ignore_clock_latency`` and the set_false_path
``-hold`` of the constraints of each mode, which the hand-off SDC of every
mode and corner carries unchanged, and the top's sign-off meets it. The
top's timing view holds no arc from either port, because a Liberty arc is
always counted against a clock at the pin. This includes the path from
``fabric_rst_n`` through one gate to ``ahb_hreadyout``, which the same
bound covers less the output's budget, and which a view read 0.44 ns
better than the sign-off because it counted the budget from the fabric
clock's reference latency. An integrator keeps the bounds below in its own
constraints, from its reset source to the block's pin, less the delay inside
the block, which the sign-off slack below leaves. The mode shift is timed on
the flat netlist with the hand-off SPEF, because the view is written in the
mode func alone, and the 100 ns minimum length is held in no view.

The bounds and the top's sign-off slack at the slow corner (run R32, as
the view check reads them) are listed below.

=================  =====  =============================================  ==========  ==========
Port               Mode   Bound                                          137 MHz     150 MHz
=================  =====  =============================================  ==========  ==========
``core_rst_n``     func   one core period to ``u_core_reset`` (7.299     +3.760 ns   +3.128 ns
                          or 6.667 ns)
``fabric_rst_n``   func   10.0 ns to ``u_fabric_reset``, and 10.0 ns     +4.546 ns   +4.546 ns
                          less the 5.0 ns budget to ``ahb_hreadyout``
``core_rst_n``     shift  40 ns to every reset pin                       +32.883 ns  +32.883 ns
``fabric_rst_n``   shift  40 ns to every reset pin                       +29.546 ns  +29.546 ns
=================  =====  =============================================  ==========  ==========

5 Test
======

5.1 Test Controls
-----------------

The top is full scan. The mode shift is entered with ``scan_en`` and
``test_mode`` high and the tester clock on both clock ports. ``scan_en``
selects the scan input of every flop and opens every clock gate through its
test enable. ``test_mode`` drives every asynchronous reset pin from its reset
port through the bypass mux of each reset synchronizer and reset stage, so
shifted data never reaches a reset pin. ``scan_en`` reaches its flops
through a buffer tree in both levels.

5.2 Scan Chains
---------------

Every chain is clocked by one domain and no chain ends on the first stage of
a synchronizer. The chains of release 2.2's build are listed below.
The top's flops are counted as scan stitching reports them, and the pipe's
chains are added to them. At the top, chain 4k + i passes through chain i of
``u_pipek``.

===========  ========  ==========  ===============================  ==================================
Level        Chains    Clock       Flops                            Ports
===========  ========  ==========  ===============================  ==================================
tmu_pipe     0 to 3    core_clk    594, 596, 596, 596               ``scan_in[3:0]`` west,
                                                                    ``scan_out[3:0]`` east
pegasus_tmu  0 to 3    core_clk    1,087, 1,088, 1,089, 1,088       ``scan_in[19:0]`` south under the
                                   (through ``u_pipe0``)            west spine, ``scan_out[19:0]``
                                                                    south under the east spine
pegasus_tmu  4 to 7    core_clk    790, 792, 793, 792
                                   (through ``u_pipe1``)
pegasus_tmu  8 to 11   core_clk    799, 800, 801, 801
                                   (through ``u_pipe2``)
pegasus_tmu  12 to 15  core_clk    1,060, 1,061, 1,062, 1,062
                                   (through ``u_pipe3``)
pegasus_tmu  16 to 18  core_clk    939, 941, 940, top flops only
pegasus_tmu  19        fabric_clk  92, top flops only
===========  ========  ==========  ===============================  ==================================

The top's chains hold 17,877 flops in all, the 8,349 of the top and 2,382
in each pipe. The longest chain has 1,089 flops, against a limit of 1,200,
and a full load takes 1,089 cycles of 40 ns. The spare flops (70 in each
pipe and 162 in the top) are in no chain (section 6).

Each ``scan_in`` pin of the top drives one ``sg13g2_buf_4`` on the free row
site nearest the pin, which drives the chain's first cell, so that the pin
sees one gate's input and the view lumps no long wire into the port. The
scan stitch places these buffers fixed, and later repair may neither move
nor resize them; the 16 of chains 0 to 15, whose pins lie within 4 um of
each other, share the rows beside their pins. ``test_mode`` drives one
buffer at its pin, and the nets of ``test_mode`` and ``scan_en`` are
repaired as switching nets.

5.3 Shift Simulation
--------------------

The scan shift simulation runs each level's final netlist with cell models
from the slow Liberty. It holds ``scan_en`` and ``test_mode`` high, the resets
high and every other input low, and drives both clock ports from one 40 ns
clock. All chains are first flushed with zeros for 1,216 cycles, and the
pattern 0011 is then shifted for 1,328 cycles. ``scan_out`` is sampled on the
falling edge before each rising edge. A chain passes when the zeros come out
as zeros and the pattern comes out whole, which also gives its length, and
the lengths must add up to the scan flops of the netlist.

Both levels of release 2.2's build passed: the pipe's 4 chains of 2,382
flops and the top's 20 chains of 17,877 flops, through the pipes' final
netlists. The spare flops are counted apart, 70 in the pipe and 442 in the
top with its pipes. The simulation covers shift only, and no capture or
ATPG patterns are delivered.

6 Spare Cells
=============

Both levels hold groups of spare cells, so that a fault found after the
base-layer tape-out can be mended by a change of metal and via masks
alone. Every group holds the 13 cells below, all of them approved cells.

=====================  =====  ====================================================
Cell                   Count  Pins
=====================  =====  ====================================================
``sg13g2_inv_1``       1      input low
``sg13g2_buf_2``       1      input low
``sg13g2_nand2_1``     1      both inputs high
``sg13g2_nor2_1``      1      both inputs low
``sg13g2_mux2_1``      1      data inputs low, select high
``sg13g2_xor2_1``      1      both inputs low
``sg13g2_a21oi_1``     1      A1 and A2 high, B1 low
``sg13g2_sdfrbpq_1``   2      D, SCD and SCE low, RESET_B high, CLK from the
                              group's ``sg13g2_buf_4``
``sg13g2_buf_4``       1      input low, output to both flops' clock pins
``sg13g2_tielo``       2      8 inputs each
``sg13g2_tiehi``       1      7 inputs
=====================  =====  ====================================================

The instances are named ``spare_NN_KIND``, and their tie nets
``spare_NN_tied_K``. Every output but the ties' and the clock buffer's is
left open. The groups, placed as specification section 12.2 describes, are
listed below, with the largest distance from a standard cell to the nearest
spare of a kind and to the nearest spare of that kind in a second group
(``make check-spare-distance``, release 2.2's layouts).

============  ======  ==================================  ==========  ==========
Level         Groups  Where                               Nearest     Second
============  ======  ==================================  ==========  ==========
tmu_pipe      35      logic band                          231.5 um    236.3 um
pegasus_tmu   81      west and east spines and the        222.3 um    241.3 um
                      channels between the pipes
============  ======  ==================================  ==========  ==========

Every standard cell lies within 250 um of a spare of each kind in two
different groups, so that a first fix that uses a group's spares leaves a
second group in reach for the next.

A metal-only change may use Metal1 to Metal5 and Via1 to Via4 in the pipe,
and Metal1 to TopMetal1 and Via1 to TopVia1 in the top. TopMetal1 in the
pipe and TopMetal2 in the top carry only supply, and every spare pin is on
Metal1. A spare flop gets its clock by joining its group's ``sg13g2_buf_4``
input to a net of its clock one level above the leaves that has a load to
spare, which gives it the leaves' insertion delay, and joins a chain of its
own clock nearby. The stage reports the nearest net of each kind for each
group (``reports/spare_sources.txt`` beside each final database). The counts
of such nets that the stage gives for release 2.2's build are listed below.

==============================  ========  ===========
Nets with a load to spare       tmu_pipe  pegasus_tmu
==============================  ========  ===========
``core_clk`` leaves             33        23
``core_clk`` one level above    26        72
``fabric_clk`` leaves           none      4
``fabric_clk`` one level above  none      4
``scan_en`` tree                12        280
==============================  ========  ===========

Where no such net is near, one sink of a full leaf moves behind the spare
buffer, which adds one buffer delay at that sink, and the change must be
timed again. The specification (section 12.4) gives the other rules of a
metal-only change.

Release 1.4 built CONTROL.stop_on_error from twelve of release 1.3's spares
in metal; releases 2.0 to 2.2 hold that logic in their base layers, and
every spare of both levels is unused.

7 Approved Cells
================

Only a yield-approved subset of the standard-cell library may ship. The list
is derived at build time from the installed slow Liberty by removal only,
and keeps 68 of the library's 84 cells. Synthesis and every placement and
repair step take the removed cells as dont-use, and each level's final
netlist and GDS are checked against the list. The Approved Cell Report gives
the cells removed by each rule, the approved cells and the result of the
list check on the final netlist and GDS of both levels. Any cell that the
integration adds inside or beside the block, such as repair buffers, ties or
fill cells, must come from the same list.

8 Open Items and Estimates
==========================

The items below are open or rest on estimates. The project status
(Pegasus-TMU, section 2) keeps the full list.

- Both levels gave SIGNOFF PASS at both grades in the release run R32, and
  every own check passed. Hold is at least +0.092 ns in every mode and
  corner at both levels and grades.
- The top's layout varies with the draw of global placement and with small
  changes of its scripts: release 2.2's three working builds from the same
  RTL ended the flow's spare stage at 150 MHz with +0.121 to +0.195 ns of
  setup, and only the last was signed off.
- The top's timing view holds no arc from the reset ports (section 4). An
  integrator holds their bound in its own constraints, and times the mode
  shift on the flat netlist. Every port group of the view is within 0.010 ns
  of the sign-off in every mode and corner at both grades, scan inputs
  included, once its clock arcs are aligned.
- The top's DRC runs the kit's whole deck with the pipe as a black box,
  once the pipe's own sign-off run has passed on the same GDS.
- Density was not checked at either level, and no metal fill is inserted
  (section 2.6).
- Flat timing of the top with the four pipes' netlists and parasitics
  passes every mode and corner at both grades (150 MHz: setup +0.110 ns,
  hold +0.092 ns; 137 MHz: setup +0.331 ns, hold +0.092 ns).
- The top's pins, outline and obstructions equal release 1.4's; the
  antenna figures of its pins are release 2.2's own (section 1.2).
- No MTBF figure is given for the synchronizers at either grade.
- Equivalence is proved in the mode func only. The mode shift is covered by
  the scan shift simulation and by the benches' test-mode resets.
- In the sign-off run R32 the static IR drop is 0.050% in the pipe and
  0.095% in the top at 150 MHz (0.045% and 0.087% at 137 MHz), each with
  the supply fed over its own pins. It leaves out the top's grid, the parent
  grid and the package, whose drops add to it.
