--- a/rtl/pegasus_tmu.sv
+++ b/rtl/pegasus_tmu.sv
@@ -120,6 +120,7 @@
   logic                    desc_rejected;
   logic                    bus_error;
   logic                    burst_error;
+  logic [28:0]             failed_beat_address;
   logic [2:0]              pixel_increment;
   logic                    merge_busy;
 
@@ -278,6 +279,7 @@
     .skid_empty         (skid_empty),
     .set_bus_error      (bus_error),
     .set_burst_error    (burst_error),
+    .failed_beat_address (failed_beat_address),
     .set_desc_rejected  (desc_rejected),
     .set_invalid_span   (invalid_span),
     .set_bad_beat       (bad_beat),
@@ -415,6 +417,7 @@
     .desc_rejected   (desc_rejected),
     .bus_error       (bus_error),
     .burst_error     (burst_error),
+    .failed_beat_address (failed_beat_address),
     .axi_arvalid     (axi_arvalid),
     .axi_arready     (axi_arready),
     .axi_araddr      (axi_araddr),
--- a/rtl/tmu_axi_reader.sv
+++ b/rtl/tmu_axi_reader.sv
@@ -34,6 +34,7 @@
   output logic                   desc_rejected,
   output logic                   bus_error,
   output logic                   burst_error,
+  output logic [28:0]            failed_beat_address,
 
   // AXI4 read
   output logic                   axi_arvalid,
@@ -173,6 +174,12 @@
   assign beat_bad_last      = beat_valid && !failed && (beat_response == 2'b00) && (beat_last != beat_expected_last);
   assign beat_write         = beat_valid && !failed && (beat_response == 2'b00) && (beat_last == beat_expected_last);
 
+  // Address of the failed beat
+  // Valid while bus_error or burst_error is high: beat_index has then counted
+  // the failed beat, and axi_araddr holds its burst, since no burst follows an
+  // error. No burst crosses a 2 KiB page, so the low eight bits take the sum.
+  assign failed_beat_address = {axi_araddr[31:11], axi_araddr[10:3] + beat_index[7:0] - 8'd1};
+
   // R channel capture
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/tmu_regs.sv
+++ b/rtl/tmu_regs.sv
@@ -32,6 +32,7 @@
   input  logic        set_desc_rejected,
   input  logic        set_invalid_span,
   input  logic        set_bad_beat,
+  input  logic [28:0] failed_beat_address,
 
   // Descriptor
   input  logic [28:0] tex_base,
@@ -51,6 +52,7 @@
   localparam logic [2:0] OFFSET_PIXEL_COUNT = 3'd5;
   localparam logic [2:0] OFFSET_SPAN_COUNT  = 3'd6;
   localparam logic [2:0] OFFSET_LOAD_COUNT  = 3'd7;
+  localparam logic [5:0] WORD_ERROR_ADDRESS = 6'd8;
 
   typedef enum logic [1:0] {
     WAIT_RELEASE,
@@ -62,9 +64,13 @@
   logic        request_seen;
   logic        access;
   logic        mapped;
+  logic        error_address_read;
   logic        write_strobe;
   logic [2:0]  offset;
   logic [31:0] read_value;
+  (* keep *) logic [31:0] read_response;
+  logic [31:0] error_address_response;
+  logic [28:0] error_address;
   logic [4:0]  error_bits;
   logic [4:0]  error_set;
   logic [31:0] pixel_count;
@@ -117,14 +123,22 @@
   assign offset       = bridge_address[2:0];
   assign mapped       = (bridge_address[5:3] == 3'd0);
   assign write_strobe = access && mapped && bridge_write;
+  assign error_address_read = (bridge_address == WORD_ERROR_ADDRESS);
 
   // Response payload
   // Loaded only as an access is made and never reset, for the same reason
   // as the request payload.
+  // ERROR_ADDRESS is merged into the response after the read multiplexer,
+  // whose output is kept as a net, so that the layout's ECO reuses the
+  // multiplexer of the routed design. Word 8 reads CONTROL there, whose
+  // bits 31:1 are zero, and bit 0 is masked.
+  assign read_response          = bridge_write ? 32'd0 : read_value;
+  assign error_address_response = (error_address_read && !bridge_write) ? {error_address, 3'd0} : 32'd0;
+
   always_ff @(posedge clk) begin
     if (access) begin
-      bridge_read_data <= bridge_write ? 32'd0 : read_value;
-      bridge_error     <= !mapped;
+      bridge_read_data <= {read_response[31:1], read_response[0] && !error_address_read} | error_address_response;
+      bridge_error     <= !(mapped || error_address_read);
     end
   end
 
@@ -167,6 +181,16 @@
     end
   end
 
+  // Error address
+  // Loaded at the same edge as the ERROR bit of a load's first error.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_address <= 29'd0;
+    end else if (set_bus_error || set_burst_error) begin
+      error_address <= failed_beat_address;
+    end
+  end
+
   // Counters
   // A write loads the counter and that cycle's increment is lost. The pixel
   // increment arrives one cycle late, so the one after a write is dropped
