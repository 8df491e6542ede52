// tru_rotator against the reference model, beat by beat
module tru_rotator_tb;

    localparam int LATENCY = 4;
    localparam int MAX_BEATS = 1 << 15;

    logic clk = 1'b0;
    always #1 clk = ~clk;

    logic rst;
    logic in_valid;
    logic [5:0] in_beat;
    logic in_stream;
    logic [13:0] in_i;
    logic [13:0] in_q;
    logic [11:0] in_cos;
    logic [11:0] in_sin;
    logic out_valid;
    logic [5:0] out_beat;
    logic out_stream;
    logic [15:0] out_i;
    logic [15:0] out_q;

    tru_rotator dut (
        .clk(clk),
        .rst(rst),
        .in_valid(in_valid),
        .in_beat(in_beat),
        .in_stream(in_stream),
        .in_i(in_i),
        .in_q(in_q),
        .in_cos(in_cos),
        .in_sin(in_sin),
        .out_valid(out_valid),
        .out_beat(out_beat),
        .out_stream(out_stream),
        .out_i(out_i),
        .out_q(out_q)
    );

    logic [59:0] stimulus [MAX_BEATS];
    logic [38:0] expected [MAX_BEATS];
    logic valid_history [MAX_BEATS];
    int beats;
    int results;

    task automatic load(input string name, output int count, input bit inputs);
        int file;
        logic [59:0] word;
        file = $fopen(name, "r");
        if (file == 0)
            $fatal(1, "tru_rotator_tb: cannot open %s", name);
        count = 0;
        while ($fscanf(file, "%h\n", word) == 1) begin
            if (inputs)
                stimulus[count] = word;
            else
                expected[count] = word[38:0];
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
        logic [38:0] want;
        logic [38:0] got;

        if (!$value$plusargs("input=%s", input_file))
            input_file = "build/unit/tru_rotator/input.hex";
        if (!$value$plusargs("expected=%s", expected_file))
            expected_file = "build/unit/tru_rotator/expected.hex";
        load(input_file, beats, 1'b1);
        load(expected_file, results, 1'b0);
        if (beats == 0 || results == 0)
            $fatal(1, "tru_rotator_tb: no vectors");

        rst = 1'b1;
        in_valid = 1'b0;
        in_beat = 6'd0;
        in_stream = 1'b0;
        in_i = 14'd0;
        in_q = 14'd0;
        in_cos = 12'd0;
        in_sin = 12'd0;
        repeat (4) @(negedge clk);
        rst = 1'b0;

        checked = 0;
        errors = 0;
        for (cycle = 0; cycle < beats + LATENCY + 4; cycle = cycle + 1) begin
            if (cycle >= LATENCY && out_valid !== valid_history[cycle - LATENCY]) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("tru_rotator_tb: cycle %0d out_valid %b, expected %b", cycle, out_valid, valid_history[cycle - LATENCY]);
            end
            if (cycle < LATENCY && out_valid !== 1'b0) begin
                errors = errors + 1;
                $display("tru_rotator_tb: cycle %0d out_valid before any bin", cycle);
            end
            if (out_valid === 1'b1) begin
                got = {out_stream, out_beat, out_i, out_q};
                want = expected[checked];
                if (checked >= results || got !== want) begin
                    errors = errors + 1;
                    if (errors <= 10)
                        $display("tru_rotator_tb: result %0d got stream %0d beat %0d (%0d, %0d), expected stream %0d beat %0d (%0d, %0d)",
                                 checked, got[38], got[37:32], $signed(got[31:16]), $signed(got[15:0]),
                                 want[38], want[37:32], $signed(want[31:16]), $signed(want[15:0]));
                end
                checked = checked + 1;
            end

            if (cycle < beats) begin
                {in_valid, in_stream, in_beat, in_i, in_q, in_cos, in_sin} = stimulus[cycle];
            end else begin
                in_valid = 1'b0;
            end
            valid_history[cycle] = in_valid;
            @(negedge clk);
        end

        if (checked != results)
            $fatal(1, "tru_rotator_tb: %0d results out, %0d expected", checked, results);
        if (errors != 0)
            $fatal(1, "tru_rotator_tb: %0d mismatches", errors);
        $display("tru_rotator_tb: %0d bins exact, latency %0d", checked, LATENCY);
        $display("PASS");
        $finish;
    end

    initial begin
        #(8 * MAX_BEATS);
        $fatal(1, "tru_rotator_tb: watchdog");
    end

endmodule
