// Complex product a b, or a conj(b) with CONJ, in three multiplications.
// The caller forms a_sum = a_r + a_i, b_sum = b_r + b_i and b_diff = b_r - b_i,
// so that a pre-add can go into a register it already has. With k = b_r a_sum
// the real part is k - a_i b_sum and the imaginary part k - a_r b_diff, and the
// conjugate swaps b_sum and b_diff. Both parts are exact and come two cycles
// after the operands, as a tru_mult product does.
module tru_cmult #(
    parameter A_WIDTH = 13,
    parameter B_WIDTH = 12,
    parameter CONJ = 0,
    parameter A_IMAG_SKIP = 0
) (
    input  wire                     clk,
    input  wire [A_WIDTH-1:0]       a_r,
    input  wire [A_WIDTH-1:0]       a_i,
    input  wire [A_WIDTH:0]         a_sum,
    input  wire [B_WIDTH-1:0]       b_r,
    input  wire [B_WIDTH:0]         b_sum,
    input  wire [B_WIDTH:0]         b_diff,
    output wire [A_WIDTH+B_WIDTH:0] p_r,
    output wire [A_WIDTH+B_WIDTH:0] p_i
);

    localparam WIDTH = A_WIDTH + B_WIDTH + 1;
    localparam SHORT = WIDTH - A_IMAG_SKIP;

    // factors of a_i and a_r
    wire [B_WIDTH:0] imag_factor;
    wire [B_WIDTH:0] real_factor;

    generate
        if (CONJ != 0) begin : conjugate
            assign imag_factor = b_diff;
            assign real_factor = b_sum;
        end else begin : plain
            assign imag_factor = b_sum;
            assign real_factor = b_diff;
        end
    endgenerate

    // Where the low A_IMAG_SKIP bits of a_i are always zero they are left out
    // of its product, so that no register of the multiplier is constant.
    wire [WIDTH-1:0] common;
    wire [SHORT-1:0] imag_short;
    wire [WIDTH-1:0] imag_product;
    wire [WIDTH-1:0] real_product;

    tru_mult #(
        .A_WIDTH(A_WIDTH + 1),
        .B_WIDTH(B_WIDTH)
    ) u_common (
        .clk(clk),
        .a(a_sum),
        .b(b_r),
        .product(common)
    );

    tru_mult #(
        .A_WIDTH(A_WIDTH - A_IMAG_SKIP),
        .B_WIDTH(B_WIDTH + 1)
    ) u_imag (
        .clk(clk),
        .a(a_i[A_WIDTH-1:A_IMAG_SKIP]),
        .b(imag_factor),
        .product(imag_short)
    );

    tru_mult #(
        .A_WIDTH(A_WIDTH),
        .B_WIDTH(B_WIDTH + 1)
    ) u_real (
        .clk(clk),
        .a(a_r),
        .b(real_factor),
        .product(real_product)
    );

    generate
        if (A_IMAG_SKIP > 0) begin : skipped
            assign imag_product = {imag_short, {A_IMAG_SKIP{1'b0}}};
        end else begin : full
            assign imag_product = imag_short;
        end
    endgenerate

    // Both parts fit in WIDTH bits, so the differences are exact.
    assign p_r = common - imag_product;
    assign p_i = common - real_product;

endmodule
