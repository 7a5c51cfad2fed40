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
  logic [13:0] seg_left_next;
  logic [15:0] job_left_next;
  logic [13:0] mss_next;
  logic        active_next;
  logic [6:0]  end_next;
  logic        cut_next;
  logic [6:0]  split_next;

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

  assign load_job  = ~in_active & in_valid;
  assign load_next = in_active & beat_take & cur_job_last;

  // Plan the beat after this one
  // The next state comes from the current one alone, so that the take only
  // enables the registers.
  logic        step;
  logic        next_job_now;

  assign step         = load_job | (in_active & beat_take);
  assign next_job_now = in_active & cur_job_last;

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

  assign end_next   = beat_bytes(job_left_next);
  assign cut_next   = {2'b00, seg_left_next} < {9'd0, end_next};
  assign split_next = cut_next ? seg_left_next[6:0] : 7'd64;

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
      plan_done_a   <= cut_next | ({2'b00, seg_left_next} == {9'd0, end_next}) | (job_left_next <= 16'd64);
      plan_done_b   <= cut_next & (job_left_next <= 16'd64);
      plan_job_last <= job_left_next <= 16'd64;
    end
  end

  // Register the lane masks of the checksum tree, so that each lane group gets them from a flop
  always_ff @(posedge clk) begin
    if (step) begin
      for (int lane = 0; lane < 64; lane++) begin
        plan_mask_a[lane] <= (7'(lane) < split_next) && (7'(lane) < end_next);
        plan_mask_b[lane] <= (7'(lane) >= split_next) && (7'(lane) < end_next);
      end
    end
  end

  // Packet planner over segments and fragments

  logic        job_open;
  logic [15:0] payload_left;
  logic [15:0] left_now;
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
  logic [14:0] datagram;
  logic [13:0] new_seg_len;
  logic        new_seg_job_last;
  logic        new_frag;
  logic        advance_pkt;
  logic        open_now;
  logic        new_segment;
  logic        next_fragment;

  // Fragment payload F, rounded down to 8-byte granules
  assign hdr_bytes       = {job_hdr_len, 1'b0};
  assign outer_l4_bytes  = {job_outer_l4, 1'b0};
  assign outer_hdr_bytes = {1'b0, job_outer_l4, 1'b0} - {1'b0, job_outer_ip, 1'b0};
  assign from_outer_ip   = {1'b0, job_hdr_len, 1'b0} - {1'b0, job_outer_ip, 1'b0};
  assign inner_bytes     = hdr_bytes - outer_l4_bytes;
  assign frag_size       = {job_mtu - {6'd0, outer_hdr_bytes}} & 14'h3FF8;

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
  logic [13:0] mss_now;

  assign guess_ok = job_valid && job_hdr_len == guess_hdr_len && job_outer_ip == guess_outer_ip
                    && job_outer_l4 == guess_outer_l4 && job_mtu == guess_mtu && job_kind == guess_kind
                    && frag_en == guess_frag_en;
  assign dropped   = pkt_held & guess & ~guess_ok;
  assign pkt_valid = pkt_held & ~dropped;
  assign open_eff  = job_open & ~dropped;
  assign guess_now = pkt_valid & pkt_job_last & job_next_valid;

  // A new job starts with its first segment in the same cycle
  assign advance_pkt   = ~pkt_valid | pkt_ready;
  assign open_now      = (~open_eff & job_valid & ~(pkt_valid & pkt_job_last)) | guess_now;
  assign left_now      = guess_now ? job_next_length : (open_eff ? payload_left : job_length);
  assign mss_now       = guess_now ? job_next_mss : job_mss;
  assign next_fragment = open_eff & in_fragments;
  assign new_segment   = (open_eff & ~in_fragments & (payload_left != 16'd0)) | open_now;

  assign new_seg_len      = (left_now > {2'd0, mss_now}) ? mss_now : left_now[13:0];
  assign new_seg_job_last = left_now <= {2'd0, mss_now};
  assign datagram         = {7'd0, from_outer_ip} + {1'b0, new_seg_len};
  assign new_frag         = frag_en && (job_kind == 2'd1 || job_kind == 2'd2) && (datagram > {1'b0, job_mtu});

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_held     <= 1'b0;
      guess        <= 1'b0;
      job_open     <= 1'b0;
      in_fragments <= 1'b0;
    end else if (advance_pkt) begin
      pkt_held <= next_fragment | new_segment;
      guess    <= guess_now;
      if (open_now)
        job_open <= 1'b1;
      else if (pkt_valid && pkt_job_last)
        job_open <= 1'b0;
      else
        job_open <= open_eff;
      if (next_fragment && frag_left <= frag_size)
        in_fragments <= 1'b0;
      else if (new_segment)
        in_fragments <= new_frag;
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
      if (next_fragment) begin
        pkt_seg_first     <= 1'b0;
        pkt_frag0         <= 1'b0;
        pkt_seg_len       <= cur_seg_len;
        pkt_seg_job_first <= cur_seg_job_first;
        pkt_seg_job_last  <= cur_seg_job_last;
        pkt_frag_off      <= frag_offset;
        pkt_hdr_bytes     <= outer_l4_bytes;
        if (frag_left <= frag_size) begin
          pkt_payload       <= frag_left;
          pkt_outer_payload <= frag_left;
          pkt_mf            <= 1'b0;
          pkt_seg_last      <= 1'b1;
          pkt_job_last      <= cur_seg_job_last;
        end else begin
          pkt_payload       <= frag_size;
          pkt_outer_payload <= frag_size;
          pkt_mf            <= 1'b1;
          pkt_seg_last      <= 1'b0;
          pkt_job_last      <= 1'b0;
        end
        frag_left   <= frag_left - frag_size;
        frag_offset <= frag_offset + {2'd0, frag_size[13:3]};
      end else if (new_segment) begin
        payload_left      <= left_now - {2'd0, new_seg_len};
        cur_seg_len       <= new_seg_len;
        cur_seg_job_first <= open_now;
        cur_seg_job_last  <= new_seg_job_last;
        pkt_seg_first     <= 1'b1;
        pkt_frag0         <= 1'b1;
        pkt_seg_len       <= new_seg_len;
        pkt_seg_job_first <= open_now;
        pkt_seg_job_last  <= new_seg_job_last;
        pkt_frag_off      <= '0;
        pkt_hdr_bytes     <= hdr_bytes;
        if (new_frag) begin
          pkt_payload       <= frag_size - {7'd0, inner_bytes};
          pkt_outer_payload <= frag_size;
          pkt_mf            <= 1'b1;
          pkt_seg_last      <= 1'b0;
          pkt_job_last      <= 1'b0;
          frag_left         <= new_seg_len - (frag_size - {7'd0, inner_bytes});
          frag_offset       <= {2'd0, frag_size[13:3]};
        end else begin
          pkt_payload       <= new_seg_len;
          pkt_outer_payload <= {7'd0, inner_bytes} + new_seg_len;
          pkt_mf            <= 1'b0;
          pkt_seg_last      <= 1'b1;
          pkt_job_last      <= new_seg_job_last;
        end
      end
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
  logic                hoff;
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
  logic [6:0]  pay_now;
  logic [6:0]  keep_now;
  logic        last_now;
  logic [5:0]  lane_now;
  logic [9:0]  word_now;
  logic        two_now;
  logic [9:0]  high_word;
  logic        read_now;
  logic [7:0]  csum_rel;
  logic        csum_now;

  // Start the next packet once its header is ready and its segment is summed
  assign start = ~active & ctx_ok[emit_ctx] & (~rec_seg_first | seg_ready);
  assign beat  = active | start;

  assign src_hdr       = active ? hdr_left : rec_hl;
  assign src_pay       = active ? pay_left : rec_pl;
  assign src_pos       = (active || !rec_seg_first) ? pos : seg_start;
  assign src_hoff      = active ? hoff : 1'b0;
  assign src_error     = (active || !rec_seg_first) ? pkt_error : seg_error;
  assign src_seg_end   = active ? pkt_seg_end : rec_seg_last;
  assign src_csum      = active ? csum_on : rec_csum;
  assign src_csum_byte = active ? csum_byte : rec_csum_byte;

  // Split the beat between header and payload
  assign hdr_now  = (src_hdr > 7'd64) ? 7'd64 : src_hdr;
  assign pay_now  = ({7'd0, 7'd64 - hdr_now} < src_pay) ? 7'd64 - hdr_now : src_pay[6:0];
  assign keep_now = hdr_now + pay_now;
  assign last_now = ({7'd0, src_hdr} + src_pay) <= 14'd64;

  // Find the buffer words the payload bytes come from
  assign lane_now  = src_pos[5:0];
  assign word_now  = src_pos[15:6];
  assign two_now   = ({1'b0, lane_now} + pay_now) > 7'd64;
  assign high_word = two_now ? word_now + 10'd1 : word_now;
  assign read_now  = (pay_now != 7'd0) && (high_word == next_read);

  // Place the TCP checksum when this beat carries it
  assign csum_rel = {1'b0, src_csum_byte} - {1'b0, src_hoff, 6'd0};
  assign csum_now = src_csum & ~csum_rel[7] & (csum_rel[6:0] < hdr_now);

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
        active <= ~last_now;
        pos    <= src_pos + {9'd0, pay_now};
        if (read_now)
          next_read <= next_read + 10'd1;
      end
      if (start) begin
        emit_ctx <= (emit_ctx == CTX_BITS'(HDR_CONTEXTS - 1)) ? '0 : emit_ctx + 1'b1;
        pkt_ctx  <= 2'(emit_ctx);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (adv && beat) begin
      hdr_left    <= src_hdr - hdr_now;
      pay_left    <= src_pay - {7'd0, pay_now};
      hoff        <= 1'b1;
      pkt_error   <= src_error;
      pkt_seg_end <= src_seg_end;
      csum_on     <= src_csum;
      csum_byte   <= src_csum_byte;
      f_read      <= read_now;
      f_word      <= high_word;
      f_two       <= two_now;
      f_lane      <= lane_now;
      f_rot       <= lane_now - hdr_now[5:0];
      f_hdr       <= hdr_now;
      f_keep      <= keep_now;
      f_hoff      <= src_hoff;
      f_ctx       <= active ? pkt_ctx : 2'(emit_ctx);
      f_last      <= last_now;
      f_user      <= last_now & src_error;
      f_seg_end   <= last_now & src_seg_end;
      f_hdr_end   <= (src_hdr != 7'd0) && (src_hdr <= 7'd64);
      f_csum      <= csum_now;
      f_csum_lane <= csum_rel[5:0];
    end
  end

  assign seg_pop   = adv & start & rec_seg_first;
  assign pkt_start = adv & start;
  assign start_ctx = 2'(emit_ctx);

  assign busy = in_active | job_open | pkt_held | active | f_valid;

endmodule
