// ============================================================================
// tdec_tb_bytes.sv  Byte lane checker
// ============================================================================

module tdec_tb_bytes
  import tdec_tb_pkg::*;
(
  input  logic        clk,
  input  logic [3:0]  out_valid,
  input  logic [3:0]  out_first,
  input  logic [31:0] out_data
);

  localparam int D = tdec_pkg::OUTPUT_OFFSET;

  // Expected byte at each symbol index, bit 8 marking that one leaves there
  logic [8:0] expected_byte [MAX_SEGMENTS][SYMBOLS];
  bit         byte_seen     [MAX_SEGMENTS][SYMBOLS];
  int         first_index   [MAX_SEGMENTS];

  function automatic void build_tables();
    logic [31:0] entry;
    int          index;
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      first_index[s] = -1;
      for (int i = 0; i < SYMBOLS; i++) begin
        expected_byte[s][i] = '0;
        byte_seen[s][i]     = 0;
      end
    end
    for (int s = 0; s < segment_count; s++)
      for (int k = 0; k < seg_byte_count[s]; k++) begin
        entry = case_image[seg_bytes_at[s] + k];
        index = int'(entry[17:8]);
        if (index >= SYMBOLS || expected_byte[s][index][8]) begin
          segment_fail(s, $sformatf("case file lists byte index %0d twice or out of range", index));
          continue;
        end
        expected_byte[s][index] = {1'b1, entry[7:0]};
        if (first_index[s] < 0 || index < first_index[s])
          first_index[s] = index;
      end
  endfunction

  // Segment of a channel whose byte window holds this cycle, or -1
  function automatic int window_segment(int channel);
    int     segment;
    longint index;
    for (int k = 0; k < channel_count[channel]; k++) begin
      segment = channel_list[channel][k];
      if (sync_accepted[segment] < 0)
        continue;
      index = cycle - sync_accepted[segment] - D;
      if (index >= 0 && index < SYMBOLS)
        return segment;
    end
    return -1;
  endfunction

  function automatic void take_byte(int channel, bit first, logic [7:0] data);
    int segment;
    int index;

    segment = window_segment(channel);
    if (segment < 0) begin
      fail($sformatf("byte %02h on lane %0d outside every byte window", data, channel));
      return;
    end
    index = int'(cycle - sync_accepted[segment] - D);
    if (seg_outcome[segment] == OUTCOME_DROPPED) begin
      segment_fail(segment, $sformatf("byte %02h at index %0d of a dropped segment", data, index));
      return;
    end
    if (stop_cycle >= sync_accepted[segment] && cycle > stop_cycle) begin
      segment_fail(segment, $sformatf("byte %02h at index %0d after a reset or BIST hold", data, index));
      return;
    end
    if (first && first_index[segment] >= 0) begin
      if (cycle - sync_accepted[segment] - first_index[segment] > offset_worst)
        offset_worst = cycle - sync_accepted[segment] - first_index[segment];
    end

    if (!expected_byte[segment][index][8]) begin
      segment_fail(segment, $sformatf("byte %02h at index %0d, where no byte is complete", data, index));
      return;
    end
    // An overrun segment sends whatever decisions stand in its rows, which
    // the case gives only where they are known
    if (data != expected_byte[segment][index][7:0]
        && (!(seg_outcome[segment] inside {OUTCOME_OVERRUN, OUTCOME_RETIRED}) || seg_zero_rows[segment]))
      segment_fail(segment, $sformatf("byte mismatch at index %0d: expected %02h, got %02h",
                                      index, expected_byte[segment][index][7:0], data));
    if (first != (index == first_index[segment]))
      segment_fail(segment, $sformatf("out_first is %0d at index %0d, the first byte is at index %0d",
                                      first, index, first_index[segment]));
    byte_seen[segment][index] = 1;
    bytes_received[segment]++;
  endfunction

  function automatic void final_check();
    int missing;
    int first_missing;
    for (int s = 0; s < segment_count; s++) begin
      if (seg_outcome[s] == OUTCOME_ABANDONED || seg_outcome[s] == OUTCOME_DROPPED)
        continue;
      if (sync_accepted[s] < 0)
        continue;
      missing       = 0;
      first_missing = -1;
      for (int i = 0; i < SYMBOLS; i++)
        if (expected_byte[s][i][8] && !byte_seen[s][i] && sync_accepted[s] + D + i < cycle) begin
          missing++;
          if (first_missing < 0)
            first_missing = i;
        end
      if (missing > 0)
        segment_fail(s, $sformatf("%0d of %0d bytes missing, the first at index %0d",
                                  missing, seg_byte_count[s], first_missing));
    end
  endfunction

  always @(posedge clk) begin
    if (cycle == 0)
      build_tables();
    for (int c = 0; c < 4; c++)
      if (out_valid[c])
        take_byte(c, out_first[c], out_data[8 * c +: 8]);
    if (cycle == end_cycle)
      final_check();
  end

endmodule
