// Rate and error monitors and drift-time spectra, read through the monitor window.
// Events are counted in the clock of the unit that reports them, in one EBR bank
// per group, and clk_sys reaches each group through its own read bridge. A request
// that gets no answer within 96 cycles is acknowledged with zero data, by which time
// the register file has already answered the host with status 3.

module mdt_monitor #(
    parameter RATE_GATE = 120237        // lane clock cycles in 1 ms at a 40.079 MHz bunch clock
) (
    // chamber lanes, clk_lane_left, lane 8*c + l
    input  wire           clk_lane_left,
    input  wire           rst_lane_left,
    input  wire [23:0]    ev_word,              // pulse: hit word assembled
    input  wire [23:0]    ev_code_err,          // pulse: invalid code group or unexpected control
    input  wire [23:0]    ev_disp_err,          // pulse: running-disparity error
    input  wire [23:0]    ev_realign,           // pulse: word alignment changed
    input  wire [2:0]     ev_orbit,             // pulse per chamber: orbit marker seen
    input  wire [23:0]    lane_dead,            // level: lane excluded
    input  wire [2:0]     chamber_synced,       // level: stamps valid

    // matchers and engines, clk_proc, engine 4*c + slot
    input  wire           clk_proc,
    input  wire           rst_proc,
    input  wire [2:0]     ev_late_hit,          // pulse per chamber: matching hit after the deadline
    input  wire [2:0]     ev_format_err,        // pulse per chamber: tube or bcid out of range
    input  wire [11:0]    hit_valid,            // matched hit to an engine, for the drift-time spectra
    input  wire [203:0]   hit_d,                // engine e in [17*e +: 17], hit offset d in 0.78125 ns bins
    input  wire [11:0]    res_valid,            // pulse: engine result
    input  wire [35:0]    res_quality,          // engine e in [3*e +: 3]

    // pretrigger and segment lanes, clk_lane_right
    input  wire           clk_lane_right,
    input  wire           rst_lane_right,
    input  wire [1:0]     ev_frame,             // pulse per pretrigger lane: frame accepted
    input  wire [1:0]     ev_crc_err,           // pulse per pretrigger lane: frame dropped
    input  wire [1:0]     ev_pt_code_err,       // pulse per pretrigger lane: code error
    input  wire           ev_no_slot,           // pulse: region without a free slot
    input  wire           ev_not_finished,      // pulse: engine late at the release time
    input  wire           ev_sent,              // pulse: segment frames released
    input  wire [1:0]     pt_locked,            // level per pretrigger lane

    // system clock
    input  wire           clk_sys,
    input  wire           rst_sys,
    input  wire           bunch_ready,          // level: falling edge counts a bunch-clock loss
    input  wire [7:0]     ev_rx_frame,          // pulses from mdt_eth
    input  wire           link_up,
    input  wire           phy_int,              // level, synchronized PHY interrupt

    // register slave of mdt_regs, clk_sys, word address 0x01000 + mon_addr
    input  wire           mon_req,              // pulse, one outstanding
    input  wire [11:0]    mon_addr,
    output wire           mon_ack,              // pulse, with mon_rdata
    output wire [31:0]    mon_rdata
);
    // Left lanes: edges of the level inputs
    reg [23:0] dead_last;
    reg [2:0]  synced_last;
    reg [23:0] dead_rise;
    reg [2:0]  sync_loss;

    always @(posedge clk_lane_left or posedge rst_lane_left)
        if (rst_lane_left) begin
            dead_last <= 0;
            synced_last <= 0;
            dead_rise <= 0;
            sync_loss <= 0;
        end else begin
            dead_last <= lane_dead;
            synced_last <= chamber_synced;
            dead_rise <= lane_dead & ~dead_last;
            sync_loss <= synced_last & ~chamber_synced;
        end

    // Left lanes: chamber word rates over a 1 ms gate of the lane clock
    localparam [16:0] GATE_LAST = RATE_GATE - 1;

    reg  [16:0] gate;
    reg  [50:0] rate_sum;
    reg  [50:0] rate;
    reg  [11:0] words_now;
    integer c, l;

    always @(*)
        for (c = 0; c < 3; c = c + 1) begin
            words_now[4*c +: 4] = 0;
            for (l = 0; l < 8; l = l + 1)
                words_now[4*c +: 4] = words_now[4*c +: 4] + {3'd0, ev_word[8*c + l]};
        end

    // The sums restart through the flip-flops' own reset input, so they take no
    // asynchronous reset and see rst_lane_left as a synchronous clear.
    wire        gate_end = gate == GATE_LAST;
    wire [50:0] rate_next;

    genvar r;
    generate
        for (r = 0; r < 3; r = r + 1) begin : chamber_rate
            assign rate_next[17*r +: 17] = rate_sum[17*r +: 17] + {13'd0, words_now[4*r +: 4]};
        end
    endgenerate

    always @(posedge clk_lane_left or posedge rst_lane_left)
        if (rst_lane_left)
            gate <= 0;
        else
            gate <= gate_end ? 17'd0 : gate + 1'b1;

    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk_lane_left) begin
        if (rst_lane_left || gate_end)
            rate_sum <= 0;
        else
            rate_sum <= rate_next;

        if (rst_lane_left)
            rate <= 0;
        else if (gate_end)
            rate <= rate_next;
    end
    /* verilator lint_on SYNCASYNCNET */

    // Left lanes: counter banks
    wire        errors_ready, lanes_ready;
    reg         errors_req, lanes_req;
    reg  [6:0]  errors_addr, lanes_addr;
    wire        errors_ack, lanes_ack;
    wire [31:0] errors_data, lanes_data;

    mdt_monitor_bank #(.COUNT(48), .WIDE(48), .WIDTH(5), .ADDR_BITS(7)) errors_bank (
        .clk         (clk_lane_left),
        .rst         (rst_lane_left),
        .event_pulse ({ev_disp_err, ev_code_err}),
        .ready       (errors_ready),
        .read_req    (errors_req),
        .read_addr   (errors_addr),
        .read_ack    (errors_ack),
        .read_data   (errors_data)
    );

    mdt_monitor_bank #(.COUNT(78), .WIDE(48), .WIDTH(5), .ADDR_BITS(7)) lanes_bank (
        .clk         (clk_lane_left),
        .rst         (rst_lane_left),
        .event_pulse ({sync_loss, ev_orbit, dead_rise, ev_realign, ev_word}),
        .ready       (lanes_ready),
        .read_req    (lanes_req),
        .read_addr   (lanes_addr),
        .read_ack    (lanes_ack),
        .read_data   (lanes_data)
    );

    // Left lanes: read decode
    // The banks answer straight into the bridge, which registers the data. Rates
    // are answered from a register of our own, and unmapped offsets by a bank
    // read above its last counter, which returns zero.
    localparam [6:0] UNMAPPED = 7'd127;
    wire        left_req;
    wire [7:0]  left_addr;
    reg         local_ack;
    reg  [16:0] local_data;
    wire [4:0]  left_index = left_addr[4:0];
    wire        left_ack = errors_ack | lanes_ack | local_ack;
    wire [31:0] left_data = errors_ack ? errors_data : lanes_ack ? lanes_data : {15'd0, local_data};

    always @(posedge clk_lane_left or posedge rst_lane_left)
        if (rst_lane_left) begin
            errors_req <= 0;
            errors_addr <= 0;
            lanes_req <= 0;
            lanes_addr <= 0;
            local_ack <= 0;
            local_data <= 0;
        end else begin
            errors_req <= 0;
            lanes_req <= 0;
            local_ack <= 0;
            if (left_req)
                case (left_addr[7:5])
                    3'd0: begin lanes_req <= 1'b1; lanes_addr <= {2'd0, left_index}; end
                    3'd1: begin errors_req <= 1'b1; errors_addr <= {2'd0, left_index}; end
                    3'd2: begin errors_req <= 1'b1; errors_addr <= 7'd24 + {2'd0, left_index}; end
                    3'd3: begin lanes_req <= 1'b1; lanes_addr <= 7'd24 + {2'd0, left_index}; end
                    3'd4: begin lanes_req <= 1'b1; lanes_addr <= 7'd48 + {2'd0, left_index}; end
                    3'd5:
                        if (left_index[4:2] == 3'd0 && left_index[1:0] != 2'd3) begin
                            lanes_req <= 1'b1;
                            lanes_addr <= 7'd72 + {5'd0, left_index[1:0]};
                        end else if (left_index[4:2] == 3'd1 && left_index[1:0] != 2'd3) begin
                            lanes_req <= 1'b1;
                            lanes_addr <= 7'd75 + {5'd0, left_index[1:0]};
                        end else if (left_index[4:2] == 3'd2 && left_index[1:0] != 2'd3) begin
                            local_ack <= 1'b1;
                            local_data <= rate[17*left_index[1:0] +: 17];
                        end else begin
                            errors_req <= 1'b1;
                            errors_addr <= UNMAPPED;
                        end
                    default: begin
                        errors_req <= 1'b1;
                        errors_addr <= UNMAPPED;
                    end
                endcase
        end

    wire left_ready = errors_ready && lanes_ready;

    // Processing: counters and spectra
    reg  [11:0] results_flagged;
    reg  [11:0] results;
    integer e;

    always @(posedge clk_proc or posedge rst_proc)
        if (rst_proc) begin
            results <= 0;
            results_flagged <= 0;
        end else begin
            results <= res_valid;
            for (e = 0; e < 12; e = e + 1)
                results_flagged[e] <= res_valid[e] && res_quality[3*e +: 3] != 3'd0;
        end

    wire [2:0]  spectrum_lost;
    wire        spectrum_ready, proc_bank_ready;
    reg         spectrum_req, proc_bank_req;
    reg  [8:0]  spectrum_addr;
    reg  [5:0]  proc_bank_addr;
    wire        spectrum_ack, proc_bank_ack;
    wire [31:0] spectrum_data, proc_bank_data;

    mdt_monitor_bank #(.COUNT(33), .WIDE(9), .WIDTH(6), .DOUBLE(24), .ADDR_BITS(6)) proc_bank (
        .clk         (clk_proc),
        .rst         (rst_proc),
        .event_pulse ({results_flagged, results, spectrum_lost, ev_format_err, ev_late_hit}),
        .ready       (proc_bank_ready),
        .read_req    (proc_bank_req),
        .read_addr   (proc_bank_addr),
        .read_ack    (proc_bank_ack),
        .read_data   (proc_bank_data)
    );

    mdt_monitor_spectrum spectrum (
        .clk         (clk_proc),
        .rst         (rst_proc),
        .hit_valid   (hit_valid),
        .hit_d       (hit_d),
        .lost        (spectrum_lost),
        .ready       (spectrum_ready),
        .read_req    (spectrum_req),
        .read_addr   (spectrum_addr),
        .read_ack    (spectrum_ack),
        .read_data   (spectrum_data)
    );

    wire        proc_req;
    wire [9:0]  proc_addr;
    wire [3:0]  proc_index = proc_addr[3:0];
    wire        proc_ack = proc_bank_ack | spectrum_ack;
    wire [31:0] proc_data = proc_bank_ack ? proc_bank_data : spectrum_data;

    always @(posedge clk_proc or posedge rst_proc)
        if (rst_proc) begin
            proc_bank_req <= 0;
            proc_bank_addr <= 0;
            spectrum_req <= 0;
            spectrum_addr <= 0;
        end else begin
            proc_bank_req <= 0;
            spectrum_req <= 0;
            if (proc_req) begin
                if (proc_addr[9]) begin
                    spectrum_req <= 1'b1;
                    spectrum_addr <= proc_addr[8:0];
                end else if (proc_addr[8:4] == 5'h10 && proc_index[1:0] != 2'd3 && proc_index[3:2] != 2'd3) begin
                    proc_bank_req <= 1'b1;
                    proc_bank_addr <= {3'd0, proc_index[3:2], 1'b0} + {4'd0, proc_index[3:2]} + {4'd0, proc_index[1:0]};
                end else if (proc_addr[8:4] == 5'h11 && proc_index < 4'd12) begin
                    proc_bank_req <= 1'b1;
                    proc_bank_addr <= 6'd9 + {2'd0, proc_index};
                end else if (proc_addr[8:4] == 5'h12 && proc_index < 4'd12) begin
                    proc_bank_req <= 1'b1;
                    proc_bank_addr <= 6'd21 + {2'd0, proc_index};
                end else begin
                    proc_bank_req <= 1'b1;
                    proc_bank_addr <= 6'd63;
                end
            end
        end

    wire proc_ready = proc_bank_ready && spectrum_ready;

    // Right lanes
    reg  [1:0]  locked_last;
    reg  [1:0]  lock_loss;

    always @(posedge clk_lane_right or posedge rst_lane_right)
        if (rst_lane_right) begin
            locked_last <= 0;
            lock_loss <= 0;
        end else begin
            locked_last <= pt_locked;
            lock_loss <= locked_last & ~pt_locked;
        end

    wire        right_req;
    wire [3:0]  right_addr;
    wire        right_ready;
    wire        right_bank_ack;
    wire [31:0] right_bank_data;
    reg         right_bank_req;
    reg  [3:0]  right_bank_addr;

    // offsets 11 to 15 lie above the bank's last counter and read zero
    wire        right_ack = right_bank_ack;
    wire [31:0] right_data = right_bank_data;

    mdt_monitor_bank #(.COUNT(11), .WIDE(6), .WIDTH(4), .DOUBLE(3), .ADDR_BITS(4)) right_bank (
        .clk         (clk_lane_right),
        .rst         (rst_lane_right),
        .event_pulse ({ev_sent, ev_not_finished, ev_no_slot, lock_loss, ev_pt_code_err, ev_crc_err, ev_frame}),
        .ready       (right_ready),
        .read_req    (right_bank_req),
        .read_addr   (right_bank_addr),
        .read_ack    (right_bank_ack),
        .read_data   (right_bank_data)
    );

    always @(posedge clk_lane_right or posedge rst_lane_right)
        if (rst_lane_right) begin
            right_bank_req <= 0;
            right_bank_addr <= 0;
        end else begin
            right_bank_req <= right_req;
            right_bank_addr <= right_addr;
        end

    // System domain
    reg bunch_last, link_last, phy_int_last;
    reg bunch_loss, link_loss, phy_int_rise;

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            bunch_last <= 0;
            link_last <= 0;
            phy_int_last <= 0;
            bunch_loss <= 0;
            link_loss <= 0;
            phy_int_rise <= 0;
        end else begin
            bunch_last <= bunch_ready;
            link_last <= link_up;
            phy_int_last <= phy_int;
            bunch_loss <= bunch_last && !bunch_ready;
            link_loss <= link_last && !link_up;
            phy_int_rise <= phy_int && !phy_int_last;
        end

    wire        sys_ready;
    reg         sys_bank_req;
    reg  [3:0]  sys_bank_addr;
    wire        sys_bank_ack;
    wire [31:0] sys_bank_data;

    mdt_monitor_bank #(.COUNT(11), .WIDE(8), .WIDTH(5), .ADDR_BITS(4)) sys_bank (
        .clk         (clk_sys),
        .rst         (rst_sys),
        .event_pulse ({phy_int_rise, link_loss, bunch_loss, ev_rx_frame}),
        .ready       (sys_ready),
        .read_req    (sys_bank_req),
        .read_addr   (sys_bank_addr),
        .read_ack    (sys_bank_ack),
        .read_data   (sys_bank_data)
    );

    // Bridges
    reg         left_send, proc_send, right_send;
    wire        left_idle, proc_idle, right_idle;
    wire        left_done, proc_done, right_done;
    wire [31:0] left_result, proc_result, right_result;
    reg  [10:0] request_addr;

    mdt_monitor_bridge #(.ADDR_BITS(8)) left_bridge (
        .clk_sys       (clk_sys),
        .rst_sys       (rst_sys),
        .clk_domain    (clk_lane_left),
        .rst_domain    (rst_lane_left),
        .idle          (left_idle),
        .req           (left_send),
        .addr          (request_addr[7:0]),
        .ack           (left_done),
        .data          (left_result),
        .domain_ready  (left_ready),
        .domain_req    (left_req),
        .domain_addr   (left_addr),
        .domain_ack    (left_ack),
        .domain_data   (left_data)
    );

    mdt_monitor_bridge #(.ADDR_BITS(10)) proc_bridge (
        .clk_sys       (clk_sys),
        .rst_sys       (rst_sys),
        .clk_domain    (clk_proc),
        .rst_domain    (rst_proc),
        .idle          (proc_idle),
        .req           (proc_send),
        .addr          ({request_addr[10], request_addr[8:0]}),
        .ack           (proc_done),
        .data          (proc_result),
        .domain_ready  (proc_ready),
        .domain_req    (proc_req),
        .domain_addr   (proc_addr),
        .domain_ack    (proc_ack),
        .domain_data   (proc_data)
    );

    mdt_monitor_bridge #(.ADDR_BITS(4)) right_bridge (
        .clk_sys       (clk_sys),
        .rst_sys       (rst_sys),
        .clk_domain    (clk_lane_right),
        .rst_domain    (rst_lane_right),
        .idle          (right_idle),
        .req           (right_send),
        .addr          (request_addr[3:0]),
        .ack           (right_done),
        .data          (right_result),
        .domain_ready  (right_ready),
        .domain_req    (right_req),
        .domain_addr   (right_addr),
        .domain_ack    (right_ack),
        .domain_data   (right_data)
    );

    // Request sequencer
    localparam [2:0] TARGET_NONE = 3'd0, TARGET_LEFT = 3'd1, TARGET_PROC = 3'd2,
                     TARGET_RIGHT = 3'd3, TARGET_SYS = 3'd4;

    reg  [2:0]  target;
    reg         sent;
    reg  [6:0]  timer;
    reg         answer;
    reg  [31:0] answer_data;

    wire [3:0] page = mon_addr[11:8];
    wire       sys_hit = mon_addr[7:4] == 4'd0 && mon_addr[3:0] < 4'd11;

    // Answer data, zero unless an answer arrives, so a time-out or an unmapped
    // page answers zero
    wire waiting  = !mon_req && sent && timer != 7'd95;
    wire done_any = (target == TARGET_LEFT && left_done) || (target == TARGET_PROC && proc_done) ||
                    (target == TARGET_RIGHT && right_done) || (target == TARGET_SYS && sys_bank_ack);

    always @(posedge clk_sys)
        if (!(waiting && done_any))
            answer_data <= 0;
        else if (target[2])
            answer_data <= sys_bank_data;
        else if (target[1])
            answer_data <= target[0] ? right_result : proc_result;
        else
            answer_data <= left_result;

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            target <= TARGET_NONE;
            sent <= 0;
            timer <= 0;
            answer <= 0;
            request_addr <= 0;
            left_send <= 0;
            proc_send <= 0;
            right_send <= 0;
            sys_bank_req <= 0;
            sys_bank_addr <= 0;
        end else begin
            answer <= 0;
            left_send <= 0;
            proc_send <= 0;
            right_send <= 0;
            sys_bank_req <= 0;

            if (mon_req) begin
                request_addr <= mon_addr[10:0];
                sent <= 0;
                timer <= 0;
                if (page == 4'h0) target <= TARGET_LEFT;
                else if (page == 4'h1 || page == 4'h4 || page == 4'h5) target <= TARGET_PROC;
                else if (page == 4'h2) target <= TARGET_RIGHT;
                else if (page == 4'h3 && sys_hit) target <= TARGET_SYS;
                else
                    answer <= 1'b1;
            end else if (target != TARGET_NONE) begin
                timer <= timer + 1'b1;
                if (!sent) begin
                    case (target)
                        TARGET_LEFT: if (left_idle) begin left_send <= 1'b1; sent <= 1'b1; end
                        TARGET_PROC: if (proc_idle) begin proc_send <= 1'b1; sent <= 1'b1; end
                        TARGET_RIGHT: if (right_idle) begin right_send <= 1'b1; sent <= 1'b1; end
                        default: if (sys_ready) begin
                            sys_bank_req <= 1'b1;
                            sys_bank_addr <= request_addr[3:0];
                            sent <= 1'b1;
                        end
                    endcase
                end else if ((target == TARGET_LEFT && left_done) || (target == TARGET_PROC && proc_done) ||
                             (target == TARGET_RIGHT && right_done) || (target == TARGET_SYS && sys_bank_ack)) begin
                    answer <= 1'b1;
                    target <= TARGET_NONE;
                end
                if (timer == 7'd95) begin
                    answer <= 1'b1;
                    target <= TARGET_NONE;
                end
            end
        end

    wire unused = request_addr[9];

    assign mon_ack = answer;
    assign mon_rdata = answer_data;

endmodule
