// Reciprocal of the slope mantissa, 8192 / (33 + 2 * index) rounded half up
module epc_tile_recip (
  input  logic [3:0] index,
  output logic [7:0] reciprocal
);

  always_comb begin
    case (index)
      4'd0: reciprocal = 8'd248;
      4'd1: reciprocal = 8'd234;
      4'd2: reciprocal = 8'd221;
      4'd3: reciprocal = 8'd210;
      4'd4: reciprocal = 8'd200;
      4'd5: reciprocal = 8'd191;
      4'd6: reciprocal = 8'd182;
      4'd7: reciprocal = 8'd174;
      4'd8: reciprocal = 8'd167;
      4'd9: reciprocal = 8'd161;
      4'd10: reciprocal = 8'd155;
      4'd11: reciprocal = 8'd149;
      4'd12: reciprocal = 8'd144;
      4'd13: reciprocal = 8'd139;
      4'd14: reciprocal = 8'd134;
      default: reciprocal = 8'd130;
    endcase
  end

endmodule
