// Clock generation, bunch-clock supervision and edge-clock start-up
//
// The bunch PLL makes the 240 MHz edge clock and the 80 MHz processing clock,
// the local PLL the 125 MHz transmit clocks and the 100 MHz system clock. We
// watch the bunch side from the system clock (PLL lock and the rate of the
// processing clock) and restart the edge clocks with the ECLKSYNCB/CLKDIVF
// sequence whenever the bunch clock comes back, so every gearbox starts in step.
// Outputs of the device cells that we do not use are left open. The second
// bridge input must stay open too, because nextpnr cannot route a constant
// onto the edge-clock network.
// verilator lint_off PINCONNECTEMPTY
module mdt_clocks (
    input  wire bunch_clk,
    input  wire osc_25m,
    input  wire rst_sys,

    output wire clk_eclk_left,
    output wire clk_lane_left,
    output wire clk_eclk_right,
    output wire clk_lane_right,
    output wire clk_proc,
    output wire clk_sys,
    output wire clk_tx,
    output wire clk_tx90,

    output wire local_locked,       // asynchronous
    output reg  bunch_ready         // clk_sys: bunch clocks good, edge clocks started
);

    // Bunch PLL, VCO 720 MHz
    wire pll_eclk;
    wire bunch_pll_locked;

    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(6),
        .CLKOP_DIV(3),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_DIV(9),
        .CLKOS_CPHASE(8),
        .CLKOS_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOS_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) bunch_pll (
        .CLKI(bunch_clk),
        .CLKFB(pll_eclk),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(pll_eclk),
        .CLKOS(clk_proc),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(bunch_pll_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // Local PLL, VCO 500 MHz
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(4),
        .CLKOS_FPHASE(0),
        .CLKOS2_DIV(5),
        .CLKOS2_CPHASE(4),
        .CLKOS2_FPHASE(0),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS2_ENABLE("ENABLED"),
        .FEEDBK_PATH("CLKOP")
    ) local_pll (
        .CLKI(osc_25m),
        .CLKFB(clk_tx),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b0),
        .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(clk_tx),
        .CLKOS(clk_tx90),
        .CLKOS2(clk_sys),
        .CLKOS3(),
        .LOCK(local_locked),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // Edge and lane clocks
    // The left banks have no dedicated path from the upper-right PLL, so the
    // edge clock crosses through the bridge (nextpnr rejects the direct route).
    wire pll_eclk_left;
    reg  eclk_stop;
    reg  divider_reset;

    ECLKBRIDGECS bridge (
        .CLK0(pll_eclk),
        .CLK1(),
        .SEL(1'b0),
        .ECSOUT(pll_eclk_left)
    );

    ECLKSYNCB eclk_sync_left (
        .ECLKI(pll_eclk_left),
        .STOP(eclk_stop),
        .ECLKO(clk_eclk_left)
    );

    CLKDIVF #(
        .DIV("2.0")
    ) lane_divider_left (
        .CLKI(clk_eclk_left),
        .RST(divider_reset),
        .ALIGNWD(1'b0),
        .CDIVX(clk_lane_left)
    );

    ECLKSYNCB eclk_sync_right (
        .ECLKI(pll_eclk),
        .STOP(eclk_stop),
        .ECLKO(clk_eclk_right)
    );

    CLKDIVF #(
        .DIV("2.0")
    ) lane_divider_right (
        .CLKI(clk_eclk_right),
        .RST(divider_reset),
        .ALIGNWD(1'b0),
        .CDIVX(clk_lane_right)
    );

    // Processing clock rate
    // A free-running divider in clk_proc, counted from clk_sys. Bit 3 toggles
    // every 8 clk_proc cycles, 25.6 times in a 256-cycle clk_sys window.
    reg [3:0] proc_divider;

    initial proc_divider = 4'd0;

    always @(posedge clk_proc)
        proc_divider <= proc_divider + 4'd1;

    wire proc_toggle;
    wire pll_locked_sys;

    mdt_sync_bit #(.WIDTH(2)) bunch_status_sync (
        .clk(clk_sys),
        .d({proc_divider[3], bunch_pll_locked}),
        .q({proc_toggle, pll_locked_sys})
    );

    localparam [4:0] TOGGLES_MIN = 5'd24;
    localparam [4:0] TOGGLES_MAX = 5'd27;

    reg [7:0] window;
    reg [5:0] toggles;
    reg       toggle_last;
    reg       rate_good;

    always @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            window <= 8'd0;
            toggles <= 6'd0;
            toggle_last <= 1'b0;
            rate_good <= 1'b0;
        end else begin
            toggle_last <= proc_toggle;
            window <= window + 8'd1;
            if (window == 8'hFF) begin
                rate_good <= toggles >= {1'b0, TOGGLES_MIN} && toggles <= {1'b0, TOGGLES_MAX};
                toggles <= {5'd0, proc_toggle != toggle_last};
            end else if (proc_toggle != toggle_last && toggles != 6'h3F) begin
                toggles <= toggles + 6'd1;
            end
        end
    end

    // Edge clock start-up
    // Settle for 1024 cycles of good status, release CLKDIVF while the edge
    // clock is stopped, then start it, so every divider and gearbox of both
    // sides begins on the same edge.
    localparam [1:0] HOLD = 2'd0;
    localparam [1:0] RELEASE = 2'd1;
    localparam [1:0] START = 2'd2;
    localparam [1:0] READY = 2'd3;

    reg [1:0]  state;
    reg [10:0] settle;
    wire       bunch_good = pll_locked_sys && rate_good;

    always @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            state <= HOLD;
            settle <= 11'd0;
            eclk_stop <= 1'b1;
            divider_reset <= 1'b1;
            bunch_ready <= 1'b0;
        end else if (!bunch_good) begin
            state <= HOLD;
            settle <= 11'd0;
            eclk_stop <= 1'b1;
            divider_reset <= 1'b1;
            bunch_ready <= 1'b0;
        end else begin
            case (state)
                HOLD: begin
                    settle <= settle + 11'd1;
                    if (settle[10]) begin
                        state <= RELEASE;
                        settle <= 11'd0;
                        divider_reset <= 1'b0;
                    end
                end
                RELEASE: begin
                    settle <= settle + 11'd1;
                    if (settle[3]) begin
                        state <= START;
                        settle <= 11'd0;
                        eclk_stop <= 1'b0;
                    end
                end
                START: begin
                    settle <= settle + 11'd1;
                    if (settle[4]) begin
                        state <= READY;
                        bunch_ready <= 1'b1;
                    end
                end
                default: ;
            endcase
        end
    end

endmodule
