Lock-detect change of release 1.2: a unit testbench of the lock detector and its registers

--- a/tests/unit/Makefile
+++ b/tests/unit/Makefile
@@ -10,9 +10,9 @@
 MULT_RTL := $(RTL)/tru_mult.v $(RTL)/tru_booth_row.v $(RTL)/tru_compressor_row.v $(RTL)/tru_compressor_4to2.v $(RTL)/tru_prefix_adder.v $(RTL)/tru_cmult.v
 FFT_RTL := $(MULT_RTL) $(RTL)/tru_sdf_stage.v $(RTL)/tru_twiddle_mult.v $(RTL)/tru_twiddle_w64.v $(RTL)/tru_twiddle_w16.v
 
-.PHONY: all tru_mult tru_fft tru_dec_fft_lane tru_ramp tru_rotator
+.PHONY: all tru_mult tru_fft tru_dec_fft_lane tru_ramp tru_rotator tru_lock
 
-all: tru_mult tru_fft tru_dec_fft_lane tru_ramp tru_rotator
+all: tru_mult tru_fft tru_dec_fft_lane tru_ramp tru_rotator tru_lock
 
 define build_bench
 	$(VERILATOR) $(VFLAGS) --top-module $(1)_tb -Mdir $(BUILD)/$(1)/obj $(2) $(ROOT)/tests/unit/$(1)_tb.sv > $(BUILD)/$(1)/build.log 2>&1 || (cat $(BUILD)/$(1)/build.log; exit 1)
@@ -46,3 +46,8 @@
 	$(PYTHON) $(ROOT)/tests/unit/arith_vectors.py $@ $(BUILD)/$@
 	$(call build_bench,$@,$(MULT_RTL) $(RTL)/tru_rotator.v)
 	cd $(ROOT) && $(BUILD)/$@/obj/V$@_tb
