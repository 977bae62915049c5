// Pipelined NoBL SRAM at the pins, behind the board traces of the SRAM interface timing budget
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

    // Nominal board: trace delay each way, the same for every signal
    localparam real T_BOARD = 0.45;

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
    reg [35:0] data_at_sram;
    reg        drive_at_fpga = 1'b0;
    reg [35:0] q_at_fpga;

    wire        sram_drive;
    wire [35:0] sram_q;

    always @(clk) clock_at_sram <= #(T_BOARD) clk;
    always @(address) address_at_sram <= #(T_BOARD) address;
    always @(chip_enable_n) ce_n_at_sram <= #(T_BOARD) chip_enable_n;
    always @(write_enable_n) we_n_at_sram <= #(T_BOARD) write_enable_n;
    always @(output_enable_n) oe_n_at_sram <= #(T_BOARD) output_enable_n;
    always @(byte_write_n) bw_n_at_sram <= #(T_BOARD) byte_write_n;
    always @(advance_load_n) adv_ld_n_at_sram <= #(T_BOARD) advance_load_n;
    always @(sleep) zz_at_sram <= #(T_BOARD) sleep;
    always @(data) data_at_sram <= #(T_BOARD) data;
    always @(sram_drive) drive_at_fpga <= #(T_BOARD) sram_drive;
    always @(sram_q) q_at_fpga <= #(T_BOARD) sram_q;

    assign data = drive_at_fpga ? q_at_fpga : 36'bz;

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
        if (check_enable && chip_enable_n !== 1'b0 && chip_enable_n !== 1'b1)
            unknown_controls = unknown_controls + 1;

    // Contention at the pins: the FPGA still drives when the part starts,
    // or the bus differs from known data of the part. The second is judged
    // 10 ps after a change, once the bus has resolved.
    reg fpga_driving = 1'b0;

    always @(data)
        if (!drive_at_fpga)
            fpga_driving = data !== 36'bz;

    always @(posedge drive_at_fpga)
        if (check_enable && fpga_driving) begin
            contention = contention + 1;
            $display("FAIL sram pins: bus contention, FPGA driving when the SRAM starts at %0t", $time);
        end

    always @(data or q_at_fpga or drive_at_fpga) begin
        #0.01;
        if (check_enable && drive_at_fpga && (^q_at_fpga) !== 1'bx && data !== q_at_fpga) begin
            contention = contention + 1;
            $display("FAIL sram pins: bus contention at %0t", $time);
        end
    end

    // A write with data that is not driven stores nothing known
    always @(part.undriven_writes)
        if (check_enable && part.undriven_writes != 0)
            $display("FAIL sram pins: write of undriven data at %0t", $time);

endmodule
