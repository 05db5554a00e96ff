// ============================================================================
// tmu_pipe_tb.sv
// Self-checking testbench of one pixel pipe
// ============================================================================

module tmu_pipe_tb;

  import tmu_pkg::*;
  import tmu_model_pkg::*;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  real period_ns = 7.299;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  logic        in_valid = 1'b0;
  logic [23:0] in_s0 = '0;
  logic [23:0] in_t0 = '0;
  logic [23:0] in_q0 = '0;
  logic [23:0] in_dsdx = '0;
  logic [23:0] in_dtdx = '0;
  logic [23:0] in_dqdx = '0;
  logic [5:0]  in_index = '0;
  logic [11:0] in_log_term = '0;
  logic        in_trilinear = 1'b0;
  logic        in_blank = 1'b0;
  logic        in_format = 1'b0;
  logic [2:0]  in_log_width = '0;
  logic [2:0]  in_log_height = '0;
  logic [2:0]  in_levels = 3'd1;
  logic        in_clamp_u = 1'b0;
  logic        in_clamp_v = 1'b0;
  logic        ld_valid = 1'b0;
  logic [9:0]  ld_addr = '0;
  logic [63:0] ld_data = '0;
  logic        out_valid;
  logic [39:0] out_pixel;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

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

  // The clock stops low while clock_stopped is set
  logic clock_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (core_clk || !clock_stopped)
        core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  localparam int LATENCY_LIMIT = 22;
  localparam int ERROR_LIMIT   = 10;

  string test_name = "workload";
  int seed = 1;
  int watchdog_cycles = 400000;

  longint cycle = 0;
  logic checking = 1'b0;
  logic [39:0] next_expected;
  logic [39:0] expected_queue [$];
  longint issue_queue [$];
  int latency = -1;
  int pixels_checked = 0;
  int errors = 0;

  m_desc_t desc;
  int slot = 0;
  int next_slot = 0;

  task automatic finish_bench();
    if (latency >= 0)
      $display("FIGURE pipe_latency_cycles %0d", latency);
    $display("pixels checked %0d, errors %0d", pixels_checked, errors);
    if (errors == 0 && pixels_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic report_error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_bench();
  endtask

  always @(posedge core_clk) begin
    cycle++;

    if (checking && in_valid) begin
      expected_queue.push_back(next_expected);
      issue_queue.push_back(cycle);
    end

    if (checking && out_valid !== 1'b0) begin
      if (out_valid !== 1'b1)
        report_error("out_valid is unknown");
      else if (expected_queue.size() == 0)
        report_error("out_valid with no pixel in the pipe");
      else begin
        automatic logic [39:0] expected = expected_queue.pop_front();
        automatic int measured = int'(cycle - issue_queue.pop_front());

        if (out_pixel !== expected)
          report_error($sformatf("pixel %0d: got %h, expected %h", pixels_checked, out_pixel, expected));
        if (latency < 0)
          latency = measured;
        else if (measured != latency)
          report_error($sformatf("latency %0d, earlier %0d", measured, latency));
        if (measured > LATENCY_LIMIT)
          report_error($sformatf("latency %0d over %0d", measured, LATENCY_LIMIT));
        pixels_checked++;
      end
    end

    if (cycle > watchdog_cycles) begin
      $display("watchdog at cycle %0d", cycle);
      report_error("watchdog");
      finish_bench();
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // Fields that the pipe must ignore while in_valid is low
  task automatic scramble_inputs();
    in_s0 = 24'($urandom);
    in_t0 = 24'($urandom);
    in_q0 = 24'($urandom);
    in_dsdx = 24'($urandom);
    in_dtdx = 24'($urandom);
    in_dqdx = 24'($urandom);
    in_index = 6'($urandom);
    in_log_term = 12'($urandom);
    in_trilinear = 1'($urandom);
    in_blank = 1'($urandom);
    ld_addr = 10'($urandom);
    ld_data = {$urandom, $urandom};
  endtask

  task automatic next_cycle();
    @(negedge core_clk);
    slot++;
    in_valid = 1'b0;
    ld_valid = 1'b0;
    scramble_inputs();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      next_cycle();
  endtask

  task automatic send_pixel(input m_span_t span, input int index, input logic trilinear, input logic blank);
    while (slot + 1 < next_slot)
      next_cycle();
    next_cycle();

    in_valid = 1'b1;
    in_s0 = span.s0;
    in_t0 = span.t0;
    in_q0 = span.q0;
    in_dsdx = span.dsdx;
    in_dtdx = span.dtdx;
    in_dqdx = span.dqdx;
    in_index = 6'(index);
    in_log_term = span.log_term;
    in_trilinear = trilinear;
    in_blank = blank;
    next_expected = m_pixel(span, index, trilinear, blank, desc);
    next_slot = slot + (trilinear ? TRILINEAR_SPACING : BILINEAR_SPACING);
  endtask

  task automatic drain();
    int waited;

    waited = 0;
    while (expected_queue.size() != 0 && waited < 4 * LATENCY_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (expected_queue.size() != 0)
      report_error($sformatf("%0d pixels never left the pipe", expected_queue.size()));

    // Nothing may follow the last pixel
    idle(4);
  endtask

  // Descriptor changes only while the pipe is empty
  task automatic set_descriptor(input m_desc_t d);
    drain();
    desc = d;
    in_format = d.format[0];
    in_log_width = d.log_width;
    in_log_height = d.log_height;
    in_levels = d.levels;
    in_clamp_u = d.clamp_u;
    in_clamp_v = d.clamp_v;
  endtask

  task automatic write_bank(input logic [9:0] target, input logic [63:0] data);
    next_cycle();
    ld_valid = 1'b1;
    ld_addr = target;
    ld_data = data;
    m_window_write(target, data);
  endtask

  // Every word random, so that a wrong address never reads a matching value
  task automatic scrub_window();
    drain();
    for (int target = 0; target < 1024; target++)
      write_bank(10'(target), {$urandom, $urandom});
  endtask

  task automatic load_window(input m_desc_t d, input int texture_seed);
    set_descriptor(d);
    for (int w = 0; w < m_chain_words(d); w++)
      write_bank(m_word_target(d, w), m_texture_word(d, w, texture_seed));
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    in_valid = 1'b0;
    ld_valid = 1'b0;
    expected_queue.delete();
    issue_queue.delete();
    idle(cycles);
    core_rst_n = 1'b1;
    idle(4);
  endtask

  // No clock edge falls inside this reset, so only the asynchronous reset can drop the pixels in flight
  task automatic apply_reset_clock_stopped();
    @(negedge core_clk);
    #(period_ns / 4.0);
    clock_stopped = 1'b1;
    core_rst_n = 1'b0;
    in_valid = 1'b0;
    ld_valid = 1'b0;
    expected_queue.delete();
    issue_queue.delete();
    #(100.0 + period_ns);
    core_rst_n = 1'b1;
    #(period_ns);
    clock_stopped = 1'b0;
    idle(4);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  localparam logic [23:0] Q_HALF_RECIP = 24'h3FFFFF;   // recip gives exactly 0.5

  function automatic logic [23:0] random_float(input int exponent_low, input int exponent_high, input logic may_be_negative);
    logic sign;

    sign = may_be_negative ? 1'($urandom) : 1'b0;
    return {sign, 7'($urandom_range(exponent_high, exponent_low)), 16'($urandom)};
  endfunction

  // Float of value U / 8192, so that u = U / 16384 after recip of Q_HALF_RECIP
  function automatic logic [23:0] coordinate_float(input int position);
    logic [23:0] magnitude;

    if (position == 0)
      return 24'h000000;
    magnitude = m_i2f(position < 0 ? -position : position);
    return {position < 0, magnitude[22:16] - 7'd13, magnitude[15:0]};
  endfunction

  function automatic m_desc_t random_descriptor();
    m_desc_t d;

    do begin
      d.base = 29'($urandom);
      d.format = 2'($urandom_range(1, 0));
      d.log_width = 3'($urandom_range(6, 0));
      d.log_height = 3'($urandom_range(6, 0));
      d.levels = 3'($urandom_range(7, 1));
      d.clamp_u = 1'($urandom);
      d.clamp_v = 1'($urandom);
    end while (m_desc_rejected(d));
    return d;
  endfunction

  function automatic m_desc_t make_descriptor(input int log_width, input int log_height, input int levels);
    m_desc_t d;

    d = '0;
    d.log_width = 3'(log_width);
    d.log_height = 3'(log_height);
    d.levels = 3'(levels);
    return d;
  endfunction

  // Plane coefficients of one primitive, about one texel per 2^-scale pixels
  task automatic random_primitive(output logic [23:0] coef [3][3]);
    int scale;

    scale = $urandom_range(66, 55);
    for (int c = 0; c < 2; c++) begin
      coef[c][0] = random_float(scale - 2, scale, 1'b1);
      coef[c][1] = random_float(scale - 2, scale, 1'b1);
      coef[c][2] = random_float(60, 65, 1'b1);
    end
    coef[2][0] = ($urandom_range(3, 0) == 0) ? 24'h000000 : random_float(45, 57, 1'b1);
    coef[2][1] = random_float(45, 57, 1'b1);
    coef[2][2] = random_float(63, 65, 1'b0);
  endtask

  // Pixels of random spans at the full issue rate
  task automatic random_spans(input int spans, input int trilinear_percent);
    logic [23:0] coef [3][3];
    m_span_t span;
    int length;
    logic trilinear;

    for (int k = 0; k < spans; k++) begin
      if (k % 8 == 0)
        random_primitive(coef);
      length = $urandom_range(64, 1);
      span = m_span_setup(coef, $urandom_range(511, 0), $urandom_range(511, 0), length, desc);
      trilinear = ($urandom_range(99, 0) < trilinear_percent);
      for (int i = 0; i < length; i++)
        send_pixel(span, i, trilinear, 1'b0);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    m_desc_t d;

    scrub_window();
    for (int window = 0; window < 10; window++) begin
      d = random_descriptor();
      d.format = 2'(window % 2);
      load_window(d, window);
      random_spans(60, 50);
    end
  endtask

  // Footprints across the wrap and clamp seams of every level
  int seam_hits [2][2][7][2];  // axis, clamp, log2 side, low or high seam

  function automatic void count_seam(input int axis, input logic clamp, input int side_log, input int position);
    int first;

    first = position >>> 8;
    if (first == -1)
      seam_hits[axis][clamp][side_log][0]++;
    if (first == (1 << side_log) - 1)
      seam_hits[axis][clamp][side_log][1]++;
  endfunction

  task automatic run_seams();
    int shapes [13][3] = '{
      '{6, 6, 1}, '{6, 5, 7}, '{5, 6, 7}, '{5, 5, 6}, '{4, 4, 5}, '{3, 3, 4}, '{2, 2, 3},
      '{1, 1, 2}, '{0, 0, 1}, '{6, 0, 7}, '{0, 6, 7}, '{3, 6, 7}, '{6, 2, 7}
    };
    int offsets [6];
    m_desc_t d;
    m_span_t span;
    int width_log;
    int height_log;
    int x_position;
    int y_position;
    logic trilinear;

    scrub_window();
    for (int shape = 0; shape < 13; shape++) begin
      d = make_descriptor(shapes[shape][0], shapes[shape][1], shapes[shape][2]);
      load_window(d, shape);

      for (int clamp = 0; clamp < 4; clamp++) begin
        d.clamp_u = clamp[0];
        d.clamp_v = clamp[1];
        d.format = 2'(clamp % 2);
        set_descriptor(d);

        for (int level = 0; level < int'(d.levels); level++) begin
          width_log = m_level_log(d.log_width, level);
          height_log = m_level_log(d.log_height, level);

          for (int mode = 0; mode < 2; mode++) begin
            trilinear = mode[0];
            span.q0 = Q_HALF_RECIP;
            span.dsdx = 24'h000000;
            span.dtdx = 24'h000000;
            span.dqdx = 24'h000000;
            span.log_term = 12'(16 * level + 32 + ((trilinear && level < int'(d.levels) - 1) ? $urandom_range(15, 0) : 0));

            for (int u_case = 0; u_case < 6; u_case++) begin
              for (int v_case = 0; v_case < 6; v_case++) begin
                offsets = '{-129, -128, -1, 1, 128, 255};
                x_position = (u_case < 3) ? offsets[u_case] : ((1 << width_log) - 1) * 256 + offsets[u_case];
                y_position = (v_case < 3) ? offsets[v_case] : ((1 << height_log) - 1) * 256 + offsets[v_case];

                // Whole repeats either way under wrap
                if ($urandom_range(3, 0) == 0)
                  x_position += 256 * (1 << width_log) * ($urandom_range(1, 0) ? 1 : -2);

                count_seam(0, d.clamp_u, width_log, x_position);
                count_seam(1, d.clamp_v, height_log, y_position);
                span.s0 = coordinate_float((x_position + 128) << (6 - width_log));
                span.t0 = coordinate_float((y_position + 128) << (6 - height_log));
                send_pixel(span, $urandom_range(63, 0), trilinear, 1'b0);
              end
            end
          end
        end
      end
    end

    for (int axis = 0; axis < 2; axis++)
      for (int clamp = 0; clamp < 2; clamp++)
        for (int side_log = 0; side_log < 7; side_log++)
          for (int seam = 0; seam < 2; seam++)
            if (seam_hits[axis][clamp][side_log][seam] == 0)
              report_error($sformatf("seam not reached: axis %0d clamp %0d side %0d seam %0d",
                                     axis, clamp, 1 << side_log, seam));
  endtask

  // Float fields at their limits
  function automatic logic [23:0] extreme_float();
    int exponents [10] = '{0, 0, 1, 2, 62, 63, 64, 125, 126, 127};
    logic [15:0] frac;

    case ($urandom_range(3, 0))
      0:       frac = 16'h0000;
      1:       frac = 16'hFFFF;
      default: frac = 16'($urandom);
    endcase
    return {1'($urandom), 7'(exponents[$urandom_range(9, 0)]), frac};
  endfunction

  task automatic run_extremes();
    logic [23:0] q_cases [8] = '{
      24'h000000, 24'h80ABCD, 24'hBF0000, 24'h010000, 24'h810000, 24'h7F0000, 24'h7FFFFF, 24'hFFFFFF
    };
    logic [11:0] log_cases [6] = '{12'h800, 12'h7FF, 12'h000, 12'hFFF, 12'h060, 12'hF00};
    m_span_t span;
    logic [23:0] coef [3][3];
    m_desc_t d;

    scrub_window();
    for (int window = 0; window < 4; window++) begin
      d = random_descriptor();
      d.levels = 3'd1 + 3'((d.log_width > d.log_height) ? d.log_width : d.log_height);
      if (m_desc_rejected(d))
        d.levels = 3'd1;
      load_window(d, window);

      // q zero, negative and at the exponent limits
      for (int k = 0; k < 8; k++) begin
        for (int repeat_count = 0; repeat_count < 12; repeat_count++) begin
          span.s0 = random_float(55, 66, 1'b1);
          span.t0 = random_float(55, 66, 1'b1);
          span.q0 = q_cases[k];
          span.dsdx = random_float(50, 60, 1'b1);
          span.dtdx = random_float(50, 60, 1'b1);
          span.dqdx = (repeat_count < 6) ? 24'h000000 : random_float(1, 40, 1'b1);
          span.log_term = log_cases[repeat_count % 6];
          send_pixel(span, (repeat_count % 2) ? 63 : 0, 1'($urandom), 1'b0);
        end
      end

      // Every field at its limits
      for (int k = 0; k < 2000; k++) begin
        span.s0 = extreme_float();
        span.t0 = extreme_float();
        span.q0 = extreme_float();
        span.dsdx = extreme_float();
        span.dtdx = extreme_float();
        span.dqdx = extreme_float();
        span.log_term = ($urandom_range(1, 0) == 0) ? log_cases[$urandom_range(5, 0)] : 12'($urandom);
        send_pixel(span, ($urandom_range(1, 0) == 0) ? 63 * $urandom_range(1, 0) : $urandom_range(63, 0),
                   1'($urandom), 1'b0);
      end

      // Plane step cancelling its start exactly, or but for one bit
      for (int k = 0; k < 600; k++) begin
        int index;
        logic [23:0] step [3];
        logic [22:0] flip;

        index = $urandom_range(63, 1);
        span.dsdx = random_float(50, 66, 1'b1);
        span.dtdx = random_float(50, 66, 1'b1);
        span.dqdx = random_float(50, 66, 1'b1);
        step[0] = m_fmul(span.dsdx, m_i2f(index));
        step[1] = m_fmul(span.dtdx, m_i2f(index));
        step[2] = m_fmul(span.dqdx, m_i2f(index));
        flip = ($urandom_range(1, 0) == 0) ? 23'd0 : 23'(1) << $urandom_range(22, 0);
        span.s0 = {~step[0][23], step[0][22:0] ^ ((k % 3 == 0) ? flip : 23'd0)};
        span.t0 = {~step[1][23], step[1][22:0] ^ ((k % 3 == 1) ? flip : 23'd0)};
        span.q0 = {~step[2][23], step[2][22:0] ^ ((k % 3 == 2) ? flip : 23'd0)};
        span.log_term = 12'($urandom_range(100, 0));
        send_pixel(span, index, 1'($urandom), 1'b0);
      end

      // Spans of one and of 64 pixels
      for (int k = 0; k < 8; k++) begin
        random_primitive(coef);
        span = m_span_setup(coef, $urandom_range(4095, 0), $urandom_range(4095, 0), 1, d);
        send_pixel(span, 0, 1'($urandom), 1'b0);
        span = m_span_setup(coef, $urandom_range(4095, 0), $urandom_range(4095, 0), 64, d);
        send_pixel(span, 0, 1'($urandom), 1'b0);
        send_pixel(span, 63, 1'($urandom), 1'b0);
      end
    end
  endtask

  task automatic run_blank();
    m_span_t span;

    scrub_window();
    for (int window = 0; window < 3; window++) begin
      load_window(random_descriptor(), window);
      for (int k = 0; k < 1500; k++) begin
        span.s0 = random_float(55, 66, 1'b1);
        span.t0 = random_float(55, 66, 1'b1);
        span.q0 = random_float(60, 66, 1'b1);
        span.dsdx = random_float(50, 62, 1'b1);
        span.dtdx = random_float(50, 62, 1'b1);
        span.dqdx = random_float(40, 58, 1'b1);
        span.log_term = 12'($urandom_range(200, 0) - 100);
        send_pixel(span, $urandom_range(63, 0), 1'($urandom), ($urandom_range(2, 0) != 0));
      end
    end
  endtask

  // Trilinear and bilinear pixels at the minimum spacing in every order
  task automatic run_mode_change();
    logic [23:0] coef [3][3];
    m_span_t span;
    int pattern;
    logic trilinear;

    scrub_window();
    for (int window = 0; window < 3; window++) begin
      load_window(random_descriptor(), window);
      for (int k = 0; k < 200; k++) begin
        if (k % 4 == 0)
          random_primitive(coef);
        span = m_span_setup(coef, $urandom_range(511, 0), $urandom_range(511, 0), 64, desc);
        pattern = k % 4;
        for (int i = 0; i < 16; i++) begin
          case (pattern)
            0:       trilinear = i[0];
            1:       trilinear = i[1];
            2:       trilinear = (i % 3 == 0);
            default: trilinear = 1'($urandom);
          endcase
          send_pixel(span, $urandom_range(63, 0), trilinear, 1'($urandom_range(7, 0) == 0));
        end
      end
    end
  endtask

  // Short windows of every kind, loaded back to back
  task automatic run_descriptors();
    scrub_window();
    for (int window = 0; window < 60; window++) begin
      load_window(random_descriptor(), 100 + window);
      random_spans(3, 50);
    end
  endtask

  task automatic run_reset();
    int reset_cycles;

    reset_cycles = $rtoi(100.0 / period_ns) + 2;
    scrub_window();
    for (int window = 0; window < 6; window++) begin
      load_window(random_descriptor(), window);
      random_spans(6, 50);

      // Pixels in flight are lost and the window is kept
      idle($urandom_range(LATENCY_LIMIT, 0));
      apply_reset(reset_cycles);
      random_spans(6, 50);
    end

    // Test mode takes the reset straight from the port, with the clock running and stopped.
    // Bilinear pixels at the full rate fill every other stage, so two phases cover them all.
    test_mode = 1'b1;
    for (int window = 0; window < 6; window++) begin
      load_window(random_descriptor(), 20 + window);
      random_spans(3, 0);
      idle(window % 2);
      if (window < 2)
        apply_reset(reset_cycles);
      else
        apply_reset_clock_stopped();
      random_spans(3, 50);
    end
    test_mode = 1'b0;
  endtask

  task automatic run_random();
    for (int window = 0; window < 12; window++) begin
      if (window % 3 == 0)
        scrub_window();
      load_window(random_descriptor(), seed * 16 + window);
      for (int k = 0; k < 12; k++) begin
        random_spans(2, $urandom_range(100, 0));
        idle($urandom_range(3, 0));
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    desc = make_descriptor(0, 0, 1);

    // Reset of at least 100 ns
    idle($rtoi(100.0 / period_ns) + 2);
    core_rst_n = 1'b1;
    idle(4);
    checking = 1'b1;

    case (test_name)
      "workload":    run_workload();
      "seams":       run_seams();
      "extremes":    run_extremes();
      "blank":       run_blank();
      "mode_change": run_mode_change();
      "descriptors": run_descriptors();
      "reset":       run_reset();
      "random":      run_random();
      default:       report_error({"unknown test ", test_name});
    endcase

    drain();
    finish_bench();
  end

endmodule
