// Pretrigger decoder, slot scheduler and fixed-latency segment output.
// Each pretrigger frame is stamped in UI at its K27.7, given the lowest free slot
// when its CRC checks, and queued for release on output lanes 3p + c exactly
// 768 UI later. Its slope goes through the region setup (S, U) and then with the
// slot across to the processing clock, where the region table has been read
// meanwhile from the frame's record, and the region is opened. Engine results come back with a sequence tag, and whatever is
// there at the release time goes out, with quality 5 or 6 standing in.
module mdt_trigger #(
    // must equal RX_LATENCY of mdt_lane_rx
    parameter PT_RX_LATENCY = 9
) (
    input  wire         clk_eclk,       // 240 MHz edge clock of the right banks
    input  wire         clk_lane,       // 120 MHz right lane clock
    input  wire         rst_lane,
    input  wire [1:0]   pt_in,          // pretrigger lanes, from the LVDS input buffers
    output wire [5:0]   seg_out,        // segment lanes, to the LVDS output buffers (ODDRX2F inside)

    input  wire         clk_proc,
    input  wire         rst_proc,
    input  wire         cfg_valid,      // configuration copied from the system domain
    input  wire [3:0]   cfg_bank,       // active banks after reset: chambers 0 to 2, region table
    input  wire [3:0]   swap_req,       // level, proc domain
    output wire [3:0]   swap_ack,       // pulse, proc domain
    output wire [3:0]   bank,           // current active banks

    // region to matchers and engines
    output wire         rgn_open,
    output wire [1:0]   rgn_slot,
    output wire [3:0]   rgn_open_next,  // rgn_open of slot s in the next cycle, in bit s
    output wire [11:0]  rgn_bcid,
    output wire [15:0]  rgn_slope,
    output wire [16:0]  rgn_s,
    output wire [15:0]  rgn_u,
    output wire [26:0]  rgn_tube_lo,    // chamber c in [9*c +: 9]
    output wire [26:0]  rgn_tube_hi,
    output wire [53:0]  rgn_yref,       // chamber c in [18*c +: 18]

    // results of the twelve engines, engine 4*c + slot
    input  wire [11:0]  res_valid,
    input  wire [191:0] res_intercept,
    input  wire [143:0] res_slope,
    input  wire [95:0]  res_chi2,
    input  wire [59:0]  res_hits,
    input  wire [35:0]  res_quality,

    // region table port, system clock
    input  wire         clk_sys,
    input  wire         tbl_we,
    input  wire         tbl_bank,
    input  wire [10:0]  tbl_addr,       // 512 c + 2 region + word
    input  wire [31:0]  tbl_wdata,
    output wire [31:0]  tbl_rdata,

    // monitor pulses, clk_lane unless noted
    output wire [1:0]   ev_frame,
    output wire [1:0]   ev_crc_err,
    output wire [1:0]   ev_code_err,
    output wire         ev_no_slot,
    output wire         ev_not_finished,
    output wire         ev_sent,
    output wire [1:0]   pt_locked
);

// Release offset from the pretrigger stamp to the selection of the segment
// K27.7, in UI. TX_CYCLES covers the selection register, the encoder and the
// gearbox register. IO_UI is the IDDRX2F capture position minus the ODDRX2F
// output position of one clk_lane word, taken from the ECP5 cell models.
localparam integer TX_CYCLES  = 3;
localparam integer IO_UI      = -8;
localparam integer RELEASE_UI = 768 - 4 * TX_CYCLES + IO_UI;

