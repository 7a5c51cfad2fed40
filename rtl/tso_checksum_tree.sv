// Beat checksum tree
module tso_checksum_tree (
  input  logic         clk,
  input  logic [511:0] data,
  input  logic [63:0]  mask_a,
  input  logic [63:0]  mask_b,
  input  logic         combine,
  output logic [20:0]  beat_sum_a,
  output logic [20:0]  beat_carry_a,
  output logic [20:0]  beat_sum_b,
  output logic [20:0]  beat_carry_b
);

  // Sum and carry vectors of a carry-save value
  // Every vector at every level is at most the exact total, which fits 21 bits,
  // so dropping the carry out of bit 20 loses nothing.
  typedef struct packed {
    logic [20:0] carry;
    logic [20:0] sum;
  } saved_t;

  function automatic saved_t compress(input logic [20:0] x, input logic [20:0] y, input logic [20:0] z);
    saved_t result;
    result.sum   = x ^ y ^ z;
    result.carry = {(x[19:0] & y[19:0]) | (x[19:0] & z[19:0]) | (y[19:0] & z[19:0]), 1'b0};
    return result;
  endfunction

  function automatic saved_t compress4(input saved_t x, input saved_t y);
    saved_t half;
    half = compress(x.sum, x.carry, y.sum);
    return compress(half.sum, half.carry, y.carry);
  endfunction

  // Reduce eight words to one carry-save value
  function automatic saved_t reduce8(input logic [7:0][15:0] word);
    saved_t first;
    saved_t second;
    first  = compress(21'(word[0]), 21'(word[1]), 21'(word[2]));
    second = compress(21'(word[3]), 21'(word[4]), 21'(word[5]));
    first  = compress(first.sum, first.carry, second.sum);
    second = compress(second.carry, 21'(word[6]), 21'(word[7]));
    return compress4(first, second);
  endfunction

  // Pair the bytes as the stream does, the even byte high
  logic [3:0][7:0][15:0] word_a;
  logic [3:0][7:0][15:0] word_b;

  for (genvar g = 0; g < 4; g++) begin : g_word
    for (genvar w = 0; w < 8; w++) begin : g_lane
      localparam int L = 16 * g + 2 * w;

      assign word_a[g][w] = {data[8*L +: 8] & {8{mask_a[L]}}, data[8*L+8 +: 8] & {8{mask_a[L+1]}}};
      assign word_b[g][w] = {data[8*L +: 8] & {8{mask_b[L]}}, data[8*L+8 +: 8] & {8{mask_b[L+1]}}};
    end
  end

  // Sum each lane group without carry propagation
  // The sums are registered in every cycle, since the next stage uses them only after a take.
  // Only the bits that a group's sum and carry can set are kept, which leaves out sum bit 18
  // and carry bits 0, 1 and 18.
  logic [3:0][17:0] group_sum_a;
  logic [3:0][17:2] group_carry_a;
  logic [3:0][17:0] group_sum_b;
  logic [3:0][17:2] group_carry_b;
  saved_t [3:0] group_a;
  saved_t [3:0] group_b;

  for (genvar g = 0; g < 4; g++) begin : g_group
    saved_t sum_a;
    saved_t sum_b;

    assign sum_a = reduce8(word_a[g]);
    assign sum_b = reduce8(word_b[g]);

    always_ff @(posedge clk) begin
      group_sum_a[g]   <= sum_a.sum[17:0];
      group_carry_a[g] <= sum_a.carry[17:2];
      group_sum_b[g]   <= sum_b.sum[17:0];
      group_carry_b[g] <= sum_b.carry[17:2];
    end

    assign group_a[g] = '{carry: {3'd0, group_carry_a[g], 2'd0}, sum: 21'(group_sum_a[g])};
    assign group_b[g] = '{carry: {3'd0, group_carry_b[g], 2'd0}, sum: 21'(group_sum_b[g])};
  end

  // Combine the lane groups, each half of the strip first
  // The carries are left unresolved, and the accumulate stage resolves them.
  saved_t beat_a;
  saved_t beat_b;

  assign beat_a = compress4(compress4(group_a[0], group_a[1]), compress4(group_a[2], group_a[3]));
  assign beat_b = compress4(compress4(group_b[0], group_b[1]), compress4(group_b[2], group_b[3]));

  // Register the bits that a beat's sum and carry can set
  // Sum bit 20 and carry bits 0, 1 and 20 are always zero.
  logic [19:0] held_sum_a;
  logic [19:2] held_carry_a;
  logic [19:0] held_sum_b;
  logic [19:2] held_carry_b;

  always_ff @(posedge clk) begin
    if (combine) begin
      held_sum_a   <= beat_a.sum[19:0];
      held_carry_a <= beat_a.carry[19:2];
      held_sum_b   <= beat_b.sum[19:0];
      held_carry_b <= beat_b.carry[19:2];
    end
  end

  assign beat_sum_a   = {1'b0, held_sum_a};
  assign beat_carry_a = {1'b0, held_carry_a, 2'd0};
  assign beat_sum_b   = {1'b0, held_sum_b};
  assign beat_carry_b = {1'b0, held_carry_b, 2'd0};

endmodule
