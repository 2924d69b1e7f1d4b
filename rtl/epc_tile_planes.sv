// Dose and intensity planes of the block, and the intensity aperture.
// Each plane is written in place by the lanes: a row of the current iteration
// always lands after the last read of the same row by the iteration before.
// The aperture holds the intensities of the rows above, at and below the
// centre row and rotates with the dose aperture, so the lanes read the centre
// and its four neighbours from fixed taps.
module epc_tile_planes #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     scan_en,

  input  logic                     rotate,
  input  logic                     advance,
  input  logic                     restart,
  input  logic [2:0]               centre_row,

  input  logic                     intensity_write,
  input  logic [2:0]               intensity_row,
  input  logic [2:0]               intensity_group,
  input  logic [LANES-1:0][15:0]   lane_intensity,

  input  logic                     dose_write,
  input  logic [2:0]               dose_row,
  input  logic [2:0]               dose_group,
  input  logic [LANES-1:0][7:0]    lane_dose,

  output logic [7:0][7:0][7:0]     dose_plane,
  output logic [2:0][7:0][15:0]    intensity_aperture
);

  localparam int GROUPS = (8 + LANES - 1) / LANES;
  localparam int REALIGN = (8 - LANES * (GROUPS - 1)) % 8;

  logic [7:0][7:0][15:0] intensity_plane;

  for (genvar row = 0; row < 8; row++) begin : plane_row
    for (genvar group = 0; group < GROUPS; group++) begin : plane_group
      localparam int FIRST = group * LANES;
      localparam int COUNT = (FIRST + LANES > 8) ? 8 - FIRST : LANES;

      logic                   intensity_clk;
      logic                   dose_clk;
      logic [COUNT-1:0][15:0] intensity_pixels;
      logic [COUNT-1:0][7:0]  dose_pixels;

      epc_clock_gate intensity_gate (
        .clk        (clk),
        .enable     (intensity_write && intensity_row == 3'(row) && intensity_group == 3'(group)),
        .test_enable(scan_en),
        .gated_clk  (intensity_clk)
      );

      epc_clock_gate dose_gate (
        .clk        (clk),
        .enable     (dose_write && dose_row == 3'(row) && dose_group == 3'(group)),
        .test_enable(scan_en),
        .gated_clk  (dose_clk)
      );

      always_ff @(posedge intensity_clk) begin
        intensity_pixels <= lane_intensity[COUNT-1:0];
      end

      always_ff @(posedge dose_clk) begin
        dose_pixels <= lane_dose[COUNT-1:0];
      end

      for (genvar pixel = 0; pixel < COUNT; pixel++) begin : place
        assign intensity_plane[row][FIRST + pixel] = intensity_pixels[pixel];
        assign dose_plane[row][FIRST + pixel] = dose_pixels[pixel];
      end
    end
  end

  // Intensity aperture, rows above, at and below the centre
  logic       aperture_clk;
  logic [2:0] entry_row;

  assign entry_row = centre_row + 3'd2;

  epc_clock_gate aperture_gate (
    .clk        (clk),
    .enable     (rotate || advance || restart),
    .test_enable(scan_en),
    .gated_clk  (aperture_clk)
  );

  always_ff @(posedge aperture_clk) begin
    if (restart) begin
      intensity_aperture[1] <= intensity_plane[0];
      intensity_aperture[2] <= intensity_plane[1];
    end else if (advance) begin
      for (int column = 0; column < 8; column++) begin
        intensity_aperture[1][column] <= intensity_aperture[2][(column + REALIGN) % 8];
      end
      intensity_aperture[2] <= intensity_plane[entry_row];
    end else begin
      for (int column = 0; column < 8; column++) begin
        intensity_aperture[1][column] <= intensity_aperture[1][(column + LANES) % 8];
        intensity_aperture[2][column] <= intensity_aperture[2][(column + LANES) % 8];
      end
    end

    // The row above the first block row is halo and is never read
    for (int column = 0; column < 8; column++) begin
      if (advance || restart) begin
        intensity_aperture[0][column] <= intensity_aperture[1][(column + REALIGN) % 8];
      end else begin
        intensity_aperture[0][column] <= intensity_aperture[0][(column + LANES) % 8];
      end
    end
  end

endmodule