// Lane time runs from configuration on, through rst_lane, because the idle
// stream of the segment lanes is placed by it.
/* verilator lint_off PROCASSINIT */
reg [8:0] lane_time = 9'd0;
reg [2:0] lane_phase = 3'd0;
/* verilator lint_on PROCASSINIT */
always @(posedge clk_lane) begin
    lane_time  <= lane_time + 9'd1;
    lane_phase <= (lane_phase == 3'd4) ? 3'd0 : lane_phase + 3'd1;
end

// pretrigger receivers
wire [1:0]  frame_ok;
wire [1:0]  frame_bad;
wire [23:0] frame_bcid;
wire [15:0] frame_region;
wire [17:0] frame_release;
wire [1:0]  slope_valid;
wire [31:0] slope;
wire [7:0]  grid_phase;

// Both receivers share one 8b/10b table in block RAM, one port each. Each
// receiver is built here from the lane path and tuner of the lane design, with
// the decode stage of mdt_lane_rx retimed around the block RAM read, so that a
// character still comes out PT_RX_LATENCY cycles after its word was captured.
wire [19:0] table_code;
wire [35:0] table_entry;

mdt_8b10b_table #(.BLOCK_RAM(1)) decode_table (
    .clk     (clk_lane),
    .code_a  (table_code[9:0]),
    .code_b  (table_code[19:10]),
    .entry_a (table_entry[17:0]),
    .entry_b (table_entry[35:18])
);

// One tap-scan tuner serves both lanes, as in the chamber receivers. Both
// lanes leave rst_lane together and scan in one round. The second lane's park
// move is evaluated four cycles after the first lane's, and a lane that asks
// for a scan while the other is in a round waits for the round to end.
wire       miss_tick;
wire [1:0] scan_request_all;
wire [1:0] scan_start_all;
wire       dwell;
wire       judge;
wire       step;
wire [1:0] judged_good_all;
wire [7:0] judged_phase_all;
wire [1:0] park_load_all;
wire [6:0] park_steps;
wire [1:0] restart_all;

mdt_lane_tuner #(.LANES(2)) tuner (
    .clk_lane     (clk_lane),
    .rst_lane     (rst_lane),
    .miss_tick    (miss_tick),
    .scan_request (scan_request_all),
    .scan_start   (scan_start_all),
    .dwell        (dwell),
    .judge        (judge),
    .step         (step),
    .judged_good  (judged_good_all),
    .judged_phase (judged_phase_all),
    .park_load    (park_load_all),
    .park_steps   (park_steps),
    .restart      (restart_all)
);

