// ============================================================================
// tmu_ahb_slave.sv
// AHB-Lite slave and fabric side of the bridge
// ============================================================================

module tmu_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hresetn,
  input  logic        test_mode,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Bridge
  output logic        bridge_request,
  output logic [5:0]  bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data,
  input  logic        bridge_error,
  input  logic        core_active
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REQUEST,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  state_t      state;
  logic        live;
  logic        held;
  logic        held_new;
  logic        capture;
  logic        address_phase;
  logic [5:0]  phase_address;
  logic        phase_write;
  logic        phase_legal;
  logic        acknowledge_seen;
  logic        core_active_seen;

  // Synchronizers
  // Neither has a reset, so after a fabric reset they show the core side as
  // it is, and a stale acknowledge keeps a new request from starting.
  tmu_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bridge_acknowledge),
    .q     (acknowledge_seen)
  );

  tmu_sync u_core_active_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_active),
    .q     (core_active_seen)
  );

  // Address phase
  assign address_phase = ahb_hsel && ahb_hready && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ);

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_address <= ahb_haddr[7:2];
      phase_write   <= ahb_hwrite;
      phase_legal   <= (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);
    end
  end

  // Held address phase
  // HRESETn is released asynchronously, and the reset synchronizer releases
  // the transfer state two or three edges later. An address phase sampled
  // in between, which HREADY high from the default slave of a shared segment
  // lets through, is held here with HREADYOUT low in its data phase and
  // served once the state is live. Neither register has a reset, since both
  // sample while the synchronized reset is low. An address phase sampled at
  // edge m was sampled with HRESETn high exactly when the synchronized reset
  // is high after edge m + 1, unless the release met the synchronizer's setup
  // window at edge m (interface document, section 6). So at the second edge
  // after its capture a held phase is dropped if that reset is still low: it
  // was sampled in reset, and it is never executed. A reset that falls while
  // a phase is held drops it in the same way. With test_mode high the
  // synchronizer is bypassed, the state is live from the first edge after
  // the release, and rst_n is HRESETn itself, so a phase is held only if
  // sampled with it high.
  assign capture = ahb_hready && address_phase && !live && (rst_n || !test_mode);

  always_ff @(posedge clk) begin
    held_new <= capture;
    if (ahb_hready)
      held <= capture;
    else if (live || (!held_new && !rst_n))
      held <= 1'b0;
  end

  // Transfer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live           <= 1'b0;
      state          <= IDLE;
      bridge_request <= 1'b0;
    end else begin
      live <= 1'b1;
      case (state)
        IDLE, DONE, ERROR_SECOND: begin
          state <= (live && (address_phase || held)) ? DECODE : IDLE;
        end
        DECODE: begin
          if (!phase_legal || !core_active_seen) begin
            state <= ERROR_FIRST;
          end else if (!acknowledge_seen) begin
            state          <= REQUEST;
            bridge_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (!core_active_seen) begin
            state          <= ERROR_FIRST;
            bridge_request <= 1'b0;
          end else if (acknowledge_seen) begin
            state          <= bridge_error ? ERROR_FIRST : DONE;
            bridge_request <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request payload
  // Loaded only as a request starts and never reset, so the core side
  // always captures a settled value.
  always_ff @(posedge clk) begin
    if (state == DECODE && phase_legal && core_active_seen && !acknowledge_seen) begin
      bridge_address    <= phase_address;
      bridge_write      <= phase_write;
      bridge_write_data <= ahb_hwdata;
    end
  end

  // Read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (state == REQUEST && core_active_seen && acknowledge_seen) begin
      ahb_hrdata <= bridge_read_data;
    end
  end

  // Response
  // HRESETn itself drives HREADYOUT high while it is low, as AHB-Lite asks.
  // No register can do it: no clock edge passes between HRESETn low and the
  // first cycle after it rises. From then until the synchronizer has released
  // this logic, and while a held address phase waits, HREADYOUT is low, so
  // that a data phase of this slave completes only once the logic behind it
  // serves the transfer.
  assign ahb_hreadyout = !ahb_hresetn ||
                         (live && !held && ((state == IDLE) || (state == DONE) || (state == ERROR_SECOND)));
  assign ahb_hresp     = (state == ERROR_FIRST) || (state == ERROR_SECOND);

endmodule
