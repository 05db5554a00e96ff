=================================
Pegasus-TMU Design Review Results
=================================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was shown with a failing case, fixed in the
plan or the design, and is covered by a named testbench run, assertion or
flow run. Runs named ``top:`` belong to the top-level testbench, runs named
``pipe:`` to the pipe testbench, and both are run by the sign-off's bench
check in every build.

The findings on the plan are listed below.

====  ========  ============================================  ==============================================  =============================================
No.   Severity  Failing case                                  Fix                                             Covered by
====  ========  ============================================  ==============================================  =============================================
R1    serious   4 x 26 x 40 bits of return FIFO in scan       merge budgeted at 7,500 cells, east spine       synthesis cell report of ``tmu_merge`` (9,704
                flops overfill a 100 um east spine            widened, die about 1,960 um wide                cells); top floorplan check of spine density
R2    serious   23 credits on a 25-cycle loop give 92% of     FIFO depth equals the credit loop, 26           ``top: workload`` (2000 bilinear pixels per
                the pixel rate                                                                                kcycle, 100%); stepper assertion that no pixel
                                                                                                              issues without a credit
R3    serious   an AHB write of the texture layout while      descriptor carried by the LOAD beat, latched    ``top: reload`` (LOAD A, spans, LOAD B, spans,
                pixels of the old texture are in flight       in the core domain, read-only over AHB          A again, AHB traffic at random cycles)
R4    serious   a texture side that is not a power of two     sides are powers of two, chains over 4,096      ``pipe: seams`` (every level size, wrap and
                puts two quads of a footprint in one bank     texels rejected, bank conflict assertion        clamp seams); ``tmu_bank`` assertion;
                                                                                                              ``top: axi_errors`` (rejected descriptors)
R5    serious   a bilinear pixel issued one cycle after a     issue spacing by the previous pixel's mode,     ``top: short_spans``; ``pipe: mode_change``;
                trilinear one meets it in the banks           asserted at the pipe input                      pipe input spacing assertion
R6    serious   a core reset during a burst leaves owed R     ``core_rst_n`` is the AXI link's reset, RLAST   ``top: resets`` (core reset at beats 0, 1,
                beats that shift every later LOAD             and RRESP checked, errors invalidate the        100, 255, 256 and 600 of a load);
                                                              window                                          ``top: axi_errors``
R7    serious   a fabric reset completes lost writes and      ``fabric_rst_n`` is HRESETn, requests in        ``top: resets``; ``top: bridge_sweep``
                reset-value reads with OKAY                   flight dropped, core registers answer ERROR
                                                              while the core is in reset
R8    serious   scan data shifted into reset register         every reset pin driven from its port through    scan shift simulation of each level's final
                stages clears a pipe during shift             a test-mode bypass                              netlist; sign-off timing in the mode shift
R9    minor     16 setup cycles per 64-pixel span give 94.1%  setup in at most 12 cycles (11 built),          ``top: workload`` with PLANE beats between
                                                              double-buffered, PLANE beats without stall      primitives
R10   minor     mirrored north banks put their pins on the    north banks R0, south banks MX, pin side        floorplan check of each bank's A_CLK position;
                pipe's outer edge                             checked by query                                pipe global route
R11   minor     one scan chain must cross clock domains       twenty top chains and four pipe chains, one     scan shift simulation; floorplan check of
                                                              domain each, at most 1,200 flops                chain count per domain
R12   minor     ``FILTER_TEXELS`` as a parameter can differ   one localparam in ``tmu_pkg``, no parameter     sign-off levels check; ``top: workload``
                between the levels                            port on ``tmu_pipe``                            prints ``filter_texels``
====  ========  ============================================  ==============================================  =============================================

2 Further Cases
===============

A second reading of the plan found the cases below. Each held for the plan
and is fixed in the specification.

====  ========  ============================================  ==============================================  =============================================
No.   Severity  Failing case                                  Fix                                             Covered by
====  ========  ============================================  ==============================================  =============================================
C1    serious   a SPAN after a failed LOAD, with another      a SPAN on an invalid window returns             ``top: axi_errors`` (SPAN before the first
                LOAD queued behind it, can hang the unit      transparent black pixels and sets               LOAD, SPAN after load errors and rejected
                or lose pixel beats                           ERROR.invalid_span; a rejected descriptor       descriptors, LOAD behind them)
                                                              also invalidates the window
C2    serious   a fabric reset clears write data while the    bridge payload registers have no reset and      ``top: bridge_sweep`` (reset stepped across
                core captures it                              change only for a new request                   one write and one read, both directions)
C3    serious   a texture in texel rows is scrambled by the   memory holds quads, in the order of the         ``top: quad_order`` (distinct texels sampled at
                quad-wide load path                           specification's memory order section            texel centres on every level)
====  ========  ============================================  ==============================================  =============================================

3 Findings During Implementation
================================

Implementation found the cases below.

====  ========  ============================================  ==============================================  =============================================
No.   Severity  Failing case                                  Fix                                             Covered by
====  ========  ============================================  ==============================================  =============================================
D1    serious   the return FIFO head select crossed the east  registered FIFO head beside each pipe           top placement timing
                spine to the merge in one cycle (placed
                slack -10.86 ns)
D2    minor     the pipe latency at ``FILTER_TEXELS`` = 2 is  none: the bound holds, with no spare cycle      ``pipe:`` every run measures the latency
                22 cycles, the bound itself
D3    minor     the top's logic is 29,600 cells against the   spines sized from measured area                 top synthesis report; floorplan check
                planned 17,500 (span setup 12,400 against
                4,000)
D4    minor     a transfer started right after HRESETn rises  an address phase sampled while the fabric side  ``top: resets`` (access in the first cycle
                meets a slave still in reset                  is in reset is held, with HREADYOUT low in its  after each reset, and at edges 1 to 4 after a
                                                              data phase, and served once the slave leaves    fabric reset on a shared segment); own AHB
                                                              reset; where HREADY is the slave's own          reset test (``make ahb-reset``, both segment
                                                              HREADYOUT the address phase waits instead, so   kinds, seven release phases, edges 1 to 6,
                                                              the rule holds on any segment                   with two bad slaves)
D5    minor     nets between the spines crossed a 1.6 mm      the first repair's buffers are admitted to      sign-off electrical check (slew 2.478 ns
                channel with no repeater (slew 2.707 ns       the channels and fixed there, every other       against 2.507, run R07); floorplan check of
                against 2.507 ns); about 420 merge cells      cell is kept out                                channel contents
                sit in the west spine
====  ========  ============================================  ==============================================  =============================================

4 Findings During Closure
=========================

Closure of both levels found the cases below. Runs are named after their
records in the run table.

