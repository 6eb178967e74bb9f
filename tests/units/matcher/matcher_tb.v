`timescale 1ps/1ps
// Hit matcher testbench with random stamped words, regions, resets and sync losses
module tb;

// configuration
reg  [11:0] cfg_p;
reg  [5:0]  cfg_l;
reg  [4:0]  cfg_d;
reg  [4:0]  dut_d;         // deadline seen by the matcher, normally cfg_d
reg  [10:0] cfg_w;
integer     seed;
integer     rate;          // percent chance per free tick that a lane sends
integer     run_cross;     // crossings to run
integer     scenario;
integer     g0;            // start offset in characters (orbit phase)
integer     wide;          // one region in this many covers the whole chamber, 0 for none
integer     stress;        // scenario 2 with wide regions
reg  [7:0]  dead_lanes;    // lanes held dead, scenario 5
integer     err_burst;     // scenario 5: a run of lane errors across the window end of every other region

// clocks
reg clk_lane = 0;
reg clk_proc = 0;
always #4167 clk_lane = ~clk_lane;
always #6233 clk_proc = ~clk_proc;

reg rst_lane, rst_proc;

// lane side stimulus
reg          chr_tick;
reg  [7:0]   word_valid;
reg  [255:0] word_data;
reg  [11:0]  stamp;
reg  [1:0]   stamp_step;
reg          synced;
reg  [7:0]   lane_dead;
reg  [7:0]   lane_err;

// proc side stimulus
reg          rgn_open;
reg  [1:0]   rgn_slot;
reg  [11:0]  rgn_bcid;
reg  [8:0]   rgn_tube_lo, rgn_tube_hi;

wire [3:0]   hit_valid;
wire [35:0]  hit_tube;
wire [67:0]  hit_d;
wire [3:0]   hit_done, rgn_final, rgn_late, rgn_lane_err, rgn_unsync;
wire         ev_late_hit, ev_format_err;

mdt_matcher dut (
    .clk_lane(clk_lane), .rst_lane(rst_lane), .chr_tick(chr_tick), .word_valid(word_valid),
    .word_data(word_data), .stamp(stamp), .stamp_step(stamp_step), .synced(synced), .lane_dead(lane_dead),
    .lane_err(lane_err), .clk_proc(clk_proc), .rst_proc(rst_proc), .cfg_pt_latency(cfg_p), .cfg_lookback(cfg_l),
    .cfg_deadline(dut_d), .cfg_window(cfg_w), .rgn_open(rgn_open), .rgn_slot(rgn_slot),
    .rgn_bcid(rgn_bcid), .rgn_tube_lo(rgn_tube_lo), .rgn_tube_hi(rgn_tube_hi),
    .hit_valid(hit_valid), .hit_tube(hit_tube), .hit_d(hit_d), .hit_done(hit_done),
    .rgn_final(rgn_final), .rgn_late(rgn_late), .rgn_lane_err(rgn_lane_err), .rgn_unsync(rgn_unsync),
    .ev_late_hit(ev_late_hit), .ev_format_err(ev_format_err));

integer errors = 0;
task fail(input [8*80-1:0] msg);
    begin
        errors = errors + 1;
        if (errors < 30)
            $display("FAIL %0s at %0t", msg, $time);
    end
endtask

// ---------------------------------------------------------------------------
// character grid and stamps
integer g_abs;             // character count since the grid origin
integer cross_abs;         // crossing count (absolute, never wraps)
integer tick_gap;
integer tick_cnt;
integer last_word [0:7];

function integer marker_of;   // first character of the orbit holding character c
    input integer c;
    integer k, m;
    begin
        k = (c * 10) / 42768;
        m = (42768 * k + 9) / 10;
        if (m > c) begin
            k = k - 1;
            m = (42768 * k + 9) / 10;
        end
        marker_of = m;
    end
endfunction

function integer stamp_of;
    input integer c;
    begin
        stamp_of = (5 * (c - marker_of(c))) / 6;
    end
endfunction

// word log
localparam MAXW = 200000;
reg  [11:0] w_stamp [0:MAXW-1];
reg  [8:0]  w_tube  [0:MAXW-1];
reg  [16:0] w_t     [0:MAXW-1];
integer     w_cross [0:MAXW-1];
real        w_time  [0:MAXW-1];
integer     w_count = 0;

// error log
localparam MAXE = 8000;
integer     e_cross [0:MAXE-1];
reg  [11:0] e_stamp [0:MAXE-1];
integer     e_count = 0;

// reset log, in crossings
integer last_reset_cross = -100000;
integer reset_active = 0;

// full-rate burst of words in one tube range and bcid range
integer burst_from = -1, burst_to = -1;
integer err_from = -1, err_to = -1;     // lane 6 shows an error in every crossing of this range
integer burst_lo, burst_hi, burst_bcid;

// planned extra words: forced hits at chosen crossings
integer plan_n;
integer plan_cross [0:63];
integer plan_lane  [0:63];
reg [31:0] plan_word [0:63];

// Sync losses, scenario 8. Loss n takes the chamber out of sync from
// crossing sl_from[n] on, with no tick, and it joins again at the next
// orbit marker. With sl_restart[n] set it joins at that crossing instead,
// at a marker that does not follow the orbit, and its stamps stay off by
// chamber_off until it joins at a true marker.
localparam MAXL = 16;
integer sl_from    [0:MAXL-1];
integer sl_restart [0:MAXL-1];
real    gp_start   [0:MAXL-1];
real    gp_end     [0:MAXL-1];
integer sl_n = 0, sl_next = 0;
integer gap_on = 0;
integer rejoin_next = 0;
integer chamber_off = 0;

integer l, i;
reg [8:0]  tube;
reg [11:0] bc;
reg [4:0]  fine;
integer delta;
integer r;

function [11:0] mod3564;
    input integer x;
    integer y;
    begin
        y = x % 3564;
        if (y < 0) y = y + 3564;
        mod3564 = y[11:0];
    end
endfunction

// Step from the stamp of the previous tick, as the chamber receiver sends it
reg [11:0] sent_stamp;
reg [11:0] next_stamp;

function [1:0] step_of;
    input [11:0] from, to;
    reg [11:0] d;
    begin
        d = mod3564(to + 3564 - from);
        step_of = (d < 3) ? d[1:0] : 2'd3;
    end
endfunction

always @(posedge clk_lane) begin
    chr_tick   <= 1'b0;
    word_valid <= 8'd0;
    lane_err   <= 8'd0;
    tick_cnt = tick_cnt + 1;
    if (tick_cnt >= tick_gap) begin
        tick_cnt = 0;
        tick_gap = (tick_gap == 2) ? 3 : 2;
        g_abs = g_abs + 1;
        if (stamp_of(g_abs) != stamp_of(g_abs - 1)) begin
            cross_abs = cross_abs + 1;
            if (cross_abs >= err_from && cross_abs < err_to)
                lane_err[6] <= 1'b1;
        end

        // sync loss and rejoin
        if (!gap_on && sl_next < sl_n && cross_abs >= sl_from[sl_next]) begin
            gap_on = 1;
            synced    <= 1'b0;
            lane_dead <= 8'hff;
            gp_start[sl_next] = $realtime;
            $display("chamber out of sync at crossing %0d", cross_abs);
        end
        if (rejoin_next) begin
            gap_on = 0;
            rejoin_next = 0;
            chamber_off = stamp_of(g_abs);
            synced <= 1'b1;
            gp_end[sl_next] = $realtime;
            sl_next = sl_next + 1;
            for (l = 0; l < 8; l = l + 1) last_word[l] = g_abs;
            $display("chamber joins at crossing %0d, stamp %0d", cross_abs, stamp_of(g_abs));
        end
    end
    if (tick_cnt == 0 && !gap_on) begin
        chr_tick   <= 1'b1;
        next_stamp = mod3564(stamp_of(g_abs) - chamber_off);
        stamp      <= next_stamp;
        stamp_step <= step_of(sent_stamp, next_stamp);
        sent_stamp = next_stamp;
        for (l = 0; l < 8; l = l + 1) begin
            word_valid[l] <= 1'b0;
            if (g_abs - last_word[l] >= 4 && !dead_lanes[l] && cross_abs >= burst_from && cross_abs < burst_to) begin
                r = $random(seed) % (burst_hi - burst_lo + 1); if (r < 0) r = -r;
                tube = burst_lo + r;
                r = $random(seed) % 31; if (r < 0) r = -r;
                bc = mod3564(burst_bcid + r);
                r = $random(seed) % 32; if (r < 0) r = -r;
                fine = r;
                word_valid[l] <= 1'b1;
                word_data[32*l +: 32] <= {tube, 6'd0, bc, fine};
                last_word[l] = g_abs;
            end else if (g_abs - last_word[l] >= 4 && !dead_lanes[l]) begin
                r = $random(seed) % 100;
                if (r < 0) r = -r;
                if (r < rate) begin
                    r = $random(seed) % 432; if (r < 0) r = -r;
                    tube = r;
                    r = $random(seed) % 200; if (r < 0) r = -r;
                    if (r == 0) tube = 9'd480;      // format error
                    r = $random(seed) % 80; if (r < 0) r = -r;
                    delta = r - 10;
                    bc = mod3564(stamp_of(g_abs) - cfg_p - delta);
                    r = $random(seed) % 32; if (r < 0) r = -r;
                    fine = r;
                    r = $random(seed) % 300; if (r < 0) r = -r;
                    if (r == 0) bc = 12'd4000;      // format error
                    word_valid[l] <= 1'b1;
                    word_data[32*l +: 32] <= {tube, 6'd0, bc, fine};
                    last_word[l] = g_abs;
                end
            end
        end
        for (i = 0; i < plan_n; i = i + 1)
            if (plan_cross[i] == cross_abs && plan_lane[i] >= 0 && g_abs - last_word[plan_lane[i]] >= 4) begin
                word_valid[plan_lane[i]] <= 1'b1;
                word_data[32*plan_lane[i] +: 32] <= plan_word[i];
                last_word[plan_lane[i]] = g_abs;
                plan_lane[i] = -1;
            end
    end else if (tick_cnt != 0) begin
        // The live set is rebuilt one cycle before the marker tick, so
        // lane_dead falls first and synced rises with chr_tick.
        if (gap_on && tick_cnt + 1 >= tick_gap &&
            (sl_restart[sl_next] >= 0 ? cross_abs >= sl_restart[sl_next] : marker_of(g_abs + 1) == g_abs + 1)) begin
            rejoin_next = 1;
            lane_dead <= dead_lanes;
        end
        r = $random(seed) % 3000; if (r < 0) r = -r;
        if (r == 0 && scenario != 2 && scenario != 6 && !gap_on) begin
            r = $random(seed) % 8; if (r < 0) r = -r;
            lane_err[r] <= 1'b1;
        end
    end
end

// Log what the matcher may take. A word offered while only rst_proc is high
// is logged although the lane side ignores it, which is safe because a
// region whose window reaches back to a reset is only checked for phantoms.
always @(posedge clk_lane) begin
    if (rst_lane || rst_proc)
        reset_active = 1;
    else if (reset_active) begin
        reset_active = 0;
        last_reset_cross = cross_abs;
    end
    if (chr_tick && !rst_lane)
        for (l = 0; l < 8; l = l + 1)
            if (word_valid[l] && w_count < MAXW) begin
                w_stamp[w_count] = stamp;
                w_tube[w_count]  = word_data[32*l+23 +: 9];
                w_t[w_count]     = word_data[32*l +: 17];
                w_cross[w_count] = cross_abs;
                w_time[w_count]  = $realtime;
                w_count = w_count + 1;
            end
    if ((lane_err != 0 || (chr_tick && lane_dead != 0)) && !rst_lane && e_count < MAXE) begin
        e_cross[e_count] = cross_abs;
        e_stamp[e_count] = stamp;
        e_count = e_count + 1;
    end
end

// Pointer table as the lane side writes it: crossing count C (absolute
// here), stamp, break and unsync flag of every entry, and the last break.
// An entry carries unsync when synced was low in the crossing before it.
localparam MAXC = 16384;
reg         m_brk   [0:MAXC-1];
reg         m_uns   [0:MAXC-1];
reg  [11:0] m_stamp [0:MAXC-1];
real        m_time  [0:MAXC-1];
integer     m_c = 0, m_brk_c = 0;
reg  [11:0] m_last = 0;
reg         m_first = 1, m_acc = 0;

task table_entry(input integer x, input brk, input uns, input [11:0] st);
    begin
        m_brk[x % MAXC]   = brk;
        m_uns[x % MAXC]   = uns;
        m_stamp[x % MAXC] = st;
        m_time[x % MAXC]  = $realtime;
        if (brk) m_brk_c = x;
    end
endtask

always @(posedge clk_lane) begin
    if (rst_lane || rst_proc) begin
        m_first = 1;
        m_acc = 0;
    end else if (chr_tick && (m_first || stamp != m_last)) begin
        if (!m_first && stamp == mod3564(m_last + 1)) begin
            m_c = m_c + 1;
            table_entry(m_c, 0, m_acc, stamp);
        end else if (!m_first && stamp == mod3564(m_last + 2)) begin
            m_c = m_c + 2;
            table_entry(m_c - 1, 0, m_acc, mod3564(m_last + 1));
            table_entry(m_c, 0, 0, stamp);
        end else begin
            m_c = m_c + 1;
            table_entry(m_c, 1, m_acc, stamp);
        end
        m_first = 0;
        m_acc = !synced;
        m_last = stamp;
    end else
        m_acc = m_acc | !synced;
end

// ---------------------------------------------------------------------------
// regions
localparam MAXR = 2000;
localparam MAXH = 400;
integer     rg_slot  [0:MAXR-1];
integer     rg_n     [0:MAXR-1];
integer     rg_lo    [0:MAXR-1];
integer     rg_hi    [0:MAXR-1];
integer     rg_cross [0:MAXR-1];   // absolute crossing of N + P
integer     rg_open  [0:MAXR-1];   // absolute crossing when opened
integer     rg_state [0:MAXR-1];   // 0 open, 1 done, 2 final, 3 dropped, 4 cut by a reopen
integer     rg_nh    [0:MAXR-1];
integer     rg_ct    [0:MAXR-1];   // C_T, C of the latest entry and of the last break at open
integer     rg_live  [0:MAXR-1];
integer     rg_brk   [0:MAXR-1];
reg [25:0]  rg_hit   [0:MAXR*MAXH-1];
real        rg_htime [0:MAXR*MAXH-1];
real        rg_otime [0:MAXR-1];
real        lat, lat_min = 1.0e12, lat_max = 0.0;
integer     rg_count = 0;
integer     slot_rg  [0:3];
integer     slot_next [0:3];       // region of a rgn_open on its way to the slot
integer     cuts = 0;
integer     finals = 0;
integer     exact_checked = 0;
integer     unsync_seen = 0;
integer     total_hits = 0;
integer     late_seen = 0;
integer     err_seen = 0;
integer     max_hits = 0;

function integer qsigned;
    input integer s_word, n, p;
    integer q;
    begin
        q = (s_word - n - p) % 3564;
        if (q < 0) q = q + 3564;
        if (q > 1781) q = q - 3564;
        qsigned = q;
    end
endfunction

task open_region(input integer slot, input integer n_abs_cross, input integer lo, input integer hi);
    integer id;
    begin
        id = rg_count;
        rg_count = rg_count + 1;
        rg_slot[id]  = slot;
        rg_n[id]     = mod3564(stamp_of(g_abs) - (cross_abs - n_abs_cross) - cfg_p);
        rg_cross[id] = n_abs_cross;
        rg_lo[id]    = lo;
        rg_hi[id]    = hi;
        rg_open[id]  = cross_abs;
        rg_state[id] = 0;
        rg_nh[id]    = 0;
        rg_otime[id] = $realtime;
        rg_live[id]  = m_c;
        rg_brk[id]   = m_brk_c;
        rg_ct[id]    = m_c - qsigned(m_stamp[m_c % MAXC], rg_n[id], cfg_p);
        slot_next[slot] = id;
        @(posedge clk_proc);
        rgn_open    <= 1'b1;
        rgn_slot    <= slot;
        rgn_bcid    <= rg_n[id];
        rgn_tube_lo <= lo;
        rgn_tube_hi <= hi;
        @(posedge clk_proc);
        rgn_open <= 1'b0;
    end
endtask

// Note: the stamp of absolute crossing X is taken from the current stamp, which
// holds as long as no orbit wrap that skips stamp 3563 lies between X and
// now. Scenarios keep it so by opening within 100 crossings, and scenario 8
// checks the orbits of its markers.

// expected hits and flags of one region
reg [25:0]  exp_hit [0:MAXH*4-1];
reg         exp_used [0:MAXH*4-1];
integer     exp_w    [0:MAXH*4-1];
integer     exp_q    [0:MAXH*4-1];
integer     early_hits = 0;
integer     exp_n;
reg         exp_late;
reg         exp_err;
integer     ip, il, id_, iw;

task expect_region(input integer id, input integer from_cross);
    integer w, q, d, e;
    begin
        exp_n = 0;
        exp_late = 0;
        exp_err = 0;
        ip = cfg_p; il = cfg_l; id_ = cfg_d; iw = cfg_w;
        for (w = 0; w < w_count; w = w + 1)
            if (w_cross[w] >= rg_cross[id] - 200 && w_cross[w] <= rg_cross[id] + 100 &&
                w_cross[w] >= from_cross) begin
                q = qsigned(w_stamp[w], rg_n[id], ip);
                d = w_t[w];
                d = d - 32 * rg_n[id];
                if (d < 0) d = d + 114048;
                if (w_tube[w] <= 431 && w_t[w] < 114048 && w_tube[w] >= rg_lo[id] &&
                    w_tube[w] <= rg_hi[id] && d < iw) begin
                    if (q >= -il && q < id_) begin
                        if (exp_n < MAXH*4) begin
                            exp_hit[exp_n] = {w_tube[w], d[16:0]};
                            exp_used[exp_n] = 0;
                            exp_w[exp_n] = w;
                            exp_q[exp_n] = q;
                        end
                        exp_n = exp_n + 1;
                    end else if (q >= id_ && q < id_ + 2)
                        exp_late = 1;
                end
            end
        for (e = 0; e < e_count; e = e + 1)
            if (e_cross[e] >= rg_cross[id] - 200 && e_cross[e] <= rg_cross[id] + 100) begin
                q = qsigned(e_stamp[e], rg_n[id], ip);
                if (q >= -il && q < id_)
                    exp_err = 1;
            end
    end
endtask

// Expected rgn_unsync of a region, from the table entries and the sync
// losses, in C: no sync at open or a loss while open, an unsync or break
// entry at open or in (C_s, C_T + D], or C_s before the last break entry
// within 100 entries. A region whose window offset lies beyond 400 crossings
// is closed without flags. Where a loss begins within 80 ns before
// rgn_final, or the chamber joins or an entry after a break is written
// within 50 ns of the open, the outcome depends on the cycle and the region
// is not judged.
integer exp_uns, uns_unsure;
integer unsure_seen = 0, sync_flagged = 0, sync_clear = 0;
task expect_unsync(input integer id);
    integer x, cs, ce, n;
    real    t_open, t_final, t_end;
    begin
        cs = rg_ct[id] - cfg_l;
        ce = rg_ct[id] + cfg_d;
        t_open = rg_otime[id];
        t_final = $realtime;
        exp_uns = 0;
        uns_unsure = 0;
        if (m_brk[rg_live[id] % MAXC] || m_uns[rg_live[id] % MAXC])
            exp_uns = 1;
        for (x = cs + 1; x <= ce && x <= m_c; x = x + 1)
            if (m_brk[x % MAXC] || m_uns[x % MAXC])
                exp_uns = 1;
        if (cs < rg_brk[id] && rg_live[id] - rg_brk[id] < 100)
            exp_uns = 1;
        for (n = 0; n < sl_next + gap_on; n = n + 1) begin
            t_end = (n == sl_next) ? 1.0e18 : gp_end[n];
            if (gp_start[n] < t_final && t_end > t_open)
                exp_uns = 1;
            if (gp_start[n] > t_final - 80000.0 && gp_start[n] <= t_final)
                uns_unsure = 1;
            if (t_end > t_open - 50000.0 && t_end < t_open + 50000.0)
                uns_unsure = 1;
        end
        for (x = rg_live[id] - 3; x <= rg_live[id] + 3 && x <= m_c; x = x + 1)
            if ((m_brk[x % MAXC] || m_uns[x % MAXC] || m_brk[(x - 1) % MAXC] || m_uns[(x - 1) % MAXC]) &&
                m_time[x % MAXC] > t_open - 50000.0 && m_time[x % MAXC] < t_open + 50000.0)
                uns_unsure = 1;
        if (rg_live[id] - rg_ct[id] > 400 || rg_ct[id] - rg_live[id] > 400)
            exp_uns = 0;
    end
endtask

task check_region(input integer id, input integer late, input integer lerr, input integer uns, input integer cut);
    integer h, x, found, exact, judge;
    begin
        il = cfg_l;
        judge = 1;
        if (scenario == 8 && !cut) begin
            expect_unsync(id);
            if (uns_unsure) begin
                unsure_seen = unsure_seen + 1;
                judge = 0;
            end else if (uns != exp_uns) begin
                $display("region %0d slot %0d N %0d: unsync %0d expected %0d (C_s %0d, C_T + D %0d, break %0d, latest entry %0d at open)",
                         id, rg_slot[id], rg_n[id], uns, exp_uns, rg_ct[id] - cfg_l, rg_ct[id] + cfg_d,
                         rg_brk[id], rg_live[id]);
                fail("unsync flag");
            end
            if (exp_uns) begin
                judge = 0;
                sync_flagged = sync_flagged + 1;
            end else if (judge)
                sync_clear = sync_clear + 1;
            if (rg_ct[id] + cfg_d + 40 > rg_brk[id] && rg_ct[id] - cfg_l < rg_brk[id] + 40)
                $display("region %0d N %0d: C_s %0d, C_T + D %0d, open at C %0d, break at C %0d, unsync %0d%0s",
                         id, rg_n[id], rg_ct[id] - cfg_l, rg_ct[id] + cfg_d, rg_live[id], rg_brk[id], uns,
                         uns_unsure ? " (not judged)" : "");
        end
        exact = !reset_active && (last_reset_cross < rg_cross[id] - il - 2) && !uns && !cut && judge;
        expect_region(id, exact ? -1000000 : last_reset_cross);
        if (uns) unsync_seen = unsync_seen + 1;
        if (scenario != 8 && !reset_active && rg_cross[id] - il - 2 > last_reset_cross + 2 && rg_open[id] > last_reset_cross + 4 && uns && !cut) begin
            $display("region %0d slot %0d: unexpected unsync (reset at %0d, window from %0d)", id, rg_slot[id], last_reset_cross, rg_cross[id] - cfg_l);
            fail("unsync flag without reset");
        end
        // every received hit must be an expected one, once, except in a
        // region that has lost sync, whose window in C no longer follows
        // the stamps
        for (h = 0; h < rg_nh[id] && judge; h = h + 1) begin
            found = 0;
            for (x = 0; x < exp_n && !found; x = x + 1)
                if (!exp_used[x] && exp_hit[x] == rg_hit[id*MAXH + h]) begin
                    exp_used[x] = 1;
                    found = 1;
                    if (exp_q[x] < -il + 3) early_hits = early_hits + 1;
                    // latency of words that arrived while the region was open
                    if (w_time[exp_w[x]] > rg_otime[id] + 200000.0) begin
                        lat = rg_htime[id*MAXH + h] - w_time[exp_w[x]];
                        if (lat < lat_min) lat_min = lat;
                        if (lat > lat_max) lat_max = lat;
                    end
                end
            if (!found) begin
                $display("region %0d slot %0d: unexpected hit tube %0d d %0d", id, rg_slot[id],
                         rg_hit[id*MAXH + h][25:17], rg_hit[id*MAXH + h][16:0]);
                fail("phantom or duplicated hit");
            end
        end
        if (exact) begin
            exact_checked = exact_checked + 1;
            if (rg_nh[id] != exp_n) begin
                $display("region %0d slot %0d N %0d: got %0d hits, expected %0d", id, rg_slot[id], rg_n[id], rg_nh[id], exp_n);
                fail("hit count");
            end
            if (late != exp_late) begin
                $display("region %0d: late %0d expected %0d", id, late, exp_late);
                fail("late flag");
            end
            if (lerr != exp_err) begin
                $display("region %0d: lane_err %0d expected %0d", id, lerr, exp_err);
                fail("lane error flag");
            end
        end
        total_hits = total_hits + rg_nh[id];
        if (rg_nh[id] > max_hits) max_hits = rg_nh[id];
        if (late && !cut) late_seen = late_seen + 1;
        if (lerr && !cut) err_seen = err_seen + 1;
    end
endtask

integer s, ms, hits_seen = 0;
always @(posedge clk_proc) begin
    for (ms = 0; ms < 4; ms = ms + 1) begin
`ifdef PLANT_FAULT
        // Planted fault: the 20th hit of the run is lost on its way out
        if (hit_valid[ms]) hits_seen = hits_seen + 1;
        if (hit_valid[ms] && hits_seen != 20) begin
