// Signed multiplier, radix-4 Booth with a 4-2 compressor tree.
// The narrower operand is recoded into Booth digits, each digit selects a
// partial product row of the other, and rows of 4-2 compressors reduce the
// rows four to two until a sum and a carry row are left. Those are
// registered, added by the final adder and registered again, so the product
// comes two cycles after a and b.
module tru_mult #(
    parameter A_WIDTH = 14,
    parameter B_WIDTH = 12
) (
    input  wire                              clk,
    input  wire signed [A_WIDTH-1:0]         a,
    input  wire signed [B_WIDTH-1:0]         b,
    output wire signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam LATENCY = 2;
    localparam WIDTH = A_WIDTH + B_WIDTH;

    // the narrower operand is recoded
    localparam SWAP = (B_WIDTH > A_WIDTH) ? 1 : 0;
    localparam M_WIDTH = SWAP ? B_WIDTH : A_WIDTH;
    localparam R_WIDTH = SWAP ? A_WIDTH : B_WIDTH;
    localparam DIGITS = (R_WIDTH + 1) / 2;

    // row counts of the tree
    function integer next_rows;
        input integer rows;
        begin
            next_rows = 2 * (rows / 4) + ((rows % 4 == 3) ? 2 : rows % 4);
        end
    endfunction

    function integer rows_at;
        input integer level;
        input integer rows;
        integer step;
        begin
            rows_at = rows;
            for (step = 0; step < level; step = step + 1)
                rows_at = next_rows(rows_at);
        end
    endfunction

    function integer level_count;
        input integer rows;
        integer count;
        begin
            count = rows;
            level_count = 0;
            while (count > 2) begin
                count = next_rows(count);
                level_count = level_count + 1;
            end
        end
    endfunction

    // takes back the inverted sign bit of every row
    function [WIDTH-1:0] sign_correction;
        input integer digits;
        integer digit;
        reg [WIDTH-1:0] unit;
        begin
            unit = {{(WIDTH - 1){1'b0}}, 1'b1};
            sign_correction = {WIDTH{1'b0}};
            for (digit = 0; digit < digits; digit = digit + 1)
                sign_correction = sign_correction - (unit << (M_WIDTH + 2 * digit));
        end
    endfunction

    // The last row's neg bit shares the constant row unless they overlap.
    localparam LAST_NEG = 2 * (DIGITS - 1);
    localparam EXTRA = (LAST_NEG >= M_WIDTH) ? 1 : 0;
    localparam ROWS = DIGITS + 1 + EXTRA;
    localparam LEVELS = level_count(ROWS);
    localparam [WIDTH-1:0] CORRECTION = sign_correction(DIGITS);

    // Three-valued logic for finding the constant bits: each bit is a pair
    // {known, value}.
    function [1:0] known_xor;
        input [1:0] x;
        input [1:0] y;
        input [1:0] z;
        begin
            known_xor = {x[1] & y[1] & z[1], x[0] ^ y[0] ^ z[0]};
        end
    endfunction

    function [1:0] known_majority;
        input [1:0] x;
        input [1:0] y;
        input [1:0] z;
        integer ones;
        integer zeros;
        begin
            ones = (x == 2'b11 ? 1 : 0) + (y == 2'b11 ? 1 : 0) + (z == 2'b11 ? 1 : 0);
            zeros = (x == 2'b10 ? 1 : 0) + (y == 2'b10 ? 1 : 0) + (z == 2'b10 ? 1 : 0);
            if (ones >= 2)
                known_majority = 2'b11;
            else if (zeros >= 2)
                known_majority = 2'b10;
            else
                known_majority = 2'b00;
        end
    endfunction

    // one row of compressors on {known, value} rows, mirrors tru_compressor_row
    function [4*WIDTH-1:0] known_row;
        input [WIDTH-1:0] known0;
        input [WIDTH-1:0] value0;
        input [WIDTH-1:0] known1;
        input [WIDTH-1:0] value1;
        input [WIDTH-1:0] known2;
        input [WIDTH-1:0] value2;
        input [WIDTH-1:0] known3;
        input [WIDTH-1:0] value3;
        integer bit_index;
        reg [1:0] chain;
        reg [1:0] partial;
        reg [1:0] sum_bit;
        reg [1:0] carry_bit;
        reg [WIDTH-1:0] sum_known;
        reg [WIDTH-1:0] sum_value;
        reg [WIDTH-1:0] carry_known;
        reg [WIDTH-1:0] carry_value;
        begin
            chain = 2'b10;
            carry_known = {WIDTH{1'b1}};
            carry_value = {WIDTH{1'b0}};
            sum_known = {WIDTH{1'b1}};
            sum_value = {WIDTH{1'b0}};
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
                partial = known_xor({known0[bit_index], value0[bit_index]}, {known1[bit_index], value1[bit_index]}, {known2[bit_index], value2[bit_index]});
                sum_bit = known_xor(partial, {known3[bit_index], value3[bit_index]}, chain);
                carry_bit = known_majority(partial, {known3[bit_index], value3[bit_index]}, chain);
                chain = known_majority({known0[bit_index], value0[bit_index]}, {known1[bit_index], value1[bit_index]}, {known2[bit_index], value2[bit_index]});
                sum_known[bit_index] = sum_bit[1];
                sum_value[bit_index] = sum_bit[0];
                if (bit_index < WIDTH - 1) begin
                    carry_known[bit_index+1] = carry_bit[1];
                    carry_value[bit_index+1] = carry_bit[0];
                end
            end
            known_row = {sum_known, sum_value, carry_known, carry_value};
        end
    endfunction

    // {sum known, sum value, carry known, carry value} of the tree's output
    function [4*WIDTH-1:0] fixed_bits;
        input integer rows;
        reg [ROWS*WIDTH-1:0] known;
        reg [ROWS*WIDTH-1:0] value;
        reg [ROWS*WIDTH-1:0] next_known;
        reg [ROWS*WIDTH-1:0] next_value;
        reg [WIDTH-1:0] row_span;
        reg [4*WIDTH-1:0] result;
        reg [WIDTH-1:0] zero;
        integer digit;
        integer level;
        integer count;
        integer quad;
        integer rest;
        integer row;
        begin
            zero = {WIDTH{1'b0}};
            known = {(ROWS * WIDTH){1'b1}};
            value = {(ROWS * WIDTH){1'b0}};

            // Booth rows and the constant row
            for (digit = 0; digit < DIGITS; digit = digit + 1) begin
                row_span = {{(WIDTH - M_WIDTH - 1){1'b0}}, {(M_WIDTH + 1){1'b1}}} << (2 * digit);
                if (digit > 0)
                    row_span = row_span | ({{(WIDTH - 1){1'b0}}, 1'b1} << (2 * digit - 2));
                known[digit*WIDTH +: WIDTH] = ~row_span;
            end
            value[DIGITS*WIDTH +: WIDTH] = CORRECTION;
            known[(DIGITS+EXTRA)*WIDTH + LAST_NEG] = 1'b0;

            // levels, grouped as in the tree below
            count = rows;
            for (level = 0; level < LEVELS; level = level + 1) begin
                next_known = {(ROWS * WIDTH){1'b1}};
                next_value = {(ROWS * WIDTH){1'b0}};
                for (quad = 0; quad < count / 4; quad = quad + 1) begin
                    result = known_row(known[(4*quad)*WIDTH +: WIDTH], value[(4*quad)*WIDTH +: WIDTH],
                                       known[(4*quad+1)*WIDTH +: WIDTH], value[(4*quad+1)*WIDTH +: WIDTH],
                                       known[(4*quad+2)*WIDTH +: WIDTH], value[(4*quad+2)*WIDTH +: WIDTH],
                                       known[(4*quad+3)*WIDTH +: WIDTH], value[(4*quad+3)*WIDTH +: WIDTH]);
                    {next_known[(2*quad)*WIDTH +: WIDTH], next_value[(2*quad)*WIDTH +: WIDTH]} = result[4*WIDTH-1:2*WIDTH];
                    {next_known[(2*quad+1)*WIDTH +: WIDTH], next_value[(2*quad+1)*WIDTH +: WIDTH]} = result[2*WIDTH-1:0];
                end
                quad = count / 4;
                rest = count % 4;
                if (rest == 3) begin
                    result = known_row(known[(4*quad)*WIDTH +: WIDTH], value[(4*quad)*WIDTH +: WIDTH],
                                       known[(4*quad+1)*WIDTH +: WIDTH], value[(4*quad+1)*WIDTH +: WIDTH],
                                       known[(4*quad+2)*WIDTH +: WIDTH], value[(4*quad+2)*WIDTH +: WIDTH],
                                       ~zero, zero);
                    {next_known[(2*quad)*WIDTH +: WIDTH], next_value[(2*quad)*WIDTH +: WIDTH]} = result[4*WIDTH-1:2*WIDTH];
                    {next_known[(2*quad+1)*WIDTH +: WIDTH], next_value[(2*quad+1)*WIDTH +: WIDTH]} = result[2*WIDTH-1:0];
                end else begin
                    for (row = 0; row < rest; row = row + 1) begin
                        next_known[(2*quad+row)*WIDTH +: WIDTH] = known[(4*quad+row)*WIDTH +: WIDTH];
                        next_value[(2*quad+row)*WIDTH +: WIDTH] = value[(4*quad+row)*WIDTH +: WIDTH];
                    end
                end
                known = next_known;
                value = next_value;
                count = next_rows(count);
            end

            fixed_bits = {known[0 +: WIDTH], value[0 +: WIDTH], known[WIDTH +: WIDTH], value[WIDTH +: WIDTH]};
        end
    endfunction

    wire [M_WIDTH-1:0] multiplicand;
    wire [R_WIDTH-1:0] multiplier;
    wire [2*DIGITS:0] recoded;
    wire [DIGITS-1:0] neg;
    wire [ROWS*WIDTH-1:0] tree [0:LEVELS];

    generate
        if (SWAP) begin : swapped
            assign multiplicand = b;
            assign multiplier = a;
        end else begin : direct
            assign multiplicand = a;
            assign multiplier = b;
        end
    endgenerate

    assign recoded = {{(2 * DIGITS - R_WIDTH){multiplier[R_WIDTH-1]}}, multiplier, 1'b0};

    // partial products
    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire [M_WIDTH:0] row;
            wire [WIDTH-1:0] placed;

            tru_booth_row #(
                .A_WIDTH(M_WIDTH)
            ) u_row (
                .a(multiplicand),
                .group(recoded[2*digit+2:2*digit]),
                .row(row),
                .neg(neg[digit])
            );

            assign placed = {{(WIDTH - M_WIDTH - 1){1'b0}}, row} << (2 * digit);

            // the neg bit of the row below sits in the two free columns
            if (digit == 0) begin : first
                assign tree[0][0 +: WIDTH] = placed;
            end else begin : later
                assign tree[0][digit*WIDTH +: WIDTH] = placed | ({{(WIDTH - 1){1'b0}}, neg[digit-1]} << (2 * digit - 2));
            end
        end

        if (EXTRA == 0) begin : merged
            assign tree[0][DIGITS*WIDTH +: WIDTH] = CORRECTION | ({{(WIDTH - 1){1'b0}}, neg[DIGITS-1]} << LAST_NEG);
        end else begin : separate
            assign tree[0][DIGITS*WIDTH +: WIDTH] = CORRECTION;
            assign tree[0][(DIGITS+1)*WIDTH +: WIDTH] = {{(WIDTH - 1){1'b0}}, neg[DIGITS-1]} << LAST_NEG;
        end
    endgenerate

    // compressor tree
    genvar level;
    genvar group;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam COUNT = rows_at(level, ROWS);
            localparam GROUPS = COUNT / 4;
            localparam REST = COUNT % 4;
            localparam NEXT = next_rows(COUNT);

            for (group = 0; group < GROUPS; group = group + 1) begin : quad
                tru_compressor_row #(
                    .WIDTH(WIDTH)
                ) u_row (
                    .in0(tree[level][(4*group)*WIDTH +: WIDTH]),
                    .in1(tree[level][(4*group+1)*WIDTH +: WIDTH]),
                    .in2(tree[level][(4*group+2)*WIDTH +: WIDTH]),
                    .in3(tree[level][(4*group+3)*WIDTH +: WIDTH]),
                    .sum(tree[level+1][(2*group)*WIDTH +: WIDTH]),
                    .carry(tree[level+1][(2*group+1)*WIDTH +: WIDTH])
                );
            end

            if (REST == 3) begin : triple
                tru_compressor_row #(
                    .WIDTH(WIDTH)
                ) u_row (
                    .in0(tree[level][(4*GROUPS)*WIDTH +: WIDTH]),
                    .in1(tree[level][(4*GROUPS+1)*WIDTH +: WIDTH]),
                    .in2(tree[level][(4*GROUPS+2)*WIDTH +: WIDTH]),
                    .in3({WIDTH{1'b0}}),
                    .sum(tree[level+1][(2*GROUPS)*WIDTH +: WIDTH]),
                    .carry(tree[level+1][(2*GROUPS+1)*WIDTH +: WIDTH])
                );
            end else if (REST > 0) begin : passed
                assign tree[level+1][(2*GROUPS)*WIDTH +: REST*WIDTH] = tree[level][(4*GROUPS)*WIDTH +: REST*WIDTH];
            end

            if (NEXT < ROWS) begin : unused
                assign tree[level+1][ROWS*WIDTH-1:NEXT*WIDTH] = {((ROWS - NEXT) * WIDTH){1'b0}};
            end
        end
    endgenerate

    // Bits of the two rows that are constant are not registered, so that no
    // register holds a constant. They are found by running the tree on
    // known and unknown bits.
    localparam [4*WIDTH-1:0] FIXED = fixed_bits(ROWS);
    localparam [WIDTH-1:0] SUM_KNOWN = FIXED[4*WIDTH-1:3*WIDTH];
    localparam [WIDTH-1:0] SUM_VALUE = FIXED[3*WIDTH-1:2*WIDTH];
    localparam [WIDTH-1:0] CARRY_KNOWN = FIXED[2*WIDTH-1:WIDTH];
    localparam [WIDTH-1:0] CARRY_VALUE = FIXED[WIDTH-1:0];

    wire [WIDTH-1:0] sum_row;
    wire [WIDTH-1:0] carry_row;
    reg [WIDTH-1:0] product_q;

    genvar column;
    generate
        for (column = 0; column < WIDTH; column = column + 1) begin : stage
            if (SUM_KNOWN[column]) begin : sum_fixed
                assign sum_row[column] = SUM_VALUE[column];
            end else begin : sum_stored
                reg sum_q;

                always @(posedge clk) begin
                    sum_q <= tree[LEVELS][column];
                end

                assign sum_row[column] = sum_q;
            end

            if (CARRY_KNOWN[column]) begin : carry_fixed
                assign carry_row[column] = CARRY_VALUE[column];
            end else begin : carry_stored
                reg carry_q;

                always @(posedge clk) begin
                    carry_q <= tree[LEVELS][WIDTH + column];
                end

                assign carry_row[column] = carry_q;
            end
        end
    endgenerate

    // final adder
    wire [WIDTH-1:0] total;

    tru_prefix_adder #(
        .WIDTH(WIDTH)
    ) u_adder (
        .a(sum_row),
        .b(carry_row),
        .sum(total)
    );

    always @(posedge clk) begin
        product_q <= total;
    end

    assign product = product_q;

endmodule
