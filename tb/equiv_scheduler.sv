// ============================================================================
// equiv_scheduler.sv  Scheduler and sequencer in their decoder context
// ============================================================================

// The forward window leaves the scheduler only towards the sequencer, whose
// buffer and extrinsic read addresses reach the macros only with their read
// requests. The two are proved together, with the frame slot counted as
// tdec counts it, and the addresses are compared only with their requests.
module equiv_scheduler (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           desc_valid,
  input  logic [3:0]           desc_open,
  input  logic [3:0][1:0]      desc_passes,
  input  logic [3:0][2:0]      desc_scale,
  input  logic [3:0][1:0]      desc_rotation,
  input  logic [3:0][7:0]      desc_ring_base,
  input  logic [3:0][3:0]      desc_start_equal,
  input  logic [1:0]           older_parity,
  input  logic [3:0][3:0][7:0] rows_written,

  output logic [7:0]           cycle,
  output logic                 phase,
  output logic                 fwd_valid,
  output logic [1:0]           fwd_buffer,
  output logic [1:0]           fwd_pass,
  output logic [2:0]           fwd_scale,
  output logic [1:0]           fwd_rotation,
  output logic [7:0]           fwd_ring_base,
  output logic                 fwd_start_equal,
  output logic                 back_valid,
  output logic                 back_alive,
  output logic [1:0]           back_buffer,
  output logic [1:0]           back_pass,
  output logic [2:0]           back_window,
  output logic [2:0]           back_scale,
  output logic [1:0]           back_rotation,
  output logic [7:0]           back_ring_base,
  output logic                 back_last,
  output logic [3:0]           segment_done,

  output logic [3:0]           buf_read,
  output logic [7:0]           buf_read_address_used,
  output logic [1:0]           ext_read,
  output logic [7:0]           ext_read_address_used,
  output logic [1:0]           bank_enable,
  output logic [1:0]           bank_write,
  output logic [1:0][7:0]      bank_address,
  output logic                 capture_forward,
  output logic [1:0]           capture_ring,
  output logic [1:0]           capture_buffer,
  output logic                 capture_prior,
  output logic                 forward_run,
  output logic                 forward_load,
  output logic [1:0]           ring_run,
  output logic [1:0]           ring_clear,
  output logic                 app_valid,
  output logic                 backward_start
);

  // Frame slot, as in tdec
  logic [1:0] frame_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot <= 2'd0;
    end else begin
      frame_slot <= frame_slot + 2'd1;
    end
  end

  logic [2:0] fwd_window;
  logic [7:0] buf_read_address;
  logic [7:0] ext_read_address;

  dec_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .frame_slot       (frame_slot),
    .desc_valid       (desc_valid),
    .desc_open        (desc_open),
    .desc_passes      (desc_passes),
    .desc_scale       (desc_scale),
    .desc_rotation    (desc_rotation),
    .desc_ring_base   (desc_ring_base),
    .desc_start_equal (desc_start_equal),
    .older_parity     (older_parity),
    .rows_written     (rows_written),
    .cycle            (cycle),
    .phase            (phase),
    .fwd_valid        (fwd_valid),
    .fwd_buffer       (fwd_buffer),
    .fwd_pass         (fwd_pass),
    .fwd_window       (fwd_window),
    .fwd_scale        (fwd_scale),
    .fwd_rotation     (fwd_rotation),
    .fwd_ring_base    (fwd_ring_base),
    .fwd_start_equal  (fwd_start_equal),
    .back_valid       (back_valid),
    .back_alive       (back_alive),
    .back_buffer      (back_buffer),
    .back_pass        (back_pass),
    .back_window      (back_window),
    .back_scale       (back_scale),
    .back_rotation    (back_rotation),
    .back_ring_base   (back_ring_base),
    .back_last        (back_last),
    .segment_done     (segment_done)
  );

  dec_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .cycle            (cycle),
    .phase            (phase),
    .fwd_valid        (fwd_valid),
    .fwd_buffer       (fwd_buffer),
    .fwd_pass         (fwd_pass),
    .fwd_window       (fwd_window),
    .fwd_rotation     (fwd_rotation),
    .fwd_ring_base    (fwd_ring_base),
    .fwd_start_equal  (fwd_start_equal),
    .back_valid       (back_valid),
    .back_buffer      (back_buffer),
    .back_pass        (back_pass),
    .back_window      (back_window),
    .back_rotation    (back_rotation),
    .back_ring_base   (back_ring_base),
    .buf_read         (buf_read),
    .buf_read_address (buf_read_address),
    .ext_read         (ext_read),
    .ext_read_address (ext_read_address),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .capture_forward  (capture_forward),
    .capture_ring     (capture_ring),
    .capture_buffer   (capture_buffer),
    .capture_prior    (capture_prior),
    .forward_run      (forward_run),
    .forward_load     (forward_load),
    .ring_run         (ring_run),
    .ring_clear       (ring_clear),
    .app_valid        (app_valid),
    .backward_start   (backward_start)
  );

  // A macro takes the address only with its read request
  assign buf_read_address_used = (buf_read != 4'd0) ? buf_read_address : 8'd0;
  assign ext_read_address_used = (ext_read != 2'd0) ? ext_read_address : 8'd0;

  // --------------------------------------------------------------------------
  // Induction helpers
  // --------------------------------------------------------------------------

  // A window time has started since reset
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (cycle == 8'd9) begin
      started <= 1'b1;
    end
  end

  // Compared between the two designs: the forward window outside the two
  // cycles after the start
  (* keep *) logic [2:0] window_seen;

  assign window_seen = (started && cycle != 8'd9 && cycle != 8'd10) ? fwd_window : 3'd0;

  // Held in the reference design alone and compared with a constant 1, so
  // that the proof takes it as an invariant: before the first start after
  // reset the window time is still in cycles 2 to 9 and no job is valid
  (* keep *) logic jobs_started;

`ifdef EQUIV_REFERENCE
  assign jobs_started = started | ((cycle >= 8'd2) & (cycle <= 8'd9) & ~fwd_valid & ~back_valid);
`else
  assign jobs_started = 1'b1;
`endif

endmodule
