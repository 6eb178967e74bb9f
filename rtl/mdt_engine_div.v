// Rounding divider for the quotients of the fit
//
// Computes floor((2 num + den) / (2 den)) and saturates it to the range of
// the quotient kind. A negative dividend is biased by the divisor minus one,
// so that the magnitude quotient gives the floor. The dividend bits below the
// quotient width are brought down two per cycle against one, two and three
// times the divisor. The bits above are compared with the divisor only in
// the last cycle, which saturates the quotient when they hold it.
module mdt_engine_div (
    input  wire               clk,
    input  wire               clear,
    input  wire               start,
    input  wire [1:0]         kind,         // 0 slope, 1 intercept, 2 chi2
    input  wire signed [51:0] num,
    input  wire        [39:0] den,
    output wire               last,
    output reg                done,
    output reg  signed [15:0] quotient
);
    localparam IDLE = 2'd0, STEP = 2'd2, ROUND = 2'd3;

    reg        [1:0]  phase;
    reg        [1:0]  held_kind;
    reg        [40:0] divisor;
    reg        [42:0] divisor3;
    reg        [43:0] partial;
    reg        [40:0] remainder;
    reg        [15:0] low;
    reg        [15:0] bits;
    reg        [3:0]  count;
    reg               negative;

    // quotient saturation of each kind
    wire signed [16:0] low_limit = held_kind == 2'd0 ? -17'sd2048 : held_kind == 2'd1 ? -17'sd32768 : 17'sd0;
    wire signed [16:0] high_limit = held_kind == 2'd0 ? 17'sd2047 : held_kind == 2'd1 ? 17'sd32767 : 17'sd255;

    wire        overflow = partial >= {3'd0, divisor};

    wire [42:0] shifted = {remainder, low[15:14]};
    // After a fit the remainder is below the divisor, so bits 42:41 are zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [43:0] minus_one = {1'b0, shifted} - {3'd0, divisor};
    wire [43:0] minus_two = {1'b0, shifted} - {2'd0, divisor, 1'b0};
    wire [43:0] minus_three = {1'b0, shifted} - {1'b0, divisor3};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fits_one = !minus_one[43];
    wire        fits_two = !minus_two[43];
    wire        fits_three = !minus_three[43];

    wire signed [16:0] value = negative ? -$signed({1'b0, bits}) : $signed({1'b0, bits});

    // the cycle before done, so the next division can start with it
    assign last = phase == ROUND;

    // Magnitude of the biased dividend 2 num + den, formed at the start. For
    // a negative one it is den - 1 - 2 num, which a second adder forms in
    // parallel, so the sign only picks one of the two sums.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [52:0] twice = {num, 1'b0} + {13'd0, den};
    wire [52:0] flipped = {13'd0, den} + ~{num, 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [51:0] start_magnitude = twice[52] ? flipped[51:0] : twice[51:0];
    wire [43:0] start_partial = kind == 2'd0 ? {4'd0, start_magnitude[51:12]}
                              : kind == 2'd1 ? {8'd0, start_magnitude[51:16]} : start_magnitude[51:8];
    wire [15:0] start_low = kind == 2'd0 ? {start_magnitude[11:0], 4'd0}
                          : kind == 2'd1 ? start_magnitude[15:0] : {start_magnitude[7:0], 8'd0};
    wire [3:0]  steps = kind == 2'd0 ? 4'd6 : kind == 2'd1 ? 4'd8 : 4'd4;

    always @(posedge clk) begin
        done <= 1'b0;
        case (phase)
            STEP: begin
                remainder <= fits_three ? minus_three[40:0] : fits_two ? minus_two[40:0]
                           : fits_one ? minus_one[40:0] : shifted[40:0];
                low <= {low[13:0], 2'b00};
                bits <= {bits[13:0], fits_two, fits_three || (fits_one && !fits_two)};
                count <= count - 1'b1;
                if (count == 4'd1)
                    phase <= ROUND;
            end
            ROUND: begin
                quotient <= overflow ? (negative ? low_limit[15:0] : high_limit[15:0])
                          : value < low_limit ? low_limit[15:0] : value > high_limit ? high_limit[15:0] : value[15:0];
                done <= 1'b1;
                phase <= IDLE;
            end
            default: ;
        endcase

        // When the quotient saturates, the steps run on a remainder above
        // the divisor and their bits are dropped in ROUND.
        if (start) begin
            negative <= twice[52];
            partial <= start_partial;
            divisor <= {den, 1'b0};
            divisor3 <= {1'b0, den, 2'b00} + {2'd0, den, 1'b0};
            held_kind <= kind;
            remainder <= start_partial[40:0];
            low <= start_low;
            bits <= 16'd0;
            count <= steps;
            phase <= STEP;
        end
        if (clear) begin
            phase <= IDLE;
            done <= 1'b0;
        end
    end
endmodule
