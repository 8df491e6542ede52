// tru_fft of the power revision behind its clock gate, against the reference model
module tru_fft_tb;

    localparam int LATENCY = 76;
    localparam int LONG_IDLE = 1000;
    localparam int LINES = 3;
    localparam int ENTRIES [LINES] = '{31, 15, 7};

    logic clk = 1'b0;
    always #1 clk = ~clk;

    // Gate and line enable as tru drives them
    logic rst;
    logic condition;
    wire  gated_clk;
    wire  line_open = condition || rst;

    tru_clock_gate u_gate (
        .clk         (clk),
        .enable      (condition),
        .force_open  (rst),
        .test_enable (1'b0),
        .gclk        (gated_clk)
    );

    logic        in_valid;
    logic [5:0]  in_beat;
    logic        in_stream;
    logic [13:0] in_i;
    logic [13:0] in_q;
    wire         out_valid;
    wire  [5:0]  out_beat;
    wire         out_stream;
    wire  [13:0] out_i;
    wire  [13:0] out_q;

    tru_fft dut (
        .clk        (gated_clk),
        .rst        (rst),
        .line_clk   (clk),
        .line_open  (line_open),
        .in_valid   (in_valid),
        .in_beat    (in_beat),
        .in_stream  (in_stream),
        .in_i       (in_i),
        .in_q       (in_q),
        .out_valid  (out_valid),
        .out_beat   (out_beat),
        .out_stream (out_stream),
        .out_i      (out_i),
        .out_q      (out_q)
    );

    int edges = 0;
    always @(posedge gated_clk)
        edges++;

    logic [63:0] cycles [$];
    logic [63:0] expected [$];

    task automatic fail(string reason);
        $display("UNIT FAIL tru_fft: %s", reason);
        $fflush;
        $c("std::exit(1);");
    endtask

    task automatic load(string path, ref logic [63:0] words [$]);
        int file;
        logic [63:0] word;
        file = $fopen(path, "r");
        if (file == 0)
            fail($sformatf("cannot open %s", path));
        while ($fscanf(file, "%h\n", word) == 1)
            words.push_back(word);
        $fclose(file);
        if (words.size() == 0)
            fail($sformatf("no vectors in %s", path));
    endtask

    // Outputs and results
    logic [LATENCY-1:0] valid_pipe = '0;
    logic [34:0] last_output;
    int checked = 0;
    int errors = 0;

    // Line pointers, one step a gated edge and 0 after rst
    int pointer [LINES] = '{0, 0, 0};
    int wraps [LINES] = '{0, 0, 0};
    logic [30:0] start_phases [LINES] = '{'0, '0, '0};

    // Pauses and idles
    int closed_run = 0;
    int idle_edges = 0;
    bit pause_in_flight = 1'b0;
    bit input_open = 1'b0;
    int pauses = 0;
    int pauses_input = 0;
    int pauses_output = 0;
    int pauses_at_wrap [LINES] = '{0, 0, 0};
    int resets = 1;
    int blocks_after_reset = 0;
    int blocks_after_closed = 0;
    int blocks_after_open = 0;
    int first_blocks = 0;
    int first_outputs = 0;
    bit after_reset = 1'b0;
    bit after_closed = 1'b0;
    bit watch_first = 1'b0;

    task automatic record_error(string message);
        errors++;
        if (errors <= 10)
            $display("tru_fft_tb: %s", message);
    endtask

    task automatic gated_edge(logic captured_valid, logic [5:0] captured_beat);
        bit first_block;

        if (closed_run >= LONG_IDLE && !pause_in_flight)
            after_closed = 1'b1;
        closed_run = 0;

        // the block's first beat, and what came before it
        first_block = 1'b0;
        if (captured_valid) begin
            if (captured_beat == 6'd0)
                for (int line = 0; line < LINES; line++)
                    start_phases[line][pointer[line]] = 1'b1;
            if (after_reset) begin
                blocks_after_reset++;
                first_block = 1'b1;
            end
            if (after_closed) begin
                blocks_after_closed++;
                first_block = 1'b1;
            end
            if (idle_edges >= LONG_IDLE) begin
                blocks_after_open++;
                first_block = 1'b1;
            end
            if (first_block && !watch_first && valid_pipe == '0) begin
                first_blocks++;
                watch_first = 1'b1;
            end
            after_closed = 1'b0;
            idle_edges = 0;
        end else if (!rst) begin
            idle_edges++;
        end
        after_reset = rst;
        input_open = captured_valid && captured_beat != 6'd63;

        for (int line = 0; line < LINES; line++) begin
            if (rst) begin
                pointer[line] = 0;
            end else begin
                pointer[line] = (pointer[line] + 1) % ENTRIES[line];
                if (pointer[line] == 0)
                    wraps[line]++;
            end
        end

        valid_pipe = rst ? '0 : {valid_pipe[LATENCY-2:0], captured_valid};
        if (out_valid !== valid_pipe[LATENCY-1])
            record_error($sformatf("edge %0d: out_valid %b, expected %b", edges, out_valid, valid_pipe[LATENCY-1]));
        if (out_valid === 1'b1) begin
            logic [34:0] got;
            logic [34:0] want;
            got = {out_stream, out_beat, out_i, out_q};
            want = (checked < expected.size()) ? expected[checked][34:0] : 'x;
            if (got !== want)
                record_error($sformatf("result %0d got stream %0d beat %0d (%0d, %0d), expected stream %0d beat %0d (%0d, %0d)",
                                       checked, got[34], got[33:28], $signed(got[27:14]), $signed(got[13:0]),
                                       want[34], want[33:28], $signed(want[27:14]), $signed(want[13:0])));
            else if (watch_first)
                first_outputs++;
            watch_first = 1'b0;
            checked++;
        end
        last_output = {out_stream, out_beat, out_i, out_q};
    endtask

    // With the gate closed nothing in the unit may move.
    task automatic closed_cycle();
        if (closed_run == 0) begin
            pauses++;
            pause_in_flight = |valid_pipe[LATENCY-2:0];
            if (input_open)
                pauses_input++;
            else if (pause_in_flight)
                pauses_output++;
            for (int line = 0; line < LINES; line++)
                if (pause_in_flight && pointer[line] == ENTRIES[line] - 1)
                    pauses_at_wrap[line]++;
        end
        closed_run++;
        if (out_valid !== valid_pipe[LATENCY-1] || {out_stream, out_beat, out_i, out_q} !== last_output)
            record_error($sformatf("outputs changed with the gate closed, after edge %0d", edges));
    endtask

    initial begin
        string folder;
        int last_edges;
        bit passed;
        string shortfall;

        if (!$value$plusargs("vectors=%s", folder))
            folder = "build/power/unit/tru_fft";
        load({folder, "/cycles.hex"}, cycles);
        load({folder, "/expected.hex"}, expected);

        rst = 1'b1;
        condition = 1'b0;
        {in_valid, in_stream, in_beat, in_i, in_q} = '0;
        @(negedge clk);

        foreach (cycles[index]) begin
            logic previous_rst;
            previous_rst = rst;
            {rst, condition, in_valid, in_stream, in_beat, in_i, in_q} = cycles[index][37:0];
            if (rst && !previous_rst)
                resets++;
            last_edges = edges;
            @(negedge clk);
            passed = edges != last_edges;
            if (passed != (rst || condition))
                fail($sformatf("the gate passed %0d edges in cycle %0d with condition %b and rst %b",
                               edges - last_edges, index, condition, rst));
            if (passed)
                gated_edge(in_valid && !rst, in_beat);
            else
                closed_cycle();
        end

        $display("tru_fft_tb: %0d blocks, %0d bins checked in %0d cycles, %0d gated edges",
                 checked / 64, checked, cycles.size(), edges);
        $display("tru_fft_tb: pointers of the 31, 15 and 7 entry lines wrapped %0d, %0d and %0d times",
                 wraps[0], wraps[1], wraps[2]);
        $display("tru_fft_tb: block starts at %0d of 31, %0d of 15 and %0d of 7 pointer positions",
                 $countones(start_phases[0]), $countones(start_phases[1]), $countones(start_phases[2]));
        $display("tru_fft_tb: %0d pauses, %0d inside a block's input, %0d with only results in flight",
                 pauses, pauses_input, pauses_output);
        $display("tru_fft_tb: pauses in flight with the pointer at the last entry: %0d, %0d and %0d",
                 pauses_at_wrap[0], pauses_at_wrap[1], pauses_at_wrap[2]);
        $display("tru_fft_tb: %0d resets, first blocks after rst %0d, after %0d closed cycles %0d, after %0d open idle edges %0d, %0d first results exact",
                 resets, blocks_after_reset, LONG_IDLE, blocks_after_closed, LONG_IDLE, blocks_after_open, first_outputs);

        if (errors != 0)
            fail($sformatf("%0d mismatches", errors));
        if (checked != expected.size())
            fail($sformatf("%0d results out, %0d expected", checked, expected.size()));
        shortfall = "";
        for (int line = 0; line < LINES; line++) begin
            if ($countones(start_phases[line]) != ENTRIES[line])
                shortfall = {shortfall, $sformatf(" block starts on the %0d entry line", ENTRIES[line])};
            if (pauses_at_wrap[line] == 0)
                shortfall = {shortfall, $sformatf(" pause at the wrap of the %0d entry line", ENTRIES[line])};
        end
        if (pauses_input < 20 || pauses_output < 5)
            shortfall = {shortfall, " pauses in flight"};
        if (resets < 3 || blocks_after_reset < 3 || blocks_after_closed < 2 || blocks_after_open < 1)
            shortfall = {shortfall, " first blocks after rst or idle"};
        if (first_blocks < 6 || first_outputs != first_blocks)
            shortfall = {shortfall, " first results after rst or idle"};
        if (shortfall != "")
            fail({"not covered:", shortfall});
        $display("UNIT PASS tru_fft");
        $finish;
    end

endmodule
