// Dual-clock FIFO in block RAM, Gray pointers, reset from both sides
module mdt_spy_fifo #(
    parameter WIDTH = 36,
    parameter DEPTH_BITS = 9,       // 2**DEPTH_BITS entries
    parameter WRITE_STAGE = 0       // 1: the RAM write is registered once more
) (
    input  wire              clk_write,
    input  wire              rst_write,
    input  wire              write,         // ignored while full
    input  wire [WIDTH-1:0]  write_data,
    output wire              full,

    input  wire              clk_read,
    input  wire              rst_read,
    input  wire              read,          // ignored while empty
    output reg  [WIDTH-1:0]  read_data,     // valid the cycle after read
    output wire              empty,
    output reg               read_resetting // either side in reset, clk_read
);

    // Both halves are reset when either side is, and leave reset in their own clock
    wire reset_any = rst_write | rst_read;
    reg [1:0] write_reset_pipe;
    reg [1:0] read_reset_pipe;

    always @(posedge clk_write or posedge reset_any)
        if (reset_any) write_reset_pipe <= 2'b11;
        else write_reset_pipe <= {write_reset_pipe[0], 1'b0};

    always @(posedge clk_read or posedge reset_any)
        if (reset_any) read_reset_pipe <= 2'b11;
        else read_reset_pipe <= {read_reset_pipe[0], 1'b0};

    wire write_reset = write_reset_pipe[1];
    wire read_reset = read_reset_pipe[1];

    always @(posedge clk_read or posedge reset_any)
        if (reset_any) read_resetting <= 1'b1;
        else read_resetting <= read_reset_pipe[0];

    localparam TOP = DEPTH_BITS;

    function [TOP:0] to_gray;
        input [TOP:0] value;
        to_gray = value ^ (value >> 1);
    endfunction

    function [TOP:0] from_gray;
        input [TOP:0] gray;
        integer k;
        begin
            from_gray[TOP] = gray[TOP];
            for (k = TOP - 1; k >= 0; k = k - 1)
                from_gray[k] = from_gray[k + 1] ^ gray[k];
        end
    endfunction

    (* ram_style = "block" *)
    reg [WIDTH-1:0] entries [0:(1 << DEPTH_BITS) - 1];

    reg [TOP:0] write_pointer, write_gray;
    reg [TOP:0] read_pointer, read_gray;
    reg [TOP:0] read_gray_meta, read_gray_sync;
    reg [TOP:0] write_gray_meta, write_gray_sync;

    // The far pointer is turned back into binary in a register of its own to keep the
    // XOR chain off the full and empty paths. The flags are one cycle late, which is safe.
    reg [TOP:0] read_seen, write_seen;

    // Write side

    assign full = write_reset || (write_pointer[TOP-1:0] == read_seen[TOP-1:0] && write_pointer[TOP] != read_seen[TOP]);

    // With WRITE_STAGE the address, data and enable of a write reach the RAM
    // one clk_write cycle after the pointer has stepped, and the Gray pointer
    // that the read side sees is published at that same edge. A clk_write
    // that stops or slows down can then never show the read side an entry
    // before it is in the RAM.
    generate
        if (WRITE_STAGE) begin : staged
            reg              stage_write;
            reg [TOP-1:0]    stage_address;
            reg [WIDTH-1:0]  stage_data;

            always @(posedge clk_write) begin
                stage_write <= write && !full;
                stage_address <= write_pointer[TOP-1:0];
                stage_data <= write_data;
                if (stage_write) entries[stage_address] <= stage_data;
            end

`ifndef SYNTHESIS
            always @(posedge clk_read)
                if (read && !empty && stage_write && read_pointer[TOP-1:0] == stage_address) begin
                    $display("ERROR mdt_spy_fifo: entry %0d read before its staged write at %0t",
                             stage_address, $time);
                    $finish;
                end
`endif
        end else begin : direct
            always @(posedge clk_write)
                if (write && !full) entries[write_pointer[TOP-1:0]] <= write_data;
        end
    endgenerate

    always @(posedge clk_write or posedge write_reset)
        if (write_reset) begin
            write_pointer <= 0;
            write_gray <= 0;
            read_gray_meta <= 0;
            read_gray_sync <= 0;
            read_seen <= 0;
        end else begin
            read_gray_meta <= read_gray;
            read_gray_sync <= read_gray_meta;
            read_seen <= from_gray(read_gray_sync);
            if (write && !full)
                write_pointer <= write_pointer + 1'b1;
            if (WRITE_STAGE)
                write_gray <= to_gray(write_pointer);
            else if (write && !full)
                write_gray <= to_gray(write_pointer + 1'b1);
        end

    // Read side
    assign empty = read_reset || read_pointer == write_seen;

    always @(posedge clk_read)
        if (read && !empty) read_data <= entries[read_pointer[TOP-1:0]];

    always @(posedge clk_read or posedge read_reset)
        if (read_reset) begin
            read_pointer <= 0;
            read_gray <= 0;
            write_gray_meta <= 0;
            write_gray_sync <= 0;
            write_seen <= 0;
        end else begin
            write_gray_meta <= write_gray;
            write_gray_sync <= write_gray_meta;
            write_seen <= from_gray(write_gray_sync);
            if (read && !empty) begin
                read_pointer <= read_pointer + 1'b1;
                read_gray <= to_gray(read_pointer + 1'b1);
            end
        end

endmodule
