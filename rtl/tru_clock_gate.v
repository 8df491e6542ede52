// ICG cell wrapper
module tru_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire force_open,
    input  wire test_enable,
    output wire gclk
);

    wire open_request = enable | force_open;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (open_request),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
