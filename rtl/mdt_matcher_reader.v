// One lane of the matcher: live and history reads of the lane ring, and the
// tube check against the open regions and the coarse bcid check of history
// words, made on the ring output. A word that passes waits in the output
// register until the chamber merge takes it, and no new read starts while it
// would have nowhere to go.
module mdt_matcher_reader (
    input  wire        clk,
    input  wire        rst,

    // ring read port
    output wire        ram_re,
    output wire [8:0]  ram_raddr,
    input  wire [35:0] ram_rdata,       // {tag, tube, t}, one cycle after ram_re

    input  wire [8:0]  live_limit,

    // region control
    input  wire [3:0]  slot_act,
    input  wire [3:0]  slot_open,
    input  wire [3:0]  slot_keep,       // low drops the slot's words held here
    input  wire [3:0]  slot_cut,        // stop the slot's live reads now
    input  wire [3:0]  slot_stop,       // stop them once the live limit is reached
    input  wire        slot_shut,       // an opening slot takes no live words
    input  wire [35:0] tube_lo,
    input  wire [35:0] tube_hi,

    input  wire        pass_go,
    input  wire [8:0]  pass_start,
    input  wire [3:0]  pass_slots,      // slots of the running pass
    input  wire        pass_filt,       // drop history words outside the bcid blocks below
    input  wire [9:0]  pass_block,      // bcid block (bcid / 4) of the pass

    output wire        caught_up,
    output wire        hist_busy,
    output wire [3:0]  slot_busy,
    output reg         fmt_err,

    // towards the merge
    output wire [3:0]  out_pend,
    output reg         out_hist,
    output reg  [35:0] out_word,
    input  wire        out_take
);

// ring addresses follow the LFSR of the lane side
localparam [8:0] RING_FIRST = 9'h001;
function [8:0] ring_step;
    input [8:0] addr;
    ring_step = {addr[7:0], addr[8] ^ addr[4]};
endfunction

// x > k for a constant k, as gates rather than a carry chain
function above;
    input [11:0] x;
    input [11:0] k;
    integer i;
    begin
        above = 1'b0;
        for (i = 0; i < 12; i = i + 1)
            above = k[i] ? (x[i] & above) : (x[i] | above);
    end
endfunction

reg  [8:0] live_ptr;
reg  [8:0] hist_addr;
reg  [8:0] hist_end;
reg        prefer_hist;

reg        s1_valid;
reg        s1_hist;
reg  [3:0] s1_mask;
integer    s0;

// live reads stop feeding a slot after its late window
reg  [3:0] live_off;
wire [3:0] live_mask = slot_act & ~live_off;

