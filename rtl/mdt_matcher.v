// Per-chamber hit buffer and time/region matcher.
// The lane side writes every hit word into its lane ring, tagged with a
// crossing count, and writes one pointer-table entry (the eight write
// pointers and the stamp) at every new crossing. The processing side loads
// those entries in order, reads each ring live up to the latest entry and
// runs history passes from the entry of the window start for regions that
// open after their first hits arrived. One merge feeds a window filter per
// slot, and hit_done and rgn_final follow once the crossings are complete.
module mdt_matcher (
    // lane side
    input  wire         clk_lane,
    input  wire         rst_lane,
    input  wire         chr_tick,
    input  wire [7:0]   word_valid,
    // The reserved bits 22:17 of every hit word are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0] word_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [11:0]  stamp,
    input  wire [1:0]   stamp_step,     // step from the previous tick's stamp: same, next, skip, break
    input  wire         synced,
    input  wire [7:0]   lane_dead,
    input  wire [7:0]   lane_err,       // code or disparity error pulse per lane

    // processing side
    input  wire         clk_proc,
    input  wire         rst_proc,
    input  wire [11:0]  cfg_pt_latency, // P
    input  wire [5:0]   cfg_lookback,   // L
    input  wire [4:0]   cfg_deadline,   // D
    input  wire [10:0]  cfg_window,     // W

    input  wire         rgn_open,       // pulse: region opens in slot rgn_slot
    input  wire [1:0]   rgn_slot,
    input  wire [11:0]  rgn_bcid,
    input  wire [8:0]   rgn_tube_lo,
    input  wire [8:0]   rgn_tube_hi,

    output wire [3:0]   hit_valid,      // per slot, at most one hit per cycle
    output wire [3:0]   hit_unmasked,   // hit_valid, hit_done and rgn_final before the mask of the open slot
    output wire [3:0]   done_unmasked,
    output wire [3:0]   final_unmasked,
    output reg  [35:0]  hit_tube,       // slot s in [9*s +: 9]
    output reg  [67:0]  hit_d,          // slot s in [17*s +: 17], d = (t - 32 N) mod 114048
    output wire [3:0]   hit_done,       // pulse: no more hits for the slot's region
    output wire [3:0]   rgn_final,      // pulse: late window over, flags below valid
    output reg  [3:0]   rgn_late,
    output reg  [3:0]   rgn_lane_err,
    output reg  [3:0]   rgn_unsync,

    output reg          ev_late_hit,    // monitor pulses in clk_proc
    output reg          ev_format_err
);

localparam [11:0] ORBIT    = 12'd3564;
localparam [6:0]  AGE_MAX  = 7'd100;     // oldest table entry a history pass may start from
localparam [13:0] FAR      = 14'd400;    // window offsets beyond this are not served


// Ring addresses run through a 9-bit LFSR instead of a binary count. They
// are only ever compared for equality, and the ring then uses 511 of its
// 512 words without a carry chain per pointer.
localparam [8:0] RING_FIRST = 9'h001;
function [8:0] ring_next;
    input [8:0] addr;
    ring_next = {addr[7:0], addr[8] ^ addr[4]};
endfunction

// Compares against constants are written as gates, which map to a few LUTs
// instead of a carry chain each.
function above12;               // x > k
    input [11:0] x;
    input [11:0] k;
    integer i;
    begin
        above12 = 1'b0;
        for (i = 0; i < 12; i = i + 1)
            above12 = k[i] ? (x[i] & above12) : (x[i] | above12);
    end
endfunction

function above14;               // x > k, both two's complement
    input [13:0] x;
    input [13:0] k;
    integer i;
    reg [13:0] xu, ku;
    begin
        xu = x ^ 14'h2000;
        ku = k ^ 14'h2000;
        above14 = 1'b0;
        for (i = 0; i < 14; i = i + 1)
            above14 = ku[i] ? (xu[i] & above14) : (xu[i] | above14);
    end
endfunction

// Bits 5:2 of e, plus 44 where the orbit wrap is folded in, as a table
// rather than a carry chain
function [3:0] plus44;
    input       wrap;
    input [3:0] e;
    begin
        case (e)
            4'd0:    plus44 = 4'd11;
            4'd1:    plus44 = 4'd12;
            4'd2:    plus44 = 4'd13;
            4'd3:    plus44 = 4'd14;
            4'd4:    plus44 = 4'd15;
            4'd5:    plus44 = 4'd0;
            4'd6:    plus44 = 4'd1;
            4'd7:    plus44 = 4'd2;
            4'd8:    plus44 = 4'd3;
            4'd9:    plus44 = 4'd4;
            4'd10:   plus44 = 4'd5;
            4'd11:   plus44 = 4'd6;
            4'd12:   plus44 = 4'd7;
            4'd13:   plus44 = 4'd8;
            4'd14:   plus44 = 4'd9;
            default: plus44 = 4'd10;
        endcase
        if (!wrap)
            plus44 = e;
    end
endfunction

// ---------------------------------------------------------------------------
// Reset crossing

