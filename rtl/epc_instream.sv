// Input stream at the west end.
// Words from in_data are registered, numbered by column, row and frame, and
// queued with their bank address (slot = running row mod 24). The queue head
// sits in the wr_* registers until the sequencer grants it, and the first
// word of a row waits there while all 24 input row slots are still occupied.
module epc_instream (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_live_n,
  input  logic         in_valid,
  input  logic [63:0]  in_data,
  output logic         in_ready,
  input  logic         cfg_ready,
  // Only W and H are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [105:0] pend_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         pend_valid,
  output logic         in_took,
  output logic [3:0]   take_frame,
  output logic         take_pending,
  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_entry,
  output logic [63:0]  wr_data,
  input  logic         wr_grant,
  output logic         row_done,
  input  logic         row_release
);

  localparam int DEPTH = 8;
  localparam int SLOTS = 24;

  logic        ready_seen;
  logic        ready_q;
  logic        ready_hold;
  logic        valid_hold;
  logic        hold_valid;
  logic [63:0] hold_data;

  logic [5:0]  column;
  logic [2:0]  row;
  logic [15:0] band;
  logic [3:0]  frame;
  logic [4:0]  slot;
  logic [2:0]  bank;
  logic [7:0]  entry;
  logic [7:0]  row_entry;
  logic [7:0]  next_row_entry;

  logic [5:0]  width_last;
  logic [15:0] height_last;
  logic [5:0]  next_width_last;
  logic [15:0] next_height_last;
  logic        next_due;

  logic        push;
  logic        row_first;
  logic        row_last;
  logic        frame_last;
  logic        between;
  logic        take;

  logic [63:0] queue_data [DEPTH];
  logic [2:0]  queue_bank [DEPTH];
  logic [7:0]  queue_entry [DEPTH];
  logic [DEPTH-1:0] queue_first;
  logic [DEPTH-1:0] queue_last;
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  count;
  logic [3:0]  count_kept;
  logic [3:0]  count_popped;
  logic [3:0]  occupancy;

  logic        wr_full;
  logic        wr_first;
  logic        wr_last;
  logic        granted;
  logic        load;
  logic        pop;
  logic        next_full;
  logic        next_first;
  logic [4:0]  rows_open;
  logic [4:0]  open_after;

  // Port register. in_ready leaves a word of slack so that it never depends
  // on in_valid, which arrives late from the west edge. in_valid and in_data
  // go straight into plain flops, and the handshake is completed with a copy
  // of in_ready after them.
  assign occupancy  = count + {3'd0, wr_full} + {3'd0, hold_valid} + {3'd0, ready_q};
  assign hold_valid = valid_hold & ready_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      ready_q    <= 1'b0;
      ready_hold <= 1'b0;
    end else begin
      ready_seen <= ready_seen | cfg_ready;
      ready_q    <= ready_seen & (occupancy <= 4'(DEPTH));
      ready_hold <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    valid_hold <= in_valid;
    hold_data  <= in_data;
  end

  assign in_ready = ready_q & rst_live_n;

  // Position in the frame
  assign push       = hold_valid;
  assign row_first  = column == 6'd0;
  assign row_last   = column == width_last;
  assign frame_last = row_last & (row == 3'd7) & (band == height_last);
  assign between    = row_first & (row == 3'd0) & (band == 16'd0);

  assign next_row_entry = (slot == 5'(SLOTS - 1)) ? 8'd0 : row_entry + 8'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column    <= '0;
      row       <= '0;
      band      <= '0;
      frame     <= '0;
      slot      <= '0;
      bank      <= '0;
      entry     <= '0;
      row_entry <= '0;
    end else if (push) begin
      if (row_last) begin
        column    <= '0;
        row       <= row + 3'd1;
        slot      <= (slot == 5'(SLOTS - 1)) ? 5'd0 : slot + 5'd1;
        bank      <= slot[2:0] + 3'd1;
        entry     <= next_row_entry;
        row_entry <= next_row_entry;
        if (row == 3'd7) begin
          band <= frame_last ? 16'd0 : band + 16'd1;
        end
        if (frame_last) begin
          frame <= frame + 4'd1;
        end
      end else begin
        column <= column + 6'd1;
        bank   <= bank + 3'd1;
        if (column[2:0] == 3'd7) begin
          entry <= entry + 8'd1;
        end
      end
    end
  end

  // Pending configuration. Between frames it applies to the next frame at
  // once, otherwise it waits for the current frame's last word.
  assign take         = pend_valid & ~in_took;
  assign take_pending = in_took & pend_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_took          <= 1'b0;
      take_frame       <= '0;
      width_last       <= 6'd47;
      height_last      <= 16'd7;
      next_width_last  <= 6'd47;
      next_height_last <= 16'd7;
      next_due         <= 1'b0;
    end else begin
      if (take) begin
        in_took    <= 1'b1;
        take_frame <= between ? frame : frame + 4'd1;
      end else if (!pend_valid) begin
        in_took <= 1'b0;
      end

      if (take && (between || (push && frame_last))) begin
        width_last  <= pend_cfg[89:84] - 6'd1;
        height_last <= pend_cfg[105:90] - 16'd1;
      end else if (take) begin
        next_width_last  <= pend_cfg[89:84] - 6'd1;
        next_height_last <= pend_cfg[105:90] - 16'd1;
        next_due         <= 1'b1;
      end else if (push && frame_last && next_due) begin
        width_last  <= next_width_last;
        height_last <= next_height_last;
        next_due    <= 1'b0;
      end
    end
  end

  // Queue
  assign granted = wr_valid & wr_grant;
  assign load    = ~wr_full | granted;
  assign pop     = load & (count != 4'd0);

  // wr_grant arrives late, so it only selects between two ready counts
  assign count_kept   = count + {3'd0, push};
  assign count_popped = count_kept - 4'd1;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_ptr]  <= hold_data;
      queue_bank[write_ptr]  <= bank;
      queue_entry[write_ptr] <= entry;
      queue_first[write_ptr] <= row_first;
      queue_last[write_ptr]  <= row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= pop ? count_popped : count_kept;
    end
  end

  // Write request. The first word of a row asks only while a slot is free.
  // A granted first word is always followed by a word of the same row,
  // because W is at least 8, so open_after needs no term for it.
  assign next_full  = load ? (count != 4'd0) : wr_full;
  assign next_first = load ? queue_first[read_ptr] : wr_first;
  assign open_after = rows_open - {4'd0, row_release};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_full   <= 1'b0;
      wr_valid  <= 1'b0;
      rows_open <= '0;
      row_done  <= 1'b0;
    end else begin
      wr_full   <= next_full;
      wr_valid  <= next_full & (~next_first | (open_after < 5'(SLOTS)));
      rows_open <= rows_open + {4'd0, granted & wr_first} - {4'd0, row_release};
      row_done  <= granted & wr_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      wr_data  <= queue_data[read_ptr];
      wr_bank  <= queue_bank[read_ptr];
      wr_entry <= queue_entry[read_ptr];
      wr_first <= queue_first[read_ptr];
      wr_last  <= queue_last[read_ptr];
    end
  end

endmodule
