// Eight lanes of one chamber: receive, align, deskew, decode, stamp
//
// Each two lanes decode their code groups in one table in block RAM, and each
// lane writes its characters into a 16-entry buffer. The live lanes are
// read together, one character each per chr_tick, whenever all of them have
// one, so the latest lane sets the pace and the others wait in their buffers.
// Lanes join the live set only at an orbit marker: a lane with its marker at
// the head stops and is released with the marker of the live set, which waits
// a few cycles for it. Hit words are assembled behind the deskew and stamped
// on the chamber's character grid. The lanes share one tuner and one tap mover.
module mdt_chamber_rx #(
    parameter DWELL_BITS  = 9,          // lane scan dwell, see mdt_lane_scan
    parameter DEAD_CYCLES = 24576       // live set without a marker tick this long is dropped
) (
    input  wire         clk_eclk,       // 240 MHz edge clock of the left banks
    input  wire         clk_lane,       // 120 MHz left lane clock (CLKDIVF of clk_eclk)
    input  wire         rst_lane,       // lane-domain reset, also held while the bunch PLL is unlocked
    input  wire         rst_words,      // copy of rst_lane for the decode, buffers, live set and word stages
    input  wire [7:0]   lane_in,        // from the LVDS input buffers

    // decoded words, one chamber character period per tick
    output reg          chr_tick,       // one character period of the chamber grid has passed
    output reg  [7:0]   word_valid,     // lane l completed a hit word at this tick
    output reg  [255:0] word_data,      // lane l word in [32*l +: 32]
    output reg  [11:0]  stamp,          // arrival stamp of words completed at this tick
    output reg  [1:0]   stamp_step,     // step of stamp from the previous tick, see STEP_*
    output reg          synced,         // orbit marker seen, stamps valid
    output wire [7:0]   lane_dead,      // lane excluded (no marker, lost alignment)

    // monitor events, one-cycle pulses in clk_lane
    output wire [7:0]   ev_word,
    output reg  [7:0]   ev_code_err,
    output reg  [7:0]   ev_disp_err,
    output reg  [7:0]   ev_realign,
    output reg          ev_orbit,

    // raw characters of one lane for the spy, clk_lane
    input  wire [2:0]   spy_sel,
    output reg          spy_valid,
    output reg  [8:0]   spy_char        // {is_k, byte}
);

localparam integer HOLD_CYCLES = 20;    // longest wait of the live set for a joining lane
localparam [11:0] ORBIT       = 12'd3564;

// Steps of the stamp from one tick to the next
localparam [1:0] STEP_SAME  = 2'd0;     // same stamp, same crossing
localparam [1:0] STEP_NEXT  = 2'd1;     // one on, modulo 3564
localparam [1:0] STEP_SKIP  = 2'd2;     // two on: the orbit wrap that skips 3563
localparam [1:0] STEP_BREAK = 2'd3;     // any other step

// Lane receivers and buffers
wire [7:0] chr_aligned;
wire [7:0] chr_realign;

reg  [7:0] live;
reg  [7:0] kill;
reg  [7:0] pop;
reg  [7:0] avail;           // flags of the buffer heads, registered
reg  [7:0] at_marker;
reg  [7:0] head_marker;     // K28.1 at the head, before the register
reg  [7:0] head_avail;
reg  [7:0] nearly_full;
reg  [79:0] head;           // {class, byte} per lane, straight from the buffer

