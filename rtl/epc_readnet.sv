// Bank read registers to tile window inputs, one 8-to-1 select per tile
module epc_readnet (
  input  logic [7:0][63:0]  bank_rdata,
  input  logic [11:0][7:0]  select,
  output logic [11:0][63:0] win_data
);

  // The selects are one-hot AND-OR, so an all-zero select gives the zero
  // word that stands for pixels outside the frame. Nothing else may be put
  // on this path, which is timed as one plain cycle.
  //
  // The bank pairs are kept as nets of their own, because the area mapping
  // otherwise chains the eight terms into five cells in series. Kept, they
  // map to one AO22 each and a four-input OR.
  for (genvar tile = 0; tile < 12; tile++) begin : g_tile
    (* keep *) logic [3:0][63:0] pair;

    for (genvar p = 0; p < 4; p++) begin : g_pair
      assign pair[p] = ({64{select[tile][2*p]}} & bank_rdata[2*p]) |
                       ({64{select[tile][2*p+1]}} & bank_rdata[2*p+1]);
    end

    assign win_data[tile] = (pair[0] | pair[1]) | (pair[2] | pair[3]);
  end

endmodule
