// tru_loop against the model's PI steps, with gain, freeze and slope-write
// changes at the edge of the update
module tru_loop_tb;

    localparam int FIELDS = 12;
    localparam int MAX_STEPS = 8192;

    logic clk = 1'b0;
    always #1 clk = ~clk;

    logic        rst;
    logic        e_valid;
    logic [15:0] e;
    logic        freeze;
    logic [4:0]  kp;
    logic [4:0]  ki;
    logic        slope_write;
    logic [15:0] slope_wdata;
    logic [15:0] slope;
    logic [15:0] integ_hi;
    logic [15:0] error;
    logic        spoil;
    logic        ev_taken;
    logic        ev_spoiled;
    int          spoiled_windows;
    int          taken_windows;

    tru_loop dut (
        .clk         (clk),
        .rst         (rst),
        .e_valid     (e_valid),
        .e           (e),
        .spoil       (spoil),
        .freeze      (freeze),
        .kp          (kp),
        .ki          (ki),
        .slope_write (slope_write),
        .slope_wdata (slope_wdata),
        .slope       (slope),
        .integ_hi    (integ_hi),
        .error       (error),
        .ev_taken    (ev_taken),
        .ev_spoiled  (ev_spoiled)
    );

    // event pulses, counted as they come
    always @(posedge clk) begin
        if (!rst && ev_taken)
            taken_windows++;
        if (!rst && ev_spoiled)
            spoiled_windows++;
    end

    logic [63:0] vectors [1+FIELDS*MAX_STEPS];
    int steps;
    int errors;
    string path;

    function automatic logic [63:0] field(int step, int index);
        return vectors[1 + FIELDS * step + index];
    endfunction

    task automatic check(string what, logic [15:0] got, logic [15:0] expected, int step);
        if (got !== expected) begin
            if (errors < 10)
                $display("BENCH FAIL step %0d %s %h, expected %h", step, what, got, expected);
            errors++;
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path))
            path = "build/unit_c/loop/loop.hex";
        vectors[0] = '0;
        $readmemh(path, vectors);
        steps = int'(vectors[0]);
        if (steps == 0 || steps > MAX_STEPS)
            $fatal(1, "BENCH FAIL %0d steps in %s", steps, path);

        errors = 0;
        spoiled_windows = 0;
        taken_windows = 0;
        rst = 1'b1;
        spoil = 1'b0;
        e_valid = 1'b0;
        e = '0;
        freeze = 1'b0;
        kp = 5'd2;
        ki = 5'd8;
        slope_write = 1'b0;
        slope_wdata = '0;
        repeat (4) @(posedge clk);
        #0.5 rst = 1'b0;

        @(negedge clk);
        check("reset slope", slope, 16'h0000, -1);
        check("reset integ", integ_hi, 16'h0000, -1);
        check("reset error", error, 16'h0000, -1);

        for (int step = 0; step < steps; step++) begin
            logic [15:0] before_slope;
            logic [15:0] before_integ;
            int mode;
            mode = int'(field(step, 7));

            // a slope write well before the window
            if (mode == 2) begin
                slope_write = 1'b1;
                slope_wdata = field(step, 8)[15:0];
                @(negedge clk);
                slope_write = 1'b0;
                slope_wdata = $urandom;
                @(negedge clk);
            end
            before_slope = slope;
            before_integ = integ_hi;

            // window error, then two cycles with the early gains and freeze
            // while the update is formed, then the final ones from the edge
            // at which it lands
            e_valid = 1'b1;
            e = field(step, 0)[15:0];
            kp = field(step, 3)[4:0];
            ki = field(step, 4)[4:0];
            freeze = field(step, 6)[0];
            @(negedge clk);
            e_valid = 1'b0;
            e = $urandom;
            check("error held until the update lands", error, (step == 0) ? 16'h0000 : field(step - 1, 11)[15:0], step);
            freeze = $urandom;
            if (mode == 3 || mode == 4) begin
                slope_write = 1'b1;
                slope_wdata = field(step, 8)[15:0];
            end
            @(negedge clk);
            slope_write = 1'b0;
            if (mode == 3 || mode == 4) begin
                before_slope = field(step, 8)[15:0];
                before_integ = 16'd0;
            end
            check("slope before the update", slope, before_slope, step);
            check("integ before the update", integ_hi, before_integ, step);
            kp = field(step, 1)[4:0];
            ki = field(step, 2)[4:0];
            freeze = field(step, 5)[0];
            if (mode == 1 || mode == 4) begin
                slope_write = 1'b1;
                slope_wdata = field(step, 8)[15:0];
            end
            @(negedge clk);
            slope_write = 1'b0;
            slope_wdata = $urandom;

            // a slope write or a gain change at the edge before costs the
            // update one cycle
            if (mode == 3 || mode == 4 || field(step, 1) != field(step, 3) || field(step, 2) != field(step, 4)) begin
                check("slope held for a new start", slope, before_slope, step);
                check("integ held for a new start", integ_hi, before_integ, step);
                @(negedge clk);
            end
            if (mode == 4) begin
                check("slope held for a second start", slope, before_slope, step);
                check("integ held for a second start", integ_hi, before_integ, step);
                @(negedge clk);
            end
            check("slope", slope, field(step, 9)[15:0], step);
            check("integ", integ_hi, field(step, 10)[15:0], step);
            check("error", error, field(step, 11)[15:0], step);
            kp = $urandom;
            ki = $urandom;
            freeze = $urandom;

            // nothing moves without a window
            repeat ($urandom % 3) begin
                @(negedge clk);
                check("slope held", slope, field(step, 9)[15:0], step);
                check("integ held", integ_hi, field(step, 10)[15:0], step);
            end

            // a spoiled window between two steps changes nothing
            if (step % 5 == 2) begin
                spoil = 1'b1;
                @(negedge clk);
                spoil = 1'b0;
                repeat ($urandom % 4) @(negedge clk);
                e_valid = 1'b1;
                e = $urandom;
                kp = field(step, 1)[4:0];
                ki = field(step, 2)[4:0];
                freeze = 1'b0;
                @(negedge clk);
                e_valid = 1'b0;
                repeat (4) begin
                    @(negedge clk);
                    check("slope after a spoiled window", slope, field(step, 9)[15:0], step);
                    check("integ after a spoiled window", integ_hi, field(step, 10)[15:0], step);
                    check("error after a spoiled window", error, field(step, 11)[15:0], step);
                end
            end
        end

        @(negedge clk);
        if (taken_windows != steps || spoiled_windows != (steps + 2) / 5) begin
            $display("BENCH FAIL %0d windows taken and %0d spoiled, expected %0d and %0d",
                     taken_windows, spoiled_windows, steps, (steps + 2) / 5);
            errors++;
        end

        $display("loop: %0d steps checked, %0d errors", steps, errors);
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
