=====================================
R29 West Spine
=====================================

This record follows the working builds of release 2.1's top, from commit
092c988 (release 2.0) to the build commit of release 2.1. Each build was
made in the working build folder from the scripts of its time. Flow figures
are the router's final stage at 150 MHz over the slow and fast corners, and
from build 1 on over both modes; sign-off figures are in the release run
R30.

1 Causes
========

Three causes were found on release 2.0's top (run R28) before any build.

- The port budgets count from the register nearest the mean clock arrival,
  which the sign-off's helper picks when the constraints are read. The flow
  read them once per stage, before any parasitics, so its reference
  register differed from the sign-off's: the flow read the span inputs'
  hold at +0.094 ns where the sign-off read +0.007 ns, and asked for no
  hold cell there. Read on the final SPEF, the flow gave +0.015 ns.
- The top's flow constraints are those of the mode func, which hold
  ``scan_en`` and ``test_mode`` low, so no repair after the tree timed the
  chains' shift paths or judged ``test_mode``'s net. The flow's timer takes
  a second mode: with a scene of the mode shift at each corner, given the
  corner's SPEF, it read the span inputs' hold on R28's top at +0.015 ns in
  both modes at the fast corner, 8 ps above the sign-off's +0.007 ns.
- The scan input buffers were placed by the stitch but left movable and
  resizable.

2 Builds
========

The builds are listed below in order. Build 1 carries the fixes of section 1
(both modes behind the tree, constraints read again after each change of
parasitics, the ECO's hold target of 0.05 ns, ``test_mode`` as a switching
net, scan input buffers fixed) and the first west spine plan; each later
build adds its change to the one before.

=====  ==================================================  ===============  ==================================
Build  Change                                              Flow setup (ns)  Outcome
=====  ==================================================  ===============  ==================================
1      regions for each pipe's dispatch and load           -                global route overflowed: 115,578
       registers (strips beside the pins), the stepper                      over capacity, 349% beside
       and span input, span setup and the north units                       u_pipe2's pins; placement -1.472
2      each strip also holds the logic that feeds its      +0.126           congestion 11,323 against R28's
       registers alone (their enable multiplexers)                          35,721; dispatch median 52 to 63
                                                                            um, worst 473 um
3      after placement each dispatch and load register     -0.316           worst 124 um; the pixel count's
       is moved beside the pin that it drives                               crossing from the merge, a
                                                                            ``sdfrbpq_1`` driving 0.187 pF
                                                                            (1.145 ns)
4      a register that drives a crossing takes the next    -0.282           ``scan_out[0]`` crossed the column
       size                                                                 twice; span inputs 0.18 ns short
                                                                            behind hold cells that a taken-
                                                                            back ECO round had removed
5      an ECO round is taken back only when setup worsens  -0.284           ``scan_out[0]``
       by more than 5 ps or with no gain in TNS
6      release 2.0's span setup region with the moves of   -                global route overflowed: 154,870
       build 3                                                              over capacity in span setup's
                                                                            region
7      release 2.0's span setup region without the moves   +0.169           met; the dispatch registers of
                                                                            u_pipe2 and u_pipe3 as in R28
8      build 5 with the placer's inverter chains judged    -0.104           span setup's add loop alone,
       by where they end                                                    ``operand_a[2]`` to ``start[2]``
9      span setup's adders synthesized for 5.7 ns          +0.105           met; seed 2 -0.212 (add loop)
10     adders synthesized for 5.4 ns                       +0.037           seed 2 -0.472, seed 3 +0.266
11     adders at 5.7 ns; repair at high effort             -0.175           seed 2 +0.107, seed 3 +0.178; a
                                                                            pipe's ``out_pixel`` crossed the
                                                                            column twice
12     the placer's buffers on a region's nets returned    +0.102           seed 2 +0.013, seed 3 +0.253; the
       to their loads, chains of them included                              spine-net check found
                                                                            ``u_pipe3/test_mode`` at 131% of
                                                                            its slew limit
13     ``test_mode``'s nets free to be buffered where      +0.125           seed 2 +0.173, seed 3 +0.214; a
       they cross a channel                                                 net at 80.8% of its load limit, a
                                                                            router's antenna diode in a
                                                                            channel
14     the ECO's last slew and load round at a margin of   +0.128           seed 2 +0.173, seed 3 +0.209;
       25%; cells in a channel moved to the spine                           release 2.1 (commit d2c25d5)
