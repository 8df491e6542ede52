`timescale 1ns/1ps

// Scan shift of a netlist, with vectors from scan_vectors.py
module scan_shift_tb;
    localparam int CHAINS = 8;
    localparam int HEADER = 1 + 2 * CHAINS;
    localparam int MAX_CYCLES = 16384;

    logic        clk = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    wire         spec_valid;
    wire  [5:0]  spec_bin;
    wire  [2:0]  spec_blk;
    wire  [15:0] spec_s0_i;
    wire  [15:0] spec_s0_q;
    wire  [15:0] spec_s1_i;
    wire  [15:0] spec_s1_q;
    wire         cfg_ready;
    wire         sts_valid;
    wire  [31:0] sts_data;

    // Shift mode: scan_en and rst_n high, every other input low
    tru dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .smp0_valid (1'b0),
        .smp0_i     (10'd0),
        .smp0_q     (10'd0),
        .smp1_valid (1'b0),
        .smp1_i     (10'd0),
        .smp1_q     (10'd0),
        .spec_valid (spec_valid),
        .spec_bin   (spec_bin),
        .spec_blk   (spec_blk),
        .spec_s0_i  (spec_s0_i),
        .spec_s0_q  (spec_s0_q),
        .spec_s1_i  (spec_s1_i),
        .spec_s1_q  (spec_s1_q),
        .dec_valid  (1'b0),
        .dec_first  (1'b0),
        .dec_blk    (3'd0),
        .dec_s0_i   (4'd0),
        .dec_s0_q   (4'd0),
        .dec_s1_i   (4'd0),
        .dec_s1_q   (4'd0),
        .cfg_valid  (1'b0),
        .cfg_data   (32'd0),
        .cfg_ready  (cfg_ready),
        .sts_valid  (sts_valid),
        .sts_data   (sts_data),
        .sts_ready  (1'b0),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #5 clk = ~clk;

    logic [31:0] vectors [0:HEADER+MAX_CYCLES-1];
    logic [7:0]  seen [0:MAX_CYCLES-1];
    int          cycles;
    int          length [CHAINS];
    bit          inverted [CHAINS];

    function automatic string polarity(bit flip);
        return flip ? "inverted" : "not inverted";
    endfunction

    function automatic bit sent(int chain, int cycle);
        return vectors[HEADER + cycle][chain];
    endfunction

    // Cycles at which scan_out differs from the pattern delayed by shifts and complemented by flip
    function automatic int mismatches(int chain, int shifts, bit flip);
        int count = 0;
        /* verilator unroll_disable */
        for (int t = shifts; t < cycles; t++)
            if (seen[t][chain] != (sent(chain, t - shifts) ^ flip))
                count++;
        return count;
    endfunction

    // The delay and polarity that the chain shows, searched where the expected ones fail
    function automatic string diagnose(int chain);
        /* verilator unroll_disable */
        for (int shifts = 1; shifts <= cycles - 16; shifts++)
            for (int flip = 0; flip < 2; flip++)
                if (mismatches(chain, shifts, flip[0]) == 0)
                    return $sformatf("the pattern comes out after %0d shifts, %s", shifts, polarity(flip[0]));
        return "no shift count or polarity fits, so the chain is broken";
    endfunction

    initial begin
        string file;
        int failed = 0;

        if (!$value$plusargs("vectors=%s", file)) begin
            $display("SCAN FAIL: no +vectors=FILE");
            $finish;
        end
        vectors[0] = 32'hffff_ffff;
        $readmemh(file, vectors);
        cycles = vectors[0];
        if (cycles < 17 || cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: %s gives %0d shift cycles", file, cycles);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = vectors[1 + 2 * chain];
            inverted[chain] = vectors[2 + 2 * chain][0];
            if (length[chain] < 1 || length[chain] > cycles - 16) begin
                $display("SCAN FAIL: chain %0d has length %0d for %0d shift cycles", chain, length[chain], cycles);
                $finish;
            end
        end

        // New bit after the falling edge, scan_out taken just before the rising one
        /* verilator unroll_disable */
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            scan_in = vectors[HEADER + t][7:0];
            #4;
            seen[t] = scan_out;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            int bad;
            bad = mismatches(chain, length[chain], inverted[chain]);
            if (bad == 0) begin
                $display("scan shift: chain %0d pass, %0d shifts, %s, %0d bits compared", chain, length[chain],
                         polarity(inverted[chain]), cycles - length[chain]);
            end
            else begin
                failed++;
                $display("scan shift: chain %0d FAIL, %0d of %0d bits wrong for %0d shifts %s, and %s", chain,
                         bad, cycles - length[chain], length[chain], polarity(inverted[chain]), diagnose(chain));
            end
        end

        if (failed == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
