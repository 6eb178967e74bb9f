// Memories and products of the design's own kinds, synthesized for the cell model check
module cells_dut (
    input  wire        clk_a,
    input  wire        clk_b,
    input  wire        we,
    input  wire [9:0]  write_address,
    input  wire [35:0] write_data,
    input  wire        re,
    input  wire [9:0]  read_address,
    output wire [35:0] wide_data,
    output wire [17:0] table_data,
    output wire [17:0] table_host_data,
    output wire [8:0]  narrow_data,
    output wire [8:0]  narrow_host_data,
    input  wire [17:0] x,
    input  wire [17:0] y,
    output wire [35:0] product_signed,
    output wire [35:0] product_unsigned,
    output wire [35:0] product_mixed
);

    mdt_matcher_ram #(.AW(9), .DW(36)) wide (
        .wclk(clk_a), .we(we), .waddr(write_address[8:0]), .wdata(write_data),
        .rclk(clk_b), .re(re), .raddr(read_address[8:0]), .rdata(wide_data));

    mdt_engine_ram #(.WIDTH(18), .ADDR_BITS(10)) table18 (
        .clk_read(clk_b), .read_addr(read_address), .read_data(table_data),
        .clk_host(clk_a), .host_select(1'b1), .host_we(we), .host_addr(write_address), .host_wdata(write_data[17:0]),
        .host_rdata(table_host_data));

    mdt_engine_ram #(.WIDTH(9), .ADDR_BITS(11)) table9 (
        .clk_read(clk_b), .read_addr({read_address, write_address[0]}), .read_data(narrow_data),
        .clk_host(clk_a), .host_select(1'b1), .host_we(we), .host_addr({write_address, read_address[0]}),
        .host_wdata(write_data[8:0]), .host_rdata(narrow_host_data));

    assign product_signed = $signed(x) * $signed(y);
    assign product_unsigned = x * y;
    assign product_mixed = $signed(x) * $signed({1'b0, y[16:0]});

endmodule
