// Cross-spectrum of one lane. Each even beat reads the word of held bins that
// serves it and the next beat, and every bin is multiplied with its decision
// bin into a 10-bit P. The even bins come first and are kept. Each odd bin then
// meets its two neighbours, and as only the sum of its two products counts, it
// takes four real multipliers. The sums are accumulated into C, which is
// complete with the last odd bin.
module tru_xspec (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [5:0]  in_beat,
    input  wire [10:0] in_i,
    input  wire [10:0] in_q,
    input  wire [1:0]  in_slot,
    output wire        xs_read,
    output wire [1:0]  xs_slot,
    output wire [4:0]  xs_word,
    input  wire [63:0] xs_data,
    output reg         c_valid,
    output reg  [26:0] c_i,
    output reg  [26:0] c_q
);

    // cycles from the last bin to c_valid
    localparam LATENCY = 8;

    localparam [5:0] BEAT_FIRST_ODD = 6'd32;
    localparam [5:0] BEAT_BIN31 = 6'd62;
    localparam [5:0] BEAT_LAST = 6'd63;

    // Held-bin read, issued by the even beat for both beats of the word
    assign xs_read = in_valid && !in_beat[0];
    assign xs_slot = in_slot;
    assign xs_word = in_beat[5:1];

    // Decision bins wait for the read, pre-added for the P multiplier
    reg        read_valid;
    reg [5:0]  read_beat;
    reg [10:0] read_i;
    reg [10:0] read_q;
    reg        held_valid;
    reg [5:0]  held_beat;
    reg [10:0] held_i;
    reg [11:0] held_sum;
    reg [11:0] held_diff;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            read_valid <= in_valid;
            held_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        read_beat <= in_beat;
        read_i <= in_i;
        read_q <= in_q;
        held_beat <= read_beat;
        held_i <= read_i;
        held_sum <= {read_i[10], read_i} + {read_q[10], read_q};
        held_diff <= {read_i[10], read_i} - {read_q[10], read_q};
    end

    // The word arrives with the even beat, and its upper half is kept for the
    // odd one.
    reg [31:0] upper_half;

    always @(posedge clk) begin
        if (!held_beat[0])
            upper_half <= xs_data[63:32];
    end

    wire [31:0] held_bin = held_beat[0] ? upper_half : xs_data[31:0];
    wire [15:0] x_i = held_bin[31:16];
    wire [15:0] x_q = held_bin[15:0];

    // P multiplier, X conj(D)
    wire [16:0] x_sum = {x_i[15], x_i} + {x_q[15], x_q};
    wire [27:0] product_r;
    wire [27:0] product_i;

    tru_cmult #(
        .A_WIDTH(16),
        .B_WIDTH(11),
        .CONJ(1)
    ) u_p (
        .clk(clk),
        .a_r(x_i),
        .a_i(x_q),
        .a_sum(x_sum),
        .b_r(held_i),
        .b_sum(held_sum),
        .b_diff(held_diff),
        .p_r(product_r),
        .p_i(product_i)
    );

    reg       mult_valid;
    reg       product_valid;
    reg [5:0] mult_beat;
    reg [5:0] product_beat;

    always @(posedge clk) begin
        if (rst) begin
            mult_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            mult_valid <= held_valid;
            product_valid <= mult_valid;
        end
    end

    always @(posedge clk) begin
        mult_beat <= held_beat;
        product_beat <= mult_beat;
    end

    // P = sat10(rnd(X conj(D), 8))
    wire signed [27:0] real_sum = product_r + 28'd128;
    wire signed [27:0] imag_sum = product_i + 28'd128;
    wire signed [19:0] real_round = real_sum[27:8];
    wire signed [19:0] imag_round = imag_sum[27:8];
    wire [9:0] p_i = (real_round > 20'sd511) ? 10'h1FF : (real_round < -20'sd512) ? 10'h200 : real_round[9:0];
    wire [9:0] p_q = (imag_round > 20'sd511) ? 10'h1FF : (imag_round < -20'sd512) ? 10'h200 : imag_round[9:0];

    // Even bins are kept by bin / 2, which is the beat reversed in five bits.
    wire [4:0] bin_half = {product_beat[0], product_beat[1], product_beat[2], product_beat[3], product_beat[4]};
    wire [4:0] next_half = bin_half + 5'd1;
    wire       is_even_bin = !product_beat[5];

    reg [19:0] even_store [0:31];

    always @(posedge clk) begin
        if (product_valid && is_even_bin)
            even_store[bin_half] <= {p_i, p_q};
    end

    reg        pair_valid;
    reg        pair_last;
    reg [9:0]  own_i;
    reg [9:0]  own_q;
    reg [10:0] real_by_i;
    reg [10:0] real_by_q;
    reg [10:0] imag_by_i;
    reg [10:0] imag_by_q;

    always @(posedge clk) begin
        if (rst)
            pair_valid <= 1'b0;
        else
            pair_valid <= product_valid && !is_even_bin;
    end

    // Bin 31 has no neighbour above it.
    wire [9:0] below_i;
    wire [9:0] below_q;
    wire [9:0] above_i;
    wire [9:0] above_q;

    assign {below_i, below_q} = even_store[bin_half];
    assign {above_i, above_q} = (product_beat == BEAT_BIN31) ? 20'd0 : even_store[next_half];

    // Only the sum of the two products of an odd bin is needed, and both hold
    // P(k), so with L and U the bins below and above it the sum is
    // Pi (Li + Ui) + Pq (Lq + Uq) + j (Pi (Uq - Lq) + Pq (Li - Ui)).
    // The neighbour sums are registered in place of the neighbours.
    always @(posedge clk) begin
        pair_last <= (product_beat == BEAT_LAST);
        own_i <= p_i;
        own_q <= p_q;
        real_by_i <= {below_i[9], below_i} + {above_i[9], above_i};
        real_by_q <= {below_q[9], below_q} + {above_q[9], above_q};
        imag_by_i <= {above_q[9], above_q} - {below_q[9], below_q};
        imag_by_q <= {below_i[9], below_i} - {above_i[9], above_i};
    end

    // Neighbour products
    wire [20:0] real_i;
    wire [20:0] real_q;
    wire [20:0] imag_i;
    wire [20:0] imag_q;

    tru_mult #(.A_WIDTH(11), .B_WIDTH(10)) u_real_i (.clk(clk), .a(real_by_i), .b(own_i), .product(real_i));
    tru_mult #(.A_WIDTH(11), .B_WIDTH(10)) u_real_q (.clk(clk), .a(real_by_q), .b(own_q), .product(real_q));
    tru_mult #(.A_WIDTH(11), .B_WIDTH(10)) u_imag_i (.clk(clk), .a(imag_by_i), .b(own_i), .product(imag_i));
    tru_mult #(.A_WIDTH(11), .B_WIDTH(10)) u_imag_q (.clk(clk), .a(imag_by_q), .b(own_q), .product(imag_q));

    reg [1:0] sum_valid;
    reg [1:0] sum_last;
    reg [1:0] sum_first;
    reg       pair_first;

    always @(posedge clk) begin
        if (rst)
            sum_valid <= 2'b00;
        else
            sum_valid <= {sum_valid[0], pair_valid};
    end

    // The first odd beat (32) restarts the sum.
    always @(posedge clk) begin
        pair_first <= (product_beat == BEAT_FIRST_ODD);
        sum_first <= {sum_first[0], pair_first};
        sum_last <= {sum_last[0], pair_last};
    end

    // Accumulation
    wire [26:0] term_i = {{6{real_i[20]}}, real_i} + {{6{real_q[20]}}, real_q};
    wire [26:0] term_q = {{6{imag_i[20]}}, imag_i} + {{6{imag_q[20]}}, imag_q};

    always @(posedge clk) begin
        if (sum_valid[1]) begin
            c_i <= (sum_first[1] ? 27'd0 : c_i) + term_i;
            c_q <= (sum_first[1] ? 27'd0 : c_q) + term_q;
        end
    end

    always @(posedge clk) begin
        if (rst)
            c_valid <= 1'b0;
        else
            c_valid <= sum_valid[1] && sum_last[1];
    end

endmodule
