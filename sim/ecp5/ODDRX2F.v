// Behavioural model of the ECP5 4:1 output gearbox
`timescale 1ps/1ps

// Power-up values stand in for the reset at configuration.
// verilator lint_off PROCASSINIT
// Cell parameters the model ignores are kept so device instances elaborate.
// verilator lint_off UNUSEDPARAM
module ODDRX2F #(
    parameter GSR = "DISABLED"
) (
    input  wire D0,
    input  wire D1,
    input  wire D2,
    input  wire D3,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    output reg  Q = 1'b0
);

    reg [3:0] word = 4'b0;
    reg       loaded = 1'b0;
    reg       sent = 1'b0;
    reg [2:0] position = 3'd4;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            word <= 4'b0;
        end else begin
            word <= {D3, D2, D1, D0};
            loaded <= ~loaded;
        end
    end

    // D0 leaves on the ECLK falling edge after SCLK rose, D3 on the next
    // SCLK rising edge, before the new word is loaded
    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            Q <= 1'b0;
            position <= 3'd4;
        end else if (loaded != sent) begin
            Q <= word[0];
            sent <= loaded;
            position <= 3'd1;
        end else if (position < 3'd4) begin
            Q <= word[position[1:0]];
            position <= position + 3'd1;
        end
    end

endmodule
