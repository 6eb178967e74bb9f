// Segment-trigger board, LFE5U-85F
//
// Three chamber receivers and matchers feed twelve segment engines (engine
// 4*c + slot serves chamber c), and the trigger unit opens regions and sends
// their segments at the fixed latency. Register access, tables, monitors and
// spy run in the system clock, which only needs the local oscillator.
module mdt_top (
    input  wire         bunch_clk,
    input  wire         osc_25m,
    input  wire         board_rst_n,

    input  wire [23:0]  chamber_lane,
    input  wire [1:0]   pt_lane,
    output wire [5:0]   seg_lane,

    output wire         eth_txc,
    output wire         eth_tx_ctl,
    output wire [3:0]   eth_txd,
    input  wire         eth_rxc,
    input  wire         eth_rx_ctl,
    input  wire [3:0]   eth_rxd,
    output wire         eth_mdc,
    inout  wire         eth_mdio,
    output wire         eth_rst_n,
    input  wire         phy_int_n,

    output wire         sdram_clk,
    output wire         sdram_cke,
    output wire         sdram_cs_n,
    output wire         sdram_ras_n,
    output wire         sdram_cas_n,
    output wire         sdram_we_n,
    output wire [1:0]   sdram_ba,
    output wire [11:0]  sdram_a,
    output wire [1:0]   sdram_dqm,
    inout  wire [15:0]  sdram_dq,

    output wire         flash_csn,
    output wire         flash_mosi,
    input  wire         flash_miso,

    output wire [3:0]   led
);

    // Clocks
    wire clk_eclk_left;
    wire clk_lane_left;
    wire clk_eclk_right;
    wire clk_lane_right;
    wire clk_proc;
    wire clk_sys;
    wire clk_tx;
    wire clk_tx90;

    wire local_locked;
    wire bunch_ready;
    wire rst_sys;

    mdt_clocks clocks (
        .bunch_clk(bunch_clk),
        .osc_25m(osc_25m),
        .rst_sys(rst_sys),
        .clk_eclk_left(clk_eclk_left),
        .clk_lane_left(clk_lane_left),
        .clk_eclk_right(clk_eclk_right),
        .clk_lane_right(clk_lane_right),
        .clk_proc(clk_proc),
        .clk_sys(clk_sys),
        .clk_tx(clk_tx),
        .clk_tx90(clk_tx90),
        .local_locked(local_locked),
        .bunch_ready(bunch_ready)
    );

    // Resets
    // The local domains follow the board reset and the local PLL only. The
    // bunch domains are also held while mdt_clocks reports the bunch clock
    // bad, so a loss of the bunch clock never resets the system domain.
    wire local_hold = ~board_rst_n | ~local_locked;
    wire rst_tx;
    wire rst_rx;
    reg  bunch_hold;
    wire rst_proc;
    wire rst_lane_left;
    wire rst_lane_right;

    initial bunch_hold = 1'b1;

    mdt_reset_sync sys_reset (.clk(clk_sys), .rst_in(local_hold), .rst_out(rst_sys));
    mdt_reset_sync tx_reset (.clk(clk_tx), .rst_in(local_hold), .rst_out(rst_tx));
    mdt_reset_sync rx_reset (.clk(eth_rxc), .rst_in(local_hold), .rst_out(rst_rx));

    always @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys)
            bunch_hold <= 1'b1;
        else
            bunch_hold <= ~bunch_ready;
    end

    mdt_reset_sync proc_reset (.clk(clk_proc), .rst_in(bunch_hold), .rst_out(rst_proc));
    mdt_reset_sync lane_reset_left (.clk(clk_lane_left), .rst_in(bunch_hold), .rst_out(rst_lane_left));
    mdt_reset_sync lane_reset_right (.clk(clk_lane_right), .rst_in(bunch_hold), .rst_out(rst_lane_right));

    // Reset copies
    // A single rst_lane_left flop spent 5.9 ns of the 8.3 ns lane cycle in
    // routing to the far lanes. Every unit therefore takes its own registered
    // copy of the bunch resets (one per chamber for the receivers' lanes,
    // their word stages and the matchers, and one per engine), so all of
    // them leave reset in the same cycle.
    localparam PROC_TRIGGER = 3;
    localparam PROC_REGS = 4;
    localparam PROC_MONITOR = 5;
    localparam PROC_SPY = 6;
    localparam PROC_ENGINE = 7;
    localparam LANE_MONITOR = 3;
    localparam LANE_SPY = 4;
    localparam LANE_MATCHER = 5;
    localparam LANE_WORDS = 8;
    localparam RIGHT_TRIGGER = 0;
    localparam RIGHT_MONITOR = 1;

    wire [10:0] rst_lane_copy;
    wire [18:0] rst_proc_copy;
    wire [1:0] rst_right_copy;

    genvar r;
    generate
        for (r = 0; r < 11; r = r + 1) begin : lane_copy
            mdt_reset_copy copy (.clk(clk_lane_left), .rst_async(bunch_hold), .rst_sync(rst_lane_left),
                                 .rst_out(rst_lane_copy[r]));
        end
        for (r = 0; r < 19; r = r + 1) begin : proc_copy
            mdt_reset_copy copy (.clk(clk_proc), .rst_async(bunch_hold), .rst_sync(rst_proc),
                                 .rst_out(rst_proc_copy[r]));
        end
        for (r = 0; r < 2; r = r + 1) begin : right_copy
            mdt_reset_copy copy (.clk(clk_lane_right), .rst_async(bunch_hold), .rst_sync(rst_lane_right),
                                 .rst_out(rst_right_copy[r]));
        end
    endgenerate

    wire phy_int;

    mdt_sync_bit phy_int_sync (.clk(clk_sys), .d(~phy_int_n), .q(phy_int));

    // Region and configuration signals
    wire         rgn_open;
    wire [1:0]   rgn_slot;
    wire [3:0]   rgn_open_next;
    wire [11:0]  rgn_bcid;
    wire [15:0]  rgn_slope;
    wire [16:0]  rgn_s;
    wire [15:0]  rgn_u;
    wire [26:0]  rgn_tube_lo;
    wire [26:0]  rgn_tube_hi;
    wire [53:0]  rgn_yref;

    wire         cfg_valid;
    wire [11:0]  cfg_pt_latency;
    wire [5:0]   cfg_lookback;
    wire [4:0]   cfg_deadline;
    wire [10:0]  cfg_window;
    wire [15:0]  cfg_road;
    wire [3:0]   cfg_bank;
    wire [3:0]   swap_req;
    wire [3:0]   swap_ack;
    wire [3:0]   bank;

    wire [2:0]   eng_tbl_we;
    wire [1:0]   eng_tbl_sel;
    wire         eng_tbl_bank;
    wire [9:0]   eng_tbl_addr;
    wire [31:0]  eng_tbl_wdata;
    wire [95:0]  eng_tbl_rdata;

    // Chamber receivers and matchers, per chamber c
    wire [2:0]   spy_raw_valid;
    wire [26:0]  spy_raw_char;
    wire [2:0]   spy_raw_lane;

    wire [2:0]   chamber_synced;
    wire [23:0]  lane_dead;
    wire [23:0]  ev_word;
    wire [23:0]  ev_code_err;
    wire [23:0]  ev_disp_err;
    wire [23:0]  ev_realign;
    wire [2:0]   ev_orbit;
    wire [2:0]   ev_late_hit;
    wire [2:0]   ev_format_err;

    // matched hits, engine 4*c + slot
    wire [11:0]  hit_valid;
    wire [11:0]  hit_unmasked;
    wire [11:0]  done_unmasked;
    wire [11:0]  final_unmasked;
    wire [107:0] hit_tube;
    wire [203:0] hit_d;
    wire [11:0]  rgn_late;
    wire [11:0]  rgn_lane_err;
    wire [11:0]  rgn_unsync;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : chamber
            wire         chr_tick;
            wire [7:0]   word_valid;
            wire [255:0] word_data;
            wire [11:0]  stamp;
            wire [1:0]   stamp_step;

            mdt_chamber_rx rx (
                .clk_eclk(clk_eclk_left),
                .clk_lane(clk_lane_left),
                .rst_lane(rst_lane_copy[c]),
                .rst_words(rst_lane_copy[LANE_WORDS + c]),
                .lane_in(chamber_lane[8*c +: 8]),
                .chr_tick(chr_tick),
                .word_valid(word_valid),
                .word_data(word_data),
                .stamp(stamp),
                .stamp_step(stamp_step),
                .synced(chamber_synced[c]),
                .lane_dead(lane_dead[8*c +: 8]),
                .ev_word(ev_word[8*c +: 8]),
                .ev_code_err(ev_code_err[8*c +: 8]),
                .ev_disp_err(ev_disp_err[8*c +: 8]),
                .ev_realign(ev_realign[8*c +: 8]),
                .ev_orbit(ev_orbit[c]),
                .spy_sel(spy_raw_lane),
                .spy_valid(spy_raw_valid[c]),
                .spy_char(spy_raw_char[9*c +: 9])
            );

            mdt_matcher matcher (
                .clk_lane(clk_lane_left),
                .rst_lane(rst_lane_copy[LANE_MATCHER + c]),
                .chr_tick(chr_tick),
                .word_valid(word_valid),
                .word_data(word_data),
                .stamp(stamp),
                .stamp_step(stamp_step),
                .synced(chamber_synced[c]),
                .lane_dead(lane_dead[8*c +: 8]),
                .lane_err(ev_code_err[8*c +: 8] | ev_disp_err[8*c +: 8]),
                .clk_proc(clk_proc),
                .rst_proc(rst_proc_copy[c]),
                .cfg_pt_latency(cfg_pt_latency),
                .cfg_lookback(cfg_lookback),
                .cfg_deadline(cfg_deadline),
                .cfg_window(cfg_window),
                .rgn_open(rgn_open),
                .rgn_slot(rgn_slot),
                .rgn_bcid(rgn_bcid),
                .rgn_tube_lo(rgn_tube_lo[9*c +: 9]),
                .rgn_tube_hi(rgn_tube_hi[9*c +: 9]),
                .hit_valid(hit_valid[4*c +: 4]),
                .hit_unmasked(hit_unmasked[4*c +: 4]),
                .done_unmasked(done_unmasked[4*c +: 4]),
                .final_unmasked(final_unmasked[4*c +: 4]),
                .hit_tube(hit_tube[36*c +: 36]),
                .hit_d(hit_d[68*c +: 68]),
                /* verilator lint_off PINCONNECTEMPTY */
                .hit_done(),
                .rgn_final(),
                /* verilator lint_on PINCONNECTEMPTY */
                .rgn_late(rgn_late[4*c +: 4]),
                .rgn_lane_err(rgn_lane_err[4*c +: 4]),
                .rgn_unsync(rgn_unsync[4*c +: 4]),
                .ev_late_hit(ev_late_hit[c]),
                .ev_format_err(ev_format_err[c])
            );
        end
    endgenerate

    // Segment engines
    // Table writes go to the four engines of a chamber at once, reads come
    // from the slot-0 engine only.
    wire [11:0]  res_valid;
    wire [191:0] res_intercept;
    wire [143:0] res_slope;
    wire [95:0]  res_chi2;
    wire [59:0]  res_hits;
    wire [35:0]  res_quality;

    genvar e;
    generate
        for (e = 0; e < 12; e = e + 1) begin : engine
            localparam CHAMBER = e / 4;
            localparam [1:0] SLOT = e[1:0];
            wire [31:0] table_rdata;
            wire        open_copy;

            // The engine's rgn_open is a register of its own, loaded from the
            // trigger's decode ahead of rgn_open, so that it can sit with
            // the engine (checked against rgn_open and rgn_slot below)
            mdt_reg_copy open_reg (
                .clk(clk_proc),
                .d(rgn_open_next[SLOT]),
                .q(open_copy)
            );

