=====================================
R19 Release 1.2 Sign-Off
=====================================

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit
6382254 with an empty build folder. It rebuilt the pipe and release 1.1's
top, which came out as in R17 (43,945 placed cells, final flow setup
+0.112 ns), synthesized the patched RTL (34,036 cells), ran the ECO stage
on release 1.1's final top, and signed off the pipe and the ECO'd top. It
took 45 minutes on 15 cores.

1 The ECO
=========

The patch and the stage gave the same cells as in R18: 29 flops, 232 gates
and 4 inverters of the copied cones, 4 clock and 4 scan enable leaf
buffers, 16 buffers of fanout and slew repair, and 66 gates of the old
response cones removed. With every port's own net taken last, the routed
patch first read +0.066 ns of flow setup against the start's +0.112 ns,
because a cone input now reached a flop's output net beside the AXI port.
The timing round upsized two patch cells and brought it back to +0.112 ns,
with 6 nets routed again. The new flops stand in the west spine at
x = 89 to 176 um and y = 2,729 to 2,771 um, among the register file's read
data flops, and the copied gates beside the registers that they serve (picture below, ``make
picture-eco-cells``).

.. image:: ../doc/images/eco_cells.png
   :alt: Cells added by the ECO in the north of the west spine
   :width: 200

The frozen check of the sign-off run reported the figures below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 172 s
           note: placement: frozen.except allows 66 changes
           note: clock_tree: frozen.except allows 33 changes
   cells_added = 289, cells_removed = 66, cells_resized = 0,
   cells_moved = 0, nets_rerouted = 655

The 29 flops were stitched into chain 3, ahead of
``u_span_setup.coef_a[1][22]``, which grew from 1,116 to 1,145 flops. The
four leaf buffers of ``core_clk`` hang on ``clknet_13_22``, ``_23``,
``_37`` and ``_39``, which drove 6 or 7 loads, and the four scan enable
buffers on ``scan_enable_2_12``, which drove 4.

2 Sign-Off
==========

The verdicts are below.

.. code-block:: text

   SIGNOFF PASS tmu_pipe: 29 passed; not applicable: frozen, rebuilt, levels,
                faults, record
   PASS  drc          3 of 3 items passed, 1116 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS pegasus_tmu_eco: 31 passed; not applicable: rebuilt, faults,
                record

The figures of the top before (R17) and after the ECO are listed below.

=====================================  ==============  ==============
Figure                                 pegasus_tmu     pegasus_tmu_eco
                                       R17             R19
=====================================  ==============  ==============
synthesized cells                      33,934          34,036
placed cells                           43,945          44,168
registers                              8,317           8,346
cell area, um2                         865,480         868,967
setup slack, func slow, ns             +0.219          +0.219
hold slack, ns                         +0.107          +0.107
worst slack in the mode shift, ns      +2.851          +1.281
power in the workload, mW              102.40          102.62
static IR drop                         0.070%          0.070%
wire length, um                        3,618,019       3,676,855
line and branch coverage               99.6%, 98.9%    99.6%, 99.0%
mutants caught, all and control        100%, 85%       100%, 85%
DRC markers, whole deck                0               0
=====================================  ==============  ==============

The worst path in the mode shift runs from the bridge's address register
in the fabric domain to ``bridge_read_data``, a crossing bounded by a
maximum delay of 7.299 ns, through the new response cone. The pipe's
figures equal R17's.

The equivalence check proved the ECO'd netlist equal to the patched RTL's
synthesis at every compare point. The rtl check against the patched RTL
passed, with 99 of 26,405 compare points (span setup's ``stage_high``
products) resting on 20,000 random cycles. The mutants check drew no mutant
in the new logic, and its three survivors are release 1.1's. Nine mutants
of the ERROR_ADDRESS logic made by hand (the address without its minus
one, bit 11 stuck, a load on bus errors only, a lost reset, bit 0 of
CONTROL unmasked, a write returning the address, a second error loading,
0x24 mapped, a clear of ERROR clearing the address) each failed the bench's
error_address test; they are not kept in the repository.

