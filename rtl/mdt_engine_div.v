// Rounding divider for the quotients of the fit
//
// Computes round(num / den) with halves up and saturates it to the range of
// the quotient kind. The floor quotient of 2 num, or of 2 |num| - 1 for a
// negative num, by den has one extra low bit, and adding one and dropping
// that bit rounds it. Both dividends are num with its bits flipped by the
// sign, so no adder is needed at the start. One quotient bit is taken in the
// start cycle and two in every cycle after it, by non-restoring steps.
module mdt_engine_div (
    input  wire               clk,
    input  wire               clear,
    input  wire               zero,         // hold the quotient at zero
    input  wire               start,
    input  wire [1:0]         kind,         // 0 slope, 1 intercept, 2 chi2
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire signed [51:0] num,          // slope: Cax, intercept: its numerator, chi2: K
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        [32:0] den,          // Caa or n Caa
    output wire               last,
    output reg                done,
    output reg  signed [15:0] quotient
);
    localparam IDLE = 2'd0, STEP = 2'd2, ROUND = 2'd3;

    reg        [1:0]  phase;
    reg        [1:0]  held_kind;
    reg               negative;
    reg               overflow;
    reg        [33:0] remainder;
    reg        [15:0] low;
    // Quotient bits are held inverted, so that the sign of each step reaches
    // its register without a gate
    reg        [16:0] bits_n;
    wire       [16:0] bits = ~bits_n;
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

    // Two non-restoring steps per cycle. The remainder may be negative, and
    // a step adds the divisor to a negative remainder and subtracts it from
    // any other, so the sign of each result is the restoring quotient bit.
    // In the start cycle the first step takes the bits above the quotient
    // width alone, which tells an overflow, and the second gives the first
    // quotient bit.
    // den is not registered here, so it must stay unchanged from the start
    // until done
    wire        first_minus = start || !remainder[33];
    wire [35:0] first_in = start ? {1'b0, start_high} : {remainder[33], remainder, low[15]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] first = first_in + ({3'd0, den} ^ {36{first_minus}}) + {35'd0, first_minus};
    /* verilator lint_on UNUSEDSIGNAL */
    wire        second_minus = !first[35];
    wire [34:0] second_in = {first[33:0], start ? start_bit : low[14]};
    wire [34:0] second = second_in + ({2'd0, den} ^ {35{second_minus}}) + {34'd0, second_minus};

    // Rounding and saturation. With t the quotient bits, h = t >> 1 and
    // b = t[0], the rounded value is h + b, and its negative is ~h + !b, so
    // one adder with a carry in serves both signs. The magnitude exceeds a
    // limit L exactly when t > 2 L, which is tested on t in parallel.
    wire [15:0] half = bits[16:1] ^ {16{negative}};
    wire [15:0] value = half + {15'd0, bits[0] ^ negative};
    wire [15:0] saturated = held_kind == 2'd0 ? (negative ? 16'hF800 : 16'h07FF)
                          : held_kind == 2'd1 ? (negative ? 16'h8000 : 16'h7FFF) : 16'h00FF;
    // t at or above 4095 or 4097, 65535 or 65537, and 511, as gates
    wire        over_slope = |bits[16:13] || (bits[12] && (!negative || |bits[11:0]))
                           || (!negative && &bits[11:0]);
    wire        over_intercept = bits[16] ? !negative || |bits[15:0] : !negative && &bits[15:0];
    wire        over_chi2 = |bits[16:9] || &bits[8:0];
    wire        saturate = overflow || (held_kind == 2'd0 ? over_slope : held_kind == 2'd1 ? over_intercept : over_chi2);

    // The cycle before done. A new division may start in it, because the
    // quotient is formed from registers that the start only overwrites at
    // the end of the cycle.
    assign last = phase == ROUND;

    always @(posedge clk) begin
        done <= 1'b0;
        case (phase)
            STEP: begin
                remainder <= second[33:0];
                low <= {low[13:0], 2'b00};
                bits_n <= {bits_n[14:0], first[35], second[34]};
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

        // When the quotient saturates, the steps run on a remainder out of
        // range and their bits are dropped in ROUND.
        if (start) begin
            negative <= sign;
            overflow <= !first[35];
            held_kind <= kind;
            remainder <= second[33:0];
            low <= start_low;
            bits_n <= {16'hffff, second[34]};
            count <= kind == 2'd0 ? 4'd6 : kind == 2'd1 ? 4'd8 : 4'd4;
            phase <= STEP;
        end
        if (zero)
            quotient <= 16'sd0;
        if (clear) begin
            phase <= IDLE;
            done <= 1'b0;
        end
    end
endmodule
