`timescale 1ps/1ps
// Trigger unit testbench, pretrigger bit streams in and segment lanes decoded at the pins
// named tb like every unit testbench
/* verilator lint_off DECLFILENAME */
module tb;

// The stimulus and the reference keep their records in blocking variables
// shared between processes, and the scenario drives the ports with
// nonblocking assignments from its initial block, as testbenches do.
/* verilator lint_off BLKSEQ */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PROCASSINIT */
// Times in ps are kept in 32-bit integers, which hold runs up to 2.1 ms, and
// frame fields are cut from integer arithmetic on purpose.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
// Only some bits of the records are read, and the pin delay may be zero.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

localparam integer UI       = 2084;
localparam integer CYCLE    = 4 * UI;
localparam integer CROSSING = 12 * UI;
localparam integer FRAMES   = 256;
localparam [7:0]   K28_5    = 8'hBC;
localparam [7:0]   K27_7    = 8'hFB;
localparam [7:0]   K28_1    = 8'h3C;

// frame kinds, MARKER with a K28.1 in place of one data character
localparam [2:0] GOOD = 3'd0, BAD_CRC = 3'd1, BAD_BCID = 3'd2, CUT = 3'd3, MARKER = 3'd4;

// engine modes, per chamber
localparam [2:0] NORMAL = 3'd0;     // 30 to 48 cycles after rgn_open
localparam [2:0] EARLY  = 3'd1;     // fourth cycle after rgn_open, the first one taken
localparam [2:0] EDGE   = 3'd2;     // two cycles before 59 crossings after the frame start
localparam [2:0] LATE   = 3'd3;     // after the release
localparam [2:0] NEVER  = 3'd4;
localparam [2:0] HOLD   = 3'd5;     // when the scenario lets it go

// run options
integer phase;          // start of both pretrigger streams, UI
integer skew_first;     // pin delay of both streams, ps, until the lane reset
integer skew_second;    // and after it
integer unstable;       // engines change res_* after res_valid on marked frames
integer cfg_first;      // cfg_valid back in the first cycle after rst_proc
integer short_run;      // first traffic and the unstable engines only
integer lane1_offset;   // further start of pretrigger lane 1, UI
integer skew_now;
reg     options_read = 1'b0;

// clocks
reg clk_eclk = 1'b0;
reg clk_proc = 1'b0;
reg clk_sys  = 1'b0;
wire clk_lane;
always #(UI) clk_eclk = ~clk_eclk;
always #6247 clk_proc = ~clk_proc;
always #5000 clk_sys  = ~clk_sys;

CLKDIVF #(.DIV("2.0")) lane_divider (.CLKI(clk_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_lane));

// unit
reg          rst_lane = 1'b1;
reg          rst_proc = 1'b1;
reg  [1:0]   pt_in = 2'b00;
wire [5:0]   seg_out;
reg          cfg_valid = 1'b0;
reg  [3:0]   cfg_bank = 4'd0;
reg  [3:0]   swap_req = 4'd0;
wire [3:0]   swap_ack;
wire [3:0]   bank;
wire         rgn_open;
wire [1:0]   rgn_slot;
wire [11:0]  rgn_bcid;
wire [15:0]  rgn_slope;
wire [16:0]  rgn_s;
wire [15:0]  rgn_u;
wire [26:0]  rgn_tube_lo;
wire [26:0]  rgn_tube_hi;
wire [53:0]  rgn_yref;
reg  [11:0]  res_valid = 12'd0;
reg  [191:0] res_intercept = 192'd0;
reg  [143:0] res_slope = 144'd0;
reg  [95:0]  res_chi2 = 96'd0;
reg  [59:0]  res_hits = 60'd0;
reg  [35:0]  res_quality = 36'd0;
reg          tbl_we = 1'b0;
reg          tbl_bank = 1'b0;
reg  [10:0]  tbl_addr = 11'd0;
reg  [31:0]  tbl_wdata = 32'd0;
wire [31:0]  tbl_rdata;
wire [1:0]   ev_frame;
wire [1:0]   ev_crc_err;
wire [1:0]   ev_code_err;
wire         ev_no_slot;
wire         ev_not_finished;
wire         ev_sent;
wire [1:0]   pt_locked;
wire [5:0]   seg_pins;

mdt_trigger dut (
    .clk_eclk(clk_eclk), .clk_lane(clk_lane), .rst_lane(rst_lane), .pt_in(pt_in), .seg_out(seg_out),
    .clk_proc(clk_proc), .rst_proc(rst_proc), .cfg_valid(cfg_valid), .cfg_bank(cfg_bank),
    .swap_req(swap_req), .swap_ack(swap_ack), .bank(bank),
    .rgn_open(rgn_open), .rgn_slot(rgn_slot), .rgn_bcid(rgn_bcid), .rgn_slope(rgn_slope),
    .rgn_s(rgn_s), .rgn_u(rgn_u), .rgn_tube_lo(rgn_tube_lo), .rgn_tube_hi(rgn_tube_hi), .rgn_yref(rgn_yref),
    .res_valid(res_valid), .res_intercept(res_intercept), .res_slope(res_slope), .res_chi2(res_chi2),
    .res_hits(res_hits), .res_quality(res_quality),
    .clk_sys(clk_sys), .tbl_we(tbl_we), .tbl_bank(tbl_bank), .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata),
    .tbl_rdata(tbl_rdata),
    .ev_frame(ev_frame), .ev_crc_err(ev_crc_err), .ev_code_err(ev_code_err), .ev_no_slot(ev_no_slot),
    .ev_not_finished(ev_not_finished), .ev_sent(ev_sent), .pt_locked(pt_locked)
);

// The tap scan dwells 8 cycles per tap instead of 512, so that a scan takes
// 53 us instead of 587 us. The simulation-only reference receivers inside
// the unit must dwell alike. The unit has had one tuner per
// lane and one for both, and Icarus only warns about a defparam whose scope
// is missing, so the scenario fails when the lanes take longer to align.
// Lint leaves the defparams out, since Verilator takes none into a generate scope.
`ifndef VERILATOR
defparam dut.tuner.DWELL_BITS = 3;
defparam dut.pt[0].tuner.DWELL_BITS = 3;
defparam dut.pt[1].tuner.DWELL_BITS = 3;
`ifndef SYNTHESIS
defparam dut.pt[0].reference.DWELL_BITS = 3;
defparam dut.pt[1].reference.DWELL_BITS = 3;
`endif
`endif

// Planted fault: the testbench sees segment lane 2 one lane cycle late from
// the twelfth segment frame of that lane on
`ifdef PLANT_FAULT
reg [3:0] late_bits = 4'd0;
integer   lane2_frames = 0;
always @(clk_eclk) late_bits <= {late_bits[2:0], seg_out[2]};
assign seg_pins = {seg_out[5:3], lane2_frames >= 11 ? late_bits[3] : seg_out[2], seg_out[1:0]};
`else
assign seg_pins = seg_out;
`endif

integer errors = 0;

// ---------------------------------------------------------------------------
// 8b/10b and CRC-8

function [7:0] code6;           // {disparity flip and complement, 6b code for RD-}
    input [4:0] x;
    case (x)
        5'd0:  code6 = {2'b11, 6'b100111}; 5'd1:  code6 = {2'b11, 6'b011101};
        5'd2:  code6 = {2'b11, 6'b101101}; 5'd3:  code6 = {2'b00, 6'b110001};
        5'd4:  code6 = {2'b11, 6'b110101}; 5'd5:  code6 = {2'b00, 6'b101001};
        5'd6:  code6 = {2'b00, 6'b011001}; 5'd7:  code6 = {2'b10, 6'b111000};
        5'd8:  code6 = {2'b11, 6'b111001}; 5'd9:  code6 = {2'b00, 6'b100101};
        5'd10: code6 = {2'b00, 6'b010101}; 5'd11: code6 = {2'b00, 6'b110100};
        5'd12: code6 = {2'b00, 6'b001101}; 5'd13: code6 = {2'b00, 6'b101100};
        5'd14: code6 = {2'b00, 6'b011100}; 5'd15: code6 = {2'b11, 6'b010111};
        5'd16: code6 = {2'b11, 6'b011011}; 5'd17: code6 = {2'b00, 6'b100011};
        5'd18: code6 = {2'b00, 6'b010011}; 5'd19: code6 = {2'b00, 6'b110010};
        5'd20: code6 = {2'b00, 6'b001011}; 5'd21: code6 = {2'b00, 6'b101010};
        5'd22: code6 = {2'b00, 6'b011010}; 5'd23: code6 = {2'b11, 6'b111010};
        5'd24: code6 = {2'b11, 6'b110011}; 5'd25: code6 = {2'b00, 6'b100110};
        5'd26: code6 = {2'b00, 6'b010110}; 5'd27: code6 = {2'b11, 6'b110110};
        5'd28: code6 = {2'b00, 6'b001110}; 5'd29: code6 = {2'b11, 6'b101110};
        5'd30: code6 = {2'b11, 6'b011110}; default: code6 = {2'b11, 6'b101011};
    endcase
endfunction

function [5:0] code4;
    input [2:0] y;
    case (y)
        3'd0: code4 = {2'b11, 4'b1011}; 3'd1: code4 = {2'b00, 4'b1001};
        3'd2: code4 = {2'b00, 4'b0101}; 3'd3: code4 = {2'b10, 4'b1100};
        3'd4: code4 = {2'b11, 4'b1101}; 3'd5: code4 = {2'b00, 4'b1010};
        3'd6: code4 = {2'b00, 4'b0110}; default: code4 = {2'b11, 4'b1110};
    endcase
endfunction

function [5:0] code4_alt;       // control characters and the A7 alternate
    input [2:0] y;
    case (y)
        3'd0: code4_alt = {2'b11, 4'b1011}; 3'd1: code4_alt = {2'b10, 4'b0110};
        3'd2: code4_alt = {2'b10, 4'b1010}; 3'd3: code4_alt = {2'b10, 4'b1100};
        3'd4: code4_alt = {2'b11, 4'b1101}; 3'd5: code4_alt = {2'b10, 4'b0101};
        3'd6: code4_alt = {2'b10, 4'b1001}; default: code4_alt = {2'b11, 4'b0111};
    endcase
