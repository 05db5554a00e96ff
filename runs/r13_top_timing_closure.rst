=====================================
R13 Top Timing Closure
=====================================

The new floorplan of R11 held the merge in the east spine, and the flow was
brought to read what the sign-off reads. The top's setup margin at
sign-off went from +0.118 ns (R08) through a miss of 0.34 ns back to a
pass, and this record says what it rests on.

1 Flow Against Sign-Off
=======================

The view checks showed that the flow and the hand-off views had timed with
the kit's Liberty (revision 0.1.4), where the sign-off command reads the
layout platform's copies (0.1.3), and with nominal parasitics at every
corner, where the sign-off's extraction scales capacitance by 1.12 at slow
and 0.88 at fast. The pipe's slow view was up to 0.1 ns optimistic at its
ports. The flow, the views and synthesis now read the platform's Liberty,
and each corner's SPEF carries the sign-off's scale in its unit line. The
flow's final slack then read within 0.04 ns of the sign-off's on the same
layout (-0.376 ns against -0.340 ns).

2 Span Setup
============

Every failing path of the top lay in span setup, from a product register of
one lane through the one-cycle float adder to a register of another lane,
about 60 cells deep. The placer spread the three lanes about 1.8 mm apart
along the 255 um wide west spine, and the launching and capturing registers
were clocked up to 0.38 ns apart.

.. code-block:: text

   Startpoint: u_span_setup.product[2][16]$_DFFE_PP_
   Endpoint: u_span_setup.middle[1][11]$_DFFE_PP_
      3.010    3.010   clock network delay (propagated)
      2.652    9.951   clock network delay (propagated)
              -0.065   slack (VIOLATED)

The attempts are listed below, each judged at sign-off or at the flow's
final stage, which now reads within 0.04 ns of sign-off.

===============================================  ==========================  ========
Attempt                                          Result                      Kept
===============================================  ==========================  ========
both spines held by regions, no buffer added by  sign-off -0.340 ns          no
the placer
synthesis with 0.5 ns more setup uncertainty     flow -0.368 ns              yes
span setup held in a band beside the span port   global route overflowed;    no
                                                 with a corridor, -0.868 ns
tree skew bound 0.15 ns in place of 0.30 ns      flow -0.304 ns              no
only the merge held, placer buffers allowed      flow -0.065 ns              yes
repair may spend area (20% per 1% of period),    flow +0.001 ns, sign-off    yes
ECO up to three rounds aiming at 0.05 ns         +0.026 ns
===============================================  ==========================  ========

3 Results
=========

The release run R14 (commit 6810f14) gave the slacks below, in ns, for
each level in each mode and corner. The shift mode times no recovery or
removal at the top, because the reset bypass drives every reset pin from its
port there.

===========  =====  ======  ======  ========  ======  =======
Level        Mode   Corner  Setup   Recovery  Hold    Removal
===========  =====  ======  ======  ========  ======  =======
tmu_pipe     func   slow    0.910   3.574     0.186   0.563
tmu_pipe     func   typ     2.973   3.945     0.096   0.341
tmu_pipe     func   fast    3.566   4.145     0.036   0.228
tmu_pipe     shift  slow    33.531  34.992    0.186   0.528
tmu_pipe     shift  typ     35.594  35.858    0.096   0.305
tmu_pipe     shift  fast    36.187  36.347    0.036   0.194
pegasus_tmu  func   slow    0.026   2.545     0.338   0.739
pegasus_tmu  func   typ     1.268   4.311     0.195   0.423
pegasus_tmu  func   fast    1.636   5.303     0.108   0.257
pegasus_tmu  shift  slow    2.986   none      0.338   none
pegasus_tmu  shift  typ     4.683   none      0.195   none
pegasus_tmu  shift  fast    5.648   none      0.108   none
===========  =====  ======  ======  ========  ======  =======

