// Angle of the accumulated cross-spectrum C, on one CORDIC datapath that
// runs two iterations a cycle. The edge that takes C loads x and y with its
// normalized parts, and the next one turns a left half-plane vector by 180
// degrees. The eight edges after that run iterations 2k and 2k + 1 for
// k = 0 .. 7, the last of them raises out_valid, and the unit is then free
// for the next C.
module tru_vector (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [26:0] in_i,
    input  wire [26:0] in_q,
    output reg         out_valid,
    output wire [15:0] out_angle
);

    // Round counter states, with 0 .. 7 for the iteration pairs
    localparam [3:0] LAST_PAIR = 4'd7;
    localparam [3:0] IDLE = 4'd8;
    localparam [3:0] TURN = 4'd15;

    // round(65536 atan(2^-i) / (2 pi)) for the even and the odd i of each pair
    localparam [8*16-1:0] ANGLES_EVEN = {
        16'd1, 16'd3, 16'd10, 16'd41, 16'd163, 16'd651, 16'd2555, 16'd8192
    };
    localparam [8*16-1:0] ANGLES_ODD = {
        16'd0, 16'd1, 16'd5, 16'd20, 16'd81, 16'd326, 16'd1297, 16'd4836
    };

    // A zero C starts at minus the sum of the table (18182). Every iteration
    // then goes up, because x and y stay 0, and the angle ends at exactly 0.
    localparam [15:0] ZERO_START = 16'hB8FA;

    reg [3:0]         round;
    reg signed [19:0] x;
    reg signed [19:0] y;
    reg [15:0]        angle;

    wire iterate = !round[3];
    wire turn = (round == TURN);

    // Round counter
    always @(posedge clk) begin
        if (rst)
            round <= IDLE;
        else if (in_valid)
            round <= TURN;
        else if (round != IDLE)
            round <= round + 4'd1;
    end

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= (round == LAST_PAIR);
    end

    // Shared sign bits
    wire [25:0] sign_change = (in_i[26:1] ^ in_i[25:0]) | (in_q[26:1] ^ in_q[25:0]);
    wire        c_zero = (sign_change == 26'd0) && !in_i[26] && !in_q[26];

    // Leading-sign count, 26 where no bit changes
    reg  [4:0]  lead;
    integer bit_index;

    always @(*) begin
        lead = 5'd26;
        for (bit_index = 0; bit_index < 26; bit_index = bit_index + 1) begin
            if (sign_change[bit_index])
                lead = 5'd25 - bit_index[4:0];
        end
    end

    // Normalization
    wire [26:0] shifted_i = in_i << lead;
    wire [26:0] shifted_q = in_q << lead;
    wire [15:0] start_x = shifted_i[26:11];
    wire [15:0] start_y = shifted_q[26:11];

    wire signed [19:0] wide_x = {{4{start_x[15]}}, start_x};
    wire signed [19:0] wide_y = {{4{start_y[15]}}, start_y};
    wire [15:0]        start_angle = c_zero ? ZERO_START : 16'd0;

    // Pre-rotation
    wire               left_half = x[19];
    wire signed [19:0] turned_x = 20'sd0 - x;
    wire signed [19:0] turned_y = 20'sd0 - y;

    // Iteration pair, both shifts by the old x and y
    wire [2:0]  pair = round[2:0];
    wire [3:0]  shift_even = {pair, 1'b0};
    wire [3:0]  shift_odd = {pair, 1'b1};
    wire [15:0] angle_even = ANGLES_EVEN[16*pair +: 16];
    wire [15:0] angle_odd = ANGLES_ODD[16*pair +: 16];

    wire               up_even = !y[19];
    wire signed [19:0] x_even = up_even ? (x + (y >>> shift_even)) : (x - (y >>> shift_even));
    wire signed [19:0] y_even = up_even ? (y - (x >>> shift_even)) : (y + (x >>> shift_even));
    wire [15:0]        a_even = up_even ? (angle + angle_even) : (angle - angle_even);

    wire               up_odd = !y_even[19];
    wire signed [19:0] x_odd = up_odd ? (x_even + (y_even >>> shift_odd)) : (x_even - (y_even >>> shift_odd));
    wire signed [19:0] y_odd = up_odd ? (y_even - (x_even >>> shift_odd)) : (y_even + (x_even >>> shift_odd));
    wire [15:0]        a_odd = up_odd ? (a_even + angle_odd) : (a_even - angle_odd);

    // The result holds until the next C.
    always @(posedge clk) begin
        if (in_valid) begin
            x <= wide_x;
            y <= wide_y;
            angle <= start_angle;
        end else if (turn && left_half) begin
            x <= turned_x;
            y <= turned_y;
            angle <= 16'h8000;
        end else if (iterate) begin
            x <= x_odd;
            y <= y_odd;
            angle <= a_odd;
        end
    end

    assign out_angle = angle;

    // A new C before the result is out would overwrite the one in flight.
    // Windows start at least 128 cycles apart, so this cannot happen.
    one_c_in_flight: assert property (@(posedge clk) disable iff (rst) !in_valid || (round == IDLE));

endmodule
