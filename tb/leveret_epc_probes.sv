// Bank-to-window latency probe for leveret_epc_tb, bound into the bench by scripts/probes.sh
`timescale 1ns/1ps

// A window word is timed from the cycle in which its read's address is at the bank wrapper to
// the cycle in which the word is in the tile's window input register, and checked against the
// bank's content. The window units name the tile and word of every read in that cycle, own or
// shared. A read has a bank conflict when a stream takes its bank in that cycle (win_cancel).
// Its word then goes back to the pending words and is timed from the read that keeps the bank.
// An offer lost in the matcher comes before the address is issued, so it is not part of this path.
module leveret_epc_probes (
  input logic clk
);

  localparam int LATENCY_LIMIT = 5;
  localparam int LATENCY_BINS = 16;

  // Reads in their bank grant cycle, by tile
  logic [11:0]       read_own;
  logic [11:0]       read_shared;
  logic [11:0]       read_zero;
  logic [11:0]       read_cancelled;
  logic [11:0][2:0]  read_bank_index;
  logic [11:0][5:0]  read_word;

  function automatic logic [2:0] encode_bank(input logic [7:0] hot);
    for (int b = 0; b < 8; b++)
      if (hot[b]) return 3'(b);
    return 3'd0;
  endfunction

  for (genvar t = 0; t < 12; t++) begin : g_read_probe
    logic x_valid;
    logic x_zero;
    logic x_cancel;
    logic [7:0] share_first;
    assign x_valid = leveret_epc_tb.dut.u_sequencer.g_window[t].u_window.x_valid;
    assign x_zero = leveret_epc_tb.dut.u_sequencer.g_window[t].u_window.x_zero;
    assign x_cancel = leveret_epc_tb.dut.u_sequencer.g_window[t].u_window.x_cancel;
    assign share_first = leveret_epc_tb.dut.u_sequencer.g_window[t].u_window.share_first;
    assign read_own[t] = x_valid && !x_zero && !x_cancel;
    assign read_zero[t] = x_valid && x_zero;
    assign read_shared[t] = leveret_epc_tb.dut.u_sequencer.g_window[t].u_window.share_take;
    assign read_cancelled[t] = x_valid && !x_zero && x_cancel;
    assign read_bank_index[t] = x_valid ? leveret_epc_tb.dut.u_sequencer.g_window[t].u_window.x_bank : encode_bank(share_first);
    assign read_word[t] = x_valid ?
      6'(leveret_epc_tb.dut.u_sequencer.g_window[t].u_window.x_row) * 6'd3 + 6'(leveret_epc_tb.dut.u_sequencer.g_window[t].u_window.x_word) :
      6'(leveret_epc_tb.dut.u_sequencer.g_window[t].u_window.share_take_row) * 6'd3 + 6'(leveret_epc_tb.dut.u_sequencer.g_window[t].u_window.share_take_word);
  end

  // Tile window input registers. The tiles are single instances, not an array, so each one is
  // named by the macro.
  logic [11:0]       tile_input_valid;
  logic [11:0][5:0]  tile_input_index;
  logic [11:0][63:0] tile_input_data;

  `define TILE_INPUT(n) \
    assign tile_input_valid[n] = leveret_epc_tb.dut.u_tile``n.window.input_valid; \
    assign tile_input_index[n] = leveret_epc_tb.dut.u_tile``n.window.input_index; \
    assign tile_input_data[n] = leveret_epc_tb.dut.u_tile``n.window.input_data;
  `TILE_INPUT(0)
  `TILE_INPUT(1)
  `TILE_INPUT(2)
  `TILE_INPUT(3)
  `TILE_INPUT(4)
  `TILE_INPUT(5)
  `TILE_INPUT(6)
  `TILE_INPUT(7)
  `TILE_INPUT(8)
  `TILE_INPUT(9)
  `TILE_INPUT(10)
  `TILE_INPUT(11)
  `undef TILE_INPUT

  function automatic logic [63:0] bank_word(input logic [2:0] bank, input logic [7:0] entry);
    case (bank)
      3'd0: return leveret_epc_tb.dut.u_bank0.u_sram.memory[entry];
      3'd1: return leveret_epc_tb.dut.u_bank1.u_sram.memory[entry];
      3'd2: return leveret_epc_tb.dut.u_bank2.u_sram.memory[entry];
      3'd3: return leveret_epc_tb.dut.u_bank3.u_sram.memory[entry];
      3'd4: return leveret_epc_tb.dut.u_bank4.u_sram.memory[entry];
      3'd5: return leveret_epc_tb.dut.u_bank5.u_sram.memory[entry];
      3'd6: return leveret_epc_tb.dut.u_bank6.u_sram.memory[entry];
      default: return leveret_epc_tb.dut.u_bank7.u_sram.memory[entry];
    endcase
  endfunction

  // Words in flight, by tile and window index
  logic [11:0][35:0] flight_valid = '0;
  logic [11:0][35:0] flight_zero = '0;
  longint flight_cycle [12][36];
  logic [63:0] flight_word [12][36];
  logic [2:0] flight_bank [12][36];
  logic [7:0] flight_entry [12][36];

  longint probe_cycle = 0;
  longint latency_words = 0;
  longint latency_cancelled = 0;
  longint latency_count [LATENCY_BINS];
  int latency_worst = 0;

  initial foreach (latency_count[i]) latency_count[i] = 0;

  // The bench's fail stops the run if the simulator carries on after $error
  task automatic latency_fail(input string message);
    $error("%s", message);
    leveret_epc_tb.fail(message);
  endtask

  // Sampled on the falling edge, when the registers of the last rising edge have settled
  always @(negedge clk) begin
    probe_cycle++;
    if (!leveret_epc_tb.dut.rst_sync_n) begin
      flight_valid = '0;
      flight_zero = '0;
    end else begin
      // Reads
      for (int t = 0; t < 12; t++) begin
        int i;
        int b;
        logic [7:0] entry;
        if (read_cancelled[t]) latency_cancelled++;
        if (!(read_own[t] || read_shared[t] || read_zero[t])) continue;
        i = int'(read_word[t]);
        b = int'(read_bank_index[t]);
        if (i >= 36) latency_fail($sformatf("tile %0d: window read of word %0d", t, i));
        if (flight_valid[t][i]) latency_fail($sformatf("tile %0d: word %0d read again while in flight", t, i));
        flight_valid[t][i] = 1'b1;
        flight_zero[t][i] = read_zero[t];
        flight_cycle[t][i] = probe_cycle;
        if (read_zero[t]) continue;
        if (!leveret_epc_tb.dut.bank_access[b] || leveret_epc_tb.dut.bank_write[b] || leveret_epc_tb.dut.u_sequencer.out_hit[b])
          latency_fail($sformatf("tile %0d: word %0d has no window read at bank %0d", t, i, b));
        entry = leveret_epc_tb.dut.bank_address[b];
        flight_bank[t][i] = 3'(b);
        flight_entry[t][i] = entry;
        flight_word[t][i] = bank_word(3'(b), entry);
      end

      // Words in the tile input registers
      for (int t = 0; t < 12; t++) begin
        int i;
        int latency;
        if (!leveret_epc_tb.dut.tile_rst_n[t] || !tile_input_valid[t]) continue;
        i = int'(tile_input_index[t]);
        if (i >= 36 || !flight_valid[t][i])
          latency_fail($sformatf("tile %0d: word %0d reached the input register with no read issued", t, i));
        flight_valid[t][i] = 1'b0;
        if (flight_zero[t][i]) begin
          if (tile_input_data[t] != '0) latency_fail($sformatf("tile %0d: zero word %0d reached the input register as %016h", t, i, tile_input_data[t]));
          continue;
        end
        latency = int'(probe_cycle - flight_cycle[t][i]);
        if (tile_input_data[t] != flight_word[t][i])
          latency_fail($sformatf("tile %0d: word %0d from bank %0d entry %0d reached the input register as %016h, the bank holds %016h",
                                 t, i, flight_bank[t][i], flight_entry[t][i], tile_input_data[t], flight_word[t][i]));
        if (latency > LATENCY_LIMIT)
          latency_fail($sformatf("tile %0d: word %0d from bank %0d took %0d cycles from bank address to window input register, at most %0d",
                                 t, i, flight_bank[t][i], latency, LATENCY_LIMIT));
        latency_words++;
        if (latency > latency_worst) latency_worst = latency;
        latency_count[latency < LATENCY_BINS ? latency : LATENCY_BINS - 1]++;
      end
    end
  end

  // Summary, after the bench's last line. Words still in flight count only when the bench
  // passed, since a failed run stops wherever it is.
  final begin
    int typical;
    int stranded;
    typical = 0;
    stranded = 0;
    for (int i = 0; i < LATENCY_BINS; i++)
      if (latency_count[i] > latency_count[typical]) typical = i;
    for (int t = 0; t < 12; t++) begin
      if (flight_valid[t] != '0 && !leveret_epc_tb.failed) begin
        $error("tile %0d: window words read and never delivered (%09h)", t, flight_valid[t]);
        stranded++;
      end
    end
    if (latency_words == 0) $error("bank-to-window latency: no window read reached a tile");
    else if (stranded == 0)
      $display("bank-to-window latency: max %0d cycles, typical %0d, over %0d words without bank conflict (%0d reads lost their bank to a stream and were read again)",
               latency_worst, typical, latency_words, latency_cancelled);
  end

endmodule

bind leveret_epc_tb leveret_epc_probes probes (
  .clk(clk)
);
