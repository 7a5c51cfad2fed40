// Payload read requester
module tso_read_req (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_hold,
  input  logic [19:0] cfg_addr_hi,

  input  logic        rq_valid,
  input  logic [43:0] rq_addr,
  input  logic [15:0] rq_length,
  output logic        rq_next,

  output logic        dma_rd_valid,
  output logic [63:0] dma_rd_addr,
  output logic [12:0] dma_rd_len,
  input  logic        dma_rd_ready,

  output logic        busy
);

  localparam logic [16:0] READ_BYTES = 17'd4096;

  logic [15:0] offset;
  logic [16:0] remaining;
  logic        last_read;
  logic [43:0] next_addr;
  logic [12:0] next_len;
  logic        push;
  logic        slice_ready;

  logic        skid_valid;
  logic [63:0] skid_addr;
  logic [12:0] skid_len;

  // Cut the job into 4 KB reads
  // Only bits 43:12 take part in the add, because every offset is a multiple of 4 KB.
  assign remaining = {1'b0, rq_length} - {1'b0, offset};
  assign last_read = remaining <= READ_BYTES;
  assign next_len  = last_read ? remaining[12:0] : 13'd4096;
  assign next_addr = {rq_addr[43:12] + {28'd0, offset[15:12]}, rq_addr[11:0]};

  assign slice_ready = ~skid_valid;
  assign push = rq_valid & slice_ready;
  assign rq_next = push & last_read;

  always_ff @(posedge clk) begin
    if (rst)
      offset <= '0;
    else if (push)
      offset <= last_read ? 16'd0 : offset + 16'd4096;
  end

  // Output register and skid entry, loaded on dma_rd_ready
  always_ff @(posedge clk) begin
    if (rst || port_hold) begin
      dma_rd_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (!dma_rd_valid || dma_rd_ready) begin
      dma_rd_valid <= skid_valid | push;
      skid_valid   <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!dma_rd_valid || dma_rd_ready) begin
      dma_rd_addr <= skid_valid ? skid_addr : {cfg_addr_hi, next_addr};
      dma_rd_len  <= skid_valid ? skid_len : next_len;
    end
  end

  always_ff @(posedge clk) begin
    if (dma_rd_valid && !dma_rd_ready && push) begin
      skid_addr <= {cfg_addr_hi, next_addr};
      skid_len  <= next_len;
    end
  end

  assign busy = rq_valid | dma_rd_valid | skid_valid;

endmodule
