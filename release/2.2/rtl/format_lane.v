// Packs one FP32 RGBA pixel into the storage word of its target format.
module format_lane (
  input              clk,
  input              load,                  // stage 1 enable
  input      [1:0]   format,
  input      [127:0] pixel,                 // R in the low 32 bits, then G, B, A
  output reg [63:0]  packed_word            // from stage 1, registered by the encoder
);

  reg [1:0] stage_format;

  always @(posedge clk) begin
    if (load) begin
      stage_format <= format;
    end
  end

  // CHANNELS
  wire [15:0] red;
  wire [15:0] green;
  wire [15:0] blue;
  wire [15:0] alpha;

  format_channel #(.CHANNEL(0)) u_red (
    .clk          (clk),
    .load         (load),
    .format       (format),
    .value        (pixel[31:0]),
    .stage_format (stage_format),
    .result       (red)
  );

  format_channel #(.CHANNEL(1)) u_green (
    .clk          (clk),
    .load         (load),
    .format       (format),
    .value        (pixel[63:32]),
    .stage_format (stage_format),
    .result       (green)
  );

  format_channel #(.CHANNEL(2)) u_blue (
    .clk          (clk),
    .load         (load),
    .format       (format),
    .value        (pixel[95:64]),
    .stage_format (stage_format),
    .result       (blue)
  );

  format_channel #(.CHANNEL(3)) u_alpha (
    .clk          (clk),
    .load         (load),
    .format       (format),
    .value        (pixel[127:96]),
    .stage_format (stage_format),
    .result       (alpha)
  );

  // PACK
  always @* begin
    case (stage_format)
      2'd0:    packed_word = {32'd0, alpha[7:0], blue[7:0], green[7:0], red[7:0]};
      2'd1:    packed_word = {32'd0, alpha[1:0], blue[9:0], green[9:0], red[9:0]};
      2'd2:    packed_word = {32'd0, blue[9:0], green[10:0], red[10:0]};
      default: packed_word = {alpha, blue, green, red};
    endcase
  end

endmodule
