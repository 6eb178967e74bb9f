// Crossings between the register file and the processing domain.
// The processing side asks for a copy of the configuration over and over through a
// toggle handshake, and raises cfg_valid after the first copy that follows a reset.
// Swap requests are levels derived from that copy and the current bank, acknowledges
// come back as toggles, and a second handshake reads processing-side status.
module mdt_regs_proc (
    input  wire         clk_sys,
    input  wire         rst_sys,
    input  wire         clk_proc,
    input  wire         rst_proc,

    // system side
    input  wire [11:0]  sys_pt_latency,
    input  wire [5:0]   sys_lookback,
    input  wire [4:0]   sys_deadline,
    input  wire [10:0]  sys_window,
    input  wire [12:0]  sys_road,
    input  wire [3:0]   sys_active,
    input  wire [3:0]   sys_pending,
    output wire [3:0]   sys_swap_done,      // pulse per set, clk_sys
    output wire         sys_alive,
    output wire         sys_cfg_valid,
    input  wire         sys_status_req,     // pulse, only while sys_status_idle
    output wire         sys_status_idle,
    output wire         sys_status_ack,     // pulse
    output wire [31:0]  sys_status_data,

    // processing side
    output reg          cfg_valid,
    output reg  [11:0]  cfg_pt_latency,
    output reg  [5:0]   cfg_lookback,
    output reg  [4:0]   cfg_deadline,
    output reg  [10:0]  cfg_window,
    output reg  [12:0]  cfg_road,
    output reg  [3:0]   cfg_bank,
    output wire [3:0]   swap_req,
    input  wire [3:0]   swap_ack,
    input  wire [3:0]   bank
);

    // Both halves are reset when either domain is, and leave reset in their own clock
    wire reset_any = rst_sys | rst_proc;
    reg [1:0] sys_reset_pipe;
    reg [1:0] proc_reset_pipe;

    always @(posedge clk_sys or posedge reset_any)
        if (reset_any) sys_reset_pipe <= 2'b11;
        else sys_reset_pipe <= {sys_reset_pipe[0], 1'b0};

    always @(posedge clk_proc or posedge reset_any)
        if (reset_any) proc_reset_pipe <= 2'b11;
        else proc_reset_pipe <= {proc_reset_pipe[0], 1'b0};

    wire sys_reset = sys_reset_pipe[1];
    wire proc_reset = proc_reset_pipe[1];

    // Configuration copy, system half
    reg        copy_req;
    reg [1:0]  copy_req_sync;
    reg        copy_ack;
    reg [1:0]  copy_ack_sync;
    reg [54:0] snapshot;

    always @(posedge clk_sys or posedge sys_reset)
        if (sys_reset) begin
            copy_req_sync <= 0;
            copy_ack <= 0;
            snapshot <= 0;
        end else begin
            copy_req_sync <= {copy_req_sync[0], copy_req};
            if (copy_req_sync[1] != copy_ack) begin
                snapshot <= {sys_road, sys_pending, sys_active, sys_window, sys_deadline, sys_lookback, sys_pt_latency};
                copy_ack <= copy_req_sync[1];
            end
        end

    // Configuration copy, processing half
    reg        copy_started;
    reg [3:0]  pending;
    reg [1:0]  valid_age;

    always @(posedge clk_proc or posedge proc_reset)
        if (proc_reset) begin
            copy_ack_sync <= 0;
            copy_req <= 0;
            copy_started <= 0;
            cfg_valid <= 0;
            cfg_pt_latency <= 12'd60;
            cfg_lookback <= 6'd24;
            cfg_deadline <= 5'd26;
            cfg_window <= 11'd1088;
            cfg_road <= 13'd4000;
            cfg_bank <= 0;
            pending <= 0;
            valid_age <= 0;
        end else begin
            copy_ack_sync <= {copy_ack_sync[0], copy_ack};
            if (!copy_started) begin
                copy_req <= 1'b1;
                copy_started <= 1'b1;
            end else if (copy_ack_sync[1] == copy_req) begin
                {cfg_road, pending, cfg_bank, cfg_window, cfg_deadline, cfg_lookback, cfg_pt_latency} <= snapshot;
                cfg_valid <= 1'b1;
                copy_req <= ~copy_req;
            end
            if (cfg_valid && valid_age != 2'd3) valid_age <= valid_age + 1'b1;
        end

    // A set is requested while the system side has a swap pending and the copied
    // active bank still equals the processing bank. swap_req falls as soon as bank
    // flips, and stays low for the first cycles after cfg_valid rises so the
    // processing side can load bank from cfg_bank first.
    assign swap_req = (valid_age == 2'd3) ? (pending & ~(cfg_bank ^ bank)) : 4'd0;

    // Swap acknowledges
    reg [3:0] ack_toggle;
    reg [3:0] ack_meta, ack_sync, ack_last;

    always @(posedge clk_proc or posedge proc_reset)
        if (proc_reset) ack_toggle <= 0;
        else ack_toggle <= ack_toggle ^ swap_ack;

    always @(posedge clk_sys or posedge sys_reset)
        if (sys_reset) begin
            ack_meta <= 0;
            ack_sync <= 0;
            ack_last <= 0;
        end else begin
            ack_meta <= ack_toggle;
            ack_sync <= ack_meta;
            ack_last <= ack_sync;
        end

    assign sys_swap_done = ack_sync ^ ack_last;

    // Clock detector: a processing counter bit must change within 32 system cycles
    reg [2:0] beat;
    reg [2:0] beat_sync;
    reg [4:0] beat_timer;
    reg       beat_seen;

    always @(posedge clk_proc or posedge proc_reset)
        if (proc_reset) beat <= 0;
        else beat <= beat + 1'b1;

    always @(posedge clk_sys or posedge sys_reset)
        if (sys_reset) begin
            beat_sync <= 0;
            beat_timer <= 0;
            beat_seen <= 0;
        end else begin
            beat_sync <= {beat_sync[1:0], beat[2]};
            if (beat_sync[2] != beat_sync[1]) begin
                beat_timer <= 0;
                beat_seen <= 1'b1;
            end else if (beat_timer == 5'd31)
                beat_seen <= 0;
            else
                beat_timer <= beat_timer + 1'b1;
        end

    reg [1:0] valid_sync;

    always @(posedge clk_sys or posedge sys_reset)
        if (sys_reset) valid_sync <= 0;
        else valid_sync <= {valid_sync[0], cfg_valid};

    assign sys_cfg_valid = valid_sync[1];
    assign sys_alive = beat_seen && valid_sync[1];

    // Status read bridge
    reg        status_req;
    reg [1:0]  status_ack_sync;
    reg        status_ack_last;
    reg [1:0]  status_req_sync;
    reg        status_ack;
    reg [31:0] status_word;

    always @(posedge clk_sys or posedge sys_reset)
        if (sys_reset) begin
            status_req <= 0;
            status_ack_sync <= 0;
            status_ack_last <= 0;
        end else begin
            if (sys_status_req) status_req <= ~status_req;
            status_ack_sync <= {status_ack_sync[0], status_ack};
            status_ack_last <= status_ack_sync[1];
        end

    always @(posedge clk_proc or posedge proc_reset)
        if (proc_reset) begin
            status_req_sync <= 0;
            status_ack <= 0;
            status_word <= 0;
        end else begin
            status_req_sync <= {status_req_sync[0], status_req};
            if (status_req_sync[1] != status_ack) begin
                status_word <= {23'd0, cfg_valid, swap_req, bank};
                status_ack <= status_req_sync[1];
            end
        end

    assign sys_status_idle = !sys_reset && status_ack_sync[1] == status_req && status_ack_last == status_req;
    assign sys_status_ack = status_ack_sync[1] != status_ack_last;
    assign sys_status_data = status_word;

endmodule
