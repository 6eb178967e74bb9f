// $alu onto CCU2C carry chains without packer feed cells
//
// nextpnr gives every chain whose carry-in is not a carry output one more
// CCU2C to bring the carry in, and one more to take the final carry out to
// the fabric. Where the carry-in is a constant we generate it in the low
// half of the first CCU2C instead (its LUT4 is 0, so the chain ignores FCI),
// and where that leaves the high half of the last CCU2C free it brings the
// final carry out as a sum output. A compare then costs one CCU2C less than
// with the stock map, and so does any chain of odd width with a constant
// carry-in. Chains with a variable carry-in keep the stock layout.

(* techmap_celltype = "$alu" *)
module _80_mdt_ccu2c_alu (A, B, CI, BI, X, Y, CO);
    parameter A_SIGNED = 0;
    parameter B_SIGNED = 0;
    parameter A_WIDTH = 1;
    parameter B_WIDTH = 1;
    parameter Y_WIDTH = 1;

    parameter _TECHMAP_CONSTMSK_CI_ = 0;
    parameter _TECHMAP_CONSTVAL_CI_ = 0;

    (* force_downto *)
    input [A_WIDTH-1:0] A;
    (* force_downto *)
    input [B_WIDTH-1:0] B;
    (* force_downto *)
    output [Y_WIDTH-1:0] X, Y;

    input CI, BI;
    (* force_downto *)
    output [Y_WIDTH-1:0] CO;

    wire _TECHMAP_FAIL_ = Y_WIDTH <= 4;

    (* force_downto *)
    wire [Y_WIDTH-1:0] A_buf, B_buf;
    \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) A_conv (.A(A), .Y(A_buf));
    \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) B_conv (.A(B), .Y(B_buf));

    (* force_downto *)
    wire [Y_WIDTH-1:0] BB = BI ? ~B_buf : B_buf;
    assign X = A_buf ^ BB;

    // Half h of the chain holds bit h - SHIFT
    localparam SHIFT = _TECHMAP_CONSTMSK_CI_ ? 1 : 0;
    localparam HALVES = Y_WIDTH + SHIFT;
    localparam SLICES = (HALVES + 1) / 2;
    localparam CARRY_OUT = SHIFT && (HALVES % 2 == 1);
    localparam [15:0] SUM_INIT = 16'b1001011010101010;
    localparam [15:0] CARRY_INIT = _TECHMAP_CONSTVAL_CI_ ? 16'h000F : 16'h0000;

    (* force_downto *)
    wire [2*SLICES-1:0] AA, BX, S;
    (* force_downto *)
    wire [SLICES-1:0] FCO;
    (* force_downto *)
    wire [Y_WIDTH:0] C;

    assign C[0] = CI;

    genvar i;
    generate
        for (i = 0; i < 2 * SLICES; i = i + 1) begin : pad
            if (i >= SHIFT && i < HALVES) begin : data
                assign AA[i] = A_buf[i - SHIFT];
                assign BX[i] = B_buf[i - SHIFT];
            end else begin : idle
                assign AA[i] = 1'b0;
                assign BX[i] = 1'b0;
            end
        end

        for (i = 0; i < SLICES; i = i + 1) begin : slice
            localparam LOW_INIT = (i == 0 && SHIFT) ? CARRY_INIT : SUM_INIT;
            localparam HIGH_INIT = (2 * i + 1 >= HALVES) ? 16'h0000 : SUM_INIT;
            if (i == 0 && !SHIFT) begin : first
                CCU2C #(.INIT0(LOW_INIT), .INIT1(HIGH_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c_i (
                    .CIN(CI),
                    .A0(AA[0]), .B0(BX[0]), .C0(BI), .D0(1'b1),
                    .A1(AA[1]), .B1(BX[1]), .C1(BI), .D1(1'b1),
                    .S0(S[0]), .S1(S[1]), .COUT(FCO[0]));
            end else if (i == 0) begin : first_generated
                CCU2C #(.INIT0(LOW_INIT), .INIT1(HIGH_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c_i (
                    .CIN(),
                    .A0(1'b0), .B0(1'b0), .C0(1'b0), .D0(1'b1),
                    .A1(AA[1]), .B1(BX[1]), .C1(BI), .D1(1'b1),
                    .S0(S[0]), .S1(S[1]), .COUT(FCO[0]));
            end else begin : next
                CCU2C #(.INIT0(LOW_INIT), .INIT1(HIGH_INIT), .INJECT1_0("NO"), .INJECT1_1("NO")) ccu2c_i (
                    .CIN(FCO[i - 1]),
                    .A0(AA[2 * i]), .B0(BX[2 * i]), .C0(BI), .D0(1'b1),
                    .A1(AA[2 * i + 1]), .B1(BX[2 * i + 1]), .C1(BI), .D1(1'b1),
                    .S0(S[2 * i]), .S1(S[2 * i + 1]), .COUT(FCO[i]));
            end
        end

        // A bit in a high half has its carry out on FCO. One in a low half
        // gets it from logic, which is removed where nothing reads it.
        for (i = 0; i < Y_WIDTH; i = i + 1) begin : bit
            assign Y[i] = S[i + SHIFT];
            if ((i + SHIFT) % 2 == 1) begin : high
                assign C[i + 1] = FCO[(i + SHIFT) / 2];
            end else begin : low
                assign C[i + 1] = (A_buf[i] && BB[i]) || (C[i] && (A_buf[i] || BB[i]));
            end
        end
    endgenerate

    // The final carry leaves through the spare high half where there is one
    generate
        if (CARRY_OUT) begin : spare
            assign CO = {S[HALVES], C[Y_WIDTH-1:1]};
        end else begin : chain
            assign CO = C[Y_WIDTH:1];
        end
    endgenerate
endmodule
