==========================================
Pegasus-TMU Projective Texture Paint Unit
==========================================

1 Overview
==========

The Pegasus-TMU is the texture paint unit of a 2D vector graphics GPU. It
receives plane equations and spans from the rasterizer, samples a projectively
mapped texture for every pixel with bilinear or trilinear filtering, and
returns filtered ARGB pixels to the blend unit in span order. Textures are
loaded over an AXI4 read port into a 4,096-texel window held in SRAM. An
AHB-Lite port gives access to control, status, error and counter registers.

The unit is built as two hardened levels on IHP SG13G2. The top
``pegasus_tmu`` holds the bus interfaces, span setup, the stepper and the
output merge. The partition ``tmu_pipe`` is one pixel pipe and is placed four
times (``u_pipe0`` to ``u_pipe3``). Each pipe keeps its own copy of the
texture window in four 256x64 single-port SRAM banks, so the unit has sixteen
SRAMs.

The unit runs at 137 MHz (7.299 ns) on ``core_clk``, and from release 2.0
the same layouts also at 150 MHz (6.667 ns, section 14). The AHB-Lite slave
runs on ``fabric_clk`` at 100 MHz, asynchronous to ``core_clk``, at both
grades.

1.1 Units
---------

The units and their level are listed below. Each is one module in one file.

=========================  =====  ================================================================
Module                     Level  Function
=========================  =====  ================================================================
``tmu_ahb_slave``          top    AHB-Lite slave in the fabric domain, request bridge to the core
``tmu_regs``               top    control, status, error, descriptor and counter registers
``tmu_span_in``            top    two-entry skid buffer at the span port
``tmu_span_setup``         top    plane evaluation at span start, numerators, span log term
``tmu_stepper``            top    four-pixel span stepper, lane dispatch, credits
``tmu_axi_reader``         top    AXI4 read master, descriptor check, load broadcast
``tmu_merge``              top    return FIFOs, step FIFO, span-order output, credit return
``tmu_recip``              pipe   1/q from a seed table and one Newton iteration
``tmu_coord``              pipe   plane stepping, u, v and level of detail
``tmu_addr``               pipe   wrap or clamp, quad coordinates, bank addresses
``tmu_bank``               pipe   SRAM bank wrapper (four per pipe)
``tmu_texsel``             pipe   texel select, RGB565 and ARGB4444 expansion
``tmu_filter``             pipe   bilinear and level lerp
``tmu_sync``               both   two-flop synchronizer
``tmu_reset_sync``         both   reset synchronizer with test bypass
``tmu_clock_gate``         both   integrated clock gate with test enable
``tmu_reset_stage``        both   registered reset with test bypass
=========================  =====  ================================================================

The ports, beats, registers and reset behaviour seen from outside are given
in the interface document. The package ``tmu_pkg`` holds the shared constants and the localparam
``FILTER_TEXELS``. The package ``tmu_float_pkg`` holds the arithmetic of
section 3 as functions shared by both levels.

Every array in the RTL is declared with descending ranges (``[N-1:0]``) in
all its dimensions. An array declared by size (``[N]``) is numbered upward by
element, and a reader that turns it into a vector numbers its bits downward,
so element and bit numbering can disagree between the tools that read the
RTL. Declared by size, the span setup's reset arrays were read with lane 0
and lane 2 exchanged by the equivalence check of the registers.

2 Number Formats
================

2.1 Plane Float
---------------

The plane coefficients and every intermediate value named ``s``, ``t``, ``q``,
``r``, ``u`` and ``v`` use a 24-bit float. The fields are listed below.

=====  =======  ===========================================
Bits   Field    Meaning
=====  =======  ===========================================
23     sign     1 is negative
22:16  exp      biased exponent, bias 63
15:0   frac     fraction with a hidden leading one
=====  =======  ===========================================

A value with ``exp`` = 0 is zero, whatever its sign and fraction. Any other
value is (-1)^sign x (1 + frac/2^16) x 2^(exp-63), so the magnitudes run from
2^-62 to just below 2^65. There are no subnormals, infinities or NaNs.
Arithmetic results are always written with a canonical zero (all 24 bits
zero). A result whose exponent would exceed 127 saturates to the largest
magnitude of its sign (``exp`` = 127, ``frac`` = 0xFFFF). A result whose
exponent would fall below 1 becomes zero, except in ``recip`` (section 3.5).

The magnitude of a nonzero float is ordered by the 23-bit integer
``{exp, frac}``.

2.2 Level Fixed Point
---------------------

Log terms and levels of detail are signed fixed-point numbers with four
fraction bits (units of 1/16 level). The span log term is 12 bits wide, and a
pixel's unclamped level is 14 bits wide.

2.3 Texture Coordinates
-----------------------

The normalized coordinates ``u`` and ``v`` are converted to 24-bit signed
fixed point with 14 fraction bits, so one texture repeat is 16,384 units.
Texel positions within a level carry eight fraction bits.

2.4 Pixels and Texels
---------------------

A texel is 16 bits. A pixel is 40 bits, ARGB 10:10:10:10 with alpha in bits
39:30, red in 29:20, green in 19:10 and blue in 9:0.

3 Arithmetic
============

Every operation below is defined on integers, bit for bit. The reference
model and the RTL implement exactly these steps. ``>>`` on a signed value is
an arithmetic shift (floor), and every other shift is logical.

3.1 Integer to Float
--------------------

``i2f(n)`` converts an unsigned integer below 2^17 exactly. For n = 0 the
result is zero. Otherwise, with k the index of the most significant one,
``exp`` = 63 + k and ``frac`` = (n << (16 - k)) mod 2^16, sign 0.

3.2 Multiply
------------

``fmul(a, b)``:

1. If either operand is zero, the result is zero.
2. ma = 2^16 + a.frac and mb = 2^16 + b.frac (17 bits each), p = ma x mb
   (34 bits).
3. If p[33] = 1, frac = p[32:17] and e = a.exp + b.exp - 62. Otherwise
   frac = p[31:16] and e = a.exp + b.exp - 63. The dropped bits are
   truncated.
4. sign = a.sign xor b.sign. Then e < 1 gives zero and e > 127 saturates.

3.3 Add
-------

``fadd(a, b)``:

1. If a is zero the result is b, and if b is zero the result is a. A zero
   result is written as the canonical zero, so an operand with ``exp`` = 0
   and a nonzero sign or fraction never passes through unchanged.
2. Let x be the operand of larger magnitude and y the other. If the
   magnitudes are equal, x is a.
3. If the magnitudes are equal and the signs differ, the result is zero.
4. mx = (2^16 + x.frac) << 3 and my = ((2^16 + y.frac) << 3) >> d, with
   d = x.exp - y.exp. Both are 20 bits, and bits shifted out of my are
   dropped (a shift of 20 or more gives 0).
5. With equal signs, m = mx + my (21 bits). If m[20] = 1, m = m >> 1 and
   e = x.exp + 1, otherwise e = x.exp.
6. With different signs, m = mx - my, which is greater than zero. m is shifted
   left by z, the number of leading zeros of m within 20 bits, and
   e = x.exp - z.
7. frac = m[18:3], sign = x.sign. Then e < 1 gives zero and e > 127
   saturates.

