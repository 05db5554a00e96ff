=====================================
R26 Speed Grade
=====================================

This record follows the working builds that took both levels to 150 MHz
(6.667 ns) on the folded RTL of release 2.0, from commit 37873d6 to
8e8b015. Each build was made in the working build folder, or in a copy of
it, from the scripts of its time. Flow figures are the router's final stage
at the slow corner in the mode ``func`` (worst over the slow and fast
corners for hold), read from the stage logs; sign-off figures come from
``signoff run --only timing`` on the build named.

1 Release 1.4 at 150 MHz
========================

Release 1.4's layouts (run R24: the pipe with spare cells and the top after
the metal-only ECO) were timed at 6.667 ns with the 150 MHz constraints, the
hand-off netlists and the hand-off SPEF, one corner a session, in the
flow's timer. The same session with the 137 MHz constraints read +0.216 ns
at the top, where R24's sign-off read +0.217 ns.

=====  ================================================  ========  =========
Level  Class                                             Worst ns  Endpoints
=====  ================================================  ========  =========
pipe   bank 2 read data into its capture flops           -0.060    2
pipe   filter: ``fy_row`` through four ``buf_1``         -0.059    3
       rebuffers to ``level_pixel``, and ``out_pixel``
pipe   reciprocal's error term                           -0.044    1
pipe   texel address ``v_beat``                          -0.038    2
top    span setup's one-cycle add into the operand       -0.416    121
       registers, ``start`` and ``middle``
top    span setup's numerators and multiplier stages     -0.380    60
top    ERROR_ADDRESS, ``axi_arlen``, the load count      -0.074    4
top    the pipes' classes, inside the four pipes         -0.060    32
=====  ================================================  ========  =========

The pipe at 150 MHz read -0.060 ns in all (8 endpoints) and the top -0.416
ns (217 endpoints, TNS -24.7 ns). No port path and no path across the pipe
column failed. The top's worst path ran 46 cells from
``u_span_setup.operand_a[0][19]`` to ``operand_a[0][12]``, with the clock
0.27 ns later at its launch than at its capture and 0.267 ns of common path
pessimism removed. Span setup's three lanes' operand registers lay at y =
953, 2,087 and 499 um of the west spine (s, t, q), and their ``start``
registers spread from y = 593 to 2,529 um.

2 Builds
========

The builds are listed below in order. Builds a to i were made side by side
in copies of the working build folder.

=====  ==================================================  ===============  ==================================
Build  Change                                              Flow setup (ns)  Outcome
=====  ==================================================  ===============  ==================================
1      the folded RTL, both levels at 6.667 ns, nothing    pipe +0.096,     pipe kept from here on
       else                                                top +0.075
2      scan input buffers placed by the scan stitch        -0.276           span setup's ``stage_low``; global
                                                                            route read +0.249, extraction
                                                                            -0.276
3      span setup held in a region of the west spine at    -0.501           span setup -0.342 with 0.48 ns of
       the span port (y = 1,010 to 2,421 um)                                clock skew against it; a core
                                                                            reset recovery path -0.501
a      adder loop synthesized for 6.0 ns, no region        -0.196           logic 3.86, buffers 0.77, wire
                                                                            0.95 ns on 1,727 um of route