`ifndef SYNTHESIS
            always @(posedge clk_proc)
                if (open_copy !== (rgn_open && rgn_slot == SLOT)) begin
                    $display("ERROR mdt_top: open of engine %0d differs from rgn_open at %0t", e, $time);
                    $finish;
                end
`endif

            mdt_engine core (
                .clk_proc(clk_proc),
                .rst_proc(rst_proc_copy[PROC_ENGINE + e]),
                .rgn_open(open_copy),
                .rgn_bank(bank[CHAMBER]),
                .rgn_slope(rgn_slope),
                .rgn_s(rgn_s),
                .rgn_u(rgn_u),
                .rgn_yref(rgn_yref[18*CHAMBER +: 18]),
                .hit_valid(hit_unmasked[e]),
                .hit_tube(hit_tube[9*e +: 9]),
                .hit_d(hit_d[17*e +: 17]),
                .hit_done(done_unmasked[e]),
                .rgn_final(final_unmasked[e]),
                .rgn_late(rgn_late[e]),
                .rgn_lane_err(rgn_lane_err[e]),
                .rgn_unsync(rgn_unsync[e]),
                .cfg_road(cfg_road[12:0]),
                .res_valid(res_valid[e]),
                .res_intercept(res_intercept[16*e +: 16]),
                .res_slope(res_slope[12*e +: 12]),
                .res_chi2(res_chi2[8*e +: 8]),
                .res_hits(res_hits[5*e +: 5]),
                .res_quality(res_quality[3*e +: 3]),
                .clk_sys(clk_sys),
                .tbl_we(eng_tbl_we[CHAMBER]),
                .tbl_sel(eng_tbl_sel),
                .tbl_bank(eng_tbl_bank),
                .tbl_addr(eng_tbl_addr),
                .tbl_wdata(eng_tbl_wdata),
                .tbl_rdata(table_rdata)
            );

            if (SLOT == 2'd0) begin : table_read
                assign eng_tbl_rdata[32*CHAMBER +: 32] = table_rdata;
            end else begin : table_open
                wire unused_table_rdata = ^table_rdata;
            end
        end
    endgenerate

    // Pretrigger decoder, scheduler and segment output
    wire         rgn_tbl_we;
    wire         rgn_tbl_bank;
    wire [10:0]  rgn_tbl_addr;
    wire [31:0]  rgn_tbl_wdata;
    wire [31:0]  rgn_tbl_rdata;

    wire [1:0]   ev_frame;
    wire [1:0]   ev_crc_err;
    wire [1:0]   ev_pt_code_err;
    wire         ev_no_slot;
    wire         ev_not_finished;
    wire         ev_sent;
    wire [1:0]   pt_locked;

    mdt_trigger trigger (
        .clk_eclk(clk_eclk_right),
        .clk_lane(clk_lane_right),
        .rst_lane(rst_right_copy[RIGHT_TRIGGER]),
        .pt_in(pt_lane),
        .seg_out(seg_lane),
        .clk_proc(clk_proc),
        .rst_proc(rst_proc_copy[PROC_TRIGGER]),
        .cfg_valid(cfg_valid),
        .cfg_bank(cfg_bank),
        .swap_req(swap_req),
        .swap_ack(swap_ack),
        .bank(bank),
        .rgn_open(rgn_open),
        .rgn_slot(rgn_slot),
        .rgn_open_next(rgn_open_next),
        .rgn_bcid(rgn_bcid),
        .rgn_slope(rgn_slope),
        .rgn_s(rgn_s),
        .rgn_u(rgn_u),
        .rgn_tube_lo(rgn_tube_lo),
        .rgn_tube_hi(rgn_tube_hi),
        .rgn_yref(rgn_yref),
        .res_valid(res_valid),
        .res_intercept(res_intercept),
        .res_slope(res_slope),
        .res_chi2(res_chi2),
        .res_hits(res_hits),
        .res_quality(res_quality),
        .clk_sys(clk_sys),
        .tbl_we(rgn_tbl_we),
        .tbl_bank(rgn_tbl_bank),
        .tbl_addr(rgn_tbl_addr),
        .tbl_wdata(rgn_tbl_wdata),
        .tbl_rdata(rgn_tbl_rdata),
        .ev_frame(ev_frame),
        .ev_crc_err(ev_crc_err),
        .ev_code_err(ev_pt_code_err),
        .ev_no_slot(ev_no_slot),
        .ev_not_finished(ev_not_finished),
        .ev_sent(ev_sent),
        .pt_locked(pt_locked)
    );

    // Register map
    wire         bus_req;
    wire         bus_we;
    wire [17:0]  bus_addr;
    wire [31:0]  bus_wdata;
    wire         bus_ack;
    wire [31:0]  bus_rdata;
    wire [1:0]   bus_status;
    wire [47:0]  cfg_mac;
    wire [31:0]  cfg_ip;

    wire         mon_req;
    wire [11:0]  mon_addr;
    wire         mon_ack;
    wire [31:0]  mon_rdata;
    wire         spy_req;
    wire         spy_we;
    wire [7:0]   spy_addr;
    wire [31:0]  spy_wdata;
    wire         spy_ack;
    wire [31:0]  spy_rdata;

    mdt_regs regs (
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata),
        .bus_status(bus_status),
        .cfg_mac(cfg_mac),
        .cfg_ip(cfg_ip),
        .bunch_locked(bunch_ready),
        .local_locked(local_locked),
        .chamber_synced(chamber_synced),
        .lane_dead(lane_dead),
        .pt_locked(pt_locked),
        .clk_proc(clk_proc),
        .rst_proc(rst_proc_copy[PROC_REGS]),
        .cfg_valid(cfg_valid),
        .cfg_pt_latency(cfg_pt_latency),
        .cfg_lookback(cfg_lookback),
        .cfg_deadline(cfg_deadline),
        .cfg_window(cfg_window),
        .cfg_road(cfg_road),
        .cfg_bank(cfg_bank),
        .swap_req(swap_req),
        .swap_ack(swap_ack),
        .bank(bank),
        .eng_tbl_we(eng_tbl_we),
        .eng_tbl_sel(eng_tbl_sel),
        .eng_tbl_bank(eng_tbl_bank),
        .eng_tbl_addr(eng_tbl_addr),
        .eng_tbl_wdata(eng_tbl_wdata),
        .eng_tbl_rdata(eng_tbl_rdata),
        .rgn_tbl_we(rgn_tbl_we),
        .rgn_tbl_bank(rgn_tbl_bank),
        .rgn_tbl_addr(rgn_tbl_addr),
        .rgn_tbl_wdata(rgn_tbl_wdata),
        .rgn_tbl_rdata(rgn_tbl_rdata),
        .mon_req(mon_req),
        .mon_addr(mon_addr),
        .mon_ack(mon_ack),
        .mon_rdata(mon_rdata),
        .spy_req(spy_req),
        .spy_we(spy_we),
        .spy_addr(spy_addr),
        .spy_wdata(spy_wdata),
        .spy_ack(spy_ack),
        .spy_rdata(spy_rdata),
        .led(led)
    );

    // Ethernet
    wire         spy_rd_req;
    wire [23:0]  spy_rd_addr;
    wire [8:0]   spy_rd_len;
    wire         spy_rd_valid;
    wire [31:0]  spy_rd_data;
    wire         spy_rd_done;
    wire [7:0]   ev_rx_frame;
    wire         link_up;

    mdt_eth eth (
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .clk_tx(clk_tx),
        .clk_tx90(clk_tx90),
        .rst_tx(rst_tx),
        .clk_rx(eth_rxc),
        .rst_rx(rst_rx),
        .eth_txc(eth_txc),
        .eth_tx_ctl(eth_tx_ctl),
        .eth_txd(eth_txd),
        .eth_rx_ctl(eth_rx_ctl),
        .eth_rxd(eth_rxd),
        .eth_mdc(eth_mdc),
        .eth_mdio(eth_mdio),
        .eth_rst_n(eth_rst_n),
        .cfg_mac(cfg_mac),
        .cfg_ip(cfg_ip),
        .bus_req(bus_req),
        .bus_we(bus_we),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .bus_ack(bus_ack),
        .bus_rdata(bus_rdata),
        .bus_status(bus_status),
        .spy_rd_req(spy_rd_req),
        .spy_rd_addr(spy_rd_addr),
        .spy_rd_len(spy_rd_len),
        .spy_rd_valid(spy_rd_valid),
        .spy_rd_data(spy_rd_data),
        .spy_rd_done(spy_rd_done),
        .ev_rx_frame(ev_rx_frame),
        .link_up(link_up)
    );

    // Monitors
    mdt_monitor monitor (
        .clk_lane_left(clk_lane_left),
        .rst_lane_left(rst_lane_copy[LANE_MONITOR]),
        .ev_word(ev_word),
        .ev_code_err(ev_code_err),
        .ev_disp_err(ev_disp_err),
        .ev_realign(ev_realign),
        .ev_orbit(ev_orbit),
        .lane_dead(lane_dead),
        .chamber_synced(chamber_synced),
        .clk_proc(clk_proc),
        .rst_proc(rst_proc_copy[PROC_MONITOR]),
        .ev_late_hit(ev_late_hit),
        .ev_format_err(ev_format_err),
        .hit_valid(hit_valid),
        .hit_d(hit_d),
        .res_valid(res_valid),
        .res_quality(res_quality),
        .clk_lane_right(clk_lane_right),
        .rst_lane_right(rst_right_copy[RIGHT_MONITOR]),
        .ev_frame(ev_frame),
        .ev_crc_err(ev_crc_err),
        .ev_pt_code_err(ev_pt_code_err),
        .ev_no_slot(ev_no_slot),
        .ev_not_finished(ev_not_finished),
        .ev_sent(ev_sent),
        .pt_locked(pt_locked),
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .bunch_ready(bunch_ready),
        .ev_rx_frame(ev_rx_frame),
        .link_up(link_up),
        .phy_int(phy_int),
        .mon_req(mon_req),
        .mon_addr(mon_addr),
        .mon_ack(mon_ack),
        .mon_rdata(mon_rdata)
    );

    // Spy and SDRAM
    wire         mem_ready;
    wire         mem_req;
    wire         mem_we;
    wire [21:0]  mem_addr;
    wire [31:0]  mem_wdata;
    wire         mem_ack;
    wire         mem_rvalid;
    wire [31:0]  mem_rdata;

    mdt_spy spy (
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .spy_req(spy_req),
        .spy_we(spy_we),
        .spy_addr(spy_addr),
        .spy_wdata(spy_wdata),
        .spy_ack(spy_ack),
        .spy_rdata(spy_rdata),
        .clk_proc(clk_proc),
        .rst_proc(rst_proc_copy[PROC_SPY]),
        .rgn_open(rgn_open),
        .rgn_slot(rgn_slot),
        .rgn_bcid(rgn_bcid),
        .rgn_slope(rgn_slope),
        .hit_valid(hit_unmasked),
        .hit_tube(hit_tube),
        .hit_d(hit_d),
        .res_valid(res_valid),
        .res_intercept(res_intercept),
        .res_slope(res_slope),
        .res_chi2(res_chi2),
        .res_hits(res_hits),
        .res_quality(res_quality),
        .clk_lane_left(clk_lane_left),
        .rst_lane_left(rst_lane_copy[LANE_SPY]),
        .raw_lane(spy_raw_lane),
        .raw_valid(spy_raw_valid),
        .raw_char(spy_raw_char),
        .rd_req(spy_rd_req),
        .rd_addr(spy_rd_addr),
        .rd_len(spy_rd_len),
        .rd_valid(spy_rd_valid),
        .rd_data(spy_rd_data),
        .rd_done(spy_rd_done),
        .mem_ready(mem_ready),
        .mem_req(mem_req),
        .mem_we(mem_we),
        .mem_addr(mem_addr),
        .mem_wdata(mem_wdata),
        .mem_ack(mem_ack),
        .mem_rvalid(mem_rvalid),
        .mem_rdata(mem_rdata)
    );

    mdt_sdram sdram (
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .mem_ready(mem_ready),
        .mem_req(mem_req),
        .mem_we(mem_we),
        .mem_addr(mem_addr),
        .mem_wdata(mem_wdata),
        .mem_ack(mem_ack),
        .mem_rvalid(mem_rvalid),
        .mem_rdata(mem_rdata),
        .sdram_clk(sdram_clk),
        .sdram_cke(sdram_cke),
        .sdram_cs_n(sdram_cs_n),
        .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n),
        .sdram_we_n(sdram_we_n),
        .sdram_ba(sdram_ba),
        .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm),
        .sdram_dq(sdram_dq)
    );

    // Configuration flash
    // The register map has no flash slave yet, so the command port is idle.
    wire flash_cmd_ready;
    wire flash_rsp_valid;
    wire [7:0] flash_rsp_byte;

    mdt_flash flash (
        .clk_sys(clk_sys),
        .rst_sys(rst_sys),
        .cmd_valid(1'b0),
        .cmd_byte(8'd0),
        .cmd_last(1'b0),
        .cmd_ready(flash_cmd_ready),
        .rsp_valid(flash_rsp_valid),
        .rsp_byte(flash_rsp_byte),
        .flash_csn(flash_csn),
        .flash_mosi(flash_mosi),
        .flash_miso(flash_miso)
    );

    wire unused_flash = ^{flash_cmd_ready, flash_rsp_valid, flash_rsp_byte};

    // R is 13 bits, the register above it is unused
    wire unused_road = ^cfg_road[15:13];

endmodule
