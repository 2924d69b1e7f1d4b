// Configuration ring on ring_clk.
// The host shifts 110 bits through ring_sr and pulses ring_update, which
// checks W and H and copies bits 109:4 into the hold register. An accepted
// update, or a fetch from the clk side after its own reset, raises a
// four-phase request that stays up until the clk side acknowledges, and the
// ring shows busy until that acknowledge has fallen again.
//
// A ring reset cancels a request that is up, but it clears the hold register
// only once the clk side is seen to have taken the reset (live_sync low).
// From that point the clk side copies the hold register only on a new
// request, which comes after the clear, so no copy ever sees it change. A
// request made before the clk side is seen out of the reset again waits
// (request_due), so it never meets a clk side that still cancels.
//
// rst_n falls asynchronously, through the set of the reset synchronizer.
// Every flop of the ring reads it through one register (reset_q), so the
// reset begins for all of them on the same ring_clk edge and each decision
// of the ring, above all to take an update into the hold register and
// request it, rests on registers alone. The clk side takes rst_n as it
// comes, through u_ring_reset_clk_sync at the top.
module epc_ring (
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_in,
  output logic         ring_out,
  output logic         hold_request,
  input  logic         hold_ack,
  input  logic         hold_fetch,
  input  logic         clk_ring_live,
  output logic [105:0] hold_cfg,
  output logic         hold_loaded
);

  logic [109:0] ring_sr;
  logic         reset_q;
  logic         refused;
  logic         ignored;
  logic         ack_sync;
  logic         fetch_sync;
  logic         live_sync;
  logic         clear_due;
  logic         request_due;
  logic         busy;
  logic         update;
  logic         in_range;
  logic [5:0]   width;
  logic [15:0]  height;

  // Handshake from the clk side
  epc_sync u_ack_sync (
    .clk      (ring_clk),
    .data_in  (hold_ack),
    .data_out (ack_sync)
  );

  epc_sync u_fetch_sync (
    .clk      (ring_clk),
    .data_in  (hold_fetch),
    .data_out (fetch_sync)
  );

  // The clk side's view of this ring's reset, echoed back: low once the clk
  // side has seen the ring in reset, high once it has seen it out again
  epc_sync u_live_sync (
    .clk      (ring_clk),
    .data_in  (clk_ring_live),
    .data_out (live_sync)
  );

  // Update checks
  assign busy     = hold_request | ack_sync | clear_due | request_due;
  assign update   = ring_update & ~ring_shift;
  assign width    = ring_sr[93:88];
  assign height   = ring_sr[109:94];
  assign in_range = (width >= 6'd8) & (width <= 6'd48) & (height != 16'd0);

  // The ring's reset. It takes the fall of rst_n on the first ring_clk edge
  // that sees it and, since the synchronizer rises on the second edge after
  // ring_rst_n does, its rise on the third. The ring is in reset on the edges
  // between: from the second edge after ring_rst_n falls (the first edge
  // still runs) to the third after it rises, and from the second to the
  // third after a pulse that spans no edge. A fall that comes too close to an
  // edge for this flop is taken one edge later; the flop then has a whole
  // ring_clk period to settle before any other reads it.
  always_ff @(posedge ring_clk) begin
    reset_q <= rst_n;
  end

  // Shift register and status capture. ring_shift and ring_update are
  // ignored while the ring is in reset. loaded reads 0 from the reset on,
  // also while the clear waits.
  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      ring_sr <= '0;
    end else if (ring_shift) begin
      ring_sr <= {ring_in, ring_sr[109:1]};
    end else begin
      ring_sr[3:0] <= {hold_loaded & ~clear_due, ignored, refused, busy};
    end
  end

  assign ring_out = ring_sr[0];

  // Sticky status. A busy ring drops the update before looking at W and H,
  // so an update can be ignored or refused but not both.
  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      refused <= 1'b0;
      ignored <= 1'b0;
    end else if (update) begin
      if (busy) begin
        ignored <= 1'b1;
      end else if (!in_range) begin
        refused <= 1'b1;
      end else begin
        refused <= 1'b0;
        ignored <= 1'b0;
      end
    end
  end

  // A reset makes the clear due, and the clear waits for the echo. A reset
  // long enough for the echo clears within the reset and leaves nothing due.
  always_ff @(posedge ring_clk) begin
    clear_due <= (~reset_q | clear_due) & live_sync;
  end

  // Hold register. It changes only while the ring is not busy, so never
  // while the clk side may copy it, and all of its flops, hold_loaded and
  // the request decide on the same registers on each edge.
  always_ff @(posedge ring_clk) begin
    if ((!reset_q || clear_due) && !live_sync) begin
      hold_cfg    <= '0;
      hold_loaded <= 1'b0;
    end else if (reset_q && update && !busy && in_range) begin
      hold_cfg    <= ring_sr[109:4];
      hold_loaded <= 1'b1;
    end
  end

  // Four-phase request
  always_ff @(posedge ring_clk) begin
    if (!reset_q) begin
      hold_request <= 1'b0;
      request_due  <= 1'b0;
    end else if (!busy && ((update && in_range) || fetch_sync)) begin
      hold_request <= live_sync;
      request_due  <= ~live_sync;
    end else if (request_due && live_sync) begin
      hold_request <= 1'b1;
      request_due  <= 1'b0;
    end else if (ack_sync) begin
      hold_request <= 1'b0;
    end
  end

endmodule
