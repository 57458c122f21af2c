// Converts the four pixels of a quad to their target format in a two-stage pipeline.
module format_encoder (
  input              clk,
  input              rst_n,

  // QUADS IN
  input              q_valid,
  output             q_ready,
  input      [2:0]   q_target,
  input      [1:0]   q_format,
  input              q_compress,
  input      [25:0]  q_block,
  input      [25:0]  q_addr,
  input      [1:0]   q_col,
  input      [2:0]   q_row,
  input      [3:0]   q_mask,
  input      [511:0] q_data,

  // PACKED QUADS OUT
  output reg         f_valid,
  input              f_ready,
  output reg [2:0]   f_target,
  output reg [1:0]   f_format,
  output reg         f_compress,
  output reg [25:0]  f_block,
  output reg [25:0]  f_addr,
  output reg [1:0]   f_col,
  output reg [2:0]   f_row,
  output reg [3:0]   f_mask,
  output reg [255:0] f_data
);

  // HANDSHAKE
  reg stage_valid;

  wire output_free = ~f_valid | f_ready;
  wire advance = stage_valid & output_free;

  assign q_ready = rst_n & (~stage_valid | output_free);

  wire accept = q_valid & q_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (q_ready) begin
      stage_valid <= q_valid;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else if (output_free) begin
      f_valid <= stage_valid;
    end
  end

  // STAGE 1 SIDEBAND
  reg [2:0]  stage_target;
  reg [1:0]  stage_format;
  reg        stage_compress;
  reg [25:0] stage_block;
  reg [25:0] stage_addr;
  reg [1:0]  stage_col;
  reg [2:0]  stage_row;
  reg [3:0]  stage_mask;

  always @(posedge clk) begin
    if (accept) begin
      stage_target <= q_target;
      stage_format <= q_format;
      stage_compress <= q_compress;
      stage_block <= q_block;
      stage_addr <= q_addr;
      stage_col <= q_col;
      stage_row <= q_row;
      stage_mask <= q_mask;
    end
  end

  // LANES
  wire [255:0] packed_quad;

  genvar pixel_index;

  generate
    for (pixel_index = 0; pixel_index < 4; pixel_index = pixel_index + 1) begin : g_lane
      format_lane u_lane (
        .clk         (clk),
        .load        (accept),
        .format      (q_format),
        .pixel       (q_data[128*pixel_index +: 128]),
        .packed_word (packed_quad[64*pixel_index +: 64])
      );
    end
  endgenerate

  // STAGE 2
  always @(posedge clk) begin
    if (advance) begin
      f_target <= stage_target;
      f_format <= stage_format;
      f_compress <= stage_compress;
      f_block <= stage_block;
      f_addr <= stage_addr;
      f_col <= stage_col;
      f_row <= stage_row;
      f_mask <= stage_mask;
      f_data <= packed_quad;
    end
  end

endmodule
