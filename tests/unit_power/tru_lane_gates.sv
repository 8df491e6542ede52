// Decision lane gates of the power revision, bound into tru under the release bench

`timescale 1ns/1ps

module tru_lane_gate_check (
    input wire clk,
    input wire rst,
    input wire awaiting0,
    input wire awaiting1,
    input wire win_accept0,
    input wire win_accept1,
    input wire lane_out_valid0,
    input wire lane_out_valid1,
    input wire lane0_valid,
    input wire lane1_valid,
    input wire angle0_valid,
    input wire angle1_valid,
    input wire gate_enable0,
    input wire gate_enable1
);

    // A lane is in use while it awaits decisions, takes an accepted window
    // (64 decisions and 64 zeros), has bins leaving, or is within HOLD cycles
    // of its last bin, which covers the cross-spectrum and the CORDIC. Its
    // gate may be open only then, and must be open while a window's beats,
    // bins, C or angle are still on their way.
    localparam int FEED_BEATS = 128;
    localparam int HOLD = 31;

    string name = "tru_lane_gates";

    wire [1:0] awaiting = {awaiting1, awaiting0};
    wire [1:0] accept = {win_accept1, win_accept0};
    wire [1:0] lane_out_valid = {lane_out_valid1, lane_out_valid0};
    wire [1:0] bin_valid = {lane1_valid, lane0_valid};
    wire [1:0] angle_valid = {angle1_valid, angle0_valid};
    wire [1:0] enable = {gate_enable1, gate_enable0};

    int  feed_left [2];
    int  hold_left [2];
    bit  angle_pending [2];
    bit  was_open [2];
    longint cycle = 0;
    longint idle_cycles [2];
    longint in_use_cycles [2];
    int  closings [2];
    int  openings [2];

    initial begin
        void'($value$plusargs("unit_name=%s", name));
        for (int lane = 0; lane < 2; lane++) begin
            feed_left[lane] = 0;
            hold_left[lane] = 0;
            angle_pending[lane] = 1'b0;
            was_open[lane] = 1'b1;
            idle_cycles[lane] = 0;
            in_use_cycles[lane] = 0;
            closings[lane] = 0;
            openings[lane] = 0;
        end
    end

    // A $fatal in a final block leaves the exit status at 0, so a failure
    // ends the process from here.
    task automatic fail(string reason);
        $display("UNIT FAIL %s: %s", name, reason);
        $fflush;
        $c("std::exit(1);");
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int lane = 0; lane < 2; lane++) begin
            bit in_use;
            bit working;

            in_use = awaiting[lane] || feed_left[lane] != 0 || lane_out_valid[lane] || hold_left[lane] != 0;
            working = feed_left[lane] != 0 || lane_out_valid[lane] || bin_valid[lane] || angle_pending[lane];

            if (!rst) begin
                if (enable[lane] && !in_use)
                    fail($sformatf("lane %0d gate enabled in cycle %0d with no decisions awaited and no window in the lane",
                                   lane, cycle));
                if (!enable[lane] && working)
                    fail($sformatf("lane %0d gate closed in cycle %0d with a window in the lane", lane, cycle));
                if (in_use)
                    in_use_cycles[lane]++;
                else
                    idle_cycles[lane]++;
                if (was_open[lane] && !enable[lane])
                    closings[lane]++;
                if (!was_open[lane] && enable[lane])
                    openings[lane]++;
            end
            was_open[lane] = enable[lane] || rst;

            if (rst) begin
                feed_left[lane] = 0;
                hold_left[lane] = 0;
                angle_pending[lane] = 1'b0;
            end else begin
                if (accept[lane])
                    feed_left[lane] = FEED_BEATS;
                else if (feed_left[lane] != 0)
                    feed_left[lane]--;
                if (bin_valid[lane])
                    hold_left[lane] = HOLD;
                else if (hold_left[lane] != 0)
                    hold_left[lane]--;
                if (bin_valid[lane])
                    angle_pending[lane] = 1'b1;
                else if (angle_valid[lane])
                    angle_pending[lane] = 1'b0;
            end
        end
    end

    final begin
        for (int lane = 0; lane < 2; lane++)
            $display("%s: lane %0d, %0d cycles in use, %0d idle, gate closed %0d times and opened %0d times",
                     name, lane, in_use_cycles[lane], idle_cycles[lane], closings[lane], openings[lane]);
        if (idle_cycles[0] == 0 || idle_cycles[1] == 0)
            fail("a lane was never idle, so its gate was never checked closed");
        $display("UNIT PASS %s", name);
    end

endmodule

bind tru tru_lane_gate_check u_lane_gate_check (
    .clk             (clk),
    .rst             (rst),
    .awaiting0       (awaiting0),
    .awaiting1       (awaiting1),
    .win_accept0     (win_accept0),
    .win_accept1     (win_accept1),
    .lane_out_valid0 (u_dec_fft.u_lane0.out_valid),
    .lane_out_valid1 (u_dec_fft.u_lane1.out_valid),
    .lane0_valid     (lane0_valid),
    .lane1_valid     (lane1_valid),
    .angle0_valid    (angle0_valid),
    .angle1_valid    (angle1_valid),
    .gate_enable0    (u_gate_dec0.enable),
    .gate_enable1    (u_gate_dec1.enable)
);
