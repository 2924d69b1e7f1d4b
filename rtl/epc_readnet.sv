// Bank read registers to tile window inputs, one 8-to-1 select per tile
module epc_readnet (
  input  logic [7:0][63:0]  bank_rdata,
  input  logic [11:0][7:0]  select,
  output logic [11:0][63:0] win_data
);

  // The selects are one-hot AND-OR, so an all-zero select gives the zero
  // word that stands for pixels outside the frame. Nothing else may be put
  // on this path, which is timed as one plain cycle.
  always_comb begin
    for (int tile = 0; tile < 12; tile++) begin
      win_data[tile] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        win_data[tile] = win_data[tile] | ({64{select[tile][bank]}} & bank_rdata[bank]);
      end
    end
  end

endmodule
