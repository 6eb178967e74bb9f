`timescale 1ns/1ps
module tb_regs;
    reg clk_sys = 0, clk_proc = 0, rst_sys = 1, rst_proc = 1, proc_run = 1;
    always #5 clk_sys = ~clk_sys;
    always #6.25 if (proc_run) clk_proc = ~clk_proc;

    reg bus_req = 0, bus_we = 0; reg [17:0] bus_addr = 0; reg [31:0] bus_wdata = 0;
    wire bus_ack; wire [31:0] bus_rdata; wire [1:0] bus_status;
    wire [47:0] cfg_mac; wire [31:0] cfg_ip;
    wire cfg_valid; wire [11:0] cfg_pt_latency; wire [5:0] cfg_lookback; wire [4:0] cfg_deadline; wire [10:0] cfg_window;
    wire [3:0] cfg_bank, swap_req; reg [3:0] swap_ack = 0; reg [3:0] bank = 0;
    wire [2:0] eng_tbl_we; wire [1:0] eng_tbl_sel; wire eng_tbl_bank; wire [9:0] eng_tbl_addr; wire [31:0] eng_tbl_wdata;
    reg [95:0] eng_tbl_rdata = 0;
    wire rgn_tbl_we, rgn_tbl_bank; wire [10:0] rgn_tbl_addr; wire [31:0] rgn_tbl_wdata; reg [31:0] rgn_tbl_rdata = 0;
    wire mon_req; wire [11:0] mon_addr; reg mon_ack = 0; reg [31:0] mon_rdata = 0;
    wire spy_req, spy_we; wire [7:0] spy_addr; wire [31:0] spy_wdata; reg spy_ack = 0; reg [31:0] spy_rdata = 0;
    wire [3:0] led;
    // A port narrower than 16 bits reads zero above its width
    tri0 [15:0] cfg_road;

    mdt_regs dut (
        .clk_sys(clk_sys), .rst_sys(rst_sys), .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_status(bus_status),
        .cfg_mac(cfg_mac), .cfg_ip(cfg_ip), .bunch_locked(1'b1), .local_locked(1'b1), .chamber_synced(3'b111),
        .lane_dead(24'h0), .pt_locked(2'b11), .clk_proc(clk_proc), .rst_proc(rst_proc),
        .cfg_valid(cfg_valid), .cfg_pt_latency(cfg_pt_latency), .cfg_lookback(cfg_lookback),
        .cfg_deadline(cfg_deadline), .cfg_window(cfg_window), .cfg_road(cfg_road), .cfg_bank(cfg_bank), .swap_req(swap_req),
        .swap_ack(swap_ack), .bank(bank), .eng_tbl_we(eng_tbl_we), .eng_tbl_sel(eng_tbl_sel),
        .eng_tbl_bank(eng_tbl_bank), .eng_tbl_addr(eng_tbl_addr), .eng_tbl_wdata(eng_tbl_wdata),
        .eng_tbl_rdata(eng_tbl_rdata), .rgn_tbl_we(rgn_tbl_we), .rgn_tbl_bank(rgn_tbl_bank),
        .rgn_tbl_addr(rgn_tbl_addr), .rgn_tbl_wdata(rgn_tbl_wdata), .rgn_tbl_rdata(rgn_tbl_rdata),
        .mon_req(mon_req), .mon_addr(mon_addr), .mon_ack(mon_ack), .mon_rdata(mon_rdata),
        .spy_req(spy_req), .spy_we(spy_we), .spy_addr(spy_addr), .spy_wdata(spy_wdata), .spy_ack(spy_ack),
        .spy_rdata(spy_rdata), .led(led));

    integer errors = 0;
    task fail(input [8*64-1:0] what); begin $display("FAIL %0s at %0t", what, $time); errors = errors + 1; end endtask

    // Engine table model: data only in the second cycle after the address, garbage otherwise
    reg [31:0] eng_mem [0:32767];
    reg [9:0] addr_d1; reg [1:0] sel_d1; reg bank_d1; reg [31:0] addr_seen;
    integer k;
    initial for (k = 0; k < 32768; k = k + 1) eng_mem[k] = 32'h10000000 + k;
    always @(posedge clk_sys) begin
        for (k = 0; k < 3; k = k + 1)
            if (eng_tbl_we[k]) eng_mem[{k[1:0], eng_tbl_bank, eng_tbl_sel, eng_tbl_addr}] <= eng_tbl_wdata;
        addr_d1 <= eng_tbl_addr; sel_d1 <= eng_tbl_sel; bank_d1 <= eng_tbl_bank;
        for (k = 0; k < 3; k = k + 1)
            eng_tbl_rdata[32*k +: 32] <= (addr_d1 == eng_tbl_addr && sel_d1 == eng_tbl_sel && bank_d1 == eng_tbl_bank)
                ? eng_mem[{k[1:0], bank_d1, sel_d1, addr_d1}] : 32'hBAD0BAD0;
    end
    reg [31:0] held_rdata;

    // Shadow bank lock, seen at the ports. A set is pending from the
    // acknowledge of its TABLE_SWAP write until the processing side swaps.
    reg [3:0] pending = 0;
    reg last_we = 0; reg [17:0] last_addr = 0; reg [31:0] last_wdata = 0;
    always @(posedge clk_sys) begin
        if (bus_ack && last_we && last_addr == 18'h00104 && bus_status == 0)
            pending = pending | last_wdata[3:0];
        for (k = 0; k < 3; k = k + 1)
            if (eng_tbl_we[k] && pending[k]) fail("write into a pending set");
        for (k = 0; k < 3; k = k + 1)
            if (eng_tbl_we[k] && eng_tbl_bank != ~bank[k]) fail("write outside the shadow bank");
        if (rgn_tbl_we && pending[3]) fail("region write while pending");
        if (rgn_tbl_we && rgn_tbl_bank != ~bank[3]) fail("region write outside the shadow bank");
    end
    always @(posedge clk_proc) pending = pending & ~swap_ack;

    // Processing side model; swaps are held off while regions_open
    reg regions_open = 0; reg cfg_valid_d = 0;
    always @(posedge clk_proc or posedge rst_proc)
        if (rst_proc) begin bank <= 4'b0000; swap_ack <= 0; cfg_valid_d <= 0; end
        else begin
            cfg_valid_d <= cfg_valid; swap_ack <= 0;
            if (cfg_valid && !cfg_valid_d) bank <= cfg_bank;
            else if (!regions_open) begin bank <= bank ^ swap_req; swap_ack <= swap_req; end
        end

    // Monitor slave never answers; spy slave answers
    always @(posedge clk_sys) begin spy_ack <= spy_req; spy_rdata <= 32'h5500 + spy_addr; end

    // Bus access with a hang detector
    reg [31:0] rdata; reg [1:0] status; integer latency;
    task access(input we, input [17:0] addr, input [31:0] wdata);
        begin
            @(posedge clk_sys); #1;
            bus_req = 1; bus_we = we; bus_addr = addr; bus_wdata = wdata;
            last_we = we; last_addr = addr; last_wdata = wdata;
            @(posedge clk_sys); #1; bus_req = 0;
            latency = 1;
            while (!bus_ack && latency < 500) begin @(posedge clk_sys); #1; latency = latency + 1; end
            if (!bus_ack) fail("bus hang");
            rdata = bus_rdata; status = bus_status;
        end
    endtask
    task expect(input we, input [17:0] addr, input [31:0] wdata, input [1:0] want_status, input [31:0] want_data);
        begin
            access(we, addr, wdata);
            if (status !== want_status || (!we && want_status == 0 && rdata !== want_data)) begin
                $display("FAIL %s 0x%05x: status %0d data %08x, want %0d %08x at %0t", we ? "write" : "read",
                         addr, status, rdata, want_status, want_data, $time);
                errors = errors + 1;
            end
        end
    endtask

    task wait_sys(input integer n); begin repeat (n) @(posedge clk_sys); end endtask

    // TABLE_SWAP reads the pending sets and ACTIVE_BANK the banks in use
    task check_consistent(input [8*24-1:0] where);
        begin
            wait_sys(100);
            if (!cfg_valid) begin $display("FAIL %0s: cfg_valid low", where); errors = errors + 1; end
            access(0, 18'h00104, 0);
            if (status != 0 || rdata != 0) begin $display("FAIL %0s: swap still pending %b", where, rdata[3:0]); errors = errors + 1; end
            access(0, 18'h00105, 0);
            if (status != 0 || rdata[3:0] !== bank) begin
                $display("FAIL %0s: processing bank %b, ACTIVE_BANK %b", where, bank, rdata[3:0]); errors = errors + 1;
            end
        end
    endtask

    reg [11:0] seen_latency; reg [4:0] seen_deadline; reg [5:0] seen_lookback; reg [10:0] seen_window; reg [3:0] seen_bank;
    always @(posedge cfg_valid) begin
        seen_latency = cfg_pt_latency; seen_deadline = cfg_deadline; seen_lookback = cfg_lookback;
        seen_window = cfg_window; seen_bank = cfg_bank;
    end

    task clamp(input [17:0] addr, input [31:0] value, input [31:0] limit);
        reg [31:0] copy;
        begin
            expect(1, addr, value, 0, 0);
            expect(0, addr, 0, 0, limit);
            wait_sys(40);
            case (addr[2:0])
                3'd0: copy = cfg_pt_latency;
                3'd1: copy = cfg_deadline;
                3'd2: copy = cfg_lookback;
                3'd3: copy = cfg_window;
                default: copy = cfg_road;
            endcase
            if (copy !== limit) begin
                $display("FAIL copy of 0x%05x written %08x: %0d, want %0d at %0t", addr, value, copy, limit, $time);
                errors = errors + 1;
            end
        end
    endtask

    integer cycles;
    initial begin
        // First cycle after the system reset
        wait_sys(5);
        @(negedge clk_sys); rst_sys = 0;
        bus_req = 1; bus_we = 0; bus_addr = 0;
        @(posedge clk_sys); #1; bus_req = 0;
        cycles = 0; while (!bus_ack && cycles < 20) begin @(posedge clk_sys); #1; cycles = cycles + 1; end
        if (!bus_ack || bus_rdata !== 32'h4D445442) fail("first access after system reset");
        expect(0, 18'h00008, 0, 3, 0);              // processing domain still in reset
        expect(1, 18'h00104, 1, 3, 0);              // swap refused with timeout
        wait_sys(3); rst_proc = 0;
        wait_sys(40);
        if (!cfg_valid || cfg_deadline != 26 || cfg_window != 1088) fail("defaults after reset");
        expect(0, 18'h00008, 0, 0, 32'h100);
        $display("PROC_STATUS latency %0d cycles", latency);

        // Configuration with clamping reaches the processing side
        expect(1, 18'h00101, 12, 0, 0);
        begin : copy_time
            realtime written;
            written = $realtime;
            wait (cfg_deadline == 12);
            $display("DEADLINE reached clk_proc %0.0f ns after the acknowledge", $realtime - written);
        end
        expect(1, 18'h00102, 99, 0, 0);
        expect(1, 18'h00100, 70, 0, 0);
        expect(1, 18'h00103, 32'h80000000, 0, 0);
        expect(0, 18'h00102, 0, 0, 63);
        expect(0, 18'h00103, 0, 0, 2047);
        wait_sys(30);
        if (cfg_deadline != 12 || cfg_lookback != 63 || cfg_pt_latency != 70 || cfg_window != 2047) fail("copy of configuration");

        // Table access, data from engine 0 of the chamber two cycles after the address
        expect(1, 18'h08000 + 2048 + 10, 32'hCAFE0000, 0, 0);
        expect(0, 18'h08000 + 2048 + 10, 0, 0, 32'hCAFE0000);
        expect(0, 18'h10000 + 1024*2 + 5, 0, 0, 32'h10000000 + {2'd2, 1'b1, 2'd2, 10'd5});
        expect(0, 18'h09800, 0, 1, 0);
        expect(1, 18'h00105, 0, 1, 0);
        expect(1, 18'h00000, 0, 1, 0);
        expect(0, 18'h00300, 0, 1, 0);
        expect(1, 18'h01000, 0, 1, 0);
        expect(0, 18'h01000, 0, 3, 0);               // monitor never answers
        if (latency > 70) fail("monitor timeout too slow");
        expect(0, 18'h01001, 0, 3, 0);               // stale slave answers at once
        if (latency > 3) fail("stale monitor not immediate");
        expect(1, 18'h02010, 7, 0, 0);
        expect(0, 18'h02010, 0, 0, 32'h5510);

        // Swap refusal while regions are open
        regions_open = 1;
        expect(1, 18'h00104, 32'h2, 0, 0);
        expect(0, 18'h00104, 0, 0, 32'h2);
        expect(1, 18'h08000 + 2048 + 10, 32'h11111111, 2, 0);
        expect(1, 18'h10000 + 1024 + 3, 32'h11111111, 2, 0);
        expect(0, 18'h08000 + 2048 + 10, 0, 0, 32'hCAFE0000);
        expect(1, 18'h08000 + 10, 32'h22222222, 0, 0);
        expect(1, 18'h00104, 32'h2, 0, 0);           // already pending, no change
        wait_sys(50);
        expect(0, 18'h00105, 0, 0, 0);
        if (swap_req != 4'b0010) fail("swap_req while held");
        regions_open = 0;
        wait_sys(40);
        expect(0, 18'h00104, 0, 0, 0);
        expect(0, 18'h00105, 0, 0, 32'h2);
        expect(0, 18'h08000 + 2048 + 10, 0, 0, 32'h10000000 + {2'd1, 1'b0, 2'd0, 10'd5});
        expect(1, 18'h08000 + 2048 + 10, 32'h33333333, 0, 0);
        check_consistent("after swap");

        // Region table swap
        expect(1, 18'h00104, 32'h8, 0, 0);
        wait_sys(40);
        expect(0, 18'h00105, 0, 0, 32'hA);

        // Bunch clock lost: processing clock stops without a reset first
        @(posedge clk_proc); #2; proc_run = 0;
        wait_sys(40);
        expect(0, 18'h00008, 0, 3, 0);
        if (latency > 70) fail("bridge timeout too slow");
        expect(1, 18'h00104, 32'h1, 3, 0);
        expect(0, 18'h00104, 0, 0, 0);
        expect(1, 18'h00101, 20, 0, 0);              // configuration still written in clk_sys
        expect(0, 18'h00000, 0, 0, 32'h4D445442);
        rst_proc = 1;
        wait_sys(100);
        expect(0, 18'h00008, 0, 3, 0);
        // Relock at another phase, no register writes
        #3.7; proc_run = 1;
        wait_sys(10); rst_proc = 0;
        @(posedge clk_proc); #0.1;
        if (cfg_valid) fail("cfg_valid before the copy");
        wait_sys(60);
        if (!cfg_valid) fail("cfg_valid after relock");
        if (seen_deadline != 20 || seen_lookback != 63 || seen_latency != 70 || seen_window != 2047 || seen_bank != 4'hA)
            fail("relock copy");
        check_consistent("after relock");

        // Swap pending across a processing reset, before the processing side took it
        regions_open = 1;
        expect(1, 18'h00104, 32'h4, 0, 0);
        wait_sys(30);
        rst_proc = 1; wait_sys(5); regions_open = 0; rst_proc = 0;
        wait_sys(60);
        expect(0, 18'h00105, 0, 0, 32'hE);
        check_consistent("pending across reset");

        // Reset just after the processing side swapped, before the acknowledge reached clk_sys
        expect(1, 18'h00104, 32'h1, 0, 0);
        @(posedge swap_ack[0]); #1; rst_proc = 1;
        wait_sys(10); rst_proc = 0;
        wait_sys(60);
        expect(0, 18'h00105, 0, 0, 32'hF);
        check_consistent("reset at acknowledge");

        // Same with a set whose acknowledge toggle is already set
        regions_open = 1;
        expect(1, 18'h00104, 32'h2, 0, 0);
        wait_sys(30);
        rst_proc = 1; wait_sys(5); regions_open = 0; rst_proc = 0;
        wait_sys(60);
        expect(0, 18'h00105, 0, 0, 32'hD);
        check_consistent("second pending across reset");

        // System reset alone, in mid-traffic: banks return to 0 on both sides
        access(1, 18'h00101, 9);
        @(posedge clk_sys); #1; rst_sys = 1; wait_sys(4);
        @(negedge clk_sys); rst_sys = 0;
        bus_req = 1; bus_we = 0; bus_addr = 18'h00105;
        @(posedge clk_sys); #1; bus_req = 0;
        cycles = 0; while (!bus_ack && cycles < 20) begin @(posedge clk_sys); #1; cycles = cycles + 1; end
        if (!bus_ack || bus_rdata !== 0) fail("first access after system reset, active banks");
        wait_sys(60);
        if (cfg_deadline != 26) fail("defaults after system reset");
        check_consistent("system reset");

        // Road half-width, reset value, copy and clamp
        expect(0, 18'h00106, 0, 0, 4000);
        if (cfg_road !== 16'd4000) fail("cfg_road after reset");
        expect(1, 18'h00106, 1234, 0, 0);
        wait_sys(40);
`ifdef PLANT_FAULT
        // Planted fault: the processing side sees the road one higher
        force cfg_road = 16'd1235;