genvar p;
generate
    for (p = 0; p < 2; p = p + 1) begin : pt
        wire       chr_valid;
        wire [7:0] chr_data;
        wire       chr_k;
        wire       chr_code_err;
        wire       chr_disp_err;
        wire [1:0] chr_start;
        wire       aligned;
        wire [6:0] tap;
        reg  [1:0] pin_ui;
        /* verilator lint_off UNUSEDSIGNAL */
        // realignments are counted by the lane monitors, not here
        wire       ev_realign;
        /* verilator lint_on UNUSEDSIGNAL */

        // The IDDRX2F samples a bit tap x 25 ps after it reaches the pin plus
        // about half a UI, since the tuning parks in the middle of the eye.
        // Rounded to whole UI that is 1 below tap 84 (2100 ps) and 2 from there.
        // The compare is written out in gates, so that it needs no carry chain.
        always @(posedge clk_lane)
            pin_ui <= (tap[6] && (tap[5] || (tap[4] && (tap[3] || tap[2])))) ? 2'd2 : 2'd1;

        // lane path, connected to the shared tuner as in mdt_lane_rx
        wire       scan_request;
        wire       scan_start;
        wire       judged_good;
        wire [3:0] judged_phase;
        wire       park_load;
        wire       restart;
        wire       cut_valid;
        wire [9:0] cut_code;
        wire [1:0] cut_start;
        wire       cut_suspect;
        wire       cut_first;

        assign scan_request_all[p]     = scan_request;
        assign scan_start              = scan_start_all[p];
        assign judged_good_all[p]      = judged_good;
        assign judged_phase_all[4*p +: 4] = judged_phase;
        assign park_load               = park_load_all[p];
        assign restart                 = restart_all[p];

        mdt_lane_path path (
            .clk_eclk     (clk_eclk),
            .clk_lane     (clk_lane),
            .rst_lane     (rst_lane),
            .pad_in       (pt_in[p]),
            .miss_tick    (miss_tick),
            .scan_request (scan_request),
            .scan_start   (scan_start),
            .dwell        (dwell),
            .judge        (judge),
            .step         (step),
            .judged_good  (judged_good),
            .judged_phase (judged_phase),
            .park_load    (park_load),
            .park_steps   (park_steps),
            .restart      (restart),
            .cut_valid    (cut_valid),
            .cut_code     (cut_code),
            .cut_start    (cut_start),
            .cut_suspect  (cut_suspect),
            .cut_first    (cut_first),
            .aligned      (aligned),
            .ev_realign   (ev_realign),
            .tap          (tap)
        );

        // Decode, four cycles from the cut as in mdt_lane_rx. The block RAM
        // takes the place of the table register, and its entry is registered
        // once more because it comes late in the cycle.
        reg        char_valid;
        reg  [9:0] char_code;
        reg        read_valid;
        reg        look_valid;
        reg        out_valid;
        reg  [13:0] look_entry;
        reg  [7:0] out_data;
        reg        out_k;
        reg        out_code_err;
        reg        out_disp_err;
        reg        rd;
        reg  [7:0] start_pipe;
        reg  [2:0] suspect_pipe;
        reg  [2:0] first_pipe;

        assign table_code[10*p +: 10] = char_code;

        // bits 14 and up are the chamber receiver's
        /* verilator lint_off UNUSEDSIGNAL */
        wire [17:0] entry = table_entry[18*p +: 18];
        /* verilator lint_on UNUSEDSIGNAL */

        always @(posedge clk_lane) begin
            char_valid     <= cut_valid;
            char_code      <= cut_code;
            read_valid     <= char_valid && !rst_lane;
            look_valid     <= read_valid && !rst_lane;
            out_valid      <= look_valid && !rst_lane;
            look_entry     <= entry[13:0];
            start_pipe     <= {start_pipe[5:0], cut_start};
            suspect_pipe   <= {suspect_pipe[1:0], cut_suspect};
            first_pipe     <= {first_pipe[1:0], cut_first};
        end

        // The checks of mdt_lane_decode are made before the output register,
        // so the frame receiver starts from flip-flops. K28.1 belongs to the
        // chamber lanes and is a code error here. The running disparity
        // is stale after a new boundary, so the first character behind one is
        // not judged on it, and a wrong code still sets the disparity it carries.
        wire k_known = look_entry[7:0] == 8'hBC || look_entry[7:0] == 8'hFB;

        always @(posedge clk_lane) begin
            if (rst_lane)
                rd <= 1'b0;
            else if (look_valid && (look_entry[12] || look_entry[13]))
                rd <= look_entry[12];

            out_data     <= look_entry[7:0];
            out_k        <= look_entry[8];
            out_code_err <= look_entry[9] || (look_entry[8] && !k_known) || suspect_pipe[2];
            out_disp_err <= (rd ? look_entry[10] : look_entry[11]) && !first_pipe[2];
        end

        assign chr_valid    = out_valid;
        assign chr_data     = out_data;
        assign chr_k        = out_k;
        assign chr_code_err = out_code_err;
        assign chr_disp_err = out_disp_err;
        assign chr_start    = start_pipe[7:6];

        mdt_trigger_frame_rx #(
            .RX_LATENCY (PT_RX_LATENCY),
            .RELEASE_UI (RELEASE_UI - 8),       // two cycles ahead, for the due flag
            .GRID_UI    (RELEASE_UI % 10)
        ) frame (
            .clk_lane     (clk_lane),
            .rst_lane     (rst_lane),
            .lane_time    (lane_time),
            .lane_phase   (lane_phase),
            .chr_valid    (chr_valid),
            .chr_data     (chr_data),
            .chr_k        (chr_k),
            .chr_code_err (chr_code_err),
            .chr_disp_err (chr_disp_err),
            .chr_start    (chr_start),
            .aligned      (aligned),
            .pin_ui       (pin_ui),
            .grid_phase   (grid_phase[4*p +: 4]),
            .slope_valid  (slope_valid[p]),
            .slope        (slope[16*p +: 16]),
            .frame_ok     (frame_ok[p]),
            .frame_bad    (frame_bad[p]),
            .frame_bcid   (frame_bcid[12*p +: 12]),
            .frame_region (frame_region[8*p +: 8]),
            .frame_release(frame_release[9*p +: 9]),
            .code_err     (ev_code_err[p])
        );

        assign pt_locked[p] = aligned;

