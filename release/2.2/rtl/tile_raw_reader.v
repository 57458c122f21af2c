// Raw read-out of closed blocks as two-beat bursts of their covered parts.
module tile_raw_reader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         phase,       // bank read ports are ours while low
  input  wire         list_valid,
  input  wire [4:0]   list_head,
  output wire         list_pop,
  input  wire [63:0]  port_cov,    // slot list_head, in our cycles
  input  wire [25:0]  port_addr,
  output wire         read_enable,
  output wire [4:0]   read_slot,
  output wire [1:0]   read_row,
  input  wire [511:0] row_data,
  output wire         free_valid,
  output wire [4:0]   free_slot,
  output wire         raw_valid,
  input  wire         raw_ready,
  output wire [255:0] raw_data,
  output wire [27:0]  raw_addr,
  output wire [15:0]  raw_strobe,
  output wire         raw_last
);

  wire own = ~phase;

  // BLOCK BEING READ
  reg        block_valid;
  reg [4:0]  block_slot;
  reg [63:0] block_cov;
  reg [25:0] block_addr;
  reg [3:0]  block_rows;          // covered parts not yet issued

  // ROW IN FLIGHT
  reg        flight_valid;
  reg [4:0]  flight_slot;
  reg [1:0]  flight_row;
  reg [25:0] flight_addr;
  reg [15:0] flight_strobe;
  reg        flight_last;

  // BURST ON THE PORT
  reg         out_valid;
  reg         out_beat;
  reg         out_upper;         // beat comes from banks 4 to 7
  reg [4:0]   out_slot;
  reg [27:0]  out_addr;
  reg [15:0]  out_strobe;
  reg         out_last;
  reg [511:0] out_data;

  // SECOND BEAT HELD BACK
  reg         hold_valid;
  reg [255:0] hold_data;
  reg [27:0]  hold_addr;
  reg [15:0]  hold_strobe;
  reg [4:0]   hold_slot;
  reg         hold_last;

  // CAPTURE AND ISSUE
  // A row is taken while at most one beat is left after this cycle's
  // transfer. That beat, always the second of its burst, moves to the hold
  // register and goes out first, so a stall that ends in a cycle we do not
  // own costs no beat.
  // A row that finds no room is dropped and read again in our next cycle,
  // since the other reader overwrites the bank output flops in between.
  wire hold_leaving = hold_valid & raw_ready;
  wire out_sending = ~hold_valid & out_valid & raw_ready;
  wire out_leaving = out_sending & out_beat;
  wire out_room = ~out_valid | out_beat | (raw_ready & ~hold_valid);
  wire capture = own & flight_valid & out_room;
  wire hold_load = capture & out_valid & ~out_leaving;
  wire flight_free = ~flight_valid | capture;
  wire issue = own & flight_free & block_valid;

  wire [3:0] row_pick = block_rows & (~block_rows + 4'd1);
  wire [1:0] next_row = {row_pick[3] | row_pick[2], row_pick[3] | row_pick[1]};
  wire [3:0] rows_left = block_rows & ~row_pick;
  wire       block_done = issue & ~|rows_left;
  wire       reload = own & list_valid & (~block_valid | block_done);

  wire [3:0] port_rows;
  assign port_rows[0] = |port_cov[15:0];
  assign port_rows[1] = |port_cov[31:16];
  assign port_rows[2] = |port_cov[47:32];
  assign port_rows[3] = |port_cov[63:48];

  assign list_pop = reload;
  assign read_enable = issue | (own & flight_valid & ~capture);
  assign read_slot = issue ? block_slot : flight_slot;
  assign read_row = issue ? next_row : flight_row;

  always @(posedge clk) begin
    if (!rst_n)
      block_valid <= 1'b0;
    else if (reload)
      block_valid <= 1'b1;
    else if (block_done)
      block_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (reload) begin
      block_slot <= list_head;
      block_cov <= port_cov;
      block_addr <= port_addr;
      block_rows <= port_rows;
    end else if (issue) begin
      block_rows <= rows_left;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      flight_valid <= 1'b0;
    else if (issue)
      flight_valid <= 1'b1;
    else if (capture)
      flight_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (issue) begin
      flight_slot <= block_slot;
      flight_row <= next_row;
      flight_addr <= block_addr;
      flight_strobe <= block_cov[16*next_row +: 16];
      flight_last <= ~|rows_left;
    end
  end

  // OUTPUT
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_beat <= 1'b0;
    end else if (capture) begin
      out_valid <= 1'b1;
      out_beat <= 1'b0;
    end else if (out_sending) begin
      out_valid <= ~out_beat;
      out_beat <= 1'b1;
    end
  end

  // Odd bank rows hold their first 32 bytes in banks 4 to 7.
  always @(posedge clk) begin
    if (capture)
      out_upper <= flight_row[0];
    else if (out_sending)
      out_upper <= ~out_upper;
  end

  always @(posedge clk) begin
    if (capture) begin
      out_slot <= flight_slot;
      out_addr <= {flight_addr, flight_row};
      out_strobe <= flight_strobe;
      out_last <= flight_last;
      out_data <= row_data;
    end
  end

  // HOLD
  wire second_upper = out_beat ? out_upper : ~out_upper;

  always @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= hold_load | (hold_valid & ~raw_ready);
  end

  always @(posedge clk) begin
    if (capture) begin
      hold_data <= second_upper ? out_data[511:256] : out_data[255:0];
      hold_addr <= out_addr;
      hold_strobe <= out_strobe;
      hold_slot <= out_slot;
      hold_last <= out_last;
    end
  end

  // PORT
  wire [255:0] out_half = out_upper ? out_data[511:256] : out_data[255:0];

  assign raw_valid = hold_valid | out_valid;
  assign raw_data = hold_valid ? hold_data : out_half;
  assign raw_addr = hold_valid ? hold_addr : out_addr;
  assign raw_strobe = hold_valid ? hold_strobe : out_strobe;
  assign raw_last = hold_valid | out_beat;

  assign free_valid = (hold_leaving & hold_last) | (out_leaving & out_last);
  assign free_slot = hold_valid ? hold_slot : out_slot;

endmodule
