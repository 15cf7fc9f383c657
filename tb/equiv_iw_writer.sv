// ============================================================================
// equiv_iw_writer.sv  Observer of one stream's word count
// ============================================================================

// The word count of buffer 1, stream 1 is read only while the stream is
// open, and every open clears it. Comparing the count of an open stream
// between the two designs gives the proof that invariant.
module equiv_count_observer (
  input logic       open,
  input logic [8:0] count
);

  (* keep *) logic [8:0] open_count;

  assign open_count = open ? count : 9'd0;

endmodule

bind iw_writer equiv_count_observer u_count_observer (
  .open  (g_buffer[1].stream_open[1]),
  .count (g_buffer[1].g_stream[1].word_count)
);
