// Behavioural model of the ECP5 edge clock divider (DIV "2.0" only)
`timescale 1ps/1ps

// Power-up values stand in for the reset at configuration.
// verilator lint_off PROCASSINIT
// Cell parameters the model ignores are kept so device instances elaborate.
// verilator lint_off UNUSEDPARAM
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX = 1'b0
);

    reg align_seen = 1'b0;

    initial begin
        if (DIV != "2.0") begin
            $display("CLKDIVF %m: only DIV \"2.0\" is modelled");
            $finish;
        end
    end

    // A rising ALIGNWD holds the output for one CLKI cycle, which slips the
    // divided clock by one edge-clock period (two bits of an IDDRX2F word).
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX <= 1'b0;
            align_seen <= 1'b0;
        end else begin
            align_seen <= ALIGNWD;
            if (!(ALIGNWD && !align_seen))
                CDIVX <= ~CDIVX;
        end
    end

endmodule
