// Patch logic of the lock-detect ECO, in terms of the nets of the released
// database. Its flip-flops give QN only, so register values arrive
// inverted (suffix _n). The two detectors and the lock registers are the
// release 1.2 modules themselves, and the answer multiplexers sit ahead of
// the old answer registers' D pins.
module tru_lock_patch (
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
    input  wire [3:0]  answer_op_old,
    input  wire [15:0] answer_read_old,
    output wire [3:0]  answer_op_next,
    output wire [15:0] answer_read_next
);

    // Landing strobe of each loop filter, as its ERROR register loads
    wire landing0 = !update_ready0_n && write_seen0_n && (kp0_n == kp_used0_n) && (ki0_n == ki_used0_n);
    wire landing1 = !update_ready1_n && write_seen1_n && (kp1_n == kp_used1_n) && (ki1_n == ki_used1_n);

    // Lock registers and detectors
    wire [11:0] threshold;
    wire [3:0]  count;
    wire        clear0;
    wire        clear1;
    wire        lock0;
    wire        lock1;
    wire        ev_loss0;
    wire        ev_loss1;
    wire        hit;
    wire [3:0]  lock_op;
    wire [15:0] lock_value;

    tru_lock_regs u_lock_regs (
        .clk             (clk),
        .rst             (rst),
        .command_valid   (!command_valid_n),
        .command_op      (~command_op_n),
        .command_address (~command_address_n),
        .command_data    (~command_data_n),
        .lock0           (lock0),
        .lock1           (lock1),
        .ev_loss0        (ev_loss0),
        .ev_loss1        (ev_loss1),
        .threshold       (threshold),
        .count           (count),
        .clear0          (clear0),
        .clear1          (clear1),
        .hit             (hit),
        .answer_op       (lock_op),
        .answer_value    (lock_value)
    );

    tru_lock_detect u_lock0 (
        .clk       (clk),
        .rst       (rst),
        .enable    (!enable_n[0]),
        .clear     (clear0),
        .evaluate  (landing0),
        .error     (~error_value0_n),
        .threshold (threshold),
        .count     (count),
        .lock      (lock0),
        .ev_loss   (ev_loss0)
    );

    tru_lock_detect u_lock1 (
        .clk       (clk),
        .rst       (rst),
        .enable    (!enable_n[1]),
        .clear     (clear1),
        .evaluate  (landing1),
        .error     (~error_value1_n),
        .threshold (threshold),
        .count     (count),
        .lock      (lock1),
        .ev_loss   (ev_loss1)
    );

    // Answer multiplexers
    assign answer_op_next = hit ? lock_op : answer_op_old;
    assign answer_read_next = hit ? lock_value : answer_read_old;

endmodule
