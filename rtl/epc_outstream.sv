// Output stream at the east end.
// Each band_ready pulse adds a complete band, and we read the bands in raster
// order from the output half of the running band. A read is requested only
// when the FIFO has room for it counting the reads in flight, because the
// word arrives from bank_rdata three cycles after the grant.
module epc_outstream (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_live_n,
  output logic              out_valid,
  output logic [63:0]       out_data,
  input  logic              out_ready,
  // Only W and H are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [105:0]      pend_cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              pend_valid,
  input  logic [3:0]        take_frame,
  input  logic              take_pending,
  output logic              out_took,
  output logic              rd_valid,
  output logic [2:0]        rd_bank,
  output logic [7:0]        rd_entry,
  input  logic              rd_grant,
  input  logic [7:0][63:0]  bank_rdata,
  input  logic              band_ready,
  output logic [2:0]        out_band,
  output logic [2:0]        out_row,
  output logic [5:0]        out_col
);

  localparam int DEPTH = 8;
  localparam logic [7:0] HALF0_ENTRY = 8'd144;
  localparam logic [7:0] HALF1_ENTRY = 8'd192;

  logic [5:0]  width_last;
  logic [15:0] height_last;
  logic [15:0] band_in_frame;
  logic [15:0] band_in_frame_next;
  logic        frame_last_band;
  logic [3:0]  frame;
  logic [1:0]  bands_ready;
  logic [1:0]  bands_after;
  logic [7:0]  row_entry;

  logic        granted;
  logic        row_last;
  logic        band_last;
  logic        frame_last;
  logic        at_start;
  logic        take;
  logic        room;

  logic [2:0]  flight_valid;
  // Bank of each read in flight, one register a stage. As an unpacked array the three
  // stages were merged by synthesis into one 9-bit memory word, whose register names no
  // longer matched the RTL's in the sign-off comparison.
  logic [2:0]  flight_bank0;
  logic [2:0]  flight_bank1;
  logic [2:0]  flight_bank2;
  logic [3:0]  in_flight;
  logic [3:0]  occupancy;

  logic [63:0] queue_data [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  count;
  logic        push;
  logic        pop_held;
  logic        have_word;
  logic [3:0]  count_kept;
  logic [3:0]  count_popped;
  logic [2:0]  read_next;
  logic        out_valid_held;
  logic [3:0]  count_ready;
  logic [3:0]  count_held;
  logic [2:0]  read_ready;
  logic [2:0]  read_held;
  logic        out_free;
  logic        out_valid_q;

  // Position in the band
  assign granted    = rd_valid & rd_grant;
  assign row_last   = out_col == width_last;
  assign band_last  = row_last & (out_row == 3'd7);
  assign frame_last = band_last & frame_last_band;
  assign at_start   = (out_col == 6'd0) & (out_row == 3'd0) & (band_in_frame == 16'd0);

  // These follow band_in_frame a cycle late, which is safe because a band
  // takes at least 64 grants. It keeps the 16-bit compare and increment off
  // the rd_grant path.
  always_ff @(posedge clk) begin
    band_in_frame_next <= band_in_frame + 16'd1;
    frame_last_band    <= band_in_frame == height_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_col       <= '0;
      out_row       <= '0;
      out_band      <= '0;
      band_in_frame <= '0;
      frame         <= '0;
      rd_bank       <= '0;
      rd_entry      <= HALF0_ENTRY;
      row_entry     <= HALF0_ENTRY;
    end else if (granted) begin
      if (row_last) begin
        out_col <= '0;
        if (out_row == 3'd7) begin
          out_row   <= '0;
          out_band  <= out_band + 3'd1;
          rd_bank   <= '0;
          rd_entry  <= out_band[0] ? HALF0_ENTRY : HALF1_ENTRY;
          row_entry <= out_band[0] ? HALF0_ENTRY : HALF1_ENTRY;
          band_in_frame <= frame_last ? 16'd0 : band_in_frame_next;
          if (frame_last) begin
            frame <= frame + 4'd1;
          end
        end else begin
          out_row   <= out_row + 3'd1;
          rd_bank   <= out_row + 3'd1;
          rd_entry  <= row_entry + 8'd6;
          row_entry <= row_entry + 8'd6;
        end
      end else begin
        out_col <= out_col + 6'd1;
        rd_bank <= rd_bank + 3'd1;
        if (out_col[2:0] == 3'd7) begin
          rd_entry <= rd_entry + 8'd1;
        end
      end
    end
  end

  // Pending configuration, taken at the start of frame take_frame
  assign take = take_pending & ~out_took & at_start & (frame == take_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_took    <= 1'b0;
      width_last  <= 6'd47;
      height_last <= 16'd7;
    end else if (take) begin
      out_took    <= 1'b1;
      width_last  <= pend_cfg[89:84] - 6'd1;
      height_last <= pend_cfg[105:90] - 16'd1;
    end else if (!pend_valid) begin
      out_took <= 1'b0;
    end
  end

  // Read request. The room check counts the request itself as granted and
  // ignores words leaving the FIFO, so it never depends on rd_grant or
  // out_ready.
  assign bands_after = bands_ready + {1'b0, band_ready} - {1'b0, granted & band_last};
  assign in_flight   = {3'd0, flight_valid[0]} + {3'd0, flight_valid[1]} + {3'd0, flight_valid[2]};
  assign occupancy   = count + {3'd0, out_valid_q} + in_flight + {3'd0, rd_valid};
  assign room        = occupancy < 4'(DEPTH + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bands_ready <= '0;
      rd_valid    <= 1'b0;
    end else begin
      bands_ready <= bands_after;
      rd_valid    <= (rd_valid & ~rd_grant) | ((bands_after != 2'd0) & room);
    end
  end

  // Reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], granted};
    end
  end

  always_ff @(posedge clk) begin
    flight_bank0 <= rd_bank;
    flight_bank1 <= flight_bank0;
    flight_bank2 <= flight_bank1;
  end

  // FIFO and output register. out_ready arrives late from the east edge, so
  // every register that it steers gets both next values ready and takes
  // out_ready as the last select.
  assign push           = flight_valid[2];
  assign have_word      = count != 4'd0;
  assign pop_held       = have_word & ~out_valid_q;
  assign out_free       = out_ready | ~out_valid_q;
  assign count_kept     = count + {3'd0, push};
  assign count_popped   = count_kept - 4'd1;
  assign count_ready    = have_word ? count_popped : count_kept;
  assign count_held     = pop_held ? count_popped : count_kept;
  assign read_next      = read_ptr + 3'd1;
  assign read_ready     = have_word ? read_next : read_ptr;
  assign read_held      = pop_held ? read_next : read_ptr;
  assign out_valid_held = out_valid_q | have_word;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_ptr] <= bank_rdata[flight_bank2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      count       <= '0;
      out_valid_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      read_ptr    <= out_ready ? read_ready : read_held;
      count       <= out_ready ? count_ready : count_held;
      out_valid_q <= out_ready ? have_word : out_valid_held;
    end
  end

  // out_data is loaded whenever the output register is free or taken, also
  // with the FIFO empty, since it is read only while out_valid is high. This
  // keeps count off the wide enable.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= queue_data[read_ptr];
    end
  end

  assign out_valid = out_valid_q & rst_live_n;

endmodule
