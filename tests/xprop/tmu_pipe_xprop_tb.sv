// ============================================================================
// tmu_pipe_xprop_tb.sv
// Four-state reset check of the pixel pipe
// ============================================================================

`timescale 1ns/100fs

module tmu_pipe_xprop_tb;
  import tmu_pkg::*;

  localparam real CORE_PERIOD  = 7.299;
  localparam real RESET_LENGTH = 100.0;
  localparam int  RUN_CYCLES   = 300;
  localparam int  PIXELS       = 24;

  logic        core_clk;
  logic        core_rst_n;
  logic        in_valid;
  logic [23:0] in_s0;
  logic [23:0] in_t0;
  logic [23:0] in_q0;
  logic [23:0] in_dsdx;
  logic [23:0] in_dtdx;
  logic [23:0] in_dqdx;
  logic [5:0]  in_index;
  logic [11:0] in_log_term;
  logic        in_trilinear;
  logic        in_blank;
  logic        in_format;
  logic [2:0]  in_log_width;
  logic [2:0]  in_log_height;
  logic [2:0]  in_levels;
  logic        in_clamp_u;
  logic        in_clamp_v;
  logic        ld_valid;
  logic [9:0]  ld_addr;
  logic [63:0] ld_data;
  logic        out_valid;
  logic [39:0] out_pixel;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        scan_en;
  logic        test_mode;

  // ==========================================================================
  // Design
  // ==========================================================================

  tmu_pipe dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .in_valid      (in_valid),
    .in_s0         (in_s0),
    .in_t0         (in_t0),
    .in_q0         (in_q0),
    .in_dsdx       (in_dsdx),
    .in_dtdx       (in_dtdx),
    .in_dqdx       (in_dqdx),
    .in_index      (in_index),
    .in_log_term   (in_log_term),
    .in_trilinear  (in_trilinear),
    .in_blank      (in_blank),
    .in_format     (in_format),
    .in_log_width  (in_log_width),
    .in_log_height (in_log_height),
    .in_levels     (in_levels),
    .in_clamp_u    (in_clamp_u),
    .in_clamp_v    (in_clamp_v),
    .ld_valid      (ld_valid),
    .ld_addr       (ld_addr),
    .ld_data       (ld_data),
    .out_valid     (out_valid),
    .out_pixel     (out_pixel),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  // ==========================================================================
  // Unknown control output
  // ==========================================================================

  bit checking;
  int unknown_count;
  int sample_count;
  int pixels_out;

  always @(negedge core_clk) begin
    if (checking) begin
      sample_count++;
      if ($isunknown(out_valid)) begin
        unknown_count++;
        if (unknown_count <= 20) begin
          $display("XPROP unknown at %t: out_valid=%b", $realtime, out_valid);
        end
      end
      if (out_valid === 1'b1) pixels_out++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle_inputs();
    in_valid      = 1'b0;
    in_s0         = '0;
    in_t0         = '0;
    in_q0         = '0;
    in_dsdx       = '0;
    in_dtdx       = '0;
    in_dqdx       = '0;
    in_index      = '0;
    in_log_term   = '0;
    in_trilinear  = 1'b0;
    in_blank      = 1'b0;
    in_format     = 1'b0;
    in_log_width  = 3'd2;
    in_log_height = 3'd2;
    in_levels     = 3'd2;
    in_clamp_u    = 1'b0;
    in_clamp_v    = 1'b0;
    ld_valid      = 1'b0;
    ld_addr       = '0;
    ld_data       = '0;
    scan_in       = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
  endtask

  // Four words in each bank
  task automatic load_window();
    for (int word = 0; word < 16; word++) begin
      @(posedge core_clk);
      #0.5;
      ld_valid = 1'b1;
      ld_addr  = {word[1:0], 8'(word >> 2)};
      ld_data  = {4{16'(word * 16'h1357)}};
    end
    @(posedge core_clk);
    #0.5;
    ld_valid = 1'b0;
    ld_addr  = '0;
    ld_data  = '0;
  endtask

  // Pixels at the trilinear spacing, which is legal for either mode
  task automatic issue_pixels(input int count);
    for (int pixel = 0; pixel < count; pixel++) begin
      @(posedge core_clk);
      #0.5;
      in_valid     = 1'b1;
      in_s0        = 24'h3E0000;
      in_t0        = 24'h3D8000;
      in_q0        = 24'h3F0000;
      in_dsdx      = 24'h3A0000;
      in_dtdx      = 24'h390000;
      in_dqdx      = 24'h000000;
      in_index     = 6'(pixel);
      in_log_term  = 12'(pixel * 3);
      in_trilinear = pixel[0];
      in_blank     = (pixel % 5 == 4);
      @(posedge core_clk);
      #0.5;
      in_valid = 1'b0;
      repeat (TRILINEAR_SPACING - 2) @(posedge core_clk);
    end
  endtask

  task automatic reset_pipe();
    @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    checking   = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A reset from power-up, one while pixels are in flight, and one with the
  // pipe idle, each for its minimum length with the clock running.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    idle_inputs();
    core_rst_n = 1'b1;
    reset_pipe();
    load_window();
    issue_pixels(PIXELS);
    repeat (RUN_CYCLES) @(posedge core_clk);

    fork
      issue_pixels(PIXELS);
      begin
        repeat (20) @(posedge core_clk);
        #1.0;
        core_rst_n = 1'b0;
      end
    join_any
    disable fork;
    in_valid = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    issue_pixels(PIXELS);
    repeat (RUN_CYCLES) @(posedge core_clk);

    reset_pipe();
    load_window();
    issue_pixels(PIXELS);
    repeat (RUN_CYCLES) @(posedge core_clk);

    $display("XPROP traffic: %0d pixels out", pixels_out);
    if (sample_count == 0 || pixels_out == 0) begin
      $error("XPROP the workload did not run");
    end
    if (unknown_count != 0) begin
      $error("XPROP FAIL tmu_pipe: %0d samples of %0d with an unknown control output",
             unknown_count, sample_count);
    end else begin
      $display("XPROP PASS tmu_pipe: %0d samples, no unknown control output", sample_count);
    end
    $finish;
  end

endmodule
