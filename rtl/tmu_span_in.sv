// ============================================================================
// tmu_span_in.sv
// Two-entry skid buffer at the span port
// ============================================================================

module tmu_span_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,

  // Span port
  input  logic         span_valid,
  output logic         span_ready,
  input  logic [127:0] span_data,

  // Beats to span setup
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         empty
);

  logic [127:0] entry_data [1:0];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         push;
  logic         pop;

  assign push = span_valid && span_ready;
  assign pop  = beat_valid && beat_ready;

  // Entry load
  // The entry under the write pointer loads span_data whenever the port is
  // ready, so span_valid reaches only the pointer and count flops.
  always_ff @(posedge clk) begin
    if (span_ready && !write_pointer) begin
      entry_data[0] <= span_data;
    end
    if (span_ready && write_pointer) begin
      entry_data[1] <= span_data;
    end
  end

  // Pointers and count
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
    end
  end

  // Ready flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_ready <= 1'b0;
    end else begin
      span_ready <= (count_next != 2'd2) && !hold;
    end
  end

  // Head beat
  assign beat_valid = (count != 2'd0);
  assign beat_data  = entry_data[read_pointer];
  assign empty      = (count == 2'd0);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count == 2'd2));
    end
  end

endmodule
