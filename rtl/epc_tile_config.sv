// Shadow and working configuration of the tile.
// The shadow is shifted in one bit per cycle. After every change we derive the
// kernel sum and the dose threshold from it in a dozen cycles, well before the
// window that applies them can have arrived. A block started with win_apply
// copies all of it into the working register, which the lanes read.
module epc_tile_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_load,
  input  logic        cfg_data,
  input  logic        apply,
  output logic [9:0]  weight_00,
  output logic [9:0]  weight_01,
  output logic [9:0]  weight_02,
  output logic [9:0]  weight_11,
  output logic [9:0]  weight_12,
  output logic [9:0]  weight_22,
  output logic [15:0] threshold,
  output logic [7:0]  gain,
  output logic [14:0] kernel_sum,
  output logic [8:0]  dose_threshold
);

  localparam logic [3:0] SETTLED = 4'd12;

  logic [83:0] shadow;

  always_ff @(posedge clk) begin
    if (cfg_load) begin
      shadow <= {cfg_data, shadow[83:1]};
    end
  end

  logic [9:0]  shadow_weight_00;
  logic [9:0]  shadow_weight_01;
  logic [9:0]  shadow_weight_02;
  logic [9:0]  shadow_weight_11;
  logic [9:0]  shadow_weight_12;
  logic [9:0]  shadow_weight_22;
  logic [15:0] shadow_threshold;
  logic [7:0]  shadow_gain;

  assign shadow_weight_00 = shadow[9:0];
  assign shadow_weight_01 = shadow[19:10];
  assign shadow_weight_02 = shadow[29:20];
  assign shadow_weight_11 = shadow[39:30];
  assign shadow_weight_12 = shadow[49:40];
  assign shadow_weight_22 = shadow[59:50];
  assign shadow_threshold = shadow[75:60];
  assign shadow_gain = shadow[83:76];

  // Kernel sum
  logic [10:0] pair_sum_0;
  logic [10:0] pair_sum_1;
  logic [14:0] shadow_kernel_sum;

  always_ff @(posedge clk) begin
    pair_sum_0 <= 11'(shadow_weight_01) + 11'(shadow_weight_02);
    pair_sum_1 <= 11'(shadow_weight_11) + 11'(shadow_weight_22);
    shadow_kernel_sum <= 15'(shadow_weight_00) + 15'({12'(pair_sum_0) + 12'(pair_sum_1), 2'b00}) + 15'({shadow_weight_12, 3'b000});
  end

  // Dose threshold search
  // A dose d lies on the high side of T exactly when K * d >= 4T - 2, because
  // the scaling is monotonic. We find the largest dose whose product stays at or
  // below 4T - 3 one bit per cycle, and the threshold is the next dose (256 when
  // no dose reaches T).
  logic [3:0]  step;
  logic [7:0]  below;
  logic [17:0] remainder;
  logic [21:0] step_product;
  logic        fits;
  logic [17:0] reduced;
  logic [8:0]  shadow_dose_threshold;

  assign fits = step_product <= 22'(remainder);
  assign reduced = remainder - step_product[17:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (cfg_load) begin
      step <= 4'd0;
    end else if (step != SETTLED) begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step == 4'd2) begin
      remainder <= {shadow_threshold, 2'b00} - 18'd3;
      step_product <= {shadow_kernel_sum, 7'b0};
      below <= 8'd0;
    end else if (step > 4'd2 && step < 4'd11) begin
      if (fits) begin
        remainder <= reduced;
      end
      below <= {below[6:0], fits};
      step_product <= step_product >> 1;
    end

    if (step == 4'd11) begin
      if (shadow_threshold == 16'd0) begin
        shadow_dose_threshold <= 9'd0;
      end else begin
        shadow_dose_threshold <= 9'(below) + 9'd1;
      end
    end
  end

  // Working configuration
  always_ff @(posedge clk) begin
    if (apply) begin
      weight_00 <= shadow_weight_00;
      weight_01 <= shadow_weight_01;
      weight_02 <= shadow_weight_02;
      weight_11 <= shadow_weight_11;
      weight_12 <= shadow_weight_12;
      weight_22 <= shadow_weight_22;
      threshold <= shadow_threshold;
      gain <= shadow_gain;
      kernel_sum <= shadow_kernel_sum;
      dose_threshold <= shadow_dose_threshold;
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
    if (reset_seen && rst_n && apply) begin
      assert (step == SETTLED);
    end
  end

endmodule
