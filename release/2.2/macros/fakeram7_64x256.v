// Behavioural model of the kit's 64 x 256 single-port SRAM.
module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  integer row;

  // A cell that the testbench plants through sram_faults_pkg reads as its stuck value. Nothing is
  // planted unless the testbench names this instance.
  string path;

  initial path = $sformatf("%m");

  // A write replaces the word and leaves rd_out as it was. rd_out also holds while ce_in is low.
  // An unknown control or address corrupts the array or the output, so that four-state runs stay pessimistic.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
      if (sram_faults_pkg::stuck_at(path, addr_in)) begin
        rd_out[sram_faults_pkg::stuck_bit] <= sram_faults_pkg::stuck_value;
      end
    end else if (ce_in !== 1'b0) begin
      for (row = 0; row < 64; row = row + 1) begin
        mem[row] <= {256{1'bx}};
      end
      rd_out <= {256{1'bx}};
    end
  end

endmodule
