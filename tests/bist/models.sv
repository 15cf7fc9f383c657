// ============================================================================
// models.sv  Clock gate model for gate-level BIST simulation
// ============================================================================

// Yosys reads no model for the latch-based gate from the Liberty file
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
