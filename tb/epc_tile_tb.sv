// Self-checking testbench of epc_tile against the reference model's block vectors
`timescale 1ns/1ps

module epc_tile_tb;

  localparam int MAX_BLOCKS = 512;
  localparam int LINES = 46;
  localparam int SHADOW_BITS = 84;
  localparam int STEADY_BLOCKS = 24;
  localparam int FREE_UNKNOWN_CYCLES = 8;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic win_valid = 1'b0;
  logic [5:0] win_index = '0;
  logic [63:0] win_data = '0;
  logic win_apply = 1'b0;
  logic win_free;
  logic wb_valid;
  logic [2:0] wb_row;
  logic [63:0] wb_data;
  logic wb_ready = 1'b0;
  logic cfg_load = 1'b0;
  logic cfg_data = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  epc_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .win_valid(win_valid),
    .win_index(win_index),
    .win_data(win_data),
    .win_apply(win_apply),
    .win_free(win_free),
    .wb_valid(wb_valid),
    .wb_row(wb_row),
    .wb_data(wb_data),
    .wb_ready(wb_ready),
    .cfg_load(cfg_load),
    .cfg_data(cfg_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test;
  real period_ns = 0.889;
  longint cycle_limit = 200000;

  localparam int MODE_STREAM = 0;
  localparam int MODE_WBSTALL = 1;
  localparam int MODE_CONFIG = 2;
  localparam int MODE_GAPS = 3;
  localparam int MODE_RESET = 4;
  int mode = MODE_STREAM;

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Block vectors: shadow low and high word, 36 window words, 8 result rows
  logic [63:0] block_lines [MAX_BLOCKS * LINES];
  logic [31:0] block_count [1];
  int blocks;

  function automatic logic [83:0] block_shadow(input int k);
    return {block_lines[k * LINES + 1][19:0], block_lines[k * LINES]};
  endfunction

  function automatic logic [63:0] block_word(input int k, input int i);
    return block_lines[k * LINES + 2 + i];
  endfunction

  function automatic logic [63:0] block_row(input int k, input int r);
    return block_lines[k * LINES + 38 + r];
  endfunction

  // $finish ends the run only at the end of the time step, so the pass line checks failed
  logic failed = 1'b0;

  // Blocks cut from the frames of a top case, with the model's output rows of
  // that frame as results. These add kernels with very small and very large
  // sums and sixteen random configurations to the tile's own vectors.
  localparam int FRAME_WORDS = 2048;
  localparam int FRAMES = 16;
  logic [63:0] frame_in [FRAME_WORDS];
  logic [63:0] frame_out [FRAME_WORDS];
  logic [111:0] frame_cfg [FRAMES];
  logic [31:0] frame_counts [3];

  task automatic add_frame_blocks(input string name, input int count);
    int start;
    start = 0;
    frame_counts[0] = '0;
    frame_counts[1] = '0;
    $readmemh({"tests/cases/top_", name, "_count.hex"}, frame_counts);
    if (frame_counts[0] < count || count > FRAMES || frame_counts[1] > FRAME_WORDS) fail($sformatf("case %s does not fit", name));
    $readmemh({"tests/cases/top_", name, "_cfg.hex"}, frame_cfg, 0, frame_counts[0] - 1);
    $readmemh({"tests/cases/top_", name, "_in.hex"}, frame_in, 0, frame_counts[1] - 1);
    $readmemh({"tests/cases/top_", name, "_out.hex"}, frame_out, 0, frame_counts[1] - 1);
    for (int f = 0; f < count; f++) begin
      int width;
      int height;
      width = int'(frame_cfg[f][93:88]);
      height = int'(frame_cfg[f][109:94]);
      if (width < 8 || height < 1) fail($sformatf("case %s frame %0d has W %0d and H %0d", name, f, width, height));
      for (int b = 0; b < height; b++) begin
        for (int c = 0; c < width; c++) begin
          int base;
          if (blocks >= MAX_BLOCKS) fail("too many blocks");
          base = blocks * LINES;
          block_lines[base] = frame_cfg[f][67:4];
          block_lines[base + 1] = 64'(frame_cfg[f][87:68]);
          for (int j = 0; j < 12; j++) begin
            for (int m = 0; m < 3; m++) begin
              int frame_row;
              int column;
              frame_row = 8 * b - 2 + j;
              column = c - 1 + m;
              if (frame_row >= 0 && frame_row < 8 * height && column >= 0 && column < width)
                block_lines[base + 2 + 3 * j + m] = frame_in[start + frame_row * width + column];
              else
                block_lines[base + 2 + 3 * j + m] = '0;
            end
          end
          for (int r = 0; r < 8; r++)
            block_lines[base + 38 + r] = frame_out[start + (8 * b + r) * width + c];
          blocks++;
        end
      end
      start += 8 * width * height;
    end
  endtask

  // Counters that fail reports
  longint edge_count = 0;
  int done_count = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, %0d blocks back)", test, message, edge_count, done_count);
    failed = 1'b1;
    $finish;
  endtask

  // Edge count and the reset seen by the last edge
  logic reset_edge = 1'b1;
  always @(posedge clk) begin
    edge_count++;
    reset_edge = !rst_n;
    if (edge_count > cycle_limit) fail("watchdog");
  end

  // Result side, on the falling edge: the word seen now moves on the next
  // rising edge when wb_ready is set now
  int expected[$];
  int row = 0;
  int mismatches = 0;
  longint row0_edge [MAX_BLOCKS * 2];
  logic waiting = 1'b0;
  logic [2:0] waiting_row = '0;
  logic [63:0] waiting_data = '0;
  logic hold_ready = 1'b0;
  int long_stall_left = 0;
  int last_long_stall = -1;
  longint idle_cycles = 0;

  function automatic logic ready_choice();
    if (hold_ready) return 1'b0;
    case (mode)
      MODE_WBSTALL: begin
        if (long_stall_left > 0) begin
          long_stall_left--;
          return 1'b0;
        end
        if (done_count % 20 == 10 && last_long_stall != done_count) begin
          last_long_stall = done_count;
          long_stall_left = 300 + int'($urandom % 1200);
          return 1'b0;
        end
        return 1'($urandom % 2);
      end
      MODE_GAPS: return ($urandom % 8) != 0;
      default: return 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    logic ready;
    if (reset_edge) begin
      waiting = 1'b0;
      wb_ready = 1'b0;
      if (edge_count > 0 && wb_valid) fail("wb_valid high after a reset edge");
    end else begin
      if (waiting && (!wb_valid || wb_row != waiting_row || wb_data != waiting_data))
        fail("result word fell or changed before it moved");
      ready = ready_choice();
      wb_ready = ready;
      if (wb_valid && ready) begin
        int k;
        idle_cycles = 0;
        if (expected.size() == 0) fail("result word with no block outstanding");
        k = expected[0];
        if (wb_row != 3'(row)) fail($sformatf("block %0d: row %0d came where row %0d was due", k, wb_row, row));
        if (wb_data != block_row(k, row)) begin
          mismatches++;
          $display("mismatch in block %0d row %0d: expected %016h, got %016h", k, row, block_row(k, row), wb_data);
          if (mismatches >= 8) fail("result rows differ from the model");
        end
        if (row == 0) row0_edge[done_count] = edge_count + 1;
        row++;
        if (row == 8) begin
          row = 0;
          void'(expected.pop_front());
          done_count++;
        end
      end
      waiting = wb_valid && !ready;
      waiting_row = wb_row;
      waiting_data = wb_data;
    end
    if (!wb_ready || reset_edge || expected.size() == 0) idle_cycles = 0;
    else idle_cycles++;
    if (idle_cycles > 2000) fail("no result for 2000 cycles with a block outstanding");
  end

  // Window side: every task drives one cycle at a falling edge and returns at
  // the next one
  longint last_word_edge = -100;
  logic working_valid = 1'b0;
  logic [83:0] working = '0;
  logic [83:0] shadow = '0;
  logic shadow_valid = 1'b0;

  task automatic idle_cycle();
    win_valid = 1'b0;
    win_index = 6'($urandom);
    win_data = {$urandom, $urandom};
    win_apply = 1'($urandom);
    cfg_load = 1'b0;
    cfg_data = 1'($urandom);
    @(negedge clk);
  endtask

  task automatic word_cycle(input int k, input int i, input logic apply);
    win_valid = 1'b1;
    win_index = 6'(i);
    win_data = block_word(k, i);
    win_apply = apply;
    cfg_load = 1'b0;
    cfg_data = 1'($urandom);
    last_word_edge = edge_count + 1;
    @(negedge clk);
  endtask

  // win_free is unknown from a window's first word until 8 cycles after its last
  task automatic wait_free();
    while (edge_count < last_word_edge + FREE_UNKNOWN_CYCLES || !win_free) idle_cycle();
  endtask

  task automatic load_shadow(input logic [83:0] bits);
    for (int i = 0; i < SHADOW_BITS; i++) begin
      if (!win_free) fail("win_free fell while the shadow was loading");
      win_valid = 1'b0;
      win_index = 6'($urandom);
      win_data = {$urandom, $urandom};
      cfg_load = 1'b1;
      cfg_data = bits[i];
      @(negedge clk);
    end
    shadow = bits;
    shadow_valid = 1'b1;
  endtask

  // Returns early when a mid-load reset is requested at word cut_at
  task automatic send_window(input int k, input logic apply, input int cut_at);
    int order [36];
    for (int i = 0; i < 36; i++) order[i] = i;
    if (mode == MODE_GAPS) begin
      for (int i = 35; i > 0; i--) begin
        int j;
        int swap;
        j = int'($urandom % (i + 1));
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    for (int i = 0; i < 36; i++) begin
      if (i == cut_at) return;
      if (mode == MODE_GAPS) begin
        int gap;
        gap = int'($urandom % 16);
        if (gap >= 12) gap = 20 + int'($urandom % 30);
        else if (gap >= 4) gap = 0;
        repeat (gap) idle_cycle();
      end
      word_cycle(k, order[i], apply);
    end
    expected.push_back(k);
  endtask

  // Shadow and apply choice, then the window
  task automatic send_block(input int k, input int cut_at);
    logic [83:0] need;
    logic [83:0] next;
    logic apply;
    need = block_shadow(k);
    next = (k + 1 < blocks) ? block_shadow(k + 1) : need;
    wait_free();
    if (mode == MODE_GAPS) repeat ($urandom % 4) idle_cycle();

    if (!working_valid || need != working) begin
      if (!shadow_valid || shadow != need) load_shadow(need);
      apply = 1'b1;
      working = need;
      working_valid = 1'b1;
    end else begin
      apply = 1'b0;
      if (mode == MODE_CONFIG) begin
        case ($urandom % 3)
          0: load_shadow({$urandom, $urandom, $urandom});
          1: if (next != need) load_shadow(next);
          default: begin
            load_shadow(need);
            apply = 1'b1;
          end
        endcase
      end
    end
    send_window(k, apply, cut_at);
  endtask

  // Synchronous reset of a few cycles. wb_ready is low from the cycle before
  // rst_n falls, so no result word moves on a reset edge.
  int resets = 0;

  task automatic tile_reset(input int cycles);
    resets++;
    hold_ready = 1'b1;
    idle_cycle();
    rst_n = 1'b0;
    repeat (cycles) idle_cycle();
    expected.delete();
    row = 0;
    last_word_edge = -100;
    working_valid = 1'b0;
    shadow_valid = 1'b0;
    rst_n = 1'b1;
    hold_ready = 1'b0;
    if (!win_free) fail("win_free low in the first cycle after reset");
  endtask

  task automatic wait_done(input int count);
    while (done_count < count) idle_cycle();
  endtask

  // Blocks in order. The reset run cuts a window in mid-load, a block in
  // mid-compute, results waiting in the output buffer, the first block after
  // a one-cycle reset and a block in its last iteration, and each time resends
  // from the oldest block whose result has not come back.
  task automatic run_blocks();
    int k;
    int first;
    logic [4:0] done_cut;
    first = done_count;
    k = 0;
    done_cut = '0;
    while (k < blocks) begin
      int cut_at;
      cut_at = 36;
      if (mode == MODE_RESET && k == 30 && !done_cut[0]) cut_at = 17;
      send_block(k, cut_at);

      if (mode == MODE_RESET) begin
        logic resume;
        resume = 1'b0;
        if (k == 30 && !done_cut[0]) begin
          done_cut[0] = 1'b1;
          tile_reset(3);
          resume = 1'b1;
        end else if (k == 60 && !done_cut[1]) begin
          done_cut[1] = 1'b1;
          repeat (40) idle_cycle();
          tile_reset(2);
          resume = 1'b1;
        end else if (k == 90 && !done_cut[2]) begin
          done_cut[2] = 1'b1;
          hold_ready = 1'b1;
          repeat (20) idle_cycle();
          while (!wb_valid) idle_cycle();
          repeat (150) idle_cycle();
          tile_reset(4);
          resume = 1'b1;
        end else if (k == 120 && !done_cut[3]) begin
          done_cut[3] = 1'b1;
          tile_reset(1);
          resume = 1'b1;
        end else if (k == 150 && !done_cut[4]) begin
          // The first result row of a block comes out in its last iteration
          done_cut[4] = 1'b1;
          while (!wb_valid) idle_cycle();
          tile_reset(2);
          resume = 1'b1;
        end
        if (resume) begin
          k = done_count - first;
          continue;
        end
      end
      k++;
    end
    wait_done(first + blocks);
  endtask

  initial begin
    real block_cycles;
    if (!$value$plusargs("test=%s", test)) test = "stream";
    case (test)
      "stream": mode = MODE_STREAM;
      "wbstall": mode = MODE_WBSTALL;
      "config": mode = MODE_CONFIG;
      "gaps": mode = MODE_GAPS;
      "reset": mode = MODE_RESET;
      default: fail($sformatf("unknown test %s", test));
    endcase

    block_count[0] = '0;
    $readmemh("tests/cases/tile_count.hex", block_count);
    blocks = int'(block_count[0]);
    if (blocks < STEADY_BLOCKS || blocks > MAX_BLOCKS) fail($sformatf("tile_count.hex gives %0d blocks", blocks));
    $readmemh("tests/cases/tile_blocks.hex", block_lines, 0, blocks * LINES - 1);
    add_frame_blocks("ring", 2);
    add_frame_blocks("tilecfg", 16);
    for (int k = 0; k < STEADY_BLOCKS; k++)
      if (block_shadow(k) != block_shadow(0)) fail("the first blocks must share one configuration");

    // Reset
    repeat (4) idle_cycle();
    rst_n = 1'b1;

    // Steady state: windows back to back, results always taken
    begin
      int saved;
      saved = mode;
      mode = MODE_STREAM;
      for (int k = 0; k < STEADY_BLOCKS; k++) send_block(k, 36);
      wait_done(STEADY_BLOCKS);
      mode = saved;
    end
    block_cycles = real'(row0_edge[STEADY_BLOCKS - 1] - row0_edge[3]) / real'(STEADY_BLOCKS - 4);

    run_blocks();

    repeat (200) idle_cycle();
    if (wb_valid) fail("result word after the last block");
    if (mismatches != 0) fail("result rows differ from the model");
    if (!failed) begin
      $display("%0d blocks checked (%0d back to back, then %0d), %0d resets", done_count, STEADY_BLOCKS, blocks, resets);
      $display("FIGURE block_cycles %0.1f", block_cycles);
      $display("FIGURE cycles %0d", edge_count);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
