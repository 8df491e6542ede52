// Radix-4 Booth partial product row
// The row is d * a in one's complement with its sign bit inverted. The
// caller adds neg at the row's lowest column and a constant that takes back
// the inverted sign bits.
module tru_booth_row #(
    parameter A_WIDTH = 14
) (
    input  wire [A_WIDTH-1:0] a,
    input  wire [2:0]         group,
    output wire [A_WIDTH:0]   row,
    output wire               neg
);

    wire one;
    wire two;
    wire [A_WIDTH:0] multiplicand;
    wire [A_WIDTH:0] doubled;
    wire [A_WIDTH:0] magnitude;
    wire [A_WIDTH:0] partial;

    // digit decode
    assign one = group[0] ^ group[1];
    assign two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
    assign neg = group[2];

    // select a or 2a, then complement
    assign multiplicand = {a[A_WIDTH-1], a};
    assign doubled = {a, 1'b0};
    assign magnitude = ({(A_WIDTH + 1){one}} & multiplicand) | ({(A_WIDTH + 1){two}} & doubled);
    assign partial = magnitude ^ {(A_WIDTH + 1){neg}};

    assign row = {~partial[A_WIDTH], partial[A_WIDTH-1:0]};

endmodule
