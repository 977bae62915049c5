// Behavioural model of the ECP5 DP16KD block RAM for the gate-level smoke run
`timescale 1ns/1ps
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter WID = 0;
    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    // Pins as buses
    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                             DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                             DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                             ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                             ADB4, ADB3, ADB2, ADB1, ADB0};
    reg  [17:0] data_out_a = 18'd0;
    reg  [17:0] data_out_b = 18'd0;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

    wire clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

    // The array is held as 2,048 bytes of 9 bits. An 18-bit word is two
    // bytes, low byte first, as Yosys lays out the INITVAL strings.
    reg [8:0] memory [0:2047];

    task load_initval;
        input integer row;
        input [319:0] value;
        integer word;
        begin
            for (word = 0; word < 16; word = word + 1) begin
                memory[(row * 16 + word) * 2]     = value[word * 20 +: 9];
                memory[(row * 16 + word) * 2 + 1] = value[word * 20 + 9 +: 9];
            end
        end
    endtask

    // Settings that are not modelled give a FAIL line rather than wrong data
    initial begin
        load_initval('h00, INITVAL_00);
        load_initval('h01, INITVAL_01);
        load_initval('h02, INITVAL_02);
        load_initval('h03, INITVAL_03);
        load_initval('h04, INITVAL_04);
        load_initval('h05, INITVAL_05);
        load_initval('h06, INITVAL_06);
        load_initval('h07, INITVAL_07);
        load_initval('h08, INITVAL_08);
        load_initval('h09, INITVAL_09);
        load_initval('h0A, INITVAL_0A);
        load_initval('h0B, INITVAL_0B);
        load_initval('h0C, INITVAL_0C);
        load_initval('h0D, INITVAL_0D);
        load_initval('h0E, INITVAL_0E);
        load_initval('h0F, INITVAL_0F);
        load_initval('h10, INITVAL_10);
        load_initval('h11, INITVAL_11);
        load_initval('h12, INITVAL_12);
        load_initval('h13, INITVAL_13);
        load_initval('h14, INITVAL_14);
        load_initval('h15, INITVAL_15);
        load_initval('h16, INITVAL_16);
        load_initval('h17, INITVAL_17);
        load_initval('h18, INITVAL_18);
        load_initval('h19, INITVAL_19);
        load_initval('h1A, INITVAL_1A);
        load_initval('h1B, INITVAL_1B);
        load_initval('h1C, INITVAL_1C);
        load_initval('h1D, INITVAL_1D);
        load_initval('h1E, INITVAL_1E);
        load_initval('h1F, INITVAL_1F);
        load_initval('h20, INITVAL_20);
        load_initval('h21, INITVAL_21);
        load_initval('h22, INITVAL_22);
        load_initval('h23, INITVAL_23);
        load_initval('h24, INITVAL_24);
        load_initval('h25, INITVAL_25);
        load_initval('h26, INITVAL_26);
        load_initval('h27, INITVAL_27);
        load_initval('h28, INITVAL_28);
        load_initval('h29, INITVAL_29);
        load_initval('h2A, INITVAL_2A);
        load_initval('h2B, INITVAL_2B);
        load_initval('h2C, INITVAL_2C);
        load_initval('h2D, INITVAL_2D);
        load_initval('h2E, INITVAL_2E);
        load_initval('h2F, INITVAL_2F);
        load_initval('h30, INITVAL_30);
        load_initval('h31, INITVAL_31);
        load_initval('h32, INITVAL_32);
        load_initval('h33, INITVAL_33);
        load_initval('h34, INITVAL_34);
        load_initval('h35, INITVAL_35);
        load_initval('h36, INITVAL_36);
        load_initval('h37, INITVAL_37);
        load_initval('h38, INITVAL_38);
        load_initval('h39, INITVAL_39);
        load_initval('h3A, INITVAL_3A);
        load_initval('h3B, INITVAL_3B);
        load_initval('h3C, INITVAL_3C);
        load_initval('h3D, INITVAL_3D);
        load_initval('h3E, INITVAL_3E);
        load_initval('h3F, INITVAL_3F);
        if (!((DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18) && DATA_WIDTH_B == DATA_WIDTH_A
              || DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
            $display("FAIL DP16KD model %m: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
            $display("FAIL DP16KD model %m: only REGMODE NOREG is modelled");
        if (RESETMODE != "ASYNC" && RESETMODE != "SYNC")
            $display("FAIL DP16KD model %m: RESETMODE %0s is not modelled", RESETMODE);
        if (DATA_WIDTH_A != 36 && (WRITEMODE_A != "READBEFOREWRITE" && WRITEMODE_A != "NORMAL"
                                   && WRITEMODE_A != "WRITETHROUGH"
                                   || WRITEMODE_B != "READBEFOREWRITE" && WRITEMODE_B != "NORMAL"
                                   && WRITEMODE_B != "WRITETHROUGH"))
            $display("FAIL DP16KD model %m: WRITEMODE %0s, %0s is not modelled", WRITEMODE_A, WRITEMODE_B);
    end

    // Chip select against the "0bxyz" decode string, CS2 first
    function selected;
        input [39:0] decode;
        input [2:0]  pins;
        begin
            selected = pins === {decode[16], decode[8], decode[0]};
        end
    endfunction

    // Byte address of an access and its byte enables
    function [10:0] first_byte;
        input [13:0] address;
        input integer width;
        begin
            case (width)
            9:       first_byte = address[13:3];
            18:      first_byte = {address[13:4], 1'b0};
            default: first_byte = {address[13:5], 2'b00};
            endcase
        end
    endfunction

    function [3:0] byte_enables;
        input [13:0] address;
        input integer width;
        begin
            case (width)
            9:       byte_enables = 4'b0001;
            18:      byte_enables = {2'b00, address[1:0]};
            default: byte_enables = address[3:0];
            endcase
        end
    endfunction

    function [35:0] read_bytes;
        input [10:0]  first;
        input integer width;
        begin
            case (width)
            9:       read_bytes = {27'd0, memory[first]};
            18:      read_bytes = {18'd0, memory[first + 1], memory[first]};
            default: read_bytes = {memory[first + 3], memory[first + 2], memory[first + 1], memory[first]};
            endcase
        end
    endfunction

    // Writes are nonblocking, so a read on the same edge sees the old data
    task write_bytes;
        input [10:0] first;
        input [3:0]  enables;
        input [35:0] data;
        integer lane;
        begin
            for (lane = 0; lane < 4; lane = lane + 1)
                if (enables[lane])
                    memory[first + lane] <= data[lane * 9 +: 9];
        end
    endtask

    // Output of a port that writes, by write mode
    function [17:0] written_output;
        input [17:0]  held;
        input [17:0]  old;
        input [17:0]  data;
        input [3:0]   enables;
        input [127:0] mode;
        begin
            if (mode == "WRITETHROUGH")
                written_output = {enables[1] ? data[17:9] : old[17:9], enables[0] ? data[8:0] : old[8:0]};
            else if (mode == "READBEFOREWRITE")
                written_output = old;
            else
                written_output = held;
        end
    endfunction

    wire [10:0] first_a = first_byte(address_a, DATA_WIDTH_A);
    wire [10:0] first_b = first_byte(address_b, DATA_WIDTH_B);
    wire        access_a = CEA === 1'b1 && selected(CSDECODE_A, {CSA2, CSA1, CSA0});
    wire        access_b = CEB === 1'b1 && selected(CSDECODE_B, {CSB2, CSB1, CSB0});
    wire        reset_a = RSTA === 1'b1;
    wire        reset_b = RSTB === 1'b1;
    wire        reset_edge_a = RESETMODE == "ASYNC" && reset_a;
    wire        reset_edge_b = RESETMODE == "ASYNC" && reset_b;
    reg  [35:0] wide_word;

    generate
        if (DATA_WIDTH_A == 36) begin : wide
            // Port A writes 36 bits (A pins low half, B pins high half) and
            // port B reads 36 bits onto both sets of output pins.
            always @(posedge clock_a)
                if (access_a)
                    write_bytes(first_a, byte_enables(address_a, 36), {data_in_b, data_in_a});

            always @(posedge clock_b or posedge reset_edge_b)
                if (reset_b) begin
                    data_out_a <= 18'd0;
                    data_out_b <= 18'd0;
                end else if (access_b) begin
                    wide_word = read_bytes(first_b, 36);
                    data_out_a <= wide_word[17:0];
                    data_out_b <= wide_word[35:18];
                end
        end else begin : dual
            always @(posedge clock_a)
                if (access_a && WEA === 1'b1)
                    write_bytes(first_a, byte_enables(address_a, DATA_WIDTH_A), {18'd0, data_in_a});

            always @(posedge clock_a or posedge reset_edge_a)
                if (reset_a)
                    data_out_a <= 18'd0;
                else if (access_a && WEA === 1'b1)
                    data_out_a <= written_output(data_out_a, read_bytes(first_a, DATA_WIDTH_A), data_in_a,
                                                 byte_enables(address_a, DATA_WIDTH_A), WRITEMODE_A);
                else if (access_a)
                    data_out_a <= read_bytes(first_a, DATA_WIDTH_A);

            always @(posedge clock_b)
                if (access_b && WEB === 1'b1)
                    write_bytes(first_b, byte_enables(address_b, DATA_WIDTH_B), {18'd0, data_in_b});

            always @(posedge clock_b or posedge reset_edge_b)
                if (reset_b)
                    data_out_b <= 18'd0;
                else if (access_b && WEB === 1'b1)
                    data_out_b <= written_output(data_out_b, read_bytes(first_b, DATA_WIDTH_B), data_in_b,
                                                 byte_enables(address_b, DATA_WIDTH_B), WRITEMODE_B);
                else if (access_b)
                    data_out_b <= read_bytes(first_b, DATA_WIDTH_B);
        end
    endgenerate
endmodule
