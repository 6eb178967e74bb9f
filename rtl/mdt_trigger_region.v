// Processing side of the scheduler: region table lookup, region open, bank swaps
// and result flags. The record of an accepted frame arrives ahead of its S and U,
// and its two region table words per chamber are read into the region outputs
// while the setup runs, so the region opens in the cycle after its request shows
// up. A request without such a prepared lookup is looked up itself and opened
// three cycles later. Each engine is marked open from rgn_open to its res_valid,
// and a chamber's bank swaps only while none of its engines is open. An engine
// keeps its result on its outputs until its next rgn_open, so only a done flag
// per engine and a tag per slot are kept.
module mdt_trigger_region (
    input  wire         clk_proc,
    input  wire         rst_proc,
    input  wire         cfg_valid,
    input  wire [3:0]   cfg_bank,
    input  wire [3:0]   swap_req,
    output reg  [3:0]   swap_ack,
    output reg  [3:0]   bank,

    // requests from the lane side, and the records of accepted frames ahead of
    // them, {tag, slot, region}
    input  wire [74:0]  req_data,
    input  wire [5:0]   req_key,        // req_data[74:69], early in the cycle
    input  wire         req_empty,
    output wire         req_pop,
    input  wire [13:0]  early_data,
    input  wire         early_empty,
    output wire         early_pop,

    output reg          rgn_open,
    output reg  [1:0]   rgn_slot,
    output wire [3:0]   rgn_open_next,  // rgn_open of slot s in the next cycle, in bit s
    output reg  [11:0]  rgn_bcid,
    output reg  [15:0]  rgn_slope,
    output reg  [16:0]  rgn_s,
    output reg  [15:0]  rgn_u,
    output reg  [26:0]  rgn_tube_lo,
    output reg  [26:0]  rgn_tube_hi,
    output reg  [53:0]  rgn_yref,

    input  wire [11:0]  res_valid,
    input  wire [191:0] res_intercept,
    input  wire [143:0] res_slope,
    input  wire [95:0]  res_chi2,
    input  wire [59:0]  res_hits,
    input  wire [35:0]  res_quality,

    // result flags to the lane side, engine e in bit e, and the tag of each
    // slot's results, slot s in [4s +: 4]
    output reg  [11:0]  res_done,
    output reg  [15:0]  res_tag,

    // the crossing FIFO out of reset on both sides
    input  wire         link_ready,

    // region table, system clock
    input  wire         clk_sys,
    input  wire         tbl_we,
    input  wire         tbl_bank,
    input  wire [10:0]  tbl_addr,
    input  wire [24:0]  tbl_wdata,
    output wire [31:0]  tbl_rdata
);

genvar c;

// configuration after reset, and bank swaps
reg        loaded;
reg  [3:0] swap_done;
wire [3:0] swap_grant;
wire [3:0] set_busy;

// region table
wire [9:0]  lookup_addr;
wire [53:0] lookup_data;
wire [53:0] sys_data;

generate
    for (c = 0; c < 3; c = c + 1) begin : table_chamber
        mdt_trigger_table table_bank (
            .clk_proc   (clk_proc),
            .proc_addr  (lookup_addr),
            .proc_rdata (lookup_data[18*c +: 18]),
            .clk_sys    (clk_sys),
            .sys_we     (tbl_we && tbl_addr[10:9] == c),
            .sys_addr   ({tbl_bank, tbl_addr[8:0]}),
            .sys_wdata  (tbl_addr[0] ? tbl_wdata[17:0] : {tbl_wdata[24:16], tbl_wdata[8:0]}),
            .sys_rdata  (sys_data[18*c +: 18])
        );
    end
endgenerate

// Readback two clk_sys cycles after the address, chamber 3 reads zero. Word 0
// returns the tube range as {7'b0, high, 7'b0, low}, word 1 y_ref.
reg  [1:0]  sys_chamber;
reg         sys_word;
reg  [17:0] sys_entry;
reg  [24:0] sys_out;

always @(*) begin
    case (sys_chamber)
        2'd0:    sys_entry = sys_data[17:0];
        2'd1:    sys_entry = sys_data[35:18];
        2'd2:    sys_entry = sys_data[53:36];
        default: sys_entry = 18'd0;
    endcase
