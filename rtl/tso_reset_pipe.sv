// Core reset tree
module tso_reset_pipe #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst
);

  logic       root;
  logic [3:0] branch;

  always_ff @(posedge clk)
    root <= ~rst_n;

  // Keep each copy as its own flop, which synthesis would otherwise merge
  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic copy;

    (* keep *)
    always_ff @(posedge clk)
      copy <= root;

    assign branch[b] = copy;
  end

  for (genvar i = 0; i < COPIES; i++) begin : g_leaf
    logic copy;

    (* keep *)
    always_ff @(posedge clk)
      copy <= branch[i % 4];

    assign rst[i] = copy;
  end

endmodule
