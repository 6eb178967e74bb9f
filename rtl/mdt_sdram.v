// SDR SDRAM controller, 16-bit, 100 MHz, one 32-bit word per request.
// Each word is a burst of two columns (low half first). Rows stay open until a
// request needs another row of the same bank or a refresh falls due, so requests
// that run along a row go out every second cycle, at the full 200 MB/s of the bus.
// Commands, address and write data leave through ODDRX1F output registers and read
// data comes back through IDDRX1F, sampled at the rising edge of clk_sys.
module mdt_sdram (
    input  wire           clk_sys,              // 100 MHz, also the SDRAM clock
    input  wire           rst_sys,

    // request port, clk_sys
    output reg            mem_ready,            // initialization done, requests accepted
    input  wire           mem_req,              // held until mem_ack
    input  wire           mem_we,
    input  wire [21:0]    mem_addr,             // 32-bit words: two 16-bit columns, low half first
    input  wire [31:0]    mem_wdata,
    output reg            mem_ack,              // pulse: request taken
    output reg            mem_rvalid,           // pulse: read data, in request order
    output reg  [31:0]    mem_rdata,

    // SDRAM pins
    output wire           sdram_clk,
    output wire           sdram_cke,
    output wire           sdram_cs_n,
    output wire           sdram_ras_n,
    output wire           sdram_cas_n,
    output wire           sdram_we_n,
    output wire [1:0]     sdram_ba,
    output wire [11:0]    sdram_a,
    output wire [1:0]     sdram_dqm,
    inout  wire [15:0]    sdram_dq
);

    // Timing in cycles of 10 ns
    localparam INIT_WAIT   = 15'd20000;    // 200 us with NOP after power-up
    localparam REFRESH_GAP = 15'd1500;     // 4096 rows in 64 ms needs one every 15.6 us
    localparam T_RP  = 4'd2;
    localparam T_RCD = 4'd2;
    localparam T_RFC = 4'd7;
    localparam T_MRD = 4'd2;
    localparam T_RAS = 4'd5;
    localparam T_WR  = 4'd4;               // last write data to precharge, with margin
    localparam T_RTW = 4'd6;               // read to write, until the read burst has left DQ
    localparam T_RTP = 4'd1;               // READ + 2 to precharge, see can_close
    localparam READ_DELAY = 7;             // read command to IDDRX1F output, see below

    // Commands {cs_n, ras_n, cas_n, we_n}
    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    // CAS latency 3, burst length 2, sequential
    localparam [11:0] MODE_WORD = 12'b00_0_00_011_0_001;

    // Address split: column bits 8:1 from the word, bank above it, then the row
    wire [7:0]  req_column = mem_addr[7:0];
    wire [1:0]  req_bank   = mem_addr[9:8];
    wire [11:0] req_row    = mem_addr[21:10];

    // Output registers in fabric, copied into the I/O cells by the ODDRX1F below
    reg [3:0]  cmd;
    reg [1:0]  ba;
    reg [11:0] addr;
    reg [15:0] dq_out;
    reg        dq_drive;
    reg        drive_pin;
    reg        cke;

    localparam [3:0] S_INIT = 4'd0, S_INIT_PRECHARGE = 4'd1, S_INIT_REFRESH = 4'd2, S_INIT_MODE = 4'd3,
                     S_IDLE = 4'd4, S_WRITE_HIGH = 4'd5, S_WAIT = 4'd6;

    reg [3:0]  state;
    reg [3:0]  after_wait;
    reg [14:0] timer;                  // power-up wait, then the refresh interval
    reg [3:0]  wait_timer;
    reg [3:0]  refresh_count;
    reg        refresh_due;
    reg [3:0]  open_bank;
    reg [3:0]  since_active;
    reg [3:0]  since_write;
    reg [3:0]  since_read;
    reg [15:0] write_high;

    wire        row_open  = open_bank[req_bank];

    // Open row of each bank, in distributed RAM, written the cycle after the ACTIVE
    // command while the request is still held. Only banks marked in open_bank are
    // compared, so the RAM needs no reset.
    reg  [11:0] open_row [0:3];
    reg         row_write;
    wire [11:0] row_now = open_row[req_bank];

    always @(posedge clk_sys)
        if (row_write) open_row[req_bank] <= req_row;
    wire        row_hit   = row_open && row_now == req_row;
    // A precharge ends a read burst CAS latency after it, so it waits until READ + 2
    // to let the second column out. The counters read 0 in the cycle after their command.
    wire        can_close = since_active >= T_RAS && since_write >= T_WR && since_read >= T_RTP;
    wire        can_write = since_read >= T_RTW;

    // Read return pipeline
    reg [READ_DELAY:0] read_pipe;

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            state <= S_INIT;
            after_wait <= S_IDLE;
            timer <= 0;
            wait_timer <= 0;
            refresh_count <= 0;
            refresh_due <= 0;
            open_bank <= 0;
            row_write <= 0;
            since_active <= 4'd15;
            since_write <= 4'd15;
            since_read <= 4'd15;
            write_high <= 0;
            cmd <= CMD_NOP;
            ba <= 0;
            addr <= 0;
            dq_out <= 0;
            dq_drive <= 0;
            drive_pin <= 0;
            cke <= 0;
            mem_ready <= 0;
            mem_ack <= 0;
            read_pipe <= 0;
        end else begin
            cmd <= CMD_NOP;
            dq_drive <= 0;
            drive_pin <= dq_drive;
            mem_ack <= 0;
            row_write <= 0;
            read_pipe <= {read_pipe[READ_DELAY-1:0], 1'b0};

            if (since_active != 4'd15) since_active <= since_active + 1'b1;
            if (since_write != 4'd15) since_write <= since_write + 1'b1;
            if (since_read != 4'd15) since_read <= since_read + 1'b1;

            if (state != S_INIT && timer == REFRESH_GAP) begin
                timer <= 0;
                refresh_due <= 1'b1;
            end else
                timer <= timer + 1'b1;

            case (state)
                // Power-up: wait, precharge all, eight refreshes, mode register
                S_INIT: begin
                    if (timer == 15'd10) cke <= 1'b1;
                    if (timer == INIT_WAIT) begin
                        timer <= 0;
                        state <= S_INIT_PRECHARGE;
                    end
                end

                S_INIT_PRECHARGE: begin
                    cmd <= CMD_PRECHARGE;
                    addr <= 12'h400;
                    wait_timer <= T_RP;
                    after_wait <= S_INIT_REFRESH;
                    state <= S_WAIT;
                end

                S_INIT_REFRESH: begin
                    cmd <= CMD_REFRESH;
                    refresh_count <= refresh_count + 1'b1;
                    wait_timer <= T_RFC;
                    after_wait <= (refresh_count == 4'd7) ? S_INIT_MODE : S_INIT_REFRESH;
                    state <= S_WAIT;
                end

                S_INIT_MODE: begin
                    cmd <= CMD_MODE;
                    ba <= 0;
                    addr <= MODE_WORD;
                    wait_timer <= T_MRD;
                    after_wait <= S_IDLE;
                    state <= S_WAIT;
                    refresh_due <= 0;
                end

                S_IDLE: begin
                    mem_ready <= 1'b1;
                    if (refresh_due) begin
                        if (open_bank == 0) begin
                            cmd <= CMD_REFRESH;
                            refresh_due <= 0;
                            wait_timer <= T_RFC;
                            after_wait <= S_IDLE;
                            state <= S_WAIT;
                        end else if (can_close) begin
                            cmd <= CMD_PRECHARGE;
                            addr <= 12'h400;
                            open_bank <= 0;
                            wait_timer <= T_RP;
                            after_wait <= S_IDLE;
                            state <= S_WAIT;
                        end
                    end else if (mem_req && !mem_ack) begin
                        if (row_hit) begin
                            if (!mem_we) begin
                                cmd <= CMD_READ;
                                ba <= req_bank;
                                addr <= {3'b000, req_column, 1'b0};
                                mem_ack <= 1'b1;
                                since_read <= 0;
                                read_pipe[0] <= 1'b1;
                            end else if (can_write) begin
                                cmd <= CMD_WRITE;
                                ba <= req_bank;
                                addr <= {3'b000, req_column, 1'b0};
                                dq_out <= mem_wdata[15:0];
                                dq_drive <= 1'b1;
                                drive_pin <= 1'b1;
                                write_high <= mem_wdata[31:16];
                                mem_ack <= 1'b1;
                                since_write <= 0;
                                state <= S_WRITE_HIGH;
                            end
                        end else if (row_open) begin
                            if (can_close) begin
                                cmd <= CMD_PRECHARGE;
                                ba <= req_bank;
                                addr <= 12'h000;
                                open_bank[req_bank] <= 0;
                                wait_timer <= T_RP;
                                after_wait <= S_IDLE;
                                state <= S_WAIT;
                            end
                        end else if (since_active >= 4'd2) begin
                            cmd <= CMD_ACTIVE;
                            ba <= req_bank;
                            addr <= req_row;
                            open_bank[req_bank] <= 1'b1;
                            row_write <= 1'b1;
                            since_active <= 0;
                            wait_timer <= T_RCD;
                            after_wait <= S_IDLE;
                            state <= S_WAIT;
                        end
                    end
                end

                S_WRITE_HIGH: begin
                    dq_out <= write_high;
                    dq_drive <= 1'b1;
                    since_write <= 0;
                    state <= S_IDLE;
                end

                S_WAIT: begin
                    wait_timer <= wait_timer - 1'b1;
                    if (wait_timer <= 4'd2) state <= after_wait;
                end

                default: state <= S_IDLE;
            endcase
        end

    // Output cells
    // The clock leaves inverted, so the SDRAM samples in the middle of each command.
    ODDRX1F clock_oddr (.SCLK(clk_sys), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

    wire [19:0] control = {cke, cmd, ba, addr, 1'b0};
    wire [19:0] control_pin;

    genvar i;
    generate
        for (i = 0; i < 20; i = i + 1) begin : control_out
            ODDRX1F oddr (.SCLK(clk_sys), .RST(1'b0), .D0(control[i]), .D1(control[i]), .Q(control_pin[i]));
        end
    endgenerate

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a} = control_pin[19:1];
    assign sdram_dqm = 2'b00;

    wire unused = control_pin[0];

    // Data pins
    // The output enable leaves a fabric register, and its turn-on through the pad is
    // slower than the data's. It rises with the WRITE, a cycle before the first column
    // leaves its ODDRX1F, and falls a cycle after dq_drive, with the last column.
    wire [15:0] dq_pin;
    wire [15:0] dq_rise;
    wire [15:0] dq_fall;

    generate
        for (i = 0; i < 16; i = i + 1) begin : data_io
            ODDRX1F oddr (.SCLK(clk_sys), .RST(1'b0), .D0(dq_out[i]), .D1(dq_out[i]), .Q(dq_pin[i]));
            IDDRX1F iddr (.SCLK(clk_sys), .RST(1'b0), .D(sdram_dq[i]), .Q0(dq_rise[i]), .Q1(dq_fall[i]));
        end
    endgenerate

    assign sdram_dq = drive_pin ? dq_pin : 16'bz;

    // Read data
    // The low column is sampled at the rising edge five cycles after the read command
    // left the fabric register and reaches Q0 one cycle later. The falling edge half a
    // cycle earlier has no setup margin once the clock's way out and the data's way back
    // are counted.
    reg [15:0] read_low;
    reg        read_second;

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            read_low <= 0;
            read_second <= 0;
            mem_rvalid <= 0;
            mem_rdata <= 0;
        end else begin
            mem_rvalid <= 0;
            read_second <= read_pipe[READ_DELAY - 1];
            if (read_pipe[READ_DELAY - 1]) read_low <= dq_rise;
            if (read_second) begin
                mem_rvalid <= 1'b1;
                mem_rdata <= {dq_rise, read_low};
            end
        end

    wire unused_fall = ^dq_fall;

endmodule
