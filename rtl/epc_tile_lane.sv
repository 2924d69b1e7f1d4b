// Pixel lane: blur, edge slope and dose step of one block pixel per cycle.
// The blur adds the 5x5 doses by weight class and scales the sum, while the
// slope path finds the largest intensity step to a neighbour across T. We store
// no intensity taken from D0 (all of them in the first iteration, the halo
// later), but compare the dose with the dose threshold and scale only the one
// neighbour that can set the slope.
module epc_tile_lane (
  input  logic                 clk,

  input  logic [4:0][4:0][7:0] dose_tap,
  input  logic [15:0]          intensity_centre,
  input  logic [15:0]          intensity_up,
  input  logic [15:0]          intensity_down,
  input  logic [15:0]          intensity_left,
  input  logic [15:0]          intensity_right,
  input  logic                 first_iteration,
  input  logic                 halo_up,
  input  logic                 halo_down,
  input  logic                 halo_left,
  input  logic                 halo_right,

  input  logic [9:0]           weight_00,
  input  logic [9:0]           weight_01,
  input  logic [9:0]           weight_02,
  input  logic [9:0]           weight_11,
  input  logic [9:0]           weight_12,
  input  logic [9:0]           weight_22,
  input  logic [15:0]          threshold,
  input  logic [7:0]           gain,
  input  logic [14:0]          kernel_sum,
  input  logic [8:0]           dose_threshold,

  output logic [15:0]          intensity,
  output logic [7:0]           dose
);

  // Neighbour order: up, down, left, right
  localparam int NEIGHBOURS = 4;

  function automatic logic [15:0] scale(input logic [22:0] low, input logic [22:0] high);
    logic [21:0] quarter;
    quarter = 22'((24'(low) + 24'(high) + 24'd2) >> 2);
    if (quarter[21:16] != 6'd0) begin
      scale = 16'hFFFF;
    end else begin
      scale = quarter[15:0];
    end
  endfunction

  // Blur class sums
  logic [7:0] class_00;
  logic [9:0] class_01;
  logic [9:0] class_02;
  logic [9:0] class_11;
  logic [9:0] class_12_rows;
  logic [9:0] class_12_columns;
  logic [9:0] class_22;

  always_ff @(posedge clk) begin
    class_00 <= dose_tap[2][2];
    class_01 <= 10'(dose_tap[1][2]) + 10'(dose_tap[3][2]) + 10'(dose_tap[2][1]) + 10'(dose_tap[2][3]);
    class_02 <= 10'(dose_tap[0][2]) + 10'(dose_tap[4][2]) + 10'(dose_tap[2][0]) + 10'(dose_tap[2][4]);
    class_11 <= 10'(dose_tap[1][1]) + 10'(dose_tap[1][3]) + 10'(dose_tap[3][1]) + 10'(dose_tap[3][3]);
    class_12_rows <= 10'(dose_tap[0][1]) + 10'(dose_tap[0][3]) + 10'(dose_tap[4][1]) + 10'(dose_tap[4][3]);
    class_12_columns <= 10'(dose_tap[1][0]) + 10'(dose_tap[3][0]) + 10'(dose_tap[1][4]) + 10'(dose_tap[3][4]);
    class_22 <= 10'(dose_tap[0][0]) + 10'(dose_tap[0][4]) + 10'(dose_tap[4][0]) + 10'(dose_tap[4][4]);
  end

  // Partial products, each class sum split into 5-bit halves
  logic [6:0][9:0] class_weight;
  logic [6:0][9:0] class_sum;
  logic [6:0][14:0] partial_low;
  logic [6:0][14:0] partial_high;

  logic [6:0][4:0] class_low;
  logic [6:0][4:0] class_high;

  assign class_weight = {weight_22, weight_12, weight_12, weight_11, weight_02, weight_01, weight_00};
  assign class_sum = {class_22, class_12_columns, class_12_rows, class_11, class_02, class_01, 10'(class_00)};

  for (genvar term = 0; term < 7; term++) begin : class_split
    assign class_low[term] = class_sum[term][4:0];
    assign class_high[term] = class_sum[term][9:5];
  end

  always_ff @(posedge clk) begin
    for (int term = 0; term < 7; term++) begin
      partial_low[term] <= 15'(class_weight[term]) * 15'(class_low[term]);
      partial_high[term] <= 15'(class_weight[term]) * 15'(class_high[term]);
    end
  end

  // Product sums
  logic [3:0][21:0] group_sum;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 3; group++) begin
      group_sum[group] <= 22'(partial_low[2 * group]) + 22'({partial_high[2 * group], 5'b0})
                        + 22'(partial_low[2 * group + 1]) + 22'({partial_high[2 * group + 1], 5'b0});
    end
    group_sum[3] <= 22'(partial_low[6]) + 22'({partial_high[6], 5'b0});
  end

  logic [22:0] half_sum_0;
  logic [22:0] half_sum_1;

  always_ff @(posedge clk) begin
    half_sum_0 <= 23'(group_sum[0]) + 23'(group_sum[1]);
    half_sum_1 <= 23'(group_sum[2]) + 23'(group_sum[3]);
  end

  always_ff @(posedge clk) begin
    intensity <= scale(half_sum_0, half_sum_1);
  end

  // Sides

  logic [NEIGHBOURS-1:0][7:0]  neighbour_dose;
  logic [NEIGHBOURS-1:0][15:0] neighbour_intensity;
  logic [NEIGHBOURS-1:0]       neighbour_halo;

  assign neighbour_dose = {dose_tap[2][3], dose_tap[2][1], dose_tap[3][2], dose_tap[1][2]};
  assign neighbour_intensity = {intensity_right, intensity_left, intensity_down, intensity_up};
  assign neighbour_halo = {halo_right, halo_left, halo_down, halo_up};

  logic                        first_1;
  logic                        side_centre_1;
  logic [7:0]                  dose_centre_1;
  logic [15:0]                 intensity_centre_1;
  logic [NEIGHBOURS-1:0]       side_1;
  logic [NEIGHBOURS-1:0]       from_dose_1;
  logic [NEIGHBOURS-1:0][7:0]  dose_1;
  logic [NEIGHBOURS-1:0][15:0] intensity_1;

  always_ff @(posedge clk) begin
    first_1 <= first_iteration;
    dose_centre_1 <= dose_tap[2][2];
    intensity_centre_1 <= intensity_centre;
    dose_1 <= neighbour_dose;
    intensity_1 <= neighbour_intensity;
    if (first_iteration) begin
      side_centre_1 <= 9'(dose_tap[2][2]) >= dose_threshold;
    end else begin
      side_centre_1 <= intensity_centre >= threshold;
    end
    for (int neighbour = 0; neighbour < NEIGHBOURS; neighbour++) begin
      from_dose_1[neighbour] <= first_iteration || neighbour_halo[neighbour];
      if (first_iteration || neighbour_halo[neighbour]) begin
        side_1[neighbour] <= 9'(neighbour_dose[neighbour]) >= dose_threshold;
      end else begin
        side_1[neighbour] <= neighbour_intensity[neighbour] >= threshold;
      end
    end
  end

  // Opposite neighbours

  // Stored intensities give their step directly. Among neighbours taken from D0
  // we keep the one with the extreme dose, the lowest when the centre is high and
  // the highest when it is low, since it also has the extreme intensity.
  logic [NEIGHBOURS-1:0]       opposite;
  logic [NEIGHBOURS-1:0][7:0]  dose_key;
  logic                        pair_valid_0;
  logic                        pair_valid_1;
  logic [7:0]                  pair_key_0;
  logic [7:0]                  pair_key_1;
  logic                        candidate_valid;
  logic [7:0]                  candidate_key;

  always_comb begin
    for (int neighbour = 0; neighbour < NEIGHBOURS; neighbour++) begin
      opposite[neighbour] = side_1[neighbour] != side_centre_1;
      dose_key[neighbour] = side_centre_1 ? dose_1[neighbour] : ~dose_1[neighbour];
    end

    pair_valid_0 = opposite[0] && from_dose_1[0];
    pair_key_0 = dose_key[0];
    if (opposite[1] && from_dose_1[1] && (!pair_valid_0 || dose_key[1] < dose_key[0])) begin
      pair_valid_0 = 1'b1;
      pair_key_0 = dose_key[1];
    end

    pair_valid_1 = opposite[2] && from_dose_1[2];
    pair_key_1 = dose_key[2];
    if (opposite[3] && from_dose_1[3] && (!pair_valid_1 || dose_key[3] < dose_key[2])) begin
      pair_valid_1 = 1'b1;
      pair_key_1 = dose_key[3];
    end

    candidate_valid = pair_valid_0 || pair_valid_1;
    candidate_key = pair_key_0;
    if (pair_valid_1 && (!pair_valid_0 || pair_key_1 < pair_key_0)) begin
      candidate_key = pair_key_1;
    end
  end

  logic                        first_2;
  logic                        side_centre_2;
  logic                        edge_2;
  logic [7:0]                  dose_centre_2;
  logic [15:0]                 intensity_centre_2;
  logic                        candidate_valid_2;
  logic [7:0]                  candidate_dose_2;
  logic [NEIGHBOURS-1:0]       step_valid_2;
  logic [NEIGHBOURS-1:0][15:0] step_2;

  always_ff @(posedge clk) begin
    first_2 <= first_1;
    side_centre_2 <= side_centre_1;
    edge_2 <= |opposite;
    dose_centre_2 <= dose_centre_1;
    intensity_centre_2 <= intensity_centre_1;
    candidate_valid_2 <= candidate_valid;
    candidate_dose_2 <= side_centre_1 ? candidate_key : ~candidate_key;
    for (int neighbour = 0; neighbour < NEIGHBOURS; neighbour++) begin
      step_valid_2[neighbour] <= opposite[neighbour] && !from_dose_1[neighbour];
      if (side_centre_1) begin
        step_2[neighbour] <= intensity_centre_1 - intensity_1[neighbour];
      end else begin
        step_2[neighbour] <= intensity_1[neighbour] - intensity_centre_1;
      end
    end
  end

  // D0 intensities

  logic                        first_3;
  logic                        side_centre_3;
  logic                        edge_3;
  logic [7:0]                  dose_centre_3;
  logic [15:0]                 intensity_centre_3;
  logic                        candidate_valid_3;
  logic [18:0]                 centre_product_low;
  logic [18:0]                 centre_product_high;
  logic [18:0]                 candidate_product_low;
  logic [18:0]                 candidate_product_high;
  logic [1:0]                  step_valid_3;
  logic [1:0][15:0]            step_3;

  always_ff @(posedge clk) begin
    first_3 <= first_2;
    side_centre_3 <= side_centre_2;
    edge_3 <= edge_2;
    dose_centre_3 <= dose_centre_2;
    intensity_centre_3 <= intensity_centre_2;
    candidate_valid_3 <= candidate_valid_2;
    centre_product_low <= 19'(kernel_sum) * 19'(dose_centre_2[3:0]);
    centre_product_high <= 19'(kernel_sum) * 19'(dose_centre_2[7:4]);
    candidate_product_low <= 19'(kernel_sum) * 19'(candidate_dose_2[3:0]);
    candidate_product_high <= 19'(kernel_sum) * 19'(candidate_dose_2[7:4]);
    for (int pair = 0; pair < 2; pair++) begin
      step_valid_3[pair] <= step_valid_2[2 * pair] || step_valid_2[2 * pair + 1];
      if (step_valid_2[2 * pair + 1] && (!step_valid_2[2 * pair] || step_2[2 * pair + 1] > step_2[2 * pair])) begin
        step_3[pair] <= step_2[2 * pair + 1];
      end else begin
        step_3[pair] <= step_2[2 * pair];
      end
    end
  end

  logic                        side_centre_4;
  logic                        edge_4;
  logic [7:0]                  dose_centre_4;
  logic [15:0]                 reference_4;
  logic                        candidate_valid_4;
  logic [15:0]                 candidate_intensity_4;
  logic                        step_valid_4;
  logic [15:0]                 step_4;

  always_ff @(posedge clk) begin
    side_centre_4 <= side_centre_3;
    edge_4 <= edge_3;
    dose_centre_4 <= dose_centre_3;
    candidate_valid_4 <= candidate_valid_3;
    if (first_3) begin
      reference_4 <= scale(23'(centre_product_low), 23'({centre_product_high, 4'b0}));
    end else begin
      reference_4 <= intensity_centre_3;
    end
    candidate_intensity_4 <= scale(23'(candidate_product_low), 23'({candidate_product_high, 4'b0}));
    step_valid_4 <= |step_valid_3;
    if (step_valid_3[1] && (!step_valid_3[0] || step_3[1] > step_3[0])) begin
      step_4 <= step_3[1];
    end else begin
      step_4 <= step_3[0];
    end
  end

  // Slope

  logic                        edge_5;
  logic [7:0]                  dose_centre_5;
  logic                        candidate_valid_5;
  logic [15:0]                 candidate_step_5;
  logic                        step_valid_5;
  logic [15:0]                 step_5;

  always_ff @(posedge clk) begin
    edge_5 <= edge_4;
    dose_centre_5 <= dose_centre_4;
    candidate_valid_5 <= candidate_valid_4;
    step_valid_5 <= step_valid_4;
    step_5 <= step_4;
    if (side_centre_4) begin
      candidate_step_5 <= reference_4 - candidate_intensity_4;
    end else begin
      candidate_step_5 <= candidate_intensity_4 - reference_4;
    end
  end

  logic                        edge_6;
  logic [7:0]                  dose_centre_6;
  logic [15:0]                 slope_6;
  logic signed [16:0]          error_6;

  always_ff @(posedge clk) begin
    edge_6 <= edge_5;
    dose_centre_6 <= dose_centre_5;
    if (step_valid_5 && (!candidate_valid_5 || step_5 > candidate_step_5)) begin
      slope_6 <= step_5;
    end else begin
      slope_6 <= candidate_step_5;
    end
    error_6 <= 17'(threshold) - 17'(intensity);
  end

  // Leading one and mantissa
  logic [3:0] exponent;
  logic [3:0] mantissa;
  logic [7:0] reciprocal;

  always_comb begin
    exponent = 4'd0;
    mantissa = 4'd0;
    for (int position = 1; position < 16; position++) begin
      if (slope_6[position]) begin
        exponent = 4'(position);
        mantissa = 4'({slope_6, 4'b0000} >> position);
      end
    end
  end

  epc_tile_recip recip (
    .index     (mantissa),
    .reciprocal(reciprocal)
  );

  // Dose step

  logic                        edge_7;
  logic [7:0]                  dose_centre_7;
  logic [3:0]                  exponent_7;
  logic [7:0]                  reciprocal_7;
  logic signed [20:0]          gain_error_low;
  logic signed [20:0]          gain_error_high;

  always_ff @(posedge clk) begin
    edge_7 <= edge_6;
    dose_centre_7 <= dose_centre_6;
    exponent_7 <= exponent;
    reciprocal_7 <= reciprocal;
    gain_error_low <= error_6 * signed'({1'b0, gain[3:0]});
    gain_error_high <= error_6 * signed'({1'b0, gain[7:4]});
  end

  logic                        edge_8;
  logic [7:0]                  dose_centre_8;
  logic [3:0]                  exponent_8;
  logic [7:0]                  reciprocal_8;
  logic signed [24:0]          gain_error_8;
  logic signed [24:0]          gain_error_low_wide;
  logic signed [24:0]          gain_error_high_wide;

  assign gain_error_low_wide = 25'(gain_error_low);
  assign gain_error_high_wide = 25'(gain_error_high);

  always_ff @(posedge clk) begin
    edge_8 <= edge_7;
    dose_centre_8 <= dose_centre_7;
    exponent_8 <= exponent_7;
    reciprocal_8 <= reciprocal_7;
    gain_error_8 <= gain_error_low_wide + (gain_error_high_wide <<< 4);
  end

  logic                        edge_9;
  logic [7:0]                  dose_centre_9;
  logic [3:0]                  exponent_9;
  logic signed [28:0]          product_low;
  logic signed [28:0]          product_high;

  always_ff @(posedge clk) begin
    edge_9 <= edge_8;
    dose_centre_9 <= dose_centre_8;
    exponent_9 <= exponent_8;
    product_low <= gain_error_8 * signed'({1'b0, reciprocal_8[3:0]});
    product_high <= gain_error_8 * signed'({1'b0, reciprocal_8[7:4]});
  end

  logic                        edge_10;
  logic [7:0]                  dose_centre_10;
  logic [3:0]                  exponent_10;
  logic signed [32:0]          rounded_10;
  logic signed [32:0]          product_low_wide;
  logic signed [32:0]          product_high_wide;
  logic signed [32:0]          half_step;

  assign product_low_wide = 33'(product_low);
  assign product_high_wide = 33'(product_high);
  assign half_step = 33'sd1 <<< (5'd7 + 5'(exponent_9));

  always_ff @(posedge clk) begin
    edge_10 <= edge_9;
    dose_centre_10 <= dose_centre_9;
    exponent_10 <= exponent_9;
    rounded_10 <= product_low_wide + (product_high_wide <<< 4) + half_step;
  end

  // Shift and clamp the step to what can still move a dose
  logic signed [32:0]          shifted;
  logic                        edge_11;
  logic [7:0]                  dose_centre_11;
  logic signed [8:0]           delta_11;

  assign shifted = rounded_10 >>> (5'd8 + 5'(exponent_10));

  always_ff @(posedge clk) begin
    edge_11 <= edge_10;
    dose_centre_11 <= dose_centre_10;
    if (shifted > 33'sd255) begin
      delta_11 <= 9'sd255;
    end else if (shifted < -33'sd256) begin
      delta_11 <= -9'sd256;
    end else begin
      delta_11 <= shifted[8:0];
    end
  end

  logic signed [9:0] moved;

  assign moved = signed'({2'b00, dose_centre_11}) + 10'(delta_11);

  always_ff @(posedge clk) begin
    if (!edge_11) begin
      dose <= dose_centre_11;
    end else if (moved < 10'sd0) begin
      dose <= 8'd0;
    end else if (moved > 10'sd255) begin
      dose <= 8'd255;
    end else begin
      dose <= moved[7:0];
    end
  end

endmodule
