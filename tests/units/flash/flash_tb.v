`timescale 1ns/1ps
module tb;
    reg clk = 0, rst = 1; always #5 clk = ~clk;
    reg cmd_valid = 0, cmd_last = 0; reg [7:0] cmd_byte = 0;
    wire cmd_ready, rsp_valid; wire [7:0] rsp_byte;
    wire csn, mosi; reg miso = 0;
    mdt_flash dut(.clk_sys(clk), .rst_sys(rst), .cmd_valid(cmd_valid), .cmd_byte(cmd_byte), .cmd_last(cmd_last),
        .cmd_ready(cmd_ready), .rsp_valid(rsp_valid), .rsp_byte(rsp_byte), .flash_csn(csn), .flash_mosi(mosi), .flash_miso(miso));
    reg sck_pin = 1'b0;
    wire sck = sck_pin;
    // flash model, mode 0
    reg [7:0] in_byte, out_byte, command; reg [2:0] bit_n; integer byte_n; reg [23:0] address;
    integer errors = 0;
    time last_fall, last_rise;
    always @(negedge csn) begin bit_n = 0; byte_n = 0; out_byte = 8'hFF; end
    always @(posedge sck) if (!csn) begin
        if ($time - last_fall < 15) begin errors = errors + 1; $display("FAIL sck high too soon"); end
        last_rise = $time;
        in_byte = {in_byte[6:0], mosi};
        bit_n = bit_n + 1;
        if (bit_n == 0) begin
            if (byte_n == 0) command = in_byte;
            else if (byte_n <= 3) address = {address[15:0], in_byte};
            byte_n = byte_n + 1;
            if (command == 8'h9F) out_byte = (byte_n == 1) ? 8'hEF : (byte_n == 2) ? 8'h40 : 8'h18;
            else if (command == 8'h03 && byte_n >= 4) begin out_byte = address[7:0] + (byte_n - 4); end
            else out_byte = 8'hFF;
        end
    end
    always @(negedge sck) if (!csn) begin last_fall = $time; #7 miso = out_byte[7 - bit_n]; end
    always @(negedge csn) #7 miso = 1'bx;

    reg [7:0] got [0:15]; integer n_got = 0;
    always @(posedge clk) if (rst && rsp_valid) begin errors = errors + 1; $display("FAIL response in reset"); end
    integer responses = 0;
    always @(posedge clk) if (rsp_valid) begin
        got[n_got] = rsp_byte;
`ifdef PLANT_FAULT
        // Planted fault: bit 0 of the second data byte read is lost
        if (responses == 9) got[n_got] = rsp_byte & 8'hFE;
`endif
        n_got = n_got + 1;
        responses = responses + 1;
    end
    task send(input [7:0] b, input l);
        begin
            @(posedge clk); while (!cmd_ready) @(posedge clk);
            cmd_valid <= 1; cmd_byte <= b; cmd_last <= l;
            @(posedge clk); cmd_valid <= 0;
        end
    endtask
    integer i;
    initial begin
        last_fall = 0;
        #50 rst = 0;
        send(8'h9F, 0); send(0, 0); send(0, 0); send(0, 1);
        wait (n_got == 4); #200;
        $display("id %h %h %h", got[1], got[2], got[3]);
        if ({got[1], got[2], got[3]} !== 24'hEF4018) begin errors = errors + 1; $display("FAIL id"); end
        if (csn !== 1) begin errors = errors + 1; $display("FAIL csn not released"); end
        n_got = 0;
        send(8'h03, 0); send(8'h12, 0); send(8'h34, 0); send(8'h56, 0);
        for (i = 0; i < 4; i = i + 1) send(0, i == 3);
        wait (n_got == 8); #200;
        for (i = 0; i < 4; i = i + 1) if (got[4 + i] !== 8'h56 + i) begin errors = errors + 1; $display("FAIL data %0d %h", i, got[4+i]); end

        // Reset alone in the middle of a read, then the identification from the
        // first cycle after the reset ends
        n_got = 0;
        send(8'h03, 0); send(8'h00, 0);
        repeat (3) @(posedge clk);
        rst <= 1;
        repeat (4) @(posedge clk);
        if (csn !== 1) begin errors = errors + 1; $display("FAIL csn low in reset"); end
        rst <= 0;
        n_got = 0;
        cmd_valid <= 1; cmd_byte <= 8'h9F; cmd_last <= 0;
        @(posedge clk);
        while (!cmd_ready) @(posedge clk);
        cmd_valid <= 0;
        send(0, 0); send(0, 0); send(0, 1);
        wait (n_got == 4); #200;
        $display("id after the reset %h %h %h", got[1], got[2], got[3]);
        if ({got[1], got[2], got[3]} !== 24'hEF4018) begin errors = errors + 1; $display("FAIL id after the reset"); end
        if (csn !== 1) begin errors = errors + 1; $display("FAIL csn not released after the reset"); end

        if (errors == 0) $display("PASS"); else $display("FAILED");
        $finish;
    end
endmodule

// Configuration clock access of the ECP5, driving the testbench's clock pin in
// place of the device's dedicated MCLK pin
module USRMCLK (
    input wire USRMCLKI,
    input wire USRMCLKTS
);
    always @* tb.sck_pin = USRMCLKTS ? 1'bz : USRMCLKI;
endmodule
