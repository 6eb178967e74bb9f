`timescale 1ns/1fs
// Spy record FIFO with the staged RAM write, under random traffic, resets of either side and write clock losses
module tb;

localparam WIDTH = 140;
localparam DEPTH_BITS = 9;
localparam DEPTH = 1 << DEPTH_BITS;
localparam QUEUE = 1024;

// run options
integer seed;
integer entries;            // entries to read back and check
real    write_mhz;
real    read_mhz;

// clocks, clk_proc and clk_sys of the board by default
reg  clk_write = 0;
reg  clk_read = 0;
reg  clocks_on = 0;
real write_half;
real read_half;

// A lost bunch clock stops clk_write high after its last rising edge, and it
// starts again with a falling edge when write_running is set
reg  write_running = 1;

initial begin
    wait (clocks_on);
    forever begin
        #(write_half);
        if (!write_running)
            wait (write_running);
        clk_write = ~clk_write;
    end
end

initial begin
    wait (clocks_on);
    #(read_half * 0.37);
    forever #(read_half) clk_read = ~clk_read;
end

reg              rst_write = 1;
reg              rst_read = 1;
reg              write = 0;
reg  [WIDTH-1:0] write_data = 0;
reg              read = 0;
wire             full;
wire             empty;
wire             read_resetting;
wire [WIDTH-1:0] read_data;

mdt_spy_fifo #(.WIDTH(WIDTH), .DEPTH_BITS(DEPTH_BITS), .WRITE_STAGE(1)) dut (
    .clk_write(clk_write), .rst_write(rst_write), .write(write), .write_data(write_data), .full(full),
    .clk_read(clk_read), .rst_read(rst_read), .read(read), .read_data(read_data), .empty(empty),
    .read_resetting(read_resetting));

integer errors = 0;
task fail(input [8*80-1:0] message);
    begin
        errors = errors + 1;
        if (errors < 30)
            $display("FAIL %0s at %0t", message, $time);
    end
endtask

function integer pick;
    input integer range;
    integer r;
    begin
        r = $random(seed) % range;
        pick = (r < 0) ? -r : r;
    end
endfunction

// Entries taken by the FIFO and not yet read, in order. Head and tail
// count from the start of the run and never wrap.
reg [WIDTH-1:0] queue [0:QUEUE-1];
integer queue_head = 0;
integer queue_tail = 0;
integer dropped = 0;

wire in_reset = rst_write | rst_read;

// A reset of either side empties the FIFO. Resets are applied between
// clock edges, so no transfer meets one in the same time step.
always @(posedge in_reset) begin
    dropped = dropped + queue_tail - queue_head;
    queue_head = queue_tail;
end

// Write traffic in phases of random rate, held on around resets
integer write_percent = 50;
integer write_phase = 0;
integer write_hold = 0;
integer word;

// Clock loss: stop_in counts the write edges to the stop edge, which always
// writes. The clock stops right after that edge.
integer stop_in = -1;
reg     stop_write = 0;

always @(posedge clk_write) begin
    if (write_phase == 0) begin
        write_phase = 200 + pick(2000);
        case (pick(5))
            0: write_percent = 5;
            1: write_percent = 30;
            2: write_percent = 60;
            3: write_percent = 90;
            default: write_percent = 100;
        endcase
    end
    write_phase = write_phase - 1;

    if (stop_in == 0) begin
        stop_write = write && !full;
        write_running = 0;
    end
    if (stop_in >= 0)
        stop_in = stop_in - 1;

    write <= in_reset || write_hold > 0 || stop_in == 0 || pick(100) < write_percent;
    for (word = 0; word < 5; word = word + 1)
        write_data[32 * word +: 32] <= $random(seed);
    if (write_hold > 0)
        write_hold = write_hold - 1;
end

// Write side checks
integer writes_taken = 0;
integer full_cycles = 0;
integer write_edges = 0;    // clk_write edges since both sides left reset

always @(posedge clk_write) begin
    if (in_reset) begin
        write_edges = 0;
        if (!full)
            fail("full low while a side is in reset");
    end else begin
        write_edges = write_edges + 1;
        if (write_edges == 3 && full)
            fail("full still high in the third cycle after a reset");
    end

    if (!full && queue_tail - queue_head >= DEPTH)
        fail("full low with every entry stored");
    if (full && queue_tail - queue_head == DEPTH)
        full_cycles = full_cycles + 1;

    if (write && !full && queue_tail - queue_head < DEPTH) begin
        queue[queue_tail % QUEUE] = write_data;
        queue_tail = queue_tail + 1;
        writes_taken = writes_taken + 1;
    end
end

// Read traffic, the same way
integer read_percent = 50;
integer read_phase = 0;
integer read_hold = 0;
reg     read_all = 0;

always @(posedge clk_read) begin
    if (read_phase == 0) begin
        read_phase = 200 + pick(2000);
        case (pick(5))
            0: read_percent = 5;
            1: read_percent = 30;
            2: read_percent = 60;
            3: read_percent = 90;
            default: read_percent = 100;
        endcase
    end
    read_phase = read_phase - 1;

    read <= in_reset || read_hold > 0 || read_all || pick(100) < read_percent;
    if (read_hold > 0)
        read_hold = read_hold - 1;
end

// Read side checks. The data of a read is compared at the next clk_read edge.
integer checked = 0;
integer empty_cycles = 0;
reg             check_pending = 0;
reg [WIDTH-1:0] expected;
reg [WIDTH-1:0] seen;

always @(posedge clk_read) begin
    if (check_pending) begin
        seen = read_data;
`ifdef PLANT_FAULT
        // Planted fault: bit 7 of the 3000th entry read is flipped at the read port
        if (checked == 2999)
            seen[7] = ~seen[7];