``fsub(a, b)`` is ``fadd(a, b')`` where b' is b with its sign inverted (a
zero b stays zero).

3.4 Log Approximation
---------------------

``flog2(a)`` gives a 12-bit signed level value. For a nonzero a it is
((a.exp - 63) << 4) + a.frac[15:12], which is exact at powers of two and
linear between them. For zero it is -2048.

3.5 Reciprocal
--------------

``recip(q)`` gives 1/q from a seed table and one Newton iteration.

1. If q is zero, the result is the largest positive value (0x7FFFFF).
2. m = 2^16 + q.frac (scale 2^16) and k = q.frac[15:10].
3. The seed is y0 = T[k], where T[k] = floor((2^20 + 129 + 2k) / (258 + 4k)),
   which is 2^19 / (129 + 2k) rounded to nearest. It is 1/m at the middle of
   the k-th interval, at scale 2^12. T[0] = 4064 and T[63] = 2056.
4. e1 = m x y0 (29 bits, scale 2^28).
5. d = 2^29 - e1, and d14 = d >> 14 (scale 2^14).
6. y1 = y0 x d14 (27 bits, scale 2^26).
7. If y1 >= 2^26, frac = 0 and e = 126 - q.exp. Otherwise
   y = max(y1, 2^25), frac = y[24:9] and e = 125 - q.exp.
8. sign = q.sign. If e < 1 the result is the smallest magnitude of that sign
   (``exp`` = 1, ``frac`` = 0), so that the level stays defined.

Over all 65,536 fractions the largest relative error of ``recip`` is
1.26e-4, about 2^-12.95.

3.6 Float to Fixed
------------------

``tofix(a)`` gives a 24-bit signed number with 14 fraction bits. For zero it
is 0. Otherwise m = 2^16 + a.frac and h = a.exp - 65. If h >= 0,
mag = m << h, else mag = m >> -h (zero when -h > 16). A mag of 2^23 or more
becomes 2^23 - 1. The result is -mag for a negative a and mag otherwise, so it
rounds toward zero.

3.7 Lerp
--------

``lerp(a, b, w)`` for 10-bit channels a and b and an 8-bit weight w is
a + (((b - a) x w + 128) >> 8), with b - a signed. The result lies between a
and b.

4 Span Setup
============

4.1 Evaluation
--------------

For a SPAN at (x, y) with n pixels, span setup computes the values below, in
this order of operations, with xf = i2f(x), yf = i2f(y) and
mf = i2f((n - 1) >> 1). Here c stands for each of s, t and q, with
coefficients Ac, Bc and Cc.

==========  ================================================================
Value       Definition
==========  ================================================================
c0          fadd(fadd(fmul(Ac, xf), fmul(Bc, yf)), Cc)
cm          fadd(c0, fmul(Ac, mf)), the value at the middle pixel
Nsx         fsub(fmul(As, q0), fmul(s0, Aq))
Ntx         fsub(fmul(At, q0), fmul(t0, Aq))
Nsy         fsub(fmul(Bs, qm), fmul(sm, Bq))
Nty         fsub(fmul(Bt, qm), fmul(tm, Bq))
==========  ================================================================

The x numerators are exact constants along a span. The y numerators vary
along x, and are taken at the middle pixel (n - 1) >> 1.

4.2 Span Log Term
-----------------

The span log term L is the largest of the four values below, a 12-bit
signed level value. Zero numerators give -2048 and take no width term.

- flog2(Nsx) + 16 x log_width, and flog2(Nsy) + 16 x log_width
- flog2(Ntx) + 16 x log_height, and flog2(Nty) + 16 x log_height

4.3 Timing
----------

Setup takes at most 12 cycles from the acceptance of one SPAN to the
acceptance of the next, hand-off to the stepper included. The schedule below
takes 11, with one multiplier (two cycles, product then normalize) and one
adder (one cycle) for each of s, t and q.

=====  ==================================  ==============================
Cycle  Multipliers (s, t, q)               Adders
=====  ==================================  ==============================
0      coefficient copy, i2f of x, y, m
1      As xf, At xf, Aq xf
2      Bs yf, Bt yf, Bq yf
3      As mf, At mf, Aq mf
4                                          A xf + B yf
5                                          c0
6      As q0, At q0, s0 Aq                 cm
7      Bs qm, t0 Aq, sm Bq
8      Bt qm, tm Bq                        Nsx
9                                          Nsy, Ntx
10                                         Nty
11                                         log term, hand-off
=====  ==================================  ==============================

Each adder reads two operand registers of its own, which are loaded at the
end of the cycle before each add. The first operand of A xf + B yf and of
Ntx (the products A xf and At q0) is the product register's present value.
Every other operand is a product as its multiplier writes it, the previous
sum or Cc. The operand selects and the q lane's products, which the s lane
subtracts for Nsx, Nsy and Nty, therefore act ahead of the operand
registers, and the add has the whole cycle to the registers that take its
result. The schedule above is the same with and without these registers
(run record Top Timing Closure, section 4).

The one-cycle add is built in two paths that give the result of section 3.3
exactly. The near path takes a subtraction of operands whose exponents differ
by at most one, where the aligned operand loses no bit and the difference can
need a long normalizing shift. The far path takes every other case, which
needs at most one bit of normalization. A SAT proof over every pair of
operands holds the two-path add to the pipe's three-stage form of the same
add (section 5.8), ``make prove-fadd``.

The result is double-buffered, so setup of the next span overlaps the
stepping of the current one. A 64-pixel span steps for 32 cycles at
``FILTER_TEXELS`` = 2 (bilinear), so spans of 64 pixels run at the full
rate.

5 Pixel Pipe
============

5.1 Inputs
----------

For each pixel the stepper sends the pipe s0, t0, q0, the x derivatives As,
At, Aq, the pixel index i, the span log term L, the mode and the blank flag
(window invalid), together with the active descriptor. The pipe reads these
inputs only in a cycle with ``in_valid`` high. The first pixel may follow the
pipe's reset release by four cycles and the last bank write of a load by one
cycle. A core reset drops every pixel in flight and keeps the bank contents.
The issue spacing of section 5.7 applies to blank pixels too.

5.2 Per-Pixel Arithmetic
------------------------

1. c = fadd(c0, fmul(Ac, i2f(i))) for each of s, t and q.
2. r = recip(q).
3. u = fmul(s, r) and v = fmul(t, r).
4. The level is lambda = L + 2 x flog2(r), 14 bits signed, clamped to
   [0, 16 x (levels - 1)].
5. Trilinear: l0 = lambda >> 4, l1 = min(l0 + 1, levels - 1) and the level
   weight is wl = (lambda mod 16) << 4. Bilinear: l0 = min((lambda + 8) >> 4,
   levels - 1), the nearest level.
6. U = tofix(u) and V = tofix(v).

5.3 Texel Footprint
-------------------

For a level l the width is W_l = max(1, 2^log_width >> l) and the height H_l
likewise, with lw_l = log2 W_l and lh_l = log2 H_l.

1. X = ((U << lw_l) >> 6) - 128, a texel position with eight fraction bits
   measured from texel centres (signed, at least 31 bits).
2. x0 = X >> 8, x1 = x0 + 1 and the weight fx = X mod 256.
3. Wrap: xk = xk mod W_l. Clamp: xk = min(max(xk, 0), W_l - 1).
4. y0, y1 and fy follow from V, lh_l and clamp_v alike.

The footprint is the four texels (x0, y0), (x1, y0), (x0, y1) and (x1, y1).

5.4 Texture Window
------------------

The window holds 1,024 quads of 2x2 texels, 256 in each of four banks. A quad
is one 64-bit word. The texel order in a word is listed below.

======  =================================
Bits    Texel of quad (qx, qy)
======  =================================
15:0    (2qx, 2qy)
31:16   (2qx + 1, 2qy)
47:32   (2qx, 2qy + 1)
63:48   (2qx + 1, 2qy + 1)
======  =================================

A level is QW_l = max(1, W_l / 2) quads wide and QH_l = max(1, H_l / 2)
quads high. A level of width 1 uses only the left texels of its quads, and a
level of height 1 only the upper ones. The other texels are padding, and are
never sampled.

The texel (x, y) of level l lies in quad qx = x >> 1, qy = y >> 1, in the
16-bit field ``{y[0], x[0]}`` of that word. The quad is in bank
``{qy[0], qx[0]}`` at word address

    bbase_l + (qy >> 1) x QW2_l + (qx >> 1)

with QW2_l = max(1, W_l >> 2), QH2_l = max(1, H_l >> 2) and bbase_l the sum
of QW2_k x QH2_k over the levels k < l. Because every side is a power of two,
a level is one quad or an even number of quads wide and high. Under wrap and
clamp the four texels of a footprint therefore lie in one word, or in
different words of different banks, so one footprint is one read of each
bank. A chain of 4,096 texels or fewer needs at most 256 words of a bank.

5.5 Texel Expansion
-------------------

Texels expand to ARGB 10:10:10:10 by repeating their high bits, as listed
below.

=========  =============================  ===============================
Format     Texel bits                     Expansion
=========  =============================  ===============================
RGB565     r = 15:11, g = 10:5, b = 4:0   A = 0x3FF, R = {r, r}, G = {g, g[5:2]}, B = {b, b}
ARGB4444   a = 15:12, r = 11:8, g = 7:4,  each c = {c, c, c[3:2]}
           b = 3:0
=========  =============================  ===============================

5.6 Filter
----------

For each channel of the footprint at level l, top = lerp(c00, c10, fx),
bottom = lerp(c01, c11, fx) and p_l = lerp(top, bottom, fy). A bilinear pixel
is p_l0. A trilinear pixel is lerp(p_l0, p_l1, wl). A pixel of a blank span is
zero.

5.7 Pipeline and Issue Rule
---------------------------

A pipe has no stall. It takes one pixel on ``in_valid`` and returns it on
``out_valid`` a fixed number of cycles later, the same for both modes, so
pixels leave a pipe in issue order. The latency is at most 22 cycles. Its
measured value is given in the pipe's stage table (section 5.8).

With ``FILTER_TEXELS`` = 4 a footprint is read and filtered in one cycle. A
trilinear pixel reads level l0 in one cycle and level l1 in the next. The
pipe therefore accepts a new pixel one cycle after a bilinear pixel and two
cycles after a trilinear pixel, whatever the new pixel's mode. With
``FILTER_TEXELS`` = 2 the spacing is two and four cycles. An assertion at the
pipe input checks the spacing, and an assertion in ``tmu_bank`` fires on two
different words of one bank in one cycle.

5.8 Stage Table
---------------

The pipe's stages are listed below for ``FILTER_TEXELS`` = 2. Cycle 0 is the
cycle of ``in_valid``, and stage n holds the pixel in cycle n.

=====  ===============================================================
Stage  Operation
=====  ===============================================================
1      input registers, descriptor captured with the pixel
2      Ac x i2f(i) as a 17x6 product
3      add: compare, swap and align
4      add: mantissa sum
5      add: normalize, giving s, t and q
5      seed T[k]
7      error term m x y0
8      Newton step y1
9      pack r, first halves of s x r and t x r
10     u and v, lambda, clamp, l0, l1 and wl
11     tofix, footprint held for level l1 and the second row
12     level size, x0, x1, fx, y0, y1, fy and level base
13     wrap or clamp, quad words, bank select into the SRAM input flops
14     SRAM access
15     read data captured with no logic ahead
16     texel select and expansion, blank gives zero
17     horizontal lerp
18     vertical lerp
19     level-0 result held
20-22  level lerp or pass-through, output register
=====  ===============================================================

The latency is 22 cycles at ``FILTER_TEXELS`` = 2 and 20 cycles at 4, for
both modes. At width 2 the filter takes one row of a footprint per cycle and
holds the upper row, and a bilinear pixel waits so that both modes leave at
the same time. The pipe testbench measures the figure
(``FIGURE pipe_latency_cycles``).

6 Stepper, Credits and Merge
============================

6.1 Steps
---------

The stepper walks a span four pixels at a time. Step k issues pixels 4k to
4k + 3 to pipes 0 to 3, with a lane mask for the pixels that exist, so the
last step of a span may have one to four lanes, and every span starts at lane
0. A step never holds pixels of two spans. The stepper issues a step only when
every pipe in the lane mask has a credit and the issue rule of section 5.7
allows it after the previous step. The spacing is counted from the previous
step whatever its lanes.

6.2 Credit Loop
---------------

Each pipe has a return FIFO in ``tmu_merge`` and a credit counter in the
stepper that starts at the FIFO depth. A credit is taken when a pixel is
issued. The loop, counted cycle by cycle for a pipe latency of 22, is listed
below.

======  ============================================================
Cycle   Event
======  ============================================================
0       stepper issue, credit taken
1       dispatch register, ``in_valid`` at the pipe
23      ``out_valid``
24      pixel stored in the return FIFO
25      pixel in the lane's head register, pop decided in the centre
26      credit register
27      credit usable by the stepper
======  ============================================================

The loop is 27 cycles. At ``FILTER_TEXELS`` = 2 a pipe takes a pixel at most
every second cycle, so it needs 14 credits for the full rate, and the FIFO of
26 entries of 40 bits leaves 12 spare. At ``FILTER_TEXELS`` = 4 the same FIFO
would give 26/27 of the rate, 96%. The head-register cycle was added to keep
the 26-to-1 select out of the paths across the east spine (design review,
finding D1).

6.3 Merge
---------

Each lane's return FIFO lies beside its pipe's east edge. Its entries are
written through one clock gate each, and a one-hot read pointer selects the
entry that fills the lane's two head registers. Every path from a lane to
the merge centre at mid-height runs from register to register. The centre
takes a lane's first head register, or its second while the pop for that
lane is still one cycle away.

The merge keeps the lane mask and a span-end flag of each issued step in a
step FIFO of 26 entries. It pops the oldest step when every pipe in its mask
has a pixel in its head register. The output is a two-entry buffer whose
entries are written and read in turn, so ``pix_ready`` moves only the read
side and reaches no data register's enable. The output beat carries
the step's pixels in their lanes, zero in the lanes outside the mask, the
mask and the span-end flag.

7 Clocks, Resets and Modes
==========================

7.1 Clocks
----------

The clocks are listed below.

==============  ======  ========  ==========  ================
Clock           Mode    Period    Setup unc.  Hold uncertainty
==============  ======  ========  ==========  ================
``core_clk``    func    7.299 ns  0.22 ns     0.05 ns
``core_clk``    func    6.667 ns  0.22 ns     0.05 ns
``fabric_clk``  func    10.0 ns   0.30 ns     0.05 ns
both            shift   40 ns     0.30 ns     0.05 ns
==============  ======  ========  ==========  ================

The second ``core_clk`` row is the 150 MHz grade (section 14).
``fabric_clk`` is asynchronous to ``core_clk``. Only the AHB bridge crosses
between them (interface document, section 5.3).

7.2 Resets
----------

``core_rst_n`` and ``fabric_rst_n`` are asserted low asynchronously and
released through ``tmu_reset_sync`` in their own domain. Each pipe receives
the released core reset through one ``tmu_reset_stage`` in the top and
registers it once more in its own ``tmu_reset_stage``. The released core
reset reaches about 9,000 flops, so it is registered once more in the top
before it reaches them: ``u_north_reset`` serves the AHB bridge's core side,
the registers and the AXI reader, and ``u_span_reset`` the span input, setup
and stepper. The merge takes the released core reset (``core_reset_n``) and
registers it in reset stages of its own, one for each lane and one for its
centre, which release at the same edge as ``u_span_reset``. The pipes' reset
stages take ``u_span_reset``'s output, so
a pipe leaves reset two cycles after the logic that feeds it. The minimum reset length of 100 ns (interface
document, section 6) covers the two synchronizer stages of the other domain
and the bridge handshake, which needs at most three fabric cycles and three
core cycles to see the other side's reset and return to idle.

What each reset does at the ports is given in the interface document
(section 6).

7.3 Modes
---------

The mode ``func`` is normal operation. In the mode ``shift`` (``scan_en`` = 1,
``test_mode`` = 1) both clock ports carry the tester clock at 40 ns, every
clock gate is open through its test enable, and every asynchronous reset pin
is driven from its reset port through the bypass mux in ``tmu_reset_sync`` and
in every ``tmu_reset_stage``.

Scan is full scan with ``sg13g2_sdfrbp`` and ``sg13g2_sdfrbpq`` flops in
chains of at most 1,200 flops, each within one clock domain. A pipe has four
chains, entering on its west edge and leaving on its east edge. The top has twenty chains: chains 0
to 15 pass through the four pipes, chains 16 to 18 hold core flops only and
chain 19 holds the fabric domain. No chain ends on the first stage of a
synchronizer.

8 Floorplan
============

8.1 Pipe
---------

The pipe is a rectangle with two banks along its north edge and two along its
south edge. The north banks (``u_bank0`` at the west, ``u_bank1`` at the east)
are placed R0, which puts their pins on the macro's south side. The south
banks (``u_bank2`` and ``u_bank3``) are placed MX, so their pins face north.
Every bank's pins therefore face one central logic band, which holds the whole
datapath. The read-capture flops lie along each bank's pin edge.

The pipe's width is set by two banks side by side. The outline follows from
the measured standard-cell area A_cells at 53% starting utilization, as the
table shows.

=========================  =====================================  ==================
Quantity                   Derivation                             Value
=========================  =====================================  ==================
bank                       RM_IHPSG13_1P_256x64_c2_bm_bist        784.48 x 118.78 um
banks                      4 x 93,180.53 um2                      372,722 um2
core width                 2 x 784.48 um + halos                  1,589.28 um
core area                  (A_cells + 372,722 um2) / 0.53
core height                core area / core width                 812.70 um
die                        core + 4.80 um and 3.78 um margins     1,598.88 x 820.26 um
=========================  =====================================  ==================

The outline was derived at the RTL freeze from A_cells = 308,894 um2, the
synthesized cells with every flop at its scan twin's size. It is fixed from
then on, both in the floorplan script and in the sign-off limits (at most
1,311,500 um2), so that a change of cell count moves no edge. The floorplan
script reports the utilization that the current netlist gives in it.

Inputs are on Metal3 along the west edge and outputs along the east edge,
within the logic band. Signals are routed on Metal1 to Metal5. The power grid
is Metal1 rails, Metal5 straps that also cross the banks' Metal4 supply pins,
and TopMetal1 straps, which are the pipe's supply pins.

8.2 Top
--------

The floorplan follows the data flow from west to east. The four pipes are
stacked in one column with ``u_pipe0`` at the north, separated by plain
channels of at most 40 um. A west spine of top logic lies along their west
edges and an east spine along their east edges, so no pipe port faces another
pipe.

The west spine holds, from north to south, the AHB slave, the registers and
the AXI reader at the north edge, the span skid buffer within 100 um of the
``span_`` pins at mid-height, span setup and the stepper, and one dispatch and
load register stage beside each pipe's west edge. The east spine holds each
pipe's return FIFO beside its east edge and the merge and ``pix_`` output
registers at mid-height. The channels carry only the credit return,
configuration, clock, reset and scan nets between the spines, with repeaters.

The outline is fixed at 2,078.88 x 3,417.12 um (at most 7,104,000 um2 in the
sign-off limits), the size at the RTL freeze. The pipes stack from the south
edge of the core in steps of 858.06 um, which leaves channels of 37.80 um.
Synthesis names only registers after their module, so a cell belongs to the
merge when it is a merge register or when every load it drives belongs to
the merge or is an east port. The east spine is sized for the merge's
measured area at 60%, and the west spine takes the rest of the 452.16 um
beside the pipes, because its span setup, stepper and load bus carry most of
the wiring. The rules of placement are listed below.

- The merge's cells are held in the east spine by a placement region, and
  the placer's buffers whose loads all lie in the merge join it there.
- Every register on a port's own net is placed beside that port, and
  every register behind a pipe's ``in_`` or ``ld_`` pin beside that pin
  (from release 2.1, section 15.2).
- Every signal net with pins in both spines gets one repeater half way along
  the channel nearest its pins, and no other cell but a spare group
  (section 12.2) stands in a channel. Such
  a net is left unbuffered until its repeater stands, and repair may then
  size its drivers but not rebuffer it, so that it crosses the column only
  once. The scan enable tree's nets across the column get their repeaters
  in the ECO round.
- Each group of at most 8 nearby tied pins (the reset pins of registers
  without reset, mostly) gets a tie cell of its own in place of one tie cell
  and a buffer tree.

The top routes signals on Metal1 to TopMetal1, with TopMetal2 straps for power
that join each pipe's TopMetal1 straps. TopMetal2 lines wider than 5 um keep
5 um to a parallel neighbour where they run side by side for more than 50 um
(TM2.bR).

8.3 Read Budget
----------------

Bank read data is captured in flops with no logic ahead of them. The budget
at the slow corner is listed below.

===============================  ========
Item                             ns
===============================  ========
period                           7.299
setup uncertainty                -0.220
SRAM clock to output, slow       -5.460
5% late derate on that arc       -0.273
capture flop setup               -0.150
left for wire and clock skew     1.196
===============================  ========

The SRAM's inputs need up to about 1 ns of hold at the slow corner, so their
launching flops get hold buffering near the pins.

9 Clock Tree and Power
=======================

The clock trees and the load broadcast use buffers up to ``sg13g2_buf_8``
with at most 8 loads each, the library's fanout limit. Each pipe has its own
tree from its ``core_clk`` pin. The top's tree balances its registers against
the pipes' clock pins plus their insertion delay.

``scan_en`` is left unbuffered through placement in both levels and gets a
planned tree at the clock tree stage. Its loads are split by location into
groups of at most 8, at the pipe column first, and each group is driven by a
buffer on the cell pin nearest its centre. The buffers are grouped alike up
to one buffer at the port.

Static IR drop is shared out as 2.0% of the supply inside a pipe and 1.0% in
the top, 3% in all.

10 Restricted Cells
===================

The approved cell list is derived from the installed standard-cell library by
removal only. It removes tri-state buffers and inverters (``ebufn``,
``einvn``), latches other than the clock gates ``lgcp`` and ``slgcp``, flops
with asynchronous set (``sdfbbp``), ``mux4``, 16x buffers and inverters, and
the bus-hold cell ``sighold``. Synthesis and every placement and repair step
take the removed cells as dont-use, and each level's final netlist and GDS are
checked against the list.

11 Release 1.2 Change
======================

Release 2.0 holds this logic in ``rtl/`` as ordinary RTL (section 14).
This section describes the change as release 1.2 made it, from that
release's commit.

Release 1.2 adds the register ERROR_ADDRESS (interface document, sections
4.3, 5.1 and 7) to the signed-off release 1.1. The change is made as an ECO
on release 1.1's routed top, whose RTL, testbench, model and scripts stay as
they are. The pipe does not change.

11.1 Logic
-----------

The reader captures each beat in a register and checks it in the next
cycle. Its error flags ``bus_error`` and ``burst_error`` are registers
loaded from that check, so each is high for exactly the one cycle after the
check of the beat that carries the first error of a load (the flag cycle),
and never for a later beat of that load. In the flag cycle ``beat_index``
has counted the beat and no other, because it counts one a check and is
cleared only when a burst is issued. ``axi_araddr`` still holds the burst's
address, because it changes only when a burst is issued, and the reader
issues the next burst only after it has checked the previous burst's RLAST
beat without an error. So no AR handshake can meet the beat that carries an
error, and the reader gives the beat's address as the sum below. No burst
crosses a 2 KiB page, so the sum needs only eight bits.

=================  ===============================================
Bits               Value
=================  ===============================================
31:11              ``axi_araddr[31:11]``
10:3               ``axi_araddr[10:3] + beat_index[7:0] - 1``
=================  ===============================================

The register file holds ERROR_ADDRESS in 29 flops with the core reset, loaded
when ``set_bus_error`` or ``set_burst_error`` is high, which is the flag
cycle, at whose end the ERROR bit is set too. The read multiplexer selects it at word address 8
(byte offset 0x20), and the response's error flag is set for word addresses 9
and above. The write decode is unchanged, so a write to 0x20 reaches no
register and is answered OKAY.

11.2 ECO on the Routed Top
---------------------------

The patched RTL is synthesized with the top's own settings. For each new
register and each register whose next state changes (``bridge_read_data``,
``bridge_error`` and the new ``error_address``), the cone of logic ahead of
its data input is copied from that netlist into release 1.1's routed top.
Register names are equal in both. A cone is copied only down to the first
net whose function, over the same registers and ports, an existing net of
the routed top already carries. Such nets are found by simulating both
netlists with 2,048 random patterns, and the sign-off equivalence check then
proves the result against the new netlist. Gates of the old cones left
without a load are removed.

The new flops are scan flops (``sg13g2_sdfrbpq_1``) and are stitched as one
group into the chain link between two top flops of ``core_clk`` that lies
nearest to them, so the scan ports do not change. That chain must stay within
1,200 flops. The run record of the ECO names the chain and gives its length. Each reset pin joins the nearest net of ``u_north_reset``'s
tree that has a load to spare, or a new buffer on that tree.

Every ``core_clk`` leaf of the top's tree near the registers already drives
8 sinks, the library's fanout limit (in release 1.1, 758 of the 1,444 clock
nets drive 8, and every ``core_clk`` leaf in the west spine north of
y = 2,900 um does). The new flops therefore hang on new leaf buffers of the
leaves' own size (``sg13g2_buf_4``), at most 8 flops each, each driven by a
net one level above the leaves that has a load to spare, so that their
insertion delay matches their neighbours'. Ten such nets lie in the west
spine north of y = 2,900 um, with 6 or 7 loads each, and the ECO takes the
one nearest each group of flops (in run R18, ``clknet_13_22``, ``_23``,
``_37`` and ``_39`` of ``core_clk``). A net that gains a buffer is routed
again, which moves the clock arrival at the leaves that
it already drives, so the ECO's sign-off times every path through them, and
the [frozen] table of the ECO's sign-off names the new buffers. The scan
enable tree is full there too, and gets new leaf buffers in the same way.

