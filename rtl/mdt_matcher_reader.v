// One lane of the matcher: live and history reads of the lane ring and the
// tube check against the open regions. A word that matches a tube range
// waits in the output register until the chamber merge takes it, and no
// new read starts while it would have nowhere to go.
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
    input  wire [3:0]  slot_close,      // the live limit now ends the slot's late window
    input  wire [35:0] tube_lo,
    input  wire [35:0] tube_hi,

    input  wire        pass_go,
    input  wire [8:0]  pass_start,
    input  wire [3:0]  pass_slots,

    output wire        caught_up,
    output wire        hist_busy,
    output wire [3:0]  slot_busy,
    output reg         fmt_err,

    // towards the merge
    output reg  [3:0]  out_pend,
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

reg  [8:0] live_ptr;
reg  [8:0] hist_addr;
reg  [8:0] hist_end;
reg  [3:0] hist_slots;
reg        prefer_hist;

reg        s1_valid;
reg        s1_hist;
reg  [3:0] s1_mask;

// live reads stop feeding a slot at its close address
reg  [35:0] stop;
reg  [3:0]  stop_armed;
reg  [3:0]  live_off;
reg  [3:0]  at_stop;
integer s1;
always @*
    for (s1 = 0; s1 < 4; s1 = s1 + 1)
        at_stop[s1] = stop_armed[s1] & (live_ptr == stop[9*s1 +: 9]);
wire [3:0] live_mask = slot_act & ~live_off & ~at_stop;

// read select
// The whole lane pipeline advances only while the output register is empty,
// so neither the merge arbiter nor the tube check lies in the ring address
// path. A lane then delivers a matching word every second cycle.
wire advance  = out_pend == 4'd0;
wire live_req = live_ptr != live_limit;
wire hist_req = hist_addr != hist_end;
wire use_live = advance & live_req & (~hist_req | ~prefer_hist);
wire use_hist = advance & hist_req & ~use_live;
wire read_go  = use_live | use_hist;

assign ram_re    = read_go;
assign ram_raddr = use_live ? live_ptr : hist_addr;

reg         s2_valid;
reg         s2_hist;
reg  [3:0]  s2_mask;
reg  [35:0] s2_word;

integer s2;
always @(posedge clk or posedge rst) begin
    if (rst) begin
        live_ptr    <= RING_FIRST;
        hist_addr   <= RING_FIRST;
        hist_end    <= RING_FIRST;
        hist_slots  <= 4'd0;
        prefer_hist <= 1'b0;
        s1_valid    <= 1'b0;
        s1_hist     <= 1'b0;
        s1_mask     <= 4'd0;
        stop        <= 36'd0;
        stop_armed  <= 4'd0;
        live_off    <= 4'd0;
    end else begin
        if (use_live) begin
            live_ptr <= ring_step(live_ptr);
            live_off <= live_off | at_stop;
        end
        for (s2 = 0; s2 < 4; s2 = s2 + 1) begin
            if (slot_close[s2]) begin
                stop[9*s2 +: 9] <= live_limit;
                stop_armed[s2]  <= 1'b1;
            end
            if (slot_open[s2]) begin
                stop_armed[s2] <= 1'b0;
                live_off[s2]   <= 1'b0;
            end
        end
        if (use_hist)
            hist_addr <= ring_step(hist_addr);
        if (live_req & hist_req & advance)
            prefer_hist <= use_live;

        // The pass ends at the live limit of the cycle it starts in, which
        // lies at or beyond the split point of every region in the pass.
        if (pass_go) begin
            hist_addr  <= pass_start;
            hist_end   <= live_limit;
            hist_slots <= pass_slots;
        end

        if (advance) begin
            s1_valid <= read_go;
            s1_hist  <= use_hist;
            s1_mask  <= use_live ? live_mask : slot_act & hist_slots;
        end
    end
end

// tube check
wire [16:0] s2_t    = s2_word[16:0];
wire [8:0]  s2_tube = s2_word[25:17];
reg  [3:0]  tube_ok;
integer s3;
always @*
    for (s3 = 0; s3 < 4; s3 = s3 + 1)
        tube_ok[s3] = s2_tube >= tube_lo[9*s3 +: 9] && s2_tube <= tube_hi[9*s3 +: 9];

always @(posedge clk or posedge rst) begin
    if (rst) begin
        s2_valid <= 1'b0;
        s2_hist  <= 1'b0;
        s2_mask  <= 4'd0;
        s2_word  <= 36'd0;
        out_pend <= 4'd0;
        out_hist <= 1'b0;
        out_word <= 36'd0;
        fmt_err  <= 1'b0;
    end else begin
        fmt_err <= 1'b0;
        if (advance) begin
            s2_valid <= s1_valid;
            s2_hist  <= s1_hist;
            s2_mask  <= s1_mask;
            s2_word  <= ram_rdata;
            out_pend <= s2_valid ? s2_mask & tube_ok : 4'd0;
            out_hist <= s2_hist;
            out_word <= s2_word;
            // Each word passes the live read exactly once, so it is counted there.
            fmt_err <= s2_valid & ~s2_hist & (s2_tube > 9'd431 || s2_t > 17'd114047);
        end else if (out_take)
            out_pend <= 4'd0;
    end
end

assign caught_up = ~live_req;
assign hist_busy = hist_req;
assign slot_busy = (s1_valid ? s1_mask : 4'd0) | (s2_valid ? s2_mask : 4'd0) | out_pend;

endmodule
