// Park point of single lane receivers after their power-up scan
`timescale 1ps/1fs

// verilator lint_off ZERODLY

module lane_park_tb;
    parameter DWELL_BITS = 9;
    parameter integer SKEW_PS = 984;

    // A whole number of ps for the UI keeps the edge clock and the stream on
    // one grid. With 2083.33 ps the edge clock drifts by the rounding of its
    // half period, about 90 ps over one scan, which moves the eye edges.
    localparam real UI = 2083.0;
    localparam real START = 100000.0;
    localparam real TAP_PS = 25.0;
    localparam real LIMIT = 800.0e6;       // one scan of 128 taps and the park move, with margin

    reg  clk_eclk;
    wire clk_lane;
    reg  rst_lane;

    initial begin
        clk_eclk = 1'b0;
        rst_lane = 1'b1;
    end

    always #(UI) clk_eclk = ~clk_eclk;

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(clk_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_lane));

    // Idle stream, K28.5 at alternating disparity
    localparam [19:0] IDLE_PAIR = 20'b1010000011_0101111100;
    reg     pad = 1'b0;
    integer bit_index;
    real    due;

    initial begin
        #1;
        for (bit_index = 0; $realtime < LIMIT; bit_index = bit_index + 1) begin
            due = START + SKEW_PS + bit_index * UI;
            if (due > $realtime)
                #(due - $realtime);
            pad = IDLE_PAIR[bit_index % 20];
        end
    end

    // Expected park tap. The sampling edges of the IDDRX2F fall on whole UI
    // from time 0, so the comma position changes at the taps whose delay
    // passes a bit edge of the stream.
    integer edge_low, edge_high, run_length, expected_tap;
    real    offset;

    initial begin
        offset = -(START + SKEW_PS);
        while (offset < 0.0)
            offset = offset + UI;
        while (offset >= UI)
            offset = offset - UI;
        edge_low  = $rtoi(offset / TAP_PS) + 1;
        edge_high = $rtoi((offset + UI) / TAP_PS) + 1;
        run_length = edge_high - edge_low;
        expected_tap = edge_high - (run_length / 2 + 1);
        $display("run of %0d good taps from tap %0d, position change at tap %0d, middle %0d",
                 run_length, edge_low, edge_high, expected_tap);
    end

    // Eight receivers on one pad, one for every power-up value of the miss
    // count. The miss count sits inside the lane core, so the testbench
    // deposits it by name before the first clock edge.
    wire [7:0] aligned;
    wire [6:0] tap [0:7];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : lane
            wire       chr_valid, chr_k, chr_code_err, chr_disp_err, ev_realign;
            wire [7:0] chr_data;
            wire [1:0] chr_start;

            mdt_lane_rx #(.DWELL_BITS(DWELL_BITS)) rx (
                .clk_eclk(clk_eclk), .clk_lane(clk_lane), .rst_lane(rst_lane), .pad_in(pad),
                .chr_valid(chr_valid), .chr_data(chr_data), .chr_k(chr_k), .chr_code_err(chr_code_err),
                .chr_disp_err(chr_disp_err), .chr_start(chr_start), .aligned(aligned[g]),
                .ev_realign(ev_realign), .tap(tap[g])
            );

            initial rx.path.core.miss_count = g;

            wire unused = chr_valid ^ chr_k ^ chr_code_err ^ chr_disp_err ^ ev_realign ^ (^chr_data) ^ (^chr_start);
        end
    endgenerate

    integer cycles = 0;
    integer locked_tap [0:7];
    real    locked_at [0:7];
    integer k;

    initial
        for (k = 0; k < 8; k = k + 1)
            locked_tap[k] = -1;

    always @(posedge clk_lane) begin
        cycles <= cycles + 1;
        if (cycles == 16)
            rst_lane <= 1'b0;
        for (k = 0; k < 8; k = k + 1)
            if (aligned[k] && locked_tap[k] < 0) begin
                locked_tap[k] = tap[k];
                locked_at[k] = $realtime;
            end
    end

    // Verdict
    integer passed = 0, failed = 0;

    initial begin
        #(LIMIT);
        if (run_length < 16 || edge_high > 127) begin
            $display("FAIL lane_park: the skew gives no run with both edges in range");
            failed = failed + 1;
        end
        for (k = 0; k < 8; k = k + 1) begin
            if (locked_tap[k] < 0) begin
                $display("FAIL lane_park: miss count %0d at power-up, never aligned", k);
                failed = failed + 1;
            end else if (locked_tap[k] != expected_tap) begin
                $display("FAIL lane_park: miss count %0d at power-up, aligned at tap %0d, expected %0d",
                         k, locked_tap[k], expected_tap);
                failed = failed + 1;
            end else begin
                $display("miss count %0d at power-up: aligned at tap %0d after %0.1f us", k, locked_tap[k],
                         locked_at[k] / 1.0e6);
                passed = passed + 1;
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
