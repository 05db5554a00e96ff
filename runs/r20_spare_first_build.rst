=====================================
R20 Spare Cells, First Build
=====================================

The spare stages of release 1.3 were first run in the working build of
commit 6ddfeb1, on release 1.1's pipe and release 1.2's top as R19 built
them, and both levels were signed off there. The run found two faults of
the stage and its configuration, both mended before the clean builds R21
and R22.

1 Stages
========

The group places came out as the plan's (specification, section 12.2): 22
groups in the pipe, largest planned distance 214.8 um, and 42 at the top,
221.1 um. Each stage took about a minute and a half on 8 threads. The stage
logs gave the lines below.

.. code-block:: text

   tmu_pipe     spare: 22 groups, 286 cells
                spare: largest distance of a spare from its group's place 109.3 um
                spare: 88 nets routed again
                antenna: 0 violations after the spare routing
   pegasus_tmu  spare: 42 groups, 546 cells
                spare: 20 scan input buffers
                spare: largest distance of a spare from its group's place 48.1 um
                spare: 208 nets routed again
                antenna: 0 violations after the spare routing

The groups stand as drawn below (``make picture-spare-cells``, spare cells
in red over the standing cells), the pipe's 22 on its logic band and the
top's 42 along both spines and in the three channels.

.. image:: ../doc/images/spare_cells_pipe.png
   :alt: Spare groups of the pipe
   :width: 400

.. image:: ../doc/images/spare_cells_top.png
   :alt: Spare groups of the top
   :width: 250

The pipe's group at the west edge (``spare_13``, planned at x = 5.8 um among
the input registers) found free sites only up to 103 um away, which the
distance check still passed. No repair cell was added at either level, and
the router added no antenna diode.

2 Faults Found
==============

The pipe's first sign-off stopped in equiv: the equivalence tool would not
read the netlist, because each tie cell ``spare_NN_tie_K`` drove a net of
the same name. The tie nets were renamed ``spare_NN_tied_K``.

The top's first sign-off failed frozen on its netlist item alone:

.. code-block:: text

   FAIL  frozen       6 of 8 items passed, 209 s
     fail netlist: 20 changes: input15189 (was sg13g2_buf_1 A=scan_in[0], is
          sg13g2_buf_1 A=scan_in_buffer_0.X), ... and 15 more
     fail listed: 1 frozen.except names that match no change: scan_in_buffered_*

The check keys a change by the cell whose pin moves to another net, so the
exceptions named the new nets in vain. They now name the first cell of each
scan input's net (13 input buffers, 6 buffers of earlier repair and one
delay cell), and a run of frozen alone then passed 8 of 8. The top's
verdict was otherwise a pass in every check, record aside, which had no row
for the new configurations yet.

3 Figures
=========

The figures of each level before (R19) and after the stage are listed
below, from the whole sign-off runs.

==================================  ===========  ===========  ===========  ===========
Figure                              Pipe R19     Pipe R20     Top R19      Top R20
==================================  ===========  ===========  ===========  ===========
placed cells                        21,485       21,771       44,168       44,734
cells added, moved, removed,        -            286, 0, 0,   -            566, 0, 0,
resized                                          0                         0
nets rerouted (sign-off's count)    -            164          -            446
setup slack, func slow              +0.574 ns    +0.572 ns    +0.219 ns    +0.217 ns
hold slack, every mode and corner   +0.080 ns    +0.080 ns    +0.107 ns    +0.107 ns
worst slack in the mode shift       +33.19 ns    +33.19 ns    +1.281 ns    +1.282 ns
power in the workload               15.174 mW    15.176 mW    102.62 mW    102.63 mW
leakage, typical corner             5.09 uW      5.16 uW      11.16 uW     11.29 uW
static IR drop                      0.056%       0.056%       0.070%       0.070%
DRC markers, whole deck             0            0            0            0
==================================  ===========  ===========  ===========  ===========

The largest distance from a standard cell to a spare of each kind, on the
final DEFs (``make check-spare-distance``), was 224.2 um in the pipe
(``sg13g2_mux2_1``, at ``hold3344``) and 233.8 um at the top
(``sg13g2_inv_1``, at ``_51120_`` in the north-east corner of the west
spine), against 250 um. The copy of the top without the spares of the west
spine between y = 1,500 and 2,100 um read up to 504.7 um and failed.

The top's own timing view passed in every mode and corner: the scan inputs'
hold now reads at most 0.0039 ns above the sign-off (``scan_in[1]``, slow),
against 0.0821 ns in R19 on the same check, and the reset ports hold no arc
while the hand-off SDC bounds them as the sign-off does. Release 1.2's view,
with its arcs at the reset ports, fails that check (``make check-views-bad``).

4 Unchecked
===========

No metal-only change was made on the spares, so the clock, skew and hold
effects of joining a spare flop to the tree (design review P6), the routing
room across the channels (P24) and the cut of a tie net (P10) are not
measured. Density and fill are unchecked, as in every release.