New cells are placed on free sites near the centre of their connections,
with every existing cell locked. Their place is the north end of the west
spine, between the AXI reader's ``axi_araddr`` flops (y = 3,340 to
3,400 um) and the register file's read data flops (y = 2,506 to 3,353 um).
The rectangle x < 262 um, y > 2,900 um up to the die's north edge
(135,485 um2 with the core margin) holds 70,166 um2 of cells and 58,371 um2
of filler cells, which the ECO removes before it places and puts back
after. The read data flops reach down to y = 2,506 um, so some copied read
multiplexer gates stand south of that rectangle, in the same spine.
Routing is incremental: only nets whose pins change lose their wires, and
only they are routed again. Antenna repair, fill, extraction, the GDS and
the hand-off views follow.

The ECO adds at most 440 cells (1% of release 1.1's 43,945 placed cells)
and moves none. In run R18 it added 289 cells (29 flops, 236 gates of the
copied cones, 4 clock and 4 scan enable leaf buffers and 16 buffers of
fanout and slew repair) and removed 66. The read multiplexer's output is
kept as a net in the RTL, so that the copied cones stop at the routed
top's multiplexer, which an ECO without it copied whole (276 gates in a
trial).

12 Spare Cells
===============

Release 1.3 adds spare cells to both levels of the signed-off layout, so
that a fault found after the base-layer tape-out can be mended by a change
of metal and via masks alone. The spares are added as a placement ECO on
the routed databases: release 1.1's pipe and release 1.2's top. The
function, the RTL, the testbench and the model are release 1.2's, and no
standing cell moves, changes size or is removed.