3 Own Checks
============

The project's own checks are listed below.

==================================  ==============================================================
Check                               Result in this run
==================================  ==============================================================
two-path add proof                  PASS; the moved near-path bound fails, as it must
pipe pin antenna values             PASS on the ECO'd top, 0 nets in violation over the hand-off
                                    LEF and 394 with its gate areas a thousandth; a LEF without
                                    antenna values fails, as it must
four-state reset check              PASS on both levels' RTL and on the patched top RTL
TopMetal2 spacing (TM2.bR)          PASS on the ECO'd top's GDS
flat timing                         PASS in every mode and corner, setup +0.218 ns and hold
                                    +0.080 ns worst
approved cells                      PASS on the pipe's and the ECO'd top's final netlists, views
                                    and GDS
scan shift                          PASS, pipe 4 chains of 2,382 flops, ECO'd top 20 chains of
                                    17,874
floorplan                           PASS at both levels' placement and on the ECO'd top's final
                                    DEF
bench checks on internals           PASS, 9 runs at each level and 10 with the patched sources;
                                    the bad merge fails
spine nets                          PASS on the ECO'd top, no net joins the spines but through a
                                    channel repeater, worst slew 70.6% and capacitance 79.0% of
                                    the limits; the bypassed repeater fails
frozen exceptions                   PASS, 66 removed cells, exactly those excepted; a longer list
                                    fails, as it must
abstract against release 1.1        PASS, 550 pins with 718 shapes and 7 obstruction shapes equal;
                                    a moved pin fails, as it must
view checks                         FAIL at the top's own Liberty (below); both LEFs, the pipe's
                                    views and the top's netlist with its SPEF pass in every mode
                                    and corner; every bad view fails for its own reason
approved-cell report                written from this build, final check PASS
==================================  ==============================================================

``make signoff`` ended with exit 2 because the check of the top's own timing
view failed. Its lines for the mode func at the slow corner are below.

.. code-block:: text

   scan_inputs  hold   20 ports  worst view 0.7813 (scan_in[17])  sign-off 0.7692
                largest view excess +0.0954 ns (scan_in[2])  FAIL
   resets       setup   2 ports  worst view 4.8969 (fabric_rst_n)  sign-off 4.3131
                (core_rst_n)  largest view excess +3.4453 ns (core_rst_n)  FAIL

The clock arcs of the view were aligned with flat timing for each clock
(``core_clk`` 13.2 ps late at slow, ``fabric_clk`` 2.7 ps). On release
1.1's views, where the alignment was first tried, six port groups read up
to 0.0114 ns too much slack at slow before it, all at clock-related arcs,
and none after it. As a second attempt on the remaining misses, the slow
view of the same layout (a working build equal to R19's, DEF for DEF) was
written with
the budgets' ``sg13g2_buf_4`` driver on every input but the clocks. Its
scan input hold excess stayed at +0.082 ns before alignment (+0.082 ns
without the driver), and the resets' excess did not change, so the driver
is not the cause, and the view was left as it was. The excess at the scan
inputs follows the capacitance of the wire each one drives ahead of its
first cell, which a view can only hold lumped at the pin. The resets' bound
is a maximum delay that ignores clock latency, which a view cannot hold.
Both stand in ``signoff/pending`` with their figures.

``signoff run --release`` was then run on the pipe and on the ECO's
configuration of this build, with the results below.

======================  ====================================
Configuration           ``signoff run --release``
======================  ====================================
``tmu_pipe``            SIGNOFF PASS, 30 passed, 285 s
``pegasus_tmu_eco``     SIGNOFF PASS, 32 passed, 657 s
======================  ====================================

Not checked: density, and metal fill is not inserted. The mode shift is not
covered by equivalence.
