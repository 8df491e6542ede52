// tru_xspec of the power revision behind its lane gate, against the model's C
module tru_xspec_tb;

    localparam int LATENCY = 8;
    localparam int LONG_IDLE = 1000;

    logic clk = 1'b0;
    always #1 clk = ~clk;

    // Gate and store enable as tru drives them
    logic rst;
    logic condition;
    wire  gated_clk;
    wire  store_open = condition || rst;

    tru_clock_gate u_gate (
        .clk         (clk),
        .enable      (condition),
        .force_open  (rst),
        .test_enable (1'b0),
        .gclk        (gated_clk)
    );

    logic        in_valid;
    logic [5:0]  in_beat;
    logic [10:0] in_i;
    logic [10:0] in_q;
    logic [1:0]  in_slot;
    wire         xs_read;
    wire  [1:0]  xs_slot;
    wire  [4:0]  xs_word;
    logic [63:0] xs_data;
    wire         c_valid;
    wire  [26:0] c_i;
    wire  [26:0] c_q;

    tru_xspec dut (
        .clk        (gated_clk),
        .rst        (rst),
        .store_clk  (clk),
        .store_open (store_open),
        .in_valid   (in_valid),
        .in_beat    (in_beat),
        .in_i       (in_i),
        .in_q       (in_q),
        .in_slot    (in_slot),
        .xs_read    (xs_read),
        .xs_slot    (xs_slot),
        .xs_word    (xs_word),
        .xs_data    (xs_data),
        .c_valid    (c_valid),
        .c_i        (c_i),
        .c_q        (c_q)
    );

    // The held-bin port answers two edges of the lane's clock after the read,
    // so that a pause may fall between a read and its word. In tru the lane's
    // gate stays open through a window, so the free clock gives the same.
    logic [63:0] held [4][32];
    logic        read_pending;
    logic [6:0]  read_address;

    always @(posedge gated_clk) begin
        read_pending <= xs_read;
        read_address <= {xs_slot, xs_word};
        if (read_pending)
            xs_data <= held[read_address[6:5]][read_address[4:0]];
        else
            xs_data <= {$urandom, $urandom};
    end

    int edges = 0;
    always @(posedge gated_clk)
        edges++;

    logic [63:0] cycles [$];
    logic [63:0] held_words [$];
    logic [63:0] expected [$];

    task automatic fail(string reason);
        $display("UNIT FAIL tru_xspec: %s", reason);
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

    // Results
    logic [LATENCY-1:0] last_bin_pipe = '0;
    logic [54:0] last_output;
    int windows = 0;
    int checked = 0;
    int errors = 0;

    // Pauses and idles
    int closed_run = 0;
    int idle_edges = 0;
    bit pause_in_flight = 1'b0;
    int last_beat = -1;
    int pauses = 0;
    int pauses_even = 0;
    int pauses_odd = 0;
    int pauses_tail = 0;
    int back_to_back = 0;
    int resets = 1;
    int windows_after_reset = 0;
    int windows_after_closed = 0;
    int windows_after_open = 0;
    int first_windows = 0;
    int first_outputs = 0;
    bit after_reset = 1'b0;
    bit after_closed = 1'b0;
    bit watch_first = 1'b0;

    task automatic record_error(string message);
        errors++;
        if (errors <= 10)
            $display("tru_xspec_tb: %s", message);
    endtask

    task automatic gated_edge(logic captured_valid, logic [5:0] captured_beat);
        bit first_window;

        if (closed_run >= LONG_IDLE && !pause_in_flight)
            after_closed = 1'b1;
        closed_run = 0;

        first_window = 1'b0;
        if (captured_valid) begin
            if (captured_beat == 6'd0) begin
                if (last_beat == 63)
                    back_to_back++;
                if (after_reset) begin
                    windows_after_reset++;
                    first_window = 1'b1;
                end
                if (after_closed) begin
                    windows_after_closed++;
                    first_window = 1'b1;
                end
                if (idle_edges >= LONG_IDLE) begin
                    windows_after_open++;
                    first_window = 1'b1;
                end
                if (first_window && !watch_first && last_bin_pipe == '0) begin
                    first_windows++;
                    watch_first = 1'b1;
                end
            end
            after_closed = 1'b0;
            idle_edges = 0;
        end else if (!rst) begin
            idle_edges++;
        end
        after_reset = rst;
        last_beat = captured_valid ? int'(captured_beat) : -1;

        last_bin_pipe = rst ? '0 : {last_bin_pipe[LATENCY-2:0], captured_valid && captured_beat == 6'd63};
        if (c_valid !== last_bin_pipe[LATENCY-1])
            record_error($sformatf("edge %0d: c_valid %b, expected %b", edges, c_valid, last_bin_pipe[LATENCY-1]));
        if (c_valid === 1'b1) begin
            logic [53:0] want;
            want = (checked < expected.size()) ? expected[checked][53:0] : 'x;
            if ({c_i, c_q} !== want)
                record_error($sformatf("window %0d C (%0d, %0d), expected (%0d, %0d)", checked,
                                       $signed(c_i), $signed(c_q), $signed(want[53:27]), $signed(want[26:0])));
            else if (watch_first)
                first_outputs++;
            watch_first = 1'b0;
            checked++;
        end
        last_output = {c_valid, c_i, c_q};
    endtask

    // With the gate closed nothing in the unit may move.
    task automatic closed_cycle();
        if (closed_run == 0) begin
            pauses++;
            pause_in_flight = last_beat >= 0 || |last_bin_pipe[LATENCY-2:0];
            if (last_beat >= 0 && last_beat < 31)
                pauses_even++;
            else if (last_beat >= 31 && last_beat < 63)
                pauses_odd++;
            else if (pause_in_flight)
                pauses_tail++;
        end
        closed_run++;
        if ({c_valid, c_i, c_q} !== last_output)
            record_error($sformatf("outputs changed with the gate closed, after edge %0d", edges));
    endtask

    initial begin
        string folder;
        int last_edges;
        bit passed;
        string shortfall;

        if (!$value$plusargs("vectors=%s", folder))
            folder = "build/power/unit/tru_xspec";
        load({folder, "/cycles.hex"}, cycles);
        load({folder, "/held.hex"}, held_words);
        load({folder, "/expected.hex"}, expected);
        if (held_words.size() != 32 * expected.size())
            fail($sformatf("%0d held words for %0d windows", held_words.size(), expected.size()));

        rst = 1'b1;
        condition = 1'b0;
        {in_valid, in_beat, in_i, in_q, in_slot} = '0;
        @(negedge clk);

        foreach (cycles[index]) begin
            logic previous_rst;
            previous_rst = rst;
            {rst, condition, in_valid, in_beat, in_i, in_q, in_slot} = cycles[index][32:0];
            if (rst && !previous_rst)
                resets++;

            // a window's held words go in with its first bin
            if (!rst && condition && in_valid && in_beat == 6'd0) begin
                if (windows >= expected.size())
                    fail("more windows in cycles.hex than in expected.hex");
                for (int word = 0; word < 32; word++)
                    held[in_slot][word] = held_words[32 * windows + word];
                windows++;
            end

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

        $display("tru_xspec_tb: %0d windows, %0d C checked in %0d cycles, %0d gated edges, %0d windows back to back",
                 windows, checked, cycles.size(), edges, back_to_back);
        $display("tru_xspec_tb: %0d pauses, %0d in the even bins, %0d in the odd bins, %0d with only C in flight",
                 pauses, pauses_even, pauses_odd, pauses_tail);
        $display("tru_xspec_tb: %0d resets, first windows after rst %0d, after %0d closed cycles %0d, after %0d open idle edges %0d, %0d first C exact",
                 resets, windows_after_reset, LONG_IDLE, windows_after_closed, LONG_IDLE, windows_after_open, first_outputs);

        if (errors != 0)
            fail($sformatf("%0d mismatches", errors));
        if (checked != expected.size() || windows != expected.size())
            fail($sformatf("%0d windows in, %0d C out, %0d expected", windows, checked, expected.size()));
        shortfall = "";
        if (back_to_back < 20)
            shortfall = {shortfall, " windows back to back"};
        if (pauses_even < 10 || pauses_odd < 10 || pauses_tail < 3)
            shortfall = {shortfall, " pauses in flight"};
        if (resets < 3 || windows_after_reset < 3 || windows_after_closed < 2 || windows_after_open < 1)
            shortfall = {shortfall, " first windows after rst or idle"};
        if (first_windows < 6 || first_outputs != first_windows)
            shortfall = {shortfall, " first C after rst or idle"};
        if (shortfall != "")
            fail({"not covered:", shortfall});
        $display("UNIT PASS tru_xspec");
        $finish;
    end

endmodule
