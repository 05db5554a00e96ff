// ============================================================================
// pegasus_tmu_xprop_tb.sv
// Four-state reset check of the top level
// ============================================================================

`timescale 1ns/100fs

module pegasus_tmu_xprop_tb;

  localparam real CORE_PERIOD   = 7.299;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real RESET_LENGTH  = 100.0;
  localparam int  RUN_CYCLES    = 300;
  localparam int  WAIT_LIMIT    = 400;

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;

  logic         span_valid;
  logic         span_ready;
  logic [127:0] span_data;

  logic         pix_valid;
  logic         pix_ready;
  logic [159:0] pix_data;
  logic [3:0]   pix_mask;
  logic         pix_end;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arcache;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [63:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  // ==========================================================================
  // Design
  // ==========================================================================

  pegasus_tmu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .span_valid    (span_valid),
    .span_ready    (span_ready),
    .span_data     (span_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_mask      (pix_mask),
    .pix_end       (pix_end),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arprot    (axi_arprot),
    .axi_arcache   (axi_arcache),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #1.3;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = !fabric_clk;
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  // Sampled mid-cycle in each domain, so delta-cycle ordering at the edges
  // cannot show a value that no flop holds.
  bit checking;
  int unknown_count;
  int sample_count;

  task automatic check_controls(input string domain);
    logic [10:0] controls;
    controls = {span_ready, pix_valid, pix_mask, pix_end, axi_arvalid, axi_rready,
                ahb_hreadyout, ahb_hresp};
    sample_count++;
    if ($isunknown(controls)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("XPROP unknown at %t (%s): span_ready=%b pix_valid=%b pix_mask=%b pix_end=%b axi_arvalid=%b axi_rready=%b ahb_hreadyout=%b ahb_hresp=%b",
                 $realtime, domain, span_ready, pix_valid, pix_mask, pix_end, axi_arvalid, axi_rready,
                 ahb_hreadyout, ahb_hresp);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) check_controls("core");
  end

  always @(negedge fabric_clk) begin
    if (checking) check_controls("fabric");
  end

  // Traffic seen
  int pixel_beats;
  int bursts;

  always @(posedge core_clk) begin
    if (pix_valid === 1'b1 && pix_ready === 1'b1) pixel_beats++;
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) bursts++;
  end

  // ==========================================================================
  // AXI read slave
  // ==========================================================================

  // One burst at a time, beats back to back, word w of memory holds w
  // repeated in every texel.
  logic [31:0] burst_word;
  int          burst_beats;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      axi_arready <= 1'b1;
      axi_rvalid  <= 1'b0;
      axi_rdata   <= '0;
      axi_rresp   <= 2'd0;
      axi_rlast   <= 1'b0;
      burst_beats <= 0;
      burst_word  <= '0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        axi_arready <= 1'b0;
        burst_word  <= axi_araddr >> 3;
        burst_beats <= axi_arlen + 1;
      end else if (burst_beats > 0 && (!axi_rvalid || axi_rready)) begin
        axi_rvalid  <= 1'b1;
        axi_rdata   <= {4{burst_word[15:0]}};
        axi_rlast   <= (burst_beats == 1);
        burst_word  <= burst_word + 1;
        burst_beats <= burst_beats - 1;
      end else if (axi_rvalid && axi_rready) begin
        axi_rvalid  <= 1'b0;
        axi_rlast   <= 1'b0;
        axi_arready <= axi_rlast;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle_inputs();
    span_valid   = 1'b0;
    span_data    = '0;
    pix_ready    = 1'b1;
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hwdata   = '0;
    scan_in      = '0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
  endtask

  task automatic send_beat(input logic [127:0] beat);
    int waited;
    @(posedge core_clk);
    #0.5;
    span_valid = 1'b1;
    span_data  = beat;
    waited     = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (span_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (span_ready !== 1'b1) begin
      $error("XPROP span beat not accepted after %0d cycles", WAIT_LIMIT);
    end
    #0.5;
    span_valid = 1'b0;
    span_data  = '0;
  endtask

  task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    waited = 0;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge fabric_clk);
      waited++;
    end
    #0.5;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(posedge fabric_clk);
    #0.5;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    if (ahb_hreadyout !== 1'b1) begin
      $error("XPROP AHB transfer to 0x%02h not completed after %0d cycles", address, WAIT_LIMIT);
    end
  endtask

  // Beats of the short workload
  localparam logic [23:0] ONE = 24'h3F0000;

  function automatic logic [127:0] plane_beat(input logic [1:0] coord, input logic [23:0] c);
    plane_beat = '0;
    plane_beat[127:126] = 2'd0;
    plane_beat[125:124] = coord;
    plane_beat[23:0]    = c;
  endfunction

  function automatic logic [127:0] span_beat(input logic [11:0] x, input logic [11:0] y,
                                             input logic [5:0] length, input logic trilinear);
    span_beat = '0;
    span_beat[127:126] = 2'd1;
    span_beat[11:0]    = x;
    span_beat[23:12]   = y;
    span_beat[29:24]   = length;
    span_beat[30]      = trilinear;
  endfunction

  // 4x4 RGB565 texture, two levels, at byte address 0x1000
  function automatic logic [127:0] load_beat();
    load_beat = '0;
    load_beat[127:126] = 2'd2;
    load_beat[31:3]    = 29'h1000 >> 3;
    load_beat[33:32]   = 2'd0;
    load_beat[36:34]   = 3'd2;
    load_beat[39:37]   = 3'd2;
    load_beat[42:40]   = 3'd2;
  endfunction

  task automatic workload();
    ahb_transfer(1'b0, 8'h04, '0);
    ahb_transfer(1'b1, 8'h00, 32'd0);
    send_beat(span_beat(12'd3, 12'd5, 6'd9, 1'b0));
    send_beat(load_beat());
    send_beat(plane_beat(2'd0, 24'h3E0000));
    send_beat(plane_beat(2'd1, 24'h3D0000));
    send_beat(plane_beat(2'd2, ONE));
    send_beat(span_beat(12'd0, 12'd1, 6'd15, 1'b0));
    send_beat(span_beat(12'd2, 12'd2, 6'd6, 1'b1));
    ahb_transfer(1'b0, 8'h08, '0);
  endtask

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets together, then the core reset alone and the fabric reset
  // alone, each for its minimum length with the clocks running. Checking
  // starts once the first reset has been held for that length.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    idle_inputs();
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    #2.0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_LENGTH);
    checking = 1'b1;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    workload();
    run_cycles(RUN_CYCLES);

    @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    workload();
    run_cycles(RUN_CYCLES);

    @(posedge fabric_clk);
    #1.0;
    fabric_rst_n = 1'b0;
    #(RESET_LENGTH);
    fabric_rst_n = 1'b1;
    workload();
    run_cycles(RUN_CYCLES);

    $display("XPROP traffic: %0d pixel beats, %0d bursts", pixel_beats, bursts);
    if (sample_count == 0 || pixel_beats == 0 || bursts == 0) begin
      $error("XPROP the workload did not run");
    end
    if (unknown_count != 0) begin
      $error("XPROP FAIL pegasus_tmu: %0d samples of %0d with an unknown control output",
             unknown_count, sample_count);
    end else begin
      $display("XPROP PASS pegasus_tmu: %0d samples, no unknown control output", sample_count);
    end
    $finish;
  end

endmodule
