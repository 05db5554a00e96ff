// ============================================================================
// tmu_pipe.sv
// Pixel pipe partition
// ============================================================================

module tmu_pipe
  import tmu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [23:0] in_s0,
  input  logic [23:0] in_t0,
  input  logic [23:0] in_q0,
  input  logic [23:0] in_dsdx,
  input  logic [23:0] in_dtdx,
  input  logic [23:0] in_dqdx,
  input  logic [5:0]  in_index,
  input  logic [11:0] in_log_term,
  input  logic        in_trilinear,
  input  logic        in_blank,
  input  logic        in_format,
  input  logic [2:0]  in_log_width,
  input  logic [2:0]  in_log_height,
  input  logic [2:0]  in_levels,
  input  logic        in_clamp_u,
  input  logic        in_clamp_v,
  input  logic        ld_valid,
  input  logic [9:0]  ld_addr,
  input  logic [63:0] ld_data,
  output logic        out_valid,
  output logic [39:0] out_pixel,
  // Chains are stitched in the layout flow, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // The assertions sample the reset in their disable condition
  /* verilator lint_off SYNCASYNCNET */
  logic                           rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                           clk_descriptor;
  logic                           format;
  logic [2:0]                     log_width;
  logic [2:0]                     log_height;
  logic [2:0]                     levels;
  logic                           clamp_u;
  logic                           clamp_v;

  logic                           coord_valid;
  logic [23:0]                    coord_u;
  logic [23:0]                    coord_v;
  logic [2:0]                     coord_level0;
  logic [2:0]                     coord_level1;
  logic [7:0]                     coord_level_weight;
  logic                           coord_trilinear;
  logic                           coord_blank;

  logic                           read_valid;
  logic [3:0][1:0]                read_bank;
  logic [3:0][7:0]                read_addr;
  logic [3:0][63:0]               bank_data;
  logic                           tex_valid;
  logic                           tex_blank;
  logic                           tex_row;
  logic                           tex_level;
  logic                           tex_trilinear;
  logic [7:0]                     tex_position;
  logic [7:0]                     tex_fx;
  logic [7:0]                     tex_fy;
  logic [7:0]                     tex_level_weight;

  logic                           texel_valid;
  logic                           texel_row;
  logic                           texel_level;
  logic                           texel_trilinear;
  logic [7:0]                     texel_fx;
  logic [7:0]                     texel_fy;
  logic [7:0]                     texel_level_weight;
  logic [FILTER_TEXELS-1:0][39:0] texel;

  logic [TRILINEAR_SPACING-1:0]   recent_valid;
  logic [TRILINEAR_SPACING-1:0]   recent_trilinear;
  logic                           spacing_error;

  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  tmu_reset_stage u_reset_stage (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .rst_stage_n (rst_n)
  );

  // ==========================================================================
  // Issue spacing check
  // ==========================================================================

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid     <= '0;
      recent_trilinear <= '0;
    end else begin
      recent_valid     <= TRILINEAR_SPACING'({recent_valid, in_valid});
      recent_trilinear <= TRILINEAR_SPACING'({recent_trilinear, in_trilinear});
    end
  end

  // recent_*[k - 1] holds the pixel issued k cycles ago
  always_comb begin
    spacing_error = 1'b0;
    for (int age = 1; age < TRILINEAR_SPACING; age++) begin
      if (recent_valid[age-1] && age < (recent_trilinear[age-1] ? TRILINEAR_SPACING : BILINEAR_SPACING)) begin
        spacing_error = in_valid;
      end
    end
  end

  assert property (@(posedge core_clk) disable iff (!rst_n) !spacing_error)
    else $error("tmu_pipe: pixel issued inside the spacing of the previous one");

  // ==========================================================================
  // Descriptor, constant while the pipe holds a pixel
  // ==========================================================================

  tmu_clock_gate u_gate_descriptor (.clk(core_clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(clk_descriptor));

  always_ff @(posedge clk_descriptor) begin
    format     <= in_format;
    log_width  <= in_log_width;
    log_height <= in_log_height;
    levels     <= in_levels;
    clamp_u    <= in_clamp_u;
    clamp_v    <= in_clamp_v;
  end

  // ==========================================================================
  // Coordinates and level
  // ==========================================================================

  tmu_coord u_coord (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .levels           (levels),
    .in_valid         (in_valid),
    .in_s0            (in_s0),
    .in_t0            (in_t0),
    .in_q0            (in_q0),
    .in_dsdx          (in_dsdx),
    .in_dtdx          (in_dtdx),
    .in_dqdx          (in_dqdx),
    .in_index         (in_index),
    .in_log_term      (in_log_term),
    .in_trilinear     (in_trilinear),
    .in_blank         (in_blank),
    .out_valid        (coord_valid),
    .out_u            (coord_u),
    .out_v            (coord_v),
    .out_level0       (coord_level0),
    .out_level1       (coord_level1),
    .out_level_weight (coord_level_weight),
    .out_trilinear    (coord_trilinear),
    .out_blank        (coord_blank)
  );

  // ==========================================================================
  // Footprint and bank addresses
  // ==========================================================================

  tmu_addr u_addr (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .log_width        (log_width),
    .log_height       (log_height),
    .clamp_u          (clamp_u),
    .clamp_v          (clamp_v),
    .in_valid         (coord_valid),
    .in_u             (coord_u),
    .in_v             (coord_v),
    .in_level0        (coord_level0),
    .in_level1        (coord_level1),
    .in_level_weight  (coord_level_weight),
    .in_trilinear     (coord_trilinear),
    .in_blank         (coord_blank),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_addr        (read_addr),
    .tex_valid        (tex_valid),
    .tex_blank        (tex_blank),
    .tex_row          (tex_row),
    .tex_level        (tex_level),
    .tex_trilinear    (tex_trilinear),
    .tex_position     (tex_position),
    .tex_fx           (tex_fx),
    .tex_fy           (tex_fy),
    .tex_level_weight (tex_level_weight)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  tmu_bank #(.BANK(2'd0)) u_bank0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .write_valid (ld_valid),
    .write_addr  (ld_addr),
    .write_data  (ld_data),
    .read_data   (bank_data[0])
  );

  tmu_bank #(.BANK(2'd1)) u_bank1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .write_valid (ld_valid),
    .write_addr  (ld_addr),
    .write_data  (ld_data),
    .read_data   (bank_data[1])
  );

  tmu_bank #(.BANK(2'd2)) u_bank2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .write_valid (ld_valid),
    .write_addr  (ld_addr),
    .write_data  (ld_data),
    .read_data   (bank_data[2])
  );

  tmu_bank #(.BANK(2'd3)) u_bank3 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .write_valid (ld_valid),
    .write_addr  (ld_addr),
    .write_data  (ld_data),
    .read_data   (bank_data[3])
  );

  // ==========================================================================
  // Texel select and filter
  // ==========================================================================

  tmu_texsel u_texsel (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .format           (format),
    .bank_data        (bank_data),
    .in_valid         (tex_valid),
    .in_blank         (tex_blank),
    .in_row           (tex_row),
    .in_level         (tex_level),
    .in_trilinear     (tex_trilinear),
    .in_position      (tex_position),
    .in_fx            (tex_fx),
    .in_fy            (tex_fy),
    .in_level_weight  (tex_level_weight),
    .out_valid        (texel_valid),
    .out_row          (texel_row),
    .out_level        (texel_level),
    .out_trilinear    (texel_trilinear),
    .out_fx           (texel_fx),
    .out_fy           (texel_fy),
    .out_level_weight (texel_level_weight),
    .out_texel        (texel)
  );

  tmu_filter u_filter (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (texel_valid),
    .in_row          (texel_row),
    .in_level        (texel_level),
    .in_trilinear    (texel_trilinear),
    .in_fx           (texel_fx),
    .in_fy           (texel_fy),
    .in_level_weight (texel_level_weight),
    .in_texel        (texel),
    .out_valid       (out_valid),
    .out_pixel       (out_pixel)
  );

endmodule