`endif
        if (cfg_road !== 16'd1234) fail("cfg_road copy");
        expect(0, 18'h00107, 0, 1, 0);

        // Every configuration field written above its range reads back at its
        // limit, and the processing side gets the clamped value
        clamp(18'h00106, 8192, 8191);
        clamp(18'h00106, 20000, 8191);
        clamp(18'h00106, 32'hFFFF, 8191);
        clamp(18'h00106, 32'h12345, 8191);
        clamp(18'h00106, 32'hFFFFFFFF, 8191);
        clamp(18'h00106, 8191, 8191);
        clamp(18'h00100, 3564, 3563);
        clamp(18'h00100, 4096, 3563);
        clamp(18'h00100, 32'hFFFF, 3563);
        clamp(18'h00100, 32'hFFFFFFFF, 3563);
        clamp(18'h00100, 3563, 3563);
        clamp(18'h00101, 31, 30);
        clamp(18'h00101, 32, 30);
        clamp(18'h00101, 32'h10000, 30);
        clamp(18'h00101, 32'hFFFFFFFF, 30);
        clamp(18'h00101, 30, 30);
        clamp(18'h00102, 64, 63);
        clamp(18'h00102, 32'h1000, 63);
        clamp(18'h00102, 32'hFFFFFFFF, 63);
        clamp(18'h00102, 63, 63);
        clamp(18'h00103, 2048, 2047);
        clamp(18'h00103, 32'h10000, 2047);
        clamp(18'h00103, 32'hFFFFFFFF, 2047);
        clamp(18'h00103, 2047, 2047);

        $display("%0d errors", errors);
        if (errors == 0) $display("PASS"); else $display("FAILED %0d", errors);
        $finish;
    end
endmodule
