// Unit testbench of tru_specbuf
//
// A reference of the pairing, output, window and spoil rules runs beside the
// unit. It takes the cycle in which each block is fully in its macro from the
// macro pins, and predicts every output, answer and event to the cycle.
`timescale 1ns / 1ps

module tru_specbuf_tb;

    reg        clk = 1'b0;
    reg        rst = 1'b1;
    reg        enable0 = 1'b1;
    reg        enable1 = 1'b1;
    reg        in_valid = 1'b0;
    reg [5:0]  in_beat = 6'd0;
    reg        in_stream = 1'b0;
    reg [15:0] in_i = 16'd0;
    reg [15:0] in_q = 16'd0;
    reg        xs0_read = 1'b0;
    reg [1:0]  xs0_slot = 2'd0;
    reg [4:0]  xs0_word = 5'd0;
    reg        xs1_read = 1'b0;
    reg [1:0]  xs1_slot = 2'd0;
    reg [4:0]  xs1_word = 5'd0;
    reg        win_start = 1'b0;
    reg [2:0]  win_blk = 3'd0;
    reg        win_used0 = 1'b0;
    reg        win_used1 = 1'b0;

    wire        spec_valid;
    wire [5:0]  spec_bin;
    wire [2:0]  spec_blk;
    wire [15:0] spec_s0_i;
    wire [15:0] spec_s0_q;
    wire [15:0] spec_s1_i;
    wire [15:0] spec_s1_q;
    wire [63:0] xs0_data;
    wire [63:0] xs1_data;
    wire        win_accept0;
    wire        win_accept1;
    wire [1:0]  win_slot;
    wire        awaiting0;
    wire        awaiting1;
    wire        ev_miss0;
    wire        ev_miss1;
    wire        ev_overrun0;
    wire        ev_overrun1;
    wire        ev_pair;
    wire        ev_win_late0;
    wire        ev_win_late1;
    wire        spoil0;
    wire        spoil1;

    tru_specbuf dut (
        .clk          (clk),
        .rst          (rst),
        .enable0      (enable0),
        .enable1      (enable1),
        .in_valid     (in_valid),
        .in_beat      (in_beat),
        .in_stream    (in_stream),
        .in_i         (in_i),
        .in_q         (in_q),
        .spec_valid   (spec_valid),
        .spec_bin     (spec_bin),
        .spec_blk     (spec_blk),
        .spec_s0_i    (spec_s0_i),
        .spec_s0_q    (spec_s0_q),
        .spec_s1_i    (spec_s1_i),
        .spec_s1_q    (spec_s1_q),
        .xs0_read     (xs0_read),
        .xs0_slot     (xs0_slot),
        .xs0_word     (xs0_word),
        .xs0_data     (xs0_data),
        .xs1_read     (xs1_read),
        .xs1_slot     (xs1_slot),
        .xs1_word     (xs1_word),
        .xs1_data     (xs1_data),
        .win_start    (win_start),
        .win_blk      (win_blk),
        .win_accept0  (win_accept0),
        .win_accept1  (win_accept1),
        .win_slot     (win_slot),
        .win_used0    (win_used0),
        .win_used1    (win_used1),
        .awaiting0    (awaiting0),
        .awaiting1    (awaiting1),
        .ev_miss0     (ev_miss0),
        .ev_miss1     (ev_miss1),
        .ev_overrun0  (ev_overrun0),
        .ev_overrun1  (ev_overrun1),
        .ev_pair      (ev_pair),
        .ev_win_late0 (ev_win_late0),
        .ev_win_late1 (ev_win_late1),
        .spoil0       (spoil0),
        .spoil1       (spoil1)
    );

    always #5 clk = ~clk;

    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task automatic fail(input string what);
        errors = errors + 1;
        $display("ERROR cycle %0d: %s", cycle, what);
        if (errors > 30)
            $fatal(1, "too many errors");
    endtask

    function automatic [15:0] bin_value(input integer id, input integer stream, input integer beat, input integer part);
        reg [31:0] h;
        h = id * 32'd2654435761 + stream * 32'd40503 + beat * 32'd7919 + part * 32'd104729;
        h = h ^ (h >> 13);
        h = h * 32'd1274126177;
        bin_value = h[31:16];
    endfunction

    function automatic [5:0] bitrev6(input [5:0] v);
        bitrev6 = {v[0], v[1], v[2], v[3], v[4], v[5]};
    endfunction

    // ------------------------------------------------------------------
    // Scenario controls
    // ------------------------------------------------------------------

    // Blocks waiting for the FFT, by the cycle in which they are ready
    integer arrival_start [$];
    integer arrival_stream [$];
    reg     align_blocks = 1'b1;
    reg     enable0_target = 1'b1;
    reg     enable1_target = 1'b1;
    reg     rst_target = 1'b1;

    // Automatic windows after each pair: age range, tag error rate and the
    // delay from win_accept to the first cross-spectrum read, which is 77
    // cycles in a real lane. Window starts stay 128 cycles apart, as the
    // decision front end drops earlier ones.
    reg     auto_windows = 1'b0;
    integer window_age_min = 3;
    integer window_age_max = 98;
    integer window_bad_tag = 0;
    integer window_gapped = 0;
    integer xs_delay = 76;
    integer read_spacing = 2;
    integer last_window = -1000;

    // Windows set by hand: ages from a pair's last beat, and the delay of win_used
    integer manual_age = -1;
    integer manual_second_age = -1;
    integer manual_tag_offset = 0;
    integer manual_used = 1;
    integer manual_used_delay = -1;
    reg     manual_once = 1'b0;

    // ------------------------------------------------------------------
    // Reference state, as it stands during the current cycle
    // ------------------------------------------------------------------

    reg     slot_open [0:3];
    reg     slot_has [0:3][0:1];
    reg     slot_done [0:3][0:1];
    reg     slot_complete [0:3];
    reg     slot_present [0:3][0:1];
    reg     slot_miss [0:3][0:1];
    integer slot_tag [0:3];
    integer slot_open_cycle [0:3];
    integer slot_join_cycle [0:3];
    integer slot_block [0:3][0:1];
    integer next_pair = 0;
    integer send_pair = 0;
    integer newest_open = -1000;
    integer newest_stream = 0;
    integer newest_slot = 0;

    // Pairs on their way out
    integer read_start = -1000;
    integer out_start [$];
    integer out_slot [$];
    integer out_tag [$];
    integer out_block0 [$];
    integer out_block1 [$];
    integer out_present0 [$];
    integer out_present1 [$];
    integer out_miss0 [$];
    integer out_miss1 [$];

    // Last pair that has left
    reg     last_valid = 1'b0;
    integer last_tag = 0;
    integer last_end = -1000;
    reg     last_carried [0:1];
    reg     last_answered [0:1];
    integer last_block [0:1];
    integer accepted_tag [0:1];

    // Spoil state of each lane: reads pending by slot, words read in the
    // latest slot, and the window that waits for win_used
    reg     pending_reads [0:1][0:3];
    integer words_read_slot [0:1];
    integer words_read [0:1];
    reg     verdict_wait [0:1];
    integer verdict_slot [0:1];
    reg     verdict_spoiled [0:1];

    // Macro writes are seen at the edge that ends their cycle, so the spoil
    // reference runs half a cycle later on the events kept from that cycle.
    reg     event_valid = 1'b0;
    reg     event_accept [0:1];
    reg     event_reused [0:1];
    reg     event_used [0:1];
    reg     event_win_start = 1'b0;
    integer event_window_slot = 0;
    reg     event_read [0:1];
    integer event_read_slot [0:1];
    integer event_read_word [0:1];
    reg     write_seen [0:1];
    integer write_slot [0:1];
    integer write_word [0:1];

    // Expected outputs one cycle on
    reg     expect_accept [0:1];
    reg     expect_late [0:1];
    reg     expect_window = 1'b0;
    integer expect_slot = 0;
    reg     expect_awaiting [0:1];
    reg     expect_overrun [0:1];
    reg     expect_spoil [0:1];

    // Block source
    integer block_id = -1;
    integer block_beat = -1;
    integer block_stream = 0;
    integer next_id = 0;
    reg     prev_beat0 = 1'b0;
    integer prev_stream = 0;
    integer prev_id = 0;

    // Windows: each accepted one reads words 0 to 31 of its slot in order,
    // one read every read_spacing cycles, and a lane reads its windows one
    // after the other
    integer next_window = 0;
    integer w_lane [int];
    integer w_slot [int];
    integer w_block [int];
    integer w_pair_end [int];
    integer w_accept [int];
    integer w_first_read [int];
    integer w_spacing [int];
    integer w_next_word [int];
    integer w_last_read [int];
    integer w_used_at [int];
    reg     w_stale [int];
    reg     w_spoiled [int];
    integer read_queue [0:1][$];
    integer live_windows [0:1][$];
    integer xs_check_word [0:1][0:2];
    integer xs_check_window [0:1][0:2];
    reg     xs_check_stale [0:1][0:2];
    integer write_cycle [0:1][0:127];
    integer xs_reads = 0;

    // Window driver
    integer window_at = -1;
    integer window2_at = -1;
    integer window_tag = 0;
    integer used_at [0:1];
    reg     rst_before = 1'b1;

    // Done events seen at the macro pins
    reg        done_seen [0:1];
    integer    done_slot [0:1];
    reg [63:0] done_data [0:1];

    // Statistics
    integer pairs_sent = 0;
    integer misses [0:1];
    integer overruns [0:1];
    integer accepts [0:1];
    integer lates [0:1];
    integer spoils [0:1];
    integer stale_reads = 0;
    integer stale_windows = 0;
    integer queue_max = 0;
    integer beats_checked = 0;
    integer single_latency_min = 100000;
    integer single_latency_max = 0;

    integer n;
    integer m;

    initial begin
        for (n = 0; n < 4; n++) begin
            slot_open[n] = 1'b0;
            slot_complete[n] = 1'b0;
            slot_tag[n] = 0;
            slot_open_cycle[n] = -1000;
            slot_join_cycle[n] = -1;
            for (m = 0; m < 2; m++) begin
                slot_has[n][m] = 1'b0;
                slot_done[n][m] = 1'b0;
                slot_present[n][m] = 1'b0;
                slot_miss[n][m] = 1'b0;
                slot_block[n][m] = -1;
                pending_reads[m][n] = 1'b0;
            end
        end
        for (m = 0; m < 2; m++) begin
            last_carried[m] = 1'b0;
            last_answered[m] = 1'b0;
            last_block[m] = -1;
            accepted_tag[m] = 0;
            verdict_wait[m] = 1'b0;
            verdict_slot[m] = 0;
            verdict_spoiled[m] = 1'b0;
            expect_accept[m] = 1'b0;
            expect_late[m] = 1'b0;
            expect_awaiting[m] = 1'b0;
            expect_overrun[m] = 1'b0;
            expect_spoil[m] = 1'b0;
            done_seen[m] = 1'b0;
            done_slot[m] = 0;
            misses[m] = 0;
            overruns[m] = 0;
            accepts[m] = 0;
            lates[m] = 0;
            spoils[m] = 0;
            used_at[m] = -1;
            words_read_slot[m] = 0;
            words_read[m] = 0;
            event_accept[m] = 1'b0;
            event_reused[m] = 1'b0;
            event_used[m] = 1'b0;
            event_read[m] = 1'b0;
            event_read_slot[m] = 0;
            event_read_word[m] = 0;
            write_seen[m] = 1'b0;
            for (n = 0; n < 3; n++)
                xs_check_word[m][n] = -1;
            for (n = 0; n < 128; n++)
                write_cycle[m][n] = -1;
        end
    end

    task automatic reset_reference();
        for (int k = 0; k < 4; k++) begin
            slot_open[k] = 1'b0;
            slot_complete[k] = 1'b0;
            slot_open_cycle[k] = -1000;
            slot_join_cycle[k] = -1;
            for (int s = 0; s < 2; s++) begin
                slot_has[k][s] = 1'b0;
                slot_done[k][s] = 1'b0;
                pending_reads[s][k] = 1'b0;
            end
        end
        next_pair = 0;
        send_pair = 0;
        newest_open = -1000;
        read_start = -1000;
        out_start.delete();
        out_slot.delete();
        out_tag.delete();
        out_block0.delete();
        out_block1.delete();
        out_present0.delete();
        out_present1.delete();
        out_miss0.delete();
        out_miss1.delete();
        last_valid = 1'b0;
        last_tag = 0;
        last_end = -1000;
        for (int s = 0; s < 2; s++) begin
            last_carried[s] = 1'b0;
            last_answered[s] = 1'b0;
            accepted_tag[s] = 0;
            verdict_wait[s] = 1'b0;
            verdict_spoiled[s] = 1'b0;
            words_read_slot[s] = 0;
            words_read[s] = 0;
            expect_accept[s] = 1'b0;
            expect_late[s] = 1'b0;
            expect_awaiting[s] = 1'b0;
            expect_overrun[s] = 1'b0;
            expect_spoil[s] = 1'b0;
            used_at[s] = -1;
            read_queue[s].delete();
            live_windows[s].delete();
            for (int d = 0; d < 3; d++)
                xs_check_word[s][d] = -1;
        end
        expect_window = 1'b0;
        window_at = -1;
        window2_at = -1;
        block_beat = -1;
        prev_beat0 = 1'b0;
        arrival_start.delete();
        arrival_stream.delete();
    endtask

    // Writes of word 31 end a block; the macro pins are read at the edge.
    always @(posedge clk) begin
        done_seen[0] = dut.u_ram0.ce && dut.u_ram0.we && (dut.u_ram0.addr[4:0] == 5'd31);
        done_slot[0] = dut.u_ram0.addr[6:5];
        done_data[0] = dut.u_ram0.wdata;
        done_seen[1] = dut.u_ram1.ce && dut.u_ram1.we && (dut.u_ram1.addr[4:0] == 5'd31);
        done_slot[1] = dut.u_ram1.addr[6:5];
        done_data[1] = dut.u_ram1.wdata;
        write_seen[0] = dut.u_ram0.ce && dut.u_ram0.we;
        write_slot[0] = dut.u_ram0.addr[6:5];
        write_word[0] = dut.u_ram0.addr[4:0];
        write_seen[1] = dut.u_ram1.ce && dut.u_ram1.we;
        write_slot[1] = dut.u_ram1.addr[6:5];
        write_word[1] = dut.u_ram1.addr[4:0];
        if (write_seen[0])
            write_cycle[0][dut.u_ram0.addr] = cycle;
        if (write_seen[1])
            write_cycle[1][dut.u_ram1.addr] = cycle;
        if (!rst && dut.u_write_queue.stored + dut.u_write_queue.head_valid > queue_max)
            queue_max = dut.u_write_queue.stored + dut.u_write_queue.head_valid;
    end

    // ------------------------------------------------------------------
    // One cycle of testbench and reference, at the falling edge
    // ------------------------------------------------------------------

    always @(negedge clk) begin
        integer x;
        x = cycle;

        // Spoils of the last cycle. A write into a slot whose reads are
        // pending spoils the window if the lane has not read that word yet.
        // The pulse comes at once for a window known to be used, or with its
        // win_used, and a window still waiting at the next win_start was gapped.
        for (int s = 0; s < 2; s++) begin
            reg hit;
            reg hit_verdict;
            integer read_so_far;
            expect_spoil[s] = 1'b0;
            read_so_far = (words_read_slot[s] == write_slot[s]) ? words_read[s] : 0;
            hit = event_valid && write_seen[s] && pending_reads[s][write_slot[s]] && write_word[s] >= read_so_far;
            hit_verdict = hit && verdict_wait[s] && verdict_slot[s] == write_slot[s];
            if (event_valid) begin
                expect_spoil[s] = (hit && !hit_verdict) || (event_used[s] && verdict_wait[s] && (verdict_spoiled[s] || hit_verdict));
                if (event_read[s] && event_read_word[s] == 31)
                    pending_reads[s][event_read_slot[s]] = 1'b0;
                if (hit)
                    pending_reads[s][write_slot[s]] = 1'b0;
                if (event_win_start && verdict_wait[s] && !event_used[s])
                    pending_reads[s][verdict_slot[s]] = 1'b0;
                if (event_accept[s] && !event_reused[s])
                    pending_reads[s][event_window_slot] = 1'b1;
                if (event_accept[s]) begin
                    verdict_wait[s] = 1'b1;
                    verdict_slot[s] = event_window_slot;
                    verdict_spoiled[s] = event_reused[s];
                end else if (event_used[s] || event_win_start) begin
                    verdict_wait[s] = 1'b0;
                    verdict_spoiled[s] = 1'b0;
                end else if (hit_verdict) begin
                    verdict_spoiled[s] = 1'b1;
                end
                if (event_read[s]) begin
                    words_read_slot[s] = event_read_slot[s];
                    words_read[s] = event_read_word[s] + 1;
                end else if (event_accept[s] && words_read_slot[s] == event_window_slot) begin
                    words_read[s] = 0;
                end
            end
        end

        rst = rst_target;
        enable0 = enable0_target;
        enable1 = enable1_target;

        // Block source. Like the FFT scheduler it starts a block only on a
        // 64-cycle boundary, and a waiting block of stream 0 goes first.
        in_valid = 1'b0;
        in_beat = 6'd0;
        in_i = 16'd0;
        in_q = 16'd0;
        if (!rst && block_beat < 0 && (x % 64 == 0 || !align_blocks)) begin
            integer pick;
            pick = -1;
            for (int k = 0; k < arrival_start.size(); k++)
                if (pick < 0 && arrival_start[k] <= x && arrival_stream[k] == 0)
                    pick = k;
            for (int k = 0; k < arrival_start.size(); k++)
                if (pick < 0 && arrival_start[k] <= x)
                    pick = k;
            if (pick >= 0) begin
                block_beat = 0;
                block_stream = arrival_stream[pick];
                block_id = next_id;
                next_id = next_id + 1;
                arrival_start.delete(pick);
                arrival_stream.delete(pick);
            end
        end
        if (block_beat >= 0) begin
            in_valid = 1'b1;
            in_beat = block_beat[5:0];
            in_stream = block_stream[0];
            in_i = bin_value(block_id, block_stream, block_beat, 0);
            in_q = bin_value(block_id, block_stream, block_beat, 1);
            block_beat = block_beat + 1;
            if (block_beat == 64)
                block_beat = -1;
        end

        // Cross-spectrum readers
        xs0_read = 1'b0;
        xs1_read = 1'b0;
        for (int s = 0; s < 2; s++) begin
            for (int d = 2; d > 0; d--) begin
                xs_check_word[s][d] = xs_check_word[s][d - 1];
                xs_check_window[s][d] = xs_check_window[s][d - 1];
                xs_check_stale[s][d] = xs_check_stale[s][d - 1];
            end
            xs_check_word[s][0] = -1;
            if (!rst && read_queue[s].size() > 0) begin
                integer id;
                integer word;
                id = read_queue[s][0];
                word = w_next_word[id];
                if (x >= w_first_read[id] + word * w_spacing[id]) begin
                    integer address;
                    address = w_slot[id] * 32 + word;
                    if (s == 0) begin
                        xs0_read = 1'b1;
                        xs0_slot = w_slot[id][1:0];
                        xs0_word = word[4:0];
                    end else begin
                        xs1_read = 1'b1;
                        xs1_slot = w_slot[id][1:0];
                        xs1_word = word[4:0];
                    end
                    // A word written since the window's pair left is stale.
                    xs_check_word[s][0] = word;
                    xs_check_window[s][0] = id;
                    xs_check_stale[s][0] = write_cycle[s][address] > w_pair_end[id];
                    w_next_word[id] = word + 1;
                    w_last_read[id] = x;
                    xs_reads = xs_reads + 1;
                    if (word == 31)
                        void'(read_queue[s].pop_front());
                end
            end
        end

        // Window driver
        win_start = 1'b0;
        win_used0 = (used_at[0] == x);
        win_used1 = (used_at[1] == x);
        if ((window_at == x || window2_at == x) && !rst) begin
            win_start = 1'b1;
            win_blk = window_tag[2:0];
        end

        // Compare the unit with what the reference expects in this cycle.
        // Outputs clear at the first edge of a reset.
        if (rst) begin
            if (rst_before && (spec_valid || ev_pair || win_accept0 || win_accept1 || awaiting0 || awaiting1 || spoil0 || spoil1))
                fail("outputs active during reset");
        end else begin
            reg        beat_due;
            integer    t;
            integer    p;
            reg [15:0] e0_i;
            reg [15:0] e0_q;
            reg [15:0] e1_i;
            reg [15:0] e1_q;
            beat_due = 1'b0;
            t = 0;
            p = 0;
            for (int k = 0; k < out_start.size(); k++) begin
                integer offset;
                offset = x - out_start[k];
                if (offset >= 0 && offset < 127 && offset % 2 == 0) begin
                    beat_due = 1'b1;
                    t = offset / 2;
                    p = k;
                end
            end
            if (beat_due) begin
                e0_i = out_present0[p] ? bin_value(out_block0[p], 0, t, 0) : 16'd0;
                e0_q = out_present0[p] ? bin_value(out_block0[p], 0, t, 1) : 16'd0;
                e1_i = out_present1[p] ? bin_value(out_block1[p], 1, t, 0) : 16'd0;
                e1_q = out_present1[p] ? bin_value(out_block1[p], 1, t, 1) : 16'd0;
                if (!spec_valid || spec_bin != bitrev6(t[5:0]) || spec_blk != out_tag[p][2:0])
                    fail($sformatf("beat %0d of pair %0d: valid %b bin %0d blk %0d", t, out_tag[p], spec_valid, spec_bin, spec_blk));
                else if (spec_s0_i != e0_i || spec_s0_q != e0_q || spec_s1_i != e1_i || spec_s1_q != e1_q)
                    fail($sformatf("beat %0d of pair %0d: lanes %h %h %h %h, expected %h %h %h %h", t, out_tag[p],
                                   spec_s0_i, spec_s0_q, spec_s1_i, spec_s1_q, e0_i, e0_q, e1_i, e1_q));
                beats_checked = beats_checked + 1;
            end else if (spec_valid || spec_bin != 0 || spec_blk != 0 || spec_s0_i != 0 || spec_s0_q != 0 || spec_s1_i != 0 || spec_s1_q != 0) begin
                fail("spec outputs not zero between beats");
            end

            // Events of pairs that end in this cycle
            begin
                reg expect_pair;
                reg expect_miss [0:1];
                expect_pair = 1'b0;
                expect_miss[0] = 1'b0;
                expect_miss[1] = 1'b0;
                for (int k = 0; k < out_start.size(); k++) begin
                    if (x == out_start[k] + 126) begin
                        expect_pair = 1'b1;
                        expect_miss[0] = out_miss0[k];
                        expect_miss[1] = out_miss1[k];
                    end
                end
                if (ev_pair != expect_pair || ev_miss0 != expect_miss[0] || ev_miss1 != expect_miss[1])
                    fail($sformatf("pair events %b %b %b, expected %b %b %b", ev_pair, ev_miss0, ev_miss1,
                                   expect_pair, expect_miss[0], expect_miss[1]));
                if (ev_pair)
                    pairs_sent = pairs_sent + 1;
                if (ev_miss0)
                    misses[0] = misses[0] + 1;
                if (ev_miss1)
                    misses[1] = misses[1] + 1;
            end

            if (ev_overrun0 != expect_overrun[0] || ev_overrun1 != expect_overrun[1])
                fail($sformatf("overrun events %b %b, expected %b %b", ev_overrun0, ev_overrun1, expect_overrun[0], expect_overrun[1]));
            if (ev_overrun0)
                overruns[0] = overruns[0] + 1;
            if (ev_overrun1)
                overruns[1] = overruns[1] + 1;

            if (win_accept0 != expect_accept[0] || win_accept1 != expect_accept[1]
                || ev_win_late0 != expect_late[0] || ev_win_late1 != expect_late[1])
                fail($sformatf("window answer %b %b late %b %b, expected %b %b late %b %b", win_accept0, win_accept1,
                               ev_win_late0, ev_win_late1, expect_accept[0], expect_accept[1], expect_late[0], expect_late[1]));
            if (expect_window && win_slot != expect_slot[1:0])
                fail($sformatf("win_slot %0d, expected %0d", win_slot, expect_slot));
            if (win_accept0)
                accepts[0] = accepts[0] + 1;
            if (win_accept1)
                accepts[1] = accepts[1] + 1;
            if (ev_win_late0)
                lates[0] = lates[0] + 1;
            if (ev_win_late1)
                lates[1] = lates[1] + 1;

            if (awaiting0 != expect_awaiting[0] || awaiting1 != expect_awaiting[1])
                fail($sformatf("awaiting %b %b, expected %b %b", awaiting0, awaiting1, expect_awaiting[0], expect_awaiting[1]));

            // A spoil pulse covers every window of the lane that is still in flight.
            if (spoil0 != expect_spoil[0] || spoil1 != expect_spoil[1])
                fail($sformatf("spoil %b %b, expected %b %b", spoil0, spoil1, expect_spoil[0], expect_spoil[1]));
            for (int s = 0; s < 2; s++) begin
                if (s ? spoil1 : spoil0) begin
                    spoils[s] = spoils[s] + 1;
                    for (int k = 0; k < live_windows[s].size(); k++)
                        if (w_accept[live_windows[s][k]] <= x)
                            w_spoiled[live_windows[s][k]] = 1'b1;
                end
            end

            // Cross-spectrum data two cycles after the read
            for (int s = 0; s < 2; s++) begin
                if (xs_check_word[s][2] >= 0) begin
                    integer    id;
                    integer    b;
                    integer    w;
                    reg [63:0] expected;
                    reg [63:0] got;
                    id = xs_check_window[s][2];
                    b = w_block[id];
                    w = xs_check_word[s][2];
                    got = s ? xs1_data : xs0_data;
                    expected = {bin_value(b, s, 2 * w + 1, 0), bin_value(b, s, 2 * w + 1, 1),
                                bin_value(b, s, 2 * w, 0), bin_value(b, s, 2 * w, 1)};
                    if (xs_check_stale[s][2]) begin
                        stale_reads = stale_reads + 1;
                        w_stale[id] = 1'b1;
                    end
                    else if (got !== expected)
                        fail($sformatf("xs%0d word %0d of slot %0d: %h, expected %h", s, w, w_slot[id], got, expected));
                end
            end
        end

        // A used window that read a stale word must have been spoiled by the
        // time its reads and its win_used are over.
        for (int s = 0; s < 2; s++) begin
            while (live_windows[s].size() > 0) begin
                integer id;
                id = live_windows[s][0];
                if (w_next_word[id] < 32 || x <= w_last_read[id] + 2 || x <= w_used_at[id])
                    break;
                if (w_used_at[id] >= 0 && w_stale[id]) begin
                    stale_windows = stale_windows + 1;
                    if (!w_spoiled[id])
                        fail($sformatf("used window of lane %0d read stale words of slot %0d and was not spoiled", s, w_slot[id]));
                end
                void'(live_windows[s].pop_front());
            end
        end

        // --------------------------------------------------------------
        // Reference: from the state of this cycle to the next
        // --------------------------------------------------------------

        for (int s = 0; s < 2; s++) begin
            expect_overrun[s] = 1'b0;
            expect_accept[s] = 1'b0;
            expect_late[s] = 1'b0;
        end
        expect_window = 1'b0;

        if (rst) begin
            reset_reference();
        end else begin
            reg     accept_now [0:1];
            reg     reused [0:1];

            // Blocks fully in their macro from this cycle on. The last word
            // must belong to the block that the reference placed in the slot.
            for (int s = 0; s < 2; s++) begin
                if (done_seen[s]) begin
                    integer    k;
                    integer    b;
                    reg [63:0] last_word;
                    k = done_slot[s];
                    b = slot_block[k][s];
                    last_word = {bin_value(b, s, 63, 0), bin_value(b, s, 63, 1), bin_value(b, s, 62, 0), bin_value(b, s, 62, 1)};
                    if (slot_open[k] && slot_has[k][s] && done_data[s] == last_word)
                        slot_done[k][s] = 1'b1;
                end
            end

            // Awaiting, from this cycle's state
            for (int s = 0; s < 2; s++) begin
                reg any;
                any = 1'b0;
                for (int k = 0; k < 4; k++)
                    if (slot_open[k] && slot_has[k][s])
                        any = 1'b1;
                expect_awaiting[s] = any || (last_valid && last_carried[s] && !last_answered[s] && (x - last_end) <= 98);
            end

            // Block arrival: beat 0 was at the port in the last cycle. It joins
            // the newest pair exactly 64 cycles after that pair's first block
            // if it is of the other stream, and opens the next pair otherwise.
            if (prev_beat0) begin
                integer s;
                s = prev_stream;
                if (x - newest_open == 64 && newest_stream != s) begin
                    slot_has[newest_slot][s] = 1'b1;
                    slot_block[newest_slot][s] = prev_id;
                    slot_join_cycle[newest_slot] = x;
                end else if (slot_open[next_pair % 4]) begin
                    expect_overrun[s] = 1'b1;
                end else begin
                    integer k;
                    k = next_pair % 4;
                    slot_open[k] = 1'b1;
                    slot_complete[k] = 1'b0;
                    slot_has[k][0] = 1'b0;
                    slot_has[k][1] = 1'b0;
                    slot_has[k][s] = 1'b1;
                    slot_done[k][0] = 1'b0;
                    slot_done[k][1] = 1'b0;
                    slot_open_cycle[k] = x;
                    slot_join_cycle[k] = -1;
                    slot_tag[k] = next_pair % 8;
                    slot_block[k][s] = prev_id;
                    next_pair = next_pair + 1;
                    newest_open = x;
                    newest_stream = s;
                    newest_slot = k;
                end
            end

            // Used windows mark the lane of the last pair, before a new window is taken
            for (int s = 0; s < 2; s++) begin
                reg used;
                used = s ? win_used1 : win_used0;
                if (used && accepted_tag[s] == last_tag)
                    last_answered[s] = 1'b1;
            end

            // Windows, answered from this cycle's state. A slot that a newer
            // block of the lane's stream has taken already spoils the window.
            for (int s = 0; s < 2; s++) begin
                accept_now[s] = 1'b0;
                reused[s] = slot_open[last_tag % 4] && slot_has[last_tag % 4][s];
            end
            event_window_slot = last_tag % 4;
            if (win_start) begin
                integer age;
                age = x - last_end;
                expect_window = 1'b1;
                expect_slot = last_tag % 4;
                for (int s = 0; s < 2; s++) begin
                    reg ok;
                    ok = last_valid && (win_blk == last_tag[2:0]) && age >= 3 && age <= 98 && last_carried[s] && !last_answered[s];
                    expect_accept[s] = ok;
                    expect_late[s] = !ok;
                    accept_now[s] = ok;
                    if (ok)
                        accepted_tag[s] = last_tag;
                end
            end
            for (int s = 0; s < 2; s++) begin
                event_accept[s] = accept_now[s];
                event_reused[s] = reused[s];
            end

            // Send start
            begin
                integer h;
                h = send_pair % 4;
                if (slot_open[h] && slot_complete[h] && (x - read_start >= 127)) begin
                    read_start = x + 1;
                    out_start.push_back(x + 7);
                    out_slot.push_back(h);
                    out_tag.push_back(slot_tag[h]);
                    out_block0.push_back(slot_block[h][0]);
                    out_block1.push_back(slot_block[h][1]);
                    out_present0.push_back(slot_present[h][0]);
                    out_present1.push_back(slot_present[h][1]);
                    out_miss0.push_back(slot_miss[h][0]);
                    out_miss1.push_back(slot_miss[h][1]);
                    send_pair = send_pair + 1;
                    // From beat 0 of a lone block at the port to the first output beat
                    if (slot_join_cycle[h] < 0) begin
                        integer latency;
                        latency = x + 7 - (slot_open_cycle[h] - 1);
                        if (latency < single_latency_min)
                            single_latency_min = latency;
                        if (latency > single_latency_max)
                            single_latency_max = latency;
                    end
                end
            end

            // Completion. The newest pair can still be joined up to 64 cycles
            // after its first block, and a disabled stream is never waited for.
            for (int k = 0; k < 4; k++) begin
                reg closed;
                reg all_done;
                closed = (x - slot_open_cycle[k] >= 65) || (slot_join_cycle[k] >= 0 && x > slot_join_cycle[k]);
                all_done = (slot_done[k][0] || !slot_has[k][0] || !enable0) && (slot_done[k][1] || !slot_has[k][1] || !enable1);
                if (slot_open[k] && !slot_complete[k] && closed && all_done) begin
                    slot_complete[k] = 1'b1;
                    slot_present[k][0] = slot_done[k][0] && enable0;
                    slot_present[k][1] = slot_done[k][1] && enable1;
                    slot_miss[k][0] = !slot_done[k][0] && enable0;
                    slot_miss[k][1] = !slot_done[k][1] && enable1;
                end
            end

            // A pair's last beat: the slot is free and the pair is the last sent
            if (out_start.size() > 0 && x + 1 == out_start[0] + 126) begin
                slot_open[out_slot[0]] = 1'b0;
                last_valid = 1'b1;
                last_tag = out_tag[0];
                last_end = x + 1;
                last_carried[0] = out_present0[0];
                last_carried[1] = out_present1[0];
                last_answered[0] = 1'b0;
                last_answered[1] = 1'b0;
                last_block[0] = out_present0[0] ? out_block0[0] : -1;
                last_block[1] = out_present1[0] ? out_block1[0] : -1;
                if (auto_windows || manual_age >= 0) begin
                    integer age;
                    age = (manual_age >= 0) ? manual_age : $urandom_range(window_age_min, window_age_max);
                    window_at = last_end + age;
                    if (manual_age < 0 && window_at < last_window + 128)
                        window_at = last_window + 128;
                    last_window = window_at;
                    window2_at = (manual_age >= 0 && manual_second_age >= 0) ? last_end + manual_second_age : -1;
                    window_tag = last_tag;
                    if (manual_age >= 0)
                        window_tag = (last_tag + manual_tag_offset) % 8;
                    else if ($urandom_range(99) < window_bad_tag)
                        window_tag = (last_tag + 4) % 8;
                    if (manual_once)
                        manual_age = -1;
                end
            end
            if (out_start.size() > 0 && x >= out_start[0] + 126) begin
                void'(out_start.pop_front());
                void'(out_slot.pop_front());
                void'(out_tag.pop_front());
                void'(out_block0.pop_front());
                void'(out_block1.pop_front());
                void'(out_present0.pop_front());
                void'(out_present1.pop_front());
                void'(out_miss0.pop_front());
                void'(out_miss1.pop_front());
            end

            // Accepted windows report use 62 cycles after win_accept, as the
            // decision front end does, and queue their reads. A gapped window
            // never reaches the cross-spectrum and reads nothing.
            if (expect_accept[0] || expect_accept[1]) begin
                reg gapped;
                gapped = (manual_age >= 0 || manual_once) ? !manual_used : ($urandom_range(99) < window_gapped);
                for (int s = 0; s < 2; s++) begin
                    if (expect_accept[s]) begin
                        integer id;
                        id = next_window;
                        next_window = next_window + 1;
                        w_lane[id] = s;
                        w_slot[id] = last_tag % 4;
                        w_block[id] = last_block[s];
                        w_pair_end[id] = last_end;
                        w_accept[id] = x + 1;
                        w_first_read[id] = x + 2 + xs_delay;
                        w_spacing[id] = read_spacing;
                        w_next_word[id] = 0;
                        w_last_read[id] = -1;
                        w_stale[id] = 1'b0;
                        w_spoiled[id] = 1'b0;
                        w_used_at[id] = -1;
                        if (!gapped) begin
                            used_at[s] = (manual_used_delay >= 0) ? x + manual_used_delay : x + 63;
                            w_used_at[id] = used_at[s];
                            read_queue[s].push_back(id);
                        end else begin
                            w_next_word[id] = 32;
                        end
                        live_windows[s].push_back(id);
                    end
                end
            end
        end

        // Events of this cycle for the spoil reference
        event_valid = !rst;
        event_win_start = win_start;
        event_used[0] = win_used0;
        event_used[1] = win_used1;
        event_read[0] = xs0_read;
        event_read_slot[0] = xs0_slot;
        event_read_word[0] = xs0_word;
        event_read[1] = xs1_read;
        event_read_slot[1] = xs1_slot;
        event_read_word[1] = xs1_word;
        if (rst) begin
            event_accept[0] = 1'b0;
            event_accept[1] = 1'b0;
        end

        rst_before = rst;
        prev_beat0 = in_valid && (in_beat == 6'd0);
        prev_stream = in_stream;
        prev_id = block_id;
    end

    // ------------------------------------------------------------------
    // Scenarios
    // ------------------------------------------------------------------

    task automatic wait_cycles(input integer count);
        repeat (count) @(negedge clk);
    endtask

    function automatic bit reference_busy();
        reference_busy = arrival_start.size() > 0 || block_beat >= 0 || out_start.size() > 0
            || live_windows[0].size() > 0 || live_windows[1].size() > 0;
        for (int k = 0; k < 4; k++)
            if (slot_open[k])
                reference_busy = 1'b1;
    endfunction

    task automatic wait_idle();
        while (reference_busy())
            wait_cycles(1);
        wait_cycles(300);
    endtask

    // Blocks of one stream ready from a start cycle on, every period cycles
    task automatic add_blocks(input integer stream, input integer first, input integer period, input integer count);
        for (int b = 0; b < count; b++) begin
            integer at;
            integer place;
            at = first + b * period;
            place = arrival_start.size();
            for (int k = arrival_start.size() - 1; k >= 0; k--)
                if (arrival_start[k] > at)
                    place = k;
            arrival_start.insert(place, at);
            arrival_stream.insert(place, stream);
        end
    endtask

    task automatic report_phase(input string name);
        $display("%-26s cycle %6d  pairs %4d  miss %0d/%0d  overrun %0d/%0d  accept %0d/%0d  late %0d/%0d  spoil %0d/%0d  queue max %0d",
                 name, cycle, pairs_sent, misses[0], misses[1], overruns[0], overruns[1],
                 accepts[0], accepts[1], lates[0], lates[1], spoils[0], spoils[1], queue_max);
    endtask

    integer phase_misses [0:1];
    integer phase_spoils [0:1];
    integer phase_pairs;
    integer phase_overruns;
    integer phase_accepts;
    integer phase_lates;

    task automatic mark_phase();
        phase_misses[0] = misses[0];
        phase_misses[1] = misses[1];
        phase_spoils[0] = spoils[0];
        phase_spoils[1] = spoils[1];
        phase_pairs = pairs_sent;
        phase_overruns = overruns[0] + overruns[1];
        phase_accepts = accepts[0] + accepts[1];
        phase_lates = lates[0] + lates[1];
        single_latency_min = 100000;
        single_latency_max = 0;
    endtask

    task automatic expect_counts(input string name, input integer pairs, input integer miss0, input integer miss1);
        if (pairs_sent - phase_pairs != pairs || misses[0] - phase_misses[0] != miss0 || misses[1] - phase_misses[1] != miss1)
            fail($sformatf("%s: %0d pairs, misses %0d %0d, expected %0d pairs, misses %0d %0d", name, pairs_sent - phase_pairs,
                           misses[0] - phase_misses[0], misses[1] - phase_misses[1], pairs, miss0, miss1));
    endtask

    task automatic expect_spoils(input string name, input integer spoil0_count, input integer spoil1_count);
        if (spoils[0] - phase_spoils[0] != spoil0_count || spoils[1] - phase_spoils[1] != spoil1_count)
            fail($sformatf("%s: spoils %0d %0d, expected %0d %0d", name, spoils[0] - phase_spoils[0],
                           spoils[1] - phase_spoils[1], spoil0_count, spoil1_count));
    endtask

    // Stream 0 ready every 128 cycles from a 64-cycle boundary, stream 1 from
    // a lag on, count blocks each
    task automatic lagged_streams(input string name, input integer lag, input integer count,
                                  input integer pairs, input integer miss0, input integer miss1);
        integer t0;
        mark_phase();
        t0 = (cycle / 64 + 3) * 64;
        add_blocks(0, t0, 128, count);
        add_blocks(1, t0 + lag, 128, count);
        wait_idle();
        report_phase(name);
        expect_counts(name, pairs, miss0, miss1);
        expect_spoils(name, 0, 0);
    endtask

    initial begin
        integer t0;
        string  name;

        wait_cycles(5);
        rst_target = 1'b0;
        wait_cycles(10);

        // Both streams at the full rate, stream 1 one slot behind
        mark_phase();
        auto_windows = 1'b1;
        t0 = cycle + 10;
        add_blocks(0, t0, 128, 40);
        add_blocks(1, t0 + 64, 128, 40);
        wait_idle();
        report_phase("paired, full rate");
        expect_counts("paired, full rate", 40, 0, 0);
        expect_spoils("paired, full rate", 0, 0);

        // Stream 1 silent: each pair completes once its block is written,
        // 64 cycles of arrival and the queue wait after the block's beat 0
        mark_phase();
        t0 = cycle + 10;
        add_blocks(0, t0, 128, 10);
        wait_idle();
        report_phase("stream 1 missing");
        $display("  lone block beat 0 to first output beat: %0d to %0d cycles", single_latency_min, single_latency_max);
        expect_counts("stream 1 missing", 10, 0, 10);
        if (single_latency_max > 64 + 34 + 12)
            fail($sformatf("a lone block took %0d cycles to its first output beat", single_latency_max));

        // Stream 1 behind by 192 cycles, or ready 129 cycles behind and so
        // started 192 behind: it joins the next stream 0 block's pair, and
        // only the first and last pairs lack a block.
        lagged_streams("stream 1 lags 192", 192, 12, 13, 1, 1);
        lagged_streams("stream 1 lags 129", 129, 12, 13, 1, 1);

        // Stream 1 ready 200 cycles behind waits for stream 0 and starts 320
        // behind, one slot after the stream 0 block ready 256 behind.
        lagged_streams("stream 1 lags 200", 200, 12, 14, 2, 2);

        // Stream 1 one slot ahead: stream 0 joins its pairs
        lagged_streams("stream 1 leads", -64, 12, 12, 0, 0);

        // Stream 1 skips one block: only that pair misses it
        mark_phase();
        t0 = cycle + 10;
        add_blocks(0, t0, 128, 12);
        add_blocks(1, t0 + 64, 128, 3);
        add_blocks(1, t0 + 64 + 4 * 128, 128, 8);
        wait_idle();
        report_phase("stream 1 skips a block");
        expect_counts("stream 1 skips a block", 12, 0, 1);
        expect_spoils("stream 1 skips a block", 0, 0);

        // Stream 1 disabled, then its blocks come anyway
        mark_phase();
        enable1_target = 1'b0;
        t0 = cycle + 10;
        add_blocks(0, t0, 128, 8);
        add_blocks(1, t0 + 64 + 512, 128, 4);
        wait_idle();
        report_phase("stream 1 disabled");
        expect_counts("stream 1 disabled", 8, 0, 0);

        // Blocks of the disabled stream one slot ahead: each opens a pair that
        // must stay open for the stream 0 block 64 cycles later
        mark_phase();
        t0 = cycle + 10;
        add_blocks(1, t0, 128, 6);
        add_blocks(0, t0 + 64, 128, 6);
        wait_idle();
        report_phase("stream 1 disabled, ahead");
        expect_counts("stream 1 disabled, ahead", 6, 0, 0);
        enable1_target = 1'b1;

        // One stream at twice the output rate: slots fill up and blocks drop.
        // A freed slot is taken by the next block before the window for its
        // old pair comes, so those windows are spoiled on acceptance.
        mark_phase();
        window_age_min = 90;
        window_age_max = 90;
        enable1_target = 1'b0;
        t0 = cycle + 10;
        add_blocks(0, t0, 64, 24);
        wait_idle();
        enable1_target = 1'b1;
        enable0_target = 1'b0;
        t0 = cycle + 10;
        add_blocks(1, t0, 64, 24);
        wait_idle();
        enable0_target = 1'b1;
        report_phase("overrun");
        if (overruns[0] == 0 || overruns[1] == 0)
            fail("no overrun seen on one of the streams");
        if (spoils[0] == phase_spoils[0] || spoils[1] == phase_spoils[1])
            fail("no window spoiled on acceptance in the overrun traffic");

        // Window rules, one pair each, windows set by hand
        auto_windows = 1'b0;
        for (int c = 0; c < 9; c++) begin
            integer expect_accepts;
            integer expect_lates;
            mark_phase();
            manual_tag_offset = 0;
            manual_second_age = -1;
            manual_used = 1;
            manual_used_delay = -1;
            case (c)
                0: begin manual_age = 2; expect_accepts = 0; expect_lates = 2; end
                1: begin manual_age = 3; expect_accepts = 2; expect_lates = 0; end
                2: begin manual_age = 98; expect_accepts = 2; expect_lates = 0; end
                3: begin manual_age = 99; expect_accepts = 0; expect_lates = 2; end
                4: begin manual_age = 40; manual_tag_offset = 1; expect_accepts = 0; expect_lates = 2; end
                5: begin manual_age = 40; manual_tag_offset = 4; expect_accepts = 0; expect_lates = 2; end
                // Used early, so a second window for the pair is a repeat
                6: begin manual_age = 30; manual_second_age = 90; manual_used_delay = 5; expect_accepts = 2; expect_lates = 2; end
                // Gapped, so the second window is taken
                7: begin manual_age = 30; manual_second_age = 90; manual_used = 0; expect_accepts = 4; expect_lates = 0; end
                // Stream 1 missed the pair, so only lane 0 can take it
                default: begin manual_age = 50; expect_accepts = 1; expect_lates = 1; end
            endcase
            xs_delay = 0;
            t0 = cycle + 10;
            add_blocks(0, t0, 128, 1);
            if (c != 8)
                add_blocks(1, t0 + 64, 128, 1);
            wait_idle();
            if (accepts[0] + accepts[1] - phase_accepts != expect_accepts || lates[0] + lates[1] - phase_lates != expect_lates)
                fail($sformatf("window case %0d: %0d accepts and %0d lates, expected %0d and %0d", c,
                               accepts[0] + accepts[1] - phase_accepts, lates[0] + lates[1] - phase_lates, expect_accepts, expect_lates));
            expect_spoils("window rules", 0, 0);
        end
        manual_age = -1;
        manual_used_delay = -1;
        report_phase("window rules");

        // Forced spoil: one window on the first pair with its reads slowed to
        // one every 16 cycles, so that pair 4 takes the slot while they run.
        // The window is used before the slot is taken, used after it (the
        // spoil waits for win_used), or gapped (no spoil).
        for (int c = 0; c < 3; c++) begin
            name = $sformatf("forced spoil %0d", c);
            mark_phase();
            manual_age = 30;
            manual_once = 1'b1;
            manual_used = (c != 2);
            manual_used_delay = (c == 1) ? 400 : -1;
            read_spacing = 16;
            xs_delay = 76;
            t0 = cycle + 10;
            add_blocks(0, t0, 128, 8);
            add_blocks(1, t0 + 64, 128, 8);
            wait_idle();
            report_phase(name);
            expect_counts(name, 8, 0, 0);
            expect_spoils(name, (c == 2) ? 0 : 1, (c == 2) ? 0 : 1);
        end
        read_spacing = 2;

        // A slot taken and fully rewritten before the window for its old pair
        // comes: five lone blocks fill the slots and keep the output busy, a
        // sixth is put in right after the second pair has left, and the window
        // for that pair comes at age 98
        mark_phase();
        enable1_target = 1'b0;
        manual_used = 1;
        manual_used_delay = -1;
        t0 = cycle + 10;
        add_blocks(0, t0, 64, 5);
        while (!(last_valid && last_end > t0))
            wait_cycles(1);
        t0 = last_end;
        manual_age = 98;
        while (last_end == t0)
            wait_cycles(1);
        align_blocks = 1'b0;
        add_blocks(0, cycle, 64, 1);
        wait_cycles(2);
        align_blocks = 1'b1;
        wait_idle();
        enable1_target = 1'b1;
        report_phase("slot reused before window");
        expect_counts("slot reused before window", 6, 0, 0);
        expect_spoils("slot reused before window", 1, 0);

        manual_once = 1'b0;
        manual_age = -1;
        manual_used = 1;
        manual_used_delay = -1;

        // Worst alignment of reads and writes: the cross-spectrum bursts of
        // both lanes are swept over every phase of the frame
        mark_phase();
        auto_windows = 1'b1;
        window_bad_tag = 0;
        window_gapped = 0;
        for (int sweep = 0; sweep < 128; sweep++) begin
            window_age_min = 3 + (sweep % 64);
            window_age_max = window_age_min;
            xs_delay = (sweep < 64) ? 4 : 68;
            t0 = cycle + 10;
            add_blocks(0, t0, 128, 5);
            add_blocks(1, t0 + 64, 128, 5);
            wait_idle();
        end
        report_phase("read phase sweep");
        expect_spoils("read phase sweep", 0, 0);

        // The same with the FFT order ----0110 (eight slots, stream 1 twice in a row)
        mark_phase();
        for (int sweep = 0; sweep < 64; sweep++) begin
            window_age_min = 3 + (sweep % 32) * 2;
            window_age_max = window_age_min;
            xs_delay = (sweep < 32) ? 4 : 68;
            t0 = cycle + 10;
            for (int period = 0; period < 3; period++) begin
                add_blocks(0, t0 + 512 * period + 256, 128, 1);
                add_blocks(1, t0 + 512 * period + 320, 128, 1);
                add_blocks(1, t0 + 512 * period + 384, 128, 1);
                add_blocks(0, t0 + 512 * period + 448, 128, 1);
            end
            wait_idle();
        end
        report_phase("order ----0110 sweep");
        expect_spoils("order ----0110 sweep", 0, 0);

        // Random traffic: full rate, stray gaps, skipped blocks, bad tags and
        // gapped windows. Any window that reads a reused slot must be spoiled.
        mark_phase();
        window_age_min = 1;
        window_age_max = 104;
        xs_delay = 76;
        window_bad_tag = 10;
        window_gapped = 10;
        t0 = cycle + 10;
        for (int b = 0; b < 150; b++) begin
            integer gap;
            gap = ($urandom_range(99) < 10) ? 64 : 0;
            add_blocks(0, t0, 128, 1);
            if ($urandom_range(99) >= 5)
                add_blocks(1, t0 + 64, 128, 1);
            t0 = t0 + 128 + gap;
        end
        wait_idle();
        report_phase("random traffic");

        // Independent streams: each is ready at least 128 cycles after its
        // last block, up to 100 cycles later, or a frame later now and then,
        // so the scheduler's alignment decides which slot each block gets
        mark_phase();
        for (int s = 0; s < 2; s++) begin
            t0 = cycle + 10 + s * $urandom_range(127);
            for (int b = 0; b < 150; b++) begin
                add_blocks(s, t0, 128, 1);
                t0 = t0 + 128 + $urandom_range(100) + (($urandom_range(99) < 5) ? 128 : 0);
            end
        end
        wait_idle();
        report_phase("independent streams");

        // Reset in the middle of traffic
        t0 = cycle + 10;
        add_blocks(0, t0, 128, 6);
        add_blocks(1, t0 + 64, 128, 6);
        wait_cycles(400);
        rst_target = 1'b1;
        wait_cycles(4);
        rst_target = 1'b0;
        wait_cycles(5);
        mark_phase();
        t0 = cycle + 10;
        add_blocks(0, t0, 128, 6);
        add_blocks(1, t0 + 64, 128, 6);
        wait_idle();
        report_phase("after reset");
        expect_counts("after reset", 6, 0, 0);

        $display("beats checked %0d, cross-spectrum reads %0d, stale reads %0d in %0d used windows, queue max %0d of %0d",
                 beats_checked, xs_reads, stale_reads, stale_windows, queue_max, dut.QUEUE_DEPTH);
        if (errors == 0)
            $display("PASS tru_specbuf_tb");
        else
            $fatal(1, "FAIL tru_specbuf_tb: %0d errors", errors);
        $finish;
    end

endmodule
