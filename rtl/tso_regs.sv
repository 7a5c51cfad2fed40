// Control and status registers
module tso_regs (
  input  logic        core_clk,
  input  logic        rst,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,

  output logic        rd_pre_valid,
  output logic [31:0] rd_pre_data,
  output logic        rd_pre_cut,
  output logic        cut_cfg_write,
  output logic [31:0] cut_cfg_wdata,

  output logic        cfg_enable,
  output logic [19:0] cfg_addr_hi,

  input  logic        stat_job,
  input  logic        stat_job_error,
  input  logic        stat_segment,
  input  logic        stat_packet,
  input  logic        stat_job_out,
  input  logic        st_busy,
  input  logic [2:0]  st_desc_count,
  input  logic [2:0]  st_segq_count,

  output logic        win_req,
  output logic        win_template,
  output logic        win_write,
  output logic [9:0]  win_index,
  output logic [31:0] win_wdata,
  input  logic        win_ack,
  input  logic [31:0] win_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5453_4F01;

  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CTRL      = 16'h0004;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_CUT_CFG   = 16'h000C;
  localparam logic [15:0] ADDR_ADDR_HI   = 16'h0010;
  localparam logic [15:0] ADDR_JOB_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_SEG_COUNT = 16'h0024;
  localparam logic [15:0] ADDR_PKT_COUNT = 16'h0028;
  localparam logic [15:0] ADDR_ERR_COUNT = 16'h002C;
  localparam logic [15:0] ADDR_OUT_JOB_COUNT = 16'h0030;

  logic        sel_ctrl;
  logic        sel_cut_cfg;
  logic        sel_addr_hi;
  logic        sel_job_count;
  logic        sel_seg_count;
  logic        sel_pkt_count;
  logic        sel_err_count;
  logic        sel_template;
  logic        sel_ident;
  logic        sel_window;
  logic        write_access;

  logic        ctrl_enable;
  logic [19:0] addr_hi;
  logic [31:0] job_count;
  logic [31:0] seg_count;
  logic [31:0] pkt_count;
  logic [31:0] err_count;

  logic        job_pulse;
  logic        err_pulse;
  logic        seg_pulse;
  logic        pkt_pulse;

  logic        out_pulse;
  logic [31:0] out_job_count;

  logic [31:0] read_word;

  // Decode the address
  assign sel_ctrl      = acc_addr == ADDR_CTRL;
  assign sel_cut_cfg   = acc_addr == ADDR_CUT_CFG;
  assign sel_addr_hi   = acc_addr == ADDR_ADDR_HI;
  assign sel_job_count = acc_addr == ADDR_JOB_COUNT;
  assign sel_seg_count = acc_addr == ADDR_SEG_COUNT;
  assign sel_pkt_count = acc_addr == ADDR_PKT_COUNT;
  assign sel_err_count = acc_addr == ADDR_ERR_COUNT;
  assign sel_template  = acc_addr[15:11] == 5'b00010 && acc_addr[1:0] == 2'b00;
  assign sel_ident     = acc_addr[15:12] == 4'b0010 && acc_addr[1:0] == 2'b00;
  assign sel_window    = sel_template | sel_ident;

  assign write_access = acc_valid & acc_write;

  // Register the statistics pulses
  always_ff @(posedge core_clk) begin
    if (rst) begin
      job_pulse <= 1'b0;
      err_pulse <= 1'b0;
      seg_pulse <= 1'b0;
      pkt_pulse <= 1'b0;
    end else begin
      job_pulse <= stat_job;
      err_pulse <= stat_job_error;
      seg_pulse <= stat_segment;
      pkt_pulse <= stat_packet;
    end
  end

  // Update control registers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      addr_hi     <= '0;
    end else begin
      if (write_access && sel_ctrl)
        ctrl_enable <= acc_wdata[0];
      if (write_access && sel_addr_hi)
        addr_hi <= acc_wdata[19:0];
    end
  end

  assign cfg_enable  = ctrl_enable;
  assign cfg_addr_hi = addr_hi;

  // Count, with a register write taking precedence over an increment
  always_ff @(posedge core_clk) begin
    if (rst)
      job_count <= '0;
    else if (write_access && sel_job_count)
      job_count <= acc_wdata;
    else if (job_pulse)
      job_count <= job_count + 32'd1;
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      seg_count <= '0;
    else if (write_access && sel_seg_count)
      seg_count <= acc_wdata;
    else if (seg_pulse)
      seg_count <= seg_count + 32'd1;
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      pkt_count <= '0;
    else if (write_access && sel_pkt_count)
      pkt_count <= acc_wdata;
    else if (pkt_pulse)
      pkt_count <= pkt_count + 32'd1;
  end

  always_ff @(posedge core_clk) begin
    if (rst)
      err_count <= '0;
    else if (write_access && sel_err_count)
      err_count <= acc_wdata;
    else if (err_pulse)
      err_count <= err_count + 32'd1;
  end

  // Count jobs past their template, read-only
  // A write could lose an increment, and software waiting for the count
  // would then wait for ever.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_pulse     <= 1'b0;
      out_job_count <= '0;
    end else begin
      out_pulse <= stat_job_out;
      if (out_pulse)
        out_job_count <= out_job_count + 32'd1;
    end
  end

  // Select read data
  always_comb begin
    case (acc_addr)
      ADDR_ID:        read_word = BLOCK_ID;
      ADDR_CTRL:      read_word = {31'd0, ctrl_enable};
      ADDR_STATUS:    read_word = {21'd0, st_segq_count, 1'b0, st_desc_count, 3'd0, st_busy};
      ADDR_ADDR_HI:   read_word = {12'd0, addr_hi};
      ADDR_JOB_COUNT: read_word = job_count;
      ADDR_SEG_COUNT: read_word = seg_count;
      ADDR_PKT_COUNT: read_word = pkt_count;
      ADDR_ERR_COUNT: read_word = err_count;
      ADDR_OUT_JOB_COUNT: read_word = out_job_count;
      default:        read_word = '0;
    endcase
  end

  // Forward template and counter windows
  assign win_template = acc_addr[12];
  assign win_write    = acc_write;
  assign win_index    = acc_addr[11:2];
  assign win_wdata    = acc_wdata;

  always_ff @(posedge core_clk) begin
    if (rst)
      win_req <= 1'b0;
    else if (acc_valid && sel_window)
      win_req <= 1'b1;
    else if (win_ack)
      win_req <= 1'b0;
  end

  // Finish the access
  // Register accesses finish in the cycle after acc_valid, window accesses
  // in the cycle after win_ack.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      rd_pre_valid  <= 1'b0;
      rd_pre_cut    <= 1'b0;
      cut_cfg_write <= 1'b0;
    end else begin
      rd_pre_valid  <= (acc_valid & ~sel_window) | (win_req & win_ack);
      rd_pre_cut    <= acc_valid & sel_cut_cfg;
      cut_cfg_write <= write_access & sel_cut_cfg;
    end
  end

  always_ff @(posedge core_clk) begin
    if (acc_valid)
      rd_pre_data <= acc_write ? 32'd0 : read_word;
    else if (win_req && win_ack)
      rd_pre_data <= acc_write ? 32'd0 : win_rdata;
  end

  assign cut_cfg_wdata = acc_wdata;

endmodule
