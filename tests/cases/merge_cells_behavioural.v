// Merge netlist with a process left in it

module \lpa_merge$lpa_top.u_merge (clk, rst_n, in_valid, credit);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input in_valid;
  wire in_valid;
  output credit;
  wire credit;
  wire _0_;
  sg13g2_inv_1 _1_ (
    .A(in_valid),
    .Y(_0_)
  );
  always @(posedge clk or negedge rst_n)
    if (!rst_n) credit <= 1'h0;
    else credit <= _0_;
endmodule

module lpa_top(clk, rst_n, in_valid, credit);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input in_valid;
  wire in_valid;
  output credit;
  wire credit;
  \lpa_merge$lpa_top.u_merge  u_merge (
    .clk(clk),
    .credit(credit),
    .in_valid(in_valid),
    .rst_n(rst_n)
  );
endmodule
