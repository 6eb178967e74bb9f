// RGMII transmit: frames from the transmit buffer with preamble, padding and FCS
module mdt_eth_tx (
    input  wire        clk_tx,
    input  wire        clk_tx90,
    input  wire        reset,

    output wire [8:0]  buf_addr,
    input  wire [31:0] buf_data,
    output reg  [9:0]  buf_release,
    input  wire [9:0]  buf_write_ptr,

    output wire        eth_txc,
    output wire        eth_tx_ctl,
    output wire [3:0]  eth_txd
);

    localparam IDLE = 3'd0, HEADER = 3'd1, WAIT = 3'd2, CHECK = 3'd3, PREAMBLE = 3'd4, DATA = 3'd5, FCS = 3'd6, GAP = 3'd7;

    // Byte kinds handed from the sequencer to the output stage
    localparam [1:0] KIND_IDLE = 2'd0, KIND_PREAMBLE = 2'd1, KIND_DATA = 2'd2, KIND_FCS = 2'd3;

    reg [2:0]  state;
    reg [9:0]  base;
    reg [9:0]  words;
    reg [10:0] length;
    reg [8:0]  word_addr;
    reg [10:0] data_left;
    reg [10:0] total_left;
    reg [3:0]  count;
    reg        pad;
    reg        last;
    reg [1:0]  lane;
    reg [1:0]  kind;
    reg [7:0]  next_byte;

    // Published words ahead of the frame start, one cycle old
    reg  [9:0]  available;

    always @(posedge clk_tx or posedge reset)
        if (reset) available <= 0;
        else available <= buf_write_ptr - base;

    // The buffer holds two pad bytes ahead of the frame, so payloads are word aligned.
    // Addresses run two bytes ahead of the byte sent because the buffer reads in two
    // cycles, so word_addr steps after the byte in lane 1 rather than lane 3.
    assign buf_addr = (state == DATA || state == PREAMBLE) ? word_addr : base[8:0];

    wire short = length[10:6] == 5'd0 && !(&length[5:2]);

    wire [7:0] data_byte = pad ? 8'h00 :
                           (lane == 2'd0) ? buf_data[31:24] :
                           (lane == 2'd1) ? buf_data[23:16] :
                           (lane == 2'd2) ? buf_data[15:8] : buf_data[7:0];

    // Sequencer
    always @(posedge clk_tx or posedge reset)
        if (reset) begin
            state <= IDLE;
            base <= 0;
            words <= 0;
            length <= 0;
            word_addr <= 0;
            data_left <= 0;
            total_left <= 0;
            count <= 0;
            pad <= 0;
            last <= 0;
            lane <= 0;
            kind <= KIND_IDLE;
            next_byte <= 0;
            buf_release <= 0;
        end else begin
            case (state)
                IDLE: begin
                    kind <= KIND_IDLE;
                    if (available != 0) state <= HEADER;
                end

                HEADER: state <= WAIT;

                WAIT: begin
                    words <= buf_data[25:16];
                    length <= buf_data[10:0];
                    state <= CHECK;
                end

                // Whole frame published, short frames padded to 60 bytes
                CHECK: begin
                    data_left <= length;
                    total_left <= short ? 11'd60 : length;
                    word_addr <= base[8:0] + 9'd1;
                    if (available > words) begin
                        state <= PREAMBLE;
                        count <= 0;
                    end
                end

                PREAMBLE: begin
                    kind <= KIND_PREAMBLE;
                    next_byte <= (count == 4'd7) ? 8'hD5 : 8'h55;
                    count <= count + 1'b1;
                    if (count == 4'd7) begin
                        state <= DATA;
                        word_addr <= word_addr + 1'b1;
                        lane <= 2'd2;
                        pad <= 0;
                        last <= 0;
                    end
                end

                DATA: begin
                    kind <= KIND_DATA;
                    next_byte <= data_byte;
                    if (lane == 2'd1) word_addr <= word_addr + 1'b1;
                    lane <= lane + 1'b1;
                    if (data_left != 11'd0) data_left <= data_left - 1'b1;
                    if (data_left == 11'd1) pad <= 1'b1;
                    total_left <= total_left - 1'b1;
                    last <= total_left == 11'd2;
                    if (last) begin
                        state <= FCS;
                        count <= 0;
                    end
                end

                FCS: begin
                    kind <= KIND_FCS;
                    count <= count + 1'b1;
                    if (count == 4'd3) begin
                        state <= GAP;
                        count <= 0;
                        base <= base + 1'b1 + words;
                        buf_release <= base + 1'b1 + words;
                    end
                end

                default: begin
                    kind <= KIND_IDLE;
                    count <= count + 1'b1;
                    if (count == 4'd11) state <= IDLE;
                end
            endcase
        end

    // Output stage with the FCS, one byte behind the sequencer
    reg  [31:0] crc;
    reg  [7:0]  tx_byte;
    reg         tx_en;
    wire [31:0] crc_next;

    mdt_eth_crc32 crc_calc (.crc_in(crc), .data(next_byte), .crc_out(crc_next));

    always @(posedge clk_tx or posedge reset)
        if (reset) begin
            crc <= 0;
            tx_byte <= 0;
            tx_en <= 0;
        end else begin
            tx_en <= kind != KIND_IDLE;
            case (kind)
                KIND_PREAMBLE: begin
                    tx_byte <= next_byte;
                    crc <= 32'hFFFFFFFF;
                end
                KIND_DATA: begin
                    tx_byte <= next_byte;
                    crc <= crc_next;
                end
                KIND_FCS: begin
                    tx_byte <= ~crc[7:0];
                    crc <= {8'h00, crc[31:8]};
                end
                default: tx_byte <= 0;
            endcase
        end

    // DDR outputs, low nibble on the rising edge
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : drive
            ODDRX1F oddr (
                .SCLK (clk_tx),
                .RST  (1'b0),
                .D0   (tx_byte[bit_index]),
                .D1   (tx_byte[bit_index + 4]),
                .Q    (eth_txd[bit_index])
            );
        end
    endgenerate

    ODDRX1F ctl_oddr (.SCLK(clk_tx), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(eth_tx_ctl));

    // Forwarded clock from the 90 degree copy, so TXC edges fall mid-eye
    ODDRX1F clock_oddr (.SCLK(clk_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

endmodule
