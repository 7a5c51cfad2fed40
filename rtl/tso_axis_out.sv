// MAC stream output
module tso_axis_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_keep,
  input  logic         in_last,
  input  logic         in_user,
  input  logic         in_seg_end,
  output logic         in_ready,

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

  logic         skid_valid;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_last;
  logic         skid_user;
  logic         skid_seg_end;
  logic         out_seg_end;
  logic         push;
  logic         load_out;

  // The pipeline behind sees only this registered ready
  assign in_ready = ~skid_valid;
  assign push     = in_valid & in_ready;

  // Output register and skid entry, loaded on mac_tready
  assign load_out = ~mac_tvalid | mac_tready;

  always_ff @(posedge clk) begin
    if (rst || port_hold) begin
      mac_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_out) begin
      mac_tvalid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      mac_tdata   <= skid_valid ? skid_data : in_data;
      mac_tkeep   <= skid_valid ? skid_keep : in_keep;
      mac_tlast   <= skid_valid ? skid_last : in_last;
      mac_tuser   <= skid_valid ? skid_user : in_user;
      out_seg_end <= skid_valid ? skid_seg_end : in_seg_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!load_out && push) begin
      skid_data    <= in_data;
      skid_keep    <= in_keep;
      skid_last    <= in_last;
      skid_user    <= in_user;
      skid_seg_end <= in_seg_end;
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
