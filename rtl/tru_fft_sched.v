// FFT scheduler. A free-running beat counter cuts time into 64-cycle slots,
// and each slot goes to at most one waiting block, stream 0 first. We grant
// three cycles ahead of the slot because the ingest answers a grant two cycles
// later and we register its data once more, so beat 0 meets beat count 0.
module tru_fft_sched #(
    parameter DRAIN_CYCLES = 100
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        request0,
    input  wire        request1,
    input  wire        in0_valid,
    input  wire [9:0]  in0_i,
    input  wire [9:0]  in0_q,
    input  wire        in1_valid,
    input  wire [9:0]  in1_i,
    input  wire [9:0]  in1_q,
    output reg         grant0,
    output reg         grant1,
    output reg         fft_valid,
    output wire [5:0]  fft_beat,
    output reg         fft_stream,
    output reg  [13:0] fft_i,
    output reg  [13:0] fft_q,
    output reg         fft_busy
);

    localparam [5:0] GRANT_BEAT = 6'd60;
    localparam [11:0] BUSY_CYCLES = 66 + DRAIN_CYCLES;

    // Beat counter
    reg [5:0] beat_count;

    always @(posedge clk) begin
        if (rst)
            beat_count <= 6'd0;
        else
            beat_count <= beat_count + 6'd1;
    end

    assign fft_beat = beat_count;

    // Grants
    wire grant_slot = (beat_count == GRANT_BEAT) && (request0 || request1);

    always @(posedge clk) begin
        if (rst) begin
            grant0 <= 1'b0;
            grant1 <= 1'b0;
        end else begin
            grant0 <= (beat_count == GRANT_BEAT) && request0;
            grant1 <= (beat_count == GRANT_BEAT) && request1 && !request0;
        end
    end

    // FFT input registers
    always @(posedge clk) begin
        if (rst) begin
            fft_valid <= 1'b0;
            fft_stream <= 1'b0;
        end else begin
            fft_valid <= in0_valid || in1_valid;
            fft_stream <= in1_valid;
        end
    end

    always @(posedge clk) begin
        if (in1_valid) begin
            fft_i <= {{4{in1_i[9]}}, in1_i};
            fft_q <= {{4{in1_q[9]}}, in1_q};
        end else begin
            fft_i <= {{4{in0_i[9]}}, in0_i};
            fft_q <= {{4{in0_q[9]}}, in0_q};
        end
    end

    // FFT gate enable, from the grant to DRAIN_CYCLES after beat 63
    reg [11:0] busy_count;

    always @(posedge clk) begin
        if (rst) begin
            busy_count <= 12'd0;
            fft_busy <= 1'b0;
        end else if (grant_slot) begin
            busy_count <= BUSY_CYCLES;
            fft_busy <= 1'b1;
        end else begin
            fft_busy <= (busy_count != 12'd0);
            if (busy_count != 12'd0)
                busy_count <= busy_count - 12'd1;
        end
    end

endmodule
