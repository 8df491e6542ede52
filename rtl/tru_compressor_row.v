// Row of 4-2 compressors, four rows in, sum and carry rows out
module tru_compressor_row #(
    parameter WIDTH = 26
) (
    input  wire [WIDTH-1:0] in0,
    input  wire [WIDTH-1:0] in1,
    input  wire [WIDTH-1:0] in2,
    input  wire [WIDTH-1:0] in3,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH:0] chain;
    wire [WIDTH-1:0] carry_out;

    assign chain[0] = 1'b0;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : column
            tru_compressor_4to2 u_cell (
                .x1(in0[bit_index]),
                .x2(in1[bit_index]),
                .x3(in2[bit_index]),
                .x4(in3[bit_index]),
                .cin(chain[bit_index]),
                .sum(sum[bit_index]),
                .carry(carry_out[bit_index]),
                .cout(chain[bit_index + 1])
            );
        end
    endgenerate

    // carries weigh one column more, the top ones fall off the product width
    assign carry = {carry_out[WIDTH-2:0], 1'b0};

endmodule
