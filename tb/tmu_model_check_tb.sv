// ============================================================================
// tmu_model_check_tb.sv
// Hand-computed checks of the reference model
// ============================================================================

module tmu_model_check_tb;

  import tmu_model_pkg::*;

  int failures = 0;
  int checks = 0;

  task automatic expect_value(input string name, input logic [63:0] actual, input logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("MISMATCH %s: got %h, expected %h", name, actual, expected);
    end
  endtask

  // Plane float to real
  function automatic real to_real(input logic [23:0] a);
    real value;

    if (a[22:16] == 7'd0)
      return 0.0;
    value = 1.0 + real'(a[15:0]) / 65536.0;
    for (int k = 63; k < int'(a[22:16]); k++)
      value = value * 2.0;
    for (int k = int'(a[22:16]); k < 63; k++)
      value = value / 2.0;
    return a[23] ? -value : value;
  endfunction

  localparam logic [23:0] ONE       = 24'h3F0000;
  localparam logic [23:0] TWO       = 24'h400000;
  localparam logic [23:0] THREE     = 24'h408000;
  localparam logic [23:0] HALF      = 24'h3E0000;
  localparam logic [23:0] MINUS_ONE = 24'hBF0000;
  localparam logic [23:0] LARGEST   = 24'h7FFFFF;
  localparam logic [23:0] SMALLEST  = 24'h010000;

  // Seed rounding, Newton error and the two truncations stay under 2^-12
  localparam real RECIP_TOLERANCE = 2.44140625e-4;

  logic [23:0] coef [3][3];
  m_desc_t desc;
  m_span_t span;
  real worst_error;
  real error;

  initial begin

    // ------------------------------------------------------------------------
    // Integer to float
    // ------------------------------------------------------------------------

    expect_value("i2f 0", m_i2f(0), 24'h000000);
    expect_value("i2f 1", m_i2f(1), ONE);
    expect_value("i2f 2", m_i2f(2), TWO);
    expect_value("i2f 3", m_i2f(3), THREE);
    expect_value("i2f 65536", m_i2f(65536), 24'h4F0000);
    expect_value("i2f 131071", m_i2f(131071), 24'h4FFFFF);

    // ------------------------------------------------------------------------
    // Multiply
    // ------------------------------------------------------------------------

    expect_value("fmul 2 x 3", m_fmul(TWO, THREE), 24'h418000);
    expect_value("fmul 3 x 3", m_fmul(THREE, THREE), 24'h422000);
    expect_value("fmul -1 x 3", m_fmul(MINUS_ONE, THREE), 24'hC08000);
    expect_value("fmul 0 x 3", m_fmul(24'h000000, THREE), 24'h000000);
    expect_value("fmul loose zero", m_fmul(24'h80ABCD, ONE), 24'h000000);
    expect_value("fmul saturate", m_fmul(LARGEST, LARGEST), LARGEST);
    expect_value("fmul saturate negative", m_fmul(24'hFFFFFF, TWO), 24'hFFFFFF);
    expect_value("fmul underflow", m_fmul(SMALLEST, SMALLEST), 24'h000000);
    expect_value("fmul exponent 127", m_fmul(24'h7E0000, TWO), 24'h7F0000);

    // ------------------------------------------------------------------------
    // Add and subtract
    // ------------------------------------------------------------------------

    expect_value("fadd 1 + 1", m_fadd(ONE, ONE), TWO);
    expect_value("fadd 1 - 1", m_fadd(ONE, MINUS_ONE), 24'h000000);
    expect_value("fadd 1 - 0.5", m_fadd(ONE, 24'hBE0000), HALF);
    expect_value("fsub 3 - 1", m_fsub(THREE, ONE), TWO);
    expect_value("fsub 1 - 3", m_fsub(ONE, THREE), 24'hC00000);
    expect_value("fadd 0 + 3", m_fadd(24'h000000, THREE), THREE);
    expect_value("fadd 3 + 0", m_fadd(THREE, 24'h00FFFF), THREE);
    expect_value("fadd loose zeros", m_fadd(24'h801234, 24'h00FFFF), 24'h000000);
    expect_value("fsub 3 - 0", m_fsub(THREE, 24'h000000), THREE);
    expect_value("fadd saturate", m_fadd(LARGEST, LARGEST), LARGEST);
    expect_value("fadd underflow", m_fadd(24'h010001, 24'h810000), 24'h000000);
    expect_value("fadd far operand", m_fadd(24'h490000, 24'h2B0000), 24'h490000);
    expect_value("fadd near operand", m_fadd(24'h490000, 24'h3B0000), 24'h490004);

    // ------------------------------------------------------------------------
    // Log
    // ------------------------------------------------------------------------

    expect_value("flog2 1", 64'(m_flog2(ONE)), 64'(12'sd0));
    expect_value("flog2 2", 64'(m_flog2(TWO)), 64'(12'sd16));
    expect_value("flog2 0.5", $unsigned(m_flog2(HALF)), 12'hFF0);
    expect_value("flog2 3", 64'(m_flog2(THREE)), 64'(12'sd24));
    expect_value("flog2 -3", 64'(m_flog2(24'hC08000)), 64'(12'sd24));
    expect_value("flog2 0", $unsigned(m_flog2(24'h000000)), 12'h800);
    expect_value("flog2 largest", 64'(m_flog2(LARGEST)), 64'(12'sd1039));
    expect_value("flog2 smallest", $unsigned(m_flog2(SMALLEST)), 12'hC20);

    // ------------------------------------------------------------------------
    // Reciprocal
    // ------------------------------------------------------------------------

    expect_value("seed T[0]", m_recip_seed(0), 4064);
    expect_value("seed T[63]", m_recip_seed(63), 2056);
    expect_value("recip 1", m_recip(ONE), 24'h3EFFF8);
    expect_value("recip 2", m_recip(TWO), 24'h3DFFF8);
    expect_value("recip -1", m_recip(MINUS_ONE), 24'hBEFFF8);
    expect_value("recip 0", m_recip(24'h000000), LARGEST);
    expect_value("recip exponent 127", m_recip(24'h7F0000), SMALLEST);
    expect_value("recip negative exponent 127", m_recip(24'hFF0000), 24'h810000);
    expect_value("recip exponent 1", m_recip(SMALLEST), 24'h7CFFF8);

    error = to_real(m_recip(THREE)) * 3.0 - 1.0;
    error = (error < 0.0) ? -error : error;
    checks++;
    if (error > RECIP_TOLERANCE) begin
      failures++;
      $display("MISMATCH recip 3: %h, relative error %g", m_recip(THREE), error);
    end

    // Every fraction against real arithmetic
    worst_error = 0.0;
    for (int frac = 0; frac < 65536; frac++) begin
      error = to_real(m_recip({8'h3F, 16'(frac)})) * to_real({8'h3F, 16'(frac)}) - 1.0;
      error = (error < 0.0) ? -error : error;
      if (error > worst_error)
        worst_error = error;
    end
    checks++;
    if (worst_error > RECIP_TOLERANCE) begin
      failures++;
      $display("MISMATCH recip worst relative error %g", worst_error);
    end
    $display("recip worst relative error %g", worst_error);

    // ------------------------------------------------------------------------
    // Float to fixed
    // ------------------------------------------------------------------------

    expect_value("tofix 1", 64'(m_tofix(ONE)), 64'(24'd16384));
    expect_value("tofix -1", $unsigned(m_tofix(MINUS_ONE)), 24'hFFC000);
    expect_value("tofix 0.5", 64'(m_tofix(HALF)), 64'(24'd8192));
    expect_value("tofix 256", 64'(m_tofix(24'h470000)), 64'(24'd4194304));
    expect_value("tofix 512", 64'(m_tofix(24'h480000)), 64'(24'h7FFFFF));
    expect_value("tofix -512", $unsigned(m_tofix(24'hC80000)), 24'h800001);
    expect_value("tofix largest", 64'(m_tofix(LARGEST)), 64'(24'h7FFFFF));
    expect_value("tofix 2^-14", 64'(m_tofix(24'h310000)), 64'(24'd1));
    expect_value("tofix 1.5 x 2^-15", 64'(m_tofix(24'h308000)), 64'(24'd0));
    expect_value("tofix -1.75 x 2^-14", $unsigned(m_tofix(24'hB1C000)), 24'hFFFFFF);

    // ------------------------------------------------------------------------
    // Lerp
    // ------------------------------------------------------------------------

    expect_value("lerp up", m_lerp(10'd0, 10'd1023, 8'd255), 10'd1019);
    expect_value("lerp down", m_lerp(10'd1023, 10'd0, 8'd255), 10'd4);
    expect_value("lerp half", m_lerp(10'd100, 10'd200, 8'd128), 10'd150);
    expect_value("lerp zero weight", m_lerp(10'd700, 10'd3, 8'd0), 10'd700);

    // ------------------------------------------------------------------------
    // Descriptor check and memory order
    // ------------------------------------------------------------------------

    desc = m_desc_from_beat({83'd0, 2'b10, 3'd1, 3'd6, 3'd6, 2'd1, 29'h1234567, 3'd0});
    expect_value("desc fields", {desc.base, desc.format, desc.log_width, desc.log_height, desc.levels,
                                 desc.clamp_u, desc.clamp_v},
                 {29'h1234567, 2'd1, 3'd6, 3'd6, 3'd1, 1'b0, 1'b1});
    expect_value("desc 64x64x1", m_desc_rejected(desc), 1'b0);
    expect_value("words 64x64x1", m_chain_words(desc), 1024);
    expect_value("target first", m_word_target(desc, 0), 10'h000);
    expect_value("target second", m_word_target(desc, 1), 10'h100);
    expect_value("target last", m_word_target(desc, 1023), 10'h3FF);

    desc.levels = 3'd2;
    expect_value("desc 64x64x2", m_desc_rejected(desc), 1'b1);
    desc.log_height = 3'd5;
    desc.levels = 3'd7;
    expect_value("desc 64x32x7", m_desc_rejected(desc), 1'b0);
    expect_value("words 64x32x7", m_chain_words(desc), 512 + 128 + 32 + 8 + 2 + 1 + 1);
    expect_value("target level 1", m_word_target(desc, 512), 10'd128);
    expect_value("target level 6", m_word_target(desc, 683), 10'd172);
    desc.format = 2'd2;
    expect_value("desc format 2", m_desc_rejected(desc), 1'b1);
    desc.format = 2'd0;
    desc.log_width = 3'd7;
    expect_value("desc side 7", m_desc_rejected(desc), 1'b1);
    desc.log_width = 3'd2;
    desc.log_height = 3'd1;
    desc.levels = 3'd4;
    expect_value("desc too many levels", m_desc_rejected(desc), 1'b1);
    desc.levels = 3'd0;
    expect_value("desc no level", m_desc_rejected(desc), 1'b1);

    // ------------------------------------------------------------------------
    // Span setup and pixels
    // ------------------------------------------------------------------------

    // Two texels of ARGB4444, black and white, sampled halfway
    desc = '0;
    desc.format = 2'd1;
    desc.log_width = 3'd1;
    desc.levels = 3'd1;
    m_window_write(10'h000, 64'h0000_0000_FFFF_0000);

    for (int c = 0; c < 3; c++)
      for (int k = 0; k < 3; k++)
        coef[c][k] = 24'h000000;
    coef[0][2] = HALF;
    coef[2][2] = ONE;
    span = m_span_setup(coef, 3, 5, 4, desc);
    expect_value("span s0", span.s0, HALF);
    expect_value("span q0", span.q0, ONE);
    expect_value("span log term empty", $unsigned(span.log_term), 12'h800);

    // recip(1) is just below one, so u is just below one half
    expect_value("pixel halfway", m_pixel(span, 0, 1'b0, 1'b0, desc), {4{10'd508}});
    expect_value("pixel blank", m_pixel(span, 0, 1'b0, 1'b1, desc), 40'd0);

    // Plane s = x, with a 64-wide level 0
    coef[0][0] = ONE;
    coef[0][2] = 24'h000000;
    desc.log_width = 3'd6;
    desc.levels = 3'd7;
    span = m_span_setup(coef, 3, 5, 4, desc);
    expect_value("span s0 at x 3", span.s0, THREE);
    expect_value("span log term", 64'(span.log_term), 64'(12'sd96));

    // Red RGB565 everywhere at the top level
    desc.format = 2'd0;
    m_window_write(m_word_target(desc, m_chain_words(desc) - 1), {4{16'hF800}});
    expect_value("pixel red", m_pixel(span, 2, 1'b0, 1'b0, desc), {10'h3FF, 10'h3FF, 10'h000, 10'h000});

    $display("model checks %0d, failures %0d", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
