// Rounding divider for the quotients of the fit
//
// Computes round(num / den) with halves up and saturates it to the range of
// the quotient kind. A restoring division of 2 num, or of 2 |num| - 1 for a
// negative num, by den gives the quotient with one extra low bit, and adding
// one and dropping that bit rounds it. Both dividends are num with its bits
// flipped by the sign, so no adder is needed at the start. One quotient bit
// is taken in the start cycle and two in every cycle after it.
module mdt_engine_div (
    input  wire               clk,
    input  wire               clear,
    input  wire               start,
    input  wire [1:0]         kind,         // 0 slope, 1 intercept, 2 chi2
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire signed [51:0] num,          // slope: Cax, intercept: its numerator, chi2: K
    input  wire        [39:0] den,          // Caa or n Caa, below 2^33
    /* verilator lint_on UNUSEDSIGNAL */
    output wire               last,
    output reg                done,
    output reg  signed [15:0] quotient
);
    localparam IDLE = 2'd0, STEP = 2'd2, ROUND = 2'd3;

    reg        [1:0]  phase;
    reg        [1:0]  held_kind;
    reg               negative;
    reg               overflow;
    reg        [34:0] divisor3;
    reg        [32:0] remainder;
    reg        [15:0] low;
    reg        [16:0] bits;
    reg        [3:0]  count;

    // Dividend E and its split at the quotient width T: 13 bits for the
    // slope (E = 2^12 Cax), 17 for the intercept and 9 for chi2. For chi2
    // the divisor is n Caa and E = K >> 5, which gives the same quotient as
    // 2 K over 64 n Caa.
    wire        sign = kind != 2'd2 && num[51];
    // the numerators stay below 2^40 in magnitude
    /* verilator lint_off UNUSEDSIGNAL */
    wire [51:0] flipped = num ^ {52{sign}};
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [34:0] start_high;
    reg         start_bit;
    reg  [15:0] start_low;
    always @(*)
        case (kind)
            2'd0: begin
                start_high = {11'd0, flipped[24:1]};
                start_bit = flipped[0];
                start_low = {{12{sign}}, 4'd0};
            end
            2'd1: begin
                start_high = {11'd0, flipped[39:16]};
                start_bit = flipped[15];
                start_low = {flipped[14:0], sign};
            end
            default: begin
                start_high = num[48:14];
                start_bit = num[13];
                start_low = {num[12:5], 8'd0};
            end
        endcase

    // Remainder with the next two dividend bits against one, two and three
    // times the divisor. In the start cycle the bits above the quotient width
    // and the first quotient bit take their place, so that the test against
    // twice the divisor tells an overflow and the test against the divisor
    // gives the first bit. Three times the divisor is not needed there.
    wire [35:0] shifted = start ? {start_high, start_bit} : {1'b0, remainder, low[15:14]};
    // den is not registered here, so it must stay unchanged from the start
    // until done
    /* verilator lint_off UNUSEDSIGNAL */
    wire [36:0] minus_one = {1'b0, shifted} - {4'd0, den[32:0]};
    wire [36:0] minus_two = {1'b0, shifted} - {3'd0, den[32:0], 1'b0};
    wire [36:0] minus_three = {1'b0, shifted} - {2'd0, divisor3};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        fits_one = !minus_one[36];
    wire        fits_two = !minus_two[36];
    wire        fits_three = !minus_three[36];
    wire [32:0] step_rest = fits_three ? minus_three[32:0] : fits_two ? minus_two[32:0]
                          : fits_one ? minus_one[32:0] : shifted[32:0];

    // Rounding and saturation. With t the quotient bits, h = t >> 1 and
    // b = t[0], the rounded value is h + b, and its negative is ~h + !b, so
    // one adder with a carry in serves both signs. The magnitude exceeds a
    // limit L exactly when t > 2 L, which is tested on t in parallel.
    wire [15:0] half = bits[16:1] ^ {16{negative}};
    wire [15:0] value = half + {15'd0, bits[0] ^ negative};
    wire [16:0] over_limit = held_kind == 2'd0 ? (negative ? 17'd4097 : 17'd4095)
                           : held_kind == 2'd1 ? (negative ? 17'd65537 : 17'd65535) : 17'd511;
    wire [15:0] saturated = held_kind == 2'd0 ? (negative ? 16'hF800 : 16'h07FF)
                          : held_kind == 2'd1 ? (negative ? 16'h8000 : 16'h7FFF) : 16'h00FF;
    wire        saturate = overflow || bits >= over_limit;

    // the cycle before done, so the next division can start with it
    assign last = phase == ROUND;

    always @(posedge clk) begin
        done <= 1'b0;
        case (phase)
            STEP: begin
                remainder <= step_rest;
                low <= {low[13:0], 2'b00};
                bits <= {bits[14:0], fits_two, fits_three || (fits_one && !fits_two)};
                count <= count - 1'b1;
                if (count == 4'd1)
                    phase <= ROUND;
            end
            ROUND: begin
                quotient <= saturate ? saturated : value;
                done <= 1'b1;
                phase <= IDLE;
            end
            default: ;
        endcase

        // When the quotient saturates, the steps run on a remainder above
        // the divisor and their bits are dropped in ROUND.
        if (start) begin
            negative <= sign;
            overflow <= fits_two;
            held_kind <= kind;
            divisor3 <= {2'd0, den[32:0]} + {1'b0, den[32:0], 1'b0};
            remainder <= fits_one ? minus_one[32:0] : shifted[32:0];
            low <= start_low;
            bits <= {16'd0, fits_one};
            count <= kind == 2'd0 ? 4'd6 : kind == 2'd1 ? 4'd8 : 4'd4;
            phase <= STEP;
        end
        if (clear) begin
            phase <= IDLE;
            done <= 1'b0;
        end
    end
endmodule
