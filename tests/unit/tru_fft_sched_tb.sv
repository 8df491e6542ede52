// Unit testbench of tru_fft_sched, with two ingest stand-ins
`timescale 1ns / 1ps

module tru_fft_sched_tb;

    localparam integer DRAIN = 37;

    reg        clk = 1'b0;
    reg        rst = 1'b1;
    reg  [1:0] request = 2'b00;
    reg  [1:0] in_valid = 2'b00;
    reg  [9:0] in_i [0:1];
    reg  [9:0] in_q [0:1];
    wire       grant0;
    wire       grant1;
    wire       fft_valid;
    wire [5:0] fft_beat;
    wire       fft_stream;
    wire [13:0] fft_i;
    wire [13:0] fft_q;
    wire       fft_busy;

    tru_fft_sched #(
        .DRAIN_CYCLES (DRAIN)
    ) dut (
        .clk        (clk),
        .rst        (rst),
        .request0   (request[0]),
        .request1   (request[1]),
        .in0_valid  (in_valid[0]),
        .in0_i      (in_i[0]),
        .in0_q      (in_q[0]),
        .in1_valid  (in_valid[1]),
        .in1_i      (in_i[1]),
        .in1_q      (in_q[1]),
        .grant0     (grant0),
        .grant1     (grant1),
        .fft_valid  (fft_valid),
        .fft_beat   (fft_beat),
        .fft_stream (fft_stream),
        .fft_i      (fft_i),
        .fft_q      (fft_q),
        .fft_busy   (fft_busy)
    );

    always #5 clk = ~clk;

    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input string what);
        errors = errors + 1;
        $display("ERROR cycle %0d: %s", cycle, what);
        if (errors > 20)
            $fatal(1, "too many errors");
    endtask

    // Scenario: cycles at which each stream's next block becomes ready
    integer ready_at [0:1];
    integer ready_gap_min = 128;
    integer ready_gap_max = 200;
    reg     rst_target = 1'b1;

    // Stand-in state
    integer readout_beat [0:1];
    integer readout_start [0:1];
    reg [19:0] sent [0:1][0:63];

    // Checker state
    integer last_grant = -1000;
    integer grants [0:1];
    integer ties = 0;
    integer tie_pending = -1;
    integer fft_expect_stream = -1;
    integer fft_block_stream = -1;
    integer fft_expect_start = -1;
    integer fft_beat_count = -1;
    integer busy_from = -1;
    integer blocks_checked = 0;

    initial begin
        ready_at[0] = 20;
        ready_at[1] = 20;
        readout_beat[0] = -1;
        readout_beat[1] = -1;
        readout_start[0] = -1;
        readout_start[1] = -1;
        grants[0] = 0;
        grants[1] = 0;
    end

    always @(negedge clk) begin
        rst = rst_target;

        // Grant rules
        if (grant0 || grant1) begin
            if (grant0 && grant1)
                fail("both grants at once");
            if (fft_beat != 6'd61)
                fail($sformatf("grant at beat %0d", fft_beat));
            if (cycle - last_grant < 64)
                fail("two grants within 64 cycles");
            if (grant1 && request[0])
                fail("stream 1 granted while stream 0 waited");
            if (grant0 && request[1])
                tie_pending = cycle;
            if (grant1 && tie_pending == cycle - 64)
                ties = ties + 1;
            last_grant = cycle;
            fft_expect_stream = grant1 ? 1 : 0;
            fft_expect_start = cycle + 3;
        end

        // Stand-ins answer a grant two cycles later, for 64 cycles
        for (int s = 0; s < 2; s++) begin
            reg granted;
            granted = s ? grant1 : grant0;
            if (granted && request[s]) begin
                request[s] = 1'b0;
                readout_start[s] = cycle + 2;
                grants[s] = grants[s] + 1;
                ready_at[s] = cycle + $urandom_range(ready_gap_min, ready_gap_max);
            end
            if (readout_start[s] == cycle) begin
                readout_beat[s] = 0;
                readout_start[s] = -1;
            end
            if (readout_beat[s] >= 0) begin
                in_valid[s] = 1'b1;
                in_i[s] = $urandom_range(1023);
                in_q[s] = $urandom_range(1023);
                sent[s][readout_beat[s]] = {in_q[s], in_i[s]};
                readout_beat[s] = readout_beat[s] + 1;
                if (readout_beat[s] == 64)
                    readout_beat[s] = -1;
            end else begin
                in_valid[s] = 1'b0;
                in_i[s] = $urandom_range(1023);
                in_q[s] = $urandom_range(1023);
            end
            if (!rst && cycle >= ready_at[s] && !request[s] && readout_start[s] < 0 && readout_beat[s] < 0)
                request[s] = 1'b1;
        end

        // FFT input stream
        if (fft_expect_start == cycle) begin
            fft_beat_count = 0;
            fft_expect_start = -1;
            fft_block_stream = fft_expect_stream;
        end
        if (fft_beat_count >= 0) begin
            reg [19:0] word;
            word = sent[fft_block_stream][fft_beat_count];
            if (!fft_valid || fft_beat != fft_beat_count[5:0] || fft_stream != fft_block_stream[0])
                fail($sformatf("beat %0d: valid %b beat %0d stream %b", fft_beat_count, fft_valid, fft_beat, fft_stream));
            if (fft_i != {{4{word[9]}}, word[9:0]} || fft_q != {{4{word[19]}}, word[19:10]})
                fail($sformatf("beat %0d data %h %h", fft_beat_count, fft_i, fft_q));
            fft_beat_count = fft_beat_count + 1;
            if (fft_beat_count == 64) begin
                fft_beat_count = -1;
                blocks_checked = blocks_checked + 1;
            end
        end else if (fft_valid) begin
            fail("fft_valid outside a block");
        end

        // Gate enable: high from the grant to DRAIN cycles after the last beat
        if (!rst) begin
            reg expect_busy;
            expect_busy = (cycle - last_grant <= 66 + DRAIN);
            if (fft_busy != expect_busy)
                fail($sformatf("fft_busy %b, expected %b", fft_busy, expect_busy));
        end
    end

    initial begin
        repeat (5) @(negedge clk);
        rst_target = 1'b0;

        // Both streams at the sustained rate, often on the same slot
        ready_gap_min = 128;
        ready_gap_max = 140;
        repeat (6000) @(negedge clk);

        // Sparse traffic, so the gate enable falls between blocks
        ready_gap_min = 150;
        ready_gap_max = 600;
        repeat (8000) @(negedge clk);

        $display("grants %0d and %0d, ties %0d, blocks checked %0d", grants[0], grants[1], ties, blocks_checked);
        if (ties == 0 || blocks_checked < 80)
            fail("scenario did not cover what it should");
        if (errors == 0)
            $display("PASS tru_fft_sched_tb");
        else
            $fatal(1, "FAIL tru_fft_sched_tb: %0d errors", errors);
        $finish;
    end

endmodule
