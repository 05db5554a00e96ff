// ============================================================================
// pegasus_tmu.sv
// Texture paint unit top level
// ============================================================================

module pegasus_tmu
  import tmu_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // Span input
  input  logic         span_valid,
  output logic         span_ready,
  input  logic [127:0] span_data,

  // Pixel output
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [159:0] pix_data,
  output logic [3:0]   pix_mask,
  output logic         pix_end,

  // AXI4 texture read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arcache,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AHB-Lite registers
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Scan
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Resets
  // The assertions sample the reset
  /* verilator lint_off SYNCASYNCNET */
  logic                    core_reset_n;
  logic                    north_reset_n;
  logic                    span_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                    fabric_reset_n;
  logic [LANES-1:0]        pipe_reset_n;

  // Span path
  logic                    hold;
  logic                    port_hold;
  logic                    beat_valid;
  logic                    beat_ready;
  logic [127:0]            beat_data;
  logic                    skid_empty;

  // Setup to stepper
  logic                    setup_valid;
  logic                    setup_ready;
  logic [23:0]             setup_s0;
  logic [23:0]             setup_t0;
  logic [23:0]             setup_q0;
  logic [23:0]             setup_dsdx;
  logic [23:0]             setup_dtdx;
  logic [23:0]             setup_dqdx;
  logic [11:0]             setup_log_term;
  logic [5:0]              setup_length;
  logic                    setup_trilinear;
  logic                    setup_blank;
  logic                    setup_busy;
  logic                    stepper_idle;

  // LOAD to reader
  logic                    load_start;
  logic [28:0]             load_base;
  logic [1:0]              load_format;
  logic [2:0]              load_log_width;
  logic [2:0]              load_log_height;
  logic [2:0]              load_levels;
  logic                    load_clamp_u;
  logic                    load_clamp_v;

  // Active descriptor and window
  logic [28:0]             tex_base;
  logic [1:0]              tex_format;
  logic [2:0]              tex_log_width;
  logic [2:0]              tex_log_height;
  logic [2:0]              tex_levels;
  logic                    tex_clamp_u;
  logic                    tex_clamp_v;
  logic                    window_valid;
  logic                    loading;

  // Events
  logic                    span_executed;
  logic                    load_executed;
  logic                    invalid_span;
  logic                    bad_beat;
  logic                    desc_rejected;
  logic                    bus_error;
  logic                    burst_error;
  logic [28:0]             failed_beat_address;
  logic [2:0]              pixel_increment;
  logic                    merge_busy;

  // Dispatch
  logic [LANES-1:0]        pipe_valid;
  logic [LANES-1:0][23:0]  pipe_s0;
  logic [LANES-1:0][23:0]  pipe_t0;
  logic [LANES-1:0][23:0]  pipe_q0;
  logic [LANES-1:0][23:0]  pipe_dsdx;
  logic [LANES-1:0][23:0]  pipe_dtdx;
  logic [LANES-1:0][23:0]  pipe_dqdx;
  logic [LANES-1:0][5:0]   pipe_index;
  logic [LANES-1:0][11:0]  pipe_log_term;
  logic [LANES-1:0]        pipe_trilinear;
  logic [LANES-1:0]        pipe_blank;
  logic [LANES-1:0]        pipe_format;
  logic [LANES-1:0][2:0]   pipe_log_width;
  logic [LANES-1:0][2:0]   pipe_log_height;
  logic [LANES-1:0][2:0]   pipe_levels;
  logic [LANES-1:0]        pipe_clamp_u;
  logic [LANES-1:0]        pipe_clamp_v;
  logic [LANES-1:0]        ld_valid;
  logic [LANES-1:0][9:0]   ld_addr;
  logic [LANES-1:0][63:0]  ld_data;
  logic [LANES-1:0]        return_valid;
  logic [LANES-1:0][39:0]  return_pixel;

  // Steps and credits
  logic                    step_valid;
  logic [LANES-1:0]        step_mask;
  logic                    step_end;
  logic [LANES-1:0]        credit_return;

  // Bridge
  logic                    bridge_request;
  logic [5:0]              bridge_address;
  logic                    bridge_write;
  logic [31:0]             bridge_write_data;
  logic                    bridge_acknowledge;
  logic [31:0]             bridge_read_data;
  logic                    bridge_error;
  logic                    core_active;

  // Chains 16 to 19 are stitched in the layout flow, so their inputs stay open.
  logic                    unused_scan;

  // ==========================================================================
  // Resets
  // ==========================================================================

  tmu_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  tmu_reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_reset_n)
  );

  // The released core reset reaches about 9,000 flops. One register stage
  // per spine region keeps each recovery path inside its region.
  tmu_reset_stage u_north_reset (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .rst_stage_n (north_reset_n)
  );

  tmu_reset_stage u_span_reset (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .rst_stage_n (span_reset_n)
  );

  tmu_reset_stage u_pipe0_reset (
    .clk         (core_clk),
    .rst_n       (span_reset_n),
    .test_mode   (test_mode),
    .rst_stage_n (pipe_reset_n[0])
  );

  tmu_reset_stage u_pipe1_reset (
    .clk         (core_clk),
    .rst_n       (span_reset_n),
    .test_mode   (test_mode),
    .rst_stage_n (pipe_reset_n[1])
  );

  tmu_reset_stage u_pipe2_reset (
    .clk         (core_clk),
    .rst_n       (span_reset_n),
    .test_mode   (test_mode),
    .rst_stage_n (pipe_reset_n[2])
  );

  tmu_reset_stage u_pipe3_reset (
    .clk         (core_clk),
    .rst_n       (span_reset_n),
    .test_mode   (test_mode),
    .rst_stage_n (pipe_reset_n[3])
  );

  // ==========================================================================
  // Fabric domain
  // ==========================================================================

  tmu_ahb_slave u_ahb_slave (
    .clk                (fabric_clk),
    .rst_n              (fabric_reset_n),
    .ahb_hresetn        (fabric_rst_n),
    .test_mode          (test_mode),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error),
    .core_active        (core_active)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  tmu_regs u_regs (
    .clk                 (core_clk),
    .rst_n               (north_reset_n),
    .bridge_request      (bridge_request),
    .bridge_address      (bridge_address),
    .bridge_write        (bridge_write),
    .bridge_write_data   (bridge_write_data),
    .bridge_acknowledge  (bridge_acknowledge),
    .bridge_read_data    (bridge_read_data),
    .bridge_error        (bridge_error),
    .core_active         (core_active),
    .hold                (hold),
    .port_hold           (port_hold),
    .window_valid        (window_valid),
    .loading             (loading),
    .busy                (setup_busy || !stepper_idle || merge_busy),
    .skid_empty          (skid_empty),
    .set_bus_error       (bus_error),
    .set_burst_error     (burst_error),
    .failed_beat_address (failed_beat_address),
    .set_desc_rejected   (desc_rejected),
    .set_invalid_span    (invalid_span),
    .set_bad_beat        (bad_beat),
    .tex_base            (tex_base),
    .tex_format          ({tex_clamp_v, tex_clamp_u, tex_levels, tex_log_height, tex_log_width, tex_format}),
    .pixel_increment     (pixel_increment),
    .span_executed       (span_executed),
    .load_executed       (load_executed)
  );

  // ==========================================================================
  // Span path
  // ==========================================================================

  tmu_span_in u_span_in (
    .clk        (core_clk),
    .rst_n      (span_reset_n),
    .hold       (port_hold),
    .span_valid (span_valid),
    .span_ready (span_ready),
    .span_data  (span_data),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .empty      (skid_empty)
  );

  tmu_span_setup u_span_setup (
    .clk             (core_clk),
    .rst_n           (span_reset_n),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .window_valid    (window_valid),
    .loading         (loading),
    .tex_log_width   (tex_log_width),
    .tex_log_height  (tex_log_height),
    .stepper_idle    (stepper_idle),
    .load_start      (load_start),
    .load_base       (load_base),
    .load_format     (load_format),
    .load_log_width  (load_log_width),
    .load_log_height (load_log_height),
    .load_levels     (load_levels),
    .load_clamp_u    (load_clamp_u),
    .load_clamp_v    (load_clamp_v),
    .span_valid      (setup_valid),
    .span_ready      (setup_ready),
    .span_s0         (setup_s0),
    .span_t0         (setup_t0),
    .span_q0         (setup_q0),
    .span_dsdx       (setup_dsdx),
    .span_dtdx       (setup_dtdx),
    .span_dqdx       (setup_dqdx),
    .span_log_term   (setup_log_term),
    .span_length     (setup_length),
    .span_trilinear  (setup_trilinear),
    .span_blank      (setup_blank),
    .span_executed   (span_executed),
    .load_executed   (load_executed),
    .invalid_span    (invalid_span),
    .bad_beat        (bad_beat),
    .busy            (setup_busy)
  );

  tmu_stepper u_stepper (
    .clk             (core_clk),
    .rst_n           (span_reset_n),
    .span_valid      (setup_valid),
    .span_ready      (setup_ready),
    .span_s0         (setup_s0),
    .span_t0         (setup_t0),
    .span_q0         (setup_q0),
    .span_dsdx       (setup_dsdx),
    .span_dtdx       (setup_dtdx),
    .span_dqdx       (setup_dqdx),
    .span_log_term   (setup_log_term),
    .span_length     (setup_length),
    .span_trilinear  (setup_trilinear),
    .span_blank      (setup_blank),
    .tex_format      (tex_format[0]),
    .tex_log_width   (tex_log_width),
    .tex_log_height  (tex_log_height),
    .tex_levels      (tex_levels),
    .tex_clamp_u     (tex_clamp_u),
    .tex_clamp_v     (tex_clamp_v),
    .credit_return   (credit_return),
    .pipe_valid      (pipe_valid),
    .pipe_s0         (pipe_s0),
    .pipe_t0         (pipe_t0),
    .pipe_q0         (pipe_q0),
    .pipe_dsdx       (pipe_dsdx),
    .pipe_dtdx       (pipe_dtdx),
    .pipe_dqdx       (pipe_dqdx),
    .pipe_index      (pipe_index),
    .pipe_log_term   (pipe_log_term),
    .pipe_trilinear  (pipe_trilinear),
    .pipe_blank      (pipe_blank),
    .pipe_format     (pipe_format),
    .pipe_log_width  (pipe_log_width),
    .pipe_log_height (pipe_log_height),
    .pipe_levels     (pipe_levels),
    .pipe_clamp_u    (pipe_clamp_u),
    .pipe_clamp_v    (pipe_clamp_v),
    .step_valid      (step_valid),
    .step_mask       (step_mask),
    .step_end        (step_end),
    .idle            (stepper_idle)
  );

  // ==========================================================================
  // Texture load
  // ==========================================================================

  tmu_axi_reader u_axi_reader (
    .clk                 (core_clk),
    .rst_n               (north_reset_n),
    .load_start          (load_start),
    .load_base           (load_base),
    .load_format         (load_format),
    .load_log_width      (load_log_width),
    .load_log_height     (load_log_height),
    .load_levels         (load_levels),
    .load_clamp_u        (load_clamp_u),
    .load_clamp_v        (load_clamp_v),
    .tex_base            (tex_base),
    .tex_format          (tex_format),
    .tex_log_width       (tex_log_width),
    .tex_log_height      (tex_log_height),
    .tex_levels          (tex_levels),
    .tex_clamp_u         (tex_clamp_u),
    .tex_clamp_v         (tex_clamp_v),
    .window_valid        (window_valid),
    .loading             (loading),
    .desc_rejected       (desc_rejected),
    .bus_error           (bus_error),
    .burst_error         (burst_error),
    .failed_beat_address (failed_beat_address),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_arlen           (axi_arlen),
    .axi_arsize          (axi_arsize),
    .axi_arburst         (axi_arburst),
    .axi_arprot          (axi_arprot),
    .axi_arcache         (axi_arcache),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .ld_valid            (ld_valid),
    .ld_addr             (ld_addr),
    .ld_data             (ld_data)
  );

  // ==========================================================================
  // Pipes
  // ==========================================================================

  tmu_pipe u_pipe0 (
    .core_clk      (core_clk),
    .core_rst_n    (pipe_reset_n[0]),
    .in_valid      (pipe_valid[0]),
    .in_s0         (pipe_s0[0]),
    .in_t0         (pipe_t0[0]),
    .in_q0         (pipe_q0[0]),
    .in_dsdx       (pipe_dsdx[0]),
    .in_dtdx       (pipe_dtdx[0]),
    .in_dqdx       (pipe_dqdx[0]),
    .in_index      (pipe_index[0]),
    .in_log_term   (pipe_log_term[0]),
    .in_trilinear  (pipe_trilinear[0]),
    .in_blank      (pipe_blank[0]),
    .in_format     (pipe_format[0]),
    .in_log_width  (pipe_log_width[0]),
    .in_log_height (pipe_log_height[0]),
    .in_levels     (pipe_levels[0]),
    .in_clamp_u    (pipe_clamp_u[0]),
    .in_clamp_v    (pipe_clamp_v[0]),
    .ld_valid      (ld_valid[0]),
    .ld_addr       (ld_addr[0]),
    .ld_data       (ld_data[0]),
    .out_valid     (return_valid[0]),
    .out_pixel     (return_pixel[0]),
    .scan_in       (scan_in[PIPE_SCAN_CHAINS*0 +: PIPE_SCAN_CHAINS]),
    .scan_out      (scan_out[PIPE_SCAN_CHAINS*0 +: PIPE_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  tmu_pipe u_pipe1 (
    .core_clk      (core_clk),
    .core_rst_n    (pipe_reset_n[1]),
    .in_valid      (pipe_valid[1]),
    .in_s0         (pipe_s0[1]),
    .in_t0         (pipe_t0[1]),
    .in_q0         (pipe_q0[1]),
    .in_dsdx       (pipe_dsdx[1]),
    .in_dtdx       (pipe_dtdx[1]),
    .in_dqdx       (pipe_dqdx[1]),
    .in_index      (pipe_index[1]),
    .in_log_term   (pipe_log_term[1]),
    .in_trilinear  (pipe_trilinear[1]),
    .in_blank      (pipe_blank[1]),
    .in_format     (pipe_format[1]),
    .in_log_width  (pipe_log_width[1]),
    .in_log_height (pipe_log_height[1]),
    .in_levels     (pipe_levels[1]),
    .in_clamp_u    (pipe_clamp_u[1]),
    .in_clamp_v    (pipe_clamp_v[1]),
    .ld_valid      (ld_valid[1]),
    .ld_addr       (ld_addr[1]),
    .ld_data       (ld_data[1]),
    .out_valid     (return_valid[1]),
    .out_pixel     (return_pixel[1]),
    .scan_in       (scan_in[PIPE_SCAN_CHAINS*1 +: PIPE_SCAN_CHAINS]),
    .scan_out      (scan_out[PIPE_SCAN_CHAINS*1 +: PIPE_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  tmu_pipe u_pipe2 (
    .core_clk      (core_clk),
    .core_rst_n    (pipe_reset_n[2]),
    .in_valid      (pipe_valid[2]),
    .in_s0         (pipe_s0[2]),
    .in_t0         (pipe_t0[2]),
    .in_q0         (pipe_q0[2]),
    .in_dsdx       (pipe_dsdx[2]),
    .in_dtdx       (pipe_dtdx[2]),
    .in_dqdx       (pipe_dqdx[2]),
    .in_index      (pipe_index[2]),
    .in_log_term   (pipe_log_term[2]),
    .in_trilinear  (pipe_trilinear[2]),
    .in_blank      (pipe_blank[2]),
    .in_format     (pipe_format[2]),
    .in_log_width  (pipe_log_width[2]),
    .in_log_height (pipe_log_height[2]),
    .in_levels     (pipe_levels[2]),
    .in_clamp_u    (pipe_clamp_u[2]),
    .in_clamp_v    (pipe_clamp_v[2]),
    .ld_valid      (ld_valid[2]),
    .ld_addr       (ld_addr[2]),
    .ld_data       (ld_data[2]),
    .out_valid     (return_valid[2]),
    .out_pixel     (return_pixel[2]),
    .scan_in       (scan_in[PIPE_SCAN_CHAINS*2 +: PIPE_SCAN_CHAINS]),
    .scan_out      (scan_out[PIPE_SCAN_CHAINS*2 +: PIPE_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  tmu_pipe u_pipe3 (
    .core_clk      (core_clk),
    .core_rst_n    (pipe_reset_n[3]),
    .in_valid      (pipe_valid[3]),
    .in_s0         (pipe_s0[3]),
    .in_t0         (pipe_t0[3]),
    .in_q0         (pipe_q0[3]),
    .in_dsdx       (pipe_dsdx[3]),
    .in_dtdx       (pipe_dtdx[3]),
    .in_dqdx       (pipe_dqdx[3]),
    .in_index      (pipe_index[3]),
    .in_log_term   (pipe_log_term[3]),
    .in_trilinear  (pipe_trilinear[3]),
    .in_blank      (pipe_blank[3]),
    .in_format     (pipe_format[3]),
    .in_log_width  (pipe_log_width[3]),
    .in_log_height (pipe_log_height[3]),
    .in_levels     (pipe_levels[3]),
    .in_clamp_u    (pipe_clamp_u[3]),
    .in_clamp_v    (pipe_clamp_v[3]),
    .ld_valid      (ld_valid[3]),
    .ld_addr       (ld_addr[3]),
    .ld_data       (ld_data[3]),
    .out_valid     (return_valid[3]),
    .out_pixel     (return_pixel[3]),
    .scan_in       (scan_in[PIPE_SCAN_CHAINS*3 +: PIPE_SCAN_CHAINS]),
    .scan_out      (scan_out[PIPE_SCAN_CHAINS*3 +: PIPE_SCAN_CHAINS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  assign scan_out[TOP_SCAN_CHAINS-1:LANES*PIPE_SCAN_CHAINS] = '0;
  assign unused_scan = ^scan_in[TOP_SCAN_CHAINS-1:LANES*PIPE_SCAN_CHAINS];

  // ==========================================================================
  // Merge
  // ==========================================================================

  tmu_merge u_merge (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .return_valid    (return_valid),
    .return_pixel    (return_pixel),
    .step_valid      (step_valid),
    .step_mask       (step_mask),
    .step_end        (step_end),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_mask        (pix_mask),
    .pix_end         (pix_end),
    .credit_return   (credit_return),
    .pixel_increment (pixel_increment),
    .busy            (merge_busy)
  );

endmodule
