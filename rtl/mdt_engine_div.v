// Rounding divider, floor((2 num + den) / (2 den)) saturated to [SAT_LO, SAT_HI]
module mdt_engine_div #(
    parameter NUM_BITS = 44,
    parameter DEN_BITS = 36,
    parameter QUO_BITS = 12,
    parameter OUT_BITS = 12,
    parameter signed [OUT_BITS-1:0] SAT_LO = -2048,
    parameter signed [OUT_BITS-1:0] SAT_HI = 2047
) (
    input  wire                       clk,
    input  wire                       clear,
    input  wire                       start,
    input  wire signed [NUM_BITS-1:0] num,
    input  wire        [DEN_BITS-1:0] den,
    output reg                        done,
    output reg  signed [OUT_BITS-1:0] quotient
);
    localparam WORK = NUM_BITS + 2;
    localparam DIV_BITS = DEN_BITS + 1 + QUO_BITS;
    localparam WIDE = (WORK > DIV_BITS ? WORK : DIV_BITS) + 1;

    // Start takes three cycles: 2 num + den, its magnitude, then the range
    // check, one carry chain each. A negative dividend is biased by
    // divisor - 1 (divisor + ~twice) so that the magnitude quotient gives
    // the floor.
    reg                    load_twice, load_magnitude;
    reg signed [WORK-1:0]  twice;
    reg        [WIDE-1:0]  divisor;
    reg        [WIDE-1:0]  magnitude;
    reg                    negative;

    wire [WIDE-1:0] twice_wide = {{WIDE-WORK{twice[WORK-1]}}, twice};
    wire            overflow = magnitude >= (divisor << QUO_BITS);

    reg [WIDE-1:0]     remainder;
    reg [WIDE-1:0]     step_div;
    reg [QUO_BITS-1:0] bits;
    reg [5:0]          count;
    reg                busy;
    reg                finish;

    wire               fits = remainder >= step_div;
    wire signed [QUO_BITS+1:0] value = negative ? -$signed({2'b00, bits}) : $signed({2'b00, bits});

    always @(posedge clk) begin
        done <= 1'b0;
        finish <= 1'b0;
        load_twice <= start;
        load_magnitude <= load_twice;

        if (start) begin
            twice <= {num[NUM_BITS-1], num, 1'b0} + {{WORK-DEN_BITS{1'b0}}, den};
            divisor <= {{WIDE-DEN_BITS-1{1'b0}}, den, 1'b0};
        end
        if (load_twice) begin
            negative <= twice[WORK-1];
            magnitude <= twice[WORK-1] ? divisor + ~twice_wide : twice_wide;
        end

        if (load_magnitude) begin
            remainder <= magnitude;
            step_div <= divisor << (QUO_BITS - 1);
            bits <= {QUO_BITS{1'b0}};
            count <= QUO_BITS[5:0];
            busy <= !overflow;
            if (overflow) begin
                quotient <= negative ? SAT_LO : SAT_HI;
                done <= 1'b1;
            end
        end else if (busy) begin
            if (fits)
                remainder <= remainder - step_div;
            step_div <= step_div >> 1;
            bits <= {bits[QUO_BITS-2:0], fits};
            count <= count - 1'b1;
            if (count == 6'd1) begin
                busy <= 1'b0;
                finish <= 1'b1;
            end
        end

        if (finish) begin
            if (value < $signed({{QUO_BITS+2-OUT_BITS{SAT_LO[OUT_BITS-1]}}, SAT_LO}))
                quotient <= SAT_LO;
            else if (value > $signed({{QUO_BITS+2-OUT_BITS{SAT_HI[OUT_BITS-1]}}, SAT_HI}))
                quotient <= SAT_HI;
            else
                quotient <= value[OUT_BITS-1:0];
            done <= 1'b1;
        end

        if (clear) begin
            load_twice <= 1'b0;
            load_magnitude <= 1'b0;
            busy <= 1'b0;
            finish <= 1'b0;
            done <= 1'b0;
        end
    end
endmodule
