// ============================================================================
// models.sv  Clock gate model that counts its enabled cycles
// ============================================================================

// Yosys reads no model for the latch-based gate from the Liberty file
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic   enable;
  longint clock_cycles;
  longint enabled_cycles;

  initial begin
    clock_cycles   = 0;
    enabled_cycles = 0;
  end

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

  // Counted at the rising edge, which the latch holds closed, so an enabled
  // cycle is exactly one that passes an edge to GCLK
  always @(posedge CLK) begin
    clock_cycles++;
    if (enable === 1'b1)
      enabled_cycles++;
  end

  final
    $display("GATE %m %0d %0d", clock_cycles, enabled_cycles);

endmodule
