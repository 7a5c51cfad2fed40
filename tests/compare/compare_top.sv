// Lockstep comparison top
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

    // Concatenate every output of one copy
    localparam int CORE_WIDTH = 16 + 1 + 1 + 64 + 13 + 1 + 1 + 1 + 1 + 512 + 64 + 1 + 1;
    localparam int REG_WIDTH = 1 + 32;

    logic [CORE_WIDTH-1:0] core_current;
    logic [CORE_WIDTH-1:0] core_first;
    logic [REG_WIDTH-1:0]  reg_current;
    logic [REG_WIDTH-1:0]  reg_first;
    logic [15:0]  first_scan_out;
    logic         first_dma_desc_ready;
    logic         first_dma_rd_valid;
    logic [63:0]  first_dma_rd_addr;
    logic [12:0]  first_dma_rd_len;
    logic         first_dma_cpl_ready;
    logic         first_dma_done_valid;
    logic         first_dma_done_error;
    logic         first_mac_tvalid;
    logic [511:0] first_mac_tdata;
    logic [63:0]  first_mac_tkeep;
    logic         first_mac_tlast;
    logic         first_mac_tuser;
    logic         first_reg_ack;
    logic [31:0]  first_reg_rdata;
    int unsigned  core_mismatches;
    int unsigned  reg_mismatches;
    longint unsigned core_cycles;

    // Instantiate the current revision, which drives the ports
    current_malawi_tso #(.HDR_CONTEXTS(HDR_CONTEXTS)) u_current (
        .core_clk(core_clk), .reg_clk(reg_clk), .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
        .dma_desc_valid(dma_desc_valid), .dma_desc_ready(dma_desc_ready), .dma_desc_data(dma_desc_data),
        .dma_rd_valid(dma_rd_valid), .dma_rd_ready(dma_rd_ready), .dma_rd_addr(dma_rd_addr), .dma_rd_len(dma_rd_len),
        .dma_cpl_valid(dma_cpl_valid), .dma_cpl_ready(dma_cpl_ready), .dma_cpl_data(dma_cpl_data),
        .dma_cpl_last(dma_cpl_last), .dma_cpl_error(dma_cpl_error),
        .dma_done_valid(dma_done_valid), .dma_done_error(dma_done_error),
        .mac_tvalid(mac_tvalid), .mac_tready(mac_tready), .mac_tdata(mac_tdata), .mac_tkeep(mac_tkeep),
        .mac_tlast(mac_tlast), .mac_tuser(mac_tuser),
        .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_rdata(reg_rdata)
    );

    // Instantiate the first cutter revision on the same inputs
    first_malawi_tso #(.HDR_CONTEXTS(HDR_CONTEXTS)) u_first (
        .core_clk(core_clk), .reg_clk(reg_clk), .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(first_scan_out),
        .dma_desc_valid(dma_desc_valid), .dma_desc_ready(first_dma_desc_ready), .dma_desc_data(dma_desc_data),
        .dma_rd_valid(first_dma_rd_valid), .dma_rd_ready(dma_rd_ready), .dma_rd_addr(first_dma_rd_addr),
        .dma_rd_len(first_dma_rd_len),
        .dma_cpl_valid(dma_cpl_valid), .dma_cpl_ready(first_dma_cpl_ready), .dma_cpl_data(dma_cpl_data),
        .dma_cpl_last(dma_cpl_last), .dma_cpl_error(dma_cpl_error),
        .dma_done_valid(first_dma_done_valid), .dma_done_error(first_dma_done_error),
        .mac_tvalid(first_mac_tvalid), .mac_tready(mac_tready), .mac_tdata(first_mac_tdata),
        .mac_tkeep(first_mac_tkeep), .mac_tlast(first_mac_tlast), .mac_tuser(first_mac_tuser),
        .reg_req(reg_req), .reg_ack(first_reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_rdata(first_reg_rdata)
    );

    assign core_current = {scan_out, dma_desc_ready, dma_rd_valid, dma_rd_addr, dma_rd_len, dma_cpl_ready,
                           dma_done_valid, dma_done_error, mac_tvalid, mac_tdata, mac_tkeep, mac_tlast, mac_tuser};
    assign core_first = {first_scan_out, first_dma_desc_ready, first_dma_rd_valid, first_dma_rd_addr,
                         first_dma_rd_len, first_dma_cpl_ready, first_dma_done_valid, first_dma_done_error,
                         first_mac_tvalid, first_mac_tdata, first_mac_tkeep, first_mac_tlast, first_mac_tuser};
    assign reg_current = {reg_ack, reg_rdata};
    assign reg_first = {first_reg_ack, first_reg_rdata};

    // Compare every core_clk output in every cycle
    always @(posedge core_clk) begin
        core_cycles <= core_cycles + 1;
        if (core_current !== core_first) begin
            core_mismatches <= core_mismatches + 1;
            if (core_mismatches < 10) begin
                $error("COMPARE core outputs differ at %0t: current %h first %h", $time, core_current, core_first);
            end
        end
    end

    // Compare the register port in every reg_clk cycle
    always @(posedge reg_clk) begin
        if (reg_current !== reg_first) begin
            reg_mismatches <= reg_mismatches + 1;
            if (reg_mismatches < 10) begin
                $error("COMPARE register outputs differ at %0t: current %h first %h", $time, reg_current, reg_first);
            end
        end
    end

    initial begin
        core_mismatches = 0;
        reg_mismatches = 0;
        core_cycles = 0;
    end

    final begin
        $display("COMPARE cycles %0d core_mismatches %0d reg_mismatches %0d", core_cycles, core_mismatches, reg_mismatches);
    end

endmodule
