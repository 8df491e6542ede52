// Tringa-TRU top level
module tru (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        smp0_valid,
    input  wire        smp1_valid,
    input  wire [9:0]  smp0_i,
    input  wire [9:0]  smp0_q,
    input  wire [9:0]  smp1_i,
    input  wire [9:0]  smp1_q,
    output wire        spec_valid,
    output wire [5:0]  spec_bin,
    output wire [2:0]  spec_blk,
    output wire [15:0] spec_s0_i,
    output wire [15:0] spec_s0_q,
    output wire [15:0] spec_s1_i,
    output wire [15:0] spec_s1_q,
    input  wire        dec_valid,
    input  wire        dec_first,
    input  wire [2:0]  dec_blk,
    input  wire [3:0]  dec_s0_i,
    input  wire [3:0]  dec_s0_q,
    input  wire [3:0]  dec_s1_i,
    input  wire [3:0]  dec_s1_q,
    input  wire        cfg_valid,
    input  wire [31:0] cfg_data,
    output wire        cfg_ready,
    output wire        sts_valid,
    output wire [31:0] sts_data,
    input  wire        sts_ready,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // The FFT gate stays open for the latency of the FFT (76), ramp (5) and
    // rotator (4) after a block's last beat, and 8 cycles more.
    localparam DRAIN_CYCLES = 93;

    // Lane gate hold after the last bin of a window, cycles. It covers the
    // cross-spectrum and vectoring pipelines and the edge that clears the
    // angle's valid flag, with margin.
    localparam [4:0] PIPELINE_HOLD = 5'd31;

    // The flow stitches the scan chains.
    assign scan_out = 8'd0;

    // Reset
    wire rst;

    tru_reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (rst)
    );

    // Control
    wire        enable0;
    wire        enable1;
    wire        freeze0;
    wire        freeze1;
    wire [4:0]  kp0;
    wire [4:0]  ki0;
    wire [4:0]  kp1;
    wire [4:0]  ki1;
    wire        slope_write0;
    wire        slope_write1;
    wire [15:0] slope_wdata;
    wire [15:0] slope0;
    wire [15:0] slope1;
    wire [15:0] integ0;
    wire [15:0] integ1;
    wire [15:0] error0;
    wire [15:0] error1;

    wire ev_miss0;
    wire ev_miss1;
    wire ev_overrun0;
    wire ev_overrun1;
    wire ev_pair;
    wire ev_win_late0;
    wire ev_win_late1;
    wire ev_win_gap;
    wire ev_win_early;
    wire win_used0;
    wire win_used1;
    wire spoil0;
    wire spoil1;
    wire ev_win_ok0;
    wire ev_win_ok1;
    wire ev_win_spoil0;
    wire ev_win_spoil1;

    tru_ctrl u_ctrl (
        .clk          (clk),
        .rst          (rst),
        .cfg_valid    (cfg_valid),
        .cfg_data     (cfg_data),
        .cfg_ready    (cfg_ready),
        .sts_valid    (sts_valid),
        .sts_data     (sts_data),
        .sts_ready    (sts_ready),
        .enable0      (enable0),
        .enable1      (enable1),
        .freeze0      (freeze0),
        .freeze1      (freeze1),
        .kp0          (kp0),
        .ki0          (ki0),
        .kp1          (kp1),
        .ki1          (ki1),
        .slope_write0 (slope_write0),
        .slope_write1 (slope_write1),
        .slope_wdata  (slope_wdata),
        .slope0       (slope0),
        .slope1       (slope1),
        .integ0       (integ0),
        .integ1       (integ1),
        .error0       (error0),
        .error1       (error1),
        .ev_miss0     (ev_miss0),
        .ev_miss1     (ev_miss1),
        .ev_overrun0  (ev_overrun0),
        .ev_overrun1  (ev_overrun1),
        .ev_win_ok0   (ev_win_ok0),
        .ev_win_ok1   (ev_win_ok1),
        .ev_win_late0 (ev_win_late0),
        .ev_win_late1 (ev_win_late1),
        .ev_win_gap   (ev_win_gap),
        .ev_win_early (ev_win_early),
        .ev_pair      (ev_pair),
        .ev_win_spoil0 (ev_win_spoil0),
        .ev_win_spoil1 (ev_win_spoil1)
    );

    // Sample ingest
    wire       request0;
    wire       request1;
    wire       grant0;
    wire       grant1;
    wire       block0_valid;
    wire [9:0] block0_i;
    wire [9:0] block0_q;
    wire       block1_valid;
    wire [9:0] block1_i;
    wire [9:0] block1_q;

    tru_ingest u_ingest0 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (enable0),
        .smp_valid (smp0_valid),
        .smp_i     (smp0_i),
        .smp_q     (smp0_q),
        .grant     (grant0),
        .request   (request0),
        .out_valid (block0_valid),
        .out_i     (block0_i),
        .out_q     (block0_q)
    );

    tru_ingest u_ingest1 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .enable    (enable1),
        .smp_valid (smp1_valid),
        .smp_i     (smp1_i),
        .smp_q     (smp1_q),
        .grant     (grant1),
        .request   (request1),
        .out_valid (block1_valid),
        .out_i     (block1_i),
        .out_q     (block1_q)
    );

    // FFT scheduler and FFT gate
    wire        fft_valid;
    wire [5:0]  fft_beat;
    wire        fft_stream;
    wire [13:0] fft_i;
    wire [13:0] fft_q;
    wire        fft_busy;

    tru_fft_sched #(
        .DRAIN_CYCLES (DRAIN_CYCLES)
    ) u_fft_sched (
        .clk        (clk),
        .rst        (rst),
        .request0   (request0),
        .request1   (request1),
        .in0_valid  (block0_valid),
        .in0_i      (block0_i),
        .in0_q      (block0_q),
        .in1_valid  (block1_valid),
        .in1_i      (block1_i),
        .in1_q      (block1_q),
        .grant0     (grant0),
        .grant1     (grant1),
        .fft_valid  (fft_valid),
        .fft_beat   (fft_beat),
        .fft_stream (fft_stream),
        .fft_i      (fft_i),
        .fft_q      (fft_q),
        .fft_busy   (fft_busy)
    );

    wire clk_fft;

    tru_clock_gate u_gate_fft (
        .clk         (clk),
        .enable      (fft_busy),
        .force_open  (rst),
        .test_enable (scan_en),
        .gclk        (clk_fft)
    );

    // FFT, ramp and rotator
    wire        bin_valid;
    wire [5:0]  bin_beat;
    wire        bin_stream;
    wire [13:0] bin_i;
    wire [13:0] bin_q;

    tru_fft u_fft (
        .clk        (clk_fft),
        .rst        (rst),
        .in_valid   (fft_valid),
        .in_beat    (fft_beat),
        .in_stream  (fft_stream),
        .in_i       (fft_i),
        .in_q       (fft_q),
        .out_valid  (bin_valid),
        .out_beat   (bin_beat),
        .out_stream (bin_stream),
        .out_i      (bin_i),
        .out_q      (bin_q)
    );

    wire        ramp_valid;
    wire [5:0]  ramp_beat;
    wire        ramp_stream;
    wire [13:0] ramp_i;
    wire [13:0] ramp_q;
    wire [11:0] ramp_cos;
    wire [11:0] ramp_sin;

    tru_ramp u_ramp (
        .clk        (clk_fft),
        .rst        (rst),
        .in_valid   (bin_valid),
        .in_beat    (bin_beat),
        .in_stream  (bin_stream),
        .in_i       (bin_i),
        .in_q       (bin_q),
        .slope0     (slope0),
        .slope1     (slope1),
        .out_valid  (ramp_valid),
        .out_beat   (ramp_beat),
        .out_stream (ramp_stream),
        .out_i      (ramp_i),
        .out_q      (ramp_q),
        .out_cos    (ramp_cos),
        .out_sin    (ramp_sin)
    );

    wire        held_valid;
    wire [5:0]  held_beat;
    wire        held_stream;
    wire [15:0] held_i;
    wire [15:0] held_q;

    tru_rotator u_rotator (
        .clk        (clk_fft),
        .rst        (rst),
        .in_valid   (ramp_valid),
        .in_beat    (ramp_beat),
        .in_stream  (ramp_stream),
        .in_i       (ramp_i),
        .in_q       (ramp_q),
        .in_cos     (ramp_cos),
        .in_sin     (ramp_sin),
        .out_valid  (held_valid),
        .out_beat   (held_beat),
        .out_stream (held_stream),
        .out_i      (held_i),
        .out_q      (held_q)
    );

    // Spectra buffer
    wire        xs0_read;
    wire [1:0]  xs0_slot;
    wire [4:0]  xs0_word;
    wire [63:0] xs0_data;
    wire        xs1_read;
    wire [1:0]  xs1_slot;
    wire [4:0]  xs1_word;
    wire [63:0] xs1_data;
    wire        win_start;
    wire [2:0]  win_blk;
    wire        win_accept0;
    wire        win_accept1;
    wire [1:0]  win_slot;
    wire        awaiting0;
    wire        awaiting1;

    tru_specbuf u_specbuf (
        .clk          (clk),
        .rst          (rst),
        .enable0      (enable0),
        .enable1      (enable1),
        .in_valid     (held_valid),
        .in_beat      (held_beat),
        .in_stream    (held_stream),
        .in_i         (held_i),
        .in_q         (held_q),
        .spec_valid   (spec_valid),
        .spec_bin     (spec_bin),
        .spec_blk     (spec_blk),
        .spec_s0_i    (spec_s0_i),
        .spec_s0_q    (spec_s0_q),
        .spec_s1_i    (spec_s1_i),
        .spec_s1_q    (spec_s1_q),
        .xs0_read     (xs0_read),
        .xs0_slot     (xs0_slot),
        .xs0_word     (xs0_word),
        .xs0_data     (xs0_data),
        .xs1_read     (xs1_read),
        .xs1_slot     (xs1_slot),
        .xs1_word     (xs1_word),
        .xs1_data     (xs1_data),
        .win_start    (win_start),
        .win_blk      (win_blk),
        .win_accept0  (win_accept0),
        .win_accept1  (win_accept1),
        .win_slot     (win_slot),
        .win_used0    (win_used0),
        .win_used1    (win_used1),
        .awaiting0    (awaiting0),
        .awaiting1    (awaiting1),
        .ev_miss0     (ev_miss0),
        .ev_miss1     (ev_miss1),
        .ev_overrun0  (ev_overrun0),
        .ev_overrun1  (ev_overrun1),
        .ev_pair      (ev_pair),
        .ev_win_late0 (ev_win_late0),
        .ev_win_late1 (ev_win_late1),
        .spoil0       (spoil0),
        .spoil1       (spoil1)
    );

    // Decision lane gates
    wire lane_busy0;
    wire lane_busy1;
    wire lane0_valid;
    wire lane1_valid;
    reg [4:0] pipeline_hold0;
    reg [4:0] pipeline_hold1;

    always @(posedge clk) begin
        if (rst) begin
            pipeline_hold0 <= 5'd0;
            pipeline_hold1 <= 5'd0;
        end else begin
            if (lane0_valid)
                pipeline_hold0 <= PIPELINE_HOLD;
            else if (pipeline_hold0 != 5'd0)
                pipeline_hold0 <= pipeline_hold0 - 5'd1;
            if (lane1_valid)
                pipeline_hold1 <= PIPELINE_HOLD;
            else if (pipeline_hold1 != 5'd0)
                pipeline_hold1 <= pipeline_hold1 - 5'd1;
        end
    end

    wire clk_lane0;
    wire clk_lane1;

    tru_clock_gate u_gate_dec0 (
        .clk         (clk),
        .enable      (awaiting0 || lane_busy0 || (pipeline_hold0 != 5'd0)),
        .force_open  (rst),
        .test_enable (scan_en),
        .gclk        (clk_lane0)
    );

    tru_clock_gate u_gate_dec1 (
        .clk         (clk),
        .enable      (awaiting1 || lane_busy1 || (pipeline_hold1 != 5'd0)),
        .force_open  (rst),
        .test_enable (scan_en),
        .gclk        (clk_lane1)
    );

    // Decision FFT
    wire [5:0]  lane0_beat;
    wire [10:0] lane0_i;
    wire [10:0] lane0_q;
    wire [1:0]  lane0_slot;
    wire [5:0]  lane1_beat;
    wire [10:0] lane1_i;
    wire [10:0] lane1_q;
    wire [1:0]  lane1_slot;

    tru_dec_fft u_dec_fft (
        .clk          (clk),
        .clk_lane0    (clk_lane0),
        .clk_lane1    (clk_lane1),
        .rst          (rst),
        .dec_valid    (dec_valid),
        .dec_first    (dec_first),
        .dec_blk      (dec_blk),
        .dec_s0_i     (dec_s0_i),
        .dec_s0_q     (dec_s0_q),
        .dec_s1_i     (dec_s1_i),
        .dec_s1_q     (dec_s1_q),
        .win_start    (win_start),
        .win_blk      (win_blk),
        .win_accept0  (win_accept0),
        .win_accept1  (win_accept1),
        .win_slot     (win_slot),
        .win_used0    (win_used0),
        .win_used1    (win_used1),
        .ev_win_gap   (ev_win_gap),
        .ev_win_early (ev_win_early),
        .lane_busy0   (lane_busy0),
        .lane_busy1   (lane_busy1),
        .lane0_valid  (lane0_valid),
        .lane0_beat   (lane0_beat),
        .lane0_i      (lane0_i),
        .lane0_q      (lane0_q),
        .lane0_slot   (lane0_slot),
        .lane1_valid  (lane1_valid),
        .lane1_beat   (lane1_beat),
        .lane1_i      (lane1_i),
        .lane1_q      (lane1_q),
        .lane1_slot   (lane1_slot)
    );

    // Cross-spectrum, vectoring and loop filter, stream 0
    wire        c0_valid;
    wire [26:0] c0_i;
    wire [26:0] c0_q;
    wire        angle0_valid;
    wire [15:0] angle0;

    tru_xspec u_xspec0 (
        .clk      (clk_lane0),
        .rst      (rst),
        .in_valid (lane0_valid),
        .in_beat  (lane0_beat),
        .in_i     (lane0_i),
        .in_q     (lane0_q),
        .in_slot  (lane0_slot),
        .xs_read  (xs0_read),
        .xs_slot  (xs0_slot),
        .xs_word  (xs0_word),
        .xs_data  (xs0_data),
        .c_valid  (c0_valid),
        .c_i      (c0_i),
        .c_q      (c0_q)
    );

    tru_vector u_vector0 (
        .clk       (clk_lane0),
        .rst       (rst),
        .in_valid  (c0_valid),
        .in_i      (c0_i),
        .in_q      (c0_q),
        .out_valid (angle0_valid),
        .out_angle (angle0)
    );

    tru_loop u_loop0 (
        .clk         (clk),
        .rst         (rst),
        .e_valid     (angle0_valid),
        .e           (angle0),
        .spoil       (spoil0),
        .freeze      (freeze0),
        .kp          (kp0),
        .ki          (ki0),
        .slope_write (slope_write0),
        .slope_wdata (slope_wdata),
        .slope       (slope0),
        .integ_hi    (integ0),
        .error       (error0),
        .ev_taken    (ev_win_ok0),
        .ev_spoiled  (ev_win_spoil0)
    );

    // Cross-spectrum, vectoring and loop filter, stream 1
    wire        c1_valid;
    wire [26:0] c1_i;
    wire [26:0] c1_q;
    wire        angle1_valid;
    wire [15:0] angle1;

    tru_xspec u_xspec1 (
        .clk      (clk_lane1),
        .rst      (rst),
        .in_valid (lane1_valid),
        .in_beat  (lane1_beat),
        .in_i     (lane1_i),
        .in_q     (lane1_q),
        .in_slot  (lane1_slot),
        .xs_read  (xs1_read),
        .xs_slot  (xs1_slot),
        .xs_word  (xs1_word),
        .xs_data  (xs1_data),
        .c_valid  (c1_valid),
        .c_i      (c1_i),
        .c_q      (c1_q)
    );

    tru_vector u_vector1 (
        .clk       (clk_lane1),
        .rst       (rst),
        .in_valid  (c1_valid),
        .in_i      (c1_i),
        .in_q      (c1_q),
        .out_valid (angle1_valid),
        .out_angle (angle1)
    );

    tru_loop u_loop1 (
        .clk         (clk),
        .rst         (rst),
        .e_valid     (angle1_valid),
        .e           (angle1),
        .spoil       (spoil1),
        .freeze      (freeze1),
        .kp          (kp1),
        .ki          (ki1),
        .slope_write (slope_write1),
        .slope_wdata (slope_wdata),
        .slope       (slope1),
        .integ_hi    (integ1),
        .error       (error1),
        .ev_taken    (ev_win_ok1),
        .ev_spoiled  (ev_win_spoil1)
    );

endmodule
