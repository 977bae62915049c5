// SPI master for the board controller, mode 0
module toptb_spi #(
    parameter real SCK_NS = 100.0
) (
    output reg  sck,
    output reg  cs_n,
    output reg  mosi,
    input  wire miso
);

`include "toptb_registers.vh"

    integer bit_index;
    reg     busy = 1'b0;
    integer x_on_miso = 0;

    initial begin
        sck = 1'b0;
        cs_n = 1'b1;
        mosi = 1'b0;
    end

    real cs_rise_time = -1000.0;
    real gap_ns = SCK_NS;
    real cs_fall_time = 0.0;

    task transfer;
        input  [39:0] send;
        output [31:0] received;
        begin
            wait (!busy);
            busy = 1'b1;
            if ($realtime - cs_rise_time < gap_ns)
                #(gap_ns - ($realtime - cs_rise_time));
            cs_n = 1'b0;
            cs_fall_time = $realtime;
            for (bit_index = 39; bit_index >= 0; bit_index = bit_index - 1) begin
                mosi = send[bit_index];
                #(SCK_NS / 2.0);
                sck = 1'b1;
                if (bit_index < 32) begin
                    if (miso !== 1'b0 && miso !== 1'b1)
                        x_on_miso = x_on_miso + 1;
                    received[bit_index] = miso;
                end
                #(SCK_NS / 2.0);
                sck = 1'b0;
            end
            cs_n = 1'b1;
            mosi = 1'b0;
            cs_rise_time = $realtime;
            busy = 1'b0;
        end
    endtask

    task read_register;
        input  [6:0]  address;
        output [31:0] value;
        begin
            transfer({1'b1, address, 32'd0}, value);
        end
    endtask

    task write_register;
        input [6:0]  address;
        input [31:0] value;
        reg   [31:0] ignored;
        begin
            transfer({1'b0, address, value}, ignored);
        end
    endtask

endmodule