Release 2.0 adds the same groups with the same stage to its own routed
layouts of both levels. It places more of them, so that every standard cell
reaches spares of two groups (section 12.2), and keeps the goals of release
1.3: no standing cell moves, changes size or is removed.

12.1 Group
-----------

Spares stand in groups. Every group holds the cells below, all from the
approved list.

=====================  =====  ==================================================
Cell                   Count  Reason
=====================  =====  ==================================================
``sg13g2_inv_1``       1      inversion
``sg13g2_buf_2``       1      a buffer, or a branch off a full clock, scan
                              enable or reset net
``sg13g2_nand2_1``     1      the usual gate, with an inverter any AND or OR
``sg13g2_nor2_1``      1      the usual gate, with an inverter any AND or OR
``sg13g2_mux2_1``      1      a select, or a hold loop for an enabled register
``sg13g2_xor2_1``      1      a compare, a parity or an inverted bit
``sg13g2_a21oi_1``     1      an AND-OR-invert, a gated term in one cell
``sg13g2_sdfrbpq_1``   2      the scan flop that every register maps to
``sg13g2_buf_4``       1      the spare flops' clock buffer, of the leaves' size
``sg13g2_tielo``       2      logic 0 for 16 inputs
``sg13g2_tiehi``       1      logic 1 for 7 inputs, and a 1 for a fix
=====================  =====  ==================================================

A group holds 13 cells. Every input is tied: the flops' reset pins, both
NAND inputs, the AND inputs of the AND-OR-invert and the multiplexer's
select are tied high, and the other 16 inputs low. Each tie cell drives at
most 8 inputs of its own group, the library's fanout limit. The tie cell's
output diffusion joins every tie net, so an untouched tie net carries no
antenna risk. The clock buffer's input is tied low and its output drives
both flops' clock pins, so the flops hold a constant and draw no clock
power. The other 9 outputs are left open. No spare is in a chain.

12.2 Placement
---------------

Every standard cell must lie within 250 um (Manhattan distance, centre to
centre) of a spare of each kind in two different groups. A spare's group is
the start of its name (``spare_07`` for ``spare_07_mux2``). Release 1.3 asked
for one group. The fix of release 1.4 then used twelve spares of three
groups at the north end of the west spine, after which cells there lay up
to 602 um from an unused spare of seven kinds. With two groups in reach, a
fix that uses up one group's spare of a kind still leaves one within
250 um.

A group place reaches every cell within a planned radius R of 225 um at
both levels, which leaves 25 um for the spread of the group's own cells and
for legalization. In release 1.3 the final DEFs read at most 9.4 um (pipe)
and 12.7 um (top) more than the plan, and a pipe group placed where the
logic left no free sites had a spare 109 um from its place. Release 2.0
prefers places with room, which keeps that spread small, and plans the pipe
at 225 um where release 1.3 planned 215 um.

The places are derived from each level's routed layout by a script, asked
for two groups. Candidates lie on a 10 um grid, on a row
and off every macro, so that no group stands over a pipe or a bank. A place
has room when the fill within 20 um of it in x and in y holds the area of
one group (234 um2) and two runs of free sites as wide as the scan flop
(16.8 um). A place without room, or closer than 20 um to a chosen place, is
taken only for cells that no other place reaches. Cells are counted in
10 um bins, and a place reaches a bin when it reaches every cell in it.

Two plans are made and the one with fewer groups is kept. The first starts
from the regions of release 1.3 (cells no more than 40 um apart). A strip,
such as a spine, takes one line of groups along its middle, and a wider
region, such as the pipe's logic band, a square grid of pitch R, on which
Manhattan circles of radius R cover the plane twice. The second plan starts
with no group. Each plan then adds the place that reaches the most bins
still short of two groups until none is short, drops every place whose bins
are all reached by three groups or more, and replaces two places by one
wherever one place reaches every bin that the two leave short. A group that
is the nearest for more than 2,000 cells gets a neighbour, so that groups
stand denser where the logic is denser.

On a strip of width w, a group on the middle line reaches R - w/2 along
each edge, so two groups reach every point of an edge at a pitch of
R - w/2, half the pitch of release 1.3. A strip of length L therefore takes
L / (R - w/2), rounded up, plus one group at the far end: 36 on the west
spine (254 um wide, 3,391 um long) and 28 on the east spine (195 um wide),
before the room rule moves some. A channel's repeaters take groups in pairs
along the channel.

The table below gives the places found on the routed layouts of each
release, with the largest distance from a standard cell to the nearest
group place and to the second nearest.

=======  =====  ======  ======  =============================  ========  ========
Release  Level  R       Groups  Where                          Nearest   Second
=======  =====  ======  ======  =============================  ========  ========
1.3      pipe   215 um  22      logic band, on the lattice     214.8 um  -
1.3      top    225 um  42      20 west spine, 14 east spine,  221.1 um  -
                                8 in the channels
2.0      pipe   225 um  34      logic band                     223.0 um  223.7 um
2.0      top    225 um  84      38 west spine, 29 east spine,  217.4 um  224.6 um
                                17 in the channels (6, 5 and
                                6 from south to north)
=======  =====  ======  ======  =============================  ========  ========

The release 2.0 figures are estimates until the stage has run. Each group's
cells were put on the free sites nearest its place, as the legalizer does,
and the largest distance from a standard cell to a spare of each kind in a
second group then read 238.1 um in the pipe and 239.4 um at the top. The
same estimate on the places of release 1.3 read 226.4 um and 234.8 um to
the nearest spare, against 224.2 um and 233.8 um on its final DEFs.

The west spine's groups stand from the register file and the AXI reader at
its north end down through span setup, the stepper and the dispatch
registers, and the east spine's along the return FIFOs and the merge.
Section 8.2's rule that a channel holds repeaters alone is widened in
release 1.3 to repeaters and spare groups, and the floorplan check accepts
spare cells there by name.

The spare check (``make check-spare-distance``) reads the final DEF of each
level. For every standard cell and each kind, it measures the distance to
the nearest spare and to the nearest spare of another group, and it fails
when the second is above 250 um. Spares that a metal-only fix has used
count as standard cells, and so do the scan input buffers of section 12.6.
Two copies of the top's final DEF must fail. The first has no spares on the
west spine between y = 1,500 and 2,100 um (``make
check-spare-distance-bad``). The second keeps only the middle one of the
groups whose places lie on the west spine between y = 1,050 and 1,350 um,
and it must fail on the second group alone (``make
check-spare-distance-second-bad``).

