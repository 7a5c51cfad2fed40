// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 128;
  localparam int CORE = 0;
  localparam int REG = 1;

  // Shift clocks
  // Both run at 100 MHz. reg_clk lags by 3 ns, so each chain is seen to shift on its own clock alone.
  logic core_clk = 1'b1;
  logic reg_clk = 1'b1;
  always #5 core_clk = ~core_clk;
  initial begin
    #3;
    forever #5 reg_clk = ~reg_clk;
  end

  // Hold scan on and leave every functional input unknown
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         core_rst_n = 1'bx;
  logic         reg_rst_n = 1'bx;
  logic         dma_desc_valid = 1'bx;
  logic [127:0] dma_desc_data = 'x;
  logic         dma_rd_ready = 1'bx;
  logic         dma_cpl_valid = 1'bx;
  logic [511:0] dma_cpl_data = 'x;
  logic         dma_cpl_last = 1'bx;
  logic         dma_cpl_error = 1'bx;
  logic         mac_tready = 1'bx;
  logic         reg_req = 1'bx;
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

  // Chain list
  int chain_clock [CHAINS];
  int chain_length [CHAINS];
  int chain_parity [CHAINS];
  int mismatches [CHAINS];
  int zero_run [CHAINS];
  int walking_delay [CHAINS];
  int longest;
  int cycles;

  // Give each chain its own pattern
  // Alternating bits fill the chain first. A walking one follows at a place of the chain's own, so a chain
  // of the wrong length or on the wrong port misses it, and then ones to the end.
  function automatic logic pattern(input int chain, input int cycle);
    if (cycle < longest)
      return logic'((cycle + chain) % 2);
    if (cycle < longest + WINDOW)
      return logic'(cycle - longest == walking_place(chain));
    return 1'b1;
  endfunction

  function automatic int walking_place(input int chain);
    return 8 + 7 * chain;
  endfunction

  task automatic read_chains(input string path);
    int file;
    int index;
    int length;
    int parity;
    int found;
    reg [8*512-1:0] line;
    reg [8*16-1:0] clock_name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan-sim: cannot read the chain list %0s", path);
      $fatal(1);
    end
    found = 0;
    while (!$feof(file)) begin
      line = '0;
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d clock %s length %d parity %d", index, clock_name, length, parity) == 4) begin
        if (index < 0 || index >= CHAINS) begin
          $display("FAIL scan-sim: chain %0d in the chain list is out of range", index);
          $fatal(1);
        end
        chain_clock[index] = clock_name == "reg_clk" ? REG : CORE;
        chain_length[index] = length;
        chain_parity[index] = parity;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("FAIL scan-sim: the chain list holds %0d chains, not %0d", found, CHAINS);
      $fatal(1);
    end
  endtask

  // Shift every chain of one clock and compare what leaves it
  // At each falling edge the output shows the bit that entered chain length cycles before, inverted once for
  // every flop, and the next input bit is set up.
  task automatic shift(input int clock);
    logic expected;
    logic seen;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (clock == CORE)
        @(negedge core_clk);
      else
        @(negedge reg_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_clock[chain] != clock)
          continue;
        if (cycle >= chain_length[chain]) begin
          expected = pattern(chain, cycle - chain_length[chain]) ^ logic'(chain_parity[chain]);
          seen = scan_out[chain];
          if (seen !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan-sim: chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, seen, expected);
          end
        end
        seen = scan_out[chain] ^ logic'(chain_parity[chain]);
        if (seen === 1'b1 && zero_run[chain] >= walking_place(chain) && walking_delay[chain] < 0)
          walking_delay[chain] = cycle - longest - walking_place(chain);
        zero_run[chain] = seen === 1'b0 ? zero_run[chain] + 1 : 0;
        scan_in[chain] = pattern(chain, cycle);
      end
      if (clock == CORE && cycle % 250 == 0) begin
        $display("scan-sim: cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
    end
  endtask

  int total;
  int wrong_delay;
  string chain_path;

  initial begin
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("FAIL scan-sim: no +chains=FILE given");
      $fatal(1);
    end
    read_chains(chain_path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      mismatches[chain] = 0;
      zero_run[chain] = 0;
      walking_delay[chain] = -1;
    end
    cycles = 2 * longest + WINDOW;
    $display("scan-sim: %0d chains, longest %0d flops, %0d shift cycles on each clock", CHAINS, longest, cycles);
    $fflush();

    fork
      shift(CORE);
      shift(REG);
    join

    total = 0;
    wrong_delay = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-sim: chain %2d on %0s: %4d flops, parity %0d, walking one out after %0d shifts, %0d mismatches",
        chain, chain_clock[chain] == REG ? "reg_clk " : "core_clk", chain_length[chain], chain_parity[chain],
        walking_delay[chain], mismatches[chain]);
      total += mismatches[chain];
      if (walking_delay[chain] != chain_length[chain])
        wrong_delay++;
    end
    if (total == 0 && wrong_delay == 0) begin
      $display("PASS scan-sim: %0d chains shift their patterns through, each in exactly its length", CHAINS);
      $finish;
    end
    $display("FAIL scan-sim: %0d mismatches, %0d chains with the walking one at the wrong shift", total, wrong_delay);
    $fatal(1);
  end

endmodule
