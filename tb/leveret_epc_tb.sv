// Self-checking testbench of leveret_epc against the reference model's vectors
//
// Two mutants of sign-off's draw change nothing at the ports and survive every run. A tile's
// settle counter stopping at 14 in place of 12 leaves every configuration output as it was,
// since only counts 2 to 11 do work. Swapping the cycles of two zero words in a window walk
// leaves the window the tile copies unchanged, since it takes the words in any order.
`timescale 1ns/1ps

module leveret_epc_tb;

  localparam int MAX_WORDS = 8192;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_BANDS = 256;
  localparam int RING_BITS = 110;
  localparam real RING_PERIOD_NS = 10.0;
  localparam logic [3:0] STATUS_ACCEPTED = 4'b1001;
  localparam int SWEEP_POINTS = 12;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic [63:0] out_data;
  logic out_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  leveret_epc dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string run_name;
  string test;
  string case_name;
  real period_ns = 0.889;
  longint cycle_limit = 100000;

  // Clocks. clk_held keeps clk low from its next rising edge on.
  logic clk_held = 1'b0;

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = !clk_held;
      #(high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges walk across clk
  initial begin
    #3.31;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Case data
  logic [63:0] in_words [MAX_WORDS];
  logic [63:0] out_words [MAX_WORDS];
  logic [111:0] cfg_images [MAX_FRAMES];
  logic [31:0] case_counts [3];
  int frames;
  int total_words;
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_start [MAX_FRAMES + 1];
  int frame_first_band [MAX_FRAMES + 1];
  int bands;
  int band_start [MAX_BANDS + 1];
  int band_frame [MAX_BANDS];
  longint band_cycle [MAX_BANDS];

  // Paired cases: a second configuration of the same geometry and its
  // outputs. A frame keeps the set of configurations that all its words
  // matched so far (bit 0 the first, bit 1 the second).
  logic paired = 1'b0;
  logic [63:0] out_alt [MAX_WORDS];
  logic [111:0] cfg_alt [MAX_FRAMES];
  logic [1:0] frame_match [MAX_FRAMES];
  int frame_expect [MAX_FRAMES];

  // Stream state
  longint cycle = 0;
  int in_index = 0;
  int in_limit = 0;
  int out_index = 0;
  int next_band = 0;
  int mismatches = 0;
  logic out_waiting = 1'b0;
  logic [63:0] out_waiting_data = '0;
  int ready_mode = 0;
  int stall_left = 0;
  int stall_count = 0;
  longint idle_cycles = 0;
  logic bench_busy = 1'b0;
  longint window_lost = 0;
  int ring_retries = 0;
  logic in_gaps = 1'b0;
  int in_gap_left = 0;
  realtime clk_rise = 0.0;

  localparam int READY_80 = 1;
  localparam int READY_BACKPRESSURE = 2;

  // $finish ends the run only at the end of the time step, so the pass line checks failed
  logic failed = 1'b0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, in %0d, out %0d)", test, message, cycle, in_index, out_index);
    failed = 1'b1;
    $finish;
  endtask

  // A miss that leaves the test running, so that the later checks of the
  // same test still report
  task automatic flag(input string message);
    $display("BENCH FAIL %s: %s (cycle %0d, in %0d, out %0d)", test, message, cycle, in_index, out_index);
    failed = 1'b1;
  endtask

  function automatic logic [111:0] default_image();
    logic [111:0] image;
    image = '0;
    image[13:4] = 10'd144;
    image[23:14] = 10'd96;
    image[33:24] = 10'd24;
    image[43:34] = 10'd64;
    image[53:44] = 10'd16;
    image[63:54] = 10'd4;
    image[79:64] = 16'd32640;
    image[87:80] = 8'd32;
    image[93:88] = 6'd48;
    image[109:94] = 16'd8;
    return image;
  endfunction

  function automatic logic same_configuration(input logic [111:0] a, input logic [111:0] b);
    return a[109:4] == b[109:4];
  endfunction

  // Case loading
  task automatic load_case(input string name);
    int words;
    case_counts[0] = '0;
    case_counts[1] = '0;
    case_counts[2] = '0;
    $readmemh({"tests/cases/top_", name, "_count.hex"}, case_counts);
    frames = int'(case_counts[0]);
    total_words = int'(case_counts[1]);
    if (frames < 1 || frames > MAX_FRAMES) fail($sformatf("case %s has %0d frames", name, frames));
    if (total_words < 1 || total_words > MAX_WORDS) fail($sformatf("case %s has %0d words", name, total_words));
    if (case_counts[2] != case_counts[1]) fail($sformatf("case %s has %0d input and %0d output words", name, case_counts[1], case_counts[2]));
    $readmemh({"tests/cases/top_", name, "_cfg.hex"}, cfg_images, 0, frames - 1);
    $readmemh({"tests/cases/top_", name, "_in.hex"}, in_words, 0, total_words - 1);
    $readmemh({"tests/cases/top_", name, "_out.hex"}, out_words, 0, total_words - 1);

    words = 0;
    bands = 0;
    for (int f = 0; f < frames; f++) begin
      frame_width[f] = int'(cfg_images[f][93:88]);
      frame_height[f] = int'(cfg_images[f][109:94]);
      if (frame_width[f] < 8 || frame_width[f] > 48 || frame_height[f] < 1)
        fail($sformatf("case %s frame %0d has W %0d and H %0d", name, f, frame_width[f], frame_height[f]));
      frame_start[f] = words;
      frame_first_band[f] = bands;
      for (int b = 0; b < frame_height[f]; b++) begin
        if (bands >= MAX_BANDS) fail("too many bands");
        band_start[bands] = words + 8 * frame_width[f] * b;
        band_frame[bands] = f;
        band_cycle[bands] = -1;
        bands++;
      end
      words += 8 * frame_width[f] * frame_height[f];
    end
    frame_start[frames] = words;
    frame_first_band[frames] = bands;
    band_start[bands] = words;
    if (words != total_words) fail($sformatf("case %s frames hold %0d words, counts say %0d", name, words, total_words));
  endtask

  task automatic load_paired(input string name);
    int differ;
    $readmemh({"tests/cases/top_", name, "_alt_cfg.hex"}, cfg_alt, 0, frames - 1);
    $readmemh({"tests/cases/top_", name, "_alt_out.hex"}, out_alt, 0, total_words - 1);
    for (int f = 0; f < frames; f++) begin
      if (cfg_alt[f][109:88] != cfg_images[f][109:88] || same_configuration(cfg_alt[f], cfg_images[f]))
        fail($sformatf("case %s frame %0d needs the same W and H and another kernel, T or G in its pair", name, f));
      differ = 0;
      for (int i = frame_start[f]; i < frame_start[f + 1]; i++)
        if (out_alt[i] != out_words[i]) differ++;
      if (differ == 0) fail($sformatf("case %s frame %0d gives the same words under both configurations", name, f));
      frame_match[f] = 2'b11;
      frame_expect[f] = -1;
    end
    paired = 1'b1;
  endtask

  // A word that matches neither configuration, or one that the frame's
  // earlier words ruled out, means the frame ran with a mixture
  task automatic check_paired(input int f, input logic [63:0] data);
    logic [1:0] match;
    match = {data == out_alt[out_index], data == out_words[out_index]};
    if ((frame_match[f] & match) == 2'b00 || (frame_expect[f] >= 0 && !match[frame_expect[f]])) begin
      $display("frame %0d word %0d: first configuration %016h, second %016h, got %016h, frame matched %02b so far, expected %0d",
               f, out_index - frame_start[f], out_words[out_index], out_alt[out_index], data, frame_match[f], frame_expect[f]);
      fail($sformatf("frame %0d ran with neither configuration throughout", f));
    end
    frame_match[f] &= match;
  endtask

  // Streams, checks and output back-pressure, all on the rising clk edge
  always @(posedge clk) begin
    cycle++;
    clk_rise = $realtime;
    if (cycle > cycle_limit) fail("watchdog");

    if (rst_n) begin
      if (out_waiting && (!out_valid || out_data != out_waiting_data))
        fail("out_valid fell or out_data changed before the word moved");

      if (in_valid && in_ready) begin
        in_index++;
        idle_cycles = 0;
        if (in_gaps && $urandom % 4 == 0) in_gap_left = 1 + int'($urandom % 6);
      end

      if (out_valid && out_ready) begin
        int f;
        int offset;
        idle_cycles = 0;
        if (out_index >= total_words) fail("output word beyond the end of the case");
        f = band_frame[next_band > 0 ? next_band - 1 : 0];
        if (next_band < bands && out_index == band_start[next_band]) begin
          band_cycle[next_band] = cycle;
          f = band_frame[next_band];
          next_band++;
        end
        if (paired) check_paired(f, out_data);
        else if (out_data != out_words[out_index]) begin
          offset = out_index - frame_start[f];
          mismatches++;
          $display("mismatch at word %0d: frame %0d row %0d column %0d, expected %016h, got %016h",
                   out_index, f, offset / frame_width[f], offset % frame_width[f], out_words[out_index], out_data);
          if (mismatches >= 8) fail("output words differ from the model");
        end
        if (ready_mode == READY_BACKPRESSURE) begin
          int position;
          int band;
          band = next_band - 1;
          position = out_index - band_start[band];
          if (band == 6 && position == 32) stall_left = 10000;
          else if (position % 12 == band % 12) begin
            stall_left = 1 + stall_count % 16;
            stall_count++;
          end
        end
        out_index++;
      end

      out_waiting = out_valid && !out_ready;
      out_waiting_data = out_data;
    end else begin
      out_waiting = 1'b0;
      if (cycle > 2 && (in_ready || out_valid)) fail("in_ready or out_valid high while rst_n is low");
    end

    // Output slots lost in the steady window
    if (next_band > 0 && next_band < bands) begin
      if (out_ready && !out_valid) window_lost++;
    end

    if (!out_ready || bench_busy || in_index >= in_limit) idle_cycles = 0;
    else idle_cycles++;
    if (idle_cycles > 4000) fail("no transfer for 4000 cycles");

    // Input gaps start only after a word has moved
    if (in_index < in_limit && in_gap_left == 0) begin
      in_valid <= 1'b1;
      in_data <= in_words[in_index];
    end else begin
      in_valid <= 1'b0;
      in_data <= {$urandom, $urandom};
      if (in_gap_left > 0) in_gap_left--;
    end

    if (ready_mode == READY_80) out_ready <= (cycle % 5) != 4;
    else if (stall_left > 0) begin
      out_ready <= 1'b0;
      stall_left--;
    end else out_ready <= 1'b1;
  end

  // Ring access: every task starts and ends just after a falling ring_clk edge
  task automatic ring_wait(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_send(input logic [111:0] bits, input int count, input logic update_while_shifting);
    bench_busy = 1'b1;
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_update = update_while_shifting;
      ring_in = bits[i];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
    bench_busy = 1'b0;
  endtask

  task automatic ring_pulse_update();
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  // Two idle cycles load the live status, then four shifts bring it out
  task automatic ring_read_status(output logic [3:0] status);
    bench_busy = 1'b1;
    ring_wait(2);
    for (int i = 0; i < 4; i++) begin
      status[i] = ring_out;
      ring_shift = 1'b1;
      ring_in = 1'b0;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    bench_busy = 1'b0;
  endtask

  task automatic expect_status(input logic [3:0] expected, input string what);
    logic [3:0] status;
    ring_read_status(status);
    if (status !== expected)
      fail($sformatf("ring status after %s is %04b (loaded ignored refused busy), expected %04b", what, status, expected));
  endtask

  // An update that finds busy still high is sent again, since the spec gives no bound on the handshake
  task automatic ring_commit(input logic [111:0] image, input string what);
    logic [3:0] status;
    for (int attempt = 0; attempt < 16; attempt++) begin
      ring_pulse_update();
      ring_read_status(status);
      if (status == STATUS_ACCEPTED) return;
      if (status[0] !== 1'b1 || status[2] !== 1'b1)
        fail($sformatf("ring status after %s is %04b, expected %04b", what, status, STATUS_ACCEPTED));
      ring_retries++;
      ring_wait(8);
      ring_send(image, RING_BITS, 1'b0);
    end
    fail($sformatf("ring stayed busy through 16 attempts of %s", what));
  endtask

  task automatic ring_write(input logic [111:0] image, input string what);
    ring_send(image, RING_BITS, 1'b0);
    ring_commit(image, what);
  endtask

  // Ring reset, released in the low half of ring_clk just after a rising edge
  task automatic ring_reset(input int cycles, input logic hold_update);
    @(posedge ring_clk);
    #1.7 ring_rst_n = 1'b0;
    ring_update = hold_update;
    repeat (cycles) @(posedge ring_clk);
    #2.0 ring_rst_n = 1'b1;
  endtask

  // Word and band pointers restart at a frame after a clk reset
  task automatic restart_at(input int f);
    in_index = frame_start[f];
    in_limit = frame_start[f];
    out_index = frame_start[f];
    next_band = frame_first_band[f];
  endtask

  // rst_n falls at a fraction of the clk period after a rising edge, and the
  // ports must fall in the same instant
  task automatic clk_reset(input real fall_phase, input int cycles, input real rise_phase, input int next_frame);
    @(posedge clk);
    #(fall_phase * period_ns);
    rst_n = 1'b0;
    #0.001;
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("in_ready %b and out_valid %b just after rst_n fell at phase %0.2f", in_ready, out_valid, fall_phase));
    restart_at(next_frame);
    repeat (cycles) @(posedge clk);
    #(rise_phase * period_ns);
    if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("in_ready or out_valid high while rst_n is low");
    rst_n = 1'b1;
  endtask

  task automatic wait_output_started(input int f);
    wait (out_index > frame_start[f]);
  endtask

  task automatic wait_output_done(input int f);
    wait (out_index >= frame_start[f + 1]);
  endtask

  function automatic int next_change(input int f);
    for (int g = f + 1; g < frames; g++)
      if (!same_configuration(cfg_images[g], cfg_images[g - 1])) return g;
    return frames;
  endfunction

  // Frames in order, each configuration sent through the ring and the input
  // held at a frame boundary until its update is accepted. An update waits for
  // the output stream to start the frame of the previous update, because busy
  // stays high until then.
  task automatic run_frames();
    int last;
    int f;
    if (same_configuration(cfg_images[0], default_image())) begin
      expect_status(4'b0000, "reset");
    end else begin
      ring_write(cfg_images[0], "the first update");
    end
    last = 0;
    f = next_change(0);
    in_limit = frame_start[f];
    while (f < frames) begin
      ring_send(cfg_images[f], RING_BITS, 1'b0);
      wait_output_started(last);
      // An update goes to the frame after the one being counted, so with
      // input gaps we wait until the input has reached frame f - 1
      wait (in_index > frame_start[f - 1]);
      ring_wait(4);
      ring_commit(cfg_images[f], $sformatf("the update of frame %0d", f));
      last = f;
      f = next_change(f);
      in_limit = frame_start[f];
    end
    wait_output_done(frames - 1);
  endtask

  // Design review R4: a ring reset with an accepted update pending, an
  // update while busy (ignored) and updates with W or H out of range
  // (refused), each followed by a frame under the configuration it must
  // keep. Frames: A, B, B.
  task automatic run_ring();
    logic [3:0] status;
    logic [111:0] wide_image;
    logic [111:0] empty_image;

    expect_status(4'b0000, "reset");

    // ring_update is sampled only while ring_shift is low
    ring_send(cfg_images[0], RING_BITS, 1'b1);
    ring_commit(cfg_images[0], "the update of frame 0");

    // Ring reset alone after the clk side has taken A
    ring_reset(3, 1'b0);
    ring_wait(3);
    expect_status(4'b0000, "a ring reset");
    in_limit = frame_start[1];

    // B, then one shift and a second update while B is still busy. The
    // shifted image has W 40 and H 32768, so taking it would change frame 1.
    ring_send(cfg_images[1], RING_BITS, 1'b0);
    wait_output_started(0);
    ring_wait(4);
    ring_pulse_update();
    ring_send({111'b0, 1'b1}, 1, 1'b0);
    ring_pulse_update();
    ring_read_status(status);
    if (status[3:1] !== 3'b110)
      fail($sformatf("ring status after an update while busy is %04b, expected 110x", status));
    in_limit = frame_start[2];

    // Out of range while idle: W above, W below and H zero
    wait_output_started(1);
    ring_wait(4);
    wide_image = cfg_images[1];
    wide_image[93:88] = 6'd49;
    ring_send(wide_image, RING_BITS, 1'b0);
    ring_pulse_update();
    expect_status(4'b1110, "an update with W = 49");
    wide_image[93:88] = 6'd7;
    ring_send(wide_image, RING_BITS, 1'b0);
    ring_pulse_update();
    expect_status(4'b1110, "an update with W = 7");
    empty_image = cfg_images[1];
    empty_image[109:94] = 16'd0;
    ring_send(empty_image, RING_BITS, 1'b0);
    ring_pulse_update();
    expect_status(4'b1110, "an update with H = 0");

    // A clk reset fetches the hold register, which must still hold B
    wait_output_done(1);
    clk_reset(0.37, 6, 0.61, 2);
    in_limit = frame_start[3];
    wait_output_done(2);
  endtask

  // Design review R5 and R6 on clk: resets in mid-traffic at several
  // phases, each followed by a frame from the first cycle that in_ready is
  // high. Frames: defaults (cut), B (cut), B (cut), C. C is shifted into the
  // ring while the resets go on.
  task automatic run_clkreset();
    logic shifted;
    if (!same_configuration(cfg_images[0], default_image())) fail("frame 0 of this case must use the defaults");
    expect_status(4'b0000, "reset");
    in_limit = frame_start[1];

    ring_send(cfg_images[1], RING_BITS, 1'b0);
    wait_output_started(0);
    ring_wait(4);
    ring_commit(cfg_images[1], "the update of frame 1");

    shifted = 1'b0;
    fork
      begin
        ring_send(cfg_images[3], RING_BITS, 1'b0);
        shifted = 1'b1;
      end
    join_none

    wait (out_index >= frame_start[0] + 40 && in_index < frame_start[1]);
    clk_reset(0.1, 5, 0.5, 1);
    in_limit = frame_start[2];

    wait (out_index >= frame_start[1] + 25);
    clk_reset(0.5, 9, 0.9, 2);
    in_limit = frame_start[3];

    wait (shifted);
    wait_output_started(2);
    ring_wait(4);
    ring_commit(cfg_images[3], "the update after two clk resets");
    if (out_index >= frame_start[3] - 100) fail("frame 2 ended before the third reset");
    clk_reset(0.9, 3, 0.2, 3);
    in_limit = frame_start[4];
    wait_output_done(3);
  endtask

  // Design review R6 on ring_clk: ring resets in mid-traffic. An update held
  // through the reset and the first three edges after ring_rst_n rises must
  // be ignored. After the second reset a short shift starts on the fourth
  // edge, the first out of reset, and the three ignored shifts before it
  // would otherwise land in w00[7:5]. Frames: A, C with w00[7:0] zero.
  task automatic run_ringreset();
    logic [111:0] image;

    ring_write(cfg_images[0], "the update of frame 0");
    in_limit = frame_start[1];
    wait_output_started(0);
    ring_wait(4);

    ring_reset(2, 1'b1);
    ring_wait(4);
    ring_update = 1'b0;
    expect_status(4'b0000, "an update held through a ring reset");

    image = cfg_images[1];
    if (image[11:4] != 8'h00) fail("frame 1 of this case needs w00[7:0] at zero");
    ring_reset(3, 1'b0);
    @(negedge ring_clk);
    bench_busy = 1'b1;
    for (int i = 0; i < RING_BITS - 9; i++) begin
      ring_shift = 1'b1;
      ring_in = i < 3 ? 1'b1 : image[i + 9];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    bench_busy = 1'b0;
    ring_commit(image, "the update after a ring reset");
    in_limit = frame_start[2];
    wait_output_done(1);
  endtask

  // Design review S2: an update lands while the input stream stands at a set
  // word and the output stream is still on frame N. The input is held there
  // until the ring reports the update accepted, so the clk side has taken it
  // with exactly that many words counted. By the specification the update
  // goes to the first frame that starts at or after that word. The four
  // updates land at the start of frame N+1, inside N+1, one word before the
  // start of N+1 and one word after it. Frame N is 40 or 48 blocks wide, or
  // its last word is still held back, so the sequencer is still handing out
  // blocks of N at that moment.
  task automatic run_s2();
    int change;
    int previous;
    int frame_n;
    int word;
    int target;
    string place;

    ring_write(cfg_images[0], "the first update");
    previous = 0;
    change = next_change(0);
    for (int j = 0; j < 4; j++) begin
      if (change >= frames) fail("case s2 has fewer than four changes");
      case (j)
        0: begin
          frame_n = change - 1;
          word = frame_start[change];
          place = "at the start of frame N+1";
        end
        1: begin
          frame_n = change - 2;
          word = frame_start[change - 1] + 2 * frame_width[change - 1] + 3;
          place = "inside frame N+1";
        end
        2: begin
          frame_n = change - 1;
          word = frame_start[change] - 1;
          place = "one word before frame N+1";
        end
        default: begin
          frame_n = change - 2;
          word = frame_start[change - 1] + 1;
          place = "one word into frame N+1";
        end
      endcase

      // The case must put the change where the specification puts it
      target = 0;
      while (frame_start[target] < word) target++;
      if (target != change || frame_n < previous)
        fail($sformatf("case s2 changes at frame %0d, but an update at word %0d goes to frame %0d", change, word, target));

      // The image goes in while the input waits, so that frames N and N+1
      // then flow with no pause until the input reaches its word
      ring_send(cfg_images[change], RING_BITS, 1'b0);
      in_limit = word;
      wait (in_index == word);
      wait_output_started(frame_n);
      ring_wait(3);
      ring_commit(cfg_images[change], $sformatf("the update of frame %0d", change));

      if (in_index != word || out_index >= frame_start[frame_n + 1])
        fail($sformatf("the update of frame %0d missed its moment: input at word %0d, output at word %0d", change, in_index, out_index));
      $display("update of frame %0d taken %s (N = %0d): input at word %0d, output at word %0d of frame %0d",
               change, place, frame_n, word, out_index - frame_start[frame_n], frame_n);

      previous = change;
      change = next_change(change);
    end
    in_limit = total_words;
    wait_output_done(frames - 1);
  endtask

  // An asynchronous edge on a clk edge would race the synchronizers in
  // simulation, so we move such an edge 40 ps later
  function automatic realtime clear_of_clk(input realtime at);
    real phase;
    phase = (at - clk_rise) - period_ns * $floor((at - clk_rise) / period_ns);
    if (phase < 0.02 || phase > period_ns - 0.02) return at + 0.04;
    return at;
  endfunction

  task automatic ring_send_from(input logic [111:0] bits, input int first);
    bench_busy = 1'b1;
    for (int i = first; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = bits[i];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    bench_busy = 1'b0;
  endtask

  function automatic logic [111:0] paired_image(input int which, input int f);
    return which == 0 ? cfg_images[f] : cfg_alt[f];
  endfunction

  // Points of a sweep must span one ring_clk period with no gap above a clk period
  task automatic check_sweep(input string what, input real offsets [SWEEP_POINTS], input int count);
    real lowest;
    real highest;
    real step;
    real gap;
    if (count != SWEEP_POINTS) fail($sformatf("%s ran %0d of %0d points", what, count, SWEEP_POINTS));
    lowest = offsets[0];
    highest = offsets[0];
    gap = 0.0;
    for (int i = 0; i < SWEEP_POINTS; i++) begin
      if (offsets[i] < lowest) lowest = offsets[i];
      if (offsets[i] > highest) highest = offsets[i];

      // Step to the next point up, wrapping round the period
      step = RING_PERIOD_NS;
      for (int k = 0; k < SWEEP_POINTS; k++) begin
        real ahead;
        ahead = offsets[k] - offsets[i];
        if (ahead <= 0.0) ahead += RING_PERIOD_NS;
        if (ahead < step) step = ahead;
      end
      if (step > gap) gap = step;
    end
    $display("%s: %0d of %0d points, %0.3f to %0.3f ns, largest step %0.3f ns",
             what, count, SWEEP_POINTS, lowest, highest, gap);
    if (gap > period_ns || lowest < 0.0 || highest >= RING_PERIOD_NS)
      fail($sformatf("%s does not cover one ring_clk period in steps of at most %0.3f ns", what, period_ns));
  endtask

  // The frame after a point must have matched exactly one configuration
  task automatic expect_frame(input int f, input int which, input string what);
    if (frame_match[f] != (2'b01 << which))
      fail($sformatf("frame %0d after %s matched %02b, expected configuration %0d alone", f, what, frame_match[f], which));
  endtask

  // Design review S3 (a): a clk reset ends while the ring is idle, and an
  // update lands on a ring_clk edge a set number of periods plus 0.2 to
  // 9.4 ns after the release. The fetch is asked for only once the reset
  // has ended and crosses a two-flop synchronizer on ring_clk, so it cannot
  // reach the ring within one ring_clk period of the release. Three periods
  // later it reaches the ring on the update's edge or one edge before it. An
  // update that finds busy low is taken and serves the fetch, a later one
  // is ignored. The frame after the reset must run with the configuration
  // of the hold register that the ring status implies. Frame f is the frame
  // after the first point.
  task automatic fetch_sweep(input int f, input real reset_ns, input int periods, input string what, inout int hold,
                             inout logic [3:0] status, output int taken, output int ignored);
    real offsets [SWEEP_POINTS];
    realtime start;
    realtime fall_at;
    realtime rise_at;
    int count;

    taken = 0;
    ignored = 0;
    count = 0;
    for (int i = 0; i <= SWEEP_POINTS; i++) begin
      // The status after a point tells whether its update was taken
      if (i > 0) begin
        ring_read_status(status);
        if (status == 4'b1000) begin
          hold = 1 - hold;
          taken++;
        end else if (status == 4'b1100) begin
          ignored++;
        end else begin
          fail($sformatf("ring status after %s point %0d is %04b, expected 1000 or 1100", what, i - 1, status));
        end
      end
      if (i == SWEEP_POINTS) begin
        wait_output_done(f + i - 1);
        expect_frame(f + i - 1, hold, $sformatf("%s point %0d", what, i - 1));
        break;
      end
      ring_send_from(paired_image(1 - hold, f + i), 4);
      if (i > 0) begin
        wait_output_done(f + i - 1);
        expect_frame(f + i - 1, hold, $sformatf("%s point %0d", what, i - 1));
      end

      // The update lands on the fourth ring_clk edge after start, or that
      // many periods later
      @(posedge ring_clk);
      start = $realtime;
      rise_at = clear_of_clk(start + 4 * RING_PERIOD_NS - 0.2 - i * RING_PERIOD_NS / SWEEP_POINTS);
      fall_at = clear_of_clk(rise_at - reset_ns);
      offsets[i] = start + 4 * RING_PERIOD_NS - rise_at;
      fork
        begin
          #(fall_at - start) rst_n = 1'b0;
          #0.001;
          if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("in_ready or out_valid high just after rst_n fell");
          restart_at(f + i);
          #(rise_at - fall_at - 0.001) rst_n = 1'b1;
        end
        begin
          #((3.5 + periods) * RING_PERIOD_NS) ring_update = 1'b1;
          #(RING_PERIOD_NS) ring_update = 1'b0;
        end
      join
      in_limit = frame_start[f + i + 1];
      count++;

      // At idle the fetched entry is active everywhere within a few cycles,
      // so busy is low again once the frame has started
      wait (in_index > frame_start[f + i]);
      ring_wait(4);
    end
    check_sweep(what, offsets, count);
    $display("%s: %0d updates taken, %0d ignored", what, taken, ignored);
  endtask

  // Design review S3 (b): a ring reset falls 0.6 to 9.8 ns after the ring_clk
  // edge that raised an update's request, so from before the clk side takes
  // it to just before the next ring_clk edge. Frame F is in flight at the
  // input, the sequencer, the tiles and the output. A taken update keeps
  // busy high through the reset and goes to frame F+1, a cancelled one goes
  // nowhere, and no frame up to F changes. Frames F and F+1 of point j are
  // f + 2j and f + 2j + 1.
  task automatic ring_reset_sweep(input int f, input string what, inout int active,
                                  inout logic [3:0] status, output int taken, output int cancelled);
    real offsets [SWEEP_POINTS];
    realtime landing;
    realtime fall_at;
    int count;
    int frame_f;
    int position;

    taken = 0;
    cancelled = 0;
    count = 0;
    for (int j = 0; j < SWEEP_POINTS; j++) begin
      frame_f = f + 2 * j;
      ring_read_status(status);
      if (status != (j == 0 ? 4'b1000 : 4'b0000))
        fail($sformatf("ring status before %s point %0d is %04b", what, j, status));
      ring_send_from(paired_image(1 - active, frame_f + 1), 4);

      // The output starts frame F while its last rows are still held back
      frame_expect[frame_f] = active;
      in_limit = frame_start[frame_f] + 6 * frame_width[frame_f] * frame_height[frame_f];
      wait_output_started(frame_f);
      @(negedge ring_clk);
      ring_update = 1'b1;
      in_limit = frame_start[frame_f + 2];
      @(posedge ring_clk);
      landing = $realtime;
      position = in_index;
      if (position + 16 > frame_start[frame_f + 1] || out_index >= frame_start[frame_f + 1])
        fail($sformatf("%s point %0d: the update landed at input word %0d and output word %0d, not inside frame %0d",
                       what, j, position, out_index, frame_f));
      fall_at = clear_of_clk(landing + RING_PERIOD_NS - 0.2 - j * RING_PERIOD_NS / SWEEP_POINTS);
      offsets[j] = fall_at - landing;
      fork
        begin
          #(fall_at - landing) ring_rst_n = 1'b0;
        end
        begin
          @(negedge ring_clk);
          ring_update = 1'b0;
        end
      join
      repeat (3) @(posedge ring_clk);
      #2.0 ring_rst_n = 1'b1;
      ring_wait(3);

      // busy survives the ring reset only for an update that the clk side took
      ring_read_status(status);
      if (status == 4'b0001) begin
        active = 1 - active;
        taken++;
      end else if (status == 4'b0000) begin
        cancelled++;
      end else begin
        fail($sformatf("ring status after %s point %0d is %04b, expected 0001 or 0000", what, j, status));
      end
      if (out_index > frame_start[frame_f + 1]) fail($sformatf("frame %0d left before its configuration was known", frame_f + 1));
      frame_expect[frame_f + 1] = active;
      count++;

      // busy clears once the output stream has taken a taken update
      wait_output_started(frame_f + 1);
      ring_wait(4);
    end

    wait_output_done(f + 2 * SWEEP_POINTS - 1);
    for (int j = 0; j < SWEEP_POINTS; j++) begin
      frame_f = f + 2 * j;
      expect_frame(frame_f, frame_expect[frame_f], $sformatf("%s point %0d, in flight", what, j));
      expect_frame(frame_f + 1, frame_expect[frame_f + 1], $sformatf("%s point %0d", what, j));
    end
    check_sweep(what, offsets, count);
    $display("%s: %0d updates taken, %0d cancelled", what, taken, cancelled);
  endtask

  // Frames: one, twelve for each fetch sweep, then two for each ring reset
  // point. Each frame is checked against both configurations of the case.
  task automatic run_s3();
    logic [3:0] status;
    int hold;
    int taken;
    int other;
    int f;

    if (frames != 1 + 4 * SWEEP_POINTS) fail($sformatf("case s3 has %0d frames, expected %0d", frames, 1 + 4 * SWEEP_POINTS));
    ring_write(paired_image(0, 0), "the first update");
    hold = 0;
    frame_expect[0] = 0;
    in_limit = frame_start[1];
    wait_output_done(0);
    expect_frame(0, 0, "the first update");
    ring_read_status(status);
    if (status != 4'b1000) fail($sformatf("ring status before the fetch sweeps is %04b, expected 1000", status));

    fetch_sweep(1, 15.0, 0, "fetch sweep with a 15 ns reset, update in the first period", hold, status, taken, other);
    if (other != 0) fail("an update in the first ring_clk period after a clk reset was ignored");
    fetch_sweep(1 + SWEEP_POINTS, 25.0, 3, "fetch sweep with a 25 ns reset, update in the fourth period", hold, status, taken, other);
    if (taken == 0 || other == 0) fail("the later fetch sweep did not cross the edge on which the fetch reaches the ring");

    // The ring reset sweep has frames of its own geometry
    f = 1 + 2 * SWEEP_POINTS;
    ring_write(paired_image(hold, f), "the update of the ring reset sweep");
    ring_wait(4);
    ring_reset_sweep(f, "ring reset sweep, fall after the request", hold, status, taken, other);
    if (taken == 0 || other == 0) fail("the ring reset sweep did not cross the moment the clk side takes the request");
  endtask

  // busy as ring_out shows it, one character per ring_clk edge. The task
  // starts and ends just after a falling edge with ring_shift low.
  task automatic watch_busy(input int count, inout string trace);
    repeat (count) begin
      @(negedge ring_clk);
      trace = {trace, ring_out === 1'b1 ? "1" : ring_out === 1'b0 ? "0" : "x"};
    end
  endtask

  function automatic int first_of(input string trace, input byte value, input int from);
    for (int i = from; i < trace.len(); i++)
      if (trace[i] == value) return i;
    return -1;
  endfunction

  // Watches until busy reads 0, at most limit edges, and returns the count
  task automatic watch_until_idle(input int limit, inout string trace, output int edges);
    edges = 0;
    do begin
      watch_busy(1, trace);
      edges++;
    end while (trace[trace.len() - 1] != "0" && edges < limit);
  endtask

  // Ring resets with nothing in progress, each falling at a set phase after
  // a ring_clk edge and held over a number of rising edges (0 is a 0.6 ns
  // pulse between two edges). ring_out must read 0 on the first three edges
  // after ring_rst_n rises, and busy must clear within twelve.
  task automatic ring_reset_busy();
    int lengths [7] = '{0, 1, 2, 3, 4, 6, 10};
    real phases [2] = '{1.7, 9.0};
    string trace;
    int ones;
    logic [3:0] status;

    foreach (phases[p]) begin
      foreach (lengths[l]) begin
        @(posedge ring_clk);
        #(phases[p]) ring_rst_n = 1'b0;
        if (lengths[l] == 0) #0.6 ring_rst_n = 1'b1;
        else begin
          repeat (lengths[l]) @(posedge ring_clk);
          #2.0 ring_rst_n = 1'b1;
        end
        trace = "";
        @(posedge ring_clk);
        watch_busy(12, trace);
        ones = 0;
        foreach (trace[i]) if (trace[i] == "1") ones++;
        $display("ring reset over %0d ring_clk edges, falling %0.1f ns after an edge: busy on the 12 edges after ring_rst_n rose %s, %0d at 1",
                 lengths[l], phases[p], trace, ones);
        if (trace.substr(0, 2) != "000")
          flag($sformatf("ring_out read %s on the first three edges after a ring reset over %0d edges", trace.substr(0, 2), lengths[l]));
        if (trace.substr(9, 11) != "000")
          flag($sformatf("busy still read %s 10 to 12 edges after a ring reset over %0d edges", trace.substr(9, 11), lengths[l]));
        ring_read_status(status);
        if (status !== 4'b0000)
          flag($sformatf("ring status after a ring reset over %0d edges is %04b, expected 0000", lengths[l], status));
      end
    end
  endtask

  // Busy after short ring resets with nothing in progress, at the rated
  // clocks. ring_rst_n falls at 48 phases across a ring_clk period, once as
  // a pulse between two edges and once as a 10 ns pulse over one edge, and
  // busy is read on the eight edges after it rises. A pulse between two
  // edges keeps the ring in reset on the second and third edges after the
  // rise only. When the clk side takes the fall after the first edge, the
  // echo reads low from the third edge, so the clear waits for the fourth
  // and busy reads 1 there. No other edge may read 1.
  localparam int PHASE_POINTS = 48;
  localparam int PHASE_EDGES = 8;

  task automatic ring_reset_phases();
    logic [PHASE_EDGES:1] allowed [2] = '{8'b0000_1000, 8'b0000_0000};
    int ones [2][PHASE_EDGES + 1];
    string phase_list [2][PHASE_EDGES + 1];
    string kind_name;
    string pulse_names [2];
    string trace;
    string row;
    realtime start;
    realtime fall_at;
    realtime rise_at;
    real clk_phase;
    logic [3:0] status;

    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0) kind_name = "a pulse over no edge";
      else kind_name = "a pulse over one edge";
      for (int k = 1; k <= PHASE_EDGES; k++) begin
        ones[kind][k] = 0;
        phase_list[kind][k] = "";
      end

      for (int p = 0; p < PHASE_POINTS; p++) begin
        @(posedge ring_clk);
        start = $realtime;
        fall_at = clear_of_clk(start + (p + 0.5) * RING_PERIOD_NS / PHASE_POINTS);

        // A 0.6 ns pulse that would reach the next edge ends 50 ps before it
        // instead, so that it still spans no edge
        if (kind == 1) rise_at = fall_at + RING_PERIOD_NS;
        else if (fall_at + 0.6 < start + RING_PERIOD_NS - 0.05) rise_at = fall_at + 0.6;
        else rise_at = start + RING_PERIOD_NS - 0.05;
        rise_at = clear_of_clk(rise_at);

        #(fall_at - start) ring_rst_n = 1'b0;
        clk_phase = $realtime - clk_rise;
        #(rise_at - fall_at) ring_rst_n = 1'b1;
        trace = "";
        @(posedge ring_clk);
        watch_busy(PHASE_EDGES, trace);
        $display("ring reset phase %0d, %s falling %0.3f ns after a ring_clk edge and %0.3f ns after a clk edge, %0.3f ns long: busy on edges 1 to %0d after ring_rst_n rose %s",
                 p, kind_name, fall_at - start, clk_phase, rise_at - fall_at, PHASE_EDGES, trace);

        for (int k = 1; k <= PHASE_EDGES; k++) begin
          if (trace[k - 1] == "1") begin
            ones[kind][k]++;
            phase_list[kind][k] = $sformatf("%s %0d", phase_list[kind][k], p);
          end
          if (trace[k - 1] == "x" || (trace[k - 1] == "1" && !allowed[kind][k]))
            flag($sformatf("busy read %s on edge %0d after %s falling %0.3f ns after a ring_clk edge",
                           trace.substr(k - 1, k - 1), k, kind_name, fall_at - start));
        end

        ring_read_status(status);
        if (status !== 4'b0000)
          flag($sformatf("ring status after %s falling %0.3f ns after a ring_clk edge is %04b, expected 0000",
                         kind_name, fall_at - start, status));
      end
    end

    // Table
    pulse_names[0] = "pulse over no edge";
    pulse_names[1] = "pulse over one edge";
    $display("busy after a short ring reset: phases of %0d that read 1 on edges 1 to %0d after ring_rst_n rose", PHASE_POINTS, PHASE_EDGES);
    for (int kind = 0; kind < 2; kind++) begin
      row = "";
      if (kind == 0) row = " ";
      for (int k = 1; k <= PHASE_EDGES; k++) begin
        if (ones[kind][k] < 10) row = {row, " "};
        row = $sformatf("%s %0d", row, ones[kind][k]);
      end
      $display("  %s%s", pulse_names[kind], row);
    end
    for (int kind = 0; kind < 2; kind++)
      for (int k = 1; k <= PHASE_EDGES; k++)
        if (ones[kind][k] != 0)
          $display("  %s, edge %0d: phases%s", pulse_names[kind], k, phase_list[kind][k]);

    // The sweep must cross the phase at which the clk side takes the fall
    // after the first edge, or the fourth edge goes untested
    if (ones[0][4] == 0 || ones[0][4] == PHASE_POINTS)
      flag($sformatf("busy read 1 on the fourth edge after a pulse over no edge in %0d of %0d phases, expected some but not all",
                     ones[0][4], PHASE_POINTS));
  endtask

  // The first ring_clk edge after ring_rst_n falls still runs, so a shift
  // sampled there is taken, and ring_out reads 0 from the second edge on.
  // We shift a pattern into ring_sr and keep ring_shift high while
  // ring_rst_n falls at a set phase after the last shift, once as a 0.6 ns
  // pulse and once over three edges. ring_out must show bit 1 of the pattern
  // after the first edge and 0 on each later edge through the third after
  // the rise. Bits 0 to 2 of the pattern are 0, 1 and 1, so a clear or a
  // missed shift on the first edge leaves 0 there, and a shift taken on the
  // second edge shows 1 after it.
  localparam logic [RING_BITS - 1:0] FIRST_EDGE_PATTERN = 110'h1944_269e_0d37_f2a7_4de4_52e6_b43e;

  task automatic ring_reset_first_edge();
    int lengths [2] = '{0, 3};
    real phases [3] = '{1.0, 5.0, 9.3};
    string pulse_name;
    string trace;
    string expected;
    realtime start;
    realtime fall_at;
    realtime rise_at;
    logic out_before;
    int edges;
    logic [3:0] status;

    foreach (phases[p]) begin
      foreach (lengths[l]) begin
        if (lengths[l] == 0) pulse_name = "a 0.6 ns pulse";
        else pulse_name = $sformatf("a pulse over %0d edges", lengths[l]);

        bench_busy = 1'b1;
        for (int i = 0; i < RING_BITS; i++) begin
          @(negedge ring_clk);
          ring_shift = 1'b1;
          ring_in = FIRST_EDGE_PATTERN[i];
        end

        // Reset after the last shift, with ring_shift still high
        @(posedge ring_clk);
        start = $realtime;
        fall_at = clear_of_clk(start + phases[p]);
        if (lengths[l] == 0) rise_at = clear_of_clk(fall_at + 0.6);
        else rise_at = clear_of_clk(start + lengths[l] * RING_PERIOD_NS + 2.0);
        #0.1 out_before = ring_out;
        fork
          begin
            #(fall_at - start - 0.1) ring_rst_n = 1'b0;
            #(rise_at - fall_at) ring_rst_n = 1'b1;
          end
        join_none

        // ring_out after edges 1 to 3 past the fall, or past the rise when
        // the pulse spans edges
        @(negedge ring_clk);
        ring_in = 1'b0;
        trace = "";
        watch_busy(lengths[l] + 3, trace);
        ring_shift = 1'b0;
        expected = "1";
        for (int k = 1; k < lengths[l] + 3; k++) expected = {expected, "0"};
        $display("ring reset with ring_shift high, %s falling %0.1f ns after the last shift: ring_out %b before the fall, %s from the first edge after it",
                 pulse_name, fall_at - start, out_before, trace);
        if (out_before !== FIRST_EDGE_PATTERN[0])
          flag($sformatf("ring_out read %b before %s falling %0.1f ns after the last shift, expected %b",
                         out_before, pulse_name, fall_at - start, FIRST_EDGE_PATTERN[0]));
        if (trace != expected)
          flag($sformatf("ring_out read %s from the first edge after %s falling %0.1f ns after the last shift, expected %s",
                         trace, pulse_name, fall_at - start, expected));

        trace = "";
        watch_until_idle(12, trace, edges);
        if (trace[trace.len() - 1] != "0")
          flag($sformatf("busy read %s after %s with ring_shift high", trace, pulse_name));
        ring_read_status(status);
        if (status !== 4'b0000)
          flag($sformatf("ring status after %s with ring_shift high, falling %0.1f ns after the last shift, is %04b, expected 0000",
                         pulse_name, fall_at - start, status));
        bench_busy = 1'b0;
      end
    end
  endtask

  // An update accepted while the echo of the ring's reset still reads low
  // waits and raises its request once the echo reads high. At the specified
  // clocks the echo is back on the fourth ring_clk edge after ring_rst_n
  // rises, and no update can be in range that early because the reset has
  // cleared ring_sr. So we hold clk low once the clk side has taken a 0.6 ns
  // ring reset, against the integration rule that clk runs with ring_clk,
  // shift an update in, and release clk a set number of ring_clk edges from
  // the edge that samples the update (before it, or after the status has
  // been read). The last point sends the image given, the others the
  // defaults.
  task automatic ring_update_before_echo(input logic [111:0] image);
    int release_edges [5] = '{-3, -2, -1, 0, 8};
    logic [111:0] sent;
    real release_after;
    string trace;
    int edges;
    logic [3:0] status;

    foreach (release_edges[p]) begin
      sent = p == 4 ? image : default_image();
      @(posedge ring_clk);
      #1.7 ring_rst_n = 1'b0;
      #0.6 ring_rst_n = 1'b1;
      #6.0 clk_held = 1'b1;

      // First shift on the fourth edge after ring_rst_n rose
      ring_wait(2);
      ring_send(sent, RING_BITS, 1'b0);
      release_after = 4.5 * RING_PERIOD_NS + release_edges[p] * RING_PERIOD_NS + 2.0;
      if (release_edges[p] <= 0) begin
        fork
          #(release_after) clk_held = 1'b0;
        join_none
      end
      ring_wait(4);
      ring_pulse_update();
      ring_read_status(status);
      if (status !== STATUS_ACCEPTED)
        flag($sformatf("ring status after an update with clk released %0d ring_clk edges from it is %04b, expected %04b",
                       release_edges[p], status, STATUS_ACCEPTED));

      // No request while the clk side still sees the ring in reset
      trace = "";
      if (release_edges[p] > 0) begin
        watch_busy(release_edges[p] - 6, trace);
        if (first_of(trace, "0", 0) >= 0)
          flag($sformatf("busy read %s with clk held after an update taken before the echo", trace));
        clk_held = 1'b0;
      end
      watch_until_idle(40, trace, edges);
      $display("update after a 0.6 ns ring reset, clk released %0d ring_clk edges from it: busy after the status read %s",
               release_edges[p], trace);
      if (trace[trace.len() - 1] != "0")
        flag($sformatf("busy stayed high for 40 ring_clk edges after an update with clk released %0d edges from it",
                       release_edges[p]));
      expect_status(4'b1000, $sformatf("an update with clk released %0d ring_clk edges from it", release_edges[p]));
    end
  endtask

  // rst_n falls or rises at a set phase of clk, between two ring_clk edges
  task automatic clk_reset_edge(input logic level, input real phase);
    @(posedge clk);
    #(phase * period_ns) rst_n = level;
    #0.001;
    if (!level && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b and out_valid %b just after rst_n fell", in_ready, out_valid));
  endtask

  // Ring resets with nothing in progress, then updates sent before the clk
  // side is seen out of a ring reset, and a clk reset with nothing open.
  // Frames: A, sent last before the echo, then B, sent while rst_n is low.
  task automatic run_resetbusy();
    logic [3:0] status;
    string trace;
    int edges;
    int edge_index;

    expect_status(4'b0000, "reset");
    ring_reset_busy();
    ring_reset_phases();
    ring_reset_first_edge();

    if (same_configuration(cfg_images[0], default_image())) fail("frame 0 of this case must not use the defaults");
    ring_update_before_echo(cfg_images[0]);
    in_limit = frame_start[1];
    wait_output_done(0);
    ring_wait(4);
    expect_status(4'b1000, "frame 0");

    // A clk reset with nothing open keeps busy low, and an update sent in
    // it is accepted and goes to the first frame after the release. Sample
    // k of a trace is the k-th ring_clk edge after rst_n changed.
    ring_send(cfg_images[1], RING_BITS, 1'b0);
    @(posedge ring_clk);
    #3.0;
    clk_reset_edge(1'b0, 0.45);
    restart_at(1);
    trace = "";
    watch_busy(17, trace);
    $display("clk reset with nothing open: busy from the edge before rst_n fell %s", trace);
    edge_index = first_of(trace, "1", 0);
    if (edge_index >= 0) flag($sformatf("busy read 1 on ring_clk edge %0d after rst_n fell, with nothing open", edge_index));
    ring_update = 1'b1;
    trace = "";
    watch_busy(1, trace);
    ring_update = 1'b0;
    watch_busy(3, trace);
    ring_read_status(status);
    $display("clk reset with nothing open: busy from the edge of the update %s, then status %04b", trace, status);
    if (status !== STATUS_ACCEPTED)
      flag($sformatf("ring status after an update while rst_n is low is %04b, expected %04b", status, STATUS_ACCEPTED));
    trace = "";
    watch_busy(6, trace);
    if (trace != "111111") flag($sformatf("busy read %s in the clk reset after the update was accepted", trace));
    @(posedge ring_clk);
    #3.0;
    clk_reset_edge(1'b1, 0.6);
    in_limit = frame_start[2];
    trace = "";
    watch_until_idle(200, trace, edges);
    $display("clk reset with nothing open: busy from the edge before rst_n rose %s, 0 from edge %0d after it", trace, edges - 1);
    if (trace[trace.len() - 1] != "0") flag("busy stayed high for 200 ring_clk edges after the clk reset with an update sent in it");
    wait_output_done(1);
    ring_wait(4);
    expect_status(4'b1000, "frame 1");
  endtask

  // A clk reset that finds an update acknowledged but not yet active keeps
  // busy high until the fetch after it has made that update active. Frames:
  // A, cut by the reset while its input stands at row 4, then C.
  task automatic run_resetack();
    logic [3:0] status;
    string trace;
    int edges;
    int edge_index;
    int fall_index;
    int rise_index;

    ring_write(cfg_images[0], "the update of frame 0");
    in_limit = frame_start[0] + frame_width[0] * 4;
    wait (in_index == in_limit);
    ring_wait(4);
    expect_status(4'b1000, "frame 0 started");
    ring_send(cfg_images[1], RING_BITS, 1'b0);
    ring_update = 1'b1;
    trace = "";
    watch_busy(1, trace);
    ring_update = 1'b0;
    ring_read_status(status);
    if (status !== STATUS_ACCEPTED)
      fail($sformatf("ring status after the update of frame 1 is %04b, expected %04b", status, STATUS_ACCEPTED));
    watch_busy(4, trace);
    @(posedge ring_clk);
    #3.0;
    clk_reset_edge(1'b0, 0.45);
    restart_at(1);
    fall_index = trace.len();
    watch_busy(21, trace);
    @(posedge ring_clk);
    #3.0;
    clk_reset_edge(1'b1, 0.6);
    in_limit = frame_start[2];
    rise_index = trace.len();
    watch_until_idle(200, trace, edges);
    $display("clk reset with an update acknowledged: busy from the update edge %s (rst_n fell after sample %0d and rose after sample %0d), 0 from edge %0d after rst_n rose",
             trace, fall_index, rise_index, edges - 1);
    edge_index = first_of(trace, "0", 1);
    if (edge_index >= 0 && edge_index <= rise_index + 1) begin
      if (edge_index > fall_index)
        flag($sformatf("busy read 0 on ring_clk edge %0d after rst_n fell, with an update acknowledged", edge_index - fall_index));
      else
        flag($sformatf("busy read 0 on ring_clk edge %0d after the update, before rst_n fell", edge_index));
    end
    if (trace[trace.len() - 1] != "0") flag("busy stayed high for 200 ring_clk edges after the clk reset with an update acknowledged");
    wait_output_done(1);
    ring_wait(4);
    expect_status(4'b1000, "frame 1");
  endtask

  // Ring reset sweeps for the spread probe (tb/leveret_epc_spread_probes.sv),
  // which checks the clk side's entry while a point is open. The offset of
  // a point is the time of its swept edge from the sweep's reference. Sweep 0 falls
  // around the copy of an update, sweep 1 around the fetch after a clk reset,
  // sweep 2 around the fetch of an acknowledged update and sweep 3 across the
  // ring_clk edge that takes an update into the hold register.
  localparam int SPREAD_CYCLES = 5;
  localparam int SPREAD_PHASES = 9;
  int spread_sweep = -1;
  int spread_point = -1;
  real spread_offset = 0.0;
  logic [105:0] spread_old = '0;
  logic [105:0] spread_new = '0;
  logic spread_done = 1'b0;

  // Rising clk edge at or before a time, from the last one seen
  function automatic realtime clk_edge_before(input realtime at);
    return clk_rise + period_ns * $floor((at - clk_rise) / period_ns + 1.0e-6);
  endfunction

  task automatic spread_restart();
    @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b0;
    @(posedge ring_clk);
    #1.7 ring_rst_n = 1'b0;
    restart_at(0);
    release_resets();
    wait (in_ready);
    ring_wait(2);
  endtask

  task automatic spread_ring_reset(input realtime fall_at);
    #(fall_at - $realtime) ring_rst_n = 1'b0;
  endtask

  // After a point the ring reports an update cancelled or still in progress
  task automatic spread_close(input string what, input int edges, output logic [3:0] status);
    repeat (edges) @(posedge ring_clk);
    #2.0 ring_rst_n = 1'b1;
    ring_wait(12);
    ring_read_status(status);
    if (status !== 4'b0000 && status !== 4'b0001)
      fail($sformatf("ring status after %s point %0d is %04b, expected 0000 or 0001", what, spread_point, status));
    spread_point = -1;
  endtask

  // A ring reset falls 0.05 to 0.85 ns after each of five clk edges, from
  // the edge before the ring_clk edge that samples the update. Points that
  // would fall before that edge are left out.
  task automatic spread_update_sweep(input logic [111:0] image, output int count);
    realtime landing;
    realtime fall_at;
    logic [3:0] status;
    count = 0;
    for (int i = 0; i < SPREAD_CYCLES * SPREAD_PHASES; i++) begin
      spread_restart();
      ring_send(image, RING_BITS, 1'b0);
      ring_update = 1'b1;
      @(posedge ring_clk);
      landing = $realtime;
      spread_offset = (i / SPREAD_PHASES) * period_ns + 0.05 + 0.1 * (i % SPREAD_PHASES);
      fall_at = clk_edge_before(landing) + spread_offset;
      if (fall_at < landing + 0.02) begin
        @(negedge ring_clk);
        ring_update = 1'b0;
        continue;
      end
      spread_old = default_image()[109:4];
      spread_new = image[109:4];
      spread_sweep = 0;
      spread_point = i;
      fork
        spread_ring_reset(fall_at);
        begin
          @(negedge ring_clk);
          ring_update = 1'b0;
        end
      join
      spread_close("the update sweep", 3, status);
      count++;
    end
  endtask

  // The ring_clk edge on which the fetch after a clk reset raises its
  // request, counted from the edge before rst_n rises (0 when busy is
  // already high there)
  task automatic spread_fetch_edge(input logic [111:0] image, output int edges);
    string trace;
    int rise;
    spread_restart();
    ring_write(image, "the update before the fetch");
    ring_wait(8);
    @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #2.0 rst_n = 1'b1;
    trace = "";
    watch_busy(12, trace);
    rise = first_of(trace, "1", 0);
    if (rise < 0) fail($sformatf("busy read %s after the clk reset, with no fetch seen", trace));
    edges = rise == 0 ? 0 : rise - 1;
    $display("fetch after a clk reset: busy from the edge before rst_n rose %s, request on edge %0d", trace, edges);
    ring_wait(12);
  endtask

  // A ring reset falls 0.05 to 0.85 ns after each of five clk edges, from
  // the edge one period before the later of the clk release and the edge
  // that raises the fetch's request
  task automatic spread_fetch_sweep(input logic [111:0] image, input int edges, output int count);
    realtime edge_time;
    realtime release_at;
    realtime reference;
    realtime fall_at;
    logic [3:0] status;
    count = 0;
    for (int i = 0; i < SPREAD_CYCLES * SPREAD_PHASES; i++) begin
      spread_restart();
      ring_write(image, "the update before the fetch");
      ring_wait(8);
      spread_old = image[109:4];
      spread_new = default_image()[109:4];
      spread_sweep = 1;
      spread_point = i;
      @(posedge clk);
      #(0.3 * period_ns) rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      edge_time = $realtime;
      release_at = clear_of_clk(edge_time + 2.0);
      reference = edges == 0 ? release_at : edge_time + edges * RING_PERIOD_NS;
      spread_offset = (i / SPREAD_PHASES - 1) * period_ns + 0.05 + 0.1 * (i % SPREAD_PHASES);
      fall_at = clk_edge_before(reference) + spread_offset;
      fork
        spread_ring_reset(fall_at);
        begin
          #(release_at - edge_time) rst_n = 1'b1;
        end
      join
      spread_close("the fetch sweep", 3, status);
      count++;
    end
  endtask

  // A ring reset pulse 0.4 ns before a ring_clk edge (P + 9.0 ns) while an
  // acknowledged update waits for frame 1, then a clk reset from P + 33.5 ns
  // released 36.2 to 40.6 ns after P. The fetch after the clk reset could
  // copy the hold register as the ring clears it.
  //
  // The clk side sees the ring in reset from about P + 10 ns and out of it
  // from P + 20.9 to 21.8 ns. The whole clk reset must come after that, or
  // hold_ack falls in the reset and the first edge after it has no
  // acknowledged update to fetch. The echo then reads low until P + 40 ns,
  // and the ring clears on that edge, or on P + 30 ns where ring_live_n fell
  // before the edge at P + 10 ns (5 of the 45 points). u_config leaves its
  // reset 0.9 to 1.8 ns after rst_n rises, from P + 37.6 to 42.0 ns, so about
  // half the points fall on each side of the clear on P + 40 ns.
  task automatic spread_refetch_sweep(input logic [111:0] image, output int count);
    realtime edge_time;
    count = 0;
    for (int i = 0; i < SPREAD_CYCLES * SPREAD_PHASES; i++) begin
      spread_restart();
      in_limit = frame_start[0] + frame_width[0] * 4;
      wait (in_index == in_limit);
      ring_write(image, "the update before the refetch");
      spread_old = image[109:4];
      spread_new = default_image()[109:4];
      spread_sweep = 2;
      spread_point = i;
      spread_offset = 36.2 + 0.1 * i;
      @(posedge ring_clk);
      edge_time = $realtime;
      #9.0 ring_rst_n = 1'b0;
      #0.6 ring_rst_n = 1'b1;
      #(clear_of_clk(edge_time + 33.5) - $realtime) rst_n = 1'b0;
      restart_at(0);
      #(clear_of_clk(edge_time + spread_offset) - $realtime) rst_n = 1'b1;
      ring_wait(16);
      spread_point = -1;
      count++;
    end
  endtask

  // A ring reset falls from 1.45 ns before to 1.95 ns after the ring_clk edge
  // that takes an update into the hold register, in steps of 0.1 ns, and
  // spans one to three ring_clk edges. The clk side keeps A when the fall
  // reaches it first and takes B when the request does, and the range holds
  // both even for the probe's view of the reset, which comes a clk edge late.
  //
  // The frames come from the paired case s3. Frame 0 runs with A and stands
  // at row 4 while B, with the same W and H, lands, so an update that the clk
  // side takes waits for frame 1 and keeps busy high through the status read.
  // Status 0001 then means B was taken and 0000 that A was kept, and frame 1
  // must run with that configuration alone. The spread case is loaded again
  // at the end.
  localparam int SPREAD_RING_POINTS = 35;
  localparam real SPREAD_RING_FIRST_NS = -1.45;

  task automatic spread_ring_sweep(output int count);
    logic [111:0] old_image;
    logic [111:0] new_image;
    logic [3:0] status;
    realtime landing;
    realtime sampled;
    int edges;
    int which;

    load_case("s3");
    load_paired("s3");
    old_image = paired_image(0, 0);
    new_image = paired_image(1, 1);
    count = 0;
    for (int i = 0; i < SPREAD_RING_POINTS; i++) begin
      spread_restart();
      frame_match[0] = 2'b11;
      frame_match[1] = 2'b11;
      ring_write(old_image, "A before the ring sweep");
      in_limit = frame_start[0] + frame_width[0] * 4;
      wait (in_index == in_limit);
      ring_send(new_image, RING_BITS, 1'b0);

      spread_old = old_image[109:4];
      spread_new = new_image[109:4];
      spread_sweep = 3;
      spread_point = i;
      spread_offset = SPREAD_RING_FIRST_NS + 0.1 * i;

      // ring_send returns just after a falling edge
      landing = $realtime + RING_PERIOD_NS / 2.0;
      ring_update = 1'b1;
      fork
        spread_ring_reset(landing + spread_offset);
        begin
          @(posedge ring_clk);
          sampled = $realtime;
          @(negedge ring_clk);
          ring_update = 1'b0;
        end
      join
      if (sampled - landing > 0.001 || landing - sampled > 0.001)
        fail($sformatf("the ring sweep expected the update edge at %0.3f ns, it came at %0.3f ns", landing, sampled));

      // A fall before the update edge already spans that edge
      edges = 1 + i % 3;
      if (spread_offset < 0.0) edges--;
      spread_close("the ring sweep", edges, status);
      which = status == 4'b0001 ? 1 : 0;
      in_limit = frame_start[2];
      wait_output_done(1);
      expect_frame(0, 0, $sformatf("ring sweep point %0d, in flight", i));
      expect_frame(1, which, $sformatf("ring sweep point %0d, status %04b", i, status));
      count++;
    end

    load_case("spread");
    paired = 1'b0;
  endtask

  // Design review of the ring reset crossing. The sweeps give the spread
  // probe its points, and the bench itself checks the ring status after
  // each. Frame 0 then runs with the configuration of the sweeps.
  task automatic run_spread();
    int update_points;
    int fetch_points;
    int refetch_points;
    int ring_points;
    int edges;

    spread_update_sweep(cfg_images[0], update_points);
    spread_fetch_edge(cfg_images[0], edges);
    spread_fetch_sweep(cfg_images[0], edges, fetch_points);
    spread_refetch_sweep(cfg_images[0], refetch_points);
    spread_ring_sweep(ring_points);
    $display("ring reset sweeps: %0d points around the copy of an update, %0d around the fetch after a clk reset, %0d around the fetch of an acknowledged update, %0d across the edge that takes an update",
             update_points, fetch_points, refetch_points, ring_points);
    spread_done = 1'b1;

    spread_restart();
    ring_write(cfg_images[0], "the update of frame 0");
    in_limit = frame_start[1];
    wait_output_done(0);
  endtask

  task automatic select_test(input string name);
    test = name;
    case (test)
      "workload": begin case_name = "w48"; cycle_limit = 12000; end
      "w8": begin case_name = "w8"; cycle_limit = 6000; end
      "w24": begin case_name = "w24"; cycle_limit = 6000; end
      "w16": begin case_name = "w16"; cycle_limit = 8000; end
      "h1h4": begin case_name = "h1h4"; cycle_limit = 14000; end
      "out80": begin case_name = "w48"; cycle_limit = 12000; ready_mode = READY_80; end
      "backpressure": begin case_name = "backpressure"; cycle_limit = 20000; ready_mode = READY_BACKPRESSURE; in_gaps = 1'b1; end
      "cfgmix": begin case_name = "cfgmix"; cycle_limit = 20000; end
      "ring": begin case_name = "ring"; cycle_limit = 20000; end
      "clkreset": begin case_name = "clkreset"; cycle_limit = 12000; end
      "ringreset": begin case_name = "ringreset"; cycle_limit = 10000; end
      "edges": begin case_name = "edges"; cycle_limit = 8000; in_gaps = 1'b1; end
      "s2": begin case_name = "s2"; cycle_limit = 20000; end
      "s3": begin case_name = "s3"; cycle_limit = 80000; end
      "resetbusy": begin case_name = "resetbusy"; cycle_limit = 44000; end
      "resetack": begin case_name = "resetack"; cycle_limit = 6000; end
      "spread": begin case_name = "spread"; cycle_limit = 600000; end
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask

  // Resets released, ring first
  task automatic release_resets();
    repeat (4) @(posedge ring_clk);
    #2.1 ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;
    ring_wait(3);
  endtask

  // Between two tests of a run both domains go into reset, and the bench
  // forgets the first test: counters, word and band pointers, mismatches,
  // output modes and every loaded vector. load_case rebuilds the frame and
  // band tables.
  task automatic reset_between();
    @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b0;
    #0.001;
    if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("in_ready or out_valid high just after rst_n fell between tests");
    @(posedge ring_clk);
    #1.7 ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;

    cycle = 0;
    cycle_limit = 100000;
    in_index = 0;
    in_limit = 0;
    out_index = 0;
    next_band = 0;
    mismatches = 0;
    out_waiting = 1'b0;
    out_waiting_data = '0;
    ready_mode = 0;
    stall_left = 0;
    stall_count = 0;
    idle_cycles = 0;
    bench_busy = 1'b0;
    window_lost = 0;
    ring_retries = 0;
    in_gaps = 1'b0;
    in_gap_left = 0;
    paired = 1'b0;

    frames = 0;
    total_words = 0;
    bands = 0;
    foreach (in_words[i]) begin
      in_words[i] = '0;
      out_words[i] = '0;
      out_alt[i] = '0;
    end
    foreach (cfg_images[f]) begin
      cfg_images[f] = '0;
      cfg_alt[f] = '0;
      frame_match[f] = 2'b00;
      frame_expect[f] = -1;
    end
    foreach (band_cycle[b]) band_cycle[b] = -1;
  endtask

  // The FIGURE lines of a run come from its first test alone, so a second
  // test prints the same results without the prefix
  task automatic run_test(input string name, input int position);
    select_test(name);
    load_case(case_name);
    if (test == "s3") load_paired(case_name);
    release_resets();

    case (test)
      "ring": run_ring();
      "clkreset": run_clkreset();
      "ringreset": run_ringreset();
      "s2": run_s2();
      "s3": run_s3();
      "resetbusy": run_resetbusy();
      "resetack": run_resetack();
      "spread": run_spread();
      default: run_frames();
    endcase

    // Nothing more may come out
    repeat (300) @(posedge clk);
    if (mismatches != 0) fail("output words differ from the model");
    if (out_index != total_words) fail("output ended early");
    if (failed) return;
    report_figures(position == 0 ? "FIGURE " : "");
    if (!failed) $display("test %s passed: %0d frames, %0d output words checked, %0d cycles", test, frames, out_index, cycle);
  endtask

  // +test=A+B runs test A, resets both domains and then runs test B. The
  // names and the count are module variables, because a local count of this
  // initial block read back stale after a timing control in Verilator 5.046.
  string test_names [$];
  int tests_passed = 0;

  initial begin
    int from;
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    from = 0;
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == "+") begin
        test_names.push_back(run_name.substr(from, i - 1));
        from = i + 1;
      end
    end

    for (int position = 0; position < test_names.size() && !failed; position++) begin
      if (position > 0) reset_between();
      run_test(test_names[position], position);
      if (!failed) tests_passed++;
    end
    if (tests_passed != test_names.size())
      fail($sformatf("%0d of %0d tests of %s passed", tests_passed, test_names.size(), run_name));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // Throughput: the pixels of every band but the last of a group of frames
  // that share a configuration, over the cycles from the group's first output
  // word to the first output word of its last band. This is the band period
  // in steady state, since a band's readout is shorter than the next band's
  // processing. The lowest group is reported.
  task automatic report_figures(input string prefix);
    real lowest;
    real rate;
    longint pixels;
    longint span;
    int first;
    int last;
    $display("%scycles %0d", prefix, cycle);
    if (ring_retries != 0) $display("ring updates sent again while busy: %0d", ring_retries);
    if (test != "workload" && test != "w8" && test != "w16" && test != "w24" && test != "h1h4" && test != "out80") return;
    lowest = 1.0e9;
    first = 0;
    while (first < frames) begin
      last = next_change(first);
      if (frame_first_band[last] - frame_first_band[first] >= 2) begin
        pixels = 8 * (longint'(band_start[frame_first_band[last] - 1]) - band_start[frame_first_band[first]]);
        span = band_cycle[frame_first_band[last] - 1] - band_cycle[frame_first_band[first]];
        rate = real'(pixels) / real'(span);
        $display("frames %0d to %0d: %0d pixels in %0d cycles", first, last - 1, pixels, span);
        if (rate < lowest) lowest = rate;
      end
      first = last;
    end
    if (lowest > 1.0e8) fail("no group of frames spans two bands");
    if (test == "workload") begin
      $display("%ssteady_from_ns %0.1f", prefix, real'(band_cycle[0]) * period_ns);
      $display("%ssteady_to_ns %0.1f", prefix, real'(band_cycle[bands - 1]) * period_ns);
    end
    if (test == "out80") begin
      $display("%sout80_pixels_per_cycle %0.3f", prefix, lowest);
      $display("%sout80_stall_cycles %0d", prefix, window_lost);
    end else begin
      $display("%spixels_per_cycle %0.3f", prefix, lowest);
    end
  endtask

endmodule