// read select
// The whole lane pipeline advances only while the output register is empty,
// so neither the merge arbiter nor the tube check lies in the ring address
// path. The ring output register holds the word under test meanwhile.
wire advance  = out_pend == 4'd0;
wire live_req = live_ptr != live_limit;
// a pass whose regions have all been dropped stops where it is
wire hist_req = (hist_addr != hist_end) & (pass_slots != 4'd0);
wire use_live = advance & live_req & (~hist_req | ~prefer_hist);
wire use_hist = advance & hist_req & ~use_live;
wire read_go  = use_live | use_hist;

assign ram_re    = read_go;
assign ram_raddr = use_live ? live_ptr : hist_addr;

always @(posedge clk or posedge rst) begin
    if (rst) begin
        live_ptr    <= RING_FIRST;
        hist_addr   <= RING_FIRST;
        hist_end    <= RING_FIRST;
        prefer_hist <= 1'b0;
        s1_valid    <= 1'b0;
        s1_hist     <= 1'b0;
        s1_mask     <= 4'd0;
        live_off    <= 4'd0;
    end else begin
        live_off <= ((live_off | slot_cut | (slot_stop & {4{~live_req}})) & ~slot_open) |
                    (slot_open & {4{slot_shut}});

        if (use_live)
            live_ptr <= ring_step(live_ptr);
        if (use_hist)
            hist_addr <= ring_step(hist_addr);
        if (live_req & hist_req & advance)
            prefer_hist <= use_live;

        // The pass ends at the live limit of the cycle it starts in, which
        // lies at or beyond the split point of every region in the pass.
        if (pass_go) begin
            hist_addr  <= pass_start;
            hist_end   <= live_limit;
        end

        if (advance) begin
            s1_valid <= read_go;
            s1_hist  <= use_hist;
        end
        // The mask of a dropped slot is reloaded even while the stage holds,
        // which clears it one cycle after the open at the latest.
        for (s0 = 0; s0 < 4; s0 = s0 + 1)
            if (advance | ~slot_keep[s0])
                s1_mask[s0] <= use_live ? live_mask[s0] : slot_act[s0] & pass_slots[s0];
    end
end

// tube check
wire [8:0]  word_tube = ram_rdata[25:17];
wire [11:0] word_bcid = ram_rdata[16:5];
// Both bounds of a slot are checked in one carry chain. The borrow of the
// lower check runs into the upper one, which is harmless because a word
// below the range fails anyway, and it saves a chain end per slot.
reg  [3:0]  tube_ok;
reg  [19:0] tube_diff [0:3];
integer s3;
always @*
    for (s3 = 0; s3 < 4; s3 = s3 + 1) begin
        tube_diff[s3] = {1'b0, tube_hi[9*s3 +: 9], 1'b0, word_tube} -
                        {1'b0, word_tube, 1'b0, tube_lo[9*s3 +: 9]};
        tube_ok[s3]   = ~tube_diff[s3][9] & ~tube_diff[s3][19];
    end

// Coarse bcid check of history words. A pass reads every word since its
// oldest window start, and most of them lie outside the time window, so we
// keep them out of the merge here. The regions of a filtered pass share
// their bcid block (bcid / 4), and blocks pass_block to pass_block + 31 hold
// every bcid from N to N + 124, which covers d < 2048 with room to spare.
// The test (word block - pass_block) mod 1024 < 32 is split at bit 5 into
// two 5-bit equalities and one 5-bit compare, which keeps a 10-bit
// subtraction off the ring output. The three parts are kept apart (keep) so
// that only a 3-input select follows the compare chain.
wire [4:0] word_hi    = word_bcid[11:7];
wire [4:0] word_lo    = word_bcid[6:2];
wire [4:0] pass_hi1   = pass_block[9:5] + 5'd1;
wire       block_use  = pass_filt & s1_hist;
(* keep *) wire block_ge  = word_lo >= pass_block[4:0];
(* keep *) wire block_eq  = ~block_use | (word_hi == pass_block[9:5]);
(* keep *) wire block_eq1 = ~block_use | (word_hi == pass_hi1);
wire       block_ok   = block_ge ? block_eq : block_eq1;

// The two checks are registered apart and combined behind the register,
// which keeps the ring output to a single compare before a flop.
reg  [3:0] out_tube;
integer    s4;
reg        out_block;
assign out_pend = out_block ? out_tube : 4'd0;

always @(posedge clk or posedge rst) begin
    if (rst) begin
        out_tube <= 4'd0;
        out_block <= 1'b0;
        out_hist <= 1'b0;
        out_word <= 36'd0;
        fmt_err  <= 1'b0;
    end else begin
        fmt_err <= 1'b0;
        for (s4 = 0; s4 < 4; s4 = s4 + 1)
            if (advance | out_take | ~slot_keep[s4])
                out_tube[s4] <= advance & s1_valid & s1_mask[s4] & tube_ok[s4];
        if (advance) begin
            out_block <= block_ok;
            out_hist <= s1_hist;
            out_word <= ram_rdata;
            // Each word passes the live read exactly once, so it is counted there.
            fmt_err <= s1_valid & ~s1_hist &
                       (above({3'd0, word_tube}, 12'd431) | above(word_bcid, 12'd3563));
        end
    end
end

assign caught_up = ~live_req;
// A pass is busy until its last word has had its bcid check, so that the
// next pass cannot change pass_block under it.
assign hist_busy = hist_req | (s1_valid & s1_hist);
assign slot_busy = (s1_valid ? s1_mask : 4'd0) | out_pend;

endmodule
