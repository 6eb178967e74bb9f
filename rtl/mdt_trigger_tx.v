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
    input  wire [8:0]   push_time,      // selection cycle of the K27.7, less two
    input  wire         push_no_slot,
    input  wire [1:0]   push_slot,
    input  wire [3:0]   push_seq,
    input  wire [11:0]  push_bcid,
    input  wire [7:0]   push_region,

    // results of the head frame's slot, chamber c in [44*c +: 44] as
    // {intercept, slope, chi2, hits, quality}, offered every other cycle
    output wire [1:0]   head_slot,
    input  wire         fetch,
    input  wire [2:0]   fetch_valid,
    input  wire [3:0]   fetch_tag,
    input  wire [131:0] fetch_data,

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

// Release queue. The release time and slot are in LUT RAM, because the due
// flag needs the time before the clock edge and the slot addresses the result
// store. The rest goes to block RAM and is registered once more behind it.
reg  [10:0] queue_time [0:7];
(* ram_style = "block", no_rw_check *)
reg  [24:0] queue_body [0:7];
reg  [3:0]  queue_wr;
reg  [3:0]  queue_rd;
wire        queue_empty = queue_wr == queue_rd;
wire        queue_full  = queue_wr == {~queue_rd[3], queue_rd[2:0]};
wire [10:0] head_entry = queue_time[queue_rd[2:0]];

// The head lags the queue by one cycle (slot) or two (the rest), and its due
// flag is worked out two cycles ahead, which push_time already allows for.
// That is safe because a head is never used within three cycles of a push or
// a release: a frame is released 600 UI after its push at the earliest, and
// the next frame starts ten characters after a release.
reg  [1:0]  head_slot_held;
reg  [24:0] head_read;
reg  [24:0] head;
reg         due_soon;
wire [8:0]  head_wait = lane_time - head_entry[10:2];

always @(posedge clk_lane) begin
    head_slot_held <= head_entry[1:0];
    head_read      <= queue_body[queue_rd[2:0]];
    head           <= head_read;
    due_soon       <= !rst_lane && !queue_empty && head_wait < 9'd256;
end

wire        head_no_slot = head[24];
assign      head_slot    = head_slot_held;
wire [3:0]  head_seq     = head[23:20];
wire [19:0] head_id      = head[19:0];     // bcid and region

always @(posedge clk_lane) begin
    if (push && !queue_full) begin
        queue_time[queue_wr[2:0]] <= {push_time, push_slot};
        queue_body[queue_wr[2:0]] <= {push_no_slot, push_seq, push_bcid, push_region};
    end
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
    slot_soon     <= slot_distance[3:2] == 2'b00;
    position_soon <= slot_distance[1:0];
    slot_now      <= slot_soon;
    slot_position <= position_soon;
end

// Frame contents: bcid and region once, and the 44 result bits of each
// chamber. Once the last byte before the CRC has been taken, every fetch of the
// head frame's results loads them, also right behind the CRC of the frame
// before, so a frame starts from a load one or two cycles old. Only the tag
// and valid flags of that fetch are kept apart, and in the start cycle they
// decide which chambers get quality 5 or 6, whose result bits are then
// overwritten with the code. The bytes are picked by the character count.
reg  [3:0]   char_count;       // data characters still to send
reg  [19:0]  frame_id;
reg  [131:0] frame_result;
reg  [2:0]   held_valid;
reg  [3:0]   held_tag;
reg  [23:0]  crc;
reg  [7:0]   id_byte;
reg  [23:0]  byte_value;
reg  [23:0]  next_byte;
reg  [2:0]   replace_start;
reg          send_start = 1'b0;
reg          send_data = 1'b0;
wire         frame_load = fetch && char_count[3:1] == 3'd0 && !send_start;
integer b, c, k;

always @(posedge clk_lane) begin
    if (rst_lane) begin
        held_valid <= 3'd0;
    end else if (fetch) begin
        held_valid <= fetch_valid;
        held_tag   <= fetch_tag;
    end
end

