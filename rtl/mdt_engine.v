// Segment engine: calibration, tangent candidates, sign-combination fit
//
// Hits are calibrated one per cycle and kept in a 16-slot store. The peak
// search walks the stored candidates one per cycle against a shared bank of
// bin comparators, so it mostly keeps pace with arrival. After the last hit
// the engine runs serially on three shared 18x18 multipliers: one pass over
// the hits for the sums, the coefficients of the open hits, one sign
// combination per cycle for the score (skipped with at most one open sign),
// and the exact solution on two dividers.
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

    input  wire         hit_valid,
    input  wire [8:0]   hit_tube,
    input  wire [16:0]  hit_d,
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
    wire [17:0] y_read;
    wire [25:0] zt_read;
    wire [9:0]  rt_read;
    wire [17:0] y_host;
    wire [25:0] zt_host;
    wire [9:0]  rt_host;
    wire [10:0] rt_addr;

    mdt_engine_ram #(.WIDTH(18), .ADDR_BITS(10)) tube_y (
        .clk_read(clk_proc), .read_addr({bank, hit_tube}), .read_data(y_read),
        .clk_host(clk_sys), .host_we(tbl_we && tbl_sel == 2'd0),
        .host_addr({tbl_bank, tbl_addr[8:0]}), .host_wdata(tbl_wdata[17:0]), .host_rdata(y_host));

    mdt_engine_ram #(.WIDTH(26), .ADDR_BITS(10)) tube_zt (
        .clk_read(clk_proc), .read_addr({bank, hit_tube}), .read_data(zt_read),
        .clk_host(clk_sys), .host_we(tbl_we && tbl_sel == 2'd1),
        .host_addr({tbl_bank, tbl_addr[8:0]}), .host_wdata({tbl_wdata[26:16], tbl_wdata[14:0]}),
        .host_rdata(zt_host));

    mdt_engine_ram #(.WIDTH(10), .ADDR_BITS(11)) radius (
        .clk_read(clk_proc), .read_addr(rt_addr), .read_data(rt_read),
        .clk_host(clk_sys), .host_we(tbl_we && tbl_sel == 2'd2),
        .host_addr({tbl_bank, tbl_addr}), .host_wdata(tbl_wdata[9:0]), .host_rdata(rt_host));

    // Host readback
    reg [1:0]  host_sel;
    reg [31:0] host_rdata;

    always @(posedge clk_sys) begin
        host_sel <= tbl_sel;
        case (host_sel)
            2'd0:    host_rdata <= {14'd0, y_host};
            2'd1:    host_rdata <= {5'd0, zt_host[25:15], 1'b0, zt_host[14:0]};
            2'd2:    host_rdata <= {22'd0, rt_host};
            default: host_rdata <= 32'd0;
        endcase
    end
    assign tbl_rdata = host_rdata;

    // Calibration pipeline
    reg               accept;
    reg        [6:0]  stage_valid;
    reg        [8:0]  tube_7;
    reg        [16:0] d_1, d_2, d_7;
    reg signed [17:0] y_2, y_3;
    reg signed [14:0] z_2, z_7;
    reg        [10:0] t0_2;
    reg signed [18:0] base_4;
    reg        [7:0]  base_7;
    reg signed [22:0] fine_4;
    reg signed [25:0] fine_5;
    reg        [9:0]  r_4;
    reg               road_5, road_6, road_7;
    // Products stay full width, their low bits only reach the rounding
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [30:0] mz_product;
    reg        [26:0] rs_product;
    reg signed [26:0] ru_product;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        [7:0]  rs_6, rs_7;
    reg        [3:0]  calib_slot;
    reg        [25:0] hit_delay [0:15];
    reg        [14:0] z_delay [0:15];
    reg        [7:0]  base_delay [0:15];
    reg signed [11:0] ru_6, ru_7;
    reg        [12:0] quarter_plus, quarter_minus;
    /* verilator lint_off UNUSEDSIGNAL */
    // only the bits above 2^18 form the bin
    reg        [26:0] bin_product_plus, bin_product_minus;
    /* verilator lint_on UNUSEDSIGNAL */

    wire signed [17:0] d_minus_t0 = $signed({1'b0, d_2}) - $signed({7'd0, t0_2});
    wire        [9:0]  rt_index = d_minus_t0 < 0 ? 10'd0 : (d_minus_t0 > 18'sd1023 ? 10'd1023 : d_minus_t0[9:0]);
    assign rt_addr = {bank, rt_index};

    // Rounded shifts, (p + 2^(s-1)) >> s taken as ((p >> (s-1)) + 1) >> 1
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [18:0] mz_round = {mz_product[30], mz_product[30:13]} + 19'sd1;
    wire signed [20:0] mz4_round = {mz_product[30], mz_product[30:11]} + 21'sd1;
    wire        [13:0] rs_round = {1'b0, rs_product[26:14]} + 14'd1;
    wire        [15:0] rs4_round = {1'b0, rs_product[26:12]} + 16'd1;
    wire signed [13:0] ru_round = {ru_product[26], ru_product[26:14]} + 14'sd1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [18:0] mz = {mz_round[18], mz_round[18:1]};
    wire signed [22:0] mz4 = {{3{mz4_round[20]}}, mz4_round[20:1]};
    wire        [15:0] rs4_triple = {1'b0, rs4_round[14:1]} + {rs4_round[14:1], 1'b0};
    wire signed [19:0] road_offset = {base_4[18], base_4} - {{2{yref[17]}}, yref};
    wire signed [19:0] road_limit = {7'd0, road};

    // u = 3 e4 + 129600 +- 3 rs4, then u >> 5 for the bin multiplier
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] tripled_plus = fine_5 + $signed({10'd0, rs4_triple});
    wire signed [25:0] tripled_minus = fine_5 - $signed({10'd0, rs4_triple});
    wire        [8:0]  bin_high_plus = bin_product_plus[26:18];
    wire        [8:0]  bin_high_minus = bin_product_minus[26:18];
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [8:0]  new_bin_plus = $signed(bin_high_plus) - 9'sd162;
    wire signed [8:0]  new_bin_minus = $signed(bin_high_minus) - 9'sd162;

    always @(posedge clk_proc) begin
        if (clear)
            stage_valid <= 7'd0;
        else
            stage_valid <= {stage_valid[5:0], hit_valid && accept};

        // Tube, d, z and base wait in distributed RAM until the store. The
        // address is reset only to keep a four-state simulation defined.
        calib_slot <= rst_proc ? 4'd0 : calib_slot + 1'b1;
        hit_delay[calib_slot] <= {hit_tube, hit_d};
        z_delay[calib_slot] <= z_2;
        base_delay[calib_slot] <= base_4[7:0];

        d_1 <= hit_d;

        d_2 <= d_1;
        y_2 <= y_read;
        z_2 <= zt_read[14:0];
        t0_2 <= zt_read[25:15];

        y_3 <= y_2;
        mz_product <= slope_m * z_2;

        base_4 <= y_3 - mz;
        fine_4 <= ({{3{y_3[17]}}, y_3, 2'b00} - mz4) - {{3{yref[17]}}, yref, 2'b00};

        fine_5 <= {{3{fine_4[22]}}, fine_4} + {{2{fine_4[22]}}, fine_4, 1'b0} + 26'sd129600;
        road_5 <= road_offset >= -road_limit && road_offset <= road_limit;

        road_6 <= road_5;
        rs_6 <= rs_round[8:1];
        ru_6 <= ru_round[12:1];
        quarter_plus <= tripled_plus[17:5];
        quarter_minus <= tripled_minus[17:5];

        {tube_7, d_7} <= hit_delay[calib_slot - 4'd6];
        z_7 <= z_delay[calib_slot - 4'd4];
        base_7 <= base_delay[calib_slot - 4'd2];
        road_7 <= road_6;
        rs_7 <= rs_6;
        ru_7 <= ru_6;
        bin_product_plus <= quarter_plus * 14'd10486;
        bin_product_minus <= quarter_minus * 14'd10486;
    end

    // Hit store
    reg        [4:0]  stored;
    reg        [5:0]  matched;
    reg        [15:0] slot_valid;
    reg        [8:0]  slot_tube [0:15];
    reg        [16:0] slot_d [0:15];
    reg signed [8:0]  cand_bin [0:31];
    reg        [15:0] held_beats [0:15];  // bit j: earlier hit j beats this one on the same tube
    reg        [15:0] new_beats [0:15];   // bit j: this hit beats earlier hit j on the same tube
    // The sum pass needs x = base + rs - C and p = base - C, which lie within
    // -70 to 71 for a kept hit, and q = rs below 71, so the low eight bits of
    // base and rs are enough.
    reg        [51:0] hit_mem [0:15];     // tube, base, rs, ru, z
    reg        [17:0] bin_mem [0:15];     // bins of b+ and b-, read by the peak search

    wire in_road = stage_valid[6] && road_7;
    wire store = in_road && !stored[4];
    wire [3:0] new_slot = stored[3:0];

    // One comparison of d per slot serves both directions of the duplicate rule
    reg [15:0] same_tube, earlier_d;
    integer c;
    always @(*)
        for (c = 0; c < 16; c = c + 1) begin
            same_tube[c] = slot_valid[c] && slot_tube[c] == tube_7;
            earlier_d[c] = d_7 < slot_d[c];
        end

    integer i;
    always @(posedge clk_proc) begin
        if (clear) begin
            slot_valid <= 16'd0;
            stored <= 5'd0;
            matched <= 6'd0;
        end else begin
            if (in_road && matched != 6'd63)
                matched <= matched + 1'b1;
            if (store) begin
                slot_valid[new_slot] <= 1'b1;
                stored <= stored + 1'b1;
            end
        end

        if (store) begin
            slot_tube[new_slot] <= tube_7;
            slot_d[new_slot] <= d_7;
            cand_bin[{new_slot, 1'b0}] <= new_bin_plus;
            cand_bin[{new_slot, 1'b1}] <= new_bin_minus;
            held_beats[new_slot] <= same_tube & ~earlier_d;
            new_beats[new_slot] <= same_tube & earlier_d;
        end
    end

    always @(posedge clk_proc)
        if (store)
            hit_mem[new_slot] <= {tube_7, base_7, rs_7, ru_7, z_7};

    always @(posedge clk_proc)
        if (store)
            bin_mem[new_slot] <= {new_bin_plus, new_bin_minus};

    // Bin comparators, shared by the peak search and the window test
    function [4:0] popcount16;
        input [15:0] bits;
        integer b;
        begin
            popcount16 = 5'd0;
            for (b = 0; b < 16; b = b + 1)
                popcount16 = popcount16 + {4'd0, bits[b]};
        end
    endfunction

    function better;
        input        [5:0] count_a;
        input signed [8:0] bin_a;
        input        [5:0] count_b;
        input signed [8:0] bin_b;
        better = count_a > count_b || (count_a == count_b && bin_a < bin_b);
    endfunction

    reg signed [8:0]  target;
    reg signed [9:0]  target_low;              // target - 1
    reg               target_live;
    reg        [31:0] match_below, match_low, match_high;
    reg               match_live;
    reg signed [8:0]  match_bin;
    reg        [4:0]  low_count [0:1];
    reg        [4:0]  high_count [0:1];
    reg               low_exists;
    reg               count_live;
    reg signed [8:0]  count_bin;
    reg        [5:0]  pick_count;
    reg signed [8:0]  pick_bin;
    reg               pick_live;
    reg        [5:0]  best_count;
    reg signed [8:0]  best_bin;
    reg        [5:0]  peak_index;

    wire [31:0] cand_valid;
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : candidate
            // The offset from target - 1 is 0, 1 or 2 for bins c - 1, c and c + 1
            wire [9:0] offset = {cand_bin[g][8], cand_bin[g]} - target_low;
            assign cand_valid[g] = slot_valid[g / 2];
            always @(posedge clk_proc) begin
                match_below[g] <= cand_valid[g] && offset == 10'd0;
                match_low[g] <= cand_valid[g] && offset[9:1] == 9'd0;
                match_high[g] <= cand_valid[g] && offset[9:2] == 8'd0 && (offset[1] ^ offset[0]);
            end
        end
    endgenerate

    wire [5:0]        low_total = {1'b0, low_count[0]} + {1'b0, low_count[1]};
    wire [5:0]        high_total = {1'b0, high_count[0]} + {1'b0, high_count[1]};
    wire signed [8:0] count_bin_below = count_bin - 9'sd1;

    localparam IDLE = 4'd0, WAIT = 4'd1, WIN1 = 4'd3, WIN2 = 4'd4, WIN3 = 4'd6,
               SUM = 4'd7, COEF = 4'd8, ENUM = 4'd9, SOLVE = 4'd10, DIVIDE = 4'd11, DONE = 4'd12;
    reg [3:0] state;

    wire [17:0] peak_pair = bin_mem[peak_index[4:1]];
    wire peak_issue = state == WAIT && {peak_index} < {stored, 1'b0};
    wire calibrating = |stage_valid;

    // When the walk has caught up, the b+ candidate of a hit is issued in the
    // cycle it is stored, straight from the calibration pipeline.
    wire peak_bypass = state == WAIT && store && peak_index == {stored, 1'b0};

    // The peak is taken while the last pick is still being compared with the
    // running best, so it goes to the comparators one cycle earlier.
    wire              pick_wins = pick_live && better(pick_count, pick_bin, best_count, best_bin);
    wire signed [8:0] best_next = pick_wins ? pick_bin : best_bin;
    wire peak_busy = target_live || match_live || count_live;
    wire peak_final = state == WAIT && !accept && !calibrating && peak_index == {stored, 1'b0} && !peak_busy;

    wire signed [8:0] target_next = peak_bypass ? new_bin_plus
                                  : peak_issue ? (peak_index[0] ? peak_pair[8:0] : peak_pair[17:9]) : best_next;

    always @(posedge clk_proc) begin
        target_live <= peak_bypass || peak_issue;
        if (peak_bypass || peak_issue || peak_final) begin
            target <= target_next;
            target_low <= {target_next[8], target_next} - 10'sd1;
        end

        match_live <= target_live;
        match_bin <= target;

        low_count[0] <= popcount16(match_low[15:0]);
        low_count[1] <= popcount16(match_low[31:16]);
        high_count[0] <= popcount16(match_high[15:0]);
        high_count[1] <= popcount16(match_high[31:16]);
        low_exists <= |match_below;
        count_live <= match_live;
        count_bin <= match_bin;

        pick_live <= count_live;
        if (low_exists && better(low_total, count_bin_below, high_total, count_bin)) begin
            pick_count <= low_total;
            pick_bin <= count_bin_below;
        end else begin
            pick_count <= high_total;
            pick_bin <= count_bin;
        end

        if (pick_wins) begin
            best_count <= pick_count;
            best_bin <= pick_bin;
        end

        if (clear) begin
            target_live <= 1'b0;
            match_live <= 1'b0;
            count_live <= 1'b0;
            pick_live <= 1'b0;
            best_count <= 6'd0;
            best_bin <= 9'sd0;
            peak_index <= 6'd0;
        end else if (peak_issue || peak_bypass) begin
            peak_index <= peak_index + 1'b1;
        end
    end

    // Selection. Both beat rows are written only when their own hit is
    // stored, so every pair is covered by the row of its later hit.
    reg [15:0] beaten [0:15];
    integer row, column;
    always @(*)
        for (row = 0; row < 16; row = row + 1)
            for (column = 0; column < 16; column = column + 1)
                beaten[row][column] = column < row ? held_beats[row][column]
                                    : column > row ? new_beats[column][row] : 1'b0;

    reg        [15:0] in_plus, keep, open_sign;
    reg        [15:0] window_plus, window_minus, keep_now, open_now;
    reg signed [9:0]  peak_next;
    reg signed [16:0] window_offset;           // C - yref
    reg        [7:0]  window_low;              // low bits of C, all that x needs

    // Sum pass over the stored hits
    reg        [15:0] sum_left;                // kept slots not yet read
    reg        [3:0]  sum_index;
    reg               r1_live, r1_open, r1_plus;
    reg        [8:0]  r1_tube;
    reg        [7:0]  r1_base;
    reg        [7:0]  r1_rs;
    reg signed [11:0] r1_ru;
    reg signed [14:0] r1_z;
    reg               r2_live, r2_open;
    reg        [6:0]  r2_q;
    reg        [4:0]  r2_rank;
    reg signed [11:0] r2_lever_fixed, r2_lever_open;
    reg signed [7:0]  r2_x_fixed, r2_x_open;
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
    reg signed [11:0] open_a [0:5];
    reg signed [7:0]  open_p [0:5];
    reg        [6:0]  open_q [0:5];

    integer f;
    always @(*) begin
        sum_index = 4'd0;
        for (f = 15; f >= 0; f = f - 1)
            if (sum_left[f])
                sum_index = f[3:0];
    end
    wire [51:0] hit_word = hit_mem[sum_index];

    // Window test straight from the comparators, so that the sum pass can
    // start in the next cycle
    integer w;
    always @(*)
        for (w = 0; w < 16; w = w + 1) begin
            window_plus[w] = match_high[2 * w];
            window_minus[w] = match_high[2 * w + 1];
        end

    integer k;
    always @(*)
        for (k = 0; k < 16; k = k + 1) begin
            keep_now[k] = (window_plus[k] || window_minus[k]) && !(|(beaten[k] & (window_plus | window_minus)));
            open_now[k] = window_plus[k] && window_minus[k] && !(|(beaten[k] & (window_plus | window_minus)));
        end
    reg  [15:0] below;
    integer t;
    always @(*)
        for (t = 0; t < 16; t = t + 1)
            below[t] = slot_tube[t] < r1_tube;

    // a' = (a + 8) >>> 4 and x0 relative to C, which lies within -70 to 71
    // for a kept hit. Both the fixed and the enumerated form are made before
    // the rank is known, so the multipliers take them one stage earlier.
    wire               r1_up = r1_open || r1_plus;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [16:0] lever_fixed = (r1_up ? {{2{r1_z[14]}}, r1_z} - {{5{r1_ru[11]}}, r1_ru}
                                    : {{2{r1_z[14]}}, r1_z} + {{5{r1_ru[11]}}, r1_ru}) + 17'sd8;
    wire signed [16:0] lever_open = {{2{r1_z[14]}}, r1_z} + 17'sd8;
    wire        [7:0]  x_fixed = (r1_up ? r1_base + r1_rs : r1_base - r1_rs) - window_low;
    wire        [7:0]  x_open = r1_base - window_low;
    /* verilator lint_on UNUSEDSIGNAL */
    wire               r2_enum = r2_open && r2_rank < 5'd6;
    wire signed [11:0] new_lever = r2_enum ? r2_lever_open : r2_lever_fixed;
    wire signed [7:0]  new_x = r2_enum ? r2_x_open : r2_x_fixed;

    wire sum_end = state == SUM && sum_left == 16'd0 && !r1_live && !r2_live && !r3_live;

    // n times the high parts of Saa and Sax0 on the r S and r U multipliers
    // of the calibration, which are idle once the peak search has ended, so
    // that Caa and Cax0 need only one step on the shared multipliers after
    // the last sum. The products follow the sums by one cycle. The switch is
    // registered, since it sits in front of the multipliers, and it changes
    // while no hit is in the calibration pipeline.
    reg         fitting;
    wire [13:0] n_saa_high = rs_product[13:0];
    wire [10:0] n_sax_high = ru_product[10:0];

    wire        [16:0] rs_factor = fitting ? {7'd0, sum_aa[24:15]} : slope_s;
    wire signed [15:0] ru_factor = fitting ? {{9{sum_ax[21]}}, sum_ax[21:15]} : slope_u;

    always @(posedge clk_proc) begin
        fitting <= state != WAIT;
        r_4 <= fitting ? {5'd0, n} : rt_read;
        rs_product <= r_4 * rs_factor;
        ru_product <= $signed({1'b0, r_4}) * ru_factor;
    end

    // Shared multipliers. Operands are chosen one cycle, multiplied the
    // next, and the product is used in the cycle after that.
    reg signed [17:0] lane_a [0:2];
    reg signed [17:0] lane_b [0:2];
    reg signed [17:0] next_a [0:2];
    reg signed [17:0] next_b [0:2];
    reg signed [35:0] product [0:2];

    always @(posedge clk_proc)
        for (i = 0; i < 3; i = i + 1) begin
            lane_a[i] <= next_a[i];
            lane_b[i] <= next_b[i];
            product[i] <= lane_a[i] * lane_b[i];
        end

    // Coefficients of the open hits
    reg        [5:0]  pc;
    reg        [28:0] caa;
    reg signed [25:0] cax0;
    reg        [28:0] sa_square;
    reg signed [25:0] sa_sx0;
    wire       [28:0] caa_formed = {n_saa_high, 15'd0} + product[1][28:0] - sa_square;
    reg        [2:0]  shift;
    reg        [15:0] caa_h;
    reg signed [25:0] cax_held;
    reg signed [17:0] cax_hat;
    reg signed [16:0] a_tilde [0:5];
    reg signed [12:0] p_tilde [0:5];
    reg signed [18:0] qa [0:5];
    reg signed [17:0] psi [0:5];
    reg signed [17:0] pi_term [0:5];
    reg signed [14:0] pq [0:5];
    reg signed [35:0] lin [0:5];
    reg        [15:0] sum_qq;
    reg        [2:0]  tag_kind [0:1];           // 1 cent0, 2 cent1, 3 A, 4 B, 5 C
    reg        [2:0]  tag_open [0:1];
    reg               lin_add;
    reg        [2:0]  lin_open;

    // Issue kind and open hit of the step, decoded one step ahead
    reg  [5:0] pc_b, pc_c, pc_end;
    reg  [2:0] coef_kind;                      // 1 cent, 3 A, 4 B, 5 C, 6 Sa terms
    reg  [2:0] coef_j;
    wire [5:0] pc_next = pc + 1'b1;
    wire [5:0] opens_wide = {3'd0, opens};
    wire [5:0] pc_b_start = opens_wide + 6'd1 > 6'd4 ? opens_wide + 6'd1 : 6'd4;
    wire [5:0] pc_c_start = pc_b_start + (opens > 3'd3 ? opens_wide : 6'd3);
    wire       next_a_issue = pc_next >= 6'd1 && pc_next < 6'd1 + opens_wide;
    wire       next_b_issue = pc_next >= pc_b && pc_next < pc_b + opens_wide;
    wire       next_c_issue = pc_next >= pc_c && pc_next < pc_c + opens_wide;
    wire signed [16:0] a_hat_b = a_tilde[coef_j] >>> shift;
    wire [2:0] next_shift = caa[28] ? 3'd7 : |caa[27:26] ? 3'd6 : |caa[25:24] ? 3'd5 : |caa[23:22] ? 3'd4
                          : |caa[21:20] ? 3'd3 : |caa[19:18] ? 3'd2 : |caa[17:16] ? 3'd1 : 3'd0;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [28:0] caa_shifted = caa >> {shift, 1'b0};
    /* verilator lint_on UNUSEDSIGNAL */

    // With no open sign the solution follows the first step, since it takes
    // Caa in the cycle it is formed. With one open sign the two scores
    // differ only by 4 L, so we take c = 1 when L > 0 and skip the walk.
    wire direct_pick = state == COEF && (opens == 3'd0 ? pc == 6'd0 : opens == 3'd1 && pc == 6'd10);
    wire flip_single = lin[0] > 36'sd0;
    reg  single_flip;

    // Enumeration, one sign combination per cycle
    reg        [6:0]  walk_step;
    reg        [6:0]  walk_last;
    reg               walk_init;
    reg               e0_live;
    reg        [5:0]  e0_code;
    reg signed [10:0] e0_a;
    reg signed [20:0] e0_b;
    reg signed [39:0] e0_lin;
    reg signed [20:0] e0_qa;
    reg signed [16:0] e0_pq;
    reg        [6:1]  e_live;
    reg        [3:0]  walk_slot;
    reg        [3:0]  walk_slot_sums, walk_slot_lin;  // walk_slot - 6 and - 4
    reg        [54:0] walk_sums [0:15];     // code, A, sum of q a', sum of p q
    reg        [39:0] walk_lin [0:15];
    reg        [1:0]  e_bh [1:2];
    reg        [16:0] e_bl1;
    reg        [18:0] e_bhbl2;
    reg signed [41:0] e_b2 [3:4];
    reg        [1:0]  e_a2h3;
    reg        [17:0] e_ca2h4;
    reg signed [41:0] e_s5, e_t5;
    reg signed [41:0] e_score6;
    reg               best_any;
    reg signed [41:0] best_score;
    reg        [5:0]  best_code;
    reg signed [10:0] best_a;
    reg signed [20:0] best_qa;
    reg signed [16:0] best_pq;

    wire [54:0]        sums_delayed = walk_sums[walk_slot_sums];
    wire [5:0]         code_delayed = sums_delayed[54:49];
    wire signed [39:0] lin_delayed = walk_lin[walk_slot_lin];

    wire walk_move = e0_live && walk_step != walk_last;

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
    // through an extra low bit so that each term has one carry chain.
    reg        [2:0]  flip;
    wire       [5:0]  walk_after = walk_step[5:0] + 6'd2;
    wire              flip_down = !e0_code[flip];
    /* verilator lint_off UNUSEDSIGNAL */
    // Before the walk the same adders sum the terms of every open hit, which
    // gives the sums of c = 0 (every open sign +1).
    wire       [11:0] step_a = {e0_a, 1'b1} + (e0_live ? {{3'd0, open_q[flip], 1'b0} ^ {11{flip_down}}, flip_down}
                                                        : {4'd0, r3_q, 1'b0});
    wire       [21:0] step_b = {e0_b, 1'b1} + (e0_live ? {{{2{psi[flip][17]}}, psi[flip], 1'b0} ^ {21{flip_down}}, flip_down}
                                                        : {{3{product[0][17]}}, product[0][17:0], 1'b0});
    wire       [40:0] step_lin = {e0_lin, 1'b1} + (e0_live ? {{{3{lin[flip][35]}}, lin[flip], 1'b0} ^ {40{flip_down}}, flip_down}
                                                            : {{4{lin[lin_open][35]}}, lin[lin_open], 1'b0});
    wire       [21:0] step_qa = {e0_qa, 1'b1} + (e0_live ? {{qa[flip][18], qa[flip], 1'b0} ^ {21{flip_down}}, flip_down}
                                                          : {{2{product[2][18]}}, product[2][18:0], 1'b0});
    wire       [17:0] step_pq = {e0_pq, 1'b1} + (e0_live ? {{pq[flip][14], pq[flip], 1'b0} ^ {17{flip_down}}, flip_down}
                                                          : {{2{product[2][14]}}, product[2][14:0], 1'b0});

    // |B| stays below 2^19, so the top bits of its magnitude are never set
    wire signed [20:0] b_magnitude = e0_b[20] ? -e0_b : e0_b;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         [3:0]  bh_square;
    always @(*)
        case (e_bh[2])
            2'd0:    bh_square = 4'd0;
            2'd1:    bh_square = 4'd1;
            2'd2:    bh_square = 4'd4;
            default: bh_square = 4'd9;
        endcase

    // Solution. Sums of the kept combination, from the walk or, with at most
    // one open sign, from the sums with every sign +1.
    wire              walked = opens > 3'd1;
    wire              negate = !walked && single_flip;
    wire signed [10:0] fit_a = walked ? best_a : e0_a;
    wire signed [20:0] fit_qa = walked ? best_qa : e0_qa;
    wire signed [16:0] fit_pq = walked ? best_pq : e0_pq;
    wire signed [17:0] sxx_part = sum_xx + $signed({2'd0, sum_qq});

    // c = 1 of a single open sign negates the three sums, as a + ~b + 1
    // through an extra low bit
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [12:0] sx_sum = {sum_x, 1'b1} + {{fit_a[10], fit_a} ^ {12{negate}}, negate};
    wire        [22:0] sax_sum = {sum_ax, 1'b1} + {{fit_qa[20], fit_qa} ^ {22{negate}}, negate};
    wire        [18:0] sxx_sum = {sxx_part, 1'b1} + {{fit_pq, 1'b0} ^ {18{negate}}, negate};
    /* verilator lint_on UNUSEDSIGNAL */
    reg        [3:0]  solve_step;
    reg signed [11:0] sx;
    reg signed [21:0] sax;
    reg signed [17:0] sxx;
    reg        [20:0] cxx;
    reg signed [25:0] cax;
    reg signed [25:0] sa_sx;
    reg        [32:0] n_caa_low;
    reg        [32:0] caa_n;
    reg signed [40:0] sx_caa;
    reg signed [51:0] chi_num;
    reg signed [21:0] chi_high;
    reg signed [31:0] chi_mid, chi_low;
    reg signed [40:0] offset_num;
    reg               div_go;
    reg               offset_held, chi_held, slope_taken;
    reg signed [40:0] sa_cax;

    wire       [24:0] cax_magnitude = cax[25] ? -cax[24:0] : cax[24:0];

    // Lane operands by phase. The phases exclude each other, so every lane
    // input is an OR of its sources, each gated by the phases that use it.
    wire on_win1 = state == WIN1;
    wire on_sum_last = sum_end;
    wire on_sum_hit = state == SUM && !sum_end && r2_live;
    wire on_centred = state == COEF && coef_kind == 3'd1;
    wire on_tilde = state == COEF && coef_kind == 3'd3;
    wire on_psi = state == COEF && coef_kind == 3'd4;
    wire on_linear = state == COEF && coef_kind == 3'd5;
    wire on_walk = state == ENUM;
    wire on_solve = state == SOLVE;
    wire on_solve_1 = on_solve && solve_step == 4'd1;
    wire on_solve_2_none = on_solve && solve_step == 4'd2 && opens == 3'd0;
    wire on_solve_2_open = on_solve && solve_step == 4'd2 && opens != 3'd0;
    wire on_solve_3 = on_solve && solve_step == 4'd3;
    wire on_solve_4 = on_solve && solve_step == 4'd4;
    wire on_solve_5 = on_solve && solve_step == 4'd5;
    wire on_solve_6 = on_solve && solve_step == 4'd6;

    always @(*) begin
        next_a[0] = ({{8{peak_next[9]}}, peak_next} & {18{on_win1}})
                    | ({{2{sum_a[15]}}, sum_a} & {18{(on_sum_last || on_solve_2_none || on_solve_5)}})
                    | ({{6{new_lever[11]}}, new_lever} & {18{on_sum_hit}})
                    | ({13'd0, n} & {18{(on_centred || on_tilde || on_solve_1 || on_solve_2_open || on_solve_3)}})
                    | ({11'd0, open_q[coef_j]} & {18{on_psi}})
                    | ({2'd0, caa_h} & {18{on_linear}})
                    | ({{7{e0_a[10]}}, e0_a} & {18{on_walk}})
                    | ({12'd0, cxx[20:15]} & {18{on_solve_4}})
                    | ({8'd0, cax_magnitude[24:15]} & {18{on_solve_6}});
        next_b[0] = (18'd8533 & {18{on_win1}})
                    | ({{6{sum_x[11]}}, sum_x} & {18{on_sum_last}})
                    | ({{10{new_x[7]}}, new_x} & {18{on_sum_hit}})
                    | ({3'd0, sum_ax[14:0]} & {18{on_centred}})
                    | ({{6{open_a[coef_j][11]}}, open_a[coef_j]} & {18{on_tilde}})
                    | ({a_hat_b[16], a_hat_b} & {18{on_psi}})
                    | (pi_term[coef_j] & {18{on_linear}})
                    | ({{7{e0_a[10]}}, e0_a} & {18{on_walk}})
                    | (sxx & {18{on_solve_1}})
                    | ({{7{cax[25]}}, cax[25:15]} & {18{(on_solve_2_none || on_solve_5)}})
                    | ({3'd0, sax[14:0]} & {18{on_solve_2_open}})
                    | ({4'd0, caa[28:15]} & {18{(on_solve_3 || on_solve_4)}})
                    | ({3'd0, cax_magnitude[14:0]} & {18{on_solve_6}});
        next_a[1] = ({{6{new_lever[11]}}, new_lever} & {18{on_sum_hit}})
                    | ({13'd0, n} & {18{(on_centred || on_tilde || on_solve_2_none || on_solve_2_open)}})
                    | ({11'd0, open_q[coef_j]} & {18{on_psi}})
                    | (cax_hat & {18{on_linear}})
                    | ({2'd0, caa_h} & {18{on_walk}})
                    | ({{6{sx[11]}}, sx} & {18{(on_solve_1 || on_solve_3)}})
                    | ({12'd0, cxx[20:15]} & {18{on_solve_4}})
                    | ({3'd0, cxx[14:0]} & {18{on_solve_5}})
                    | ({3'd0, cax_magnitude[14:0]} & {18{on_solve_6}});
        next_b[1] = ({{6{new_lever[11]}}, new_lever} & {18{on_sum_hit}})
                    | ({3'd0, sum_aa[14:0]} & {18{on_centred}})
                    | ({{10{open_p[coef_j][7]}}, open_p[coef_j]} & {18{on_tilde}})
                    | ({{5{p_tilde[coef_j][12]}}, p_tilde[coef_j]} & {18{on_psi}})
                    | (psi[coef_j] & {18{on_linear}})
                    | ({2'd0, product[0][15:0]} & {18{on_walk}})
                    | ({{6{sx[11]}}, sx} & {18{on_solve_1}})
                    | ({3'd0, caa[14:0]} & {18{(on_solve_2_none || on_solve_2_open || on_solve_3 || on_solve_4 || on_solve_5)}})
                    | ({3'd0, cax_magnitude[14:0]} & {18{on_solve_6}});
        next_a[2] = ({{2{sum_a[15]}}, sum_a} & {18{(on_sum_last || on_solve_2_none || on_solve_5)}})
                    | ({{10{new_x[7]}}, new_x} & {18{on_sum_hit}})
                    | ({11'd0, open_q[coef_j]} & {18{(on_tilde || on_psi || on_linear)}})
                    | ({1'b0, b_magnitude[16:0]} & {18{on_walk}})
                    | ({{6{sx[11]}}, sx} & {18{(on_solve_1 || on_solve_3)}})
                    | ({13'd0, n} & {18{on_solve_2_open}})
                    | ({3'd0, cxx[14:0]} & {18{on_solve_4}})
                    | ({8'd0, cax_magnitude[24:15]} & {18{on_solve_6}});
        next_b[2] = ({{2{sum_a[15]}}, sum_a} & {18{(on_sum_last || on_solve_1)}})
                    | ({{10{new_x[7]}}, new_x} & {18{on_sum_hit}})
                    | ({{6{open_a[coef_j][11]}}, open_a[coef_j]} & {18{on_tilde}})
                    | ({{10{open_p[coef_j][7]}}, open_p[coef_j]} & {18{on_psi}})
                    | ({11'd0, open_q[coef_j]} & {18{on_linear}})
                    | ({1'b0, b_magnitude[16:0]} & {18{on_walk}})
                    | ({3'd0, cax[14:0]} & {18{(on_solve_2_none || on_solve_5)}})
                    | ({{11{sax[21]}}, sax[21:15]} & {18{on_solve_2_open}})
                    | ({4'd0, caa[28:15]} & {18{(on_solve_3 || on_solve_4)}})
                    | ({8'd0, cax_magnitude[24:15]} & {18{on_solve_6}});
    end

    // Dividers. The slope and then chi2 share one, and b' has its own
    // because its dividend is ready before the slope is done.
    reg         [1:0]  div_kind;               // 0 slope, 2 chi2
    wire               div_last, div_done;
    // The slope takes 12 bits of the quotient and chi2 8. chi2 stays in the
    // divider until the next region, and the result reads it from there.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [15:0] div_value;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [51:0] div_num = div_kind == 2'd0 ? {{26{cax[25]}}, cax} : chi_num;
    wire        [39:0] div_den = div_kind == 2'd0 ? {11'd0, caa} : {7'd0, caa_n};

    mdt_engine_div divider (
        .clk(clk_proc), .clear(clear), .start(div_go), .kind(div_kind),
        .num(div_num), .den(div_den), .last(div_last), .done(div_done), .quotient(div_value));

    reg                offset_go;
    /* verilator lint_off UNUSEDSIGNAL */
    wire               offset_last;
    /* verilator lint_on UNUSEDSIGNAL */
    wire               offset_done;
    wire signed [15:0] offset_value;

    mdt_engine_div offset_divider (
        .clk(clk_proc), .clear(clear), .start(offset_go), .kind(2'd1),
        .num({{11{offset_num[40]}}, offset_num}), .den({7'd0, caa_n}),
        .last(offset_last), .done(offset_done), .quotient(offset_value));

    // Region end, result
    reg       final_seen;
    reg       flag_late, flag_lane, flag_unsync;
    reg [2:0] result_quality;
    reg [4:0] result_hits;
    reg signed [15:0] result_intercept;
    reg signed [11:0] result_slope;
    reg               result_sent;
    reg               result_pulse;

    wire signed [17:0] intercept_full = {window_offset[16], window_offset} + {{2{offset_value[15]}}, offset_value};

    always @(posedge clk_proc) begin
        if (clear)
            accept <= rgn_open && !rst_proc;
        else if (hit_done || rgn_final)
            accept <= 1'b0;
    end

    always @(posedge clk_proc) begin
        result_pulse <= 1'b0;
        div_go <= 1'b0;
        offset_go <= 1'b0;
        walk_init <= 1'b0;
        lin_add <= 1'b0;
        tag_kind[0] <= 3'd0;
        tag_kind[1] <= tag_kind[0];
        tag_open[1] <= tag_open[0];

        case (state)
            WAIT:
                if (peak_final) begin
                    peak_next <= {best_next[8], best_next} + 10'sd1;
                    state <= WIN1;
                end
            WIN1:
                state <= WIN2;
            WIN2: begin
                in_plus <= window_plus;
                keep <= keep_now;
                open_sign <= open_now;
                sum_left <= keep_now;
                state <= WIN3;
            end

            // The first kept hit is read here already. A region that ends
            // with code 3 or 4 leaves the sum pass running into sums nobody
            // reads.
            WIN3: begin
                window_offset <= product[0][23:7];
                window_low <= yref[7:0] + product[0][14:7];
                n <= popcount16(keep);
                result_intercept <= 16'sd0;
                result_slope <= 12'sd0;
                sum_left <= sum_left & (sum_left - 1'b1);
                sum_a <= 16'sd0;
                sum_x <= 12'sd0;
                sum_aa <= 25'sd0;
                sum_ax <= 22'sd0;
                sum_xx <= 18'sd0;
                opens <= 3'd0;
                if (matched > 6'd16) begin
                    result_quality <= 3'd4;
                    result_hits <= matched > 6'd31 ? 5'd31 : matched[4:0];
                    state <= DONE;
                end else if (popcount16(keep) < 5'd3) begin
                    result_quality <= 3'd3;
                    result_hits <= popcount16(keep);
                    state <= DONE;
                end else begin
                    result_quality <= 3'd0;
                    result_hits <= popcount16(keep);
                    state <= SUM;
                end
            end

            SUM: begin
                sum_left <= sum_left & (sum_left - 1'b1);
                if (sum_end) begin
                    tag_kind[0] <= 3'd6;
                    pc <= 6'd0;
                    pc_b <= pc_b_start;
                    pc_c <= pc_c_start;
                    // without open hits the walk needs none of the per-hit terms
                    pc_end <= opens == 3'd0 ? 6'd6 : pc_c_start + opens_wide + 6'd3;
                    coef_kind <= 3'd1;
                    coef_j <= 3'd0;
                    sum_qq <= 16'd0;
                    state <= COEF;
                end
            end

            COEF: begin
                pc <= pc + 1'b1;
                tag_kind[0] <= coef_kind;
                tag_open[0] <= coef_j;
                coef_kind <= next_a_issue ? 3'd3 : next_b_issue ? 3'd4 : next_c_issue ? 3'd5 : 3'd0;
                coef_j <= next_a_issue ? pc_next[2:0] - 3'd1 : next_b_issue ? pc_next[2:0] - pc_b[2:0]
                        : pc_next[2:0] - pc_c[2:0];
                if (pc == 6'd3)
                    shift <= next_shift;
                if (pc == 6'd4) begin
                    caa_h <= caa_shifted[15:0];
                    cax_held <= cax0 >>> shift;
                end
                if (pc == 6'd5)
                    cax_hat <= cax_held > 26'sd131071 ? 18'sd131071
                             : cax_held < -26'sd131072 ? -18'sd131072 : cax_held[17:0];
                // With Caa = 0 every a' is equal and Cax is 0, so taking Caa as 1
                // from here on gives the slope 0, b' = round(Sx / n) and chi2 from
                // Cxx, without a separate path.
                if (direct_pick) begin
                    single_flip <= flip_single;
                    if (caa == 29'd0 && opens != 3'd0)
                        caa <= 29'd1;
                    solve_step <= 4'd0;
                    state <= SOLVE;
                end else if (pc == pc_end) begin
                    if (caa == 29'd0)
                        caa <= 29'd1;
                    walk_init <= 1'b1;
                    state <= ENUM;
                end
            end

            ENUM:
                if (!walk_init && !e0_live && e_live == 6'd0) begin
                    solve_step <= 4'd0;
                    state <= SOLVE;
                end

            SOLVE: begin
                solve_step <= solve_step + 1'b1;
                if (solve_step == 4'd0) begin
                    offset_held <= 1'b0;
                    chi_held <= 1'b0;
                    slope_taken <= 1'b0;
                end
                if (solve_step == (opens == 3'd0 ? 4'd1 : 4'd4)) begin
                    div_go <= 1'b1;
                    div_kind <= 2'd0;
                end
                if (solve_step == (opens == 3'd0 ? 4'd5 : 4'd7))
                    offset_go <= 1'b1;
                if (solve_step == 4'd8)
                    state <= DIVIDE;
            end

            // chi2 follows the slope on the same divider without a gap
            DIVIDE: begin
                if (div_kind == 2'd0 && (div_last || slope_taken) && !div_go) begin
                    div_go <= 1'b1;
                    div_kind <= 2'd2;
                end
                // chi2 is read from the divider itself, so the result can
                // go out with its last cycle when b' is already in
                if (((div_last && slope_taken) || chi_held || (div_done && slope_taken))
                    && (offset_held || offset_done)) begin
                    state <= DONE;
                    if (final_seen) begin
                        result_sent <= 1'b1;
                        result_pulse <= 1'b1;
                    end
                end
            end

            DONE:
                if (final_seen && !result_sent) begin
                    result_sent <= 1'b1;
                    result_pulse <= 1'b1;
                end
            default: ;
        endcase

        // sum pass
        r1_live <= (state == WIN3 || state == SUM) && sum_left != 16'd0;
        r1_open <= open_sign[sum_index];
        r1_plus <= in_plus[sum_index];
        r1_tube <= hit_word[51:43];
        r1_base <= hit_word[42:35];
        r1_rs <= hit_word[34:27];
        r1_ru <= hit_word[26:15];
        r1_z <= hit_word[14:0];

        r2_live <= r1_live;
        r2_open <= r1_open;
        r2_rank <= popcount16(open_sign & below);
        r2_q <= r1_rs[6:0];
        r2_lever_fixed <= lever_fixed[15:4];
        r2_lever_open <= lever_open[15:4];
        r2_x_fixed <= x_fixed[7:0];
        r2_x_open <= x_open[7:0];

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
                opens <= opens + 1'b1;
            end
        end
        if (s3_live) begin
            sum_ax <= sum_ax + product[0][21:0];
            sum_aa <= sum_aa + product[1][24:0];
            sum_xx <= sum_xx + product[2][17:0];
        end

        // coefficients, products of the step two cycles back
        case (tag_kind[1])
            3'd6: begin
                sa_sx0 <= product[0][25:0];
                sa_square <= product[2][28:0];
            end
            3'd1: begin
                caa <= opens == 3'd0 && caa_formed == 29'd0 ? 29'd1 : caa_formed;
                // Without open signs Cax equals Cax0, so the slope and the
                // products with Cax can start three steps earlier
                cax0 <= $signed({n_sax_high, 15'd0}) + product[0][25:0] - sa_sx0;
                cax <= $signed({n_sax_high, 15'd0}) + product[0][25:0] - sa_sx0;
            end
            3'd3: begin
                a_tilde[tag_open[1]] <= product[0][16:0] - {sum_a[15], sum_a};
                p_tilde[tag_open[1]] <= product[1][12:0] - {sum_x[11], sum_x};
                qa[tag_open[1]] <= product[2][18:0];
            end
            3'd4: begin
                psi[tag_open[1]] <= product[0][17:0];
                pi_term[tag_open[1]] <= product[1][17:0];
                pq[tag_open[1]] <= product[2][14:0];
            end
            3'd5: begin
                lin[tag_open[1]] <= product[0] - product[1];
                sum_qq <= sum_qq + product[2][15:0];
            end
            default: ;
        endcase
        lin_add <= tag_kind[1] == 3'd5;
        lin_open <= tag_open[1];

        // solution
        if (state == SOLVE)
            case (solve_step)
                4'd0: begin
                    sx <= sx_sum[12:1];
                    sax <= sax_sum[22:1];
                    sxx <= sxx_sum[18:1];
                end
                4'd3: begin
                    cxx <= product[0][20:0] - product[1][20:0];
                    sa_sx <= product[2][25:0];
                end
                4'd4: begin
                    if (opens != 3'd0)
                        cax <= $signed({product[2][10:0], 15'd0}) + product[0][25:0] - sa_sx;
                    sa_cax <= $signed({product[0][25:0], 15'd0}) + {{5{product[2][35]}}, product[2]};
                    n_caa_low <= product[1][32:0];
                end
                4'd5: begin
                    caa_n <= {product[0][17:0], 15'd0} + n_caa_low;
                    sx_caa <= $signed({product[2][25:0], 15'd0}) + {{5{product[1][35]}}, product[1]};
                    if (opens == 3'd0)
                        offset_num <= $signed({product[2][25:0], 15'd0}) + {{5{product[1][35]}}, product[1]} - sa_cax;
                end
                // K by the weight of its partial products, 2^30, 2^15 and 1
                4'd6: begin
                    chi_high <= $signed({2'd0, product[0][19:0]});
                    chi_mid <= $signed({2'd0, product[1][28:0]}) + $signed({2'd0, product[2][28:0]});
                end
                4'd7: begin
                    chi_low <= $signed({2'd0, product[1][29:0]});
                    if (opens != 3'd0)
                        offset_num <= sx_caa - $signed({product[0][25:0], 15'd0}) - {{5{product[2][35]}}, product[2]};
                end
                4'd8: begin
                    chi_high <= chi_high - $signed({2'd0, product[2][19:0]});
                    chi_mid <= chi_mid - $signed({1'b0, product[0][29:0], 1'b0});
                    chi_low <= chi_low - $signed({2'd0, product[1][29:0]});
                end
                default: ;
            endcase

        // K is complete one cycle after step 8, before chi2 can start
        chi_num <= $signed({chi_high, 30'd0}) + $signed({{5{chi_mid[31]}}, chi_mid, 15'd0})
                 + $signed({{20{chi_low[31]}}, chi_low});

        // quotients
        if (div_done && (state == SOLVE || state == DIVIDE)) begin
            if (!slope_taken) begin
                result_slope <= div_value[11:0];
                slope_taken <= 1'b1;
            end else begin
                chi_held <= 1'b1;
            end
        end
        if (offset_done && (state == SOLVE || state == DIVIDE)) begin
            result_intercept <= intercept_full > 18'sd32767 ? 16'sd32767
                              : intercept_full < -18'sd32768 ? -16'sd32768
                              : intercept_full[15:0];
            offset_held <= 1'b1;
        end

        if (rgn_final) begin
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
            div_go <= 1'b0;
            offset_go <= 1'b0;
            walk_init <= 1'b0;
            tag_kind[0] <= 3'd0;
            tag_kind[1] <= 3'd0;
        end
    end

    // Gray-order walk of the open signs and the score pipeline
    always @(posedge clk_proc) begin
        if (walk_init) begin
            e0_live <= 1'b1;
            e0_code <= 6'd0;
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
            end
        end

        // sums of the open hits, then one flip per walk step
        if (state == WIN3)
            e0_a <= 11'sd0;
        else if (walk_move || (r3_live && r3_enum))
            e0_a <= step_a[11:1];
        if (sum_end) begin
            e0_b <= 21'sd0;
            e0_lin <= 40'sd0;
            e0_qa <= 21'sd0;
            e0_pq <= 17'sd0;
        end else begin
            if (walk_move || tag_kind[1] == 3'd4)
                e0_b <= step_b[21:1];
            if (walk_move || lin_add)
                e0_lin <= step_lin[40:1];
            if (walk_move || tag_kind[1] == 3'd3)
                e0_qa <= step_qa[21:1];
            if (walk_move || tag_kind[1] == 3'd4)
                e0_pq <= step_pq[17:1];
        end

        // The walk values wait in distributed RAM for their score, L for
        // four cycles and the kept sums for six
        walk_slot <= rst_proc ? 4'd0 : walk_slot + 1'b1;
        walk_slot_sums <= walk_slot - 4'd5;
        walk_slot_lin <= walk_slot - 4'd3;
        walk_sums[walk_slot] <= {e0_code, e0_a, e0_qa, e0_pq};
        walk_lin[walk_slot] <= e0_lin;

        // stage 1: A squared and the low part of |B| squared on the lanes
        e_live[1] <= e0_live;
        e_bh[1] <= b_magnitude[18:17];
        e_bl1 <= b_magnitude[16:0];

        // stage 2: cross term of |B| squared
        e_live[2] <= e_live[1];
        e_bh[2] <= e_bh[1];
        e_bhbl2 <= (e_bh[1][0] ? {2'd0, e_bl1} : 19'd0) + (e_bh[1][1] ? {1'b0, e_bl1, 1'b0} : 19'd0);

        // stage 3: Caa_h times the low 16 bits of A squared
        e_live[3] <= e_live[2];
        e_a2h3 <= product[0][17:16];
        e_b2[3] <= $signed({8'd0, product[2][33:0]}) + $signed({5'd0, e_bhbl2, 18'd0})
                 + $signed({4'd0, bh_square, 34'd0});

        e_live[4] <= e_live[3];
        e_b2[4] <= e_b2[3];
        e_ca2h4 <= (e_a2h3[0] ? {2'd0, caa_h} : 18'd0) + (e_a2h3[1] ? {1'b0, caa_h, 1'b0} : 18'd0);

        // stage 5 and 6: J' = 2 L - Caa_h A^2 - B^2
        e_live[5] <= e_live[4];
        e_s5 <= $signed({8'd0, product[1][33:0]}) + $signed({8'd0, e_ca2h4, 16'd0});
        e_t5 <= {{1{lin_delayed[39]}}, lin_delayed, 1'b0} - e_b2[4];

        e_live[6] <= e_live[5];
        e_score6 <= e_t5 - e_s5;

        // lowest score, ties to the lowest combination
        if (e_live[6] && (!best_any || e_score6 < best_score || (e_score6 == best_score && code_delayed < best_code))) begin
            best_any <= 1'b1;
            best_score <= e_score6;
            best_code <= code_delayed;
            best_a <= sums_delayed[48:38];
            best_qa <= sums_delayed[37:17];
            best_pq <= sums_delayed[16:0];
        end

        if (clear) begin
            e0_live <= 1'b0;
            e_live <= 6'd0;
        end
    end

    // Result, highest quality code wins
    wire [2:0] flagged_quality = flag_unsync ? 3'd7
                               : result_quality >= 3'd3 ? result_quality
                               : flag_lane ? 3'd2
                               : flag_late ? 3'd1
                               : result_quality;
    wire       no_fields = flagged_quality >= 3'd3;

    assign res_valid = result_pulse;
    assign res_quality = flagged_quality;
    assign res_hits = flagged_quality >= 3'd5 ? 5'd0 : result_hits;
    assign res_intercept = no_fields ? 16'd0 : result_intercept;
    assign res_slope = no_fields ? 12'd0 : result_slope;
    assign res_chi2 = no_fields ? 8'd0 : div_value[7:0];
endmodule
