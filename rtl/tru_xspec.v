// Cross-spectrum of one lane. Each even beat reads the word of held bins that
// serves it and the next beat, and every bin is multiplied with its decision
// bin into a 10-bit P. The even bins come first and are kept, and each odd
// bin then meets its two neighbours in two complex multipliers. Their
// products are summed into C, which is complete with the last odd bin.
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

    // Decision bins wait for the read
    reg        read_valid;
    reg [5:0]  read_beat;
    reg [10:0] read_i;
    reg [10:0] read_q;
    reg        held_valid;
    reg [5:0]  held_beat;
    reg [10:0] held_i;
    reg [10:0] held_q;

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
        held_q <= read_q;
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

    // P multipliers
    wire [26:0] product_ii;
    wire [26:0] product_qq;
    wire [26:0] product_qi;
    wire [26:0] product_iq;

    tru_mult #(.A_WIDTH(16), .B_WIDTH(11)) u_mult_ii (.clk(clk), .a(x_i), .b(held_i), .product(product_ii));
    tru_mult #(.A_WIDTH(16), .B_WIDTH(11)) u_mult_qq (.clk(clk), .a(x_q), .b(held_q), .product(product_qq));
    tru_mult #(.A_WIDTH(16), .B_WIDTH(11)) u_mult_qi (.clk(clk), .a(x_q), .b(held_i), .product(product_qi));
    tru_mult #(.A_WIDTH(16), .B_WIDTH(11)) u_mult_iq (.clk(clk), .a(x_i), .b(held_q), .product(product_iq));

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
    wire signed [27:0] real_sum = {product_ii[26], product_ii} + {product_qq[26], product_qq} + 28'd128;
    wire signed [27:0] imag_sum = {product_qi[26], product_qi} - {product_iq[26], product_iq} + 28'd128;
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

    reg       pair_valid;
    reg       pair_last;
    reg [9:0] own_i;
    reg [9:0] own_q;
    reg [9:0] below_i;
    reg [9:0] below_q;
    reg [9:0] above_i;
    reg [9:0] above_q;

    always @(posedge clk) begin
        if (rst)
            pair_valid <= 1'b0;
        else
            pair_valid <= product_valid && !is_even_bin;
    end

    // Bin 31 has no neighbour above it.
    always @(posedge clk) begin
        pair_last <= (product_beat == BEAT_LAST);
        own_i <= p_i;
        own_q <= p_q;
        {below_i, below_q} <= even_store[bin_half];
        if (product_beat == BEAT_BIN31)
            {above_i, above_q} <= 20'd0;
        else
            {above_i, above_q} <= even_store[next_half];
    end

    // Neighbour products P(k) conj(P(k-1)) and P(k+1) conj(P(k))
    wire [19:0] below_ii;
    wire [19:0] below_qq;
    wire [19:0] below_qi;
    wire [19:0] below_iq;
    wire [19:0] above_ii;
    wire [19:0] above_qq;
    wire [19:0] above_qi;
    wire [19:0] above_iq;

    tru_mult #(.A_WIDTH(10), .B_WIDTH(10)) u_below_ii (.clk(clk), .a(own_i), .b(below_i), .product(below_ii));
    tru_mult #(.A_WIDTH(10), .B_WIDTH(10)) u_below_qq (.clk(clk), .a(own_q), .b(below_q), .product(below_qq));
    tru_mult #(.A_WIDTH(10), .B_WIDTH(10)) u_below_qi (.clk(clk), .a(own_q), .b(below_i), .product(below_qi));
    tru_mult #(.A_WIDTH(10), .B_WIDTH(10)) u_below_iq (.clk(clk), .a(own_i), .b(below_q), .product(below_iq));
    tru_mult #(.A_WIDTH(10), .B_WIDTH(10)) u_above_ii (.clk(clk), .a(above_i), .b(own_i), .product(above_ii));
    tru_mult #(.A_WIDTH(10), .B_WIDTH(10)) u_above_qq (.clk(clk), .a(above_q), .b(own_q), .product(above_qq));
    tru_mult #(.A_WIDTH(10), .B_WIDTH(10)) u_above_qi (.clk(clk), .a(above_q), .b(own_i), .product(above_qi));
    tru_mult #(.A_WIDTH(10), .B_WIDTH(10)) u_above_iq (.clk(clk), .a(above_i), .b(own_q), .product(above_iq));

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
    wire [26:0] term_i = {{7{below_ii[19]}}, below_ii} + {{7{below_qq[19]}}, below_qq}
                       + {{7{above_ii[19]}}, above_ii} + {{7{above_qq[19]}}, above_qq};
    wire [26:0] term_q = {{7{below_qi[19]}}, below_qi} - {{7{below_iq[19]}}, below_iq}
                       + {{7{above_qi[19]}}, above_qi} - {{7{above_iq[19]}}, above_iq};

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
