// 4-2 compressor cell
// The carry towards the next column (cout) does not depend on cin, so a row
// of these cells has no ripple path.
module tru_compressor_4to2 (
    input  wire x1,
    input  wire x2,
    input  wire x3,
    input  wire x4,
    input  wire cin,
    output wire sum,
    output wire carry,
    output wire cout
);

    wire partial;

    assign partial = x1 ^ x2 ^ x3;
    assign cout = (x1 & x2) | (x1 & x3) | (x2 & x3);
    assign sum = partial ^ x4 ^ cin;
    assign carry = (partial & x4) | (partial & cin) | (x4 & cin);

endmodule
