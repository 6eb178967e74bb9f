// Segment engine: calibration, tangent candidates, sign-combination fit
//
// Each matched hit is calibrated, and a hit inside the road is held in
// registers with its two tangent candidates. Every new pair is compared with the held
// candidates, so the best two-bin window (highest count, lowest bin) is
// known a few cycles after the last hit. The peak then selects the hits and
// their signs, and mdt_engine_fit solves the open-sign combinations.
module mdt_engine (
    input  wire         clk_proc,
    input  wire         rst_proc,

    input  wire         rgn_open,       // pulse: a new region starts, all state is dropped
    input  wire         rgn_bank,       // active table bank for this region
    input  wire [15:0]  rgn_slope,      // M
    input  wire [16:0]  rgn_s,          // S
    input  wire [15:0]  rgn_u,          // U
    input  wire [17:0]  rgn_yref,

    input  wire         hit_valid,
    input  wire [8:0]   hit_tube,
    input  wire [16:0]  hit_d,
    input  wire         hit_done,
    input  wire         rgn_final,
    input  wire         rgn_late,
    input  wire         rgn_lane_err,
    input  wire         rgn_unsync,
    input  wire [12:0]  cfg_road,       // R, LU, static

    output wire         res_valid,      // pulse, once per region, after rgn_final
    output wire [15:0]  res_intercept,
    output wire [11:0]  res_slope,
    output wire [7:0]   res_chi2,
    output wire [4:0]   res_hits,
    output wire [2:0]   res_quality,    // 0 to 4, or 7 when unsynchronized

    // table port, system clock
    input  wire         clk_sys,
    input  wire         tbl_we,
    input  wire [1:0]   tbl_sel,        // 0 tube word 0, 1 tube word 1, 2 r(t)
    input  wire         tbl_bank,
    input  wire [9:0]   tbl_addr,       // tube or r(t) index
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  tbl_wdata,      // bits 31:27 are not part of any table word
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0]  tbl_rdata       // two clk_sys cycles after the address
);
    localparam SLOTS = 16;

    // Region parameters
    reg               bank;
    reg signed [15:0] slope_m;
    reg        [16:0] slope_s;
    reg signed [15:0] slope_u;
    reg signed [17:0] yref;
    reg signed [18:0] road_low, road_high;
    reg signed [21:0] fine_offset;                // 43200 - 4 yref, LU/4

    always @(posedge clk_proc)
        if (rgn_open) begin
            bank <= rgn_bank;
            slope_m <= rgn_slope;
            slope_s <= rgn_s;
            slope_u <= rgn_u;
            yref <= rgn_yref;
            road_low <= {rgn_yref[17], rgn_yref} - $signed({6'd0, cfg_road});
            road_high <= {rgn_yref[17], rgn_yref} + $signed({6'd0, cfg_road});
            fine_offset <= 22'sd43200 - ($signed({{4{rgn_yref[17]}}, rgn_yref}) <<< 2);
        end

    // Tables. The tube table is split into y and (t0, z) so that each host
    // word maps onto one RAM and no byte enables are needed.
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
    reg        [7:0]  stage_valid;
    reg        [8:0]  tube_1, tube_2, tube_3, tube_4, tube_5, tube_6, tube_7, tube_8;
    reg        [16:0] d_1, d_2, d_3, d_4, d_5, d_6, d_7, d_8;
    reg signed [17:0] y_2, y_3;
    reg signed [14:0] z_2, z_3, z_4;
    reg signed [15:0] z_offset_5;                 // z + 8, the rounding offset of a'
    reg        [10:0] t0_2;
    reg signed [30:0] mz_product;
    reg signed [18:0] base_4, base_5;
    reg        [9:0]  r_4;
    reg        [26:0] rs_product;
    reg signed [25:0] ru_product;
    reg signed [18:0] b_plus_6, b_minus_6, b_plus_7, b_minus_7, b_plus_8, b_minus_8;
    reg        [6:0]  rs_6, rs_7, rs_8;
    reg signed [11:0] a_plus_6, a_minus_6, a_open_6, a_plus_7, a_minus_7, a_open_7;
    reg signed [11:0] a_plus_8, a_minus_8, a_open_8;
    reg signed [8:0]  new_plus, new_minus, new_plus_next, new_plus_prev, new_minus_next, new_minus_prev;
    reg signed [21:0] fine_y_3, fine_4, fine_5, fine_plus_6, fine_minus_6;
    reg               road_5, road_6, road_7, road_8;
    reg signed [33:0] bin_plus_high, bin_plus_low, bin_minus_high, bin_minus_low;

    wire signed [17:0] d_minus_t0 = $signed({1'b0, d_2}) - $signed({7'd0, t0_2});
    wire        [9:0]  rt_index = d_minus_t0 < 0 ? 10'd0 : (d_minus_t0 > 18'sd1023 ? 10'd1023 : d_minus_t0[9:0]);
    assign rt_addr = {bank, rt_index};

    // Rounding shifts drop the low bits of these intermediates
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [30:0] mz_round = (mz_product + 31'sd8192) >>> 14;
    wire signed [30:0] mz4_round = (mz_product + 31'sd2048) >>> 12;
    wire        [26:0] rs_round = (rs_product + 27'd16384) >> 15;
    wire        [26:0] rs4_round = (rs_product + 27'd4096) >> 13;
    wire signed [25:0] ru_round = (ru_product + 26'sd16384) >>> 15;
    wire signed [18:0] mz = mz_round[18:0];
    wire        [11:0] rs = rs_round[11:0];
    wire        [13:0] rs4 = rs4_round[13:0];
    wire signed [15:0] ru = ru_round[15:0];
    wire signed [15:0] a_plus_full = z_offset_5 - ru;
    wire signed [15:0] a_minus_full = z_offset_5 + ru;
    wire signed [15:0] a_open_full = z_offset_5;
    /* verilator lint_on UNUSEDSIGNAL */

    // Candidate bin, ((u >> 5) * 10486 >> 18) - 162 with u = 3 (e4 +- rs4 + 43200).
    // The -162 goes into the low partial sum as -162 * 2^18, which the
    // truncating shift keeps exact.
    function signed [33:0] times_10240;
        input signed [21:0] v;
        reg   signed [33:0] w;
        begin
            w = ($signed({{12{v[21]}}, v}) + ($signed({{12{v[21]}}, v}) <<< 1)) >>> 5;
            times_10240 = (w <<< 13) + (w <<< 11);
        end
    endfunction
    function signed [33:0] times_246_less_offset;
        input signed [21:0] v;
        reg   signed [33:0] w;
        begin
            w = ($signed({{12{v[21]}}, v}) + ($signed({{12{v[21]}}, v}) <<< 1)) >>> 5;
            times_246_less_offset = (w <<< 8) - (w <<< 3) - (w <<< 1) - 34'sd42467328;
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [33:0] bin_plus_full = bin_plus_high + bin_plus_low;
    wire signed [33:0] bin_minus_full = bin_minus_high + bin_minus_low;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk_proc) begin
        if (rst_proc || rgn_open)
            stage_valid <= 8'd0;
        else
            stage_valid <= {stage_valid[6:0], hit_valid && accept};

        tube_1 <= hit_tube;
        d_1 <= hit_d;

        tube_2 <= tube_1;
        d_2 <= d_1;
        y_2 <= y_read;
        z_2 <= zt_read[14:0];
        t0_2 <= zt_read[25:15];

        tube_3 <= tube_2;
        d_3 <= d_2;
        y_3 <= y_2;
        fine_y_3 <= ($signed({{4{y_2[17]}}, y_2}) <<< 2) + fine_offset;
        z_3 <= z_2;
        mz_product <= slope_m * z_2;

        tube_4 <= tube_3;
        d_4 <= d_3;
        z_4 <= z_3;
        r_4 <= rt_read;
        base_4 <= y_3 - mz;
        fine_4 <= fine_y_3 - mz4_round[21:0];

        tube_5 <= tube_4;
        d_5 <= d_4;
        z_offset_5 <= {z_4[14], z_4} + 16'sd8;
        base_5 <= base_4;
        fine_5 <= fine_4;
        road_5 <= base_4 >= road_low && base_4 <= road_high;
        rs_product <= r_4 * slope_s;
        ru_product <= $signed({1'b0, r_4}) * slope_u;

        tube_6 <= tube_5;
        d_6 <= d_5;
        b_plus_6 <= base_5 + $signed({7'd0, rs});
        b_minus_6 <= base_5 - $signed({7'd0, rs});
        fine_plus_6 <= fine_5 + $signed({8'd0, rs4});
        fine_minus_6 <= fine_5 - $signed({8'd0, rs4});
        road_6 <= road_5;
        rs_6 <= rs > 12'd127 ? 7'd127 : rs[6:0];
        a_plus_6 <= a_plus_full[15:4];
        a_minus_6 <= a_minus_full[15:4];
        a_open_6 <= a_open_full[15:4];

        tube_7 <= tube_6;
        d_7 <= d_6;
        b_plus_7 <= b_plus_6;
        b_minus_7 <= b_minus_6;
        rs_7 <= rs_6;
        a_plus_7 <= a_plus_6;
        a_minus_7 <= a_minus_6;
        a_open_7 <= a_open_6;
        road_7 <= road_6;
        bin_plus_high <= times_10240(fine_plus_6);
        bin_plus_low <= times_246_less_offset(fine_plus_6);
        bin_minus_high <= times_10240(fine_minus_6);
        bin_minus_low <= times_246_less_offset(fine_minus_6);

        tube_8 <= tube_7;
        d_8 <= d_7;
        b_plus_8 <= b_plus_7;
        b_minus_8 <= b_minus_7;
        rs_8 <= rs_7;
        a_plus_8 <= a_plus_7;
        a_minus_8 <= a_minus_7;
        a_open_8 <= a_open_7;
        road_8 <= road_7;
        new_plus <= bin_plus_full[26:18];
        new_minus <= bin_minus_full[26:18];
        new_plus_next <= bin_plus_full[26:18] + 9'sd1;
        new_plus_prev <= bin_plus_full[26:18] - 9'sd1;
        new_minus_next <= bin_minus_full[26:18] + 9'sd1;
        new_minus_prev <= bin_minus_full[26:18] - 9'sd1;
    end

    // Candidate array
    reg         [4:0]  stored;
    wire               new_valid = stage_valid[7];
    wire        [3:0]  new_slot = stored[3:0];
    wire               new_inside = new_valid && road_8;
    wire               new_store = new_inside && !stored[4];

    reg        [SLOTS-1:0] slot_valid;
    reg        [5:0]       matched;
    reg        [8:0]       slot_tube [0:SLOTS-1];
    reg        [16:0]      slot_d [0:SLOTS-1];
    reg signed [8:0]       slot_bin_plus [0:SLOTS-1];
    reg signed [8:0]       slot_bin_minus [0:SLOTS-1];
    reg signed [18:0]      slot_b_plus [0:SLOTS-1];
    reg signed [18:0]      slot_b_minus [0:SLOTS-1];
    reg        [6:0]       slot_rs [0:SLOTS-1];
    reg signed [11:0]      slot_a_plus [0:SLOTS-1];
    reg signed [11:0]      slot_a_minus [0:SLOTS-1];
    reg signed [11:0]      slot_a_open [0:SLOTS-1];
    reg        [SLOTS-1:0] slot_beaten [0:SLOTS-1];   // same tube and lower d, or the same hit earlier
    reg        [SLOTS-1:0] slot_below [0:SLOTS-1];    // lower tube

    // window flags of the held candidates against the new pair
    reg [2*SLOTS-1:0] near_plus_same, near_plus_next, near_plus_prev;
    reg [2*SLOTS-1:0] near_minus_same, near_minus_next, near_minus_prev;
    reg               flags_valid;
    reg signed [8:0]  flag_plus, flag_minus;


    integer i1;
    always @(posedge clk_proc) begin
        if (rst_proc || rgn_open) begin
            slot_valid <= {SLOTS{1'b0}};
            stored <= 5'd0;
            matched <= 6'd0;
            flags_valid <= 1'b0;
        end else begin
            if (new_inside && matched != 6'd63)
                matched <= matched + 1'b1;
            flags_valid <= new_store;
            if (new_store) begin
                slot_valid[new_slot] <= 1'b1;
                stored <= stored + 1'b1;
            end
        end

        flag_plus <= new_plus;
        flag_minus <= new_minus;
        for (i1 = 0; i1 < SLOTS; i1 = i1 + 1) begin
            near_plus_same[2*i1]    <= slot_valid[i1] && slot_bin_plus[i1] == new_plus;
            near_plus_same[2*i1+1]  <= slot_valid[i1] && slot_bin_minus[i1] == new_plus;
            near_plus_next[2*i1]    <= slot_valid[i1] && slot_bin_plus[i1] == new_plus_next;
            near_plus_next[2*i1+1]  <= slot_valid[i1] && slot_bin_minus[i1] == new_plus_next;
            near_plus_prev[2*i1]    <= slot_valid[i1] && slot_bin_plus[i1] == new_plus_prev;
            near_plus_prev[2*i1+1]  <= slot_valid[i1] && slot_bin_minus[i1] == new_plus_prev;
            near_minus_same[2*i1]   <= slot_valid[i1] && slot_bin_plus[i1] == new_minus;
            near_minus_same[2*i1+1] <= slot_valid[i1] && slot_bin_minus[i1] == new_minus;
            near_minus_next[2*i1]   <= slot_valid[i1] && slot_bin_plus[i1] == new_minus_next;
            near_minus_next[2*i1+1] <= slot_valid[i1] && slot_bin_minus[i1] == new_minus_next;
            near_minus_prev[2*i1]   <= slot_valid[i1] && slot_bin_plus[i1] == new_minus_prev;
            near_minus_prev[2*i1+1] <= slot_valid[i1] && slot_bin_minus[i1] == new_minus_prev;
        end

        if (new_store) begin
            slot_tube[new_slot] <= tube_8;
            slot_d[new_slot] <= d_8;
            slot_bin_plus[new_slot] <= new_plus;
            slot_bin_minus[new_slot] <= new_minus;
            slot_b_plus[new_slot] <= b_plus_8;
            slot_b_minus[new_slot] <= b_minus_8;
            slot_rs[new_slot] <= rs_8;
            slot_a_plus[new_slot] <= a_plus_8;
            slot_a_minus[new_slot] <= a_minus_8;
            slot_a_open[new_slot] <= a_open_8;
            for (i1 = 0; i1 < SLOTS; i1 = i1 + 1) begin
                slot_beaten[new_slot][i1] <= slot_valid[i1] && slot_tube[i1] == tube_8 && slot_d[i1] <= d_8;
                slot_below[new_slot][i1] <= slot_valid[i1] && slot_tube[i1] < tube_8;
                if (slot_valid[i1] && slot_tube[i1] == tube_8 && d_8 < slot_d[i1])
                    slot_beaten[i1][new_slot] <= 1'b1;
                if (slot_valid[i1] && tube_8 < slot_tube[i1])
                    slot_below[i1][new_slot] <= 1'b1;
            end
        end
    end

    // Window counts of the new bins and of the bins just below them
    // Balanced popcounts, so no 16-deep adder chain is built
    function [2:0] popcount4;
        input [3:0] bits;
        popcount4 = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    endfunction
    function [4:0] popcount16;
        input [15:0] bits;
        popcount16 = ({2'd0, popcount4(bits[3:0])} + {2'd0, popcount4(bits[7:4])})
                   + ({2'd0, popcount4(bits[11:8])} + {2'd0, popcount4(bits[15:12])});
    endfunction

    reg               halves_valid, sums_valid, counts_valid;
    reg        [4:0]  half_count [0:11];
    reg        [5:0]  sum_plus_same, sum_plus_next, sum_plus_prev;
    reg        [5:0]  sum_minus_same, sum_minus_next, sum_minus_prev;
    reg               half_pair_plus, half_pair_plus_prev, half_pair_minus, half_pair_minus_prev;
    reg               half_exists_plus_prev, half_exists_minus_prev;
    reg signed [8:0]  half_bin_plus, half_bin_minus;
    reg               pair_plus, pair_plus_prev, pair_minus, pair_minus_prev;
    reg               exists_plus_prev, exists_minus_prev;
    reg signed [8:0]  sum_bin_plus, sum_bin_minus;
    reg        [6:0]  count_plus, count_plus_prev, count_minus, count_minus_prev;
    reg               count_exists_plus_prev, count_exists_minus_prev;
    reg signed [8:0]  count_bin_plus, count_bin_minus;

    always @(posedge clk_proc) begin
        if (rst_proc || rgn_open) begin
            halves_valid <= 1'b0;
            sums_valid <= 1'b0;
            counts_valid <= 1'b0;
        end else begin
            halves_valid <= flags_valid;
            sums_valid <= halves_valid;
            counts_valid <= sums_valid;
        end

        half_count[0] <= popcount16(near_plus_same[15:0]);
        half_count[1] <= popcount16(near_plus_same[31:16]);
        half_count[2] <= popcount16(near_plus_next[15:0]);
        half_count[3] <= popcount16(near_plus_next[31:16]);
        half_count[4] <= popcount16(near_plus_prev[15:0]);
        half_count[5] <= popcount16(near_plus_prev[31:16]);
        half_count[6] <= popcount16(near_minus_same[15:0]);
        half_count[7] <= popcount16(near_minus_same[31:16]);
        half_count[8] <= popcount16(near_minus_next[15:0]);
        half_count[9] <= popcount16(near_minus_next[31:16]);
        half_count[10] <= popcount16(near_minus_prev[15:0]);
        half_count[11] <= popcount16(near_minus_prev[31:16]);
        half_pair_plus <= flag_minus == flag_plus || flag_minus == flag_plus + 9'sd1;
        half_pair_plus_prev <= flag_minus == flag_plus - 9'sd1 || flag_minus == flag_plus;
        half_pair_minus <= flag_plus == flag_minus || flag_plus == flag_minus + 9'sd1;
        half_pair_minus_prev <= flag_plus == flag_minus - 9'sd1 || flag_plus == flag_minus;
        half_exists_plus_prev <= |near_plus_prev;
        half_exists_minus_prev <= |near_minus_prev;
        half_bin_plus <= flag_plus;
        half_bin_minus <= flag_minus;

        sum_plus_same <= {1'b0, half_count[0]} + {1'b0, half_count[1]};
        sum_plus_next <= {1'b0, half_count[2]} + {1'b0, half_count[3]};
        sum_plus_prev <= {1'b0, half_count[4]} + {1'b0, half_count[5]};
        sum_minus_same <= {1'b0, half_count[6]} + {1'b0, half_count[7]};
        sum_minus_next <= {1'b0, half_count[8]} + {1'b0, half_count[9]};
        sum_minus_prev <= {1'b0, half_count[10]} + {1'b0, half_count[11]};
        pair_plus <= half_pair_plus;
        pair_plus_prev <= half_pair_plus_prev;
        pair_minus <= half_pair_minus;
        pair_minus_prev <= half_pair_minus_prev;
        exists_plus_prev <= half_exists_plus_prev;
        exists_minus_prev <= half_exists_minus_prev;
        sum_bin_plus <= half_bin_plus;
        sum_bin_minus <= half_bin_minus;

        count_plus <= 7'd1 + {6'd0, pair_plus} + ({1'b0, sum_plus_same} + {1'b0, sum_plus_next});
        count_plus_prev <= 7'd1 + {6'd0, pair_plus_prev} + ({1'b0, sum_plus_prev} + {1'b0, sum_plus_same});
        count_minus <= 7'd1 + {6'd0, pair_minus} + ({1'b0, sum_minus_same} + {1'b0, sum_minus_next});
        count_minus_prev <= 7'd1 + {6'd0, pair_minus_prev} + ({1'b0, sum_minus_prev} + {1'b0, sum_minus_same});
        count_exists_plus_prev <= exists_plus_prev;
        count_exists_minus_prev <= exists_minus_prev;
        count_bin_plus <= sum_bin_plus;
        count_bin_minus <= sum_bin_minus;
    end

    // Peak tracking. A bin's count depends only on the bin and only grows,
    // so the running best needs comparing only with the bins just changed.
    function better;
        input        [6:0]  count_a;
        input signed [8:0]  bin_a;
        input        [6:0]  count_b;
        input signed [8:0]  bin_b;
        better = count_a > count_b || (count_a == count_b && bin_a < bin_b);
    endfunction

    reg               pick_valid;
    reg        [6:0]  pick_count_a, pick_count_b;
    reg signed [8:0]  pick_bin_a, pick_bin_b;
    reg        [6:0]  best_count;
    reg signed [8:0]  best_bin;

    wire        [6:0]  plus_prev_count = count_exists_plus_prev ? count_plus_prev : 7'd0;
    wire        [6:0]  minus_prev_count = count_exists_minus_prev ? count_minus_prev : 7'd0;
    wire signed [8:0]  plus_prev_bin = count_bin_plus - 9'sd1;
    wire signed [8:0]  minus_prev_bin = count_bin_minus - 9'sd1;

    always @(posedge clk_proc) begin
        if (rst_proc || rgn_open) begin
            pick_valid <= 1'b0;
            best_count <= 7'd0;
            best_bin <= 9'sd0;
        end else begin
            pick_valid <= counts_valid;
            if (pick_valid) begin
                if (better(pick_count_a, pick_bin_a, pick_count_b, pick_bin_b)) begin
                    if (better(pick_count_a, pick_bin_a, best_count, best_bin)) begin
                        best_count <= pick_count_a;
                        best_bin <= pick_bin_a;
                    end
                end else if (better(pick_count_b, pick_bin_b, best_count, best_bin)) begin
                    best_count <= pick_count_b;
                    best_bin <= pick_bin_b;
                end
            end
        end

        if (better(count_plus, count_bin_plus, plus_prev_count, plus_prev_bin)) begin
            pick_count_a <= count_plus;
            pick_bin_a <= count_bin_plus;
        end else begin
            pick_count_a <= plus_prev_count;
            pick_bin_a <= plus_prev_bin;
        end
        if (better(count_minus, count_bin_minus, minus_prev_count, minus_prev_bin)) begin
            pick_count_b <= count_minus;
            pick_bin_b <= count_bin_minus;
        end else begin
            pick_count_b <= minus_prev_count;
            pick_bin_b <= minus_prev_bin;
        end
    end

    // Region end and selection
    localparam IDLE = 4'd0, WAIT = 4'd1, WINDOW = 4'd2, KEEP = 4'd3, COUNT = 4'd4, RANK = 4'd5,
               LOAD = 4'd6, FIT = 4'd7, DONE = 4'd8;

    reg [3:0] state;
    reg       final_seen;
    reg       flag_late, flag_lane, flag_unsync;

    wire pipe_busy = |stage_valid || flags_valid || halves_valid || sums_valid || counts_valid || pick_valid;

    reg signed [18:0]      window_ref;            // C
    reg        [SLOTS-1:0] in_plus, in_minus, keep, open_sign, open_fit;
    reg        [2:0]       open_rank [0:SLOTS-1];
    reg        [4:0]       kept_count;
    reg        [2:0]       open_count;
    reg signed [11:0]      fit_a [0:SLOTS-1];
    reg signed [7:0]       fit_x [0:SLOTS-1];

    reg  signed [9:0]  peak_next;
    wire signed [27:0] peak_wide = {{18{peak_next[9]}}, peak_next};
    // C = yref + (((P + 1) * 8533) >>> 7), the product as shifts and adds over two states
    reg signed [27:0] peak_part [0:1];
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [27:0] peak_scaled = peak_part[0] + peak_part[1];
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [4:0] open_total;
    reg  [4:0] below_open [0:SLOTS-1];

    // x of the candidate in use, or p for an open sign
    reg signed [18:0] b_used [0:SLOTS-1];
    reg signed [18:0] x_used [0:SLOTS-1];
    integer i2;
    always @(*)
        for (i2 = 0; i2 < SLOTS; i2 = i2 + 1) begin
            b_used[i2] = open_sign[i2] && open_rank[i2] != 3'd7 ? slot_b_minus[i2] + $signed({12'd0, slot_rs[i2]})
                      : in_plus[i2] ? slot_b_plus[i2] : slot_b_minus[i2];
            x_used[i2] = b_used[i2] - window_ref;
        end

    reg                fit_start;
    wire               fit_done;
    wire signed [11:0] fit_slope;
    wire signed [15:0] fit_offset;
    wire        [7:0]  fit_chi2;

    reg        [2:0]  result_quality;
    reg        [4:0]  result_hits;
    reg signed [15:0] result_intercept;
    reg signed [11:0] result_slope;
    reg        [7:0]  result_chi2;
    reg               result_sent;
    reg               result_pulse;

    wire signed [20:0] intercept_full = {{2{window_ref[18]}}, window_ref} + {{5{fit_offset[15]}}, fit_offset}
                                      - {{3{yref[17]}}, yref};

    always @(posedge clk_proc) begin
        if (rst_proc || rgn_open)
            accept <= rgn_open && !rst_proc;
        else if (hit_done || rgn_final)
            accept <= 1'b0;
    end

    integer i3;
    always @(posedge clk_proc) begin
        fit_start <= 1'b0;
        result_pulse <= 1'b0;
        if (rst_proc || rgn_open) begin
            state <= rgn_open && !rst_proc ? WAIT : IDLE;
            final_seen <= 1'b0;
            result_sent <= 1'b0;
        end else begin
            if (rgn_final) begin
                final_seen <= 1'b1;
                flag_late <= rgn_late;
                flag_lane <= rgn_lane_err;
                flag_unsync <= rgn_unsync;
            end

            case (state)
                WAIT: begin
                    peak_next <= {best_bin[8], best_bin} + 10'sd1;
                    if (!accept && !pipe_busy)
                        state <= WINDOW;
                end
                WINDOW: begin
                    peak_part[0] <= (peak_wide <<< 13) + (peak_wide <<< 8) + (peak_wide <<< 6);
                    peak_part[1] <= (peak_wide <<< 4) + (peak_wide <<< 2) + peak_wide;
                    for (i3 = 0; i3 < SLOTS; i3 = i3 + 1) begin
                        in_plus[i3] <= slot_valid[i3] && (slot_bin_plus[i3] == best_bin || slot_bin_plus[i3] == peak_next[8:0]);
                        in_minus[i3] <= slot_valid[i3] && (slot_bin_minus[i3] == best_bin || slot_bin_minus[i3] == peak_next[8:0]);
                    end
                    state <= KEEP;
                end
                KEEP: begin
                    window_ref <= {yref[17], yref} + peak_scaled[25:7];
                    for (i3 = 0; i3 < SLOTS; i3 = i3 + 1) begin
                        keep[i3] <= (in_plus[i3] || in_minus[i3]) && !(|(slot_beaten[i3] & (in_plus | in_minus)));
                        open_sign[i3] <= in_plus[i3] && in_minus[i3] && !(|(slot_beaten[i3] & (in_plus | in_minus)));
                    end
                    state <= COUNT;
                end
                COUNT: begin
                    for (i3 = 0; i3 < SLOTS; i3 = i3 + 1)
                        below_open[i3] <= popcount16(slot_below[i3] & open_sign);
                    open_total <= popcount16(open_sign);
                    kept_count <= popcount16(keep);
                    state <= RANK;
                end
                RANK: begin
                    for (i3 = 0; i3 < SLOTS; i3 = i3 + 1)
                        open_rank[i3] <= below_open[i3] > 5'd5 ? 3'd7 : below_open[i3][2:0];
                    open_count <= open_total > 5'd6 ? 3'd6 : open_total[2:0];
                    state <= LOAD;
                end
                LOAD: begin
                    for (i3 = 0; i3 < SLOTS; i3 = i3 + 1) begin
                        open_fit[i3] <= open_sign[i3] && open_rank[i3] != 3'd7;
                        fit_x[i3] <= x_used[i3][7:0];
                        if (open_sign[i3] && open_rank[i3] != 3'd7)
                            fit_a[i3] <= slot_a_open[i3];
                        else if (in_plus[i3])
                            fit_a[i3] <= slot_a_plus[i3];
                        else
                            fit_a[i3] <= slot_a_minus[i3];
                    end
                    result_intercept <= 16'sd0;
                    result_slope <= 12'sd0;
                    result_chi2 <= 8'd0;
                    if (matched > 6'd16) begin
                        result_quality <= 3'd4;
                        result_hits <= matched > 6'd31 ? 5'd31 : matched[4:0];
                        state <= DONE;
                    end else if (kept_count < 5'd3) begin
                        result_quality <= 3'd3;
                        result_hits <= kept_count;
                        state <= DONE;
                    end else begin
                        result_quality <= 3'd0;
                        result_hits <= kept_count;
                        fit_start <= 1'b1;
                        state <= FIT;
                    end
                end
                FIT:
                    if (fit_done) begin
                        result_intercept <= intercept_full > 21'sd32767 ? 16'sd32767
                                          : intercept_full < -21'sd32768 ? -16'sd32768
                                          : intercept_full[15:0];
                        result_slope <= fit_slope;
                        result_chi2 <= fit_chi2;
                        state <= DONE;
                    end
                DONE:
                    if (final_seen && !result_sent) begin
                        result_sent <= 1'b1;
                        result_pulse <= 1'b1;
                    end
                default: ;
            endcase
        end
    end

    // Fitter operands, open hits numbered by ascending tube
    wire [SLOTS*12-1:0] fit_a_bus;
    wire [SLOTS*8-1:0]  fit_x_bus;
    wire [SLOTS*7-1:0]  fit_q_bus;
    wire [SLOTS*3-1:0]  fit_rank_bus;

    genvar g;
    generate
        for (g = 0; g < SLOTS; g = g + 1) begin : bus
            assign fit_a_bus[12*g +: 12] = fit_a[g];
            assign fit_x_bus[8*g +: 8] = fit_x[g];
            assign fit_q_bus[7*g +: 7] = slot_rs[g];
            assign fit_rank_bus[3*g +: 3] = open_rank[g];
        end
    endgenerate

    mdt_engine_fit fitter (
        .clk(clk_proc),
        .clear(rst_proc || rgn_open),
        .start(fit_start),
        .hits(kept_count),
        .open_hits(open_count),
        .use_mask(keep),
        .open_mask(open_fit),
        .lever(fit_a_bus),
        .offset(fit_x_bus),
        .spread(fit_q_bus),
        .rank(fit_rank_bus),
        .done(fit_done),
        .slope(fit_slope),
        .intercept(fit_offset),
        .chi2(fit_chi2)
    );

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
    assign res_chi2 = no_fields ? 8'd0 : result_chi2;
endmodule
