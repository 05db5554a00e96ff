--- a/model/tmu_model_pkg.sv
+++ b/model/tmu_model_pkg.sv
@@ -347,6 +347,67 @@
   endfunction
 
   // ==========================================================================
+  // Texture load bursts and errors
+  // ==========================================================================
+
+  localparam int M_ERROR_NONE  = 0;
+  localparam int M_ERROR_BUS   = 1;
+  localparam int M_ERROR_BURST = 2;
+
+  // Beats of the burst that starts at word w, which ends at the next 2 KiB page
+  function automatic int m_burst_words(input m_desc_t d, input int w);
+    logic [28:0] address;
+    int          page_room;
+    int          remaining;
+
+    address   = d.base + 29'(w);
+    page_room = 256 - int'(address[7:0]);
+    remaining = m_chain_words(d) - w;
+    return (remaining < page_room) ? remaining : page_room;
+  endfunction
+
+  function automatic int m_burst_first_word(input m_desc_t d, input int burst);
+    int w;
+
+    w = 0;
+    for (int k = 0; k < burst; k++)
+      w += m_burst_words(d, w);
+    return w;
+  endfunction
+
+  function automatic int m_burst_count(input m_desc_t d);
+    int w;
+    int bursts;
+
+    w      = 0;
+    bursts = 0;
+    while (w < m_chain_words(d)) begin
+      w += m_burst_words(d, w);
+      bursts++;
+    end
+    return bursts;
+  endfunction
+
+  // Error that beat i of a burst of n beats carries, from its RRESP and RLAST.
+  // A bad response wins over a misplaced RLAST on the same beat.
+  function automatic int m_beat_error(input int index, input int beats, input logic [1:0] response,
+                                      input logic last);
+    if (response != 2'b00)
+      return M_ERROR_BUS;
+    if (last != (index == beats - 1))
+      return M_ERROR_BURST;
+    return M_ERROR_NONE;
+  endfunction
+
+  // ERROR_ADDRESS after the first error of a load on beat i of burst k
+  function automatic logic [31:0] m_error_address(input m_desc_t d, input int burst, input int beat);
+    logic [28:0] word_address;
+
+    word_address = d.base + 29'(m_burst_first_word(d, burst) + beat);
+    return {word_address, 3'b000};
+  endfunction
+
+  // ==========================================================================
   // Window state
   // ==========================================================================
 
@@ -603,4 +664,34 @@
     return edges_since_release >= (test_mode ? M_AHB_READY_EDGE_TEST : M_AHB_READY_EDGE);
   endfunction
 
+  // ==========================================================================
+  // Register read against a hardware load
+  // ==========================================================================
+
+  localparam int M_READ_OLD    = 0;
+  localparam int M_READ_NEW    = 1;
+  localparam int M_READ_EITHER = 2;
+
+  // Value that a read of ERROR or ERROR_ADDRESS returns beside a load error,
+  // judged from port times alone. The core samples the read after the two
+  // flops of the request synchronizer and at least two fabric edges before
+  // the transfer ends. Both registers load two core edges after the R
+  // handshake of the failing beat, and a read sampled at that edge is old.
+  function automatic int m_read_outcome(input realtime address_edge, input realtime end_edge,
+                                        input realtime beat_edge, input realtime core_period,
+                                        input realtime fabric_period);
+    realtime sample_after;
+    realtime sample_before;
+    realtime load_edge;
+
+    sample_after  = address_edge + 2.0 * core_period;
+    sample_before = end_edge - 2.0 * fabric_period;
+    load_edge     = beat_edge + 2.0 * core_period;
+    if (sample_before <= load_edge)
+      return M_READ_OLD;
+    if (sample_after >= load_edge)
+      return M_READ_NEW;
+    return M_READ_EITHER;
+  endfunction
+
 endpackage
