// Window read matcher: one round of bank offers and tile accepts.
// Every open bank offers itself to one requesting tile, and in the next cycle
// every tile accepts one of its offers for a bank in which it still has a
// word. Both sides pick round-robin and move their pointer only when an
// offer is accepted, so the banks drift onto different tiles under load.
// Tiles that load a window of the oldest band go first, since that band's
// input rows are released only when all its windows are read.
module epc_sequencer_match (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0][7:0] request,
  input  logic [7:0]       bank_open,
  input  logic [11:0]      oldest,
  input  logic [11:0][7:0] holding,
  output logic [11:0][7:0] offer,
  output logic [11:0][7:0] grant
);

  logic [7:0][11:0] bank_request;
  logic [7:0][11:0] bank_first;
  logic [7:0][11:0] bank_offer;
  logic [7:0][11:0] offer_q;
  logic [7:0][11:0] bank_above;
  logic [11:0][7:0] tile_offer;
  logic [11:0][7:0] tile_above;
  logic [11:0][7:0] grant_q;
  logic [7:0][11:0] bank_accepted;
  logic [7:0]       bank_taken;

  // Each position ORs all lower bits on its own, so the mapper builds a
  // tree per position instead of one ripple chain.
  function automatic logic [11:0] before12(input logic [11:0] bits);
    logic [11:0] seen;
    for (int i = 0; i < 12; i++) begin
      seen[i] = |(bits & ((12'd1 << i) - 12'd1));
    end
    return seen;
  endfunction

  function automatic logic [7:0] before8(input logic [7:0] bits);
    logic [7:0] seen;
    for (int i = 0; i < 8; i++) begin
      seen[i] = |(bits & ((8'd1 << i) - 8'd1));
    end
    return seen;
  endfunction

  function automatic logic [11:0] round_robin12(input logic [11:0] bits, input logic [11:0] above);
    logic [11:0] upper;
    upper = bits & above;
    if (|upper) begin
      return upper & ~before12(upper);
    end
    return bits & ~before12(bits);
  endfunction

  function automatic logic [7:0] round_robin8(input logic [7:0] bits, input logic [7:0] above);
    logic [7:0] upper;
    upper = bits & above;
    if (|upper) begin
      return upper & ~before8(upper);
    end
    return bits & ~before8(bits);
  endfunction

  // Bank offers. bank_open comes late from the write-back plan, and a closed
  // bank has no request to pick from, so we pick on all requests and gate the
  // offer with bank_open last.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [11:0] pick_first;
    logic [11:0] pick_any;
    for (genvar t = 0; t < 12; t++) begin : g_tile
      assign bank_request[b][t] = request[t][b];
    end
    assign bank_first[b] = bank_request[b] & oldest;
    assign pick_first    = round_robin12(bank_first[b], bank_above[b]);
    assign pick_any      = round_robin12(bank_request[b], bank_above[b]);
    assign bank_offer[b] = {12{bank_open[b]}} & (|bank_first[b] ? pick_first : pick_any);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q <= '0;
    end else begin
      offer_q <= bank_offer;
    end
  end

  // Tile accepts. An offer made on a request of two cycles ago is taken only
  // if the tile still holds a word in that bank.
  for (genvar t = 0; t < 12; t++) begin : g_tile
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign offer[t][b]      = offer_q[b][t];
      assign tile_offer[t][b] = offer_q[b][t] & holding[t][b];
    end
    assign grant[t] = round_robin8(tile_offer[t], tile_above[t]);
  end

  // Pointers, kept as the set of positions after the last accepted one.
  // They move a cycle after the accept, from a copy of the grants, because
  // the grant ends a long path from the window's pending words. The next
  // round then still sees the old pointers, which only shifts the rotation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_accepted
    for (genvar t = 0; t < 12; t++) begin : g_tile
      assign bank_accepted[b][t] = grant_q[t][b];
    end
    assign bank_taken[b] = |bank_accepted[b];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_above <= '1;
      tile_above <= '1;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (bank_taken[b]) begin
          bank_above[b] <= before12(bank_accepted[b]);
        end
      end
      for (int t = 0; t < 12; t++) begin
        if (|grant_q[t]) begin
          tile_above[t] <= before8(grant_q[t]);
        end
      end
    end
  end

endmodule
