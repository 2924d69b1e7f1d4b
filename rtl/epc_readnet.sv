// Bank read registers to tile window inputs, one 8-to-1 select per tile
module epc_readnet (
  input  logic [7:0][63:0]  bank_rdata,
  input  logic [11:0][7:0]  select,
  output logic [11:0][63:0] win_data
);

  // The selects are one-hot AND-OR, so an all-zero select gives the zero
  // word that stands for pixels outside the frame. Nothing else may be put
  // on this path, which is timed as one plain cycle.
  for (genvar tile = 0; tile < 12; tile++) begin : g_tile
    assign win_data[tile] = ({64{select[tile][0]}} & bank_rdata[0]) |
                            ({64{select[tile][1]}} & bank_rdata[1]) |
                            ({64{select[tile][2]}} & bank_rdata[2]) |
                            ({64{select[tile][3]}} & bank_rdata[3]) |
                            ({64{select[tile][4]}} & bank_rdata[4]) |
                            ({64{select[tile][5]}} & bank_rdata[5]) |
                            ({64{select[tile][6]}} & bank_rdata[6]) |
                            ({64{select[tile][7]}} & bank_rdata[7]);
  end

endmodule
