// Block sequencing of the tile.
// A block is three iterations, and an iteration steps the centre row 0 to 7 and
// within a row the pixel groups of LANES pixels. The next iteration or block
// starts on the cycle after the last group, or waits until the window is
// loaded, the result buffer is free or the lanes have drained. Tags that follow
// the pixels down the lanes tell the planes and the result buffer where to write.
module epc_tile_control #(
  parameter int LANES = 2,
  parameter int INTENSITY_LATENCY = 5,
  parameter int DOSE_LATENCY = 12
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             window_loaded,
  input  logic             window_apply,
  input  logic             outbuf_empty,

  output logic             rotate,
  output logic             advance,
  output logic             restart_first,
  output logic             restart_next,
  output logic             apply,
  output logic [2:0]       centre_row,
  output logic             first_iteration,
  output logic             halo_up,
  output logic             halo_down,
  output logic [LANES-1:0] halo_left,
  output logic [LANES-1:0] halo_right,

  output logic             intensity_write,
  output logic [2:0]       intensity_row,
  output logic [2:0]       intensity_group,
  output logic             dose_write,
  output logic             result_write,
  output logic [2:0]       dose_row,
  output logic [2:0]       dose_group
);

  localparam int GROUPS = (8 + LANES - 1) / LANES;

  // Hold cycles before a later iteration, when the lanes are too deep for the
  // row distance of the Jacobi step (only with three lanes and deeper lanes)
  localparam int JACOBI_GAP = (DOSE_LATENCY + 1 > 5 * GROUPS) ? DOSE_LATENCY + 1 - 5 * GROUPS : 0;

  // Hold cycles before a block that changes the working configuration, so no
  // pixel of the previous block is still reading it
  localparam int DRAIN = DOSE_LATENCY;

  logic       running;
  logic [1:0] iteration;
  logic [2:0] row;
  logic [2:0] group;
  logic [4:0] idle;

  logic last_group;
  logic iteration_end;
  logic may_restart;
  logic next_ready;
  logic first_ready;

  assign last_group = group == 3'(GROUPS - 1);
  assign iteration_end = running && last_group && row == 3'd7;
  assign may_restart = iteration_end || !running;

  assign next_ready = (JACOBI_GAP == 0 || (!running && idle >= 5'(JACOBI_GAP - 1)))
                   && (iteration != 2'd2 || outbuf_empty);
  assign first_ready = window_loaded && (!window_apply || (!running && idle >= 5'(DRAIN)));

  assign rotate = running && !last_group;
  assign advance = running && last_group && row != 3'd7;
  assign restart_first = may_restart && iteration == 2'd3 && first_ready;
  assign restart_next = may_restart && iteration != 2'd3 && next_ready;
  assign apply = restart_first && window_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      iteration <= 2'd3;
      row <= 3'd0;
      group <= 3'd0;
    end else if (restart_first || restart_next) begin
      running <= 1'b1;
      iteration <= restart_first ? 2'd1 : iteration + 2'd1;
      row <= 3'd0;
      group <= 3'd0;
    end else if (iteration_end) begin
      running <= 1'b0;
    end else if (advance) begin
      row <= row + 3'd1;
      group <= 3'd0;
    end else if (rotate) begin
      group <= group + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 5'd0;
    end else if (running) begin
      idle <= 5'd0;
    end else if (idle != 5'd31) begin
      idle <= idle + 5'd1;
    end
  end

  // Pixel flags at the taps
  assign centre_row = row;
  assign first_iteration = iteration == 2'd1;
  assign halo_up = row == 3'd0;
  assign halo_down = row == 3'd7;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_flags
    assign halo_left[lane] = 4'(group) * 4'(LANES) + 4'(lane) == 4'd0;
    assign halo_right[lane] = 4'(group) * 4'(LANES) + 4'(lane) == 4'd7;
  end

  // Write tags down the lanes
  logic                       tap_plane;
  logic                       tap_result;
  logic [DOSE_LATENCY:1]      tag_plane;
  logic [DOSE_LATENCY:1]      tag_result;
  logic [DOSE_LATENCY:1][2:0] tag_row;
  logic [DOSE_LATENCY:1][2:0] tag_group;

  assign tap_plane = running && iteration != 2'd3;
  assign tap_result = running && iteration == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_plane <= '0;
      tag_result <= '0;
    end else begin
      tag_plane <= {tag_plane[DOSE_LATENCY-1:1], tap_plane};
      tag_result <= {tag_result[DOSE_LATENCY-1:1], tap_result};
    end
  end

  always_ff @(posedge clk) begin
    tag_row <= {tag_row[DOSE_LATENCY-1:1], row};
    tag_group <= {tag_group[DOSE_LATENCY-1:1], group};
  end

  assign intensity_write = tag_plane[INTENSITY_LATENCY];
  assign intensity_row = tag_row[INTENSITY_LATENCY];
  assign intensity_group = tag_group[INTENSITY_LATENCY];
  assign dose_write = tag_plane[DOSE_LATENCY];
  assign result_write = tag_result[DOSE_LATENCY];
  assign dose_row = tag_row[DOSE_LATENCY];
  assign dose_group = tag_group[DOSE_LATENCY];

endmodule
