// ============================================================================
// tmu_float_pkg.sv
// Plane float arithmetic shared by top and pipe
// ============================================================================

package tmu_float_pkg;

  // The truncating steps drop low product bits and unused fields by definition
  /* verilator lint_off UNUSEDSIGNAL */

  // ==========================================================================
  // Split steps of the add
  // ==========================================================================

  typedef struct packed {
    logic        zero;
    logic        sign;
    logic        subtract;
    logic [6:0]  exp;
    logic [19:0] mx;
    logic [19:0] my;
  } fadd_align_t;

  typedef struct packed {
    logic        zero;
    logic        sign;
    logic        subtract;
    logic [6:0]  exp;
    logic [20:0] m;
  } fadd_sum_t;

  // ==========================================================================
  // Integer to float
  // ==========================================================================

  function automatic logic [23:0] i2f(input logic [16:0] n);
    logic [4:0]  lead;
    logic [15:0] norm;
    logic [6:0]  exp;
    logic [23:0] result;
    lead = 5'd0;
    for (int position = 0; position < 17; position++) begin
      if (n[position]) begin
        lead = 5'(position);
      end
    end
    norm = 16'(n << (5'd16 - lead));
    exp = 7'd63 + 7'(lead);
    result = 24'd0;
    if (n != 17'd0) begin
      result = {1'b0, exp, norm};
    end
    return result;
  endfunction

  // ==========================================================================
  // Multiply
  // ==========================================================================

  // Normalize, truncate and range-check a mantissa product
  function automatic logic [23:0] fmul_pack(
    input logic        zero,
    input logic        sign,
    input logic [7:0]  exp_sum,
    input logic [33:0] product
  );
    logic signed [9:0] e;
    logic [15:0]       frac;
    logic [23:0]       result;
    if (product[33]) begin
      e = $signed({2'b00, exp_sum}) - 10'sd62;
      frac = product[32:17];
    end else begin
      e = $signed({2'b00, exp_sum}) - 10'sd63;
      frac = product[31:16];
    end
    if (zero || e < 10'sd1) begin
      result = 24'd0;
    end else if (e > 10'sd127) begin
      result = {sign, 7'h7F, 16'hFFFF};
    end else begin
      result = {sign, e[6:0], frac};
    end
    return result;
  endfunction

  function automatic logic [23:0] fmul(input logic [23:0] a, input logic [23:0] b);
    logic        zero;
    logic [7:0]  exp_sum;
    logic [16:0] ma;
    logic [16:0] mb;
    logic [33:0] product;
    zero = (a[22:16] == 7'd0) || (b[22:16] == 7'd0);
    exp_sum = {1'b0, a[22:16]} + {1'b0, b[22:16]};
    ma = {1'b1, a[15:0]};
    mb = {1'b1, b[15:0]};
    product = 34'(ma) * 34'(mb);
    return fmul_pack(zero, a[23] ^ b[23], exp_sum, product);
  endfunction

  // fmul(a, i2f(index)) with a 17x6 product, because i2f of a 6-bit index
  // leaves the low eleven bits of its mantissa zero
  function automatic logic [23:0] fmul_index(input logic [23:0] a, input logic [5:0] index);
    logic [2:0]  lead;
    logic [5:0]  norm;
    logic        zero;
    logic [7:0]  exp_sum;
    logic [22:0] short_product;
    lead = 3'd0;
    for (int position = 0; position < 6; position++) begin
      if (index[position]) begin
        lead = 3'(position);
      end
    end
    norm = index << (3'd5 - lead);
    zero = (a[22:16] == 7'd0) || (index == 6'd0);
    exp_sum = {1'b0, a[22:16]} + 8'd63 + {5'd0, lead};
    short_product = 23'({1'b1, a[15:0]}) * 23'(norm);
    return fmul_pack(zero, a[23], exp_sum, {short_product, 11'd0});
  endfunction

  // ==========================================================================
  // Add and subtract
  // ==========================================================================

  // Order by magnitude and align the smaller mantissa
  function automatic fadd_align_t fadd_align(input logic [23:0] a, input logic [23:0] b);
    fadd_align_t result;
    logic        a_zero;
    logic        b_zero;
    logic        swap;
    logic [23:0] x;
    logic [23:0] y;
    logic [6:0]  shift;
    logic [19:0] my_full;
    a_zero = a[22:16] == 7'd0;
    b_zero = b[22:16] == 7'd0;
    swap = b[22:0] > a[22:0];
    x = swap ? b : a;
    y = swap ? a : b;
    shift = x[22:16] - y[22:16];
    my_full = {1'b1, y[15:0], 3'd0};
    result.zero = (a_zero && b_zero) || ((a[22:0] == b[22:0]) && (a[23] != b[23]));
    result.sign = x[23];
    result.subtract = x[23] ^ y[23];
    result.exp = x[22:16];
    result.mx = {1'b1, x[15:0], 3'd0};
    result.my = (y[22:16] == 7'd0) ? 20'd0 : (my_full >> shift);
    return result;
  endfunction

  function automatic fadd_sum_t fadd_sum(input fadd_align_t aligned);
    fadd_sum_t result;
    result.zero = aligned.zero;
    result.sign = aligned.sign;
    result.subtract = aligned.subtract;
    result.exp = aligned.exp;
    if (aligned.subtract) begin
      result.m = {1'b0, aligned.mx} - {1'b0, aligned.my};
    end else begin
      result.m = {1'b0, aligned.mx} + {1'b0, aligned.my};
    end
    return result;
  endfunction

  function automatic logic [23:0] fadd_norm(input fadd_sum_t sum);
    logic [4:0]        zeros;
    logic [19:0]       shifted;
    logic signed [8:0] e;
    logic [15:0]       frac;
    logic [23:0]       result;
    zeros = 5'd0;
    for (int position = 0; position < 20; position++) begin
      if (sum.m[position]) begin
        zeros = 5'(19 - position);
      end
    end
    if (!sum.subtract && sum.m[20]) begin
      frac = sum.m[19:4];
      e = $signed({2'b00, sum.exp}) + 9'sd1;
    end else if (!sum.subtract) begin
      frac = sum.m[18:3];
      e = $signed({2'b00, sum.exp});
    end else begin
      shifted = sum.m[19:0] << zeros;
      frac = shifted[18:3];
      e = $signed({2'b00, sum.exp}) - $signed({4'd0, zeros});
    end
    if (sum.zero || e < 9'sd1) begin
      result = 24'd0;
    end else if (e > 9'sd127) begin
      result = {sum.sign, 7'h7F, 16'hFFFF};
    end else begin
      result = {sum.sign, e[6:0], frac};
    end
    return result;
  endfunction

  // One-cycle add in two paths, equal to the split steps above bit for bit
  function automatic logic [23:0] fadd(input logic [23:0] a, input logic [23:0] b);
    logic        a_zero;
    logic        b_zero;
    logic        zero;
    logic        subtract;
    logic [7:0]  a_minus_b;
    logic [7:0]  b_minus_a;
    logic        b_larger;
    logic        near;
    logic [19:0] ma;
    logic [19:0] mb;

    logic [23:0] x;
    logic [6:0]  shift;
    logic [19:0] my;
    logic [20:0] far_m;
    logic [15:0] far_frac;
    logic [8:0]  far_exp;

    logic [20:0] a_less_b;
    logic [20:0] b_less_a;
    logic [20:0] a_less_half_b;
    logic [20:0] b_less_half_a;
    logic [19:0] near_m;
    logic        near_sign;
    logic [4:0]  zeros;
    logic [19:0] shifted;
    logic [8:0]  near_exp;

    logic        sign;
    logic [8:0]  exp;
    logic [15:0] frac;
    logic [23:0] result;

    a_zero    = a[22:16] == 7'd0;
    b_zero    = b[22:16] == 7'd0;
    zero      = (a_zero && b_zero) || ((a[22:0] == b[22:0]) && (a[23] != b[23]));
    subtract  = a[23] ^ b[23];
    a_minus_b = {1'b0, a[22:16]} - {1'b0, b[22:16]};
    b_minus_a = {1'b0, b[22:16]} - {1'b0, a[22:16]};
    b_larger  = a_minus_b[7];
    near      = subtract && (a_minus_b == 8'd0 || a_minus_b == 8'd1 || b_minus_a == 8'd1);
    ma        = a_zero ? 20'd0 : {1'b1, a[15:0], 3'd0};
    mb        = b_zero ? 20'd0 : {1'b1, b[15:0], 3'd0};

    // Far path
    x        = b_larger ? b : a;
    shift    = b_larger ? b_minus_a[6:0] : a_minus_b[6:0];
    my       = (b_larger ? ma : mb) >> shift;
    far_m    = subtract ? {2'b01, x[15:0], 3'd0} - {1'b0, my} : {2'b01, x[15:0], 3'd0} + {1'b0, my};
    if (far_m[20]) begin
      far_frac = far_m[19:4];
      far_exp  = {2'b00, x[22:16]} + 9'd1;
    end else if (far_m[19]) begin
      far_frac = far_m[18:3];
      far_exp  = {2'b00, x[22:16]};
    end else begin
      far_frac = far_m[17:2];
      far_exp  = {2'b00, x[22:16]} - 9'd1;
    end

    // Near path
    a_less_b      = {1'b0, ma} - {1'b0, mb};
    b_less_a      = {1'b0, mb} - {1'b0, ma};
    a_less_half_b = {1'b0, ma} - {2'b00, mb[19:1]};
    b_less_half_a = {1'b0, mb} - {2'b00, ma[19:1]};
    if (a_minus_b == 8'd1) begin
      near_m    = a_less_half_b[19:0];
      near_sign = a[23];
    end else if (b_minus_a == 8'd1) begin
      near_m    = b_less_half_a[19:0];
      near_sign = b[23];
    end else if (a_less_b[20]) begin
      near_m    = b_less_a[19:0];
      near_sign = b[23];
    end else begin
      near_m    = a_less_b[19:0];
      near_sign = a[23];
    end
    zeros = 5'd0;
    for (int position = 0; position < 20; position++) begin
      if (near_m[position]) begin
        zeros = 5'(19 - position);
      end
    end
    shifted  = near_m << zeros;
    near_exp = {2'b00, (a_minus_b[7] ? b[22:16] : a[22:16])} - {4'd0, zeros};

    sign = near ? near_sign : x[23];
    exp  = near ? near_exp : far_exp;
    frac = near ? shifted[18:3] : far_frac;
    if (zero || $signed(exp) < 9'sd1) begin
      result = 24'd0;
    end else if ($signed(exp) > 9'sd127) begin
      result = {sign, 7'h7F, 16'hFFFF};
    end else begin
      result = {sign, exp[6:0], frac};
    end
    return result;
  endfunction

  function automatic logic [23:0] fsub(input logic [23:0] a, input logic [23:0] b);
    return fadd(a, {~b[23], b[22:0]});
  endfunction

  // ==========================================================================
  // Log approximation
  // ==========================================================================

  function automatic logic signed [11:0] flog2(input logic [23:0] a);
    logic [7:0]         whole;
    logic signed [11:0] result;
    whole = {1'b0, a[22:16]} - 8'd63;
    result = $signed({whole, a[15:12]});
    if (a[22:16] == 7'd0) begin
      result = -12'sd2048;
    end
    return result;
  endfunction

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  // Seed T[k], 1/m at the middle of interval k, scale 2^12
  function automatic logic [11:0] recip_seed(input logic [5:0] k);
    logic [11:0] seed;
    case (k)
      6'd0 : seed = 12'd4064;
      6'd1 : seed = 12'd4002;
      6'd2 : seed = 12'd3942;
      6'd3 : seed = 12'd3884;
      6'd4 : seed = 12'd3827;
      6'd5 : seed = 12'd3772;
      6'd6 : seed = 12'd3718;
      6'd7 : seed = 12'd3666;
      6'd8 : seed = 12'd3616;
      6'd9 : seed = 12'd3567;
      6'd10: seed = 12'd3519;
      6'd11: seed = 12'd3472;
      6'd12: seed = 12'd3427;
      6'd13: seed = 12'd3383;
      6'd14: seed = 12'd3339;
      6'd15: seed = 12'd3297;
      6'd16: seed = 12'd3256;
      6'd17: seed = 12'd3216;
      6'd18: seed = 12'd3178;
      6'd19: seed = 12'd3139;
      6'd20: seed = 12'd3102;
      6'd21: seed = 12'd3066;
      6'd22: seed = 12'd3031;
      6'd23: seed = 12'd2996;
      6'd24: seed = 12'd2962;
      6'd25: seed = 12'd2929;
      6'd26: seed = 12'd2897;
      6'd27: seed = 12'd2865;
      6'd28: seed = 12'd2834;
      6'd29: seed = 12'd2804;
      6'd30: seed = 12'd2774;
      6'd31: seed = 12'd2745;
      6'd32: seed = 12'd2717;
      6'd33: seed = 12'd2689;
      6'd34: seed = 12'd2661;
      6'd35: seed = 12'd2635;
      6'd36: seed = 12'd2608;
      6'd37: seed = 12'd2583;
      6'd38: seed = 12'd2558;
      6'd39: seed = 12'd2533;
      6'd40: seed = 12'd2509;
      6'd41: seed = 12'd2485;
      6'd42: seed = 12'd2461;
      6'd43: seed = 12'd2439;
      6'd44: seed = 12'd2416;
      6'd45: seed = 12'd2394;
      6'd46: seed = 12'd2372;
      6'd47: seed = 12'd2351;
      6'd48: seed = 12'd2330;
      6'd49: seed = 12'd2310;
      6'd50: seed = 12'd2289;
      6'd51: seed = 12'd2270;
      6'd52: seed = 12'd2250;
      6'd53: seed = 12'd2231;
      6'd54: seed = 12'd2212;
      6'd55: seed = 12'd2194;
      6'd56: seed = 12'd2175;
      6'd57: seed = 12'd2158;
      6'd58: seed = 12'd2140;
      6'd59: seed = 12'd2123;
      6'd60: seed = 12'd2106;
      6'd61: seed = 12'd2089;
      6'd62: seed = 12'd2072;
      6'd63: seed = 12'd2056;
      default: seed = 12'd0;
    endcase
    return seed;
  endfunction

  // Low 23 bits of e1 = m x y0. The seed keeps e1 within 2^21 of 2^28, so
  // these bits hold e1 - 2^28 as a signed number.
  function automatic logic [22:0] recip_error(input logic [16:0] m, input logic [11:0] seed);
    logic [28:0] e1;
    e1 = 29'(m) * 29'(seed);
    return e1[22:0];
  endfunction

  // y1 = y0 x d14, with d14 = (2^29 - e1) >> 14 = 2^14 + delta and delta
  // small. The product is taken modulo 2^27, where y1 lies.
  function automatic logic [26:0] recip_refine(input logic [11:0] seed, input logic [22:0] error);
    logic [9:0]  delta;
    logic [26:0] correction;
    delta = ~{error[22], error[22:14]} + {9'd0, error[13:0] == 14'd0};
    correction = 27'(seed) * {{17{delta[9]}}, delta};
    return {1'b0, seed, 14'd0} + correction;
  endfunction

  function automatic logic [23:0] recip_pack(input logic [23:0] q, input logic [26:0] y1);
    logic signed [8:0] e;
    logic [15:0]       frac;
    logic [23:0]       result;
    if (y1[26]) begin
      frac = 16'd0;
      e = 9'sd126 - $signed({2'b00, q[22:16]});
    end else begin
      frac = y1[25] ? y1[24:9] : 16'd0;
      e = 9'sd125 - $signed({2'b00, q[22:16]});
    end
    if (q[22:16] == 7'd0) begin
      result = 24'h7FFFFF;
    end else if (e < 9'sd1) begin
      result = {q[23], 7'd1, 16'd0};
    end else begin
      result = {q[23], e[6:0], frac};
    end
    return result;
  endfunction

  function automatic logic [23:0] recip(input logic [23:0] q);
    logic [11:0] seed;
    logic [22:0] error;
    seed = recip_seed(q[15:10]);
    error = recip_error({1'b1, q[15:0]}, seed);
    return recip_pack(q, recip_refine(seed, error));
  endfunction

  // ==========================================================================
  // Float to fixed
  // ==========================================================================

  function automatic logic signed [23:0] tofix(input logic [23:0] a);
    logic [16:0]        m;
    logic signed [7:0]  h;
    logic [7:0]         right;
    logic [22:0]        mag;
    logic signed [23:0] result;
    m = {1'b1, a[15:0]};
    h = $signed({1'b0, a[22:16]}) - 8'sd65;
    right = 8'(-h);
    if (h >= 8'sd7) begin
      mag = 23'h7FFFFF;
    end else if (h >= 8'sd0) begin
      mag = 23'(m) << h[2:0];
    end else if (right > 8'd16) begin
      mag = 23'd0;
    end else begin
      mag = 23'(m >> right[4:0]);
    end
    if (a[22:16] == 7'd0) begin
      mag = 23'd0;
    end
    result = a[23] ? -$signed({1'b0, mag}) : $signed({1'b0, mag});
    return result;
  endfunction

  // ==========================================================================
  // Lerp
  // ==========================================================================

  // a + (((b - a) x w + 128) >> 8), taken as (a x (256 - w) + b x w + 128) >> 8,
  // which is the same integer and keeps the subtraction out of the product
  function automatic logic [9:0] lerp(input logic [9:0] a, input logic [9:0] b, input logic [7:0] w);
    logic [8:0]  complement;
    logic [18:0] blend;
    complement = 9'd256 - {1'b0, w};
    blend = 19'(a) * 19'(complement) + 19'(b) * 19'(w) + 19'd128;
    return blend[17:8];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
