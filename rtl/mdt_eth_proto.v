// Packet engine in clk_sys: ARP, ICMP echo, UDP register protocol and spy readout.
// It takes one received frame at a time from the receive buffer, reads its first
// eleven words, and builds the reply directly in the transmit buffer, payload first
// and headers last, so lengths and checksums are known when the headers are written.
// Register replies are also kept in a cache, which answers a repeated sequence number.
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
        IDLE        = 6'd0, HEAD        = 6'd1, HEAD_WAIT   = 6'd2, WAIT_FRAME  = 6'd3,
        LOAD        = 6'd4, FOLD_IN1    = 6'd6, FOLD_IN2    = 6'd7,
        CLASSIFY    = 6'd8, DECIDE      = 6'd9, COPY        = 6'd10, SEQ_READ    = 6'd11,
        SEQ_WAIT    = 6'd12, SEQ_TAKE    = 6'd13, CHECK_OP    = 6'd14, CHECK_RD1   = 6'd15,
        CHECK_WAIT  = 6'd16, CHECK_RD2   = 6'd17, CHECK_RD3   = 6'd18, CHECK_PREP  = 6'd19,
        CHECK_END   = 6'd20, RUN_OP      = 6'd21, RUN_RD1     = 6'd22, RUN_WAIT    = 6'd23,
        RUN_RD2     = 6'd24, RUN_RD3     = 6'd25, RUN_RD4     = 6'd26, ACCESS      = 6'd27,
        ACCESS_WAIT = 6'd28, RECORD      = 6'd29, FINISH      = 6'd30, FINISH2     = 6'd31,
        MALFORMED   = 6'd32, MALFORMED2  = 6'd33, REPLAY      = 6'd34, SPY_RD1     = 6'd35,
        SPY_RD_WAIT = 6'd36, SPY_RD2     = 6'd37, SPY_RD3     = 6'd38, SPY_RD4     = 6'd39,
        SPY_CHECK   = 6'd40, SPY_WAIT    = 6'd41, SPY_FILL    = 6'd42, SPY_END1    = 6'd43,
        SPY_END2    = 6'd44, SPY_END3    = 6'd45, PREP_LEN    = 6'd46, SUM_OUT     = 6'd47,
        FOLD_OUT1   = 6'd48, FOLD_OUT2   = 6'd49, HEADERS     = 6'd50, COMMIT      = 6'd51,
        RELEASE     = 6'd52;

    localparam [1:0] KIND_ARP = 2'd0, KIND_ICMP = 2'd1, KIND_UDP = 2'd2;

    localparam [7:0] OP_READ = 8'd1, OP_WRITE = 8'd2, OP_BURST = 8'd3;

    localparam [7:0] BAD_LENGTH = 8'd1, BAD_OPCODE = 8'd2, BAD_COUNT = 8'd3, BAD_ADDRESS = 8'd4, BAD_SIZE = 8'd5;

    reg [5:0]  state;

    // Receive side
    reg [9:0]  rx_base;
    reg [8:0]  rd_word;
    reg [9:0]  frame_words;
    reg [10:0] frame_len;
    // Request header, kept as flags and the fields that the reply needs. peer_mac and
    // peer_ip take the sender of an ARP request, or the source of any other frame.
    reg        dst_high_us, dst_high_all, dst_low_us, dst_low_all;
    reg        type_arp, type_ip, arp_fixed_5, arp_fixed_6, ip_version, ip_whole, ip_to_us;
    reg [15:0] ip_len;
    reg [7:0]  ip_proto;
    reg [47:0] peer_mac;
    reg [31:0] peer_ip;
    reg [31:0] ports;
    reg [31:0] last_word;
    reg [3:0]  load_index [0:1];
    reg [1:0]  load_valid;

    assign rx_addr = rx_base[8:0] + rd_word;

    // Transmit side
    reg [9:0]  tx_base;
    reg [1:0]  kind;
    reg [8:0]  reply_words;         // payload words of a UDP reply
    reg [3:0]  header_index;
    reg        reply_ready;

    // Room for the largest reply, and received words published, one cycle old
    reg        tx_room;
    reg  [9:0] rx_ready_words;

    always @(posedge clk_sys) begin
        tx_room <= tx_base - tx_read_ptr <= 10'd131;
        rx_ready_words <= rx_write_ptr - rx_base;
    end

    reg  [8:0] tx_offset;

    assign tx_addr = tx_base[8:0] + tx_offset;

    // Reply cache
    reg [31:0] cache [0:511];
    reg [31:0] cache_word;
    reg [31:0] cache_rdata;
    reg [8:0]  cache_raddr;
    reg        cache_we;
    reg        cache_valid;
    reg [31:0] cache_seq;
    reg [8:0]  cache_len;

    // The cache is written along with frame words 12 onward, the UDP payload
    wire [8:0]  cache_waddr = tx_offset - 9'd12;
    wire [31:0] cache_wdata = tx_data;

    always @(posedge clk_sys) begin
        if (cache_we) cache[cache_waddr] <= cache_wdata;
        cache_word <= cache[cache_raddr];
        cache_rdata <= cache_word;
    end

    // Request fields
    wire [15:0] src_port  = ports[31:16];
    wire [15:0] dst_port  = ports[15:0];
    wire [15:0] udp_len   = last_word[31:16];

    wire to_us     = dst_high_us && dst_low_us;
    wire broadcast = dst_high_all && dst_low_all;

    // Checksums are summed one 16-bit half per cycle
    reg  [19:0] sum;
    reg  [3:0]  sum_index;
    reg  [15:0] sum_operand;
    reg  [15:0] sum_operand_held;
    wire [16:0] sum_fold = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};

    wire is_arp = type_arp && (to_us || broadcast) && arp_fixed_5 && arp_fixed_6 && last_word == cfg_ip;

    wire is_ip = type_ip && to_us && ip_version && ip_whole && ip_to_us && sum[15:0] == 16'hFFFF &&
                 ip_len >= 16'd20 && ip_len + 16'd14 <= {5'd0, frame_len};

    wire is_ping = is_ip && ip_proto == 8'd1 && ip_len >= 16'd28 && src_port == 16'h0800;

    wire is_udp = is_ip && ip_proto == 8'd17 && |udp_len[15:3] && udp_len <= ip_len - 16'd20;

    wire [15:0] udp_data_len  = udp_len - 16'd8;
    wire [10:0] copy_end      = ip_len[10:0] + 11'd19;

    reg         flag_arp, flag_ping, flag_reg, flag_spy;
    reg  [15:0] payload_len;
    reg  [8:0]  payload_words;

    // Reply lengths and checksums
    reg  [10:0] reply_len;
    reg  [15:0] out_sum;
    reg  [15:0] icmp_sum;
    wire [10:0] reply_frame_sum = reply_len + 11'd5;
    wire [9:0]  reply_frame_words = {1'b0, reply_frame_sum[10:2]};
    reg  [15:0] reply_ip_len;
    reg  [15:0] reply_udp_len;
    wire [7:0]  reply_proto = (kind == KIND_ICMP) ? 8'd1 : 8'd17;

    always @* begin
        sum_operand = 16'd0;
        case (sum_index)
                4'd0: sum_operand = 16'h4500;
                4'd1: sum_operand = reply_ip_len;
                4'd2: sum_operand = 16'h4000;
                4'd3: sum_operand = {8'd64, reply_proto};
                4'd4: sum_operand = cfg_ip[31:16];
                4'd5: sum_operand = cfg_ip[15:0];
                4'd6: sum_operand = peer_ip[31:16];
                default: sum_operand = peer_ip[15:0];
        endcase
    end

    // Echo reply checksum by incremental update for type 8 to type 0
    wire [16:0] icmp_partial = {1'b0, ~ports[15:0]} + 17'h0F7FF;

    reg [31:0] header_word;
    wire       arp = kind == KIND_ARP;
    wire       icmp = kind == KIND_ICMP;

    always @* begin
        case (header_index)
            4'd1:  header_word = {16'd0, peer_mac[47:32]};
            4'd2:  header_word = peer_mac[31:0];
            4'd3:  header_word = cfg_mac[47:16];
            4'd4:  header_word = {cfg_mac[15:0], arp ? 16'h0806 : 16'h0800};
            4'd5:  header_word = arp ? 32'h00010800 : {16'h4500, reply_ip_len};
            4'd6:  header_word = arp ? 32'h06040002 : 32'h00004000;
            4'd7:  header_word = arp ? cfg_mac[47:16] : {8'd64, reply_proto, ~out_sum};
            4'd8:  header_word = arp ? {cfg_mac[15:0], cfg_ip[31:16]} : cfg_ip;
            4'd9:  header_word = arp ? {cfg_ip[15:0], peer_mac[47:32]} : peer_ip;
            4'd10: header_word = arp ? peer_mac[31:0] : icmp ? {16'd0, ~icmp_sum} : {dst_port, src_port};
            default: header_word = arp ? peer_ip : icmp ? last_word : {reply_udp_len, 16'd0};
        endcase
    end

    reg [31:0] header_word_held;

    always @(posedge clk_sys) header_word_held <= header_word;

    // Operation under test or execution
    reg [8:0]  op_word;             // frame word of the next operation
    reg [8:0]  words_left;          // request words from op_word to the end
    reg [8:0]  reply_pos;           // payload word of the next record
    reg [31:0] seq;
    reg [31:0] op_head;
    reg [31:0] op_addr;
    reg [31:0] op_data;

    // Write data and spy read fields are only sampled with their request pulse, and the
    // registers behind them hold still until the request has been answered
    always @* begin
        bus_wdata = op_data;
        spy_rd_addr = op_addr[23:0];
        spy_rd_len = op_head[8:0];
    end
    reg [8:0]  op_index;
    reg [8:0]  op_left;
    reg [8:0]  op_done;             // at most 256 accesses
    reg [1:0]  op_status;
    reg        op_stopped;
    reg [8:0]  records;             // at most 183 operations fit a reply
    reg [7:0]  bad_code;
    reg [9:0]  need_words;
    reg [9:0]  check_reply;
    reg        check_opcode, check_count, check_address, check_length;

    wire [7:0]  opcode   = op_head[31:24];
    wire [15:0] op_count = op_head[15:0];
    wire [8:0]  op_size  = (opcode == OP_WRITE) ? 9'd3 : 9'd2;
    wire [9:0]  op_reply = 10'd1 + ((opcode == OP_READ) ? 10'd1 : (opcode == OP_BURST) ? op_count[9:0] : 10'd0);
    wire [18:0] op_last  = {1'b0, op_addr[17:0]} + {3'd0, op_count} - 19'd1;
    wire        op_beyond = op_last[18];

    wire unused = &{1'b0, copy_end[1:0], reply_frame_sum[1:0], op_last[17:0], udp_data_len[15:11]};
    wire [8:0]  op_length = (opcode == OP_BURST) ? op_count[8:0] : 9'd1;

    // Copy pipeline from the receive buffer or the cache into the transmit buffer
    reg [8:0]  copy_next;
    reg [8:0]  copy_last;
    reg [8:0]  copy_left;
    reg [2:0]  copy_valid;
    reg [8:0]  copy_index [0:2];

    // Bus master
    reg        bus_busy;
    reg [9:0]  bus_timer;

    // Spy readout
    reg [8:0]  spy_count;
    reg [8:0]  spy_got;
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
            ip_version <= 0;
            ip_whole <= 0;
            ip_to_us <= 0;
            ip_len <= 0;
            ip_proto <= 0;
            peer_mac <= 0;
            peer_ip <= 0;
            ports <= 0;
            last_word <= 0;
            load_index[0] <= 0;
            load_index[1] <= 0;
            load_valid <= 0;
            tx_we <= 0;
            tx_offset <= 0;
            tx_data <= 0;
            kind <= KIND_ARP;
            reply_words <= 0;
            header_index <= 0;
            reply_ready <= 0;
            reply_len <= 0;
            reply_ip_len <= 0;
            reply_udp_len <= 0;
            out_sum <= 0;
            icmp_sum <= 0;
            sum <= 0;
            sum_index <= 0;
            sum_operand_held <= 0;
            flag_arp <= 0;
            flag_ping <= 0;
            flag_reg <= 0;
            flag_spy <= 0;
            payload_len <= 0;
            payload_words <= 0;
            copy_last <= 0;
            cache_raddr <= 0;
            cache_we <= 0;
            cache_valid <= 0;
            cache_seq <= 0;
            cache_len <= 0;
            op_word <= 0;
            words_left <= 0;
            reply_pos <= 0;
            seq <= 0;
            op_head <= 0;
            op_addr <= 0;
            op_data <= 0;
            op_index <= 0;
            op_left <= 0;
            op_done <= 0;
            op_status <= 0;
            op_stopped <= 0;
            records <= 0;
            bad_code <= 0;
            need_words <= 0;
            check_reply <= 0;
            check_opcode <= 0;
            check_count <= 0;
            check_address <= 0;
            check_length <= 0;
            copy_next <= 0;
            copy_left <= 0;
            copy_valid <= 0;
            copy_index[0] <= 0;
            copy_index[1] <= 0;
            copy_index[2] <= 0;
            bus_req <= 0;
            bus_we <= 0;
            bus_addr <= 0;
            spy_rd_req <= 0;
            spy_count <= 0;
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
                        state <= LOAD;
                        rd_word <= 1;
                        load_valid <= 0;
                        sum <= 0;
                        events[0] <= 1'b1;
                    end
                end

                LOAD: begin
                    if (rd_word != 9'd12) rd_word <= rd_word + 1'b1;
                    load_valid <= {load_valid[0], 1'b1};
                    load_index[0] <= rd_word[3:0];
                    load_index[1] <= load_index[0];
                    if (load_valid[1])
                        case (load_index[1])
                            4'd1: begin
                                dst_high_us <= rx_data[15:0] == cfg_mac[47:32];
                                dst_high_all <= rx_data[15:0] == 16'hFFFF;
                            end
                            4'd2: begin
                                dst_low_us <= rx_data == cfg_mac[31:0];
                                dst_low_all <= rx_data == 32'hFFFFFFFF;
                            end
                            4'd3: peer_mac[47:16] <= rx_data;
                            4'd4: begin
                                peer_mac[15:0] <= rx_data[31:16];
                                type_arp <= rx_data[15:0] == 16'h0806;
                                type_ip <= rx_data[15:0] == 16'h0800;
                            end
                            4'd5: begin
                                arp_fixed_5 <= rx_data == 32'h00010800;
                                ip_version <= rx_data[31:24] == 8'h45;
                                ip_len <= rx_data[15:0];
                            end
                            4'd6: begin
                                arp_fixed_6 <= rx_data == 32'h06040001;
                                ip_whole <= rx_data[13:0] == 14'd0;
                            end
                            4'd7: begin
                                ip_proto <= rx_data[23:16];
                                if (type_arp) peer_mac[47:16] <= rx_data;
                            end
                            4'd8:
                                if (type_arp) begin
                                    peer_mac[15:0] <= rx_data[31:16];
                                    peer_ip[31:16] <= rx_data[15:0];
                                end else
                                    peer_ip <= rx_data;
                            4'd9: begin
                                ip_to_us <= rx_data == cfg_ip;
                                if (type_arp) peer_ip[15:0] <= rx_data[31:16];
                            end
                            4'd10: ports <= rx_data;
                            default: last_word <= rx_data;
                        endcase

                    // IPv4 header sum over words 5 to 9
                    if (load_valid[1] && load_index[1] >= 4'd5 && load_index[1] <= 4'd9)
                        sum <= sum + {4'd0, rx_data[31:16]} + {4'd0, rx_data[15:0]};
                    if (load_valid[1] && load_index[1] == 4'd11)
                        state <= FOLD_IN1;
                end

                FOLD_IN1: begin
                    sum <= {3'd0, sum_fold};
                    state <= FOLD_IN2;
                end

                FOLD_IN2: begin
                    sum <= {4'd0, sum[15:0] + {15'd0, sum[16]}};
                    state <= CLASSIFY;
                end

                CLASSIFY: begin
                    flag_arp <= is_arp;
                    flag_ping <= is_ping;
                    flag_reg <= is_udp && dst_port == REG_PORT;
                    flag_spy <= is_udp && dst_port == SPY_PORT;
                    payload_len <= udp_data_len;
                    payload_words <= udp_data_len[10:2];
                    copy_last <= copy_end[10:2];
                    icmp_sum <= icmp_partial[15:0] + {15'd0, icmp_partial[16]};
                    state <= DECIDE;
                end

                DECIDE: begin
                    if (flag_arp) begin
                        kind <= KIND_ARP;
                        state <= PREP_LEN;
                        events[5] <= 1'b1;
                    end else if (flag_ping) begin
                        kind <= KIND_ICMP;
                        state <= COPY;
                        copy_next <= 9'd12;
                        copy_left <= (copy_last > 9'd11) ? copy_last - 9'd11 : 9'd0;
                        copy_valid <= 0;
                        events[6] <= 1'b1;
                    end else if (flag_reg) begin
                        kind <= KIND_UDP;
                        state <= SEQ_READ;
                        rd_word <= 9'd12;
                        events[2] <= 1'b1;
                    end else if (flag_spy) begin
                        kind <= KIND_UDP;
                        state <= SPY_RD1;
                        rd_word <= 9'd12;
                        events[7] <= 1'b1;
                    end else
                        state <= RELEASE;
                end

                // Echo payload, frame words 12 onward, unchanged
                COPY: begin
                    if (copy_left != 0) begin
                        rd_word <= copy_next;
                        copy_next <= copy_next + 1'b1;
                        copy_left <= copy_left - 1'b1;
                    end
                    copy_valid <= {copy_valid[1:0], copy_left != 0};
                    copy_index[0] <= copy_next;
                    copy_index[1] <= copy_index[0];
                    copy_index[2] <= copy_index[1];
                    if (copy_valid[2]) begin
                        tx_we <= 1'b1;
                        tx_offset <= copy_index[2];
                        tx_data <= rx_data;
                    end
                    if (copy_left == 0 && copy_valid == 3'b000) begin
                        state <= PREP_LEN;
                    end
                end

                // Register protocol: sequence number, then a check pass over all operations
                SEQ_READ: state <= SEQ_WAIT;

                SEQ_WAIT: state <= SEQ_TAKE;

                SEQ_TAKE: begin
                    seq <= (payload_len >= 16'd4) ? rx_data : 32'd0;
                    op_word <= 9'd13;
                    words_left <= payload_words - 9'd1;
                    need_words <= 10'd2;
                    if (payload_len[15:2] == 14'd0 || payload_len[1:0] != 2'd0 || payload_len > 16'd1472) begin
                        bad_code <= BAD_LENGTH;
                        state <= MALFORMED;
                    end else if (cache_valid && rx_data == cache_seq) begin
                        state <= REPLAY;
                        copy_next <= 0;
                        copy_left <= cache_len;
                        copy_valid <= 0;
                    end else
                        state <= CHECK_OP;
                end

                CHECK_OP: begin
                    if (words_left == 0) begin
                        state <= RUN_OP;
                        op_word <= 9'd13;
                        words_left <= payload_words - 9'd1;
                        reply_pos <= 9'd2;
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
                    rd_word <= op_word + 1'b1;
                    state <= CHECK_WAIT;
                end

                CHECK_WAIT: state <= CHECK_RD2;

                CHECK_RD2: begin
                    op_head <= rx_data;
                    state <= CHECK_RD3;
                end

                CHECK_RD3: begin
                    op_addr <= rx_data;
                    state <= CHECK_PREP;
                end

                CHECK_PREP: begin
                    check_opcode <= opcode < OP_READ || opcode > OP_BURST || op_head[23:16] != 8'd0;
                    check_count <= (opcode == OP_BURST) ? (op_count == 16'd0 || |op_count[15:9] || op_count[8] && |op_count[7:0]) : op_count != 16'd1;
                    check_address <= op_addr[31:18] != 14'd0 || op_beyond;
                    check_length <= op_size > words_left;
                    check_reply <= op_reply;
                    state <= CHECK_END;
                end

                CHECK_END: begin
                    if (check_opcode) begin
                        bad_code <= BAD_OPCODE;
                        state <= MALFORMED;
                    end else if (check_count) begin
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
                    rd_word <= op_word + 9'd1;
                    state <= RUN_WAIT;
                end

                RUN_WAIT: begin
                    rd_word <= op_word + 9'd2;
                    state <= RUN_RD2;
                end

                RUN_RD2: begin
                    op_head <= rx_data;
                    state <= RUN_RD3;
                end

                RUN_RD3: begin
                    op_addr <= rx_data;
                    state <= RUN_RD4;
                end

                RUN_RD4: begin
                    op_data <= rx_data;
                    op_index <= 0;
                    op_left <= op_length;
                    op_done <= 0;
                    op_status <= 0;
                    op_stopped <= 0;
                    state <= ACCESS;
                end

                ACCESS: begin
                    if (op_stopped) begin
                        // Words after a failed burst access read as zero
                        tx_we <= 1'b1;
                        tx_offset <= 9'd13 + reply_pos + op_index;
                        tx_data <= 32'd0;
                        cache_we <= 1'b1;
                        op_index <= op_index + 1'b1;
                        op_left <= op_left - 1'b1;
                        if (op_left == 9'd1) state <= RECORD;
                    end else if (!bus_busy) begin
                        bus_req <= 1'b1;
                        bus_we <= opcode == OP_WRITE;
                        bus_addr <= op_addr[17:0] + {9'd0, op_index};
                        state <= ACCESS_WAIT;
                    end
                end

                ACCESS_WAIT: begin
                    if (bus_ack || (bus_busy && bus_timer == 10'd1023)) begin
                        if (opcode != OP_WRITE) begin
                            tx_we <= 1'b1;
                            tx_offset <= 9'd13 + reply_pos + op_index;
                            tx_data <= (bus_ack && bus_status == 2'd0) ? bus_rdata : 32'd0;
                            cache_we <= 1'b1;
                        end
                        if (bus_ack && bus_status == 2'd0)
                            op_done <= op_done + 1'b1;
                        else begin
                            op_status <= bus_ack ? bus_status : 2'd3;
                            op_stopped <= 1'b1;
                        end
                        op_index <= op_index + 1'b1;
                        op_left <= op_left - 1'b1;
                        state <= (op_left == 9'd1) ? RECORD : ACCESS;
                    end
                end

                RECORD: begin
                    tx_we <= 1'b1;
                    tx_offset <= 9'd12 + reply_pos;
                    tx_data <= {opcode, 6'd0, op_status, 7'd0, op_done};
                    cache_we <= 1'b1;
                    reply_pos <= reply_pos + op_reply[8:0];
                    op_word <= op_word + op_size;
                    words_left <= words_left - op_size;
                    records <= records + 1'b1;
                    state <= RUN_OP;
                end

                FINISH: begin
                    tx_we <= 1'b1;
                    tx_offset <= 9'd12;
                    tx_data <= seq;
                    cache_we <= 1'b1;
                    state <= FINISH2;
                end

                FINISH2: begin
                    tx_we <= 1'b1;
                    tx_offset <= 9'd13;
                    tx_data <= {23'd0, records};
                    cache_we <= 1'b1;
                    cache_valid <= 1'b1;
                    cache_seq <= seq;
                    cache_len <= reply_pos;
                    reply_words <= reply_pos;
                    state <= PREP_LEN;
                end

                MALFORMED: begin
                    tx_we <= 1'b1;
                    tx_offset <= 9'd12;
                    tx_data <= seq;
                    events[3] <= 1'b1;
                    state <= MALFORMED2;
                end

                MALFORMED2: begin
                    tx_we <= 1'b1;
                    tx_offset <= 9'd13;
                    tx_data <= {bad_code, 24'd0};
                    reply_words <= 9'd2;
                    state <= PREP_LEN;
                end

                // Cached reply for a repeated sequence number
                REPLAY: begin
                    if (copy_left != 0) begin
                        cache_raddr <= copy_next;
                        copy_next <= copy_next + 1'b1;
                        copy_left <= copy_left - 1'b1;
                    end
                    copy_valid <= {copy_valid[1:0], copy_left != 0};
                    copy_index[0] <= copy_next;
                    copy_index[1] <= copy_index[0];
                    copy_index[2] <= copy_index[1];
                    if (copy_valid[2]) begin
                        tx_we <= 1'b1;
                        tx_offset <= 9'd12 + copy_index[2];
                        tx_data <= cache_rdata;
                    end
                    if (copy_left == 0 && copy_valid == 3'b000) begin
                        reply_words <= cache_len;
                        state <= PREP_LEN;
                    end
                end

                // Spy readout request: sequence, word address, word count
                SPY_RD1: begin
                    rd_word <= 9'd13;
                    state <= SPY_RD_WAIT;
                end

                SPY_RD_WAIT: begin
                    rd_word <= 9'd14;
                    state <= SPY_RD2;
                end

                SPY_RD2: begin
                    seq <= (payload_len >= 16'd4) ? rx_data : 32'd0;
                    state <= SPY_RD3;
                end

                SPY_RD3: begin
                    op_addr <= rx_data;
                    state <= SPY_RD4;
                end

                SPY_RD4: begin
                    op_head <= rx_data;
                    state <= SPY_CHECK;
                end

                SPY_CHECK: begin
                    spy_got <= 0;
                    spy_timer <= 0;
                    spy_timeout <= 0;
                    spy_count <= op_head[8:0];
                    if (payload_len != 16'd12) begin
                        bad_code <= BAD_LENGTH;
                        state <= MALFORMED;
                    end else if (op_head[8:0] == 9'd0 || |op_head[31:9] || op_head[8] && |op_head[7:0]) begin
                        bad_code <= BAD_COUNT;
                        state <= MALFORMED;
                    end else if (op_addr[31:24] != 8'd0) begin
                        bad_code <= BAD_ADDRESS;
                        state <= MALFORMED;
                    end else begin
                        spy_rd_req <= 1'b1;
                        state <= SPY_WAIT;
                    end
                end

                SPY_WAIT: begin
                    spy_timer <= spy_timer + 1'b1;
                    if (spy_rd_valid && spy_got != spy_count) begin
                        tx_we <= 1'b1;
                        tx_offset <= 9'd15 + spy_got;
                        tx_data <= spy_rd_data;
                        spy_got <= spy_got + 1'b1;
                        spy_timer <= 0;
                    end
                    if (spy_rd_done) begin
                        op_index <= spy_got + (spy_rd_valid && spy_got != spy_count);
                        state <= SPY_FILL;
                    end else if (spy_timer == 16'hFFFF) begin
                        spy_timeout <= 1'b1;
                        op_index <= spy_got;
                        state <= SPY_FILL;
                    end
                end

                SPY_FILL: begin
                    if (op_index != spy_count) begin
                        tx_we <= 1'b1;
                        tx_offset <= 9'd15 + op_index;
                        tx_data <= 32'd0;
                        op_index <= op_index + 1'b1;
                    end else
                        state <= SPY_END1;
                end

                SPY_END1: begin
                    tx_we <= 1'b1;
                    tx_offset <= 9'd12;
                    tx_data <= seq;
                    state <= SPY_END2;
                end

                SPY_END2: begin
                    tx_we <= 1'b1;
                    tx_offset <= 9'd13;
                    tx_data <= {14'd0, (spy_timeout || spy_got != spy_count) ? 2'd3 : 2'd0, 7'd0, spy_got};
                    state <= SPY_END3;
                end

                SPY_END3: begin
                    tx_we <= 1'b1;
                    tx_offset <= 9'd14;
                    tx_data <= op_addr;
                    reply_words <= spy_count + 9'd3;
                    state <= PREP_LEN;
                end

                // Headers last, then the length word, then publish
                PREP_LEN: begin
                    reply_len <= (kind == KIND_ARP)  ? 11'd42 :
                                 (kind == KIND_ICMP) ? ip_len[10:0] + 11'd14 :
                                 11'd42 + {reply_words, 2'b00};
                    reply_ip_len <= (kind == KIND_ICMP) ? ip_len : 16'd28 + {5'd0, reply_words, 2'b00};
                    reply_udp_len <= 16'd8 + {5'd0, reply_words, 2'b00};
                    sum <= 0;
                    sum_index <= 0;
                    state <= SUM_OUT;
                end

                SUM_OUT: begin
                    sum_operand_held <= sum_operand;
                    if (sum_index != 0) sum <= sum + {4'd0, sum_operand_held};
                    sum_index <= sum_index + 1'b1;
                    if (sum_index == 4'd8) state <= FOLD_OUT1;
                end

                FOLD_OUT1: begin
                    sum <= {3'd0, sum_fold};
                    state <= FOLD_OUT2;
                end

                FOLD_OUT2: begin
                    out_sum <= sum[15:0] + {15'd0, sum[16]};
                    header_index <= 4'd1;
                    state <= HEADERS;
                end

                // header_word is registered, so each word is written one cycle after its index
                HEADERS: begin
                    tx_we <= header_index != 4'd1;
                    tx_offset <= {5'd0, header_index} - 9'd1;
                    tx_data <= header_word_held;
                    if (header_index == 4'd12) state <= COMMIT;
                    header_index <= header_index + 1'b1;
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
