// Pretrigger frame receiver: K27.7, nine bytes, CRC-8 and bcid check
module mdt_trigger_frame_rx #(
    parameter RX_LATENCY = 0,
    parameter RELEASE_UI = 0,       // from the K27.7 at the pins to the release, UI
    parameter GRID_UI    = 0        // shift of the segment grid, UI mod 10
) (
    input  wire         clk_lane,
    input  wire         rst_lane,
    input  wire [8:0]   lane_time,      // free-running clk_lane cycle count
    input  wire [2:0]   lane_phase,     // clk_lane cycle count mod 5

    input  wire         chr_valid,
    input  wire [7:0]   chr_data,
    input  wire         chr_k,
    input  wire         chr_code_err,
    input  wire         chr_disp_err,
    input  wire [1:0]   chr_start,
    input  wire         aligned,
    input  wire [1:0]   pin_ui,         // delay from the pin to the IDDRX2F sampling edge, whole UI

    // segment grid, UI mod 10 of the latest character start at the pins plus GRID_UI
    output reg  [3:0]   grid_phase,

    // slope known with byte 4, before the CRC is checked
    output wire         slope_valid,
    output wire [15:0]  slope,

    // frame end, one pulse each
    output reg          frame_ok,
    output reg          frame_bad,
    output wire [11:0]  frame_bcid,
    output wire [7:0]   frame_region,
    output reg  [8:0]   frame_release,  // clk_lane cycle of the release, mod 512

    output reg          code_err
);

localparam [7:0] K27_7 = 8'hFB;

