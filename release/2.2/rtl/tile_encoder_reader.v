// Encoder read-out of closed blocks in W-byte beats with the block sideband.
module tile_encoder_reader #(
  parameter W = 32
) (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           phase,       // bank read ports are ours while high
  input  wire           list_valid,
  input  wire [4:0]     list_head,
  output wire           list_pop,
  output wire [4:0]     port_slot,
  input  wire [2:0]     port_target, // slot port_slot of the previous cycle
  input  wire [1:0]     port_format,
  input  wire [25:0]    port_block,
  input  wire [25:0]    port_addr,
  input  wire [63:0]    port_cov,
  output wire           read_enable,
  output wire [4:0]     read_slot,
  output wire [1:0]     read_row,
  input  wire [511:0]   row_data,
  output wire           free_valid,
  output wire [4:0]     free_slot,
  output wire           blk_valid,
  input  wire           blk_ready,
  output wire [8*W-1:0] blk_data,
  output wire           blk_last,
  output wire [2:0]     blk_target,
  output wire [1:0]     blk_format,
  output wire [25:0]    blk_addr,
  output wire [25:0]    blk_block,
  output wire           blk_full,
  output wire [63:0]    blk_strobe
);

  localparam LAST_BEAT = 64 / W - 1;

  wire own = phase;

  // ROW IN FLIGHT
  reg       flight_valid;
  reg [4:0] flight_slot;
  reg [1:0] flight_row;

  // ROW ON THE PORT
  reg         out_valid;
  reg [1:0]   out_beat;
  reg [1:0]   out_row;
  reg         out_upper;         // beat comes from banks 4 to 7
  reg [4:0]   out_slot;
  reg [511:0] out_data;

  // BLOCK SIDEBAND
  reg [2:0]  side_target;
  reg [1:0]  side_format;
  reg [25:0] side_block;
  reg [25:0] side_addr;
  reg        side_full;
  reg [63:0] side_strobe;

  // CAPTURE AND ISSUE
  // Every row of the block is read, covered or not. A row that arrives while
  // the output is busy is read again in our next cycle.
  wire row_end = out_beat == LAST_BEAT[1:0];
  wire out_leaving = out_valid & row_end & blk_ready;
  wire capture = own & flight_valid & (~out_valid | out_leaving);
  wire flight_free = ~flight_valid | capture;
  wire more_rows = flight_valid & (flight_row != 2'd3);
  wire step = capture & more_rows;
  wire start = own & flight_free & ~more_rows & list_valid;

  assign list_pop = start;
  assign port_slot = flight_slot;
  assign read_enable = start | step | (own & flight_valid & ~capture);
  assign read_slot = start ? list_head : flight_slot;
  assign read_row = start ? 2'd0 : flight_row + {1'b0, step};

  always @(posedge clk) begin
    if (!rst_n)
      flight_valid <= 1'b0;
    else if (start)
      flight_valid <= 1'b1;
    else if (capture && !more_rows)
      flight_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (start) begin
      flight_slot <= list_head;
      flight_row <= 2'd0;
    end else if (step) begin
      flight_row <= flight_row + 2'd1;
    end
  end

  // OUTPUT
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_beat <= 2'd0;
    end else if (capture) begin
      out_valid <= 1'b1;
      out_beat <= 2'd0;
    end else if (out_valid && blk_ready) begin
      out_valid <= ~row_end;
      out_beat <= out_beat + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (capture) begin
      out_row <= flight_row;
      out_slot <= flight_slot;
      out_data <= row_data;
    end
  end

  always @(posedge clk) begin
    if (capture && flight_row == 2'd0) begin
      side_target <= port_target;
      side_format <= port_format;
      side_block <= port_block;
      side_addr <= port_addr;
      side_full <= &port_cov;
      side_strobe <= port_cov;
    end
  end

  // BEAT SELECT
  // Odd bank rows hold their first 32 bytes in banks 4 to 7. The half moves
  // on after every 32 bytes sent.
  wire half_end = (W == 16) ? out_beat[0] : 1'b1;

  always @(posedge clk) begin
    if (capture)
      out_upper <= flight_row[0];
    else if (out_valid && blk_ready && half_end)
      out_upper <= ~out_upper;
  end

  generate
    if (W == 64) begin : full_row
      assign blk_data = out_upper ? {out_data[255:0], out_data[511:256]} : out_data;
    end else if (W == 32) begin : half_row
      assign blk_data = out_upper ? out_data[511:256] : out_data[255:0];
    end else begin : quarter_row
      wire [255:0] half_data = out_upper ? out_data[511:256] : out_data[255:0];
      assign blk_data = out_beat[0] ? half_data[255:128] : half_data[127:0];
    end
  endgenerate

  assign blk_valid = out_valid;
  assign blk_last = row_end & (out_row == 2'd3);
  assign blk_target = side_target;
  assign blk_format = side_format;
  assign blk_block = side_block;
  assign blk_addr = side_addr;
  assign blk_full = side_full;
  assign blk_strobe = side_strobe;

  assign free_valid = out_leaving & (out_row == 2'd3);
  assign free_slot = out_slot;

endmodule