12.3 Cell Budget
-----------------

In release 1.3 the pipe gains 286 spare cells (22 groups) and the top 546
(42 groups) and the 20 scan input buffers of section 12.6, 566 in all. The
stage may add at most 1.5% of the standing placed cells, 320 in the pipe
(21,485 cells) and 660 in the top (44,168 cells), which leaves 34 and 94
cells for what the router's repair adds on the new nets. The placed cells
then stay within 22,000 in the pipe (21,771) and 45,000 in the top
(44,734). Placed cells are counted as the sign-off counts them, without
fill. Fill cells are removed before the groups are placed and put back
after, and no other cell moves, changes size or is removed. The sign-off
configurations ``tmu_pipe_spare`` and ``pegasus_tmu_spare`` hold these
limits as goals (``cells_added``, ``cells_moved``, ``cells_removed``,
``cells_resized``, ``placed_cells``).

In release 2.0 the scan input buffers are placed by the top's scan stitch
(section 12.6) and the spare stage adds spare groups alone. The plan, made
on the routed layouts of the first release 2.0 builds, gave 34 groups (442
cells) in the pipe and 84 (1,092 cells) at the top; the release build's
figures and the stage's own counts are in the run record Speed Grade and
the README. The stage may add at most 2.2% of the routed level's placed
cells in the pipe and 2.6% at the top, which leaves about 34 and 94 cells
for the router's repair as in release 1.3; the sign-off configurations
record ``cells_added`` and ``placed_cells`` and hold no cell moved,
resized or removed, as in release 1.3.

12.4 Metal-Only Change
-----------------------

A later fix may change Metal1 to Metal5 and Via1 to Via4 in the pipe, where
TopMetal1 carries only supply, and Metal1 to TopMetal1 with Via1 to TopVia1
in the top, where TopMetal2 carries only supply. Every spare pin is on
Metal1, so no fix needs a contact or any base layer. A fix cuts a tie net
next to the pin it frees. The router draws a tie net as a tree, so a cut can
leave a pin further along without its tie, and the fix must check that every
remaining tied pin still reaches its tie cell. A fix cannot add a diode, so
a new long net is kept within the antenna rule by changing layers, which
the antenna check confirms.

Logic goes where a register stands today, with these limits:

- Bank read data is captured with no logic ahead (section 8.3), so a fix on
  read data goes after the capture flop, whose next stage has a full cycle.
- A bank input needs up to about 1 ns of hold at the slow corner and a group
  holds no delay cell, so a fix that drives a bank input joins the input of
  the existing hold buffers there.
- A spare flop gets its clock through its group's ``sg13g2_buf_4``, whose
  input is joined to a net of its clock one level above the leaves with a
  load to spare, which gives the spare flops the leaves' insertion delay.
  Where no such net is near, one sink of a full leaf moves to the buffer's
  output and the buffer takes its place on the leaf, which adds one buffer
  delay at that sink and must be timed again. The stage reports, for each
  group, the nearest net of each kind with a load to spare.
- Both spare flops of a group share the clock buffer. A fix with flops on
  ``core_clk`` and ``fabric_clk`` cuts the buffer's output net and clocks
  the second flop from another group or a leaf of its own clock.
- A fix that uses a spare flop joins it to a chain of its own clock
  (``fabric_clk`` flops to chain 19 only) between two chain flops nearby,
  and drives its scan enable from a net with a load to spare, or through
  the group's ``sg13g2_buf_2`` placed on a full net in place of one of its
  loads. The chains hold at most 1,145 flops against the limit of 1,200.
- The flops' reset pins are tied high. A fix that needs a reset joins the
  pin to the nearest net of its domain's reset tree with a load to spare,
  or through the group's ``sg13g2_buf_2``.

The spare flops join no chain now, because a flop in a chain needs a clock
and a scan enable today: that would put 44 flops in the pipe and 84 in the
top (68 and 168 in release 2.0) on the clock and scan enable trees, whose
leaves near the logic are full, change the frozen clock tree, and add clock
power and hold repair for flops with no function to test.

12.5 Stage
-----------

The stage is a script on the routed database of each level. Fill cells are
removed, each group is placed on free sites near its place with every
standing cell locked, and the ties are joined. Only the new nets and the
standing nets whose wires the new cells block are routed again,
incrementally. Antenna repair where the check finds a violation, fill,
extraction, the GDS and the hand-off views follow. The pipe's views must
keep the pins and obstructions of release 1.1's abstract, and the top reads
the new pipe's views and GDS. Each stage has its own sign-off configuration
with a [frozen] table against its starting layout, whose exceptions name
only what the stage adds.

12.6 Top Timing View
---------------------

The top's own Liberty view is written from the layout constraints of the
mode func at each corner, in a session of its own. Two port groups of that
view read more slack than the sign-off in release 1.2.

The reset ports are asserted asynchronously and released through a
two-stage synchronizer in their own domain (section 7.2). Both stages take
the port on their reset pins, and the second stage takes the first's output,
so the release can meet any clock edge: the first stage may go metastable
and the second then resolves it. The synchronizer therefore needs no
recovery or removal relation between the port and the clock, only a bound
on the wire, one period of the domain from the port to the synchronizer's
reset pins regardless of clock latency (7.299 ns for ``core_rst_n`` and
10.0 ns for ``fabric_rst_n``, 40 ns in the mode shift). A Liberty view can
hold a port only as an arc against a clock at its pin, which counts the
latency that the bound leaves out. ``fabric_rst_n`` also holds
``ahb_hreadyout`` high through one gate (interface document, section 6),
and the same bound covers that path less the output's budget. The view
counts that budget from the fabric clock's reference latency, which a
bound without latency never adds back, so it read the path 0.44 ns better
than the sign-off. The view is therefore written with no arc from either
reset port, and the bound is handed to the integrator as the set_max_delay
and set_false_path lines of the sign-off constraints, which the hand-off
constraints of every mode and corner carry unchanged. The sign-off keeps
timing the bound on the layout, and the integration notes give the delay
from each reset port to its synchronizer and to ``ahb_hreadyout``. No
bound changes.

The bound is a set_max_delay with ``-ignore_clock_latency`` and no hold
check. In the mode func the ports need no timing of their release against
any clock. In the mode shift the reset bypass drives every reset pin from
its port, which the tester holds released while it shifts, under a bound
of 40 ns. The view is written in the mode func alone, so the integrator
times the mode shift on the flat netlist with the hand-off SPEF. The
minimum reset length of 100 ns is stated in the interface document and not
in the view.

Each scan input drives up to 0.36 pF of wire to its first cell in release
1.2, and the view lumps that wire into the port's capacitance, which reads
hold up to 0.095 ns better than the distributed wire does. Release 1.3 puts
one ``sg13g2_buf_4`` (1.2 pF limit) at each of the 20 ``scan_in`` pins.
Every load of the port's net, release 1.2's repair diode included, moves
to a new net behind the buffer, so that the port sees one buffer input and
a short wire, and the long wire lies inside the view's arc. This changes
the top's netlist at these 20 nets, the ports' capacitance and arcs in the
Liberty view, and their antenna figures in the abstract, which must show no
other change. The [frozen] exceptions name the buffers and the first cell
of each scan input's net, whose input the buffer now drives.

In release 2.0 the top's scan stitch puts the buffer at each pin as it
joins the chain, ahead of the second placement, so that the placed and
routed top holds it before the spare stage, which then adds spare cells
alone and whose [frozen] check names no exception but the spare cells.

13 Release 1.4 Stop on Load Error
==================================

Release 2.0 holds this logic in ``rtl/`` as ordinary RTL (section 14).
This section describes the change as release 1.4 made it, from that
release's commit.

Release 1.4 adds CONTROL.stop_on_error (interface document, section 5.4)
as a metal-only change of release 1.3's routed top. The new logic is built
from release 1.3's spare cells, whose places are fixed, by changing only
connections, wires and vias. No cell is added, moved, resized or removed,
the fill stays, and the pipe does not change.

13.1 Logic
-----------

The register file gets one flop, ``stop_on_error``, reset by the core reset
and written from bit 1 of a CONTROL write with the same enable as
CONTROL.hold. The span port's hold input and STATUS.held then read the
port hold below instead of CONTROL.hold, and bit 1 of the read response
gets the new bit.

==================  ==========================================================
Signal              Function
==================  ==========================================================
``load_error``      ERROR.bus_error or ERROR.burst_error or ERROR.desc_rejected
``port_hold``       CONTROL.hold or (``stop_on_error`` and ``load_error``)
STATUS.held         ``port_hold`` and the skid buffer empty
read bit 1          word 0 (CONTROL) reads ``stop_on_error``, masked in word
                    8 (ERROR_ADDRESS), whose bits 2:0 read zero
==================  ==========================================================

