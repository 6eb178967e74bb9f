// Spy capture into SDRAM and its readout.
// Record capture queues the region opens, the matched hits of each chamber and the
// engine results in clk_proc, sends them through a dual-clock FIFO, and builds one
// 128-word record per region in SDRAM from clk_sys. Raw capture packs three characters
// of one lane per word in the left lane clock and streams them through a second FIFO.
// Nothing here ever holds up the trigger path: a full queue stops the capture instead.
module mdt_spy (
    // control slave of mdt_regs, clk_sys, word address 0x02000 + spy_addr
    input  wire           clk_sys,
    input  wire           rst_sys,
    input  wire           spy_req,              // pulse, one outstanding
    input  wire           spy_we,
    input  wire [7:0]     spy_addr,
    input  wire [31:0]    spy_wdata,
    output reg            spy_ack,              // pulse, with spy_rdata
    output reg  [31:0]    spy_rdata,

    // region opens, matched hits and results, clk_proc, engine 4*c + slot
    input  wire           clk_proc,
    input  wire           rst_proc,
    input  wire           rgn_open,             // pulse from mdt_trigger
    input  wire [1:0]     rgn_slot,
    input  wire [11:0]    rgn_bcid,
    input  wire [15:0]    rgn_slope,
    input  wire [11:0]    hit_valid,            // matched hit stream of each engine
    input  wire [107:0]   hit_tube,             // engine e in [9*e +: 9]
    input  wire [203:0]   hit_d,                // engine e in [17*e +: 17]
    input  wire [11:0]    res_valid,            // pulse: engine result
    input  wire [191:0]   res_intercept,        // engine e in [16*e +: 16]
    input  wire [143:0]   res_slope,            // engine e in [12*e +: 12]
    input  wire [95:0]    res_chi2,             // engine e in [8*e +: 8]
    input  wire [59:0]    res_hits,             // engine e in [5*e +: 5]
    input  wire [35:0]    res_quality,          // engine e in [3*e +: 3]

    // raw characters of one chamber lane, clk_lane_left
    input  wire           clk_lane_left,
    input  wire           rst_lane_left,
    output reg  [2:0]     raw_lane,             // lane within the chamber, to every mdt_chamber_rx
    input  wire [2:0]     raw_valid,            // chamber c
    input  wire [26:0]    raw_char,             // chamber c in [9*c +: 9], {is_k, byte}

    // readout port of mdt_eth, clk_sys
    input  wire           rd_req,               // pulse: read rd_len words from rd_addr
    input  wire [23:0]    rd_addr,
    input  wire [8:0]     rd_len,
    output reg            rd_valid,
    output reg  [31:0]    rd_data,
    output reg            rd_done,

    // request port of mdt_sdram, clk_sys
    input  wire           mem_ready,            // initialization done
    output reg            mem_req,              // held until mem_ack
    output reg            mem_we,
    output reg  [21:0]    mem_addr,             // 32-bit words
    output reg  [31:0]    mem_wdata,
    input  wire           mem_ack,              // request taken
    input  wire           mem_rvalid,           // read data, in request order
    input  wire [31:0]    mem_rdata
);

    localparam        RECORD_SLOTS = 16384;

    // Control registers
    reg        arm;
    reg        kind;                // 0 records, 1 raw lane
    reg        ring;
    reg [4:0]  lane;
    reg [21:0] length;
    reg        running;
    reg        done;
    reg [3:0]  restart;             // enables held low after a new arm
    reg [31:0] fill;                // a raw capture never takes it past LENGTH, so 23 bits are compared
    reg [31:0] records_started;
    reg        raw_go;

    // Registered before they cross into the capture clocks
    reg        records_enable;
    reg        raw_enable;

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            records_enable <= 0;
            raw_enable <= 0;
        end else begin
            records_enable <= running && !kind && restart == 0;
            raw_enable <= running && kind && raw_go && restart == 0;
        end

    wire       records_overflow_sync;
    wire       raw_overflow_sync;
    wire       overflow = records_overflow_sync || raw_overflow_sync;
    reg        overflowed;

    // Processing side
    reg [1:0] records_enable_sync;

    always @(posedge clk_proc or posedge rst_proc)
        if (rst_proc) records_enable_sync <= 0;
        else records_enable_sync <= {records_enable_sync[0], records_enable};

    wire capture = records_enable_sync[1];

    // Per chamber queues of 16 entries, a tag and 32 bits: hits (tag 0) with the slot mask,
    // tube and d of the lowest slot, and results in two halves (tags 2 and 3). Results
    // share the queue with the hits so they never overtake the hits of their region.
    reg  [4:0]  queue_write [0:2];
    reg  [4:0]  queue_read [0:2];
    reg  [2:0]  hit_arrive;
    reg  [89:0] hit_word;
    integer c, s;

    // The lowest slot of each chamber picks the tube and d
    reg  [1:0]  hit_pick;

    always @(*) begin
        hit_arrive = 0;
        hit_word = 0;
        for (c = 0; c < 3; c = c + 1) begin
            hit_arrive[c] = |hit_valid[4*c +: 4];
            hit_pick = hit_valid[4*c] ? 2'd0 : hit_valid[4*c + 1] ? 2'd1 : hit_valid[4*c + 2] ? 2'd2 : 2'd3;
            hit_word[30*c + 26 +: 4] = hit_valid[4*c +: 4];
            case (hit_pick)
                2'd0: hit_word[30*c +: 26] = {hit_tube[36*c +: 9], hit_d[68*c +: 17]};
                2'd1: hit_word[30*c +: 26] = {hit_tube[36*c + 9 +: 9], hit_d[68*c + 17 +: 17]};
                2'd2: hit_word[30*c +: 26] = {hit_tube[36*c + 18 +: 9], hit_d[68*c + 34 +: 17]};
                default: hit_word[30*c +: 26] = {hit_tube[36*c + 27 +: 9], hit_d[68*c + 51 +: 17]};
            endcase
        end
    end

    // Holders for region opens and for one result per chamber
    reg         open_held;
    reg  [29:0] open_word;
    reg  [2:0]  result_held;
    reg  [2:0]  result_half;
    reg  [137:0] result_word;       // per chamber: slot, intercept, slope, chi2, hits, quality
    reg  [2:0]  result_arrive;
    reg  [137:0] result_in;

    // Results are combined with AND-OR. Two results of one chamber in one cycle give a
    // mixed word, which is never queued because the capture overflows in that cycle.
    always @(*) begin
        result_arrive = 0;
        result_in = 0;
        for (c = 0; c < 3; c = c + 1)
            for (s = 0; s < 4; s = s + 1)
                if (res_valid[4*c + s]) begin
                    result_arrive[c] = 1'b1;
                    result_in[46*c +: 46] = result_in[46*c +: 46] |
                                            {s[1:0], res_intercept[16*(4*c + s) +: 16], res_slope[12*(4*c + s) +: 12],
                                             res_chi2[8*(4*c + s) +: 8], res_hits[5*(4*c + s) +: 5],
                                             res_quality[3*(4*c + s) +: 3]};
                end
    end

    // Two results of one chamber in one cycle cannot both be held
    reg  [2:0] result_clash;

    always @(*)
        for (c = 0; c < 3; c = c + 1)
            result_clash[c] = (res_valid[4*c +: 4] & (res_valid[4*c +: 4] - 1'b1)) != 0;

    // FIFO entries: kind (0 hit, 1 open, 2 and 3 result halves), chamber or slot, 32 bits
    wire        records_full;
    reg         records_write;
    reg  [35:0] records_entry;
    reg         records_overflow;
    reg  [1:0]  turn;
    reg  [14:0] queue_level;            // registered, so the choice below starts from flip-flops
    integer q;

    // A held result goes into its queue in cycles without a hit of that chamber
    reg  [2:0]   queue_push;
    reg  [101:0] queue_word;

    always @(*)
        for (c = 0; c < 3; c = c + 1) begin
            queue_push[c] = hit_arrive[c] || result_held[c];
            if (hit_arrive[c])
                queue_word[34*c +: 34] = {2'd0, 2'd0, hit_word[30*c +: 30]};
            else if (!result_half[c])
                queue_word[34*c +: 34] = {2'd2, result_word[46*c + 44 +: 2], 2'd0, result_word[46*c + 16 +: 28]};
            else
                queue_word[34*c +: 34] = {2'd3, result_word[46*c + 44 +: 2], 14'd0, result_word[46*c +: 16]};
        end

    // One LUT RAM per chamber
    wire [101:0] queue_head;
    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : chamber_queue
            reg [33:0] words [0:15];
            always @(posedge clk_proc)
                if (capture && !records_overflow && queue_push[g])
                    words[queue_write[g][3:0]] <= queue_word[34*g +: 34];
            assign queue_head[34*g +: 34] = words[queue_read[g][3:0]];
        end
    endgenerate

    // First chamber with a waiting hit, starting at the one after the last served
    reg [1:0] serve;
    reg       serve_any;

    wire [4:0] level_turn  = (turn == 2'd0) ? queue_level[4:0] : (turn == 2'd1) ? queue_level[9:5] : queue_level[14:10];
    wire [4:0] level_next  = (turn == 2'd0) ? queue_level[9:5] : (turn == 2'd1) ? queue_level[14:10] : queue_level[4:0];
    wire [4:0] level_after = (turn == 2'd0) ? queue_level[14:10] : (turn == 2'd1) ? queue_level[4:0] : queue_level[9:5];

    always @(*) begin
        serve = turn;
        serve_any = 1'b1;
        if (level_turn != 0) serve = turn;
        else if (level_next != 0) serve = (turn == 2'd2) ? 2'd0 : turn + 1'b1;
        else if (level_after != 0) serve = (turn == 2'd0) ? 2'd2 : turn - 1'b1;
        else serve_any = 0;
    end

    reg [33:0] served;
    wire [2:0] queue_pop = (!records_full && !open_held && serve_any) ? (3'd1 << serve) : 3'd0;

    always @(*)
        case (serve)
            2'd0: served = queue_head[33:0];
            2'd1: served = queue_head[67:34];
            default: served = queue_head[101:68];
        endcase

    always @(posedge clk_proc or posedge rst_proc)
        if (rst_proc) begin
            for (q = 0; q < 3; q = q + 1) begin
                queue_write[q] <= 0;
                queue_read[q] <= 0;
                queue_level[5*q +: 5] <= 0;
            end
            open_held <= 0;
            open_word <= 0;
            result_held <= 0;
            result_half <= 0;
            result_word <= 0;
            records_write <= 0;
            records_entry <= 0;
            records_overflow <= 0;
            turn <= 0;
        end else begin
            records_write <= 0;

            if (!capture) begin
                for (q = 0; q < 3; q = q + 1) begin
                    queue_write[q] <= 0;
                    queue_read[q] <= 0;
                    queue_level[5*q +: 5] <= 0;
                end
                open_held <= 0;
                result_held <= 0;
                result_half <= 0;
                records_overflow <= 0;
            end else if (!records_overflow) begin
                // Arrivals
                for (q = 0; q < 3; q = q + 1) begin
                    if (queue_push[q] && !queue_pop[q])
                        queue_level[5*q +: 5] <= queue_level[5*q +: 5] + 1'b1;
                    else if (queue_pop[q] && !queue_push[q])
                        queue_level[5*q +: 5] <= queue_level[5*q +: 5] - 1'b1;
                    if (queue_push[q]) begin
                        queue_write[q] <= queue_write[q] + 1'b1;
                        if (queue_level[5*q +: 5] == 5'd16) records_overflow <= 1'b1;
                    end
                    if (result_held[q] && !hit_arrive[q]) begin
                        result_half[q] <= ~result_half[q];
                        if (result_half[q]) result_held[q] <= 0;
                    end
                    if (result_arrive[q]) begin
                        result_held[q] <= 1'b1;
                        result_half[q] <= 0;
                        result_word[46*q +: 46] <= result_in[46*q +: 46];
                        if (result_held[q] && !(result_half[q] && !hit_arrive[q]) || result_clash[q])
                            records_overflow <= 1'b1;
                    end
                end
                if (rgn_open) begin
                    open_held <= 1'b1;
                    open_word <= {rgn_slot, rgn_slope, rgn_bcid};
                    if (open_held) records_overflow <= 1'b1;
                end

                // One entry per cycle: opens first, then results, then the hit queues in turn
                if (!records_full) begin
                    if (open_held) begin
                        records_write <= 1'b1;
                        records_entry <= {2'd1, open_word[29:28], 4'd0, open_word[27:0]};
                        open_held <= rgn_open;
                    end else if (serve_any) begin
                        records_write <= 1'b1;
                        records_entry <= {served[33:32], serve, served[31:0]};
                        queue_read[serve] <= queue_read[serve] + 1'b1;
                        turn <= (serve == 2'd2) ? 2'd0 : serve + 1'b1;
                    end
                end else if (open_held || queue_level != 0)
                    records_overflow <= 1'b1;
            end
        end

    wire        records_empty;
    wire        records_broken;         // unused, a cut record shows itself as incomplete
    wire [35:0] records_head;
    reg         records_pop;

    mdt_spy_fifo #(.WIDTH(36)) records_fifo (
        .clk_write  (clk_proc),
        .rst_write  (rst_proc),
        .write      (records_write),
        .write_data (records_entry),
        .full       (records_full),
        .clk_read   (clk_sys),
        .rst_read   (rst_sys),
        .read       (records_pop),
        .read_data  (records_head),
        .empty      (records_empty),
        .read_resetting (records_broken)
    );

    // Left lanes: raw characters of the selected lane, three to a word
    reg [1:0]  raw_enable_sync;
    reg [4:0]  lane_meta, lane_left;
    reg [17:0] raw_packed;
    reg [1:0]  raw_count;
    reg        raw_write;
    reg [35:0] raw_entry;
    reg        raw_overflow;
    wire       raw_full;

    wire       raw_capture = raw_enable_sync[1];
    wire       raw_seen = raw_valid[lane_left[4:3]];
    wire [8:0] raw_now = (lane_left[4:3] == 2'd0) ? raw_char[8:0] :
                         (lane_left[4:3] == 2'd1) ? raw_char[17:9] : raw_char[26:18];

    always @(posedge clk_lane_left or posedge rst_lane_left)
        if (rst_lane_left) begin
            raw_enable_sync <= 0;
            lane_meta <= 0;
            lane_left <= 0;
            raw_lane <= 0;
            raw_packed <= 0;
            raw_count <= 0;
            raw_write <= 0;
            raw_entry <= 0;
            raw_overflow <= 0;
        end else begin
            raw_enable_sync <= {raw_enable_sync[0], raw_enable};
            lane_meta <= lane;
            if (!raw_capture) lane_left <= lane_meta;
            raw_lane <= lane_left[2:0];
            raw_write <= 0;
            if (raw_write && raw_full) raw_overflow <= 1'b1;
            if (!raw_capture) begin
                raw_count <= 0;
                raw_overflow <= 0;
            end else if (raw_seen && !raw_overflow) begin
                if (raw_count == 2'd2) begin
                    raw_count <= 0;
                    raw_write <= 1'b1;
                    raw_entry <= {9'd0, raw_now, raw_packed};
                end else begin
                    raw_count <= raw_count + 1'b1;
                    raw_packed <= {raw_now, raw_packed[17:9]};
                end
            end
        end

    wire        raw_empty;
    wire        raw_broken;
    wire [35:0] raw_head;
    reg         raw_pop;
    reg         raw_fetch;

    mdt_spy_fifo #(.WIDTH(36)) raw_fifo (
        .clk_write  (clk_lane_left),
        .rst_write  (rst_lane_left),
        .write      (raw_write),
        .write_data (raw_entry),
        .full       (raw_full),
        .clk_read   (clk_sys),
        .rst_read   (rst_sys),
        .read       (raw_pop),
        .read_data  (raw_head),
        .empty      (raw_empty),
        .read_resetting (raw_broken)
    );

    // Overflow flags into clk_sys
    reg [1:0] records_overflow_pipe, raw_overflow_pipe;

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            records_overflow_pipe <= 0;
            raw_overflow_pipe <= 0;
        end else begin
            records_overflow_pipe <= {records_overflow_pipe[0], records_overflow};
            raw_overflow_pipe <= {raw_overflow_pipe[0], raw_overflow};
        end

    assign records_overflow_sync = records_overflow_pipe[1];
    assign raw_overflow_sync = raw_overflow_pipe[1];

    // Record builder
    reg  [3:0]  slot_open;
    reg  [2:0]  slot_results [0:3];

    reg         write_pending;
    reg  [21:0] write_addr;
    reg  [31:0] write_data;

    localparam [3:0] B_IDLE = 4'd0, B_FETCH = 4'd1, B_DECODE = 4'd2, B_OPEN = 4'd3, B_HIT = 4'd4,
                     B_ADJUST = 4'd5, B_DONE = 4'd6, B_CHECK = 4'd7;

    reg  [3:0]  build;
    reg  [35:0] entry;
    reg  [2:0]  step;
    reg  [11:0] bcid_low, bcid_target;
    reg  [11:0] bcid_delta;
    reg  [17:0] d_sum;
    reg  [13:0] target_record;
    reg  [7:0]  target_count;
    reg  [3:0]  mask_left;
    reg  [1:0]  low_slot;
    reg  [1:0]  target;
    reg  [16:0] d_target;

    wire [1:0]  entry_kind = entry[35:34];
    wire [1:0]  entry_tag = entry[33:32];
    wire [1:0]  result_slot = entry[31:30];
    wire [12:0] bcid_step = {1'b0, bcid_low} - {1'b0, bcid_target};
    reg  [23:0] result_counts;
    integer m;

    wire [1:0]  lowest = entry[26] ? 2'd0 : entry[27] ? 2'd1 : entry[28] ? 2'd2 : 2'd3;

    reg [1:0] next_target;

    always @(*) begin
        next_target = 0;
        if (mask_left[0]) next_target = 2'd0;
        else if (mask_left[1]) next_target = 2'd1;
        else if (mask_left[2]) next_target = 2'd2;
        else next_target = 2'd3;
    end

    wire write_free = !write_pending || (mem_ack && mem_we);

    // Slot state in LUT RAM, record number and bcid per slot, hit count per slot and
    // chamber. It is not reset. Every entry is written at the open of its slot before it
    // is read, except the bcid of a lowest slot that was never opened in this capture.
    reg  [25:0] slot_info [0:3];
    reg  [7:0]  slot_count [0:15];
    reg  [1:0]  info_addr;
    reg  [3:0]  count_addr;
    reg         count_we;
    reg  [3:0]  count_waddr;
    wire        info_we = build == B_OPEN && write_free && entry_kind == 2'd1 && step == 3'd3;
    wire [25:0] info = slot_info[info_addr];
    wire [7:0]  count = slot_count[count_addr];
    wire [13:0] slot_record = info[25:12];
    wire [11:0] slot_bcid = info[11:0];

    integer k;
    initial begin
        for (k = 0; k < 4; k = k + 1) slot_info[k] = 0;
        for (k = 0; k < 16; k = k + 1) slot_count[k] = 0;
    end

    always @(*) begin
        info_addr = result_slot;
        count_addr = {result_slot, step[1:0]};
        if (build == B_ADJUST) begin
            info_addr = (step == 3'd0) ? low_slot : target;
            count_addr = {target, entry_tag};
        end
        count_we = 0;
        count_waddr = {target, entry_tag};
        if (build == B_OPEN && write_free && entry_kind == 2'd1 && step < 3'd3) begin
            count_we = 1'b1;
            count_waddr = {entry_tag, step[1:0]};
        end else if (build == B_ADJUST && mask_left != 0 && step >= 3'd5 && write_free && target_count != 8'd255)
            count_we = 1'b1;
    end

    always @(posedge clk_sys) begin
        if (info_we) slot_info[entry_tag] <= {records_started[13:0], entry[11:0]};
        if (count_we) slot_count[count_waddr] <= (build == B_OPEN) ? 8'd0 : target_count + 1'b1;
    end

    // Control and status
    wire control_write = spy_req && spy_we && spy_addr == 8'h00;

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            arm <= 0;
            kind <= 0;
            ring <= 0;
            lane <= 0;
            length <= 22'd1024;
            running <= 0;
            done <= 0;
            overflowed <= 0;
            restart <= 0;
            fill <= 0;
            records_started <= 0;
            raw_go <= 0;
            spy_ack <= 0;
            spy_rdata <= 0;
            slot_open <= 0;
            for (m = 0; m < 4; m = m + 1) begin
                slot_results[m] <= 0;
            end
            result_counts <= 0;
            bcid_low <= 0;
            bcid_target <= 0;
            bcid_delta <= 0;
            d_sum <= 0;
            target_record <= 0;
            target_count <= 0;
            write_pending <= 0;
            write_addr <= 0;
            write_data <= 0;
            build <= B_IDLE;
            entry <= 0;
            step <= 0;
            mask_left <= 0;
            low_slot <= 0;
            target <= 0;
            d_target <= 0;
            records_pop <= 0;
            raw_pop <= 0;
            raw_fetch <= 0;
        end else begin
            spy_ack <= spy_req;
            spy_rdata <= 0;
            records_pop <= 0;
            raw_pop <= 0;
            if (restart != 0) restart <= restart - 1'b1;
            if (mem_ack && mem_we) write_pending <= 0;

            // Register access
            if (spy_req)
                case (spy_addr)
                    8'h00: begin
                        spy_rdata <= {29'd0, ring, kind, arm};
                        if (spy_we) begin
                            arm <= spy_wdata[0];
                            kind <= spy_wdata[1];
                            ring <= spy_wdata[2];
                        end
                    end
                    8'h01: begin
                        spy_rdata <= {27'd0, lane};
                        if (spy_we && !running) lane <= (spy_wdata[4:0] > 5'd23) ? 5'd23 : spy_wdata[4:0];
                    end
                    8'h02: begin
                        spy_rdata <= {10'd0, length};
                        if (spy_we) length <= (|spy_wdata[31:22] || spy_wdata[21] && |spy_wdata[20:0]) ? 22'h200000 :
                                              (spy_wdata == 0) ? 22'd1 : spy_wdata[21:0];
                    end
                    8'h03: if (spy_we && running && kind) raw_go <= 1'b1;
                    8'h04: spy_rdata <= {28'd0, mem_ready, overflowed, done, running};
                    8'h05: spy_rdata <= fill;
                    8'h06: spy_rdata <= records_started;
                    default: ;
                endcase

            // A write of CONTROL starts a new capture or stops the running one
            if (control_write) begin
                running <= spy_wdata[0];
                done <= 0;
                overflowed <= 0;
                fill <= 0;
                records_started <= 0;
                raw_go <= 0;
                restart <= 4'd15;
                slot_open <= 0;
            end else if (running && restart == 0 && (overflow || kind && raw_broken || kind && fill[22:0] == {1'b0, length})) begin
                // A lane reset empties the raw FIFO, so the burst would have a gap
                running <= 0;
                done <= !overflow && !(kind && raw_broken);
                overflowed <= overflow || kind && raw_broken;
            end

            // Raw words, one every third cycle at most, which is twice the lane rate
            raw_fetch <= raw_pop;
            if (!control_write && !raw_empty && write_free && !raw_pop && !raw_fetch && build == B_IDLE &&
                (raw_enable && fill[22:0] < {1'b0, length} || restart != 0))
                raw_pop <= 1'b1;
            if (raw_fetch && restart == 0 && running && kind) begin
                write_pending <= 1'b1;
                write_addr <= {~fill[21], fill[20:0]};      // 0x200000 + fill
                write_data <= {5'd0, raw_head[26:0]};
                fill <= fill + 1'b1;
            end

            // Records
            case (build)
                B_IDLE:
                    if (!control_write && !records_empty && (!kind || restart != 0) && write_free && !raw_pop && !raw_fetch) begin
                        records_pop <= 1'b1;
                        build <= B_FETCH;
                    end

                B_FETCH: build <= B_DECODE;

                // The FIFO output comes straight from the EBR, so it is registered first
                B_DECODE: begin
                    entry <= records_head;
                    step <= 0;
                    build <= B_CHECK;
                end

                B_CHECK: begin
                    build <= (entry_kind == 2'd0) ? B_HIT : B_OPEN;
                    if (entry_kind == 2'd1 && !ring && records_started == RECORD_SLOTS) begin
                        build <= B_IDLE;
                        running <= 0;
                        done <= 1'b1;
                    end
                    if (!running || restart != 0 || entry_kind == 2'd0 && entry[29:26] == 0)
                        build <= B_IDLE;
                end

                // Opens and result halves, one SDRAM word per step
                B_OPEN: if (write_free) begin
                    write_pending <= 1'b1;
                    step <= step + 1'b1;
                    build <= B_IDLE;
                    if (entry_kind == 2'd1) begin
                        write_addr <= {1'b0, records_started[13:0], 5'd0, step[1:0]};
                        case (step[1:0])
                            2'd0: write_data <= {8'h5C, 6'd0, entry_tag, 4'd0, entry[11:0]};
                            2'd1: write_data <= {16'd0, entry[27:12]};
                            2'd2: write_data <= records_started;
                            default: write_data <= 0;
                        endcase
                        if (step == 3'd3) begin
                            slot_open[entry_tag] <= 1'b1;
                            slot_results[entry_tag] <= 0;
                            records_started <= records_started + 1'b1;
                        end else
                            build <= B_OPEN;
                    end else if (slot_open[result_slot]) begin
                        if (entry_kind == 2'd2) begin
                            write_addr <= {1'b0, slot_record, 3'd0, {1'b0, entry_tag} + 3'd2, 1'b0};
                            write_data <= {entry[27:0], 4'd0};
                        end else if (step == 3'd0) begin
                            write_addr <= {1'b0, slot_record, 3'd0, {1'b0, entry_tag} + 3'd2, 1'b1};
                            write_data <= {16'd0, entry[15:0]};
                            slot_results[result_slot] <= slot_results[result_slot] | (3'd1 << entry_tag);
                            if ((slot_results[result_slot] | (3'd1 << entry_tag)) == 3'b111) begin
                                build <= B_DONE;
                                step <= 0;
                            end
                        end
                    end else
                        write_pending <= 0;
                end

                // Last word of a record: complete flag and hit counts
                // Counts of chambers 0 to 2 first, one per cycle
                B_DONE:
                    if (step != 3'd3) begin
                        result_counts <= {count, result_counts[23:8]};
                        step <= step + 1'b1;
                    end else if (write_free) begin
                        write_pending <= 1'b1;
                        write_addr <= {1'b0, slot_record, 7'd3};
                        write_data <= {1'b1, 7'd0, result_counts};
                        slot_open[result_slot] <= 0;
                        fill <= fill + 1'b1;
                        build <= B_IDLE;
                    end

                // Hits, once for every open slot in the mask
                B_HIT: begin
                    mask_left <= entry[29:26] & slot_open;
                    low_slot <= lowest;
                    build <= B_ADJUST;
                end

                // d of the lowest slot moved to the target slot's crossing, modulo one orbit
                B_ADJUST:
                    if (mask_left == 0)
                        build <= B_IDLE;
                    else begin
                        step <= step + 1'b1;
                        case (step)
                            3'd0: begin
                                target <= next_target;
                                bcid_low <= slot_bcid;
                            end
                            3'd1: begin
                                bcid_target <= slot_bcid;
                                target_record <= slot_record;
                                target_count <= count;
                            end
                            3'd2: bcid_delta <= bcid_step[12] ? bcid_step[11:0] + 12'd3564 : bcid_step[11:0];
                            3'd3: d_sum <= {1'b0, entry[16:0]} + {1'b0, bcid_delta, 5'd0};
                            3'd4: d_target <= (d_sum >= 18'd114048) ? d_sum[16:0] - 17'd114048 : d_sum[16:0];
                            default:
                                if (write_free) begin
                                    if (target_count < 8'd32) begin
                                        write_pending <= 1'b1;
                                        write_addr <= {1'b0, target_record, {entry_tag, target_count[4:0]} + 7'd16};
                                        write_data <= {3'd0, entry[25:17], 3'd0, d_target};
                                    end
                                    mask_left[target] <= 0;
                                    step <= 0;
                                end else
                                    step <= step;
                        endcase
                    end

                default: build <= B_IDLE;
            endcase

            if (control_write) build <= B_IDLE;
        end

    // SDRAM port: readout first, then capture writes
    reg         read_active;
    reg  [21:0] read_next;
    reg  [8:0]  read_issue;
    reg  [8:0]  read_back;

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            read_active <= 0;
            read_next <= 0;
            read_issue <= 0;
            read_back <= 0;
            mem_req <= 0;
            mem_we <= 0;
            mem_addr <= 0;
            mem_wdata <= 0;
            rd_valid <= 0;
            rd_data <= 0;
            rd_done <= 0;
        end else begin
            rd_valid <= mem_rvalid && read_active;
            rd_data <= mem_rdata;
            rd_done <= 0;

            if (rd_req && !read_active) begin
                read_active <= 1'b1;
                read_next <= rd_addr[21:0];
                read_issue <= rd_len;
                read_back <= rd_len;
                if (!mem_ready || rd_len == 0) begin
                    read_active <= 0;
                    rd_done <= 1'b1;
                end
            end

            if (read_active && mem_rvalid) begin
                read_back <= read_back - 1'b1;
                if (read_back == 9'd1) begin
                    read_active <= 0;
                    rd_done <= 1'b1;
                end
            end

            if (mem_req && mem_ack) begin
                mem_req <= 0;
                if (!mem_we) begin
                    read_next <= read_next + 1'b1;
                    read_issue <= read_issue - 1'b1;
                end
            end else if (!mem_req && mem_ready) begin
                if (read_active && read_issue != 0) begin
                    mem_req <= 1'b1;
                    mem_we <= 0;
                    mem_addr <= read_next;
                end else if (write_pending) begin
                    mem_req <= 1'b1;
                    mem_we <= 1'b1;
                    mem_addr <= write_addr;
                    mem_wdata <= write_data;
                end
            end
        end

    wire unused = &{1'b0, rd_addr[23:22], records_head[25:0] == 0, raw_head[35:27], records_broken};

endmodule
