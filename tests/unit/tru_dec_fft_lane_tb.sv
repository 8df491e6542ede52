// tru_dec_fft_lane against the reference model, beat by beat
module tru_dec_fft_lane_tb;

    localparam int LATENCY = 76;
    localparam int MAX_BEATS = 1 << 16;

    logic clk = 1'b0;
    always #1 clk = ~clk;

    logic rst;
    logic in_valid;
    logic [5:0] in_beat;
    logic [3:0] in_i;
    logic [3:0] in_q;
    logic out_valid;
    logic [5:0] out_beat;
    logic [10:0] out_i;
    logic [10:0] out_q;

    tru_dec_fft_lane dut (
        .clk(clk),
        .rst(rst),
        .in_valid(in_valid),
        .in_beat(in_beat),
        .in_i(in_i),
        .in_q(in_q),
        .out_valid(out_valid),
        .out_beat(out_beat),
        .out_i(out_i),
        .out_q(out_q)
    );

    logic [14:0] stimulus [MAX_BEATS];
    logic [27:0] expected [MAX_BEATS];
    logic valid_history [MAX_BEATS];
    int beats;
    int results;

    task automatic load(input string name, output int count, input int width);
        int file;
        logic [27:0] word;
        file = $fopen(name, "r");
        if (file == 0)
            $fatal(1, "tru_dec_fft_lane_tb: cannot open %s", name);
        count = 0;
        while ($fscanf(file, "%h\n", word) == 1) begin
            if (width == 15)
                stimulus[count] = word[14:0];
            else
                expected[count] = word;
            count = count + 1;
        end
        $fclose(file);
    endtask

    initial begin
        string input_file;
        string expected_file;
        int cycle;
        int checked;
        int errors;
        logic [27:0] want;
        logic [27:0] got;

        if (!$value$plusargs("input=%s", input_file))
            input_file = "build/unit/tru_dec_fft_lane/input.hex";
        if (!$value$plusargs("expected=%s", expected_file))
            expected_file = "build/unit/tru_dec_fft_lane/expected.hex";
        load(input_file, beats, 15);
        load(expected_file, results, 28);
        if (beats == 0 || results == 0)
            $fatal(1, "tru_dec_fft_lane_tb: no vectors");

        rst = 1'b1;
        in_valid = 1'b0;
        in_beat = 6'd0;
        in_i = 4'd0;
        in_q = 4'd0;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        checked = 0;
        errors = 0;
        for (cycle = 0; cycle < beats + LATENCY + 64; cycle = cycle + 1) begin
            // outputs of the last edge
            if (cycle >= LATENCY && out_valid !== valid_history[cycle - LATENCY]) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("tru_dec_fft_lane_tb: cycle %0d out_valid %b, expected %b", cycle, out_valid, valid_history[cycle - LATENCY]);
            end
            if (cycle < LATENCY && out_valid !== 1'b0) begin
                errors = errors + 1;
                $display("tru_dec_fft_lane_tb: cycle %0d out_valid before any block", cycle);
            end
            if (out_valid === 1'b1) begin
                got = {out_beat, out_i, out_q};
                want = expected[checked];
                if (checked >= results || got !== want) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("tru_dec_fft_lane_tb: result %0d got beat %0d (%0d, %0d), expected beat %0d (%0d, %0d)",
                                 checked, got[27:22], $signed(got[21:11]), $signed(got[10:0]),
                                 want[27:22], $signed(want[21:11]), $signed(want[10:0]));
                end
                checked = checked + 1;
            end

            // next beat, idle with a frozen beat after the vectors
            if (cycle < beats) begin
                {in_valid, in_beat, in_i, in_q} = stimulus[cycle];
            end else begin
                in_valid = 1'b0;
                in_i = 4'd0;
                in_q = 4'd0;
            end
            valid_history[cycle] = in_valid;
            @(negedge clk);
        end

        if (checked != results)
            $fatal(1, "tru_dec_fft_lane_tb: %0d results out, %0d expected", checked, results);
        if (errors != 0)
            $fatal(1, "tru_dec_fft_lane_tb: %0d mismatches", errors);
        $display("tru_dec_fft_lane_tb: %0d windows, %0d bins exact, latency %0d", results / 64, checked, LATENCY);
        $display("PASS");
        $finish;
    end

    initial begin
        #(8 * MAX_BEATS);
        $fatal(1, "tru_dec_fft_lane_tb: watchdog");
    end

endmodule
