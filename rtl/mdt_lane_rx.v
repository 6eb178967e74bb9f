// One 480 Mb/s 8b/10b lane: delay tuning, word alignment, decode
//
// The lane data path (mdt_lane_core) and the tap scan (mdt_lane_scan) are
// separate modules, so that the chamber receiver can run the scans of its
// eight lanes from one tuner. This wrapper gives a single lane its own tuner,
// tap mover and decoder through mdt_lane_path and mdt_lane_tuner.
module mdt_lane_rx #(
    parameter DWELL_BITS = 9        // scan dwell per tap is 2**DWELL_BITS cycles
) (
    input  wire         clk_eclk,       // 240 MHz edge clock
    input  wire         clk_lane,       // 120 MHz lane clock
    input  wire         rst_lane,
    input  wire         pad_in,         // from the LVDS input buffer

    // one character per output, at most one per cycle
    output wire         chr_valid,
    output wire [7:0]   chr_data,
    output wire         chr_k,
    output wire         chr_code_err,   // invalid code group or unexpected control character
    output wire         chr_disp_err,
    // First bit of this character was bit chr_start (0 earliest) of the IDDRX2F
    // word captured exactly RX_LATENCY clk_lane cycles before chr_valid.
    output wire [1:0]   chr_start,
    output wire         aligned,
    output wire         ev_realign,
    output wire [6:0]   tap             // DELAYF tap in use
);
// The pretrigger receiver copies this figure, nothing here reads it.
/* verilator lint_off UNUSEDPARAM */
localparam RX_LATENCY = 9;
/* verilator lint_on UNUSEDPARAM */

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

mdt_lane_tuner #(.LANES(1), .DWELL_BITS(DWELL_BITS)) tuner (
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
    .pad_in       (pad_in),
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

reg        char_valid;
reg  [9:0] char_code;
reg  [1:0] char_start;
reg        char_suspect;
reg        char_first;

always @(posedge clk_lane) begin
    char_valid   <= cut_valid;
    char_code    <= cut_code;
    char_start   <= cut_start;
    char_suspect <= cut_suspect;
    char_first   <= cut_first;
end

mdt_lane_decode decode (
    .clk_lane     (clk_lane),
    .rst_lane     (rst_lane),
    .char_valid   (char_valid),
    .char_code    (char_code),
    .char_start   (char_start),
    .char_suspect (char_suspect),
    .char_first   (char_first),
    .chr_valid    (chr_valid),
    .chr_data     (chr_data),
    .chr_k        (chr_k),
    .chr_code_err (chr_code_err),
    .chr_disp_err (chr_disp_err),
    .chr_start    (chr_start)
);

endmodule


// Lane data path: delay, gearbox, comma search, boundary tracking, cut
//
// During a scan the lane only collects comma statistics per tap and steps
// when the tuner says so. After parking it takes the character boundary from
// the first comma, tracks it, and recentres the delay by half a UI itself
// when the boundary slips by one bit. Boundaries are kept as phases that
// rotate with the words, so the lane needs no bit count of its own.
// Several modules share this file because the scan is split from the path.
// With SHARED_MOVER set, the lane leaves its tap moves, and the zone of its
// tap that sets the direction of a recentre, to a mover shared by the lanes
// of a chamber.
/* verilator lint_off DECLFILENAME */
module mdt_lane_core #(
    parameter SHARED_MOVER = 0
) (
    input  wire         clk_eclk,
    input  wire         clk_lane,
    input  wire         rst_lane,
    input  wire         pad_in,

    // from the tuner
    input  wire         miss_tick,
    output wire         scan_request,
    input  wire         scan_start,
    input  wire         dwell,
    input  wire         judge,
    input  wire         step,
    output reg          judged_good,
    output reg  [3:0]   judged_phase,
    input  wire         park_load,
    input  wire [6:0]   park_steps,
    input  wire         restart,

    // shared mover
    input  wire         scan_move,      // MOVE of a scan step, for lanes in the round
    input  wire         mover_move,     // MOVE of this lane's park or recentre
    input  wire         mover_down,     // DIRECTION of the mover's move
    input  wire         mover_busy,     // park or recentre of this lane waiting or running
    output wire         recentre_move,  // half-UI move wanted
    output wire         recentre_up,    // the boundary slipped up, held until the next slip
    output wire         parking,        // the move this lane waits for is a park

    // cut characters, not yet decoded or registered
    output wire         cut_valid,
    output reg  [9:0]   cut_code,
    output wire [1:0]   cut_start,
    output wire         cut_suspect,
    output wire         cut_first,      // first one behind a new boundary

    output wire         aligned,
    output wire         ev_realign,
    output wire [6:0]   tap
);
/* verilator lint_on DECLFILENAME */