end

always @(posedge clk_sys) begin
    sys_chamber <= tbl_addr[10:9];
    sys_word    <= tbl_addr[0];
    sys_out     <= sys_word ? {7'd0, sys_entry} : {sys_entry[17:9], 7'd0, sys_entry[8:0]};
end

assign tbl_rdata = {7'd0, sys_out};

// Lookup. Requests and records stay at their FIFO heads until they are used,
// so the FIFO outputs serve as the request registers and the table address
// comes straight from them. A request goes first, and a record is read ahead
// only while no request waits and no earlier record is prepared. The lookup
// loads the region outputs, tube ranges first, and they hold until the next
// lookup, so a prepared record keeps them until its request opens the region.
// The bank cannot change during a lookup or an opening because set 3 counts as
// open. A swap of set 3 between them drops the prepared record instead, and its
// request is then looked up again in the new bank.
localparam IDLE = 2'd0, WORD0 = 2'd1, WORD1 = 2'd2;
reg  [1:0]  state;
reg         from_early;
reg         prepared;
reg  [5:0]  prepared_key;   // {tag, slot}
reg  [3:0]  slot_tag [0:3];
reg         pop_late;
wire [5:0]  early_key      = early_data[13:8];
wire        request_here   = state == IDLE && loaded && !req_empty && !pop_late;
wire        open_fast      = request_here && prepared && prepared_key == req_key;
wire        lookup_request = request_here && !open_fast;
wire        lookup_early   = state == IDLE && loaded && req_empty && !early_empty && !prepared;
wire        lookup_start   = lookup_request || lookup_early;
wire        early_source   = state == IDLE ? req_empty : from_early;
wire        open_slow      = state == WORD1 && !from_early;

assign lookup_addr = {bank[3], early_source ? early_data[7:0] : req_data[56:49], state != IDLE};
// A fast opening pops its request one cycle later, which keeps the match out
// of the FIFO's read address.
assign req_pop     = open_slow || pop_late;
// A record left behind by a request that was looked up itself is dropped with it.
assign early_pop   = state == WORD1 && (from_early || (!early_empty && early_key == req_key));

// The open decoded by slot ahead of the register, for the registered copies
// at each engine (mdt_top), which keep the decode and its fanout off the
// path into the engines.
wire open_here = (open_slow || open_fast) && !rst_proc && link_ready;
assign rgn_open_next = open_here ? 4'd1 << req_data[70:69] : 4'd0;

always @(posedge clk_proc) begin
    rgn_open <= 1'b0;
    pop_late <= open_fast && !rst_proc && link_ready;

    if (rst_proc || !link_ready) begin
        state    <= IDLE;
        prepared <= 1'b0;
    end else begin
        case (state)
            IDLE: begin
                if (lookup_start)
                    state <= WORD0;
                from_early <= lookup_early;
            end
            WORD0: begin
                rgn_tube_lo <= {lookup_data[44:36], lookup_data[26:18], lookup_data[8:0]};
                rgn_tube_hi <= {lookup_data[53:45], lookup_data[35:27], lookup_data[17:9]};
                state       <= WORD1;
            end
            default: begin
                rgn_yref <= lookup_data;
                state    <= IDLE;
            end
        endcase

        if (open_slow || open_fast) begin
            rgn_open  <= 1'b1;
            rgn_slot  <= req_data[70:69];
            rgn_bcid  <= req_data[68:57];
            rgn_slope <= req_data[48:33];
            rgn_s     <= req_data[32:16];
            rgn_u     <= (req_data[15:0] ^ {16{req_data[48]}}) + {15'd0, req_data[48]};
            slot_tag[req_data[70:69]] <= req_data[74:71];
        end

        if (state == WORD1 && from_early) begin
            prepared     <= 1'b1;
            prepared_key <= early_key;
        end else if (lookup_request || open_fast || !loaded || swap_grant[3]) begin
            prepared <= 1'b0;
        end
    end
end

// open engines, 4 c + slot
reg  [11:0] engine_open;
wire [11:0] opening = rgn_open ? (12'h111 << rgn_slot) : 12'd0;

// An engine may still report the region it drops at rgn_open. A res_valid in
// the cycle of rgn_open or the three cycles after it is taken as that old
// result and ignored, so it cannot carry the new region's tag.
reg  [1:0]  guard_count [0:3];
reg  [3:0]  guard;
integer g, h;
always @(*) begin
    for (g = 0; g < 4; g = g + 1)
        guard[g] = guard_count[g] != 2'd0 || (rgn_open && rgn_slot == g[1:0]);
end
wire [11:0] result_valid = res_valid & engine_open & ~{3{guard}};

always @(posedge clk_proc) begin
    for (h = 0; h < 4; h = h + 1) begin
        if (rst_proc)
            guard_count[h] <= 2'd0;
        else if (rgn_open && rgn_slot == h[1:0])
            guard_count[h] <= 2'd3;
        else if (guard_count[h] != 2'd0)
            guard_count[h] <= guard_count[h] - 2'd1;
    end
end

always @(posedge clk_proc) begin
    if (rst_proc || !link_ready)
        engine_open <= 12'd0;
    else
        engine_open <= (engine_open & ~result_valid) | opening;
end

// bank swaps; a region being looked up or opened this cycle counts as open.
// A request is granted once and must fall before it can be granted again.
// The cycle that raises rgn_open counts too, or bank would flip in the cycle
// the engines take it with the region.
wire       opening_next = open_slow || open_fast;
assign set_busy[0] = |engine_open[3:0]  || rgn_open || opening_next;
assign set_busy[1] = |engine_open[7:4]  || rgn_open || opening_next;
assign set_busy[2] = |engine_open[11:8] || rgn_open || opening_next;
assign set_busy[3] = state != IDLE || lookup_start || open_fast;

assign swap_grant = loaded ? (swap_req & ~swap_done & ~set_busy) : 4'd0;

always @(posedge clk_proc) begin
    swap_ack <= 4'd0;
    if (rst_proc) begin
        loaded    <= 1'b0;
        bank      <= 4'd0;
        swap_done <= 4'd0;
    end else begin
        // banks reload whenever cfg_valid rises, also after a system reset
        if (!cfg_valid) begin
            loaded <= 1'b0;
        end else if (!loaded) begin
            loaded <= 1'b1;
            bank   <= cfg_bank;
        end else begin
            bank <= bank ^ swap_grant;
        end
        swap_ack  <= swap_grant;
        swap_done <= (swap_done | swap_grant) & swap_req;
    end
end

// Result flags. A flag rises the cycle after an accepted res_valid and falls at
// the engine's next rgn_open. The slot's tag is loaded with the first result
// of a region, at least four cycles after the flags of the slot fell at its
// rgn_open, so the lane side never sees a tag change while a flag of that
// slot is up.
wire [3:0] slot_result = result_valid[3:0] | result_valid[7:4] | result_valid[11:8];
integer e;
always @(posedge clk_proc) begin
    for (e = 0; e < 4; e = e + 1)
        if (slot_result[e])
            res_tag[4*e +: 4] <= slot_tag[e];

    if (rst_proc || !link_ready)
        res_done <= 12'd0;
    else
        res_done <= (res_done & ~opening) | result_valid;
end

`ifndef SYNTHESIS
// The lane side reads the results straight from the engine outputs while the
// flag is up, so every simulation checks that they hold still meanwhile.
reg [43:0] result_copy [0:11];
integer v;
always @(posedge clk_proc) begin
    for (v = 0; v < 12; v = v + 1) begin
        if (result_valid[v])
            result_copy[v] <= {res_intercept[16*v +: 16], res_slope[12*v +: 12],
                               res_chi2[8*v +: 8], res_hits[5*v +: 5], res_quality[3*v +: 3]};
        if (res_done[v] && !opening[v] && !rst_proc &&
            result_copy[v] !== {res_intercept[16*v +: 16], res_slope[12*v +: 12],
                                res_chi2[8*v +: 8], res_hits[5*v +: 5], res_quality[3*v +: 3]}) begin
            $display("ERROR mdt_trigger_region: engine %0d changed its result before its next rgn_open at %0t",
                     v, $time);
            $finish;
        end
    end
end
`endif

endmodule
