// Header builder
module tso_header_builder #(
  parameter int HDR_CONTEXTS = 2,
  parameter int REC_BITS     = 31
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // descriptor queue, with the job being planned and the one behind it
  input  logic         job_valid,
  input  logic [3:0]   job_template,
  input  logic [15:0]  job_length,
  input  logic [31:0]  job_seq,
  input  logic [15:0]  job_ip_id,
  input  logic [13:0]  job_mss,
  input  logic         job_next_valid,
  input  logic [3:0]   job_next_template,
  output logic         job_next,

  // the descriptor taken in the cycle before, a cycle ahead of the ports above
  input  logic         arrive_valid,
  input  logic [3:0]   arrive_template,

  // the last template prepared, and its compares with the three templates above from the cycle before
  output logic [3:0]   prep_last_template,
  input  logic         job_same,
  input  logic         job_next_same,
  input  logic         arrive_same,

  // job parameters for the packet planner
  output logic         plan_valid,
  output logic [15:0]  plan_length,
  output logic [13:0]  plan_mss,
  output logic [5:0]   plan_hdr_len,
  output logic [5:0]   plan_outer_ip,
  output logic [5:0]   plan_outer_l4,
  output logic [13:0]  plan_mtu,
  output logic [1:0]   plan_kind,

  // packet records from the planner
  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic         pkt_job_last,
  input  logic         pkt_seg_first,
  input  logic         pkt_seg_last,
  input  logic         pkt_seg_job_first,
  input  logic         pkt_seg_job_last,
  input  logic         pkt_frag0,
  input  logic         pkt_mf,
  input  logic [12:0]  pkt_frag_off,
  input  logic [13:0]  pkt_seg_len,
  input  logic [13:0]  pkt_outer_payload,
  input  logic [6:0]   pkt_hdr_bytes,
  input  logic [13:0]  pkt_payload,

  // contexts for the beat loop
  output logic [HDR_CONTEXTS-1:0]          ctx_ok,
  output logic [HDR_CONTEXTS*REC_BITS-1:0] ctx_rec,
  input  logic         pkt_start,
  input  logic         seg_start,
  input  logic [1:0]   seg_start_ctx,
  input  logic [31:0]  seg_sum,
  input  logic         seg_odd,
  input  logic         beat_adv,
  input  logic         read_adv,
  input  logic         rotate_adv,
  input  logic         merge_adv,
  input  logic         beat_valid,
  input  logic         beat_hdr_end,
  input  logic [1:0]   beat_ctx,

  // header bytes for the merge
  input  logic [1:0]   merge_ctx,
  input  logic         merge_hoff,
  output logic [511:0] merge_hdr,
  output logic [15:0]  merge_csum,

  // template SRAM
  output logic         tmpl_ce,
  output logic         tmpl_we,
  output logic [5:0]   tmpl_addr,
  output logic [255:0] tmpl_wdata,
  input  logic [255:0] tmpl_rdata,

  // identification counter SRAM
  output logic         ident_ce,
  output logic         ident_we,
  output logic [7:0]   ident_addr,
  output logic [63:0]  ident_wdata,
  input  logic [63:0]  ident_rdata,

  // register windows
  input  logic         win_req,
  input  logic         win_template,
  input  logic         win_write,
  input  logic [9:0]   win_index,
  input  logic [31:0]  win_wdata,
  output logic         win_ack,
  output logic [31:0]  win_rdata,

  // a job's last header has left its staging copy
  output logic         job_out,

  output logic         busy
);

  localparam int N = HDR_CONTEXTS;

  // Records inside the builder also mark a job's first packet
  localparam int ITEM_BITS = REC_BITS + 1;

  // Template fields, in the slot's last eight bytes
  typedef struct packed {
    logic [9:0]  flow;
    logic [1:0]  kind;
    logic [13:0] mtu;
    logic [5:0]  tcp;
    logic [5:0]  inner_ip;
    logic [5:0]  outer_l4;
    logic [5:0]  outer_ip;
    logic [5:0]  hdr_len;
  } fields_t;

  // Template sums and words that do not change from packet to packet
  typedef struct packed {
    logic [15:0] ip_base;
    logic [15:0] tcp_base;
    logic [15:0] outer_base;
    logic [15:0] tcp_flags;
    logic [1:0]  outer_flags;
  } sums_t;

  function automatic fields_t unpack_fields(input logic [63:0] word);
    fields_t f;
    f.hdr_len  = word[5:0];
    f.outer_ip = word[11:6];
    f.outer_l4 = word[17:12];
    f.inner_ip = word[23:18];
    f.tcp      = word[29:24];
    f.mtu      = word[43:30];
    f.kind     = word[45:44];
    f.flow     = word[55:46];
    return f;
  endfunction

  // Take the fields that size the packets into their ranges
  // The planner and the beat loop are sized for H of 54 bytes or more, and
  // for a fragment payload larger than the inner headers, which an MTU of 576
  // or more gives. A tunnel whose outer offsets are out of order, or lie past
  // H, is sent as kind 0 and never fragmented. The header sums and marks still
  // follow the fields as written.
  function automatic fields_t legal_fields(input fields_t f);
    fields_t legal;
    legal = f;
    if (f.hdr_len < 6'd27)
      legal.hdr_len = 6'd27;
    if (f.mtu < 14'd576)
      legal.mtu = 14'd576;
    if ((f.kind == 2'd1 || f.kind == 2'd2) && !(f.outer_ip < f.outer_l4 && f.outer_l4 <= legal.hdr_len))
      legal.kind = 2'd0;
    return legal;
  endfunction

  // Bus words of the fields that the bus patches
  // The TCP flags are merged on the way out instead (see the merge below).
  localparam int FIELDS = 10;

  function automatic logic [FIELDS-1:0][5:0] field_at(input fields_t f);
    field_at[0] = f.inner_ip + 6'd1;
    field_at[1] = f.inner_ip + 6'd2;
    field_at[2] = f.inner_ip + 6'd5;
    field_at[3] = f.tcp + 6'd2;
    field_at[4] = f.tcp + 6'd3;
    field_at[5] = f.outer_ip + 6'd1;
    field_at[6] = f.outer_ip + 6'd2;
    field_at[7] = f.outer_ip + 6'd3;
    field_at[8] = f.outer_ip + 6'd5;
    field_at[9] = f.outer_l4 + 6'd2;
  endfunction

  function automatic logic [FIELDS-1:0] field_on(input fields_t f);
    logic tunnel;
    tunnel = f.kind == 2'd1 || f.kind == 2'd2;
    field_on[4:0] = 5'b11111;
    field_on[5]   = tunnel;
    field_on[6]   = tunnel;
    field_on[7]   = tunnel;
    field_on[8]   = tunnel;
    field_on[9]   = f.kind == 2'd1;
  endfunction

  // Mark the patched words of each 32-byte chunk
  function automatic logic [3:0][15:0] field_masks(input fields_t f);
    logic [FIELDS-1:0][5:0] at;
    logic [FIELDS-1:0]      on;
    at = field_at(f);
    on = field_on(f);
    field_masks = '0;
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < FIELDS; n++) begin
        if (on[n] && at[n][5:4] == 2'(k))
          field_masks[k][at[n][3:0]] = 1'b1;
      end
    end
  endfunction

  // Mark the pairs of chunks whose patched words share a position
  // Pairs are 0-1, 0-2, 0-3, 1-2, 1-3 and 2-3.
  function automatic logic [5:0] mask_pairs(input logic [3:0][15:0] masks);
    mask_pairs[0] = (masks[0] & masks[1]) != 16'd0;
    mask_pairs[1] = (masks[0] & masks[2]) != 16'd0;
    mask_pairs[2] = (masks[0] & masks[3]) != 16'd0;
    mask_pairs[3] = (masks[1] & masks[2]) != 16'd0;
    mask_pairs[4] = (masks[1] & masks[3]) != 16'd0;
    mask_pairs[5] = (masks[2] & masks[3]) != 16'd0;
  endfunction

  // Group the patched chunks whose words do not collide
  // A context that holds every chunk of its header takes only the patched
  // words. The chunks of one group share a bus cycle, each word at its own
  // place in the bus, and each chunk goes to the first group that holds no
  // chunk it collides with.
  function automatic logic [3:0][3:0] chunk_groups(input logic [3:0][15:0] masks);
    logic [5:0]      pairs;
    logic [3:0][3:0] collide;
    logic            placed;
    logic            hit;
    pairs = mask_pairs(masks);
    collide = '0;
    collide[0][1] = pairs[0];
    collide[0][2] = pairs[1];
    collide[0][3] = pairs[2];
    collide[1][2] = pairs[3];
    collide[1][3] = pairs[4];
    collide[2][3] = pairs[5];
    chunk_groups = '0;
    for (int k = 0; k < 4; k++) begin
      placed = masks[k] == 16'd0;
      for (int n = 0; n < 4; n++) begin
        hit = 1'b0;
        for (int j = 0; j < k; j++)
          hit = hit | (chunk_groups[n][j] & collide[j][k]);
        if (!placed && !hit) begin
          chunk_groups[n][k] = 1'b1;
          placed = 1'b1;
        end
      end
    end
  endfunction

  // Find whether any two of the chunks collide
  function automatic logic clash(input logic [3:0] chunks, input logic [5:0] pairs);
    clash = (chunks[0] & chunks[1] & pairs[0]) | (chunks[0] & chunks[2] & pairs[1])
            | (chunks[0] & chunks[3] & pairs[2]) | (chunks[1] & chunks[2] & pairs[3])
            | (chunks[1] & chunks[3] & pairs[4]) | (chunks[2] & chunks[3] & pairs[5]);
  endfunction

  // Reduce four values to a carry and a sum word, in carry-save form
  function automatic logic [47:0] compress4(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c,
                                            input logic [23:0] d);
    logic [23:0] sum_abc;
    logic [23:0] carry_abc;
    logic [23:0] sum_all;
    logic [23:0] carry_all;
    sum_abc   = a ^ b ^ c;
    carry_abc = ((a & b) | (a & c) | (b & c)) << 1;
    sum_all   = sum_abc ^ carry_abc ^ d;
    carry_all = ((sum_abc & carry_abc) | (sum_abc & d) | (carry_abc & d)) << 1;
    return {carry_all, sum_all};
  endfunction

  // Add two values through a parallel-prefix carry network
  // The mapped adders otherwise ripple through most of their width.
  function automatic logic [23:0] add_prefix(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] generate_bits;
    logic [23:0] propagate_bits;
    logic [23:0] generate_next;
    logic [23:0] propagate_next;
    generate_bits  = a & b;
    propagate_bits = a | b;
    for (int span = 1; span < 24; span = span * 2) begin
      for (int i = 0; i < 24; i++) begin
        if (i >= span) begin
          generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[i-span];
        end else begin
          generate_next[i]  = generate_bits[i];
          propagate_next[i] = propagate_bits[i];
        end
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    return a ^ b ^ {generate_bits[22:0], 1'b0};
  endfunction

  // Add four values in one carry-save step and one carry-propagate adder
  function automatic logic [23:0] add4(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c,
                                       input logic [23:0] d);
    logic [47:0] reduced;
    reduced = compress4(a, b, c, d);
    return add_prefix(reduced[47:24], reduced[23:0]);
  endfunction

  // Add three values in one carry-save step and one carry-propagate adder
  function automatic logic [23:0] add3(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] sum_abc;
    logic [23:0] carry_abc;
    sum_abc   = a ^ b ^ c;
    carry_abc = ((a & b) | (a & c) | (b & c)) << 1;
    return add_prefix(sum_abc, carry_abc);
  endfunction

  function automatic logic [15:0] fold16(input logic [23:0] value);
    logic [16:0] step;
    step = {1'b0, value[15:0]} + {9'd0, value[23:16]};
    return step[15:0] + {15'd0, step[16]};
  endfunction

  // Register windows and SRAM arbitration

  logic        win_served;
  logic        win_start;
  logic        win_busy;
  logic        win_merge;
  logic        win_is_template;
  logic        win_is_write;
  logic [9:0]  win_at;
  logic [31:0] win_data;
  logic        ident_seg_read;
  logic        ident_seg_hold;
  logic        ident_seg_write;
  logic        template_dirty_set;

  // Serve one window access at a time, and hold off the next until win_req falls
  // An access reads in its first cycle. A counter write merges the word back in
  // the second. A template access takes the word into the fetch register in the
  // second and answers, or merges it back for a write, in the third, so that
  // each template read-data pin drives that one register alone. A template
  // fetch therefore waits no more than two cycles. A counter access never
  // starts between a segment's read and write-back.
  assign win_start = win_req & ~win_served & ~win_busy & ~win_merge
                     & ~(~win_template & (ident_seg_hold | ident_seg_write));

  always_ff @(posedge clk) begin
    if (rst) begin
      win_served <= 1'b0;
      win_busy   <= 1'b0;
      win_merge  <= 1'b0;
      win_ack    <= 1'b0;
    end else begin
      win_busy  <= win_start;
      win_merge <= win_busy & win_is_template;
      win_ack   <= (win_busy & ~win_is_template) | win_merge;
      if (!win_req)
        win_served <= 1'b0;
      else if (win_start)
        win_served <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (win_start) begin
      win_is_template <= win_template;
      win_is_write    <= win_write;
      win_at          <= win_index;
      win_data        <= win_wdata;
    end
  end

  // Read data of the window
  // A counter word comes from the SRAM output in the cycle after the read, a
  // template word from the fetch register a cycle later.
  logic [255:0] fetch_data;

  always_ff @(posedge clk) begin
    if (win_merge)
      win_rdata <= fetch_data[32*win_at[2:0] +: 32];
    else if (win_busy && !win_is_template)
      win_rdata <= {16'd0, ident_rdata[16*win_at[1:0] +: 16]};
  end

  logic win_tmpl_read;
  logic win_tmpl_write;
  logic win_ident_read;
  logic win_ident_write;

  assign win_tmpl_read   = win_start & win_template;
  assign win_tmpl_write  = win_merge & win_is_write;
  assign win_ident_read  = win_start & ~win_template;
  assign win_ident_write = win_busy & ~win_is_template & win_is_write;
  assign template_dirty_set = win_tmpl_write;

  // Template fetch and the template's own sums

  logic         fetch_active;
  logic [1:0]   fetch_step;
  logic [3:0]   fetch_template;
  logic         fetch_read;
  logic [1:0]   fetch_word;
  logic         fetch_start;
  logic [3:0]   fetch_start_template;
  logic         fetch_pending;

  logic [3:0]   fetch_slot;

  // Read word 3 first, because it carries the fields that the sums need
  // The first read goes out in the cycle the fetch starts. A fetch starts
  // only when none runs, so the slot is taken from the running fetch or else
  // from the job being prepared, and the address does not wait for the start.
  assign fetch_word = fetch_step + 2'd3;
  assign fetch_read = (fetch_active | fetch_start) & ~win_tmpl_read & ~win_tmpl_write;
  assign fetch_slot = fetch_active ? fetch_template : fetch_start_template;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_step   <= '0;
    end else if (fetch_read) begin
      fetch_step   <= fetch_step + 2'd1;
      fetch_active <= fetch_step != 2'd3;
    end else if (fetch_start) begin
      fetch_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start)
      fetch_template <= fetch_start_template;
  end

  // Template SRAM pins
  // The window word is merged lane by lane with constant part-selects. A
  // part-select at a variable offset on the left becomes a shift by a negative
  // amount in the netlist that Yosys writes, which Verilator then reads as 0.
  logic [255:0] window_merged;

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      window_merged[32*lane +: 32] = (win_at[2:0] == 3'(lane)) ? win_data : fetch_data[32*lane +: 32];
  end

  assign tmpl_we    = win_tmpl_write;
  assign tmpl_addr  = win_tmpl_read ? win_index[8:3] : (win_tmpl_write ? win_at[8:3] : {fetch_slot, fetch_word});
  assign tmpl_wdata = window_merged;

  // Register the read data on the cycle after each fetch read
  logic         read_valid;
  logic [1:0]   read_word;
  logic         data_valid;
  logic [1:0]   data_word;
  logic         fetch_clk;
  logic         data_first;
  logic         data_last;
  logic         part_valid;
  logic         part_last;
  logic         fetch_sums_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid      <= 1'b0;
      data_valid      <= 1'b0;
      fetch_sums_done <= 1'b0;
    end else begin
      read_valid      <= fetch_read;
      data_valid      <= read_valid;
      fetch_sums_done <= part_last;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= fetch_word;
    if (read_valid)
      data_word <= read_word;
  end

  tso_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (read_valid | (win_busy & win_is_template)),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk)
    fetch_data <= tmpl_rdata;

  assign data_first = data_valid & (data_word == 2'd3);
  assign data_last  = data_valid & (data_word == 2'd2);

  // A new fetch may start as the previous one's last word arrives, because its
  // own first quads then land after the previous sums have been delivered.
  logic fetch_reads_busy;

  assign fetch_reads_busy = fetch_active | read_valid | (data_valid & ~data_last);
  assign fetch_pending    = fetch_reads_busy | data_valid | part_valid | fetch_sums_done;

  // Copy the fetched words into staging
  // Two staging copies are used in turn. Each keeps its template until the
  // last packet of its jobs has crossed to a context, so that the next
  // template can be fetched meanwhile.
  logic [1:0][3:0][255:0] staging;
  logic         fetch_buf;
  logic         write_buf;

  always_ff @(posedge clk) begin
    if (rst)
      fetch_buf <= 1'b0;
    else if (fetch_start)
      fetch_buf <= ~fetch_buf;
  end

  always_ff @(posedge clk) begin
    if (fetch_start)
      write_buf <= fetch_buf;
  end

  for (genvar b = 0; b < 2; b++) begin : g_staging
    for (genvar k = 0; k < 4; k++) begin : g_word
      // Bytes 120 to 127 of the slot hold the fields, not header
      localparam int BITS = (k == 3) ? 192 : 256;
      logic            staging_clk;
      logic [BITS-1:0] word;

      tso_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (data_valid && write_buf == b[0] && data_word == k[1:0]),
        .test_enable (scan_en),
        .gclk        (staging_clk)
      );

      always_ff @(posedge staging_clk)
        word <= fetch_data[BITS-1:0];

      assign staging[b][k] = 256'(word);
    end
  end

  // Sum the template words that every packet shares
  // Word 3 comes first and brings the fields with it. Each class is summed in
  // quads of four words, registered, then in the next cycle the quads of a
  // word are added into the accumulation.
  fields_t     fetch_fields;
  fields_t     sum_fields;
  logic [3:0][17:0] quad_ip;
  logic [3:0][17:0] quad_tcp;
  logic [3:0][17:0] quad_outer;
  logic [3:0][17:0] part_ip;
  logic [3:0][17:0] part_tcp;
  logic [3:0][17:0] part_outer;
  logic        part_first;
  logic [21:0] acc_ip;
  logic [21:0] acc_tcp;
  logic [21:0] acc_outer;
  logic [15:0] found_tcp_flags;
  logic [1:0]  found_outer_flags;
  logic [15:0] chunk_tcp_flags;
  logic [1:0]  chunk_outer_flags;
  logic        chunk_has_tcp_flags;
  logic        chunk_has_outer_flags;

  // Take the fields from the SRAM output as word 3 is registered
  always_ff @(posedge clk) begin
    if (read_valid && read_word == 2'd3)
      fetch_fields <= unpack_fields(tmpl_rdata[255:192]);
  end

  assign sum_fields = legal_fields(fetch_fields);

  // Mark the words of each class as the read data is registered
  // Word 3 is marked from the fields on the SRAM output, the other words from
  // the registered fields, so that the sums start from flops.
  fields_t     mark_fields;
  logic [15:0] mark_ip;
  logic [15:0] mark_tcp;
  logic [15:0] mark_outer;
  logic [15:0] mark_tcp_flags;
  logic [15:0] mark_outer_flags;

  assign mark_fields = (read_word == 2'd3) ? unpack_fields(tmpl_rdata[255:192]) : fetch_fields;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int q = 0; q < 16; q++) begin
        logic [5:0] w;
        logic [5:0] d_ip;
        logic [5:0] d_tcp;
        logic [5:0] d_outer;
        logic       in_pseudo;
        w = {read_word, 4'(q)};
        d_ip = w - mark_fields.inner_ip;
        d_tcp = w - mark_fields.tcp;
        d_outer = w - mark_fields.outer_ip;
        in_pseudo = (w >= mark_fields.inner_ip) && (d_ip >= 6'd6) && (d_ip <= 6'd9) && (w < 6'd60);
        mark_ip[q] <= (w >= mark_fields.inner_ip) && (w < mark_fields.tcp) && (d_ip != 6'd1)
                      && (d_ip != 6'd2) && (d_ip != 6'd5) && (w < 6'd60);
        mark_tcp[q] <= in_pseudo || ((w >= mark_fields.tcp) && (w < mark_fields.hdr_len) && (d_tcp != 6'd2)
                       && (d_tcp != 6'd3) && (d_tcp != 6'd6) && (d_tcp != 6'd8) && (w < 6'd60));
        mark_outer[q] <= (w >= mark_fields.outer_ip) && (w < mark_fields.outer_l4) && (d_outer != 6'd1)
                         && (d_outer != 6'd2) && (d_outer != 6'd3) && (d_outer != 6'd5) && (w < 6'd60);
        mark_tcp_flags[q]   <= w == mark_fields.tcp + 6'd6;
        mark_outer_flags[q] <= w == mark_fields.outer_ip + 6'd3;
      end
    end
  end

  logic [15:0][15:0] take_ip;
  logic [15:0][15:0] take_tcp;
  logic [15:0][15:0] take_outer;

  always_comb begin
    chunk_tcp_flags = '0;
    chunk_outer_flags = '0;
    chunk_has_tcp_flags = |mark_tcp_flags;
    chunk_has_outer_flags = |mark_outer_flags;
    for (int q = 0; q < 16; q++) begin
      logic [15:0] value;
      value = {fetch_data[16*q +: 8], fetch_data[16*q+8 +: 8]};
      take_ip[q]    = mark_ip[q] ? value : 16'd0;
      take_tcp[q]   = mark_tcp[q] ? value : 16'd0;
      take_outer[q] = mark_outer[q] ? value : 16'd0;
      chunk_tcp_flags   = chunk_tcp_flags | (value & {16{mark_tcp_flags[q]}});
      chunk_outer_flags = chunk_outer_flags | (value[15:14] & {2{mark_outer_flags[q]}});
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_quad
    assign quad_ip[n]    = 18'(add4(24'(take_ip[4*n]), 24'(take_ip[4*n+1]), 24'(take_ip[4*n+2]),
                                    24'(take_ip[4*n+3])));
    assign quad_tcp[n]   = 18'(add4(24'(take_tcp[4*n]), 24'(take_tcp[4*n+1]), 24'(take_tcp[4*n+2]),
                                    24'(take_tcp[4*n+3])));
    assign quad_outer[n] = 18'(add4(24'(take_outer[4*n]), 24'(take_outer[4*n+1]), 24'(take_outer[4*n+2]),
                                    24'(take_outer[4*n+3])));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last  <= 1'b0;
    end else begin
      part_valid <= data_valid;
      part_first <= data_first;
      part_last  <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      for (int n = 0; n < 4; n++) begin
        part_ip[n]    <= quad_ip[n];
        part_tcp[n]   <= quad_tcp[n];
        part_outer[n] <= quad_outer[n];
      end
      if (chunk_has_tcp_flags)
        found_tcp_flags <= chunk_tcp_flags;
      if (chunk_has_outer_flags)
        found_outer_flags <= chunk_outer_flags;
    end
  end

  // Keep the fetch's extracted words, which an overlapping fetch may soon replace
  logic [15:0] final_tcp_flags;
  logic [1:0]  final_outer_flags;

  always_ff @(posedge clk) begin
    if (part_last) begin
      final_tcp_flags   <= found_tcp_flags;
      final_outer_flags <= found_outer_flags;
    end
  end

  // Add the quads of each word into the template's sums, the word in carry-save form first
  // Protocol 6 of the pseudo-header starts the TCP sum. The accumulator
  // enters only the last carry-save step, so the loop keeps its depth of one
  // carry-save step and an adder.
  logic [2:0][21:0] acc_now;
  logic [2:0][47:0] word_now;
  logic [2:0][21:0] acc_sum;

  assign acc_now     = {acc_outer, acc_tcp, acc_ip};
  assign word_now[0] = compress4(24'(part_ip[0]), 24'(part_ip[1]), 24'(part_ip[2]), 24'(part_ip[3]));
  assign word_now[1] = compress4(24'(part_tcp[0]), 24'(part_tcp[1]), 24'(part_tcp[2]), 24'(part_tcp[3]));
  assign word_now[2] = compress4(24'(part_outer[0]), 24'(part_outer[1]), 24'(part_outer[2]), 24'(part_outer[3]));

  // Accumulate with the carry network written out and every level kept
  // Synthesis otherwise maps the loop as a ripple through most of its width.
  for (genvar s = 0; s < 3; s++) begin : g_acc
    localparam logic [21:0] START = (s == 1) ? 22'd6 : 22'd0;

    logic [21:0]                 first;
    logic [21:0]                 high;
    logic [21:0]                 low;
    logic [21:0]                 sum_abc;
    logic [21:0]                 carry_abc;
    (* keep *) logic [5:0][21:0] carry;
    (* keep *) logic [5:0][21:0] pass;

    assign first     = part_first ? START : acc_now[s];
    assign high      = 22'(word_now[s][47:24]);
    assign low       = 22'(word_now[s][23:0]);
    assign sum_abc   = first ^ high ^ low;
    assign carry_abc = ((first & high) | (first & low) | (high & low)) << 1;
    assign carry[0]  = sum_abc & carry_abc;
    assign pass[0]   = sum_abc | carry_abc;

    for (genvar level = 1; level <= 5; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);

      for (genvar i = 0; i < 22; i++) begin : g_bit
        if (i >= SPAN) begin : g_merge
          assign carry[level][i] = carry[level-1][i] | (pass[level-1][i] & carry[level-1][i-SPAN]);
          assign pass[level][i]  = pass[level-1][i] & pass[level-1][i-SPAN];
        end else begin : g_pass
          assign carry[level][i] = carry[level-1][i];
          assign pass[level][i]  = pass[level-1][i];
        end
      end
    end

    assign acc_sum[s] = sum_abc ^ carry_abc ^ {carry[5][20:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      acc_ip    <= acc_sum[0];
      acc_tcp   <= acc_sum[1];
      acc_outer <= acc_sum[2];
    end
  end

  sums_t fetched_sums;

  // Fold each sum to 16 bits in one end-around-carry adder, every level kept
  // The carry out of bit 15 enters at bit 0 through the same prefix network,
  // which gives the one's-complement fold without a second adder.
  logic [2:0][15:0] folded;

  for (genvar s = 0; s < 3; s++) begin : g_fold
    logic [15:0]                 upper;
    logic [15:0]                 lower;
    (* keep *) logic [4:0][15:0] carry;
    (* keep *) logic [4:0][15:0] pass;
    logic [15:0]                 carry_in;

    assign lower    = acc_now[s][15:0];
    assign upper    = {10'd0, acc_now[s][21:16]};
    assign carry[0] = lower & upper;
    assign pass[0]  = lower ^ upper;

    for (genvar level = 1; level <= 4; level++) begin : g_level
      localparam int SPAN = 1 << (level - 1);

      for (genvar i = 0; i < 16; i++) begin : g_bit
        if (i >= SPAN) begin : g_merge
          assign carry[level][i] = carry[level-1][i] | (pass[level-1][i] & carry[level-1][i-SPAN]);
          assign pass[level][i]  = pass[level-1][i] & pass[level-1][i-SPAN];
        end else begin : g_pass
          assign carry[level][i] = carry[level-1][i];
          assign pass[level][i]  = pass[level-1][i];
        end
      end
    end

    assign carry_in[0] = carry[4][15];

    for (genvar i = 1; i < 16; i++) begin : g_in
      assign carry_in[i] = carry[4][i-1] | (pass[4][i-1] & carry[4][15]);
    end

    assign folded[s] = pass[0] ^ carry_in;
  end

  assign fetched_sums.ip_base     = folded[0];
  assign fetched_sums.tcp_base    = folded[1];
  assign fetched_sums.outer_base  = folded[2];
  assign fetched_sums.tcp_flags   = final_tcp_flags;
  assign fetched_sums.outer_flags = final_outer_flags;

  // Parameters of the planned job and of the next one

  localparam logic [1:0] NEXT_EMPTY = 2'd0;
  localparam logic [1:0] NEXT_WAIT  = 2'd1;
  localparam logic [1:0] NEXT_READY = 2'd2;

  logic [1:0] next_state;
  fields_t    next_fields;
  sums_t      next_sums;
  logic       next_sums_valid;
  logic       next_buf;
  logic       next_new;
  logic [1:0] next_job_id;

  logic       cur_valid;
  fields_t    cur_fields;
  logic [3:0][3:0] cur_group;
  sums_t      cur_sums;
  logic       cur_sums_valid;
  logic       cur_buf;
  logic       cur_new;

  logic       last_valid;
  logic [3:0] last_template;
  logic       dirty;
  logic [1:0] prep_job_id;

  logic [1:0] staging_full;
  logic [1:0] staging_busy;
  logic [1:0][1:0] staging_job;
  logic       staging_free;
  logic       xfer_go;

  logic       job_done;
  logic       cur_free;
  logic       cur_load;
  logic       job_keep;
  logic       prep_go;
  logic       prep_same;
  logic [3:0] prep_template;
  logic       prep_target_valid;

  // The planner's last record of the job leaves for the value stage
  assign job_done = pkt_valid & pkt_ready & pkt_job_last;
  assign job_next = job_done;

  assign cur_free = ~cur_valid | job_done;
  assign cur_load = cur_free & (next_state == NEXT_READY);


  // Prepare the job behind the current one
  // A job whose template is the one used last, with no template write since,
  // reuses the parameters and the staging copy of the job before it. When no
  // queued job waits, the descriptor taken in the cycle before is the next
  // one, and it is prepared a cycle before it reaches the ports above.

  // Select between a queued job and the arrival by the queued valid alone
  // The arrival's valid, which comes from the queue's region, then enters
  // only the last gates of the preparation and of the SRAM enable. Where
  // neither is valid, nothing is prepared, so the choice does not matter.
  // A copy of cur_valid placed by these selects drives them.
  logic            prep_queued;
  logic            cur_valid_prep;
  (* keep *) logic prep_ready;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      cur_valid_prep <= 1'b0;
    else if (cur_load)
      cur_valid_prep <= 1'b1;
    else if (job_done && !job_keep)
      cur_valid_prep <= 1'b0;
  end

  assign prep_queued       = cur_valid_prep ? job_next_valid : job_valid;
  assign prep_target_valid = prep_queued | arrive_valid;
  assign prep_template     = prep_queued ? (cur_valid_prep ? job_next_template : job_template) : arrive_template;

  // Take the template compare from the descriptor queue, which makes it a cycle ahead
  // Each compare is against the last template of the cycle before. A job is
  // prepared only with next_state empty, and the last template then has not
  // changed since, because a preparation on a new template leaves
  // next_state waiting.
  logic prep_match;

  assign prep_last_template = last_template;
  assign prep_match = prep_queued ? (cur_valid_prep ? job_next_same : job_same) : arrive_same;
  assign prep_same  = last_valid & ~dirty & ~template_dirty_set & prep_match;
  assign prep_ready = (next_state == NEXT_EMPTY) & (prep_same ? ~fetch_pending : (~fetch_reads_busy & staging_free));
  assign prep_go    = prep_target_valid & prep_ready;
  assign fetch_start = prep_go & ~prep_same;

  // Enable the template SRAM from a fetch start that ignores this cycle's template write
  // That write enables the SRAM itself, so the write's path through the
  // template compare is left out of the enable.
  logic            prep_kept;
  logic            fetch_ask;
  (* keep *) logic fetch_ready;

  assign prep_kept   = last_valid & ~dirty & prep_match;
  assign fetch_ready = (next_state == NEXT_EMPTY) & ~prep_kept & ~fetch_reads_busy & staging_free;
  assign fetch_ask   = prep_target_valid & fetch_ready;
  assign tmpl_ce   = win_tmpl_read | win_tmpl_write | fetch_active | fetch_ask;

  // Keep the parameters for the job behind when it is prepared as the current job ends
  // A job that reuses the template needs nothing new, so jobs of one packet
  // each can follow each other in every cycle. This is prep_go with the
  // template reused, written without the fetch terms, which wait for the bus.
  // It may also keep the parameters while their sums are still being
  // fetched, because the kept job then waits for the same sums.
  logic prep_take;

  assign job_keep  = job_done & (next_state == NEXT_EMPTY) & prep_target_valid & prep_same
                     & (~fetch_pending | ~cur_sums_valid);
  assign prep_take = prep_go | job_keep;
  assign fetch_start_template = prep_template;

  logic       sums_to_next;
  logic       sums_to_cur;
  logic [1:0] fetch_job;
  logic [1:0] sums_job;
  logic       v_orphan;

  always_ff @(posedge clk) begin
    if (fetch_start)
      fetch_job <= prep_job_id;
    if (data_last)
      sums_job <= fetch_job;
  end

  // Deliver the sums to whichever set holds the fetched job by then
  assign sums_to_next = fetch_sums_done & (next_state != NEXT_EMPTY) & (next_job_id == sums_job);
  assign sums_to_cur  = fetch_sums_done & ~sums_to_next & ~(v_orphan & cur_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_state      <= NEXT_EMPTY;
      next_sums_valid <= 1'b0;
      cur_valid       <= 1'b0;
      cur_sums_valid  <= 1'b0;
      last_valid      <= 1'b0;
      dirty           <= 1'b0;
      prep_job_id     <= '0;
    end else begin
      if (template_dirty_set)
        dirty <= 1'b1;

      if (prep_take)
        prep_job_id <= prep_job_id + 2'd1;

      if (prep_go) begin
        last_valid  <= 1'b1;
        if (prep_same) begin
          next_state      <= NEXT_READY;
          next_sums_valid <= cur_sums_valid;
        end else begin
          next_state      <= NEXT_WAIT;
          next_sums_valid <= 1'b0;
          dirty           <= template_dirty_set;
        end
      end

      if (data_first && next_state == NEXT_WAIT)
        next_state <= NEXT_READY;

      if (sums_to_next)
        next_sums_valid <= 1'b1;

      if (cur_load) begin
        cur_valid      <= 1'b1;
        cur_sums_valid <= next_sums_valid | sums_to_next;
        next_state     <= NEXT_EMPTY;
      end else begin
        if (job_keep)
          next_state <= NEXT_EMPTY;
        else if (job_done)
          cur_valid <= 1'b0;
        if (sums_to_cur)
          cur_sums_valid <= 1'b1;
      end
    end
  end

  // Check that a kept job's staging copy is the one prepared last
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(job_keep && cur_buf == fetch_buf));
  end

  always_ff @(posedge clk) begin
    if (prep_go) begin
      last_template <= prep_template;
      next_new      <= last_valid & ~prep_match;
      next_buf      <= prep_same ? ~fetch_buf : fetch_buf;
      next_job_id   <= prep_job_id;
      if (prep_same) begin
        next_fields <= cur_fields;
        next_sums   <= cur_sums;
      end
    end
    if (data_first && next_state == NEXT_WAIT)
      next_fields <= sum_fields;
    if (sums_to_next)
      next_sums <= fetched_sums;
  end

  // Clock the current job's registers through gates on their loads
  // The load follows the planner's late valid through V's load, so it
  // reaches two gates instead of the enables of every register.
  logic cur_clk;
  logic cur_sums_clk;

  tso_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (cur_load),
    .test_enable (scan_en),
    .gclk        (cur_clk)
  );

  tso_clock_gate u_cur_sums_gate (
    .clk         (clk),
    .enable      (cur_load | sums_to_cur),
    .test_enable (scan_en),
    .gclk        (cur_sums_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_fields <= next_fields;
    cur_group  <= chunk_groups(field_masks(next_fields));
    cur_buf    <= next_buf;
  end

  // Clear the new-template mark when a job keeps the template without a load
  always_ff @(posedge clk) begin
    if (rst)
      cur_new <= 1'b0;
    else if (cur_load)
      cur_new <= next_new;
    else if (job_keep)
      cur_new <= 1'b0;
  end

  always_ff @(posedge cur_sums_clk)
    cur_sums <= (cur_load && !sums_to_next) ? next_sums : fetched_sums;

  // Give the planner the job's fields from their own registers
  // A separate copy for the planner would load the same value on the same
  // clock, and synthesis merges such a copy back into these registers.
  assign plan_valid    = cur_valid & job_valid;
  assign plan_length   = job_length;
  assign plan_mss      = job_mss;
  assign plan_hdr_len  = cur_fields.hdr_len;
  assign plan_outer_ip = cur_fields.outer_ip;
  assign plan_outer_l4 = cur_fields.outer_l4;
  assign plan_mtu      = cur_fields.mtu;
  assign plan_kind     = cur_fields.kind;

  // Outer identification counter, read and written back per tunnel segment
  // The read word is registered before the incremented counter goes back, so
  // no path runs from the SRAM output to its input. A counter access from the
  // register window never starts between a segment's start and its write.

  logic        ident_need;
  logic        ident_done;
  logic        ident_start;
  logic        ident_hit;
  logic        ident_from_word;
  logic        ident_cached;
  logic [15:0] ident_value;
  logic [15:0] seg_outer_id;
  logic [1:0]  ident_lane;
  logic [63:0] ident_word;
  logic [63:0] ident_merged;
  logic [7:0]  ident_addr_hold;

  // Take the counter from the word written back last when it is the same word
  // The SRAM word then still equals the held copy, because a window write
  // drops the copy, and the segment needs only the write. A job's segments
  // all use one flow, so a tunnel segment then costs two cycles, not three.
  // The planner's valid enters the start, the SRAM address and the enable last
  logic            cur_tunnel;
  logic            ident_free;
  logic            ident_first;
  logic            ident_ahead;
  (* keep *) logic ident_start_rest;
  (* keep *) logic ident_read_rest;

  assign cur_tunnel       = cur_fields.kind == 2'd1 || cur_fields.kind == 2'd2;
  assign ident_need       = pkt_valid & pkt_seg_first & cur_tunnel;
  assign ident_free       = cur_tunnel & ~ident_done & ~ident_seg_hold & ~ident_seg_write & ~win_ident_read
                            & ~(win_busy & ~win_is_template);
  assign ident_start_rest = pkt_seg_first & ident_free;
  assign ident_ahead      = ident_first & ident_free;
  assign ident_start      = (pkt_valid & ident_start_rest) | ident_ahead;
  assign ident_hit        = ident_cached & (ident_addr_hold == cur_fields.flow[9:2]);
  assign ident_read_rest  = ident_start_rest & ~ident_hit;

  assign ident_seg_read  = (pkt_valid & ident_read_rest) | (ident_ahead & ~ident_hit);
  assign ident_from_word = ident_start & ident_hit;

  // Read the counter of a newly loaded tunnel job's first segment before its record comes
  // The record follows the job's load by a cycle, so its packet can enter V
  // with the write-back a cycle sooner, in time for a template just fetched.
  always_ff @(posedge clk) begin
    if (rst)
      ident_first <= 1'b0;
    else if (cur_load)
      ident_first <= next_fields.kind == 2'd1 || next_fields.kind == 2'd2;
    else if (ident_start)
      ident_first <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ident_seg_hold  <= 1'b0;
      ident_seg_write <= 1'b0;
      ident_done      <= 1'b0;
      ident_cached    <= 1'b0;
    end else begin
      ident_seg_hold  <= ident_seg_read;
      ident_seg_write <= ident_seg_hold | ident_from_word;
      if (pkt_ready)
        ident_done <= 1'b0;
      else if (ident_seg_write)
        ident_done <= 1'b1;
      if (win_ident_write)
        ident_cached <= 1'b0;
      else if (ident_seg_write)
        ident_cached <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ident_start) begin
      ident_lane      <= cur_fields.flow[1:0];
      ident_addr_hold <= cur_fields.flow[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (ident_seg_hold) begin
      ident_word  <= ident_rdata;
      ident_value <= ident_rdata[16*ident_lane +: 16];
    end else if (ident_from_word) begin
      ident_value <= ident_word[16*cur_fields.flow[1:0] +: 16];
    end else if (ident_seg_write) begin
      ident_word <= ident_merged;
    end
  end

  // Merge the counter lane by lane, as for the template window
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (ident_seg_write)
        ident_merged[16*lane +: 16] = (ident_lane == 2'(lane)) ? ident_value + 16'd1 : ident_word[16*lane +: 16];
      else
        ident_merged[16*lane +: 16] = (win_at[1:0] == 2'(lane)) ? win_data[15:0] : ident_rdata[16*lane +: 16];
    end
  end

  (* keep *) logic       ident_ce_rest;
  (* keep *) logic [7:0] ident_addr_rest;

  assign ident_ce_rest   = win_ident_read | win_ident_write | ident_seg_write;
  assign ident_addr_rest = win_ident_read ? win_index[9:2] : (ident_seg_write ? ident_addr_hold : win_at[9:2]);
  assign ident_ce        = ident_ce_rest | ident_seg_read;
  assign ident_we        = win_ident_write | ident_seg_write;
  assign ident_addr      = ident_seg_read ? cur_fields.flow[9:2] : ident_addr_rest;
  assign ident_wdata = ident_merged;

  // Field values of the packet

  logic        v_valid;
  logic        s_free;
  logic        v_free;
  logic        v_load;

  logic [15:0] v_inner_len;
  logic [15:0] v_inner_id;
  logic [31:0] v_seq;
  logic [15:0] v_tcp_flags;
  logic [15:0] v_tcp_len;
  logic [15:0] v_outer_len;
  logic [15:0] v_outer_id;
  logic [13:0] v_frag_field;
  logic [1:0]  v_outer_flags;
  logic [15:0] v_udp_len;
  logic [15:0] v_ip_base;
  logic [15:0] v_tcp_base;
  logic [15:0] v_outer_base;
  logic        v_seg_job_first;
  logic        v_seg_job_last;
  logic        v_sums;
  logic        v_sums_now;
  logic        sums_to_v;
  logic        v_move;
  fields_t     v_fields;
  logic        v_buf;
  logic        v_job_last;
  logic        v_new;
  logic [ITEM_BITS-1:0] v_rec;

  logic [31:0] seg_seq;
  logic [15:0] seg_id;
  logic [31:0] seq_now;
  logic [15:0] id_now;
  logic [15:0] outer_id_now;
  logic [7:0]  flags_now;
  logic        ident_ok;

  logic [ITEM_BITS-1:0] pkt_rec;

  assign pkt_rec = {pkt_seg_job_first & pkt_seg_first, pkt_frag0, {cur_fields.tcp, 1'b0} + 7'd16, pkt_seg_last,
                    pkt_seg_first, pkt_payload, pkt_hdr_bytes};

  // The counter value is registered before its write-back, so the packet can go with the write
  // Let the planner's valid enter V's load last. A packet may enter V before
  // its template's sums are done, and then moves on to S only with them.
  (* keep *) logic v_load_rest;

  assign ident_ok    = ~ident_need | ident_done | ident_seg_write;
  assign v_load_rest = cur_valid & v_free & (~(pkt_seg_first & cur_tunnel) | ident_done | ident_seg_write);
  assign v_load      = pkt_valid & v_load_rest;
  assign pkt_ready = v_load;

  assign seq_now = !pkt_seg_first ? seg_seq : (pkt_seg_job_first ? job_seq : seg_seq + {18'd0, job_mss});
  assign id_now  = !pkt_seg_first ? seg_id : (pkt_seg_job_first ? job_ip_id : seg_id + 16'd1);
  assign outer_id_now = pkt_seg_first ? ident_value : seg_outer_id;

  // Take the template's sums from the current job, or from the fetch when they are done in this cycle
  // A packet in V without its sums takes them from the fetch that delivers
  // them next, which is its own job's or, for a job of the same template,
  // the fetch before it.
  sums_t v_sums_src;

  assign v_sums_src = cur_sums_valid ? cur_sums : fetched_sums;

  // Clear FIN and PSH but on the job's last segment, and CWR but on its first
  function automatic logic [7:0] flags_kept(input logic [7:0] flags, input logic job_first, input logic job_last);
    return flags & ~(job_last ? 8'h00 : 8'h09) & ~(job_first ? 8'h00 : 8'h80);
  endfunction

  assign flags_now = flags_kept(v_sums_src.tcp_flags[7:0], pkt_seg_job_first, pkt_seg_job_last);

  // Clock V's registers through a gate on the load
  // The load comes late from the planner, so it reaches one gate instead of
  // the enables of every V register.
  logic v_clk;

  tso_clock_gate u_v_gate (
    .clk         (clk),
    .enable      (v_load),
    .test_enable (scan_en),
    .gclk        (v_clk)
  );

  always_ff @(posedge v_clk) begin
    if (pkt_seg_first) begin
      seg_seq      <= seq_now;
      seg_id       <= id_now;
      seg_outer_id <= outer_id_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      v_valid <= 1'b0;
    else if (v_load)
      v_valid <= 1'b1;
    else if (v_move)
      v_valid <= 1'b0;
  end

  // Mark whether V holds its sums, and whether its job has left the planner without them
  // Such a job's sums go to V, and to the current job's registers only while
  // they are empty, for a job of the same template prepared after them. A
  // current job by then is on another template, whose fetch follows. The
  // flag is kept apart from its copy below, which synthesis would otherwise
  // merge into one flop.
  logic [9:0] v_sums_pick;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      v_sums   <= 1'b0;
      v_orphan <= 1'b0;
    end else begin
      if (v_load)
        v_sums <= cur_sums_valid | sums_to_cur;
      else if (sums_to_v)
        v_sums <= 1'b1;
      if (v_load && pkt_job_last && !cur_sums_valid && !sums_to_cur && !job_keep)
        v_orphan <= 1'b1;
      else if (sums_to_v)
        v_orphan <= 1'b0;
    end
  end

  // Copy the flag for each half of S's five sum sources, apart from V's control
  // A single flag drove about a hundred select inputs through a buffer tree
  // that took 300 ps of the stage, and one copy a source still took 70 ps.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      v_sums_pick <= '0;
    else if (v_load)
      v_sums_pick <= {10{cur_sums_valid | sums_to_cur}};
    else if (sums_to_v)
      v_sums_pick <= '1;
  end

  assign sums_to_v  = fetch_sums_done & ~sums_to_next & v_valid & ~v_sums;
  assign v_sums_now = v_sums | sums_to_v;

  // Clock V's sums through a gate of their own, which also loads them when they arrive late
  logic v_sums_clk;

  tso_clock_gate u_v_sums_gate (
    .clk         (clk),
    .enable      (v_load | sums_to_v),
    .test_enable (scan_en),
    .gclk        (v_sums_clk)
  );

  always_ff @(posedge v_sums_clk) begin
    v_ip_base     <= v_sums_src.ip_base;
    v_tcp_base    <= v_sums_src.tcp_base;
    v_outer_base  <= v_sums_src.outer_base;
    v_tcp_flags   <= {v_sums_src.tcp_flags[15:8],
                      v_load ? flags_now : flags_kept(v_sums_src.tcp_flags[7:0], v_seg_job_first, v_seg_job_last)};
    v_outer_flags <= v_sums_src.outer_flags;
  end

  always_ff @(posedge v_clk) begin
    v_inner_len <= {9'd0, cur_fields.hdr_len, 1'b0} - {9'd0, cur_fields.inner_ip, 1'b0} + {2'd0, pkt_seg_len};
    v_inner_id  <= id_now;
    v_seq       <= seq_now;
    v_tcp_len   <= {9'd0, cur_fields.hdr_len, 1'b0} - {9'd0, cur_fields.tcp, 1'b0} + {2'd0, pkt_seg_len};
    v_outer_len <= {9'd0, cur_fields.outer_l4, 1'b0} - {9'd0, cur_fields.outer_ip, 1'b0}
                   + {2'd0, pkt_outer_payload};
    v_outer_id  <= outer_id_now;
    v_frag_field <= {pkt_mf, pkt_frag_off};
    v_udp_len   <= {9'd0, cur_fields.hdr_len, 1'b0} - {9'd0, cur_fields.outer_l4, 1'b0} + {2'd0, pkt_seg_len};
    v_seg_job_first <= pkt_seg_job_first;
    v_seg_job_last  <= pkt_seg_job_last;
    v_fields    <= cur_fields;
    v_buf       <= cur_buf;
    v_job_last  <= pkt_job_last;
    v_new       <= pkt_seg_job_first & pkt_seg_first & cur_new;
    v_rec       <= pkt_rec;
  end

  // Header checksums

  logic        s_valid;
  logic        build;
  logic [15:0] s_inner_len;
  logic [15:0] s_inner_id;
  logic [15:0] s_inner_csum;
  logic [31:0] s_seq;
  logic [15:0] s_tcp_flags;
  logic [15:0] s_tcp_pre;
  logic [15:0] s_outer_len;
  logic [15:0] s_outer_id;
  logic [15:0] s_flag_off;
  logic [15:0] s_outer_csum;
  logic [15:0] s_udp_len;
  fields_t     s_fields;
  logic        s_buf;
  logic        s_buf_ctl;
  logic        s_job_last;
  logic        s_new;
  logic [ITEM_BITS-1:0] s_rec;

  assign s_free = ~s_valid | build;

  // Keep a copy of S's staging copy for the control logic, apart from the wide data selects
  (* keep *)
  always_ff @(posedge clk) begin
    if (v_move)
      s_buf_ctl <= v_buf;
  end

  // Work out S's sums from V's registers or from the accumulators
  // The accumulators are taken unfolded, because a fold in front of the
  // header checksums would lengthen this stage. Their one's-complement value
  // is the same. The packet takes the accumulators when its sums are done as
  // V moves. The pick is a register, so it selects the adders' inputs and one
  // set of adders serves both sources.
  function automatic logic [47:0] s_sums(input logic [21:0] ip, input logic [21:0] tcp, input logic [21:0] outer,
                                         input logic [15:0] flags, input logic [15:0] flag_off,
                                         input logic [15:0] inner_len, input logic [15:0] inner_id,
                                         input logic [31:0] seq, input logic [15:0] tcp_len,
                                         input logic [15:0] outer_len, input logic [15:0] outer_id);
    logic [47:0] reduced;
    logic [15:0] inner_csum;
    logic [15:0] tcp_pre;
    logic [15:0] outer_csum;
    reduced    = compress4(24'(tcp), 24'(seq[31:16]), 24'(seq[15:0]), 24'(flags));
    inner_csum = ~fold16(add3(24'(ip), 24'(inner_len), 24'(inner_id)));
    tcp_pre    = fold16(add3(reduced[47:24], reduced[23:0], 24'(tcp_len)));
    outer_csum = ~fold16(add4(24'(outer), 24'(outer_len), 24'(outer_id), 24'(flag_off)));
    return {outer_csum, tcp_pre, inner_csum};
  endfunction

  logic [15:0] held_flags;
  logic [15:0] held_flag_off;
  logic [15:0] acc_flags;
  logic [15:0] acc_flag_off;
  logic [21:0] s_from_ip;
  logic [21:0] s_from_tcp;
  logic [21:0] s_from_outer;
  logic [15:0] s_from_flags;
  logic [15:0] s_from_flag_off;
  logic [47:0] s_sums_next;

  assign held_flags    = v_tcp_flags;
  assign held_flag_off = {v_outer_flags, v_frag_field};
  assign acc_flags     = {final_tcp_flags[15:8], flags_kept(final_tcp_flags[7:0], v_seg_job_first, v_seg_job_last)};
  assign acc_flag_off  = {final_outer_flags, v_frag_field};

  assign s_from_ip       = {v_sums_pick[5] ? 11'(v_ip_base >> 11) : acc_ip[21:11],
                            v_sums_pick[0] ? v_ip_base[10:0] : acc_ip[10:0]};
  assign s_from_tcp      = {v_sums_pick[6] ? 11'(v_tcp_base >> 11) : acc_tcp[21:11],
                            v_sums_pick[1] ? v_tcp_base[10:0] : acc_tcp[10:0]};
  assign s_from_outer    = {v_sums_pick[7] ? 11'(v_outer_base >> 11) : acc_outer[21:11],
                            v_sums_pick[2] ? v_outer_base[10:0] : acc_outer[10:0]};
  assign s_from_flags    = {v_sums_pick[8] ? held_flags[15:8] : acc_flags[15:8],
                            v_sums_pick[3] ? held_flags[7:0] : acc_flags[7:0]};
  assign s_from_flag_off = {v_sums_pick[9] ? held_flag_off[15:8] : acc_flag_off[15:8],
                            v_sums_pick[4] ? held_flag_off[7:0] : acc_flag_off[7:0]};

  assign s_sums_next = s_sums(s_from_ip, s_from_tcp, s_from_outer, s_from_flags, s_from_flag_off,
                              v_inner_len, v_inner_id, v_seq, v_tcp_len, v_outer_len, v_outer_id);

  always_ff @(posedge clk) begin
    if (rst)
      s_valid <= 1'b0;
    else if (v_move)
      s_valid <= 1'b1;
    else if (build)
      s_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (v_move) begin
      s_inner_len  <= v_inner_len;
      s_inner_id   <= v_inner_id;
      s_inner_csum <= s_sums_next[15:0];
      s_seq        <= v_seq;
      s_tcp_flags  <= s_from_flags;
      s_tcp_pre    <= s_sums_next[31:16];
      s_outer_len  <= v_outer_len;
      s_outer_id   <= v_outer_id;
      s_flag_off   <= s_from_flag_off;
      s_outer_csum <= s_sums_next[47:32];
      s_udp_len    <= v_udp_len;
      s_fields     <= v_fields;
      s_buf        <= v_buf;
      s_job_last   <= v_job_last;
      s_new        <= v_new;
    end
  end

  // Fields that the bus patches, placed as the packet enters V
  logic [FIELDS-1:0][5:0] place_at;
  logic [FIELDS-1:0] place_on;
  logic [3:0]  place_patched;
  logic [3:0][15:0] place_mask;
  logic [3:0][3:0] place_group;
  logic [FIELDS-1:0][1:0] v_field_chunk;
  logic [FIELDS-1:0][3:0] v_field_word;
  logic [FIELDS-1:0] v_field_on;
  logic [FIELDS-1:5] v_outer_on;
  logic [3:0]  v_chunk_patched;
  logic [3:0][15:0] v_word_mask;
  logic [5:0]  v_mask_pairs;
  logic [3:0][3:0] v_group;
  logic [3:0]  v_group_used;
  logic [FIELDS-1:0][1:0] s_field_chunk;
  logic [FIELDS-1:0][3:0] s_field_word;
  logic [FIELDS-1:0] s_field_on;
  logic [FIELDS-1:5] s_outer_on;
  logic [3:0]  s_chunk_patched;
  logic [3:0]  s_chunk_header;
  logic [3:0]  v_chunk_header;
  logic [3:0][15:0] s_word_mask;
  logic [5:0]  s_mask_pairs;
  logic [3:0][3:0] s_group;
  logic [3:0]  s_group_used;
  logic [FIELDS-1:0][15:0] field_value;

  function automatic logic [3:0] header_chunks(input logic [5:0] hdr_len);
    logic [2:0] count;
    count = 3'(({1'b0, hdr_len} + 7'd15) >> 4);
    for (int k = 0; k < 4; k++)
      header_chunks[k] = 3'(k) < count;
  endfunction

  // Take the chunk groups from their own registers
  // They are worked out as the fields load, so that V's load and the
  // one-group prediction start from flops.
  assign place_at   = field_at(cur_fields);
  assign place_on   = field_on(cur_fields);
  assign place_mask = field_masks(cur_fields);

  for (genvar k = 0; k < 4; k++) begin : g_place_patched
    assign place_patched[k] = place_mask[k] != 16'd0;
  end

  assign place_group = cur_group;

  always_ff @(posedge clk) begin
    if (!rst && cur_valid)
      assert (cur_group == chunk_groups(place_mask));
  end

  // Register only the enables of the outer fields
  // Fields 0 to 4 are patched in every header, so their enables are tied
  // high instead of kept in flops that synthesis would remove.
  assign v_field_on = {v_outer_on, 5'b11111};
  assign s_field_on = {s_outer_on, 5'b11111};

  always_ff @(posedge v_clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      v_field_chunk[f] <= place_at[f][5:4];
      v_field_word[f]  <= place_at[f][3:0];
    end
    v_outer_on <= place_on[FIELDS-1:5];
    v_chunk_patched <= place_patched;
    for (int n = 0; n < 4; n++) begin
      v_word_mask[n] <= place_mask[n];
      v_group[n]     <= place_group[n];
    end
    v_mask_pairs <= mask_pairs(place_mask);
  end

  // Keep the used groups on the ungated clock
  // Group 0 is used by every header, so its flop would take a constant from
  // the gated clock alone and be left without a timed path.
  always_ff @(posedge clk) begin
    if (v_load) begin
      for (int n = 0; n < 4; n++)
        v_group_used[n] <= |place_group[n];
    end
  end

  always_ff @(posedge clk) begin
    if (v_move) begin
      for (int f = 0; f < FIELDS; f++) begin
        s_field_chunk[f] <= v_field_chunk[f];
        s_field_word[f]  <= v_field_word[f];
      end
      s_outer_on      <= v_outer_on;
      s_chunk_patched <= v_chunk_patched;
      s_chunk_header  <= v_chunk_header;
      s_mask_pairs    <= v_mask_pairs;
      for (int n = 0; n < 4; n++) begin
        s_word_mask[n]  <= v_word_mask[n];
        s_group[n]      <= v_group[n];
        s_group_used[n] <= v_group_used[n];
      end
    end
  end

  always_comb begin
    field_value[0] = s_inner_len;
    field_value[1] = s_inner_id;
    field_value[2] = s_inner_csum;
    field_value[3] = s_seq[31:16];
    field_value[4] = s_seq[15:0];
    field_value[5] = s_outer_len;
    field_value[6] = s_outer_id;
    field_value[7] = s_flag_off;
    field_value[8] = s_outer_csum;
    field_value[9] = s_udp_len;
  end

  // Header contexts, loaded over the 256-bit bus
  // A chunk is chosen in one cycle and written into its contexts in the next,
  // from the bus register, so that the wires to the lane slices get a whole
  // cycle.

  logic [1:0]   build_ctx;
  logic [1:0]   build_job;
  logic [N-1:0] occupied;
  logic [N-1:0] handover;
  logic [N-1:0] ready;
  logic [N-1:0] ready_rec;
  logic [N-1:0] early;
  logic [N-1:0] lead;
  logic         early_ok;
  logic         early_lead;
  logic         early_one;
  logic         early_s;
  logic         hold_sure;
  logic         hold_lift;
  logic         s_leaves;
  logic [N-1:0] released;
  logic [N-1:0] ctx_free;
  logic [N-1:0] ctx_soon;
  logic [N-1:0] ctx_wait;
  logic [N-1:0] ctx_block;
  logic [N-1:0] bus_soon;
  logic         bus_hold;

  // Follow each context's last header beat from the beat plan to the merge stage
  // These flops copy the aligner's stage flags next to the logic that reads
  // them, and each advances with its own stage. The aligner's own merge-stage
  // context also selects the whole image, so its flop carries a large load
  // and arrives late.
  logic [N-1:0] last_in_read;
  logic [N-1:0] last_in_rotate;
  logic [N-1:0] last_in_merge;
  logic [N-1:0] beat_in_read;
  logic [N-1:0] beat_in_rotate;
  logic [N-1:0] beat_in_merge;

  for (genvar c = 0; c < N; c++) begin : g_merge_last
    always_ff @(posedge clk) begin
      if (rst) begin
        last_in_read[c]   <= 1'b0;
        last_in_rotate[c] <= 1'b0;
        last_in_merge[c]  <= 1'b0;
        beat_in_read[c]   <= 1'b0;
        beat_in_rotate[c] <= 1'b0;
        beat_in_merge[c]  <= 1'b0;
      end else begin
        if (read_adv) begin
          last_in_read[c] <= beat_valid & beat_hdr_end & (beat_ctx == c[1:0]);
          beat_in_read[c] <= beat_valid & (beat_ctx == c[1:0]);
        end
        if (rotate_adv) begin
          last_in_rotate[c] <= last_in_read[c];
          beat_in_rotate[c] <= beat_in_read[c];
        end
        if (merge_adv) begin
          last_in_merge[c] <= last_in_rotate[c];
          beat_in_merge[c] <= beat_in_rotate[c];
        end
      end
    end
  end

  // A context whose last header beat is merged in this cycle takes writes at its end
  // A transfer may also start when that beat is one advance away, because its
  // first word reaches the context a cycle later. The context is then handed
  // over, and its writes wait in the bus register until the release comes. A
  // shared write that waits for two contexts stops waiting for the one
  // released first, which it has reached by then, because the other's release
  // comes in a later cycle.
  for (genvar c = 0; c < N; c++) begin : g_free
    assign released[c] = beat_adv & last_in_merge[c];
    assign ctx_free[c] = ~occupied[c] | (released[c] & ~handover[c]);
    assign ctx_soon[c] = ~occupied[c] | (~handover[c] & (last_in_merge[c] | last_in_rotate[c]));
    assign ctx_wait[c] = handover[c] & ~released[c];
    assign ctx_block[c] = ctx_wait[c] | (bus_soon[c] & occupied[c] & ~released[c]);
  end

  // Open chunks 0 and 1 of a context once the first of its two header beats has merged
  // That beat reads only the lower half of the image. A beat of the same
  // context just ahead of the last header beat can only be that first beat,
  // because packets alternate between contexts. Whole chunks 0 and 1 may
  // then land while chunks 2 and 3 still wait for the release.
  logic [N-1:0] low_edge;
  logic [N-1:0] low_open;
  logic [N-1:0] low_free;
  logic [N-1:0] low_block;
  logic [N-1:0] low_soon;

  for (genvar c = 0; c < N; c++) begin : g_low
    assign low_edge[c]  = last_in_rotate[c] & beat_in_merge[c];
    assign low_free[c]  = low_open[c] | (beat_adv & low_edge[c]);
    assign low_block[c] = ctx_block[c] & ~low_free[c];
    assign low_soon[c]  = occupied[c] & ~handover[c] & last_in_read[c] & beat_in_rotate[c];

    always_ff @(posedge clk) begin
      if (rst)
        low_open[c] <= 1'b0;
      else if (released[c])
        low_open[c] <= 1'b0;
      else if (beat_adv && low_edge[c])
        low_open[c] <= 1'b1;
    end
  end

  // Pick the chunks that the packet in S sends
  // Each context records, for one staging copy, the chunks that it already
  // holds outside the patched fields. A packet sends the chunks of its header
  // that hold a patched field or are missing from its context.
  logic [N-1:0][3:0] have;
  logic [N-1:0] have_buf;
  logic [N-1:0][3:0] have_s;
  logic [3:0]   have_here;
  logic [3:0]   chunk_need;

  // The held chunks as seen from S's staging copy and from the fill's come from flops (see g_have)
  logic [N-1:0][3:0] have_s_q;
  logic [N-1:0][3:0] have_fill_q;
  logic [3:0]        have_here_q;

  for (genvar c = 0; c < N; c++) begin : g_have_s
    assign have_s[c] = have_s_q[c];
  end

  assign have_here = have_here_q;

  assign chunk_need = s_chunk_header & (s_chunk_patched | ~have_here);

  logic         xfer_active;
  logic         xfer_start;
  logic         xfer_low;
  logic         xfer_lower;
  logic         xfer_stale;
  logic         low_need;
  logic         xfer_want;
  logic         xfer_on;
  logic [3:0]   xfer_left;
  logic         xfer_one;
  logic         xfer_two;
  logic [1:0]   xfer_ctx;
  logic [1:0]   own_ctx;
  logic [N-1:0] targets_now;
  logic         xfer_last;
  logic [3:0]   chunks_now;
  logic [3:0]   chunks_rest;
  logic [1:0]   chunk_now;
  logic [3:0]   chunk_sel;
  logic         patch_ok;
  logic         patch_now;
  logic         groups_now;
  logic         xfer_patch;
  logic         staging_ready;
  logic         staging_ready_q;

  // Transfer the packet in S from its job's staging copy once its context is free
  // A fetch may refill the copy behind the job's last transfer, but its first
  // word lands four cycles after that transfer starts, when every chunk has
  // been read. No fetch starts while the bus holds, or while a later step may
  // still be held (see staging_free), which would stretch the transfer.
  assign staging_ready = staging_ready_q;
  assign xfer_start = s_valid & ~xfer_active & ctx_soon[build_ctx] & staging_ready;
  assign xfer_want  = xfer_start | xfer_low | xfer_active;
  assign xfer_go    = (xfer_start | xfer_low) & ~bus_hold;
  assign xfer_on    = xfer_want & ~bus_hold;
  assign own_ctx    = xfer_active ? xfer_ctx : build_ctx;

  // Send the patch groups alone when the context holds the whole header
  // Otherwise every chunk in need crosses whole. The steps of a transfer are
  // then its groups or its chunks.
  assign patch_ok   = (s_chunk_header & ~have_here) == 4'd0;
  assign groups_now = xfer_active ? xfer_patch : patch_ok;

  // Patch the held chunks in one step of their own when the context lacks others
  // A transfer of whole chunks then sends the missing chunks whole and, in
  // the place of the lowest held chunk with a patched field, one step with the
  // patched words of every such chunk, when no two of them share a word
  // position. It goes in chunk order, and only when two or more held chunks
  // need patches, so that it is shorter than the whole transfer.
  logic [3:0] held_patch;
  logic       held_clash;
  logic       mix_ok;
  logic [1:0] mix_slot;
  logic [3:0] mix_steps;
  logic       xfer_mixed;
  logic [1:0] xfer_pslot;
  logic [3:0] xfer_psel;
  logic       mixed_now;
  logic [1:0] pslot_now;
  logic [3:0] psel_now;
  logic       pstep_now;

  function automatic logic [1:0] lowest(input logic [3:0] chunks);
    if (chunks[0])
      lowest = 2'd0;
    else if (chunks[1])
      lowest = 2'd1;
    else if (chunks[2])
      lowest = 2'd2;
    else
      lowest = 2'd3;
  endfunction

  assign held_patch = s_chunk_header & s_chunk_patched & have_here;
  assign held_clash = clash(held_patch, s_mask_pairs);
  assign mix_ok     = ~patch_ok & ctx_soon[build_ctx] & ((held_patch & (held_patch - 4'd1)) != 4'd0) & ~held_clash;
  assign mix_slot   = lowest(held_patch);
  assign mix_steps  = (s_chunk_header & ~have_here) | (4'd1 << mix_slot);

  assign mixed_now  = xfer_active ? xfer_mixed : mix_ok;
  assign pslot_now  = xfer_active ? xfer_pslot : mix_slot;
  assign psel_now   = xfer_active ? xfer_psel : held_patch;
  assign pstep_now  = mixed_now & (chunk_now == pslot_now);
  assign patch_now  = groups_now | pstep_now;

  // Start a transfer of whole chunks into the lower half a cycle earlier
  // It sends chunks 0 and 1 first, and its later chunks wait in the bus
  // register for the release. It must send chunk 2 or 3, so that its last
  // write waits for the release and no other transfer takes the bus register
  // before the TCP pre-sum is written. The start is not offered to the beat
  // loop, which finds the packet ready from the next cycle.
  assign low_need = ~patch_ok & (|chunk_need[1:0]) & (|chunk_need[3:2]);
  assign xfer_low = s_valid & ~xfer_active & ~ctx_soon[build_ctx] & low_soon[build_ctx] & low_need & staging_ready;
  assign chunks_now = xfer_active ? xfer_left : (patch_ok ? s_group_used : (mix_ok ? mix_steps : chunk_need));

  // Write each chunk into every other context that lacks it and is free or released at the next advance
  // A write into a context not yet released waits in the bus register for the
  // release, as a hand-over's does. The last whole chunk of a packet on a new
  // header then also reaches the context of the packet behind it. Only the
  // last step may wait so, or the step before a last one of chunk 2 or 3. A
  // wait holds the packet's own later steps, and behind a stopped MAC the
  // packet's first beat can reach the merge stage right after that release.
  // A last step of chunk 2 or 3 then still lands before the second merge.
  logic step_one;
  logic rest_high;

  assign rest_high = ~groups_now & ((chunks_rest == 4'b0100) | (chunks_rest == 4'b1000))
                     & ~(mixed_now & (chunks_rest == (4'd1 << pslot_now)));

  for (genvar c = 0; c < N; c++) begin : g_target
    assign targets_now[c] = (own_ctx == c[1:0])
                            | (~patch_now & ctx_soon[c] & ~have_s[c][chunk_now]
                               & (~occupied[c] | step_one | rest_high));
  end

  // Send a patched word 3 first, then words 0 to 2, and an unpatched word 3 last
  // The first merge can come four cycles after the start and each word lands a
  // cycle after it is sent, so words 0 and 1 must go in the first three
  // cycles. Word 3 goes last when it is only missing, so that a context
  // released meanwhile can take it too. Groups go in order, and the group of
  // chunk 0 or 1 is among the first two.
  function automatic logic [1:0] first_step(input logic [3:0] steps, input logic groups, input logic patched3);
    if (!groups && steps[3] && patched3)
      first_step = 2'd3;
    else if (steps[0])
      first_step = 2'd0;
    else if (steps[1])
      first_step = 2'd1;
    else if (steps[2])
      first_step = 2'd2;
    else
      first_step = 2'd3;
  endfunction

  // Choose the first step from the packet in S, and the later steps from flops
  // A transfer's next step is chosen with the current one. A patch transfer
  // starts with group 0.
  logic [1:0] start_chunk;
  logic [1:0] xfer_next;
  logic [3:0] xfer_next_sel;
  logic [1:0] rest_first;

  // Send chunks 0 and 1 first in a transfer into the lower half
  function automatic logic [1:0] low_step(input logic [3:0] steps, input logic patched3);
    if (steps[0])
      low_step = 2'd0;
    else if (steps[1])
      low_step = 2'd1;
    else
      low_step = first_step(steps, 1'b0, patched3);
  endfunction

  logic low_now;

  // A transfer with a patch step starts with the lowest chunk in need, which is also the lowest of its steps
  assign low_now     = xfer_active ? xfer_lower : ~ctx_soon[build_ctx];
  assign start_chunk = patch_ok ? 2'd0 : (low_now ? low_step(chunk_need, s_chunk_patched[3])
                                                  : (mix_ok ? lowest(chunk_need)
                                                            : first_step(chunk_need, 1'b0, s_chunk_patched[3])));
  assign chunk_now   = xfer_active ? xfer_next : start_chunk;
  assign chunk_sel   = xfer_active ? xfer_next_sel
                                   : (patch_ok ? s_group[0]
                                               : ((mix_ok & (start_chunk == mix_slot)) ? held_patch
                                                                                        : (4'd1 << start_chunk)));
  assign chunks_rest = chunks_now & ~(4'd1 << chunk_now);
  assign rest_first  = (low_now & ~groups_now) ? low_step(chunks_rest, s_chunk_patched[3])
                                               : first_step(chunks_rest, groups_now | mixed_now, s_chunk_patched[3]);

  always_ff @(posedge clk) begin
    if (xfer_on) begin
      xfer_next     <= rest_first;
      xfer_next_sel <= groups_now ? s_group[rest_first]
                                  : ((mixed_now & (rest_first == pslot_now)) ? psel_now : (4'd1 << rest_first));
    end
  end

  // Find the last step without the priority, from at most one step being left
  // Patch groups fill from group 0, so a packet has one group unless group 1
  // is used.
  logic need_one;

  assign need_one  = (chunk_need & (chunk_need - 4'd1)) == 4'd0;
  assign step_one  = xfer_active ? xfer_one : (patch_ok ? ~s_group_used[1] : (~mix_ok & need_one));
  assign xfer_last = xfer_on & step_one;

  // Count the cycles since the beat loop started the last job's first packet
  logic         job_started;
  logic [3:0]   since_job;
  logic [N-1:0] stored_first;
  logic [N-1:0] offered_first;

  assign job_started = pkt_start & offered_first[seg_start_ctx];

  always_ff @(posedge clk) begin
    if (rst)
      since_job <= 4'd15;
    else if (job_started)
      since_job <= 4'd1;
    else if (since_job != 4'd15)
      since_job <= since_job + 4'd1;
  end

  // Hold a job's first packet on a new template until its transfer's last step
  // The packet behind it goes to the other context, which lacks the header
  // too, and its transfer can start only after this one ends. Starting this
  // packet later lets that one follow it without a gap. The hold ends in time
  // for this packet's own bound, S + ceil(H / 32) + 10 from the start of the
  // previous job's first packet.
  logic       s_hold;
  logic [4:0] s_hold_end;

  assign s_hold_end = 5'd9 + 5'(s_chunk_header[0]) + 5'(s_chunk_header[1]) + 5'(s_chunk_header[2])
                      + 5'(s_chunk_header[3]);
  assign s_hold     = s_valid & s_new & ~step_one & ({1'b0, since_job} <= s_hold_end);

  always_ff @(posedge clk) begin
    if (rst)
      xfer_active <= 1'b0;
    else if (xfer_on)
      xfer_active <= ~xfer_last;
  end

  // Note whether one or two steps are left, so the next cycle knows it without the priority
  logic [3:0] rest_less;

  assign rest_less = chunks_rest & (chunks_rest - 4'd1);

  always_ff @(posedge clk) begin
    if (xfer_on) begin
      xfer_left <= chunks_rest;
      xfer_one  <= (chunks_rest != 4'd0) && (rest_less == 4'd0);
      xfer_two  <= (rest_less != 4'd0) && ((rest_less & (rest_less - 4'd1)) == 4'd0);
    end
    if (xfer_go) begin
      xfer_ctx   <= build_ctx;
      xfer_patch <= patch_ok;
      xfer_lower <= ~ctx_soon[build_ctx];
      xfer_mixed <= mix_ok;
      xfer_pslot <= mix_slot;
      xfer_psel  <= held_patch;
    end
  end

  // Fill free contexts from the staging copy of the coming packets while the bus is idle
  // This hides the chunks without patched fields of a job whose template had
  // to be fetched, so that its first packets send only their patched chunks.
  logic         fill_buf;
  logic         fill_go;
  logic [3:0]   fill_header;
  logic [3:0]   cur_chunk_header;
  logic [N-1:0][3:0] fill_lack;
  logic [3:0]   fill_any;
  logic [1:0]   fill_chunk;

  always_ff @(posedge clk) begin
    if (cur_load)
      cur_chunk_header <= header_chunks(next_fields.hdr_len);
    if (v_load)
      v_chunk_header <= header_chunks(cur_fields.hdr_len);
  end

  // Register the fill's staging copy and header from the stages' next state
  // Both select the bus word, which then starts from flops. V holds a packet
  // next cycle with S empty only when it loads now, and the load comes late
  // from the planner, so it picks between the two cases last.
  logic                  s_valid_next;
  logic                  s_buf_next;
  logic [3:0]            s_header_next;
  logic                  cur_load_idle;
  logic                  fill_buf_next;
  (* keep *) logic [1:0] fill_buf_if;
  (* keep *) logic [3:0] fill_header_idle;
  (* keep *) logic [3:0] fill_header_load;

  assign s_valid_next  = v_move | (s_valid & ~build);
  assign s_buf_next    = v_move ? v_buf : s_buf_ctl;
  assign s_header_next = v_move ? v_chunk_header : s_chunk_header;
  assign cur_load_idle = ~cur_valid & (next_state == NEXT_READY);

  assign fill_buf_if[0] = s_valid_next ? s_buf_next : (cur_load_idle ? next_buf : cur_buf);
  assign fill_buf_if[1] = s_valid_next ? s_buf_next : cur_buf;

  assign fill_header_idle = s_valid_next ? s_header_next
                          : (cur_load_idle ? header_chunks(next_fields.hdr_len) : cur_chunk_header);
  assign fill_header_load = s_valid_next ? s_header_next : header_chunks(cur_fields.hdr_len);

  assign fill_buf_next = v_load ? fill_buf_if[1] : fill_buf_if[0];

  // Reset both
  // The stages are empty after a reset, so the fill and the transfers that read
  // them stay idle until the copies follow the stages again.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buf    <= 1'b0;
      fill_header <= '0;
    end else begin
      fill_buf    <= fill_buf_next;
      fill_header <= v_load ? fill_header_load : fill_header_idle;
    end
  end

  function automatic logic [1:0] fill_first(input logic [3:0] lacking);
    if (lacking[3])
      fill_first = 2'd3;
    else if (lacking[0])
      fill_first = 2'd0;
    else if (lacking[1])
      fill_first = 2'd1;
    else
      fill_first = 2'd2;
  endfunction

  always_comb begin
    fill_any = '0;
    for (int c = 0; c < N; c++) begin
      fill_lack[c] = '0;
      if (ctx_free[c])
        fill_lack[c] = fill_header & ~have_fill_q[c];
      fill_any = fill_any | fill_lack[c];
    end
  end

  // Choose the fill's chunk for either value of the advance, which picks last
  // The advance releases contexts, so the bus word's chunk select would
  // otherwise wait for the release to pass the held chunks and the priority.
  logic [3:0]            fill_any_still;
  logic [3:0]            fill_any_adv;
  (* keep *) logic [1:0] fill_chunk_still;
  (* keep *) logic [1:0] fill_chunk_adv;

  always_comb begin
    fill_any_still = '0;
    fill_any_adv   = '0;
    for (int c = 0; c < N; c++) begin
      if (!occupied[c])
        fill_any_still = fill_any_still | (fill_header & ~have_fill_q[c]);
      if (!occupied[c] || (last_in_merge[c] && !handover[c]))
        fill_any_adv = fill_any_adv | (fill_header & ~have_fill_q[c]);
    end
  end

  assign fill_chunk_still = fill_first(fill_any_still);
  assign fill_chunk_adv   = fill_first(fill_any_adv);
  assign fill_chunk       = beat_adv ? fill_chunk_adv : fill_chunk_still;

  assign fill_go = (s_valid | v_valid | cur_valid) & staging_full[fill_buf] & ~xfer_want & ~bus_hold & (|fill_any);

  // Track what each context holds
  // A chunk counts as held from the cycle it is sent. It lands a cycle later,
  // before any merge can read it.
  logic       bus_buf;
  logic [1:0] bus_chunk;
  logic       bus_stale;

  assign bus_buf   = fill_buf;
  assign bus_chunk = xfer_want ? chunk_now : fill_chunk;
  assign bus_stale = (fetch_start & (fetch_buf == bus_buf)) | (xfer_active & xfer_stale);

  always_ff @(posedge clk) begin
    if (rst)
      xfer_stale <= 1'b0;
    else if (xfer_on)
      xfer_stale <= bus_stale & ~xfer_last;
  end

  logic [N-1:0][3:0] write_now;
  logic [N-1:0][3:0] have_next;
  logic [N-1:0]      have_buf_next;

  for (genvar c = 0; c < N; c++) begin : g_have
    logic       written;
    logic [3:0] chunk_bit;

    assign written   = (xfer_on & ~patch_now & targets_now[c]) | (fill_go & fill_lack[c][fill_chunk]);
    assign chunk_bit = 4'd1 << bus_chunk;
    assign write_now[c] = chunk_bit & {4{written}};

    always_comb begin
      if (rst)
        have_next[c] = '0;
      else if (written && bus_stale)
        have_next[c] = '0;
      else if (written)
        have_next[c] = (have_buf[c] == bus_buf) ? have[c] | chunk_bit : chunk_bit;
      else if (fetch_start && fetch_buf == have_buf[c])
        have_next[c] = '0;
      else
        have_next[c] = have[c];
    end

    assign have_buf_next[c] = written ? bus_buf : have_buf[c];

    always_ff @(posedge clk) begin
      have[c]     <= have_next[c];
      have_buf[c] <= have_buf_next[c];
    end

    // Compare the context's staging copy with S's and the fill's a cycle ahead
    // This keeps the compare out of the transfer's chunk choice and the fill.
    always_ff @(posedge clk) begin
      have_s_q[c]    <= have_s_next[c];
      have_fill_q[c] <= (have_buf_next[c] == fill_buf_next) ? have_next[c] : 4'd0;
    end
  end

  // Register the held chunks of S's context too, from the context that build_ctx holds next
  // The transfer's chunk choice then starts from a flop instead of a select by build_ctx.
  logic [1:0]        build_ctx_next;
  logic [N-1:0][3:0] have_s_next;

  assign build_ctx_next = rst ? 2'd0 : (xfer_go ? ctx_after(build_ctx) : build_ctx);

  for (genvar c = 0; c < N; c++) begin : g_have_s_next
    assign have_s_next[c] = (have_buf_next[c] == s_buf_next) ? have_next[c] : 4'd0;
  end

  always_ff @(posedge clk) begin
    have_here_q <= '0;
    for (int c = 0; c < N; c++) begin
      if (build_ctx_next == 2'(c))
        have_here_q <= have_s_next[c];
    end
  end

  // Keep a staging copy until the last packet of its last job has started across
  logic [1:0] staging_done;
  logic [1:0] staging_full_next;

  for (genvar b = 0; b < 2; b++) begin : g_staging_state
    logic fetch_here;
    logic same_here;

    assign fetch_here = fetch_start && fetch_buf == b[0];
    assign same_here  = prep_take && prep_same && fetch_buf != b[0];
    assign staging_done[b] = xfer_go && s_job_last && s_buf == b[0] && build_job == staging_job[b];

    assign staging_full_next[b] = fetch_here ? 1'b0 : ((data_last && write_buf == b[0]) | staging_full[b]);

    always_ff @(posedge clk) begin
      if (rst) begin
        staging_full[b] <= 1'b0;
        staging_busy[b] <= 1'b0;
      end else begin
        staging_full[b] <= staging_full_next[b];
        if (fetch_here || same_here)
          staging_busy[b] <= 1'b1;
        else if (staging_done[b])
          staging_busy[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_here || same_here)
        staging_job[b] <= prep_job_id;
    end
  end

  // Start no fetch into the staging copy of a running transfer whose later steps may wait in the bus hold
  // A step held past the cycle in which the fetch's first word lands would
  // read the new template. A transfer into the lower half waits for its
  // release, and a shared write for the other context's release. The
  // transfer has at most three steps left when the fetch starts, so the fetch
  // waits while another context's last header beat is three advances or less
  // from its merge, and no later step can share a chunk that waits.
  logic [N-1:0] share_soon;
  logic         fetch_wait;

  for (genvar c = 0; c < N; c++) begin : g_share_soon
    assign share_soon[c] = occupied[c] & ~handover[c] & (xfer_ctx != c[1:0])
                           & ((beat_valid & beat_hdr_end & (beat_ctx == c[1:0])) | last_in_read[c] | last_in_rotate[c]
                              | last_in_merge[c]);
  end

  assign fetch_wait   = xfer_active & (bus_buf == fetch_buf) & (xfer_lower | (|share_soon));
  assign staging_free = ~staging_busy[fetch_buf] & ~bus_hold & ~fetch_wait;

  // Register whether S's staging copy is full, from the copy S holds next
  // This takes the staging select out of the transfer's start.
  always_ff @(posedge clk) begin
    if (rst)
      staging_ready_q <= 1'b0;
    else
      staging_ready_q <= staging_full_next[s_buf_next];
  end

  // The packet leaves S with its transfer's last word
  assign build = xfer_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_ctx <= '0;
      build_job <= '0;
    end else if (xfer_go) begin
      build_ctx <= (build_ctx == 2'(N - 1)) ? 2'd0 : build_ctx + 2'd1;
      if (s_job_last)
        build_job <= build_job + 2'd1;
    end
  end

  // Start the packet in V while the transfer in S sends its last step
  // Its own transfer then starts in the next cycle, into a context that holds
  // its whole header from the same staging copy, and sends at most two patch
  // groups. The context may still hold the packet two places ahead, which
  // started at least two advances earlier and is released within two advances
  // of this start, so both groups land before the merges that read them. This
  // lets a short packet follow two packets that each need four whole chunks.
  // While a transfer runs, the conditions on V, its staging copy and the next
  // context can turn true but never false again, so they are taken from the
  // cycle before.
  logic       early_fit;
  logic [3:0] v_need;
  logic       v_steps_fit;

  // Count the chunk that S's last whole step sends next as held by V's context too
  // That step writes it into V's context when the context is free or is
  // released at the advance after it, which the state of its last header beat
  // and this cycle's advance tell.
  logic [3:0] s_last_whole;
  logic [1:0] v_ctx;
  logic       v_ctx_shared;
  logic [3:0] v_shared;

  assign s_last_whole = (~patch_now & ~bus_stale & (chunks_rest != 4'd0)
                         & ((chunks_rest & (chunks_rest - 4'd1)) == 4'd0)
                         & ~(mixed_now & (chunks_rest == (4'd1 << pslot_now)))) ? chunks_rest : 4'd0;
  assign v_ctx        = xfer_active ? build_ctx : ctx_after(build_ctx);

  always_comb begin
    v_ctx_shared = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (v_ctx == 2'(c))
        v_ctx_shared = ~handover[c]
                       & (~occupied[c] | last_in_merge[c] | last_in_rotate[c] | (last_in_read[c] & rotate_adv));
    end
  end

  assign v_shared = v_ctx_shared ? s_last_whole : 4'd0;

  // Count the whole chunk that the step before the last writes into V's context as held too
  // Without it a packet whose context takes every chunk from the previous
  // packet's transfer starts a cycle after that transfer ends. When the bus
  // holds that step, the next cycle is not the last step, so the early start
  // never reads the count before the chunk is sent.
  logic [3:0] v_sent;

  assign v_sent = (xfer_want & ~step_one & ~patch_now & ~bus_stale & targets_now[v_ctx]) ? (4'd1 << chunk_now) : 4'd0;

  // Allow whole chunks too when at most three cross and chunks 0 and 1 go first
  // They then land before the merges that read them, four and five advances
  // after the start, even when the first write waits for the context's
  // release, which comes within two advances of the start. V's context is the
  // one after build_ctx in the cycle that S's transfer starts.
  assign v_need      = v_chunk_header & (v_chunk_patched | ~(have_from(v_ctx, v_buf) | v_shared));
  assign v_steps_fit = steps_fit(v_need, v_chunk_patched[3]);

  // Allow a transfer with a patch step too when it takes at most three steps
  // It goes in chunk order, so chunks 0 and 1 are complete after its first
  // two steps, as for whole chunks above.
  logic [3:0] v_held;
  logic [3:0] v_held_patch;
  logic [3:0] v_mix_steps;
  logic       v_mix_fit;

  assign v_held       = have_from(v_ctx, v_buf) | v_shared | v_sent;
  assign v_held_patch = v_chunk_header & v_chunk_patched & v_held;
  assign v_mix_steps  = (v_chunk_header & ~v_held) | (4'd1 << lowest(v_held_patch));
  assign v_mix_fit    = ((v_chunk_header & ~v_held) != 4'd0) & ((v_held_patch & (v_held_patch - 4'd1)) != 4'd0)
                        & ~clash(v_held_patch, v_mask_pairs) & ~(&v_mix_steps);

  // Allow the same starts for a packet in V on the other staging copy once that copy is full
  // S's transfer reads S's copy, so none of its chunks count as held for V.
  // V's transfer reads its own copy from the cycle after it moves to S, as
  // any transfer after a move does. A job's first packet on a new template
  // keeps the hold that it would have in S (see s_hold), taken from the count
  // that since_job will hold in the cycle of the start. Both cases load one
  // flop, so that the start itself reads no more than before.
  logic [3:0] v_held_other;
  logic [3:0] v_need_other;
  logic [3:0] v_patch_other;
  logic       v_other_fit;
  logic [4:0] v_hold_end;
  logic [3:0] since_after;
  logic       v_hold_after;

  assign v_held_other  = have_from(v_ctx, v_buf);
  assign v_need_other  = v_chunk_header & (v_chunk_patched | ~v_held_other);
  assign v_patch_other = v_chunk_header & v_chunk_patched & v_held_other;
  assign v_other_fit   = v_valid & (v_buf != s_buf) & staging_full_next[v_buf] & ~(fetch_start & (fetch_buf == v_buf))
                         & v_sums_now & xfer_want
                         & ((~handover[v_ctx] & ((v_chunk_header & ~v_held_other) == 4'd0) & ~v_group_used[2])
                            | steps_fit(v_need_other, v_chunk_patched[3])
                            | (((v_chunk_header & ~v_held_other) != 4'd0)
                               & ((v_patch_other & (v_patch_other - 4'd1)) != 4'd0)
                               & ~clash(v_patch_other, v_mask_pairs)
                               & ~(&((v_chunk_header & ~v_held_other) | (4'd1 << lowest(v_patch_other))))));

  assign v_hold_end   = 5'd9 + 5'(v_chunk_header[0]) + 5'(v_chunk_header[1]) + 5'(v_chunk_header[2])
                        + 5'(v_chunk_header[3]);
  assign since_after  = (since_job == 4'd15) ? 4'd15 : since_job + 4'd1;
  assign v_hold_after = {1'b0, since_after} <= v_hold_end;

  always_ff @(posedge clk) begin
    if (rst)
      early_fit <= 1'b0;
    else
      early_fit <= v_valid & (v_buf == s_buf) & staging_ready
                   & v_sums_now
                   & ((xfer_want & ~handover[v_ctx]
                       & ((v_chunk_header & ~(have_from(v_ctx, v_buf) | v_shared | v_sent)) == 4'd0)
                       & ~v_group_used[2])
                      | (xfer_want & v_steps_fit)
                      | (xfer_want & v_mix_fit))
                   | (v_other_fit & ~(v_new & (v_hold_after | job_started)));
  end

  // Start the packet in V two cycles before its transfer of patch groups
  // S's transfer then has two steps left, and V's context holds its whole
  // header from S's staging copy, so its transfer goes at the second advance
  // after the start. Its first group lands before the first merge, and a
  // second group only before the second merge, so it may carry no word of
  // chunks 0 and 1. S's own context must not wait for a release, so that both
  // of S's steps go.
  logic       lead_fit;
  logic [1:0] s_ctx;
  logic       v_ctx_free;
  logic [3:0] v_lead_sent;

  assign s_ctx = xfer_active ? xfer_ctx : build_ctx;

  always_comb begin
    v_ctx_free = 1'b0;
    for (int c = 0; c < N; c++) begin
      if (v_ctx == 2'(c))
        v_ctx_free = ~occupied[c];
    end
  end

  // Count the whole chunks that S sends now and in its later steps as held, when V's context is free
  // Each of them is also written into that context, the last one before V's
  // first merge and before V's own groups.
  assign v_lead_sent = (xfer_on & ~patch_now & ~bus_stale & v_ctx_free)
                       ? (chunks_now & ~({4{mixed_now}} & (4'd1 << pslot_now))) : 4'd0;

  always_ff @(posedge clk) begin
    if (rst)
      lead_fit <= 1'b0;
    else
      lead_fit <= v_valid & v_sums_now & (v_buf == s_buf) & staging_ready & ~handover[v_ctx] & ~handover[s_ctx]
                  & ((v_chunk_header & ~(have_from(v_ctx, v_buf) | v_lead_sent)) == 4'd0)
                  & ~v_group_used[2] & ~(v_group_used[1] & (|v_group[1][1:0]));
  end

  assign early_lead = xfer_active & xfer_two & ~hold_sure & lead_fit;
  assign early_ok   = (xfer_active & xfer_one & ~hold_sure & early_fit) | early_lead;

  // Predict one-group transfers a cycle ahead
  // s_fit marks a packet in S that sends one patch group into build_ctx, and
  // v_fit a packet in V that sends one into the context after that. Both are
  // taken in the cycle before from the chunks held in the cycle of use, that
  // is with the chunk sent now, and these can only grow while the bus carries
  // the same staging copy and no stale write or fetch comes. This keeps the
  // held-chunk compare off V's load and the offer.
  function automatic logic [1:0] ctx_after(input logic [1:0] c);
    return (c == 2'(N - 1)) ? 2'd0 : c + 2'd1;
  endfunction

  function automatic logic [3:0] have_from(input logic [1:0] c, input logic buffer);
    have_from = '0;
    for (int k = 0; k < N; k++) begin
      if (c == 2'(k) && have_buf[k] == buffer)
        have_from = have[k];
    end
  endfunction

  function automatic logic [3:0] have_next_from(input logic [1:0] c, input logic buffer);
    have_next_from = '0;
    for (int k = 0; k < N; k++) begin
      if (c == 2'(k) && have_buf_next[k] == buffer)
        have_next_from = have_next[k];
    end
  endfunction

  logic       s_fit;
  logic       v_fit;
  logic [1:0] s_ctx_next;
  logic [1:0] v_ctx_next;
  logic       cur_two;
  logic       fit_move;
  logic       fit_stay;
  logic       fit_load;
  logic       fit_keep;

  assign v_move     = v_valid & s_free & v_sums_now;
  assign s_ctx_next = xfer_go ? ctx_after(build_ctx) : build_ctx;
  assign v_ctx_next = ctx_after(s_ctx_next);
  assign cur_two    = |place_group[1];

  assign fit_move = ((v_chunk_header & ~have_next_from(s_ctx_next, v_buf)) == 4'd0) & ~v_group_used[1]
                    & (bus_buf == v_buf) & ~bus_stale & ~(fetch_start & (fetch_buf == v_buf));
  assign fit_stay = patch_ok & ~s_group_used[1] & ~bus_stale;
  assign fit_load = ((cur_chunk_header & ~have_next_from(v_ctx_next, cur_buf)) == 4'd0) & ~cur_two
                    & (bus_buf == cur_buf) & ~bus_stale & ~(fetch_start & (fetch_buf == cur_buf));
  assign fit_keep = ((v_chunk_header & ~have_next_from(v_ctx_next, v_buf)) == 4'd0) & ~v_group_used[1]
                    & (bus_buf == v_buf) & ~bus_stale & ~(fetch_start & (fetch_buf == v_buf));

  always_ff @(posedge clk) begin
    if (rst) begin
      s_fit <= 1'b0;
      v_fit <= 1'b0;
    end else begin
      if (v_move)
        s_fit <= fit_move;
      else
        s_fit <= s_valid & ~xfer_go & ~xfer_active & fit_stay;
      v_fit <= v_load ? (fit_load & (cur_sums_valid | sums_to_cur)) : (fit_keep & v_sums_now);
    end
  end

  // Predict a packet in S whose whole chunks fit an early start, as s_fit does for one group
  // The chunks in need are those of the transfer that the packet would make
  // into build_ctx in the next cycle, which can only shrink under the same
  // conditions as above.
  // The number of patch groups does not matter, because the chunks cross whole.
  function automatic logic steps_fit(input logic [3:0] need, input logic patched3);
    return ~(&need) & ~(need[3] & patched3);
  endfunction

  logic s_whole;
  logic whole_move;
  logic whole_stay;

  assign whole_move = steps_fit(v_chunk_header & (v_chunk_patched | ~have_next_from(s_ctx_next, v_buf)), v_chunk_patched[3])
                      & (bus_buf == v_buf) & ~bus_stale & ~(fetch_start & (fetch_buf == v_buf));
  assign whole_stay = steps_fit(chunk_need, s_chunk_patched[3]) & ~bus_stale;

  always_ff @(posedge clk) begin
    if (rst)
      s_whole <= 1'b0;
    else if (v_move)
      s_whole <= whole_move;
    else
      s_whole <= s_valid & ~xfer_go & ~xfer_active & whole_stay;
  end

  // Start the packet in V while S sends its one patch group
  // Its own transfer of one group then goes at the next advance. Its context
  // may still hold the packet before the previous one, whose release then
  // lets the writes and the payload sum in.
  assign early_one = (N > 1) & s_leaves & v_valid & v_fit & (v_buf == s_buf_ctl);

  // Start the packet in S early when it sends one patch group, or whole chunks that fit as above
  // The beat loop reaches it only after the packet before it has started, and
  // its context's previous packet is then at least in the read stage. A bus
  // write that waits for another context's release behind a stopped MAC may
  // outlast the next advance, so the start waits while one surely does.
  // Otherwise its transfer goes at that advance. This brings the beat loop a
  // packet ahead of S, as the start above needs.
  assign early_s = s_valid & ~xfer_active & (s_fit | s_whole) & staging_ready & ~hold_sure;

  // Check the one-group prediction
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(s_fit && xfer_start && !(patch_ok && step_one)));
      assert (!(fetch_start && v_valid && fetch_buf == v_buf));
      assert (!(fetch_start && s_valid && !xfer_active && fetch_buf == s_buf_ctl));
    end
  end

  // Track each context's packet
  // ready marks a packet whose header is on its way and which has not started,
  // and early a packet that the beat loop started in the cycle before its
  // transfer. lead marks a packet started two cycles before its transfer for
  // one cycle, after which it counts as early. A packet's first merge comes
  // four advances after its start. A
  // handed-over context stays occupied through its previous packet's release.
  for (genvar c = 0; c < N; c++) begin : g_state
    logic go_here;
    logic start_here;

    assign go_here    = xfer_go && build_ctx == c[1:0];
    assign start_here = pkt_start && seg_start_ctx == c[1:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        occupied[c] <= 1'b0;
        handover[c] <= 1'b0;
        ready[c]    <= 1'b0;
        early[c]    <= 1'b0;
        lead[c]     <= 1'b0;
      end else begin
        if (released[c] && !handover[c])
          occupied[c] <= 1'b0;
        if (go_here)
          occupied[c] <= 1'b1;
        if (go_here && !ctx_free[c])
          handover[c] <= 1'b1;
        else if (released[c])
          handover[c] <= 1'b0;
        if (go_here) begin
          ready[c] <= ~start_here & ~early[c];
          early[c] <= 1'b0;
        end else if (start_here) begin
          ready[c] <= 1'b0;
          early[c] <= ~ready[c] & ~(early_lead & (build_ctx == c[1:0]));
        end else if (lead[c]) begin
          early[c] <= 1'b1;
        end
        lead[c] <= start_here & ~go_here & ~ready[c] & early_lead & (build_ctx == c[1:0]);
      end
    end

    // Keep a second copy of ready for the record select, so that ctx_ok drives a light load
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        ready_rec[c] <= 1'b0;
      else if (go_here)
        ready_rec[c] <= ~start_here & ~early[c];
      else if (start_here)
        ready_rec[c] <= 1'b0;
    end

    // Mark a packet started two cycles before its transfer until the transfer starts
    logic led;

    always_ff @(posedge clk) begin
      if (rst || go_here)
        led <= 1'b0;
      else if (lead[c])
        led <= 1'b1;
    end

    // Check that a packet starts only with or after its transfer, or just before it
    // A packet started early has its transfer go by the next advance, with at
    // most three whole chunks that send chunks 0 and 1 first, or with at most
    // three patch groups. The third group lands before the second merge, as a
    // third whole chunk does, and it never holds a word of chunks 0 and 1,
    // because chunk 0 always goes to group 0 and chunk 1 to group 0 or 1. A
    // packet started two cycles ahead has at most two groups.
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(start_here && !ready[c] && !go_here && !((early_ok || early_s) && build_ctx == c[1:0])
                  && !(early_one && ctx_after(build_ctx) == c[1:0])));
        assert (!(early[c] && read_adv && !go_here));
        assert (!(early[c] && go_here && !(patch_ok && !s_group_used[2]) && !(patch_ok && !led && !s_group_used[3])
                  && !(!patch_ok && steps_fit(chunk_need, s_chunk_patched[3])) && !(mix_ok && !(&mix_steps))));
      end
    end
  end

  // Pick the chunk and the patched words for the bus
  // The bus buffer is the fill buffer in every case, because a transfer
  // runs only with a packet in S. The patched words replace the chunk's words
  // after the bus register, so that the register takes both in parallel.
  logic [N-1:0][959:0] image;
  logic [255:0] source;
  logic [255:0] patch;
  logic [15:0]  hit;

  // Select the staging copy first, from its flop, and the chunk last
  (* keep *) logic [3:0][255:0] copy_words;

  for (genvar k = 0; k < 4; k++) begin : g_copy
    assign copy_words[k] = bus_buf ? staging[1][k] : staging[0][k];
  end

  assign source = copy_words[bus_chunk];

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      logic [15:0] value;
      value = '0;
      hit[q] = 1'b0;
      for (int f = 0; f < FIELDS; f++) begin
        logic take;
        take = xfer_want && s_field_on[f] && chunk_sel[s_field_chunk[f]] && (s_field_word[f] == 4'(q));
        value = value | (field_value[f] & {16{take}});
        hit[q] = hit[q] | take;
      end
      patch[16*q +: 8]   = value[15:8];
      patch[16*q+8 +: 8] = value[7:0];
    end
  end

  // Register the bus word and its writes before they cross the strip
  // The bus holds while a write waits for its context's release. A write
  // that also goes to a free context is then simply repeated.
  logic         bus_valid;
  logic         bus_load;
  logic         bus_clk;
  logic [255:0] bus_source;
  logic [255:0] bus_patch_word;
  logic [15:0]  bus_hit;
  logic [255:0] bus_word;
  logic [N-1:0][3:0] bus_write;
  logic [N-1:0] bus_patch;
  logic [3:0][15:0] bus_mask;
  logic         bus_first;
  logic [1:0]   bus_ctx;
  logic [15:0]  bus_tcp_pre;
  logic [7:0]   bus_flags_byte;
  logic [5:0]   bus_flags_word;
  logic [N-1:0] bus_targets;
  logic         bus_lower;

  assign bus_load = xfer_on | fill_go;

  assign bus_hold  = bus_valid & (|(bus_targets & ctx_block & ~({N{bus_lower}} & low_free)));
  assign hold_sure = bus_valid & (|(bus_targets & (handover | (bus_soon & occupied)) & ~last_in_merge));
  assign hold_lift = bus_valid & (|(bus_targets & (handover | bus_soon) & last_in_merge));

  // Take a new packet into V when S is empty or its transfer sends its last step
  // The last step of a longer transfer is known from flops, and a transfer of
  // one patch group from s_fit. Either may wait on the bus hold, which this
  // cycle's advance can lift, so V refills in every cycle of one-group packets
  // and behind a last step whose write is let go. The advance enters last, to
  // keep it near V's load.
  assign s_leaves = xfer_start & s_fit & ~hold_sure;
  assign v_free   = ~v_valid | (v_sums_now & (~s_valid | (((xfer_active & xfer_one & ~hold_sure) | s_leaves)
                                                         & (~hold_lift | beat_adv))));

  always_ff @(posedge clk) begin
    if (rst)
      bus_valid <= 1'b0;
    else if (!bus_hold)
      bus_valid <= bus_load;
  end

  always_ff @(posedge clk) begin
    if (!bus_hold) begin
      for (int c = 0; c < N; c++) begin
        bus_write[c] <= write_now[c];
        bus_patch[c] <= xfer_on & patch_now & (own_ctx == 2'(c));
      end
      for (int k = 0; k < 4; k++)
        bus_mask[k] <= chunk_sel[k] ? s_word_mask[k] : 16'd0;
      bus_first <= xfer_go;
      bus_lower <= xfer_on & ~patch_now & low_now & ~bus_chunk[1];
    end
  end

  // Register the contexts that each bus write goes to, for the hold and the beat loop's offer
  always_ff @(posedge clk) begin
    if (!bus_hold) begin
      for (int c = 0; c < N; c++)
        bus_targets[c] <= (|write_now[c]) | (xfer_on & patch_now & (own_ctx == 2'(c)))
                          | (xfer_go & (build_ctx == 2'(c)));
    end
  end

  // Mark the shared writes into another context before its release
  always_ff @(posedge clk) begin
    if (rst)
      bus_soon <= '0;
    else if (!bus_hold) begin
      for (int c = 0; c < N; c++)
        bus_soon[c] <= (|write_now[c]) & ~ctx_free[c] & ~(xfer_on & (own_ctx == 2'(c)));
    end
  end

  always_ff @(posedge clk) begin
    if (xfer_go) begin
      bus_ctx        <= build_ctx;
      bus_tcp_pre    <= s_tcp_pre;
      bus_flags_byte <= s_tcp_flags[7:0];
      bus_flags_word <= s_fields.tcp + 6'd6;
    end
  end

  tso_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_source     <= source;
    bus_patch_word <= patch;
    bus_hit        <= hit;
  end

  for (genvar q = 0; q < 16; q++) begin : g_bus_word
    assign bus_word[16*q +: 16] = bus_hit[q] ? bus_patch_word[16*q +: 16] : bus_source[16*q +: 16];
  end

  // Load the chunk into its context, gated per 16-bit word
  // Chunk k holds bytes 32k to 32k+31, that is lane groups 2k and 2k+1 of
  // half k/2. A whole chunk writes all its words, a patch group only its
  // patched words.
  for (genvar c = 0; c < N; c++) begin : g_ctx
    for (genvar k = 0; k < 4; k++) begin : g_chunk
      // Bytes 120 to 127 of the slot hold the fields, not header
      localparam int WORDS = (k == 3) ? 12 : 16;

      // Chunks 0 and 1 wait only until the lower half opens
      logic chunk_block;

      assign chunk_block = (k < 2) ? low_block[c] : ctx_block[c];

      for (genvar w = 0; w < WORDS; w++) begin : g_word
        logic        word_clk;
        logic [15:0] part;

        tso_clock_gate u_ctx_gate (
          .clk         (clk),
          .enable      ((bus_write[c][k] || (bus_patch[c] && bus_mask[k][w])) && !chunk_block),
          .test_enable (scan_en),
          .gclk        (word_clk)
        );

        always_ff @(posedge word_clk)
          part <= bus_word[16*w +: 16];

        assign image[c][256*k + 16*w +: 16] = part;
      end
    end
  end

  // Records for the beat loop, kept with each context
  // The record goes in with the transfer's start, because the beat loop reads
  // it only when it starts the packet. The words that the merge reads wait for
  // the first bus write, after the previous packet's release.
  logic [N-1:0][REC_BITS-1:0] stored_rec;
  logic [N-1:0][15:0] tcp_pre;
  logic [N-1:0][7:0] flags_byte;
  logic [N-1:0][63:0] flags_lane;

  // Offer the record of the oldest packet that has neither started nor crossed
  // That is S's packet until its transfer starts or the beat loop starts it
  // early, and then the packet in V.
  // Form the record for either outcome of the beat loop's start
  // The start comes back late from the cutter, so it only picks between two
  // records that are ready by then.
  logic                       s_stays;
  logic                       s_start_here;
  logic [N-1:0]               v_start_here;
  logic                       s_open_idle;
  logic                       s_open_start;
  logic                       v_lead;
  logic [ITEM_BITS-1:0]       rec_open;
  logic [ITEM_BITS-1:0]       rec_closed;
  (* keep *) logic [ITEM_BITS-1:0] s_rec_idle;
  (* keep *) logic [ITEM_BITS-1:0] s_rec_start;

  for (genvar c = 0; c < N; c++) begin : g_started
    assign v_start_here[c] = (seg_start_ctx == c[1:0]) & ~ready[c]
                             & ((early_ok & (build_ctx == c[1:0])) | (early_one & (ctx_after(build_ctx) == c[1:0])));
  end

  assign s_start_here = early_s & (seg_start_ctx == build_ctx) & ~(|(ready & (N'(1) << build_ctx)));
  assign s_stays      = s_valid & ~build & ~xfer_go & ~xfer_active & ~(|(early & (N'(1) << build_ctx)));
  assign s_open_idle  = (v_move & ~v_lead) | s_stays;
  assign s_open_start = v_move ? (~v_lead & ~(|v_start_here)) : (s_stays & ~s_start_here);
  assign rec_open     = v_move ? v_rec : s_rec;
  assign rec_closed   = v_load ? pkt_rec : v_rec;
  assign s_rec_idle   = s_open_idle ? rec_open : rec_closed;
  assign s_rec_start  = s_open_start ? rec_open : rec_closed;

  always_ff @(posedge clk)
    s_rec <= pkt_start ? s_rec_start : s_rec_idle;

  // Mark a packet in V that started two cycles ahead, so that its move to S passes the offer on
  always_ff @(posedge clk) begin
    if (rst)
      v_lead <= 1'b0;
    else if (v_move)
      v_lead <= 1'b0;
    else if (pkt_start && early_lead && seg_start_ctx == build_ctx && !(|(ready & (N'(1) << build_ctx))))
      v_lead <= 1'b1;
  end

  logic [N-1:0] pre_late;

  for (genvar c = 0; c < N; c++) begin : g_rec
    always_ff @(posedge clk) begin
      if (xfer_go && build_ctx == c[1:0]) begin
        stored_rec[c]   <= s_rec[REC_BITS-1:0];
        stored_first[c] <= s_rec[REC_BITS];
      end
    end

    // Write the pre-sum and flags at the release when the first write went into the lower half before it
    always_ff @(posedge clk) begin
      if (rst)
        pre_late[c] <= 1'b0;
      else if (released[c])
        pre_late[c] <= 1'b0;
      else if (bus_valid && bus_first && bus_ctx == c[1:0] && ctx_wait[c] && !bus_hold)
        pre_late[c] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if ((bus_valid && bus_first && bus_ctx == c[1:0] && !ctx_wait[c]) || (pre_late[c] && released[c])) begin
        tcp_pre[c]    <= bus_tcp_pre;
        flags_byte[c] <= bus_flags_byte;
        flags_lane[c] <= 64'd1 << bus_flags_word;
      end
    end

    // Offer a transfer that starts now unless a bus write surely waits for a hand-over
    // A write whose context's previous packet is in the merge stage is let go
    // by the release that comes with the advance. The beat loop can also plan
    // into an empty plan register while the output holds, so a packet whose
    // transfer has not gone is offered only on an advance of the ready, and
    // its start then comes with the release that the early starts count on.
    assign ctx_ok[c]  = (ready[c] & ~(s_hold & xfer_active & (xfer_ctx == c[1:0])))
                        | (beat_adv & ((((((xfer_start & ~hold_sure) | early_s) & ~s_hold) | early_ok)
                                        & (build_ctx == c[1:0]))
                                       | (early_one & (ctx_after(build_ctx) == c[1:0]))));
    assign ctx_rec[c*REC_BITS +: REC_BITS] = ready_rec[c] ? stored_rec[c] : s_rec[REC_BITS-1:0];
    assign offered_first[c] = ready_rec[c] ? stored_first[c] : s_rec[REC_BITS];
  end

  // TCP checksum from the header pre-sum and the payload sum
  // The payload sum arrives only when the beat loop starts the segment, four
  // advances before the first merge.
  logic [N-1:0][15:0] payload;
  logic [N-1:0][15:0] tcp_csum;

  // Hold each context's sum until the context's previous packet has been released
  // A packet started in a context that its previous packet still holds, by a
  // hand-over or by an early start, shares it until then, and that packet's
  // checksum still reads the old sum.
  for (genvar c = 0; c < N; c++) begin : g_payload
    logic        payload_wait;
    logic        payload_commit;
    logic        payload_busy;
    logic [31:0] payload_raw;
    logic        payload_odd;
    logic [16:0] payload_fold;
    logic [15:0] payload_sum;

    assign payload_busy   = (handover[c] | ((early[c] | lead[c]) & occupied[c])) & ~released[c];
    assign payload_commit = payload_wait & ~payload_busy;

    always_ff @(posedge clk) begin
      if (rst)
        payload_wait <= 1'b0;
      else if (seg_start && seg_start_ctx == c[1:0])
        payload_wait <= 1'b1;
      else if (payload_commit)
        payload_wait <= 1'b0;
    end

    // Take the sum whenever no held sum waits, so that the load does not wait for the start
    always_ff @(posedge clk) begin
      if ((!payload_wait || payload_commit) && seg_start_ctx == c[1:0]) begin
        payload_raw <= seg_sum;
        payload_odd <= seg_odd;
      end
    end

    // Fold the raw sum, and swap its bytes for a segment that starts at an odd offset
    assign payload_fold = {1'b0, payload_raw[15:0]} + {1'b0, payload_raw[31:16]};
    assign payload_sum  = payload_fold[15:0] + {15'd0, payload_fold[16]};

    always_ff @(posedge clk) begin
      if (payload_commit)
        payload[c] <= payload_odd ? {payload_sum[7:0], payload_sum[15:8]} : payload_sum;
    end

    // Keep each context's checksum ready in a flop
    // Both sums settle at least two cycles before the checksum's merge.
    always_ff @(posedge clk)
      tcp_csum[c] <= ~fold16({8'd0, tcp_pre[c]} + {8'd0, payload[c]});

    // Check that a held sum always lands before the context's next segment starts
    always_ff @(posedge clk) begin
      if (!rst)
        assert (!(seg_start && seg_start_ctx == c[1:0] && payload_wait && !payload_commit));
    end
  end

  // Header bytes of one beat for the merge
  // The TCP flags byte changes between a job's first, middle and last segments.
  // In a tunnel header it lies in the last chunk, which would otherwise cross
  // the bus for every packet, so it is placed here as the beat leaves. Its
  // position is kept decoded, one bit a 16-bit word since the flags byte is
  // always the second byte of its word, so that each lane selects it by
  // context and half as it selects the image.
  logic [959:0] merge_image;
  logic [511:0] merge_half;
  logic [7:0]   merge_flags;
  logic [63:0]  merge_flags_image;
  logic [31:0]  merge_flags_lane;

  assign merge_image       = image[merge_ctx];
  assign merge_half        = merge_hoff ? {64'd0, merge_image[959:512]} : merge_image[511:0];
  assign merge_flags       = flags_byte[merge_ctx];
  assign merge_flags_image = flags_lane[merge_ctx];
  assign merge_flags_lane  = merge_hoff ? merge_flags_image[63:32] : merge_flags_image[31:0];
  assign merge_csum        = tcp_csum[merge_ctx];

  for (genvar i = 0; i < 32; i++) begin : g_flags
    assign merge_hdr[16*i +: 8]   = merge_half[16*i +: 8];
    assign merge_hdr[16*i+8 +: 8] = merge_flags_lane[i] ? merge_flags : merge_half[16*i+8 +: 8];
  end

  // Mark each job whose last packet has read the last word of its header from the staging copy
  // Software may rewrite the job's template slot from then on, because its
  // packets take their header from the contexts and the bus register alone.
  always_ff @(posedge clk) begin
    if (rst)
      job_out <= 1'b0;
    else
      job_out <= build & s_job_last;
  end

  assign busy = cur_valid | (next_state != NEXT_EMPTY) | fetch_active | v_valid | s_valid | (|occupied);

endmodule
