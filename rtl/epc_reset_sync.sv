// Reset synchronizer with asynchronous assertion
module epc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage_qn;

  // In this cell RESETN drives QN high and SETN drives it low. We preset the
  // first stage and clear the second, so the output falls with the input and
  // rises on the second edge after release with no gate between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (stage_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (stage_qn),
    .RESETN (1'b1),
    .SETN   (rst_async_n),
    .QN     (rst_sync_n)
  );

endmodule
