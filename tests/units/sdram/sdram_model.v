`timescale 1ps/1ps
// Behavioural 8M x 16 SDR SDRAM, rows 0 to 63 and 2048 to 2111 only
module sdram_model (
    input wire clk, input wire cke, input wire cs_n, input wire ras_n, input wire cas_n, input wire we_n,
    input wire [1:0] ba, input wire [11:0] a, input wire [1:0] dqm, inout wire [15:0] dq
);
    parameter T_AC = 5400, T_OH = 2700;
    reg [15:0] mem [0:262143];
    reg [3:0] active; reg [11:0] row [0:3];
    time t_act [0:3]; time t_pre [0:3]; time t_last_act; time t_ref; time t_wr [0:3];
    reg [2:0] cl; reg [2:0] bl; reg mode_set;
    integer errors = 0, refreshes = 0, i, bursts = 0;
    reg [15:0] dq_out; reg dq_oe;
    // Set by the testbench while the controller is reset and initializes again,
    // when a write burst may be cut and refreshes pause by design
    reg reset_window = 0;

    // Read data are driven as the controller's IDDRX1F sees them, so they turn
    // invalid tOH and are valid tAC after this model's clock edge plus the clock's
    // way out (ODDRX1F and output pad), the board trace both ways and the input
    // pad, widened by the register's hold and setup. Speed 8 figures in ps, the
    // hold assumed. The testbench sets the trace delay, 0 by default.
    parameter CLOCK_OUT_MIN = 740 + 1800, CLOCK_OUT_MAX = 740 + 2200, INPUT_PAD = 970;
    parameter CAPTURE_SETUP = 305, CAPTURE_HOLD = 300;
    integer flight = 0;
    wire [31:0] dq_early = CLOCK_OUT_MIN + 2 * flight + INPUT_PAD - CAPTURE_HOLD;
    wire [31:0] dq_late = CLOCK_OUT_MAX + 2 * flight + INPUT_PAD + CAPTURE_SETUP;

    assign dq = dq_oe ? dq_out : 16'bz;
    reg write_second; reg [17:0] write_index;
    time max_refresh_gap;

    // Clock edges, and the edge of the last READ of each bank
    integer edge_count = 0;
    integer read_edge [0:3];
    integer cut_edge [0:3];
    always @(posedge clk) edge_count <= edge_count + 1;

    initial begin
        active = 0; mode_set = 0; dq_oe = 0; write_second = 0; t_ref = 0; max_refresh_gap = 0; t_last_act = 0;
        for (i = 0; i < 4; i = i + 1) begin t_act[i] = 0; t_pre[i] = 0; t_wr[i] = 0; read_edge[i] = -8; cut_edge[i] = -8; end
    end
    function [17:0] index(input [1:0] b, input [11:0] r, input [8:0] c);
        index = {b, r[11], r[5:0], c};
    endfunction
    task fail(input [8*40-1:0] what);
        begin errors = errors + 1; if (errors < 20) $display("ERROR SDRAM model: %0s at %0t", what, $time); end
    endtask
    wire [3:0] command = {cs_n, ras_n, cas_n, we_n};

    // The columns of a burst turn invalid tOH and are valid tAC after their
    // clock edges, and a late column can be valid only after the next edge, so
    // the steps are timed from the measured clock period.
    time period = 10000, last_edge = 0;
    always @(posedge clk) begin
        if (last_edge != 0) period = $time - last_edge;
        last_edge = $time;
    end
    task automatic read_burst(input [17:0] base, input [1:0] b, input integer issued);
        begin
            repeat (cl - 1) @(posedge clk);
            #(T_OH + dq_early) bursts = bursts + 1; dq_oe = 1; dq_out = 16'hxxxx;
            #(T_AC + dq_late - T_OH - dq_early) dq_out = mem[base];
            #(period + T_OH + dq_early - T_AC - dq_late) dq_out = 16'hxxxx;
            // A PRECHARGE of the bank one cycle after the READ stops the burst
            // before its second column
            #(T_AC + dq_late - T_OH - dq_early) dq_out = cut_edge[b] == issued ? 16'hzzzz : mem[base + 1];
            #(period + T_OH + dq_early - T_AC - dq_late) bursts = bursts - 1; if (bursts == 0) dq_oe = 0;
        end
    endtask
    always @(posedge clk) begin
        if (write_second) begin
            mem[write_index] <= dq;
            if (^dq === 1'bx && !reset_window) fail("write data unknown");
            write_second <= 0;
        end
        if (cke && !cs_n) begin
            case (command)
                4'b0011: begin // active
                    if (active[ba]) fail("activate of an open bank");
                    if ($time - t_pre[ba] < 20000) fail("tRP");
                    if ($time - t_last_act < 15000 && t_last_act != 0) fail("tRRD");
                    if (a[10:6] != 0) fail("row out of model range");
                    active[ba] <= 1; row[ba] <= a; t_act[ba] = $time; t_last_act = $time;
                end
                4'b0101, 4'b0100: begin // read, write
                    if (!mode_set) fail("column before mode");
                    if (!active[ba]) fail("column to a closed bank");
                    if ($time - t_act[ba] < 20000) fail("tRCD");
                    if (a[10]) fail("auto precharge not expected");
                    if (we_n) begin
                        read_edge[ba] = edge_count;
                        fork
                            read_burst(index(ba, row[ba], {a[8:1], 1'b0}), ba, edge_count);
                        join_none
                    end else begin
                        if (^dq === 1'bx && !reset_window) fail("write data unknown");
                        mem[index(ba, row[ba], {a[8:1], 1'b0})] <= dq;
                        write_index <= index(ba, row[ba], {a[8:1], 1'b0}) + 1;
                        write_second <= 1;
                        t_wr[ba] = $time + 10000;
                    end
                end
                4'b0010: begin // precharge
                    for (i = 0; i < 4; i = i + 1)
                        if (a[10] || ba == i) begin
                            if (active[i] && $time - t_act[i] < 42000) fail("tRAS");
                            if (active[i] && $time - t_wr[i] < 15000) fail("tWR");
                            // With CL 3 and a burst of two, READ + 2 is the earliest precharge
                            if (active[i] && edge_count - read_edge[i] < 2) begin
                                fail("precharge cuts a read burst");
                                cut_edge[i] = read_edge[i];
                            end
                            active[i] = 0; t_pre[i] = $time;
                        end
                end
                4'b0001: begin // refresh
                    if (active != 0) fail("refresh with an open bank");
                    for (i = 0; i < 4; i = i + 1) if ($time - t_pre[i] < 20000) fail("tRP before refresh");
                    if (refreshes > 8 && !reset_window && $time - t_ref > max_refresh_gap) max_refresh_gap = $time - t_ref;
                    refreshes = refreshes + 1; t_ref = $time;
                end
                4'b0000: begin // mode
                    if (active != 0) fail("mode with an open bank");
                    cl = a[6:4]; bl = a[2:0];
                    if (a[6:4] != 3 || a[2:0] != 1 || a[3] || a[9]) fail("unexpected mode");
                    mode_set = 1;
                end
                default: ;
            endcase
        end
    end
    // Bus contention, seen as a difference on dq while read data is valid
    always @(posedge clk) #7000 if (dq_oe && dq !== dq_out) fail("bus contention");
endmodule
