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

The unit runs at 137 MHz (7.299 ns) on ``core_clk``. The AHB-Lite slave runs on
``fabric_clk`` at 100 MHz, asynchronous to ``core_clk``.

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

The package ``tmu_pkg`` holds the shared constants and the localparam
``FILTER_TEXELS``. The package ``tmu_float_pkg`` holds the arithmetic of
section 3 as functions shared by both levels.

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

4 Span Port
===========

4.1 Beats
---------

The span port carries 128-bit beats under valid/ready. A beat is accepted in
a cycle where ``span_valid`` and ``span_ready`` are both high. Beats are
executed in the order they are accepted. The beat type is in bits 127:126, as
the table shows.

======  ======  =============================================================
Type    Name    Effect
======  ======  =============================================================
0       PLANE   loads the three coefficients of one of s, t or q
1       SPAN    paints one span of 1 to 64 pixels
2       LOAD    loads a texture descriptor and the texture window
3       none    ignored, sets ERROR.bad_beat
======  ======  =============================================================

Bits that the tables below do not name are ignored.

The PLANE beat fields are listed below. A coordinate is c(x, y) = A x + B y
+ C, evaluated at the integer pixel position.

========  ======  ==========================================================
Bits      Field   Meaning
========  ======  ==========================================================
125:124   coord   0 = s, 1 = t, 2 = q; 3 is ignored and sets ERROR.bad_beat
71:48     A       dc/dx, plane float
47:24     B       dc/dy, plane float
23:0      C       c at (0, 0), plane float
========  ======  ==========================================================

PLANE beats write shadow coefficient registers. A SPAN takes a copy of all
nine shadow coefficients when it is accepted by span setup, so PLANE beats for
the next primitive may follow the last SPAN of a primitive without waiting.
After a core reset the coefficients are zero.

The SPAN beat fields are listed below.

========  =======  ==========================================================
Bits      Field    Meaning
========  =======  ==========================================================
11:0      x        x of the first pixel, unsigned
23:12     y        y of the span, unsigned
29:24     length   number of pixels minus one (1 to 64 pixels)
30        mode     0 = bilinear, 1 = trilinear
========  =======  ==========================================================

The pixels of a span are x, x+1, ... x+length at row y. Pixel i of the span
(i from 0) is painted by pipe (i mod 4).

The LOAD beat holds the whole texture descriptor, as listed below.

========  ==========  =====================================================
Bits      Field       Meaning
========  ==========  =====================================================
31:3      base        byte address of the texture in memory, bits 31:3
33:32     format      0 = RGB565, 1 = ARGB4444, 2 and 3 are rejected
36:34     log_width   log2 of the level-0 width, 0 to 6 (7 is rejected)
39:37     log_height  log2 of the level-0 height, 0 to 6 (7 is rejected)
42:40     levels      number of mip levels, 1 to 7 (0 is rejected)
43        clamp_u     0 = wrap, 1 = clamp in u
44        clamp_v     0 = wrap, 1 = clamp in v
========  ==========  =====================================================

4.2 Descriptor Check
--------------------

A descriptor is rejected when its format is 2 or 3, a log2 side is 7, levels
is 0, levels exceeds 1 + max(log_width, log_height), or its mip chain holds
more than 4,096 texels. The texel count is the sum over the levels of
W_l x H_l, with W_l = max(1, 2^log_width >> l) and H_l likewise. A rejected
descriptor reads no memory, sets ERROR.desc_rejected, marks the window
invalid and leaves the registers TEX_BASE and TEX_FORMAT unchanged. The
previous texture is then unusable until another LOAD completes.

4.3 Execution Order
-------------------

A LOAD waits until every pipe is empty and the stepper is idle. Its
descriptor is then checked and latched, the window is marked invalid, and the
AXI reader fills the window of all four pipes at once. The next beat
executes after the last bank write. A SPAN then paints with the new texture.

A SPAN executes with the descriptor and window current at its turn. When the
window is invalid (after a core reset, after a rejected descriptor or after a
load error), every pixel of the span is returned as transparent black (all 40
bits zero) with the normal order, timing and lane masks, and
ERROR.invalid_span is set. The unit never stalls on an invalid window, so a
later LOAD in the stream always executes.

5 Span Setup
============

5.1 Evaluation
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

5.2 Span Log Term
-----------------

