// ============================================================================
// equiv_macros.sv  SRAM macro and cell models for equivalence proofs
// ============================================================================

// The word at the macro address, a free value. Both designs get the same one,
// because equiv_make merges the two instances of one name, and so the proof
// holds for any contents. That stands for the real memory only while both
// designs write the same words to the same addresses, which the proof shows
// through the matched write strobe, address and data nets.
(* blackbox *)
module equiv_memory_word #(
  parameter int WIDTH = 48
) (
  output logic [WIDTH-1:0] word
);
endmodule

// Read port of the kit model: the read register loads the addressed word on
// a read and the written word on a write with read enable, in either mode.
// tdec drives both clock pins from clk, so A_CLK clocks both modes here.
module equiv_macro #(
  parameter int WIDTH = 48
) (
  input  logic             clock,
  input  logic             memory_enable,
  input  logic             write_enable,
  input  logic             read_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] word;

  equiv_memory_word #(.WIDTH(WIDTH)) u_word (.word(word));

  // Compared between the designs, so that both write alike
  (* keep *) logic write_strobe;

  assign write_strobe = memory_enable & write_enable;

  always_ff @(posedge clock) begin
    if (memory_enable && write_enable && read_enable) begin
      read_data <= write_data;
    end else if (memory_enable && read_enable) begin
      read_data <= word;
    end
  end

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  (* keep *) logic [7:0] address;

  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  equiv_macro #(.WIDTH(48)) u_port (
    .clock         (A_CLK),
    .memory_enable (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write_enable  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read_enable   (A_BIST_EN ? A_BIST_REN : A_REN),
    .write_data    (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .read_data     (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  (* keep *) logic [7:0] address;

  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  equiv_macro #(.WIDTH(64)) u_port (
    .clock         (A_CLK),
    .memory_enable (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .write_enable  (A_BIST_EN ? A_BIST_WEN : A_WEN),
    .read_enable   (A_BIST_EN ? A_BIST_REN : A_REN),
    .write_data    (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .read_data     (A_DOUT)
  );

endmodule

// Clock gate cell, left open. Both designs share the one instance of each
// name, so the gated clock is the same in both.
(* blackbox *)
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
endmodule
