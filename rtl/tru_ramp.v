// Phase ramp of the rotation, cosine and sine for every bin of a block.
// The stream's slope is taken at beat 0, the bin index of a beat is
// bitrev6(beat) read as a signed number, and the phase ks * slope is rounded
// to 10 bits and looked up in a quarter-wave table. The bins and their flags
// are delayed to leave with their cosine and sine.
module tru_ramp (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [5:0]  in_beat,
    input  wire        in_stream,
    input  wire [13:0] in_i,
    input  wire [13:0] in_q,
    input  wire [15:0] slope0,
    input  wire [15:0] slope1,
    output wire        out_valid,
    output wire [5:0]  out_beat,
    output wire        out_stream,
    output wire [13:0] out_i,
    output wire [13:0] out_q,
    output wire [11:0] out_cos,
    output wire [11:0] out_sin
);

    localparam LATENCY = 5;

    // Slope latch. Beat 0 is bin 0, whose phase is 0 whatever the slope, so
    // the new slope is only needed from beat 1 on.
    reg [15:0] slope_reg;

    always @(posedge clk) begin
        if (in_valid && in_beat == 6'd0)
            slope_reg <= in_stream ? slope1 : slope0;
    end

    // bins and flags, the first word is the input register
    reg [34:0] data_line [0:LATENCY-1];
    reg [LATENCY-1:0] valid_line;

    integer step;
    always @(posedge clk) begin
        data_line[0] <= {in_beat, in_stream, in_i, in_q};
        for (step = 1; step < LATENCY; step = step + 1)
            data_line[step] <= data_line[step-1];
    end

    always @(posedge clk) begin
        if (rst)
            valid_line <= {LATENCY{1'b0}};
        else
            valid_line <= {valid_line[LATENCY-2:0], in_valid};
    end

    // phase = ks * slope mod 2^16
    wire [5:0] beat;
    wire [5:0] bin;
    wire [21:0] product;

    assign beat = data_line[0][34:29];
    assign bin = {beat[0], beat[1], beat[2], beat[3], beat[4], beat[5]};

    tru_mult #(
        .A_WIDTH(16),
        .B_WIDTH(6)
    ) u_phase (
        .clk(clk),
        .a(slope_reg),
        .b(bin),
        .product(product)
    );

    // round to 10 bits, then the table
    wire [9:0] position;
    wire [10:0] sine;
    wire [10:0] cosine;
    reg [10:0] sine_reg;
    reg [10:0] cosine_reg;
    reg [1:0] quadrant_reg;

    assign position = product[15:6] + {9'd0, product[5]};

    tru_ramp_table u_table (
        .index(position[7:0]),
        .sine(sine),
        .cosine(cosine)
    );

    always @(posedge clk) begin
        sine_reg <= sine;
        cosine_reg <= cosine;
        quadrant_reg <= position[9:8];
    end

    // quadrant, T[i] as sine and T[256 - i] as cosine
    wire [11:0] sine_plus;
    wire [11:0] sine_minus;
    wire [11:0] cosine_plus;
    wire [11:0] cosine_minus;
    reg [11:0] cos_reg;
    reg [11:0] sin_reg;

    assign sine_plus = {1'b0, sine_reg};
    assign sine_minus = 12'd0 - sine_plus;
    assign cosine_plus = {1'b0, cosine_reg};
    assign cosine_minus = 12'd0 - cosine_plus;

    always @(posedge clk) begin
        case (quadrant_reg)
            2'd0: {cos_reg, sin_reg} <= {cosine_plus, sine_plus};
            2'd1: {cos_reg, sin_reg} <= {sine_minus, cosine_plus};
            2'd2: {cos_reg, sin_reg} <= {cosine_minus, sine_minus};
            2'd3: {cos_reg, sin_reg} <= {sine_plus, cosine_minus};
        endcase
    end

    assign out_valid = valid_line[LATENCY-1];
    assign out_beat = data_line[LATENCY-1][34:29];
    assign out_stream = data_line[LATENCY-1][28];
    assign out_i = data_line[LATENCY-1][27:14];
    assign out_q = data_line[LATENCY-1][13:0];
    assign out_cos = cos_reg;
    assign out_sin = sin_reg;

endmodule
