// CRC-16/CCITT cell against the bit-serial definition
`timescale 1ns/1ps
module tb_crc16_ccitt;

    integer passed = 0;
    integer failed = 0;
    integer trial;
    integer i;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s", what);
            end
        end
    endtask

    reg  [143:0] data;
    reg  [15:0]  serial;
    wire [15:0]  whole;
    wire [15:0]  first;
    wire [15:0]  second;
    wire [15:0]  check_value;

    crc16_ccitt #(.WIDTH(144)) crc_whole (.crc_in(16'hffff), .data(data), .crc_out(whole));
    crc16_ccitt #(.WIDTH(80)) crc_first (.crc_in(16'hffff), .data(data[143:64]), .crc_out(first));
    crc16_ccitt #(.WIDTH(64)) crc_second (.crc_in(first), .data(data[63:0]), .crc_out(second));

    // The catalogue check value of CRC-16/CCITT-FALSE over "123456789" is 29b1
    crc16_ccitt #(.WIDTH(72)) crc_check (.crc_in(16'hffff), .data("123456789"), .crc_out(check_value));

    initial begin
        #1 check(check_value == 16'h29b1, "check value of 123456789 is not 29b1");
        for (trial = 0; trial < 300; trial = trial + 1) begin
            data = {$random, $random, $random, $random, $random};
            #1;
            serial = 16'hffff;
            for (i = 143; i >= 0; i = i - 1)
                serial = {serial[14:0], 1'b0} ^ ((serial[15] ^ data[i]) ? 16'h1021 : 16'h0000);
            check(whole == serial, "144-bit CRC differs from the serial CRC");
            check(second == serial, "80 then 64 bits differs from the serial CRC");
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
