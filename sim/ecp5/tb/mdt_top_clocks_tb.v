// Clock start-up, bunch-clock loss and relock, and board reset of mdt_top
`timescale 1ps/1ps
module mdt_top_clocks_tb;

    reg     bunch_clk = 1'b0;
    reg     bunch_on = 1'b1;
    reg     osc_25m = 1'b0;
    reg     board_rst_n = 1'b1;
    integer errors = 0;

    always begin
        #12500;
        if (bunch_on)
            bunch_clk = ~bunch_clk;
    end

    always #20000 osc_25m = ~osc_25m;

    wire [5:0]  seg_lane;
    wire        eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
    wire [3:0]  eth_txd;
    wire        eth_mdio;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba, sdram_dqm;
    wire [11:0] sdram_a;
    wire [15:0] sdram_dq;
    wire        flash_csn, flash_mosi;
    wire [3:0]  led;

    mdt_top top (
        .bunch_clk(bunch_clk), .osc_25m(osc_25m), .board_rst_n(board_rst_n),
        .chamber_lane(24'd0), .pt_lane(2'd0), .seg_lane(seg_lane),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
        .eth_rxc(osc_25m), .eth_rx_ctl(1'b0), .eth_rxd(4'd0),
        .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n), .phy_int_n(1'b1),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .flash_csn(flash_csn), .flash_mosi(flash_mosi), .flash_miso(1'b1),
        .led(led)
    );

    task check(input condition, input [8*48-1:0] what);
        begin
            if (condition) begin
                $display("ok   %0s at %0t ns", what, $realtime / 1000);
            end else begin
                $display("FAIL %0s at %0t ns", what, $realtime / 1000);
                errors = errors + 1;
            end
        end
    endtask

    // The system domain must stay up while only the bunch clock is lost
    reg sys_reset_seen = 1'b0;
    reg watch_sys = 1'b0;
    always @(posedge top.rst_sys)
        if (watch_sys)
            sys_reset_seen = 1'b1;

    // Both lane clocks rise together
    integer lane_mismatch = 0;
    always @(posedge top.clk_eclk_right)
        if (top.bunch_ready && top.clk_lane_left !== top.clk_lane_right)
            lane_mismatch = lane_mismatch + 1;

    realtime lost_at;

    initial begin
        // Start-up
        wait (top.rst_sys === 1'b0);
        check(top.rst_proc === 1'b1 && top.rst_lane_left === 1'b1, "bunch domains held after rst_sys release");
        watch_sys = 1'b1;
        wait (top.bunch_ready === 1'b1);
        check($realtime > 10240000.0, "bunch_ready after the 10.24 us settle");
        #200000;
        check(top.rst_proc === 1'b0 && top.rst_lane_left === 1'b0 && top.rst_lane_right === 1'b0,
              "bunch domains released");
        #2000000;
        check(lane_mismatch == 0, "lane clocks of both sides in step");

        // Loss of the bunch clock
        bunch_on = 1'b0;
        lost_at = $realtime;
        wait (top.rst_proc === 1'b1);
        check($realtime - lost_at < 6000000.0, "rst_proc within 6 us of the loss");
        check(top.rst_lane_left === 1'b1 && top.rst_lane_right === 1'b1, "lane resets asserted");
        #20000000;
        check(top.bunch_ready === 1'b0 && top.rst_proc === 1'b1, "bunch domains held without bunch clock");

        // Relock at another phase
        #7000;
        bunch_on = 1'b1;
        wait (top.bunch_ready === 1'b1);
        #200000;
        check(top.rst_proc === 1'b0 && top.rst_lane_left === 1'b0, "bunch domains released after relock");
        lane_mismatch = 0;
        #2000000;
        check(lane_mismatch == 0, "lane clocks in step after relock");
        check(!sys_reset_seen, "system domain never reset by the bunch clock");

        // Board reset
        board_rst_n = 1'b0;
        #100;
        check(top.rst_sys === 1'b1 && top.rst_tx === 1'b1, "board reset asserts rst_sys and rst_tx at once");
        #1000000;
        check(top.rst_proc === 1'b1, "board reset holds the bunch domains");
        board_rst_n = 1'b1;
        wait (top.bunch_ready === 1'b1);
        #200000;
        check(top.rst_proc === 1'b0 && top.rst_sys === 1'b0, "all domains out of reset again");

        if (errors == 0)
            $display("PASS mdt_top clocks");
        else
            $display("FAIL mdt_top clocks, %0d errors", errors);
        $finish;
    end

    initial begin
        #200000000;
        $display("FAIL mdt_top clocks: timeout");
        $finish;
    end

endmodule
