// One 480 Mb/s 8b/10b lane: delay tuning, word alignment, decode
//
// After reset the DELAYF taps are scanned against the incoming stream. At each
// tap we note where the commas fall on a free-running bit count (mod 10). That
// position moves by one bit wherever the sampling point crosses an eye edge,
// so the taps between two such moves form an eye and we park in its middle.
// The character boundary then follows the commas, and a one-bit slip of the
// boundary while tracking (drift has pushed the sampling point over an edge)
// moves the taps half a UI back into an eye.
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
    output wire         ev_realign
);
// The pretrigger receiver copies this figure, nothing here reads it.
/* verilator lint_off UNUSEDPARAM */
localparam RX_LATENCY = 9;
/* verilator lint_on UNUSEDPARAM */

localparam [6:0] LAST_TAP   = 7'd127;
localparam [6:0] HALF_UI    = 7'd42;    // 2083 ps / 2 at 25 ps a tap
localparam [6:0] MIN_EYE    = 7'd16;
localparam [4:0] SETTLE     = 5'd31;
localparam [7:0] MISS_LIMIT = 8'd255;   // cycles without a comma on the boundary

localparam TIMER_BITS = (DWELL_BITS > 8) ? DWELL_BITS : 8;

localparam [3:0] ST_LOAD     = 4'd0;
localparam [3:0] ST_SETTLE   = 4'd1;
localparam [3:0] ST_DWELL    = 4'd2;
localparam [3:0] ST_EVAL     = 4'd3;
localparam [3:0] ST_STEP     = 4'd4;
localparam [3:0] ST_FINISH   = 4'd5;
localparam [3:0] ST_PARK     = 4'd6;
localparam [3:0] ST_HUNT     = 4'd7;
localparam [3:0] ST_TRACK    = 4'd8;
localparam [3:0] ST_RECENTRE = 4'd9;
localparam [3:0] ST_JUDGE    = 4'd10;
localparam [3:0] ST_WAIT     = 4'd11;

reg  [3:0] state;

// Input delay and gearbox
reg        delay_loadn;
reg        delay_move;
reg        delay_down;
wire       delayed;
wire       q0, q1, q2, q3;

// The tap count is kept in fabric, so the end flag is not needed.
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
reg  [3:0] frame3;      // free-running bit count mod 10 at bit 0 of word3
reg  [3:0] frame4;
reg  [3:0] frame5;

