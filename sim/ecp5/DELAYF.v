// Behavioural model of the ECP5 input delay with dynamic tap control
`timescale 1ps/1ps

// Power-up values stand in for the reset at configuration.
// verilator lint_off PROCASSINIT
// Cell parameters the model ignores are kept so device instances elaborate.
// verilator lint_off UNUSEDPARAM
// Delays are computed at run time from taps or the measured reference.
// verilator lint_off ZERODLY
module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z = 1'b0,
    output wire CFLAG
);

    localparam integer TAP_PS = 25;
    localparam integer TAPS = 128;

    integer tap = DEL_VALUE;

    // LOADN low returns to DEL_VALUE. A rising MOVE steps one tap, up for
    // DIRECTION low and down for DIRECTION high, and stops at either end.
    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            tap <= DEL_VALUE;
        else if (!DIRECTION && tap < TAPS - 1)
            tap <= tap + 1;
        else if (DIRECTION && tap > 0)
            tap <= tap - 1;
    end

    assign CFLAG = DIRECTION ? (tap == 0) : (tap == TAPS - 1);

    // Transport delay through a queue of pending edges, because an
    // intra-assignment delay is not a transport delay in Verilator.
    localparam integer QUEUE = 64;

    realtime due [0:QUEUE-1];
    reg      value [0:QUEUE-1];
    integer  head = 0;
    integer  tail = 0;
    realtime last_due = 0.0;

    always @(A) begin
        last_due = $realtime + tap * TAP_PS > last_due ? $realtime + tap * TAP_PS : last_due;
        due[head] = last_due;
        value[head] = A;
        head = (head + 1) % QUEUE;
    end

    always begin
        wait (head != tail);
        if (due[tail] > $realtime)
            #(due[tail] - $realtime);
        Z = value[tail];
        tail = (tail + 1) % QUEUE;
    end

endmodule
