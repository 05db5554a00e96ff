// ============================================================================
// tmu_regs.sv
// Core register file and core side of the bridge
// ============================================================================

module tmu_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Bridge
  input  logic        bridge_request,
  input  logic [5:0]  bridge_address,
  input  logic        bridge_write,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_read_data,
  output logic        bridge_error,
  output logic        core_active,

  // Control
  output logic        hold,
  output logic        port_hold,

  // Status
  input  logic        window_valid,
  input  logic        loading,
  input  logic        busy,
  input  logic        skid_empty,

  // Error events
  input  logic        set_bus_error,
  input  logic        set_burst_error,
  input  logic        set_desc_rejected,
  input  logic        set_invalid_span,
  input  logic        set_bad_beat,
  input  logic [28:0] failed_beat_address,

  // Descriptor
  input  logic [28:0] tex_base,
  input  logic [12:0] tex_format,

  // Counter events
  input  logic [2:0]  pixel_increment,
  input  logic        span_executed,
  input  logic        load_executed
);

  localparam logic [2:0] OFFSET_CONTROL     = 3'd0;
  localparam logic [2:0] OFFSET_STATUS      = 3'd1;
  localparam logic [2:0] OFFSET_ERROR       = 3'd2;
  localparam logic [2:0] OFFSET_TEX_BASE    = 3'd3;
  localparam logic [2:0] OFFSET_TEX_FORMAT  = 3'd4;
  localparam logic [2:0] OFFSET_PIXEL_COUNT = 3'd5;
  localparam logic [2:0] OFFSET_SPAN_COUNT  = 3'd6;
  localparam logic [2:0] OFFSET_LOAD_COUNT  = 3'd7;
  localparam logic [5:0] WORD_ERROR_ADDRESS = 6'd8;

  typedef enum logic [1:0] {
    WAIT_RELEASE,
    IDLE,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        access;
  logic        mapped;
  logic        error_address_read;
  logic        write_strobe;
  logic [2:0]  offset;
  logic [31:0] read_value;
  logic [28:0] error_address;
  logic [4:0]  error_bits;
  logic [4:0]  error_set;
  logic [31:0] pixel_count;
  logic        pixel_written;
  logic [31:0] span_count;
  logic [31:0] load_count;
  logic        held;
  logic        stop_on_error;
  logic        load_error;

  // Request synchronizer
  // No reset, so after a core reset a request still raised is seen and
  // waited out rather than executed.
  tmu_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bridge_request),
    .q     (request_seen)
  );

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= WAIT_RELEASE;
      bridge_acknowledge <= 1'b0;
      core_active        <= 1'b0;
    end else begin
      core_active <= 1'b1;
      case (state)
        WAIT_RELEASE: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state              <= ACKNOWLEDGE;
            bridge_acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state              <= IDLE;
            bridge_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign access       = (state == IDLE) && request_seen;
  assign offset       = bridge_address[2:0];
  assign mapped       = (bridge_address[5:3] == 3'd0);
  assign write_strobe = access && mapped && bridge_write;
  assign error_address_read = (bridge_address == WORD_ERROR_ADDRESS);

  // Response payload
  // Loaded only as an access is made and never reset, for the same reason
  // as the request payload. A write returns zero.
  always_ff @(posedge clk) begin
    if (access) begin
      bridge_read_data <= bridge_write ? 32'd0 : read_value;
      bridge_error     <= !(mapped || error_address_read);
    end
  end

  // Span port hold
  // CONTROL.hold, or CONTROL.stop_on_error with a load error in ERROR
  assign load_error = |error_bits[2:0];
  assign port_hold  = hold || (stop_on_error && load_error);

  // Read multiplexer
  assign held = port_hold && skid_empty;

  // Words 0 to 7 by the low three address bits, word 8 ERROR_ADDRESS. An
  // unmapped word, answered with ERROR, reads the register of its low bits.
  always_comb begin
    if (error_address_read) begin
      read_value = {error_address, 3'd0};
    end else begin
      case (offset)
        OFFSET_CONTROL:     read_value = {30'd0, stop_on_error, hold};
        OFFSET_STATUS:      read_value = {28'd0, held, busy, loading, window_valid};
        OFFSET_ERROR:       read_value = {27'd0, error_bits};
        OFFSET_TEX_BASE:    read_value = {tex_base, 3'd0};
        OFFSET_TEX_FORMAT:  read_value = {19'd0, tex_format};
        OFFSET_PIXEL_COUNT: read_value = pixel_count;
        OFFSET_SPAN_COUNT:  read_value = span_count;
        default:            read_value = load_count;
      endcase
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold          <= 1'b0;
      stop_on_error <= 1'b0;
    end else if (write_strobe && offset == OFFSET_CONTROL) begin
      hold          <= bridge_write_data[0];
      stop_on_error <= bridge_write_data[1];
    end
  end

  // Error bits
  // A hardware set in the cycle of a clearing write wins.
  assign error_set = {set_bad_beat, set_invalid_span, set_desc_rejected, set_burst_error, set_bus_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_bits <= 5'd0;
    end else if (write_strobe && offset == OFFSET_ERROR) begin
      error_bits <= (error_bits & ~bridge_write_data[4:0]) | error_set;
    end else begin
      error_bits <= error_bits | error_set;
    end
  end

  // Error address
  // Loaded at the same edge as the ERROR bit of a load's first error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_address <= 29'd0;
    end else if (set_bus_error || set_burst_error) begin
      error_address <= failed_beat_address;
    end
  end

  // Counters
  // A write loads the counter and that cycle's increment is lost. The pixel
  // increment arrives one cycle late, so the one after a write is dropped
  // and the count runs one cycle behind the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_written <= 1'b0;
      pixel_count   <= 32'd0;
      span_count    <= 32'd0;
      load_count    <= 32'd0;
    end else begin
      pixel_written <= write_strobe && offset == OFFSET_PIXEL_COUNT;

      if (write_strobe && offset == OFFSET_PIXEL_COUNT) begin
        pixel_count <= bridge_write_data;
      end else if (!pixel_written) begin
        pixel_count <= pixel_count + {29'd0, pixel_increment};
      end

      if (write_strobe && offset == OFFSET_SPAN_COUNT) begin
        span_count <= bridge_write_data;
      end else if (span_executed) begin
        span_count <= span_count + 32'd1;
      end

      if (write_strobe && offset == OFFSET_LOAD_COUNT) begin
        load_count <= bridge_write_data;
      end else if (load_executed) begin
        load_count <= load_count + 32'd1;
      end
    end
  end

endmodule