always @(posedge clk_lane) begin
    word1 <= {q3, q2, q1, q0};
    word2 <= word1;
    word3 <= word2;
    word4 <= word3;
    word5 <= word4;
    if (rst_lane)
        frame3 <= 4'd0;
    else
        frame3 <= (frame3 >= 4'd6) ? frame3 - 4'd6 : frame3 + 4'd4;
    frame4 <= frame3;
    frame5 <= frame4;
end

// Comma search in word3
wire [15:0] comma_window = {word1, word2, word3, word4};
reg  [3:0]  comma_at;
reg  [1:0]  comma_offset;
integer     s;

always @(*) begin
    comma_offset = 2'd0;
    for (s = 0; s < 4; s = s + 1) begin
        comma_at[s] = comma_window[4 + s +: 7] == 7'b1111100 ||
                      comma_window[4 + s +: 7] == 7'b0000011;
        if (comma_at[s])
            comma_offset = s[1:0];
    end
end

wire [3:0] comma_sum = frame3 + {2'd0, comma_offset};
reg        comma_valid;
reg  [3:0] comma_pos;

always @(posedge clk_lane) begin
    comma_valid <= |comma_at && !rst_lane;
    comma_pos   <= (comma_sum >= 4'd10) ? comma_sum - 4'd10 : comma_sum;
end

// Tap mover, one step every four cycles
reg  [6:0] tap;
reg  [6:0] steps;           // still to go
reg  [1:0] move_phase;
wire       moving = steps != 7'd0;

always @(posedge clk_lane) begin
    delay_loadn <= !(rst_lane || state == ST_LOAD);
    if (rst_lane || state == ST_LOAD) begin
        tap        <= 7'd0;
        move_phase <= 2'd0;
        delay_move <= 1'b0;
    end else if (moving) begin
        move_phase <= move_phase + 2'd1;
        delay_move <= move_phase == 2'd1 || move_phase == 2'd2;
        if (move_phase == 2'd3)
            tap <= delay_down ? tap - 7'd1 : tap + 7'd1;
    end else begin
        move_phase <= 2'd0;
        delay_move <= 1'b0;
    end
end

// Scan statistics of the current tap
reg  [TIMER_BITS-1:0] timer;
reg  [1:0] comma_count;
reg  [3:0] tap_pos;
reg        tap_mixed;
reg        tap_good;

// Run of good taps with one comma position, ending at the current tap
reg        prev_good;
reg  [3:0] prev_pos;
reg  [6:0] run_length;
reg        run_bounded;     // a bad tap or a position change lies below it
reg        run_same;

// Park distances, registered from run_length ahead of use
reg  [6:0] park_middle;
reg  [6:0] park_above;
reg  [6:0] park_below;
reg        run_long;
reg        run_eye;

always @(posedge clk_lane) begin
    run_eye     <= run_length >= MIN_EYE;
    park_middle <= {1'b0, run_length[6:1]} + 7'd1;
    park_above  <= run_length - HALF_UI - 7'd1;
    park_below  <= run_length + HALF_UI - 7'd1;
    run_long    <= run_length > HALF_UI;
end

// Alignment
reg  [3:0] align_pos;
reg  [3:0] align_up;        // align_pos + 1 and - 1, mod 10
reg  [3:0] align_down;
reg        pending;
reg  [3:0] pending_pos;
reg        realign_pulse;
reg        boundary_new;
wire       tracking = state == ST_TRACK || state == ST_RECENTRE;
wire       missed = timer[7:0] == MISS_LIMIT;

always @(posedge clk_lane) begin
    realign_pulse <= 1'b0;
    boundary_new  <= 1'b0;
    timer         <= timer + 1'b1;
    align_up      <= (align_pos == 4'd9) ? 4'd0 : align_pos + 4'd1;
    align_down    <= (align_pos == 4'd0) ? 4'd9 : align_pos - 4'd1;

    if (rst_lane) begin
        state   <= ST_LOAD;
        steps   <= 7'd0;
        pending <= 1'b0;
    end else begin
        if (moving && move_phase == 2'd3)
            steps <= steps - 7'd1;

        case (state)
        ST_LOAD: begin
            steps       <= 7'd0;
            timer       <= {TIMER_BITS{1'b0}};
            prev_good   <= 1'b0;
            run_length  <= 7'd0;
            run_bounded <= 1'b0;
            state       <= ST_SETTLE;
        end

        ST_SETTLE: begin
            comma_count <= 2'd0;
            tap_mixed   <= 1'b0;
            if (timer[4:0] == SETTLE) begin
                timer <= {TIMER_BITS{1'b0}};
                state <= ST_DWELL;
            end
        end

        ST_DWELL: begin
            if (comma_valid) begin
                if (comma_count == 2'd0)
                    tap_pos <= comma_pos;
                else if (comma_pos != tap_pos)
                    tap_mixed <= 1'b1;
                if (comma_count != 2'd3)
                    comma_count <= comma_count + 2'd1;
            end
            if (&timer[DWELL_BITS-1:0])
                state <= ST_JUDGE;
        end

        ST_JUDGE: begin
            tap_good <= comma_count >= 2'd2 && !tap_mixed;
            run_same <= comma_count >= 2'd2 && !tap_mixed && prev_good && tap_pos == prev_pos;
            state    <= ST_EVAL;
        end

        ST_EVAL: begin
            prev_good <= tap_good;
            prev_pos  <= tap_pos;
            if (!run_same && run_bounded && run_eye) begin
                // both edges seen, back to the middle of the run
                steps      <= park_middle;
                delay_down <= 1'b1;
                state      <= ST_PARK;
            end else begin
                if (run_same) begin
                    run_length <= run_length + 7'd1;
                end else begin
                    run_length  <= {6'd0, tap_good};
                    run_bounded <= tap != 7'd0;
                end
                if (tap == LAST_TAP) begin
                    state <= ST_WAIT;
                end else begin
                    steps      <= 7'd1;
                    delay_down <= 1'b0;
                    state      <= ST_STEP;
                end
            end
        end

        ST_STEP: begin
            timer <= {TIMER_BITS{1'b0}};
            if (!moving)
                state <= ST_SETTLE;
        end

        ST_WAIT:
            state <= ST_FINISH;

        // One edge in range only: park half a UI from it. A run from the
        // lower edge up to the last tap holds that point if it is long
        // enough, otherwise the point lies below the lower edge.
        ST_FINISH: begin
            delay_down <= 1'b1;
            state      <= ST_PARK;
            if (!run_bounded)
                steps <= 7'd63;
            else if (run_long)
                steps <= park_above;
            else if (run_length != 7'd0)
                steps <= park_below;
            else
                state <= ST_LOAD;
        end

        ST_PARK: begin
            timer <= {TIMER_BITS{1'b0}};
            if (!moving)
                state <= ST_HUNT;
        end

        ST_HUNT: begin
            pending <= 1'b0;
            if (comma_valid) begin
                align_pos    <= comma_pos;
                boundary_new <= 1'b1;
                timer        <= {TIMER_BITS{1'b0}};
                state        <= ST_TRACK;
            end else if (missed) begin
                state <= ST_LOAD;
            end
        end

        ST_TRACK, ST_RECENTRE: begin
            if (state == ST_RECENTRE && !moving)
                state <= ST_TRACK;

            if (comma_valid && comma_pos == align_pos) begin
                timer   <= {TIMER_BITS{1'b0}};
                pending <= 1'b0;
            end else if (comma_valid && pending && comma_pos == pending_pos) begin
                // second comma on a new boundary
                align_pos     <= comma_pos;
                pending       <= 1'b0;
                timer         <= {TIMER_BITS{1'b0}};
                realign_pulse <= 1'b1;
                boundary_new  <= 1'b1;
                if (state == ST_TRACK && (comma_pos == align_up || comma_pos == align_down)) begin
                    // slip over an eye edge: half a UI on, or back if out of taps
                    steps      <= HALF_UI;
                    delay_down <= (comma_pos == align_up) ? tap > LAST_TAP - HALF_UI : tap >= HALF_UI;
                    state      <= ST_RECENTRE;
                end
            end else if (comma_valid) begin
                pending     <= 1'b1;
                pending_pos <= comma_pos;
            end else if (missed) begin
                realign_pulse <= 1'b1;
                state         <= ST_LOAD;
            end
        end

        default:
            state <= ST_LOAD;
        endcase
    end
end

reg        aligned_out;

always @(posedge clk_lane)
    aligned_out <= tracking && !rst_lane;

assign aligned    = aligned_out;
assign ev_realign = realign_pulse;

// Character extraction from word5
wire [12:0] char_window = {word2[0], word3, word4, word5};
wire [3:0]  start_bit = (align_pos >= frame5) ? align_pos - frame5 : align_pos + 4'd10 - frame5;
reg         char_valid;
reg  [9:0]  char_code;
reg  [1:0]  char_start;
reg         char_suspect;

// Characters cut while a comma off the boundary waits for confirmation are
// marked as code errors. A one-bit slip decodes into valid-looking bytes
// often enough that whole words could otherwise get through.
always @(posedge clk_lane) begin
    char_valid   <= tracking && start_bit < 4'd4 && !rst_lane;
    char_suspect <= pending;
    case (start_bit[1:0])
        2'd0: char_code <= char_window[9:0];
        2'd1: char_code <= char_window[10:1];
        2'd2: char_code <= char_window[11:2];
        default: char_code <= char_window[12:3];
    endcase
    char_start <= start_bit[1:0];
end

// Decode
wire       dec_valid;
wire [7:0] dec_data;
wire       dec_k;
wire       dec_code_err;
wire       dec_disp_err;

mdt_8b10b_dec decoder (
    .clk          (clk_lane),
    .rst          (rst_lane),
    .in_valid     (char_valid),
    .in_code      (char_code),
    .out_valid    (dec_valid),
    .out_data     (dec_data),
    .out_k        (dec_k),
    .out_code_err (dec_code_err),
    .out_disp_err (dec_disp_err)
);

reg  [5:0] start_pipe;
reg  [2:0] suspect_pipe;

always @(posedge clk_lane) begin
    start_pipe   <= {start_pipe[3:0], char_start};
    suspect_pipe <= {suspect_pipe[1:0], char_suspect};
end

wire [1:0] start_out   = start_pipe[5:4];
wire       suspect_out = suspect_pipe[2];

// The decoder's running disparity is stale after a new boundary, so the
// first character behind one is not judged on disparity.
reg  [2:0] fresh_pipe;
reg        fresh;

always @(posedge clk_lane) begin
    fresh_pipe <= {fresh_pipe[1:0], boundary_new};
    if (rst_lane || fresh_pipe[2])
        fresh <= 1'b1;
    else if (dec_valid)
        fresh <= 1'b0;
end

wire k_known = dec_data == 8'hBC || dec_data == 8'h3C || dec_data == 8'hFB;

assign chr_valid    = dec_valid;
assign chr_data     = dec_data;
assign chr_k        = dec_k;
assign chr_code_err = dec_code_err || (dec_k && !k_known) || suspect_out;
assign chr_disp_err = dec_disp_err && !fresh;
assign chr_start    = start_out;

endmodule
