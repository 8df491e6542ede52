// Spectra buffer. We pack each rotated block two bins a word and queue the
// words for macro s (stream s), in the slot of its pair. A block joins the
// newest pair when it is of the other stream and starts exactly one FFT slot
// (64 cycles) after that pair's first block, and otherwise opens a pair of its
// own. A complete pair leaves as 64 beats on every second cycle and then
// serves the window checks until the next pair has left. At each macro
// cross-spectrum reads come first, output reads second, and the queue head
// takes the cycles that are left.
module tru_specbuf #(
    parameter QUEUE_DEPTH = 20
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable0,
    input  wire        enable1,
    input  wire        in_valid,
    input  wire [5:0]  in_beat,
    input  wire        in_stream,
    input  wire [15:0] in_i,
    input  wire [15:0] in_q,
    output reg         spec_valid,
    output reg  [5:0]  spec_bin,
    output reg  [2:0]  spec_blk,
    output reg  [15:0] spec_s0_i,
    output reg  [15:0] spec_s0_q,
    output reg  [15:0] spec_s1_i,
    output reg  [15:0] spec_s1_q,
    input  wire        xs0_read,
    input  wire [1:0]  xs0_slot,
    input  wire [4:0]  xs0_word,
    output reg  [63:0] xs0_data,
    input  wire        xs1_read,
    input  wire [1:0]  xs1_slot,
    input  wire [4:0]  xs1_word,
    output reg  [63:0] xs1_data,
    input  wire        win_start,
    input  wire [2:0]  win_blk,
    output reg         win_accept0,
    output reg         win_accept1,
    output reg  [1:0]  win_slot,
    input  wire        win_used0,
    input  wire        win_used1,
    output reg         awaiting0,
    output reg         awaiting1,
    output reg         ev_miss0,
    output reg         ev_miss1,
    output reg         ev_overrun0,
    output reg         ev_overrun1,
    output reg         ev_pair,
    output reg         ev_win_late0,
    output reg         ev_win_late1,
    output reg         spoil0,
    output reg         spoil1
);

    // The last beat of a pair is at the port in cycle L and win_start comes
    // two cycles after dec_first was at its port, so the window rule of 1 to
    // 96 cycles from L to dec_first is 3 to 98 on the age counter.
    localparam [6:0] WINDOW_AGE_FIRST = 7'd3;
    localparam [6:0] WINDOW_AGE_LAST = 7'd98;
    localparam [6:0] OUTPUT_START = 7'd4;

    // A block that starts JOIN_AGE cycles after the newest pair's first block
    // can join it. The age counter stops at JOIN_PASSED.
    localparam [6:0] JOIN_AGE = 7'd64;
    localparam [6:0] JOIN_PASSED = 7'd65;

    // Input registers
    reg        beat_valid;
    reg [5:0]  beat_index;
    reg        beat_stream;
    reg [15:0] beat_i;
    reg [15:0] beat_q;

    always @(posedge clk) begin
        if (rst)
            beat_valid <= 1'b0;
        else
            beat_valid <= in_valid;
    end

    always @(posedge clk) begin
        beat_index <= in_beat;
        beat_stream <= in_stream;
        beat_i <= in_i;
        beat_q <= in_q;
    end

    // Pair slots
    reg [3:0] slot_open;
    reg [3:0] slot_has0;
    reg [3:0] slot_has1;
    reg [3:0] slot_done0;
    reg [3:0] slot_done1;
    reg [3:0] slot_complete;
    reg [3:0] slot_present0;
    reg [3:0] slot_present1;
    reg [3:0] slot_miss0;
    reg [3:0] slot_miss1;
    reg [3:0] slot_tag_high;

    reg [2:0] next_pair;
    reg [2:0] send_pair;

    // Newest pair
    reg [6:0] newest_age;
    reg       newest_stream;
    reg       newest_joined;

    wire [1:0] newest_slot = next_pair[1:0] - 2'd1;
    wire [3:0] newest_mask = 4'b0001 << newest_slot;
    wire       newest_closed = newest_joined || (newest_age == JOIN_PASSED);

    // Block arrival
    wire       block_arrives = beat_valid && (beat_index == 6'd0);
    wire       block_joins = block_arrives && (newest_age == JOIN_AGE) && (beat_stream != newest_stream);
    wire       open_blocked = slot_open[next_pair[1:0]];
    wire       block_opens = block_arrives && !block_joins && !open_blocked;
    wire       block_dropped = block_arrives && !block_joins && open_blocked;
    wire [1:0] block_target = block_joins ? newest_slot : next_pair[1:0];
    wire [3:0] join_mask = block_joins ? (4'b0001 << newest_slot) : 4'b0000;
    wire [3:0] open_mask = block_opens ? (4'b0001 << next_pair[1:0]) : 4'b0000;

    always @(posedge clk) begin
        if (rst) begin
            newest_age <= JOIN_PASSED;
            newest_stream <= 1'b0;
            newest_joined <= 1'b0;
        end else if (block_opens) begin
            newest_age <= 7'd1;
            newest_stream <= beat_stream;
            newest_joined <= 1'b0;
        end else begin
            if (newest_age != JOIN_PASSED)
                newest_age <= newest_age + 7'd1;
            if (block_joins)
                newest_joined <= 1'b1;
        end
    end

    // Block being received
    reg        block_accepted;
    reg [1:0]  block_slot;
    reg        block_stream;
    reg [31:0] even_half;

    always @(posedge clk) begin
        if (rst)
            block_accepted <= 1'b0;
        else if (block_arrives)
            block_accepted <= !block_dropped;
        else if (beat_valid && beat_index == 6'd63)
            block_accepted <= 1'b0;
    end

    always @(posedge clk) begin
        if (block_arrives) begin
            block_slot <= block_target;
            block_stream <= beat_stream;
        end
    end

    always @(posedge clk) begin
        if (beat_valid && !beat_index[0])
            even_half <= {beat_i, beat_q};
    end

    // Write queue: {stream, slot, word, last, data}
    wire        queue_push = beat_valid && beat_index[0] && block_accepted;
    wire [72:0] queue_push_data = {block_stream, block_slot, beat_index[5:1], beat_index == 6'd63, beat_i, beat_q, even_half};
    wire [72:0] queue_head;
    wire        queue_empty;
    wire        queue_full;
    wire        queue_pop;

    tru_write_queue #(
        .WIDTH (73),
        .DEPTH (QUEUE_DEPTH)
    ) u_write_queue (
        .clk       (clk),
        .rst       (rst),
        .push      (queue_push),
        .push_data (queue_push_data),
        .pop       (queue_pop),
        .head_data (queue_head),
        .empty     (queue_empty),
        .full      (queue_full)
    );

    wire        head_stream = queue_head[72];
    wire [1:0]  head_slot = queue_head[71:70];
    wire [4:0]  head_word = queue_head[69:65];
    wire        head_last = queue_head[64];
    wire [63:0] head_data = queue_head[63:0];

    // Read side of the pair being sent
    reg       read_busy;
    reg [6:0] read_step;
    reg [1:0] read_slot;
    reg [2:0] read_tag;
    reg [1:0] read_present;
    reg [1:0] read_miss;
    reg [5:0] read_next0;
    reg [5:0] read_next1;

    wire [1:0] send_slot = send_pair[1:0];
    wire       send_start = slot_open[send_slot] && slot_complete[send_slot] && (!read_busy || read_step == 7'd127);

    // Word m is due from step 4m and must be read by step 4m + 3.
    reg due0;
    reg due1;

    // Macro access, by priority
    wire out_read0 = due0 && !xs0_read;
    wire out_read1 = due1 && !xs1_read;
    wire write0 = !queue_empty && !head_stream && !xs0_read && !out_read0;
    wire write1 = !queue_empty && head_stream && !xs1_read && !out_read1;

    assign queue_pop = write0 || write1;

    // A block of a stream disabled before its pair completes is still written
    // out while the pair is held, as the queue wait is far shorter than a pair's
    // output.
    wire       block_done0 = write0 && head_last;
    wire       block_done1 = write1 && head_last;
    wire [3:0] done_mask = 4'b0001 << head_slot;

    wire [6:0]  ram0_addr = xs0_read ? {xs0_slot, xs0_word} : (out_read0 ? {read_slot, read_next0[4:0]} : {head_slot, head_word});
    wire [6:0]  ram1_addr = xs1_read ? {xs1_slot, xs1_word} : (out_read1 ? {read_slot, read_next1[4:0]} : {head_slot, head_word});
    wire [63:0] ram0_rdata;
    wire [63:0] ram1_rdata;

    tru_sram_128x64 u_ram0 (
        .clk   (clk),
        .ce    (xs0_read || out_read0 || write0),
        .we    (write0),
        .addr  (ram0_addr),
        .wdata (head_data),
        .rdata (ram0_rdata)
    );

    tru_sram_128x64 u_ram1 (
        .clk   (clk),
        .ce    (xs1_read || out_read1 || write1),
        .we    (write1),
        .addr  (ram1_addr),
        .wdata (head_data),
        .rdata (ram1_rdata)
    );

    // Cross-spectrum read data
    reg xs0_pending;
    reg xs1_pending;

    always @(posedge clk) begin
        if (rst) begin
            xs0_pending <= 1'b0;
            xs1_pending <= 1'b0;
        end else begin
            xs0_pending <= xs0_read;
            xs1_pending <= xs1_read;
        end
    end

    always @(posedge clk) begin
        if (xs0_pending)
            xs0_data <= ram0_rdata;
        if (xs1_pending)
            xs1_data <= ram1_rdata;
    end

    // Slot completion. Only the newest pair can still take a block, until its
    // join cycle has passed. A disabled stream's block is never waited for.
    reg [3:0] slot_set_complete;

    integer k;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            slot_set_complete[k] = slot_open[k] && !slot_complete[k]
                && (newest_closed || !newest_mask[k])
                && (slot_done0[k] || !slot_has0[k] || !enable0)
                && (slot_done1[k] || !slot_has1[k] || !enable1);
        end
    end

    // Output side
    reg       out_busy;
    reg [6:0] out_step;
    reg [1:0] out_slot;
    reg [2:0] out_tag;
    reg [1:0] out_present;
    reg [1:0] out_miss;

    wire       out_last_beat = out_busy && (out_step == 7'd126);
    wire [3:0] free_mask = out_last_beat ? (4'b0001 << out_slot) : 4'b0000;

    // Slot state
    always @(posedge clk) begin
        if (rst) begin
            slot_open <= 4'd0;
            slot_has0 <= 4'd0;
            slot_has1 <= 4'd0;
            slot_done0 <= 4'd0;
            slot_done1 <= 4'd0;
            slot_complete <= 4'd0;
            slot_present0 <= 4'd0;
            slot_present1 <= 4'd0;
            slot_miss0 <= 4'd0;
            slot_miss1 <= 4'd0;
            slot_tag_high <= 4'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (open_mask[k]) begin
                    slot_open[k] <= 1'b1;
                    slot_has0[k] <= !beat_stream;
                    slot_has1[k] <= beat_stream;
                    slot_done0[k] <= 1'b0;
                    slot_done1[k] <= 1'b0;
                    slot_complete[k] <= 1'b0;
                    slot_tag_high[k] <= next_pair[2];
                end else begin
                    if (free_mask[k])
                        slot_open[k] <= 1'b0;
                    if (join_mask[k] && !beat_stream)
                        slot_has0[k] <= 1'b1;
                    if (join_mask[k] && beat_stream)
                        slot_has1[k] <= 1'b1;
                    if (block_done0 && done_mask[k])
                        slot_done0[k] <= 1'b1;
                    if (block_done1 && done_mask[k])
                        slot_done1[k] <= 1'b1;
                    if (slot_set_complete[k]) begin
                        slot_complete[k] <= 1'b1;
                        slot_present0[k] <= slot_done0[k] && enable0;
                        slot_present1[k] <= slot_done1[k] && enable1;
                        slot_miss0[k] <= !slot_done0[k] && enable0;
                        slot_miss1[k] <= !slot_done1[k] && enable1;
                    end
                end
            end
        end
    end

    // Pair numbers
    always @(posedge clk) begin
        if (rst) begin
            next_pair <= 3'd0;
            send_pair <= 3'd0;
        end else begin
            if (block_opens)
                next_pair <= next_pair + 3'd1;
            if (send_start)
                send_pair <= send_pair + 3'd1;
        end
    end

    // Read side
    always @(posedge clk) begin
        if (rst) begin
            read_busy <= 1'b0;
            read_step <= 7'd0;
            read_next0 <= 6'd0;
            read_next1 <= 6'd0;
        end else if (send_start) begin
            read_busy <= 1'b1;
            read_step <= 7'd0;
            read_next0 <= 6'd0;
            read_next1 <= 6'd0;
        end else if (read_busy) begin
            read_busy <= (read_step != 7'd127);
            read_step <= read_step + 7'd1;
            if (out_read0)
                read_next0 <= read_next0 + 6'd1;
            if (out_read1)
                read_next1 <= read_next1 + 6'd1;
        end
    end

    // Due flags of the next cycle
    wire [6:0] step_next = read_step + 7'd1;
    wire [5:0] next0_after = read_next0 + {5'd0, out_read0};
    wire [5:0] next1_after = read_next1 + {5'd0, out_read1};
    wire       read_continues = read_busy && (read_step != 7'd127);

    always @(posedge clk) begin
        if (rst) begin
            due0 <= 1'b0;
            due1 <= 1'b0;
        end else if (send_start) begin
            due0 <= slot_present0[send_slot];
            due1 <= slot_present1[send_slot];
        end else begin
            due0 <= read_continues && read_present[0] && (next0_after <= {1'b0, step_next[6:2]});
            due1 <= read_continues && read_present[1] && (next1_after <= {1'b0, step_next[6:2]});
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_present <= 2'd0;
            read_miss <= 2'd0;
        end else if (send_start) begin
            read_present <= {slot_present1[send_slot], slot_present0[send_slot]};
            read_miss <= {slot_miss1[send_slot], slot_miss0[send_slot]};
        end
    end

    always @(posedge clk) begin
        if (send_start) begin
            read_slot <= send_slot;
            read_tag <= {slot_tag_high[send_slot], send_slot};
        end
    end

    // Output words, two per lane, word m in buffer m mod 2
    reg        fill0_valid;
    reg        fill0_index;
    reg        fill1_valid;
    reg        fill1_index;
    reg [63:0] lane0_word0;
    reg [63:0] lane0_word1;
    reg [63:0] lane1_word0;
    reg [63:0] lane1_word1;

    always @(posedge clk) begin
        if (rst) begin
            fill0_valid <= 1'b0;
            fill1_valid <= 1'b0;
        end else begin
            fill0_valid <= out_read0;
            fill1_valid <= out_read1;
        end
    end

    always @(posedge clk) begin
        fill0_index <= read_next0[0];
        fill1_index <= read_next1[0];
    end

    always @(posedge clk) begin
        if (fill0_valid && !fill0_index)
            lane0_word0 <= ram0_rdata;
        if (fill0_valid && fill0_index)
            lane0_word1 <= ram0_rdata;
        if (fill1_valid && !fill1_index)
            lane1_word0 <= ram1_rdata;
        if (fill1_valid && fill1_index)
            lane1_word1 <= ram1_rdata;
    end

    // Output side starts so that word m is loaded at step 4m + 5.
    always @(posedge clk) begin
        if (rst) begin
            out_busy <= 1'b0;
            out_step <= 7'd0;
            out_present <= 2'd0;
            out_miss <= 2'd0;
        end else if (read_busy && read_step == OUTPUT_START) begin
            out_busy <= 1'b1;
            out_step <= 7'd0;
            out_present <= read_present;
            out_miss <= read_miss;
        end else if (out_busy) begin
            out_busy <= (out_step != 7'd127);
            out_step <= out_step + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (read_busy && read_step == OUTPUT_START) begin
            out_slot <= read_slot;
            out_tag <= read_tag;
        end
    end

    // Spectra outputs: beat t = out_step / 2, word t / 2, half t mod 2
    wire [5:0]  out_beat = out_step[6:1];
    wire [63:0] lane0_word = out_step[2] ? lane0_word1 : lane0_word0;
    wire [63:0] lane1_word = out_step[2] ? lane1_word1 : lane1_word0;
    wire [31:0] lane0_bin = out_step[1] ? lane0_word[63:32] : lane0_word[31:0];
    wire [31:0] lane1_bin = out_step[1] ? lane1_word[63:32] : lane1_word[31:0];
    wire        out_beat_now = out_busy && !out_step[0];

    always @(posedge clk) begin
        if (rst || !out_beat_now) begin
            spec_valid <= 1'b0;
            spec_bin <= 6'd0;
            spec_blk <= 3'd0;
            spec_s0_i <= 16'd0;
            spec_s0_q <= 16'd0;
            spec_s1_i <= 16'd0;
            spec_s1_q <= 16'd0;
        end else begin
            spec_valid <= 1'b1;
            spec_bin <= {out_beat[0], out_beat[1], out_beat[2], out_beat[3], out_beat[4], out_beat[5]};
            spec_blk <= out_tag;
            spec_s0_i <= out_present[0] ? lane0_bin[31:16] : 16'd0;
            spec_s0_q <= out_present[0] ? lane0_bin[15:0] : 16'd0;
            spec_s1_i <= out_present[1] ? lane1_bin[31:16] : 16'd0;
            spec_s1_q <= out_present[1] ? lane1_bin[15:0] : 16'd0;
        end
    end

    // Last sent pair
    reg       last_valid;
    reg [2:0] last_tag;
    reg [1:0] last_carried;
    reg [1:0] last_answered;
    reg [6:0] last_age;
    reg [2:0] accepted_tag0;
    reg [2:0] accepted_tag1;

    always @(posedge clk) begin
        if (rst) begin
            last_valid <= 1'b0;
            last_carried <= 2'd0;
            last_answered <= 2'd0;
            last_age <= 7'd0;
        end else if (out_last_beat) begin
            last_valid <= 1'b1;
            last_carried <= out_present;
            last_answered <= 2'd0;
            last_age <= 7'd0;
        end else begin
            if (last_age != 7'd127)
                last_age <= last_age + 7'd1;
            if (win_used0 && accepted_tag0 == last_tag)
                last_answered[0] <= 1'b1;
            if (win_used1 && accepted_tag1 == last_tag)
                last_answered[1] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            last_tag <= 3'd0;
        else if (out_last_beat)
            last_tag <= out_tag;
    end

    // Window checks
    wire window_open = last_valid && (win_blk == last_tag) && (last_age >= WINDOW_AGE_FIRST) && (last_age <= WINDOW_AGE_LAST);
    wire window_ok0 = window_open && last_carried[0] && !last_answered[0];
    wire window_ok1 = window_open && last_carried[1] && !last_answered[1];

    always @(posedge clk) begin
        if (rst) begin
            win_accept0 <= 1'b0;
            win_accept1 <= 1'b0;
            win_slot <= 2'd0;
            ev_win_late0 <= 1'b0;
            ev_win_late1 <= 1'b0;
        end else begin
            win_accept0 <= win_start && window_ok0;
            win_accept1 <= win_start && window_ok1;
            ev_win_late0 <= win_start && !window_ok0;
            ev_win_late1 <= win_start && !window_ok1;
            if (win_start)
                win_slot <= last_tag[1:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            accepted_tag0 <= 3'd0;
            accepted_tag1 <= 3'd0;
        end else begin
            if (win_start && window_ok0)
                accepted_tag0 <= last_tag;
            if (win_start && window_ok1)
                accepted_tag1 <= last_tag;
        end
    end

    // Spoiled windows. A write into slot r of a lane's macro spoils the lane's
    // window for r only if it comes before the lane has read that word. We do
    // not check at the new block's beat 0, because at full rate the reads of a
    // late window still run when the block arrives but stay ahead of its
    // writes word by word, so that check would spoil good windows.
    wire [1:0] window_slot = last_tag[1:0];
    wire [3:0] window_mask = 4'b0001 << window_slot;
    wire [3:0] head_mask = 4'b0001 << head_slot;
    wire       assign0 = (block_joins || block_opens) && !beat_stream;
    wire       assign1 = (block_joins || block_opens) && beat_stream;
    wire       accept_now0 = win_start && window_ok0;
    wire       accept_now1 = win_start && window_ok1;

    // A block that already holds the slot at acceptance spoils the window too.
    wire       reused0 = (slot_open[window_slot] && slot_has0[window_slot]) || (assign0 && block_target == window_slot);
    wire       reused1 = (slot_open[window_slot] && slot_has1[window_slot]) || (assign1 && block_target == window_slot);

    // Words read so far in the lane's latest slot. A new window for that slot
    // starts again from word 0.
    reg [1:0] words_read_slot0;
    reg [1:0] words_read_slot1;
    reg [5:0] words_read0;
    reg [5:0] words_read1;

    always @(posedge clk) begin
        if (rst) begin
            words_read_slot0 <= 2'd0;
            words_read0 <= 6'd0;
        end else if (xs0_read) begin
            words_read_slot0 <= xs0_slot;
            words_read0 <= {1'b0, xs0_word} + 6'd1;
        end else if (accept_now0 && words_read_slot0 == window_slot) begin
            words_read0 <= 6'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            words_read_slot1 <= 2'd0;
            words_read1 <= 6'd0;
        end else if (xs1_read) begin
            words_read_slot1 <= xs1_slot;
            words_read1 <= {1'b0, xs1_word} + 6'd1;
        end else if (accept_now1 && words_read_slot1 == window_slot) begin
            words_read1 <= 6'd0;
        end
    end

    // Reads pending by slot, up to word 31, the lane's last read. The reads of
    // one window still run when the next is accepted, so each slot has a bit.
    reg [3:0] reads_pending0;
    reg [3:0] reads_pending1;
    reg       verdict_wait0;
    reg       verdict_wait1;
    reg [1:0] verdict_slot0;
    reg [1:0] verdict_slot1;
    reg       verdict_spoiled0;
    reg       verdict_spoiled1;

    wire [5:0] head_read0 = (words_read_slot0 == head_slot) ? words_read0 : 6'd0;
    wire [5:0] head_read1 = (words_read_slot1 == head_slot) ? words_read1 : 6'd0;
    wire       hit0 = write0 && |(reads_pending0 & head_mask) && ({1'b0, head_word} >= head_read0);
    wire       hit1 = write1 && |(reads_pending1 & head_mask) && ({1'b0, head_word} >= head_read1);
    wire       hit_verdict0 = hit0 && verdict_wait0 && (verdict_slot0 == head_slot);
    wire       hit_verdict1 = hit1 && verdict_wait1 && (verdict_slot1 == head_slot);

    wire [3:0] reads_done0 = (xs0_read && xs0_word == 5'd31) ? (4'b0001 << xs0_slot) : 4'b0000;
    wire [3:0] reads_done1 = (xs1_read && xs1_word == 5'd31) ? (4'b0001 << xs1_slot) : 4'b0000;
    wire [3:0] gapped_mask0 = (win_start && verdict_wait0 && !win_used0) ? (4'b0001 << verdict_slot0) : 4'b0000;
    wire [3:0] gapped_mask1 = (win_start && verdict_wait1 && !win_used1) ? (4'b0001 << verdict_slot1) : 4'b0000;
    wire [3:0] spoiled_mask0 = hit0 ? head_mask : 4'b0000;
    wire [3:0] spoiled_mask1 = hit1 ? head_mask : 4'b0000;

    always @(posedge clk) begin
        if (rst) begin
            reads_pending0 <= 4'd0;
            reads_pending1 <= 4'd0;
        end else begin
            reads_pending0 <= (reads_pending0 & ~reads_done0 & ~spoiled_mask0 & ~gapped_mask0)
                | ((accept_now0 && !reused0) ? window_mask : 4'b0000);
            reads_pending1 <= (reads_pending1 & ~reads_done1 & ~spoiled_mask1 & ~gapped_mask1)
                | ((accept_now1 && !reused1) ? window_mask : 4'b0000);
        end
    end

    // A spoil waits for win_used. A window still waiting at the next win_start
    // was gapped, so its spoil is dropped.
    always @(posedge clk) begin
        if (rst) begin
            verdict_wait0 <= 1'b0;
            verdict_spoiled0 <= 1'b0;
        end else if (accept_now0) begin
            verdict_wait0 <= 1'b1;
            verdict_spoiled0 <= reused0;
        end else if (win_used0 || win_start) begin
            verdict_wait0 <= 1'b0;
            verdict_spoiled0 <= 1'b0;
        end else if (hit_verdict0) begin
            verdict_spoiled0 <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            verdict_wait1 <= 1'b0;
            verdict_spoiled1 <= 1'b0;
        end else if (accept_now1) begin
            verdict_wait1 <= 1'b1;
            verdict_spoiled1 <= reused1;
        end else if (win_used1 || win_start) begin
            verdict_wait1 <= 1'b0;
            verdict_spoiled1 <= 1'b0;
        end else if (hit_verdict1) begin
            verdict_spoiled1 <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (accept_now0)
            verdict_slot0 <= window_slot;
        if (accept_now1)
            verdict_slot1 <= window_slot;
    end

    always @(posedge clk) begin
        if (rst) begin
            spoil0 <= 1'b0;
            spoil1 <= 1'b0;
        end else begin
            spoil0 <= (hit0 && !hit_verdict0) || (win_used0 && verdict_wait0 && (verdict_spoiled0 || hit_verdict0));
            spoil1 <= (hit1 && !hit_verdict1) || (win_used1 && verdict_wait1 && (verdict_spoiled1 || hit_verdict1));
        end
    end

    // Lane gate requests
    wire last_answerable = last_valid && (last_age <= WINDOW_AGE_LAST);

    always @(posedge clk) begin
        if (rst) begin
            awaiting0 <= 1'b0;
            awaiting1 <= 1'b0;
        end else begin
            awaiting0 <= (|(slot_open & slot_has0)) || (last_answerable && last_carried[0] && !last_answered[0]);
            awaiting1 <= (|(slot_open & slot_has1)) || (last_answerable && last_carried[1] && !last_answered[1]);
        end
    end

    // Events
    always @(posedge clk) begin
        if (rst) begin
            ev_pair <= 1'b0;
            ev_miss0 <= 1'b0;
            ev_miss1 <= 1'b0;
            ev_overrun0 <= 1'b0;
            ev_overrun1 <= 1'b0;
        end else begin
            ev_pair <= out_last_beat;
            ev_miss0 <= out_last_beat && out_miss[0];
            ev_miss1 <= out_last_beat && out_miss[1];
            ev_overrun0 <= block_dropped && !beat_stream;
            ev_overrun1 <= block_dropped && beat_stream;
        end
    end

    // A pair can only be joined while it is open and incomplete.
    join_open_pair: assert property (@(posedge clk) disable iff (rst)
        !(block_joins && !(slot_open[newest_slot] && !slot_complete[newest_slot])));

    // Word m of a lane must be read by step 4m + 3 to reach the output in time.
    output_read_in_time0: assert property (@(posedge clk) disable iff (rst)
        !(read_busy && read_present[0] && read_step[1:0] == 2'd3 && read_next0 <= {1'b0, read_step[6:2]} && !out_read0));
    output_read_in_time1: assert property (@(posedge clk) disable iff (rst)
        !(read_busy && read_present[1] && read_step[1:0] == 2'd3 && read_next1 <= {1'b0, read_step[6:2]} && !out_read1));

endmodule
