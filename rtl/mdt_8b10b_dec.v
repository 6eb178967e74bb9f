// 8b/10b decoder, one character per cycle, in_code bit 0 first on the wire
//
// The decoding itself is a table of the code group (mdt_8b10b_table), which
// holds everything that does not depend on the running disparity. This stage
// only keeps the disparity of each of its two lanes and checks it.
module mdt_8b10b_dec (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire         in_lane,        // running disparity of lane 0 or 1
    input  wire [9:0]   in_code,
    output reg          out_valid,
    output reg          out_lane,
    output reg  [7:0]   out_data,
    output reg          out_k,
    output reg          out_code_err,
    output reg          out_disp_err
);

// Input register, so that the lookup starts from a flop
reg        code_valid;
reg        code_lane;
reg  [9:0] code;

always @(posedge clk) begin
    code_valid <= in_valid && !rst;
    code_lane  <= in_lane;
    code       <= in_code;
end

// Lookup stage
reg         look_valid;
reg         look_lane;

// The second port and the flags of the known control characters are not
// used by the plain decoder.
/* verilator lint_off UNUSEDSIGNAL */
wire [17:0] entry;
wire [17:0] unused_entry;
/* verilator lint_on UNUSEDSIGNAL */

mdt_8b10b_table #(.BLOCK_RAM(0)) lookup (
    .clk     (clk),
    .code_a  (code),
    .code_b  (10'd0),
    .entry_a (entry),
    .entry_b (unused_entry)
);

always @(posedge clk) begin
    look_valid <= code_valid && !rst;
    look_lane  <= code_lane;
end

// Check stage. A wrong code still sets the disparity it carries.
reg  [1:0] rd;
wire       rd_now = rd[look_lane];

always @(posedge clk) begin
    if (rst)
        rd <= 2'b00;
    else if (look_valid && (entry[12] || entry[13]))
        rd[look_lane] <= entry[12];

    out_valid    <= look_valid && !rst;
    out_lane     <= look_lane;
    out_data     <= entry[7:0];
    out_k        <= entry[8];
    out_code_err <= entry[9];
    out_disp_err <= rd_now ? entry[10] : entry[11];
end

endmodule


// 8b/10b decode table with two read ports, one cycle from code to entry
//
// Entry bits, all functions of the code group alone:
//   7:0   byte HGF EDCBA            13    code leaves the disparity negative
//   8     control character          14    K28.5
//   9     code error                 15    K28.1
//   10    disparity error after +    16    control other than K28.5, K28.1, K27.7
//   11    disparity error after -    17    code error or control other than
//   12    code leaves the disparity        K28.5 and K28.1 (chamber lanes)
//         positive
// A code that is valid at one disparity only is checked at that disparity,
// and any other code is valid at both or at neither, so the code error does
// not depend on the disparity before it. With BLOCK_RAM set the table is one
// 1024 x 18 block RAM read through both ports, otherwise it is logic.
/* verilator lint_off DECLFILENAME */
module mdt_8b10b_table #(
    parameter BLOCK_RAM = 0
) (
    input  wire         clk,
    input  wire [9:0]   code_a,
    input  wire [9:0]   code_b,
    output reg  [17:0]  entry_a,
    output reg  [17:0]  entry_b
);
/* verilator lint_on DECLFILENAME */

