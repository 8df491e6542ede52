// Patch logic of the averaged lock detector, in terms of the nets of the
// handed-over database. Register values arrive as the flip-flops' QN
// (suffix _n). The averages are the release 1.5 modules themselves, with
// their own flip-flops. The next states of the run counts, lock flags, loss
// events and LOCKCFG drive the D pins of the registers that hold them.
module tru_live_patch #(
    parameter [15:0] CONFIG_RESET = 16'h0000
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        command_valid_n,
    input  wire [3:0]  command_op_n,
    input  wire [7:0]  command_address_n,
    input  wire [15:0] command_data_n,
    input  wire [1:0]  enable_n,
    input  wire [4:0]  kp0_n,
    input  wire [4:0]  ki0_n,
    input  wire [4:0]  kp1_n,
    input  wire [4:0]  ki1_n,
    input  wire        update_ready0_n,
    input  wire        write_seen0_n,
    input  wire [4:0]  kp_used0_n,
    input  wire [4:0]  ki_used0_n,
    input  wire [15:0] error_value0_n,
    input  wire        update_ready1_n,
    input  wire        write_seen1_n,
    input  wire [4:0]  kp_used1_n,
    input  wire [4:0]  ki_used1_n,
    input  wire [15:0] error_value1_n,
    input  wire [15:0] config_value_n,
    input  wire [3:0]  run0_n,
    input  wire        locked0_n,
    input  wire [3:0]  run1_n,
    input  wire        locked1_n,
    output wire [3:0]  run0_next,
    output wire        locked0_next,
    output wire [3:0]  run1_next,
    output wire        locked1_next,
    output wire [1:0]  loss_seen_next,
    output wire [15:0] config_value_next
);

    localparam [3:0] OP_WRITE = 4'd1;
    localparam [7:0] ADDR_CTRL = 8'h01;
    localparam [7:0] ADDR_SLOPE0 = 8'h04;
    localparam [7:0] ADDR_SLOPE1 = 8'h05;
    localparam [7:0] ADDR_LOCKCFG = 8'h0A;

    // Landing strobe of each loop filter, as its ERROR register loads
    wire landing0 = !update_ready0_n && write_seen0_n && (kp0_n == kp_used0_n) && (ki0_n == ki_used0_n);
    wire landing1 = !update_ready1_n && write_seen1_n && (kp1_n == kp_used1_n) && (ki1_n == ki_used1_n);

    // Command decode of the lock registers
    wire [7:0]  address = ~command_address_n;
    wire [15:0] data = ~command_data_n;
    wire        write_strobe = !command_valid_n && (~command_op_n == OP_WRITE);
    wire        control_write = write_strobe && (address == ADDR_CTRL);
    wire        clear0 = (write_strobe && (address == ADDR_SLOPE0)) || (control_write && !data[0]);
    wire        clear1 = (write_strobe && (address == ADDR_SLOPE1)) || (control_write && !data[1]);
    wire        held0 = rst || clear0 || enable_n[0];
    wire        held1 = rst || clear1 || enable_n[1];

    // LOCKCFG and its new reset value
    wire [15:0] config_value = ~config_value_n;
    wire [11:0] threshold = config_value[11:0];
    wire [3:0]  count = config_value[15:12];

    assign config_value_next = rst ? CONFIG_RESET :
                               (write_strobe && (address == ADDR_LOCKCFG)) ? data : config_value;

    // Stream 0
    wire judge0;
    wire below0;
    wire outside0;
    wire lock0;
    wire ev_loss0;

    tru_lock_average u_average0 (
        .clk       (clk),
        .held      (held0),
        .evaluate  (landing0),
        .error     (~error_value0_n),
        .threshold (threshold),
        .judge     (judge0),
        .below     (below0),
        .outside   (outside0)
    );

    tru_lock_state u_state0 (
        .held        (held0),
        .judge       (judge0),
        .below       (below0),
        .outside     (outside0),
        .count       (count),
        .run         (~run0_n),
        .locked      (!locked0_n),
        .run_next    (run0_next),
        .locked_next (locked0_next),
        .lock        (lock0),
        .ev_loss     (ev_loss0)
    );

    // Stream 1
    wire judge1;
    wire below1;
    wire outside1;
    wire lock1;
    wire ev_loss1;

    tru_lock_average u_average1 (
        .clk       (clk),
        .held      (held1),
        .evaluate  (landing1),
        .error     (~error_value1_n),
        .threshold (threshold),
        .judge     (judge1),
        .below     (below1),
        .outside   (outside1)
    );

    tru_lock_state u_state1 (
        .held        (held1),
        .judge       (judge1),
        .below       (below1),
        .outside     (outside1),
        .count       (count),
        .run         (~run1_n),
        .locked      (!locked1_n),
        .run_next    (run1_next),
        .locked_next (locked1_next),
        .lock        (lock1),
        .ev_loss     (ev_loss1)
    );

    // Loss events, as tru_lock_regs registers them
    assign loss_seen_next = rst ? 2'b00 : {ev_loss1, ev_loss0};

endmodule
