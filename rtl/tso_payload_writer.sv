// Payload writer
module tso_payload_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,
  input  logic         scan_en,

  // completion port
  input  logic         dma_cpl_valid,
  input  logic [511:0] dma_cpl_data,
  input  logic         dma_cpl_last,
  input  logic         dma_cpl_error,
  output logic         dma_cpl_ready,
  output logic         dma_done_valid,
  output logic         dma_done_error,

  // cut of the beat at the head, from the cutter's input loop
  input  logic         plan_valid,
  input  logic [6:0]   plan_split,
  input  logic [6:0]   plan_end,
  input  logic [63:0]  plan_mask_a,
  input  logic [63:0]  plan_mask_b,
  input  logic         plan_done_a,
  input  logic         plan_done_b,
  input  logic         plan_job_last,
  output logic         beat_take,

  // reader's use of the banks in this cycle, and the words it has read
  input  logic         rd_ce,
  input  logic         rd_bank,
  input  logic [7:0]   rd_addr,
  input  logic [9:0]   rd_free,

  // buffer SRAM pins, one set per bank
  output logic [1:0]   buf_ce,
  output logic [1:0]   buf_we,
  output logic [7:0]   buf_addr_b0,
  output logic [7:0]   buf_addr_b1,
  output logic [511:0] buf_wdata_b0,
  output logic [511:0] buf_wdata_b1,

  // finished segments
  input  logic         seg_pop,
  output logic         seg_ready,
  output logic [31:0]  seg_sum,
  output logic         seg_odd,
  output logic         seg_error,
  output logic [15:0]  seg_start,
  output logic [2:0]   segq_count,

  output logic         busy
);

  // Segment queue entry, from the top: error, odd start, start word and lane, last word, raw sum
  localparam int ENTRY_BITS = 1 + 1 + 16 + 10 + 32;

  // Input register and skid entry
  logic         in_valid;
  logic [511:0] in_data;
  logic         in_error;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         skid_error;
  logic         head_valid;
  logic [511:0] head_data;
  logic         head_error;
  logic [3:0]   in_clk;
  logic [3:0]   skid_clk;
  logic         skid_load;

  // Two-word write buffer, one word for each bank
  logic [1:0]   slot_valid;
  logic [1:0]   slot_valid_next;
  logic [1:0][9:0] slot_word;
  logic [1:0][9:0] slot_after;
  logic [1:0][511:0] slot_data;
  logic [1:0]   slot_room;
  logic [1:0]   slot_write;
  logic [1:0]   slot_free;
  logic [1:0]   slot_load;
  logic [1:0]   read_bank;
  logic [1:0][3:0] slot_clk;

  logic [9:0]   write_word;
  logic [9:0]   write_after;
  logic         head_bank;
  logic [1:0]   completions;
  logic [2:0]   reserved;
  logic         room_in_queue;

  // Register the port straight into the input flops
  for (genvar g = 0; g < 4; g++) begin : g_in_gate
    logic [127:0] in_group;
    logic [127:0] skid_group;

    tso_clock_gate u_in_gate (
      .clk         (clk),
      .enable      (dma_cpl_ready),
      .test_enable (scan_en),
      .gclk        (in_clk[g])
    );

    always_ff @(posedge in_clk[g])
      in_group <= dma_cpl_data[128*g +: 128];

    tso_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gclk        (skid_clk[g])
    );

    always_ff @(posedge skid_clk[g])
      skid_group <= in_group;

    assign in_data[128*g +: 128]   = in_group;
    assign skid_data[128*g +: 128] = skid_group;
  end

  always_ff @(posedge clk) begin
    if (rst || port_hold)
      in_valid <= 1'b0;
    else if (dma_cpl_ready)
      in_valid <= dma_cpl_valid;
  end

  always_ff @(posedge clk) begin
    if (dma_cpl_ready)
      in_error <= dma_cpl_error;
  end

  // Pick the oldest beat
  // Each lane group has its own copy of skid_valid for the wide select, so that
  // no select net runs along the strip and the take logic sees a lightly loaded flop.
  logic [3:0] skid_select;

  for (genvar g = 0; g < 4; g++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst || port_hold)
        skid_select[g] <= 1'b0;
      else if (skid_load)
        skid_select[g] <= 1'b1;
      else if (beat_take)
        skid_select[g] <= 1'b0;
    end

    assign head_data[128*g +: 128] = skid_select[g] ? skid_data[128*g +: 128] : in_data[128*g +: 128];
  end

  assign head_valid = skid_valid | in_valid;
  assign head_error = skid_valid ? skid_error : in_error;

  // Park a beat that was not taken
  // dma_cpl_ready is a flop, so one more beat can arrive after the head stalls.
  assign skid_load = ~skid_valid & in_valid & ~beat_take;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst || port_hold)
      skid_valid <= 1'b0;
    else if (skid_load)
      skid_valid <= 1'b1;
    else if (beat_take)
      skid_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (skid_load)
      skid_error <= in_error;
  end

  always_ff @(posedge clk) begin
    if (rst || port_hold)
      dma_cpl_ready <= 1'b0;
    else
      dma_cpl_ready <= ~(skid_load | (skid_valid & ~beat_take));
  end

  // Take the head beat when its bank word is free and the queue has room
  // A beat can finish two segments, at the cut and at the job end. Entries
  // still in the checksum pipeline are counted in reserved.
  assign head_bank = write_word[0];
  assign completions = {1'b0, plan_done_a} + {1'b0, plan_done_b};
  assign room_in_queue = ({1'b0, reserved} + {2'b00, completions}) <= 4'd4;
  assign beat_take = head_valid & plan_valid & slot_free[head_bank] & room_in_queue;

  assign write_after = write_word + 10'd1;

  always_ff @(posedge clk) begin
    if (rst)
      write_word <= '0;
    else if (beat_take)
      write_word <= write_after;
  end

  always_ff @(posedge clk) begin
    if (rst)
      reserved <= '0;
    else
      reserved <= reserved + (beat_take ? {1'b0, completions} : 3'd0) - {2'b00, seg_pop};
  end

  // Write whichever held word's bank the reader leaves free
  // The reader always wins its bank. A held word may go only once the word it
  // replaces, 512 words back, has been read. That room is registered, from
  // the reader's progress of the cycle before, which can only err late.
  assign read_bank[0] = rd_ce & ~rd_bank;
  assign read_bank[1] = rd_ce & rd_bank;

  for (genvar b = 0; b < 2; b++) begin : g_slot
    logic [9:0] ahead_load;
    logic [9:0] ahead_held;

    // Subtract for both words the slot can hold next, and pick one at the take
    assign ahead_load = write_word - rd_free;
    assign ahead_held = slot_word[b] - rd_free;

    always_ff @(posedge clk) begin
      if (rst)
        slot_room[b] <= 1'b0;
      else
        slot_room[b] <= slot_load[b] ? ~ahead_load[9] : ~ahead_held[9];
    end

    assign slot_write[b] = slot_valid[b] & ~read_bank[b] & slot_room[b];
    assign slot_free[b]  = ~slot_valid[b] | slot_write[b];
    assign slot_load[b]  = beat_take & (head_bank == b[0]);

    assign slot_valid_next[b] = slot_load[b] | (slot_valid[b] & ~slot_write[b]);

    always_ff @(posedge clk) begin
      if (rst)
        slot_valid[b] <= 1'b0;
      else
        slot_valid[b] <= slot_valid_next[b];
    end

    always_ff @(posedge clk) begin
      if (slot_load[b]) begin
        slot_word[b]  <= write_word;
        slot_after[b] <= write_after;
      end
    end

    for (genvar g = 0; g < 4; g++) begin : g_gate
      logic [127:0] slot_group;

      tso_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load[b]),
        .test_enable (scan_en),
        .gclk        (slot_clk[b][g])
      );

      always_ff @(posedge slot_clk[b][g])
        slot_group <= head_data[128*g +: 128];

      assign slot_data[b][128*g +: 128] = slot_group;
    end

    // Check that no held word waits for a bank the reader leaves free
    always_ff @(posedge clk) begin
      if (!rst)
        assert (!(slot_valid[b] && !read_bank[b] && slot_room[b]) || slot_write[b]);
    end
  end

  // Drive the SRAM pins
  assign buf_ce[0] = read_bank[0] | slot_write[0];
  assign buf_ce[1] = read_bank[1] | slot_write[1];
  assign buf_we    = slot_write;
  assign buf_addr_b0 = read_bank[0] ? rd_addr : slot_word[0][8:1];
  assign buf_addr_b1 = read_bank[1] ? rd_addr : slot_word[1][8:1];
  assign buf_wdata_b0 = slot_data[0];
  assign buf_wdata_b1 = slot_data[1];

  // Track segment starts and errors at the take
  logic [15:0] seg_start_pos;
  logic        seg_error_acc;
  logic        job_error_acc;
  logic        has_b;
  logic [15:0] start_b;
  logic        beat_error;

  assign beat_error = head_error;
  assign has_b = plan_split < plan_end;
  assign start_b = {write_word, plan_split[5:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_start_pos <= '0;
      seg_error_acc <= 1'b0;
      job_error_acc <= 1'b0;
    end else if (beat_take) begin
      if (plan_job_last) begin
        seg_start_pos <= {write_after, 6'd0};
        seg_error_acc <= 1'b0;
        job_error_acc <= 1'b0;
      end else if (plan_done_a && has_b) begin
        seg_start_pos <= start_b;
        seg_error_acc <= beat_error;
        job_error_acc <= job_error_acc | beat_error;
      end else if (plan_done_a) begin
        seg_start_pos <= {write_after, 6'd0};
        seg_error_acc <= 1'b0;
        job_error_acc <= job_error_acc | beat_error;
      end else begin
        seg_error_acc <= seg_error_acc | beat_error;
        job_error_acc <= job_error_acc | beat_error;
      end
    end
  end

  // Report the job's end
  always_ff @(posedge clk) begin
    if (rst || port_hold)
      dma_done_valid <= 1'b0;
    else
      dma_done_valid <= beat_take & plan_job_last;
  end

  // Clear the error flag at reset, so that the port is never unknown while no pulse is due
  always_ff @(posedge clk) begin
    if (rst)
      dma_done_error <= 1'b0;
    else if (beat_take && plan_job_last)
      dma_done_error <= job_error_acc | beat_error;
  end

  // Sum the masked lane groups and combine them, as carry-save values
  logic        sum_valid;
  logic        sum_done_a;
  logic        sum_done_b;
  logic        sum_has_b;
  logic [9:0]  sum_word;
  logic [15:0] sum_start_a;
  logic [15:0] sum_start_b;
  logic        sum_error_a;
  logic        sum_error_b;
  logic [20:0] beat_sum_a;
  logic [20:0] beat_carry_a;
  logic [20:0] beat_sum_b;
  logic [20:0] beat_carry_b;

  tso_checksum_tree u_tree (
    .clk          (clk),
    .data         (head_data),
    .mask_a       (plan_mask_a),
    .mask_b       (plan_mask_b),
    .combine      (sum_valid),
    .beat_sum_a   (beat_sum_a),
    .beat_carry_a (beat_carry_a),
    .beat_sum_b   (beat_sum_b),
    .beat_carry_b (beat_carry_b)
  );

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= beat_take;
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      sum_done_a  <= plan_done_a;
      sum_done_b  <= plan_done_b;
      sum_has_b   <= has_b;
      sum_word    <= write_word;
      sum_start_a <= seg_start_pos;
      sum_start_b <= start_b;
      sum_error_a <= seg_error_acc | beat_error;
      sum_error_b <= beat_error;
    end
  end

  // Follow the beat through the lane combine
  logic        beat_valid;
  logic        beat_done_a;
  logic        beat_done_b;
  logic        beat_has_b;
  logic [9:0]  beat_word;
  logic [15:0] beat_start_a;
  logic [15:0] beat_start_b;
  logic        beat_error_a;
  logic        beat_error_b;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      beat_done_a  <= sum_done_a;
      beat_done_b  <= sum_done_b;
      beat_has_b   <= sum_has_b;
      beat_word    <= sum_word;
      beat_start_a <= sum_start_a;
      beat_start_b <= sum_start_b;
      beat_error_a <= sum_error_a;
      beat_error_b <= sum_error_b;
    end
  end

  // Resolve the carries into the segment sum
  // A beat sums to less than 2^21, so the low 21 bits of the accumulator pass
  // at most one carry to the high bits, which select an incremented copy.
  logic [31:0] accumulator;
  logic [20:0] merged_sum;
  logic [21:0] merged_carry;
  logic [21:0] low_total;
  logic [10:0] high_plus;
  logic [31:0] total_a;
  logic [21:0] total_b;

  assign merged_sum   = accumulator[20:0] ^ beat_sum_a ^ beat_carry_a;
  assign merged_carry = {(accumulator[20:0] & beat_sum_a) | (accumulator[20:0] & beat_carry_a)
                         | (beat_sum_a & beat_carry_a), 1'b0};

  // Add in parallel prefix form, with every level kept as its own net
  // Synthesis maps the flattened block in one pass and lets every cone slow
  // down to the worst path of the block, which turns a plain adder here into a
  // ripple. Kept levels hold the adds to five prefix levels and the increment to four.
  logic [1:0][21:0] add_x;
  logic [1:0][21:0] add_y;
  logic [1:0][21:0] add_total;

  assign add_x[0] = {1'b0, merged_sum};
  assign add_y[0] = merged_carry;
  assign add_x[1] = {1'b0, beat_sum_b};
  assign add_y[1] = {1'b0, beat_carry_b};

  for (genvar n = 0; n < 2; n++) begin : g_add
    (* keep *) logic [5:0][20:0] carry_prefix;
    (* keep *) logic [4:0][20:0] propagate_prefix;

    assign carry_prefix[0]     = add_x[n][20:0] & add_y[n][20:0];
    assign propagate_prefix[0] = add_x[n][20:0] ^ add_y[n][20:0];

    // Pass the propagate bits below twice the span, which no later level reads
    for (genvar level = 1; level <= 5; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);

      for (genvar i = 0; i < 21; i++) begin : g_bit
        if (i < SPAN) begin : g_carry_pass
          assign carry_prefix[level][i] = carry_prefix[level-1][i];
        end else begin : g_carry_merge
          assign carry_prefix[level][i] = carry_prefix[level-1][i]
                                          | (propagate_prefix[level-1][i] & carry_prefix[level-1][i-SPAN]);
        end

        if (level < 5 && i < 2 * SPAN) begin : g_propagate_pass
          assign propagate_prefix[level][i] = propagate_prefix[level-1][i];
        end else if (level < 5) begin : g_propagate_merge
          assign propagate_prefix[level][i] = propagate_prefix[level-1][i] & propagate_prefix[level-1][i-SPAN];
        end
      end
    end

    assign add_total[n] = (add_x[n] ^ add_y[n]) ^ {carry_prefix[5], 1'b0};
  end

  // Increment the high bits in the same form
  (* keep *) logic [4:0][9:0] ones_prefix;

  assign ones_prefix[0] = accumulator[30:21];

  for (genvar level = 1; level <= 4; level++) begin : g_ones
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < 10; i++) begin : g_bit
      if (i < SPAN) begin : g_pass
        assign ones_prefix[level][i] = ones_prefix[level-1][i];
      end else begin : g_merge
        assign ones_prefix[level][i] = ones_prefix[level-1][i] & ones_prefix[level-1][i-SPAN];
      end
    end
  end

  assign high_plus = accumulator[31:21] ^ {ones_prefix[4], 1'b1};
  assign low_total = add_total[0];
  assign total_a   = {low_total[21] ? high_plus : accumulator[31:21], low_total[20:0]};
  assign total_b   = add_total[1];

  // Accumulate the segment
  always_ff @(posedge clk) begin
    if (rst)
      accumulator <= '0;
    else if (beat_valid) begin
      if (!beat_done_a)
        accumulator <= total_a;
      else if (beat_has_b && !beat_done_b)
        accumulator <= {10'd0, total_b};
      else
        accumulator <= '0;
    end
  end

  // Push the finished segments
  logic [ENTRY_BITS-1:0] entry_a;
  logic [ENTRY_BITS-1:0] entry_b;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  queue_valid;

  assign entry_a = {beat_error_a, beat_start_a[0], beat_start_a, beat_word, total_a};
  assign entry_b = {beat_error_b, beat_start_b[0], beat_start_b, beat_word, {10'd0, total_b}};

  // Offer a segment only once all its words are in the SRAM
  // The queue registers the head's readiness from the held words of the next
  // cycle, so that seg_ready comes straight from a flop.
  tso_segment_queue #(
    .WIDTH   (ENTRY_BITS),
    .WORD_AT (32)
  ) u_segq (
    .clk         (clk),
    .rst         (rst),
    .push_first  (beat_valid & beat_done_a),
    .first       (entry_a),
    .push_second (beat_valid & beat_done_b),
    .second      (entry_b),
    .pop         (seg_pop),
    .held_next   (slot_valid_next),
    .held_load   (slot_load),
    .held_word   (slot_word),
    .held_after  (slot_after),
    .load_word   (write_word),
    .load_after  (write_after),
    .head_valid  (queue_valid),
    .head_ready  (seg_ready),
    .head        (head_entry),
    .count       (segq_count)
  );

  assign seg_sum   = head_entry[31:0];
  assign seg_start = head_entry[57:42];
  assign seg_odd   = head_entry[58];
  assign seg_error = head_entry[59];

  assign busy = head_valid | (|slot_valid) | sum_valid | beat_valid | queue_valid | (reserved != 3'd0);

  // Job ends come from the job length, so the read ends are not needed
  logic unused_last;
  assign unused_last = dma_cpl_last;

endmodule
