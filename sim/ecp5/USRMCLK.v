// Behavioural model of the ECP5 user access to the configuration clock pin
`timescale 1ps/1ps
module USRMCLK (
    input  wire USRMCLKI,
    input  wire USRMCLKTS
);

    // Testbenches probe this net for the flash clock
    // verilator lint_off UNUSEDSIGNAL
    wire MCLK = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