====  ========  ============================================  ==============================================  =============================================
No.   Severity  Failing case                                  Fix                                             Covered by
====  ========  ============================================  ==============================================  =============================================
K1    serious   unpacked arrays declared by size (``[3]``)    every array of both levels declared with        sign-off rtl check of both levels (R10)
                were numbered by bit position in one reader
                of the RTL, which paired lane 0 of span       descending ranges, a rule of the
                setup's reset arrays with lane 2 (48          specification
                product registers reported different)
K2    serious   the east spine was sized from the merge's     merge cells found by connectivity, held in      own spine-net check (no net joins the spines
                registers only, so 420 merge registers and    the east spine by a region, one planned         without a repeater, slew and load within 80%);
                561 merge logic cells lay west of the pipes,  repeater on every net between the spines,       placement's spine check (R11)
                and 322 nets crossed a channel with no        and an ECO round for nets that repair splits
                repeater (slew 2.478 ns against 2.507 ns)     anew
K3    minor     one tie cell drove 7,447 reset pins of the    each group of at most 8 nearby tied pins        added-cell breakdown (R09)
                top's registers without reset through 1,374   gets a tie cell of its own
                buffers, across the channels
K4    minor     the kit's whole DRC deck reports the Metal1   none in the design: the pipe's own sign-off     the top's drc check with the whole deck, the
                pin shapes of the kit's SRAM layout inside    run comes first, so that the top takes the      pipe as a black box (R12, R14)
                the pipe at the top (667 shapes off the 5 nm  pipe as a black box
                grid in the SRAM itself) when no run of the
                pipe's own has judged its GDS
K5    minor     ``ahb_hreadyout`` was low while HRESETn was   HRESETn drives HREADYOUT high through a gate,   ``top:`` assertion in every run that
                low, against AHB-Lite (D4)                    and it stays low from the release until the     HREADYOUT is high while ``fabric_rst_n`` is
                                                              slave leaves reset                              low, with the model's ready edge after each
                                                                                                              release; ``top: resets`` first-cycle reads
K6    minor     four surviving mutants were called            none in the design; ``pix_mask`` and            bench checks on internals, each seen to fail on
                unreachable or equivalent by reasoning        ``pix_end`` are defined only with               the condition that its mutant changes
                only (bank read during a write, Nty select,   ``pix_valid``, as ``pix_data`` is               (``make bench-checks``)
                lane-1 credit compare, merge span-end flag
                without reset)
K7    minor     the flow and the views timed with the kit's   the flow and the views read the platform's      sign-off slack against the flow's final slack;
                newer Liberty and nominal parasitics at       Liberty, and each corner's SPEF carries the     view checks (R13)
                every corner, where sign-off reads the        sign-off's capacitance scale
                platform's and scales capacitance 1.12 and
                0.88; the pipe's slow view was up to 0.1 ns
                optimistic
====  ========  ============================================  ==============================================  =============================================


5 Review of the Span Setup Change
=================================

The change of span setup for release 1.1 (operand registers ahead of each
adder and the two-path add) was reviewed against the requirements and the
specification alone, by the same method as the plan. The review ran
alongside the first layout runs of the change, and none of its findings
changed the RTL. It compared the old and the new span setup by
co-simulation over about 116,000 spans from reset, with back-to-back spans,
stalls at the hand-off and resets in mid-span, and by a k-induction proof in
which the multipliers and the add were replaced by equal stand-ins in both
designs. Neither found a difference, and four deliberately broken versions
failed both. These comparisons are not kept in the repository.

The findings are listed below.

====  ========  ============================================  ==============================================  =============================================
No.   Severity  Failing case                                  Fix                                             Covered by
====  ========  ============================================  ==============================================  =============================================
S1    risk      the operand registers' select follows the     none in the design; the specification says      sign-off setup of the top (R16)
                add in the loop that feeds c0 and cm back,    that the add has the whole cycle to the
                74 gate levels against 72 into the result     registers that take its result
                registers
S2    risk      the multiplier's second cycle now ends in     none in the design                              sign-off setup of the top (R16)
                the operand select, and the q lane's product
                drives 72 operand register inputs
S3    note      the second operand of cm may be taken from    none in the design                              the mutants check replaces a mutant that a
                the product register or from the value it is                                                  proof shows changes no output
                loaded with alike, so no test tells them
                apart
S4    risk      span setup grows by about 15% of gates, the   none in the design                              synthesis cell count (33,561 cells against
                two-path add by a third, in a fixed outline                                                   37,001 in R14) and the floorplan's
                                                                                                              utilization report (R16)
S5    minor     the specification listed the adders'          section 4.3 names the product register's        this document
                operand sources without the product           present value for A xf + B yf and Ntx
                register's present value
S6    minor     the proof's reference was called the split    section 4.3 names the pipe's three-stage add    ``make prove-fadd``
                steps of section 3.3, which that section      of section 5.8, which ``make prove-fadd``
                does not define                               compares
S7    minor     the planned scan enable tree groups loads     the tree splits at the pipe column first,       own spine-net and floorplan checks of the top
                across the pipe column, whose centres lie     each buffer stands on the cell pin nearest      (R16)
                over a pipe or in a channel, against the      its group's centre, and the tree's nets
                one-repeater rule of section 8.2              across the column get repeaters in the ECO
                                                              round (section 8.2)
====  ========  ============================================  ==============================================  =============================================

6 Review of the Release 1.2 Change
===================================

The release 1.2 change (ERROR_ADDRESS, interface sections 4.3, 5.1 and 7)
and its ECO plan (specification, section 11) were reviewed against the
requirements and those documents alone, before the RTL patch was written.
The review worked errors on the first and last beat of a burst and after a
2 KiB page boundary, early and missing RLAST, second and later errors, both
resets, reads around the update, the register offsets and the ECO's budget
in the west spine. It found no fault in the reader or register file as the
plan describes them once the reader's facts are stated (E1). The
documents were amended as listed, and the RTL patch followed.

The findings are listed below.