// Negative-disparity form of abcdei with a in the most significant bit,
// flags {alt, unbalanced} as in the encoder
function [7:0] code6;
    input [4:0] x;
    case (x)
        5'd0:  code6 = {2'b11, 6'b100111};
        5'd1:  code6 = {2'b11, 6'b011101};
        5'd2:  code6 = {2'b11, 6'b101101};
        5'd3:  code6 = {2'b00, 6'b110001};
        5'd4:  code6 = {2'b11, 6'b110101};
        5'd5:  code6 = {2'b00, 6'b101001};
        5'd6:  code6 = {2'b00, 6'b011001};
        5'd7:  code6 = {2'b10, 6'b111000};
        5'd8:  code6 = {2'b11, 6'b111001};
        5'd9:  code6 = {2'b00, 6'b100101};
        5'd10: code6 = {2'b00, 6'b010101};
        5'd11: code6 = {2'b00, 6'b110100};
        5'd12: code6 = {2'b00, 6'b001101};
        5'd13: code6 = {2'b00, 6'b101100};
        5'd14: code6 = {2'b00, 6'b011100};
        5'd15: code6 = {2'b11, 6'b010111};
        5'd16: code6 = {2'b11, 6'b011011};
        5'd17: code6 = {2'b00, 6'b100011};
        5'd18: code6 = {2'b00, 6'b010011};
        5'd19: code6 = {2'b00, 6'b110010};
        5'd20: code6 = {2'b00, 6'b001011};
        5'd21: code6 = {2'b00, 6'b101010};
        5'd22: code6 = {2'b00, 6'b011010};
        5'd23: code6 = {2'b11, 6'b111010};
        5'd24: code6 = {2'b11, 6'b110011};
        5'd25: code6 = {2'b00, 6'b100110};
        5'd26: code6 = {2'b00, 6'b010110};
        5'd27: code6 = {2'b11, 6'b110110};
        5'd28: code6 = {2'b00, 6'b001110};
        5'd29: code6 = {2'b11, 6'b101110};
        5'd30: code6 = {2'b11, 6'b011110};
        default: code6 = {2'b11, 6'b101011};
    endcase
endfunction

