// Four-state check: no control output of tm_top is X or Z after reset
`timescale 1ns / 1ps

module tb_top_x;

`include "toptb_registers.vh"

    localparam real SETTLE_NS = 5000.0;
    localparam real WATCH_NS = 20000.0;

    reg         clk_25m = 1'b0;
    reg         reset_n = 1'b0;
    wire        rx_clk;
    wire        rx_frame;
    wire [19:0] rx_data;
    wire        tx_clk;
    wire        tx_frame;
    wire [5:0]  tx_data;
    wire        sram_clk;
    wire [18:0] sram_address;
    wire [35:0] sram_data;
    wire [3:0]  sram_bw_n;
    wire        sram_ce_n;
    wire        sram_we_n;
    wire        sram_oe_n;
    wire        sram_adv_ld_n;
    wire        sram_zz;
    wire        spi_sck;
    wire        spi_cs_n;
    wire        spi_mosi;
    wire        spi_miso;
    wire        irq_n;

    always #20 clk_25m = ~clk_25m;

    toptb_asic asic (
        .rx_clk   (rx_clk),
        .rx_frame (rx_frame),
        .rx_data  (rx_data),
        .tx_clk   (tx_clk),
        .tx_frame (tx_frame),
        .tx_data  (tx_data)
    );

`ifdef TOPTB_MODEL
    toptb_unit_model #(
        .FAULT (`TOPTB_MODEL)
    ) dut (
`else
    tm_top dut (
`endif
        .clk_25m       (clk_25m),
        .reset_n       (reset_n),
        .rx_clk        (rx_clk),
        .rx_frame      (rx_frame),
        .rx_data       (rx_data),
        .tx_clk        (tx_clk),
        .tx_frame      (tx_frame),
        .tx_data       (tx_data),
        .sram_clk      (sram_clk),
        .sram_address  (sram_address),
        .sram_data     (sram_data),
        .sram_bw_n     (sram_bw_n),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_oe_n     (sram_oe_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_zz       (sram_zz),
        .spi_sck       (spi_sck),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .irq_n         (irq_n)
    );

    toptb_spi spi (
        .sck  (spi_sck),
        .cs_n (spi_cs_n),
        .mosi (spi_mosi),
        .miso (spi_miso)
    );

    // Control outputs, one bit each
    localparam CONTROLS = 39;
    wire [CONTROLS-1:0] controls = {tx_clk, tx_frame, tx_data, irq_n, spi_miso, sram_clk, sram_address,
                                    sram_bw_n, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n, sram_zz};

    function [8*16-1:0] control_name;
        input integer index;
        begin
            if (index == 38)      control_name = "tx_clk";
            else if (index == 37) control_name = "tx_frame";
            else if (index >= 31) control_name = "tx_data";
            else if (index == 30) control_name = "irq_n";
            else if (index == 29) control_name = "spi_miso";
            else if (index == 28) control_name = "sram_clk";
            else if (index >= 9)  control_name = "sram_address";
            else if (index >= 5)  control_name = "sram_bw_n";
            else if (index == 4)  control_name = "sram_ce_n";
            else if (index == 3)  control_name = "sram_we_n";
            else if (index == 2)  control_name = "sram_oe_n";
            else if (index == 1)  control_name = "sram_adv_ld_n";
            else                  control_name = "sram_zz";
        end
    endfunction

    integer passed = 0;
    integer failed = 0;
    integer unknown_samples = 0;
    integer samples = 0;
    integer reported = 0;
    integer toggles = 0;
    reg     watching = 1'b0;
    reg     tx_clk_seen = 1'b0;
    reg [CONTROLS-1:0] first_unknown = {CONTROLS{1'b0}};
    reg [31:0] value;
    integer bit_index;

    // The register block enables MISO from CS_N without a clock, so MISO may be Z
    // only while CS_N is high and in the time step where it falls, which the 1 ns
    // sampling can reach before the enable has settled.
    localparam real MISO_ENABLE_NS = 0.0;

    function miso_released;
        input dummy;
        begin
            miso_released = spi_cs_n === 1'b1 || $realtime - spi.cs_fall_time <= MISO_ENABLE_NS;
        end
    endfunction

    always #1 if (watching) begin
        samples = samples + 1;
        for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1)
            if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1 &&
                !(bit_index == 29 && controls[bit_index] === 1'bz && miso_released(0))) begin
                unknown_samples = unknown_samples + 1;
                first_unknown[bit_index] = 1'b1;
                if (reported < 10) begin
                    reported = reported + 1;
                    $display("FAIL control output %0s (bit %0d) is %b at %0.1f ns, spi_cs_n %b",
                             control_name(bit_index), bit_index, controls[bit_index], $realtime, spi_cs_n);
                end
            end
    end

    always @(tx_clk) if (watching) toggles = toggles + 1;

    task report;
        input [8*80-1:0] what;
        input            condition;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", what);
            end
        end
    endtask

    initial begin
        #500;
        reset_n = 1'b1;
        #(SETTLE_NS);
        watching = 1'b1;

        // MISO is watched through a read as well as while idle
        #(WATCH_NS / 2.0);
        spi.read_register(REG_IDENT, value);
        #(WATCH_NS / 2.0);
        watching = 1'b0;

        report("every control output known from 5 us after reset to the end", unknown_samples == 0 && samples > 0);
        report("MISO known during the data bits of a read", spi.x_on_miso == 0);
        report("transmit clock toggling", toggles > 1000);
        report("IDENT read over SPI", value == IDENT_VALUE);
        for (bit_index = 0; bit_index < CONTROLS; bit_index = bit_index + 1)
            if (first_unknown[bit_index])
                $display("     %0s (bit %0d) was X or Z", control_name(bit_index), bit_index);
        $display("four-state: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
