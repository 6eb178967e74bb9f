// Peak search and window test of the segment engine
//
// Every two-bin window keeps a chain in block RAM, whose entry names the last
// candidate that touched the window. A candidate writes its own index with
// read-before-write and gets back the one before it, whose record in
// distributed RAM gives the new window count, so the four windows of a hit
// (even ones in one block RAM, odd ones in the other) are counted and scored
// in one cycle. A scan behind the stores keeps the window flags of every
// stored candidate for the running best.
module mdt_engine_peak (
    input  wire        clk,
    input  wire        clear,

    input  wire        store,
    input  wire [3:0]  slot,
    input  wire [8:0]  bin_plus,        // bin + 162, 0 to 327
    input  wire [8:0]  bin_minus,

    output wire        busy,
    output wire [8:0]  peak_bin,        // P + 162 + lower
    output wire        peak_lower,

    output wire        test_busy,
    output reg  [15:0] window_plus,
    output reg  [15:0] window_minus
);
    wire take = store && !clear;

    // Region tag. It is never reset: a clear only moves it on, which leaves
    // every entry of an earlier region stale. Each clear also scrubs the
    // entry at the old tag in both banks, so the 256 clears before a tag
    // comes round again rewrite every address after its last write.
    reg [7:0] tag;

    initial
        tag = 8'd0;

    always @(posedge clk)
        if (clear)
            tag <= tag + 1'b1;

    // Window addresses. Candidate x touches windows x - 1 and x, one even and
    // one odd. Even window w sits at w / 2, odd window w at (w + 1) / 2.
    wire [7:0] even_plus = bin_plus[8:1];
    wire [7:0] odd_plus = bin_plus[8:1] + {7'd0, bin_plus[0]};
    wire [7:0] even_minus = bin_minus[8:1];
    wire [7:0] odd_minus = bin_minus[8:1] + {7'd0, bin_minus[0]};

    // Both candidates in one window: the b+ port counts two and the b- port
    // stays idle, so no address is written twice in a cycle
    wire even_shared = even_plus == even_minus;
    wire odd_shared = odd_plus == odd_minus;

    // Chain heads, valid, tag, slot, kind (0 for b+)
    wire [13:0] even_head_plus, even_head_minus, odd_head_plus, odd_head_minus;

    mdt_engine_peak_bank even_bank (
        .clk(clk),
        .write_a(take), .address_a(even_plus), .data_a({1'b1, tag, slot, 1'b0}), .old_a(even_head_plus),
        .write_b(clear || (take && !even_shared)), .address_b(clear ? tag : even_minus),
        .data_b({!clear, tag, slot, 1'b1}), .old_b(even_head_minus));

    mdt_engine_peak_bank odd_bank (
        .clk(clk),
        .write_a(take), .address_a(odd_plus), .data_a({1'b1, tag, slot, 1'b0}), .old_a(odd_head_plus),
        .write_b(clear || (take && !odd_shared)), .address_b(clear ? tag : odd_minus),
        .data_b({!clear, tag, slot, 1'b1}), .old_b(odd_head_minus));

    // Stage 1: previous heads, kept when their tag is this region's
    reg       live_1;
    reg [3:0] slot_1;
    reg [8:0] plus_1, minus_1;
    reg       even_shared_1, odd_shared_1;

    always @(posedge clk) begin
        live_1 <= take;
        slot_1 <= slot;
        plus_1 <= bin_plus;
        minus_1 <= bin_minus;
        even_shared_1 <= even_shared;
        odd_shared_1 <= odd_shared;
    end

    function [5:0] previous;
        input [13:0] head;
        input [7:0]  region;
        previous = {head[13] && head[12:5] == region, head[4:0]};
    endfunction

    reg       live_2;
    reg [3:0] slot_2;
    reg [8:0] plus_2, minus_2;
    reg       even_shared_2, odd_shared_2;
    reg [5:0] even_before_plus, even_before_minus, odd_before_plus, odd_before_minus;

    always @(posedge clk) begin
        live_2 <= live_1 && !clear;
        slot_2 <= slot_1;
        plus_2 <= plus_1;
        minus_2 <= minus_1;
        even_shared_2 <= even_shared_1;
        odd_shared_2 <= odd_shared_1;
        even_before_plus <= previous(even_head_plus, tag);
        even_before_minus <= previous(even_head_minus, tag);
        odd_before_plus <= previous(odd_head_plus, tag);
        odd_before_minus <= previous(odd_head_minus, tag);
    end

    // Stage 2: counts from the records of the previous heads. A record holds
    // the count of one candidate's window in one bank and whether a candidate
    // sits in that window's lower bin. It is written here two cycles after
    // its head, in time for the next candidate of the same window.
    reg [6:0] even_record_plus [0:15];
    reg [6:0] even_record_minus [0:15];
    reg [6:0] odd_record_plus [0:15];
    reg [6:0] odd_record_minus [0:15];

    function [6:0] record_of;
        input       live, minus;
        input [6:0] of_plus, of_minus;
        record_of = !live ? 7'd0 : minus ? of_minus : of_plus;
    endfunction

    wire [6:0] even_old_plus = record_of(even_before_plus[5], even_before_plus[0], even_record_plus[even_before_plus[4:1]],
                                         even_record_minus[even_before_plus[4:1]]);
    wire [6:0] even_old_minus = record_of(even_before_minus[5], even_before_minus[0], even_record_plus[even_before_minus[4:1]],
                                          even_record_minus[even_before_minus[4:1]]);
    wire [6:0] odd_old_plus = record_of(odd_before_plus[5], odd_before_plus[0], odd_record_plus[odd_before_plus[4:1]],
                                        odd_record_minus[odd_before_plus[4:1]]);
    wire [6:0] odd_old_minus = record_of(odd_before_minus[5], odd_before_minus[0], odd_record_plus[odd_before_minus[4:1]],
                                         odd_record_minus[odd_before_minus[4:1]]);

    // An even bin is the lower bin of its even window, an odd bin of its odd one
    wire plus_even = !plus_2[0];
    wire minus_even = !minus_2[0];

    wire [6:0] even_new_plus = {even_old_plus[6] || plus_even || (even_shared_2 && minus_even),
                                even_old_plus[5:0] + {4'd0, even_shared_2, !even_shared_2}};
    wire [6:0] even_new_minus = {even_old_minus[6] || minus_even, even_old_minus[5:0] + 6'd1};
    wire [6:0] odd_new_plus = {odd_old_plus[6] || !plus_even || (odd_shared_2 && !minus_even),
                               odd_old_plus[5:0] + {4'd0, odd_shared_2, !odd_shared_2}};
    wire [6:0] odd_new_minus = {odd_old_minus[6] || !minus_even, odd_old_minus[5:0] + 6'd1};

    always @(posedge clk)
        if (live_2) begin
            even_record_plus[slot_2] <= even_new_plus;
            even_record_minus[slot_2] <= even_new_minus;
            odd_record_plus[slot_2] <= odd_new_plus;
            odd_record_minus[slot_2] <= odd_new_minus;
        end

    // Per candidate, the better of its two windows. The lower window x - 1
    // counts only with a candidate in bin x - 1, and wins a tie.
    function [6:0] pick;
        input       lower_open, upper_open;
        input [6:0] lower;
        input [5:0] upper;
        reg         take_lower;
        begin
            take_lower = lower_open && lower[6] && (!upper_open || lower[5:0] >= upper);
            pick = {take_lower, take_lower ? lower[5:0] : upper_open ? upper : 6'd0};
        end
    endfunction

    wire [6:0] plus_low = plus_even ? odd_new_plus : even_new_plus;
    wire [5:0] plus_high = plus_even ? even_new_plus[5:0] : odd_new_plus[5:0];
    wire [6:0] minus_low = minus_even ? odd_new_minus : even_new_minus;
    wire [5:0] minus_high = minus_even ? even_new_minus[5:0] : odd_new_minus[5:0];
    wire       minus_low_open = minus_even ? !odd_shared_2 : !even_shared_2;
    wire       minus_high_open = minus_even ? !even_shared_2 : !odd_shared_2;
    wire [6:0] plus_pick = pick(1'b1, 1'b1, plus_low, plus_high);
    wire [6:0] minus_pick = pick(minus_low_open, minus_high_open, minus_low, minus_high);

    // Stage 3: running best. The key is the count, then the inverted place
    // {x, upper}, which orders windows as x - lower does, so the lower window
    // wins a tie.
    reg       live_3;
    reg [5:0] count_plus, count_minus;
    reg [9:0] place_plus, place_minus;

    always @(posedge clk) begin
        live_3 <= live_2 && !clear;
        count_plus <= plus_pick[5:0];
        count_minus <= minus_pick[5:0];
        place_plus <= {plus_2, !plus_pick[6]};
        place_minus <= {minus_2, !minus_pick[6]};
    end

    reg [5:0] best_count;
    reg [9:0] best_place;

    wire [15:0] key_plus = {count_plus, ~place_plus};
    wire [15:0] key_minus = {count_minus, ~place_minus};
    wire [15:0] key_pair = key_minus > key_plus ? key_minus : key_plus;
    wire [15:0] key_best = {best_count, ~best_place};

    always @(posedge clk)
        if (clear) begin
            best_count <= 6'd0;
            best_place <= {9'd162, 1'b1};
        end else if (live_3 && key_pair > key_best) begin
            best_count <= key_pair[15:10];
            best_place <= ~key_pair[9:0];
        end

    assign busy = live_1 || live_2 || live_3;
    assign peak_bin = best_place[9:1];
    assign peak_lower = !best_place[0];

    // Window test. A scan runs behind the stores and gives every stored
    // candidate a code, its bin less the lower bin of a reference window
    // plus one, when that lies within 0 to 3. The flags of the running best
    // follow from the codes as long as its lower bin stays within one bin of
    // the reference. When the best moves farther, the reference moves to it
    // and the scan starts again from slot 0.
    reg [17:0] slot_bins [0:15];
    reg [4:0]  stored;
    reg [4:0]  scan_slot;
    reg [8:0]  reference;                 // lower bin of the reference window, less one
    reg [1:0]  shift;                     // best lower bin less the reference, plus one
    reg        far, moved;              // moved: the best went to another window last cycle

    always @(posedge clk)
        if (take)
            slot_bins[slot] <= {bin_plus, bin_minus};

    wire [17:0] scan_bins = slot_bins[scan_slot[3:0]];
    wire [8:0]  plus_offset = scan_bins[17:9] + ~reference + 9'd1;
    wire [8:0]  minus_offset = scan_bins[8:0] + ~reference + 9'd1;
    wire        scan_live = scan_slot != stored;
    // best lower bin less the reference, plus one, and the reference it
    // would take: best_place[9:1] - !best_place[0] - 1
    wire [8:0]  best_offset = best_place[9:1] + ~reference + {8'd0, best_place[0]};
    wire [8:0]  best_reference = best_place[9:1] + 9'h1fe + {8'd0, best_place[0]};

    always @(posedge clk) begin
        if (clear)
            stored <= 5'd0;
        else if (take)
            stored <= stored + 1'b1;

        shift <= best_offset[1:0];
        far <= |best_offset[8:2] || &best_offset[1:0];
        moved <= live_3 && key_pair > key_best && key_pair[9:0] != key_best[9:0];

        if (scan_live)
            scan_slot <= scan_slot + 1'b1;

        // far is formed from the old reference in this cycle, so it is
        // dropped once to avoid a second restart
        if (far) begin
            reference <= best_reference;
            scan_slot <= 5'd0;
            far <= 1'b0;
        end
        if (clear) begin
            reference <= 9'd161;
            scan_slot <= 5'd0;
            far <= 1'b0;
        end
    end

    // Codes of each slot, and its flags: a candidate is in the window when
    // its code is shift or shift + 1
    wire [1:0] shift_next = shift + 2'd1;
    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : flag
            reg       near_plus, near_minus;
            reg [1:0] code_plus, code_minus;

            always @(posedge clk) begin
                if (scan_live && scan_slot[3:0] == g) begin
                    near_plus <= plus_offset[8:2] == 7'd0;
                    code_plus <= plus_offset[1:0];
                    near_minus <= minus_offset[8:2] == 7'd0;
                    code_minus <= minus_offset[1:0];
                end
                if (clear) begin
                    near_plus <= 1'b0;
                    near_minus <= 1'b0;
                end
            end

            always @(*) begin
                window_plus[g] = near_plus && (code_plus == shift || code_plus == shift_next);
                window_minus[g] = near_minus && (code_minus == shift || code_minus == shift_next);
            end
        end
    endgenerate

    // The shift and far registers follow the best a cycle late, which only
    // matters when the best has just moved to another window
    assign test_busy = scan_live || far || moved;
endmodule
