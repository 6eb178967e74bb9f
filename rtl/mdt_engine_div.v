// Rounding divider shared by the three quotients of the fit
//
// Computes floor((2 num + den) / (2 den)) and saturates it to the range of
// the quotient kind. A negative dividend is biased by the divisor minus one,
// so that the magnitude quotient gives the floor. The dividend bits above the
// quotient width are compared with the divisor once, which saturates on a
// fit, and the rest are brought down two per cycle against one, two and
// three times the divisor.
module mdt_engine_div (
    input  wire               clk,
    input  wire               clear,
    input  wire               start,
    input  wire [1:0]         kind,         // 0 slope, 1 intercept, 2 chi2
    input  wire signed [51:0] num,
    input  wire        [39:0] den,
    output reg                done,
    output reg  signed [15:0] quotient
);
    localparam IDLE = 3'd0, LOAD = 3'd1, SPLIT = 3'd2, STEP = 3'd3, ROUND = 3'd4;

    reg        [2:0]  phase;
    reg        [1:0]  held_kind;
    reg signed [52:0] twice;
    reg        [40:0] divisor;
    reg        [42:0] divisor3;
    reg        [51:0] magnitude;
    reg        [40:0] remainder;
    reg        [15:0] low;
    reg        [15:0] bits;
    reg        [3:0]  count;
    reg               negative;

    // quotient width and saturation of each kind
    wire        [3:0]  steps = held_kind == 2'd0 ? 4'd6 : held_kind == 2'd1 ? 4'd8 : 4'd4;
    wire signed [16:0] low_limit = held_kind == 2'd0 ? -17'sd2048 : held_kind == 2'd1 ? -17'sd32768 : 17'sd0;
    wire signed [16:0] high_limit = held_kind == 2'd0 ? 17'sd2047 : held_kind == 2'd1 ? 17'sd32767 : 17'sd255;

    // dividend above and below the quotient bits
    wire [43:0] partial = held_kind == 2'd0 ? {4'd0, magnitude[51:12]}
                        : held_kind == 2'd1 ? {8'd0, magnitude[51:16]} : magnitude[51:8];
    wire [15:0] low_first = held_kind == 2'd0 ? {magnitude[11:0], 4'd0}
                          : held_kind == 2'd1 ? magnitude[15:0] : {magnitude[7:0], 8'd0};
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

    always @(posedge clk) begin
        done <= 1'b0;
        case (phase)
            LOAD: begin
                negative <= twice[52];
                magnitude <= twice[52] ? {11'd0, divisor} + ~twice[51:0] : twice[51:0];
                divisor3 <= {1'b0, divisor, 1'b0} + {2'd0, divisor};
                phase <= SPLIT;
            end
            SPLIT:
                if (overflow) begin
                    quotient <= negative ? low_limit[15:0] : high_limit[15:0];
                    done <= 1'b1;
                    phase <= IDLE;
                end else begin
                    remainder <= partial[40:0];
                    low <= low_first;
                    bits <= 16'd0;
                    count <= steps;
                    phase <= STEP;
                end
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
                quotient <= value < low_limit ? low_limit[15:0] : value > high_limit ? high_limit[15:0] : value[15:0];
                done <= 1'b1;
                phase <= IDLE;
            end
            default: ;
        endcase

        if (start) begin
            twice <= {num, 1'b0} + {13'd0, den};
            divisor <= {den, 1'b0};
            held_kind <= kind;
            phase <= LOAD;
        end
        if (clear) begin
            phase <= IDLE;
            done <= 1'b0;
        end
    end
endmodule