====  ========  ============================================  ==============================================  =============================================
No.   Severity  Failing case                                  Fix                                             Covered by
====  ========  ============================================  ==============================================  =============================================
E1    fault     the plan's address sum reads ``axi_araddr``   section 11.1 states the reader's facts: the     test error_address (errors on the RLAST beat
                and ``beat_index`` one cycle after the beat,  next AR is issued only after the previous       of a full-page burst, early and missing RLAST,
                and did not show that neither can change      burst's RLAST beat is checked without an        12 random loads); equivalence of the ECO'd
                before then; an AR handshake in the beat's    error, and ``beat_index`` is cleared only       netlist with the patched RTL (R18)
                cycle would give the next burst's address     when a burst is issued, so no AR can meet
                                                              the beat that carries an error
E2    minor     the load needs ``set_bus_error`` and          section 11.1 states that both are one-cycle     test error_address (SLVERR on the next beat,
                ``set_burst_error`` high for one cycle, on    pulses in the flag cycle, on a load's first     SLVERR after a missing RLAST, early RLAST after
                the first error only, which the plan did not  error only                                      an SLVERR)
                say
E3    minor     "a read sees both or neither" gives no        interface section 7 gives one outcome for a     test error_address, 60 reads stepped across
                single outcome once ERROR is cleared or a     read of either register sampled in the update   the update
                later load fails                              cycle and for one sampled later
E4    minor     a rejected descriptor is a failed load in     the register holds the most recent load that    test error_address, rejected descriptor after a
                plain reading but loads nothing               ended with a bus or burst error, and a          failed load
                                                              rejected descriptor leaves it
E5    minor     a beat with RRESP other than OKAY and an      interface section 4.3: such a beat sets         test error_address, both kinds on one beat
                early or missing RLAST had no stated ERROR    ERROR.bus_error alone
                bits
E6    minor     base + 8w of a load that crosses 2^32 has no  byte addresses are taken modulo 2^32            the model's address function; no directed case
                32-bit value                                  (interface sections 4.1 and 4.3)                crosses 2^32 (section 7 of the README)
E7    minor     the region's free area was misstated and      section 11.2 gives cells and filler of the      ECO placement: every added cell on a legal
                some read multiplexer gates lie south of it   rectangle and says where the gates go           site, none moved (R18, and its picture)
E8    risk      each new leaf buffer loads a net one level    none in the design: the leaves are full, so     sign-off timing, clocks and electrical checks
                above the leaves, whose wires are routed      new buffers are the only way; the nets are      of the ECO'd top in every mode and corner
                again, so the clock tree is not frozen        named in R18 and the frozen check's             (R18)
                                                              exceptions name the buffers
E9    risk      the budget left out buffers on tapped nets    none; the cone copy takes each input from the   sign-off frozen figures: 289 cells added against
                at 8 loads and hold buffers                   copy of its signal with a load to spare, and    440 (R18)
                                                              the ECO's repair adds what the limits need
E10   minor     the plan named neither the chain nor its      R18 names the chain (3) and its length; the     scan shift through every chain and the
                length, and section 7.3 named only            scan flop types are both named in section 7.3   floorplan check's chain lengths on the ECO'd
                ``sg13g2_sdfrbp`` flops                                                                       top (R18)
====  ========  ============================================  ==============================================  =============================================

7 Review of the Release 1.3 Spare Cells
========================================

The release 1.3 plan (specification, section 12, with the top's timing view
in 12.6) was reviewed against the requirements and the specification alone,
before the stage script was run. The review worked a fix of two flops and an
XOR at a bank read multiplexer, a fix in the register file where the release
1.2 cells stand, a fix in the merge, a clock and a scan enable for a spare
flop, the tie nets, every check that spares could slip past, the budgets,
leakage and IR drop, and the reset and scan ports of the view. Section 12
was changed as the table says before the stage ran.

The findings are listed below.

====  ========  ============================================  ==============================================  =============================================
No.   Severity  Failing case                                  Fix or answer                                   Covered by
====  ========  ============================================  ==============================================  =============================================
P1    fault     spare groups in the channels broke section    8.2 widened to repeaters and spare groups; the  check-floorplan-ship (channel lines count the
                8.2's rule, which the floorplan check         check accepts ``spare_`` cells there; 12.2      spares); check-spare-distance at the channel
                enforces, and their count was not derived     gives the repeaters' spread (x = 344 to 1,722   repeaters
                                                              um), two or three groups a channel
P2    fault     no logic 1 in a group, and spare flops held   one ``sg13g2_tiehi`` a group ties the flops'    stage report (cells by kind); sign-off
                in reset, so a used flop needed its reset     reset pins and six gate inputs high; the group  cells_added goal
                cut too                                       stays at 13 cells, since 16 low inputs need
                                                              two ``sg13g2_tielo``
P3    fault     an XOR ahead of a bank read capture flop      12.4: fixes on read data go after the capture   none: a rule for later fixes; the pipe's
                breaks section 8.3 and its 1.196 ns           flop                                            read paths keep their sign-off slack
P4    fault     a group has no delay cell for the ~1 ns of    12.4: a fix on a bank input joins the input of  none: a rule for later fixes
                hold that bank inputs need                    the existing hold buffers
P5    risk      no count or distance of clock nets with a     the stage reports, for each group, the nearest  stage report spare_sources (run R20)
                load to spare outside the register file       net of each kind with a load to spare; 12.4
                                                              gives the way through a full leaf
P6    risk      joining the spare clock buffer moves the      not tried: no fix is made in this release; the  open (README, open items)
                arrival at its parent's leaves                fix's own timing run must show it
P7    fault     a used spare flop outside the chains breaks   12.4: a fix joins a used spare flop to a chain  none: a rule for later fixes; chain lengths in
                full scan                                     of its clock, its scan enable from a net with   the floorplan check
                                                              a spare load or through the group's buffer
P8    fault     one clock buffer cannot give a group's two    12.4: such a fix cuts the buffer's output net;  stage report spare_sources (fabric_clk rows)
                flops different clocks; no fabric_clk         fabric flops join chain 19 only
                source was reported
P9    risk      the merge's placement region could keep the   the region is a placement step of release 1.1   check-spare-distance over the east spine
                east spine's groups out                       and is not kept in the routed database
P10   risk      a tie net drawn as a tree strands pins when   12.4: the fix checks every remaining tied pin;  open (a rule for later fixes)
                one is cut                                    not checked by this stage
P11   risk      spares could slip past or break DRC, LVS,     every check runs on the shipped levels          sign-off of both spare configurations; own
                equivalence, scan and other checks                                                            checks (run R20 and the release run)
P12   risk      free sites under standing Metal1 or Metal2    the stage routes again every standing net       sign-off drc (whole deck) and the router's DRC
                wires                                         whose wires a new cell blocks                   report
P13   risk      legalization may push a kind past 250 um;     distance measured on the final DEF; 34 and 94   check-spare-distance on both final DEFs
                the scan input buffers were left out          cells of budget left for repair
P14   fault     the hand-off bounds end on pins that the      12.6 states that the ports need no release      check-views (resets rows); integration notes
                abstract lacks, and the 100 ns minimum is     timing in func and where the 100 ns stands;
                not in the view                               the bound is kept in the hand-off SDC, which
                                                              goes with the netlist and SPEF
P15   fault     in the mode shift the reset ports reach       12.6: the view is func only, and the            integration notes; flat timing in shift
                every reset pin, which a func view cannot     integrator times shift on the flat netlist
                show
P16   risk      no arc from a reset port also drops the       kept: the reset-to-output path of               check-views (fabric_rst_n bound row)
                reset-to-``ahb_hreadyout`` arc                ``fabric_rst_n`` is bounded by the same line,
                                                              whose output budget a view reads 0.44 ns
                                                              optimistic; the notes give its delay
P17   minor     the bound's option was not named              12.6 names ``-ignore_clock_latency``            constraints of both modes
P18   risk      one buffer may not drive 0.36 pF, and repair  ``sg13g2_buf_4`` (1.2 pF limit); slew of the    sign-off electrical; cells_added goal
                would rebuffer                                20 nets in the run record
P19   fault     the scan input buffers change more than the   12.6 lists every change; the frozen             check-spare-lef (antenna figures of the
                antenna figures                               exceptions name the buffers and the first       scan inputs changed, nothing else); sign-off
                                                              cell of each scan input's net                   frozen netlist item
P20   minor     the view is written from the layout           the view reads the hand-off constraints with    check-views, every port group of both levels
                constraints                                   extracted SPEF, as before
P21   minor     placed cells undefined, and fill removal      12.3 counts as the sign-off does, without fill  sign-off placed_cells goal
                conflicted with "nothing moves"
P22   minor     no leakage or IR figure                       the run record gives both                       sign-off power and IR (run R20)
P23   minor     "every output but one" and the inverter's     12.1 reworded                                   none needed
                reason were wrong
P24   risk      no free-track figure for a fix crossing the   not measured in this release                    open (README, open items)
                channels
P25   minor     the plan named neither the goals' keys nor    12.3 names the configurations and keys; the     sign-off goals; runs/signoff.csv
                where the distance is recorded                distance goes in the run record
====  ========  ============================================  ==============================================  =============================================

8 Review of the Release 1.4 Metal-Only Change
==============================================

The release 1.4 plan (specification, section 13) was reviewed against the
requirements, the interface document and the specification alone, before
the stage script was written. The review worked the gates through every
case of the interface document's sections 5.4 and 7, the read of every word
address, the ties, the clock, reset, scan enable and chain of the spare
flop, slews and hold with the library's tables, antenna ratios, crossings,
equivalence and the frozen checks. Apart from the STATUS read of M4, every
case gave the stated outcome. Section 13 and the interface document were
changed as the table says. The stage then ran as run R23 records.

The findings are listed below.

====  ========  ============================================  ==============================================  =============================================
No.   Severity  Failing case                                  Fix or answer                                   Covered by
====  ========  ============================================  ==============================================  =============================================
M1    fault     ``port_hold`` had no length, and the plan     13.3 gives the places: the ready logic, both    stage net report: ``port_hold`` 88.7 um on
                left the ready logic's place open, which      rebuffers and ``_29524_`` stand within 40 um    Metal2 and Metal3 (R23); sign-off electrical
                section 8.2 suggests lies 1,000 um south      of ``spare_06`` at y = 2,700 um, so             and antenna
                                                              ``port_hold`` runs 89 um; the redesign was not
                                                              needed
M2    risk      words 16 to 56 read CONTROL's bit 1 too       13.1: the RTL's multiplexer decodes address     sign-off equiv and rtl (every word, against
                                                              bits 2 to 0 only, so those unmapped words read  the patched RTL)
                                                              CONTROL in the RTL as well, as bit 0 already
                                                              does; their ERROR response's data is open
M3    fault     the flop keeps its layout name, so a match    the name is kept (a rename would fail the       sign-off equiv and rtl passed with the
                by name leaves it unproved                    frozen placement item); the equivalence check   register matched (R23)
                                                              matches renamed registers by function
M4    risk      STATUS.held can read 1 at edge 1 while the    section 7 of the interface document now gives   sign-off equiv and rtl (the layout equals the
                last beat is still accepted, then 0 while it  the outcome of a STATUS read that meets a load  RTL in every cycle); no directed test samples
                waits in the skid buffer                      error; the function is the RTL's, as it is for  STATUS in that cycle (open)
                                                              CONTROL.hold
M5    risk      the sense of standing nets was taken from     13.1 lists each driver's cell and the fan-out   sign-off equiv and rtl; bench on the layout
                their names                                   of ``u_regs.hold``, traced in the routed        netlist (gatesim)
                                                              netlist; the stage stops on a missing net or
                                                              instance, a second driver or a net with loads
                                                              and no driver
M6    risk      standing drivers of longer nets were not      the stage reports each changed net's load and   sign-off electrical (19 of 19) and slack;
                sized (``_25502_`` on a NOR4, 162 um)         the paths through it; the sign-off checks       run R23 gives the slews
                                                              slew and capacitance on every net
M7    risk      a 399 um net on one gate can break the        the stage stops on any antenna violation and    stage check (0 violations) and sign-off
                antenna ratio, and repair would add a diode   calls no repair                                 antenna (R23)
M8    risk      standing nets that gain or lose a pin are     kept as planned: the router cannot keep part    route-changes report and sign-off frozen
                routed again whole, which can move wires to   of a net's wiring; the run record gives the     layers (R23); sign-off slack
                other layers                                  layers that changed and the sign-off times
                                                              every path
M9    risk      a one-flop leaf runs early, and the shift     13.4 states the arrival change at the seven     stage leaf arrival report; sign-off hold in
                link to ``u_regs.span_count[23]`` has no      leaves; the chain link has no hold buffer; the  func and shift; scan-shift-ship
                logic                                         sign-off times hold in both modes
M10   risk      the new flop reads a fabric-domain payload    the bridge's payload is a qualified crossing    sign-off crossings (8 of 8, R23)
                bit                                           whose enable ``_25502_`` follows the
                                                              synchronized request
M11   fault     no bench or model change and no test of the   the bench patch adds the test stop_on_error     sign-off bench, mutants, faults
                new bit                                       from the interface document, and six or more
                                                              mutants of the new logic are kept as faults
M12   risk      a GDS merge that makes fill again would       the merge takes fill cells from the DEF as      sign-off frozen base_layers; DRC whole deck
                change base layers                            placed; no fill is made
M13   risk      the mask set was left to the router, and      13.5 names the layers that cannot change        route-changes report; sign-off frozen layers
                every spare pin is on Metal1                  (TopMetal2, TopVia2); the others are measured
                                                              and the [frozen] table names every unchanged
                                                              one
M14   minor     ``rebuffer23119`` drives a net with no load   kept in place as an idle inverter, since no     run record
                                                              cell may be removed; the run record names it
M15   risk      chain 0 grows and a spare is now in a chain   13.4 gives the new length (1,116 of 1,200)      scan-shift-ship (chain 0 length)
M16   minor     three groups give up their only NAND gate,    the distance check counts used spares as        check-spare-distance (R23)
                and the plan did not say how the distance is  logic and measures the unused ones
                measured again
M17   minor     the sign-off configuration and goals were     13.6 names ``pegasus_tmu_stop`` and its goals;  sign-off goals
                not named, and the table header missed the    the header of 13.3 names the clock buffer's
                clock pin                                     output
====  ========  ============================================  ==============================================  =============================================

9 Review of the Release 2.0 Speed Grade
=======================================

The release 2.0 plan (specification, section 14, with sections 4.3, 5.7,
5.8, 7, 8, 9 and 12) was reviewed against the requirements and the
specification alone, before the release build. The review worked each fix
of section 14.4 against the pipe latency bound of 22 cycles and the span
interval of 12 cycles, the port budgets at both grades, hold at the fast
corner with a tree that spends useful skew, the paths across the pipe
column, the spare groups and their budget, IR drop at the higher power, the
drop-in outline and pins, the one set of constraints for both grades and
the sign-off rule on the skew of port registers. Every figure below is
taken or recomputed from the requirements and the specification, and none
comes from a build of release 2.0. The plan was then changed where the
table says (specification, sections 12 and 14), and each row gives what was
done or answered and the run that covers it; the runs are the working
builds of run record R26 and the release run R28.

The findings are listed below.

====  ========  ============================================  ==============================================  =============================================
No.   Severity  Failing case                                  Fix or answer                                   Covered by
====  ========  ============================================  ==============================================  =============================================
G1    fault     14.2 gives setup targets at 137 MHz only. At  Adopted: 14.2 states the targets of both        sign-off goals of tmu_pipe_150 (setup met)
                150 MHz a pipe target of +0.55 ns leaves      grades as the statement of work sets them. At   and tmu_pipe (+0.55 ns) on one layout (R28)
                0.014 ns of the read budget's 0.564 ns for    150 MHz each level meets setup; a pipe that
                wire and skew, where bank 2 used 0.624 ns in  does so keeps at least 0.632 ns more at 137
                release 1.4, and a target of zero gives the   MHz, above its +0.55 ns, and the read budget
                margin away                                   keeps 0.564 ns at 150 MHz (14.1)
G2    fault     ``fabric_clk`` paths, the ``ahb_*`` ports     Answered: the top's 137 MHz goal reads the      sign-off goals of pegasus_tmu at 137 MHz
                and the ``fabric_rst_n`` bounds,              worst setup of the mode func at the slow        (R28)
                ``ahb_hreadyout`` included, keep their        corner over every clock and bound, fabric_clk,
                constraints at both grades, so their slack    the ahb_* ports and the reset bounds included,
                does not grow at 137 MHz. A path at +0.05 ns  so such a path fails it; 14.2 says so
                passes a 150 MHz run judged at zero and
                fails the top's +0.20 ns at 137 MHz
G3    minor     4.334 ns is 65.0% of 6.667 ns, but 4.75 ns    Adopted: the constraints give the span ports    sign-off sdc check of pegasus_tmu_150 (the
                is 65.08% of 7.299 ns, whose share at 150     4.339 ns at 150 MHz, the exact share, and 14.1  SDC's budget at least the limit's), R28
                MHz is 4.339 ns. The span port gives the      states that the limits' 4.334 ns rounds it
                block 5 ps more than its 137 MHz share
G4    risk      the pipe's 150 MHz classes (filter,           Answered by 14.2 and 14.4: no register is       bench: pipe latency of 22 cycles and the
                reciprocal, ``v_beat``) lie in a stage table  added and the RTL is release 1.4's, proved      workload's rates at both grades (R28); fold
                at the 22-cycle bound with no spare cycle,    equal                                           equivalence (R25)
                and span setup uses 11 of its 12 cycles, so
                a fix by an added register breaks either
                bound
