// Window buffers and the aperture that feeds the lanes.
// Words are written into the loading buffer as they arrive, and the whole
// window is copied into the compute buffer when its block starts. The aperture
// holds the five window rows around the centre row. It rotates by LANES pixels
// a cycle, so every lane reads its 5x5 neighbourhood from fixed taps, and at the
// end of a row it moves up by one row and takes the next row at the bottom.
module epc_tile_window #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  win_valid,
  input  logic [5:0]            win_index,
  input  logic [63:0]           win_data,
  input  logic                  win_apply,
  output logic                  win_free,
  output logic                  window_loaded,
  output logic                  window_apply,

  input  logic                  rotate,
  input  logic                  advance,
  input  logic                  restart_first,
  input  logic                  restart_next,
  input  logic                  first_iteration,
  input  logic [2:0]            centre_row,
  input  logic [7:0][7:0][7:0]  dose_plane,
  output logic [4:0][11:0][7:0] aperture
);

  localparam int GROUPS = (8 + LANES - 1) / LANES;
  localparam int REALIGN = (12 - LANES * (GROUPS - 1)) % 12;

  // Input register
  logic        input_valid;
  logic [5:0]  input_index;
  logic [63:0] input_data;
  logic        input_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_index <= win_index;
    input_data <= win_data;
    input_apply <= win_apply;
  end

  // Loading buffer, one clock gate per word
  logic [11:0][11:0][7:0] load_buffer;

  for (genvar row = 0; row < 12; row++) begin : load_row
    for (genvar word = 0; word < 3; word++) begin : load_word
      localparam int FIRST = (word == 0) ? 0 : (word == 1) ? 2 : 10;
      localparam int COUNT = (word == 1) ? 8 : 2;
      localparam int OFFSET = (word == 0) ? 6 : 0;

      logic                  word_clk;
      logic [COUNT-1:0][7:0] pixels;

      epc_clock_gate gate (
        .clk        (clk),
        .enable     (input_valid && input_index == 6'(3 * row + word)),
        .test_enable(scan_en),
        .gated_clk  (word_clk)
      );

      always_ff @(posedge word_clk) begin
        pixels <= input_data[8 * OFFSET +: 8 * COUNT];
      end

      for (genvar pixel = 0; pixel < COUNT; pixel++) begin : place
        assign load_buffer[row][FIRST + pixel] = pixels[pixel];
      end
    end
  end

  logic [5:0] word_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 6'd0;
    end else if (restart_first) begin
      word_count <= 6'd0;
    end else if (input_valid) begin
      word_count <= word_count + 6'd1;
    end
  end

  assign window_loaded = word_count == 6'd36;

  always_ff @(posedge clk) begin
    if (input_valid) begin
      window_apply <= input_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_free <= 1'b1;
    end else if (restart_first) begin
      win_free <= 1'b1;
    end else if (win_valid) begin
      win_free <= 1'b0;
    end
  end

  // Compute buffer
  logic                   swap_clk;
  logic [11:0][11:0][7:0] compute_buffer;

  epc_clock_gate swap_gate (
    .clk        (clk),
    .enable     (restart_first),
    .test_enable(scan_en),
    .gated_clk  (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    compute_buffer <= load_buffer;
  end

  // Row entering at the bottom, with block pixels from the dose plane after
  // the first iteration
  logic [3:0]        entry_index;
  logic [2:0]        entry_plane_row;
  logic [11:0][7:0]  entry_row;

  assign entry_index = 4'(centre_row) + 4'd5;
  assign entry_plane_row = centre_row + 3'd3;

  always_comb begin
    entry_row = compute_buffer[entry_index];
    if (!first_iteration && centre_row <= 3'd4) begin
      entry_row[9:2] = dose_plane[entry_plane_row];
    end
  end

  // Rows 0 to 4 at the start of a later iteration
  logic [4:0][11:0][7:0] restart_rows;

  always_comb begin
    restart_rows = compute_buffer[4:0];
    restart_rows[2][9:2] = dose_plane[0];
    restart_rows[3][9:2] = dose_plane[1];
    restart_rows[4][9:2] = dose_plane[2];
  end

  // Aperture
  logic aperture_clk;

  epc_clock_gate aperture_gate (
    .clk        (clk),
    .enable     (rotate || advance || restart_first || restart_next),
    .test_enable(scan_en),
    .gated_clk  (aperture_clk)
  );

  always_ff @(posedge aperture_clk) begin
    if (restart_first) begin
      aperture <= load_buffer[4:0];
    end else if (restart_next) begin
      aperture <= restart_rows;
    end else if (advance) begin
      for (int column = 0; column < 12; column++) begin
        aperture[0][column] <= aperture[1][(column + REALIGN) % 12];
        aperture[1][column] <= aperture[2][(column + REALIGN) % 12];
        aperture[2][column] <= aperture[3][(column + REALIGN) % 12];
        aperture[3][column] <= aperture[4][(column + REALIGN) % 12];
      end
      aperture[4] <= entry_row;
    end else begin
      for (int column = 0; column < 12; column++) begin
        aperture[0][column] <= aperture[0][(column + LANES) % 12];
        aperture[1][column] <= aperture[1][(column + LANES) % 12];
        aperture[2][column] <= aperture[2][(column + LANES) % 12];
        aperture[3][column] <= aperture[3][(column + LANES) % 12];
        aperture[4][column] <= aperture[4][(column + LANES) % 12];
      end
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
    if (reset_seen && rst_n && input_valid) begin
      assert (input_index < 6'd36 && word_count < 6'd36 && !restart_first);
    end
  end

endmodule