localparam [6:0] HALF_UI = 7'd42;       // 2083 ps / 2 at 25 ps a tap

// Input delay and gearbox
reg        delay_loadn;
reg        delay_move;
wire       delay_down;
wire       delayed;
wire       q0, q1, q2, q3;

// The tap is tracked in fabric, so the end flag is not needed.
/* verilator lint_off UNUSEDSIGNAL */
wire       delay_end;
/* verilator lint_on UNUSEDSIGNAL */

DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
) delay (
    .A         (pad_in),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (delay_down),
    .Z         (delayed),
    .CFLAG     (delay_end)
);

// The gearbox reset is asynchronous inside the cell, so it gets its own flop
// and rst_lane stays a purely synchronous reset.
reg        gearbox_reset;

always @(posedge clk_lane)
    gearbox_reset <= rst_lane;

IDDRX2F gearbox (
    .D       (delayed),
    .SCLK    (clk_lane),
    .ECLK    (clk_eclk),
    .RST     (gearbox_reset),
    .ALIGNWD (1'b0),
    .Q0      (q0),
    .Q1      (q1),
    .Q2      (q2),
    .Q3      (q3)
);

// Word pipeline, earliest bit in bit 0
reg  [3:0] word1, word2, word3, word4, word5;

always @(posedge clk_lane) begin
    word1 <= {q3, q2, q1, q0};
    word2 <= word1;
    word3 <= word2;
    word4 <= word3;
    word5 <= word4;
end

// Comma search in word3. A comma is two equal bits, then five of the other
// value, and two commas never lie within four bits of each other, so at
// most one offset matches.
wire [9:0] comma_bits = {word1[1:0], word2, word3};
wire [6:2] run4;            // bits p to p + 3 equal
wire [3:0] comma_head;      // bits s and s + 1 equal, s + 2 different
wire [3:0] comma_at;
genvar     s;

generate
    for (s = 2; s <= 6; s = s + 1) begin : run
        assign run4[s] = comma_bits[s +: 4] == 4'b0000 || comma_bits[s +: 4] == 4'b1111;
    end
    for (s = 0; s < 4; s = s + 1) begin : at
        assign comma_head[s] = comma_bits[s] == comma_bits[s + 1] && comma_bits[s + 1] != comma_bits[s + 2];
        assign comma_at[s]   = comma_head[s] && run4[s + 2] && run4[s + 3];
    end
endgenerate

reg        comma_valid;
reg  [1:0] comma_offset_reg;

always @(posedge clk_lane) begin
    comma_valid      <= |comma_at && !rst_lane;
    comma_offset_reg <= {comma_at[3] || comma_at[2], comma_at[3] || comma_at[1]};
end

// Boundary phase. Positions are kept relative to a bit count that advances
// by 4 mod 10 every cycle, as the bit of word3 (mod 10) at which a boundary
// lies. So each phase register counts down by 4 mod 10 every cycle, and a
// comma registered from offset s lies on the boundary when the phase is
// s + 6 (mod 10). Loaded from that comma, the phase is s + 2 a cycle later.
//
// A phase p is held as {p mod 2, k} with k = p / 2 in a 3-bit code chosen so
// that the step of k by -2 mod 5 is a shift with one NAND as feedback
// (k = 0 to 4 as 001, 111, 100, 011, 110). Only equality of phases matters
// outside this module.
function [3:0] phase_code;
    input [3:0] p;
    case (p[3:1])
        3'd1:    phase_code = {p[0], 3'b111};
        3'd2:    phase_code = {p[0], 3'b100};
        3'd3:    phase_code = {p[0], 3'b011};
        3'd4:    phase_code = {p[0], 3'b110};
        default: phase_code = {p[0], 3'b001};
    endcase
endfunction

function [3:0] rotate;
    input [3:0] phase;
    rotate = {phase[3], phase[1:0], !(phase[2] && phase[1])};
endfunction

function comma_at_phase;
    input [3:0] phase;
    input [1:0] offset;
    input [3:0] distance;
    reg   [3:0] key;
    begin
        key = {2'd0, offset} + distance;
        comma_at_phase = phase == phase_code((key >= 4'd10) ? key - 4'd10 : key);
    end
endfunction

wire [3:0] comma_phase = {comma_offset_reg[0], 1'b1, !comma_offset_reg[1], !comma_offset_reg[1]};

reg  [3:0] phase;           // boundary, or the last comma of a scan tap
reg  [3:0] pending_phase;
wire       on_phase   = comma_valid && comma_at_phase(phase, comma_offset_reg, 4'd6);
wire       on_pending = comma_valid && comma_at_phase(pending_phase, comma_offset_reg, 4'd6);
wire       slip_up    = comma_at_phase(phase, comma_offset_reg, 4'd5);
wire       slip_down  = comma_at_phase(phase, comma_offset_reg, 4'd7);

// Comma statistics of the current scan tap. A tap is good with two commas
// or more, all at one position.
reg        comma_seen;
reg        comma_twice;
reg        tap_mixed;

always @(posedge clk_lane) begin
    comma_seen  <= dwell && (comma_seen || comma_valid);
    comma_twice <= dwell && (comma_twice || (comma_valid && comma_seen));
    tap_mixed   <= dwell && (tap_mixed || (comma_valid && comma_seen && !on_phase));

    if (judge) begin
        judged_good  <= comma_twice && !tap_mixed;
        judged_phase <= phase;
    end
end

// Alignment. The states are kept one-hot: scan, park, hunt and track, with
// a recentre flag inside track.
reg        in_scan;
reg        in_park;
reg        in_hunt;
reg        tracking;
reg        recentring;
reg        in_round;
reg        pending;
reg        realign_pulse;
reg        boundary_new;
reg  [2:0] miss_count;
reg        recentre;
wire       missed = miss_tick && miss_count == 3'd7;
wire       moving;
wire       confirm    = pending && on_pending;
wire       moved      = tracking && !on_phase && confirm;
wire       slipped    = moved && !recentring && (slip_up || slip_down);
wire       lost       = tracking && !comma_valid && missed;

assign scan_request = in_scan && !in_round && !moving;
assign parking      = in_park;

always @(posedge clk_lane) begin
    // A comma on the boundary loads the value the phase rotates to anyway.
    if ((comma_valid && !tracking) || on_phase || moved)
        phase <= comma_phase;
    else
        phase <= rotate(phase);

    // The pending phase only counts while pending is set, and every comma that
    // sets pending loads it. Other commas may load it as well.
    if (comma_valid)
        pending_phase <= comma_phase;
    else
        pending_phase <= rotate(pending_phase);
end

// The miss count runs only in hunt and tracking. Held at zero through the
// scan and the park, it cannot reach a miss in the cycle after park_load,
// where the give-up of a lane's own mover would cancel the park move.
always @(posedge clk_lane) begin
    if (!rst_lane && (!(in_hunt || tracking) || (in_hunt && comma_valid) || (tracking && on_phase) || moved))
        miss_count <= 3'd0;
    else if (miss_tick)
        miss_count <= miss_count + 3'd1;

    if (rst_lane) begin
        in_scan    <= 1'b1;
        in_park    <= 1'b0;
        in_hunt    <= 1'b0;
        tracking   <= 1'b0;
        recentring <= 1'b0;
    end else begin
        in_scan    <= (in_scan && !park_load) || (in_hunt && !comma_valid && missed) || lost;
        in_park    <= (in_scan && park_load) || (in_park && moving);
        in_hunt    <= (in_park && !moving) || (in_hunt && !comma_valid && !missed);
        tracking   <= (in_hunt && comma_valid) || (tracking && !lost);
        // the move is loaded a cycle after the slip, so wait for it
        recentring <= !lost && (slipped || (recentring && (moving || recentre)));
    end

    // Only lanes of a round get these, and they are all scanning.
    in_round <= !rst_lane && !park_load && !restart && (scan_start || in_round);

    // Pending is only read while tracking.
    pending       <= tracking && !on_phase && (comma_valid ? !confirm : pending);
    realign_pulse <= !rst_lane && (moved || lost);
    boundary_new  <= !rst_lane && ((in_hunt && comma_valid) || moved);

    // slip over an eye edge, the lane moves by half a UI
    recentre <= !rst_lane && slipped;
end

assign recentre_move = recentre;

always @(posedge clk_lane)
    delay_loadn <= !(rst_lane || scan_start);

generate
if (SHARED_MOVER) begin : shared
    // The mover keeps the tap zone of the lane and sets the direction of its
    // moves. Scan steps go up.
    reg        slip_up_held;

    assign moving      = mover_busy;
    assign tap         = 7'd0;
    assign delay_down  = mover_down && !in_round;
    assign recentre_up = slip_up_held;

    always @(posedge clk_lane) begin
        if (slipped)
            slip_up_held <= slip_up;

        delay_move <= !(rst_lane || scan_start) && ((scan_move && in_round) || mover_move);
    end

    // the park steps come through the shared mover, and scan steps go up
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] unused_steps = {park_steps, step};
    /* verilator lint_on UNUSEDSIGNAL */
end else begin : own
    // Tap mover, one step every four cycles. A slip over an eye edge moves
    // half a UI on, or back if out of taps.
    wire       give_up = !in_scan && missed;
    wire       above_85;
    wire       from_42;
    reg        direction;

    assign delay_down  = direction;
    assign recentre_up = 1'b0;

    always @(posedge clk_lane) begin
        if (slipped)
            direction <= slip_up ? above_85 : from_42;
        if (step && in_round)
            direction <= 1'b0;
        if (park_load)
            direction <= 1'b1;
    end

    reg  [6:0] tap_count;
    reg  [6:0] steps;           // tap moves still to go
    reg  [1:0] move_phase;

    // Tap above 85 and from 42 on, written out because a compare with a
    // constant would take a carry chain.
    assign above_85 = tap_count[6] && (tap_count[5] || (tap_count[4] && (tap_count[3] || (tap_count[2] && tap_count[1]))));
    assign from_42  = tap_count[6] || (tap_count[5] && (tap_count[4] || (tap_count[3] && (tap_count[2] || tap_count[1]))));
    assign moving   = steps != 7'd0;
    assign tap      = tap_count;

    always @(posedge clk_lane) begin
        if (rst_lane || scan_start) begin
            tap_count  <= 7'd0;
            steps      <= 7'd0;
            move_phase <= 2'd0;
            delay_move <= 1'b0;
        end else begin
            if (step && in_round)
                steps <= 7'd1;
            else if (park_load)
                steps <= park_steps;
            else if (recentre)
                steps <= HALF_UI;
            else if (give_up)
                steps <= 7'd0;
            else if (moving && move_phase == 2'd3)
                steps <= steps - 7'd1;

            if (moving) begin
                move_phase <= move_phase + 2'd1;
                delay_move <= move_phase == 2'd1 || move_phase == 2'd2;
                // plus or minus one through a single carry chain
                if (move_phase == 2'd3)
                    tap_count <= tap_count + {{6{delay_down}}, 1'b1};
            end else begin
                move_phase <= 2'd0;
                delay_move <= 1'b0;
            end
        end
    end

    // the lane moves its own taps
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] unused_shared = {scan_move, mover_move, mover_down, mover_busy};
    /* verilator lint_on UNUSEDSIGNAL */
end
endgenerate

reg        aligned_out;

always @(posedge clk_lane)
    aligned_out <= tracking && !rst_lane;

assign aligned    = aligned_out;
assign ev_realign = realign_pulse;

// Character extraction from word5. Word5 is two cycles behind word3, so
// the boundary lies at bit phase - 2 of word5.
wire [12:0] char_window = {word2[0], word3, word4, word5};
wire [1:0]  start_bit = {!phase[1], phase[3]};     // phase - 2, when cut is set
wire        cut = tracking && phase[2] && phase[1] == phase[0] && !rst_lane;

// Shifted in two steps of one and two bits, which maps to fewer LUTs than
// a 4:1 multiplexer for each bit.
wire [11:0] cut_half = start_bit[0] ? char_window[12:1] : char_window[11:0];

always @(*)
    cut_code = start_bit[1] ? cut_half[11:2] : cut_half[9:0];

// Characters cut while a comma off the boundary waits for confirmation are
// marked as code errors. A one-bit slip decodes into valid-looking bytes
// often enough that whole words could otherwise get through.
assign cut_valid   = cut;
assign cut_start   = start_bit;
assign cut_suspect = pending;

// Tracking starts at a new boundary, and the comma that set it is cut in
// the cycle after, so every first character comes with boundary_new.
assign cut_first   = cut && boundary_new;

endmodule


// Tap scan for up to eight lanes
//
// Lanes that ask for a scan while the tuner is idle start a round together
// from tap 0 and are stepped up in lockstep, each collecting its own comma
// statistics during the dwell. While the next tap settles, the tuner goes
// through the lanes of the round one by one, updates the run of good taps of
// each from a small RAM and, once a lane has an eye or the round reaches
// tap 127, hands that lane its park move and drops it from the round.
/* verilator lint_off DECLFILENAME */
module mdt_lane_scan #(
    parameter LANES      = 8,
    parameter DWELL_BITS = 9
) (
    input  wire                 clk_lane,
    input  wire                 rst_lane,

    output reg                  miss_tick,      // every 32 cycles

    input  wire [LANES-1:0]     scan_request,
    output reg  [LANES-1:0]     scan_start,
    output reg                  dwell,
    output reg                  judge,
    output reg                  step,
    input  wire [LANES-1:0]     judged_good,
    input  wire [4*LANES-1:0]   judged_phase,
    output reg  [LANES-1:0]     park_load,
    output reg  [2:0]           park_lane,      // index of the lane in park_load
    output reg  [6:0]           park_steps,
    output wire [2:0]           park_zone,      // {tap / 42, tap mod 42 >= 2} of the park tap
    output reg  [LANES-1:0]     restart
);
/* verilator lint_on DECLFILENAME */

localparam [6:0] LAST_TAP = 7'd127;
localparam [6:0] HALF_UI  = 7'd42;
localparam [4:0] SETTLE   = 5'd31;

localparam TIMER_BITS = (DWELL_BITS > 5) ? DWELL_BITS : 5;

// The lanes report comma phases that fall by 4 mod 10 every cycle. The step
// state is stretched so that one tap takes a multiple of five cycles, so the
// phases of a lane can be compared from tap to tap as they are.
localparam integer TAP_CYCLES = 6 + 32 + (1 << DWELL_BITS);
localparam integer STEP_PAD   = (5 - TAP_CYCLES % 5) % 5;
localparam [3:0]   STEP_LAST  = 4'd5 + STEP_PAD[3:0];

reg  [4:0] prescale;

always @(posedge clk_lane) begin
    if (rst_lane)
        prescale <= 5'd0;
    else
        prescale <= prescale + 5'd1;
    miss_tick <= prescale == 5'd31 && !rst_lane;
end

// Round sequence
localparam [2:0] ST_IDLE   = 3'd0;
localparam [2:0] ST_SETTLE = 3'd1;
localparam [2:0] ST_DWELL  = 3'd2;
localparam [2:0] ST_STEP   = 3'd3;
localparam [2:0] ST_LAST   = 3'd4;

reg  [2:0]            state;
reg  [TIMER_BITS-1:0] timer;
reg  [6:0]            scan_tap;
reg  [LANES-1:0]      round;
reg                   eval_start;
reg                   eval_busy;
reg                   eval_last;    // evaluating tap 127, no step was made
wire [LANES-1:0]      round_done = park_load | restart;    // dropped by the evaluation
wire                  round_empty = !eval_busy && !eval_start && (round & ~round_done) == {LANES{1'b0}};

always @(posedge clk_lane) begin
    scan_start <= {LANES{1'b0}};
    judge      <= 1'b0;
    step       <= 1'b0;
    eval_start <= 1'b0;
    timer      <= timer + 1'b1;

    if (rst_lane) begin
        state <= ST_IDLE;
        round <= {LANES{1'b0}};
        dwell <= 1'b0;
    end else begin
        round <= round & ~round_done;

        case (state)
        ST_IDLE: begin
            timer    <= {TIMER_BITS{1'b0}};
            scan_tap <= 7'd0;
            if (scan_request != {LANES{1'b0}}) begin
                round      <= scan_request;
                scan_start <= scan_request;
                state      <= ST_SETTLE;
            end
        end

        ST_SETTLE: begin
            if (timer[4:0] == SETTLE) begin
                timer <= {TIMER_BITS{1'b0}};
                dwell <= 1'b1;
                state <= ST_DWELL;
            end
            if (round_empty) begin
                dwell <= 1'b0;
                state <= ST_IDLE;
            end
        end

        ST_DWELL: begin
            if (round_empty) begin
                dwell <= 1'b0;
                state <= ST_IDLE;
            end else if (&timer[DWELL_BITS-1:0]) begin
                dwell <= 1'b0;
                judge <= 1'b1;
                timer <= {TIMER_BITS{1'b0}};
                if (scan_tap == LAST_TAP) begin
                    eval_start <= 1'b1;
                    state      <= ST_LAST;
                end else begin
                    step  <= 1'b1;
                    state <= ST_STEP;
                end
            end
        end

        // The lanes load their one-step move the cycle after step and are
        // done four cycles later, before the evaluation can park any of them.
        ST_STEP: begin
            if (timer[3:0] == STEP_LAST) begin
                timer      <= {TIMER_BITS{1'b0}};
                scan_tap   <= scan_tap + 7'd1;
                eval_start <= 1'b1;
                state      <= ST_SETTLE;
            end
        end

        ST_LAST: begin
            if (!eval_busy && !eval_start)
                state <= ST_IDLE;
        end

        default:
            state <= ST_IDLE;
        endcase
    end
end

// Evaluation, four cycles per lane: fetch, compare, update, finish
localparam LANE_BITS = (LANES > 4) ? 3 : (LANES > 2) ? 2 : 1;

reg  [LANE_BITS-1:0] eval_lane;
reg  [1:0]           eval_phase;
reg                  eval_first;    // the judged statistics belong to tap 0

// {prev_good, prev_pos, run_length, run_bounded} per lane
reg  [12:0] run_state [0:LANES-1];
wire [12:0] run_read = run_state[eval_lane];

reg        now_good;
reg  [3:0] now_phase;
reg        now_in_round;
reg        prev_good;
reg  [3:0] prev_pos;
reg  [6:0] prev_length;
reg        prev_bounded;
reg        run_same;
reg  [6:0] new_length;
reg        new_bounded;

// Half a UI above or below the edge in one adder, where 85 is -43 in seven
// bits. The compares are written out, because a compare with a constant
// would take a carry chain.
wire       above_42  = new_length[6] || (new_length[5] && (new_length[4] || (new_length[3] &&
                       (new_length[2] || (new_length[1] && new_length[0])))));
wire       long_run  = prev_length[6:4] != 3'd0;       // at least 16 taps
wire [6:0] from_edge = new_length + (above_42 ? 7'd85 : HALF_UI - 7'd1);

localparam [LANES-1:0] FIRST_LANE = 1;
localparam [31:0]          LAST_INDEX = LANES - 1;
localparam [LANE_BITS-1:0] LAST_LANE  = LAST_INDEX[LANE_BITS-1:0];
wire [LANES-1:0] lane_select = FIRST_LANE << eval_lane;
reg  [2:0]       eval_index;

always @(*) begin
    eval_index = 3'd0;
    eval_index[LANE_BITS-1:0] = eval_lane;
end
wire       last_lane = eval_lane == LAST_LANE;

// A parked lane stands at scan_tap less its park steps. Its zone is decoded
// as a table, because compares with constants would take carry chains.
function [2:0] zone_of;
    input [6:0] tap_value;
    integer     k;
    begin
        zone_of = 3'd0;
        for (k = 0; k < 128; k = k + 1)
            if (tap_value == k[6:0])
                zone_of = {k >= 84, (k >= 42 && k < 84) || k >= 126, k % 42 >= 2};
    end
endfunction

wire [6:0] park_tap = scan_tap - park_steps;

assign park_zone = zone_of(park_tap);

// An AND-OR over the one-hot lane select maps to fewer LUTs than an indexed
// multiplexer.
reg  [3:0] pick_phase;
integer    q;

always @(*) begin
    pick_phase = 4'd0;
    for (q = 0; q < LANES; q = q + 1)
        pick_phase = pick_phase | (judged_phase[4*q +: 4] & {4{lane_select[q]}});
end

always @(posedge clk_lane) begin
    park_load  <= {LANES{1'b0}};
    park_lane  <= eval_index;
    restart    <= {LANES{1'b0}};

    if (rst_lane) begin
        eval_busy <= 1'b0;
    end else if (eval_start) begin
        eval_busy  <= 1'b1;
        eval_lane  <= {LANE_BITS{1'b0}};
        eval_phase <= 2'd0;
        eval_last  <= state == ST_LAST;
        eval_first <= state != ST_LAST && scan_tap == 7'd1;
    end else if (eval_busy) begin
        eval_phase <= eval_phase + 2'd1;

        case (eval_phase)
        2'd0: begin
            now_good     <= (judged_good & lane_select) != {LANES{1'b0}};
            now_phase    <= pick_phase;
            now_in_round <= (round & lane_select) != {LANES{1'b0}};
            {prev_good, prev_pos, prev_length, prev_bounded} <= run_read;
        end

        2'd1: begin
            run_same <= now_good && prev_good && now_phase == prev_pos;
        end

        2'd2: begin
            if (eval_first) begin
                new_length  <= {6'd0, now_good};
                new_bounded <= 1'b0;
            end else if (run_same) begin
                new_length  <= prev_length + 7'd1;
                new_bounded <= prev_bounded;
            end else begin
                new_length  <= {6'd0, now_good};
                new_bounded <= 1'b1;
            end
            if (now_in_round && !run_same && prev_bounded && long_run && !eval_first) begin
                // Both edges seen, back to the middle of the run. The lane
                // has already made the step to the next tap unless this was
                // the last one.
                park_load    <= lane_select;
                park_steps   <= {1'b0, prev_length[6:1]} + (eval_last ? 7'd1 : 7'd2);
                now_in_round <= 1'b0;
            end
        end

        default: begin
            if (now_in_round)
                run_state[eval_lane] <= {now_good, now_phase, new_length, new_bounded};

            // One edge in range only: park half a UI from it. A run from the
            // lower edge up to the last tap holds that point if it is long
            // enough, otherwise the point lies below the lower edge.
            if (now_in_round && eval_last) begin
                park_load  <= lane_select;
                if (!new_bounded)
                    park_steps <= 7'd63;
                else if (new_length != 7'd0)
                    park_steps <= from_edge;
                else begin
                    park_load <= {LANES{1'b0}};
                    restart   <= lane_select;
                end
            end

            if (last_lane)
                eval_busy <= 1'b0;
            else
                eval_lane <= eval_lane + 1'b1;
        end
        endcase
    end
end

endmodule


// Lane path with its own tap mover, ports as used by single lanes
/* verilator lint_off DECLFILENAME */
module mdt_lane_path (
    input  wire         clk_eclk,
    input  wire         clk_lane,
    input  wire         rst_lane,
    input  wire         pad_in,
    input  wire         miss_tick,
    output wire         scan_request,
    input  wire         scan_start,
    input  wire         dwell,
    input  wire         judge,
    input  wire         step,
    output wire         judged_good,
    output wire [3:0]   judged_phase,
    input  wire         park_load,
    input  wire [6:0]   park_steps,
    input  wire         restart,
    output wire         cut_valid,
    output wire [9:0]   cut_code,
    output wire [1:0]   cut_start,
    output wire         cut_suspect,
    output wire         cut_first,
    output wire         aligned,
    output wire         ev_realign,
    output wire [6:0]   tap
);
/* verilator lint_on DECLFILENAME */

// the lane moves its own taps
/* verilator lint_off UNUSEDSIGNAL */
wire       recentre_move;
wire       recentre_up;
wire       parking;
/* verilator lint_on UNUSEDSIGNAL */

mdt_lane_core #(.SHARED_MOVER(0)) core (
    .clk_eclk     (clk_eclk),
    .clk_lane     (clk_lane),
    .rst_lane     (rst_lane),
    .pad_in       (pad_in),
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
    .scan_move    (1'b0),
    .mover_move   (1'b0),
    .mover_down   (1'b0),
    .mover_busy   (1'b0),
    .recentre_move(recentre_move),
    .recentre_up  (recentre_up),
    .parking      (parking),
    .cut_valid    (cut_valid),
    .cut_code     (cut_code),
    .cut_start    (cut_start),
    .cut_suspect  (cut_suspect),
    .cut_first    (cut_first),
    .aligned      (aligned),
    .ev_realign   (ev_realign),
    .tap          (tap)
);

endmodule


// Tap scan without the park zone, ports as used by single lanes
/* verilator lint_off DECLFILENAME */
module mdt_lane_tuner #(
    parameter LANES      = 8,
    parameter DWELL_BITS = 9
) (
    input  wire                 clk_lane,
    input  wire                 rst_lane,
    output wire                 miss_tick,
    input  wire [LANES-1:0]     scan_request,
    output wire [LANES-1:0]     scan_start,
    output wire                 dwell,
    output wire                 judge,
    output wire                 step,
    input  wire [LANES-1:0]     judged_good,
    input  wire [4*LANES-1:0]   judged_phase,
    output wire [LANES-1:0]     park_load,
    output wire [6:0]           park_steps,
    output wire [LANES-1:0]     restart
);
/* verilator lint_on DECLFILENAME */

// only lanes that share a mover need the zone and the lane index
/* verilator lint_off UNUSEDSIGNAL */
wire [2:0] park_zone;
wire [2:0] park_lane;
/* verilator lint_on UNUSEDSIGNAL */

mdt_lane_scan #(.LANES(LANES), .DWELL_BITS(DWELL_BITS)) scan (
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
    .park_lane    (park_lane),
    .park_steps   (park_steps),
    .park_zone    (park_zone),
    .restart      (restart)
);

endmodule


// Decoder behind a single lane path, as in the pretrigger receivers
/* verilator lint_off DECLFILENAME */
module mdt_lane_decode (
    input  wire         clk_lane,
    input  wire         rst_lane,

    input  wire         char_valid,
    input  wire [9:0]   char_code,
    input  wire [1:0]   char_start,
    input  wire         char_suspect,
    input  wire         char_first,

    output wire         chr_valid,
    output wire [7:0]   chr_data,
    output wire         chr_k,
    output wire         chr_code_err,
    output wire         chr_disp_err,
    output wire [1:0]   chr_start
);
/* verilator lint_on DECLFILENAME */

wire       dec_valid;
wire [7:0] dec_data;
wire       dec_k;
wire       dec_code_err;
wire       dec_disp_err;

// only lane 0 of the decoder is used
/* verilator lint_off UNUSEDSIGNAL */
wire       dec_lane;
/* verilator lint_on UNUSEDSIGNAL */

mdt_8b10b_dec decoder (
    .clk          (clk_lane),
    .rst          (rst_lane),
    .in_valid     (char_valid),
    .in_lane      (1'b0),
    .in_code      (char_code),
    .out_valid    (dec_valid),
    .out_lane     (dec_lane),
    .out_data     (dec_data),
    .out_k        (dec_k),
    .out_code_err (dec_code_err),
    .out_disp_err (dec_disp_err)
);

// Side flags, as long as the decoder
reg  [5:0] start_pipe;
reg  [2:0] suspect_pipe;
reg  [2:0] first_pipe;

always @(posedge clk_lane) begin
    start_pipe   <= {start_pipe[3:0], char_start};
    suspect_pipe <= {suspect_pipe[1:0], char_suspect};
    first_pipe   <= {first_pipe[1:0], char_first};
end

// The running disparity is stale after a new boundary, so the first
// character behind one is not judged on disparity.
wire k_known = dec_data == 8'hBC || dec_data == 8'h3C || dec_data == 8'hFB;

assign chr_data     = dec_data;
assign chr_k        = dec_k;
assign chr_code_err = dec_code_err || (dec_k && !k_known) || suspect_pipe[2];
assign chr_disp_err = dec_disp_err && !first_pipe[2];
assign chr_start    = start_pipe[5:4];

assign chr_valid    = dec_valid;

endmodule
