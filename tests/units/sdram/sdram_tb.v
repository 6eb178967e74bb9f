`timescale 1ns/1ps
module tb;
    reg clk = 0, rst = 1;
    always #5 clk = ~clk;
    wire mem_ready, mem_ack, mem_rvalid; wire [31:0] mem_rdata;
    reg mem_req = 0, mem_we = 0; reg [21:0] mem_addr = 0; reg [31:0] mem_wdata = 0;
    wire sdram_clk, cke, cs_n, ras_n, cas_n, we_n; wire [1:0] ba, dqm; wire [11:0] a; wire [15:0] dq;
    mdt_sdram dut(.clk_sys(clk), .rst_sys(rst), .mem_ready(mem_ready), .mem_req(mem_req), .mem_we(mem_we),
        .mem_addr(mem_addr), .mem_wdata(mem_wdata), .mem_ack(mem_ack), .mem_rvalid(mem_rvalid), .mem_rdata(mem_rdata),
        .sdram_clk(sdram_clk), .sdram_cke(cke), .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n),
        .sdram_we_n(we_n), .sdram_ba(ba), .sdram_a(a), .sdram_dqm(dqm), .sdram_dq(dq));
    wire chip_cs_n;
    sdram_model chip(.clk(sdram_clk), .cke(cke), .cs_n(chip_cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
        .ba(ba), .a(a), .dqm(dqm), .dq(dq));

`ifdef PLANT_FAULT
    // Planted fault: the 20th refresh command never reaches the chip
    integer refresh_commands = 0;
    wire refresh = !cs_n && !ras_n && !cas_n && we_n;
    always @(posedge sdram_clk) if (refresh) refresh_commands = refresh_commands + 1;
    assign chip_cs_n = cs_n | (refresh && refresh_commands == 19);
`else
    assign chip_cs_n = cs_n;
`endif

    // reference memory of the test addresses
    reg [31:0] ref_mem [0:65535];
    reg [31:0] expect_q [0:4095];
    integer head = 0, tail = 0, errors = 0, reads = 0, n, k;
    always @(posedge clk) if (mem_rvalid) begin
        if (tail == head) begin errors = errors + 1; $display("FAIL unexpected read data"); end
        else begin
            if (mem_rdata !== expect_q[tail % 4096]) begin
                errors = errors + 1;
                if (errors < 10) $display("FAIL read %h expected %h at %0t", mem_rdata, expect_q[tail % 4096], $time);
            end
            tail = tail + 1; reads = reads + 1;
        end
    end

    // addresses within rows 0 to 63 of the model: row bits 15:10 of the word address
    function [21:0] test_addr(input [15:0] i);
        test_addr = {6'd0, i};
    endfunction

    task access(input we, input [15:0] i, input [31:0] d);
        begin
            mem_req <= 1; mem_we <= we; mem_addr <= test_addr(i); mem_wdata <= d;
            @(posedge clk);
            while (!mem_ack) @(posedge clk);
            if (we) ref_mem[i] = d;
            else begin expect_q[head % 4096] = ref_mem[i]; head = head + 1; end
            mem_req <= 0;
        end
    endtask

    // No request is taken while the controller is in reset or initializing
    always @(posedge clk)
        if (mem_ack && (rst || !mem_ready)) begin errors = errors + 1; $display("FAIL request taken while not ready"); end

    // Board trace of the read path at 6.7 ps/mm
    integer trace_mm;
    reg board = 0;

    integer t_start, t_end;
    reg [15:0] r;
    initial begin
        for (n = 0; n < 65536; n = n + 1) ref_mem[n] = 32'hxxxxxxxx;
        if ($value$plusargs("trace_mm=%d", trace_mm)) begin
            board = 1;
            chip.flight = trace_mm * 67 / 10;
        end
        #1;
        $display("board trace %0d ps, read data turn %0d ps and are valid %0d ps after the SDRAM clock edge",
                 chip.flight, chip.T_OH + chip.dq_early, chip.T_AC + chip.dq_late);
        #100 rst = 0;
        wait (mem_ready);
        $display("ready at %0t ns", $time);
        // streaming write of 256 words along one row, then read back
        t_start = $time;
        for (n = 0; n < 256; n = n + 1) access(1, n, $random);
        t_end = $time;
        $display("256 sequential writes: %0d ns, %0.2f cycles per word", t_end - t_start, (t_end - t_start) / 2560.0);
        t_start = $time;
        for (n = 0; n < 256; n = n + 1) access(0, n, 0);
        t_end = $time;
        $display("256 sequential reads: %0d ns, %0.2f cycles per word", t_end - t_start, (t_end - t_start) / 2560.0);
        // Readouts of 256 words as the spy port makes them, a READ every third
        // cycle, with gaps that move the refresh through them
        for (n = 0; n < 256; n = n + 1) access(1, 16'h2000 + n, $random);
        for (k = 0; k < 16; k = k + 1) begin
            for (n = 0; n < 256; n = n + 1) begin
                access(0, 16'h2000 + n, 0);
                @(posedge clk);
            end
            repeat (37 * k) @(posedge clk);
        end
        $display("readouts done, %0d reads, %0d refreshes", head, chip.refreshes);
        // The runs with board delays end here
        if (!board) begin
            // random mix over rows and banks, long enough for many refreshes
            for (n = 0; n < 4096; n = n + 1) begin
                r = $random;
                if (ref_mem[r] === 32'hxxxxxxxx || ($random & 1)) access(1, r, $random);
                else access(0, r, 0);
            end
            // sequential stream across row and bank ends
            for (n = 1000; n < 3100; n = n + 1) access(1, n, n * 7);
            for (n = 1000; n < 3100; n = n + 1) access(0, n, 0);
            // Reset alone in mid-traffic. The two writes taken just before it may be
            // lost, and the write after it is requested from the first cycle after
            // the reset ends and must wait for mem_ready. The chip keeps its data.
            for (n = 0; n < 20; n = n + 1) access(1, 4000 + n, 32'h5EED0000 + n);
            ref_mem[4018] = 32'hxxxxxxxx;
            ref_mem[4019] = 32'hxxxxxxxx;
            rst <= 1;
            chip.reset_window = 1;
            repeat (5) @(posedge clk);
            rst <= 0;
            t_end = $time;
            access(1, 4020, 32'h5EED0014);
            chip.reset_window = 0;
            $display("write after the reset taken %0d ns after the reset", $time - t_end);
            for (n = 21; n < 40; n = n + 1) access(1, 4000 + n, 32'h5EED0000 + n);
            for (n = 4000; n < 4040; n = n + 1) if (ref_mem[n] !== 32'hxxxxxxxx) access(0, n, 0);
            for (n = 1000; n < 1100; n = n + 1) access(0, n, 0);
        end

        repeat (20) @(posedge clk);
        $display("reads %0d, model errors %0d, refreshes %0d, longest refresh gap %0d ns", reads, chip.errors, chip.refreshes, chip.max_refresh_gap / 1000);
        if (head != tail) begin errors = errors + 1; $display("FAIL %0d reads missing", head - tail); end
        if (chip.max_refresh_gap > 15600000) begin errors = errors + 1; $display("FAIL refresh gap"); end
        if (chip.errors != 0) $display("FAIL %0d timing or protocol errors in the SDRAM model", chip.errors);
        if (errors == 0 && chip.errors == 0) $display("PASS"); else $display("FAILED");
        $finish;
    end
endmodule
