// Top level under the C++ harness, with an SDRAM on its pins
`timescale 1ps/1ps
// The path is taken from the repository root, where every target runs
`include "tests/units/sdram/sdram_model.v"
module mdt_top_tb (
    input  wire         bunch_clk,
    input  wire         osc_25m,
    input  wire         board_rst_n,
    input  wire [23:0]  chamber_lane,
    input  wire [1:0]   pt_lane,
    input  wire         eth_rxc,
    input  wire         eth_rx_ctl,
    input  wire [3:0]   eth_rxd,
    output wire         eth_txc,
    output wire         eth_tx_ctl,
    output wire [3:0]   eth_txd,
    output wire [5:0]   seg_lane,
    output wire [3:0]   led,

    // register bus of mdt_regs, taken over while tb_bus_forced is high
    input  wire         tb_bus_forced,
    input  wire         tb_bus_req,
    input  wire         tb_bus_we,
    input  wire [17:0]  tb_bus_addr,
    input  wire [31:0]  tb_bus_wdata,
    output wire         tb_bus_ack,
    output wire [31:0]  tb_bus_rdata,
    output wire [1:0]   tb_bus_status,

    // domain resets, read back and forced
    output wire         clk_sys,
    output wire         clk_proc,
    output wire         clk_lane_left,
    output wire         clk_lane_right,
    output wire         rst_sys,
    output wire         rst_proc,
    output wire         rst_lane_left,
    output wire         rst_lane_right,
    output wire         bunch_ready,
    input  wire [3:0]   tb_reset_force,
    output wire [31:0]  sdram_errors
);

    wire        eth_mdc, eth_rst_n;
    wire        eth_mdio;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba, sdram_dqm;
    wire [11:0] sdram_a;
    wire [15:0] sdram_dq;
    wire        flash_csn, flash_mosi;

    mdt_top dut (
        .bunch_clk(bunch_clk), .osc_25m(osc_25m), .board_rst_n(board_rst_n),
        .chamber_lane(chamber_lane), .pt_lane(pt_lane), .seg_lane(seg_lane),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
        .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
        .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n), .phy_int_n(1'b1),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
        .flash_csn(flash_csn), .flash_mosi(flash_mosi), .flash_miso(1'b1),
        .led(led)
    );

    // Bus driver
    // With tb_bus_forced high the harness stands in for the Ethernet unit and
    // mdt_eth is cut off the bus, otherwise the bus is released to mdt_eth.
    // The force is repeated on every change because Verilator evaluates its
    // right-hand side only when the statement runs.
    always @(tb_bus_forced or tb_bus_req or tb_bus_we or tb_bus_addr or tb_bus_wdata)
        if (tb_bus_forced) begin
            force dut.bus_req = tb_bus_req;
            force dut.bus_we = tb_bus_we;
            force dut.bus_addr = tb_bus_addr;
            force dut.bus_wdata = tb_bus_wdata;
        end else begin
            release dut.bus_req;
            release dut.bus_we;
            release dut.bus_addr;
            release dut.bus_wdata;
        end

    assign tb_bus_ack = dut.bus_ack;
    assign tb_bus_rdata = dut.bus_rdata;
    assign tb_bus_status = dut.bus_status;

    // Single-domain resets
    // The top level has no reset input per domain, so the harness asserts one
    // domain's synchronized reset directly (bit 0 sys, 1 proc, 2 left lane,
    // 3 right lane) and releases it just after that domain's clock edge.
    assign clk_sys = dut.clk_sys;
    assign clk_proc = dut.clk_proc;
    assign clk_lane_left = dut.clk_lane_left;
    assign clk_lane_right = dut.clk_lane_right;
    assign rst_sys = dut.rst_sys;
    assign rst_proc = dut.rst_proc;
    assign rst_lane_left = dut.rst_lane_left;
    assign rst_lane_right = dut.rst_lane_right;
    assign bunch_ready = dut.bunch_ready;

    always @(tb_reset_force[0]) if (tb_reset_force[0]) force dut.rst_sys = 1'b1; else release dut.rst_sys;
    always @(tb_reset_force[1]) if (tb_reset_force[1]) force dut.rst_proc = 1'b1; else release dut.rst_proc;
    always @(tb_reset_force[2]) if (tb_reset_force[2]) force dut.rst_lane_left = 1'b1; else release dut.rst_lane_left;
    always @(tb_reset_force[3]) if (tb_reset_force[3]) force dut.rst_lane_right = 1'b1; else release dut.rst_lane_right;

    // SDRAM
    sdram_model sdram (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
        .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
    );

    assign sdram_errors = sdram.errors;

    wire unused = ^{eth_mdc, eth_rst_n, eth_mdio, flash_csn, flash_mosi};

endmodule
