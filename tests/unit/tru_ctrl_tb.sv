// tru_ctrl against a cycle model of the interface description, covering
// command and status timing, cfg_ready, every register, errors, and counters
// with their collisions with reads and clears
module tru_ctrl_tb;

    // Cycles from an event pulse at the input to the edge that counts it
    localparam int EVENT_DELAY = 1;
    localparam int COUNTERS = 13;

    logic clk = 1'b0;
    always #1 clk = ~clk;

    logic        rst;
    logic        cfg_valid;
    logic [31:0] cfg_data;
    logic        cfg_ready;
    logic        sts_valid;
    logic [31:0] sts_data;
    logic        sts_ready;
    logic        enable0;
    logic        enable1;
    logic        freeze0;
    logic        freeze1;
    logic [4:0]  kp0;
    logic [4:0]  ki0;
    logic [4:0]  kp1;
    logic [4:0]  ki1;
    logic        slope_write0;
    logic        slope_write1;
    logic [15:0] slope_wdata;
    logic [15:0] slope [2];
    logic [15:0] integ [2];
    logic [15:0] error [2];
    logic [COUNTERS-1:0] events;

    tru_ctrl dut (
        .clk          (clk),
        .rst          (rst),
        .cfg_valid    (cfg_valid),
        .cfg_data     (cfg_data),
        .cfg_ready    (cfg_ready),
        .sts_valid    (sts_valid),
        .sts_data     (sts_data),
        .sts_ready    (sts_ready),
        .enable0      (enable0),
        .enable1      (enable1),
        .freeze0      (freeze0),
        .freeze1      (freeze1),
        .kp0          (kp0),
        .ki0          (ki0),
        .kp1          (kp1),
        .ki1          (ki1),
        .slope_write0 (slope_write0),
        .slope_write1 (slope_write1),
        .slope_wdata  (slope_wdata),
        .slope0       (slope[0]),
        .slope1       (slope[1]),
        .integ0       (integ[0]),
        .integ1       (integ[1]),
        .error0       (error[0]),
        .error1       (error[1]),
        .ev_miss0     (events[0]),
        .ev_miss1     (events[1]),
        .ev_overrun0  (events[2]),
        .ev_overrun1  (events[3]),
        .ev_win_ok0   (events[4]),
        .ev_win_ok1   (events[5]),
        .ev_win_late0 (events[6]),
        .ev_win_late1 (events[7]),
        .ev_win_gap   (events[8]),
        .ev_win_early (events[9]),
        .ev_pair      (events[10]),
        .ev_win_spoil0 (events[11]),
        .ev_win_spoil1 (events[12])
    );

    // Model registers
    logic [3:0]  m_control;
    logic [4:0]  m_kp [2];
    logic [4:0]  m_ki [2];
    logic [15:0] m_counter [COUNTERS];
    logic [COUNTERS-1:0] events_seen [EVENT_DELAY];

    function automatic logic known_read(logic [7:0] address);
        return address <= 8'h09 || (address >= 8'h10 && address <= 8'h1C);
    endfunction

    function automatic logic known_write(logic [7:0] address);
        return (address >= 8'h01 && address <= 8'h05) || (address >= 8'h10 && address <= 8'h1C);
    endfunction

    function automatic logic [15:0] model_value(logic [7:0] address);
        case (address)
            8'h00: return 16'h5452;
            8'h01: return {12'd0, m_control};
            8'h02: return {3'd0, m_ki[0], 3'd0, m_kp[0]};
            8'h03: return {3'd0, m_ki[1], 3'd0, m_kp[1]};
            8'h04: return slope[0];
            8'h05: return slope[1];
            8'h06: return integ[0];
            8'h07: return integ[1];
            8'h08: return error[0];
            8'h09: return error[1];
            default: begin
                if (address >= 8'h10 && address <= 8'h1C)
                    return m_counter[address - 8'h10];
                return 16'd0;
            end
        endcase
    endfunction

    // Expected status words in command order
    typedef struct {
        logic [31:0] word;
        int          taken_cycle;
        logic        pending_write;
    } answer_t;

    answer_t answers [$];

    // Commands in the decode and answer stages
    logic        stage1_valid;
    logic [31:0] stage1_word;
    int          stage1_cycle;
    logic        stage2_valid;
    logic [31:0] stage2_word;

    int cycle;
    int errors;
    int outstanding;
    logic expected_ready;
    int last_pop_cycle;
    logic [31:0] offered_word;
    logic offered_before;

    // coverage of the collisions that the interface names
    int hits_read_during_count;
    int hits_clear_during_count;
    int hits_slope_write_during_update;
    int hits_full_queue;
    int hits_errors;
    int hits_saturated;
    int transfers;
    int taken_words;

    task automatic fail(string message);
        if (errors < 20)
            $display("BENCH FAIL cycle %0d: %s", cycle, message);
        errors++;
    endtask

    // Loop filter stand-in: random updates, a slope write wins
    logic update_now [2];

    always @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            if (rst) begin
                slope[lane] <= 16'd0;
                integ[lane] <= 16'd0;
                error[lane] <= 16'd0;
            end else begin
                if ((lane == 0 ? slope_write0 : slope_write1)) begin
                    slope[lane] <= slope_wdata;
                    integ[lane] <= 16'd0;
                end else if (update_now[lane]) begin
                    slope[lane] <= $urandom;
                    integ[lane] <= $urandom;
                end
                if (update_now[lane])
                    error[lane] <= $urandom;
            end
        end
    end

    always @(negedge clk) begin
        update_now[0] = ($urandom % 4) == 0;
        update_now[1] = ($urandom % 4) == 0;
    end

    // Cycle model and checks, on the values of the cycle that ends here
    always @(posedge clk) begin
        logic taken;
        logic popped;
        logic [COUNTERS-1:0] counting;

        if (rst) begin
            m_control = 4'b0011;
            m_kp[0] = 5'd3;
            m_ki[0] = 5'd7;
            m_kp[1] = 5'd3;
            m_ki[1] = 5'd7;
            for (int index = 0; index < COUNTERS; index++)
                m_counter[index] = 16'd0;
            for (int index = 0; index < EVENT_DELAY; index++)
                events_seen[index] = '0;
            answers.delete();
            stage1_valid = 1'b0;
            stage2_valid = 1'b0;
            outstanding = 0;
            expected_ready = 1'b0;
            last_pop_cycle = -1;
            offered_before = 1'b0;
            if (cfg_ready || sts_valid)
                fail("cfg_ready or sts_valid high in reset");
        end else begin
            // outputs of this cycle
            if (cfg_ready !== expected_ready)
                fail($sformatf("cfg_ready %b, expected %b with %0d words promised", cfg_ready, expected_ready, outstanding));
            if ({freeze1, freeze0, enable1, enable0} !== m_control)
                fail("CTRL outputs differ");
            if (kp0 !== m_kp[0] || ki0 !== m_ki[0] || kp1 !== m_kp[1] || ki1 !== m_ki[1])
                fail("gain outputs differ");
            if (slope_write0 !== (stage1_valid && stage1_word[31:28] == 4'd1 && stage1_word[23:16] == 8'h04))
                fail("slope_write0 timing");
            if (slope_write1 !== (stage1_valid && stage1_word[31:28] == 4'd1 && stage1_word[23:16] == 8'h05))
                fail("slope_write1 timing");
            if ((slope_write0 || slope_write1) && slope_wdata !== stage1_word[15:0])
                fail("slope_wdata");
            if ((slope_write0 || slope_write1) && update_now[slope_write1])
                hits_slope_write_during_update++;

            // status word of this cycle
            if (!sts_valid && sts_data !== 32'd0)
                fail("sts_data not zero while sts_valid is low");
            if (answers.size() != 0 && cycle >= answers[0].taken_cycle + 3 && cycle > last_pop_cycle) begin
                if (!sts_valid)
                    fail("status word not offered");
                else if (answers[0].pending_write)
                    fail("model answer not ready");
                else if (sts_data !== answers[0].word)
                    fail($sformatf("status %h, expected %h", sts_data, answers[0].word));
            end else if (sts_valid) begin
                fail("status word offered early");
            end
            if (offered_before && sts_data !== offered_word)
                fail("status word changed before it was taken");

            taken = cfg_valid && cfg_ready;
            popped = sts_valid && sts_ready;
            offered_before = sts_valid && !popped;
            offered_word = sts_data;
            if (popped) begin
                void'(answers.pop_front());
                last_pop_cycle = cycle;
                taken_words++;
            end
            if (outstanding == 4)
                hits_full_queue++;

            // events counted at this edge
            counting = events_seen[EVENT_DELAY-1];
            for (int index = EVENT_DELAY - 1; index > 0; index--)
                events_seen[index] = events_seen[index-1];
            events_seen[0] = events;

            // a write's answer reads the register one cycle after the write
            if (stage2_valid && stage2_word[31:28] == 4'd1 && known_write(stage2_word[23:16])) begin
                for (int index = 0; index < answers.size(); index++) begin
                    if (answers[index].pending_write) begin
                        answers[index].word[15:0] = model_value(stage2_word[23:16]);
                        answers[index].pending_write = 1'b0;
                        break;
                    end
                end
            end

            // decode cycle: reads sample, writes land at this edge
            if (stage1_valid) begin
                answer_t answer;
                logic [3:0] op;
                logic [7:0] address;
                op = stage1_word[31:28];
                address = stage1_word[23:16];
                answer.taken_cycle = stage1_cycle;
                answer.pending_write = 1'b0;
                if (op == 4'd2 && known_read(address)) begin
                    answer.word = {4'd2, stage1_word[27:16], model_value(address)};
                    if (address >= 8'h10 && address <= 8'h1C && counting[address - 8'h10])
                        hits_read_during_count++;
                end else if (op == 4'd1 && known_write(address)) begin
                    answer.word = {4'd1, stage1_word[27:16], 16'd0};
                    answer.pending_write = 1'b1;
                end else begin
                    answer.word = {4'd15, stage1_word[27:16], 16'd0};
                    hits_errors++;
                end
                answers.push_back(answer);

                if (op == 4'd1 && known_write(address)) begin
                    case (address)
                        8'h01: m_control = stage1_word[3:0];
                        8'h02: begin
                            m_kp[0] = stage1_word[4:0];
                            m_ki[0] = stage1_word[12:8];
                        end
                        8'h03: begin
                            m_kp[1] = stage1_word[4:0];
                            m_ki[1] = stage1_word[12:8];
                        end
                        8'h04, 8'h05: ;
                        default: begin
                            if (counting[address - 8'h10])
                                hits_clear_during_count++;
                            m_counter[address - 8'h10] = {15'd0, counting[address - 8'h10]};
                            counting[address - 8'h10] = 1'b0;
                        end
                    endcase
                end
            end

            for (int index = 0; index < COUNTERS; index++) begin
                if (counting[index] && m_counter[index] != 16'hFFFF)
                    m_counter[index] = m_counter[index] + 16'd1;
                if (m_counter[index] == 16'hFFFF)
                    hits_saturated++;
            end

            // pipeline and admission
            stage2_valid = stage1_valid;
            stage2_word = stage1_word;
            stage1_valid = taken;
            stage1_word = cfg_data;
            stage1_cycle = cycle;
            if (taken)
                transfers++;
            outstanding = outstanding + (taken ? 1 : 0) - (popped ? 1 : 0);
            expected_ready = outstanding < 4;
            if (outstanding > 4)
                fail("more than four answers promised");
        end
        cycle <= cycle + 1;
    end

    // Stimulus
    function automatic logic [31:0] random_command();
        logic [3:0] op;
        logic [7:0] address;
        int pick;
        pick = $urandom % 20;
        op = (pick < 9) ? 4'd1 : (pick < 18) ? 4'd2 : 4'($urandom);
        pick = $urandom % 30;
        if (pick < 11)
            address = 8'h10 + 8'($urandom % 11);
        else if (pick < 27)
            address = 8'($urandom % 10);
        else
            address = (pick == 27) ? 8'($urandom) : ((pick == 28) ? 8'h0A + 8'($urandom % 6) : 8'h1B);
        return {op, 4'($urandom), address, 16'($urandom)};
    endfunction

    // cfg_ready is steady between edges, so it is looked at on the falling one.
    task automatic send(input logic [31:0] word);
        cfg_valid = 1'b1;
        cfg_data = word;
        while (!cfg_ready)
            @(negedge clk);
        @(negedge clk);
        cfg_valid = 1'b0;
        cfg_data = $urandom;
    endtask

    // one command offered in every cycle, status always taken
    task automatic full_rate(input int count, input logic reads_only);
        int stalls;
        stalls = 0;
        sts_ready = 1'b1;
        for (int index = 0; index < count; index++) begin
            cfg_valid = 1'b1;
            if (reads_only)
                cfg_data = {4'd2, 4'(index), 8'(index % 27), 16'($urandom)};
            else
                cfg_data = random_command();
            if (!cfg_ready)
                stalls++;
            @(negedge clk);
        end
        cfg_valid = 1'b0;
        if (stalls != 0)
            fail($sformatf("%0d stalls at full rate", stalls));
    endtask

    task automatic drain();
        sts_ready = 1'b1;
        cfg_valid = 1'b0;
        repeat (12) @(negedge clk);
    endtask

    int random_cycles;
    int event_rate;

    always @(negedge clk) begin
        for (int index = 0; index < COUNTERS; index++)
            events[index] = (event_rate > 0) && (($urandom % 100) < event_rate);
    end

    initial begin
        if (!$value$plusargs("cycles=%d", random_cycles))
            random_cycles = 40000;
        errors = 0;
        cycle = 0;
        transfers = 0;
        taken_words = 0;
        hits_read_during_count = 0;
        hits_clear_during_count = 0;
        hits_slope_write_during_update = 0;
        hits_full_queue = 0;
        hits_errors = 0;
        hits_saturated = 0;
        event_rate = 0;
        rst = 1'b1;
        cfg_valid = 1'b0;
        cfg_data = '0;
        sts_ready = 1'b0;
        repeat (4) @(posedge clk);
        #0.5 rst = 1'b0;

        // cfg_ready rises one cycle after reset
        @(negedge clk);
        if (cfg_ready)
            fail("cfg_ready high in the first cycle after reset");
        @(negedge clk);
        if (!cfg_ready)
            fail("cfg_ready low in the second cycle after reset");

        // reset values and every address, at full rate
        full_rate(27, 1'b1);
        drain();

        // random traffic with back-pressure and events
        event_rate = 30;
        fork
            begin
                repeat (random_cycles) begin
                    @(negedge clk);
                    sts_ready = ($urandom % 3) != 0;
                end
            end
            begin
                repeat (random_cycles / 4) begin
                    send(random_command());
                    repeat ($urandom % 3) @(negedge clk);
                end
            end
        join_any
        disable fork;
        drain();

        // status held back: the queue fills and cfg_ready falls
        sts_ready = 1'b0;
        fork
            begin
                repeat (6) send({4'd2, 4'd3, 8'h00, 16'd0});
            end
            begin
                repeat (40) @(negedge clk);
                sts_ready = 1'b1;
            end
        join
        drain();

        // full rate with random commands and events
        full_rate(4000, 1'b0);
        drain();

        // counters stop at 0xFFFF
        event_rate = 100;
        repeat (65600) @(negedge clk);
        event_rate = 0;
        @(negedge clk);
        @(negedge clk);
        full_rate(11, 1'b1);
        for (int index = 0; index < COUNTERS; index++)
            send({4'd2, 4'd9, 8'h10 + 8'(index), 16'd0});
        for (int index = 0; index < COUNTERS; index++)
            send({4'd1, 4'd10, 8'h10 + 8'(index), 16'hFFFF});
        for (int index = 0; index < COUNTERS; index++)
            send({4'd2, 4'd11, 8'h10 + 8'(index), 16'd0});
        drain();

        // back to reset values of the registers, then read them all again
        send({4'd1, 4'd1, 8'h01, 16'h0003});
        send({4'd1, 4'd2, 8'h02, 16'h0703});
        send({4'd1, 4'd3, 8'h03, 16'h0703});
        full_rate(27, 1'b1);
        drain();

        if (answers.size() != 0)
            fail($sformatf("%0d answers never came", answers.size()));
        if (transfers != taken_words)
            fail($sformatf("%0d commands, %0d status words", transfers, taken_words));
        $display("ctrl: %0d commands, %0d reads during a count, %0d clears during a count, %0d slope writes during an update",
                 transfers, hits_read_during_count, hits_clear_during_count, hits_slope_write_during_update);
        $display("ctrl: %0d cycles with a full queue, %0d errors answered, %0d saturated counter cycles",
                 hits_full_queue, hits_errors, hits_saturated);
        if (hits_read_during_count == 0 || hits_clear_during_count == 0 || hits_full_queue == 0 ||
            hits_errors == 0 || hits_saturated == 0 || hits_slope_write_during_update == 0)
            fail("a collision case was never reached");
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
