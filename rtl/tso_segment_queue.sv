// Segment queue
module tso_segment_queue #(
  parameter int WIDTH   = 64,
  parameter int WORD_AT = 32
) (
  input  logic             clk,
  input  logic             rst,

  // a beat can complete two segments, pushed together (first then second)
  input  logic             push_first,
  input  logic [WIDTH-1:0] first,
  input  logic             push_second,
  input  logic [WIDTH-1:0] second,

  input  logic             pop,

  // words the writer holds for the SRAM, one slot a bank, and how they change this cycle
  input  logic [1:0]       held_next,
  input  logic [1:0]       held_load,
  input  logic [1:0][9:0]  held_word,
  input  logic [1:0][9:0]  held_after,
  input  logic [9:0]       load_word,
  input  logic [9:0]       load_after,

  output logic             head_valid,
  output logic             head_ready,
  output logic [WIDTH-1:0] head,
  output logic [2:0]       count
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0][WIDTH-1:0] entry;
  logic [1:0]       read_ptr;
  logic [1:0]       write_ptr;
  logic [1:0]       write_ptr_second;
  logic [2:0]       pushes;

  assign pushes = {2'b00, push_first} + {2'b00, push_second};
  assign write_ptr_second = write_ptr + {1'b0, push_first};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      read_ptr  <= read_ptr + {1'b0, pop};
      write_ptr <= write_ptr + pushes[1:0];
      count     <= count + pushes - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push_first)
      entry[write_ptr] <= first;
    if (push_second)
      entry[write_ptr_second] <= second;
  end

  // Present the head from a flop
  // Both possible heads are formed from registered state and kept as nets,
  // so that the late pop drives only the last mux before the flops.
  logic [1:0]                  read_ptr_after;
  (* keep *) logic [WIDTH-1:0] head_hold;
  (* keep *) logic [WIDTH-1:0] head_step;

  assign read_ptr_after = read_ptr + 2'd1;
  assign head_hold = (count == 3'd0) ? first : entry[read_ptr];
  assign head_step = (count == 3'd1) ? first : entry[read_ptr_after];

  always_ff @(posedge clk)
    head <= pop ? head_step : head_hold;

  assign head_valid = count != 3'd0;

  // Offer the head only once its last word has left the held slots
  // A held word at or before an entry's last word L is L or L - 1, because
  // only the newest two words can be held. The flag is registered from the
  // held words of the next cycle, for both heads the pop can leave, so that
  // head_ready comes straight from a flop.
  function automatic logic waiting(input logic [9:0] last);
    logic [1:0] match;
    for (int b = 0; b < 2; b++) begin
      if (held_load[b])
        match[b] = (load_word == last) | (load_after == last);
      else
        match[b] = (held_word[b] == last) | (held_after[b] == last);
    end
    return |(held_next & match);
  endfunction

  logic [2:0] count_kept;
  logic       ready_hold;
  logic       ready_step;

  assign count_kept = count + pushes;
  assign ready_hold = (count_kept != 3'd0) & ~waiting(head_hold[WORD_AT +: 10]);
  assign ready_step = (count_kept != 3'd1) & ~waiting(head_step[WORD_AT +: 10]);

  always_ff @(posedge clk) begin
    if (rst)
      head_ready <= 1'b0;
    else
      head_ready <= pop ? ready_step : ready_hold;
  end

  // Check that the writer's admission keeps the queue within its four entries
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({1'b0, count} + {1'b0, pushes} <= 4'd4 + {3'b000, pop});
      assert (!pop || head_valid);
    end
  end

endmodule