// byte 0 goes with a count of 9, byte 7 with 2, the CRC with 1
always @(*) begin
    for (c = 0; c < 3; c = c + 1)
        replace_start[c] = head_no_slot || !held_valid[c] || held_tag != head_seq;

    case (char_count)
        4'd9:    id_byte = frame_id[19:12];
        4'd8:    id_byte = frame_id[11:4];
        default: id_byte = {frame_id[3:0], 4'd0};
    endcase

    for (b = 0; b < 3; b = b + 1) begin
        case (char_count)
            4'd1:       byte_value[8*b +: 8] = crc[8*b +: 8];
            4'd9, 4'd8: byte_value[8*b +: 8] = id_byte;
            4'd7:       byte_value[8*b +: 8] = {frame_id[3:0], frame_result[44*b + 40 +: 4]};
            4'd6:       byte_value[8*b +: 8] = frame_result[44*b + 32 +: 8];
            4'd5:       byte_value[8*b +: 8] = frame_result[44*b + 24 +: 8];
            4'd4:       byte_value[8*b +: 8] = frame_result[44*b + 16 +: 8];
            4'd3:       byte_value[8*b +: 8] = frame_result[44*b + 8 +: 8];
            default:    byte_value[8*b +: 8] = frame_result[44*b +: 8];
        endcase
    end
end

always @(posedge clk_lane) begin
    if (frame_load)
        frame_id <= head_id;
    for (k = 0; k < 3; k = k + 1) begin
        if (send_start && replace_start[k])
            frame_result[44*k +: 44] <= {41'd0, 1'b1, !head_no_slot, head_no_slot};
        else if (frame_load)
            frame_result[44*k +: 44] <= fetch_data[44*k +: 44];
    end
end

// Character slots are at least two cycles apart, so the byte for the next
// slot can be taken from a register loaded in the cycle between them.
always @(posedge clk_lane)
    next_byte <= byte_value;

// Character selection, decided one cycle ahead. Slots are at least two cycles
// apart, so char_count cannot change between the decision and its slot.
// enc_data and enc_k feed only the encoder check in simulation, because the
// table is read with the characters that go into them.
reg          enc_valid = 1'b0;
reg  [23:0]  enc_data = {3{K28_5}};
reg          enc_k = 1'b1;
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

// 8b/10b encode table, the functions of mdt_8b10b_enc evaluated for every
// running disparity, control flag and byte. Entry {disparity after, code} at
// address {disparity before, k, byte}, code bit 0 first on the wire.
// 5b/6b: {alt, unbalanced, abcdei}
function [7:0] table6;
    input [4:0] x;
    case (x)
        5'd0:  table6 = {2'b11, 6'b100111};
        5'd1:  table6 = {2'b11, 6'b011101};
        5'd2:  table6 = {2'b11, 6'b101101};
        5'd3:  table6 = {2'b00, 6'b110001};
        5'd4:  table6 = {2'b11, 6'b110101};
        5'd5:  table6 = {2'b00, 6'b101001};
        5'd6:  table6 = {2'b00, 6'b011001};
        5'd7:  table6 = {2'b10, 6'b111000};
        5'd8:  table6 = {2'b11, 6'b111001};
        5'd9:  table6 = {2'b00, 6'b100101};
        5'd10: table6 = {2'b00, 6'b010101};
        5'd11: table6 = {2'b00, 6'b110100};
        5'd12: table6 = {2'b00, 6'b001101};
        5'd13: table6 = {2'b00, 6'b101100};
        5'd14: table6 = {2'b00, 6'b011100};
        5'd15: table6 = {2'b11, 6'b010111};
        5'd16: table6 = {2'b11, 6'b011011};
        5'd17: table6 = {2'b00, 6'b100011};
        5'd18: table6 = {2'b00, 6'b010011};
        5'd19: table6 = {2'b00, 6'b110010};
        5'd20: table6 = {2'b00, 6'b001011};
        5'd21: table6 = {2'b00, 6'b101010};
        5'd22: table6 = {2'b00, 6'b011010};
        5'd23: table6 = {2'b11, 6'b111010};
        5'd24: table6 = {2'b11, 6'b110011};
        5'd25: table6 = {2'b00, 6'b100110};
        5'd26: table6 = {2'b00, 6'b010110};
        5'd27: table6 = {2'b11, 6'b110110};
        5'd28: table6 = {2'b00, 6'b001110};
        5'd29: table6 = {2'b11, 6'b101110};
        5'd30: table6 = {2'b11, 6'b011110};
        default: table6 = {2'b11, 6'b101011};
    endcase
endfunction

// 3b/4b data: {alt, unbalanced, fghj}
function [5:0] table4;
    input [2:0] y;
    case (y)
        3'd0: table4 = {2'b11, 4'b1011};
        3'd1: table4 = {2'b00, 4'b1001};
        3'd2: table4 = {2'b00, 4'b0101};
        3'd3: table4 = {2'b10, 4'b1100};
        3'd4: table4 = {2'b11, 4'b1101};
        3'd5: table4 = {2'b00, 4'b1010};
        3'd6: table4 = {2'b00, 4'b0110};
        default: table4 = {2'b11, 4'b1110};
    endcase
endfunction

// 3b/4b control, used after K28 and for Kx.7
function [5:0] table4k;
    input [2:0] y;
    case (y)
        3'd0: table4k = {2'b11, 4'b1011};
        3'd1: table4k = {2'b10, 4'b0110};
        3'd2: table4k = {2'b10, 4'b1010};
        3'd3: table4k = {2'b10, 4'b1100};
        3'd4: table4k = {2'b11, 4'b1101};
        3'd5: table4k = {2'b10, 4'b0101};
        3'd6: table4k = {2'b10, 4'b1001};
        default: table4k = {2'b11, 4'b0111};
    endcase
endfunction

function [10:0] encode;
    input [9:0] index;
    reg       disparity;
    reg       k28;
    reg [7:0] entry6;
    reg [5:0] sub6;
    reg       middle;
    reg       use_a7;
    reg [5:0] entry4;
    reg [3:0] sub4;
    begin
        disparity = index[9];
        k28       = index[8] && index[4:0] == 5'd28;
        entry6    = k28 ? {2'b11, 6'b001111} : table6(index[4:0]);
        sub6      = (disparity && entry6[7]) ? ~entry6[5:0] : entry6[5:0];
        middle    = disparity ^ entry6[6];
        use_a7    = index[7:5] == 3'd7 &&
                    ((!middle && (index[4:0] == 5'd17 || index[4:0] == 5'd18 || index[4:0] == 5'd20)) ||
                     ( middle && (index[4:0] == 5'd11 || index[4:0] == 5'd13 || index[4:0] == 5'd14)));
        entry4    = (index[8] || use_a7) ? table4k(index[7:5]) : table4(index[7:5]);
        sub4      = (middle && entry4[5]) ? ~entry4[3:0] : entry4[3:0];
        encode    = {middle ^ entry4[4], sub4[0], sub4[1], sub4[2], sub4[3],
                     sub6[0], sub6[1], sub6[2], sub6[3], sub6[4], sub6[5]};
    end
endfunction

reg [10:0] encode_rom [0:1023];
integer    r;

initial
    for (r = 0; r < 1024; r = r + 1)
        encode_rom[r] = encode(r[9:0]);

// Encoders, gearboxes and output registers. Each lane reads the table in the
// cycle that loads enc_data, with the character that goes into it, and
// registers the code behind the block RAM, so it reaches the gearbox in the
// cycle after enc_valid as from the logic encoder. The running disparity
// starts negative from a one-cycle reset after configuration and is updated
// with every read.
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
        reg  [9:0]  entry_read;
        reg  [9:0]  code;
        reg         disparity = 1'b0;
        wire [7:0]  char_next = send_data ? next_byte[8*g +: 8] : send_start ? K27_7 : K28_5;
        // only the unbalance flags of the sub-blocks are used
        /* verilator lint_off UNUSEDSIGNAL */
        wire [7:0]  sub6_flags = table6(next_byte[8*g +: 5]);
        wire [5:0]  sub4_flags = table4(next_byte[8*g + 5 +: 3]);
        /* verilator lint_on UNUSEDSIGNAL */
        // K28.5 flips the disparity and K27.7 keeps it
        wire        flip = send_data ? sub6_flags[6] ^ sub4_flags[4] : !send_start;
        reg  [8:0]  rest = 9'd0;
        reg  [12:0] window;
        reg  [3:0]  word = 4'd0;

        always @(posedge clk_lane) begin
            entry_read <= encode_rom[{disparity, !send_data, char_next}][9:0];
            code       <= entry_read;
        end

        // Whether a character flips the disparity does not depend on the
        // disparity before it (the A7 form of D.x.7 is unbalanced like the
        // primary), so the flip is worked out in logic from the unbalance flags
        // of the two sub-blocks. Back-to-back characters after a grid change
        // then read the table with the right disparity.
        always @(posedge clk_lane)
            if (encoder_reset)
                disparity <= 1'b0;
            else if (slot_now)
                disparity <= disparity ^ flip;

`ifndef SYNTHESIS
        // every character is checked against mdt_8b10b_enc
        wire [9:0] check_code;

        mdt_8b10b_enc check_encoder (
            .clk      (clk_lane),
            .rst      (encoder_reset),
            .in_valid (enc_valid),
            .in_data  (enc_data[8*g +: 8]),
            .in_k     (enc_k),
            .out_code (check_code)
        );

        always @(posedge clk_lane)
            if (gear_load && check_code !== code) begin
                $display("ERROR mdt_trigger_tx: segment lane %0d code %b differs from mdt_8b10b_enc %b at %0t",
                         g, code, check_code, $time);
                $finish;
            end
`endif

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
