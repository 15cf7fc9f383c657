module tdec(clk, rst_n, a, b, y);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input a;
  wire a;
  input b;
  wire b;
  output y;
  wire y;
  sg13g2_dfrbpq_1 \first$_DFF_PN0_  (
    .CLK(clk),
    .D(a),
    .Q(y),
    .RESET_B(rst_n)
  );
endmodule
