// Converts one FP32 channel to the UNORM or small float field of the target format.
module format_channel #(
  parameter CHANNEL = 0                     // 0 R, 1 G, 2 B, 3 A
) (
  input             clk,
  input             load,                   // stage 1 enable
  input      [1:0]  format,                 // with value, before stage 1
  input      [31:0] value,
  input      [1:0]  stage_format,           // format of the word in stage 1
  output reg [15:0] result                  // field, right aligned
);

  localparam CLASS_ROUND = 2'd0;
  localparam CLASS_ZERO  = 2'd1;
  localparam CLASS_MAX   = 2'd2;            // UNORM maximum or infinity
  localparam CLASS_NAN   = 2'd3;

  // The 11-bit float of R and G drops 4 mantissa bits of binary16, the 10-bit float of B drops 5.
  localparam SMALL_DROP  = (CHANNEL == 2) ? 5 : 4;
  localparam SMALL_WIDTH = (CHANNEL == 2) ? 10 : 11;

  // RGB10A2 alpha has 2 bits.
  localparam WIDE_BITS   = (CHANNEL == 3) ? 2 : 10;

  // INPUT FIELDS
  wire        sign = value[31];
  wire [7:0]  exponent = value[30:23];
  wire [22:0] fraction = value[22:0];

  wire is_nan = (&exponent) & (|fraction);
  wire is_zero = ~|exponent;                // FP32 subnormals round to zero in every format
  wire is_unorm = ~format[1];
  wire is_half = &format;

  // CLASS
  reg [1:0] value_class;

  always @* begin
    if (is_nan & ~is_unorm) begin
      value_class = CLASS_NAN;
    end else if (is_nan | is_zero | (sign & ~is_half)) begin
      value_class = CLASS_ZERO;
    end else if (is_unorm ? (exponent >= 8'd127) : (exponent >= 8'd143)) begin
      value_class = CLASS_MAX;
    end else begin
      value_class = CLASS_ROUND;
    end
  end

  // RIGHT SHIFT AMOUNT
  // The window moves right by 136 - n - exponent for UNORM of n bits and by 113 - exponent for a
  // float that turns subnormal. Past 13 nothing reaches the guard bit, so the amount stops there.
  reg [8:0] shift_limit;

  always @* begin
    case (format)
      2'd0:    shift_limit = 9'd128;
      2'd1:    shift_limit = 9'd136 - WIDE_BITS;
      default: shift_limit = 9'd113;
    endcase
  end

  wire [8:0] shift_difference = shift_limit - {1'b0, exponent};
  wire       shift_negative = shift_difference[8];
  wire       shift_large = (shift_difference[7:0] > 8'd13);

  reg [3:0] shift_amount;

  always @* begin
    if (shift_negative) begin
      shift_amount = 4'd0;
    end else if (shift_large) begin
      shift_amount = 4'd13;
    end else begin
      shift_amount = shift_difference[3:0];
    end
  end

  // SIGNIFICAND
  // UNORM takes x (2^n - 1) as M 2^10 - M 2^(10 - n), so every UNORM width rounds at the same bit.
  wire [23:0] mantissa = {1'b1, fraction};
  wire [33:0] scaled = {mantissa, 10'd0};

  reg [33:0] correction;

  always @* begin
    if (format[0]) begin
      correction = {10'd0, mantissa} << (10 - WIDE_BITS);
    end else begin
      correction = {8'd0, mantissa, 2'd0};
    end
  end

  // Only the window above the binary16 guard bit is kept, so the low half becomes a borrow.
  wire        unorm_borrow = scaled[22:0] < correction[22:0];
  wire [10:0] unorm_high = scaled[33:23] - correction[33:23] - {10'd0, unorm_borrow};
  wire [11:0] window = is_unorm ? {1'b0, unorm_high} : {1'b1, fraction[22:12]};

  // STICKY BELOW THE BINARY16 GUARD BIT
  // The low bits of a difference are zero exactly when the low bits of its operands match,
  // so the UNORM sticky is taken from the operands and runs beside the subtractor.
  wire [34:0] sticky_source = is_unorm ? {1'b0, scaled ^ correction} : {1'b1, fraction, 11'd0};

  reg [34:0] sticky_mask;
  integer    bit_index;

  always @* begin
    for (bit_index = 0; bit_index < 35; bit_index = bit_index + 1) begin
      sticky_mask[bit_index] = (bit_index < 23 + {28'd0, shift_amount});
    end
  end

  wire sticky = |(sticky_source & sticky_mask);

  // binary16 exponent field, exponent - 112
  wire [4:0] half_exponent = exponent[4:0] - 5'd16;

  // STAGE 1
  reg        stage_sign;
  reg [1:0]  stage_class;
  reg [4:0]  stage_exponent;
  reg [11:0] stage_window;
  reg [3:0]  stage_shift;
  reg        stage_sticky;

  always @(posedge clk) begin
    if (load) begin
      stage_sign <= sign;
      stage_class <= value_class;
      stage_exponent <= half_exponent;
      stage_window <= window;
      stage_shift <= shift_amount;
      stage_sticky <= sticky;
    end
  end

  // ALIGN
  wire [11:0] aligned = stage_window >> stage_shift;

  // ROUND TO NEAREST EVEN
  wire small_float = (stage_format == 2'd2) && (CHANNEL != 3);

  reg [9:0] low_mask;
  reg       guard;
  reg       lower_sticky;
  reg       lsb;

  always @* begin
    if (small_float && (SMALL_DROP == 5)) begin
      low_mask = 10'b00000_11111;
      guard = aligned[5];
      lower_sticky = |aligned[4:0];
      lsb = aligned[6];
    end else if (small_float) begin
      low_mask = 10'b00000_01111;
      guard = aligned[4];
      lower_sticky = |aligned[3:0];
      lsb = aligned[5];
    end else begin
      low_mask = 10'd0;
      guard = aligned[0];
      lower_sticky = 1'b0;
      lsb = aligned[1];
    end
  end

  wire round_up = guard & (stage_sticky | lower_sticky | lsb);

  // The hidden bit is left in place only for a normal float, where it selects the exponent.
  // Setting the dropped bits lets a plain increment carry into the kept ones.
  wire [4:0]  field_exponent = aligned[11] ? stage_exponent : 5'd0;
  wire [14:0] field = {field_exponent, aligned[10:1] | low_mask};
  wire [14:0] incremented = field + {14'd0, round_up};
  wire [14:0] rounded = incremented & ~{5'd0, low_mask};

  // RESULT
  always @* begin
    case (stage_format)
      2'd0: begin
        case (stage_class)
          CLASS_ROUND: result = {6'd0, rounded[9:0]};
          CLASS_MAX:   result = 16'h00FF;
          default:     result = 16'h0000;
        endcase
      end
      2'd1: begin
        case (stage_class)
          CLASS_ROUND: result = {6'd0, rounded[9:0]};
          CLASS_MAX:   result = (16'h0001 << WIDE_BITS) - 16'h0001;
          default:     result = 16'h0000;
        endcase
      end
      2'd2: begin
        case (stage_class)
          CLASS_ROUND: result = ({11'd0, rounded[14:10]} << (SMALL_WIDTH - 5)) | ({6'd0, rounded[9:0]} >> SMALL_DROP);
          CLASS_MAX:   result = 16'h001F << (SMALL_WIDTH - 5);
          CLASS_NAN:   result = 16'h003F << (SMALL_WIDTH - 6);
          default:     result = 16'h0000;
        endcase
      end
      default: begin
        case (stage_class)
          CLASS_ROUND: result = {stage_sign, rounded};
          CLASS_MAX:   result = {stage_sign, 15'h7C00};
          CLASS_NAN:   result = {stage_sign, 15'h7E00};
          default:     result = {stage_sign, 15'h0000};
        endcase
      end
    endcase
  end

endmodule