// 6b lookup: {valid, k28, x}
/* verilator lint_off UNUSEDSIGNAL */
function [6:0] decode6;
    input [5:0] abcdei;
    integer x;
    reg [7:0] entry;
    begin
        decode6 = 7'd0;
        for (x = 0; x < 32; x = x + 1) begin
            entry = code6(x[4:0]);
            if (abcdei == entry[5:0] || (entry[7] && abcdei == ~entry[5:0]))
                decode6 = {2'b10, x[4:0]};
        end
        if (abcdei == 6'b001111 || abcdei == 6'b110000)
            decode6 = {2'b11, 5'd28};
    end
endfunction
/* verilator lint_on UNUSEDSIGNAL */

// 4b lookup: {valid, a7, p7, y}
function [5:0] decode4;
    input [3:0] fghj;
    case (fghj)
        4'b1011, 4'b0100: decode4 = {3'b100, 3'd0};
        4'b1001:          decode4 = {3'b100, 3'd1};
        4'b0101:          decode4 = {3'b100, 3'd2};
        4'b1100, 4'b0011: decode4 = {3'b100, 3'd3};
        4'b1101, 4'b0010: decode4 = {3'b100, 3'd4};
        4'b1010:          decode4 = {3'b100, 3'd5};
        4'b0110:          decode4 = {3'b100, 3'd6};
        4'b1110, 4'b0001: decode4 = {3'b101, 3'd7};
        4'b0111, 4'b1000: decode4 = {3'b110, 3'd7};
        default:          decode4 = {3'b000, 3'd0};
    endcase
endfunction


function [17:0] table_entry;
    input [9:0] code;
    reg [5:0] abcdei;
    reg [3:0] fghj;
    reg [6:0] low;
    reg [5:0] high;
    // only the y field of the second lookup is needed
    /* verilator lint_off UNUSEDSIGNAL */
    reg [5:0] high_k;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [2:0] ones6;
    reg [2:0] ones4;
    reg [3:0] ones;
    reg       neg6, pos6, flip6, neg4, pos4;
    reg [4:0] x;
    reg [2:0] y;
    reg       a7_low, a7_high, k_x7, k28, is_k;
    reg       needs, rd_need, rd_mid, a7_data, good;
    reg [7:0] data;
    begin
        abcdei = {code[0], code[1], code[2], code[3], code[4], code[5]};
        fghj   = {code[6], code[7], code[8], code[9]};
        low    = decode6(abcdei);
        high   = decode4(fghj);
        ones6  = {2'd0, abcdei[0]} + {2'd0, abcdei[1]} + {2'd0, abcdei[2]} +
                 {2'd0, abcdei[3]} + {2'd0, abcdei[4]} + {2'd0, abcdei[5]};
        ones4  = {2'd0, fghj[0]} + {2'd0, fghj[1]} + {2'd0, fghj[2]} + {2'd0, fghj[3]};
        ones   = {1'b0, ones6} + {1'b0, ones4};

        // Sub-blocks that need a negative (or positive) disparity before
        // them. 111000, 000111, 1100 and 0011 are balanced but still have
        // two forms.
        neg6  = ones6 == 3'd4 || abcdei == 6'b111000;
        pos6  = ones6 == 3'd2 || abcdei == 6'b000111;
        flip6 = ones6 == 3'd4 || ones6 == 3'd2;
        neg4  = ones4 == 3'd3 || fghj == 4'b1100;
        pos4  = ones4 == 3'd1 || fghj == 4'b0011;

        x       = low[4:0];
        a7_low  = x == 5'd17 || x == 5'd18 || x == 5'd20;
        a7_high = x == 5'd11 || x == 5'd13 || x == 5'd14;
        k_x7    = x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30;
        k28     = low[5];
        is_k    = k28 || (high[4] && k_x7);

        // K28 after 110000 carries the complement of its negative-disparity fghj
        high_k = decode4(~fghj);
        y      = (k28 && abcdei == 6'b110000) ? high_k[2:0] : high[2:0];
        data   = {y, x};

        // A code without a required disparity is checked at 0, where it is
        // good exactly when it is good at 1.
        needs   = neg6 || pos6 || neg4 || pos4;
        rd_need = (neg6 || pos6) ? pos6 : pos4;
        rd_mid  = rd_need ^ flip6;
        a7_data = (a7_low && !rd_mid) || (a7_high && rd_mid);
        good    = low[6] && high[5] &&
                  !(neg4 && rd_mid) && !(pos4 && !rd_mid) &&
                  !(high[4] && !is_k && !a7_data) &&
                  !(high[3] && (k28 || a7_data));

        table_entry = {!good || (is_k && data != 8'hBC && data != 8'h3C),
                       is_k && data != 8'hBC && data != 8'h3C && data != 8'hFB,
                       is_k && data == 8'h3C,
                       is_k && data == 8'hBC,
                       ones < 4'd5,
                       ones > 4'd5,
                       good && needs && rd_need,
                       good && needs && !rd_need,
                       !good,
                       is_k,
                       data};
    end
endfunction

// Contents of the block RAM, written by flow/decode_table.py
// decode table begin
localparam [18431:0] TABLE = {
    18'h21200, 18'h21200, 18'h21200, 18'h3131c, 18'h21200, 18'h2120f, 18'h21200, 18'h21207,
    18'h21200, 18'h21210, 18'h2121f, 18'h21214, 18'h21218, 18'h21212, 18'h21211, 18'h21200,
    18'h21200, 18'h21201, 18'h21202, 18'h2120c, 18'h21204, 18'h2120a, 18'h21209, 18'h21217,
    18'h21208, 18'h21206, 18'h21205, 18'h2121b, 18'h21203, 18'h2121d, 18'h2121e, 18'h20200,
    18'h21200, 18'h2121e, 18'h2121d, 18'h2121c, 18'h2121b, 18'h2121a, 18'h21219, 18'h21208,
    18'h21217, 18'h21216, 18'h21215, 18'h21204, 18'h21213, 18'h21202, 18'h21201, 18'h20200,
    18'h21200, 18'h2120e, 18'h2120d, 18'h21218, 18'h2120b, 18'h2121f, 18'h21210, 18'h20200,
    18'h21207, 18'h21200, 18'h2120f, 18'h20200, 18'h3131c, 18'h20200, 18'h20200, 18'h22200,
    18'h212e0, 18'h212e0, 18'h212e0, 18'h313fc, 18'h212e0, 18'h212ef, 18'h212e0, 18'h212e7,
    18'h212e0, 18'h212f0, 18'h212ff, 18'h014f4, 18'h212f8, 18'h014f2, 18'h014f1, 18'h202e0,
    18'h212e0, 18'h212e1, 18'h212e2, 18'h212ec, 18'h212e4, 18'h212ea, 18'h212e9, 18'h309f7,
    18'h212e8, 18'h212e6, 18'h212e5, 18'h209fb, 18'h212e3, 18'h309fd, 18'h309fe, 18'h222e0,
    18'h212e0, 18'h313fe, 18'h313fd, 18'h212fc, 18'h213fb, 18'h212fa, 18'h212f9, 18'h202e8,
    18'h313f7, 18'h212f6, 18'h212f5, 18'h202e4, 18'h212f3, 18'h202e2, 18'h202e1, 18'h222e0,
    18'h212e0, 18'h212ee, 18'h212ed, 18'h202f8, 18'h212eb, 18'h202ff, 18'h202f0, 18'h222e0,
    18'h212e7, 18'h202e0, 18'h202ef, 18'h222e0, 18'h309fc, 18'h222e0, 18'h222e0, 18'h222e0,
    18'h21200, 18'h21200, 18'h21200, 18'h3131c, 18'h21200, 18'h2120f, 18'h21200, 18'h21207,
    18'h21200, 18'h21210, 18'h2121f, 18'h01414, 18'h21218, 18'h01412, 18'h01411, 18'h20200,
    18'h21200, 18'h21201, 18'h21202, 18'h0140c, 18'h21204, 18'h0140a, 18'h01409, 18'h00817,
    18'h21208, 18'h01406, 18'h01405, 18'h0081b, 18'h01403, 18'h0081d, 18'h0081e, 18'h22200,
    18'h21200, 18'h2121e, 18'h2121d, 18'h0141c, 18'h2121b, 18'h0141a, 18'h01419, 18'h00808,
    18'h21217, 18'h01416, 18'h01415, 18'h00804, 18'h01413, 18'h00802, 18'h00801, 18'h22200,
    18'h21200, 18'h0140e, 18'h0140d, 18'h00818, 18'h0140b, 18'h0081f, 18'h00810, 18'h22200,
    18'h01407, 18'h00800, 18'h0080f, 18'h22200, 18'h3091c, 18'h22200, 18'h22200, 18'h22200,
    18'h21260, 18'h21260, 18'h21260, 18'h3157c, 18'h21260, 18'h0146f, 18'h01460, 18'h00867,
    18'h21260, 18'h01470, 18'h0147f, 18'h00874, 18'h01478, 18'h00872, 18'h00871, 18'h22260,
    18'h21260, 18'h01461, 18'h01462, 18'h0086c, 18'h01464, 18'h0086a, 18'h00869, 18'h22277,
    18'h01468, 18'h00866, 18'h00865, 18'h2227b, 18'h00863, 18'h2227d, 18'h2227e, 18'h22260,
    18'h21260, 18'h0147e, 18'h0147d, 18'h0087c, 18'h0147b, 18'h0087a, 18'h00879, 18'h22268,
    18'h01477, 18'h00876, 18'h00875, 18'h22264, 18'h00873, 18'h22262, 18'h22261, 18'h22260,
    18'h21260, 18'h0086e, 18'h0086d, 18'h22278, 18'h0086b, 18'h2227f, 18'h22270, 18'h22260,
    18'h20267, 18'h22260, 18'h2226f, 18'h22260, 18'h3237c, 18'h22260, 18'h22260, 18'h22260,
    18'h21280, 18'h21280, 18'h21280, 18'h3139c, 18'h21280, 18'h2128f, 18'h21280, 18'h21287,
    18'h21280, 18'h21290, 18'h2129f, 18'h01494, 18'h21298, 18'h01492, 18'h01491, 18'h20280,
    18'h21280, 18'h21281, 18'h21282, 18'h0148c, 18'h21284, 18'h0148a, 18'h01489, 18'h00897,
    18'h21288, 18'h01486, 18'h01485, 18'h0089b, 18'h01483, 18'h0089d, 18'h0089e, 18'h22280,
    18'h21280, 18'h2129e, 18'h2129d, 18'h0149c, 18'h2129b, 18'h0149a, 18'h01499, 18'h00888,
    18'h21297, 18'h01496, 18'h01495, 18'h00884, 18'h01493, 18'h00882, 18'h00881, 18'h22280,
    18'h21280, 18'h0148e, 18'h0148d, 18'h00898, 18'h0148b, 18'h0089f, 18'h00890, 18'h22280,
    18'h01487, 18'h00880, 18'h0088f, 18'h22280, 18'h3099c, 18'h22280, 18'h22280, 18'h22280,
    18'h21240, 18'h21240, 18'h21240, 18'h3155c, 18'h21240, 18'h0144f, 18'h01440, 18'h00847,
    18'h21240, 18'h01450, 18'h0145f, 18'h00054, 18'h01458, 18'h00052, 18'h00051, 18'h22240,
    18'h21240, 18'h01441, 18'h01442, 18'h0004c, 18'h01444, 18'h0004a, 18'h00049, 18'h02857,
    18'h01448, 18'h00046, 18'h00045, 18'h0285b, 18'h00043, 18'h0285d, 18'h0285e, 18'h22240,
    18'h21240, 18'h0145e, 18'h0145d, 18'h0005c, 18'h0145b, 18'h0005a, 18'h00059, 18'h02848,
    18'h01457, 18'h00056, 18'h00055, 18'h02844, 18'h00053, 18'h02842, 18'h02841, 18'h22240,
    18'h21240, 18'h0004e, 18'h0004d, 18'h02858, 18'h0004b, 18'h0285f, 18'h02850, 18'h22240,
    18'h00447, 18'h02840, 18'h0284f, 18'h22240, 18'h069bc, 18'h22240, 18'h22240, 18'h22240,
    18'h21220, 18'h21220, 18'h21220, 18'h0953c, 18'h21220, 18'h0142f, 18'h01420, 18'h00827,
    18'h21220, 18'h01430, 18'h0143f, 18'h00034, 18'h01438, 18'h00032, 18'h00031, 18'h22220,
    18'h21220, 18'h01421, 18'h01422, 18'h0002c, 18'h01424, 18'h0002a, 18'h00029, 18'h02837,
    18'h01428, 18'h00026, 18'h00025, 18'h0283b, 18'h00023, 18'h0283d, 18'h0283e, 18'h22220,
    18'h21220, 18'h0143e, 18'h0143d, 18'h0003c, 18'h0143b, 18'h0003a, 18'h00039, 18'h02828,
    18'h01437, 18'h00036, 18'h00035, 18'h02824, 18'h00033, 18'h02822, 18'h02821, 18'h22220,
    18'h21220, 18'h0002e, 18'h0002d, 18'h02838, 18'h0002b, 18'h0283f, 18'h02830, 18'h22220,
    18'h00427, 18'h02820, 18'h0282f, 18'h22220, 18'h329dc, 18'h22220, 18'h22220, 18'h22220,
    18'h212e0, 18'h212e0, 18'h212e0, 18'h303fc, 18'h212e0, 18'h004ef, 18'h004e0, 18'h028e7,
    18'h212e0, 18'h004f0, 18'h004ff, 18'h028f4, 18'h004f8, 18'h028f2, 18'h028f1, 18'h222e0,
    18'h212e0, 18'h004e1, 18'h004e2, 18'h028ec, 18'h004e4, 18'h028ea, 18'h028e9, 18'h222f7,
    18'h004e8, 18'h028e6, 18'h028e5, 18'h222fb, 18'h028e3, 18'h222fd, 18'h222fe, 18'h222e0,
    18'h212e0, 18'h004fe, 18'h004fd, 18'h028fc, 18'h004fb, 18'h028fa, 18'h028f9, 18'h222e8,
    18'h004f7, 18'h028f6, 18'h028f5, 18'h222e4, 18'h028f3, 18'h222e2, 18'h222e1, 18'h222e0,
    18'h202e0, 18'h222ee, 18'h222ed, 18'h222f8, 18'h222eb, 18'h222ff, 18'h222f0, 18'h222e0,
    18'h222e7, 18'h222e0, 18'h222ef, 18'h222e0, 18'h323fc, 18'h222e0, 18'h222e0, 18'h222e0,
    18'h212e0, 18'h212e0, 18'h212e0, 18'h313fc, 18'h212e0, 18'h212ef, 18'h212e0, 18'h212e7,
    18'h212e0, 18'h212f0, 18'h212ff, 18'h212f4, 18'h212f8, 18'h212f2, 18'h212f1, 18'h202e0,
    18'h212e0, 18'h212e1, 18'h212e2, 18'h014ec, 18'h212e4, 18'h014ea, 18'h014e9, 18'h008f7,
    18'h212e8, 18'h014e6, 18'h014e5, 18'h008fb, 18'h014e3, 18'h008fd, 18'h008fe, 18'h222e0,
    18'h212e0, 18'h212fe, 18'h212fd, 18'h014fc, 18'h212fb, 18'h014fa, 18'h014f9, 18'h008e8,
    18'h212f7, 18'h014f6, 18'h014f5, 18'h008e4, 18'h014f3, 18'h008e2, 18'h008e1, 18'h222e0,
    18'h212e0, 18'h014ee, 18'h014ed, 18'h008f8, 18'h014eb, 18'h008ff, 18'h008f0, 18'h222e0,
    18'h014e7, 18'h008e0, 18'h008ef, 18'h222e0, 18'h303fc, 18'h222e0, 18'h222e0, 18'h222e0,
    18'h212c0, 18'h212c0, 18'h212c0, 18'h315dc, 18'h212c0, 18'h014cf, 18'h014c0, 18'h008c7,
    18'h212c0, 18'h014d0, 18'h014df, 18'h000d4, 18'h014d8, 18'h000d2, 18'h000d1, 18'h222c0,
    18'h212c0, 18'h014c1, 18'h014c2, 18'h000cc, 18'h014c4, 18'h000ca, 18'h000c9, 18'h028d7,
    18'h014c8, 18'h000c6, 18'h000c5, 18'h028db, 18'h000c3, 18'h028dd, 18'h028de, 18'h222c0,
    18'h212c0, 18'h014de, 18'h014dd, 18'h000dc, 18'h014db, 18'h000da, 18'h000d9, 18'h028c8,
    18'h014d7, 18'h000d6, 18'h000d5, 18'h028c4, 18'h000d3, 18'h028c2, 18'h028c1, 18'h222c0,
    18'h212c0, 18'h000ce, 18'h000cd, 18'h028d8, 18'h000cb, 18'h028df, 18'h028d0, 18'h222c0,
    18'h004c7, 18'h028c0, 18'h028cf, 18'h222c0, 18'h0a93c, 18'h222c0, 18'h222c0, 18'h222c0,
    18'h212a0, 18'h212a0, 18'h212a0, 18'h055bc, 18'h212a0, 18'h014af, 18'h014a0, 18'h008a7,
    18'h212a0, 18'h014b0, 18'h014bf, 18'h000b4, 18'h014b8, 18'h000b2, 18'h000b1, 18'h222a0,
    18'h212a0, 18'h014a1, 18'h014a2, 18'h000ac, 18'h014a4, 18'h000aa, 18'h000a9, 18'h028b7,
    18'h014a8, 18'h000a6, 18'h000a5, 18'h028bb, 18'h000a3, 18'h028bd, 18'h028be, 18'h222a0,
    18'h212a0, 18'h014be, 18'h014bd, 18'h000bc, 18'h014bb, 18'h000ba, 18'h000b9, 18'h028a8,
    18'h014b7, 18'h000b6, 18'h000b5, 18'h028a4, 18'h000b3, 18'h028a2, 18'h028a1, 18'h222a0,
    18'h212a0, 18'h000ae, 18'h000ad, 18'h028b8, 18'h000ab, 18'h028bf, 18'h028b0, 18'h222a0,
    18'h004a7, 18'h028a0, 18'h028af, 18'h222a0, 18'h3295c, 18'h222a0, 18'h222a0, 18'h222a0,
    18'h21280, 18'h21280, 18'h21280, 18'h3059c, 18'h21280, 18'h0048f, 18'h00480, 18'h02887,
    18'h21280, 18'h00490, 18'h0049f, 18'h02894, 18'h00498, 18'h02892, 18'h02891, 18'h22280,
    18'h21280, 18'h00481, 18'h00482, 18'h0288c, 18'h00484, 18'h0288a, 18'h02889, 18'h22297,
    18'h00488, 18'h02886, 18'h02885, 18'h2229b, 18'h02883, 18'h2229d, 18'h2229e, 18'h22280,
    18'h21280, 18'h0049e, 18'h0049d, 18'h0289c, 18'h0049b, 18'h0289a, 18'h02899, 18'h22288,
    18'h00497, 18'h02896, 18'h02895, 18'h22284, 18'h02893, 18'h22282, 18'h22281, 18'h22280,
    18'h20280, 18'h0288e, 18'h0288d, 18'h22298, 18'h0288b, 18'h2229f, 18'h22290, 18'h22280,
    18'h22287, 18'h22280, 18'h2228f, 18'h22280, 18'h3239c, 18'h22280, 18'h22280, 18'h22280,
    18'h21260, 18'h21260, 18'h21260, 18'h3137c, 18'h21260, 18'h2126f, 18'h21260, 18'h20267,
    18'h21260, 18'h21270, 18'h2127f, 18'h00474, 18'h21278, 18'h00472, 18'h00471, 18'h22260,
    18'h21260, 18'h21261, 18'h21262, 18'h0046c, 18'h21264, 18'h0046a, 18'h00469, 18'h02877,
    18'h21268, 18'h00466, 18'h00465, 18'h0287b, 18'h00463, 18'h0287d, 18'h0287e, 18'h22260,
    18'h21260, 18'h2127e, 18'h2127d, 18'h0047c, 18'h2127b, 18'h0047a, 18'h00479, 18'h02868,
    18'h21277, 18'h00476, 18'h00475, 18'h02864, 18'h00473, 18'h02862, 18'h02861, 18'h22260,
    18'h21260, 18'h0046e, 18'h0046d, 18'h02878, 18'h0046b, 18'h0287f, 18'h02870, 18'h22260,
    18'h00467, 18'h02860, 18'h0286f, 18'h22260, 18'h3297c, 18'h22260, 18'h22260, 18'h22260,
    18'h21200, 18'h21200, 18'h21200, 18'h3051c, 18'h21200, 18'h0040f, 18'h00400, 18'h02807,
    18'h21200, 18'h00410, 18'h0041f, 18'h02814, 18'h00418, 18'h02812, 18'h02811, 18'h22200,
    18'h21200, 18'h00401, 18'h00402, 18'h0280c, 18'h00404, 18'h0280a, 18'h02809, 18'h22217,
    18'h00408, 18'h02806, 18'h02805, 18'h2221b, 18'h02803, 18'h2221d, 18'h2221e, 18'h22200,
    18'h21200, 18'h0041e, 18'h0041d, 18'h0281c, 18'h0041b, 18'h0281a, 18'h02819, 18'h22208,
    18'h00417, 18'h02816, 18'h02815, 18'h22204, 18'h02813, 18'h22202, 18'h22201, 18'h22200,
    18'h20200, 18'h0280e, 18'h0280d, 18'h22218, 18'h0280b, 18'h2221f, 18'h22210, 18'h22200,
    18'h22207, 18'h22200, 18'h2220f, 18'h22200, 18'h3231c, 18'h22200, 18'h22200, 18'h22200,
    18'h212e0, 18'h212e0, 18'h212e0, 18'h305fc, 18'h212e0, 18'h202ef, 18'h202e0, 18'h222e7,
    18'h212e0, 18'h202f0, 18'h202ff, 18'h222f4, 18'h202f8, 18'h222f2, 18'h222f1, 18'h222e0,
    18'h212e0, 18'h202e1, 18'h202e2, 18'h222ec, 18'h202e4, 18'h222ea, 18'h222e9, 18'h323f7,
    18'h202e8, 18'h222e6, 18'h222e5, 18'h223fb, 18'h222e3, 18'h323fd, 18'h323fe, 18'h222e0,
    18'h212e0, 18'h305fe, 18'h305fd, 18'h222fc, 18'h205fb, 18'h222fa, 18'h222f9, 18'h222e8,
    18'h305f7, 18'h222f6, 18'h222f5, 18'h222e4, 18'h222f3, 18'h222e2, 18'h222e1, 18'h222e0,
    18'h202e0, 18'h028ee, 18'h028ed, 18'h222f8, 18'h028eb, 18'h222ff, 18'h222f0, 18'h222e0,
    18'h222e7, 18'h222e0, 18'h222ef, 18'h222e0, 18'h323fc, 18'h222e0, 18'h222e0, 18'h222e0,
    18'h21200, 18'h20200, 18'h20200, 18'h3231c, 18'h20200, 18'h2220f, 18'h22200, 18'h22207,
    18'h20200, 18'h22210, 18'h2221f, 18'h22214, 18'h22218, 18'h22212, 18'h22211, 18'h22200,
    18'h20200, 18'h22201, 18'h22202, 18'h2220c, 18'h22204, 18'h2220a, 18'h22209, 18'h22217,
    18'h22208, 18'h22206, 18'h22205, 18'h2221b, 18'h22203, 18'h2221d, 18'h2221e, 18'h22200,
    18'h20200, 18'h2221e, 18'h2221d, 18'h2221c, 18'h2221b, 18'h2221a, 18'h22219, 18'h22208,
    18'h22217, 18'h22216, 18'h22215, 18'h22204, 18'h22213, 18'h22202, 18'h22201, 18'h22200,
    18'h22200, 18'h2220e, 18'h2220d, 18'h22218, 18'h2220b, 18'h2221f, 18'h22210, 18'h22200,
    18'h22207, 18'h22200, 18'h2220f, 18'h22200, 18'h3231c, 18'h22200, 18'h22200, 18'h22200
};
// decode table end

// Simulation checks the written table against table_entry, because yosys
// takes many minutes to evaluate the function for every code.
`ifndef SYNTHESIS
integer check;

initial
    for (check = 0; check < 1024; check = check + 1)
        if (TABLE[18*check +: 18] !== table_entry(check[9:0])) begin
            $display("ERROR mdt_8b10b_table: entry %0d differs from table_entry, rerun flow/decode_table.py", check);
            $finish;
        end
`endif

generate
    if (BLOCK_RAM != 0) begin : ram
        reg [17:0] rom [0:1023];
        integer    i;

        initial
            for (i = 0; i < 1024; i = i + 1)
                rom[i] = TABLE[18*i +: 18];

        always @(posedge clk) begin
            entry_a <= rom[code_a];
            entry_b <= rom[code_b];
        end
    end else begin : gates
        always @(posedge clk) begin
            entry_a <= table_entry(code_a);
            entry_b <= table_entry(code_b);
        end
    end
endgenerate

endmodule
