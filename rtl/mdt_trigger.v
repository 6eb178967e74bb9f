// Pretrigger decoder, slot scheduler and fixed-latency segment output.
// Each pretrigger frame is stamped in UI at its K27.7, given the lowest free slot
// when its CRC checks, and queued for release on output lanes 3p + c exactly
// 768 UI later. Its slope goes through the region setup (S, U) and then with the
// slot across to the processing clock, where the region table is read and the
// region opened. Engine results come back with a sequence tag, and whatever is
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
localparam [31:0]  RELEASE_WORD = RELEASE_UI;
localparam [31:0]  GRID_WORD    = RELEASE_UI % 10;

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
wire [21:0] frame_stamp;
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
        always @(posedge clk_lane)
            pin_ui <= (tap >= 7'd84) ? 2'd2 : 2'd1;

        // lane path and its own tuner, connected as in mdt_lane_rx
        wire       miss_tick;
        wire       scan_request;
        wire       scan_start;
        wire       dwell;
        wire       judge;
        wire       step;
        wire       judged_good;
        wire [3:0] judged_phase;
        wire       park_load;
        wire [6:0] park_steps;
        wire       restart;
        wire       cut_valid;
        wire [9:0] cut_code;
        wire [1:0] cut_start;
        wire       cut_suspect;
        wire       cut_first;

        mdt_lane_tuner #(.LANES(1)) tuner (
            .clk_lane     (clk_lane),
            .rst_lane     (rst_lane),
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
            .restart      (restart)
        );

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
        // so the frame receiver starts from flip-flops. The running disparity
        // is stale after a new boundary, so the first character behind one is
        // not judged on it, and a wrong code still sets the disparity it carries.
        wire k_known = look_entry[7:0] == 8'hBC || look_entry[7:0] == 8'h3C || look_entry[7:0] == 8'hFB;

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

        mdt_trigger_frame_rx #(.RX_LATENCY(PT_RX_LATENCY)) frame (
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
            .frame_stamp  (frame_stamp[11*p +: 11]),
            .code_err     (ev_code_err[p])
        );

        assign pt_locked[p] = aligned;

