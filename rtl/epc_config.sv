// Pending configuration entry on clk.
// When the synchronized ring request is high, we copy the ring's hold
// register (or the defaults if the ring holds none) into pend_cfg, raise
// pend_valid and acknowledge. pend_valid stays up until the input stream, the
// sequencer and the output stream have all taken the entry, and then the
// acknowledge falls once the request has. A clk reset raises hold_fetch,
// which makes the ring request again.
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
  logic copy_hold;
  logic copy_default;

  epc_sync u_request_sync (
    .clk      (clk),
    .data_in  (hold_request),
    .data_out (request_sync)
  );

  // A ring reset clears the request a ring_clk edge after ring_live_n falls,
  // and the synchronizer shows it for two clk edges more. We keep this flag
  // until the request is seen low, so a stale request never copies a hold
  // register that is being cleared. It has no clk reset because it follows
  // the ring's reset alone.
  always_ff @(posedge clk) begin
    cancelled <= ~ring_live_n | (cancelled & request_sync);
  end

  // Copy decisions. A fetch while the ring is in reset takes the defaults at
  // once, since the reset clears the hold register anyway.
  assign copy_hold    = request_sync & ring_live_n & ~cancelled & ~hold_ack & ~pend_valid;
  assign copy_default = hold_fetch & ~ring_live_n & ~hold_ack & ~pend_valid;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_fetch <= 1'b1;
      hold_ack   <= 1'b0;
      pend_valid <= 1'b0;
    end else begin
      if (copy_hold || copy_default) begin
        hold_fetch <= 1'b0;
      end

      if (copy_hold) begin
        hold_ack <= 1'b1;
      end else if (!request_sync && !pend_valid) begin
        hold_ack <= 1'b0;
      end

      if (copy_hold || copy_default) begin
        pend_valid <= 1'b1;
      end else if (pend_done) begin
        pend_valid <= 1'b0;
      end
    end
  end

  // Pending entry
  always_ff @(posedge clk) begin
    if (copy_hold && hold_loaded) begin
      pend_cfg <= hold_cfg;
    end else if (copy_hold || copy_default) begin
      pend_cfg <= DEFAULT_CFG;
    end
  end

endmodule