The gates come from release 1.3's routed top, in which synthesis left the
nets below (the names are the layout's). Each was traced through the routed
netlist to its driver and loads, and the sign-off equivalence check proves
the result against a synthesis of the patched RTL.

======================  =======================================================
Net                     Function in the routed top
======================  =======================================================
``_25502_``             write enable of CONTROL, high for a write (driven
                        by ``sg13g2_nor4_1`` ``_50999_``)
``u_regs.hold``         CONTROL.hold, the flop's output, with 5 loads: the
                        read and write multiplexers of CONTROL, a scan link,
                        ``_29524_`` and ``rebuffer23118``
``net21879``            CONTROL.hold inverted by ``rebuffer23118``
                        (``sg13g2_inv_1``), next to the span port's ready
                        logic, whose only load is ``rebuffer23119``
                        (``sg13g2_inv_2``)
``_50997_``/B1          CONTROL.hold, from ``rebuffer23119``, into the ready
                        flop's next state (``sg13g2_a21oi_1``), the only
                        place where CONTROL.hold acts on the span port
``_29524_``/C           CONTROL.hold into STATUS.held (``sg13g2_nand3_1``)
``_01833_``             word address bits 2 and 0 both zero
``_01834_``             word address bit 1
``_01835_``             ``_01833_`` and ``_01834_``, the select of ERROR
``_29503_``             ``sg13g2_a221oi_1`` of read bit 1, whose B1 and B2
                        take ERROR.burst_error and ``_01835_``
``eco_03346``           low for word 8 alone (``sg13g2_nand4_1`` of release
                        1.2's ECO)
======================  =======================================================

Read bit 1 is built by moving the B pair of ``_29503_``: B2 takes
``_01833_``, and B1 takes a multiplexer on word address bit 1 that selects
ERROR.burst_error for ERROR and ``stop_on_error`` and not word 8 for
CONTROL. Words with address bit 1 set read as before. Every word whose
address bits 2 to 0 are zero reads CONTROL's bits, as the RTL's multiplexer
decodes only those bits: words 0 and 8 are mapped, with bits 1 and 0
masked in word 8, and words 16 to 56 are unmapped and answered with an
ERROR response, whose data the interface document leaves open (section
5.1), as CONTROL.hold appears there in bit 0 today.

13.2 Spare Cells Used
----------------------

The register and its write multiplexer take group ``spare_00`` at
(132, 3,315) um, next to the bridge's write data, the AND of the read path
takes the same group, and the read multiplexer and ``load_error`` take group
``spare_02`` at (137, 3,107) um, next to the register file. The last gate
takes group ``spare_06`` at (136, 2,729) um, next to the span port. The
table gives each cell used and its function.

=====================  ======================  ========================================
Cell                   Kind                    Function
=====================  ======================  ========================================
``spare_00_flop_0``    ``sg13g2_sdfrbpq_1``    ``stop_on_error``
``spare_00_clkbuf``    ``sg13g2_buf_4``        the flop's clock leaf
``spare_00_mux2``      ``sg13g2_mux2_1``       write multiplexer, select ``_25502_``, 1
                                               from write data bit 1, 0 from the flop
``spare_00_nand2``     ``sg13g2_nand2_1``      ``stop_on_error`` and ``eco_03346``,
                                               inverted
``spare_00_inv``       ``sg13g2_inv_1``        makes it the AND
``spare_02_mux2``      ``sg13g2_mux2_1``       read bit 1's B1, select ``_01834_``
``spare_02_nor2``      ``sg13g2_nor2_1``       neither bus nor burst error
``spare_02_inv``       ``sg13g2_inv_1``        no descriptor rejection
``spare_02_nand2``     ``sg13g2_nand2_1``      ``load_error``
``spare_02_a21oi``     ``sg13g2_a21oi_1``      not (``stop_on_error`` and
                                               ``load_error``), B1 stays tied low
``spare_02_buf``       ``sg13g2_buf_2``        repeater of that net to the span port
``spare_06_nand2``     ``sg13g2_nand2_1``      ``port_hold`` from ``net21879`` and the
                                               repeated net
=====================  ======================  ========================================

Twelve spares are used: one flop, one clock buffer, two multiplexers, three
NAND gates, one NOR gate, two inverters, one AND-OR-invert and one buffer.
``spare_00_flop_1`` stays unused. Every other group is untouched.

13.3 Connections
-----------------

Every pin below leaves its net (a tie net for a spare's input, the clock
buffer's output for ``spare_00_flop_1``/CLK, no net for a spare's output)
and joins the net given. No other pin changes. The cells that the change
reaches stand at the places below (lower left corner, um).

==========================================  ==================
Cell                                        Place
==========================================  ==================
``spare_00_flop_0``, ``spare_00_mux2``      (115, 3,311), (135, 3,311)
``spare_02_mux2``, ``spare_02_a21oi``       (120, 3,122), (151, 3,115)
``spare_06_nand2``                          (135, 2,733)
``u_regs.hold`` flop, ``_50999_``           (122, 3,141), (137, 3,160)
``_29503_``, ``_27330_`` (``_01833_``)      (120, 3,153), (135, 3,164)
``eco_28884`` (``eco_03346``)               (181, 3,239)
``rebuffer23118``, ``rebuffer23119``        (100, 2,725), (73, 2,699)
``_50997_``, ``u_span_in.span_ready``       (72, 2,706), (76, 2,703)
``_29524_``                                 (101, 2,725)
==========================================  ==================

===========================================  =================================
Pin                                          Joins
===========================================  =================================
``spare_00_clkbuf``/A                        ``clknet_13_20__f_core_clk``
``spare_00_flop_1``/CLK                      ``spare_00_tied_1`` (tie low)
``spare_00_flop_0``/D, ``spare_00_mux2``/X   ``stop_on_error_next`` (new)
``spare_00_flop_0``/Q                        ``stop_on_error`` (new)
``spare_00_flop_0``/RESET_B                  ``net5256``
``spare_00_flop_0``/SCE                      ``scan_enable_1_93``
``spare_00_flop_0``/SCD                      ``u_regs.load_count[22]``
``u_regs.span_count[23]``/SCD                ``stop_on_error``
``spare_00_mux2``/A0, ``spare_00_nand2``/A,  ``stop_on_error``
``spare_02_a21oi``/A1
``spare_00_mux2``/A1                         ``u_ahb_slave.bridge_write_data[1]``
``spare_00_mux2``/S                          ``_25502_``
``spare_00_nand2``/B                         ``eco_03346``
``spare_00_nand2``/Y, ``spare_00_inv``/A     ``stop_on_error_read_n`` (new)
``spare_00_inv``/Y, ``spare_02_mux2``/A0     ``stop_on_error_read`` (new)
``spare_02_mux2``/A1                         ``u_regs.error_bits[1]``
``spare_02_mux2``/S                          ``_01834_``
``spare_02_mux2``/X, ``_29503_``/B1          ``read_data_1_select`` (new)
``_29503_``/B2                               ``_01833_`` (leaves ``_01835_``)
``spare_02_nor2``/A, B                       ``u_regs.error_bits[0]``, ``[1]``
``spare_02_nor2``/Y, ``spare_02_nand2``/A    ``load_error_01_n`` (new)
``spare_02_inv``/A                           ``u_regs.error_bits[2]``
``spare_02_inv``/Y, ``spare_02_nand2``/B     ``load_error_2_n`` (new)
``spare_02_nand2``/Y, ``spare_02_a21oi``/A2  ``load_error`` (new)
``spare_02_a21oi``/Y, ``spare_02_buf``/A     ``stop_on_load_error_n`` (new)
``spare_02_buf``/X, ``spare_06_nand2``/B     ``stop_on_load_error_far_n`` (new)
``spare_06_nand2``/A                         ``net21879``
``spare_06_nand2``/Y, ``_50997_``/B1,        ``port_hold`` (new)
``_29524_``/C
===========================================  =================================

``_50997_``/B1 leaves ``net21880``, so ``rebuffer23119`` keeps its input
and drives a net with no load, and ``_29524_``/C leaves ``u_regs.hold``. No
cell is removed, so ``rebuffer23119`` stays in place as an idle inverter. The cut tie pins leave every tie net with
loads: ``spare_00_tied_0`` keeps 5 (the buffer, the NOR gate and the XOR
gate), ``spare_00_tied_1`` keeps 4 and takes ``spare_00_flop_1``/CLK,
``spare_00_tied_2`` keeps 3 (the AND-OR-invert's AND inputs and
``spare_00_flop_1``/RESET_B), ``spare_02_tied_0`` keeps 2 (the XOR gate),
``spare_02_tied_1`` keeps all 8, ``spare_02_tied_2`` keeps 2 (both flops'
reset pins) and ``spare_06_tied_2`` keeps 5. Every remaining input of a
used or unused spare thus keeps its tie, and no tie cell is left without
a load.

13.4 Clock, Reset and Scan
---------------------------

The group's clock buffer joins ``clknet_13_20__f_core_clk``, a ``core_clk``
net one level above the leaves with 7 loads, 53 um from the buffer, and
drives the flop alone. The flop thus gets a leaf buffer of the leaves' size
and about their insertion delay. The buffer's input adds a pin and a wire
to that net, which makes the clock arrive later at the other 7 leaves; the
stage reports the arrival at one sink of each before and after, and the
sign-off times every path through them. ``spare_00_flop_1`` leaves the
buffer's output for the group's low tie, so it takes no clock and does
not become a sink of the tree.

The reset pin joins ``net5256``, the nearest net of ``u_north_reset``'s
tree with a load to spare (5 loads, 33 um). The flop joins chain 0 between
``u_regs.load_count[22]`` and ``u_regs.span_count[23]``, two ``core_clk``
flops of the register file on one leaf, 31 um from it in all, so chain 0
grows from 1,115 to 1,116 flops (limit 1,200). Its scan enable joins
``scan_enable_1_93``, which has 7 loads, 82 um away.

13.5 Net Lengths and Layers
----------------------------

The longest new connections, as half-perimeters of their pins, are the
repeated net to the span port (399 um), the flop's output (243 um with its
chain successor and both groups), ``eco_03346`` with its new load
(246 um), the bridge's write data bit 1 (292 um, standing), the write
enable ``_25502_`` (162 um) and the AND of the read path (190 um). A
spine is about 3,400 um long, which a spare ``sg13g2_inv_1``,
``sg13g2_nand2_1`` or ``sg13g2_nor2_1`` cannot drive within the slew and
load limits, but no new net runs along a spine. The only net over 250 um
that a spare gate would drive, the 399 um to the span port, is driven by
``spare_02_buf`` (``sg13g2_buf_2``) as a repeater, so that the
AND-OR-invert drives 34 um. The rest are driven by standing cells, a flop
or a spare multiplexer over less than 250 um.

Nets are routed by the router on the top's signal layers (Metal2 to
TopMetal1), and every spare pin is on Metal1. TopMetal2 and TopVia2 carry
only the power grid and must not change. The layers that the change needs
are found by the stage and listed in the run record, with each new net's
length and layers; the [frozen] table of the sign-off names every layer
whose shapes stay unchanged. No diode is added, so an antenna violation is
mended by routing, not by a cell.

In run R23 the stage routed the new nets on Metal2 to Metal5 and the pins
on Metal1, as below, and changed the wiring of 40 nets: the 34 whose pins
changed and 6 neighbours that the router moved. Metal1 to Metal5 and Via1
to Via4 changed, and TopVia1, TopMetal1, TopVia2 and TopMetal2 kept every
shape, so a metal-only tape-out of this change buys 9 masks.

==============================  ========  ==========================================
Net                             Length    Layers (um)
==============================  ========  ==========================================
``stop_on_load_error_far_n``    416.8 um  Metal2 62.8, Metal3 16.0, Metal4 328.8,
                                          Metal5 9.2
