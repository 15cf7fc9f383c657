// ============================================================================
// tdec_tb_pkg.sv  Testbench case tables and run state
// ============================================================================

package tdec_tb_pkg;

  // ==========================================================================
  // Case file layout
  // ==========================================================================

  localparam int          CASE_WORDS   = 1 << 16;
  localparam int          MAX_SEGMENTS = 32;
  localparam int          MAX_EVENTS   = 16;
  localparam logic [31:0] CASE_FORMAT  = 32'h7DEC_0002;
  localparam logic [31:0] CASE_END     = ~CASE_FORMAT;

  // Event kinds
  localparam int EVENT_CONFIG     = 1;
  localparam int EVENT_RESET      = 2;
  localparam int EVENT_MUTE       = 3;
  localparam int EVENT_BIST_START = 4;
  localparam int EVENT_INJECT     = 5;
  localparam int EVENT_TAP_IDCODE = 6;
  localparam int EVENT_TAP_TRST   = 7;
  localparam int EVENT_BIST_WAIT  = 8;
  localparam int EVENT_TAP_ERRORS = 9;
  localparam int EVENT_BIST_IDLE  = 10;
  localparam int EVENT_TAP_HELD   = 11;
  localparam int EVENT_TEST_RESET = 12;
  localparam int EVENT_SLOW       = 13;
  localparam int EVENT_LATE_JOB   = 14;
  localparam int EVENT_REOPEN     = 15;
  localparam int EVENT_LATE_PASS  = 16;
  localparam int EVENT_SYNC_WAIT  = 17;
  localparam int EVENT_FAULT      = 18;

  // A reset event with this argument bit expects traffic across the release
  localparam int RESET_TRAFFIC_BIT = 16;

  // A slow equalizer event holds the resend of one pass (bits 21:20) until
  // the cycles in bits 15:0 after the pass-0 sync, on the channels of the
  // mask in bits 19:16, for segments whose sync is due before its cycle. A
  // late pass event holds it in the same way without expecting a rule-5 wait.
  localparam int SLOW_MASK_LSB = 16;
  localparam int SLOW_PASS_LSB = 20;

  // A reopen event names the channel (bits 1:0) and segment (bits 7:4) whose
  // buffer gets a new pass-0 sync after it retired, in the first cycle that
  // lies the cycles in bits 15:8 before a window time's first level on the
  // channel's lane
  localparam int REOPEN_LEAD_LSB = 8;

  // A sync wait event names the channel (bits 1:0) and segment (bits 7:4)
  // whose pass-0 sync word must wait at least the cycles in bits 15:8 in the
  // input registers
  localparam int SYNC_WAIT_LSB = 8;

  // A fault event forces one read bit of one macro from its cycle on. It
  // names the macro (bits 3:0), the bit (bits 9:4), the value read (bit 10)
  // and the cycle of its release (bits 31:16).
  localparam int FAULT_BIT_LSB     = 4;
  localparam int FAULT_VALUE_BIT   = 10;
  localparam int FAULT_RELEASE_LSB = 16;

  // Resend turnaround allowed by the interface
  localparam int TURNAROUND_LIMIT = 128;

  // Segment outcomes
  localparam int OUTCOME_COMPLETE   = 0;
  localparam int OUTCOME_ABANDONED  = 1;
  localparam int OUTCOME_DROPPED    = 2;
  localparam int OUTCOME_UNFINISHED = 3;
  localparam int OUTCOME_OVERRUN    = 4;
  localparam int OUTCOME_RETIRED    = 5;

  // ==========================================================================
  // Line timing
  // ==========================================================================

  localparam int SEGMENT_CYCLES = 10591;
  localparam int POSITIONS      = 832;
  localparam int SYNC_POSITION  = 3;
  localparam int DATA_WORDS     = tdec_pkg::SEGMENT_WORDS - 1;
  localparam int SYMBOLS        = tdec_pkg::DATA_SYMBOLS;
  localparam int PASSES         = tdec_pkg::PASSES_MAX;
  localparam int LATENCY_LIMIT  = 400;
  localparam int WINDOW_CYCLES  = 168;

  // A sync word judged later than this after its handshake moves its segment
  localparam int JUDGE_WAIT_LIMIT = 15;

  // A BIST run holds the functional logic for this many cycles
  localparam int BIST_RUN_CYCLES = 5128;

  // in_ready rises at the third clk edge that finds rst_n high, and is
  // sampled high at the fourth
  localparam int RELEASE_EDGES   = 4;

  // ==========================================================================
  // Tables read from the case file
  // ==========================================================================

  logic [31:0] case_image [CASE_WORDS];

  int          segment_count;
  int          event_count;
  longint      end_cycle;

  int          event_kind     [MAX_EVENTS];
  longint      event_cycle    [MAX_EVENTS];
  logic [31:0] event_argument [MAX_EVENTS];

  int          seg_channel    [MAX_SEGMENTS];
  int          seg_parity     [MAX_SEGMENTS];
  int          seg_passes     [MAX_SEGMENTS];
  int          seg_sent       [MAX_SEGMENTS];
  int          seg_field      [MAX_SEGMENTS];
  int          seg_outcome    [MAX_SEGMENTS];
  int          seg_equal      [MAX_SEGMENTS];
  int          seg_carried    [MAX_SEGMENTS];
  bit          seg_zero_rows  [MAX_SEGMENTS];
  bit          seg_reopened   [MAX_SEGMENTS];
  longint      seg_base       [MAX_SEGMENTS];
  int          seg_byte_count [MAX_SEGMENTS];
  int          seg_symbols_at [MAX_SEGMENTS];
  int          seg_levels_at  [MAX_SEGMENTS];
  int          seg_bytes_at   [MAX_SEGMENTS];

  // Segments of each channel in line order
  int          channel_count  [4];
  int          channel_list   [4][MAX_SEGMENTS];

  // ==========================================================================
  // Run state of the testbench modules
  // ==========================================================================

  string       test_name;
  real         period_ns;
  longint      cycle;
  int          errors;
  int          reported;

  // Last cycle in which the functional logic was stopped by a reset or a BIST hold
  longint      stop_cycle;

  // Cycles in which a BIST run must hold every functional port, and the
  // cycle by which in_ready must be high again
  longint      hold_from;
  longint      hold_to;
  longint      ready_edge;

  // TAP script progress
  bit          tap_busy;
  bit          bist_running;
  int          tap_events_run;

  // Fault events that found their macro
  int          faults_placed;

  // Per segment: pass-0 sync acceptance, feedback and bytes received, faults
  longint      sync_accepted  [MAX_SEGMENTS];
  int          fb_received    [MAX_SEGMENTS];
  int          bytes_received [MAX_SEGMENTS];
  int          seg_faults     [MAX_SEGMENTS];

  // Segment held by each buffer (channel, parity), or -1
  int          occupant       [4][2];

  // Figures
  longint      stall_cycles;
  longint      latency_worst;
  longint      resend_start_worst;
  longint      resend_wait_worst;
  longint      finish_slack;
  int          rule5_waits;
  longint      line_lag_worst;
  longint      offset_worst;
  int          stale_words;

  // ==========================================================================
  // Common functions
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    if (reported < 40) begin
      $display("ERROR [%s] cycle %0d: %s", test_name, cycle, text);
      reported++;
    end
    if (reported == 40 && errors == 41)
      $display("ERROR [%s] further errors are counted but not printed", test_name);
  endfunction

  function automatic void segment_fail(int segment, string text);
    seg_faults[segment]++;
    fail($sformatf("channel %0d segment %0d (field %0d): %s",
                   seg_channel[segment], channel_index(segment), seg_field[segment], text));
  endfunction

  function automatic int window_of(int position);
    return position / tdec_pkg::WINDOW_SYMBOLS;
  endfunction

  function automatic int window_size(int window);
    return window == tdec_pkg::WINDOWS - 1 ? tdec_pkg::TAIL_SYMBOLS : tdec_pkg::WINDOW_SYMBOLS;
  endfunction

  // Cycle after which a segment's descriptor no longer exists
  function automatic longint retire_cycle(int segment);
    return sync_accepted[segment] + tdec_pkg::OUTPUT_OFFSET + SYMBOLS - 1;
  endfunction

  function automatic int channel_index(int segment);
    for (int k = 0; k < channel_count[seg_channel[segment]]; k++)
      if (channel_list[seg_channel[segment]][k] == segment)
        return k;
    return -1;
  endfunction

  function automatic bit tap_event(int kind);
    return kind inside {EVENT_TAP_IDCODE, EVENT_BIST_START, EVENT_TAP_TRST, EVENT_BIST_WAIT,
                        EVENT_TAP_ERRORS, EVENT_BIST_IDLE, EVENT_TAP_HELD};
  endfunction

  // Macro numbers of the Procyon-TDEC Interface, section 10.3: decoder d
  // owns macros 8 d to 8 d + 7, its four buffers first, then its two
  // extrinsic stores and its two window banks
  function automatic string macro_instance(int macro);
    int decoder;
    int local_index;
    decoder     = macro / 8;
    local_index = macro % 8;
    if (local_index < 4)
      return $sformatf("g_buffer[%0d].u_sram.u_macro", 4 * decoder + local_index);
    if (local_index < 6)
      return $sformatf("g_store[%0d].u_sram.u_macro", 2 * decoder + local_index - 4);
    return $sformatf("g_bank[%0d].u_sram.u_macro", 2 * decoder + local_index - 6);
  endfunction

  function automatic int fault_macro(logic [31:0] argument);
    return int'(argument[3:0]);
  endfunction

  function automatic int fault_bit_of(logic [31:0] argument);
    return int'(argument[FAULT_VALUE_BIT - 1:FAULT_BIT_LSB]);
  endfunction

  function automatic logic fault_value_of(logic [31:0] argument);
    return argument[FAULT_VALUE_BIT];
  endfunction

  function automatic longint fault_release(logic [31:0] argument);
    return longint'(argument[31:FAULT_RELEASE_LSB]);
  endfunction

  function automatic bit path_holds(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Fault of the macro at path, or bit -1 if no event names it
  function automatic void find_fault(input string path, input int width, output int bit_index,
                                     output logic value, output longint from, output longint to);
    bit_index = -1;
    value     = 1'b0;
    from      = -1;
    to        = -1;
    for (int e = 0; e < event_count; e++) begin
      if (event_kind[e] != EVENT_FAULT || !path_holds(path, macro_instance(fault_macro(event_argument[e]))))
        continue;
      if (bit_index >= 0)
        fail($sformatf("two fault events name %s", path));
      bit_index = fault_bit_of(event_argument[e]);
      value     = fault_value_of(event_argument[e]);
      from      = event_cycle[e];
      to        = fault_release(event_argument[e]);
      if (bit_index >= width)
        fail($sformatf("fault on bit %0d of the %0d-bit macro %s", bit_index, width, path));
      $display("tdec_tb: bit %0d of %s read as %0d from cycle %0d to %0d", bit_index, path, value, from, to);
      faults_placed++;
    end
  endfunction

  function automatic longint position_cycle(int position);
    return longint'(position) * SEGMENT_CYCLES / POSITIONS;
  endfunction

  // Due cycle of a pass-0 word, word -1 being the sync word
  function automatic longint word_due(int segment, int word);
    if (word < 0)
      return seg_base[segment] + position_cycle(SYNC_POSITION);
    return seg_base[segment] + position_cycle(5 + 2 * word);
  endfunction

  function automatic int received_symbol(int segment, int position);
    logic [31:0] pair;
    pair = case_image[seg_symbols_at[segment] + position / 2];
    return position[0] ? int'($signed(pair[23:12])) : int'($signed(pair[11:0]));
  endfunction

  function automatic int expected_level(int segment, int pass, int position);
    logic [31:0] row;
    row = case_image[seg_levels_at[segment] + pass * (SYMBOLS / 4) + position / 4];
    return int'($signed(row[8 * (position % 4) +: 8]));
  endfunction

  function automatic int saturate12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // Symbol that the equalizer resends after expected level E of the pass before
  function automatic int resent_symbol(int received, int level);
    return saturate12(received + ((8 * level - received) >>> 2));
  endfunction

  // ==========================================================================
  // Case file parsing
  // ==========================================================================

  function automatic void load_case(string path);
    int at;
    logic [31:0] word;

    for (int i = 0; i < CASE_WORDS; i++)
      case_image[i] = CASE_END ^ 32'h0000_0001;
    $readmemh(path, case_image);

    if (case_image[0] != CASE_FORMAT) begin
      fail($sformatf("%s does not start with format word %h", path, CASE_FORMAT));
      return;
    end
    segment_count = int'(case_image[1]);
    event_count   = int'(case_image[2]);
    end_cycle     = longint'(case_image[3]);
    if (int'(case_image[4]) != tdec_pkg::OUTPUT_OFFSET)
      fail($sformatf("%s was written for output offset %0d, the package holds %0d",
                     path, case_image[4], tdec_pkg::OUTPUT_OFFSET));
    if (segment_count > MAX_SEGMENTS || event_count > MAX_EVENTS) begin
      fail($sformatf("%s holds %0d segments and %0d events, above the tables", path,
                     segment_count, event_count));
      return;
    end

    at = 5;
    for (int e = 0; e < event_count; e++) begin
      event_kind[e]     = int'(case_image[at]);
      event_cycle[e]    = longint'(case_image[at + 1]);
      event_argument[e] = case_image[at + 2];
      at += 3;
    end

    for (int c = 0; c < 4; c++)
      channel_count[c] = 0;
    for (int s = 0; s < segment_count; s++) begin
      word = case_image[at];
      seg_channel[s]    = int'(word[1:0]);
      seg_parity[s]     = int'(word[2]);
      seg_passes[s]     = int'(word[6:4]);
      seg_field[s]      = int'(word[16:8]);
      seg_outcome[s]    = int'(word[23:20]);
      seg_equal[s]      = int'(word[27:24]);
      seg_carried[s]    = int'(word[28]);
      seg_zero_rows[s]  = word[3];
      seg_reopened[s]   = word[7];
      seg_sent[s]       = int'(word[31:29]);
      seg_base[s]       = longint'(case_image[at + 1]);
      seg_byte_count[s] = int'(case_image[at + 3]);
      seg_symbols_at[s] = at + 4;
      seg_levels_at[s]  = seg_symbols_at[s] + DATA_WORDS;
      seg_bytes_at[s]   = seg_levels_at[s] + seg_sent[s] * (SYMBOLS / 4);
      at = seg_bytes_at[s] + seg_byte_count[s];
      if (at >= CASE_WORDS) begin
        fail($sformatf("%s overruns the case image at segment %0d", path, s));
        return;
      end
      channel_list[seg_channel[s]][channel_count[seg_channel[s]]] = s;
      channel_count[seg_channel[s]]++;
    end

    if (case_image[at] != CASE_END)
      fail($sformatf("%s: end word missing at word %0d, the file is cut or malformed", path, at));
  endfunction

  function automatic void reset_state();
    cycle      = 0;
    errors     = 0;
    reported   = 0;
    stop_cycle = -1;
    hold_from  = -1;
    hold_to    = -1;
    ready_edge = -1;
    bist_running = 0;
    faults_placed = 0;
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      sync_accepted[s]  = -1;
      fb_received[s]    = 0;
      bytes_received[s] = 0;
      seg_faults[s]     = 0;
    end
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 2; b++)
        occupant[c][b] = -1;
    stall_cycles       = 0;
    latency_worst      = 0;
    resend_start_worst = 0;
    resend_wait_worst  = 0;
    finish_slack       = -1;
    rule5_waits        = 0;
    line_lag_worst     = 0;
    offset_worst       = -1;
    stale_words        = 0;
  endfunction

endpackage
