=============================
Pegasus-TMU Interface
=============================

The Pegasus-TMU takes span beats from the rasterizer on its west edge,
returns filtered pixels to the blend unit on its east edge, reads textures
over AXI4 and gives register access over AHB-Lite on its north edge. This
document gives what is seen at those ports and in the registers. The
arithmetic behind each pixel is in the specification.

1 Ports
========

1.1 Top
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

1.2 Pipe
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

2 Span Port
===========

2.1 Beats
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

Bits that the tables below do not name are ignored. Once ``span_valid`` is
high, it and ``span_data`` hold until the beat is accepted.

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

2.2 Descriptor Check
--------------------

A descriptor is rejected when its format is 2 or 3, a log2 side is 7, levels
is 0, levels exceeds 1 + max(log_width, log_height), or its mip chain holds
more than 4,096 texels. The texel count is the sum over the levels of
W_l x H_l, with W_l = max(1, 2^log_width >> l) and H_l likewise. A rejected
descriptor reads no memory, sets ERROR.desc_rejected, marks the window
invalid and leaves the registers TEX_BASE and TEX_FORMAT unchanged. The
previous texture is then unusable until another LOAD completes.

2.3 Execution Order
-------------------

A LOAD waits until the stepper is idle and every pixel ahead of it has
reached the pixel port's output buffer, which holds two beats, so while
``pix_ready`` is low a LOAD behind more than two beats waits for the pixel
port. Its descriptor is then checked and latched, the window is marked invalid, and the
AXI reader fills the window of all four pipes at once. The next beat
executes after the last bank write. A SPAN then paints with the new texture.

A SPAN executes with the descriptor and window current at its turn. When the
window is invalid (after a core reset, after a rejected descriptor or after a
load error), every pixel of the span is returned as transparent black (all 40
bits zero) with the normal order, timing and lane masks, and
ERROR.invalid_span is set. The unit never stalls on an invalid window, so a
later LOAD in the stream always executes.


A SPAN counts as executed when span setup accepts it. SPAN_COUNT,
ERROR.invalid_span and the blank flag of its pixels are taken then. A LOAD
counts as executed when it is handed to the AXI reader, before the descriptor
check, so LOAD_COUNT includes rejected descriptors. Every beat after a LOAD,
PLANE beats included, waits for the LOAD to end.

3 Pixel Port
============

The pixel port returns one beat for each step of a span, in span order. A
beat holds one to four pixels under its lane mask, and never pixels of two
spans. Lane k holds pixel 4n + k of the span for the n-th beat of the span,
in ``pix_data[40k+39:40k]``, and lanes outside ``pix_mask`` are zero. The
last beat of a span has ``pix_end`` set. Once ``pix_valid`` is high, it and
the beat hold until ``pix_ready`` is high. ``pix_data``, ``pix_mask`` and
``pix_end`` have no reset value and are defined only while ``pix_valid`` is
high. ``pix_ready`` may stay low for any
time. The unit then stops issuing pixels when a pipe's credits run out (the
specification, section 6.2), and loses none.

4 Texture Load
==============

4.1 Memory Order
----------------

A texture is stored in memory as a sequence of 64-bit words, each one quad
in the order of the specification's section 5.4. Level 0 comes first, then
level 1 and so on.
Within a level the quads are in rows, qx fastest, QW_l x QH_l quads per
level. Word w lies at byte address base + 8w, modulo 2^32. Software that
keeps textures in texel rows must convert them to this order before a LOAD.

4.2 Bursts
----------