`else
        if (hit_valid[ms]) begin
`endif
            if (slot_rg[ms] < 0 || rg_state[slot_rg[ms]] != 0)
                fail("hit outside an open region");
            else if (rg_nh[slot_rg[ms]] < MAXH) begin
                rg_hit[slot_rg[ms]*MAXH + rg_nh[slot_rg[ms]]] = {hit_tube[9*ms +: 9], hit_d[17*ms +: 17]};
                rg_htime[slot_rg[ms]*MAXH + rg_nh[slot_rg[ms]]] = $realtime;
                rg_nh[slot_rg[ms]] = rg_nh[slot_rg[ms]] + 1;
            end
        end
        if (hit_done[ms]) begin
            if (slot_rg[ms] < 0 || rg_state[slot_rg[ms]] != 0)
                fail("hit_done without open region");
            else
                rg_state[slot_rg[ms]] = 1;
        end
        if (rgn_final[ms]) begin
            if (slot_rg[ms] < 0 || rg_state[slot_rg[ms]] != 1)
                fail("rgn_final without hit_done");
            else begin
                rg_state[slot_rg[ms]] = 2;
                finals = finals + 1;
                check_region(slot_rg[ms], rgn_late[ms], rgn_lane_err[ms], rgn_unsync[ms], 0);
                slot_rg[ms] = -1;
            end
        end
    end

    // What the slot gives up to the cycle of rgn_open belongs to its old
    // region, everything after it to the new one. A region still open at
    // the reopen is cut, and only the hits it got so far are checked.
    if (rgn_open && slot_next[rgn_slot] >= 0) begin
        if (slot_rg[rgn_slot] >= 0) begin
            rg_state[slot_rg[rgn_slot]] = 4;
            cuts = cuts + 1;
            check_region(slot_rg[rgn_slot], 0, 0, 0, 1);
        end
        slot_rg[rgn_slot] = slot_next[rgn_slot];
        slot_next[rgn_slot] = -1;
    end
