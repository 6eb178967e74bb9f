// Fixed-latency output of one pretrigger lane: release queue, frame builder and
// the three segment lanes 3p + c. Characters are placed on the pretrigger lane's
// own character grid shifted by the release offset, K28.5 fills every slot that
// carries no frame, and a queued frame starts in the slot that its release time
// names. The idle stream, encoders and gearboxes run from configuration on and
// ignore rst_lane, which clears only the queue and the frame in progress.
module mdt_trigger_tx (
    input  wire         clk_eclk,
    input  wire         clk_lane,
    input  wire         rst_lane,
    input  wire [8:0]   lane_time,
    input  wire [2:0]   lane_phase,

    // character grid of the pretrigger lane, shifted by the release offset
    input  wire [3:0]   grid_phase,

    // frames to send, in order of release
    input  wire         push,
    input  wire [8:0]   push_time,      // selection cycle of the K27.7
    input  wire         push_no_slot,
    input  wire [1:0]   push_slot,
    input  wire [3:0]   push_seq,
    input  wire [11:0]  push_bcid,
    input  wire [7:0]   push_region,

    // results of the head frame's slot, chamber c in [48*c +: 48] as
    // {tag, intercept, slope, chi2, hits, quality}, offered every other cycle
    output wire [1:0]   head_slot,
    input  wire         fetch,
    input  wire [2:0]   fetch_valid,
    input  wire [143:0] fetch_data,

    output reg          release_valid,
    output reg          release_no_slot,
    output reg  [1:0]   release_slot,
    output reg          release_late,   // at least one chamber not finished

    output wire [2:0]   seg_out
);

localparam [7:0] K28_5 = 8'hBC;
localparam [7:0] K27_7 = 8'hFB;

