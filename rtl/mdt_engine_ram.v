// Table RAM with a processing-clock read port and a system-clock read/write port.
// The host read returns zero unless the table is selected, which lets the
// readback OR the tables together.
module mdt_engine_ram #(
    parameter WIDTH = 18,
    parameter ADDR_BITS = 10
) (
    input  wire                 clk_read,
    input  wire [ADDR_BITS-1:0] read_addr,
    output reg  [WIDTH-1:0]     read_data,

    input  wire                 clk_host,
    input  wire                 host_select,
    input  wire                 host_we,
    input  wire [ADDR_BITS-1:0] host_addr,
    input  wire [WIDTH-1:0]     host_wdata,
    output reg  [WIDTH-1:0]     host_rdata
);
    reg [WIDTH-1:0] mem [0:(1 << ADDR_BITS) - 1];

    always @(posedge clk_read)
        read_data <= mem[read_addr];

    always @(posedge clk_host) begin
        if (host_we)
            mem[host_addr] <= host_wdata;
        host_rdata <= host_select ? mem[host_addr] : {WIDTH{1'b0}};
    end
endmodule
