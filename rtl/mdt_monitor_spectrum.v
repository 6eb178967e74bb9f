// Drift-time spectra of the three chambers, 128 bins of 16 d units each, in one EBR.
// Each chamber delivers at most one matched word per cycle, which reaches every slot
// it matches in the same cycle, and we count it once with the d of its lowest slot.
// The word waits in a one-entry holder per chamber until the read, add and write
// pipeline takes it. A word that finds its holder full is dropped and counted as lost.
module mdt_monitor_spectrum (
    input  wire          clk,
    input  wire          rst,
    input  wire [11:0]   hit_valid,
    input  wire [203:0]  hit_d,
    output reg  [2:0]    lost,          // pulse per chamber

    output reg           ready,
    input  wire          read_req,      // pulse, only while ready and idle
    input  wire [8:0]    read_addr,     // 128 c + bin
    output wire          read_ack,      // pulse, read_data valid in this cycle only
    output wire [31:0]   read_data
);

    // First slot of each chamber with a hit
    reg [2:0]  arrive;
    reg [20:0] arrive_bin;
    integer c, s, k;

    always @(*) begin
        arrive = 0;
        arrive_bin = 0;
        for (c = 0; c < 3; c = c + 1)
            for (s = 3; s >= 0; s = s - 1)
                if (hit_valid[4*c + s]) begin
                    arrive[c] = 1'b1;
                    arrive_bin[7*c +: 7] = (hit_d[17*(4*c + s) + 11 +: 6] != 0) ? 7'd127
                                         : hit_d[17*(4*c + s) + 4 +: 7];
                end
    end

    // Holders and arbitration
    reg [2:0]  held;
    reg [20:0] held_bin;
    reg [1:0]  turn;
    reg [2:0]  grant;

    reg        clearing;
    reg        host_wait;
    reg [1:0]  drain;
    reg [8:0]  host_addr;
    reg [8:0]  sweep;

    reg        stage1_valid, stage2_valid, stage3_valid;
    reg        stage1_host, stage2_host, stage3_host;
    reg        stage1_clear, stage2_clear;
    reg [8:0]  stage1_addr, stage2_addr, stage3_addr;

    wire       update_open = !clearing && !host_wait && !read_req;
    wire [8:0] candidate0 = {2'd0, held_bin[6:0]};
    wire [8:0] candidate1 = {2'd1, held_bin[13:7]};
    wire [8:0] candidate2 = {2'd2, held_bin[20:14]};

    // A bin still on its way through the pipeline is not read again until it has
    // been written. The write ends the third stage, in the edge before a new read.
    reg [2:0] eligible;
    integer j;

    always @(*)
        for (j = 0; j < 3; j = j + 1)
            eligible[j] = held[j] &&
                !(stage1_valid && stage1_addr == {j[1:0], held_bin[7*j +: 7]}) &&
                !(stage2_valid && stage2_addr == {j[1:0], held_bin[7*j +: 7]});

    always @(*) begin
        grant = 0;
        if (update_open)
            case (turn)
                2'd0: grant = eligible[0] ? 3'b001 : eligible[1] ? 3'b010 : eligible[2] ? 3'b100 : 3'b000;
                2'd1: grant = eligible[1] ? 3'b010 : eligible[2] ? 3'b100 : eligible[0] ? 3'b001 : 3'b000;
                default: grant = eligible[2] ? 3'b100 : eligible[0] ? 3'b001 : eligible[1] ? 3'b010 : 3'b000;
            endcase
    end

    wire host_go = !clearing && host_wait && drain == 0 && !read_req;

    always @(posedge clk or posedge rst)
        if (rst) begin
            held <= 0;
            held_bin <= 0;
            lost <= 0;
            turn <= 0;
            ready <= 0;
            clearing <= 1'b1;
            sweep <= 0;
            host_wait <= 0;
            drain <= 0;
            host_addr <= 0;
            stage1_valid <= 0;
            stage1_host <= 0;
            stage1_clear <= 0;
            stage1_addr <= 0;
        end else begin
            for (k = 0; k < 3; k = k + 1) begin
                lost[k] <= arrive[k] && held[k] && !grant[k];
                if (grant[k]) held[k] <= 0;
                if (arrive[k] && (!held[k] || grant[k])) begin
                    held[k] <= 1'b1;
                    held_bin[7*k +: 7] <= arrive_bin[7*k +: 7];
                end
            end

            stage1_valid <= grant != 0 || clearing;
            stage1_host <= host_go;
            stage1_clear <= clearing;
            if (grant[0]) begin stage1_addr <= candidate0; turn <= 2'd1; end
            if (grant[1]) begin stage1_addr <= candidate1; turn <= 2'd2; end
            if (grant[2]) begin stage1_addr <= candidate2; turn <= 2'd0; end

            if (read_req) begin
                host_wait <= 1'b1;
                host_addr <= read_addr;
                drain <= 2'd2;
            end else if (host_wait && drain != 0)
                drain <= drain - 1'b1;

            if (host_go) begin
                host_wait <= 0;
                stage1_addr <= host_addr;
            end

            if (clearing) begin
                stage1_addr <= sweep;
                sweep <= sweep + 1'b1;
                if (&sweep) begin
                    clearing <= 0;
                    ready <= 1'b1;
                end
            end
        end

    // Bins. The zeroing after reset goes through the pipeline as an increment of
    // all ones, set by the flip-flops' own set input. Reads and writes of one bin
    // never meet, so the RAM needs no bypass.
    (* ram_style = "block", no_rw_check *)
    reg [31:0] counts [0:511];
    reg [31:0] bin_read;
    reg [31:0] bin_held;

    always @(posedge clk) begin
        bin_read <= counts[stage1_addr];
        if (stage3_valid)
            counts[stage3_addr] <= bin_held + 1'b1;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            stage2_valid <= 0;
            stage2_host <= 0;
            stage2_clear <= 0;
            stage3_valid <= 0;
            stage3_host <= 0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_host <= stage1_host;
            stage2_clear <= stage1_clear;
            stage3_valid <= stage2_valid;
            stage3_host <= stage2_host;
        end

    always @(posedge clk) begin
        stage2_addr <= stage1_addr;
        stage3_addr <= stage2_addr;
        if (stage2_clear)
            bin_held <= 32'hFFFFFFFF;
        else
            bin_held <= bin_read;
    end

    assign read_ack = stage3_host;
    assign read_data = bin_held;

endmodule