Flat timing of the top with the four pipes' netlists and the flow's
parasitics read setup +0.001 ns and hold +0.192 ns at slow, setup
+1.679 ns and hold +0.043 ns at fast in the mode func, and setup +2.964 ns
and +5.646 ns in the mode shift, on the same build.

The five worst setup paths of each level (func, slow) are listed below. The
depth counts the cells after the launching register, with the buffers and
inverters among them in brackets.

===========  ======  ================================  ================================  =======
Level        Slack   Start                             End                               Depth
===========  ======  ================================  ================================  =======
tmu_pipe     0.910   u_coord.u_recip.error_error[10]   u_coord.u_recip.y1_refine[26]     35 (3)
tmu_pipe     0.959   u_coord.index_input[3]            u_coord.step_product[0][21]       31 (4)
tmu_pipe     0.977   u_coord.index_input[3]            u_coord.step_product[2][3]        28 (5)
tmu_pipe     0.994   u_coord.index_input[3]            u_coord.step_product[2][6]        28 (5)
tmu_pipe     1.014   u_coord.u_recip.error_error[10]   u_coord.u_recip.y1_refine[25]     35 (3)
pegasus_tmu  0.026   u_span_setup.step_is[2][6]        u_span_setup.partial[2][13]       64 (25)
pegasus_tmu  0.027   u_span_setup.step_is[2][6]        u_span_setup.middle[2][13]        64 (25)
pegasus_tmu  0.033   u_span_setup.step_is[2][6]        u_span_setup.start[2][13]         64 (25)
pegasus_tmu  0.040   u_span_setup.step_is[2][6]        u_span_setup.middle[2][7]         65 (28)
pegasus_tmu  0.046   u_span_setup.step_is[2][6]        u_span_setup.start[2][3]          71 (30)
===========  ======  ================================  ================================  =======

The pipe's worst paths are the Newton step of the reciprocal and the plane
stepping multiplier, each one cycle of logic, limited by the logic itself.
The top's are span setup's one-hot step select through a lane's multiplier
operand mux and the one-cycle float adder; a quarter to two fifths of their
cells are buffers and inverters that repair put on the spread lanes' long
wires. The worst hold paths (func, fast) are listed below.

===========  ======  =========================================  =========================================
Level        Slack   Start                                      End
===========  ======  =========================================  =========================================
tmu_pipe     0.036   u_bank2.mem_addr[0]                        u_bank2.u_sram, address input
tmu_pipe     0.037   u_bank2.mem_addr[6]                        u_bank2.u_sram, address input
tmu_pipe     0.049   u_bank2.mem_addr[5]                        u_bank2.u_sram, address input
pegasus_tmu  0.108   scan_in[15]                                u_span_setup.held[0][5]
pegasus_tmu  0.110   u_merge.g_lane[1].g_entry[15].stored[31]   u_merge.g_lane[1].g_entry[13].stored[27]
===========  ======  =========================================  =========================================

The pipe's hold is set by the banks' address inputs, which need about 1 ns
of hold at the slow corner (specification, section 8.3) and are padded with
hold cells at every corner; the margin is 0.036 ns at fast.

4 What the Margin Rests On
==========================

The top meets setup by 0.026 ns at sign-off, and the flow's own final stage
reads +0.001 ns. The margin rests on the one layout that the committed
scripts give: when one idle tie cell of the pipe was removed, the pipe's
views changed by a few picoseconds, the top was synthesized and placed
again, and it missed setup by 0.19 ns on a path from ``core_rst_n`` through
the reset bypass's buffer chain. The span setup's lanes still lie far apart,
and the clock tree's insertion of about 3 ns at slow makes each 0.1 ns of
tree skew cost about as much again under the 5% derates.

What would be tried next, in order: placing the three lanes of span setup
next to one another by their operand registers, which needs a placement
guide that the placer's regions do not give without closing them to its
buffers; building the top's tree with a lower insertion delay by a trunk
along the west spine; and registering span setup's cross-lane operands,
which changes the specification's 11-cycle schedule and the RTL.
