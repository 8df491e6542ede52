// Sklansky parallel prefix adder, sum modulo 2^WIDTH
module tru_prefix_adder #(
    parameter WIDTH = 26
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    output wire [WIDTH-1:0] sum
);

    function integer log2_ceil;
        input integer value;
        begin
            log2_ceil = 0;
            while ((1 << log2_ceil) < value)
                log2_ceil = log2_ceil + 1;
        end
    endfunction

    localparam LEVELS = log2_ceil(WIDTH);

    wire [WIDTH-1:0] generate_bits [0:LEVELS];
    wire [WIDTH-1:0] propagate_bits [0:LEVELS];
    wire [WIDTH-1:0] half_sum;

    assign half_sum = a ^ b;
    assign generate_bits[0] = a & b;
    assign propagate_bits[0] = half_sum;

    // At level l a bit with bit l of its index set takes in the group that
    // ends just below its own block of 2^l bits.
    genvar level;
    genvar index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix
            for (index = 0; index < WIDTH; index = index + 1) begin : node
                if (((index >> level) & 1) == 1) begin : merge
                    localparam BELOW = ((index >> level) << level) - 1;

                    assign generate_bits[level+1][index] = generate_bits[level][index] | (propagate_bits[level][index] & generate_bits[level][BELOW]);
                    assign propagate_bits[level+1][index] = propagate_bits[level][index] & propagate_bits[level][BELOW];
                end else begin : pass
                    assign generate_bits[level+1][index] = generate_bits[level][index];
                    assign propagate_bits[level+1][index] = propagate_bits[level][index];
                end
            end
        end
    endgenerate

    assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