end

// ---------------------------------------------------------------------------
// measurements
// time at which the lane side entered each absolute crossing
real cross_time [0:8191];
always @(posedge clk_lane)
    if (chr_tick && cross_abs < 8192 && cross_time[cross_abs] == 0.0)
        cross_time[cross_abs] = $realtime;
real done_delay, done_max = 0.0, done_sum = 0.0;
integer done_n = 0, ds;
always @(posedge clk_proc)
    for (ds = 0; ds < 4; ds = ds + 1)
        if (hit_done[ds] && slot_rg[ds] >= 0 && rg_cross[slot_rg[ds]] + cfg_d < 8192 &&
            cross_time[rg_cross[slot_rg[ds]] + cfg_d] != 0.0 &&
            !rgn_unsync[ds] && rg_open[slot_rg[ds]] < rg_cross[slot_rg[ds]] + cfg_d) begin
            done_delay = ($realtime - cross_time[rg_cross[slot_rg[ds]] + cfg_d]) / 25000.0;
            done_sum = done_sum + done_delay;
            done_n = done_n + 1;
            if (done_delay > done_max) done_max = done_delay;
        end

// ---------------------------------------------------------------------------
// scenario driver
integer n_next, slot_free, k, busy_slots, t0, rs, sd, pi;
integer mk_g, mk_cross, sync_join, sync_loss, loss1, join1, loss_rand, c2, t_open, d_next, l_next;
integer slot_frame [0:3];
integer c, lo, hi;

