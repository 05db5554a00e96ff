=====================================
R31 Release 2.2 Sign-Off
=====================================

Release 2.2 mends the AHB-Lite slave's handling of an address phase that
is sampled while its logic is still in reset, and lays the top out again
with the new RTL. A first mend failed the bench, and three working builds
of the top from the final RTL came before the release run; each failed one
own check, whose cause was mended before the next (section 1). The release
run R31 then built and signed off the layouts of the last one, and its
``make signoff`` stopped on the fold proof alone (section 2), which the
clean run R32 (its own record) repeated once mended.

1 Working Builds
================

The slave's state and its live flag are reset by the synchronized fabric
reset, which releases them two edges after HRESETn rises. An address phase
sampled in those edges was dropped, and HREADYOUT then ended its data phase
with OKAY once the slave was live, so a write had no effect and a read
returned zero. Where HREADY is the slave's own HREADYOUT the master waits
and nothing is lost, which is how the earlier bench wired it; on a segment
shared with other slaves the default slave drives HREADY high after the
reset and the phase is sampled at once. The locked top bench now has such
a segment, and its resets runs failed on release 2.1's RTL.

The first mend held every address phase sampled while the slave was not
live. It failed three bench runs: the bench's write that the bus shows
through a fabric reset was held and executed after the release, and kept
HREADYOUT low after edge 3 (edge 1 with ``test_mode`` high). The mend that
ships drops a held phase when the synchronized reset is still low two
edges after its capture, which is exactly a phase sampled in reset, and
with ``test_mode`` high holds a phase only if HRESETn was high at its
edge. The whole top bench (15 runs), coverage and mutants then passed on
``pegasus_tmu_150``, and the slave's own directed test
(``make ahb-reset``) passed 385 transfers and failed on each of three bad
slaves.

Every build below rebuilt the pipe too, since the stages' inputs gained
the hook file of the router's own commands; its final DEF and that of its
spare stage were equal to those of release 2.1, built from commit d2c25d5
in a clone.

=====  ==============================  ================  =================  ====================================
Build  Change                          Flow setup, ECO   Flow hold, final   Own check that failed
                                       and spare stage
=====  ==============================  ================  =================  ====================================
1      final RTL                       +0.173, +0.134    +0.113 ns          ``check-dispatch``: one load
                                       ns                                   register 283.4 um from its pin
2      dispatch and load registers     +0.194, +0.195    +0.109 ns          ``check-spine-nets``: a net of the
       fixed behind the last repair    ns                                   scan enable tree at 96.4% of its
                                                                            slew limit
3      ``scan_en`` repaired as a       +0.095, +0.121    +0.091 ns          ``check-spare-distance-second-bad``:
       switching net                   ns                                   its window left cells without a
                                                                            nearest spare too
=====  ==============================  ================  =================  ====================================

In build 1, ``u_axi_reader.ld_data[228]`` stood beside its pin
``ld_data[36]`` of ``u_pipe3`` after the placement's move, and 283.4 um
from it on the shipped top (limit 250 um). The placement's setup repair,
which moves cells along late paths, had pulled it 200 um north toward the
AXI reader's logic that it also feeds. The registers are now moved beside
their pins once more behind the last repair (249 of 1,008 stood more than
50 um off) and fixed there; in build 2 the worst of each pipe was 82.5,
84.2, 72.9 and 77.9 um.

In build 2 the input of ``scan_enable_2_0_buffer`` had 2.42 ns of slew
against a limit of 2.51 ns. Both modes hold ``scan_en`` constant, so no
repair judged the scan enable tree's slew (design review T11). It is now
repaired as a switching net, as ``test_mode`` is; in build 3 the top's
worst pin was at 67.4% of its slew limit and 75.6% of its load limit.

The second-group bad case of the spare-distance check dropped the spare
groups of a fixed window, which had to follow each layout; in build 3 it
left cells without a nearest spare too, and in build 2 it did not fail at
all. It now keeps the group nearest a place of the west spine and drops
every other group within 270 um of it. Around (135, 2400) um that failed
on the second group alone on builds 2 and 3 for every radius from 240 to
300 um, and around (135, 1200) um it did not.

Build 3's sign-off timing of the top at 150 MHz (``--only
slack,electrical,clocks,sdc``) read setup +0.107 ns and hold +0.092 ns.

