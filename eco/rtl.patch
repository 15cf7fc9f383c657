diff -ruN a/rtl/cfg_registers.sv b/rtl/cfg_registers.sv
--- a/rtl/cfg_registers.sv
+++ b/rtl/cfg_registers.sv
@@ -1,5 +1,5 @@
 // ============================================================================
-// cfg_registers.sv  Channel enable, pass count and scale registers
+// cfg_registers.sv  Channel enable, pass count, scale and weight registers
 // ============================================================================
 
 module cfg_registers (
@@ -13,7 +13,8 @@
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [3:0]      channel_enable,
   output logic [3:0][1:0] channel_passes,
-  output logic [3:0][2:0] channel_scale
+  output logic [3:0][2:0] channel_scale,
+  output logic [3:0][1:0] channel_weight
 );
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -21,11 +22,13 @@
       channel_enable <= 4'hF;
       channel_passes <= 8'hFF;
       channel_scale  <= 12'hB6D;
+      channel_weight <= 8'h00;
     end else if (write) begin
       case (address)
         4'(tdec_pkg::CFG_ENABLE): channel_enable <= value[3:0];
         4'(tdec_pkg::CFG_PASSES): channel_passes <= value[7:0];
         4'(tdec_pkg::CFG_SCALE):  channel_scale  <= value[11:0];
+        4'(tdec_pkg::CFG_WEIGHT): channel_weight <= value[7:0];
         default: ;
       endcase
     end
diff -ruN a/rtl/dec_core.sv b/rtl/dec_core.sv
--- a/rtl/dec_core.sv
+++ b/rtl/dec_core.sv
@@ -14,6 +14,7 @@
   input  logic [3:0]           desc_open,
   input  logic [3:0][1:0]      desc_passes,
   input  logic [3:0][2:0]      desc_scale,
+  input  logic [3:0][1:0]      desc_weight,
   input  logic [3:0][1:0]      desc_rotation,
   input  logic [3:0][7:0]      desc_ring_base,
   input  logic [3:0][3:0]      desc_start_equal,
@@ -293,6 +294,7 @@
     .frame_slot        (frame_slot),
     .desc_valid        (desc_valid),
     .desc_open         (desc_open),
+    .desc_weight       (desc_weight),
     .start             (backward_start),
     .start_alive       (back_alive),
     .start_buffer      (back_buffer),
diff -ruN a/rtl/iw_writer.sv b/rtl/iw_writer.sv
--- a/rtl/iw_writer.sv
+++ b/rtl/iw_writer.sv
@@ -17,6 +17,7 @@
   input  logic [3:0]           channel_enable,
   input  logic [3:0][1:0]      channel_passes,
   input  logic [3:0][2:0]      channel_scale,
+  input  logic [3:0][1:0]      channel_weight,
   input  logic [7:0]           retire,
 
   output logic [7:0]           write_request,
@@ -29,6 +30,7 @@
   output logic [3:0]           open_wait,
   output logic [7:0][1:0]      desc_passes,
   output logic [7:0][2:0]      desc_scale,
+  output logic [7:0][1:0]      desc_weight,
   output logic [7:0][1:0]      desc_rotation,
   output logic [7:0][8:0]      desc_field,
   output logic [7:0][7:0]      desc_ring_base,
@@ -260,6 +262,7 @@
         desc_open[k]        <= 1'b0;
         desc_passes[k]      <= 2'd0;
         desc_scale[k]       <= 3'd0;
+        desc_weight[k]      <= 2'd0;
         desc_rotation[k]    <= 2'd0;
         desc_field[k]       <= 9'd0;
         desc_ring_base[k]   <= 8'd0;
@@ -272,6 +275,7 @@
           desc_valid[k]       <= 1'b1;
           desc_passes[k]      <= channel_passes[CHANNEL];
           desc_scale[k]       <= channel_scale[CHANNEL];
+          desc_weight[k]      <= channel_weight[CHANNEL];
           desc_rotation[k]    <= rotation;
           desc_field[k]       <= field;
           desc_ring_base[k]   <= ring_base[CHANNEL];
diff -ruN a/rtl/ss_unit.sv b/rtl/ss_unit.sv
--- a/rtl/ss_unit.sv
+++ b/rtl/ss_unit.sv
@@ -11,6 +11,7 @@
 
   input  logic [3:0]  desc_valid,
   input  logic [3:0]  desc_open,
+  input  logic [3:0][1:0] desc_weight,
 
   input  logic        start,
   input  logic        start_alive,
@@ -48,6 +49,7 @@
   logic [1:0] pass;
   logic       last;
   logic [7:0] ring_base;
+  logic [1:0] weight;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -56,12 +58,14 @@
       pass      <= 2'd0;
       last      <= 1'b0;
       ring_base <= 8'd0;
