--- a/tb/pegasus_tmu_tb.sv
+++ b/tb/pegasus_tmu_tb.sv
@@ -12,14 +12,16 @@
   // Constants
   // ==========================================================================
 
-  localparam logic [7:0] REG_CONTROL     = 8'h00;
-  localparam logic [7:0] REG_STATUS      = 8'h04;
-  localparam logic [7:0] REG_ERROR       = 8'h08;
-  localparam logic [7:0] REG_TEX_BASE    = 8'h0C;
-  localparam logic [7:0] REG_TEX_FORMAT  = 8'h10;
-  localparam logic [7:0] REG_PIXEL_COUNT = 8'h14;
-  localparam logic [7:0] REG_SPAN_COUNT  = 8'h18;
-  localparam logic [7:0] REG_LOAD_COUNT  = 8'h1C;
+  localparam logic [7:0] REG_CONTROL       = 8'h00;
+  localparam logic [7:0] REG_STATUS        = 8'h04;
+  localparam logic [7:0] REG_ERROR         = 8'h08;
+  localparam logic [7:0] REG_TEX_BASE      = 8'h0C;
+  localparam logic [7:0] REG_TEX_FORMAT    = 8'h10;
+  localparam logic [7:0] REG_PIXEL_COUNT   = 8'h14;
+  localparam logic [7:0] REG_SPAN_COUNT    = 8'h18;
+  localparam logic [7:0] REG_LOAD_COUNT    = 8'h1C;
+  localparam logic [7:0] REG_ERROR_ADDRESS = 8'h20;
+  localparam logic [7:0] REG_UNMAPPED      = 8'h24;
 
   localparam int ERROR_BUS      = 0;
   localparam int ERROR_BURST    = 1;
@@ -32,6 +34,8 @@
   localparam int FAULT_SHORT  = 2;
   localparam int FAULT_LONG   = 3;
 
+  localparam logic [8:0] NO_BEAT = 9'h1FF;
+
   localparam int RESPONSE_OKAY    = 0;
   localparam int RESPONSE_ERROR   = 1;
   localparam int RESPONSE_ABORTED = 2;
@@ -600,12 +604,14 @@
     logic [7:0]  length;
     logic [1:0]  fault;
     logic [8:0]  fault_beat;
+    logic [8:0]  extra_beat;
   } burst_t;
 
   typedef struct packed {
     logic [1:0]         fault;
     logic [7:0]         fault_burst;
     logic [8:0]         fault_beat;
+    logic [8:0]         extra_beat;
     logic signed [15:0] image;
   } load_plan_t;
 
@@ -620,6 +626,7 @@
   logic [31:0] pixel_count_expected;
   logic [31:0] span_count_expected;
   logic [31:0] load_count_expected;
+  logic [31:0] error_address_expected;
   logic [31:0] tex_base_expected;
   logic [31:0] tex_format_expected;
   logic [31:0] tex_base_seen [$];
@@ -629,16 +636,17 @@
     for (int c = 0; c < 3; c++)
       for (int k = 0; k < 3; k++)
         shadow[c][k] = 24'd0;
-    active_desc          = '0;
-    window_valid         = 1'b0;
-    error_expected       = 5'd0;
-    pixel_count_expected = 32'd0;
-    span_count_expected  = 32'd0;
-    load_count_expected  = 32'd0;
-    tex_base_expected    = 32'd0;
-    tex_format_expected  = 32'd0;
-    control_expected     = 32'd0;
-    hold_active          = 1'b0;
+    active_desc            = '0;
+    window_valid           = 1'b0;
+    error_expected         = 5'd0;
+    pixel_count_expected   = 32'd0;
+    span_count_expected    = 32'd0;
+    load_count_expected    = 32'd0;
+    error_address_expected = 32'd0;
+    tex_base_expected      = 32'd0;
+    tex_format_expected    = 32'd0;
+    control_expected       = 32'd0;
+    hold_active            = 1'b0;
     expected_pixels.delete();
     expected_bursts.delete();
     tex_base_seen.delete();
@@ -675,6 +683,23 @@
     end
   endfunction
 