G5    fault     the worst class (-0.416 ns) includes the add  Not adopted: the region and the tree's useful   sign-off timing of pegasus_tmu_150 (R28); run
                back into its own operand registers, a one-   skew met span setup's classes at both grades    record Speed Grade (R26), classes before and
                cycle path on which skew moves launch and     (run record Speed Grade), so no clock branch    after
                capture alike. The derate that 14.4 names as  of its own was built
                the cause comes from clock paths that part
                near the root, and spending skew does not
                remove it
G6    fault     the region spans the west spine from its      Measured and accepted: the region is closed to  flat timing at both grades; sign-off timing
                south end to about y = 1,480 um, where the    other cells while the placer runs, so the       of pegasus_tmu_150 and pegasus_tmu (R28)
                dispatch and load register stages of          dispatch and load registers of u_pipe2 and
                ``u_pipe3`` and ``u_pipe2`` stand beside      u_pipe3 stand north of it, up to 1.5 mm from
                their pipes' pins (8.2). An exclusive region  their pins; their paths meet both grades, and
                pushes them up to 1,480 um from those pins,   14.5 states the departure from 8.2
                and an open one shares its 55% with them and
                with the spare groups
G7    risk      "the lanes within 1.5 mm" is the region's     Not adopted: the lanes' order is left to the    run record Speed Grade (R26); sign-off timing
                length, not a measurement. The q lane's       placer; the run record gives the lane centres   at 150 MHz (R28)
                products drive 72 operand register inputs of
                the s and t lanes (numerator class, -0.380
                ns), and with q at one end of the region
                they cross about 1 mm
