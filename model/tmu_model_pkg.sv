// ============================================================================
// tmu_model_pkg.sv
// Bit-exact reference model of the texture unit
// ============================================================================

package tmu_model_pkg;

  // ==========================================================================
  // Plane float arithmetic
  // ==========================================================================

  localparam logic [23:0] M_ZERO = 24'h000000;

  function automatic logic m_is_zero(input logic [23:0] a);
    return a[22:16] == 7'd0;
  endfunction

  // Exponent range check on a finished result
  function automatic logic [23:0] m_pack(input logic sign, input int exponent, input logic [15:0] frac);
    if (exponent < 1)
      return M_ZERO;
    if (exponent > 127)
      return {sign, 7'd127, 16'hFFFF};
    return {sign, exponent[6:0], frac};
  endfunction

  function automatic logic [23:0] m_i2f(input int unsigned n);
    int msb;
    logic [47:0] shifted;

    if (n == 0)
      return M_ZERO;

    msb = 0;
    for (int k = 0; k < 32; k++)
      if (n[k])
        msb = k;

    // Integers of 2^17 and above keep their top 17 bits
    if (msb <= 16)
      shifted = 48'(n) << (16 - msb);
    else
      shifted = 48'(n) >> (msb - 16);
    return {1'b0, 7'(63 + msb), shifted[15:0]};
  endfunction

  function automatic logic [23:0] m_fmul(input logic [23:0] a, input logic [23:0] b);
    logic [16:0] mant_a;
    logic [16:0] mant_b;
    logic [33:0] product;
    logic [15:0] frac;
    int exponent;

    if (m_is_zero(a) || m_is_zero(b))
      return M_ZERO;

    mant_a = {1'b1, a[15:0]};
    mant_b = {1'b1, b[15:0]};
    product = 34'(mant_a) * 34'(mant_b);

    if (product[33]) begin
      frac = product[32:17];
      exponent = int'(a[22:16]) + int'(b[22:16]) - 62;
    end else begin
      frac = product[31:16];
      exponent = int'(a[22:16]) + int'(b[22:16]) - 63;
    end

    return m_pack(a[23] ^ b[23], exponent, frac);
  endfunction

  function automatic logic [23:0] m_fadd(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] bigger;
    logic [23:0] smaller;
    logic [20:0] mant_bigger;
    logic [20:0] mant_smaller;
    logic [20:0] mant;
    int distance;
    int exponent;
    int zeros;

    // Zero operands, written back canonical
    if (m_is_zero(a))
      return m_is_zero(b) ? M_ZERO : b;
    if (m_is_zero(b))
      return a;

    // Order by magnitude
    if (b[22:0] > a[22:0]) begin
      bigger = b;
      smaller = a;
    end else begin
      bigger = a;
      smaller = b;
    end

    if (a[22:0] == b[22:0] && a[23] != b[23])
      return M_ZERO;

    // Align
    distance = int'(bigger[22:16]) - int'(smaller[22:16]);
    mant_bigger = 21'({1'b1, bigger[15:0]}) << 3;
    mant_smaller = 21'({1'b1, smaller[15:0]}) << 3;
    mant_smaller = (distance >= 20) ? 21'd0 : (mant_smaller >> distance);

    // Add or subtract
    if (bigger[23] == smaller[23]) begin
      mant = mant_bigger + mant_smaller;
      exponent = int'(bigger[22:16]);
      if (mant[20]) begin
        mant = mant >> 1;
        exponent = exponent + 1;
      end
    end else begin
      mant = mant_bigger - mant_smaller;
      zeros = 0;
      for (int k = 19; k >= 0; k--) begin
        if (mant[k])
          break;
        zeros++;
      end
      mant = mant << zeros;
      exponent = int'(bigger[22:16]) - zeros;
    end

    return m_pack(bigger[23], exponent, mant[18:3]);
  endfunction

  function automatic logic [23:0] m_fsub(input logic [23:0] a, input logic [23:0] b);
    if (m_is_zero(b))
      return m_fadd(a, M_ZERO);
    return m_fadd(a, {~b[23], b[22:0]});
  endfunction

  function automatic logic signed [11:0] m_flog2(input logic [23:0] a);
    int value;

    if (m_is_zero(a))
      return -12'sd2048;
    value = (int'(a[22:16]) - 63) * 16 + int'(a[15:12]);
    return 12'(value);
  endfunction

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  function automatic logic [11:0] m_recip_seed(input int index);
    return 12'((1048576 + 129 + 2 * index) / (258 + 4 * index));
  endfunction

  function automatic logic [23:0] m_recip(input logic [23:0] q);
    logic [16:0] mant;
    logic [11:0] seed;
    logic [28:0] error;
    logic [29:0] correction;
    logic [15:0] correction_high;
    logic [31:0] estimate;
    logic [15:0] frac;
    int exponent;

    if (m_is_zero(q))
      return 24'h7FFFFF;

    mant = {1'b1, q[15:0]};
    seed = m_recip_seed(int'(q[15:10]));

    // One Newton step
    error = 29'(mant) * 29'(seed);
    correction = 30'd1 << 29;
    correction = correction - 30'(error);
    correction_high = 16'(correction >> 14);
    estimate = 32'(seed) * 32'(correction_high);

    if (estimate >= 32'd1 << 26) begin
      frac = 16'd0;
      exponent = 126 - int'(q[22:16]);
    end else begin
      if (estimate < 32'd1 << 25)
        estimate = 32'd1 << 25;
      frac = estimate[24:9];
      exponent = 125 - int'(q[22:16]);
    end

    // Smallest magnitude keeps the level defined
    if (exponent < 1)
      return {q[23], 7'd1, 16'd0};
    return {q[23], exponent[6:0], frac};
  endfunction

  // ==========================================================================
  // Fixed point and lerp
  // ==========================================================================

  function automatic logic signed [23:0] m_tofix(input logic [23:0] a);
    longint magnitude;
    int shift;

    if (m_is_zero(a))
      return 24'sd0;

    shift = int'(a[22:16]) - 65;
    magnitude = longint'({1'b1, a[15:0]});
    if (shift >= 0)
      magnitude = (shift > 30) ? (longint'(1) << 40) : (magnitude << shift);
    else if (-shift > 16)
      magnitude = 0;
    else
      magnitude = magnitude >> (-shift);

    if (magnitude >= (longint'(1) << 23))
      magnitude = (longint'(1) << 23) - 1;
    return a[23] ? 24'(-magnitude) : 24'(magnitude);
  endfunction

  function automatic logic [9:0] m_lerp(input logic [9:0] a, input logic [9:0] b, input logic [7:0] w);
    int difference;
    int step;

    difference = int'(b) - int'(a);
    step = (difference * int'(w) + 128) >>> 8;
    return 10'(int'(a) + step);
  endfunction

  // ==========================================================================
  // Texture descriptor
  // ==========================================================================

  typedef struct packed {
    logic [28:0] base;
    logic [1:0]  format;
    logic [2:0]  log_width;
    logic [2:0]  log_height;
    logic [2:0]  levels;
    logic        clamp_u;
    logic        clamp_v;
  } m_desc_t;

  function automatic m_desc_t m_desc_from_beat(input logic [127:0] beat);
    m_desc_t d;

    d.base       = beat[31:3];
    d.format     = beat[33:32];
    d.log_width  = beat[36:34];
    d.log_height = beat[39:37];
    d.levels     = beat[42:40];
    d.clamp_u    = beat[43];
    d.clamp_v    = beat[44];
    return d;
  endfunction

  // Level geometry
  function automatic int m_level_log(input logic [2:0] log_side, input int level);
    int side_log;

    side_log = int'(log_side) - level;
    return (side_log < 0) ? 0 : side_log;
  endfunction

  function automatic int m_quads(input int side_log);
    return (side_log == 0) ? 1 : (1 << (side_log - 1));
  endfunction

  function automatic int m_quad_pairs(input int side_log);
    return (side_log <= 2) ? 1 : (1 << (side_log - 2));
  endfunction

  function automatic int m_level_bank_base(input m_desc_t d, input int level);
    int base;

    base = 0;
    for (int k = 0; k < level; k++)
      base += m_quad_pairs(m_level_log(d.log_width, k)) * m_quad_pairs(m_level_log(d.log_height, k));
    return base;
  endfunction

  function automatic logic m_desc_rejected(input m_desc_t d);
    int texels;
    int largest;

    if (d.format > 2'd1)
      return 1'b1;
    if (d.log_width == 3'd7 || d.log_height == 3'd7)
      return 1'b1;
    if (d.levels == 3'd0)
      return 1'b1;

    largest = (d.log_width > d.log_height) ? int'(d.log_width) : int'(d.log_height);
    if (int'(d.levels) > 1 + largest)
      return 1'b1;

    texels = 0;
    for (int level = 0; level < int'(d.levels); level++)
      texels += (1 << m_level_log(d.log_width, level)) * (1 << m_level_log(d.log_height, level));
    return texels > 4096;
  endfunction

  function automatic int m_chain_words(input m_desc_t d);
    int words;

    words = 0;
    for (int level = 0; level < int'(d.levels); level++)
      words += m_quads(m_level_log(d.log_width, level)) * m_quads(m_level_log(d.log_height, level));
    return words;
  endfunction

  // Bank and word address of a quad
  function automatic logic [9:0] m_quad_target(input m_desc_t d, input int level, input int quad_x, input int quad_y);
    int address;

    address = m_level_bank_base(d, level)
            + (quad_y >> 1) * m_quad_pairs(m_level_log(d.log_width, level))
            + (quad_x >> 1);
    return {quad_y[0], quad_x[0], address[7:0]};
  endfunction

  // Level and quad of a memory word
  function automatic void m_word_place(input m_desc_t d, input int w, output int level, output int quad_x, output int quad_y);
    int remaining;
    int width;
    int count;

    remaining = w;
    level = 0;
    quad_x = 0;
    quad_y = 0;
    for (int k = 0; k < int'(d.levels); k++) begin
      width = m_quads(m_level_log(d.log_width, k));
      count = width * m_quads(m_level_log(d.log_height, k));
      if (remaining < count) begin
        level = k;
        quad_x = remaining % width;
        quad_y = remaining / width;
        return;
      end
      remaining -= count;
    end
  endfunction

  function automatic logic [9:0] m_word_target(input m_desc_t d, input int w);
    int level;
    int quad_x;
    int quad_y;

    m_word_place(d, w, level, quad_x, quad_y);
    return m_quad_target(d, level, quad_x, quad_y);
  endfunction

  // ==========================================================================
  // Texture load bursts and errors
  // ==========================================================================

  localparam int M_ERROR_NONE  = 0;
  localparam int M_ERROR_BUS   = 1;
  localparam int M_ERROR_BURST = 2;

  // Beats of the burst that starts at word w, which ends at the next 2 KiB page
  function automatic int m_burst_words(input m_desc_t d, input int w);
    logic [28:0] address;
    int          page_room;
    int          remaining;

    address   = d.base + 29'(w);
    page_room = 256 - int'(address[7:0]);
    remaining = m_chain_words(d) - w;
    return (remaining < page_room) ? remaining : page_room;
  endfunction

  function automatic int m_burst_first_word(input m_desc_t d, input int burst);
    int w;

    w = 0;
    for (int k = 0; k < burst; k++)
      w += m_burst_words(d, w);
    return w;
  endfunction

  function automatic int m_burst_count(input m_desc_t d);
    int w;
    int bursts;

    w      = 0;
    bursts = 0;
    while (w < m_chain_words(d)) begin
      w += m_burst_words(d, w);
      bursts++;
    end
    return bursts;
  endfunction

  // Error that beat i of a burst of n beats carries, from its RRESP and RLAST.
  // A bad response wins over a misplaced RLAST on the same beat.
  function automatic int m_beat_error(input int index, input int beats, input logic [1:0] response,
                                      input logic last);
    if (response != 2'b00)
      return M_ERROR_BUS;
    if (last != (index == beats - 1))
      return M_ERROR_BURST;
    return M_ERROR_NONE;
  endfunction

  // ERROR_ADDRESS after the first error of a load on beat i of burst k
  function automatic logic [31:0] m_error_address(input m_desc_t d, input int burst, input int beat);
    logic [28:0] word_address;

    word_address = d.base + 29'(m_burst_first_word(d, burst) + beat);
    return {word_address, 3'b000};
  endfunction

  // ==========================================================================
  // Window state
  // ==========================================================================

  logic [63:0] m_window [4][256];

  function automatic void m_window_write(input logic [9:0] target, input logic [63:0] data);
    m_window[target[9:8]][target[7:0]] = data;
  endfunction

  // ==========================================================================
  // Span setup
  // ==========================================================================

  typedef struct packed {
    logic [23:0] s0, t0, q0, dsdx, dtdx, dqdx;
    logic signed [11:0] log_term;
  } m_span_t;

  function automatic int m_log_candidate(input logic [23:0] numerator, input logic [2:0] log_side);
    if (m_is_zero(numerator))
      return -2048;
    return int'(m_flog2(numerator)) + 16 * int'(log_side);
  endfunction

  function automatic m_span_t m_span_setup(input logic [23:0] coef [3][3], input int x, input int y, input int n, input m_desc_t d);
    m_span_t span;
    logic [23:0] x_float;
    logic [23:0] y_float;
    logic [23:0] middle_float;
    logic [23:0] start [3];
    logic [23:0] middle [3];
    logic [23:0] numerator_sx;
    logic [23:0] numerator_tx;
    logic [23:0] numerator_sy;
    logic [23:0] numerator_ty;
    int largest;

    x_float = m_i2f(x);
    y_float = m_i2f(y);
    middle_float = m_i2f((n - 1) >> 1);

    // Plane values at start and middle
    for (int c = 0; c < 3; c++) begin
      start[c] = m_fadd(m_fadd(m_fmul(coef[c][0], x_float), m_fmul(coef[c][1], y_float)), coef[c][2]);
      middle[c] = m_fadd(start[c], m_fmul(coef[c][0], middle_float));
    end

    // Derivative numerators
    numerator_sx = m_fsub(m_fmul(coef[0][0], start[2]), m_fmul(start[0], coef[2][0]));
    numerator_tx = m_fsub(m_fmul(coef[1][0], start[2]), m_fmul(start[1], coef[2][0]));
    numerator_sy = m_fsub(m_fmul(coef[0][1], middle[2]), m_fmul(middle[0], coef[2][1]));
    numerator_ty = m_fsub(m_fmul(coef[1][1], middle[2]), m_fmul(middle[1], coef[2][1]));

    // Span log term
    largest = m_log_candidate(numerator_sx, d.log_width);
    if (m_log_candidate(numerator_sy, d.log_width) > largest)
      largest = m_log_candidate(numerator_sy, d.log_width);
    if (m_log_candidate(numerator_tx, d.log_height) > largest)
      largest = m_log_candidate(numerator_tx, d.log_height);
    if (m_log_candidate(numerator_ty, d.log_height) > largest)
      largest = m_log_candidate(numerator_ty, d.log_height);

    span.s0       = start[0];
    span.t0       = start[1];
    span.q0       = start[2];
    span.dsdx     = coef[0][0];
    span.dtdx     = coef[1][0];
    span.dqdx     = coef[2][0];
    span.log_term = 12'(largest);
    return span;
  endfunction

  // ==========================================================================
  // Pixel
  // ==========================================================================

  function automatic logic [39:0] m_expand(input logic [15:0] texel, input logic [1:0] format);
    logic [9:0] alpha;
    logic [9:0] red;
    logic [9:0] green;
    logic [9:0] blue;

    if (format == 2'd0) begin
      alpha = 10'h3FF;
      red   = {texel[15:11], texel[15:11]};
      green = {texel[10:5], texel[10:7]};
      blue  = {texel[4:0], texel[4:0]};
    end else begin
      alpha = {texel[15:12], texel[15:12], texel[15:14]};
      red   = {texel[11:8], texel[11:8], texel[11:10]};
      green = {texel[7:4], texel[7:4], texel[7:6]};
      blue  = {texel[3:0], texel[3:0], texel[3:2]};
    end
    return {alpha, red, green, blue};
  endfunction

  function automatic logic [15:0] m_texel(input m_desc_t d, input int level, input int x, input int y);
    logic [9:0] target;
    logic [63:0] word;
    logic [1:0] field;

    target = m_quad_target(d, level, x >> 1, y >> 1);
    word = m_window[target[9:8]][target[7:0]];
    field = {y[0], x[0]};
    return word[16 * field +: 16];
  endfunction

  // Texel position and weight along one axis
  function automatic void m_axis(input logic signed [23:0] coordinate, input int side_log, input logic clamp,
                                 output int first, output int second, output logic [7:0] weight);
    longint position;
    int side;

    side = 1 << side_log;
    position = ((longint'(coordinate) << side_log) >>> 6) - 128;
    first = int'(position >>> 8);
    second = first + 1;
    weight = position[7:0];

    if (clamp) begin
      first = (first < 0) ? 0 : ((first > side - 1) ? side - 1 : first);
      second = (second < 0) ? 0 : ((second > side - 1) ? side - 1 : second);
    end else begin
      first = first & (side - 1);
      second = second & (side - 1);
    end
  endfunction

  function automatic logic [39:0] m_level_sample(input m_desc_t d, input int level,
                                                 input logic signed [23:0] u_fixed, input logic signed [23:0] v_fixed);
    int x0, x1, y0, y1;
    logic [7:0] weight_x;
    logic [7:0] weight_y;
    logic [39:0] c00, c10, c01, c11;
    logic [39:0] pixel;
    logic [9:0] top;
    logic [9:0] bottom;

    m_axis(u_fixed, m_level_log(d.log_width, level), d.clamp_u, x0, x1, weight_x);
    m_axis(v_fixed, m_level_log(d.log_height, level), d.clamp_v, y0, y1, weight_y);

    c00 = m_expand(m_texel(d, level, x0, y0), d.format);
    c10 = m_expand(m_texel(d, level, x1, y0), d.format);
    c01 = m_expand(m_texel(d, level, x0, y1), d.format);
    c11 = m_expand(m_texel(d, level, x1, y1), d.format);

    for (int channel = 0; channel < 4; channel++) begin
      top = m_lerp(c00[10 * channel +: 10], c10[10 * channel +: 10], weight_x);
      bottom = m_lerp(c01[10 * channel +: 10], c11[10 * channel +: 10], weight_x);
      pixel[10 * channel +: 10] = m_lerp(top, bottom, weight_y);
    end
    return pixel;
  endfunction

  function automatic logic [39:0] m_pixel(input m_span_t p, input int i, input logic trilinear, input logic blank, input m_desc_t d);
    logic [23:0] index_float;
    logic [23:0] s;
    logic [23:0] t;
    logic [23:0] q;
    logic [23:0] r;
    logic signed [23:0] u_fixed;
    logic signed [23:0] v_fixed;
    int lambda;
    int top_level;
    int level0;
    int level1;
    logic [7:0] level_weight;
    logic [39:0] near;
    logic [39:0] far;
    logic [39:0] pixel;

    if (blank)
      return 40'd0;

    // Plane step and projection
    index_float = m_i2f(i);
    s = m_fadd(p.s0, m_fmul(p.dsdx, index_float));
    t = m_fadd(p.t0, m_fmul(p.dtdx, index_float));
    q = m_fadd(p.q0, m_fmul(p.dqdx, index_float));
    r = m_recip(q);
    u_fixed = m_tofix(m_fmul(s, r));
    v_fixed = m_tofix(m_fmul(t, r));

    // Level of detail
    top_level = int'(d.levels) - 1;
    lambda = int'(p.log_term) + 2 * int'(m_flog2(r));
    if (lambda < 0)
      lambda = 0;
    if (lambda > 16 * top_level)
      lambda = 16 * top_level;

    if (!trilinear) begin
      level0 = (lambda + 8) >> 4;
      if (level0 > top_level)
        level0 = top_level;
      return m_level_sample(d, level0, u_fixed, v_fixed);
    end

    level0 = lambda >> 4;
    level1 = (level0 + 1 > top_level) ? top_level : level0 + 1;
    level_weight = 8'((lambda % 16) << 4);
    near = m_level_sample(d, level0, u_fixed, v_fixed);
    far = m_level_sample(d, level1, u_fixed, v_fixed);
    for (int channel = 0; channel < 4; channel++)
      pixel[10 * channel +: 10] = m_lerp(near[10 * channel +: 10], far[10 * channel +: 10], level_weight);
    return pixel;
  endfunction

  // ==========================================================================
  // Synthetic texture
  // ==========================================================================

  function automatic logic [15:0] m_texel_value(input int level, input int x, input int y, input int seed);
    logic [31:0] hash;

    hash = 32'(seed) * 32'h9E3779B1;
    hash = hash ^ (32'(level) * 32'h85EBCA77);
    hash = hash ^ (32'(x) * 32'hC2B2AE3D);
    hash = hash ^ (32'(y) * 32'h27D4EB2F);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 13);
    return hash[15:0];
  endfunction

  function automatic logic [63:0] m_texture_word(input m_desc_t d, input int w, input int seed);
    int level;
    int quad_x;
    int quad_y;
    logic [63:0] word;

    m_word_place(d, w, level, quad_x, quad_y);
    for (int field = 0; field < 4; field++)
      word[16 * field +: 16] = m_texel_value(level, 2 * quad_x + field % 2, 2 * quad_y + field / 2, seed);
    return word;
  endfunction

  // ==========================================================================
  // AHB-Lite ready around the fabric reset
  // ==========================================================================

  // Edge of fabric_clk, counted from the first after fabric_rst_n rises, at
  // which HREADYOUT is high again; one later when the release falls within
  // the synchronizer's setup window, and edge 1 in test mode.
  localparam int M_AHB_READY_EDGE      = 3;
  localparam int M_AHB_READY_EDGE_TEST = 1;

  // HREADYOUT with no transfer in its data phase, from the fabric reset port
  // and the number of fabric_clk edges since it rose.
  function automatic logic m_ahb_idle_ready(input logic hresetn, input int edges_since_release,
                                            input logic test_mode);
    if (!hresetn)
      return 1'b1;
    return edges_since_release >= (test_mode ? M_AHB_READY_EDGE_TEST : M_AHB_READY_EDGE);
  endfunction

  // ==========================================================================
  // Register read against a hardware load
  // ==========================================================================

  localparam int M_READ_OLD    = 0;
  localparam int M_READ_NEW    = 1;
  localparam int M_READ_EITHER = 2;

  // Value that a read of ERROR or ERROR_ADDRESS returns beside a load error,
  // judged from port times alone. The core samples the read after the two
  // flops of the request synchronizer and at least two fabric edges before
  // the transfer ends. Both registers load two core edges after the R
  // handshake of the failing beat, and a read sampled at that edge is old.
  function automatic int m_read_outcome(input realtime address_edge, input realtime end_edge,
                                        input realtime beat_edge, input realtime core_period,
                                        input realtime fabric_period);
    realtime sample_after;
    realtime sample_before;
    realtime load_edge;

    sample_after  = address_edge + 2.0 * core_period;
    sample_before = end_edge - 2.0 * fabric_period;
    load_edge     = beat_edge + 2.0 * core_period;
    if (sample_before <= load_edge)
      return M_READ_OLD;
    if (sample_after >= load_edge)
      return M_READ_NEW;
    return M_READ_EITHER;
  endfunction

endpackage