b      a with the region at the span port                  stopped          global route overflowed (1,811
                                                                            nets across an edge of 1,493
                                                                            tracks at the pipes' west pins)
c      a with a skew bound of 0.15 ns                      -0.196           the same tree: the bound did not
                                                                            bind
d      b with a skew bound of 0.15 ns                      stopped          as b
e      a with up to 0.30 ns of useful skew                 -0.246           span setup
g      a with the region at the south end of the spine     -0.222           span setup within 1.5 mm; the
                                                                            ECO's later rounds undid gains
h      a with the region at the north end                  stopped          the scan stitch found a chain
                                                                            ending on a synchronizer's first
                                                                            stage
i      g with up to 0.30 ns of useful skew                 -0.018           span setup met; ``span_data``
                                                                            inputs behind hold cells worst;
                                                                            the ECO's rounds read -0.021,
                                                                            +0.074, +0.048, -0.018
4      i, and an ECO round that worsens setup is taken     +0.073           the third round taken back
       back
5      span budget 4.339 ns at 150 MHz (review G3)         +0.158           a new placement draw
6      pins from release 1.4's table                       +0.200           ``make check-pins-1.4`` passes
7      ``test_mode`` buffered at its pin                   +0.179           the buffered net still 2.9 ns of
                                                                            slew behind the buffer
8      ``test_mode``'s port net repaired as ports under    +0.200           the repair left the net whole
       case analysis are, in place of 7                                     (its estimated slew met the limit)
9      7, with the constant lifted for the second          +0.131           electrical passes; the layout of
       placement's repair                                                   R27
10     9, with OpenROAD's antenna check and a diode at     +0.132           the layout of R28
       each pin that it names, in the ECO
=====  ==================================================  ===============  ==================================

Build 1 met timing without a change for the grade, but build 2, with one
change of 20 buffers, missed by 0.276 ns: the top's placement gave span
setup a different spread each time, and its worst path then swung by up to
0.5 ns. Builds a to i were judged on that cause. In build a, the worst path
(``operand_b[0][19]`` to ``start[0][4]``) spanned 1,111 um, routed 1,727
um, and lost 0.28 ns to skew, the launch and capture clock paths parting at
the second of 17 levels of a tree about 3 ns deep, where the 5% derates
count on all but 0.8 ns. The region cut the lanes' spread; at the spine's
middle it pushed the stepper and the reader out and their nets to the pipes
overflowed, and at the north end it moved the AHB bridge's synchronizers
into a chain's end. At the south end it left span setup within y = 11 to
1,492 um. The useful skew alone gave nothing (e) and with the region 0.2
ns (i). The ECO's rounds read each new wiring after extraction, and in i
the second and third rounds lost what the first gained, so a round that
worsens setup is now taken back.

The mean places of span setup's registers are listed below, from the
routed top of release 1.4 (R24), of build 2 and of build 7.

=====================  ===================  ===================  ===================
Registers, s, t, q     Release 1.4 (y, um)  Build 2 (y, um)      Build 7 (y, um)
=====================  ===================  ===================  ===================
``operand_a``          953, 2,087, 499      2,549, 302, 677      314, 805, 203
``start``              1,436, 2,033, 1,011  2,153, 901, 751      769, 1,054, 558
``stage_high``         268, 742, 125        2,467, 132, 825      509, 986, 463
=====================  ===================  ===================  ===================

Builds 7 to 10 keep these places. In build 7 the dispatch and load registers of ``u_pipe3`` stand at y =
1,572 to 2,408 um (mean 2,005 um), north of the region, where the pipe's
pins lie at y = 11 to 831 um, and those of ``u_pipe2`` at 1,554 to 2,427
um (pins at 869 to 1,690 um); their paths meet both grades (R28).

3 Sign-Off Timing of the Working Build
======================================

``signoff run --only timing`` on build 6 passed every timing check at both
grades but ``electrical``: ``test_mode``, a constant of both modes that the
port buffering leaves, drove 0.79 pF of wire from its port to six reset
bypass muxes, 3.16 ns of slew at the slow corner against 2.507 ns. Build 7
buffers it at the pin, and build 9 lets the second placement's repair
take its net as switching; on build 9 the timing checks of the top at 150
MHz passed, ``electrical`` among them (setup +0.212 ns, hold +0.007 ns in
the mode shift at the fast corner).

.. code-block:: text

   pegasus_tmu_150: figures: period_ns=6.667 setup_slack_ns=0.28437 hold_slack_ns=0.11146
   pegasus_tmu:     figures: period_ns=7.299 setup_slack_ns=0.50537 hold_slack_ns=0.11146
   tmu_pipe_150:    figures: period_ns=6.667 setup_slack_ns=0.10021 hold_slack_ns=0.017348
   tmu_pipe:        figures: period_ns=7.299 setup_slack_ns=0.73221 hold_slack_ns=0.017348
   FAIL  electrical   15 of 19 items passed
     fail slew/func/slow_1p08V_125C: 6 pins over; worst _27603_/S 3.16 ns (at most 2.507)

The top's setup at 137 MHz is only 0.221 ns above its 150 MHz figure, so
its worst path at 137 MHz is one whose constraint does not scale with
``core_clk`` (review G2).

4 Pins
======

With release 1.0's pin script, which places each interface's pins within
an edge range, the first builds' top abstract differed from release 1.4's
in 454 of its 550 pins, 66 of them on another layer (``make
check-pins-1.4``). The pins are now placed from a table written from
release 1.4's abstract, which the check rebuilds from commit a407bc3 in 10
minutes 41 seconds; its abstract equals R24's byte for byte. On build 6:

.. code-block:: text

   compare_lef: PASS: 550 pins with 718 shapes and 7 obstruction shapes equal, antenna figures not compared
   compare_lef: FAIL: pin span_valid differs                      (check-pins-1.4-bad)
   check-pin-places: the committed table equals the one written from release 1.4's abstract

5 Hand-Off SDC
==============

The first hand-off of the pipe wrote the mode SDC with the grade's
variables in place (``-period $::core_period``). The stage's new check of
each file's period failed it, as it must, and the SDC writer now puts the
grade's values in their place:

.. code-block:: text

   grep -q -- '-period 6.667' build/spare/tmu_pipe/views/tmu_pipe_func_slow.sdc
   make: *** [tools/spare.mk:108: build/spare/tmu_pipe/views/handoff.stamp] Error 1

6 Spare Cells
=============

The group planner, run on each build's routed levels, placed 34 groups
(442 cells) in the pipe and 80 to 85 groups at the top. On build 7 the
check read, for the largest distance from a standard cell to a spare of
each kind in a second group, at most 236.8 um in the pipe, against 250 um,
and passed at the top; both bad cases failed for their own reasons. The
release figures are R28's.

7 Not Checked
=============

The builds were compared at the flow's stages and by partial sign-off runs;
only R27 and R28 ran the whole sign-off. The placer's seed was not varied, so the
swing between builds 1 and 2 was not measured over several draws.
