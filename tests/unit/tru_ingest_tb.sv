// Unit testbench of tru_ingest
`timescale 1ns / 1ps

module tru_ingest_tb;

    reg       clk = 1'b0;
    reg       rst = 1'b1;
    reg       enable = 1'b1;
    reg       smp_valid = 1'b0;
    reg [9:0] smp_i = 10'd0;
    reg [9:0] smp_q = 10'd0;
    reg       grant = 1'b0;
    wire      request;
    wire      out_valid;
    wire [9:0] out_i;
    wire [9:0] out_q;

    tru_ingest dut (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .enable    (enable),
        .smp_valid (smp_valid),
        .smp_i     (smp_i),
        .smp_q     (smp_q),
        .grant     (grant),
        .request   (request),
        .out_valid (out_valid),
        .out_i     (out_i),
        .out_q     (out_q)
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

    // Samples taken since the last reset or restart
    reg [19:0] taken [0:1048575];
    integer    taken_count = 0;

    // Bus rule: at most 48 samples in any 128 cycles
    reg     history [0:127];
    integer history_sum = 0;
    integer history_at = 0;

    initial begin
        for (int n = 0; n < 128; n++)
            history[n] = 1'b0;
    end

    // Scenario settings
    integer mode = 0;
    integer density = 30;
    integer grant_delay_max = 60;
    reg     enable_target = 1'b1;
    reg     rst_target = 1'b1;

    // Block bookkeeping
    integer pending_block = -1;
    integer completed_blocks = 0;
    integer checked_blocks = 0;
    integer zero_blocks = 0;
    integer last_sample_cycle = -1;
    integer disabled_at = -1;
    integer request_rise = -1;
    reg     request_before = 1'b0;
    reg     rst_before = 1'b1;

    // Scheduler stand-in
    integer grant_wait = -1;
    integer grant_holdoff = 0;
    integer granted_block = -1;
    integer readout_block = -1;
    integer readout_start = -1;
    integer beat = -1;

    // Everything in the testbench happens at the falling edge, so the values
    // set here are taken at the next rising edge.
    always @(negedge clk) begin
        rst = rst_target;
        enable = enable_target;
        if (!enable)
            disabled_at = cycle;

        // Samples
        begin
            reg want;
            integer old_sum;
            old_sum = history_sum - history[history_at];
            case (mode)
                0: want = ($urandom_range(99) < density);
                1: want = 1'b1;
                default: want = 1'b0;
            endcase
            if (old_sum >= 48)
                want = 1'b0;
            smp_valid = want;
            smp_i = $urandom_range(1023);
            smp_q = $urandom_range(1023);
            history_sum = old_sum + want;
            history[history_at] = want;
            history_at = (history_at + 1) % 128;
        end

        if (rst || !enable) begin
            taken_count = 0;
            pending_block = -1;
        end else if (smp_valid) begin
            taken[taken_count] = {smp_q, smp_i};
            if (taken_count % 48 == 47) begin
                pending_block = taken_count / 48;
                completed_blocks = completed_blocks + 1;
                last_sample_cycle = cycle;
            end
            taken_count = taken_count + 1;
        end

        // Request rises within three cycles of the last sample at the port.
        // A sample in the port register when the stream is disabled is dropped.
        if (request && !request_before)
            request_rise = cycle;
        request_before = request;
        if (!rst && disabled_at <= last_sample_cycle && last_sample_cycle >= 0 && cycle == last_sample_cycle + 4) begin
            if (!request && request_rise <= last_sample_cycle)
                fail("request did not rise after the last sample of a block");
        end
        // Outputs clear at the first edge of a reset
        if (rst && rst_before && (request || out_valid))
            fail("output active during reset");

        // Grants, at most one per 64 cycles. The delay runs from the request,
        // alongside the hold-off, so no block waits longer than the largest
        // delay, as with the scheduler.
        if (grant) begin
            grant = 1'b0;
            grant_holdoff = 64;
        end else if (grant_holdoff > 0) begin
            grant_holdoff = grant_holdoff - 1;
        end
        if (rst || !request)
            grant_wait = -1;
        else if (grant_wait < 0)
            grant_wait = $urandom_range(grant_delay_max);
        if (grant_wait == 0 && grant_holdoff == 0) begin
            grant_wait = -1;
            if (request && enable && !rst) begin
                grant = 1'b1;
                granted_block = pending_block;
                readout_start = cycle + 2;
            end
        end else if (grant_wait > 0) begin
            grant_wait = grant_wait - 1;
        end

        // Read-out
        if (rst) begin
            beat = -1;
            readout_start = -1;
        end
        if (readout_start >= 0 && cycle == readout_start - 1 && request)
            fail("request still high in the cycle after the grant");
        if (readout_start >= 0 && cycle == readout_start) begin
            beat = 0;
            readout_start = -1;
            readout_block = granted_block;
        end
        if (beat >= 0) begin
            if (!out_valid) begin
                fail($sformatf("out_valid low at beat %0d", beat));
                beat = -1;
            end else begin
                integer n;
                reg [19:0] expected;
                n = readout_block * 48 - 16 + beat;
                expected = (n < 0) ? 20'd0 : taken[n];
                if ({out_q, out_i} !== expected)
                    fail($sformatf("block %0d beat %0d: got %h, expected %h", readout_block, beat, {out_q, out_i}, expected));
                beat = beat + 1;
                if (beat == 64) begin
                    beat = -1;
                    checked_blocks = checked_blocks + 1;
                    if (readout_block == 0)
                        zero_blocks = zero_blocks + 1;
                end
            end
        end else if (out_valid && !(rst && !rst_before)) begin
            fail("out_valid high outside a read-out");
        end
        rst_before = rst;
    end

    // Coverage of the holding registers and of the gate
    integer holds = 0;
    integer closed_cycles = 0;
    always @(posedge clk) begin
        if (dut.hold_even_valid || dut.hold_odd_valid)
            holds = holds + 1;
        if (!rst && !dut.gate_open)
            closed_cycles = closed_cycles + 1;
    end

    // Gated clock must stay low while the gate is closed
    always @(posedge dut.gclk) begin
        if (!rst && !dut.gate_open)
            fail("gated clock ticked while the gate was closed");
    end

    task automatic wait_cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    initial begin
        wait_cycles(5);
        rst_target = 1'b0;

        // Random samples, short grant delays
        mode = 0;
        density = 37;
        grant_delay_max = 20;
        wait_cycles(3000);

        // Bursts of 48 back to back, long grant delays
        mode = 1;
        grant_delay_max = 120;
        wait_cycles(3000);

        // Disable during a read-out, then restart
        mode = 0;
        density = 37;
        grant_delay_max = 10;
        while (!out_valid)
            wait_cycles(1);
        wait_cycles(10);
        enable_target = 1'b0;
        wait_cycles(200);
        if (request)
            fail("request high while disabled");
        enable_target = 1'b1;
        wait_cycles(1500);

        // Disable while a block waits: the request is withdrawn
        grant_delay_max = 1000;
        while (!request)
            wait_cycles(1);
        wait_cycles(3);
        enable_target = 1'b0;
        wait_cycles(3);
        if (request)
            fail("request not withdrawn after disable");
        wait_cycles(100);
        enable_target = 1'b1;
        grant_delay_max = 30;
        wait_cycles(1000);

        // Idle long enough for the gate to close, then wake up
        mode = 2;
        wait_cycles(800);
        if (dut.gate_open)
            fail("gate still open after a long idle");
        mode = 1;
        wait_cycles(400);
        mode = 0;
        density = 20;
        wait_cycles(1500);

        // Restart while the gate is closed: the ring must still start again
        mode = 2;
        wait_cycles(800);
        enable_target = 1'b0;
        wait_cycles(50);
        enable_target = 1'b1;
        wait_cycles(20);
        mode = 0;
        density = 37;
        wait_cycles(1500);

        // A reset in the middle of traffic
        rst_target = 1'b1;
        wait_cycles(4);
        rst_target = 1'b0;
        density = 37;
        wait_cycles(2000);

        mode = 2;
        wait_cycles(300);

        $display("blocks completed %0d, checked %0d, first blocks %0d, holding cycles %0d, gate closed cycles %0d",
                 completed_blocks, checked_blocks, zero_blocks, holds, closed_cycles);
        if (checked_blocks < 60 || zero_blocks < 4 || holds == 0 || closed_cycles == 0)
            fail("scenario did not cover what it should");
        if (errors == 0)
            $display("PASS tru_ingest_tb");
        else
            $fatal(1, "FAIL tru_ingest_tb: %0d errors", errors);
        $finish;
    end

endmodule
