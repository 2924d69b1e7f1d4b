// Behavioural model of the 256x64 single-port SRAM macro
module fakeram_256x64 #(
  parameter int BITS       = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] memory [WORD_DEPTH];

  // An idle cycle leaves the output unknown, so a read of it is caught
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
