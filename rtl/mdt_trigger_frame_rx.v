// Pretrigger frame receiver: K27.7, nine bytes, CRC-8 and bcid check
module mdt_trigger_frame_rx #(
    parameter RX_LATENCY = 0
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

    // character grid, UI mod 10 of the latest character start at the pins
    output reg  [3:0]   grid_phase,

    // slope known after byte 4, before the CRC is checked
    output reg          slope_valid,
    output wire [15:0]  slope,

    // frame end, one pulse each
    output reg          frame_ok,
    output reg          frame_bad,
    output wire [11:0]  frame_bcid,
    output wire [7:0]   frame_region,
    output reg  [10:0]  frame_stamp,    // UI of the K27.7 first bit, mod 2048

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

// Stamp of this character at the pins, in UI. The IDDRX2F word grid is moved
// back by the input delay, so stamps and grid count from the pin.
wire [8:0]  capture_time = lane_time - RX_LATENCY[8:0];
wire [10:0] chr_stamp    = {capture_time, chr_start} - {9'd0, pin_ui};

localparam [3:0] LATENCY_MOD5 = RX_LATENCY % 5;
wire [3:0] phase_sum     = {1'b0, lane_phase} + 4'd5 - LATENCY_MOD5;
wire [2:0] phase_wrap    = phase_sum[2:0] - 3'd5;
wire [2:0] capture_phase = (phase_sum >= 4'd5) ? phase_wrap : phase_sum[2:0];

wire [4:0] sample20 = {capture_phase, 2'b00} + {3'b000, chr_start};
wire [4:0] phase20  = (sample20 >= {3'b000, pin_ui}) ? sample20 - {3'b000, pin_ui}
                                                     : sample20 + 5'd20 - {3'b000, pin_ui};
wire [3:0] phase10  = (phase20 >= 5'd10) ? phase20[3:0] - 4'd10 : phase20[3:0];

// The grid is kept through a loss of alignment and through rst_lane, so the
// idles of the segment lanes go on until the receiver finds the characters
// again. It starts at 0 from configuration.
/* verilator lint_off PROCASSINIT */
initial grid_phase = 4'd0;
/* verilator lint_on PROCASSINIT */

always @(posedge clk_lane)
    if (chr_valid && aligned && !rst_lane)
        grid_phase <= phase10;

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
assign slope        = head[19:4];

always @(posedge clk_lane) begin
    frame_ok    <= 1'b0;
    frame_bad   <= 1'b0;
    slope_valid <= 1'b0;
    code_err    <= chr_valid && aligned && (chr_code_err || chr_disp_err);

    if (rst_lane) begin
        in_frame    <= 1'b0;
        byte_count  <= 4'd0;
        head        <= 40'd0;
        crc         <= 8'd0;
        frame_stamp <= 11'd0;
    end else if (sof) begin
        // a new K27.7 cuts short any frame in progress
        frame_bad   <= in_frame;
        in_frame    <= 1'b1;
        byte_count  <= 4'd0;
        crc         <= 8'd0;
        frame_stamp <= chr_stamp;
    end else if (in_frame && chr_valid) begin
        if (!good_char || chr_k) begin
            in_frame  <= 1'b0;
            frame_bad <= 1'b1;
        end else if (byte_count == 4'd8) begin
            in_frame <= 1'b0;
            if (crc == chr_data && head[39:28] <= 12'd3563)
                frame_ok <= 1'b1;
            else
                frame_bad <= 1'b1;
        end else begin
            byte_count <= byte_count + 4'd1;
            crc        <= crc8_next(crc, chr_data);
            if (byte_count <= 4'd4)
                head <= head_next;
            if (byte_count == 4'd4)
                slope_valid <= 1'b1;
        end
    end else if (!aligned) begin
        in_frame  <= 1'b0;
        frame_bad <= in_frame;
    end
end

endmodule