G8    fault     14.4 lets the tree spend 0.30 ns of skew on   Answered by the sign-off's clocks check, which  sign-off clocks of pegasus_tmu_150 and
                any register, while the sign-off holds        holds the registers of port paths to that rule  pegasus_tmu (R28)
                registers on port paths within 2% of the      at each grade; the tree's skew bound stays
                period or 300 ps of their mean. 2% is 0.133   0.30 ns
                ns at 150 MHz, and a register moved by 0.30
                ns reaches 300 ps before the tree's own
                spread is added
G9    risk      the pipe's 2.5 ns budgets assume the top's    Answered by flat timing, which times the four   flat timing at both grades and both corners
                dispatch, load and return FIFO registers at   pipes' netlists with the top's tree             (R28)
                the pipes' insertion delay. Skew spent on
                them takes from the pipe's share, which the
                pipe's own sign-off cannot see, so its +0.55
                ns at 137 MHz is not what the flat path
                keeps
G10   fault     hold repair is planned at the fast corner     Answered: the top's flow repairs hold in the    sign-off hold in func and shift at every
                with no mode named. A flop whose clock the    mode func; hold in the mode shift is judged by  corner at both grades; flat timing; scan
                tree moves later fails hold on its shift      the sign-off and by flat timing, and passed     shift of every chain (R28)
                link, which has no logic, in the mode shift.  with +0.007 ns at the fast corner on span_data
                The ECO's 0.02 ns of hold rests on no         inputs; every chain is shifted in simulation
                comparison with the sign-off's extraction
