`timescale 1ns/1ps

// Self-checking top-level testbench of Tringa-TRU, one run for each +test=NAME
module tru_tb;
    import tru_tb_pkg::*;

    localparam int BLOCKS = 160;
    localparam int SAMPLES = 48 * BLOCKS + 16;
    localparam int BEATS = 64 * BLOCKS;
    localparam int EPOCHS = 16;
    localparam int RING = 16;
    localparam int ROTATE_CASES = 10;
    localparam int VECTOR_CASES = 9;
    localparam int LOOP_CASES = 32;
    localparam longint NEVER = 64'sd1 <<< 60;

    localparam int OP_WRITE = 1;
    localparam int OP_READ = 2;
    localparam int OP_ERROR = 15;

    localparam int A_ID = 8'h00;
    localparam int A_CTRL = 8'h01;
    localparam int A_GAIN0 = 8'h02;
    localparam int A_GAIN1 = 8'h03;
    localparam int A_SLOPE0 = 8'h04;
    localparam int A_SLOPE1 = 8'h05;
    localparam int A_INTEG0 = 8'h06;
    localparam int A_INTEG1 = 8'h07;
    localparam int A_ERROR0 = 8'h08;
    localparam int A_ERROR1 = 8'h09;
    localparam int A_MISS0 = 8'h10;
    localparam int A_MISS1 = 8'h11;
    localparam int A_OVERRUN0 = 8'h12;
    localparam int A_OVERRUN1 = 8'h13;
    localparam int A_WIN_OK0 = 8'h14;
    localparam int A_WIN_OK1 = 8'h15;
    localparam int A_WIN_LATE0 = 8'h16;
    localparam int A_WIN_LATE1 = 8'h17;
    localparam int A_WIN_GAP = 8'h18;
    localparam int A_WIN_EARLY = 8'h19;
    localparam int A_PAIRS = 8'h1A;
    localparam int A_WIN_SPOIL0 = 8'h1B;
    localparam int A_WIN_SPOIL1 = 8'h1C;
    localparam int A_LAST_COUNTER = A_WIN_SPOIL1;

    localparam int C_MISS0 = 0;
    localparam int C_MISS1 = 1;
    localparam int C_OVERRUN0 = 2;
    localparam int C_OVERRUN1 = 3;
    localparam int C_WIN_OK0 = 4;
    localparam int C_WIN_OK1 = 5;
    localparam int C_WIN_LATE0 = 6;
    localparam int C_WIN_LATE1 = 7;
    localparam int C_WIN_GAP = 8;
    localparam int C_WIN_EARLY = 9;
    localparam int C_PAIRS = 10;
    localparam int C_WIN_SPOIL0 = 11;
    localparam int C_WIN_SPOIL1 = 12;

    // Ports

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        smp0_valid = 1'b0;
    logic [9:0]  smp0_i = '0;
    logic [9:0]  smp0_q = '0;
    logic        smp1_valid = 1'b0;
    logic [9:0]  smp1_i = '0;
    logic [9:0]  smp1_q = '0;
    wire         spec_valid;
    wire [5:0]   spec_bin;
    wire [2:0]   spec_blk;
    wire [15:0]  spec_s0_i;
    wire [15:0]  spec_s0_q;
    wire [15:0]  spec_s1_i;
    wire [15:0]  spec_s1_q;
    logic        dec_valid = 1'b0;
    logic        dec_first = 1'b0;
    logic [2:0]  dec_blk = '0;
    logic [3:0]  dec_s0_i = '0;
    logic [3:0]  dec_s0_q = '0;
    logic [3:0]  dec_s1_i = '0;
    logic [3:0]  dec_s1_q = '0;
    logic        cfg_valid = 1'b0;
    logic [31:0] cfg_data = '0;
    wire         cfg_ready;
    wire         sts_valid;
    wire [31:0]  sts_data;
    logic        sts_ready = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    wire [7:0]   scan_out;

    tru dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .smp0_valid (smp0_valid),
        .smp0_i     (smp0_i),
        .smp0_q     (smp0_q),
        .smp1_valid (smp1_valid),
        .smp1_i     (smp1_i),
        .smp1_q     (smp1_q),
        .spec_valid (spec_valid),
        .spec_bin   (spec_bin),
        .spec_blk   (spec_blk),
        .spec_s0_i  (spec_s0_i),
        .spec_s0_q  (spec_s0_q),
        .spec_s1_i  (spec_s1_i),
        .spec_s1_q  (spec_s1_q),
        .dec_valid  (dec_valid),
        .dec_first  (dec_first),
        .dec_blk    (dec_blk),
        .dec_s0_i   (dec_s0_i),
        .dec_s0_q   (dec_s0_q),
        .dec_s1_i   (dec_s1_i),
        .dec_s1_q   (dec_s1_q),
        .cfg_valid  (cfg_valid),
        .cfg_data   (cfg_data),
        .cfg_ready  (cfg_ready),
        .sts_valid  (sts_valid),
        .sts_data   (sts_data),
        .sts_ready  (sts_ready),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Clock

    real period_ns = 0.941;
    int  high_ps = 471;
    int  low_ps = 470;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.941;
        high_ps = $rtoi(period_ns * 500.0 + 0.5);
        low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
        /* verilator lint_off ZERODLY */
        forever begin
            #(low_ps * 1ps) clk = 1'b1;
            #(high_ps * 1ps) clk = 1'b0;
        end
        /* verilator lint_on ZERODLY */
    end

    // Case data
    // Loops carry unroll_disable because Verilator otherwise unrolls them around inlined functions,
    // and the C++ of the bench then takes half an hour to compile.

    logic [19:0] smp_mem0 [0:SAMPLES-1];
    logic [19:0] smp_mem1 [0:SAMPLES-1];
    logic [27:0] x_mem0 [0:BEATS-1];
    logic [27:0] x_mem1 [0:BEATS-1];
    logic [7:0]  dec_mem0 [0:BEATS-1];
    logic [7:0]  dec_mem1 [0:BEATS-1];
    logic [21:0] d_mem0 [0:BEATS-1];
    logic [21:0] d_mem1 [0:BEATS-1];
    logic [11:0] quarter_mem [0:256];
    logic [31:0] rotate_mem [0:ROTATE_CASES*129-1];
    logic [31:0] vector_mem [0:VECTOR_CASES*131-1];
    logic [31:0] loop_mem [0:LOOP_CASES*6-1];

    function automatic logic [19:0] case_sample(int s, int n);
        return (s == 0) ? smp_mem0[n] : smp_mem1[n];
    endfunction

    function automatic logic [27:0] case_spectrum(int s, int b, int t);
        return (s == 0) ? x_mem0[64 * b + t] : x_mem1[64 * b + t];
    endfunction

    function automatic logic [7:0] case_decision(int s, int b, int t);
        return (s == 0) ? dec_mem0[64 * b + t] : dec_mem1[64 * b + t];
    endfunction

    function automatic logic [21:0] case_dec_bin(int s, int b, int t);
        return (s == 0) ? d_mem0[64 * b + t] : d_mem1[64 * b + t];
    endfunction

    // A case file that is missing would leave its array at the simulator's start values
    task automatic open_case(string file);
        int fd;
        fd = $fopen(file, "r");
        if (fd == 0) begin
            fail({"case file ", file, " is missing (run tests/gen_cases.py)"});
            $display("BENCH FAIL: no case data");
            $finish;
        end
        $fclose(fd);
    endtask

    task automatic load_cases(string name);
        open_case({"tests/cases/", name, "_s0_smp.hex"});
        open_case({"tests/cases/", name, "_s1_smp.hex"});
        open_case({"tests/cases/", name, "_s0_x.hex"});
        open_case({"tests/cases/", name, "_s1_x.hex"});
        open_case({"tests/cases/", name, "_s0_dec.hex"});
        open_case({"tests/cases/", name, "_s1_dec.hex"});
        open_case({"tests/cases/", name, "_s0_d.hex"});
        open_case({"tests/cases/", name, "_s1_d.hex"});
        open_case("tests/cases/quarter.hex");
        open_case("tests/cases/check_rotate.hex");
        open_case("tests/cases/check_vector.hex");
        open_case("tests/cases/check_loop.hex");
        $readmemh({"tests/cases/", name, "_s0_smp.hex"}, smp_mem0);
        $readmemh({"tests/cases/", name, "_s1_smp.hex"}, smp_mem1);
        $readmemh({"tests/cases/", name, "_s0_x.hex"}, x_mem0);
        $readmemh({"tests/cases/", name, "_s1_x.hex"}, x_mem1);
        $readmemh({"tests/cases/", name, "_s0_dec.hex"}, dec_mem0);
        $readmemh({"tests/cases/", name, "_s1_dec.hex"}, dec_mem1);
        $readmemh({"tests/cases/", name, "_s0_d.hex"}, d_mem0);
        $readmemh({"tests/cases/", name, "_s1_d.hex"}, d_mem1);
        $readmemh("tests/cases/quarter.hex", quarter_mem);
        $readmemh("tests/cases/check_rotate.hex", rotate_mem);
        $readmemh("tests/cases/check_vector.hex", vector_mem);
        $readmemh("tests/cases/check_loop.hex", loop_mem);
        /* verilator unroll_disable */
    endtask

    function automatic void ramp_cos_sin(int k, int slope, output int c, output int s);
        int p;
        int i;
        p = ramp_index(k, slope);
        i = p % 256;
        case (p >> 8)
            0: begin c = int'(quarter_mem[256 - i]); s = int'(quarter_mem[i]); end
            1: begin c = -int'(quarter_mem[i]); s = int'(quarter_mem[256 - i]); end
            2: begin c = -int'(quarter_mem[256 - i]); s = -int'(quarter_mem[i]); end
            default: begin c = int'(quarter_mem[i]); s = -int'(quarter_mem[256 - i]); end
        endcase
    endfunction

    // Beat t of a block, rotated with one slope
    function automatic logic [31:0] rotate_beat(logic [27:0] x, int t, int slope);
        int c;
        int s;
        ramp_cos_sin(bitrev6(t), slope, c, s);
        return rotate_bin(x, c, s);
    endfunction

    // Run state

    string   test_name = "workload";
    int      seed = 1;
    int      errors = 0;
    longint  cyc = 0;
    longint  live = 0;
    int      edges_low = 0;
    bit      first_reset_done = 1'b0;
    bit      reset_seen = 1'b0;
    longint  watchdog_cycles = 200000;
    bit      finished = 1'b0;
    int      accept_live = -1;

    function automatic void fail(string msg);
        errors++;
        $display("BENCH FAIL cycle %0d: %s", cyc, msg);
        if (errors >= 25) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endfunction

    function automatic void note(string msg);
        $display("[%0d] %s", cyc, msg);
    endfunction

    bit trace = 1'b0;

    function automatic void trace_note(string msg);
        if (trace)
            note(msg);
    endfunction

    // Register model: CTRL and GAIN history

    // Arrays of queues are avoided throughout: a push through a function argument index
    // loses the earlier entries in the simulator.
    typedef struct {
        int     index;
        longint at;
        int     value;
    } rw_t;

    rw_t rw_hist [$];

    function automatic int rw_index(int addr);
        return addr - A_CTRL;
    endfunction

    function automatic int rw_reset_value(int index);
        return (index == 0) ? 16'h0003 : 16'h0703;
    endfunction

    // Value held in cycle t
    function automatic int rw_value(int addr, longint t);
        int index;
        int value;
        index = rw_index(addr);
        value = rw_reset_value(index);
        /* verilator unroll_disable */
        for (int i = 0; i < rw_hist.size(); i++)
            if (rw_hist[i].index == index && rw_hist[i].at <= t - 1)
                value = rw_hist[i].value;
        return value;
    endfunction

    function automatic bit stream_enabled(int s, longint t);
        return ((rw_value(A_CTRL, t) >> s) & 1) == 1;
    endfunction

    // Edges at which a stream's enable changed
    typedef struct {
        int     s;
        longint at;
    } en_t;

    en_t en_hist [$];

    function automatic bit enable_steady(int s, longint from, longint upto);
        /* verilator unroll_disable */
        for (int i = 0; i < en_hist.size(); i++)
            if (en_hist[i].s == s && en_hist[i].at >= from && en_hist[i].at <= upto)
                return 1'b0;
        return 1'b1;
    endfunction

    // Loop model

    longint acc [2];
    longint integ [2];
    int     error_reg [2];
    bit     lat_known = 1'b0;
    int     lat = 0;

    // History of SLOPE, INTEG and ERROR, with the edge range of each change. The same
    // entries are the slope candidates of the spectra check.
    typedef struct {
        int     s;
        longint lo;
        longint hi;
        int     slope;
        int     integ;
        int     error;
        int     id;
    } loop_t;

    loop_t  hist [$];
    int     cand_pos [2];

    typedef struct {
        int     lane;
        longint lo;
        longint hi;
        longint last;
        int     e;
        int     id;
    } update_t;

    update_t pending [$];
    update_t applied [$];
    int      update_count = 0;

    function automatic int slope_of(int s);
        return int'(wrap(acc[s] >>> 8, 16));
    endfunction

    function automatic int integ_of(int s);
        return int'((integ[s] >>> 8) & 16'hffff);
    endfunction

    function automatic void push_loop_history(int s, longint lo, longint hi, int id);
        loop_t h;
        h.s = s;
        h.lo = lo;
        h.hi = hi;
        h.slope = slope_of(s);
        h.integ = integ_of(s);
        h.error = error_reg[s] & 16'hffff;
        h.id = id;
        hist.push_back(h);
    endfunction

    // Next entry of stream s after index i, or the size of the history
    function automatic int next_entry(int s, int i);
        int j;
        j = i + 1;
        while (j < hist.size() && hist[j].s != s)
            j++;
        return j;
    endfunction

    // Counter model: events with the edge range in which each one counts, and clears
    typedef struct {
        int     index;
        longint lo;
        longint hi;
        bit     maybe;
    } event_t;

    event_t events [$];
    rw_t    clears [$];
    longint early_delta = -1;

    function automatic void count_event(int index, longint lo, longint hi, bit maybe);
        event_t e;
        e.index = index;
        e.lo = lo;
        e.hi = hi;
        e.maybe = maybe;
        events.push_back(e);
    endfunction

    function automatic int total_events(int index);
        int n;
        n = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < events.size(); i++)
            if (events[i].index == index)
                n++;
        return n;
    endfunction

    // Range of a counter's value in cycle t
    function automatic void counter_range(int index, longint t, output int low, output int high);
        longint w;
        w = -NEVER;
        /* verilator unroll_disable */
        for (int i = 0; i < clears.size(); i++)
            if (clears[i].index == index && clears[i].at <= t - 1 && clears[i].at > w)
                w = clears[i].at;
        low = 0;
        high = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < events.size(); i++) begin
            if (events[i].index != index)
                continue;
            if (events[i].lo >= w && events[i].hi <= t - 1 && !events[i].maybe)
                low++;
            if (events[i].hi >= w && events[i].lo <= t - 1)
                high++;
        end
        if (low > 65535)
            low = 65535;
        if (high > 65535)
            high = 65535;
    endfunction

    // Samples and blocks

    bit     smp_on [2];
    int     smp_idx [2];
    int     smp_stop [2];
    longint smp_resume [2];
    int     smp_phase [2];
    bit     smp_every_cycle [2];
    bit     smp_junk = 1'b0;
    bit     quiet [2];

    int     ep_cur [2];
    int     ep_old [2];
    int     ep_next [2][EPOCHS];
    longint done_at [2][EPOCHS][BLOCKS];
    int     delivered [2];
    int     block0_slope [2];
    longint disable_edge [2];

    function automatic bit pattern_hit(int s, longint t);
        int slot;
        slot = int'((t + smp_phase[s]) % 8);
        return slot == 0 || slot == 3 || slot == 5;
    endfunction

    function automatic void new_epoch(int s);
        ep_cur[s] = (ep_cur[s] + 1) % EPOCHS;
        ep_next[s][ep_cur[s]] = 0;
        /* verilator unroll_disable */
        for (int b = 0; b < BLOCKS; b++)
            done_at[s][ep_cur[s]][b] = NEVER;
        smp_idx[s] = 0;
    endfunction

    function automatic int blocks_done(int s);
        return smp_idx[s] / 48;
    endfunction

    // Pairs

    longint pr_first [RING];
    longint pr_last [RING];
    int     pr_num [RING];
    bit     pr_carried [RING][2];
    int     pr_block [RING][2];
    bit     pr_used [RING][2];
    logic [31:0] pr_held [RING][2][64];
    int     pairs_seen = 0;
    int     zero_lanes [2];
    bit     forbid_zero [2];
    longint beat_first [$];

    bit     in_pair = 1'b0;
    int     beat = 0;
    longint cur_first = 0;
    longint prev_first = -NEVER;
    logic [31:0] cur_lane [2][64];

    // Decision windows

    typedef struct {
        longint start;
        int     blk;
        int     pair;
        int     lane_block [2];
        int     gap_at;
        int     beats;
        bit     first_only;
        bit     spaced;
    } window_t;

    window_t win_q [$];
    window_t dw;
    window_t dw_first;
    longint dw_first_cycle = -1;
    bit     dw_active = 1'b0;
    int     dw_beat = 0;
    bit     dw_gap_done = 1'b0;

    bit     auto_on = 1'b0;
    int     auto_k = 40;
    int     auto_step = 0;
    int     auto_skip = 0;
    int     auto_limit = 96;
    bit     taken_any = 1'b0;
    longint last_taken = -NEVER;
    int     win_lane_used [2];

    // Windows in flight in the bench model, waiting for their last beat
    typedef struct {
        longint start;
        longint last;
        int     slot;
        bit     ok [2];
        int     lane_block [2];
        int     id [2];
        int     e [2];
        bit     gapped;
    } flight_t;

    flight_t flights [$];

    // Commands and status

    typedef struct {
        logic [31:0] word;
        longint      at;
        bit          exact;
        int          probe;
    } command_t;

    typedef struct {
        logic [31:0] word;
        longint      taken;
        int          probe;
    } accepted_t;

    typedef struct {
        int     addr;
        longint t;
        int     value;
        longint check_at;
        bit     is_write;
        int     probe;
    } deferred_t;

    command_t  cmd_q [$];
    accepted_t outstanding [$];
    accepted_t landing [$];
    deferred_t deferred [$];
    int        sts_mode = 0;
    int        sts_percent = 50;
    longint    last_take = -NEVER;
    bit        prev_sts_valid = 1'b0;
    bit        prev_sts_ready = 1'b0;
    logic [31:0] prev_sts_data = '0;
    int        commands_done = 0;
    int        tag_counter = 0;

    // Latency probes
    int     probe_lane = -1;
    int     probe_id = -1;
    longint probe_last = 0;
    int     probe_old = 0;
    bit     probe_found = 1'b0;
    int     probe_pending = 0;
    bit     probe_always = 1'b0;
    int     probe_last_lane = -1;
    int     probe_results [$];

    // Read results of one register, for runs that measure timing
    int     capture_addr = -1;
    longint capture_cycle [$];
    int     capture_value [$];

    // Counter answers taken as they come, while the counter model is not judged
    typedef struct {
        int addr;
        int value;
    } raw_t;

    bit   counters_judged = 1'b1;
    bit   spectra_judged = 1'b1;
    raw_t raw_answers [$];

    // Reset of the bench models, at the fall of rst_n

    function automatic void reset_models();
        hist.delete();
        en_hist.delete();
        rw_hist.delete();
        events.delete();
        clears.delete();
        /* verilator unroll_disable */
        for (int s = 0; s < 2; s++) begin
            acc[s] = 0;
            integ[s] = 0;
            error_reg[s] = 0;
            push_loop_history(s, cyc, cyc, -1);
            cand_pos[s] = hist.size() - 1;
            new_epoch(s);
            ep_old[s] = ep_cur[s];
            delivered[s] = 0;
            disable_edge[s] = NEVER;
        end
        pending.delete();
        applied.delete();
        in_pair = 1'b0;
        beat = 0;
        prev_first = -NEVER;
        pairs_seen = 0;
        beat_first.delete();
        /* verilator unroll_disable */
        for (int i = 0; i < RING; i++) begin
            pr_num[i] = -1;
            pr_last[i] = -NEVER;
        end
        taken_any = 1'b0;
        last_taken = -NEVER;
        flights.delete();
        win_q.delete();
        dw_active = 1'b0;
        outstanding.delete();
        landing.delete();
        begin
            command_t keep [$];
            /* verilator unroll_disable */
            for (int i = 0; i < cmd_q.size(); i++)
                if (!cmd_q[i].exact)
                    keep.push_back(cmd_q[i]);
            cmd_q = keep;
        end
        last_take = -NEVER;
        probe_lane = -1;
        probe_pending = 0;
    endfunction

    // Deferred checks that the reset cuts short are dropped, the rest are done now
    function automatic void settle_before_reset();
        /* verilator unroll_disable */
        for (int i = 0; i < deferred.size(); i++)
            if (deferred[i].t < cyc - 200)
                check_deferred(deferred[i]);
        deferred.delete();
    endfunction

    // Arithmetic cross-checks against the model

    int arithmetic_mismatches = 0;

    function automatic void mismatch(string what);
        if (arithmetic_mismatches < 4)
            note({"bench arithmetic differs from the model: ", what});
        arithmetic_mismatches++;
    endfunction

    task automatic check_arithmetic();
        int base;
        int slope;
        logic [31:0] got;
        logic [31:0] held [64];
        logic [21:0] dec [64];
        longint cr;
        longint ci;
        int e;
        longint a;
        longint g;

        /* verilator unroll_disable */
        for (int c = 0; c < ROTATE_CASES; c++) begin
            base = 129 * c;
            slope = int'(wrap(longint'(rotate_mem[base]), 32));
            /* verilator unroll_disable */
            for (int t = 0; t < 64; t++) begin
                got = rotate_beat(rotate_mem[base + 1 + t][27:0], t, slope);
                if (got != rotate_mem[base + 65 + t])
                    mismatch($sformatf("rotation case %0d beat %0d", c, t));
            end
        end

        /* verilator unroll_disable */
        for (int c = 0; c < VECTOR_CASES; c++) begin
            base = 131 * c;
            /* verilator unroll_disable */
            for (int t = 0; t < 64; t++) begin
                held[bitrev6(t)] = vector_mem[base + t];
                dec[bitrev6(t)] = vector_mem[base + 64 + t][21:0];
            end
            xspec_c(held, dec, cr, ci);
            e = vector_angle(cr, ci);
            if (cr != wrap(longint'(vector_mem[base + 128]), 32) || ci != wrap(longint'(vector_mem[base + 129]), 32))
                mismatch($sformatf("cross-spectrum case %0d: %0d %0d", c, cr, ci));
            if (e != int'(wrap(longint'(vector_mem[base + 130]), 32)))
                mismatch($sformatf("angle case %0d: %0d", c, e));
        end

        /* verilator unroll_disable */
        for (int c = 0; c < LOOP_CASES; c++) begin
            base = 6 * c;
            a = wrap(longint'(loop_mem[base]), 32);
            g = wrap(longint'(loop_mem[base + 1]), 32);
            loop_step(a, g, int'(wrap(longint'(loop_mem[base + 2]), 32)), int'(loop_mem[base + 3][7:0]),
                      int'(loop_mem[base + 3][15:8]), loop_mem[base + 3][16]);
            if (a != wrap(longint'(loop_mem[base + 4]), 32) || g != wrap(longint'(loop_mem[base + 5]), 32))
                mismatch($sformatf("loop case %0d: %0d %0d", c, a, g));
        end

        if (arithmetic_mismatches != 0)
            fail($sformatf("bench arithmetic differs from the model in %0d cases", arithmetic_mismatches));
    endtask

    // Read checks

    function automatic bit loop_register(int addr);
        return addr >= A_SLOPE0 && addr <= A_ERROR1;
    endfunction

    function automatic int loop_field(int addr, int i);
        if (addr == A_SLOPE0 || addr == A_SLOPE1)
            return hist[i].slope & 16'hffff;
        if (addr == A_INTEG0 || addr == A_INTEG1)
            return hist[i].integ;
        return hist[i].error;
    endfunction

    function automatic void check_deferred(deferred_t d);
        int s;
        int first;
        int low;
        int high;
        bit ok;
        string allowed;
        if (loop_register(d.addr)) begin
            s = (d.addr - A_SLOPE0) % 2;
            first = -1;
            /* verilator unroll_disable */
            for (int i = 0; i < hist.size(); i++)
                if (hist[i].s == s && (first < 0 || hist[i].hi <= d.t - 1))
                    first = i;
            ok = 1'b0;
            allowed = "";
            /* verilator unroll_disable */
            for (int i = first; i >= 0 && i < hist.size(); i++) begin
                if (hist[i].s == s && (i == first || hist[i].lo <= d.t - 1)) begin
                    allowed = {allowed, $sformatf(" %04h", loop_field(d.addr, i))};
                    if (loop_field(d.addr, i) == d.value)
                        ok = 1'b1;
                end
            end
            if (!ok)
                fail($sformatf("%s of register %02h in cycle %0d gave %04h, expected%s",
                               d.is_write ? "write" : "read", d.addr, d.t, d.value, allowed));
        end else if (d.addr >= A_MISS0 && d.addr <= A_LAST_COUNTER) begin
            counter_range(d.addr - A_MISS0, d.t, low, high);
            if (d.value < low || d.value > high)
                fail($sformatf("%s of counter %02h in cycle %0d gave %0d, expected %0d to %0d",
                               d.is_write ? "write" : "read", d.addr, d.t, d.value, low, high));
        end
    endfunction

    function automatic bit known_address(int addr);
        return (addr <= A_ERROR1) || (addr >= A_MISS0 && addr <= A_LAST_COUNTER);
    endfunction

    function automatic bit writable(int addr);
        return (addr >= A_CTRL && addr <= A_SLOPE1) || (addr >= A_MISS0 && addr <= A_LAST_COUNTER);
    endfunction

    function automatic int write_mask(int addr);
        if (addr == A_CTRL)
            return 16'h000f;
        if (addr == A_GAIN0 || addr == A_GAIN1)
            return 16'h1f1f;
        return 16'hffff;
    endfunction

    // A status word taken at this edge
    function automatic void check_status(accepted_t a, logic [31:0] word);
        int op;
        int tag;
        int addr;
        int data;
        bit err;
        int expect_op;
        int value;
        deferred_t d;
        op = int'(a.word[31:28]);
        tag = int'(a.word[27:24]);
        addr = int'(a.word[23:16]);
        data = int'(a.word[15:0]);
        err = !(op == OP_WRITE || op == OP_READ) || !known_address(addr) || (op == OP_WRITE && !writable(addr));
        expect_op = err ? OP_ERROR : op;
        value = int'(word[15:0]);
        trace_note($sformatf("status %08h for command %08h taken in cycle %0d", word, a.word, a.taken));
        if (int'(word[31:28]) != expect_op || int'(word[27:24]) != tag || int'(word[23:16]) != addr)
            fail($sformatf("status %08h for command %08h: expected operation %0d, tag %0d, address %02h",
                           word, a.word, expect_op, tag, addr));
        if (err) begin
            if (value != 0)
                fail($sformatf("error status %08h carries a value", word));
            return;
        end
        if (a.probe >= 0 && a.probe == probe_id)
            probe_result(a, value);
        if (op == OP_READ && addr == capture_addr) begin
            capture_cycle.push_back(a.taken);
            capture_value.push_back(value);
        end
        if (!counters_judged && addr >= A_MISS0 && addr <= A_LAST_COUNTER) begin
            raw_t r;
            r.addr = addr;
            r.value = value;
            raw_answers.push_back(r);
            return;
        end
        if (addr == A_ID) begin
            if (value != 16'h5452)
                fail($sformatf("ID read %04h", value));
        end else if (addr >= A_CTRL && addr <= A_GAIN1) begin
            if (value != rw_value(addr, (op == OP_WRITE) ? a.taken + 2 : a.taken + 1))
                fail($sformatf("%s of register %02h gave %04h, expected %04h", (op == OP_WRITE) ? "write" : "read",
                               addr, value, rw_value(addr, (op == OP_WRITE) ? a.taken + 2 : a.taken + 1)));
        end else begin
            d.addr = addr;
            d.t = (op == OP_WRITE) ? a.taken + 2 : a.taken + 1;
            d.value = value;
            d.check_at = cyc + 300;
            d.is_write = (op == OP_WRITE);
            d.probe = a.probe;
            deferred.push_back(d);
        end
    endfunction

    function automatic void probe_result(accepted_t a, int value);
        int n;
        probe_pending--;
        if (probe_pending == 116)
            probe_old = value;
        if (!probe_found && value != probe_old) begin
            probe_found = 1'b1;
            n = int'(a.taken + 1 - probe_last);
            probe_results.push_back(n);
            note($sformatf("loop update of lane %0d visible %0d cycles after the last decision", probe_lane, n));
            if (!lat_known) begin
                lat_known = 1'b1;
                lat = n;
                fix_latency(probe_id, probe_last + n - 1);
            end else if (n != lat) begin
                fail($sformatf("loop latency %0d differs from the earlier %0d", n, lat));
            end
        end
        if (probe_pending == 0) begin
            if (!probe_found)
                fail($sformatf("no loop update of lane %0d seen within %0d cycles", probe_lane, 116));
            probe_lane = -1;
        end
    endfunction

    function automatic void fix_edge(int id, longint at_edge);
        /* verilator unroll_disable */
        for (int i = 0; i < hist.size(); i++) begin
            if (hist[i].id == id) begin
                hist[i].lo = at_edge;
                hist[i].hi = at_edge;
            end
        end
    endfunction

    // Once the latency is known, every update so far moves to its exact edge
    function automatic void fix_latency(int id, longint at_edge);
        fix_edge(id, at_edge);
        /* verilator unroll_disable */
        for (int i = 0; i < applied.size(); i++) begin
            if (applied[i].lo != applied[i].hi) begin
                applied[i].lo = applied[i].last + lat - 1;
                applied[i].hi = applied[i].lo;
                fix_edge(applied[i].id, applied[i].lo);
            end
        end
        /* verilator unroll_disable */
        for (int i = 0; i < pending.size(); i++) begin
            pending[i].lo = pending[i].last + lat - 1;
            pending[i].hi = pending[i].lo;
        end
    endfunction

    // Command helpers

    function automatic logic [31:0] command_word(int op, int addr, int data);
        tag_counter = (tag_counter + 1) % 16;
        return {op[3:0], tag_counter[3:0], addr[7:0], data[15:0]};
    endfunction

    function automatic void push_command(logic [31:0] word, longint at, bit exact, int probe);
        command_t c;
        c.word = word;
        c.at = at;
        c.exact = exact;
        c.probe = probe;
        cmd_q.push_back(c);
    endfunction

    task automatic write_reg(int addr, int data);
        push_command(command_word(OP_WRITE, addr, data), 0, 1'b0, -1);
    endtask

    task automatic read_reg(int addr);
        push_command(command_word(OP_READ, addr, 0), 0, 1'b0, -1);
    endtask

    task automatic write_at(int addr, int data, longint at);
        push_command(command_word(OP_WRITE, addr, data), at, 1'b1, -1);
    endtask

    task automatic read_at(int addr, longint at);
        push_command(command_word(OP_READ, addr, 0), at, 1'b1, -1);
    endtask

    task automatic read_all();
        /* verilator unroll_disable */
        for (int addr = A_ID; addr <= A_ERROR1; addr++)
            read_reg(addr);
        /* verilator unroll_disable */
        for (int addr = A_MISS0; addr <= A_LAST_COUNTER; addr++)
            read_reg(addr);
    endtask

    // Loop updates

    function automatic void start_probe(int s, longint last, int id);
        if (probe_lane >= 0 || cmd_q.size() != 0 || (lat_known && !probe_always))
            return;
        if (probe_always && s == probe_last_lane)
            return;
        probe_last_lane = s;
        probe_lane = s;
        probe_id = id;
        probe_last = last;
        probe_found = 1'b0;
        probe_pending = 117;
        /* verilator unroll_disable */
        for (int i = 0; i < 117; i++)
            push_command(command_word(OP_READ, A_SLOPE0 + s, 0), last - 1 + i, 1'b1, id);
    endfunction

    function automatic bit would_change(int s, int e);
        longint a;
        longint g;
        int gain;
        a = acc[s];
        g = integ[s];
        gain = rw_value(A_GAIN0 + s, cyc);
        loop_step(a, g, e, gain & 31, (gain >> 8) & 31, ((rw_value(A_CTRL, cyc) >> (2 + s)) & 1) == 1);
        return wrap(a >>> 8, 16) != wrap(acc[s] >>> 8, 16);
    endfunction

    function automatic int window_error(int slot, int s, int b);
        logic [31:0] held [64];
        logic [21:0] dec [64];
        longint cr;
        longint ci;
        /* verilator unroll_disable */
        for (int t = 0; t < 64; t++) begin
            held[bitrev6(t)] = pr_held[slot][s][t];
            dec[bitrev6(t)] = case_dec_bin(s, b, t);
        end
        xspec_c(held, dec, cr, ci);
        return vector_angle(cr, ci);
    endfunction

    function automatic void schedule_update(int s, longint last, int e, int id);
        update_t u;
        u.lane = s;
        u.last = last;
        u.e = e;
        u.id = id;
        if (lat_known) begin
            u.lo = last + lat - 1;
            u.hi = u.lo;
        end else begin
            u.lo = last;
            u.hi = last + 109;
        end
        pending.push_back(u);
    endfunction

    function automatic void apply_update(update_t u);
        int gain;
        int s;
        s = u.lane;
        gain = rw_value(A_GAIN0 + s, u.lo);
        error_reg[s] = u.e;
        trace_note($sformatf("lane %0d update at edge %0d to %0d: e %0d", s, u.lo, u.hi, u.e));
        loop_step(acc[s], integ[s], u.e, gain & 31, (gain >> 8) & 31, ((rw_value(A_CTRL, u.lo) >> (2 + s)) & 1) == 1);
        push_loop_history(s, u.lo, u.hi, u.id);
        trace_note($sformatf("lane %0d slope %0d integ %0d", s, slope_of(s), integ[s]));
        applied.push_back(u);
    endfunction

    function automatic void check_ambiguous(int addr, longint at_edge);
        int s;
        /* verilator unroll_disable */
        for (int i = 0; i < applied.size(); i++) begin
            s = applied[i].lane;
            if (applied[i].lo != applied[i].hi && at_edge >= applied[i].lo && at_edge <= applied[i].hi &&
                (addr == A_CTRL || addr == A_GAIN0 + s || addr == A_SLOPE0 + s))
                fail($sformatf("bench: write of %02h at edge %0d meets a loop update of unknown latency", addr, at_edge));
        end
    endfunction

    // A slope write or gain change in the first cycle of an update makes it land one edge later
    function automatic void restart_update(int s);
        /* verilator unroll_disable */
        for (int i = 0; i < pending.size(); i++) begin
            if (pending[i].lane == s && pending[i].lo == pending[i].hi && pending[i].lo == cyc + 1) begin
                pending[i].lo = cyc + 2;
                pending[i].hi = cyc + 2;
                trace_note($sformatf("lane %0d update moves to edge %0d", s, cyc + 2));
            end
        end
    endfunction

    // Commands that land at this edge

    function automatic void land(accepted_t a);
        int op;
        int addr;
        int data;
        int index;
        int old;
        int value;
        op = int'(a.word[31:28]);
        addr = int'(a.word[23:16]);
        data = int'(a.word[15:0]);
        if (op != OP_WRITE || !known_address(addr) || !writable(addr))
            return;
        check_ambiguous(addr, cyc);
        if (addr == A_SLOPE0 || addr == A_SLOPE1 ||
            ((addr == A_GAIN0 || addr == A_GAIN1) && (data & write_mask(addr)) != rw_value(addr, cyc)))
            restart_update(addr - ((addr >= A_SLOPE0) ? A_SLOPE0 : A_GAIN0));
        if (addr >= A_CTRL && addr <= A_GAIN1) begin
            index = rw_index(addr);
            old = rw_value(addr, cyc);
            value = data & write_mask(addr);
            begin
                rw_t r;
                r.index = index;
                r.at = cyc;
                r.value = value;
                rw_hist.push_back(r);
            end
            if (addr == A_CTRL) begin
                /* verilator unroll_disable */
                for (int s = 0; s < 2; s++) begin
                    if (((old >> s) & 1) != ((value >> s) & 1))
                    begin
                        en_t c;
                        c.s = s;
                        c.at = cyc;
                        en_hist.push_back(c);
                    end
                    if (((old >> s) & 1) == 0 && ((value >> s) & 1) == 1) begin
                        note($sformatf("stream %0d restarts", s));
                        new_epoch(s);
                        disable_edge[s] = NEVER;
                    end
                    if (((old >> s) & 1) == 1 && ((value >> s) & 1) == 0) begin
                        note($sformatf("stream %0d disabled", s));
                        disable_edge[s] = cyc;
                    end
                end
            end
        end else if (addr == A_SLOPE0 || addr == A_SLOPE1) begin
            index = addr - A_SLOPE0;
            acc[index] = wrap(longint'(data), 16) * 256;
            integ[index] = 0;
            push_loop_history(index, cyc, cyc, -2);
        end else begin
            begin
                rw_t r;
                r.index = addr - A_MISS0;
                r.at = cyc;
                r.value = 0;
                clears.push_back(r);
            end
        end
    endfunction

    // Spectra

    function automatic bit lane_matches(int s, int b, int slope);
        /* verilator unroll_disable */
        for (int t = 0; t < 64; t++)
            if (rotate_beat(case_spectrum(s, b, t), t, slope) != cur_lane[s][t])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int lane_distance(int s, int b, int slope);
        int n;
        n = 0;
        /* verilator unroll_disable */
        for (int t = 0; t < 64; t++)
            if (rotate_beat(case_spectrum(s, b, t), t, slope) != cur_lane[s][t])
                n++;
        return n;
    endfunction

    // Finds the candidate slope that block b of stream s was rotated with
    function automatic int match_slope(int s, int b, longint complete, longint first);
        /* verilator unroll_disable */
        for (int i = cand_pos[s]; i < hist.size(); i = next_entry(s, i)) begin
            if (hist[i].lo >= first)
                break;
            if (next_entry(s, i) < hist.size() && hist[next_entry(s, i)].hi + 1 <= complete)
                continue;
            if (lane_matches(s, b, hist[i].slope))
                return i;
        end
        return -1;
    endfunction

    function automatic void diagnose_lane(int s, int b, int n);
        int best;
        int best_slope;
        int best_block;
        int d;
        int first_bad;
        best = 65;
        best_slope = 0;
        best_block = b;
        /* verilator unroll_disable */
        for (int bb = b - 2; bb <= b + 2; bb++) begin
            if (bb < 0 || bb >= BLOCKS)
                continue;
            /* verilator unroll_disable */
            for (int i = 0; i < hist.size(); i++) begin
                if (hist[i].s != s)
                    continue;
                d = lane_distance(s, bb, hist[i].slope);
                if (d < best) begin
                    best = d;
                    best_slope = hist[i].slope;
                    best_block = bb;
                end
            end
        end
        first_bad = -1;
        /* verilator unroll_disable */
        for (int t = 0; t < 64 && first_bad < 0; t++)
            if (rotate_beat(case_spectrum(s, best_block, t), t, best_slope) != cur_lane[s][t])
                first_bad = t;
        if (best == 0 && best_block == b) begin
            fail($sformatf("pair %0d stream %0d: block %0d was rotated with slope %0d, which is not the slope in force for it in the loop model",
                           n, s, b, best_slope));
            return;
        end
        fail($sformatf("pair %0d stream %0d: lane is not block %0d at any allowed slope (nearest: block %0d slope %0d, %0d bins differ%s)",
                       n, s, b, best_block, best_slope, best,
                       (first_bad < 0) ? "" : $sformatf(", bin %0d is %08h, expected %08h", bitrev6(first_bad),
                                                       cur_lane[s][first_bad],
                                                       rotate_beat(case_spectrum(s, best_block, first_bad), first_bad, best_slope))));
    endfunction

    function automatic void pair_done(longint last);
        int slot;
        bit zero;
        int ep;
        int b;
        int i;
        bit matched;
        bit steady;
        slot = pairs_seen % RING;
        if (!spectra_judged) begin
            raw_pair();
            return;
        end
        pr_num[slot] = pairs_seen;
        pr_first[slot] = cur_first;
        pr_last[slot] = last;
        count_event(C_PAIRS, cur_first - 16, last + 16, 1'b0);
        beat_first.push_back(cur_first);

        /* verilator unroll_disable */
        for (int s = 0; s < 2; s++) begin
            pr_used[slot][s] = 1'b0;
            pr_carried[slot][s] = 1'b0;
            pr_block[slot][s] = -1;
            /* verilator unroll_disable */
            for (int t = 0; t < 64; t++)
                pr_held[slot][s][t] = cur_lane[s][t];
            zero = 1'b1;
            /* verilator unroll_disable */
            for (int t = 0; t < 64; t++)
                if (cur_lane[s][t] != 0)
                    zero = 1'b0;

            if (zero) begin
                zero_lanes[s]++;
                steady = enable_steady(s, cur_first - 400, last + 8);
                if (stream_enabled(s, cur_first) || !steady)
                    count_event(C_MISS0 + s, cur_first - 16, last + 16, !steady);
                if (forbid_zero[s])
                    fail($sformatf("pair %0d: stream %0d lane is empty", pairs_seen, s));
                continue;
            end

            if (!stream_enabled(s, cur_first) && disable_edge[s] != NEVER && cur_first > disable_edge[s] + 400)
                fail($sformatf("pair %0d: disabled stream %0d carries a block", pairs_seen, s));

            matched = 1'b0;
            ep = ep_old[s];
            while (!matched) begin
                b = ep_next[s][ep];
                if (b < BLOCKS && done_at[s][ep][b] < cur_first) begin
                    i = match_slope(s, b, done_at[s][ep][b], cur_first);
                    if (i >= 0) begin
                        matched = 1'b1;
                        cand_pos[s] = i;
                        if (b == 0)
                            block0_slope[s] = hist[i].slope;
                        ep_next[s][ep] = b + 1;
                        ep_old[s] = ep;
                        delivered[s]++;
                        pr_carried[slot][s] = 1'b1;
                        pr_block[slot][s] = b;
                    end
                end
                if (ep == ep_cur[s])
                    break;
                if (!matched)
                    ep = (ep + 1) % EPOCHS;
            end
            if (!matched) begin
                b = ep_next[s][ep_cur[s]];
                diagnose_lane(s, b, pairs_seen);
                // Take the lane as block b anyway, so that one fault is reported once
                ep_next[s][ep_cur[s]] = b + 1;
                ep_old[s] = ep_cur[s];
                pr_carried[slot][s] = 1'b1;
                pr_block[slot][s] = b;
            end
        end

        pairs_seen++;
        if (auto_on)
            answer_pair(slot);
    endfunction

    // Only the framing and the lanes of disabled streams are known
    function automatic void raw_pair();
        /* verilator unroll_disable */
        for (int s = 0; s < 2; s++) begin
            if (stream_enabled(s, cur_first) || disable_edge[s] == NEVER || cur_first <= disable_edge[s] + 400)
                continue;
            /* verilator unroll_disable */
            for (int t = 0; t < 64; t++) begin
                if (cur_lane[s][t] != 0) begin
                    fail($sformatf("pair %0d: lane of disabled stream %0d is not zero", pairs_seen, s));
                    break;
                end
            end
        end
        pairs_seen++;
    endfunction

    function automatic void spectra_monitor();
        bit quiet;
        if (!spec_valid) begin
            quiet = (spec_bin == 0) && (spec_blk == 0) && (spec_s0_i == 0) && (spec_s0_q == 0) &&
                    (spec_s1_i == 0) && (spec_s1_q == 0);
            if (!quiet)
                fail("spectra outputs are not zero while spec_valid is low");
            if (in_pair && cyc > cur_first + 2 * beat)
                fail($sformatf("pair %0d: beat %0d missing", pairs_seen, beat));
            return;
        end
        if (!in_pair) begin
            if (cyc < prev_first + 128)
                fail($sformatf("pair %0d starts %0d cycles after the previous one", pairs_seen, cyc - prev_first));
            in_pair = 1'b1;
            beat = 0;
            cur_first = cyc;
            prev_first = cyc;
        end else if (cyc != cur_first + 2 * beat) begin
            fail($sformatf("pair %0d: beat %0d in cycle %0d, expected %0d", pairs_seen, beat, cyc, cur_first + 2 * beat));
        end
        if (int'(spec_bin) != bitrev6(beat))
            fail($sformatf("pair %0d beat %0d: bin %0d, expected %0d", pairs_seen, beat, spec_bin, bitrev6(beat)));
        if (int'(spec_blk) != pairs_seen % 8)
            fail($sformatf("pair %0d: spec_blk %0d", pairs_seen, spec_blk));
        cur_lane[0][beat] = {spec_s0_i, spec_s0_q};
        cur_lane[1][beat] = {spec_s1_i, spec_s1_q};
        beat++;
        if (beat == 64) begin
            in_pair = 1'b0;
            pair_done(cyc);
        end
    endfunction

    function automatic void push_window(window_t w);
        int i;
        i = 0;
        while (i < win_q.size() && win_q[i].start <= w.start)
            i++;
        win_q.insert(i, w);
    endfunction

    function automatic window_t plain_window(longint start, int slot);
        window_t w;
        w.start = start;
        w.blk = pr_num[slot] % 8;
        w.pair = pr_num[slot];
        w.lane_block[0] = pr_block[slot][0];
        w.lane_block[1] = pr_block[slot][1];
        w.gap_at = -1;
        w.beats = 64;
        w.first_only = 1'b0;
        w.spaced = 1'b1;
        return w;
    endfunction

    // Answers a pair that just left
    function automatic void answer_pair(int slot);
        window_t w;
        longint start;
        if (auto_skip > 0) begin
            auto_skip--;
            return;
        end
        start = pr_last[slot] + auto_k;
        if (taken_any && start < last_taken + 128)
            start = last_taken + 128;
        /* verilator unroll_disable */
        for (int i = 0; i < win_q.size(); i++)
            if (win_q[i].spaced && start < win_q[i].start + 128)
                start = win_q[i].start + 128;
        if (start > pr_last[slot] + auto_limit) begin
            note($sformatf("pair %0d left unanswered", pr_num[slot]));
            return;
        end
        w.start = start;
        w.blk = pr_num[slot] % 8;
        w.pair = pr_num[slot];
        w.lane_block[0] = pr_block[slot][0];
        w.lane_block[1] = pr_block[slot][1];
        w.gap_at = -1;
        w.beats = 64;
        w.first_only = 1'b0;
        w.spaced = 1'b1;
        push_window(w);
        if (auto_step != 0 && auto_k + auto_step <= 96)
            auto_k = auto_k + auto_step;
    endfunction

    // The bench's model of the window rules, at the edge of a window start
    function automatic void window_start(window_t dw);
        flight_t f;
        int slot;
        longint newest;
        f.start = cyc;
        f.gapped = (dw.gap_at >= 0) || (dw.beats < 64);
        f.last = cyc + dw.beats - 1 + ((dw.gap_at >= 0) ? 1 : 0);
        f.lane_block[0] = dw.lane_block[0];
        f.lane_block[1] = dw.lane_block[1];
        if (taken_any && cyc - last_taken < 128) begin
            if (early_delta >= 0)
                count_event(C_WIN_EARLY, cyc + early_delta, cyc + early_delta, 1'b0);
            else
                count_event(C_WIN_EARLY, cyc, cyc + 16, 1'b0);
            note($sformatf("window for pair %0d starts early", dw.pair));
            return;
        end
        taken_any = 1'b1;
        last_taken = cyc;

        slot = -1;
        newest = -NEVER;
        /* verilator unroll_disable */
        for (int i = 0; i < RING; i++) begin
            if (pr_num[i] >= 0 && pr_last[i] < cyc && pr_last[i] > newest) begin
                newest = pr_last[i];
                slot = i;
            end
        end
        f.slot = slot;
        /* verilator unroll_disable */
        for (int s = 0; s < 2; s++) begin
            f.ok[s] = slot >= 0 && (pr_num[slot] % 8) == dw.blk && cyc - pr_last[slot] >= 1 &&
                      cyc - pr_last[slot] <= 96 && pr_carried[slot][s] && !pr_used[slot][s];
            f.id[s] = -1;
            f.e[s] = 0;
            if (f.ok[s] && !f.gapped) begin
                if (dw.lane_block[s] != pr_block[slot][s])
                    fail("bench: a used lane carries decisions of another block");
                f.id[s] = update_count;
                update_count++;
                f.e[s] = window_error(slot, s, dw.lane_block[s]);
                if (would_change(s, f.e[s]))
                    start_probe(s, f.last, f.id[s]);
            end
        end
        flights.push_back(f);
    endfunction

    function automatic void window_last(flight_t f);
        int e;
        if (f.gapped) begin
            count_event(C_WIN_GAP, f.start, f.last + 16, 1'b0);
            return;
        end
        /* verilator unroll_disable */
        for (int s = 0; s < 2; s++) begin
            if (f.ok[s]) begin
                pr_used[f.slot][s] = 1'b1;
                win_lane_used[s]++;
                count_event(C_WIN_OK0 + s, f.start, f.last + 120, 1'b0);
                schedule_update(s, f.last, f.e[s], f.id[s]);
            end else begin
                count_event(C_WIN_LATE0 + s, f.start, f.last + 120, 1'b0);
            end
        end
    endfunction

    // Transfers at each rising edge

    function automatic void sample_edge();
        logic [19:0] word;
        int s;
        /* verilator unroll_disable */
        for (s = 0; s < 2; s++) begin
            if (!(s == 0 ? smp0_valid : smp1_valid))
                continue;
            if (live < 3 || !stream_enabled(s, cyc))
                continue;
            word = (s == 0) ? {smp0_i, smp0_q} : {smp1_i, smp1_q};
            if (smp_idx[s] >= SAMPLES || word != case_sample(s, smp_idx[s])) begin
                fail($sformatf("bench: stream %0d drove a sample that it does not track", s));
                continue;
            end
            smp_idx[s]++;
            if (smp_idx[s] % 48 == 0 && smp_idx[s] / 48 - 1 < BLOCKS)
                done_at[s][ep_cur[s]][smp_idx[s] / 48 - 1] = cyc;
        end
    endfunction

    function automatic void decision_edge();
        if (live < 3 || !dec_valid || !dec_first)
            return;
        if (cyc != dw_first_cycle) begin
            fail("bench: dec_first with dec_valid outside a planned window start");
            return;
        end
        window_start(dw_first);
    endfunction

    function automatic void command_edge();
        accepted_t a;
        if (cfg_valid && cfg_ready && live < 3)
            fail("cfg_ready is high during reset");
        if (!(cfg_valid && cfg_ready && live >= 3))
            return;
        if (cmd_q.size() == 0) begin
            fail("bench: a command was taken that was not offered");
            return;
        end
        if (cmd_q[0].exact && cmd_q[0].at != cyc)
            fail($sformatf("bench: a timed command was taken in cycle %0d, planned for %0d", cyc, cmd_q[0].at));
        if (accept_live < 0)
            accept_live = int'(live);
        a.word = cmd_q[0].word;
        a.taken = cyc;
        a.probe = cmd_q[0].probe;
        void'(cmd_q.pop_front());
        outstanding.push_back(a);
        landing.push_back(a);
    endfunction

    function automatic void status_edge();
        accepted_t a;
        longint due;
        int waiting;
        if (live < 4)
            return;
        if (!sts_valid && sts_data != 0)
            fail("sts_data is not zero while sts_valid is low");
        if (prev_sts_valid && !prev_sts_ready && live >= 5) begin
            if (!sts_valid || sts_data != prev_sts_data)
                fail("the status word changed before it was taken");
        end
        if (outstanding.size() > 4)
            fail($sformatf("%0d commands wait for status words", outstanding.size()));
        waiting = outstanding.size();
        if (cfg_ready != (waiting < 4))
            fail($sformatf("cfg_ready is %0d with %0d status words owed", cfg_ready, waiting));
        if (sts_valid) begin
            if (outstanding.size() == 0) begin
                fail($sformatf("status word %08h with no command", sts_data));
            end else begin
                a = outstanding[0];
                if (cyc < a.taken + 3)
                    fail($sformatf("status word offered %0d cycles after its command", cyc - a.taken));
                if (sts_ready) begin
                    check_status(a, sts_data);
                    void'(outstanding.pop_front());
                    last_take = cyc;
                    commands_done++;
                end
            end
        end else if (outstanding.size() != 0) begin
            a = outstanding[0];
            due = a.taken + 3;
            if (last_take + 1 > due)
                due = last_take + 1;
            if (cyc >= due)
                fail($sformatf("status word of command %08h not offered in cycle %0d", a.word, cyc));
        end
    endfunction

    // Output checks around reset

    function automatic void reset_edge_checks();
        bit low;
        low = !spec_valid && spec_bin == 0 && spec_blk == 0 && spec_s0_i == 0 && spec_s0_q == 0 &&
              spec_s1_i == 0 && spec_s1_q == 0 && !cfg_ready && !sts_valid && sts_data == 0;
        if (!rst_n && edges_low >= 2 && !low)
            fail($sformatf("outputs are not low at edge %0d with rst_n low", edges_low));
        if (rst_n && live >= 1 && live <= 3 && !low)
            fail($sformatf("outputs are not low at edge %0d after rst_n rose", live));
        if (first_reset_done && $isunknown({spec_valid, spec_bin, spec_blk, spec_s0_i, spec_s0_q, spec_s1_i, spec_s1_q,
                                            cfg_ready, sts_valid, sts_data}))
            fail("an output is unknown after reset");
    endfunction

    // Monitor

    always @(posedge clk) begin
        cyc = cyc + 1;
        if (!rst_n) begin
            live = 0;
            edges_low++;
        end else if (!reset_seen) begin
            live = 0;
        end else begin
            if (live < NEVER)
                live++;
            edges_low = 0;
            if (live == 3)
                first_reset_done = 1'b1;
        end
        reset_edge_checks();
        if (rst_n && reset_seen) begin
            sample_edge();
            decision_edge();
            status_edge();
            command_edge();
            edge_events();
            if (live >= 3)
                spectra_monitor();
            flight_edge();
        end
        prev_sts_valid = sts_valid;
        prev_sts_ready = sts_ready;
        prev_sts_data = sts_data;
        deferred_edge();
        if (cyc > watchdog_cycles && !finished) begin
            fail("watchdog: the run did not end");
            $display("BENCH FAIL: watchdog after %0d cycles", cyc);
            $finish;
        end
    end

    function automatic void edge_events();
        accepted_t keep [$];
        update_t waiting [$];
        // Loop updates first, so that a write at the same edge wins
        /* verilator unroll_disable */
        for (int i = 0; i < pending.size(); i++) begin
            if (pending[i].lo <= cyc)
                apply_update(pending[i]);
            else
                waiting.push_back(pending[i]);
        end
        pending = waiting;
        /* verilator unroll_disable */
        for (int i = 0; i < landing.size(); i++) begin
            if (landing[i].taken + 1 == cyc)
                land(landing[i]);
            else if (landing[i].taken + 1 > cyc)
                keep.push_back(landing[i]);
        end
        landing = keep;
    endfunction

    function automatic void flight_edge();
        flight_t keep [$];
        /* verilator unroll_disable */
        for (int i = 0; i < flights.size(); i++) begin
            if (flights[i].last == cyc)
                window_last(flights[i]);
            else
                keep.push_back(flights[i]);
        end
        flights = keep;
    endfunction

    function automatic void deferred_edge();
        deferred_t keep [$];
        /* verilator unroll_disable */
        for (int i = 0; i < deferred.size(); i++) begin
            if (deferred[i].check_at <= cyc)
                check_deferred(deferred[i]);
            else
                keep.push_back(deferred[i]);
        end
        deferred = keep;
    endfunction

    always @(negedge rst_n) begin
        reset_seen = 1'b1;
        settle_before_reset();
        reset_models();
    end

    // Drivers, at the falling edge for the next rising edge

    function automatic logic [3:0] random_nibble();
        return 4'($urandom);
    endfunction

    function automatic void drive_samples(longint next);
        logic [19:0] word;
        bit send;
        /* verilator unroll_disable */
        for (int s = 0; s < 2; s++) begin
            send = smp_on[s] && next >= smp_resume[s] && smp_idx[s] < smp_stop[s] && smp_idx[s] < SAMPLES &&
                   (smp_every_cycle[s] || pattern_hit(s, next)) && rst_n && live + 1 >= 3;
            word = send ? case_sample(s, smp_idx[s]) : 20'($urandom);
            if (!send && smp_junk && (!rst_n || live + 1 < 3))
                send = 1'($urandom);
            if (quiet[s]) begin
                send = 1'b0;
                word = '0;
            end
            if (s == 0) begin
                smp0_valid = send;
                smp0_i = word[19:10];
                smp0_q = word[9:0];
            end else begin
                smp1_valid = send;
                smp1_i = word[19:10];
                smp1_q = word[9:0];
            end
        end
    endfunction

    function automatic void drive_decisions(longint next);
        logic [7:0] lane [2];
        bit valid;
        bit first;
        valid = 1'b0;
        first = 1'b0;
        if (!dw_active && win_q.size() != 0) begin
            if (win_q[0].start < next) begin
                fail($sformatf("bench: window for pair %0d missed its cycle %0d", win_q[0].pair, win_q[0].start));
                void'(win_q.pop_front());
            end else if (win_q[0].start == next) begin
                dw = win_q.pop_front();
                dw_active = 1'b1;
                dw_beat = 0;
                dw_gap_done = 1'b0;
            end
        end
        if (dw_active && win_q.size() != 0 && win_q[0].start <= next)
            fail($sformatf("bench: window for pair %0d overlaps the one before", win_q[0].pair));
        if (dw_active) begin
            if (dw.gap_at >= 0 && dw_beat == dw.gap_at && !dw_gap_done) begin
                dw_gap_done = 1'b1;
            end else begin
                valid = !dw.first_only;
                first = (dw_beat == 0);
                if (first) begin
                    dw_first = dw;
                    dw_first_cycle = next;
                end
                /* verilator unroll_disable */
                for (int s = 0; s < 2; s++) begin
                    if (dw.lane_block[s] >= 0)
                        lane[s] = case_decision(s, dw.lane_block[s], dw_beat);
                    else
                        lane[s] = 8'($urandom);
                end
                dw_beat++;
                if (dw_beat >= dw.beats || dw.first_only)
                    dw_active = 1'b0;
            end
        end
        if (!valid) begin
            lane[0] = 8'($urandom);
            lane[1] = 8'($urandom);
        end
        /* verilator unroll_disable */
        for (int s = 0; s < 2; s++)
            if (quiet[s])
                lane[s] = '0;
        dec_valid = valid;
        dec_first = first || (!valid && ($urandom % 4 == 0));
        dec_blk = first ? dw.blk[2:0] : 3'($urandom);
        if (quiet[0] && quiet[1]) begin
            dec_first = first;
            dec_blk = first ? dw.blk[2:0] : 3'd0;
        end
        dec_s0_i = lane[0][7:4];
        dec_s0_q = lane[0][3:0];
        dec_s1_i = lane[1][7:4];
        dec_s1_q = lane[1][3:0];
    endfunction

    function automatic void drive_commands(longint next);
        bit offer;
        offer = cmd_q.size() != 0 && cmd_q[0].at <= next;
        cfg_valid = offer;
        cfg_data = offer ? cmd_q[0].word : $urandom;
        case (sts_mode)
            0: sts_ready = 1'b1;
            1: sts_ready = 1'b0;
            default: sts_ready = ($urandom % 100) < sts_percent;
        endcase
    endfunction

    always @(negedge clk) begin
        drive_samples(cyc + 1);
        drive_decisions(cyc + 1);
        drive_commands(cyc + 1);
    end

    // End of a run: every register read once more and the last deferred checks
    task automatic close_run();
        wait_edges(1500);
        read_all();
        wait_commands();

        // With the traffic stopped, clearing one counter leaves every other
        // one as it was
        /* verilator unroll_disable */
        for (int addr = A_LAST_COUNTER; addr >= A_MISS0; addr--) begin
            write_reg(addr, 16'h0000);
            read_all();
            wait_commands();
        end
        wait_edges(400);
        finished = 1'b1;
        /* verilator unroll_disable */
        for (int i = 0; i < deferred.size(); i++)
            check_deferred(deferred[i]);
        deferred.delete();
        if (dw_active || win_q.size() != 0 || pending.size() != 0)
            fail("bench: the run ended with windows or loop updates outstanding");
        note($sformatf("%0d pairs, %0d and %0d blocks delivered, %0d and %0d windows used, %0d commands",
                       pairs_seen, delivered[0], delivered[1], win_lane_used[0], win_lane_used[1], commands_done));
        note($sformatf("events since reset: MISS %0d %0d, WIN_OK %0d %0d, WIN_LATE %0d %0d, WIN_GAP %0d, WIN_EARLY %0d, PAIRS %0d, WIN_SPOIL %0d %0d",
                       total_events(C_MISS0), total_events(C_MISS1), total_events(C_WIN_OK0), total_events(C_WIN_OK1),
                       total_events(C_WIN_LATE0), total_events(C_WIN_LATE1), total_events(C_WIN_GAP),
                       total_events(C_WIN_EARLY), total_events(C_PAIRS), total_events(C_WIN_SPOIL0),
                       total_events(C_WIN_SPOIL1)));
    endtask

    task automatic verdict();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    task automatic finish_run();
        close_run();
        verdict();
    endtask

    task automatic expect_delivered(int s);
        if (delivered[s] != blocks_done(s))
            fail($sformatf("stream %0d: %0d blocks complete, %0d delivered", s, blocks_done(s), delivered[s]));
    endtask

    task automatic expect_zero_lanes(int s, int n, string what);
        if (zero_lanes[s] != n)
            fail($sformatf("%s: stream %0d missed %0d pairs, expected %0d", what, s, zero_lanes[s], n));
    endtask

    function automatic int mean_slope(int s, int count);
        longint sum;
        int n;
        sum = 0;
        n = 0;
        /* verilator unroll_disable */
        for (int i = hist.size() - 1; i >= 0 && n < count; i--) begin
            if (hist[i].s == s && hist[i].id >= 0) begin
                sum = sum + hist[i].slope;
                n++;
            end
        end
        return (n == 0) ? 0 : int'(sum / n);
    endfunction

    task automatic expect_settled(int s, int target, int tolerance);
        int m;
        m = mean_slope(s, 32);
        note($sformatf("stream %0d slope settles at %0d, target %0d", s, m, target));
        if (m < target - tolerance || m > target + tolerance)
            fail($sformatf("stream %0d slope %0d is not within %0d of %0d", s, m, tolerance, target));
    endtask

    // Pair first-beat cycle, counted from the reset
    function automatic longint first_beat(int n);
        return beat_first[n];
    endfunction

    // Runs

    // Run set-up

    task automatic step_edge();
        @(posedge clk);
        #1ps;
    endtask

    task automatic wait_edges(int n);
        repeat (n) step_edge();
    endtask

    task automatic wait_cycle(longint t);
        while (cyc < t)
            step_edge();
    endtask

    task automatic wait_pairs_total(int n);
        while (pairs_seen < n)
            step_edge();
    endtask

    task automatic wait_more_pairs(int n);
        int target;
        target = pairs_seen + n;
        while (pairs_seen < target)
            step_edge();
    endtask

    task automatic wait_commands();
        while (cmd_q.size() != 0 || outstanding.size() != 0)
            step_edge();
    endtask

    task automatic wait_lat();
        while (!lat_known)
            step_edge();
    endtask

    task automatic wait_block_done(int s, int idx);
        while (smp_idx[s] < idx)
            step_edge();
    endtask

    // Both streams send from the next edge on, stream 1 lag cycles after stream 0
    task automatic align_streams(int lag);
        smp_phase[0] = int'((8 - (cyc + 1) % 8) % 8);
        smp_phase[1] = (smp_phase[0] + 8 - lag % 8) % 8;
    endtask

    // rst_n falls inside cycle t (between edges t-1 and t) and stays low for the given edges
    task automatic reset_in_cycle(longint t, int edges);
        int offset;
        while (cyc < t - 1)
            @(posedge clk);
        if (cyc == 0)
            offset = $urandom % (low_ps - 20) + 10;
        else
            offset = $urandom % (low_ps + high_ps - 20) + 10;
        #(offset * 1ps);
        rst_n = 1'b0;
        repeat (edges) @(posedge clk);
        offset = $urandom % (low_ps + high_ps - 20) + 10;
        #(offset * 1ps);
        rst_n = 1'b1;
    endtask

    // An access on every port in the first cycle after the reset ends

    task automatic access_after_reset(bit streams);
        window_t w;
        step_edge();
        if (!(rst_n && live == 1))
            fail("bench: reset release not seen");
        read_reg(A_ID);
        accept_live = -1;
        step_edge();
        align_streams(0);
        smp_on[0] = streams;
        smp_on[1] = streams;
        w.start = cyc + 1;
        w.blk = 0;
        w.pair = -1;
        w.lane_block[0] = -1;
        w.lane_block[1] = -1;
        w.gap_at = -1;
        w.beats = 64;
        w.first_only = 1'b0;
        w.spaced = 1'b1;
        push_window(w);
        wait_edges(3);
        if (accept_live != 4)
            fail($sformatf("first command after reset taken at edge %0d after rst_n rose, expected 4", accept_live));
    endtask

    task automatic begin_run(string cases, int edges, longint limit);
        load_cases(cases);
        check_arithmetic();
        watchdog_cycles = limit;
        smp_junk = 1'b1;
        reset_in_cycle(1, edges);
        access_after_reset(1'b0);
        smp_junk = 1'b0;
    endtask

    task automatic start_both(int lag);
        align_streams(lag);
        smp_on[0] = 1'b1;
        smp_on[1] = 1'b1;
    endtask

    task automatic stop_both();
        smp_stop[0] = smp_idx[0];
        smp_stop[1] = smp_idx[1];
    endtask

    task automatic read_loop_registers(int s);
        read_reg(A_SLOPE0 + s);
        read_reg(A_INTEG0 + s);
        read_reg(A_ERROR0 + s);
    endtask

    // Waits for the next window in the bench model that lane s will use, and gives its last beat
    longint flight_seen = -1;

    task automatic next_flight(int s, output longint last);
        bit found;
        found = 1'b0;
        while (!found) begin
            step_edge();
            /* verilator unroll_disable */
            for (int i = 0; i < flights.size(); i++) begin
                if (!found && flights[i].ok[s] && !flights[i].gapped && flights[i].start > flight_seen &&
                    flights[i].last > cyc + 8) begin
                    found = 1'b1;
                    flight_seen = flights[i].start;
                    last = flights[i].last;
                end
            end
        end
    endtask

    function automatic window_t early_window(longint start);
        window_t w;
        w.start = start;
        w.blk = 3'($urandom);
        w.pair = -1;
        w.lane_block[0] = -1;
        w.lane_block[1] = -1;
        w.gap_at = -1;
        w.beats = 8;
        w.first_only = 1'b0;
        w.spaced = 1'b0;
        return w;
    endfunction

    // 1 workload

    // Cycle of the 28th pair's last beat. The idle variants run to this cycle
    // instead of counting pairs, so that all three are equally long.
    localparam longint WORKLOAD_PAIRS_END = 4008;

    task automatic run_workload();
        longint span;
        int figure;
        int idle;
        idle = 0;
        void'($value$plusargs("idle_streams=%d", idle));
        if (idle == 1 || idle == 2) begin
            run_workload_idle(idle);
            return;
        end
        if (idle != 0) begin
            fail($sformatf("+idle_streams=%0d, expected 1 or 2", idle));
            $finish;
        end

        begin_run("base", 6, 12000);
        forbid_zero[0] = 1'b1;
        forbid_zero[1] = 1'b1;
        auto_on = 1'b1;
        auto_k = 40;
        smp_stop[0] = 48 * 28;
        smp_stop[1] = 48 * 28;
        start_both(1);
        wait_pairs_total(28);
        if (cyc != WORKLOAD_PAIRS_END)
            fail($sformatf("the 28th pair ended in cycle %0d, the idle variants of this run stop at %0d",
                           cyc, WORKLOAD_PAIRS_END));

        span = first_beat(24) - first_beat(4);
        figure = int'(longint'(20 * 64 * 1000) / span);
        $display("FIGURE pairs_per_kcycle %0d", figure);
        if (figure < 500)
            fail($sformatf("%0d bin pairs per 1000 cycles, expected at least 500", figure));
        /* verilator unroll_disable */
        for (int p = 4; p < 27; p++)
            if (first_beat(p + 1) - first_beat(p) != 128)
                fail($sformatf("pairs %0d and %0d start %0d cycles apart", p, p + 1, first_beat(p + 1) - first_beat(p)));

        wait_edges(300);
        expect_delivered(0);
        expect_delivered(1);
        if (win_lane_used[0] != 28 || win_lane_used[1] != 28)
            fail($sformatf("windows used %0d and %0d, expected 28", win_lane_used[0], win_lane_used[1]));
        finish_run();
    endtask

    // The workload with stream 1 idle, or both, for the clock gates' saving.
    // An idle stream is disabled in CTRL and its sample bus and decision
    // lane stay at zero. The run ends in the same cycle as the workload.
    task automatic run_workload_idle(int idle);
        quiet[1] = 1'b1;
        quiet[0] = (idle == 2);
        begin_run("base", 6, 12000);
        write_reg(A_CTRL, (idle == 2) ? 16'h0000 : 16'h0001);
        forbid_zero[0] = (idle == 1);
        auto_on = 1'b1;
        auto_k = 40;
        smp_stop[0] = 48 * 28;
        start_both(1);
        smp_on[0] = (idle == 1);
        smp_on[1] = 1'b0;
        wait_cycle(WORKLOAD_PAIRS_END);

        if (idle == 1) begin
            if (pairs_seen != 28)
                fail($sformatf("%0d pairs with stream 1 idle, expected 28", pairs_seen));
            /* verilator unroll_disable */
            for (int p = 4; p < 27; p++)
                if (first_beat(p + 1) - first_beat(p) != 128)
                    fail($sformatf("pairs %0d and %0d start %0d cycles apart", p, p + 1, first_beat(p + 1) - first_beat(p)));
        end

        wait_edges(300);
        expect_delivered(0);
        if (zero_lanes[1] != pairs_seen)
            fail($sformatf("the idle stream 1 carried a block in %0d of %0d pairs", pairs_seen - zero_lanes[1], pairs_seen));
        if (idle == 2 && pairs_seen != 0)
            fail($sformatf("%0d pairs with both streams idle", pairs_seen));
        if (win_lane_used[0] != ((idle == 1) ? 28 : 0) || win_lane_used[1] != 0)
            fail($sformatf("windows used %0d and %0d with %0d streams idle", win_lane_used[0], win_lane_used[1], idle));
        finish_run();
    endtask

    // 2 delay_step

    task automatic run_delay_step();
        longint first;
        int value;
        begin_run("step", 6, 40000);
        forbid_zero[0] = 1'b1;
        forbid_zero[1] = 1'b1;
        auto_on = 1'b1;
        auto_k = 40;
        smp_stop[0] = 48 * 124;
        smp_stop[1] = 48 * 124;
        start_both(1);
        wait_pairs_total(76);
        expect_settled(0, 102, 100);
        expect_settled(1, 410, 100);
        if (!lat_known)
            fail("loop latency not measured");

        // Slope writes at sixteen points of the frame, so that some land inside a block
        /* verilator unroll_disable */
        for (int i = 0; i < 16; i++) begin
            first = first_beat(pairs_seen - 1);
            value = slope_of(1) + ((i % 2 == 1) ? 150 : -150);
            wait_cycle(first + 128 - 20);
            write_at(A_SLOPE1, value & 16'hffff, first + 128 + 8 * i + 1);
            wait_more_pairs(1);
        end
        wait_more_pairs(30);
        expect_settled(1, 410, 100);
        wait_pairs_total(124);
        expect_delivered(0);
        expect_delivered(1);
        finish_run();
    endtask

    // 3 cfg_sts

    task automatic run_cfg_sts();
        longint last;
        longint at_edge;
        longint start;
        longint count_edge;
        int delta;
        begin_run("base", 6, 40000);
        auto_on = 1'b1;
        auto_k = 40;
        smp_stop[0] = 48 * 60;
        smp_stop[1] = 48 * 60;
        start_both(1);
        wait_lat();
        wait_commands();

        // Every register under random back-pressure
        sts_mode = 2;
        read_all();
        wait_commands();

        // Writes and read-back of every writable register
        write_reg(A_CTRL, 16'h0003);
        write_reg(A_CTRL, 16'hfff3);
        write_reg(A_GAIN0, 16'h0a03);
        write_reg(A_GAIN1, 16'hffff);
        read_reg(A_CTRL);
        read_reg(A_GAIN0);
        read_reg(A_GAIN1);
        write_reg(A_SLOPE0, 16'h0123);
        write_reg(A_SLOPE1, 16'hff00);
        read_loop_registers(0);
        read_loop_registers(1);
        // Clearing one counter leaves the others as they are
        /* verilator unroll_disable */
        for (int addr = A_MISS0; addr <= A_LAST_COUNTER; addr++) begin
            write_reg(addr, 16'hffff);
            read_all();
            wait_commands();
        end
        write_reg(A_GAIN0, 16'h0703);
        write_reg(A_GAIN1, 16'h0703);

        // Errors change nothing
        push_command(command_word(0, A_CTRL, 16'h0000), 0, 1'b0, -1);
        push_command(command_word(3, A_CTRL, 16'h0000), 0, 1'b0, -1);
        push_command(command_word(7, A_GAIN0, 16'h0000), 0, 1'b0, -1);
        push_command(command_word(15, A_SLOPE0, 16'h0000), 0, 1'b0, -1);
        read_reg(8'h0a);
        read_reg(8'h0f);
        read_reg(8'h1d);
        read_reg(8'h20);
        read_reg(8'hff);
        write_reg(8'h0b, 16'h0001);
        write_reg(8'h7f, 16'h0001);
        write_reg(A_ID, 16'h0000);
        write_reg(A_INTEG0, 16'h1111);
        write_reg(A_INTEG1, 16'h1111);
        write_reg(A_ERROR0, 16'h1111);
        write_reg(A_ERROR1, 16'h1111);
        read_all();
        wait_commands();

        // Four status words wait inside the block
        sts_mode = 1;
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++)
            read_reg(A_ID);
        wait_edges(30);
        if (outstanding.size() != 4 || cmd_q.size() != 4)
            fail($sformatf("with sts_ready low %0d commands were taken, expected 4", outstanding.size()));
        sts_mode = 2;
        wait_commands();

        // One command every cycle with sts_ready high
        sts_mode = 0;
        wait_edges(4);
        start = cyc;
        /* verilator unroll_disable */
        for (int i = 0; i < 24; i++)
            read_reg(A_SLOPE0 + i % 6);
        wait_commands();
        if (commands_done < 24)
            fail("bench: back-to-back commands lost");

        // Slope write one edge before, at and one edge after a loop update,
        // on each stream
        /* verilator unroll_disable */
        for (int k = -1; k <= 3; k++) begin
            int ws;
            ws = (k <= 1) ? 0 : 1;
            next_flight(ws, last);
            at_edge = last + lat - 1;
            write_at(A_SLOPE0 + ws, 16'h0040 + 16'h0010 * (k + 1), at_edge + ((k <= 1) ? k : k - 3) - 1);
            read_at(A_SLOPE0 + ws, at_edge + 3);
            read_at(A_INTEG0 + ws, at_edge + 4);
            read_at(A_ERROR0 + ws, at_edge + 5);
            wait_cycle(at_edge + 10);
            wait_commands();
        end

        // A gain change in the first cycle of an update moves it one edge later
        next_flight(0, last);
        at_edge = last + lat - 1;
        write_at(A_GAIN0, 16'h0704, at_edge - 2);
        for (int i = -1; i <= 2; i++)
            read_at(A_SLOPE0, at_edge + i);
        wait_cycle(at_edge + 6);
        wait_commands();
        write_reg(A_GAIN0, 16'h0703);
        wait_commands();

        // Reads at the edge of a loop update
        /* verilator unroll_disable */
        for (int r = 0; r < 3; r++) begin
            next_flight(0, last);
            at_edge = last + lat - 1;
            read_at(A_SLOPE0 + 2 * r, at_edge - 1);
            read_at(A_SLOPE0 + 2 * r, at_edge);
            wait_cycle(at_edge + 4);
            wait_commands();
        end

        // Counter timing, from an early window polled every cycle
        next_flight(0, last);
        start = last - 63 + 70;
        push_window(early_window(start));
        capture_addr = A_WIN_EARLY;
        capture_cycle.delete();
        capture_value.delete();
        /* verilator unroll_disable */
        for (int i = 0; i < 24; i++)
            read_at(A_WIN_EARLY, start - 2 + i);
        wait_commands();
        delta = -1;
        /* verilator unroll_disable */
        for (int i = 1; i < capture_value.size(); i++)
            if (delta < 0 && capture_value[i] != capture_value[0])
                delta = int'(capture_cycle[i] - start);
        capture_addr = -1;
        if (delta < 0) begin
            fail("WIN_EARLY did not count an early window");
        end else begin
            note($sformatf("WIN_EARLY counts %0d cycles after dec_first", delta));
            early_delta = delta;

            // A clear at the edge of a count reads 1 afterwards
            next_flight(0, last);
            start = last - 63 + 70;
            count_edge = start + delta;
            push_window(early_window(start));
            write_at(A_WIN_EARLY, 16'h0000, count_edge - 1);
            read_at(A_WIN_EARLY, count_edge + 4);
            wait_cycle(count_edge + 8);
            wait_commands();

            // A read in the cycle of a count returns the value from before it
            next_flight(0, last);
            start = last - 63 + 70;
            count_edge = start + delta;
            push_window(early_window(start));
            read_at(A_WIN_EARLY, count_edge - 1);
            read_at(A_WIN_EARLY, count_edge);
            read_at(A_WIN_EARLY, count_edge + 1);
            wait_cycle(count_edge + 6);
            wait_commands();
        end

        // Gain and freeze apply from the next update on
        sts_mode = 2;
        write_reg(A_GAIN0, 16'h0903);
        write_reg(A_GAIN1, 16'h0701);
        wait_more_pairs(3);
        read_loop_registers(0);
        read_loop_registers(1);
        write_reg(A_CTRL, 16'h0007);
        wait_more_pairs(3);
        read_loop_registers(0);
        write_reg(A_CTRL, 16'h000b);
        wait_more_pairs(3);
        read_loop_registers(1);
        write_reg(A_CTRL, 16'h0003);
        write_reg(A_GAIN0, 16'h0703);
        write_reg(A_GAIN1, 16'h0703);
        wait_commands();
        sts_mode = 0;

        wait_pairs_total(60);
        finish_run();
    endtask

    // 4 resets

    task automatic run_resets();
        longint t;
        begin_run("base", 4, 40000);
        wait_edges(80);
        if (total_events(C_WIN_LATE0) != 1 || total_events(C_WIN_LATE1) != 1)
            fail("bench: the window after reset was not seen");
        read_all();
        wait_commands();
        auto_on = 1'b1;
        auto_k = 40;
        start_both(0);
        wait_more_pairs(5);

        // rst_n alone in mid-traffic
        smp_junk = 1'b1;
        reset_in_cycle(cyc + 37, 5);
        access_after_reset(1'b1);
        smp_junk = 1'b0;
        wait_more_pairs(3);
        read_all();
        wait_commands();

        // rst_n of minimum length in each cycle of a configuration transfer
        /* verilator unroll_disable */
        for (int d = 0; d <= 5; d++) begin
            sts_mode = 0;
            wait_commands();
            t = cyc + 6;
            write_at(A_GAIN0, 16'h0a05, t);
            smp_junk = 1'b1;
            reset_in_cycle(t + d, 4);
            access_after_reset(1'b1);
            smp_junk = 1'b0;
            read_reg(A_GAIN0);
            read_all();
            wait_commands();
        end

        // and of a status transfer, with the word waiting and with it taken
        /* verilator unroll_disable */
        for (int d = 2; d <= 6; d++) begin
            wait_commands();
            sts_mode = (d % 2 == 0) ? 1 : 0;
            t = cyc + 6;
            read_at(A_CTRL, t);
            smp_junk = 1'b1;
            reset_in_cycle(t + d, 4);
            sts_mode = 0;
            access_after_reset(1'b1);
            smp_junk = 1'b0;
            read_all();
            wait_commands();
        end

        wait_more_pairs(4);

        // rst_n after both streams stopped inside a block and stayed idle long
        // enough for every gate to close. Block 0 must then start again with
        // its leading zeros.
        smp_stop[0] = smp_idx[0] + 20;
        smp_stop[1] = smp_idx[1] + 20;
        wait_edges(700);
        reset_in_cycle(cyc + 3, 4);
        access_after_reset(1'b1);
        wait_more_pairs(3);
        stop_both();
        wait_more_pairs(2);
        finish_run();
    endtask

    // 5 restart

    task automatic run_restart();
        begin_run("base", 6, 40000);
        auto_on = 1'b1;
        auto_k = 40;
        forbid_zero[0] = 1'b1;
        start_both(1);
        wait_more_pairs(6);

        // A CTRL write that leaves EN as it is
        write_reg(A_CTRL, 16'h0003);
        wait_more_pairs(2);

        // Stream 1 restarts alone
        smp_on[1] = 1'b0;
        wait_edges(4);
        write_reg(A_CTRL, 16'h0001);
        wait_commands();
        wait_edges(200);
        write_reg(A_CTRL, 16'h0003);
        wait_commands();
        wait_edges(4);
        smp_on[1] = 1'b1;
        wait_more_pairs(8);
        read_all();
        wait_commands();

        // Stream 0 stops right after a block and comes back while a window is in flight
        forbid_zero[0] = 1'b0;
        smp_stop[0] = 48 * (blocks_done(0) + 1);
        wait_block_done(0, smp_stop[0]);
        wait_more_pairs(4);
        auto_k = 80;
        wait_more_pairs(1);
        while (!(dw_active && dw_beat > 20))
            step_edge();
        smp_stop[0] = SAMPLES;
        wait_more_pairs(8);

        // Stream 1 restarts with the enable landing inside a window
        smp_on[1] = 1'b0;
        wait_edges(4);
        write_reg(A_CTRL, 16'h0001);
        wait_commands();
        wait_edges(300);
        while (!(dw_active && dw_beat > 10 && dw_beat < 30))
            step_edge();
        write_reg(A_CTRL, 16'h0003);
        wait_commands();
        wait_edges(4);
        smp_on[1] = 1'b1;
        wait_more_pairs(8);
        read_all();
        wait_commands();

        // rst_n while stream 1 is disabled
        smp_on[1] = 1'b0;
        wait_edges(4);
        write_reg(A_CTRL, 16'h0001);
        wait_commands();
        wait_edges(400);
        reset_in_cycle(cyc + 3, 5);
        access_after_reset(1'b1);
        wait_more_pairs(6);
        stop_both();
        wait_more_pairs(2);
        finish_run();
    endtask

    // 6 windows

    task automatic next_pair(output int slot);
        wait_more_pairs(1);
        slot = (pairs_seen - 1) % RING;
    endtask

    task automatic run_windows();
        int slot;
        int old_slot;
        window_t w;
        begin_run("base", 6, 40000);
        forbid_zero[0] = 1'b1;
        forbid_zero[1] = 1'b1;
        auto_on = 1'b1;
        auto_k = 30;
        start_both(1);
        wait_more_pairs(4);
        wait_lat();
        auto_on = 1'b0;
        wait_commands();

        // Gapped window
        next_pair(slot);
        w = plain_window(pr_last[slot] + 30, slot);
        w.gap_at = 20;
        push_window(w);
        read_loop_registers(0);

        // A used window, then an early one
        next_pair(slot);
        push_window(plain_window(pr_last[slot] + 30, slot));
        w = plain_window(pr_last[slot] + 130, slot);
        w.beats = 24;
        w.spaced = 1'b0;
        push_window(w);

        // The next one counts from the used window, not the early one
        next_pair(slot);
        push_window(plain_window(pr_last[slot] + 30, slot));

        // Deadline: 96 cycles is in time, 97 is late
        next_pair(slot);
        push_window(plain_window(pr_last[slot] + 96, slot));
        next_pair(slot);
        push_window(plain_window(pr_last[slot] + 97, slot));
        next_pair(slot);
        next_pair(slot);
        push_window(plain_window(pr_last[slot] + 1, slot));

        // Four pairs late, which names a pair that has long left
        next_pair(slot);
        old_slot = (pairs_seen - 5) % RING;
        w = plain_window(pr_last[slot] + 30, old_slot);
        push_window(w);
        read_loop_registers(0);
        read_loop_registers(1);

        // Sent twice
        next_pair(slot);
        push_window(plain_window(pr_last[slot] + 30, slot));
        push_window(plain_window(pr_last[slot] + 158, slot));
        next_pair(slot);
        next_pair(slot);
        read_loop_registers(0);
        read_loop_registers(1);

        // dec_first without dec_valid is no window
        w = plain_window(pr_last[slot] + 10, slot);
        w.first_only = 1'b1;
        w.spaced = 1'b0;
        push_window(w);
        push_window(plain_window(pr_last[slot] + 30, slot));

        // Gaps after the first beat and before the last
        next_pair(slot);
        w = plain_window(pr_last[slot] + 30, slot);
        w.gap_at = 1;
        push_window(w);
        next_pair(slot);
        w = plain_window(pr_last[slot] + 30, slot);
        w.gap_at = 63;
        push_window(w);
        next_pair(slot);
        w = plain_window(pr_last[slot] + 30, slot);
        w.beats = 40;
        push_window(w);

        auto_on = 1'b1;
        auto_k = 30;
        wait_more_pairs(5);
        read_all();
        stop_both();
        wait_more_pairs(2);
        finish_run();
    endtask

    // 7 pause

    task automatic run_pause();
        int missed;
        longint t;
        begin_run("base", 6, 40000);
        forbid_zero[0] = 1'b1;
        auto_on = 1'b1;
        auto_k = 30;
        start_both(1);
        wait_more_pairs(5);

        // Stream 1 pauses for 200 cycles right after a block
        missed = zero_lanes[1];
        smp_stop[1] = 48 * (blocks_done(1) + 1);
        wait_block_done(1, smp_stop[1]);
        t = cyc;
        smp_resume[1] = t + 200;
        smp_stop[1] = SAMPLES;
        wait_more_pairs(8);
        expect_zero_lanes(1, missed + 1, "200-cycle pause");
        read_all();

        // and one sample short of a block
        missed = zero_lanes[1];
        smp_stop[1] = 48 * (blocks_done(1) + 1) - 1;
        wait_block_done(1, smp_stop[1]);
        t = cyc;
        smp_resume[1] = t + 150;
        smp_stop[1] = SAMPLES;
        wait_more_pairs(8);
        expect_zero_lanes(1, missed + 1, "pause one sample short of a block");
        read_all();

        // Stream 0 pauses for 200 cycles too, so that MISS0 counts
        forbid_zero[0] = 1'b0;
        missed = zero_lanes[0];
        smp_stop[0] = 48 * (blocks_done(0) + 1);
        wait_block_done(0, smp_stop[0]);
        t = cyc;
        smp_resume[0] = t + 200;
        smp_stop[0] = SAMPLES;
        wait_more_pairs(8);
        expect_zero_lanes(0, missed + 1, "200-cycle pause of stream 0");
        read_all();

        stop_both();
        wait_more_pairs(3);
        close_run();
        overrun_segment();
        verdict();
    endtask

    // Stream 1 sends a sample in every cycle, against the bus rule, with stream 0
    // disabled. Its blocks then open pairs faster than pairs leave, so some are
    // dropped. The spectra are not defined here, so only their framing is checked,
    // and the counters are read without the model.
    task automatic overrun_segment();
        int pairs_before;
        int blocks_before;
        int blocks;
        int pairs;
        int overruns;
        finished = 1'b0;
        watchdog_cycles = cyc + 8000;
        counters_judged = 1'b0;
        spectra_judged = 1'b0;
        write_reg(A_CTRL, 16'h0002);
        wait_commands();
        wait_edges(500);

        pairs_before = pairs_seen;
        blocks_before = blocks_done(1);
        smp_every_cycle[1] = 1'b1;
        smp_stop[1] = smp_idx[1] + 1200;
        wait_block_done(1, smp_stop[1]);
        smp_every_cycle[1] = 1'b0;
        wait_edges(1000);
        blocks = blocks_done(1) - blocks_before;
        pairs = pairs_seen - pairs_before;

        // Clearing WIN_SPOIL0 leaves OVERRUN1, clearing OVERRUN1 zeroes it
        raw_answers.delete();
        read_reg(A_OVERRUN1);
        read_reg(A_OVERRUN0);
        write_reg(A_WIN_SPOIL0, 16'h0000);
        read_reg(A_OVERRUN1);
        write_reg(A_OVERRUN1, 16'h0000);
        read_reg(A_OVERRUN1);
        wait_commands();
        if (raw_answers.size() != 6) begin
            fail($sformatf("bench: %0d counter answers in the overrun check, expected 6", raw_answers.size()));
        end else begin
            overruns = raw_answers[0].value;
            note($sformatf("one sample a cycle on stream 1: %0d blocks, %0d pairs, OVERRUN1 %0d", blocks, pairs, overruns));
            if (overruns == 0)
                fail("OVERRUN1 did not count with stream 1 over the bus rule");
            if (pairs + overruns > blocks)
                fail($sformatf("%0d pairs and %0d dropped blocks from %0d complete blocks", pairs, overruns, blocks));
            if (raw_answers[1].value != 0)
                fail($sformatf("OVERRUN0 is %0d with stream 0 disabled", raw_answers[1].value));
            if (raw_answers[3].value != overruns)
                fail($sformatf("OVERRUN1 went from %0d to %0d on a clear of WIN_SPOIL0", overruns, raw_answers[3].value));
            if (raw_answers[4].value != 0 || raw_answers[5].value != 0)
                fail($sformatf("OVERRUN1 reads %0d after its clear", raw_answers[5].value));
        end
        wait_edges(100);
        finished = 1'b1;
    endtask

    // 8 missing

    task automatic run_missing();
        begin_run("base", 6, 40000);
        forbid_zero[0] = 1'b1;
        auto_on = 1'b1;
        auto_k = 40;
        start_both(1);
        wait_more_pairs(6);

        // Stream 1 stops for good, in the middle of a block
        smp_stop[1] = smp_idx[1] + 20;
        wait_more_pairs(3);
        auto_k = 87;
        wait_more_pairs(4);
        read_all();
        auto_k = 96;
        wait_more_pairs(3);
        auto_limit = 97;
        auto_k = 97;
        wait_more_pairs(3);
        auto_on = 1'b0;
        read_all();
        smp_stop[0] = smp_idx[0];
        wait_more_pairs(2);
        finish_run();
    endtask

    // 9 idle

    task automatic run_idle();
        longint start;
        longint complete;
        int block;
        begin_run("base", 6, 40000);
        forbid_zero[0] = 1'b1;
        auto_on = 1'b1;
        auto_k = 40;
        align_streams(0);
        smp_on[0] = 1'b1;

        // A slope written to the idle stream applies from its block 0
        wait_cycle(700);
        write_reg(A_SLOPE1, 16'd1234);
        wait_commands();
        wait_edges(40);
        while (done_at[0][ep_cur[0]][blocks_done(0)] == NEVER && blocks_done(0) == 0)
            step_edge();

        // Stream 1 starts so that each of its blocks completes 4 cycles after one of stream 0
        complete = done_at[0][ep_cur[0]][blocks_done(0) - 1];
        start = complete + 4 - 125;
        while (start <= cyc + 2)
            start = start + 128;
        smp_phase[1] = int'((8 - start % 8) % 8);
        smp_resume[1] = start;
        smp_on[1] = 1'b1;
        wait_block_done(1, 48);
        if (done_at[1][ep_cur[1]][0] != start + 125)
            fail("bench: stream 1 block 0 did not complete where planned");
        wait_more_pairs(3);
        if (block0_slope[1] != 1234)
            fail($sformatf("stream 1 block 0 was rotated with slope %0d, not the 1234 written before it", block0_slope[1]));
        wait_more_pairs(3);

        // Stream 1 disabled while its block waits for the FFT
        block = blocks_done(1) + 1;
        complete = start + 125 + 128 * block;
        wait_cycle(complete - 30);
        write_at(A_CTRL, 16'h0001, complete + 9);
        wait_commands();
        wait_more_pairs(6);
        read_all();

        // The first sample after a pause long enough to close the gate
        smp_stop[0] = smp_idx[0] + 20;
        wait_block_done(0, smp_stop[0]);
        smp_resume[0] = cyc + 400;
        smp_stop[0] = SAMPLES;
        wait_cycle(cyc + 400);
        wait_more_pairs(4);
        auto_on = 1'b0;
        smp_stop[0] = smp_idx[0];
        wait_more_pairs(1);
        finish_run();
    endtask

    // 10 corner

    task automatic run_corner(bit short_run);
        int sweep;
        begin_run("corner", 6, 60000);
        forbid_zero[0] = 1'b1;
        forbid_zero[1] = 1'b1;
        auto_on = 1'b1;
        auto_k = 40;
        start_both(1);
        wait_pairs_total(8);
        read_loop_registers(0);

        // Write-queue alignment: the window offset moves through the whole deadline
        if (!short_run) begin
            sweep = 1;
            void'($value$plusargs("sweep=%d", sweep));
            auto_skip = 1;
            wait_more_pairs(1);
            auto_k = 1;
            auto_step = sweep;
            wait_more_pairs(96 / sweep + 1);
            auto_step = 0;
            auto_k = 40;
            auto_skip = 1;
            wait_more_pairs(2);
            read_all();
        end

        // Block 0 after a reset in traffic, with old samples in the ring
        forbid_zero[0] = 1'b0;
        forbid_zero[1] = 1'b0;
        reset_in_cycle(cyc + 11, 5);
        access_after_reset(1'b1);
        forbid_zero[0] = 1'b1;
        forbid_zero[1] = 1'b1;
        wait_more_pairs(4);
        stop_both();
        wait_more_pairs(1);
        finish_run();
    endtask

    // 11 loop_latency

    task automatic run_loop_latency();
        int n;
        begin_run("base", 6, 30000);
        auto_on = 1'b1;
        auto_k = 40;
        smp_stop[0] = 48 * 24;
        smp_stop[1] = 48 * 24;
        probe_always = 1'b1;
        start_both(1);
        while (probe_results.size() < 6)
            step_edge();
        probe_always = 1'b0;
        n = probe_results[0];
        /* verilator unroll_disable */
        for (int i = 1; i < probe_results.size(); i++)
            if (probe_results[i] != n)
                fail($sformatf("loop latency %0d, then %0d", n, probe_results[i]));
        $display("FIGURE loop_latency_cycles %0d", n);
        if (n > 110)
            fail($sformatf("loop latency %0d cycles, the limit is 110", n));
        wait_pairs_total(24);
        finish_run();
    endtask

    task automatic run_test(string name);
        if (name == "workload")
            run_workload();
        else if (name == "delay_step")
            run_delay_step();
        else if (name == "cfg_sts")
            run_cfg_sts();
        else if (name == "resets")
            run_resets();
        else if (name == "restart")
            run_restart();
        else if (name == "windows")
            run_windows();
        else if (name == "pause")
            run_pause();
        else if (name == "missing")
            run_missing();
        else if (name == "idle")
            run_idle();
        else if (name == "corner")
            run_corner($test$plusargs("short"));
        else if (name == "loop_latency")
            run_loop_latency();
        else begin
            fail({"unknown run ", name});
            $finish;
        end
    endtask

    initial begin
        /* verilator unroll_disable */
        for (int s = 0; s < 2; s++) begin
            smp_on[s] = 1'b0;
            smp_idx[s] = 0;
            smp_stop[s] = SAMPLES;
            smp_resume[s] = 0;
            smp_phase[s] = 0;
            smp_every_cycle[s] = 1'b0;
            quiet[s] = 1'b0;
            ep_cur[s] = 0;
            ep_old[s] = 0;
            zero_lanes[s] = 0;
            forbid_zero[s] = 1'b0;
            win_lane_used[s] = 0;
        end
        dw.start = 0;
        dw.blk = 0;
        dw.pair = -1;
        dw.lane_block[0] = -1;
        dw.lane_block[1] = -1;
        dw.gap_at = -1;
        dw.beats = 64;
        dw.first_only = 1'b0;
        dw.spaced = 1'b1;
        dw_first = dw;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        trace = $test$plusargs("trace");
        void'($urandom(seed));
        reset_models();
        run_test(test_name);
    end

endmodule
