// tru_mult at the widths in use and a few odd ones, exhaustive at 10 x 10
module tru_mult_tb;

    localparam int CONFIGS = 10;
    localparam int A_LIST [CONFIGS] = '{14, 11, 16, 10, 13, 10, 13, 6, 9, 16};
    localparam int B_LIST [CONFIGS] = '{12, 12, 11, 10, 12, 12, 9, 12, 12, 6};
    localparam int CYCLES = (1 << 20) + 64;

    logic clk = 1'b0;
    always #1 clk = ~clk;

    int done [CONFIGS];
    int errors [CONFIGS];

    genvar index;
    generate
        for (index = 0; index < CONFIGS; index = index + 1) begin : width
            localparam int A = A_LIST[index];
            localparam int B = B_LIST[index];
            localparam logic signed [A-1:0] A_MIN = {1'b1, {(A - 1){1'b0}}};
            localparam logic signed [A-1:0] A_MAX = {1'b0, {(A - 1){1'b1}}};
            localparam logic signed [B-1:0] B_MIN = {1'b1, {(B - 1){1'b0}}};
            localparam logic signed [B-1:0] B_MAX = {1'b0, {(B - 1){1'b1}}};

            logic signed [A-1:0] a;
            logic signed [B-1:0] b;
            logic signed [A+B-1:0] product;
            logic signed [A+B-1:0] expected [2];
            logic signed [A-1:0] a_corner [7];
            logic signed [B-1:0] b_corner [7];
            int cycle;

            tru_mult #(
                .A_WIDTH(A),
                .B_WIDTH(B)
            ) dut (
                .clk(clk),
                .a(a),
                .b(b),
                .product(product)
            );

            initial begin
                a_corner = '{A_MIN, A_MIN + 1, -1, 0, 1, A_MAX - 1, A_MAX};
                b_corner = '{B_MIN, B_MIN + 1, -1, 0, 1, B_MAX - 1, B_MAX};
                errors[index] = 0;
                done[index] = 0;
                a = 0;
                b = 0;
                cycle = 0;
            end

            // drive on the falling edge, check what came two edges later
            always @(negedge clk) begin
                if (cycle >= 2 && product !== expected[1]) begin
                    errors[index] = errors[index] + 1;
                    if (errors[index] <= 5)
                        $display("tru_mult %0dx%0d: cycle %0d got %0d expected %0d", A, B, cycle, product, expected[1]);
                end

                if (cycle < 49) begin
                    a = a_corner[cycle % 7];
                    b = b_corner[cycle / 7];
                end else if (A == 10 && B == 10) begin
                    {a, b} = cycle - 49;
                end else begin
                    a = A'($urandom);
                    b = B'($urandom);
                end
                expected[1] = expected[0];
                expected[0] = (A+B)'(a) * (A+B)'(b);
                cycle = cycle + 1;
                if (cycle == CYCLES)
                    done[index] = 1;
            end
        end
    endgenerate

    initial begin
        int total;
        wait (done.sum() == CONFIGS);
        total = errors.sum();
        if (total != 0)
            $fatal(1, "tru_mult: %0d wrong products", total);
        $display("tru_mult: %0d products per width, all exact", CYCLES - 2);
        $display("PASS");
        $finish;
    end

endmodule
