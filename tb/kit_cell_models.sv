// Behavioural models of the ASAP7 cells that rtl/ instantiates, for the probe runs in Verilator
//
// The kit's own Verilog builds these cells from sequential UDPs behind specify-block delayed
// clocks. Verilator evaluates those in the same step as the clock, so the second stage of
// epc_reset_sync takes the first stage's new value and the release comes one edge early. The
// top testbench then fails its ring status checks. These models keep the kit's function with
// plain procedural flops. The four-state runs and the scan shift run use the kit's files in Icarus.
`timescale 1ns/1ps

// RESETN drives QN high, SETN drives it low, and SETN wins when both are low
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else state <= D;
  end

  // The levels also act before the first event, as with a reset held from time 0
  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : !state;

endmodule

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  logic state;

  always @(posedge CLK) state <= D;

  assign QN = !state;

endmodule

// Latch open while CLK is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
