diff -ruN a/tb/tdec_tb.sv b/tb/tdec_tb.sv
--- a/tb/tdec_tb.sv
+++ b/tb/tdec_tb.sv
@@ -141,6 +141,7 @@
     #(period_ns / 4.0);
     rst_n         = 1;
     release_edges = 1;
+    release_cycle = cycle;
   endtask
 
   initial begin
diff -ruN a/tb/tdec_tb_equalizer.sv b/tb/tdec_tb_equalizer.sv
--- a/tb/tdec_tb_equalizer.sv
+++ b/tb/tdec_tb_equalizer.sv
@@ -16,6 +16,7 @@
   localparam int SOURCE_EVENT  = 1;
   localparam int SOURCE_LINE   = 2;
   localparam int SOURCE_RESEND = 3;
+  localparam int SOURCE_READY  = 4;
 
   // Cycles over which the free cycles of the port are remembered
   localparam int FREE_HISTORY = 1 << 14;
@@ -307,6 +308,7 @@
     end
 
     case (held_source)
+      SOURCE_READY: ready_word_taken(held_event);
       SOURCE_EVENT: begin
         event_sent[held_event] = 1;
         if (event_kind[held_event] == EVENT_REOPEN) begin
@@ -472,7 +474,8 @@
     longint rows_ready;
 
     if (window_count[segment][pass][window] == 0) begin
