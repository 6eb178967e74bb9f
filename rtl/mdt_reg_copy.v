// Registered copy of a one-bit signal, a module of its own so that synthesis
// keeps each copy and the placer can put it near its own loads
module mdt_reg_copy (
    input  wire clk,
    input  wire d,
    output reg  q
);

    always @(posedge clk)
        q <= d;

endmodule
