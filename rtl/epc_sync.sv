// Two-stage synchronizer for one bit
module epc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_qn;

  // Both stages invert, so the bit arrives true
  DFFHQNx1_ASAP7_75t_R u_stage0 (
    .CLK (clk),
    .D   (data_in),
    .QN  (stage_qn)
  );

  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (stage_qn),
    .QN  (data_out)
  );

endmodule
