// Radix-2 single-path delay feedback stage of the FFTs.
// Of every group of 2 DELAY beats the first half goes into the delay line and
// the second half meets it in the butterfly: the sum leaves at once and the
// difference goes into the line, to leave while the next group fills it.
// Bit log2(DELAY) of the input beat picks the phase, so the output is
// position in_beat - DELAY, one register later. With ROTATE the upper input
// of odd groups is multiplied by -j, and with SHIFT the result is halved.
module tru_sdf_stage #(
    parameter IN_WIDTH = 14,
    parameter OUT_WIDTH = 14,
    parameter DELAY = 32,
    parameter ROTATE = 0,
    parameter SHIFT = 0
) (
    input  wire                 clk,
    input  wire [5:0]           in_beat,
    input  wire [IN_WIDTH-1:0]  in_i,
    input  wire [IN_WIDTH-1:0]  in_q,
    output wire [5:0]           out_beat,
    output wire [OUT_WIDTH-1:0] out_i,
    output wire [OUT_WIDTH-1:0] out_q
);

    function integer log2_floor;
        input integer value;
        begin
            log2_floor = 0;
            while ((2 << log2_floor) <= value)
                log2_floor = log2_floor + 1;
        end
    endfunction

    localparam LATENCY = DELAY + 1;
    localparam PHASE_BIT = log2_floor(DELAY);
    localparam GROUP_BIT = (PHASE_BIT < 5) ? PHASE_BIT + 1 : 5;
    localparam FULL = IN_WIDTH + 1;
    localparam KEEP = OUT_WIDTH + SHIFT;
    localparam LINE = (IN_WIDTH > OUT_WIDTH) ? IN_WIDTH : OUT_WIDTH;
    localparam [31:0] STEP = DELAY;

    // phase and -j
    wire butterfly;
    wire rotate;

    assign butterfly = in_beat[PHASE_BIT];
    assign rotate = (ROTATE != 0) && in_beat[GROUP_BIT];

    // delay line, I in the lower half of a word
    reg [2*LINE-1:0] line [0:DELAY-1];
    wire [2*LINE-1:0] line_in;
    wire [2*LINE-1:0] line_out;

    assign line_out = line[DELAY-1];

    integer slot;
    always @(posedge clk) begin
        line[0] <= line_in;
        for (slot = 1; slot < DELAY; slot = slot + 1)
            line[slot] <= line[slot-1];
    end

    // butterfly, u from the line and v from the input
    wire [FULL-1:0] u_i;
    wire [FULL-1:0] u_q;
    wire [FULL-1:0] v_i;
    wire [FULL-1:0] v_q;
    wire [FULL-1:0] partner_i;
    wire [FULL-1:0] partner_q;
    wire [FULL-1:0] sum_i;
    wire [FULL-1:0] diff_i;
    wire [FULL-1:0] plus_q;
    wire [FULL-1:0] minus_q;
    wire [FULL-1:0] sum_q;
    wire [FULL-1:0] diff_q;

    assign u_i = {line_out[IN_WIDTH-1], line_out[IN_WIDTH-1:0]};
    assign u_q = {line_out[LINE+IN_WIDTH-1], line_out[LINE+IN_WIDTH-1:LINE]};
    assign v_i = {in_i[IN_WIDTH-1], in_i};
    assign v_q = {in_q[IN_WIDTH-1], in_q};

    // -j v = vq - j vi, so the partners swap and the Q side changes sign
    assign partner_i = rotate ? v_q : v_i;
    assign partner_q = rotate ? v_i : v_q;
    assign sum_i = u_i + partner_i;
    assign diff_i = u_i - partner_i;
    assign plus_q = u_q + partner_q;
    assign minus_q = u_q - partner_q;
    assign sum_q = rotate ? minus_q : plus_q;
    assign diff_q = rotate ? plus_q : minus_q;

    // the result fits in KEEP bits, the shift drops the lowest
    wire [OUT_WIDTH-1:0] sum_out_i;
    wire [OUT_WIDTH-1:0] sum_out_q;
    wire [OUT_WIDTH-1:0] diff_out_i;
    wire [OUT_WIDTH-1:0] diff_out_q;

    assign sum_out_i = sum_i[KEEP-1:SHIFT];
    assign sum_out_q = sum_q[KEEP-1:SHIFT];
    assign diff_out_i = diff_i[KEEP-1:SHIFT];
    assign diff_out_q = diff_q[KEEP-1:SHIFT];

    wire [LINE-1:0] store_i;
    wire [LINE-1:0] store_q;

    assign store_i = butterfly ? {{(LINE - OUT_WIDTH + 1){diff_out_i[OUT_WIDTH-1]}}, diff_out_i[OUT_WIDTH-2:0]} : {{(LINE - IN_WIDTH + 1){in_i[IN_WIDTH-1]}}, in_i[IN_WIDTH-2:0]};
    assign store_q = butterfly ? {{(LINE - OUT_WIDTH + 1){diff_out_q[OUT_WIDTH-1]}}, diff_out_q[OUT_WIDTH-2:0]} : {{(LINE - IN_WIDTH + 1){in_q[IN_WIDTH-1]}}, in_q[IN_WIDTH-2:0]};
    assign line_in = {store_q, store_i};

    // output register
    reg [OUT_WIDTH-1:0] out_i_reg;
    reg [OUT_WIDTH-1:0] out_q_reg;
    reg [5:0] out_beat_reg;

    always @(posedge clk) begin
        out_i_reg <= butterfly ? sum_out_i : line_out[OUT_WIDTH-1:0];
        out_q_reg <= butterfly ? sum_out_q : line_out[LINE+OUT_WIDTH-1:LINE];
        out_beat_reg <= in_beat - STEP[5:0];
    end

    assign out_i = out_i_reg;
    assign out_q = out_q_reg;
    assign out_beat = out_beat_reg;

endmodule
