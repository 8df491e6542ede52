// Sample ingest of one stream. We write every sample into a 128-word ring held
// in two 64x21 macros (even samples in one, odd in the other) and ask the FFT
// scheduler for a block each time 48 new samples are in. After the grant the
// 64 samples of the block are read out in natural order, one a cycle. The
// ring runs on its own clock gate, and the port registers and idle timer on
// the free clock reopen it when a sample arrives.
module tru_ingest (
    input  wire       clk,
    input  wire       rst,
    input  wire       scan_en,
    input  wire       enable,
    input  wire       smp_valid,
    input  wire [9:0] smp_i,
    input  wire [9:0] smp_q,
    input  wire       grant,
    output reg        request,
    output reg        out_valid,
    output reg  [9:0] out_i,
    output reg  [9:0] out_q
);

    // Port registers, free clock
    reg       capture_valid;
    reg [9:0] capture_i;
    reg [9:0] capture_q;

    always @(posedge clk) begin
        if (rst)
            capture_valid <= 1'b0;
        else
            capture_valid <= smp_valid && enable;
    end

    always @(posedge clk) begin
        capture_i <= smp_i;
        capture_q <= smp_q;
    end

    // Idle timer, free clock
    reg [8:0] idle_count;

    always @(posedge clk) begin
        if (rst || !enable || capture_valid)
            idle_count <= 9'd0;
        else if (!idle_count[8])
            idle_count <= idle_count + 9'd1;
    end

    wire recent_sample = enable && !idle_count[8];

    // Sample-side clock gate
    reg enable_seen;
    reg hold_even_valid;
    reg hold_odd_valid;
    reg read_active;
    reg fetch_valid;

    // A captured sample opens the gate for the very edge that writes it, as
    // the cell samples its enable while clk is low. The gate also opens for
    // one edge whenever enable differs from what the ring logic last saw, so
    // a disable or restart is not missed while the ring is idle.
    wire ring_busy = request || read_active || fetch_valid || out_valid || hold_even_valid || hold_odd_valid;
    wire gate_open = recent_sample || ring_busy || capture_valid || (enable != enable_seen);
    wire gclk;

    tru_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_open),
        .force_open  (rst),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // Ring state
    reg [6:0] write_index;
    reg [5:0] block_phase;
    reg       first_block;

    reg [5:0]  hold_even_word;
    reg [19:0] hold_even_data;
    reg [5:0]  hold_odd_word;
    reg [19:0] hold_odd_data;
    reg        hold_odd_last;

    reg [5:0] pending_word;
    reg       pending_first;

    reg [5:0] read_beat;
    reg [5:0] read_word;
    reg       read_first;

    reg fetch_odd;
    reg fetch_zero;
    reg active_even;
    reg active_odd;

    wire [20:0] even_rdata;
    wire [20:0] odd_rdata;

    // Read this cycle. Beat 0 always reads the even macro.
    wire       read_start = grant && request && enable;
    wire       read_now = read_start || read_active;
    wire [5:0] beat_now = read_start ? 6'd0 : read_beat;
    wire [5:0] word_now = read_start ? pending_word : read_word;
    wire       first_now = read_start ? pending_first : read_first;
    wire       zero_now = first_now && (beat_now[5:4] == 2'd0);
    wire       read_even = (read_start && !pending_first) || active_even;
    wire       read_odd = active_odd;

    // Writes this cycle
    wire        take = capture_valid && enable;
    wire        take_even = take && !write_index[0];
    wire        take_odd = take && write_index[0];
    wire        take_last = (block_phase == 6'd47);
    wire [19:0] take_data = {capture_q, capture_i};

    wire write_even_hold = hold_even_valid && !read_even;
    wire write_even_new = take_even && !read_even && !hold_even_valid;
    wire write_odd_hold = hold_odd_valid && !read_odd;
    wire write_odd_new = take_odd && !read_odd && !hold_odd_valid;

    wire [5:0]  even_write_word = hold_even_valid ? hold_even_word : write_index[6:1];
    wire [19:0] even_write_data = hold_even_valid ? hold_even_data : take_data;
    wire [5:0]  odd_write_word = hold_odd_valid ? hold_odd_word : write_index[6:1];
    wire [19:0] odd_write_data = hold_odd_valid ? hold_odd_data : take_data;

    // The last sample of a block always has an odd index (48j + 47).
    wire       block_written = (write_odd_hold && hold_odd_last) || (write_odd_new && take_last);
    wire [5:0] block_start_word = odd_write_word + 6'd33;

    // Ring macros
    wire       even_ce = read_even || write_even_hold || write_even_new;
    wire [5:0] even_addr = read_even ? word_now : even_write_word;
    wire       odd_ce = read_odd || write_odd_hold || write_odd_new;
    wire [5:0] odd_addr = read_odd ? word_now : odd_write_word;

    tru_sram_64x21 u_ram_even (
        .clk   (gclk),
        .ce    (even_ce),
        .we    (!read_even),
        .addr  (even_addr),
        .wdata ({1'b0, even_write_data}),
        .rdata (even_rdata)
    );

    tru_sram_64x21 u_ram_odd (
        .clk   (gclk),
        .ce    (odd_ce),
        .we    (!read_odd),
        .addr  (odd_addr),
        .wdata ({1'b0, odd_write_data}),
        .rdata (odd_rdata)
    );

    // Enable tracking
    always @(posedge gclk) begin
        if (rst)
            enable_seen <= 1'b0;
        else
            enable_seen <= enable;
    end

    // Sample counter
    always @(posedge gclk) begin
        if (rst || !enable) begin
            write_index <= 7'd0;
            block_phase <= 6'd0;
        end else if (take) begin
            write_index <= write_index + 7'd1;
            block_phase <= take_last ? 6'd0 : block_phase + 6'd1;
        end
    end

    // Holding registers
    always @(posedge gclk) begin
        if (rst || !enable)
            hold_even_valid <= 1'b0;
        else if (take_even && !write_even_new)
            hold_even_valid <= 1'b1;
        else if (write_even_hold)
            hold_even_valid <= 1'b0;
    end

    always @(posedge gclk) begin
        if (take_even && !write_even_new) begin
            hold_even_word <= write_index[6:1];
            hold_even_data <= take_data;
        end
    end

    always @(posedge gclk) begin
        if (rst || !enable)
            hold_odd_valid <= 1'b0;
        else if (take_odd && !write_odd_new)
            hold_odd_valid <= 1'b1;
        else if (write_odd_hold)
            hold_odd_valid <= 1'b0;
    end

    always @(posedge gclk) begin
        if (take_odd && !write_odd_new) begin
            hold_odd_word <= write_index[6:1];
            hold_odd_data <= take_data;
            hold_odd_last <= take_last;
        end
    end

    // Block request
    always @(posedge gclk) begin
        if (rst || !enable) begin
            request <= 1'b0;
            first_block <= 1'b1;
        end else if (block_written) begin
            request <= 1'b1;
            first_block <= 1'b0;
        end else if (read_start) begin
            request <= 1'b0;
        end
    end

    always @(posedge gclk) begin
        if (block_written) begin
            pending_word <= block_start_word;
            pending_first <= first_block;
        end
    end

    // Read-out
    always @(posedge gclk) begin
        if (rst) begin
            read_active <= 1'b0;
            read_beat <= 6'd0;
        end else if (read_start) begin
            read_active <= 1'b1;
            read_beat <= 6'd1;
        end else if (read_active) begin
            read_active <= (read_beat != 6'd63);
            read_beat <= read_beat + 6'd1;
        end
    end

    always @(posedge gclk) begin
        if (read_start) begin
            read_word <= pending_word;
            read_first <= pending_first;
        end else if (read_active && read_beat[0]) begin
            read_word <= read_word + 6'd1;
        end
    end

    // Macro of the next beat, ahead of time
    wire [5:0] beat_next = read_beat + 6'd1;
    wire       zero_next = read_first && (beat_next[5:4] == 2'd0);

    always @(posedge gclk) begin
        if (rst) begin
            active_even <= 1'b0;
            active_odd <= 1'b0;
        end else if (read_start) begin
            active_even <= 1'b0;
            active_odd <= !pending_first;
        end else if (read_active && read_beat != 6'd63) begin
            active_even <= !beat_next[0] && !zero_next;
            active_odd <= beat_next[0] && !zero_next;
        end else begin
            active_even <= 1'b0;
            active_odd <= 1'b0;
        end
    end

    always @(posedge gclk) begin
        if (rst)
            fetch_valid <= 1'b0;
        else
            fetch_valid <= read_now;
    end

    always @(posedge gclk) begin
        fetch_odd <= beat_now[0];
        fetch_zero <= zero_now;
    end

    // Output registers
    always @(posedge gclk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= fetch_valid;
    end

    always @(posedge gclk) begin
        if (fetch_zero) begin
            out_i <= 10'd0;
            out_q <= 10'd0;
        end else if (fetch_odd) begin
            out_i <= odd_rdata[9:0];
            out_q <= odd_rdata[19:10];
        end else begin
            out_i <= even_rdata[9:0];
            out_q <= even_rdata[19:10];
        end
    end

endmodule
