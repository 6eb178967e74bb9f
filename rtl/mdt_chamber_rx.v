// Eight lanes of one chamber: receive, align, deskew, decode, stamp
//
// Each lane writes its characters into a 16-entry buffer. The live lanes are
// read together, one character each per chr_tick, whenever all of them have
// one, so the latest lane sets the pace and the others wait in their buffers.
// Lanes join the live set only at an orbit marker: a lane with its marker at
// the head stops and is released with the marker of the live set, which waits
// a few cycles for it. Hit words are assembled behind the deskew and stamped
// on the chamber's character grid.
module mdt_chamber_rx #(
    parameter DWELL_BITS  = 9,          // lane scan dwell, see mdt_lane_rx
    parameter DEAD_CYCLES = 24576       // live set without a marker tick this long is dropped
) (
    input  wire         clk_eclk,       // 240 MHz edge clock of the left banks
    input  wire         clk_lane,       // 120 MHz left lane clock (CLKDIVF of clk_eclk)
    input  wire         rst_lane,       // lane-domain reset, also held while the bunch PLL is unlocked
    input  wire [7:0]   lane_in,        // from the LVDS input buffers

    // decoded words, one chamber character period per tick
    output reg          chr_tick,       // one character period of the chamber grid has passed
    output reg  [7:0]   word_valid,     // lane l completed a hit word at this tick
    output reg  [255:0] word_data,      // lane l word in [32*l +: 32]
    output reg  [11:0]  stamp,          // arrival stamp of words completed at this tick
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

localparam [4:0]  HOLD_CYCLES = 5'd20;  // longest wait of the live set for a joining lane
localparam [11:0] ORBIT       = 12'd3564;
localparam [9:0]  IDLE        = {2'b01, 8'hBC};

// Lane receivers and buffers
wire [7:0] chr_valid;
wire [7:0] chr_k;
wire [7:0] chr_code_err;
wire [7:0] chr_disp_err;
wire [7:0] chr_aligned;
wire [7:0] chr_realign;
wire [63:0] chr_data;

reg  [7:0] live;
reg  [7:0] kill;
reg  [7:0] pop;
reg  [7:0] avail;           // flags of the buffer heads, registered
reg  [7:0] at_marker;
reg  [7:0] head_marker;     // K28.1 at the head, before the register
reg  [7:0] head_avail;
reg  [7:0] nearly_full;
reg  [79:0] head;           // {error, k, byte} per lane

genvar l;
generate
    for (l = 0; l < 8; l = l + 1) begin : lane
        wire [1:0] chr_start;

        // Deskew works on whole characters, so the bit offset is not needed.
        /* verilator lint_off UNUSEDSIGNAL */
        wire [1:0] unused_start = chr_start;
        /* verilator lint_on UNUSEDSIGNAL */

        mdt_lane_rx #(.DWELL_BITS(DWELL_BITS)) rx (
            .clk_eclk     (clk_eclk),
            .clk_lane     (clk_lane),
            .rst_lane     (rst_lane),
            .pad_in       (lane_in[l]),
            .chr_valid    (chr_valid[l]),
            .chr_data     (chr_data[8*l +: 8]),
            .chr_k        (chr_k[l]),
            .chr_code_err (chr_code_err[l]),
            .chr_disp_err (chr_disp_err[l]),
            .chr_start    (chr_start),
            .aligned      (chr_aligned[l]),
            .ev_realign   (chr_realign[l])
        );

        // K27.7 belongs to the pretrigger and segment lanes only
        wire       wrong_k = chr_k[l] && chr_data[8*l +: 8] == 8'hFB;
        wire       bad     = chr_code_err[l] || chr_disp_err[l] || wrong_k;
        wire       flush   = rst_lane || !chr_aligned[l] || chr_realign[l];

        // {marker, error, k, byte}
        reg  [10:0] buffer [0:15];
        reg  [4:0]  write_ptr;
        reg  [4:0]  read_ptr;
        wire [4:0]  fill = write_ptr - read_ptr;
        wire [10:0] entry = buffer[read_ptr[3:0]];
        wire        marker = !bad && chr_k[l] && chr_data[8*l +: 8] == 8'h3C;

        always @(*) begin
            head_avail[l]  = write_ptr != read_ptr && !flush;
            head_marker[l] = write_ptr != read_ptr && !flush && entry[10];
        end

        always @(posedge clk_lane) begin
            if (chr_valid[l] && !flush)
                buffer[write_ptr[3:0]] <= {marker, bad, chr_k[l], chr_data[8*l +: 8]};

            if (flush) begin
                write_ptr <= 5'd0;
                read_ptr  <= 5'd0;
            end else begin
                if (chr_valid[l] && fill != 5'd16)
                    write_ptr <= write_ptr + 5'd1;
                if (pop[l])
                    read_ptr <= read_ptr + 5'd1;
            end

            avail[l]           <= head_avail[l];
            at_marker[l]       <= head_marker[l];
            nearly_full[l]     <= fill >= 5'd14;
            head[10*l +: 10]   <= entry[9:0];

            ev_code_err[l] <= chr_valid[l] && (chr_code_err[l] || wrong_k) && !rst_lane;
            ev_disp_err[l] <= chr_valid[l] && chr_disp_err[l] && !rst_lane;
            ev_realign[l]  <= chr_realign[l] && !rst_lane;
        end

        // a full buffer on a live lane means lost characters
        always @(*) kill[l] = flush || (chr_valid[l] && fill == 5'd16);
    end
endgenerate

// Read decision, every other cycle because the head flags lag one cycle.
// When a live lane shows K28.1, the decision waits one round so that the
// majority over the live lanes can be counted from registered flags.
// Nothing is read from a live lane during that round, so the flags hold.
reg        decide;
reg  [4:0] hold;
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
reg  [7:0] joining;
reg  [7:0] discard;
reg  [7:0] stray;
integer    i;

always @(*) begin
    count_live    = 4'd0;
    count_markers = 4'd0;
    for (i = 0; i < 8; i = i + 1) begin
        count_live    = count_live + {3'd0, live[i]};
        count_markers = count_markers + {3'd0, live[i] && at_marker[i]};
    end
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
    hold_done   <= hold == HOLD_CYCLES;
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

    tick    = decide && group_ready && !marker_stall &&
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
    if (rst_lane || tick || live == 8'd0)
        marker_checked <= 1'b0;
    else if (decide && marker_stall)
        marker_checked <= 1'b1;
end

reg        word_tick;
reg        word_orbit;
reg  [7:0] word_pop;
reg  [7:0] word_fresh;
reg  [79:0] word_char;
reg  [2:0] grid_phase;      // character index mod 6
reg  [11:0] grid_stamp;

// Live set. A live lane leaves it after missing two marker ticks in a row,
// and the whole set when no marker tick comes for DEAD_CYCLES.
reg  [15:0] missed;         // 2 bits per lane
reg  [14:0] since_marker;
wire        marker_tick = tick && group_marker;
wire        timeout = since_marker == DEAD_CYCLES[14:0];
integer     j;

always @(posedge clk_lane) begin
    if (rst_lane) begin
        decide <= 1'b0;
        hold   <= 5'd0;
        live   <= 8'd0;
    end else begin
        decide <= !decide;
        if (tick || !group_ready || !group_marker)
            hold <= 5'd0;
        else if (hold != HOLD_CYCLES)
            hold <= hold + 5'd1;
        for (j = 0; j < 8; j = j + 1)
            live[j] <= (live[j] || joining[j]) && !kill[j] && !stray[j] && !timeout &&
                       !(marker_tick && live[j] && !at_marker[j] && missed[2*j +: 2] == 2'd1);
    end

    for (j = 0; j < 8; j = j + 1) begin
        if (!live[j] || (marker_tick && at_marker[j]))
            missed[2*j +: 2] <= 2'd0;
        else if (marker_tick)
            missed[2*j +: 2] <= missed[2*j +: 2] + 2'd1;
    end

    if (live == 8'd0 || word_orbit)
        since_marker <= 15'd0;
    else if (!timeout)
        since_marker <= since_marker + 15'd1;
end

assign lane_dead = ~live;

// Tick stage
always @(posedge clk_lane) begin
    word_tick  <= tick && !rst_lane;
    word_orbit <= tick && group_marker && !rst_lane;
    word_pop   <= tick ? live | joining : 8'd0;
    word_fresh <= joining;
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
end

// Word assembly
reg  [15:0]  bytes;         // 2 bits per lane
reg  [7:0]   hunting;       // wait for an idle before the next word
reg  [191:0] partial;       // 24 bits per lane
integer      m;

always @(posedge clk_lane) begin
    chr_tick <= word_tick;
    ev_orbit <= word_orbit;
    stamp    <= grid_stamp;
    synced   <= live != 8'd0;

    for (m = 0; m < 8; m = m + 1) begin
        word_valid[m] <= 1'b0;
        if (rst_lane || word_fresh[m] || !live[m]) begin
            bytes[2*m +: 2] <= 2'd0;
            hunting[m]      <= 1'b1;
        end else if (word_pop[m]) begin
            if (word_char[10*m + 9]) begin
                bytes[2*m +: 2] <= 2'd0;
                hunting[m]      <= 1'b1;
            end else if (word_char[10*m +: 10] == IDLE) begin
                bytes[2*m +: 2] <= 2'd0;
                hunting[m]      <= 1'b0;
            end else if (word_char[10*m + 8] || hunting[m]) begin
                hunting[m] <= hunting[m];
            end else if (bytes[2*m +: 2] == 2'd3) begin
                word_valid[m]         <= 1'b1;
                word_data[32*m +: 32] <= {partial[24*m +: 24], word_char[10*m +: 8]};
                bytes[2*m +: 2]       <= 2'd0;
            end else begin
                partial[24*m +: 24] <= {partial[24*m +: 16], word_char[10*m +: 8]};
                bytes[2*m +: 2]     <= bytes[2*m +: 2] + 2'd1;
            end
        end
    end
end

assign ev_word = word_valid;

// Spy tap
always @(posedge clk_lane) begin
    spy_valid <= chr_valid[spy_sel] && !rst_lane;
    spy_char  <= {chr_k[spy_sel], chr_data[8*spy_sel +: 8]};
end

endmodule
