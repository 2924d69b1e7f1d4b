// Window reads of one tile.
// We hold the words of the tile's window that are still to be read, grouped
// by bank, ask the matcher for one bank a cycle and pass each granted word
// down a fixed pipeline that meets the bank read register three cycles after
// the bank grant. Words outside the frame are walked in index order and sent
// as zeros as the walk reaches them. A tile with no word of its own in a
// bank grant cycle also takes a word that another tile of the same band
// reads in that cycle.
module epc_sequencer_window (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [4:0]           start_slot,
  input  logic [5:0]           start_column,
  input  logic [2:0]           start_base,
  input  logic [47:0]          start_pending,
  input  logic [1:0]           start_tag,
  input  logic                 start_apply,
  input  logic                 start_top,
  input  logic                 start_bottom,
  input  logic                 start_left,
  input  logic                 start_right,
  output logic                 finished,
  output logic [1:0]           tag,
  output logic [7:0]           request,
  output logic [7:0]           holding,
  input  logic [7:0]           offer,
  input  logic [7:0]           grant,
  output logic [7:0]           read_bank,
  output logic [4:0]           read_slot,
  output logic [5:0]           read_column,
  output logic [3:0]           read_row,
  input  logic [7:0]           share_ahead_valid,
  input  logic [7:0][1:0]      share_ahead_tag,
  input  logic [7:0][5:0]      share_ahead_column,
  input  logic [7:0]           share_ahead_high,
  input  logic [7:0][3:0]      share_row,
  input  logic [7:0]           cancel,
  output logic                 win_valid,
  output logic [5:0]           win_index,
  output logic                 win_apply,
  output logic [7:0]           win_select
);

  // Bit 6b + 2m + h of pending is the word of bank b in window word column m
  // and window row 8h + ((b - base - m) mod 8), where base is the bank of
  // window word 0.
  logic [47:0] pending;
  logic [47:0] first_word;
  logic [47:0] own_clear;
  logic [47:0] share_match;
  logic [47:0] share_match_q;
  logic [47:0] share_chosen;
  logic [47:0] share_clear;
  logic [47:0] restore;
  logic [5:0]  restore_index;

  // Window context
  logic       active;
  logic [4:0] slot;
  logic [5:0] column_before;
  logic [5:0] column_after;
  logic [5:0] column_own;
  logic [2:0] base;
  logic       top;
  logic       bottom;
  logic       left;
  logic       right;
  logic       apply;

  // Request registers
  logic [7:0] held;
  logic [7:0] start_held;
  logic [7:0] held_more;
  logic [7:0] taken;
  logic [7:0] restore_bank;
  logic [7:0] request_q;
  logic [7:0] mask_q;

  // Zero walk
  logic [3:0] walk_row;
  logic [1:0] walk_word;
  logic       walk_done;
  logic       walk_last;
  logic [3:0] walk_next_row;
  logic [1:0] walk_next_word;
  logic       walk_step;
  logic       zero_send;

  // Accept stage
  logic       granted;
  logic [5:0] own_word;
  logic [2:0] grant_bank;
  logic [1:0] zero_word;

  // Decode stage 1
  logic       d1_valid;
  logic       d1_zero;
  logic [2:0] d1_bank;
  logic [1:0] d1_word;
  logic       d1_high;
  logic [3:0] d1_zero_row;
  logic [3:0] d1_row;
  logic [5:0] d1_column;
  logic [5:0] d1_slot_sum;
  logic [4:0] d1_slot;

  // Decode stage 2
  logic       d2_valid;
  logic       d2_zero;
  logic [2:0] d2_bank;
  logic [1:0] d2_word;
  logic [3:0] d2_row;
  logic [5:0] d2_column;
  logic [4:0] d2_slot;

  // Bank grant stage
  logic       x_valid;
  logic       x_zero;
  logic [2:0] x_bank;
  logic [1:0] x_word;
  logic [3:0] x_row;
  logic       x_cancel;

  // Shared reads in the bank grant cycle
  logic [7:0]      share_hit;
  logic [7:0]      share_first;
  logic            share_take;
  logic [1:0]      share_take_word;
  logic [3:0]      share_take_row;

  // Delivery
  logic       p1_valid;
  logic [7:0] p1_select;
  logic [3:0] p1_row;
  logic [1:0] p1_word;
  logic       p2_valid;
  logic [7:0] p2_select;
  logic [5:0] p2_index;

  function automatic logic outside(input logic [3:0] row, input logic [1:0] word,
                                   input logic is_top, input logic is_bottom,
                                   input logic is_left, input logic is_right);
    return (is_top && row < 4'd2) || (is_bottom && row > 4'd9) ||
           (is_left && word == 2'd0) || (is_right && word == 2'd2);
  endfunction

  function automatic logic [5:0] lowest6(input logic [5:0] bits);
    logic [5:0] seen;
    for (int i = 0; i < 6; i++) begin
      seen[i] = |(bits & ((6'd1 << i) - 6'd1));
    end
    return bits & ~seen;
  endfunction

  function automatic logic [7:0] lowest8(input logic [7:0] bits);
    logic [7:0] seen;
    for (int i = 0; i < 8; i++) begin
      seen[i] = |(bits & ((8'd1 << i) - 8'd1));
    end
    return bits & ~seen;
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] hot);
    logic [2:0] code;
    code = '0;
    for (int i = 0; i < 8; i++) begin
      if (hot[i]) begin
        code = code | 3'(i);
      end
    end
    return code;
  endfunction

  // Window start
  always_ff @(posedge clk) begin
    if (start) begin
      slot          <= start_slot;
      column_before <= start_column - 6'd1;
      column_own    <= start_column;
      column_after  <= start_column + 6'd1;
      base          <= start_base;
      tag           <= start_tag;
      apply         <= start_apply;
      top           <= start_top;
      bottom        <= start_bottom;
      left          <= start_left;
      right         <= start_right;
    end
  end

  // Banks that hold a pending word. held is a register kept equal to the OR
  // of each bank's pending bits, because it starts the matcher's accept. An
  // own grant and a share never meet on one bank and each clears one word,
  // so a bank stays held when it had a second word or lost none.
  for (genvar b = 0; b < 8; b++) begin : g_held
    assign start_held[b] = |start_pending[b*6 +: 6];
    assign held_more[b]  = |(pending[b*6 +: 6] & ~first_word[b*6 +: 6]);
    assign taken[b]      = grant[b] | (share_first[b] & ~cancel[b]);
  end

  assign restore_bank = x_cancel ? 8'(1) << x_bank : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else if (start) begin
      held <= start_held;
    end else begin
      held <= held_more | (held & ~taken) | restore_bank;
    end
  end

  // Requests. A word cleared in the last cycle is still in request_q, so
  // the bank it came from is masked for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      mask_q    <= '0;
    end else begin
      request_q <= held;
      mask_q    <= grant | share_first;
    end
  end

  assign request = request_q & ~mask_q;

  // Accept stage
  for (genvar b = 0; b < 8; b++) begin : g_accept
    assign first_word[b*6 +: 6] = lowest6(pending[b*6 +: 6]);
    assign own_clear[b*6 +: 6]  = grant[b] ? first_word[b*6 +: 6] : 6'd0;
  end

  assign granted    = |grant;
  assign grant_bank = encode8(grant);

  always_comb begin
    own_word = '0;
    for (int b = 0; b < 8; b++) begin
      own_word = own_word | own_clear[b*6 +: 6];
    end
  end

  // Zero walk. The tile takes no bank offer in a cycle that sends a zero
  // word, so the walk never waits for the matcher. zero_send is registered
  // from the position the walk moves to, because holding feeds the matcher's
  // accept, and it falls when the walk stops.
  assign walk_step = active & ~walk_done;
  assign holding   = held & {8{~zero_send}};

  assign walk_next_row  = (walk_word == 2'd2) ? walk_row + 4'd1 : walk_row;
  assign walk_next_word = (walk_word == 2'd2) ? 2'd0 : walk_word + 2'd1;
  assign walk_last      = (walk_word == 2'd2) & (walk_row == 4'd11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_row  <= '0;
      walk_word <= '0;
      walk_done <= 1'b1;
      zero_send <= 1'b0;
    end else if (start) begin
      walk_row  <= '0;
      walk_word <= '0;
      walk_done <= ~(start_top | start_bottom | start_left | start_right);
      zero_send <= outside(4'd0, 2'd0, start_top, start_bottom, start_left, start_right);
    end else if (walk_step) begin
      walk_row  <= walk_next_row;
      walk_word <= walk_next_word;
      walk_done <= walk_last;
      zero_send <= ~walk_last & outside(walk_next_row, walk_next_word, top, bottom, left, right);
    end else begin
      zero_send <= 1'b0;
    end
  end

  // Decode stage 1. A grant and a zero word never meet, so the word column
  // is the OR of both, and it is unused in a cycle that has neither.
  assign zero_word = zero_send ? walk_word : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= granted | zero_send;
    end
  end

  always_ff @(posedge clk) begin
    d1_zero     <= zero_send;
    d1_bank     <= grant_bank;
    d1_word     <= {own_word[5] | own_word[4], own_word[3] | own_word[2]} | zero_word;
    d1_high     <= own_word[5] | own_word[3] | own_word[1];
    d1_zero_row <= walk_row;
  end

  assign d1_row      = d1_zero ? d1_zero_row : {d1_high, d1_bank - base - 3'(d1_word)};
  assign d1_column   = column_before + 6'(d1_word);
  assign d1_slot_sum = 6'(slot) + 6'(d1_row);
  assign d1_slot     = (d1_slot_sum >= 6'd24) ? 5'(d1_slot_sum - 6'd24) : d1_slot_sum[4:0];

  // Decode stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    d2_zero   <= d1_zero;
    d2_bank   <= d1_bank;
    d2_word   <= d1_word;
    d2_row    <= d1_row;
    d2_column <= d1_column;
    d2_slot   <= d1_slot;
  end

  assign read_bank   = (d2_valid & ~d2_zero) ? 8'(1) << d2_bank : 8'd0;
  assign read_slot   = d2_slot;
  assign read_column = d2_column;
  assign read_row    = d2_row;

  // Bank grant stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_zero <= d2_zero;
    x_bank <= d2_bank;
    x_word <= d2_word;
    x_row  <= d2_row;
  end

  // A read that loses its bank to a stream goes back into pending
  assign x_cancel = x_valid & ~x_zero & cancel[x_bank];

  assign restore_index = 6'(x_bank) * 6'd6 + 6'(x_word) * 6'd2 + 6'(x_row[3]);
  assign restore       = x_cancel ? 48'(1) << restore_index : 48'd0;

  // Shared reads. The same band means the same rows, so a word that another
  // tile reads now is ours when its column is one of our three and its bit
  // is still pending. The column and tag compares are made a cycle ahead on
  // the reads of the next bank grant cycle, and cleared on a window start,
  // when our own column changes. A share on a bank that the matcher offers us
  // in this cycle is passed over, since an accepted offer may carry the same
  // word. A share whose read loses its bank to a stream is dropped, and that
  // test comes last because it arrives late.
  for (genvar b = 0; b < 8; b++) begin : g_share
    logic [2:0] word_hot;
    logic       high;
    logic       same_band;
    assign word_hot  = {share_ahead_column[b] == column_after, share_ahead_column[b] == column_own,
                        share_ahead_column[b] == column_before};
    assign high      = share_ahead_high[b];
    assign same_band = share_ahead_valid[b] & (share_ahead_tag[b] == tag);

    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        share_match_q[b*6 +: 6] <= '0;
      end else begin
        share_match_q[b*6 +: 6] <= {word_hot[2] & high, word_hot[2] & ~high,
                                    word_hot[1] & high, word_hot[1] & ~high,
                                    word_hot[0] & high, word_hot[0] & ~high} & {6{same_band}};
      end
    end

    assign share_match[b*6 +: 6]  = share_match_q[b*6 +: 6] & pending[b*6 +: 6];
    assign share_hit[b]           = active & ~x_valid & ~offer[b] & |share_match[b*6 +: 6];
    assign share_chosen[b*6 +: 6] = share_first[b] ? share_match[b*6 +: 6] : 6'd0;
  end

  assign share_first = lowest8(share_hit);
  assign share_take  = |share_first & ~|(share_first & cancel);

  always_comb begin
    share_take_word = '0;
    share_take_row  = '0;
    for (int b = 0; b < 8; b++) begin
      share_take_word = share_take_word | {share_chosen[b*6+5] | share_chosen[b*6+4],
                                           share_chosen[b*6+3] | share_chosen[b*6+2]};
      share_take_row  = share_take_row | (share_first[b] ? share_row[b] : 4'd0);
    end
  end

  // share_first is one-hot, so a share is cleared by its own bank's cancel
  // alone, which keeps the late cancel off a wide fanout.
  for (genvar b = 0; b < 8; b++) begin : g_share_clear
    assign share_clear[b*6 +: 6] = share_chosen[b*6 +: 6] & {6{~cancel[b]}};
  end

  // Pending words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (start) begin
      pending <= start_pending;
    end else begin
      pending <= (pending & ~own_clear & ~share_clear) | restore;
    end
  end

  // Window state. A tile is chosen only while its window unit is idle, so
  // finished needs no start term and stays off the issue path.
  assign finished = active & walk_done & ~|pending & ~d1_valid & ~d2_valid & ~x_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (finished) begin
      active <= 1'b0;
    end
  end

  // Delivery to the tile input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid  <= 1'b0;
      p2_valid  <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      p1_valid  <= (x_valid & ~x_cancel) | share_take;
      p2_valid  <= p1_valid;
      win_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      p1_select <= (x_cancel | x_zero) ? 8'd0 : 8'(1) << x_bank;
      p1_row    <= x_row;
      p1_word   <= x_word;
    end else begin
      p1_select <= share_first & {8{share_take}};
      p1_row    <= share_take_row;
      p1_word   <= share_take_word;
    end
    p2_select  <= p1_select;
    p2_index   <= 6'(p1_row) * 6'd3 + 6'(p1_word);
    win_select <= p2_select;
    win_index  <= p2_index;
  end

  assign win_apply = apply;

endmodule
