// Event counter bank: small pending counters in fabric, 32-bit totals in one EBR.
// Every event input has a pending counter that counts its pulses in its own clock.
// A sequencer visits the counters in turn, takes the pending count and adds it to the
// total in the RAM with a read, add and write pipeline. Reads from the bridge wait
// for the pipeline to drain, so a read never meets a write to the same word.
module mdt_monitor_bank #(
    parameter COUNT = 16,           // counters, fewer than 2**ADDR_BITS
    parameter WIDE = 16,            // counters 0 to WIDE-1 have WIDTH pending bits, the rest one
    parameter WIDTH = 4,            // 3 to 7, holds 2**WIDTH - 2 events of one round
    parameter DOUBLE = 0,           // the last DOUBLE counters have two pending bits instead of one
    parameter ADDR_BITS = 7
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire [COUNT-1:0]      event_pulse,

    output reg                   ready,         // low after reset until the first round is written
    input  wire                  read_req,      // pulse, only while ready and idle
    input  wire [ADDR_BITS-1:0]  read_addr,
    output wire                  read_ack,      // pulse, read_data valid in this cycle only
    output wire [31:0]           read_data
);

    localparam [ADDR_BITS-1:0] LAST = COUNT - 1;

    // Address above the last counter, as gates rather than a carry chain
    function above_last;
        input [ADDR_BITS-1:0] address;
        integer i;
        begin
            above_last = 1'b0;
            for (i = 0; i < ADDR_BITS; i = i + 1)
                above_last = LAST[i] ? (address[i] & above_last) : (address[i] | above_last);
        end
    endfunction

    reg                   clearing;
    reg                   host_wait;
    reg [1:0]             drain;
    reg [ADDR_BITS-1:0]   host_addr;
    reg [ADDR_BITS-1:0]   visit;

    wire host_go = !clearing && host_wait && drain == 0 && !read_req;
    wire take    = !host_wait && !read_req;

    // Pending counters
    // They are XNOR shift registers rather than binary counters, because a step then
    // costs one LUT for the feedback bit, and the sequencer turns a taken state back
    // into a count with one common table. A visited counter restarts from zero, and
    // the event of that cycle is added to the count taken instead. The first round
    // after a reset writes the counts without reading, which clears the RAM without
    // losing the events of that round.

    // Maximal-length taps for 3 to 7 bits
    localparam TAP = (WIDTH == 5) ? 2 : WIDTH - 2;

    function [WIDTH-1:0] step;
        input [WIDTH-1:0] state;
        step = {state[WIDTH-2:0], ~(state[WIDTH-1] ^ state[TAP])};
    endfunction

    function [WIDTH-1:0] state_after;
        input integer events;
        integer k;
        begin
            state_after = 0;
            for (k = 0; k < events; k = k + 1)
                state_after = step(state_after);
        end
    endfunction

    // Decode table, one constant per reachable state. The all-ones state is never
    // reached and reads as zero.
    wire [WIDTH*(1 << WIDTH)-1:0] decode_table;

    genvar t;
    generate
        for (t = 0; t < (1 << WIDTH) - 1; t = t + 1) begin : decode_entry
            localparam [WIDTH-1:0] STATE = state_after(t);
            assign decode_table[WIDTH*STATE +: WIDTH] = t;
        end
    endgenerate
    assign decode_table[WIDTH*((1 << WIDTH) - 1) +: WIDTH] = 0;

    reg  [COUNT-1:0]          turn;
    reg  [WIDTH*WIDE-1:0]     pending;
    wire [2*COUNT-1:0]        flag_all;
    reg  [WIDTH-1:0]          pending_now;
    reg                       event_now;
    integer n;

    // The one-hot turn selects the visited counter with an AND-OR, which is much
    // smaller than a multiplexer on the binary address.
    always @(*) begin
        pending_now = 0;
        event_now = 0;
        for (n = 0; n < COUNT; n = n + 1) begin
            if (n < WIDE)
                pending_now = pending_now | (pending[WIDTH*n +: WIDTH] & {WIDTH{turn[n]}});
            else
                pending_now[1:0] = pending_now[1:0] | (flag_all[2*n +: 2] & {2{turn[n]}});
            event_now = event_now | (event_pulse[n] & turn[n]);
        end
    end

    // Pending counters have no asynchronous reset, so their clear can use the
    // flip-flop's own set/reset input. They are held clear during the reset and the
    // cycle after it.
    reg in_reset;

    always @(posedge clk or posedge rst)
        if (rst) in_reset <= 1'b1;
        else in_reset <= 0;

    always @(posedge clk or posedge rst)
        if (rst)
            turn <= 1;
        else if (take)
            turn <= {turn[COUNT-2:0], turn[COUNT-1]};

    // A narrow counter shifts in ones, so its states are the first states of the
    // shift register above and the common table decodes them. Two bits serve inputs
    // whose events can come in pairs, such as two of one cycle sent one after the other.
    genvar g;
    generate
        for (g = 0; g < COUNT; g = g + 1) begin : counter
            if (g < WIDE) begin : wide
                always @(posedge clk)
                    if (in_reset || (take && turn[g]))
                        pending[WIDTH*g +: WIDTH] <= 0;
                    else if (event_pulse[g])
                        pending[WIDTH*g +: WIDTH] <= step(pending[WIDTH*g +: WIDTH]);
                assign flag_all[2*g +: 2] = 2'b00;
            end else if (g >= COUNT - DOUBLE) begin : double
                reg [1:0] flag;
                always @(posedge clk)
                    if (in_reset || (take && turn[g]))
                        flag <= 0;
                    else if (event_pulse[g])
                        flag <= {flag[0], 1'b1};
                assign flag_all[2*g +: 2] = flag;
            end else begin : narrow
                reg flag;
                always @(posedge clk)
                    if (in_reset || (take && turn[g]))
                        flag <= 0;
                    else if (event_pulse[g])
                        flag <= 1'b1;
                assign flag_all[2*g +: 2] = {1'b0, flag};
            end
        end
    endgenerate

    // Sequencer
    reg                   stage1_valid, stage2_valid, stage3_valid;
    reg                   stage1_host, stage2_host, stage3_host;
    reg                   stage1_fresh, stage2_fresh, stage3_fresh;
    reg                   stage1_zero, stage2_zero;
    reg [ADDR_BITS-1:0]   stage1_addr, stage2_addr, stage3_addr;
    reg [WIDTH-1:0]       stage1_state;
    reg                   stage1_event;
    reg [WIDTH-1:0]       stage2_count, stage3_count;
    reg                   stage2_event, stage3_event;

    always @(posedge clk or posedge rst)
        if (rst) begin
            ready <= 0;
            clearing <= 1'b1;
            host_wait <= 0;
            drain <= 0;
            host_addr <= 0;
            visit <= 0;
            stage1_valid <= 0;
            stage1_fresh <= 0;
            stage1_host <= 0;
            stage1_zero <= 0;
            stage1_addr <= 0;
        end else begin
            stage1_valid <= take;
            stage1_fresh <= take && clearing;
            stage1_host <= host_go;
            stage1_zero <= host_go && above_last(host_addr);
            ready <= !clearing && !stage1_fresh && !stage2_fresh && !stage3_fresh;

            // A read waits until the last visit has been written back
            if (read_req) begin
                host_wait <= 1'b1;
                host_addr <= read_addr;
                drain <= 2'd2;
            end else if (host_wait && drain != 0)
                drain <= drain - 1'b1;

            if (host_go) begin
                host_wait <= 0;
                stage1_addr <= host_addr;
            end

            if (take) begin
                stage1_addr <= visit;
                visit <= (visit == LAST) ? {ADDR_BITS{1'b0}} : visit + 1'b1;
            end
            if (take && visit == LAST)
                clearing <= 0;
        end

    always @(posedge clk) begin
        stage1_state <= pending_now;
        stage1_event <= event_now;
    end

    // Totals. Reads and writes of one word never meet, because a word is written
    // two cycles after its read and visited again only a round later, and a host
    // read waits for the pipeline to drain. The RAM therefore needs no bypass.
    (* ram_style = "block", no_rw_check *)
    reg [31:0] totals [0:(1<<ADDR_BITS)-1];
    reg [31:0] total_read;
    reg [31:0] total_held;

    // The first round adds to zero, from the flip-flops' own reset input, and a read
    // of an address above the last counter returns zero the same way. The event
    // of the visited cycle enters as the carry, and bit 0 of the sum is dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] sum_carry = {total_held, 1'b1} + {{(32-WIDTH){1'b0}}, stage3_count, stage3_event};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        total_read <= totals[stage1_addr];
        if (stage3_valid)
            totals[stage3_addr] <= sum_carry[32:1];
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            stage2_valid <= 0;
            stage2_fresh <= 0;
            stage3_fresh <= 0;
            stage2_zero <= 0;
            stage2_host <= 0;
            stage3_valid <= 0;
            stage3_host <= 0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_fresh <= stage1_fresh;
            stage3_fresh <= stage2_fresh;
            stage2_zero <= stage1_zero;
            stage2_host <= stage1_host;
            stage3_valid <= stage2_valid;
            stage3_host <= stage2_host;
        end

    always @(posedge clk) begin
        stage2_addr <= stage1_addr;
        stage2_count <= decode_table[WIDTH*stage1_state +: WIDTH];
        stage2_event <= stage1_event;

        if (stage2_fresh || stage2_zero)
            total_held <= 0;
        else
            total_held <= total_read;
        stage3_addr <= stage2_addr;
        stage3_count <= stage2_count;
        stage3_event <= stage2_event;
    end

    assign read_ack = stage3_host;
    assign read_data = total_held;

endmodule
