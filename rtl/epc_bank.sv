// One SRAM bank with its address, write and read registers
module epc_bank (
  input  logic        clk,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        access_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] sram_data;

  // Address and write registers. They need no reset because the sequencer
  // holds access and write low while it is in reset.
  always_ff @(posedge clk) begin
    access_q     <= access;
    write_q      <= write;
    address_q    <= address;
    write_data_q <= write_data;
  end

  // The SRAM's typical view asks 50 ps hold on every input, also at FF, so
  // its clock pin is taken later than these registers' in the clock tree.
  fakeram_256x64 u_sram (
    .rd_out  (sram_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (access_q)
  );

  // Read register
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

endmodule
