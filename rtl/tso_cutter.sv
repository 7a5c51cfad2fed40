// Segment and fragment cutter
module tso_cutter #(
  parameter int HDR_CONTEXTS = 2,
  parameter int REC_BITS     = 31
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        adv,

  // register read-data tail and CUT_CFG
  input  logic        rd_pre_valid,
  input  logic [31:0] rd_pre_data,
  input  logic        rd_pre_cut,
  input  logic        cut_cfg_write,
  input  logic [31:0] cut_cfg_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  // input loop, for the jobs whose completions arrive
  input  logic        in_valid,
  input  logic [15:0] in_length,
  input  logic [13:0] in_mss,
  input  logic        in_next_valid,
  input  logic [15:0] in_next_length,
  input  logic [13:0] in_next_mss,
  output logic        in_next,

  output logic        plan_valid,
  output logic [6:0]  plan_split,
  output logic [6:0]  plan_end,
  output logic [63:0] plan_mask_a,
  output logic [63:0] plan_mask_b,
  output logic        plan_done_a,
  output logic        plan_done_b,
  output logic        plan_job_last,
  input  logic        beat_take,

  // packet planner, for the job the header builder works on
  input  logic        job_valid,
  input  logic [15:0] job_length,
  input  logic [13:0] job_mss,
  input  logic [5:0]  job_hdr_len,
  input  logic [5:0]  job_outer_ip,
  input  logic [5:0]  job_outer_l4,
  input  logic [13:0] job_mtu,
  input  logic [1:0]  job_kind,
  input  logic        job_next_valid,
  input  logic [15:0] job_next_length,
  input  logic [13:0] job_next_mss,

  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic        pkt_job_last,
  output logic        pkt_seg_first,
  output logic        pkt_seg_last,
  output logic        pkt_seg_job_first,
  output logic        pkt_seg_job_last,
  output logic        pkt_frag0,
  output logic        pkt_mf,
  output logic [12:0] pkt_frag_off,
  output logic [13:0] pkt_seg_len,
  output logic [13:0] pkt_outer_payload,
  output logic [6:0]  pkt_hdr_bytes,
  output logic [13:0] pkt_payload,

  // beat loop, with the header contexts and summed segments
  input  logic [HDR_CONTEXTS-1:0]          ctx_ok,
  input  logic [HDR_CONTEXTS*REC_BITS-1:0] ctx_rec,
  input  logic        seg_ready,
  input  logic [15:0] seg_start,
  input  logic        seg_error,
  output logic        seg_pop,
  output logic        pkt_start,
  output logic [1:0]  start_ctx,

  // beat plan, first stage of the read pipeline
  output logic        f_valid,
  output logic        f_read,
  output logic [9:0]  f_word,
  output logic        f_two,
  output logic [5:0]  f_lane,
  output logic [5:0]  f_rot,
  output logic [6:0]  f_hdr,
  output logic [6:0]  f_keep,
  output logic        f_hoff,
  output logic [1:0]  f_ctx,
  output logic        f_last,
  output logic        f_user,
  output logic        f_seg_end,
  output logic        f_hdr_end,
  output logic        f_csum,
  output logic [5:0]  f_csum_lane,

  output logic        busy
);

  // CUT_CFG and the last stage of the read-data mux
  logic frag_en;

  always_ff @(posedge clk) begin
    if (rst)
      frag_en <= 1'b1;
    else if (cut_cfg_write)
      frag_en <= cut_cfg_wdata[0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      acc_done <= 1'b0;
    else
      acc_done <= rd_pre_valid;
  end

  always_ff @(posedge clk) begin
    if (rd_pre_valid)
      acc_rdata <= rd_pre_cut ? {31'd0, frag_en} : rd_pre_data;
  end

  // Input loop over the completion beats

  logic        in_active;
  logic [13:0] seg_left;
  logic [15:0] job_left;
  logic [13:0] job_mss_in;

  function automatic logic [6:0] beat_bytes(input logic [15:0] left);
    beat_bytes = (left >= 16'd64) ? 7'd64 : left[6:0];
  endfunction

  logic [6:0]  cur_end;
  logic        cur_cut;
  logic        cur_job_last;
  logic [13:0] left_after;
  logic [15:0] job_after;
  logic        load_job;
  logic        load_next;
  logic        next_job_now;
  logic        step;

  // Keep the next state as nets, so that the writer's late take only enables the registers
  (* keep *) logic [13:0] seg_left_next;
  (* keep *) logic [15:0] job_left_next;
  (* keep *) logic [13:0] mss_next;
  (* keep *) logic        active_next;
  (* keep *) logic [6:0]  end_next;
  (* keep *) logic [6:0]  split_next;
  (* keep *) logic        done_a_next;
  (* keep *) logic        done_b_next;
  (* keep *) logic        job_last_next;
  (* keep *) logic [63:0] mask_a_next;
  (* keep *) logic [63:0] mask_b_next;
  logic                   cut_next;

  assign cur_end      = beat_bytes(job_left);
  assign cur_cut      = {2'b00, seg_left} < {9'd0, cur_end};
  assign cur_job_last = job_left <= 16'd64;
  assign job_after    = job_left - {9'd0, cur_end};

  always_comb begin
    if (cur_cut)
      left_after = job_mss_in - ({7'd0, cur_end} - seg_left);
    else if (seg_left == {7'd0, cur_end})
      left_after = job_mss_in;
    else
      left_after = seg_left - {7'd0, cur_end};
  end

  assign load_job     = ~in_active & in_valid;
  assign load_next    = in_active & beat_take & cur_job_last;
  assign step         = load_job | (in_active & beat_take);
  assign next_job_now = in_active & cur_job_last;

  // Plan the beat after this one
  always_comb begin
    if (!in_active) begin
      active_next   = 1'b1;
      seg_left_next = in_mss;
      job_left_next = in_length;
      mss_next      = in_mss;
    end else if (next_job_now) begin
      active_next   = in_next_valid;
      seg_left_next = in_next_mss;
      job_left_next = in_next_length;
      mss_next      = in_next_mss;
    end else begin
      active_next   = 1'b1;
      seg_left_next = left_after;
      job_left_next = job_after;
      mss_next      = job_mss_in;
    end
  end

  assign end_next      = beat_bytes(job_left_next);
  assign cut_next      = {2'b00, seg_left_next} < {9'd0, end_next};
  assign split_next    = cut_next ? seg_left_next[6:0] : 7'd64;
  assign job_last_next = job_left_next <= 16'd64;
  assign done_a_next   = cut_next | ({2'b00, seg_left_next} == {9'd0, end_next}) | job_last_next;
  assign done_b_next   = cut_next & job_last_next;

  // Build the lane masks of the checksum tree, so that each lane group gets them from a flop
  for (genvar lane = 0; lane < 64; lane++) begin : g_mask
    assign mask_a_next[lane] = (7'(lane) < split_next) && (7'(lane) < end_next);
    assign mask_b_next[lane] = (7'(lane) >= split_next) && (7'(lane) < end_next);
  end

  assign in_next = load_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_active  <= 1'b0;
      plan_valid <= 1'b0;
    end else if (step) begin
      in_active  <= active_next;
      plan_valid <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      seg_left      <= seg_left_next;
      job_left      <= job_left_next;
      job_mss_in    <= mss_next;
      plan_end      <= end_next;
      plan_split    <= split_next;
      plan_done_a   <= done_a_next;
      plan_done_b   <= done_b_next;
      plan_job_last <= job_last_next;
      plan_mask_a   <= mask_a_next;
      plan_mask_b   <= mask_b_next;
    end
  end

  // Packet planner over segments and fragments

  logic        job_open;
  logic [15:0] payload_left;
  logic        in_fragments;
  logic [13:0] frag_left;
  logic [12:0] frag_offset;
  logic [13:0] cur_seg_len;
  logic        cur_seg_job_first;
  logic        cur_seg_job_last;

  logic [6:0]  hdr_bytes;
  logic [6:0]  outer_l4_bytes;
  logic [7:0]  outer_hdr_bytes;
  logic [7:0]  from_outer_ip;
  logic [6:0]  inner_bytes;
  logic [13:0] frag_size;
  logic [13:0] frag_first;
  logic        can_frag;
  logic        frag_last;

  // Subtract the fragment sizes in prefix form, with every level kept
  // Both lie behind the template fields and in front of the fragment's
  // payload and remainder, and synthesis would otherwise map them as ripples.
  logic [1:0][13:0] fields_minuend;
  logic [1:0][13:0] fields_subtrahend;
  logic [1:0][13:0] fields_diff;

  assign fields_minuend[0]    = job_mtu;
  assign fields_subtrahend[0] = {6'd0, outer_hdr_bytes};
  assign fields_minuend[1]    = frag_size;
  assign fields_subtrahend[1] = {7'd0, inner_bytes};

  for (genvar s = 0; s < 2; s++) begin : g_diff
    (* keep *) logic [4:0][13:0] carry;
    (* keep *) logic [4:0][13:0] pass;
    logic [13:0]                 half;

    assign half        = fields_minuend[s] ^ ~fields_subtrahend[s];
    assign carry[0][0] = fields_minuend[s][0] | ~fields_subtrahend[s][0];
    assign pass[0][0]  = half[0];

    for (genvar i = 1; i < 14; i++) begin : g_bit
      assign carry[0][i] = fields_minuend[s][i] & ~fields_subtrahend[s][i];
      assign pass[0][i]  = half[i];
    end

    for (genvar level = 1; level <= 4; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);

      for (genvar i = 0; i < 14; i++) begin : g_bit
        if ((i / SPAN) % 2 == 1) begin : g_merge
          localparam int FROM = (i / SPAN) * SPAN - 1;
          assign carry[level][i] = carry[level-1][i] | (pass[level-1][i] & carry[level-1][FROM]);
          assign pass[level][i]  = pass[level-1][i] & pass[level-1][FROM];
        end else begin : g_pass
          assign carry[level][i] = carry[level-1][i];
          assign pass[level][i]  = pass[level-1][i];
        end
      end
    end

    assign fields_diff[s] = half ^ {carry[4][12:0], 1'b1};
  end

  // Fragment payload F, rounded down to 8-byte granules
  assign hdr_bytes       = {job_hdr_len, 1'b0};
  assign outer_l4_bytes  = {job_outer_l4, 1'b0};
  assign outer_hdr_bytes = {1'b0, job_outer_l4, 1'b0} - {1'b0, job_outer_ip, 1'b0};
  assign from_outer_ip   = {1'b0, job_hdr_len, 1'b0} - {1'b0, job_outer_ip, 1'b0};
  assign inner_bytes     = hdr_bytes - outer_l4_bytes;
  assign frag_size       = fields_diff[0] & 14'h3FF8;
  assign frag_first      = fields_diff[1];
  assign can_frag        = frag_en && (job_kind == 2'd1 || job_kind == 2'd2);

  // Room left in the MTU behind the headers from the outer IPv4 header on
  // A datagram from_outer_ip + n is over the MTU exactly when n exceeds it, so
  // each cut needs one compare instead of a sum and a compare.
  (* keep *) logic [15:0] mtu_room;
  logic                   mtu_short;

  assign mtu_room  = {2'd0, job_mtu} - {8'd0, from_outer_ip};
  assign mtu_short = {6'd0, from_outer_ip} > job_mtu;
  assign frag_last       = frag_left <= frag_size;

  // Cut a segment from each place that the next one can start from
  // The rest of this job, this job's start and the next job's start go
  // through the same steps side by side, so that the choice comes last. A
  // datagram from_outer_ip + min(left, MSS) is over the MTU exactly when both
  // sums are, which keeps the length select out of the fragment decision.
  localparam int FROM_REST = 0;
  localparam int FROM_JOB  = 1;
  localparam int FROM_NEXT = 2;

  logic [2:0][15:0] cut_left;
  logic [2:0][13:0] cut_mss;
  logic [2:0][13:0] cut_len;
  logic [2:0]       cut_job_last;
  logic [2:0]       cut_frag;
  logic [2:0][15:0] cut_rest;
  logic [2:0][13:0] cut_frag_left;
  logic [2:0][13:0] cut_outer;

  assign cut_left[FROM_REST] = payload_left;
  assign cut_mss[FROM_REST]  = job_mss;
  assign cut_left[FROM_JOB]  = job_length;
  assign cut_mss[FROM_JOB]   = job_mss;
  assign cut_left[FROM_NEXT] = job_next_length;
  assign cut_mss[FROM_NEXT]  = job_next_mss;

  for (genvar k = 0; k < 3; k++) begin : g_cut
    logic                   fits;
    logic                   left_over;
    logic                   mss_over;
    (* keep *) logic [13:0] len;
    (* keep *) logic        frag;
    (* keep *) logic [15:0] rest;
    (* keep *) logic [13:0] frag_left_k;
    (* keep *) logic [13:0] outer;

    // Keep the sums for both lengths apart, which synthesis would otherwise share behind the select
    (* keep *) logic [13:0] outer_left;
    (* keep *) logic [13:0] outer_mss;
    (* keep *) logic [13:0] frag_left_left;
    (* keep *) logic [13:0] frag_left_mss;

    assign outer_left     = {7'd0, inner_bytes} + cut_left[k][13:0];
    assign outer_mss      = {7'd0, inner_bytes} + cut_mss[k];
    assign frag_left_left = cut_left[k][13:0] - frag_first;
    assign frag_left_mss  = cut_mss[k] - frag_first;

    // Compare in trees of greater and equal pairs, with every level kept
    // Synthesis would otherwise map each compare as a ripple, which sits in
    // front of every select below. The three compares are length against MSS,
    // and length and MSS against the MTU room.
    logic [2:0][15:0] above;
    logic [2:0][15:0] below;
    logic [2:0]       is_greater;

    assign above[0] = cut_left[k];
    assign below[0] = {2'd0, cut_mss[k]};
    assign above[1] = cut_left[k];
    assign below[1] = mtu_room;
    assign above[2] = {2'd0, cut_mss[k]};
    assign below[2] = mtu_room;

    for (genvar j = 0; j < 3; j++) begin : g_compare
      (* keep *) logic [4:0][15:0] greater;
      (* keep *) logic [4:0][15:0] equal;

      assign greater[0] = above[j] & ~below[j];
      assign equal[0]   = ~(above[j] ^ below[j]);

      for (genvar level = 1; level <= 4; level++) begin : g_level
        localparam int SPAN = 1 << level;

        for (genvar i = 0; i < 16 / SPAN; i++) begin : g_pair
          assign greater[level][i] = greater[level-1][2*i+1] | (equal[level-1][2*i+1] & greater[level-1][2*i]);
          assign equal[level][i]   = equal[level-1][2*i+1] & equal[level-1][2*i];
        end

        for (genvar i = 16 / SPAN; i < 16; i++) begin : g_unused
          assign greater[level][i] = 1'b0;
          assign equal[level][i]   = 1'b0;
        end
      end

      assign is_greater[j] = greater[4][0];
    end

    assign fits        = ~is_greater[0];
    assign left_over   = mtu_short | is_greater[1];
    assign mss_over    = mtu_short | is_greater[2];
    assign len         = fits ? cut_left[k][13:0] : cut_mss[k];
    assign frag        = can_frag & left_over & mss_over;
    assign rest        = fits ? 16'd0 : cut_left[k] - {2'd0, cut_mss[k]};
    assign frag_left_k = fits ? frag_left_left : frag_left_mss;
    assign outer       = fits ? outer_left : outer_mss;

    assign cut_len[k]       = len;
    assign cut_job_last[k]  = fits;
    assign cut_frag[k]      = frag;
    assign cut_rest[k]      = rest;
    assign cut_frag_left[k] = frag_left_k;
    assign cut_outer[k]     = outer;
  end

  // Plan the next job's first packet in the cycle that this job's last one is taken
  // Its template fields arrive a cycle later, so the guess uses this job's, and
  // the packet is dropped and planned again if the next job's differ.
  logic        pkt_held;
  logic        guess;
  logic        guess_ok;
  logic        dropped;
  logic        open_eff;
  logic        guess_now;
  logic [5:0]  guess_hdr_len;
  logic [5:0]  guess_outer_ip;
  logic [5:0]  guess_outer_l4;
  logic [13:0] guess_mtu;
  logic [1:0]  guess_kind;
  logic        guess_frag_en;

  // Compare the fields in six groups of their own, so that the valid sees a short tree
  // The valid goes through the header builder's take and comes back as the
  // ready that enables the planner, all in one cycle.
  (* keep *) logic [5:0] same_group;
  (* keep *) logic       same_fields;
  (* keep *) logic       pkt_valid_net;

  assign same_group[0] = job_hdr_len == guess_hdr_len;
  assign same_group[1] = job_outer_ip == guess_outer_ip;
  assign same_group[2] = job_outer_l4 == guess_outer_l4;
  assign same_group[3] = job_mtu[6:0] == guess_mtu[6:0];
  assign same_group[4] = job_mtu[13:7] == guess_mtu[13:7];
  assign same_group[5] = (job_kind == guess_kind) && (frag_en == guess_frag_en);
  assign same_fields   = &same_group;

  assign guess_ok      = job_valid & same_fields;
  assign dropped       = pkt_held & guess & ~guess_ok;
  assign pkt_valid_net = pkt_held & ~dropped;
  assign pkt_valid     = pkt_valid_net;
  assign open_eff      = job_open & ~dropped;
  assign guess_now     = pkt_valid & pkt_job_last & job_next_valid;

  // A new job starts with its first segment in the same cycle
  (* keep *) logic advance_pkt;
  logic        open_now;
  logic        next_fragment;
  logic        new_segment;
  logic [1:0]  from;
  logic [13:0] new_seg_len;
  logic        new_seg_job_last;
  logic        new_frag;

  assign advance_pkt   = ~pkt_valid | pkt_ready;
  assign open_now      = (~open_eff & job_valid & ~(pkt_valid & pkt_job_last)) | guess_now;
  assign next_fragment = open_eff & in_fragments;
  assign new_segment   = (open_eff & ~in_fragments & (payload_left != 16'd0)) | open_now;

  assign from             = guess_now ? 2'(FROM_NEXT) : (open_eff ? 2'(FROM_REST) : 2'(FROM_JOB));
  assign new_seg_len      = cut_len[from];
  assign new_seg_job_last = cut_job_last[from];
  assign new_frag         = cut_frag[from];

  // Keep the planner's next state as nets, so that the header builder's late ready only enables the registers
  (* keep *) logic        held_next;
  (* keep *) logic        open_next;
  (* keep *) logic        fragments_next;
  (* keep *) logic [15:0] payload_left_next;
  (* keep *) logic [13:0] cur_seg_len_next;
  (* keep *) logic        cur_seg_job_first_next;
  (* keep *) logic        cur_seg_job_last_next;
  (* keep *) logic [13:0] frag_left_next;
  (* keep *) logic [12:0] frag_offset_next;
  (* keep *) logic        seg_first_next;
  (* keep *) logic        frag0_next;
  (* keep *) logic [13:0] seg_len_next;
  (* keep *) logic        seg_job_first_next;
  (* keep *) logic        seg_job_last_next;
  (* keep *) logic [12:0] frag_off_next;
  (* keep *) logic [6:0]  hdr_bytes_next;
  (* keep *) logic [13:0] payload_next;
  (* keep *) logic [13:0] outer_payload_next;
  (* keep *) logic        mf_next;
  (* keep *) logic        seg_last_next;
  (* keep *) logic        job_last_next_pkt;

  always_comb begin
    held_next = next_fragment | new_segment;

    if (open_now)
      open_next = 1'b1;
    else if (pkt_valid && pkt_job_last)
      open_next = 1'b0;
    else
      open_next = open_eff;

    if (next_fragment && frag_last)
      fragments_next = 1'b0;
    else if (new_segment)
      fragments_next = new_frag;
    else
      fragments_next = in_fragments;
  end

  always_comb begin
    payload_left_next      = payload_left;
    cur_seg_len_next       = cur_seg_len;
    cur_seg_job_first_next = cur_seg_job_first;
    cur_seg_job_last_next  = cur_seg_job_last;
    frag_left_next         = frag_left;
    frag_offset_next       = frag_offset;
    seg_first_next         = pkt_seg_first;
    frag0_next             = pkt_frag0;
    seg_len_next           = pkt_seg_len;
    seg_job_first_next     = pkt_seg_job_first;
    seg_job_last_next      = pkt_seg_job_last;
    frag_off_next          = pkt_frag_off;
    hdr_bytes_next         = pkt_hdr_bytes;
    payload_next           = pkt_payload;
    outer_payload_next     = pkt_outer_payload;
    mf_next                = pkt_mf;
    seg_last_next          = pkt_seg_last;
    job_last_next_pkt      = pkt_job_last;

    if (next_fragment) begin
      seg_first_next     = 1'b0;
      frag0_next         = 1'b0;
      seg_len_next       = cur_seg_len;
      seg_job_first_next = cur_seg_job_first;
      seg_job_last_next  = cur_seg_job_last;
      frag_off_next      = frag_offset;
      hdr_bytes_next     = outer_l4_bytes;
      if (frag_last) begin
        payload_next       = frag_left;
        outer_payload_next = frag_left;
        mf_next            = 1'b0;
        seg_last_next      = 1'b1;
        job_last_next_pkt  = cur_seg_job_last;
      end else begin
        payload_next       = frag_size;
        outer_payload_next = frag_size;
        mf_next            = 1'b1;
        seg_last_next      = 1'b0;
        job_last_next_pkt  = 1'b0;
      end
      frag_left_next   = frag_left - frag_size;
      frag_offset_next = frag_offset + {2'd0, frag_size[13:3]};
    end else if (new_segment) begin
      payload_left_next      = cut_rest[from];
      cur_seg_len_next       = new_seg_len;
      cur_seg_job_first_next = open_now;
      cur_seg_job_last_next  = new_seg_job_last;
      seg_first_next         = 1'b1;
      frag0_next             = 1'b1;
      seg_len_next           = new_seg_len;
      seg_job_first_next     = open_now;
      seg_job_last_next      = new_seg_job_last;
      frag_off_next          = '0;
      hdr_bytes_next         = hdr_bytes;
      if (new_frag) begin
        payload_next       = frag_first;
        outer_payload_next = frag_size;
        mf_next            = 1'b1;
        seg_last_next      = 1'b0;
        job_last_next_pkt  = 1'b0;
        frag_left_next     = cut_frag_left[from];
        frag_offset_next   = {2'd0, frag_size[13:3]};
      end else begin
        payload_next       = new_seg_len;
        outer_payload_next = cut_outer[from];
        mf_next            = 1'b0;
        seg_last_next      = 1'b1;
        job_last_next_pkt  = new_seg_job_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_held     <= 1'b0;
      guess        <= 1'b0;
      job_open     <= 1'b0;
      in_fragments <= 1'b0;
    end else if (advance_pkt) begin
      pkt_held     <= held_next;
      guess        <= guess_now;
      job_open     <= open_next;
      in_fragments <= fragments_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_pkt && guess_now) begin
      guess_hdr_len  <= job_hdr_len;
      guess_outer_ip <= job_outer_ip;
      guess_outer_l4 <= job_outer_l4;
      guess_mtu      <= job_mtu;
      guess_kind     <= job_kind;
      guess_frag_en  <= frag_en;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_pkt) begin
      payload_left      <= payload_left_next;
      cur_seg_len       <= cur_seg_len_next;
      cur_seg_job_first <= cur_seg_job_first_next;
      cur_seg_job_last  <= cur_seg_job_last_next;
      frag_left         <= frag_left_next;
      frag_offset       <= frag_offset_next;
      pkt_seg_first     <= seg_first_next;
      pkt_frag0         <= frag0_next;
      pkt_seg_len       <= seg_len_next;
      pkt_seg_job_first <= seg_job_first_next;
      pkt_seg_job_last  <= seg_job_last_next;
      pkt_frag_off      <= frag_off_next;
      pkt_hdr_bytes     <= hdr_bytes_next;
      pkt_payload       <= payload_next;
      pkt_outer_payload <= outer_payload_next;
      pkt_mf            <= mf_next;
      pkt_seg_last      <= seg_last_next;
      pkt_job_last      <= job_last_next_pkt;
    end
  end

  // Beat loop over the output beats

  localparam int CTX_BITS = 2;

  logic [CTX_BITS-1:0] emit_ctx;
  logic                active;
  logic [6:0]          hdr_left;
  logic [13:0]         pay_left;
  logic [15:0]         pos;
  logic [9:0]          next_read;
  logic                pkt_error;
  logic                pkt_seg_end;
  logic                csum_on;
  logic [6:0]          csum_byte;
  logic [1:0]          pkt_ctx;

  logic [REC_BITS-1:0] rec;
  logic [6:0]          rec_hl;
  logic [13:0]         rec_pl;
  logic                rec_seg_first;
  logic                rec_seg_last;
  logic                rec_csum;
  logic [6:0]          rec_csum_byte;

  assign rec           = ctx_rec[emit_ctx*REC_BITS +: REC_BITS];
  assign rec_hl        = rec[6:0];
  assign rec_pl        = rec[20:7];
  assign rec_seg_first = rec[21];
  assign rec_seg_last  = rec[22];
  assign rec_csum_byte = rec[29:23];
  assign rec_csum      = rec[30];

  logic        start;
  logic        beat;
  logic [6:0]  src_hdr;
  logic [13:0] src_pay;
  logic [15:0] src_pos;
  logic        src_hoff;
  logic        src_error;
  logic        src_seg_end;
  logic        src_csum;
  logic [6:0]  src_csum_byte;
  logic [6:0]  hdr_now;
  logic [6:0]  room_now;
  logic [6:0]  pay_now;
  logic        last_now;
  logic [5:0]  lane_now;
  logic [6:0]  lane_room;
  logic [9:0]  word_now;
  logic        two_now;
  logic        some_pay;
  logic        word_here;
  logic        word_before;
  logic [7:0]  csum_rel;
  logic        csum_now;

  // Start the next packet once its header is ready and its segment is summed
  assign start = ~active & ctx_ok[emit_ctx] & (~rec_seg_first | seg_ready);
  assign beat  = active | start;

  assign src_hdr       = active ? hdr_left : rec_hl;
  assign src_pay       = active ? pay_left : rec_pl;
  assign src_pos       = (active || !rec_seg_first) ? pos : seg_start;
  assign src_hoff      = active;
  assign src_error     = (active || !rec_seg_first) ? pkt_error : seg_error;
  assign src_seg_end   = active ? pkt_seg_end : rec_seg_last;
  assign src_csum      = active ? csum_on : rec_csum;
  assign src_csum_byte = active ? csum_byte : rec_csum_byte;

  // Split the beat between header and payload
  assign hdr_now  = (src_hdr > 7'd64) ? 7'd64 : src_hdr;
  assign room_now = 7'd64 - hdr_now;
  assign pay_now  = ({7'd0, room_now} < src_pay) ? room_now : src_pay[6:0];
  assign last_now = ({7'd0, src_hdr} + src_pay) <= 14'd64;

  // Find the buffer words the payload bytes come from
  // The payload runs into the next word when lane + pay > 64, that is when the
  // lane lies past the header and the payload is longer than the lane's room.
  // Both word matches are formed beside it, so no sum sits in front of the
  // read decision.
  assign lane_now    = src_pos[5:0];
  assign lane_room   = 7'd64 - {1'b0, lane_now};
  assign word_now    = src_pos[15:6];
  assign two_now     = ({1'b0, lane_now} > src_hdr) && (src_pay > {7'd0, lane_room});
  assign some_pay    = (src_hdr < 7'd64) && (src_pay != 14'd0);
  assign word_here   = word_now == next_read;
  assign word_before = word_now + 10'd1 == next_read;

  // Place the TCP checksum when this beat carries it
  assign csum_rel = {1'b0, src_csum_byte} - {1'b0, src_hoff, 6'd0};
  assign csum_now = src_csum & ~csum_rel[7] & (csum_rel[6:0] < hdr_now);

  // Keep the beat's results as nets, so that the header's late ready only enables the registers
  (* keep *) logic        read_next;
  (* keep *) logic [9:0]  word_next;
  (* keep *) logic        active_beat;
  (* keep *) logic [15:0] pos_next;
  (* keep *) logic [9:0]  next_read_next;
  (* keep *) logic [6:0]  hdr_left_next;
  (* keep *) logic [13:0] pay_left_next;
  (* keep *) logic [5:0]  rot_next;
  (* keep *) logic [6:0]  keep_next;
  (* keep *) logic [1:0]  ctx_next;
  (* keep *) logic        hdr_end_next;

  assign read_next      = some_pay && (two_now ? word_before : word_here);
  assign word_next      = two_now ? word_now + 10'd1 : word_now;
  assign active_beat    = ~last_now;
  assign pos_next       = src_pos + {9'd0, pay_now};
  assign next_read_next = read_next ? next_read + 10'd1 : next_read;
  assign hdr_left_next  = src_hdr - hdr_now;
  assign pay_left_next  = src_pay - {7'd0, pay_now};
  assign rot_next       = lane_now - hdr_now[5:0];
  assign keep_next      = hdr_now + pay_now;
  assign ctx_next       = active ? pkt_ctx : 2'(emit_ctx);
  assign hdr_end_next   = (src_hdr != 7'd0) && (src_hdr <= 7'd64);

  always_ff @(posedge clk) begin
    if (rst) begin
      active    <= 1'b0;
      emit_ctx  <= '0;
      pkt_ctx   <= '0;
      next_read <= '0;
      pos       <= '0;
      f_valid   <= 1'b0;
    end else if (adv) begin
      f_valid <= beat;
      if (beat) begin
        active    <= active_beat;
        pos       <= pos_next;
        next_read <= next_read_next;
      end
      if (start) begin
        emit_ctx <= (emit_ctx == CTX_BITS'(HDR_CONTEXTS - 1)) ? '0 : emit_ctx + 1'b1;
        pkt_ctx  <= 2'(emit_ctx);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv && beat) begin
      hdr_left    <= hdr_left_next;
      pay_left    <= pay_left_next;
      pkt_error   <= src_error;
      pkt_seg_end <= src_seg_end;
      csum_on     <= src_csum;
      csum_byte   <= src_csum_byte;
      f_read      <= read_next;
      f_word      <= word_next;
      f_two       <= two_now;
      f_lane      <= lane_now;
      f_rot       <= rot_next;
      f_hdr       <= hdr_now;
      f_keep      <= keep_next;
      f_hoff      <= src_hoff;
      f_ctx       <= ctx_next;
      f_last      <= last_now;
      f_user      <= last_now & src_error;
      f_seg_end   <= last_now & src_seg_end;
      f_hdr_end   <= hdr_end_next;
      f_csum      <= csum_now;
      f_csum_lane <= csum_rel[5:0];
    end
  end

  assign seg_pop   = adv & start & rec_seg_first;
  assign pkt_start = adv & start;
  assign start_ctx = 2'(emit_ctx);

  assign busy = in_active | job_open | pkt_held | active | f_valid;

endmodule
