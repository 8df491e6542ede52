// One tru as the modem top instantiates it, every port wired straight out

module modem_top (
    input clk,
    input rst_n,

    // Samples
    input smp0_valid,
    input [9:0] smp0_i,
    input [9:0] smp0_q,
    input smp1_valid,
    input [9:0] smp1_i,
    input [9:0] smp1_q,

    // Spectra
    output spec_valid,
    output [2:0] spec_blk,
    output [5:0] spec_bin,
    output [15:0] spec_s0_i,
    output [15:0] spec_s0_q,
    output [15:0] spec_s1_i,
    output [15:0] spec_s1_q,

    // Decisions
    input dec_valid,
    input dec_first,
    input [2:0] dec_blk,
    input [3:0] dec_s0_i,
    input [3:0] dec_s0_q,
    input [3:0] dec_s1_i,
    input [3:0] dec_s1_q,

    // Configuration and status
    input cfg_valid,
    input [31:0] cfg_data,
    output cfg_ready,
    output sts_valid,
    output [31:0] sts_data,
    input sts_ready,

    // Scan
    input scan_en,
    input [7:0] scan_in,
    output [7:0] scan_out
);

    tru u_tru (
        .clk(clk),
        .rst_n(rst_n),
        .smp0_valid(smp0_valid),
        .smp0_i(smp0_i),
        .smp0_q(smp0_q),
        .smp1_valid(smp1_valid),
        .smp1_i(smp1_i),
        .smp1_q(smp1_q),
        .spec_valid(spec_valid),
        .spec_blk(spec_blk),
        .spec_bin(spec_bin),
        .spec_s0_i(spec_s0_i),
        .spec_s0_q(spec_s0_q),
        .spec_s1_i(spec_s1_i),
        .spec_s1_q(spec_s1_q),
        .dec_valid(dec_valid),
        .dec_first(dec_first),
        .dec_blk(dec_blk),
        .dec_s0_i(dec_s0_i),
        .dec_s0_q(dec_s0_q),
        .dec_s1_i(dec_s1_i),
        .dec_s1_q(dec_s1_q),
        .cfg_valid(cfg_valid),
        .cfg_data(cfg_data),
        .cfg_ready(cfg_ready),
        .sts_valid(sts_valid),
        .sts_data(sts_data),
        .sts_ready(sts_ready),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
