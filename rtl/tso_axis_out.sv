// MAC stream output
module tso_axis_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,
  input  logic [511:0] in_hdr,
  input  logic [63:0]  in_take_hdr,
  input  logic [511:0] in_rest,
  input  logic         in_last,
  input  logic         in_user,
  input  logic         in_seg_end,
  input  logic         plan_valid,
  input  logic         read_valid,
  input  logic         rotate_valid,
  output logic         in_ready,
  output logic         in_ready_read,
  output logic         in_ready_cutter,
  output logic         in_ready_header,
  output logic         read_adv,
  output logic         rotate_adv,
  output logic         merge_adv,

  output logic         mac_tvalid,
  output logic [511:0] mac_tdata,
  output logic [63:0]  mac_tkeep,
  output logic         mac_tlast,
  output logic         mac_tuser,
  input  logic         mac_tready,

  output logic         stat_packet,
  output logic         stat_segment,
  output logic         busy
);

  logic skid_valid;
  logic skid_last;
  logic skid_user;
  logic skid_seg_end;
  logic out_seg_end;
  logic push;
  logic load_out;
  logic skid_next;
  logic valid_next;

  // Output register and skid entry, loaded on mac_tready
  assign push     = in_valid & ~skid_valid;
  assign load_out = ~mac_tvalid | mac_tready;

  assign valid_next = ~port_hold & (load_out ? (skid_valid | push) : 1'b1);
  assign skid_next  = ~port_hold & ~load_out & (skid_valid | push);

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      mac_tvalid <= valid_next;
      skid_valid <= skid_next;
    end
  end

  // Let each stage behind the port advance while it is empty as well
  // An empty slot then fills during a MAC stall instead of reaching the port
  // after it. The advances are registered like the ready, and mac_tready
  // meets only the last gate before each flop.
  logic ready_next;
  logic merge_empty;
  logic rotate_empty;
  logic read_empty;
  logic merge_next;
  logic rotate_next;
  logic read_next;

  assign ready_next   = ~skid_next;
  assign merge_empty  = merge_adv ? ~rotate_valid : ~in_valid;
  assign rotate_empty = rotate_adv ? ~read_valid : ~rotate_valid;
  assign read_empty   = read_adv ? ~plan_valid : ~read_valid;
  assign merge_next   = ready_next | merge_empty;
  assign rotate_next  = ready_next | (merge_empty | rotate_empty);
  assign read_next    = ready_next | (merge_empty | rotate_empty | read_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_adv   <= 1'b1;
      rotate_adv <= 1'b1;
      merge_adv  <= 1'b1;
    end else begin
      read_adv   <= read_next;
      rotate_adv <= rotate_next;
      merge_adv  <= merge_next;
    end
  end

  // Copy the registered ready and read advance for their users
  // The pipeline behind sees only these. The read port and the cutter get
  // lightly loaded copies of the read advance, because their paths run on
  // through the buffer's read select and the writer's take, and the header
  // builder a ready of its own for the context release that selects the bus
  // word.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      in_ready <= 1'b1;
    else
      in_ready <= ready_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      in_ready_read <= 1'b1;
    else
      in_ready_read <= read_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      in_ready_cutter <= 1'b1;
    else
      in_ready_cutter <= read_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      in_ready_header <= 1'b1;
    else
      in_ready_header <= ready_next;
  end

  // Data of the port stage, one slice per lane group
  // Each group has its own copies of the two valid flops, so that mac_tready
  // reaches only four small select trees, and the skid entry loads whenever it
  // is empty, so that mac_tready does not reach it at all.
  for (genvar g = 0; g < 4; g++) begin : g_lane
    logic         group_tvalid;
    logic         group_skid;
    logic         select_in;
    logic         select_skid;
    logic         select_hold;
    logic         skid_clk;
    logic [143:0] in_group;
    logic [143:0] skid_group;
    logic [143:0] out_group;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        group_tvalid <= 1'b0;
        group_skid   <= 1'b0;
      end else begin
        group_tvalid <= valid_next;
        group_skid   <= skid_next;
      end
    end

    assign select_hold = group_tvalid & ~mac_tready;
    assign select_skid = ~select_hold & group_skid;
    assign select_in   = ~select_hold & ~group_skid;

    assign in_group = {in_keep[16*g +: 16], in_data[128*g +: 128]};

    tso_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (in_valid & ~group_skid),
      .test_enable (scan_en),
      .gclk        (skid_clk)
    );

    always_ff @(posedge skid_clk)
      skid_group <= in_group;

    // Take the header bytes through the last gate only
    // in_data is in_hdr where in_take_hdr is set and in_rest elsewhere, so the
    // select of the port stage is split the same way.
    (* keep *) logic [127:0] pick_hdr;
    (* keep *) logic [143:0] rest_group;
    logic [143:0]            next_group;

    for (genvar i = 0; i < 16; i++) begin : g_pick
      assign pick_hdr[8*i +: 8] = {8{select_in & in_take_hdr[16*g + i]}};
    end

    assign rest_group = ({144{select_in}} & {in_keep[16*g +: 16], in_rest[128*g +: 128]})
                        | ({144{select_skid}} & skid_group) | ({144{select_hold}} & out_group);
    assign next_group = {rest_group[143:128], (pick_hdr & in_hdr[128*g +: 128]) | rest_group[127:0]};

    always_ff @(posedge clk)
      out_group <= next_group;

    assign mac_tdata[128*g +: 128] = out_group[127:0];
    assign mac_tkeep[16*g +: 16]   = out_group[143:128];
  end

  // Packet end flags
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_last    <= in_last;
      skid_user    <= in_user;
      skid_seg_end <= in_seg_end;
    end
  end

  // Load the flags with a beat only, so that they are never unknown while the port is idle
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_tlast   <= 1'b0;
      mac_tuser   <= 1'b0;
      out_seg_end <= 1'b0;
    end else if (load_out && (skid_valid || in_valid)) begin
      mac_tlast   <= skid_valid ? skid_last : in_last;
      mac_tuser   <= skid_valid ? skid_user : in_user;
      out_seg_end <= skid_valid ? skid_seg_end : in_seg_end;
    end
  end

  // Count packets and segments as they leave
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_packet  <= 1'b0;
      stat_segment <= 1'b0;
    end else begin
      stat_packet  <= mac_tvalid & mac_tready & mac_tlast;
      stat_segment <= mac_tvalid & mac_tready & mac_tlast & out_seg_end;
    end
  end

  assign busy = mac_tvalid | skid_valid;

endmodule