// Each side holds its crossing logic in reset while the other side is in
// reset, and the processing side leaves last because it follows the lane
// side's combined reset.
reg  [1:0] proc_rst_lane;
always @(posedge clk_lane or posedge rst_proc)
    if (rst_proc)
        proc_rst_lane <= 2'b11;
    else
        proc_rst_lane <= {proc_rst_lane[0], 1'b0};

wire lrst = rst_lane | proc_rst_lane[1];

reg  [1:0] lane_rst_proc;
always @(posedge clk_proc or posedge lrst)
    if (lrst)
        lane_rst_proc <= 2'b11;
    else
        lane_rst_proc <= {lane_rst_proc[0], 1'b0};

wire lane_down = lane_rst_proc[1];
wire prst      = rst_proc | lane_down;

// ---------------------------------------------------------------------------
// Lane side: ring and table writes

reg  [7:0]   in_valid;
reg  [11:0]  in_stamp;         // stamp of the last tick

reg  [9:0]   wr_c;
reg  [11:0]  stamp_p1r;
reg          wr_first;
reg  [71:0]  wp;
reg          skip_pend;
reg          brk_pend;
reg          acc_err;
reg          acc_unsync;
reg  [6:0]   wr_err_age;       // entries since the latest err entry, as of the entry written last
reg  [6:0]   wr_unsync_age;

reg          tab_we;
reg  [86:0]  tab_wdata;        // {brk, unsync, err, stamp, pointers}
reg  [9:0]   pub_c;
reg  [9:0]   pub_gray;

// The words of a tick go to the rings one cycle later, tagged with wr_c,
// which is stepped in the tick itself so that no logic lies in front of the
// ring inputs. The ring data is taken straight from word_data, which the
// chamber receiver holds from a tick until the next one (checked below in
// simulation). The table entry of a new crossing is formed in the tick too.
// Ticks are at least two lane cycles apart, so in_stamp, stamp_p1r and a
// pending skip entry are always settled by the next tick. The chamber
// receiver sends the step of the stamp from the previous tick with it, so
// the stamp itself is only stored here, never compared.
localparam [1:0] STEP_SAME = 2'd0;
localparam [1:0] STEP_NEXT = 2'd1;
localparam [1:0] STEP_SKIP = 2'd2;

wire [11:0] stamp_p1  = (in_stamp == ORBIT - 12'd1) ? 12'd0 : in_stamp + 12'd1;
wire        tick_new  = chr_tick & (wr_first | (stamp_step != STEP_SAME));
wire        tick_one  = ~wr_first & (stamp_step == STEP_NEXT);
wire        tick_two  = ~wr_first & (stamp_step == STEP_SKIP);
wire        ev_err    = |lane_err | |lane_dead;
wire        ev_unsync = ~synced;

// The first of the two entries of a skip is written while skip_pend is set,
// one below wr_c. A break entry is written one cycle late, at wr_c.
wire [6:0] tab_waddr = wr_c[6:0] - {6'd0, skip_pend};
wire [9:0] pub_next  = pub_c + 10'd1;

wire       tick_brk        = ~(tick_one | tick_two);
wire [6:0] wr_err_next    = wr_err_age + {6'd0, wr_err_age != 7'd127};
wire [6:0] wr_unsync_next = wr_unsync_age + {6'd0, wr_unsync_age != 7'd127};

integer l1;
always @(posedge clk_lane or posedge lrst) begin
    if (lrst) begin
        in_valid   <= 8'd0;
        in_stamp   <= 12'd0;
        wr_c       <= 10'd0;
        stamp_p1r  <= 12'd1;
        wr_first   <= 1'b1;
        wp         <= {8{RING_FIRST}};
        skip_pend  <= 1'b0;
        brk_pend   <= 1'b0;
        acc_err    <= 1'b0;
        acc_unsync <= 1'b0;
        wr_err_age    <= 7'd127;
        wr_unsync_age <= 7'd127;
        tab_we     <= 1'b0;
        tab_wdata  <= 87'd0;
        pub_c      <= 10'd0;
        pub_gray   <= 10'd0;
    end else begin
        in_valid <= chr_tick ? word_valid : 8'd0;
        if (chr_tick)
            in_stamp <= stamp;

        stamp_p1r  <= stamp_p1;
        tab_we     <= 1'b0;
        acc_err    <= acc_err | ev_err;
        acc_unsync <= acc_unsync | ev_unsync;

        // A stamp step of two is the orbit wrap that skips 3563. The
        // skipped crossing still gets its entry, one cycle later and with
        // the same pointers, so that crossing counts and stamps stay in step.
        if (skip_pend) begin
            tab_we           <= 1'b1;
            tab_wdata[86:72] <= {3'b000, in_stamp};
            skip_pend        <= 1'b0;
            wr_err_age       <= wr_err_next;
            wr_unsync_age    <= wr_unsync_next;
        end

        // An entry is formed with the stamp that follows the previous one.
        // A break entry takes the new stamp one cycle later and is written
        // then, which keeps the stamp input out of the data path.
        // The unsync age of a break entry is cleared here too, which keeps
        // the step input off the age's data input.
        if (brk_pend) begin
            tab_we           <= 1'b1;
            tab_wdata[83:72] <= in_stamp;
            brk_pend         <= 1'b0;
            wr_unsync_age    <= 7'd0;
        end

        // The entry is loaded at every tick, to keep tick_new off the enable
        // of its 87 flops, and written only when the stamp changed.
        if (chr_tick)
            tab_wdata  <= {tick_brk, acc_unsync, acc_err, stamp_p1r, wp};

        if (tick_new) begin
            tab_we     <= tick_one | tick_two;
            brk_pend   <= ~(tick_one | tick_two);
            acc_err    <= ev_err;
            acc_unsync <= ev_unsync;
            wr_err_age    <= acc_err ? 7'd0 : wr_err_next;
            wr_unsync_age <= acc_unsync ? 7'd0 : wr_unsync_next;
            wr_c       <= wr_c + {8'd0, tick_two, ~tick_two};
            wr_first   <= 1'b0;
            skip_pend  <= tick_two;
        end

        for (l1 = 0; l1 < 8; l1 = l1 + 1)
            if (in_valid[l1])
                wp[9*l1 +: 9] <= ring_next(wp[9*l1 +: 9]);

        // publish each entry as it is written
        if (tab_we) begin
            pub_c    <= pub_next;
            pub_gray <= pub_next ^ (pub_next >> 1);
        end
    end
end

`ifndef SYNTHESIS
// The step sent with a tick is the step from the stamp of the previous tick
wire [11:0] check_p2 = (stamp_p1r == ORBIT - 12'd1) ? 12'd0 : stamp_p1r + 12'd1;
wire [1:0]  check_step = (stamp == in_stamp)  ? STEP_SAME :
                         (stamp == stamp_p1r) ? STEP_NEXT :
                         (stamp == check_p2)  ? STEP_SKIP : 2'd3;
always @(posedge clk_lane)
    if (chr_tick && !wr_first && stamp_step !== check_step) begin
        $display("ERROR mdt_matcher: stamp step %0d from stamp %0d to %0d, expected %0d, at %0t",
                 stamp_step, in_stamp, stamp, check_step, $time);
        $finish;
    end

// The ring write of a word comes one cycle after its tick
reg [255:0] tick_data;
integer l2;
always @(posedge clk_lane) begin
    tick_data <= word_data;
    for (l2 = 0; l2 < 8; l2 = l2 + 1)
        if (in_valid[l2] && word_data[32*l2 +: 32] !== tick_data[32*l2 +: 32])
            $display("ERROR mdt_matcher: word_data of lane %0d changed in the cycle after its tick at %0t",
                     l2, $time);
end
`endif

// ---------------------------------------------------------------------------
// Rings and pointer table

wire [7:0]   rd_re;
wire [71:0]  rd_addr;
wire [287:0] rd_data;

genvar g;
generate
    for (g = 0; g < 8; g = g + 1) begin : ring
        mdt_matcher_ram #(.AW(9), .DW(36)) ram (
            .wclk  (clk_lane),
            .we    (in_valid[g] & ~lrst),
            .waddr (wp[9*g +: 9]),
            .wdata ({wr_c, word_data[32*g+23 +: 9], word_data[32*g +: 17]}),
            .rclk  (clk_proc),
            .re    (rd_re[g]),
            .raddr (rd_addr[9*g +: 9]),
            .rdata (rd_data[36*g +: 36])
        );
    end
endgenerate

wire        tab_re;
wire [6:0]  tab_raddr;
wire [100:0] tab_rdata;

// The ages are written straight from their registers, which hold the
// entry's values from its tick until it is written.
mdt_matcher_ram #(.AW(7), .DW(101)) table_ram (
    .wclk  (clk_lane),
    .we    (tab_we),
    .waddr (tab_waddr),
    .wdata ({wr_unsync_age, wr_err_age, tab_wdata}),
    .rclk  (clk_proc),
    .re    (tab_re),
    .raddr (tab_raddr),
    .rdata (tab_rdata)
);

// ---------------------------------------------------------------------------
// Processing side: entry loader

reg  [9:0] pub_s1;
reg  [9:0] pub_s2;
reg  [1:0] synced_s;
always @(posedge clk_proc or posedge prst)
    if (prst) begin
        pub_s1   <= 10'd0;
        pub_s2   <= 10'd0;
        synced_s <= 2'b00;
    end else begin
        pub_s1   <= pub_gray;
        pub_s2   <= pub_s1;
        synced_s <= {synced_s[0], synced};
    end

wire synced_p = synced_s[1];

reg [9:0] pub_bin;
integer b1;
always @* begin
    pub_bin[9] = pub_s2[9];
    for (b1 = 8; b1 >= 0; b1 = b1 - 1)
        pub_bin[b1] = pub_bin[b1+1] ^ pub_s2[b1];
end

// slot state
localparam [1:0] ST_IDLE = 2'd0, ST_COLLECT = 2'd1, ST_LATE = 2'd2;
reg  [1:0]  state    [0:3];
reg  [9:0]  c_s      [0:3];
reg  [6:0]  b_rel    [0:3];     // live boundary minus window start, clamped to 0..127
reg  [9:0]  c_end    [0:3];
reg  [11:0] n_bcid   [0:3];
reg  [10:0] win      [0:3];
reg  [6:0]  ld_lim   [0:3];     // L + D
reg  [35:0] tube_lo;
reg  [35:0] tube_hi;
reg  [3:0]  force_end;
reg  [3:0]  win_open;
reg  [3:0]  end_seen;
reg  [3:0]  late_seen;
reg  [3:0]  flag_late;
reg  [3:0]  flag_err;
reg  [3:0]  flag_unsync;

reg  [9:0]  ld_asked;
reg  [9:0]  ld_up;            // ld_asked + 1
reg  [9:0]  ld_back2;         // ld_asked - 2
reg  [9:0]  ld_gray;
reg         ld_land;
reg  [9:0]  c_live;
reg  [11:0] s_live;
reg  [71:0] limit;
reg         base_ok;
reg  [6:0]  valid_age;        // saturates at AGE_MAX
reg  [9:0]  oldest;           // c_live - valid_age
reg  [6:0]  err_age;
reg  [6:0]  unsync_age;
reg  [3:0]  end_wait;         // window end entry still to be read
reg  [3:0]  end_fly;
reg  [3:0]  end_back;
reg         end_err;
reg         end_unsync;

// pass control
reg  [3:0]  hist_wait;
reg  [9:0]  hist_first;
reg         start_req;
reg         start_fly;
reg  [71:0] start_ptr;
reg  [3:0]  pass_now;
reg         pass_run;
reg         pass_filt;
reg  [9:0]  pass_block;
wire [3:0]  pass_take = (!pass_run && !start_req && !start_fly) ? hist_wait : 4'd0;
wire        pass_go   = pass_take != 4'd0;

// The loader holds at a region's last entry, or as soon as a region has
// passed it, until the readers have caught up, so that hit_done and
// rgn_final find a quiet moment even under full traffic. It never holds
// while the region still waits for history, nor once it trails the lane
// side by 16 entries, so the table can never be overrun. That distance is
// registered (far_behind), one cycle late, because the Gray decode and the
// subtraction would otherwise sit in front of the read enable. The late
// window ends two entries after the window, so ld_asked - 2 is compared
// with c_end. ld_asked - 2, ld_asked + 1 and the Gray code of ld_asked are
// kept in registers of their own to keep adders out of the read enable and
// the table address.
/* verilator lint_off UNUSEDSIGNAL */
wire [9:0] ld_ahead = pub_bin - ld_asked;
/* verilator lint_on UNUSEDSIGNAL */
reg        far_behind;
reg freeze;
integer s1;
always @* begin
    freeze = 1'b0;
    for (s1 = 0; s1 < 4; s1 = s1 + 1)
        if (!force_end[s1] && !hist_wait[s1] && !pass_now[s1] &&
            ((state[s1] == ST_COLLECT && (ld_asked == c_end[s1] || end_seen[s1])) ||
             (state[s1] == ST_LATE && (ld_back2 == c_end[s1] || late_seen[s1]))))
            freeze = 1'b1;
    if (far_behind)
        freeze = 1'b0;
end

// The start pointers of a pass are read when a region asks for it, not when
// the pass begins, so a pass that waits behind a long one still finds its
// table entry in place.
// Window end reads, lowest slot first
wire       end_any  = end_wait != 4'd0;
wire [1:0] end_slot = end_wait[0] ? 2'd0 : end_wait[1] ? 2'd1 : end_wait[2] ? 2'd2 : 2'd3;
wire [3:0] end_pick = end_any ? (4'b0001 << end_slot) : 4'd0;
wire [6:0] end_addr = c_end[end_slot][6:0];
reg  [1:0] end_fly_slot;
wire [6:0] end_lim  = ld_lim[end_fly_slot];

wire ld_read = (ld_gray != pub_s2) & ~freeze & ~start_req & ~end_any;     // compared in Gray code
assign tab_re   = ld_read | start_req | end_any;
assign tab_raddr = start_req ? hist_first[6:0] : end_any ? end_addr : ld_up[6:0];

wire [6:0]  e_unsync_age = tab_rdata[100:94];
wire [6:0]  e_err_age    = tab_rdata[93:87];
wire        e_brk        = tab_rdata[86];
wire        e_unsync     = tab_rdata[85] | e_brk;
wire        e_err        = tab_rdata[84];
wire [11:0] e_stamp      = tab_rdata[83:72];

always @(posedge clk_proc or posedge prst) begin
    if (prst) begin
        ld_asked   <= 10'd0;
        ld_up      <= 10'd1;
        ld_back2   <= 10'h3fe;
        ld_gray    <= 10'd0;
        far_behind <= 1'b0;
        ld_land    <= 1'b0;
        c_live     <= 10'd0;
        s_live     <= 12'd0;
        limit      <= {8{RING_FIRST}};
        base_ok    <= 1'b0;
        valid_age  <= 7'd0;
        oldest     <= 10'd0;
        err_age    <= 7'd127;
        unsync_age <= 7'd127;
    end else begin
        ld_land    <= ld_read;
        far_behind <= ld_ahead[9:4] != 6'd0;
        if (ld_read) begin
            ld_asked <= ld_up;
            ld_up    <= ld_up + 10'd1;
            ld_back2 <= ld_back2 + 10'd1;
            ld_gray  <= ld_up ^ (ld_up >> 1);
        end
        // In the landing cycle ld_asked is the entry that lands, so the
        // slots compare their crossings with ld_asked and ld_back2 there.
        if (ld_land) begin
            c_live     <= ld_asked;
            s_live     <= e_stamp;
            limit      <= tab_rdata[71:0];
            base_ok    <= 1'b1;
            valid_age  <= e_brk ? 7'd0 : valid_age + {6'd0, valid_age != AGE_MAX};
            oldest     <= e_brk ? ld_asked : oldest + {9'd0, valid_age == AGE_MAX};
            err_age    <= e_err_age;
            unsync_age <= e_unsync_age;
        end
    end
end

// ---------------------------------------------------------------------------
// Region setup pipeline

// The bcid and tube range go straight to the slot registers. The pipeline
// only carries the crossing arithmetic.
reg         o1_v, o2_v, o3_v;
reg  [1:0]  o1_slot, o2_slot, o3_slot;
reg  [9:0]  o1_c, o2_c;
reg         o1_base, o2_base, o3_base;
reg         o1_bad, o2_bad;
reg  [13:0] o1_raw;
reg  [11:0] o2_q;
reg         o3_far;
reg  [9:0]  o3_cs, o3_cend;

// q = (S - N - P) mod 3564, taken between -1782 and 1781. P is not reduced
// modulo 3564 first, because S - N - P stays above -7128 - 1782 for every
// 12-bit P and the fix below covers that range.
wire [13:0] o1_fix = above14(-14'sd5346, o1_raw) ? 14'd7128 :
                     above14(-14'sd1782, o1_raw) ? 14'd3564 :
                     above14(o1_raw, 14'sd1781)  ? -14'd3564 : 14'd0;
// After the fix q lies between -1782 and 1781, so 12 bits hold it.
/* verilator lint_off UNUSEDSIGNAL */
wire [13:0] o2_sum = o1_raw + o1_fix;
/* verilator lint_on UNUSEDSIGNAL */
wire [13:0] o2_qx  = {{2{o2_q[11]}}, o2_q};
wire        o2_far = above14(o2_qx, FAR) || above14(-FAR, o2_qx) || o2_bad;
wire [9:0]  o2_ct  = o2_c - o2_q[9:0];

// The region's crossing counts take three cycles from rgn_open, and the
// slot becomes active in the fourth (the o3 registers).
always @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
        {o1_v, o2_v, o3_v} <= 3'd0;
    end else begin
        o1_v    <= rgn_open;
        o1_slot <= rgn_slot;
        o1_c    <= c_live;
        o1_base <= base_ok;
        o1_bad  <= above12(rgn_bcid, ORBIT - 12'd1);
        o1_raw  <= {2'b00, s_live} - {2'b00, rgn_bcid} - {2'b00, cfg_pt_latency};

        o2_v    <= o1_v;
        o2_slot <= o1_slot;
        o2_c    <= o1_c;
        o2_base <= o1_base;
        o2_bad  <= o1_bad;
        o2_q    <= o2_sum[11:0];

        o3_v     <= o2_v;
        o3_slot  <= o2_slot;
        o3_base  <= o2_base;
        o3_far   <= o2_far;
        o3_cs    <= o2_ct - {4'd0, cfg_lookback};
        o3_cend  <= o2_ct + {5'd0, cfg_deadline};
    end
end

// A slot may be opened while it still serves its previous region. The open
// ends that region at once, and from the open until the new region is
// active every word of the slot still in the readers, the merge or the
// filter is dropped (slot_keep low).
wire [3:0] open_now = rgn_open ? (4'b0001 << rgn_slot) : 4'b0000;
wire [3:0] slot_keep;

// activation
wire [9:0] act_age   = c_live - o3_cs;
wire       act_past  = (act_age != 10'd0) & ~act_age[9];
// act_clip, act_err and act_unsync count only where the region has a past
// (act_age from 1 to 511), so their compares take 7 bits and a range bit.
wire       act_far   = act_age[8:7] != 2'd0;
wire       act_clip  = act_far | above12({5'd0, act_age[6:0]}, {5'd0, valid_age});
wire [9:0] act_seff  = act_clip ? oldest : o3_cs;
wire [6:0] act_brel  = act_age[9] ? 7'd0 : (act_age[8:7] != 2'd0) ? 7'd127 : act_age[6:0];

// Only the sign of these modular differences is used.
/* verilator lint_off UNUSEDSIGNAL */
wire [9:0] first_gap = act_seff - hist_first;
/* verilator lint_on UNUSEDSIGNAL */

// Entry flags already loaded count if the entry lies after the window start
// and not after the window end. The window end and the late window end have
// been loaded once c_live, or the entry landing now, reaches them.
// Where the latest err or unsync entry lies beyond a window end that has been
// loaded, the ages alone cannot tell whether an earlier entry of the window
// had the flag. The entry of the window end is read again then, and its own
// ages decide (act_reread).
wire [9:0] act_late0 = c_live - o3_cend;
wire       act_open0 = act_late0[9];
wire       late_far  = act_late0[8:7] != 2'd0;
wire       act_end   = ~act_late0[9] | (ld_land & (ld_asked == o3_cend));
wire       act_lend  = ~act_late0[9] & ((act_late0[8:1] != 8'd0) | (ld_land & act_late0[0]));
wire       act_shut  = ~act_late0[9] & (act_late0[8:1] != 8'd0);

wire       act_ok    = o3_base & base_ok & ~o3_far & ~lane_down & synced_p;
wire       act_hist  = act_ok & act_past;
wire       err_ended    = ~late_far & ~above12({5'd0, act_late0[6:0]}, {5'd0, err_age});
wire       unsync_ended = ~late_far & ~above12({5'd0, act_late0[6:0]}, {5'd0, unsync_age});
wire       act_err   = act_past & (err_age != 7'd127) &
                       (act_far | above12({5'd0, act_age[6:0]}, {5'd0, err_age})) &
                       (act_open0 | err_ended);
// A window that starts before the last break entry reaches back over the
// break, whose entry carries brk: either the break lies in the window, or
// the whole window lies before it, where C no longer follows the stamp.
wire       act_overbrk = act_past & act_clip & (valid_age != AGE_MAX);
wire       act_unsync = ~o3_base | ~base_ok | ~synced_p | lane_down | (unsync_age == 7'd0) | act_overbrk |
                        (act_past & (unsync_age != 7'd127) &
                         (act_far | above12({5'd0, act_age[6:0]}, {5'd0, unsync_age})) &
                         (act_open0 | unsync_ended));
wire       act_reread = act_ok & ~act_open0 & ~late_far & (~err_ended | ~unsync_ended) &
                        ~above12({5'd0, act_late0[6:0]}, {5'd0, valid_age});
wire       act_entry = ld_land & ~act_age[9] & act_open0;
wire [3:0] act_pulse = o3_v ? (4'b0001 << o3_slot) : 4'b0000;

// ---------------------------------------------------------------------------
// Lane readers

wire [3:0]   slot_act;
reg  [3:0]   at_close;
reg  [2:0]   f1_lane;
reg  [3:0]   f2_beyond;
wire [7:0]   caught;
wire [7:0]   hist_busy;
wire [31:0]  lane_busy;
wire [7:0]   fmt_err;
wire [31:0]  out_pend;
wire [7:0]   out_hist;
wire [287:0] out_word;
reg  [7:0]   out_take;

generate
    for (g = 0; g < 4; g = g + 1) begin : act
        assign slot_act[g]  = (state[g] != ST_IDLE) & ~force_end[g];
        assign slot_keep[g] = (state[g] != ST_IDLE) & ~open_now[g];
    end
    for (g = 0; g < 8; g = g + 1) begin : lane
        mdt_matcher_reader reader (
            .clk        (clk_proc),
            .rst        (prst),
            .ram_re     (rd_re[g]),
            .ram_raddr  (rd_addr[9*g +: 9]),
            .ram_rdata  (rd_data[36*g +: 36]),
            .live_limit (limit[9*g +: 9]),
            .slot_act   (slot_act),
            .slot_open  (act_pulse),
            .slot_keep  (slot_keep),
            .slot_cut   (f1_lane == g ? f2_beyond : 4'd0),
            .slot_shut  (act_shut),
            .slot_stop  (at_close),
            .tube_lo    (tube_lo),
            .tube_hi    (tube_hi),
            .pass_go    (pass_go),
            .pass_start (start_ptr[9*g +: 9]),
            .pass_slots (pass_now),
            .pass_filt  (pass_filt),
            .pass_block (pass_block),
            .caught_up  (caught[g]),
            .hist_busy  (hist_busy[g]),
            .slot_busy  (lane_busy[4*g +: 4]),
            .fmt_err    (fmt_err[g]),
            .out_pend   (out_pend[4*g +: 4]),
            .out_hist   (out_hist[g]),
            .out_word   (out_word[36*g +: 36]),
            .out_take   (out_take[g])
        );
    end
endgenerate

// ---------------------------------------------------------------------------
// Merge and window filter

reg  [2:0]  rr_last;          // last winner
reg  [7:0]  req;
reg  [7:0]  m_one;
reg  [3:0]  m_pend;
reg  [3:0]  pick_pend;
reg  [36:0] m_pick;

// round robin, the last winner has the lowest priority
wire [7:0] rr_above = 8'hfe << rr_last;
wire [7:0] req_hi   = req & rr_above;
reg  [7:0] one_hi;
reg  [7:0] one_all;
integer l6;
always @* begin
    one_hi[0]  = req_hi[0];
    one_all[0] = req[0];
    for (l6 = 1; l6 < 8; l6 = l6 + 1) begin
        one_hi[l6]  = req_hi[l6] & ~|(req_hi & ~(8'hff << l6));
        one_all[l6] = req[l6] & ~|(req & ~(8'hff << l6));
    end
end
wire [7:0] pick_one = (req_hi != 8'd0) ? one_hi : one_all;
wire [2:0] pick_lane = {pick_one[7] | pick_one[6] | pick_one[5] | pick_one[4],
                        pick_one[7] | pick_one[6] | pick_one[3] | pick_one[2],
                        pick_one[7] | pick_one[5] | pick_one[3] | pick_one[1]};

// The pick is registered (m_one) and the word is selected one cycle after
// the take, straight into the first filter stage. The reader loads its next
// word only in that cycle, so its output register still holds the taken
// word. This keeps the 37-bit select off the arbiter path without adding a
// cycle.
integer l3;
always @* begin
    for (l3 = 0; l3 < 8; l3 = l3 + 1)
        req[l3] = out_pend[4*l3 +: 4] != 4'd0;
    out_take  = pick_one;
    pick_pend = 4'd0;
    m_pick    = 37'd0;
    for (l3 = 0; l3 < 8; l3 = l3 + 1) begin
        pick_pend = pick_pend | ({4{out_take[l3]}} & out_pend[4*l3 +: 4]);
        m_pick    = m_pick | ({37{m_one[l3]}} & {out_hist[l3], out_word[36*l3 +: 36]});
    end
end

wire        m_hist = m_pick[36];
wire [35:0] m_word = m_pick[35:0];

// filter stage 1: crossing offset e = bcid - N with the orbit wrap folded
// in, and the window position u of the arrival tag
reg  [3:0]  f1_valid;
reg  [3:0]  f1_beyond;
reg  [3:0]  f1_sact;
reg  [3:0]  f1_hist;
reg  [3:0]  f1_fmt;
reg  [8:0]  f1_tube;
reg  [4:0]  f1_fine;
reg  [3:0]  f1_ein;
reg  [5:0]  f1_e6  [0:3];
reg  [3:0]  f1_uin;
reg  [6:0]  f1_u   [0:3];

// With e = bcid - N below zero the orbit wrap adds 3564, which is 44
// modulo 64, and e + 3564 < 64 means e < -3500.
reg  [12:0] m_ea   [0:3];
reg  [9:0]  m_u    [0:3];
integer s2;
always @*
    for (s2 = 0; s2 < 4; s2 = s2 + 1) begin
        m_ea[s2] = {1'b0, m_word[16:5]} - {1'b0, n_bcid[s2]};
        m_u[s2]  = m_word[35:26] - c_s[s2];
    end

integer s3;
always @(posedge clk_proc or posedge prst) begin
    if (prst) begin
        rr_last  <= 3'd7;
        m_one    <= 8'd0;
        m_pend   <= 4'd0;
        f1_valid  <= 4'd0;
        f1_lane   <= 3'd0;
        f1_beyond <= 4'd0;
        f1_sact   <= 4'd0;
        f1_hist   <= 4'd0;
        f1_fmt    <= 4'd0;
        f1_tube   <= 9'd0;
        f1_fine   <= 5'd0;
        f1_ein    <= 4'd0;
        f1_uin    <= 4'd0;
        for (s3 = 0; s3 < 4; s3 = s3 + 1) begin
            f1_e6[s3] <= 6'd0;
            f1_u[s3]  <= 7'd0;
        end
    end else begin
        if (req != 8'd0)
            rr_last <= pick_lane;
        m_one  <= pick_one;
        m_pend <= pick_pend & slot_keep;

        f1_valid <= m_pend;
        f1_lane  <= rr_last;
        f1_sact  <= slot_act;
        f1_tube  <= m_word[25:17];
        f1_fine  <= m_word[4:0];
        for (s3 = 0; s3 < 4; s3 = s3 + 1) begin
            f1_hist[s3]   <= m_hist;
            f1_fmt[s3]    <= ~above12({3'd0, m_word[25:17]}, 12'd431) &
                             ~above12(m_word[16:5], ORBIT - 12'd1);
            f1_e6[s3]     <= {plus44(m_ea[s3][12], m_ea[s3][5:2]), m_ea[s3][1:0]};
            f1_ein[s3]    <= m_ea[s3][12] ? above14(-14'sd3500, {m_ea[s3][12], m_ea[s3]})
                                          : (m_ea[s3][11:6] == 6'd0);
            f1_uin[s3]    <= m_u[s3][9:7] == 3'd0;
            f1_beyond[s3] <= ~m_u[s3][9] & (m_u[s3][8:7] != 2'd0);    // u from 128 to 511
            f1_u[s3]      <= m_u[s3][6:0];
        end
    end
end

// filter stage 2: d = 32 e + fine below W, the tag inside the window or the
// late window, and a live word from the live boundary on, a history word
// only before it
reg  [7:0]  f2_lim [0:3];
reg  [3:0]  f2_in;
reg  [3:0]  f2_hit;
reg  [3:0]  f2_late;
integer s4;
always @* begin
    for (s4 = 0; s4 < 4; s4 = s4 + 1) begin
        f2_lim[s4]  = {1'b0, f1_u[s4]} - {1'b0, ld_lim[s4]};
        f2_in[s4]   = f1_valid[s4] & f1_fmt[s4] & f1_ein[s4] & f1_uin[s4] &
                      ({f1_e6[s4], f1_fine} < win[s4]) &
                      (f1_hist[s4] ^ ~above12({5'd0, b_rel[s4]}, {5'd0, f1_u[s4]}));
        f2_hit[s4]  = f2_in[s4] & f2_lim[s4][7];
        f2_late[s4] = f2_in[s4] & ~f2_lim[s4][7] & (f2_lim[s4][6:1] == 6'd0);
    end
end

// Live reads of a slot stop at the end of its late window. Normally the
// loader holds at that entry, and a lane that has caught up with the live
// limit then stops there (at_close). Where the loader has moved on, any live
// word of the lane that the filter finds beyond the late window stops the
// lane, whether or not the word was meant for the slot. A region that opens
// once its late window end has been loaded takes no live words at all
// (act_shut), and one that opens while that entry lands stops at it.
integer s9;
always @*
    for (s9 = 0; s9 < 4; s9 = s9 + 1)
        f2_beyond[s9] = (f1_valid != 4'd0) & ~f1_hist[s9] & f1_sact[s9] &
                        (f1_beyond[s9] | (f1_uin[s9] & ~f2_lim[s9][7] & (f2_lim[s9][6:1] != 6'd0)));

integer s10;
always @(posedge clk_proc or posedge prst)
    if (prst)
        at_close <= 4'd0;
    else
        for (s10 = 0; s10 < 4; s10 = s10 + 1)
            if (open_now[s10])
                at_close[s10] <= 1'b0;
            else if (ld_land)
                at_close[s10] <= (slot_act[s10] & (ld_back2 == c_end[s10])) |
                                 (act_pulse[s10] & (ld_back2 == o3_cend));

wire [3:0] late_hit = f2_late & ~{4{lane_down}};
reg  [3:0] hit_reg;
reg  [3:0] done_reg;
reg  [3:0] final_reg;
integer s5;
always @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
        hit_reg  <= 4'd0;
        hit_tube <= 36'd0;
        hit_d    <= 68'd0;
    end else begin
        hit_reg <= f2_hit & ~{4{lane_down}} & slot_keep;
        for (s5 = 0; s5 < 4; s5 = s5 + 1) begin
            hit_tube[9*s5 +: 9] <= f1_tube;
            hit_d[17*s5 +: 17]  <= {6'd0, f1_e6[s5], f1_fine};
        end
    end
end

// ---------------------------------------------------------------------------
// Slot state and completion

reg [3:0] busy;
integer l4, s6;
always @* begin
    for (s6 = 0; s6 < 4; s6 = s6 + 1) begin
        busy[s6] = m_pend[s6] | f1_valid[s6] | end_wait[s6] | end_fly[s6] | end_back[s6];
        for (l4 = 0; l4 < 8; l4 = l4 + 1)
            busy[s6] = busy[s6] | lane_busy[4*l4 + s6];
    end
end

// Entry flags of the table reach flag_err and flag_unsync through one gate.
// The table EBR has a 4.1 ns clock to output, so everything else is
// prepared beside it (keep and take terms).
reg [3:0] err_keep;
reg [3:0] unsync_keep;
reg [3:0] err_take;
reg [3:0] unsync_take;
integer s11;
always @* begin
    for (s11 = 0; s11 < 4; s11 = s11 + 1) begin
        err_keep[s11]    = flag_err[s11];
        unsync_keep[s11] = flag_unsync[s11];
        err_take[s11]    = 1'b0;
        unsync_take[s11] = 1'b0;
        if (act_pulse[s11]) begin
            err_keep[s11]    = act_err;
            unsync_keep[s11] = act_unsync & ~o3_far;
            err_take[s11]    = act_entry;
            unsync_take[s11] = act_entry & ~o3_far;
        end else if (state[s11] != ST_IDLE) begin
            err_take[s11]    = ld_land & (state[s11] == ST_COLLECT) & ~end_seen[s11] & win_open[s11];
            unsync_take[s11] = err_take[s11];
            if (!err_take[s11] && (lane_down || !synced_p))
                unsync_keep[s11] = 1'b1;
        end
    end
end

wire       all_caught = &caught;
wire       ld_idle    = ~ld_land & ~ld_read;

integer s7;
always @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
        for (s7 = 0; s7 < 4; s7 = s7 + 1) begin
            state[s7]   <= ST_IDLE;
            c_s[s7]     <= 10'd0;
            b_rel[s7]   <= 7'd0;
            c_end[s7]   <= 10'd0;
            n_bcid[s7]  <= 12'd0;
            win[s7]     <= 11'd0;
            ld_lim[s7]  <= 7'd0;
        end
        tube_lo      <= 36'd0;
        tube_hi      <= 36'd0;
        force_end    <= 4'd0;
        win_open     <= 4'd0;
        end_seen     <= 4'd0;
        late_seen    <= 4'd0;
        flag_late    <= 4'd0;
        flag_err     <= 4'd0;
        flag_unsync  <= 4'd0;
        hist_wait    <= 4'd0;
        end_wait     <= 4'd0;
        end_fly      <= 4'd0;
        end_fly_slot <= 2'd0;
        end_back     <= 4'd0;
        end_err      <= 1'b0;
        end_unsync   <= 1'b0;
        hist_first   <= 10'd0;
        start_req    <= 1'b0;
        start_fly    <= 1'b0;
        start_ptr    <= 72'd0;
        done_reg     <= 4'd0;
        final_reg    <= 4'd0;
        rgn_unsync   <= 4'd0;
    end else begin
        done_reg   <= 4'd0;
        final_reg  <= 4'd0;
        hist_wait  <= hist_wait & ~pass_take;

        // The window end entry is read after any pass start read. Its ages
        // count from the window end, so an err or unsync entry of the window
        // shows as an age below L + D.
        // A slot opened again drops the window end read of its old region.
        end_fly    <= (start_req ? 4'd0 : end_pick) & ~open_now;
        end_fly_slot <= end_slot;
        end_wait   <= ((end_wait & ~(start_req ? 4'd0 : end_pick)) | (act_reread ? act_pulse : 4'd0)) & ~open_now;
        end_back   <= end_fly & ~open_now;
        end_err    <= above12({5'd0, end_lim}, {5'd0, e_err_age});
        end_unsync <= above12({5'd0, end_lim}, {5'd0, e_unsync_age});

        // the oldest start among the regions waiting for a pass
        start_fly <= start_req;
        if (start_fly)
            start_ptr <= tab_rdata[71:0];
        start_req <= 1'b0;
        if (o3_v && act_hist && ((hist_wait & ~pass_take) == 4'd0 || first_gap[9])) begin
            hist_first <= act_seff;
            start_req  <= 1'b1;
        end
        if (lane_down) begin
            start_req <= 1'b0;
            start_fly <= 1'b0;
        end

        for (s7 = 0; s7 < 4; s7 = s7 + 1) begin
            flag_err[s7]    <= err_keep[s7] | (err_take[s7] & e_err) | (end_back[s7] & end_err);
            flag_unsync[s7] <= unsync_keep[s7] | (unsync_take[s7] & e_unsync) |
                               (end_back[s7] & end_unsync);

            if (open_now[s7]) begin
                n_bcid[s7]         <= rgn_bcid;
                tube_lo[9*s7 +: 9] <= rgn_tube_lo;
                tube_hi[9*s7 +: 9] <= rgn_tube_hi;
            end

            if (act_pulse[s7]) begin
                state[s7]       <= ST_COLLECT;
                c_s[s7]         <= o3_cs;
                b_rel[s7]       <= act_brel;
                c_end[s7]       <= o3_cend;
                win[s7]         <= cfg_window;
                ld_lim[s7]      <= {1'b0, cfg_lookback} + {2'd0, cfg_deadline};
                force_end[s7]   <= ~act_ok;
                win_open[s7]    <= ~act_age[9] | (ld_land & (ld_asked == o3_cs));
                end_seen[s7]    <= act_end;
                late_seen[s7]   <= act_lend;
                flag_late[s7]   <= 1'b0;
                hist_wait[s7]   <= act_hist;
            end else if (state[s7] != ST_IDLE) begin
                if (lane_down | ~synced_p) begin
                    force_end[s7]   <= 1'b1;
                    hist_wait[s7]   <= 1'b0;
                end

                if (ld_land) begin
                    if (ld_asked == c_end[s7])
                        end_seen[s7] <= 1'b1;
                    if (ld_back2 == c_end[s7])
                        late_seen[s7] <= 1'b1;
                end

                // entry flags inside the window
                if (ld_land && state[s7] == ST_COLLECT && !end_seen[s7]) begin
                    if (!win_open[s7] && ld_asked == c_s[s7])
                        win_open[s7] <= 1'b1;
                end

                if (late_hit[s7])
                    flag_late[s7] <= 1'b1;

                if (state[s7] == ST_COLLECT && !busy[s7] && !hist_wait[s7] && !pass_now[s7] &&
                    (force_end[s7] || (end_seen[s7] && all_caught && ld_idle))) begin
                    state[s7]    <= ST_LATE;
                    done_reg[s7] <= 1'b1;
                end

                if (state[s7] == ST_LATE && !busy[s7] && !late_hit[s7] &&
                    (force_end[s7] || (late_seen[s7] && all_caught && ld_idle))) begin
                    state[s7]        <= ST_IDLE;
                    force_end[s7]    <= 1'b0;
                    final_reg[s7]    <= 1'b1;
                    rgn_unsync[s7]   <= flag_unsync[s7];
                end
            end

            // an open ends the slot's previous region, whatever its state
            if (open_now[s7]) begin
                state[s7]     <= ST_IDLE;
                hist_wait[s7] <= 1'b0;
                done_reg[s7]  <= 1'b0;
                final_reg[s7] <= 1'b0;
            end
        end
    end
end

// Outputs of the previous region are held back in the open cycle too
assign hit_valid = hit_reg & ~open_now;
assign hit_unmasked = hit_reg;
assign done_unmasked = done_reg;
assign final_unmasked = final_reg;
assign hit_done  = done_reg & ~open_now;
assign rgn_final = final_reg & ~open_now;

// The late and lane error flags no longer change once a slot reaches its
// final, so they are shown directly.
always @* begin
    rgn_late     = flag_late;
    rgn_lane_err = flag_err;
end

// The coarse bcid check of a pass is set up in the cycle after pass_go,
// before its first word leaves the ring. It is used only where every region
// of the pass lies in the same bcid block and no window can wrap the orbit
// (block 858 ends at bcid 3435, and block 858 + 31 ends at 3559).
// The blocks of the pass slots are ORed together. Where they differ, the OR
// differs from at least one of them, which clears pass_same.
reg  [9:0] pass_ref;
reg        pass_same;
integer s12;
always @* begin
    pass_ref = 10'd0;
    for (s12 = 0; s12 < 4; s12 = s12 + 1)
        pass_ref = pass_ref | ({10{pass_now[s12]}} & n_bcid[s12][11:2]);
    pass_same = 1'b1;
    for (s12 = 0; s12 < 4; s12 = s12 + 1)
        if (pass_now[s12] && n_bcid[s12][11:2] != pass_ref)
            pass_same = 1'b0;
end

always @(posedge clk_proc or posedge prst)
    if (prst) begin
        pass_filt  <= 1'b0;
        pass_block <= 10'd0;
    end else begin
        pass_filt  <= pass_same & ~above12({2'd0, pass_ref}, 12'd858);
        pass_block <= pass_ref;
    end

// history passes
always @(posedge clk_proc or posedge prst) begin
    if (prst) begin
        pass_now <= 4'd0;
        pass_run <= 1'b0;
    end else if (pass_go) begin
        pass_now <= pass_take & ~open_now;
        pass_run <= 1'b1;
    end else if (pass_run && hist_busy == 8'd0) begin
        pass_now <= 4'd0;
        pass_run <= 1'b0;
    end else begin
        pass_now <= pass_now & ~open_now;
    end
end

// ---------------------------------------------------------------------------
// Monitor pulses

// Each counter holds the pulses still owed. The new events go in less the
// pulse sent now, which gives one adder per counter, and the event counts
// are formed as gates.
function [4:0] count_less1;     // set bits of x minus one, -1 for none
    input [7:0] x;
    reg a, b, c, ac, bc, cc, k0, odd, two, four;
    reg [3:0] n;
    begin
        a   = x[0] ^ x[1] ^ x[2];
        ac  = (x[0] & x[1]) | (x[0] & x[2]) | (x[1] & x[2]);
        b   = x[3] ^ x[4] ^ x[5];
        bc  = (x[3] & x[4]) | (x[3] & x[5]) | (x[4] & x[5]);
        c   = x[6] ^ x[7];
        cc  = x[6] & x[7];
        k0  = (a & b) | (a & c) | (b & c);
        odd = ac ^ bc ^ cc ^ k0;
        four = ac & bc & cc & k0;
        two  = ~four & ((ac & bc) | (ac & cc) | (ac & k0) | (bc & cc) | (bc & k0) | (cc & k0));
        n = {four, two, odd, a ^ b ^ c};
        count_less1 = {n == 4'd0, n[3] ^ (n[2:0] == 3'd0), n[2] ^ (n[1:0] == 2'd0), n[1] ^ ~n[0], ~n[0]};
    end
endfunction

reg  [5:0] late_cnt;
reg  [6:0] fmt_cnt;
reg  [4:0] late_new;          // late hits of the cycle before, minus one
reg        late_any;
wire [4:0] fmt_new = count_less1(fmt_err);

wire [6:0] late_next = {1'b0, late_cnt} + {{2{late_new[4]}}, late_new};
wire [7:0] fmt_next  = {1'b0, fmt_cnt} + {{3{fmt_new[4]}}, fmt_new};
wire       late_send = late_any | (late_cnt != 6'd0);
wire       fmt_send  = (fmt_err != 8'd0) | (fmt_cnt != 7'd0);

always @(posedge clk_proc or posedge rst_proc) begin
    if (rst_proc) begin
        late_cnt      <= 6'd0;
        late_new      <= 5'h1f;
        late_any      <= 1'b0;
        fmt_cnt       <= 7'd0;
        ev_late_hit   <= 1'b0;
        ev_format_err <= 1'b0;
    end else begin
        late_new      <= count_less1({4'd0, late_hit});
        late_any      <= late_hit != 4'd0;
        ev_late_hit   <= late_send;
        ev_format_err <= fmt_send;
        if (late_send)
            late_cnt <= late_next[6] ? 6'd63 : late_next[5:0];
        if (fmt_send)
            fmt_cnt <= fmt_next[7] ? 7'd127 : fmt_next[6:0];
    end
end

endmodule
