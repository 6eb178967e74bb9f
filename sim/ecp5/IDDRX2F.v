// Behavioural model of the ECP5 1:4 input gearbox
`timescale 1ps/1ps

// Power-up values stand in for the reset at configuration.
// verilator lint_off PROCASSINIT
// Cell parameters the model ignores are kept so device instances elaborate.
// verilator lint_off UNUSEDPARAM
module IDDRX2F #(
    parameter GSR = "DISABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q0 = 1'b0,
    output reg  Q1 = 1'b0,
    output reg  Q2 = 1'b0,
    output reg  Q3 = 1'b0
);

    // Bits taken on both ECLK edges, newest in bit 0
    reg [3:0] bits = 4'b0;

    always @(posedge ECLK or negedge ECLK)
        bits <= {bits[2:0], D};

    // SCLK rises on an ECLK rising edge, after that edge's sample is in, so
    // Q0 is the bit taken 1.5 ECLK periods earlier and Q3 the one just taken.
    always @(posedge SCLK or posedge RST) begin
        if (RST)
            {Q0, Q1, Q2, Q3} <= 4'b0;
        else
            {Q0, Q1, Q2, Q3} <= bits;
    end

    wire unused = ALIGNWD;

endmodule
