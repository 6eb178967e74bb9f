// Chamber receiver driven with eight serial lanes from code files
`timescale 1ps/1fs

// Bit times are computed at run time from the skew and drift of each lane.
// verilator lint_off ZERODLY

module lane_tb;
    parameter DWELL_BITS = 9;
    parameter MAX_CHARS = 100000;

    localparam real UI = 25000.0 / 12.0;
    localparam real START = 100000.0;      // first bit of every lane, before its skew

    // Clocks: ECLK from the bunch PLL, lane clock from CLKDIVF as on the board
    reg  clk_eclk;
    wire clk_lane;
    reg  rst_lane;

    initial begin
        clk_eclk = 1'b0;
        rst_lane = 1'b1;
    end

    always #(UI) clk_eclk = ~clk_eclk;

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(clk_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_lane));

    // Lanes, read from the case folder, which is the working directory
    reg  [7:0] lane_in = 8'd0;
    integer    length;
    integer    skew [0:7];
    integer    drift [0:7];
    integer    drift_from [0:7];
    integer    file, lane, status;
    integer    reset_at, reset_cycles;

    initial begin
        file = $fopen("length.txt", "r");
        status = $fscanf(file, "%d", length);
        $fclose(file);
        if (status != 1 || length > MAX_CHARS) begin
            $display("lane_tb: bad length.txt");
            $finish;
        end
        file = $fopen("reset.txt", "r");
        status = $fscanf(file, "%d %d", reset_at, reset_cycles);
        $fclose(file);
        if (status != 2) begin
            $display("lane_tb: bad reset.txt");
            $finish;
        end
        file = $fopen("timing.txt", "r");
        for (lane = 0; lane < 8; lane = lane + 1) begin
            status = $fscanf(file, "%d %d %d", skew[lane], drift[lane], drift_from[lane]);
            if (status != 3) begin
                $display("lane_tb: bad timing.txt");
                $finish;
            end
        end
        $fclose(file);
    end

    // Bit k of a lane leaves at skew + k UI plus a share of the lane's drift
    // that grows linearly from bit drift_from to the end of the run.
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : serial
            integer    bit_index;
            real       due;
            reg [10:0] code;
            reg [10:0] codes [0:MAX_CHARS-1];

            initial begin
                $readmemh({"lane", 8'd48 + g[7:0], ".hex"}, codes);
                #1;
                for (bit_index = 0; bit_index < 10 * length; bit_index = bit_index + 1) begin
                    due = START + skew[g] + bit_index * UI;
                    if (bit_index > drift_from[g])
                        due = due + drift[g] * (1.0 * (bit_index - drift_from[g]) / (10.0 * length - drift_from[g]));
                    if (due > $realtime)
                        #(due - $realtime);
                    code = codes[bit_index / 10];
                    lane_in[g] = code[10] ? 1'b0 : code[bit_index % 10];
                end
            end
        end
    endgenerate

    // Receiver
    wire         chr_tick;
    wire [7:0]   word_valid;
    wire [255:0] word_data;
    wire [11:0]  stamp;
    wire         synced;
    wire [7:0]   lane_dead;
    wire [7:0]   ev_word;
    wire [7:0]   ev_code_err;
    wire [7:0]   ev_disp_err;
    wire [7:0]   ev_realign;
    wire         ev_orbit;
    wire         spy_valid;
    wire [8:0]   spy_char;

    mdt_chamber_rx #(.DWELL_BITS(DWELL_BITS)) dut (
        .clk_eclk(clk_eclk), .clk_lane(clk_lane), .rst_lane(rst_lane), .rst_words(rst_lane), .lane_in(lane_in),
        .chr_tick(chr_tick), .word_valid(word_valid), .word_data(word_data), .stamp(stamp),
        .synced(synced), .lane_dead(lane_dead), .ev_word(ev_word), .ev_code_err(ev_code_err),
        .ev_disp_err(ev_disp_err), .ev_realign(ev_realign), .ev_orbit(ev_orbit),
        .spy_sel(3'd0), .spy_valid(spy_valid), .spy_char(spy_char)
    );

    // Log of ticks, words and events, times in ps
    integer log;
    integer cycles;
    integer rst_cycles;
    integer m;
    reg [8:0] last_state;

    initial begin
        last_state = 9'h0FF;
        cycles = 0;
        rst_cycles = 0;
        log = $fopen("rx.log", "w");
    end

    always @(posedge clk_lane) begin
        cycles <= cycles + 1;
        // Power-up reset, then one in mid-traffic at the case's time
        if (cycles == 16)
            rst_lane <= 1'b0;
        if (rst_cycles == 0 && reset_at >= 0 && $realtime >= START + reset_at)
            rst_lane <= 1'b1;
        if (rst_lane && cycles > 16)
            rst_cycles <= rst_cycles + 1;
        if (rst_cycles == reset_cycles)
            rst_lane <= 1'b0;
        if (chr_tick) begin
            $fwrite(log, "T %0d %02x %0d\n", $rtoi($realtime), lane_dead, ev_orbit);
            for (m = 0; m < 8; m = m + 1)
                if (word_valid[m])
                    $fwrite(log, "W %0d %08x %0d\n", m, word_data[32*m +: 32], stamp);
        end
        if (ev_code_err != 8'd0)
            $fwrite(log, "C %0d %02x\n", $rtoi($realtime), ev_code_err);
        if (ev_disp_err != 8'd0)
            $fwrite(log, "P %0d %02x\n", $rtoi($realtime), ev_disp_err);
        if (ev_realign != 8'd0)
            $fwrite(log, "R %0d %02x\n", $rtoi($realtime), ev_realign);
        if ({synced, lane_dead} != last_state)
            $fwrite(log, "D %0d %02x %0d\n", $rtoi($realtime), lane_dead, synced);
        last_state <= {synced, lane_dead};
        if (ev_word != word_valid)
            $fwrite(log, "V %0d %02x %02x\n", $rtoi($realtime), ev_word, word_valid);
    end

    initial begin
        #2;
        #(START + 10.0 * length * UI + 20000.0);
        $fwrite(log, "END\n");
        $fclose(log);
        $finish;
    end

    // spy tap is not checked here
    wire unused = spy_valid ^ (^spy_char);
endmodule
