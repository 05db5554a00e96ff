// ============================================================================
// tmu_axi_reader.sv
// AXI4 texture reader, descriptor check and load broadcast
// ============================================================================

module tmu_axi_reader
  import tmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // LOAD beat
  input  logic                   load_start,
  input  logic [28:0]            load_base,
  input  logic [1:0]             load_format,
  input  logic [2:0]             load_log_width,
  input  logic [2:0]             load_log_height,
  input  logic [2:0]             load_levels,
  input  logic                   load_clamp_u,
  input  logic                   load_clamp_v,

  // Active descriptor
  output logic [28:0]            tex_base,
  output logic [1:0]             tex_format,
  output logic [2:0]             tex_log_width,
  output logic [2:0]             tex_log_height,
  output logic [2:0]             tex_levels,
  output logic                   tex_clamp_u,
  output logic                   tex_clamp_v,
  output logic                   window_valid,
  output logic                   loading,

  // Error events
  output logic                   desc_rejected,
  output logic                   bus_error,
  output logic                   burst_error,
  output logic [28:0]            failed_beat_address,

  // AXI4 read
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [31:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [2:0]             axi_arprot,
  output logic [3:0]             axi_arcache,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [63:0]            axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // Load broadcast, one register stage per pipe
  output logic [3:0]             ld_valid,
  output logic [3:0][9:0]        ld_addr,
  output logic [3:0][63:0]       ld_data
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    ADDRESS,
    DATA,
    FINISH
  } state_t;

  state_t      state;

  // Requested descriptor
  logic [28:0] request_base;
  logic [1:0]  request_format;
  logic [2:0]  request_log_width;
  logic [2:0]  request_log_height;
  logic [2:0]  request_levels;
  logic        request_clamp_u;
  logic        request_clamp_v;

  // Chain size
  logic [15:0] chain_texels;
  logic [10:0] chain_words;
  logic        reject;

  // Burst issue
  logic [10:0] total_words;
  logic [10:0] issued_words;
  logic [10:0] remaining_words;
  logic [28:0] next_word_address;
  logic [8:0]  page_room;
  logic [8:0]  burst_words;

  // Beat capture
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [1:0]  beat_response;
  logic        beat_last;
  logic [8:0]  beat_index;
  logic [8:0]  beat_count;
  logic        beat_expected_last;
  logic        beat_bad_response;
  logic        beat_bad_last;
  logic        beat_write;
  logic        failed;

  // Quad walk
  logic [2:0]  walk_level;
  logic [5:0]  walk_qx;
  logic [5:0]  walk_qy;
  logic [7:0]  walk_bank_base;
  logic [2:0]  level_log_width;
  logic [2:0]  level_log_height;
  logic [2:0]  level_log_quads_wide;
  logic [2:0]  level_log_quads_high;
  logic [2:0]  level_log_pairs_wide;
  logic [2:0]  level_log_pairs_high;
  logic [5:0]  level_last_qx;
  logic [5:0]  level_last_qy;
  logic [7:0]  level_words_per_bank;
  logic [1:0]  quad_bank;
  logic [7:0]  quad_word;

  // Descriptor check
  always_comb begin
    logic [2:0] width_shift;
    logic [2:0] height_shift;
    logic [2:0] quad_width_shift;
    logic [2:0] quad_height_shift;
    chain_texels = 16'd0;
    chain_words  = 11'd0;
    for (int level = 0; level < 7; level++) begin
      width_shift       = (request_log_width > 3'(level)) ? request_log_width - 3'(level) : 3'd0;
      height_shift      = (request_log_height > 3'(level)) ? request_log_height - 3'(level) : 3'd0;
      quad_width_shift  = (width_shift != 3'd0) ? width_shift - 3'd1 : 3'd0;
      quad_height_shift = (height_shift != 3'd0) ? height_shift - 3'd1 : 3'd0;
      if (3'(level) < request_levels) begin
        chain_texels = chain_texels + (16'd1 << ({1'b0, width_shift} + {1'b0, height_shift}));
        chain_words  = chain_words + (11'd1 << ({1'b0, quad_width_shift} + {1'b0, quad_height_shift}));
      end
    end
  end

  assign reject = (request_format != FORMAT_RGB565 && request_format != FORMAT_ARGB4444)
               || (request_log_width == 3'd7)
               || (request_log_height == 3'd7)
               || (request_levels == 3'd0)
               || ({1'b0, request_levels} > 4'd1 + {1'b0, (request_log_width > request_log_height) ? request_log_width : request_log_height})
               || (chain_texels > 16'd4096);

  // Burst length
  // A burst stops at the next 2 KiB page, 256 words.
  assign remaining_words   = total_words - issued_words;
  assign next_word_address = request_base + {18'd0, issued_words};
  assign page_room         = 9'd256 - {1'b0, next_word_address[7:0]};
  assign burst_words       = (remaining_words < {2'd0, page_room}) ? remaining_words[8:0] : page_room;

  // Level geometry
  assign level_log_width      = (request_log_width > walk_level) ? request_log_width - walk_level : 3'd0;
  assign level_log_height     = (request_log_height > walk_level) ? request_log_height - walk_level : 3'd0;
  assign level_log_quads_wide = (level_log_width != 3'd0) ? level_log_width - 3'd1 : 3'd0;
  assign level_log_quads_high = (level_log_height != 3'd0) ? level_log_height - 3'd1 : 3'd0;
  assign level_log_pairs_wide = (level_log_width > 3'd2) ? level_log_width - 3'd2 : 3'd0;
  assign level_log_pairs_high = (level_log_height > 3'd2) ? level_log_height - 3'd2 : 3'd0;
  assign level_last_qx        = 6'((7'd1 << level_log_quads_wide) - 7'd1);
  assign level_last_qy        = 6'((7'd1 << level_log_quads_high) - 7'd1);
  assign level_words_per_bank = 8'(9'd1 << ({1'b0, level_log_pairs_wide} + {1'b0, level_log_pairs_high}));

  // Bank and word of the quad
  assign quad_bank = {walk_qy[0], walk_qx[0]};
  assign quad_word = walk_bank_base + 8'({3'd0, walk_qy[5:1]} << level_log_pairs_wide) + {3'd0, walk_qx[5:1]};

  // Beat checks
  assign beat_expected_last = (beat_index == beat_count - 9'd1);
  assign beat_bad_response  = beat_valid && !failed && (beat_response != 2'b00);
  assign beat_bad_last      = beat_valid && !failed && (beat_response == 2'b00) && (beat_last != beat_expected_last);
  assign beat_write         = beat_valid && !failed && (beat_response == 2'b00) && (beat_last == beat_expected_last);

  // Address of the failed beat
  // Valid while bus_error or burst_error is high: beat_index has then counted
  // the failed beat, and axi_araddr holds its burst, since no burst follows an
  // error. No burst crosses a 2 KiB page, so the low eight bits take the sum.
  assign failed_beat_address = {axi_araddr[31:11], axi_araddr[10:3] + beat_index[7:0] - 8'd1};

  // R channel capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid && axi_rready) begin
      beat_data     <= axi_rdata;
      beat_response <= axi_rresp;
      beat_last     <= axi_rlast;
    end
  end

  // Load sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      loading        <= 1'b0;
      window_valid   <= 1'b0;
      desc_rejected  <= 1'b0;
      bus_error      <= 1'b0;
      burst_error    <= 1'b0;
      failed         <= 1'b0;
      total_words    <= 11'd0;
      issued_words   <= 11'd0;
      beat_index     <= 9'd0;
      beat_count     <= 9'd0;
      axi_arvalid    <= 1'b0;
      axi_araddr     <= 32'd0;
      axi_arlen      <= 8'd0;
      axi_rready     <= 1'b0;
      walk_level     <= 3'd0;
      walk_qx        <= 6'd0;
      walk_qy        <= 6'd0;
      walk_bank_base <= 8'd0;
    end else begin
      desc_rejected <= 1'b0;
      bus_error     <= beat_bad_response;
      burst_error   <= beat_bad_last;

      if (axi_rvalid && axi_rready && axi_rlast) begin
        axi_rready <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (load_start) begin
            state   <= CHECK;
            loading <= 1'b1;
          end
        end

        CHECK: begin
          window_valid   <= 1'b0;
          failed         <= 1'b0;
          total_words    <= chain_words;
          issued_words   <= 11'd0;
          walk_level     <= 3'd0;
          walk_qx        <= 6'd0;
          walk_qy        <= 6'd0;
          walk_bank_base <= 8'd0;
          if (reject) begin
            state         <= IDLE;
            loading       <= 1'b0;
            desc_rejected <= 1'b1;
          end else begin
            state <= ADDRESS;
          end
        end

        ADDRESS: begin
          if (!axi_arvalid) begin
            axi_arvalid <= 1'b1;
            axi_araddr  <= {next_word_address, 3'd0};
            axi_arlen   <= 8'(burst_words - 9'd1);
            beat_count  <= burst_words;
            beat_index  <= 9'd0;
          end else if (axi_arready) begin
            axi_arvalid  <= 1'b0;
            axi_rready   <= 1'b1;
            issued_words <= issued_words + {2'd0, beat_count};
            state        <= DATA;
          end
        end

        DATA: begin
          if (beat_valid) begin
            beat_index <= beat_index + 9'd1;
            if (beat_bad_response || beat_bad_last) begin
              failed <= 1'b1;
            end
            if (beat_write) begin
              if (walk_qx != level_last_qx) begin
                walk_qx <= walk_qx + 6'd1;
              end else if (walk_qy != level_last_qy) begin
                walk_qx <= 6'd0;
                walk_qy <= walk_qy + 6'd1;
              end else begin
                walk_qx        <= 6'd0;
                walk_qy        <= 6'd0;
                walk_level     <= walk_level + 3'd1;
                walk_bank_base <= walk_bank_base + level_words_per_bank;
              end
            end
            if (beat_last) begin
              if (failed || beat_bad_response || beat_bad_last || issued_words == total_words) begin
                state <= FINISH;
              end else begin
                state <= ADDRESS;
              end
            end
          end
        end

        default: begin
          state        <= IDLE;
          loading      <= 1'b0;
          window_valid <= !failed;
        end
      endcase
    end
  end

  // Descriptor registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_base       <= 29'd0;
      request_format     <= 2'd0;
      request_log_width  <= 3'd0;
      request_log_height <= 3'd0;
      request_levels     <= 3'd0;
      request_clamp_u    <= 1'b0;
      request_clamp_v    <= 1'b0;
      tex_base           <= 29'd0;
      tex_format         <= 2'd0;
      tex_log_width      <= 3'd0;
      tex_log_height     <= 3'd0;
      tex_levels         <= 3'd0;
      tex_clamp_u        <= 1'b0;
      tex_clamp_v        <= 1'b0;
    end else begin
      if (state == IDLE && load_start) begin
        request_base       <= load_base;
        request_format     <= load_format;
        request_log_width  <= load_log_width;
        request_log_height <= load_log_height;
        request_levels     <= load_levels;
        request_clamp_u    <= load_clamp_u;
        request_clamp_v    <= load_clamp_v;
      end
      if (state == CHECK && !reject) begin
        tex_base       <= request_base;
        tex_format     <= request_format;
        tex_log_width  <= request_log_width;
        tex_log_height <= request_log_height;
        tex_levels     <= request_levels;
        tex_clamp_u    <= request_clamp_u;
        tex_clamp_v    <= request_clamp_v;
      end
    end
  end

  // Load broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= 4'd0;
    end else begin
      ld_valid <= {4{state == DATA && beat_write}};
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (state == DATA && beat_write) begin
        ld_addr[pipe] <= {quad_bank, quad_word};
        ld_data[pipe] <= beat_data;
      end
    end
  end

  // Fixed AR fields
  assign axi_arsize  = 3'd3;
  assign axi_arburst = 2'b01;
  assign axi_arprot  = 3'd0;
  assign axi_arcache = 4'd0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid && state != DATA));
    end
  end

endmodule
