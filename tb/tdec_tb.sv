// ============================================================================
// tdec_tb.sv  Self-checking top-level testbench of tdec
// ============================================================================

`timescale 1ns/1ps

module tdec_tb;

  import tdec_tb_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic [1:0]  fb_valid;
  logic [45:0] fb_data;
  logic [3:0]  out_valid;
  logic [3:0]  out_first;
  logic [31:0] out_data;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic [7:0]  scan_out;

  int          clock_high_ps;
  int          clock_low_ps;
  logic        test_mode;
  int          release_edges;
  bit          release_test_mode;
  bit          release_expects_word;

  // ==========================================================================
  // Design and models
  // ==========================================================================

  tdec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .fb_valid  (fb_valid),
    .fb_data   (fb_data),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_data  (out_data),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  tdec_tb_equalizer u_equalizer (
    .clk      (clk),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .fb_valid (fb_valid),
    .fb_data  (fb_data)
  );

  tdec_tb_bytes u_bytes (
    .clk       (clk),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_data  (out_data)
  );

  tdec_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // ==========================================================================
  // Set-up and clocks
  // ==========================================================================

  initial begin
    string path;

    clk                  = 0;
    tck                  = 0;
    rst_n                = 0;
    test_mode            = 0;
    release_edges        = 0;
    release_test_mode    = 0;
    release_expects_word = 0;
    tap_busy             = 1;
    tap_events_run       = 0;
    reset_state();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    period_ns = 7.299;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("note: no +period_ns, the clock runs at %.3f ns", period_ns);
    clock_high_ps = int'(period_ns * 1000.0) / 2;
    clock_low_ps  = int'(period_ns * 1000.0) - clock_high_ps;

    path = {"tests/cases/", test_name, ".hex"};
    load_case(path);
    $display("tdec_tb: test %s, %0d segments, %0d events, %0d cycles, clk %.3f ns",
             test_name, segment_count, event_count, end_cycle, period_ns);

    fork
      forever begin
        #(real'(clock_low_ps) / 1000.0);
        clk = 1;
        #(real'(clock_high_ps) / 1000.0);
        clk = 0;
      end
      forever begin
        #13;
        tck = 1;
        #20;
        tck = 0;
        #7;
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Core resets
  // ==========================================================================

  task automatic release_reset();
    #(period_ns / 4.0);
    rst_n         = 1;
    release_edges = 1;
  endtask

  initial begin
    repeat (8) @(posedge clk);
    release_reset();
  end

  // Asserted a quarter period after the edge, so the assertion is asynchronous.
  // A test-mode reset bypasses the reset synchronizer.
  initial begin
    @(posedge clk);
    for (int e = 0; e < event_count; e++) begin
      if (event_kind[e] != EVENT_RESET && event_kind[e] != EVENT_TEST_RESET)
        continue;
      while (cycle < event_cycle[e])
        @(posedge clk);
      #(period_ns / 4.0);
      test_mode  = event_kind[e] == EVENT_TEST_RESET;
      rst_n      = 0;
      stop_cycle = cycle;
      if (hold_to > cycle)
        hold_to = cycle;
      ready_edge   = -1;
      bist_running = 0;
      #1;
      if (in_ready || fb_valid != '0 || out_valid != '0 || out_first != '0)
        fail($sformatf("in_ready %0d, fb_valid %b, out_valid %b, out_first %b right after rst_n fell",
                       in_ready, fb_valid, out_valid, out_first));
      repeat (event_argument[e][15:0]) @(posedge clk);
      release_expects_word = event_argument[e][RESET_TRAFFIC_BIT];
      release_test_mode    = test_mode;
      release_reset();
      if (test_mode) begin
        repeat (RELEASE_EDGES + 2) @(posedge clk);
        #(period_ns / 4.0);
        test_mode = 0;
      end
    end
  end

  // ==========================================================================
  // Port rules in reset and BIST hold
  // ==========================================================================

  always @(posedge clk) begin
    if (cycle >= 2 && !rst_n && (in_ready || fb_valid != '0 || out_valid != '0 || out_first != '0))
      fail($sformatf("in reset: in_ready %0d, fb_valid %b, out_valid %b, out_first %b",
                     in_ready, fb_valid, out_valid, out_first));

    // in_ready comes up at the fourth edge after release, or the second in test mode
    if (release_edges > 0) begin
      if (release_edges == 1 && release_expects_word && !in_valid)
        fail("no word was presented at the first clock edge after rst_n rose");
      if (release_test_mode && release_edges == 2 && !in_ready)
        fail("in_ready is low at the second clock edge after a test-mode reset");
      if (!release_test_mode && release_edges < RELEASE_EDGES && in_ready)
        fail($sformatf("in_ready is high at clock edge %0d after rst_n rose", release_edges));
      if (!release_test_mode && release_edges == RELEASE_EDGES && !in_ready)
        fail($sformatf("in_ready is low at clock edge %0d after rst_n rose", RELEASE_EDGES));
      if (release_expects_word && release_edges == RELEASE_EDGES && !in_valid)
        fail("the word presented at the release left the port before in_ready rose");
      release_edges = release_edges == RELEASE_EDGES ? 0 : release_edges + 1;
    end

    if (cycle >= hold_from && cycle < hold_to
        && (in_ready || fb_valid != '0 || out_valid != '0 || out_first != '0))
      fail($sformatf("in BIST hold: in_ready %0d, fb_valid %b, out_valid %b, out_first %b",
                     in_ready, fb_valid, out_valid, out_first));
    if (cycle == ready_edge && !in_ready)
      fail($sformatf("in_ready is still low %0d cycles after the BIST start", BIST_RUN_CYCLES + 6));

    // Stalls in reset and BIST runs are not counted
    if (rst_n && !bist_running && in_valid && !in_ready)
      stall_cycles++;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  // Lowest channel rate over the longest run of consecutive segments that
  // completed four passes and left as bytes: 832 positions for each segment
  // period between the first and last pass-0 sync acceptance of the run.
  function automatic real channel_rate(int channel);
    int     run_first;
    int     run_length;
    int     best_first;
    int     best_length;
    int     segment;
    longint span;
    bit     whole;

    run_first   = 0;
    run_length  = 0;
    best_first  = 0;
    best_length = 0;
    for (int k = 0; k < channel_count[channel]; k++) begin
      segment = channel_list[channel][k];
      whole = seg_outcome[segment] == OUTCOME_COMPLETE && seg_passes[segment] == PASSES
              && fb_received[segment] == PASSES * SYMBOLS
              && bytes_received[segment] == seg_byte_count[segment] && seg_faults[segment] == 0;
      if (!whole) begin
        run_length = 0;
        continue;
      end
      if (run_length == 0)
        run_first = k;
      run_length++;
      if (run_length > best_length) begin
        best_first  = run_first;
        best_length = run_length;
      end
    end
    if (best_length < 2)
      return 0.0;
    span = sync_accepted[channel_list[channel][best_first + best_length - 1]]
           - sync_accepted[channel_list[channel][best_first]];
    return real'(POSITIONS) * (best_length - 1) / (real'(span) * period_ns) * 1000.0;
  endfunction

  function automatic void print_figures();
    real rate;
    real lowest;
    lowest = -1.0;
    if (sustained()) begin
      for (int c = 0; c < 4; c++) begin
        rate = channel_rate(c);
        $display("channel %0d: %.4f Msymbol/s", c, rate);
        if (lowest < 0.0 || rate < lowest)
          lowest = rate;
      end
      $display("FIGURE channel_msps %.4f", lowest);
    end
    if (segment_count > 0) begin
      $display("FIGURE fb_latency_positions %.1f", real'(latency_worst) * POSITIONS / SEGMENT_CYCLES);
      $display("FIGURE in_ready_stalls %0d", stall_cycles);
      $display("FIGURE resend_start_cycles %0d", resend_start_worst);
      $display("FIGURE resend_wait_cycles %0d", resend_wait_worst);
      $display("FIGURE rule5_waits %0d", rule5_waits);
      if (finish_slack >= 0)
        $display("FIGURE finish_slack_cycles %0d", finish_slack);
      $display("FIGURE line_lag_cycles %0d", line_lag_worst);
    end
    if (offset_worst >= 0)
      $display("FIGURE byte_offset_cycles %0d", offset_worst);
  endfunction

  function automatic void print_summary();
    int levels;
    int bytes;
    int whole;
    int long_segments;
    levels        = 0;
    bytes         = 0;
    whole         = 0;
    long_segments = 0;
    for (int s = 0; s < segment_count; s++) begin
      levels += fb_received[s];
      bytes  += bytes_received[s];
      if (seg_outcome[s] == OUTCOME_COMPLETE && fb_received[s] == seg_passes[s] * SYMBOLS
          && bytes_received[s] == seg_byte_count[s] && seg_faults[s] == 0) begin
        whole++;
        if (seg_field[s] % 4 == 3)
          long_segments++;
      end
    end
    $display("tdec_tb: %0d feedback levels and %0d bytes checked, %0d segments complete (%0d with s mod 4 = 3), %0d TAP operations",
             levels, bytes, whole, long_segments, tap_events_run);
    if (stale_words > 0)
      $display("tdec_tb: %0d resent words of abandoned segments after the new pass-0 sync", stale_words);
  endfunction

  // A run of plain traffic, where the channel rate is measured
  function automatic bit sustained();
    for (int e = 0; e < event_count; e++)
      if (event_kind[e] != EVENT_TAP_ERRORS)
        return 0;
    return segment_count > 0;
  endfunction

  function automatic int tap_event_count();
    int count;
    count = 0;
    for (int e = 0; e < event_count; e++)
      if (tap_event(event_kind[e]))
        count++;
    return count;
  endfunction

  function automatic int fault_event_count();
    int count;
    count = 0;
    for (int e = 0; e < event_count; e++)
      if (event_kind[e] == EVENT_FAULT)
        count++;
    return count;
  endfunction

  initial begin
    @(posedge clk);
    while (cycle <= end_cycle + 1 || tap_busy)
      @(posedge clk);

    if (tap_events_run != tap_event_count())
      fail($sformatf("TAP script ran %0d of %0d operations", tap_events_run, tap_event_count()));
    if (faults_placed != fault_event_count())
      fail($sformatf("%0d of %0d fault events found their macro", faults_placed, fault_event_count()));
    for (int e = 0; e < event_count; e++)
      if (event_kind[e] == EVENT_RESET && event_argument[e][RESET_TRAFFIC_BIT] && stale_words == 0)
        fail("no resend of an abandoned segment arrived after the new pass-0 sync of its channel");

    print_summary();
    print_figures();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    @(posedge clk);
    #((real'(end_cycle) + 20000.0) * period_ns);
    fail($sformatf("watchdog: no verdict by cycle %0d, TAP script %s", cycle, tap_busy ? "busy" : "idle"));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
