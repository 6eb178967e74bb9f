// One bank of chain heads, two ports that both write and read the old word
module mdt_engine_peak_bank (
    input  wire        clk,
    input  wire        write_a,
    input  wire [7:0]  address_a,
    input  wire [13:0] data_a,
    output reg  [13:0] old_a,
    input  wire        write_b,
    input  wire [7:0]  address_b,
    input  wire [13:0] data_b,
    output reg  [13:0] old_b
);
    // A word that one port reads while the other port writes it is never
    // used, so collisions are left undefined
    (* no_rw_check *)
    reg [13:0] heads [0:255];

    integer k;
    initial
        for (k = 0; k < 256; k = k + 1)
            heads[k] = 14'd0;

    always @(posedge clk) begin
        old_a <= heads[address_a];
        if (write_a)
            heads[address_a] <= data_a;
    end

    always @(posedge clk) begin
        old_b <= heads[address_b];
        if (write_b)
            heads[address_b] <= data_b;
    end
endmodule
