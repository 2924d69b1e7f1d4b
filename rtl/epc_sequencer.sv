// Block sequencer and bank arbiter.
// We count the rows that the input stream completes, hand the frame's blocks
// in raster order to free tiles, and release input rows and announce output
// bands in order as their windows are read and their results come back.
// Stream accesses take their bank in the grant cycle itself. Write-backs are
// planned five cycles ahead on two ports, one for even and one for odd banks,
// and window reads are matched to the remaining banks four cycles ahead. A
// write-back or window read whose bank a stream takes is cancelled and asked
// for again.
module epc_sequencer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [105:0]       pend_cfg,
  input  logic               pend_valid,
  input  logic [3:0]         take_frame,
  input  logic               take_pending,
  output logic               seq_took,
  output logic               cfg_ready,
  input  logic               wr_valid,
  input  logic [2:0]         wr_bank,
  input  logic [7:0]         wr_entry,
  output logic               wr_grant,
  input  logic               row_done,
  output logic               row_release,
  input  logic               rd_valid,
  input  logic [2:0]         rd_bank,
  input  logic [7:0]         rd_entry,
  output logic               rd_grant,
  output logic               band_ready,
  input  logic [2:0]         out_band,
  input  logic [2:0]         out_row,
  input  logic [5:0]         out_col,
  output logic [7:0]         bank_access,
  output logic [7:0]         bank_write,
  output logic [7:0][7:0]    bank_address,
  input  logic [11:0]        stage_valid,
  input  logic [11:0][2:0]   stage_row,
  output logic [11:0]        stage_clear,
  output logic [1:0][11:0]   port_stage_select,
  output logic [7:0]         bank_input_select,
  input  logic [11:0]        win_free,
  output logic [11:0]        win_valid,
  output logic [11:0][5:0]   win_index,
  output logic [11:0]        win_apply,
  output logic [11:0][7:0]   win_select,
  output logic [11:0]        cfg_load,
  output logic               cfg_data
);

  localparam int TILES = 12;
  localparam int BANKS = 8;
  localparam int CFG_BITS = 84;
  localparam logic [3:0] HOLD_CYCLES = 4'd12;

  typedef enum logic [1:0] {
    FRAME_START,
    FRAME_SETUP,
    FRAME_RUN
  } frame_state_t;

  typedef enum logic [1:0] {
    TILE_IDLE,
    TILE_LOADING,
    TILE_HOLD
  } tile_state_t;

  // Configuration
  logic [CFG_BITS-1:0] tile_cfg;
  logic [5:0]          width;
  logic [5:0]          width_last;
  logic [15:0]         height;
  logic [15:0]         height_last;
  logic [19:0]         height_rows;
  logic                init_done;
  logic                take;

  // Frame position
  frame_state_t frame_state;
  logic [3:0]   frame;
  logic [19:0]  frame_rows;
  logic [19:0]  frame_rows_kept;
  logic [19:0]  frame_rows_left;
  logic [5:0]   frame_rows_over;
  logic         row_done_q;
  logic         frame_end_q;
  logic         band_end_q;
  logic         rows_ok_now;
  logic         rows_ok_next;
  logic [19:0]  rows_needed;
  logic [19:0]  rows_needed_next;
  logic         rows_ok;
  logic [15:0]  bands_left;
  logic         band_first;
  logic [5:0]   column;
  logic [4:0]   band_slot;
  logic [4:0]   next_band_slot;
  (* keep *) logic [5:0]   column_issued;
  (* keep *) logic         column_last_issued;
  (* keep *) logic [4:0]   band_slot_issued;
  (* keep *) logic [2:0]   issue_band_issued;
  (* keep *) logic         band_first_issued;
  (* keep *) logic         band_last_issued;
  (* keep *) logic [3:0]   frame_issued;
  (* keep *) frame_state_t frame_state_issued;
  logic [2:0]   issue_band;
  logic         band_last;
  logic         column_last;
  logic         next_band_last;
  logic         next_column_last;
  logic         frame_end;
  logic         band_end;
  logic         first_block;
  logic         tables_free;
  logic         distance_ok;
  logic         block_ready;
  logic         issue;
  logic [3:0]   release_rows;

  // Output pointer, one cycle late, which only makes the write-back wait longer
  logic [2:0] out_band_q;
  logic [2:0] out_row_q;
  logic [5:0] out_col_q;

  // Tiles
  tile_state_t [TILES-1:0] tile_state;
  logic [TILES-1:0][3:0]   hold_count;
  logic [TILES-1:0]        stale;
  logic [TILES-1:0]        apply_next;
  logic [TILES-1:0]        assignable;
  logic [TILES-1:0]        free_q;
  logic [TILES-1:0]        chosen;
  (* keep *) logic [3:0]   assignable_group;

  // Configuration load rounds
  logic                    load_active;
  logic                    load_last;
  logic [6:0]              load_count;
  logic [TILES-1:0]        load_members;
  logic [TILES-1:0]        load_candidates;

  // Window units
  logic [4:0]                   start_slot;
  logic [2:0]                   start_base;
  logic [47:0]                  start_pending;
  logic [TILES-1:0]             window_finished;
  logic [TILES-1:0][1:0]        window_tag;
  logic [TILES-1:0][7:0]        window_request;
  logic [TILES-1:0][7:0]        window_holding;
  logic [TILES-1:0][7:0]        window_offer;
  logic [TILES-1:0][7:0]        window_grant;
  logic [TILES-1:0]             window_oldest;
  logic [TILES-1:0][7:0]        read_bank;
  logic [TILES-1:0][4:0]        read_slot;
  logic [TILES-1:0][5:0]        read_column;
  logic [TILES-1:0][3:0]        read_row;

  // Window reads of the next bank grant cycle, by bank
  logic [TILES-1:0][5:0]        tag_wide;
  logic [TILES-1:0][5:0]        bank_wide;
  logic [TILES-1:0][5:0]        row_wide;
  logic [TILES-1:0][5:0]        slot_wide;
  logic [BANKS-1:0]             read_valid_next;
  logic [BANKS-1:0][1:0]        read_tag_next;
  logic [BANKS-1:0][5:0]        read_column_next;
  logic [BANKS-1:0][3:0]        read_row_next;
  logic [BANKS-1:0][4:0]        read_slot_next;

  // Window reads in the bank grant cycle
  logic [BANKS-1:0]             win_x_valid;
  logic [BANKS-1:0][7:0]        win_x_entry;
  logic [BANKS-1:0][3:0]        win_x_row;
  logic [BANKS-1:0]             read_high_next;

  // Result units
  logic [TILES-1:0]        result_full;
  logic [TILES-1:0]        result_eligible;
  logic [TILES-1:0][2:0]   result_bank;
  logic [TILES-1:0][7:0]   result_entry;
  logic [TILES-1:0]        result_plan;
  logic [TILES-1:0]        result_settle;
  logic [TILES-1:0]        result_success;
  logic [TILES-1:0]        result_done;
  logic [TILES-1:0][2:0]   result_band;

  // Write-back ports, planned one cycle before the matcher's offers. Port 0
  // writes even banks and port 1 odd banks.
  logic [1:0][11:0]        port_candidates;
  logic [1:0][11:0]        port_pick;
  logic [1:0][11:0]        port_above;
  logic [1:0][2:0]         port_pick_bank;
  logic [1:0]              port_o_valid;
  logic [1:0][3:0]         port_o_tile;
  logic [1:0][2:0]         port_o_bank;
  logic [BANKS-1:0]        port_o_hot;
  logic [1:0]              port_a_valid;
  logic [1:0][3:0]         port_a_tile;
  logic [1:0][2:0]         port_a_bank;
  logic [1:0]              port_d1_valid;
  logic [1:0][3:0]         port_d1_tile;
  logic [1:0][2:0]         port_d1_bank;
  logic [1:0]              port_d2_valid;
  logic [1:0][3:0]         port_d2_tile;
  logic [1:0][2:0]         port_d2_bank;
  logic [1:0][11:0]        port_d2_select;
  logic [1:0][11:0]        port_x_select;
  logic [1:0][2:0]         port_x_bank;
  logic [1:0]              port_x_lost;
  logic [1:0][7:0]         port_x_entry;
  logic [BANKS-1:0]        wb_x_valid;

  // Bank grant cycle
  logic [BANKS-1:0]        out_hit;
  logic [BANKS-1:0]        in_hit;
  logic [BANKS-1:0]        stream_hit;
  logic [BANKS-1:0]        wb_go;
  logic [BANKS-1:0]        win_cancel;
  logic [BANKS-1:0]        stream_ahead;

  // Band tables. Reads are tracked by running band mod 4 and results by
  // running band mod 8.
  logic [3:0]              read_valid;
  logic [3:0][5:0]         read_width;
  logic [3:0][3:0]         read_rows;
  logic [3:0][5:0]         read_count;
  logic [1:0]              release_ptr;
  logic [4:0]              release_credit;
  logic [4:0]              credit_kept;
  logic [4:0]              credit_added;
  logic                    release_now;
  logic [TILES-1:0]        read_done;
  logic [TILES-1:0][1:0]   read_done_tag;
  logic [TILES-1:0]        read_done_pick;
  logic                    read_event;
  logic [1:0]              read_event_tag;
  logic                    table_open;
  logic [2:0]              table_band;
  logic [3:0]              table_rows;
  logic [7:0]              write_valid;
  logic [7:0][5:0]         write_width;
  logic [7:0][5:0]         write_count;
  logic [2:0]              ready_ptr;
  logic                    ready_now;
  logic [TILES-1:0]        block_pick;
  logic                    block_event;
  logic [2:0]              block_event_band;

  // Each position ORs all lower bits on its own, so the mapper builds a
  // tree per position instead of one ripple chain.
  function automatic logic [11:0] before12(input logic [11:0] bits);
    logic [11:0] seen;
    for (int i = 0; i < 12; i++) begin
      seen[i] = |(bits & ((12'd1 << i) - 12'd1));
    end
    return seen;
  endfunction

  function automatic logic [11:0] lowest12(input logic [11:0] bits);
    return bits & ~before12(bits);
  endfunction

  function automatic logic [11:0] round_robin12(input logic [11:0] bits, input logic [11:0] above);
    logic [11:0] upper;
    upper = bits & above;
    if (|upper) begin
      return lowest12(upper);
    end
    return lowest12(bits);
  endfunction

  // The terms are merged as a tree, because the area mapping keeps a chain
  // as it is written.
  function automatic logic [5:0] select_field(input logic [11:0] select,
                                              input logic [11:0][5:0] field);
    logic [11:0][5:0] term;
    for (int t = 0; t < 12; t++) begin
      term[t] = select[t] ? field[t] : 6'd0;
    end
    return ((term[0] | term[1]) | (term[2] | term[3])) |
           ((term[4] | term[5]) | (term[6] | term[7])) |
           ((term[8] | term[9]) | (term[10] | term[11]));
  endfunction

  function automatic logic [3:0] encode12(input logic [11:0] hot);
    logic [3:0] code;
    code = '0;
    for (int i = 0; i < 12; i++) begin
      if (hot[i]) begin
        code = code | 4'(i);
      end
    end
    return code;
  endfunction

  // Configuration take. After reset the first entry is taken at once, later
  // ones while we wait at the start of the frame that the input stream gave
  // for them. Once a row of that frame is in, the input stream can only
  // give a later frame, so leaving FRAME_START is safe.
  assign take = pend_valid & ~seq_took & ~load_active &
                (~init_done |
                 ((frame_state == FRAME_START) & take_pending & (take_frame == frame)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_took  <= 1'b0;
      init_done <= 1'b0;
    end else if (take) begin
      seq_took  <= 1'b1;
      init_done <= 1'b1;
    end else if (!pend_valid) begin
      seq_took <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tile_cfg    <= pend_cfg[CFG_BITS-1:0];
      width       <= pend_cfg[89:84];
      width_last  <= pend_cfg[89:84] - 6'd1;
      height      <= pend_cfg[105:90];
      height_last <= pend_cfg[105:90] - 16'd1;
      height_rows <= {1'b0, pend_cfg[105:90], 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else if (init_done && stale == '0) begin
      cfg_ready <= 1'b1;
    end
  end

  // Frame position. The row test is registered and is cleared for the
  // cycle after each band end. Rows are counted a cycle late and the frame's
  // rows are taken off a cycle after its end, which only delays the next
  // frame's start.
  //
  // rows_needed and bands_left move on a cycle after the band end, away
  // from the wide fanout of issue, and the row test of that cycle compares
  // with the next band's need instead. A band has at least eight blocks, so
  // the next band end is always later.
  assign first_block      = column == 6'd0;
  assign band_end         = issue & column_last;
  assign frame_end        = band_end & band_last;
  assign next_column_last = column + 6'd1 == width_last;
  assign next_band_last   = bands_left == 16'd1;
  assign next_band_slot   = (band_slot == 5'd16) ? 5'd0 : band_slot + 5'd8;

  // Position after an issue. issue ends the deep tile pick, so these values
  // are formed from registers alone and kept as nets of their own, which
  // stops the area mapping from folding issue into the adders.
  assign column_issued      = column_last ? 6'd0 : column + 6'd1;
  assign column_last_issued = ~column_last & next_column_last;
  assign band_slot_issued   = column_last ? next_band_slot : band_slot;
  assign issue_band_issued  = column_last ? issue_band + 3'd1 : issue_band;
  assign band_first_issued  = column_last ? band_last : band_first;
  assign band_last_issued   = band_last | (column_last & next_band_last);
  assign frame_issued       = (column_last & band_last) ? frame + 4'd1 : frame;
  assign frame_state_issued = frame_state_t'((column_last & band_last) ? FRAME_START : FRAME_RUN);

  assign tables_free = ~first_block | (~read_valid[issue_band[1:0]] & ~write_valid[issue_band]);
  assign distance_ok = (issue_band - out_band_q) <= 3'd5;
  assign block_ready = rows_ok & tables_free & distance_ok;

  assign rows_ok_now  = frame_rows >= rows_needed;
  assign rows_ok_next = frame_rows >= rows_needed_next;

  // At a frame end the last band holds at least eight of the 24 input row
  // slots, so at most 16 rows of the next frame are in. We subtract the
  // frame's rows in the low six bits only, to keep the adder short.
  assign frame_rows_kept = frame_rows + 20'(row_done_q);
  assign frame_rows_over = frame_rows_kept[5:0] - height_rows[5:0];
  assign frame_rows_left = 20'(frame_rows_over);

  always_comb begin
    if (height == 16'd1) begin
      release_rows = 4'd8;
    end else if (band_first) begin
      release_rows = 4'd6;
    end else if (band_last) begin
      release_rows = 4'd10;
    end else begin
      release_rows = 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state <= FRAME_START;
      frame       <= '0;
      frame_rows  <= '0;
      row_done_q  <= 1'b0;
      frame_end_q <= 1'b0;
      band_end_q  <= 1'b0;
      rows_needed <= '0;
      rows_ok     <= 1'b0;
      bands_left  <= '0;
      band_first  <= 1'b1;
      band_last   <= 1'b0;
      column      <= '0;
      column_last <= 1'b0;
      band_slot   <= '0;
      issue_band  <= '0;
    end else begin
      row_done_q  <= row_done;
      frame_end_q <= frame_end;
      band_end_q  <= band_end;
      frame_rows  <= frame_end_q ? frame_rows_left : frame_rows_kept;
      rows_ok     <= (frame_state == FRAME_RUN) & ~band_end & (band_end_q ? rows_ok_next : rows_ok_now);

      // Block, band and frame position. rows_ok holds issue low outside
      // FRAME_RUN, so issue only selects the prepared values.
      if (issue) begin
        column      <= column_issued;
        column_last <= column_last_issued;
        band_slot   <= band_slot_issued;
        issue_band  <= issue_band_issued;
        band_first  <= band_first_issued;
        band_last   <= band_last_issued;
        frame       <= frame_issued;
        frame_state <= frame_state_issued;
      end else begin
        case (frame_state)
          FRAME_START: begin
            if (init_done && !frame_end_q && frame_rows != 20'd0 && !load_active) begin
              frame_state <= FRAME_SETUP;
            end
          end
          FRAME_SETUP: begin
            band_first  <= 1'b1;
            band_last   <= height == 16'd1;
            frame_state <= FRAME_RUN;
          end
          default: ;
        endcase
      end

      // Row need and bands left
      if (frame_state == FRAME_SETUP) begin
        rows_needed <= (height == 16'd1) ? 20'd8 : 20'd10;
        bands_left  <= height_last;
      end else if (frame_state == FRAME_RUN && band_end_q && !band_first) begin
        bands_left  <= bands_left - 16'd1;
        rows_needed <= rows_needed_next;
      end
    end
  end

  // The next band's row need, from the registers of the band before
  always_ff @(posedge clk) begin
    rows_needed_next <= next_band_last ? height_rows : rows_needed + 20'd8;
  end

  always_ff @(posedge clk) begin
    out_band_q <= out_band;
    out_row_q  <= out_row;
    out_col_q  <= out_col;
  end

  // Tile assignment. win_free is registered because it comes from the far
  // tiles, and the hold time after a window covers the extra cycle.
  always_ff @(posedge clk) begin
    free_q <= win_free;
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      assignable[t] = (tile_state[t] == TILE_IDLE) & free_q[t] & ~stale[t] &
                      ~load_members[t] & ~result_full[t] & ~read_done[t];
      load_candidates[t] = (tile_state[t] == TILE_IDLE) & free_q[t] & stale[t] &
                           ~load_members[t];
    end
  end

  assign chosen = lowest12(assignable) & {TILES{block_ready}};

  // Any assignable tile, as a tree of four groups of three. The groups are
  // kept as nets, because the area mapping otherwise chains the twelve.
  for (genvar g = 0; g < 4; g++) begin : g_assignable
    assign assignable_group[g] = |assignable[3*g +: 3];
  end

  assign issue = ((assignable_group[0] | assignable_group[1]) |
                  (assignable_group[2] | assignable_group[3])) & block_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_state <= {TILES{TILE_IDLE}};
      hold_count <= '0;
      apply_next <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        case (tile_state[t])
          TILE_IDLE: begin
            if (chosen[t]) begin
              tile_state[t] <= TILE_LOADING;
            end
          end
          TILE_LOADING: begin
            if (window_finished[t]) begin
              tile_state[t] <= TILE_HOLD;
              hold_count[t] <= HOLD_CYCLES;
            end
          end
          default: begin
            hold_count[t] <= hold_count[t] - 4'd1;
            if (hold_count[t] == 4'd1) begin
              tile_state[t] <= TILE_IDLE;
            end
          end
        endcase
        if (chosen[t]) begin
          apply_next[t] <= 1'b0;
        end else if (load_last && load_members[t]) begin
          apply_next[t] <= 1'b1;
        end
      end
    end
  end

  // Configuration load. Tiles that are free and hold an old configuration
  // join a round, which shifts the 84 bits to all of them together.
  assign load_last = load_active & (load_count == 7'(CFG_BITS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active  <= 1'b0;
      load_count   <= '0;
      load_members <= '0;
      stale        <= '0;
      cfg_load     <= '0;
    end else begin
      if (take) begin
        stale <= '1;
      end else if (load_last) begin
        stale <= stale & ~load_members;
      end

      if (load_active) begin
        load_count <= load_count + 7'd1;
        if (load_last) begin
          load_active  <= 1'b0;
          load_members <= '0;
        end
      end else if (init_done && !take && |load_candidates) begin
        load_active  <= 1'b1;
        load_count   <= '0;
        load_members <= load_candidates;
      end

      cfg_load <= load_active ? load_members : '0;
    end
  end

  always_ff @(posedge clk) begin
    cfg_data <= tile_cfg[load_count];
  end

  // Words of the window being handed out, one tile at a time. The bank of
  // window word (j, m) is base + j + m, and words outside the frame are
  // left to the tile's zero walk.
  assign start_slot = (band_slot == 5'd0) ? 5'd22 : band_slot - 5'd2;
  assign start_base = start_slot[2:0] + column[2:0] - 3'd1;

  for (genvar b = 0; b < BANKS; b++) begin : g_start
    for (genvar m = 0; m < 3; m++) begin : g_word
      for (genvar h = 0; h < 2; h++) begin : g_high
        logic [2:0] offset;
        logic [3:0] row;
        assign offset = 3'(b) - start_base - 3'(m);
        assign row    = {1'(h), offset};
        assign start_pending[b*6 + m*2 + h] = (row <= 4'd11) &&
                                              !(band_first && (row < 4'd2)) &&
                                              !(band_last && (row > 4'd9)) &&
                                              !(first_block && (m == 0)) &&
                                              !(column_last && (m == 2));
      end
    end
  end

  // Window units
  for (genvar t = 0; t < TILES; t++) begin : g_window
    epc_sequencer_window u_window (
      .clk                (clk),
      .rst_n              (rst_n),
      .start              (chosen[t]),
      .start_slot         (start_slot),
      .start_column       (column),
      .start_base         (start_base),
      .start_pending      (start_pending),
      .start_tag          (issue_band[1:0]),
      .start_apply        (apply_next[t]),
      .start_top          (band_first),
      .start_bottom       (band_last),
      .start_left         (first_block),
      .start_right        (column_last),
      .finished           (window_finished[t]),
      .tag                (window_tag[t]),
      .request            (window_request[t]),
      .holding            (window_holding[t]),
      .offer              (window_offer[t]),
      .grant              (window_grant[t]),
      .read_bank          (read_bank[t]),
      .read_slot          (read_slot[t]),
      .read_column        (read_column[t]),
      .read_row           (read_row[t]),
      .share_ahead_valid  (read_valid_next),
      .share_ahead_tag    (read_tag_next),
      .share_ahead_column (read_column_next),
      .share_ahead_high   (read_high_next),
      .share_row          (win_x_row),
      .cancel             (win_cancel),
      .win_valid          (win_valid[t]),
      .win_index          (win_index[t]),
      .win_apply          (win_apply[t]),
      .win_select         (win_select[t])
    );
  end

  // Reads of the next bank grant cycle, gathered by bank for the address
  // and for the tiles that may share them
  for (genvar t = 0; t < TILES; t++) begin : g_wide
    assign bank_wide[t] = 6'(result_bank[t]);
    assign tag_wide[t]  = 6'(window_tag[t]);
    assign row_wide[t]  = 6'(read_row[t]);
    assign slot_wide[t] = 6'(read_slot[t]);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_read
    logic [TILES-1:0] reader;
    for (genvar t = 0; t < TILES; t++) begin : g_tile
      assign reader[t] = read_bank[t][b];
    end
    assign read_valid_next[b]  = |reader;
    assign read_tag_next[b]    = 2'(select_field(reader, tag_wide));
    assign read_column_next[b] = select_field(reader, read_column);
    assign read_row_next[b]    = 4'(select_field(reader, row_wide));
    assign read_slot_next[b]   = 5'(select_field(reader, slot_wide));
    assign read_high_next[b]   = read_row_next[b][3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_x_valid <= '0;
    end else begin
      win_x_valid <= read_valid_next;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_entry
    always_ff @(posedge clk) begin
      win_x_entry[b] <= 8'(read_slot_next[b]) * 8'd6 + 8'(read_column_next[b][5:3]);
    end
  end

  always_ff @(posedge clk) begin
    win_x_row <= read_row_next;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      window_oldest[t] <= window_tag[t] == release_ptr;
    end
  end

  // Streams that are running now will most likely be five banks on when the
  // offers made next cycle reach the banks, so those banks are not offered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_ahead <= '0;
    end else begin
      stream_ahead <= (rd_valid ? 8'(1) << 3'(rd_bank + 3'd5) : 8'd0) |
                      (wr_valid ? 8'(1) << 3'(wr_bank + 3'd5) : 8'd0);
    end
  end

  // Matcher, on the banks that no write-back or running stream holds
  epc_sequencer_match u_match (
    .clk       (clk),
    .rst_n     (rst_n),
    .request   (window_request),
    .bank_open (~port_o_hot & ~stream_ahead),
    .holding   (window_holding),
    .oldest    (window_oldest),
    .offer     (window_offer),
    .grant     (window_grant)
  );

  // Result units
  for (genvar t = 0; t < TILES; t++) begin : g_result
    epc_sequencer_result u_result (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (chosen[t]),
      .push_band   (issue_band),
      .push_column (column),
      .full        (result_full[t]),
      .stage_valid (stage_valid[t]),
      .stage_row   (stage_row[t]),
      .out_band    (out_band_q),
      .out_row     (out_row_q),
      .out_col     (out_col_q),
      .eligible    (result_eligible[t]),
      .bank        (result_bank[t]),
      .entry       (result_entry[t]),
      .plan        (result_plan[t]),
      .settle      (result_settle[t]),
      .success     (result_success[t]),
      .block_done  (result_done[t]),
      .block_band  (result_band[t]),
      .counted     (block_pick[t])
    );
  end

  // Write-back plan
  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar t = 0; t < TILES; t++) begin : g_tile
      assign port_candidates[p][t] = result_eligible[t] & (result_bank[t][0] == 1'(p));
    end
    assign port_pick[p] = round_robin12(port_candidates[p], port_above[p]);
    assign port_pick_bank[p] = 3'(select_field(port_pick[p], bank_wide));
  end

  assign result_plan = port_pick[0] | port_pick[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_above     <= '1;
      port_o_valid   <= '0;
      port_o_hot     <= '0;
      port_a_valid   <= '0;
      port_d1_valid  <= '0;
      port_d2_valid  <= '0;
      port_d2_select <= '0;
      wb_x_valid     <= '0;
    end else begin
      port_o_hot <= '0;
      for (int p = 0; p < 2; p++) begin
        if (|port_pick[p]) begin
          port_above[p] <= before12(port_pick[p]);
          port_o_hot[port_pick_bank[p]] <= 1'b1;
        end
        port_o_valid[p] <= |port_pick[p];
      end
      port_a_valid  <= port_o_valid;
      port_d1_valid <= port_a_valid;
      port_d2_valid <= port_d1_valid;
      for (int p = 0; p < 2; p++) begin
        port_d2_select[p] <= port_d1_valid[p] ? 12'(1) << port_d1_tile[p] : 12'd0;
      end
      for (int b = 0; b < BANKS; b++) begin
        wb_x_valid[b] <= port_d2_valid[b % 2] & (port_d2_bank[b % 2] == 3'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      port_o_tile[p]   <= encode12(port_pick[p]);
      port_o_bank[p]   <= port_pick_bank[p];
      port_x_select[p] <= port_d2_select[p];
      port_x_bank[p]   <= port_d2_bank[p];
      port_x_entry[p]  <= result_entry[port_d2_tile[p]];
    end
    port_a_tile  <= port_o_tile;
    port_a_bank  <= port_o_bank;
    port_d1_tile <= port_a_tile;
    port_d1_bank <= port_a_bank;
    port_d2_tile <= port_d1_tile;
    port_d2_bank <= port_d1_bank;
  end

  // Bank grant cycle. The output stream always gets its bank and the input
  // stream gets its bank unless the output stream holds it. A planned
  // write-back or window read on a bank that a stream takes is cancelled.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      out_hit[b] = rd_valid & (rd_bank == 3'(b));
      in_hit[b]  = wr_valid & (wr_bank == 3'(b)) & ~out_hit[b];
    end
  end

  assign stream_hit = out_hit | in_hit;
  assign wb_go      = wb_x_valid & ~stream_hit;
  assign win_cancel = win_x_valid & stream_hit;

  assign rd_grant = rd_valid;
  assign wr_grant = wr_valid & ~(rd_valid & (rd_bank == wr_bank));

  assign bank_access       = stream_hit | wb_x_valid | win_x_valid;
  assign bank_write        = in_hit | wb_go;
  assign bank_input_select = in_hit;

  // The write-back network registers the staged word a cycle ahead, so it
  // takes the select of the cycle before the bank grant.
  assign port_stage_select = port_d2_select;

  for (genvar b = 0; b < BANKS; b++) begin : g_address
    assign bank_address[b] = out_hit[b]    ? rd_entry :
                             in_hit[b]     ? wr_entry :
                             wb_x_valid[b] ? port_x_entry[b % 2] :
                                             win_x_entry[b];
  end

  // A port writes at most one bank, so its tile succeeds unless a stream
  // takes that bank. The stream banks are compared with the port's bank
  // directly, because the streams sit at the ends of the spine.
  for (genvar p = 0; p < 2; p++) begin : g_port_lost
    assign port_x_lost[p] = (rd_valid & (rd_bank == port_x_bank[p])) |
                            (wr_valid & (wr_bank == port_x_bank[p]));
  end

  assign result_settle  = port_x_select[0] | port_x_select[1];
  assign result_success = (port_x_select[0] & {TILES{~port_x_lost[0]}}) |
                          (port_x_select[1] & {TILES{~port_x_lost[1]}});

  assign stage_clear = result_success;

  // Band table entries are opened a cycle after the band's first block
  // issues, to keep them off the wide fanout of issue. No window of the band
  // can be read or written back that soon.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_open <= 1'b0;
    end else begin
      table_open <= issue & first_block;
    end
  end

  always_ff @(posedge clk) begin
    table_band <= issue_band;
    table_rows <= release_rows;
  end

  // Windows read, counted one tile per cycle
  assign read_done_pick = lowest12(read_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done  <= '0;
      read_event <= 1'b0;
    end else begin
      read_done  <= (read_done & ~read_done_pick) | window_finished;
      read_event <= |read_done_pick;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (window_finished[t]) begin
        read_done_tag[t] <= window_tag[t];
      end
    end
    read_event_tag <= '0;
    for (int t = 0; t < TILES; t++) begin
      if (read_done_pick[t]) begin
        read_event_tag <= read_done_tag[t];
      end
    end
  end

  // Both credit sums are formed beside the release test, which picks one
  assign release_now  = read_valid[release_ptr] & (read_count[release_ptr] == read_width[release_ptr]);
  assign credit_kept  = release_credit - ((release_credit != 5'd0) ? 5'd1 : 5'd0);
  assign credit_added = credit_kept + 5'(read_rows[release_ptr]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid     <= '0;
      read_count     <= '0;
      release_ptr    <= '0;
      release_credit <= '0;
      row_release    <= 1'b0;
    end else begin
      if (table_open) begin
        read_valid[table_band[1:0]] <= 1'b1;
        read_count[table_band[1:0]] <= '0;
      end
      if (read_event) begin
        read_count[read_event_tag] <= read_count[read_event_tag] + 6'd1;
      end
      if (release_now) begin
        read_valid[release_ptr] <= 1'b0;
        release_ptr             <= release_ptr + 2'd1;
      end
      release_credit <= release_now ? credit_added : credit_kept;
      row_release    <= release_credit != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_open) begin
      read_width[table_band[1:0]] <= width;
      read_rows[table_band[1:0]]  <= table_rows;
    end
  end

  // Blocks written back, counted one tile per cycle
  assign block_pick = lowest12(result_done);
  assign ready_now  = write_valid[ready_ptr] & (write_count[ready_ptr] == write_width[ready_ptr]);

  always_ff @(posedge clk) begin
    block_event_band <= '0;
    for (int t = 0; t < TILES; t++) begin
      if (block_pick[t]) begin
        block_event_band <= result_band[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_event <= 1'b0;
      write_valid <= '0;
      write_count <= '0;
      ready_ptr   <= '0;
      band_ready  <= 1'b0;
    end else begin
      block_event <= |block_pick;
      if (table_open) begin
        write_valid[table_band] <= 1'b1;
        write_count[table_band] <= '0;
      end
      if (block_event) begin
        write_count[block_event_band] <= write_count[block_event_band] + 6'd1;
      end
      if (ready_now) begin
        write_valid[ready_ptr] <= 1'b0;
        ready_ptr              <= ready_ptr + 3'd1;
      end
      band_ready <= ready_now;
    end
  end

  always_ff @(posedge clk) begin
    if (table_open) begin
      write_width[table_band] <= width;
    end
  end

endmodule