``stop_on_error``               257.5 um  Metal2 16.0, Metal3 34.8, Metal4 184.0,
                                          Metal5 22.8
``stop_on_error_read``          190.8 um  Metal2 5.5, Metal3 8.9, Metal4 170.5,
                                          Metal5 5.8
``port_hold``                   88.7 um   Metal2 28.7, Metal3 60.0
``read_data_1_select``          33.9 um   Metal2 32.0, Metal3 1.9
``stop_on_load_error_n``        31.9 um   Metal2 7.0, Metal3 24.9
``stop_on_error_next``          23.8 um   Metal2 1.3, Metal3 22.6
``stop_on_error_read_n``        21.4 um   Metal2 12.3, Metal3 9.1
``load_error_01_n``             13.0 um   Metal2 6.3, Metal3 6.7
``load_error``                  7.5 um    Metal2 1.3, Metal3 6.2
``load_error_2_n``              5.2 um    Metal2 0.8, Metal3 4.3
==============================  ========  ==========================================

The lengths are the routed wire of each net in the final layout
(``make route-changes-stop``).

13.6 Stage
-----------

A script on release 1.3's routed top (``build/spare/pegasus_tmu``) joins
the pins of section 13.3, removes the wires of every net whose pins
changed, and routes those nets incrementally with the fill in place. The
router cannot keep part of a net's wiring, so a standing net that gains or
loses a pin is routed again whole, and the run record gives the layers that
changed. Then the antenna check (any violation stops the stage, since no
diode may be added), extraction, the GDS and the hand-off views follow.

The sign-off configuration ``pegasus_tmu_stop`` reads the synthesis of the
patched RTL and keeps ports, pins, pin order, outline, placement, base
layers and the clock tree against release 1.3's routed top, except the
clock buffer that joins the tree and the group's other flop, whose clock
pin leaves that buffer, and names every layer whose shapes stay
unchanged. Its goals are no cell added, removed, moved or resized, setup
slack of at least +0.20 ns in the mode func at the slow corner, hold met in
every mode and corner, and at most 45,000 placed cells (44,734 in release
1.3). The spare distance of section 12.2 is measured again over the unused
spares, with the used ones counted as logic.

14 Speed Grades
================

Release 2.0 adds a 150 MHz grade of the unit. It is a new base-layer
implementation of both levels with exactly release 1.4's function, the same
ports, the same outlines and the same top pin places, so that the 150 MHz
part drops into the floorplan of the 137 MHz part. The same layouts are
signed off at both grades.

14.1 Clocks and Port Budgets
-----------------------------

The grades differ only in the period of ``core_clk`` and in the budgets of
the ports timed on it. Each such port keeps the share of the period that it
has at 137 MHz, because its neighbour runs on the same faster clock.

============================  ===========  ===========
Item                          137 MHz      150 MHz
============================  ===========  ===========
``core_clk`` period           7.299 ns     6.667 ns
setup / hold uncertainty      0.22 / 0.05  0.22 / 0.05
``span_*`` in and out         4.75 ns      4.339 ns
``pix_*`` in and out          3.3 ns       3.014 ns
``axi_*`` in and out          2.9 ns       2.649 ns
left inside the top, span     2.549 ns     2.328 ns
left inside the top, pix      3.999 ns     3.653 ns
left inside the top, axi      4.399 ns     4.018 ns
``ahb_*`` in and out          5.0 ns       5.0 ns
``fabric_clk`` period         10.0 ns      10.0 ns
mode ``shift``, period        40 ns        40 ns
mode ``shift``, budgets       10 ns        10 ns
pipe ports (both ways)        2.5 ns       2.5 ns
``core_rst_n`` and crossings  7.299 ns     6.667 ns
``fabric_rst_n``              10.0 ns      10.0 ns
============================  ===========  ===========

The span ports' 4.75 ns is 65.08% of 7.299 ns, so their share at 6.667 ns
is 4.339 ns, which the constraints use. The sign-off limits of the 150 MHz
grade give 4.334 ns (65%), which the constraints meet, and which would have
given the top 5 ps more than its share (review G3).

"Left inside the top" is the period less the budget, from which the
uncertainty, the register's own times and the wire to the pin come. The
pipe's budgets stay at 2.5 ns: they cover the top's register and a channel
of wire with repeaters, whose delay does not shrink with the period, so the
pipe's own share of its port paths shrinks by 0.632 ns.

The bank read path (section 8.3) keeps 0.564 ns for wire and clock skew at
150 MHz, against 1.196 ns at 137 MHz:

===============================  ========  ========
Item                             137 MHz   150 MHz
===============================  ========  ========
period                           7.299     6.667
setup uncertainty                -0.220    -0.220
SRAM clock to output, slow       -5.460    -5.460
5% late derate on that arc       -0.273    -0.273
capture flop setup               -0.150    -0.150
left for wire and clock skew     1.196     0.564
===============================  ========  ========

One set of constraint files serves both grades: each mode's SDC reads the
period and the budgets of the grade that the variable ``GRADE`` names (137
or 150) from one file, ``constraints/grade.tcl``, and stops when none or
another is named. Layout is built at 150 MHz. The hand-off SDC of each mode
and corner are written for both grades.

14.2 What Stays Fixed
----------------------

- The function: release 1.4's, register for register (the folded RTL is
  proved equal to release 1.4's patched sources, run record Fold
  Equivalence).
- The schedule of span setup (section 4.3) and the stage table of the pipe
  (section 5): the pipe's latency of at most 22 cycles from ``in_valid`` to
  ``out_valid`` (section 5.7), span setup's interval of at most 12 cycles
  and the throughput of the bench's workload.
- The interface document's timing at the ports, as shares of the period.
- The ports, the outlines (pipe 1,598.88 x 820.26 um, top 2,078.88 x
  3,417.12 um), the channels of at most 40 um and the top's pins in name,
  layer, shape and place. Antenna figures may change.
- The targets. At 150 MHz setup and hold are met in every mode and corner
  at both levels. At 137 MHz setup is at least +0.55 ns in the pipe and
  +0.20 ns in the top, release 1.4's margins, and hold is met. Both hold
  for every path, those whose constraints do not scale with ``core_clk``
  (``fabric_clk``, the ``ahb_*`` ports and the reset bounds) included, so
  the top's 137 MHz goal holds those at +0.20 ns too. A pipe that meets
  150 MHz has at least 0.632 ns at 137 MHz, above its +0.55 ns.

14.3 Failing Paths at 150 MHz
------------------------------

Release 1.4's layouts were timed at 6.667 ns with its own parasitics and
the constraints of section 14.1 (run record Speed Grade, section 1). The
failing paths by class, at the slow corner in the mode ``func``, are listed
below.

=====  ===============================================  ========  =========
Level  Class                                            Worst ns  Endpoints
=====  ===============================================  ========  =========
pipe   bank 2 read data into its capture flops          -0.060    2
pipe   filter: ``fy_row`` through rebuffers to          -0.059    3
       ``level_pixel`` and ``out_pixel``
pipe   reciprocal's error term, ``error_error``         -0.044    1
pipe   texel address ``v_beat``                         -0.038    2
top    span setup's one-cycle add into the operand      -0.416    121
       registers and into ``start`` and ``middle``
top    span setup's numerators and multiplier stages    -0.380    60
top    ERROR_ADDRESS, ``axi_arlen`` and the load count  -0.074    4
top    the pipes' classes above, inside the four pipes  -0.060    32
=====  ===============================================  ========  =========

No port path and no path across the pipe column failed: the port budgets
keep their share, and the crossings keep their repeaters, with at least
0.3 ns to spare. The top's worst path ran 46 cells deep with 6.1 ns of
logic and wire; the lanes of span setup lay up to 2.4 mm apart along the
west spine, pulled by the stepper's broadcast to the four pipes.

14.4 Plan
----------

Each fix is made at its cause. The measured outcome of each is in the run
record Speed Grade.

- **Span setup's adds, RTL.** The schedule of section 4.3 takes 11 of the
  12 cycles of the span interval, and every cycle on its longest chain is
  used: two multiplies, three dependent adds (A xf + B yf, c0, cm), the
  multiplies that read c0 and cm, the numerators and the log term. An add
  in two cycles would lengthen that chain by at least three cycles, and the
  one spare cycle relieves one add of six. The add is already built in a
  near and a far path (section 4.3). The RTL is therefore not changed, and
  the fix is physical.
- **Span setup, synthesis.** The adders' loop from the operand registers is
  synthesized for 6.0 ns, 90% of the period, as 6.6 ns was at 137 MHz.
- **Span setup, placement.** Span setup's cells (its registers and every
  cell whose loads are all span setup's) are held in a region at the south
  end of the west spine, sized for 55% of their area (1,480 um of the
  spine). The lanes then lie within 1.5 mm of each other and of the
  ``span_s0`` to ``span_q0`` registers that feed the stepper.
- **Clock tree.** The top's registers sit about 3 ns behind the clock port,
  because the tree balances them against the pipes' insertion delay; the
  5% derates on clock paths that part near the root cost a path up to
  0.35 ns. The tree may spend up to 0.30 ns of skew where a data path gains
  by it, within the same 0.30 ns bound on skew as before.
- **Pipe.** The pipe's flow repairs at 6.667 ns; the bank read path keeps
  0.564 ns for wire and skew, which the bank's clock pin on the nearest leaf
  net meets. No floorplan change.
- **ECO rounds.** A repair round that leaves setup worse than it found it
  is taken back with its wiring (the rounds of one build went from +0.074
  to -0.018 ns).
- **Scan inputs.** The buffer at each of the top's 20 scan inputs (section
  12.6) is placed by the scan stitch, ahead of placement, instead of by the
  spare stage.
- **Spare cells.** Every standard cell lies within 250 um of a spare of
  each kind in two groups (section 12.2).
- **Power and IR drop.** Dynamic power scales with the clock, about 9.5%
  more at 150 MHz; release 1.4's IR drop of 0.070% at the top (share 1.0%)
  and the pipe's (share 2.0%) leave room many times over.
- **Hold.** Hold is repaired at the fast corner at every stage with the new
  tree, and the ECO asks for 0.02 ns of hold in its own extraction.
