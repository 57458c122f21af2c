// Output clamp of the DCC domain, built from plain gates in the default domain.
module dcc_clamp #(
    parameter WIDTH = 1,
    parameter CLAMP_VALUE = 0
) (
    input  [WIDTH-1:0] in,
    input              clamp_open,
    output [WIDTH-1:0] out
);

    generate
        if (CLAMP_VALUE == 0) begin : clamp_low
            assign out = in & {WIDTH{clamp_open}};
        end else begin : clamp_high
            assign out = in | {WIDTH{~clamp_open}};
        end
    endgenerate

endmodule
