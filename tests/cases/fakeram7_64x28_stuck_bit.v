// The 64 x 28 SRAM model with bit 13 of word 37 stuck at 1, for the BIST check to refuse.
module fakeram7_64x28 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [27:0]  wd_in,
  output reg [27:0]  rd_out
);

  localparam STUCK_WORD = 37;
  localparam STUCK_BIT = 13;

  reg [27:0] mem [0:63];

  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in | (addr_in == STUCK_WORD ? 28'd1 << STUCK_BIT : 28'd0);
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      for (row = 0; row < 64; row = row + 1) begin
        mem[row] <= {28{1'bx}};
      end
      rd_out <= {28{1'bx}};
    end
  end

endmodule
