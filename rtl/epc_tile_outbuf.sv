// Result rows of the last iteration, sent in row order on the wb handshake
module epc_tile_outbuf #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  write,
  input  logic [2:0]            row,
  input  logic [2:0]            group,
  input  logic [LANES-1:0][7:0] lane_dose,
  output logic                  empty,

  output logic                  wb_valid,
  output logic [2:0]            wb_row,
  output logic [63:0]           wb_data,
  input  logic                  wb_ready
);

  localparam int GROUPS = (8 + LANES - 1) / LANES;

  logic [7:0][63:0] result;

  for (genvar result_row = 0; result_row < 8; result_row++) begin : buffer_row
    for (genvar result_group = 0; result_group < GROUPS; result_group++) begin : buffer_group
      localparam int FIRST = result_group * LANES;
      localparam int COUNT = (FIRST + LANES > 8) ? 8 - FIRST : LANES;

      logic                  group_clk;
      logic [COUNT-1:0][7:0] pixels;

      epc_clock_gate gate (
        .clk        (clk),
        .enable     (write && row == 3'(result_row) && group == 3'(result_group)),
        .test_enable(scan_en),
        .gated_clk  (group_clk)
      );

      always_ff @(posedge group_clk) begin
        pixels <= lane_dose[COUNT-1:0];
      end

      assign result[result_row][8 * FIRST +: 8 * COUNT] = pixels;
    end
  end

  // A row is full once its last group is written
  logic [7:0] full;
  logic [2:0] read_row;
  logic       take;

  assign take = full[read_row] && (!wb_valid || wb_ready);
  assign empty = full == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 8'd0;
      read_row <= 3'd0;
      wb_valid <= 1'b0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (write && group == 3'(GROUPS - 1) && row == 3'(index)) begin
          full[index] <= 1'b1;
        end else if (take && read_row == 3'(index)) begin
          full[index] <= 1'b0;
        end
      end
      if (take) begin
        read_row <= read_row + 3'd1;
        wb_valid <= 1'b1;
      end else if (wb_ready) begin
        wb_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      wb_row <= read_row;
      wb_data <= result[read_row];
    end
  end

  // Assertions hold from the first reset on: before it the state is unknown, as at power-up,
  // and a start from random state would otherwise trip them. The flag has no other load, so
  // synthesis, which leaves assertions out, removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && write && group == 3'(GROUPS - 1)) begin
      assert (!full[row]);
    end
  end

endmodule
