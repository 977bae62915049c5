// Inbound link gearing: edge clock, divider and one IDDRX2F per lane
module link_rx_phy #(
    parameter DELAY_TAPS = 0
) (
    input  wire        rx_clock_pin,
    input  wire [19:0] rx_data_pin,
    input  wire        rx_frame_pin,
    input  wire        phy_reset,

    output wire        clk_rx,
    output wire [83:0] lane_bits
);

    // Edge clock and 150 MHz system clock
    wire clk_edge;

    ECLKSYNCB edge_sync (
        .ECLKI(rx_clock_pin),
        .STOP(1'b0),
        .ECLKO(clk_edge)
    );

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(clk_edge),
        .RST(phy_reset),
        .ALIGNWD(1'b0),
        .CDIVX(clk_rx)
    );

    // Lanes 0 to 19 are data, lane 20 is the frame lane
    wire [20:0] lane_pins = {rx_frame_pin, rx_data_pin};

    genvar lane;
    generate
        for (lane = 0; lane < 21; lane = lane + 1) begin : gear
            wire delayed;
            /* verilator lint_off UNUSEDSIGNAL */
            wire delay_limit;
            /* verilator lint_on UNUSEDSIGNAL */

            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(DELAY_TAPS)
            ) input_delay (
                .A(lane_pins[lane]),
                .LOADN(1'b1),
                .MOVE(1'b0),
                .DIRECTION(1'b0),
                .Z(delayed),
                .CFLAG(delay_limit)
            );

            // Q0 is the earliest bit and lands in the top bit of the lane nibble.
            IDDRX2F deserializer (
                .D(delayed),
                .SCLK(clk_rx),
                .ECLK(clk_edge),
                .RST(phy_reset),
                .ALIGNWD(1'b0),
                .Q0(lane_bits[4 * lane + 3]),
                .Q1(lane_bits[4 * lane + 2]),
                .Q2(lane_bits[4 * lane + 1]),
                .Q3(lane_bits[4 * lane])
            );
        end
    endgenerate

endmodule
