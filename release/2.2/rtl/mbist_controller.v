// March C- sequencer that tests all twelve macros in parallel through their collars.
module mbist_controller (
  input             clk,
  input             rst_n,

  // TEST PINS
  input             bist_start,
  output reg        bist_done,
  output reg [11:0] bist_fail,
  output            bist_active,     // holds functional traffic

  // BIST BUNDLE
  output            bist_en,
  output reg        bist_clear,
  output reg [7:0]  bist_addr,
  output reg        bist_write,
  output reg        bist_read,
  output reg [1:0]  bist_bg,
  output reg        bist_inv,
  input      [11:0] macro_fail       // 0-7 banks, 8 tags, 9 state, 10 data queue, 11 address queue
);

  // March C- from the March tests of van de Goor et al. ("Combined methods for SRAM fault tolerance
  // in SoC", thesis abstract, reference list), run once for each of the four backgrounds:
  //   0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0), 5 up (r0)
  // where 0 is the background and 1 its inverse.
  localparam LAST_ELEMENT = 3'd5;

  // START EDGE
  // start_last resets high, so that a bist_start held high through reset starts no run.
  reg start_sample;
  reg start_last;

  always @(posedge clk) begin
    start_sample <= bist_start;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      start_last <= 1'b1;
    end else begin
      start_last <= start_sample;
    end
  end

  // SEQUENCE STATE
  reg       running;
  reg       launch;              // first cycle of a run, while the collars take the macros
  reg       issuing;
  reg [2:0] element;
  reg       second;              // write half of a read-write pair
  reg [1:0] drain;

  wire start = start_sample & ~start_last & ~running;
  wire pair = (element != 3'd0) & (element != LAST_ELEMENT);
  wire down = (element == 3'd3) | (element == 3'd4);
  wire last_address = down ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  wire step = ~pair | second;
  wire element_end = step & last_address;
  wire run_end = element_end & (element == LAST_ELEMENT) & (bist_bg == 2'd3);
  wire finish = running & ~launch & ~issuing & (drain == 2'd0);

  // Elements 3 and 5 start at the address where the element before them ended.
  wire hold_address = element_end & ((element == 3'd2) | (element == 3'd4));

  wire [7:0] address_up = bist_addr + 8'd1;
  wire [7:0] address_down = bist_addr - 8'd1;

  // NEXT OPERATION
  reg       next_issuing;
  reg [2:0] next_element;
  reg       next_second;
  reg [7:0] next_addr;
  reg [1:0] next_bg;

  always @(*) begin
    next_issuing = issuing;
    next_element = element;
    next_second = second;
    next_addr = bist_addr;
    next_bg = bist_bg;

    if (launch) begin
      next_issuing = 1'b1;
      next_element = 3'd0;
      next_second = 1'b0;
      next_addr = 8'd0;
      next_bg = 2'd0;
    end else if (issuing) begin
      next_second = ~step;

      if (step & ~hold_address) begin
        next_addr = down ? address_down : address_up;
      end

      if (element_end) begin
        next_element = (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;
      end

      if (element_end & (element == LAST_ELEMENT)) begin
        next_bg = bist_bg + 2'd1;
      end

      if (run_end) begin
        next_issuing = 1'b0;
      end
    end
  end

  wire next_pair = (next_element != 3'd0) & (next_element != LAST_ELEMENT);
  wire next_write = next_issuing & (~next_pair | next_second) & (next_element != LAST_ELEMENT);
  wire next_read = next_issuing & ((next_pair & ~next_second) | (next_element == LAST_ELEMENT));

  // Elements 1 and 3 read the background and write its inverse, 2 and 4 the other way round.
  wire next_inv = next_pair & (next_second ^ ~next_element[0]);

  // SEQUENCE REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      launch <= 1'b0;
      issuing <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      drain <= 2'd0;
      bist_addr <= 8'd0;
      bist_bg <= 2'd0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_inv <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      launch <= start;
      issuing <= next_issuing;
      element <= next_element;
      second <= next_second;
      bist_addr <= next_addr;
      bist_bg <= next_bg;
      bist_write <= next_write;
      bist_read <= next_read;
      bist_inv <= next_inv;
      bist_clear <= start;

      if (start) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end

      // The collars flag a mismatch three cycles after the last read.
      if (issuing & run_end) begin
        drain <= 2'd2;
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
      end
    end
  end

  assign bist_en = running;
  assign bist_active = running;

  // RESULT
  // bist_fail follows the collars while bist_done is high, so that the clamped flags of the DCC
  // macros read 1 while that domain is off.
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 12'd0;
    end else begin
      if (start) begin
        bist_done <= 1'b0;
      end else if (finish) begin
        bist_done <= 1'b1;
      end

      if (finish | bist_done) begin
        bist_fail <= macro_fail;
      end
    end
  end

endmodule
