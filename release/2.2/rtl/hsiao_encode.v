// Hsiao SEC-DED check bits over a 24-bit metadata state word.
module hsiao_encode (
    input  wire [23:0] data,
    output wire [5:0]  check
);

    // H MATRIX
    // Data columns are the 20 weight-3 columns of six rows, then the weight-5
    // columns that leave out rows 0 to 3 (Hsiao 1970, minimum odd-weight-column
    // code). Row weights are 13 or 14, so every check bit is a 14- or 15-input
    // parity tree in the decoder.
    localparam [23:0] ROW0 = 24'he003ff;
    localparam [23:0] ROW1 = 24'hd0fc0f;
    localparam [23:0] ROW2 = 24'hb71c71;
    localparam [23:0] ROW3 = 24'h7b6592;
    localparam [23:0] ROW4 = 24'hfdaaa4;
    localparam [23:0] ROW5 = 24'hfed348;

    assign check[0] = ^(data & ROW0);
    assign check[1] = ^(data & ROW1);
    assign check[2] = ^(data & ROW2);
    assign check[3] = ^(data & ROW3);
    assign check[4] = ^(data & ROW4);
    assign check[5] = ^(data & ROW5);

endmodule
