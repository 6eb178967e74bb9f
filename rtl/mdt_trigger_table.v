// Region table of one chamber, both banks, in one 1024 x 18 EBR
module mdt_trigger_table (
    input  wire         clk_proc,
    input  wire [9:0]   proc_addr,      // {bank, region, word}
    output reg  [17:0]  proc_rdata,

    input  wire         clk_sys,
    input  wire         sys_we,
    input  wire [9:0]   sys_addr,
    input  wire [17:0]  sys_wdata,
    output reg  [17:0]  sys_rdata
);

reg [17:0] mem [0:1023];

always @(posedge clk_proc)
    proc_rdata <= mem[proc_addr];

always @(posedge clk_sys) begin
    if (sys_we)
        mem[sys_addr] <= sys_wdata;
    sys_rdata <= mem[sys_addr];
end

endmodule
