// Spy capture into SDRAM and its readout.
// Record capture writes one FIFO row per clk_proc cycle with the region open or an
// engine result and the matched words of all three chambers, and builds one 128-word
// record per region in SDRAM from clk_sys. Raw capture packs three characters of one
// lane per word in the left lane clock and streams them through a second FIFO.
// Nothing here ever holds up the trigger path. A full FIFO stops the capture instead.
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
    input  wire [11:0]    hit_valid,            // matched hit stream of each engine, may be set for the slot of rgn_open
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

    // Rows
    // A row holds what one clk_proc cycle brings: for each chamber the slot mask of its
    // matched word with the tube and d of the lowest slot, and in its side field either
    // the region open or one engine result.
    wire [89:0] chamber_fields;

    // The matcher holds back the previous region's hit of a slot in the cycle
    // of its open. Its flags reach the spy before that mask, which is applied
    // here from the spy's own rgn_open, to keep the path from the open through
    // the matcher off the row write.
    wire [3:0]  opening = rgn_open ? 4'd1 << rgn_slot : 4'd0;
    wire [11:0] hit_taken = hit_valid & ~{3{opening}};

    genvar g;
    generate
        for (g = 0; g < 3; g = g + 1) begin : chamber_row
            wire [3:0] mask = hit_taken[4*g +: 4];
            assign chamber_fields[30*g +: 30] =
                mask[0] ? {mask, hit_tube[36*g +: 9], hit_d[68*g +: 17]} :
                mask[1] ? {mask, hit_tube[36*g + 9 +: 9], hit_d[68*g + 17 +: 17]} :
                mask[2] ? {mask, hit_tube[36*g + 18 +: 9], hit_d[68*g + 34 +: 17]} :
                          {mask, hit_tube[36*g + 27 +: 9], hit_d[68*g + 51 +: 17]};
        end
    endgenerate

    // Results wait as one pending bit per engine and are read from the engine outputs
    // when the side field is free. The engine holds its result only until the next open
    // of its slot, so a result still waiting then is dropped and its record stays
    // incomplete. An engine may still report the region it drops in the cycle of the
    // open or the three after it. Such a result is ignored, as in the trigger.
    reg  [11:0] pending;
    wire [11:0] pick = rgn_open ? 12'd0 : pending & (~pending + 1'b1);
    wire [48*13-1:0] result_chain;

    assign result_chain[47:0] = 48'd0;
    generate
        for (g = 0; g < 12; g = g + 1) begin : engine_pick
            localparam [3:0] ENGINE = g;
            assign result_chain[48*(g + 1) +: 48] = result_chain[48*g +: 48] |
                ({48{pick[g]}} & {ENGINE, res_intercept[16*g +: 16], res_slope[12*g +: 12],
                                  res_chi2[8*g +: 8], res_hits[5*g +: 5], res_quality[3*g +: 3]});
        end
    endgenerate

    wire [47:0] result_now = result_chain[48*12 +: 48];
    wire [47:0] side = result_now | (rgn_open ? {2'd0, rgn_slot, rgn_slope, 16'd0, rgn_bcid} : 48'd0);
    wire [139:0] row_in = {rgn_open, pick != 0, side, chamber_fields};

    wire         records_full;
    reg          records_overflow;
    wire         row_any = rgn_open || hit_valid != 0 || pending != 0;
    wire         row_write = capture && !records_overflow && row_any;

    // Rows are registered once before the FIFO. A staged row that finds the
    // FIFO full stops the capture, and the row behind it is dropped too.
    reg          row_staged;
    reg  [139:0] row_stage;
    wire         row_store = row_staged && !records_overflow;

    always @(posedge clk_proc or posedge rst_proc)
        if (rst_proc) row_staged <= 0;
        else row_staged <= row_write;

    always @(posedge clk_proc)
        row_stage <= row_in;

    // Slot guard, the open cycle and the three after it
    reg  [11:0] guard_history;
    wire [3:0]  guard = opening | guard_history[3:0] | guard_history[7:4] | guard_history[11:8];

    always @(posedge clk_proc or posedge rst_proc)
        if (rst_proc) guard_history <= 0;
        else guard_history <= {guard_history[7:0], opening};

    always @(posedge clk_proc or posedge rst_proc)
        if (rst_proc) begin
            pending <= 0;
            records_overflow <= 0;
        end else if (!capture) begin
            pending <= 0;
            records_overflow <= 0;
        end else begin
            pending <= (pending & ~(row_write ? pick : 12'd0) & ~{3{opening}}) |
                       (res_valid & ~{3{guard}});
            if (row_store && records_full)
                records_overflow <= 1'b1;
        end

    wire         records_empty;
    wire         records_broken;        // unused, a cut record shows itself as incomplete
    wire [139:0] records_head;
    reg          records_pop;

    // Only 128 of the 512 rows are used, so that a flood of matched words stops the
    // capture soon after the SDRAM falls behind
    mdt_spy_fifo #(.WIDTH(140), .DEPTH_BITS(9), .WRITE_STAGE(1)) records_fifo (
        .clk_write  (clk_proc),
        .rst_write  (rst_proc),
        .write      (row_store),
        .write_data (row_stage),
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

    localparam [2:0] B_IDLE = 3'd0, B_FETCH = 3'd1, B_LOAD = 3'd2, B_OPEN = 3'd3, B_PLAN = 3'd4,
                     B_HIT = 3'd5, B_RESULT = 3'd6, B_DONE = 3'd7;

    reg  [2:0]  build;
    reg  [2:0]  step;
    reg  [11:0] work;
    reg  [1:0]  chamber;
    reg  [1:0]  target;
    reg  [11:0] bcid_low, bcid_target;
    reg  [11:0] bcid_delta;
    reg  [17:0] d_sum;
    reg  [13:0] target_record;
    reg  [7:0]  target_count;
    reg  [16:0] d_target;
    reg  [8:0]  tube;
    reg         popped;
    reg  [23:0] result_counts;
    integer m;

    // The FIFO output holds the row until the next pop. It comes late from the EBR,
    // so the result flag and the side field are registered when the row is loaded.
    wire        row_open = records_head[139];
    reg  [48:0] row_held;
    wire        row_result = row_held[48];
    wire [1:0]  side_chamber = row_held[47:46];
    wire [1:0]  side_slot = row_held[45:44];
    wire [15:0] side_high = row_held[43:28];
    wire [27:0] result_high = row_held[43:16];
    wire [15:0] result_low = row_held[15:0];
    wire [11:0] open_bcid = row_held[11:0];

    // Lowest slot of each chamber's mask, registered with the chamber it belongs to
    function [1:0] lowest;
        input [2:0] mask;
        lowest = mask[0] ? 2'd0 : mask[1] ? 2'd1 : mask[2] ? 2'd2 : 2'd3;
    endfunction

    wire [5:0]  row_lowest = {lowest(records_head[88:86]), lowest(records_head[58:56]), lowest(records_head[28:26])};
    reg  [5:0]  lowest_held;
    reg  [1:0]  low_slot;

    // Next chamber and slot to write a hit for
    function [3:0] first_of;
        input [11:0] bits;
        integer w;
        begin
            first_of = 0;
            for (w = 11; w >= 0; w = w - 1)
                if (bits[w]) first_of = w[3:0];
        end
    endfunction

    wire [11:0] row_work = {records_head[89:86] & slot_open, records_head[59:56] & slot_open,
                            records_head[29:26] & slot_open};
    wire [3:0]  work_next = first_of(work);
    wire [1:0]  work_low = lowest_held[2*work_next[3:2] +: 2];
    wire        work_single = (work & ~(12'd1 << work_next)) == 0;
    wire        work_last = work == (12'd1 << {chamber, target});

    // Fields of the chosen chamber
    wire [25:0] fields = (work_next[3:2] == 2'd0) ? records_head[25:0] :
                         (work_next[3:2] == 2'd1) ? records_head[55:30] : records_head[85:60];
    wire [16:0] field_d = fields[16:0];
    wire [8:0]  field_tube = fields[25:17];

    wire [12:0] bcid_step = {1'b0, bcid_low} - {1'b0, bcid_target};
    wire        write_free = !write_pending || (mem_ack && mem_we);

    // Slot state in LUT RAM, record number and bcid per slot, hit count per slot and
    // chamber. It is not reset. Every entry is written at the open of its slot before it
    // is read, except the bcid of a lowest slot that was never opened in this capture.
    reg  [25:0] slot_info [0:3];
    reg  [7:0]  slot_count [0:15];
    reg  [1:0]  info_addr;
    reg  [3:0]  count_addr;
    reg         count_we;
    reg  [3:0]  count_waddr;
    wire        info_we = build == B_OPEN && write_free && step == 3'd3;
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
        info_addr = target;
        count_addr = {target, step[1:0]};
        if (build == B_HIT) begin
            info_addr = (step == 3'd0) ? work_next[1:0] : low_slot;
            count_addr = {work_next[1:0], work_next[3:2]};
        end
        count_we = 0;
        count_waddr = {target, chamber};
        if (build == B_OPEN && write_free && step < 3'd3) begin
            count_we = 1'b1;
            count_waddr = {side_slot, step[1:0]};
        end else if (build == B_HIT && step == 3'd6 && write_free && target_count != 8'd255)
            count_we = 1'b1;
    end

    always @(posedge clk_sys) begin
        if (info_we) slot_info[side_slot] <= {records_started[13:0], open_bcid};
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
            for (m = 0; m < 4; m = m + 1)
                slot_results[m] <= 0;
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
            step <= 0;
            work <= 0;
            chamber <= 0;
            target <= 0;
            low_slot <= 0;
            lowest_held <= 0;
            row_held <= 0;
            d_target <= 0;
            tube <= 0;
            popped <= 0;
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
                        if (spy_we && !running) lane <= (spy_wdata > 32'd23) ? 5'd23 : spy_wdata[4:0];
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

            // Records, one row at a time: the open, the hits, then the result
            case (build)
                B_IDLE:
                    if (!control_write && !records_empty && (!kind || restart != 0) && write_free && !raw_pop && !raw_fetch) begin
                        records_pop <= 1'b1;
                        build <= B_FETCH;
                    end

                B_FETCH: build <= B_LOAD;

                B_LOAD: begin
                    step <= 0;
                    work <= row_work;
                    lowest_held <= row_lowest;
                    row_held <= records_head[138:90];
                    if (!running || restart != 0)
                        build <= B_IDLE;
                    else
                        build <= row_open ? B_OPEN : B_HIT;
                end

                // Words 0 to 3 of a new record, unless the record area is full
                B_OPEN: if (step == 3'd0 && !ring && records_started == RECORD_SLOTS) begin
                    build <= B_IDLE;
                    running <= 0;
                    done <= 1'b1;
                end else if (write_free) begin
                    write_pending <= 1'b1;
                    write_addr <= {1'b0, records_started[13:0], 5'd0, step[1:0]};
                    step <= step + 1'b1;
                    case (step[1:0])
                        2'd0: write_data <= {8'h5C, 6'd0, side_slot, 4'd0, open_bcid};
                        2'd1: write_data <= {16'd0, side_high};
                        2'd2: write_data <= records_started;
                        default: write_data <= 0;
                    endcase
                    if (step == 3'd3) begin
                        slot_open[side_slot] <= 1'b1;
                        slot_results[side_slot] <= 0;
                        records_started <= records_started + 1'b1;
                        build <= B_PLAN;
                    end
                end

                // Every open slot in the mask of each chamber gets the hit
                B_PLAN: begin
                    work <= row_work;
                    lowest_held <= row_lowest;
                    step <= 0;
                    build <= B_HIT;
                end

                // d of the lowest slot moved to the target slot's crossing, modulo one orbit.
                // The lowest slot itself takes d as it is.
                B_HIT:
                    if (work == 0) begin
                        step <= 0;
                        build <= row_result ? B_RESULT : B_IDLE;
                    end else begin
                        step <= step + 1'b1;
                        case (step)
                            // Target chosen and its slot state read in one step
                            3'd0: begin
                                chamber <= work_next[3:2];
                                target <= work_next[1:0];
                                low_slot <= work_low;
                                bcid_target <= slot_bcid;
                                target_record <= slot_record;
                                target_count <= count;
                                d_target <= field_d;
                                tube <= field_tube;
                                step <= (work_low == work_next[1:0]) ? 3'd6 : 3'd2;

                                // A row that ends with this write lets the next one be fetched now
                                if (work_low == work_next[1:0] && work_single && !row_result && !records_empty &&
                                    !control_write && !kind) begin
                                    records_pop <= 1'b1;
                                    popped <= 1'b1;
                                end
                            end
                            3'd2: bcid_low <= slot_bcid;
                            3'd3: bcid_delta <= bcid_step[12] ? bcid_step[11:0] + 12'd3564 : bcid_step[11:0];
                            3'd4: d_sum <= {1'b0, d_target} + {1'b0, bcid_delta, 5'd0};
                            3'd5: d_target <= (d_sum >= 18'd114048) ? d_sum[16:0] - 17'd114048 : d_sum[16:0];
                            default:
                                if (write_free) begin
                                    if (target_count < 8'd32) begin
                                        write_pending <= 1'b1;
                                        write_addr <= {1'b0, target_record, {chamber, target_count[4:0]} + 7'd16};
                                        write_data <= {3'd0, tube, 3'd0, d_target};
                                    end
                                    work[{chamber, target}] <= 0;
                                    step <= 0;
                                    popped <= 0;
                                    if (work_last)
                                        build <= popped ? B_LOAD : row_result ? B_RESULT : B_IDLE;
                                end else
                                    step <= step;
                        endcase
                    end

                // Segment words of the result, if its slot is open
                B_RESULT:
                    if (step == 3'd0) begin
                        chamber <= side_chamber;
                        target <= side_slot;
                        step <= 3'd1;
                        if (!slot_open[side_slot])
                            build <= B_IDLE;
                    end else if (write_free) begin
                        write_pending <= 1'b1;
                        step <= step + 1'b1;
                        if (step == 3'd1) begin
                            write_addr <= {1'b0, slot_record, 3'd0, {1'b0, chamber} + 3'd2, 1'b0};
                            write_data <= {result_high, 4'd0};
                        end else begin
                            write_addr <= {1'b0, slot_record, 3'd0, {1'b0, chamber} + 3'd2, 1'b1};
                            write_data <= {16'd0, result_low};
                            slot_results[target] <= slot_results[target] | (3'd1 << chamber);
                            step <= 0;
                            build <= ((slot_results[target] | (3'd1 << chamber)) == 3'b111) ? B_DONE : B_IDLE;
                        end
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
                        slot_open[target] <= 0;
                        fill <= fill + 1'b1;
                        step <= 0;
                        build <= B_IDLE;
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

    wire unused = &{1'b0, rd_addr[23:22], raw_head[35:27], records_broken};

endmodule
