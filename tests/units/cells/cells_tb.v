`timescale 1ns/1ps
module tb;
    reg clk_a = 0, clk_b = 0;
    always #5 clk_a = ~clk_a;
    always #3.7 clk_b = ~clk_b;

    reg we = 0, re = 0;
    reg [9:0] write_address = 0, read_address = 0;
    reg [35:0] write_data = 0;
    reg [17:0] x = 0, y = 0;
    wire [35:0] wide_rtl, wide_gate, signed_rtl, signed_gate, unsigned_rtl, unsigned_gate, mixed_rtl, mixed_gate;
    wire [17:0] table_rtl, table_gate, host_rtl, host_gate;
    wire [8:0] narrow_rtl, narrow_gate, narrow_host_rtl, narrow_host_gate;

    cells_dut rtl (clk_a, clk_b, we, write_address, write_data, re, read_address, wide_rtl, table_rtl, host_rtl,
        narrow_rtl, narrow_host_rtl, x, y, signed_rtl, unsigned_rtl, mixed_rtl);
    cells_dut_gate gate (clk_a, clk_b, we, write_address, write_data, re, read_address, wide_gate, table_gate,
        host_gate, narrow_gate, narrow_host_gate, x, y, signed_gate, unsigned_gate, mixed_gate);

    wire [35:0] wide_seen;
`ifdef PLANT_FAULT
    // Planted fault: bit 20 of the 36-bit read is stuck at zero
    assign wide_seen = wide_gate & ~(36'd1 << 20);
`else
    assign wide_seen = wide_gate;
`endif

    // The RTL read register is unknown until its first read, the EBR output is zero
    integer errors = 0, cycles = 0, comparing = 0;
    always @(negedge clk_b) if (comparing) begin
        cycles = cycles + 1;
        if ((wide_seen !== wide_rtl && ^wide_rtl !== 1'bx) || table_gate !== table_rtl || narrow_gate !== narrow_rtl) begin
            errors = errors + 1;
            if (errors < 10) $display("FAIL read %h %h, %h %h, %h %h at %0t", wide_rtl, wide_seen,
                                      table_rtl, table_gate, narrow_rtl, narrow_gate, $time);
        end
    end
    always @(negedge clk_a) if (comparing) begin
        if (host_gate !== host_rtl || narrow_host_gate !== narrow_host_rtl) begin
            errors = errors + 1;
            if (errors < 10) $display("FAIL host read %h %h, %h %h at %0t", host_rtl, host_gate,
                                      narrow_host_rtl, narrow_host_gate, $time);
        end
        if (signed_gate !== signed_rtl || unsigned_gate !== unsigned_rtl || mixed_gate !== mixed_rtl) begin
            errors = errors + 1;
            if (errors < 10) $display("FAIL product of %h and %h at %0t", x, y, $time);
        end
    end

    integer i;
    initial begin
        // Every address written once, so the RTL memories hold no X
        for (i = 0; i < 2048; i = i + 1) begin
            @(posedge clk_a); #1;
            we = 1; write_address = i[10:1]; read_address = i[0]; write_data = {$random, $random};
        end
        @(posedge clk_a); #1 we = 0;
        repeat (5) @(posedge clk_b);
        comparing = 1;

        // Random traffic, half the reads on the address being written
        for (i = 0; i < 20000; i = i + 1) begin
            @(posedge clk_a); #1;
            we = $random; write_address = $random; write_data = {$random, $random};
            x = $random; y = $random;
            re = $random; read_address = ($random & 1) ? write_address : $random;
        end
        $display("%0d read cycles compared, %0d errors", cycles, errors);
        if (errors == 0) $display("PASS"); else $display("FAILED %0d", errors);
        $finish;
    end
endmodule
