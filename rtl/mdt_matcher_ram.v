// Simple dual-port RAM with independent write and read clocks
module mdt_matcher_ram #(
    parameter AW = 9,
    parameter DW = 36
) (
    input  wire          wclk,
    input  wire          we,
    input  wire [AW-1:0] waddr,
    input  wire [DW-1:0] wdata,

    input  wire          rclk,
    input  wire          re,
    input  wire [AW-1:0] raddr,
    output reg  [DW-1:0] rdata
);

(* ram_style = "block" *)
reg [DW-1:0] mem [0:(1 << AW) - 1];

always @(posedge wclk)
    if (we)
        mem[waddr] <= wdata;

always @(posedge rclk)
    if (re)
        rdata <= mem[raddr];

endmodule
