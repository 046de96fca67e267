// Buffer class case, top

module rfe_top (clk, rec_data, scan_in, scan_en, scan_out, blk_valid);
  input clk;
  input [1:0] rec_data;
  input [0:0] scan_in;
  input scan_en;
  output [0:0] scan_out;
  output blk_valid;

  wire clk_top;
  wire rec_buffered_0, rec_buffered_1, scan_buffered;
  wire pad_0, pad_1, pad_2, pad_3, pad_4;
  wire link_0, link_1, tile_valid, out_valid;

  BUFx4_ASAP7_75t_R clkbuf_top (.A(clk), .Y(clk_top));
  BUFx2_ASAP7_75t_R input1 (.A(rec_data[0]), .Y(rec_buffered_0));
  BUFx2_ASAP7_75t_R input2 (.A(rec_data[1]), .Y(rec_buffered_1));
  BUFx2_ASAP7_75t_R input3 (.A(scan_in[0]), .Y(scan_buffered));
  HB1xp67_ASAP7_75t_R hold1 (.A(rec_buffered_0), .Y(pad_0));
  HB1xp67_ASAP7_75t_R hold2 (.A(pad_0), .Y(pad_1));
  HB1xp67_ASAP7_75t_R hold3 (.A(rec_buffered_1), .Y(pad_2));
  HB1xp67_ASAP7_75t_R hold4 (.A(scan_buffered), .Y(pad_3));
  HB1xp67_ASAP7_75t_R hold5 (.A(tile_valid), .Y(pad_4));
  DFFHQNx1_ASAP7_75t_R link_reg_0 (.CLK(clk_top), .D(pad_1), .QN(link_0));
  DFFHQNx1_ASAP7_75t_R link_reg_1 (.CLK(clk_top), .D(pad_2), .QN(link_1));
  rfe_tile u_tile0 (.clk(clk), .rec_valid(link_0), .blk_valid(tile_valid));
  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(clk_top), .D(pad_4), .QN(out_valid));
  BUFx2_ASAP7_75t_R output1 (.A(out_valid), .Y(blk_valid));
  SDFHx1_ASAP7_75t_R scan_reg (.CLK(clk_top), .D(link_1), .SE(scan_en), .SI(pad_3), .QN(scan_out[0]));
endmodule
