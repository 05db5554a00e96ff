=====================================
R06 Top Routed and First Sign-Off
=====================================

The top was taken from its placed database to a merged GDS with the four
routed pipes as hardened blocks, timed by the pipe's own per-corner views,
and the sign-off command was run on it whole from commit fd9216b. The stage
figures are listed below. Flow slack is the worst of the slow and fast
corners in the mode ``func``.

==============================  ==========================================
Stage                           Result
==============================  ==========================================
synthesis                       36,680 cells, 8,317 registers
floorplan                       die 2,078.88 x 3,417.12 um, spines 264.96
                                and 187.20 um, channels 37.80 um
placement                       setup +0.169 ns, TNS 0, hold +0.144 ns
clock tree                      1,850 buffers on core_clk, latency 1.57 to
                                2.94 ns with the pipes' insertion delay
repair                          setup +0.228 ns, hold +0.100 ns
antenna diodes                  1,768 at the pipes' pins and their loads
global route                    free tracks on every edge over the
                                reserved capacity; setup +0.047 ns,
                                hold -0.048 ns
detailed route                  0 violations, 4.72 m of wire
ECO                             setup -0.008 to +0.021 ns, hold +0.105 ns
final                           53,241 cells, 951,061 um2 without fill
==============================  ==========================================

The merge's output register had taken ``pix_ready`` into the enables of 320
data flops, which missed by 0.55 ns after the tree. It became a two-entry
buffer used in turn, so ``pix_ready`` moves only the read side. Lane regions
were removed because repair then placed select logic up to 1.7 mm away
(-3.9 ns).

The whole run ended with SIGNOFF FAIL on three items.

.. code-block:: text

   FAIL  rtl          48 of 8340 registers' next states differ from the RTL:
                      u_span_setup.product[0][0], u_span_setup.product[0][10] ...
   FAIL  electrical   slew/func/slow_1p08V_125C: 3 pins over; worst
                      remap14223/D 2.707 ns (at most 2.507)
   ERROR record       runs/signoff.csv has no row for pegasus_tmu

Every other check passed: setup +0.216 ns and hold +0.110 ns over all modes
and corners, 0.087% IR drop, DRC and LVS clean, the levels check on the
pipe's passing run, coverage of 99.6% of lines and 98.9% of branches, and
96.7% and 85% of mutants caught.

The rtl miss lies in the span setup's multiplier registers, which carry no
reset. The equiv check passes, so the layout equals the synthesized netlist
and the difference comes from synthesis. At high effort the synthesis tool
builds logic that is correct for every run from power-up, which can differ
from the RTL's next state in states that no run reaches. The slew misses are
on nets that cross a channel unbuffered for about 1.6 mm, because about 420
merge cells were placed in the west spine once the lane regions were gone,
and the channels were closed to every cell.
