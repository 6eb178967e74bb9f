// Behavioural model of the ECP5 1:2 input register
`timescale 1ps/1ps

// Power-up values stand in for the reset at configuration.
// verilator lint_off PROCASSINIT
// Cell parameters the model ignores are kept so device instances elaborate.
// verilator lint_off UNUSEDPARAM
module IDDRX1F #(
    parameter GSR = "DISABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0 = 1'b0,
    output reg  Q1 = 1'b0
);

    reg rise = 1'b0;
    reg fall = 1'b0;

    always @(negedge SCLK)
        fall <= D;

    // Q0 is the bit of the previous rising edge, Q1 the falling edge after it
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise <= D;
            Q0 <= rise;
            Q1 <= fall;
        end
    end

endmodule
