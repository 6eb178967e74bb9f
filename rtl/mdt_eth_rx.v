// RGMII receive: DDR capture, preamble and FCS check, frames into the receive buffer
module mdt_eth_rx (
    input  wire        clk_rx,
    input  wire        reset,

    input  wire        eth_rx_ctl,
    input  wire [3:0]  eth_rxd,

    output reg         buf_we,
    output reg  [8:0]  buf_addr,
    output reg  [31:0] buf_data,
    output reg  [9:0]  buf_commit,
    input  wire [9:0]  buf_read_ptr,

    output reg         link,
    output reg         bad_toggle,
    output reg         overflow_toggle
);

    // DDR capture, rising edge first
    wire [4:0] rise, fall;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : capture
            IDDRX1F iddr (
                .D    (bit_index == 4 ? eth_rx_ctl : eth_rxd[bit_index % 4]),
                .SCLK (clk_rx),
                .RST  (1'b0),
                .Q0   (rise[bit_index]),
                .Q1   (fall[bit_index])
            );
        end
    endgenerate

    // Two register stages, so the route from the IOLOGIC is not part of a logic path
    reg [7:0] pin_byte, rx_byte;
    reg       pin_dv, rx_dv;
    reg       pin_err, rx_err;

    always @(posedge clk_rx) begin
        pin_byte <= {fall[3:0], rise[3:0]};
        pin_dv <= rise[4];
        pin_err <= rise[4] ^ fall[4];
        rx_byte <= pin_byte;
        rx_dv <= pin_dv;
        rx_err <= pin_err;
    end

    // Frame check
    wire [31:0] crc_next;
    reg  [31:0] crc;

    mdt_eth_crc32 crc_calc (.crc_in(crc), .data(rx_byte), .crc_out(crc_next));

    localparam IDLE = 3'd0, PREAMBLE = 3'd1, DATA = 3'd2, FLUSH = 3'd3, CLOSE = 3'd4, DISCARD = 3'd5;

    reg [2:0]  state;
    reg [9:0]  base;
    reg [9:0]  word_ptr;
    reg [10:0] count;
    reg [1:0]  lane;
    reg        bad;
    reg        overflow;

    // Room is judged from a registered distance two cycles old, kept four words short.
    // Between frames word_ptr equals base, so the same distance tells whether a header fits.
    reg [9:0] used;
    reg       full;

    always @(posedge clk_rx) begin
        used <= word_ptr - buf_read_ptr;
        full <= used[9] || &used[8:2];
    end

    wire unused = &{1'b0, used[1:0]};

    // Byte count against 1518 as gates
    wire count_1518 = count[10] && count[8:5] == 4'b1111 && count[3:1] == 3'b111;
    wire count_above = count[10] && (count[9] || &count[8:5] && (count[4] || &count[3:1] && count[0]));

    wire [10:0] length = count - 11'd4;
    wire        frame_good = !bad && !overflow && crc == 32'hDEBB20E3 && |count[10:6] && !count_above;

    always @(posedge clk_rx or posedge reset)
        if (reset) begin
            state <= IDLE;
            base <= 0;
            word_ptr <= 0;
            count <= 0;
            lane <= 0;
            bad <= 0;
            overflow <= 0;
            crc <= 0;
            buf_we <= 0;
            buf_addr <= 0;
            buf_data <= 0;
            buf_commit <= 0;
            link <= 0;
            bad_toggle <= 0;
            overflow_toggle <= 0;
        end else begin
            buf_we <= 0;

            case (state)
                IDLE: begin
                    // In-band link status between frames
                    if (!rx_dv && !rx_err) link <= rx_byte[0];
                    if (rx_dv) state <= (rx_byte == 8'h55) ? PREAMBLE : DISCARD;
                end

                PREAMBLE: begin
                    if (!rx_dv) state <= IDLE;
                    else if (rx_byte == 8'hD5) begin
                        state <= DATA;
                        crc <= 32'hFFFFFFFF;
                        count <= 0;
                        lane <= 2'd2;
                        buf_data <= 0;
                        word_ptr <= base + 1'b1;
                        bad <= 0;
                        overflow <= full;
                    end else if (rx_byte != 8'h55) state <= DISCARD;
                end

                DATA: begin
                    if (rx_dv) begin
                        crc <= crc_next;
                        if (count != 11'd2047) count <= count + 1'b1;
                        if (count_1518 || count_above || rx_err) bad <= 1'b1;
                        lane <= lane + 1'b1;
                        buf_addr <= word_ptr[8:0];
                        buf_data <= {buf_data[23:0], rx_byte};
                        if (lane == 2'd3) begin
                            if (full) overflow <= 1'b1;
                            else if (!overflow && !bad) begin
                                buf_we <= 1'b1;
                                word_ptr <= word_ptr + 1'b1;
                            end
                        end
                    end else
                        state <= FLUSH;
                end

                // The last partial word is completed with zero bytes, one per cycle
                FLUSH: begin
                    buf_addr <= word_ptr[8:0];
                    buf_data <= {buf_data[23:0], 8'h00};
                    lane <= lane + 1'b1;
                    if (lane == 2'd0)
                        state <= CLOSE;
                    else if (lane == 2'd3) begin
                        if (full) overflow <= 1'b1;
                        else begin
                            buf_we <= 1'b1;
                            word_ptr <= word_ptr + 1'b1;
                        end
                        state <= CLOSE;
                    end
                end

                CLOSE: begin
                    // Header word: data words in 31:16, frame length without FCS in 15:0
                    buf_addr <= base[8:0];
                    buf_data <= {6'd0, word_ptr - base - 1'b1, 5'd0, length};
                    if (frame_good) begin
                        buf_we <= 1'b1;
                        buf_commit <= word_ptr;
                        base <= word_ptr;
                    end else begin
                        word_ptr <= base;
                        if (overflow) overflow_toggle <= ~overflow_toggle;
                        else bad_toggle <= ~bad_toggle;
                    end
                    state <= rx_dv ? DISCARD : IDLE;
                end

                default: begin
                    if (!rx_dv) state <= IDLE;
                end
            endcase
        end

endmodule