endfunction

// {running disparity after, code}, bit 0 of the code is sent first
function [10:0] encode;
    input [7:0] data;
    input       k;
    input       rd;
    reg [7:0] e6;
    reg [5:0] e4;
    reg [5:0] s6;
    reg [3:0] s4;
    reg       mid;
    reg       alt;
    begin
        e6  = (k && data[4:0] == 5'd28) ? {2'b11, 6'b001111} : code6(data[4:0]);
        s6  = (rd && e6[7]) ? ~e6[5:0] : e6[5:0];
        mid = rd ^ e6[6];
        alt = data[7:5] == 3'd7 &&
              ((!mid && (data[4:0] == 5'd17 || data[4:0] == 5'd18 || data[4:0] == 5'd20)) ||
               ( mid && (data[4:0] == 5'd11 || data[4:0] == 5'd13 || data[4:0] == 5'd14)));
        e4  = (k || alt) ? code4_alt(data[7:5]) : code4(data[7:5]);
        s4  = (mid && e4[5]) ? ~e4[3:0] : e4[3:0];
        encode = {mid ^ e4[4], s4[0], s4[1], s4[2], s4[3], s6[0], s6[1], s6[2], s6[3], s6[4], s6[5]};
    end
endfunction

function [7:0] crc_byte;
    input [7:0] crc;
    input [7:0] data;
    integer i;
    reg [7:0] c;
    begin
        c = crc;
        for (i = 7; i >= 0; i = i - 1)
            c = (c[7] ^ data[i]) ? ((c << 1) ^ 8'h07) : (c << 1);
        crc_byte = c;
    end
endfunction

function [7:0] crc8;
    input [63:0] bytes;
    integer i;
    reg [7:0] c;
    begin
        c = 8'd0;
        for (i = 7; i >= 0; i = i - 1)
            c = crc_byte(c, bytes[8 * i +: 8]);
        crc8 = c;
    end
endfunction

// decode table {valid, rd after, k, data} by {rd, code}
reg [10:0] decode_table [0:2047];
integer table_index;
integer table_rd;
reg [10:0] table_code;
initial begin
    for (table_index = 0; table_index < 2048; table_index = table_index + 1)
        decode_table[table_index] = 11'd0;
    for (table_rd = 0; table_rd < 2; table_rd = table_rd + 1)
        for (table_index = 0; table_index < 259; table_index = table_index + 1) begin
            if (table_index < 256)
                table_code = encode(table_index[7:0], 1'b0, table_rd[0]);
            else if (table_index == 256)
                table_code = encode(K28_5, 1'b1, table_rd[0]);
            else if (table_index == 257)
                table_code = encode(K27_7, 1'b1, table_rd[0]);
            else
                table_code = encode(8'h3C, 1'b1, table_rd[0]);
            decode_table[{table_rd[0], table_code[9:0]}] =
                {1'b1, table_code[10], table_index >= 256,
                 table_index == 256 ? K28_5 : table_index == 257 ? K27_7 : table_index == 258 ? 8'h3C :
                 table_index[7:0]};
        end
end

// ---------------------------------------------------------------------------
// region table, as the testbench wrote it

reg [8:0]  table_lo   [0:511];      // {bank, chamber, region}
reg [8:0]  table_hi   [0:511];
reg [17:0] table_yref [0:511];

function [8:0] table_key;
    input       b;
    input [1:0] c;
    input [7:0] r;
    table_key = {b, c, r[5:0]};
endfunction

// ---------------------------------------------------------------------------
// frames

integer    frame_count = 0;
reg [2:0]  f_kind    [0:FRAMES-1];
reg        f_lane    [0:FRAMES-1];
reg [11:0] f_bcid    [0:FRAMES-1];
reg [7:0]  f_region  [0:FRAMES-1];
reg [15:0] f_slope   [0:FRAMES-1];
reg [8:0]  f_modes   [0:FRAMES-1];  // engine mode of chamber c in [3c +: 3]
reg        f_unstable[0:FRAMES-1];
reg        f_maybe   [0:FRAMES-1];  // sent while the lane may not be aligned
reg        f_loose   [0:FRAMES-1];  // in flight at a processing reset
reg        f_dropped [0:FRAMES-1];  // in flight at a lane reset
reg        f_waited  [0:FRAMES-1];  // waited for cfg_valid
integer    f_start   [0:FRAMES-1];  // character index of the K27.7 on its lane
integer    f_tin     [0:FRAMES-1];  // first bit of the K27.7 at the pin, ps
integer    f_accept  [0:FRAMES-1];  // ev_frame, ps
integer    f_drop    [0:FRAMES-1];  // ev_crc_err, ps
integer    f_open    [0:FRAMES-1];  // rgn_open, ps
integer    f_slot    [0:FRAMES-1];
integer    f_res     [0:3*FRAMES-1];    // res_valid while its engine was open, ps
reg [43:0] f_changed [0:3*FRAMES-1];    // what the engine showed afterwards
integer    f_out     [0:3*FRAMES-1];    // first bit of the segment K27.7 at the pin, ps
reg [71:0] f_got     [0:3*FRAMES-1];
integer    bcid_frame [0:4095];

// acceptance order, for the slot reference
integer accept_count = 0;
integer accept_frame [0:FRAMES-1];
integer accept_time  [0:FRAMES-1];

// lane resets, for the slot reference
integer lane_reset_count = 0;
integer lane_reset_time [0:7];

integer lane_chars [0:1];
integer queue_frame [0:1][0:FRAMES-1];
integer queue_head [0:1];
integer queue_tail [0:1];

integer new_frame;
task send;
    input       lane;
    input [2:0] kind;
    input integer start;
    input [8:0] modes;
    begin
        new_frame = frame_count;
        frame_count = frame_count + 1;
        f_kind[new_frame]     = kind;
        f_lane[new_frame]     = lane;
        f_bcid[new_frame]     = kind == BAD_BCID ? 12'd3564 + new_frame[11:0] : 12'd100 + new_frame[11:0];
        f_region[new_frame]   = (new_frame * 37) % 64;
        f_slope[new_frame]    = new_frame * 16'd9973 + 16'd1234;
        f_modes[new_frame]    = modes;
        f_unstable[new_frame] = 1'b0;
        f_maybe[new_frame]    = 1'b0;
        f_loose[new_frame]    = 1'b0;
        f_dropped[new_frame]  = 1'b0;
        f_waited[new_frame]   = 1'b0;
        f_start[new_frame]    = start;
        f_tin[new_frame]      = -1;
        f_accept[new_frame]   = -1;
        f_drop[new_frame]     = -1;
        f_open[new_frame]     = -1;
        f_slot[new_frame]     = -1;
        bcid_frame[f_bcid[new_frame]] = new_frame;
        queue_frame[lane][queue_tail[lane]] = new_frame;
        queue_tail[lane] = queue_tail[lane] + 1;
    end
endtask

// pretrigger serializers, bit 0 of each code first
genvar lane_index;
generate
    for (lane_index = 0; lane_index < 2; lane_index = lane_index + 1) begin : serializer
        reg        source = 1'b0;
        reg        rd = 1'b0;
        reg [10:0] code;
        reg [71:0] field;
        reg [7:0]  data;
        reg        k;
        integer    position = 0;
        integer    id = -1;
        integer    bit_count;

        always @(source) pt_in[lane_index] <= #(skew_now) source;

        initial begin
            wait (options_read);
            #(UI / 2 + phase * UI + (lane_index == 1 ? lane1_offset * UI : 0));
            forever begin
                // next character
                if (position > 0) begin
                    data = field[71 - 8 * (position - 1) -: 8];
                    k = 1'b0;
                    if (f_kind[id] == CUT && position == 5) begin
                        data = K28_5;
                        k = 1'b1;
                        position = 0;
                    end else begin
                        if (f_kind[id] == MARKER && position == 1 + id % 9) begin
                            data = K28_1;
                            k = 1'b1;
                        end
                        position = position == 9 ? 0 : position + 1;
                    end
                end else if (queue_head[lane_index] != queue_tail[lane_index] &&
                             lane_chars[lane_index] >= f_start[queue_frame[lane_index][queue_head[lane_index]]]) begin
                    id = queue_frame[lane_index][queue_head[lane_index]];
                    queue_head[lane_index] = queue_head[lane_index] + 1;
                    field = {f_bcid[id], f_region[id], f_slope[id], 28'd0, 8'd0};
                    field[7:0] = crc8(field[71:8]) ^ (f_kind[id] == BAD_CRC ? 8'h10 : 8'h00);
                    f_tin[id] = $time + skew_now;
                    f_maybe[id] = pt_locked[lane_index] !== 1'b1 || rst_lane;
                    data = K27_7;
                    k = 1'b1;
                    position = 1;
                end else begin
                    data = K28_5;
                    k = 1'b1;
                end
                code = encode(data, k, rd);
                rd = code[10];
                lane_chars[lane_index] = lane_chars[lane_index] + 1;
                for (bit_count = 0; bit_count < 10; bit_count = bit_count + 1) begin
                    source = code[bit_count];
                    #(UI);
                end
            end
        end
    end
endgenerate

// ---------------------------------------------------------------------------
// acceptance and drop events at the lane ports

integer lane_edge = -1;          // one clk_lane rising edge, ps
integer ev_frame_count = 0;
integer ev_crc_count = 0;
integer ev_code_count = 0;
integer ev_code_lane [0:1];         // while that lane is aligned
integer ev_no_slot_count = 0;
integer ev_late_count = 0;
integer ev_sent_count = 0;
integer allocations = 0;        // frames given a slot since the last lane reset
integer accept_min = 1 << 30;
integer accept_max = 0;
integer ties = 0;

integer search;
integer found;
integer event_lane;
always @(posedge clk_lane) begin
    if (ev_frame === 2'b11)
        ties = ties + 1;
    if (lane_edge < 0)
        lane_edge = $time;
    for (event_lane = 0; event_lane < 2; event_lane = event_lane + 1) begin
        if (ev_frame[event_lane] === 1'b1 || ev_crc_err[event_lane] === 1'b1) begin
            // the latest frame that has ended there, or been cut
            found = -1;
            for (search = 0; search < frame_count; search = search + 1)
                if (f_lane[search] == event_lane && f_tin[search] >= 0 &&
                    $time - f_tin[search] > (ev_frame[event_lane] ? 100 : 40) * UI && $time - f_tin[search] < 200 * UI)
                    found = search;
            if (found < 0) begin
                errors = errors + 1;
                $display("FAIL frame event: %s on lane %0d at %0t ps with no frame ending there",
                         ev_frame[event_lane] ? "ev_frame" : "ev_crc_err", event_lane, $time);
            end else if (ev_frame[event_lane]) begin
                f_accept[found] = $time;
                accept_frame[accept_count] = found;
                accept_time[accept_count] = $time;
                accept_count = accept_count + 1;
                ev_frame_count = ev_frame_count + 1;
                if (f_kind[found] != GOOD) begin
                    errors = errors + 1;
                    $display("FAIL bad frame accepted: frame %0d kind %0d lane %0d", found, f_kind[found], event_lane);
                end
                if ($time - f_tin[found] < accept_min) accept_min = $time - f_tin[found];
                if ($time - f_tin[found] > accept_max) accept_max = $time - f_tin[found];
            end else begin
                f_drop[found] = $time;
                ev_crc_count = ev_crc_count + 1;
                if (f_kind[found] == GOOD && !f_maybe[found]) begin
                    errors = errors + 1;
                    $display("FAIL good frame dropped: frame %0d lane %0d", found, event_lane);
                end
            end
        end
    end
    if (pt_locked == 2'b11 && !rst_lane)
        ev_code_count = ev_code_count + (ev_code_err[0] === 1'b1) + (ev_code_err[1] === 1'b1);
    for (event_lane = 0; event_lane < 2; event_lane = event_lane + 1)
        if (pt_locked[event_lane] === 1'b1 && !rst_lane && ev_code_err[event_lane] === 1'b1)
            ev_code_lane[event_lane] = ev_code_lane[event_lane] + 1;
    ev_no_slot_count = ev_no_slot_count + (ev_no_slot === 1'b1);
    ev_late_count = ev_late_count + (ev_not_finished === 1'b1);
    ev_sent_count = ev_sent_count + (ev_sent === 1'b1);
    allocations = allocations + (ev_frame[0] === 1'b1) + (ev_frame[1] === 1'b1) - (ev_no_slot === 1'b1);
    if (rst_lane)
        allocations = 0;
end

// ---------------------------------------------------------------------------
// regions and engine stand-ins

// S = isqrt(2^30 + 4 M^2), U = M 2^16 / S rounded toward zero
function [16:0] root;
    input [63:0] x;
    reg [63:0] low;
    reg [63:0] high;
    reg [63:0] middle;
    begin
        low = 0;
        high = 64'd1 << 17;
        while (high - low > 1) begin
            middle = (low + high) / 2;
            if (middle * middle <= x)
                low = middle;
            else
                high = middle;
        end
        root = low[16:0];
    end
endfunction

// Result fields of a frame's chamber, {intercept, slope, chi2, hits, quality}.
// Codes 3, 4 and 7 come with the fields the interface gives them.
function [43:0] result_of;
    input integer id;
    input integer c;
    reg [31:0] hash;
    reg [2:0]  quality;
    begin
        hash = (id * 3 + c + 1) * 32'h9E3779B1;
        case ((id + c) % 8)
            3: quality = 3'd3;
            5: quality = 3'd4;
            6: quality = 3'd7;
            7: quality = 3'd1;
            1: quality = 3'd2;
            default: quality = 3'd0;
        endcase
        if (quality == 3'd3)
            result_of = {36'd0, 3'd0, hash[4:3], quality};
        else if (quality == 3'd4)
            result_of = {36'd0, 1'b1, hash[3:0], quality};
        else if (quality == 3'd7)
            result_of = 44'd0 | quality;
        else
            result_of = {hash[31:16], hash[11:0], hash[7:0] ^ hash[23:16], 1'b0, hash[3:0] | 4'd3, quality};
    end
endfunction

integer    proc_cycle = 0;
integer    engine_frame [0:11];     // -1 when the engine is closed
integer    engine_cycle [0:11];     // proc cycle of its result, -1 for a time
integer    engine_time  [0:11];     // ps of its result, -1 for a cycle
integer    engine_opened [0:11];    // proc cycle of its rgn_open
integer    engine_closed [0:11];    // proc cycle of its res_valid or reset, -1 while open
reg [11:0] engine_scramble = 12'd0;
reg [11:0] hold_release = 12'd0;
reg [11:0] stale_fire = 12'd0;      // a result with no open region, in the next cycle
integer    open_min = 1 << 30;
integer    open_max = 0;
integer    open_checked = 0;
integer    table_checks = 0;
integer    lane_reset_seen = -1;    // ps of the last rst_lane assertion
integer    cfg_low = 0;             // processing cycles with cfg_valid low
reg        proc_reset_before = 1'b1;

integer    swap_acks [0:3];
integer    swap_quiet [0:3];        // quiet cycles in a row with the request up
reg        cfg_before = 1'b0;
integer    cfg_rise_cycle = -1;
integer    bank_checks = 0;
reg        chamber_busy;
reg  [3:0]  swap_granted = 4'd0;   // granted, request not yet down
reg        chamber_quiet;

reg signed [63:0] slope_wide;
reg signed [63:0] u_wide;
reg [16:0] s_expected;
reg [2:0]  mode;
integer    id_open;
integer    engine;
integer    chamber;
integer    e;
integer    set;

always @(posedge clk_proc) begin
    proc_cycle = proc_cycle + 1;
    res_valid <= 12'd0;

    // Swaps. A grant seen now was decided in the cycle before, so an engine
    // counts as open there if its rgn_open came by then and its res_valid
    // reached the unit only after it.
    for (set = 0; set < 4; set = set + 1) begin
        chamber_busy = 1'b0;
        chamber_quiet = !rgn_open;
        for (e = 0; e < 12; e = e + 1)
            if (set == 3 || e / 4 == set) begin
                if (engine_opened[e] >= 0 && engine_opened[e] <= proc_cycle - 1 &&
                    (engine_closed[e] < 0 || engine_closed[e] >= proc_cycle - 1) && set < 3)
                    chamber_busy = 1'b1;
                if (set < 3 && engine_opened[e] >= 0 && (engine_closed[e] < 0 || engine_closed[e] >= proc_cycle - 2))
                    chamber_quiet = 1'b0;
            end
        if (swap_ack[set]) begin
            swap_acks[set] = swap_acks[set] + 1;
            if (chamber_busy || rgn_open) begin
                errors = errors + 1;
                $display("FAIL swap granted while a region is open: set %0d, rgn_open %b, at %0t ps", set, rgn_open, $time);
            end
            if (!swap_req[set]) begin
                errors = errors + 1;
                $display("FAIL swap granted with no request: set %0d", set);
            end
        end
        if (!swap_req[set])
            swap_granted[set] = 1'b0;
        if (swap_ack[set])
            swap_granted[set] = 1'b1;
        if (swap_req[set] && !swap_granted[set] && chamber_quiet && cfg_valid && !rst_proc &&
            cfg_rise_cycle >= 0 && proc_cycle > cfg_rise_cycle + 3)
            swap_quiet[set] = swap_quiet[set] + 1;
        else
            swap_quiet[set] = 0;
        // set 3 also waits for a lookup, which the ports do not show
        if (swap_quiet[set] == (set == 3 ? 12 : 4)) begin
            errors = errors + 1;
            $display("FAIL swap of set %0d not granted in %0d quiet cycles", set, swap_quiet[set]);
        end
    end

    // banks load from cfg_bank when cfg_valid rises
    if (cfg_valid && !cfg_before)
        cfg_rise_cycle = proc_cycle;
    if (cfg_valid && cfg_rise_cycle == proc_cycle - 2 && !rst_proc) begin
        bank_checks = bank_checks + 1;
        if (bank !== cfg_bank) begin
            errors = errors + 1;
            $display("FAIL banks after cfg_valid: %b, expected %b", bank, cfg_bank);
        end
    end
    cfg_before = cfg_valid && !rst_proc;
    if (rst_proc)
        cfg_rise_cycle = -1;
    cfg_low = cfg_valid ? 0 : cfg_low + 1;

    // unstable engines change their outputs one cycle after res_valid
    for (e = 0; e < 12; e = e + 1)
        if (engine_scramble[e]) begin
            res_intercept[16 * e +: 16] <= ~res_intercept[16 * e +: 16];
            res_slope[12 * e +: 12]     <= ~res_slope[12 * e +: 12];
            res_chi2[8 * e +: 8]        <= res_chi2[8 * e +: 8] ^ 8'h5A;
            res_hits[5 * e +: 5]        <= res_hits[5 * e +: 5] ^ 5'h0A;
            f_changed[3 * engine_frame[e] + e / 4] = {~res_intercept[16 * e +: 16], ~res_slope[12 * e +: 12],
                res_chi2[8 * e +: 8] ^ 8'h5A, res_hits[5 * e +: 5] ^ 5'h0A, res_quality[3 * e +: 3]};
            engine_scramble[e] = 1'b0;
            engine_frame[e] = -1;
        end

    // results with no open region, in the first cycle out of reset
    for (e = 0; e < 12; e = e + 1)
        if (stale_fire[e]) begin
            res_valid[e] <= 1'b1;
            {res_intercept[16 * e +: 16], res_slope[12 * e +: 12], res_chi2[8 * e +: 8],
             res_hits[5 * e +: 5], res_quality[3 * e +: 3]} <= {16'h7EED, 12'hBAD, 8'hEE, 5'd9, 3'd0};
        end
    stale_fire = 12'd0;

    if (rst_proc) begin
        for (e = 0; e < 12; e = e + 1)
            if (engine_frame[e] >= 0 || engine_closed[e] < 0) begin
                engine_frame[e] = -1;
                engine_closed[e] = proc_cycle;
            end
        engine_scramble = 12'd0;
        if (rgn_open && proc_reset_before) begin
            errors = errors + 1;
            $display("FAIL rgn_open during the processing reset");
        end
    end else begin
        // results that are due
        for (e = 0; e < 12; e = e + 1)
            if (engine_frame[e] >= 0 && !engine_scramble[e] &&
                ((engine_cycle[e] >= 0 && proc_cycle >= engine_cycle[e]) ||
                 (engine_time[e] >= 0 && $time >= engine_time[e]) ||
                 hold_release[e])) begin
                id_open = engine_frame[e];
                res_valid[e] <= 1'b1;
                {res_intercept[16 * e +: 16], res_slope[12 * e +: 12], res_chi2[8 * e +: 8],
                 res_hits[5 * e +: 5], res_quality[3 * e +: 3]} <= result_of(id_open, e / 4);
                f_res[3 * id_open + e / 4] = $time;
                hold_release[e] = 1'b0;
                engine_closed[e] = proc_cycle;
                if (unstable != 0 && f_unstable[id_open])
                    engine_scramble[e] = 1'b1;
                else
                    engine_frame[e] = -1;
            end

        if (rgn_open) begin
            id_open = bcid_frame[rgn_bcid];
            // a lookup already running may finish, so allow its three cycles
            if (cfg_low > 4) begin
                errors = errors + 1;
                $display("FAIL rgn_open while cfg_valid is low, bcid %0d", rgn_bcid);
            end
            if (id_open < 0 || id_open >= frame_count) begin
                errors = errors + 1;
                $display("FAIL phantom region: rgn_open for bcid %0d, which no frame carried", rgn_bcid);
            end else if (f_accept[id_open] < 0 || f_kind[id_open] != GOOD) begin
                errors = errors + 1;
                $display("FAIL phantom region: rgn_open for frame %0d, which was not accepted", id_open);
            end else if (f_open[id_open] >= 0) begin
                errors = errors + 1;
                $display("FAIL phantom region: frame %0d opened a second time", id_open);
            end else if (f_dropped[id_open] && lane_reset_seen >= 0 && $time > lane_reset_seen + 20 * 12494) begin
                errors = errors + 1;
                $display("FAIL phantom region: frame %0d accepted before the lane reset opens %0d ps after it",
                         id_open, $time - lane_reset_seen);
            end else begin
                f_open[id_open] = $time;
                f_slot[id_open] = rgn_slot;
                if (!f_loose[id_open] && !f_dropped[id_open] && !f_waited[id_open]) begin
                    if ($time - f_tin[id_open] < open_min) open_min = $time - f_tin[id_open];
                    if ($time - f_tin[id_open] > open_max) open_max = $time - f_tin[id_open];
                end

                // region fields
                slope_wide = $signed(rgn_slope);
                s_expected = root((64'd1 << 30) + 4 * slope_wide * slope_wide);
                u_wide = (slope_wide * 65536) / $signed({47'd0, s_expected});
                if (rgn_slope !== f_slope[id_open] || rgn_s !== s_expected || rgn_u !== u_wide[15:0]) begin
                    errors = errors + 1;
                    $display("FAIL region fields: frame %0d slope %h S %0d U %0d, expected slope %h S %0d U %0d",
                             id_open, rgn_slope, rgn_s, $signed(rgn_u), f_slope[id_open], s_expected, u_wide);
                end
                for (chamber = 0; chamber < 3; chamber = chamber + 1)
                    if (rgn_tube_lo[9 * chamber +: 9] !== table_lo[table_key(bank[3], chamber, f_region[id_open])] ||
                        rgn_tube_hi[9 * chamber +: 9] !== table_hi[table_key(bank[3], chamber, f_region[id_open])] ||
                        rgn_yref[18 * chamber +: 18] !== table_yref[table_key(bank[3], chamber, f_region[id_open])]) begin
                        errors = errors + 1;
                        $display("FAIL region table entry: frame %0d chamber %0d region %0d bank %0d: %0d %0d %h",
                                 id_open, chamber, f_region[id_open], bank[3], rgn_tube_lo[9 * chamber +: 9],
                                 rgn_tube_hi[9 * chamber +: 9], rgn_yref[18 * chamber +: 18]);
                    end
                open_checked = open_checked + 1;

                // start the slot's three engines
                for (chamber = 0; chamber < 3; chamber = chamber + 1) begin
                    engine = 4 * chamber + rgn_slot;
                    mode = f_modes[id_open][3 * chamber +: 3];
                    engine_frame[engine] = id_open;
                    engine_opened[engine] = proc_cycle;
                    engine_closed[engine] = -1;
                    engine_scramble[engine] = 1'b0;
                    hold_release[engine] = 1'b0;
                    engine_cycle[engine] = -1;
                    engine_time[engine] = -1;
                    case (mode)
                        NORMAL: engine_cycle[engine] = proc_cycle + 30 + 6 * chamber + id_open % 7;
                        EARLY:  engine_cycle[engine] = proc_cycle + 4;
                        EDGE:   engine_time[engine] = f_tin[id_open] + 59 * CROSSING - 2 * 12494;
                        LATE:   engine_time[engine] = f_tin[id_open] + 790 * UI;
                        default: ;
                    endcase
                end
            end
        end
    end
    proc_reset_before = rst_proc;
end

// ---------------------------------------------------------------------------
// segment lanes, decoded at the pins

integer code_errors [0:5];
integer lock_events [0:1];
integer first_idle  [0:5];
integer latency_checked = 0;
integer latency_min = 1 << 30;
integer latency_max = -(1 << 30);
integer crc_checked = 0;
reg [1:0] locked_before = 2'b00;

always @(posedge clk_lane) begin
    if (pt_locked[0] && !locked_before[0]) lock_events[0] = lock_events[0] + 1;
    if (pt_locked[1] && !locked_before[1]) lock_events[1] = lock_events[1] + 1;
    locked_before = pt_locked;
end

reg  [9:0]  seg_window [0:5];
integer     seg_bits   [0:5];
reg         seg_aligned[0:5];
reg         seg_rd     [0:5];
integer     seg_bytes  [0:5];      // -1 outside a frame
integer     seg_first  [0:5];
reg  [71:0] seg_data   [0:5];
reg  [10:0] lookup;
integer     out_lane;
integer     out_frame;
integer     out_chamber;
integer     latency;

initial begin
    for (out_lane = 0; out_lane < 6; out_lane = out_lane + 1) begin
        seg_window[out_lane] = 10'd0;
        seg_bits[out_lane] = 0;
        seg_aligned[out_lane] = 1'b0;
        seg_rd[out_lane] = 1'b0;
        seg_bytes[out_lane] = -1;
        code_errors[out_lane] = 0;
        first_idle[out_lane] = -1;
    end
    @(posedge clk_eclk);
    #(UI / 2);
    forever begin
        for (out_lane = 0; out_lane < 6; out_lane = out_lane + 1) begin
            seg_window[out_lane] = {seg_pins[out_lane], seg_window[out_lane][9:1]};
            seg_bits[out_lane] = seg_bits[out_lane] + 1;
            if (!seg_aligned[out_lane]) begin
                if (seg_window[out_lane] == 10'b0101111100 || seg_window[out_lane] == 10'b1010000011) begin
                    if (first_idle[out_lane] < 0)
                        first_idle[out_lane] = $time;
                    seg_aligned[out_lane] = 1'b1;
                    seg_bits[out_lane] = 0;
                    seg_rd[out_lane] = seg_window[out_lane] == 10'b0101111100;
                end
            end else if (seg_bits[out_lane] == 10) begin
                seg_bits[out_lane] = 0;
                lookup = decode_table[{seg_rd[out_lane], seg_window[out_lane]}];
                if (!lookup[10]) begin
                    code_errors[out_lane] = code_errors[out_lane] + 1;
                    if (seg_bytes[out_lane] >= 0) begin
                        errors = errors + 1;
                        $display("FAIL segment lane %0d: code error inside a frame at %0t ps", out_lane, $time);
                    end
                    seg_aligned[out_lane] = 1'b0;
                    seg_bytes[out_lane] = -1;
                end else begin
                    seg_rd[out_lane] = lookup[9];
                    if (lookup[8] && lookup[7:0] == K28_5) begin
                        if (seg_bytes[out_lane] >= 0) begin
                            errors = errors + 1;
                            $display("FAIL segment lane %0d: frame cut by K28.5 after %0d bytes at %0t ps",
                                     out_lane, seg_bytes[out_lane], $time);
                        end
                        seg_bytes[out_lane] = -1;
                    end else if (lookup[8] && lookup[7:0] == K27_7) begin
                        if (seg_bytes[out_lane] >= 0) begin
                            errors = errors + 1;
                            $display("FAIL segment lane %0d: K27.7 inside a frame at %0t ps", out_lane, $time);
                        end
                        seg_bytes[out_lane] = 0;
                        seg_first[out_lane] = $time - 9 * UI - UI / 2;
                    end else if (lookup[8] || seg_bytes[out_lane] < 0) begin
                        errors = errors + 1;
                        $display("FAIL segment lane %0d: character %s%h outside the frame rules at %0t ps",
                                 out_lane, lookup[8] ? "K " : "D ", lookup[7:0], $time);
                        seg_bytes[out_lane] = -1;
                    end else begin
                        seg_data[out_lane] = {seg_data[out_lane][63:0], lookup[7:0]};
                        seg_bytes[out_lane] = seg_bytes[out_lane] + 1;
                        if (seg_bytes[out_lane] == 9) begin
                            seg_bytes[out_lane] = -1;
                            segment_done(out_lane);
                        end
                    end
                end
            end
        end
        #(UI);
    end
end

task segment_done;
    input integer lane;
    begin
`ifdef PLANT_FAULT
        if (lane == 2)
            lane2_frames = lane2_frames + 1;
`endif
        crc_checked = crc_checked + 1;
        if (seg_data[lane][7:0] != crc8(seg_data[lane][71:8])) begin
            errors = errors + 1;
            $display("FAIL segment CRC: lane %0d frame %h", lane, seg_data[lane]);
        end
        out_frame = bcid_frame[seg_data[lane][71:60]];
        out_chamber = lane % 3;
        if (out_frame < 0 || out_frame >= frame_count) begin
            errors = errors + 1;
            $display("FAIL stale segment frame: lane %0d bcid %0d was carried by no frame", lane, seg_data[lane][71:60]);
        end else if (f_accept[out_frame] < 0 || f_kind[out_frame] != GOOD) begin
            errors = errors + 1;
            $display("FAIL segment frame for frame %0d, which was not accepted", out_frame);
        end else if (f_dropped[out_frame]) begin
            errors = errors + 1;
            $display("FAIL stale segment frame: frame %0d was in flight at a lane reset", out_frame);
        end else if (f_lane[out_frame] != lane / 3) begin
            errors = errors + 1;
            $display("FAIL segment lane: frame %0d of pretrigger lane %0d on segment lane %0d",
                     out_frame, f_lane[out_frame], lane);
        end else if (f_out[3 * out_frame + out_chamber] >= 0) begin
            errors = errors + 1;
            $display("FAIL segment frame repeated: frame %0d lane %0d", out_frame, lane);
        end else begin
            f_out[3 * out_frame + out_chamber] = seg_first[lane];
            f_got[3 * out_frame + out_chamber] = seg_data[lane];
            latency = seg_first[lane] - f_tin[out_frame];
            latency_checked = latency_checked + 1;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency <= 767 * UI || latency >= 769 * UI) begin
                errors = errors + 1;
                $display("FAIL latency: frame %0d lane %0d left %0d ps after its pretrigger frame, %0.2f UI off 768",
                         out_frame, lane, latency, (latency - 768.0 * UI) / UI);
            end
        end
    end
endtask

// ---------------------------------------------------------------------------
// region table port

task table_write;
    input       b;
    input [1:0] c;
    input [7:0] r;
    input [8:0] low;
    input [8:0] high;
    input [17:0] yref;
    begin
        @(posedge clk_sys);
        tbl_we <= 1'b1;
        tbl_bank <= b;
        tbl_addr <= {c, r, 1'b0};
        tbl_wdata <= {7'd0, high, 7'd0, low};
        @(posedge clk_sys);
        tbl_addr <= {c, r, 1'b1};
        tbl_wdata <= {14'd0, yref};
        @(posedge clk_sys);
        tbl_we <= 1'b0;
        table_lo[table_key(b, c, r)] = low;
        table_hi[table_key(b, c, r)] = high;
        table_yref[table_key(b, c, r)] = yref;
    end
endtask

// data must be there in the second clk_sys cycle after the address
task table_read;
    input        b;
    input [10:0] address;
    input [31:0] expected;
    begin
        @(posedge clk_sys);
        tbl_bank <= b;
        tbl_addr <= address;
        @(posedge clk_sys);
        @(posedge clk_sys);
        @(posedge clk_sys);
        table_checks = table_checks + 1;
        if (tbl_rdata !== expected) begin
            errors = errors + 1;
            $display("FAIL table readback: bank %0d address %0d read %h, expected %h", b, address, tbl_rdata, expected);
        end
    end
endtask

integer tb_bank;
integer tb_chamber;
integer tb_region;
task table_load;
    begin
        for (tb_bank = 0; tb_bank < 2; tb_bank = tb_bank + 1)
            for (tb_chamber = 0; tb_chamber < 3; tb_chamber = tb_chamber + 1)
                for (tb_region = 0; tb_region < 64; tb_region = tb_region + 1)
                    table_write(tb_bank, tb_chamber, tb_region,
                                (5 * tb_region + 37 * tb_chamber + 101 * tb_bank) % 400,
                                (5 * tb_region + 37 * tb_chamber + 101 * tb_bank) % 400 + 12 + tb_chamber + tb_bank,
                                {tb_bank[0], tb_chamber[1:0], tb_region[5:0], 9'h0A5 ^ tb_region[8:0]});
    end
endtask

task table_sample;
    begin
        for (tb_bank = 0; tb_bank < 2; tb_bank = tb_bank + 1)
            for (tb_chamber = 0; tb_chamber < 3; tb_chamber = tb_chamber + 1)
                for (tb_region = 0; tb_region < 64; tb_region = tb_region + 13) begin
                    table_read(tb_bank, 512 * tb_chamber + 2 * tb_region,
                               {7'd0, table_hi[table_key(tb_bank, tb_chamber, tb_region)], 7'd0,
                                table_lo[table_key(tb_bank, tb_chamber, tb_region)]});
                    table_read(tb_bank, 512 * tb_chamber + 2 * tb_region + 1,
                               {14'd0, table_yref[table_key(tb_bank, tb_chamber, tb_region)]});
                end
    end
endtask

// ---------------------------------------------------------------------------
// scenario steps

task chars;
    input integer count;
    integer target;
    begin
        target = lane_chars[0] + count;
        while (lane_chars[0] < target)
            @(posedge clk_lane);
    end
endtask

// a scan with the short dwell takes 6400 cycles
task wait_lock;
    integer cycles;
    begin
        repeat (20) @(posedge clk_lane);
        cycles = 0;
        while (pt_locked !== 2'b11 && cycles < 12000) begin
            @(posedge clk_lane);
            cycles = cycles + 1;
        end
        if (pt_locked !== 2'b11) begin
            errors = errors + 1;
            $display("FAIL pretrigger lanes not aligned %0d cycles after the start or the lane reset", cycles);
        end
        repeat (200) @(posedge clk_lane);
    end
endtask

// A wait of the scenario that runs out fails and lets the scenario go on.
integer guard;
task wait_timeout;
    input [8*40-1:0] what;
    begin
        errors = errors + 1;
        $display("FAIL scenario wait: %0s did not happen at %0t ps", what, $time);
    end
endtask

// every frame sent so far has left, or was never going to
integer drain_end;
integer drain_frame;
task drain;
    begin
        drain_end = lane_chars[0] + 4;
        for (drain_frame = 0; drain_frame < frame_count; drain_frame = drain_frame + 1)
            if (f_start[drain_frame] + 92 > drain_end)
                drain_end = f_start[drain_frame] + 92;
        while (lane_chars[0] < drain_end || lane_chars[1] < drain_end)
            @(posedge clk_lane);
    end
endtask

integer first_after [0:3];      // first frame after each reset, for the summary
integer now;
integer id_a;
integer id_b;
integer wait_cycles;
integer i;
integer filler;
integer sweep;

// ---------------------------------------------------------------------------
// scenario

initial begin
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    if (!$value$plusargs("skew=%d", skew_first)) skew_first = 0;
    if (!$value$plusargs("skew_after=%d", skew_second)) skew_second = skew_first;
    if (!$value$plusargs("unstable=%d", unstable)) unstable = 0;
    if (!$value$plusargs("cfg_first=%d", cfg_first)) cfg_first = 0;
    if (!$value$plusargs("short=%d", short_run)) short_run = 0;
    if (!$value$plusargs("lane1=%d", lane1_offset)) lane1_offset = 0;
    options_read = 1'b1;
    skew_now = skew_first;
    for (i = 0; i < 4096; i = i + 1) bcid_frame[i] = -1;
    for (i = 0; i < 3 * FRAMES; i = i + 1) begin
        f_out[i] = -1;
        f_res[i] = -1;
        f_got[i] = 72'd0;
        f_changed[i] = 44'd0;
    end
    for (i = 0; i < 12; i = i + 1) begin
        engine_frame[i] = -1;
        engine_cycle[i] = -1;
        engine_time[i] = -1;
        engine_opened[i] = -1;
        engine_closed[i] = -1;
    end
    for (i = 0; i < 4; i = i + 1) begin
        swap_acks[i] = 0;
        swap_quiet[i] = 0;
        first_after[i] = -1;
    end
    lane_chars[0] = 0;
    lane_chars[1] = 0;
    queue_head[0] = 0;
    queue_head[1] = 0;
    queue_tail[0] = 0;
    queue_tail[1] = 0;
    lock_events[0] = 0;
    lock_events[1] = 0;
    ev_code_lane[0] = 0;
    ev_code_lane[1] = 0;

    // checks of the checkers
    if (crc_byte(crc8("12345678"), "9") !== 8'hF4) begin
        errors = errors + 1;
        $display("FAIL testbench CRC-8 of 123456789: %h", crc_byte(crc8("12345678"), "9"));
    end
    if (encode(K28_5, 1'b1, 1'b0) !== {1'b1, 10'b0101111100} || encode(8'hB5, 1'b0, 1'b0) !== {1'b0, 10'b0101010101}) begin
        errors = errors + 1;
        $display("FAIL testbench encoder: K28.5 %b, D21.5 %b", encode(K28_5, 1'b1, 1'b0), encode(8'hB5, 1'b0, 1'b0));
    end

    // start-up: lane reset first, tables written while the lanes tune
    #(100 * UI);
    rst_lane = 1'b0;
    #(20000);
    @(posedge clk_proc);
    rst_proc <= 1'b0;
    table_load;
    table_sample;
    table_read(1'b0, 11'd1536, 32'd0);
    table_read(1'b1, 11'd2047, 32'd0);
    @(posedge clk_sys);
    tbl_we <= 1'b1;
    tbl_bank <= 1'b0;
    tbl_addr <= 11'd1536;
    tbl_wdata <= 32'h01FF_01FF;
    @(posedge clk_sys);
    tbl_we <= 1'b0;
    table_read(1'b0, 11'd1536, 32'd0);
    table_read(1'b0, 11'd0, {7'd0, table_hi[0], 7'd0, table_lo[0]});
    @(posedge clk_proc);
    cfg_valid <= 1'b1;
    wait_lock;
    $display("pretrigger lanes aligned at %0d ns", $time / 1000);

    // single frames on both lanes, slopes at the ends of the range
    now = lane_chars[0] + 4;
    send(0, GOOD, now, {NORMAL, NORMAL, NORMAL});
    f_slope[new_frame] = 16'h7FFF;
    send(1, GOOD, now + 30, {NORMAL, EARLY, NORMAL});
    f_slope[new_frame] = 16'h8000;
    send(0, GOOD, now + 45, {NORMAL, NORMAL, EDGE});
    f_slope[new_frame] = 16'h0000;
    send(1, GOOD, now + 60, {EARLY, NORMAL, NORMAL});
    f_slope[new_frame] = 16'hFFFF;
    drain;

    // engines that change their outputs after res_valid, reported only
    if (short_run != 0) begin
        now = lane_chars[0] + 4;
        send(0, GOOD, now, {NORMAL, NORMAL, NORMAL});
        f_unstable[new_frame] = 1'b1;
        send(1, GOOD, now + 12, {NORMAL, EARLY, NORMAL});
        f_unstable[new_frame] = 1'b1;
        send(0, GOOD, now + 30, {NORMAL, NORMAL, NORMAL});
        drain;
        report;
        $finish;
    end

    // Four regions in one crossing, two back to back on each lane and the
    // lanes tied, then a fifth. Around the release of the first two, frames
    // on both lanes probe the slot boundary.
    now = lane_chars[0] + 4;
    send(0, GOOD, now, {NORMAL, NORMAL, NORMAL});
    send(1, GOOD, now, {LATE, EDGE, EARLY});
    send(0, GOOD, now, {NORMAL, NEVER, NORMAL});
    send(1, GOOD, now, {EDGE, LATE, NORMAL});
    send(0, GOOD, now + 22, {NORMAL, NORMAL, NORMAL});
    send(0, GOOD, now + 61, {NORMAL, NORMAL, NORMAL});
    send(1, GOOD, now + 62, {NORMAL, NORMAL, NORMAL});
    send(0, GOOD, now + 72, {NORMAL, NORMAL, NORMAL});
    send(1, GOOD, now + 73, {NORMAL, NORMAL, NORMAL});
    drain;

    // frames that must be dropped, the first two followed back to back by a good one
    now = lane_chars[0] + 4;
    send(1, BAD_CRC, now, {NORMAL, NORMAL, NORMAL});
    send(1, GOOD, now, {NORMAL, NORMAL, NORMAL});
    send(0, BAD_BCID, now + 3, {NORMAL, NORMAL, NORMAL});
    send(0, GOOD, now + 3, {NORMAL, NORMAL, NORMAL});
    send(0, CUT, now + 30, {NORMAL, NORMAL, NORMAL});
    send(1, CUT, now + 40, {NORMAL, NORMAL, NORMAL});
    send(1, GOOD, now + 50, {NORMAL, NORMAL, NORMAL});
    drain;

    // A K28.1 in place of a data character is a code error on a pretrigger
    // lane, and its frame is dropped. Four on each lane, each followed by a
    // good frame.
    now = lane_chars[0] + 4;
    for (i = 0; i < 4; i = i + 1) begin
        send(0, MARKER, now + 40 * i, {NORMAL, NORMAL, NORMAL});
        send(0, GOOD, now + 40 * i, {NORMAL, NORMAL, NORMAL});
        send(1, MARKER, now + 40 * i + 20, {NORMAL, NORMAL, NORMAL});
        send(1, GOOD, now + 40 * i + 20, {NORMAL, NORMAL, NORMAL});
    end
    drain;

    // A late region's result reaches the unit after its slot went to the next
    // region, before that one opens. Neither may carry it.
    now = lane_chars[0] + 4;
    send(0, GOOD, now, {NORMAL, NORMAL, HOLD});
    id_a = new_frame;
    send(1, GOOD, now + 80, {NORMAL, NORMAL, NEVER});
    id_b = new_frame;
    while (f_accept[id_b] < 0 && lane_chars[0] < now + 110)
        @(posedge clk_lane);
    repeat (3) @(posedge clk_proc);
    if (f_open[id_b] >= 0 || f_accept[id_b] < 0 || f_open[id_a] < 0) begin
        errors = errors + 1;
        $display("FAIL stale-result case not exercised: second frame accepted %0d, opened %0d",
                 f_accept[id_b], f_open[id_b]);
    end else if (engine_frame[f_slot[id_a]] != id_a) begin
        errors = errors + 1;
        $display("FAIL stale-result case not exercised: engine of frame %0d no longer open", id_a);
    end else begin
        hold_release[f_slot[id_a]] = 1'b1;
        $display("stale result of frame %0d given %0d ps after the next frame in its slot was accepted",
                 id_a, $time - f_accept[id_b]);
    end
    drain;

    // Chamber 0 swap requested while two regions are open, held after the
    // grant. Chambers 1 and 2 together with nothing open.
    now = lane_chars[0] + 4;
    send(0, GOOD, now, {NORMAL, NORMAL, NORMAL});
    id_a = new_frame;
    send(1, GOOD, now + 5, {EDGE, NORMAL, NORMAL});
    id_b = new_frame;
    guard = 0;
    while ((f_open[id_a] < 0 || f_open[id_b] < 0) && guard < 2000) begin
        @(posedge clk_proc);
        guard = guard + 1;
    end
    if (guard == 2000)
        wait_timeout("rgn_open before the swap");
    @(posedge clk_proc);
    swap_req[0] <= 1'b1;
    wait_cycles = 0;
    @(posedge clk_proc);
    while (swap_acks[0] == 0 && wait_cycles < 400) begin
        @(posedge clk_proc);
        wait_cycles = wait_cycles + 1;
    end
    $display("chamber 0 swap granted %0d processing cycles after its request", wait_cycles);
    if (swap_acks[0] != 1 || bank[0] !== 1'b1) begin
        errors = errors + 1;
        $display("FAIL chamber 0 swap: %0d acknowledges, bank %b", swap_acks[0], bank);
    end
    repeat (10) @(posedge clk_proc);
    swap_req[0] <= 1'b0;
    @(posedge clk_proc);
    if (swap_acks[0] != 1 || bank[0] !== 1'b1) begin
        errors = errors + 1;
        $display("FAIL chamber 0 swap granted again while its request stayed up: %0d acknowledges", swap_acks[0]);
    end
    drain;
    @(posedge clk_proc);
    swap_req[2:1] <= 2'b11;
    repeat (6) @(posedge clk_proc);
    swap_req[2:1] <= 2'b00;
    if (swap_acks[1] != 1 || swap_acks[2] != 1 || bank[2:1] !== 2'b11) begin
        errors = errors + 1;
        $display("FAIL chamber 1 and 2 swaps: %0d and %0d acknowledges, bank %b", swap_acks[1], swap_acks[2], bank);
    end

    // Region table swap requested as a frame is accepted. The regions must
    // use the bank that is active when they open.
    now = lane_chars[0] + 4;
    send(0, GOOD, now, {NORMAL, NORMAL, NORMAL});
    id_a = new_frame;
    send(1, GOOD, now + 1, {NORMAL, NORMAL, NORMAL});
    guard = 0;
    while (f_accept[id_a] < 0 && guard < 2000) begin
        @(posedge clk_lane);
        guard = guard + 1;
    end
    @(posedge clk_proc);
    swap_req[3] <= 1'b1;
    guard = 0;
    while (swap_acks[3] == 0 && guard < 2000) begin
        @(posedge clk_proc);
        guard = guard + 1;
    end
    if (guard == 2000)
        wait_timeout("region table swap");
    @(posedge clk_proc);
    swap_req[3] <= 1'b0;
    send(0, GOOD, lane_chars[0] + 10, {NORMAL, NORMAL, NORMAL});
    drain;

    // system reset: cfg_valid falls and returns with the reset values while
    // a region waits, and a table access in the first clk_sys cycle after it
    now = lane_chars[0] + 4;
    send(1, GOOD, now, {NORMAL, NORMAL, NORMAL});
    id_a = new_frame;
    f_waited[id_a] = 1'b1;
    while (f_tin[id_a] < 0 || $time < f_tin[id_a] + 60 * UI)
        @(posedge clk_lane);
    @(posedge clk_proc);
    cfg_valid <= 1'b0;
    @(posedge clk_sys);
    table_write(1'b1, 2'd2, 8'd63, 9'd400, 9'd431, 18'h2_0001);
    table_read(1'b1, 11'd1150, {7'd0, 9'd431, 7'd0, 9'd400});
    repeat (10) @(posedge clk_proc);
    cfg_bank <= 4'b0000;
    @(posedge clk_proc);
    cfg_valid <= 1'b1;
    first_after[2] = id_a;
    drain;

    // A region waits for cfg_valid, and a chamber 1 swap is requested 3 to 6
    // cycles after cfg_valid rises, the earliest the register file asks.
    for (sweep = 3; sweep <= 6; sweep = sweep + 1) begin
        send(0, GOOD, lane_chars[0] + 2, {NORMAL, NORMAL, NORMAL});
        id_a = new_frame;
        f_waited[id_a] = 1'b1;
        while (f_tin[id_a] < 0 || $time < f_tin[id_a] + 60 * UI)
            @(posedge clk_lane);
        @(posedge clk_proc);
        cfg_valid <= 1'b0;
        cfg_bank <= bank;
        guard = 0;
        while (f_accept[id_a] < 0 && guard < 2000) begin
            @(posedge clk_lane);
            guard = guard + 1;
        end
        repeat (60) @(posedge clk_lane);
        @(posedge clk_proc);
        cfg_valid <= 1'b1;
        repeat (sweep) @(posedge clk_proc);
        swap_req[1] <= 1'b1;
        guard = 0;
        while (swap_acks[1] < sweep - 1 && guard < 2000) begin
            @(posedge clk_proc);
            guard = guard + 1;
        end
        if (guard == 2000)
            wait_timeout("chamber 1 swap after cfg_valid");
        swap_req[1] <= 1'b0;
        repeat (80) @(posedge clk_proc);
    end
    drain;

    // processing reset in mid-traffic, frames in every state
    swap_req <= 4'd0;
    now = lane_chars[0] + 4;
    send(0, GOOD, now, {NORMAL, NORMAL, NORMAL});
    send(1, GOOD, now + 25, {NORMAL, LATE, NORMAL});
    send(0, GOOD, now + 40, {NORMAL, NORMAL, NORMAL});
    send(1, GOOD, now + 48, {NORMAL, NORMAL, NORMAL});
    id_a = new_frame;
    while (f_tin[id_a] < 0 || $time < f_tin[id_a] + 110 * UI)
        @(posedge clk_lane);
    for (i = 0; i < frame_count; i = i + 1)
        if (f_tin[i] >= 0 && $time - f_tin[i] < 780 * UI)
            f_loose[i] = 1'b1;
    @(posedge clk_proc);
    rst_proc <= 1'b1;
    cfg_valid <= 1'b0;
    cfg_bank <= bank;
    repeat (9) @(posedge clk_proc);
    @(negedge clk_proc);
    stale_fire = 12'hFFF;
    @(posedge clk_proc);
    rst_proc <= 1'b0;
    if (cfg_first != 0)
        cfg_valid <= 1'b1;
    send(0, GOOD, lane_chars[0] + 2, {NORMAL, NORMAL, NORMAL});
    first_after[1] = new_frame;
    repeat (8) @(posedge clk_proc);
    cfg_valid <= 1'b1;
    repeat (3) @(posedge clk_proc);
    swap_req[2] <= 1'b1;
    guard = 0;
    while (swap_acks[2] < 2 && guard < 2000) begin
        @(posedge clk_proc);
        guard = guard + 1;
    end
    if (guard == 2000)
        wait_timeout("chamber 2 swap after the reset");
    swap_req[2] <= 1'b0;
    drain;

    // Lane reset in mid-traffic. The victim takes slot 0 with the tag that
    // the first frame after the reset will get, and its chamber 0 and 2
    // results come in the first processing cycle after the reset ends.
    guard = 0;
    while (allocations % 16 != 0 && guard < 8) begin
        guard = guard + 1;
        now = lane_chars[0] + 4;
        for (filler = 0; filler < 4 && (allocations + filler) % 16 != 0; filler = filler + 1)
            send(filler % 2, GOOD, now + 10 * (filler / 2), {NORMAL, NORMAL, NORMAL});
        drain;
    end
    now = lane_chars[0] + 4;
    send(0, GOOD, now, {HOLD, HOLD, HOLD});
    id_a = new_frame;
    send(1, GOOD, now + 30, {NORMAL, NORMAL, NORMAL});
    id_b = new_frame;
    guard = 0;
    while ((f_open[id_a] < 0 || f_accept[id_b] < 0) && guard < 2000) begin
        @(posedge clk_proc);
        guard = guard + 1;
    end
    if (guard == 2000)
        wait_timeout("victim opened before the lane reset");
    @(posedge clk_lane);
    rst_lane <= 1'b1;
    lane_reset_seen = $time;
    lane_reset_time[lane_reset_count] = $time;
    lane_reset_count = lane_reset_count + 1;
    for (i = 0; i < frame_count; i = i + 1)
        if (f_accept[i] >= 0 && f_out[3 * i] < 0 && f_out[3 * i + 1] < 0 && f_out[3 * i + 2] < 0)
            f_dropped[i] = 1'b1;
    for (i = 0; i < 12; i = i + 1)
        if (engine_closed[i] < 0)
            engine_closed[i] = proc_cycle;
    send(1, GOOD, lane_chars[1] + 2, {NORMAL, NORMAL, NORMAL});
    repeat (20) @(posedge clk_lane);
    skew_now = skew_second;
    repeat (10) @(posedge clk_lane);
    rst_lane <= 1'b0;
    @(negedge rst_lane);
    @(posedge clk_proc);
    hold_release = 12'b0001_0000_0001 << f_slot[id_a];
    wait_lock;
    now = lane_chars[0] + 4;
    send(0, GOOD, now, {NORMAL, NEVER, NEVER});
    first_after[0] = new_frame;
    send(1, GOOD, now + 40, {NORMAL, NORMAL, NORMAL});

    // The victim's chamber 1 answers after the first frame of the relock
    // took its slot and tag, before that frame opens.
    guard = 0;
    while (f_accept[first_after[0]] < 0 && guard < 2000) begin
        @(posedge clk_lane);
        guard = guard + 1;
    end
    repeat (3) @(posedge clk_proc);
    if (f_accept[first_after[0]] < 0 || f_open[first_after[0]] >= 0 || engine_frame[4 + f_slot[id_a]] != id_a) begin
        errors = errors + 1;
        $display("FAIL stale result after the lane reset not exercised: frame %0d accepted %0d, opened %0d",
                 first_after[0], f_accept[first_after[0]], f_open[first_after[0]]);
    end else
        hold_release[4 + f_slot[id_a]] = 1'b1;
    drain;

    // the same traffic again at the second delay
    now = lane_chars[0] + 4;
    send(0, GOOD, now, {NORMAL, NORMAL, NORMAL});
    send(1, GOOD, now, {NORMAL, EARLY, LATE});
    send(0, GOOD, now, {EDGE, NORMAL, NORMAL});
    send(1, GOOD, now, {NORMAL, NORMAL, NEVER});
    send(1, GOOD, now + 22, {NORMAL, NORMAL, NORMAL});
    send(0, GOOD, now + 61, {NORMAL, NORMAL, NORMAL});
    send(1, GOOD, now + 62, {NORMAL, NORMAL, NORMAL});
    send(0, GOOD, now + 72, {NORMAL, NORMAL, NORMAL});
    send(1, GOOD, now + 73, {NORMAL, NORMAL, NORMAL});
    drain;
    now = lane_chars[0] + 4;
    send(1, BAD_CRC, now, {NORMAL, NORMAL, NORMAL});
    send(0, GOOD, now + 1, {NORMAL, NORMAL, NORMAL});
    send(1, GOOD, now + 13, {NORMAL, NORMAL, NORMAL});
    drain;

    report;
    $finish;
end

// A run takes about 145 us of simulated time.
initial begin
    #(400_000_000);
    errors = errors + 1;
    $display("FAIL run did not end within 400 us");
    report;
    $finish;
end

// ---------------------------------------------------------------------------
// reference of slots and contents, and the summary

integer holder [0:3];
integer holder_exit;
integer slot_expected [0:FRAMES-1];
integer release_gap;
integer release_edge;
integer boundary_busy = 0;
integer boundary_free = 0;
integer boundary_first = 0;         // accepted in the first free cycle
integer slot_checked = 0;
integer no_slot_frames = 0;
integer late_frames = 0;
integer sent_frames = 0;
integer content_checked = 0;
integer either_count = 0;
integer quality5_checked = 0;
integer quality6_checked = 0;
integer result_checked = 0;
integer unstable_held = 0;
integer unstable_changed = 0;
integer unstable_other = 0;
integer reset_index;
integer a;
integer f;
integer c;
integer sl;
integer free_slot;
integer expected_accepts;
reg [71:0] want_q5;
reg [71:0] want_q6;
reg [71:0] want_result;
reg [71:0] want_changed;
reg        has_q6;
integer    marker_frames [0:1];
reg        in_time;
reg        too_late;

task report;
    begin
        // slots, in order of acceptance, lane 0 first in a cycle
        for (sl = 0; sl < 4; sl = sl + 1)
            holder[sl] = -1;
        reset_index = 0;
        for (a = 0; a < accept_count; a = a + 1) begin
            f = accept_frame[a];
            while (reset_index < lane_reset_count && lane_reset_time[reset_index] < accept_time[a]) begin
                for (sl = 0; sl < 4; sl = sl + 1)
                    holder[sl] = -1;
                reset_index = reset_index + 1;
            end
            free_slot = -1;
            for (sl = 0; sl < 4; sl = sl + 1) begin
                if (holder[sl] >= 0) begin
                    // The release cycle starts on the clk_lane edge 17 to 20 UI
                    // before the segment K27.7 leaves the pin. The acceptance
                    // cycle ends on the edge where ev_frame is seen.
                    holder_exit = f_out[3 * holder[sl]];
                    if (holder_exit >= 0) begin
                        release_edge = holder_exit - 17 * UI - (holder_exit - 17 * UI - lane_edge) % CYCLE;
                        release_gap = (accept_time[a] - CYCLE - release_edge) / CYCLE;
                        if (release_gap >= -2 && release_gap <= 5) begin
                            if (release_gap == 2) boundary_first = boundary_first + 1;
                            if (release_gap >= 2) boundary_free = boundary_free + 1;
                            else boundary_busy = boundary_busy + 1;
                            $display("slot boundary: frame %0d accepted %0d lane cycles after the release of frame %0d",
                                     f, release_gap, holder[sl]);
                        end
                        if (release_gap >= 2)
                            holder[sl] = -1;
                    end
                end
                if (holder[sl] < 0 && free_slot < 0)
                    free_slot = sl;
            end
            slot_expected[f] = free_slot;
            if (free_slot >= 0)
                holder[free_slot] = f;
            if (f_open[f] >= 0) begin
                slot_checked = slot_checked + 1;
                if (f_slot[f] != free_slot) begin
                    errors = errors + 1;
                    $display("FAIL slot: frame %0d lane %0d got slot %0d, expected %0d", f, f_lane[f], f_slot[f], free_slot);
                end
            end else if (free_slot >= 0 && !f_loose[f] && !f_dropped[f]) begin
                errors = errors + 1;
                $display("FAIL no rgn_open: frame %0d expected slot %0d", f, free_slot);
            end
        end

        // segment contents
        for (f = 0; f < frame_count; f = f + 1) begin
            expected_accepts = f_kind[f] == GOOD && !f_maybe[f];
            if (expected_accepts && f_accept[f] < 0) begin
                errors = errors + 1;
                $display("FAIL frame not accepted: frame %0d lane %0d", f, f_lane[f]);
            end
            if (f_kind[f] != GOOD && f_tin[f] >= 0 && !f_maybe[f] && f_drop[f] < 0) begin
                errors = errors + 1;
                $display("FAIL no ev_crc_err: frame %0d kind %0d", f, f_kind[f]);
            end
            if (f_kind[f] != GOOD && f_open[f] >= 0) begin
                errors = errors + 1;
                $display("FAIL dropped frame %0d opened a region", f);
            end
            if (f_accept[f] >= 0 && !f_dropped[f]) begin
                has_q6 = 1'b0;
                sent_frames = sent_frames + 1;
                if (slot_expected[f] < 0)
                    no_slot_frames = no_slot_frames + 1;
                for (c = 0; c < 3; c = c + 1) begin
                    want_q5 = {f_bcid[f], f_region[f], 41'd0, 3'd5, 8'd0};
                    want_q5[7:0] = crc8(want_q5[71:8]);
                    want_q6 = {f_bcid[f], f_region[f], 41'd0, 3'd6, 8'd0};
                    want_q6[7:0] = crc8(want_q6[71:8]);
                    want_result = {f_bcid[f], f_region[f], result_of(f, c), 8'd0};
                    want_result[7:0] = crc8(want_result[71:8]);
                    want_changed = {f_bcid[f], f_region[f], f_changed[3 * f + c], 8'd0};
                    want_changed[7:0] = crc8(want_changed[71:8]);
                    if (f_got[3 * f + c] == want_q6)
                        has_q6 = 1'b1;
                    in_time = f_res[3 * f + c] >= 0 && f_res[3 * f + c] <= f_tin[f] + 59 * CROSSING;
                    too_late = f_res[3 * f + c] < 0 || f_res[3 * f + c] >= f_tin[f] + 748 * UI;
                    if (f_out[3 * f + c] < 0) begin
                        errors = errors + 1;
                        $display("FAIL segment frame missing: frame %0d chamber %0d lane %0d", f, c, 3 * f_lane[f] + c);
                    end else if (slot_expected[f] < 0) begin
                        quality5_checked = quality5_checked + 1;
                        if (f_got[3 * f + c] != want_q5) begin
                            errors = errors + 1;
                            $display("FAIL segment contents: frame %0d chamber %0d without a slot sent %h, expected %h",
                                     f, c, f_got[3 * f + c], want_q5);
                        end
                    end else if (unstable != 0 && f_unstable[f]) begin
                        if (f_got[3 * f + c] == want_result) unstable_held = unstable_held + 1;
                        else if (f_got[3 * f + c] == want_changed) unstable_changed = unstable_changed + 1;
                        else unstable_other = unstable_other + 1;
                    end else if (f_loose[f]) begin
                        either_count = either_count + 1;
                        if (f_got[3 * f + c] != want_q6 && !(f_res[3 * f + c] >= 0 && f_got[3 * f + c] == want_result)) begin
                            errors = errors + 1;
                            $display("FAIL segment contents: frame %0d chamber %0d at the processing reset sent %h, expected %h or %h",
                                     f, c, f_got[3 * f + c], want_result, want_q6);
                        end
                    end else if (in_time) begin
                        result_checked = result_checked + 1;
                        if (f_got[3 * f + c] != want_result) begin
                            errors = errors + 1;
                            $display("FAIL segment contents: frame %0d chamber %0d result %0d ps after the frame start sent %h, expected %h",
                                     f, c, f_res[3 * f + c] - f_tin[f], f_got[3 * f + c], want_result);
                        end
                    end else if (too_late) begin
                        quality6_checked = quality6_checked + 1;
                        if (f_got[3 * f + c] != want_q6) begin
                            errors = errors + 1;
                            $display("FAIL segment contents: frame %0d chamber %0d result late or missing sent %h, expected %h",
                                     f, c, f_got[3 * f + c], want_q6);
                        end
                    end else begin
                        either_count = either_count + 1;
                        if (f_got[3 * f + c] != want_q6 && f_got[3 * f + c] != want_result) begin
                            errors = errors + 1;
                            $display("FAIL segment contents: frame %0d chamber %0d sent %h, expected %h or %h",
                                     f, c, f_got[3 * f + c], want_result, want_q6);
                        end
                    end
                    if (f_out[3 * f + c] >= 0)
                        content_checked = content_checked + 1;
                end
                if (has_q6)
                    late_frames = late_frames + 1;
            end
        end

        // first frame after each reset, on time and complete
        for (a = 0; a < (short_run != 0 ? 0 : 3); a = a + 1) begin
            f = first_after[a];
            if (f < 0 || f_out[3 * f] < 0 || f_out[3 * f + 1] < 0 || f_out[3 * f + 2] < 0 || f_open[f] < 0) begin
                errors = errors + 1;
                $display("FAIL next frame after the %s: frame %0d not opened or not sent",
                         a == 0 ? "lane reset" : a == 1 ? "processing reset" : "system reset", f);
            end else
                $display("next frame after the %s: frame %0d opened %0d UI and left %0.2f UI after its start",
                         a == 0 ? "lane reset" : a == 1 ? "processing reset" : "system reset", f,
                         (f_open[f] - f_tin[f]) / UI, (f_out[3 * f] - f_tin[f]) * 1.0 / UI);
        end

        // events
        marker_frames[0] = 0;
        marker_frames[1] = 0;
        for (f = 0; f < frame_count; f = f + 1)
            if (f_kind[f] == MARKER && f_tin[f] >= 0 && !f_maybe[f])
                marker_frames[f_lane[f]] = marker_frames[f_lane[f]] + 1;
        if (ev_no_slot_count != no_slot_frames || ev_late_count != late_frames || ev_sent_count != sent_frames ||
            ev_frame_count != accept_count || ev_code_count != marker_frames[0] + marker_frames[1]) begin
            errors = errors + 1;
            $display("FAIL monitor events: no slot %0d/%0d, not finished %0d/%0d, sent %0d/%0d, frames %0d/%0d, code errors %0d/%0d",
                     ev_no_slot_count, no_slot_frames, ev_late_count, late_frames, ev_sent_count, sent_frames,
                     ev_frame_count, accept_count, ev_code_count, marker_frames[0] + marker_frames[1]);
        end
        for (a = 0; a < 2; a = a + 1)
            if (ev_code_lane[a] != marker_frames[a] || (short_run == 0 && marker_frames[a] != 4)) begin
                errors = errors + 1;
                $display("FAIL code errors of pretrigger lane %0d: %0d, expected %0d, one per K28.1 in a frame",
                         a, ev_code_lane[a], marker_frames[a]);
            end

        // idle stream
        for (a = 0; a < 6; a = a + 1) begin
            if (first_idle[a] < 0 || first_idle[a] > 100 * UI || code_errors[a] > lock_events[a / 3]) begin
                errors = errors + 1;
                $display("FAIL idle stream: segment lane %0d first K28.5 at %0d ps, %0d code errors against %0d locks",
                         a, first_idle[a], code_errors[a], lock_events[a / 3]);
            end
        end
        if (short_run == 0 && (boundary_busy == 0 || boundary_free == 0)) begin
            errors = errors + 1;
            $display("FAIL slot boundary not exercised: %0d frames within one cycle after a release, %0d two or three",
                     boundary_busy, boundary_free);
        end
        // ties need both lanes on one timing
        if (short_run == 0 && lane1_offset == 0 && ties == 0) begin
            errors = errors + 1;
            $display("FAIL no frames accepted on both lanes in one cycle");
        end

        $display("phase %0d UI, lane 1 %0d UI later, pin delay %0d ps then %0d ps", phase, lane1_offset, skew_first, skew_second);
        $display("frames sent %0d, accepted %0d, dropped %0d, ties %0d", frame_count, accept_count, ev_crc_count, ties);
        $display("latency checked on %0d segment frames, %0.3f to %0.3f UI off 768 UI",
                 latency_checked, (latency_min - 768.0 * UI) / UI, (latency_max - 768.0 * UI) / UI);
        $display("acceptance %0d to %0d UI after the frame start, rgn_open %0d to %0d UI",
                 accept_min / UI, accept_max / UI, open_min / UI, open_max / UI);
        $display("segment CRC checked %0d, contents checked %0d: results %0d, quality 5 %0d, quality 6 %0d, either %0d",
                 crc_checked, content_checked, result_checked, quality5_checked, quality6_checked, either_count);
        $display("slots checked %0d, slot boundary %0d busy and %0d free (%0d in the first free cycle), rgn_open checked %0d, table reads %0d",
                 slot_checked, boundary_busy, boundary_free, boundary_first, open_checked, table_checks);
        $display("swaps %0d %0d %0d %0d granted, bank loads checked %0d",
                 swap_acks[0], swap_acks[1], swap_acks[2], swap_acks[3], bank_checks);
        $display("events: frames %0d, CRC errors %0d, no slot %0d, not finished %0d, sent %0d, code errors %0d (lanes %0d and %0d)",
                 ev_frame_count, ev_crc_count, ev_no_slot_count, ev_late_count, ev_sent_count, ev_code_count,
                 ev_code_lane[0], ev_code_lane[1]);
        for (a = 0; a < 6; a = a + 1)
            $display("segment lane %0d: first K28.5 at %0d UI, %0d code errors, %0d locks of its pretrigger lane",
                     a, first_idle[a] / UI, code_errors[a], lock_events[a / 3]);
        if (unstable != 0)
            $display("unstable engine outputs: %0d segments sent the value at res_valid, %0d the changed value, %0d other",
                     unstable_held, unstable_changed, unstable_other);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAILED %0d checks", errors);
    end
endtask

endmodule
