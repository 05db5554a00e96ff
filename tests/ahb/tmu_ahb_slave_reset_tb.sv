// ============================================================================
// tmu_ahb_slave_reset_tb.sv
// Directed test of the AHB-Lite slave around the fabric reset's release
// ============================================================================
//
// The slave with the fabric reset synchronizer of the top, a core side that
// answers every bridge request from a register array, and a segment that can
// be dedicated (HREADY is this slave's HREADYOUT) or shared with other slaves
// (with no data phase open, the interconnect's default slave drives HREADY
// high). Rule (interface document, section 6): a transfer whose address
// phase is sampled at any edge after HRESETn rises is taken and completes
// normally, executed once, with HREADYOUT low in its data phase until then.
//
// Cases 1 and 4 run with test_mode low and high (the synchronizer bypassed).
// Cases:
//   1. Shared and dedicated segment, the release at seven phases of the
//      fabric period, one write or read with its address phase at edge 1 to
//      6 after the release: OKAY, executed once, the value written or read.
//   2. Shared segment, a write at edge 1 and a read of the same word in the
//      next address phase, pipelined behind it: both executed, in order.
//   3. Shared segment, a write at edge 1, then HRESETn low again before the
//      slave serves it: that transfer is never executed, and the next one is.
//   4. Shared and dedicated segment, a write shown on the bus through the
//      whole reset and until its release, then a read with its address
//      phase at edge 1: the write is never executed, the read is.
//   5. While HRESETn is low, HREADYOUT is high.
// The run ends with 'AHB RESET PASS' or 'AHB RESET FAIL: N'.

