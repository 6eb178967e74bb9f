// Behavioural model of the ECP5 2:1 output register
`timescale 1ps/1ps

// Power-up values stand in for the reset at configuration.
// verilator lint_off PROCASSINIT
// Cell parameters the model ignores are kept so device instances elaborate.
// verilator lint_off UNUSEDPARAM
module ODDRX1F #(
    parameter GSR = "DISABLED"
) (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output reg  Q = 1'b0
);

    reg second = 1'b0;

    // D0 drives the high phase and D1 the low phase of the same SCLK cycle
    always @(posedge SCLK or negedge SCLK or posedge RST) begin
        if (RST) begin
            Q <= 1'b0;
            second <= 1'b0;
        end else if (SCLK) begin
            Q <= D0;
            second <= D1;
        end else begin
            Q <= second;
        end
    end

endmodule
