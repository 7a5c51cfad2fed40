// Payload buffer SRAM model
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer word;

  // A write replaces the whole word. On a write cycle rd_out returns the
  // word as it was before the write (read-before-write); designs must not
  // rely on that, because the macro's own behaviour there is not specified.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in === 1'b1 && ^addr_in !== 1'bx)
        mem[addr_in] <= wd_in;
      else if (we_in !== 1'b0 && ^addr_in !== 1'bx)
        mem[addr_in] <= {BITS{1'bx}};
      else if (we_in !== 1'b0)
        for (word = 0; word < WORD_DEPTH; word = word + 1)
          mem[word] <= {BITS{1'bx}};
    end else begin
      // Drop the read data after a cycle without ce_in, as the macro does,
      // so that logic relying on held rd_out fails in simulation.
      rd_out <= {BITS{1'bx}};
      if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (word = 0; word < WORD_DEPTH; word = word + 1)
          mem[word] <= {BITS{1'bx}};
    end
  end

endmodule
