// ============================================================================
// equiv_store.sv  Schedule invariants of decoder 0's extrinsic stores
// ============================================================================

module equiv_store_observer (
  input logic       test_mode,
  input logic [1:0] frame_slot,
  input logic [1:0] quarter,
  input logic [1:0] store_read,
  input logic [1:0] store_write
);

  // Functional operation and BIST, where test_mode is held low (Procyon-TDEC
  // Interface, section 9.4). With it high a BIST run does not hold the
  // decoders, and the macros ignore their reads.
  always_comb begin
    assume (!test_mode);
  end

  // Held in the reference design alone and compared with a constant 1, so
  // that the proof takes them as invariants: the window time follows the
  // frame slot a cycle late, and the extrinsic rows are read in slots 0 to 2
  // and written in slot 3, so a read request never meets a write.
  (* keep *) logic schedule_holds;

`ifdef EQUIV_REFERENCE
  assign schedule_holds = (quarter == frame_slot + 2'd2) & ((store_read & store_write) == 2'd0);
`else
  assign schedule_holds = 1'b1;
`endif

endmodule

bind tdec equiv_store_observer u_store_observer (
  .test_mode   (test_mode),
  .frame_slot  (frame_slot),
  .quarter     (g_decoder[0].u_dec_core.u_scheduler.quarter),
  .store_read  (dec_store_read[0]),
  .store_write (dec_store_write[0])
);
