// Two-level timing case, top

module rfe_top (clk, rec_valid, rec_reserved, blk_valid);
  input clk;
  input [1:0] rec_valid;
  input rec_reserved;
  output [1:0] blk_valid;

  wire clk_top;
  wire [1:0] tile_valid_in;
  wire [1:0] tile_valid_out;

  BUFx4_ASAP7_75t_R clkbuf_top (.A(clk), .Y(clk_top));
  DFFHQNx1_ASAP7_75t_R link_reg_0 (.CLK(clk_top), .D(rec_valid[0]), .QN(tile_valid_in[0]));
  DFFHQNx1_ASAP7_75t_R link_reg_1 (.CLK(clk_top), .D(rec_valid[1]), .QN(tile_valid_in[1]));
  rfe_tile u_tile0 (.clk(clk), .rec_valid(tile_valid_in[0]), .rec_spare(rec_reserved), .blk_valid(tile_valid_out[0]));
  rfe_tile u_tile1 (.clk(clk), .rec_valid(tile_valid_in[1]), .rec_spare(rec_reserved), .blk_valid(tile_valid_out[1]));
  DFFHQNx1_ASAP7_75t_R out_reg_0 (.CLK(clk_top), .D(tile_valid_out[0]), .QN(blk_valid[0]));
  DFFHQNx1_ASAP7_75t_R out_reg_1 (.CLK(clk_top), .D(tile_valid_out[1]), .QN(blk_valid[1]));
endmodule
