// Complex multiply by a 12-bit twiddle, rnd(x Wr - y Wi, 11) + j rnd(x Wi + y Wr, 11)
// The four products take two cycles and the sums with their rounding a
// third. OUT_WIDTH bits of the result are kept, which must hold every value.
// Where a table's Wi values are all multiples of 2^IMAG_SKIP, those low bits
// are left out of the Wi products, so that no register of theirs is constant.
module tru_twiddle_mult #(
    parameter IN_WIDTH = 13,
    parameter OUT_WIDTH = 14,
    parameter IMAG_SKIP = 0
) (
    input  wire                 clk,
    input  wire [5:0]           in_beat,
    input  wire [IN_WIDTH-1:0]  in_i,
    input  wire [IN_WIDTH-1:0]  in_q,
    input  wire [11:0]          w_r,
    input  wire [11:0]          w_i,
    output wire [5:0]           out_beat,
    output wire [OUT_WIDTH-1:0] out_i,
    output wire [OUT_WIDTH-1:0] out_q
);

    localparam LATENCY = 3;
    localparam PRODUCT = IN_WIDTH + 12;
    localparam SHORT = PRODUCT - IMAG_SKIP;
    localparam [PRODUCT:0] HALF = 1 << 10;

    wire [PRODUCT-1:0] i_by_r;
    wire [SHORT-1:0] q_by_i;
    wire [SHORT-1:0] i_by_i;
    wire [PRODUCT-1:0] q_by_r;

    tru_mult #(
        .A_WIDTH(IN_WIDTH),
        .B_WIDTH(12)
    ) u_i_by_r (
        .clk(clk),
        .a(in_i),
        .b(w_r),
        .product(i_by_r)
    );

    tru_mult #(
        .A_WIDTH(IN_WIDTH),
        .B_WIDTH(12 - IMAG_SKIP)
    ) u_q_by_i (
        .clk(clk),
        .a(in_q),
        .b(w_i[11:IMAG_SKIP]),
        .product(q_by_i)
    );

    tru_mult #(
        .A_WIDTH(IN_WIDTH),
        .B_WIDTH(12 - IMAG_SKIP)
    ) u_i_by_i (
        .clk(clk),
        .a(in_i),
        .b(w_i[11:IMAG_SKIP]),
        .product(i_by_i)
    );

    tru_mult #(
        .A_WIDTH(IN_WIDTH),
        .B_WIDTH(12)
    ) u_q_by_r (
        .clk(clk),
        .a(in_q),
        .b(w_r),
        .product(q_by_r)
    );

    // sums one bit wider than a product, rounded half up
    wire [PRODUCT:0] q_by_i_full;
    wire [PRODUCT:0] i_by_i_full;
    wire [PRODUCT:0] real_sum;
    wire [PRODUCT:0] imag_sum;

    assign q_by_i_full = {{(IMAG_SKIP + 1){q_by_i[SHORT-1]}}, q_by_i} << IMAG_SKIP;
    assign i_by_i_full = {{(IMAG_SKIP + 1){i_by_i[SHORT-1]}}, i_by_i} << IMAG_SKIP;
    assign real_sum = {i_by_r[PRODUCT-1], i_by_r} - q_by_i_full + HALF;
    assign imag_sum = i_by_i_full + {q_by_r[PRODUCT-1], q_by_r} + HALF;

    reg [OUT_WIDTH-1:0] out_i_reg;
    reg [OUT_WIDTH-1:0] out_q_reg;
    reg [5:0] beat_reg [0:LATENCY-1];

    always @(posedge clk) begin
        out_i_reg <= real_sum[OUT_WIDTH+10:11];
        out_q_reg <= imag_sum[OUT_WIDTH+10:11];
    end

    // beat alongside the products
    integer step;
    always @(posedge clk) begin
        beat_reg[0] <= in_beat;
        for (step = 1; step < LATENCY; step = step + 1)
            beat_reg[step] <= beat_reg[step-1];
    end

    assign out_i = out_i_reg;
    assign out_q = out_q_reg;
    assign out_beat = beat_reg[LATENCY-1];

endmodule