-      window_first[segment][pass][window] = cycle;
+      window_first[segment][pass][window]       = cycle;
+      window_first_level[segment][pass][window] = cycle;
       if (pass == 0) begin
         rows_ready = pair_accepted[segment][0][rows_word(window)];
         if (window < tdec_pkg::WINDOWS - 1 && rows_ready >= 0
@@ -686,6 +689,53 @@
     end
   endfunction
 
+  // ==========================================================================
+  // Configuration word across a stop
+  // ==========================================================================
+
+  // A ready word event puts its configuration word on the port once the
+  // first reset or BIST hold at or after its cycle has begun, and keeps it
+  // there until it is accepted. It replaces whatever word the port held,
+  // which is offered again later because only an acceptance moves a source on.
+  function automatic void offer_ready_word();
+    for (int e = 0; e < event_count; e++) begin
+      if (event_kind[e] != EVENT_READY_WORD || event_sent[e] || ready_offered[e] >= 0)
+        continue;
+      if (stop_cycle < event_cycle[e] || cycle < stop_cycle)
+        continue;
+      if (in_ready)
+        fail($sformatf("in_ready is high in cycle %0d, in the stop in which the ready word is offered", cycle));
+      ready_offered[e] = cycle;
+      held_source      = SOURCE_READY;
+      held_event       = e;
+      held_data        = event_argument[e];
+      holding          = 1;
+    end
+  endfunction
+
+  // After a core reset the word must go in the cycle of the fourth clock edge
+  // that finds rst_n high. After a BIST run it must go once the hold has
+  // ended and by the cycle in which in_ready must be high.
+  function automatic void ready_word_taken(int e);
+    bit after_reset;
+    event_sent[e] = 1;
+    after_reset   = release_cycle >= ready_offered[e];
+    if (after_reset) begin
+      $display("tdec_tb: configuration word %08h offered from cycle %0d accepted in cycle %0d, at clock edge %0d after rst_n rose",
+               event_argument[e], ready_offered[e], cycle, cycle - release_cycle + 1);
+      if (cycle != release_cycle + RELEASE_EDGES - 1)
+        fail($sformatf("configuration word accepted at clock edge %0d after rst_n rose, not at the first edge of in_ready (%0d)",
+                       cycle - release_cycle + 1, RELEASE_EDGES));
+    end
+    else begin
+      $display("tdec_tb: configuration word %08h offered from cycle %0d accepted in cycle %0d, %0d cycles after the BIST hold began",
+               event_argument[e], ready_offered[e], cycle, cycle - hold_from);
+      if (cycle < hold_to || cycle > ready_edge)
+        fail($sformatf("configuration word accepted in cycle %0d, outside the end of the BIST hold (cycles %0d to %0d)",
+                       cycle, hold_to, ready_edge));
+    end
+  endfunction
+
   // Configuration and injected words at their cycle
   function automatic bit take_event();
     int channel;
@@ -758,6 +808,7 @@
 
     plan_reopen();
     time_sync_waits();
+    offer_ready_word();
     if (!holding)
       choose_word();
     in_valid <= holding;
@@ -1025,6 +1076,9 @@
       if (event_kind[e] == EVENT_REOPEN && !event_sent[e])
         fail($sformatf("the buffer of channel %0d segment %0d was never reopened",
                        event_argument[e][1:0], event_argument[e][7:4]));
+      if (event_kind[e] == EVENT_READY_WORD && !event_sent[e])
+        fail($sformatf("the configuration word %08h of the stop at cycle %0d was never accepted",
+                       event_argument[e], event_cycle[e]));
     end
     // A segment that retires while it decodes owes the levels of every pass
     // but the one cut off
diff -ruN a/tb/tdec_tb_pkg.sv b/tb/tdec_tb_pkg.sv
--- a/tb/tdec_tb_pkg.sv
+++ b/tb/tdec_tb_pkg.sv
@@ -33,6 +33,7 @@
   localparam int EVENT_LATE_PASS  = 16;
   localparam int EVENT_SYNC_WAIT  = 17;
   localparam int EVENT_FAULT      = 18;
+  localparam int EVENT_READY_WORD = 19;
 
   // A reset event with this argument bit expects traffic across the release
   localparam int RESET_TRAFFIC_BIT = 16;
@@ -143,6 +144,12 @@
   // Last cycle in which the functional logic was stopped by a reset or a BIST hold
   longint      stop_cycle;
 
+  // Cycle in which rst_n last rose
+  longint      release_cycle;
+
+  // Cycle from which each ready word event held its word on the port
+  longint      ready_offered  [MAX_EVENTS];
+
   // Cycles in which a BIST run must hold every functional port, and the
   // cycle by which in_ready must be high again
   longint      hold_from;
@@ -166,6 +173,9 @@
   // Segment held by each buffer (channel, parity), or -1
   int          occupant       [4][2];
 
+  // Cycle of the first level of every window of every pass, or -1
+  longint      window_first_level [MAX_SEGMENTS][PASSES][tdec_pkg::WINDOWS];
+
   // Figures
   longint      stall_cycles;
   longint      latency_worst;
@@ -392,6 +402,7 @@
     errors     = 0;
     reported   = 0;
     stop_cycle = -1;
+    release_cycle = -1;
     hold_from  = -1;
     hold_to    = -1;
     ready_edge = -1;
@@ -402,7 +413,12 @@
       fb_received[s]    = 0;
       bytes_received[s] = 0;
       seg_faults[s]     = 0;
+      for (int p = 0; p < PASSES; p++)
+        for (int w = 0; w < tdec_pkg::WINDOWS; w++)
+          window_first_level[s][p][w] = -1;
     end
+    for (int e = 0; e < MAX_EVENTS; e++)
+      ready_offered[e] = -1;
     for (int c = 0; c < 4; c++)
       for (int b = 0; b < 2; b++)
         occupant[c][b] = -1;
diff -ruN a/tb/tdec_tb_store.sv b/tb/tdec_tb_store.sv
--- a/tb/tdec_tb_store.sv
+++ b/tb/tdec_tb_store.sv
@@ -0,0 +1,318 @@
+// ============================================================================
+// tdec_tb_store.sv  Extrinsic store row checker in the SRAM models
+// ============================================================================
+
+// Bound into the kit's 256x48 model, so that the same checker finds the four
+// extrinsic stores in the RTL and in a flat netlist. Every functional write of
+// a store is matched to the stream whose next row lies at its address and is
+// compared with the model's weighted row of that segment and pass. The passes
+// of a segment share their rows, and segment n + 1 shares 158 ring rows with
+// segment n, so a stream counts only where readiness rules 4 and 5 let its
+// window start.
+
+package tdec_tb_store_pkg;
+
+  import tdec_tb_pkg::*;
+
+  localparam int          ROW_WORDS   = 1 << 16;
+  localparam logic [31:0] ROWS_FORMAT = 32'h7DEC_0E01;
+  localparam logic [31:0] ROWS_END    = ~ROWS_FORMAT;
+  localparam int          ROWS        = tdec_pkg::DATA_ROWS;
+  localparam int          STREAMS     = PASSES - 1;
+
+  logic [31:0] rows_image [ROW_WORDS];
+  bit          rows_loaded;
+
+  int          row_base    [MAX_SEGMENTS];
+  int          row_code    [MAX_SEGMENTS];
+  int          row_streams [MAX_SEGMENTS];
+  logic [47:0] store_row   [MAX_SEGMENTS][STREAMS][ROWS];
+
+  // Rows in the order of writing: the windows in turn, each from its top row down
+  function automatic int written_row(int index);
+    int window;
+    int first;
+    int size;
+    window = index / tdec_pkg::WINDOW_ROWS;
+    first  = tdec_pkg::WINDOW_ROWS * window;
+    size   = window == tdec_pkg::WINDOWS - 1 ? ROWS - first : tdec_pkg::WINDOW_ROWS;
+    return first + size - 1 - (index - first);
+  endfunction
+
+  function automatic int row_window(int row);
+    return row / tdec_pkg::WINDOW_ROWS;
+  endfunction
+
+  // Rows written once windows 0 to w are done
+  function automatic int rows_through(int window);
+    return window >= tdec_pkg::WINDOWS - 1 ? ROWS : tdec_pkg::WINDOW_ROWS * (window + 1);
+  endfunction
+
+  function automatic void load_rows(string path);
+    int at;
+    logic [31:0] header;
+
+    rows_loaded = 1;
+    for (int i = 0; i < ROW_WORDS; i++)
+      rows_image[i] = ROWS_END ^ 32'h0000_0001;
+    $readmemh(path, rows_image);
+    if (rows_image[0] != ROWS_FORMAT) begin
+      fail($sformatf("%s does not start with format word %h", path, ROWS_FORMAT));
+      return;
+    end
+    if (int'(rows_image[1]) != segment_count) begin
+      fail($sformatf("%s holds %0d segments, the case file %0d", path, rows_image[1], segment_count));
+      return;
+    end
+
+    at = 2;
+    for (int s = 0; s < segment_count; s++) begin
+      header         = rows_image[at];
+      row_base[s]    = int'(header[7:0]);
+      row_code[s]    = int'(header[9:8]);
+      row_streams[s] = int'(header[13:12]);
+      at++;
+      for (int p = 0; p < row_streams[s]; p++)
+        for (int r = 0; r < ROWS; r++) begin
+          store_row[s][p][r] = {rows_image[at + 1][15:0], rows_image[at]};
+          at += 2;
+        end
+      if (at >= ROW_WORDS) begin
+        fail($sformatf("%s overruns the row image at segment %0d", path, s));
+        return;
+      end
+    end
+    if (rows_image[at] != ROWS_END)
+      fail($sformatf("%s: end word missing at word %0d, the file is cut or malformed", path, at));
+  endfunction
+
+endpackage
+
+module tdec_tb_store
+  import tdec_tb_pkg::*;
+  import tdec_tb_store_pkg::*;
+(
+  input logic        clk,
+  input logic        memory_enable,
+  input logic        write_enable,
+  input logic [7:0]  address,
+  input logic [47:0] write_data,
+  input logic [47:0] write_mask,
+  input logic        bist_enable
+);
+
+  // Channel whose extrinsic store this macro is, or -1
+  int   channel;
+
+  // Next row of each stream in the order of writing
+  int   next_index [MAX_SEGMENTS][STREAMS];
+
+  // Rows of each window written in the window time after their job's
+  int   late_rows  [MAX_SEGMENTS][STREAMS][tdec_pkg::WINDOWS];
+
+  int   rows_checked;
+  logic bist_before;
+  logic enable_before;
+
+  initial begin
+    string path;
+    channel       = -1;
+    rows_checked  = 0;
+    bist_before   = 1'b0;
+    enable_before = 1'b0;
+    for (int s = 0; s < MAX_SEGMENTS; s++)
+      for (int p = 0; p < STREAMS; p++) begin
+        next_index[s][p] = 0;
+        for (int w = 0; w < tdec_pkg::WINDOWS; w++)
+          late_rows[s][p][w] = 0;
+      end
+    #1;
+    path = $sformatf("%m");
+    for (int c = 0; c < 4; c++)
+      if (path_holds(path, $sformatf("g_store[%0d].u_sram.u_macro", c)))
+        channel = c;
+    if (channel >= 0 && !rows_loaded)
+      load_rows({"tests/cases/", test_name, "_rows.hex"});
+  end
+
+  // ==========================================================================
+  // Row writes
+  // ==========================================================================
+
+  // Rule 4: pass p writes window t only once pass p - 1 has written window t + 1
+  function automatic bit pass_ready(int segment, int pass, int window);
+    return pass == 0 || next_index[segment][pass - 1] >= rows_through(window + 1);
+  endfunction
+
+  // Rule 5: pass 0 writes window t > 0 only once the older segment's last
+  // pass has finished window t - 1, so its pass before the last has written
+  // window t. With that pass never sent, only its retirement frees the ring.
+  function automatic bit ring_ready(int segment, int window);
+    int index;
+    int older;
+    int before_last;
+    index = channel_index(segment);
+    if (window == 0 || index <= 0)
+      return 1;
+    older = channel_list[channel][index - 1];
+    if (sync_accepted[older] < 0 || seg_outcome[older] == OUTCOME_DROPPED || cycle > retire_cycle(older))
+      return 1;
+    if (stop_cycle >= sync_accepted[older] && stop_cycle < sync_accepted[segment])
+      return 1;
+    if (seg_passes[older] < 2 || seg_passes[segment] < 2)
+      return 1;
+    before_last = seg_passes[older] - 2;
+    if (before_last >= row_streams[older])
+      return 0;
+    return next_index[older][before_last] >= rows_through(window);
+  endfunction
+
+  function automatic void take_write();
+    int          segment;
+    int          pass;
+    int          row;
+    int          found;
+    logic [47:0] expected;
+    longint      first;
+
+    segment = -1;
+    pass    = -1;
+    found   = 0;
+    for (int k = 0; k < channel_count[channel]; k++) begin
+      int s;
+      s = channel_list[channel][k];
+      if (sync_accepted[s] < 0 || row_streams[s] == 0)
+        continue;
+      if ((stop_cycle >= sync_accepted[s] && cycle >= stop_cycle) || cycle > retire_cycle(s))
+        continue;
+      for (int p = 0; p < row_streams[s]; p++) begin
+        if (next_index[s][p] >= ROWS)
+          continue;
+        row = written_row(next_index[s][p]);
+        if (8'(row_base[s] + row) != address || !pass_ready(s, p, row_window(row))
+            || (p == 0 && !ring_ready(s, row_window(row))))
+          continue;
+        segment = s;
+        pass    = p;
+        found++;
+      end
+    end
+    if (found != 1) begin
+      fail($sformatf("extrinsic store %0d: write of ring row %0d, which is the next row of %0d streams",
+                     channel, address, found));
+      return;
+    end
+
+    row      = written_row(next_index[segment][pass]);
+    expected = store_row[segment][pass][row];
+    if (write_mask != '1)
+      segment_fail(segment, $sformatf("extrinsic row %0d of pass %0d written with bit mask %012h",
+                                      row, pass, write_mask));
+    if (write_data != expected) begin
+      segment_fail(segment, $sformatf("extrinsic row %0d of pass %0d at code %0d (ring row %0d): expected %012h, got %012h",
+                                      row, pass, row_code[segment], address, expected, write_data));
+      for (int j = 0; j < 4; j++)
+        if (write_data[12 * j +: 12] != expected[12 * j +: 12])
+          $display("tdec_tb:   symbol %0d: a2 %0d a1 %0d expected, a2 %0d a1 %0d written", 4 * row + j,
+                   $signed(expected[12 * j + 6 +: 6]), $signed(expected[12 * j +: 6]),
+                   $signed(write_data[12 * j + 6 +: 6]), $signed(write_data[12 * j +: 6]));
+    end
+
+    // The first level of a window leaves at least 24 cycles into its job's
+    // window time, so a row written 144 cycles after it is in the next one
+    first = window_first_level[segment][pass][row_window(row)];
+    if (first >= 0 && cycle >= first + tdec_pkg::WINDOW_SYMBOLS)
+      late_rows[segment][pass][row_window(row)]++;
+
+    next_index[segment][pass]++;
+    rows_checked++;
+  endfunction
+
+  // ==========================================================================
+  // End of run
+  // ==========================================================================
+
+  // Late rows whose decoder ran a job of its other channel at another code in
+  // the next window time, found from the first levels on the lane
+  function automatic int late_beside_other_code();
+    int     count;
+    int     lane;
+    longint first;
+    longint next_first;
+    int     next_segment;
+    count = 0;
+    lane  = channel / 2;
+    for (int s = 0; s < segment_count; s++)
+      for (int p = 0; p < STREAMS; p++)
+        for (int w = 0; w < tdec_pkg::WINDOWS; w++) begin
+          if (seg_channel[s] != channel || late_rows[s][p][w] == 0)
+            continue;
+          first        = window_first_level[s][p][w];
+          next_first   = -1;
+          next_segment = -1;
+          for (int t = 0; t < segment_count; t++)
+            for (int q = 0; q < PASSES; q++)
+              for (int v = 0; v < tdec_pkg::WINDOWS; v++)
+                if (seg_channel[t] / 2 == lane && window_first_level[t][q][v] > first
+                    && (next_first < 0 || window_first_level[t][q][v] < next_first)) begin
+                  next_first   = window_first_level[t][q][v];
+                  next_segment = t;
+                end
+          if (next_segment >= 0 && next_first - first <= WINDOW_CYCLES + 16
+              && seg_channel[next_segment] != channel && row_code[next_segment] != row_code[s])
+            count += late_rows[s][p][w];
+        end
+    return count;
+  endfunction
+
+  // A complete segment has written every row of every pass but its last
+  function automatic void final_check();
+    int late;
+    late = 0;
+    for (int s = 0; s < segment_count; s++) begin
+      if (seg_channel[s] != channel)
+        continue;
+      for (int p = 0; p < row_streams[s]; p++) begin
+        for (int w = 0; w < tdec_pkg::WINDOWS; w++)
+          late += late_rows[s][p][w];
+        if (seg_outcome[s] == OUTCOME_COMPLETE && sync_accepted[s] >= 0 && next_index[s][p] != ROWS)
+          segment_fail(s, $sformatf("%0d of %0d extrinsic rows of pass %0d written", next_index[s][p], ROWS, p));
+      end
+    end
+    $display("tdec_tb: extrinsic store %0d: %0d row writes checked, %0d in the window time after their job's, %0d of them beside a job of channel %0d at another code",
+             channel, rows_checked, late, late_beside_other_code(), channel ^ 1);
+  endfunction
+
+  // ==========================================================================
+  // Pins
+  // ==========================================================================
+
+  // A_MEN is low in the cycles on either side of every change of A_BIST_EN,
+  // and in the whole run, as the macro's mode change requires
+  always @(posedge clk) begin
+    if (cycle >= 2) begin
+      if (bist_enable != bist_before && (memory_enable || enable_before))
+        fail($sformatf("%m: A_MEN high next to a change of A_BIST_EN to %0d", bist_enable));
+      else if (bist_enable && memory_enable)
+        fail($sformatf("%m: A_MEN high while A_BIST_EN is high"));
+    end
+    bist_before   = bist_enable;
+    enable_before = memory_enable;
+
+    if (channel >= 0 && cycle >= 2 && !bist_enable && memory_enable && write_enable)
+      take_write();
+    if (channel >= 0 && cycle == end_cycle)
+      final_check();
+  end
+
+endmodule
+
+bind RM_IHPSG13_1P_256x48_c2_bm_bist tdec_tb_store u_store (
+  .clk           (A_CLK),
+  .memory_enable (A_MEN),
+  .write_enable  (A_WEN),
+  .address       (A_ADDR),
+  .write_data    (A_DIN),
+  .write_mask    (A_BM),
+  .bist_enable   (A_BIST_EN)
+);
