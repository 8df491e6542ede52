// Loop filter of one stream. The error of every window is registered with
// its negation, then the proportional and integral terms are rounded and
// added into the integrator and the slope accumulator over two cycles. A
// slope write at the edge of the update wins, and the slope port is the
// accumulator itself.
module tru_loop (
    input  wire        clk,
    input  wire        rst,
    input  wire        e_valid,
    input  wire [15:0] e,
    input  wire        spoil,
    input  wire        freeze,
    input  wire [4:0]  kp,
    input  wire [4:0]  ki,
    input  wire        slope_write,
    input  wire [15:0] slope_wdata,
    output wire [15:0] slope,
    output wire [15:0] integ_hi,
    output wire [15:0] error,
    output wire        ev_taken,
    output reg         ev_spoiled
);

    localparam signed [24:0] INTEG_MAX = 25'sd8388607;
    localparam signed [24:0] INTEG_MIN = -25'sd8388608;
    localparam signed [25:0] ACC_MAX = 26'sd8388607;
    localparam signed [25:0] ACC_MIN = -26'sd8388608;

    // A spoiled window's error is dropped. The spectra buffer reports the
    // spoil before the window's error arrives, and the next window's error
    // comes at least 128 cycles later.
    reg  spoiled;
    wire take = e_valid && !spoiled;

    always @(posedge clk) begin
        if (rst)
            spoiled <= 1'b0;
        else if (spoil)
            spoiled <= 1'b1;
        else if (e_valid)
            spoiled <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst)
            ev_spoiled <= 1'b0;
        else
            ev_spoiled <= e_valid && spoiled;
    end

    assign ev_taken = take;

    // Error register and u = sat16(-e)
    reg        step_valid;
    reg [15:0] error_value;
    reg [15:0] step_u;

    always @(posedge clk) begin
        if (rst) begin
            step_valid <= 1'b0;
            error_value <= 16'd0;
        end else begin
            step_valid <= take;
            if (take)
                error_value <= e;
        end
    end

    always @(posedge clk) begin
        if (take)
            step_u <= (e == 16'h8000) ? 16'h7FFF : (16'd0 - e);
    end


    // rnd(u * 256, k), with the round bit shifted in below the result
    wire signed [32:0] scaled = {{8{step_u[15]}}, step_u, 9'd0};
    wire signed [32:0] shifted_p = scaled >>> kp;
    wire signed [32:0] shifted_i = scaled >>> ki;
    wire [24:0] floor_p = shifted_p[25:1];
    wire [24:0] floor_i = shifted_i[25:1];
    wire        round_p = shifted_p[0];
    wire        round_i = shifted_i[0];

    // The update takes two cycles. The first rounds both terms and forms the
    // new integrator, and the second adds the accumulator and writes both.
    // A slope write in the first cycle or a gain change at the edge between
    // them makes the second cycle start over, so every update is computed
    // from the state and gains of the edge at which it lands.
    reg signed [23:0] integ;
    reg signed [23:0] acc;
    reg               update_ready;
    reg               write_seen;
    reg [4:0]         kp_used;
    reg [4:0]         ki_used;
    reg [24:0]        update_p;
    reg               update_round;
    reg signed [23:0] update_integ;

    wire stale = write_seen || (kp != kp_used) || (ki != ki_used);
    wire compute = step_valid || (update_ready && stale);
    wire commit = update_ready && !stale && !slope_write;

    wire signed [24:0] integ_sum = {integ[23], integ} + floor_i + {24'd0, round_i};
    wire signed [23:0] integ_next = (integ_sum > INTEG_MAX) ? 24'sh7FFFFF :
                                    (integ_sum < INTEG_MIN) ? 24'sh800000 : integ_sum[23:0];

    always @(posedge clk) begin
        if (rst)
            update_ready <= 1'b0;
        else
            update_ready <= compute;
    end

    always @(posedge clk) begin
        if (compute) begin
            write_seen <= slope_write;
            kp_used <= kp;
            ki_used <= ki;
            update_p <= floor_p;
            update_round <= round_p;
            update_integ <= integ_next;
        end
    end

    wire signed [25:0] acc_sum = {{2{acc[23]}}, acc} + {update_p[24], update_p} + {{2{update_integ[23]}}, update_integ}
                               + {25'd0, update_round};
    wire signed [23:0] acc_next = (acc_sum > ACC_MAX) ? 24'sh7FFFFF :
                                  (acc_sum < ACC_MIN) ? 24'sh800000 : acc_sum[23:0];

    // Integrator and accumulator, a slope write wins
    always @(posedge clk) begin
        if (rst) begin
            integ <= 24'sd0;
            acc <= 24'sd0;
        end else if (slope_write) begin
            integ <= 24'sd0;
            acc <= {slope_wdata, 8'd0};
        end else if (commit && !freeze) begin
            integ <= update_integ;
            acc <= acc_next;
        end
    end

    // The error shows at the edge at which its update lands, with the slope
    // and integrator, also when a slope write or freeze keeps them.
    reg [15:0] error_shown;
    wire land = update_ready && !stale;

    always @(posedge clk) begin
        if (rst)
            error_shown <= 16'd0;
        else if (land)
            error_shown <= error_value;
    end

    assign error = error_shown;
    assign slope = acc[23:8];
    assign integ_hi = integ[23:8];

endmodule
