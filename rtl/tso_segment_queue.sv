// Segment queue
module tso_segment_queue #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  // a beat can complete two segments, pushed together (first then second)
  input  logic             push_first,
  input  logic [WIDTH-1:0] first,
  input  logic             push_second,
  input  logic [WIDTH-1:0] second,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  output logic [2:0]       count
);

  localparam int ENTRIES = 4;

  logic [WIDTH-1:0] entry [ENTRIES];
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
  // The head after this cycle is the entry behind a popped one, or an entry
  // pushed now into an empty head position.
  logic [1:0] head_ptr_next;
  logic [2:0] count_after_pop;

  assign head_ptr_next   = read_ptr + {1'b0, pop};
  assign count_after_pop = count - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (count_after_pop == 3'd0)
      head <= first;
    else
      head <= entry[head_ptr_next];
  end

  assign head_valid = count != 3'd0;

  // Check that the writer's admission keeps the queue within its four entries
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({1'b0, count} + {1'b0, pushes} <= 4'd4 + {3'b000, pop});
      assert (!pop || head_valid);
    end
  end

endmodule
