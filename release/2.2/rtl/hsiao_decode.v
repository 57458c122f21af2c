// Hsiao SEC-DED syndrome decode and single-bit correction of a metadata state word.
module hsiao_decode (
    input  wire [29:0] word,       // check bits 29:24, state bits 23:0
    output wire [23:0] data,
    output wire        single_error,
    output wire        double_error
);

    // H MATRIX
    // Same rows as hsiao_encode.
    localparam [23:0] ROW0 = 24'he003ff;
    localparam [23:0] ROW1 = 24'hd0fc0f;
    localparam [23:0] ROW2 = 24'hb71c71;
    localparam [23:0] ROW3 = 24'h7b6592;
    localparam [23:0] ROW4 = 24'hfdaaa4;
    localparam [23:0] ROW5 = 24'hfed348;

    // SYNDROME
    wire [5:0] syndrome;

    assign syndrome[0] = ^(word[23:0] & ROW0) ^ word[24];
    assign syndrome[1] = ^(word[23:0] & ROW1) ^ word[25];
    assign syndrome[2] = ^(word[23:0] & ROW2) ^ word[26];
    assign syndrome[3] = ^(word[23:0] & ROW3) ^ word[27];
    assign syndrome[4] = ^(word[23:0] & ROW4) ^ word[28];
    assign syndrome[5] = ^(word[23:0] & ROW5) ^ word[29];

    // CORRECTION
    wire [23:0] flip;

    genvar j;
    generate
        for (j = 0; j < 24; j = j + 1) begin : column
            assign flip[j] = syndrome == {ROW5[j], ROW4[j], ROW3[j], ROW2[j], ROW1[j], ROW0[j]};
        end
    endgenerate

    assign data = word[23:0] ^ flip;

    // CLASSIFICATION
    // An odd syndrome is a single error, except the two weight-5 patterns that
    // are no column (6'h1f and 6'h2f), which only three or more errors give.
    wire odd = ^syndrome;
    wire unused = syndrome == 6'h1f || syndrome == 6'h2f;

    assign single_error = odd && !unused;
    assign double_error = syndrome != 6'd0 && !single_error;

endmodule