`timescale 1ns/1ps

module tmu_ahb_slave_reset_tb;

  localparam real FABRIC_PERIOD = 10.0;
  localparam real CORE_PERIOD   = 7.299;
  localparam real RESET_LENGTH  = 100.0;
  localparam int  WAIT_LIMIT    = 200;

  logic        fabric_clk;
  logic        core_clk;
  logic        fabric_rst_n;
  logic        fabric_reset_n;
  logic        test_mode;

  logic        ahb_hsel;
  logic [7:0]  ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic        bridge_request;
  logic [5:0]  bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;

  int failures;
  int transfers;

  // ==========================================================================
  // Design
  // ==========================================================================

  tmu_reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_reset_n)
  );

  tmu_ahb_slave dut (
    .clk                (fabric_clk),
    .rst_n              (fabric_reset_n),
    .ahb_hresetn        (fabric_rst_n),
    .test_mode          (test_mode),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (1'b0),
    .core_active        (1'b1)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    fabric_clk = 1'b0;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = !fabric_clk;
  end

  initial begin
    core_clk = 1'b0;
    #1.7;
    forever #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  end

  // ==========================================================================
  // Segment
  // ==========================================================================

  // Shared: the interconnect's data-phase multiplexer follows the slave of
  // the open data phase; with none open, its default slave drives HREADY.
  logic segment_shared;
  logic segment_data_phase;

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      segment_data_phase <= 1'b0;
    else if (ahb_hready)
      segment_data_phase <= ahb_hsel && ahb_htrans[1];
  end

  assign ahb_hready = (segment_shared && !segment_data_phase) ? 1'b1 : ahb_hreadyout;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Four-phase handshake with a two-stage synchronizer on the request; every
  // access is counted, and performed at the edge that raises the acknowledge.
  logic [31:0] registers [64];
  logic        request_meta;
  logic        request_seen;
  int          accesses;
  logic [5:0]  last_address;
  logic        last_write;

  initial begin
    bridge_acknowledge = 1'b0;
    bridge_read_data   = '0;
    request_meta       = 1'b0;
    request_seen       = 1'b0;
    accesses           = 0;
    for (int i = 0; i < 64; i++) registers[i] = 32'h1000_0000 + i;
  end

  always @(posedge core_clk) begin
    request_meta <= bridge_request;
    request_seen <= request_meta;
    if (request_seen && !bridge_acknowledge) begin
      if (bridge_write)
        registers[bridge_address] <= bridge_write_data;
      else
        bridge_read_data <= registers[bridge_address];
      last_address       <= bridge_address;
      last_write         <= bridge_write;
      accesses           <= accesses + 1;
      bridge_acknowledge <= 1'b1;
    end else if (!request_seen && bridge_acknowledge) begin
      bridge_acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // HREADYOUT during HRESETn
  // ==========================================================================

  always @(negedge fabric_clk) begin
    if (fabric_rst_n === 1'b0 && ahb_hreadyout !== 1'b1)
      fail("HREADYOUT not high while HRESETn is low");
  end

  // ==========================================================================
  // Master
  // ==========================================================================

  task automatic fail(input string message);
    failures++;
    if (failures <= 30)
      $display("AHB RESET ERROR at %t: %s", $realtime, message);
  endtask

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
  endtask

  // Drives an address phase just after an edge, so that the next edge
  // samples it if HREADY is high there; returns at the edge that sampled it.
  task automatic address_phase(input logic write, input logic [5:0] word);
    int waited;
    #(FABRIC_PERIOD / 10.0);
    ahb_hsel   = 1'b1;
    ahb_haddr  = {word, 2'b00};
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    waited     = 0;
    @(posedge fabric_clk);
    while (ahb_hready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge fabric_clk);
    end
    if (waited >= WAIT_LIMIT)
      fail("address phase never sampled");
  endtask

  // Waits for the edge that ends the open data phase and returns its
  // response and read data.
  task automatic data_phase(output logic response, output logic [31:0] data);
    int waited;
    waited = 0;
    @(posedge fabric_clk);
    while (ahb_hready !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge fabric_clk);
    end
    if (waited >= WAIT_LIMIT)
      fail("data phase never ends");
    response = ahb_hresp;
    data     = ahb_hrdata;
  endtask

  // One transfer, address phase at the next edge that samples it
  task automatic transfer(input logic write, input logic [5:0] word, input logic [31:0] value,
                          output logic response, output logic [31:0] data);
    address_phase(write, word);
    #(FABRIC_PERIOD / 10.0);
    bus_idle();
    ahb_hwdata = write ? value : 32'hdead_beef;
    data_phase(response, data);
    transfers++;
  endtask

  // Fabric reset, released at the given phase after an edge; returns just
  // before edge 1, the first edge after the release.
  task automatic fabric_reset(input real phase);
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 10.0);
    bus_idle();
    fabric_rst_n = 1'b0;
    #(RESET_LENGTH);
    @(posedge fabric_clk);
    #(phase);
    fabric_rst_n = 1'b1;
  endtask

  // Lets the core side settle: no request open, acknowledge low
  task automatic settle();
    int waited;
    waited = 0;
    while ((bridge_request !== 1'b0 || bridge_acknowledge !== 1'b0) && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge fabric_clk);
    end
    repeat (4) @(posedge fabric_clk);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Case 1: one transfer with its address phase at edge_number after the
  // release. The address phase is driven after edge_number - 1 edges.
  task automatic release_then_transfer(input bit shared, input real phase, input int edge_number,
                                       input bit write);
    logic        response;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic [5:0]  word;
    int          start_count;

    word           = 6'(edge_number * 3 + (write ? 1 : 0));
    value          = $urandom() | 32'h1;
    expected       = registers[word];
    segment_shared = shared;
    fabric_reset(phase);
    start_count = accesses;
    // The edge after the release is edge 1; drive the phase so that edge
    // edge_number is the first that can sample it.
    if (edge_number == 1) begin
      ahb_hsel   = 1'b1;
      ahb_haddr  = {word, 2'b00};
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_hsize  = 3'd2;
      @(posedge fabric_clk);
      while (ahb_hready !== 1'b1) @(posedge fabric_clk);
    end else begin
      repeat (edge_number - 1) @(posedge fabric_clk);
      address_phase(write, word);
    end
    #(FABRIC_PERIOD / 10.0);
    bus_idle();
    ahb_hwdata = write ? value : 32'hdead_beef;
    data_phase(response, data);
    transfers++;
    settle();

    if (response !== 1'b0)
      fail($sformatf("%s segment, release at +%0.1f ns, %s at edge %0d answered ERROR",
                     shared ? (test_mode ? "test mode, shared" : "shared") : (test_mode ? "test mode, dedicated" : "dedicated"), phase, write ? "write" : "read", edge_number));
    if (accesses != start_count + 1)
      fail($sformatf("%s segment, release at +%0.1f ns, %s at edge %0d executed %0d times",
                     shared ? (test_mode ? "test mode, shared" : "shared") : (test_mode ? "test mode, dedicated" : "dedicated"), phase, write ? "write" : "read", edge_number,
                     accesses - start_count));
    else if (last_address !== word || last_write !== write)
      fail($sformatf("%s segment, release at +%0.1f ns, %s at edge %0d executed as %s of word %0d",
                     shared ? (test_mode ? "test mode, shared" : "shared") : (test_mode ? "test mode, dedicated" : "dedicated"), phase, write ? "write" : "read", edge_number,
                     last_write ? "write" : "read", last_address));
    if (write && registers[word] !== value)
      fail($sformatf("%s segment, release at +%0.1f ns, write at edge %0d: word %0d holds %h, expected %h",
                     shared ? (test_mode ? "test mode, shared" : "shared") : (test_mode ? "test mode, dedicated" : "dedicated"), phase, edge_number, word, registers[word], value));
    if (!write && data !== expected)
      fail($sformatf("%s segment, release at +%0.1f ns, read at edge %0d returned %h, expected %h",
                     shared ? (test_mode ? "test mode, shared" : "shared") : (test_mode ? "test mode, dedicated" : "dedicated"), phase, edge_number, data, expected));
  endtask

  // Case 2: a write at edge 1, and a read of the same word pipelined behind
  // it, its address phase driven in the write's data phase.
  task automatic release_then_pipelined(input real phase);
    logic        response;
    logic [31:0] data;
    logic [31:0] value;
    int          start_count;

    value          = $urandom() | 32'h1;
    segment_shared = 1'b1;
    fabric_reset(phase);
    start_count     = accesses;
    ahb_hsel   = 1'b1;
    ahb_haddr  = {6'd40, 2'b00};
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(posedge fabric_clk);
    while (ahb_hready !== 1'b1) @(posedge fabric_clk);
    // Write's data phase, read's address phase
    #(FABRIC_PERIOD / 10.0);
    ahb_hwdata = value;
    ahb_hwrite = 1'b0;
    data_phase(response, data);
    if (response !== 1'b0)
      fail($sformatf("pipelined pair, release at +%0.1f ns: the write answered ERROR", phase));
    // The edge that ended the write's data phase sampled the read
    #(FABRIC_PERIOD / 10.0);
    bus_idle();
    ahb_hwdata = 32'hdead_beef;
    data_phase(response, data);
    transfers += 2;
    settle();
    if (response !== 1'b0)
      fail($sformatf("pipelined pair, release at +%0.1f ns: the read answered ERROR", phase));
    if (accesses != start_count + 2)
      fail($sformatf("pipelined pair, release at +%0.1f ns: %0d accesses executed, expected 2", phase,
                     accesses - start_count));
    if (data !== value)
      fail($sformatf("pipelined pair, release at +%0.1f ns: the read returned %h, expected the written %h",
                     phase, data, value));
  endtask

  // Case 3: a write sampled at edge 1, then HRESETn low again at once, so
  // the write's data phase is cut by the reset: it must never execute.
  task automatic held_then_reset(input real phase);
    logic        response;
    logic [31:0] data;
    logic [31:0] kept;
    int          start_count;

    segment_shared = 1'b1;
    kept           = registers[50];
    fabric_reset(phase);
    start_count     = accesses;
    ahb_hsel   = 1'b1;
    ahb_haddr  = {6'd50, 2'b00};
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 10.0);
    bus_idle();
    ahb_hwdata   = ~kept;
    fabric_rst_n = 1'b0;
    #(RESET_LENGTH);
    @(posedge fabric_clk);
    #(phase);
    fabric_rst_n = 1'b1;
    repeat (30) @(posedge fabric_clk);
    settle();
    if (accesses != start_count)
      fail($sformatf("write cut by a reset, release at +%0.1f ns: %0d accesses executed, expected none",
                     phase, accesses - start_count));
    if (registers[50] !== kept)
      fail($sformatf("write cut by a reset, release at +%0.1f ns: word 50 changed to %h", phase,
                     registers[50]));
    transfer(1'b0, 6'd50, 32'd0, response, data);
    settle();
    if (response !== 1'b0 || data !== kept)
      fail($sformatf("write cut by a reset, release at +%0.1f ns: the next read gave %b/%h, expected OKAY/%h",
                     phase, response, data, kept));
  endtask

  // Case 4: a write of word 60 on the bus through the reset, which must not
  // be taken, then a read of it at edge 1.
  task automatic write_in_reset_then_read(input bit shared, input real phase);
    logic        response;
    logic [31:0] data;
    logic [31:0] kept;
    int          start_count;

    segment_shared = shared;
    kept           = registers[60];
    @(posedge fabric_clk);
    #(FABRIC_PERIOD / 10.0);
    fabric_rst_n = 1'b0;
    ahb_hsel     = 1'b1;
    ahb_haddr    = {6'd60, 2'b00};
    ahb_htrans   = 2'b10;
    ahb_hwrite   = 1'b1;
    ahb_hsize    = 3'd2;
    ahb_hwdata   = ~kept;
    #(RESET_LENGTH);
    @(posedge fabric_clk);
    #(phase);
    start_count  = accesses;
    fabric_rst_n = 1'b1;
    ahb_hwrite   = 1'b0;
    @(posedge fabric_clk);
    while (ahb_hready !== 1'b1) @(posedge fabric_clk);
    #(FABRIC_PERIOD / 10.0);
    bus_idle();
    ahb_hwdata = 32'hdead_beef;
    data_phase(response, data);
    transfers++;
    settle();
    if (response !== 1'b0 || data !== kept)
      fail($sformatf("%s segment, write in reset, release at +%0.1f ns: the read gave %b/%h, expected OKAY/%h",
                     shared ? (test_mode ? "test mode, shared" : "shared") : (test_mode ? "test mode, dedicated" : "dedicated"), phase, response, data, kept));
    if (accesses != start_count + 1 || last_write !== 1'b0)
      fail($sformatf("%s segment, write in reset, release at +%0.1f ns: %0d accesses, the last a %s, expected one read",
                     shared ? (test_mode ? "test mode, shared" : "shared") : (test_mode ? "test mode, dedicated" : "dedicated"), phase, accesses - start_count, last_write ? "write" : "read"));
    if (registers[60] !== kept)
      fail($sformatf("%s segment, write in reset, release at +%0.1f ns: word 60 changed to %h",
                     shared ? (test_mode ? "test mode, shared" : "shared") : (test_mode ? "test mode, dedicated" : "dedicated"), phase, registers[60]));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  real phases [7] = '{0.5, 1.0, 2.5, 5.0, 7.5, 9.0, 9.5};

  initial begin
    failures       = 0;
    transfers      = 0;
    segment_shared = 1'b0;
    test_mode      = 1'b0;
    ahb_hwdata     = '0;
    bus_idle();
    fabric_rst_n = 1'b0;
    #(RESET_LENGTH);
    fabric_rst_n = 1'b1;
    repeat (10) @(posedge fabric_clk);

    for (int test = 0; test <= 1; test++) begin
      test_mode = test[0];
      for (int shared = 1; shared >= 0; shared--)
        foreach (phases[p])
          for (int edge_number = 1; edge_number <= 6; edge_number++)
            for (int write = 1; write >= 0; write--)
              release_then_transfer(shared[0], phases[p], edge_number, write[0]);
      for (int shared = 1; shared >= 0; shared--)
        foreach (phases[p]) write_in_reset_then_read(shared[0], phases[p]);
    end

    test_mode = 1'b0;
    foreach (phases[p]) release_then_pipelined(phases[p]);
    foreach (phases[p]) held_then_reset(phases[p]);

    if (failures == 0)
      $display("AHB RESET PASS: %0d transfers, %0d accesses", transfers, accesses);
    else
      $display("AHB RESET FAIL: %0d", failures);
    $finish;
  end

  initial begin
    #(5ms);
    $display("AHB RESET FAIL: time-out");
    $finish;
  end

endmodule
