// Registered copy of a synchronized reset, placed near its own loads
module mdt_reset_copy (
    input  wire clk,
    input  wire rst_async,
    input  wire rst_sync,
    output reg  rst_out
);

    initial rst_out = 1'b1;

    always @(posedge clk or posedge rst_async) begin
        if (rst_async)
            rst_out <= 1'b1;
        else
            rst_out <= rst_sync;
    end

endmodule
