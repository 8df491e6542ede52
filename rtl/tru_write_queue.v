// Register FIFO for the spectra buffer writes, with the head entry in its own
// register so that the macro arbitration reads it straight from flip-flops
module tru_write_queue #(
    parameter WIDTH = 73,
    parameter DEPTH = 20
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output reg  [WIDTH-1:0] head_data,
    output wire             empty,
    output wire             full
);

    // Entries behind the head
    localparam STORE = DEPTH - 1;
    localparam POINTER_WIDTH = (STORE > 1) ? $clog2(STORE) : 1;
    localparam COUNT_WIDTH = $clog2(STORE + 1);
    localparam [POINTER_WIDTH-1:0] LAST_ENTRY = STORE - 1;
    localparam [COUNT_WIDTH-1:0] STORE_FULL = STORE;

    reg [WIDTH-1:0]         entries [0:STORE-1];
    reg [POINTER_WIDTH-1:0] read_at;
    reg [POINTER_WIDTH-1:0] write_at;
    reg [COUNT_WIDTH-1:0]   stored;
    reg                     head_valid;

    wire store_empty = (stored == {COUNT_WIDTH{1'b0}});

    assign empty = !head_valid;
    assign full = head_valid && (stored == STORE_FULL);

    wire do_push = push && !full;
    wire do_pop = pop && head_valid;
    wire head_free = do_pop || !head_valid;
    wire push_to_head = do_push && head_free && store_empty;
    wire push_to_store = do_push && !push_to_head;
    wire store_to_head = head_free && !store_empty;

    // Head entry
    always @(posedge clk) begin
        if (rst)
            head_valid <= 1'b0;
        else if (head_free)
            head_valid <= push_to_head || store_to_head;
    end

    always @(posedge clk) begin
        if (store_to_head)
            head_data <= entries[read_at];
        else if (push_to_head)
            head_data <= push_data;
    end

    // Entries behind it
    always @(posedge clk) begin
        if (push_to_store)
            entries[write_at] <= push_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            read_at <= {POINTER_WIDTH{1'b0}};
            write_at <= {POINTER_WIDTH{1'b0}};
            stored <= {COUNT_WIDTH{1'b0}};
        end else begin
            if (push_to_store)
                write_at <= (write_at == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : write_at + 1'b1;
            if (store_to_head)
                read_at <= (read_at == LAST_ENTRY) ? {POINTER_WIDTH{1'b0}} : read_at + 1'b1;
            if (push_to_store && !store_to_head)
                stored <= stored + 1'b1;
            else if (store_to_head && !push_to_store)
                stored <= stored - 1'b1;
        end
    end

    // A push into a full queue would lose a word of a block.
    queue_never_overflows: assert property (@(posedge clk) disable iff (rst) !(push && full));

endmodule
