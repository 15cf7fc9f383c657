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
  wire _000001_;
  wire second;
  sg13g2_nand2_1 _000002_ (
    .A(a),
    .B(second),
    .Y(_000001_)
  );
  sg13g2_dfrbpq_1 \first$_DFF_PN0_  (
    .CLK(clk),
    .D(_000001_),
    .Q(y),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \second$_DFF_PN0_  (
    .CLK(clk),
    .D(b),
    .Q(second),
    .RESET_B(rst_n)
  );
endmodule
