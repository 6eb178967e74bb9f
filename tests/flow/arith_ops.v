// Adders, subtractors and compares of every kind the designs use, for the
// equivalence check of flow/arith_map.v
module arith_ops (
    input  wire [15:0]        a,
    input  wire [15:0]        b,
    input  wire [8:0]         c,
    input  wire [8:0]         d,
    input  wire               carry,
    input  wire signed [12:0] e,
    input  wire signed [12:0] f,
    input  wire signed [6:0]  g,
    output wire [16:0]        sum_wide,
    output wire [15:0]        difference,
    output wire               below,
    output wire               below_short,
    output wire               at_least,
    output wire [9:0]         sum_carry,
    output wire [8:0]         difference_one,
    output wire               below_signed,
    output wire [15:0]        sum_constant,
    output wire [6:0]         difference_odd,
    output wire               above_odd,
    output wire [13:0]        sum_signed,
    output wire               above_signed_odd,
    output wire [4:0]         sum_narrow,
    output wire [10:0]        difference_mixed,
    output wire [5:0]         equal_or_below
);

    assign sum_wide = a + b;
    assign difference = a - b;
    assign below = a < b;
    assign below_short = c < d;
    assign at_least = c >= 9'd77 + d;
    assign sum_carry = c + d + carry;
    assign difference_one = c - d - 1'b1;
    assign below_signed = e < f;
    assign sum_constant = a + 16'd1234;
    assign difference_odd = c[6:0] - d[6:0];
    assign above_odd = c[6:0] > d[6:0];
    assign sum_signed = e + f;
    assign above_signed_odd = g > $signed(e[6:0]);
    assign sum_narrow = c[3:0] + d[3:0];
    assign difference_mixed = $signed({1'b0, a[9:0]}) - g;
    assign equal_or_below = {c[4:0] <= d[4:0], a[10:0] <= b[10:0], e <= f, c >= d, a[14:0] > 15'd3, b[2:0] < a[2:0]};

endmodule