G11   risk      the bank read path keeps 0.564 ns for wire    Measured: the pipe meets its bank read class    sign-off timing of tmu_pipe_150 (slack and
                and skew and bank 2 used 0.624 ns, but no     at 150 MHz; the banks' minimum period and       pulse width), R28
                figure shows what the bank's clock pin on     pulse width are part of the sign-off's timing
                the nearest leaf net gains. That leaf may
                already drive 8 loads, the library's limit,
                and the bank's minimum period and pulse
                widths at 6.667 ns are not checked
G12   risk      the 0.3 ns of spare across the pipe column    Measured on the release layout: every net       make check-spine-nets (R28); sign-off
                was measured on release 1.4's placement. The  across the column passes through a channel      electrical at both grades (R28)
                region draws span setup south, and with it    repeater, and two nets exceed the spine-net
                the stepper that ends the credit returns,     check's 80% margin with the limits met
                which lengthens the west ends of nets that    (pending)
                repair may size but not rebuffer
G13   risk      the two-flop synchronizers of the bridge and  Open: the library gives no metastability        not covered
                the core reset lose 0.632 ns of resolution    figure, so no MTBF is given at either grade;
                time at 150 MHz, which cuts their MTBF by a   14.5 and the README list it
                large factor, and the plan gives no figure
                at either grade
G14   risk      an ECO round is judged by setup alone, so a   Adopted in part: a round that leaves setup      sign-off timing and electrical at both grades
                round that gains setup and loses hold, slew   worse is taken back only where hold had met     (R28)
                or the +0.20 ns of the ``fabric_clk`` paths   its target; slew and load are judged by the
                (G2) is kept                                  sign-off
G15   fault     the plan does not say how the flow, CI and    Adopted: each configuration sets GRADE in each  sign-off clocks (period) at both grades
                each sign-off configuration obtain            mode; the make include exports the flow's       (R28); the stage's period check, seen to fail
                ``GRADE``. A 150 MHz run in a shell where     grade, which overrides a calling shell's; each  on SDC written with the grade's variables in
                ``GRADE`` is 137 times the layout at 7.299    hand-off SDC names its grade in its header,     them (R26); check-views at both grades
                ns and passes, and the hand-off SDC of the    the 137 MHz ones stand in a folder of their
                two grades differ only in their figures       own, and the hand-off stage checks each one's
                                                              period
G16   fault     14.2 lets the top pins' antenna figures       Not adopted: the statement of work lets         make check-pins-1.4 compares everything but
                change. A chip route that met the antenna     antenna figures change; the integration notes   antenna figures (R28)
                rule against release 1.4's figures breaks it  say that chip routing is to be checked against
                when a pin's gate or diffusion area falls or  release 2.0's abstract
                its partial metal area grows, so the part is
                not a drop-in
G17   risk      ``make check-pins-1.4`` compares the signal   Answered: the check compares every pin, supply  make check-pins-1.4 and check-pins-1.4-bad
                pins, and a drop-in also needs the outline,   pins included, with its direction and use, the  (R28)
                the supply pins and the obstructions. Its     outline and the obstructions, and the abstract
                reference is rebuilt from release 1.4's       rebuilt from release 1.4's commit equals the
                commit through four layout stages, and is     one that run R24 shipped, byte for byte
                not shown equal to the abstract that was
                shipped
G18   risk      a scan input buffer placed by the scan        Not met: placement and repair moved and         check-views at both grades (R28), failing on
                stitch ahead of placement is free to move,    resized the buffers (scan_in_buffer_8 stands    the scan inputs alone; signoff/pending
                so the placer can pull it to its loads and    1.5 mm from its pin as a buf_1), and the view
                put the long wire back on the port, which     reads the scan inputs' hold up to 0.100 ns
                the view lumps (0.095 ns of hold in release   above the sign-off; the fix, buffers fixed at
                1.2), and repair can rebuffer the port's net  their pins and kept from repair, needs a new
                                                              layout and stands in the pending list
G19   minor     12.3 still counts the 20 scan input buffers   Adopted: 12.3 and 12.6 say that release 2.0's   sign-off frozen and goals (cells_added) of
                among the stage's 1,112 cells, and 12.6's     spare stage adds spare cells alone              both levels (R28)
                frozen exceptions name them, while 14.4 puts
                them in the base layout
G20   risk      34 and 84 groups and the goals of 22,127 and  Answered: the stage plans its groups on the     sign-off goals of both levels at both grades
                43,940 placed cells come from routed layouts  release layout itself, and the goals record     (R28)
                made before the release build, so before the  cells_added and placed_cells
                region, the tree's skew and the 150 MHz
                repair. The pipe keeps 34 cells for repair,
                so three more groups (39 cells) fail
                ``cells_added``
G21   risk      the estimates leave 11.9 um (pipe) and 10.6   Measured by the spare check on the final DEFs   make check-spare-distance (R28)
                um (top) for the spread of a group, yet a
                place without room is still taken for cells
                that no other place reaches, and in release
                1.3 such a place had a spare 109 um away. A
                group at the die edge or a strip's end
                spreads inward only
G22   risk      17 groups stand in the 37.80 um channels      Open, as P24: the channels' free tracks were    not covered
                among the repeaters of the crossing nets,     not measured
                and the free-track figure of release 1.3
                (P24) is still open, so a fix there may find
                no track
G23   risk      the plan scales power by the clock alone      Measured: power and IR of each level at each    sign-off power and ir of all four
                (+9.5%), while repair at 150 MHz, the tree's  grade with the workload's activity; the README  configurations (R28)
                skew buffers and the region's 55% density     gives them against the shares
                add power and gather it in the west spine.
                The pipe's IR figure is not given, nor
                whether the top's 0.070% carries the pipes'
                current
====  ========  ============================================  ==============================================  =============================================

10 Review of the Release 2.1 Plan
=================================

The release 2.1 plan (specification, section 15, with sections 4.3, 5.7,
6.2, 7, 8, 9, 12 and 14 on which it builds, and the interface document) was
reviewed against the requirements and those documents alone, before the
release 2.1 build. The review worked the west spine plan against span
setup's failing classes at 150 MHz and its height promise, the pipes' 2.5 ns
input budgets with the dispatch and load registers in strips beside the
pins, the stepper's broadcast, the load bus and the credit returns across
the channels, routing beside the pipes' west pins, hold in both modes at the
fast corner with the ECO's removal of hold cells and the port budgets'
reference register, the scan inputs, ``test_mode`` and the spare groups with
the new regions. Every figure in the failing cases is taken or recomputed
from the requirements and those documents, with cell sizes, delays and track
pitches from the library, and none comes from a build of release 2.1. Each
pipe's ``in_`` and ``ld_`` pins were taken to span about 460 um (they span
462 um). The pipes' input budgets gave no finding, because with a register
within 250 um of its pin the top's share of a pipe input path is one
register and that wire. Routing beside the pipes' west pins gave no finding
of its own: the 252 shared trunks that run to the strips of u_pipe2 and
u_pipe3 take the place of the 504 register-to-pin nets of release 2.0. The
plan was then changed where the table says (specification, section 15), and
each row gives what was done or answered and the run that covers it: the
working builds of run record R29 and the release run R30.

The findings are listed below.

