// Channel minima, delta widths and size class of a block, from its beats as they arrive.
module block_analysis #(
    parameter W = 32
) (
    input  wire           clk,
    input  wire           rst_n,

    input  wire           beat_valid,
    input  wire           beat_first,
    input  wire           beat_last,
    input  wire [3:0]     beat_kind,    // one-hot format
    input  wire [8*W-1:0] beat_data,
    input  wire           block_full,   // held from the last beat until taken

    output wire           done,         // result held until take
    input  wire           take,
    output wire [63:0]    minimum,      // min_c in bits 16c+15:16c
    output wire [19:0]    width,        // k_c in bits 5c+4:5c
    output wire [6:0]     total,        // P, the sum of the k_c
    output wire [1:0]     size_class,
    output wire           raw,
    output wire [3:0]     kind
);

    localparam LANES = W / 4;
    localparam GROUP = LANES / 2;          // lanes of one parity
    localparam FIRST = (GROUP > 4) ? 2 : 1; // candidates per parity after the first stage

    // Each 32-bit lane holds up to four fields. A 4-byte pixel is one lane with channels
    // 0 to 3 in fields 0 to 3. An RGBA16F pixel is an even lane (R, G) and an odd lane (B, A)
    // in fields 0 and 1, so its channels 2 and 3 are the odd lanes' fields 0 and 1. Minima and
    // maxima are therefore reduced per field and per lane parity.

    function [15:0] smaller;
        input [15:0] a;
        input [15:0] b;
        begin
            smaller = (a < b) ? a : b;
        end
    endfunction

    function [15:0] larger;
        input [15:0] a;
        input [15:0] b;
        begin
            larger = (a > b) ? a : b;
        end
    endfunction

    function [4:0] bit_length;
        input [15:0] value;
        integer i;
        begin
            bit_length = 5'd0;
            for (i = 0; i < 16; i = i + 1) begin
                if (value[i]) begin
                    bit_length = i[4:0] + 5'd1;
                end
            end
        end
    endfunction

    // FIELD EXTRACTION
    // Fields of lane i at bits 50i: field 0 (16 bits), field 1 (16), field 2 (10), field 3 (8).
    wire [50*LANES-1:0] fields;

    genvar i;
    genvar f;
    genvar p;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : lane
            wire [31:0] word = beat_data[32*i+31:32*i];

            wire [15:0] field0 = ({16{beat_kind[0]}} & {8'd0, word[7:0]})
                               | ({16{beat_kind[1]}} & {6'd0, word[9:0]})
                               | ({16{beat_kind[2]}} & {5'd0, word[10:0]})
                               | ({16{beat_kind[3]}} & word[15:0]);
            wire [15:0] field1 = ({16{beat_kind[0]}} & {8'd0, word[15:8]})
                               | ({16{beat_kind[1]}} & {6'd0, word[19:10]})
                               | ({16{beat_kind[2]}} & {5'd0, word[21:11]})
                               | ({16{beat_kind[3]}} & word[31:16]);
            wire [9:0]  field2 = ({10{beat_kind[0]}} & {2'd0, word[23:16]})
                               | ({10{beat_kind[1]}} & word[29:20])
                               | ({10{beat_kind[2]}} & word[31:22]);
            wire [7:0]  field3 = ({8{beat_kind[0]}} & word[31:24])
                               | ({8{beat_kind[1]}} & {6'd0, word[31:30]});

            assign fields[50*i+49:50*i] = {field3, field2, field1, field0};
        end
    endgenerate

    // STAGE 1: REDUCE EACH PARITY GROUP TO FIRST CANDIDATES
    // Two compare levels a stage. The first level shares one comparator between the minimum
    // and the maximum. A group of eight (W = 64) takes a third level in stage 1b. Fields 2 and 3
    // only exist in the 4-byte formats, with 10 and 8 bits, and are kept at that width.
    reg                   stage1_valid;
    reg                   stage1_first;
    reg                   stage1_last;
    reg  [3:0]            stage1_kind;
    wire [16*FIRST*8-1:0] stage1_min;      // [parity][field][candidate], 16 bits each
    wire [16*FIRST*8-1:0] stage1_max;

    always @(posedge clk) begin
        stage1_first <= beat_first;
        stage1_last <= beat_last;
        stage1_kind <= beat_kind;
    end

    generate
        for (p = 0; p < 2; p = p + 1) begin : parity
            for (f = 0; f < 4; f = f + 1) begin : field
                localparam BITS = (f < 2) ? 16 : (f == 2) ? 10 : 8;
                localparam AT = 16 * f - ((f == 3) ? 6 : 0);
                wire [BITS*GROUP-1:0]   values;
                wire [BITS*GROUP/2-1:0] min_level;
                wire [BITS*GROUP/2-1:0] max_level;
                wire [BITS*FIRST-1:0]   min_next;
                wire [BITS*FIRST-1:0]   max_next;
                reg  [BITS*FIRST-1:0]   min_held;
                reg  [BITS*FIRST-1:0]   max_held;

                for (i = 0; i < GROUP; i = i + 1) begin : member
                    assign values[BITS*i+BITS-1:BITS*i] = fields[50*(2*i+p)+AT+BITS-1:50*(2*i+p)+AT];
                end

                for (i = 0; i < GROUP / 2; i = i + 1) begin : pair
                    wire [BITS-1:0] a = values[2*BITS*i+BITS-1:2*BITS*i];
                    wire [BITS-1:0] b = values[2*BITS*i+2*BITS-1:2*BITS*i+BITS];
                    wire            less = a < b;

                    assign min_level[BITS*i+BITS-1:BITS*i] = less ? a : b;
                    assign max_level[BITS*i+BITS-1:BITS*i] = less ? b : a;
                end

                if (GROUP == 2) begin : two
                    assign min_next = min_level;
                    assign max_next = max_level;
                end else begin : tree
                    for (i = 0; i < FIRST; i = i + 1) begin : candidate
                        wire [BITS-1:0] min_a = min_level[2*BITS*i+BITS-1:2*BITS*i];
                        wire [BITS-1:0] min_b = min_level[2*BITS*i+2*BITS-1:2*BITS*i+BITS];
                        wire [BITS-1:0] max_a = max_level[2*BITS*i+BITS-1:2*BITS*i];
                        wire [BITS-1:0] max_b = max_level[2*BITS*i+2*BITS-1:2*BITS*i+BITS];

                        assign min_next[BITS*i+BITS-1:BITS*i] = (min_a < min_b) ? min_a : min_b;
                        assign max_next[BITS*i+BITS-1:BITS*i] = (max_a > max_b) ? max_a : max_b;
                    end
                end

                always @(posedge clk) begin
                    min_held <= min_next;
                    max_held <= max_next;
                end

                for (i = 0; i < FIRST; i = i + 1) begin : slot
                    assign stage1_min[16*(FIRST*(4*p+f)+i)+15:16*(FIRST*(4*p+f)+i)] = {{(16-BITS){1'b0}}, min_held[BITS*i+BITS-1:BITS*i]};
                    assign stage1_max[16*(FIRST*(4*p+f)+i)+15:16*(FIRST*(4*p+f)+i)] = {{(16-BITS){1'b0}}, max_held[BITS*i+BITS-1:BITS*i]};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= beat_valid;
        end
    end

    // STAGE 1B
    wire         group_valid;
    wire         group_first;
    wire         group_last;
    wire [3:0]   group_kind;
    wire [127:0] group_min;                // [parity][field]
    wire [127:0] group_max;

    generate
        if (FIRST == 2) begin : third_level
            reg          held_valid;
            reg          held_first;
            reg          held_last;
            reg  [3:0]   held_kind;
            wire [127:0] held_min;
            wire [127:0] held_max;

            for (i = 0; i < 8; i = i + 1) begin : entry
                localparam BITS = (i % 4 < 2) ? 16 : (i % 4 == 2) ? 10 : 8;
                wire [BITS-1:0] min_a = stage1_min[32*i+BITS-1:32*i];
                wire [BITS-1:0] min_b = stage1_min[32*i+16+BITS-1:32*i+16];
                wire [BITS-1:0] max_a = stage1_max[32*i+BITS-1:32*i];
                wire [BITS-1:0] max_b = stage1_max[32*i+16+BITS-1:32*i+16];
                reg  [BITS-1:0] low;
                reg  [BITS-1:0] high;

                always @(posedge clk) begin
                    low <= (min_a < min_b) ? min_a : min_b;
                    high <= (max_a > max_b) ? max_a : max_b;
                end

                if (BITS == 16) begin : full
                    assign held_min[16*i+15:16*i] = low;
                    assign held_max[16*i+15:16*i] = high;
                end else begin : narrow
                    assign held_min[16*i+15:16*i] = {{(16-BITS){1'b0}}, low};
                    assign held_max[16*i+15:16*i] = {{(16-BITS){1'b0}}, high};
                end
            end

            always @(posedge clk) begin
                held_first <= stage1_first;
                held_last <= stage1_last;
                held_kind <= stage1_kind;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    held_valid <= 1'b0;
                end else begin
                    held_valid <= stage1_valid;
                end
            end

            assign group_valid = held_valid;
            assign group_first = held_first;
            assign group_last = held_last;
            assign group_kind = held_kind;
            assign group_min = held_min;
            assign group_max = held_max;
        end else begin : two_levels
            assign group_valid = stage1_valid;
            assign group_first = stage1_first;
            assign group_last = stage1_last;
            assign group_kind = stage1_kind;
            assign group_min = stage1_min;
            assign group_max = stage1_max;
        end
    endgenerate

    // STAGE 2: ACCUMULATE PER CHANNEL
    // Both candidates and the running value are compared at once, so the stage has one compare level.
    wire        eight = group_kind[3];
    wire [63:0] next_min;
    wire [63:0] next_max;
    reg  [63:0] running_min;
    reg  [63:0] running_max;
    reg         block_end;
    reg  [3:0]  block_kind;

    generate
        for (f = 0; f < 4; f = f + 1) begin : channel
            wire [15:0] even_min = group_min[16*f+15:16*f];
            wire [15:0] odd_min = group_min[16*(4+f)+15:16*(4+f)];
            wire [15:0] even_max = group_max[16*f+15:16*f];
            wire [15:0] odd_max = group_max[16*(4+f)+15:16*(4+f)];
            wire [15:0] wide_min = (f < 2) ? group_min[16*f+15:16*f] : group_min[16*(2+f)+15:16*(2+f)];
            wire [15:0] wide_max = (f < 2) ? group_max[16*f+15:16*f] : group_max[16*(2+f)+15:16*(2+f)];
            wire [15:0] x_min = eight ? wide_min : even_min;
            wire [15:0] y_min = eight ? wide_min : odd_min;
            wire [15:0] x_max = eight ? wide_max : even_max;
            wire [15:0] y_max = eight ? wide_max : odd_max;
            wire [15:0] held_min = running_min[16*f+15:16*f];
            wire [15:0] held_max = running_max[16*f+15:16*f];
            wire        keep_min = !group_first && held_min < x_min && held_min < y_min;
            wire        keep_max = !group_first && held_max > x_max && held_max > y_max;

            assign next_min[16*f+15:16*f] = keep_min ? held_min : smaller(x_min, y_min);
            assign next_max[16*f+15:16*f] = keep_max ? held_max : larger(x_max, y_max);
        end
    endgenerate

    always @(posedge clk) begin
        if (group_valid) begin
            running_min <= next_min;
            running_max <= next_max;
        end
        block_kind <= group_kind;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            block_end <= 1'b0;
        end else begin
            block_end <= group_valid && group_last;
        end
    end

    // STAGE 3: DELTA WIDTHS
    // The result waits here until the encoder takes it. The next block cannot end meanwhile,
    // because its last beat only enters the delay line after this block's first has left.
    reg         widths_valid;
    reg  [63:0] widths_min;
    reg  [19:0] widths;
    reg  [3:0]  widths_kind;

    wire [19:0] range_width;

    generate
        for (f = 0; f < 4; f = f + 1) begin : range
            wire [15:0] span = running_max[16*f+15:16*f] - running_min[16*f+15:16*f];

            assign range_width[5*f+4:5*f] = bit_length(span);
        end
    endgenerate

    always @(posedge clk) begin
        if (block_end) begin
            widths_min <= running_min;
            widths <= range_width;
            widths_kind <= block_kind;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            widths_valid <= 1'b0;
        end else if (block_end) begin
            widths_valid <= 1'b1;
        end else if (take) begin
            widths_valid <= 1'b0;
        end
    end

    // SIZE CLASS
    // The class is the smallest of 64, 128 or 192 bytes that holds 128 + n P bits.
    wire [6:0] sum = {2'b00, widths[4:0]} + {2'b00, widths[9:5]} + {2'b00, widths[14:10]} + {2'b00, widths[19:15]};
    wire       wide_pixels = widths_kind[3];
    reg  [1:0] fit;

    always @* begin
        if (wide_pixels) begin
            fit = (sum <= 7'd12) ? 2'd1 : (sum <= 7'd28) ? 2'd2 : (sum <= 7'd44) ? 2'd3 : 2'd0;
        end else begin
            fit = (sum <= 7'd6) ? 2'd1 : (sum <= 7'd14) ? 2'd2 : (sum <= 7'd22) ? 2'd3 : 2'd0;
        end
    end

    assign done = widths_valid;
    assign minimum = widths_min;
    assign width = widths;
    assign total = sum;
    assign size_class = fit;
    assign raw = !block_full || fit == 2'd0;
    assign kind = widths_kind;

endmodule