The span log term L is the largest of the four values below, a 12-bit
signed level value. Zero numerators give -2048 and take no width term.

- flog2(Nsx) + 16 x log_width, and flog2(Nsy) + 16 x log_width
- flog2(Ntx) + 16 x log_height, and flog2(Nty) + 16 x log_height

5.3 Timing
----------

Setup takes at most 12 cycles from the acceptance of one SPAN to the
acceptance of the next, hand-off to the stepper included. Its result is
double-buffered, so setup of the next span overlaps the stepping of the
current one. A 64-pixel span steps for 16 cycles (bilinear), so spans of 64
pixels run at the full rate.

6 Pixel Pipe
============

6.1 Inputs
----------

For each pixel the stepper sends the pipe s0, t0, q0, the x derivatives As,
At, Aq, the pixel index i, the span log term L, the mode and the blank flag
(window invalid), together with the active descriptor. The pipe reads these
inputs only in a cycle with ``in_valid`` high. The first pixel may follow the
pipe's reset release by four cycles and the last bank write of a load by one
cycle. A core reset drops every pixel in flight and keeps the bank contents.
The issue spacing of section 6.7 applies to blank pixels too.

6.2 Per-Pixel Arithmetic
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

6.3 Texel Footprint
-------------------

For a level l the width is W_l = max(1, 2^log_width >> l) and the height H_l
likewise, with lw_l = log2 W_l and lh_l = log2 H_l.

1. X = ((U << lw_l) >> 6) - 128, a texel position with eight fraction bits
   measured from texel centres (signed, at least 31 bits).
2. x0 = X >> 8, x1 = x0 + 1 and the weight fx = X mod 256.
3. Wrap: xk = xk mod W_l. Clamp: xk = min(max(xk, 0), W_l - 1).
4. y0, y1 and fy follow from V, lh_l and clamp_v alike.

The footprint is the four texels (x0, y0), (x1, y0), (x0, y1) and (x1, y1).

6.4 Texture Window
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

6.5 Texel Expansion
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

6.6 Filter
----------

For each channel of the footprint at level l, top = lerp(c00, c10, fx),
bottom = lerp(c01, c11, fx) and p_l = lerp(top, bottom, fy). A bilinear pixel
is p_l0. A trilinear pixel is lerp(p_l0, p_l1, wl). A pixel of a blank span is
zero.

6.7 Pipeline and Issue Rule
---------------------------

A pipe has no stall. It takes one pixel on ``in_valid`` and returns it on
``out_valid`` a fixed number of cycles later, the same for both modes, so
pixels leave a pipe in issue order. The latency is at most 22 cycles. Its
measured value is given in the pipe's stage table (section 6.8).

With ``FILTER_TEXELS`` = 4 a footprint is read and filtered in one cycle. A
trilinear pixel reads level l0 in one cycle and level l1 in the next. The
pipe therefore accepts a new pixel one cycle after a bilinear pixel and two
cycles after a trilinear pixel, whatever the new pixel's mode. With
``FILTER_TEXELS`` = 2 the spacing is two and four cycles. An assertion at the
pipe input checks the spacing, and an assertion in ``tmu_bank`` fires on two
different words of one bank in one cycle.

6.8 Stage Table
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
6      seed T[k]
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

7 Stepper, Credits and Merge
============================

7.1 Steps
---------

The stepper walks a span four pixels at a time. Step k issues pixels 4k to
4k + 3 to pipes 0 to 3, with a lane mask for the pixels that exist, so the
last step of a span may have one to four lanes, and every span starts at lane
0. A step never holds pixels of two spans. The stepper issues a step only when
every pipe in the lane mask has a credit and the issue rule of section 6.7
allows it after the previous step. The spacing is counted from the previous
step whatever its lanes.

7.2 Credit Loop
---------------

Each pipe has a return FIFO in ``tmu_merge`` and a credit counter in the
stepper that starts at the FIFO depth. A credit is taken when a pixel is
issued, and returned one cycle after the FIFO entry is popped. The loop,
counted cycle by cycle, is listed below for a pipe latency of 22.

=========================================  ======
Step                                       Cycles
=========================================  ======
stepper issue into the dispatch register   1
pipe, ``in_valid`` to ``out_valid``        22
return FIFO write                          1
pop to the output register                 1
registered credit return                   1
=========================================  ======