function [7:0] crc8_next;
    input [7:0] crc;
    input [7:0] data;
    integer i;
    reg [7:0] c;
    begin
        c = crc ^ data;
        for (i = 0; i < 8; i = i + 1)
            c = c[7] ? ((c << 1) ^ 8'h07) : (c << 1);
        crc8_next = c;
    end
endfunction

// Release of a frame whose K27.7 is this character, in UI mod 2048: the
// IDDRX2F word grid moved back by the receiver latency and by the input delay
// to the pin, plus RELEASE_UI. The constant parts are folded into one offset,
// so a single adder remains.
localparam integer RELEASE_SUM  = (RELEASE_UI - 4 * RX_LATENCY + 2048) % 2048;
localparam [10:0]  RELEASE_BASE = RELEASE_SUM[10:0];

reg  [10:0] release_offset;
always @(*) begin
    case (pin_ui)
        2'd0:    release_offset = RELEASE_BASE;
        2'd1:    release_offset = RELEASE_BASE - 11'd1;
        2'd2:    release_offset = RELEASE_BASE - 11'd2;
        default: release_offset = RELEASE_BASE - 11'd3;
    endcase
end

// the position within the cycle follows from the grid
/* verilator lint_off UNUSEDSIGNAL */
wire [10:0] chr_release = {lane_time, chr_start} + release_offset;
/* verilator lint_on UNUSEDSIGNAL */

// Grid of this character at the pins, (4 c + chr_start - pin_ui) mod 10 with c
// the clk_lane phase mod 5 of its capture, shifted by GRID_UI
localparam [3:0]  LATENCY_MOD5 = RX_LATENCY % 5;
localparam integer GRID_START   = GRID_UI % 10;
localparam [4:0]  GRID_SHIFT   = GRID_START[4:0];

wire [3:0] phase_sum     = {1'b0, lane_phase} + 4'd5 - LATENCY_MOD5;
wire [2:0] phase_wrap    = phase_sum[2:0] - 3'd5;
// compares against constants are written out in gates, to avoid carry chains
wire       phase_over    = phase_sum[3] || (phase_sum[2] && (phase_sum[1] || phase_sum[0]));
wire [2:0] capture_phase = phase_over ? phase_wrap : phase_sum[2:0];
wire [4:0] sample20 = {capture_phase, 2'b00} + {3'b000, chr_start};
wire [4:0] phase20  = (sample20 >= {3'b000, pin_ui}) ? sample20 - {3'b000, pin_ui}
                                                     : sample20 + 5'd20 - {3'b000, pin_ui};
wire [3:0] phase10  = (phase20[4] || (phase20[3] && (phase20[2] || phase20[1]))) ? phase20[3:0] - 4'd10 : phase20[3:0];
wire [4:0] grid_sum = {1'b0, phase10} + GRID_SHIFT;
wire [3:0] chr_grid = (grid_sum[4] || (grid_sum[3] && (grid_sum[2] || grid_sum[1]))) ? grid_sum[3:0] - 4'd10
                                                                             : grid_sum[3:0];

// The grid is kept through a loss of alignment and through rst_lane, so the
// idles of the segment lanes go on until the receiver finds the characters
// again. It starts from configuration as if the pretrigger grid were 0.
/* verilator lint_off PROCASSINIT */
initial grid_phase = GRID_START[3:0];
/* verilator lint_on PROCASSINIT */

always @(posedge clk_lane)
    if (chr_valid && aligned && !rst_lane)
        grid_phase <= chr_grid;

// bcid above 3563, compared bit by bit so that it needs no carry chain
function above_orbit;
    input [11:0] x;
    reg   [11:0] k;
    integer i;
    begin
        k = 12'd3563;
        above_orbit = 1'b0;
        for (i = 0; i < 12; i = i + 1)
            above_orbit = k[i] ? (x[i] & above_orbit) : (x[i] | above_orbit);
    end
endfunction

// frame assembly
reg        in_frame;
reg [3:0]  byte_count;
reg [39:0] head;
reg [7:0]  crc;

wire       good_char = chr_valid && aligned && !chr_code_err && !chr_disp_err;
wire       sof = good_char && chr_k && chr_data == K27_7;
wire [39:0] head_next = {head[31:0], chr_data};

assign frame_bcid   = head[39:28];
assign frame_region = head[27:20];

// The slope goes to the setup in the cycle its last byte is in, and stays in
// the head until byte 0 of the lane's next frame. The character is not judged
// here, to keep the checks out of the setup's take. A bad one ends the frame
// with frame_bad, which drops the setup's item, and rst_lane resets the setup.
assign slope_valid = in_frame && chr_valid && byte_count == 4'd4;
assign slope       = slope_valid ? head_next[19:4] : head[19:4];

always @(posedge clk_lane) begin
    frame_ok    <= 1'b0;
    frame_bad   <= 1'b0;
    code_err    <= chr_valid && aligned && (chr_code_err || chr_disp_err);

    if (rst_lane) begin
        in_frame    <= 1'b0;
        byte_count  <= 4'd0;
        head        <= 40'd0;
        crc         <= 8'd0;
        frame_release <= 9'd0;
    end else if (sof) begin
        // a new K27.7 cuts short any frame in progress
        frame_bad   <= in_frame;
        in_frame    <= 1'b1;
        byte_count  <= 4'd0;
        crc         <= 8'd0;
        frame_release <= chr_release[10:2];
    end else if (in_frame && chr_valid) begin
        if (!good_char || chr_k) begin
            in_frame  <= 1'b0;
            frame_bad <= 1'b1;
        end else if (byte_count == 4'd8) begin
            in_frame <= 1'b0;
            if (crc == chr_data && !above_orbit(head[39:28]))
                frame_ok <= 1'b1;
            else
                frame_bad <= 1'b1;
        end else begin
            byte_count <= byte_count + 4'd1;
            crc        <= crc8_next(crc, chr_data);
            if (!byte_count[3] && !(byte_count[2] && (byte_count[1] || byte_count[0])))
                head <= head_next;
        end
    end else if (!aligned) begin
        in_frame  <= 1'b0;
        frame_bad <= in_frame;
    end
end

endmodule
