// ============================================================================
// bist_gate_tb.sv  Memory BIST and TAP on the gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module bist_gate_tb;

  localparam real CLK_PERIOD = 7.3;
  localparam real TCK_PERIOD = 40.0;

  // Instructions
  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_BIST_CONTROL = 4'h2;
  localparam logic [3:0]  IR_BIST_STATUS  = 4'h3;
  localparam logic [3:0]  IR_ERROR_STATUS = 4'h4;
  localparam logic [3:0]  IR_BYPASS       = 4'hF;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE          = 32'h17DEC001;

  // BIST status register and run
  localparam int STATUS_BITS = 18;
  localparam int RUNNING_BIT = 0;
  localparam int DONE_BIT    = 1;
  localparam int FAIL_LSB    = 2;
  localparam int RUN_CYCLES  = 5128;
  localparam int WAIT_CYCLES = 2 * RUN_CYCLES;

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        in_ready;
  logic [1:0]  fb_valid;
  logic [45:0] fb_data;
  logic [3:0]  out_valid;
  logic [3:0]  out_first;
  logic [31:0] out_data;
  logic [7:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  tdec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   (32'd0),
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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Cycle count and functional hold
  // ==========================================================================

  longint cycle = 0;
  longint start_cycle = 0;
  bit     watch = 1'b0;
  longint hold_first = -1;
  longint hold_last = -1;
  longint hold_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // First and last cycle of the run in which in_ready is low
  always @(posedge clk) begin
    if (watch && !in_ready) begin
      if (hold_first < 0)
        hold_first = cycle;
      hold_last = cycle;
      hold_count++;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int     failures = 0;
  int     tdo_busy = 0;
  int     ir_wrong = 0;
  longint update_cycle = 0;

  function automatic void result(string name, string value, bit pass, string note = "");
    if (!pass)
      failures++;
    $display("RESULT %s %s %s%s", name, value, pass ? "pass" : "FAIL", note == "" ? "" : {" ", note});
  endfunction

  function automatic void finish();
    $display("BENCH %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // TAP operations
  // ==========================================================================

  // tdo must be low in every state but Shift-IR and Shift-DR
  task automatic move(input bit value);
    @(negedge tck);
    tms = value;
    tdi = 1'b0;
    @(posedge tck);
    if (tdo !== 1'b0)
      tdo_busy++;
  endtask

  // Starts in Shift-IR or Shift-DR and ends in Run-Test/Idle
  task automatic shift(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      @(negedge tck);
      tdi = data_in[i];
      tms = (i == bits - 1);
      @(posedge tck);
      data_out[i] = tdo;
    end
    move(1);
    @(negedge tck);
    update_cycle = cycle;
    tms = 1'b0;
    @(posedge tck);
    if (tdo !== 1'b0)
      tdo_busy++;
  endtask

  task automatic scan_ir(input logic [3:0] instruction);
    logic [63:0] captured;
    move(1);
    move(1);
    move(0);
    move(0);
    shift(4, 64'(instruction), captured);
    if (captured[3:0] != IR_CAPTURE)
      ir_wrong++;
  endtask

  task automatic scan_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    move(1);
    move(0);
    move(0);
    shift(bits, data_in, data_out);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [63:0] data;
    logic [63:0] status;
    logic [7:0]  pattern;
    longint      elapsed;
    int          polls;
    bit          running_seen;
    bit          done;
    bit          timed_out;

    // Both resets
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge tck);
    #5;
    trst_n = 1'b1;
    move(1);
    move(0);
    repeat (16) @(posedge clk);
    result("reset", $sformatf("%0d", in_ready), in_ready === 1'b1, "in_ready after rst_n");

    // Device ID is selected by the TAP reset
    scan_dr(32, 64'd0, data);
    result("idcode", $sformatf("%08h", data[31:0]), data[31:0] == IDCODE);

    // A zero is captured, then the pattern follows one bit late
    pattern = 8'hB2;
    scan_ir(IR_BYPASS);
    scan_dr(9, 64'(pattern), data);
    result("bypass", $sformatf("%03h", data[8:0]), data[8:0] == {pattern, 1'b0});

    // A run starts on a rising request, so 0 is written first
    scan_ir(IR_BIST_CONTROL);
    scan_dr(1, 64'd0, data);
    watch = 1'b1;
    scan_dr(1, 64'd1, data);
    start_cycle = update_cycle;
    result("request", $sformatf("%0d", data[0]), data[0] == 1'b0, "read back before the start");

    // Poll the status until done, within twice the run length
    scan_ir(IR_BIST_STATUS);
    polls        = 0;
    running_seen = 0;
    done         = 0;
    timed_out    = 0;
    while (!done && !timed_out) begin
      scan_dr(STATUS_BITS, 64'd0, status);
      polls++;
      elapsed = cycle - start_cycle;
      running_seen |= status[RUNNING_BIT];
      done = status[DONE_BIT];
      timed_out = !done && elapsed > WAIT_CYCLES;
      repeat (8) move(0);
    end
    result("running", $sformatf("%0d", running_seen), running_seen);
    if (timed_out) begin
      result("done", "0", 0, $sformatf("after %0d cycles and %0d polls", elapsed, polls));
    end else begin
      result("done", "1", !status[RUNNING_BIT] && elapsed >= RUN_CYCLES,
             $sformatf("running %0d, seen %0d cycles after Update-DR in poll %0d",
                       status[RUNNING_BIT], elapsed, polls));
      result("fail", $sformatf("%04h", status[STATUS_BITS - 1:FAIL_LSB]),
             status[STATUS_BITS - 1:FAIL_LSB] == '0);
    end

    // in_ready is low in one stretch from cycle 0 of the run to cycle 5,128
    if (hold_first < 0)
      result("hold", "0", 0, "in_ready never fell");
    else
      result("hold", $sformatf("%0d", hold_count),
             hold_count == RUN_CYCLES + 1 && hold_last - hold_first + 1 == hold_count && in_ready === 1'b1,
             $sformatf("cycles with in_ready low, from cycle %0d after Update-DR", hold_first - start_cycle));

    // No traffic was sent, so every sticky flag is clear
    scan_ir(IR_ERROR_STATUS);
    scan_dr(8, 64'd0, data);
    result("errors", $sformatf("%02h", data[7:0]), data[7:0] == 8'h00);

    scan_ir(IR_IDCODE);
    scan_dr(32, 64'd0, data);
    result("idcode_after", $sformatf("%08h", data[31:0]), data[31:0] == IDCODE, "after the run");

    result("ir_capture", $sformatf("%0d", ir_wrong), ir_wrong == 0, "IR scans that did not capture 0101");
    result("tdo_idle", $sformatf("%0d", tdo_busy), tdo_busy == 0, "samples with tdo high outside Shift-IR and Shift-DR");
    finish();
  end

  // Bounded in simulated time as well
  initial begin
    #(4 * WAIT_CYCLES * CLK_PERIOD);
    result("watchdog", $sformatf("%0t", $time), 0, "bench did not finish");
    finish();
  end

endmodule
