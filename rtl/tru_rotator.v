// Rotation of every bin by its ramp phase, sat16(rnd(X (C + jS), 10))
module tru_rotator (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [5:0]  in_beat,
    input  wire        in_stream,
    input  wire [13:0] in_i,
    input  wire [13:0] in_q,
    input  wire [11:0] in_cos,
    input  wire [11:0] in_sin,
    output wire        out_valid,
    output wire [5:0]  out_beat,
    output wire        out_stream,
    output wire [15:0] out_i,
    output wire [15:0] out_q
);

    localparam LATENCY = 4;

    // input register, which also holds the pre-adds
    reg [11:0] cos_reg;
    reg [11:0] sin_reg;
    reg [12:0] cos_sin_reg;
    reg [13:0] i_reg;
    reg [14:0] i_plus_q_reg;
    reg [14:0] i_minus_q_reg;

    always @(posedge clk) begin
        cos_reg <= in_cos;
        sin_reg <= in_sin;
        cos_sin_reg <= {in_cos[11], in_cos} + {in_sin[11], in_sin};
        i_reg <= in_i;
        i_plus_q_reg <= {in_i[13], in_i} + {in_q[13], in_q};
        i_minus_q_reg <= {in_i[13], in_i} - {in_q[13], in_q};
    end

    // flags, the first word is the input register
    reg [6:0] flag_line [0:LATENCY-1];
    reg [LATENCY-1:0] valid_line;

    integer step;
    always @(posedge clk) begin
        flag_line[0] <= {in_beat, in_stream};
        for (step = 1; step < LATENCY; step = step + 1)
            flag_line[step] <= flag_line[step-1];
    end

    always @(posedge clk) begin
        if (rst)
            valid_line <= {LATENCY{1'b0}};
        else
            valid_line <= {valid_line[LATENCY-2:0], in_valid};
    end

    // products
    wire [26:0] product_r;
    wire [26:0] product_i;

    tru_cmult #(
        .A_WIDTH(12),
        .B_WIDTH(14)
    ) u_product (
        .clk(clk),
        .a_r(cos_reg),
        .a_i(sin_reg),
        .a_sum(cos_sin_reg),
        .b_r(i_reg),
        .b_sum(i_plus_q_reg),
        .b_diff(i_minus_q_reg),
        .p_r(product_r),
        .p_i(product_i)
    );

    // rounded half up at bit 10
    wire [26:0] real_sum;
    wire [26:0] imag_sum;
    wire [16:0] real_round;
    wire [16:0] imag_round;

    assign real_sum = product_r + 27'd512;
    assign imag_sum = product_i + 27'd512;
    assign real_round = real_sum[26:10];
    assign imag_round = imag_sum[26:10];

    // Saturate to 16 bits. Only a cosine or sine of -2048 can reach the
    // limits, and the ramp's table never gives one.
    reg [15:0] out_i_reg;
    reg [15:0] out_q_reg;

    always @(posedge clk) begin
        if (real_round[16] != real_round[15])
            out_i_reg <= {real_round[16], {15{~real_round[16]}}};
        else
            out_i_reg <= real_round[15:0];
        if (imag_round[16] != imag_round[15])
            out_q_reg <= {imag_round[16], {15{~imag_round[16]}}};
        else
            out_q_reg <= imag_round[15:0];
    end

    assign out_valid = valid_line[LATENCY-1];
    assign out_beat = flag_line[LATENCY-1][6:1];
    assign out_stream = flag_line[LATENCY-1][0];
    assign out_i = out_i_reg;
    assign out_q = out_q_reg;

endmodule
