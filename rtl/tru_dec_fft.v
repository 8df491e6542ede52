// Decision front end and the two decision FFT lanes. The port registers feed
// the window framing, which takes a dec_first that comes at least 128 cycles
// after the last window it took and asks the spectra buffer for it. The
// decisions wait two cycles for the answer, so that each lane that accepts
// gets the window from its first pair on, and a window with a gap is still
// flushed through but used by neither lane.
module tru_dec_fft (
    input  wire        clk,
    input  wire        clk_lane0,
    input  wire        clk_lane1,
    input  wire        rst,
    input  wire        dec_valid,
    input  wire        dec_first,
    input  wire [2:0]  dec_blk,
    input  wire [3:0]  dec_s0_i,
    input  wire [3:0]  dec_s0_q,
    input  wire [3:0]  dec_s1_i,
    input  wire [3:0]  dec_s1_q,
    output reg         win_start,
    output reg  [2:0]  win_blk,
    input  wire        win_accept0,
    input  wire        win_accept1,
    input  wire [1:0]  win_slot,
    output wire        win_used0,
    output wire        win_used1,
    output reg         ev_win_gap,
    output reg         ev_win_early,
    output wire        lane_busy0,
    output wire        lane_busy1,
    output wire        lane0_valid,
    output wire [5:0]  lane0_beat,
    output wire [10:0] lane0_i,
    output wire [10:0] lane0_q,
    output wire [1:0]  lane0_slot,
    output wire        lane1_valid,
    output wire [5:0]  lane1_beat,
    output wire [10:0] lane1_i,
    output wire [10:0] lane1_q,
    output wire [1:0]  lane1_slot
);

    localparam [6:0] LAST_PAIR = 7'd63;
    localparam [6:0] START_SPACING_LAST = 7'd127;

    // Port registers
    reg        port_valid;
    reg        port_first;
    reg [2:0]  port_blk;
    reg [15:0] port_pair;

    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
            port_first <= 1'b0;
        end else begin
            port_valid <= dec_valid;
            port_first <= dec_first;
        end
    end

    always @(posedge clk) begin
        port_blk <= dec_blk;
        port_pair <= {dec_s1_q, dec_s1_i, dec_s0_q, dec_s0_i};
    end

    // Start spacing
    reg       spacing_met;
    reg [6:0] since_start;

    wire start_request = port_valid && port_first;
    wire start_taken = start_request && spacing_met;

    always @(posedge clk) begin
        if (rst) begin
            spacing_met <= 1'b1;
            since_start <= 7'd0;
        end else if (start_taken) begin
            spacing_met <= 1'b0;
            since_start <= 7'd1;
        end else if (!spacing_met) begin
            since_start <= since_start + 7'd1;
            if (since_start == START_SPACING_LAST)
                spacing_met <= 1'b1;
        end
    end

    // Window collection
    reg       collecting;
    reg [6:0] pair_count;

    wire window_gap = collecting && !port_valid;
    wire window_complete = collecting && port_valid && (pair_count == LAST_PAIR);
    wire pair_live = start_taken || (collecting && port_valid);

    always @(posedge clk) begin
        if (rst) begin
            collecting <= 1'b0;
            pair_count <= 7'd0;
        end else if (start_taken) begin
            collecting <= 1'b1;
            pair_count <= 7'd1;
        end else if (collecting) begin
            pair_count <= pair_count + 7'd1;
            if (window_gap || window_complete)
                collecting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            win_start <= 1'b0;
            ev_win_gap <= 1'b0;
            ev_win_early <= 1'b0;
        end else begin
            win_start <= start_taken;
            ev_win_gap <= window_gap;
            ev_win_early <= start_request && !spacing_met;
        end
    end

    always @(posedge clk) begin
        if (start_taken)
            win_blk <= port_blk;
    end

    // Decisions wait for the spectra buffer's answer
    reg        wait_live;
    reg        ready_live;
    reg [15:0] wait_pair;
    reg [15:0] ready_pair;

    always @(posedge clk) begin
        if (rst) begin
            wait_live <= 1'b0;
            ready_live <= 1'b0;
        end else begin
            wait_live <= pair_live;
            ready_live <= wait_live;
        end
    end

    always @(posedge clk) begin
        wait_pair <= port_pair;
        ready_pair <= wait_pair;
    end

    // Lane 0
    wire        lane_in_valid0;
    wire [5:0]  lane_in_beat0;
    wire [3:0]  lane_in_i0;
    wire [3:0]  lane_in_q0;
    wire        lane_out_valid0;
    wire [5:0]  lane_out_beat0;
    wire [10:0] lane_out_i0;
    wire [10:0] lane_out_q0;

    tru_dec_feed u_feed0 (
        .clk             (clk),
        .rst             (rst),
        .window_start    (start_taken),
        .window_complete (window_complete),
        .window_gap      (window_gap),
        .accept          (win_accept0),
        .slot            (win_slot),
        .pair_live       (ready_live),
        .pair_i          (ready_pair[3:0]),
        .pair_q          (ready_pair[7:4]),
        .lane_in_valid   (lane_in_valid0),
        .lane_in_beat    (lane_in_beat0),
        .lane_in_i       (lane_in_i0),
        .lane_in_q       (lane_in_q0),
        .lane_out_valid  (lane_out_valid0),
        .lane_out_beat   (lane_out_beat0),
        .lane_out_i      (lane_out_i0),
        .lane_out_q      (lane_out_q0),
        .used            (win_used0),
        .busy            (lane_busy0),
        .bin_valid       (lane0_valid),
        .bin_beat        (lane0_beat),
        .bin_i           (lane0_i),
        .bin_q           (lane0_q),
        .bin_slot        (lane0_slot)
    );

    tru_dec_fft_lane u_lane0 (
        .clk       (clk_lane0),
        .rst       (rst),
        .in_valid  (lane_in_valid0),
        .in_beat   (lane_in_beat0),
        .in_i      (lane_in_i0),
        .in_q      (lane_in_q0),
        .out_valid (lane_out_valid0),
        .out_beat  (lane_out_beat0),
        .out_i     (lane_out_i0),
        .out_q     (lane_out_q0)
    );

    // Lane 1
    wire        lane_in_valid1;
    wire [5:0]  lane_in_beat1;
    wire [3:0]  lane_in_i1;
    wire [3:0]  lane_in_q1;
    wire        lane_out_valid1;
    wire [5:0]  lane_out_beat1;
    wire [10:0] lane_out_i1;
    wire [10:0] lane_out_q1;

    tru_dec_feed u_feed1 (
        .clk             (clk),
        .rst             (rst),
        .window_start    (start_taken),
        .window_complete (window_complete),
        .window_gap      (window_gap),
        .accept          (win_accept1),
        .slot            (win_slot),
        .pair_live       (ready_live),
        .pair_i          (ready_pair[11:8]),
        .pair_q          (ready_pair[15:12]),
        .lane_in_valid   (lane_in_valid1),
        .lane_in_beat    (lane_in_beat1),
        .lane_in_i       (lane_in_i1),
        .lane_in_q       (lane_in_q1),
        .lane_out_valid  (lane_out_valid1),
        .lane_out_beat   (lane_out_beat1),
        .lane_out_i      (lane_out_i1),
        .lane_out_q      (lane_out_q1),
        .used            (win_used1),
        .busy            (lane_busy1),
        .bin_valid       (lane1_valid),
        .bin_beat        (lane1_beat),
        .bin_i           (lane1_i),
        .bin_q           (lane1_q),
        .bin_slot        (lane1_slot)
    );

    tru_dec_fft_lane u_lane1 (
        .clk       (clk_lane1),
        .rst       (rst),
        .in_valid  (lane_in_valid1),
        .in_beat   (lane_in_beat1),
        .in_i      (lane_in_i1),
        .in_q      (lane_in_q1),
        .out_valid (lane_out_valid1),
        .out_beat  (lane_out_beat1),
        .out_i     (lane_out_i1),
        .out_q     (lane_out_q1)
    );

endmodule
