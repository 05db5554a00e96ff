=====================================
R04 Pipe Routed and First Sign-Off
=====================================

The pipe was taken from its placed database to a routed and merged GDS at
``FILTER_TEXELS`` = 2, and the sign-off command was run on it whole. The
figures by stage are listed below. Slack is the worst over the slow and fast
corners in the mode ``func``.

====================  ===============  =========  ========  ======  ==================
Stage                 Setup WNS (ns)   Hold (ns)  Overflow  DRC     Cell area (um2)
====================  ===============  =========  ========  ======  ==================
placed                +1.099           -0.686     -         -       326,345 (54.1%)
tree, before repair   +0.80            -0.84      -         -       334,349
repaired              +1.000           +0.100     -         -       340,975
global route          +0.969           +0.019     1 edge    -       340,980
routed, extracted     +1.021           +0.046     -         0       340,986 (55.3%)
sign-off, after fix   +1.197           +0.050     -         0       340,990
====================  ===============  =========  ========  ======  ==================

The tree has 468 buffers, 1.30 to 1.39 ns of latency and 88 ps of skew. Hold
repair into the banks' inputs inserted 350 hold buffers, and the banks'
inputs end with +0.06 to +0.09 ns of hold slack at the slow corner. The
global route left one gcell edge over by one track, with free tracks beside
it, and detailed routing finished with no marker.

The first whole run ended with SIGNOFF FAIL on two items.

.. code-block:: text

   FAIL  electrical   114 ports meet logic with no buffer or pad between:
                      core_rst_n, in_valid, ld_addr[8] ...
   FAIL  record       runs/signoff.csv has no row for tmu_pipe

Every other check passed, DRC, LVS, IR drop, antennas and crossings among
them, with setup +1.092 ns, hold +0.0485 ns and 14.33 mW. The ports were
then buffered in the second placement, after scan stitching (259 input and
45 output buffers), and the timing, layout, deck, logic and gate-simulation
groups were run again: all 23 passed, electrical 19 of 19. The record check
needs a whole run with ``--record``, which follows as a run of its own.
