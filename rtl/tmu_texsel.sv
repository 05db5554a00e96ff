// ============================================================================
// tmu_texsel.sv
// Texel select and expansion to ARGB 10:10:10:10
// ============================================================================

module tmu_texsel
  import tmu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            format,
  input  logic [3:0][63:0]                bank_data,
  input  logic                            in_valid,
  input  logic                            in_blank,
  input  logic                            in_row,
  input  logic                            in_level,
  input  logic                            in_trilinear,
  input  logic [7:0]                      in_position,
  input  logic [7:0]                      in_fx,
  input  logic [7:0]                      in_fy,
  input  logic [7:0]                      in_level_weight,
  output logic                            out_valid,
  output logic                            out_row,
  output logic                            out_level,
  output logic                            out_trilinear,
  output logic [7:0]                      out_fx,
  output logic [7:0]                      out_fy,
  output logic [7:0]                      out_level_weight,
  output logic [FILTER_TEXELS-1:0][39:0]  out_texel
);

  logic                           clk_texel;
  logic [1:0]                     x_low [1:0];
  logic [1:0]                     y_low [1:0];
  logic [FILTER_TEXELS-1:0][1:0]  texel_x;
  logic [FILTER_TEXELS-1:0][1:0]  texel_y;
  logic [FILTER_TEXELS-1:0][39:0] texel;

  // ==========================================================================
  // Expansion by repeating high bits
  // ==========================================================================

  function automatic logic [39:0] expand(input logic [15:0] raw, input logic argb4444);
    logic [39:0] result;
    if (argb4444) begin
      result = {raw[15:12], raw[15:12], raw[15:14],
                raw[11:8],  raw[11:8],  raw[11:10],
                raw[7:4],   raw[7:4],   raw[7:6],
                raw[3:0],   raw[3:0],   raw[3:2]};
    end else begin
      result = {10'h3FF,
                raw[15:11], raw[15:11],
                raw[10:5],  raw[10:7],
                raw[4:0],   raw[4:0]};
    end
    return result;
  endfunction

  // ==========================================================================
  // Texel select
  // ==========================================================================

  assign x_low[0] = in_position[1:0];
  assign x_low[1] = in_position[3:2];
  assign y_low[0] = in_position[5:4];
  assign y_low[1] = in_position[7:6];

  // Four texels in footprint order, or one row of two
  always_comb begin
    for (int index = 0; index < FILTER_TEXELS; index++) begin
      texel_x[index] = x_low[index % 2];
      if (FILTER_TEXELS == 4) begin
        texel_y[index] = y_low[index / 2];
      end else begin
        texel_y[index] = y_low[in_row];
      end
    end
  end

  // Word of bank {qy[0], qx[0]}, field {y[0], x[0]}
  always_comb begin
    for (int index = 0; index < FILTER_TEXELS; index++) begin
      texel[index] = expand(bank_data[{texel_y[index][1], texel_x[index][1]}][16 * {texel_y[index][0], texel_x[index][0]} +: 16], format);
      if (in_blank) begin
        texel[index] = 40'd0;
      end
    end
  end

  // ==========================================================================
  // Texel registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  tmu_clock_gate u_gate_texel (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(clk_texel));

  always_ff @(posedge clk_texel) begin
    out_texel        <= texel;
    out_row          <= in_row;
    out_level        <= in_level;
    out_trilinear    <= in_trilinear;
    out_fx           <= in_fx;
    out_fy           <= in_fy;
    out_level_weight <= in_level_weight;
  end

endmodule