`ifndef SYNTHESIS
        // The stamp counts back by PT_RX_LATENCY, so every simulation runs
        // mdt_lane_rx beside this receiver on the same pin and stops on the
        // first cycle where the two differ.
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

        always @(posedge clk_lane) begin
            if (check_valid !== chr_valid || check_aligned !== aligned || check_tap !== tap ||
                (chr_valid && {check_data, check_k, check_code_err, check_disp_err, check_start} !==
                              {chr_data, chr_k, chr_code_err, chr_disp_err, chr_start})) begin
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
wire [15:0] setup_u;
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
    .out_u        (setup_u),
    .out_record   (setup_record)
);

wire        request_push = setup_valid;
wire [74:0] request_data = {setup_record, setup_slope, setup_s, setup_u};

wire        request_empty;
wire        request_pop;
wire [74:0] request_out;
wire        request_ready;
/* verilator lint_off UNUSEDSIGNAL */
// Only frames with a slot send a request, at most four per 64 crossings. The
// FIFO fills only while lookups wait for cfg_valid, and a request it drops then
// goes out with quality 6 like any late region.
wire        request_full;
wire        request_wr_ready;
/* verilator lint_on UNUSEDSIGNAL */

mdt_trigger_fifo #(.WIDTH(75), .ADDR_BITS(3), .BLOCK_RAM(1)) request_fifo (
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
    .rd_empty (request_empty),
    .rd_ready (request_ready)
);

// processing side
wire        result_push;
wire [51:0] result_in;
wire        result_full;
wire        result_wr_ready;
wire        result_empty;
wire [51:0] result_out;
/* verilator lint_off UNUSEDSIGNAL */
wire        result_rd_ready;
/* verilator lint_on UNUSEDSIGNAL */

mdt_trigger_region region (
    .clk_proc      (clk_proc),
    .rst_proc      (rst_proc),
    .cfg_valid     (cfg_valid),
    .cfg_bank      (cfg_bank),
    .swap_req      (swap_req),
    .swap_ack      (swap_ack),
    .bank          (bank),
    .req_data      (request_out),
    .req_empty     (request_empty),
    .req_pop       (request_pop),
    .rgn_open      (rgn_open),
    .rgn_slot      (rgn_slot),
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
    .out_push      (result_push),
    .out_data      (result_in),
    .out_full      (result_full),
    .link_ready    (request_ready && result_wr_ready),
    .clk_sys       (clk_sys),
    .tbl_we        (tbl_we),
    .tbl_bank      (tbl_bank),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata[24:0]),
    .tbl_rdata     (tbl_rdata)
);

mdt_trigger_fifo #(.WIDTH(52), .ADDR_BITS(3)) result_fifo (
    .wr_clk   (clk_proc),
    .wr_rst   (rst_proc),
    .wr_en    (result_push),
    .wr_data  (result_in),
    .wr_full  (result_full),
    .wr_ready (result_wr_ready),
    .rd_clk   (clk_lane),
    .rd_rst   (rst_lane),
    .rd_en    (1'b1),
    .rd_data  (result_out),
    .rd_empty (result_empty),
    .rd_ready (result_rd_ready)
);

// Result store, engine 4 c + slot, one LUT RAM per chamber. A new allocation
// clears its slot one cycle later, long before its own results can come. The
// read port serves the two lanes' head frames in turn.
reg  [11:0] store_valid;
reg  [11:0] store_clear;
wire [11:0] store_write = result_empty ? 12'd0 : (12'd1 << result_out[51:48]);
wire [3:0]  head_slot;
wire        fetch_lane  = lane_time[0];
wire [1:0]  fetch_slot  = fetch_lane ? head_slot[3:2] : head_slot[1:0];
wire [143:0] fetch_data;
wire [2:0]  fetch_valid;

always @(posedge clk_lane) begin
    store_clear <= {3{taken & ~taken0}};
    if (rst_lane)
        store_valid <= 12'd0;
    else
        store_valid <= (store_valid | store_write) & ~store_clear;
end

genvar e;
generate
    for (e = 0; e < 3; e = e + 1) begin : store
        reg [47:0] results [0:3];
        always @(posedge clk_lane)
            if (!result_empty && result_out[51:50] == e)
                results[result_out[49:48]] <= result_out[47:0];
        assign fetch_data[48*e +: 48] = results[fetch_slot];
        assign fetch_valid[e] = store_valid[4*e + fetch_slot];
    end
endgenerate

// segment lanes
generate
    for (p = 0; p < 2; p = p + 1) begin : out
        wire [4:0]  grid_sum   = {1'b0, grid_phase[4*p +: 4]} + GRID_WORD[4:0];
        wire [3:0]  grid_wrap  = grid_sum[3:0] - 4'd10;
        wire [3:0]  shifted    = (grid_sum >= 5'd10) ? grid_wrap : grid_sum[3:0];
        // the position within the cycle follows from the grid
        /* verilator lint_off UNUSEDSIGNAL */
        wire [10:0] release_ui = frame_stamp[11*p +: 11] + RELEASE_WORD[10:0];
        /* verilator lint_on UNUSEDSIGNAL */
        wire [2:0]  pick       = p ? pick1 : pick0;
        wire [3:0]  seq        = p ? seq1 : seq0;

        mdt_trigger_tx tx (
            .clk_eclk        (clk_eclk),
            .clk_lane        (clk_lane),
            .rst_lane        (rst_lane),
            .lane_time       (lane_time),
            .lane_phase      (lane_phase),
            .grid_phase      (shifted),
            .push            (frame_ok[p]),
            .push_time       (release_ui[10:2]),
            .push_no_slot    (!pick[2]),
            .push_slot       (pick[1:0]),
            .push_seq        (seq),
            .push_bcid       (frame_bcid[12*p +: 12]),
            .push_region     (frame_region[8*p +: 8]),
            .head_slot       (head_slot[2*p +: 2]),
            .fetch           (fetch_lane == p),
            .fetch_valid     (fetch_valid),
            .fetch_data      (fetch_data),
            .release_valid   (release_valid[p]),
            .release_no_slot (release_no_slot[p]),
            .release_slot    (release_slot[2*p +: 2]),
            .release_late    (release_late[p]),
            .seg_out         (seg_out[3*p +: 3])
        );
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
