// Region setup for both pretrigger lanes: S = isqrt(2^30 + 4 M^2), U = trunc(M 2^16 / S).
// The square takes one cycle in a multiplier, and the root and the divide each
// produce two result bits per cycle, comparing against all nonzero digits at once.
// The first two root digits come from the top bits of the square as the root is
// loaded, and the first quotient digit is taken in the hand-over from the root.
// A slope enters in the cycle its byte 4 is in, lane 0 first, and leaves with the
// frame record that arrived meanwhile. Items of frames that failed are dropped.
module mdt_trigger_setup #(
    parameter RECORD_BITS = 8
) (
    input  wire                     clk,
    input  wire                     rst,

    input  wire [1:0]               slope_valid,
    input  wire [31:0]              slope,          // lane p in [16*p +: 16]

    input  wire [1:0]               record_valid,
    input  wire [2*RECORD_BITS-1:0] record,
    input  wire [1:0]               frame_end,      // frame accepted or dropped, per lane

    // U = -quotient for negative M, the sign is left to the reader
    output wire                     out_valid,
    output wire [15:0]              out_slope,
    output wire [16:0]              out_s,
    output wire [15:0]              out_quotient,
    output wire [RECORD_BITS-1:0]   out_record
);

// Slopes waiting for the square stage, and frame records by lane and frame
// parity. A record slot is reused two frames later, 50 cycles after its slope,
// while an item leaves at most 27 cycles after its slope. The setup can be
// done before its frame ends, so the last divide digit waits for the frame end
// of its lane and parity, and only then is the item sent or dropped. A waiting
// slope is read from the frame receiver, which holds it until byte 0 of the
// lane's next frame, at least 15 cycles later, and lane 1 waits at most 9.
reg  [1:0]             waiting;
reg  [1:0]             waiting_parity;
reg  [1:0]             parity;
reg  [3:0]             record_held;    // {lane, parity}
reg  [3:0]             record_known;
reg  [RECORD_BITS-1:0] records [0:3];

// Square of the signed slope; the operand is registered so that the multiplier
// has a full cycle, and the magnitude is formed on the way to the root, away
// from the multiplier's input
reg                    sq_load;
reg  signed [15:0]     sq_m;
reg                    sq_done;
// M^2 is at most 2^30, so bit 31 of the product stays 0
/* verilator lint_off UNUSEDSIGNAL */
reg  [31:0]            sq_p;
/* verilator lint_on UNUSEDSIGNAL */
reg  [15:0]            sq_slope;
reg  [1:0]             sq_tag;         // {lane, parity}

// root, radix 4
reg                    rt_busy;
reg                    rt_done;
reg  [3:0]             rt_count;
reg  [35:0]            rt_x;
reg  [18:0]            rt_rem;
reg  [17:0]            rt_root;
reg  [22:0]            rt_trial3;      // 24 rt_root + 9
reg  [15:0]            rt_slope;
reg  [15:0]            rt_magnitude;
reg  [1:0]             rt_tag;

// divide, radix 4; 2 S is a shift, 3 S + 1 is held
reg                    dv_busy;
reg  [2:0]             dv_count;
reg  [16:0]            dv_rem;
reg  [13:0]            dv_quot;
reg  [16:0]            dv_s;
reg  [17:0]            dv_triple;      // 3 S + 1
reg  [15:0]            dv_slope;
reg  [1:0]             dv_tag;

