=====================================
R27 Release 2.0 First Sign-Off
=====================================

``make signoff SIGNOFF_FLAGS=--record`` was started from a fresh clone of
commit 25b5680 with an empty build folder, the first release run of
release 2.0. It rebuilt both levels and signed off the pipe at 150 MHz, and
the top at 150 MHz failed one check. The run was stopped there, and its
recorded figures were not kept.

1 Sign-Off
==========

The layouts of both levels were byte for byte those of the working build
(build 9 of run record R26): the final DEFs of the pipe and the top with
spare cells had the same checksums. The verdicts are below.

.. code-block:: text

   figures: bench_pipe_latency_cycles=22 synth_cells=18867 ... power_mw=16.57
            period_ns=6.667 setup_slack_ns=0.10021 hold_slack_ns=0.017348
   SIGNOFF PASS tmu_pipe_150: 30 passed; not applicable: rebuilt, levels, faults, record
   FAIL  antenna      0 of 1 items passed, 158 s
           fail nets: 1 nets break an antenna rule: net2325 on Metal4 at
                u_pipe3/ld_data[61] (ratio 237.25, at most 200.00)
   PASS  goals        8 of 8 items passed
           note: placed_cells = 47581, with no bound
           note: cells_added = 1079, with no bound
   SIGNOFF FAIL pegasus_tmu_150 (not signed off): 31 passed; failed: antenna

Every other check of the top passed, the whole DRC deck, LVS, the frozen
check against the routed top, the goals, the levels check and the 19 faults
among them.

2 Cause and Fix
===============

The net runs from a repair buffer in the west spine on Metal3 and Metal4
into ``ld_data[61]`` of ``u_pipe3``, whose gate area the pipe's abstract
gives. OpenROAD's antenna check, which the sign-off runs, read a cumulative
ratio of 237.25 on Metal4 (110.08 on Metal3 and 127.17 on Metal4), against
200. The router's own check of the same layout read 151.86 on Metal4 and
reported no violation after detailed routing, at global routing and after
each ECO round, so its antenna repair, which keeps 30% below the limit at
global routing, left the net as it was. A repair with the same margin on
the routed top added 104 diodes on other nets and none on this one.

The top's ECO now writes its layout, runs OpenROAD's check on it
(``flow/common/antenna_check.tcl``), puts an antenna diode beside each pin
that the check names, outside the pipe's keep-out, routes its net again
and runs the check once more, which must name no pin. On the working build
the check named the one pin, the diode's round routed one net again, and
the check then named none; the flow's setup went from +0.131 to +0.132 ns.
The release run R28 starts from that commit.

.. code-block:: text

   eco: OpenROAD's antenna check names 1 pins
   eco: 1 antenna diodes added beside the pins that OpenROAD's check names
   eco: 1 nets routed again
   eco: setup WNS 0.132 ns, TNS 0.000 ns, hold WNS 0.094 ns, TNS 0.000 ns (slow fast)
   eco: OpenROAD's antenna check names no pin after the diodes

3 Own Checks on the Same Layout
===============================

Some own checks were run on the working build, whose layouts equal R27's.
Flat timing passed every mode and corner at both grades (150 MHz: setup
+0.100 ns, hold +0.017 ns; 137 MHz: setup +0.675 ns, hold +0.017 ns). The
spine-net check found every net between the spines behind a channel
repeater, and two nets over the project's margin of 80% of a Liberty limit
at the slow corner, with the limits met:

.. code-block:: text

   PASS crossing: none of 45357 signal nets joins the spines but through a channel repeater
   FAIL slew: worst pin at 86.0% of its limit, over 80%
   FAIL capacitance: worst pin at 81.1% of its limit, over 80%
   u_pipe3/test_mode   limit 2.51 ns   slew 2.16 ns
   max_cap21133/X      limit 0.30 pF   cap 0.24 pF

The first is ``test_mode``'s net, which both modes' constraints hold
constant, so that the repairs after placement leave it; the second a buffer
of placement's repair whose net detailed routing lengthened. They stand in
``signoff/pending``.
