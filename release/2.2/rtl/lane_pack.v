// One 32-bit lane of a beat: channel deltas closed up to their widths, or the word unchanged.
module lane_pack (
    input  wire [31:0] word,
    input  wire [3:0]  kind,       // one-hot format: RGBA8, RGB10A2, R11G11B10, RGBA16F half
    input  wire        raw,
    input  wire [15:0] minimum0,   // block minimum of each field's channel
    input  wire [15:0] minimum1,
    input  wire [9:0]  minimum2,
    input  wire [7:0]  minimum3,
    input  wire [4:0]  shift1,     // packed position of field 1
    input  wire [4:0]  shift2,     // field 2
    input  wire [4:0]  shift3,     // field 3
    output wire [31:0] result
);

    // FIELDS
    wire [15:0] field0 = ({16{kind[0]}} & {8'd0, word[7:0]})
                       | ({16{kind[1]}} & {6'd0, word[9:0]})
                       | ({16{kind[2]}} & {5'd0, word[10:0]})
                       | ({16{kind[3]}} & word[15:0]);
    wire [15:0] field1 = ({16{kind[0]}} & {8'd0, word[15:8]})
                       | ({16{kind[1]}} & {6'd0, word[19:10]})
                       | ({16{kind[2]}} & {5'd0, word[21:11]})
                       | ({16{kind[3]}} & word[31:16]);
    wire [9:0]  field2 = ({10{kind[0]}} & {2'd0, word[23:16]})
                       | ({10{kind[1]}} & word[29:20])
                       | ({10{kind[2]}} & word[31:22]);
    wire [7:0]  field3 = ({8{kind[0]}} & word[31:24])
                       | ({8{kind[1]}} & {6'd0, word[31:30]});

    // DELTAS
    // Every field is at least its minimum, so no subtraction borrows. An absent field has a
    // zero minimum and stays zero.
    wire [15:0] delta0 = field0 - minimum0;
    wire [15:0] delta1 = field1 - minimum1;
    wire [9:0]  delta2 = field2 - minimum2;
    wire [7:0]  delta3 = field3 - minimum3;

    // CLOSE UP
    // A delta has no bits above its width, so the shifted fields only need OR-ing.
    wire [31:0] moved1 = {16'd0, delta1} << shift1;
    wire [31:0] moved2 = {22'd0, delta2} << shift2;
    wire [31:0] moved3 = {24'd0, delta3} << shift3;

    assign result = raw ? word : ({16'd0, delta0} | moved1 | moved2 | moved3);

endmodule
