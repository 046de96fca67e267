// Two-level timing case, tile

module rfe_tile (clk, rec_valid, rec_spare, blk_valid);
  input clk;
  input rec_valid;
  input rec_spare;
  output blk_valid;

  wire clk_root;
  wire \u_link/captured ;
  wire inverted;
  wire spare;

  BUFx4_ASAP7_75t_R clkbuf_root (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk_root), .D(rec_valid), .QN(\u_link/captured ));
  INVx1_ASAP7_75t_R invert (.A(\u_link/captured ), .Y(inverted));
  INVx1_ASAP7_75t_R invert_spare (.A(\u_link/captured ), .Y(spare));
  DFFHQNx1_ASAP7_75t_R output_reg (.CLK(clk_root), .D(inverted), .QN(blk_valid));
endmodule
