// Metadata store: a 256 x 32 single-port SRAM with its March collar and a read data flop.
module meta_ram (
  input              clk,
  input              test_enable,  // scan_en or test_mode
  input              ce,
  input              we,
  input      [7:0]   addr,
  input      [31:0]  wdata,
  output reg [31:0]  rdata,

  // BIST BUNDLE
  input              bist_en,
  input              bist_clear,
  input      [7:0]   bist_addr,
  input              bist_write,
  input              bist_read,
  input      [1:0]   bist_bg,
  input              bist_inv,
  output             bist_fail
);

  wire         ram_ce;
  wire         ram_we;
  wire [7:0]   ram_addr;
  wire [31:0]  ram_wdata;
  wire [31:0]  ram_rdata;

  mbist_collar #(
    .WIDTH     (32),
    .DEPTH     (256),
    .ADDR_BITS (8),
    .TWO_PORT  (0)
  ) u_collar (
    .clk              (clk),
    .func_enable      (ce),
    .func_write       (we),
    .func_addr        (addr),
    .func_wdata       (wdata),
    .func_wmask       ({32{1'b1}}),
    .func_read_enable (1'b0),
    .func_read_addr   (8'd0),
    .ram_enable       (ram_ce),
    .ram_write        (ram_we),
    .ram_addr         (ram_addr),
    .ram_wdata        (ram_wdata),
    .ram_wmask        (),
    .ram_read_enable  (),
    .ram_read_addr    (),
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

  // MACRO CLOCK GATE
  // The macro's clock runs only in the cycles in which it is enabled, BIST accesses included.
  wire ram_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (ram_clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // READ DATA
  // The macro holds its output between reads, so the flop loads only in the cycle after a read and
  // keeps the same word as a free-running flop would. It also loads throughout BIST.
  reg read_done;

  always @(posedge clk) begin
    read_done <= ram_ce & ~ram_we;
  end

  always @(posedge clk) begin
    if (read_done | bist_en) begin
      rdata <= ram_rdata;
    end
  end

endmodule
