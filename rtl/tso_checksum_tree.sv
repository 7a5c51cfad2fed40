// Beat checksum tree
module tso_checksum_tree (
  input  logic         clk,
  input  logic [511:0] data,
  input  logic [63:0]  mask_a,
  input  logic [63:0]  mask_b,
  output logic [18:0]  group_sum_a [4],
  output logic [18:0]  group_sum_b [4]
);

  logic [15:0] word_a [32];
  logic [15:0] word_b [32];
  logic [18:0] sum_a [4];
  logic [18:0] sum_b [4];

  // Pair the bytes as the stream does, the even byte high
  for (genvar w = 0; w < 32; w++) begin : g_word
    assign word_a[w] = {data[16*w +: 8] & {8{mask_a[2*w]}}, data[16*w+8 +: 8] & {8{mask_a[2*w+1]}}};
    assign word_b[w] = {data[16*w +: 8] & {8{mask_b[2*w]}}, data[16*w+8 +: 8] & {8{mask_b[2*w+1]}}};
  end

  // Sum each lane group
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [16:0] pair_a [4];
    logic [16:0] pair_b [4];
    logic [17:0] quad_a [2];
    logic [17:0] quad_b [2];

    for (genvar p = 0; p < 4; p++) begin : g_pair
      assign pair_a[p] = {1'b0, word_a[8*g + 2*p]} + {1'b0, word_a[8*g + 2*p + 1]};
      assign pair_b[p] = {1'b0, word_b[8*g + 2*p]} + {1'b0, word_b[8*g + 2*p + 1]};
    end

    assign quad_a[0] = {1'b0, pair_a[0]} + {1'b0, pair_a[1]};
    assign quad_a[1] = {1'b0, pair_a[2]} + {1'b0, pair_a[3]};
    assign quad_b[0] = {1'b0, pair_b[0]} + {1'b0, pair_b[1]};
    assign quad_b[1] = {1'b0, pair_b[2]} + {1'b0, pair_b[3]};
    assign sum_a[g] = {1'b0, quad_a[0]} + {1'b0, quad_a[1]};
    assign sum_b[g] = {1'b0, quad_b[0]} + {1'b0, quad_b[1]};
  end

  // Register every cycle, since the next stage uses the sums only after a take
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_sum_a[g] <= sum_a[g];
      group_sum_b[g] <= sum_b[g];
    end
  end

endmodule
