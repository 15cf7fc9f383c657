// ============================================================================
// tdec_tb_equalizer.sv  Equalizer model and feedback checker
// ============================================================================

module tdec_tb_equalizer
  import tdec_tb_pkg::*;
(
  input  logic        clk,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [31:0] in_data,
  input  logic [1:0]  fb_valid,
  input  logic [45:0] fb_data
);

  localparam int SOURCE_EVENT  = 1;
  localparam int SOURCE_LINE   = 2;
  localparam int SOURCE_RESEND = 3;

  // Cycles over which the free cycles of the port are remembered
  localparam int FREE_HISTORY = 1 << 14;

  // Cycles from the acceptance of a word that completes a row until the row
  // is certainly in its buffer, through a full row queue
  localparam int ROW_MARGIN = 24;

  // Cycles before a segment retires from which its resends stop
  localparam int RESEND_CLOSE = 32;

  int     turnaround;

  // Pass-0 progress of each channel
  int     line_index [4];
  int     line_word  [4];

  // Next resent word of each segment and pass, -1 being the sync word
  int     resend_word [MAX_SEGMENTS][PASSES];

  // Feedback received, and the cycle in which each symbol pair was accepted
  int     fb_cycle      [MAX_SEGMENTS][PASSES][SYMBOLS];
  int     fb_level      [MAX_SEGMENTS][PASSES][SYMBOLS];
  int     pair_accepted [MAX_SEGMENTS][PASSES][DATA_WORDS];
  longint first_feedback [MAX_SEGMENTS][PASSES];

  // Window order of each feedback stream: current window, its last position
  // and how many of its levels arrived
  int     order_window   [MAX_SEGMENTS][PASSES];
  int     order_position [MAX_SEGMENTS][PASSES];
  int     order_count    [MAX_SEGMENTS][PASSES];

  // Levels received of every window, and the cycles of its first and last
  int     window_count [MAX_SEGMENTS][PASSES][tdec_pkg::WINDOWS];
  longint window_first [MAX_SEGMENTS][PASSES][tdec_pkg::WINDOWS];
  longint window_last  [MAX_SEGMENTS][PASSES][tdec_pkg::WINDOWS];
  int     pass_count   [MAX_SEGMENTS][PASSES];
  longint pass_last    [MAX_SEGMENTS][PASSES];

  // Upper bound on the cycles from a job's start to its first level, beyond
  // one window time, from pass-0 jobs that cannot start before their rows
  longint feedback_offset;

  // Pass-0 windows that waited for the older segment's last pass
  int     waited_segment [MAX_SEGMENTS * tdec_pkg::WINDOWS];
  int     waited_window  [MAX_SEGMENTS * tdec_pkg::WINDOWS];

  // Cycles in which in_ready was high and no word was presented
  longint free_cycles;
  longint free_before [FREE_HISTORY];

  longint buffer_accepted [4][2];
  bit     event_sent      [MAX_EVENTS];

  // Cycle of the latest first level of a window time on each lane, and the
  // cycle planned for each reopen event
  longint lane_start [2];
  bit     lane_busy  [2];
  longint reopen_at  [MAX_EVENTS];

  // Cycles that the sync word of each sync wait event has spent with in_ready low
  int     sync_low   [MAX_EVENTS];
  bit     sync_timed [MAX_EVENTS];

  // Word on the port
  bit          holding;
  int          held_source;
  int          held_segment;
  int          held_pass;
  int          held_word;
  int          held_event;
  logic [31:0] held_data;

  initial begin
    turnaround = 1;
    void'($value$plusargs("turnaround=%d", turnaround));
    for (int c = 0; c < 4; c++) begin
      line_index[c] = 0;
      line_word[c]  = -1;
      for (int b = 0; b < 2; b++)
        buffer_accepted[c][b] = -10;
    end
    feedback_offset = WINDOW_CYCLES;
    free_cycles     = 0;
    for (int s = 0; s < MAX_SEGMENTS; s++)
      for (int p = 0; p < PASSES; p++) begin
        resend_word[s][p]    = -1;
        first_feedback[s][p] = -1;
        order_window[s][p]   = -1;
        order_position[s][p] = 0;
        order_count[s][p]    = 0;
        pass_count[s][p]     = 0;
        pass_last[s][p]      = -1;
        for (int w = 0; w < tdec_pkg::WINDOWS; w++) begin
          window_count[s][p][w] = 0;
          window_first[s][p][w] = -1;
          window_last[s][p][w]  = -1;
        end
        for (int i = 0; i < SYMBOLS; i++) begin
          fb_cycle[s][p][i] = -1;
          fb_level[s][p][i] = 0;
        end
        for (int j = 0; j < DATA_WORDS; j++)
          pair_accepted[s][p][j] = -1;
      end
    for (int e = 0; e < MAX_EVENTS; e++) begin
      event_sent[e] = 0;
      reopen_at[e]  = -1;
      sync_low[e]   = 0;
      sync_timed[e] = 0;
    end
    for (int d = 0; d < 2; d++) begin
      lane_start[d] = -1;
      lane_busy[d]  = 0;
    end
    holding      = 0;
    held_source  = 0;
    held_segment = 0;
    held_pass    = 0;
    held_word    = 0;
    held_event   = 0;
    held_data    = '0;
    in_valid     = 0;
    in_data      = '0;
  end

  // ==========================================================================
  // Word building
  // ==========================================================================

  function automatic logic [31:0] symbol_word(int channel, int parity, int pass, bit sync,
                                              int low, int high);
    logic [31:0] word;
    word = '0;
    word[tdec_pkg::IN_SYMBOL_A_LSB +: 12] = low[11:0];
    word[tdec_pkg::IN_SYMBOL_B_LSB +: 12] = high[11:0];
    word[tdec_pkg::IN_CHANNEL_LSB +: 2]   = channel[1:0];
    word[tdec_pkg::IN_PASS_LSB +: 2]      = pass[1:0];
    word[tdec_pkg::IN_SYNC_BIT]           = sync;
    word[tdec_pkg::IN_PARITY_BIT]         = parity[0];
    return word;
  endfunction

  function automatic logic [31:0] line_data(int segment, int word);
    if (word < 0)
      return symbol_word(seg_channel[segment], seg_parity[segment], 0, 1, seg_field[segment], 0);
    return symbol_word(seg_channel[segment], seg_parity[segment], 0, 0,
                       received_symbol(segment, 2 * word), received_symbol(segment, 2 * word + 1));
  endfunction

  function automatic logic [31:0] resend_data(int segment, int pass, int word);
    int low;
    int high;
    if (word < 0)
      return symbol_word(seg_channel[segment], seg_parity[segment], pass, 1, seg_field[segment], 0);
    low  = resent_symbol(received_symbol(segment, 2 * word), fb_level[segment][pass - 1][2 * word]);
    high = resent_symbol(received_symbol(segment, 2 * word + 1),
                         fb_level[segment][pass - 1][2 * word + 1]);
    return symbol_word(seg_channel[segment], seg_parity[segment], pass, 0, low, high);
  endfunction

  // ==========================================================================
  // Source heads
  // ==========================================================================

  function automatic bit muted(longint due);
    for (int e = 0; e < event_count; e++)
      if (event_kind[e] == EVENT_MUTE && due >= event_cycle[e] && due < longint'(event_argument[e]))
        return 1;
    return 0;
  endfunction

  function automatic void line_advance(int channel);
    line_word[channel]++;
    if (line_word[channel] == DATA_WORDS) begin
      line_word[channel] = -1;
      line_index[channel]++;
    end
  endfunction

  // Skips the words of a muted interval and gives the channel's next segment,
  // or -1. A segment that a reopen event starts sends no word on the line.
  function automatic int line_head(int channel);
    int segment;
    while (line_index[channel] < channel_count[channel]) begin
      segment = channel_list[channel][line_index[channel]];
      if (seg_reopened[segment]) begin
        line_index[channel]++;
        line_word[channel] = -1;
        continue;
      end
      if (!muted(word_due(segment, line_word[channel])))
        return segment;
      line_advance(channel);
    end
    return -1;
  endfunction

  // Cycles after its pass-0 sync before a pass of a segment is resent, where
  // the case asks for a slow equalizer, else -1
  function automatic longint pass_hold(int segment, int pass);
    for (int e = 0; e < event_count; e++)
      if (event_kind[e] inside {EVENT_SLOW, EVENT_LATE_PASS}
          && event_argument[e][SLOW_MASK_LSB + seg_channel[segment]]
          && int'(event_argument[e][SLOW_PASS_LSB +: 2]) == pass && word_due(segment, -1) < event_cycle[e])
        return longint'(event_argument[e][15:0]);
    return -1;
  endfunction

  function automatic bit slow_segment(int segment);
    for (int p = 1; p < PASSES; p++)
      if (pass_hold(segment, p) >= 0)
        return 1;
    return 0;
  endfunction

  // A slow segment, or the next one of its channel, which may wait for it
  function automatic bit behind_slow(int segment);
    int index;
    index = channel_index(segment);
    return slow_segment(segment)
           || (index > 0 && slow_segment(channel_list[seg_channel[segment]][index - 1]));
  endfunction

  // Cycle from which a resent word may be presented, or -1 while its feedback is
  // missing. The sync word of a later pass goes out after the first level of
  // the pass before, so that it never delays the first window.
  function automatic longint resend_ready(int segment, int pass, int word);
    longint later;
    if (word < 0) begin
      if (first_feedback[segment][pass - 1] < 0)
        return -1;
      later = first_feedback[segment][pass - 1];
    end
    else begin
      if (fb_cycle[segment][pass - 1][2 * word] < 0 || fb_cycle[segment][pass - 1][2 * word + 1] < 0)
        return -1;
      later = fb_cycle[segment][pass - 1][2 * word];
      if (fb_cycle[segment][pass - 1][2 * word + 1] > later)
        later = fb_cycle[segment][pass - 1][2 * word + 1];
    end
    later += turnaround > 0 ? turnaround : 1;
    if (pass_hold(segment, pass) >= 0 && later < sync_accepted[segment] + pass_hold(segment, pass))
      later = sync_accepted[segment] + pass_hold(segment, pass);
    return later;
  endfunction

  // Last level of a window in the pass before, among those received
  function automatic longint window_last_feedback(int segment, int pass, int word);
    int     first;
    int     last;
    longint latest;
    first  = (2 * word / tdec_pkg::WINDOW_SYMBOLS) * tdec_pkg::WINDOW_SYMBOLS;
    last   = first + tdec_pkg::WINDOW_SYMBOLS > SYMBOLS ? SYMBOLS : first + tdec_pkg::WINDOW_SYMBOLS;
    latest = -1;
    for (int i = first; i < last; i++)
      if (fb_cycle[segment][pass - 1][i] > latest)
        latest = fb_cycle[segment][pass - 1][i];
    return latest;
  endfunction

  function automatic bit buffer_free(int channel, int parity);
    return buffer_accepted[channel][parity] <= cycle - 1;
  endfunction

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  function automatic void accepted_word();
    int     channel;
    int     parity;
    int     later;
    bit     symbol;
    longint due;
    longint previous;

    symbol  = !held_data[tdec_pkg::IN_CONFIG_BIT];
    channel = int'(held_data[tdec_pkg::IN_CHANNEL_LSB +: 2]);
    parity  = int'(held_data[tdec_pkg::IN_PARITY_BIT]);
    if (held_data[30])
      fail("equalizer model set the reserved bit 30");
    previous = buffer_accepted[channel][parity];
    if (symbol) begin
      if (cycle - buffer_accepted[channel][parity] < 2)
        fail($sformatf("equalizer model sent two words for buffer (%0d, %0d) in adjacent cycles",
                       channel, parity));
      buffer_accepted[channel][parity] = cycle;
    end

    case (held_source)
      SOURCE_EVENT: begin
        event_sent[held_event] = 1;
        if (event_kind[held_event] == EVENT_REOPEN) begin
          sync_accepted[reopened_segment(held_event)] = cycle;
          occupant[channel][parity] = reopened_segment(held_event);
          $display("tdec_tb: buffer (%0d, %0d) reopened in cycle %0d, %0d cycles after it retired and %0d after lane %0d began its last window time",
                   channel, parity, cycle, cycle - retire_cycle(reopen_segment(held_event)),
                   cycle - lane_start[channel / 2], channel / 2);
        end
      end
      SOURCE_LINE: begin
        if (held_word < 0) begin
          sync_accepted[held_segment] = cycle;
          occupant[channel][parity]   = held_segment;
        end
        else begin
          pair_accepted[held_segment][0][held_word] = int'(cycle);
          if (cycle - word_due(held_segment, held_word) > line_lag_worst)
            line_lag_worst = cycle - word_due(held_segment, held_word);
        end
        line_advance(channel);
      end
      SOURCE_RESEND: begin
        if (held_word >= 0) begin
          later = fb_cycle[held_segment][held_pass - 1][2 * held_word];
          if (fb_cycle[held_segment][held_pass - 1][2 * held_word + 1] > later)
            later = fb_cycle[held_segment][held_pass - 1][2 * held_word + 1];

          // In-place overwrite order: a later pass of a pair only after both levels arrived
          assert (fb_cycle[held_segment][held_pass - 1][2 * held_word] >= 0
                  && fb_cycle[held_segment][held_pass - 1][2 * held_word + 1] >= 0
                  && later < cycle)
            else $error("equalizer model resent pass %0d pair %0d of segment %0d before its feedback",
                        held_pass, held_word, held_segment);

          pair_accepted[held_segment][held_pass][held_word] = int'(cycle);
          if ((2 * held_word) % tdec_pkg::WINDOW_SYMBOLS == 0) begin
            later = int'(window_last_feedback(held_segment, held_pass, held_word));
            if (cycle - later > resend_start_worst)
              resend_start_worst = cycle - later;
          end

          // Beyond its own turnaround and the spacing of its buffer, a resent
          // word may wait only while the port carries other words or in_ready is low
          due = resend_ready(held_segment, held_pass, held_word);
          if (previous + 2 > due)
            due = previous + 2;
          if (cycle - due > resend_wait_worst && stop_cycle < due)
            resend_wait_worst = cycle - due;
          if (cycle - due >= FREE_HISTORY)
            fail($sformatf("resent pair %0d of pass %0d waited %0d cycles, too long to judge",
                           held_word, held_pass, cycle - due));
          else if (due < cycle && free_before[cycle % FREE_HISTORY] != free_before[due % FREE_HISTORY])
            segment_fail(held_segment, $sformatf("resent pair %0d of pass %0d was due in cycle %0d and waited %0d cycles while the port was free",
                                                 held_word, held_pass, due,
                                                 free_before[cycle % FREE_HISTORY] - free_before[due % FREE_HISTORY]));
          if (stop_cycle >= sync_accepted[held_segment] && occupant[channel][1 - parity] >= 0
              && sync_accepted[occupant[channel][1 - parity]] > stop_cycle)
            stale_words++;
        end
        resend_word[held_segment][held_pass]++;
      end
      default: ;
    endcase
    holding = 0;
  endfunction

  // ==========================================================================
  // Feedback
  // ==========================================================================

  function automatic void take_feedback(int lane, logic [22:0] word);
    int level;
    int position;
    int pass;
    int channel;
    int parity;
    int segment;
    int expected;
    int pair_cycle;
    longint latency;

    level    = int'($signed(word[tdec_pkg::FB_LEVEL_LSB +: 8]));
    position = int'(word[tdec_pkg::FB_POSITION_LSB +: 10]);
    pass     = int'(word[tdec_pkg::FB_PASS_LSB +: 2]);
    channel  = int'(word[tdec_pkg::FB_CHANNEL_LSB +: 2]);
    parity   = int'(word[tdec_pkg::FB_PARITY_BIT]);
    segment  = occupant[channel][parity];

    if (channel / 2 != lane)
      fail($sformatf("feedback of channel %0d on lane %0d", channel, lane));
    if (segment < 0) begin
      fail($sformatf("feedback for buffer (%0d, %0d), which holds no segment: pass %0d position %0d",
                     channel, parity, pass, position));
      return;
    end
    if (seg_outcome[segment] == OUTCOME_DROPPED) begin
      segment_fail(segment, $sformatf("feedback for a dropped segment: pass %0d position %0d",
                                      pass, position));
      return;
    end
    if (stop_cycle >= sync_accepted[segment] && cycle > stop_cycle) begin
      segment_fail(segment, $sformatf("feedback after a reset or BIST hold: pass %0d position %0d",
                                      pass, position));
      return;
    end
    if (cycle > sync_accepted[segment] + tdec_pkg::OUTPUT_OFFSET + SYMBOLS) begin
      segment_fail(segment, $sformatf("feedback after the segment retired: pass %0d position %0d",
                                      pass, position));
      return;
    end
    if (pass >= seg_sent[segment] || position >= SYMBOLS) begin
      segment_fail(segment, $sformatf("feedback for pass %0d position %0d, of which no word was sent",
                                      pass, position));
      return;
    end
    if (fb_cycle[segment][pass][position] >= 0) begin
      segment_fail(segment, $sformatf("second feedback for pass %0d position %0d", pass, position));
      return;
    end

    check_order(segment, pass, position);
    count_window(segment, pass, window_of(position));

    pair_cycle = pair_accepted[segment][pass][position / 2];
    if (pair_cycle < 0 || pair_cycle >= cycle)
      segment_fail(segment, $sformatf("feedback for pass %0d position %0d before its symbol was accepted",
                                      pass, position));

    expected = expected_level(segment, pass, position);
    // A segment that still decodes during its own scan meets the packer's
    // reads, which return decision rows, so its last pass's levels are free
    if (level != expected
        && !(seg_outcome[segment] == OUTCOME_RETIRED && pass == seg_passes[segment] - 1))
      segment_fail(segment, $sformatf("feedback mismatch at pass %0d position %0d: expected %0d, got %0d",
                                      pass, position, expected, level));

    if (first_feedback[segment][pass] < 0)
      first_feedback[segment][pass] = cycle;
    fb_cycle[segment][pass][position] = int'(cycle);
    fb_level[segment][pass][position] = level;
    fb_received[segment]++;

    // The latency bound rests on the turnaround rule, which a slow equalizer breaks
    if (pass == 0 && pair_cycle >= 0 && !behind_slow(segment)) begin
      latency = cycle - pair_cycle;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency * POSITIONS > longint'(LATENCY_LIMIT) * SEGMENT_CYCLES)
        segment_fail(segment, $sformatf("first-pass feedback of position %0d took %0d cycles, over %0d positions",
                                        position, latency, LATENCY_LIMIT));
    end
  endfunction

  // Word whose acceptance completes the rows that a pass-0 job of window t needs
  function automatic int rows_word(int window);
    if (window >= tdec_pkg::WINDOWS - 2)
      return DATA_WORDS - 1;
    return tdec_pkg::WINDOW_SYMBOLS * (window + 2) / 2 - 1;
  endfunction

  function automatic void count_window(int segment, int pass, int window);
    longint rows_ready;

    if (window_count[segment][pass][window] == 0) begin
      window_first[segment][pass][window] = cycle;
      if (pass == 0) begin
        rows_ready = pair_accepted[segment][0][rows_word(window)];
        if (window < tdec_pkg::WINDOWS - 1 && rows_ready >= 0
            && cycle - WINDOW_CYCLES - rows_ready < feedback_offset)
          feedback_offset = cycle - WINDOW_CYCLES - rows_ready;
        if (window > 0)
          check_ring_order(segment, window, rows_ready);
      end
    end
    window_count[segment][pass][window]++;
    pass_count[segment][pass]++;
    if (pass_count[segment][pass] == SYMBOLS)
      pass_last[segment][pass] = cycle;
    if (window_count[segment][pass][window] == window_size(window))
      window_last[segment][pass][window] = cycle;
  endfunction

  // Readiness rule 5: window t > 0 of pass 0 starts only after the older
  // segment of the channel has finished window t - 1 of its last pass, or
  // has retired, when both run more than one pass
  function automatic void check_ring_order(int segment, int window, longint rows_ready);
    int     index;
    int     older;
    int     last;
    longint finished;

    index = channel_index(segment);
    if (index <= 0)
      return;
    older = channel_list[seg_channel[segment]][index - 1];
    if (sync_accepted[older] < 0 || stop_cycle >= sync_accepted[older] || cycle > retire_cycle(older))
      return;
    if (seg_passes[older] < 2 || seg_passes[segment] < 2)
      return;
    last     = seg_passes[older] - 1;
    finished = window_last[older][last][window - 1];
    if (finished < 0)
      segment_fail(segment, $sformatf("pass 0 window %0d started before the older segment's last pass finished window %0d",
                                      window, window - 1));
    else if (rows_ready >= 0 && finished > rows_ready) begin
      waited_segment[rule5_waits] = segment;
      waited_window[rule5_waits]  = window;
      rule5_waits++;
    end
  endfunction

  // Each window leaves from its highest symbol to its lowest, and the windows
  // of a stream in increasing order
  function automatic void check_order(int segment, int pass, int position);
    int window;
    int size;
    window = position / tdec_pkg::WINDOW_SYMBOLS;
    if (window == order_window[segment][pass]) begin
      if (position >= order_position[segment][pass])
        segment_fail(segment, $sformatf("pass %0d position %0d follows position %0d of the same window",
                                        pass, position, order_position[segment][pass]));
    end
    else if (window < order_window[segment][pass])
      segment_fail(segment, $sformatf("pass %0d position %0d of window %0d after window %0d",
                                      pass, position, window, order_window[segment][pass]));
    else begin
      size = order_window[segment][pass] == tdec_pkg::WINDOWS - 1 ? tdec_pkg::TAIL_SYMBOLS
                                                                 : tdec_pkg::WINDOW_SYMBOLS;
      if (order_window[segment][pass] >= 0 && order_count[segment][pass] != size)
        segment_fail(segment, $sformatf("pass %0d window %0d starts with %0d of %0d levels of window %0d",
                                        pass, window, order_count[segment][pass], size,
                                        order_window[segment][pass]));
      if (window != order_window[segment][pass] + 1)
        segment_fail(segment, $sformatf("pass %0d window %0d follows window %0d", pass, window,
                                        order_window[segment][pass]));
      order_window[segment][pass] = window;
      order_count[segment][pass]  = 0;
    end
    order_position[segment][pass] = position;
    order_count[segment][pass]++;
  endfunction

  // ==========================================================================
  // Choice of the next word
  // ==========================================================================

  // A pass-0 word of a channel that is due, or -1
  function automatic int line_candidate(int channel, bit sync_only);
    int segment;
    segment = line_head(channel);
    if (segment < 0 || !buffer_free(channel, seg_parity[segment]))
      return -1;
    if (sync_only && line_word[channel] >= 0)
      return -1;
    if (word_due(segment, line_word[channel]) > cycle + 1)
      return -1;
    return segment;
  endfunction

  function automatic bit take_line(bit sync_only);
    int     segment;
    longint due;
    longint best;
    best = -1;
    for (int c = 0; c < 4; c++) begin
      segment = line_candidate(c, sync_only);
      if (segment < 0)
        continue;
      due = word_due(segment, line_word[c]);
      if (best < 0 || due < best) begin
        best         = due;
        held_source  = SOURCE_LINE;
        held_segment = segment;
        held_word    = line_word[c];
      end
    end
    if (best < 0)
      return 0;
    held_data = line_data(held_segment, held_word);
    holding   = 1;
    return 1;
  endfunction

  // Resent words, the longest ready first; window starts and sync words alone
  // when urgent. A segment gets no resent word in its last cycles, so that a
  // word held up behind full row queues is still judged before it retires.
  function automatic bit take_resend(bit urgent_only);
    longint ready;
    longint best;
    int     word;
    best = -1;
    for (int s = 0; s < segment_count; s++) begin
      if (sync_accepted[s] < 0 || !buffer_free(seg_channel[s], seg_parity[s])
          || cycle + RESEND_CLOSE >= retire_cycle(s))
        continue;
      for (int p = 1; p < seg_sent[s]; p++) begin
        word = resend_word[s][p];
        if (word >= DATA_WORDS)
          continue;
        if (urgent_only && word >= 0 && (2 * word) % tdec_pkg::WINDOW_SYMBOLS != 0)
          continue;
        ready = resend_ready(s, p, word);
        if (ready >= 0 && ready <= cycle + 1 && (best < 0 || ready < best)) begin
          best         = ready;
          held_source  = SOURCE_RESEND;
          held_segment = s;
          held_pass    = p;
          held_word    = word;
        end
      end
    end
    if (best < 0)
      return 0;
    held_data = resend_data(held_segment, held_pass, held_word);
    holding   = 1;
    return 1;
  endfunction

  // Retired segment of a reopen event, and the one that takes its buffer
  function automatic int reopen_segment(int e);
    return channel_list[event_argument[e][1:0]][event_argument[e][7:4]];
  endfunction

  function automatic int reopened_segment(int e);
    return channel_list[event_argument[e][1:0]][event_argument[e][7:4] + 1];
  endfunction

  // The sync of a reopen event goes in the first cycle after the retirement
  // that lies its lead before the lane's next window time would show its
  // first level, so the buffer opens again while the job that the retirement
  // cut off moves from the forward to the backward unit.
  function automatic void plan_reopen();
    int     segment;
    int     lane;
    longint due;
    for (int e = 0; e < event_count; e++) begin
      if (event_kind[e] != EVENT_REOPEN || reopen_at[e] >= 0)
        continue;
      segment = reopen_segment(e);
      lane    = seg_channel[segment] / 2;
      if (sync_accepted[segment] < 0 || cycle != retire_cycle(segment))
        continue;
      if (lane_start[lane] < 0) begin
        segment_fail(segment, "no window time was seen on its lane before it retired");
        event_sent[e] = 1;
        continue;
      end
      due = lane_start[lane] - longint'(event_argument[e][REOPEN_LEAD_LSB +: 8]);
      while (due <= cycle + 1)
        due += WINDOW_CYCLES;
      reopen_at[e] = due;
    end
  endfunction

  // A sync word accepted while the input word register holds a stalled word
  // stays behind it while in_ready is low, and is judged in the cycle after
  // in_ready rises again
  function automatic void time_sync_waits();
    int segment;
    for (int e = 0; e < event_count; e++) begin
      if (event_kind[e] != EVENT_SYNC_WAIT || sync_timed[e])
        continue;
      segment = channel_list[event_argument[e][1:0]][event_argument[e][7:4]];
      if (sync_accepted[segment] < 0 || cycle <= sync_accepted[segment])
        continue;
      if (!in_ready) begin
        sync_low[e]++;
        continue;
      end
      sync_timed[e] = 1;
      $display("tdec_tb: the pass-0 sync word of channel %0d segment %0d waited %0d cycles in the input registers",
               seg_channel[segment], channel_index(segment), sync_low[e] + 1);
      if (sync_low[e] + 1 < int'(event_argument[e][SYNC_WAIT_LSB +: 8]))
        segment_fail(segment, $sformatf("its sync word waited %0d cycles, and the case needs at least %0d",
                                        sync_low[e] + 1, event_argument[e][SYNC_WAIT_LSB +: 8]));
    end
  endfunction

  // Configuration and injected words at their cycle
  function automatic bit take_event();
    int channel;
    int parity;
    int segment;
    for (int e = 0; e < event_count; e++) begin
      if (event_sent[e] || event_cycle[e] > cycle + 1)
        continue;
      if (event_kind[e] == EVENT_REOPEN) begin
        if (reopen_at[e] < 0 || reopen_at[e] > cycle + 1)
          continue;
        segment     = reopened_segment(e);
        held_source = SOURCE_EVENT;
        held_event  = e;
        held_data   = symbol_word(seg_channel[segment], seg_parity[segment], 0, 1, seg_field[segment], 0);
        holding     = 1;
        return 1;
      end
      if (event_kind[e] != EVENT_CONFIG && event_kind[e] != EVENT_INJECT)
        continue;
      channel = int'(event_argument[e][tdec_pkg::IN_CHANNEL_LSB +: 2]);
      parity  = int'(event_argument[e][tdec_pkg::IN_PARITY_BIT]);
      if (event_kind[e] == EVENT_INJECT && !buffer_free(channel, parity))
        continue;
      held_source = SOURCE_EVENT;
      held_event  = e;
      held_data   = event_argument[e];
      holding     = 1;
      return 1;
    end
    return 0;
  endfunction

  // Pass-0 syncs keep the line rate exact, and the start of a resent window
  // goes ahead of pass-0 data so that the turnaround holds.
  function automatic void choose_word();
    if (take_event())
      return;
    if (take_line(1))
      return;
    if (take_resend(1))
      return;
    if (take_line(0))
      return;
    void'(take_resend(0));
  endfunction

  // ==========================================================================
  // Port
  // ==========================================================================

  always @(posedge clk) begin
    if (cycle == 0 && (turnaround < 0 || turnaround > TURNAROUND_LIMIT))
      fail($sformatf("turnaround=%0d is outside 0 to %0d", turnaround, TURNAROUND_LIMIT));

    free_before[cycle % FREE_HISTORY] = free_cycles;
    if (in_valid && in_ready)
      accepted_word();
    if (in_ready && !in_valid)
      free_cycles++;
    check_finished();

    for (int d = 0; d < 2; d++) begin
      if (fb_valid[d] && !lane_busy[d])
        lane_start[d] = cycle;
      lane_busy[d] = fb_valid[d];
      if (fb_valid[d])
        take_feedback(d, fb_data[tdec_pkg::FB_WIDTH * d +: tdec_pkg::FB_WIDTH]);
    end

    plan_reopen();
    time_sync_waits();
    if (!holding)
      choose_word();
    in_valid <= holding;
    in_data  <= holding ? held_data : '0;

    if (cycle == end_cycle)
      final_check();
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  // A segment expected to complete has all levels of its last pass out when
  // the packer starts to read its decisions, or overrun would be set
  function automatic void check_finished();
    int last;
    for (int s = 0; s < segment_count; s++) begin
      if (seg_outcome[s] != OUTCOME_COMPLETE || sync_accepted[s] < 0
          || cycle != sync_accepted[s] + tdec_pkg::OUTPUT_OFFSET - 4)
        continue;
      last = seg_passes[s] - 1;
      if (pass_count[s][last] != SYMBOLS)
        segment_fail(s, $sformatf("last pass has sent %0d of %0d levels when the packer starts",
                                  pass_count[s][last], SYMBOLS));
      else if (finish_slack < 0 || cycle - pass_last[s][last] < finish_slack)
        finish_slack = cycle - pass_last[s][last];
    end
  endfunction

  // The job of a window started after the next segment's pass-0 sync was judged
  function automatic void check_late_job(logic [31:0] argument);
    int     channel;
    int     index;
    int     pass;
    int     window;
    int     segment;
    int     next;
    longint started;
    longint judged;

    channel = int'(argument[1:0]);
    index   = int'(argument[7:4]);
    pass    = int'(argument[9:8]);
    window  = int'(argument[14:12]);
    if (index + 1 >= channel_count[channel]) begin
      fail($sformatf("late job event names channel %0d segment %0d, which has no next segment", channel, index));
      return;
    end
    segment = channel_list[channel][index];
    next    = channel_list[channel][index + 1];
    if (window_first[segment][pass][window] < 0 || sync_accepted[next] < 0) begin
      segment_fail(segment, $sformatf("no level of pass %0d window %0d, or no sync of the next segment", pass, window));
      return;
    end
    started = window_first[segment][pass][window] - WINDOW_CYCLES - feedback_offset;
    judged  = sync_accepted[next] + JUDGE_WAIT_LIMIT;
    $display("tdec_tb: channel %0d segment %0d pass %0d window %0d started after cycle %0d, the next sync was judged by cycle %0d",
             channel, index, pass, window, started, judged);
    if (started <= judged)
      segment_fail(segment, $sformatf("pass %0d window %0d may have started in cycle %0d, before the next segment's sync was judged",
                                      pass, window, started));
  endfunction

  // Cycle by which the job of a window has certainly started, from its first level
  function automatic longint started_by(int segment, int pass, int window);
    return window_first[segment][pass][window] - WINDOW_CYCLES;
  endfunction

  // Cycle after which it has certainly started
  function automatic longint started_after(int segment, int pass, int window);
    return window_first[segment][pass][window] - WINDOW_CYCLES - feedback_offset;
  endfunction

  // The last-pass job that a pass-0 job waits for under rule 5 takes the
  // waiting job's priority, so only pass-0 jobs of older segments and jobs
  // boosted by an older waiting segment may start ahead of it. Readiness
  // comes from the rows accepted and the levels received, with margins for
  // the row writes and for a finished job to be counted.
  function automatic void check_inheritance(int segment, int window);
    int     older;
    int     last;
    int     blocker;
    int     other;
    longint ready;
    longint limit;

    older = channel_list[seg_channel[segment]][channel_index(segment) - 1];
    last  = seg_passes[older] - 1;

    // First last-pass window of the older segment still open when the waiting job's rows were in
    blocker = -1;
    for (int w = window - 1; w >= 0; w--)
      if (window_last[older][last][w] > pair_accepted[segment][0][rows_word(window)])
        blocker = w;
    if (blocker < 0 || window_first[older][last][blocker] < 0)
      return;

    ready = pair_accepted[segment][0][rows_word(window)] + ROW_MARGIN;
    if (started_by(segment, 0, window - 1) > ready)
      ready = started_by(segment, 0, window - 1);
    if (pair_accepted[older][last][rows_word(blocker)] + ROW_MARGIN > ready)
      ready = pair_accepted[older][last][rows_word(blocker)] + ROW_MARGIN;
    if (last > 0) begin
      other = blocker == tdec_pkg::WINDOWS - 1 ? blocker : blocker + 1;
      if (window_last[older][last - 1][other] + WINDOW_CYCLES > ready)
        ready = window_last[older][last - 1][other] + WINDOW_CYCLES;
    end
    if (blocker > 0 && started_by(older, last, blocker - 1) > ready)
      ready = started_by(older, last, blocker - 1);
    limit = started_after(older, last, blocker);

    for (int s = 0; s < segment_count; s++) begin
      if (seg_channel[s] / 2 != seg_channel[segment] / 2 || sync_accepted[s] < 0)
        continue;
      for (int p = 0; p < seg_sent[s]; p++)
        for (int w = 0; w < tdec_pkg::WINDOWS; w++) begin
          if (window_first[s][p][w] < 0 || started_after(s, p, w) <= ready || started_by(s, p, w) >= limit)
            continue;
          if (p == 0 && sync_accepted[s] < sync_accepted[segment])
            continue;
          if (seg_channel[s] != seg_channel[segment] && p == seg_passes[s] - 1 && waiting_for(s, w) >= 0
              && sync_accepted[waiting_for(s, w)] < sync_accepted[segment])
            continue;
          segment_fail(segment, $sformatf("pass 0 window %0d waited for the older segment's last-pass window %0d, which was ready by cycle %0d, but channel %0d pass %0d window %0d started ahead of it",
                                          window, blocker, ready, seg_channel[s], p, w));
        end
    end
  endfunction

  // Segment whose waiting pass-0 job a last-pass job may have taken the
  // priority of when it started, or -1
  function automatic int waiting_for(int segment, int window);
    int newer;
    int last;
    if (channel_index(segment) + 1 >= channel_count[seg_channel[segment]])
      return -1;
    newer = channel_list[seg_channel[segment]][channel_index(segment) + 1];
    last  = seg_passes[segment] - 1;
    if (sync_accepted[newer] < 0 || seg_passes[newer] < 2 || last < 1)
      return -1;
    for (int w = window + 1; w < tdec_pkg::WINDOWS; w++)
      if (pair_accepted[newer][0][rows_word(w)] >= 0
          && pair_accepted[newer][0][rows_word(w)] < started_by(segment, last, window)
          && (window_first[newer][0][w] < 0 || started_by(newer, 0, w) > started_after(segment, last, window)))
        return newer;
    return -1;
  endfunction

  // Rank of section 3.6 at a job's start, taking the priority of a waiting
  // pass-0 job where it may have had it: pass 0, then the older segment,
  // then the lower pass, then local channel 0
  function automatic bit outranks(int segment, int pass, int window, int other, int other_pass);
    int  waiting;
    int  age_segment;
    bit  first;
    int  pass_order;

    waiting     = pass == seg_passes[segment] - 1 ? waiting_for(segment, window) : -1;
    first       = pass == 0 || waiting >= 0;
    age_segment = waiting >= 0 ? waiting : segment;
    pass_order  = waiting >= 0 ? 3 : 3 - pass;
    if (first != (other_pass == 0))
      return first;
    if (age_segment != other)
      return sync_accepted[age_segment] < sync_accepted[other];
    if (pass_order != 3 - other_pass)
      return pass_order > 3 - other_pass;
    return seg_channel[segment] % 2 < seg_channel[other] % 2;
  endfunction

  // Cycle by which a job was certainly ready by rules 2 to 5, or -1
  function automatic longint job_ready(int segment, int pass, int window);
    int     index;
    int     older;
    longint ready;
    longint finished;

    if (pair_accepted[segment][pass][rows_word(window)] < 0)
      return -1;
    ready = pair_accepted[segment][pass][rows_word(window)] + ROW_MARGIN;
    if (window > 0) begin
      if (window_first[segment][pass][window - 1] < 0)
        return -1;
      if (started_by(segment, pass, window - 1) > ready)
        ready = started_by(segment, pass, window - 1);
    end
    if (pass > 0) begin
      finished = window_last[segment][pass - 1][window == tdec_pkg::WINDOWS - 1 ? window : window + 1];
      if (finished < 0)
        return -1;
      if (finished + WINDOW_CYCLES > ready)
        ready = finished + WINDOW_CYCLES;
    end

    index = channel_index(segment);
    if (index > 0) begin
      older = channel_list[seg_channel[segment]][index - 1];
      if (sync_accepted[older] >= 0 && stop_cycle < sync_accepted[older] && seg_passes[older] > pass) begin
        if (window_first[older][pass][tdec_pkg::WINDOWS - 1] >= 0) begin
          if (started_by(older, pass, tdec_pkg::WINDOWS - 1) > ready)
            ready = started_by(older, pass, tdec_pkg::WINDOWS - 1);
        end
        else if (retire_cycle(older) + 1 > ready)
          ready = retire_cycle(older) + 1;
        if (pass == 0 && window > 0 && seg_passes[older] > 1 && seg_passes[segment] > 1
            && retire_cycle(older) > ready) begin
          finished = window_last[older][seg_passes[older] - 1][window - 1];
          if (finished < 0)
            return -1;
          if (finished + WINDOW_CYCLES > ready)
            ready = finished + WINDOW_CYCLES;
        end
      end
    end
    return ready;
  endfunction

  // Once a job is certainly ready, no job of a lower rank starts ahead of it
  function automatic void check_priority(int segment, int pass, int window);
    longint ready;
    longint limit;

    ready = job_ready(segment, pass, window);
    if (ready < 0)
      return;
    limit = started_after(segment, pass, window);
    for (int s = 0; s < segment_count; s++) begin
      if (seg_channel[s] / 2 != seg_channel[segment] / 2 || sync_accepted[s] < 0)
        continue;
      for (int p = 0; p < seg_sent[s]; p++)
        for (int w = 0; w < tdec_pkg::WINDOWS; w++) begin
          if (window_first[s][p][w] < 0 || started_after(s, p, w) <= ready + 8 || started_by(s, p, w) >= limit)
            continue;
          if (outranks(s, p, w, segment, pass))
            continue;
          segment_fail(segment, $sformatf("pass %0d window %0d was ready by cycle %0d, but channel %0d pass %0d window %0d started ahead of it",
                                          pass, window, ready, seg_channel[s], p, w));
        end
    end
  endfunction

  function automatic void final_check();
    int owed;
    int missing;
    int missing_pass;
    int missing_position;

    for (int k = 0; k < rule5_waits; k++)
      check_inheritance(waited_segment[k], waited_window[k]);
    for (int s = 0; s < segment_count; s++)
      for (int p = 0; p < seg_sent[s]; p++)
        for (int w = 0; w < tdec_pkg::WINDOWS; w++)
          if (window_first[s][p][w] >= 0)
            check_priority(s, p, w);

    for (int e = 0; e < event_count; e++) begin
      if (event_kind[e] == EVENT_LATE_JOB)
        check_late_job(event_argument[e]);
      if (event_kind[e] == EVENT_SLOW && rule5_waits == 0)
        fail("the slow equalizer never held a pass-0 window behind the older segment's last pass");
      if (event_kind[e] == EVENT_SYNC_WAIT && !sync_timed[e])
        fail($sformatf("the wait of the sync word of channel %0d segment %0d was never timed",
                       event_argument[e][1:0], event_argument[e][7:4]));
      if (event_kind[e] == EVENT_REOPEN && !event_sent[e])
        fail($sformatf("the buffer of channel %0d segment %0d was never reopened",
                       event_argument[e][1:0], event_argument[e][7:4]));
    end
    // A segment that retires while it decodes owes the levels of every pass
    // but the one cut off
    for (int s = 0; s < segment_count; s++) begin
      if (seg_outcome[s] inside {OUTCOME_COMPLETE, OUTCOME_OVERRUN, OUTCOME_RETIRED} && sync_accepted[s] < 0)
        segment_fail(s, "its pass-0 sync was never accepted");
      if (!(seg_outcome[s] inside {OUTCOME_COMPLETE, OUTCOME_UNFINISHED, OUTCOME_OVERRUN, OUTCOME_RETIRED}))
        continue;
      if (sync_accepted[s] < 0 || sync_accepted[s] + tdec_pkg::OUTPUT_OFFSET >= cycle)
        continue;
      owed = seg_outcome[s] == OUTCOME_RETIRED ? seg_passes[s] - 1 : seg_sent[s];
      missing          = 0;
      missing_pass     = -1;
      missing_position = -1;
      for (int p = owed - 1; p >= 0; p--)
        for (int i = SYMBOLS - 1; i >= 0; i--)
          if (fb_cycle[s][p][i] < 0) begin
            missing++;
            missing_pass     = p;
            missing_position = i;
          end
      if (missing > 0)
        segment_fail(s, $sformatf("%0d of %0d feedback levels missing, the first at pass %0d position %0d",
                                  missing, owed * SYMBOLS, missing_pass, missing_position));
    end
  endfunction

endmodule