`ifndef SYNTHESIS
        // The stamp counts back by PT_RX_LATENCY, so every simulation runs
        // mdt_lane_rx beside this receiver on the same pin and stops when the
        // two differ in a character. The shared tuner can park the second lane
        // a few cycles after its reference, so characters are compared once
        // both have been aligned on the same tap for 31 cycles, and a
        // difference in alignment or tap may last 4096 cycles at most.
        wire       check_valid;
        wire [7:0] check_data;
        wire       check_k;
        wire       check_code_err;
        wire       check_disp_err;
        wire [1:0] check_start;
        wire       check_aligned;
        wire [6:0] check_tap;
        /* verilator lint_off UNUSEDSIGNAL */
        wire       check_realign;
        /* verilator lint_on UNUSEDSIGNAL */

        mdt_lane_rx reference (
            .clk_eclk     (clk_eclk),
            .clk_lane     (clk_lane),
            .rst_lane     (rst_lane),
            .pad_in       (pt_in[p]),
            .chr_valid    (check_valid),
            .chr_data     (check_data),
            .chr_k        (check_k),
            .chr_code_err (check_code_err),
            .chr_disp_err (check_disp_err),
            .chr_start    (check_start),
            .aligned      (check_aligned),
            .ev_realign   (check_realign),
            .tap          (check_tap)
        );

        initial begin
            if (reference.RX_LATENCY != PT_RX_LATENCY) begin
                $display("ERROR mdt_trigger: PT_RX_LATENCY %0d differs from mdt_lane_rx RX_LATENCY %0d",
                         PT_RX_LATENCY, reference.RX_LATENCY);
                $finish;
            end
        end

        /* verilator lint_off PROCASSINIT */
        reg [4:0]  together = 5'd0;
        reg [11:0] apart = 12'd0;
        /* verilator lint_on PROCASSINIT */
        wire       same = aligned && check_aligned === 1'b1 && check_tap === tap;

        always @(posedge clk_lane) begin
            together <= !same ? 5'd0 : together + {4'd0, together != 5'd31};
            apart    <= (check_aligned === aligned && check_tap === tap) ? 12'd0 : apart + 12'd1;

            if (apart == 12'd4095 ||
                (together == 5'd31 && (check_valid !== chr_valid ||
                 // the reference accepts the K28.1 of a chamber lane
                 (chr_valid && {check_data, check_k, check_code_err || (check_k && check_data == 8'h3C), check_disp_err, check_start} !==
                               {chr_data, chr_k, chr_code_err, chr_disp_err, chr_start})))) begin
                $display("ERROR mdt_trigger: pretrigger lane %0d receiver differs from mdt_lane_rx at %0t",
                         p, $time);
                $finish;
            end
        end
`endif
    end
endgenerate

assign ev_frame   = frame_ok;
assign ev_crc_err = frame_bad;

// slot allocation, lane 0 first
reg  [3:0] busy;
reg  [3:0] seq_count;
wire [1:0] release_valid;
wire [1:0] release_no_slot;
wire [3:0] release_slot;
wire [1:0] release_late;

