// Correction tile: takes a 12x12 dose window, runs three Jacobi iterations of
// the edge correction on its 8x8 block with LANES pixel lanes, and returns the
// corrected rows on the wb handshake. The next window loads while the current
// block computes, and the previous result drains at the same time.
module epc_tile #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        win_valid,
  input  logic [5:0]  win_index,
  input  logic [63:0] win_data,
  input  logic        win_apply,
  output logic        win_free,

  output logic        wb_valid,
  output logic [2:0]  wb_row,
  output logic [63:0] wb_data,
  input  logic        wb_ready,

  input  logic        cfg_load,
  input  logic        cfg_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Register stages of epc_tile_lane up to its intensity and dose outputs
  localparam int INTENSITY_LATENCY = 5;
  localparam int DOSE_LATENCY = 12;

  // Chains are stitched on the netlist
  assign scan_out = 4'b0000;

  // Configuration
  logic        apply;
  logic [9:0]  weight_00;
  logic [9:0]  weight_01;
  logic [9:0]  weight_02;
  logic [9:0]  weight_11;
  logic [9:0]  weight_12;
  logic [9:0]  weight_22;
  logic [15:0] threshold;
  logic [7:0]  gain;
  logic [14:0] kernel_sum;
  logic [8:0]  dose_threshold;

  epc_tile_config config_registers (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_load      (cfg_load),
    .cfg_data      (cfg_data),
    .apply         (apply),
    .weight_00     (weight_00),
    .weight_01     (weight_01),
    .weight_02     (weight_02),
    .weight_11     (weight_11),
    .weight_12     (weight_12),
    .weight_22     (weight_22),
    .threshold     (threshold),
    .gain          (gain),
    .kernel_sum    (kernel_sum),
    .dose_threshold(dose_threshold)
  );

  // Sequencing
  logic             window_loaded;
  logic             window_apply;
  logic             outbuf_empty;
  logic             rotate;
  logic             advance;
  logic             restart_first;
  logic             restart_next;
  logic [2:0]       centre_row;
  logic             first_iteration;
  logic             halo_up;
  logic             halo_down;
  logic [LANES-1:0] halo_left;
  logic [LANES-1:0] halo_right;
  logic             intensity_write;
  logic [2:0]       intensity_row;
  logic [2:0]       intensity_group;
  logic             dose_write;
  logic             result_write;
  logic [2:0]       dose_row;
  logic [2:0]       dose_group;

  epc_tile_control #(
    .LANES            (LANES),
    .INTENSITY_LATENCY(INTENSITY_LATENCY),
    .DOSE_LATENCY     (DOSE_LATENCY)
  ) control (
    .clk            (clk),
    .rst_n          (rst_n),
    .window_loaded  (window_loaded),
    .window_apply   (window_apply),
    .outbuf_empty   (outbuf_empty),
    .rotate         (rotate),
    .advance        (advance),
    .restart_first  (restart_first),
    .restart_next   (restart_next),
    .apply          (apply),
    .centre_row     (centre_row),
    .first_iteration(first_iteration),
    .halo_up        (halo_up),
    .halo_down      (halo_down),
    .halo_left      (halo_left),
    .halo_right     (halo_right),
    .intensity_write(intensity_write),
    .intensity_row  (intensity_row),
    .intensity_group(intensity_group),
    .dose_write     (dose_write),
    .result_write   (result_write),
    .dose_row       (dose_row),
    .dose_group     (dose_group)
  );

  // Window and planes
  logic [7:0][7:0][7:0]  dose_plane;
  logic [4:0][11:0][7:0] aperture;
  logic [2:0][7:0][15:0] intensity_aperture;
  logic [LANES-1:0][15:0] lane_intensity;
  logic [LANES-1:0][7:0]  lane_dose;

  epc_tile_window #(
    .LANES(LANES)
  ) window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .win_valid      (win_valid),
    .win_index      (win_index),
    .win_data       (win_data),
    .win_apply      (win_apply),
    .win_free       (win_free),
    .window_loaded  (window_loaded),
    .window_apply   (window_apply),
    .rotate         (rotate),
    .advance        (advance),
    .restart_first  (restart_first),
    .restart_next   (restart_next),
    .first_iteration(first_iteration),
    .centre_row     (centre_row),
    .dose_plane     (dose_plane),
    .aperture       (aperture)
  );

  epc_tile_planes #(
    .LANES(LANES)
  ) planes (
    .clk               (clk),
    .scan_en           (scan_en),
    .rotate            (rotate),
    .advance           (advance),
    .restart           (restart_first || restart_next),
    .centre_row        (centre_row),
    .intensity_write   (intensity_write),
    .intensity_row     (intensity_row),
    .intensity_group   (intensity_group),
    .lane_intensity    (lane_intensity),
    .dose_write        (dose_write),
    .dose_row          (dose_row),
    .dose_group        (dose_group),
    .lane_dose         (lane_dose),
    .dose_plane        (dose_plane),
    .intensity_aperture(intensity_aperture)
  );

  // Lanes on fixed taps
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_slice
    logic [4:0][4:0][7:0] dose_tap;

    for (genvar row = 0; row < 5; row++) begin : tap_row
      assign dose_tap[row] = aperture[row][lane +: 5];
    end

    epc_tile_lane lane_unit (
      .clk              (clk),
      .dose_tap         (dose_tap),
      .intensity_centre (intensity_aperture[1][lane]),
      .intensity_up     (intensity_aperture[0][lane]),
      .intensity_down   (intensity_aperture[2][lane]),
      .intensity_left   (intensity_aperture[1][(lane + 7) % 8]),
      .intensity_right  (intensity_aperture[1][(lane + 1) % 8]),
      .first_iteration  (first_iteration),
      .halo_up          (halo_up),
      .halo_down        (halo_down),
      .halo_left        (halo_left[lane]),
      .halo_right       (halo_right[lane]),
      .weight_00        (weight_00),
      .weight_01        (weight_01),
      .weight_02        (weight_02),
      .weight_11        (weight_11),
      .weight_12        (weight_12),
      .weight_22        (weight_22),
      .threshold        (threshold),
      .gain             (gain),
      .kernel_sum       (kernel_sum),
      .dose_threshold   (dose_threshold),
      .intensity        (lane_intensity[lane]),
      .dose             (lane_dose[lane])
    );
  end

  // Results
  epc_tile_outbuf #(
    .LANES(LANES)
  ) outbuf (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .write    (result_write),
    .row      (dose_row),
    .group    (dose_group),
    .lane_dose(lane_dose),
    .empty    (outbuf_empty),
    .wb_valid (wb_valid),
    .wb_row   (wb_row),
    .wb_data  (wb_data),
    .wb_ready (wb_ready)
  );

endmodule
