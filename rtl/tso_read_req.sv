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

  localparam logic [15:0] READ_BYTES = 16'd4096;

  logic        at_start;
  logic [51:0] run_page;
  logic [15:0] run_left;
  logic        run_last;
  logic        start_last;
  logic        last_read;
  logic [51:0] page;
  logic [15:0] left;
  logic [63:0] next_addr;
  logic [12:0] next_len;
  logic        push;
  logic        slice_ready;

  logic        skid_valid;
  logic [63:0] skid_addr;
  logic [12:0] skid_len;

  // Cut the job into 4 KB reads
  // The first read comes straight from the queue entry. Later reads come from
  // the page and remaining length registered at the read before, so that no
  // adder lies between the queue and the port registers. The page holds
  // ADDR_HI as taken at the first read, so that the carry out of bit 43 is
  // kept and a later write to ADDR_HI cannot split the job.
  assign start_last = rq_length <= READ_BYTES;
  assign last_read  = at_start ? start_last : run_last;
  assign page       = at_start ? {cfg_addr_hi, rq_addr[43:12]} : run_page;
  assign left       = at_start ? rq_length : run_left;
  assign next_len   = last_read ? left[12:0] : 13'd4096;
  assign next_addr  = {page, rq_addr[11:0]};

  assign slice_ready = ~skid_valid;
  assign push = rq_valid & slice_ready;
  assign rq_next = push & last_read;

  always_ff @(posedge clk) begin
    if (rst)
      at_start <= 1'b1;
    else if (push)
      at_start <= last_read;
  end

  // Increment the page in parallel prefix form, with every level kept as its own net
  // Synthesis maps the flattened block in one pass and would otherwise slow
  // this increment down to a ripple as long as the worst path of the block.
  (* keep *) logic [6:0][50:0] ones_prefix;
  logic [51:0] page_plus;

  assign ones_prefix[0] = page[50:0];

  for (genvar level = 1; level <= 6; level++) begin : g_ones
    localparam int SPAN = 1 << (level - 1);

    for (genvar i = 0; i < 51; i++) begin : g_bit
      if (i < SPAN) begin : g_pass
        assign ones_prefix[level][i] = ones_prefix[level-1][i];
      end else begin : g_merge
        assign ones_prefix[level][i] = ones_prefix[level-1][i] & ones_prefix[level-1][i-SPAN];
      end
    end
  end

  assign page_plus = page ^ {ones_prefix[6], 1'b1};

  always_ff @(posedge clk) begin
    if (push && !last_read) begin
      run_page <= page_plus;
      run_left <= left - READ_BYTES;
      run_last <= left <= 2 * READ_BYTES;
    end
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
      dma_rd_addr <= skid_valid ? skid_addr : next_addr;
      dma_rd_len  <= skid_valid ? skid_len : next_len;
    end
  end

  always_ff @(posedge clk) begin
    if (dma_rd_valid && !dma_rd_ready && push) begin
      skid_addr <= next_addr;
      skid_len  <= next_len;
    end
  end

  assign busy = rq_valid | dma_rd_valid | skid_valid;

endmodule
