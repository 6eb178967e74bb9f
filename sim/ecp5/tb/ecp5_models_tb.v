// Self-check of the ECP5 cell models: PLL lock and ratios, gearbox loopback, delay taps
`timescale 1ps/1ps
module ecp5_models_tb;

    reg  reference = 1'b0;
    reg  reference_on = 1'b1;
    integer reference_half = 12500;
    integer errors = 0;

    always begin
        #(reference_half);
        if (reference_on)
            reference = ~reference;
    end

    // Bunch PLL settings of the board
    wire pll_eclk, pll_proc, locked;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(6), .CLKOP_DIV(3), .CLKOS_DIV(9),
        .CLKOP_CPHASE(2), .CLKOS_CPHASE(8),
        .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(reference), .CLKFB(pll_eclk), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
        .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_eclk), .CLKOS(pll_proc), .CLKOS2(), .CLKOS3(),
        .LOCK(locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    wire eclk, sclk;
    reg  divider_reset = 1'b1;

    ECLKSYNCB sync (.ECLKI(pll_eclk), .STOP(1'b0), .ECLKO(eclk));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

    // Loopback through ODDRX2F, DELAYF and IDDRX2F
    reg  [3:0] send = 4'd0;
    reg  [15:0] lfsr = 16'hACE1;
    wire line, delayed;
    wire [3:0] received;
    reg  loadn = 1'b1, move = 1'b0, direction = 1'b0;
    wire cflag;

    always @(posedge sclk) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        send <= lfsr[3:0];
    end

    ODDRX2F serializer (.D0(send[0]), .D1(send[1]), .D2(send[2]), .D3(send[3]),
                        .SCLK(sclk), .ECLK(eclk), .RST(divider_reset), .Q(line));
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
        .A(line), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(delayed), .CFLAG(cflag));
    IDDRX2F deserializer (.D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(divider_reset), .ALIGNWD(1'b0),
                          .Q0(received[0]), .Q1(received[1]), .Q2(received[2]), .Q3(received[3]));

    // Sent words, for the latency search
    reg [3:0] history [0:7];
    integer i;
    always @(posedge sclk) begin
        history[0] <= send;
        for (i = 1; i < 8; i = i + 1)
            history[i] <= history[i - 1];
    end

    task step_delay(input integer steps, input down);
        integer s;
        begin
            direction = down;
            for (s = 0; s < steps; s = s + 1) begin
                #1000 move = 1'b1;
                #1000 move = 1'b0;
            end
        end
    endtask

    // Period of a clock over n rising edges
    task measure(input integer n, output real period_ps, input integer which);
        realtime first;
        integer k;
        begin
            if (which == 0) @(posedge pll_eclk); else if (which == 1) @(posedge pll_proc); else @(posedge sclk);
            first = $realtime;
            for (k = 0; k < n; k = k + 1)
                if (which == 0) @(posedge pll_eclk); else if (which == 1) @(posedge pll_proc); else @(posedge sclk);
            period_ps = ($realtime - first) / n;
        end
    endtask

    task expect_near(input [8*16-1:0] name, input real value, input real target, input real tolerance);
        begin
            if (value < target - tolerance || value > target + tolerance) begin
                $display("FAIL %0s: %f, expected %f", name, value, target);
                errors = errors + 1;
            end else begin
                $display("ok   %0s: %f", name, value);
            end
        end
    endtask

    // Words must match the sent ones at one fixed latency and bit rotation
    task check_loopback(input integer words, output integer found_latency, output integer found_rotation);
        integer latency, rotation, k, good;
        reg [7:0] pair;
        begin
            found_latency = -1;
            found_rotation = -1;
            for (latency = 1; latency < 7; latency = latency + 1)
                for (rotation = 0; rotation < 4; rotation = rotation + 1) begin
                    good = 1;
                    for (k = 0; k < words; k = k + 1) begin
                        @(posedge sclk);
                        pair = {history[latency - 1], history[latency]};
                        if (received != pair[rotation +: 4])
                            good = 0;
                    end
                    if (good && found_latency < 0) begin
                        found_latency = latency;
                        found_rotation = rotation;
                    end
                end
            if (found_latency < 0) begin
                $display("FAIL loopback: no latency and rotation matches");
                errors = errors + 1;
            end else begin
                $display("ok   loopback: %0d words at latency %0d, rotation %0d", words, found_latency, found_rotation);
            end
        end
    endtask

    real period;
    integer latency_a, rotation_a, latency_b, rotation_b;
    realtime edge_in, edge_out;

    initial begin
        wait (locked);
        $display("ok   lock at %0t ps", $realtime);
        #100000 divider_reset = 1'b0;
        measure(60, period, 0);
        expect_near("edge clock ps", period, 25000.0 / 6.0, 1.0);
        measure(20, period, 1);
        expect_near("proc clock ps", period, 12500.0, 1.0);
        measure(30, period, 2);
        expect_near("lane clock ps", period, 25000.0 / 3.0, 1.0);

        // Bits come back unchanged at one latency
        check_loopback(20, latency_a, rotation_a);

        // 84 taps (2.1 ns) is just over one bit period, so the word moves by one bit
        step_delay(84, 1'b0);
        @(posedge line);
        edge_in = $realtime;
        @(posedge delayed);
        edge_out = $realtime;
        expect_near("84 taps ps", edge_out - edge_in, 2100.0, 0.5);
        check_loopback(20, latency_b, rotation_b);
        if (4 * latency_b - rotation_b != 4 * latency_a - rotation_a + 1) begin
            $display("FAIL loopback: 84 taps did not delay the stream by one bit");
            errors = errors + 1;
        end

        // Tap limits and CFLAG
        step_delay(100, 1'b0);
        if (!cflag || delay.tap != 127) begin
            $display("FAIL delay: tap %0d, CFLAG %b at the top", delay.tap, cflag);
            errors = errors + 1;
        end
        loadn = 1'b0;
        #1000 loadn = 1'b1;
        direction = 1'b1;
        #1000;
        if (!cflag || delay.tap != 0) begin
            $display("FAIL delay: tap %0d, CFLAG %b after LOADN", delay.tap, cflag);
            errors = errors + 1;
        end

        // Lock follows the reference
        reference_on = 1'b0;
        #40000;
        if (locked) begin
            $display("FAIL lock: still locked 40 ns after the reference stopped");
            errors = errors + 1;
        end
        reference_on = 1'b1;
        reference_half = 12510;
        wait (locked);
        $display("ok   relock at %0t ps", $realtime);
        measure(60, period, 0);
        expect_near("drifted edge ps", period, 25020.0 / 6.0, 1.0);

        if (errors == 0)
            $display("PASS ecp5 models");
        else
            $display("FAIL ecp5 models, %0d errors", errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("FAIL ecp5 models: timeout");
        $finish;
    end

endmodule
