// March test collar that takes over one macro's pins and checks its read data.
module mbist_collar #(
  parameter WIDTH     = 32,
  parameter DEPTH     = 256,
  parameter ADDR_BITS = 8,
  parameter TWO_PORT  = 0
) (
  input                  clk,

  // FUNCTIONAL SIDE
  input                  func_enable,       // ce, or wen of a two-port macro
  input                  func_write,        // we of a single-port macro
  input  [ADDR_BITS-1:0] func_addr,         // addr, or waddr
  input  [WIDTH-1:0]     func_wdata,
  input  [WIDTH-1:0]     func_wmask,        // two-port only
  input                  func_read_enable,  // two-port only
  input  [ADDR_BITS-1:0] func_read_addr,    // two-port only

  // MACRO SIDE
  output                 ram_enable,
  output                 ram_write,
  output [ADDR_BITS-1:0] ram_addr,
  output [WIDTH-1:0]     ram_wdata,
  output [WIDTH-1:0]     ram_wmask,
  output                 ram_read_enable,
  output [ADDR_BITS-1:0] ram_read_addr,
  input  [WIDTH-1:0]     rdata,             // wrapper's read data flop

  // BIST BUNDLE
  input                  bist_en,
  input                  bist_clear,
  input  [7:0]           bist_addr,
  input                  bist_write,
  input                  bist_read,
  input  [1:0]           bist_bg,
  input                  bist_inv,
  output reg             bist_fail
);

  // The background takes one value for each column modulo 4. Classes are decoded once and the
  // expected word is rebuilt from registered classes, to keep the decode out of the compare cycle.
  function [3:0] classes;
    input [1:0] bg;
    input       inv;
    input       odd;
    integer     column;
    begin
      for (column = 0; column < 4; column = column + 1) begin
        case (bg)
          2'd0: classes[column] = inv;
          2'd1: classes[column] = inv ^ (column % 2 == 1);   // checkerboard, 0101.. from bit 0
          2'd2: classes[column] = inv ^ (column >= 2);       // column pairs, 0011.. from bit 0
          default: classes[column] = inv ^ odd;               // solid, inverted on odd addresses
        endcase
      end
    end
  endfunction

  function [WIDTH-1:0] expand;
    input [3:0] class_bits;
    integer     column;
    begin
      for (column = 0; column < WIDTH; column = column + 1) begin
        expand[column] = class_bits[column % 4];
      end
    end
  endfunction

  // OWNERSHIP
  // bist_en is registered here, so that the wide select fans out from a local flop and not across the
  // block. The collar therefore takes and releases the macro one cycle after bist_en changes.
  reg bist_en_local;

  always @(posedge clk) begin
    bist_en_local <= bist_en;
  end

  // TEST OPERATION
  wire             in_range = (bist_addr < DEPTH);
  wire             test_write = bist_write & in_range;
  wire             test_read = bist_read & in_range;
  wire [3:0]       test_classes = classes(bist_bg, bist_inv, bist_addr[0]);
  wire [WIDTH-1:0] test_word = expand(test_classes);

  // PIN MUX
  // One mux level on each macro input, because the pins also carry hold buffers and 50 ps of setup.
  generate
    if (TWO_PORT) begin : g_two_port
      assign ram_enable = bist_en_local ? test_write : func_enable;
      assign ram_read_enable = bist_en_local ? test_read : func_read_enable;
      assign ram_read_addr = bist_en_local ? bist_addr[ADDR_BITS-1:0] : func_read_addr;
      assign ram_wmask = func_wmask | {WIDTH{bist_en_local}};
    end else begin : g_single_port
      assign ram_enable = bist_en_local ? (test_write | test_read) : func_enable;
      assign ram_read_enable = 1'b0;
      assign ram_read_addr = {ADDR_BITS{1'b0}};
      assign ram_wmask = {WIDTH{1'b1}};
    end
  endgenerate

  assign ram_write = bist_en_local ? bist_write : func_write;
  assign ram_addr = bist_en_local ? bist_addr[ADDR_BITS-1:0] : func_addr;
  assign ram_wdata = bist_en_local ? test_word : func_wdata;

  // EXPECTED WORD PIPELINE
  // These flops need no reset: the controller holds bist_read low from reset on, which flushes them in two cycles.
  reg       check_issued;
  reg [3:0] classes_issued;
  reg       check;
  reg [3:0] check_classes;

  always @(posedge clk) begin
    check_issued <= bist_en_local & test_read;
    classes_issued <= test_classes;
    check <= check_issued;
    check_classes <= classes_issued;
  end

  // COMPARE
  wire [WIDTH-1:0] expected = expand(check_classes);
  wire             mismatch = |(rdata ^ expected);

  always @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
