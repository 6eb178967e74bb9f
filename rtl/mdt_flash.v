// Configuration flash access over SPI, clock on the CCLK pin through USRMCLK

module mdt_flash (
    input  wire           clk_sys,
    input  wire           rst_sys,

    // byte command port, clk_sys
    input  wire           cmd_valid,            // one byte to send, MSB first
    input  wire [7:0]     cmd_byte,
    input  wire           cmd_last,             // chip select released after this byte
    output wire           cmd_ready,
    output reg            rsp_valid,            // pulse: byte received while cmd_byte went out
    output reg  [7:0]     rsp_byte,

    // flash pins, the clock goes to USRMCLK inside
    output reg            flash_csn,
    output reg            flash_mosi,
    input  wire           flash_miso
);

    // SPI mode 0 at a quarter of clk_sys (25 MHz): MOSI changes after the falling edge
    // of the clock and MISO is taken at the rising edge. Chip select rises one clock
    // period after the last byte of a command and stays high for at least 80 ns.
    reg        sck;
    reg [1:0]  phase;
    reg [2:0]  bit_count;
    reg [7:0]  shift_out;
    reg [7:0]  shift_in;
    reg        busy;
    reg        last;
    reg [3:0]  gap;

    assign cmd_ready = !busy && gap == 0;

    always @(posedge clk_sys or posedge rst_sys)
        if (rst_sys) begin
            sck <= 0;
            phase <= 0;
            bit_count <= 0;
            shift_out <= 0;
            shift_in <= 0;
            busy <= 0;
            last <= 0;
            gap <= 0;
            flash_csn <= 1'b1;
            flash_mosi <= 0;
            rsp_valid <= 0;
            rsp_byte <= 0;
        end else begin
            rsp_valid <= 0;
            if (gap != 0) gap <= gap - 1'b1;

            if (cmd_valid && cmd_ready) begin
                busy <= 1'b1;
                last <= cmd_last;
                flash_csn <= 0;
                flash_mosi <= cmd_byte[7];
                shift_out <= {cmd_byte[6:0], 1'b0};
                bit_count <= 0;
                phase <= 0;
            end else if (busy) begin
                phase <= phase + 1'b1;
                case (phase)
                    2'd1: begin
                        sck <= 1'b1;
                        shift_in <= {shift_in[6:0], flash_miso};
                    end
                    2'd3: begin
                        sck <= 0;
                        bit_count <= bit_count + 1'b1;
                        if (bit_count == 3'd7) begin
                            busy <= 0;
                            rsp_valid <= 1'b1;
                            rsp_byte <= shift_in;
                            if (last) begin
                                flash_csn <= 1'b1;
                                gap <= 4'd8;
                            end
                        end else begin
                            flash_mosi <= shift_out[7];
                            shift_out <= {shift_out[6:0], 1'b0};
                        end
                    end
                    default: ;
                endcase
            end
        end

    // The clock reaches the CCLK pin only through USRMCLK
    USRMCLK clock_pin (.USRMCLKI(sck), .USRMCLKTS(1'b0));

endmodule
