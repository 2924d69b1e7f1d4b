// Spread probe of the clk side's configuration entry, bound into the bench by scripts/probes.sh
`timescale 1ns/1ps

// In silicon an input that changes between two clk edges reaches the D pins of the 109 flops
// of u_config's entry and handshake at different times, so near an edge some flops take the
// new value and the rest the old. A zero-delay simulation gives every flop the new value. We
// model the other extreme with a second epc_config (late), fed from u_config's own input nets,
// that sees every such change one clk edge later. An input that changes on a clk edge comes
// from a flop, which reaches all its loads together, so the late copy takes it at once.
//
// hold_request also goes to the late copy at once. The specification has it enter the clk
// side through a two-flop synchronizer, so a single flop takes it, and delaying it in one copy
// would only move that copy's whole handshake by an edge, which is not a spread.
//
// While the bench has a ring reset sweep point open, on every edge where either copy's
// pend_valid is high, each bit of the entry can come from either copy. Both copies must then
// hold the same entry, and it must be one of the two whole configurations of the point.
module leveret_epc_spread_probes (
  input logic clk
);

  // Inputs of the late copy, as they stood just after the last rising edge
  logic         late_rst_n;
  logic         late_ring_live_n;
  logic [105:0] late_hold_cfg;
  logic         late_hold_loaded;
  logic         late_pend_done;

  always @(posedge clk) begin
    #0.001;
    late_rst_n = leveret_epc_tb.dut.u_config.rst_n;
    late_ring_live_n = leveret_epc_tb.dut.u_config.ring_live_n;
    late_hold_cfg = leveret_epc_tb.dut.u_config.hold_cfg;
    late_hold_loaded = leveret_epc_tb.dut.u_config.hold_loaded;
    late_pend_done = leveret_epc_tb.dut.u_config.pend_done;
  end

  logic         late_hold_ack;
  logic         late_hold_fetch;
  logic [105:0] late_pend_cfg;
  logic         late_pend_valid;

  epc_config late (
    .clk          (clk),
    .rst_n        (late_rst_n),
    .ring_live_n  (late_ring_live_n),
    .hold_request (leveret_epc_tb.dut.u_config.hold_request),
    .hold_cfg     (late_hold_cfg),
    .hold_loaded  (late_hold_loaded),
    .hold_ack     (late_hold_ack),
    .hold_fetch   (late_hold_fetch),
    .pend_cfg     (late_pend_cfg),
    .pend_valid   (late_pend_valid),
    .pend_done    (late_pend_done)
  );

  logic [105:0] early_pend_cfg;
  logic         early_pend_valid;
  assign early_pend_cfg = leveret_epc_tb.dut.u_config.pend_cfg;
  assign early_pend_valid = leveret_epc_tb.dut.u_config.pend_valid;

  // Counts by sweep: points that kept the old entry, took the new one, or ended with another
  int outcome [3][3];
  int mixed_points = 0;
  int mixed_point = -1;
  int mixed_sweep = -1;
  string sweep_names [3] = '{"update", "fetch", "refetch"};

  initial foreach (outcome[s, o]) outcome[s][o] = 0;

  function automatic string fields(input logic [105:0] entry);
    return $sformatf("W %0d H %0d G %0d T %0d w00 %0d", entry[89:84], entry[105:90], entry[83:76], entry[75:60], entry[9:0]);
  endfunction

  task automatic spread_fail(input string message);
    $error("%s", message);
    leveret_epc_tb.fail(message);
  endtask

  // Sampled on the falling edge, when the registers of the last rising edge have settled
  always @(negedge clk) begin
    int sweep;
    int point;
    logic [105:0] old_entry;
    logic [105:0] new_entry;
    sweep = leveret_epc_tb.spread_sweep;
    point = leveret_epc_tb.spread_point;
    old_entry = leveret_epc_tb.spread_old;
    new_entry = leveret_epc_tb.spread_new;
    if (point >= 0 && (early_pend_valid || late_pend_valid) && !(point == mixed_point && sweep == mixed_sweep)) begin
      if (early_pend_cfg !== late_pend_cfg ||
          (early_pend_cfg !== old_entry && early_pend_cfg !== new_entry)) begin
        mixed_points++;
        mixed_point = point;
        mixed_sweep = sweep;
        $display("spread: %s point %0d at %0.2f ns: pend_valid %b, pend_cfg %s on u_config, pend_valid %b, pend_cfg %s on the late copy",
                 sweep_names[sweep], point, leveret_epc_tb.spread_offset, early_pend_valid, fields(early_pend_cfg),
                 late_pend_valid, fields(late_pend_cfg));
      end
    end
  end

  // Outcome of each point as it closes
  int open_point = -1;
  int open_sweep = 0;
  always @(leveret_epc_tb.spread_point) begin
    if (open_point >= 0) begin
      if (early_pend_cfg === leveret_epc_tb.spread_old) outcome[open_sweep][0]++;
      else if (early_pend_cfg === leveret_epc_tb.spread_new) outcome[open_sweep][1]++;
      else outcome[open_sweep][2]++;
    end
    open_point = leveret_epc_tb.spread_point;
    open_sweep = leveret_epc_tb.spread_sweep;
  end

  // Refetch sweep: the clk side leaves its reset before or after the ring clears its hold
  // register. That clear is the edge that the fetch after the reset could race, so the sweep
  // must release at least REFETCH_SIDE_POINTS times on each side of it, whatever the outcome.
  localparam int REFETCH_SIDE_POINTS = 5;
  int release_before_clear = 0;
  int release_after_clear = 0;
  int cleared_point = -1;

  // We note the point of the clear rather than reset a flag on each new point. Verilator
  // treats an always @(spread_point) block that reads nothing as combinational and runs it
  // once, so such a flag stayed set from the first point on.
  always @(negedge leveret_epc_tb.dut.u_config.hold_loaded)
    if (leveret_epc_tb.spread_sweep == 2 && leveret_epc_tb.spread_point >= 0) cleared_point = leveret_epc_tb.spread_point;

  always @(posedge leveret_epc_tb.dut.u_config.rst_n)
    if (leveret_epc_tb.spread_sweep == 2 && leveret_epc_tb.spread_point >= 0) begin
      if (cleared_point == leveret_epc_tb.spread_point) release_after_clear++;
      else release_before_clear++;
    end

  // Summary once the sweeps are done. The update and fetch sweeps must each have seen both
  // outcomes, or they did not cross the edge on which the clk side copies.
  always @(posedge leveret_epc_tb.spread_done) begin
    // The last point closes in the same step
    #0.001;
    $display("ring reset spread: update sweep %0d points (%0d kept the old entry, %0d took the update, %0d neither), fetch sweep %0d points (%0d took the hold register, %0d the defaults, %0d neither), refetch sweep %0d points (%0d took the acknowledged update, %0d the defaults, %0d neither), %0d points with a mixed entry",
             outcome[0][0] + outcome[0][1] + outcome[0][2], outcome[0][0], outcome[0][1], outcome[0][2],
             outcome[1][0] + outcome[1][1] + outcome[1][2], outcome[1][0], outcome[1][1], outcome[1][2],
             outcome[2][0] + outcome[2][1] + outcome[2][2], outcome[2][0], outcome[2][1], outcome[2][2], mixed_points);
    if (mixed_points != 0)
      spread_fail($sformatf("%0d ring reset points gave the clk side an entry mixed from two configurations", mixed_points));
    for (int s = 0; s < 2; s++)
      if (outcome[s][0] == 0 || outcome[s][1] == 0 || outcome[s][2] != 0)
        spread_fail($sformatf("the %s sweep did not cross the edge on which the clk side copies", sweep_names[s]));
    $display("ring reset spread: refetch sweep released the clk side %0d times before the ring cleared its hold register and %0d times after",
             release_before_clear, release_after_clear);
    if (outcome[2][2] != 0)
      spread_fail("the refetch sweep ended a point with neither configuration");
    if (release_before_clear < REFETCH_SIDE_POINTS || release_after_clear < REFETCH_SIDE_POINTS)
      spread_fail($sformatf("the refetch sweep released the clk side fewer than %0d times on a side of the ring's clear",
                            REFETCH_SIDE_POINTS));
  end

endmodule

bind leveret_epc_tb leveret_epc_spread_probes spread (
  .clk(clk)
);
