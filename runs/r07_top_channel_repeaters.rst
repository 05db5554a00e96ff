=====================================
R07 Top Channel Repeaters
=====================================

The run answered the two layout misses of R06. It was made from commit
84a0599 and ended with a whole sign-off run with ``--record``.

The slew misses came from nets between the spines that crossed a channel of
about 1.6 mm with no repeater. The channels were already blocked when the
first repair ran, so its buffers landed at the channel mouths. The second
placement now opens the channels to that repair's buffers alone, fixes the
41 repeaters that land in them and blocks each channel again around them.
The floorplan check finds only repeaters in the three channels.

The figures before and after are listed below.

===========================================  ===================  ===================
Figure                                       R06                  R07
===========================================  ===================  ===================
placed setup WNS / hold                      +0.169 / +0.144 ns   +0.326 / +0.147 ns
routed setup / hold                          +0.047 / -0.048 ns   +0.165 / +0.100 ns
sign-off setup (func, slow) / hold (fast)    +0.216 / +0.110 ns   +0.118 / +0.106 ns
worst slew, slow corner, limit 2.507 ns      2.707 ns, 3 over     2.478 ns, 0 over
router and sign-off DRC                      0 / 0                0 / 0
placed cells / cell area                     53,241 / 951,061     52,350 / 945,079
===========================================  ===================  ===================

The sign-off run passed 29 checks and failed one.

.. code-block:: text

   FAIL  rtl          48 of 8340 registers' next states differ from the RTL:
                      u_span_setup.product[0][0], u_span_setup.product[0][10] ...
   PASS  electrical   slew/func/slow_1p08V_125C: 0 pins over; worst
                      max_cap43523/A 2.478 ns (at most 2.507)
   N/A   record       18 figures were written to runs/signoff.csv

The rtl miss is not explained. The 48 registers hold the products of two of
the span setup's three multipliers, and the lanes named changed between
builds (0 and 1 in R06, 0 and 2 here). The equiv check, which compares the
layout with the synthesized netlist, passes, and so does the gate-level
simulation of every bench run. The synthesized next-state logic of these
registers was evaluated against the RTL's arithmetic in 6,000 random states
for each lane, states that no run from reset reaches among them, and matched
in all. Synthesis with its unknown-value rule set to keep gave the same
netlist byte for byte, and a provable build changed the netlist but lost
1.2 ns at placement, so it was not carried to sign-off.

Two further checks followed. Equivalence checking of the whole top, with the
pipes as boxes and the synthesis stages as hints, ended undecided after
1,076 s (exit 2), naming no span setup register among its open points. A SAT
check of the netlist's next-state logic for ``product`` of each lane, with
every flop cut into a free input and output, against the RTL's expression
for that register, found no difference in any state for all three lanes, and
found one at once when a bit of the reference was flipped. Neither check is
part of the project. A reading of the RTL in which the reset arrays
``stage_valid`` and ``step_is`` become packed wires in reverse lane order,
while the unreset arrays become memories in lane order, pairs lane 0 with
lane 2 and reproduces the symptom exactly (lanes 0 and 2 differ, lane 1
matches). It is suspected, not confirmed, to be how the rtl check reads
these lines. The miss stands in ``signoff/pending``.

The slew margin is thin: the worst net, a merge FIFO reset from the east
spine to a cell that placement put in the west spine, runs 1.65 mm through a
channel with no repeater. About 420 merge cells still sit in the west spine.
A region for the whole merge pushed 9,726 other cells out of the east spine,
and one repeater on each of the 370 crossing nets cost 3.2 ns, so neither was
kept.
