// Time difference with the borrow taken from the plain result only
module time_difference_bad_borrow;
  function automatic logic [51:0] time_difference(input logic [51:0] later, input logic [51:0] earlier);
    logic [13:0] plain;
    logic [13:0] borrowed;
    logic        borrow;
    borrow = 1'b0;
    for (int block = 0; block < 4; block++) begin
      plain = {1'b0, later[13 * block +: 13]} - {1'b0, earlier[13 * block +: 13]};
      borrowed = {1'b0, later[13 * block +: 13]} + {1'b1, ~earlier[13 * block +: 13]};
      time_difference[13 * block +: 13] = (plain[12:0] & {13{~borrow}}) | (borrowed[12:0] & {13{borrow}});
      borrow = plain[13];
    end
  endfunction
endmodule