+      weight    <= 2'd0;
     end else if (start) begin
       alive     <= start_alive;
       buffer    <= start_buffer;
       pass      <= start_pass;
       last      <= start_last;
       ring_base <= start_ring_base;
+      weight    <= desc_weight[start_buffer];
     end else if (!live) begin
       alive <= 1'b0;
     end
@@ -99,6 +103,33 @@
   end
 
   // --------------------------------------------------------------------------
+  // Extrinsic weight
+  // --------------------------------------------------------------------------
+
+  // The code is taken from the descriptor of the job's buffer into the job
+  // tag at its start, so the rows that the pipeline writes in the first
+  // cycles of the next window time keep their segment's weight, and no
+  // descriptor select lies on the row path. Rounding the magnitude with
+  // ties away from zero is the signed product plus 4, or plus 3 for a
+  // negative value, shifted right by 3, which keeps one carry chain on
+  // the row path.
+  function automatic logic [5:0] weigh(input logic [5:0] value, input logic [3:0] numerator);
+    logic signed [9:0] product;
+    logic signed [9:0] rounded;
+    product = 10'(signed'(value)) * signed'(10'(numerator));
+    rounded = (product + (value[5] ? 10'sd3 : 10'sd4)) >>> 3;
+    return rounded[5:0];
+  endfunction
+
+  logic [3:0] numerator;
+  logic [5:0] weighted2;
+  logic [5:0] weighted1;
+
+  assign numerator = 4'd8 - 4'(weight);
+  assign weighted2 = weigh(extrinsic2, numerator);
+  assign weighted1 = weigh(extrinsic1, numerator);
+
+  // --------------------------------------------------------------------------
   // Row assembly
   // --------------------------------------------------------------------------
 
@@ -113,7 +144,7 @@
       assembly_next = {assembly[45:0], decision2, decision1};
       row_complete  = decision_index == 5'd0;
     end else begin
-      assembly_next = {assembly[35:0], extrinsic2, extrinsic1};
+      assembly_next = {assembly[35:0], weighted2, weighted1};
       row_complete  = position[1:0] == 2'd0;
     end
   end
diff -ruN a/rtl/tdec.sv b/rtl/tdec.sv
--- a/rtl/tdec.sv
+++ b/rtl/tdec.sv
@@ -78,12 +78,14 @@
   logic [3:0]      channel_enable;
   logic [3:0][1:0] channel_passes;
   logic [3:0][2:0] channel_scale;
+  logic [3:0][1:0] channel_weight;
 
   logic [7:0]            desc_valid;
   logic [7:0]            desc_open;
   logic [3:0]            open_wait;
   logic [7:0][1:0]       desc_passes;
   logic [7:0][2:0]       desc_scale;
+  logic [7:0][1:0]       desc_weight;
   logic [7:0][1:0]       desc_rotation;
   logic [7:0][8:0]       desc_field;
   logic [7:0][7:0]       desc_ring_base;
@@ -107,7 +109,8 @@
     .value          (config_value),
     .channel_enable (channel_enable),
     .channel_passes (channel_passes),
-    .channel_scale  (channel_scale)
+    .channel_scale  (channel_scale),
+    .channel_weight (channel_weight)
   );
 
   iw_writer u_iw_writer (
@@ -122,6 +125,7 @@
     .channel_enable   (channel_enable),
     .channel_passes   (channel_passes),
     .channel_scale    (channel_scale),
+    .channel_weight   (channel_weight),
     .retire           (retire),
     .write_request    (writer_request),
     .write_grant      (writer_grant),
@@ -132,6 +136,7 @@
     .open_wait        (open_wait),
     .desc_passes      (desc_passes),
     .desc_scale       (desc_scale),
+    .desc_weight      (desc_weight),
     .desc_rotation    (desc_rotation),
     .desc_field       (desc_field),
     .desc_ring_base   (desc_ring_base),
@@ -176,6 +181,7 @@
       .desc_open         (desc_open[4*d +: 4]),
       .desc_passes       (desc_passes[4*d +: 4]),
       .desc_scale        (desc_scale[4*d +: 4]),
+      .desc_weight       (desc_weight[4*d +: 4]),
       .desc_rotation     (desc_rotation[4*d +: 4]),
       .desc_ring_base    (desc_ring_base[4*d +: 4]),
       .desc_start_equal  (desc_start_equal[4*d +: 4]),
diff -ruN a/rtl/tdec_pkg.sv b/rtl/tdec_pkg.sv
--- a/rtl/tdec_pkg.sv
+++ b/rtl/tdec_pkg.sv
@@ -43,6 +43,7 @@
   localparam int CFG_ENABLE        = 0;
   localparam int CFG_PASSES        = 1;
   localparam int CFG_SCALE         = 2;
+  localparam int CFG_WEIGHT        = 3;
 
   // Feedback lane fields
   localparam int FB_WIDTH          = 23;