+  // Beats that the AXI slave returns for a burst, RLAST on the last of them
+  function automatic int planned_beats(input burst_t burst);
+    case (int'(burst.fault))
+      FAULT_SHORT: return int'(burst.fault_beat) + 1;
+      FAULT_LONG:  return int'(burst.length) + 3;
+      default:     return int'(burst.length) + 1;
+    endcase
+  endfunction
+
+  function automatic logic [1:0] planned_response(input burst_t burst, input int beat);
+    if (burst.fault == 2'(FAULT_SLVERR) && beat == int'(burst.fault_beat))
+      return 2'b10;
+    if (burst.extra_beat != NO_BEAT && beat == int'(burst.extra_beat))
+      return 2'b10;
+    return 2'b00;
+  endfunction
+
   function automatic void execute_load(input logic [127:0] beat);
     m_desc_t    desc;
     load_plan_t plan;
@@ -683,6 +708,7 @@
     int         word;
     int         beats;
     int         burst_index;
+    int         kind;
     logic [28:0] address;
 
     desc = m_desc_from_beat(beat);
@@ -724,10 +750,17 @@
       burst.length     = 8'(beats - 1);
       burst.fault      = (burst_index == int'(plan.fault_burst)) ? plan.fault : 2'(FAULT_NONE);
       burst.fault_beat = plan.fault_beat;
+      burst.extra_beat = (burst_index == int'(plan.fault_burst)) ? plan.extra_beat : NO_BEAT;
       expected_bursts.push_back(burst);
-      if (burst.fault != 2'(FAULT_NONE)) begin
-        error_expected[(burst.fault == 2'(FAULT_SLVERR)) ? ERROR_BUS : ERROR_BURST] = 1'b1;
-        return;
+
+      // First error of the load, which ends it
+      for (int index = 0; index < planned_beats(burst); index++) begin
+        kind = m_beat_error(index, beats, planned_response(burst, index), index == planned_beats(burst) - 1);
+        if (kind != M_ERROR_NONE) begin
+          error_expected[(kind == M_ERROR_BUS) ? ERROR_BUS : ERROR_BURST] = 1'b1;
+          error_address_expected = m_error_address(desc, burst_index, index);
+          return;
+        end
       end
       word += beats;
       burst_index++;
@@ -820,13 +853,15 @@
   int          bursts_ended;
   logic        ar_held;
   logic [39:0] ar_held_value;
+  logic        error_beat_armed;
+  realtime     error_beat_time;
 
   task automatic present_beat();
     logic last;
 
     axi_rvalid <= 1'b1;
     axi_rdata  <= memory_word(burst.address[31:3] + 29'(burst_beat));
-    axi_rresp  <= (burst.fault == 2'(FAULT_SLVERR) && burst_beat == int'(burst.fault_beat)) ? 2'b10 : 2'b00;
+    axi_rresp  <= planned_response(burst, burst_beat);
     last        = (burst_beat == burst_total - 1);
     axi_rlast  <= last;
   endtask
@@ -850,6 +885,11 @@
       // Data beat taken
       if (axi_rvalid && axi_rready) begin
         beats_taken++;
+        if (error_beat_armed
+            && m_beat_error(burst_beat, int'(burst.length) + 1, axi_rresp, axi_rlast) != M_ERROR_NONE) begin
+          error_beat_armed = 1'b0;
+          error_beat_time  = $realtime;
+        end
         axi_rvalid <= 1'b0;
         if (axi_rlast !== (burst_beat == burst_total - 1))
           fail("bench AXI slave lost its beat count");
@@ -871,7 +911,8 @@
           fail($sformatf("AR burst at %h length %0d crosses a 2 KiB boundary", axi_araddr, axi_arlen));
         if (expected_bursts.size() == 0) begin
           fail($sformatf("unexpected AR burst at %h length %0d", axi_araddr, axi_arlen));
-          burst = '0;
+          burst            = '0;
+          burst.extra_beat = NO_BEAT;
         end else begin
           burst = expected_bursts.pop_front();
           bursts_checked++;
@@ -884,11 +925,7 @@
         burst_active  = 1'b1;
         burst_beat    = 0;
         burst_delay   = random_below(burst_delay_limit);
-        case (int'(burst.fault))
-          FAULT_SHORT: burst_total = int'(burst.fault_beat) + 1;
-          FAULT_LONG:  burst_total = int'(burst.length) + 3;
-          default:     burst_total = int'(burst.length) + 1;
-        endcase
+        burst_total   = planned_beats(burst);
       end
 
       // Next data beat
@@ -923,6 +960,8 @@
   logic [31:0] request_data;
   int          reply_response;
   logic [31:0] reply_data;
+  realtime     transfer_address_time;
+  realtime     transfer_end_time;
 
   task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [2:0] size,
                               input logic [31:0] write_data, output int response, output logic [31:0] read_data);
@@ -946,6 +985,7 @@
         @(posedge fabric_clk);
         waited++;
       end while (fabric_rst_n && !ahb_hready && waited < 400);
+      transfer_address_time = $realtime;
       @(negedge fabric_clk);
       ahb_idle();
       ahb_hwdata = write ? write_data : random_word();
@@ -959,6 +999,7 @@
           if (!fabric_rst_n)
             break;
           if (ahb_hreadyout) begin
+            transfer_end_time = $realtime;
             if (ahb_hresp) begin
               if (!error_first)
                 fail($sformatf("ERROR response to %h without its first cycle", address));
@@ -1098,14 +1139,15 @@
 
   // Every register in offset order
   task automatic check_registers();
-    logic [31:0] expected [8];
-    string       names [8];
+    logic [31:0] expected [9];
+    string       names [9];
 
     expected = '{control_expected, {28'd0, control_expected[0], 2'b00, window_valid}, {27'd0, error_expected},
                  tex_base_expected, tex_format_expected, pixel_count_expected, span_count_expected,
-                 load_count_expected};
-    names    = '{"CONTROL", "STATUS", "ERROR", "TEX_BASE", "TEX_FORMAT", "PIXEL_COUNT", "SPAN_COUNT", "LOAD_COUNT"};
-    for (int k = 0; k < 8; k++)
+                 load_count_expected, error_address_expected};
+    names    = '{"CONTROL", "STATUS", "ERROR", "TEX_BASE", "TEX_FORMAT", "PIXEL_COUNT", "SPAN_COUNT", "LOAD_COUNT",
+                 "ERROR_ADDRESS"};
+    for (int k = 0; k < 9; k++)
       expect_register(8'(4 * k), expected[k], names[k]);
   endtask
 
@@ -1188,16 +1230,21 @@
             fail($sformatf("TEX_BASE reads %h, never a loaded base", data));
         end
         4: begin
-          ahb_write(random_below(2) ? REG_TEX_BASE : REG_STATUS, random_word(), response);
+          case (random_below(3))
+            0:       address = REG_STATUS;
+            1:       address = REG_TEX_BASE;
+            default: address = REG_ERROR_ADDRESS;
+          endcase
+          ahb_write(address, random_word(), response);
           if (response == RESPONSE_ERROR && core_settled(resets_at_start, start))
             fail("write of a read-only register answered ERROR");
         end
         5: begin
-          address = 8'(32 + 4 * random_below(56));
+          address = 8'(REG_UNMAPPED + 4 * random_below(55));
           expect_error_response(random_below(2), address, 3'd2);
         end
-        6: expect_error_response(random_below(2), 8'(4 * random_below(8) + random_range(1, 3)), 3'd2);
-        7: expect_error_response(random_below(2), 8'(4 * random_below(8)), 3'(random_below(2)));
+        6: expect_error_response(random_below(2), 8'(4 * random_below(9) + random_range(1, 3)), 3'd2);
+        7: expect_error_response(random_below(2), 8'(4 * random_below(9)), 3'(random_below(2)));
         default: begin
           counter = random_below(3);
           address = REG_PIXEL_COUNT + 8'(4 * counter);
@@ -1232,12 +1279,13 @@
 
   // Load a texture and record how its bursts are to fail
   function automatic void send_load(input m_desc_t desc, input int fault, input int fault_burst, input int fault_beat,
-                                    input int image = 0);
+                                    input int image = 0, input logic [8:0] extra_beat = NO_BEAT);
     load_plan_t plan;
 
     plan.fault       = 2'(fault);
     plan.fault_burst = 8'(fault_burst);
     plan.fault_beat  = 9'(fault_beat);
+    plan.extra_beat  = extra_beat;
     plan.image       = 16'(image);
     load_plans.push_back(plan);
     send(load_beat(desc));
@@ -1919,6 +1967,287 @@
   endtask
 
   // ==========================================================================
+  // Test: ERROR_ADDRESS
+  // ==========================================================================
+
+  // Byte address of word w of a texture (interface section 4.1)
+  function automatic logic [31:0] word_byte_address(input m_desc_t desc, input int w);
+    logic [28:0] address;
+
+    address = desc.base + 29'(w);
+    return {address, 3'b000};
+  endfunction
+
+  // A load whose first error is on word w, with the model and the register held to that word
+  task automatic error_case(input string name, input m_desc_t desc, input int fault, input int fault_burst,
+                            input int fault_beat, input logic [8:0] extra_beat, input int word);
+    logic [31:0] expected;
+
+    expected = word_byte_address(desc, word);
+    send_load(desc, fault, fault_burst, fault_beat, 0, extra_beat);
+    wait_quiet();
+    if (error_address_expected !== expected)
+      fail($sformatf("%s: model gives ERROR_ADDRESS %h, word %0d lies at %h", name, error_address_expected, word,
+                     expected));
+    expect_register(REG_ERROR_ADDRESS, expected, $sformatf("ERROR_ADDRESS, %s,", name));
+    check_registers();
+  endtask
+
+  int sweep_expected [3];
+  int sweep_seen [2];
+
+  // A failing load, with ERROR and ERROR_ADDRESS read, or ERROR_ADDRESS
+  // written and then read, from a swept time around the error beat
+  task automatic sweep_error_read(input int step, input int steps);
+    m_desc_t     desc;
+    logic [31:0] old_value [2];
+    logic [31:0] new_value [2];
+    logic [7:0]  read_register [2];
+    logic [31:0] value [2];
+    realtime     address_time [2];
+    realtime     end_time [2];
+    int          seen [2];
+    int          expected;
+    int          response;
+    int          bursts;
+    int          first;
+    realtime     beat_predicted;
+
+    desc = make_desc(29'h0246_8A40 + 29'(step * 'h1100), 0, 4, 4, 1, 1'b0, 1'b0);
+    old_value = '{{27'd0, error_expected}, error_address_expected};
+    error_beat_armed = 1'b1;
+    bursts = bursts_checked;
+    send_load(desc, step[1] ? FAULT_SHORT : FAULT_SLVERR, 0, 20);
+    wait (bursts_checked != bursts);
+    new_value = '{{27'd0, error_expected}, error_address_expected};
+
+    // Beat 20 is taken 21 cycles after the AR handshake at the full rate
+    beat_predicted = $realtime + 21.0 * core_period;
+    #(beat_predicted - 90.0 + 90.0 * real'(step) / real'(steps) - $realtime);
+    if (step % 4 == 3) begin
+      ahb_write(REG_ERROR_ADDRESS, random_word(), response);
+      if (response != RESPONSE_OKAY)
+        fail("write of ERROR_ADDRESS beside an error not answered OKAY");
+    end
+    first = step % 2;
+    for (int k = 0; k < 2; k++) begin
+      read_register[k] = ((first + k) % 2 == 0) ? REG_ERROR : REG_ERROR_ADDRESS;
+      ahb_read(read_register[k], response, value[k]);
+      if (response != RESPONSE_OKAY)
+        fail($sformatf("read of %h beside an error not answered OKAY", read_register[k]));
+      address_time[k] = transfer_address_time;
+      end_time[k]     = transfer_end_time;
+    end
+    wait_quiet();
+    if (error_beat_armed)
+      fail("sweep load returned no error beat");
+
+    // Old or new, as the read's timing allows, and never new before old
+    for (int k = 0; k < 2; k++) begin
+      expected = m_read_outcome(address_time[k], end_time[k], error_beat_time, core_period, fabric_period);
+      sweep_expected[expected]++;
+      if (value[k] === old_value[(first + k) % 2])
+        seen[k] = M_READ_OLD;
+      else if (value[k] === new_value[(first + k) % 2])
+        seen[k] = M_READ_NEW;
+      else begin
+        fail($sformatf("read of %h beside an error gives %h, neither old %h nor new %h", read_register[k], value[k],
+                       old_value[(first + k) % 2], new_value[(first + k) % 2]));
+        seen[k] = M_READ_EITHER;
+      end
+      if (expected != M_READ_EITHER && seen[k] != expected)
+        fail($sformatf("read of %h from %0t to %0t, error beat at %0t: %s value %h", read_register[k],
+                       address_time[k], end_time[k], error_beat_time, (expected == M_READ_OLD) ? "expected old" :
+                       "expected new", value[k]));
+      if (expected == M_READ_EITHER && seen[k] != M_READ_EITHER)
+        sweep_seen[seen[k]]++;
+    end
+    if (seen[0] == M_READ_NEW && seen[1] == M_READ_OLD)
+      fail($sformatf("read of %h gives the new value and the next read of %h the old one", read_register[0],
+                     read_register[1]));
+
+    expect_register(REG_ERROR_ADDRESS, new_value[1], "ERROR_ADDRESS after the swept load");
+    clear_errors();
+  endtask
+
+  task automatic test_error_address();
+    m_desc_t     square;
+    m_desc_t     crossing;
+    m_desc_t     upper;
+    m_desc_t     desc;
+    logic [31:0] held;
+    logic [31:0] data;
+    int          response;
+    int          bursts;
+    int          fault;
+    int          fault_burst;
+    int          fault_beat;
+    int          extra_beat;
+    int          beats;
+    int          first_word;
+    int          word;
+    realtime     start;
+
+    arready_percent = 60;
+    rvalid_percent  = 70;
+
+    // Reset value and decode
+    expect_register(REG_ERROR_ADDRESS, 32'd0, "ERROR_ADDRESS after reset");
+    check_registers();
+    expect_error_response(1'b0, REG_UNMAPPED, 3'd2);
+    expect_error_response(1'b1, REG_UNMAPPED, 3'd2);
+    for (int offset = 1; offset < 4; offset++)
+      expect_error_response(1'(offset % 2), REG_ERROR_ADDRESS + 8'(offset), 3'd2);
+    expect_error_response(1'b0, REG_ERROR_ADDRESS, 3'd0);
+    expect_error_response(1'b1, REG_ERROR_ADDRESS, 3'd1);
+
+    // Bursts of 96, 256, 256, 256 and 160 words at byte 0x5555_5500
+    square = make_desc(29'h0AAA_AAA0, 0, 6, 6, 1, 1'b0, 1'b0);
+    // Bursts of 8, 256 and 72 words, the second at byte 0x55E8_0000
+    crossing = make_desc(29'h0ABC_FFF8, 1, 5, 5, 3, 1'b1, 1'b0);
+    // Bursts of 176, 256 and 208 words at byte 0xAAAA_AA80
+    upper = make_desc(29'h1555_5550, 0, 5, 6, 2, 1'b0, 1'b1);
+
+    // Where the first error lies
+    error_case("error on the first beat of a burst", square, FAULT_SLVERR, 0, 0, NO_BEAT, 0);
+    error_case("error on the last beat of a burst", square, FAULT_SLVERR, 1, 255, NO_BEAT, 96 + 255);
+    error_case("error on the first beat of a 2 KiB page", crossing, FAULT_SLVERR, 1, 0, NO_BEAT, 8);
+    error_case("early RLAST", upper, FAULT_SHORT, 0, 37, NO_BEAT, 37);
+    error_case("missing RLAST", crossing, FAULT_LONG, 1, 0, NO_BEAT, 8 + 255);
+    error_case("missing RLAST on a short burst", crossing, FAULT_LONG, 0, 0, NO_BEAT, 7);
+
+    // Second errors of one load
+    clear_errors();
+    error_case("bad response on the next beat", square, FAULT_SLVERR, 2, 10, 11, 96 + 256 + 10);
+    expect_register(REG_ERROR, 32'd1 << ERROR_BUS, "ERROR after two bad responses");
+    clear_errors();
+    error_case("bad response after a missing RLAST", upper, FAULT_LONG, 0, 0, 176, 175);
+    expect_register(REG_ERROR, 32'd1 << ERROR_BURST, "ERROR after a missing RLAST and a bad response");
+    clear_errors();
+    error_case("early RLAST after a bad response", square, FAULT_SHORT, 1, 200, 40, 96 + 40);
+    expect_register(REG_ERROR, 32'd1 << ERROR_BUS, "ERROR after a bad response and an early RLAST");
+
+    // Both kinds on one beat
+    clear_errors();
+    error_case("bad response with an early RLAST", upper, FAULT_SHORT, 1, 100, 100, 176 + 100);
+    expect_register(REG_ERROR, 32'd1 << ERROR_BUS, "ERROR after a bad response with an early RLAST");
+    clear_errors();
+    error_case("bad response without RLAST", crossing, FAULT_LONG, 2, 0, 71, 8 + 256 + 71);
+    expect_register(REG_ERROR, 32'd1 << ERROR_BUS, "ERROR after a bad response without RLAST");
+
+    // A later failed load overwrites, with ERROR still set
+    error_case("error in a later load", upper, FAULT_SLVERR, 1, 3, NO_BEAT, 176 + 3);
+
+    // Successful and rejected loads leave it
+    held = error_address_expected;
+    load_texture(crossing, 91);
+    random_primitives(1, 4);
+    quiet_check();
+    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS after a successful load");
+    send_load(make_desc(29'h0003_0000, 2, 3, 3, 1, 1'b0, 1'b0), FAULT_NONE, 0, 0);
+    quiet_check();
+    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS after a rejected descriptor");
+
+    // Clear of ERROR, writes and unmapped accesses leave it
+    clear_errors();
+    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS after ERROR is cleared");
+    for (int k = 0; k < 3; k++) begin
+      ahb_access(1'b1, REG_ERROR_ADDRESS, 3'd2, (k == 0) ? ~held : (k == 1) ? 32'hFFFF_FFFF : 32'd0, response,
+                 data);
+      if (response != RESPONSE_OKAY)
+        fail("write of ERROR_ADDRESS not answered OKAY");
+      else if (data !== 32'd0)
+        fail($sformatf("write of ERROR_ADDRESS returns %h on HRDATA", data));
+    end
+    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS after writes");
+    expect_error_response(1'b1, REG_UNMAPPED, 3'd2);
+    expect_error_response(1'b1, REG_ERROR_ADDRESS + 8'd2, 3'd2);
+    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS after unmapped writes");
+
+    // Bits 2:0 read zero with CONTROL.hold set
+    ahb_write_okay(REG_CONTROL, 32'd1);
+    control_expected = 32'd1;
+    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS with CONTROL.hold set");
+    check_registers();
+    ahb_write_okay(REG_CONTROL, 32'd0);
+    control_expected = 32'd0;
+
+    // Fabric reset keeps it, and an error in a fabric reset still loads it
+    fabric_reset(RESET_LENGTH);
+    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS after a fabric reset");
+    rvalid_percent   = 100;
+    error_beat_armed = 1'b1;
+    bursts = bursts_checked;
+    send_load(upper, FAULT_SHORT, 2, 9);
+    wait (bursts_checked == bursts + 3);
+    start = $realtime;
+    fabric_reset(3.0 * RESET_LENGTH);
+    wait_quiet();
+    if (error_beat_armed || error_beat_time < start || error_beat_time > start + 2.0 * RESET_LENGTH)
+      fail("error beat outside the fabric reset");
+    expect_register(REG_ERROR_ADDRESS, word_byte_address(upper, 176 + 256 + 9),
+                    "ERROR_ADDRESS loaded in a fabric reset");
+    check_registers();
+    rvalid_percent = 70;
+
+    // Core reset in mid-load, before and behind an error
+    reset_during_load(60, square);
+    expect_register(REG_ERROR_ADDRESS, 32'd0, "ERROR_ADDRESS after a core reset in mid-load");
+    check_registers();
+    error_case("error after a core reset", crossing, FAULT_SLVERR, 2, 71, NO_BEAT, 8 + 256 + 71);
+    send_load(square, FAULT_SLVERR, 0, 4);
+    beats_taken = 0;
+    wait (beats_taken >= 40);
+    core_reset(RESET_LENGTH);
+    expect_register(REG_ERROR_ADDRESS, 32'd0, "ERROR_ADDRESS after a core reset behind an error");
+    quiet_check();
+
+    // Reads and writes around the update
+    arready_percent   = 100;
+    rvalid_percent    = 100;
+    burst_delay_limit = 1;
+    sweep_expected    = '{0, 0, 0};
+    sweep_seen        = '{0, 0};
+    for (int step = 0; step < 60; step++)
+      sweep_error_read(step, 60);
+    $display("error sweep: %0d reads before the update, %0d after, %0d around it (%0d old, %0d new)",
+             sweep_expected[M_READ_OLD], sweep_expected[M_READ_NEW], sweep_expected[M_READ_EITHER],
+             sweep_seen[M_READ_OLD], sweep_seen[M_READ_NEW]);
+    if (sweep_expected[M_READ_OLD] == 0 || sweep_expected[M_READ_NEW] == 0)
+      fail("error sweep did not cross the update");
+    arready_percent   = 60;
+    rvalid_percent    = 70;
+    burst_delay_limit = 4;
+
+    // Random loads, faults and addresses
+    for (int k = 0; k < 12; k++) begin
+      desc        = random_desc(29'(random_word()));
+      fault_burst = random_below(m_burst_count(desc));
+      first_word  = m_burst_first_word(desc, fault_burst);
+      beats       = m_burst_words(desc, first_word);
+      fault       = (beats > 1) ? random_range(FAULT_SLVERR, FAULT_LONG) : FAULT_LONG - random_below(2) * 2;
+      extra_beat  = NO_BEAT;
+      case (fault)
+        FAULT_SLVERR: begin
+          fault_beat = random_below(beats);
+          word       = first_word + fault_beat;
+          if (fault_beat < beats - 1 && chance(50))
+            extra_beat = random_range(fault_beat + 1, beats - 1);
+        end
+        FAULT_SHORT: begin
+          fault_beat = random_below(beats - 1);
+          word       = first_word + fault_beat;
+        end
+        default: begin
+          fault_beat = 0;
+          word       = first_word + beats - 1;
+        end
+      endcase
+      error_case($sformatf("random case %0d", k), desc, fault, fault_burst, fault_beat, 9'(extra_beat), word);
+    end
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1981,6 +2310,8 @@
     fabric_rise_time  = 0.0;
     pix_held          = 1'b0;
     ar_held           = 1'b0;
+    error_beat_armed  = 1'b0;
+    error_beat_time   = 0.0;
     core_release_cycles = 0;
     core_reset_acted    = 1'b0;
     core_resets       = 0;
@@ -2014,15 +2345,16 @@
 
     $display("test %s seed %0d core %0.3f ns fabric %0.3f ns", test_name, seed, core_period, fabric_period);
     case (test_name)
-      "workload":     test_workload();
-      "backpressure": test_backpressure();
-      "reload":       test_reload();
-      "short_spans":  test_short_spans();
-      "axi_errors":   test_axi_errors();
-      "quad_order":   test_quad_order();
-      "resets":       test_resets();
-      "bridge_sweep": test_bridge_sweep();
-      default:        fail($sformatf("no test %s", test_name));
+      "workload":      test_workload();
+      "backpressure":  test_backpressure();
+      "reload":        test_reload();
+      "short_spans":   test_short_spans();
+      "axi_errors":    test_axi_errors();
+      "quad_order":    test_quad_order();
+      "resets":        test_resets();
+      "bridge_sweep":  test_bridge_sweep();
+      "error_address": test_error_address();
+      default:         fail($sformatf("no test %s", test_name));
     endcase
 
     repeat (10) @(posedge core_clk);
