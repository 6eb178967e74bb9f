// Dual-clock word buffer with Gray-coded pointers and frame commit
module mdt_eth_fifo #(
    parameter WIDTH = 32,
    parameter ABITS = 9
) (
    input  wire             clk_w,
    input  wire             rst_w,
    output wire             w_reset,
    input  wire             w_en,
    input  wire [ABITS-1:0] w_addr,
    input  wire [WIDTH-1:0] w_data,
    input  wire [ABITS:0]   w_commit,
    output wire [ABITS:0]   w_read_ptr,

    input  wire             clk_r,
    input  wire             rst_r,
    output wire             r_reset,
    input  wire [ABITS-1:0] r_addr,
    output reg  [WIDTH-1:0] r_data,
    input  wire [ABITS:0]   r_release,
    output wire [ABITS:0]   r_write_ptr
);

    // Each side is reset as soon as either side is, and leaves reset in its own clock
    wire reset_any = rst_w | rst_r;
    reg [1:0] w_reset_pipe;
    reg [1:0] r_reset_pipe;

    always @(posedge clk_w or posedge reset_any)
        if (reset_any) w_reset_pipe <= 2'b11;
        else w_reset_pipe <= {w_reset_pipe[0], 1'b0};

    always @(posedge clk_r or posedge reset_any)
        if (reset_any) r_reset_pipe <= 2'b11;
        else r_reset_pipe <= {r_reset_pipe[0], 1'b0};

    assign w_reset = w_reset_pipe[1];
    assign r_reset = r_reset_pipe[1];

    // Storage
    reg [WIDTH-1:0] mem [0:(1<<ABITS)-1];

    always @(posedge clk_w)
        if (w_en) mem[w_addr] <= w_data;

    // Read data two cycles after the address. The second register takes the EBR's
    // slow clock-to-output out of the reader's logic.
    reg [WIDTH-1:0] r_word;

    always @(posedge clk_r) begin
        r_word <= mem[r_addr];
        r_data <= r_word;
    end

    // The published pointers step by one per clock toward their targets, so a
    // frame commit never changes more than one Gray bit between samples.
    reg [ABITS:0] w_pub, w_gray;
    reg [ABITS:0] r_pub, r_gray;

    always @(posedge clk_w or posedge w_reset)
        if (w_reset) begin
            w_pub <= 0;
            w_gray <= 0;
        end else begin
            if (w_pub != w_commit) w_pub <= w_pub + 1'b1;
            w_gray <= w_pub ^ (w_pub >> 1);
        end

    always @(posedge clk_r or posedge r_reset)
        if (r_reset) begin
            r_pub <= 0;
            r_gray <= 0;
        end else begin
            if (r_pub != r_release) r_pub <= r_pub + 1'b1;
            r_gray <= r_pub ^ (r_pub >> 1);
        end

    // Pointer synchronizers
    reg [ABITS:0] w_gray_meta, w_gray_sync;
    reg [ABITS:0] r_gray_meta, r_gray_sync;

    always @(posedge clk_r or posedge r_reset)
        if (r_reset) begin
            w_gray_meta <= 0;
            w_gray_sync <= 0;
        end else begin
            w_gray_meta <= w_gray;
            w_gray_sync <= w_gray_meta;
        end

    always @(posedge clk_w or posedge w_reset)
        if (w_reset) begin
            r_gray_meta <= 0;
            r_gray_sync <= 0;
        end else begin
            r_gray_meta <= r_gray;
            r_gray_sync <= r_gray_meta;
        end

    function [ABITS:0] gray_to_binary(input [ABITS:0] gray);
        integer i;
        begin
            gray_to_binary[ABITS] = gray[ABITS];
            for (i = ABITS - 1; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    // Decoded pointers are registered to keep the Gray decode out of the users' paths
    reg [ABITS:0] r_write_bin, w_read_bin;

    always @(posedge clk_r or posedge r_reset)
        if (r_reset) r_write_bin <= 0;
        else r_write_bin <= gray_to_binary(w_gray_sync);

    always @(posedge clk_w or posedge w_reset)
        if (w_reset) w_read_bin <= 0;
        else w_read_bin <= gray_to_binary(r_gray_sync);

    assign r_write_ptr = r_write_bin;
    assign w_read_ptr = w_read_bin;

endmodule