The reader issues INCR bursts of 8-byte beats (ARSIZE 3, ARBURST 1, ARPROT 0,
ARCACHE 0) with at most one burst outstanding. A burst starting at word w has
min(remaining, 256 - (w' mod 256)) beats, where w' = (base >> 3) + w, so no
burst crosses a 2 KiB boundary. Each beat is broadcast on the load bus as one
bank write in all four pipes, to the bank and address of the specification's
section 5.4.

4.3 Errors
----------

A beat with RRESP other than OKAY sets ERROR.bus_error. RLAST on a beat
before the last of its burst, or no RLAST on the last, sets
ERROR.burst_error. A beat that carries both kinds sets ERROR.bus_error
alone. After either error no further burst is issued. The reader
accepts beats up to RLAST in every case and writes no bank after the error.
The beat that carries the error is not written. Only the first error of a
load is reported. The load then ends with the window invalid.

The first error of a load also loads ERROR_ADDRESS with bits 31:3 of the byte
address of the beat that carries it. The beat at index i of a burst whose
ARADDR is A has the byte address A + 8i, which is base + 8w for word w of the
texture (section 4.1), modulo 2^32. For a beat with RRESP other than OKAY and
for an early RLAST that is the beat itself, and for a missing RLAST it is the
last beat of the burst. ERROR_ADDRESS is loaded at the same clock edge as the
ERROR bit of the error. A later error of the same load, up to its RLAST,
changes neither. The next load that ends with a bus or burst error loads it
again. A rejected descriptor sets ERROR.desc_rejected and leaves
ERROR_ADDRESS as it was.

``axi_rready`` is high from the AR handshake until the RLAST handshake, and
low at other times. An AR
handshake in the same cycle as the previous burst's RLAST counts as one burst
outstanding.

5 Register Port
================

5.1 Register Map
-----------------

The registers are 32 bits wide and lie in the core domain. They are accessed
by 32-bit aligned transfers at the offsets below (``ahb_haddr[7:0]``). Any
other offset, size or alignment gets an ERROR response.

======  =============  ======  ===============================================
Offset  Name           Access  Fields
======  =============  ======  ===============================================
0x00    CONTROL        RW      [0] hold: the span port stops accepting beats,
                               [1] stop_on_error: the span port stops
                               accepting beats after a load error (section 5.4)
0x04    STATUS         RO      [0] window_valid, [1] loading, [2] busy, [3] held
0x08    ERROR          RW1C    [0] bus_error, [1] burst_error, [2] desc_rejected,
                               [3] invalid_span, [4] bad_beat
0x0C    TEX_BASE       RO      [31:3] base of the last accepted descriptor
0x10    TEX_FORMAT     RO      [1:0] format, [4:2] log_width, [7:5] log_height,
                               [10:8] levels, [11] clamp_u, [12] clamp_v
0x14    PIXEL_COUNT    RW      pixels returned on the pixel port (mask bits of
                               accepted beats), modulo 2^32
0x18    SPAN_COUNT     RW      SPAN beats executed, modulo 2^32
0x1C    LOAD_COUNT     RW      LOAD beats executed, rejected ones included
0x20    ERROR_ADDRESS  RO      [31:3] byte address of the beat that carried the
                               first error of the most recent load that ended
                               with a bus or burst error (section 4.3), [2:0]
                               read zero
======  =============  ======  ===============================================

Every register resets to zero with the core reset, and unnamed bits read
zero. A write that clears ERROR leaves ERROR_ADDRESS unchanged. ERROR_ADDRESS
is present from release 1.2 on; in earlier releases 0x20 is unmapped.
CONTROL.stop_on_error is present from release 1.4 on; in earlier releases
CONTROL bit 1 reads zero and a write to it has no effect. Writes to RO
registers are ignored with an OKAY response. Size and alignment errors are
decided in the fabric domain and unmapped offsets (0x24 and above) in the
core domain. An ERROR response has no side effect. A write answered OKAY
returns zero on ``ahb_hrdata``, which is undefined in an ERROR response.
STATUS.busy is set only while any pixel, blank pixels included, is in setup,
the stepper, a pipe or the merge. STATUS.loading is set from a LOAD's
hand-off to the AXI reader until the load ends, for one cycle when its
descriptor is rejected. STATUS.held is set while the span port is held (CONTROL.hold
is 1, or the rule of section 5.4 stops the port) and the skid buffer holds no
beat.

5.2 Simultaneous Updates
-------------------------

When an AHB write and a hardware update meet on one register in one cycle the
outcome is as listed below.

=============  ========================================================
Register       Outcome
=============  ========================================================
ERROR          a hardware set wins over a write of one to clear it
counters       the written value is loaded, and that cycle's increment
               is lost. PIXEL_COUNT counts a pixel beat one cycle after
               its acceptance, so the beat lost is the one accepted in
               the cycle before the write takes effect
CONTROL        a beat already in the skid buffer still executes when
               either bit comes to hold the port (section 5.4)
ERROR_ADDRESS  a write is ignored with OKAY, and the hardware load takes
               place as usual
=============  ========================================================

5.3 Bridge
-----------

An AHB transfer is taken in its address phase and held in the data phase with
HREADYOUT low. The fabric side raises a request level with the address, write
flag and write data in payload registers. The core side sees the request
through ``tmu_sync``, performs the access, loads the read data and an error
flag into its own payload registers and raises the acknowledge. The access
takes effect at the core edge at which the acknowledge is raised, and a write
of PIXEL_COUNT one core edge later, which can follow the end of the transfer
when ``core_clk`` is slower than ``fabric_clk``. The fabric
side sees the acknowledge through ``tmu_sync``, ends the transfer with OKAY or
a two-cycle ERROR, and drops the request. The core drops the acknowledge when
it sees the request low. A transfer takes about eight fabric cycles. While
the fabric side sees the core reset through its synchronizer, it drops the
request and answers every transfer with ERROR.

5.4 Stop on Load Error
-----------------------

A load error is ERROR.bus_error, ERROR.burst_error or ERROR.desc_rejected.
While CONTROL.stop_on_error is 1 and at least one load error bit is set in
ERROR, the span port is held exactly as while CONTROL.hold is 1:
``span_ready`` is low, every beat already in the skid buffer still executes,
and STATUS.held is set once the skid buffer holds no beat. ERROR.invalid_span
and ERROR.bad_beat do not hold the port. With CONTROL.stop_on_error at 0 the
port behaves as in release 1.3, whatever ERROR holds.

The rule reads the ERROR register, not the error as it happens. Counting the
rising edge of ``core_clk`` at which a load error bit is set as edge 0, a beat
can still be accepted at edge 1, since ``span_ready`` comes from a flop that
loaded its value at edge 0, and ``span_ready`` is low from edge 1 on. The
last beat accepted after a load error is therefore the one accepted at edge 1
at the latest; it and every beat accepted before it execute (a SPAN on the
invalid window returns transparent black, section 2.3). The same holds when
CONTROL.stop_on_error is written to 1 while a load error bit is already set,
counting the edge of that write as edge 0.

The port accepts beats again once no load error bit is set in ERROR or
CONTROL.stop_on_error is 0, whichever comes first, and CONTROL.hold is 0:
counting the edge of the clearing write as edge 0, ``span_ready`` may rise at
edge 1. A write that clears some load error bits but leaves another set keeps
the port held. CONTROL.hold and CONTROL.stop_on_error are independent: the
port is held while either holds it, and clearing one leaves the other in
force. Writing CONTROL writes both bits, so software that changes one keeps
the other by read-modify-write.

6 Resets
========

The minimum length of each reset, alone or with the other, is 100 ns with
the clocks of the integration notes (section 3.1), and never less than three
``core_clk`` cycles plus three ``fabric_clk`` cycles.

While ``core_rst_n`` is low, ``span_ready``, ``pix_valid``, ``axi_arvalid``
and ``axi_rready`` are low, every pipe and FIFO is empty, the window is invalid,
and the coefficients and registers return to their reset values. Counting
the first rising edge of ``core_clk`` after ``core_rst_n`` rises as edge 1,
``span_ready`` rises at edge 4, or at edge 5 when the release falls within
the synchronizer's setup window, and the other outputs stay low at least as
long. With ``test_mode`` = 1 the reset synchronizer and stages are bypassed,
and ``span_ready`` may rise at edge 1. ``core_rst_n`` is also the AXI link's reset, so
no read beat is owed across a core reset. An AHB access gets an ERROR
response from the time the fabric side sees the core reset through its
synchronizer until it sees the release, at most four core cycles and three
fabric cycles after ``core_rst_n`` rises.

The core reset clears CONTROL (both bits) and ERROR, so after it the span
port is not held by section 5.4's rule.

``fabric_rst_n`` is the AHB segment's HRESETn. While it is low,
``ahb_hreadyout`` is high, as AHB-Lite requires, and the slave takes no
transfer whatever ``ahb_hsel`` and ``ahb_htrans`` show. The core domain keeps
running and keeps its registers, ERROR_ADDRESS, CONTROL and ERROR among them,
so a span port held by CONTROL.hold or by section 5.4's rule stays held
through a fabric reset. Counting the first rising edge of
``fabric_clk`` after ``fabric_rst_n`` rises as edge 1, the slave's logic is
in reset until edge 3, or edge 4 when the release falls within the
synchronizer's setup window. An address phase sampled at edge 1 or later is
taken on any segment, and its data phase holds ``ahb_hreadyout`` low until
the slave has left reset and served the transfer, which then completes
normally. On a segment where HREADY is this slave's ``ahb_hreadyout``, the
address phase waits for it; on a segment shared with other slaves, whose
default slave drives HREADY high while no data phase is open, it is sampled
at once. While no data phase of the slave is open, ``ahb_hreadyout`` is low
from the rise of ``fabric_rst_n`` until edge 3, or edge 4, and high from
then on. Releases 2.1 and earlier hold this rule only where HREADY is
this slave's ``ahb_hreadyout``. With ``test_mode`` = 1 the synchronizer is
bypassed and ``ahb_hreadyout`` rises at edge 1. A release within the setup window of
edge 1 may count from edge 2, and an address phase sampled at edge 1 is then
ignored as one in reset; an AHB-Lite master drives HTRANS IDLE until an edge
at which it sees HRESETn high, so its first address phase is sampled at edge
2 at the earliest after such a release. No register can hold
``ahb_hreadyout`` high in reset and low in the first cycle after it, since
no clock edge passes between the two, so ``fabric_rst_n`` drives it high
through a gate.

A bridge request in flight when either side resets completes whole or not at
all. The payload registers of both directions have no reset and change only
when a new request starts, so a reset never changes a value while the other
side captures it. A write whose request reached the core before a fabric
reset is executed whole. A request that the core has not seen when it enters
reset is dropped, and the fabric side answers ERROR. A read answered OKAY
carries the value from before any core reset.

7 Requests That Meet
====================

The table below gives the outcome wherever two requests can meet on one
resource.

==============================  ================================================
Requests                        Outcome
==============================  ================================================
AHB write and hardware update   as section 5.2
on one register
AHB read of ERROR or            a read of either register that the core
ERROR_ADDRESS and a load        samples in the cycle at whose end the error
error that loads them           loads them returns its value from before the
                                error, and a read sampled in a later cycle
                                returns the value that the error loaded, until
                                a write clears ERROR or another load error
                                loads them
Second error of one load        ERROR_ADDRESS keeps the first error's address
Write clearing a load error     a hardware set wins (section 5.2): the bit
bit and a new load error in     stays set, and with CONTROL.stop_on_error at 1
the same cycle                  the port stays held
Write of CONTROL and a load     both take effect at the same edge, and section
error in the same cycle         5.4's rule applies from that edge with the
                                written CONTROL.stop_on_error: written 1, the
                                port is held from the next edge on; written 0,
                                it is not held by the rule
CONTROL.hold and                the port is held while either holds it; STATUS
CONTROL.stop_on_error           .held reads the same for both
Load error and beats behind     beats accepted up to edge 1 after the ERROR
the LOAD                        bit is set execute; later beats wait at the
                                port while the rule holds it (section 5.4)
STATUS read and a load error    STATUS.held follows the ERROR register, so a
with CONTROL.stop_on_error at   read sampled between edge 0 and edge 1 may
1                               return held = 1 although a beat is still
                                accepted at edge 1; held then reads 0 until
                                that beat leaves the skid buffer, and 1 again
                                after it
Core reset alone during         CONTROL and ERROR return to zero, the port is
traffic                         not held after it, and an AHB access gets an
                                ERROR response until the fabric side sees the
                                release (section 6)
Fabric reset alone during       CONTROL and ERROR keep their values, so a held
traffic                         port stays held; an AHB transfer whose address
                                phase is sampled at any edge after it is taken
                                and completes normally, on any segment
                                (section 6)
LOAD behind SPANs               the LOAD waits until every pixel ahead of it
                                has reached the pixel port's output buffer
                                (section 2.3), and the SPANs paint with the
                                old texture
SPAN behind a LOAD              the SPAN waits for the last bank write and
                                paints with the new texture
SPAN on an invalid window       pixels return as transparent black, in order
PLANE beats during a span       they load the shadow registers, and the span in
                                setup keeps its own copy
``pix_ready`` low and credits   issue stops when a pipe has no credit, and no
                                pixel is lost
AHB transfer during either      section 6
reset
Bank write and pixel read       never meet, because a load waits for empty
                                pipes
==============================  ================================================
