`timescale 1ns/1ps
module tb_eth;
    reg clk_sys = 0, clk_tx = 0, clk_tx90 = 0, clk_rx = 0, clk_proc = 0;
    reg rst_sys = 1, rst_tx = 1, rst_rx = 1, rst_proc = 1;
    always #5 clk_sys = ~clk_sys;
    always #4 clk_tx = ~clk_tx;
    initial begin #2; forever #4 clk_tx90 = ~clk_tx90; end
    always #4.1 clk_rx = ~clk_rx;          // PHY clock slightly slower than ours
    always #6.25 clk_proc = ~clk_proc;

    wire eth_txc, eth_tx_ctl; wire [3:0] eth_txd;
    reg eth_rx_ctl = 0; reg [3:0] eth_rxd = 0;
    wire eth_mdc, eth_mdio, eth_rst_n;
    wire [47:0] cfg_mac; wire [31:0] cfg_ip;
    wire bus_req, bus_we, bus_ack; wire [17:0] bus_addr; wire [31:0] bus_wdata, bus_rdata; wire [1:0] bus_status;
    wire spy_rd_req; wire [23:0] spy_rd_addr; wire [8:0] spy_rd_len;
    reg spy_rd_valid = 0, spy_rd_done = 0; reg [31:0] spy_rd_data = 0;
    wire [7:0] ev; wire link_up;

    mdt_eth #(.PHY_RESET_CYCLES(100)) dut (
        .clk_sys(clk_sys), .rst_sys(rst_sys), .clk_tx(clk_tx), .clk_tx90(clk_tx90), .rst_tx(rst_tx),
        .clk_rx(clk_rx), .rst_rx(rst_rx), .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
        .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd), .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n),
        .cfg_mac(cfg_mac), .cfg_ip(cfg_ip), .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_status(bus_status),
        .spy_rd_req(spy_rd_req), .spy_rd_addr(spy_rd_addr), .spy_rd_len(spy_rd_len), .spy_rd_valid(spy_rd_valid),
        .spy_rd_data(spy_rd_data), .spy_rd_done(spy_rd_done), .ev_rx_frame(ev), .link_up(link_up));

    // Register file with table, monitor and spy models
    wire cfg_valid; wire [11:0] cfg_pt_latency; wire [5:0] cfg_lookback; wire [4:0] cfg_deadline; wire [10:0] cfg_window;
    wire [3:0] cfg_bank, swap_req; reg [3:0] swap_ack = 0; reg [3:0] bank = 0;
    wire [2:0] eng_tbl_we; wire [1:0] eng_tbl_sel; wire eng_tbl_bank; wire [9:0] eng_tbl_addr; wire [31:0] eng_tbl_wdata;
    reg [95:0] eng_tbl_rdata = 0;
    wire rgn_tbl_we, rgn_tbl_bank; wire [10:0] rgn_tbl_addr; wire [31:0] rgn_tbl_wdata; reg [31:0] rgn_tbl_rdata = 0;
    wire mon_req; wire [11:0] mon_addr; reg mon_ack = 0; reg [31:0] mon_rdata = 0;
    wire spy_req, spy_we; wire [7:0] spy_addr; wire [31:0] spy_wdata; reg spy_ack = 0; reg [31:0] spy_rdata = 0;
    wire [3:0] led;

    mdt_regs regs (
        .clk_sys(clk_sys), .rst_sys(rst_sys), .bus_req(bus_req), .bus_we(bus_we), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_status(bus_status),
        .cfg_mac(cfg_mac), .cfg_ip(cfg_ip), .bunch_locked(1'b1), .local_locked(1'b1), .chamber_synced(3'b101),
        .lane_dead(24'h000100), .pt_locked(2'b11), .clk_proc(clk_proc), .rst_proc(rst_proc),
        .cfg_valid(cfg_valid), .cfg_pt_latency(cfg_pt_latency), .cfg_lookback(cfg_lookback),
        .cfg_deadline(cfg_deadline), .cfg_window(cfg_window), .cfg_bank(cfg_bank), .swap_req(swap_req),
        .swap_ack(swap_ack), .bank(bank), .eng_tbl_we(eng_tbl_we), .eng_tbl_sel(eng_tbl_sel),
        .eng_tbl_bank(eng_tbl_bank), .eng_tbl_addr(eng_tbl_addr), .eng_tbl_wdata(eng_tbl_wdata),
        .eng_tbl_rdata(eng_tbl_rdata), .rgn_tbl_we(rgn_tbl_we), .rgn_tbl_bank(rgn_tbl_bank),
        .rgn_tbl_addr(rgn_tbl_addr), .rgn_tbl_wdata(rgn_tbl_wdata), .rgn_tbl_rdata(rgn_tbl_rdata),
        .mon_req(mon_req), .mon_addr(mon_addr), .mon_ack(mon_ack), .mon_rdata(mon_rdata),
        .spy_req(spy_req), .spy_we(spy_we), .spy_addr(spy_addr), .spy_wdata(spy_wdata), .spy_ack(spy_ack),
        .spy_rdata(spy_rdata), .led(led));

    // Engine and region tables: [chamber][bank][sel][addr], data two cycles after the address
    reg [31:0] eng_mem [0:16383];
    reg [31:0] rgn_mem [0:4095];
    reg [13:0] eng_index_d; reg [11:0] rgn_index_d;
    integer k;
    initial begin
        for (k = 0; k < 16384; k = k + 1) eng_mem[k] = 32'hDEAD0000 + k;
        for (k = 0; k < 4096; k = k + 1) rgn_mem[k] = 32'hBEEF0000 + k;
    end
    wire [11:0] eng_index = {eng_tbl_bank, eng_tbl_sel, eng_tbl_addr};
    always @(posedge clk_sys) begin
        for (k = 0; k < 3; k = k + 1) if (eng_tbl_we[k]) eng_mem[{k[1:0], eng_index}] <= eng_tbl_wdata;
        eng_index_d <= eng_index;
        for (k = 0; k < 3; k = k + 1) eng_tbl_rdata[32*k +: 32] <= eng_mem[{k[1:0], eng_index_d[11:0]}];
        if (rgn_tbl_we) rgn_mem[{rgn_tbl_bank, rgn_tbl_addr}] <= rgn_tbl_wdata;
        rgn_index_d <= {rgn_tbl_bank, rgn_tbl_addr};
        rgn_tbl_rdata <= rgn_mem[rgn_index_d];
    end

    // Monitor slave: address 0xFFF answers only after 100 cycles
    integer mon_delay = -1; reg [11:0] mon_held;
    always @(posedge clk_sys) begin
        mon_ack <= 0;
        if (mon_req) begin mon_delay <= (mon_addr == 12'hFFF) ? 100 : 2; mon_held <= mon_addr; end
        else if (mon_delay > 0) mon_delay <= mon_delay - 1;
        else if (mon_delay == 0) begin mon_ack <= 1; mon_rdata <= 32'hA0000000 | mon_held; mon_delay <= -1; end
    end

    // Spy register slave
    reg [31:0] spy_regs [0:255];
    always @(posedge clk_sys) begin
        spy_ack <= spy_req;
        if (spy_req) begin
            if (spy_we) spy_regs[spy_addr] <= spy_wdata;
            spy_rdata <= spy_we ? spy_wdata : spy_regs[spy_addr];
        end
    end

    // Spy readout: one word every other cycle, address 0xFFFFF0 never answers
    integer spy_left = 0; reg [23:0] spy_next; reg spy_phase = 0;
    always @(posedge clk_sys) begin
        spy_rd_valid <= 0; spy_rd_done <= 0;
        if (spy_rd_req && spy_rd_addr != 24'hFFFFF0) begin spy_left <= spy_rd_len; spy_next <= spy_rd_addr; end
        else if (spy_left > 0) begin
            spy_phase <= ~spy_phase;
            if (spy_phase) begin
                spy_rd_valid <= 1; spy_rd_data <= {8'h5A, spy_next}; spy_next <= spy_next + 1;
                spy_left <= spy_left - 1; if (spy_left == 1) spy_rd_done <= 1;
            end
        end
    end

    // Processing side: swaps as soon as requested, bank loaded from cfg_bank
    reg cfg_valid_d = 0;
    always @(posedge clk_proc or posedge rst_proc)
        if (rst_proc) begin bank <= 0; swap_ack <= 0; cfg_valid_d <= 0; end
        else begin
            cfg_valid_d <= cfg_valid; swap_ack <= 0;
            if (cfg_valid && !cfg_valid_d) bank <= cfg_bank;
            else begin bank <= bank ^ swap_req; swap_ack <= swap_req; end
        end

    // RGMII receive stimulus: low nibble ahead of the rising edge, high nibble ahead of the falling edge
    reg [15:0] stim [0:65535];
    integer stim_pos = 0, frames_sent = 0, tx_frames = 0, crc_events = 0, frame_events = 0, bad_events = 0;
    task send_byte(input [7:0] b, input dv, input er);
        begin
            @(negedge clk_rx); eth_rxd <= b[3:0]; eth_rx_ctl <= dv;
            @(posedge clk_rx); eth_rxd <= b[7:4]; eth_rx_ctl <= dv ^ er;
        end
    endtask

    integer overflow_events = 0;
    always @(posedge clk_sys) begin
        if (ev[4]) overflow_events = overflow_events + 1;
        if (ev[1]) crc_events = crc_events + 1;
        if (ev[0]) frame_events = frame_events + 1;
        if (ev[3]) bad_events = bad_events + 1;
    end

    // Transmit capture
    integer out_file; reg [3:0] low_nibble; reg low_ctl; reg in_frame = 0;
    always @(posedge eth_txc) begin low_nibble = eth_txd; low_ctl = eth_tx_ctl; end
    realtime sent_at = 0;
    integer tx_bytes = 0;
    reg [7:0] tx_byte;
    always @(negedge eth_txc) begin
        if (low_ctl) begin
            if (!in_frame) begin
                $fwrite(out_file, "F");
                $display("reply %0d starts %0.0f ns after the request ended", tx_frames, $realtime - sent_at);
                tx_bytes = 0;
            end
            tx_byte = {eth_txd, low_nibble};
`ifdef PLANT_FAULT
            // Planted fault: one bit of reply 5 is flipped on the wire
            if (tx_frames == 5 && tx_bytes == 40) tx_byte = tx_byte ^ 8'h01;
