// Simulation model of the fakeram7_128x64 macro, which the kit ships as a stub.
// A write replaces the word. The output is only defined in the cycle after a
// read, so logic that relies on an old read word shows up in simulation.
module fakeram7_128x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [6:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:127];

    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
        else
            rd_out <= {64{1'bx}};
    end

endmodule
