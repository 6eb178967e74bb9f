// Register file, configuration copies, table access and swap control.
// Requests from the Ethernet unit are decoded here and answered with one acknowledge
// each, carrying a status. Configuration and the active table banks live in clk_sys,
// and mdt_regs_proc copies them into the processing domain after every reset. Table
// windows reach the shadow bank of a set, which is locked from a swap request until
// the processing side acknowledges it.
module mdt_regs (
    input  wire         clk_sys,
    input  wire         rst_sys,

    // bus from the Ethernet unit
    input  wire         bus_req,
    input  wire         bus_we,
    input  wire [17:0]  bus_addr,
    input  wire [31:0]  bus_wdata,
    output reg          bus_ack,
    output reg  [31:0]  bus_rdata,
    output reg  [1:0]   bus_status,     // 0 ok, 1 bad address, 2 busy, 3 timeout

    output wire [47:0]  cfg_mac,
    output wire [31:0]  cfg_ip,

    // status, asynchronous to clk_sys, synchronized here
    input  wire         bunch_locked,
    input  wire         local_locked,
    input  wire [2:0]   chamber_synced,
    input  wire [23:0]  lane_dead,
    input  wire [1:0]   pt_locked,

    // configuration copy in the processing domain, reloaded after every reset release
    input  wire         clk_proc,
    input  wire         rst_proc,
    output wire         cfg_valid,
    output wire [11:0]  cfg_pt_latency,
    output wire [5:0]   cfg_lookback,
    output wire [4:0]   cfg_deadline,
    output wire [10:0]  cfg_window,
    output wire [15:0]  cfg_road,
    output wire [3:0]   cfg_bank,
    output wire [3:0]   swap_req,       // level, clk_proc
    input  wire [3:0]   swap_ack,       // pulse, clk_proc
    input  wire [3:0]   bank,           // clk_proc

    // engine tables, written to the four engines of a chamber at once, read from its engine 0
    output reg  [2:0]   eng_tbl_we,
    output reg  [1:0]   eng_tbl_sel,
    output reg          eng_tbl_bank,
    output reg  [9:0]   eng_tbl_addr,
    output reg  [31:0]  eng_tbl_wdata,
    input  wire [95:0]  eng_tbl_rdata,  // chamber c in [32*c +: 32]

    // region table
    output reg          rgn_tbl_we,
    output reg          rgn_tbl_bank,
    output reg  [10:0]  rgn_tbl_addr,
    output reg  [31:0]  rgn_tbl_wdata,
    input  wire [31:0]  rgn_tbl_rdata,

    // monitor and spy register slaves, same handshake as the bus
    output reg          mon_req,
    output reg  [11:0]  mon_addr,
    input  wire         mon_ack,
    input  wire [31:0]  mon_rdata,
    output reg          spy_req,
    output reg          spy_we,
    output reg  [7:0]   spy_addr,
    output reg  [31:0]  spy_wdata,
    input  wire         spy_ack,
    input  wire [31:0]  spy_rdata,

    output wire [3:0]   led
);

    localparam [31:0] BOARD_ID = 32'h4D445442;     // "MDTB"
    localparam [31:0] VERSION  = 32'h00010000;

    localparam [1:0] OK = 2'd0, BAD_ADDRESS = 2'd1, BUSY = 2'd2, TIMEOUT = 2'd3;

    // Status inputs
    reg [31:0] status_meta, status_sync;

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            status_meta <= 0;
            status_sync <= 0;
        end else begin
            status_meta <= {1'b0, bunch_locked, local_locked, chamber_synced, lane_dead, pt_locked};
            status_sync <= status_meta;
        end

    wire        bunch_locked_sync   = status_sync[30];
    wire        local_locked_sync   = status_sync[29];
    wire [2:0]  chamber_synced_sync = status_sync[28:26];
    wire [23:0] lane_dead_sync      = status_sync[25:2];
    wire [1:0]  pt_locked_sync      = status_sync[1:0];

    // Registers of the system domain
    reg [31:0] scratch;
    reg [47:0] mac;
    reg [31:0] ip;
    reg [11:0] pt_latency;
    reg [4:0]  deadline;
    reg [5:0]  lookback;
    reg [10:0] window;
    reg [12:0] road;
    reg [3:0]  active;
    reg [3:0]  pending;

    assign cfg_mac = mac;
    assign cfg_ip = ip;

    // Processing domain
    wire [12:0] proc_road;
    wire [3:0]  swap_done;
    wire        proc_alive;
    wire        proc_cfg_valid;
    reg         status_req;
    wire        status_idle;
    wire        status_ack;
    wire [31:0] status_data;

    mdt_regs_proc proc_side (
        .clk_sys         (clk_sys),
        .rst_sys         (rst_sys),
        .clk_proc        (clk_proc),
        .rst_proc        (rst_proc),
        .sys_pt_latency  (pt_latency),
        .sys_lookback    (lookback),
        .sys_deadline    (deadline),
        .sys_window      (window),
        .sys_road        (road),
        .sys_active      (active),
        .sys_pending     (pending),
        .sys_swap_done   (swap_done),
        .sys_alive       (proc_alive),
        .sys_cfg_valid   (proc_cfg_valid),
        .sys_status_req  (status_req),
        .sys_status_idle (status_idle),
        .sys_status_ack  (status_ack),
        .sys_status_data (status_data),
        .cfg_valid       (cfg_valid),
        .cfg_pt_latency  (cfg_pt_latency),
        .cfg_lookback    (cfg_lookback),
        .cfg_deadline    (cfg_deadline),
        .cfg_window      (cfg_window),
        .cfg_road        (proc_road),
        .cfg_bank        (cfg_bank),
        .swap_req        (swap_req),
        .swap_ack        (swap_ack),
        .bank            (bank)
    );

    assign cfg_road = {3'd0, proc_road};

    assign led = {&chamber_synced_sync, proc_cfg_valid, bunch_locked_sync, local_locked_sync};

    // Address decode
    wire [1:0] rgn_chamber  = bus_addr[10:9];
    wire [1:0] tube_chamber = bus_addr[12:11];
    wire [1:0] rt_chamber   = bus_addr[11:10];

    wire in_ident   = bus_addr[17:8] == 10'h000;
    wire in_config  = bus_addr[17:8] == 10'h001;
    wire in_monitor = bus_addr[17:12] == 6'h01;
    wire in_spy     = bus_addr[17:8] == 10'h020;
    wire in_region  = bus_addr[17:11] == 7'h08 && rgn_chamber != 2'd3;
    wire in_tube    = bus_addr[17:13] == 5'h04 && tube_chamber != 2'd3 && !bus_addr[10];
    wire in_rt      = bus_addr[17:12] == 6'h10 && rt_chamber != 2'd3;

    // Written values clamped to the field range, with the upper bits tested on their own
    wire        above_16 = |bus_wdata[31:16];
    wire        above_12 = above_16 || |bus_wdata[15:12];
    wire [11:0] pt_latency_in = (above_12 || bus_wdata[11:0] > 12'd3563) ? 12'd3563 : bus_wdata[11:0];
    wire [4:0]  deadline_in   = (above_12 || |bus_wdata[11:5] || bus_wdata[4:0] > 5'd30) ? 5'd30 : bus_wdata[4:0];
    wire [5:0]  lookback_in   = (above_12 || |bus_wdata[11:6]) ? 6'd63 : bus_wdata[5:0];
    wire [10:0] window_in     = (above_12 || bus_wdata[11]) ? 11'd2047 : bus_wdata[10:0];
    wire [12:0] road_in       = (above_16 || |bus_wdata[15:13]) ? 13'd8191 : bus_wdata[12:0];

    wire unused = &{1'b0, status_sync[31]};

    // Local read data, one flat selector over the address
    reg [31:0] local_word;

    always @* begin
        local_word = 32'd0;
        case ({in_config, bus_addr[3:0]})
            5'h00: local_word = BOARD_ID;
            5'h01: local_word = VERSION;
            5'h02: local_word = scratch;
            5'h03: local_word = {22'd0, pt_locked_sync, 1'b0, chamber_synced_sync,
                                 proc_cfg_valid, proc_alive, bunch_locked_sync, local_locked_sync};
            5'h04: local_word = {8'd0, lane_dead_sync};
            5'h05: local_word = {16'd0, mac[47:32]};
            5'h06: local_word = mac[31:0];
            5'h07: local_word = ip;
            5'h10: local_word = {20'd0, pt_latency};
            5'h11: local_word = {27'd0, deadline};
            5'h12: local_word = {26'd0, lookback};
            5'h13: local_word = {21'd0, window};
            5'h14: local_word = {28'd0, pending};
            5'h15: local_word = {28'd0, active};
            5'h16: local_word = {19'd0, road};
            default: local_word = 32'd0;
        endcase
    end

    // Address of every access, shared by the slaves, each of which samples it only
    // with its own request or write enable. Write data is taken straight from the bus,
    // which the master holds until the acknowledge.
    reg [11:0] access_addr;

    always @* begin
        mon_addr = access_addr;
        spy_addr = access_addr[7:0];
        spy_wdata = bus_wdata;
        rgn_tbl_addr = access_addr[10:0];
        rgn_tbl_wdata = bus_wdata;
        eng_tbl_wdata = bus_wdata;
    end

    // Access sequencer
    localparam [2:0] IDLE = 3'd0, TABLE = 3'd1, MONITOR = 3'd2, SPY = 3'd3, STATUS = 3'd4;

    reg [2:0]  state;
    reg [1:0]  table_delay;
    reg        table_region;
    reg [1:0]  table_chamber;
    reg [5:0]  timer;
    reg        mon_stale;
    reg        spy_stale;

    wire [31:0] eng_word = (table_chamber == 2'd0) ? eng_tbl_rdata[31:0] :
                           (table_chamber == 2'd1) ? eng_tbl_rdata[63:32] : eng_tbl_rdata[95:64];

    // Read data follows the source of the current state in every cycle, and is taken
    // by the master only with bus_ack
    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys)
            bus_rdata <= 0;
        else
            case (state)
                IDLE:    bus_rdata <= local_word;
                TABLE:   bus_rdata <= table_region ? rgn_tbl_rdata : eng_word;
                MONITOR: bus_rdata <= mon_rdata;
                SPY:     bus_rdata <= spy_rdata;
                default: bus_rdata <= status_data;
            endcase

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            bus_ack <= 0;
            bus_status <= 0;
            scratch <= 0;
            mac <= 48'h02004D445401;
            ip <= 32'hC0A8010A;
            pt_latency <= 12'd60;
            deadline <= 5'd26;
            lookback <= 6'd24;
            window <= 11'd1088;
            road <= 13'd4000;
            active <= 0;
            pending <= 0;
            status_req <= 0;
            eng_tbl_we <= 0;
            eng_tbl_sel <= 0;
            eng_tbl_bank <= 0;
            eng_tbl_addr <= 0;
            access_addr <= 0;
            rgn_tbl_we <= 0;
            rgn_tbl_bank <= 0;
            mon_req <= 0;
            spy_req <= 0;
            spy_we <= 0;
            state <= IDLE;
            table_delay <= 0;
            table_region <= 0;
            table_chamber <= 0;
            timer <= 0;
            mon_stale <= 0;
            spy_stale <= 0;
        end else begin
            bus_ack <= 0;
            eng_tbl_we <= 0;
            rgn_tbl_we <= 0;
            mon_req <= 0;
            spy_req <= 0;
            status_req <= 0;

            // Completed swaps flip the active bank and unlock the shadow tables
            active <= active ^ (swap_done & pending);
            pending <= pending & ~swap_done;

            if (mon_ack) mon_stale <= 0;
            if (spy_ack) spy_stale <= 0;

            case (state)
                IDLE: if (bus_req) begin
                    access_addr <= bus_addr[11:0];
                    bus_ack <= 1'b1;
                    bus_status <= OK;

                    if (in_ident) begin
                        case (bus_addr[7:0])
                            8'h00, 8'h01, 8'h03, 8'h04: ;
                            8'h02: if (bus_we) scratch <= bus_wdata;
                            8'h05: if (bus_we) mac[47:32] <= bus_wdata[15:0];
                            8'h06: if (bus_we) mac[31:0] <= bus_wdata;
                            8'h07: if (bus_we) ip <= bus_wdata;
                            8'h08: begin
                                if (!status_idle || !proc_alive)
                                    bus_status <= TIMEOUT;
                                else begin
                                    bus_ack <= 0;
                                    status_req <= 1'b1;
                                    timer <= 0;
                                    state <= STATUS;
                                end
                            end
                            default: bus_status <= BAD_ADDRESS;
                        endcase
                        if (bus_we && (bus_addr[7:0] <= 8'h01 || bus_addr[7:0] == 8'h03 ||
                                       bus_addr[7:0] == 8'h04 || bus_addr[7:0] == 8'h08)) begin
                            bus_ack <= 1'b1;
                            bus_status <= BAD_ADDRESS;
                            status_req <= 0;
                            state <= IDLE;
                        end
                    end

                    else if (in_config) begin
                        case (bus_addr[7:0])
                            8'h00: if (bus_we) pt_latency <= pt_latency_in;
                            8'h01: if (bus_we) deadline <= deadline_in;
                            8'h02: if (bus_we) lookback <= lookback_in;
                            8'h03: if (bus_we) window <= window_in;
                            8'h04: begin
                                if (bus_we && (bus_wdata[3:0] & ~pending) != 4'd0) begin
                                    if (proc_alive) pending <= (pending & ~swap_done) | bus_wdata[3:0];
                                    else bus_status <= TIMEOUT;
                                end
                            end
                            8'h05: if (bus_we) bus_status <= BAD_ADDRESS;
                            8'h06: if (bus_we) road <= road_in;
                            default: bus_status <= BAD_ADDRESS;
                        endcase
                    end

                    else if (in_monitor) begin
                        if (bus_we) bus_status <= BAD_ADDRESS;
                        else if (mon_stale) bus_status <= TIMEOUT;
                        else begin
                            bus_ack <= 0;
                            mon_req <= 1'b1;
                            timer <= 0;
                            state <= MONITOR;
                        end
                    end

                    else if (in_spy) begin
                        if (spy_stale) bus_status <= TIMEOUT;
                        else begin
                            bus_ack <= 0;
                            spy_req <= 1'b1;
                            spy_we <= bus_we;
                            timer <= 0;
                            state <= SPY;
                        end
                    end

                    else if (in_region || in_tube || in_rt) begin
                        table_region <= in_region;
                        table_chamber <= in_region ? rgn_chamber : in_tube ? tube_chamber : rt_chamber;
                        if (bus_we && pending[in_region ? 2'd3 : in_tube ? tube_chamber : rt_chamber])
                            bus_status <= BUSY;
                        else begin
                            rgn_tbl_bank <= ~active[3];
                            eng_tbl_bank <= ~active[in_tube ? tube_chamber : rt_chamber];
                            eng_tbl_sel <= in_tube ? {1'b0, bus_addr[0]} : 2'd2;
                            eng_tbl_addr <= in_tube ? {1'b0, bus_addr[9:1]} : bus_addr[9:0];
                            if (bus_we) begin
                                if (in_region) rgn_tbl_we <= 1'b1;
                                else eng_tbl_we <= 3'd1 << (in_tube ? tube_chamber : rt_chamber);
                            end else begin
                                bus_ack <= 0;
                                table_delay <= 0;
                                state <= TABLE;
                            end
                        end
                    end

                    else
                        bus_status <= BAD_ADDRESS;
                end

                // Read data two cycles after the address
                TABLE: begin
                    table_delay <= table_delay + 1'b1;
                    if (table_delay == 2'd2) begin
                        bus_ack <= 1'b1;
                        bus_status <= OK;
                        state <= IDLE;
                    end
                end

                MONITOR: begin
                    timer <= timer + 1'b1;
                    if (mon_ack) begin
                        bus_ack <= 1'b1;
                        bus_status <= OK;
                        state <= IDLE;
                    end else if (timer == 6'd63) begin
                        bus_ack <= 1'b1;
                        bus_status <= TIMEOUT;
                        mon_stale <= 1'b1;
                        state <= IDLE;
                    end
                end

                SPY: begin
                    timer <= timer + 1'b1;
                    if (spy_ack) begin
                        bus_ack <= 1'b1;
                        bus_status <= OK;
                        state <= IDLE;
                    end else if (timer == 6'd63) begin
                        bus_ack <= 1'b1;
                        bus_status <= TIMEOUT;
                        spy_stale <= 1'b1;
                        state <= IDLE;
                    end
                end

                default: begin
                    timer <= timer + 1'b1;
                    if (status_ack) begin
                        bus_ack <= 1'b1;
                        bus_status <= OK;
                        state <= IDLE;
                    end else if (timer == 6'd63 || !proc_alive) begin
                        bus_ack <= 1'b1;
                        bus_status <= TIMEOUT;
                        state <= IDLE;
                    end
                end
            endcase
        end

endmodule
