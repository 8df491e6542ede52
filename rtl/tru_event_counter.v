// Event counter, 16 bits, saturating, cleared by a register write
module tru_event_counter (
    input  wire        clk,
    input  wire        rst,
    input  wire        count,
    input  wire        clear,
    output reg  [15:0] value
);

    // A clear at the edge of a count keeps the count.
    always @(posedge clk) begin
        if (rst)
            value <= 16'd0;
        else if (clear)
            value <= {15'd0, count};
        else if (count && value != 16'hFFFF)
            value <= value + 16'd1;
    end

endmodule
