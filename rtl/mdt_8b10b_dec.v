// 8b/10b decoder, one character per cycle, in_code bit 0 first on the wire
//
// Both sub-blocks are looked up on their own, and each tells which running
// disparity it needs before it (none for most balanced ones). The code is
// then checked at the disparity it asks for. A code that is good only at the
// other disparity is a disparity error, any other bad code a code error.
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

// Input register, so that the lookups start from a flop
reg        code_valid;
reg        code_lane;
reg  [9:0] code;

always @(posedge clk) begin
    code_valid <= in_valid && !rst;
    code_lane  <= in_lane;
    code       <= in_code;
end

// Lookup stage
wire [5:0] abcdei = {code[0], code[1], code[2], code[3], code[4], code[5]};
wire [3:0] fghj   = {code[6], code[7], code[8], code[9]};
wire [6:0] low    = decode6(abcdei);
wire [5:0] high   = decode4(fghj);

wire [2:0] ones6  = {2'd0, abcdei[0]} + {2'd0, abcdei[1]} + {2'd0, abcdei[2]} +
                    {2'd0, abcdei[3]} + {2'd0, abcdei[4]} + {2'd0, abcdei[5]};
wire [2:0] ones4  = {2'd0, fghj[0]} + {2'd0, fghj[1]} + {2'd0, fghj[2]} + {2'd0, fghj[3]};
wire [3:0] ones   = {1'b0, ones6} + {1'b0, ones4};

// Sub-blocks that need a negative (or positive) disparity before them.
// 111000, 000111, 1100 and 0011 are balanced but still have two forms.
wire       neg6   = ones6 == 3'd4 || abcdei == 6'b111000;
wire       pos6   = ones6 == 3'd2 || abcdei == 6'b000111;
wire       flip6  = ones6 == 3'd4 || ones6 == 3'd2;
wire       neg4   = ones4 == 3'd3 || fghj == 4'b1100;
wire       pos4   = ones4 == 3'd1 || fghj == 4'b0011;

wire [4:0] x      = low[4:0];
wire       a7_low = x == 5'd17 || x == 5'd18 || x == 5'd20;
wire       a7_high = x == 5'd11 || x == 5'd13 || x == 5'd14;
wire       k_x7   = x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30;
wire       k28    = low[5];
wire       is_k   = k28 || (high[4] && k_x7);

// K28 after 110000 carries the complement of its negative-disparity fghj
// only the y field of the second lookup is needed
/* verilator lint_off UNUSEDSIGNAL */
wire [5:0] high_k = decode4(~fghj);
/* verilator lint_on UNUSEDSIGNAL */
wire [2:0] y      = (k28 && abcdei == 6'b110000) ? high_k[2:0] : high[2:0];

reg  [1:0] rd;
reg        look_valid;
reg        look_lane;
reg  [7:0] look_data;
reg        look_k;
reg        look_rd;
reg        look_valid6, look_valid4, look_a7, look_p7;
reg        look_neg6, look_pos6, look_flip6, look_neg4, look_pos4;
reg        look_a7_low, look_a7_high, look_k28;

always @(posedge clk) begin
    if (rst) begin
        rd         <= 2'b00;
        look_valid <= 1'b0;
    end else begin
        look_valid <= code_valid;
        // a wrong code still sets the disparity it carries
        if (code_valid && ones > 4'd5)
            rd[code_lane] <= 1'b1;
        else if (code_valid && ones < 4'd5)
            rd[code_lane] <= 1'b0;
    end
    look_lane    <= code_lane;
    look_data    <= {y, x};
    look_k       <= is_k;
    look_rd      <= rd[code_lane];
    look_valid6  <= low[6];
    look_valid4  <= high[5];
    look_a7      <= high[4];
    look_p7      <= high[3];
    look_neg6    <= neg6;
    look_pos6    <= pos6;
    look_flip6   <= flip6;
    look_neg4    <= neg4;
    look_pos4    <= pos4;
    look_a7_low  <= a7_low;
    look_a7_high <= a7_high;
    look_k28     <= k28;
end

// Check stage
wire rd_need = (look_neg6 || look_pos6) ? look_pos6 :
               (look_neg4 || look_pos4) ? look_pos4 : look_rd;
wire rd_mid  = rd_need ^ look_flip6;
wire a7_data = (look_a7_low && !rd_mid) || (look_a7_high && rd_mid);
wire good    = look_valid6 && look_valid4 &&
               !(look_neg4 && rd_mid) && !(look_pos4 && !rd_mid) &&
               !(look_a7 && !look_k && !a7_data) &&
               !(look_p7 && (look_k28 || a7_data));

always @(posedge clk) begin
    if (rst)
        out_valid <= 1'b0;
    else
        out_valid <= look_valid;
    out_lane     <= look_lane;
    out_data     <= look_data;
    out_k        <= look_k;
    out_code_err <= !good;
    out_disp_err <= good && rd_need != look_rd;
end

endmodule