`endif
            $fwrite(out_file, " %02x", tx_byte);
            tx_bytes = tx_bytes + 1;
            in_frame = 1;
        end else if (in_frame) begin
            $fwrite(out_file, "\n"); in_frame = 0; tx_frames = tx_frames + 1;
        end
    end

    integer errors = 0;
    task fail(input [8*48-1:0] what);
        begin
            $display("FAIL %0s at %0t", what, $time);
            errors = errors + 1;
        end
    endtask

    // PHY reset: released exactly PHY_RESET_CYCLES clk_sys cycles after every system reset
    integer phy_cycles = 0, phy_releases = 0;
    reg phy_seen = 0;
    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) phy_cycles <= 0;
        else if (!eth_rst_n) phy_cycles <= phy_cycles + 1;
    always @(negedge clk_sys)
        if (rst_sys) phy_seen <= 0;
        else if (eth_rst_n && !phy_seen) begin
            phy_seen <= 1;
            phy_releases = phy_releases + 1;
            if (phy_cycles != 100) begin $display("PHY reset held %0d cycles", phy_cycles); fail("PHY reset length"); end
        end

    integer i, wait_cycles, before, idle_status, action, byte_count;
    event rx_reset_now, tx_reset_now, sys_reset_now;
    always @(rx_reset_now) begin #3; rst_rx = 1; #40; rst_rx = 0; end
    always @(tx_reset_now) begin @(posedge eth_tx_ctl); #300; rst_tx = 1; #50; rst_tx = 0; end
    always @(sys_reset_now) begin #3000; rst_sys = 1; #100; rst_sys = 0; end
    event tx_late_reset_now, rx_late_reset_now;
    always @(tx_late_reset_now) begin #3000; rst_tx = 1; #50; rst_tx = 0; end
    always @(rx_late_reset_now) begin #3000; rst_rx = 1; #50; rst_rx = 0; end
    reg [15:0] item;
    initial begin
        $readmemh("stimulus.hex", stim);
        out_file = $fopen("replies.txt", "w");
        repeat (20) @(posedge clk_sys);
        rst_sys = 0; rst_tx = 0; rst_rx = 0; rst_proc = 0;
        // in-band link status: link up, 1000 Mb/s, full duplex
        repeat (40) send_byte(8'hDD, 0, 0);
        if (!link_up) fail("link_up not set by in-band status");
        while (stim[stim_pos] !== 16'hFFFF && stim[stim_pos] !== 16'hxxxx) begin
            action = 0;
            if (stim[stim_pos][15:8] == 8'h06) begin action = stim[stim_pos][7:0]; stim_pos = stim_pos + 1; end
            if (action == 5) repeat (20000) @(posedge clk_rx);
            repeat (7) send_byte(8'h55, 1, 0);
            send_byte(8'hD5, 1, 0);
            item = stim[stim_pos]; byte_count = 0;
            while (item[15:8] == 8'h01 || item[15:8] == 8'h04) begin
                if (action == 1 && byte_count == 40) -> rx_reset_now;
                send_byte(item[7:0], 1, item[15:8] == 8'h04);
                stim_pos = stim_pos + 1; item = stim[stim_pos]; byte_count = byte_count + 1;
            end
            if (action == 2) -> tx_reset_now;
            if (action == 3) -> sys_reset_now;
            if (action == 6) -> tx_late_reset_now;
            if (action == 7) -> rx_late_reset_now;
            send_byte(8'hDD, 0, 0);
            sent_at = $realtime;
            frames_sent = frames_sent + 1;
            before = tx_frames;
            if (action == 4) begin
                // next frame follows after the minimum gap
            end else if (action == 5 || item[15:8] == 8'h02) begin
                wait_cycles = 0;
                while (tx_frames == before && wait_cycles < 100000) begin @(posedge clk_rx); wait_cycles = wait_cycles + 1; end
                if (tx_frames == before) begin $display("frame %0d", frames_sent); fail("no reply"); end
            end else begin
                repeat (3000) @(posedge clk_rx);
                if (tx_frames != before) begin $display("frame %0d", frames_sent); fail("unexpected reply"); end
            end
            repeat (12) send_byte(8'hDD, 0, 0);
            stim_pos = stim_pos + 1;
        end
        repeat (200) @(posedge clk_sys);
        $display("frames sent %0d, replies %0d, frame events %0d, overflow events %0d",
                 frames_sent, tx_frames, frame_events, overflow_events);
        $display("crc events %0d, bad request events %0d", crc_events, bad_events);
        // two dropped for FCS and receive error, one cut by a receive reset, one taken twice after a transmit reset
        if (frame_events + overflow_events != frames_sent - 2) fail("frames not accounted for");
        if (crc_events != 2) fail("FCS error events");
        if (bad_events != 6) fail("bad request events");
        $display("PHY reset released %0d times", phy_releases);
        if (phy_releases != 2) fail("PHY reset releases");
        $fclose(out_file);
        if (errors == 0) $display("PASS"); else $display("FAILED %0d", errors);
        $finish;
    end
endmodule
