// Status word queue, four entries, the head is the status output register
module tru_status_fifo (
    input  wire        clk,
    input  wire        rst,
    input  wire        push,
    input  wire [31:0] push_data,
    input  wire        ready,
    output reg         out_valid,
    output reg  [31:0] out_data,
    output reg  [2:0]  count
);

    reg [31:0] entry1;
    reg [31:0] entry2;
    reg [31:0] entry3;

    // Every next state is prepared for both values of ready, so the port
    // only drives the select of the last multiplexer. Without a word waiting
    // both candidates are equal.
    wire [31:0] head_hold = (count == 3'd0) ? (push ? push_data : 32'd0) : out_data;
    wire [31:0] head_pop_word = (count == 3'd1) ? (push ? push_data : 32'd0) : entry1;
    wire [31:0] head_pop = (count == 3'd0) ? head_hold : head_pop_word;

    wire valid_hold = (count != 3'd0) || push;
    wire valid_pop = (count > 3'd1) || push;

    wire [2:0] count_hold = count + {2'd0, push};
    wire [2:0] count_pop = (count == 3'd0) ? count_hold : count - {2'd0, !push};

    // head
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_data <= 32'd0;
            count <= 3'd0;
        end else begin
            out_valid <= ready ? valid_pop : valid_hold;
            out_data <= ready ? head_pop : head_hold;
            count <= ready ? count_pop : count_hold;
        end
    end

    // waiting words
    wire [31:0] entry1_hold = (push && count == 3'd1) ? push_data : entry1;
    wire [31:0] entry2_hold = (push && count == 3'd2) ? push_data : entry2;
    wire [31:0] entry3_hold = (push && count == 3'd3) ? push_data : entry3;
    wire [31:0] entry1_pop = (push && count == 3'd2) ? push_data : entry2;
    wire [31:0] entry2_pop = (push && count == 3'd3) ? push_data : entry3;
    wire [31:0] entry3_pop = (push && count == 3'd4) ? push_data : entry3;

    always @(posedge clk) begin
        if (ready && count != 3'd0) begin
            entry1 <= entry1_pop;
            entry2 <= entry2_pop;
            entry3 <= entry3_pop;
        end else begin
            entry1 <= entry1_hold;
            entry2 <= entry2_hold;
            entry3 <= entry3_hold;
        end
    end

endmodule
