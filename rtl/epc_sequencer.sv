// Block sequencer and bank arbiter.
// We count the rows that the input stream completes, hand the frame's blocks
// in raster order to free tiles, and release input rows and announce output
// bands in order as their windows are read and their results come back.
// Stream accesses take their bank in the grant cycle itself. Write-backs are
// planned three cycles ahead and window reads are matched to the remaining
// banks two cycles ahead, and a window read whose bank a stream takes is
// cancelled and asked for again.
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
  output logic [7:0][11:0]   bank_stage_select,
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
  logic [15:0]         height;
  logic                init_done;
  logic                take;

  // Frame position
  frame_state_t frame_state;
  logic [3:0]   frame;
  logic [19:0]  frame_rows;
  logic [19:0]  rows_needed;
  logic [15:0]  band;
  logic [5:0]   column;
  logic [4:0]   band_slot;
  logic [2:0]   issue_band;
  logic         band_last;
  logic         column_last;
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
  logic [TILES-1:0]        chosen;

  // Configuration load rounds
  logic                    load_active;
  logic [6:0]              load_count;
  logic [TILES-1:0]        load_members;
  logic [TILES-1:0]        load_candidates;

  // Window units
  logic [TILES-1:0]             window_finished;
  logic [TILES-1:0][1:0]        window_tag;
  logic [TILES-1:0][7:0]        window_request;
  logic [TILES-1:0][7:0]        window_grant;
  logic [TILES-1:0][7:0]        read_bank;
  logic [TILES-1:0][7:0]        read_entry;
  logic [TILES-1:0][5:0]        read_column;
  logic [TILES-1:0][3:0]        read_row;
  logic [BANKS-1:0]             share_valid;
  logic [BANKS-1:0][1:0]        share_tag;
  logic [BANKS-1:0][5:0]        share_column;
  logic [BANKS-1:0][3:0]        share_row;
  logic [BANKS-1:0][7:0]        share_entry;

  // Result units
  logic [TILES-1:0]        result_full;
  logic [TILES-1:0]        result_eligible;
  logic [TILES-1:0][7:0]   result_bank;
  logic [TILES-1:0][7:0]   result_entry;
  logic [TILES-1:0]        result_plan;
  logic [TILES-1:0]        result_settle;
  logic [TILES-1:0]        result_success;
  logic [TILES-1:0]        result_done;
  logic [TILES-1:0][2:0]   result_band;
  logic [TILES-1:0]        result_counted;

  // Write-back plan, three cycles ahead of the bank grant
  logic [BANKS-1:0][11:0]  plan_candidates;
  logic [BANKS-1:0][11:0]  plan_pick;
  logic [BANKS-1:0][11:0]  plan_above;
  logic [BANKS-1:0]        wb_a_valid;
  logic [BANKS-1:0][3:0]   wb_a_tile;
  logic [BANKS-1:0]        wb_d1_valid;
  logic [BANKS-1:0][3:0]   wb_d1_tile;
  logic [BANKS-1:0]        wb_d2_valid;
  logic [BANKS-1:0][3:0]   wb_d2_tile;
  logic [BANKS-1:0]        wb_x_valid;
  logic [BANKS-1:0][11:0]  wb_x_select;
  logic [BANKS-1:0][7:0]   wb_x_entry;

  // Window reads in the bank grant cycle
  logic [BANKS-1:0]        win_x_valid;
  logic [BANKS-1:0][7:0]   win_x_entry;

  // Bank grant cycle
  logic [BANKS-1:0]        out_hit;
  logic [BANKS-1:0]        in_hit;
  logic [BANKS-1:0]        stream_hit;
  logic [BANKS-1:0]        wb_go;
  logic [BANKS-1:0]        win_cancel;

  // Band tables. Reads are tracked by running band mod 4 and results by
  // running band mod 8.
  logic [3:0]              read_valid;
  logic [3:0][5:0]         read_width;
  logic [3:0][3:0]         read_rows;
  logic [3:0][5:0]         read_count;
  logic [1:0]              release_ptr;
  logic [4:0]              release_credit;
  logic                    release_now;
  logic [TILES-1:0]        read_done;
  logic [TILES-1:0][1:0]   read_done_tag;
  logic [TILES-1:0]        read_done_pick;
  logic [7:0]              write_valid;
  logic [7:0][5:0]         write_width;
  logic [7:0][5:0]         write_count;
  logic [2:0]              ready_ptr;
  logic                    ready_now;
  logic [TILES-1:0]        block_pick;

  function automatic logic [11:0] before12(input logic [11:0] bits);
    logic [11:0] seen;
    seen[0] = 1'b0;
    for (int i = 1; i < 12; i++) begin
      seen[i] = seen[i-1] | bits[i-1];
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
      width     <= 6'd48;
      height    <= 16'd8;
    end else begin
      if (take) begin
        seq_took  <= 1'b1;
        init_done <= 1'b1;
        width     <= pend_cfg[89:84];
        height    <= pend_cfg[105:90];
      end else if (!pend_valid) begin
        seq_took <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      tile_cfg <= pend_cfg[CFG_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
    end else if (init_done && stale == '0) begin
      cfg_ready <= 1'b1;
    end
  end

  // Frame position
  assign band_last   = band == height - 16'd1;
  assign column_last = column == width - 6'd1;
  assign first_block = column == 6'd0;
  assign band_end    = issue & column_last;
  assign frame_end   = band_end & band_last;

  assign tables_free = ~first_block | (~read_valid[issue_band[1:0]] & ~write_valid[issue_band]);
  assign distance_ok = (issue_band - out_band_q) <= 3'd5;
  assign block_ready = (frame_state == FRAME_RUN) & (frame_rows >= rows_needed) &
                       tables_free & distance_ok;

  always_comb begin
    if (height == 16'd1) begin
      release_rows = 4'd8;
    end else if (band == 16'd0) begin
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
      rows_needed <= '0;
      band        <= '0;
      column      <= '0;
      band_slot   <= '0;
      issue_band  <= '0;
    end else begin
      frame_rows <= frame_rows + 20'(row_done) - (frame_end ? 20'({height, 3'd0}) : 20'd0);

      case (frame_state)
        FRAME_START: begin
          if (init_done && frame_rows != 20'd0 && !load_active) begin
            frame_state <= FRAME_SETUP;
          end
        end
        FRAME_SETUP: begin
          rows_needed <= (height == 16'd1) ? 20'd8 : 20'd10;
          frame_state <= FRAME_RUN;
        end
        default: begin
          if (issue) begin
            column <= column_last ? 6'd0 : column + 6'd1;
          end
          if (band_end) begin
            band_slot  <= (band_slot == 5'd16) ? 5'd0 : band_slot + 5'd8;
            issue_band <= issue_band + 3'd1;
            if (band_last) begin
              band        <= '0;
              frame       <= frame + 4'd1;
              frame_state <= FRAME_START;
            end else begin
              band <= band + 16'd1;
              if (band + 16'd1 == height - 16'd1) begin
                rows_needed <= 20'({height, 3'd0});
              end else begin
                rows_needed <= rows_needed + 20'd8;
              end
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    out_band_q <= out_band;
    out_row_q  <= out_row;
    out_col_q  <= out_col;
  end

  // Tile assignment
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      assignable[t] = (tile_state[t] == TILE_IDLE) & win_free[t] & ~stale[t] &
                      ~load_members[t] & ~result_full[t] & ~read_done[t];
      load_candidates[t] = (tile_state[t] == TILE_IDLE) & win_free[t] & stale[t] &
                           ~load_members[t];
    end
  end

  assign chosen = lowest12(assignable) & {TILES{block_ready}};
  assign issue  = |chosen;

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
        end else if (load_active && load_count == 7'(CFG_BITS - 1) && load_members[t]) begin
          apply_next[t] <= 1'b1;
        end
      end
    end
  end

  // Configuration load. Tiles that are free and hold an old configuration
  // join a round, which shifts the 84 bits to all of them together.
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
      end else if (load_active && load_count == 7'(CFG_BITS - 1)) begin
        stale <= stale & ~load_members;
      end

      if (load_active) begin
        load_count <= load_count + 7'd1;
        if (load_count == 7'(CFG_BITS - 1)) begin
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

  // Window units
  for (genvar t = 0; t < TILES; t++) begin : g_window
    epc_sequencer_window u_window (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (chosen[t]),
      .start_slot   ((band_slot == 5'd0) ? 5'd22 : band_slot - 5'd2),
      .start_column (column),
      .start_tag    (issue_band[1:0]),
      .start_apply  (apply_next[t]),
      .start_top    (band == 16'd0),
      .start_bottom (band_last),
      .start_left   (first_block),
      .start_right  (column_last),
      .finished     (window_finished[t]),
      .tag          (window_tag[t]),
      .request      (window_request[t]),
      .grant        (window_grant[t]),
      .read_bank    (read_bank[t]),
      .read_entry   (read_entry[t]),
      .read_column  (read_column[t]),
      .read_row     (read_row[t]),
      .share_valid  (share_valid),
      .share_tag    (share_tag),
      .share_column (share_column),
      .share_row    (share_row),
      .cancel       (win_cancel),
      .win_valid    (win_valid[t]),
      .win_index    (win_index[t]),
      .win_apply    (win_apply[t]),
      .win_select   (win_select[t])
    );
  end

  // Reads planned for the next bank grant cycle, seen by every tile
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      share_valid[b]  = 1'b0;
      share_tag[b]    = '0;
      share_column[b] = '0;
      share_row[b]    = '0;
      share_entry[b]  = '0;
      for (int t = 0; t < TILES; t++) begin
        share_valid[b]  = share_valid[b] | read_bank[t][b];
        share_tag[b]    = share_tag[b] | (read_bank[t][b] ? window_tag[t] : 2'd0);
        share_column[b] = share_column[b] | (read_bank[t][b] ? read_column[t] : 6'd0);
        share_row[b]    = share_row[b] | (read_bank[t][b] ? read_row[t] : 4'd0);
        share_entry[b]  = share_entry[b] | (read_bank[t][b] ? read_entry[t] : 8'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_x_valid <= '0;
    end else begin
      win_x_valid <= share_valid;
    end
  end

  always_ff @(posedge clk) begin
    win_x_entry <= share_entry;
  end

  // Matcher, on the banks that no write-back holds
  epc_sequencer_match u_match (
    .clk       (clk),
    .rst_n     (rst_n),
    .request   (window_request),
    .bank_open (~wb_a_valid),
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
      .counted     (result_counted[t])
    );
  end

  // Write-back plan
  always_comb begin
    result_plan = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < TILES; t++) begin
        plan_candidates[b][t] = result_eligible[t] & result_bank[t][b];
      end
      plan_pick[b] = round_robin12(plan_candidates[b], plan_above[b]);
      result_plan  = result_plan | plan_pick[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_above  <= '1;
      wb_a_valid  <= '0;
      wb_d1_valid <= '0;
      wb_d2_valid <= '0;
      wb_x_valid  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (|plan_pick[b]) begin
          plan_above[b] <= before12(plan_pick[b]);
        end
        wb_a_valid[b] <= |plan_pick[b];
      end
      wb_d1_valid <= wb_a_valid;
      wb_d2_valid <= wb_d1_valid;
      wb_x_valid  <= wb_d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      wb_a_tile[b]   <= encode12(plan_pick[b]);
      wb_x_select[b] <= wb_d2_valid[b] ? 12'(1) << wb_d2_tile[b] : 12'd0;
      wb_x_entry[b]  <= result_entry[wb_d2_tile[b]];
    end
    wb_d1_tile <= wb_a_tile;
    wb_d2_tile <= wb_d1_tile;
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
  assign bank_stage_select = wb_x_select;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (out_hit[b]) begin
        bank_address[b] = rd_entry;
      end else if (in_hit[b]) begin
        bank_address[b] = wr_entry;
      end else if (wb_x_valid[b]) begin
        bank_address[b] = wb_x_entry[b];
      end else begin
        bank_address[b] = win_x_entry[b];
      end
    end
  end

  always_comb begin
    result_settle  = '0;
    result_success = '0;
    for (int b = 0; b < BANKS; b++) begin
      result_settle  = result_settle | wb_x_select[b];
      result_success = result_success | (wb_go[b] ? wb_x_select[b] : 12'd0);
    end
  end

  assign stage_clear = result_success;

  // Windows read, counted one tile per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= (read_done & ~read_done_pick) | window_finished;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (window_finished[t]) begin
        read_done_tag[t] <= window_tag[t];
      end
    end
  end

  assign read_done_pick = lowest12(read_done);
  assign release_now    = read_valid[release_ptr] & (read_count[release_ptr] == read_width[release_ptr]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid     <= '0;
      read_count     <= '0;
      release_ptr    <= '0;
      release_credit <= '0;
      row_release    <= 1'b0;
    end else begin
      if (issue && first_block) begin
        read_valid[issue_band[1:0]] <= 1'b1;
        read_count[issue_band[1:0]] <= '0;
      end
      for (int t = 0; t < TILES; t++) begin
        if (read_done_pick[t]) begin
          read_count[read_done_tag[t]] <= read_count[read_done_tag[t]] + 6'd1;
        end
      end
      if (release_now) begin
        read_valid[release_ptr] <= 1'b0;
        release_ptr             <= release_ptr + 2'd1;
      end
      release_credit <= release_credit + (release_now ? 5'(read_rows[release_ptr]) : 5'd0) -
                        ((release_credit != 5'd0) ? 5'd1 : 5'd0);
      row_release    <= release_credit != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && first_block) begin
      read_width[issue_band[1:0]] <= width;
      read_rows[issue_band[1:0]]  <= release_rows;
    end
  end

  // Blocks written back, counted one tile per cycle
  assign block_pick     = lowest12(result_done);
  assign result_counted = block_pick;
  assign ready_now      = write_valid[ready_ptr] & (write_count[ready_ptr] == write_width[ready_ptr]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      write_count <= '0;
      ready_ptr   <= '0;
      band_ready  <= 1'b0;
    end else begin
      if (issue && first_block) begin
        write_valid[issue_band] <= 1'b1;
        write_count[issue_band] <= '0;
      end
      for (int t = 0; t < TILES; t++) begin
        if (block_pick[t]) begin
          write_count[result_band[t]] <= write_count[result_band[t]] + 6'd1;
        end
      end
      if (ready_now) begin
        write_valid[ready_ptr] <= 1'b0;
        ready_ptr              <= ready_ptr + 3'd1;
      end
      band_ready <= ready_now;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && first_block) begin
      write_width[issue_band] <= width;
    end
  end

endmodule
