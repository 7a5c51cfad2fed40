// Malawi-TSO top
module malawi_tso #(
  parameter int HDR_CONTEXTS = 2
) (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         dma_desc_valid,
  output logic         dma_desc_ready,
  input  logic [127:0] dma_desc_data,

  output logic         dma_rd_valid,
  input  logic         dma_rd_ready,
  output logic [63:0]  dma_rd_addr,
  output logic [12:0]  dma_rd_len,

  input  logic         dma_cpl_valid,
  output logic         dma_cpl_ready,
  input  logic [511:0] dma_cpl_data,
  input  logic         dma_cpl_last,
  input  logic         dma_cpl_error,

  output logic         dma_done_valid,
  output logic         dma_done_error,

  output logic         mac_tvalid,
  input  logic         mac_tready,
  output logic [511:0] mac_tdata,
  output logic [63:0]  mac_tkeep,
  output logic         mac_tlast,
  output logic         mac_tuser,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  localparam int REC_BITS = 31;

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // Reset tree
  // Every port ready and valid flop also sees core_rst_n itself, so that it
  // drops at the first edge that samples the reset.
  localparam int RST_DESC   = 0;
  localparam int RST_READ   = 1;
  localparam int RST_WRITER = 2;
  localparam int RST_CUTTER = 3;
  localparam int RST_HEADER = 4;
  localparam int RST_ALIGN  = 5;
  localparam int RST_OUT    = 6;
  localparam int RST_REGS   = 7;

  logic [7:0] rst;
  logic       port_hold;
  logic       core_hold;

  tso_reset_pipe #(
    .COPIES (8)
  ) u_reset_pipe (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (rst)
  );

  assign port_hold = ~core_rst_n;
  assign core_hold = rst[RST_REGS] | ~core_rst_n;

  // Register port
  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        rd_pre_valid;
  logic [31:0] rd_pre_data;
  logic        rd_pre_cut;
  logic        cut_cfg_write;
  logic [31:0] cut_cfg_wdata;
  logic        cfg_enable;
  logic [19:0] cfg_addr_hi;
  logic        stat_job;
  logic        stat_job_error;
  logic        stat_segment;
  logic        stat_packet;
  logic        stat_job_out;
  logic        st_busy;
  logic [2:0]  st_desc_count;
  logic [2:0]  st_segq_count;
  logic        win_req;
  logic        win_template;
  logic        win_write;
  logic [9:0]  win_index;
  logic [31:0] win_wdata;
  logic        win_ack;
  logic [31:0] win_rdata;

  tso_reg_cdc u_reg_cdc (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .core_clk  (core_clk),
    .core_hold (core_hold),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  tso_regs u_regs (
    .core_clk       (core_clk),
    .rst            (rst[RST_REGS]),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .rd_pre_valid   (rd_pre_valid),
    .rd_pre_data    (rd_pre_data),
    .rd_pre_cut     (rd_pre_cut),
    .cut_cfg_write  (cut_cfg_write),
    .cut_cfg_wdata  (cut_cfg_wdata),
    .cfg_enable     (cfg_enable),
    .cfg_addr_hi    (cfg_addr_hi),
    .stat_job       (stat_job),
    .stat_job_error (stat_job_error),
    .stat_segment   (stat_segment),
    .stat_packet    (stat_packet),
    .stat_job_out   (stat_job_out),
    .st_busy        (st_busy),
    .st_desc_count  (st_desc_count),
    .st_segq_count  (st_segq_count),
    .win_req        (win_req),
    .win_template   (win_template),
    .win_write      (win_write),
    .win_index      (win_index),
    .win_wdata      (win_wdata),
    .win_ack        (win_ack),
    .win_rdata      (win_rdata)
  );

  // Descriptor queue
  logic        rq_valid;
  logic [43:0] rq_addr;
  logic [15:0] rq_length;
  logic        rq_next;
  logic        in_valid;
  logic [15:0] in_length;
  logic [13:0] in_mss;
  logic        in_next_valid;
  logic [15:0] in_next_length;
  logic [13:0] in_next_mss;
  logic        in_next;
  logic        job_valid;
  logic [3:0]  job_template;
  logic [15:0] job_length;
  logic [31:0] job_seq;
  logic [15:0] job_ip_id;
  logic [13:0] job_mss;
  logic        job_next_valid;
  logic [3:0]  job_next_template;
  logic        arrive_valid;
  logic [3:0]  arrive_template;
  logic [3:0]  prep_last_template;
  logic        job_same;
  logic        job_next_same;
  logic        arrive_same;
  logic [15:0] job_next_length;
  logic [13:0] job_next_mss;
  logic [15:0] cut_length;
  logic [13:0] cut_mss;
  logic        job_next;

  tso_desc_queue u_desc_queue (
    .clk               (core_clk),
    .rst               (rst[RST_DESC]),
    .port_hold         (port_hold),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .dma_desc_valid    (dma_desc_valid),
    .dma_desc_data     (dma_desc_data),
    .dma_desc_ready    (dma_desc_ready),
    .rq_valid          (rq_valid),
    .rq_addr           (rq_addr),
    .rq_length         (rq_length),
    .rq_next           (rq_next),
    .in_valid          (in_valid),
    .in_length         (in_length),
    .in_mss            (in_mss),
    .in_next_valid     (in_next_valid),
    .in_next_length    (in_next_length),
    .in_next_mss       (in_next_mss),
    .in_next           (in_next),
    .job_valid         (job_valid),
    .job_template      (job_template),
    .job_length        (job_length),
    .job_seq           (job_seq),
    .job_ip_id         (job_ip_id),
    .job_mss           (job_mss),
    .job_next_valid    (job_next_valid),
    .job_next_template (job_next_template),
    .job_next_length   (job_next_length),
    .job_next_mss      (job_next_mss),
    .cut_length        (cut_length),
    .cut_mss           (cut_mss),
    .job_next          (job_next),
    .arrive_valid      (arrive_valid),
    .arrive_template   (arrive_template),
    .last_template     (prep_last_template),
    .job_same          (job_same),
    .job_next_same     (job_next_same),
    .arrive_same       (arrive_same),
    .count             (st_desc_count)
  );

  // Read requests
  logic read_busy;

  tso_read_req u_read_req (
    .clk          (core_clk),
    .rst          (rst[RST_READ]),
    .port_hold    (port_hold),
    .cfg_addr_hi  (cfg_addr_hi),
    .rq_valid     (rq_valid),
    .rq_addr      (rq_addr),
    .rq_length    (rq_length),
    .rq_next      (rq_next),
    .dma_rd_valid (dma_rd_valid),
    .dma_rd_addr  (dma_rd_addr),
    .dma_rd_len   (dma_rd_len),
    .dma_rd_ready (dma_rd_ready),
    .busy         (read_busy)
  );

  // Payload writer and buffer
  logic         plan_valid;
  logic [6:0]   plan_split;
  logic [6:0]   plan_end;
  logic [63:0]  plan_mask_a;
  logic [63:0]  plan_mask_b;
  logic         plan_done_a;
  logic         plan_done_b;
  logic         plan_job_last;
  logic         beat_take;
  logic         rd_ce;
  logic         rd_bank;
  logic [7:0]   rd_addr;
  logic [9:0]   rd_free;
  logic [1:0]   buf_ce;
  logic [1:0]   buf_we;
  logic [7:0]   buf_addr_b0;
  logic [7:0]   buf_addr_b1;
  logic [511:0] buf_wdata_b0;
  logic [511:0] buf_wdata_b1;
  logic [511:0] buf_rdata_b0;
  logic [511:0] buf_rdata_b1;
  logic         seg_pop;
  logic         seg_ready;
  logic [31:0]  seg_sum;
  logic         seg_odd;
  logic         seg_error;
  logic [15:0]  seg_start;
  logic         writer_busy;

  tso_payload_writer u_writer (
    .clk            (core_clk),
    .rst            (rst[RST_WRITER]),
    .port_hold      (port_hold),
    .scan_en        (scan_en),
    .dma_cpl_valid  (dma_cpl_valid),
    .dma_cpl_data   (dma_cpl_data),
    .dma_cpl_last   (dma_cpl_last),
    .dma_cpl_error  (dma_cpl_error),
    .dma_cpl_ready  (dma_cpl_ready),
    .dma_done_valid (dma_done_valid),
    .dma_done_error (dma_done_error),
    .plan_valid     (plan_valid),
    .plan_split     (plan_split),
    .plan_end       (plan_end),
    .plan_mask_a    (plan_mask_a),
    .plan_mask_b    (plan_mask_b),
    .plan_done_a    (plan_done_a),
    .plan_done_b    (plan_done_b),
    .plan_job_last  (plan_job_last),
    .beat_take      (beat_take),
    .rd_ce          (rd_ce),
    .rd_bank        (rd_bank),
    .rd_addr        (rd_addr),
    .rd_free        (rd_free),
    .buf_ce         (buf_ce),
    .buf_we         (buf_we),
    .buf_addr_b0    (buf_addr_b0),
    .buf_addr_b1    (buf_addr_b1),
    .buf_wdata_b0   (buf_wdata_b0),
    .buf_wdata_b1   (buf_wdata_b1),
    .seg_pop        (seg_pop),
    .seg_ready      (seg_ready),
    .seg_sum        (seg_sum),
    .seg_odd        (seg_odd),
    .seg_error      (seg_error),
    .seg_start      (seg_start),
    .segq_count     (st_segq_count),
    .busy           (writer_busy)
  );

  assign stat_job       = dma_done_valid;
  assign stat_job_error = dma_done_valid & dma_done_error;

  // Bank 0 holds the even words, bank 1 the odd; one SRAM per lane group
  tso_sram_payload u_buf_b0_g0 (.clk(core_clk), .ce(buf_ce[0]), .we(buf_we[0]), .addr(buf_addr_b0),
                                .wdata(buf_wdata_b0[127:0]), .rdata(buf_rdata_b0[127:0]));
  tso_sram_payload u_buf_b0_g1 (.clk(core_clk), .ce(buf_ce[0]), .we(buf_we[0]), .addr(buf_addr_b0),
                                .wdata(buf_wdata_b0[255:128]), .rdata(buf_rdata_b0[255:128]));
  tso_sram_payload u_buf_b0_g2 (.clk(core_clk), .ce(buf_ce[0]), .we(buf_we[0]), .addr(buf_addr_b0),
                                .wdata(buf_wdata_b0[383:256]), .rdata(buf_rdata_b0[383:256]));
  tso_sram_payload u_buf_b0_g3 (.clk(core_clk), .ce(buf_ce[0]), .we(buf_we[0]), .addr(buf_addr_b0),
                                .wdata(buf_wdata_b0[511:384]), .rdata(buf_rdata_b0[511:384]));
  tso_sram_payload u_buf_b1_g0 (.clk(core_clk), .ce(buf_ce[1]), .we(buf_we[1]), .addr(buf_addr_b1),
                                .wdata(buf_wdata_b1[127:0]), .rdata(buf_rdata_b1[127:0]));
  tso_sram_payload u_buf_b1_g1 (.clk(core_clk), .ce(buf_ce[1]), .we(buf_we[1]), .addr(buf_addr_b1),
                                .wdata(buf_wdata_b1[255:128]), .rdata(buf_rdata_b1[255:128]));
  tso_sram_payload u_buf_b1_g2 (.clk(core_clk), .ce(buf_ce[1]), .we(buf_we[1]), .addr(buf_addr_b1),
                                .wdata(buf_wdata_b1[383:256]), .rdata(buf_rdata_b1[383:256]));
  tso_sram_payload u_buf_b1_g3 (.clk(core_clk), .ce(buf_ce[1]), .we(buf_we[1]), .addr(buf_addr_b1),
                                .wdata(buf_wdata_b1[511:384]), .rdata(buf_rdata_b1[511:384]));

  // Cutter
  logic                             adv;
  logic                             adv_read;
  logic                             adv_cutter;
  logic                             adv_plan;
  logic                             adv_header;
  logic                             read_adv;
  logic                             rotate_adv;
  logic                             merge_adv;
  logic                             plan_job_valid;
  logic [15:0]                      plan_length;
  logic [13:0]                      plan_mss;
  logic [5:0]                       plan_hdr_len;
  logic [5:0]                       plan_outer_ip;
  logic [5:0]                       plan_outer_l4;
  logic [13:0]                      plan_mtu;
  logic [1:0]                       plan_kind;
  logic                             pkt_valid;
  logic                             pkt_ready;
  logic                             pkt_job_last;
  logic                             pkt_seg_first;
  logic                             pkt_seg_last;
  logic                             pkt_seg_job_first;
  logic                             pkt_seg_job_last;
  logic                             pkt_frag0;
  logic                             pkt_mf;
  logic [12:0]                      pkt_frag_off;
  logic [13:0]                      pkt_seg_len;
  logic [13:0]                      pkt_outer_payload;
  logic [6:0]                       pkt_hdr_bytes;
  logic [13:0]                      pkt_payload;
  logic [HDR_CONTEXTS-1:0]          ctx_ok;
  logic [HDR_CONTEXTS*REC_BITS-1:0] ctx_rec;
  logic                             pkt_start;
  logic [1:0]                       start_ctx;
  logic                             f_valid;
  logic                             f_read;
  logic [9:0]                       f_word;
  logic                             f_two;
  logic [5:0]                       f_lane;
  logic [5:0]                       f_rot;
  logic [6:0]                       f_hdr;
  logic [6:0]                       f_keep;
  logic                             f_hoff;
  logic [1:0]                       f_ctx;
  logic                             f_last;
  logic                             f_user;
  logic                             f_seg_end;
  logic                             f_hdr_end;
  logic                             f_csum;
  logic [5:0]                       f_csum_lane;
  logic                             cutter_busy;

  // Plan a beat whenever the plan register is empty, even while the aligner holds
  assign adv_plan = adv_cutter | ~f_valid;

  tso_cutter #(
    .HDR_CONTEXTS (HDR_CONTEXTS),
    .REC_BITS     (REC_BITS)
  ) u_cutter (
    .clk               (core_clk),
    .rst               (rst[RST_CUTTER]),
    .adv               (adv_plan),
    .rd_pre_valid      (rd_pre_valid),
    .rd_pre_data       (rd_pre_data),
    .rd_pre_cut        (rd_pre_cut),
    .cut_cfg_write     (cut_cfg_write),
    .cut_cfg_wdata     (cut_cfg_wdata),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .in_valid          (in_valid),
    .in_length         (in_length),
    .in_mss            (in_mss),
    .in_next_valid     (in_next_valid),
    .in_next_length    (in_next_length),
    .in_next_mss       (in_next_mss),
    .in_next           (in_next),
    .plan_valid        (plan_valid),
    .plan_split        (plan_split),
    .plan_end          (plan_end),
    .plan_mask_a       (plan_mask_a),
    .plan_mask_b       (plan_mask_b),
    .plan_done_a       (plan_done_a),
    .plan_done_b       (plan_done_b),
    .plan_job_last     (plan_job_last),
    .beat_take         (beat_take),
    .job_valid         (plan_job_valid),
    .job_length        (cut_length),
    .job_mss           (cut_mss),
    .job_hdr_len       (plan_hdr_len),
    .job_outer_ip      (plan_outer_ip),
    .job_outer_l4      (plan_outer_l4),
    .job_mtu           (plan_mtu),
    .job_kind          (plan_kind),
    .job_next_valid    (job_next_valid),
    .job_next_length   (job_next_length),
    .job_next_mss      (job_next_mss),
    .pkt_valid         (pkt_valid),
    .pkt_ready         (pkt_ready),
    .pkt_job_last      (pkt_job_last),
    .pkt_seg_first     (pkt_seg_first),
    .pkt_seg_last      (pkt_seg_last),
    .pkt_seg_job_first (pkt_seg_job_first),
    .pkt_seg_job_last  (pkt_seg_job_last),
    .pkt_frag0         (pkt_frag0),
    .pkt_mf            (pkt_mf),
    .pkt_frag_off      (pkt_frag_off),
    .pkt_seg_len       (pkt_seg_len),
    .pkt_outer_payload (pkt_outer_payload),
    .pkt_hdr_bytes     (pkt_hdr_bytes),
    .pkt_payload       (pkt_payload),
    .ctx_ok            (ctx_ok),
    .ctx_rec           (ctx_rec),
    .seg_ready         (seg_ready),
    .seg_start         (seg_start),
    .seg_error         (seg_error),
    .seg_pop           (seg_pop),
    .pkt_start         (pkt_start),
    .start_ctx         (start_ctx),
    .f_valid           (f_valid),
    .f_read            (f_read),
    .f_word            (f_word),
    .f_two             (f_two),
    .f_lane            (f_lane),
    .f_rot             (f_rot),
    .f_hdr             (f_hdr),
    .f_keep            (f_keep),
    .f_hoff            (f_hoff),
    .f_ctx             (f_ctx),
    .f_last            (f_last),
    .f_user            (f_user),
    .f_seg_end         (f_seg_end),
    .f_hdr_end         (f_hdr_end),
    .f_csum            (f_csum),
    .f_csum_lane       (f_csum_lane),
    .busy              (cutter_busy)
  );

  // Header builder with its two SRAMs
  logic         release_valid;
  logic [1:0]   release_ctx;
  logic         release_next;
  logic [1:0]   release_next_ctx;
  logic [1:0]   merge_ctx;
  logic         merge_hoff;
  logic [511:0] merge_hdr;
  logic [15:0]  merge_csum;
  logic         tmpl_ce;
  logic         tmpl_we;
  logic [5:0]   tmpl_addr;
  logic [255:0] tmpl_wdata;
  logic [255:0] tmpl_rdata;
  logic         ident_ce;
  logic         ident_we;
  logic [7:0]   ident_addr;
  logic [63:0]  ident_wdata;
  logic [63:0]  ident_rdata;
  logic         header_busy;

  tso_header_builder #(
    .HDR_CONTEXTS (HDR_CONTEXTS),
    .REC_BITS     (REC_BITS)
  ) u_header (
    .clk               (core_clk),
    .rst               (rst[RST_HEADER]),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_template      (job_template),
    .job_length        (job_length),
    .job_seq           (job_seq),
    .job_ip_id         (job_ip_id),
    .job_mss           (job_mss),
    .job_next_valid    (job_next_valid),
    .job_next_template (job_next_template),
    .job_next          (job_next),
    .arrive_valid      (arrive_valid),
    .arrive_template   (arrive_template),
    .prep_last_template (prep_last_template),
    .job_same          (job_same),
    .job_next_same     (job_next_same),
    .arrive_same       (arrive_same),
    .plan_valid        (plan_job_valid),
    .plan_length       (plan_length),
    .plan_mss          (plan_mss),
    .plan_hdr_len      (plan_hdr_len),
    .plan_outer_ip     (plan_outer_ip),
    .plan_outer_l4     (plan_outer_l4),
    .plan_mtu          (plan_mtu),
    .plan_kind         (plan_kind),
    .pkt_valid         (pkt_valid),
    .pkt_ready         (pkt_ready),
    .pkt_job_last      (pkt_job_last),
    .pkt_seg_first     (pkt_seg_first),
    .pkt_seg_last      (pkt_seg_last),
    .pkt_seg_job_first (pkt_seg_job_first),
    .pkt_seg_job_last  (pkt_seg_job_last),
    .pkt_frag0         (pkt_frag0),
    .pkt_mf            (pkt_mf),
    .pkt_frag_off      (pkt_frag_off),
    .pkt_seg_len       (pkt_seg_len),
    .pkt_outer_payload (pkt_outer_payload),
    .pkt_hdr_bytes     (pkt_hdr_bytes),
    .pkt_payload       (pkt_payload),
    .ctx_ok            (ctx_ok),
    .ctx_rec           (ctx_rec),
    .pkt_start         (pkt_start),
    .seg_start         (seg_pop),
    .seg_start_ctx     (start_ctx),
    .seg_sum           (seg_sum),
    .seg_odd           (seg_odd),
    .beat_adv          (adv_header),
    .read_adv          (read_adv),
    .rotate_adv        (rotate_adv),
    .merge_adv         (merge_adv),
    .beat_valid        (f_valid),
    .beat_hdr_end      (f_hdr_end),
    .beat_ctx          (f_ctx),
    .merge_ctx         (merge_ctx),
    .merge_hoff        (merge_hoff),
    .merge_hdr         (merge_hdr),
    .merge_csum        (merge_csum),
    .tmpl_ce           (tmpl_ce),
    .tmpl_we           (tmpl_we),
    .tmpl_addr         (tmpl_addr),
    .tmpl_wdata        (tmpl_wdata),
    .tmpl_rdata        (tmpl_rdata),
    .ident_ce          (ident_ce),
    .ident_we          (ident_we),
    .ident_addr        (ident_addr),
    .ident_wdata       (ident_wdata),
    .ident_rdata       (ident_rdata),
    .win_req           (win_req),
    .win_template      (win_template),
    .win_write         (win_write),
    .win_index         (win_index),
    .win_wdata         (win_wdata),
    .win_ack           (win_ack),
    .win_rdata         (win_rdata),
    .job_out           (stat_job_out),
    .busy              (header_busy)
  );

  tso_sram_template u_tmpl_ram (
    .clk   (core_clk),
    .ce    (tmpl_ce),
    .we    (tmpl_we),
    .addr  (tmpl_addr),
    .wdata (tmpl_wdata),
    .rdata (tmpl_rdata)
  );

  tso_sram_ident u_ident_ram (
    .clk   (core_clk),
    .ce    (ident_ce),
    .we    (ident_we),
    .addr  (ident_addr),
    .wdata (ident_wdata),
    .rdata (ident_rdata)
  );

  // Aligner and output
  logic         out_valid;
  logic [511:0] out_data;
  logic [63:0]  out_keep;
  logic [511:0] out_hdr;
  logic [63:0]  out_take_hdr;
  logic [511:0] out_rest;
  logic         out_last;
  logic         out_user;
  logic         out_seg_end;
  logic         out_busy;
  logic         read_valid;
  logic         rotate_valid;

  tso_aligner u_aligner (
    .clk           (core_clk),
    .rst           (rst[RST_ALIGN]),
    .scan_en       (scan_en),
    .adv           (adv),
    .adv_read      (adv_read),
    .read_adv      (read_adv),
    .rotate_adv    (rotate_adv),
    .merge_adv     (merge_adv),
    .f_valid       (f_valid),
    .f_read        (f_read),
    .f_word        (f_word),
    .f_two         (f_two),
    .f_lane        (f_lane),
    .f_rot         (f_rot),
    .f_hdr         (f_hdr),
    .f_keep        (f_keep),
    .f_hoff        (f_hoff),
    .f_ctx         (f_ctx),
    .f_last        (f_last),
    .f_user        (f_user),
    .f_seg_end     (f_seg_end),
    .f_hdr_end     (f_hdr_end),
    .f_csum        (f_csum),
    .f_csum_lane   (f_csum_lane),
    .rd_ce         (rd_ce),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_free       (rd_free),
    .rd_data_b0    (buf_rdata_b0),
    .rd_data_b1    (buf_rdata_b1),
    .merge_ctx     (merge_ctx),
    .merge_hoff    (merge_hoff),
    .merge_hdr     (merge_hdr),
    .merge_csum    (merge_csum),
    .read_valid    (read_valid),
    .rotate_valid  (rotate_valid),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_keep      (out_keep),
    .out_hdr       (out_hdr),
    .out_take_hdr  (out_take_hdr),
    .out_rest      (out_rest),
    .out_last      (out_last),
    .out_user      (out_user),
    .out_seg_end   (out_seg_end),
    .release_valid    (release_valid),
    .release_ctx      (release_ctx),
    .release_next     (release_next),
    .release_next_ctx (release_next_ctx)
  );

  tso_axis_out u_axis_out (
    .clk             (core_clk),
    .rst             (rst[RST_OUT]),
    .port_hold       (port_hold),
    .scan_en         (scan_en),
    .in_valid        (out_valid),
    .in_data         (out_data),
    .in_keep         (out_keep),
    .in_hdr          (out_hdr),
    .in_take_hdr     (out_take_hdr),
    .in_rest         (out_rest),
    .in_last         (out_last),
    .in_user         (out_user),
    .in_seg_end      (out_seg_end),
    .plan_valid      (f_valid),
    .read_valid      (read_valid),
    .rotate_valid    (rotate_valid),
    .in_ready        (adv),
    .in_ready_read   (adv_read),
    .in_ready_cutter (adv_cutter),
    .in_ready_header (adv_header),
    .read_adv        (read_adv),
    .rotate_adv      (rotate_adv),
    .merge_adv       (merge_adv),
    .mac_tvalid      (mac_tvalid),
    .mac_tdata       (mac_tdata),
    .mac_tkeep       (mac_tkeep),
    .mac_tlast       (mac_tlast),
    .mac_tuser       (mac_tuser),
    .mac_tready      (mac_tready),
    .stat_packet     (stat_packet),
    .stat_segment    (stat_segment),
    .busy            (out_busy)
  );

  // Status
  assign st_busy = (st_desc_count != 3'd0) | read_busy | writer_busy | cutter_busy | header_busy | out_busy;

endmodule