====  ========  ============================================  ==============================================  =============================================
No.   Severity  Failing case                                  Fix or answer                                   Covered by
====  ========  ============================================  ==============================================  =============================================
T1    fault     15.2 starts the stepper's region 60 um south  Answered: the span pins stand at y = 1,589 to   make check-pins-1.4 (pins equal release
                of the lowest ``span_`` pin and also puts     1,828 um on the west edge (release 1.4's pin    1.4's); floorplan check: span setup's
                the stepper beside the channel between        table, the pins unchanged), beside the channel  registers within 1,319 um of height (release
                ``u_pipe1`` and ``u_pipe2`` (y = 1,690 to     between u_pipe1 and u_pipe2; the y = 2,703 um   build, R29 build 14)
                1,727 um). The two agree only if the pins     of 13.3 is the place of a register in release
                are at mid-height, as 8.2 says. Yet 13.3      1.3's layout, not of the pins. 15.2 now gives
                places ``u_span_in.span_ready``, the skid     the range, and the stepper's region runs from
                buffer's ready flop on a port net, at y =     1,529 um north
                2,703 um, 1,000 um further north (review
                M1). With the pins there, the stepper starts
                near y = 2,640 um, u_pipe3's strip (y = 181
                to 661 um) is about 2.5 mm from it, not 1.4
                mm, and span setup's region, which runs up
                to the stepper, is about 2,630 um tall
                against the promise of 1,700 um. 14.5 and
                15.1 also give 1.5 mm and 2.5 mm for the
                same dispatch registers
T2    fault     A strip holds 252 scan flops of 16.8 x 3.78   Adopted in part: a strip is sized from the      check-dispatch and the floorplan check on the
                um (63.5 um2), 16,003 um2 in all. With the    area of its registers and the logic that feeds  placed and the shipped top: every register
                pins over about 460 um the strip is 480 um    them alone, at 50%, within 20 to 60 um, and     within 99 to 137 um of its pin in the release
                tall, so at its 60 um maximum it is 55.6%     holds them only while the placer spreads the    build, 215 um in the worst of three draws
                full with the flops alone, and about 60%      cells; afterwards each register that stands     (R29); release run R30
                with their 64 clock and scan enable leaves    over 50 um from its pin is moved beside it and
                and their tie cells, against the planned      legalized, so no register stays bound by the
                50%. At the 20 um minimum one flop fits in a  strip's width
                row, 127 in 480 um, half of the 252. Hold
                cells on the ``in_`` and ``ld_`` paths, now
                at most 250 um long where u_pipe2 and
                u_pipe3 had up to 1.5 mm (14.5), would also
                have to stand there
T3    fault     Each pipe's credit return enters the west     Answered: each crossing keeps its planned       check-spine-nets on the shipped top (R30);
                spine at the channel beside that pipe         repeater, and the crossing's driver now takes   bench workload rates (R30)
                (15.2), with one repeater half way along the  the next size, since repair leaves it; slew
                channel (8.2) that repair may size but not    and load of every net, the credit returns
                rebuffer. For ``u_pipe0`` and ``u_pipe3``     included, are held to 80% by the spine-net
                that is an outer channel, one pipe pitch      check
                (858 um) from the stepper and the merge
                centre at mid-height, so each leg runs 799
                um along the channel and 858 um along a
                spine, about 1.66 mm without a buffer. The
                1.6 mm channel nets of D5 and K2 read 2.478
                to 2.707 ns of slew against 2.507 ns, and
                the spine-net check allows 80%, 2.006 ns
T4    fault     15.3 lets the ECO remove a hold cell          Answered: the removal of hold cells is the      sign-off hold of the four configurations in
                wherever hold is above 0.25 ns in every mode  first step of an ECO round, whose hold repair   func and shift at the three corners (R30)
                and corner, but a removal takes the cell's    in all four scenes then puts back what the
                own delay out of the path.                    0.06 ns aim asks for, before the round is
                ``sg13g2_dlygate4sd3_1`` gives about 0.54 ns  judged; a removal is never the round's last
                at the slow corner and 0.24 ns at the fast    edit
                corner at its smallest load in the library's
                tables, so a path at +0.26 ns at both
                corners drops to -0.28 ns slow and +0.02 ns
                fast, below the 0.05 ns target. The bank
                inputs, which need about 1 ns of hold at the
                slow corner (8.3), carry chains of such
                cells
T5    risk      Span setup's cells take 206,756 um2 (55% of   Adopted: span setup's adders are synthesized    floorplan check: 1,319 to 1,520 um over three
                1,480 x 254 um, 14.4). 15.2's region runs     for 5.7 ns (85% of the period) to recover what  draws; flow setup at 150 MHz in three draws
                from the core's south edge to the stepper,    the narrower region costs; the height promise   (+0.128, +0.173, +0.209 ns, R29); sign-off
                about 1,590 um, less the strips of u_pipe2    of 1,700 um stays a bound on the spread, and    timing (R30)
                and u_pipe3 (2 x 480 x 60 um), which leaves   the lanes' timing is judged by the flow and
                345,900 um2, so span setup stands at 59.8%,   the sign-off
                and at about 61% with the strips of T2. The
                region that met the classes of 14.3 (-0.416
                and -0.380 ns) was 254 um wide and 1,480 um
                tall. The promise of 1,700 um is looser than
                both regions and bounds neither the lanes
                nor the path from the q lane's products to
                72 operand register inputs of the s and t
                lanes
T6    risk      15.2 counts the broadcast from the stepper    Answered: the stepper's registers launch the    sign-off timing of pegasus_tmu_150 and flat
                but does not say which registers launch it.   broadcast, and span setup's result registers    timing at both grades (R30); worst paths of
                14.3 has the broadcast pulling span setup's   feed the stepper, not the strips, which the     three draws in R29 are span setup's own add
                lanes 2.4 mm apart, which happens when span   stepper's region between span setup and the     loop
                setup's result registers (``span_s0`` to      strips keeps short; the load bus is a
                ``span_q0``) drive the strips. They carry     register-to-register path of one period from
                s0, t0, q0, the x derivatives and the log     the beat register
                term, 156 of a pipe's 177 ``in_`` bits, and
                from span setup's region (below y = 1,600
                um) the top of u_pipe0's strip (y = 3,236
                um) is 1.6 to 3.2 mm away. The load bus runs
                about 3.2 mm from the beat register at the
                north edge (the reader's flops stood at y =
                3,340 um and above in release 1.2) to
                u_pipe3's strip, and its write enable comes
                from the beat check, in the unit whose class
                failed by -0.074 ns at 150 MHz (14.3).
                Neither path has a budget
T7    risk      15.2 leaves the registers, resets, clock      Adopted: 15.2 says that the regions are closed  R29 builds 11 to 14; floorplan check of the
                gates and the placer's buffers free but does  to other cells while the placer spreads them    shipped top (R30)
                not say whether its regions are closed to     and are then removed. The placer's buffers on
                other cells, as release 2.0's was while the   a region's nets, which the closed regions
                placer ran (G6). If they are, the spine       pushed out (about 620 a build), are returned
                south of the stepper is all span setup and    to their loads in the region
                strips, so the free cells that serve it,
                such as the reset stages of u_pipe2 and
                u_pipe3 (7.2) and the placer's buffers on
                the broadcast and the load bus, are placed
                north of it, as the dispatch registers of
                those pipes were in release 2.0 (14.5). The
                stepper's region also runs northwards with
                no end given, and the register file (read
                data flops at y = 2,506 to 3,353 um in
                release 1.2) then keeps only the gaps
                between strips