// a released slot is free from the cycle after release_valid
reg  [3:0] freed;
always @(posedge clk_lane)
    freed <= rst_lane ? 4'd0 :
             ((release_valid[0] && !release_no_slot[0]) ? (4'd1 << release_slot[1:0]) : 4'd0) |
             ((release_valid[1] && !release_no_slot[1]) ? (4'd1 << release_slot[3:2]) : 4'd0);

wire [3:0] taken0 = busy & ~freed;

function [2:0] lowest_free;     // {found, slot}
    input [3:0] taken;
    begin
        casez (taken)
            4'b???0: lowest_free = 3'b100;
            4'b??01: lowest_free = 3'b101;
            4'b?011: lowest_free = 3'b110;
            4'b0111: lowest_free = 3'b111;
            default: lowest_free = 3'b000;
        endcase
    end
endfunction

wire [2:0] pick0  = frame_ok[0] ? lowest_free(taken0) : 3'b000;
wire [3:0] taken1 = taken0 | (pick0[2] ? (4'd1 << pick0[1:0]) : 4'd0);
wire [2:0] pick1  = frame_ok[1] ? lowest_free(taken1) : 3'b000;
wire [3:0] taken  = taken1 | (pick1[2] ? (4'd1 << pick1[1:0]) : 4'd0);
wire [3:0] seq0   = seq_count;
wire [3:0] seq1   = seq_count + {3'd0, pick0[2]};

always @(posedge clk_lane) begin
    if (rst_lane) begin
        busy      <= 4'd0;
        seq_count <= 4'd0;
    end else begin
        busy      <= taken;
        seq_count <= seq1 + {3'd0, pick1[2]};
    end
end

// region setup, then across to the processing clock
wire        setup_valid;
wire [15:0] setup_slope;
wire [16:0] setup_s;
wire [15:0] setup_quotient;
wire [25:0] setup_record;       // {seq, slot, bcid, region}

mdt_trigger_setup #(.RECORD_BITS(26)) setup (
    .clk          (clk_lane),
    .rst          (rst_lane),
    .slope_valid  (slope_valid),
    .slope        (slope),
    .record_valid ({pick1[2], pick0[2]}),
    .record       ({seq1, pick1[1:0], frame_bcid[23:12], frame_region[15:8],
                    seq0, pick0[1:0], frame_bcid[11:0],  frame_region[7:0]}),
    .frame_end    (frame_ok | frame_bad),
    .out_valid    (setup_valid),
    .out_slope    (setup_slope),
    .out_s        (setup_s),
    .out_quotient (setup_quotient),
    .out_record   (setup_record)
);

wire        request_push = setup_valid;
// U is written as its magnitude and takes the sign of M as the region opens
wire [74:0] request_data = {setup_record, setup_slope, setup_s, setup_quotient};

wire        request_empty;
wire        request_pop;
wire [74:0] request_out;
wire        request_ready;
wire [5:0]  request_key;
/* verilator lint_off UNUSEDSIGNAL */
// Only frames with a slot send a request, at most four per 64 crossings. The
// FIFO fills only while lookups wait for cfg_valid, and a request it drops then
// goes out with quality 6 like any late region.
wire        request_full;
wire        request_wr_ready;
/* verilator lint_on UNUSEDSIGNAL */

mdt_trigger_fifo #(.WIDTH(75), .ADDR_BITS(3), .BLOCK_RAM(1), .FAST_BITS(6)) request_fifo (
    .wr_clk   (clk_lane),
    .wr_rst   (rst_lane),
    .wr_en    (request_push),
    .wr_data  (request_data),
    .wr_full  (request_full),
    .wr_ready (request_wr_ready),
    .rd_clk   (clk_proc),
    .rd_rst   (rst_proc),
    .rd_en    (request_pop),
    .rd_data  (request_out),
    .rd_fast  (request_key),
    .rd_empty (request_empty),
    .rd_ready (request_ready)
);

// Records of accepted frames with a slot, {tag, slot, region}, go across as
// soon as the frame is accepted, so that the processing side reads the region
// table while the setup runs. Lane 1 waits a cycle when both lanes accept at once.
reg  [1:0]  early_held;
reg  [27:0] early_word;

always @(posedge clk_lane) begin
    if (rst_lane)
        early_held <= 2'b00;
    else
        early_held <= {pick1[2] || (early_held[1] && early_held[0]), pick0[2]};
    if (pick0[2])
        early_word[13:0]  <= {seq0, pick0[1:0], frame_region[7:0]};
    if (pick1[2])
        early_word[27:14] <= {seq1, pick1[1:0], frame_region[15:8]};
end

wire        early_push = |early_held;
wire [13:0] early_data = early_held[0] ? early_word[13:0] : early_word[27:14];

wire        early_empty;
wire        early_pop;
wire [13:0] early_out;
/* verilator lint_off UNUSEDSIGNAL */
// A record dropped while the FIFO is full only costs its region the early lookup.
wire        early_full;
wire        early_wr_ready;
wire        early_rd_ready;
wire        early_fast;
/* verilator lint_on UNUSEDSIGNAL */

mdt_trigger_fifo #(.WIDTH(14), .ADDR_BITS(2), .BLOCK_RAM(0)) early_fifo (
    .wr_clk   (clk_lane),
    .wr_rst   (rst_lane),
    .wr_en    (early_push),
    .wr_data  (early_data),
    .wr_full  (early_full),
    .wr_ready (early_wr_ready),
    .rd_clk   (clk_proc),
    .rd_rst   (rst_proc),
    .rd_en    (early_pop),
    .rd_data  (early_out),
    .rd_fast  (early_fast),
    .rd_empty (early_empty),
    .rd_ready (early_rd_ready)
);

// processing side
wire [11:0] res_done;
wire [15:0] res_tag;

mdt_trigger_region region (
    .clk_proc      (clk_proc),
    .rst_proc      (rst_proc),
    .cfg_valid     (cfg_valid),
    .cfg_bank      (cfg_bank),
    .swap_req      (swap_req),
    .swap_ack      (swap_ack),
    .bank          (bank),
    .req_data      (request_out),
    .req_key       (request_key),
    .req_empty     (request_empty),
    .req_pop       (request_pop),
    .early_data    (early_out),
    .early_empty   (early_empty),
    .early_pop     (early_pop),
    .rgn_open      (rgn_open),
    .rgn_slot      (rgn_slot),
    .rgn_open_next (rgn_open_next),
    .rgn_bcid      (rgn_bcid),
    .rgn_slope     (rgn_slope),
    .rgn_s         (rgn_s),
    .rgn_u         (rgn_u),
    .rgn_tube_lo   (rgn_tube_lo),
    .rgn_tube_hi   (rgn_tube_hi),
    .rgn_yref      (rgn_yref),
    .res_valid     (res_valid),
    .res_intercept (res_intercept),
    .res_slope     (res_slope),
    .res_chi2      (res_chi2),
    .res_hits      (res_hits),
    .res_quality   (res_quality),
    .res_done      (res_done),
    .res_tag       (res_tag),
    .link_ready    (request_ready),
    .clk_sys       (clk_sys),
    .tbl_we        (tbl_we),
    .tbl_bank      (tbl_bank),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata[24:0]),
    .tbl_rdata     (tbl_rdata)
);

// Results are read straight from the engine outputs, which hold still from
// res_valid until the engine's next rgn_open. Only the done flags are
// synchronized. A flag seen here rose at least two clk_lane and one clk_proc
// cycle after the data settled, and the slot's next rgn_open comes only after
// the release that reads it, so the tag and data taken with a flag are stable.
(* async_reg = "true" *) reg [11:0] done_meta;
(* async_reg = "true" *) reg [11:0] done_sync;

always @(posedge clk_lane) begin
    done_meta <= res_done;
    done_sync <= done_meta;
end

// The two lanes' head frames are served in turn.
wire [3:0]   head_slot;
wire         fetch_lane = lane_time[0];
wire [1:0]   fetch_slot = fetch_lane ? head_slot[3:2] : head_slot[1:0];
wire [131:0] fetch_data;
wire [2:0]   fetch_valid;
wire [3:0]   fetch_tag  = res_tag[4*fetch_slot +: 4];

// slot selection in two LUT4 levels per bit, see mdt_trigger_pick
genvar c, s;
generate
    for (c = 0; c < 3; c = c + 1) begin : fetch
        wire [45*4-1:0] engine_word;
        wire [44:0]     half;

        for (s = 0; s < 4; s = s + 1) begin : slot
            localparam integer E = 4 * c + s;
            assign engine_word[45*s +: 45] = {done_sync[E], res_intercept[16*E +: 16], res_slope[12*E +: 12],
                                              res_chi2[8*E +: 8], res_hits[5*E +: 5], res_quality[3*E +: 3]};
        end

        mdt_trigger_pick #(.WIDTH(45)) pick (
            .select (fetch_slot),
            .in0    (engine_word[44:0]),
            .in1    (engine_word[89:45]),
            .out    (half)
        );

        wire [44:0] word = fetch_slot[1] ? ((half & engine_word[179:135]) | (~half & engine_word[134:90])) : half;
        assign fetch_valid[c]         = word[44];
        assign fetch_data[44*c +: 44] = word[43:0];
    end
endgenerate

// segment lanes
generate
    for (p = 0; p < 2; p = p + 1) begin : out
        wire [2:0]  pick       = p ? pick1 : pick0;
        wire [3:0]  seq        = p ? seq1 : seq0;

        mdt_trigger_tx tx (
            .clk_eclk        (clk_eclk),
            .clk_lane        (clk_lane),
            .rst_lane        (rst_lane),
            .lane_time       (lane_time),
            .lane_phase      (lane_phase),
            .grid_phase      (grid_phase[4*p +: 4]),
            .push            (frame_ok[p]),
            .push_time       (frame_release[9*p +: 9]),
            .push_no_slot    (!pick[2]),
            .push_slot       (pick[1:0]),
            .push_seq        (seq),
            .push_bcid       (frame_bcid[12*p +: 12]),
            .push_region     (frame_region[8*p +: 8]),
            .head_slot       (head_slot[2*p +: 2]),
            .fetch           (fetch_lane == p),
            .fetch_valid     (fetch_valid),
            .fetch_tag       (fetch_tag),
            .fetch_data      (fetch_data),
            .release_valid   (release_valid[p]),
            .release_no_slot (release_no_slot[p]),
            .release_slot    (release_slot[2*p +: 2]),
            .release_late    (release_late[p]),
            .seg_out         (seg_out[3*p +: 3])
        );

`ifndef SYNTHESIS
        // Every result sent at a release must be the one its engine reported,
        // which checks the crossing of the result data in every simulation.
        integer    chamber;
        wire [1:0] released = release_slot[2*p +: 2];
        always @(posedge clk_lane) begin
            if (release_valid[p]) begin
                for (chamber = 0; chamber < 3; chamber = chamber + 1) begin
                    if (tx.frame_result[44*chamber +: 44] !== {41'd0, 1'b1, !release_no_slot[p], release_no_slot[p]} &&
                        tx.frame_result[44*chamber +: 44] !== region.result_copy[4*chamber + {30'd0, released}]) begin
                        $display("ERROR mdt_trigger: segment lane %0d sent a result that engine %0d did not report at %0t",
                                 3*p + chamber, 4*chamber + {30'd0, released}, $time);
                        $finish;
                    end
                end
            end
        end
`endif
    end
endgenerate

// monitor pulses; two in the same cycle go out one after the other
reg [2:0] event_second;
wire [1:0] no_slot = {frame_ok[1] && !pick1[2], frame_ok[0] && !pick0[2]};
wire [1:0] late    = release_valid & release_late;

always @(posedge clk_lane) begin
    if (rst_lane)
        event_second <= 3'd0;
    else
        event_second <= {&no_slot, &late, &release_valid};
end

assign ev_no_slot      = |no_slot || event_second[2];
assign ev_not_finished = |late || event_second[1];
assign ev_sent         = |release_valid || event_second[0];

/* verilator lint_off UNUSEDSIGNAL */
// region table entries use bits 24:0 only
wire [6:0] tbl_wdata_unused = tbl_wdata[31:25];
/* verilator lint_on UNUSEDSIGNAL */

endmodule

// First level of a 4-to-1 selection. It passes input 0 or 1, or select[0]
// itself while select[1] is set, so the second level needs only this output,
// select[1] and inputs 2 and 3, and each level is one LUT4 per bit. abc does
// not find this split by itself and takes three LUT4 per bit, so yosys gets
// the LUT4 cells directly.
/* verilator lint_off DECLFILENAME */
module mdt_trigger_pick #(
    parameter WIDTH = 1
) (
    input  wire [1:0]       select,
    input  wire [WIDTH-1:0] in0,
    input  wire [WIDTH-1:0] in1,
    output wire [WIDTH-1:0] out
);
/* verilator lint_on DECLFILENAME */

genvar i;
generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bits
`ifdef YOSYS
        LUT4 #(.INIT(16'hF0CA)) first (
            .A (in0[i]),
            .B (in1[i]),
            .C (select[0]),
            .D (select[1]),
            .Z (out[i])
        );
`else
        assign out[i] = select[1] ? select[0] : (select[0] ? in1[i] : in0[i]);
`endif
    end
endgenerate

endmodule
