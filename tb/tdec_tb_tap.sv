// ============================================================================
// tdec_tb_tap.sv  TAP driver for identification, bypass and BIST
// ============================================================================

module tdec_tb_tap
  import tdec_tb_pkg::*;
(
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  // Instructions
  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_BIST_CONTROL = 4'h2;
  localparam logic [3:0] IR_BIST_STATUS  = 4'h3;
  localparam logic [3:0] IR_ERROR_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS       = 4'hF;
  localparam logic [3:0] IR_UNUSED       = 4'h9;
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;

  // BIST status register
  localparam int STATUS_BITS  = 18;
  localparam int RUNNING_BIT  = 0;
  localparam int DONE_BIT     = 1;
  localparam int FAIL_LSB     = 2;
  localparam int POLLS        = 400;

  // clk cycle of the last falling tck edge in Update-IR or Update-DR
  longint last_update;

  // ==========================================================================
  // State walks
  // ==========================================================================

  // Every step starts outside Shift-IR and Shift-DR, where tdo must be low
  task automatic step(bit value);
    @(negedge tck);
    tms = value;
    tdi = 0;
    @(posedge tck);
    if (tdo !== 1'b0)
      fail("tdo is not low outside Shift-IR and Shift-DR");
  endtask

  task automatic shift(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      @(negedge tck);
      tdi = data_in[i];
      tms = (i == bits - 1);
      @(posedge tck);
      data_out[i] = tdo;
    end
    step(1);
    @(negedge tck);
    last_update = cycle;
    tms = 0;
    @(posedge tck);
    if (tdo !== 1'b0)
      fail("tdo is not low outside Shift-IR and Shift-DR");
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] instruction);
    logic [63:0] out;
    step(1);
    step(1);
    step(0);
    step(0);
    shift(4, 64'(instruction), out);
    if (out[3:0] != IR_CAPTURE)
      fail($sformatf("instruction register captured %04b, expected %04b", out[3:0], IR_CAPTURE));
  endtask

  task automatic scan_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    step(1);
    step(0);
    step(0);
    shift(bits, data_in, data_out);
  endtask

  // Shifts bits without leaving through Update, ending in Exit1
  task automatic shift_part(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    for (int i = 0; i < bits; i++) begin
      @(negedge tck);
      tdi = data_in[i];
      tms = (i == bits - 1);
      @(posedge tck);
      data_out[i] = tdo;
    end
  endtask

  // Exit1, Pause (twice), Exit2 and back to Shift
  task automatic pause();
    step(0);
    step(0);
    step(1);
    step(0);
  endtask

  task automatic reset_by_tms();
    for (int i = 0; i < 5; i++)
      step(1);
    step(0);
  endtask

  // ==========================================================================
  // Operations
  // ==========================================================================

  // IDCODE is the instruction after Test-Logic-Reset
  task automatic read_idcode(string when);
    logic [63:0] out;
    scan_dr(32, 64'(0), out);
    if (out[31:0] != tdec_pkg::IDCODE)
      fail($sformatf("IDCODE %s reads %08h, expected %08h", when, out[31:0], tdec_pkg::IDCODE));
  endtask

  // IR and DR scans that pause halfway, and scans with no shift at all
  task automatic paused_scans();
    logic [63:0] first;
    logic [63:0] second;
    step(1);
    step(1);
    step(0);
    step(0);
    shift_part(2, 64'(IR_IDCODE), first);
    pause();
    shift_part(2, 64'(IR_IDCODE >> 2), second);
    step(1);
    step(0);
    if ({second[1:0], first[1:0]} != IR_CAPTURE)
      fail($sformatf("paused IR scan captured %04b, expected %04b", {second[1:0], first[1:0]}, IR_CAPTURE));

    step(1);
    step(0);
    step(0);
    shift_part(16, 64'(0), first);
    pause();
    shift_part(16, 64'(0), second);
    step(1);
    step(0);
    if ({second[15:0], first[15:0]} != tdec_pkg::IDCODE)
      fail($sformatf("paused IDCODE scan reads %08h", {second[15:0], first[15:0]}));

    // Capture to Exit1 in one step, in both columns. The IR update then
    // loads the captured 0101, which is not a listed instruction.
    step(1);
    step(0);
    step(1);
    step(1);
    step(0);
    step(1);
    step(1);
    step(0);
    step(1);
    step(1);
    step(0);
  endtask

  // A zero is captured, then the pattern follows one bit late
  task automatic check_bypass_dr(string when);
    logic [63:0] out;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_0000_00B2;
    scan_dr(9, pattern, out);
    if (out[8:0] != {pattern[7:0], 1'b0})
      fail($sformatf("%s returned %09b for %08b, expected bypass", when, out[8:0], pattern[7:0]));
  endtask

  task automatic check_bypass(logic [3:0] instruction);
    scan_ir(instruction);
    check_bypass_dr($sformatf("instruction %h", instruction));
  endtask

  task automatic check_request_clear(string when);
    logic [63:0] out;
    scan_ir(IR_BIST_CONTROL);
    scan_dr(1, 64'(0), out);
    if (out[0] != 1'b0)
      fail($sformatf("BIST request reads 1 %s", when));
  endtask

  // A run starts on a rising request, so the request is written to 0 first.
  // Cycle 0 of the run comes two or three clk cycles after the Update-DR, and
  // the window below allows one cycle more on either side for the sampling.
  task automatic start_bist();
    logic [63:0] out;
    bist_running = 1;
    scan_ir(IR_BIST_CONTROL);
    scan_dr(1, 64'(0), out);
    scan_dr(1, 64'(1), out);
    if (out[0] != 1'b0)
      fail("BIST request does not read back the 0 written before the start");
    stop_cycle = last_update + 5;
    hold_from  = last_update + 5;
    hold_to    = last_update + 2 + BIST_RUN_CYCLES + 1;
    ready_edge = last_update + 3 + BIST_RUN_CYCLES + 3;
  endtask

  // The fail bits must name exactly the macros in expected_fail
  task automatic wait_bist(logic [15:0] expected_fail);
    logic [63:0] status;
    bit          done;
    bit          running_seen;
    done         = 0;
    running_seen = 0;
    scan_ir(IR_BIST_STATUS);
    for (int poll = 0; poll < POLLS && !done; poll++) begin
      scan_dr(STATUS_BITS, 64'(0), status);
      done = status[DONE_BIT];
      if (status[RUNNING_BIT])
        running_seen = 1;
      for (int i = 0; i < 16 && !done; i++)
        step(0);
    end
    bist_running = 0;
    if (!done)
      fail($sformatf("BIST status shows no done bit after %0d polls", POLLS));
    else if (status[STATUS_BITS - 1:FAIL_LSB] != expected_fail)
      fail($sformatf("BIST status %05h reports failing macros %04h, expected %04h",
                     status[STATUS_BITS - 1:0], status[STATUS_BITS - 1:FAIL_LSB], expected_fail));
    else if (status[RUNNING_BIT])
      fail("BIST status shows running and done together");
    if (!running_seen)
      fail("BIST status never showed a run in progress");
    if (done && cycle < hold_to)
      fail($sformatf("BIST done at cycle %0d, before the %0d-cycle run could end (cycle %0d)",
                     cycle, BIST_RUN_CYCLES, hold_to));
  endtask

  // After rst_n ended a run, nothing is running or done
  task automatic check_bist_idle();
    logic [63:0] status;
    scan_ir(IR_BIST_STATUS);
    scan_dr(STATUS_BITS, 64'(0), status);
    if (status[STATUS_BITS - 1:0] != '0)
      fail($sformatf("BIST status %05h after rst_n in a run, expected all clear", status[STATUS_BITS - 1:0]));
  endtask

  // The instruction loaded before a core reset still selects BYPASS after it
  task automatic check_bypass_held(longint check_cycle);
    scan_ir(IR_BYPASS);
    while (cycle < check_cycle)
      @(negedge tck);
    check_bypass_dr("BYPASS selected before rst_n");
  endtask

  task automatic read_errors(logic [7:0] expected);
    logic [63:0] out;
    scan_ir(IR_ERROR_STATUS);
    scan_dr(8, 64'(0), out);
    if (out[7:0] != expected)
      fail($sformatf("error status reads %02h (overrun %04b, sync error %04b), expected %02h",
                     out[7:0], out[7:4], out[3:0], expected));
  endtask

  // The first rising edge after the release already moves to Run-Test/Idle
  task automatic pulse_trst();
    @(posedge tck);
    #5;
    trst_n = 0;
    tms    = 1;
    @(negedge tck);
    tms = 0;
    #5;
    trst_n = 1;
    @(posedge tck);
    read_idcode("in the first access after trst_n");
    check_request_clear("after trst_n");
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  initial begin
    trst_n = 0;
    tms    = 1;
    tdi    = 0;
    repeat (3) @(posedge tck);
    @(negedge tck);
    trst_n = 1;
    step(0);

    for (int e = 0; e < event_count; e++) begin
      if (!tap_event(event_kind[e]))
        continue;
      while (cycle < event_cycle[e])
        @(negedge tck);
      case (event_kind[e])
        EVENT_TAP_IDCODE: begin
          reset_by_tms();
          read_idcode("after Test-Logic-Reset");
          check_bypass(IR_BYPASS);
          check_bypass(IR_UNUSED);
          scan_ir(IR_IDCODE);
          read_idcode("after the IDCODE instruction");
          paused_scans();
          check_bypass_dr("instruction 5 from an IR scan with no shift");
        end
        EVENT_BIST_START: start_bist();
        EVENT_TAP_TRST:   pulse_trst();
        EVENT_BIST_WAIT:  wait_bist(event_argument[e][15:0]);
        EVENT_TAP_ERRORS: read_errors(event_argument[e][7:0]);
        EVENT_BIST_IDLE:  check_bist_idle();
        EVENT_TAP_HELD:   check_bypass_held(longint'(event_argument[e]));
        default: ;
      endcase
      tap_events_run++;
    end
    tap_busy = 0;
  end

endmodule