- **Drop-in.** The floorplan is unchanged. The top's pins are placed from a
  table written from release 1.4's abstract (``make pin-places``), since
  the pin placer, left to release 1.0's edge ranges, moved 454 of 550 pins
  in the first build. The top's abstract is compared with release 1.4's,
  built from its commit, in name, direction, layer, shape and place of
  every pin, supply pins included, and in outline and obstructions
  (``make check-pins-1.4``). Antenna figures may change, as the statement
  of work allows; the integration notes say so.
- **test_mode.** Both modes' constraints hold ``test_mode`` constant, so
  the port buffering leaves it. A buffer at its pin takes its loads, the
  reset bypass muxes along the west spine.

14.5 Outcome
-------------

The measured outcome of each fix is in the run record Speed Grade, and the
sign-off figures of both grades in the README. Two departures from the
floorplan of section 8.2 follow from the region: the dispatch and load
registers of ``u_pipe2`` and ``u_pipe3`` stand north of span setup's region,
up to 1.5 mm from their pipes' west pins, and the wire to those pins is
buffered like any other; the pipe's input budget of 2.5 ns holds, as the
sign-off and flat timing show at both grades. The scan input buffers that
the scan stitch places at the pins (section 12.6) were moved and resized by
the later placement and repairs, so some scan inputs drive long wires again
and the top's timing view reads their hold up to 0.100 ns above the
sign-off (review G18); buffers fixed at their pins and kept from repair
would mend it, which needs a new layout, and the item stands in the
pending list. Not measured: the
synchronizers' resolution time at 150 MHz against a metastability figure,
which the library does not give, and the free tracks across each channel
(review P24).

15 Release 2.1
===============

Release 2.1 is the tape-out layout of the 150 MHz part. It keeps release
2.0's function, ports, outlines, channels and top pin places and both
grades, and lays out both levels again: the top for the items below, the
pipe for its hold margin. The RTL and the lock are release 2.0's.

15.1 Causes and Fixes
----------------------

The open items of release 2.0, the cause found for each and its fix are
listed below.

=============================  ==============================  ==============================
Item (release 2.0)             Cause                           Fix
=============================  ==============================  ==============================
top view reads scan inputs'    the buffer at each scan input   each buffer fixed on the free
hold up to 0.100 ns above the  was moved and resized by later  row site nearest its pin, kept
sign-off                       placement and repairs           from repair and resizing, its
                                                               port's net kept unbuffered
``test_mode`` net at 86.0% of  both modes hold ``test_mode``   every repair of slew and load
its slew limit                 constant, so the repairs after  lifts its case analysis in
                               placement never judged its net  every mode and restores it
                                                               after, so the net is repaired
                                                               as a switching net
a repair buffer's load at      the ECO round that repaired it  a last round of slew and load
81.1% of its limit             can be taken back, and routing  repair with the 20% margin,
                               lengthens nets afterwards       which is never taken back
top hold +0.007 ns on the      the flow picked the port        constraints read again after
span inputs in both modes at   budgets' reference register     each change of parasitics; the
the fast corner                when it read the constraints,   ECO asks for 0.05 ns of hold
                               before any wire was known, and  and aims hold cells 0.06 ns
                               read that path at +0.094 ns;    past zero
                               the span input registers are
                               clocked about 0.1 ns after the
                               reference at the fast corner
top repairs hold in func only  the top's flow constraints are  the stages behind the tree time
                               those of func, which hold       a scene of the mode shift at
                               ``scan_en`` low                 each corner beside func
pipe hold +0.017 ns at bank    the ECO asked for 0.02 ns of    the same 0.05 ns target and
3's SRAM data inputs           hold in its own extraction,     0.06 ns aim as the top
                               which reads heavier than the
                               sign-off's
dispatch registers of          span setup's region took the    the west spine plan of 15.2
``u_pipe2`` and ``u_pipe3``    whole width of the spine's
up to 2.5 mm from their pins   southern 1,480 um
=============================  ==============================  ==============================

The pipe's flow constraints leave ``scan_en`` and ``test_mode`` free, as
inputs with budgets, so its repairs time the shift paths and the func paths
of both modes in one, and they are unchanged.

15.2 West Spine Plan
---------------------

The west spine is placed by its data flow. Each unit below is held in a
region while the placer spreads it. A region is closed to cells of other
units, and the regions are removed once the cells are spread, so that the
tree, the repairs and legalization place their cells freely. Every region is
found by query: each strip from the pipe's pins, the stepper's from the span
pins, span setup's from the stepper's and the strips, and the north region
from the die's north edge. The rest of the spine (the register file, the
resets, the clock gates and the placer's buffers) stays free.

=====================  ===============================================  =======
Unit                   Region                                           Density
=====================  ===============================================  =======
dispatch and load      a strip beside each pipe's west pins, from the   50%,
registers of a pipe    lowest to the highest ``in_`` and ``ld_`` pin    up to
                       with 10 um to spare, 20 to 60 um wide            60 um
stepper and span       west of the strips, from 60 um south of the      60%
input                  lowest ``span_`` pin northwards
span setup             west of the strips from the core's south edge    by area
                       to the stepper, and the full width between the
                       strips south of it
AXI reader and AHB     west of the strips at the north edge             60%
slave
=====================  ===============================================  =======

A pipe's dispatch and load registers are the 252 registers behind its
``in_`` and ``ld_`` pins (177 of the stepper, 75 of the AXI reader), found by
walking back from each pin through buffers, inverters and delay cells. A
strip also holds the logic that feeds its registers alone, such as each
register's enable multiplexer; held apart from it, every register's output
ran to the stepper's region and back and global routing overflowed. Once
the regions are removed, each such register that stands more than 50 um
from its pin is moved beside the pin and legalized. Setup repair also moves
cells along late paths, so behind the placement's last repair the registers
are moved beside their pins once more, legalized and fixed there, and no
later repair or legalization moves them. A register that drives
a net across the pipe column takes the next size, since repair leaves the
crossing's drivers and repeaters as they are. Span setup's one-cycle adders
are synthesized for 5.7 ns, 85% of the period, as the strips narrow span
setup's region from the spine's 262 um to about 206 um.

The stepper sits beside the channel between ``u_pipe1`` and ``u_pipe2``,
where the span pins are (y = 1,589 to 1,828 um), so its broadcast reaches
the strips of ``u_pipe1`` and ``u_pipe2`` within about 0.4 mm and the
farthest, ``u_pipe3``'s and ``u_pipe0``'s, within about 1.4 mm. The load
bus runs from the AXI reader's beat register at the north edge to each
strip, a register-to-register path of one period.

The plan promises, on the placed and the shipped top:

- every dispatch and load register within 250 um (Manhattan) of the pin
  that it drives;
- span setup's registers within a height of 1,700 um.

The floorplan check holds the placed top and the shipped top to both
(``make check-dispatch`` on the shipped top), and is seen to fail on a
placement with ``u_pipe3``'s registers moved 1,000 um north and one span
setup register moved 2,000 um.

15.3 Hold Across Modes
-----------------------

Each step that adds, keeps or removes hold cells times both modes at the
slow and the fast corner.

==========================  ==============================  ===============
Step                        Modes and corners               Hold aim
==========================  ==============================  ===============
repair behind the tree      func and shift, slow and fast   0.10 ns
repair on global routes     func and shift, slow and fast   0.10 ns
ECO rounds, extracted       func and shift, slow and fast   0.06 ns, target
                                                            0.05 ns
ECO's removal of hold       func and shift, slow and fast   removed only
cells with hold to spare                                    with over 0.25
                                                            ns of hold in
                                                            every scene,
                                                            then repaired
                                                            again
==========================  ==============================  ===============

At the pipe the flow constraints leave ``scan_en`` and ``test_mode`` free,
so the same steps time both modes' paths there. The goal of all four
configurations is at least +0.02 ns of hold in every mode and corner.

15.4 Spread of the Layout
--------------------------

The top is built three times from the same scripts: the release build, and
two builds whose first global placement starts from another random seed (2
and 3, against the placer's default of 1), each timed at the flow's final
stage at 150 MHz. Each must meet setup there.

15.5 Outcome
-------------

The west spine plan of 15.2 took fourteen working builds (run record West
Spine). Two causes outside the plan had kept release 2.0's top sensitive to
small changes: the regions, closed to cells of no group while the placer
spreads the cells, pushed the placer's own buffers on their nets out of
them, and the step that returns stray buffers to the west spine judged a
chain of the repair's inverters by its first stage, so that some paths
crossed the pipe column twice. Both are mended in the placement script.
Span setup's adders are synthesized for 5.7 ns. The top then met 150 MHz in
the flow in three draws of global placement, within 0.081 ns of each other,
with every dispatch and load register within 215 um of its pin and span
setup's registers within 1,520 um of height. The sign-off figures of both
grades are in the README and the run record of the release run.

16 Release 2.2
==============

Release 2.2 keeps release 2.1's function, ports, outlines and pipe layout,
and mends the AHB-Lite slave after a fabric reset. The top is laid out
again with the new RTL.

16.1 Address Phases After HRESETn
----------------------------------

``fabric_rst_n`` is released asynchronously, and ``u_fabric_reset``
releases the slave's transfer state two edges later (three when the
release meets the synchronizer's setup window). An address phase can be
sampled in between: on a segment shared with other slaves, the default
slave drives HREADY high while no data phase is open. The slave holds such
a phase in a register without reset and keeps HREADYOUT low while it is
held, and the state takes it once live, as at any other edge. The register
samples while the synchronized reset is low, so it must also tell a phase
sampled in reset from one sampled after the release. The first stage of
the synchronizer samples HRESETn at the same edge m as the phase, and the
second stage shows that sample after edge m + 1. A held phase is therefore
dropped at the second edge after its capture if the synchronized reset is
still low, and a second register marks the edge of capture for that rule.
With ``test_mode`` high the synchronizer is bypassed, the state is live
from the first edge after the release, and a phase is held only if HRESETn
was high at its edge. No other register of the slave changes, and the
interface document (section 6) gives the rule at the ports.

16.2 Layout
-----------

The top keeps release 2.1's floorplan, regions and scripts, with two
changes. The dispatch and load registers are moved beside their pipe pins
again behind the placement's last setup repair and fixed there (section
15.2), because that repair moves cells along late paths and had pulled one
register 283 um from its pin. ``scan_en`` is repaired as a switching net
beside ``test_mode``, because both modes hold it constant and no repair
had judged the scan enable tree's slew (96% of its limit on one net). The
pipe's layout is release 2.1's.
