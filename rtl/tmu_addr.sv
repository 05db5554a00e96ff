// ============================================================================
// tmu_addr.sv
// Footprint, wrap or clamp and bank addresses
// ============================================================================

module tmu_addr
  import tmu_pkg::*;
  import tmu_float_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [2:0]      log_width,
  input  logic [2:0]      log_height,
  input  logic            clamp_u,
  input  logic            clamp_v,
  input  logic            in_valid,
  input  logic [23:0]     in_u,
  input  logic [23:0]     in_v,
  input  logic [2:0]      in_level0,
  input  logic [2:0]      in_level1,
  input  logic [7:0]      in_level_weight,
  input  logic            in_trilinear,
  input  logic            in_blank,
  output logic            read_valid,
  output logic [3:0][1:0] read_bank,
  output logic [3:0][7:0] read_addr,
  output logic            tex_valid,
  output logic            tex_blank,
  output logic            tex_row,
  output logic            tex_level,
  output logic            tex_trilinear,
  output logic [7:0]      tex_position,
  output logic [7:0]      tex_fx,
  output logic [7:0]      tex_fy,
  output logic [7:0]      tex_level_weight
);

  // Beats per level: one footprint, or two rows of one at two texels a cycle
  localparam int                 BEATS_PER_LEVEL = 4 / FILTER_TEXELS;
  localparam int                 LEVEL_BIT       = (FILTER_TEXELS == 4) ? 0 : 1;
  localparam logic [1:0]         LAST_BILINEAR   = 2'(BEATS_PER_LEVEL - 1);
  localparam logic [1:0]         LAST_TRILINEAR  = 2'(2 * BEATS_PER_LEVEL - 1);
  localparam logic signed [30:0] HALF_TEXEL      = 31'sd8192;

  // Side fields from the footprint to the texel select
  localparam int SIDE_WIDTH = 36;

  logic                  valid_beat;
  logic [1:0]            beat;
  logic [1:0]            last_beat;
  logic                  clk_beat;
  logic signed [23:0]    u_beat;
  logic signed [23:0]    v_beat;
  logic [2:0]            level0_beat;
  logic [2:0]            level1_beat;
  logic [7:0]            weight_beat;
  logic                  trilinear_beat;
  logic                  blank_beat;

  logic                  level_select;
  logic                  row_select;
  logic [2:0]            level;
  logic [2:0]            level_width;
  logic [2:0]            level_height;
  logic signed [30:0]    scaled_u;
  logic signed [30:0]    scaled_v;
  logic signed [24:0]    position_u;
  logic signed [24:0]    position_v;
  logic signed [16:0]    next_u;
  logic signed [16:0]    next_v;

  logic                  valid_texel;
  logic                  clk_texel;
  logic signed [16:0]    x0_texel;
  logic signed [16:0]    x1_texel;
  logic signed [16:0]    y0_texel;
  logic signed [16:0]    y1_texel;
  logic [7:0]            fx_texel;
  logic [7:0]            fy_texel;
  logic [2:0]            width_texel;
  logic [2:0]            height_texel;
  logic [2:0]            row_shift_texel;
  logic [7:0]            base_texel;
  logic                  level_select_texel;
  logic                  row_texel;
  logic [7:0]            weight_texel;
  logic                  trilinear_texel;
  logic                  blank_texel;

  logic [5:0]            x_folded [1:0];
  logic [5:0]            y_folded [1:0];
  logic [7:0]            row_addr [1:0];
  logic [SIDE_WIDTH-1:0] side_texel;
  logic [SIDE_WIDTH-1:0] side_write;
  logic [SIDE_WIDTH-1:0] side_read;
  logic [SIDE_WIDTH-1:0] side_data;
  logic [2:0]            valid_delay;
  logic [2:0]            clk_delay;

  // ==========================================================================
  // Level geometry
  // ==========================================================================

  function automatic logic [2:0] level_log(input logic [2:0] log_side, input logic [2:0] level_index);
    return (log_side > level_index) ? log_side - level_index : 3'd0;
  endfunction

  function automatic logic [2:0] quad_pair_log(input logic [2:0] log_side);
    return (log_side > 3'd2) ? log_side - 3'd2 : 3'd0;
  endfunction

  // Word offset of a level in each bank, the words of every smaller level index
  function automatic logic [7:0] level_base(input logic [2:0] log_w, input logic [2:0] log_h,
                                            input logic [2:0] level_index);
    logic [8:0] base;
    logic [2:0] words_log;
    base = 9'd0;
    for (int lower = 0; lower < 7; lower++) begin
      words_log = quad_pair_log(level_log(log_w, 3'(lower))) + quad_pair_log(level_log(log_h, 3'(lower)));
      if (3'(lower) < level_index) begin
        base = base + (9'd1 << words_log);
      end
    end
    return base[7:0];
  endfunction

  // Wrap or clamp one texel coordinate into a level
  function automatic logic [5:0] fold(input logic signed [16:0] coord, input logic [2:0] log_side,
                                      input logic clamp);
    logic [5:0] mask;
    logic [5:0] result;
    mask = 6'((7'd1 << log_side) - 7'd1);
    if (!clamp) begin
      result = coord[5:0] & mask;
    end else if (coord < 17'sd0) begin
      result = 6'd0;
    end else if ((coord >>> log_side) != 17'sd0) begin
      result = mask;
    end else begin
      result = coord[5:0];
    end
    return result;
  endfunction

  // ==========================================================================
  // Beat register, held for the second level and the second row
  // ==========================================================================

  assign last_beat = trilinear_beat ? LAST_TRILINEAR : LAST_BILINEAR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_beat <= 1'b0;
      beat       <= 2'd0;
    end else if (in_valid) begin
      valid_beat <= 1'b1;
      beat       <= 2'd0;
    end else if (valid_beat && beat != last_beat) begin
      beat       <= beat + 2'd1;
    end else begin
      valid_beat <= 1'b0;
    end
  end

  tmu_clock_gate u_gate_beat (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(clk_beat));

  always_ff @(posedge clk_beat) begin
    u_beat         <= tofix(in_u);
    v_beat         <= tofix(in_v);
    level0_beat    <= in_level0;
    level1_beat    <= in_level1;
    weight_beat    <= in_level_weight;
    trilinear_beat <= in_trilinear;
    blank_beat     <= in_blank;
  end

  // ==========================================================================
  // Texel positions, X = ((U << lw) >> 6) - 128
  // ==========================================================================

  assign level_select = beat[LEVEL_BIT];
  assign row_select   = (FILTER_TEXELS == 2) && beat[0];
  assign level        = level_select ? level1_beat : level0_beat;
  assign level_width  = level_log(log_width, level);
  assign level_height = level_log(log_height, level);
  assign scaled_u     = 31'(u_beat) <<< level_width;
  assign scaled_v     = 31'(v_beat) <<< level_height;
  assign position_u   = 25'((scaled_u - HALF_TEXEL) >>> 6);
  assign position_v   = 25'((scaled_v - HALF_TEXEL) >>> 6);

  // x1 = x0 + 1 from its own adder, off the critical path
  assign next_u       = 17'((scaled_u + HALF_TEXEL) >>> 14);
  assign next_v       = 17'((scaled_v + HALF_TEXEL) >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_texel <= 1'b0;
    end else begin
      valid_texel <= valid_beat;
    end
  end

  tmu_clock_gate u_gate_texel (.clk(clk), .enable(valid_beat), .scan_en(scan_en), .gated_clk(clk_texel));

  always_ff @(posedge clk_texel) begin
    x0_texel           <= position_u[24:8];
    x1_texel           <= next_u;
    y0_texel           <= position_v[24:8];
    y1_texel           <= next_v;
    fx_texel           <= position_u[7:0];
    fy_texel           <= position_v[7:0];
    width_texel        <= level_width;
    height_texel       <= level_height;
    row_shift_texel    <= quad_pair_log(level_width);
    base_texel         <= level_base(log_width, log_height, level);
    level_select_texel <= level_select;
    row_texel          <= row_select;
    weight_texel       <= weight_beat;
    trilinear_texel    <= trilinear_beat;
    blank_texel        <= blank_beat;
  end

  // ==========================================================================
  // Wrap or clamp, quads and words
  // ==========================================================================

  assign x_folded[0] = fold(x0_texel, width_texel, clamp_u);
  assign x_folded[1] = fold(x1_texel, width_texel, clamp_u);
  assign y_folded[0] = fold(y0_texel, height_texel, clamp_v);
  assign y_folded[1] = fold(y1_texel, height_texel, clamp_v);

  // A level base is a multiple of the row length, so the column joins by OR
  assign row_addr[0] = base_texel + ({4'd0, y_folded[0][5:2]} << row_shift_texel);
  assign row_addr[1] = base_texel + ({4'd0, y_folded[1][5:2]} << row_shift_texel);

  // Texels in the order (x0, y0), (x1, y0), (x0, y1), (x1, y1)
  always_comb begin
    for (int texel = 0; texel < 4; texel++) begin
      read_bank[texel] = {y_folded[texel / 2][1], x_folded[texel % 2][1]};
      read_addr[texel] = row_addr[texel / 2] | {4'd0, x_folded[texel % 2][5:2]};
    end
  end

  assign read_valid = valid_texel && !blank_texel && !row_texel;

  // ==========================================================================
  // Side fields to the read data
  // ==========================================================================

  assign side_texel = {blank_texel, row_texel, level_select_texel, trilinear_texel,
                       y_folded[1][1:0], y_folded[0][1:0], x_folded[1][1:0], x_folded[0][1:0],
                       fx_texel, fy_texel, weight_texel};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= 3'd0;
    end else begin
      valid_delay <= {valid_delay[1:0], valid_texel};
    end
  end

  tmu_clock_gate u_gate_delay0 (.clk(clk), .enable(valid_texel),    .scan_en(scan_en), .gated_clk(clk_delay[0]));
  tmu_clock_gate u_gate_delay1 (.clk(clk), .enable(valid_delay[0]), .scan_en(scan_en), .gated_clk(clk_delay[1]));
  tmu_clock_gate u_gate_delay2 (.clk(clk), .enable(valid_delay[1]), .scan_en(scan_en), .gated_clk(clk_delay[2]));

  always_ff @(posedge clk_delay[0]) begin
    side_write <= side_texel;
  end

  always_ff @(posedge clk_delay[1]) begin
    side_read <= side_write;
  end

  always_ff @(posedge clk_delay[2]) begin
    side_data <= side_read;
  end

  assign tex_valid        = valid_delay[2];
  assign tex_blank        = side_data[35];
  assign tex_row          = side_data[34];
  assign tex_level        = side_data[33];
  assign tex_trilinear    = side_data[32];
  assign tex_position     = side_data[31:24];
  assign tex_fx           = side_data[23:16];
  assign tex_fy           = side_data[15:8];
  assign tex_level_weight = side_data[7:0];

endmodule
