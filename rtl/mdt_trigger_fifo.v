// Dual-clock FIFO with Gray pointers, held in reset while either side is
module mdt_trigger_fifo #(
    parameter WIDTH     = 8,
    parameter ADDR_BITS = 2,
    parameter BLOCK_RAM = 0,
    parameter FAST_BITS = 1         // top bits of the word also read from LUT RAM
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,
    output wire             wr_ready,       // out of reset on both sides

    input  wire             rd_clk,
    input  wire             rd_rst,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire [FAST_BITS-1:0] rd_fast,
    output wire             rd_empty,
    output wire             rd_ready
);

// Each side also holds its pointers in reset while the other side's reset is
// asserted, so a reset of one domain alone leaves no stale entries behind.
(* async_reg = "true" *) reg [1:0] wr_peer_rst;
(* async_reg = "true" *) reg [1:0] rd_peer_rst;

always @(posedge wr_clk) begin
    if (wr_rst)
        wr_peer_rst <= 2'b11;
    else
        wr_peer_rst <= {wr_peer_rst[0], rd_rst};
end

always @(posedge rd_clk) begin
    if (rd_rst)
        rd_peer_rst <= 2'b11;
    else
        rd_peer_rst <= {rd_peer_rst[0], wr_rst};
end

wire wr_hold = wr_rst || wr_peer_rst[1];
wire rd_hold = rd_rst || rd_peer_rst[1];

// pointers
reg  [ADDR_BITS:0] wr_bin;
reg  [ADDR_BITS:0] wr_gray;
(* async_reg = "true" *) reg [ADDR_BITS:0] wr_rd_gray_meta;
reg  [ADDR_BITS:0] wr_rd_gray;

reg  [ADDR_BITS:0] rd_bin;
reg  [ADDR_BITS:0] rd_gray;
(* async_reg = "true" *) reg [ADDR_BITS:0] rd_wr_gray_meta;
reg  [ADDR_BITS:0] rd_wr_gray;

// write side
wire [ADDR_BITS:0] wr_bin_next = wr_bin + 1'b1;
wire [ADDR_BITS:0] full_gray   = {~wr_rd_gray[ADDR_BITS:ADDR_BITS-1], wr_rd_gray[ADDR_BITS-2:0]};

assign wr_full  = wr_gray == full_gray;
assign wr_ready = !wr_hold;

wire wr_write = wr_en && !wr_hold && !wr_full;

always @(posedge wr_clk) begin
    if (wr_hold) begin
        wr_bin          <= 0;
        wr_gray         <= 0;
        wr_rd_gray_meta <= 0;
        wr_rd_gray      <= 0;
    end else begin
        wr_rd_gray_meta <= rd_gray;
        wr_rd_gray      <= wr_rd_gray_meta;
        if (wr_en && !wr_full) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end
end

// read side
wire [ADDR_BITS:0] rd_bin_next = rd_bin + 1'b1;

assign rd_empty = rd_hold || rd_gray == rd_wr_gray;
assign rd_ready = !rd_hold;

// Storage. In block RAM the head is read every cycle, from the next entry in
// the cycle of a pop, so rd_data follows the pointer with no extra cycle. An
// entry shows up in rd_wr_gray two read edges after it was written, so the
// word read then is clear of the write.
generate
    if (BLOCK_RAM != 0) begin : ram
        (* ram_style = "block" *)
        reg  [WIDTH-1:0]     mem [0:(1<<ADDR_BITS)-1];
        reg  [WIDTH-1:0]     rd_word;
        wire [ADDR_BITS-1:0] rd_addr = (rd_en && !rd_empty) ? rd_bin_next[ADDR_BITS-1:0]
                                                            : rd_bin[ADDR_BITS-1:0];

        always @(posedge wr_clk)
            if (wr_write)
                mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;

        always @(posedge rd_clk)
            rd_word <= mem[rd_addr];

        assign rd_data = rd_word;

        // The block RAM output comes late in the cycle, so bits that decide
        // within the cycle are kept once more in LUT RAM, read at the pointer.
        reg  [FAST_BITS-1:0] fast [0:(1<<ADDR_BITS)-1];

        always @(posedge wr_clk)
            if (wr_write)
                fast[wr_bin[ADDR_BITS-1:0]] <= wr_data[WIDTH-1 -: FAST_BITS];

        assign rd_fast = fast[rd_bin[ADDR_BITS-1:0]];
    end else begin : lut
        reg  [WIDTH-1:0]     mem [0:(1<<ADDR_BITS)-1];

        always @(posedge wr_clk)
            if (wr_write)
                mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;

        assign rd_data = mem[rd_bin[ADDR_BITS-1:0]];
        assign rd_fast = rd_data[WIDTH-1 -: FAST_BITS];
    end
endgenerate

always @(posedge rd_clk) begin
    if (rd_hold) begin
        rd_bin          <= 0;
        rd_gray         <= 0;
        rd_wr_gray_meta <= 0;
        rd_wr_gray      <= 0;
    end else begin
        rd_wr_gray_meta <= wr_gray;
        rd_wr_gray      <= rd_wr_gray_meta;
        if (rd_en && !rd_empty) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end
end

endmodule
