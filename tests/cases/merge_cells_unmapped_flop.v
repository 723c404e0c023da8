// Merge netlist with an unmapped flip-flop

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
  \$_DFF_PN0_  \credit[0]$_DFF_PN0_  (
    .C(clk),
    .D(_0_),
    .Q(credit),
    .R(rst_n)
  );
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