2 Release Run
=============

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` was run from a
fresh clone of commit e08823b with an empty build folder on 15 cores. It
built both levels, the spare stages and the views in 14 minutes, to final
DEFs equal to those of working build 3, signed off the four configurations
in 64 minutes and ran every own check in 17, and ended with exit 2 on
``fold-equiv`` and ``fold-equiv-bad`` alone.

.. code-block:: text

   SIGNOFF PASS tmu_pipe_150: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  rtl          7 of 7 items passed, 511 s             (pegasus_tmu_150)
           note: not a full proof: 106 of 26414 compare points rest on 20000 random
                 cycles (u_span_setup.stage_high[0][10], ...)
   PASS  drc          3 of 3 items passed, 1087 s
   PASS  goals        8 of 8 items passed, 0 s
           note: placed_cells = 44305, with no bound
           note: cells_added = 1053, with no bound
   PASS  faults       22 of 22 items passed, 315 s
   SIGNOFF PASS pegasus_tmu_150: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS tmu_pipe: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pegasus_tmu: 32 passed; not applicable: rebuilt, record
   fold-equiv: rtl/tmu_ahb_slave.sv differs from release 1.4, so it cannot be boxed
   signoff: fold-equiv failed
   signoff: fold-equiv-bad failed

The fold proof compares the RTL with release 1.4's patched sources, with
span input, span setup, the stepper and the merge boxed, and stops unless
every file that the fold left alone has the reference's text. The slave's
file is one of them, and release 2.2 changed it. The reference now takes
release 2.2's change of the slave and its instance as a patch after
release 1.4's (commits 85d1424 and 76af7ce); on this build the proof then
passed for the top (1,947 compare points, 0 differences) and the pipe, and
the bad case ended with one proved difference, as it must.

The figures of both levels at both grades are listed below.

=================================  ==============  ==============  ==============  ==============
Figure                             Pipe, 150 MHz   Top, 150 MHz    Pipe, 137 MHz   Top, 137 MHz
=================================  ==============  ==============  ==============  ==============
setup, worst over modes, corners   +0.113 ns       +0.107 ns       +0.745 ns       +0.328 ns
hold, worst over modes, corners    +0.099 ns       +0.092 ns       +0.099 ns       +0.092 ns
worst setup in the mode shift      +33.366 ns      +1.757 ns       +33.366 ns      +2.389 ns
power in the workload              16.621 mW       110.688 mW      15.193 mW       101.209 mW
leakage                            5.26 uW         11.10 uW        5.26 uW         11.10 uW
static IR drop                     0.050%          0.095%          0.045%          0.087%
=================================  ==============  ==============  ==============  ==============

At both grades the top's worst setup paths run from ``span_data[30]`` and
its neighbours into ``u_span_in.entry_data``, through two delay cells that
hold repair put in for the fast corner (1.02 ns at the slow corner).
The top's worst hold is at the fast corner inside the merge, equal in func
and shift. The other own checks passed. Some lines of their logs are
below.

.. code-block:: text

   AHB RESET PASS: 385 transfers, 385 accesses
   ahb-reset-bad: the test failed on every bad slave, as it must
   flat_timing: func/slow    setup WNS    0.110 ns              (150 MHz)
   flat_timing: func/slow    setup WNS    0.331 ns              (137 MHz)
   flat_timing: func/fast    hold  WNS    0.092 ns              (both)
   scan_shift: PASS, 20 chains, 17877 scan flops
   scan_shift: 442 spare flops outside the chains
   XPROP PASS pegasus_tmu: 2111 samples, no unknown control output
   check_floorplan: ok   dispatch: u_pipe1 252 registers for 252 pins, median 30.4 um,
                         worst 84.2 um                          (u_pipe0, u_pipe2, u_pipe3:
                                                                 82.5, 72.9, 77.9 um)
   PASS crossing: none of 42469 signal nets joins the spines but through a channel repeater
   PASS slew: worst pin at 67.4% of its limit
   PASS capacitance: worst pin at 75.6% of its limit
   spare_distance: PASS                                         (pipe: 236.3 um, top: 241.3 um)
   check-spare-distance-second-bad: the top with one group in a stretch of 270 um failed on
                                    the second group, as it must
   check_views_top_liberty: ... axi_inputs hold 62 ports ... largest view excess +0.0050 ns
                            (axi_rdata[52])  ok                 (largest at both grades)
   compare_lef: PASS: 550 pins with 718 shapes and 7 obstruction shapes equal,
                antenna figures not compared                    (check-pins-1.4)

3 Pictures
==========

.. image:: ../doc/images/pegasus_tmu_routed.png
   :alt: Routed top of release 2.2
   :width: 285

.. image:: ../doc/images/spare_cells_top_2_2.png
   :alt: Spare groups of release 2.2's top
   :width: 285