T8    risk      15.1 reads the constraints again after each   Answered: the reference is the sign-off         sign-off port budgets, sdc and clocks checks
                change of parasitics, so the reference's      helper's own choice, the register nearest the   at both grades (R30); view check at both
                latency is current, but the plan does not     mean clock arrival, which the flow now makes    grades (R30)
                say which register is the reference, that     on the same parasitics; the hand-off SDC
                the sign-off and the hand-off SDC use the     carries the budgets as values. The +0.007 ns
                same one, or that the tree's useful skew (up  was in both modes (R28), and 15.1 says so
                to 0.30 ns, 14.4) keeps off it. A reference
                moved by 0.30 ns moves every ``core_clk``
                port budget by 0.30 ns, against the 2.328 ns
                left inside the top on the span port. 15.1
                does not name the mode of the +0.007 ns,
                which G10 reports with the mode shift
T9    risk      The pipe's ECO asked for 0.02 ns of hold in   Not adopted as asked: the ECO's target of 0.05  sign-off hold of the four configurations
                its own extraction and the sign-off read      ns is a margin of 0.03 ns over the goal, not    (R30); the difference at the pipe's bank 3 is
                +0.017 ns, so the two extractions differ by   derived from a comparison of the two            measured there only
                at least 0.003 ns on that path, and the plan  extractions on many paths
                measures the difference nowhere else. The
                new margin of 0.03 ns (0.05 ns target
                against the 0.02 ns goal) is not derived. A
                difference in proportion to wire delay, as
                with the sign-off's capacitance scale of
                0.88 at the fast corner (K7), takes 0.03 ns
                from a path with 0.25 ns of wire delay
T10   risk      The shift scene now repairs hold behind the   Answered: setup repair and hold repair run      flow setup at 150 MHz in three draws (R29);
                tree with a 0.10 ns aim. A scan link into a   with every scene loaded, so a hold cell that    sign-off setup at both grades;
                register that the tree delays by 0.30 ns of   would break setup in func is refused; the scan  scan-shift-ship (R30)
                useful skew (14.4) has no logic and 0.12 to   links of the top are checked by the scan shift
                0.15 ns of clock to output at the fast        simulation
                corner, so it needs about 0.2 to 0.3 ns of
                hold cells. Useful skew is spent where span
                setup's classes are, and a hold cell placed
                ahead of a flop's fork into its functional
                loads adds its delay to paths that failed by
                up to -0.416 ns in release 1.4
T11   risk      15.1 finds that a net held constant in both   Adopted in release 2.2: ``scan_en`` is          check-spine-nets on the shipped top (R31:
                modes is never judged by repair, and lifts    repaired as a switching net beside              67.4% of the slew limit; a build without the
                the case for ``test_mode`` alone.             ``test_mode`` (16.2), after a build of          change read 96.4%)
                ``scan_en`` is constant in both of the top's  release 2.2 left one net of its tree at
                scenes too (0 in func, 1 in shift). Its tree  96.4% of its slew limit
                is planned at the clock tree stage (9), and
                its nets across the column stay unbuffered
                until the ECO round (8.2), the 1.6 mm case
                that read 2.707 ns against 2.507 ns in D5
T12   minor     The plan does not say that ``test_mode``'s    Answered: the case analysis is lifted only      check-spine-nets (R30); the flow's check for
                case analysis returns before timing and hold  around the slew and load repair and restored    unconstrained endpoints after placement
                repair, the view and the hand-off SDC.        in each mode at once (15.1); the ``test_mode``
                ``test_mode`` has no budget in 14.1, so a     pin buffer is not fixed and stays open to
                timing step that runs with the case lifted    repair, as a switching net's driver, and
                sees its paths through the bypass muxes to    ``test_mode``'s nets are exempt from the rule
                about 9,000 reset pins (7.2) and to the       that keeps a crossing from rebuffering, since
                pipes' ``test_mode`` pins as unconstrained.   an inverter of it drove 0.53 pF at 131% of its
                Its pin buffer (14.4) is neither fixed nor    slew limit (R29 build 12)
                kept from repair, so repair may move and
                resize it as it did the scan input buffers
                (G18)
T13   minor     The 16 scan inputs of the chains through the  Answered: the 16 buffers of the chains through  check-views-150 and check-views-137: the scan
                pipes lie within about 4 um of each other at  the pipes share the rows beside their pins,     inputs within 0.010 ns of the sign-off (R30)
                the south edge. Their 16 ``sg13g2_buf_4``     the nearest free sites, and the 4 of chains 16
                (3.84 um wide) need 61.4 um of row, so the    to 19 stand at their own pins; the scan ports'
                free site nearest each pin leaves the last    budgets in func are those of the interface
                buffers about 30 um (one row) to 57 um (one   document
                column) from their pins, in whatever region
                15.2 gives the south edge (span setup's, at
                full width, in the west spine). 14.1 gives
                the scan ports' budgets in the mode shift
                only, while the view that 15.1 mends is
                written in func
T14   minor     15.1 says that the pipe's flow constraints    Adopted: 15.1 and 15.3 say that the pipe's      this document
                leave ``scan_en`` and ``test_mode`` free,     flow constraints leave ``scan_en`` and
                and 15.3 that they are one mode that holds    ``test_mode`` free as inputs with budgets
                both, which reads as holding both pins
                constant. A free ``scan_en`` also times the
                pipe's scan enable tree against ``core_clk``
                at 6.667 ns, which no sign-off mode does
T15   risk      12.3 keeps about 94 cells for the router's    Answered: the spare stage's goals were not      sign-off goals of tmu_pipe_150 and
                repair at the top within 2.6%. If the goal    changed and are judged on the new layout        pegasus_tmu_150 (cells_added, placed_cells)
                of 43,940 placed cells (G20) is the standing                                                  and check-spare-distance (R30)
                cells plus 1,092 spare cells and those 94,
                the standing cells are 42,754, and 2.6% of
                them is 1,112, which leaves 20. The pipe's
                figures agree (2.2% of 21,651 is 476, or 442
                plus 34). Release 2.1 moves 1,008 registers
                into strips at the spine's east edge, which
                a group on the middle line reaches only 98
                um along, and denser regions leave fewer
                places with room, so two groups more than
                release 2.0 (26 cells) fail ``cells_added``
T16   minor     The floorplan check is seen to fail with a    Not adopted: no bad case just past each limit   open weakness, listed here
                pipe's registers moved 1,000 um and a span    and no good case just inside it was added; the
                setup register moved 2,000 um, far past the   check's distances were compared with the
                limits of 250 um and 1,700 um. A check that   placement only on the builds of R29
                measured from the wrong pin or edge, or
                against a larger limit, would fail on these
                too
====  ========  ============================================  ==============================================  =============================================
