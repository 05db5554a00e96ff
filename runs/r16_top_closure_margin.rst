=====================================
R16 Top Closure With Margin
=====================================

Release 1.0 met the top's setup by 0.026 ns (R14), on paths from span setup's
step select through a lane's operand select into the one-cycle float add.
This record follows the builds that took the top to a margin that holds,
with fewer added cells and hand-off views that agree with sign-off. Each
build is named by a letter after R16 and was made in the working build
folder from the committed scripts of its time. Flow figures are the
router's final stage at the slow corner in the mode ``func``.

1 Span Setup
============

The release build's worst path ran 64 cells deep, 25 of them buffers and
inverters. On that layout, a path into the same register from a lane's own
``held`` register had 0.206 ns of slack, from a product register 0.033 ns
and from the step select 0.001 ns, so the select and the cross-lane operand
cost about 0.2 ns and the add itself left little. The lanes lay up to
2.5 mm apart along the west spine, pulled by the stepper's broadcast to the
four pipes.

Two RTL changes keep the function and the 11-cycle schedule. Each adder
reads operand registers loaded one cycle ahead, so the selects and the
q lane's subtrahend lie ahead of them (specification, section 4.3). The
one-cycle add is built in a near and a far path, proved equal to the
pipe's three-stage add for every operand pair by ``make prove-fadd``.
Synthesized alone at the slow corner, the split add missed 4.5 ns by
0.84 ns and the two-path add met it. The locked testbench, the mutants
(the same three survivors as release 1.0) and coverage passed on the
change, and its review is section 5 of the design review.

The synthesis reserve of 0.5 ns on ``core_clk`` was removed; the top then
synthesized to 33,505 cells against 37,001. Span setup's adder loop is
instead synthesized for 6.6 ns by a maximum delay on paths from its
operand registers (33,938 cells). Its measured gain is small: in R16i,
without it, the loop was the worst path at +0.125 ns in the flow, and in
R16l, with it, the loop read +0.158 ns on a different placement.

2 Crossings of the Pipe Column
==============================

Four builds failed on paths that crossed the pipe column several times,
each a different path, as the topology of the placer's and repair's
buffers changed with small changes of the netlist or the pipe's views.

=====  ==========================  ==========================================  ==============================================
Build  Flow setup (ns)             Path                                        Cause and fix
=====  ==========================  ==========================================  ==============================================
R16b   -2.518 at global route      core reset to ``u_span_reset``, 7 times     placer buffered the nets between the spines
                                                                               before their repeaters: nets held unbuffered
                                                                               until the repeater stands
R16g   -0.329                      merge pixel increment to the pixel count,   setup repair rebuffered the repeaters' nets:
                                   4 times                                     those nets dont-touch once repeaters are fixed
R16j   -1.205                      the same path, 8 times                      the placer's new buffers left east of the
                                                                               pipes while driving west cells: returned west
R16k   -0.688                      merge register to ``scan_out[8]``, twice    a returned buffer drove a port under the east
                                                                               spine: buffers that drive east cells or ports
                                                                               stay east
=====  ==========================  ==========================================  ==============================================

R16h stopped after the tree (-37 ns) because ``core_clk`` itself had become
dont-touch at a repeater of the first repair, and the tree builder left it
without a tree (CTS-9354); clock nets are now left free.

3 Flow Against Sign-Off
=======================

The layout platform's wire script sets every via to a tenth of the
technology LEF's cut resistance, which the sign-off's extraction reads.
The flow's net resistance was about a sixth of the sign-off's, so the flow
now puts the LEF's values back. The router's extraction still reads about
7% more capacitance than OpenROAD's with the same rules, so the flow reads
setup later than the sign-off: in R16n the flow's final stage gave
+0.112 ns and the sign-off's timing +0.219 ns. Hold reads later too, and
the pipe's bank data inputs met hold by 0.000 ns in the flow and missed by
0.0035 ns at sign-off; the ECO now asks for 0.02 ns of hold. The ECO also
compared the timer's slack in seconds with targets in nanoseconds, so any
target above zero had asked for all three rounds whatever the slack.

In R16l the worst path was a ``span_data`` input at +0.065 ns, behind two
delay cells that an earlier stage had put there and 0.54 ns of hold at the
fast corner. The ECO now removes hold cells on paths within 0.1 ns of its
setup target that have more than 0.25 ns of hold, and its hold repair puts
back what the margin needs (153 cells removed in R16n).

4 Idle Cells
============

The diodes at every pipe pin are gone. The pipe's abstract carries the
antenna values of its pins, and the router's antenna repair at global route
reads them: on the routed top of R16n its check found no violation over the
hand-off LEF and 393 over a copy with the gate areas a thousandth
(``make macro-antenna``). The top keeps 3 diodes of the router's repair,
where release 1.0 had 1,651 placed ahead of routing and 2 of repair.

``scan_en`` stays dont-touch through placement and gets a planned tree at
the clock tree stage, split at the pipe column first: 1,212 cells at the
top (about 1,210 needed for 8,425 loads at fanout 8) and 373 in the pipe.
The pipe's stitch removes the tie cell that lost its last load.

The cells that layout added to the top are listed below by step, from
``make added-cells`` on R16n and on a copy of the release build of R15,
whose cells equal R14's.

====================================  ========  ========
Step                                  R14       R16n
====================================  ========  ========
timing buffers                        11,152    6,881
setup repair, rebuilt logic           4,775     452
hold repair                           598       604
clock tree                            1,427     1,444
antenna diodes at pipe pins           1,651     0
scan enable tree (planned)            -         1,212
tie cells                             988       992
port buffers                          472       472
placed cells in all                   53,173    43,945
====================================  ========  ========

In R14 the scan enable tree was built by repair and counted among the
timing and design-repair buffers of its class (1,706 cells).

5 Results
=========

The figures of R16n are listed below. The sign-off timing was run with
``signoff run --only timing`` on that build, and flat timing with
``make flat-timing`` over the hand-off SPEF.

===================================  =========  =========
Figure                               R15        R16n
===================================  =========  =========
top setup, sign-off, func slow (ns)  +0.026     +0.219
top hold, sign-off (ns)              +0.108     +0.107
flat timing setup (ns)               +0.001     +0.218
flat timing hold (ns)                +0.043     +0.080
pipe setup, sign-off (ns)            +0.910     +0.574
pipe hold, sign-off (ns)             +0.036     +0.080
top placed cells                     53,173     43,945
pipe placed cells                    21,316     21,485
===================================  =========  =========

The pipe's setup margin fell because the flow now counts vias at their
resistance, and its hold margin rose with the ECO's hold target. The
whole sign-off of the release commit from a clean build is R17.

6 Not Checked
=============

The adder loop's synthesis constraint was judged on two builds with
different placements, so its gain is not separated from placement
variation. The crossing fixes were each made after one failing build; no
build was made with every netlist change of this release to show that no
other path weaves across the column. The reviewer's comparison of the old
and new span setup by co-simulation and k-induction is not kept in the
repository.
