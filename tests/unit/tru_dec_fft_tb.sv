// Decision side from the decision port to the slope against the model, with
// tru_dec_fft and its lanes and a tru_xspec, tru_vector and tru_loop for each
// stream. A stand-in for the spectra buffer answers window starts and
// held-bin reads, and the lane clocks are gated as the top gates them, so a
// lane busy flag that ends early loses bins. It also measures the loop
// latency.
module tru_dec_fft_tb;

    localparam int LANE_FIELDS = 32 + 128 + 6;
    localparam int FIELDS = 3 + 2 * LANE_FIELDS + 256;
    localparam int MAX_WINDOWS = 64;
    localparam int LATENCY_LIMIT = 110;
    localparam int PIPELINE_HOLD = 31;
    // from the angle to the first cycle of the new slope
    localparam int LOOP_CYCLES = 3;

    logic clk = 1'b0;
    always #1 clk = ~clk;

    logic        rst;
    logic        dec_valid;
    logic        dec_first;
    logic [2:0]  dec_blk;
    logic [3:0]  dec_s0_i;
    logic [3:0]  dec_s0_q;
    logic [3:0]  dec_s1_i;
    logic [3:0]  dec_s1_q;
    logic        win_start;
    logic [2:0]  win_blk;
    logic        win_accept [2];
    logic [1:0]  win_slot;
    logic        win_used [2];
    logic        ev_win_gap;
    logic        ev_win_early;
    logic        lane_busy [2];
    logic        lane_valid [2];
    logic [5:0]  lane_beat [2];
    logic [10:0] lane_i [2];
    logic [10:0] lane_q [2];
    logic [1:0]  lane_slot [2];

    logic        clk_lane [2];
    logic        xs_read [2];
    logic [1:0]  xs_slot [2];
    logic [4:0]  xs_word [2];
    logic [63:0] xs_data [2];
    logic        c_valid [2];
    logic [26:0] c_i [2];
    logic [26:0] c_q [2];
    logic        angle_valid [2];
    logic [15:0] angle [2];
    logic [15:0] slope [2];
    logic [15:0] integ [2];
    logic [15:0] error [2];

    tru_dec_fft dut (
        .clk          (clk),
        .clk_lane0    (clk_lane[0]),
        .clk_lane1    (clk_lane[1]),
        .rst          (rst),
        .dec_valid    (dec_valid),
        .dec_first    (dec_first),
        .dec_blk      (dec_blk),
        .dec_s0_i     (dec_s0_i),
        .dec_s0_q     (dec_s0_q),
        .dec_s1_i     (dec_s1_i),
        .dec_s1_q     (dec_s1_q),
        .win_start    (win_start),
        .win_blk      (win_blk),
        .win_accept0  (win_accept[0]),
        .win_accept1  (win_accept[1]),
        .win_slot     (win_slot),
        .win_used0    (win_used[0]),
        .win_used1    (win_used[1]),
        .ev_win_gap   (ev_win_gap),
        .ev_win_early (ev_win_early),
        .lane_busy0   (lane_busy[0]),
        .lane_busy1   (lane_busy[1]),
        .lane0_valid  (lane_valid[0]),
        .lane0_beat   (lane_beat[0]),
        .lane0_i      (lane_i[0]),
        .lane0_q      (lane_q[0]),
        .lane0_slot   (lane_slot[0]),
        .lane1_valid  (lane_valid[1]),
        .lane1_beat   (lane_beat[1]),
        .lane1_i      (lane_i[1]),
        .lane1_q      (lane_q[1]),
        .lane1_slot   (lane_slot[1])
    );

    // Gates, held and read-back state of the spectra buffer stand-in
    logic       awaiting [2];
    logic       plan_accept [2];
    logic [1:0] plan_slot;
    logic [63:0] held [2][4][32];

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : stream
            int  hold;
            logic gate_open;

            always @(posedge clk) begin
                if (rst)
                    hold <= 0;
                else if (lane_valid[lane])
                    hold <= PIPELINE_HOLD;
                else if (hold != 0)
                    hold <= hold - 1;
            end

            always @(negedge clk)
                gate_open <= rst || awaiting[lane] || lane_busy[lane] || hold != 0;

            assign clk_lane[lane] = clk && gate_open;

            logic       read_pending;
            logic [6:0] read_address;

            always @(posedge clk) begin
                read_pending <= xs_read[lane];
                read_address <= {xs_slot[lane], xs_word[lane]};
                if (read_pending)
                    xs_data[lane] <= held[lane][read_address[6:5]][read_address[4:0]];
                else
                    xs_data[lane] <= {$urandom, $urandom};
            end

            tru_xspec u_xspec (
                .clk      (clk_lane[lane]),
                .rst      (rst),
                .in_valid (lane_valid[lane]),
                .in_beat  (lane_beat[lane]),
                .in_i     (lane_i[lane]),
                .in_q     (lane_q[lane]),
                .in_slot  (lane_slot[lane]),
                .xs_read  (xs_read[lane]),
                .xs_slot  (xs_slot[lane]),
                .xs_word  (xs_word[lane]),
                .xs_data  (xs_data[lane]),
                .c_valid  (c_valid[lane]),
                .c_i      (c_i[lane]),
                .c_q      (c_q[lane])
            );

            tru_vector u_vector (
                .clk       (clk_lane[lane]),
                .rst       (rst),
                .in_valid  (c_valid[lane]),
                .in_i      (c_i[lane]),
                .in_q      (c_q[lane]),
                .out_valid (angle_valid[lane]),
                .out_angle (angle[lane])
            );

            tru_loop u_loop (
                .clk         (clk),
                .rst         (rst),
                .e_valid     (angle_valid[lane]),
                .e           (angle[lane]),
                .freeze      (1'b0),
                .kp          (5'd2),
                .ki          (5'd8),
                .slope_write (1'b0),
                .slope_wdata (16'd0),
                .slope       (slope[lane]),
                .integ_hi    (integ[lane]),
                .error       (error[lane])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            win_accept[0] <= 1'b0;
            win_accept[1] <= 1'b0;
        end else begin
            win_accept[0] <= win_start && plan_accept[0];
            win_accept[1] <= win_start && plan_accept[1];
        end
        if (win_start)
            win_slot <= plan_slot;
    end

    // Vectors
    logic [63:0] vectors [1+FIELDS*MAX_WINDOWS];
    int windows;
    string path;

    function automatic logic [63:0] field(int window, int index);
        return vectors[1 + FIELDS * window + index];
    endfunction

    function automatic logic [63:0] lane_field(int window, int which, int index);
        return field(window, 3 + LANE_FIELDS * which + index);
    endfunction

    // Checks
    int cycle;
    int errors;
    int starts_seen;
    int early_seen;
    int gaps_seen;
    int used_seen [2];
    int bins_checked [2];
    int windows_checked [2];
    int lane_beats_in [2];
    int latency_min;
    int latency_max;
    int last_decision_cycle [$];
    int start_port_cycle [$];
    int used_windows [2][$];
    int bin_window [2];
    int bin_count [2];

    task automatic fail(string message);
        if (errors < 20)
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
        errors++;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            if (win_start) begin
                if (start_port_cycle.size() == 0 || start_port_cycle[0] + 2 != cycle)
                    fail("win_start without a taken dec_first two cycles before");
                else
                    void'(start_port_cycle.pop_front());
                starts_seen++;
            end
            if (ev_win_early)
                early_seen++;
            if (ev_win_gap)
                gaps_seen++;
            if (dut.u_lane0.in_valid)
                lane_beats_in[0]++;
            if (dut.u_lane1.in_valid)
                lane_beats_in[1]++;

            // a lane is busy while it takes a window or gives bins
            if ((dut.u_lane0.in_valid || dut.u_lane0.out_valid) && !lane_busy[0])
                fail("lane 0 at work while not busy");
            if ((dut.u_lane1.in_valid || dut.u_lane1.out_valid) && !lane_busy[1])
                fail("lane 1 at work while not busy");
        end
    end

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : check
            int window;
            int commit_cycle = -1;
            int expected_window;

            always @(posedge clk) begin
                if (!rst) begin
                    if (win_used[lane])
                        used_seen[lane]++;

                    // decision bins of used windows, beat 0 to 63 in a row
                    if (lane_valid[lane]) begin
                        if (bin_count[lane] == 0) begin
                            if (used_windows[lane].size() == 0)
                                fail($sformatf("lane %0d bins of a window that it did not use", lane));
                            else
                                bin_window[lane] = used_windows[lane][0];
                        end
                        window = bin_window[lane];
                        if (lane_beat[lane] != 6'(bin_count[lane]))
                            fail($sformatf("lane %0d beat %0d, expected %0d", lane, lane_beat[lane], bin_count[lane]));
                        if (lane_slot[lane] != 2'(window % 4))
                            fail($sformatf("lane %0d slot %0d", lane, lane_slot[lane]));
                        if (lane_i[lane] !== lane_field(window, lane, 32 + 2 * bin_count[lane])[10:0] ||
                            lane_q[lane] !== lane_field(window, lane, 33 + 2 * bin_count[lane])[10:0])
                            fail($sformatf("lane %0d window %0d bin of beat %0d (%h, %h)", lane, window,
                                           bin_count[lane], lane_i[lane], lane_q[lane]));
                        bins_checked[lane]++;
                        bin_count[lane] = (bin_count[lane] + 1) % 64;
                    end else if (bin_count[lane] != 0) begin
                        fail($sformatf("lane %0d bins not on consecutive cycles", lane));
                        bin_count[lane] = 0;
                    end

                    if (c_valid[lane]) begin
                        expected_window = used_windows[lane][0];
                        if (c_i[lane] !== lane_field(expected_window, lane, 160)[26:0] ||
                            c_q[lane] !== lane_field(expected_window, lane, 161)[26:0])
                            fail($sformatf("lane %0d window %0d C (%h, %h)", lane, expected_window, c_i[lane], c_q[lane]));
                    end

                    if (angle_valid[lane]) begin
                        expected_window = used_windows[lane][0];
                        if (angle[lane] !== lane_field(expected_window, lane, 162)[15:0])
                            fail($sformatf("lane %0d window %0d angle %h", lane, expected_window, angle[lane]));
                        commit_cycle = cycle + LOOP_CYCLES;
                    end

                    // the new slope is in the loop filter
                    if (cycle == commit_cycle) begin
                        int latency;
                        expected_window = used_windows[lane].pop_front();
                        if (slope[lane] !== lane_field(expected_window, lane, 163)[15:0] ||
                            integ[lane] !== lane_field(expected_window, lane, 164)[15:0])
                            fail($sformatf("lane %0d window %0d slope %h integ %h", lane, expected_window,
                                           slope[lane], integ[lane]));
                        latency = cycle - last_decision_cycle[expected_window];
                        if (latency < latency_min)
                            latency_min = latency;
                        if (latency > latency_max)
                            latency_max = latency;
                        windows_checked[lane]++;
                    end
                end
            end
        end
    endgenerate

    // Stimulus
    task automatic idle();
        dec_valid = 1'b0;
        dec_first = 1'b0;
        dec_blk = 3'($urandom);
        {dec_s1_q, dec_s1_i, dec_s0_q, dec_s0_i} = 16'($urandom);
    endtask

    task automatic pair(int window, int index, logic first);
        dec_valid = 1'b1;
        dec_first = first;
        dec_blk = 3'(window % 8);
        dec_s0_i = field(window, 335 + 4 * index)[3:0];
        dec_s0_q = field(window, 336 + 4 * index)[3:0];
        dec_s1_i = field(window, 337 + 4 * index)[3:0];
        dec_s1_q = field(window, 338 + 4 * index)[3:0];
    endtask

    int last_start;
    int expected_early;
    int expected_gaps;
    int expected_used [2];
    int accepted [2];

    initial begin
        if (!$value$plusargs("vectors=%s", path))
            path = "build/unit_c/chain/chain.hex";
        vectors[0] = '0;
        $readmemh(path, vectors);
        windows = int'(vectors[0]);
        if (windows == 0 || windows > MAX_WINDOWS)
            $fatal(1, "BENCH FAIL %0d windows in %s", windows, path);

        cycle = 0;
        errors = 0;
        starts_seen = 0;
        early_seen = 0;
        gaps_seen = 0;
        expected_early = 0;
        expected_gaps = 0;
        latency_min = 1000;
        latency_max = 0;
        for (int which = 0; which < 2; which++) begin
            used_seen[which] = 0;
            bins_checked[which] = 0;
            windows_checked[which] = 0;
            lane_beats_in[which] = 0;
            expected_used[which] = 0;
            accepted[which] = 0;
            bin_count[which] = 0;
            awaiting[which] = 1'b0;
            plan_accept[which] = 1'b0;
        end
        plan_slot = 2'd0;
        rst = 1'b1;
        idle();
        repeat (4) @(posedge clk);
        #0.5 rst = 1'b0;
        repeat (3) @(negedge clk);
        last_start = cycle - 1000;

        for (int window = 0; window < windows; window++) begin
            int kind;
            int gap;
            int start;
            int used [2];
            kind = int'(field(window, 0));
            gap = int'(field(window, 1));
            start = last_start + int'(field(window, 2));
            for (int which = 0; which < 2; which++) begin
                used[which] = int'(lane_field(window, which, 165));
                for (int word = 0; word < 32; word++)
                    held[which][window % 4][word] = lane_field(window, which, word);
            end

            // the ignored ones ahead of the window
            // an early dec_first, one cycle short of the spacing or with a
            // few pairs earlier on
            if (kind == 5) begin
                if (window % 2 == 0) begin
                    while (cycle < last_start + 127)
                        @(negedge clk);
                    pair(window, 0, 1'b1);
                    @(negedge clk);
                    idle();
                end else begin
                    while (cycle < last_start + 70 + window % 50)
                        @(negedge clk);
                    pair(window, 0, 1'b1);
                    repeat (3) begin
                        @(negedge clk);
                        dec_first = 1'b0;
                    end
                    @(negedge clk);
                    idle();
                end
                expected_early++;
            end
            if (kind == 6) begin
                while (cycle < start - 2)
                    @(negedge clk);
                idle();
                dec_first = 1'b1;
                @(negedge clk);
                idle();
            end
            while (cycle < start - 3)
                @(negedge clk);
            idle();
            plan_accept[0] = (kind == 0 || kind == 1 || kind >= 4);
            plan_accept[1] = (kind == 0 || kind == 2 || kind >= 4);
            plan_slot = 2'(window % 4);
            awaiting[0] = 1'b1;
            awaiting[1] = 1'b1;
            while (cycle < start)
                @(negedge clk);

            // the window, taken at the port in this cycle
            start_port_cycle.push_back(cycle);
            last_start = cycle;
            for (int index = 0; index < 64; index++) begin
                if (kind == 4 && index == gap) begin
                    idle();
                    expected_gaps++;
                end else begin
                    pair(window, index, index == 0 || (kind == 7 && index == 10));
                end
                if (kind == 7 && index == 10)
                    expected_early++;
                if (index == 3) begin
                    awaiting[0] = 1'b0;
                    awaiting[1] = 1'b0;
                end
                if (index == 63)
                    last_decision_cycle.push_back(cycle);
                @(negedge clk);
            end
            idle();
            for (int which = 0; which < 2; which++) begin
                accepted[which] += plan_accept[which];
                if (used[which]) begin
                    used_windows[which].push_back(window);
                    expected_used[which]++;
                end
            end
        end
        repeat (400) @(negedge clk);

        if (starts_seen != windows)
            fail($sformatf("%0d window starts, expected %0d", starts_seen, windows));
        if (early_seen != expected_early)
            fail($sformatf("%0d early windows, expected %0d", early_seen, expected_early));
        if (gaps_seen != expected_gaps)
            fail($sformatf("%0d gapped windows, expected %0d", gaps_seen, expected_gaps));
        for (int which = 0; which < 2; which++) begin
            if (used_seen[which] != expected_used[which])
                fail($sformatf("lane %0d used %0d windows, expected %0d", which, used_seen[which], expected_used[which]));
            if (windows_checked[which] != expected_used[which] || bins_checked[which] != 64 * expected_used[which])
                fail($sformatf("lane %0d: %0d slopes and %0d bins checked", which, windows_checked[which], bins_checked[which]));
            if (lane_beats_in[which] != 64 * accepted[which])
                fail($sformatf("lane %0d took %0d decision beats for %0d accepted windows", which, lane_beats_in[which], accepted[which]));
            if (lane_busy[which])
                fail($sformatf("lane %0d still busy", which));
        end
        if (latency_max > LATENCY_LIMIT)
            fail($sformatf("loop latency %0d over %0d", latency_max, LATENCY_LIMIT));
        if (latency_min != latency_max)
            fail($sformatf("loop latency varies from %0d to %0d", latency_min, latency_max));

        $display("dec_fft: %0d windows, %0d and %0d used, %0d early, %0d gapped", windows,
                 used_seen[0], used_seen[1], early_seen, gaps_seen);
        $display("FIGURE loop_latency_cycles %0d", latency_max);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #400000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
