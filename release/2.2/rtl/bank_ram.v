// Tile bank: a 128 x 64 two-port register file with its March collar and a read data flop.
module bank_ram (
  input             clk,
  input             test_enable,  // scan_en or test_mode

  // WRITE PORT
  input             wen,
  input      [6:0]  waddr,
  input      [63:0] wdata,
  input      [63:0] wmask,        // 1 = write the bit

  // READ PORT
  input             ren,
  input      [6:0]  raddr,
  output reg [63:0] rdata,

  // BIST BUNDLE
  input             bist_en,
  input             bist_clear,
  input      [7:0]  bist_addr,
  input             bist_write,
  input             bist_read,
  input      [1:0]  bist_bg,
  input             bist_inv,
  output            bist_fail
);

  wire        ram_wen;
  wire [6:0]  ram_waddr;
  wire [63:0] ram_wdata;
  wire [63:0] ram_wmask;
  wire        ram_ren;
  wire [6:0]  ram_raddr;
  wire [63:0] ram_rdata;

  mbist_collar #(
    .WIDTH     (64),
    .DEPTH     (128),
    .ADDR_BITS (7),
    .TWO_PORT  (1)
  ) u_collar (
    .clk              (clk),
    .func_enable      (wen),
    .func_write       (1'b1),
    .func_addr        (waddr),
    .func_wdata       (wdata),
    .func_wmask       (wmask),
    .func_read_enable (ren),
    .func_read_addr   (raddr),
    .ram_enable       (ram_wen),
    .ram_write        (),
    .ram_addr         (ram_waddr),
    .ram_wdata        (ram_wdata),
    .ram_wmask        (ram_wmask),
    .ram_read_enable  (ram_ren),
    .ram_read_addr    (ram_raddr),
    .rdata            (rdata),
    .bist_en          (bist_en),
    .bist_clear       (bist_clear),
    .bist_addr        (bist_addr),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_bg          (bist_bg),
    .bist_inv         (bist_inv),
    .bist_fail        (bist_fail)
  );

  // MACRO CLOCK GATES
  // Each port's clock runs only in the cycles in which the port is enabled, BIST accesses included.
  wire write_clk;
  wire read_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (ram_wen),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ram_ren),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (ram_wen),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  (ram_wmask),
    .rclk      (read_clk),
    .ren_in    (ram_ren),
    .raddr_in  (ram_raddr),
    .rdata_out (ram_rdata)
  );

  // READ DATA
  // The macro holds its output between reads, so the flop loads only in the cycle after a read and
  // keeps the same word as a free-running flop would. It also loads throughout BIST.
  reg read_done;

  always @(posedge clk) begin
    read_done <= ram_ren;
  end

  always @(posedge clk) begin
    if (read_done | bist_en) begin
      rdata <= ram_rdata;
    end
  end

endmodule