The loop is 26 cycles, so each return FIFO has 26 entries of 40 bits and a
pipe never waits for a credit at one pixel per cycle while ``pix_ready`` is
high. A pipe of shorter latency needs no change.

7.3 Merge
---------

The merge keeps the lane mask and a span-end flag of each issued step in a
step FIFO of 26 entries. It pops the oldest step when every pipe in its mask
has a pixel at the head of its return FIFO and the output register is free or
being emptied. The output beat carries the step's pixels in their lanes, zero
in the lanes outside the mask, the mask and the span-end flag.

8 Texture Load
==============

8.1 Memory Order
----------------

A texture is stored in memory as a sequence of 64-bit words, each one quad
in the order of section 6.4. Level 0 comes first, then level 1 and so on.
Within a level the quads are in rows, qx fastest, QW_l x QH_l quads per
level. Word w lies at byte address base + 8w. Software that keeps textures in
texel rows must convert them to this order before a LOAD.

8.2 Bursts
----------

The reader issues INCR bursts of 8-byte beats (ARSIZE 3, ARBURST 1, ARPROT 0,
ARCACHE 0) with at most one burst outstanding. A burst starting at word w has
min(remaining, 256 - (w' mod 256)) beats, where w' = (base >> 3) + w, so no
burst crosses a 2 KiB boundary. Each beat is broadcast on the load bus as one
bank write in all four pipes, to the bank and address of section 6.4.

8.3 Errors
----------

A beat with RRESP other than OKAY sets ERROR.bus_error. RLAST on a beat
before the last of its burst, or no RLAST on the last, sets
ERROR.burst_error. After either error no further burst is issued. The reader
accepts beats up to RLAST in every case and writes no bank after the error.
The load then ends with the window invalid.

9 Clocks, Resets and Modes
==========================

9.1 Clocks
----------

The clocks are listed below.

=============  ======  ========  ==========  ================
Clock          Mode    Period    Setup unc.  Hold uncertainty
=============  ======  ========  ==========  ================
``core_clk``   func    7.299 ns  0.22 ns     0.05 ns
``fabric_clk`` func    10.0 ns   0.30 ns     0.05 ns
both           shift   40 ns     0.30 ns     0.05 ns
=============  ======  ========  ==========  ================

``fabric_clk`` is asynchronous to ``core_clk``. Only the AHB bridge crosses
between them (section 10.3).

9.2 Resets
----------

``core_rst_n`` and ``fabric_rst_n`` are asserted low asynchronously and
released through ``tmu_reset_sync`` in their own domain. Each pipe receives
the released core reset through one ``tmu_reset_stage`` in the top and
registers it once more in its own ``tmu_reset_stage``, so a pipe leaves reset
two cycles after the top. The minimum
length of each reset, alone or with the other, is 100 ns. This covers the two
synchronizer stages of the other domain and the bridge handshake, which needs
at most four fabric cycles and four core cycles to return to idle.

While ``core_rst_n`` is low and for two core cycles after its release,
``span_ready``, ``axi_arvalid`` and ``axi_rready`` are low, every pipe and
FIFO is empty, the window is invalid, the coefficients and registers return
to their reset values, and an AHB access to any register gets an ERROR
response. ``core_rst_n`` is also the AXI link's reset, so no read beat is
owed across a core reset.

While ``fabric_rst_n`` is low no AHB transfer starts, because it is the AHB
segment's HRESETn. The core domain keeps running.

A bridge request in flight when either side resets completes whole or not
at all. The payload registers of both directions have no reset and change
only when a new request starts, so a reset never changes a value while the
other side captures it. A write whose request reached the core before a
fabric reset is executed whole. A request that the core has not seen when
it enters reset is dropped, and the fabric side answers ERROR.

9.3 Modes
---------

The mode ``func`` is normal operation. In the mode ``shift`` (``scan_en`` = 1,
``test_mode`` = 1) both clock ports carry the tester clock at 40 ns, every
clock gate is open through its test enable, and every asynchronous reset pin
is driven from its reset port through the bypass mux in ``tmu_reset_sync`` and
in every ``tmu_reset_stage``.

Scan is full scan with ``sg13g2_sdfrbp`` flops in chains of at most 1,200
flops, each within one clock domain. A pipe has four chains, entering on its
west edge and leaving on its east edge. The top has twenty chains: chains 0
to 15 pass through the four pipes, chains 16 to 18 hold core flops only and
chain 19 holds the fabric domain. No chain ends on the first stage of a
synchronizer.

10 Registers
============

10.1 Register Map
-----------------

The registers are 32 bits wide and lie in the core domain. They are accessed
by 32-bit aligned transfers at the offsets below (``ahb_haddr[7:0]``). Any
other offset, size or alignment gets an ERROR response.

======  ===========  ======  ===============================================
Offset  Name         Access  Fields
======  ===========  ======  ===============================================
0x00    CONTROL      RW      [0] hold: the span port stops accepting beats
0x04    STATUS       RO      [0] window_valid, [1] loading, [2] busy, [3] held
0x08    ERROR        RW1C    [0] bus_error, [1] burst_error, [2] desc_rejected,
                             [3] invalid_span, [4] bad_beat
0x0C    TEX_BASE     RO      [31:3] base of the last accepted descriptor
0x10    TEX_FORMAT   RO      [1:0] format, [4:2] log_width, [7:5] log_height,
                             [10:8] levels, [11] clamp_u, [12] clamp_v
0x14    PIXEL_COUNT  RW      pixels returned on the pixel port (mask bits of
                             accepted beats), modulo 2^32
0x18    SPAN_COUNT   RW      SPAN beats executed, modulo 2^32
0x1C    LOAD_COUNT   RW      LOAD beats executed, rejected ones included
======  ===========  ======  ===============================================

Every register resets to zero. Writes to RO registers are ignored with an
OKAY response. STATUS.busy is set while any pixel is in setup, the stepper, a
pipe or the merge. STATUS.held is set while CONTROL.hold is 1 and the skid
buffer holds no beat.

10.2 Simultaneous Updates
-------------------------

When an AHB write and a hardware update meet on one register in one cycle the
outcome is as listed below.

=============  ========================================================
Register       Outcome
=============  ========================================================
ERROR          a hardware set wins over a write of one to clear it
counters       the written value is loaded, and that cycle's increment
               is lost
CONTROL.hold   a beat already in the skid buffer still executes
=============  ========================================================

10.3 Bridge
-----------

An AHB transfer is taken in its address phase and held in the data phase with
HREADYOUT low. The fabric side raises a request level with the address, write
flag and write data in payload registers. The core side sees the request
through ``tmu_sync``, performs the access, loads the read data and an error
flag into its own payload registers and raises the acknowledge. The fabric
side sees the acknowledge through ``tmu_sync``, ends the transfer with OKAY or
a two-cycle ERROR, and drops the request. The core drops the acknowledge when
it sees the request low. A transfer takes about eight fabric cycles. While
the fabric side sees the core reset through its synchronizer, it drops the
request and answers every transfer with ERROR.

11 Ports
========

11.1 Top
--------

The ports of ``pegasus_tmu`` are listed below by interface.

======================  =====  ====  ==========================================
Port                    Dir    Bits  Function
======================  =====  ====  ==========================================
``core_clk``            in     1     core clock
``core_rst_n``          in     1     core reset, low active, also the AXI reset
``fabric_clk``          in     1     AHB clock
``fabric_rst_n``        in     1     AHB reset (HRESETn), low active
``span_valid``          in     1     span beat valid
``span_ready``          out    1     span beat ready, from a flop
``span_data``           in     128   span beat
``pix_valid``           out    1     pixel beat valid
``pix_ready``           in     1     pixel beat ready
``pix_data``            out    160   four pixels, lane k in bits 40k+39:40k
``pix_mask``            out    4     lanes that hold a pixel
``pix_end``             out    1     last beat of a span
``axi_arvalid``         out    1     AR channel
``axi_arready``         in     1
``axi_araddr``          out    32
``axi_arlen``           out    8
``axi_arsize``          out    3     always 3
``axi_arburst``         out    2     always INCR
``axi_arprot``          out    3     always 0
``axi_arcache``         out    4     always 0
``axi_rvalid``          in     1     R channel
``axi_rready``          out    1
``axi_rdata``           in     64
``axi_rresp``           in     2
``axi_rlast``           in     1
``ahb_hsel``            in     1     AHB-Lite slave
``ahb_haddr``           in     8
``ahb_htrans``          in     2
``ahb_hwrite``          in     1
``ahb_hsize``           in     3
``ahb_hwdata``          in     32
``ahb_hready``          in     1
``ahb_hreadyout``       out    1
``ahb_hresp``           out    1
``ahb_hrdata``          out    32
``scan_in``             in     20    chain inputs
``scan_out``            out    20    chain outputs
``scan_en``             in     1     shift enable
``test_mode``           in     1     reset bypass and test clocking
======================  =====  ====  ==========================================

11.2 Pipe
---------

The ports of ``tmu_pipe`` are listed below. Inputs are on the west edge and
outputs on the east edge.

======================  =====  ====  ==========================================
Port                    Dir    Bits  Function
======================  =====  ====  ==========================================
``core_clk``            in     1     core clock
``core_rst_n``          in     1     registered core reset, low active
``in_valid``            in     1     pixel valid
``in_s0``               in     24    s at pixel 0 of the span
``in_t0``               in     24    t at pixel 0
``in_q0``               in     24    q at pixel 0
``in_dsdx``             in     24    As
``in_dtdx``             in     24    At
``in_dqdx``             in     24    Aq
``in_index``            in     6     pixel index i in the span
``in_log_term``         in     12    span log term L
``in_trilinear``        in     1     mode
``in_blank``            in     1     window invalid, return zero
``in_format``           in     1     0 = RGB565, 1 = ARGB4444
``in_log_width``        in     3     descriptor log_width
``in_log_height``       in     3     descriptor log_height
``in_levels``           in     3     descriptor levels
``in_clamp_u``          in     1     descriptor clamp_u
``in_clamp_v``          in     1     descriptor clamp_v
``ld_valid``            in     1     bank write
``ld_addr``             in     10    bank in bits 9:8, word address in 7:0
``ld_data``             in     64    quad
``out_valid``           out    1     pixel valid
``out_pixel``           out    40    filtered pixel
``scan_in``             in     4     chain inputs
``scan_out``            out    4     chain outputs
``scan_en``             in     1     shift enable
``test_mode``           in     1     reset bypass
======================  =====  ====  ==========================================

The descriptor inputs are constant while the pipe holds a pixel. A bank
write happens only while the pipe holds no pixel.

12 Floorplan
============

12.1 Pipe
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

=========================  =====================================  ============
Quantity                   Derivation                             Value
=========================  =====================================  ============
bank                       RM_IHPSG13_1P_256x64_c2_bm_bist        784.48 x 118.78 um
banks                      4 x 93,180.53 um2                      372,722 um2
core width                 2 x 784.48 um + halos                  about 1,600 um
core area                  (A_cells + 372,722 um2) / 0.53
core height                core area / core width                 about 860 um at 350,000 um2
=========================  =====================================  ============

Inputs are on Metal3 along the west edge and outputs along the east edge,
within the logic band. Signals are routed on Metal1 to Metal5. The power grid
is Metal1 rails, Metal5 straps that also cross the banks' Metal4 supply pins,
and TopMetal1 straps, which are the pipe's supply pins.

12.2 Top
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

The top routes signals on Metal1 to TopMetal1, with TopMetal2 straps for power
that join each pipe's TopMetal1 straps. TopMetal2 lines wider than 5 um keep
5 um to a parallel neighbour where they run side by side for more than 50 um
(TM2.bR).

12.3 Read Budget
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

13 Clock Tree and Power
=======================

The clock trees and the load broadcast use buffers up to ``sg13g2_buf_8``
with at most 8 loads each, the library's fanout limit. Each pipe has its own
tree from its ``core_clk`` pin. The top's tree balances its registers against
the pipes' clock pins plus their insertion delay. ``scan_en`` gets a buffer
tree in both levels.

Static IR drop is shared out as 2.0% of the supply inside a pipe and 1.0% in
the top, 3% in all.

14 Restricted Cells
===================

The approved cell list is derived from the installed standard-cell library by
removal only. It removes tri-state buffers and inverters (``ebufn``,
``einvn``), latches other than the clock gates ``lgcp`` and ``slgcp``, flops
with asynchronous set (``sdfbbp``), ``mux4``, 16x buffers and inverters, and
the bus-hold cell ``sighold``. Synthesis and every placement and repair step
take the removed cells as dont-use, and each level's final netlist and GDS are
checked against the list.
