// Write-back staging registers and the write data select of each bank
module epc_wbnet (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [11:0]       wb_valid,
  input  logic [11:0][2:0]  wb_row,
  input  logic [11:0][63:0] wb_data,
  output logic [11:0]       wb_ready,
  output logic [11:0]       stage_valid,
  output logic [11:0][2:0]  stage_row,
  input  logic [11:0]       stage_clear,
  input  logic [1:0][11:0]  port_stage_select,
  input  logic [7:0]        bank_input_select,
  input  logic [63:0]       wr_data,
  output logic [7:0][63:0]  bank_wdata
);

  logic [11:0][63:0] stage_data;
  logic [11:0]       stage_load;
  logic [1:0][63:0]  port_data_q;

  // Staging. wb_ready comes straight from a register because the tiles are
  // up to 330 um away.
  assign wb_ready   = ~stage_valid;
  assign stage_load = wb_valid & wb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= (stage_valid & ~stage_clear) | stage_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 12; tile++) begin
      if (stage_load[tile]) begin
        stage_row[tile]  <= wb_row[tile];
        stage_data[tile] <= wb_data[tile];
      end
    end
  end

  // Tiles t and t + 6 face each other across the spine, so each pair is
  // merged first and the select runs from both ends of the spine inwards.
  function automatic logic [63:0] select_stage(input logic [11:0] select,
                                               input logic [11:0][63:0] data);
    logic [5:0][63:0] pair;
    for (int column = 0; column < 6; column++) begin
      pair[column] = ({64{select[column]}} & data[column]) |
                     ({64{select[column + 6]}} & data[column + 6]);
    end
    return ((pair[0] | pair[1]) | pair[2]) | ((pair[5] | pair[4]) | pair[3]);
  endfunction

  // Port data registers. The sequencer gives each port's select a cycle
  // before the bank grant. A planned tile's staged word is held until its
  // write-back succeeds, so we register the 12-way select of words from
  // across the spine here and leave the bank write register a short path.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      port_data_q[port] <= select_stage(port_stage_select[port], stage_data);
    end
  end

  // Bank write data. Port 0 writes even banks and port 1 odd banks. The
  // input stream select arrives late in the cycle and goes last.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_wdata[bank] = bank_input_select[bank] ? wr_data : port_data_q[bank % 2];
  end

endmodule
