// ============================================================================
// tmu_filter.sv
// Bilinear and level lerp
// ============================================================================

module tmu_filter
  import tmu_pkg::*;
  import tmu_float_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           in_valid,
  input  logic                           in_row,
  input  logic                           in_level,
  input  logic                           in_trilinear,
  input  logic [7:0]                     in_fx,
  input  logic [7:0]                     in_fy,
  input  logic [7:0]                     in_level_weight,
  input  logic [FILTER_TEXELS-1:0][39:0] in_texel,
  output logic                           out_valid,
  output logic [39:0]                    out_pixel
);

  // The row that completes a footprint
  localparam logic LAST_ROW = (FILTER_TEXELS == 2);

  // Cycles from a level-0 result to the pixel's turn at the output
  localparam int LEVEL_GAP = 4 / FILTER_TEXELS;

  logic                 valid_row;
  logic                 clk_row;
  logic [FILTER_TEXELS/2-1:0][39:0] row_pixel;
  logic                 row_last;
  logic                 level_row;
  logic                 trilinear_row;
  logic [7:0]           fy_row;
  logic [7:0]           weight_row;

  logic                 footprint_done;
  logic [39:0]          row_top;
  logic [39:0]          row_bottom;
  logic                 valid_level;
  logic                 clk_level;
  logic [39:0]          level_pixel;
  logic                 level_index;
  logic                 trilinear_level;
  logic [7:0]           weight_level;

  logic                 hold_level0;
  logic                 clk_hold;
  logic [39:0]          level0_pixel;
  logic [LEVEL_GAP-1:0] bilinear_due;
  logic                 emit_trilinear;
  logic                 emit;
  logic                 clk_out;

  // ==========================================================================
  // Lerp of four channels
  // ==========================================================================

  function automatic logic [39:0] lerp_pixel(input logic [39:0] a, input logic [39:0] b, input logic [7:0] w);
    logic [39:0] result;
    for (int channel = 0; channel < 4; channel++) begin
      result[10 * channel +: 10] = lerp(a[10 * channel +: 10], b[10 * channel +: 10], w);
    end
    return result;
  endfunction

  // ==========================================================================
  // Horizontal lerp, one or two rows a cycle
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_row <= 1'b0;
    end else begin
      valid_row <= in_valid;
    end
  end

  tmu_clock_gate u_gate_row (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(clk_row));

  always_ff @(posedge clk_row) begin
    for (int row = 0; row < FILTER_TEXELS / 2; row++) begin
      row_pixel[row] <= lerp_pixel(in_texel[2 * row], in_texel[2 * row + 1], in_fx);
    end
    row_last      <= in_row == LAST_ROW;
    level_row     <= in_level;
    trilinear_row <= in_trilinear;
    fy_row        <= in_fy;
    weight_row    <= in_level_weight;
  end

  // ==========================================================================
  // Vertical lerp
  // ==========================================================================

  generate
    if (FILTER_TEXELS == 4) begin : g_four
      assign row_top    = row_pixel[0];
      assign row_bottom = row_pixel[1];
    end else begin : g_two
      logic        clk_top;
      logic [39:0] top_pixel;

      // The upper row waits one cycle for the lower one
      tmu_clock_gate u_gate_top (.clk(clk), .enable(valid_row && !row_last), .scan_en(scan_en), .gated_clk(clk_top));

      always_ff @(posedge clk_top) begin
        top_pixel <= row_pixel[0];
      end

      assign row_top    = top_pixel;
      assign row_bottom = row_pixel[0];
    end
  endgenerate

  assign footprint_done = valid_row && row_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_level <= 1'b0;
    end else begin
      valid_level <= footprint_done;
    end
  end

  tmu_clock_gate u_gate_level (.clk(clk), .enable(footprint_done), .scan_en(scan_en), .gated_clk(clk_level));

  always_ff @(posedge clk_level) begin
    level_pixel     <= lerp_pixel(row_top, row_bottom, fy_row);
    level_index     <= level_row;
    trilinear_level <= trilinear_row;
    weight_level    <= weight_row;
  end

  // ==========================================================================
  // Level lerp and output
  // ==========================================================================

  assign hold_level0    = valid_level && !level_index;
  assign emit_trilinear = valid_level && level_index;
  assign emit           = emit_trilinear || bilinear_due[LEVEL_GAP-1];

  tmu_clock_gate u_gate_hold (.clk(clk), .enable(hold_level0), .scan_en(scan_en), .gated_clk(clk_hold));

  always_ff @(posedge clk_hold) begin
    level0_pixel <= level_pixel;
  end

  // A bilinear pixel waits for the slot its second level would have used
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bilinear_due <= '0;
      out_valid    <= 1'b0;
    end else begin
      bilinear_due <= LEVEL_GAP'({bilinear_due, hold_level0 && !trilinear_level});
      out_valid    <= emit;
    end
  end

  tmu_clock_gate u_gate_out (.clk(clk), .enable(emit), .scan_en(scan_en), .gated_clk(clk_out));

  always_ff @(posedge clk_out) begin
    out_pixel <= emit_trilinear ? lerp_pixel(level0_pixel, level_pixel, weight_level) : level0_pixel;
  end

endmodule
