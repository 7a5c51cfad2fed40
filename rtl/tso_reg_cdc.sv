// Register port crossing
module tso_reg_cdc (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        core_hold,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  // reg_clk side
  logic        port_req;
  logic        out_of_reset;
  logic        port_write;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic        ack_sync;

  // core_clk side
  logic        req_sync;
  logic        in_flight;
  logic        done;
  logic        dropped;
  logic        start;
  logic [31:0] core_rdata;

  // Register the request and its qualifiers
  // Forward a new request only while the acknowledge is low, and never in
  // the first cycle after a reg_clk reset. After that reset the acknowledge
  // of the abandoned access can still be in the synchroniser. The core drops
  // it within four core_clk cycles of the request falling, well inside one
  // reg_clk cycle, so the cycle of wait lets it reach ack_sync or pass.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_req     <= 1'b0;
      out_of_reset <= 1'b0;
    end else begin
      port_req     <= reg_req & (port_req | (out_of_reset & ~ack_sync));
      out_of_reset <= 1'b1;
    end
  end

  // Load the qualifiers only while the registered request is low
  // A reg_clk reset lowers port_req while the master may already drive its
  // next access, and req_sync stays high for two more core_clk edges. Held
  // until the edge after port_req falls, the qualifiers still belong to the
  // abandoned access if the core starts it in that time.
  always_ff @(posedge reg_clk) begin
    if (!port_req) begin
      port_write <= reg_write;
      port_addr  <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // Bring the acknowledge back
  tso_sync u_ack_sync (
    .clk (reg_clk),
    .d   (done),
    .q   (ack_sync)
  );

  // Capture read data with the acknowledge
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_ack   <= 1'b0;
      port_rdata <= '0;
    end else if (port_req && ack_sync && !port_ack) begin
      port_ack   <= 1'b1;
      port_rdata <= core_rdata;
    end else if (!ack_sync) begin
      port_ack   <= 1'b0;
    end
  end

  assign reg_ack   = port_ack;
  assign reg_rdata = port_rdata;

  // Synchronise the registered request
  tso_sync u_req_sync (
    .clk (core_clk),
    .d   (port_req),
    .q   (req_sync)
  );

  // Start an access outside the core reset
  assign start = req_sync & ~in_flight & ~done & ~core_hold;

  always_ff @(posedge core_clk) begin
    acc_valid <= start;
  end

  // Capture the qualifiers
  // They settle at the reg_clk edge at which port_req rises, at least two
  // core_clk cycles before start, and stay put until req_sync has fallen.
  // The constraints bound their delay to less than one core_clk period.
  always_ff @(posedge core_clk) begin
    if (start) begin
      acc_write <= port_write;
      acc_addr  <= port_addr;
      acc_wdata <= port_wdata;
    end
  end

  // Track the access in flight
  // The core reset drops an access that is still in flight, and the access
  // is started again once the reset ends. Every access is idempotent, so a
  // write that had already landed before the reset is simply written again.
  always_ff @(posedge core_clk) begin
    if (core_hold)
      in_flight <= 1'b0;
    else if (start)
      in_flight <= 1'b1;
    else if (acc_done)
      in_flight <= 1'b0;
  end

  // Note a request that fell while its access was in flight
  always_ff @(posedge core_clk) begin
    if (core_hold || start)
      dropped <= 1'b0;
    else if (in_flight && !req_sync)
      dropped <= 1'b1;
  end

  // Hold the acknowledge until the request is seen low
  // The core reset leaves it alone, so that a finished access keeps its
  // acknowledge and read data through that reset.
  always_ff @(posedge core_clk) begin
    if (!req_sync)
      done <= 1'b0;
    else if (in_flight && acc_done && !dropped)
      done <= 1'b1;
  end

  // Keep read data for the reg_clk side
  always_ff @(posedge core_clk) begin
    if (acc_done)
      core_rdata <= acc_rdata;
  end

endmodule
