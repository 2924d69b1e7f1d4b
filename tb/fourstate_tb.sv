// Four-state reset check of leveret_epc, with every register unknown at start
`timescale 1ns/1ps

module fourstate_tb;

  localparam int MAX_WORDS = 8192;
  localparam int RING_BITS = 110;
  localparam real CLK_PERIOD_NS = 0.889;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int CYCLE_LIMIT = 8000;
  localparam int DRAIN_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = 'x;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_ready = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        scan_en = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  leveret_epc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #(CLK_PERIOD_NS - 0.444) clk = 1'b1;
      #0.444 clk = 1'b0;
    end
  end

  initial begin
    #3.31;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // First frame of the edges case
  logic [31:0]  case_counts [3];
  logic [111:0] cfg_images [16];
  logic [63:0]  in_words [MAX_WORDS];
  logic [63:0]  out_words [MAX_WORDS];
  int           frame_words;

  initial begin
    $readmemh("tests/cases/top_edges_count.hex", case_counts);
    $readmemh("tests/cases/top_edges_cfg.hex", cfg_images, 0, int'(case_counts[0]) - 1);
    $readmemh("tests/cases/top_edges_in.hex", in_words, 0, int'(case_counts[1]) - 1);
    $readmemh("tests/cases/top_edges_out.hex", out_words, 0, int'(case_counts[1]) - 1);
    frame_words = 8 * int'(cfg_images[0][93:88]) * int'(cfg_images[0][109:94]);
    if ($isunknown(case_counts[1]) || $isunknown(cfg_images[0]) || frame_words < 64 || frame_words > int'(case_counts[1])) begin
      fail("the edges case is missing or unreadable");
    end
    for (int i = 0; i < frame_words; i++) begin
      if ($isunknown({in_words[i], out_words[i]})) fail($sformatf("word %0d of the edges case is unknown", i));
    end
  end

  // Run state
  int   cycle = 0;
  int   in_index = 0;
  logic in_open = 1'b0;
  int   out_index = 0;
  logic checking = 1'b0;
  int   unknowns = 0;
  int   mismatches = 0;
  logic failed = 1'b0;

  task automatic fail(input string message);
    $display("FOURSTATE FAIL %s (cycle %0d, in %0d, out %0d)", message, cycle, in_index, out_index);
    failed = 1'b1;
    $finish;
  endtask

  task automatic unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("unknown %s = %s at %0.3f ns (cycle %0d)", name, value, $realtime, cycle);
    end
    if (unknowns == REPORT_LIMIT) fail($sformatf("%0d unknown values", unknowns));
  endtask

  // The reset synchronizers gate in_ready and out_valid asynchronously, so
  // both must read 0 for the whole reset, even before the first clk edge.
  initial begin
    #0.2;
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      unknown("in_ready, out_valid before the first clk edge", $sformatf("%b, %b", in_ready, out_valid));
    end
  end

  // Ports and tile handshakes, sampled at the falling clk edge when settled
  always @(negedge clk) begin
    if (!rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      unknown("in_ready, out_valid in reset", $sformatf("%b, %b", in_ready, out_valid));
    end
    if (checking) begin
      if ($isunknown(in_ready)) unknown("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(out_valid)) unknown("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(ring_out)) unknown("ring_out", $sformatf("%b", ring_out));
      if ($isunknown(dut.win_valid)) unknown("win_valid", $sformatf("%b", dut.win_valid));
      if ($isunknown(dut.win_free)) unknown("win_free", $sformatf("%b", dut.win_free));
      if ($isunknown(dut.wb_valid)) unknown("wb_valid", $sformatf("%b", dut.wb_valid));
      if ($isunknown(dut.wb_ready)) unknown("wb_ready", $sformatf("%b", dut.wb_ready));
      if ($isunknown(dut.cfg_load)) unknown("cfg_load", $sformatf("%b", dut.cfg_load));
      for (int tile = 0; tile < 12; tile++) begin
        if (dut.win_valid[tile] && $isunknown({dut.win_apply[tile], dut.win_index[tile]})) begin
          unknown($sformatf("win_apply, win_index of tile %0d", tile),
                  $sformatf("%b, %b", dut.win_apply[tile], dut.win_index[tile]));
        end
        if (dut.wb_valid[tile] && $isunknown(dut.wb_row[tile])) begin
          unknown($sformatf("wb_row of tile %0d", tile), $sformatf("%b", dut.wb_row[tile]));
        end
      end
    end
  end

  // Streams. The input is unknown whenever in_valid is low.
  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) fail("watchdog");

    if (in_valid && in_ready) in_index++;

    if (out_valid && out_ready) begin
      if ($isunknown(out_data)) begin
        unknown($sformatf("out_data word %0d", out_index), $sformatf("%h", out_data));
      end else if (out_index >= frame_words) begin
        fail("output word beyond the frame");
      end else if (out_data != out_words[out_index]) begin
        mismatches++;
        $display("mismatch at word %0d, expected %016h, got %016h", out_index, out_words[out_index], out_data);
      end
      out_index++;
    end

    if (in_open && in_index < frame_words) begin
      in_valid <= 1'b1;
      in_data <= in_words[in_index];
    end else begin
      in_valid <= 1'b0;
      in_data <= 'x;
    end

    // One cycle in four without out_ready
    out_ready <= (cycle % 4) != 3;
  end

  // Ring access, changing inputs just after a falling ring_clk edge
  task automatic ring_write(input logic [111:0] image);
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = image[i];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Two idle cycles load the live status, then four shifts bring it out
  task automatic ring_read_status(output logic [3:0] status);
    repeat (2) @(negedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      status[i] = ring_out;
      ring_shift = 1'b1;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
  endtask

  initial begin
    logic [3:0] status;

    // Both resets from time 0 with both clocks running, released ring first
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #2.1 ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(0.3 * CLK_PERIOD_NS) rst_n = 1'b1;

    // Checks start at the first rising clk edge after both resets are released
    @(posedge clk);
    checking = 1'b1;

    wait (in_ready === 1'b1);
    repeat (4) @(negedge ring_clk);
    ring_write(cfg_images[0]);
    ring_read_status(status);
    if (status !== 4'b1001) fail($sformatf("ring status after the update is %04b, expected 1001", status));

    // The clk side takes the update within a few cycles, and between frames
    // the input stream takes it at once
    repeat (4) @(negedge ring_clk);
    @(posedge clk);
    in_open = 1'b1;

    wait (out_index >= frame_words);
    repeat (DRAIN_CYCLES) @(posedge clk);

    if (mismatches != 0) fail($sformatf("%0d output words differ from the model", mismatches));
    if (unknowns != 0) fail($sformatf("%0d unknown values", unknowns));
    if (!failed) $display("FOURSTATE END %0d words in and out, %0d cycles, checked from the first clk edge after reset", frame_words, cycle);
    $finish;
  end

endmodule
