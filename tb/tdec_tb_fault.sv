// ============================================================================
// tdec_tb_fault.sv  Stuck read bits forced on SRAM macro outputs
// ============================================================================

// The fault modules are bound into the two macro models, so that the same
// testbench finds a macro in the RTL, where it sits in a generate scope, and
// in a flat netlist, where its instance name is one escaped identifier. Each
// copy looks up its own path among the fault events and forces the bit on
// its parent's A_DOUT. Verilator resolves the parent by module name only in
// a module without parameters, hence one module per macro size.

module tdec_tb_fault_256x48
  import tdec_tb_pkg::*;
(
  input logic clk
);

  int     fault_bit;
  logic   fault_value;
  longint fault_from;
  longint fault_to;

  initial begin
    fault_bit = -1;
    #1;
    find_fault($sformatf("%m"), 48, fault_bit, fault_value, fault_from, fault_to);
  end

  task automatic wait_for(longint wanted);
    while (cycle < wanted)
      @(posedge clk);
  endtask

  // A force target needs a constant bit, so every bit has its own process
  for (genvar b = 0; b < 48; b++) begin : g_bit
    initial begin
      #2;
      if (fault_bit == b) begin
        wait_for(fault_from);
        force RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[b] = fault_value;
        wait_for(fault_to);
        release RM_IHPSG13_1P_256x48_c2_bm_bist.A_DOUT[b];
      end
    end
  end

endmodule

module tdec_tb_fault_256x64
  import tdec_tb_pkg::*;
(
  input logic clk
);

  int     fault_bit;
  logic   fault_value;
  longint fault_from;
  longint fault_to;

  initial begin
    fault_bit = -1;
    #1;
    find_fault($sformatf("%m"), 64, fault_bit, fault_value, fault_from, fault_to);
  end

  task automatic wait_for(longint wanted);
    while (cycle < wanted)
      @(posedge clk);
  endtask

  for (genvar b = 0; b < 64; b++) begin : g_bit
    initial begin
      #2;
      if (fault_bit == b) begin
        wait_for(fault_from);
        force RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[b] = fault_value;
        wait_for(fault_to);
        release RM_IHPSG13_1P_256x64_c2_bm_bist.A_DOUT[b];
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_256x48_c2_bm_bist tdec_tb_fault_256x48 u_fault (.clk(A_CLK));
bind RM_IHPSG13_1P_256x64_c2_bm_bist tdec_tb_fault_256x64 u_fault (.clk(A_CLK));
