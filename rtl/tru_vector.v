// Angle of the accumulated cross-spectrum C. The first cycle counts the sign
// bits that both 27-bit parts share, the second shifts them out, keeps 16
// bits and turns a left half-plane vector by 180 degrees, and eight more
// cycles run the sixteen CORDIC iterations, two in each. C = 0 has no angle
// and gives 0.
module tru_vector (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [26:0] in_i,
    input  wire [26:0] in_q,
    output wire        out_valid,
    output wire [15:0] out_angle
);

    localparam STAGES = 8;
    localparam LATENCY = STAGES + 2;

    // round(65536 atan(2^-i) / (2 pi)), i = 0 .. 15
    localparam [16*16-1:0] ANGLES = {
        16'd0, 16'd1, 16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41,
        16'd81, 16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    // Shared sign bits
    wire [25:0] sign_change = (in_i[26:1] ^ in_i[25:0]) | (in_q[26:1] ^ in_q[25:0]);
    reg  [4:0]  lead;
    integer bit_index;

    always @(*) begin
        lead = 5'd26;
        for (bit_index = 0; bit_index < 26; bit_index = bit_index + 1) begin
            if (sign_change[bit_index])
                lead = 5'd25 - bit_index[4:0];
        end
    end

    reg        norm_valid;
    reg        norm_zero;
    reg [4:0]  norm_shift;
    reg [26:0] norm_i;
    reg [26:0] norm_q;

    always @(posedge clk) begin
        if (rst)
            norm_valid <= 1'b0;
        else
            norm_valid <= in_valid;
    end

    always @(posedge clk) begin
        norm_zero <= (in_i == 27'd0) && (in_q == 27'd0);
        norm_shift <= lead;
        norm_i <= in_i;
        norm_q <= in_q;
    end

    // Normalization and pre-rotation
    wire [26:0] shifted_i = norm_i << norm_shift;
    wire [26:0] shifted_q = norm_q << norm_shift;
    wire [15:0] start_x = shifted_i[26:11];
    wire [15:0] start_y = shifted_q[26:11];
    wire        left_half = start_x[15];

    wire [19:0] wide_x = {{4{start_x[15]}}, start_x};
    wire [19:0] wide_y = {{4{start_y[15]}}, start_y};

    reg [STAGES:0]  stage_valid;
    reg [STAGES:0]  stage_zero;
    reg [20*STAGES+19:0] stage_x;
    reg [20*STAGES+19:0] stage_y;
    reg [16*STAGES+15:0] stage_a;

    always @(posedge clk) begin
        if (rst)
            stage_valid[0] <= 1'b0;
        else
            stage_valid[0] <= norm_valid;
    end

    always @(posedge clk) begin
        stage_zero[0] <= norm_zero;
        stage_x[19:0] <= left_half ? (20'd0 - wide_x) : wide_x;
        stage_y[19:0] <= left_half ? (20'd0 - wide_y) : wide_y;
        stage_a[15:0] <= left_half ? 16'h8000 : 16'h0000;
    end

    // CORDIC, iterations 2j and 2j + 1 in stage j
    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : cordic
            localparam FIRST = 2 * stage;
            localparam SECOND = 2 * stage + 1;
            localparam [15:0] ANGLE_FIRST = ANGLES[16*FIRST +: 16];
            localparam [15:0] ANGLE_SECOND = ANGLES[16*SECOND +: 16];

            wire signed [19:0] x0 = stage_x[20*stage +: 20];
            wire signed [19:0] y0 = stage_y[20*stage +: 20];
            wire [15:0] a0 = stage_a[16*stage +: 16];

            wire        up0 = !y0[19];
            wire signed [19:0] x1 = up0 ? (x0 + (y0 >>> FIRST)) : (x0 - (y0 >>> FIRST));
            wire signed [19:0] y1 = up0 ? (y0 - (x0 >>> FIRST)) : (y0 + (x0 >>> FIRST));
            wire [15:0] a1 = up0 ? (a0 + ANGLE_FIRST) : (a0 - ANGLE_FIRST);

            wire        up1 = !y1[19];
            wire signed [19:0] x2 = up1 ? (x1 + (y1 >>> SECOND)) : (x1 - (y1 >>> SECOND));
            wire signed [19:0] y2 = up1 ? (y1 - (x1 >>> SECOND)) : (y1 + (x1 >>> SECOND));
            wire [15:0] a2 = up1 ? (a1 + ANGLE_SECOND) : (a1 - ANGLE_SECOND);

            always @(posedge clk) begin
                if (rst)
                    stage_valid[stage+1] <= 1'b0;
                else
                    stage_valid[stage+1] <= stage_valid[stage];
            end

            always @(posedge clk) begin
                stage_zero[stage+1] <= stage_zero[stage];
                stage_x[20*(stage+1) +: 20] <= x2;
                stage_y[20*(stage+1) +: 20] <= y2;
                if (stage == STAGES - 1)
                    stage_a[16*(stage+1) +: 16] <= stage_zero[stage] ? 16'd0 : a2;
                else
                    stage_a[16*(stage+1) +: 16] <= a2;
            end
        end
    endgenerate

    assign out_valid = stage_valid[STAGES];
    assign out_angle = stage_a[16*STAGES +: 16];

endmodule
