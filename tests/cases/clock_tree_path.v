// Small design around one epc_tile for the timing model's clock tree paths
module clock_tree_path (clk, din, dout, wb_valid);
  input clk;
  input din;
  output dout;
  output wb_valid;

  wire tile_clk_0, tile_clk;
  wire early_clk;
  wire late_clk_0, late_clk_1, late_clk_2, late_clk_3, late_clk_4, late_clk;
  wire launch_qn, win_free;

  // Tile branch, two stages
  BUFx4_ASAP7_75t_L tile_buffer_0 (.A(clk), .Y(tile_clk_0));
  BUFx4_ASAP7_75t_L tile_buffer_1 (.A(tile_clk_0), .Y(tile_clk));

  // Early register branch, one stage
  BUFx4_ASAP7_75t_L early_buffer_0 (.A(clk), .Y(early_clk));

  // Late register branch, six stages
  BUFx4_ASAP7_75t_L late_buffer_0 (.A(clk), .Y(late_clk_0));
  BUFx4_ASAP7_75t_L late_buffer_1 (.A(late_clk_0), .Y(late_clk_1));
  BUFx4_ASAP7_75t_L late_buffer_2 (.A(late_clk_1), .Y(late_clk_2));
  BUFx4_ASAP7_75t_L late_buffer_3 (.A(late_clk_2), .Y(late_clk_3));
  BUFx4_ASAP7_75t_L late_buffer_4 (.A(late_clk_3), .Y(late_clk_4));
  BUFx4_ASAP7_75t_L late_buffer_5 (.A(late_clk_4), .Y(late_clk));

  DFFHQNx1_ASAP7_75t_L launch (.CLK(early_clk), .D(din), .QN(launch_qn));
  epc_tile u_tile (.clk(tile_clk), .win_valid(launch_qn), .win_free(win_free), .wb_valid(wb_valid));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(late_clk), .D(win_free), .QN(dout));
endmodule
