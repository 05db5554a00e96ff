// ============================================================================
// tmu_merge.sv
// Return FIFOs and span-order pixel output
// ============================================================================

module tmu_merge
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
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
  output logic [2:0]              pixel_increment,
  output logic                    busy
);

  localparam int POINTER_BITS = $clog2(RETURN_DEPTH);
  localparam int COUNT_BITS   = $clog2(RETURN_DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(RETURN_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL_COUNT = COUNT_BITS'(RETURN_DEPTH);

  // Lane side, beside each pipe
  // The assertions sample the reset
  /* verilator lint_off SYNCASYNCNET */
  logic [LANES-1:0]        lane_reset_n;
  logic                    merge_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [39:0]             return_entry   [LANES-1:0][RETURN_DEPTH-1:0];
  logic [POINTER_BITS-1:0] return_write   [LANES-1:0];
  logic [RETURN_DEPTH-1:0] read_select    [LANES-1:0];
  logic [39:0]             stored_head    [LANES-1:0];
  logic [COUNT_BITS-1:0]   return_stored  [LANES-1:0];
  logic [LANES-1:0]        stored_take;
  logic [LANES-1:0]        first_valid;
  logic [LANES-1:0]        second_valid;
  logic [39:0]             first_pixel    [LANES-1:0];
  logic [39:0]             second_pixel   [LANES-1:0];
  logic [LANES-1:0]        returned;

  // Centre, at mid-height
  logic [COUNT_BITS-1:0]   lane_count     [LANES-1:0];
  logic [LANES-1:0]        lane_present;
  logic [LANES-1:0]        lane_pop;
  logic [LANES-1:0]        popped;
  logic [39:0]             lane_head      [LANES-1:0];

  // Step FIFO
  logic [LANES:0]          step_entry     [RETURN_DEPTH-1:0];
  logic [POINTER_BITS-1:0] step_write;
  logic [POINTER_BITS-1:0] step_read;
  logic [COUNT_BITS-1:0]   step_stored;
  logic                    step_load;
  logic                    step_head_valid;
  logic [LANES-1:0]        head_mask;
  logic                    head_end;

  // Output entries
  logic                    pop;
  logic [159:0]            beat_data;
  logic [1:0]              entry_valid;
  logic [159:0]            entry_data     [1:0];
  logic [LANES-1:0]        entry_mask     [1:0];
  logic                    entry_end      [1:0];
  logic                    entry_write;
  logic                    entry_read;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Each lane shows its two oldest pixels in the first and second head
  // registers. The centre takes the first, or the second while a pop of the
  // lane is on its way (popped), so both directions across the spine run
  // from register to register and the 26-entry select stays in the lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    tmu_reset_stage u_reset (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .rst_stage_n (lane_reset_n[lane])
    );

    // Entries, each behind its own clock gate and without a hold multiplexer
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

    // Oldest stored entry, by a one-hot read pointer
    always_comb begin
      stored_head[lane] = 40'd0;
      for (int entry = 0; entry < RETURN_DEPTH; entry++) begin
        stored_head[lane] = stored_head[lane] | ({40{read_select[lane][entry]}} & return_entry[lane][entry]);
      end
    end

    // The entries refill whichever head register is free once the pop on
    // its way has moved the second pixel forward.
    assign stored_take[lane] = (return_stored[lane] != '0) && (popped[lane] || !second_valid[lane]);

    // Head registers
    always_ff @(posedge clk) begin
      if (popped[lane]) begin
        if (second_valid[lane]) begin
          first_pixel[lane] <= second_pixel[lane];
          second_pixel[lane] <= stored_head[lane];
        end else begin
          first_pixel[lane] <= stored_head[lane];
        end
      end else if (!first_valid[lane]) begin
        first_pixel[lane] <= stored_head[lane];
      end else if (!second_valid[lane]) begin
        second_pixel[lane] <= stored_head[lane];
      end
    end

    // Pointers and head flags
    always_ff @(posedge clk or negedge lane_reset_n[lane]) begin
      if (!lane_reset_n[lane]) begin
        return_write[lane]  <= '0;
        read_select[lane]   <= RETURN_DEPTH'(1);
        return_stored[lane] <= '0;
        first_valid[lane]   <= 1'b0;
        second_valid[lane]  <= 1'b0;
        returned[lane]      <= 1'b0;
      end else begin
        if (return_valid[lane]) begin
          return_write[lane] <= (return_write[lane] == LAST_ENTRY) ? '0 : return_write[lane] + 1'b1;
        end
        if (stored_take[lane]) begin
          read_select[lane] <= {read_select[lane][RETURN_DEPTH-2:0], read_select[lane][RETURN_DEPTH-1]};
        end
        return_stored[lane] <= return_stored[lane] + COUNT_BITS'(return_valid[lane]) - COUNT_BITS'(stored_take[lane]);
        if (popped[lane]) begin
          if (second_valid[lane]) begin
            second_valid[lane] <= stored_take[lane];
          end else begin
            first_valid[lane] <= stored_take[lane];
          end
        end else if (!first_valid[lane]) begin
          first_valid[lane] <= stored_take[lane];
        end else if (!second_valid[lane]) begin
          second_valid[lane] <= stored_take[lane];
        end
        returned[lane] <= return_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (lane_reset_n[lane]) begin
        assert (!(return_valid[lane] && return_stored[lane] == FULL_COUNT));
        assert (!(popped[lane] && !first_valid[lane]));
        assert (!(second_valid[lane] && !first_valid[lane]));
      end
    end
  end

  // ==========================================================================
  // Centre
  // ==========================================================================

  tmu_reset_stage u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_stage_n (merge_reset_n)
  );

  // Pixels known to be in a lane. A return is counted one cycle after its
  // FIFO write, by which time it has reached a head register.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_count
    assign lane_present[lane] = (lane_count[lane] != '0);
    assign lane_pop[lane]     = pop && head_mask[lane];
    assign lane_head[lane]    = popped[lane] ? second_pixel[lane] : first_pixel[lane];

    always_ff @(posedge clk or negedge merge_reset_n) begin
      if (!merge_reset_n) begin
        lane_count[lane] <= '0;
        popped[lane]     <= 1'b0;
      end else begin
        lane_count[lane] <= lane_count[lane] + COUNT_BITS'(returned[lane]) - COUNT_BITS'(lane_pop[lane]);
        popped[lane]     <= lane_pop[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (merge_reset_n) begin
        assert (!(lane_pop[lane] && !(popped[lane] ? second_valid[lane] : first_valid[lane])));
      end
    end
  end

  // Step entries
  always_ff @(posedge clk) begin
    if (step_valid) begin
      step_entry[step_write] <= {step_end, step_mask};
    end
  end

  assign step_load = (!step_head_valid || pop) && (step_stored != '0);

  always_ff @(posedge clk) begin
    if (step_load) begin
      {head_end, head_mask} <= step_entry[step_read];
    end
  end

  always_ff @(posedge clk or negedge merge_reset_n) begin
    if (!merge_reset_n) begin
      step_write      <= '0;
      step_read       <= '0;
      step_stored     <= '0;
      step_head_valid <= 1'b0;
    end else begin
      if (step_valid) begin
        step_write <= (step_write == LAST_ENTRY) ? '0 : step_write + 1'b1;
      end
      if (step_load) begin
        step_read <= (step_read == LAST_ENTRY) ? '0 : step_read + 1'b1;
      end
      step_stored <= step_stored + COUNT_BITS'(step_valid) - COUNT_BITS'(step_load);
      if (step_load) begin
        step_head_valid <= 1'b1;
      end else if (pop) begin
        step_head_valid <= 1'b0;
      end
    end
  end

  // Pop
  // A beat is popped while an output entry is free, so pix_ready reaches
  // only the output stage and never the lanes.
  assign pop = step_head_valid
            && ((lane_present & head_mask) == head_mask)
            && !(&entry_valid);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_data[40*lane +: 40] = head_mask[lane] ? lane_head[lane] : 40'd0;
    end
  end

  // Output entries
  // Two entries in turn stand in for an output register and a skid
  // register. The port reads the entry at entry_read through a mux, and
  // pix_ready moves only the read side, because it leaves 4 ns less its
  // port delay, too little to reach the enables of 320 data registers.
  always_ff @(posedge clk or negedge merge_reset_n) begin
    if (!merge_reset_n) begin
      entry_valid   <= 2'b00;
      entry_write   <= 1'b0;
      entry_read    <= 1'b0;
      entry_mask[0] <= '0;
      entry_mask[1] <= '0;
      entry_end[0]  <= 1'b0;
      entry_end[1]  <= 1'b0;
      credit_return <= '0;
    end else begin
      if (pop) begin
        entry_valid[entry_write] <= 1'b1;
        entry_mask[entry_write]  <= head_mask;
        entry_end[entry_write]   <= head_end;
        entry_write              <= !entry_write;
      end
      if (pix_valid && pix_ready) begin
        entry_valid[entry_read] <= 1'b0;
        entry_read              <= !entry_read;
      end
      credit_return <= lane_pop;
    end
  end

  // The data has no reset, because pix_valid qualifies it and its 320 reset
  // pins made the recovery path the longest of the merge.
  always_ff @(posedge clk) begin
    if (pop) begin
      entry_data[entry_write] <= beat_data;
    end
  end

  assign pix_valid = entry_valid[entry_read];
  assign pix_data  = entry_data[entry_read];
  assign pix_mask  = entry_mask[entry_read];
  assign pix_end   = entry_end[entry_read];

  // Pixels taken by the port, registered beside it, because pix_ready
  // arrives late and the counter lies at the far end of the die.
  always_ff @(posedge clk or negedge merge_reset_n) begin
    if (!merge_reset_n) begin
      pixel_increment <= 3'd0;
    end else if (pix_valid && pix_ready) begin
      pixel_increment <= 3'(pix_mask[0]) + 3'(pix_mask[1]) + 3'(pix_mask[2]) + 3'(pix_mask[3]);
    end else begin
      pixel_increment <= 3'd0;
    end
  end

  assign busy = (step_stored != '0) || step_head_valid || (|entry_valid);

  always_ff @(posedge clk) begin
    if (merge_reset_n) begin
      assert (!(step_valid && step_stored == FULL_COUNT));
      assert (!(pop && (&entry_valid)));
    end
  end

endmodule
