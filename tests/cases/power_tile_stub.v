// Two-cell stand-in of the tile for the power check's own tests

module rfe_tile (clk, rec_valid, rec_credit);
  input clk;
  input rec_valid;
  output rec_credit;
  wire n1;
  INVx1_ASAP7_75t_R _25956_ (.A(rec_valid), .Y(n1));
  DFFHQNx1_ASAP7_75t_R _25957_ (.CLK(clk), .D(n1), .QN(rec_credit));
endmodule
