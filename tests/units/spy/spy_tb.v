`timescale 1ns/1ps
module tb;
    reg clk_sys = 0, clk_proc = 0, clk_left = 0;
    reg rst_sys = 1, rst_proc = 1, rst_left = 1;
    always #5 clk_sys = ~clk_sys;
    always #6.238 clk_proc = ~clk_proc;
    always #4.158 clk_left = ~clk_left;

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

    integer t0, w, bad, first_after;
    initial begin
        for (i = 0; i < 64; i = i + 1) for (j = 0; j < 128; j = j + 1) expect_set[i][j] = 0;
        #200 rst_sys = 0; rst_proc = 0; rst_left = 0;
        wait (mem_ready);
        regr(8'h04, r); $display("status after init %h", r);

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

        $display("results taken from the engine outputs %0d", results_taken);
        $display("SDRAM model errors %0d", chip.errors);
        errors = errors + chip.errors;
        if (errors == 0) $display("PASS"); else $display("FAILED %0d", errors);
        $finish;
    end
endmodule