// Buffer pointers step through all 16 addresses as a shift register with one
// feedback LUT. The two pointers of a buffer only have to agree, and a binary
// count would take four LUTs each.
function [3:0] next_ptr;
    input [3:0] ptr;
    next_ptr = {ptr[2:0], ptr[3] ^ ptr[2] ^ (ptr[2:0] == 3'd0)};
endfunction

// Classes of a buffered character. The word assembly decodes single bits of
// these codes.
localparam [1:0] CLASS_DATA   = 2'd0;
localparam [1:0] CLASS_IDLE   = 2'd1;
localparam [1:0] CLASS_MARKER = 2'd2;
localparam [1:0] CLASS_ERROR  = 2'd3;

// Shared tap scan
wire        miss_tick;
wire [7:0]  scan_request;
wire [7:0]  scan_start;
wire        dwell;
wire        judge;
wire        step;
wire [7:0]  judged_good;
wire [31:0] judged_phase;
wire [7:0]  park_load;
wire [2:0]  park_index;
wire [6:0]  park_steps;
wire [2:0]  park_zone;
wire [7:0]  restart;

mdt_lane_scan #(.LANES(8), .DWELL_BITS(DWELL_BITS)) tuner (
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
    .park_lane    (park_index),
    .park_steps   (park_steps),
    .park_zone    (park_zone),
    .restart      (restart)
);

// Shared tap mover. Park and recentre moves wait per lane and are made one
// lane at a time, one step every four cycles, while the scan steps reach all
// lanes of the round at once. A lane that gives up during its recentre asks
// for a new scan only once the move is done, so a move is never cut short.
localparam [6:0] HALF_UI = 7'd42;

wire [7:0]  recentre_move;
wire [7:0]  recentre_up;
wire [7:0]  parking;            // the lane waits for a park, else for a recentre
reg  [7:0]  move_wanted;        // move waiting or running
reg         move_busy;
reg         move_start;
reg  [2:0]  move_index;
reg  [6:0]  move_count;
reg  [1:0]  move_phase;
reg         move_is_half;
reg         move_up;
reg         move_down;
reg  [2:0]  step_delay;
reg  [6:0]  park_store [0:7];
wire [2:0]  next_index;
integer     i;

// Lowest waiting lane first, written out as an encoder. Lane 7 is what is
// left when no other lane waits.
function [2:0] first_set;
    /* verilator lint_off UNUSEDSIGNAL */
    input [7:0] bits;
    /* verilator lint_on UNUSEDSIGNAL */
    begin
        first_set[2] = bits[3:0] == 4'd0;
        first_set[1] = (bits[3:0] != 4'd0) ? bits[1:0] == 2'd0 : bits[5:4] == 2'd0;
        first_set[0] = (bits[3:0] != 4'd0) ? !bits[0] && (bits[1] || !bits[2]) :
                                              !bits[4] && (bits[5] || !bits[6]);
    end
endfunction

assign next_index = first_set(move_wanted);

wire        move_done = move_busy && move_phase == 2'd3 && move_count == 7'd1;
wire        move_now  = move_busy && (move_phase == 2'd1 || move_phase == 2'd2);

// a scan step moves two and three cycles after the step pulse, as a lane's own mover would
wire        scan_move = step_delay[1] || step_delay[2];

always @(posedge clk_lane) begin
    if (park_load != 8'd0)
        park_store[park_index] <= park_steps;
    step_delay <= {step_delay[1:0], step && !rst_lane};

    for (i = 0; i < 8; i = i + 1)
        move_wanted[i] <= !rst_lane && (park_load[i] || recentre_move[i] ||
                          (move_wanted[i] && !(move_done && move_index == i[2:0])));

    move_start <= !move_busy && move_wanted != 8'd0 && !rst_lane;
    if (rst_lane || move_done) begin
        move_busy <= 1'b0;
    end else if (!move_busy) begin
        move_busy    <= move_wanted != 8'd0;
        move_index   <= next_index;
        move_count   <= parking[next_index] ? park_store[next_index] : HALF_UI;
        move_is_half <= !parking[next_index];
        move_up      <= recentre_up[next_index];
        move_phase   <= 2'd0;
    end else begin
        move_phase <= move_phase + 2'd1;
        if (move_phase == 2'd3)
            move_count <= move_count - 7'd1;
    end
end

// Tap zone of every lane, {tap / HALF_UI, tap mod HALF_UI >= 2}, from the
// tuner at the park and one half UI on after each recentre. A parked lane
// moves by whole half UIs only, so the zone gives the recentre direction
// exactly as a tap count would: onwards up from tap 85 down, onwards down
// from tap 42 up, and back otherwise.
reg  [2:0]  zone_store [0:7];
reg         zone_due;           // zone of the recentre still to be written
wire [2:0]  zone = zone_store[move_index];
wire        above_85 = zone[2:1] == 2'd3 || (zone[2:1] == 2'd2 && zone[0]);
wire        from_42  = zone[2:1] != 2'd0;

// The direction is set in the first cycle of a move, a cycle before the
// first MOVE. A park has priority on the write port, and the recentre's
// zone goes in a cycle later, long before the move ends. The park's zone is
// registered first to keep the tuner's subtract off the store's write, and
// its lane cannot start a recentre that soon after the park.
reg         zone_park;
reg  [2:0]  zone_park_index;
reg  [2:0]  zone_park_value;

always @(posedge clk_lane) begin
    zone_park       <= park_load != 8'd0;
    zone_park_index <= park_index;
    zone_park_value <= park_zone;

    if (move_start)
        move_down <= !move_is_half || (move_up ? above_85 : from_42);

    if (zone_park)
        zone_store[zone_park_index] <= zone_park_value;
    else if (zone_due)
        zone_store[move_index] <= {zone[2:1] + {move_down, 1'b1}, zone[0]};

    if (rst_lane)
        zone_due <= 1'b0;
    else if (move_start)
        zone_due <= move_is_half;
    else if (!zone_park)
        zone_due <= 1'b0;
end

wire [7:0]   cut_valid;
wire [79:0]  cut_code;
wire [7:0]   cut_suspect;
wire [7:0]   cut_first;
wire [143:0] entry;

// One decode table in block RAM for each two lanes
genvar p;
generate
    for (p = 0; p < 4; p = p + 1) begin : pair
        mdt_8b10b_table #(.BLOCK_RAM(1)) decode (
            .clk     (clk_lane),
            .code_a  (cut_code[20*p +: 10]),
            .code_b  (cut_code[20*p + 10 +: 10]),
            .entry_a (entry[36*p +: 18]),
            .entry_b (entry[36*p + 18 +: 18])
        );
    end
endgenerate

reg  [7:0] look_valid;
reg  [8:0] look_char [0:7];     // {is_k, byte} for the spy

genvar l;
generate
    for (l = 0; l < 8; l = l + 1) begin : lane
        wire [6:0] tap;
        wire [1:0] start;

        // The tap only matters to the fixed latency of the right side, and
        // deskew works on whole characters, so the bit offset is not needed.
        /* verilator lint_off UNUSEDSIGNAL */
        wire [6:0] unused_tap   = tap;
        wire [1:0] unused_start = start;
        /* verilator lint_on UNUSEDSIGNAL */

        mdt_lane_core #(.SHARED_MOVER(1)) rx (
            .clk_eclk     (clk_eclk),
            .clk_lane     (clk_lane),
            .rst_lane     (rst_lane),
            .pad_in       (lane_in[l]),
            .miss_tick    (miss_tick),
            .scan_request (scan_request[l]),
            .scan_start   (scan_start[l]),
            .dwell        (dwell),
            .judge        (judge),
            .step         (step),
            .judged_good  (judged_good[l]),
            .judged_phase (judged_phase[4*l +: 4]),
            .park_load    (park_load[l]),
            .park_steps   (park_steps),
            .restart      (restart[l]),
            .scan_move    (scan_move),
            .mover_move   (move_now && move_index == l),
            .mover_down   (move_down),
            .mover_busy   (move_wanted[l]),
            .recentre_move(recentre_move[l]),
            .recentre_up  (recentre_up[l]),
            .parking      (parking[l]),
            .cut_valid    (cut_valid[l]),
            .cut_code     (cut_code[10*l +: 10]),
            .cut_start    (start),
            .cut_suspect  (cut_suspect[l]),
            .cut_first    (cut_first[l]),
            .aligned      (chr_aligned[l]),
            .ev_realign   (chr_realign[l]),
            .tap          (tap)
        );

        // Table read, then one register stage, because the block RAM output
        // arrives too late in the cycle for the checks behind it.
        reg        read_valid;
        reg        read_suspect;
        reg        read_first;
        reg        look_suspect;
        reg        look_first;
        reg  [6:0] look_check;      // entry bits 17 and 15 to 10
        reg        rd;

        // bits 9 and 16 are the plain decoder's
        /* verilator lint_off UNUSEDSIGNAL */
        wire [17:0] table_entry = entry[18*l +: 18];
        /* verilator lint_on UNUSEDSIGNAL */

        always @(posedge clk_lane) begin
            read_valid   <= cut_valid[l] && !rst_words;
            read_suspect <= cut_suspect[l];
            read_first   <= cut_first[l];

            look_valid[l] <= read_valid && !rst_words;
            look_suspect  <= read_suspect;
            look_first    <= read_first;
            look_char[l]  <= table_entry[8:0];
            look_check    <= {table_entry[17], table_entry[15:10]};
        end

        // Disparity and character checks. The running disparity is stale
        // after a new boundary, so the first character behind one is not
        // judged on it. K27.7 belongs to the pretrigger and segment lanes.
        wire       code_err = look_check[6] || look_suspect;
        wire       disp_err = (rd ? look_check[0] : look_check[1]) && !look_first;
        wire       bad      = code_err || disp_err;
        wire [1:0] kind     = bad           ? CLASS_ERROR :
                              look_check[4] ? CLASS_IDLE :
                              look_check[5] ? CLASS_MARKER : CLASS_DATA;

        // a wrong code still sets the disparity it carries
        always @(posedge clk_lane)
            if (rst_words)
                rd <= 1'b0;
            else if (look_valid[l] && (look_check[2] || look_check[3]))
                rd <= look_check[2];

        wire       flush = rst_words || !chr_aligned[l] || chr_realign[l];

        // The fill level is counted on its own, which is cheaper than a
        // difference of two pointers with a wrap bit each.
        reg  [9:0] buffer [0:15];
        reg  [3:0] write_ptr;
        reg  [3:0] read_ptr;
        reg  [4:0] fill;
        wire       write = look_valid[l] && !fill[4];
        wire [9:0] buffer_head = buffer[read_ptr];

        always @(*) begin
            head_avail[l]     = fill != 5'd0 && !flush;
            head_marker[l]    = fill != 5'd0 && !flush && buffer_head[9:8] == CLASS_MARKER;
            head[10*l +: 10]  = buffer_head;
        end

        always @(posedge clk_lane) begin
            if (look_valid[l] && !flush)
                buffer[write_ptr] <= {kind, look_char[l][7:0]};

            if (flush) begin
                write_ptr <= 4'd0;
                read_ptr  <= 4'd0;
                fill      <= 5'd0;
            end else begin
                if (write)
                    write_ptr <= next_ptr(write_ptr);
                if (pop[l])
                    read_ptr <= next_ptr(read_ptr);
                fill <= fill + {{4{pop[l] && !write}}, pop[l] != write};
            end

            avail[l]       <= head_avail[l];
            at_marker[l]   <= head_marker[l];
            nearly_full[l] <= fill[4] || fill[3:1] == 3'b111;

            ev_code_err[l] <= look_valid[l] && code_err && !rst_words;
            ev_disp_err[l] <= look_valid[l] && disp_err && !rst_words;
            ev_realign[l]  <= chr_realign[l] && !rst_words;
        end

        // a full buffer on a live lane means lost characters
        always @(*) kill[l] = flush || (look_valid[l] && fill[4]);
    end
endgenerate

// Read decision, every other cycle because the head flags lag one cycle.
// When a live lane shows K28.1, the decision waits one round so that the
// majority over the live lanes can be counted from registered flags.
// Nothing is read from a live lane during that round, so the flags hold.
// The round starts only once every live lane has a character, because a
// late lane's marker would otherwise reach the majority too late.
reg        decide;
reg  [4:0] hold;            // cycles of the wait, as a shift register sequence

// The wait is counted by a 5-bit maximal-length shift register, which needs
// one LUT for its step where a binary count takes a carry chain.
function [4:0] hold_step;
    input [4:0] state;
    hold_step = {state[3:0], state[4] ^ state[2]};
endfunction

function [4:0] hold_after;
    input integer steps;
    integer k;
    begin
        hold_after = 5'd1;
        for (k = 0; k < steps; k = k + 1)
            hold_after = hold_step(hold_after);
    end
endfunction

localparam [4:0] HOLD_START = 5'd1;
localparam [4:0] HOLD_END   = hold_after(HOLD_CYCLES);
reg  [3:0] count_live;
reg  [3:0] count_markers;
reg  [3:0] live_count;
reg  [3:0] marker_count;
reg        majority;
reg        marker_checked;
reg        none_waiting;
reg        group_ready;
reg        group_marker;
reg        marker_stall;
reg        tick;
reg        expiring;        // set timeout due within three cycles
reg        decide_tick;     // decide, unless the timeout is that close
reg  [7:0] joining;
reg  [7:0] discard;
reg  [7:0] stray;

// Counted by nibbles through a table, because a chain of one-bit adds
// maps to seven carry chains per count.
function [2:0] ones;
    input [3:0] bits;
    case (bits)
        4'b0000:                                     ones = 3'd0;
        4'b0001, 4'b0010, 4'b0100, 4'b1000:          ones = 3'd1;
        4'b0111, 4'b1011, 4'b1101, 4'b1110:          ones = 3'd3;
        4'b1111:                                     ones = 3'd4;
        default:                                     ones = 3'd2;
    endcase
endfunction

wire [7:0] live_markers = live & at_marker;

always @(*) begin
    count_live    = {1'b0, ones(live[3:0])} + {1'b0, ones(live[7:4])};
    count_markers = {1'b0, ones(live_markers[3:0])} + {1'b0, ones(live_markers[7:4])};
end

// Flags over all lanes, registered with the head flags
reg        live_any;
reg        live_ready;      // every live lane has a character
reg        live_marker;     // some live lane has K28.1 at the head
reg        lane_marker;     // some lane at all has K28.1 at the head
reg        hold_done;

always @(posedge clk_lane) begin
    live_any    <= live != 8'd0;
    live_ready  <= &(head_avail | ~live);
    live_marker <= |(head_marker & live);
    lane_marker <= |head_marker;
    hold_done   <= hold == HOLD_END;
end

// The majority takes two register stages, which fit in the round that a
// decision waits at a marker. The wait for joining lanes looks at flags one
// decision old, so a lane that has just stopped at its marker can cost one
// more round.
always @(posedge clk_lane) begin
    live_count   <= count_live;
    marker_count <= count_markers;
    majority     <= {marker_count, 1'b0} > {1'b0, live_count};
    none_waiting <= (chr_aligned & ~live & ~at_marker) == 8'd0;
end

always @(*) begin
    if (live_any) begin
        group_ready  = live_ready;
        group_marker = live_marker && majority;
        marker_stall = live_marker && !marker_checked;
    end else begin
        group_ready  = lane_marker;
        group_marker = lane_marker;
        marker_stall = 1'b0;
    end

    tick    = decide_tick && group_ready && !marker_stall &&
              (!group_marker || none_waiting || hold_done);
    joining = (tick && group_marker) ? at_marker & ~live : 8'd0;

    // A lane outside the set drains until its marker, and also drops a
    // marker that waits so long that its buffer would overflow.
    discard = decide ? avail & ~live & (~at_marker | nearly_full) : 8'd0;

    // marker on a minority of the live lanes: those lanes are out of step
    stray = (tick && !group_marker) ? live & at_marker : 8'd0;

    pop = (tick ? live | joining : 8'd0) | discard;
end

always @(posedge clk_lane) begin
    if (rst_words || tick || live == 8'd0)
        marker_checked <= 1'b0;
    else if (decide && marker_stall && group_ready)
        marker_checked <= 1'b1;
end

reg        word_tick;
reg        word_orbit;
reg  [7:0] word_pop;
reg  [79:0] word_char;
reg  [2:0] grid_phase;      // character index mod 6
reg  [11:0] grid_stamp;
reg  [1:0] grid_step;       // step of grid_stamp at its last tick
reg        grid_at_zero;    // grid_stamp is 0, one cycle late
reg        grid_at_last;    // grid_stamp is 3563, one cycle late
reg        grid_at_skip;    // grid_stamp is 3562, one cycle late

// Live set. A live lane leaves it after missing two marker ticks in a row,
// and the whole set when no marker tick comes for DEAD_CYCLES.
reg  [7:0]  missed;         // live lane without K28.1 at the last marker tick
reg  [15:0] marker_left;    // cycles to the timeout, less one
wire        marker_tick = tick && group_marker;
wire        timeout = marker_left[15];
integer     j;

always @(posedge clk_lane) begin
    if (rst_words) begin
        decide <= 1'b0;
        hold   <= HOLD_START;
        live   <= 8'd0;
    end else begin
        decide <= !decide;
        if (tick || !group_ready || !group_marker)
            hold <= HOLD_START;
        else if (hold != HOLD_END)
            hold <= hold_step(hold);
        for (j = 0; j < 8; j = j + 1)
            live[j] <= (live[j] || joining[j]) && !kill[j] && !stray[j] && !timeout &&
                       !(marker_tick && live[j] && !at_marker[j] && missed[j]);
    end

    for (j = 0; j < 8; j = j + 1)
        missed[j] <= live[j] && !(marker_tick && at_marker[j]) && (missed[j] || marker_tick);

    if (live == 8'd0 || word_orbit)
        marker_left <= DEAD_CYCLES[15:0] - 16'd1;
    else if (!timeout)
        marker_left <= marker_left - 16'd1;

    // No tick in the last two cycles before the timeout, because it would
    // leave the tick stage after the set is gone. The flag is registered into
    // the decision a cycle ahead to keep it off the tick path.
    if (live == 8'd0 || word_orbit)
        expiring <= 1'b0;
    else if (marker_left == 16'd2)
        expiring <= 1'b1;
    decide_tick <= !decide && !expiring && !rst_words;
end

assign lane_dead = ~live;

// Tick stage
always @(posedge clk_lane) begin
    word_tick  <= tick && !rst_words;
    word_orbit <= tick && group_marker && !rst_words;
    word_pop   <= tick ? live | joining : 8'd0;
    word_char  <= head;

    // floor(5 i / 6): every character but the one after a multiple of six adds one
    if (tick && group_marker) begin
        grid_phase <= 3'd0;
        grid_stamp <= 12'd0;
    end else if (tick) begin
        grid_phase <= (grid_phase == 3'd5) ? 3'd0 : grid_phase + 3'd1;
        if (grid_phase != 3'd0)
            grid_stamp <= (grid_stamp == ORBIT - 12'd1) ? 12'd0 : grid_stamp + 12'd1;
    end

    // The step of the stamp is known here, a cycle before the stamp leaves
    // with chr_tick, so the matcher needs no stamp compare of its own. The
    // compares for a marker tick lag grid_stamp by one cycle and have settled
    // by the next tick, since ticks are at least two cycles apart. The
    // matcher checks the step against the stamps in simulation.
    grid_at_zero <= grid_stamp == 12'd0;
    grid_at_last <= grid_stamp == ORBIT - 12'd1;
    grid_at_skip <= grid_stamp == ORBIT - 12'd2;
    if (tick && group_marker)
        grid_step <= grid_at_zero ? STEP_SAME :
                     grid_at_last ? STEP_NEXT :
                     grid_at_skip ? STEP_SKIP : STEP_BREAK;
    else if (tick)
        grid_step <= (grid_phase != 3'd0) ? STEP_NEXT : STEP_SAME;
end

// Word assembly. The bytes of a word are shifted straight into word_data,
// which is only read with word_valid. With the class codes above, bit 8 of
// a buffered character marks an idle or an error, which end the hunt or
// start it, and bit 9 clear marks data or an idle, which count bytes.
reg  [15:0]  bytes;         // 2 bits per lane
reg  [7:0]   hunting;       // wait for an idle before the next word
reg  [7:0]   word_take;     // data byte of a live lane that is not hunting
integer      m;
integer      w;

always @(*)
    for (w = 0; w < 8; w = w + 1)
        word_take[w] = !rst_words && live[w] && word_pop[w] && !hunting[w] &&
                       word_char[10*w + 8 +: 2] == CLASS_DATA;

always @(posedge clk_lane) begin
    chr_tick <= word_tick;
    ev_orbit <= word_orbit;
    stamp    <= grid_stamp;
    stamp_step <= grid_step;
    synced   <= live != 8'd0;

    // While a lane hunts for an idle its byte count is not used, and the
    // idle that ends the hunt clears it. A joining lane was not live in the
    // tick cycle, so it starts from an empty word and hunts.
    for (m = 0; m < 8; m = m + 1) begin
        if (rst_words || !live[m])
            hunting[m] <= 1'b1;
        else if (word_pop[m] && word_char[10*m + 8])
            hunting[m] <= word_char[10*m + 9];

        if (word_pop[m] && !word_char[10*m + 9])
            bytes[2*m +: 2] <= word_char[10*m + 8] ? 2'd0 : bytes[2*m +: 2] + 2'd1;

        word_valid[m] <= word_take[m] && bytes[2*m +: 2] == 2'd3;
        if (word_take[m])
            word_data[32*m +: 32] <= {word_data[32*m +: 24], word_char[10*m +: 8]};
    end
end

assign ev_word = word_valid;

// Spy tap. The lane select is decoded into a register first, because an
// AND-OR over one-hot selects takes fewer LUTs than an 8:1 multiplexer.
reg  [7:0] spy_pick;
reg  [8:0] spy_or;
integer    n;

always @(*) begin
    spy_or = 9'd0;
    for (n = 0; n < 8; n = n + 1)
        spy_or = spy_or | (look_char[n] & {9{spy_pick[n]}});
end

always @(posedge clk_lane) begin
    spy_pick  <= 8'd1 << spy_sel;
    spy_valid <= (look_valid & spy_pick) != 8'd0 && !rst_words;
    spy_char  <= spy_or;
end

endmodule
