// Decision lane feed. An accepted window goes into the lane as 64 beats of
// decisions and 64 beats of zeros, and the bins that come out are marked
// valid only when the window was used. The lane is busy from its first beat
// in to its last bin out.
module tru_dec_feed (
    input  wire        clk,
    input  wire        rst,
    input  wire        window_start,
    input  wire        window_complete,
    input  wire        window_gap,
    input  wire        accept,
    input  wire [1:0]  slot,
    input  wire        pair_live,
    input  wire [3:0]  pair_i,
    input  wire [3:0]  pair_q,
    output wire        lane_in_valid,
    output wire [5:0]  lane_in_beat,
    output reg  [3:0]  lane_in_i,
    output reg  [3:0]  lane_in_q,
    input  wire        lane_out_valid,
    input  wire [5:0]  lane_out_beat,
    input  wire [10:0] lane_out_i,
    input  wire [10:0] lane_out_q,
    output reg         used,
    output wire        busy,
    output wire        bin_valid,
    output wire [5:0]  bin_beat,
    output wire [10:0] bin_i,
    output wire [10:0] bin_q,
    output wire [1:0]  bin_slot
);

    // Feed counter, beat index of the lane input
    reg       feeding;
    reg [6:0] feed_count;

    always @(posedge clk) begin
        if (rst) begin
            feeding <= 1'b0;
            feed_count <= 7'd0;
        end else if (accept) begin
            feeding <= 1'b1;
            feed_count <= 7'd0;
        end else begin
            feed_count <= feed_count + 7'd1;
            if (feed_count == 7'd127)
                feeding <= 1'b0;
        end
    end

    assign lane_in_valid = feeding && !feed_count[6];
    assign lane_in_beat = feed_count[5:0];

    // Beats after a gap and flush beats carry zeros.
    wire next_is_decision = accept || (feeding && feed_count < 7'd63);

    always @(posedge clk) begin
        if (next_is_decision && pair_live) begin
            lane_in_i <= pair_i;
            lane_in_q <= pair_q;
        end else begin
            lane_in_i <= 4'd0;
            lane_in_q <= 4'd0;
        end
    end

    // Window verdict
    reg       accepted;
    reg       window_used;
    reg [1:0] window_slot;

    always @(posedge clk) begin
        if (rst) begin
            accepted <= 1'b0;
            used <= 1'b0;
            window_used <= 1'b0;
        end else begin
            if (window_start)
                accepted <= 1'b0;
            else if (accept)
                accepted <= 1'b1;
            used <= window_complete && accepted;
            if (window_complete)
                window_used <= accepted;
            else if (window_gap)
                window_used <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (accept)
            window_slot <= slot;
    end

    // The next window can be decided while this one still leaves the lane,
    // so the verdict and slot are taken again with bin beat 0.
    reg       marked_used;
    reg [1:0] marked_slot;

    wire first_bin = lane_out_valid && (lane_out_beat == 6'd0);

    always @(posedge clk) begin
        if (rst)
            marked_used <= 1'b0;
        else if (first_bin)
            marked_used <= window_used;
    end

    always @(posedge clk) begin
        if (first_bin)
            marked_slot <= window_slot;
    end

    assign bin_valid = lane_out_valid && (first_bin ? window_used : marked_used);
    assign bin_beat = lane_out_beat;
    assign bin_i = lane_out_i;
    assign bin_q = lane_out_q;
    assign bin_slot = first_bin ? window_slot : marked_slot;

    // The lane's own valid flag keeps its gate open for the edge that clears it.
    assign busy = feeding || lane_out_valid;

endmodule