+
+tru_lock:
+	mkdir -p $(BUILD)/$@
+	$(call build_bench,$@,$(RTL)/tru_event_counter.v $(RTL)/tru_lock_detect.v $(RTL)/tru_lock_regs.v)
+	cd $(ROOT) && $(BUILD)/$@/obj/V$@_tb
--- a/tests/unit/tru_lock_tb.sv
+++ b/tests/unit/tru_lock_tb.sv
@@ -0,0 +1,1010 @@
+// Lock detectors and their registers against a cycle model, in directed cases and random traffic
+module tru_lock_tb;
+
+    localparam int RANDOM_CYCLES = 200000;
+
+    localparam logic [3:0] OP_WRITE = 4'd1;
+    localparam logic [3:0] OP_READ = 4'd2;
+    localparam logic [3:0] OP_ERROR = 4'd15;
+
+    localparam logic [7:0] ADDR_CTRL = 8'h01;
+    localparam logic [7:0] ADDR_GAIN0 = 8'h02;
+    localparam logic [7:0] ADDR_SLOPE0 = 8'h04;
+    localparam logic [7:0] ADDR_SLOPE1 = 8'h05;
+    localparam logic [7:0] ADDR_LOCKCFG = 8'h0A;
+    localparam logic [7:0] ADDR_LOCK = 8'h0B;
+    localparam logic [7:0] ADDR_LOSS0 = 8'h1D;
+    localparam logic [7:0] ADDR_LOSS1 = 8'h1E;
+
+    logic clk = 1'b0;
+    always #5 clk = ~clk;
+
+    logic        rst;
+    logic        command_valid;
+    logic [3:0]  command_op;
+    logic [7:0]  command_address;
+    logic [15:0] command_data;
+    logic [1:0]  evaluate;
+    logic [15:0] error [2];
+    logic [1:0]  enable;
+
+    wire [11:0] threshold;
+    wire [3:0]  count;
+    wire        clear0;
+    wire        clear1;
+    wire        hit;
+    wire [3:0]  answer_op;
+    wire [15:0] answer_value;
+    wire        lock0;
+    wire        lock1;
+    wire        ev_loss0;
+    wire        ev_loss1;
+
+    tru_lock_detect u_detect0 (
+        .clk       (clk),
+        .rst       (rst),
+        .enable    (enable[0]),
+        .clear     (clear0),
+        .evaluate  (evaluate[0]),
+        .error     (error[0]),
+        .threshold (threshold),
+        .count     (count),
+        .lock      (lock0),
+        .ev_loss   (ev_loss0)
+    );
+
+    tru_lock_detect u_detect1 (
+        .clk       (clk),
+        .rst       (rst),
+        .enable    (enable[1]),
+        .clear     (clear1),
+        .evaluate  (evaluate[1]),
+        .error     (error[1]),
+        .threshold (threshold),
+        .count     (count),
+        .lock      (lock1),
+        .ev_loss   (ev_loss1)
+    );
+
+    tru_lock_regs dut (
+        .clk             (clk),
+        .rst             (rst),
+        .command_valid   (command_valid),
+        .command_op      (command_op),
+        .command_address (command_address),
+        .command_data    (command_data),
+        .lock0           (lock0),
+        .lock1           (lock1),
+        .ev_loss0        (ev_loss0),
+        .ev_loss1        (ev_loss1),
+        .threshold       (threshold),
+        .count           (count),
+        .clear0          (clear0),
+        .clear1          (clear1),
+        .hit             (hit),
+        .answer_op       (answer_op),
+        .answer_value    (answer_value)
+    );
+
+    wire [1:0] lock = {lock1, lock0};
+    wire [1:0] ev_loss = {ev_loss1, ev_loss0};
+    wire [1:0] clear = {clear1, clear0};
+
+    // Reference model, state after the last edge
+    logic [15:0] model_config;
+    logic [1:0]  model_enable;
+    logic [3:0]  model_run [2];
+    logic [1:0]  model_lock;
+    logic [1:0]  model_pending;
+    logic [15:0] model_loss [2];
+
+    int    cycle;
+    int    errors;
+    string phase;
+    int    phase_errors [string];
+
+    // answer that a directed case names itself
+    logic        wanted;
+    logic [3:0]  wanted_op;
+    logic [15:0] wanted_value;
+
+    // coverage of the collisions named by the interface
+    int hits_rise;
+    int hits_loss;
+    int hits_clear_wins;
+    int hits_config_at_evaluation;
+    int hits_count_zero_locked;
+    int hits_clear_at_count;
+    int hits_read_at_count;
+    int hits_ignored;
+    int hits_run_full;
+
+    task automatic fail(string message);
+        if (errors < 20)
+            $display("UNIT FAIL %s, cycle %0d: %s", phase, cycle, message);
+        errors++;
+        if (phase_errors.exists(phase))
+            phase_errors[phase]++;
+        else
+            phase_errors[phase] = 1;
+    endtask
+
+    task automatic check(string what, logic [15:0] got, logic [15:0] expected);
+        if (got !== expected)
+            fail($sformatf("%s %h, expected %h", what, got, expected));
+    endtask
+
+    function automatic int magnitude(logic [15:0] value);
+        int wide = int'($signed(value));
+        return (wide < 0) ? -wide : wide;
+    endfunction
+
+    // One clock cycle: compare the outputs with the model just ahead of the
+    // edge, then move the model across it. Inputs are set on the falling edge.
+    task automatic tick();
+        logic        write;
+        logic        read;
+        logic [1:0]  clear_expected;
+        logic [1:0]  below;
+        logic [1:0]  held;
+        logic [1:0]  loss_expected;
+        logic        hit_expected;
+        logic [3:0]  op_expected;
+        logic [15:0] value_expected;
+        logic [15:0] config_next;
+        logic [1:0]  lock_before;
+        int          stream;
+
+        #2;
+        write = command_valid && command_op == OP_WRITE;
+        read = command_valid && command_op == OP_READ;
+
+        for (int s = 0; s < 2; s++) begin
+            clear_expected[s] = write && (command_address == ADDR_SLOPE0 + 8'(s) ||
+                                          (command_address == ADDR_CTRL && !command_data[s]));
+            below[s] = magnitude(error[s]) <= int'(model_config[11:0]);
+            held[s] = rst || clear_expected[s] || !model_enable[s];
+            loss_expected[s] = !held[s] && evaluate[s] && !below[s] && model_lock[s];
+        end
+        hit_expected = command_address inside {ADDR_LOCKCFG, ADDR_LOCK, ADDR_LOSS0, ADDR_LOSS1};
+
+        // answer for the four addresses
+        op_expected = OP_ERROR;
+        value_expected = 16'd0;
+        stream = (command_address == ADDR_LOSS1) ? 1 : 0;
+        case (command_address)
+            ADDR_LOCKCFG: begin
+                if (command_op == OP_READ) begin
+                    op_expected = OP_READ;
+                    value_expected = model_config;
+                end else if (command_op == OP_WRITE) begin
+                    op_expected = OP_WRITE;
+                    value_expected = command_data;
+                end
+            end
+            ADDR_LOCK: begin
+                if (command_op == OP_READ) begin
+                    op_expected = OP_READ;
+                    value_expected = {14'd0, model_lock};
+                end
+            end
+            ADDR_LOSS0, ADDR_LOSS1: begin
+                if (command_op == OP_READ) begin
+                    op_expected = OP_READ;
+                    value_expected = model_loss[stream];
+                end else if (command_op == OP_WRITE) begin
+                    op_expected = OP_WRITE;
+                    value_expected = {15'd0, model_pending[stream]};
+                end
+            end
+            default: ;
+        endcase
+
+        check("THRESH", 16'(threshold), 16'(model_config[11:0]));
+        check("COUNT", 16'(count), 16'(model_config[15:12]));
+        check("LOCK1:0", 16'(lock), 16'(model_lock));
+        check("clear1:0", 16'(clear), 16'(clear_expected));
+        check("loss event 1:0", 16'(ev_loss), 16'(loss_expected));
+        check($sformatf("hit at 0x%h", command_address), 16'(hit), 16'(hit_expected));
+        if (command_valid && hit_expected) begin
+            check($sformatf("answer op, op %0d at 0x%h", command_op, command_address), 16'(answer_op), 16'(op_expected));
+            check($sformatf("answer value, op %0d at 0x%h", command_op, command_address), answer_value, value_expected);
+        end
+        if (wanted) begin
+            check($sformatf("named answer op at 0x%h", command_address), 16'(answer_op), 16'(wanted_op));
+            check($sformatf("named answer value at 0x%h", command_address), answer_value, wanted_value);
+        end
+
+        // coverage
+        for (int s = 0; s < 2; s++) begin
+            if (loss_expected[s])
+                hits_loss++;
+            if (clear_expected[s] && evaluate[s] && !below[s] && model_lock[s] && !rst && model_enable[s])
+                hits_clear_wins++;
+            if (evaluate[s] && !model_enable[s] && !rst)
+                hits_ignored++;
+            if (!held[s] && evaluate[s] && below[s] && model_run[s] == 4'd15)
+                hits_run_full++;
+            if (read && command_address == ADDR_LOSS0 + 8'(s) && model_pending[s])
+                hits_read_at_count++;
+            if (write && command_address == ADDR_LOSS0 + 8'(s) && model_pending[s])
+                hits_clear_at_count++;
+        end
+        if (write && command_address == ADDR_LOCKCFG && evaluate != 2'b00)
+            hits_config_at_evaluation++;
+        if (write && command_address == ADDR_LOCKCFG && command_data[15:12] == 4'd0 && model_lock != 2'b00)
+            hits_count_zero_locked++;
+
+        // model across the edge
+        config_next = model_config;
+        if (rst)
+            config_next = 16'h8040;
+        else if (write && command_address == ADDR_LOCKCFG)
+            config_next = command_data;
+
+        lock_before = model_lock;
+        for (int s = 0; s < 2; s++) begin
+            if (held[s]) begin
+                model_run[s] = 4'd0;
+                model_lock[s] = 1'b0;
+            end else if (evaluate[s] && below[s]) begin
+                if (model_run[s] != 4'd15)
+                    model_run[s] = model_run[s] + 4'd1;
+                if (model_config[15:12] != 4'd0 && model_run[s] >= model_config[15:12])
+                    model_lock[s] = 1'b1;
+            end else if (evaluate[s]) begin
+                model_run[s] = 4'd0;
+                model_lock[s] = 1'b0;
+            end
+            if (config_next[15:12] == 4'd0)
+                model_lock[s] = 1'b0;
+
+            if (rst)
+                model_loss[s] = 16'd0;
+            else if (write && command_address == ADDR_LOSS0 + 8'(s))
+                model_loss[s] = {15'd0, model_pending[s]};
+            else if (model_pending[s] && model_loss[s] != 16'hFFFF)
+                model_loss[s] = model_loss[s] + 16'd1;
+            model_pending[s] = loss_expected[s];
+
+            if (model_lock[s] && !lock_before[s])
+                hits_rise++;
+        end
+        model_config = config_next;
+
+        if (rst)
+            model_enable = 2'b11;
+        else if (write && command_address == ADDR_CTRL)
+            model_enable = command_data[1:0];
+
+        @(negedge clk);
+        cycle++;
+        enable = model_enable;
+    endtask
+
+    // Inputs of a quiet cycle. Fields that nothing qualifies carry junk.
+    task automatic idle();
+        command_valid = 1'b0;
+        command_op = 4'($urandom);
+        command_address = 8'($urandom);
+        command_data = 16'($urandom);
+        evaluate = 2'b00;
+        error[0] = 16'($urandom);
+        error[1] = 16'($urandom);
+        wanted = 1'b0;
+    endtask
+
+    task automatic send(logic [3:0] op, logic [7:0] address, logic [15:0] data);
+        command_valid = 1'b1;
+        command_op = op;
+        command_address = address;
+        command_data = data;
+    endtask
+
+    task automatic land(int stream, logic [15:0] value);
+        evaluate[stream] = 1'b1;
+        error[stream] = value;
+    endtask
+
+    task automatic step(int cycles = 1);
+        repeat (cycles) begin
+            tick();
+            idle();
+        end
+    endtask
+
+    task automatic expect_lock(int stream, logic value);
+        if (lock[stream] !== value)
+            fail($sformatf("LOCK%0d %b, expected %b", stream, lock[stream], value));
+    endtask
+
+    task automatic expect_answer(logic [3:0] op, logic [15:0] value);
+        wanted = 1'b1;
+        wanted_op = op;
+        wanted_value = value;
+    endtask
+
+    task automatic expect_read(logic [7:0] address, logic [15:0] value);
+        send(OP_READ, address, 16'($urandom));
+        expect_answer(OP_READ, value);
+        step();
+    endtask
+
+    task automatic configure(logic [3:0] count_value, logic [11:0] threshold_value);
+        send(OP_WRITE, ADDR_LOCKCFG, {count_value, threshold_value});
+        step();
+    endtask
+
+    task automatic clear_stream(int stream);
+        send(OP_WRITE, ADDR_SLOPE0 + 8'(stream), 16'($urandom));
+        step();
+    endtask
+
+    // windows at or below THRESH, one every gap cycles
+    task automatic good_windows(int stream, int number, int gap = 1);
+        repeat (number) begin
+            int value = $urandom_range(64);
+            land(stream, ($urandom_range(1) == 1) ? 16'(-value) : 16'(value));
+            step(gap);
+        end
+    endtask
+
+    task automatic reset_block();
+        idle();
+        rst = 1'b1;
+        step(4);
+        rst = 1'b0;
+    endtask
+
+    task automatic loss_count(int stream, logic [15:0] value);
+        expect_read(ADDR_LOSS0 + 8'(stream), value);
+    endtask
+
+    // Random traffic
+
+    logic [1:0] settled;
+
+    function automatic logic [15:0] random_error(bit calm);
+        int limit = int'(model_config[11:0]);
+        int pick = $urandom_range(99);
+        int value;
+        if (pick < 5) begin
+            case ($urandom_range(7))
+                0: value = -32768;
+                1: value = 32767;
+                2: value = -32767;
+                3: value = 0;
+                4: value = limit;
+                5: value = -limit;
+                6: value = limit + 1;
+                default: value = -limit - 1;
+            endcase
+        end else if (pick < (calm ? 97 : 55)) begin
+            value = $urandom_range(2 * limit) - limit;
+        end else begin
+            value = limit + 1 + (($urandom_range(3) == 0) ? $urandom_range(20000) : $urandom_range(3));
+            if ($urandom_range(1) == 1)
+                value = -value;
+        end
+        return 16'(value);
+    endfunction
+
+    function automatic logic [11:0] random_threshold();
+        case ($urandom_range(7))
+            0: return 12'd0;
+            1: return 12'd1;
+            2: return 12'd4095;
+            3: return 12'd4094;
+            4: return 12'd64;
+            5: return 12'($urandom_range(200));
+            default: return 12'($urandom);
+        endcase
+    endfunction
+
+    task automatic random_cycle();
+        int pick;
+
+        if ($urandom_range(49999) == 0) begin
+            idle();
+            rst = 1'b1;
+            step($urandom_range(1, 4));
+            rst = 1'b0;
+        end
+
+        for (int s = 0; s < 2; s++) begin
+            if ($urandom_range(299) == 0)
+                settled[s] = !settled[s];
+            if ($urandom_range(2) == 0)
+                land(s, random_error(settled[s]));
+        end
+
+        pick = $urandom_range(999);
+        if (pick < 300) begin
+            case ($urandom_range(3))
+                0: send(OP_READ, ADDR_LOCKCFG, 16'($urandom));
+                1: send(OP_READ, ADDR_LOCK, 16'($urandom));
+                2: send(OP_READ, ADDR_LOSS0, 16'($urandom));
+                default: send(OP_READ, ADDR_LOSS1, 16'($urandom));
+            endcase
+        end else if (pick < 320) begin
+            send(OP_WRITE, ADDR_LOCKCFG, {($urandom_range(7) == 0) ? 4'd0 : 4'($urandom_range(1, 15)), random_threshold()});
+        end else if (pick < 345) begin
+            send(OP_WRITE, ($urandom_range(1) == 1) ? ADDR_LOSS1 : ADDR_LOSS0, 16'($urandom));
+        end else if (pick < 360) begin
+            send(OP_WRITE, ($urandom_range(1) == 1) ? ADDR_SLOPE1 : ADDR_SLOPE0, 16'($urandom));
+        end else if (pick < 380) begin
+            send(OP_WRITE, ADDR_CTRL, {12'($urandom), 2'($urandom), $urandom_range(4) != 0, $urandom_range(4) != 0});
+        end else if (pick < 405) begin
+            case ($urandom_range(3))
+                0: send(4'($urandom), ADDR_LOCKCFG, 16'($urandom));
+                1: send(4'($urandom), ADDR_LOCK, 16'($urandom));
+                2: send(4'($urandom), ADDR_LOSS0, 16'($urandom));
+                default: send(4'($urandom), ADDR_LOSS1, 16'($urandom));
+            endcase
+        end else if (pick < 425) begin
+            send(4'($urandom), 8'($urandom), 16'($urandom));
+        end
+        step();
+    endtask
+
+    initial begin
+        logic [15:0] previous;
+        logic [1:0]  lock_held;
+
+        errors = 0;
+        cycle = 0;
+        model_config = 16'h8040;
+        model_enable = 2'b11;
+        model_lock = 2'b00;
+        model_pending = 2'b00;
+        for (int s = 0; s < 2; s++) begin
+            model_run[s] = 4'd0;
+            model_loss[s] = 16'd0;
+        end
+        enable = 2'b11;
+        rst = 1'b1;
+        phase = "reset";
+        @(negedge clk);
+        reset_block();
+
+        // reset values
+        expect_read(ADDR_LOCKCFG, 16'h8040);
+        expect_read(ADDR_LOCK, 16'h0000);
+        loss_count(0, 16'd0);
+        loss_count(1, 16'd0);
+
+        // THRESH 64 and COUNT 8 from reset
+        phase = "lock at the reset LOCKCFG";
+        for (int window = 1; window <= 8; window++) begin
+            land(0, (window % 2 == 1) ? 16'd64 : -16'sd64);
+            step(3);
+            expect_lock(0, window == 8);
+            expect_lock(1, 1'b0);
+        end
+        land(0, 16'd65);
+        step();
+        expect_lock(0, 1'b0);
+        loss_count(0, 16'd0);
+        loss_count(0, 16'd1);
+        expect_read(ADDR_LOCK, 16'h0000);
+
+        // every COUNT from 1 to 15, alternating streams
+        phase = "COUNT 1 to 15";
+        for (int count_value = 1; count_value <= 15; count_value++) begin
+            int s;
+            s = count_value % 2;
+            configure(4'(count_value), 12'd64);
+            clear_stream(s);
+            expect_lock(s, 1'b0);
+            for (int window = 1; window <= count_value; window++) begin
+                good_windows(s, 1, 2);
+                expect_lock(s, window == count_value);
+            end
+            good_windows(s, 20 - count_value);
+            expect_lock(s, 1'b1);
+            previous = model_loss[s];
+            land(s, -16'sd65);
+            step();
+            expect_lock(s, 1'b0);
+            step();
+            loss_count(s, previous + 16'd1);
+        end
+
+        // run count stops at 15
+        phase = "run count stops at 15";
+        for (int windows = 15; windows <= 33; windows += 3) begin
+            configure(4'd0, 12'd64);
+            clear_stream(0);
+            good_windows(0, windows);
+            expect_lock(0, 1'b0);
+            configure(4'd15, 12'd64);
+            expect_lock(0, 1'b0);
+            good_windows(0, 1);
+            expect_lock(0, 1'b1);
+        end
+        configure(4'd15, 12'd64);
+        clear_stream(1);
+        good_windows(1, 14);
+        expect_lock(1, 1'b0);
+        good_windows(1, 1);
+        expect_lock(1, 1'b1);
+        good_windows(1, 5);
+        expect_lock(1, 1'b1);
+
+        // COUNT 0 clears LOCK without a loss and holds it low
+        phase = "COUNT 0";
+        for (int s = 0; s < 2; s++) begin
+            configure(4'd8, 12'd64);
+            clear_stream(s);
+            good_windows(s, 8);
+            expect_lock(s, 1'b1);
+            previous = model_loss[s];
+            configure(4'd0, 12'd64);
+            expect_lock(s, 1'b0);
+            loss_count(s, previous);
+            loss_count(s, previous);
+            good_windows(s, 5);
+            expect_lock(s, 1'b0);
+            land(s, 16'd500);
+            step(2);
+            expect_lock(s, 1'b0);
+            loss_count(s, previous);
+            good_windows(s, 6);
+            configure(4'd3, 12'd64);
+            expect_lock(s, 1'b0);
+            step(3);
+            expect_lock(s, 1'b0);
+            good_windows(s, 1);
+            expect_lock(s, 1'b1);
+
+            // run count goes on from 0 under COUNT 0
+            configure(4'd0, 12'd64);
+            land(s, -16'sd100);
+            step();
+            configure(4'd3, 12'd64);
+            good_windows(s, 2);
+            expect_lock(s, 1'b0);
+            good_windows(s, 1);
+            expect_lock(s, 1'b1);
+        end
+
+        // LOCKCFG written at the edge of an evaluation uses the old value
+        phase = "LOCKCFG at an evaluation";
+        for (int s = 0; s < 2; s++) begin
+            // COUNT lowered below the run count
+            configure(4'd8, 12'd64);
+            clear_stream(s);
+            good_windows(s, 5);
+            configure(4'd3, 12'd64);
+            expect_lock(s, 1'b0);
+            good_windows(s, 1);
+            expect_lock(s, 1'b1);
+
+            // the same, written with a window
+            configure(4'd8, 12'd64);
+            clear_stream(s);
+            good_windows(s, 5);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h3040);
+            land(s, 16'd10);
+            step();
+            expect_lock(s, 1'b0);
+            good_windows(s, 1);
+            expect_lock(s, 1'b1);
+
+            // COUNT raised above the run count while locked
+            configure(4'd4, 12'd64);
+            clear_stream(s);
+            good_windows(s, 6);
+            expect_lock(s, 1'b1);
+            configure(4'd12, 12'd64);
+            expect_lock(s, 1'b1);
+            good_windows(s, 2);
+            expect_lock(s, 1'b1);
+            previous = model_loss[s];
+            land(s, 16'd65);
+            step(2);
+            expect_lock(s, 1'b0);
+            loss_count(s, previous + 16'd1);
+
+            // raised at the window that reaches the old COUNT
+            configure(4'd8, 12'd64);
+            clear_stream(s);
+            good_windows(s, 7);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'hC040);
+            land(s, 16'd0);
+            step();
+            expect_lock(s, 1'b1);
+
+            // lowered at a window above THRESH
+            configure(4'd8, 12'd64);
+            clear_stream(s);
+            good_windows(s, 7);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h3040);
+            land(s, 16'd1000);
+            step();
+            expect_lock(s, 1'b0);
+            good_windows(s, 2);
+            expect_lock(s, 1'b0);
+            good_windows(s, 1);
+            expect_lock(s, 1'b1);
+
+            // COUNT 0 at the window that reaches COUNT
+            configure(4'd8, 12'd64);
+            clear_stream(s);
+            good_windows(s, 7);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h0040);
+            land(s, 16'd0);
+            step();
+            expect_lock(s, 1'b0);
+            good_windows(s, 3);
+            expect_lock(s, 1'b0);
+
+            // COUNT 0 at a window above THRESH while locked: LOCK falls
+            // because of the window too, so the loss counts
+            configure(4'd4, 12'd64);
+            clear_stream(s);
+            good_windows(s, 4);
+            expect_lock(s, 1'b1);
+            previous = model_loss[s];
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h0040);
+            land(s, -16'sd65);
+            step();
+            expect_lock(s, 1'b0);
+            step();
+            loss_count(s, previous + 16'd1);
+
+            // THRESH raised and lowered at a window
+            configure(4'd1, 12'd64);
+            clear_stream(s);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h10C8);
+            land(s, 16'd100);
+            step();
+            expect_lock(s, 1'b0);
+            land(s, 16'd100);
+            step();
+            expect_lock(s, 1'b1);
+            send(OP_WRITE, ADDR_LOCKCFG, 16'h1040);
+            land(s, -16'sd100);
+            step();
+            expect_lock(s, 1'b1);
+            land(s, -16'sd100);
+            step();
+            expect_lock(s, 1'b0);
+        end
+
+        // THRESH corners, with COUNT 1 so that LOCK shows every verdict
+        phase = "THRESH corners";
+        for (int s = 0; s < 2; s++) begin
+            configure(4'd1, 12'd0);
+            clear_stream(s);
+            land(s, 16'd0);
+            step();
+            expect_lock(s, 1'b1);
+            land(s, 16'd1);
+            step();
+            expect_lock(s, 1'b0);
+            land(s, 16'd0);
+            step();
+            expect_lock(s, 1'b1);
+            land(s, -16'sd1);
+            step();
+            expect_lock(s, 1'b0);
+            land(s, 16'd0);
+            step();
+            land(s, 16'h8000);
+            step();
+            expect_lock(s, 1'b0);
+
+            configure(4'd1, 12'd4095);
+            land(s, 16'd4095);
+            step();
+            expect_lock(s, 1'b1);
+            land(s, -16'sd4095);
+            step();
+            expect_lock(s, 1'b1);
+            land(s, 16'd4096);
+            step();
+            expect_lock(s, 1'b0);
+            land(s, 16'd0);
+            step();
+            expect_lock(s, 1'b1);
+            land(s, -16'sd4096);
+            step();
+            expect_lock(s, 1'b0);
+            land(s, 16'd0);
+            step();
+            land(s, 16'h8000);
+            step();
+            expect_lock(s, 1'b0);
+            land(s, 16'd0);
+            step();
+            land(s, 16'h7FFF);
+            step();
+            expect_lock(s, 1'b0);
+            land(s, 16'd0);
+            step();
+            land(s, 16'h8001);
+            step();
+            expect_lock(s, 1'b0);
+
+            configure(4'd1, 12'd64);
+            land(s, 16'd64);
+            step();
+            expect_lock(s, 1'b1);
+            land(s, -16'sd64);
+            step();
+            expect_lock(s, 1'b1);
+            land(s, -16'sd65);
+            step();
+            expect_lock(s, 1'b0);
+        end
+
+        // detector clears
+        phase = "clears";
+        configure(4'd2, 12'd64);
+        for (int s = 0; s < 2; s++) begin
+            good_windows(0, 2);
+            good_windows(1, 2);
+            expect_lock(0, 1'b1);
+            expect_lock(1, 1'b1);
+
+            // no clear from a read, other registers or EN left at 1
+            send(OP_READ, ADDR_SLOPE0 + 8'(s), 16'd0);
+            step();
+            send(OP_WRITE, ADDR_GAIN0, 16'h0703);
+            step();
+            send(OP_WRITE, ADDR_CTRL, 16'h0003);
+            step();
+            send(OP_WRITE, ADDR_CTRL, 16'h000F);
+            step();
+            send(OP_WRITE, ADDR_CTRL, 16'h0003);
+            step();
+            send(4'd4, ADDR_SLOPE0 + 8'(s), 16'd0);
+            step();
+            expect_lock(0, 1'b1);
+            expect_lock(1, 1'b1);
+
+            // SLOPE write clears its own stream only
+            clear_stream(s);
+            expect_lock(s, 1'b0);
+            expect_lock(1 - s, 1'b1);
+            good_windows(s, 1);
+            expect_lock(s, 1'b0);
+            good_windows(s, 1);
+            expect_lock(s, 1'b1);
+
+            // disable, windows ignored, restart
+            send(OP_WRITE, ADDR_CTRL, (s == 0) ? 16'h0002 : 16'h0001);
+            step();
+            expect_lock(s, 1'b0);
+            expect_lock(1 - s, 1'b1);
+            previous = model_loss[s];
+            good_windows(s, 5);
+            land(s, 16'd2000);
+            step();
+            expect_lock(s, 1'b0);
+            loss_count(s, previous);
+            send(OP_WRITE, ADDR_CTRL, 16'h0003);
+            step();
+            good_windows(s, 1);
+            expect_lock(s, 1'b0);
+            good_windows(s, 1);
+            expect_lock(s, 1'b1);
+
+            // SLOPE write at a window above THRESH: the clear wins
+            previous = model_loss[s];
+            send(OP_WRITE, ADDR_SLOPE0 + 8'(s), 16'h1234);
+            land(s, 16'd3000);
+            step();
+            expect_lock(s, 1'b0);
+            loss_count(s, previous);
+            loss_count(s, previous);
+            good_windows(s, 1);
+            expect_lock(s, 1'b0);
+            good_windows(s, 1);
+            expect_lock(s, 1'b1);
+
+            // SLOPE write at a good window: the run starts again
+            send(OP_WRITE, ADDR_SLOPE0 + 8'(s), 16'h0000);
+            land(s, 16'd3);
+            step();
+            expect_lock(s, 1'b0);
+            good_windows(s, 1);
+            expect_lock(s, 1'b0);
+            good_windows(s, 1);
+            expect_lock(s, 1'b1);
+
+            // disable at a window above THRESH, restart at a good window
+            previous = model_loss[s];
+            send(OP_WRITE, ADDR_CTRL, (s == 0) ? 16'h000E : 16'h000D);
+            land(s, -16'sd3000);
+            step();
+            expect_lock(s, 1'b0);
+            expect_lock(1 - s, 1'b1);
+            loss_count(s, previous);
+            loss_count(s, previous);
+            send(OP_WRITE, ADDR_CTRL, 16'h0003);
+            land(s, 16'd1);
+            step();
+            good_windows(s, 1);
+            expect_lock(s, 1'b0);
+            good_windows(s, 1);
+            expect_lock(s, 1'b1);
+
+            // CTRL write leaving EN at 1 at a window above THRESH: the loss counts
+            previous = model_loss[s];
+            send(OP_WRITE, ADDR_CTRL, 16'h0003);
+            land(s, -16'sd3000);
+            step();
+            expect_lock(s, 1'b0);
+            step();
+            loss_count(s, previous + 16'd1);
+        end
+
+        // LOSS clear around the fall of LOCK
+        phase = "LOSS clear timing";
+        configure(4'd1, 12'd64);
+        for (int s = 0; s < 2; s++) begin
+            logic [7:0] address;
+            address = ADDR_LOSS0 + 8'(s);
+
+            repeat (3) begin
+                good_windows(s, 1);
+                land(s, 16'd500);
+                step();
+            end
+            step();
+
+            // at the edge of the fall
+            good_windows(s, 1);
+            send(OP_WRITE, address, 16'hFFFF);
+            expect_answer(OP_WRITE, 16'd0);
+            land(s, 16'd500);
+            step();
+            expect_lock(s, 1'b0);
+            loss_count(s, 16'd0);
+            loss_count(s, 16'd1);
+
+            // at the edge of the count
+            good_windows(s, 1);
+            land(s, 16'd500);
+            step();
+            send(OP_WRITE, address, 16'd0);
+            expect_answer(OP_WRITE, 16'd1);
+            step();
+            loss_count(s, 16'd1);
+            loss_count(s, 16'd1);
+
+            // one edge earlier
+            good_windows(s, 1);
+            send(OP_WRITE, address, 16'h5A5A);
+            expect_answer(OP_WRITE, 16'd0);
+            step();
+            land(s, 16'd500);
+            step();
+            loss_count(s, 16'd0);
+            loss_count(s, 16'd1);
+
+            // read in the cycle of the count returns the value before it
+            good_windows(s, 1);
+            land(s, 16'd500);
+            step();
+            loss_count(s, 16'd1);
+            loss_count(s, 16'd2);
+        end
+
+        // LOSS stops at 0xFFFF, a loss every two cycles on both streams
+        phase = "LOSS saturation";
+        configure(4'd1, 12'd64);
+        send(OP_WRITE, ADDR_LOSS0, 16'd0);
+        step();
+        send(OP_WRITE, ADDR_LOSS1, 16'd0);
+        step();
+        for (int loss = 1; loss <= 65540; loss++) begin
+            land(0, 16'd1);
+            land(1, -16'sd1);
+            send(OP_READ, (loss % 2 == 1) ? ADDR_LOSS0 : ADDR_LOSS1, 16'd0);
+            step();
+            land(0, -16'sd200);
+            land(1, 16'd200);
+            send(OP_READ, (loss % 2 == 1) ? ADDR_LOSS1 : ADDR_LOSS0, 16'd0);
+            step();
+            if (loss == 65534) begin
+                loss_count(0, 16'hFFFD);
+                loss_count(1, 16'hFFFE);
+            end
+        end
+        step();
+        loss_count(0, 16'hFFFF);
+        loss_count(1, 16'hFFFF);
+        step(3);
+        loss_count(0, 16'hFFFF);
+
+        // clear at 0xFFFF, alone and at the edge of a count
+        send(OP_WRITE, ADDR_LOSS1, 16'hFFFF);
+        expect_answer(OP_WRITE, 16'd0);
+        step();
+        loss_count(1, 16'd0);
+        loss_count(1, 16'd0);
+        good_windows(0, 1);
+        land(0, 16'd999);
+        step();
+        send(OP_WRITE, ADDR_LOSS0, 16'd0);
+        expect_answer(OP_WRITE, 16'd1);
+        step();
+        loss_count(0, 16'd1);
+
+        // answers at the four addresses for every operation
+        phase = "answers";
+        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
+            for (int op = 0; op < 16; op++) begin
+                for (int index = 0; index < 4; index++) begin
+                    logic [7:0] address;
+                    logic [15:0] data;
+                    address = (index == 0) ? ADDR_LOCKCFG : (index == 1) ? ADDR_LOCK : (index == 2) ? ADDR_LOSS0 : ADDR_LOSS1;
+                    data = 16'($urandom);
+                    if (address != ADDR_LOCK)
+                        land(int'($urandom_range(1) == 1), 16'($urandom_range(64)));
+                    lock_held = lock;
+                    send(4'(op), address, data);
+                    if (op == 1 && address == ADDR_LOCKCFG)
+                        expect_answer(OP_WRITE, data);
+                    else if (op != 2 && !(op == 1 && address != ADDR_LOCK))
+                        expect_answer(OP_ERROR, 16'd0);
+                    step();
+                    if (address == ADDR_LOCK)
+                        check("LOCK after a command to LOCK", 16'(lock), 16'(lock_held));
+                end
+            end
+        end
+        configure(4'd3, 12'd64);
+
+        // hit only at the four addresses
+        phase = "hit";
+        for (int address = 0; address < 256; address++) begin
+            for (int index = 0; index < 4; index++) begin
+                logic [3:0] op;
+                op = (index == 0) ? OP_READ : (index == 1) ? OP_WRITE : (index == 2) ? 4'd0 : OP_ERROR;
+                send(op, 8'(address), 16'($urandom) | 16'h0003);
+                step();
+            end
+        end
+
+        // random traffic
+        phase = "random";
+        hits_rise = 0;
+        hits_loss = 0;
+        hits_clear_wins = 0;
+        hits_config_at_evaluation = 0;
+        hits_count_zero_locked = 0;
+        hits_clear_at_count = 0;
+        hits_read_at_count = 0;
+        hits_ignored = 0;
+        hits_run_full = 0;
+        settled = 2'b11;
+        send(OP_WRITE, ADDR_CTRL, 16'h0003);
+        step();
+        repeat (RANDOM_CYCLES)
+            random_cycle();
+
+        $display("lock: %0d cycles, %0d LOCK rises, %0d losses, %0d clears at a window above THRESH",
+                 cycle, hits_rise, hits_loss, hits_clear_wins);
+        $display("lock: %0d LOCKCFG writes at a window, %0d COUNT 0 writes while locked, %0d windows ignored, %0d at run count 15",
+                 hits_config_at_evaluation, hits_count_zero_locked, hits_ignored, hits_run_full);
+        $display("lock: %0d LOSS clears and %0d LOSS reads at the edge of a count",
+                 hits_clear_at_count, hits_read_at_count);
+        if (hits_rise < 100 || hits_loss < 100 || hits_clear_wins == 0 || hits_config_at_evaluation == 0 ||
+            hits_count_zero_locked == 0 || hits_clear_at_count == 0 || hits_read_at_count == 0 ||
+            hits_ignored == 0 || hits_run_full == 0)
+            fail("a random case was never reached");
+
+        if (errors != 0) begin
+            foreach (phase_errors[name])
+                $display("UNIT FAIL %0d mismatches in %s", phase_errors[name], name);
+            $fatal(1, "UNIT FAIL tru_lock: %0d mismatches", errors);
+        end
+        $display("UNIT PASS");
+        $finish;
+    end
+
+endmodule