// square stage input, lane 0 first
wire [1:0]  pending    = waiting | slope_valid;
wire        take       = (pending != 2'b00) && !sq_load && !sq_done;
wire        take_lane  = !pending[0];
wire [15:0] take_slope = take_lane ? slope[31:16] : slope[15:0];
wire        take_parity = take_lane ? (slope_valid[1] ? ~parity[1] : waiting_parity[1])
                                    : (slope_valid[0] ? ~parity[0] : waiting_parity[0]);
// The negations are written as XOR and add, which takes about 16 LUT4 fewer
// each than a selection between the value and its negative.
wire [15:0] magnitude  = (sq_slope ^ {16{sq_slope[15]}}) + {15'd0, sq_slope[15]};

// Root digit: R' = 16 R + x - (8 r d + d^2), largest d that leaves R' >= 0.
// Quotient digit: largest multiple of S that fits in 4 rem. Remainders fit in
// 19 bits (root) and 17 bits (divide), so the upper bits of the differences
// only carry their sign.
/* verilator lint_off UNUSEDSIGNAL */
wire [22:0] rt_shifted = {rt_rem, rt_x[35:32]};
wire [22:0] rt_less1   = rt_shifted - {2'b00, rt_root, 3'b001};
wire [22:0] rt_less2   = rt_shifted - {1'b0, rt_root, 4'b0100};
wire [22:0] rt_less3   = rt_shifted - rt_trial3;
wire [18:0] dv_shifted = {dv_rem, 2'b00};
wire [19:0] dv_less1   = {1'b0, dv_shifted} - {3'b000, dv_s};
wire [19:0] dv_less2   = {1'b0, dv_shifted} - {2'b00, dv_s, 1'b0};
// 4 rem - 3 S taken as (4 rem + 1) - (3 S + 1), see the hand-over
wire [19:0] dv_less3   = {1'b0, dv_rem, 2'b01} - {2'b00, dv_triple};

// Because 4 |M| < 2 S, the first digit is 0 or 1 and needs only S, so it is
// taken straight from the root. The root's last trial value is 24 S + 9, so
// 3 S + 1 is its top bits and needs no adder.
wire [18:0] dv_first   = {1'b0, rt_magnitude, 2'b00} - {2'b00, rt_root[16:0]};
/* verilator lint_on UNUSEDSIGNAL */

reg  [1:0]  rt_digit;
reg  [18:0] rt_next;
reg  [22:0] trial_step;
always @(*) begin
    if (!rt_less3[22]) begin
        rt_digit = 2'd3;
        rt_next  = rt_less3[18:0];
    end else if (!rt_less2[22]) begin
        rt_digit = 2'd2;
        rt_next  = rt_less2[18:0];
    end else if (!rt_less1[22]) begin
        rt_digit = 2'd1;
        rt_next  = rt_less1[18:0];
    end else begin
        rt_digit = 2'd0;
        rt_next  = rt_shifted[18:0];
    end
    // One adder for the trial update, with the constant chosen by the digit,
    // takes about 160 logic cells less than an adder per digit.
    case (rt_digit)
        2'd0:    trial_step = -23'd27;
        2'd1:    trial_step = -23'd3;
        2'd2:    trial_step = 23'd21;
        default: trial_step = 23'd45;
    endcase
end

// First two root digits from the top byte of the radicand, 4 + (M^2 >> 26),
// which lies between 4 and 20: root 2, 3 or 4 and the rest below it.
wire [4:0]  top = sq_p[30:26];
reg  [2:0]  first_root;
reg  [3:0]  first_rem;
always @(*) begin
    if (top[4] || (top[3] && top[2])) begin
        first_root = 3'd4;
        first_rem  = top[3:0] - 4'd12;
    end else if (top[3] || (top[2] && (top[1] || top[0]))) begin
        first_root = 3'd3;
        first_rem  = top[3:0] - 4'd5;
    end else begin
        first_root = 3'd2;
        first_rem  = top[3:0];
    end
end

reg  [1:0]  dv_digit;
reg  [16:0] dv_next;
always @(*) begin
    if (!dv_less3[19]) begin
        dv_digit = 2'd3;
        dv_next  = dv_less3[16:0];
    end else if (!dv_less2[19]) begin
        dv_digit = 2'd2;
        dv_next  = dv_less2[16:0];
    end else if (!dv_less1[19]) begin
        dv_digit = 2'd1;
        dv_next  = dv_less1[16:0];
    end else begin
        dv_digit = 2'd0;
        dv_next  = dv_shifted[16:0];
    end
end

wire sq_to_rt = sq_done && !rt_busy && !rt_done;
wire rt_to_dv = rt_done && !dv_busy;
wire dv_last  = dv_busy && dv_count == 3'd7;
wire dv_end   = dv_last && record_known[dv_tag];

// Records. The frame end and record are registered first, to keep the slot
// allocation that produces them out of the record write. The next slope of a
// lane comes at least 12 cycles after its frame end, so the delay cannot
// reorder them.
reg  [1:0]               end_held;
reg  [1:0]               record_valid_held;
reg  [2*RECORD_BITS-1:0] record_in;

always @(posedge clk) begin
    end_held          <= rst ? 2'b00 : frame_end;
    record_valid_held <= record_valid;
    record_in         <= record;
end

integer p, q;
always @(posedge clk) begin
    if (rst) begin
        parity       <= 2'b00;
        record_held  <= 4'd0;
        record_known <= 4'd0;
    end else begin
        for (p = 0; p < 2; p = p + 1) begin
            if (slope_valid[p]) begin
                parity[p] <= ~parity[p];
                record_held[{p[0], ~parity[p]}]  <= 1'b0;
                record_known[{p[0], ~parity[p]}] <= 1'b0;
            end else if (end_held[p]) begin
                record_known[{p[0], parity[p]}] <= 1'b1;
                if (record_valid_held[p]) begin
                    record_held[{p[0], parity[p]}] <= 1'b1;
                    records[{p[0], parity[p]}]     <= record_in[RECORD_BITS*p +: RECORD_BITS];
                end
            end
        end
        if (dv_end) begin
            record_held[dv_tag]  <= 1'b0;
            record_known[dv_tag] <= 1'b0;
        end
    end
end

always @(posedge clk) begin

    if (rst) begin
        waiting <= 2'b00;
        sq_load <= 1'b0;
        sq_done <= 1'b0;
        rt_busy <= 1'b0;
        rt_done <= 1'b0;
        dv_busy <= 1'b0;
    end else begin
        // waiting slopes; a newer slope of the same lane replaces an older one
        for (q = 0; q < 2; q = q + 1) begin
            if (take && take_lane == q[0])
                waiting[q] <= 1'b0;
            else if (slope_valid[q])
                waiting[q] <= 1'b1;
            if (slope_valid[q])
                waiting_parity[q] <= ~parity[q];
        end

        // square
        sq_load <= take;
        if (take) begin
            sq_m     <= take_slope;
            sq_slope <= take_slope;
            sq_tag   <= {take_lane, take_parity};
        end
        if (sq_load) begin
            sq_done <= 1'b1;
            sq_p    <= sq_m * sq_m;
        end else if (sq_to_rt) begin
            sq_done <= 1'b0;
        end

        // root, seven digits after the first two; the radicand is 2^30 + 4 M^2
        if (sq_to_rt) begin
            rt_busy   <= 1'b1;
            rt_count  <= 4'd0;
            rt_x      <= {sq_p[25:0], 10'd0};
            rt_rem    <= {15'd0, first_rem};
            rt_root   <= {15'd0, first_root};
            // 24 r + 9 for r = 2, 3, 4
            rt_trial3 <= first_root[2] ? 23'd105 : first_root[0] ? 23'd81 : 23'd57;
            rt_slope  <= sq_slope;
            rt_magnitude <= magnitude;
            rt_tag    <= sq_tag;
        end else if (rt_busy) begin
            rt_x     <= {rt_x[31:0], 4'd0};
            rt_rem   <= rt_next;
            rt_root  <= {rt_root[15:0], rt_digit};
            // 24 (4 r + d) + 9 = 4 (24 r + 9) + 24 d - 27
            rt_trial3 <= {rt_trial3[20:0], 2'b00} + trial_step;
            rt_count <= rt_count + 4'd1;
            if (rt_count == 4'd6) begin
                rt_busy <= 1'b0;
                rt_done <= 1'b1;
            end
        end else if (rt_to_dv) begin
            rt_done <= 1'b0;
        end

        // divide, with the first digit taken on the way in
        if (rt_to_dv) begin
            dv_busy  <= 1'b1;
            dv_count <= 3'd1;
            dv_rem   <= dv_first[18] ? {rt_magnitude[14:0], 2'b00} : dv_first[16:0];
            dv_quot  <= {13'd0, !dv_first[18]};
            dv_s     <= rt_root[16:0];
            dv_triple <= rt_trial3[20:3];
            dv_slope <= rt_slope;
            dv_tag   <= rt_tag;
        end else if (dv_busy && (!dv_last || dv_end)) begin
            dv_rem   <= dv_next;
            dv_quot  <= {dv_quot[11:0], dv_digit};
            dv_count <= dv_count + 3'd1;
            if (dv_end)
                dv_busy <= 1'b0;
        end
    end
end

// record of the finished item, a 4-to-1 selection in two LUT4 levels
wire [RECORD_BITS-1:0] record_half;

mdt_trigger_pick #(.WIDTH(RECORD_BITS)) record_pick (
    .select (dv_tag),
    .in0    (records[0]),
    .in1    (records[1]),
    .out    (record_half)
);

wire [RECORD_BITS-1:0] record_out = dv_tag[1] ? ((record_half & records[3]) | (~record_half & records[2]))
                                              : record_half;

// The result leaves with its last digit, straight into the request FIFO.
assign out_valid    = dv_end && record_held[dv_tag] && !rst;
assign out_quotient = {dv_quot, dv_digit};
assign out_slope    = dv_slope;
assign out_s        = dv_s;
assign out_record   = record_out;

endmodule
