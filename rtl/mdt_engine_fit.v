// Sign-combination fitter of the segment engine
//
// The least-squares sums of the selected hits are formed once, with each open
// hit at the midpoint of its two candidates. Eight shared 18x18 multipliers
// then build the block-floating score J(c), a quadratic form in the open
// signs, and four enumerators walk all sign combinations with additions only.
// The kept combination is solved exactly with three rounding dividers.
module mdt_engine_fit (
    input  wire               clk,
    input  wire               clear,        // drops a fit in progress
    input  wire               start,
    input  wire [4:0]         hits,         // n, 3 to 16
    input  wire [2:0]         open_hits,    // o
    input  wire [15:0]        use_mask,
    input  wire [15:0]        open_mask,    // open and enumerated, at most six
    input  wire [16*12-1:0]   lever,        // a' per slot
    input  wire [16*8-1:0]    offset,       // x, or p for an open hit
    input  wire [16*7-1:0]    spread,       // q = rs of an open hit
    input  wire [16*3-1:0]    rank,         // j of an open hit
    output reg                done,
    output wire signed [11:0] slope,
    output wire signed [15:0] intercept,    // b'
    output wire        [7:0]  chi2
);
    localparam LANES = 8;
    localparam OPEN = 6;

    // Pairs i < j in the order used below
    function [2:0] pair_i;
        input [3:0] p;
        case (p)
            4'd0, 4'd1, 4'd2, 4'd3, 4'd4: pair_i = 3'd0;
            4'd5, 4'd6, 4'd7, 4'd8:        pair_i = 3'd1;
            4'd9, 4'd10, 4'd11:            pair_i = 3'd2;
            4'd12, 4'd13:                  pair_i = 3'd3;
            default:                       pair_i = 3'd4;
        endcase
    endfunction
    function [2:0] pair_j;
        input [3:0] p;
        case (p)
            4'd0: pair_j = 3'd1;  4'd1: pair_j = 3'd2;  4'd2: pair_j = 3'd3;
            4'd3: pair_j = 3'd4;  4'd4: pair_j = 3'd5;  4'd5: pair_j = 3'd2;
            4'd6: pair_j = 3'd3;  4'd7: pair_j = 3'd4;  4'd8: pair_j = 3'd5;
            4'd9: pair_j = 3'd3;  4'd10: pair_j = 3'd4; 4'd11: pair_j = 3'd5;
            4'd12: pair_j = 3'd4; 4'd13: pair_j = 3'd5; default: pair_j = 3'd5;
        endcase
    endfunction

    // Slot fields
    wire signed [11:0] slot_a [0:15];
    wire signed [7:0]  slot_x [0:15];
    wire        [6:0]  slot_q [0:15];
    wire        [2:0]  slot_j [0:15];
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : slot
            assign slot_a[g] = lever[12*g +: 12];
            assign slot_x[g] = offset[8*g +: 8];
            assign slot_q[g] = spread[7*g +: 7];
            assign slot_j[g] = rank[3*g +: 3];
        end
    endgenerate

    // Step counter
    reg       running;
    reg [5:0] step;
    reg [4:0] n;

    // One-hot copy of the step for the operand multiplexers
    reg [25:0] at_step;

    always @(posedge clk) begin
        if (start) begin
            running <= 1'b1;
            step <= 6'd0;
            at_step <= 26'd1;
            n <= hits;
        end else if (running) begin
            step <= step + 1'b1;
            at_step <= at_step << 1;
            if (step == 6'd25)
                running <= 1'b0;
        end else begin
            at_step <= 26'd0;
        end
        if (clear) begin
            running <= 1'b0;
            at_step <= 26'd0;
        end
    end

    // Sums and per-open-hit values
    reg signed [15:0] sum_a;
    reg signed [11:0] sum_x;
    reg signed [25:0] sum_aa;
    reg signed [21:0] sum_ax;
    reg signed [17:0] sum_xx;
    reg        [6:0]  q [0:OPEN-1];
    reg signed [7:0]  p [0:OPEN-1];
    reg signed [11:0] a [0:OPEN-1];
    reg signed [16:0] a_centred [0:OPEN-1];     // n a' - Sa
    reg signed [12:0] p_centred [0:OPEN-1];     // n p - Sx0
    reg        [28:0] caa;
    reg signed [25:0] cax0;
    reg        [12:0] kappa [0:14];
    reg        [15:0] caa_h;
    reg signed [10:0] a_hat [0:OPEN-1];
    reg signed [17:0] cax_hat;
    reg signed [25:0] cax_held;
    reg signed [17:0] psi [0:OPEN-1];
    reg signed [17:0] pi_term [0:OPEN-1];
    reg signed [35:0] cpi [0:OPEN-1];
    reg        [2:0]  shift;                    // h
    reg signed [35:0] lin [0:OPEN-1];           // L
    reg signed [35:0] quad [0:14];              // Q
    reg signed [18:0] qa [0:OPEN-1];
    reg signed [15:0] qp [0:OPEN-1];
    reg        [12:0] qq [0:OPEN-1];

    // Multiplier lanes
    reg        [3:0]  solve_step;
    reg signed [11:0] solve_x;
    reg signed [21:0] solve_ax;
    reg signed [17:0] solve_xx;
    reg signed [21:0] cxx;
    reg signed [25:0] cax;
    reg signed [17:0] lane_a [0:LANES-1];
    reg signed [17:0] lane_b [0:LANES-1];
    reg signed [35:0] prod [0:LANES-1];

    wire signed [17:0] n_op = {13'd0, n};

    function signed [17:0] ext12;
        input signed [11:0] v;
        ext12 = {{6{v[11]}}, v};
    endfunction
    function signed [17:0] ext8;
        input signed [7:0] v;
        ext8 = {{10{v[7]}}, v};
    endfunction
    function signed [17:0] uext7;
        input [6:0] v;
        uext7 = {11'd0, v};
    endfunction

    integer m1;
    always @(*) begin
        for (m1 = 0; m1 < LANES; m1 = m1 + 1) begin
            lane_a[m1] = 18'sd0;
            lane_b[m1] = 18'sd0;
        end
        (* parallel_case *)
        case (1'b1)
            at_step[0], at_step[1], at_step[2], at_step[3]:
                for (m1 = 0; m1 < 4; m1 = m1 + 1) begin
                    lane_a[m1] = use_mask[4*step[1:0]+m1] ? ext12(slot_a[4*step[1:0]+m1]) : 18'sd0;
                    lane_b[m1] = lane_a[m1];
                    lane_a[m1+4] = lane_a[m1];
                    lane_b[m1+4] = use_mask[4*step[1:0]+m1] ? ext8(slot_x[4*step[1:0]+m1]) : 18'sd0;
                end
            at_step[4]: begin
                for (m1 = 0; m1 < OPEN; m1 = m1 + 1) begin
                    lane_a[m1] = n_op;
                    lane_b[m1] = ext12(a[m1]);
                end
                lane_a[6] = n_op; lane_b[6] = ext8(p[0]);
                lane_a[7] = n_op; lane_b[7] = ext8(p[1]);
            end
            at_step[6]: begin
                lane_a[0] = {{2{sum_a[15]}}, sum_a}; lane_b[0] = {{2{sum_a[15]}}, sum_a};
                lane_a[1] = {{2{sum_a[15]}}, sum_a}; lane_b[1] = {{6{sum_x[11]}}, sum_x};
                lane_a[2] = n_op; lane_b[2] = {1'b0, sum_aa[16:0]};
                lane_a[3] = n_op; lane_b[3] = {{9{sum_aa[25]}}, sum_aa[25:17]};
                lane_a[4] = n_op; lane_b[4] = {1'b0, sum_ax[16:0]};
                lane_a[5] = n_op; lane_b[5] = {{13{sum_ax[21]}}, sum_ax[21:17]};
                lane_a[6] = n_op; lane_b[6] = ext8(p[2]);
                lane_a[7] = n_op; lane_b[7] = ext8(p[3]);
            end
            at_step[5]: begin
                lane_a[0] = n_op; lane_b[0] = ext8(p[4]);
                lane_a[1] = n_op; lane_b[1] = ext8(p[5]);
                for (m1 = 2; m1 < 8; m1 = m1 + 1) begin
                    lane_a[m1] = uext7(q[pair_i(m1[3:0] - 4'd2)]);
                    lane_b[m1] = uext7(q[pair_j(m1[3:0] - 4'd2)]);
                end
            end
            at_step[7]:
                for (m1 = 0; m1 < 8; m1 = m1 + 1) begin
                    lane_a[m1] = uext7(q[pair_i(m1[3:0] + 4'd6)]);
                    lane_b[m1] = uext7(q[pair_j(m1[3:0] + 4'd6)]);
                end
            at_step[9]: begin
                for (m1 = 0; m1 < OPEN; m1 = m1 + 1) begin
                    lane_a[m1] = uext7(q[m1]);
                    lane_b[m1] = {{5{p_centred[m1][12]}}, p_centred[m1]};
                end
                lane_a[6] = uext7(q[4]); lane_b[6] = uext7(q[5]);
            end
            at_step[11]: begin
                for (m1 = 0; m1 < OPEN; m1 = m1 + 1) begin
                    lane_a[m1] = uext7(q[m1]);
                    lane_b[m1] = {{7{a_hat[m1][10]}}, a_hat[m1]};
                end
                lane_a[6] = {2'b00, caa_h}; lane_b[6] = {5'd0, kappa[0]};
                lane_a[7] = {2'b00, caa_h}; lane_b[7] = {5'd0, kappa[1]};
            end
            at_step[12]: begin
                for (m1 = 0; m1 < OPEN; m1 = m1 + 1) begin
                    lane_a[m1] = {2'b00, caa_h};
                    lane_b[m1] = pi_term[m1];
                end
                lane_a[6] = {2'b00, caa_h}; lane_b[6] = {5'd0, kappa[2]};
                lane_a[7] = {2'b00, caa_h}; lane_b[7] = {5'd0, kappa[3]};
            end
            at_step[14]: begin
                for (m1 = 0; m1 < OPEN; m1 = m1 + 1) begin
                    lane_a[m1] = cax_hat;
                    lane_b[m1] = psi[m1];
                end
                lane_a[6] = {2'b00, caa_h}; lane_b[6] = {5'd0, kappa[4]};
                lane_a[7] = {2'b00, caa_h}; lane_b[7] = {5'd0, kappa[5]};
            end
            at_step[13]:
                for (m1 = 0; m1 < 8; m1 = m1 + 1) begin
                    lane_a[m1] = {2'b00, caa_h};
                    lane_b[m1] = {5'd0, kappa[m1 + 6]};
                end
            at_step[15]: begin
                lane_a[0] = {2'b00, caa_h}; lane_b[0] = {5'd0, kappa[14]};
                for (m1 = 1; m1 < 8; m1 = m1 + 1) begin
                    lane_a[m1] = psi[pair_i(m1[3:0] - 4'd1)];
                    lane_b[m1] = psi[pair_j(m1[3:0] - 4'd1)];
                end
            end
            at_step[16]:
                for (m1 = 0; m1 < 8; m1 = m1 + 1) begin
                    lane_a[m1] = psi[pair_i(m1[3:0] + 4'd7)];
                    lane_b[m1] = psi[pair_j(m1[3:0] + 4'd7)];
                end
            at_step[19], at_step[20]:
                for (m1 = 0; m1 < 8; m1 = m1 + 1) begin
                    lane_a[m1] = use_mask[8*step[0]+m1] ? ext8(slot_x[8*step[0]+m1]) : 18'sd0;
                    lane_b[m1] = lane_a[m1];
                end
            at_step[21]: begin
                for (m1 = 0; m1 < OPEN; m1 = m1 + 1) begin
                    lane_a[m1] = uext7(q[m1]);
                    lane_b[m1] = ext12(a[m1]);
                end
                lane_a[6] = uext7(q[0]); lane_b[6] = ext8(p[0]);
                lane_a[7] = uext7(q[1]); lane_b[7] = ext8(p[1]);
            end
            at_step[22]:
                for (m1 = 0; m1 < 4; m1 = m1 + 1) begin
                    lane_a[m1] = uext7(q[m1 + 2]);
                    lane_b[m1] = ext8(p[m1 + 2]);
                    lane_a[m1 + 4] = uext7(q[m1]);
                    lane_b[m1 + 4] = uext7(q[m1]);
                end
            at_step[23]: begin
                lane_a[0] = uext7(q[4]); lane_b[0] = uext7(q[4]);
                lane_a[1] = uext7(q[5]); lane_b[1] = uext7(q[5]);
            end
            default: ;
        endcase
        case (solve_step)
            4'd3: begin
                lane_a[0] = {{6{solve_x[11]}}, solve_x}; lane_b[0] = {{6{solve_x[11]}}, solve_x};
                lane_a[1] = {{2{sum_a[15]}}, sum_a};     lane_b[1] = {{6{solve_x[11]}}, solve_x};
                lane_a[2] = n_op; lane_b[2] = solve_xx;
                lane_a[3] = n_op; lane_b[3] = {1'b0, solve_ax[16:0]};
                lane_a[4] = n_op; lane_b[4] = {{13{solve_ax[21]}}, solve_ax[21:17]};
            end
            4'd6: begin
                lane_a[0] = {1'b0, caa[16:0]};  lane_b[0] = {1'b0, cxx[16:0]};
                lane_a[1] = {1'b0, caa[16:0]};  lane_b[1] = {14'd0, cxx[20:17]};
                lane_a[2] = {6'd0, caa[28:17]}; lane_b[2] = {1'b0, cxx[16:0]};
                lane_a[3] = {6'd0, caa[28:17]}; lane_b[3] = {14'd0, cxx[20:17]};
                lane_a[4] = {1'b0, cax[16:0]};  lane_b[4] = {1'b0, cax[16:0]};
                lane_a[5] = {1'b0, cax[16:0]};  lane_b[5] = {{9{cax[25]}}, cax[25:17]};
                lane_a[6] = {{9{cax[25]}}, cax[25:17]}; lane_b[6] = {{9{cax[25]}}, cax[25:17]};
                lane_a[7] = n_op; lane_b[7] = {1'b0, caa[16:0]};
            end
            4'd7: begin
                lane_a[0] = n_op; lane_b[0] = {6'd0, caa[28:17]};
                lane_a[1] = {{6{solve_x[11]}}, solve_x}; lane_b[1] = {1'b0, caa[16:0]};
                lane_a[2] = {{6{solve_x[11]}}, solve_x}; lane_b[2] = {6'd0, caa[28:17]};
                lane_a[3] = {{2{sum_a[15]}}, sum_a};     lane_b[3] = {1'b0, cax[16:0]};
                lane_a[4] = {{2{sum_a[15]}}, sum_a};     lane_b[4] = {{9{cax[25]}}, cax[25:17]};
            end
            default: ;
        endcase
    end

    // Operands are registered in front of the multipliers, because a
    // MULT18X18D without its own registers takes 6.5 ns. A product is
    // therefore used two steps after its operands are chosen.
    reg signed [17:0] lane_a_held [0:LANES-1];
    reg signed [17:0] lane_b_held [0:LANES-1];
    integer m2;
    always @(posedge clk)
        for (m2 = 0; m2 < LANES; m2 = m2 + 1) begin
            lane_a_held[m2] <= lane_a[m2];
            lane_b_held[m2] <= lane_b[m2];
            prod[m2] <= lane_a_held[m2] * lane_b_held[m2];
        end

    // Normalisation of the score
    reg  [2:0]  next_shift;
    reg  [15:0] caa_short;
    always @(*) begin
        next_shift = caa[28] ? 3'd7 : |caa[27:26] ? 3'd6 : |caa[25:24] ? 3'd5 : |caa[23:22] ? 3'd4
                   : |caa[21:20] ? 3'd3 : |caa[19:18] ? 3'd2 : |caa[17:16] ? 3'd1 : 3'd0;
        case (shift)
            3'd0: caa_short = caa[15:0];
            3'd1: caa_short = caa[17:2];
            3'd2: caa_short = caa[19:4];
            3'd3: caa_short = caa[21:6];
            3'd4: caa_short = caa[23:8];
            3'd5: caa_short = caa[25:10];
            3'd6: caa_short = caa[27:12];
            default: caa_short = {1'b0, caa[28:14]};
        endcase
    end
    wire signed [25:0] cax_shifted = cax0 >>> shift;
    reg  signed [16:0] a_centred_shifted [0:OPEN-1];
    integer k1;
    always @(*)
        for (k1 = 0; k1 < OPEN; k1 = k1 + 1)
            a_centred_shifted[k1] = a_centred[k1] >>> shift;

    // Sequenced datapath
    reg signed [25:0] sweep_aa;
    reg signed [21:0] sweep_ax;
    reg signed [15:0] step_a;
    reg signed [11:0] step_x;
    reg signed [15:0] group_a [0:3];
    reg signed [11:0] group_x [0:3];

    always @(*) begin
        sweep_aa = (prod[0][25:0] + prod[1][25:0]) + (prod[2][25:0] + prod[3][25:0]);
        sweep_ax = (prod[4][21:0] + prod[5][21:0]) + (prod[6][21:0] + prod[7][21:0]);
        step_a = (group_a[0] + group_a[1]) + (group_a[2] + group_a[3]);
        step_x = (group_x[0] + group_x[1]) + (group_x[2] + group_x[3]);
    end

    // Hits of the current group, registered before they are summed
    integer k2;
    always @(posedge clk)
        for (k2 = 0; k2 < 4; k2 = k2 + 1) begin
            group_a[k2] <= use_mask[4*step[1:0]+k2] ? {{4{slot_a[4*step[1:0]+k2][11]}}, slot_a[4*step[1:0]+k2]} : 16'sd0;
            group_x[k2] <= use_mask[4*step[1:0]+k2] ? {{4{slot_x[4*step[1:0]+k2][7]}}, slot_x[4*step[1:0]+k2]} : 12'sd0;
        end

    // Open hits of the current group by rank, as an and-or selection
    reg        [3:0]  open_pick [0:OPEN-1];
    reg        [6:0]  open_q [0:OPEN-1];
    reg signed [7:0]  open_p [0:OPEN-1];
    reg signed [11:0] open_a [0:OPEN-1];
    integer k3, m3;
    always @(*)
        for (m3 = 0; m3 < OPEN; m3 = m3 + 1) begin
            open_q[m3] = 7'd0;
            open_p[m3] = 8'sd0;
            open_a[m3] = 12'sd0;
            for (k3 = 0; k3 < 4; k3 = k3 + 1) begin
                open_pick[m3][k3] = open_mask[4*step[1:0]+k3] && slot_j[4*step[1:0]+k3] == m3[2:0];
                open_q[m3] = open_q[m3] | (open_pick[m3][k3] ? slot_q[4*step[1:0]+k3] : 7'd0);
                open_p[m3] = open_p[m3] | (open_pick[m3][k3] ? slot_x[4*step[1:0]+k3] : 8'sd0);
                open_a[m3] = open_a[m3] | (open_pick[m3][k3] ? slot_a[4*step[1:0]+k3] : 12'sd0);
            end
        end

    reg signed [17:0] sweep_xx;
    always @(*)
        sweep_xx = ((prod[0][17:0] + prod[1][17:0]) + (prod[2][17:0] + prod[3][17:0]))
                 + ((prod[4][17:0] + prod[5][17:0]) + (prod[6][17:0] + prod[7][17:0]));

    integer k4, m4;
    always @(posedge clk) begin
        if (start) begin
            sum_a <= 16'sd0;
            sum_x <= 12'sd0;
            sum_aa <= 26'sd0;
            sum_ax <= 22'sd0;
            sum_xx <= 18'sd0;
            for (k4 = 0; k4 < OPEN; k4 = k4 + 1) begin
                q[k4] <= 7'd0;
                p[k4] <= 8'sd0;
                a[k4] <= 12'sd0;
            end
        end else if (running) begin
            // sums
            if (step >= 6'd1 && step <= 6'd4) begin
                sum_a <= sum_a + step_a;
                sum_x <= sum_x + step_x;
            end
            if (step <= 6'd3)
                for (m4 = 0; m4 < OPEN; m4 = m4 + 1)
                    if (|open_pick[m4]) begin
                        q[m4] <= open_q[m4];
                        p[m4] <= open_p[m4];
                        a[m4] <= open_a[m4];
                    end
            if (step >= 6'd2 && step <= 6'd5) begin
                sum_aa <= sum_aa + sweep_aa;
                sum_ax <= sum_ax + sweep_ax;
            end

            // centring
            if (step == 6'd6) begin
                for (k4 = 0; k4 < OPEN; k4 = k4 + 1)
                    a_centred[k4] <= prod[k4][16:0] - {sum_a[15], sum_a};
                p_centred[0] <= prod[6][12:0] - {sum_x[11], sum_x};
                p_centred[1] <= prod[7][12:0] - {sum_x[11], sum_x};
            end
            if (step == 6'd8) begin
                caa <= ({prod[3][11:0], 17'd0} + prod[2][28:0]) - prod[0][28:0];
                cax0 <= ({prod[5][8:0], 17'd0} + prod[4][25:0]) - prod[1][25:0];
                p_centred[2] <= prod[6][12:0] - {sum_x[11], sum_x};
                p_centred[3] <= prod[7][12:0] - {sum_x[11], sum_x};
            end

            // block-floating operands, shift first, then the shifted values
            if (step == 6'd7) begin
                p_centred[4] <= prod[0][12:0] - {sum_x[11], sum_x};
                p_centred[5] <= prod[1][12:0] - {sum_x[11], sum_x};
                for (k4 = 0; k4 < 6; k4 = k4 + 1)
                    kappa[k4] <= prod[k4 + 2][12:0];
            end
            if (step == 6'd9) begin
                for (k4 = 0; k4 < 8; k4 = k4 + 1)
                    kappa[k4 + 6] <= prod[k4][12:0];
                shift <= next_shift;
            end
            if (step == 6'd10) begin
                caa_h <= caa_short;
                for (k4 = 0; k4 < OPEN; k4 = k4 + 1)
                    a_hat[k4] <= a_centred_shifted[k4][10:0];
                cax_held <= cax_shifted;
            end
            if (step == 6'd11)
                cax_hat <= cax_held > 26'sd131071 ? 18'sd131071
                         : cax_held < -26'sd131072 ? -18'sd131072 : cax_held[17:0];

            // coefficients
            if (step == 6'd11) begin
                for (k4 = 0; k4 < OPEN; k4 = k4 + 1)
                    pi_term[k4] <= prod[k4][17:0];
                kappa[14] <= prod[6][12:0];
            end
            if (step == 6'd13) begin
                for (k4 = 0; k4 < OPEN; k4 = k4 + 1)
                    psi[k4] <= prod[k4][17:0];
                quad[0] <= -prod[6];
                quad[1] <= -prod[7];
            end
            if (step == 6'd14) begin
                for (k4 = 0; k4 < OPEN; k4 = k4 + 1)
                    cpi[k4] <= prod[k4];
                quad[2] <= -prod[6];
                quad[3] <= -prod[7];
            end
            if (step == 6'd16) begin
                for (k4 = 0; k4 < OPEN; k4 = k4 + 1)
                    lin[k4] <= cpi[k4] - prod[k4];
                quad[4] <= -prod[6];
                quad[5] <= -prod[7];
            end
            if (step == 6'd15)
                for (k4 = 0; k4 < 8; k4 = k4 + 1)
                    quad[k4 + 6] <= -prod[k4];
            if (step == 6'd17) begin
                quad[14] <= -prod[0];
                for (k4 = 1; k4 < 8; k4 = k4 + 1)
                    quad[k4 - 1] <= quad[k4 - 1] - prod[k4];
            end
            if (step == 6'd18)
                for (k4 = 0; k4 < 8; k4 = k4 + 1)
                    quad[k4 + 7] <= quad[k4 + 7] - prod[k4];

            // products for the kept combination
            if (step == 6'd21 || step == 6'd22)
                sum_xx <= sum_xx + sweep_xx;
            if (step == 6'd23) begin
                for (k4 = 0; k4 < OPEN; k4 = k4 + 1)
                    qa[k4] <= prod[k4][18:0];
                qp[0] <= prod[6][15:0];
                qp[1] <= prod[7][15:0];
            end
            if (step == 6'd24) begin
                for (k4 = 0; k4 < 4; k4 = k4 + 1) begin
                    qp[k4 + 2] <= prod[k4][15:0];
                    qq[k4] <= prod[k4 + 4][12:0];
                end
            end
            if (step == 6'd25) begin
                qq[4] <= prod[0][12:0];
                qq[5] <= prod[1][12:0];
            end
        end
    end

    // Enumeration. Enumerator e starts with open hits 4 and 5 at the signs
    // of its own bits, switches the open hits on one by one (adding each
    // hit's local field), then walks the low four signs in Gray order.
    reg  [2:0] opens;              // o
    reg        walking;
    reg        walk_act;           // switching hits on
    reg  [2:0] walk_hit;
    reg  [3:0] walk_gray;          // Gray counter of the low signs
    reg  [3:0] walk_last;
    reg        record;
    reg        walk_done;
    reg        merge_done;

    reg signed [39:0] score [0:3];
    reg signed [39:0] field [0:3][0:OPEN-1];
    reg        [5:0]  combo [0:3];
    reg signed [39:0] best_score [0:3];
    reg        [5:0]  best_combo [0:3];
    reg               best_any;
    reg signed [39:0] merge_score [0:1];
    reg        [5:0]  merge_combo [0:1];
    reg        [5:0]  kept;

    function [2:0] trailing_zeros;
        input [3:0] v;
        casez (v)
            4'b???1: trailing_zeros = 3'd0;
            4'b??10: trailing_zeros = 3'd1;
            4'b?100: trailing_zeros = 3'd2;
            4'b1000: trailing_zeros = 3'd3;
            default: trailing_zeros = 3'd0;
        endcase
    endfunction

    function [3:0] pair_index;
        input [2:0] first;
        input [2:0] second;
        reg [2:0] lo, hi;
        begin
            lo = first < second ? first : second;
            hi = first < second ? second : first;
            case ({lo, hi})
                6'o01: pair_index = 4'd0;  6'o02: pair_index = 4'd1;  6'o03: pair_index = 4'd2;
                6'o04: pair_index = 4'd3;  6'o05: pair_index = 4'd4;  6'o12: pair_index = 4'd5;
                6'o13: pair_index = 4'd6;  6'o14: pair_index = 4'd7;  6'o15: pair_index = 4'd8;
                6'o23: pair_index = 4'd9;  6'o24: pair_index = 4'd10; 6'o25: pair_index = 4'd11;
                6'o34: pair_index = 4'd12; 6'o35: pair_index = 4'd13; default: pair_index = 4'd14;
            endcase
        end
    endfunction

    reg  [2:0] walk_bit;           // bit switched or flipped in this step

    // One adder per register: a + b, or a - b as a + ~b + 1 through the
    // carry of an extra low bit.
    function signed [39:0] add_or_sub;
        input signed [39:0] base;
        input signed [39:0] delta;
        input               negate;
        /* verilator lint_off UNUSEDSIGNAL */
        // bit 0 only carries the +1 of the subtraction
        reg          [40:0] sum;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            sum = {base, 1'b1} + {delta ^ {40{negate}}, negate};
            add_or_sub = sum[40:1];
        end
    endfunction

    // Switching a hit on adds its field once, a flip adds it twice with
    // the new sign. The bit, the sign and the Q column of the next step are
    // registered one step ahead, so only the field choice is left in front
    // of the adders.
    reg        [3:0]  walk_negate;
    reg signed [39:0] walk_step_quad [0:OPEN-1];
    reg signed [39:0] walk_step_field [0:3];
    reg               next_act;
    reg        [2:0]  next_bit;
    reg        [3:0]  next_negate;
    reg signed [39:0] next_quad [0:OPEN-1];

    function signed [39:0] quad_column;
        input [2:0] row;
        input [2:0] bit_index;
        quad_column = {{4{quad[pair_index(row, bit_index)][35]}}, quad[pair_index(row, bit_index)]};
    endfunction

    integer e1, f1;
    always @(*) begin
        next_act = walk_act && walk_hit + 1'b1 < opens;
        next_bit = walk_act ? (walk_hit + 1'b1 >= opens ? 3'd0 : walk_hit + 1'b1) : trailing_zeros(walk_gray + 1'b1);
        for (e1 = 0; e1 < 4; e1 = e1 + 1)
            next_negate[e1] = next_act ? ((next_bit == 3'd4 && e1[0]) || (next_bit == 3'd5 && e1[1]))
                                      : !(next_bit == walk_bit ? walk_negate[e1] : combo[e1][next_bit]);
        for (f1 = 0; f1 < OPEN; f1 = f1 + 1)
            next_quad[f1] = next_act ? quad_column(f1[2:0], next_bit) : quad_column(f1[2:0], next_bit) <<< 1;
        for (e1 = 0; e1 < 4; e1 = e1 + 1)
            walk_step_field[e1] = walk_act ? field[e1][walk_bit] : field[e1][walk_bit] <<< 1;
    end

    function lower_score;
        input signed [39:0] score_a;
        input        [5:0]  combo_a;
        input signed [39:0] score_b;
        input        [5:0]  combo_b;
        lower_score = score_a < score_b || (score_a == score_b && combo_a < combo_b);
    endfunction

    integer e2, f2;
    always @(posedge clk) begin
        record <= 1'b0;
        walk_done <= 1'b0;
        if (start) begin
            walking <= 1'b0;
        end else if (running && step == 6'd18) begin
            opens <= open_hits;
        end else if (running && step == 6'd19) begin
            walking <= 1'b1;
            walk_act <= 1'b1;
            walk_hit <= 3'd0;
            walk_gray <= 4'd0;
            walk_bit <= 3'd0;
            walk_negate <= 4'b0000;
            for (f2 = 0; f2 < OPEN; f2 = f2 + 1)
                walk_step_quad[f2] <= quad_column(f2[2:0], 3'd0);
            walk_last <= opens >= 3'd4 ? 4'd15 : (4'd1 << opens) - 4'd1;
            best_any <= 1'b0;
            for (e2 = 0; e2 < 4; e2 = e2 + 1) begin
                score[e2] <= 40'sd0;
                combo[e2] <= 6'd0;
                for (f2 = 0; f2 < OPEN; f2 = f2 + 1)
                    field[e2][f2] <= {{4{lin[f2][35]}}, lin[f2]};
            end
            if (opens == 3'd0) begin
                walking <= 1'b0;
                record <= 1'b1;
                walk_done <= 1'b1;
            end
        end else if (walking) begin
            for (e2 = 0; e2 < 4; e2 = e2 + 1) begin
                score[e2] <= add_or_sub(score[e2], walk_step_field[e2], walk_negate[e2]);
                combo[e2][walk_bit] <= walk_negate[e2];
                for (f2 = 0; f2 < OPEN; f2 = f2 + 1)
                    if (f2[2:0] != walk_bit)
                        field[e2][f2] <= add_or_sub(field[e2][f2], walk_step_quad[f2], walk_negate[e2]);
            end

            walk_bit <= next_bit;
            walk_negate <= next_negate;
            for (f2 = 0; f2 < OPEN; f2 = f2 + 1)
                walk_step_quad[f2] <= next_quad[f2];

            if (walk_act) begin
                if (walk_hit + 1'b1 >= opens) begin
                    walk_act <= 1'b0;
                    record <= 1'b1;
                end
                walk_hit <= walk_hit + 1'b1;
                walk_gray <= 4'd1;
            end else begin
                record <= 1'b1;
                walk_gray <= walk_gray + 1'b1;
                if (walk_gray == walk_last) begin
                    walking <= 1'b0;
                    walk_done <= 1'b1;
                end
            end
        end

        // running minimum, ties to the lowest combination
        if (record) begin
            best_any <= 1'b1;
            for (e2 = 0; e2 < 4; e2 = e2 + 1)
                if (!best_any || lower_score(score[e2], combo[e2], best_score[e2], best_combo[e2])) begin
                    best_score[e2] <= score[e2];
                    best_combo[e2] <= combo[e2];
                end
        end
        if (clear) begin
            walking <= 1'b0;
            record <= 1'b0;
            walk_done <= 1'b0;
        end
    end

    // Merge of the four enumerators
    reg walk_done_late;
    reg merge_first;

    always @(posedge clk) begin
        walk_done_late <= walk_done && !clear;
        merge_first <= walk_done_late && !clear;
        if (walk_done_late) begin
            if (lower_score(best_score[1], best_combo[1], best_score[0], best_combo[0])) begin
                merge_score[0] <= best_score[1]; merge_combo[0] <= best_combo[1];
            end else begin
                merge_score[0] <= best_score[0]; merge_combo[0] <= best_combo[0];
            end
            if (lower_score(best_score[3], best_combo[3], best_score[2], best_combo[2])) begin
                merge_score[1] <= best_score[3]; merge_combo[1] <= best_combo[3];
            end else begin
                merge_score[1] <= best_score[2]; merge_combo[1] <= best_combo[2];
            end
        end
        merge_done <= merge_first && !clear;
        if (merge_first)
            kept <= lower_score(merge_score[1], merge_combo[1], merge_score[0], merge_combo[0])
                    ? merge_combo[1] : merge_combo[0];
    end

    // Exact solution of the kept combination
    reg        [1:0]  ready;                // sums done, choice done
    reg signed [49:0] chi_num;
    reg        [32:0] caa_n;
    reg signed [32:0] caa_n_low;
    reg signed [40:0] offset_num;
    reg               slope_go, rest_go;

    // Open-hit terms of the kept combination, summed over two steps
    reg signed [11:0] term_x [0:OPEN-1];
    reg signed [21:0] term_ax [0:OPEN-1];
    reg signed [17:0] term_xx [0:OPEN-1];
    reg signed [17:0] xx_plus [0:OPEN-1];
    reg signed [17:0] xx_minus [0:OPEN-1];
    integer k5;
    always @(posedge clk)
        for (k5 = 0; k5 < OPEN; k5 = k5 + 1) begin
            xx_plus[k5] <= $signed({qp[k5][15], qp[k5], 1'b0}) + $signed({5'd0, qq[k5]});
            xx_minus[k5] <= $signed({5'd0, qq[k5]}) - $signed({qp[k5][15], qp[k5], 1'b0});
        end
    reg signed [11:0] half_x [0:1];
    reg signed [21:0] half_ax [0:1];
    reg signed [17:0] half_xx [0:1];
    integer k6;
    always @(*)
        for (k6 = 0; k6 < OPEN; k6 = k6 + 1) begin
            term_x[k6] = kept[k6] ? -$signed({5'd0, q[k6]}) : $signed({5'd0, q[k6]});
            term_ax[k6] = kept[k6] ? -$signed({{3{qa[k6][18]}}, qa[k6]}) : $signed({{3{qa[k6][18]}}, qa[k6]});
            term_xx[k6] = kept[k6] ? xx_minus[k6] : xx_plus[k6];
        end

    // K from the seven partial products, in two steps
    reg signed [49:0] k_part [0:2];
    reg signed [40:0] offset_part [0:1];
    function signed [49:0] wide50;
        input signed [35:0] v;
        wide50 = {{14{v[35]}}, v};
    endfunction
    function signed [40:0] wide41;
        input signed [35:0] v;
        wide41 = {{5{v[35]}}, v};
    endfunction

    always @(posedge clk) begin
        slope_go <= 1'b0;
        rest_go <= 1'b0;
        if (start || clear) begin
            ready <= 2'b00;
            solve_step <= 4'd0;
        end else begin
            if (running && step == 6'd25)
                ready[0] <= 1'b1;
            if (merge_done)
                ready[1] <= 1'b1;
            if (ready == 2'b11 && solve_step == 4'd0) begin
                solve_step <= 4'd1;
                ready <= 2'b00;
            end else if (solve_step != 4'd0) begin
                solve_step <= solve_step == 4'd10 ? 4'd0 : solve_step + 1'b1;
            end
        end

        case (solve_step)
            4'd1: begin
                half_x[0] <= (sum_x + term_x[0]) + (term_x[1] + term_x[2]);
                half_x[1] <= term_x[3] + (term_x[4] + term_x[5]);
                half_ax[0] <= (sum_ax + term_ax[0]) + (term_ax[1] + term_ax[2]);
                half_ax[1] <= term_ax[3] + (term_ax[4] + term_ax[5]);
                half_xx[0] <= (sum_xx + term_xx[0]) + (term_xx[1] + term_xx[2]);
                half_xx[1] <= term_xx[3] + (term_xx[4] + term_xx[5]);
            end
            4'd2: begin
                solve_x <= half_x[0] + half_x[1];
                solve_ax <= half_ax[0] + half_ax[1];
                solve_xx <= half_xx[0] + half_xx[1];
            end
            4'd5: begin
                cxx <= prod[2][21:0] - prod[0][21:0];
                cax <= ({prod[4][8:0], 17'd0} + prod[3][25:0]) - prod[1][25:0];
            end
            4'd6:
                slope_go <= 1'b1;
            4'd8: begin
                k_part[0] <= wide50(prod[0]) + ((wide50(prod[1]) + wide50(prod[2])) <<< 17);
                k_part[1] <= (wide50(prod[3]) <<< 34) - wide50(prod[4]);
                k_part[2] <= (wide50(prod[5]) <<< 18) + (wide50(prod[6]) <<< 34);
                caa_n_low <= prod[7][32:0];
            end
            4'd9: begin
                chi_num <= k_part[0] + k_part[1] - k_part[2];
                caa_n <= {prod[0][15:0], 17'd0} + caa_n_low;
                offset_part[0] <= wide41(prod[1]) + (wide41(prod[2]) <<< 17);
                offset_part[1] <= wide41(prod[3]) + (wide41(prod[4]) <<< 17);
            end
            4'd10: begin
                offset_num <= offset_part[0] - offset_part[1];
                rest_go <= 1'b1;
            end
            default: ;
        endcase
    end

    // Dividers. With Caa = 0 the fit has no lever arm, so the slope is 0 and
    // b' and chi2 come from Sx and Cxx alone.
    reg         flat;
    always @(posedge clk)
        flat <= caa == 29'd0;
    wire        slope_done, offset_done, chi_done;
    wire signed [11:0] slope_value;
    wire signed [15:0] offset_value;
    /* verilator lint_off UNUSEDSIGNAL */
    // chi2 saturates at 255, so bits 9:8 are always zero
    wire signed [9:0]  chi_value;
    /* verilator lint_on UNUSEDSIGNAL */

    mdt_engine_div #(.NUM_BITS(37), .DEN_BITS(29), .QUO_BITS(12), .OUT_BITS(12),
                     .SAT_LO(-12'sd2048), .SAT_HI(12'sd2047)) slope_div (
        .clk(clk), .clear(clear), .start(slope_go),
        .num(flat ? 37'sd0 : {cax, 11'd0}),
        .den(flat ? 29'd1 : caa),
        .done(slope_done), .quotient(slope_value));

    mdt_engine_div #(.NUM_BITS(41), .DEN_BITS(33), .QUO_BITS(16), .OUT_BITS(16),
                     .SAT_LO(-16'sd32768), .SAT_HI(16'sd32767)) offset_div (
        .clk(clk), .clear(clear), .start(rest_go),
        .num(flat ? {{29{solve_x[11]}}, solve_x} : offset_num),
        .den(flat ? {28'd0, n} : caa_n),
        .done(offset_done), .quotient(offset_value));

    mdt_engine_div #(.NUM_BITS(50), .DEN_BITS(39), .QUO_BITS(8), .OUT_BITS(10),
                     .SAT_LO(10'sd0), .SAT_HI(10'sd255)) chi_div (
        .clk(clk), .clear(clear), .start(rest_go),
        .num(flat ? {{28{cxx[21]}}, cxx} : chi_num),
        .den(flat ? {28'd0, n, 6'd0} : {caa_n, 6'd0}),
        .done(chi_done), .quotient(chi_value));

    reg [2:0] finished;
    always @(posedge clk) begin
        done <= 1'b0;
        if (start || clear) begin
            finished <= 3'b000;
        end else begin
            if (slope_done) finished[0] <= 1'b1;
            if (offset_done) finished[1] <= 1'b1;
            if (chi_done) finished[2] <= 1'b1;
            if (finished == 3'b111) begin
                done <= 1'b1;
                finished <= 3'b000;
            end
        end
    end

    assign slope = slope_value;
    assign intercept = offset_value;
    assign chi2 = chi_value[7:0];
endmodule