task wait_cross(input integer x);
    begin
        while (cross_abs < x) @(posedge clk_proc);
    end
endtask

// Character and crossing of the next orbit marker
task find_marker;
    integer gg, s0, s1;
    begin
        gg = g_abs + 1;
        mk_cross = cross_abs;
        s0 = stamp_of(g_abs);
        s1 = stamp_of(gg);
        while (marker_of(gg) != gg) begin
            if (s1 != s0) mk_cross = mk_cross + 1;
            s0 = s1;
            gg = gg + 1;
            s1 = stamp_of(gg);
        end
        mk_cross = mk_cross + 1;
        mk_g = gg;
        if (stamp_of(mk_g - 1) != 3563)
            fail("orbit before the marker skips stamp 3563");
    end
endtask

// open time in tenths of a crossing
task wait_tenths(input integer t);
    begin
        wait_cross(t / 10);
        #((t % 10) * 2500);
    end
endtask

task plan_frame(input integer frame, input integer first_lane);
    integer j;
    begin
        for (j = 0; j < 12; j = j + 1) begin
            plan_lane[plan_n]  = (first_lane + j) % 8;
            plan_cross[plan_n] = (j < 4) ? frame - cfg_l : (j < 8) ? frame - 1 : frame + cfg_d - 1;
            plan_word[plan_n]  = {9'd100 + j[8:0] * 9'd5, 6'd0,
                                  mod3564(stamp_of(g_abs) + (frame - cross_abs) - cfg_p + 1), 5'd0 + j[4:0]};
            plan_n = plan_n + 1;
        end
    end
endtask

task wait_slot_free(input integer slot);
    begin
        while (slot_rg[slot] >= 0) @(posedge clk_proc);
    end
endtask

initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rate=%d", rate)) rate = 60;
    if (!$value$plusargs("cross=%d", run_cross)) run_cross = 2000;
    if (!$value$plusargs("scenario=%d", scenario)) scenario = 0;
    if (!$value$plusargs("g0=%d", g0)) g0 = 0;
    if (!$value$plusargs("wide=%d", wide)) wide = 0;
    if (!$value$plusargs("stress=%d", stress)) stress = 0;
    cfg_p = 60; cfg_l = 63; cfg_d = 26; cfg_w = 1088;
    if ($value$plusargs("P=%d", k)) cfg_p = k;
    if ($value$plusargs("L=%d", k)) cfg_l = k;
    if ($value$plusargs("D=%d", k)) cfg_d = k;
    if ($value$plusargs("W=%d", k)) cfg_w = k;
    dut_d = cfg_d;
    if ($value$plusargs("dutD=%d", k)) dut_d = k;
    dead_lanes = 8'd0;
    if ($value$plusargs("dead=%d", k)) dead_lanes = k;
    if (!$value$plusargs("errburst=%d", err_burst)) err_burst = 0;

    g_abs = g0; cross_abs = 0; tick_gap = 2; tick_cnt = 0;
    for (l = 0; l < 8; l = l + 1) last_word[l] = -10;
    for (sd = 0; sd < 4; sd = sd + 1) begin
        slot_rg[sd] = -1;
        slot_next[sd] = -1;
    end
    plan_n = 0;
    chr_tick = 0; word_valid = 0; word_data = 0; stamp = 0; synced = 1; lane_dead = dead_lanes; lane_err = 0;
    stamp_step = 0; sent_stamp = 0;
    rgn_open = 0; rgn_slot = 0; rgn_bcid = 0; rgn_tube_lo = 0; rgn_tube_hi = 0;
    rst_lane = 1; rst_proc = 1;
    #100000;
    @(posedge clk_lane) rst_lane <= 0;
    @(posedge clk_proc) rst_proc <= 0;
    wait_cross(200);

    if (scenario == 0 || scenario == 3) begin
        // random regions, one every few crossings, random delays and sizes
        n_next = cross_abs;
        while (cross_abs < run_cross) begin
            rs = $random(seed) % 60; if (rs < 0) rs = -rs;
            wait_cross(cross_abs + 4 + rs);
            slot_free = -1;
            for (sd = 3; sd >= 0; sd = sd - 1)
                if (slot_rg[sd] < 0) slot_free = sd;
            if (slot_free >= 0) begin
                rs = $random(seed) % 20; if (rs < 0) rs = -rs;
                c = cross_abs - 8 - rs;                 // N + P of the region
                rs = $random(seed) % 432; if (rs < 0) rs = -rs;
                lo = rs;
                rs = $random(seed) % 120; if (rs < 0) rs = -rs;
                hi = lo + rs; if (hi > 431) hi = 431;
                rs = $random(seed) % (wide > 0 ? wide : 1); if (rs < 0) rs = -rs;
                if (wide > 0 && rs == 0) begin lo = 0; hi = 431; end
                else if (hi > lo + 60) hi = lo + 60;
                open_region(slot_free, c, lo, hi);
            end
            if (scenario == 3 && cross_abs > 600 && cross_abs < 700 && !rst_lane) begin
                // lane-side reset alone, mid traffic
                $display("lane reset at crossing %0d", cross_abs);
                @(posedge clk_lane) rst_lane <= 1;
                repeat (40) @(posedge clk_lane);
                // release so that the first cycle out of reset carries a tick
                @(negedge clk_lane);
                while (tick_cnt + 1 < tick_gap) @(negedge clk_lane);
                @(posedge clk_lane) rst_lane <= 0;
                @(posedge clk_proc);
                for (sd = 3; sd >= 0; sd = sd - 1)
                    if (slot_rg[sd] < 0) slot_free = sd;
                wait_cross(cross_abs + 300);
            end
            if (scenario == 3 && cross_abs > 1200 && cross_abs < 1300) begin
                // processing-side reset alone, mid traffic; open regions are dropped
                $display("processing reset at crossing %0d", cross_abs);
                @(posedge clk_proc) rst_proc <= 1;
                repeat (20) @(posedge clk_proc);
                for (sd = 0; sd < 4; sd = sd + 1)
                    if (slot_rg[sd] >= 0) begin
                        rg_state[slot_rg[sd]] = 3;
                        slot_rg[sd] = -1;
                    end
                // region open in the first cycle after the reset
                rg_slot[rg_count] = 0; rg_n[rg_count] = mod3564(stamp_of(g_abs) - 10 - cfg_p);
                rg_cross[rg_count] = cross_abs - 10; rg_lo[rg_count] = 0; rg_hi[rg_count] = 431;
                rg_open[rg_count] = cross_abs; rg_state[rg_count] = 0; rg_nh[rg_count] = 0;
                rg_otime[rg_count] = $realtime; slot_rg[0] = rg_count; rg_count = rg_count + 1;
                rst_proc    <= 0;
                rgn_open    <= 1'b1;
                rgn_slot    <= 0;
                rgn_bcid    <= rg_n[rg_count - 1];
                rgn_tube_lo <= 0;
                rgn_tube_hi <= 431;
                @(posedge clk_proc);
                rgn_open <= 1'b0;
                wait_cross(cross_abs + 300);
            end
        end
    end else if (scenario == 2) begin
        // four regions of one crossing, two of them 18 crossings late, with
        // hits planted at the earliest crossings of the window
        for (k = 0; k < 6; k = k + 1) begin
            for (sd = 0; sd < 4; sd = sd + 1) wait_slot_free(sd);
            c = cross_abs + 70;          // N + P, window starts at c - L
            plan_n = 0;
            for (pi = 0; pi < 24; pi = pi + 1) begin
                plan_cross[pi] = c - cfg_l + (pi % 3);
                plan_lane[pi]  = pi % 8;
                rs = $random(seed) % 30; if (rs < 0) rs = -rs;
                plan_word[pi]  = {9'd100 + pi[8:0] * 9'd3, 6'd0,
                                 mod3564(stamp_of(g_abs) + (c - cross_abs) - cfg_p + 1 + rs / 8), 5'd0 + rs[4:0]};
                plan_n = plan_n + 1;
            end
            wait_cross(c + 10);
            if (stress) begin
                open_region(0, c, 90, 200);
                open_region(1, c, 0, 431);
                wait_cross(c + 28);
                open_region(2, c, 100, 140);
                open_region(3, c, 120, 431);
            end else begin
                open_region(0, c, 90, 150);
                open_region(1, c, 100, 160);
                wait_cross(c + 28);
                open_region(2, c, 100, 140);
                open_region(3, c, 120, 180);
            end
            wait_cross(c + 200);
        end
    end else if (scenario == 5) begin
        // Regions every 80 crossings that open after C_T + D, with a dead lane
        // or a run of lane errors that starts in the window and goes on past
        // its end. Every such region must carry the lane error flag.
        k = 0;
        c = cross_abs + 40;
        while (cross_abs < run_cross) begin
            wait_slot_free(k % 4);
            if (err_burst && k % 2 == 1) begin
                err_from = c + cfg_d - 2;
                err_to   = c + cfg_d + 12;
            end
            rs = $random(seed) % 372; if (rs < 0) rs = -rs;
            wait_cross(c + 18);
            open_region(k % 4, c, rs, rs + 59);
            c = c + 80;
            k = k + 1;
        end
    end else if (scenario == 6) begin
        // Slot reopened while its region still runs a long history pass.
        // Region A has every lane at full rate through its lookback and
        // opens 18 crossings after N + P. Region B opens on A's slot 68
        // crossings after A's N + P, at A's release, with N + P 52 crossings
        // after A's, the same tube range and no word in its window.
        for (k = 0; k < 4; k = k + 1) begin
            for (sd = 0; sd < 4; sd = sd + 1) wait_slot_free(sd);
            c = cross_abs + 80;
            rs = $random(seed) % 372; if (rs < 0) rs = -rs;
            burst_lo   = rs;
            burst_hi   = rs + 59;
            burst_bcid = mod3564(stamp_of(g_abs) + (c - cross_abs) - cfg_p);
            burst_from = c - cfg_l;
            burst_to   = c - 11;
            wait_cross(c + 18);
            open_region(k % 4, c, burst_lo, burst_hi);
            wait_cross(c + 68);
            open_region(k % 4, c + 52, burst_lo, burst_hi);
            wait_cross(c + 200);
        end
    end else if (scenario == 7) begin
        // Frames every 3 to 22 crossings, each opened 18 crossings after its
        // N + P in the lowest slot whose previous frame was released, as the
        // trigger frees a slot 62.3 crossings after the frame and accepts a
        // frame 11.5 crossings after its start. Frames that find no slot are
        // left out.
        for (sd = 0; sd < 4; sd = sd + 1) slot_frame[sd] = -1000;
        c = cross_abs;
        while (cross_abs < run_cross) begin
            rs = $random(seed) % 20; if (rs < 0) rs = -rs;
            c = c + 3 + rs;
            wait_cross(c + 18);
            slot_free = -1;
            for (sd = 3; sd >= 0; sd = sd - 1)
                if (c - slot_frame[sd] >= 51) slot_free = sd;
            if (slot_free >= 0) begin
                rs = $random(seed) % 432; if (rs < 0) rs = -rs;
                lo = rs;
                rs = $random(seed) % 120; if (rs < 0) rs = -rs;
                hi = lo + rs; if (hi > 431) hi = 431;
                rs = $random(seed) % (wide > 0 ? wide : 1); if (rs < 0) rs = -rs;
                if (wide > 0 && rs == 0) begin lo = 0; hi = 431; end
                slot_frame[slot_free] = c;
                open_region(slot_free, c, lo, hi);
            end
        end
    end else if (scenario == 8) begin
        // Chamber sync losses. A loss ends at the next orbit marker, join
        // crossings after N + P of the frame under test, and the frame's
        // regions open 14.8, 16.5 and 18.3 crossings after N + P, with a
        // frame 50 crossings later as a control. An earlier loss (loss1 to
        // join1) ends at a marker off the orbit. With lossrand set, every
        // orbit has a loss of 1 to 60 crossings before its marker, and
        // frames come every 4 to 6 crossings around it and every 30 to 49
        // elsewhere, each opened 14.8 to 18.3 crossings after N + P. D2 and
        // L2 take over after the first marker, once every slot is free.
        if (!$value$plusargs("join=%d", sync_join)) sync_join = 7;
        if (!$value$plusargs("loss=%d", sync_loss)) sync_loss = -7;
        if (!$value$plusargs("loss1=%d", loss1)) loss1 = 1000;
        if (!$value$plusargs("join1=%d", join1)) join1 = 1000;
        if (!$value$plusargs("lossrand=%d", loss_rand)) loss_rand = 0;
        if (!$value$plusargs("D2=%d", d_next)) d_next = 0;
        if (!$value$plusargs("L2=%d", l_next)) l_next = cfg_l;
        find_marker;
        if (!loss_rand) begin
            c = mk_cross - sync_join;
            c2 = c + 50;
            if (c - cfg_l - 2 < cross_abs || c + sync_loss < cross_abs || (loss1 != 1000 && c + loss1 < cross_abs))
                fail("orbit marker too early, raise g0");
            plan_n = 0;
            plan_frame(c, 0);
            plan_frame(c2, 4);
            if (loss1 != 1000) begin
                sl_from[sl_n] = c + loss1;
                sl_restart[sl_n] = c + join1;
                sl_n = sl_n + 1;
            end
            sl_from[sl_n] = c + sync_loss;
            sl_restart[sl_n] = -1;
            sl_n = sl_n + 1;
            wait_tenths(10 * c + 148);
            open_region(0, c, 90, 200);
            wait_tenths(10 * c + 165);
            open_region(1, c, 90, 200);
            wait_tenths(10 * c + 183);
            open_region(2, c, 90, 200);
            wait_tenths(10 * c2 + 160);
            open_region(3, c2, 90, 200);
        end else begin
            rs = $random(seed) % 60; if (rs < 0) rs = -rs;
            sl_from[sl_n] = mk_cross - 1 - rs;
            sl_restart[sl_n] = -1;
            sl_n = sl_n + 1;
            c = cross_abs + 5;
            while (c < run_cross - 100) begin
                if (c > mk_cross + 30) begin
                    if (d_next > 0) begin
                        for (sd = 0; sd < 4; sd = sd + 1) wait_slot_free(sd);
                        cfg_d = d_next;
                        dut_d = d_next;
                        cfg_l = l_next;
                        d_next = 0;
                        if (c < cross_abs + 5) c = cross_abs + 5;
                    end
                    find_marker;
                    rs = $random(seed) % 60; if (rs < 0) rs = -rs;
                    sl_from[sl_n] = mk_cross - 1 - rs;
                    sl_restart[sl_n] = -1;
                    sl_n = sl_n + 1;
                end
                rs = $random(seed) % 36; if (rs < 0) rs = -rs;
                t_open = 10 * c + 148 + rs;
                // no open within two crossings of a rejoin
                if (t_open < 10 * mk_cross - 20 || t_open > 10 * mk_cross + 20) begin
                    wait_tenths(t_open);
                    slot_free = -1;
                    for (sd = 3; sd >= 0; sd = sd - 1)
                        if (slot_rg[sd] < 0) slot_free = sd;
                    if (slot_free >= 0) begin
                        rs = $random(seed) % 432; if (rs < 0) rs = -rs;
                        lo = rs;
                        rs = $random(seed) % 200; if (rs < 0) rs = -rs;
                        open_region(slot_free, c, lo, lo + rs > 431 ? 431 : lo + rs);
                    end
                end
                rs = $random(seed) % (c >= mk_cross - 70 && c < mk_cross + 30 ? 3 : 20); if (rs < 0) rs = -rs;
                c = c + ((c >= mk_cross - 70 && c < mk_cross + 30) ? 4 : 30) + rs;
            end
        end
    end else if (scenario == 4) begin
        // deadline edge: sparse traffic, words in the window, in the last used
        // crossing q = D - 1 and in the late band q = D and D + 1
        for (k = 0; k < 8; k = k + 1) begin
            for (sd = 0; sd < 4; sd = sd + 1) wait_slot_free(sd);
            c = cross_abs + 70;
            plan_n = 0;
            for (pi = 0; pi < 16; pi = pi + 1) begin
                plan_lane[pi]  = pi % 8;
                plan_cross[pi] = (pi < 8) ? c - 4 : (pi < 14) ? c + cfg_d - 1 : (pi == 14) ? c + cfg_d : c + cfg_d + 1;
                plan_word[pi]  = {9'd100 + pi[8:0] * 9'd5, 6'd0,
                                 mod3564(stamp_of(g_abs) + (c - cross_abs) - cfg_p + 2), 5'd0 + pi[4:0]};
                plan_n = plan_n + 1;
            end
            wait_cross(c + 8 + 3 * k);
            open_region(k % 4, c, 90, 200);
            wait_cross(c + 120);
        end
    end

    // drain
    wait_cross(cross_abs + 150);
    for (sd = 0; sd < 4; sd = sd + 1)
        if (slot_rg[sd] >= 0) begin
            $display("slot %0d region %0d N %0d cross %0d opened %0d now %0d state %0d", sd, slot_rg[sd],
                     rg_n[slot_rg[sd]], rg_cross[slot_rg[sd]], rg_open[slot_rg[sd]], cross_abs, rg_state[slot_rg[sd]]);
            fail("region never finished");
        end
    $display("words %0d, regions %0d, finals %0d, exact %0d, unsync %0d, hits %0d (max %0d in one region), late %0d, lane_err %0d, cut %0d",
             w_count, rg_count, finals, exact_checked, unsync_seen, total_hits, max_hits, late_seen, err_seen, cuts);
    if (scenario == 8)
        $display("sync losses %0d, regions flagged %0d, clear and checked %0d, not judged %0d",
                 sl_next, sync_flagged, sync_clear, unsure_seen);
    $display("hits from the first three crossings of a window: %0d", early_hits);
    $display("live word to hit: min %0.1f ns, max %0.1f ns", lat_min / 1000.0, lat_max / 1000.0);
    $display("hit_done after the deadline crossing began: mean %0.2f, max %0.2f crossings (%0d regions)",
             done_sum / (done_n > 0 ? done_n : 1), done_max, done_n);
    if (finals == 0)
        fail("no region finished");
    if (errors == 0)
        $display("PASS");
    else
        $display("FAILED %0d", errors);
    $finish;
end

endmodule
