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
  logic [1:0][63:0]  port_data;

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

  // Bank write data. Port 0 writes even banks and port 1 odd banks. The
  // port selects come from registers, the input stream select arrives late
  // in the cycle and goes last.
  function automatic logic [63:0] select_stage(input logic [11:0] select,
                                               input logic [11:0][63:0] data);
    logic [63:0] word;
    word = '0;
    for (int tile = 0; tile < 12; tile++) begin
      word = word | ({64{select[tile]}} & data[tile]);
    end
    return word;
  endfunction

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign port_data[port] = select_stage(port_stage_select[port], stage_data);
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_wdata[bank] = bank_input_select[bank] ? wr_data : port_data[bank % 2];
  end

endmodule
