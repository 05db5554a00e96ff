=====================================
R10 Top RTL Check and Array Ranges
=====================================

The top's rtl check had reported 48 registers of span setup's products
(lanes 0 and 2) as differing in next state from the RTL since R06, while
equivalence of the layout with the synthesized netlist and gate-level
simulation passed (R07, R08).

The check's own folder held the RTL as it read it, and its reading was
repeated on a module of two three-element arrays, one reset in a loop and
one without reset, declared by size as span setup declares them
(``logic v [3]``). The reader turned the reset array into a packed vector
in which element 0 became bit 2, and the array without reset into
registers named by element.

.. code-block:: text

   always @(posedge clk, negedge rst_n)
     if (!rst_n) v[2] <= 1'h0;
     else v[2] <= a[0];
   ...
   always @(posedge clk)
     \m[0]  <= _075_;

The same module with ``logic v [2:0]`` came out as ``v[0] <= a[0]``. In span
setup, ``stage_valid`` and ``step_is`` are reset arrays and ``product`` is not,
so the check paired the netlist's lane 0 valid flag with the RTL's lane 2.
Lanes S and Q issue their multiplies in the same steps, so only the
product registers showed it, and only from random start states.

Every array of both levels (58 declarations in 7 files) now has descending
ranges, a rule that the specification states (section 1.1). No function
changed: the benches of both levels passed unchanged, and equivalence of
each level's netlist with its RTL passed.

The results before and after are listed below.

======================================  ======================  ====================
Figure                                  R08                     R14
======================================  ======================  ====================
top rtl check                           48 of 8,340 differ      7 of 7 items passed
pipe rtl check                          passed                  7 of 7 items passed
pending row of the top's rtl item       listed                  removed
======================================  ======================  ====================

The check still rests part of its compare points on random simulation
rather than proof (at the pipe 290 of 8,315), as its notes say.
