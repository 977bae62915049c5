// Pipelined NoBL SRAM at the pins, behind the FPGA I/O and board delays of the SRAM interface timing budget
`include "tb/sram/tb_sram_model.v"

module toptb_sram_pins (
    input  wire        clk,
    input  wire [18:0] address,
    inout  wire [35:0] data,
    input  wire [3:0]  byte_write_n,
    input  wire        chip_enable_n,
    input  wire        write_enable_n,
    input  wire        output_enable_n,
    input  wire        advance_load_n,
    input  wire        sleep
);

    // The ports are the I/O registers of the RTL, which switch with no delay,
    // so the pad delays of the FPGA are added here. Nominal is the middle of
    // each assumed range, slow and fast are the corners of the controller's
    // own testbench (+sram_corner=slow or fast).
    reg [8*8-1:0] corner = "nominal";
    realtime t_clock_out = 2.25;
    realtime t_out = 2.25;
    realtime t_board = 0.45;
    realtime t_in = 1.15;

    initial begin
        if ($value$plusargs("sram_corner=%s", corner)) ;
        if (corner == "slow") begin
            t_clock_out = 3.0;
            t_out = 2.5;
            t_board = 0.6;
            t_in = 1.5;
        end else if (corner == "fast") begin
            t_clock_out = 1.5;
            t_out = 2.0;
            t_board = 0.3;
            t_in = 0.8;
        end else if (corner != "nominal") begin
            $display("FAIL sram pins: no corner %0s", corner);
        end
    end

    integer unknown_controls = 0;
    integer contention = 0;

    // The part's timing checks start once the PLL and the resets have settled
    reg check_enable = 1'b0;
    initial #(20000) check_enable = 1'b1;

    reg        clock_at_sram = 1'b0;
    reg [18:0] address_at_sram = 19'd0;
    reg        ce_n_at_sram = 1'b1;
    reg        we_n_at_sram = 1'b1;
    reg        oe_n_at_sram = 1'b1;
    reg [3:0]  bw_n_at_sram = 4'hf;
    reg        adv_ld_n_at_sram = 1'b0;
    reg        zz_at_sram = 1'b0;

    wire        sram_drive;
    wire [35:0] sram_q;

    always @(clk) clock_at_sram <= #(t_clock_out + t_board) clk;
    always @(address) address_at_sram <= #(t_out + t_board) address;
    always @(chip_enable_n) ce_n_at_sram <= #(t_out + t_board) chip_enable_n;
    always @(write_enable_n) we_n_at_sram <= #(t_out + t_board) write_enable_n;
    always @(output_enable_n) oe_n_at_sram <= #(t_out + t_board) output_enable_n;
    always @(byte_write_n) bw_n_at_sram <= #(t_out + t_board) byte_write_n;
    always @(advance_load_n) adv_ld_n_at_sram <= #(t_out + t_board) advance_load_n;
    always @(sleep) zz_at_sram <= #(t_out + t_board) sleep;

    // Data bus
    // Read data reaches the input registers through the trace and the pad.
    // The FPGA's own drive is seen on the net whenever read data is not on
    // it, and reaches its balls a pad delay later.
    reg        read_on_net = 1'b0;
    reg [35:0] read_data_on_net;
    reg        fpga_driving = 1'b0;
    reg [35:0] fpga_data;
    reg        fpga_at_balls = 1'b0;
    reg [35:0] fpga_data_at_balls;
    reg        fpga_at_sram = 1'b0;
    reg [35:0] fpga_data_at_sram;
    reg        sram_at_balls = 1'b0;

    always @(sram_drive) read_on_net <= #(t_board + t_in) sram_drive;
    always @(sram_q) read_data_on_net <= #(t_board + t_in) sram_q;

    assign data = read_on_net ? read_data_on_net : 36'bz;

    always @(data)
        if (!read_on_net) begin
            fpga_driving = data !== 36'bz;
            fpga_data = data;
        end

    always @(fpga_driving) fpga_at_balls <= #(t_out) fpga_driving;
    always @(fpga_data) fpga_data_at_balls <= #(t_out) fpga_data;
    always @(fpga_at_balls) fpga_at_sram <= #(t_board) fpga_at_balls;
    always @(fpga_data_at_balls) fpga_data_at_sram <= #(t_board) fpga_data_at_balls;
    always @(sram_drive) sram_at_balls <= #(t_board) sram_drive;

    wire [35:0] data_at_sram = fpga_at_sram ? fpga_data_at_sram : 36'bz;

    tb_sram_model part (
        .clk          (clock_at_sram),
        .address      (address_at_sram),
        .ce_n         (ce_n_at_sram),
        .we_n         (we_n_at_sram),
        .oe_n         (oe_n_at_sram),
        .bw_n         (bw_n_at_sram),
        .adv_ld_n     (adv_ld_n_at_sram),
        .zz           (zz_at_sram),
        .data_in      (data_at_sram),
        .check_enable (check_enable),
        .drive        (sram_drive),
        .q            (sram_q)
    );

    always @(posedge clock_at_sram)
        if (check_enable && ce_n_at_sram !== 1'b0 && ce_n_at_sram !== 1'b1)
            unknown_controls = unknown_controls + 1;

    // Contention
    // Both drivers on at once at either end of the traces, or the FPGA
    // driving while read data is on the net. The last is judged 10 ps after
    // a change, once the net has resolved.
    always @(fpga_at_balls or sram_at_balls)
        if (check_enable && fpga_at_balls && sram_at_balls) begin
            contention = contention + 1;
            $display("FAIL sram pins: bus contention at the FPGA balls at %0t", $time);
        end

    always @(fpga_at_sram or sram_drive)
        if (check_enable && fpga_at_sram && sram_drive) begin
            contention = contention + 1;
            $display("FAIL sram pins: bus contention at the SRAM balls at %0t", $time);
        end

    always @(data or read_data_on_net or read_on_net) begin
        #0.01;
        if (check_enable && read_on_net && (^read_data_on_net) !== 1'bx && data !== read_data_on_net) begin
            contention = contention + 1;
            $display("FAIL sram pins: FPGA drives the bus while read data arrives at %0t", $time);
        end
    end

    // A write with data that is not driven stores nothing known. A reset of
    // the controller's sram side may cut a write between its address and its
    // data, which leaves that record undefined; the testbench marks those
    // cycles, and the record must then be written again before it is read.
    reg     controller_reset = 1'b0;
    integer reset_undriven_writes = 0;

    always @(part.undriven_writes)
        if (check_enable && part.undriven_writes != 0) begin
            if (controller_reset) begin
                reset_undriven_writes = reset_undriven_writes + 1;
                $display("sram pins: write of undriven data cut by a controller reset at %0t", $time);
            end else begin
                $display("FAIL sram pins: write of undriven data at %0t", $time);
            end
        end

endmodule
