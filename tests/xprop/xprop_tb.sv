// Four-state reset testbench
`timescale 1ns/1ps

module xprop_tb;

  localparam real RESET_NS = 50.25;
  localparam real WINDOW_NS = 400.0;

  // Functional clocks
  logic core_clk = 1'b1;
  logic reg_clk = 1'b1;
  always #0.5 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  // Hold every handshake idle and leave the data unknown
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  wire  [15:0]  scan_out;
  logic         dma_desc_valid = 1'b0;
  logic [127:0] dma_desc_data = 'x;
  logic         dma_rd_ready = 1'b1;
  logic         dma_cpl_valid = 1'b0;
  logic [511:0] dma_cpl_data = 'x;
  logic         dma_cpl_last = 1'bx;
  logic         dma_cpl_error = 1'bx;
  logic         mac_tready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'bx;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  wire          dma_desc_ready;
  wire          dma_rd_valid;
  wire  [63:0]  dma_rd_addr;
  wire  [12:0]  dma_rd_len;
  wire          dma_cpl_ready;
  wire          dma_done_valid;
  wire          dma_done_error;
  wire          mac_tvalid;
  wire  [511:0] mac_tdata;
  wire  [63:0]  mac_tkeep;
  wire          mac_tlast;
  wire          mac_tuser;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  malawi_tso dut (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dma_desc_valid (dma_desc_valid),
    .dma_desc_ready (dma_desc_ready),
    .dma_desc_data  (dma_desc_data),
    .dma_rd_valid   (dma_rd_valid),
    .dma_rd_ready   (dma_rd_ready),
    .dma_rd_addr    (dma_rd_addr),
    .dma_rd_len     (dma_rd_len),
    .dma_cpl_valid  (dma_cpl_valid),
    .dma_cpl_ready  (dma_cpl_ready),
    .dma_cpl_data   (dma_cpl_data),
    .dma_cpl_last   (dma_cpl_last),
    .dma_cpl_error  (dma_cpl_error),
    .dma_done_valid (dma_done_valid),
    .dma_done_error (dma_done_error),
    .mac_tvalid     (mac_tvalid),
    .mac_tready     (mac_tready),
    .mac_tdata      (mac_tdata),
    .mac_tkeep      (mac_tkeep),
    .mac_tlast      (mac_tlast),
    .mac_tuser      (mac_tuser),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  // Watch the handshake and framing outputs on core_clk
  localparam int CORE_CONTROLS = 8;
  wire [CORE_CONTROLS-1:0] core_controls = {
    dma_desc_ready, dma_rd_valid, dma_cpl_ready, dma_done_valid,
    dma_done_error, mac_tvalid, mac_tlast, mac_tuser
  };

  function automatic string control_name(input int index);
    case (index)
      0: return "mac_tuser";
      1: return "mac_tlast";
      2: return "mac_tvalid";
      3: return "dma_done_error";
      4: return "dma_done_valid";
      5: return "dma_cpl_ready";
      6: return "dma_rd_valid";
      7: return "dma_desc_ready";
      default: return "reg_ack";
    endcase
  endfunction

  int unknown [CORE_CONTROLS + 1];
  bit checking = 1'b0;
  int core_cycle = 0;
  int reg_cycle = 0;

  // Check every core_clk cycle once both resets have ended
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycle++;
      for (int index = 0; index < CORE_CONTROLS; index++) begin
        if (core_controls[index] !== 1'b0 && core_controls[index] !== 1'b1) begin
          unknown[index]++;
          if (unknown[index] <= 3)
            $display("xprop-sim: %0s is %b in core_clk cycle %0d after reset", control_name(index),
              core_controls[index], core_cycle);
        end
      end
      if (core_cycle % 100 == 0) begin
        $display("xprop-sim: core_clk cycle %0d after reset", core_cycle);
        $fflush();
      end
    end
  end

  // Check reg_ack in every reg_clk cycle
  always @(negedge reg_clk) begin
    if (checking) begin
      reg_cycle++;
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        unknown[CORE_CONTROLS]++;
        if (unknown[CORE_CONTROLS] <= 3)
          $display("xprop-sim: reg_ack is %b in reg_clk cycle %0d after reset", reg_ack, reg_cycle);
      end
    end
  end

  int total;

  initial begin
    // Release both resets between clock edges
    $display("xprop-sim: both resets low for %0.2f ns with data inputs unknown", RESET_NS);
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop-sim: resets released at %0.2f ns, checking for %0.0f ns", $realtime, WINDOW_NS);
    #(WINDOW_NS);
    checking = 1'b0;

    total = 0;
    for (int index = 0; index <= CORE_CONTROLS; index++) begin
      if (unknown[index])
        $display("xprop-sim: %0s unknown in %0d cycles",
          control_name(index), unknown[index]);
      total += unknown[index];
    end
    if (total == 0) begin
      $display("PASS xprop-sim: %0d control outputs known in %0d core_clk and %0d reg_clk cycles after reset",
        CORE_CONTROLS + 1, core_cycle, reg_cycle);
      $finish;
    end
    $display("FAIL xprop-sim: control outputs unknown in %0d output cycles after reset", total);
    $fatal(1);
  end

endmodule
