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
  logic [9:0]   slot_word [2];
  logic [9:0]   slot_after [2];
  logic [511:0] slot_data [2];
  logic [1:0]   slot_room;
  logic [1:0]   slot_write;
  logic [1:0]   slot_free;
  logic [1:0]   slot_load;
  logic [1:0]   read_bank;
  logic [3:0]   slot_clk [2];

  logic [9:0]   write_word;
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
  // A copy of skid_valid drives the wide select, so that the take logic sees a lightly loaded flop.
  logic skid_select;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst || port_hold)
      skid_select <= 1'b0;
    else if (skid_load)
      skid_select <= 1'b1;
    else if (beat_take)
      skid_select <= 1'b0;
  end

  assign head_valid = skid_valid | in_valid;
  assign head_data  = skid_select ? skid_data : in_data;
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

  always_ff @(posedge clk) begin
    if (rst)
      write_word <= '0;
    else if (beat_take)
      write_word <= write_word + 10'd1;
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
    logic [9:0] ahead;

    assign ahead = (slot_load[b] ? write_word : slot_word[b]) - rd_free;

    always_ff @(posedge clk) begin
      if (rst)
        slot_room[b] <= 1'b0;
      else
        slot_room[b] <= ~ahead[9];
    end

    assign slot_write[b] = slot_valid[b] & ~read_bank[b] & slot_room[b];
    assign slot_free[b]  = ~slot_valid[b] | slot_write[b];
    assign slot_load[b]  = beat_take & (head_bank == b[0]);

    always_ff @(posedge clk) begin
      if (rst)
        slot_valid[b] <= 1'b0;
      else if (slot_load[b])
        slot_valid[b] <= 1'b1;
      else if (slot_write[b])
        slot_valid[b] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (slot_load[b]) begin
        slot_word[b]  <= write_word;
        slot_after[b] <= write_word + 10'd1;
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
        seg_start_pos <= {write_word + 10'd1, 6'd0};
        seg_error_acc <= 1'b0;
        job_error_acc <= 1'b0;
      end else if (plan_done_a && has_b) begin
        seg_start_pos <= start_b;
        seg_error_acc <= beat_error;
        job_error_acc <= job_error_acc | beat_error;
      end else if (plan_done_a) begin
        seg_start_pos <= {write_word + 10'd1, 6'd0};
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

  always_ff @(posedge clk) begin
    if (beat_take && plan_job_last)
      dma_done_error <= job_error_acc | beat_error;
  end

  // Sum the masked lane groups
  logic [18:0] group_sum_a [4];
  logic [18:0] group_sum_b [4];

  tso_checksum_tree u_tree (
    .clk         (clk),
    .data        (head_data),
    .mask_a      (plan_mask_a),
    .mask_b      (plan_mask_b),
    .group_sum_a (group_sum_a),
    .group_sum_b (group_sum_b)
  );

  logic        sum_valid;
  logic        sum_done_a;
  logic        sum_done_b;
  logic        sum_has_b;
  logic [9:0]  sum_word;
  logic [15:0] sum_start_a;
  logic [15:0] sum_start_b;
  logic        sum_error_a;
  logic        sum_error_b;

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

  // Combine the lane groups
  logic        beat_valid;
  logic        beat_done_a;
  logic        beat_done_b;
  logic        beat_has_b;
  logic [9:0]  beat_word;
  logic [15:0] beat_start_a;
  logic [15:0] beat_start_b;
  logic        beat_error_a;
  logic        beat_error_b;
  logic [20:0] beat_sum_a;
  logic [20:0] beat_sum_b;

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
      beat_sum_a   <= 21'(group_sum_a[0]) + 21'(group_sum_a[1]) + 21'(group_sum_a[2]) + 21'(group_sum_a[3]);
      beat_sum_b   <= 21'(group_sum_b[0]) + 21'(group_sum_b[1]) + 21'(group_sum_b[2]) + 21'(group_sum_b[3]);
    end
  end

  // Accumulate the segment
  logic [31:0] accumulator;
  logic [31:0] total_a;

  assign total_a = accumulator + {11'd0, beat_sum_a};

  always_ff @(posedge clk) begin
    if (rst)
      accumulator <= '0;
    else if (beat_valid) begin
      if (!beat_done_a)
        accumulator <= total_a;
      else if (beat_has_b && !beat_done_b)
        accumulator <= {11'd0, beat_sum_b};
      else
        accumulator <= '0;
    end
  end

  // Push the finished segments
  logic [ENTRY_BITS-1:0] entry_a;
  logic [ENTRY_BITS-1:0] entry_b;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  queue_valid;
  logic [9:0]            head_last_word;
  logic [1:0]            pending_behind;

  assign entry_a = {beat_error_a, beat_start_a[0], beat_start_a, beat_word, total_a};
  assign entry_b = {beat_error_b, beat_start_b[0], beat_start_b, beat_word, {11'd0, beat_sum_b}};

  tso_segment_queue #(
    .WIDTH (ENTRY_BITS)
  ) u_segq (
    .clk         (clk),
    .rst         (rst),
    .push_first  (beat_valid & beat_done_a),
    .first       (entry_a),
    .push_second (beat_valid & beat_done_b),
    .second      (entry_b),
    .pop         (seg_pop),
    .head_valid  (queue_valid),
    .head        (head_entry),
    .count       (segq_count)
  );

  // Offer a segment only once all its words are in the SRAM
  // Only the newest two words can be held, so a held word at or before the
  // segment's last word is that word or the one before it.
  assign head_last_word = head_entry[41:32];

  for (genvar b = 0; b < 2; b++) begin : g_pending
    assign pending_behind[b] = slot_valid[b] & ((slot_word[b] == head_last_word) | (slot_after[b] == head_last_word));
  end

  assign seg_ready = queue_valid & ~(|pending_behind);
  assign seg_sum   = head_entry[31:0];
  assign seg_start = head_entry[57:42];
  assign seg_odd   = head_entry[58];
  assign seg_error = head_entry[59];

  assign busy = head_valid | (|slot_valid) | sum_valid | beat_valid | queue_valid | (reserved != 3'd0);

  // Job ends come from the job length, so the read ends are not needed
  logic unused_last;
  assign unused_last = dma_cpl_last;

endmodule
