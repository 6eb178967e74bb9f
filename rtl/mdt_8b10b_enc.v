// 8b/10b encoder, one character per cycle, out_code bit 0 goes first on the wire
module mdt_8b10b_enc (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire [7:0]   in_data,
    input  wire         in_k,
    output reg  [9:0]   out_code
);

// Tables hold the code for negative running disparity, written abcdei and
// fghj with a in the most significant bit. The positive-disparity form is
// always the complement, and only codes flagged "alt" have one.

// 5b/6b: {alt, unbalanced, abcdei}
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

// 3b/4b data: {alt, unbalanced, fghj}
function [5:0] code4;
    input [2:0] y;
    case (y)
        3'd0: code4 = {2'b11, 4'b1011};
        3'd1: code4 = {2'b00, 4'b1001};
        3'd2: code4 = {2'b00, 4'b0101};
        3'd3: code4 = {2'b10, 4'b1100};
        3'd4: code4 = {2'b11, 4'b1101};
        3'd5: code4 = {2'b00, 4'b1010};
        3'd6: code4 = {2'b00, 4'b0110};
        default: code4 = {2'b11, 4'b1110};
    endcase
endfunction

// 3b/4b control, used after K28 and for Kx.7
function [5:0] code4k;
    input [2:0] y;
    case (y)
        3'd0: code4k = {2'b11, 4'b1011};
        3'd1: code4k = {2'b10, 4'b0110};
        3'd2: code4k = {2'b10, 4'b1010};
        3'd3: code4k = {2'b10, 4'b1100};
        3'd4: code4k = {2'b11, 4'b1101};
        3'd5: code4k = {2'b10, 4'b0101};
        3'd6: code4k = {2'b10, 4'b1001};
        default: code4k = {2'b11, 4'b0111};
    endcase
endfunction

reg        rd;              // running disparity, 1 = positive
reg  [7:0] entry6;
reg  [5:0] entry4;
reg  [5:0] sub6;
reg  [3:0] sub4;
reg        rd_mid;
reg        use_a7;
reg        k28;

always @(*) begin
    k28    = in_k && in_data[4:0] == 5'd28;
    entry6 = k28 ? {2'b11, 6'b001111} : code6(in_data[4:0]);
    sub6   = (rd && entry6[7]) ? ~entry6[5:0] : entry6[5:0];
    rd_mid = rd ^ entry6[6];

    // D.x.A7 keeps the run length at five after x = 17, 18, 20 and 11, 13, 14
    use_a7 = in_data[7:5] == 3'd7 &&
             ((!rd_mid && (in_data[4:0] == 5'd17 || in_data[4:0] == 5'd18 || in_data[4:0] == 5'd20)) ||
              ( rd_mid && (in_data[4:0] == 5'd11 || in_data[4:0] == 5'd13 || in_data[4:0] == 5'd14)));

    if (in_k || use_a7)
        entry4 = code4k(in_data[7:5]);
    else
        entry4 = code4(in_data[7:5]);
    sub4 = (rd_mid && entry4[5]) ? ~entry4[3:0] : entry4[3:0];
end

// abcdei fghj sent a first
always @(posedge clk) begin
    if (rst) begin
        rd       <= 1'b0;
        out_code <= 10'b0;
    end else if (in_valid) begin
        rd       <= rd_mid ^ entry4[4];
        out_code <= {sub4[0], sub4[1], sub4[2], sub4[3],
                     sub6[0], sub6[1], sub6[2], sub6[3], sub6[4], sub6[5]};
    end
end

endmodule
