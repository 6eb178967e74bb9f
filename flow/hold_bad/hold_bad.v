// Failing case of the hold check: the capture flop runs on a copy of the clock delayed through LUTs

module hold_bad (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    // Clock delay chain of ECP5 LUT4 cells, instantiated so that synthesis keeps every stage
    wire [4:0] delayed;
    assign delayed[0] = clk;
    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : chain
            (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
                .A(delayed[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed[stage + 1])
            );
        end
    endgenerate

    // Launch on the clock, capture on the delayed copy
    reg launch;
    reg capture;
    always @(posedge clk) launch <= data_in;
    always @(posedge delayed[4]) capture <= launch;

    assign data_out = capture;

endmodule
