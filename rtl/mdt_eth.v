// RGMII gigabit MAC with ARP, ICMP echo, UDP register protocol and spy readout
module mdt_eth #(
    parameter PHY_RESET_CYCLES = 1000000     // 10 ms at 100 MHz
) (
    input  wire         clk_sys,        // 100 MHz
    input  wire         rst_sys,
    input  wire         clk_tx,         // 125 MHz
    input  wire         clk_tx90,       // 125 MHz, 90 degrees, for the forwarded clock
    input  wire         rst_tx,
    input  wire         clk_rx,         // 125 MHz from the PHY (eth_rxc after its input buffer)
    input  wire         rst_rx,

    output wire         eth_txc,
    output wire         eth_tx_ctl,
    output wire [3:0]   eth_txd,
    input  wire         eth_rx_ctl,
    input  wire [3:0]   eth_rxd,
    output wire         eth_mdc,
    inout  wire         eth_mdio,
    output wire         eth_rst_n,

    input  wire [47:0]  cfg_mac,        // station address
    input  wire [31:0]  cfg_ip,

    // register bus master, clk_sys
    output wire         bus_req,        // pulse, one request outstanding at most
    output wire         bus_we,
    output wire [17:0]  bus_addr,
    output wire [31:0]  bus_wdata,
    input  wire         bus_ack,        // pulse
    input  wire [31:0]  bus_rdata,
    input  wire [1:0]   bus_status,     // 0 ok, 1 bad address, 2 busy, 3 timeout

    // spy readout, clk_sys
    output wire         spy_rd_req,     // pulse: read spy_rd_len 32-bit words from spy_rd_addr
    output wire [23:0]  spy_rd_addr,
    output wire [8:0]   spy_rd_len,
    input  wire         spy_rd_valid,
    input  wire [31:0]  spy_rd_data,
    input  wire         spy_rd_done,

    output wire [7:0]   ev_rx_frame,    // monitor pulses, clk_sys: bit 0 frame, 1 crc error, 2 register request, 3 bad request
    output wire         link_up
);

    // Management interface unused
    assign eth_mdc = 1'b0;
    assign eth_mdio = 1'bz;

    // PHY reset, held after the system reset ends. The timer starts PHY_RESET_CYCLES
    // below 2^20 and releases on its carry, so it needs no compare.
    reg [20:0] phy_timer;

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) phy_timer <= 21'h100000 - PHY_RESET_CYCLES;
        else if (!phy_timer[20]) phy_timer <= phy_timer + 1'b1;

    assign eth_rst_n = phy_timer[20];

    // Receive path
    wire        rx_reset, rx_sys_reset;
    wire        rx_we;
    wire [8:0]  rx_waddr, rx_raddr;
    wire [31:0] rx_wdata, rx_rdata;
    wire [9:0]  rx_commit, rx_release, rx_write_ptr, rx_read_ptr;
    wire        rx_link, rx_bad_toggle, rx_overflow_toggle;

    mdt_eth_rx receiver (
        .clk_rx          (clk_rx),
        .reset           (rx_reset),
        .eth_rx_ctl      (eth_rx_ctl),
        .eth_rxd         (eth_rxd),
        .buf_we          (rx_we),
        .buf_addr        (rx_waddr),
        .buf_data        (rx_wdata),
        .buf_commit      (rx_commit),
        .buf_read_ptr    (rx_read_ptr),
        .link            (rx_link),
        .bad_toggle      (rx_bad_toggle),
        .overflow_toggle (rx_overflow_toggle)
    );

    mdt_eth_fifo rx_buffer (
        .clk_w       (clk_rx),
        .rst_w       (rst_rx),
        .w_reset     (rx_reset),
        .w_en        (rx_we),
        .w_addr      (rx_waddr),
        .w_data      (rx_wdata),
        .w_commit    (rx_commit),
        .w_read_ptr  (rx_read_ptr),
        .clk_r       (clk_sys),
        .rst_r       (rst_sys),
        .r_reset     (rx_sys_reset),
        .r_addr      (rx_raddr),
        .r_data      (rx_rdata),
        .r_release   (rx_release),
        .r_write_ptr (rx_write_ptr)
    );

    // Transmit path
    wire        tx_reset, tx_sys_reset;
    wire        tx_we;
    wire [8:0]  tx_waddr, tx_raddr;
    wire [31:0] tx_wdata, tx_rdata;
    wire [9:0]  tx_commit, tx_release, tx_write_ptr, tx_read_ptr;

    mdt_eth_fifo tx_buffer (
        .clk_w       (clk_sys),
        .rst_w       (rst_sys),
        .w_reset     (tx_sys_reset),
        .w_en        (tx_we),
        .w_addr      (tx_waddr),
        .w_data      (tx_wdata),
        .w_commit    (tx_commit),
        .w_read_ptr  (tx_read_ptr),
        .clk_r       (clk_tx),
        .rst_r       (rst_tx),
        .r_reset     (tx_reset),
        .r_addr      (tx_raddr),
        .r_data      (tx_rdata),
        .r_release   (tx_release),
        .r_write_ptr (tx_write_ptr)
    );

    mdt_eth_tx transmitter (
        .clk_tx        (clk_tx),
        .clk_tx90      (clk_tx90),
        .reset         (tx_reset),
        .buf_addr      (tx_raddr),
        .buf_data      (tx_rdata),
        .buf_release   (tx_release),
        .buf_write_ptr (tx_write_ptr),
        .eth_txc       (eth_txc),
        .eth_tx_ctl    (eth_tx_ctl),
        .eth_txd       (eth_txd)
    );

    // Packet engine
    wire [7:0] events;

    mdt_eth_proto engine (
        .clk_sys      (clk_sys),
        .rst_sys      (rst_sys),
        .rx_reset     (rx_sys_reset),
        .tx_reset     (tx_sys_reset),
        .cfg_mac      (cfg_mac),
        .cfg_ip       (cfg_ip),
        .rx_addr      (rx_raddr),
        .rx_data      (rx_rdata),
        .rx_release   (rx_release),
        .rx_write_ptr (rx_write_ptr),
        .tx_we        (tx_we),
        .tx_addr      (tx_waddr),
        .tx_data      (tx_wdata),
        .tx_commit    (tx_commit),
        .tx_read_ptr  (tx_read_ptr),
        .bus_req      (bus_req),
        .bus_we       (bus_we),
        .bus_addr     (bus_addr),
        .bus_wdata    (bus_wdata),
        .bus_ack      (bus_ack),
        .bus_rdata    (bus_rdata),
        .bus_status   (bus_status),
        .spy_rd_req   (spy_rd_req),
        .spy_rd_addr  (spy_rd_addr),
        .spy_rd_len   (spy_rd_len),
        .spy_rd_valid (spy_rd_valid),
        .spy_rd_data  (spy_rd_data),
        .spy_rd_done  (spy_rd_done),
        .events       (events)
    );

    // Receive errors and link status into clk_sys. The toggle synchronizers share the
    // receive buffer's reset, so a reset on either side never shows as an event.
    reg [2:0] bad_sync, overflow_sync;
    reg [1:0] link_sync;

    always @(posedge clk_sys or posedge rx_sys_reset)
        if (rx_sys_reset) begin
            bad_sync <= 0;
            overflow_sync <= 0;
            link_sync <= 0;
        end else begin
            bad_sync <= {bad_sync[1:0], rx_bad_toggle};
            overflow_sync <= {overflow_sync[1:0], rx_overflow_toggle};
            link_sync <= {link_sync[0], rx_link};
        end

    assign link_up = link_sync[1];

    assign ev_rx_frame = {events[7:5], overflow_sync[2] ^ overflow_sync[1], events[3:2],
                          bad_sync[2] ^ bad_sync[1], events[0]};

    wire unused = &{1'b0, events[4], events[1]};

endmodule
