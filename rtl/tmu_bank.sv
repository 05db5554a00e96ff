// ============================================================================
// tmu_bank.sv
// Texture bank, one 256x64 single-port SRAM
// ============================================================================

module tmu_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            read_valid,
  input  logic [3:0][1:0] read_bank,
  input  logic [3:0][7:0] read_addr,
  input  logic            write_valid,
  input  logic [9:0]      write_addr,
  input  logic [63:0]     write_data,
  output logic [63:0]     read_data
);

  logic [3:0]  hit;
  logic        read;
  logic        write;
  logic [7:0]  read_word;
  logic        conflict;

  logic        mem_enable;
  logic        mem_write;
  logic        mem_read;
  logic        read_pending;
  logic [7:0]  mem_addr;
  logic [63:0] mem_data;
  logic [63:0] mem_dout;
  logic        clk_addr;
  logic        clk_data;
  logic        clk_capture;

  // ==========================================================================
  // Request select
  // ==========================================================================

  always_comb begin
    read_word = 8'd0;
    for (int texel = 0; texel < 4; texel++) begin
      hit[texel] = read_valid && (read_bank[texel] == BANK);
      if (hit[texel]) begin
        read_word = read_word | read_addr[texel];
      end
    end
  end

  assign read  = |hit;
  assign write = write_valid && (write_addr[9:8] == BANK);

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_comb begin
    conflict = 1'b0;
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        if (hit[first] && hit[second] && (read_addr[first] != read_addr[second])) begin
          conflict = 1'b1;
        end
      end
    end
  end

  // Two different words of this bank in one cycle
  assert property (@(posedge clk) disable iff (!rst_n) !conflict)
    else $error("tmu_bank %0d: footprint needs two words of one bank", BANK);

  // Loads happen only while the pipe holds no pixel
  assert property (@(posedge clk) disable iff (!rst_n) !(read_valid && write_valid))
    else $error("tmu_bank %0d: read and write requested together", BANK);

  // ==========================================================================
  // SRAM input registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable   <= 1'b0;
      mem_write    <= 1'b0;
      mem_read     <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      mem_enable   <= read || write;
      mem_write    <= write;
      mem_read     <= read && !write;
      read_pending <= mem_read;
    end
  end

  tmu_clock_gate u_gate_addr (.clk(clk), .enable(read || write), .scan_en(scan_en), .gated_clk(clk_addr));
  tmu_clock_gate u_gate_data (.clk(clk), .enable(write),         .scan_en(scan_en), .gated_clk(clk_data));

  always_ff @(posedge clk_addr) begin
    mem_addr <= write ? write_addr[7:0] : read_word;
  end

  always_ff @(posedge clk_data) begin
    mem_data <= write_data;
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (mem_write),
    .A_REN       (mem_read),
    .A_ADDR      (mem_addr),
    .A_DIN       (mem_data),
    .A_DLY       (1'b1),
    .A_DOUT      (mem_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  tmu_clock_gate u_gate_capture (.clk(clk), .enable(read_pending), .scan_en(scan_en), .gated_clk(clk_capture));

  always_ff @(posedge clk_capture) begin
    read_data <= mem_dout;
  end

endmodule
