// ============================================================================
// pegasus_tmu_tb.sv
// Self-checking testbench of the texture unit top
// ============================================================================

module pegasus_tmu_tb;

  import tmu_pkg::*;
  import tmu_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] REG_CONTROL       = 8'h00;
  localparam logic [7:0] REG_STATUS        = 8'h04;
  localparam logic [7:0] REG_ERROR         = 8'h08;
  localparam logic [7:0] REG_TEX_BASE      = 8'h0C;
  localparam logic [7:0] REG_TEX_FORMAT    = 8'h10;
  localparam logic [7:0] REG_PIXEL_COUNT   = 8'h14;
  localparam logic [7:0] REG_SPAN_COUNT    = 8'h18;
  localparam logic [7:0] REG_LOAD_COUNT    = 8'h1C;
  localparam logic [7:0] REG_ERROR_ADDRESS = 8'h20;
  localparam logic [7:0] REG_UNMAPPED      = 8'h24;

  localparam int ERROR_BUS      = 0;
  localparam int ERROR_BURST    = 1;
  localparam int ERROR_REJECTED = 2;
  localparam int ERROR_INVALID  = 3;
  localparam int ERROR_BAD_BEAT = 4;

  localparam int FAULT_NONE   = 0;
  localparam int FAULT_SLVERR = 1;
  localparam int FAULT_SHORT  = 2;
  localparam int FAULT_LONG   = 3;

  localparam logic [8:0] NO_BEAT = 9'h1FF;

  localparam int RESPONSE_OKAY    = 0;
  localparam int RESPONSE_ERROR   = 1;
  localparam int RESPONSE_ABORTED = 2;

  localparam int PHASE_NONE      = 0;
  localparam int PHASE_BILINEAR  = 1;
  localparam int PHASE_TRILINEAR = 2;

  localparam realtime RESET_LENGTH = 100.0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;

  logic         span_valid;
  logic         span_ready;
  logic [127:0] span_data;

  logic         pix_valid;
  logic         pix_ready;
  logic [159:0] pix_data;
  logic [3:0]   pix_mask;
  logic         pix_end;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arcache;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [63:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic         scan_en;
  logic         test_mode;

  // AHB segment
  // On its own the slave drives HREADY. A segment shared with other slaves
  // takes HREADY from the slave of the open data phase, and after HRESETn,
  // with no data phase open, its default slave drives it high.
  logic segment_shared = 1'b0;
  logic segment_data_phase;

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      segment_data_phase <= 1'b0;
    else if (ahb_hready)
      segment_data_phase <= ahb_hsel;
  end

  assign ahb_hready = (segment_shared && !segment_data_phase) ? 1'b1 : ahb_hreadyout;

  pegasus_tmu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .span_valid    (span_valid),
    .span_ready    (span_ready),
    .span_data     (span_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_mask      (pix_mask),
    .pix_end       (pix_end),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arprot    (axi_arprot),
    .axi_arcache   (axi_arcache),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  real         core_period;
  real         fabric_period;
  int          failures;
  longint      core_cycle;
  int          beats_checked;
  int          bursts_checked;
  int          transfers_checked;

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0t: %s", $realtime, message);
    failures++;
  endfunction


  // ==========================================================================
  // Stimulus source
  // ==========================================================================

  // Random words come from the bench's own generator, so every simulator draws the same stimulus
  class stimulus_source;

    logic [31:0] random_state;

    function new(input int unsigned seed);
      random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
      if (random_state == 32'd0)
        random_state = 32'd1;
    endfunction

    function logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int random_below(input int limit);
      return int'(random_word() % 32'(limit));
    endfunction

    function int random_range(input int low, input int high);
      return low + random_below(high - low + 1);
    endfunction

    function logic chance(input int percent);
      return random_below(100) < percent;
    endfunction

    function logic [23:0] to_float(input real value);
      real magnitude;
      int  exponent;
      logic sign;

      if (value == 0.0)
        return 24'd0;
      sign      = value < 0.0;
      magnitude = sign ? -value : value;
      exponent  = 0;
      while (magnitude >= 2.0) begin
        magnitude = magnitude / 2.0;
        exponent++;
      end
      while (magnitude < 1.0) begin
        magnitude = magnitude * 2.0;
        exponent--;
      end
      return {sign, 7'(exponent + 63), 16'($rtoi((magnitude - 1.0) * 65536.0))};
    endfunction

    function logic [127:0] plane_beat(input int coord, input logic [23:0] a, input logic [23:0] b,
                                      input logic [23:0] c);
      logic [127:0] beat;

      beat           = {random_word(), random_word(), random_word(), random_word()};
      beat[127:126]  = BEAT_PLANE;
      beat[125:124]  = 2'(coord);
      beat[71:0]     = {a, b, c};
      return beat;
    endfunction

    // Bits 125:124 of a SPAN are ignored by the unit and carry the bench's phase tag
    function logic [127:0] span_beat(input int x, input int y, input int pixels, input logic trilinear,
                                               input int phase);
      logic [127:0] beat;

      beat          = {random_word(), random_word(), random_word(), random_word()};
      beat[127:126] = BEAT_SPAN;
      beat[125:124] = 2'(phase);
      beat[30:0]    = {trilinear, 6'(pixels - 1), 12'(y), 12'(x)};
      return beat;
    endfunction

    function logic [23:0] random_slope(input int low_log, input int high_log);
      logic [31:0] fraction;

      fraction = random_word();
      return {chance(50), 7'(63 + random_range(low_log, high_log)), fraction[15:0]};
    endfunction

    function void random_planes(output logic [23:0] coef [3][3]);
      coef[0][0] = random_slope(-9, -2);
      coef[0][1] = random_slope(-9, -2);
      coef[0][2] = to_float(real'(random_range(-2000, 2000)) / 1000.0);
      coef[1][0] = random_slope(-9, -2);
      coef[1][1] = random_slope(-9, -2);
      coef[1][2] = to_float(real'(random_range(-2000, 2000)) / 1000.0);
      coef[2][0] = random_slope(-14, -10);
      coef[2][1] = random_slope(-14, -10);
      coef[2][2] = to_float(real'(random_range(500, 2000)) / 1000.0);

      // Edge planes now and then: zero q, zero slopes, large values
      case (random_below(12))
        0: for (int k = 0; k < 3; k++) coef[2][k] = 24'd0;
        1: begin
          coef[0][0] = 24'd0;
          coef[1][0] = 24'd0;
        end
        2: coef[2][2] = {1'b1, coef[2][2][22:0]};
        3: coef[0][2] = {1'b0, 7'd100, coef[0][0][15:0]};
        default: ;
      endcase
    endfunction

  endclass

  stimulus_source source;

  function automatic logic [31:0] random_word();
    return source.random_word();
  endfunction

  function automatic int random_below(input int limit);
    return source.random_below(limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return source.random_range(low, high);
  endfunction

  function automatic logic chance(input int percent);
    return source.chance(percent);
  endfunction

  function automatic logic [23:0] to_float(input real value);
    return source.to_float(value);
  endfunction

  function automatic logic [127:0] plane_beat(input int coord, input logic [23:0] a, input logic [23:0] b,
                                              input logic [23:0] c);
    return source.plane_beat(coord, a, b, c);
  endfunction

  function automatic logic [127:0] span_beat(input int x, input int y, input int pixels, input logic trilinear,
                                             input int phase);
    return source.span_beat(x, y, pixels, trilinear, phase);
  endfunction

  function automatic void random_planes(output logic [23:0] coef [3][3]);
    source.random_planes(coef);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime core_rise_time;
  realtime fabric_rise_time;
  logic    core_clock_stopped;

  // Split each period into whole picoseconds so that the mean period is exact
  task automatic run_clock(input real period, input real phase, input bit is_core);
    longint period_ps;
    longint high_ps;

    period_ps = longint'(period * 1000.0);
    high_ps   = period_ps / 2;
    #(phase);
    forever begin
      if (is_core && core_clock_stopped)
        wait (!core_clock_stopped);
      if (is_core) begin
        core_rise_time = $realtime;
        core_clk       = 1'b1;
      end else begin
        fabric_rise_time = $realtime;
        fabric_clk       = 1'b1;
      end
      #(real'(high_ps) / 1000.0);
      if (is_core)
        core_clk = 1'b0;
      else
        fabric_clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  endtask

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Reset checks
  // ==========================================================================

  int   core_release_cycles;
  logic core_reset_acted;

  // Outputs stay quiet in reset and until the fourth core edge after its
  // release, where span_ready rises (interface section 6). A sample at edge n
  // shows the value after edge n-1.
  // From a random start a flop may only reset at the first clock edge, so judging begins after it.
  // Test mode bypasses the reset stages, so there only the reset itself is judged.
  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_release_cycles <= 0;
    else if (core_release_cycles < 5)
      core_release_cycles <= core_release_cycles + 1;
    if (!core_rst_n)
      core_reset_acted <= 1'b1;

    if (core_reset_acted && (!core_rst_n || (core_release_cycles < 4 && !test_mode))) begin
      if (span_ready)
        fail("span_ready high in core reset or before the fourth edge after it");
      if (axi_arvalid)
        fail("axi_arvalid high in core reset or before the fourth edge after it");
      if (axi_rready)
        fail("axi_rready high in core reset or before the fourth edge after it");
      if (pix_valid)
        fail("pix_valid high in core reset or before the fourth edge after it");
    end

    if (core_reset_acted && core_rst_n && core_release_cycles == 4 && !test_mode && !span_ready)
      fail("span_ready low after the fourth core edge after the reset");
  end

  // ==========================================================================
  // Fabric reset checks
  // ==========================================================================

  localparam int READY_EDGES_CHECKED = 8;

  logic fabric_reset_seen = 1'b0;
  int   fabric_edges;
  logic ahb_data_phase;
  int   read_phase_edge;

  always @(negedge fabric_rst_n)
    fabric_reset_seen = 1'b1;

  // HREADYOUT in fabric reset, on both edges so that no cycle goes unseen
  assert property (@(posedge fabric_clk) disable iff (!fabric_reset_seen) !fabric_rst_n |-> ahb_hreadyout)
    else fail("ahb_hreadyout low in fabric reset");
  assert property (@(negedge fabric_clk) disable iff (!fabric_reset_seen) !fabric_rst_n |-> ahb_hreadyout)
    else fail("ahb_hreadyout low in fabric reset");

  // HREADYOUT after the release while no transfer is in its data phase
  // A sample at an edge shows the value after the edge before, which
  // fabric_edges still counts. Releases are kept off fabric_clk edges, so the
  // synchronizer never sees one in its setup window and HREADYOUT must rise
  // at the model's edge exactly.
  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_edges    <= 0;
      ahb_data_phase  <= 1'b0;
      read_phase_edge <= -1;
    end else if (fabric_reset_seen && fabric_edges <= READY_EDGES_CHECKED) begin
      if (!ahb_data_phase && ahb_hreadyout !== m_ahb_idle_ready(fabric_rst_n, fabric_edges, test_mode))
        fail($sformatf("ahb_hreadyout %b after fabric edge %0d of the release, test_mode %b", ahb_hreadyout,
                       fabric_edges, test_mode));
      if (read_phase_edge < 0 && ahb_hsel && ahb_htrans[1] && !ahb_hwrite)
        read_phase_edge <= fabric_edges;
      if (ahb_hready)
        ahb_data_phase <= ahb_hsel && ahb_htrans[1];
      fabric_edges <= fabric_edges + 1;
    end
  end

  // ==========================================================================
  // Texture memory image
  // ==========================================================================

  logic [63:0] memory_image [logic [28:0]];

  function automatic logic [63:0] memory_word(input logic [28:0] address);
    if (memory_image.exists(address))
      return memory_image[address];
    return {3'b101, address, 3'b011, ~address};
  endfunction

  function automatic void store_texture(input m_desc_t desc, input int texture_seed);
    for (int w = 0; w < m_chain_words(desc); w++)
      memory_image[desc.base + 29'(w)] = m_texture_word(desc, w, texture_seed);
  endfunction

  // Level geometry of specification sections 5.3 and 5.4
  function automatic int level_log(input int side_log, input int level);
    return (side_log - level < 0) ? 0 : side_log - level;
  endfunction

  function automatic int level_quads(input int side_log, input int level);
    int side;

    side = 1 << level_log(side_log, level);
    return (side < 2) ? 1 : side / 2;
  endfunction

  function automatic int level_first_word(input m_desc_t desc, input int level);
    int words;

    words = 0;
    for (int k = 0; k < level; k++)
      words += level_quads(desc.log_width, k) * level_quads(desc.log_height, k);
    return words;
  endfunction

  // Texel distinct per level and position, for the memory order test
  function automatic logic [15:0] indexed_texel(input int level, input int x, input int y);
    return {3'(level), 6'(y), 6'(x), 1'b1};
  endfunction

  // Texture in the quad order of interface section 4.1, written without the model
  function automatic void store_indexed_texture(input m_desc_t desc);
    int first;
    int width;
    int height;
    int quads_wide;
    int quads_high;
    logic [63:0] word;
    int x;
    int y;

    for (int level = 0; level < int'(desc.levels); level++) begin
      first      = level_first_word(desc, level);
      width      = 1 << level_log(desc.log_width, level);
      height     = 1 << level_log(desc.log_height, level);
      quads_wide = level_quads(desc.log_width, level);
      quads_high = level_quads(desc.log_height, level);
      for (int quad_y = 0; quad_y < quads_high; quad_y++)
        for (int quad_x = 0; quad_x < quads_wide; quad_x++) begin
          for (int field = 0; field < 4; field++) begin
            x = 2 * quad_x + field % 2;
            y = 2 * quad_y + field / 2;
            if (x < width && y < height)
              word[16 * field +: 16] = indexed_texel(level, x, y);
            else
              word[16 * field +: 16] = 16'h0000;
          end
          memory_image[desc.base + 29'(first + quad_y * quads_wide + quad_x)] = word;
        end
    end
  endfunction

  // ==========================================================================
  // Beats and floats
  // ==========================================================================


  function automatic logic [23:0] power_float(input int exponent, input logic [15:0] fraction);
    return {1'b0, 7'(exponent + 63), fraction};
  endfunction



  function automatic logic [127:0] load_beat(input m_desc_t desc);
    logic [127:0] beat;

    beat          = {random_word(), random_word(), random_word(), random_word()};
    beat[127:126] = BEAT_LOAD;
    beat[44:0]    = {desc.clamp_v, desc.clamp_u, desc.levels, desc.log_height, desc.log_width, desc.format,
                     desc.base, 3'b000};
    return beat;
  endfunction

  function automatic m_desc_t make_desc(input logic [28:0] base, input int format, input int log_width,
                                        input int log_height, input int levels, input logic clamp_u,
                                        input logic clamp_v);
    m_desc_t desc;

    desc.base       = base;
    desc.format     = 2'(format);
    desc.log_width  = 3'(log_width);
    desc.log_height = 3'(log_height);
    desc.levels     = 3'(levels);
    desc.clamp_u    = clamp_u;
    desc.clamp_v    = clamp_v;
    return desc;
  endfunction

  // Valid descriptor of random shape, base away from 2 KiB alignment
  function automatic m_desc_t random_desc(input logic [28:0] base);
    m_desc_t desc;

    do begin
      desc = make_desc(base, random_below(2), random_below(7), random_below(7), 1, chance(50), chance(50));
      desc.levels = 3'(random_range(1, 1 + ((desc.log_width > desc.log_height) ? desc.log_width : desc.log_height)));
    end while (m_desc_rejected(desc));
    return desc;
  endfunction

  // ==========================================================================
  // Span driver
  // ==========================================================================

  logic [127:0] span_queue [$];
  int           span_gap_percent;
  int           span_gap;
  logic         hold_active;

  always @(posedge core_clk) begin
    logic taken;

    taken = span_valid && span_ready;
    if (taken) begin
      if (hold_active)
        fail("span beat accepted while CONTROL.hold is set");
      execute_beat(span_data);
      void'(span_queue.pop_front());
      if (span_gap_percent > 0 && chance(span_gap_percent))
        span_gap = random_range(1, 6);
    end

    // Valid holds its beat until taken
    if (taken || !span_valid) begin
      if (span_gap > 0) begin
        span_gap--;
        span_valid <= 1'b0;
      end else if (span_queue.size() > 0) begin
        span_valid <= 1'b1;
        span_data  <= span_queue[0];
      end else
        span_valid <= 1'b0;
    end
  end

  function automatic void send(input logic [127:0] beat);
    span_queue.push_back(beat);
  endfunction

  function automatic void send_planes(input logic [23:0] coef [3][3]);
    for (int c = 0; c < 3; c++)
      send(plane_beat(c, coef[c][0], coef[c][1], coef[c][2]));
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct packed {
    logic [159:0] data;
    logic [3:0]   mask;
    logic         last;
    logic [1:0]   phase;
  } pixel_beat_t;

  typedef struct packed {
    logic [31:0] address;
    logic [7:0]  length;
    logic [1:0]  fault;
    logic [8:0]  fault_beat;
    logic [8:0]  extra_beat;
  } burst_t;

  typedef struct packed {
    logic [1:0]         fault;
    logic [7:0]         fault_burst;
    logic [8:0]         fault_beat;
    logic [8:0]         extra_beat;
    logic signed [15:0] image;
  } load_plan_t;

  pixel_beat_t expected_pixels [$];
  burst_t      expected_bursts [$];
  load_plan_t  load_plans [$];

  logic [23:0] shadow [3][3];
  m_desc_t     active_desc;
  logic        window_valid;
  logic [4:0]  error_expected;
  logic [31:0] pixel_count_expected;
  logic [31:0] span_count_expected;
  logic [31:0] load_count_expected;
  logic [31:0] error_address_expected;
  logic [31:0] tex_base_expected;
  logic [31:0] tex_format_expected;
  logic [31:0] tex_base_seen [$];
  logic [31:0] control_expected;

  function automatic void scoreboard_reset();
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < 3; k++)
        shadow[c][k] = 24'd0;
    active_desc            = '0;
    window_valid           = 1'b0;
    error_expected         = 5'd0;
    pixel_count_expected   = 32'd0;
    span_count_expected    = 32'd0;
    load_count_expected    = 32'd0;
    error_address_expected = 32'd0;
    tex_base_expected      = 32'd0;
    tex_format_expected    = 32'd0;
    control_expected       = 32'd0;
    hold_active            = 1'b0;
    expected_pixels.delete();
    expected_bursts.delete();
    tex_base_seen.delete();
    tex_base_seen.push_back(32'd0);
  endfunction

  function automatic void execute_span(input logic [127:0] beat);
    m_span_t     setup;
    pixel_beat_t expected;
    int          x;
    int          y;
    int          pixels;
    logic        trilinear;
    int          index;

    x         = int'(beat[11:0]);
    y         = int'(beat[23:12]);
    pixels    = int'(beat[29:24]) + 1;
    trilinear = beat[30];
    span_count_expected++;
    if (!window_valid)
      error_expected[ERROR_INVALID] = 1'b1;

    setup = m_span_setup(shadow, x, y, pixels, active_desc);
    for (int step = 0; step < (pixels + 3) / 4; step++) begin
      expected       = '0;
      expected.phase = beat[125:124];
      expected.last  = (step == (pixels + 3) / 4 - 1);
      for (index = 4 * step; index < pixels && index < 4 * step + 4; index++) begin
        expected.mask[index % 4]            = 1'b1;
        expected.data[40 * (index % 4) +: 40] = m_pixel(setup, index, trilinear, !window_valid, active_desc);
      end
      expected_pixels.push_back(expected);
    end
  endfunction

  // Beats that the AXI slave returns for a burst, RLAST on the last of them
  function automatic int planned_beats(input burst_t burst);
    case (int'(burst.fault))
      FAULT_SHORT: return int'(burst.fault_beat) + 1;
      FAULT_LONG:  return int'(burst.length) + 3;
      default:     return int'(burst.length) + 1;
    endcase
  endfunction

  function automatic logic [1:0] planned_response(input burst_t burst, input int beat);
    if (burst.fault == 2'(FAULT_SLVERR) && beat == int'(burst.fault_beat))
      return 2'b10;
    if (burst.extra_beat != NO_BEAT && beat == int'(burst.extra_beat))
      return 2'b10;
    return 2'b00;
  endfunction

  function automatic void execute_load(input logic [127:0] beat);
    m_desc_t    desc;
    load_plan_t plan;
    burst_t     burst;
    int         words;
    int         word;
    int         beats;
    int         burst_index;
    int         kind;
    logic [28:0] address;

    desc = m_desc_from_beat(beat);
    if (load_plans.size() == 0) begin
      fail("LOAD accepted with no plan in the bench");
      plan = '0;
    end else
      plan = load_plans.pop_front();
    load_count_expected++;
    window_valid = 1'b0;

    if (m_desc_rejected(desc)) begin
      error_expected[ERROR_REJECTED] = 1'b1;
      return;
    end

    // Texture image: a seed of the model's texture, the indexed texture, or what memory holds
    if (plan.image > 0)
      store_texture(desc, int'(plan.image));
    else if (plan.image < 0)
      store_indexed_texture(desc);

    active_desc         = desc;
    tex_base_expected   = {desc.base, 3'b000};
    tex_format_expected = {19'd0, desc.clamp_v, desc.clamp_u, desc.levels, desc.log_height, desc.log_width,
                           desc.format};
    tex_base_seen.push_back(tex_base_expected);

    // Bursts of interface section 4.2
    words       = m_chain_words(desc);
    word        = 0;
    burst_index = 0;
    while (word < words) begin
      address = desc.base + 29'(word);
      beats   = 256 - int'(address[7:0]);
      if (words - word < beats)
        beats = words - word;
      burst.address    = {address, 3'b000};
      burst.length     = 8'(beats - 1);
      burst.fault      = (burst_index == int'(plan.fault_burst)) ? plan.fault : 2'(FAULT_NONE);
      burst.fault_beat = plan.fault_beat;
      burst.extra_beat = (burst_index == int'(plan.fault_burst)) ? plan.extra_beat : NO_BEAT;
      expected_bursts.push_back(burst);

      // First error of the load, which ends it
      for (int index = 0; index < planned_beats(burst); index++) begin
        kind = m_beat_error(index, beats, planned_response(burst, index), index == planned_beats(burst) - 1);
        if (kind != M_ERROR_NONE) begin
          error_expected[(kind == M_ERROR_BUS) ? ERROR_BUS : ERROR_BURST] = 1'b1;
          error_address_expected = m_error_address(desc, burst_index, index);
          return;
        end
      end
      word += beats;
      burst_index++;
    end

    for (int w = 0; w < words; w++)
      m_window_write(m_word_target(desc, w), memory_word(desc.base + 29'(w)));
    window_valid = 1'b1;
  endfunction

  function automatic void execute_beat(input logic [127:0] beat);
    case (beat[127:126])
      BEAT_PLANE: begin
        if (beat[125:124] == 2'd3)
          error_expected[ERROR_BAD_BEAT] = 1'b1;
        else begin
          shadow[beat[125:124]][0] = beat[71:48];
          shadow[beat[125:124]][1] = beat[47:24];
          shadow[beat[125:124]][2] = beat[23:0];
        end
      end
      BEAT_SPAN: execute_span(beat);
      BEAT_LOAD: execute_load(beat);
      default:   error_expected[ERROR_BAD_BEAT] = 1'b1;
    endcase
  endfunction

  // Core reset clears the unit, so the bench forgets what it expected
  always @(negedge core_rst_n)
    scoreboard_reset();

  // ==========================================================================
  // Pixel sink
  // ==========================================================================

  int          pix_ready_percent;
  logic        pix_held;
  logic [164:0] pix_held_value;
  longint      phase_first [3];
  longint      phase_last [3];
  longint      phase_pixels [3];

  always @(posedge core_clk) begin
    pixel_beat_t expected;

    // Valid holds its beat until taken
    if (core_rst_n && pix_held) begin
      if (!pix_valid)
        fail("pix_valid dropped before pix_ready");
      else if ({pix_data, pix_mask, pix_end} !== pix_held_value)
        fail("pixel beat changed before pix_ready");
    end
    pix_held       <= core_rst_n && pix_valid && !pix_ready;
    pix_held_value <= {pix_data, pix_mask, pix_end};

    if (core_rst_n && pix_valid && pix_ready) begin
      if (expected_pixels.size() == 0)
        fail($sformatf("pixel beat with none expected: mask %b data %h", pix_mask, pix_data));
      else begin
        expected = expected_pixels.pop_front();
        beats_checked++;
        if (pix_mask !== expected.mask || pix_end !== expected.last || pix_data !== expected.data)
          fail($sformatf("pixel beat: mask %b end %b data %h, expected mask %b end %b data %h", pix_mask, pix_end,
                         pix_data, expected.mask, expected.last, expected.data));
        for (int lane = 0; lane < 4; lane++)
          pixel_count_expected += 32'(expected.mask[lane]);
        if (phase_first[expected.phase] < 0)
          phase_first[expected.phase] = core_cycle;
        phase_last[expected.phase] = core_cycle;
        phase_pixels[expected.phase] += $countones(expected.mask);
      end
    end

    pix_ready <= (pix_ready_percent >= 100) || chance(pix_ready_percent);
  end

  // ==========================================================================
  // AXI read slave
  // ==========================================================================

  int          arready_percent;
  int          rvalid_percent;
  logic        burst_active;
  burst_t      burst;
  int          burst_beat;
  int          burst_total;
  int          burst_delay;
  int          burst_delay_limit;
  int          beats_taken;
  int          bursts_ended;
  logic        ar_held;
  logic [39:0] ar_held_value;
  logic        error_beat_armed;
  realtime     error_beat_time;

  task automatic present_beat();
    logic last;

    axi_rvalid <= 1'b1;
    axi_rdata  <= memory_word(burst.address[31:3] + 29'(burst_beat));
    axi_rresp  <= planned_response(burst, burst_beat);
    last        = (burst_beat == burst_total - 1);
    axi_rlast  <= last;
  endtask

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      axi_arready  <= 1'b0;
      axi_rvalid   <= 1'b0;
      axi_rlast    <= 1'b0;
      axi_rresp    <= 2'b00;
      burst_active  = 1'b0;
      ar_held      <= 1'b0;
    end else begin

      // Address held until taken
      if (ar_held && (!axi_arvalid || {axi_araddr, axi_arlen} !== ar_held_value))
        fail("AR request changed before axi_arready");
      ar_held       <= axi_arvalid && !axi_arready;
      ar_held_value <= {axi_araddr, axi_arlen};

      // Data beat taken
      if (axi_rvalid && axi_rready) begin
        beats_taken++;
        if (error_beat_armed
            && m_beat_error(burst_beat, int'(burst.length) + 1, axi_rresp, axi_rlast) != M_ERROR_NONE) begin
          error_beat_armed = 1'b0;
          error_beat_time  = $realtime;
        end
        axi_rvalid <= 1'b0;
        if (axi_rlast !== (burst_beat == burst_total - 1))
          fail("bench AXI slave lost its beat count");
        burst_beat++;
        if (burst_beat == burst_total)
          burst_active = 1'b0;
        if (axi_rlast)
          bursts_ended++;
      end

      // Request taken
      if (axi_arvalid && axi_arready) begin
        if (burst_active)
          fail("second AXI burst requested before RLAST of the first");
        if (axi_arsize !== 3'd3 || axi_arburst !== 2'd1 || axi_arprot !== 3'd0 || axi_arcache !== 4'd0)
          fail($sformatf("AR attributes size %0d burst %0d prot %0d cache %0d", axi_arsize, axi_arburst,
                         axi_arprot, axi_arcache));
        if (axi_araddr[2:0] !== 3'd0 || int'(axi_araddr[10:3]) + int'(axi_arlen) > 255)
          fail($sformatf("AR burst at %h length %0d crosses a 2 KiB boundary", axi_araddr, axi_arlen));
        if (expected_bursts.size() == 0) begin
          fail($sformatf("unexpected AR burst at %h length %0d", axi_araddr, axi_arlen));
          burst            = '0;
          burst.extra_beat = NO_BEAT;
        end else begin
          burst = expected_bursts.pop_front();
          bursts_checked++;
          if (axi_araddr !== burst.address || axi_arlen !== burst.length)
            fail($sformatf("AR burst at %h length %0d, expected %h length %0d", axi_araddr, axi_arlen,
                           burst.address, burst.length));
        end
        burst.address = axi_araddr;
        burst.length  = axi_arlen;
        burst_active  = 1'b1;
        burst_beat    = 0;
        burst_delay   = random_below(burst_delay_limit);
        burst_total   = planned_beats(burst);
      end

      // Next data beat
      if (burst_active && !(axi_rvalid && !axi_rready)) begin
        if (burst_delay > 0)
          burst_delay--;
        else if (chance(rvalid_percent))
          present_beat();
      end

      axi_arready <= chance(arready_percent);
    end
  end

  // ==========================================================================
  // Span port against the stop rule
  // ==========================================================================

  // The ERROR bit of a bus or burst error loads two core edges after the R
  // handshake of its beat, as the model's read outcome takes it.
  localparam int      ERROR_LOAD_EDGES = 2;
  localparam realtime NEVER            = 1.0e12;

  realtime accept_times [$];
  logic    stop_active;
  logic    stop_watch;
  realtime stop_hold_until;
  logic    error_ready_seen;
  logic    error_ready_sample;

  // With stop_watch set, span_ready is low from edge 1 of the error on, at
  // least until a releasing write starts at stop_hold_until
  always @(posedge core_clk) begin
    realtime first_low;

    if (core_rst_n && span_valid && span_ready)
      accept_times.push_back($realtime);
    if (core_rst_n && stop_active && span_ready)
      fail("span_ready high while the span port must be held");

    if (core_rst_n && !error_beat_armed) begin
      first_low = error_beat_time + real'(ERROR_LOAD_EDGES + 2) * core_period;
      if (!error_ready_seen && $realtime > first_low - core_period / 2.0) begin
        error_ready_seen   = 1'b1;
        error_ready_sample = span_ready;
      end
      if (stop_watch && span_ready && $realtime > first_low - core_period / 2.0
          && ($realtime < first_low + core_period / 2.0 || $realtime < stop_hold_until))
        fail($sformatf("span_ready high %0.1f core cycles after the R handshake of a load error",
                       ($realtime - error_beat_time) / core_period));
    end
  end

  always @(negedge core_rst_n) begin
    stop_active = 1'b0;
    stop_watch  = 1'b0;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic ahb_busy;

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // One single transfer; a fabric reset abandons it as HRESETn does for every master.
  // Inputs change on the falling edge and outputs are sampled on the rising edge.
  logic        request_pending;
  logic        request_write;
  logic [7:0]  request_address;
  logic [2:0]  request_size;
  logic [31:0] request_data;
  int          reply_response;
  logic [31:0] reply_data;
  realtime     transfer_address_time;
  realtime     transfer_end_time;

  task automatic ahb_transfer(input logic write, input logic [7:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output int response, output logic [31:0] read_data);
    int   waited;
    logic error_first;

    response  = RESPONSE_ABORTED;
    read_data = 32'd0;

    @(negedge fabric_clk);
    if (fabric_rst_n) begin

      // Address phase
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = address;
      ahb_hwrite = write;
      ahb_hsize  = size;
      waited = 0;
      do begin
        @(posedge fabric_clk);
        waited++;
      end while (fabric_rst_n && !ahb_hready && waited < 400);
      transfer_address_time = $realtime;
      @(negedge fabric_clk);
      ahb_idle();
      ahb_hwdata = write ? write_data : random_word();

      // Data phase
      error_first = 1'b0;
      if (fabric_rst_n && waited < 400) begin
        waited = 0;
        forever begin
          @(posedge fabric_clk);
          if (!fabric_rst_n)
            break;
          if (ahb_hreadyout) begin
            transfer_end_time = $realtime;
            if (ahb_hresp) begin
              if (!error_first)
                fail($sformatf("ERROR response to %h without its first cycle", address));
              response = RESPONSE_ERROR;
            end else begin
              if (error_first)
                fail($sformatf("ERROR response to %h ended with OKAY", address));
              response  = RESPONSE_OKAY;
              read_data = ahb_hrdata;
            end
            break;
          end
          if (ahb_hresp)
            error_first = 1'b1;
          else if (error_first)
            fail($sformatf("ERROR response to %h dropped in its first cycle", address));
          waited++;
          if (waited > 400) begin
            fail($sformatf("AHB transfer to %h never completed", address));
            break;
          end
        end
      end else if (waited >= 400)
        fail("AHB address phase never taken");
    end
  endtask

  initial begin
    request_pending = 1'b0;
    forever begin
      wait (request_pending);
      ahb_transfer(request_write, request_address, request_size, request_data, reply_response, reply_data);
      request_pending = 1'b0;
    end
  end

  // Callers take turns on the one master
  task automatic ahb_claim();
    while (ahb_busy)
      @(posedge fabric_clk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_issue(input logic write, input logic [7:0] address, input logic [2:0] size,
                           input logic [31:0] write_data, output int response, output logic [31:0] read_data);
    request_write   = write;
    request_address = address;
    request_size    = size;
    request_data    = write_data;
    request_pending = 1'b1;
    wait (!request_pending);
    response  = reply_response;
    read_data = reply_data;
    transfers_checked++;
  endtask

  task automatic ahb_access(input logic write, input logic [7:0] address, input logic [2:0] size,
                            input logic [31:0] write_data, output int response, output logic [31:0] read_data);
    ahb_claim();
    ahb_issue(write, address, size, write_data, response, read_data);
    ahb_busy = 1'b0;
  endtask

  always @(negedge fabric_rst_n)
    ahb_idle();

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data, output int response);
    logic [31:0] unused;

    ahb_access(1'b1, address, 3'd2, data, response, unused);
  endtask

  task automatic ahb_read(input logic [7:0] address, output int response, output logic [31:0] data);
    ahb_access(1'b0, address, 3'd2, 32'd0, response, data);
  endtask

  // Retry while the fabric side still sees a reset, then expect OKAY
  task automatic ahb_read_okay(input logic [7:0] address, output logic [31:0] data);
    int response;

    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb_read(address, response, data);
      if (response == RESPONSE_OKAY)
        return;
      repeat (4) @(posedge fabric_clk);
    end
    fail($sformatf("read of %h never answered OKAY", address));
  endtask

  task automatic ahb_write_okay(input logic [7:0] address, input logic [31:0] data);
    int response;

    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb_write(address, data, response);
      if (response == RESPONSE_OKAY)
        return;
      repeat (4) @(posedge fabric_clk);
    end
    fail($sformatf("write of %h never answered OKAY", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;

    ahb_read_okay(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic expect_error_response(input logic write, input logic [7:0] address, input logic [2:0] size);
    int          response;
    logic [31:0] data;

    ahb_access(write, address, size, random_word(), response, data);
    if (response == RESPONSE_OKAY)
      fail($sformatf("access to %h size %0d write %0b not answered ERROR", address, size, write));
  endtask

  // ==========================================================================
  // Quiet points
  // ==========================================================================

  task automatic wait_quiet();
    int guard;

    guard = 0;
    while ((span_queue.size() != 0 || span_valid || expected_pixels.size() != 0 || expected_bursts.size() != 0
            || burst_active) && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 20000)
      fail($sformatf("unit not idle: %0d beats to send, %0d pixel beats and %0d bursts expected",
                     span_queue.size(), expected_pixels.size(), expected_bursts.size()));
    repeat (40) @(posedge core_clk);
  endtask

  // Every register in offset order
  task automatic check_registers();
    logic [31:0] expected [9];
    string       names [9];
    logic        held;

    // Held by CONTROL.hold, or by stop_on_error with a load error bit set
    held     = control_expected[0] || (control_expected[1] && |error_expected[ERROR_REJECTED:ERROR_BUS]);
    expected = '{control_expected, {28'd0, held, 2'b00, window_valid}, {27'd0, error_expected},
                 tex_base_expected, tex_format_expected, pixel_count_expected, span_count_expected,
                 load_count_expected, error_address_expected};
    names    = '{"CONTROL", "STATUS", "ERROR", "TEX_BASE", "TEX_FORMAT", "PIXEL_COUNT", "SPAN_COUNT", "LOAD_COUNT",
                 "ERROR_ADDRESS"};
    for (int k = 0; k < 9; k++)
      expect_register(8'(4 * k), expected[k], names[k]);
  endtask

  task automatic clear_errors();
    ahb_write_okay(REG_ERROR, 32'h1F);
    error_expected = 5'd0;
    expect_register(REG_ERROR, 32'd0, "ERROR after clear");
  endtask

  task automatic quiet_check();
    wait_quiet();
    check_registers();
  endtask

  // ==========================================================================
  // Random register traffic
  // ==========================================================================

  logic traffic_on;
  logic traffic_done;

  int      core_resets;
  realtime core_release_time;

  always @(negedge core_rst_n)
    core_resets++;

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  // A transfer must be answered OKAY when no core reset came near it
  function automatic logic core_settled(input int resets_at_start, input realtime start);
    return core_rst_n && core_resets == resets_at_start && start - core_release_time > 300.0;
  endfunction

  task automatic register_traffic();
    int          response;
    logic [31:0] data;
    logic [31:0] last_count [3];
    logic [31:0] bound;
    logic [7:0]  address;
    int          counter;
    int          resets_at_start;
    int          resets_seen;
    realtime     start;

    traffic_done = 1'b0;
    resets_seen  = core_resets;
    for (int k = 0; k < 3; k++)
      last_count[k] = 32'd0;
    while (traffic_on) begin
      repeat (random_range(0, 12)) @(posedge fabric_clk);
      if (core_resets != resets_seen)
        for (int k = 0; k < 3; k++)
          last_count[k] = 32'd0;
      resets_seen     = core_resets;
      resets_at_start = core_resets;
      start           = $realtime;
      case (random_below(9))
        0: begin
          ahb_read(REG_CONTROL, response, data);
          if (response == RESPONSE_OKAY && data !== control_expected && core_resets == resets_at_start)
            fail($sformatf("CONTROL reads %h, expected %h", data, control_expected));
          if (response == RESPONSE_ERROR && core_settled(resets_at_start, start))
            fail("read of CONTROL answered ERROR");
        end
        1: begin
          ahb_write(REG_CONTROL, control_expected, response);
          if (response == RESPONSE_ERROR && core_settled(resets_at_start, start))
            fail("write of CONTROL answered ERROR");
        end
        2: begin
          ahb_read(REG_STATUS, response, data);
          if (response == RESPONSE_OKAY && data[31:3] !== 29'd0)
            fail($sformatf("STATUS reads %h with hold clear", data));
        end
        3: begin
          ahb_read(REG_TEX_BASE, response, data);
          if (response == RESPONSE_OKAY && core_resets == resets_at_start && !(data inside {tex_base_seen}))
            fail($sformatf("TEX_BASE reads %h, never a loaded base", data));
        end
        4: begin
          case (random_below(3))
            0:       address = REG_STATUS;
            1:       address = REG_TEX_BASE;
            default: address = REG_ERROR_ADDRESS;
          endcase
          ahb_write(address, random_word(), response);
          if (response == RESPONSE_ERROR && core_settled(resets_at_start, start))
            fail("write of a read-only register answered ERROR");
        end
        5: begin
          address = 8'(REG_UNMAPPED + 4 * random_below(55));
          expect_error_response(random_below(2), address, 3'd2);
        end
        6: expect_error_response(random_below(2), 8'(4 * random_below(9) + random_range(1, 3)), 3'd2);
        7: expect_error_response(random_below(2), 8'(4 * random_below(9)), 3'(random_below(2)));
        default: begin
          counter = random_below(3);
          address = REG_PIXEL_COUNT + 8'(4 * counter);
          ahb_read(address, response, data);
          bound = (counter == 0) ? pixel_count_expected : (counter == 1) ? span_count_expected : load_count_expected;
          if (response == RESPONSE_OKAY && core_resets == resets_at_start) begin
            if (data < last_count[counter] || data > bound)
              fail($sformatf("counter %h reads %0d, outside %0d to %0d", address, data, last_count[counter], bound));
            last_count[counter] = data;
          end
        end
      endcase
    end
    traffic_done = 1'b1;
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      register_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait (traffic_done);
  endtask

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  // Load a texture and record how its bursts are to fail
  function automatic void send_load(input m_desc_t desc, input int fault, input int fault_burst, input int fault_beat,
                                    input int image = 0, input logic [8:0] extra_beat = NO_BEAT);
    load_plan_t plan;

    plan.fault       = 2'(fault);
    plan.fault_burst = 8'(fault_burst);
    plan.fault_beat  = 9'(fault_beat);
    plan.extra_beat  = extra_beat;
    plan.image       = 16'(image);
    load_plans.push_back(plan);
    send(load_beat(desc));
  endfunction

  function automatic void load_texture(input m_desc_t desc, input int texture_seed);
    send_load(desc, FAULT_NONE, 0, 0, texture_seed);
  endfunction



  function automatic void random_spans(input int count, input int shortest, input int longest, input int trilinear_percent);
    for (int k = 0; k < count; k++)
      send(span_beat(random_below(1000), random_below(700), random_range(shortest, longest), chance(trilinear_percent),
                     PHASE_NONE));
  endfunction

  function automatic void random_primitives(input int count, input int spans);
    logic [23:0] coef [3][3];

    for (int k = 0; k < count; k++) begin
      random_planes(coef);
      send_planes(coef);
      random_spans(spans, 1, 64, 50);
    end
  endfunction

  // A reset edge on a clock edge would leave the bench's sampling to chance, so move it off
  task automatic leave_core_edge();
    if (core_clk && $realtime == core_rise_time)
      #(0.5);
  endtask

  task automatic core_reset(input realtime length);
    leave_core_edge();
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  // No core clock edge falls inside this reset, so only the asynchronous reset clears the core
  task automatic core_reset_clock_stopped(input realtime length);
    leave_core_edge();
    core_clock_stopped = 1'b1;
    core_rst_n         = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    #(core_period / 2.0);
    core_clock_stopped = 1'b0;
  endtask

  // A fabric release on a fabric_clk edge would leave edge 1 to chance, so move it off
  task automatic leave_fabric_edge();
    realtime since;

    since = $realtime - fabric_rise_time;
    if (since < 0.002 || since > fabric_period - 0.002)
      #(0.5);
  endtask

  task automatic fabric_reset(input realtime length);
    fabric_rst_n = 1'b0;
    #(length);
    leave_fabric_edge();
    fabric_rst_n = 1'b1;
  endtask

  task automatic both_resets(input realtime length);
    leave_core_edge();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(length);
    leave_fabric_edge();
    leave_core_edge();
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  // Fabric reset with a CONTROL read started in the first cycle after it
  // The master is held through the reset, so no other caller takes that
  // cycle, and shows a write of CONTROL until then, which must not be taken.
  task automatic fabric_reset_then_read();
    realtime     start;
    int          response;
    logic [31:0] data;

    start        = $realtime;
    fabric_rst_n = 1'b0;
    ahb_claim();
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = REG_CONTROL;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    ahb_hwdata = ~control_expected;
    #(RESET_LENGTH - ($realtime - start));
    leave_fabric_edge();
    fabric_rst_n = 1'b1;

    ahb_issue(1'b0, REG_CONTROL, 3'd2, 32'd0, response, data);
    ahb_busy = 1'b0;
    if (read_phase_edge < 0 || read_phase_edge > 1)
      fail($sformatf("read after the fabric reset started after edge %0d", read_phase_edge));
    if (response != RESPONSE_OKAY)
      fail("read in the first cycle after a fabric reset not answered OKAY");
    else if (data !== control_expected)
      fail($sformatf("CONTROL reads %h in the first cycle after a fabric reset, expected %h", data,
                     control_expected));
  endtask

  // Fabric reset on a shared segment, then one transfer with its address
  // phase at the given edge after the release
  // HREADY is high from the segment's default slave, so the address phase
  // meets the slave before its own reset has left, and the transfer must be
  // taken and complete normally (interface section 6).
  task automatic fabric_reset_then_shared_access(input int edge_number, input int kind);
    int          response;
    logic [31:0] data;
    logic [31:0] value;

    value = random_word() | 32'd1;
    ahb_write_okay(REG_PIXEL_COUNT, value);
    pixel_count_expected = value;
    ahb_write_okay(REG_CONTROL, 32'd2);
    control_expected = 32'd2;

    ahb_claim();
    segment_shared = 1'b1;
    fabric_rst_n   = 1'b0;
    #(RESET_LENGTH);
    @(posedge fabric_clk);
    #(fabric_period / 4.0);
    fabric_rst_n = 1'b1;
    repeat (edge_number - 1) @(posedge fabric_clk);
    case (kind)
      0: begin
        value = random_word() | 32'd1;
        ahb_issue(1'b1, REG_PIXEL_COUNT, 3'd2, value, response, data);
        pixel_count_expected = value;
      end
      1: begin
        ahb_issue(1'b1, REG_CONTROL, 3'd2, 32'd0, response, data);
        control_expected = 32'd0;
      end
      2:       ahb_issue(1'b0, REG_PIXEL_COUNT, 3'd2, 32'd0, response, data);
      default: ahb_issue(1'b0, REG_CONTROL, 3'd2, 32'd0, response, data);
    endcase
    ahb_busy = 1'b0;

    if (response != RESPONSE_OKAY)
      fail($sformatf("transfer %0d at edge %0d after a fabric reset on a shared segment not answered OKAY", kind,
                     edge_number));
    else if (kind == 2 && data !== pixel_count_expected)
      fail($sformatf("PIXEL_COUNT reads %h at edge %0d after a fabric reset on a shared segment, expected %h", data,
                     edge_number, pixel_count_expected));
    else if (kind == 3 && data !== control_expected)
      fail($sformatf("CONTROL reads %h at edge %0d after a fabric reset on a shared segment, expected %h", data,
                     edge_number, control_expected));
    expect_register(REG_PIXEL_COUNT, pixel_count_expected, "PIXEL_COUNT after a transfer at the fabric reset release");
    expect_register(REG_CONTROL, control_expected, "CONTROL after a transfer at the fabric reset release");
    segment_shared = 1'b0;
    ahb_write_okay(REG_CONTROL, 32'd0);
    control_expected = 32'd0;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  function automatic void workload_phase(input logic trilinear, input int phase);
    logic [23:0] coef [3][3];

    for (int shape = 0; shape < 8; shape++) begin
      coef[0][0] = to_float(0.004 + 0.002 * shape);
      coef[0][1] = to_float(0.003);
      coef[0][2] = to_float(0.125 * shape);
      coef[1][0] = to_float(-0.002);
      coef[1][1] = to_float(0.006 + 0.001 * shape);
      coef[1][2] = to_float(0.25);
      coef[2][0] = to_float(0.0002);
      coef[2][1] = to_float(-0.0001);
      coef[2][2] = to_float(1.0 + 0.05 * shape);
      send_planes(coef);
      for (int row = 0; row < 8; row++)
        send(span_beat(16 * shape, 8 * shape + row, 64, trilinear, phase));
    end
  endfunction

  task automatic test_workload();
    int bilinear_rate;
    int trilinear_rate;

    load_texture(make_desc(29'h0001_2340, 0, 6, 5, 7, 1'b0, 1'b0), 11);
    quiet_check();

    workload_phase(1'b0, PHASE_BILINEAR);
    workload_phase(1'b1, PHASE_TRILINEAR);
    quiet_check();

    bilinear_rate  = int'(phase_pixels[PHASE_BILINEAR] * 1000 / (phase_last[PHASE_BILINEAR] - phase_first[PHASE_BILINEAR] + 1));
    trilinear_rate = int'(phase_pixels[PHASE_TRILINEAR] * 1000 / (phase_last[PHASE_TRILINEAR] - phase_first[PHASE_TRILINEAR] + 1));
    $display("FIGURE bilinear_pixels_per_kcycle %0d", bilinear_rate);
    $display("FIGURE trilinear_pixels_per_kcycle %0d", trilinear_rate);
    $display("FIGURE filter_texels %0d", FILTER_TEXELS);
    if (phase_pixels[PHASE_BILINEAR] != 4096 || phase_pixels[PHASE_TRILINEAR] != 4096)
      fail("workload pixels missing");
    if (bilinear_rate < 950 * FILTER_TEXELS)
      fail($sformatf("bilinear rate %0d per kcycle below %0d", bilinear_rate, 950 * FILTER_TEXELS));
    if (trilinear_rate < 475 * FILTER_TEXELS)
      fail($sformatf("trilinear rate %0d per kcycle below %0d", trilinear_rate, 475 * FILTER_TEXELS));
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  task automatic test_backpressure();
    pix_ready_percent = 55;
    span_gap_percent  = 30;
    arready_percent   = 40;
    rvalid_percent    = 60;
    load_texture(random_desc(29'h0000_4000 + 29'(random_below(4096))), 21);
    random_primitives(10, 8);
    load_texture(random_desc(29'h0002_0000 + 29'(random_below(4096))), 22);
    random_primitives(10, 8);
    quiet_check();
    pix_ready_percent = 20;
    random_primitives(3, 6);
    quiet_check();
  endtask

  // ==========================================================================
  // Test: reload under register traffic
  // ==========================================================================

  task automatic test_reload();
    m_desc_t     corner;
    logic [23:0] flat [3][3];
    logic [31:0] spans;
    logic [31:0] data;

    pix_ready_percent = 80;
    span_gap_percent  = 10;
    start_traffic();
    load_texture(make_desc(29'h0000_8010, 1, 5, 5, 6, 1'b1, 1'b1), 31);
    random_primitives(3, 6);
    load_texture(make_desc(29'h0001_00F0, 0, 6, 4, 7, 1'b0, 1'b0), 32);
    random_primitives(3, 6);
    load_texture(make_desc(29'h0000_8010, 1, 5, 5, 6, 1'b1, 1'b1), 31);
    random_primitives(2, 6);
    wait_quiet();
    stop_traffic();
    check_registers();

    // Hold stops the span port
    ahb_write_okay(REG_CONTROL, 32'd1);
    control_expected = 32'd1;
    repeat (20) @(posedge core_clk);
    hold_active = 1'b1;
    expect_register(REG_STATUS, 32'h8 | 32'(window_valid), "STATUS with hold");
    random_primitives(1, 4);
    repeat (60) @(posedge core_clk);
    hold_active = 1'b0;
    ahb_write_okay(REG_CONTROL, 32'd0);
    control_expected = 32'd0;
    wait_quiet();

    // Counters are writable
    ahb_write_okay(REG_PIXEL_COUNT, 32'hFFFF_FFF0);
    pixel_count_expected = 32'hFFFF_FFF0;
    ahb_write_okay(REG_SPAN_COUNT, 32'h1234_5678);
    span_count_expected = 32'h1234_5678;
    ahb_write_okay(REG_LOAD_COUNT, 32'h0000_0100);
    load_count_expected = 32'h0000_0100;
    random_primitives(1, 4);
    quiet_check();

    // Busy while a span is in setup and the stepper has not started.
    // With pix_ready low the span's pixels stay in the unit, so busy holds past the read.
    for (int delay = 0; delay < 4; delay++) begin
      wait_quiet();
      pix_ready_percent = 0;
      spans = span_count_expected;
      send(span_beat(random_below(1000), random_below(700), 64, 1'b0, PHASE_NONE));
      wait (span_count_expected != spans);
      #(2.5 * real'(delay));
      ahb_read_okay(REG_STATUS, data);
      if (data[2] !== 1'b1)
        fail($sformatf("STATUS reads %h with a span in setup", data));
      pix_ready_percent = 80;
    end
    wait_quiet();

    // A LOAD right behind a span waits for the pipes to empty. Every pixel
    // takes texel (0, 0), the first word that a fast load rewrites. A span of
    // one pixel leaves only lane 0 with a credit out.
    arready_percent   = 100;
    rvalid_percent    = 100;
    burst_delay_limit = 1;
    for (int c = 0; c < 3; c++)
      for (int k = 0; k < 3; k++)
        flat[c][k] = 24'd0;
    flat[2][2] = power_float(0, 16'h0000);
    corner = make_desc(29'h0000_7000, 0, 3, 3, 1, 1'b1, 1'b1);
    load_texture(corner, 33);
    send_planes(flat);
    for (int k = 0; k < 4; k++) begin
      send(span_beat(random_below(1000), random_below(700), (k < 2) ? 1 : 64, k[0], PHASE_NONE));
      corner.base = 29'h0000_6000 + 29'(k * 'h400);
      load_texture(corner, 34 + k);
    end
    send(span_beat(random_below(1000), random_below(700), 64, 1'b0, PHASE_NONE));
    quiet_check();
    burst_delay_limit = 4;
  endtask

  // ==========================================================================
  // Test: short spans
  // ==========================================================================

  task automatic test_short_spans();
    logic [23:0] coef [3][3];

    load_texture(random_desc(29'h0000_3F80), 41);
    wait_quiet();
    for (int group = 0; group < 12; group++) begin
      random_planes(coef);
      send_planes(coef);
      for (int k = 0; k < 24; k++)
        send(span_beat(random_below(2000), random_below(2000), random_range(1, 8), k % 2 == group % 2, PHASE_NONE));
    end
    quiet_check();
    pix_ready_percent = 70;
    for (int k = 0; k < 100; k++)
      send(span_beat(random_below(2000), random_below(2000), random_range(1, 8), k % 2, PHASE_NONE));
    quiet_check();
  endtask

  // ==========================================================================
  // Test: AXI errors and rejected descriptors
  // ==========================================================================

  task automatic test_axi_errors();
    m_desc_t     good;
    m_desc_t     rejected;
    logic [23:0] coef [3][3];

    arready_percent = 50;
    rvalid_percent  = 70;
    random_planes(coef);
    send_planes(coef);

    // Span before the first LOAD, with a LOAD queued behind it
    good = make_desc(29'h0000_10C0, 0, 6, 5, 7, 1'b0, 1'b1);
    send(span_beat(10, 20, 13, 1'b1, PHASE_NONE));
    send_load(good, FAULT_NONE, 0, 0, 51);
    random_spans(6, 1, 64, 50);
    quiet_check();
    clear_errors();

    // Slave error, short burst and long burst
    send_load(good, FAULT_SLVERR, 1, 17);
    random_spans(3, 1, 64, 50);
    quiet_check();
    clear_errors();
    send_load(good, FAULT_SLVERR, 2, 0);
    random_spans(2, 1, 64, 50);
    send_load(good, FAULT_SHORT, 0, 5);
    random_spans(2, 1, 64, 50);
    quiet_check();
    clear_errors();
    send_load(good, FAULT_LONG, 1, 0);
    random_spans(3, 1, 64, 50);
    quiet_check();
    clear_errors();

    // Good load after the errors
    send_load(good, FAULT_NONE, 0, 0);
    random_spans(6, 1, 64, 50);
    quiet_check();

    // Rejected descriptors
    rejected = make_desc(29'h0003_0000, 0, 6, 6, 2, 1'b0, 1'b0);
    send_load(rejected, FAULT_NONE, 0, 0);
    random_spans(2, 1, 64, 50);
    quiet_check();
    clear_errors();
    send_load(good, FAULT_NONE, 0, 0);
    rejected = make_desc(29'h0003_0000, 2, 3, 3, 1, 1'b0, 1'b0);
    send_load(rejected, FAULT_NONE, 0, 0);
    random_spans(2, 1, 64, 50);
    rejected.format = 2'd3;
    send_load(rejected, FAULT_NONE, 0, 0);
    rejected = make_desc(29'h0003_0000, 0, 7, 2, 1, 1'b0, 1'b0);
    send_load(rejected, FAULT_NONE, 0, 0);
    rejected = make_desc(29'h0003_0000, 1, 2, 3, 0, 1'b0, 1'b0);
    send_load(rejected, FAULT_NONE, 0, 0);
    rejected = make_desc(29'h0003_0000, 1, 2, 3, 5, 1'b0, 1'b0);
    send_load(rejected, FAULT_NONE, 0, 0);
    random_spans(2, 1, 64, 50);
    quiet_check();
    clear_errors();

    // Beats of no type and a PLANE of no coordinate
    send_load(good, FAULT_SLVERR, 3, m_chain_words(good) - 577);
    send_load(good, FAULT_NONE, 0, 0);
    send({2'd3, 126'h5A5A});
    send(plane_beat(3, 24'h3F0000, 24'h3F0000, 24'h3F0000));
    random_spans(4, 1, 64, 50);
    quiet_check();
    clear_errors();
  endtask

  // ==========================================================================
  // Test: texel order in memory
  // ==========================================================================

  logic [40 + $bits(m_span_t):0] pending_texels [$];

  // Texel expansion of specification section 5.5
  function automatic logic [39:0] expand_texel(input logic [15:0] texel, input logic [1:0] format);
    if (format == FORMAT_RGB565)
      return {10'h3FF, texel[15:11], texel[15:11], texel[10:5], texel[10:7], texel[4:0], texel[4:0]};
    return {texel[15:12], texel[15:12], texel[15:14], texel[11:8], texel[11:8], texel[11:10],
            texel[7:4], texel[7:4], texel[7:6], texel[3:0], texel[3:0], texel[3:2]};
  endfunction

  // Find s so that the pixel's U lands on the centre of texel position x
  function automatic logic [23:0] centre_coordinate(input int position, input int side_log, input logic [23:0] r);
    /* verilator no_inline_task */
    logic signed [23:0] target;
    logic [23:0] value;

    target = 24'((2 * position + 1) << (13 - side_log));
    value  = to_float(real'(target) / 16384.0);
    for (int step = 0; step < 256; step++) begin
      if (m_tofix(m_fmul(value, r)) == target)
        return value;
      value = value + 24'd1;
    end
    return 24'd0;
  endfunction

  function automatic void sample_texel(input m_desc_t desc, input int level, input int x, input int y, input logic trilinear);
    logic [23:0] coef [3][3];
    logic [23:0] r;
    logic [39:0] texel_pixel;
    m_span_t     setup;
    int          width_log;
    int          height_log;

    width_log  = level_log(desc.log_width, level);
    height_log = level_log(desc.log_height, level);
    r          = m_recip(power_float(0, 16'h0000));

    // dsdx sets the span log term so that the level is exactly the wanted one
    coef[0][0] = power_float(level - int'(desc.log_width), 16'h2000);
    coef[0][1] = 24'd0;
    coef[0][2] = centre_coordinate(x, width_log, r);
    coef[1][0] = 24'd0;
    coef[1][1] = 24'd0;
    coef[1][2] = centre_coordinate(y, height_log, r);
    coef[2][0] = 24'd0;
    coef[2][1] = 24'd0;
    coef[2][2] = power_float(0, 16'h0000);
    if (coef[0][2] == 24'd0 || coef[1][2] == 24'd0)
      fail("no plane value reaches a texel centre");

    // The model must give the texel itself
    setup       = m_span_setup(coef, 0, 0, 1, desc);
    texel_pixel = expand_texel(indexed_texel(level, x, y), desc.format);
    send(plane_beat(0, coef[0][0], coef[0][1], coef[0][2]));
    send(plane_beat(1, coef[1][0], coef[1][1], coef[1][2]));
    send(span_beat(0, 0, 1, trilinear, PHASE_NONE));
    pending_texels.push_back({texel_pixel, setup, trilinear});
  endfunction

  function automatic void check_texel_model(input m_desc_t desc);
    logic [39:0] texel_pixel;
    logic [39:0] model_pixel;
    m_span_t     setup;
    logic        trilinear;

    while (pending_texels.size() > 0) begin
      {texel_pixel, setup, trilinear} = pending_texels.pop_front();
      model_pixel = m_pixel(setup, 0, trilinear, 1'b0, desc);
      if (model_pixel !== texel_pixel)
        fail($sformatf("model pixel %h at a texel centre, texel expands to %h", model_pixel, texel_pixel));
    end
  endfunction

  function automatic void sample_texture(input m_desc_t desc);
    int width;
    int height;
    int x;
    int y;

    for (int level = 0; level < int'(desc.levels); level++) begin
      width  = 1 << level_log(desc.log_width, level);
      height = 1 << level_log(desc.log_height, level);
      // Every texel of a small level, corners and random texels of a large one
      for (int k = 0; k < ((width * height <= 48) ? width * height : 48); k++) begin
        if (width * height <= 48) begin
          x = k % width;
          y = k / width;
        end else if (k < 4) begin
          x = (k % 2) * (width - 1);
          y = (k / 2) * (height - 1);
        end else begin
          x = random_below(width);
          y = random_below(height);
        end
        sample_texel(desc, level, x, y, (x + y + k) % 2);
      end
    end
  endfunction

  task automatic test_quad_order();
    m_desc_t desc;

    pix_ready_percent = 90;
    for (int texture = 0; texture < 2; texture++) begin
      desc = texture ? make_desc(29'h0000_5000, 1, 4, 6, 7, 1'b1, 1'b1) : make_desc(29'h0000_2080, 0, 6, 5, 7, 1'b0, 1'b0);
      if (m_chain_words(desc) != level_first_word(desc, 7))
        fail($sformatf("model chain of %0d words, interface section 4.1 gives %0d", m_chain_words(desc),
                       level_first_word(desc, 7)));
      send_load(desc, FAULT_NONE, 0, 0, -1);
      wait_quiet();
      sample_texture(desc);
      check_texel_model(desc);
      quiet_check();
    end
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  // Reset the core after a given number of beats of the running load
  task automatic reset_during_load(input int beat, input m_desc_t desc);
    load_texture(desc, 61 + beat);
    beats_taken = 0;
    wait ((beats_taken >= beat && (burst_active || beat > 0)) || (span_queue.size() == 0 && !span_valid
                                                                  && expected_bursts.size() == 0 && !burst_active));
    #(real'(random_range(300, 6900)) / 1000.0);
    if (expected_bursts.size() == 0 && !burst_active)
      fail($sformatf("load ended before the reset at beat %0d", beat));
    core_reset(RESET_LENGTH);
  endtask

  task automatic test_resets();
    m_desc_t     desc;
    int          response;
    logic [31:0] data;
    logic [23:0] coef [3][3];
    int          reset_beats [6];
    int          bursts;

    reset_beats = '{0, 1, 100, 255, 256, 600};
    desc = make_desc(29'h0000_0F00, 0, 6, 5, 7, 1'b0, 1'b0);
    pix_ready_percent = 70;
    rvalid_percent    = 80;

    // Core reset at several beats of a load, then a span and a load at release
    for (int k = 0; k < 6; k++) begin
      reset_during_load(reset_beats[k], desc);
      random_planes(coef);
      send_planes(coef);
      send(span_beat(5, 6, 9, k % 2, PHASE_NONE));
      load_texture(desc, 71);
      random_spans(3, 1, 64, 50);
      quiet_check();
      clear_errors();
    end

    // Core reset in mid-pixel traffic
    random_primitives(2, 8);
    repeat (random_range(30, 80)) @(posedge core_clk);
    core_reset(RESET_LENGTH);
    random_planes(coef);
    send_planes(coef);
    load_texture(desc, 72);
    random_primitives(1, 6);
    quiet_check();

    // Fabric reset alone during transfers, pixels unharmed
    random_primitives(3, 8);
    start_traffic();
    for (int k = 0; k < 6; k++) begin
      repeat (random_range(5, 40)) @(posedge fabric_clk);
      #(real'(random_below(10000)) / 1000.0);
      fabric_reset_then_read();
    end
    wait_quiet();
    stop_traffic();
    check_registers();

    // Fabric reset on a shared segment, a transfer at each edge of the release
    for (int edge_number = 1; edge_number <= 4; edge_number++)
      for (int kind = 0; kind < 4; kind++)
        fabric_reset_then_shared_access(edge_number, kind);
    check_registers();

    // Core reset alone during transfers
    start_traffic();
    random_primitives(2, 6);
    for (int k = 0; k < 4; k++) begin
      repeat (random_range(20, 200)) @(posedge core_clk);
      #(real'(random_below(7000)) / 1000.0);
      core_reset(RESET_LENGTH);
    end
    stop_traffic();

    // Access while the core is in reset
    fork
      core_reset(3.0 * RESET_LENGTH);
      begin
        #(RESET_LENGTH / 2.0);
        ahb_read(REG_CONTROL, response, data);
        if (response != RESPONSE_ERROR)
          fail("read while the core is in reset not answered ERROR");
        ahb_write(REG_CONTROL, 32'd1, response);
        if (response != RESPONSE_ERROR)
          fail("write while the core is in reset not answered ERROR");
      end
    join
    ahb_read_okay(REG_CONTROL, data);
    if (data !== 32'd0)
      fail("CONTROL written while the core was in reset");

    // Both resets together at their minimum length
    load_texture(desc, 73);
    random_primitives(2, 8);
    start_traffic();
    repeat (random_range(100, 400)) @(posedge core_clk);
    both_resets(RESET_LENGTH);
    stop_traffic();
    send(span_beat(0, 0, 64, 1'b0, PHASE_NONE));
    load_texture(desc, 74);
    random_primitives(2, 6);
    quiet_check();
    clear_errors();

    // Test mode takes every reset straight from the port: a core reset in
    // mid-traffic, then one with the clock stopped right after an RLAST beat
    test_mode = 1'b1;
    load_texture(make_desc(29'h0000_0A00, 1, 4, 4, 3, 1'b0, 1'b0), 75);
    wait_quiet();
    fabric_reset_then_read();
    random_primitives(2, 8);
    repeat (random_range(30, 80)) @(posedge core_clk);
    core_reset(RESET_LENGTH);
    random_planes(coef);
    send_planes(coef);
    send(span_beat(9, 4, 40, 1'b1, PHASE_NONE));
    bursts = bursts_ended;
    load_texture(desc, 76);
    wait (bursts_ended != bursts);
    #(1.0);
    core_reset_clock_stopped(RESET_LENGTH);
    load_texture(desc, 77);
    random_primitives(2, 6);
    quiet_check();
    test_mode = 1'b0;
  endtask

  // ==========================================================================
  // Test: reset sweep across one bridge transfer
  // ==========================================================================

  int sweep_outcomes [3];

  task automatic sweep_transfer(input logic core_side, input logic write, input realtime offset);
    int          response;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] span_value;

    old_value  = random_word();
    new_value  = ~old_value;
    span_value = random_word();
    ahb_write_okay(REG_PIXEL_COUNT, old_value);
    ahb_write_okay(REG_SPAN_COUNT, span_value);
    @(posedge fabric_clk);

    fork
      begin
        if (write)
          ahb_write(REG_PIXEL_COUNT, new_value, response);
        else
          ahb_read(REG_PIXEL_COUNT, response, data);
      end
      begin
        #(10.0 + offset);
        if (core_side)
          core_reset(RESET_LENGTH);
        else
          fabric_reset(RESET_LENGTH);
      end
    join
    sweep_outcomes[response]++;
    repeat (3) @(posedge fabric_clk);

    if (!write && response == RESPONSE_OKAY && data !== old_value)
      fail($sformatf("read OKAY with %h, register held %h (reset at %0.1f ns)", data, old_value, offset));
    ahb_read_okay(REG_PIXEL_COUNT, data);
    if (core_side) begin
      if (data !== 32'd0)
        fail($sformatf("PIXEL_COUNT %h after a core reset at %0.1f ns", data, offset));
    end else begin
      if (write && response == RESPONSE_OKAY && data !== new_value)
        fail($sformatf("write answered OKAY but PIXEL_COUNT is %h (reset at %0.1f ns)", data, offset));
      if (data !== old_value && data !== (write ? new_value : old_value))
        fail($sformatf("PIXEL_COUNT %h, neither %h nor %h (reset at %0.1f ns)", data, old_value, new_value,
                       offset));
      expect_register(REG_SPAN_COUNT, span_value, "SPAN_COUNT after the sweep");
    end
  endtask

  task automatic test_bridge_sweep();
    for (int side = 0; side < 2; side++)
      for (int write = 0; write < 2; write++) begin
        sweep_outcomes = '{0, 0, 0};
        for (int step = 0; step < 40; step++)
          sweep_transfer(side, write, 4.5 * step);

        // The sweep must start inside the transfer and end after it
        $display("sweep %s reset, %s: %0d OKAY, %0d ERROR, %0d abandoned", side ? "core" : "fabric",
                 write ? "write" : "read", sweep_outcomes[RESPONSE_OKAY], sweep_outcomes[RESPONSE_ERROR],
                 sweep_outcomes[RESPONSE_ABORTED]);
        if (sweep_outcomes[RESPONSE_OKAY] == 0 || sweep_outcomes[side ? RESPONSE_ERROR : RESPONSE_ABORTED] == 0)
          fail("reset sweep missed the transfer");
      end
    core_reset(RESET_LENGTH);
    load_texture(make_desc(29'h0000_0400, 1, 3, 3, 4, 1'b0, 1'b1), 81);
    random_primitives(1, 4);
    quiet_check();
  endtask

  // ==========================================================================
  // Test: ERROR_ADDRESS
  // ==========================================================================

  // Byte address of word w of a texture (interface section 4.1)
  function automatic logic [31:0] word_byte_address(input m_desc_t desc, input int w);
    logic [28:0] address;

    address = desc.base + 29'(w);
    return {address, 3'b000};
  endfunction

  // A load whose first error is on word w, with the model and the register held to that word
  task automatic error_case(input string name, input m_desc_t desc, input int fault, input int fault_burst,
                            input int fault_beat, input logic [8:0] extra_beat, input int word);
    logic [31:0] expected;

    expected = word_byte_address(desc, word);
    send_load(desc, fault, fault_burst, fault_beat, 0, extra_beat);
    wait_quiet();
    if (error_address_expected !== expected)
      fail($sformatf("%s: model gives ERROR_ADDRESS %h, word %0d lies at %h", name, error_address_expected, word,
                     expected));
    expect_register(REG_ERROR_ADDRESS, expected, $sformatf("ERROR_ADDRESS, %s,", name));
    check_registers();
  endtask

  int sweep_expected [3];
  int sweep_seen [2];

  // A failing load, with ERROR and ERROR_ADDRESS read, or ERROR_ADDRESS
  // written and then read, from a swept time around the error beat
  task automatic sweep_error_read(input int step, input int steps);
    m_desc_t     desc;
    logic [31:0] old_value [2];
    logic [31:0] new_value [2];
    logic [7:0]  read_register [2];
    logic [31:0] value [2];
    realtime     address_time [2];
    realtime     end_time [2];
    int          seen [2];
    int          expected;
    int          response;
    int          bursts;
    int          first;
    realtime     beat_predicted;

    desc = make_desc(29'h0246_8A40 + 29'(step * 'h1100), 0, 4, 4, 1, 1'b0, 1'b0);
    old_value = '{{27'd0, error_expected}, error_address_expected};
    error_beat_armed = 1'b1;
    bursts = bursts_checked;
    send_load(desc, step[1] ? FAULT_SHORT : FAULT_SLVERR, 0, 20);
    wait (bursts_checked != bursts);
    new_value = '{{27'd0, error_expected}, error_address_expected};

    // Beat 20 is taken 21 cycles after the AR handshake at the full rate
    beat_predicted = $realtime + 21.0 * core_period;
    #(beat_predicted - 90.0 + 90.0 * real'(step) / real'(steps) - $realtime);
    if (step % 4 == 3) begin
      ahb_write(REG_ERROR_ADDRESS, random_word(), response);
      if (response != RESPONSE_OKAY)
        fail("write of ERROR_ADDRESS beside an error not answered OKAY");
    end
    first = step % 2;
    for (int k = 0; k < 2; k++) begin
      read_register[k] = ((first + k) % 2 == 0) ? REG_ERROR : REG_ERROR_ADDRESS;
      ahb_read(read_register[k], response, value[k]);
      if (response != RESPONSE_OKAY)
        fail($sformatf("read of %h beside an error not answered OKAY", read_register[k]));
      address_time[k] = transfer_address_time;
      end_time[k]     = transfer_end_time;
    end
    wait_quiet();
    if (error_beat_armed)
      fail("sweep load returned no error beat");

    // Old or new, as the read's timing allows, and never new before old
    for (int k = 0; k < 2; k++) begin
      expected = m_read_outcome(address_time[k], end_time[k], error_beat_time, core_period, fabric_period);
      sweep_expected[expected]++;
      if (value[k] === old_value[(first + k) % 2])
        seen[k] = M_READ_OLD;
      else if (value[k] === new_value[(first + k) % 2])
        seen[k] = M_READ_NEW;
      else begin
        fail($sformatf("read of %h beside an error gives %h, neither old %h nor new %h", read_register[k], value[k],
                       old_value[(first + k) % 2], new_value[(first + k) % 2]));
        seen[k] = M_READ_EITHER;
      end
      if (expected != M_READ_EITHER && seen[k] != expected)
        fail($sformatf("read of %h from %0t to %0t, error beat at %0t: %s value %h", read_register[k],
                       address_time[k], end_time[k], error_beat_time, (expected == M_READ_OLD) ? "expected old" :
                       "expected new", value[k]));
      if (expected == M_READ_EITHER && seen[k] != M_READ_EITHER)
        sweep_seen[seen[k]]++;
    end
    if (seen[0] == M_READ_NEW && seen[1] == M_READ_OLD)
      fail($sformatf("read of %h gives the new value and the next read of %h the old one", read_register[0],
                     read_register[1]));

    expect_register(REG_ERROR_ADDRESS, new_value[1], "ERROR_ADDRESS after the swept load");
    clear_errors();
  endtask

  task automatic test_error_address();
    m_desc_t     square;
    m_desc_t     crossing;
    m_desc_t     upper;
    m_desc_t     desc;
    logic [31:0] held;
    logic [31:0] data;
    int          response;
    int          bursts;
    int          fault;
    int          fault_burst;
    int          fault_beat;
    int          extra_beat;
    int          beats;
    int          first_word;
    int          word;
    realtime     start;

    arready_percent = 60;
    rvalid_percent  = 70;

    // Reset value and decode
    expect_register(REG_ERROR_ADDRESS, 32'd0, "ERROR_ADDRESS after reset");
    check_registers();
    expect_error_response(1'b0, REG_UNMAPPED, 3'd2);
    expect_error_response(1'b1, REG_UNMAPPED, 3'd2);
    for (int offset = 1; offset < 4; offset++)
      expect_error_response(1'(offset % 2), REG_ERROR_ADDRESS + 8'(offset), 3'd2);
    expect_error_response(1'b0, REG_ERROR_ADDRESS, 3'd0);
    expect_error_response(1'b1, REG_ERROR_ADDRESS, 3'd1);

    // Bursts of 96, 256, 256, 256 and 160 words at byte 0x5555_5500
    square = make_desc(29'h0AAA_AAA0, 0, 6, 6, 1, 1'b0, 1'b0);
    // Bursts of 8, 256 and 72 words, the second at byte 0x55E8_0000
    crossing = make_desc(29'h0ABC_FFF8, 1, 5, 5, 3, 1'b1, 1'b0);
    // Bursts of 176, 256 and 208 words at byte 0xAAAA_AA80
    upper = make_desc(29'h1555_5550, 0, 5, 6, 2, 1'b0, 1'b1);

    // Where the first error lies
    error_case("error on the first beat of a burst", square, FAULT_SLVERR, 0, 0, NO_BEAT, 0);
    error_case("error on the last beat of a burst", square, FAULT_SLVERR, 1, 255, NO_BEAT, 96 + 255);
    error_case("error on the first beat of a 2 KiB page", crossing, FAULT_SLVERR, 1, 0, NO_BEAT, 8);
    error_case("early RLAST", upper, FAULT_SHORT, 0, 37, NO_BEAT, 37);
    error_case("missing RLAST", crossing, FAULT_LONG, 1, 0, NO_BEAT, 8 + 255);
    error_case("missing RLAST on a short burst", crossing, FAULT_LONG, 0, 0, NO_BEAT, 7);

    // Second errors of one load
    clear_errors();
    error_case("bad response on the next beat", square, FAULT_SLVERR, 2, 10, 11, 96 + 256 + 10);
    expect_register(REG_ERROR, 32'd1 << ERROR_BUS, "ERROR after two bad responses");
    clear_errors();
    error_case("bad response after a missing RLAST", upper, FAULT_LONG, 0, 0, 176, 175);
    expect_register(REG_ERROR, 32'd1 << ERROR_BURST, "ERROR after a missing RLAST and a bad response");
    clear_errors();
    error_case("early RLAST after a bad response", square, FAULT_SHORT, 1, 200, 40, 96 + 40);
    expect_register(REG_ERROR, 32'd1 << ERROR_BUS, "ERROR after a bad response and an early RLAST");

    // Both kinds on one beat
    clear_errors();
    error_case("bad response with an early RLAST", upper, FAULT_SHORT, 1, 100, 100, 176 + 100);
    expect_register(REG_ERROR, 32'd1 << ERROR_BUS, "ERROR after a bad response with an early RLAST");
    clear_errors();
    error_case("bad response without RLAST", crossing, FAULT_LONG, 2, 0, 71, 8 + 256 + 71);
    expect_register(REG_ERROR, 32'd1 << ERROR_BUS, "ERROR after a bad response without RLAST");

    // A later failed load overwrites, with ERROR still set
    error_case("error in a later load", upper, FAULT_SLVERR, 1, 3, NO_BEAT, 176 + 3);

    // Successful and rejected loads leave it
    held = error_address_expected;
    load_texture(crossing, 91);
    random_primitives(1, 4);
    quiet_check();
    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS after a successful load");
    send_load(make_desc(29'h0003_0000, 2, 3, 3, 1, 1'b0, 1'b0), FAULT_NONE, 0, 0);
    quiet_check();
    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS after a rejected descriptor");

    // Clear of ERROR, writes and unmapped accesses leave it
    clear_errors();
    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS after ERROR is cleared");
    for (int k = 0; k < 3; k++) begin
      ahb_access(1'b1, REG_ERROR_ADDRESS, 3'd2, (k == 0) ? ~held : (k == 1) ? 32'hFFFF_FFFF : 32'd0, response,
                 data);
      if (response != RESPONSE_OKAY)
        fail("write of ERROR_ADDRESS not answered OKAY");
      else if (data !== 32'd0)
        fail($sformatf("write of ERROR_ADDRESS returns %h on HRDATA", data));
    end
    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS after writes");
    expect_error_response(1'b1, REG_UNMAPPED, 3'd2);
    expect_error_response(1'b1, REG_ERROR_ADDRESS + 8'd2, 3'd2);
    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS after unmapped writes");

    // Bits 2:0 read zero with CONTROL.hold set
    ahb_write_okay(REG_CONTROL, 32'd1);
    control_expected = 32'd1;
    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS with CONTROL.hold set");
    check_registers();
    ahb_write_okay(REG_CONTROL, 32'd0);
    control_expected = 32'd0;

    // Fabric reset keeps it, and an error in a fabric reset still loads it
    fabric_reset(RESET_LENGTH);
    expect_register(REG_ERROR_ADDRESS, held, "ERROR_ADDRESS after a fabric reset");
    rvalid_percent   = 100;
    error_beat_armed = 1'b1;
    bursts = bursts_checked;
    send_load(upper, FAULT_SHORT, 2, 9);
    wait (bursts_checked == bursts + 3);
    start = $realtime;
    fabric_reset(3.0 * RESET_LENGTH);
    wait_quiet();
    if (error_beat_armed || error_beat_time < start || error_beat_time > start + 2.0 * RESET_LENGTH)
      fail("error beat outside the fabric reset");
    expect_register(REG_ERROR_ADDRESS, word_byte_address(upper, 176 + 256 + 9),
                    "ERROR_ADDRESS loaded in a fabric reset");
    check_registers();
    rvalid_percent = 70;

    // Core reset in mid-load, before and behind an error
    reset_during_load(60, square);
    expect_register(REG_ERROR_ADDRESS, 32'd0, "ERROR_ADDRESS after a core reset in mid-load");
    check_registers();
    error_case("error after a core reset", crossing, FAULT_SLVERR, 2, 71, NO_BEAT, 8 + 256 + 71);
    send_load(square, FAULT_SLVERR, 0, 4);
    beats_taken = 0;
    wait (beats_taken >= 40);
    core_reset(RESET_LENGTH);
    expect_register(REG_ERROR_ADDRESS, 32'd0, "ERROR_ADDRESS after a core reset behind an error");
    quiet_check();

    // Reads and writes around the update
    arready_percent   = 100;
    rvalid_percent    = 100;
    burst_delay_limit = 1;
    sweep_expected    = '{0, 0, 0};
    sweep_seen        = '{0, 0};
    for (int step = 0; step < 60; step++)
      sweep_error_read(step, 60);
    $display("error sweep: %0d reads before the update, %0d after, %0d around it (%0d old, %0d new)",
             sweep_expected[M_READ_OLD], sweep_expected[M_READ_NEW], sweep_expected[M_READ_EITHER],
             sweep_seen[M_READ_OLD], sweep_seen[M_READ_NEW]);
    if (sweep_expected[M_READ_OLD] == 0 || sweep_expected[M_READ_NEW] == 0)
      fail("error sweep did not cross the update");
    arready_percent   = 60;
    rvalid_percent    = 70;
    burst_delay_limit = 4;

    // Random loads, faults and addresses
    for (int k = 0; k < 12; k++) begin
      desc        = random_desc(29'(random_word()));
      fault_burst = random_below(m_burst_count(desc));
      first_word  = m_burst_first_word(desc, fault_burst);
      beats       = m_burst_words(desc, first_word);
      fault       = (beats > 1) ? random_range(FAULT_SLVERR, FAULT_LONG) : FAULT_LONG - random_below(2) * 2;
      extra_beat  = NO_BEAT;
      case (fault)
        FAULT_SLVERR: begin
          fault_beat = random_below(beats);
          word       = first_word + fault_beat;
          if (fault_beat < beats - 1 && chance(50))
            extra_beat = random_range(fault_beat + 1, beats - 1);
        end
        FAULT_SHORT: begin
          fault_beat = random_below(beats - 1);
          word       = first_word + fault_beat;
        end
        default: begin
          fault_beat = 0;
          word       = first_word + beats - 1;
        end
      endcase
      error_case($sformatf("random case %0d", k), desc, fault, fault_burst, fault_beat, 9'(extra_beat), word);
    end
  endtask

  // ==========================================================================
  // Test: stop on load error
  // ==========================================================================

  task automatic set_control(input logic [31:0] value);
    ahb_write_okay(REG_CONTROL, value);
    control_expected = value & 32'h3;
  endtask

  // Wait for every accepted beat to finish, with beats still queued at a held port
  task automatic wait_settled();
    int guard;

    guard = 0;
    while ((expected_pixels.size() != 0 || expected_bursts.size() != 0 || burst_active) && guard < 20000) begin
      @(posedge core_clk);
      guard++;
    end
    if (guard >= 20000)
      fail($sformatf("unit not settled: %0d pixel beats and %0d bursts expected", expected_pixels.size(),
                     expected_bursts.size()));
    repeat (40) @(posedge core_clk);
  endtask

  function automatic void send_short_spans(input int count);
    for (int k = 0; k < count; k++)
      send(span_beat(random_below(1000), random_below(700), random_range(1, 8), k[0], PHASE_NONE));
  endfunction

  // The port stays held with beats waiting, and STATUS.held reads one
  task automatic expect_held(input string name);
    logic [31:0] data;
    int          accepted;

    stop_active = 1'b1;
    accepted    = accept_times.size();
    repeat (30) @(posedge core_clk);
    if (!span_valid)
      fail($sformatf("%s: no beat waits at the span port", name));
    ahb_read_okay(REG_STATUS, data);
    if (data[3] !== 1'b1)
      fail($sformatf("%s: STATUS reads %h with the span port held", name, data));
    if (accept_times.size() != accepted)
      fail($sformatf("%s: %0d beats accepted at a held port", name, accept_times.size() - accepted));
  endtask

  // A write that releases the port, which then accepts a waiting beat
  // within three edges of the transfer's end
  task automatic release_write(input logic [7:0] address, input logic [31:0] value, input string name);
    int accepted;

    if (!span_valid)
      fail($sformatf("%s: no beat waits at the span port", name));
    stop_active     = 1'b0;
    stop_hold_until = $realtime;
    accepted        = accept_times.size();
    ahb_write_okay(address, value);
    repeat (3) @(posedge core_clk);
    if (accept_times.size() == accepted)
      fail($sformatf("%s: span port still held after the write", name));
  endtask

  // A load that fails on one beat of its single burst, and SPAN beats timed
  // to reach the port at edge 1 of the error, the edge after the one that
  // loads the ERROR bit. Gives the edges of acceptance counted from edge 0.
  task automatic timed_error_load(input int fault, input int fault_beat, input logic read_status,
                                  output int edges [$]);
    m_desc_t     desc;
    logic [31:0] data;

    desc = make_desc(29'h0001_4400, 0, 4, 4, 1, 1'b0, 1'b0);
    accept_times.delete();
    error_ready_seen = 1'b0;
    error_beat_armed = 1'b1;
    send_load(desc, fault, 0, fault_beat);
    wait (!error_beat_armed);
    @(posedge core_clk);
    #(1.0);
    send_short_spans(6);

    // A beat waits behind the running load, so the port is not yet held
    if (read_status) begin
      ahb_read_okay(REG_STATUS, data);
      if (data[3:1] !== 3'b001)
        fail($sformatf("STATUS reads %h with a beat behind a failing load", data));
    end

    wait_settled();
    edges.delete();
    foreach (accept_times[k])
      if (accept_times[k] > error_beat_time)
        edges.push_back(int'((accept_times[k] - error_beat_time) / core_period) - ERROR_LOAD_EDGES);
  endtask

  // A rejected descriptor with SPAN beats right behind it. Gives the edges
  // of acceptance counted from the LOAD's.
  task automatic rejected_load(input m_desc_t desc, output int edges [$]);
    accept_times.delete();
    send_load(desc, FAULT_NONE, 0, 0);
    send_short_spans(6);
    wait_settled();
    edges.delete();
    foreach (accept_times[k])
      edges.push_back(int'((accept_times[k] - accept_times[0]) / core_period));
  endtask

  // The last two beats from index first on taken at consecutive edges, the
  // later one in the last cycle
  function automatic logic streaming(input int first);
    if (accept_times.size() < first + 2)
      return 1'b0;
    return $realtime - accept_times[$] < core_period && accept_times[$] - accept_times[$ - 1] < 1.5 * core_period;
  endfunction

  function automatic string edge_list(input int edges [$]);
    string text;

    text = "";
    foreach (edges[k])
      text = {text, $sformatf(" %0d", edges[k])};
    return text;
  endfunction

  int sweep_cases [3][3];

  // A failing load with a write issued at a swept time around its error:
  // kind 0 clears ERROR.bus_error with stop_on_error at 1, kind 1 writes
  // stop_on_error from 0 to 1 and kind 2 from 1 to 0
  task automatic sweep_error_write(input int kind, input int step, input int steps);
    m_desc_t     desc;
    logic [31:0] data;
    int          response;
    int          bursts;
    logic        before_error;
    logic        after_error;
    realtime     beat_predicted;
    realtime     address_time;
    realtime     end_time;

    desc = make_desc(29'h0002_4000 + 29'(step * 'h100), 1, 4, 4, 1, 1'b0, 1'b0);
    set_control((kind == 1) ? 32'd0 : 32'd2);
    stop_watch       = (kind == 0);
    stop_hold_until  = NEVER;
    error_ready_seen = 1'b0;
    error_beat_armed = 1'b1;
    bursts = bursts_checked;
    send_load(desc, FAULT_SLVERR, 0, 20);
    wait (bursts_checked != bursts);

    // Beat 20 is taken 21 cycles after the AR handshake at the full rate
    beat_predicted = $realtime + 21.0 * core_period;
    #(beat_predicted - 50.0 + 70.0 * real'(step) / real'(steps) - $realtime);
    stop_hold_until = $realtime;
    case (kind)
      0:       ahb_write(REG_ERROR, 32'd1 << ERROR_BUS, response);
      1:       ahb_write(REG_CONTROL, 32'd2, response);
      default: ahb_write(REG_CONTROL, 32'd0, response);
    endcase
    if (response != RESPONSE_OKAY)
      fail("write beside a load error not answered OKAY");
    address_time = transfer_address_time;
    end_time     = transfer_end_time;
    wait_quiet();
    if (error_beat_armed || !error_ready_seen)
      fail("sweep load returned no error beat");

    // The core takes the write at edge 0 or before it, or after it
    before_error = m_read_outcome(address_time, end_time, error_beat_time, core_period, fabric_period)
                   == M_READ_OLD;
    after_error  = m_read_outcome(address_time, end_time, error_beat_time + core_period, core_period,
                                  fabric_period) == M_READ_NEW;
    sweep_cases[kind][before_error ? 0 : after_error ? 2 : 1]++;
    ahb_read_okay(REG_ERROR, data);
    case (kind)
      0: begin
        if (before_error && !data[ERROR_BUS])
          fail($sformatf("ERROR reads %h after a clearing write at or before the error's edge", data));
        if (after_error && data[ERROR_BUS])
          fail($sformatf("ERROR reads %h after a clearing write behind the error", data));
        error_expected[ERROR_BUS] = data[ERROR_BUS];
      end
      1: begin
        if (before_error && error_ready_sample)
          fail("span_ready high at edge 2 of an error with stop_on_error written 1 before it");
        if (after_error && !error_ready_sample)
          fail("span_ready low at edge 2 of an error with stop_on_error written 1 after it");
        control_expected = 32'd2;
      end
      default: begin
        if (before_error && !error_ready_sample)
          fail("span_ready low at edge 2 of an error with stop_on_error written 0 before it");
        if (after_error && error_ready_sample)
          fail("span_ready high at edge 2 of an error with stop_on_error written 0 after it");
        control_expected = 32'd0;
      end
    endcase
    stop_watch = 1'b0;
    check_registers();
    clear_errors();
  endtask

  task automatic test_stop_on_error();
    m_desc_t     good;
    m_desc_t     rejected;
    int          reference [$];
    int          stopped [$];
    int          expected [$];
    int          faults [3];
    int          fault_beats [3];
    int          fault_bits [3];
    string       fault_names [3];
    logic [31:0] written [4];
    logic [23:0] coef [3][3];
    logic [31:0] data;
    int          response;
    int          accepted;
    realtime     stream_time;
    realtime     release_time;

    arready_percent   = 100;
    rvalid_percent    = 100;
    burst_delay_limit = 1;
    random_planes(coef);
    send_planes(coef);

    // CONTROL keeps bits 1:0 alone
    check_registers();
    written = '{32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h0000_0001, 32'hFFFF_FFFC};
    foreach (written[k]) begin
      set_control(written[k]);
      expect_register(REG_CONTROL, control_expected, "CONTROL");
    end

    // No error, no stop
    good = make_desc(29'h0000_9040, 0, 5, 5, 6, 1'b0, 1'b1);
    set_control(32'd2);
    load_texture(good, 101);
    random_primitives(2, 4);
    quiet_check();

    // Bus and burst errors, with the port released by a clear of the bit,
    // by stop_on_error written 0 and by a clear of every bit
    faults      = '{FAULT_SLVERR, FAULT_SHORT, FAULT_LONG};
    fault_beats = '{10, 10, 0};
    fault_bits  = '{ERROR_BUS, ERROR_BURST, ERROR_BURST};
    fault_names = '{"bad response", "early RLAST", "missing RLAST"};
    for (int k = 0; k < 3; k++) begin
      set_control(32'd0);
      timed_error_load(faults[k], fault_beats[k], 1'b0, reference);
      quiet_check();
      clear_errors();
      if (reference.size() < 2 || reference[0] != 1)
        fail($sformatf("%s: without stop_on_error beats accepted at edges%s, expected edge 1 and later",
                       fault_names[k], edge_list(reference)));

      set_control(32'd2);
      stop_watch      = 1'b1;
      stop_hold_until = NEVER;
      timed_error_load(faults[k], fault_beats[k], k == 0, stopped);
      $display("stop %s: beats accepted at edges%s, with stop_on_error at edges%s", fault_names[k],
               edge_list(reference), edge_list(stopped));
      expected.delete();
      foreach (reference[n])
        if (reference[n] <= 1)
          expected.push_back(reference[n]);
      if (stopped != expected)
        fail($sformatf("%s: beats accepted at edges%s, expected%s", fault_names[k], edge_list(stopped),
                       edge_list(expected)));
      expect_held(fault_names[k]);
      check_registers();
      expect_register(REG_ERROR_ADDRESS, error_address_expected, "ERROR_ADDRESS with stop_on_error set");

      case (k)
        0: begin
          error_expected[fault_bits[k]] = 1'b0;
          release_write(REG_ERROR, 32'd1 << fault_bits[k], "clear of the load error bit");
        end
        1: begin
          control_expected = 32'd0;
          release_write(REG_CONTROL, 32'd0, "stop_on_error written 0");
        end
        default: begin
          error_expected = 5'd0;
          release_write(REG_ERROR, 32'h1F, "clear of every ERROR bit");
        end
      endcase
      stop_watch = 1'b0;
      quiet_check();
      clear_errors();
    end

    // Rejected descriptor, whose beats behind it are taken up to the error
    rejected = make_desc(29'h0003_0000, 2, 3, 3, 1, 1'b0, 1'b0);
    set_control(32'd0);
    rejected_load(rejected, reference);
    quiet_check();
    clear_errors();
    set_control(32'd2);
    rejected_load(rejected, stopped);
    $display("stop rejected descriptor: beats accepted at edges%s, with stop_on_error at edges%s",
             edge_list(reference), edge_list(stopped));
    if (stopped.size() < 1 || stopped.size() >= reference.size() || stopped != reference[0:stopped.size() - 1])
      fail($sformatf("rejected descriptor: beats accepted at edges%s, without stop_on_error%s", edge_list(stopped),
                     edge_list(reference)));
    expect_held("rejected descriptor");
    check_registers();

    // With stop_on_error at 0 a bus error and a rejected descriptor stop nothing
    control_expected = 32'd0;
    release_write(REG_CONTROL, 32'd0, "stop_on_error written 0");
    send_load(good, FAULT_SLVERR, 1, 40);
    send_short_spans(4);
    quiet_check();

    // stop_on_error written 1 while beats stream and load errors are set.
    // SPAN beats are placed after the first 30 beats, so that none slows the
    // port around the write.
    accepted = accept_times.size();
    for (int k = 0; k < 60; k++)
      if (k >= 30 && k % 5 == 4)
        send(span_beat(random_below(1000), random_below(700), random_range(1, 4), 1'b0, PHASE_NONE));
      else
        send(plane_beat(k % 3, source.random_slope(-9, -2), source.random_slope(-9, -2), source.random_slope(-2, 2)));

    // Two beats accepted at consecutive edges
    for (int guard = 0; !streaming(accepted); guard++) begin
      if (guard == 200) begin
        fail("beats not streaming before the write of stop_on_error");
        break;
      end
      @(negedge core_clk);
    end

    ahb_access(1'b1, REG_CONTROL, 3'd2, 32'd2, response, data);
    if (response != RESPONSE_OKAY)
      fail("write of CONTROL not answered OKAY");
    control_expected = 32'd2;
    stream_time  = transfer_address_time + 2.5 * core_period;
    release_time = transfer_end_time - 2.0 * fabric_period + 1.5 * core_period;
    wait_settled();

    // The core takes the write two edges after its address phase at the
    // earliest, and the port still takes a beat at the edge after that.
    if (accept_times.size() == accepted || accept_times[$] < stream_time)
      fail($sformatf("beats not streaming into the write of stop_on_error: last beat at %0t, address phase at %0t",
                     (accept_times.size() == accepted) ? 0.0 : accept_times[$], transfer_address_time));
    if (accept_times[$] > release_time)
      fail($sformatf("beat accepted at %0t, stop_on_error written by %0t", accept_times[$],
                     transfer_end_time - 2.0 * fabric_period));
    expect_held("stop_on_error written 1 with load errors set");

    // A clear of some bits keeps the port held, and so does hold alone
    ahb_write_okay(REG_ERROR, 32'd1 << ERROR_BUS);
    error_expected[ERROR_BUS] = 1'b0;
    expect_held("desc_rejected left set");
    ahb_write_okay(REG_ERROR, (32'd1 << ERROR_INVALID) | (32'd1 << ERROR_BAD_BEAT));
    error_expected[ERROR_INVALID] = 1'b0;
    expect_held("invalid_span and bad_beat cleared");
    check_registers();
    set_control(32'd3);
    expect_held("hold and stop_on_error");
    expect_register(REG_ERROR_ADDRESS, error_address_expected, "ERROR_ADDRESS with CONTROL 3");
    set_control(32'd2);
    expect_held("hold cleared, stop_on_error left");
    set_control(32'd3);
    ahb_write_okay(REG_ERROR, 32'd1 << ERROR_REJECTED);
    error_expected[ERROR_REJECTED] = 1'b0;
    expect_held("load errors cleared, hold left");
    check_registers();
    control_expected = 32'd2;
    release_write(REG_CONTROL, 32'd2, "hold written 0 with no load error");
    wait_quiet();

    // invalid_span and bad_beat stop nothing
    send_short_spans(4);
    send({2'd3, 126'h5A5A});
    send(plane_beat(3, 24'h3F0000, 24'h3F0000, 24'h3F0000));
    random_primitives(1, 4);
    quiet_check();
    expect_register(REG_ERROR, (32'd1 << ERROR_INVALID) | (32'd1 << ERROR_BAD_BEAT), "ERROR after spans and bad beats");
    load_texture(good, 102);
    random_primitives(1, 4);
    quiet_check();
    clear_errors();

    // Writes around the error's edge
    sweep_cases = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
    for (int step = 0; step < 48; step++)
      sweep_error_write(step % 3, step / 3, 16);
    for (int kind = 0; kind < 3; kind++) begin
      $display("stop sweep %0d: %0d writes at or before the error's edge, %0d around it, %0d after it", kind,
               sweep_cases[kind][0], sweep_cases[kind][1], sweep_cases[kind][2]);
      if (sweep_cases[kind][0] == 0 || sweep_cases[kind][2] == 0)
        fail("stop sweep did not cross the error's edge");
    end

    // Core reset with the port held, and a write in the first fabric cycle after it
    set_control(32'd2);
    rejected_load(rejected, stopped);
    expect_held("rejected descriptor before a core reset");
    stop_active = 1'b0;
    leave_core_edge();
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    @(posedge fabric_clk);
    #(1.0);
    leave_core_edge();
    core_rst_n   = 1'b1;
    release_time = $realtime;
    ahb_write(REG_CONTROL, 32'd3, response);
    if (transfer_address_time - release_time > fabric_period)
      fail("write after the core reset not in the first fabric cycle");
    if (response != RESPONSE_ERROR)
      fail("write in the first fabric cycle after a core reset not answered ERROR");
    expect_register(REG_CONTROL, 32'd0, "CONTROL after a core reset");
    quiet_check();

    // Fabric reset with the port held, and a read in the first cycle after it
    set_control(32'd2);
    rejected_load(rejected, stopped);
    expect_held("rejected descriptor before a fabric reset");
    fabric_reset_then_read();
    expect_register(REG_ERROR, {27'd0, error_expected}, "ERROR after a fabric reset");
    expect_held("port after a fabric reset");
    error_expected = 5'd0;
    release_write(REG_ERROR, 32'h1F, "clear after a fabric reset");
    quiet_check();
    set_control(32'd0);
    load_texture(good, 103);
    random_primitives(1, 4);
    quiet_check();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real fabric_phase;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.299;

    source = new(seed);
    $timeformat(-9, 1, " ns", 0);
    fabric_period = 10.0 * (1.0 + 0.001 * real'(int'(seed % 9) - 4));
    fabric_phase  = real'(random_below(10000)) / 1000.0;

    // Port and bench state
    failures          = 0;
    beats_checked     = 0;
    bursts_checked    = 0;
    transfers_checked = 0;
    core_cycle        = 0;
    core_clk          = 1'b0;
    fabric_clk        = 1'b0;
    core_rst_n        = 1'b1;
    fabric_rst_n      = 1'b1;
    span_valid        = 1'b0;
    span_data         = '0;
    pix_ready         = 1'b0;
    axi_arready       = 1'b0;
    axi_rvalid        = 1'b0;
    axi_rdata         = '0;
    axi_rresp         = 2'b00;
    axi_rlast         = 1'b0;
    ahb_hsel          = 1'b0;
    ahb_haddr         = 8'd0;
    ahb_htrans        = 2'b00;
    ahb_hwrite        = 1'b0;
    ahb_hsize         = 3'd2;
    ahb_hwdata        = 32'd0;
    scan_in           = '0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    ahb_busy          = 1'b0;
    traffic_on        = 1'b0;
    traffic_done      = 1'b1;
    span_gap          = 0;
    span_gap_percent  = 0;
    pix_ready_percent = 100;
    arready_percent   = 100;
    rvalid_percent    = 100;
    burst_active      = 1'b0;
    burst_delay_limit = 4;
    beats_taken       = 0;
    bursts_ended      = 0;
    core_clock_stopped = 1'b0;
    core_rise_time    = 0.0;
    fabric_rise_time  = 0.0;
    pix_held          = 1'b0;
    ar_held           = 1'b0;
    error_beat_armed  = 1'b0;
    error_beat_time   = 0.0;
    stop_active       = 1'b0;
    stop_watch        = 1'b0;
    stop_hold_until   = NEVER;
    error_ready_seen  = 1'b1;
    error_ready_sample = 1'b0;
    core_release_cycles = 0;
    core_reset_acted    = 1'b0;
    core_resets       = 0;
    core_release_time = 0.0;
    for (int p = 0; p < 3; p++) begin
      phase_first[p]  = -1;
      phase_last[p]   = -1;
      phase_pixels[p] = 0;
    end
    scoreboard_reset();

    fork
      run_clock(core_period, core_period / 2.0, 1'b1);
      run_clock(fabric_period, fabric_phase, 1'b0);
    join_none

    // Watchdog
    fork
      begin
        #(1_500_000.0);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets at their minimum length, with a falling edge even from a random start
    #(0.1);
    both_resets(RESET_LENGTH);
    repeat (4) @(posedge core_clk);

    $display("test %s seed %0d core %0.3f ns fabric %0.3f ns", test_name, seed, core_period, fabric_period);
    case (test_name)
      "workload":      test_workload();
      "backpressure":  test_backpressure();
      "reload":        test_reload();
      "short_spans":   test_short_spans();
      "axi_errors":    test_axi_errors();
      "quad_order":    test_quad_order();
      "resets":        test_resets();
      "bridge_sweep":  test_bridge_sweep();
      "error_address": test_error_address();
      "stop_on_error": test_stop_on_error();
      default:         fail($sformatf("no test %s", test_name));
    endcase

    repeat (10) @(posedge core_clk);
    if (expected_pixels.size() != 0)
      fail($sformatf("%0d pixel beats never returned", expected_pixels.size()));
    $display("cycles %0d, pixel beats %0d, bursts %0d, register transfers %0d", core_cycle, beats_checked,
             bursts_checked, transfers_checked);
    if (beats_checked == 0 || bursts_checked == 0 || transfers_checked == 0)
      fail("run checked no pixel beat, burst or register transfer");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
