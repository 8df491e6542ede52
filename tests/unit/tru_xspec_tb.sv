// tru_xspec against the model's C, with a held-bin read port that gives its
// word exactly two cycles after the read and garbage otherwise
module tru_xspec_tb;

    localparam int FIELDS = 1 + 32 + 128 + 2;
    localparam int MAX_WINDOWS = 256;
    localparam int LATENCY = 8;

    logic clk = 1'b0;
    always #1 clk = ~clk;

    logic        rst;
    logic        in_valid;
    logic [5:0]  in_beat;
    logic [10:0] in_i;
    logic [10:0] in_q;
    logic [1:0]  in_slot;
    logic        xs_read;
    logic [1:0]  xs_slot;
    logic [4:0]  xs_word;
    logic [63:0] xs_data;
    logic        c_valid;
    logic [26:0] c_i;
    logic [26:0] c_q;

    tru_xspec dut (
        .clk      (clk),
        .rst      (rst),
        .in_valid (in_valid),
        .in_beat  (in_beat),
        .in_i     (in_i),
        .in_q     (in_q),
        .in_slot  (in_slot),
        .xs_read  (xs_read),
        .xs_slot  (xs_slot),
        .xs_word  (xs_word),
        .xs_data  (xs_data),
        .c_valid  (c_valid),
        .c_i      (c_i),
        .c_q      (c_q)
    );

    // Held bins
    logic [63:0] held [4][32];
    logic        read_pending;
    logic [6:0]  read_address;
    int          read_errors;

    always @(posedge clk) begin
        read_pending <= xs_read;
        read_address <= {xs_slot, xs_word};
        if (read_pending)
            xs_data <= held[read_address[6:5]][read_address[4:0]];
        else
            xs_data <= {$urandom, $urandom};
    end

    // Expected C in window order
    logic [63:0] vectors [1+FIELDS*MAX_WINDOWS];
    int windows;
    int errors;
    int checked;
    int cycle;
    int last_beat_cycle [$];
    logic [26:0] expected_i [$];
    logic [26:0] expected_q [$];
    string path;

    function automatic logic [63:0] field(int window, int index);
        return vectors[1 + FIELDS * window + index];
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst && c_valid) begin
            if (expected_i.size() == 0) begin
                $display("BENCH FAIL unexpected c_valid in cycle %0d", cycle);
                errors++;
            end else begin
                logic [26:0] want_i;
                logic [26:0] want_q;
                int beat_cycle;
                want_i = expected_i.pop_front();
                want_q = expected_q.pop_front();
                beat_cycle = last_beat_cycle.pop_front();
                if (cycle - beat_cycle != LATENCY) begin
                    $display("BENCH FAIL latency %0d, expected %0d", cycle - beat_cycle, LATENCY);
                    errors++;
                end
                if (c_i !== want_i || c_q !== want_q) begin
                    if (errors < 10)
                        $display("BENCH FAIL window %0d C (%h, %h), expected (%h, %h)",
                                 checked, c_i, c_q, want_i, want_q);
                    errors++;
                end
                checked++;
            end
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", path))
            path = "build/unit_c/xspec/xspec.hex";
        vectors[0] = '0;
        $readmemh(path, vectors);
        windows = int'(vectors[0]);
        if (windows == 0 || windows > MAX_WINDOWS)
            $fatal(1, "BENCH FAIL %0d windows in %s", windows, path);

        errors = 0;
        checked = 0;
        cycle = 0;
        rst = 1'b1;
        in_valid = 1'b0;
        in_beat = '0;
        in_i = '0;
        in_q = '0;
        in_slot = '0;
        repeat (4) @(posedge clk);
        #0.5 rst = 1'b0;

        for (int window = 0; window < windows; window++) begin
            logic [1:0] slot;
            slot = field(window, 0)[1:0];
            for (int word = 0; word < 32; word++)
                held[slot][word] = field(window, 1 + word);
            expected_i.push_back(field(window, FIELDS - 2)[26:0]);
            expected_q.push_back(field(window, FIELDS - 1)[26:0]);

            // 64 bins on consecutive cycles, then an idle gap of random length
            for (int beat = 0; beat < 64; beat++) begin
                @(negedge clk);
                in_valid = 1'b1;
                in_beat = beat[5:0];
                in_i = field(window, 33 + 2 * beat)[10:0];
                in_q = field(window, 34 + 2 * beat)[10:0];
                in_slot = slot;
            end
            last_beat_cycle.push_back(cycle);
            repeat ((window % 3 == 0) ? 0 : $urandom % 80) begin
                @(negedge clk);
                in_valid = 1'b0;
                in_beat = $urandom;
                in_i = $urandom;
                in_q = $urandom;
                in_slot = $urandom;
            end
        end
        @(negedge clk);
        in_valid = 1'b0;
        repeat (LATENCY + 4) @(posedge clk);

        if (checked != windows || expected_i.size() != 0) begin
            $display("BENCH FAIL %0d of %0d windows came out", checked, windows);
            errors++;
        end
        $display("xspec: %0d windows checked, %0d errors", checked, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #1000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
