// Behavioural model of the kit's 128 x 64 two-port register file with a bit write mask.
module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  integer row;

  // A cell that the testbench plants through sram_faults_pkg reads as its stuck value. Nothing is
  // planted unless the testbench names this instance.
  string path;

  initial path = $sformatf("%m");

  // WRITE PORT
  // An unknown enable or address corrupts the array, so that four-state runs stay pessimistic.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (row = 0; row < 128; row = row + 1) begin
        mem[row] <= {64{1'bx}};
      end
    end
  end

  // READ PORT
  // A read of the word being written on the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
      if (sram_faults_pkg::stuck_at(path, raddr_in)) begin
        rdata_out[sram_faults_pkg::stuck_bit] <= sram_faults_pkg::stuck_value;
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