=====  ==================================================  ===============  ==================================

In build 1 the strips held the registers alone. Each dispatch register's
enable multiplexer drives that register only, so it belonged to the
stepper, whose region then held it: every register's output ran to the
stepper's region and back. Held with its register (build 2), the
congestion fell to a third of R28's.

The double crossing of builds 4 and 5 came from the placement step that
returns to the west spine the placer's buffers that drive no merge cell and
no east port. It judged a chain of repair inverters by its first stage, so
the first inverter on the path from ``u_merge.g_lane[0].g_entry[14]``,
chain 0's last flop, to ``scan_out[0]`` went to the west spine at y = 3,394
um; the crossing's planned repeaters then took the path across the column
and back (1.083, 0.952, 0.698 and 0.528 ns of four stages). Judged by where
the chain ends (build 8), the initial placement read +0.324 ns where build
5 read -1.704 ns.

Build 7, release 2.0's region with all other fixes, was started as a
release run from commit 52ea46a and stopped once build 9 met timing. A
release run of build 12 from commit f1ecace was stopped when the spine-net
check, run on the working build beside it, found ``test_mode``'s slew, and
one of build 13 from commit 711a6d3 when the same check found a load at
80.8% and the floorplan check an antenna diode in a channel, which the
router of the ECO had put beside a pipe pin (build 14).

Span setup's one-cycle add was synthesized for 6.0 ns, 90% of the period,
since release 2.0. Its strip-bounded region is 206 um wide where release
2.0's took the spine's whole 262 um, and the loop ended 0.104 ns short; at
5.7 ns the synthesized top grew from 34,768 to 35,866 cells and the flow
met with +0.105 ns, but the second draw of global placement missed by
0.212 ns on the same loop. At 5.4 ns (36,307 cells) the draws spread
further, and 5.7 ns was kept.

In build 12 an inverter of ``test_mode`` in the west spine drove the four
pipes' ``test_mode`` pins and a channel repeater on one net, 0.53 pF over
2.5 mm, because the nets of a planned crossing are kept from rebuffering;
the repairs that now treat ``test_mode`` as switching could not buffer it.
``test_mode``'s nets, through buffers and inverters, are exempt from that
rule, since a static control gains nothing from one crossing.

The regions are closed to cells of no group while the placer spreads the
cells, and the timing-driven placer buffers nets as it goes. Its new buffers
belong to no group, so those on nets inside a region were pushed out of it:
a chain on ``u_pipe1/out_pixel[29]`` to the merge stood in the west spine
(build 11, -0.175 ns), and in build 12 about 620 buffers a build were found
outside the region of the unit whose cells they alone drive. Each is now
moved to the centre of its loads once the regions are removed, repeatedly,
so that a chain joins from its end; the same pass for the east spine's
merge had taken one stage of a chain at a time.

3 Spread over Draws of Global Placement
=======================================

The release build and two builds from the same scripts whose first global
placement starts from another random seed (``make PLACE_SEED=2`` and ``3``,
each in a folder of its own from the same netlist; the placer's default
seed is 1) were each timed at the flow's final stage at 150 MHz, over both
modes at the slow and the fast corner.

======  ==========  =========  =================================================  ===============
Seed    Setup (ns)  Hold (ns)  Worst setup path                                   Dispatch worst
======  ==========  =========  =================================================  ===============
1       +0.128      +0.089     ``u_span_setup.operand_b[2][18]`` to               136.8 um
                               ``start[2][8]``
2       +0.173      +0.063     ``u_span_setup.operand_a[2][17]`` to               214.8 um
                               ``middle[2][3]``
3       +0.209      +0.113     ``u_span_setup.operand_a[1][16]`` to               149.8 um
                               ``start[1][12]``
======  ==========  =========  =================================================  ===============

The figures are those of build 14. Each meets setup at 150 MHz in the flow,
and the spread is 0.081 ns, all of it on span setup's one-cycle add. The
worst hold paths are scan links (``SCD`` pins) in the mode shift at the fast
corner. Span setup's registers span 1,319 to 1,520 um of height, and every
dispatch and load register stands within 215 um of its pin. In build 12 the
same three draws read +0.102, +0.013 and +0.253 ns, a spread of 0.240 ns. The flow reads setup below the sign-off (R28: +0.131 ns
in the flow, +0.212 ns at sign-off), but the draws were not signed off.
