// Configuration and status. A command word is registered when it is
// transferred and decoded in the next cycle, in which a read samples its
// register and a write takes effect at the end. The answer is formed one
// cycle later, so that a write reads back what its register now holds.
// Answers wait in a four-word queue whose head drives the status port, and
// cfg_ready only lets in commands whose answers are sure of a place.
module tru_ctrl (
    input  wire        clk,
    input  wire        rst,
    input  wire        cfg_valid,
    input  wire [31:0] cfg_data,
    output reg         cfg_ready,
    output wire        sts_valid,
    output wire [31:0] sts_data,
    input  wire        sts_ready,
    output wire        enable0,
    output wire        enable1,
    output wire        freeze0,
    output wire        freeze1,
    output wire [4:0]  kp0,
    output wire [4:0]  ki0,
    output wire [4:0]  kp1,
    output wire [4:0]  ki1,
    output wire        slope_write0,
    output wire        slope_write1,
    output wire [15:0] slope_wdata,
    input  wire [15:0] slope0,
    input  wire [15:0] slope1,
    input  wire [15:0] integ0,
    input  wire [15:0] integ1,
    input  wire [15:0] error0,
    input  wire [15:0] error1,
    input  wire        ev_miss0,
    input  wire        ev_miss1,
    input  wire        ev_overrun0,
    input  wire        ev_overrun1,
    input  wire        ev_win_ok0,
    input  wire        ev_win_ok1,
    input  wire        ev_win_late0,
    input  wire        ev_win_late1,
    input  wire        ev_win_gap,
    input  wire        ev_win_early,
    input  wire        ev_pair,
    input  wire        ev_win_spoil0,
    input  wire        ev_win_spoil1
);

    localparam [3:0] OP_WRITE = 4'd1;
    localparam [3:0] OP_READ = 4'd2;
    localparam [3:0] OP_ERROR = 4'd15;

    localparam [7:0] ADDR_ID = 8'h00;
    localparam [7:0] ADDR_CTRL = 8'h01;
    localparam [7:0] ADDR_GAIN0 = 8'h02;
    localparam [7:0] ADDR_GAIN1 = 8'h03;
    localparam [7:0] ADDR_SLOPE0 = 8'h04;
    localparam [7:0] ADDR_SLOPE1 = 8'h05;
    localparam [7:0] ADDR_INTEG0 = 8'h06;
    localparam [7:0] ADDR_INTEG1 = 8'h07;
    localparam [7:0] ADDR_ERROR0 = 8'h08;
    localparam [7:0] ADDR_ERROR1 = 8'h09;
    localparam [7:0] ADDR_COUNTER_FIRST = 8'h10;
    localparam [7:0] ADDR_COUNTER_LAST = 8'h1C;

    localparam [15:0] ID_VALUE = 16'h5452;
    localparam COUNTERS = 13;

    // Command register
    reg        command_valid;
    reg [31:0] command;

    always @(posedge clk) begin
        if (rst)
            command_valid <= 1'b0;
        else
            command_valid <= cfg_valid && cfg_ready;
    end

    always @(posedge clk) begin
        if (cfg_valid && cfg_ready)
            command <= cfg_data;
    end

    // Decode
    wire [3:0]  command_op = command[31:28];
    wire [3:0]  command_tag = command[27:24];
    wire [7:0]  command_address = command[23:16];
    wire [15:0] command_data = command[15:0];

    wire is_counter = (command_address >= ADDR_COUNTER_FIRST) && (command_address <= ADDR_COUNTER_LAST);
    wire is_readable = (command_address <= ADDR_ERROR1) || is_counter;
    wire is_writable = ((command_address >= ADDR_CTRL) && (command_address <= ADDR_SLOPE1)) || is_counter;

    wire read_ok = (command_op == OP_READ) && is_readable;
    wire write_ok = (command_op == OP_WRITE) && is_writable;
    wire write_strobe = command_valid && write_ok;

    // Control registers
    reg [3:0] control;
    reg [4:0] gain_kp0;
    reg [4:0] gain_ki0;
    reg [4:0] gain_kp1;
    reg [4:0] gain_ki1;

    always @(posedge clk) begin
        if (rst) begin
            control <= 4'b0011;
            gain_kp0 <= 5'd3;
            gain_ki0 <= 5'd7;
            gain_kp1 <= 5'd3;
            gain_ki1 <= 5'd7;
        end else if (write_strobe) begin
            if (command_address == ADDR_CTRL)
                control <= command_data[3:0];
            if (command_address == ADDR_GAIN0) begin
                gain_kp0 <= command_data[4:0];
                gain_ki0 <= command_data[12:8];
            end
            if (command_address == ADDR_GAIN1) begin
                gain_kp1 <= command_data[4:0];
                gain_ki1 <= command_data[12:8];
            end
        end
    end

    assign enable0 = control[0];
    assign enable1 = control[1];
    assign freeze0 = control[2];
    assign freeze1 = control[3];
    assign kp0 = gain_kp0;
    assign ki0 = gain_ki0;
    assign kp1 = gain_kp1;
    assign ki1 = gain_ki1;

    // Slope writes, taken by the loop filters
    assign slope_write0 = write_strobe && (command_address == ADDR_SLOPE0);
    assign slope_write1 = write_strobe && (command_address == ADDR_SLOPE1);
    assign slope_wdata = command_data;

    // Counters
    reg  [COUNTERS-1:0] event_seen;
    wire [COUNTERS-1:0] counter_clear;
    wire [16*COUNTERS-1:0] counter_values;

    always @(posedge clk) begin
        if (rst)
            event_seen <= {COUNTERS{1'b0}};
        else
            event_seen <= {ev_win_spoil1, ev_win_spoil0, ev_pair, ev_win_early, ev_win_gap, ev_win_late1, ev_win_late0, ev_win_ok1, ev_win_ok0,
                           ev_overrun1, ev_overrun0, ev_miss1, ev_miss0};
    end

    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : counter
            assign counter_clear[index] = write_strobe && (command_address == ADDR_COUNTER_FIRST + index);

            tru_event_counter u_counter (
                .clk   (clk),
                .rst   (rst),
                .count (event_seen[index]),
                .clear (counter_clear[index]),
                .value (counter_values[16*index +: 16])
            );
        end
    endgenerate

    // Read value, as held in the decode cycle
    wire [4:0] counter_index = command_address[4:0] - ADDR_COUNTER_FIRST[4:0];
    reg [15:0] read_value;

    always @(*) begin
        case (command_address)
            ADDR_ID: read_value = ID_VALUE;
            ADDR_CTRL: read_value = {12'd0, control};
            ADDR_GAIN0: read_value = {3'd0, gain_ki0, 3'd0, gain_kp0};
            ADDR_GAIN1: read_value = {3'd0, gain_ki1, 3'd0, gain_kp1};
            ADDR_SLOPE0: read_value = slope0;
            ADDR_SLOPE1: read_value = slope1;
            ADDR_INTEG0: read_value = integ0;
            ADDR_INTEG1: read_value = integ1;
            ADDR_ERROR0: read_value = error0;
            ADDR_ERROR1: read_value = error1;
            default: read_value = is_counter ? counter_values[16*counter_index +: 16] : 16'd0;
        endcase
    end

    // Answer register
    reg        answer_valid;
    reg        answer_write;
    reg [3:0]  answer_op;
    reg [3:0]  answer_tag;
    reg [7:0]  answer_address;
    reg [15:0] answer_read;

    always @(posedge clk) begin
        if (rst)
            answer_valid <= 1'b0;
        else
            answer_valid <= command_valid;
    end

    always @(posedge clk) begin
        answer_write <= write_ok;
        answer_tag <= command_tag;
        answer_address <= command_address;
        if (read_ok) begin
            answer_op <= OP_READ;
            answer_read <= read_value;
        end else if (write_ok) begin
            answer_op <= OP_WRITE;
            answer_read <= 16'd0;
        end else begin
            answer_op <= OP_ERROR;
            answer_read <= 16'd0;
        end
    end

    // A write answers with the register as it is now, one cycle after the write.
    wire [4:0] answer_counter = answer_address[4:0] - ADDR_COUNTER_FIRST[4:0];
    reg [15:0] written_value;

    always @(*) begin
        case (answer_address)
            ADDR_CTRL: written_value = {12'd0, control};
            ADDR_GAIN0: written_value = {3'd0, gain_ki0, 3'd0, gain_kp0};
            ADDR_GAIN1: written_value = {3'd0, gain_ki1, 3'd0, gain_kp1};
            ADDR_SLOPE0: written_value = slope0;
            ADDR_SLOPE1: written_value = slope1;
            default: written_value = counter_values[16*answer_counter +: 16];
        endcase
    end

    wire [15:0] answer_value = answer_write ? written_value : answer_read;
    wire [31:0] answer_word = {answer_op, answer_tag, answer_address, answer_value};

    // Status queue
    wire [2:0] waiting;

    tru_status_fifo u_status (
        .clk       (clk),
        .rst       (rst),
        .push      (answer_valid),
        .push_data (answer_word),
        .ready     (sts_ready),
        .out_valid (sts_valid),
        .out_data  (sts_data),
        .count     (waiting)
    );

    // Command admission. The words already promised are the two commands in
    // flight and the queue. Each case of a transfer and a pop this cycle is
    // prepared ahead, so cfg_valid and sts_ready only select.
    wire [2:0] promised = waiting + {2'd0, command_valid} + {2'd0, answer_valid};
    wire ready_steady = promised <= 3'd3;
    wire ready_taken = promised <= 3'd2;
    wire ready_popped = promised <= 3'd4;

    wire taken = cfg_valid && cfg_ready;
    wire popped = sts_ready && sts_valid;

    always @(posedge clk) begin
        if (rst)
            cfg_ready <= 1'b0;
        else if (taken && !popped)
            cfg_ready <= ready_taken;
        else if (popped && !taken)
            cfg_ready <= ready_popped;
        else
            cfg_ready <= ready_steady;
    end

endmodule
