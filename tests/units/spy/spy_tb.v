`timescale 1ns/1ps
module tb;
    reg clk_sys = 0, clk_proc = 0, clk_left = 0;
    reg rst_sys = 1, rst_proc = 1, rst_left = 1;
    always #5 clk_sys = ~clk_sys;
    // The bunch clocks stop together when the bunch PLL does
    reg bunch_running = 1;
    always #6.238 if (bunch_running) clk_proc = ~clk_proc;
    always #4.158 if (bunch_running) clk_left = ~clk_left;

    reg spy_req = 0, spy_we = 0; reg [7:0] spy_addr = 0; reg [31:0] spy_wdata = 0;
    wire spy_ack; wire [31:0] spy_rdata;
    reg rgn_open = 0; reg [1:0] rgn_slot = 0; reg [11:0] rgn_bcid = 0; reg [15:0] rgn_slope = 0;
    reg [11:0] hit_valid = 0; reg [107:0] hit_tube = 0; reg [203:0] hit_d = 0;
    reg [11:0] res_valid = 0; reg [191:0] res_intercept = 0; reg [143:0] res_slope = 0; reg [95:0] res_chi2 = 0;
    reg [59:0] res_hits = 0; reg [35:0] res_quality = 0;
    wire [2:0] raw_lane; reg [2:0] raw_valid = 0; reg [26:0] raw_char = 0;
    reg rd_req = 0; reg [23:0] rd_addr = 0; reg [8:0] rd_len = 0;
    wire rd_valid, rd_done; wire [31:0] rd_data;
    wire mem_ready, mem_req, mem_we, mem_ack, mem_rvalid; wire [21:0] mem_addr; wire [31:0] mem_wdata, mem_rdata;
    wire sdram_clk, cke, cs_n, ras_n, cas_n, we_n; wire [1:0] ba, dqm; wire [11:0] a; wire [15:0] dq;

    mdt_spy dut(.clk_sys(clk_sys), .rst_sys(rst_sys), .spy_req(spy_req), .spy_we(spy_we), .spy_addr(spy_addr),
        .spy_wdata(spy_wdata), .spy_ack(spy_ack), .spy_rdata(spy_rdata), .clk_proc(clk_proc), .rst_proc(rst_proc),
        .rgn_open(rgn_open), .rgn_slot(rgn_slot), .rgn_bcid(rgn_bcid), .rgn_slope(rgn_slope), .hit_valid(hit_valid),
        .hit_tube(hit_tube), .hit_d(hit_d), .res_valid(res_valid), .res_intercept(res_intercept), .res_slope(res_slope),
        .res_chi2(res_chi2), .res_hits(res_hits), .res_quality(res_quality), .clk_lane_left(clk_left),
        .rst_lane_left(rst_left), .raw_lane(raw_lane), .raw_valid(raw_valid), .raw_char(raw_char),
        .rd_req(rd_req), .rd_addr(rd_addr), .rd_len(rd_len), .rd_valid(rd_valid), .rd_data(rd_data), .rd_done(rd_done),
        .mem_ready(mem_ready), .mem_req(mem_req), .mem_we(mem_we), .mem_addr(mem_addr), .mem_wdata(mem_wdata),
        .mem_ack(mem_ack), .mem_rvalid(mem_rvalid), .mem_rdata(mem_rdata));
    wire [31:0] sdram_wdata;
`ifdef PLANT_FAULT
    // Planted fault: bit 5 of the 22nd word written to the SDRAM is flipped
    integer writes = 0;
    always @(posedge clk_sys) if (mem_req && mem_we && mem_ack) writes = writes + 1;
    assign sdram_wdata = mem_wdata ^ {26'd0, writes == 21, 5'd0};
