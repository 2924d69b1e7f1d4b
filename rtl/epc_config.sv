// Pending configuration entry on clk.
// When the synchronized ring request is high, we copy the ring's hold
// register (or the defaults if the ring holds none) into pend_cfg, raise
// pend_valid and acknowledge. pend_valid stays up until the input stream, the
// sequencer and the output stream have all taken the entry, and then the
// acknowledge falls once the request has.
//
// Every copy decision rests on registers of this domain: request_sync and
// ring_live_n come through two-flop synchronizers, so all 109 flops of the
// entry and the handshake see the same decision on an edge. The ring keeps
// its hold register still while a copy can happen (see epc_ring).
//
// A clk reset owes a fetch, which is asked for (hold_fetch) only once the
// reset has ended, so the ring is not busy during the reset. An acknowledged
// update whose entry the reset drops keeps hold_ack high through the reset,
// and the first edge after it copies the hold register again, so busy stays
// high until that update is active.
module epc_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_live_n,
  input  logic         hold_request,
  input  logic [105:0] hold_cfg,
  input  logic         hold_loaded,
  output logic         hold_ack,
  output logic         hold_fetch,
  output logic [105:0] pend_cfg,
  output logic         pend_valid,
  input  logic         pend_done
);

  // Defaults: H, W, G, T, w22, w12, w11, w02, w01, w00
  localparam logic [105:0] DEFAULT_CFG = {
    16'd8, 6'd48, 8'd32, 16'd32640,
    10'd4, 10'd16, 10'd64, 10'd24, 10'd96, 10'd144
  };

  logic request_sync;
  logic cancelled;
  logic fetch_due;
  logic copy_hold;
  logic refetch;
  logic copy_default;

  epc_sync u_request_sync (
    .clk      (clk),
    .data_in  (hold_request),
    .data_out (request_sync)
  );

  // A ring reset clears the request, and the synchronizer may still show it
  // after ring_live_n has fallen. We keep this flag until the request is
  // seen low, so a request that the reset cancelled is never copied. It has
  // no clk reset because it follows the ring's reset alone.
  always_ff @(posedge clk) begin
    cancelled <= ~ring_live_n | (cancelled & request_sync);
  end

  // Copy decisions. fetch_due is high on the first edge after a clk reset.
  // A fetch while the ring is in reset takes the defaults at once, since the
  // ring clears its hold register.
  assign copy_hold    = request_sync & ring_live_n & ~cancelled & ~hold_ack & ~pend_valid;
  assign refetch      = fetch_due & hold_ack & ring_live_n;
  assign copy_default = (hold_fetch | fetch_due) & ~ring_live_n & ~hold_ack & ~pend_valid;

  // Handshake. In reset hold_ack keeps its value unless the ring is in reset
  // too, as at power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_due  <= 1'b1;
      hold_fetch <= 1'b0;
      hold_ack   <= hold_ack & ring_live_n;
      pend_valid <= 1'b0;
    end else begin
      fetch_due <= 1'b0;

      if (copy_hold || copy_default || refetch) begin
        hold_fetch <= 1'b0;
      end else if (fetch_due) begin
        hold_fetch <= 1'b1;
      end

      if (copy_hold) begin
        hold_ack <= 1'b1;
      end else if (!request_sync && !pend_valid && !refetch) begin
        hold_ack <= 1'b0;
      end

      if (copy_hold || copy_default || refetch) begin
        pend_valid <= 1'b1;
      end else if (pend_done) begin
        pend_valid <= 1'b0;
      end
    end
  end

  // Pending entry
  always_ff @(posedge clk) begin
    if ((copy_hold || refetch) && hold_loaded) begin
      pend_cfg <= hold_cfg;
    end else if (copy_hold || refetch || copy_default) begin
      pend_cfg <= DEFAULT_CFG;
    end
  end

endmodule
