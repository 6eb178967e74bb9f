// Read bridge from clk_sys into one event domain, toggle request and acknowledge
module mdt_monitor_bridge #(
    parameter ADDR_BITS = 8
) (
    input  wire                  clk_sys,
    input  wire                  rst_sys,
    input  wire                  clk_domain,
    input  wire                  rst_domain,

    // system side, one request at a time and only while idle
    output wire                  idle,
    input  wire                  req,
    input  wire [ADDR_BITS-1:0]  addr,
    output wire                  ack,
    output wire [31:0]           data,

    // domain side
    input  wire                  domain_ready,
    output reg                   domain_req,
    output reg  [ADDR_BITS-1:0]  domain_addr,
    input  wire                  domain_ack,
    input  wire [31:0]           domain_data
);

    // Both halves are reset when either domain is, and leave reset in their own clock
    wire reset_any = rst_sys | rst_domain;
    reg [1:0] sys_reset_pipe;
    reg [1:0] domain_reset_pipe;

    always @(posedge clk_sys or posedge reset_any)
        if (reset_any) sys_reset_pipe <= 2'b11;
        else sys_reset_pipe <= {sys_reset_pipe[0], 1'b0};

    always @(posedge clk_domain or posedge reset_any)
        if (reset_any) domain_reset_pipe <= 2'b11;
        else domain_reset_pipe <= {domain_reset_pipe[0], 1'b0};

    wire sys_reset = sys_reset_pipe[1];
    wire domain_reset = domain_reset_pipe[1];

    reg                  req_toggle;
    reg                  ack_toggle;
    reg [31:0]           data_held;

    // System half
    reg [ADDR_BITS-1:0]  addr_held;
    reg [2:0]            ack_sync;

    always @(posedge clk_sys or posedge sys_reset)
        if (sys_reset) begin
            req_toggle <= 0;
            addr_held <= 0;
            ack_sync <= 0;
        end else begin
            ack_sync <= {ack_sync[1:0], ack_toggle};
            if (req) begin
                req_toggle <= ~req_toggle;
                addr_held <= addr;
            end
        end

    assign idle = !sys_reset && ack_sync[1] == req_toggle && ack_sync[2] == req_toggle;
    assign ack = ack_sync[1] != ack_sync[2];
    assign data = data_held;

    // Domain half
    reg [1:0]   req_sync;
    reg         busy;

    always @(posedge clk_domain or posedge domain_reset)
        if (domain_reset) begin
            req_sync <= 0;
            ack_toggle <= 0;
            busy <= 0;
            data_held <= 0;
            domain_req <= 0;
            domain_addr <= 0;
        end else begin
            req_sync <= {req_sync[0], req_toggle};
            domain_req <= 0;
            if (!busy && domain_ready && req_sync[1] != ack_toggle) begin
                busy <= 1'b1;
                domain_req <= 1'b1;
                domain_addr <= addr_held;
            end
            if (domain_ack) begin
                busy <= 0;
                data_held <= domain_data;
                ack_toggle <= ~ack_toggle;
            end
        end

endmodule
