// ============================================================================
// bist_stuck_bit.sv  SRAM models with one stuck read bit
// ============================================================================

// Window bank 2 (macro 14) reads bit 60 as 0 at every address. The instance
// is found by its hierarchical name, because the netlist passes the macros
// no parameters.
`define STUCK_INSTANCE "g_bank[2].u_sram.u_macro"
`define STUCK_BIT      60
`define STUCK_VALUE    1'b0

module stuck_read_bit #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] core_data,
  output logic [WIDTH-1:0] read_data
);

  bit    selected = 1'b0;
  string path;
  string target;

  initial begin
    path   = $sformatf("%m");
    target = `STUCK_INSTANCE;
    for (int i = 0; i + target.len() <= path.len(); i++)
      if (path.substr(i, i + target.len() - 1) == target)
        selected = 1'b1;
    if (selected)
      $display("MODEL bit %0d of %s stuck at %0d", `STUCK_BIT, path, `STUCK_VALUE);
  end

  always_comb begin
    read_data = core_data;
    if (selected && `STUCK_BIT < WIDTH)
      read_data[`STUCK_BIT % WIDTH] = `STUCK_VALUE;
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

  logic [47:0] core_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (48),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_data),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  stuck_read_bit #(
    .WIDTH (48)
  ) u_stuck (
    .core_data (core_data),
    .read_data (A_DOUT)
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

  logic [63:0] core_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_data),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  stuck_read_bit #(
    .WIDTH (64)
  ) u_stuck (
    .core_data (core_data),
    .read_data (A_DOUT)
  );

endmodule