function [7:0] crc8_next;
    input [7:0] crc;
    input [7:0] data;
    integer i;
    reg [7:0] x;
    begin
        x = crc ^ data;
        for (i = 0; i < 8; i = i + 1)
            x = x[7] ? ((x << 1) ^ 8'h07) : (x << 1);
        crc8_next = x;
    end
endfunction

// release queue
reg  [35:0] queue [0:7];
reg  [3:0]  queue_wr;
reg  [3:0]  queue_rd;
wire        queue_empty = queue_wr == queue_rd;
wire        queue_full  = queue_wr == {~queue_rd[3], queue_rd[2:0]};
wire [35:0] head_entry = queue[queue_rd[2:0]];

// The head is registered and lags the queue by one cycle, and its due flag is
// worked out two cycles ahead. That is safe because a head is never used within
// two cycles of a push or a release: the next frame starts ten characters after
// a release at the earliest.
reg  [26:0] head;
reg         due_soon;
wire [8:0]  head_wait = lane_time + 9'd2 - head_entry[35:27];

always @(posedge clk_lane) begin
    head     <= head_entry[26:0];
    due_soon <= !rst_lane && !queue_empty && head_wait < 9'd256;
end

wire        head_no_slot = head[26];
assign      head_slot    = head[25:24];
wire [3:0]  head_seq     = head[23:20];
wire [19:0] head_id      = head[19:0];     // bcid and region

always @(posedge clk_lane) begin
    if (push && !queue_full)
        queue[queue_wr[2:0]] <= {push_time, push_no_slot, push_slot, push_seq, push_bcid, push_region};
end

// Power-up values stand in for a reset on the idle path.
/* verilator lint_off PROCASSINIT */

// character slot, worked out two cycles ahead from the lane phase
reg  [3:0] grid_offset;
reg  [3:0] slot_distance;
reg        slot_soon = 1'b0;
reg  [1:0] position_soon = 2'd0;
reg        slot_now = 1'b0;
reg  [1:0] slot_position = 2'd0;
always @(*) begin
    case (lane_phase)
        3'd3:    grid_offset = 4'd0;
        3'd4:    grid_offset = 4'd4;
        3'd0:    grid_offset = 4'd8;
        3'd1:    grid_offset = 4'd2;
        default: grid_offset = 4'd6;
    endcase
    slot_distance = (grid_phase >= grid_offset) ? grid_phase - grid_offset
                                                : grid_phase + 4'd10 - grid_offset;
end

always @(posedge clk_lane) begin
    slot_soon     <= slot_distance < 4'd4;
    position_soon <= slot_distance[1:0];
    slot_now      <= slot_soon;
    slot_position <= position_soon;
end

// Frame bytes, one 64-bit shift register per chamber, byte 0 on top. Once the
// last byte before the CRC has been taken, every fetch of the head frame's
// results loads them, also right behind the CRC of the frame before, so a frame
// starts from a load one or two cycles old. Only the tags and valid flags of
// that fetch are kept apart, and in the start cycle they decide which chambers
// get quality 5 or 6 in place of their result. Sending only shifts.
reg  [3:0]   char_count;       // data characters still to send
reg  [191:0] frame_bytes;
reg  [2:0]   held_valid;
reg  [11:0]  held_tag;
reg  [23:0]  crc;
reg  [23:0]  byte_value;
reg  [23:0]  next_byte;
reg  [2:0]   replace_start;
wire [2:0]   replace_code = head_no_slot ? 3'd5 : 3'd6;
reg          send_start = 1'b0;
reg          send_data = 1'b0;
wire         frame_load = fetch && char_count <= 4'd1 && !send_start;
integer b, c, h, k;

always @(posedge clk_lane) begin
    if (rst_lane) begin
        held_valid <= 3'd0;
    end else if (fetch) begin
        held_valid <= fetch_valid;
        for (h = 0; h < 3; h = h + 1)
            held_tag[4*h +: 4] <= fetch_data[48*h + 44 +: 4];
    end
end

always @(*) begin
    for (c = 0; c < 3; c = c + 1)
        replace_start[c] = head_no_slot || !held_valid[c] || held_tag[4*c +: 4] != head_seq;
    for (b = 0; b < 3; b = b + 1)
        byte_value[8*b +: 8] = (char_count == 4'd1) ? crc[8*b +: 8] : frame_bytes[64*b + 56 +: 8];
end

always @(posedge clk_lane) begin
    if (frame_load) begin
        for (k = 0; k < 3; k = k + 1)
            frame_bytes[64*k +: 64] <= {head_id, fetch_data[48*k +: 44]};
    end else if (send_data) begin
        frame_bytes <= {frame_bytes[183:128], 8'd0, frame_bytes[119:64], 8'd0, frame_bytes[55:0], 8'd0};
    end else if (send_start) begin
        for (k = 0; k < 3; k = k + 1)
            if (replace_start[k])
                frame_bytes[64*k +: 44] <= {41'd0, replace_code};
    end
end

// Character slots are at least two cycles apart, so the byte for the next
// slot can be taken from a register loaded in the cycle between them.
always @(posedge clk_lane)
    next_byte <= byte_value;

// Character selection, decided one cycle ahead. Slots are at least two cycles
// apart, so char_count cannot change between the decision and its slot.
reg          enc_valid = 1'b0;
// kept as registers so that synthesis does not fold them into the encoders
(* keep *) reg [23:0] enc_data = {3{K28_5}};
(* keep *) reg        enc_k = 1'b1;
reg  [1:0]   enc_position = 2'd0;
reg          send_idle = 1'b0;

// a frame cut by rst_lane is finished with idles
always @(posedge clk_lane) begin
    send_data  <= !rst_lane && slot_soon && char_count != 4'd0;
    send_start <= !rst_lane && slot_soon && char_count == 4'd0 && due_soon;
    send_idle  <= slot_soon && (rst_lane || (char_count == 4'd0 && !due_soon));
end

always @(posedge clk_lane) begin
    enc_valid <= slot_now;
    if (slot_now)
        enc_position <= slot_position;
    if (send_data) begin
        enc_k    <= 1'b0;
        enc_data <= next_byte;
    end else if (send_start) begin
        enc_k    <= 1'b1;
        enc_data <= {3{K27_7}};
    end else if (send_idle) begin
        enc_k    <= 1'b1;
        enc_data <= {3{K28_5}};
    end
end

always @(posedge clk_lane) begin
    release_valid <= 1'b0;

    if (rst_lane) begin
        queue_wr   <= 4'd0;
        queue_rd   <= 4'd0;
        char_count <= 4'd0;
        crc        <= 24'd0;
    end else begin
        if (push && !queue_full)
            queue_wr <= queue_wr + 4'd1;

        if (send_data) begin
            crc        <= {crc8_next(crc[23:16], next_byte[23:16]),
                           crc8_next(crc[15:8],  next_byte[15:8]),
                           crc8_next(crc[7:0],   next_byte[7:0])};
            char_count <= char_count - 4'd1;
        end else if (send_start) begin
            crc             <= 24'd0;
            char_count      <= 4'd9;
            queue_rd        <= queue_rd + 4'd1;
            release_valid   <= 1'b1;
            release_no_slot <= head_no_slot;
            release_slot    <= head_slot;
            release_late    <= !head_no_slot && |replace_start;
        end
    end
end

// encoders, gearboxes and output registers; the encoders are reset once after
// configuration, so their running disparity starts negative
reg       encoder_reset = 1'b1;
reg [1:0] gear_position = 2'd0;
reg       gear_load = 1'b0;
always @(posedge clk_lane) begin
    encoder_reset <= 1'b0;
    gear_position <= enc_position;
    gear_load     <= enc_valid;
end

genvar g;
generate
    for (g = 0; g < 3; g = g + 1) begin : lane
        wire [9:0]  code;
        reg  [8:0]  rest = 9'd0;
        reg  [12:0] window;
        reg  [3:0]  word = 4'd0;

        mdt_8b10b_enc encoder (
            .clk      (clk_lane),
            .rst      (encoder_reset),
            .in_valid (enc_valid),
            .in_data  (enc_data[8*g +: 8]),
            .in_k     (enc_k),
            .out_code (code)
        );

        // A character normally starts right where the previous one ends. After
        // a grid change the new character wins and the old remainder is cut.
        always @(*) begin
            window = {4'd0, rest};
            if (gear_load) begin
                case (gear_position)
                    2'd0: window = {3'd0, code};
                    2'd1: window = {2'd0, code, rest[0]};
                    2'd2: window = {1'd0, code, rest[1:0]};
                    default: window = {code, rest[2:0]};
                endcase
            end
        end

        always @(posedge clk_lane) begin
            rest <= window[12:4];
            word <= window[3:0];
        end

        // the gearbox word is never reset, so neither is the cell
        ODDRX2F oddr (
            .SCLK (clk_lane),
            .ECLK (clk_eclk),
            .RST  (1'b0),
            .D0   (word[0]),
            .D1   (word[1]),
            .D2   (word[2]),
            .D3   (word[3]),
            .Q    (seg_out[g])
        );
    end
endgenerate

/* verilator lint_on PROCASSINIT */

endmodule
