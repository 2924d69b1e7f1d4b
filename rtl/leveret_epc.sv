// leveret-epc top: streams, banks, sequencer, networks and twelve tiles
module leveret_epc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        scan_en,
  // Chain 12 is stitched on the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0] scan_out
);

  // Resets
  logic rst_sync_n;
  logic in_live_n;
  logic out_live_n;
  logic ring_rst_sync_n;
  logic ring_live_n;
  logic [11:0] tile_rst_n;

  // Ring and configuration
  logic         hold_request;
  logic         hold_ack;
  logic         hold_fetch;
  logic [105:0] hold_cfg;
  logic         hold_loaded;
  logic [105:0] pend_cfg;
  logic         pend_valid;
  logic         pend_done;
  logic         in_took;
  logic         seq_took;
  logic         out_took;
  logic [3:0]   take_frame;
  logic         take_pending;
  logic         cfg_ready;

  // Streams
  logic         wr_valid;
  logic [2:0]   wr_bank;
  logic [7:0]   wr_entry;
  logic [63:0]  wr_data;
  logic         wr_grant;
  logic         row_done;
  logic         row_release;
  logic         rd_valid;
  logic [2:0]   rd_bank;
  logic [7:0]   rd_entry;
  logic         rd_grant;
  logic         band_ready;
  logic [2:0]   out_band;
  logic [2:0]   out_row;
  logic [5:0]   out_col;

  // Banks
  logic [7:0]        bank_access;
  logic [7:0]        bank_write;
  logic [7:0][7:0]   bank_address;
  logic [7:0][63:0]  bank_wdata;
  logic [7:0][63:0]  bank_rdata;
  logic [1:0][11:0]  port_stage_select;
  logic [7:0]        bank_input_select;

  // Tiles
  logic [11:0]       win_valid;
  logic [11:0][5:0]  win_index;
  logic [11:0][63:0] win_data;
  logic [11:0]       win_apply;
  logic [11:0]       win_free;
  logic [11:0][7:0]  win_select;
  logic [11:0]       wb_valid;
  logic [11:0][2:0]  wb_row;
  logic [11:0][63:0] wb_data;
  logic [11:0]       wb_ready;
  logic [11:0]       stage_valid;
  logic [11:0][2:0]  stage_row;
  logic [11:0]       stage_clear;
  logic [11:0]       cfg_load;
  logic              cfg_data;
  logic [11:0][3:0]  tile_scan_out;

  epc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (rst_sync_n)
  );

  // Each stream port is gated by a synchronizer of its own, placed beside its
  // pin and fed from the main one. It falls with rst_n through the main
  // synchronizer's asynchronous set and rises two edges after the logic
  // behind the port has left reset, so the gate stays a short local path.
  epc_reset_sync u_in_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_sync_n),
    .rst_sync_n  (in_live_n)
  );

  epc_reset_sync u_out_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_sync_n),
    .rst_sync_n  (out_live_n)
  );

  epc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .rst_sync_n  (ring_rst_sync_n)
  );

  // The clk side sees the ring's reset through a two-flop synchronizer, as
  // data: two or three clk edges after ring_rst_sync_n falls or rises, and
  // the ring, which takes it through reset_q, takes this view back as echo.
  epc_sync u_ring_reset_clk_sync (
    .clk      (clk),
    .data_in  (ring_rst_sync_n),
    .data_out (ring_live_n)
  );

  // The tiles take their reset through one plain register each, placed near
  // the tile, so the reset net does not cross the die in one cycle. They
  // enter and leave reset one cycle after the top. The registers are kept apart:
  // synthesis would otherwise merge the twelve equal registers into one, which then
  // drives every tile's reset across the die.
  for (genvar tile = 0; tile < 12; tile++) begin : g_tile_reset
    (* keep *) always_ff @(posedge clk) begin
      tile_rst_n[tile] <= rst_sync_n;
    end
  end

  // Ring and configuration
  epc_ring u_ring (
    .ring_clk     (ring_clk),
    .rst_n        (ring_rst_sync_n),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .hold_request (hold_request),
    .hold_ack     (hold_ack),
    .hold_fetch   (hold_fetch),
    .clk_ring_live (ring_live_n),
    .hold_cfg     (hold_cfg),
    .hold_loaded  (hold_loaded)
  );

  epc_config u_config (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .ring_live_n  (ring_live_n),
    .hold_request (hold_request),
    .hold_cfg     (hold_cfg),
    .hold_loaded  (hold_loaded),
    .hold_ack     (hold_ack),
    .hold_fetch   (hold_fetch),
    .pend_cfg     (pend_cfg),
    .pend_valid   (pend_valid),
    .pend_done    (pend_done)
  );

  assign pend_done = in_took & seq_took & out_took;

  // Streams
  epc_instream u_instream (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .rst_live_n   (in_live_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .cfg_ready    (cfg_ready),
    .pend_cfg     (pend_cfg),
    .pend_valid   (pend_valid),
    .in_took      (in_took),
    .take_frame   (take_frame),
    .take_pending (take_pending),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_entry     (wr_entry),
    .wr_data      (wr_data),
    .wr_grant     (wr_grant),
    .row_done     (row_done),
    .row_release  (row_release)
  );

  epc_outstream u_outstream (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .rst_live_n   (out_live_n),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .pend_cfg     (pend_cfg),
    .pend_valid   (pend_valid),
    .take_frame   (take_frame),
    .take_pending (take_pending),
    .out_took     (out_took),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_entry     (rd_entry),
    .rd_grant     (rd_grant),
    .bank_rdata   (bank_rdata),
    .band_ready   (band_ready),
    .out_band     (out_band),
    .out_row      (out_row),
    .out_col      (out_col)
  );

  // Sequencer
  epc_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .pend_cfg          (pend_cfg),
    .pend_valid        (pend_valid),
    .take_frame        (take_frame),
    .take_pending      (take_pending),
    .seq_took          (seq_took),
    .cfg_ready         (cfg_ready),
    .wr_valid          (wr_valid),
    .wr_bank           (wr_bank),
    .wr_entry          (wr_entry),
    .wr_grant          (wr_grant),
    .row_done          (row_done),
    .row_release       (row_release),
    .rd_valid          (rd_valid),
    .rd_bank           (rd_bank),
    .rd_entry          (rd_entry),
    .rd_grant          (rd_grant),
    .band_ready        (band_ready),
    .out_band          (out_band),
    .out_row           (out_row),
    .out_col           (out_col),
    .bank_access       (bank_access),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .stage_valid       (stage_valid),
    .stage_row         (stage_row),
    .stage_clear       (stage_clear),
    .port_stage_select (port_stage_select),
    .bank_input_select (bank_input_select),
    .win_free          (win_free),
    .win_valid         (win_valid),
    .win_index         (win_index),
    .win_apply         (win_apply),
    .win_select        (win_select),
    .cfg_load          (cfg_load),
    .cfg_data          (cfg_data)
  );

  // Banks
  epc_bank u_bank0 (
    .clk        (clk),
    .access     (bank_access[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_wdata[0]),
    .read_data  (bank_rdata[0])
  );
  epc_bank u_bank1 (
    .clk        (clk),
    .access     (bank_access[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_wdata[1]),
    .read_data  (bank_rdata[1])
  );
  epc_bank u_bank2 (
    .clk        (clk),
    .access     (bank_access[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_wdata[2]),
    .read_data  (bank_rdata[2])
  );
  epc_bank u_bank3 (
    .clk        (clk),
    .access     (bank_access[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_wdata[3]),
    .read_data  (bank_rdata[3])
  );
  epc_bank u_bank4 (
    .clk        (clk),
    .access     (bank_access[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_wdata[4]),
    .read_data  (bank_rdata[4])
  );
  epc_bank u_bank5 (
    .clk        (clk),
    .access     (bank_access[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_wdata[5]),
    .read_data  (bank_rdata[5])
  );
  epc_bank u_bank6 (
    .clk        (clk),
    .access     (bank_access[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_wdata[6]),
    .read_data  (bank_rdata[6])
  );
  epc_bank u_bank7 (
    .clk        (clk),
    .access     (bank_access[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_wdata[7]),
    .read_data  (bank_rdata[7])
  );
  // Networks
  epc_readnet u_readnet (
    .bank_rdata (bank_rdata),
    .select     (win_select),
    .win_data   (win_data)
  );

  epc_wbnet u_wbnet (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .wb_valid          (wb_valid),
    .wb_row            (wb_row),
    .wb_data           (wb_data),
    .wb_ready          (wb_ready),
    .stage_valid       (stage_valid),
    .stage_row         (stage_row),
    .stage_clear       (stage_clear),
    .port_stage_select (port_stage_select),
    .bank_input_select (bank_input_select),
    .wr_data           (wr_data),
    .bank_wdata        (bank_wdata)
  );

  // Tiles 0 to 5 form the south row and 6 to 11 the north row, west to east
  epc_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .win_valid (win_valid[0]),
    .win_index (win_index[0]),
    .win_data  (win_data[0]),
    .win_apply (win_apply[0]),
    .win_free  (win_free[0]),
    .wb_valid  (wb_valid[0]),
    .wb_row    (wb_row[0]),
    .wb_data   (wb_data[0]),
    .wb_ready  (wb_ready[0]),
    .cfg_load  (cfg_load[0]),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[0][2:0], scan_in[0]}),
    .scan_out  (tile_scan_out[0])
  );
  epc_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .win_valid (win_valid[1]),
    .win_index (win_index[1]),
    .win_data  (win_data[1]),
    .win_apply (win_apply[1]),
    .win_free  (win_free[1]),
    .wb_valid  (wb_valid[1]),
    .wb_row    (wb_row[1]),
    .wb_data   (wb_data[1]),
    .wb_ready  (wb_ready[1]),
    .cfg_load  (cfg_load[1]),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[1][2:0], scan_in[1]}),
    .scan_out  (tile_scan_out[1])
  );
  epc_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .win_valid (win_valid[2]),
    .win_index (win_index[2]),
    .win_data  (win_data[2]),
    .win_apply (win_apply[2]),
    .win_free  (win_free[2]),
    .wb_valid  (wb_valid[2]),
    .wb_row    (wb_row[2]),
    .wb_data   (wb_data[2]),
    .wb_ready  (wb_ready[2]),
    .cfg_load  (cfg_load[2]),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[2][2:0], scan_in[2]}),
    .scan_out  (tile_scan_out[2])
  );
  epc_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .win_valid (win_valid[3]),
    .win_index (win_index[3]),
    .win_data  (win_data[3]),
    .win_apply (win_apply[3]),
    .win_free  (win_free[3]),
    .wb_valid  (wb_valid[3]),
    .wb_row    (wb_row[3]),
    .wb_data   (wb_data[3]),
    .wb_ready  (wb_ready[3]),
    .cfg_load  (cfg_load[3]),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[3][2:0], scan_in[3]}),
    .scan_out  (tile_scan_out[3])
  );
  epc_tile u_tile4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .win_valid (win_valid[4]),
    .win_index (win_index[4]),
    .win_data  (win_data[4]),
    .win_apply (win_apply[4]),
    .win_free  (win_free[4]),
    .wb_valid  (wb_valid[4]),
    .wb_row    (wb_row[4]),
    .wb_data   (wb_data[4]),
    .wb_ready  (wb_ready[4]),
    .cfg_load  (cfg_load[4]),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[4][2:0], scan_in[4]}),
    .scan_out  (tile_scan_out[4])
  );
  epc_tile u_tile5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .win_valid (win_valid[5]),
    .win_index (win_index[5]),
    .win_data  (win_data[5]),
    .win_apply (win_apply[5]),
    .win_free  (win_free[5]),
    .wb_valid  (wb_valid[5]),
    .wb_row    (wb_row[5]),
    .wb_data   (wb_data[5]),
    .wb_ready  (wb_ready[5]),
    .cfg_load  (cfg_load[5]),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[5][2:0], scan_in[5]}),
    .scan_out  (tile_scan_out[5])
  );
  epc_tile u_tile6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .win_valid (win_valid[6]),
    .win_index (win_index[6]),
    .win_data  (win_data[6]),
    .win_apply (win_apply[6]),
    .win_free  (win_free[6]),
    .wb_valid  (wb_valid[6]),
    .wb_row    (wb_row[6]),
    .wb_data   (wb_data[6]),
    .wb_ready  (wb_ready[6]),
    .cfg_load  (cfg_load[6]),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[6][2:0], scan_in[6]}),
    .scan_out  (tile_scan_out[6])
  );
  epc_tile u_tile7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .win_valid (win_valid[7]),
    .win_index (win_index[7]),
    .win_data  (win_data[7]),
    .win_apply (win_apply[7]),
    .win_free  (win_free[7]),
    .wb_valid  (wb_valid[7]),
    .wb_row    (wb_row[7]),
    .wb_data   (wb_data[7]),
    .wb_ready  (wb_ready[7]),
    .cfg_load  (cfg_load[7]),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[7][2:0], scan_in[7]}),
    .scan_out  (tile_scan_out[7])
  );
  epc_tile u_tile8 (
    .clk       (clk),
    .rst_n     (tile_rst_n[8]),
    .win_valid (win_valid[8]),
    .win_index (win_index[8]),
    .win_data  (win_data[8]),
    .win_apply (win_apply[8]),
    .win_free  (win_free[8]),
    .wb_valid  (wb_valid[8]),
    .wb_row    (wb_row[8]),
    .wb_data   (wb_data[8]),
    .wb_ready  (wb_ready[8]),
    .cfg_load  (cfg_load[8]),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[8][2:0], scan_in[8]}),
    .scan_out  (tile_scan_out[8])
  );
  epc_tile u_tile9 (
    .clk       (clk),
    .rst_n     (tile_rst_n[9]),
    .win_valid (win_valid[9]),
    .win_index (win_index[9]),
    .win_data  (win_data[9]),
    .win_apply (win_apply[9]),
    .win_free  (win_free[9]),
    .wb_valid  (wb_valid[9]),
    .wb_row    (wb_row[9]),
    .wb_data   (wb_data[9]),
    .wb_ready  (wb_ready[9]),
    .cfg_load  (cfg_load[9]),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[9][2:0], scan_in[9]}),
    .scan_out  (tile_scan_out[9])
  );
  epc_tile u_tile10 (
    .clk       (clk),
    .rst_n     (tile_rst_n[10]),
    .win_valid (win_valid[10]),
    .win_index (win_index[10]),
    .win_data  (win_data[10]),
    .win_apply (win_apply[10]),
    .win_free  (win_free[10]),
    .wb_valid  (wb_valid[10]),
    .wb_row    (wb_row[10]),
    .wb_data   (wb_data[10]),
    .wb_ready  (wb_ready[10]),
    .cfg_load  (cfg_load[10]),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[10][2:0], scan_in[10]}),
    .scan_out  (tile_scan_out[10])
  );
  epc_tile u_tile11 (
    .clk       (clk),
    .rst_n     (tile_rst_n[11]),
    .win_valid (win_valid[11]),
    .win_index (win_index[11]),
    .win_data  (win_data[11]),
    .win_apply (win_apply[11]),
    .win_free  (win_free[11]),
    .wb_valid  (wb_valid[11]),
    .wb_row    (wb_row[11]),
    .wb_data   (wb_data[11]),
    .wb_ready  (wb_ready[11]),
    .cfg_load  (cfg_load[11]),
    .cfg_data  (cfg_data),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[11][2:0], scan_in[11]}),
    .scan_out  (tile_scan_out[11])
  );
  // Scan outputs, before the top's own registers are stitched in
  for (genvar t = 0; t < 12; t++) begin : g_scan
    assign scan_out[t] = tile_scan_out[t][3];
  end

  assign scan_out[12] = 1'b0;

endmodule
