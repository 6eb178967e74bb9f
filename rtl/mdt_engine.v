// Segment engine: calibration, tangent candidates, sign-combination fit
//
// Hits are calibrated one per cycle and kept in a 16-slot store, and the
// peak search counts every two-bin window in block RAM while they arrive.
// After the last hit one pass over the kept hits forms the sums, and a
// program of multiply-accumulate steps on one lane, with its operands in
// small distributed RAMs, forms the coefficients, the sums of the kept
// combination and the numerators of the exact solution. A dedicated loop
// scores one sign combination per cycle, and one divider gives the three
// quotients in turn, each started by the step that completes its dividend.
module mdt_engine (
    input  wire         clk_proc,
    input  wire         rst_proc,

    input  wire         rgn_open,
    input  wire         rgn_bank,
    input  wire [15:0]  rgn_slope,
    input  wire [16:0]  rgn_s,
    input  wire [15:0]  rgn_u,
    input  wire [17:0]  rgn_yref,
    input  wire [12:0]  cfg_road,

    // The hit stream and its ends may still show the previous region in
    // the cycle of rgn_open, which the engine ignores
    input  wire         hit_valid,
    input  wire [8:0]   hit_tube,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [16:0]  hit_d,          // the matcher delivers d < W < 2048, bits 16:11 are zero
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         hit_done,
    input  wire         rgn_final,
    input  wire         rgn_late,
    input  wire         rgn_lane_err,
    input  wire         rgn_unsync,

    output wire         res_valid,
    output wire [15:0]  res_intercept,
    output wire [11:0]  res_slope,
    output wire [7:0]   res_chi2,
    output wire [4:0]   res_hits,
    output wire [2:0]   res_quality,

    input  wire         clk_sys,
    input  wire         tbl_we,
    input  wire [1:0]   tbl_sel,
    input  wire         tbl_bank,
    input  wire [9:0]   tbl_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  tbl_wdata,      // bits 31:27 are not part of any table word
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  tbl_rdata
);
    wire clear = rst_proc || rgn_open;

    // Region parameters
    reg               bank;
    reg signed [15:0] slope_m;
    reg        [16:0] slope_s;
    reg signed [15:0] slope_u;
    reg signed [17:0] yref;
    reg        [12:0] road;

    always @(posedge clk_proc)
        if (rgn_open) begin
            bank <= rgn_bank;
            slope_m <= rgn_slope;
            slope_s <= rgn_s;
            slope_u <= rgn_u;
            yref <= rgn_yref;
            road <= cfg_road;
        end

    // Tables
    reg  [8:0]  tube_1;
    wire [17:0] y_read;
    wire [25:0] zt_read;
    wire [9:0]  rt_read;
    wire [17:0] y_host;
    wire [25:0] zt_host;
    wire [9:0]  rt_host;
    wire [10:0] rt_addr;

    // y is needed a stage later than t0 and z, so it is read a stage later
    mdt_engine_ram #(.WIDTH(18), .ADDR_BITS(10)) tube_y (
        .clk_read(clk_proc), .read_addr({bank, tube_1}), .read_data(y_read),
        .clk_host(clk_sys), .host_select(tbl_sel == 2'd0), .host_we(tbl_we && tbl_sel == 2'd0),
        .host_addr({tbl_bank, tbl_addr[8:0]}), .host_wdata(tbl_wdata[17:0]), .host_rdata(y_host));

    mdt_engine_ram #(.WIDTH(26), .ADDR_BITS(10)) tube_zt (
        .clk_read(clk_proc), .read_addr({bank, hit_tube}), .read_data(zt_read),
        .clk_host(clk_sys), .host_select(tbl_sel == 2'd1), .host_we(tbl_we && tbl_sel == 2'd1),
        .host_addr({tbl_bank, tbl_addr[8:0]}), .host_wdata({tbl_wdata[26:16], tbl_wdata[14:0]}),
        .host_rdata(zt_host));

    mdt_engine_ram #(.WIDTH(10), .ADDR_BITS(11)) radius (
        .clk_read(clk_proc), .read_addr(rt_addr), .read_data(rt_read),
        .clk_host(clk_sys), .host_select(tbl_sel == 2'd2), .host_we(tbl_we && tbl_sel == 2'd2),
        .host_addr({tbl_bank, tbl_addr}), .host_wdata(tbl_wdata[9:0]), .host_rdata(rt_host));

    // Host readback, the unselected tables read as zero
    reg [31:0] host_rdata;

    always @(posedge clk_sys)
        host_rdata <= {14'd0, y_host} | {5'd0, zt_host[25:15], 1'b0, zt_host[14:0]} | {22'd0, rt_host};
    assign tbl_rdata = host_rdata;

    // Calibration pipeline
    reg               accept;
    reg        [6:0]  stage_valid;
    reg        [8:0]  tube_2;
    reg        [10:0] d_1, d_2;
    reg signed [18:0] y_3;                   // y - yref
    reg signed [14:0] z_2;
    reg        [10:0] t0_2;
    reg signed [19:0] base_4;                // base - yref
    // Only bits 17:5 of u reach the bin, so e4 and u are formed modulo 2^18
    reg        [17:0] fine_4;                // e4 + 43200
    reg        [17:0] fine_5;                // 3 e4 + 129600
    reg        [9:0]  r_4;
    reg               road_5, road_6, road_7;
    // Products stay full width, their low bits only reach the rounding
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [30:0] mz_product;
    reg        [26:0] rs_product;
    reg signed [26:0] ru_product;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        [7:0]  rs_6, rs_7;            // low bits, all that x and q need
    reg signed [11:0] ru_6, ru_7;
    reg        [12:0] quarter_plus, quarter_minus;
    /* verilator lint_off UNUSEDSIGNAL */
    // only the bits above 2^18 form the bin
    reg        [26:0] bin_product_plus, bin_product_minus;
    /* verilator lint_on UNUSEDSIGNAL */

    wire signed [11:0] d_minus_t0 = $signed({1'b0, d_2}) - $signed({1'b0, t0_2});
    wire        [9:0]  rt_index = d_minus_t0[11] ? 10'd0 : d_minus_t0[10] ? 10'd1023 : d_minus_t0[9:0];
    assign rt_addr = {bank, rt_index};

    // Rounded shifts, (p + 2^(s-1)) >> s taken as ((p >> (s-1)) + 1) >> 1
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [18:0] mz_round = {mz_product[30], mz_product[30:13]} + 19'sd1;
    // The rounding constant also takes 2 x 43200 off, which moves the
    // constant of u into e4, so the spare multiplier triples e4 alone
    wire signed [20:0] mz4_round = {mz_product[30], mz_product[30:11]} - 21'sd86399;
    wire        [13:0] rs_round = {1'b0, rs_product[26:14]} + 14'd1;
    wire        [15:0] rs4_round = {1'b0, rs_product[26:12]} + 16'd1;
    wire signed [13:0] ru_round = {ru_product[26], ru_product[26:14]} + 14'sd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [18:0] mz = {mz_round[18], mz_round[18:1]};
    wire        [17:0] mz4 = mz4_round[18:1];
    wire        [15:0] rs4_triple = {1'b0, rs4_round[14:1]} + {rs4_round[14:1], 1'b0};
    // |base - yref| <= R taken as 0 <= base - yref + R <= 2 R
    wire signed [20:0] road_offset = {base_4[19], base_4} + {8'd0, road};

    // u = 3 e4 + 129600 +- 3 rs4, then u >> 5 for the bin multiplier
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [17:0] tripled_plus = fine_5 + {2'd0, rs4_triple};
    wire        [17:0] tripled_minus = fine_5 - {2'd0, rs4_triple};
    wire        [8:0]  bin_high_plus = bin_product_plus[26:18];
    wire        [8:0]  bin_high_minus = bin_product_minus[26:18];
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] triple_product = fine_4 * 2'd3;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_proc) begin
        if (clear)
            stage_valid <= 7'd0;
        else
            stage_valid <= {stage_valid[5:0], hit_valid && accept};

        tube_1 <= hit_tube;
        d_1 <= hit_d[10:0];

        tube_2 <= tube_1;
        d_2 <= d_1;
        z_2 <= zt_read[14:0];
        t0_2 <= zt_read[25:15];

        y_3 <= $signed({y_read[17], y_read}) - $signed({yref[17], yref});
        mz_product <= slope_m * z_2;

        r_4 <= rt_read;
        base_4 <= {y_3[18], y_3} - {mz[18], mz};
        fine_4 <= {y_3[15:0], 2'b00} - mz4;

        fine_5 <= triple_product[17:0];
        road_5 <= !road_offset[20] && road_offset[19:0] <= {6'd0, road, 1'b0};
        rs_product <= r_4 * slope_s;
        ru_product <= $signed({1'b0, r_4}) * slope_u;

        road_6 <= road_5;
        rs_6 <= rs_round[8:1];
        ru_6 <= ru_round[12:1];
        quarter_plus <= tripled_plus[17:5];
        quarter_minus <= tripled_minus[17:5];

        road_7 <= road_6;
        rs_7 <= rs_6;
        ru_7 <= ru_6;
        bin_product_plus <= quarter_plus * 14'd10486;
        bin_product_minus <= quarter_minus * 14'd10486;
    end

    // Hit store
    reg        [5:0]  matched;
    reg        [15:0] slot_valid;
    reg        [8:0]  slot_tube [0:15];
    reg        [10:0] slot_d [0:15];      // read one slot at a time by the tube rule
    reg        [15:0] same_row [0:15];    // bit j: earlier hit j is on the same tube
    reg        [15:0] has_earlier;        // the row is not empty
    reg        [15:0] hit_mem [0:15];     // tube, base bits 6:0
    (* ram_style = "block", no_rw_check *)
    reg        [35:0] hit_block [0:15];   // base bit 7, rs low bits, ru, z

    // Tube, d and z wait for the store in a ring in block RAM, written at
    // stage 2 and read two cycles before the store. The word passes a
    // register after the RAM, and the tube comparators take the tube from
    // the RAM into a register of their own, because the RAM's
    // clock-to-output delay in front of them failed timing. Base waits in
    // three registers from stage 4.
    reg  [3:0]  ring_in;
    (* ram_style = "block", no_rw_check *)
    reg  [34:0] ring [0:15];
    reg  [34:0] ring_read, ring_out;
    reg  [7:0]  base_5, base_6, base_7;
    wire [8:0]  tube_7 = ring_out[34:26];
    wire [10:0] d_7 = ring_out[25:15];
    wire signed [14:0] z_7 = ring_out[14:0];

    always @(posedge clk_proc) begin
        ring_in <= rst_proc ? 4'd0 : ring_in + 1'b1;
        ring[ring_in] <= {tube_2, d_2, z_2};
        ring_read <= ring[ring_in - 4'd3];
        ring_out <= ring_read;
        base_5 <= base_4[7:0];
        base_6 <= base_5;
        base_7 <= base_6;
    end

    wire in_road = stage_valid[6] && road_7;
    // The first 16 hits in the road are stored, so the count of hits in the
    // road is also the next slot
    wire store = in_road && matched[5:4] == 2'd0;
    wire [3:0] new_slot = matched[3:0];

    reg [15:0] same_tube;

    integer i;
    always @(posedge clk_proc) begin
        if (clear) begin
            slot_valid <= 16'd0;
            matched <= 6'd0;
        end else begin
            if (in_road && matched != 6'd63)
                matched <= matched + 1'b1;
            if (store)
                slot_valid <= {slot_valid[14:0], 1'b1};
        end

        if (store)
            slot_tube[new_slot] <= tube_7;
    end

    always @(posedge clk_proc)
        if (store) begin
            slot_d[new_slot] <= d_7;
            same_row[new_slot] <= same_tube;
        end

    always @(posedge clk_proc)
        if (clear)
            has_earlier <= 16'd0;
        else if (store && same_tube != 16'd0)
            has_earlier[new_slot] <= 1'b1;

    function [3:0] lowest;
        input [15:0] bits;
        integer m;
        begin
            lowest = 4'd0;
            for (m = 15; m >= 0; m = m - 1)
                if (bits[m])
                    lowest = m[3:0];
        end
    endfunction

    function [3:0] highest;
        input [15:0] bits;
        integer m;
        begin
            highest = 4'd0;
            for (m = 0; m < 16; m = m + 1)
                if (bits[m])
                    highest = m[3:0];
        end
    endfunction

    always @(posedge clk_proc)
        if (store)
            hit_mem[new_slot] <= {tube_7, base_7[6:0]};

    always @(posedge clk_proc)
        if (store)
            hit_block[new_slot] <= {base_7[7], rs_7, ru_7, z_7};

    function [4:0] popcount16;
        input [15:0] bits;
        integer b;
        begin
            popcount16 = 5'd0;
            for (b = 0; b < 16; b = b + 1)
                popcount16 = popcount16 + {4'd0, bits[b]};
        end
    endfunction

    localparam IDLE = 4'd0, WAIT = 4'd1, WIN1 = 4'd3, RESOLVE = 4'd5, WIN3 = 4'd6,
               SUM = 4'd7, PROG = 4'd8, WALK = 4'd9, DONE = 4'd12;
    reg [3:0] state;

    // Peak search and window test
    wire        calibrating = |stage_valid;
    wire        peak_busy;
    wire [8:0]  peak_bin;                      // P + 162 + peak_lower
    wire        peak_lower;
    wire        window_busy;
    wire [15:0] window_plus, window_minus;
    wire        peak_final = state == WAIT && !accept && !calibrating && !peak_busy;

    mdt_engine_peak peak_search (
        .clk(clk_proc), .clear(clear),
        .store(store), .slot(new_slot), .bin_plus(bin_high_plus), .bin_minus(bin_high_minus),
        .busy(peak_busy), .peak_bin(peak_bin), .peak_lower(peak_lower),
        .test_busy(window_busy),
        .window_plus(window_plus), .window_minus(window_minus));

    reg        [15:0] in_plus, open_sign;
    // P + 1 of the running best. Lane 0 takes it from the wait state on, so
    // C is ready two cycles after the peak is final.
    // one adder, the lower-bin flag entering as its carry
    /* verilator lint_off UNUSEDSIGNAL */
    wire       [10:0] peak_sum = {1'b0, peak_bin, 1'b1} + {10'h35e, !peak_lower};
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [9:0] peak_next = peak_sum[10:1];
    reg        [7:0]  window_ref;              // C - yref, low bits
    reg               c_take;
    reg signed [16:0] window_offset;           // C - yref

    // Sum pass over the stored hits
    reg        [15:0] sum_left;                // kept slots not yet read
    reg        [3:0]  sum_index;
    reg               r1_live, r1_open, r1_plus;
    reg        [7:0]  r1_base;
    reg        [7:0]  r1_rs;
    reg signed [11:0] r1_ru;
    reg signed [14:0] r1_z;
    reg               r2_live, r2_open;
    reg        [6:0]  r2_q;
    reg        [4:0]  r2_rank;
    reg signed [11:0] r2_lever_fixed, r2_lever_open;
    reg        [7:0]  r2_base, r2_rs;
    reg               r2_up;
    reg               r3_live, r3_enum;
    reg        [2:0]  r3_rank;
    reg        [6:0]  r3_q;
    reg signed [11:0] r3_lever;
    reg signed [7:0]  r3_x;
    reg               s3_live;
    reg        [4:0]  n;
    reg signed [15:0] sum_a;
    reg signed [11:0] sum_x;
    reg signed [24:0] sum_aa;
    reg signed [21:0] sum_ax;
    reg signed [17:0] sum_xx;
    reg        [2:0]  opens;
    reg signed [11:0] open_a [0:7];
    reg signed [7:0]  open_p [0:7];
    reg        [6:0]  open_q [0:7];
    reg signed [10:0] init_a;                  // sum of q, every open sign +1
    reg               first_q_zero;            // q of the open hit of rank 0

    integer f;
    always @(*) begin
        sum_index = 4'd0;
        for (f = 15; f >= 0; f = f - 1)
            if (sum_left[f])
                sum_index = f[3:0];
    end
    wire [15:0] hit_word = hit_mem[sum_index];

    // rs, ru and z of the sum pass come straight from block RAM, whose
    // output register stands in for the first stage of the pass. The top
    // bit of base fills the RAM's last bit, which keeps the distributed
    // RAM at four of its 4-bit columns.
    always @(posedge clk_proc)
        {r1_base[7], r1_rs, r1_ru, r1_z} <= hit_block[sum_index];

    wire [15:0] window = window_plus | window_minus;

    // Tube rule. The window hits that have an earlier hit on their tube are
    // taken from the last slot down. The earlier window hits on the tube
    // join the hit in a group, whose d are read one per cycle in slot order,
    // and every member but the one with the lowest d (the earliest of
    // equals) is dropped. A hit without earlier window hits takes one cycle.
    // The next hit and the next member are chosen a cycle ahead into
    // registers, which keeps the priority encoders away from the RAM reads.
    reg  [15:0] resolve_left;
    reg  [3:0]  resolve_index;
    reg  [15:0] group, group_left;
    reg  [3:0]  member, group_best;
    reg         resolve_seek, group_seek, group_live, group_done, group_first;
    reg  [10:0] group_d;
    wire [15:0] resolve_bit = 16'd1 << resolve_index;
    wire [15:0] earlier_window = same_row[resolve_index] & window;
    wire [15:0] member_rest = group_left & ~(16'd1 << member);
    wire [10:0] member_d = slot_d[member];
    wire [15:0] group_losers = group & ~(16'd1 << group_best);
    wire [15:0] resolve_rest = resolve_left & ~(group_done ? group : resolve_bit);
    // Tube comparators, shared by the tube rows at store time and the rank
    // in the sum pass, which never overlap
    reg  [15:0] below;
    reg  [9:0]  tube_difference;
    reg  [8:0]  tube_target;                  // tube_7 while storing, else the tube in r1
    integer t;
    always @(*)
        for (t = 0; t < 16; t = t + 1) begin
            tube_difference = {1'b0, slot_tube[t]} - {1'b0, tube_target};
            below[t] = tube_difference[9];
            same_tube[t] = slot_valid[t] && tube_difference == 10'd0;
        end

    // a' = (a + 8) >>> 4 and x0 relative to C, which lies within -70 to 71
    // for a kept hit. Both the fixed and the enumerated form are made before
    // the rank is known, so the multipliers take them one stage earlier.
    wire               r1_up = r1_open || r1_plus;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [16:0] lever_open = {{2{r1_z[14]}}, r1_z} + 17'sd8;
    wire signed [16:0] lever_fixed = r1_up ? lever_open - {{5{r1_ru[11]}}, r1_ru} : lever_open + {{5{r1_ru[11]}}, r1_ru};
    /* verilator lint_on UNUSEDSIGNAL */
    wire               r2_enum = r2_open && r2_rank < 5'd6;
    wire signed [11:0] new_lever = r2_enum ? r2_lever_open : r2_lever_fixed;
    // x0 relative to C is formed a stage later than a', because C is taken
    // from lane 0 only in the cycle after the selection
    wire        [7:0]  x_open = r2_base - window_ref;
    wire        [7:0]  x_fixed = r2_up ? x_open + r2_rs : x_open - r2_rs;
    wire signed [7:0]  new_x = r2_enum ? x_open : x_fixed;

    // sum_left holds the kept hits until the sum pass starts
    wire [4:0] kept_count = popcount16(sum_left);

    // The pass ends in the cycle after its last hit left the third stage.
    // The end is registered from the cycle before, with no hit left and only
    // the third stage live, to keep the end test off the program start. The
    // pass never starts empty, because fewer than three kept hits end the
    // region in WIN3.
    reg  sum_end;
    always @(posedge clk_proc)
        sum_end <= !clear && state == SUM && sum_left == 16'd0 && !r1_live && !r2_live && r3_live;

`ifndef SYNTHESIS
    always @(posedge clk_proc)
        if (!rst_proc && sum_end !== (state == SUM && sum_left == 16'd0 && !r1_live && !r2_live && !r3_live)) begin
            $display("ERROR mdt_engine: registered sum pass end differs at %0t", $time);
            $finish;
        end
`endif

    // Walk state
    reg        [6:0]  walk_step;
    reg        [6:0]  walk_last;
    reg               walk_init;
    reg               e0_live;
    reg        [5:0]  e0_code;
    reg signed [10:0] e0_a;
    reg signed [20:0] e0_b;
    reg signed [39:0] e0_lin;
    reg        [4:1]  e_live;
    reg        [2:0]  lin_flip [1:3];
    reg        [3:1]  lin_down, lin_step;
    reg signed [2:0]  e_bh1;
    reg        [16:0] e_bl1;
    reg signed [20:0] e_bhigh2;
    reg signed [41:0] e_b3;
    reg signed [41:0] e_t4;
    reg        [5:0]  score_step;
    reg               best_any;
    reg signed [41:0] best_score;
    // |B| stays below 2^19, so B is squared as B[19:17] 2^17 + B[16:0]
    // with a signed high part, and bits 20 and 19 are never needed
    wire        [16:0] b_low = e0_b[16:0];

    // Score shift, Caa_h and C-hat
    reg         [2:0]  shift;
    reg                caa_zero;
    reg         [15:0] caa_h;
    // Read only by the testbench, which samples the score operands
    /* verilator lint_off UNUSEDSIGNAL */
    reg  signed [17:0] cax_hat;
    /* verilator lint_on UNUSEDSIGNAL */

    // Shared multipliers. Operands are chosen one cycle, multiplied the
    // next, and the product is used in the cycle after that.
    reg signed [17:0] lane_a [0:2];
    reg signed [17:0] lane_b [0:2];
    reg signed [17:0] next_a [0:2];
    reg signed [17:0] next_b [0:2];
    reg signed [35:0] product [0:2];

    // Program of the fit on lane 0
    localparam [3:0] A_ZERO = 4'd0, A_ONE = 4'd1, A_N = 4'd2, A_SA = 4'd3, A_Q = 4'd4, A_POW = 4'd5,
                     A_POW2 = 4'd6, A_SAA_LO = 4'd7, A_NM = 4'd8, A_SAX_LO = 4'd9, A_SAX_HI = 4'd10,
                     A_SXX = 4'd11, A_LO = 4'd12, A_HI = 4'd13, A_FULL = 4'd14, A_SX = 4'd15;
    localparam [3:0] B_ZERO = 4'd0, B_ONE = 4'd1, B_N = 4'd2, B_SA = 4'd3, B_SX = 4'd4, B_LEVER = 4'd5,
                     B_P = 4'd6, B_X = 4'd7, B_Y = 4'd8, B_Q = 4'd9, B_LO = 4'd10, B_HI = 4'd11, B_FULL = 4'd12,
                     B_P2 = 4'd13, B_LO2 = 4'd14, B_NL = 4'd15;
    localparam [3:0] R_CAA = 4'd0, R_CAX = 4'd1, R_CAAH = 4'd2, R_CHAT = 4'd3, R_NCAA = 4'd4, R_CXX = 4'd5;
    localparam [3:0] S_X = 4'd0, S_AX = 4'd1, S_XX = 4'd2;
    localparam [2:0] W_RF = 3'd1, W_X = 3'd2, W_Y = 3'd3, W_L = 3'd4, W_XB = 3'd5, W_SUM = 3'd6;
    localparam [1:0] K_MAC = 2'd0, K_DIV = 2'd1, K_SYNC = 2'd2, K_END = 2'd3;
    localparam [5:0] CAX_PC = 6'd2, SOLVE_PC = 6'd15, SOLVE_END = 6'd22, TAIL_PC = 6'd23, SINGLE_PC = 6'd39,
                     CHOICE_PC = 6'd47, SINGLE_END = 6'd49,
                     SOLVED_PC = 6'd50, SOLVED_END = 6'd52, NUMERATOR_PC = 6'd26;

    // Step word, from bit 0: operand sources and registers, accumulate
    // flags, destination and its address, write flags, loop and step kind.
    // A division step is a product like any other, and the division starts
    // with the accumulator three cycles later, when the step has added its
    // product. Its kind is kept in the loop field. W_XB writes X and adds to
    // B, W_L adds to L, and W_SUM writes back Sx, Sax or Sxx.
    localparam [35:0] CLR = 36'd1 << 16, NEG = 36'd1 << 17, ALPHA = 36'd1 << 18, UP = 36'd1 << 19,
                      SAT = 36'd1 << 27, SET_H = 36'd1 << 28,
                      LOOP_COEF = 36'd1 << 29, LOOP_SOLVE = 36'd1 << 30, LAST = 36'd1 << 31,
                      SYNC = 36'd2 << 34, HALT = 36'd3 << 34;

    function [35:0] back;
        input [1:0] steps;
        back = {34'd0, steps} << 32;
    endfunction

    function [35:0] mac;
        input [3:0] a_source, b_source, a_reg, b_reg;
        mac = {20'd0, b_reg, a_reg, b_source, a_source};
    endfunction

    function [35:0] put;
        input [2:0] destination;
        input [3:0] address;
        put = ({33'd0, destination} << 20) | ({32'd0, address} << 23);
    endfunction

    function [35:0] divide;
        input [1:0] kind;
        divide = (36'd1 << 34) | ({34'd0, kind} << 32);
    endfunction

    reg [5:0]  pc, pc_next;
    reg [2:0]  j, j_next;
    reg [35:0] step;

    function [35:0] fit_step;
        input [5:0] address;
        case (address)
            // Caa, written as 1 when it is 0, and Cax0. Step 3 starts the
            // slope once the sums are those of the kept combination.
            6'd0:  fit_step = mac(A_SAA_LO, B_NL, 0, 0) | CLR;
            6'd1:  fit_step = mac(A_SA, B_SA, 0, 0) | NEG | put(W_RF, R_CAA) | SET_H;
            6'd2:  fit_step = mac(A_SAX_LO, B_NL, 0, 0) | CLR;
            6'd3:  fit_step = mac(A_SA, B_SX, 0, 0) | NEG | put(W_RF, R_CAX) | divide(2'd0);
            6'd4:  fit_step = mac(A_ZERO, B_ZERO, 0, 0);

            // Caa_h, scaled by 2^(14 - 2h) and taken >>> 14, 0 when Caa is 0
            6'd5:  fit_step = mac(A_POW2, B_LO, 0, R_CAA) | CLR | put(W_RF, R_CAAH) | SAT;

            // Per open hit, in rounds so that no step waits for its operand.
            // C-hat is scaled by 2^(14 - h) between the rounds.
            6'd6:  fit_step = mac(A_NM, B_LEVER, 0, 0) | CLR | put(W_X, 0) | LOOP_COEF;
            6'd7:  fit_step = mac(A_NM, B_P, 0, 0) | CLR | put(W_Y, 0) | LOOP_COEF | LAST | back(1);
            6'd8:  fit_step = mac(A_POW, B_X, 0, 0) | CLR | put(W_X, 0) | SAT | LOOP_COEF | LAST;
            6'd9:  fit_step = mac(A_Q, B_Y, 0, 0) | CLR | put(W_Y, 0) | LOOP_COEF | LAST;
            6'd10: fit_step = mac(A_POW, B_LO, 0, R_CAX) | CLR | put(W_RF, R_CHAT) | SAT;
            6'd11: fit_step = mac(A_Q, B_X, 0, 0) | CLR | put(W_XB, 0) | LOOP_COEF | LAST;
            6'd12: fit_step = mac(A_FULL, B_Y, R_CAAH, 0) | CLR | LOOP_COEF;
            6'd13: fit_step = mac(A_FULL, B_X, R_CHAT, 0) | NEG | put(W_L, 0) | LOOP_COEF | LAST | back(1);
            6'd14: fit_step = SYNC;

            // Sx, Sax and Sxx of the kept combination go back to the sum
            // registers, written after every open hit, and the program
            // returns to step 2 for Cax.
            6'd15: fit_step = mac(A_ONE, B_SX, 0, 0) | CLR;
            6'd16: fit_step = mac(A_Q, B_ONE, 0, 0) | ALPHA | put(W_SUM, S_X) | LOOP_SOLVE | LAST;
            6'd17: fit_step = mac(A_SAX_HI, B_ONE, 0, 0) | CLR;
            6'd18: fit_step = mac(A_SAX_LO, B_ONE, 0, 0) | UP;
            6'd19: fit_step = mac(A_Q, B_LEVER, 0, 0) | ALPHA | put(W_SUM, S_AX) | LOOP_SOLVE | LAST;
            6'd20: fit_step = mac(A_SXX, B_ONE, 0, 0) | CLR;
            6'd21: fit_step = mac(A_Q, B_Q, 0, 0) | LOOP_SOLVE | LAST;
            6'd22: fit_step = mac(A_Q, B_P2, 0, 0) | ALPHA | put(W_SUM, S_XX) | LOOP_SOLVE | LAST;

            // Cxx, n Caa and the numerator of b' while the slope is divided,
            // then K = Caa Cxx - Cax^2 in three levels of 15 bits while b'
            // is divided. The two empty steps hold chi2 back until the
            // divider reaches the last cycle of b'.
            6'd23: fit_step = mac(A_SXX, B_N, 0, 0) | CLR;
            6'd24: fit_step = mac(A_SX, B_SX, 0, 0) | NEG | put(W_RF, R_CXX);
            6'd25: fit_step = mac(A_N, B_LO, 0, R_CAA) | CLR | put(W_RF, R_NCAA);
            6'd26: fit_step = mac(A_SA, B_HI, 0, R_CAX) | CLR | NEG;
            6'd27: fit_step = mac(A_HI, B_SX, R_CAA, 0);
            6'd28: fit_step = mac(A_SA, B_LO, 0, R_CAX) | NEG | UP;
            6'd29: fit_step = mac(A_LO, B_SX, R_CAA, 0) | divide(2'd1);
            6'd30: fit_step = mac(A_ZERO, B_ZERO, 0, 0);
            6'd31: fit_step = mac(A_ZERO, B_ZERO, 0, 0);
            6'd32: fit_step = mac(A_HI, B_HI, R_CAX, R_CAX) | CLR | NEG;
            6'd33: fit_step = mac(A_HI, B_HI, R_CAA, R_CXX);
            6'd34: fit_step = mac(A_HI, B_LO2, R_CAX, R_CAX) | NEG | UP;
            6'd35: fit_step = mac(A_HI, B_LO, R_CAA, R_CXX);
            6'd36: fit_step = mac(A_LO, B_HI, R_CAA, R_CXX);
            6'd37: fit_step = mac(A_LO, B_LO, R_CAX, R_CAX) | NEG | UP;
            6'd38: fit_step = mac(A_LO, B_LO, R_CAA, R_CXX) | divide(2'd2);

            // One open sign. Its two scores differ by 4 L = 4 q (Caa_h p~ -
            // C-hat a^), so the sum in brackets is formed and its sign taken
            // when step 47 has added its product, without the rounds and the
            // walk. The two empty steps after it keep the first step that
            // needs the sign until then.
            6'd39: fit_step = mac(A_NM, B_LEVER, 0, 0) | CLR | put(W_X, 0);
            6'd40: fit_step = mac(A_POW2, B_LO, 0, R_CAA) | CLR | put(W_RF, R_CAAH) | SAT;
            6'd41: fit_step = mac(A_NM, B_P, 0, 0) | CLR | put(W_Y, 0);
            6'd42: fit_step = mac(A_POW, B_LO, 0, R_CAX) | CLR | put(W_RF, R_CHAT) | SAT;
            6'd43: fit_step = mac(A_POW, B_X, 0, 0) | CLR | put(W_X, 0) | SAT;
            6'd44: fit_step = mac(A_ZERO, B_ZERO, 0, 0);
            6'd45: fit_step = mac(A_FULL, B_Y, R_CAAH, 0) | CLR;
            6'd46: fit_step = mac(A_ZERO, B_ZERO, 0, 0);
            6'd47: fit_step = mac(A_FULL, B_X, R_CHAT, 0) | NEG;
            6'd48: fit_step = mac(A_ZERO, B_ZERO, 0, 0);
            6'd49: fit_step = mac(A_ZERO, B_ZERO, 0, 0);

            // Start of the end of the program after the walk or the choice.
            // Sxx has just been written there, so n Caa comes first.
            6'd50: fit_step = mac(A_N, B_LO, 0, R_CAA) | CLR | put(W_RF, R_NCAA);
            6'd51: fit_step = mac(A_SXX, B_N, 0, 0) | CLR;
            6'd52: fit_step = mac(A_SX, B_SX, 0, 0) | NEG | put(W_RF, R_CXX);
            default: fit_step = HALT;
        endcase
    endfunction

    wire [3:0] step_a = step[3:0];
    wire [3:0] step_b = step[7:4];
    wire [3:0] step_ra = step[11:8];
    wire [3:0] step_rb = step[15:12];
    wire [2:0] step_put = step[22:20];
    wire [3:0] step_address = step[26:23];
    wire [1:0] step_back = step[33:32];
    wire [1:0] step_divide = step[33:32];
    wire [1:0] step_kind = step[35:34];
    wire       step_coef = step[29];
    wire       step_solve = step[30];

    // Coefficient rounds run over at least three open hits, so that every
    // operand is written before it is read. Steps of a padded hit write nothing.
    // The end of a loop is decided from flags kept with j, which keeps the
    // count compare out of the path to the step word.
    wire [2:0] coef_count = opens[2] || &opens[1:0] ? opens : 3'd3;
    reg        coef_last, solve_last;
    wire       hit_real = !step_coef || j < opens;

    // Step 3 forms Cax0 on the way to the coefficients, and Cax of the kept
    // combination when there are none or after them. Only then does it
    // start the slope and go on to the end of the program.
    reg        solving;
    wire       cax_final = opens == 3'd0 || solving;
    wire       step_starts = step_kind == K_DIV && (step_divide != 2'd0 || cax_final);

    // Pipeline of lane 0: issue, product, accumulate, accumulated value
    reg               c1_live, c2_live, c3_live;
    reg               c1_clr, c2_clr, c1_neg, c2_neg;
    reg               c1_up, c2_up;
    reg        [2:0]  c1_put, c2_put;
    reg        [3:0]  c1_address, c2_address;
    reg        [2:0]  c1_j, c2_j;
    reg        [2:0]  c3_put;
    reg        [3:0]  c3_address;
    reg        [2:0]  c3_j;
    reg               c1_sat, c2_sat, c3_sat, c1_set_h, c2_set_h, c3_set_h;
    reg               c1_acc_b, c2_acc_b, c3_acc_b, c1_acc_l, c2_acc_l, c3_acc_l;
    reg               c1_divide, c2_divide, c3_divide;
    reg               c1_choice, c2_choice, c3_choice;
    reg               c1_low, c2_low;
    reg        [1:0]  c1_kind, c2_kind, c3_kind;

    reg        [1:0]  div_kind;                // 0 slope, 1 intercept, 2 chi2
    reg        [1:0]  done_kind;
    wire              pipe_busy = c1_live || c2_live || c3_live;
    wire              stall = step_kind == K_END || (step_kind == K_SYNC && pipe_busy);
    wire              issue = state == PROG && !stall;
    wire              mac_issue = issue && (step_kind == K_MAC || step_kind == K_DIV);

    // Accumulator
    reg  [51:0] acc;
    wire [51:0] product_wide = {{16{product[0][35]}}, product[0]};
    // Wide products are summed from the top 15-bit level down, the
    // accumulator moving up 15 bits before each lower level
    wire [51:0] addend = product_wide;
    // A sum may start from a product of lane 1. That is the high part of a
    // wide operand beside the step that takes the low part (Saa or Sax times
    // n, or a register file word on port b times operand a), or -Sa or -Sx
    // beside n a' or n p.
    wire [51:0] acc_start = c2_low ? {{16{product[1][35]}}, product[1]} : {product[1][35], product[1], 15'd0};
    wire [51:0] acc_base = c2_clr ? acc_start : c2_up ? acc << 15 : acc;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [52:0] acc_sum = {acc_base, 1'b1} + {addend ^ {52{c2_neg}}, c2_neg};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [51:0] acc_next = acc_sum[52:1];

    // Results are written from the accumulator register, a cycle after
    // the sum, so that the adder and the saturation are not in one path.
    // acc >>> 14, saturated to 18 bits
    wire        acc_fits = &acc[51:31] || ~|acc[51:31];
    wire [17:0] acc_scaled = acc_fits ? acc[31:14] : {acc[51], {17{!acc[51]}}};
    // Caa is written as 1 when it is 0, which the solution needs, and Caa_h
    // as 0 in that case, which the coefficients need. Caa_h comes out as 0
    // because its power of two is 0 then.
    wire        caa_flat = c3_set_h && acc[28:0] == 29'd0;
    wire [32:0] put_data = c3_sat ? {{15{acc_scaled[17]}}, acc_scaled} : {acc[32:1], acc[0] || caa_flat};

    // Register file, one copy per read port, and the tables of the open hits
    reg [32:0] regs_a [0:15];
    reg [32:0] regs_b [0:15];
    reg [17:0] xy [0:15];                      // X: a-tilde, a-hat, psi; Y: p-tilde, pi
    // L is written in the program and read only in the walk, so block RAM
    // takes it without a collision
    (* ram_style = "block", no_rw_check *)
    reg [35:0] lhat [0:7];
    reg [35:0] read_lhat;
    reg [32:0] caa_hold, ncaa_hold;           // divisors, kept in registers while divided

    always @(posedge clk_proc)
        if (c3_live && c3_put == W_RF) begin
            regs_a[c3_address] <= put_data;
            regs_b[c3_address] <= put_data;
        end

    always @(posedge clk_proc)
        if (c3_live && c3_put == W_RF) begin
            if (c3_address == R_CAA)
                caa_hold <= put_data;
            if (c3_address == R_NCAA)
                ncaa_hold <= put_data;
        end

    always @(posedge clk_proc)
        if (c3_live && (c3_put == W_X || c3_put == W_XB || c3_put == W_Y))
            xy[{c3_put == W_Y, c3_j}] <= put_data[17:0];

    always @(posedge clk_proc)
        if (c3_live && c3_put == W_L)
            lhat[c3_j] <= acc[35:0];

    reg  [2:0] flip;
    wire       walking = state == WALK;
    wire [2:0] open_index = walking ? flip : j;
    wire [32:0] read_a = regs_a[step_ra];
    wire [32:0] read_b = regs_b[step_rb];
    wire [17:0] read_xy = xy[{!walking && step_b == B_Y, open_index}];
    always @(posedge clk_proc)
        read_lhat <= lhat[lin_flip[2]];
    wire signed [11:0] read_lever = open_a[open_index];
    wire signed [7:0]  read_p = open_p[open_index];
    wire        [6:0]  read_q = open_q[open_index];

    // Shift of the score and its powers of two
    wire        [17:0] pow = 18'd16384 >> shift;
    // pow2 is read only by the steps that form Caa_h
    wire        [17:0] pow2 = caa_zero ? 18'd0 : 18'd16384 >> {shift, 1'b0};
    wire        [28:0] caa_new = acc[28:0];
    wire        [2:0]  new_shift = caa_new[28] ? 3'd7 : |caa_new[27:26] ? 3'd6 : |caa_new[25:24] ? 3'd5
                                 : |caa_new[23:22] ? 3'd4 : |caa_new[21:20] ? 3'd3 : |caa_new[19:18] ? 3'd2
                                 : |caa_new[17:16] ? 3'd1 : 3'd0;

    // Signs of the kept combination. With one open sign the two scores
    // differ only by 4 L, so c = 1 is taken when L > 0 and the walk is skipped.
    reg        [5:0] best_code;
    reg              single_flip;
    wire       [5:0] kept_code = opens[2] || opens[1] ? best_code : {5'd0, opens[0] && single_flip};
    wire             alpha_minus = kept_code[j];

    reg signed [17:0] operand_a, operand_b;
    always @(*) begin
        case (step_a)
            A_ONE:    operand_a = 18'sd1;
            A_N, A_NM: operand_a = {13'd0, n};
            A_SA:     operand_a = {{2{sum_a[15]}}, sum_a};
            A_Q:      operand_a = {11'd0, read_q};
            A_POW:    operand_a = pow;
            A_POW2:   operand_a = pow2;
            A_SAA_LO: operand_a = {3'd0, sum_aa[14:0]};
            A_SAX_LO: operand_a = {3'd0, sum_ax[14:0]};
            A_SAX_HI: operand_a = {{11{sum_ax[21]}}, sum_ax[21:15]};
            A_SXX:    operand_a = sum_xx;
            A_LO:     operand_a = {3'd0, read_a[14:0]};
            A_HI:     operand_a = read_a[32:15];
            A_FULL:   operand_a = read_a[17:0];
            A_SX:     operand_a = {{6{sum_x[11]}}, sum_x};
            default:  operand_a = 18'sd0;
        endcase
        case (step_b)
            B_ONE:    operand_b = 18'sd1;
            B_N, B_NL: operand_b = {13'd0, n};
            B_SA:     operand_b = {{2{sum_a[15]}}, sum_a};
            B_SX:     operand_b = {{6{sum_x[11]}}, sum_x};
            B_LEVER:  operand_b = {{6{read_lever[11]}}, read_lever};
            B_P:      operand_b = {{10{read_p[7]}}, read_p};
            B_X, B_Y: operand_b = read_xy;
            B_Q:      operand_b = {11'd0, read_q};
            B_P2:     operand_b = {{9{read_p[7]}}, read_p, 1'b0};
            B_LO2:    operand_b = {2'd0, read_b[14:0], 1'b0};
            B_LO:     operand_b = {3'd0, read_b[14:0]};
            B_HI:     operand_b = read_b[32:15];
            B_FULL:   operand_b = read_b[17:0];
            default:  operand_b = 18'sd0;
        endcase
    end

    always @(posedge clk_proc) begin
        c1_live <= mac_issue;
        c1_clr <= step[16];
        c1_neg <= step[17] || (step[18] && alpha_minus);
        c1_up <= step[19];
        c1_put <= hit_real ? step_put : 3'd0;
        c1_address <= step_address;
        c1_j <= j;
        c1_sat <= step[27];
        c1_set_h <= step[28];
        c1_divide <= step_starts;
        c1_kind <= step_divide;
        c1_acc_b <= step_put == W_XB && hit_real;
        c1_acc_l <= step_put == W_L && hit_real;
        c1_choice <= pc == CHOICE_PC;
        c1_low <= step_a == A_NM;

        c2_live <= c1_live;
        c2_clr <= c1_clr;
        c2_neg <= c1_neg;
        c2_up <= c1_up;
        c2_put <= c1_put;
        c2_address <= c1_address;
        c2_j <= c1_j;
        c2_sat <= c1_sat;
        c2_set_h <= c1_set_h;
        c2_divide <= c1_live && c1_divide;
        c2_kind <= c1_kind;
        c2_acc_b <= c1_acc_b;
        c2_acc_l <= c1_acc_l;
        c2_choice <= c1_live && c1_choice;
        c2_low <= c1_low;

        c3_live <= c2_live;
        c3_acc_b <= c2_live && c2_acc_b;
        c3_acc_l <= c2_live && c2_acc_l;
        c3_choice <= c2_live && c2_choice;
        if (c3_choice)
            single_flip <= !acc[40] && acc[39:0] != 40'd0 && !first_q_zero;
        c3_put <= c2_put;
        c3_address <= c2_address;
        c3_j <= c2_j;
        c3_sat <= c2_sat;
        c3_set_h <= c2_set_h;
        c3_divide <= c2_live && c2_divide;
        c3_kind <= c2_kind;

        if (c2_live)
            acc <= acc_next;
        if (c3_live) begin
            if (c3_set_h) begin
                shift <= new_shift;
                caa_zero <= caa_new == 29'd0;
            end
            if (c3_put == W_RF && c3_address == R_CAAH)
                caa_h <= put_data[15:0];
            if (c3_put == W_RF && c3_address == R_CHAT)
                cax_hat <= acc_scaled;
        end

        if (clear) begin
            c1_live <= 1'b0;
            c2_live <= 1'b0;
            c3_live <= 1'b0;
            c3_acc_b <= 1'b0;
            c3_acc_l <= 1'b0;
            c3_divide <= 1'b0;
            c3_choice <= 1'b0;
        end
    end

    // Lane registers. A program step that starts no sum from lane 1 zeroes
    // its operand there, so the accumulator takes lane 1's product without
    // a gate. The constant operands -1 and 8533 are the reset values of
    // their registers, which keeps them out of the multiplexers.
    wire lane1_load = step_b == B_NL || (step[16] && step_b == B_LO) || step_a == A_NM;

    always @(posedge clk_proc) begin
        for (i = 0; i < 3; i = i + 1) begin
            lane_a[i] <= next_a[i];
            lane_b[i] <= next_b[i];
            product[i] <= lane_a[i] * lane_b[i];
        end
        if (state == PROG && !lane1_load)
            lane_b[1] <= 18'sd0;
        if (state == PROG && step_a == A_NM)
            lane_a[1] <= -18'sd1;
        if (state == WAIT || state == WIN1 || state == RESOLVE)
            lane_b[0] <= 18'sd8533;
    end

    // Divider, slope, b' and chi2 in turn. A division starts when its step
    // has added its product, with the dividend in the accumulator and the
    // divisor in its own register. The program leaves room for each
    // division, so the divider is free or in its last cycle at every start.
    wire               div_last, div_done;
    // The slope takes 12 bits of the quotient and chi2 8. chi2 stays in the
    // divider until the next region, and the result reads it from there.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [15:0] div_value;
    /* verilator lint_on UNUSEDSIGNAL */
    wire               div_start = c3_divide;
    // The divisor is chosen by a register that takes the kind of a division
    // a cycle before its start, because the choice sits in front of both
    // divider steps of the start cycle
    reg                den_slope;
    wire        [32:0] div_den = den_slope ? caa_hold : ncaa_hold;

    // Region end flags, also read by the divider
    reg       final_seen;
    reg       flag_late, flag_lane, flag_unsync;

    always @(posedge clk_proc)
        if (c2_live && c2_divide)
            den_slope <= c2_kind == 2'd0;

    mdt_engine_div divider (
        .clk(clk_proc), .clear(clear), .zero(state == WIN3 || (final_seen && flag_unsync)),
        .start(div_start), .kind(c3_kind),
        .num(acc), .den(div_den), .last(div_last), .done(div_done), .quotient(div_value));

    wire walk_end = state == WALK && !walk_init && !e0_live && e_live == 4'd0;

    // The restart is applied after the step table, so that it becomes the
    // synchronous reset of the step register
    wire       restart = sum_end || clear;
    reg  [5:0] pc_run;
    always @(*) begin
        pc_run = pc;
        j_next = j;
        if (restart) begin
            j_next = 3'd0;
        end else if (walk_end) begin
            pc_run = SOLVE_PC;
            j_next = 3'd0;
        end else if (issue) begin
            if ((step_coef || step_solve) && step[31]) begin
                if (step_coef ? !coef_last : !solve_last) begin
                    j_next = j + 1'b1;
                    pc_run = pc - {4'd0, step_back};
                end else begin
                    j_next = 3'd0;
                    pc_run = pc == SOLVE_END ? CAX_PC : pc + 1'b1;
                end
            end else if (step_kind == K_DIV && step_divide == 2'd0 && cax_final)
                pc_run = solving ? SOLVED_PC : TAIL_PC;
            else if (pc == SOLVED_END)
                pc_run = NUMERATOR_PC;
            else if (step_kind == K_DIV && step_divide == 2'd0 && opens == 3'd1)
                pc_run = SINGLE_PC;
            else if (pc == SINGLE_END)
                pc_run = SOLVE_PC;
            else
                pc_run = pc + 1'b1;
        end
    end
    always @(*)
        pc_next = restart ? 6'd0 : pc_run;

    always @(posedge clk_proc)
        if (sum_end || clear)
            solving <= 1'b0;
        else if (pc_run == SOLVE_PC && pc != SOLVE_PC)
            solving <= 1'b1;

    // The program is kept in logic. As a block RAM it would need initial
    // contents, and its clock-to-output delay is too long in front of the
    // register file read and the next-step decision.
    (* rom_style = "logic" *)
    reg [35:0] steps [0:63];
    integer address;
    initial
        for (address = 0; address < 64; address = address + 1)
            steps[address] = fit_step(address[5:0]);

    always @(posedge clk_proc) begin
        pc <= pc_next;
        j <= j_next;
        coef_last <= {1'b0, j_next} + 4'd1 >= {1'b0, coef_count};
        solve_last <= {1'b0, j_next} + 4'd1 >= {1'b0, opens};
        step <= restart ? fit_step(6'd0) : steps[pc_run];
    end

    // Operands by phase. A product is only used in the phase that issued it,
    // so the other phases leave lane 0 to the program's operands and lanes 1
    // and 2 to the walk. In the program lane 1 takes the high part of the
    // wide operand whose low part the step on lane 0 takes, or Sa or Sx.
    always @(*) begin
        case (state)
            WAIT, WIN1, RESOLVE: begin
                next_a[0] = {{8{peak_next[9]}}, peak_next};
                next_b[0] = operand_b;             // 8533, by the lane register's reset
            end
            SUM: begin
                next_a[0] = {{6{new_lever[11]}}, new_lever};
                next_b[0] = {{10{new_x[7]}}, new_x};
            end
            WALK: begin
                next_a[0] = {{7{e0_a[10]}}, e0_a};
                next_b[0] = {{7{e0_a[10]}}, e0_a};
            end
            default: begin
                next_a[0] = operand_a;
                next_b[0] = operand_b;
            end
        endcase

        if (state == SUM) begin
            next_a[1] = {{6{new_lever[11]}}, new_lever};
            next_b[1] = {{6{new_lever[11]}}, new_lever};
            next_a[2] = {{10{new_x[7]}}, new_x};
            next_b[2] = {{10{new_x[7]}}, new_x};
        end else if (state == PROG) begin
            next_a[1] = step_b == B_NL ? {13'd0, n} : operand_a;    // -1 for A_NM by the set
            next_b[1] = step_a == A_NM ? (step_b == B_P ? {{6{sum_x[11]}}, sum_x} : {{2{sum_a[15]}}, sum_a})
                      : step_b != B_NL ? read_b[32:15]
                      : step_a == A_SAX_LO ? {{11{sum_ax[21]}}, sum_ax[21:15]} : {8'd0, sum_aa[24:15]};
            next_a[2] = {1'b0, b_low};
            next_b[2] = {1'b0, b_low};
        end else begin
            next_a[1] = {2'd0, caa_h};
            next_b[1] = {2'd0, product[0][17:2]};
            next_a[2] = {1'b0, b_low};
            next_b[2] = {1'b0, b_low};
        end
    end

    // Region end, result
    reg [2:0] result_quality;
    reg [4:0] result_hits;
    reg signed [15:0] result_intercept;
    reg signed [11:0] result_slope;
    reg               result_sent;
    reg               result_pulse;

    wire signed [17:0] intercept_full = {window_offset[16], window_offset} + {{2{div_value[15]}}, div_value};

    always @(posedge clk_proc) begin
        if (clear)
            accept <= rgn_open && !rst_proc;
        else if (hit_done || rgn_final)
            accept <= 1'b0;
    end

    always @(posedge clk_proc) begin
        result_pulse <= 1'b0;
        walk_init <= 1'b0;

        case (state)
            // The flags are loaded from the cycle in which the peak is final
            // on, and the last load counts. Usually they are final at once and
            // the wait state is skipped.
            WAIT, WIN1:
                if (state == WIN1 || peak_final) begin
                    in_plus <= window_plus;
                    open_sign <= window_plus & window_minus;
                    sum_left <= window;
                    resolve_left <= window & has_earlier;
                    resolve_seek <= 1'b1;
                    group_seek <= 1'b0;
                    group_live <= 1'b0;
                    group_done <= 1'b0;
                    if (!window_busy)
                        state <= (window & has_earlier) != 16'd0 ? RESOLVE : WIN3;
                    else
                        state <= WIN1;
                end

            // The window flags and the C product hold meanwhile
            RESOLVE: begin
                group_done <= 1'b0;
                group_seek <= 1'b0;
                resolve_seek <= 1'b0;
                if (resolve_seek) begin
                    resolve_index <= highest(resolve_left);
                end else begin
                    if (group_done) begin
                        open_sign <= open_sign & ~group_losers;
                        sum_left <= sum_left & ~group_losers;
                    end
                    if (group_seek) begin
                        member <= lowest(group_left);
                        group_live <= 1'b1;
                        group_first <= 1'b1;
                    end else if (group_live) begin
                        group_left <= member_rest;
                        member <= lowest(member_rest);
                        group_first <= 1'b0;
                        if (group_first || member_d < group_d) begin
                            group_d <= member_d;
                            group_best <= member;
                        end
                        if (member_rest == 16'd0) begin
                            group_live <= 1'b0;
                            group_done <= 1'b1;
                        end
                    end else if (!group_done && earlier_window != 16'd0) begin
                        group <= earlier_window | resolve_bit;
                        group_left <= earlier_window | resolve_bit;
                        group_seek <= 1'b1;
                    end
                    if (group_done || (!group_seek && !group_live && earlier_window == 16'd0)) begin
                        resolve_left <= resolve_rest;
                        resolve_index <= highest(resolve_rest);
                        if (resolve_rest == 16'd0)
                            state <= WIN3;
                    end
                end
            end

            // The first kept hit is read here already. A region that ends
            // with code 3 or 4 leaves the sum pass running into sums nobody
            // reads.
            WIN3: begin
                n <= kept_count;
                sum_left <= sum_left & ~(16'd1 << sum_index);
                if (matched[5] || (matched[4] && |matched[3:0])) begin
                    result_quality <= 3'd4;
                    result_hits <= matched[5] ? 5'd31 : matched[4:0];
                    state <= DONE;
                end else if (kept_count[4:2] == 3'd0 && !(&kept_count[1:0])) begin
                    result_quality <= 3'd3;
                    result_hits <= kept_count;
                    state <= DONE;
                end else begin
                    result_quality <= 3'd0;
                    result_hits <= kept_count;
                    state <= SUM;
                end
            end

            SUM: begin
                sum_left <= sum_left & ~(16'd1 << sum_index);
                if (sum_end)
                    state <= PROG;
            end

            PROG:
                if (issue) begin
                    if (step_kind == K_SYNC) begin
                        walk_init <= 1'b1;
                        state <= WALK;
                    end
                end

            WALK:
                if (walk_end)
                    state <= PROG;

            DONE:
                if (final_seen && !result_sent) begin
                    result_sent <= 1'b1;
                    result_pulse <= 1'b1;
                end
            default: ;
        endcase

        // C = yref + (P + 1) 8533 / 128 from the product of lane 0, which
        // holds it in the cycle after the selection. x0 is formed from it a
        // stage later.
        c_take <= state == WIN3;
        if (c_take) begin
            window_ref <= product[0][14:7];
            window_offset <= product[0][23:7];
        end

        // chi2 is read from the divider itself, so the result goes out with
        // its last cycle
        if (state == PROG && div_last && div_kind == 2'd2) begin
            state <= DONE;
            if (final_seen && !result_sent) begin
                result_sent <= 1'b1;
                result_pulse <= 1'b1;
            end
        end

        if (div_start)
            div_kind <= c3_kind;
        if (div_last)
            done_kind <= div_kind;
        if (div_done) begin
            if (done_kind == 2'd0)
                result_slope <= div_value[11:0];
            if (done_kind == 2'd1)
                result_intercept <= !intercept_full[17] && |intercept_full[16:15] ? 16'sd32767
                                  : intercept_full[17] && !(&intercept_full[16:15]) ? -16'sd32768
                                  : intercept_full[15:0];
        end

        // sum pass
        r1_live <= (state == WIN3 || state == SUM) && sum_left != 16'd0;
        r1_open <= open_sign[sum_index];
        r1_plus <= in_plus[sum_index];
        tube_target <= state == WIN3 || state == SUM ? hit_word[15:7] : ring_read[34:26];
        r1_base[6:0] <= hit_word[6:0];

        r2_live <= r1_live;
        r2_open <= r1_open;
        r2_rank <= popcount16(open_sign & below);
        r2_q <= r1_rs[6:0];
        r2_lever_fixed <= lever_fixed[15:4];
        r2_lever_open <= lever_open[15:4];
        r2_base <= r1_base;
        r2_rs <= r1_rs;
        r2_up <= r1_up;

        r3_live <= r2_live;
        r3_enum <= r2_enum;
        r3_rank <= r2_rank[2:0];
        r3_q <= r2_q;
        r3_lever <= new_lever;
        r3_x <= new_x;

        s3_live <= r3_live;
        if (r3_live) begin
            sum_a <= sum_a + {{4{r3_lever[11]}}, r3_lever};
            sum_x <= sum_x + {{4{r3_x[7]}}, r3_x};
            if (r3_enum) begin
                open_a[r3_rank] <= r3_lever;
                open_p[r3_rank] <= r3_x;
                open_q[r3_rank] <= r3_q;
                if (r3_rank == 3'd0)
                    first_q_zero <= r3_q == 7'd0;
                opens <= opens + 1'b1;
                init_a <= init_a + $signed({4'd0, r3_q});
            end
        end
        if (s3_live) begin
            sum_ax <= sum_ax + product[0][21:0];
            sum_aa <= sum_aa + product[1][24:0];
            sum_xx <= sum_xx + product[2][17:0];
        end
        if (c3_live && c3_put == W_SUM) begin
            if (c3_address == S_X)
                sum_x <= put_data[11:0];
            if (c3_address == S_AX)
                sum_ax <= put_data[21:0];
            if (c3_address == S_XX)
                sum_xx <= put_data[17:0];
        end

        // Sums and results start from zero. The clear comes last, so that it
        // maps to the flip-flops' own synchronous reset. An unsynchronized
        // region keeps its intercept and slope at zero from its first
        // rgn_final on, so the outputs need no gate of their own.
        if (state == WIN3 || (final_seen && flag_unsync)) begin
            result_intercept <= 16'sd0;
            result_slope <= 12'sd0;
        end
        if (final_seen && flag_unsync)
            result_hits <= 5'd0;

        // An unsynchronized region is reported as soon as its fields are
        // zero, so that it is not sent with quality 6 while a fit that
        // nobody reads is still running
        if (final_seen && flag_unsync && !result_sent && state != IDLE) begin
            result_sent <= 1'b1;
            result_pulse <= 1'b1;
        end
        if (state == WIN3) begin
            sum_a <= 16'sd0;
            sum_x <= 12'sd0;
            sum_aa <= 25'sd0;
            sum_ax <= 22'sd0;
            sum_xx <= 18'sd0;
            opens <= 3'd0;
            init_a <= 11'sd0;
        end

        // The flags of the first rgn_final are kept, so the result fields
        // hold after res_valid whatever comes before the next region
        if (rgn_final && !final_seen && !rgn_open) begin
            final_seen <= 1'b1;
            flag_late <= rgn_late;
            flag_lane <= rgn_lane_err;
            flag_unsync <= rgn_unsync;
        end

        if (clear) begin
            state <= rgn_open && !rst_proc ? WAIT : IDLE;
            final_seen <= 1'b0;
            result_sent <= 1'b0;
            r1_live <= 1'b0;
            r2_live <= 1'b0;
            r3_live <= 1'b0;
            s3_live <= 1'b0;
            walk_init <= 1'b0;
        end
    end

    // Gray-order walk of the open signs and the score pipeline

    function [2:0] trailing_zeros;
        input [5:0] v;
        casez (v)
            6'b?????1: trailing_zeros = 3'd0;
            6'b????10: trailing_zeros = 3'd1;
            6'b???100: trailing_zeros = 3'd2;
            6'b??1000: trailing_zeros = 3'd3;
            6'b?10000: trailing_zeros = 3'd4;
            default:   trailing_zeros = 3'd5;
        endcase
    endfunction

    // The sign flipped by the next step is decoded one step ahead. A flip
    // from +1 to -1 subtracts twice the open hit's terms, as a + ~b + 1
    // through an extra low bit so that each term has one carry chain. The
    // same adders sum psi and L of every open hit while the program writes
    // them, which gives the walk its start at c = 0.
    wire        [5:0]  walk_after = walk_step[5:0] + 6'd2;
    wire               flip_down = !e0_code[flip];
    wire               flip_carry = e0_live && flip_down;
    wire        [20:0] b_term = e0_live ? {{2{read_xy[17]}}, read_xy, 1'b0} ^ {21{flip_down}}
                                        : {{3{acc[17]}}, acc[17:0]};
    wire        [39:0] l_term = lin_step[3] ? {{3{read_lhat[35]}}, read_lhat, 1'b0} ^ {40{lin_down[3]}}
                                        : {{4{acc[35]}}, acc[35:0]};
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [11:0] walk_a = {e0_a, 1'b1} + {{3'd0, read_q, 1'b0} ^ {11{flip_down}}, flip_down};
    wire        [21:0] walk_b = {e0_b, 1'b1} + {b_term, flip_carry};
    wire        [40:0] walk_lin = {e0_lin, 1'b1} + {l_term, lin_step[3] && lin_down[3]};

    /* verilator lint_on UNUSEDSIGNAL */
    reg         [4:0]  bh_square;
    always @(*)
        case (e_bh1)
            3'd0:    bh_square = 5'd0;
            3'd1:    bh_square = 5'd1;
            3'd2:    bh_square = 5'd4;
            3'd3:    bh_square = 5'd9;
            3'd4:    bh_square = 5'd16;
            3'd5:    bh_square = 5'd9;
            3'd6:    bh_square = 5'd4;
            default: bh_square = 5'd1;
        endcase
    // The cross term of |B| squared is a spare multiplier's, not two adders
    wire signed [20:0] bh_cross = e_bh1 * $signed({1'b0, e_bl1});
    wire        [5:0]  score_code = score_step ^ (score_step >> 1);
    wire signed [41:0] e_score4 = e_t4 - $signed({6'd0, product[1][33:0], 2'd0});

    always @(posedge clk_proc) begin
        if (c3_acc_b)
            e0_b <= walk_b[21:1];
        if (c3_acc_l)
            e0_lin <= walk_lin[40:1];

        if (walk_init) begin
            e0_live <= 1'b1;
            e0_code <= 6'd0;
            e0_a <= init_a;
            walk_step <= 7'd0;
            flip <= 3'd0;
            walk_last <= (7'd1 << opens) - 7'd1;
            best_any <= 1'b0;
        end else if (e0_live) begin
            if (walk_step == walk_last) begin
                e0_live <= 1'b0;
            end else begin
                walk_step <= walk_step + 1'b1;
                flip <= trailing_zeros(walk_after);
                e0_code[flip] <= flip_down;
                e0_a <= walk_a[11:1];
                e0_b <= walk_b[21:1];
            end
        end

        // L follows three steps behind, so that it meets B squared in
        // stage 3 without a delay line
        lin_step <= {lin_step[2:1], e0_live && walk_step != walk_last};
        lin_flip[1] <= flip;
        lin_flip[2] <= lin_flip[1];
        lin_flip[3] <= lin_flip[2];
        lin_down <= {lin_down[2:1], flip_down};
        if (lin_step[3])
            e0_lin <= walk_lin[40:1];
        if (sum_end) begin
            e0_b <= 21'sd0;
            e0_lin <= 40'sd0;
        end

        // stage 1: A squared and the low part of B squared on the lanes
        e_live[1] <= e0_live;
        e_bh1 <= e0_b[19:17];
        e_bl1 <= b_low;

        // stage 2: the rest of B squared, over 2^18, which lies within
        // -65535 and 2^20 - 4
        e_live[2] <= e_live[1];
        e_bhigh2 <= bh_cross + $signed({bh_square, 16'd0});

        // stage 3: Caa_h times A squared >> 2 on the lanes. A square is 0 or
        // 1 modulo 4, so Caa_h A^2 is four times that product plus Caa_h for
        // an odd A, and A^2 >> 2 fits the unsigned 16 bits of an operand.
        // The odd term joins B squared here.
        e_live[3] <= e_live[2];
        e_b3 <= $signed({8'd0, product[2][33:0]}) + $signed({{3{e_bhigh2[20]}}, e_bhigh2, 2'd0, product[0][0] ? caa_h : 16'd0});

        // stage 4: J' = 2 L - Caa_h A^2 - B^2, compared as it is formed
        e_live[4] <= e_live[3];
        e_t4 <= {{1{e0_lin[39]}}, e0_lin, 1'b0} - e_b3;

        // lowest score, ties to the lowest combination, whose Gray code
        // follows from the count of scores
        if (e_live[4]) begin
            score_step <= score_step + 1'b1;
            if (!best_any || $signed({e_score4, score_code}) < $signed({best_score, best_code})) begin
                best_any <= 1'b1;
                best_score <= e_score4;
                best_code <= score_code;
            end
        end
        if (walk_init)
            score_step <= 6'd0;

        if (clear) begin
            lin_step <= 3'd0;
            e0_live <= 1'b0;
            e_live <= 4'd0;
        end
    end

    // Result, highest quality code wins
    wire [2:0] flagged_quality = flag_unsync ? 3'd7
                               : result_quality >= 3'd3 ? result_quality
                               : flag_lane ? 3'd2
                               : flag_late ? 3'd1
                               : result_quality;

    assign res_valid = result_pulse;
    assign res_quality = flagged_quality;
    assign res_hits = result_hits;
    assign res_intercept = result_intercept;
    assign res_slope = result_slope;
    assign res_chi2 = div_value[7:0];
endmodule