`else
    assign sdram_wdata = mem_wdata;
`endif
    mdt_sdram sdram(.clk_sys(clk_sys), .rst_sys(rst_sys), .mem_ready(mem_ready), .mem_req(mem_req), .mem_we(mem_we),
        .mem_addr(mem_addr), .mem_wdata(sdram_wdata), .mem_ack(mem_ack), .mem_rvalid(mem_rvalid), .mem_rdata(mem_rdata),
        .sdram_clk(sdram_clk), .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
        .sdram_we_n(we_n), .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm), .sdram_dq(dq));
    sdram_model chip(.clk(sdram_clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq(dq));

    integer errors = 0;
    reg [31:0] r;
    task regw(input [7:0] ad, input [31:0] d);
        begin
            @(posedge clk_sys); spy_req <= 1; spy_we <= 1; spy_addr <= ad; spy_wdata <= d;
            @(posedge clk_sys); spy_req <= 0;
            while (!spy_ack) @(posedge clk_sys);
        end
    endtask
    task regr(input [7:0] ad, output [31:0] d);
        begin
            @(posedge clk_sys); spy_req <= 1; spy_we <= 0; spy_addr <= ad;
            @(posedge clk_sys); spy_req <= 0;
            while (!spy_ack) @(posedge clk_sys);
            d = spy_rdata;
        end
    endtask

    // host readout
    reg [31:0] block [0:255];
    integer got;
    task host_read(input [23:0] ad, input [8:0] n);
        begin
            got = 0;
            @(posedge clk_sys); rd_req <= 1; rd_addr <= ad; rd_len <= n;
            @(posedge clk_sys); rd_req <= 0;
            while (!rd_done) begin
                @(posedge clk_sys);
                if (rd_valid) begin block[got] = rd_data; got = got + 1; end
            end
            if (got != n) begin errors = errors + 1; $display("FAIL readout got %0d of %0d", got, n); end
        end
    endtask

    // FILL must reach the count within 100 us, then stay for 1 us
    task wait_fill(input integer want);
        integer start;
        begin
            start = $time;
            r = 0;
            while (r != want && $time - start < 100000) regr(8'h05, r);
            repeat (100) @(posedge clk_sys);
            regr(8'h05, r);
            if (r != want) begin errors = errors + 1; $display("FAIL FILL %0d, expected %0d", r, want); end
        end
    endtask

    // expected records
    reg [31:0] expect_rec [0:63][0:127];
    reg        expect_set [0:63][0:127];
    integer rec_of_slot [0:3];
    integer bcid_of_slot [0:3];
    integer count [0:3][0:2];
    integer nrec = 0;
    integer i, j, k, c, s, n;

    task put(input integer r, input integer w, input [31:0] v);
        begin expect_rec[r][w] = v; expect_set[r][w] = 1; end
    endtask

    task open_region(input [1:0] slot, input [11:0] bcid, input [15:0] slope);
        begin
            @(posedge clk_proc);
            rgn_open <= 1; rgn_slot <= slot; rgn_bcid <= bcid; rgn_slope <= slope;
            @(posedge clk_proc); rgn_open <= 0;
            rec_of_slot[slot] = nrec; bcid_of_slot[slot] = bcid;
            for (c = 0; c < 3; c = c + 1) count[slot][c] = 0;
            put(nrec, 0, {8'h5C, 6'd0, slot, 4'd0, bcid});
            put(nrec, 1, {16'd0, slope});
            put(nrec, 2, nrec);
            nrec = nrec + 1;
        end
    endtask

    // one word of chamber ch reaching the slots in mask, hit time t
    reg [16:0] dv;
    task hit(input integer ch, input [3:0] mask, input [8:0] tube, input integer t);
        begin
            @(posedge clk_proc);
            for (s = 0; s < 4; s = s + 1)
                if (mask[s]) begin
                    hit_valid[4*ch + s] <= 1;
                    hit_tube[9*(4*ch + s) +: 9] <= tube;
                    dv = ((t - 32 * bcid_of_slot[s]) % 114048 + 114048) % 114048;
                    hit_d[17*(4*ch + s) +: 17] <= dv;
                    if (count[s][ch] < 32) put(rec_of_slot[s], 16 + 32*ch + count[s][ch], {3'd0, tube, 3'd0, dv});
                    count[s][ch] = count[s][ch] + 1;
                end
            @(posedge clk_proc); hit_valid <= 0;
        end
    endtask

    task result(input integer ch, input [1:0] slot);
        reg [15:0] ic; reg [11:0] sl; reg [7:0] chi; reg [4:0] nh; reg [2:0] qu;
        begin
            ic = $random; sl = $random; chi = $random; nh = $random; qu = $random;
            @(posedge clk_proc);
            res_valid[4*ch + slot] <= 1;
            res_intercept[16*(4*ch + slot) +: 16] <= ic; res_slope[12*(4*ch + slot) +: 12] <= sl;
            res_chi2[8*(4*ch + slot) +: 8] <= chi; res_hits[5*(4*ch + slot) +: 5] <= nh;
            res_quality[3*(4*ch + slot) +: 3] <= qu;
            @(posedge clk_proc); res_valid <= 0;
`ifdef STABLE_BAD
            // Bad input for the probe below: the engine changes its result right after res_valid
            res_intercept[16*(4*ch + slot) +: 16] <= ~ic;
`endif
            put(rec_of_slot[slot], 4 + 2*ch, {ic, sl, 4'd0});
            put(rec_of_slot[slot], 5 + 2*ch, {16'd0, chi, nh, qu});
        end
    endtask

    task finish_record(input [1:0] slot);
        begin
            put(rec_of_slot[slot], 3, {1'b1, 7'd0, count[slot][2] > 255 ? 8'd255 : count[slot][2][7:0],
                count[slot][1][7:0], count[slot][0][7:0]});
        end
    endtask

    // raw characters: chamber 1 shows the selected lane, value counts up
    reg raw_on = 0; integer raw_phase = 0; reg [7:0] raw_counter = 0;
    always @(posedge clk_left) begin
        raw_valid <= 0;
        raw_phase <= (raw_phase + 1) % 5;
        if (raw_on && (raw_phase == 0 || raw_phase == 2)) begin
            raw_valid <= 3'b111;
            raw_char[9 +: 9] <= {raw_lane == 3'd3, raw_counter};
            raw_char[0 +: 9] <= 9'h1FF; raw_char[18 +: 9] <= 9'h1FF;
            raw_counter <= raw_counter + 1;
        end
    end

    // Probe: the spy reads each result from the engine outputs after res_valid, and what
    // it takes into the records FIFO must equal what the engine gave in the res_valid cycle
    reg [43:0] result_given [0:11];
    integer results_taken = 0, pe;
    always @(posedge clk_proc) begin
        for (pe = 0; pe < 12; pe = pe + 1)
            if (res_valid[pe])
                result_given[pe] <= {res_intercept[16*pe +: 16], res_slope[12*pe +: 12], res_chi2[8*pe +: 8],
                                     res_hits[5*pe +: 5], res_quality[3*pe +: 3]};
        if (dut.row_write && !dut.records_full && dut.row_in[138]) begin
            results_taken = results_taken + 1;
            if (dut.row_in[133:90] !== result_given[dut.row_in[137:134]]) begin
                errors = errors + 1;
                $display("FAIL result of engine %0d taken as %h, given %h at res_valid", dut.row_in[137:134],
                         dut.row_in[133:90], result_given[dut.row_in[137:134]]);
            end
        end
    end

    // SDRAM contents set through the model, word address w below 0x10000
    function [31:0] pattern(input [21:0] w);
        pattern = {w[15:0], 16'd0} ^ (w * 32'h9E3779B1);
    endfunction
    function [31:0] filler(input [21:0] w);
        filler = 32'h71110000 | w[15:0];
    endfunction
    task preload(input [21:0] first, input integer words, input fill);
        integer pw;
        reg [21:0] wa;
        reg [31:0] value;
        begin
            for (pw = 0; pw < words; pw = pw + 1) begin
                wa = first + pw;
                value = fill ? filler(wa) : pattern(wa);
                chip.mem[{wa[9:8], 1'b0, wa[15:10], wa[7:0], 1'b0}] = value[15:0];
                chip.mem[{wa[9:8], 1'b0, wa[15:10], wa[7:0], 1'b1}] = value[31:16];
            end
        end
    endtask

    // Readouts of 256 words, spaced so that refreshes fall at many points of them
    task readouts;
        integer ro, rw, wrong;
        begin
            preload(22'h00C000, 4096, 0);
            wrong = 0;
            for (ro = 0; ro < 16; ro = ro + 1) begin
                host_read(22'h00C000 + 256 * ro, 256);
                for (rw = 0; rw < 256; rw = rw + 1)
                    if (block[rw] !== pattern(22'h00C000 + 256 * ro + rw)) begin
                        wrong = wrong + 1;
                        if (wrong < 10) $display("FAIL readout %0d word %0d read %h expected %h", ro, rw, block[rw],
                                                 pattern(22'h00C000 + 256 * ro + rw));
                    end
                repeat (41 * ro) @(posedge clk_sys);
            end
            $display("16 readouts of 256 words, %0d wrong, %0d refreshes so far", wrong, chip.refreshes);
            errors = errors + wrong;
        end
    endtask

    // Registers written above their range read back clamped
    task clamp(input [7:0] ad, input [31:0] value, input [31:0] want);
        begin
            regw(ad, value);
            regr(ad, r);
            if (r !== want) begin
                errors = errors + 1;
                $display("FAIL register %0d written %h reads %h, expected %h", ad, value, r, want);
            end
        end
    endtask

    // Region traffic played cycle by cycle in clk_proc from a schedule
    localparam CYCLES = 8192;
    integer seed = 1;
    function integer draw(input integer range);
        draw = {$random(seed)} % range;
    endfunction
    integer open_at [0:CYCLES-1];
    reg [3:0] hit_at [0:2][0:CYCLES-1];
    reg [25:0] hit_word_at [0:2][0:CYCLES-1];
    reg [11:0] res_at [0:CYCLES-1];
    integer res_region_at [0:CYCLES-1][0:11];
    reg [3:0] reopened_at [0:CYCLES-1];
    integer play_cycle = 0;
    reg playing = 0;

    localparam REGIONS = 64;
    integer regions;
    integer frame_of [0:REGIONS-1], open_of [0:REGIONS-1], slot_of [0:REGIONS-1], release_of [0:REGIONS-1];
    integer last_hit_of [0:REGIONS-1];
    reg [11:0] bcid_of [0:REGIONS-1];
    reg [15:0] slope_of [0:REGIONS-1];
    reg [43:0] result_of [0:REGIONS-1][0:2];
    integer hits_of [0:REGIONS-1][0:2];
    reg [25:0] hit_of [0:REGIONS-1][0:2][0:31];
    integer late_same = 0, late_before = 0, late_other = 0, on_time = 0;

    integer pc, pk;
    always @(posedge clk_proc) if (playing) begin
        rgn_open <= 0;
        hit_valid <= 0;
        res_valid <= 0;
        if (open_at[play_cycle] >= 0) begin
            rgn_open <= 1;
            rgn_slot <= slot_of[open_at[play_cycle]];
            rgn_bcid <= bcid_of[open_at[play_cycle]];
            rgn_slope <= slope_of[open_at[play_cycle]];
        end
        for (pc = 0; pc < 3; pc = pc + 1)
            for (pk = 0; pk < 4; pk = pk + 1)
                if (hit_at[pc][play_cycle][pk]) begin
                    hit_valid[4*pc + pk] <= 1;
                    hit_tube[9*(4*pc + pk) +: 9] <= hit_word_at[pc][play_cycle][25:17];
                    hit_d[17*(4*pc + pk) +: 17] <= hit_word_at[pc][play_cycle][16:0];
                end
        for (pk = 0; pk < 12; pk = pk + 1) begin
            // An engine may change its result fields once its slot is opened again
            if (reopened_at[play_cycle][pk % 4])
                {res_intercept[16*pk +: 16], res_slope[12*pk +: 12], res_chi2[8*pk +: 8], res_hits[5*pk +: 5],
                 res_quality[3*pk +: 3]} <= {$random(seed), $random(seed)};
            if (res_at[play_cycle][pk]) begin
                res_valid[pk] <= 1;
                {res_intercept[16*pk +: 16], res_slope[12*pk +: 12], res_chi2[8*pk +: 8], res_hits[5*pk +: 5],
                 res_quality[3*pk +: 3]} <= result_of[res_region_at[play_cycle][pk]][pk / 4];
            end
        end
        play_cycle <= play_cycle + 1;
        if (play_cycle == CYCLES - 1) playing <= 0;
    end

    // Regions on one slot sequence. A frame takes the lowest free slot when it is
    // accepted 11.3 crossings after its start, a slot frees at its release 62.3
    // crossings after its frame, and a region opens 15 to 18 crossings after its
    // frame. In proc cycles, two to a crossing. Every fit is late when late_fits
    // is set, and a quarter of them otherwise.
    task schedule(input integer count, input integer gap_min, input integer gap_max, input late_fits);
        integer rg, ch, k, s, at, busy, next_open, earliest, latest, kind;
        begin
            regions = count;
            for (k = 0; k < CYCLES; k = k + 1) begin
                open_at[k] = -1; res_at[k] = 0; reopened_at[k] = 0;
                for (ch = 0; ch < 3; ch = ch + 1) hit_at[ch][k] = 0;
            end
            for (rg = 0; rg < count; rg = rg + 1) begin
                frame_of[rg] = (rg == 0) ? 20 : frame_of[rg - 1] + 2 * (gap_min + draw(gap_max - gap_min + 1));
                slot_of[rg] = -1;
                for (s = 3; s >= 0; s = s - 1) begin
                    busy = 0;
                    for (k = 0; k < rg; k = k + 1)
                        if (slot_of[k] == s && release_of[k] + 2 > frame_of[rg] + 23) busy = 1;
                    if (!busy) slot_of[rg] = s;
                end
                if (slot_of[rg] < 0) begin errors = errors + 1; $display("FAIL schedule: region %0d without a slot", rg); end
                release_of[rg] = frame_of[rg] + 125;
                open_of[rg] = frame_of[rg] + 30 + draw(7);
                open_at[open_of[rg]] = rg;
                bcid_of[rg] = frame_of[rg] / 2 % 3564;
                slope_of[rg] = $random(seed);
                last_hit_of[rg] = 0;
                for (ch = 0; ch < 3; ch = ch + 1) begin
                    result_of[rg][ch] = {$random(seed), $random(seed)};
                    hits_of[rg][ch] = 3 + draw(6);
                    at = open_of[rg] + 1 + draw(6);
                    for (k = 0; k < hits_of[rg][ch]; k = k + 1) begin
                        while (hit_at[ch][at] != 0) at = at + 1;
                        hit_at[ch][at] = 4'b0001 << slot_of[rg];
                        hit_of[rg][ch][k] = {draw(432), 17'd0} | draw(1088);
                        hit_word_at[ch][at] = hit_of[rg][ch][k];
                        if (at > last_hit_of[rg]) last_hit_of[rg] = at;
                        at = at + 1 + draw(5);
                    end
                end
            end
            for (rg = 0; rg < count; rg = rg + 1) begin
                next_open = -1;
                for (k = count - 1; k > rg; k = k - 1) if (slot_of[k] == slot_of[rg]) next_open = open_of[k];
                if (next_open >= 0) reopened_at[next_open + 1][slot_of[rg]] = 1;
                for (ch = 0; ch < 3; ch = ch + 1) begin
                    kind = draw(4);
                    latest = next_open >= 0 ? next_open : release_of[rg] + 80;
                    if (!late_fits && kind != 0) begin
                        earliest = last_hit_of[rg] + 4;
                        at = earliest + draw(release_of[rg] - 8 - earliest);
                        on_time = on_time + 1;
                    end else if (next_open >= 0 && kind == 1) begin
                        at = next_open;
                        late_same = late_same + 1;
                    end else if (next_open >= 0 && kind == 2) begin
                        at = next_open - 1;
                        late_before = late_before + 1;
                    end else begin
                        at = release_of[rg] + draw(latest - release_of[rg] + 1);
                        late_other = late_other + 1;
                    end
                    res_at[at][4*ch + slot_of[rg]] = 1;
                    res_region_at[at][4*ch + slot_of[rg]] = rg;
                end
            end
        end
    endtask

    // Every region must have its record. A record holds its own header and hits,
    // and each segment is its own region's or still the filler. A complete record
    // holds all three of its own.
    task check_regions;
        integer rg, ch, k, own, complete, wrong;
        begin
            complete = 0;
            wrong = 0;
            regr(8'h04, r);
            if (r[2]) begin errors = errors + 1; $display("FAIL overflow, STATUS %h", r); end
            regr(8'h06, r);
            if (r != regions) begin errors = errors + 1; $display("FAIL %0d records started for %0d regions", r, regions); end
            for (rg = 0; rg < regions; rg = rg + 1) begin
                host_read(128 * rg, 128);
                own = 0;
                if (block[0] !== {8'h5C, 6'd0, slot_of[rg][1:0], 4'd0, bcid_of[rg]} || block[1] !== {16'd0, slope_of[rg]} ||
                    block[2] !== rg) begin
                    wrong = wrong + 1;
                    $display("FAIL record %0d header %h %h %h", rg, block[0], block[1], block[2]);
                end
                for (ch = 0; ch < 3; ch = ch + 1) begin
                    if ({block[4 + 2*ch], block[5 + 2*ch]} === {result_of[rg][ch][43:16], 4'd0, 16'd0, result_of[rg][ch][15:0]})
                        own = own + 1;
                    else if (block[4 + 2*ch] !== filler(128 * rg + 4 + 2*ch) || block[5 + 2*ch] !== filler(128 * rg + 5 + 2*ch)) begin
                        wrong = wrong + 1;
                        if (wrong < 10) $display("FAIL record %0d chamber %0d segment %h %h, own %h", rg, ch, block[4 + 2*ch],
                                                 block[5 + 2*ch], result_of[rg][ch]);
                    end
                    for (k = 0; k < hits_of[rg][ch]; k = k + 1)
                        if (block[16 + 32*ch + k] !== {3'd0, hit_of[rg][ch][k][25:17], 3'd0, hit_of[rg][ch][k][16:0]}) begin
                            wrong = wrong + 1;
                            if (wrong < 10) $display("FAIL record %0d chamber %0d hit %0d read %h", rg, ch, k, block[16 + 32*ch + k]);
                        end
                end
                if (block[3][31]) begin
                    complete = complete + 1;
                    if (own != 3 || block[3] !== {1'b1, 7'd0, hits_of[rg][2][7:0], hits_of[rg][1][7:0], hits_of[rg][0][7:0]}) begin
                        wrong = wrong + 1;
                        if (wrong < 10) $display("FAIL record %0d complete with word 3 %h and %0d own segments", rg, block[3], own);
                    end
                end else if (block[3] !== 0) begin
                    wrong = wrong + 1;
                    $display("FAIL record %0d incomplete with word 3 %h", rg, block[3]);
                end
            end
            regr(8'h05, r);
            if (r != complete) begin errors = errors + 1; $display("FAIL FILL %0d, %0d records complete", r, complete); end
            $display("%0d regions, %0d records complete, %0d wrong words", regions, complete, wrong);
            errors = errors + wrong;
        end
    endtask

    task finish_run;
        begin
            $display("results taken from the engine outputs %0d", results_taken);
            $display("SDRAM model errors %0d", chip.errors);
            errors = errors + chip.errors;
            if (errors == 0) $display("PASS"); else $display("FAILED %0d", errors);
            $finish;
        end
    endtask

    task play_regions(input integer count, input integer gap_min, input integer gap_max, input late_fits);
        begin
            schedule(count, gap_min, gap_max, late_fits);
            $display("results on time %0d, late in the cycle of the next open %0d, one cycle before it %0d, other late %0d",
                     on_time, late_same, late_before, late_other);
            preload(0, 128 * count, 1);
            regw(8'h00, 32'h1);
            repeat (30) @(posedge clk_sys);
            @(posedge clk_proc);
            play_cycle = 0;
            playing = 1;
            wait (!playing);
            repeat (2000) @(posedge clk_sys);
            check_regions;
        end
    endtask

    // Rows taken by the records FIFO since its last reset, seen at its write port, and
    // the row of the last open. With stop_after_open the bunch clocks stop right after
    // the edge at which the FIFO takes an open row.
    integer rows_taken = 0;
    integer open_row = -1;
    reg     stop_after_open = 0;
    always @(posedge clk_proc or posedge rst_proc)
        if (rst_proc)
            rows_taken = 0;
        else if (dut.records_fifo.write && !dut.records_fifo.full) begin
            if (dut.records_fifo.write_data[139]) begin
                open_row = rows_taken;
                if (stop_after_open) bunch_running = 0;
            end
            rows_taken = rows_taken + 1;
        end

    // Loss of the bunch clock right after the clk_proc edge at which the records FIFO
    // takes a region's open row. The FIFO holds that row in its write stage when the
    // clock stops, and rst_proc follows 62 ns later. Filler rows first bring the
    // write pointer round to the RAM row of the first open, so a read of the stale
    // row starts a record with that open's header. Earlier records must stay
    // complete, the cut region may have an incomplete record with its own header or
    // none, and the next two regions must get complete records with the following
    // numbers.
    task clock_loss;
        integer lost, lost_seen, first_open, ci, cw, cbad;
        begin
            regw(8'h00, 32'h1);
            repeat (30) @(posedge clk_sys);
            for (n = 0; n < 2; n = n + 1) begin
                open_region(n, 300 + 11 * n, 16'h5000 + n);
                if (n == 0) begin
                    repeat (2) @(posedge clk_proc);
                    first_open = open_row;
                end
                for (k = 0; k < 8; k = k + 1)
                    for (c = 0; c < 3; c = c + 1)
                        hit(c, 4'b0001 << n, 9'd60 + k + 40 * c, 32 * (300 + 11 * n) + 45 * k + c);
                for (c = 0; c < 3; c = c + 1) result(c, n);
                finish_record(n);
            end
            wait_fill(2);

            // Hits for slot 3, which is never opened, one row every sixth cycle
            while (rows_taken == first_open || (rows_taken - first_open) % 512 != 0) begin
                @(posedge clk_proc);
                hit_valid[3] <= 1;
                hit_tube[27 +: 9] <= rows_taken % 432;
                hit_d[51 +: 17] <= rows_taken;
                @(posedge clk_proc); hit_valid <= 0;
                repeat (4) @(posedge clk_proc);
            end
            regr(8'h04, r);
            if (r[2] || !r[0]) begin errors = errors + 1; $display("FAIL capture stopped by the filler rows, STATUS %h", r); end

            // The open goes into the FIFO at the last clk_proc edge
            lost = nrec;
            stop_after_open = 1;
            open_region(2, 400, 16'h6000);
            wait (!bunch_running);
            stop_after_open = 0;
            #62;
            rst_proc = 1;
            rst_left = 1;
            $display("bunch clocks stopped at %0t after the open of record %0d in FIFO row %0d, rst_proc from %0t",
                     $time - 62, lost, open_row, $time);
            if (open_row % 512 != first_open % 512) begin
                errors = errors + 1;
                $display("FAIL open of the cut region in FIFO row %0d, not in row %0d", open_row, first_open);
            end
            #3000;
            bunch_running = 1;
            repeat (3) @(posedge clk_proc);
            rst_proc <= 0;
            rst_left <= 0;
            repeat (20) @(posedge clk_sys);

            // The cut region counts as started only if its open reached the builder
            regr(8'h06, r);
            lost_seen = r == lost + 1;
            $display("records started after the loss %0d, the cut region %0s", r, lost_seen ? "among them" : "not");
            if (r != lost && r != lost + 1) begin
                errors = errors + 1;
                $display("FAIL %0d records started after the clock loss, expected %0d or %0d", r, lost, lost + 1);
            end
            if (!lost_seen) begin
                for (cw = 0; cw < 128; cw = cw + 1) expect_set[lost][cw] = 0;
                nrec = lost;
            end

            for (n = 0; n < 2; n = n + 1) begin
                open_region(n, 500 + 13 * n, 16'h7000 + n);
                for (k = 0; k < 9; k = k + 1)
                    for (c = 0; c < 3; c = c + 1)
                        hit(c, 4'b0001 << n, 9'd100 + k + 40 * c, 32 * (500 + 13 * n) + 55 * k + c);
                for (c = 0; c < 3; c = c + 1) result(c, n);
                finish_record(n);
            end
            wait_fill(4);
            regr(8'h04, r);
            if (r[2]) begin errors = errors + 1; $display("FAIL overflow after the clock loss, STATUS %h", r); end
            regr(8'h06, r);
            if (r != nrec) begin errors = errors + 1; $display("FAIL %0d records started, expected %0d", r, nrec); end

            cbad = 0;
            for (ci = 0; ci < nrec; ci = ci + 1) begin
                host_read(128 * ci, 128);
                for (cw = 0; cw < 128; cw = cw + 1)
                    if (expect_set[ci][cw] && (!lost_seen || ci != lost || cw < 3) && block[cw] !== expect_rec[ci][cw]) begin
                        cbad = cbad + 1;
                        if (cbad < 10) $display("FAIL record %0d word %0d read %h expected %h", ci, cw, block[cw],
                                                expect_rec[ci][cw]);
                    end
                if (lost_seen && ci == lost && block[3] !== 0) begin
                    cbad = cbad + 1;
                    $display("FAIL cut record %0d has word 3 %h", ci, block[3]);
                end
            end
            errors = errors + cbad;
            $display("%0d records checked after the clock loss, %0d bad words", nrec, cbad);
        end
    endtask

    integer t0, w, bad, first_after;
    initial begin
        for (i = 0; i < 64; i = i + 1) for (j = 0; j < 128; j = j + 1) expect_set[i][j] = 0;
        #200 rst_sys = 0; rst_proc = 0; rst_left = 0;
        wait (mem_ready);
        regr(8'h04, r); $display("status after init %h", r);

        if ($test$plusargs("clock_loss")) begin
            clock_loss;
            finish_run;
        end

        // 24 regions on one slot sequence, each slot taken again right after its
        // release, every fit late
        if ($test$plusargs("late")) begin
            play_regions(24, 15, 17, 1);
            finish_run;
        end

        // Ordinary load, a region every 20 to 60 crossings
        if ($value$plusargs("load=%d", seed)) begin
            play_regions(40, 20, 60, 0);
            finish_run;
        end

        readouts;

        // LANE and LENGTH clamped on write
        clamp(8'h01, 24, 23);
        clamp(8'h01, 32, 23);
        clamp(8'h01, 32'h100, 23);
        clamp(8'h01, 32'hFFFFFFFF, 23);
        clamp(8'h01, 23, 23);
        clamp(8'h02, 0, 1);
        clamp(8'h02, 32'h200001, 32'h200000);
        clamp(8'h02, 32'h400000, 32'h200000);
        clamp(8'h02, 32'hFFFFFFFF, 32'h200000);
        clamp(8'h02, 32'h1FFFFF, 32'h1FFFFF);

        // record capture
        regw(8'h00, 32'h1);
        repeat (30) @(posedge clk_sys);
        for (n = 0; n < 6; n = n + 1) begin
            open_region(n % 4, 100 + 7 * n, 16'h1000 + n);
            if (n % 4 == 3) open_region(1, 101 + 7 * n, 16'h2000 + n);
            for (k = 0; k < 12 + n; k = k + 1)
                for (c = 0; c < 3; c = c + 1)
                    hit(c, (k == 5 && n % 4 == 3) ? 4'b1010 : (4'b0001 << (n % 4)), 9'd10 + k + 40 * c, 32 * (100 + 7 * n) + 50 * k + c);
            for (c = 0; c < 3; c = c + 1) result(c, n % 4);
            finish_record(n % 4);
            if (n % 4 == 3) begin
                for (c = 0; c < 3; c = c + 1) result(c, 1);
                finish_record(1);
            end
            repeat (20) @(posedge clk_proc);
        end
        t0 = $time;
        wait_fill(nrec);
        $display("records complete %0d ns after the last result", $time - t0);
        regr(8'h04, r); $display("status %h", r);
        if (r[2]) begin errors = errors + 1; $display("FAIL overflow set"); end
        regr(8'h05, r); $display("records complete %0d of %0d", r, nrec);
        if (r != nrec) begin errors = errors + 1; $display("FAIL record count"); end
        bad = 0;
        for (i = 0; i < nrec; i = i + 1) begin
            host_read(128 * i, 128);
            for (w = 0; w < 128; w = w + 1)
                if (expect_set[i][w] && block[w] !== expect_rec[i][w]) begin
                    bad = bad + 1;
                    if (bad < 10) $display("FAIL record %0d word %0d read %h expected %h", i, w, block[w], expect_rec[i][w]);
                end
        end
        errors = errors + bad;
        $display("records checked, %0d bad words", bad);

        // processing reset in the middle of a region, then two more regions
        first_after = nrec;
        open_region(2, 700, 16'h3000);
        for (k = 0; k < 5; k = k + 1) hit(0, 4'b0100, 9'd20 + k, 32 * 700 + 40 * k);
        @(posedge clk_proc) rst_proc <= 1;
        repeat (20) @(posedge clk_proc);
        @(posedge clk_proc) rst_proc <= 0;
        regr(8'h04, r); $display("status right after the processing reset %h", r);
        repeat (10) @(posedge clk_proc);
        for (n = 0; n < 2; n = n + 1) begin
            open_region(n, 800 + 9 * n, 16'h4000 + n);
            for (k = 0; k < 10; k = k + 1)
                for (c = 0; c < 3; c = c + 1)
                    hit(c, 4'b0001 << n, 9'd30 + k + 40 * c, 32 * (800 + 9 * n) + 60 * k + c);
            for (c = 0; c < 3; c = c + 1) result(c, n);
            finish_record(n);
        end
        wait_fill(nrec - 1);
        regr(8'h05, r); $display("records complete %0d, expected %0d (one cut by the reset)", r, nrec - 1);
        if (r != nrec - 1) begin errors = errors + 1; $display("FAIL record count after reset"); end
        bad = 0;
        for (i = first_after + 1; i < nrec; i = i + 1) begin
            host_read(128 * i, 128);
            for (w = 0; w < 128; w = w + 1)
                if (expect_set[i][w] && block[w] !== expect_rec[i][w]) begin
                    bad = bad + 1;
                    if (bad < 10) $display("FAIL record %0d word %0d read %h expected %h", i, w, block[w], expect_rec[i][w]);
                end
        end
        host_read(128 * first_after, 4);
        if (block[3][31]) begin bad = bad + 1; $display("FAIL cut record marked complete"); end
        errors = errors + bad;
        $display("records after the reset checked, %0d bad words", bad);

        // overflow: hits on all chambers every cycle
        for (k = 0; k < 1000; k = k + 1) begin
            @(posedge clk_proc);
            hit_valid <= 12'hFFF;
        end
        @(posedge clk_proc); hit_valid <= 0;
        repeat (20) @(posedge clk_sys);
        regr(8'h04, r); $display("status after flood %h", r);
        if (!r[2] || r[0]) begin errors = errors + 1; $display("FAIL overflow not reported"); end

        // raw burst of lane 11 (chamber 1, lane 3)
        regw(8'h00, 32'h0);
        regw(8'h01, 32'd11);
        regw(8'h02, 32'd300);
        regw(8'h00, 32'h3);
        raw_on = 1;
        repeat (40) @(posedge clk_sys);
        regr(8'h04, r); $display("status raw armed %h", r);
        if (r[2] || !r[0]) begin errors = errors + 1; $display("FAIL re-arm"); end
        regw(8'h03, 32'h1);
        t0 = $time;
        r = 0;
        while (!r[1] && $time - t0 < 100000) regr(8'h04, r);
        if (!r[1]) begin errors = errors + 1; $display("FAIL raw burst not done"); end
        $display("raw burst of 300 words done in %0d ns", ($time - t0));
        raw_on = 0;
        regr(8'h05, r); if (r != 300) begin errors = errors + 1; $display("FAIL raw fill %0d", r); end
        host_read(24'h200000, 256);
        bad = 0;
        for (w = 1; w < 256; w = w + 1) begin
            if (block[w][8] !== 1'b1 || block[w][7:0] !== block[w-1][25:18] + 8'd1 ||
                block[w][16:9] !== block[w][7:0] + 8'd1 || block[w][25:18] !== block[w][7:0] + 8'd2 || block[w][31:27] != 0)
                bad = bad + 1;
        end
        $display("raw words checked, %0d bad", bad);
        errors = errors + bad;

        // lane reset in the middle of a raw burst stops it with overflow
        regw(8'h02, 32'd2000);
        regw(8'h00, 32'h3);
        raw_on = 1;
        repeat (40) @(posedge clk_sys);
        regw(8'h03, 32'h1);
        #5000;
        @(posedge clk_left) rst_left <= 1;
        #200;
        @(posedge clk_left) rst_left <= 0;
        regr(8'h04, r); $display("status right after the lane reset %h", r);
        #2000;
        raw_on = 0;
        regr(8'h04, r); $display("status after the lane reset %h", r);
        if (r[0] || !r[2] || r[1]) begin errors = errors + 1; $display("FAIL lane reset not reported"); end

        finish_run;
    end
endmodule
