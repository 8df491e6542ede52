// One lane of the decision FFT, the main FFT's algorithm without the shifts.
// The number format gives every value 11 bits, but with 4-bit decisions a
// value after stage s is at most about 8 sqrt(2) 2^s in magnitude, so we let
// the widths grow stage by stage (5, 6, 7, 8, 9, 9, 10 and 11 bits). Every
// value is still held exactly, and the delay lines are half as wide.
module tru_dec_fft_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [5:0]  in_beat,
    input  wire [3:0]  in_i,
    input  wire [3:0]  in_q,
    output wire        out_valid,
    output wire [5:0]  out_beat,
    output wire [10:0] out_i,
    output wire [10:0] out_q
);

    localparam LATENCY = 76;

    // input register
    reg [5:0] beat_reg;
    reg [3:0] in_i_reg;
    reg [3:0] in_q_reg;

    always @(posedge clk) begin
        beat_reg <= in_beat;
        in_i_reg <= in_i;
        in_q_reg <= in_q;
    end

    // stages 1 and 2
    wire [5:0] beat1;
    wire [4:0] data1_i;
    wire [4:0] data1_q;
    wire [5:0] beat2;
    wire [5:0] data2_i;
    wire [5:0] data2_q;

    tru_sdf_stage #(
        .IN_WIDTH(4),
        .OUT_WIDTH(5),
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
        .IN_WIDTH(5),
        .OUT_WIDTH(6),
        .DELAY(16),
        .ROTATE(1),
        .SHIFT(0)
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
    wire [6:0] data2t_i;
    wire [6:0] data2t_q;

    tru_twiddle_mult #(
        .IN_WIDTH(6),
        .OUT_WIDTH(7)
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
    wire [7:0] data3_i;
    wire [7:0] data3_q;
    wire [5:0] beat4;
    wire [8:0] data4_i;
    wire [8:0] data4_q;

    tru_sdf_stage #(
        .IN_WIDTH(7),
        .OUT_WIDTH(8),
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
        .IN_WIDTH(8),
        .OUT_WIDTH(9),
        .DELAY(4),
        .ROTATE(1),
        .SHIFT(0)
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
    wire [8:0] data4t_i;
    wire [8:0] data4t_q;

    tru_twiddle_mult #(
        .IN_WIDTH(9),
        .OUT_WIDTH(9),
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

    // stages 5 and 6
    wire [5:0] beat5;
    wire [9:0] data5_i;
    wire [9:0] data5_q;

    tru_sdf_stage #(
        .IN_WIDTH(9),
        .OUT_WIDTH(10),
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
        .IN_WIDTH(10),
        .OUT_WIDTH(11),
        .DELAY(1),
        .ROTATE(1),
        .SHIFT(0)
    ) u_stage6 (
        .clk(clk),
        .in_beat(beat5),
        .in_i(data5_i),
        .in_q(data5_q),
        .out_beat(out_beat),
        .out_i(out_i),
        .out_q(out_q)
    );

    // valid, delayed like the data
    reg [LATENCY-1:0] valid_line;

    always @(posedge clk) begin
        if (rst)
            valid_line <= {LATENCY{1'b0}};
        else
            valid_line <= {valid_line[LATENCY-2:0], in_valid};
    end

    assign out_valid = valid_line[LATENCY-1];

endmodule
