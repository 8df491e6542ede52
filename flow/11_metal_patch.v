// Patch of the LOCKCFG reset value for a metal-only fix. Each register's
// present next state already takes the old reset value under rst, so a bit
// whose reset value changes needs one set or clear term on rst, and the
// other bits pass through without a gate.
module tru_metal_patch #(
    parameter [15:0] OLD = 16'h0000,
    parameter [15:0] NEW = 16'h0000
) (
    input  wire        rst,
    input  wire [15:0] next_old,
    output wire [15:0] next_new
);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_bit
            if (OLD[bit_index] == NEW[bit_index])
                assign next_new[bit_index] = next_old[bit_index];
            else if (NEW[bit_index])
                assign next_new[bit_index] = next_old[bit_index] | rst;
            else
                assign next_new[bit_index] = next_old[bit_index] & !rst;
        end
    endgenerate

endmodule
