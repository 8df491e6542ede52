// Complex multiply by a 12-bit twiddle, rnd(x Wr - y Wi, 11) + j rnd(x Wi + y Wr, 11)
// The three products of tru_cmult take two cycles and the rounding a third.
// OUT_WIDTH bits of the result are kept, which must hold every value. The
// pre-adds sit in front of the multipliers, and one operand needs one of them
// while the other needs two. We give the single one to whichever side leaves
// the smaller multipliers. Where a table's Wi values are all multiples of
// 2^IMAG_SKIP and the twiddle takes the single pre-add, those low bits are
// left out of the Wi product.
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
    localparam [PRODUCT:0] HALF = 1 << 10;

    // Booth rows times row width, as a measure of a multiplier's size
    function integer mult_size;
        input integer a_width;
        input integer b_width;
        begin
            if (a_width < b_width)
                mult_size = ((a_width + 1) / 2) * (b_width + 1);
            else
                mult_size = ((b_width + 1) / 2) * (a_width + 1);
        end
    endfunction

    localparam DATA_SIZE = mult_size(IN_WIDTH + 1, 12) + 2 * mult_size(IN_WIDTH, 13);
    localparam TWIDDLE_SIZE = mult_size(13, IN_WIDTH) + mult_size(12, IN_WIDTH + 1) + mult_size(12 - IMAG_SKIP, IN_WIDTH + 1);
    localparam TWIDDLE_SINGLE = (TWIDDLE_SIZE < DATA_SIZE) ? 1 : 0;

    wire [PRODUCT:0] product_r;
    wire [PRODUCT:0] product_i;

    generate
        if (TWIDDLE_SINGLE) begin : twiddle_first
            wire [12:0] twiddle_sum;
            wire [IN_WIDTH:0] data_sum;
            wire [IN_WIDTH:0] data_diff;

            assign twiddle_sum = {w_r[11], w_r} + {w_i[11], w_i};
            assign data_sum = {in_i[IN_WIDTH-1], in_i} + {in_q[IN_WIDTH-1], in_q};
            assign data_diff = {in_i[IN_WIDTH-1], in_i} - {in_q[IN_WIDTH-1], in_q};

            tru_cmult #(
                .A_WIDTH(12),
                .B_WIDTH(IN_WIDTH),
                .A_IMAG_SKIP(IMAG_SKIP)
            ) u_product (
                .clk(clk),
                .a_r(w_r),
                .a_i(w_i),
                .a_sum(twiddle_sum),
                .b_r(in_i),
                .b_sum(data_sum),
                .b_diff(data_diff),
                .p_r(product_r),
                .p_i(product_i)
            );
        end else begin : data_first
            wire [IN_WIDTH:0] data_sum;
            wire [12:0] twiddle_sum;
            wire [12:0] twiddle_diff;

            assign data_sum = {in_i[IN_WIDTH-1], in_i} + {in_q[IN_WIDTH-1], in_q};
            assign twiddle_sum = {w_r[11], w_r} + {w_i[11], w_i};
            assign twiddle_diff = {w_r[11], w_r} - {w_i[11], w_i};

            tru_cmult #(
                .A_WIDTH(IN_WIDTH),
                .B_WIDTH(12)
            ) u_product (
                .clk(clk),
                .a_r(in_i),
                .a_i(in_q),
                .a_sum(data_sum),
                .b_r(w_r),
                .b_sum(twiddle_sum),
                .b_diff(twiddle_diff),
                .p_r(product_r),
                .p_i(product_i)
            );
        end
    endgenerate

    // rounded half up
    wire [PRODUCT:0] real_sum;
    wire [PRODUCT:0] imag_sum;

    assign real_sum = product_r + HALF;
    assign imag_sum = product_i + HALF;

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
