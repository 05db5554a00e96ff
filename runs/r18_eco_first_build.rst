=====================================
R18 Release 1.2 ECO, First Build
=====================================

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of commit
337041e with an empty build folder. It rebuilt the pipe and release 1.1's
top, synthesized the patched RTL (34,036 cells against 33,934, limit
35,000), ran the ECO stage on release 1.1's final top database, and signed
off the pipe and the ECO'd top. Release 1.1's top came out cell for cell as
in R17 (43,945 placed cells, final flow setup +0.112 ns), so the ECO's start
repeats from the committed files.

The patch comes from ``scripts/eco_cones.py``. It found 60 target registers,
29 new (``u_regs.error_address``) and 31 changed (``bridge_read_data`` bits
0 and 3 to 31, and ``bridge_error``), and no other difference at a register,
an output port or a macro input, with 65,536 random patterns. A first try
with 2,048 patterns missed the changed read data registers, whose new
function differs only when an access to word 8 meets a read, about one
pattern in 2,048. The copied cones stopped at 134 nets of the routed top and
4 complements, so 232 gates and 4 inverters were added. An RTL variant
without the kept read multiplexer net copied 276 gates (a trial, not
kept).

The ECO stage reported the lines below.

.. code-block:: text

   eco: 265 cells added by the patch, 29 of them flops
   eco: 66 cells without a load removed
   eco: eco_clkbuf_leaf_0_core_clk on clknet_13_39__f_core_clk (7 loads before)
   eco: eco_clkbuf_leaf_1_core_clk on clknet_13_37__f_core_clk (7 loads before)
   eco: eco_clkbuf_leaf_2_core_clk on clknet_13_22__f_core_clk (7 loads before)
   eco: eco_clkbuf_leaf_3_core_clk on clknet_13_23__f_core_clk (6 loads before)
   eco: 29 flops stitched ahead of u_span_setup.coef_a\[1\]\[22\]$_DFFE_PP_
   eco: 16 cells added by repair of slew, load and fanout
   eco: 450 nets routed again
   eco_routed: setup WNS 0.112 ns, TNS 0.000 ns, hold WNS 0.105 ns
   eco: 289 cells added, 66 removed, 450 nets routed again

The sign-off command gave SIGNOFF PASS for ``tmu_pipe`` (29 checks) and for
``pegasus_tmu_eco`` (31 checks). The frozen check passed all seven items
against release 1.1's final DEF, with 289 cells added, 66 removed, none
resized or moved and 657 nets routed again. The eight goals passed.

Two faults of the ECO stage were found in this build and mended for R19.
A timing round ran because the flow's setup (+0.112 ns) was under its 0.20
ns target, although that slack was release 1.1's own; it downsized three
patch cells and gained nothing, so a round now runs only where the patch
made setup worse or hold misses its target. Some cone inputs took the
output port nets of ``axi_araddr``, which changed the antenna figures of
those pins in the abstract; a port's own net is now taken last, and the
abstract's pins and obstructions are compared with release 1.1's.

The top's own timing view, checked for the first time, failed at the reset
inputs and the scan inputs' hold in every mode and corner (signoff/pending,
R19). ``make signoff`` therefore ended with that check failing.

The new response cone lengthened the bridge's read path, a crossing bounded
by a 7.299 ns maximum delay, from +2.85 to +1.54 ns of slack at the slow
corner. It is the top's worst path in the mode shift, and it meets its
bound.
