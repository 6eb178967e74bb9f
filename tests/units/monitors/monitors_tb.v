`timescale 1ns/1ps
module tb;
    reg clk_sys = 0, clk_left = 0, clk_right = 0, clk_proc = 0;
    reg rst_sys = 1, rst_left = 1, rst_right = 1, rst_proc = 1;
    reg proc_run = 1;
    always #5 clk_sys = ~clk_sys;
    always #4.158 clk_left = ~clk_left;
    always #4.16 clk_right = ~clk_right;
    always #6.238 if (proc_run) clk_proc = ~clk_proc;

    // events
    reg [23:0] ev_word = 0, ev_code = 0, ev_disp = 0, ev_realign = 0, lane_dead = 0;
    reg [2:0] ev_orbit = 0, synced = 0;
    reg [2:0] late = 0, fmt = 0;
    reg [11:0] hit_valid = 0, res_valid = 0;
    reg [203:0] hit_d = 0;
    reg [35:0] res_quality = 0;
    reg [1:0] ev_frame = 0, ev_crc = 0, ev_ptc = 0, pt_locked = 0;
    reg no_slot = 0, not_fin = 0, sent = 0;
    reg bunch_ready = 0, link_up = 0, phy_int = 0;
    reg [7:0] ev_rx = 0;

    wire mon_req, mon_ack; wire [11:0] mon_addr; wire [31:0] mon_rdata;

    reg pair_no_slot = 0, pair_not_fin = 0, pair_sent = 0;
    wire [23:0] ev_code_in;
`ifdef PLANT_FAULT
    // Planted fault: the 30th code error of lane 5 never reaches the monitor
    integer lane5_errors = 0;
    always @(negedge clk_left) if (ev_code[5]) lane5_errors = lane5_errors + 1;
    assign ev_code_in = ev_code & ~(24'd1 << 5 & {24{lane5_errors == 30}});
`else
    assign ev_code_in = ev_code;
`endif
    mdt_monitor #(.RATE_GATE(2000)) dut(
        .clk_lane_left(clk_left), .rst_lane_left(rst_left), .ev_word(ev_word), .ev_code_err(ev_code_in),
        .ev_disp_err(ev_disp), .ev_realign(ev_realign), .ev_orbit(ev_orbit), .lane_dead(lane_dead),
        .chamber_synced(synced), .clk_proc(clk_proc), .rst_proc(rst_proc), .ev_late_hit(late),
        .ev_format_err(fmt), .hit_valid(hit_valid), .hit_d(hit_d), .res_valid(res_valid),
        .res_quality(res_quality), .clk_lane_right(clk_right), .rst_lane_right(rst_right),
        .ev_frame(ev_frame), .ev_crc_err(ev_crc), .ev_pt_code_err(ev_ptc), .ev_no_slot(no_slot | pair_no_slot),
        .ev_not_finished(not_fin | pair_not_fin), .ev_sent(sent | pair_sent), .pt_locked(pt_locked), .clk_sys(clk_sys),
        .rst_sys(rst_sys), .bunch_ready(bunch_ready), .ev_rx_frame(ev_rx), .link_up(link_up),
        .phy_int(phy_int), .mon_req(mon_req), .mon_addr(mon_addr), .mon_ack(mon_ack), .mon_rdata(mon_rdata));

    reg bus_req = 0, bus_we = 0; reg [17:0] bus_addr = 0; reg [31:0] bus_wdata = 0;
    wire bus_ack; wire [31:0] bus_rdata; wire [1:0] bus_status;
    mdt_regs regs(.clk_sys(clk_sys), .rst_sys(rst_sys), .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_status(bus_status),
        .cfg_mac(), .cfg_ip(), .bunch_locked(1'b1), .local_locked(1'b1), .chamber_synced(3'b111), .lane_dead(24'd0),
        .pt_locked(2'b11), .clk_proc(clk_proc), .rst_proc(rst_proc), .cfg_valid(), .cfg_pt_latency(),
        .cfg_lookback(), .cfg_deadline(), .cfg_window(), .cfg_road(), .cfg_bank(), .swap_req(), .swap_ack(4'd0),
        .bank(4'd0), .eng_tbl_we(), .eng_tbl_sel(), .eng_tbl_bank(), .eng_tbl_addr(), .eng_tbl_wdata(), .eng_tbl_rdata(96'd0),
        .rgn_tbl_we(), .rgn_tbl_bank(), .rgn_tbl_addr(), .rgn_tbl_wdata(), .rgn_tbl_rdata(32'd0),
        .mon_req(mon_req), .mon_addr(mon_addr), .mon_ack(mon_ack), .mon_rdata(mon_rdata), .spy_req(), .spy_we(), .spy_addr(), .spy_wdata(),
        .spy_ack(1'b0), .spy_rdata(32'd0), .led());

    // expected counts
    integer exp_word[0:23], exp_code[0:23], exp_disp[0:23], exp_realign[0:23], exp_dead[0:23];
    integer exp_orbit[0:2], exp_sync[0:2], exp_late[0:2], exp_fmt[0:2], exp_res[0:11], exp_flag[0:11];
    integer exp_right[0:10], exp_sys[0:10];
    integer exp_spec[0:383], delivered[0:2];
    integer i, j, k, errors = 0, checks = 0;
    integer li, pi, pj, pk, ri, si;
    integer cool_dead[0:23], cool_orbit[0:2], cool_sync[0:2], cool_res[0:11], cool_lock[0:1];
    integer cool_frame = 0, cool_sys = 0, cool_hit[0:2];
    initial begin
        for (i = 0; i < 24; i = i + 1) cool_dead[i] = 0;
        for (i = 0; i < 3; i = i + 1) begin cool_orbit[i] = 0; cool_sync[i] = 0; cool_hit[i] = 0; end
        for (i = 0; i < 12; i = i + 1) cool_res[i] = 0;
        cool_lock[0] = 0; cool_lock[1] = 0;
    end
    reg [31:0] prnd;
    integer rate_words[0:2];
    reg traffic = 0;
    reg rate_test = 0;
    reg [1:0] t_frame, t_crc, t_ptc;
    reg [7:0] t_rx;
    integer phase = 0;
    reg [31:0] rnd;

    task clear_expected;
        begin
            for (i = 0; i < 24; i = i + 1) begin exp_word[i]=0; exp_code[i]=0; exp_disp[i]=0; exp_realign[i]=0; exp_dead[i]=0; end
            for (i = 0; i < 3; i = i + 1) begin exp_orbit[i]=0; exp_sync[i]=0; end
        end
    endtask
    task clear_proc; begin
        for (i = 0; i < 3; i = i + 1) begin exp_late[i]=0; exp_fmt[i]=0; delivered[i]=0; end
        for (i = 0; i < 12; i = i + 1) begin exp_res[i]=0; exp_flag[i]=0; end
        for (i = 0; i < 384; i = i + 1) exp_spec[i]=0;
    end endtask
    task clear_right; begin for (i = 0; i < 11; i = i + 1) exp_right[i]=0; end endtask
    task clear_sys; begin for (i = 0; i < 11; i = i + 1) exp_sys[i]=0; end endtask

    // left lane traffic: a character every 2.5 cycles
    integer left_phase = 0;
    always @(posedge clk_left) begin
        ev_word <= 0; ev_code <= 0; ev_disp <= 0; ev_realign <= 0; ev_orbit <= 0;
        left_phase <= (left_phase + 1) % 5;
        if (rate_test && left_phase == 0) ev_word[15:8] <= 8'hFF;
        if (traffic && !rst_left) begin
            for (li = 0; li < 24; li = li + 1) begin
                if ((left_phase == 0 || left_phase == 2) && ($random & 3) != 0) begin ev_code[li] <= 1; exp_code[li] = exp_code[li] + 1; end
                if ((left_phase == 0 || left_phase == 2) && ($random & 3) == 0) begin ev_disp[li] <= 1; exp_disp[li] = exp_disp[li] + 1; end
                if (left_phase == 0 && ($random & 1)) begin ev_word[li] <= 1; exp_word[li] = exp_word[li] + 1; end
                if (left_phase == 2 && ($random & 7) == 0) begin ev_realign[li] <= 1; exp_realign[li] = exp_realign[li] + 1; end
                if (($random & 255) == 0 && cool_dead[li] == 0) begin
                    if (!lane_dead[li]) exp_dead[li] = exp_dead[li] + 1;
                    lane_dead[li] <= ~lane_dead[li];
                    cool_dead[li] = 150;
                end
                if (cool_dead[li] != 0) cool_dead[li] = cool_dead[li] - 1;
            end
            for (li = 0; li < 3; li = li + 1) begin
                if (($random & 63) == 0 && cool_orbit[li] == 0) begin ev_orbit[li] <= 1; exp_orbit[li] = exp_orbit[li] + 1; cool_orbit[li] = 150; end
                if (($random & 127) == 0 && cool_sync[li] == 0) begin
                    if (synced[li]) exp_sync[li] = exp_sync[li] + 1;
                    synced[li] <= ~synced[li];
                    cool_sync[li] = 150;
                end
                if (cool_orbit[li] != 0) cool_orbit[li] = cool_orbit[li] - 1;
                if (cool_sync[li] != 0) cool_sync[li] = cool_sync[li] - 1;
            end
        end
    end

    // processing traffic
    reg [10:0] dval;
    reg [6:0] low_bin;
    always @(posedge clk_proc) begin
        late <= 0; fmt <= 0; hit_valid <= 0; res_valid <= 0;
        if (traffic && !rst_proc) begin
            for (pi = 0; pi < 3; pi = pi + 1) begin
                if ($random & 1) begin late[pi] <= 1; exp_late[pi] = exp_late[pi] + 1; end
                if (($random & 7) == 0) begin fmt[pi] <= 1; exp_fmt[pi] = exp_fmt[pi] + 1; end
                if (cool_hit[pi] != 0) cool_hit[pi] = cool_hit[pi] - 1;
                if ((phase == 0 && ($random & 3) == 0) || (phase == 1 && ($random & 15) == 0 && cool_hit[pi] == 0)) begin
                    cool_hit[pi] = 6;
                    prnd = $random;
                    pk = 4;
                    for (pj = 3; pj >= 0; pj = pj - 1)
                        if (prnd[pj] || pj == 0 && prnd[3:0] == 0) begin
                            hit_valid[4*pi+pj] <= 1;
                            dval = $random;
                            if (phase == 1 && dval > 1500) dval = 11'd2047;
                            hit_d[17*(4*pi+pj) +: 17] <= {6'd0, dval};
                            if (pj < pk) begin pk = pj; low_bin = dval[10:4]; end
                        end
                    exp_spec[128*pi + low_bin] = exp_spec[128*pi + low_bin] + 1;
                    delivered[pi] = delivered[pi] + 1;
                end
            end
            for (pi = 0; pi < 12; pi = pi + 1) begin
                if (cool_res[pi] != 0) cool_res[pi] = cool_res[pi] - 1;
                if (($random & 31) == 0 && cool_res[pi] == 0) begin
                    cool_res[pi] = 60;
                    res_valid[pi] <= 1;
                    prnd = $random;
                    res_quality[3*pi +: 3] <= (prnd[1:0] == 0) ? prnd[4:2] : 3'd0;
                    exp_res[pi] = exp_res[pi] + 1;
                    if (prnd[1:0] == 0 && prnd[4:2] != 0) exp_flag[pi] = exp_flag[pi] + 1;
                end
            end
        end
    end

    // right traffic
    always @(posedge clk_right) begin
        no_slot <= 0; not_fin <= 0; sent <= 0;
        t_frame = 0; t_crc = 0; t_ptc = 0;
        if (traffic && !rst_right) begin
            for (ri = 0; ri < 2; ri = ri + 1) begin
                if (($random & 7) == 0) begin t_frame[ri] = 1; exp_right[0+ri] = exp_right[0+ri] + 1; end
                if (($random & 15) == 0) begin t_crc[ri] = 1; exp_right[2+ri] = exp_right[2+ri] + 1; end
                if (($random & 1) == 0) begin t_ptc[ri] = 1; exp_right[4+ri] = exp_right[4+ri] + 1; end
                if (cool_lock[ri] != 0) cool_lock[ri] = cool_lock[ri] - 1;
                if (($random & 63) == 0 && cool_lock[ri] == 0) begin
                    if (pt_locked[ri]) exp_right[6+ri] = exp_right[6+ri] + 1;
                    pt_locked[ri] <= ~pt_locked[ri];
                    cool_lock[ri] = 30;
                end
            end
            if (cool_frame != 0) cool_frame = cool_frame - 1;
            if (($random & 7) == 0 && cool_frame == 0) begin
                cool_frame = 25;
                if ($random & 1) begin no_slot <= 1; exp_right[8] = exp_right[8] + 1; end
                if ($random & 1) begin not_fin <= 1; exp_right[9] = exp_right[9] + 1; end
                if ($random & 1) begin sent <= 1; exp_right[10] = exp_right[10] + 1; end
            end
        end
        ev_frame <= t_frame; ev_crc <= t_crc; ev_ptc <= t_ptc;
    end

    // system traffic, every cycle possible
    always @(posedge clk_sys) begin
        t_rx = 0;
        if (traffic && !rst_sys) begin
            for (si = 0; si < 8; si = si + 1)
                if ($random & 1) begin t_rx[si] = 1; exp_sys[si] = exp_sys[si] + 1; end
            if (cool_sys != 0) cool_sys = cool_sys - 1;
            if (($random & 15) == 0 && cool_sys == 0) begin
                cool_sys = 20;
                if ($random & 1) begin if (bunch_ready) exp_sys[8] = exp_sys[8] + 1; bunch_ready <= ~bunch_ready; end
                if ($random & 1) begin if (link_up) exp_sys[9] = exp_sys[9] + 1; link_up <= ~link_up; end
                if ($random & 1) begin if (!phy_int) exp_sys[10] = exp_sys[10] + 1; phy_int <= ~phy_int; end
            end
        end
        ev_rx <= t_rx;
    end

    task read(input [11:0] a, output [31:0] r, output [1:0] st);
        begin
            @(posedge clk_sys); bus_req <= 1; bus_we <= 0; bus_addr <= 18'h01000 + a;
            @(posedge clk_sys); bus_req <= 0;
            while (!bus_ack) @(posedge clk_sys);
            r = bus_rdata; st = bus_status;
        end
    endtask

    reg [31:0] r; reg [1:0] st;
    task check(input [11:0] a, input integer expv);
        begin
            read(a, r, st);
            checks = checks + 1;
            if (st !== 0 || r !== expv) begin
                errors = errors + 1;
                if (errors < 20) $display("FAIL addr %h read %0d status %0d expected %0d", a, r, st, expv);
            end
        end
    endtask

    task check_all;
        begin
            for (i = 0; i < 24; i = i + 1) begin
                check(12'h000 + i, exp_word[i]); check(12'h020 + i, exp_code[i]); check(12'h040 + i, exp_disp[i]);
                check(12'h060 + i, exp_realign[i]); check(12'h080 + i, exp_dead[i]);
            end
            for (i = 0; i < 3; i = i + 1) begin
                check(12'h0A0 + i, exp_orbit[i]); check(12'h0A4 + i, exp_sync[i]);
                check(12'h100 + i, exp_late[i]); check(12'h104 + i, exp_fmt[i]);
            end
            for (i = 0; i < 12; i = i + 1) begin check(12'h110 + i, exp_res[i]); check(12'h120 + i, exp_flag[i]); end
            for (i = 0; i < 11; i = i + 1) begin check(12'h200 + i, exp_right[i]); check(12'h300 + i, exp_sys[i]); end
        end
    endtask

    // Events of both pretrigger lanes in one cycle come as pulses in consecutive
    // cycles. Groups of one or two pulses of SENT, NO_SLOT and NOT_FINISHED until
    // each has its count, a pretrigger frame (25 cycles) or more apart.
    task right_pairs(input integer sent_left, input integer no_slot_left, input integer not_fin_left, input integer gap);
        integer sent_now, no_slot_now, not_fin_now, step;
        begin
            while (sent_left + no_slot_left + not_fin_left > 0) begin
                sent_now = 0; no_slot_now = 0; not_fin_now = 0;
                if (sent_left > 0) sent_now = (sent_left > 1 && $random & 1 || gap > 0) ? 2 : 1;
                if (no_slot_left > 0 && ($random & 3) == 0) no_slot_now = (no_slot_left > 1 && $random & 1) ? 2 : 1;
                if (not_fin_left > 0 && ($random & 3) == 0) not_fin_now = (not_fin_left > 1 && $random & 1) ? 2 : 1;
                for (step = 0; step < 2; step = step + 1) begin
                    @(posedge clk_right);
                    pair_sent <= step < sent_now;
                    pair_no_slot <= step < no_slot_now;
                    pair_not_fin <= step < not_fin_now;
                end
                @(posedge clk_right);
                pair_sent <= 0; pair_no_slot <= 0; pair_not_fin <= 0;
                sent_left = sent_left - sent_now; exp_right[10] = exp_right[10] + sent_now;
                no_slot_left = no_slot_left - no_slot_now; exp_right[8] = exp_right[8] + no_slot_now;
                not_fin_left = not_fin_left - not_fin_now; exp_right[9] = exp_right[9] + not_fin_now;
                repeat (gap > 0 ? gap : 22 + {$random} % 40) @(posedge clk_right);
            end
        end
    endtask
    task check_pairs(input integer sent_base, input integer no_slot_base, input integer not_fin_base);
        begin
            #3000;
            read(12'h20A, r, st); $display("SENT %0d of %0d", r - sent_base, exp_right[10] - sent_base);
            read(12'h208, r, st); $display("NO_SLOT %0d of %0d", r - no_slot_base, exp_right[8] - no_slot_base);
            read(12'h209, r, st); $display("NOT_FINISHED %0d of %0d", r - not_fin_base, exp_right[9] - not_fin_base);
            check(12'h20A, exp_right[10]); check(12'h208, exp_right[8]); check(12'h209, exp_right[9]);
        end
    endtask

    integer lost_total, spec_sum, c;
    integer sent_base, no_slot_base, not_fin_base;
    task check_spectra(input exact);
        begin
            for (c = 0; c < 3; c = c + 1) begin
                read(12'h108 + c, r, st); lost_total = r;
                spec_sum = 0;
                for (k = 0; k < 128; k = k + 1) begin
                    read(12'h400 + 128*c + k, r, st);
                    spec_sum = spec_sum + r;
                    if (exact && r !== exp_spec[128*c+k]) begin
                        errors = errors + 1;
                        if (errors < 20) $display("FAIL spectrum %0d bin %0d read %0d expected %0d", c, k, r, exp_spec[128*c+k]);
                    end
                end
                checks = checks + 1;
                $display("chamber %0d delivered %0d counted %0d lost %0d", c, delivered[c], spec_sum, lost_total);
                if (spec_sum + lost_total != delivered[c] || st !== 0) begin
                    errors = errors + 1; $display("FAIL spectrum sum chamber %0d", c);
                end
                if (exact && lost_total != 0) begin errors = errors + 1; $display("FAIL lost with sparse hits"); end
            end
        end
    endtask

    integer t0;
    initial begin
        clear_expected; clear_proc; clear_right; clear_sys;
        #200 rst_sys = 0; rst_left = 0; rst_right = 0; rst_proc = 0;
        #8000;
        // read in the first cycle the system side can issue, before banks are ready
        phase = 1;
        traffic = 1;
        // reads during traffic: values never ahead of the expected count
        for (j = 0; j < 40; j = j + 1) begin
            read(12'h020 + (j % 24), r, st);
            if (st == 0 && r > exp_code[j % 24]) begin errors = errors + 1; $display("FAIL ahead"); end
        end
        #40000;
        traffic = 0;
        #3000;
        for (i = 0; i < 11; i = i + 1) begin
            read(12'h200 + i, r, st); $write("R%0d %0d/%0d  ", i, r, exp_right[i]);
            read(12'h300 + i, r, st); $display("S%0d %0d/%0d", i, r, exp_sys[i]);
        end
        check_all;
        check_spectra(1);
        $display("phase sparse done, checks %0d errors %0d", checks, errors);

        // Eight pairs of releases 70 crossings apart, then a mixed sequence
        sent_base = exp_right[10]; no_slot_base = exp_right[8]; not_fin_base = exp_right[9];
        right_pairs(16, 0, 0, 210);
        check_pairs(sent_base, no_slot_base, not_fin_base);
        sent_base = exp_right[10]; no_slot_base = exp_right[8]; not_fin_base = exp_right[9];
        right_pairs(173, 36, 36, 0);
        check_pairs(sent_base, no_slot_base, not_fin_base);

        // dense hits, losses expected
        phase = 0; traffic = 1;
        #40000; traffic = 0; #3000;
        check_all;
        check_spectra(0);

        // unmapped addresses read zero
        check(12'h600, 0); check(12'hFFF, 0); check(12'h0AB, 0); check(12'h20B, 0); check(12'h30B, 0); check(12'h10B, 0);

        // rate: 8 lanes of chamber 1 at one word per 10 cycles for more than two gates
        traffic = 0;
        rate_test = 1;
        for (k = 0; k < 6000; k = k + 1) @(posedge clk_left);
        rate_test = 0;
        read(12'h0A9, r, st);
        $display("rate chamber 1: %0d words per gate (expect 3200)", r);
        checks = checks + 1;
        if (r != 3200) begin errors = errors + 1; $display("FAIL rate"); end
        clear_expected;

        // processing clock stopped: status 3, later reads of other domains are fine
        proc_run = 0;
        read(12'h100, r, st);
        checks = checks + 1;
        if (st !== 3) begin errors = errors + 1; $display("FAIL stopped clock status %0d", st); end
        read(12'h101, r, st);
        $display("read right after the timeout: status %0d", st);
        #1000;
        read(12'h300, r, st);
        checks = checks + 1;
        if (st !== 0 || r !== exp_sys[0]) begin errors = errors + 1; $display("FAIL sys after timeout %0d %0d", st, r); end
        proc_run = 1;
        #2000;

        // reset of the left lanes alone in mid-traffic, access in the first cycle after
        traffic = 1;
        #20000;
        @(posedge clk_left) rst_left <= 1;
        #500;
        @(posedge clk_left) rst_left <= 0;
        clear_expected;
        // a lane that is dead at the release counts as newly declared dead
        for (i = 0; i < 24; i = i + 1) if (lane_dead[i]) exp_dead[i] = 1;
        @(posedge clk_sys);
        read(12'h000, r, st);
        $display("read just after left reset: status %0d data %0d", st, r);
        #3000;
        // processing reset alone, counters of other domains survive
        @(posedge clk_proc) rst_proc <= 1;
        #300;
        @(posedge clk_proc) rst_proc <= 0;
        clear_proc;
        read(12'h100, r, st);
        $display("read just after proc reset: status %0d", st);
        #20000;
        traffic = 0;
        #3000;
        check_all;
        check_spectra(0);
        $display("checks %0d errors %0d", checks, errors);
        if (errors == 0) $display("PASS"); else $display("FAILED");
        $finish;
    end
endmodule
