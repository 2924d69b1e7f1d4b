// Blocks of one tile waiting for write-back, and the address of its staged word
module epc_sequencer_result (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [2:0] push_band,
  input  logic [5:0] push_column,
  output logic       full,
  input  logic       stage_valid,
  input  logic [2:0] stage_row,
  input  logic [2:0] out_band,
  input  logic [2:0] out_row,
  input  logic [5:0] out_col,
  output logic       eligible,
  output logic [2:0] bank,
  output logic [7:0] entry,
  input  logic       plan,
  input  logic       settle,
  input  logic       success,
  output logic       block_done,
  output logic [2:0] block_band,
  input  logic       counted
);

  logic [3:0][2:0] queue_band;
  logic [3:0][5:0] queue_column;
  logic [1:0]      write_ptr;
  logic [1:0]      read_ptr;
  logic [2:0]      count;
  logic [2:0]      head_band;
  logic [5:0]      head_column;
  logic            pop;
  logic            in_flight;
  logic [2:0]      distance;
  logic            passed;
  logic            eligible_q;

  // Block queue, one entry per block from assignment to its last result row
  assign pop         = success & (stage_row == 3'd7);
  assign full        = count == 3'd4;
  assign head_band   = queue_band[read_ptr];
  assign head_column = queue_column[read_ptr];

  // The free entry at write_ptr takes the offered block every cycle and
  // keeps it when push moves the pointer on, so the write does not wait for
  // the tile pick.
  always_ff @(posedge clk) begin
    if (!full) begin
      queue_band[write_ptr]   <= push_band;
      queue_column[write_ptr] <= push_column;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // The half of band B was last used by band B - 2, so the word waits until
  // the output pointer has passed the same place there
  assign distance = head_band - out_band;
  assign passed   = (distance < 3'd2) ||
                    ((distance == 3'd2) && ({out_row, out_col} > {stage_row, head_column}));

  // Eligibility and bank are registered to keep the plan shallow. A word that
  // is planned or written in a cycle is masked by in_flight in the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= 1'b0;
    end else begin
      eligible_q <= stage_valid & ~in_flight & ~block_done & (count != 3'd0) & passed;
    end
  end

  always_ff @(posedge clk) begin
    bank <= stage_row + head_column[2:0];
  end

  assign eligible = eligible_q & ~in_flight;

  // Address in the output half
  assign entry = 8'd144 + (head_band[0] ? 8'd48 : 8'd0) + 8'(stage_row) * 8'd6 + 8'(head_column[5:3]);

  // Plan to bank grant, and the count of finished blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight  <= 1'b0;
      block_done <= 1'b0;
    end else begin
      if (plan) begin
        in_flight <= 1'b1;
      end else if (settle) begin
        in_flight <= 1'b0;
      end
      if (pop) begin
        block_done <= 1'b1;
      end else if (counted) begin
        block_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      block_band <= head_band;
    end
  end

endmodule
