// Packet engine in clk_sys: ARP, ICMP echo, UDP register protocol and spy readout.
// It takes one received frame at a time and builds the reply in the transmit buffer,
// payload first and headers last. Headers are checked and built 16 bits at a time by
// walks over a program in the unused top of the reply cache EBR, so one selector and
// one checksum adder serve every frame kind. The cache answers a repeated sequence number.
module mdt_eth_proto #(
    parameter [15:0] REG_PORT = 16'd50000,
    parameter [15:0] SPY_PORT = 16'd50001
) (
    input  wire         clk_sys,
    input  wire         rst_sys,
    input  wire         rx_reset,       // receive buffer in reset, clk_sys side
    input  wire         tx_reset,       // transmit buffer in reset, clk_sys side

    input  wire [47:0]  cfg_mac,
    input  wire [31:0]  cfg_ip,

    output wire [8:0]   rx_addr,
    input  wire [31:0]  rx_data,
    output reg  [9:0]   rx_release,
    input  wire [9:0]   rx_write_ptr,

    output reg          tx_we,
    output wire [8:0]   tx_addr,
    output reg  [31:0]  tx_data,
    output reg  [9:0]   tx_commit,
    input  wire [9:0]   tx_read_ptr,

    output reg          bus_req,
    output reg          bus_we,
    output reg  [17:0]  bus_addr,
    output reg  [31:0]  bus_wdata,
    input  wire         bus_ack,
    input  wire [31:0]  bus_rdata,
    input  wire [1:0]   bus_status,

    output reg          spy_rd_req,
    output reg  [23:0]  spy_rd_addr,
    output reg  [8:0]   spy_rd_len,
    input  wire         spy_rd_valid,
    input  wire [31:0]  spy_rd_data,
    input  wire         spy_rd_done,

    output reg  [7:0]   events
);

    localparam [5:0]
        IDLE        = 6'd0,  HEAD        = 6'd1,  HEAD_WAIT   = 6'd2,  WAIT_FRAME  = 6'd3,
        PARSE       = 6'd4,  CLASSIFY    = 6'd5,  DECIDE      = 6'd6,  COPY        = 6'd7,
        SEQ_READ    = 6'd8,  SEQ_WAIT    = 6'd9,  SEQ_TAKE    = 6'd10, CHECK_OP    = 6'd11,
        CHECK_RD1   = 6'd12, CHECK_WAIT  = 6'd13, CHECK_HEAD  = 6'd14, CHECK_ADDR  = 6'd15,
        CHECK_PREP  = 6'd16, CHECK_END   = 6'd17, RUN_OP      = 6'd18, RUN_RD1     = 6'd19,
        RUN_WAIT    = 6'd20, RUN_HEAD    = 6'd21, RUN_ADDR    = 6'd22, RUN_DATA    = 6'd23,
        ACCESS      = 6'd24, ACCESS_WAIT = 6'd25, RECORD      = 6'd26, FINISH      = 6'd27,
        FINISH2     = 6'd28, MALFORMED   = 6'd29, MALFORMED2  = 6'd30, SPY_RD1     = 6'd31,
        SPY_RD_WAIT = 6'd32, SPY_SEQ     = 6'd33, SPY_ADDR    = 6'd34, SPY_COUNT   = 6'd35,
        SPY_CHECK   = 6'd36, SPY_WAIT    = 6'd37, SPY_FILL    = 6'd38, SPY_END1    = 6'd39,
        SPY_END2    = 6'd40, PREP_LEN    = 6'd42, WALK_START  = 6'd43,
        WALK        = 6'd44, COMMIT      = 6'd45, ECHO1       = 6'd46, ECHO2       = 6'd47,
        ECHO3       = 6'd48, RELEASE     = 6'd49;

    localparam [1:0] KIND_ARP = 2'd0, KIND_ICMP = 2'd1, KIND_UDP = 2'd2;

    localparam [1:0] OP_READ = 2'd1, OP_WRITE = 2'd2, OP_BURST = 2'd3;

    localparam [2:0] BAD_LENGTH = 3'd1, BAD_OPCODE = 3'd2, BAD_COUNT = 3'd3, BAD_ADDRESS = 3'd4, BAD_SIZE = 3'd5;

    // Walk program. A step is one 32-bit word: a 16-bit constant, a source, a frame word
    // index, the receive word that the step three places on will see, and four flags.
    // Each step's half is the constant ORed with its source. The program sits at cache
    // addresses 384 to 511, above the longest cached reply (words 12 to 379).
    localparam [3:0] SRC_NONE = 4'd0, SRC_MAC_HIGH = 4'd1, SRC_MAC_MID = 4'd2, SRC_MAC_LOW = 4'd3,
                     SRC_IP_HIGH = 4'd4, SRC_IP_LOW = 4'd5, SRC_RX_HIGH = 4'd6, SRC_RX_LOW = 4'd7,
                     SRC_LEN = 4'd8, SRC_SUM = 4'd9, SRC_NOT_SUM = 4'd10, SRC_NOT_RX_LOW = 4'd11;

    localparam [3:0] F_ADD = 4'b0001, F_HIGH = 4'b0010, F_WRITE = 4'b0100, F_LAST = 4'b1000;

    localparam [8:0] WALK_PARSE = 9'd384, WALK_ARP = 9'd402, WALK_ICMP = 9'd427, WALK_UDP = 9'd468;

    // flags, receive word this step sees, frame word, source, constant
    function [31:0] step(input [3:0] flags, input [3:0] rx_word, input [3:0] word, input [3:0] source,
                         input [15:0] value);
        step = {flags, rx_word, word, source, value};
    endfunction

    function [31:0] walk_step(input integer index);
        begin
            walk_step = 32'd0;
            case (index)
                // Received header: flags of words 1 to 11, IPv4 header sum of words 5 to 9
                3:   walk_step = step(0, 1, 1, SRC_NONE, 16'h0000);
                4:   walk_step = step(0, 2, 2, SRC_NONE, 16'h0000);
                5:   walk_step = step(0, 4, 4, SRC_NONE, 16'h0000);
                6:   walk_step = step(F_ADD, 5, 5, SRC_RX_HIGH, 16'h0000);
                7:   walk_step = step(F_ADD, 5, 5, SRC_RX_LOW, 16'h0000);
                8:   walk_step = step(F_ADD, 6, 6, SRC_RX_HIGH, 16'h0000);
                9:   walk_step = step(F_ADD, 6, 6, SRC_RX_LOW, 16'h0000);
                10:  walk_step = step(F_ADD, 7, 7, SRC_RX_HIGH, 16'h0000);
                11:  walk_step = step(F_ADD, 7, 7, SRC_RX_LOW, 16'h0000);
                12:  walk_step = step(F_ADD, 8, 8, SRC_RX_HIGH, 16'h0000);
                13:  walk_step = step(F_ADD, 8, 8, SRC_RX_LOW, 16'h0000);
                14:  walk_step = step(F_ADD, 9, 9, SRC_RX_HIGH, 16'h0000);
                15:  walk_step = step(F_ADD, 9, 9, SRC_RX_LOW, 16'h0000);
                16:  walk_step = step(F_ADD, 10, 10, SRC_NONE, 16'h0000);
                17:  walk_step = step(F_LAST, 11, 11, SRC_NONE, 16'h0000);

                // ARP reply
                21:  walk_step = step(F_HIGH, 0, 0, SRC_NONE, 16'h0000);
                22:  walk_step = step(F_WRITE, 7, 1, SRC_RX_HIGH, 16'h0000);
                23:  walk_step = step(F_HIGH, 7, 0, SRC_RX_LOW, 16'h0000);
                24:  walk_step = step(F_WRITE, 8, 2, SRC_RX_HIGH, 16'h0000);
                25:  walk_step = step(F_HIGH, 0, 0, SRC_MAC_HIGH, 16'h0000);
                26:  walk_step = step(F_WRITE, 0, 3, SRC_MAC_MID, 16'h0000);
                27:  walk_step = step(F_HIGH, 0, 0, SRC_MAC_LOW, 16'h0000);
                28:  walk_step = step(F_WRITE, 0, 4, SRC_NONE, 16'h0806);
                29:  walk_step = step(F_HIGH, 0, 0, SRC_NONE, 16'h0001);
                30:  walk_step = step(F_WRITE, 0, 5, SRC_NONE, 16'h0800);
                31:  walk_step = step(F_HIGH, 0, 0, SRC_NONE, 16'h0604);
                32:  walk_step = step(F_WRITE, 0, 6, SRC_NONE, 16'h0002);
                33:  walk_step = step(F_HIGH, 0, 0, SRC_MAC_HIGH, 16'h0000);
                34:  walk_step = step(F_WRITE, 0, 7, SRC_MAC_MID, 16'h0000);
                35:  walk_step = step(F_HIGH, 0, 0, SRC_MAC_LOW, 16'h0000);
                36:  walk_step = step(F_WRITE, 0, 8, SRC_IP_HIGH, 16'h0000);
                37:  walk_step = step(F_HIGH, 0, 0, SRC_IP_LOW, 16'h0000);
                38:  walk_step = step(F_WRITE, 7, 9, SRC_RX_HIGH, 16'h0000);
                39:  walk_step = step(F_HIGH, 7, 0, SRC_RX_LOW, 16'h0000);
                40:  walk_step = step(F_WRITE, 8, 10, SRC_RX_HIGH, 16'h0000);
                41:  walk_step = step(F_HIGH, 8, 0, SRC_RX_LOW, 16'h0000);
                42:  walk_step = step(F_WRITE | F_LAST, 9, 11, SRC_RX_HIGH, 16'h0000);

                // ICMP echo reply: echo checksum by incremental update from type 8 to 0,
                // then the IPv4 length and header sum, then the other headers. The
                // lengths are reply_len less 14 or 34, added as ones' complements.
                46:  walk_step = step(F_ADD, 10, 0, SRC_NOT_RX_LOW, 16'h0000);
                47:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'hF7FF);
                48:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'h0000);
                49:  walk_step = step(F_HIGH, 0, 0, SRC_NONE, 16'h0000);
                50:  walk_step = step(F_WRITE, 0, 10, SRC_NOT_SUM, 16'h0000);
                51:  walk_step = step(F_ADD, 0, 0, SRC_LEN, 16'h0000);
                52:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'hFFF1);
                53:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'h0000);
                54:  walk_step = step(F_HIGH, 0, 0, SRC_NONE, 16'h4500);
                55:  walk_step = step(F_WRITE, 0, 5, SRC_SUM, 16'h0000);
                56:  walk_step = step(F_ADD, 0, 0, SRC_LEN, 16'h0000);
                57:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'hFFF1);
                58:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'h4500);
                59:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'h4000);
                60:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'h4001);
                61:  walk_step = step(F_ADD, 0, 0, SRC_IP_HIGH, 16'h0000);
                62:  walk_step = step(F_ADD, 0, 0, SRC_IP_LOW, 16'h0000);
                63:  walk_step = step(F_ADD, 8, 0, SRC_RX_HIGH, 16'h0000);
                64:  walk_step = step(F_ADD, 8, 0, SRC_RX_LOW, 16'h0000);
                65:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'h0000);
                66:  walk_step = step(F_HIGH, 0, 0, SRC_NONE, 16'h4001);
                67:  walk_step = step(F_WRITE, 0, 7, SRC_NOT_SUM, 16'h0000);
                68:  walk_step = step(F_HIGH, 0, 0, SRC_NONE, 16'h0000);
                69:  walk_step = step(F_WRITE, 3, 1, SRC_RX_HIGH, 16'h0000);
                70:  walk_step = step(F_HIGH, 3, 0, SRC_RX_LOW, 16'h0000);
                71:  walk_step = step(F_WRITE, 4, 2, SRC_RX_HIGH, 16'h0000);
                72:  walk_step = step(F_HIGH, 0, 0, SRC_MAC_HIGH, 16'h0000);
                73:  walk_step = step(F_WRITE, 0, 3, SRC_MAC_MID, 16'h0000);
                74:  walk_step = step(F_HIGH, 0, 0, SRC_MAC_LOW, 16'h0000);
                75:  walk_step = step(F_WRITE, 0, 4, SRC_NONE, 16'h0800);
                76:  walk_step = step(F_HIGH, 0, 0, SRC_NONE, 16'h0000);
                77:  walk_step = step(F_WRITE, 0, 6, SRC_NONE, 16'h4000);
                78:  walk_step = step(F_HIGH, 0, 0, SRC_IP_HIGH, 16'h0000);
                79:  walk_step = step(F_WRITE, 0, 8, SRC_IP_LOW, 16'h0000);
                80:  walk_step = step(F_HIGH, 8, 0, SRC_RX_HIGH, 16'h0000);
                81:  walk_step = step(F_WRITE, 8, 9, SRC_RX_LOW, 16'h0000);
                82:  walk_step = step(F_HIGH, 11, 0, SRC_RX_HIGH, 16'h0000);
                83:  walk_step = step(F_WRITE | F_LAST, 11, 11, SRC_RX_LOW, 16'h0000);

                // UDP reply: IPv4 and UDP lengths, IPv4 header sum, then the headers with
                // the ports swapped
                87:  walk_step = step(F_ADD, 0, 0, SRC_LEN, 16'h0000);
                88:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'hFFF1);
                89:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'h0000);
                90:  walk_step = step(F_HIGH, 0, 0, SRC_NONE, 16'h4500);
                91:  walk_step = step(F_WRITE, 0, 5, SRC_SUM, 16'h0000);
                92:  walk_step = step(F_ADD, 0, 0, SRC_LEN, 16'h0000);
                93:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'hFFDD);
                94:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'h0000);
                95:  walk_step = step(F_HIGH, 0, 0, SRC_SUM, 16'h0000);
                96:  walk_step = step(F_WRITE, 0, 11, SRC_NONE, 16'h0000);
                97:  walk_step = step(F_ADD, 0, 0, SRC_LEN, 16'h0000);
                98:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'hFFF1);
                99:  walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'h4500);
                100: walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'h4000);
                101: walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'h4011);
                102: walk_step = step(F_ADD, 0, 0, SRC_IP_HIGH, 16'h0000);
                103: walk_step = step(F_ADD, 0, 0, SRC_IP_LOW, 16'h0000);
                104: walk_step = step(F_ADD, 8, 0, SRC_RX_HIGH, 16'h0000);
                105: walk_step = step(F_ADD, 8, 0, SRC_RX_LOW, 16'h0000);
                106: walk_step = step(F_ADD, 0, 0, SRC_NONE, 16'h0000);
                107: walk_step = step(F_HIGH, 0, 0, SRC_NONE, 16'h4011);
                108: walk_step = step(F_WRITE, 0, 7, SRC_NOT_SUM, 16'h0000);
                109: walk_step = step(F_HIGH, 0, 0, SRC_NONE, 16'h0000);
                110: walk_step = step(F_WRITE, 3, 1, SRC_RX_HIGH, 16'h0000);
                111: walk_step = step(F_HIGH, 3, 0, SRC_RX_LOW, 16'h0000);
                112: walk_step = step(F_WRITE, 4, 2, SRC_RX_HIGH, 16'h0000);
                113: walk_step = step(F_HIGH, 0, 0, SRC_MAC_HIGH, 16'h0000);
                114: walk_step = step(F_WRITE, 0, 3, SRC_MAC_MID, 16'h0000);
                115: walk_step = step(F_HIGH, 0, 0, SRC_MAC_LOW, 16'h0000);
                116: walk_step = step(F_WRITE, 0, 4, SRC_NONE, 16'h0800);
                117: walk_step = step(F_HIGH, 0, 0, SRC_NONE, 16'h0000);
                118: walk_step = step(F_WRITE, 0, 6, SRC_NONE, 16'h4000);
                119: walk_step = step(F_HIGH, 0, 0, SRC_IP_HIGH, 16'h0000);
                120: walk_step = step(F_WRITE, 0, 8, SRC_IP_LOW, 16'h0000);
                121: walk_step = step(F_HIGH, 8, 0, SRC_RX_HIGH, 16'h0000);
                122: walk_step = step(F_WRITE, 8, 9, SRC_RX_LOW, 16'h0000);
                123: walk_step = step(F_HIGH, 10, 0, SRC_RX_LOW, 16'h0000);
                124: walk_step = step(F_WRITE | F_LAST, 10, 10, SRC_RX_HIGH, 16'h0000);
                default: walk_step = 32'd0;
            endcase
        end
    endfunction

    // Receive buffer reads take three cycles from rd_word, so each step carries the
    // receive word of the step three places after it
    function [31:0] walk_word(input integer index);
        begin
            walk_word = (walk_step(index) & 32'hF0FFFFFF) | (walk_step(index + 3) & 32'h0F000000);
        end
    endfunction

    // One-hot, so the many state decodes cost no logic
    (* fsm_encoding = "one-hot" *)
    reg [5:0]  state;

    // Receive side
    reg [9:0]  rx_base;
    reg [8:0]  rd_word;
    reg [9:0]  frame_words;
    reg [10:0] frame_len;

    assign rx_addr = rx_base[8:0] + rd_word;

    // Received header, kept as flags and the few fields the reply needs
    reg        dst_high_us, dst_high_all, dst_low_us, dst_low_all;
    reg        type_arp, type_ip, arp_fixed_5, arp_fixed_6, arp_to_us;
    reg        ip_version, ip_whole, ip_to_us, proto_icmp, proto_udp;
    reg        echo_request, port_reg, port_spy;
    reg [10:0] ip_len;              // lengths of 2048 or more only set a flag,
    reg [10:0] udp_len;             // because no good frame carries them
    reg        ip_big, udp_big;

    // Transmit side
    reg [9:0]  tx_base;
    reg [8:0]  tx_offset;
    reg [1:0]  kind;
    reg        reply_ready;
    reg [8:0]  reply_last;          // last frame word of the reply
    reg [10:0] reply_len;

    assign tx_addr = tx_base[8:0] + tx_offset;

    // Room for the largest reply (381 words) when at most 127 words are in use, and
    // received words published, one cycle old
    reg        tx_room;
    reg [9:0]  rx_ready_words;
    wire [9:0] tx_used = tx_base - tx_read_ptr;

    always @(posedge clk_sys) begin
        tx_room <= tx_used[9:7] == 3'd0;
        rx_ready_words <= rx_write_ptr - rx_base;
    end

    // Reply cache and walk program. Payload word n of a cached reply is kept at
    // address n, so replies use addresses 12 to 379.
    reg [31:0] cache [0:511];
    reg [31:0] cache_word;
    reg [31:0] cache_rdata;
    reg [8:0]  cache_raddr;
    reg        cache_we;
    reg        cache_valid;
    reg [8:0]  cache_last;

    integer rom_index;

    initial
        for (rom_index = 0; rom_index < 128; rom_index = rom_index + 1)
            cache[384 + rom_index] = walk_word(rom_index);

    always @(posedge clk_sys) begin
        if (cache_we) cache[tx_offset] <= tx_data;
        cache_word <= cache[cache_raddr];
        cache_rdata <= cache_word;
    end

    // Walk step decode
    wire [15:0] step_value  = cache_rdata[15:0];
    wire [3:0]  step_source = cache_rdata[19:16];
    wire [3:0]  step_word   = cache_rdata[23:20];
    wire [3:0]  step_rx     = cache_rdata[27:24];
    wire        step_add    = cache_rdata[28];
    wire        step_high   = cache_rdata[29];
    wire        step_write  = cache_rdata[30];
    wire        step_last   = cache_rdata[31];

    reg  [1:0]  walk_valid;
    reg  [16:0] sum;                // ones' complement sum, carry added one step later
    reg  [15:0] word_high;
    reg  [15:0] half;

    always @* begin
        case (step_source)
            SRC_MAC_HIGH:   half = cfg_mac[47:32];
            SRC_MAC_MID:    half = cfg_mac[31:16];
            SRC_MAC_LOW:    half = cfg_mac[15:0];
            SRC_IP_HIGH:    half = cfg_ip[31:16];
            SRC_IP_LOW:     half = cfg_ip[15:0];
            SRC_RX_HIGH:    half = rx_data[31:16];
            SRC_RX_LOW:     half = rx_data[15:0];
            SRC_LEN:        half = {5'd0, reply_len};
            SRC_SUM:        half = sum[15:0];
            SRC_NOT_SUM:    half = ~sum[15:0];
            SRC_NOT_RX_LOW: half = ~rx_data[15:0];
            default:        half = 16'd0;
        endcase
        half = half | step_value;
    end

    wire [16:0] sum_next = {1'b0, sum[15:0]} + {1'b0, half} + {16'd0, sum[16]};
    wire        step_on  = walk_valid[1];

    // Classification
    wire ip_match  = rx_data == cfg_ip;
    wire to_us     = dst_high_us && dst_low_us;
    wire broadcast = dst_high_all && dst_low_all;

    wire is_arp  = type_arp && (to_us || broadcast) && arp_fixed_5 && arp_fixed_6 && arp_to_us;
    // Compares against constants as gates: ip_len >= 20, ip_len >= 28, udp_len >= 12
    wire ip_20   = |ip_len[10:5] || ip_len[4] && (ip_len[3] || ip_len[2]);
    wire ip_28   = |ip_len[10:5] || ip_len[4] && ip_len[3] && ip_len[2];
    wire udp_12  = |udp_len[10:4] || udp_len[3] && udp_len[2];

    wire [11:0] ip_end  = {1'b0, ip_len} + 12'd14;
    wire [11:0] udp_end = {1'b0, udp_len} + 12'd20;

    wire is_ip   = type_ip && to_us && ip_version && ip_whole && ip_to_us && sum[15:0] == 16'hFFFF &&
                   !ip_big && ip_20 && ip_end <= {1'b0, frame_len};
    wire is_ping = is_ip && proto_icmp && ip_28 && echo_request;
    wire is_udp  = is_ip && proto_udp && !udp_big && |udp_len[10:3] && udp_end <= {1'b0, ip_len};

    // An echo reply copies frame words 12 to (ip_len + 19) / 4
    wire [10:0] echo_words = ip_len - 11'd25;

    reg         flag_arp, flag_ping, flag_reg, flag_spy;
    reg         seq_ok;
    reg  [8:0]  request_words;      // request words after the sequence number
    reg         length_bad;
    reg         spy_length_bad;

    // Reply length and header word
    wire [9:0]  reply_frame_words = {1'b0, reply_last};

    // Operation under test or execution
    reg [8:0]  op_word;             // frame word of the next operation
    reg [8:0]  words_left;          // request words from op_word to the end
    reg [8:0]  record_word;         // frame word of the next record
    reg [1:0]  echo_next;           // FINISH2, MALFORMED2, SPY_END2 or PREP_LEN after the echo
    reg [1:0]  opcode;
    reg [8:0]  op_count;            // 1 to 256
    reg        op_code_bad, op_count_bad, op_high_bad, spy_high_bad;
    reg [23:0] op_addr;
    reg [31:0] op_data;
    reg [8:0]  op_left;             // accesses, or words of a copy
    reg [8:0]  op_done;
    reg [1:0]  op_status;
    reg        op_stopped;
    reg [8:0]  records;             // at most 183 operations fit a reply
    reg [2:0]  bad_code;
    reg [9:0]  need_words;
    reg [9:0]  check_reply;
    reg        check_address, check_length;

    // Write data, bus address and spy read fields are only sampled with their request
    // pulse, and the registers behind them hold still until the request is answered
    always @* begin
        bus_wdata = op_data;
        bus_addr = op_addr[17:0];
        spy_rd_addr = op_addr;
        spy_rd_len = op_count;
    end

    wire [8:0]  op_size   = (opcode == OP_WRITE) ? 9'd3 : 9'd2;
    wire [9:0]  op_reply  = 10'd1 + ((opcode == OP_READ) ? 10'd1 : (opcode == OP_BURST) ? {1'b0, op_count} : 10'd0);
    wire [9:0]  op_end    = {1'b0, op_addr[8:0]} + {1'b0, op_count};
    wire        op_beyond = &op_addr[17:9] && op_end[9] && |op_end[8:0];

    // A count field of 1 to 256, as a burst and a spy read need it
    wire count_bad = rx_data[15:0] == 16'd0 || |rx_data[15:9] || rx_data[8] && |rx_data[7:0];

    wire unused = &{1'b0, echo_words[1:0], tx_used[6:0]};

    // Copy from the receive buffer or the cache into the transmit buffer
    reg        copy_cache;
    reg [2:0]  copy_valid;

    // Bus master
    reg        bus_busy;
    reg [9:0]  bus_timer;

    // Spy readout
    reg [8:0]  spy_got;
    wire       spy_take = spy_rd_valid && spy_got != op_count;
    wire [8:0] spy_got_next = spy_got + {8'd0, spy_take};
    reg [15:0] spy_timer;
    reg        spy_timeout;

    // Bus requests outstanding survive an engine reset, so a late acknowledge is never
    // taken for the next request.
    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            bus_busy <= 0;
            bus_timer <= 0;
        end else begin
            if (bus_req) begin
                bus_busy <= 1'b1;
                bus_timer <= 0;
            end else if (bus_ack || bus_timer == 10'd1023)
                bus_busy <= 0;
            else if (bus_busy)
                bus_timer <= bus_timer + 1'b1;
        end

    // Buffer pointers follow their own buffer's reset. A reset of either buffer also
    // restarts the engine, which then takes the oldest frame left in the receive buffer
    // from its start.
    always @(posedge clk_sys or posedge rx_reset)
        if (rx_reset) begin
            rx_base <= 0;
            rx_release <= 0;
        end else if (state == RELEASE) begin
            rx_base <= rx_base + 1'b1 + frame_words;
            rx_release <= rx_base + 1'b1 + frame_words;
        end

    always @(posedge clk_sys or posedge tx_reset)
        if (tx_reset) begin
            tx_base <= 0;
            tx_commit <= 0;
        end else if (state == RELEASE && reply_ready) begin
            tx_base <= tx_base + 1'b1 + reply_frame_words;
            tx_commit <= tx_base + 1'b1 + reply_frame_words;
        end

    wire reset = rx_reset | tx_reset;

    always @(posedge clk_sys or posedge reset)
        if (reset) begin
            state <= IDLE;
            rd_word <= 0;
            frame_words <= 0;
            frame_len <= 0;
            dst_high_us <= 0;
            dst_high_all <= 0;
            dst_low_us <= 0;
            dst_low_all <= 0;
            type_arp <= 0;
            type_ip <= 0;
            arp_fixed_5 <= 0;
            arp_fixed_6 <= 0;
            arp_to_us <= 0;
            ip_version <= 0;
            ip_whole <= 0;
            ip_to_us <= 0;
            proto_icmp <= 0;
            proto_udp <= 0;
            echo_request <= 0;
            port_reg <= 0;
            port_spy <= 0;
            ip_len <= 0;
            udp_len <= 0;
            ip_big <= 0;
            udp_big <= 0;
            tx_we <= 0;
            tx_offset <= 0;
            tx_data <= 0;
            kind <= KIND_ARP;
            reply_ready <= 0;
            reply_last <= 0;
            reply_len <= 0;
            cache_raddr <= 0;
            cache_we <= 0;
            cache_valid <= 0;
            cache_last <= 0;
            walk_valid <= 0;
            sum <= 0;
            word_high <= 0;
            flag_arp <= 0;
            flag_ping <= 0;
            flag_reg <= 0;
            flag_spy <= 0;
            seq_ok <= 0;
            request_words <= 0;
            length_bad <= 0;
            spy_length_bad <= 0;
            op_word <= 0;
            words_left <= 0;
            record_word <= 0;
            echo_next <= 0;
            opcode <= 0;
            op_count <= 0;
            op_code_bad <= 0;
            op_count_bad <= 0;
            op_high_bad <= 0;
            spy_high_bad <= 0;
            op_addr <= 0;
            op_data <= 0;
            op_left <= 0;
            op_done <= 0;
            op_status <= 0;
            op_stopped <= 0;
            records <= 0;
            bad_code <= 0;
            need_words <= 0;
            check_reply <= 0;
            check_address <= 0;
            check_length <= 0;
            copy_cache <= 0;
            copy_valid <= 0;
            bus_req <= 0;
            bus_we <= 0;
            spy_rd_req <= 0;
            spy_got <= 0;
            spy_timer <= 0;
            spy_timeout <= 0;
            events <= 0;
        end else begin
            tx_we <= 0;
            cache_we <= 0;
            bus_req <= 0;
            spy_rd_req <= 0;
            events <= 0;

            case (state)
                IDLE: begin
                    rd_word <= 0;
                    if (rx_write_ptr != rx_base) state <= HEAD;
                end

                HEAD: state <= HEAD_WAIT;

                HEAD_WAIT: begin
                    frame_words <= rx_data[25:16];
                    frame_len <= rx_data[10:0];
                    state <= WAIT_FRAME;
                end

                // Whole frame visible and room for the largest reply
                WAIT_FRAME: begin
                    if (rx_ready_words > frame_words && tx_room) begin
                        cache_raddr <= WALK_PARSE;
                        walk_valid <= 0;
                        sum <= 0;
                        events[0] <= 1'b1;
                        state <= PARSE;
                    end
                end

                // Header walk: each step sees the receive word that its own step asked for
                PARSE: begin
                    cache_raddr <= cache_raddr + 1'b1;
                    walk_valid <= {walk_valid[0], 1'b1};
                    if (step_on) begin
                        rd_word <= {5'd0, step_rx};
                        if (step_add) sum <= sum_next;
                        case (step_word)
                            4'd1: begin
                                dst_high_us <= rx_data[15:0] == cfg_mac[47:32];
                                dst_high_all <= rx_data[15:0] == 16'hFFFF;
                            end
                            4'd2: begin
                                dst_low_us <= rx_data == cfg_mac[31:0];
                                dst_low_all <= rx_data == 32'hFFFFFFFF;
                            end
                            4'd4: begin
                                type_arp <= rx_data[15:0] == 16'h0806;
                                type_ip <= rx_data[15:0] == 16'h0800;
                            end
                            4'd5: begin
                                arp_fixed_5 <= rx_data == 32'h00010800;
                                ip_version <= rx_data[31:24] == 8'h45;
                                ip_len <= rx_data[10:0];
                                ip_big <= |rx_data[15:11];
                            end
                            4'd6: begin
                                arp_fixed_6 <= rx_data == 32'h06040001;
                                ip_whole <= rx_data[13:0] == 14'd0;
                            end
                            4'd7: begin
                                proto_icmp <= rx_data[23:16] == 8'd1;
                                proto_udp <= rx_data[23:16] == 8'd17;
                            end
                            4'd9: ip_to_us <= ip_match;
                            4'd10: begin
                                echo_request <= rx_data[31:16] == 16'h0800;
                                port_reg <= rx_data[15:0] == REG_PORT;
                                port_spy <= rx_data[15:0] == SPY_PORT;
                            end
                            4'd11: begin
                                arp_to_us <= ip_match;
                                udp_len <= rx_data[26:16];
                                udp_big <= |rx_data[31:27];
                            end
                            default: ;
                        endcase
                        if (step_last) state <= CLASSIFY;
                    end
                end

                CLASSIFY: begin
                    flag_arp <= is_arp;
                    flag_ping <= is_ping;
                    flag_reg <= is_udp && port_reg;
                    flag_spy <= is_udp && port_spy;
                    // A UDP length of at most ip_len - 20 keeps the payload under 1473 bytes
                    seq_ok <= udp_12;
                    length_bad <= !udp_12 || udp_len[1:0] != 2'd0;
                    spy_length_bad <= udp_len != 11'd20;
                    request_words <= udp_len[10:2] - 9'd3;
                    state <= DECIDE;
                end

                // The copy below moves its read pointer before each read, so it starts
                // one word early
                DECIDE: begin
                    reply_last <= 9'd11;
                    rd_word <= flag_ping ? 9'd11 : 9'd12;
                    cache_raddr <= 9'd12;
                    tx_offset <= 9'd11;
                    if (flag_arp) begin
                        kind <= KIND_ARP;
                        state <= PREP_LEN;
                        events[5] <= 1'b1;
                    end else if (flag_ping) begin
                        kind <= KIND_ICMP;
                        copy_cache <= 0;
                        op_left <= echo_words[10:2];
                        copy_valid <= 0;
                        state <= COPY;
                        events[6] <= 1'b1;
                    end else if (flag_reg) begin
                        kind <= KIND_UDP;
                        state <= SEQ_READ;
                        events[2] <= 1'b1;
                    end else if (flag_spy) begin
                        kind <= KIND_UDP;
                        state <= SPY_RD1;
                        events[7] <= 1'b1;
                    end else
                        state <= RELEASE;
                end

                // Echo payload from frame word 12 on, or a cached reply, word by word
                COPY: begin
                    if (op_left != 0) begin
                        rd_word <= rd_word + 1'b1;
                        cache_raddr <= cache_raddr + 1'b1;
                        op_left <= op_left - 1'b1;
                    end
                    copy_valid <= {copy_valid[1:0], op_left != 0};
                    if (copy_valid[2]) begin
                        tx_we <= 1'b1;
                        tx_offset <= tx_offset + 1'b1;
                        tx_data <= copy_cache ? cache_rdata : rx_data;
                    end
                    if (op_left == 0 && copy_valid == 3'b000) begin
                        reply_last <= tx_offset;
                        state <= PREP_LEN;
                    end
                end

                // Register protocol: sequence number, then a check pass over all operations
                SEQ_READ: state <= SEQ_WAIT;

                SEQ_WAIT: state <= SEQ_TAKE;

                SEQ_TAKE: begin
                    op_word <= 9'd13;
                    words_left <= request_words;
                    need_words <= 10'd2;
                    if (length_bad) begin
                        bad_code <= BAD_LENGTH;
                        state <= MALFORMED;
                    end else if (cache_valid && rx_data == cache_rdata) begin
                        copy_cache <= 1'b1;
                        cache_raddr <= 9'd11;
                        op_left <= cache_last - 9'd11;
                        copy_valid <= 0;
                        state <= COPY;
                    end else
                        state <= CHECK_OP;
                end

                CHECK_OP: begin
                    if (words_left == 0) begin
                        state <= RUN_OP;
                        op_word <= 9'd13;
                        words_left <= request_words;
                        record_word <= 9'd14;
                        reply_last <= 9'd13;
                        records <= 0;
                        cache_valid <= 0;
                    end else if (words_left == 9'd1) begin
                        bad_code <= BAD_LENGTH;
                        state <= MALFORMED;
                    end else begin
                        rd_word <= op_word;
                        state <= CHECK_RD1;
                    end
                end

                CHECK_RD1: begin
                    rd_word <= rd_word + 1'b1;
                    state <= CHECK_WAIT;
                end

                CHECK_WAIT: state <= CHECK_HEAD;

                CHECK_HEAD: begin
                    opcode <= rx_data[25:24];
                    op_count <= rx_data[8:0];
                    op_code_bad <= rx_data[31:24] == 8'd0 || |rx_data[31:26] || rx_data[23:16] != 8'd0;
                    op_count_bad <= (rx_data[25:24] == OP_BURST) ? count_bad : rx_data[15:0] != 16'd1;
                    state <= CHECK_ADDR;
                end

                CHECK_ADDR: begin
                    op_addr <= rx_data[23:0];
                    op_high_bad <= |rx_data[31:18];
                    state <= CHECK_PREP;
                end

                CHECK_PREP: begin
                    check_address <= op_high_bad || op_beyond;
                    check_length <= opcode == OP_WRITE && words_left == 9'd2;
                    check_reply <= op_reply;
                    state <= CHECK_END;
                end

                CHECK_END: begin
                    if (op_code_bad) begin
                        bad_code <= BAD_OPCODE;
                        state <= MALFORMED;
                    end else if (op_count_bad) begin
                        bad_code <= BAD_COUNT;
                        state <= MALFORMED;
                    end else if (check_address) begin
                        bad_code <= BAD_ADDRESS;
                        state <= MALFORMED;
                    end else if (check_length) begin
                        bad_code <= BAD_LENGTH;
                        state <= MALFORMED;
                    end else if (need_words + check_reply > 10'd368) begin
                        bad_code <= BAD_SIZE;
                        state <= MALFORMED;
                    end else begin
                        need_words <= need_words + check_reply;
                        op_word <= op_word + op_size;
                        words_left <= words_left - op_size;
                        state <= CHECK_OP;
                    end
                end

                // Execution pass
                RUN_OP: begin
                    if (words_left == 0) begin
                        state <= FINISH;
                    end else begin
                        rd_word <= op_word;
                        state <= RUN_RD1;
                    end
                end

                RUN_RD1: begin
                    rd_word <= rd_word + 1'b1;
                    state <= RUN_WAIT;
                end

                RUN_WAIT: begin
                    rd_word <= rd_word + 1'b1;
                    state <= RUN_HEAD;
                end

                RUN_HEAD: begin
                    opcode <= rx_data[25:24];
                    op_count <= rx_data[8:0];
                    state <= RUN_ADDR;
                end

                RUN_ADDR: begin
                    op_addr <= rx_data[23:0];
                    state <= RUN_DATA;
                end

                RUN_DATA: begin
                    op_data <= rx_data;
                    op_left <= (opcode == OP_BURST) ? op_count : 9'd1;
                    op_done <= 0;
                    op_status <= 0;
                    op_stopped <= 0;
                    tx_offset <= record_word;
                    if (!bus_busy) begin
                        bus_req <= 1'b1;
                        bus_we <= opcode == OP_WRITE;
                        state <= ACCESS_WAIT;
                    end else
                        state <= ACCESS;
                end

                ACCESS: begin
                    if (op_stopped) begin
                        // Words after a failed burst access read as zero
                        tx_we <= 1'b1;
                        tx_offset <= tx_offset + 1'b1;
                        tx_data <= 32'd0;
                        cache_we <= 1'b1;
                        op_left <= op_left - 1'b1;
                        if (op_left == 9'd1) state <= RECORD;
                    end else if (!bus_busy) begin
                        bus_req <= 1'b1;
                        bus_we <= opcode == OP_WRITE;
                        state <= ACCESS_WAIT;
                    end
                end

                ACCESS_WAIT: begin
                    if (bus_ack || (bus_busy && bus_timer == 10'd1023)) begin
                        if (opcode != OP_WRITE) begin
                            tx_we <= 1'b1;
                            tx_offset <= tx_offset + 1'b1;
                            tx_data <= (bus_ack && bus_status == 2'd0) ? bus_rdata : 32'd0;
                            cache_we <= 1'b1;
                        end
                        if (bus_ack && bus_status == 2'd0)
                            op_done <= op_done + 1'b1;
                        else begin
                            op_status <= bus_ack ? bus_status : 2'd3;
                            op_stopped <= 1'b1;
                        end
                        op_addr[17:0] <= op_addr[17:0] + 1'b1;
                        op_left <= op_left - 1'b1;
                        state <= (op_left == 9'd1) ? RECORD : ACCESS;
                    end
                end

                RECORD: begin
                    tx_we <= 1'b1;
                    tx_offset <= record_word;
                    tx_data <= {6'd0, opcode, 6'd0, op_status, 7'd0, op_done};
                    cache_we <= 1'b1;
                    record_word <= tx_offset + 1'b1;
                    reply_last <= tx_offset;
                    op_word <= op_word + op_size;
                    words_left <= words_left - op_size;
                    records <= records + 1'b1;
                    rd_word <= op_word + op_size;
                    state <= (words_left == {7'd0, op_size[1:0]}) ? FINISH : RUN_RD1;
                end

                // The sequence number is read again from the request and written to
                // payload word 0, with the cache for an executed request
                FINISH: begin
                    rd_word <= 9'd12;
                    echo_next <= 2'd0;
                    state <= ECHO1;
                end

                ECHO1: state <= ECHO2;

                ECHO2: state <= ECHO3;

                ECHO3: begin
                    tx_we <= 1'b1;
                    tx_offset <= (echo_next == 2'd3) ? 9'd14 : 9'd12;
                    tx_data <= seq_ok ? rx_data : 32'd0;
                    cache_we <= echo_next == 2'd0;
                    state <= (echo_next == 2'd0) ? FINISH2 : (echo_next == 2'd1) ? MALFORMED2 :
                             (echo_next == 2'd2) ? SPY_END2 : PREP_LEN;
                end

                FINISH2: begin
                    tx_we <= 1'b1;
                    tx_offset <= 9'd13;
                    tx_data <= {23'd0, records};
                    cache_we <= 1'b1;
                    cache_valid <= 1'b1;
                    cache_last <= reply_last;
                    state <= PREP_LEN;
                end

                MALFORMED: begin
                    rd_word <= 9'd12;
                    echo_next <= 2'd1;
                    events[3] <= 1'b1;
                    state <= ECHO1;
                end

                MALFORMED2: begin
                    tx_we <= 1'b1;
                    tx_offset <= 9'd13;
                    tx_data <= {5'd0, bad_code, 24'd0};
                    reply_last <= 9'd13;
                    state <= PREP_LEN;
                end

                // Spy readout request: sequence, word address, word count
                SPY_RD1: begin
                    rd_word <= 9'd13;
                    state <= SPY_RD_WAIT;
                end

                SPY_RD_WAIT: begin
                    rd_word <= 9'd14;
                    state <= SPY_SEQ;
                end

                SPY_SEQ: state <= SPY_ADDR;

                SPY_ADDR: begin
                    op_addr <= rx_data[23:0];
                    spy_high_bad <= |rx_data[31:24];
                    state <= SPY_COUNT;
                end

                SPY_COUNT: begin
                    op_count <= rx_data[8:0];
                    op_count_bad <= count_bad || |rx_data[31:16];
                    state <= SPY_CHECK;
                end

                SPY_CHECK: begin
                    spy_got <= 0;
                    spy_timer <= 0;
                    spy_timeout <= 0;
                    tx_offset <= 9'd14;
                    if (spy_length_bad) begin
                        bad_code <= BAD_LENGTH;
                        state <= MALFORMED;
                    end else if (op_count_bad) begin
                        bad_code <= BAD_COUNT;
                        state <= MALFORMED;
                    end else if (spy_high_bad) begin
                        bad_code <= BAD_ADDRESS;
                        state <= MALFORMED;
                    end else begin
                        spy_rd_req <= 1'b1;
                        state <= SPY_WAIT;
                    end
                end

                SPY_WAIT: begin
                    spy_timer <= spy_timer + 1'b1;
                    spy_got <= spy_got_next;
                    if (spy_take) begin
                        tx_we <= 1'b1;
                        tx_offset <= tx_offset + 1'b1;
                        tx_data <= spy_rd_data;
                        spy_timer <= 0;
                    end
                    if (spy_rd_done || spy_timer == 16'hFFFF) begin
                        spy_timeout <= !spy_rd_done;
                        op_done <= spy_got_next;
                        state <= SPY_FILL;
                    end
                end

                SPY_FILL: begin
                    if (op_done != op_count) begin
                        tx_we <= 1'b1;
                        tx_offset <= tx_offset + 1'b1;
                        tx_data <= 32'd0;
                        op_done <= op_done + 1'b1;
                    end else
                        state <= SPY_END1;
                end

                SPY_END1: begin
                    rd_word <= 9'd12;
                    echo_next <= 2'd2;
                    reply_last <= tx_offset;
                    state <= ECHO1;
                end

                // The word address is echoed from frame word 13 in the same way
                SPY_END2: begin
                    tx_we <= 1'b1;
                    tx_offset <= 9'd13;
                    tx_data <= {14'd0, (spy_timeout || spy_got != op_count) ? 2'd3 : 2'd0, 7'd0, spy_got};
                    rd_word <= 9'd13;
                    echo_next <= 2'd3;
                    state <= ECHO1;
                end

                // Reply lengths, then the header walk, then the length word, then publish
                PREP_LEN: begin
                    reply_len <= (kind == KIND_ARP)  ? 11'd42 :
                                 (kind == KIND_ICMP) ? ip_end[10:0] :
                                 {reply_last - 9'd1, 2'b10};
                    state <= WALK_START;
                end

                WALK_START: begin
                    cache_raddr <= (kind == KIND_ARP) ? WALK_ARP : (kind == KIND_ICMP) ? WALK_ICMP : WALK_UDP;
                    walk_valid <= 0;
                    sum <= 0;
                    state <= WALK;
                end

                WALK: begin
                    cache_raddr <= cache_raddr + 1'b1;
                    walk_valid <= {walk_valid[0], 1'b1};
                    if (step_on) begin
                        rd_word <= {5'd0, step_rx};
                        if (step_high) word_high <= half;
                        if (step_write) begin
                            tx_we <= 1'b1;
                            tx_offset <= {5'd0, step_word};
                            tx_data <= {word_high, half};
                            sum <= 0;
                        end else if (step_add)
                            sum <= sum_next;
                        if (step_last) state <= COMMIT;
                    end
                end

                COMMIT: begin
                    tx_we <= 1'b1;
                    tx_offset <= 9'd0;
                    tx_data <= {6'd0, reply_frame_words, 5'd0, reply_len};
                    reply_ready <= 1'b1;
                    state <= RELEASE;
                end

                default: begin
                    reply_ready <= 0;
                    rd_word <= 0;
                    state <= IDLE;
                end
            endcase
        end

endmodule
