// Simulation model of the fakeram7_64x21 macro.
// A write replaces the word. The output is only defined in the cycle after a
// read, so logic that relies on an old read word shows up in simulation.
module fakeram7_64x21 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [5:0]  addr_in,
    input  wire [20:0] wd_in,
    output reg  [20:0] rd_out
);

    reg [20:0] mem [0:63];

    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
        else
            rd_out <= {21{1'bx}};
    end

endmodule
