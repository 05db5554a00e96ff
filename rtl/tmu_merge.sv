// ============================================================================
// tmu_merge.sv
// Return FIFOs and span-order pixel output
// ============================================================================

module tmu_merge
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Pipe returns
  input  logic [LANES-1:0]        return_valid,
  input  logic [LANES-1:0][39:0]  return_pixel,

  // Issued steps
  input  logic                    step_valid,
  input  logic [LANES-1:0]        step_mask,
  input  logic                    step_end,

  // Pixel port
  output logic                    pix_valid,
  input  logic                    pix_ready,
  output logic [159:0]            pix_data,
  output logic [LANES-1:0]        pix_mask,
  output logic                    pix_end,

  // Credits and state
  output logic [LANES-1:0]        credit_return,
  output logic                    busy
);

  localparam int POINTER_BITS = $clog2(RETURN_DEPTH);
  localparam int COUNT_BITS   = $clog2(RETURN_DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(RETURN_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL_COUNT = COUNT_BITS'(RETURN_DEPTH);

  // Return FIFOs
  logic [39:0]             return_entry   [LANES][RETURN_DEPTH];
  logic [POINTER_BITS-1:0] return_write   [LANES];
  logic [POINTER_BITS-1:0] return_read    [LANES];
  logic [COUNT_BITS-1:0]   return_count   [LANES];
  logic [LANES-1:0]        return_present;
  logic [LANES-1:0]        return_pop;
  logic [39:0]             return_head    [LANES];

  // Step FIFO
  logic [LANES:0]          step_entry     [RETURN_DEPTH];
  logic [POINTER_BITS-1:0] step_write;
  logic [POINTER_BITS-1:0] step_read;
  logic [COUNT_BITS-1:0]   step_count;
  logic [LANES-1:0]        head_mask;
  logic                    head_end;
  logic                    step_present;

  logic                    pop;

  // Return entries
  // Each entry has its own clock gate and no hold multiplexer.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar entry = 0; entry < RETURN_DEPTH; entry++) begin : g_entry
      logic        entry_clk;

      tmu_clock_gate u_gate (
        .clk       (clk),
        .enable    (return_valid[lane] && return_write[lane] == POINTER_BITS'(entry)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic [39:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= return_pixel[lane];
      end

      assign return_entry[lane][entry] = stored;
    end

    assign return_present[lane] = (return_count[lane] != '0);
    assign return_head[lane]    = return_entry[lane][return_read[lane]];
    assign return_pop[lane]     = pop && head_mask[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_write[lane] <= '0;
        return_read[lane]  <= '0;
        return_count[lane] <= '0;
      end else begin
        if (return_valid[lane]) begin
          return_write[lane] <= (return_write[lane] == LAST_ENTRY) ? '0 : return_write[lane] + 1'b1;
        end
        if (return_pop[lane]) begin
          return_read[lane] <= (return_read[lane] == LAST_ENTRY) ? '0 : return_read[lane] + 1'b1;
        end
        return_count[lane] <= return_count[lane] + COUNT_BITS'(return_valid[lane]) - COUNT_BITS'(return_pop[lane]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(return_valid[lane] && return_count[lane] == FULL_COUNT && !return_pop[lane]));
        assert (!(return_pop[lane] && !return_present[lane]));
      end
    end
  end

  // Step entries
  always_ff @(posedge clk) begin
    if (step_valid) begin
      step_entry[step_write] <= {step_end, step_mask};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_write <= '0;
      step_read  <= '0;
      step_count <= '0;
    end else begin
      if (step_valid) begin
        step_write <= (step_write == LAST_ENTRY) ? '0 : step_write + 1'b1;
      end
      if (pop) begin
        step_read <= (step_read == LAST_ENTRY) ? '0 : step_read + 1'b1;
      end
      step_count <= step_count + COUNT_BITS'(step_valid) - COUNT_BITS'(pop);
    end
  end

  assign step_present = (step_count != '0);
  assign head_mask    = step_entry[step_read][LANES-1:0];
  assign head_end     = step_entry[step_read][LANES];

  // Output pop
  assign pop = step_present
            && ((return_present & head_mask) == head_mask)
            && (!pix_valid || pix_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid     <= 1'b0;
      pix_mask      <= '0;
      pix_end       <= 1'b0;
      credit_return <= '0;
    end else begin
      if (pop) begin
        pix_valid <= 1'b1;
        pix_mask  <= head_mask;
        pix_end   <= head_end;
      end else if (pix_ready) begin
        pix_valid <= 1'b0;
      end
      credit_return <= return_pop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_data <= '0;
    end else if (pop) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pix_data[40*lane +: 40] <= head_mask[lane] ? return_head[lane] : 40'd0;
      end
    end
  end

  assign busy = step_present || pix_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(step_valid && step_count == FULL_COUNT && !pop));
    end
  end

endmodule
