// tru_vector against the model's angles, one C every LATENCY cycles and with longer gaps
module tru_vector_tb;

    localparam int FIELDS = 3;
    localparam int MAX_CASES = 32768;
    localparam int LATENCY = 10;

    logic clk = 1'b0;
    always #1 clk = ~clk;

    logic        rst;
    logic        in_valid;
    logic [26:0] in_i;
    logic [26:0] in_q;
    logic        out_valid;
    logic [15:0] out_angle;

    tru_vector dut (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid),
        .in_i      (in_i),
        .in_q      (in_q),
        .out_valid (out_valid),
        .out_angle (out_angle)
    );

    logic [63:0] vectors [1+FIELDS*MAX_CASES];
    int cases;
    string path;

    // expected angles in issue order, with the issue cycle
    int expected_angle [$];
    int expected_cycle [$];
    int cycle;
    int errors;
    int checked;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst && out_valid) begin
            if (expected_angle.size() == 0) begin
                $display("BENCH FAIL unexpected out_valid in cycle %0d", cycle);
                errors++;
            end else begin
                int angle;
                int issued;
                angle = expected_angle.pop_front();
                issued = expected_cycle.pop_front();
                if (cycle - issued != LATENCY) begin
                    $display("BENCH FAIL latency %0d, expected %0d", cycle - issued, LATENCY);
                    errors++;
                end
                if (out_angle !== angle[15:0]) begin
                    if (errors < 10)
                        $display("BENCH FAIL angle %h, expected %h", out_angle, angle[15:0]);
                    errors++;
                end
                checked++;
            end
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", path))
            path = "build/unit_c/vector/vector.hex";
        vectors[0] = '0;
        $readmemh(path, vectors);
        cases = int'(vectors[0]);
        if (cases == 0 || cases > MAX_CASES)
            $fatal(1, "BENCH FAIL %0d vectors in %s", cases, path);

        cycle = 0;
        errors = 0;
        checked = 0;
        rst = 1'b1;
        in_valid = 1'b0;
        in_i = '0;
        in_q = '0;
        repeat (4) @(posedge clk);
        #0.5 rst = 1'b0;

        // The unit takes a new C in the cycle its last result is out, so the
        // first half comes at that spacing and the rest with random gaps.
        for (int index = 0; index < cases; index++) begin
            @(negedge clk);
            in_valid = 1'b1;
            in_i = vectors[1+FIELDS*index][26:0];
            in_q = vectors[2+FIELDS*index][26:0];
            expected_angle.push_back(int'(vectors[3+FIELDS*index][15:0]));
            expected_cycle.push_back(cycle);
            @(negedge clk);
            in_valid = 1'b0;
            in_i = 'x;
            in_q = 'x;
            repeat (LATENCY - 2) @(negedge clk);
            if (index > cases / 2)
                repeat ($urandom % 8) @(negedge clk);
        end
        @(negedge clk);
        in_valid = 1'b0;
        repeat (LATENCY + 4) @(posedge clk);

        if (checked != cases || expected_angle.size() != 0) begin
            $display("BENCH FAIL %0d of %0d angles came out", checked, cases);
            errors++;
        end
        $display("vector: %0d angles checked, %0d errors", checked, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