`endif
        if (seen !== expected) begin
            fail("read data differs from the entry written");
            if (errors < 30)
                $display("    entry %0d read %h, written %h", checked, seen, expected);
        end
        checked = checked + 1;
        check_pending = 0;
    end

    if (in_reset && !empty)
        fail("empty low while a side is in reset");
    if (!empty && queue_tail == queue_head)
        fail("empty low with nothing stored");
    if (empty && !in_reset && queue_tail == queue_head)
        empty_cycles = empty_cycles + 1;

    if (read && !empty && queue_tail != queue_head) begin
        expected = queue[queue_head % QUEUE];
        queue_head = queue_head + 1;
        check_pending = 1;
    end
end

// Resets, each applied a quarter cycle after an edge of its own clock
integer write_resets = 0;
integer read_resets = 0;

task write_reset(input integer cycles);
    begin
        @(posedge clk_write) #(write_half / 2);
        $display("write-side reset for %0d cycles after %0d entries, %0d stored",
                 cycles, checked, queue_tail - queue_head);
        rst_write = 1;
        write_resets = write_resets + 1;
        repeat (cycles) @(posedge clk_write);
        #(write_half / 2);
        rst_write = 0;
        write_hold = 8;
    end
endtask

task read_reset(input integer cycles);
    begin
        @(posedge clk_read) #(read_half / 2);
        $display("read-side reset for %0d cycles after %0d entries, %0d stored",
                 cycles, checked, queue_tail - queue_head);
        rst_read = 1;
        read_resets = read_resets + 1;
        repeat (cycles) @(posedge clk_read);
        #(read_half / 2);
        rst_read = 0;
        read_hold = 8;
    end
endtask

// Wait for entries in the FIFO, so that a reset meets stored data
task wait_stored;
    integer edges;
    begin
        edges = 0;
        while (queue_tail - queue_head < 64 && edges < 5000) begin
            @(posedge clk_write);
            edges = edges + 1;
        end
    end
endtask

// Loss of clk_write as the bunch PLL stops. The entry of the last edge is
// still staged for the RAM when the clock stops, and rst_write follows 50 to
// 75 ns later. The read side keeps reading and must never see that entry
// before it is in the RAM.
integer loss_writes = 0;
integer loss_read = 0;
integer loss_dropped = 0;

task clock_loss;
    real stop_at;
    real reset_after;
    real off_time;
    integer taken;
    begin
        // Drained first, so the entry of the stop edge is next in line
        read_all = 1;
        while (queue_tail - queue_head > 6) @(posedge clk_read);
        @(posedge clk_write) #(write_half / 2);
        stop_in = 1 + pick(24);
        wait (!write_running);
        stop_at = $realtime;
        loss_writes = loss_writes + stop_write;

        #1;
        taken = queue_tail;
        reset_after = 50.0 + pick(2501) / 100.0;
        #(reset_after - 1.0);
        if (queue_head == taken)
            loss_read = loss_read + 1;
        loss_dropped = loss_dropped + taken - queue_head;
        rst_write = 1;
        $display("clock loss after %0d entries, %0d not read, write-side reset %0.2f ns after the stop at %0t",
                 checked, taken - queue_head, reset_after, stop_at);

        // Restart at a random phase, release three to five edges later
        off_time = 100.0 + pick(3000) + pick(1000) / 1000.0;
        #(off_time);
        write_running = 1;
        repeat (3 + pick(3)) @(posedge clk_write);
        #(write_half / 2);
        rst_write = 0;
        write_hold = 8;
        read_hold = 8;
        read_all = 0;
    end
endtask

integer step;
integer losses;
integer target;
real limit;

initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("entries=%d", entries)) entries = 20000;
    if (!$value$plusargs("write_mhz=%f", write_mhz)) write_mhz = 80.158;
    if (!$value$plusargs("read_mhz=%f", read_mhz)) read_mhz = 100.0;
    $timeformat(-9, 3, " ns", 0);
    write_half = 500.0 / write_mhz;
    read_half = 500.0 / read_mhz;
    $display("write clock %0.3f MHz, read clock %0.3f MHz, %0d entries, seed %0d",
             write_mhz, read_mhz, entries, seed);
    clocks_on = 1;

    // Both sides leave the power-on reset in their own clock
    fork
        begin
            repeat (4) @(posedge clk_write);
            #(write_half / 2);
            rst_write = 0;
        end
        begin
            repeat (4) @(posedge clk_read);
            #(read_half / 2);
            rst_read = 0;
        end
    join

    // Clock losses at random write edges, each followed by traffic
    if ($value$plusargs("losses=%d", losses)) begin
        while (writes_taken < 2 * DEPTH) @(posedge clk_write);
        for (step = 0; step < losses; step = step + 1) begin
            clock_loss;
            target = checked + 200 + pick(800);
            while (checked < target) @(posedge clk_read);
        end
        repeat (2) @(posedge clk_read);

        $display("entries %0d read, %0d taken, %0d dropped", checked, writes_taken, dropped);
        $display("%0d clock losses, %0d with a write at the stop edge, that entry read before the reset in %0d",
                 losses, loss_writes, loss_read);
        $display("entries not read before the reset %0d", loss_dropped);
        if (loss_writes != losses)
            fail("a stop edge did not take its write");
        if (errors == 0) $display("PASS"); else $display("FAILED %0d", errors);
        $finish;
    end

    // Resets in mid-traffic, one side at a time, then both overlapping
    for (step = 1; step <= 6; step = step + 1) begin
        while (checked < entries * step / 7) @(posedge clk_read);
        wait_stored;
        case (step)
            1: write_reset(1);
            2: read_reset(1);
            3: write_reset(12);
            4: read_reset(12);
            5: fork
                   write_reset(10);
                   begin
                       repeat (3) @(posedge clk_read);
                       read_reset(10);
                   end
               join
            default: fork
                   read_reset(6);
                   write_reset(1);
               join
        endcase
    end

    while (checked < entries) @(posedge clk_read);
    repeat (2) @(posedge clk_read);

    $display("entries %0d read, %0d taken, %0d dropped by %0d write-side and %0d read-side resets",
             checked, writes_taken, dropped, write_resets, read_resets);
    $display("cycles full with %0d stored %0d, cycles empty %0d", DEPTH, full_cycles, empty_cycles);
    if (full_cycles == 0)
        fail("the FIFO never filled");
    if (empty_cycles == 0)
        fail("the FIFO never ran empty");
    if (dropped == 0)
        fail("no reset met stored entries");
    if (errors == 0) $display("PASS"); else $display("FAILED %0d", errors);
    $finish;
end

// Every entry takes well under a microsecond on average
initial begin
    wait (clocks_on);
    limit = 1000.0 * entries;
    #(limit);
    fail("time-out");
    $display("FAILED %0d", errors);
    $finish;
end

endmodule
