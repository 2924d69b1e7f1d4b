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
//
// The ring has a spread of its own wherever its flops read rst_n, which falls asynchronously
// through the set of the reset synchronizer. We model it the same way with a second epc_ring
// (late_ring), fed from u_ring's own input nets, that sees every change of rst_n between two
// ring_clk edges one edge later. A change on an edge comes from the synchronizer's flop and
// reaches late_ring at once. A third epc_config (mixed) takes the request and half of the hold
// register from late_ring and the rest from u_ring: bits 105:53 from late_ring on even points
// of a sweep and bits 52:0 on odd ones. The ring reset's path to the clk side is bounded
// only to 10 ns and the request's to one clk period, so mixed sees ring_live_n one clk edge after
// u_config does. Through every point of every sweep its entry must be the old or the new
// configuration, and the ring sweep must see both in the end.
module leveret_epc_spread_probes (
  input logic clk,
  input logic ring_clk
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

  // Spread in the ring
  logic         late_ring_rst_n;
  logic         late_ring_out;
  logic         late_ring_request;
  logic [105:0] late_ring_hold_cfg;
  logic         late_ring_hold_loaded;

  always @(posedge ring_clk) begin
    #0.001;
    late_ring_rst_n = leveret_epc_tb.dut.u_ring.rst_n;
  end

  epc_ring late_ring (
    .ring_clk      (ring_clk),
    .rst_n         (late_ring_rst_n),
    .ring_shift    (leveret_epc_tb.dut.u_ring.ring_shift),
    .ring_update   (leveret_epc_tb.dut.u_ring.ring_update),
    .ring_in       (leveret_epc_tb.dut.u_ring.ring_in),
    .ring_out      (late_ring_out),
    .hold_request  (late_ring_request),
    .hold_ack      (leveret_epc_tb.dut.u_ring.hold_ack),
    .hold_fetch    (leveret_epc_tb.dut.u_ring.hold_fetch),
    .clk_ring_live (leveret_epc_tb.dut.u_ring.clk_ring_live),
    .hold_cfg      (late_ring_hold_cfg),
    .hold_loaded   (late_ring_hold_loaded)
  );

  // Mixed view on the clk side
  localparam logic [105:0] HIGH_BITS = {{53{1'b1}}, {53{1'b0}}};
  logic [105:0] late_bits;
  logic [105:0] mixed_hold_cfg;
  logic         mixed_live_n;
  logic         mixed_hold_ack;
  logic         mixed_hold_fetch;
  logic [105:0] mixed_pend_cfg;
  logic         mixed_pend_valid;

  assign late_bits = leveret_epc_tb.spread_point % 2 == 0 ? HIGH_BITS : ~HIGH_BITS;
  assign mixed_hold_cfg = (late_ring_hold_cfg & late_bits) | (leveret_epc_tb.dut.u_ring.hold_cfg & ~late_bits);

  always @(posedge clk) mixed_live_n <= leveret_epc_tb.dut.u_config.ring_live_n;

  epc_config mixed (
    .clk          (clk),
    .rst_n        (leveret_epc_tb.dut.u_config.rst_n),
    .ring_live_n  (mixed_live_n),
    .hold_request (late_ring_request),
    .hold_cfg     (mixed_hold_cfg),
    .hold_loaded  (leveret_epc_tb.dut.u_ring.hold_loaded),
    .hold_ack     (mixed_hold_ack),
    .hold_fetch   (mixed_hold_fetch),
    .pend_cfg     (mixed_pend_cfg),
    .pend_valid   (mixed_pend_valid),
    .pend_done    (leveret_epc_tb.dut.u_config.pend_done)
  );

  // Counts by sweep: points that kept the old entry, took the new one, or ended with another
  int outcome [4][3];
  int mixed_points = 0;
  int mixed_point = -1;
  int mixed_sweep = -1;
  string sweep_names [4] = '{"update", "fetch", "refetch", "ring"};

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

  // The mixed view's entry through each point of every sweep, and the outcomes of the ring sweep
  int view_outcome [3] = '{0, 0, 0};
  int view_mixed_points = 0;
  int view_mixed_point = -1;
  int view_mixed_sweep = -1;
  int ring_points = 0;
  real ring_first_offset = 0.0;
  real ring_last_offset = 0.0;
  real ring_largest_step = 0.0;

  always @(negedge clk) begin
    int sweep;
    int point;
    sweep = leveret_epc_tb.spread_sweep;
    point = leveret_epc_tb.spread_point;
    if (point >= 0 && !(point == view_mixed_point && sweep == view_mixed_sweep) &&
        mixed_pend_cfg !== leveret_epc_tb.spread_old && mixed_pend_cfg !== leveret_epc_tb.spread_new) begin
      view_mixed_points++;
      view_mixed_point = point;
      view_mixed_sweep = sweep;
      $display("spread: %s point %0d at %0.2f ns: pend_valid %b, pend_cfg %h (%s) in the mixed view, hold register %h on u_ring and %h on the late ring",
               sweep_names[sweep], point, leveret_epc_tb.spread_offset, mixed_pend_valid, mixed_pend_cfg, fields(mixed_pend_cfg),
               leveret_epc_tb.dut.u_ring.hold_cfg, late_ring_hold_cfg);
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
    if (open_point >= 0 && open_sweep == 3) begin
      if (mixed_pend_cfg === leveret_epc_tb.spread_old) view_outcome[0]++;
      else if (mixed_pend_cfg === leveret_epc_tb.spread_new) view_outcome[1]++;
      else view_outcome[2]++;
      if (ring_points == 0) ring_first_offset = leveret_epc_tb.spread_offset;
      else if (leveret_epc_tb.spread_offset - ring_last_offset > ring_largest_step)
        ring_largest_step = leveret_epc_tb.spread_offset - ring_last_offset;
      ring_last_offset = leveret_epc_tb.spread_offset;
      ring_points++;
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

    // Ring sweep. The points rise in steps of at most 0.1 ns and must reach both outcomes on
    // u_config and in the mixed view.
    $display("ring reset spread: ring sweep %0d points from %0.2f to %0.2f ns of the update edge, largest step %0.3f ns (u_config: %0d kept the old entry, %0d took the update, %0d neither; mixed view: %0d kept the old entry, %0d took the update, %0d neither), %0d points of all sweeps with a mixed entry in the mixed view",
             ring_points, ring_first_offset, ring_last_offset, ring_largest_step,
             outcome[3][0], outcome[3][1], outcome[3][2], view_outcome[0], view_outcome[1], view_outcome[2], view_mixed_points);
    if (view_mixed_points != 0)
      spread_fail($sformatf("%0d sweep points gave the mixed view of a spread in the ring an entry mixed from two configurations",
                            view_mixed_points));
    if (outcome[3][0] == 0 || outcome[3][1] == 0 || outcome[3][2] != 0 ||
        view_outcome[0] == 0 || view_outcome[1] == 0 || view_outcome[2] != 0)
      spread_fail("the ring sweep did not give both outcomes on u_config and in the mixed view");
    if (ring_points < 2 || ring_largest_step > 0.1001 || ring_first_offset >= 0.0 || ring_last_offset <= 0.0)
      spread_fail("the ring sweep did not cross the update edge in steps of at most 0.1 ns");
  end

endmodule

bind leveret_epc_tb leveret_epc_spread_probes spread (
  .clk(clk),
  .ring_clk(ring_clk)
);
