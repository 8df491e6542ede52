// Scan flop with only an inverted output, as the kit's SDFHx1
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;

endmodule
