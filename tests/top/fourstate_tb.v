// Four-state check of the control outputs of mdt_top after reset
`timescale 1ps/1ps
module fourstate_tb;

    reg bunch_clk = 1'b0;
    reg osc_25m = 1'b0;
    reg eth_rxc = 1'b0;
    reg board_rst_n = 1'b0;

    always #12500 bunch_clk = ~bunch_clk;
    always #20001 osc_25m = ~osc_25m;
    always #3999 eth_rxc = ~eth_rxc;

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

    pullup (eth_mdio);

    mdt_top dut (
        .bunch_clk(bunch_clk), .osc_25m(osc_25m), .board_rst_n(board_rst_n),
        .chamber_lane(24'd0), .pt_lane(2'd0), .seg_lane(seg_lane),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
        .eth_rxc(eth_rxc), .eth_rx_ctl(1'b0), .eth_rxd(4'd0),
        .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n), .phy_int_n(1'b1),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .flash_csn(flash_csn), .flash_mosi(flash_mosi), .flash_miso(1'b1),
        .led(led)
    );

    // Control outputs under watch
    wire [5:0]  segment = seg_lane;
    wire [21:0] sdram = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                         sdram_ba, sdram_a, sdram_dqm};
    wire [5:0]  rgmii = {eth_txc, eth_tx_ctl, eth_txd};
    wire [3:0]  board = led;
    wire [4:0]  other = {eth_mdc, eth_rst_n, flash_csn, flash_mosi, 1'b0};

    reg     watching = 1'b0;
    integer unknowns = 0;
    integer changes = 0;
    reg [4:0] groups_seen = 5'b0;

    task report(input [8*8-1:0] group, input [31:0] value);
        begin
            unknowns = unknowns + 1;
            if (unknowns <= 10)
                $display("unknown on %0s: %b at %0t ps", group, value, $time);
        end
    endtask

    task check_groups;
        begin
            if (^segment === 1'bx) begin report("segment", segment); groups_seen[0] = 1'b1; end
            if (^sdram === 1'bx) begin report("sdram", sdram); groups_seen[1] = 1'b1; end
            if (^rgmii === 1'bx) begin report("rgmii", rgmii); groups_seen[2] = 1'b1; end
            if (^board === 1'bx) begin report("led", board); groups_seen[3] = 1'b1; end
            if (^other === 1'bx) begin report("other", other); groups_seen[4] = 1'b1; end
        end
    endtask

    always @(segment or sdram or rgmii or board or other) begin
        if (watching) begin
            changes = changes + 1;
            check_groups;
        end
    end

    // A planted unknown shows that the check can fail
    initial begin
        if ($test$plusargs("plant_x")) begin
            wait (watching);
            #1000000;
            force dut.seg_lane[2] = 1'bx;
        end
    end

    realtime released;

    initial begin
        #200000;
        board_rst_n = 1'b1;
        wait (dut.rst_sys === 1'b0 && dut.bunch_ready === 1'b1 && dut.rst_proc === 1'b0
              && dut.rst_lane_left === 1'b0 && dut.rst_lane_right === 1'b0);
        released = $realtime;
        #500000;
        watching = 1'b1;

        // Every output sampled once at the start of the window as well
        check_groups;
        #8000000;

        $display("all domains out of reset at %0t ns, watched 8 us from 0.5 us later, %0d output changes",
                 released / 1000, changes);
        $display("unknowns: segment lanes %0d, SDRAM %0d, RGMII transmit %0d, LEDs %0d, MDC/PHY reset/flash %0d",
                 groups_seen[0], groups_seen[1], groups_seen[2], groups_seen[3], groups_seen[4]);
        if (unknowns == 0)
            $display("PASS four-state: no unknown on the control outputs");
        else
            $display("FAIL four-state: %0d unknown values on the control outputs", unknowns);
        $finish;
    end

    initial begin
        #60000000;
        $display("FAIL four-state: domains not out of reset within 60 us");
        $finish;
    end

endmodule
