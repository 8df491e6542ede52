// 64-point radix-2^2 FFT of the sample blocks, decimation in frequency.
// Six single-path delay feedback stages with delays 32 down to 1 take one
// sample a beat in natural order and give one bin a beat in bit-reversed
// order. Stages 2, 4 and 6 apply -j to odd groups and halve their results,
// and twiddle multipliers follow stages 2 and 4. Values between stages are
// 14 bits, and a halved value needs only 13, which is all that the twiddle
// multipliers take.
module tru_fft (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [5:0]  in_beat,
    input  wire        in_stream,
    input  wire [13:0] in_i,
    input  wire [13:0] in_q,
    output wire        out_valid,
    output wire [5:0]  out_beat,
    output wire        out_stream,
    output wire [13:0] out_i,
    output wire [13:0] out_q
);

    localparam LATENCY = 76;

    // input register
    reg [5:0] beat_reg;
    reg [13:0] in_i_reg;
    reg [13:0] in_q_reg;

    always @(posedge clk) begin
        beat_reg <= in_beat;
        in_i_reg <= in_i;
        in_q_reg <= in_q;
    end

    // stages 1 and 2
    wire [5:0] beat1;
    wire [13:0] data1_i;
    wire [13:0] data1_q;
    wire [5:0] beat2;
    wire [12:0] data2_i;
    wire [12:0] data2_q;

    tru_sdf_stage #(
        .IN_WIDTH(14),
        .OUT_WIDTH(14),
        .DELAY(32),
        .ROTATE(0),
        .SHIFT(0)
    ) u_stage1 (
        .clk(clk),
        .in_beat(beat_reg),
        .in_i(in_i_reg),
        .in_q(in_q_reg),
        .out_beat(beat1),
        .out_i(data1_i),
        .out_q(data1_q)
    );

    tru_sdf_stage #(
        .IN_WIDTH(14),
        .OUT_WIDTH(13),
        .DELAY(16),
        .ROTATE(1),
        .SHIFT(1)
    ) u_stage2 (
        .clk(clk),
        .in_beat(beat1),
        .in_i(data1_i),
        .in_q(data1_q),
        .out_beat(beat2),
        .out_i(data2_i),
        .out_q(data2_q)
    );

    // W64 twiddles, looked up with the beat that stage 2 registers next
    wire [5:0] w64_position;
    wire [11:0] w64_r;
    wire [11:0] w64_i;
    reg [11:0] w64_r_reg;
    reg [11:0] w64_i_reg;

    assign w64_position = beat1 - 6'd16;

    tru_twiddle_w64 u_w64 (
        .position(w64_position),
        .w_r(w64_r),
        .w_i(w64_i)
    );

    always @(posedge clk) begin
        w64_r_reg <= w64_r;
        w64_i_reg <= w64_i;
    end

    wire [5:0] beat2t;
    wire [13:0] data2t_i;
    wire [13:0] data2t_q;

    tru_twiddle_mult #(
        .IN_WIDTH(13),
        .OUT_WIDTH(14)
    ) u_twiddle2 (
        .clk(clk),
        .in_beat(beat2),
        .in_i(data2_i),
        .in_q(data2_q),
        .w_r(w64_r_reg),
        .w_i(w64_i_reg),
        .out_beat(beat2t),
        .out_i(data2t_i),
        .out_q(data2t_q)
    );

    // stages 3 and 4
    wire [5:0] beat3;
    wire [13:0] data3_i;
    wire [13:0] data3_q;
    wire [5:0] beat4;
    wire [12:0] data4_i;
    wire [12:0] data4_q;

    tru_sdf_stage #(
        .IN_WIDTH(14),
        .OUT_WIDTH(14),
        .DELAY(8),
        .ROTATE(0),
        .SHIFT(0)
    ) u_stage3 (
        .clk(clk),
        .in_beat(beat2t),
        .in_i(data2t_i),
        .in_q(data2t_q),
        .out_beat(beat3),
        .out_i(data3_i),
        .out_q(data3_q)
    );

    tru_sdf_stage #(
        .IN_WIDTH(14),
        .OUT_WIDTH(13),
        .DELAY(4),
        .ROTATE(1),
        .SHIFT(1)
    ) u_stage4 (
        .clk(clk),
        .in_beat(beat3),
        .in_i(data3_i),
        .in_q(data3_q),
        .out_beat(beat4),
        .out_i(data4_i),
        .out_q(data4_q)
    );

    // W16 twiddles, whose Wi are all multiples of 4
    wire [5:0] w16_position;
    wire [11:0] w16_r;
    wire [11:0] w16_i;
    reg [11:0] w16_r_reg;
    reg [11:2] w16_i_reg;

    assign w16_position = beat3 - 6'd4;

    tru_twiddle_w16 u_w16 (
        .position(w16_position[3:0]),
        .w_r(w16_r),
        .w_i(w16_i)
    );

    always @(posedge clk) begin
        w16_r_reg <= w16_r;
        w16_i_reg <= w16_i[11:2];
    end

    wire [5:0] beat4t;
    wire [13:0] data4t_i;
    wire [13:0] data4t_q;

    tru_twiddle_mult #(
        .IN_WIDTH(13),
        .OUT_WIDTH(14),
        .IMAG_SKIP(2)
    ) u_twiddle4 (
        .clk(clk),
        .in_beat(beat4),
        .in_i(data4_i),
        .in_q(data4_q),
        .w_r(w16_r_reg),
        .w_i({w16_i_reg, 2'b00}),
        .out_beat(beat4t),
        .out_i(data4t_i),
        .out_q(data4t_q)
    );

    // stages 5 and 6, the stage 6 butterfly takes 15 bits before its shift
    wire [5:0] beat5;
    wire [13:0] data5_i;
    wire [13:0] data5_q;

    tru_sdf_stage #(
        .IN_WIDTH(14),
        .OUT_WIDTH(14),
        .DELAY(2),
        .ROTATE(0),
        .SHIFT(0)
    ) u_stage5 (
        .clk(clk),
        .in_beat(beat4t),
        .in_i(data4t_i),
        .in_q(data4t_q),
        .out_beat(beat5),
        .out_i(data5_i),
        .out_q(data5_q)
    );

    tru_sdf_stage #(
        .IN_WIDTH(14),
        .OUT_WIDTH(14),
        .DELAY(1),
        .ROTATE(1),
        .SHIFT(1)
    ) u_stage6 (
        .clk(clk),
        .in_beat(beat5),
        .in_i(data5_i),
        .in_q(data5_q),
        .out_beat(out_beat),
        .out_i(out_i),
        .out_q(out_q)
    );

    // valid and stream, delayed like the data
    reg [LATENCY-1:0] valid_line;
    reg [LATENCY-1:0] stream_line;

    always @(posedge clk) begin
        if (rst)
            valid_line <= {LATENCY{1'b0}};
        else
            valid_line <= {valid_line[LATENCY-2:0], in_valid};
    end

    always @(posedge clk) begin
        stream_line <= {stream_line[LATENCY-2:0], in_stream};
    end

    assign out_valid = valid_line[LATENCY-1];
    assign out_stream = stream_line[LATENCY-1];

endmodule
